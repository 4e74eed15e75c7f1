// Table store on port 3: commit checks, copy, load, a corrupted slot and a memory reset
`timescale 1ps / 1ps
`default_nettype none

module tb_table_store;

    int seed = 1;

    logic        clk_sys, clk_mem;
    logic        rst = 1'b1;
    logic        mem_rst = 1'b1;
    logic [4:0]  req_valid;
    logic [4:0]  req_ready;
    logic [4:0]  req_write;
    logic [5*19-1:0] req_addr;
    logic [5*36-1:0] req_wdata;
    logic [4:0]  rsp_valid;
    logic [5*36-1:0] rsp_data;
    logic [4:0]  wr_done;
    logic        mem_reset_event;
    int          sram_errors;

    sram_system system (
        .clk_sys, .rst, .clk_mem, .mem_rst,
        .req_valid, .req_ready, .req_write, .req_addr, .req_wdata,
        .rsp_valid, .rsp_data, .wr_done, .mem_reset_event, .sram_errors
    );

    logic        stage_we = 1'b0;
    logic [8:0]  stage_index = '0, stage_angle = '0;
    logic [11:0] stage_dx = '0, stage_dy = '0;
    logic        stage_busy;
    logic        commit_valid = 1'b0;
    logic [4:0]  commit_slot = '0;
    logic [8:0]  commit_points = '0;
    logic [31:0] commit_crc = '0;
    logic        commit_ack;
    logic [2:0]  commit_status;
    logic        commit_pending;
    logic [31:0] table_valid;
    logic        frame_start = 1'b0;
    logic [4:0]  slot = '0;
    logic        tbl_we;
    logic [8:0]  tbl_addr, tbl_count;
    logic [35:0] tbl_data;
    logic        load_done, load_bad;

    logic        store_valid, store_write;
    logic [18:0] store_addr;
    logic [35:0] store_wdata;

    ght_table_store store (
        .clk (clk_sys), .rst,
        .stage_we, .stage_index, .stage_angle, .stage_dx, .stage_dy, .stage_busy,
        .commit_valid, .commit_slot, .commit_points, .commit_crc,
        .commit_ack, .commit_status, .commit_pending, .table_valid,
        .frame_start, .slot, .mem_reset_event,
        .req_valid (store_valid), .req_ready (req_ready[3]), .req_write (store_write),
        .req_addr (store_addr), .req_wdata (store_wdata),
        .rsp_valid (rsp_valid[3]), .rsp_data (rsp_data[3*36 +: 36]), .wr_done (wr_done[3]),
        .tbl_we, .tbl_addr, .tbl_data, .tbl_count, .load_done, .load_bad
    );

    // Port 0 writes elsewhere to keep the arbiter busy
    logic        noise_valid = 1'b0;
    logic [18:0] noise_addr = '0;

    always @(posedge clk_sys) begin
        if (!noise_valid || req_ready[0]) begin
            noise_valid <= !rst && $urandom_range(0, 99) < 40;
            noise_addr  <= 19'h10000 + 19'($urandom_range(0, 4095));
        end
    end

    assign req_valid = {1'b0, store_valid, 2'b00, noise_valid};
    assign req_write = {1'b0, store_write, 2'b00, 1'b1};
    assign req_addr  = {19'd0, store_addr, 38'd0, noise_addr};
    assign req_wdata = {36'd0, store_wdata, 72'd0, 36'h0DDC0FFEE};

    int errors = 0;

    initial begin
        #2ms;
        $fatal(1, "FAIL: time-out");
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 12) $display("%t %s", $realtime, message);
    endtask

    // CRC-32 of the interface specification over the 6-byte records
    function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] value = crc ^ {24'd0, data};
        for (int i = 0; i < 8; i++) value = (value >> 1) ^ (value[0] ? 32'hEDB88320 : 32'd0);
        return value;
    endfunction

    logic [35:0] staged [384];
    logic [35:0] lanes [512];

    function automatic logic [31:0] table_crc(input int points);
        logic [31:0] crc = '1;
        logic [15:0] field [3];
        for (int n = 0; n < points; n++) begin
            field[0] = {7'd0, staged[n][8:0]};
            field[1] = 16'(signed'(staged[n][20:9]));
            field[2] = 16'(signed'(staged[n][32:21]));
            for (int f = 0; f < 3; f++) begin
                crc = crc_bytes(crc, field[f][15:8]);
                crc = crc_bytes(crc, field[f][7:0]);
            end
        end
        return ~crc;
    endfunction

    always @(posedge clk_sys) if (tbl_we) lanes[tbl_addr] = tbl_data;

    task automatic stage_points(input int points);
        for (int n = 0; n < points; n++) begin
            staged[n] = {3'd0, 12'($urandom), 12'($urandom), 9'($urandom_range(0, 479))};
            @(posedge clk_sys);
            stage_we    <= 1'b1;
            stage_index <= 9'(n);
            stage_angle <= staged[n][8:0];
            stage_dx    <= staged[n][20:9];
            stage_dy    <= staged[n][32:21];
        end
        @(posedge clk_sys);
        stage_we <= 1'b0;
    endtask

    task automatic commit(input int slot_number, input int points, input logic [31:0] crc,
                          input logic [2:0] expect_status);
        int cycles = 0;
        @(posedge clk_sys);
        commit_valid  <= 1'b1;
        commit_slot   <= 5'(slot_number);
        commit_points <= 9'(points);
        commit_crc    <= crc;
        do begin
            @(posedge clk_sys);
            cycles++;
        end while (!commit_ack && cycles < 10000);
        commit_valid <= 1'b0;
        if (!commit_ack) fail("commit never answered");
        else if (commit_status !== expect_status)
            fail($sformatf("commit slot %0d points %0d: status %0d, expected %0d", slot_number,
                           points, commit_status, expect_status));
    endtask

    task automatic start_frame(input int slot_number);
        @(posedge clk_sys);
        frame_start <= 1'b1;
        slot        <= 5'(slot_number);
        @(posedge clk_sys);
        frame_start <= 1'b0;
        slot        <= 5'($urandom);
    endtask

    task automatic wait_load(output int cycles);
        cycles = 0;
        do begin
            @(posedge clk_sys);
            cycles++;
        end while (!load_done && cycles < 100000);
        if (!load_done) fail("load never finished");
    endtask

    task automatic check_slot(input int slot_number, input int points);
        int base = 'h78000 + 512 * slot_number;
        for (int n = 0; n < points; n++)
            if (system.sram.memory[base + n] !== staged[n])
                fail($sformatf("slot %0d word %0d: %h, expected %h", slot_number, n,
                               system.sram.memory[base + n], staged[n]));
        if (system.sram.memory[base + 510] !== 36'(points)) fail("slot count word");
        if (system.sram.memory[base + 511] !== {4'd0, table_crc(points)}) fail("slot CRC word");
    endtask

    task automatic check_lanes(input int points);
        if (tbl_count !== 9'(points)) fail($sformatf("tbl_count %0d, expected %0d", tbl_count, points));
        for (int n = 0; n < points; n++)
            if (lanes[n] !== staged[n])
                fail($sformatf("lane point %0d: %h, expected %h", n, lanes[n], staged[n]));
    endtask

    // Valid bit of the slot being copied must stay clear until the copy ends
    logic watch_copy = 1'b0;
    int   watch_slot = 0;

    always @(posedge clk_sys) begin
        if (watch_copy && table_valid[watch_slot] && (store.state == store.COPY_READ
            || store.state == store.COPY_SEND || store.state == store.COPY_DRAIN))
            fail("slot valid before its copy completed");
    end

    // Writes of a slot's first word, twice when a copy restarts
    int first_word_writes [32];

    initial for (int n = 0; n < 32; n++) first_word_writes[n] = 0;

    always @(posedge clk_sys) begin
        if (store_valid && req_ready[3] && store_write && store_addr >= 19'h78000
            && store_addr[8:0] == 9'd0)
            first_word_writes[(store_addr - 19'h78000) >> 9]++;
    end

    initial begin
        int cycles;
        logic [31:0] good_crc;

        if ($value$plusargs("seed=%d", seed)) ;
        void'($urandom(seed));
        for (int n = 0; n < 512; n++) lanes[n] = '1;

        // The CRC routine against the standard check value
        begin
            logic [31:0] check = '1;
            string digits = "123456789";
            for (int i = 0; i < 9; i++) check = crc_bytes(check, digits[i]);
            if (~check !== 32'hCBF43926) fail($sformatf("CRC check value %h", ~check));
        end

        repeat (4) @(posedge clk_mem);
        mem_rst = 1'b0;
        repeat (3) @(posedge clk_sys);
        rst = 1'b0;
        repeat (40) @(posedge clk_sys);

        // Checks of the commit request
        stage_points(200);
        good_crc = table_crc(200);
        commit(5, 200, good_crc ^ 32'h00010000, 3'd4);
        commit(5, 0, good_crc, 3'd4);
        commit(5, 385, good_crc, 3'd4);
        if (commit_pending) fail("pending after refused commits");
        commit(5, 200, good_crc, 3'd0);
        if (!commit_pending || !stage_busy) fail("commit not pending");
        commit(6, 200, good_crc, 3'd5);

        // A staging write while pending is ignored
        @(posedge clk_sys);
        stage_we <= 1'b1;
        stage_index <= 9'd3;
        stage_dx <= ~staged[3][20:9];
        @(posedge clk_sys);
        stage_we <= 1'b0;

        // Copy and load
        watch_slot = 5;
        watch_copy = 1'b1;
        start_frame(5);
        wait_load(cycles);
        watch_copy = 1'b0;
        if (load_bad) fail("good slot loaded as bad");
        if (commit_pending || !table_valid[5]) fail("commit not completed");
        check_slot(5, 200);
        check_lanes(200);
        $display("commit copy and load of 200 points: %0d clocks", cycles);

        // Empty slot
        start_frame(6);
        wait_load(cycles);
        if (!load_bad || tbl_count != 0) fail("empty slot not bad");

        // Load again without a commit, then with one point damaged in SRAM
        for (int n = 0; n < 512; n++) lanes[n] = '1;
        start_frame(5);
        wait_load(cycles);
        if (load_bad) fail("second load of a good slot bad");
        check_lanes(200);
        $display("load of 200 points: %0d clocks", cycles);
        system.sram.memory['h78000 + 512 * 5 + 17] ^= 36'h000000400;
        start_frame(5);
        wait_load(cycles);
        if (!load_bad || tbl_count != 0) fail("damaged slot not bad");

        // Memory reset in the middle of a copy of 384 points
        stage_points(384);
        commit(9, 384, table_crc(384), 3'd0);
        watch_slot = 9;
        watch_copy = 1'b1;
        start_frame(9);
        cycles = 0;
        while (!(store.state == store.COPY_SEND && store.index >= 10'd150) && cycles < 10000) begin
            @(posedge clk_sys);
            cycles++;
        end
        @(posedge clk_mem);
        mem_rst = 1'b1;
        repeat (20) @(posedge clk_mem);
        mem_rst = 1'b0;
        wait_load(cycles);
        watch_copy = 1'b0;
        if (load_bad) fail("slot after a reset in its copy loaded as bad");
        if (!table_valid[9] || commit_pending) fail("copy after the reset not completed");
        check_slot(9, 384);
        check_lanes(384);
        if (first_word_writes[9] != 2)
            fail($sformatf("slot 9 word 0 written %0d times, expected 2", first_word_writes[9]));
        $display("copy with a memory reset and load of 384 points: %0d clocks", cycles);

        repeat (50) @(posedge clk_sys);
        $display("sram model: %0d writes, %0d errors", system.model_writes, sram_errors);
        errors += sram_errors;
        if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule

`default_nettype wire
