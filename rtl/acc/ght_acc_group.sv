`default_nettype none

// One scale group: the input registers, eight lane FIFOs, the 8-by-12 crossbar and
// 12 banks
module ght_acc_group #(
    parameter int FIFO_DEPTH = 16
) (
    input  logic                  clk,
    input  logic                  rst,

    input  logic [7:0]            push_valid,
    input  logic [7:0][3:0]       push_bank,
    input  logic [7:0][10:0]      push_word,
    input  logic [7:0][1:0]       push_field,
    output logic [7:0]            lane_room,

    input  logic                  scan_busy,
    input  logic                  scan_read,
    input  logic                  scan_clear,
    input  logic [10:0]           scan_word,
    output logic [11:0][35:0]     read_data,

    output logic                  idle
);

    // Input register. The lanes sit far from the group, so their votes get a clock
    // of routing of their own, and the FIFOs keep room for one more entry.
    logic [7:0]       input_valid;
    logic [7:0][3:0]  input_bank;
    logic [7:0][10:0] input_word;
    logic [7:0][1:0]  input_field;

    always_ff @(posedge clk) begin
        input_valid <= push_valid;
        input_bank  <= push_bank;
        input_word  <= push_word;
        input_field <= push_field;
        if (rst) input_valid <= '0;
    end

    logic [7:0]            fifo_empty;
    logic [7:0]            head_leave;
    logic [7:0][11:0]      head_request, next_request;
    logic [7:0][10:0]      head_word;
    logic [7:0][2:0][4:0]  head_weight;

    for (genvar l = 0; l < 8; l++) begin : g_lane
        ght_lane_fifo #(
            .DEPTH(FIFO_DEPTH)
        ) u_fifo (
            .clk,
            .rst,
            .push_valid   (input_valid[l]),
            .push_bank    (input_bank[l]),
            .push_word    (input_word[l]),
            .push_field   (input_field[l]),
            .room         (lane_room[l]),
            .empty        (fifo_empty[l]),
            .head_request (head_request[l]),
            .next_request (next_request[l]),
            .head_word    (head_word[l]),
            .head_weight  (head_weight[l]),
            .head_leave   (head_leave[l])
        );
    end

    logic [11:0]           update_valid;
    logic [11:0][10:0]     update_word;
    logic [11:0][2:0][4:0] update_weight;

    ght_crossbar u_crossbar (
        .clk,
        .rst,
        .enable        (!scan_busy),
        .head_request,
        .next_request,
        .head_word,
        .head_weight,
        .head_leave,
        .update_valid,
        .update_word,
        .update_weight
    );

    logic [11:0] bank_busy;

    for (genvar b = 0; b < 12; b++) begin : g_bank
        ght_bank u_bank (
            .clk,
            .rst,
            .update_valid  (update_valid[b]),
            .update_word   (update_word[b]),
            .update_weight (update_weight[b]),
            .scan_read,
            .scan_clear,
            .scan_word,
            .read_data     (read_data[b]),
            .busy          (bank_busy[b])
        );
    end

    assign idle = !(|input_valid) && &fifo_empty && !(|bank_busy);

endmodule

`default_nettype wire
