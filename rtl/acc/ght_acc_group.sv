`default_nettype none

// One scale group: the input register, a cluster register beside every three banks
// and 12 banks with the queues of the eight lanes
module ght_acc_group #(
    parameter int QUEUE_DEPTH  = 16,
    parameter int QUEUE_MARGIN = 6,
    parameter int GROUP        = 0
) (
    input  logic                  clk,
    input  logic                  rst,

    input  logic [7:0]            vote_valid,
    input  logic [7:0][3:0]       vote_bank,
    input  logic [7:0][10:0]      vote_word,
    input  logic [7:0][1:0]       vote_field,
    output logic [7:0][11:0]      bank_ready,

    input  logic                  scan_busy,
    input  logic                  scan_read,
    input  logic                  scan_clear,
    input  logic [10:0]           scan_word,
    output logic [11:0][35:0]     read_data,

    output logic                  idle
);

    localparam int Lanes    = 8;
    localparam int Clusters = 4;

    // Input register (G)
    logic [Lanes-1:0]       input_valid;
    logic [Lanes-1:0][3:0]  input_bank;
    logic [Lanes-1:0][10:0] input_word;
    logic [Lanes-1:0][1:0]  input_field;

    always_ff @(posedge clk) begin
        input_valid <= vote_valid;
        input_bank  <= vote_bank;
        input_word  <= vote_word;
        input_field <= vote_field;
        if (rst) input_valid <= '0;
    end

    // Cluster registers (C). Each holds the votes of all eight lanes for its three
    // banks, with the bank already decoded into one valid bit a bank.
    logic [Clusters-1:0][2:0][Lanes-1:0]  cluster_valid;
    logic [Clusters-1:0][Lanes-1:0][10:0] cluster_word;
    logic [Clusters-1:0][Lanes-1:0][1:0]  cluster_field;

    for (genvar c = 0; c < Clusters; c++) begin : g_cluster
        for (genvar i = 0; i < 3; i++) begin : g_bank_valid
            for (genvar l = 0; l < Lanes; l++) begin : g_lane
                always_ff @(posedge clk) begin
                    cluster_valid[c][i][l] <= input_valid[l] && input_bank[l] == 4'(3 * c + i);
                    if (rst) cluster_valid[c][i][l] <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk) begin
            cluster_word[c]  <= input_word;
            cluster_field[c] <= input_field;
        end
    end

    // Banks
    logic [11:0]            bank_busy;
    logic [11:0][Lanes-1:0] ready;

    for (genvar b = 0; b < 12; b++) begin : g_bank
        ght_bank #(
            .QUEUE_DEPTH  (QUEUE_DEPTH),
            .QUEUE_MARGIN (QUEUE_MARGIN),
            .BANK         (12 * GROUP + b)
        ) u_bank (
            .clk,
            .rst,
            .push_valid (cluster_valid[b / 3][b % 3]),
            .push_word  (cluster_word[b / 3]),
            .push_field (cluster_field[b / 3]),
            .ready      (ready[b]),
            .hold       (scan_busy),
            .scan_read,
            .scan_clear,
            .scan_word,
            .read_data  (read_data[b]),
            .busy       (bank_busy[b])
        );

        for (genvar l = 0; l < Lanes; l++) begin : g_ready
            assign bank_ready[l][b] = ready[b][l];
        end
    end

    // Idle flag
    // It is registered here, beside the banks, because the search that waits for it
    // sits rows away. It shows the group one clock late.
    always_ff @(posedge clk) begin
        idle <= !(|input_valid) && !(|cluster_valid) && !(|bank_busy);
        if (rst) idle <= 1'b0;
    end

endmodule

`default_nettype wire
