// Sixteen-entry queue in distributed RAM, head read without a clock
`default_nettype none

module ght_refine_queue #(
    parameter int WIDTH = 8
) (
    input  wire logic             clk,
    input  wire logic             rst,
    input  wire logic             clear,

    input  wire logic             push,
    input  wire logic [WIDTH-1:0] push_data,

    input  wire logic             pop,
    output logic      [WIDTH-1:0] head,
    output logic                  empty
);

    logic [WIDTH-1:0] memory [16];
    logic [4:0]       write_pointer;
    logic [4:0]       read_pointer;

    // Callers hold at most sixteen entries, so there is no full flag
    always_ff @(posedge clk)
        if (push) memory[write_pointer[3:0]] <= push_data;

    // Increments written out, so that they stay in LUTs and off carry chains
    function automatic logic [4:0] next(input logic [4:0] pointer);
        return pointer ^ {&pointer[3:0], &pointer[2:0], &pointer[1:0], pointer[0], 1'b1};
    endfunction

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            if (push) write_pointer <= next(write_pointer);
            if (pop)  read_pointer  <= next(read_pointer);
        end
    end

    assign head  = memory[read_pointer[3:0]];
    assign empty = write_pointer == read_pointer;

endmodule

`default_nettype wire
