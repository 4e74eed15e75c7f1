// Line delay RAM, inferred as DP16KD, with two clocks of read latency
`default_nettype none

module ght_line_buffer #(
    parameter int WIDTH = 18
) (
    input  wire logic             clk,
    input  wire logic             rd_en,
    input  wire logic [9:0]       rd_addr,
    output logic      [WIDTH-1:0] rd_data,
    input  wire logic             wr_en,
    input  wire logic [9:0]       wr_addr,
    input  wire logic [WIDTH-1:0] wr_data
);

    logic [WIDTH-1:0] memory [1024];
    logic [WIDTH-1:0] rd_word;

    // Register the RAM output in the fabric, because the EBR clock-to-out
    // leaves too little of the cycle for the adders behind it.
    always_ff @(posedge clk) begin
        if (rd_en) rd_word <= memory[rd_addr];
        rd_data <= rd_word;
    end

    always_ff @(posedge clk) begin
        if (wr_en) memory[wr_addr] <= wr_data;
    end

endmodule

`default_nettype wire
