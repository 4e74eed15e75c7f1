// Asynchronous FIFO with Gray-coded pointers and a two-sided reset handshake
//
// Either side's reset raises its request. The other side answers with an
// acknowledge and clears its own pointer, and each side stays out of service
// until both the request and the acknowledge have dropped again. So a reset of
// one domain alone always empties both halves together, and neither port
// takes a transfer while the logic behind it is being reset.
`default_nettype none

module ght_cdc_fifo #(
    parameter int WIDTH      = 8,
    parameter int DEPTH_LOG2 = 4
) (
    input  wire logic             wr_clk,
    input  wire logic             wr_rst,
    input  wire logic             wr_valid,
    output logic                  wr_ready,
    input  wire logic [WIDTH-1:0] wr_data,

    input  wire logic             rd_clk,
    input  wire logic             rd_rst,
    output logic                  rd_valid,
    input  wire logic             rd_ready,
    output logic      [WIDTH-1:0] rd_data
);

    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam int PW    = DEPTH_LOG2 + 1;

    logic [WIDTH-1:0] memory [DEPTH];

    // Reset handshake, write side
    logic wr_request = 1'b1;
    logic wr_acknowledge = 1'b0;
    logic rd_request_at_wr, rd_acknowledge_at_wr;
    logic wr_quiet;

    // Reset handshake, read side
    logic rd_request = 1'b1;
    logic rd_acknowledge = 1'b0;
    logic wr_request_at_rd, wr_acknowledge_at_rd;
    logic rd_quiet;

    ght_sync #(.WIDTH(2)) handshake_to_wr (
        .clk (wr_clk),
        .d   ({rd_request, rd_acknowledge}),
        .q   ({rd_request_at_wr, rd_acknowledge_at_wr})
    );

    ght_sync #(.WIDTH(2)) handshake_to_rd (
        .clk (rd_clk),
        .d   ({wr_request, wr_acknowledge}),
        .q   ({wr_request_at_rd, wr_acknowledge_at_rd})
    );

    always_ff @(posedge wr_clk) begin
        if (wr_rst)                               wr_request <= 1'b1;
        else if (wr_request && rd_acknowledge_at_wr) wr_request <= 1'b0;
        wr_acknowledge <= rd_request_at_wr;
    end

    always_ff @(posedge rd_clk) begin
        if (rd_rst)                               rd_request <= 1'b1;
        else if (rd_request && wr_acknowledge_at_rd) rd_request <= 1'b0;
        rd_acknowledge <= wr_request_at_rd;
    end

    assign wr_quiet = !(wr_rst || wr_request || wr_acknowledge
                        || rd_request_at_wr || rd_acknowledge_at_wr);
    assign rd_quiet = !(rd_rst || rd_request || rd_acknowledge
                        || wr_request_at_rd || wr_acknowledge_at_rd);

    // Write pointer
    logic [PW-1:0] wr_binary = '0;
    logic [PW-1:0] wr_gray = '0;
    logic [PW-1:0] rd_gray_at_wr;
    logic [PW-1:0] wr_binary_next;

    assign wr_binary_next = wr_binary + PW'(1);
    assign wr_ready = wr_quiet
                      && (wr_gray != {~rd_gray_at_wr[PW-1:PW-2], rd_gray_at_wr[PW-3:0]});

    always_ff @(posedge wr_clk) begin
        if (!wr_quiet) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (wr_valid && wr_ready) begin
            memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // Read pointer
    logic [PW-1:0] rd_binary = '0;
    logic [PW-1:0] rd_gray = '0;
    logic [PW-1:0] wr_gray_at_rd;
    logic [PW-1:0] rd_binary_next;

    assign rd_binary_next = rd_binary + PW'(1);
    assign rd_valid = rd_quiet && (rd_gray != wr_gray_at_rd);
    assign rd_data  = memory[rd_binary[DEPTH_LOG2-1:0]];

    always_ff @(posedge rd_clk) begin
        if (!rd_quiet) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else if (rd_valid && rd_ready) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // Pointer crossings
    ght_sync #(.WIDTH(PW)) read_pointer_to_wr (
        .clk (wr_clk),
        .d   (rd_gray),
        .q   (rd_gray_at_wr)
    );

    ght_sync #(.WIDTH(PW)) write_pointer_to_rd (
        .clk (rd_clk),
        .d   (wr_gray),
        .q   (wr_gray_at_rd)
    );

endmodule

`default_nettype wire
