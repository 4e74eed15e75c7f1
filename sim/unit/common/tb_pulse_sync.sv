// ght_pulse_sync with unrelated clocks and resets on both sides
`timescale 1ps/1ps
`default_nettype none

module tb_pulse_sync;

    // Toggle at a source edge, two flops and the edge detector: three destination edges
    localparam int LATENCY_EDGES = 4;

    logic src_clk = 1'b0;
    logic src_rst = 1'b0;
    logic src_pulse = 1'b0;
    logic dst_clk = 1'b0;
    logic dst_rst = 1'b0;
    logic dst_pulse;

    ght_pulse_sync dut (.*);

    int seed = 1;
    int src_period = 11111;
    int dst_period = 47619;
    int pulses_target = 3000;

    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int random_below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return int'(random_state[62:31] % 32'(limit));
    endfunction

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("src_period=%d", src_period));
        void'($value$plusargs("dst_period=%d", dst_period));
        void'($value$plusargs("pulses=%d", pulses_target));
        random_state ^= 64'(seed);
    end

    // Clocks
    initial begin
        static int wander = 0;
        #1;
        #(1 + random_below(src_period));
        forever begin
            wander += random_below(21) - 10;
            if (wander > 100) wander = 100;
            if (wander < -100) wander = -100;
            #((src_period / 2) * (10000 + wander) / 10000) src_clk = ~src_clk;
        end
    end

    initial begin
        static int wander = 0;
        #1;
        #(1 + random_below(dst_period));
        forever begin
            wander += random_below(21) - 10;
            if (wander > 100) wander = 100;
            if (wander < -100) wander = -100;
            #((dst_period / 2) * (10000 + wander) / 10000) dst_clk = ~dst_clk;
        end
    end

    // Pulses waiting for their destination pulse, by destination edge count
    longint dst_edges = 0;
    longint pending[$];
    longint last_dst_reset_edge = -100;
    int     errors = 0;
    int     sent = 0;
    int     received = 0;
    int     lost_in_reset = 0;
    int     src_resets = 0;
    int     dst_resets = 0;
    int     ignored_in_reset = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 10) $display("ERROR %0t ps: %s", $time, message);
    endfunction

    always @(posedge src_clk) begin
        if (src_pulse && !src_rst) begin
            pending.push_back(dst_edges);
            sent++;
        end
        if (src_pulse && src_rst) ignored_in_reset++;
    end

    always @(posedge dst_clk) begin
        dst_edges++;
        if (dst_rst) last_dst_reset_edge = dst_edges;

        if (dst_pulse) begin
            if (dst_rst)
                fail("dst_pulse while dst_rst is high");
            if (pending.size() == 0) fail("destination pulse with no source pulse");
            else void'(pending.pop_front());
            received++;
        end

        // A pulse in flight while the destination is in reset may be lost
        while (pending.size() > 0 && dst_edges > pending[0] + LATENCY_EDGES) begin
            if (last_dst_reset_edge > pending[0]) lost_in_reset++;
            else fail($sformatf("source pulse from destination edge %0d never arrived", pending[0]));
            void'(pending.pop_front());
        end
    end

    task automatic send_pulse();
        @(posedge src_clk);
        #1 src_pulse = 1'b1;
        @(posedge src_clk);
        #1 src_pulse = 1'b0;
    endtask

    task automatic reset_source(int clocks);
        @(posedge src_clk);
        #1 src_rst = 1'b1;
        repeat (clocks) @(posedge src_clk);
        #1 src_rst = 1'b0;
        src_resets++;
    endtask

    task automatic reset_destination(int clocks);
        @(posedge dst_clk);
        #1 dst_rst = 1'b1;
        repeat (clocks) @(posedge dst_clk);
        #1 dst_rst = 1'b0;
        dst_resets++;
    endtask

    // Scenario
    int spacing;

    initial begin
        #2;
        spacing = 4 * (dst_period + dst_period / 50) + src_period;
        repeat (20) @(posedge dst_clk);

        while (sent < pulses_target) begin
            case (random_below(8))
                0: reset_source(1 + random_below(6));
                1: reset_destination(1 + random_below(6));
                2: fork
                       reset_source(1 + random_below(6));
                       send_pulse();
                   join
                3: fork
                       reset_destination(1 + random_below(3));
                       send_pulse();
                   join
                default: send_pulse();
            endcase
            #(spacing + random_below(2 * dst_period));
        end
        #(spacing * 2);

        if (pending.size() != 0) fail($sformatf("%0d pulses still in flight at the end", pending.size()));
        if (src_resets < 100 || dst_resets < 100 || ignored_in_reset < 20)
            fail("too few resets");

        $display("source %0d ps, destination %0d ps: %0d pulses sent, %0d received, %0d lost in a destination reset, %0d ignored in a source reset, %0d and %0d resets",
                 src_period, dst_period, sent, received, lost_in_reset, ignored_in_reset, src_resets, dst_resets);
        if (errors == 0) $display("PASS pulse_sync src=%0d dst=%0d", src_period, dst_period);
        else             $display("FAIL pulse_sync src=%0d dst=%0d: %0d errors", src_period, dst_period, errors);
        $finish;
    end

endmodule

`default_nettype wire
