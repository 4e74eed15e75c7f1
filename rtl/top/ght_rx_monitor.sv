// RXC activity monitor and receive-domain reset request
`default_nettype none

module ght_rx_monitor #(
    parameter int STOP_CYCLES = 64,
    parameter int RUN_EDGES   = 256
) (
    input  wire logic clk_rx,
    input  wire logic clk,
    input  wire logic rst,
    output logic      rx_rst_request,
    output logic      rxc_running
);

    // RXC divided by eight, so clk_sys samples each change of the top bit
    // several times. No reset, because the count must run before the receive
    // reset can release.
    logic [2:0] divider = 3'd0;

    always_ff @(posedge clk_rx) divider <= divider + 3'd1;

    logic divided_sys;
    logic divided_seen;
    logic rx_edge;
    logic [$clog2(STOP_CYCLES + 1)-1:0] gap;
    logic [$clog2(RUN_EDGES + 1)-1:0]   run;
    logic stopped;

    ght_sync divider_sync (
        .clk (clk),
        .d   (divider[2]),
        .q   (divided_sys)
    );

    assign rx_edge = divided_sys != divided_seen;
    assign stopped = gap == ($bits(gap))'(STOP_CYCLES);

    always_ff @(posedge clk) begin
        divided_seen <= divided_sys;

        if (rst) begin
            gap         <= '0;
            run         <= '0;
            rxc_running <= 1'b0;
        end else begin
            if (rx_edge)       gap <= '0;
            else if (!stopped) gap <= gap + 1'b1;

            if (stopped) begin
                rxc_running <= 1'b0;
                run         <= '0;
            end else if (!rxc_running && rx_edge) begin
                if (run == ($bits(run))'(RUN_EDGES)) rxc_running <= 1'b1;
                else                                  run <= run + 1'b1;
            end
        end
    end

    assign rx_rst_request = !rxc_running;

endmodule

`default_nettype wire
