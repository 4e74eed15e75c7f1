// Frame writer on port 0: small frames, SRAM contents checked against the map
`timescale 1ps / 1ps
`default_nettype none

module tb_frame_writer;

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

    // Writer
    logic        frame_start = 1'b0, frame_done = 1'b0, frame_drop = 1'b0;
    logic        parity = 1'b0, store_image = 1'b0;
    logic        pix_valid = 1'b0;
    logic [9:0]  pix_x = '0;
    logic [8:0]  pix_y = '0;
    logic [9:0]  pix_value = '0;
    logic        res_valid = 1'b0;
    logic [9:0]  res_x = '0;
    logic [8:0]  res_y = '0;
    logic        res_edge = 1'b0;
    logic [8:0]  res_angle = '0;
    logic [15:0] edges_available, edges_total;
    logic        edges_final, edge_overflow, writer_overrun, busy;

    logic        writer_valid, writer_write;
    logic [18:0] writer_addr;
    logic [35:0] writer_wdata;

    ght_frame_writer writer (
        .clk (clk_sys), .rst,
        .frame_start, .frame_done, .frame_drop, .parity, .store_image, .mem_reset_event,
        .pix_valid, .pix_x, .pix_y, .pix_value,
        .res_valid, .res_x, .res_y, .res_edge, .res_angle,
        .req_valid (writer_valid), .req_ready (req_ready[0]), .req_write (writer_write),
        .req_addr (writer_addr), .req_wdata (writer_wdata),
        .rsp_valid (rsp_valid[0]), .rsp_data (rsp_data[35:0]), .wr_done (wr_done[0]),
        .edges_available, .edges_total, .edges_final, .edge_overflow, .writer_overrun, .busy
    );

    assign req_valid = {4'b0000, writer_valid};
    assign req_write = {4'b0000, writer_write};
    assign req_addr  = {76'd0, writer_addr};
    assign req_wdata = {144'd0, writer_wdata};

    int errors = 0;

    initial begin
        #2ms;
        $fatal(1, "FAIL: time-out");
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 12) $display("%t %s", $realtime, message);
    endtask

    // Frame contents of each parity, as sent
    logic [9:0] pixel [2][480][640];
    logic       is_edge [2][480][640];
    logic [8:0] angle [2][480][640];

    localparam logic [35:0] UNTOUCHED = 36'hC0FFEE123;

    function automatic logic [35:0] word_at(input int address);
        return system.sram.memory[address];
    endfunction

    // Send one frame: pixels at about a quarter of the clocks, results LAG lines
    // behind, then the rest of the results one a clock. Inputs change on the falling
    // edge, because Verilator runs these assignments of a task as blocking ones, and
    // on the rising edge they would race the writer's flops. Like the sequencer, the
    // frame starts only when the writer is not busy, and here in the first clock it can.
    task automatic send_frame(input int width, input int height, input bit frame_parity,
                              input bit with_image, input int edge_percent,
                              input int flush_percent);
        localparam int LAG = 5;
        int total = width * height;
        int pix_count = 0;
        int res_count = 0;
        int p = int'(frame_parity);

        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x++) begin
                pixel[p][y][x] = 10'($urandom);
                angle[p][y][x] = 9'($urandom_range(0, 479));
                is_edge[p][y][x] = $urandom_range(0, 99) < (y >= height - LAG ? flush_percent : edge_percent);
            end
        end

        @(negedge clk_sys);
        while (busy) @(negedge clk_sys);
        parity <= frame_parity;
        store_image <= with_image;
        frame_start <= 1'b1;
        @(negedge clk_sys);
        frame_start <= 1'b0;
        parity <= !frame_parity;
        store_image <= !with_image;

        while (res_count < total) begin
            @(negedge clk_sys);
            pix_valid <= 1'b0;
            res_valid <= 1'b0;
            if (pix_count < total && $urandom_range(0, 99) < 28) begin
                pix_valid <= 1'b1;
                pix_x <= 10'(pix_count % width);
                pix_y <= 9'(pix_count / width);
                pix_value <= pixel[p][pix_count / width][pix_count % width];
                pix_count++;
            end
            if (res_count < pix_count - LAG * width
                || (pix_count == total && res_count < total)) begin
                res_valid <= 1'b1;
                res_x <= 10'(res_count % width);
                res_y <= 9'(res_count / width);
                res_edge <= is_edge[p][res_count / width][res_count % width];
                res_angle <= is_edge[p][res_count / width][res_count % width]
                             ? angle[p][res_count / width][res_count % width] : 9'($urandom);
                res_count++;
            end
        end
        @(negedge clk_sys);
        pix_valid <= 1'b0;
        res_valid <= 1'b0;
        @(negedge clk_sys);
        frame_done <= 1'b1;
        @(negedge clk_sys);
        frame_done <= 1'b0;
    endtask

    // Wait until the writer is no longer busy, then check the counts of its frame
    task automatic wait_idle(input int width, input int height, input bit frame_parity);
        int edges = 0;
        int cycles = 0;

        for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++)
                if (is_edge[int'(frame_parity)][y][x]) edges++;

        if (!busy) fail("writer not busy right after frame_done");
        while (busy && cycles < 200000) begin
            @(negedge clk_sys);
            cycles++;
        end

        if (!edges_final) fail("edges_final never came");
        if (edges_total != 16'(edges)) fail($sformatf("edges_total %0d, expected %0d", edges_total, edges));
        if (edges_available != 16'(edges))
            fail($sformatf("edges_available %0d, expected %0d", edges_available, edges));
        if (writer_overrun) fail("writer_overrun");
        if (edge_overflow) fail("edge_overflow");
        $display("frame %0dx%0d parity %0d: %0d edges, idle %0d clocks after frame_done",
                 width, height, frame_parity, edges, cycles);
    endtask

    // Compare the SRAM with the map of a frame
    task automatic check_frame(input int width, input int height, input bit frame_parity,
                               input bit with_image, input string when);
        int p = int'(frame_parity);
        int image = frame_parity ? 'h1A000 : 'h00000;
        int edge_map = frame_parity ? 'h47000 : 'h34000;
        int row_map = frame_parity ? 'h5E800 : 'h5A000;
        int column_map = row_map + 'h21C0;
        int list = frame_parity ? 'h70000 : 'h68000;
        logic [35:0] expect_word;
        int          errors_before = errors;

        // Image
        for (int y = 0; y < height; y++) begin
            for (int w = 0; w < 214; w++) begin
                expect_word = UNTOUCHED;
                if (with_image && 3 * w < width) begin
                    expect_word = '0;
                    for (int s = 0; s < 3; s++)
                        if (3 * w + s < width) expect_word[10*s +: 10] = pixel[p][y][3*w + s];
                end
                if (word_at(image + 214 * y + w) !== expect_word)
                    fail($sformatf("image y %0d word %0d: %h, expected %h", y, w,
                                   word_at(image + 214 * y + w), expect_word));
            end
        end

        // Edge map
        for (int y = 0; y < height; y++) begin
            for (int w = 0; w < 160; w++) begin
                expect_word = UNTOUCHED;
                if (4 * w < width) begin
                    expect_word = '0;
                    for (int s = 0; s < 4; s++)
                        expect_word[9*s +: 9] = is_edge[p][y][4*w + s] ? angle[p][y][4*w + s] : 9'h1FF;
                end
                if (word_at(edge_map + 160 * y + w) !== expect_word)
                    fail($sformatf("edge map y %0d word %0d: %h, expected %h", y, w,
                                   word_at(edge_map + 160 * y + w), expect_word));
            end
        end

        // Row map
        for (int y = 0; y < height; y++) begin
            for (int w = 0; w < 18; w++) begin
                expect_word = UNTOUCHED;
                if (36 * w < width) begin
                    expect_word = '0;
                    for (int s = 0; s < 36; s++)
                        if (36 * w + s < width) expect_word[s] = is_edge[p][y][36*w + s];
                end
                if (word_at(row_map + 18 * y + w) !== expect_word)
                    fail($sformatf("row map y %0d word %0d: %h, expected %h", y, w,
                                   word_at(row_map + 18 * y + w), expect_word));
            end
        end

        // Column map
        for (int x = 0; x < 640; x++) begin
            for (int w = 0; w < 14; w++) begin
                expect_word = UNTOUCHED;
                if (x < width && 36 * w < height) begin
                    expect_word = '0;
                    for (int s = 0; s < 36; s++)
                        if (36 * w + s < height) expect_word[s] = is_edge[p][36*w + s][x];
                end
                if (word_at(column_map + 14 * x + w) !== expect_word)
                    fail($sformatf("column map x %0d word %0d: %h, expected %h", x, w,
                                   word_at(column_map + 14 * x + w), expect_word));
            end
        end

        // Edge list, then one word past its end
        begin
            int n = 0;
            for (int y = 0; y < height; y++) begin
                for (int x = 0; x < width; x++) begin
                    if (is_edge[p][y][x]) begin
                        expect_word = {8'd0, angle[p][y][x], 9'(y), 10'(x)};
                        if (word_at(list + n) !== expect_word)
                            fail($sformatf("edge list entry %0d: %h, expected %h", n,
                                           word_at(list + n), expect_word));
                        n++;
                    end
                end
            end
            if (word_at(list + n) !== UNTOUCHED) fail("edge list written past its end");
        end
        if (errors != errors_before)
            $display("frame %0dx%0d parity %0d: %0d words wrong %s", width, height, frame_parity,
                     errors - errors_before, when);
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        void'($urandom(seed));
        for (int a = 0; a < 'h78000; a++) system.sram.memory[a] = UNTOUCHED;

        repeat (4) @(posedge clk_mem);
        mem_rst = 1'b0;
        repeat (3) @(posedge clk_sys);
        rst = 1'b0;
        repeat (40) @(posedge clk_sys);

        // Each frame is checked as soon as the writer is idle, and the first again after
        // the second, which starts in the first clock that the writer allows
        send_frame(64, 40, 1'b0, 1'b1, 20, 70);
        wait_idle(64, 40, 1'b0);
        check_frame(64, 40, 1'b0, 1'b1, "when the writer went idle");
        send_frame(48, 76, 1'b1, 1'b0, 35, 100);
        wait_idle(48, 76, 1'b1);
        check_frame(48, 76, 1'b1, 1'b0, "when the writer went idle");
        check_frame(64, 40, 1'b0, 1'b1, "after the next frame");

        $display("sram model: %0d writes, %0d errors", system.model_writes, sram_errors);
        errors += sram_errors;
        if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule

`default_nettype wire
