// Testbench top for the network units, driven from tb_net.cpp
`default_nettype none

module tb_net (
    input  wire logic             clk_sys,
    input  wire logic             rst_sys,
    input  wire logic             clk_tx,
    input  wire logic             clk_tx90,
    input  wire logic             rst_tx,
    input  wire logic             clk_rx,
    input  wire logic             rst_rx,

    output logic                  phy_txc,
    output logic                  phy_tx_ctl,
    output logic [3:0]            phy_txd,
    input  wire logic             phy_rx_ctl,
    input  wire logic [3:0]       phy_rxd,
    output logic                  link_up,

    // Template store stand-in
    output logic                  stage_we,
    output logic [8:0]            stage_index,
    output logic [8:0]            stage_angle,
    output logic [11:0]           stage_dx,
    output logic [11:0]           stage_dy,
    input  wire logic             stage_busy,
    output logic                  commit_valid,
    output logic [4:0]            commit_slot,
    output logic [8:0]            commit_points,
    output logic [31:0]           commit_crc,
    input  wire logic             commit_ack,
    input  wire logic [7:0]       commit_status,

    // Frame results
    input  wire logic             result_valid,
    output logic                  result_ready,
    input  wire logic [31:0]      frame_number,
    input  wire logic [31:0]      descriptor_encoder,
    input  wire logic [4:0]       descriptor_trigger,
    input  wire logic [4:0]       descriptor_slot,
    input  wire logic [15:0]      descriptor_flags,
    input  wire logic [31:0]      edges_found,
    input  wire logic [31:0]      edges_voted,
    input  wire logic [3:0]       peak_valid,
    input  wire logic [3:0][11:0] peak_count,
    input  wire logic [3:0][1:0]  peak_scale,
    input  wire logic [3:0][4:0]  peak_rb,
    input  wire logic [3:0][5:0]  peak_yc,
    input  wire logic [3:0][5:0]  peak_xc,
    input  wire logic [3:0]       pose_found,
    input  wire logic [3:0][31:0] pose_x,
    input  wire logic [3:0][31:0] pose_y,
    input  wire logic [3:0][15:0] pose_rotation,
    input  wire logic [3:0][15:0] pose_scale,
    input  wire logic [3:0][15:0] pose_score,
    output logic [15:0]           last_flags,

    // Encoder, trigger and exposure
    input  wire logic             enc_a,
    input  wire logic             enc_b,
    input  wire logic [4:0]       trig,
    input  wire logic             exposure,
    output logic                  strobe,
    input  wire logic             frame_start,
    output logic [31:0]           latch_encoder,
    output logic [4:0]            latch_trigger,
    output logic                  latch_unstable,
    output logic                  latch_missing,

    // MDIO
    output logic                  phy_mdc,
    output logic                  mdio_out,
    output logic                  mdio_oe,
    input  wire logic             mdio_in,

    // Setup list replay port and live registers
    input  wire logic [5:0]       setup_addr,
    output logic [31:0]           setup_data,
    output logic [3:0]            control,
    output logic [15:0]           detect_threshold,

    // Readback SRAM client and frame sequencer
    output logic                  mem_req_valid,
    input  wire logic             mem_req_ready,
    output logic                  mem_req_write,
    output logic [18:0]           mem_req_addr,
    output logic [35:0]           mem_req_wdata,
    input  wire logic             mem_rsp_valid,
    input  wire logic [35:0]      mem_rsp_data,
    input  wire logic             mem_reset_event,
    input  wire logic             last_done_valid,
    input  wire logic             last_done_parity,
    output logic                  readback_active,
    output logic                  readback_parity,
    output logic                  line_waiting,
    output logic                  readback_busy,
    output logic [47:0]           mac_in_use,
    output logic [47:0]           mac_held,
    output logic [47:0]           mac_at_rx,
    output logic                  mac_rx_free,
    output logic [1:0]            slots_held,
    output logic                  command_done
);

    // Probes for the transmit order checks and the end of a readback
    assign line_waiting  = net.line_valid;
    assign readback_busy = net.readback.state != net.readback.IDLE;

    // Probes for the LOCAL_MAC crossing: the registers' value, the source side's
    // hold register, the receive filter's copy and the MAC's between-frames flag
    assign mac_in_use  = local_mac;
    assign mac_held    = net.local_mac_to_rx.hold;
    assign mac_at_rx   = net.rx_local_mac;
    assign mac_rx_free = net.mac_rx.between_frames;

    // Probes for the command slots: the receiver's full flags and the release of a slot
    assign slots_held   = net.net_rx.slot_full;
    assign command_done = net.command_done;

    logic        bus_ready;
    logic [15:0] bus_addr;
    logic        bus_write;
    logic [31:0] bus_wdata;
    logic [31:0] bus_rdata;
    logic        bus_mapped;
    logic [47:0] local_mac;
    logic [31:0] local_ip;
    logic [15:0] local_port;
    logic [47:0] host_mac;
    logic [31:0] host_ip;
    logic [15:0] host_port;
    logic        result_pending;
    logic        result_done;
    logic        result_read_enable;
    logic [5:0]  result_read_addr;
    logic [15:0] result_read_data;
    logic [31:0] encoder;
    logic [30:0] mdio_command;
    logic        mdio_start;
    logic        mdio_busy;
    logic [15:0] mdio_read_data;

    // The frame registers have no consumer in this testbench
    /* verilator lint_off PINCONNECTEMPTY */
    ght_regs regs (
        .clk              (clk_sys),
        .rst              (rst_sys),
        .bus_ready        (bus_ready),
        .bus_addr         (bus_addr),
        .bus_write        (bus_write),
        .bus_wdata        (bus_wdata),
        .bus_rdata        (bus_rdata),
        .bus_mapped       (bus_mapped),
        .control          (control),
        .frame_width      (),
        .frame_height     (),
        .thresh_low       (),
        .thresh_high      (),
        .table_select     (),
        .deadline         (),
        .detect_threshold (detect_threshold),
        .local_mac        (local_mac),
        .local_ip         (local_ip),
        .local_port       (local_port),
        .host_mac         (host_mac),
        .host_ip          (host_ip),
        .host_port        (host_port),
        .setup_count      (),
        .sensor_addr      (),
        .mdio_command     (mdio_command),
        .mdio_start       (mdio_start),
        .status           ({commit_valid, link_up, 4'b1111}),
        .frame_count      (32'd7),
        .drop_count       (32'd2),
        .last_flags       (last_flags),
        .table_valid      (32'h0000_0005),
        .encoder          (encoder),
        .mdio_busy        (mdio_busy),
        .mdio_read_data   (mdio_read_data),
        .setup_addr       (setup_addr),
        .setup_data       (setup_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    ght_net net (
        .clk_sys            (clk_sys),
        .rst_sys            (rst_sys),
        .clk_tx             (clk_tx),
        .clk_tx90           (clk_tx90),
        .rst_tx             (rst_tx),
        .clk_rx             (clk_rx),
        .rst_rx             (rst_rx),
        .phy_txc            (phy_txc),
        .phy_tx_ctl         (phy_tx_ctl),
        .phy_txd            (phy_txd),
        .phy_rx_ctl         (phy_rx_ctl),
        .phy_rxd            (phy_rxd),
        .link_up            (link_up),
        .local_mac          (local_mac),
        .local_ip           (local_ip),
        .local_port         (local_port),
        .host_mac           (host_mac),
        .host_ip            (host_ip),
        .host_port          (host_port),
        .bus_ready          (bus_ready),
        .bus_addr           (bus_addr),
        .bus_write          (bus_write),
        .bus_wdata          (bus_wdata),
        .bus_rdata          (bus_rdata),
        .bus_mapped         (bus_mapped),
        .stage_we           (stage_we),
        .stage_index        (stage_index),
        .stage_angle        (stage_angle),
        .stage_dx           (stage_dx),
        .stage_dy           (stage_dy),
        .stage_busy         (stage_busy),
        .commit_valid       (commit_valid),
        .commit_slot        (commit_slot),
        .commit_points      (commit_points),
        .commit_crc         (commit_crc),
        .commit_ack         (commit_ack),
        .commit_status      (commit_status),
        .result_pending     (result_pending),
        .result_done        (result_done),
        .result_read_enable (result_read_enable),
        .result_read_addr   (result_read_addr),
        .result_read_data   (result_read_data),
        .mem_req_valid      (mem_req_valid),
        .mem_req_ready      (mem_req_ready),
        .mem_req_write      (mem_req_write),
        .mem_req_addr       (mem_req_addr),
        .mem_req_wdata      (mem_req_wdata),
        .mem_rsp_valid      (mem_rsp_valid),
        .mem_rsp_data       (mem_rsp_data),
        .mem_reset_event    (mem_reset_event),
        .last_done_valid    (last_done_valid),
        .last_done_parity   (last_done_parity),
        .readback_active    (readback_active),
        .readback_parity    (readback_parity)
    );

    ght_result result (
        .clk              (clk_sys),
        .rst              (rst_sys),
        .results_enable   (control[1]),
        .result_valid     (result_valid),
        .result_ready     (result_ready),
        .frame_number     (frame_number),
        .encoder          (descriptor_encoder),
        .trigger          (descriptor_trigger),
        .slot             (descriptor_slot),
        .flags            (descriptor_flags),
        .edges_found      (edges_found),
        .edges_voted      (edges_voted),
        .peak_valid       (peak_valid),
        .peak_count       (peak_count),
        .peak_scale       (peak_scale),
        .peak_rb          (peak_rb),
        .peak_yc          (peak_yc),
        .peak_xc          (peak_xc),
        .pose_found       (pose_found),
        .pose_x           (pose_x),
        .pose_y           (pose_y),
        .pose_rotation    (pose_rotation),
        .pose_scale       (pose_scale),
        .pose_score       (pose_score),
        .last_flags       (last_flags),
        .pending          (result_pending),
        .result_done      (result_done),
        .read_enable      (result_read_enable),
        .read_addr        (result_read_addr),
        .read_data        (result_read_data)
    );

    ght_trigger trigger (
        .clk            (clk_sys),
        .rst            (rst_sys),
        .enc_a          (enc_a),
        .enc_b          (enc_b),
        .trig           (trig),
        .exposure       (exposure),
        .strobe         (strobe),
        .encoder        (encoder),
        .frame_start    (frame_start),
        .latch_encoder  (latch_encoder),
        .latch_trigger  (latch_trigger),
        .latch_unstable (latch_unstable),
        .latch_missing  (latch_missing)
    );

    ght_mdio mdio (
        .clk       (clk_sys),
        .rst       (rst_sys),
        .start     (mdio_start),
        .command   (mdio_command),
        .busy      (mdio_busy),
        .read_data (mdio_read_data),
        .mdc       (phy_mdc),
        .mdio_out  (mdio_out),
        .mdio_oe   (mdio_oe),
        .mdio_in   (mdio_in)
    );

endmodule

`default_nettype wire
