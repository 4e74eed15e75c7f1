// Single pulse from one clock domain to another through a toggle
`default_nettype none

module ght_pulse_sync (
    input  wire logic src_clk,
    input  wire logic src_rst,
    input  wire logic src_pulse,
    input  wire logic dst_clk,
    input  wire logic dst_rst,
    output logic      dst_pulse
);

    // The toggle keeps its value through a reset, so a reset on either side
    // never makes a pulse of its own.
    logic toggle = 1'b0;
    logic toggle_dst;
    logic toggle_seen = 1'b0;

    always_ff @(posedge src_clk) begin
        if (src_pulse && !src_rst) toggle <= ~toggle;
    end

    ght_sync crossing (
        .clk (dst_clk),
        .d   (toggle),
        .q   (toggle_dst)
    );

    always_ff @(posedge dst_clk) toggle_seen <= toggle_dst;

    assign dst_pulse = (toggle_dst != toggle_seen) && !dst_rst;

endmodule

`default_nettype wire
