// Part locator top level
`default_nettype none

module ght_top (
    input  wire logic        clk25,
    input  wire logic        reset_n,
    output logic      [1:0]  led,

    input  wire logic [9:0]  sen_d,
    input  wire logic        sen_pixclk,
    input  wire logic        sen_fv,
    input  wire logic        sen_lv,
    input  wire logic        sen_exposure,
    inout  wire logic        sen_scl,
    inout  wire logic        sen_sda,

    output logic             phy_txc,
    output logic             phy_tx_ctl,
    output logic      [3:0]  phy_txd,
    input  wire logic        phy_rxc,
    input  wire logic        phy_rx_ctl,
    input  wire logic [3:0]  phy_rxd,
    output logic             phy_mdc,
    inout  wire logic        phy_mdio,
    output logic             phy_reset_n,

    output logic             sram_clk,
    output logic      [18:0] sram_a,
    inout  wire logic [35:0] sram_dq,
    output logic             sram_cen_n,
    output logic             sram_ce_n,
    output logic             sram_we_n,
    output logic             sram_oe_n,
    output logic             sram_adv_ld_n,
    output logic      [3:0]  sram_bw_n,
    output logic             sram_zz,

    input  wire logic        enc_a,
    input  wire logic        enc_b,
    input  wire logic [4:0]  trig,
    output logic             strobe
);

endmodule

`default_nettype wire
