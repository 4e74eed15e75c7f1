// Block RAM and multiplier models: the synthesized block_check against its RTL
`timescale 1ns / 1ps
`default_nettype none

module tb_block_check;

    localparam int CYCLES = 40_000;

    logic clk;
    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // Stimulus
    logic               write_narrow = 1'b0;
    logic [10:0]        narrow_write_address = '0, narrow_read_address = '0;
    logic [8:0]         narrow_data = '0;
    logic [1:0]         write_bytes = '0;
    logic [9:0]         word_write_address = '0, word_read_address = '0;
    logic [17:0]        word_data = '0;
    logic [3:0]         write_lanes = '0;
    logic [8:0]         wide_write_address = '0, wide_read_address = '0;
    logic [35:0]        wide_data = '0;
    logic [9:0]         rom_address = '0;
    logic signed [17:0] factor_a = '0, factor_b = '0;

    wire [8:0]  narrow_rtl, narrow_netlist;
    wire [17:0] word_rtl, word_netlist, rom_rtl, rom_netlist;
    wire [35:0] wide_rtl, wide_netlist, product_rtl, product_netlist;

    block_check rtl (
        .clk, .write_narrow, .narrow_write_address, .narrow_read_address, .narrow_data,
        .narrow_out(narrow_rtl), .write_bytes, .word_write_address, .word_read_address,
        .word_data, .word_out(word_rtl), .write_lanes, .wide_write_address, .wide_read_address,
        .wide_data, .wide_out(wide_rtl), .rom_address, .rom_out(rom_rtl), .factor_a, .factor_b,
        .product(product_rtl));

    block_check_netlist netlist (
        .clk, .write_narrow, .narrow_write_address, .narrow_read_address, .narrow_data,
        .narrow_out(narrow_netlist), .write_bytes, .word_write_address, .word_read_address,
        .word_data, .word_out(word_netlist), .write_lanes, .wide_write_address,
        .wide_read_address, .wide_data, .wide_out(wide_netlist), .rom_address,
        .rom_out(rom_netlist), .factor_a, .factor_b, .product(product_netlist));

    // Addresses mostly from a small window, so that reads often meet the writes of the
    // same cycle and of the cycles before
    function automatic int unsigned address(input int bits);
        return ($urandom_range(0, 3) == 0) ? $urandom_range(0, (1 << bits) - 1)
                                           : $urandom_range(0, 15);
    endfunction

    int mismatches[5] = '{default: 0};
    int compared = 0;
    string names[5] = '{"narrow_ram", "byte_ram", "wide_ram", "rom", "multiplier"};

    task automatic compare(input logic [2:0] index, input logic [35:0] got,
                           input logic [35:0] want);
        if (got != want) begin
            if (mismatches[index] < 3)
                $display("%s: netlist 0x%09x, RTL 0x%09x at %0t", names[index], got, want, $time);
            mismatches[index]++;
        end
    endtask

    initial begin
        int failed;

        // Fill every RAM word, so that neither side reads a word it never wrote
        for (int i = 0; i < 2048; i++) begin
            @(negedge clk);
            write_narrow = 1'b1;
            narrow_write_address = 11'(i);
            narrow_data = 9'($urandom);
            write_bytes = 2'b11;
            word_write_address = 10'(i);
            word_data = 18'($urandom);
            write_lanes = 4'hF;
            wide_write_address = 9'(i);
            wide_data = {4'($urandom), 32'($urandom)};
        end

        // Random traffic, compared after every clock
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle > 1) begin
                compare(0, 36'(narrow_netlist), 36'(narrow_rtl));
                compare(1, 36'(word_netlist), 36'(word_rtl));
                compare(2, wide_netlist, wide_rtl);
                compare(3, 36'(rom_netlist), 36'(rom_rtl));
                compare(4, product_netlist, product_rtl);
                compared++;
            end
            write_narrow = 1'($urandom);
            narrow_write_address = 11'(address(11));
            narrow_read_address = 11'(address(11));
            narrow_data = 9'($urandom);
            write_bytes = 2'($urandom);
            word_write_address = 10'(address(10));
            word_read_address = 10'(address(10));
            word_data = 18'($urandom);
            write_lanes = 4'($urandom);
            wide_write_address = 9'(address(9));
            wide_read_address = 9'(address(9));
            wide_data = {4'($urandom), 32'($urandom)};
            rom_address = 10'($urandom);
            factor_a = 18'($urandom);
            factor_b = ($urandom_range(0, 7) == 0) ? 18'h20000 : 18'($urandom);
        end

        failed = 0;
        foreach (names[i]) begin
            $display("%s %s: %0d of %0d cycles differ", mismatches[i] == 0 ? "PASS" : "FAIL",
                     names[i], mismatches[i], compared);
            if (mismatches[i] != 0) failed++;
        end
        $display("%0d passed, %0d failed", 5 - failed, failed);
        if (failed != 0) $fatal(1, "block models differ from the RTL");
        $finish;
    end

endmodule

`default_nettype wire
