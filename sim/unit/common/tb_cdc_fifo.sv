// ght_cdc_fifo under random traffic, drifting clocks and one-sided resets
`timescale 1ps/1ps
`default_nettype none

module tb_cdc_fifo;

    parameter int DEPTH_LOG2 = 4;
    localparam int WIDTH = 32;
    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam longint FOREVER = 64'h7fff_ffff_ffff_ffff;

    // A synchronizer takes two edges, and we allow one more for the phase between the clocks
    localparam int CROSSING_EDGES = 3;

    logic             wr_clk = 1'b0;
    logic             wr_rst = 1'b1;
    logic             wr_valid = 1'b0;
    logic             wr_ready;
    logic [WIDTH-1:0] wr_data = '0;
    logic             rd_clk = 1'b0;
    logic             rd_rst = 1'b1;
    logic             rd_valid;
    logic             rd_ready = 1'b0;
    logic [WIDTH-1:0] rd_data;

    ght_cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

    // Run settings
    int     seed = 1;
    int     wr_period = 11111;
    int     rd_period = 7500;
    int     words_target = 60000;
    longint settle_time;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("wr_period=%d", wr_period));
        void'($value$plusargs("rd_period=%d", rd_period));
        void'($value$plusargs("words=%d", words_target));
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
        settle_time = 40 * longint'(wr_period > rd_period ? wr_period : rd_period);
    end

    // Random numbers
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int random_below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return int'(random_state[62:31] % 32'(limit));
    endfunction

    // Clocks that wander up to 1% around their period
    initial begin
        int wander = 0;
        #1;
        #(1 + random_below(wr_period));
        forever begin
            wander += random_below(21) - 10;
            if (wander > 100) wander = 100;
            if (wander < -100) wander = -100;
            #((wr_period / 2) * (10000 + wander) / 10000) wr_clk = ~wr_clk;
        end
    end

    initial begin
        int wander = 0;
        #1;
        #(1 + random_below(rd_period));
        forever begin
            wander += random_below(21) - 10;
            if (wander > 100) wander = 100;
            if (wander < -100) wander = -100;
            #((rd_period / 2) * (10000 + wander) / 10000) rd_clk = ~rd_clk;
        end
    end

    // Scoreboard
    typedef struct {
        logic [WIDTH-1:0] data;
        longint           last_read_edge;
    } entry_t;

    entry_t expected[$];
    bit     discarded[logic [WIDTH-1:0]];

    longint wr_edges = 0;
    longint rd_edges = 0;
    longint limbo_until_wr_edge = -1;
    longint wr_reset_rd_edge = 0;
    longint rd_reset_wr_edge = 0;
    bit     wr_reset_active = 1'b0;
    bit     rd_reset_active = 1'b0;
    longint last_reset_time = 0;
    longint last_write_time = -1;
    longint last_read_time = -1;
    longint wr_edge_times[$];
    longint rd_edge_times[$];

    int     errors = 0;
    longint words_written = 0;
    longint words_read = 0;
    int     wr_resets = 0;
    int     rd_resets = 0;
    int     resets_with_data = 0;
    int     stale_reads_in_window = 0;
    int     full_checks = 0;
    int     empty_checks = 0;
    int     first_writes = 0;
    int     first_reads = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 10) $display("ERROR %0t ps: %s", $time, message);
    endfunction

    function automatic int live_words();
        int count = 0;
        foreach (expected[i]) if (expected[i].last_read_edge == FOREVER) count++;
        return count;
    endfunction

    function automatic bit reset_settled();
        return !wr_rst && !rd_rst && longint'($time) - last_reset_time > settle_time;
    endfunction

    // Write side
    int  valid_percent = 50;
    int  ready_percent = 50;
    bit  first_write_pending = 1'b0;
    bit  first_read_pending = 1'b0;
    logic [23:0] sequence_number = '0;

    always @(posedge wr_clk) begin
        int live;

        wr_edges++;
        wr_edge_times.push_back(longint'($time));
        if (wr_edge_times.size() > 4) void'(wr_edge_times.pop_front());
        live = live_words();

        // Full is exact once the read pointer has crossed
        if (reset_settled() && wr_edge_times.size() == 4 && last_read_time < wr_edge_times[0]) begin
            if (wr_ready != (live < DEPTH))
                fail($sformatf("wr_ready %0d with %0d of %0d words stored", wr_ready, live, DEPTH));
            if (live == DEPTH) full_checks++;
        end

        if (wr_valid && wr_ready) begin
            if (wr_rst)
                fail("write accepted while wr_rst is high");
            if (rd_reset_active && wr_edges > rd_reset_wr_edge + CROSSING_EDGES)
                fail($sformatf("write accepted %0d write clocks into a read-side reset",
                               wr_edges - rd_reset_wr_edge));
            expected.push_back('{wr_data, wr_edges <= limbo_until_wr_edge ? -1 : FOREVER});
            words_written++;
            last_write_time = longint'($time);
        end
        if (wr_ready && first_write_pending && !wr_rst && !rd_reset_active
            && wr_edges > limbo_until_wr_edge) begin
            if (wr_valid) first_writes++;
            first_write_pending = 1'b0;
        end

        // Reset of the write side
        if (wr_rst) begin
            if (!wr_reset_active) begin
                wr_resets++;
                if (live > 0) resets_with_data++;
                foreach (expected[i])
                    if (expected[i].last_read_edge > rd_edges + CROSSING_EDGES)
                        expected[i].last_read_edge = rd_edges + CROSSING_EDGES;
                wr_reset_rd_edge = rd_edges;
            end
            wr_reset_active = 1'b1;
            first_write_pending = 1'b1;
            first_read_pending = 1'b1;
            last_reset_time = longint'($time);
        end else begin
            wr_reset_active = 1'b0;
        end

        // Next word, driven just after the edge to stay clear of the sampling
        if (!wr_valid || wr_ready) begin
            #1;
            if (random_below(100) < valid_percent) begin
                sequence_number++;
                wr_valid = 1'b1;
                wr_data  = {8'(random_below(256)), sequence_number};
            end else begin
                wr_valid = 1'b0;
            end
        end
    end

    // Read side
    logic             held_valid = 1'b0;
    logic [WIDTH-1:0] held_data;

    always @(posedge rd_clk) begin
        int live;

        rd_edges++;
        rd_edge_times.push_back(longint'($time));
        if (rd_edge_times.size() > 4) void'(rd_edge_times.pop_front());
        while (expected.size() > 0 && expected[0].last_read_edge < rd_edges) begin
            discarded[expected[0].data] = 1'b1;
            void'(expected.pop_front());
        end
        live = live_words();

        if (rd_valid && rd_rst)
            fail("rd_valid while rd_rst is high");
        if (rd_valid && wr_reset_active && rd_edges > wr_reset_rd_edge + CROSSING_EDGES)
            fail($sformatf("rd_valid %0d read clocks into a write-side reset",
                           rd_edges - wr_reset_rd_edge));
        if (held_valid && reset_settled() && (!rd_valid || rd_data != held_data))
            fail($sformatf("rd_valid or rd_data changed without a read (held %h, now %0d %h)",
                           held_data, rd_valid, rd_data));

        // Empty is exact once the write pointer has crossed
        if (reset_settled() && rd_edge_times.size() == 4 && last_write_time < rd_edge_times[0]) begin
            if (rd_valid != (live > 0))
                fail($sformatf("rd_valid %0d with %0d words stored", rd_valid, live));
            if (live == 0) empty_checks++;
        end

        if (rd_valid && first_read_pending && !rd_rst && !wr_reset_active
            && expected.size() > 0 && expected[0].last_read_edge == FOREVER) begin
            if (rd_ready) first_reads++;
            first_read_pending = 1'b0;
        end

        if (rd_valid && rd_ready) begin
            if (expected.size() == 0) begin
                fail($sformatf("read %h with nothing stored%s", rd_data,
                               discarded.exists(rd_data) ? " (a word from before a reset)" : ""));
            end else if (rd_data != expected[0].data) begin
                fail($sformatf("read %h, expected %h%s", rd_data, expected[0].data,
                               discarded.exists(rd_data) ? " (a word from before a reset)" : ""));
                void'(expected.pop_front());
            end else begin
                if (expected[0].last_read_edge != FOREVER) stale_reads_in_window++;
                void'(expected.pop_front());
            end
            words_read++;
            last_read_time = longint'($time);
        end

        // Reset of the read side
        if (rd_rst) begin
            if (!rd_reset_active) begin
                rd_resets++;
                if (live > 0) resets_with_data++;
                foreach (expected[i]) expected[i].last_read_edge = -1;
                rd_reset_wr_edge = wr_edges;
                limbo_until_wr_edge = wr_edges + CROSSING_EDGES;
            end
            rd_reset_active = 1'b1;
            first_write_pending = 1'b1;
            first_read_pending = 1'b1;
            last_reset_time = longint'($time);
        end else begin
            rd_reset_active = 1'b0;
        end

        held_valid = rd_valid && !rd_ready && !rd_rst;
        held_data  = rd_data;
        #1 rd_ready = random_below(100) < ready_percent;
    end

    // One-sided resets of random length
    task automatic reset_write_side(int clocks);
        @(posedge wr_clk);
        #1 wr_rst = 1'b1;
        repeat (clocks) @(posedge wr_clk);
        #1 wr_rst = 1'b0;
    endtask

    task automatic reset_read_side(int clocks);
        @(posedge rd_clk);
        #1 rd_rst = 1'b1;
        repeat (clocks) @(posedge rd_clk);
        #1 rd_rst = 1'b0;
    endtask

    // Scenario
    int traffic[6][2] = '{'{100, 100}, '{90, 60}, '{50, 95}, '{30, 30}, '{100, 0}, '{0, 100}};

    initial begin
        int phase;
        #2;
        fork
            reset_write_side(4);
            reset_read_side(2);
        join

        while (words_read < words_target && $time < 64'd2_000_000_000_000) begin
            phase = random_below(6);
            valid_percent = traffic[phase][0];
            ready_percent = traffic[phase][1];
            repeat (4 * DEPTH + random_below(36 * DEPTH)) @(posedge rd_clk);

            // Reset one side in the middle of traffic, sometimes with both ports pushing
            if (random_below(4) == 0) begin
                if (random_below(2) == 0) begin
                    valid_percent = 100;
                    ready_percent = 100;
                end
                if (random_below(2) == 0) reset_write_side(1 + random_below(12));
                else                        reset_read_side(1 + random_below(12));
                #(settle_time);
            end
        end

        // Drain
        valid_percent = 0;
        ready_percent = 100;
        #(settle_time * 2);

        if (live_words() != 0)
            fail($sformatf("%0d written words never read", live_words()));
        if (wr_resets < 10 || rd_resets < 10 || resets_with_data < 10)
            fail($sformatf("too few resets (write %0d, read %0d, with data %0d)",
                           wr_resets, rd_resets, resets_with_data));
        if (full_checks < 100 || empty_checks < 100)
            fail($sformatf("full seen %0d times, empty %0d times", full_checks, empty_checks));
        if (first_writes < 20 || first_reads < 20)
            fail($sformatf("first-cycle transfers after reset: %0d writes, %0d reads",
                           first_writes, first_reads));
        if (words_read < words_target)
            fail($sformatf("only %0d words read in the time limit", words_read));

        $display("depth %0d, write %0d ps, read %0d ps: %0d words, %0d write and %0d read resets (%0d with data), %0d words read before a reset took hold, first-cycle write %0d and read %0d, full %0d, empty %0d",
                 DEPTH, wr_period, rd_period, words_read, wr_resets, rd_resets, resets_with_data,
                 stale_reads_in_window, first_writes, first_reads, full_checks, empty_checks);
        if (errors == 0) $display("PASS cdc_fifo depth=%0d wr=%0d rd=%0d", DEPTH, wr_period, rd_period);
        else             $display("FAIL cdc_fifo depth=%0d wr=%0d rd=%0d: %0d errors", DEPTH, wr_period, rd_period, errors);
        $finish;
    end

endmodule

`default_nettype wire
