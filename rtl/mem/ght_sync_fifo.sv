// Single-clock FIFO with a registered memory read, first word falls through
`default_nettype none

module ght_sync_fifo #(
    parameter int WIDTH      = 36,
    parameter int DEPTH_LOG2 = 9
) (
    input  wire logic             clk,
    input  wire logic             rst,

    input  wire logic             push,
    input  wire logic [WIDTH-1:0] push_data,
    output logic                  full,

    output logic                  out_valid,
    input  wire logic             pop,
    output logic      [WIDTH-1:0] out_data,

    output logic      [DEPTH_LOG2:0] level
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [WIDTH-1:0]    memory [DEPTH];
    logic [DEPTH_LOG2:0] write_pointer = '0;
    logic [DEPTH_LOG2:0] read_pointer = '0;
    logic                fetch;
    logic                holding = 1'b0;
    logic [WIDTH-1:0]    head = '0;

    assign level = write_pointer - read_pointer;
    assign full  = level == (DEPTH_LOG2 + 1)'(DEPTH);
    assign fetch = write_pointer != read_pointer && (!holding || pop);
    assign out_valid = holding;
    assign out_data = head;

    // The output register is the memory's read register, so a word leaves
    // the memory one clock before it can be popped.
    always_ff @(posedge clk) begin
        if (push && !full) memory[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
        if (fetch) head <= memory[read_pointer[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            holding       <= 1'b0;
        end else begin
            if (push && !full) write_pointer <= write_pointer + 1'b1;
            if (fetch) begin
                read_pointer <= read_pointer + 1'b1;
                holding      <= 1'b1;
            end else if (pop) begin
                holding <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
