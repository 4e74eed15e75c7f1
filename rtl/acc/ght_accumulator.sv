`default_nettype none

// Vote accumulator of the three scale groups and the peak search that reads and
// finally clears it. Lane inputs are packed arrays indexed [lane][group], so the
// word of lane l, group k is vote_word[l][k], bits 11 (3 l + k) to 11 (3 l + k) + 10
// of the flat vector, and vote_ready[l] takes all three votes of lane l. It is a
// register that looks at FIFO fill alone, so it never depends on vote_valid. Peak
// outputs are indexed [peak] with peak 0 the first pick. The debug_scan outputs
// show every word that the search reads (banks 12 k to 12 k + 11 for group k) and
// are left open in the design.
module ght_accumulator #(
    parameter int FIFO_DEPTH = 16
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic [7:0][2:0]         vote_valid,
    input  logic [7:0][2:0][3:0]    vote_bank,
    input  logic [7:0][2:0][10:0]   vote_word,
    input  logic [7:0][2:0][1:0]    vote_field,
    output logic [7:0]              vote_ready,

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

    logic [2:0][7:0]        lane_room;
    logic [2:0]             group_idle;
    logic [2:0][11:0][35:0] group_data;
    logic [11:0][35:0]      read_data;

    logic        scan_busy;
    logic        read_valid, read_clear;
    logic [1:0]  read_group;
    logic [10:0] read_word;

    always_ff @(posedge clk) begin
        for (int l = 0; l < 8; l++)
            vote_ready[l] <= lane_room[0][l] && lane_room[1][l] && lane_room[2][l];
        if (rst) vote_ready <= '0;
    end

    for (genvar k = 0; k < 3; k++) begin : g_group
        logic [7:0]       push_valid;
        logic [7:0][3:0]  push_bank;
        logic [7:0][10:0] push_word;
        logic [7:0][1:0]  push_field;

        always_comb begin
            for (int l = 0; l < 8; l++) begin
                push_valid[l] = vote_valid[l][k] && vote_ready[l];
                push_bank[l]  = vote_bank[l][k];
                push_word[l]  = vote_word[l][k];
                push_field[l] = vote_field[l][k];
            end
        end

        ght_acc_group #(
            .FIFO_DEPTH(FIFO_DEPTH)
        ) u_group (
            .clk,
            .rst,
            .push_valid,
            .push_bank,
            .push_word,
            .push_field,
            .lane_room   (lane_room[k]),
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
    logic scan_pending;
    logic search_start;

    assign search_start = scan_pending && !scan_busy && &group_idle;

    always_ff @(posedge clk) begin
        if (scan_start) scan_pending <= 1'b1;
        else if (search_start) scan_pending <= 1'b0;
        acc_idle <= &group_idle && !scan_busy && !scan_pending;
        if (rst) begin
            scan_pending <= 1'b0;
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
