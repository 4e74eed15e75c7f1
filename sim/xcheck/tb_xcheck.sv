// Four-state reset check of ght_top's output pins
`timescale 1ns / 1ps

module tb_xcheck #(
    // 11 us instead of 10 ms, so that phy_reset_n rises inside the watch window
    parameter int PHY_RESET_CYCLES = 1_000,
    parameter int SETTLE_NS = 2_000,
    parameter int WATCH_NS = 60_000
);

    // Pins
    logic clk25 = 1'b0;
    logic reset_n = 1'b0;
    logic sen_pixclk = 1'b0;
    logic phy_rxc = 1'b0;
    wire [1:0] led;
    wire sen_scl, sen_sda, phy_mdio;
    wire phy_txc, phy_tx_ctl, phy_mdc, phy_reset_n;
    wire [3:0] phy_txd;
    wire sram_clk, sram_cen_n, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n, sram_zz;
    wire [18:0] sram_a;
    wire [35:0] sram_dq;
    wire [3:0] sram_bw_n;
    wire strobe;

    pullup (sen_scl);
    pullup (sen_sda);
    pullup (phy_mdio);

    // The SRAM never drives, so the read data bus sits at the weak pull level
    assign (weak0, weak1) sram_dq = '0;

    // Clocks
    always #20 clk25 = ~clk25;
    always #23.8 sen_pixclk = ~sen_pixclk;
    always #4 phy_rxc = ~phy_rxc;

    ght_top #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (
        .clk25         (clk25),
        .reset_n       (reset_n),
        .led           (led),
        .sen_d         (10'd0),
        .sen_pixclk    (sen_pixclk),
        .sen_fv        (1'b0),
        .sen_lv        (1'b0),
        .sen_exposure  (1'b0),
        .sen_scl       (sen_scl),
        .sen_sda       (sen_sda),
        .phy_txc       (phy_txc),
        .phy_tx_ctl    (phy_tx_ctl),
        .phy_txd       (phy_txd),
        .phy_rxc       (phy_rxc),
        .phy_rx_ctl    (1'b0),
        .phy_rxd       (4'd0),
        .phy_mdc       (phy_mdc),
        .phy_mdio      (phy_mdio),
        .phy_reset_n   (phy_reset_n),
        .sram_clk      (sram_clk),
        .sram_a        (sram_a),
        .sram_dq       (sram_dq),
        .sram_cen_n    (sram_cen_n),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_oe_n     (sram_oe_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_bw_n     (sram_bw_n),
        .sram_zz       (sram_zz),
        .enc_a         (1'b0),
        .enc_b         (1'b0),
        .trig          (5'd0),
        .strobe        (strobe)
    );

    // Pin groups
    localparam int GROUPS = 7;
    wire [GROUPS-1:0] unknown;
    assign unknown[0] = $isunknown(led);
    assign unknown[1] = $isunknown({phy_txc, phy_tx_ctl, phy_txd});
    assign unknown[2] = $isunknown({phy_mdc, phy_reset_n});
    assign unknown[3] = $isunknown(sram_clk);
    assign unknown[4] = $isunknown(sram_a);
    assign unknown[5] = $isunknown({sram_cen_n, sram_ce_n, sram_we_n, sram_oe_n,
                                    sram_adv_ld_n, sram_bw_n, sram_zz});
    assign unknown[6] = $isunknown(strobe);

    function automatic string group_name(input int group);
        case (group)
            0: return "led";
            1: return "rgmii_tx (phy_txc, phy_tx_ctl, phy_txd)";
            2: return "phy_control (phy_mdc, phy_reset_n)";
            3: return "sram_clk";
            4: return "sram_a";
            5: return "sram_control (cen_n, ce_n, we_n, oe_n, adv_ld_n, bw_n, zz)";
            default: return "strobe";
        endcase
    endfunction

    function automatic string group_value(input int group);
        case (group)
            0: return $sformatf("led=%b", led);
            1: return $sformatf("phy_txc=%b phy_tx_ctl=%b phy_txd=%b", phy_txc, phy_tx_ctl, phy_txd);
            2: return $sformatf("phy_mdc=%b phy_reset_n=%b", phy_mdc, phy_reset_n);
            3: return $sformatf("sram_clk=%b", sram_clk);
            4: return $sformatf("sram_a=%b", sram_a);
            5: return $sformatf("cen_n=%b ce_n=%b we_n=%b oe_n=%b adv_ld_n=%b bw_n=%b zz=%b",
                                sram_cen_n, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n,
                                sram_bw_n, sram_zz);
            default: return $sformatf("strobe=%b", strobe);
        endcase
    endfunction

    // Watch
    // Every group is watched from SETTLE_NS after its own domain leaves reset, and every
    // change is checked, so that an unknown shorter than a sample period is still seen.
    logic [GROUPS-1:0] watching = '0;
    logic              stop = 1'b0;
    int    failures [GROUPS];
    string first_failure [GROUPS];

    initial for (int group = 0; group < GROUPS; group++) failures[group] = 0;

    task automatic check_group(input int group);
        if (watching[group] && !stop && unknown[group]) begin
            if (failures[group] == 0)
                first_failure[group] = $sformatf("%t %s", $time, group_value(group));
            failures[group]++;
        end
    endtask

    always @(led or watching[0]) check_group(0);
    always @(phy_txc or phy_tx_ctl or phy_txd or watching[1]) check_group(1);
    always @(phy_mdc or phy_reset_n or watching[2]) check_group(2);
    always @(sram_clk or watching[3]) check_group(3);
    always @(sram_a or watching[4]) check_group(4);
    always @(sram_cen_n or sram_ce_n or sram_we_n or sram_oe_n or sram_adv_ld_n or sram_bw_n
             or sram_zz or watching[5]) check_group(5);
    always @(strobe or watching[6]) check_group(6);

    // Domain of each group: led, phy_control and strobe in clk_sys, rgmii_tx in clk_tx,
    // the SRAM pins in clk_mem
    initial begin
        wait (reset_n === 1'b1 && dut.rst_sys === 1'b0);
        #(SETTLE_NS);
        if (!stop) watching |= 7'b1000101;
    end

    initial begin
        wait (reset_n === 1'b1 && dut.rst_tx === 1'b0);
        #(SETTLE_NS);
        if (!stop) watching |= 7'b0000010;
    end

    initial begin
        wait (reset_n === 1'b1 && dut.rst_mem === 1'b0);
        #(SETTLE_NS);
        if (!stop) watching |= 7'b0111000;
    end

    // Trace for the two-state comparison of the Verilator fallback
    int trace = 0;
    string trace_path;

    initial if ($value$plusargs("trace=%s", trace_path)) trace = $fopen(trace_path, "w");

    always #1 if (watching != '0 && !stop && trace != 0)
        $fdisplay(trace, "%0t %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b", $time, led,
                  phy_txc, phy_tx_ctl, phy_txd, phy_mdc, phy_reset_n, sram_clk, sram_a,
                  sram_cen_n, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n, sram_bw_n,
                  sram_zz, strobe);

    // Reset release of every domain
    wire all_released = dut.rst_sys === 1'b0 && dut.rst_mem === 1'b0 && dut.rst_tx === 1'b0 &&
                        dut.rst_rx === 1'b0 && dut.rst_pix === 1'b0;

    // Sequence
    int passed = 0;
    int failed = 0;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        #1_000;
        reset_n = 1'b1;

        fork
            wait (all_released);
            #50_000;
        join_any
        if (!all_released) begin
            $display("FAIL reset release: rst_sys=%b rst_mem=%b rst_tx=%b rst_rx=%b rst_pix=%b at %t",
                     dut.rst_sys, dut.rst_mem, dut.rst_tx, dut.rst_rx, dut.rst_pix, $time);
            failed++;
        end else begin
            $display("PASS reset release: every domain out of reset at %t", $time);
            passed++;
        end

        #(SETTLE_NS + WATCH_NS);
        stop = 1'b1;
        if (trace != 0) $fclose(trace);

        for (int group = 0; group < GROUPS; group++) begin
            if (!watching[group]) begin
                $display("FAIL %s: never watched, its domain stayed in reset", group_name(group));
                failed++;
            end else if (failures[group] == 0) begin
                $display("PASS %s: %s", group_name(group), group_value(group));
                passed++;
            end else begin
                $display("FAIL %s: unknown at %0d changes, first at %s", group_name(group),
                         failures[group], first_failure[group]);
                failed++;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "unknown on an output pin");
        $finish;
    end

endmodule
