`default_nettype none

// Three banks side by side on the group's EBR row with the queues of the eight lanes
// for them. The cluster register (C) takes every lane's vote for the group, keeps those
// for its own banks and writes them into the lanes' queues. Each bank grants among
// the queues whose next entry is for it, so a queue is in flight in a clock after one
// of the three banks granted it, never two.
module ght_bank_cluster #(
    parameter int QUEUE_DEPTH  = 16,
    parameter int QUEUE_MARGIN = 6,
    parameter int GROUP        = 0,
    parameter int CLUSTER      = 0
) (
    input  logic                  clk,
    input  logic                  rst,

    input  logic [7:0]            vote_valid,
    input  logic [7:0][3:0]       vote_bank,
    input  logic [7:0][10:0]      vote_word,
    input  logic [7:0][1:0]       vote_field,
    output logic [7:0]            queue_ready,

    input  logic                  scan_busy,
    input  logic                  scan_read,
    input  logic                  scan_clear,
    input  logic [10:0]           scan_word,
    output logic [2:0][35:0]      read_data,

    output logic                  idle
);

    localparam int Lanes = 8;

    // Cluster register (C). Every cluster keeps its own copy, or synthesis merges the
    // word and field bits of the clusters of a group, and of the groups where the bits
    // agree, into one register that drives queues on three rows.
    logic [Lanes-1:0]       push_valid;
    logic [Lanes-1:0][1:0]  push_bank;
    logic [Lanes-1:0][10:0] push_word;
    logic [Lanes-1:0][1:0]  push_field;

    for (genvar l = 0; l < Lanes; l++) begin : g_input
        // A bank below the cluster's wraps to 13 or more
        logic [3:0] offset;

        assign offset = vote_bank[l] - 4'(3 * CLUSTER);

        (* keep *)
        always_ff @(posedge clk) begin
            push_valid[l] <= vote_valid[l] && offset < 4'd3;
            push_bank[l]  <= offset[1:0];
            push_word[l]  <= vote_word[l];
            push_field[l] <= vote_field[l];
            if (rst) push_valid[l] <= 1'b0;
        end
    end

    // Hold-off of the arbiters, a clock after the search's busy flag. It is kept one
    // a cluster, so the search state does not reach the arbiters of three rows.
    logic hold;

    (* keep *)
    always_ff @(posedge clk) begin
        hold <= scan_busy;
        if (rst) hold <= 1'b0;
    end

    // Lane queues
    logic [Lanes-1:0]       queue_request, queue_empty, in_flight;
    logic [Lanes-1:0][1:0]  request_bank;
    logic [Lanes-1:0][10:0] head_word;
    logic [Lanes-1:0][1:0]  head_field;
    logic [Lanes-1:0][4:0]  head_weight;
    logic [2:0][Lanes-1:0]  bank_in_flight;

    for (genvar l = 0; l < Lanes; l++) begin : g_queue
        assign in_flight[l] = bank_in_flight[0][l] || bank_in_flight[1][l] || bank_in_flight[2][l];

        ght_cluster_queue #(
            .DEPTH   (QUEUE_DEPTH),
            .MARGIN  (QUEUE_MARGIN),
            .LANE    (l),
            .CLUSTER (4 * GROUP + CLUSTER)
        ) u_queue (
            .clk,
            .rst,
            .push_valid   (push_valid[l]),
            .push_bank    (push_bank[l]),
            .push_word    (push_word[l]),
            .push_field   (push_field[l]),
            .in_flight    (in_flight[l]),
            .request      (queue_request[l]),
            .request_bank (request_bank[l]),
            .head_word    (head_word[l]),
            .head_field   (head_field[l]),
            .head_weight  (head_weight[l]),
            .ready        (queue_ready[l]),
            .empty        (queue_empty[l])
        );
    end

    // Banks
    logic [2:0] bank_busy;

    for (genvar b = 0; b < 3; b++) begin : g_bank
        logic [Lanes-1:0] bank_request;

        for (genvar l = 0; l < Lanes; l++) begin : g_request
            assign bank_request[l] = queue_request[l] && request_bank[l] == 2'(b);
        end

        ght_bank u_bank (
            .clk,
            .rst,
            .queue_request (bank_request),
            .head_word,
            .head_field,
            .head_weight,
            .in_flight     (bank_in_flight[b]),
            .hold,
            .scan_read,
            .scan_clear,
            .scan_word,
            .read_data     (read_data[b]),
            .busy          (bank_busy[b])
        );
    end

    // Idle flag of C, the queues (an entry in flight counts) and the three pipelines
    always_ff @(posedge clk) begin
        idle <= !(|push_valid) && &queue_empty && !(|bank_busy);
        if (rst) idle <= 1'b0;
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst)
            for (int l = 0; l < Lanes; l++)
                assert ($countones({bank_in_flight[2][l], bank_in_flight[1][l], bank_in_flight[0][l]}) <= 1)
                    else $error("cluster %0d of group %0d: lane %0d granted by two banks", CLUSTER, GROUP, l);
        end
`endif

endmodule

`default_nettype wire
