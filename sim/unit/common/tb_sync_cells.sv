// ght_sync and ght_reset_sync against asynchronous inputs
`timescale 1ps/1ps
`default_nettype none

module tb_sync_cells;

    int clk_period = 11111;
    int seed = 1;
    logic clk = 1'b0;
    bit   clock_stopped = 1'b0;

    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int random_below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return int'(random_state[62:31] % 32'(limit));
    endfunction

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period=%d", clk_period));
        random_state ^= 64'(seed);
    end

    initial begin
        #(clk_period / 2);
        forever begin
            #(clk_period / 2);
            if (!clock_stopped) clk = ~clk;
        end
    end

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 10) $display("ERROR %0t ps: %s", $time, message);
    endfunction

    // Level synchronizers, one and eight bits wide
    logic       narrow_d = 1'b0;
    logic       narrow_q;
    logic [7:0] wide_d = '0;
    logic [7:0] wide_q;

    ght_sync narrow (.clk, .d(narrow_d), .q(narrow_q));
    ght_sync #(.WIDTH(8)) wide (.clk, .d(wide_d), .q(wide_q));

    // q after edge n is d as sampled at edge n-1
    logic       narrow_seen [2] = '{1'b0, 1'b0};
    logic [7:0] wide_seen [2] = '{8'd0, 8'd0};
    int         sync_checks = 0;

    always @(posedge clk) begin
        #1;
        if (narrow_q !== narrow_seen[0]) fail($sformatf("ght_sync q %b, expected %b", narrow_q, narrow_seen[0]));
        if (wide_q !== wide_seen[0]) fail($sformatf("ght_sync x8 q %h, expected %h", wide_q, wide_seen[0]));
        sync_checks++;
    end

    always @(posedge clk) begin
        narrow_seen[0] = narrow_seen[1];
        wide_seen[0]   = wide_seen[1];
        narrow_seen[1] = narrow_d;
        wide_seen[1]   = wide_d;
    end

    // Inputs change anywhere in the period except right at the sampling edge
    initial begin
        #3;
        forever begin
            #(clk_period / 8 + random_below(2 * clk_period));
            if ($time % longint'(clk_period) < 50 || $time % longint'(clk_period) > clk_period - 50) #100;
            narrow_d = 1'(random_below(2));
            wide_d   = 8'(random_below(256));
        end
    end

    // Reset synchronizer
    logic arst = 1'b0;
    logic rst;
    int   edges_since_release = 0;
    int   releases = 0;
    bit   arst_was_high = 1'b1;

    ght_reset_sync reset_sync (.clk, .arst, .rst);

    initial begin
        #1;
        if (rst !== 1'b1) fail("rst low at power-up");
    end

    // The release count restarts with every arst pulse, even one between two edges
    always @(posedge arst) edges_since_release = 0;

    always @(posedge clk) begin
        if (arst) edges_since_release = 0;
        else      edges_since_release++;
        #1;
        if (arst && rst !== 1'b1) fail("rst low while arst is high");
        if (!arst && edges_since_release < 3 && rst !== 1'b1)
            fail($sformatf("rst released %0d clocks after arst", edges_since_release));
        if (!arst && edges_since_release >= 3 && rst !== 1'b0)
            fail($sformatf("rst still high %0d clocks after arst", edges_since_release));
    end

    // Between edges rst may only rise, and only with arst
    always @(rst) begin
        if (rst && !arst && $time > 0) fail("rst rose without arst");
        if (!rst && !clk) fail("rst fell away from a rising clock edge");
    end

    initial begin
        int asserts = 0;
        #5;
        repeat (600) begin
            #(clk_period / 8 + random_below(8 * clk_period));
            if ($time % longint'(clk_period) < 50 || $time % longint'(clk_period) > clk_period - 50) #100;

            // Assertion needs no clock
            if (random_below(4) == 0) clock_stopped = 1'b1;
            arst = 1'b1;
            #1;
            if (rst !== 1'b1) fail("rst not asserted at once by arst");
            asserts++;
            #(1 + random_below(clk_period * 2));
            if ($time % longint'(clk_period) < 50 || $time % longint'(clk_period) > clk_period - 50) #100;
            arst = 1'b0;
            clock_stopped = 1'b0;
            releases++;
        end
        #(clk_period * 10);

        if (sync_checks < 1000 || releases < 600) fail("too few checks");
        $display("%0d synchronizer samples, %0d resets", sync_checks, releases);
        if (errors == 0) $display("PASS sync_cells");
        else             $display("FAIL sync_cells: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
