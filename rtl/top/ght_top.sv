// Part locator top level
`default_nettype none

module ght_top #(
    // PHY held in reset for 10 ms after the system reset
    parameter int PHY_RESET_CYCLES = 900_000,
    // Sensor setup retry period, 100 ms
    parameter int SETUP_RETRY_CYCLES = 9_000_000
) (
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

    // Clocks
    logic clk_sys, clk_mem, clk_tx, clk_tx90;
    logic sys_locked, mem_locked, tx_locked;

    ght_clocks clocks (
        .clk25      (clk25),
        .clk_sys    (clk_sys),
        .clk_mem    (clk_mem),
        .clk_tx     (clk_tx),
        .clk_tx90   (clk_tx90),
        .sys_locked (sys_locked),
        .mem_locked (mem_locked),
        .tx_locked  (tx_locked)
    );

    // Resets
    logic rst_sys, rst_mem, rst_tx, rst_rx, rst_pix;
    logic sys_reset_async;
    logic pix_rst_request, pixclk_running;
    logic rx_rst_request, rxc_running;

    assign sys_reset_async = !reset_n || !sys_locked;

    // The system reset reaches about 3,300 register pins, so it rides a global buffer.
    // On general routing its trunk was ripped up by every long net and stalled the
    // router.
    logic rst_sys_local;

    ght_reset_sync reset_sys (.clk(clk_sys), .arst(sys_reset_async), .rst(rst_sys_local));

    DCCA reset_global (.CLKI(rst_sys_local), .CE(1'b1), .CLKO(rst_sys));
    ght_reset_sync reset_mem (.clk(clk_mem), .arst(sys_reset_async || !mem_locked), .rst(rst_mem));
    ght_reset_sync reset_tx  (.clk(clk_tx),  .arst(sys_reset_async || !tx_locked),  .rst(rst_tx));
    ght_reset_sync reset_rx  (.clk(phy_rxc), .arst(rst_sys || rx_rst_request),      .rst(rst_rx));
    ght_reset_sync reset_pix (.clk(sen_pixclk), .arst(rst_sys || pix_rst_request),  .rst(rst_pix));

    ght_pix_monitor pix_monitor (
        .clk_pix         (sen_pixclk),
        .clk             (clk_sys),
        .rst             (rst_sys),
        .pix_rst_request (pix_rst_request),
        .pixclk_running  (pixclk_running)
    );

    ght_rx_monitor rx_monitor (
        .clk_rx         (phy_rxc),
        .clk            (clk_sys),
        .rst            (rst_sys),
        .rx_rst_request (rx_rst_request),
        .rxc_running    (rxc_running)
    );

    // Lock bits for the status register
    logic mem_locked_sys, tx_locked_sys;

    ght_sync #(.WIDTH(2)) lock_sync (
        .clk (clk_sys),
        .d   ({mem_locked, tx_locked}),
        .q   ({mem_locked_sys, tx_locked_sys})
    );

    // Registers
    logic [15:0] bus_addr;
    logic        bus_ready;
    logic        bus_write;
    logic [31:0] bus_wdata;
    logic [31:0] bus_rdata;
    logic        bus_mapped;
    logic [3:0]  control;
    logic [9:0]  cfg_width;
    logic [8:0]  cfg_height;
    logic [15:0] cfg_thresh_low, cfg_thresh_high;
    logic [4:0]  cfg_table_select;
    logic [31:0] cfg_deadline;
    logic [15:0] cfg_detect_threshold;
    logic [47:0] local_mac, host_mac;
    logic [31:0] local_ip, host_ip;
    logic [15:0] local_port, host_port;
    logic [6:0]  setup_count, sensor_addr;
    logic [30:0] mdio_command;
    logic        mdio_start, mdio_busy;
    logic [15:0] mdio_read_data;
    logic [5:0]  setup_addr;
    logic [31:0] setup_data;
    logic [31:0] frame_count, drop_count, encoder_live;
    logic [15:0] last_flags;
    logic [31:0] table_valid;
    logic        commit_pending;
    logic        link_up, link_up_sys;

    ght_sync link_sync (.clk(clk_sys), .d(link_up), .q(link_up_sys));

    ght_regs regs (
        .clk              (clk_sys),
        .rst              (rst_sys),
        .bus_addr         (bus_addr),
        .bus_ready        (bus_ready),
        .bus_write        (bus_write),
        .bus_wdata        (bus_wdata),
        .bus_rdata        (bus_rdata),
        .bus_mapped       (bus_mapped),
        .control          (control),
        .frame_width      (cfg_width),
        .frame_height     (cfg_height),
        .thresh_low       (cfg_thresh_low),
        .thresh_high      (cfg_thresh_high),
        .table_select     (cfg_table_select),
        .deadline         (cfg_deadline),
        .detect_threshold (cfg_detect_threshold),
        .local_mac        (local_mac),
        .local_ip         (local_ip),
        .local_port       (local_port),
        .host_mac         (host_mac),
        .host_ip          (host_ip),
        .host_port        (host_port),
        .setup_count      (setup_count),
        .sensor_addr      (sensor_addr),
        .mdio_command     (mdio_command),
        .mdio_start       (mdio_start),
        .status           ({commit_pending, link_up_sys, tx_locked_sys, mem_locked_sys,
                            !rst_sys, pixclk_running}),
        .frame_count      (frame_count),
        .drop_count       (drop_count),
        .last_flags       (last_flags),
        .table_valid      (table_valid),
        .encoder          (encoder_live),
        .mdio_busy        (mdio_busy),
        .mdio_read_data   (mdio_read_data),
        .setup_addr       (setup_addr),
        .setup_data       (setup_data)
    );

    // Sensor capture and front end
    import ght_front_pkg::ENTRY_WIDTH;

    logic                   entry_valid, entry_ready;
    logic [ENTRY_WIDTH-1:0] entry_data;
    logic                   pix_valid, res_valid, res_edge;
    logic [9:0]             pix_x, res_x, pix_value;
    logic [8:0]             pix_y, res_y, res_angle;
    logic                   frame_start, frame_last_pixel, frame_done, frame_drop;
    logic [2:0]             drop_reason;

    ght_capture capture (
        .clk_pix     (sen_pixclk),
        .rst_pix     (rst_pix),
        .sen_d       (sen_d),
        .sen_fv      (sen_fv),
        .sen_lv      (sen_lv),
        .clk_sys     (clk_sys),
        .rst_sys     (rst_sys),
        .entry_valid (entry_valid),
        .entry_ready (entry_ready),
        .entry_data  (entry_data)
    );

    ght_frontend frontend (
        .clk              (clk_sys),
        .rst              (rst_sys),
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

    // Sensor setup replay
    logic scl_oe, sda_oe;

    ght_sensor_i2c #(
        .RETRY_CYCLES (SETUP_RETRY_CYCLES)
    ) sensor_i2c (
        .clk           (clk_sys),
        .rst           (rst_sys),
        .frame_done    (frame_done),
        .frame_drop    (frame_drop),
        .setup_count   (setup_count),
        .sensor_addr   (sensor_addr),
        .setup_addr    (setup_addr),
        .setup_data    (setup_data),
        .scl_oe        (scl_oe),
        .sda_oe        (sda_oe),
        .scl_in        (sen_scl),
        .sda_in        (sen_sda),
        .busy          (),
        .replay_failed ()
    );

    // Pad drive registers, a clock behind the master's own, so that the placer can
    // keep these at the pads and the master's logic where it likes. The master
    // samples the lines through its synchronizers, and the extra clock is far inside
    // a quarter of an SCL period.
    logic scl_drive, sda_drive;

    always_ff @(posedge clk_sys) begin
        scl_drive <= scl_oe;
        sda_drive <= sda_oe;
        if (rst_sys) begin
            scl_drive <= 1'b0;
            sda_drive <= 1'b0;
        end
    end

    assign sen_scl = scl_drive ? 1'b0 : 1'bz;
    assign sen_sda = sda_drive ? 1'b0 : 1'bz;

    // Exposure, encoder and triggers
    logic [31:0] latch_encoder;
    logic [4:0]  latch_trigger;
    logic        latch_unstable, latch_missing;

    ght_trigger trigger (
        .clk            (clk_sys),
        .rst            (rst_sys),
        .enc_a          (enc_a),
        .enc_b          (enc_b),
        .trig           (trig),
        .exposure       (sen_exposure),
        .strobe         (strobe),
        .encoder        (encoder_live),
        .frame_start    (frame_start),
        .latch_encoder  (latch_encoder),
        .latch_trigger  (latch_trigger),
        .latch_unstable (latch_unstable),
        .latch_missing  (latch_missing)
    );

    // SRAM controller, five client ports
    localparam int PORT_WRITER = 0;
    localparam int PORT_REFINE = 1;
    localparam int PORT_READER = 2;
    localparam int PORT_TABLE  = 3;
    localparam int PORT_READBACK = 4;

    logic [4:0]        mem_req_valid, mem_req_ready, mem_req_write;
    logic [4:0][18:0]  mem_req_addr;
    logic [4:0][35:0]  mem_req_wdata;
    logic [4:0]        mem_rsp_valid, mem_wr_done;
    logic [4:0][35:0]  mem_rsp_data;
    logic              mem_reset_event;
    logic [35:0]       dq_out, dq_in;
    logic              dq_oe;

    ght_sram_ctrl sram_ctrl (
        .clk_sys         (clk_sys),
        .rst             (rst_sys),
        .clk_mem         (clk_mem),
        .mem_rst         (rst_mem),
        .req_valid       (mem_req_valid),
        .req_ready       (mem_req_ready),
        .req_write       (mem_req_write),
        .req_addr        (mem_req_addr),
        .req_wdata       (mem_req_wdata),
        .rsp_valid       (mem_rsp_valid),
        .rsp_data        (mem_rsp_data),
        .wr_done         (mem_wr_done),
        .mem_reset_event (mem_reset_event),
        .sram_clk        (sram_clk),
        .sram_a          (sram_a),
        .dq_out          (dq_out),
        .dq_oe           (dq_oe),
        .dq_in           (dq_in),
        .sram_cen_n      (sram_cen_n),
        .sram_ce_n       (sram_ce_n),
        .sram_we_n       (sram_we_n),
        .sram_oe_n       (sram_oe_n),
        .sram_adv_ld_n   (sram_adv_ld_n),
        .sram_bw_n       (sram_bw_n),
        .sram_zz         (sram_zz)
    );

    assign sram_dq = dq_oe ? dq_out : 36'bz;
    assign dq_in   = sram_dq;

    // Vote path signals
    localparam int LANES = 8;

    logic [LANES-1:0]            edge_valid, edge_ready, lane_idle;
    logic [9:0]                  edge_x;
    logic [8:0]                  edge_y, edge_angle;
    logic [LANES-1:0][2:0]       vote_valid;
    logic [LANES-1:0][2:0][3:0]  vote_bank;
    logic [LANES-1:0][2:0][10:0] vote_word;
    logic [LANES-1:0][2:0][1:0]  vote_field;
    logic [LANES-1:0][2:0][3:0]  queue_ready;

    // Frame sequencer
    logic        writer_frame_start, writer_start_parity, writer_store, writer_store_image;
    logic        readback_active, readback_parity, last_done_valid, last_done_parity;
    logic [15:0] writer_edges_available, writer_edges_total;
    logic        writer_edges_final, writer_overflow, writer_overrun, writer_busy;
    logic        table_start, table_load_done, table_load_bad;
    logic [4:0]  table_slot;
    logic        reader_start, reader_parity, reader_edges_final, reader_deadline_hit;
    logic [15:0] reader_edges_available, reader_edges_total, reader_edges_voted;
    logic        reader_vote_done;
    logic        acc_idle, scan_start, scan_done;
    logic        result_valid, result_ready;
    logic [31:0] result_frame, result_encoder;
    logic [4:0]  result_trigger, result_slot;
    logic [15:0] result_flags, result_edges_found, result_edges_voted;
    logic        frames_running;

    // Peaks, then refinement
    logic [3:0]       peak_valid;
    logic [3:0][11:0] peak_count;
    logic [3:0][1:0]  peak_scale;
    logic [3:0][4:0]  peak_rb;
    logic [3:0][5:0]  peak_yc, peak_xc;
    logic             refine_start, refine_parity, refine_done, refine_timed_out;
    logic [9:0]       refine_width;
    logic [8:0]       refine_height;
    logic [15:0]      refine_detect_threshold;
    logic [3:0]       refine_peak_valid;
    logic [3:0][1:0]  refine_peak_scale;
    logic [3:0][4:0]  refine_peak_rb;
    logic [3:0][5:0]  refine_peak_yc, refine_peak_xc;
    logic [3:0]       pose_found;
    logic [3:0][31:0] pose_x, pose_y;
    logic [3:0][15:0] pose_rotation, pose_scale, pose_score;
    logic             result_refined;
    logic [3:0]       result_peak_valid;
    logic [3:0][11:0] result_peak_count;
    logic [3:0][1:0]  result_peak_scale;
    logic [3:0][4:0]  result_peak_rb;
    logic [3:0][5:0]  result_peak_yc, result_peak_xc;

    ght_frame_ctrl frame_ctrl (
        .clk                    (clk_sys),
        .rst                    (rst_sys),
        .cfg_run                (control[0]),
        .cfg_table_select       (cfg_table_select[3:0]),
        .cfg_table_from_trigger (control[2]),
        .cfg_deadline           (cfg_deadline),
        .cfg_width              (cfg_width),
        .cfg_height             (cfg_height),
        .cfg_detect_threshold   (cfg_detect_threshold),
        .frame_start            (frame_start),
        .frame_last_pixel       (frame_last_pixel),
        .frame_done             (frame_done),
        .frame_drop             (frame_drop),
        .latch_encoder          (latch_encoder),
        .latch_trigger          (latch_trigger),
        .latch_unstable         (latch_unstable),
        .latch_missing          (latch_missing),
        .writer_frame_start     (writer_frame_start),
        .writer_start_parity    (writer_start_parity),
        .writer_store_image     (writer_store_image),
        .writer_store           (writer_store),
        .writer_edges_available (writer_edges_available),
        .writer_edges_total     (writer_edges_total),
        .writer_edges_final     (writer_edges_final),
        .writer_overflow        (writer_overflow),
        .writer_overrun         (writer_overrun),
        .writer_busy            (writer_busy),
        .table_start            (table_start),
        .table_slot             (table_slot),
        .table_load_done        (table_load_done),
        .table_load_bad         (table_load_bad),
        .reader_start           (reader_start),
        .reader_parity          (reader_parity),
        .reader_edges_available (reader_edges_available),
        .reader_edges_total     (reader_edges_total),
        .reader_edges_final     (reader_edges_final),
        .reader_deadline_hit    (reader_deadline_hit),
        .reader_vote_done       (reader_vote_done),
        .reader_edges_voted     (reader_edges_voted),
        .lanes_idle             (&lane_idle),
        .acc_idle               (acc_idle),
        .scan_start             (scan_start),
        .scan_done              (scan_done),
        .peak_valid             (peak_valid),
        .peak_count             (peak_count),
        .peak_scale             (peak_scale),
        .peak_rb                (peak_rb),
        .peak_yc                (peak_yc),
        .peak_xc                (peak_xc),
        .refine_start           (refine_start),
        .refine_parity          (refine_parity),
        .refine_width           (refine_width),
        .refine_height          (refine_height),
        .refine_detect_threshold(refine_detect_threshold),
        .refine_peak_valid      (refine_peak_valid),
        .refine_peak_scale      (refine_peak_scale),
        .refine_peak_rb         (refine_peak_rb),
        .refine_peak_yc         (refine_peak_yc),
        .refine_peak_xc         (refine_peak_xc),
        .refine_done            (refine_done),
        .refine_timed_out       (refine_timed_out),
        .mem_reset_event        (mem_reset_event),
        .readback_active        (readback_active),
        .readback_parity        (readback_parity),
        .last_done_valid        (last_done_valid),
        .last_done_parity       (last_done_parity),
        .result_valid           (result_valid),
        .result_ready           (result_ready),
        .result_frame           (result_frame),
        .result_encoder         (result_encoder),
        .result_trigger         (result_trigger),
        .result_slot            (result_slot),
        .result_flags           (result_flags),
        .result_edges_found     (result_edges_found),
        .result_edges_voted     (result_edges_voted),
        .result_refined         (result_refined),
        .result_peak_valid      (result_peak_valid),
        .result_peak_count      (result_peak_count),
        .result_peak_scale      (result_peak_scale),
        .result_peak_rb         (result_peak_rb),
        .result_peak_yc         (result_peak_yc),
        .result_peak_xc         (result_peak_xc),
        .frame_count            (frame_count),
        .drop_count             (drop_count),
        .last_flags             (),
        .frames_running         (frames_running)
    );

    // Frame writer, fed only with the frames that the sequencer stores
    ght_frame_writer frame_writer (
        .clk             (clk_sys),
        .rst             (rst_sys),
        .frame_start     (writer_frame_start),
        .frame_done      (frame_done && writer_store),
        .frame_drop      (frame_drop && writer_store),
        .parity          (writer_start_parity),
        .store_image     (writer_store_image),
        .mem_reset_event (mem_reset_event),
        .pix_valid       (pix_valid && writer_store),
        .pix_x           (pix_x),
        .pix_y           (pix_y),
        .pix_value       (pix_value),
        .res_valid       (res_valid && writer_store),
        .res_x           (res_x),
        .res_y           (res_y),
        .res_edge        (res_edge),
        .res_angle       (res_angle),
        .req_valid       (mem_req_valid[PORT_WRITER]),
        .req_ready       (mem_req_ready[PORT_WRITER]),
        .req_write       (mem_req_write[PORT_WRITER]),
        .req_addr        (mem_req_addr[PORT_WRITER]),
        .req_wdata       (mem_req_wdata[PORT_WRITER]),
        .rsp_valid       (mem_rsp_valid[PORT_WRITER]),
        .rsp_data        (mem_rsp_data[PORT_WRITER]),
        .wr_done         (mem_wr_done[PORT_WRITER]),
        .edges_available (writer_edges_available),
        .edges_total     (writer_edges_total),
        .edges_final     (writer_edges_final),
        .edge_overflow   (writer_overflow),
        .writer_overrun  (writer_overrun),
        .busy            (writer_busy)
    );

    // Template store
    logic        stage_we, stage_busy;
    logic [8:0]  stage_index, stage_angle;
    logic [11:0] stage_dx, stage_dy;
    logic        commit_valid, commit_ack;
    logic [4:0]  commit_slot;
    logic [8:0]  commit_points;
    logic [31:0] commit_crc;
    logic [2:0]  commit_status;
    logic        tbl_we;
    logic [8:0]  tbl_addr, tbl_count;
    logic [35:0] tbl_data;

    ght_table_store table_store (
        .clk             (clk_sys),
        .rst             (rst_sys),
        .stage_we        (stage_we),
        .stage_index     (stage_index),
        .stage_angle     (stage_angle),
        .stage_dx        (stage_dx),
        .stage_dy        (stage_dy),
        .stage_busy      (stage_busy),
        .commit_valid    (commit_valid),
        .commit_slot     (commit_slot),
        .commit_points   (commit_points),
        .commit_crc      (commit_crc),
        .commit_ack      (commit_ack),
        .commit_status   (commit_status),
        .commit_pending  (commit_pending),
        .table_valid     (table_valid),
        .frame_start     (table_start),
        .slot            (table_slot),
        .mem_reset_event (mem_reset_event),
        .req_valid       (mem_req_valid[PORT_TABLE]),
        .req_ready       (mem_req_ready[PORT_TABLE]),
        .req_write       (mem_req_write[PORT_TABLE]),
        .req_addr        (mem_req_addr[PORT_TABLE]),
        .req_wdata       (mem_req_wdata[PORT_TABLE]),
        .rsp_valid       (mem_rsp_valid[PORT_TABLE]),
        .rsp_data        (mem_rsp_data[PORT_TABLE]),
        .wr_done         (mem_wr_done[PORT_TABLE]),
        .tbl_we          (tbl_we),
        .tbl_addr        (tbl_addr),
        .tbl_data        (tbl_data),
        .tbl_count       (tbl_count),
        .load_done       (table_load_done),
        .load_bad        (table_load_bad)
    );

    // Edge reader and vote lanes

    ght_edge_reader #(
        .LANES (LANES)
    ) edge_reader (
        .clk               (clk_sys),
        .rst               (rst_sys || mem_reset_event),
        .start             (reader_start),
        .parity            (reader_parity),
        .edges_available   (reader_edges_available),
        .frame_edges_final (reader_edges_final),
        .edges_total       (reader_edges_total),
        .deadline_hit      (reader_deadline_hit),
        .req_valid         (mem_req_valid[PORT_READER]),
        .req_ready         (mem_req_ready[PORT_READER]),
        .req_write         (mem_req_write[PORT_READER]),
        .req_addr          (mem_req_addr[PORT_READER]),
        .req_wdata         (mem_req_wdata[PORT_READER]),
        .rsp_valid         (mem_rsp_valid[PORT_READER]),
        .rsp_data          (mem_rsp_data[PORT_READER]),
        .edge_valid        (edge_valid),
        .edge_ready        (edge_ready),
        .edge_x            (edge_x),
        .edge_y            (edge_y),
        .edge_angle        (edge_angle),
        .lane_idle         (lane_idle),
        .edges_voted       (reader_edges_voted),
        .vote_done         (reader_vote_done)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        ght_vote_lane vote_lane (
            .clk         (clk_sys),
            .rst         (rst_sys),
            .tbl_we      (tbl_we),
            .tbl_addr    (tbl_addr),
            .tbl_data    (tbl_data),
            .tbl_count   (tbl_count),
            .edge_valid  (edge_valid[lane]),
            .edge_ready  (edge_ready[lane]),
            .edge_x      (edge_x),
            .edge_y      (edge_y),
            .edge_angle  (edge_angle),
            .vote_valid  (vote_valid[lane]),
            .vote_bank   (vote_bank[lane]),
            .vote_word   (vote_word[lane]),
            .vote_field  (vote_field[lane]),
            .queue_ready (queue_ready[lane]),
            .lane_idle   (lane_idle[lane])
        );
    end

    // Accumulator and peak search
    ght_accumulator accumulator (
        .clk              (clk_sys),
        .rst              (rst_sys),
        .vote_valid       (vote_valid),
        .vote_bank        (vote_bank),
        .vote_word        (vote_word),
        .vote_field       (vote_field),
        .queue_ready      (queue_ready),
        .acc_idle         (acc_idle),
        .scan_start       (scan_start),
        .scan_done        (scan_done),
        .peak_valid       (peak_valid),
        .peak_count       (peak_count),
        .peak_scale       (peak_scale),
        .peak_rb          (peak_rb),
        .peak_yc          (peak_yc),
        .peak_xc          (peak_xc),
        .debug_scan_valid (),
        .debug_scan_pass  (),
        .debug_scan_group (),
        .debug_scan_word  (),
        .debug_scan_data  ()
    );

    // Local refinement, on the table broadcast of each good load. Like the edge
    // reader it is reset by a memory reset, since its outstanding reads are lost.
    ght_refine refine (
        .clk              (clk_sys),
        .rst              (rst_sys || mem_reset_event),
        .tbl_we           (tbl_we),
        .tbl_addr         (tbl_addr),
        .tbl_data         (tbl_data),
        .tbl_parity       (reader_parity),
        .tbl_done         (reader_start),
        .tbl_count        (tbl_count),
        .start            (refine_start),
        .parity           (refine_parity),
        .frame_width      (refine_width),
        .frame_height     (refine_height),
        .detect_threshold (refine_detect_threshold),
        .peak_valid       (refine_peak_valid),
        .peak_scale       (refine_peak_scale),
        .peak_rb          (refine_peak_rb),
        .peak_yc          (refine_peak_yc),
        .peak_xc          (refine_peak_xc),
        .busy             (),
        .done             (refine_done),
        .timed_out        (refine_timed_out),
        .pose_found       (pose_found),
        .pose_x           (pose_x),
        .pose_y           (pose_y),
        .pose_rotation    (pose_rotation),
        .pose_scale       (pose_scale),
        .pose_score       (pose_score),
        .req_valid        (mem_req_valid[PORT_REFINE]),
        .req_ready        (mem_req_ready[PORT_REFINE]),
        .req_write        (mem_req_write[PORT_REFINE]),
        .req_addr         (mem_req_addr[PORT_REFINE]),
        .req_wdata        (mem_req_wdata[PORT_REFINE]),
        .rsp_valid        (mem_rsp_valid[PORT_REFINE]),
        .rsp_data         (mem_rsp_data[PORT_REFINE])
    );

    // Result packets
    logic        result_pending, result_done, result_read_enable;
    logic [5:0]  result_read_addr;
    logic [15:0] result_read_data;

    ght_result result (
        .clk              (clk_sys),
        .rst              (rst_sys),
        .results_enable   (control[1]),
        .result_valid     (result_valid),
        .result_ready     (result_ready),
        .frame_number     (result_frame),
        .encoder          (result_encoder),
        .trigger          (result_trigger),
        .slot             (result_slot),
        .flags            (result_flags),
        .edges_found      ({16'd0, result_edges_found}),
        .edges_voted      ({16'd0, result_edges_voted}),
        .peak_valid       (result_refined ? result_peak_valid : 4'd0),
        .peak_count       (result_peak_count),
        .peak_scale       (result_peak_scale),
        .peak_rb          (result_peak_rb),
        .peak_yc          (result_peak_yc),
        .peak_xc          (result_peak_xc),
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

    // Ethernet
    logic [7:0]  commit_status_byte;

    assign commit_status_byte = {5'd0, commit_status};

    ght_net net (
        .clk_sys            (clk_sys),
        .rst_sys            (rst_sys),
        .clk_tx             (clk_tx),
        .clk_tx90           (clk_tx90),
        .rst_tx             (rst_tx),
        .clk_rx             (phy_rxc),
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
        .commit_status      (commit_status_byte),
        .result_pending     (result_pending),
        .result_done        (result_done),
        .result_read_enable (result_read_enable),
        .result_read_addr   (result_read_addr),
        .result_read_data   (result_read_data),
        .mem_req_valid      (mem_req_valid[PORT_READBACK]),
        .mem_req_ready      (mem_req_ready[PORT_READBACK]),
        .mem_req_write      (mem_req_write[PORT_READBACK]),
        .mem_req_addr       (mem_req_addr[PORT_READBACK]),
        .mem_req_wdata      (mem_req_wdata[PORT_READBACK]),
        .mem_rsp_valid      (mem_rsp_valid[PORT_READBACK]),
        .mem_rsp_data       (mem_rsp_data[PORT_READBACK]),
        .mem_reset_event    (mem_reset_event),
        .last_done_valid    (last_done_valid),
        .last_done_parity   (last_done_parity),
        .readback_active    (readback_active),
        .readback_parity    (readback_parity)
    );

    // MDIO
    logic mdio_out, mdio_oe;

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
        .mdio_in   (phy_mdio)
    );

    assign phy_mdio = mdio_oe ? mdio_out : 1'bz;

    // PHY reset after power-up
    logic [$clog2(PHY_RESET_CYCLES + 1)-1:0] phy_reset_count;

    always_ff @(posedge clk_sys) begin
        if (rst_sys)
            phy_reset_count <= '0;
        else if (phy_reset_count != ($bits(phy_reset_count))'(PHY_RESET_CYCLES))
            phy_reset_count <= phy_reset_count + 1'b1;
    end

    assign phy_reset_n = phy_reset_count == ($bits(phy_reset_count))'(PHY_RESET_CYCLES);

    // Status lights
    assign led[0] = frames_running;
    assign led[1] = link_up_sys;

    // The refine bit, slot bit 4 and the drop reason have no user. Refinement
    // always runs, and the 32-table mode is not built.
    logic unused;
    assign unused = &{1'b0, control[3], cfg_table_select[4], drop_reason, rxc_running};

endmodule

`default_nettype wire
