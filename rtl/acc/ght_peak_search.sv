`default_nettype none

// Four-pass peak search over the 36 banks. Each pass reads the 12 banks of a
// group at one word a clock, masks the cells that earlier peaks suppress, picks
// the largest of the 36 counts (the lower cell index on a tie) and keeps the
// best of the pass. The fourth pass writes zero behind its read.
module ght_peak_search (
    input  logic                 clk,
    input  logic                 rst,

    input  logic                 start,
    output logic                 busy,
    output logic                 done,

    output logic                 read_valid,
    output logic [1:0]           read_group,
    output logic [10:0]          read_word,
    output logic                 clear_valid,
    output logic [1:0]           clear_group,
    output logic [10:0]          clear_word,
    input  logic [11:0][35:0]    read_data,

    output logic                 data_valid,
    output logic [1:0]           data_pass,
    output logic [1:0]           data_group,
    output logic [10:0]          data_word,

    output logic [3:0]           peak_valid,
    output logic [3:0][11:0]     peak_count,
    output logic [3:0][1:0]      peak_scale,
    output logic [3:0][4:0]      peak_rb,
    output logic [3:0][5:0]      peak_yc,
    output logic [3:0][5:0]      peak_xc
);

    typedef struct packed {
        logic        valid;
        logic [1:0]  pass;
        logic [1:0]  group;
        logic [10:0] word;
    } tag_t;

    typedef struct packed {
        logic [11:0] count;
        logic [5:0]  code;
    } cell_t;

    // Data at stage 2, one register after each of the six tree levels
    localparam int TagStages = 8;

    typedef enum logic [1:0] {
        Idle,
        Read,
        Drain
    } state_t;

    state_t      state;
    logic [1:0]  pass;
    logic [1:0]  group;
    logic [10:0] word;
    // Stage n holds the word read n clocks earlier
    tag_t        tag [1:TagStages];

    logic        last_read;
    logic        pipeline_empty;

    assign last_read      = group == 2'd2 && word == 11'd2047;
    always_comb begin
        pipeline_empty = 1'b1;
        for (int n = 1; n <= TagStages; n++) pipeline_empty = pipeline_empty && !tag[n].valid;
    end

    // Read issue
    assign busy       = state != Idle;
    assign read_valid = state == Read;
    assign read_group = group;
    assign read_word  = word;

    // Pass control
    logic        best_valid;
    logic [11:0] best_count;
    logic [1:0]  best_scale;
    logic [4:0]  best_rb;
    logic [5:0]  best_yc, best_xc;
    logic        restart;

    always_ff @(posedge clk) begin
        done    <= 1'b0;
        restart <= 1'b0;
        case (state)
            Idle: begin
                if (start) begin
                    state      <= Read;
                    pass       <= 2'd0;
                    group      <= 2'd0;
                    word       <= '0;
                    peak_valid <= '0;
                    restart    <= 1'b1;
                end
            end
            Read: begin
                word <= word + 11'd1;
                if (word == 11'd2047) group <= group + 2'd1;
                if (last_read) state <= Drain;
            end
            Drain: begin
                if (pipeline_empty) begin
                    peak_valid[pass] <= best_valid;
                    peak_count[pass] <= best_count;
                    peak_scale[pass] <= best_scale;
                    peak_rb[pass]    <= best_rb;
                    peak_yc[pass]    <= best_yc;
                    peak_xc[pass]    <= best_xc;
                    restart          <= 1'b1;
                    group            <= 2'd0;
                    word             <= '0;
                    pass             <= pass + 2'd1;
                    if (pass == 2'd3) begin
                        state <= Idle;
                        done  <= 1'b1;
                    end else begin
                        state <= Read;
                    end
                end
            end
            default: state <= Idle;
        endcase
        if (rst) begin
            state      <= Idle;
            peak_valid <= '0;
        end
    end

    // Tag pipeline
    always_ff @(posedge clk) begin
        tag[1] <= '{valid: read_valid, pass: pass, group: group, word: word};
        for (int n = 2; n <= TagStages; n++) tag[n] <= tag[n-1];
        if (rst)
            for (int n = 1; n <= TagStages; n++) tag[n].valid <= 1'b0;
    end

    assign clear_valid = tag[1].valid && tag[1].pass == 2'd3;
    assign clear_group = tag[1].group;
    assign clear_word  = tag[1].word;

    assign data_valid = tag[2].valid;
    assign data_pass  = tag[2].pass;
    assign data_group = tag[2].group;
    assign data_word  = tag[2].word;

    // Suppression windows of the earlier peaks for the word in stage 1
    function automatic logic within_two(logic [7:0] difference);
        return difference[7:2] == 6'b000000 ? difference[1:0] != 2'd3
                                            : difference[7:2] == 6'b111111 && difference[1];
    endfunction

    logic [2:0][11:0] near_xy;
    logic [2:0][2:0]  near_rb;

    always_ff @(posedge clk) begin
        for (int p = 0; p < 3; p++) begin
            logic [3:0] near_x;
            logic [2:0] near_y;
            for (int m = 0; m < 4; m++)
                near_x[m] = within_two(8'({tag[1].word[3:0], 2'(m)}) - 8'(peak_xc[p]));
            for (int m = 0; m < 3; m++)
                near_y[m] = within_two(8'({tag[1].word[7:4], 1'b0}) + 8'(tag[1].word[7:4]) +
                                       8'(m) - 8'(peak_yc[p]));
            for (int b = 0; b < 12; b++)
                near_xy[p][b] <= peak_valid[p] && near_x[b % 4] && near_y[b / 4];

            for (int f = 0; f < 3; f++) begin
                logic [7:0] dr;
                dr = 8'({tag[1].word[10:8], 1'b0}) + 8'(tag[1].word[10:8]) + 8'(f) - 8'(peak_rb[p]);
                near_rb[p][f] <= within_two(dr) || within_two(dr - 8'd24) || within_two(dr + 8'd24);
            end
        end
    end

    // Masked counts in cell index order within the word
    cell_t [35:0] leaf;

    always_comb begin
        for (int f = 0; f < 3; f++)
            for (int b = 0; b < 12; b++) begin
                logic suppressed;
                suppressed = 1'b0;
                for (int p = 0; p < 3; p++)
                    suppressed = suppressed || (near_xy[p][b] && near_rb[p][f]);
                leaf[12*f+b].count = suppressed ? 12'd0 : read_data[b][12*f +: 12];
                leaf[12*f+b].code  = {2'(f), 2'(b / 4), 2'(b % 4)};
            end
    end

    // Tie keeps the lower index, which is always the left input
    function automatic cell_t larger(cell_t left, cell_t right);
        return right.count > left.count ? right : left;
    endfunction

    cell_t [17:0] level1;
    cell_t [8:0]  level2;
    cell_t [4:0]  level3;
    cell_t [2:0]  level4;
    cell_t [1:0]  level5;
    cell_t        winner;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 18; i++) level1[i] <= larger(leaf[2*i], leaf[2*i+1]);
        for (int i = 0; i < 9; i++) level2[i] <= larger(level1[2*i], level1[2*i+1]);
        for (int i = 0; i < 4; i++) level3[i] <= larger(level2[2*i], level2[2*i+1]);
        level3[4] <= level2[8];
        for (int i = 0; i < 2; i++) level4[i] <= larger(level3[2*i], level3[2*i+1]);
        level4[2] <= level3[4];
        level5[0] <= larger(level4[0], level4[1]);
        level5[1] <= level4[2];
        winner    <= larger(level5[0], level5[1]);
    end

    // Best of the pass, compared on the full cell index
    // The pass number is not needed in the last stage.
    /* verilator lint_off UNUSEDSIGNAL */
    tag_t        last;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]  winner_rb;
    logic [5:0]  winner_yc, winner_xc;
    logic        better;

    always_comb begin
        last      = tag[TagStages];
        winner_rb = 5'({last.word[10:8], 1'b0}) + 5'(last.word[10:8]) + 5'(winner.code[5:4]);
        winner_yc = 6'({last.word[7:4], 1'b0}) + 6'(last.word[7:4]) + 6'(winner.code[3:2]);
        winner_xc = {last.word[3:0], winner.code[1:0]};
        better    = winner.count > best_count ||
                    (winner.count == best_count && winner.count != 12'd0 &&
                     {last.group, winner_rb, winner_yc, winner_xc} <
                     {best_scale, best_rb, best_yc, best_xc});
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            best_valid <= 1'b0;
            best_count <= '0;
        end else if (last.valid && better) begin
            best_valid <= 1'b1;
            best_count <= winner.count;
            best_scale <= last.group;
            best_rb    <= winner_rb;
            best_yc    <= winner_yc;
            best_xc    <= winner_xc;
        end
    end

endmodule

`default_nettype wire
