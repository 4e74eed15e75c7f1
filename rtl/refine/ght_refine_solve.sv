`default_nettype none

// Solve step of the refinement, bit-exact with the model: the common shift,
// Cramer's rule on the 4x4 normal equations, rounding and the pose clamps. A scan of
// the 14 sums finds the shift and stores every entry, 25 bits signed after it, as
// 17-bit chunks, and a microcoded 18x18 multiply-accumulate builds the 51-bit 2x2
// minors of rows 0-1 and 2-3 and from them the five determinants by Laplace
// expansion. Hadamard's bound keeps each determinant within +-2^100 (102 bits) and
// a numerator D_c * 256 within 2^108, and as D may be 1 the quotient can reach 2^108
// too, so the restoring divider runs all 111 steps on a 101-bit divisor and is exact
// for every input, and the low 64 bits of the quotient move the pose as the model's
// int64 arithmetic does.
module ght_refine_solve (
    input  wire logic               clk, rst,
    input  wire logic               start,
    input  wire logic signed [63:0] normal [10],
    input  wire logic signed [63:0] right  [4],
    input  wire logic signed [31:0] tx, ty,
    input  wire logic signed [15:0] a, b,
    input  wire logic        [9:0]  frame_width,
    input  wire logic        [8:0]  frame_height,
    output logic                    busy,
    output logic                    done,
    output logic                    updated,
    output logic signed [31:0]      tx_out, ty_out,
    output logic signed [15:0]      a_out, b_out
);

    localparam int Sums = 14;
    localparam logic [7:0] DetBase = 8'd128;

    // Tables

    // Entry (row, column) in sum order n00 n01 n02 n03 n11 n12 n13 n22 n23 n33,
    // where column 4 is the right side
    function automatic logic [3:0] entry_of(input int row, input int column);
        int low, high;
        if (column == 4) return 4'(10 + row);
        low  = row < column ? row : column;
        high = row < column ? column : row;
        return 4'(low * 4 - low * (low - 1) / 2 + high - low);
    endfunction

    // Column pairs of the five columns in the order (0,1) (0,2) .. (3,4)
    function automatic int pair_of(input int p, input int q);
        return p * (9 - p) / 2 + q - p - 1;
    endfunction

    // Minor m covers rows 0-1 (m < 10) or 2-3 at column pair m mod 10, and is
    // the first product of each [term] less the second: [m][term][side]
    typedef logic [19:0][1:0][1:0][3:0] minor_table_t;

    function automatic minor_table_t minor_entries();
        minor_table_t table_out;
        for (int m = 0; m < 20; m++) begin
            int row = m < 10 ? 0 : 2;
            for (int p = 0; p < 5; p++)
                for (int q = p + 1; q < 5; q++)
                    if (pair_of(p, q) == m % 10) begin
                        table_out[m][0][0] = entry_of(row, p);
                        table_out[m][0][1] = entry_of(row + 1, q);
                        table_out[m][1][0] = entry_of(row, q);
                        table_out[m][1][1] = entry_of(row + 1, p);
                    end
        end
        return table_out;
    endfunction

    // Laplace expansion along rows 0-1 of the matrix with column c replaced by
    // the right side (c = 4 keeps the matrix): [c][column pair][side] minor index
    typedef logic [4:0][5:0][1:0][4:0] det_table_t;
    typedef logic [4:0][5:0]           det_sign_t;

    function automatic det_table_t det_minors();
        det_table_t table_out;
        for (int c = 0; c < 5; c++) begin
            int pair = 0;
            for (int j = 0; j < 4; j++)
                for (int k = j + 1; k < 4; k++) begin
                    int col [4];
                    int rest [2];
                    int n = 0;
                    for (int x = 0; x < 4; x++) col[x] = x == c ? 4 : x;
                    for (int x = 0; x < 4; x++)
                        if (x != j && x != k) begin
                            rest[n] = x;
                            n++;
                        end
                    table_out[c][pair][0] = 5'(col[j] < col[k] ? pair_of(col[j], col[k])
                                                               : pair_of(col[k], col[j]));
                    table_out[c][pair][1] = 5'(10 + (col[rest[0]] < col[rest[1]]
                                                     ? pair_of(col[rest[0]], col[rest[1]])
                                                     : pair_of(col[rest[1]], col[rest[0]])));
                    pair++;
                end
        end
        return table_out;
    endfunction

    function automatic det_sign_t det_negates();
        det_sign_t table_out;
        for (int c = 0; c < 5; c++) begin
            int pair = 0;
            for (int j = 0; j < 4; j++)
                for (int k = j + 1; k < 4; k++) begin
                    int col [4];
                    int rest [2];
                    int n = 0;
                    logic negate;
                    for (int x = 0; x < 4; x++) col[x] = x == c ? 4 : x;
                    for (int x = 0; x < 4; x++)
                        if (x != j && x != k) begin
                            rest[n] = x;
                            n++;
                        end
                    negate = ((j + k) % 2) == 0;
                    if (col[j] > col[k]) negate = !negate;
                    if (col[rest[0]] > col[rest[1]]) negate = !negate;
                    table_out[c][pair] = negate;
                    pair++;
                end
        end
        return table_out;
    endfunction

    localparam minor_table_t MinorEntry = minor_entries();
    localparam det_table_t   DetMinor   = det_minors();
    localparam det_sign_t    DetNegate  = det_negates();

    // Control

    typedef enum logic [3:0] {
        Idle,
        Scan,
        Window,
        Readout,
        Job,
        JobEnd,
        Store,
        DivideLoad,
        DivideFetch,
        Divide,
        PoseAdd,
        PoseClamp
    } state_t;

    state_t state;

    logic         job_det;      // determinant, otherwise a 2x2 minor
    logic [4:0]   job_index;    // minor 0..19, or replaced column 0..3 and 4 for D
    logic         job_flip;     // repeat of a negative D_c with every sign turned
    logic [2:0]   store_count;
    logic         negative;
    logic [101:0] result;       // emitted chunks, the latest at the top

    assign busy = state != Idle;

    // Bit scan
    // Two sweeps from the top bit down. The first finds the common shift, and the
    // second shifts every sum into its own window and stops at the shift.

    logic signed [63:0] sums [Sums];
    always_comb begin
        for (int v = 0; v < 10; v++) sums[v] = normal[v];
        for (int v = 0; v < 4; v++) sums[10 + v] = right[v];
    end

    // One-hot bit position, where position 64 reads bit 63 again so that a
    // window at the largest shift starts with the sign. That shift, 40, comes
    // only from a sum of -2^63, which we take at its true magnitude 2^63 because
    // the model's std::abs is undefined there.
    logic [64:0]     token;
    logic [6:0]      position;
    logic [Sums-1:0] scan_bit;
    logic            scan_live, window_live;
    logic [6:0]      scan_position;
    logic [6:0]      window_bottom;

    always_ff @(posedge clk) begin
        if (state == Idle) begin
            token    <= {1'b1, 64'd0};
            position <= 7'd64;
        end else if (state == Scan || state == Window) begin
            token    <= {token[0], token[64:1]};
            position <= position == 7'd0 ? 7'd64 : position - 7'd1;
        end
        for (int v = 0; v < Sums; v++)
            scan_bit[v] <= |(sums[v] & {token[64] | token[63], token[62:0]});
        scan_live     <= state == Scan;
        scan_position <= position;
        window_live   <= state == Window;
    end

    // Common shift
    // A negative sum of exactly -2^(top+1) needs one bit more than its one's
    // complement shows, which the flags catch by watching the bits below the top.
    logic            found;
    logic [6:0]      top_position;
    logic [Sums-1:0] power_of_two;
    logic [Sums-1:0] differs;
    logic [6:0]      length;

    always_comb begin
        for (int v = 0; v < Sums; v++) differs[v] = scan_bit[v] ^ sums[v][63];
        length = found ? top_position + 7'd1 + 7'(|power_of_two) : 7'd0;
    end

    always_ff @(posedge clk) begin
        if (state == Idle) begin
            found        <= 1'b0;
            power_of_two <= '0;
        end else if (scan_live) begin
            if (!found && |differs) begin
                found        <= 1'b1;
                top_position <= scan_position;
                for (int v = 0; v < Sums; v++) power_of_two[v] <= sums[v][63] && !scan_bit[v];
            end else begin
                power_of_two <= power_of_two & ~scan_bit;
            end
        end
        window_bottom <= length > 7'd24 ? length - 7'd24 : 7'd0;
    end

    // Shifted entries
    // After the sweep the windows move up a chain into the last one, which is
    // written as two chunks every 26 clocks.
    logic [24:0] windows [Sums];
    logic [4:0]  readout_phase;    // 0 low chunk, 1 high chunk, to 25, 26 waits
    logic [3:0]  readout_index;
    logic        chain;

    assign chain = state == Readout && readout_phase != 5'd0 && readout_phase != 5'd26;

    always_ff @(posedge clk) begin
        if (window_live || chain) begin
            windows[0] <= {windows[0][23:0], window_live && scan_bit[0]};
            for (int v = 1; v < Sums; v++)
                windows[v] <= {windows[v][23:0], window_live ? scan_bit[v] : windows[v - 1][24]};
        end
    end

    // Chunk store
    // Entries sit at 2e + chunk, minors at 32 + 4m + chunk and the determinant
    // being divided at 128 + chunk. Port A writes or reads and port B only reads.
    // Port B data is never used in a clock that port A writes, so the collision
    // rule does not matter.
    (* no_rw_check *) logic [17:0] store [256];
    logic [7:0]  port_a_address, port_b_address;
    logic [7:0]  issue_a_address, issue_b_address, write_address;
    logic        port_a_write;
    logic [17:0] port_a_data, read_a, read_b;

    always_ff @(posedge clk) begin
        if (port_a_write) store[port_a_address] <= port_a_data;
        else read_a <= store[port_a_address];
    end

    always_ff @(posedge clk) read_b <= store[port_b_address];

    // Issue
    // A microcode word a product. Products go column by column of 17-bit chunk
    // weights, so a column is complete when the next one starts and its low 17
    // bits can be emitted. Flushes emit the top chunks, four for a minor so that
    // its three chunks end in the low slots like those of a determinant.
    typedef struct packed {
        logic valid;
        logic clear;
        logic shift;
        logic last;
    } tag_t;

    typedef enum logic [1:0] {
        Add,
        First,      // first product of the job
        Next,       // first product of a column
        Flush       // no product, only the column step
    } step_t;

    typedef struct packed {
        logic       last;
        step_t      step;
        logic       negate;
        logic [6:0] b_address;
        logic [6:0] a_address;
    } micro_t;

    // The 20 minors, then D and D_0 to D_3, 520 words
    micro_t microcode [1024];

    initial begin
        int     count, c, top, low, high, flushes;
        logic   det;
        micro_t word;
        count = 0;
        for (int i = 0; i < 1024; i++) microcode[i] = '0;
        for (int job = 0; job < 25; job++) begin
            det     = job >= 20;
            c       = job == 20 ? 4 : job - 21;
            top     = det ? 2 : 1;
            flushes = det ? 2 : 4;
            for (int column = 0; column <= 2 * top; column++)
                for (int term = 0; term <= (det ? 5 : 1); term++) begin
                    low  = column > top ? column - top : 0;
                    high = column < top ? column : top;
                    for (int part = low; part <= high; part++) begin
                        word = '0;
                        if (det) begin
                            word.a_address = 7'(32 + 4 * int'(DetMinor[c][term][0]) + part);
                            word.b_address = 7'(32 + 4 * int'(DetMinor[c][term][1]) + column - part);
                            word.negate    = DetNegate[c][term];
                        end else begin
                            word.a_address = 7'(2 * int'(MinorEntry[job][term][0]) + part);
                            word.b_address = 7'(2 * int'(MinorEntry[job][term][1]) + column - part);
                            word.negate    = term == 1;
                        end
                        if (column == 0 && term == 0) word.step = First;
                        else if (term == 0 && part == low) word.step = Next;
                        else word.step = Add;
                        microcode[count] = word;
                        count++;
                    end
                end
            for (int flush = 1; flush <= flushes; flush++) begin
                word      = '0;
                word.step = Flush;
                word.last = flush == flushes;
                microcode[count] = word;
                count++;
            end
        end
    end

    // The word at pc is always ready, so a job issues from its first clock.
    logic [9:0] pc, pc_next, job_start;
    micro_t     micro;
    logic       issuing, in_job, restart;
    tag_t       issue_tag;

    assign restart = state == JobEnd && job_det && job_index != 5'd4 && result[101] && !job_flip;

    always_comb begin
        if (state == Readout) pc_next = 10'd0;
        else if (restart) pc_next = job_start;
        else if (state == Job && issuing) pc_next = pc + 10'd1;
        else pc_next = pc;

        issue_tag.valid = state == Job && issuing;
        issue_tag.clear = micro.step == First;
        issue_tag.shift = micro.step == Next || micro.step == Flush;
        issue_tag.last  = micro.last;
        issue_a_address = {1'b0, micro.a_address};
        issue_b_address = {1'b0, micro.b_address};
    end

    always_ff @(posedge clk) begin
        pc     <= pc_next;
        micro  <= microcode[pc_next];
        in_job <= state == Job;
        if (state != Job) issuing <= 1'b1;
        else if (micro.last) issuing <= 1'b0;
        if (state == Job && !in_job) job_start <= pc;
    end

    // Multiply-accumulate: read, sign, multiply, sum
    // The second multiplier applies the term's sign, so the sum only adds. A
    // chunk and its negation both fit 18 bits.
    tag_t               tag_read, tag_sign, tag_product, tag_sum;
    logic               read_flush, read_negate, sign_negate;
    logic signed [17:0] chunk_a, chunk_b, operand_a, operand_b;
    logic signed [1:0]  unit;
    logic signed [17:0] signed_b;
    logic signed [35:0] product;
    // A column holds at most twelve chunk products below 2^34, so 39 bits
    logic signed [38:0] sum, sum_base;
    logic               nonzero;

    assign unit     = sign_negate ? -2'sd1 : 2'sd1;
    assign signed_b = chunk_b * unit;

    always_ff @(posedge clk) begin
        tag_read    <= issue_tag;
        read_flush  <= micro.step == Flush;
        read_negate <= micro.negate ^ job_flip;
        sign_negate <= read_negate;
        tag_sign    <= tag_read;
        tag_product <= tag_sign;
        tag_sum     <= tag_product;
        chunk_a     <= read_flush ? 18'sd0 : read_a;
        chunk_b     <= read_flush ? 18'sd0 : read_b;
        operand_a   <= chunk_a;
        operand_b   <= signed_b;
        product     <= operand_a * operand_b;
        if (rst) begin
            tag_read    <= '0;
            tag_sign    <= '0;
            tag_product <= '0;
            tag_sum     <= '0;
        end
    end

    always_comb begin
        if (tag_sum.clear) sum_base = '0;
        else if (tag_sum.shift) sum_base = sum >>> 17;
        else sum_base = sum;
    end

    always_ff @(posedge clk) begin
        if (tag_sum.valid) begin
            sum <= sum_base + 39'(product);
            if (tag_sum.clear) nonzero <= 1'b0;
            if (tag_sum.shift) nonzero <= nonzero || |sum[16:0];
        end
        if (tag_sum.valid && tag_sum.shift || state == Store) result <= {sum[16:0], result[101:17]};
    end

    // Chunk writes
    logic top_chunk;

    always_comb begin
        top_chunk    = store_count == (job_det ? 3'd5 : 3'd2);
        port_a_write = state == Readout && readout_phase <= 5'd1 || state == Store;
        if (state == Readout) begin
            write_address = {3'b000, readout_index, readout_phase[0]};
            port_a_data   = readout_phase[0] ? 18'(signed'(windows[Sums - 1][24:17]))
                                             : {1'b0, windows[Sums - 1][16:0]};
        end else begin
            write_address = job_det ? DetBase + 8'(store_count)
                                    : {1'b0, 5'(job_index + 5'd8), store_count[1:0]};
            port_a_data   = {top_chunk && result[16], result[16:0]};
        end
        port_a_address = port_a_write ? write_address : issue_a_address;
    end

    // Divider, restoring, on |D_c| * 2^(f + 1) so that the last quotient bit rounds
    logic [99:0]  remainder;
    logic [100:0] divisor;
    logic [64:0]  quotient;        // low bits, each inverted for a negative D_c
    logic [16:0]  dividend;
    logic         feeding;         // dividend bits left, then the zeros of 2^(f + 1)
    logic [6:0]   step;
    logic [4:0]   phase;
    logic [2:0]   chunk;
    logic [100:0] trial;
    // Bit 100 of a difference that fits is always clear
    /* verilator lint_off UNUSEDSIGNAL */
    logic [101:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         fits;

    always_comb begin
        trial      = {remainder, feeding && dividend[16]};
        difference = {1'b0, trial} - {1'b0, divisor};
        fits       = !difference[101];
        if (state == DivideLoad) port_b_address = DetBase + 8'd5;
        else if (state == Divide) port_b_address = DetBase + 8'(chunk);
        else port_b_address = issue_b_address;
    end

    // Pose update
    logic signed [63:0] pose, moved;
    logic        [31:0] limit_high;
    logic        [9:0]  limit;
    logic               high_zero, high_ones, low_zero;
    logic               below, over, scale_below, scale_above;
    logic signed [31:0] clamped;
    logic signed [15:0] clamped_scale;

    always_comb begin
        case (job_index[1:0])
            2'd0:    pose = 64'(tx);
            2'd1:    pose = 64'(ty);
            2'd2:    pose = 64'(a);
            default: pose = 64'(b);
        endcase
        high_zero = moved[62:18] == '0;
        high_ones = &moved[62:15];
        low_zero  = high_zero && moved[17:15] == 3'd0;

        // position, 0 to 256 x size - 1, and -1 for a size of zero as in the model
        limit      = job_index[0] ? {1'b0, frame_height} : frame_width;
        limit_high = limit == 10'd0 ? '1 : {14'd0, limit - 10'd1, 8'hFF};
        below      = updated && moved[63];
        over       = updated && (moved[63] ? limit == 10'd0 : !high_zero || moved[17:8] >= limit);
        if (over) clamped = limit_high;
        else if (below) clamped = '0;
        else clamped = moved[31:0];

        // scale, -24576 to 24576
        scale_below = updated && moved[63] && (!high_ones || moved[14:13] == 2'b00);
        scale_above = updated && !moved[63] && (!low_zero || moved[14:13] == 2'b11 && moved[12:0] != '0);
        if (scale_below) clamped_scale = -16'sd24576;
        else if (scale_above) clamped_scale = 16'sd24576;
        else clamped_scale = moved[15:0];
    end

    // Sequencer
    always_ff @(posedge clk) begin
        done <= 1'b0;
        case (state)
            Idle: if (start) state <= Scan;

            Scan: if (position == 7'd0) state <= Window;

            Window: begin
                if (position == window_bottom) begin
                    readout_phase <= 5'd26;
                    readout_index <= 4'(Sums - 1);
                    state         <= Readout;
                end
            end

            Readout: begin
                readout_phase <= readout_phase >= 5'd25 ? 5'd0 : readout_phase + 5'd1;
                if (readout_phase == 5'd25) readout_index <= readout_index - 4'd1;
                if (readout_phase == 5'd1 && readout_index == 4'd0) begin
                    job_det   <= 1'b0;
                    job_index <= 5'd0;
                    job_flip  <= 1'b0;
                    state     <= Job;
                end
            end

            Job: begin
                store_count <= 3'd0;
                if (tag_sum.valid && tag_sum.last) state <= job_det ? JobEnd : Store;
            end

            JobEnd: begin
                if (job_index == 5'd4) begin
                    divisor   <= result[100:0];
                    job_index <= 5'd0;
                    if (result[101] || !nonzero) begin
                        updated  <= 1'b0;
                        quotient <= '0;
                        state    <= PoseAdd;
                    end else begin
                        updated <= 1'b1;
                        state   <= Job;
                    end
                end else if (restart) begin
                    job_flip <= 1'b1;
                    state    <= Job;
                end else begin
                    negative <= job_flip;
                    state    <= Store;
                end
            end

            Store: begin
                store_count <= store_count + 3'd1;
                if (!job_det && store_count == 3'd2) begin
                    job_index <= job_index + 5'd1;
                    if (job_index == 5'd19) begin
                        job_det   <= 1'b1;
                        job_index <= 5'd4;
                    end
                    state <= Job;
                end
                if (job_det && store_count == 3'd5) state <= DivideLoad;
            end

            DivideLoad: begin
                remainder <= '0;
                quotient  <= '0;
                feeding   <= 1'b1;
                step      <= 7'd0;
                phase     <= 5'd0;
                chunk     <= 3'd4;
                state     <= DivideFetch;
            end

            DivideFetch: begin
                dividend <= read_b[16:0];
                state    <= Divide;
            end

            Divide: begin
                remainder <= fits ? difference[99:0] : trial[99:0];
                quotient  <= {quotient[63:0], fits ^ negative};
                step      <= step + 7'd1;
                if (step == 7'd101) feeding <= 1'b0;
                if (phase == 5'd16) begin
                    phase    <= 5'd0;
                    dividend <= read_b[16:0];
                end else begin
                    phase    <= phase + 5'd1;
                    dividend <= dividend << 1;
                end
                if (phase == 5'd15) chunk <= chunk - 3'd1;
                if (step == (job_index < 5'd2 ? 7'd110 : 7'd109)) state <= PoseAdd;
            end

            // For a negative D_c the inverted quotient bits and the carry of
            // bit 0 give -round(q) in two's complement.
            PoseAdd: begin
                moved <= pose + 64'(quotient[64:1]) + 64'(quotient[0]);
                state <= PoseClamp;
            end

            PoseClamp: begin
                case (job_index[1:0])
                    2'd0:    tx_out <= clamped;
                    2'd1:    ty_out <= clamped;
                    2'd2:    a_out  <= clamped_scale;
                    default: b_out  <= clamped_scale;
                endcase
                job_index <= job_index + 5'd1;
                job_flip  <= 1'b0;
                if (job_index == 5'd3) begin
                    done  <= 1'b1;
                    state <= Idle;
                end else if (updated) begin
                    state <= Job;
                end else begin
                    state <= PoseAdd;
                end
            end

            default: state <= Idle;
        endcase
        if (rst) begin
            state   <= Idle;
            done    <= 1'b0;
            updated <= 1'b0;
        end
    end

endmodule
