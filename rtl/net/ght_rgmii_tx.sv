// RGMII transmit pins, data on clk_tx and TXC from the 90-degree clock
`default_nettype none

module ght_rgmii_tx (
    input  wire logic       clk_tx,
    input  wire logic       clk_tx90,
    input  wire logic       rst,
    input  wire logic [7:0] tx_data,
    input  wire logic       tx_en,
    input  wire logic       tx_er,
    output logic            phy_txc,
    output logic            phy_tx_ctl,
    output logic [3:0]      phy_txd
);

    // Data and control
    for (genvar lane = 0; lane < 4; lane++) begin : g_txd
        ODDRX1F txd_ddr (
            .SCLK (clk_tx),
            .RST  (rst),
            .D0   (tx_data[lane]),
            .D1   (tx_data[lane + 4]),
            .Q    (phy_txd[lane])
        );
    end

    ODDRX1F tx_ctl_ddr (
        .SCLK (clk_tx),
        .RST  (rst),
        .D0   (tx_en),
        .D1   (tx_en ^ tx_er),
        .Q    (phy_tx_ctl)
    );

    // The forwarded clock keeps running through reset, since some PHYs lose
    // their transmit PLL lock when TXC stops.
    ODDRX1F txc_ddr (
        .SCLK (clk_tx90),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (phy_txc)
    );

endmodule

`default_nettype wire
