// PIXCLK activity monitor and capture-domain reset request
`default_nettype none

module ght_pix_monitor #(
    parameter int STOP_CYCLES = 6860,
    parameter int RUN_CLOCKS  = 800
) (
    input  wire logic clk_pix,
    input  wire logic clk,
    input  wire logic rst,
    output logic      pix_rst_request,
    output logic      pixclk_running
);

    localparam int GAP_BITS = $clog2(STOP_CYCLES + 1);
    localparam int RUN_BITS = $clog2(RUN_CLOCKS + 1);

    // Divide PIXCLK by two
    // This flop has no reset, because the pix-domain reset comes from this
    // monitor and is held while PIXCLK is away.
    logic toggle;

    initial toggle = 1'b0;

    always_ff @(posedge clk_pix) toggle <= ~toggle;

    // Count PIXCLK edges and gaps
    logic toggle_sys;
    logic toggle_seen;
    logic pix_edge;
    logic [GAP_BITS-1:0] gap;
    logic [RUN_BITS-1:0] run;
    logic stopped;

    ght_sync toggle_sync (
        .clk (clk),
        .d   (toggle),
        .q   (toggle_sys)
    );

    assign pix_edge = toggle_sys != toggle_seen;
    assign stopped  = gap == GAP_BITS'(STOP_CYCLES);

    always_ff @(posedge clk) begin
        toggle_seen <= toggle_sys;

        if (rst) begin
            gap            <= '0;
            run            <= '0;
            pixclk_running <= 1'b0;
        end else begin
            if (pix_edge)      gap <= '0;
            else if (!stopped) gap <= gap + 1'b1;

            if (pixclk_running) begin
                if (stopped) begin
                    pixclk_running <= 1'b0;
                    run            <= '0;
                end
            end else if (stopped) begin
                run <= '0;
            end else if (pix_edge) begin
                if (run == RUN_BITS'(RUN_CLOCKS - 1)) pixclk_running <= 1'b1;
                run <= run + 1'b1;
            end
        end
    end

    assign pix_rst_request = !pixclk_running;

endmodule

`default_nettype wire
