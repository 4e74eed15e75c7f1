// Frame lengths around the 60-byte minimum through the MAC transmitter
`timescale 1ns / 1ps
`default_nettype none

module tb_mac_tx;

    logic       clk = 1'b0;
    logic       rst = 1'b1;
    logic       in_valid = 1'b0;
    logic       in_ready;
    logic [7:0] in_data = '0;
    logic       in_first = 1'b0;
    logic       in_last = 1'b0;

    logic [7:0] tx_data;
    logic       tx_en;
    logic       tx_er;

    always #4 clk = !clk;

    ght_mac_tx dut (.*);

    // Ethernet CRC-32, reflected
    function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
        crc = crc ^ {24'd0, data};
        for (int bit_index = 0; bit_index < 8; bit_index++)
            crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        return crc;
    endfunction

    byte unsigned sent[$];
    byte unsigned seen[$];
    byte unsigned frames_sent[$][$];
    int lengths_sent[$];
    int errors = 0;
    int checks = 0;

    // Wire capture
    int idle_run = 100;
    int shortest_gap = 100;

    always @(posedge clk) begin
        if (tx_en) begin
            if (idle_run > 0 && idle_run < shortest_gap) shortest_gap = idle_run;
            idle_run = 0;
            seen.push_back(tx_data);
            if (tx_er) begin
                $display("FAIL: TX_ER with a source that never runs dry");
                errors++;
            end
        end else begin
            if (idle_run == 0 && seen.size() != 0) begin
                sent = frames_sent.pop_front();
                check_frame(lengths_sent.pop_front());
                seen.delete();
            end
            idle_run++;
        end
    end

    // Inputs change on the falling edge, and a byte moves on the rising edge
    // after a falling edge that saw in_ready
    task automatic send_frame(input int length);
        byte unsigned frame[$];
        for (int i = 0; i < length; i++) frame.push_back(byte'($urandom));
        frames_sent.push_back(frame);
        lengths_sent.push_back(length);
        for (int i = 0; i < length; i++) begin
            @(negedge clk);
            in_valid = 1'b1;
            in_data  = frame[i];
            in_first = i == 0;
            in_last  = i == length - 1;
            #1;
            while (!in_ready) begin
                @(negedge clk);
                #1;
            end
            @(posedge clk);
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;
        in_last  = 1'b0;
    endtask

    function automatic void check_frame(input int length);
        int padded;
        logic [31:0] crc;
        logic [31:0] fcs;

        padded = length < 60 ? 60 : length;
        checks++;
        if (seen.size() != 8 + padded + 4) begin
            $display("FAIL: %0d-byte frame took %0d bytes on the wire, expected %0d", length, seen.size(),
                     8 + padded + 4);
            errors++;
            return;
        end
        for (int i = 0; i < 7; i++)
            if (seen[i] != 8'h55) begin
                $display("FAIL: %0d-byte frame, preamble byte %0d is %02x", length, i, seen[i]);
                errors++;
            end
        if (seen[7] != 8'hD5) begin
            $display("FAIL: %0d-byte frame, SFD %02x", length, seen[7]);
            errors++;
        end
        crc = '1;
        for (int i = 0; i < padded; i++) begin
            byte unsigned expected;
            expected = i < length ? sent[i] : 8'h00;
            crc = crc_byte(crc, expected);
            if (seen[8 + i] != expected) begin
                $display("FAIL: %0d-byte frame, byte %0d is %02x, expected %02x", length, i, seen[8 + i], expected);
                errors++;
                return;
            end
        end
        fcs = {seen[8 + padded + 3], seen[8 + padded + 2], seen[8 + padded + 1], seen[8 + padded]};
        if (fcs != ~crc) begin
            $display("FAIL: %0d-byte frame, FCS %08x, expected %08x", length, fcs, ~crc);
            errors++;
        end
    endfunction

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        for (int length = 1; length <= 80; length++) send_frame(length);
        repeat (200) @(posedge clk);
        if (lengths_sent.size() != 0) begin
            $display("FAIL: %0d frames never left", lengths_sent.size());
            errors++;
        end

        if (shortest_gap < 12) begin
            $display("FAIL: inter-frame gap of %0d bytes", shortest_gap);
            errors++;
        end
        $display("mac_tx: %0d frames, shortest gap %0d bytes", checks, shortest_gap);
        $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
        if (errors != 0) $fatal(1, "mac_tx: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
