// Capture, PIXCLK monitor and front end wired as in the top level
`default_nettype none

module tb_front
    import ght_front_pkg::*;
#(
    parameter int STOP_CYCLES = 6860
) (
    input  wire logic        clk_pix,
    input  wire logic        clk_sys,
    input  wire logic        rst,

    input  wire logic [9:0]  sen_d,
    input  wire logic        sen_fv,
    input  wire logic        sen_lv,

    input  wire logic [9:0]  cfg_width,
    input  wire logic [8:0]  cfg_height,
    input  wire logic [15:0] cfg_thresh_low,
    input  wire logic [15:0] cfg_thresh_high,

    output logic             pixclk_running,
    output logic             pix_valid,
    output logic [9:0]       pix_x,
    output logic [8:0]       pix_y,
    output logic [9:0]       pix_value,
    output logic             res_valid,
    output logic [9:0]       res_x,
    output logic [8:0]       res_y,
    output logic             res_edge,
    output logic [8:0]       res_angle,
    output logic             frame_start,
    output logic             frame_last_pixel,
    output logic             frame_done,
    output logic             frame_drop,
    output logic [2:0]       drop_reason
);

    logic pix_rst_request;
    logic rst_pix;
    logic entry_valid;
    logic entry_ready;
    logic [ENTRY_WIDTH-1:0] entry_data;

    ght_pix_monitor #(.STOP_CYCLES(STOP_CYCLES)) monitor (
        .clk_pix         (clk_pix),
        .clk             (clk_sys),
        .rst             (rst),
        .pix_rst_request (pix_rst_request),
        .pixclk_running  (pixclk_running)
    );

    ght_reset_sync pix_reset (
        .clk  (clk_pix),
        .arst (pix_rst_request || rst),
        .rst  (rst_pix)
    );

    ght_capture capture (
        .clk_pix     (clk_pix),
        .rst_pix     (rst_pix),
        .sen_d       (sen_d),
        .sen_fv      (sen_fv),
        .sen_lv      (sen_lv),
        .clk_sys     (clk_sys),
        .rst_sys     (rst),
        .entry_valid (entry_valid),
        .entry_ready (entry_ready),
        .entry_data  (entry_data)
    );

    ght_frontend frontend (
        .clk              (clk_sys),
        .rst              (rst),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .cfg_thresh_low   (cfg_thresh_low),
        .cfg_thresh_high  (cfg_thresh_high),
        .pixclk_running   (pixclk_running),
        .entry_valid      (entry_valid),
        .entry_ready      (entry_ready),
        .entry_data       (entry_data),
        .pix_valid        (pix_valid),
        .pix_x            (pix_x),
        .pix_y            (pix_y),
        .pix_value        (pix_value),
        .res_valid        (res_valid),
        .res_x            (res_x),
        .res_y            (res_y),
        .res_edge         (res_edge),
        .res_angle        (res_angle),
        .frame_start      (frame_start),
        .frame_last_pixel (frame_last_pixel),
        .frame_done       (frame_done),
        .frame_drop       (frame_drop),
        .drop_reason      (drop_reason)
    );

endmodule

`default_nettype wire
