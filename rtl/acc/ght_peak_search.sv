`default_nettype none

// Four-pass peak search over the 36 banks. Each pass reads the 12 banks of a
// group at one word a clock, masks the cells that earlier peaks suppress, picks
// the largest of the 36 counts (the lower cell index on a tie) and keeps the
// best of the pass. Reads enter the bank pipelines at S0, and those of the fourth
// pass also write zero there. After reset the search runs the fourth pass alone,
// which clears the banks of whatever a cut frame left, and shows no peaks or done
// for it. The bank rows of a word hold its three yc rows turned by (xc div 4) mod 3,
// and the tree turns them back after its second level.
module ght_peak_search (
    input  logic                 clk,
    input  logic                 rst,

    input  logic                 start,
    output logic                 busy,
    output logic                 done,

    output logic                 read_valid,
    output logic                 read_clear,
    output logic [1:0]           read_group,
    output logic [10:0]          read_word,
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

    // Data at stage 3, one register after each of the six tree levels
    localparam int TagStages = 9;

    typedef enum logic [1:0] {
        Idle,
        Read,
        Drain
    } state_t;

    state_t      state;
    logic        clearing;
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
    assign busy       = state != Idle || clearing;
    assign read_valid = state == Read;
    assign read_clear = read_valid && pass == 2'd3;
    assign read_group = group;
    assign read_word  = word;

    // Pass control
    // The best cell is kept as word and code bits, which sort like the cell index
    // because every word holds three steps of rb and yc and four of xc.
    typedef struct packed {
        logic [1:0] group;
        logic [2:0] rb_word;
        logic [1:0] field;
        logic [3:0] yc_word;
        logic [1:0] row;
        logic [3:0] xc_word;
        logic [1:0] column;
    } key_t;

    logic        best_valid;
    logic [11:0] best_count;
    key_t        best;
    logic        restart;

    always_ff @(posedge clk) begin
        done    <= 1'b0;
        restart <= 1'b0;
        case (state)
            Idle: begin
                if (start || clearing) begin
                    state      <= Read;
                    pass       <= clearing ? 2'd3 : 2'd0;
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
                    peak_valid[pass] <= best_valid && !clearing;
                    peak_count[pass] <= best_count;
                    peak_scale[pass] <= best.group;
                    peak_rb[pass]    <= 5'({best.rb_word, 1'b0}) + 5'(best.rb_word) + 5'(best.field);
                    peak_yc[pass]    <= 6'({best.yc_word, 1'b0}) + 6'(best.yc_word) + 6'(best.row);
                    peak_xc[pass]    <= {best.xc_word, best.column};
                    restart          <= 1'b1;
                    group            <= 2'd0;
                    word             <= '0;
                    pass             <= pass + 2'd1;
                    if (pass == 2'd3) begin
                        state    <= Idle;
                        done     <= !clearing;
                        clearing <= 1'b0;
                    end else begin
                        state <= Read;
                    end
                end
            end
            default: state <= Idle;
        endcase
        if (rst) begin
            state      <= Idle;
            clearing   <= 1'b1;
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

    assign data_valid = tag[3].valid;
    assign data_pass  = tag[3].pass;
    assign data_group = tag[3].group;
    assign data_word  = tag[3].word;

    // Suppression windows of the earlier peaks for the word in stage 2
    function automatic logic within_two(logic [7:0] difference);
        return difference[7:2] == 6'b000000 ? difference[1:0] != 2'd3
                                            : difference[7:2] == 6'b111111 && difference[1];
    endfunction

    function automatic logic [1:0] mod_three(logic [3:0] value);
        logic [1:0] remainder = '0;
        for (int i = 0; i < 16; i++)
            if (value == 4'(i)) remainder = 2'(i % 3);
        return remainder;
    endfunction

    // yc mod 3 of the cells in each bank row, one stage early with the row
    // distances, so that turning the rows adds no logic level in stage 2
    logic [1:0]       turn;
    logic [2:0][1:0]  line;
    logic [1:0]       row_turn;
    logic [1:0]       bank_turn;
    logic [1:0]       pair_turn;
    logic [2:0][1:0]  row_line;
    logic [2:0][1:0]  bank_line;
    logic [2:0][7:0]  y_base;

    always_comb begin
        turn = mod_three(tag[1].word[3:0]);
        for (int r = 0; r < 3; r++)
            line[r] = turn == 2'd0 ? 2'(r) : turn == 2'd1 ? 2'((r + 2) % 3) : 2'((r + 1) % 3);
    end

    always_ff @(posedge clk) begin
        row_turn  <= turn;
        bank_turn <= row_turn;
        pair_turn <= bank_turn;
        row_line  <= line;
        for (int p = 0; p < 3; p++)
            y_base[p] <= 8'({tag[1].word[7:4], 1'b0}) + 8'(tag[1].word[7:4]) - 8'(peak_yc[p]);
    end

    logic [2:0][11:0] near_xy;
    logic [2:0][2:0]  near_rb;

    always_ff @(posedge clk) begin
        bank_line <= row_line;
        for (int p = 0; p < 3; p++) begin
            logic [3:0] near_x;
            logic [2:0] near_y;
            for (int m = 0; m < 4; m++)
                near_x[m] = within_two(8'({tag[2].word[3:0], 2'(m)}) - 8'(peak_xc[p]));
            for (int r = 0; r < 3; r++)
                near_y[r] = within_two(y_base[p] + 8'(row_line[r]));
            for (int b = 0; b < 12; b++)
                near_xy[p][b] <= peak_valid[p] && near_x[b % 4] && near_y[b / 4];

            for (int f = 0; f < 3; f++) begin
                logic [7:0] dr;
                dr = 8'({tag[2].word[10:8], 1'b0}) + 8'(tag[2].word[10:8]) + 8'(f) - 8'(peak_rb[p]);
                near_rb[p][f] <= within_two(dr) || within_two(dr - 8'd24) || within_two(dr + 8'd24);
            end
        end
    end

    // Leaves in bank order, coded in cell order
    cell_t [35:0] leaf;
    logic [35:0]  suppressed;

    always_comb begin
        for (int f = 0; f < 3; f++)
            for (int b = 0; b < 12; b++) begin
                suppressed[12*f+b] = 1'b0;
                for (int p = 0; p < 3; p++)
                    suppressed[12*f+b] = suppressed[12*f+b] || (near_xy[p][b] && near_rb[p][f]);
                leaf[12*f+b].count = read_data[b][12*f +: 12];
                leaf[12*f+b].code  = {2'(f), bank_line[b / 4], 2'(b % 4)};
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

    // Best of each bank row, then placed in yc order, so that from the third
    // level on the left input is again the lower cell index
    cell_t [8:0] row_best;

    always_comb
        for (int i = 0; i < 9; i++) row_best[i] = larger(level1[2*i], level1[2*i+1]);

    // A suppressed cell counts as zero. Its count is not masked but kept out of the
    // first compare, and a pair that is suppressed on both sides is reset to zero.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 18; i++) begin
            logic take_right;
            take_right = !suppressed[2*i+1] &&
                         (suppressed[2*i] || leaf[2*i+1].count > leaf[2*i].count);
            level1[i] <= take_right ? leaf[2*i+1] : leaf[2*i];
            if (suppressed[2*i] && suppressed[2*i+1]) level1[i].count <= '0;
        end
        for (int f = 0; f < 3; f++)
            for (int y = 0; y < 3; y++)
                level2[3*f+y] <= pair_turn == 2'd0 ? row_best[3*f+y]
                               : pair_turn == 2'd1 ? row_best[3*f+(y+1)%3] : row_best[3*f+(y+2)%3];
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
    key_t        key;
    logic        better;

    always_comb begin
        last   = tag[TagStages];
        key    = '{group: last.group, rb_word: last.word[10:8], field: winner.code[5:4],
                   yc_word: last.word[7:4], row: winner.code[3:2],
                   xc_word: last.word[3:0], column: winner.code[1:0]};
        better = winner.count > best_count ||
                 (winner.count == best_count && winner.count != 12'd0 && key < best);
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            best_valid <= 1'b0;
            best_count <= '0;
        end else if (last.valid && better) begin
            best_valid <= 1'b1;
            best_count <= winner.count;
            best       <= key;
        end
    end

endmodule

`default_nettype wire
