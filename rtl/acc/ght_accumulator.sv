`default_nettype none

// Vote accumulator of the three scale groups and the peak search that reads and
// finally clears it. A reset can cut a frame's votes or its clearing pass, so the
// search clears every bank once more after reset and acc_idle stays low until it
// has. Lane inputs are packed arrays indexed [lane][group], so the word of lane l,
// group k is vote_word[l][k], bits 11 (3 l + k) to 11 (3 l + k) + 10 of the flat
// vector. A vote is taken in every clock in which it is valid, and the
// lane sends it only while its copy of queue_ready[l][k][c] is high for the cluster c
// of its bank (banks 3 c to 3 c + 2). queue_ready is a register at each cluster that
// looks at the fill of lane l's queue there and never at vote_valid.
// Peak outputs are indexed [peak] with peak 0 the first pick. The debug_scan outputs
// show every word that the search reads (banks 12 k to 12 k + 11 for group k) and are
// left open in the design.
module ght_accumulator #(
    parameter int QUEUE_DEPTH  = 16,
    parameter int QUEUE_MARGIN = 6
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic [7:0][2:0]         vote_valid,
    input  logic [7:0][2:0][3:0]    vote_bank,
    input  logic [7:0][2:0][10:0]   vote_word,
    input  logic [7:0][2:0][1:0]    vote_field,
    output logic [7:0][2:0][3:0]    queue_ready,

    output logic                    acc_idle,
    input  logic                    scan_start,
    output logic                    scan_done,

    output logic [3:0]              peak_valid,
    output logic [3:0][11:0]        peak_count,
    output logic [3:0][1:0]         peak_scale,
    output logic [3:0][4:0]         peak_rb,
    output logic [3:0][5:0]         peak_yc,
    output logic [3:0][5:0]         peak_xc,

    output logic                    debug_scan_valid,
    output logic [1:0]              debug_scan_pass,
    output logic [1:0]              debug_scan_group,
    output logic [10:0]             debug_scan_word,
    output logic [11:0][35:0]       debug_scan_data
);

    logic [2:0]             group_idle;
    logic [2:0][11:0][35:0] group_data;
    logic [11:0][35:0]      read_data;

    logic        scan_busy;
    logic        read_valid, read_clear;
    logic [1:0]  read_group;
    logic [10:0] read_word;

    for (genvar k = 0; k < 3; k++) begin : g_group
        logic [7:0]       lane_valid;
        logic [7:0][3:0]  lane_bank;
        logic [7:0][10:0] lane_word;
        logic [7:0][1:0]  lane_field;
        logic [7:0][3:0]  lane_ready;

        for (genvar l = 0; l < 8; l++) begin : g_lane
            assign lane_valid[l]     = vote_valid[l][k];
            assign lane_bank[l]      = vote_bank[l][k];
            assign lane_word[l]      = vote_word[l][k];
            assign lane_field[l]     = vote_field[l][k];
            assign queue_ready[l][k] = lane_ready[l];
        end

        ght_acc_group #(
            .QUEUE_DEPTH  (QUEUE_DEPTH),
            .QUEUE_MARGIN (QUEUE_MARGIN),
            .GROUP        (k)
        ) u_group (
            .clk,
            .rst,
            .vote_valid  (lane_valid),
            .vote_bank   (lane_bank),
            .vote_word   (lane_word),
            .vote_field  (lane_field),
            .queue_ready (lane_ready),
            .scan_busy,
            .scan_read   (read_valid && read_group == 2'(k)),
            .scan_clear  (read_clear && read_group == 2'(k)),
            .scan_word   (read_word),
            .read_data   (group_data[k]),
            .idle        (group_idle[k])
        );
    end

    // Banks of groups that are not read return zero
    assign read_data = group_data[0] | group_data[1] | group_data[2];

    // Scan handshake
    // The group flags show their groups two clocks late and are combined once more
    // here, so a start in clock t sees the groups of clock t - 3. The combined flag is
    // taken only from the second clock of a pending start on, so it never shows a clock
    // before scan_start, in which a last vote may not have reached G yet.
    logic scan_pending, scan_waited;
    logic start_idle;
    logic search_start;

    assign search_start = scan_pending && !scan_busy && start_idle;

    always_ff @(posedge clk) begin
        if (scan_start) scan_pending <= 1'b1;
        else if (search_start) scan_pending <= 1'b0;
        scan_waited <= scan_pending;
        start_idle  <= &group_idle && scan_waited;
        acc_idle    <= &group_idle && !scan_busy && !scan_pending;
        if (rst) begin
            scan_pending <= 1'b0;
            scan_waited  <= 1'b0;
            start_idle   <= 1'b0;
            acc_idle     <= 1'b0;
        end
    end

    ght_peak_search u_search (
        .clk,
        .rst,
        .start       (search_start),
        .busy        (scan_busy),
        .done        (scan_done),
        .read_valid,
        .read_clear,
        .read_group,
        .read_word,
        .read_data,
        .data_valid  (debug_scan_valid),
        .data_pass   (debug_scan_pass),
        .data_group  (debug_scan_group),
        .data_word   (debug_scan_word),
        .peak_valid,
        .peak_count,
        .peak_scale,
        .peak_rb,
        .peak_yc,
        .peak_xc
    );

    assign debug_scan_data = read_data;

endmodule

`default_nettype wire
