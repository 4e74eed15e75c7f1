// Self-test of the testbench models: PHY source into PHY sink, and a scripted SRAM master
`timescale 1ns / 1ps

module tb_loopback;
    import tb_pkg::*;

    wire clock, control;
    wire [3:0] data;

    tb_rgmii_source source (.rxc(clock), .rx_ctl(control), .rxd(data));
    tb_rgmii_sink sink (.txc(clock), .tx_ctl(control), .txd(data));

    // SRAM master that follows the two-clock protocol, with one planted violation
    logic sram_clk = 1'b0;
    logic [18:0] sram_a = '0;
    wire [35:0] sram_dq;
    logic [35:0] write_data = '0;
    logic write_drive = 1'b0;
    logic ce_n = 1'b1, we_n = 1'b1, oe_n = 1'b0;

    assign sram_dq = write_drive ? write_data : 36'bz;
    always #3.75 sram_clk = ~sram_clk;

    tb_zbt_sram sram (.clk(sram_clk), .a(sram_a), .dq(sram_dq), .cen_n(1'b0), .ce_n(ce_n),
                      .we_n(we_n), .oe_n(oe_n), .adv_ld_n(1'b0), .bw_n(4'b0000), .zz(1'b0));

    export "DPI-C" tb_sram_peek_export = function tb_sram_peek;
    function longint tb_sram_peek(input int address);
        return longint'(sram.memory[address[18:0]]);
    endfunction

    // I2C master on open-drain lines
    wire scl, sda;
    logic scl_low = 1'b0, sda_low = 1'b0;
    pullup (scl);
    pullup (sda);
    assign scl = scl_low ? 1'b0 : 1'bz;
    assign sda = sda_low ? 1'b0 : 1'bz;

    tb_i2c_slave camera_i2c (.scl(scl), .sda(sda));

    task automatic i2c_byte(input logic [7:0] value, output bit acknowledged);
        for (int i = 7; i >= 0; i--) begin
            sda_low = !value[i];
            #250 scl_low = 1'b0;
            #500 scl_low = 1'b1;
            #250;
        end
        sda_low = 1'b0;
        #250 scl_low = 1'b0;
        #250 acknowledged = (sda === 1'b0);
        #250 scl_low = 1'b1;
        #250;
    endtask

    task automatic i2c_write(input logic [6:0] address, input logic [31:0] data,
                             output int acknowledged);
        bit ack;
        acknowledged = 0;
        sda_low = 1'b1;
        #500 scl_low = 1'b1;
        #250;
        i2c_byte({address, 1'b0}, ack);
        acknowledged += ack;
        for (int i = 3; i >= 0; i--) begin
            i2c_byte(data[8 * i +: 8], ack);
            acknowledged += ack;
        end
        sda_low = 1'b1;
        #250 scl_low = 1'b0;
        #250 sda_low = 1'b0;
        #500;
    endtask

    task automatic i2c_exercise();
        int first, second;
        repeat (9) begin
            #500 scl_low = 1'b1;
            #500 scl_low = 1'b0;
        end
        #500;
        i2c_write(7'h48, 32'h3012_0280, first);
        i2c_write(7'h49, 32'h301A_10D8, second);
        tb_report("i2c slave records setup writes",
                  (first == 5 && second == 0 && camera_i2c.writes.size() == 1 &&
                   camera_i2c.writes[0] == 32'h3012_0280 &&
                   camera_i2c.starts_after_nine == 1) ? 1 : 0,
                  $sformatf("%0d and %0d ACKs, %0d writes recorded, %0d starts after nine clocks",
                            first, second, camera_i2c.writes.size(), camera_i2c.starts_after_nine));
    endtask

    string model_path = "build/model";
    string output_path = "build/tb";
    string corrupt = "";

    // Write, then read back over the pins, then break the output-enable rule once
    task automatic sram_exercise();
        logic [35:0] seen[4];
        for (int i = 0; i < 4; i++) begin
            @(negedge sram_clk);
            ce_n = 1'b0;
            we_n = 1'b0;
            sram_a = 19'(100 + i);
            write_drive = 1'b0;
            oe_n = (i >= 2) ? 1'b1 : 1'b0;
            if (i >= 2) begin
                write_drive = 1'b1;
                write_data = 36'(64'h123456789 * (i - 2));
            end
        end
        for (int i = 4; i < 6; i++) begin
            @(negedge sram_clk);
            ce_n = 1'b1;
            oe_n = 1'b1;
            write_drive = 1'b1;
            write_data = 36'(64'h123456789 * (i - 2));
        end
        @(negedge sram_clk);
        write_drive = 1'b0;
        oe_n = 1'b0;
        // Read data of the access at one edge arrives after the return delay past the
        // rising edge two clocks on, so it is sampled 3 ns after that edge
        for (int i = 0; i < 6; i++) begin
            @(negedge sram_clk);
            ce_n = (i < 4) ? 1'b0 : 1'b1;
            we_n = 1'b1;
            sram_a = 19'(100 + i);
            @(posedge sram_clk);
            #3;
            if (i >= 2) seen[i - 2] = sram_dq;
        end
        tb_report("sram model write and read", (sram.errors == 0 && seen[0] == 0 &&
                  seen[1] == 36'h123456789 && seen[2] == 36'(64'h123456789 * 2) &&
                  seen[3] == 36'(64'h123456789 * 3)) ? 1 : 0,
                  $sformatf("read back %h %h %h %h, %0d violations %s", seen[0], seen[1], seen[2],
                            seen[3], sram.errors, sram.first_error));

        // Write whose data cycle keeps oe_n low
        @(negedge sram_clk);
        ce_n = 1'b0;
        we_n = 1'b0;
        @(negedge sram_clk);
        ce_n = 1'b1;
        repeat (3) @(negedge sram_clk);
        tb_report("sram checker catches oe_n", sram.errors > 0 ? 1 : 0,
                  $sformatf("%0d violations, first %s", sram.errors, sram.first_error));
    endtask

    initial begin
        bit present;
        if ($value$plusargs("model=%s", model_path)) ;
        if ($value$plusargs("out=%s", output_path)) ;
        if ($value$plusargs("corrupt=%s", corrupt)) ;
        tb_setup($sformatf("%m"), model_path, output_path, corrupt);
        tb_plan("loopback result packet");
        tb_plan("loopback reply");
        tb_plan("loopback arp");
        tb_plan("sram model write and read");
        tb_plan("sram checker catches oe_n");
        tb_plan("rgmii_integrity");
        tb_plan("i2c slave records setup writes");

        tb_set_result_target(tb_host_mac(), tb_host_ip(), 18300);
        void'(tb_scene_load({output_path, "/scenes/loop_64x48.pgm"}));
        if (tb_golden("loopback", {output_path, "/scenes/loop_64x48.pgm"},
                      {output_path, "/part.rtab"}, 100000, 5, -3, 7, 0, 0, 130, 1200,
                      2400) != 0)
            tb_loopback_result();
        tb_loopback_reply(77, 'h0000, 'h47485431);
        tb_loopback_arp_reply();
        #40_000;

        void'(tb_check_result_packet("loopback result packet", 0));
        tb_expect_begin('h81, 77, 1, 0);
        tb_expect_u16('h0000);
        tb_expect_u32('h47485431);
        void'(tb_expect_check("loopback reply", 77));
        void'(tb_arp_check("loopback arp"));
        tb_receive_integrity("rgmii_integrity");

        sram_exercise();
        i2c_exercise();
        void'(tb_summary("loopback ended early"));
        $finish;
    end

endmodule
