// Random traffic on all five ports, with a memory reset in the middle
`timescale 1ps / 1ps
`default_nettype none

module tb_sram_ctrl;

    localparam int PORTS = 5;
    localparam int WORDS = 48;
    localparam int RESETS = 8;

    int seed = 1;

    logic        clk_sys, clk_mem;
    logic        rst = 1'b1;
    logic        mem_rst = 1'b1;
    logic [4:0]  req_valid = '0;
    logic [4:0]  req_ready;
    logic [4:0]  req_write = '0;
    logic [5*19-1:0] req_addr = '0;
    logic [5*36-1:0] req_wdata = '0;
    logic [4:0]  rsp_valid;
    logic [5*36-1:0] rsp_data;
    logic [4:0]  wr_done;
    logic        mem_reset_event;
    int          sram_errors;

    sram_system #(.RETURN_PS(`RETURN_PS)) system (
        .clk_sys, .rst, .clk_mem, .mem_rst,
        .req_valid, .req_ready, .req_write, .req_addr, .req_wdata,
        .rsp_valid, .rsp_data, .wr_done, .mem_reset_event, .sram_errors
    );

    function automatic logic [35:0] pattern(input int address);
        return 36'(address) * 36'h9e3779b1 ^ 36'h123456789;
    endfunction

    function automatic logic [18:0] port_address(input int port, input int index);
        return 19'((port << 14) + index * 97);
    endfunction

    // Scoreboard per port
    logic [35:0] shadow [PORTS][WORDS];
    logic        known [PORTS][WORDS];
    // Ring buffers, since queues in arrays are not safe in this simulator
    localparam int RING = 256;

    logic [35:0] expected [PORTS][RING];
    int          expected_index [PORTS][RING];
    int          expected_head [PORTS];
    int          expected_count [PORTS];
    int          open_index [PORTS][RING];
    int          open_head [PORTS];
    int          open_count [PORTS];
    int          reads_checked [PORTS];
    int          writes_done [PORTS];
    int          errors = 0;

    initial begin
        #2ms;
        $fatal(1, "FAIL: time-out");
    end
    int          reset_events = 0;
    logic        traffic = 1'b0;
    int          density [PORTS];

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) $display("%t %s", $realtime, message);
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        void'($urandom(seed));
        for (int p = 0; p < PORTS; p++) begin
            reads_checked[p] = 0;
            expected_head[p] = 0;
            expected_count[p] = 0;
            open_head[p] = 0;
            open_count[p] = 0;
            writes_done[p] = 0;
            density[p] = 5 + $urandom_range(0, 40);
            for (int i = 0; i < WORDS; i++) begin
                shadow[p][i] = pattern(int'(port_address(p, i)));
                known[p][i] = 1'b1;
                system.sram.memory[port_address(p, i)] = shadow[p][i];
            end
        end
    end

    // Requests: valid stays up with its data until accepted
    int index_of [PORTS];

    always @(posedge clk_sys) begin
        for (int p = 0; p < PORTS; p++) begin
            if (req_valid[p] && req_ready[p]) begin
                if (req_write[p]) begin
                    shadow[p][index_of[p]] = req_wdata[p*36 +: 36];
                    known[p][index_of[p]] = 1'b1;
                    open_index[p][(open_head[p] + open_count[p]) % RING] = index_of[p];
                    open_count[p]++;
                end else begin
                    expected[p][(expected_head[p] + expected_count[p]) % RING] = shadow[p][index_of[p]];
                    expected_index[p][(expected_head[p] + expected_count[p]) % RING]
                        = known[p][index_of[p]] ? index_of[p] : -1 - index_of[p];
                    expected_count[p]++;
                end
                req_valid[p] <= 1'b0;
            end
            if ((!req_valid[p] || req_ready[p]) && traffic && $urandom_range(0, 99) < density[p]) begin
                index_of[p] = $urandom_range(0, WORDS - 1);
                req_valid[p] <= 1'b1;
                req_write[p] <= $urandom_range(0, 1) == 1;
                req_addr[p*19 +: 19] <= port_address(p, index_of[p]);
                req_wdata[p*36 +: 36] <= {$urandom, 4'($urandom)};
            end
        end
    end

    // Responses in order, write tokens counted
    always @(posedge clk_sys) begin
        logic [35:0] value;
        int          index;

        for (int p = 0; p < PORTS; p++) begin
            if (rsp_valid[p]) begin
                if (expected_count[p] == 0) begin
                    fail($sformatf("port %0d: read data with no read outstanding", p));
                end else begin
                    value = expected[p][expected_head[p]];
                    index = expected_index[p][expected_head[p]];
                    expected_head[p] = (expected_head[p] + 1) % RING;
                    expected_count[p]--;
                    if (index < 0) begin
                        // Written around a memory reset, so either value is right, and the
                        // read tells which unless a newer write has been taken since
                        if (!known[p][-1 - index]) begin
                            shadow[p][-1 - index] = rsp_data[p*36 +: 36];
                            known[p][-1 - index] = 1'b1;
                        end
                    end else if (rsp_data[p*36 +: 36] !== value) begin
                        fail($sformatf("port %0d word %0d: read %h, expected %h", p, index,
                                       rsp_data[p*36 +: 36], value));
                    end
                    reads_checked[p]++;
                end
            end
            if (wr_done[p]) begin
                if (open_count[p] == 0) begin
                    fail($sformatf("port %0d: wr_done with no write open", p));
                end else begin
                    open_head[p] = (open_head[p] + 1) % RING;
                    open_count[p]--;
                end
                writes_done[p]++;
            end
        end
    end

    // Memory reset: lost requests and unfinished writes
    always @(posedge clk_sys) begin
        if (mem_reset_event) begin
            reset_events++;
            for (int p = 0; p < PORTS; p++) begin
                expected_count[p] = 0;
                for (int n = 0; n < open_count[p]; n++) known[p][open_index[p][(open_head[p] + n) % RING]] = 1'b0;
                open_count[p] = 0;
            end
        end
    end

    // Ports refuse requests once a memory reset has been high for three clocks
    logic [2:0] mem_rst_seen = '0;

    always @(posedge clk_sys) begin
        mem_rst_seen <= {mem_rst_seen[1:0], mem_rst};
        if (mem_rst_seen == 3'b111 && !rst && (req_valid & req_ready) != '0)
            fail("request taken during memory reset");
    end

    // The first request after the reset
    int   ready_wait = 0;
    logic first_checked = 1'b0;

    initial begin
        int cycles;

        repeat (4) @(posedge clk_mem);
        mem_rst = 1'b0;
        repeat (3) @(posedge clk_sys);
        rst = 1'b0;
        repeat (40) @(posedge clk_sys);
        traffic = 1'b1;
        repeat (6000) @(posedge clk_sys);

        // Resets in the middle of traffic, at random phases and lengths
        for (int r = 0; r < RESETS; r++) begin
            #($urandom_range(0, 7499));
            mem_rst = 1'b1;
            repeat ($urandom_range(4, 30)) @(posedge clk_mem);
            mem_rst = 1'b0;
            traffic = 1'b0;

            // Port 3 asks from the first clock on and must be taken once ready returns
            @(posedge clk_sys);
            if (!req_valid[3]) begin
                req_valid[3] <= 1'b1;
                req_write[3] <= 1'b0;
                index_of[3] = 5;
                req_addr[3*19 +: 19] <= port_address(3, 5);
            end
            cycles = 0;
            while (!(req_valid[3] && req_ready[3])) begin
                @(posedge clk_sys);
                cycles++;
                if (cycles > 100) begin
                    fail("no port ready 100 clocks after the memory reset");
                    break;
                end
            end
            if (cycles > ready_wait) ready_wait = cycles;
            @(negedge clk_sys);
            traffic = 1'b1;
            repeat ($urandom_range(1000, 4000)) @(posedge clk_sys);
        end
        traffic = 1'b0;

        // Drain
        cycles = 0;
        while (cycles < 2000) begin
            @(posedge clk_sys);
            cycles++;
            if (req_valid == '0 && expected_count.sum() == 0 && open_count.sum() == 0) break;
        end
        repeat (20) @(posedge clk_sys);

        for (int p = 0; p < PORTS; p++) begin
            if (expected_count[p] != 0) fail($sformatf("port %0d: %0d reads never returned", p, expected_count[p]));
            if (open_count[p] != 0) fail($sformatf("port %0d: %0d writes never done", p, open_count[p]));
            $display("port %0d: %0d reads checked, %0d writes done", p, reads_checked[p], writes_done[p]);
        end
        // Every credit must be back once the ports are idle
        if (system.dut.port[0].credits != 5'd16 || system.dut.port[1].credits != 5'd16
            || system.dut.port[2].credits != 5'd16 || system.dut.port[3].credits != 5'd16
            || system.dut.port[4].credits != 5'd16) fail("credits lost");
        if (reset_events != RESETS) fail($sformatf("%0d memory reset events, expected %0d", reset_events, RESETS));
        $display("%0d memory resets, first request taken at most %0d clocks after release", RESETS, ready_wait);
        $display("sram model: %0d writes, %0d reads, %0d errors", system.model_writes, system.model_reads, sram_errors);
        if (sram_errors != 0) errors += sram_errors;
        if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule

`default_nettype wire
