// Top-level testbench: ght_top on its pins, with sensor, SRAM, PHY and machine models
`timescale 1ns / 1ps

module tb_top #(
    // Sensor setup retry period of ght_top, shortened by the make file with -G
    parameter int SETUP_RETRY_CYCLES = 9_000_000
);
    import tb_pkg::*;

    // Pins
    logic clk25 = 1'b0;
    logic reset_n = 1'b0;
    wire [1:0] led;
    wire [9:0] sen_d;
    wire sen_pixclk, sen_fv, sen_lv, sen_exposure;
    wire sen_scl, sen_sda;
    wire phy_txc, phy_tx_ctl;
    wire [3:0] phy_txd;
    wire phy_rxc, phy_rx_ctl;
    wire [3:0] phy_rxd;
    wire phy_mdc, phy_mdio, phy_reset_n;
    wire sram_clk;
    wire [18:0] sram_a;
    wire [35:0] sram_dq;
    wire sram_cen_n, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n, sram_zz;
    wire [3:0] sram_bw_n;
    logic enc_a = 1'b0, enc_b = 1'b0;
    logic [4:0] trig = '0;
    wire strobe;

    pullup (sen_scl);
    pullup (sen_sda);
    pullup (phy_mdio);

    always #20 clk25 = ~clk25;

    ght_top #(.SETUP_RETRY_CYCLES(SETUP_RETRY_CYCLES)) dut (.*);

    tb_sensor sensor (.pixclk(sen_pixclk), .fv(sen_fv), .lv(sen_lv), .d(sen_d),
                      .exposure(sen_exposure));

    tb_zbt_sram sram (.clk(sram_clk), .a(sram_a), .dq(sram_dq), .cen_n(sram_cen_n),
                      .ce_n(sram_ce_n), .we_n(sram_we_n), .oe_n(sram_oe_n),
                      .adv_ld_n(sram_adv_ld_n), .bw_n(sram_bw_n), .zz(sram_zz));

    tb_rgmii_source phy_rx (.rxc(phy_rxc), .rx_ctl(phy_rx_ctl), .rxd(phy_rxd));
    tb_rgmii_sink phy_tx (.txc(phy_txc), .tx_ctl(phy_tx_ctl), .txd(phy_txd));
    tb_i2c_slave camera_i2c (.scl(sen_scl), .sda(sen_sda));

    always @(negedge camera_i2c.standby) sensor.running = 1'b1;

    export "DPI-C" tb_sram_peek_export = function tb_sram_peek;
    function longint tb_sram_peek(input int address);
        return longint'(sram.memory[address[18:0]]);
    endfunction

    // Run settings
    string mode = "ci";
    string model_path = "build/model";
    string output_path = "build/tb";
    string table_path;
    string corrupt = "";
    string plant = "";
    string full_scene = "";
    int table_points = 0;

    // Locator identity and result target
    localparam int LOCAL_IP = 32'hC0A80132;
    localparam int RESULT_PORT = 18300;

    // Registers
    localparam int REG_ID = 'h0000, REG_VERSION = 'h0004, REG_CONTROL = 'h0008,
                   REG_STATUS = 'h000C, REG_FRAME_WIDTH = 'h0010, REG_FRAME_HEIGHT = 'h0014,
                   REG_THRESH_LOW = 'h0018, REG_THRESH_HIGH = 'h001C, REG_TABLE_SELECT = 'h0020,
                   REG_DEADLINE = 'h0024, REG_DETECT = 'h0028, REG_LOCAL_MAC_HI = 'h0030,
                   REG_LOCAL_MAC_LO = 'h0034, REG_LOCAL_IP = 'h0038, REG_LOCAL_PORT = 'h003C,
                   REG_HOST_MAC_HI = 'h0040, REG_HOST_MAC_LO = 'h0044, REG_HOST_IP = 'h0048,
                   REG_HOST_PORT = 'h004C, REG_FRAME_COUNT = 'h0050, REG_DROP_COUNT = 'h0054,
                   REG_LAST_FLAGS = 'h0058, REG_TABLE_VALID = 'h005C, REG_ENCODER = 'h0060,
                   REG_SETUP_COUNT = 'h0064, REG_SENSOR_ADDR = 'h0068, REG_SETUP = 'h0100;

    localparam int FLAG_DROPPED = 1 << 0, FLAG_NO_EXPOSURE = 1 << 3,
                   FLAG_TRIGGER_UNSTABLE = 1 << 4, FLAG_MEMORY_RESET = 1 << 6,
                   FLAG_FOUND = 1 << 8, FLAG_TRUNCATED = 1 << 1;

    // Scenario state
    int sequence_number = 1;
    int frames_started = 0;
    int result_next = 0;
    int drops_expected = 0;
    int encoder_count = 0;
    int encoder_phase = 0;
    int latched_encoder = 0;
    int latched_trigger = 0;
    int frame_width = 640;
    int frame_height = 480;
    int table_slot = 0;
    int detect_threshold = 130;
    int hblank = 16;
    int thresh_low = 1200;
    int thresh_high = 2400;
    logic [31:0] setup_list[2] = '{32'h3012_0280, 32'h301A_10D8};

    function automatic int next_sequence();
        sequence_number = (sequence_number + 1) & 16'hFFFF;
        return sequence_number;
    endfunction

    // Planted expectation faults, to show that the checks of the directed cases can fail
    function automatic bit planted(input string name);
        return plant == "all" || plant == name;
    endfunction

    // A scene by name from the scene lists, or by path
    function automatic string scene_file(input string name);
        for (int i = 0; i < name.len(); i++) if (name[i] == "/") return name;
        return {output_path, "/scenes/", name, ".pgm"};
    endfunction

    // Encoder, A leads B when counting up
    task automatic encoder_move(input int steps);
        for (int i = 0; i < (steps < 0 ? -steps : steps); i++) begin
            encoder_phase = (encoder_phase + (steps < 0 ? 3 : 1)) % 4;
            enc_a = (encoder_phase == 1 || encoder_phase == 2);
            enc_b = (encoder_phase == 2 || encoder_phase == 3);
            encoder_count += (steps < 0) ? -1 : 1;
            #500;
        end
    endtask

    // Strobe monitor
    realtime exposure_rise = 0, exposure_fall = 0;
    int exposure_pulses = 0, strobe_pulses = 0, strobe_errors = 0;
    string strobe_error = "";

    always @(posedge sen_exposure) begin
        exposure_rise = $realtime;
        exposure_pulses++;
    end

    always @(negedge sen_exposure) exposure_fall = $realtime;

    always @(posedge strobe) begin
        strobe_pulses++;
        if ($realtime - exposure_rise > 1000.0 || !sen_exposure) begin
            if (strobe_errors == 0) strobe_error = $sformatf("strobe rose %0.1f ns after exposure",
                                                             $realtime - exposure_rise);
            strobe_errors++;
        end
    end

    always @(negedge strobe) begin
        if (sen_exposure || $realtime - exposure_fall > 1000.0) begin
            if (strobe_errors == 0) strobe_error = "strobe fell early or late";
            strobe_errors++;
        end
    end

    // Commands

    task automatic wait_reply(input int which, input realtime limit, output bit present);
        realtime start;
        start = $realtime;
        present = 1'b0;
        while ($realtime - start < limit) begin
            #200;
            if (tb_reply_present(which) != 0) begin
                present = 1'b1;
                break;
            end
        end
    endtask

    task automatic reg_write(input int address, input int value);
        int which;
        bit present;
        which = next_sequence();
        tb_payload_begin('h02, which, 1);
        tb_payload_u16(address);
        tb_payload_u32(value);
        tb_send_command(0);
        wait_reply(which, 100_000, present);
        tb_expect_begin('h82, which, 1, 0);
        void'(tb_expect_check("register_access", which));
    endtask

    task automatic reg_read(input int address, output int value);
        int which;
        bit present;
        which = next_sequence();
        tb_payload_begin('h01, which, 1);
        tb_payload_u16(address);
        tb_send_command(0);
        wait_reply(which, 100_000, present);
        value = tb_reply_u32(which, 11);
        tb_expect_begin('h81, which, 1, 0);
        tb_expect_u16(address);
        tb_expect_u32(value);
        void'(tb_expect_check("register_access", which));
    endtask

    task automatic reg_expect(input string name, input int address, input int want);
        int value;
        reg_read(address, value);
        tb_report(name, value == want ? 1 : 0,
                  $sformatf("register 0x%04x = 0x%08x, expected 0x%08x", address, value, want));
    endtask

    // Liveness witness for the checks that expect silence: a REG_READ of ID must be answered
    task automatic control_read(output bit answered);
        int which;
        bit present;
        which = next_sequence();
        tb_payload_begin('h01, which, 1);
        tb_payload_u16(REG_ID);
        tb_send_command(0);
        wait_reply(which, 100_000, present);
        answered = present && tb_reply_u32(which, 11) == 'h47485431;
    endtask

    // The locator must answer a REG_READ within 1 ms of reset_n rising
    task automatic wait_ready(input string name);
        realtime start;
        bit present;
        int which;
        start = $realtime;
        present = 1'b0;
        while (!present && $realtime - start < 1_000_000.0) begin
            #20_000;
            which = next_sequence();
            tb_payload_begin('h01, which, 1);
            tb_payload_u16(REG_ID);
            tb_send_command(0);
            wait_reply(which, 20_000, present);
        end
        tb_reply_flush();
        tb_report(name, present ? 1 : 0,
                  present ? $sformatf("first reply %0.1f us after reset",
                                      ($realtime - start) / 1000.0)
                          : "no reply within 1 ms of reset");
    endtask

    // A command that must be dropped: no reply within 50 us, while a good one is answered
    task automatic expect_silence(input string name, input int which, input string what);
        bit present, answered;
        wait_reply(which, 50_000, present);
        control_read(answered);
        tb_report(name, (!present && answered) ? 1 : 0,
                  present ? {what, " was answered"}
                          : answered ? {what, " dropped, control command answered"}
                                     : "control command not answered either");
        tb_reply_flush();
    endtask

    task automatic expect_status(input string name, input int which, input int opcode,
                                 input int count, input int status);
        bit present;
        wait_reply(which, 100_000, present);
        tb_expect_begin(opcode | 'h80, which, count, status);
        void'(tb_expect_check(name, which));
    endtask

    task automatic set_result_target();
        reg_write(REG_HOST_MAC_HI, int'(tb_host_mac() >> 32));
        reg_write(REG_HOST_MAC_LO, int'(tb_host_mac()));
        reg_write(REG_HOST_IP, tb_host_ip());
        reg_write(REG_HOST_PORT, RESULT_PORT);
        tb_set_result_target(tb_host_mac(), tb_host_ip(), RESULT_PORT);
    endtask

    task automatic set_geometry(input int width, input int height);
        reg_write(REG_FRAME_WIDTH, width);
        reg_write(REG_FRAME_HEIGHT, height);
        frame_width = width;
        frame_height = height;
    endtask

    // Table download in two packets, then commit
    task automatic download_table(input string name, input int slot);
        int which, half;
        half = (table_points + 1) / 2;
        which = next_sequence();
        tb_send_table_data(which, 0, half);
        expect_status(name, which, 'h03, half, 0);
        which = next_sequence();
        tb_send_table_data(which, half, table_points - half);
        expect_status(name, which, 'h03, table_points - half, 0);
        which = next_sequence();
        tb_payload_begin('h04, which, 0);
        tb_payload_u8(slot);
        tb_payload_u8(0);
        tb_payload_u16(table_points);
        tb_payload_u32(tb_table_crc());
        tb_send_command(0);
        expect_status(name, which, 'h04, 0, 0);
    endtask

    task automatic check_table_slot(input string name, input int slot);
        int bad;
        longint word;
        bad = 0;
        for (int i = 0; i < table_points; i++)
            if (tb_sram_peek('h78000 + 512 * slot + i) != tb_table_word(i)) bad++;
        word = tb_sram_peek('h78000 + 512 * slot + 510);
        if (word != longint'(table_points)) bad++;
        word = tb_sram_peek('h78000 + 512 * slot + 511);
        if (word != longint'(unsigned'(tb_table_crc()))) bad++;
        tb_report(name, bad == 0 ? 1 : 0,
                  $sformatf("slot %0d: %0d of %0d words wrong", slot, bad, table_points + 2));
    endtask

    // One frame from the sensor, with its exposure
    task automatic expose_and_send(input string scene, input int lines, input int short_line,
                                   input int short_width, input bit with_exposure,
                                   input int trigger_code);
        if (tb_scene_load(scene_file(scene)) == 0)
            tb_report({"scene ", scene}, 0, "scene file missing");
        encoder_move(int'($urandom_range(0, 12)) - 4);
        trig = 5'(trigger_code);
        #2000;
        if (with_exposure) begin
            latched_encoder = encoder_count;
            latched_trigger = trigger_code;
            sensor.expose(3000);
        end
        #2000;
        trig = ~trig;
        sensor.send_frame(frame_width, lines, short_line, short_width, hblank);
        frames_started++;
    endtask

    // Frame start right away, keeping the previous exposure latch
    task automatic send_without_exposure(input string scene);
        if (tb_scene_load(scene_file(scene)) == 0)
            tb_report({"scene ", scene}, 0, "scene file missing");
        sensor.send_frame(frame_width, frame_height, -1, 0, hblank);
        frames_started++;
    endtask

    task automatic wait_result(output bit present);
        realtime start;
        start = $realtime;
        present = 1'b0;
        while ($realtime - start < 4_000_000.0) begin
            sensor.idle(20);
            if (tb_result_count() > result_next) begin
                present = 1'b1;
                break;
            end
        end
    endtask

    // The result packet may leave before the last map words are written, so the SRAM
    // checks wait for 20 us without writes, at most 2 ms
    task automatic wait_sram_quiet();
        realtime start;
        start = $realtime;
        while ($realtime - sram.last_write_time < 20_000.0 && $realtime - start < 2_000_000.0)
            #1000;
    endtask

    // A good frame: the whole payload, the edge list and the maps against the model
    task automatic check_good_frame(input string name, input string scene, input int tb_flags,
                                    input int golden_voted = -1);
        bit present;
        int frame, voted;
        wait_result(present);
        if (!present) begin
            tb_report({name, " packet"}, 0, "no result packet within 4 ms of the last pixel");
            tb_report({name, " edge list"}, 0, "no result packet");
            tb_report({name, " maps"}, 0, "no result packet");
            return;
        end
        frame = tb_result_u32(result_next, 8);
        voted = golden_voted >= 0 ? golden_voted : tb_result_u32(result_next, 24);
        wait_sram_quiet();
        void'(tb_golden(name, scene_file(scene), table_path, voted, frames_started - 1,
                        latched_encoder, latched_trigger, table_slot, tb_flags,
                        detect_threshold, thresh_low, thresh_high));
        void'(tb_check_result_packet({name, " packet"}, result_next));
        void'(tb_check_edge_list({name, " edge list"}, frames_started - 1));
        void'(tb_check_maps({name, " maps"}, frames_started - 1, frame_width, frame_height));
        if (frame != frames_started - 1)
            tb_report({name, " packet"}, 0, $sformatf("frame number %0d, expected %0d", frame,
                                                       frames_started - 1));
        result_next++;
    endtask

    // A dropped frame: flags, descriptor and empty poses. `later` counts the frames
    // already started after it.
    task automatic check_dropped_frame(input string name, input int extra_flags,
                                       input int later = 0);
        bit present;
        int flags, bad_pose;
        string problem;
        drops_expected++;
        wait_result(present);
        if (!present) begin
            tb_report(name, 0, "no result packet within 4 ms of the last pixel");
            return;
        end
        flags = tb_result_u16(result_next, 18);
        bad_pose = 0;
        for (int i = 28; i < 124; i++) if (tb_result_u8(result_next, i) != 0) bad_pose++;
        problem = "";
        if ((flags & (FLAG_DROPPED | extra_flags)) != (FLAG_DROPPED | extra_flags))
            problem = $sformatf("flags 0x%04x lack 0x%04x", flags, FLAG_DROPPED | extra_flags);
        else if (flags & FLAG_FOUND) problem = $sformatf("flags 0x%04x with found", flags);
        else if (tb_result_u32(result_next, 8) != frames_started - 1 - later)
            problem = $sformatf("frame number %0d, expected %0d", tb_result_u32(result_next, 8),
                                frames_started - 1 - later);
        else if (tb_result_u32(result_next, 12) != latched_encoder)
            problem = $sformatf("encoder %0d, expected %0d", tb_result_u32(result_next, 12),
                                latched_encoder);
        else if (tb_result_u8(result_next, 16) != latched_trigger)
            problem = $sformatf("trigger %0d", tb_result_u8(result_next, 16));
        else if (tb_result_u8(result_next, 17) != table_slot)
            problem = $sformatf("slot %0d", tb_result_u8(result_next, 17));
        else if (bad_pose != 0) problem = $sformatf("%0d non-zero pose bytes", bad_pose);
        tb_report(name, problem == "" ? 1 : 0,
                  problem == "" ? $sformatf("dropped, flags 0x%04x", flags) : problem);
        result_next++;
    endtask

    task automatic good_frame(input string name, input string scene);
        expose_and_send(scene, frame_height, -1, 0, 1'b1, int'($urandom_range(0, 31)));
        check_good_frame(name, scene, 0);
        sensor.idle(200);
    endtask

    // READBACK

    function automatic int readback_request(input int buffer, input int first, input int lines);
        int which;
        which = next_sequence();
        tb_payload_begin('h05, which, 0);
        tb_payload_u8(buffer);
        tb_payload_u8(0);
        tb_payload_u16(first);
        tb_payload_u16(lines);
        tb_send_command(0);
        return which;
    endfunction

    // A line takes 214 reads at the unit's 5 M words a second, about 43 us
    task automatic wait_readback_lines(input int lines);
        realtime start;
        start = $realtime;
        while (tb_readback_count() < lines && $realtime - start < 100_000.0 * lines + 1_000_000.0)
            #10_000;
        #20_000;
    endtask

    // The image of the last frame is read back while the next frame runs, a register read
    // is answered and a second READBACK is refused. Then the edge map of that next frame
    // is read from line 1, so the unit first steps over a line.
    task automatic readback_checks();
        int image_request, busy_request, edge_request, control_request, result_index;
        int image_frame, first_line, last_line, control_order, result_order;
        bit present;

        image_frame = frames_started - 1;
        tb_readback_reference(image_frame, frame_width, frame_height);
        tb_readback_clear();
        image_request = readback_request(0, 0, frame_height);
        expect_status("readback image reply", image_request, 'h05, 0, 0);
        busy_request = readback_request(1, 0, 1);
        expect_status("readback_busy", busy_request, 'h05, 0, planted("readback") ? 0 : 5);

        result_index = result_next;
        control_request = 0;
        fork
            good_frame("readback overlap frame", "ci_64x48_a");
            begin
                #20_000;
                control_request = next_sequence();
                tb_payload_begin('h01, control_request, 1);
                tb_payload_u16(REG_ID);
                tb_send_command(0);
                wait_reply(control_request, 100_000, present);
            end
        join
        wait_readback_lines(frame_height);
        void'(tb_readback_check("readback image lines", image_request, 0, 0, frame_height));

        // Reply ahead of the lines, and the result and the register reply between them
        first_line = tb_readback_order(0);
        last_line = tb_readback_order(-1);
        control_order = tb_reply_order(control_request);
        result_order = tb_result_order(result_index);
        if (planted("readback")) control_order = last_line + 1;
        tb_report("readback transmit order",
                  (first_line >= 0 && tb_reply_order(image_request) >= 0
                   && tb_reply_order(image_request) < first_line
                   && control_order > first_line && control_order < last_line
                   && result_order > first_line && result_order < last_line) ? 1 : 0,
                  $sformatf("READBACK reply at %0d, lines %0d to %0d, %s %0d, result at %0d",
                            tb_reply_order(image_request), first_line, last_line,
                            "REG_READ reply at", control_order, result_order));
        tb_reply_flush();

        tb_readback_reference(frames_started - 1, frame_width, frame_height);
        tb_readback_clear();
        edge_request = readback_request(1, 1, frame_height - 1);
        expect_status("readback edge map reply", edge_request, 'h05, 0, 0);
        wait_readback_lines(frame_height - 1);
        void'(tb_readback_check("readback edge map lines", edge_request, 1,
                                planted("readback") ? 0 : 1, frame_height - 1));
        tb_readback_clear();
    endtask

    // Refinement. A 192x160 frame holds the whole part, so its refined pose is found and
    // must equal the model's. Then the memory domain is reset while a 64x48 frame
    // refines, which the SRAM pins show as the first read of a one-bit map, since no
    // other client reads those maps.
    task automatic refine_checks();
        longint map_reads_before;
        realtime start;
        bit seen;
        int record;

        if (tb_render_scene(scene_file("ci_part_192x160"), 3, 192, 160, "") == 0)
            tb_report("refined_part packet", 0, "cannot render the part scene");
        set_geometry(192, 160);
        good_frame("refined_part", "ci_part_192x160");
        record = tb_result_u8(result_next - 1, 28);
        tb_report("refined_part pose found",
                  ((tb_result_u16(result_next - 1, 18) & FLAG_FOUND) != 0
                   && record == (planted("refine") ? 'h03 : 'h07)) ? 1 : 0,
                  $sformatf("flags 0x%04x, pose 0 bits 0x%02x, x %0d y %0d (1/256 px), score %0d",
                            tb_result_u16(result_next - 1, 18), record,
                            tb_result_u32(result_next - 1, 36), tb_result_u32(result_next - 1, 40),
                            tb_result_u16(result_next - 1, 48)));

        set_geometry(64, 48);
        seen = 1'b0;
        fork
            expose_and_send("ci_64x48_a", frame_height, -1, 0, 1'b1, 19);
            begin
                wait (sensor.line == frame_height - 1);
                map_reads_before = sram.map_reads;
                start = $realtime;
                while (sram.map_reads == map_reads_before && $realtime - start < 3_000_000.0) #20;
                seen = sram.map_reads != map_reads_before;
                if (seen && !planted("refine")) begin
                    pll_unlock("mem", 1'b1);
                    #2000;
                    pll_unlock("mem", 1'b0);
                end
            end
        join
        tb_report("refine_mem_reset in refinement", seen ? 1 : 0,
                  seen ? $sformatf("mem PLL unlocked at the first one-bit map read, %0.1f us %s",
                                   ($realtime - start) / 1000.0, "after the last line began")
                       : "no one-bit map read within 3 ms of the last line");
        check_dropped_frame("refine_mem_reset dropped frame", FLAG_MEMORY_RESET);
        sensor.idle(200);
        good_frame("refine_mem_reset next frame", "ci_64x48_b");
    endtask

    // Checks of each mode, so that a check never reached still fails
    string planned_ci[] = '{
        "startup", "arp_reply", "arp_other_ip_ignored", "reg_read_reset_values", "reg_write_reply",
        "reg_write_readback", "register_access", "bad_opcode", "bad_version", "bad_length",
        "unmapped_write_refused", "unmapped_write_writes_nothing", "drop_bad_fcs",
        "drop_bad_ip_checksum", "drop_ip_options", "drop_fragment", "drop_other_port",
        "table_download", "table_point_out_of_range", "table_commit_bad_crc",
        "table_commit_bad_count", "table_commit_busy", "table_data_busy", "commit_pending_status",
        "table_valid", "table_slot_contents", "sensor_standby",
        "frame 64x48 a packet", "frame 64x48 a edge list", "frame 64x48 a maps",
        "frame 64x48 b packet", "frame 64x48 b edge list", "frame 64x48 b maps",
        "readback image reply", "readback_busy", "readback overlap frame packet",
        "readback overlap frame edge list", "readback overlap frame maps", "readback image lines",
        "readback transmit order", "readback edge map reply", "readback edge map lines",
        "drop short line", "recovery after short line packet",
        "recovery after short line edge list", "recovery after short line maps",
        "drop early frame end", "recovery after early frame end packet",
        "recovery after early frame end edge list", "recovery after early frame end maps",
        "drop extra lines", "recovery after extra lines packet",
        "recovery after extra lines edge list", "recovery after extra lines maps",
        "drop_count_register", "last_flags_register", "frame_count_register",
        "sensor_setup_replay", "frame 96x64 packet", "frame 96x64 edge list", "frame 96x64 maps",
        "no_exposure_flag packet", "no_exposure_flag edge list",
        "no_exposure_flag maps", "trigger_unstable code", "trigger_unstable packet",
        "trigger_unstable edge list", "trigger_unstable maps",
        "truncated_frame counts", "truncated_frame packet", "truncated_frame edge list",
        "truncated_frame maps", "deadline_recovery counts", "deadline_recovery packet",
        "deadline_recovery edge list", "deadline_recovery maps",
        "thresh_high_mid_frame running frame packet",
        "thresh_high_mid_frame running frame edge list",
        "thresh_high_mid_frame running frame maps", "thresh_high_mid_frame next frame packet",
        "thresh_high_mid_frame next frame edge list", "thresh_high_mid_frame next frame maps",
        "refined_part packet", "refined_part edge list", "refined_part maps",
        "refined_part pose found", "refine_mem_reset in refinement",
        "refine_mem_reset dropped frame", "refine_mem_reset next frame packet",
        "refine_mem_reset next frame edge list", "refine_mem_reset next frame maps",
        "encoder_register",
        "result_sequence",
        "pix_reset dropped frame", "pix_reset first frame packet",
        "pix_reset first frame edge list", "pix_reset first frame maps",
        "rx_reset queued command kept", "rx_reset packet in progress dropped",
        "rx_reset first packet", "rx_reset next command",
        "tx_reset packet cut", "tx_reset first command", "tx_reset next result packet",
        "tx_reset next result edge list", "tx_reset next result maps",
        "mem_reset dropped frame", "mem_reset commit restarted", "mem_reset first frame packet",
        "mem_reset first frame edge list", "mem_reset first frame maps",
        "table_select_mid_frame running frame packet",
        "table_select_mid_frame running frame edge list",
        "table_select_mid_frame running frame maps", "table_select_mid_frame next frame packet",
        "table_select_mid_frame next frame edge list", "table_select_mid_frame next frame maps",
        "sys_reset first command", "sys_reset register values", "sys_reset first frame packet",
        "sys_reset first frame edge list", "sys_reset first frame maps",
        "strobe_follows_exposure", "sram_protocol", "rgmii_integrity",
        "rgmii_corner setup", "rgmii_corner hold rising", "rgmii_corner hold falling"};

    string planned_interface[] = '{
        "commit_pending_without_frames", "readback_before_first_frame", "read_only_write_ignored",
        "register_write_bits", "reg_read_too_long", "unmapped_read_refused", "commands_in_flight",
        "table_data_range", "table_commit_slot_range", "readback_range",
        "run_cleared running frame packet", "run_cleared running frame edge list",
        "run_cleared running frame maps", "run_cleared frame not started",
        "results_cleared no packet", "run_restored packet", "run_restored edge list",
        "run_restored maps", "registers_mid_frame running frame counts",
        "registers_mid_frame running frame packet", "registers_mid_frame running frame edge list",
        "registers_mid_frame running frame maps", "registers_mid_frame next frame counts",
        "registers_mid_frame next frame packet", "registers_mid_frame next frame edge list",
        "registers_mid_frame next frame maps", "readback_newer_frame refused",
        "readback_newer_frame noise frame packet", "readback_newer_frame accepted",
        "readback_newer_frame lines", "readback_newer_frame next frame packet",
        "readback_newer_frame next frame edge list", "readback_newer_frame next frame maps",
        "trigger_slot packet", "trigger_slot edge list", "trigger_slot maps",
        "exposure_in_frame flag", "exposure_in_frame next frame packet",
        "exposure_in_frame next frame edge list", "exposure_in_frame next frame maps",
        "readback_memory_reset reply", "readback_memory_reset lines", "tx_reset queued reply"};

    string planned_smoke[] = '{
        "startup", "arp_reply", "arp_other_ip_ignored", "reg_read_reset_values", "reg_write_reply",
        "reg_write_readback", "register_access", "bad_opcode", "bad_version", "bad_length",
        "unmapped_write_refused", "unmapped_write_writes_nothing", "drop_bad_fcs",
        "drop_bad_ip_checksum", "drop_ip_options", "drop_fragment", "drop_other_port",
        "table_download", "frame 64x48 a packet", "frame 64x48 a edge list", "frame 64x48 a maps",
        "table_valid", "table_slot_contents", "frame 64x48 b packet", "frame 64x48 b edge list",
        "frame 64x48 b maps", "frame_count_register", "sram_protocol", "rgmii_integrity"};

    string planned_readback[] = '{
        "startup", "register_access", "table_download", "frame 64x48 a packet",
        "frame 64x48 a edge list", "frame 64x48 a maps", "readback image reply", "readback_busy",
        "readback overlap frame packet", "readback overlap frame edge list",
        "readback overlap frame maps", "readback image lines", "readback transmit order",
        "readback edge map reply", "readback edge map lines", "sram_protocol", "rgmii_integrity"};

    string planned_full[] = '{
        "startup", "frame 640x480 packet", "frame 640x480 edge list", "frame 640x480 maps",
        "register_access", "table_download", "sram_protocol", "rgmii_integrity"};

    // Watchdog in simulated time
    initial begin
        realtime limit_ms;
        limit_ms = 60.0;
        if ($value$plusargs("sim_limit_ms=%f", limit_ms)) ;
        #(limit_ms * 1.0e6);
        void'(tb_summary($sformatf("simulation time limit of %0.1f ms", limit_ms)));
        $finish;
    end

    initial begin
        if ($value$plusargs("mode=%s", mode)) ;
        if ($value$plusargs("model=%s", model_path)) ;
        if ($value$plusargs("out=%s", output_path)) ;
        if ($value$plusargs("corrupt=%s", corrupt)) ;
        if ($value$plusargs("plant=%s", plant)) ;
        table_path = {output_path, "/part.rtab"};
        if ($value$plusargs("table=%s", table_path)) ;
        full_scene = scene_file("full_640x480");
        if ($value$plusargs("scene=%s", full_scene)) ;
        tb_setup($sformatf("%m"), model_path, output_path, corrupt);
        tb_trace($test$plusargs("trace") ? 1 : 0);
        if (mode == "full") foreach (planned_full[i]) tb_plan(planned_full[i]);
        else if (mode == "smoke") foreach (planned_smoke[i]) tb_plan(planned_smoke[i]);
        else if (mode == "readback") foreach (planned_readback[i]) tb_plan(planned_readback[i]);
        else if (mode == "rates") plan_rates();
        else begin
            foreach (planned_ci[i]) tb_plan(planned_ci[i]);
            foreach (planned_interface[i]) tb_plan(planned_interface[i]);
        end
        table_points = tb_table_load(table_path);
        if (table_points <= 0) begin
            tb_report("table_download", 0, {"cannot read ", table_path});
            void'(tb_summary("no R-table"));
            $finish;
        end

        #1000;
        reset_n = 1'b1;
        wait_ready("startup");

        if (mode == "full") run_full();
        else if (mode == "smoke") run_smoke();
        else if (mode == "readback") run_readback();
        else if (mode == "rates") run_rates();
        else run_ci();

        sram_and_link_checks();
        void'(tb_summary("scenario ended early"));
        $finish;
    end

    task automatic sram_and_link_checks();
        tb_report("sram_protocol", (sram.errors == 0 && sram.reads > 0 && sram.writes > 0) ? 1 : 0,
                  sram.errors == 0 ? $sformatf("%0d reads, %0d writes, no violation", sram.reads,
                                               sram.writes)
                                   : $sformatf("%0d violations, first %s", sram.errors,
                                               sram.first_error));
        tb_receive_integrity("rgmii_integrity");
    endtask

    // Network, registers and table

    task automatic network_checks();
        int which, value;
        bit present;

        tb_send_arp_request(LOCAL_IP);
        #30_000;
        void'(tb_arp_check("arp_reply"));
        tb_send_arp_request(LOCAL_IP + 1);
        #30_000;
        value = tb_arp_count();
        tb_send_arp_request(LOCAL_IP);
        #30_000;
        tb_report("arp_other_ip_ignored", (value == 0 && tb_arp_count() == 1) ? 1 : 0,
                  $sformatf("%0d replies for another address, %0d for the own address after it",
                            value, tb_arp_count() - value));
        while (tb_arp_count() > 0) void'(tb_arp_check("arp_reply"));

        // Reset values
        which = next_sequence();
        tb_payload_begin('h01, which, 17);
        tb_expect_begin('h81, which, 17, 0);
        begin
            int addresses[17] = '{REG_ID, REG_VERSION, REG_CONTROL, REG_FRAME_WIDTH,
                                  REG_FRAME_HEIGHT, REG_THRESH_LOW, REG_THRESH_HIGH,
                                  REG_TABLE_SELECT, REG_DEADLINE, REG_DETECT, REG_LOCAL_MAC_HI,
                                  REG_LOCAL_MAC_LO, REG_LOCAL_IP, REG_LOCAL_PORT, REG_HOST_PORT,
                                  REG_TABLE_VALID, REG_SENSOR_ADDR};
            int values[17] = '{'h47485431, 'h00010000, 'h3, 640, 480, 1200, 2400, 0, 122400,
                               130, 'h0200, 'h47485401, 'hC0A80132, 18248, 18249, 0, 'h48};
            for (int i = 0; i < 17; i++) begin
                tb_payload_u16(addresses[i]);
                tb_expect_u16(addresses[i]);
                tb_expect_u32(values[i]);
            end
        end
        tb_send_command(0);
        wait_reply(which, 100_000, present);
        void'(tb_expect_check("reg_read_reset_values", which));

        // Writes in one packet, then read back
        which = next_sequence();
        tb_payload_begin('h02, which, 4);
        tb_payload_u16(REG_SETUP);
        tb_payload_u32(setup_list[0]);
        tb_payload_u16(REG_SETUP + 4);
        tb_payload_u32(setup_list[1]);
        tb_payload_u16(REG_SETUP_COUNT);
        tb_payload_u32(2);
        tb_payload_u16(REG_DETECT);
        tb_payload_u32(150);
        tb_send_command(0);
        expect_status("reg_write_reply", which, 'h02, 4, 0);
        which = next_sequence();
        tb_payload_begin('h01, which, 4);
        tb_expect_begin('h81, which, 4, 0);
        foreach (setup_list[i]) begin
            tb_payload_u16(REG_SETUP + 4 * i);
            tb_expect_u16(REG_SETUP + 4 * i);
            tb_expect_u32(setup_list[i]);
        end
        tb_payload_u16(REG_SETUP_COUNT);
        tb_expect_u16(REG_SETUP_COUNT);
        tb_expect_u32(2);
        tb_payload_u16(REG_DETECT);
        tb_expect_u16(REG_DETECT);
        tb_expect_u32(150);
        tb_send_command(0);
        wait_reply(which, 100_000, present);
        void'(tb_expect_check("reg_write_readback", which));
        reg_write(REG_DETECT, detect_threshold);
        set_result_target();

        // Refused commands
        which = next_sequence();
        tb_payload_begin('h7E, which, 0);
        tb_send_command(0);
        expect_status("bad_opcode", which, 'h7E, 0, 1);
        which = next_sequence();
        tb_payload_begin('h01, which, 1);
        tb_payload_u16(REG_ID);
        tb_payload_set_version(2);
        tb_send_command(0);
        expect_status("bad_version", which, 'h01, 1, 1);
        which = next_sequence();
        tb_payload_begin('h01, which, 3);
        tb_payload_u16(REG_ID);
        tb_payload_u16(REG_VERSION);
        tb_send_command(0);
        expect_status("bad_length", which, 'h01, 3, 2);
        which = next_sequence();
        tb_payload_begin('h02, which, 2);
        tb_payload_u16(REG_THRESH_LOW);
        tb_payload_u32(1100);
        tb_payload_u16('h002C);
        tb_payload_u32(1);
        tb_send_command(0);
        expect_status("unmapped_write_refused", which, 'h02, 2, 3);
        reg_expect("unmapped_write_writes_nothing", REG_THRESH_LOW, 1200);

        // Frames that must be dropped without a reply
        begin
            int faults[5] = '{FAULT_FCS, FAULT_IP_CHECKSUM, FAULT_IP_OPTIONS, FAULT_FRAGMENT,
                              FAULT_PORT};
            string names[5] = '{"drop_bad_fcs", "drop_bad_ip_checksum", "drop_ip_options",
                                "drop_fragment", "drop_other_port"};
            for (int i = 0; i < 5; i++) begin
                which = next_sequence();
                tb_payload_begin('h01, which, 1);
                tb_payload_u16(REG_ID);
                tb_send_command(faults[i]);
                expect_silence(names[i], which, "REG_READ");
            end
        end
    endtask

    // Refusals, run while no commit is pending
    task automatic commit_checks();
        int which;
        which = next_sequence();
        tb_send_table_data(which, 384, 1);
        expect_status("table_point_out_of_range", which, 'h03, 1, 6);

        which = next_sequence();
        tb_payload_begin('h04, which, 0);
        tb_payload_u8(2);
        tb_payload_u8(0);
        tb_payload_u16(table_points);
        tb_payload_u32(tb_table_crc() ^ 1);
        tb_send_command(0);
        expect_status("table_commit_bad_crc", which, 'h04, 0, 4);

        which = next_sequence();
        tb_payload_begin('h04, which, 0);
        tb_payload_u8(2);
        tb_payload_u8(0);
        tb_payload_u16(table_points - 1);
        tb_payload_u32(tb_table_crc());
        tb_send_command(0);
        expect_status("table_commit_bad_count", which, 'h04, 0, 4);
    endtask

    // Geometry errors, each followed by a full frame

    task automatic geometry_checks();
        int value, writes_before;

        writes_before = camera_i2c.writes.size();
        expose_and_send("ci_64x48_a", frame_height, 10, frame_width - 4, 1'b1, 5);
        check_dropped_frame("drop short line", 0);
        reg_read(REG_LAST_FLAGS, value);
        tb_report("last_flags_register", (value & FLAG_DROPPED) ? 1 : 0,
                  $sformatf("LAST_FLAGS 0x%08x after a dropped frame", value));
        sensor.idle(200);

        // Setup replay follows the first dropped frame
        #3_000_000;
        begin
            int good;
            good = (camera_i2c.writes.size() >= writes_before + 2 &&
                    camera_i2c.writes[writes_before] == setup_list[0] &&
                    camera_i2c.writes[writes_before + 1] == setup_list[1] &&
                    camera_i2c.starts_after_nine > 0) ? 1 : 0;
            tb_report("sensor_setup_replay", good,
                      $sformatf("%0d writes after the drop (first 0x%08x), %0d starts after %s",
                                camera_i2c.writes.size() - writes_before,
                                camera_i2c.writes.size() > writes_before
                                    ? camera_i2c.writes[writes_before] : 0,
                                camera_i2c.starts_after_nine, "nine clocks"));
        end

        good_frame("recovery after short line", "ci_64x48_b");

        expose_and_send("ci_64x48_a", frame_height - 8, -1, 0, 1'b1, 6);
        check_dropped_frame("drop early frame end", 0);
        sensor.idle(200);
        good_frame("recovery after early frame end", "ci_64x48_a");

        expose_and_send("ci_64x48_b", frame_height + 3, -1, 0, 1'b1, 7);
        check_dropped_frame("drop extra lines", 0);
        sensor.idle(200);
        good_frame("recovery after extra lines", "ci_64x48_b");

        reg_expect("drop_count_register", REG_DROP_COUNT, drops_expected);
    endtask

    // The sensor starts in standby and needs the setup list before it runs PIXCLK. The
    // host only programs the list, so the writes must come from the retry timer.
    task automatic standby_checks();
        int status;
        bit in_standby;
        realtime start, limit;
        logic [31:0] expected[2];

        in_standby = camera_i2c.standby && sensor.clocks == 0;
        reg_read(REG_STATUS, status);
        network_checks();
        download_table("table_download", 0);

        limit = 2.0 * SETUP_RETRY_CYCLES * 11.111 + 2_000_000.0;
        start = $realtime;
        while (camera_i2c.standby && $realtime - start < limit) #10_000;

        expected = setup_list;
        if (planted("standby")) expected[1] = expected[1] + 1;
        if (!in_standby)
            tb_report("sensor_standby", 0,
                      "sensor was not in standby at reset (+sensor_standby=2)");
        else if (camera_i2c.standby)
            tb_report("sensor_standby", 0,
                      $sformatf("no setup list within %0.1f ms, %0d writes recorded", limit / 1.0e6,
                                camera_i2c.writes.size()));
        else
            tb_report("sensor_standby",
                      (status[0] == 1'b0 && camera_i2c.writes.size() == 2 &&
                       camera_i2c.writes[0] == expected[0] && camera_i2c.writes[1] == expected[1] &&
                       camera_i2c.starts_after_nine > 0) ? 1 : 0,
                      {$sformatf("STATUS 0x%08x in standby, writes 0x%08x 0x%08x ", status,
                                 camera_i2c.writes[0], camera_i2c.writes[1]),
                       $sformatf("(expected 0x%08x 0x%08x), PIXCLK on at %0.3f ms", expected[0],
                                 expected[1], camera_i2c.wake_time / 1.0e6)});
        sensor.running = 1'b1;
        sensor.idle(1000);
    endtask

    // Voting deadline. The noise scene has about three times the edges a line that the
    // lanes take, so they are far behind at the last pixel. A short DEADLINE truncates
    // the frame, and the default one after it votes every edge.
    task automatic deadline_checks();
        int found, voted, flags;
        bit present, good;

        if (tb_scene_noise(scene_file("ci_noise_96x64"), 96, 64, 7) == 0)
            tb_report("truncated_frame packet", 0, "cannot write the noise scene");
        reg_write(REG_DEADLINE, 2000);
        expose_and_send("ci_noise_96x64", frame_height, -1, 0, 1'b1, 13);
        wait_result(present);
        found = tb_result_u32(result_next, 20);
        voted = tb_result_u32(result_next, 24);
        flags = tb_result_u16(result_next, 18);
        good = present && voted < found && (flags & FLAG_TRUNCATED) != 0;
        if (planted("truncated")) good = present && voted == found;
        tb_report("truncated_frame counts", good ? 1 : 0,
                  $sformatf("DEADLINE 2000: found %0d, voted %0d, flags 0x%04x", found, voted,
                            flags));
        check_good_frame("truncated_frame", "ci_noise_96x64", 0, planted("truncated") ? found : -1);
        sensor.idle(200);

        reg_write(REG_DEADLINE, 122400);
        expose_and_send("ci_noise_96x64", frame_height, -1, 0, 1'b1, 14);
        wait_result(present);
        found = tb_result_u32(result_next, 20);
        voted = tb_result_u32(result_next, 24);
        flags = tb_result_u16(result_next, 18);
        good = present && voted == found && (flags & FLAG_TRUNCATED) == 0;
        if (planted("recovery")) good = present && voted < found;
        tb_report("deadline_recovery counts", good ? 1 : 0,
                  $sformatf("DEADLINE 122400: found %0d, voted %0d, flags 0x%04x", found, voted,
                            flags));
        check_good_frame("deadline_recovery", "ci_noise_96x64", 0,
                         planted("recovery") ? voted - 1 : -1);
        sensor.idle(200);
    endtask

    // THRESH_HIGH written in line 16: the running frame keeps 2400, the next one uses 3000
    task automatic thresh_mid_frame_checks();
        int line_at_write, old_found;
        string name;

        name = "thresh_high_mid_frame running frame";
        fork
            expose_and_send("ci_96x64", frame_height, -1, 0, 1'b1, 16);
            begin
                wait (sensor.line == 16);
                reg_write(REG_THRESH_HIGH, 3000);
                line_at_write = sensor.line;
            end
        join
        if (line_at_write < 0)
            tb_report({name, " edge list"}, 0, "THRESH_HIGH write answered after the frame ended");
        if (planted("thresh")) thresh_high = 3000;
        check_good_frame(name, "ci_96x64", 0);
        old_found = tb_golden_found();
        thresh_high = planted("thresh") ? 2400 : 3000;
        sensor.idle(200);

        name = "thresh_high_mid_frame next frame";
        good_frame(name, "ci_96x64");
        if (tb_golden_found() == old_found)
            tb_report({name, " edge list"}, 0,
                      $sformatf("%0d edges at both thresholds, the scene cannot tell them apart",
                                old_found));
        reg_write(REG_THRESH_HIGH, 2400);
        thresh_high = 2400;
    endtask

    // TABLE_SELECT written in line 20: the running frame keeps slot 1, the next one uses
    // slot 2, which holds the first half of the table
    task automatic table_select_checks();
        int which, half_points, half_crc, line_at_write;
        string full_table, half_table, name;

        full_table = table_path;
        half_table = {output_path, "/part_half.rtab"};
        half_points = table_points / 2;
        half_crc = tb_table_prefix(half_table, half_points);
        which = next_sequence();
        tb_payload_begin('h04, which, 0);
        tb_payload_u8(2);
        tb_payload_u8(0);
        tb_payload_u16(half_points);
        tb_payload_u32(half_crc);
        tb_send_command(0);
        expect_status("table_download", which, 'h04, 0, 0);

        name = "table_select_mid_frame running frame";
        fork
            expose_and_send("ci_64x48_b", frame_height, -1, 0, 1'b1, 17);
            begin
                wait (sensor.line == 20);
                reg_write(REG_TABLE_SELECT, 2);
                line_at_write = sensor.line;
            end
        join
        if (line_at_write < 0)
            tb_report({name, " packet"}, 0, "TABLE_SELECT write answered after the frame ended");
        if (planted("select")) begin
            table_slot = 2;
            table_path = half_table;
        end
        check_good_frame(name, "ci_64x48_b", 0);
        table_slot = planted("select") ? 1 : 2;
        table_path = planted("select") ? full_table : half_table;
        sensor.idle(200);

        good_frame("table_select_mid_frame next frame", "ci_64x48_b");
        table_slot = 1;
        table_path = full_table;
        reg_write(REG_TABLE_SELECT, 1);
    endtask

    // Receive capture at the corners of the RGMII budget that bound setup and hold, each
    // figure at its own end. The cell models have no aperture, so the IDDRX1F setup time
    // is added to the data path at the setup corner and its hold time to the clock path
    // at the hold corners. Two register reads a corner, every value checked.
    task automatic rgmii_corner_checks();
        string names[3] = '{"rgmii_corner setup", "rgmii_corner hold rising",
                            "rgmii_corner hold falling"};
        realtime skews[3] = '{0.6, -0.6, -0.6};
        realtime clock_delays[3] = '{2.0, 3.0 + 0.197, 3.0 + 0.197};
        realtime data_delays[3] = '{1.0 + 0.305, 0.4, 0.4};
        realtime high_times[3] = '{4.0, 3.6, 4.4};
        int addresses[12] = '{REG_ID, REG_VERSION, REG_LOCAL_MAC_HI, REG_LOCAL_MAC_LO,
                              REG_LOCAL_IP, REG_LOCAL_PORT, REG_HOST_MAC_HI, REG_HOST_MAC_LO,
                              REG_HOST_IP, REG_HOST_PORT, REG_DETECT, REG_SENSOR_ADDR};
        int values[12] = '{'h47485431, 'h00010000, 'h0200, 'h47485401, LOCAL_IP, 18248, 0, 0,
                           0, RESULT_PORT, 0, 'h48};
        longint host_mac;

        host_mac = tb_host_mac();
        values[6] = int'(host_mac >> 32);
        values[7] = int'(host_mac);
        values[8] = tb_host_ip();
        values[10] = detect_threshold;

        for (int k = 0; k < 3; k++) begin
            phy_rx.skew = skews[k];
            phy_rx.clock_delay = clock_delays[k];
            phy_rx.data_delay = data_delays[k];
            phy_rx.high_time = high_times[k];

            // Planted: the hold corners' clock 0.25 ns past the budget, which both must catch
            if (planted("rgmii") && k > 0) phy_rx.clock_delay += 0.25;
            #2000;

            for (int pass = 0; pass < 2; pass++) begin
                int which;
                bit present;
                which = next_sequence();
                tb_payload_begin('h01, which, 12);
                tb_expect_begin('h81, which, 12, 0);
                for (int i = 0; i < 12; i++) begin
                    int j;
                    j = pass == 0 ? i : 11 - i;
                    tb_payload_u16(addresses[j]);
                    tb_expect_u16(addresses[j]);
                    tb_expect_u32(values[j]);
                end
                tb_send_command(0);
                wait_reply(which, 100_000, present);
                void'(tb_expect_check(names[k], which));
            end
        end

        phy_rx.skew = 0.0;
        phy_rx.clock_delay = 2.0;
        phy_rx.data_delay = 0.0;
        phy_rx.high_time = 4.0;
        #2000;
        tb_reply_flush();
    endtask

    // LOCAL_MAC changed while frames arrive. LOCAL_MAC_HI alone must change nothing.
    // The LOCAL_MAC_LO write is followed back to back by a long frame to the old
    // address, in which the write lands, then by a frame to the new address and one
    // to the old one. The first two are answered and the third is not.
    task automatic local_mac_checks();
        longint old_mac, new_mac;
        int write, during, behind, stale, value_high, value_low;
        longint sent_before;
        realtime limit, reply_at;
        bit present, answered, overlapped;
        string names[7] = '{"local_mac_change high alone", "local_mac_change write reply",
                            "local_mac_change frame in progress", "local_mac_change next frame",
                            "local_mac_change old address dropped", "local_mac_change registers",
                            "local_mac_change restored"};
        foreach (names[i]) tb_plan(names[i]);
        old_mac = 48'h0200_4748_5401;
        new_mac = 48'h0210_5A6B_7C8D;

        reg_write(REG_LOCAL_MAC_HI, 'h0210);
        control_read(answered);
        tb_report(names[0], answered ? 1 : 0,
                  answered ? "old address answered after LOCAL_MAC_HI alone"
                           : "old address not answered after LOCAL_MAC_HI alone");

        // Replies to the write and everything after it leave from the new address
        tb_set_locator_mac(new_mac);
        sent_before = phy_rx.frames_sent;
        write = next_sequence();
        tb_payload_begin('h02, write, 1);
        tb_payload_u16(REG_LOCAL_MAC_LO);
        tb_payload_u32('h5A6B7C8D);
        tb_send_command_to(old_mac, 0);
        during = next_sequence();
        tb_payload_begin('h01, during, 100);
        for (int i = 0; i < 100; i++) tb_payload_u16(REG_ID);
        tb_send_command_to(old_mac, 0);
        behind = next_sequence();
        tb_payload_begin('h01, behind, 1);
        tb_payload_u16(REG_VERSION);
        tb_send_command_to(new_mac, 0);
        stale = next_sequence();
        tb_payload_begin('h01, stale, 1);
        tb_payload_u16(REG_VERSION);
        tb_send_command_to(old_mac, 0);

        // The write's reply leaves after the write, so the long frame must still be
        // arriving when the reply starts
        wait (phy_rx.frames_sent == sent_before + 1);
        limit = $realtime + 100_000;
        while (!phy_tx.in_frame && $realtime < limit) #8;
        reply_at = ($realtime - limit + 100_000) / 1000.0;
        overlapped = phy_tx.in_frame && phy_rx.sending && phy_rx.frames_sent == sent_before + 1;
        expect_status(names[1], write, 'h02, 1, 0);
        wait_reply(during, 100_000, present);
        tb_expect_begin('h81, during, 100, 0);
        for (int i = 0; i < 100; i++) begin
            tb_expect_u16(REG_ID);
            tb_expect_u32('h47485431);
        end
        if (overlapped)
            void'(tb_expect_check(names[2], during));
        else
            tb_report(names[2], 0, $sformatf("write reply %0.2f us after its packet, not inside the next frame",
                                             reply_at));
        wait_reply(behind, 100_000, present);
        tb_expect_begin('h81, behind, 1, 0);
        tb_expect_u16(REG_VERSION);
        tb_expect_u32('h00010000);
        void'(tb_expect_check(names[3], behind));
        wait_reply(stale, 50_000, present);
        control_read(answered);
        tb_report(names[4], (!present && answered) ? 1 : 0,
                  present ? "frame to the old address answered after the change"
                          : answered ? "old address dropped, new address answered"
                                     : "new address not answered either");

        reg_read(REG_LOCAL_MAC_HI, value_high);
        reg_read(REG_LOCAL_MAC_LO, value_low);
        tb_report(names[5], (value_high == 'h0210 && value_low == 'h5A6B7C8D) ? 1 : 0,
                  $sformatf("LOCAL_MAC_HI 0x%08x, LOCAL_MAC_LO 0x%08x", value_high, value_low));

        // Both halves back in one packet, answered from the old address
        tb_set_locator_mac(old_mac);
        write = next_sequence();
        tb_payload_begin('h02, write, 2);
        tb_payload_u16(REG_LOCAL_MAC_HI);
        tb_payload_u32('h0200);
        tb_payload_u16(REG_LOCAL_MAC_LO);
        tb_payload_u32('h47485401);
        tb_send_command_to(new_mac, 0);
        expect_status("register_access", write, 'h02, 2, 0);
        control_read(answered);
        tb_report(names[6], answered ? 1 : 0,
                  answered ? "old address answered again" : "old address not answered");
    endtask

    task automatic run_ci();
        int value;

        standby_checks();
        interface_early_checks();

        set_geometry(64, 48);
        reg_write(REG_CONTROL, 'h3);
        good_frame("frame 64x48 a", "ci_64x48_a");
        reg_read(REG_TABLE_VALID, value);
        tb_report("table_valid", value == 1 ? 1 : 0, $sformatf("TABLE_VALID 0x%08x", value));
        check_table_slot("table_slot_contents", 0);
        commit_checks();
        interface_range_checks();
        rgmii_corner_checks();

        // Stall in blanking, then a frame after a full line of PIXCLK
        sensor.running = 1'b0;
        #200_000;
        sensor.running = 1'b1;
        sensor.idle(1000);
        good_frame("frame 64x48 b", "ci_64x48_b");

        readback_checks();
        geometry_checks();

        set_geometry(96, 64);
        good_frame("frame 96x64", "ci_96x64");

        // No exposure: the previous latch and the flag
        expose_and_send("ci_96x64", frame_height, -1, 0, 1'b0, 0);
        check_good_frame("no_exposure_flag", "ci_96x64", FLAG_NO_EXPOSURE);
        sensor.idle(200);

        // Trigger code changes 20 ns after the EXPOSURE edge, inside the sampling window
        if (tb_scene_load(scene_file("ci_96x64")) == 0) tb_report("scene ci_96x64", 0, "missing");
        trig = 5'h0F;
        #2000;
        latched_encoder = encoder_count;
        fork
            sensor.expose(3000);
            #20 trig = 5'h10;
        join
        #2000;
        sensor.send_frame(frame_width, frame_height, -1, 0, hblank);
        frames_started++;
        begin
            bit present;
            wait_result(present);
            latched_trigger = tb_result_u8(result_next, 16);
            tb_report("trigger_unstable code", (present && (latched_trigger == 'h0F ||
                      latched_trigger == 'h10)) ? 1 : 0,
                      $sformatf("latched code 0x%02x, driven 0x0f then 0x10", latched_trigger));
            check_good_frame("trigger_unstable", "ci_96x64", FLAG_TRIGGER_UNSTABLE);
        end
        sensor.idle(200);

        deadline_checks();
        thresh_mid_frame_checks();
        refine_checks();
        local_mac_checks();

        reg_expect("encoder_register", REG_ENCODER, encoder_count);
        reg_expect("frame_count_register", REG_FRAME_COUNT, frames_started);
        begin
            int bad;
            bad = 0;
            for (int i = 0; i < result_next; i++)
                if (tb_result_u32(i, 8) != i) bad++;
            tb_report("result_sequence", (bad == 0 && tb_result_count() == frames_started) ? 1 : 0,
                      $sformatf("%0d results for %0d frames, %0d out of sequence",
                                tb_result_count(), frames_started, bad));
        end

        reset_checks();
        command_burst_checks();
        accumulator_reset_checks();

        run_results_checks();
        frame_register_checks();
        readback_newer_frame_checks();
        trigger_slot_checks();
        exposure_in_frame_checks();
        readback_memory_reset_checks();
        tx_reset_queued_checks();
        short_blanking_checks();
        result_burst_checks();

        tb_report("strobe_follows_exposure",
                  (strobe_errors == 0 && strobe_pulses == exposure_pulses) ? 1 : 0,
                  $sformatf("%0d exposures, %0d strobes, %0d errors %s", exposure_pulses,
                            strobe_pulses, strobe_errors, strobe_error));
    endtask

    // Domain resets in mid-traffic

    // The PLL models drop LOCK while unlock_request is high. The make file finds the
    // ght_clocks instance in ght_top and defines TB_CLOCKS, so that a renamed instance
    // fails these checks instead of the whole build.
    task automatic pll_unlock(input string domain, input logic value);
`ifdef TB_CLOCKS
        if (domain == "tx") `TB_CLOCKS.pll_tx.unlock_request = value;
        else `TB_CLOCKS.pll_mem.unlock_request = value;
`else
        tb_report({domain, "_reset pll"}, 0, "no ght_clocks instance in ght_top to unlock");
`endif
    endtask

    task automatic reset_checks();
        int which, value;
        bit present;

        set_geometry(64, 48);

        // pix: PIXCLK stops in the middle of a frame
        fork
            expose_and_send("ci_64x48_a", frame_height, -1, 0, 1'b1, 9);
            begin
                wait (sensor.line == 20);
                sensor.running = 1'b0;
                #200_000;
                sensor.abort = 1'b1;
                sensor.running = 1'b1;
            end
        join
        sensor.idle(800);
        send_without_exposure("ci_64x48_b");
        check_dropped_frame("pix_reset dropped frame", 0, 1);
        check_good_frame("pix_reset first frame", "ci_64x48_b", FLAG_NO_EXPOSURE);
        sensor.idle(200);

        // rx: RXC stops while a packet arrives, one command already queued
        begin
            int first, lost, after;
            bit answered;
            longint sent_before;
            sent_before = phy_rx.frames_sent;
            first = next_sequence();
            tb_payload_begin('h01, first, 1);
            tb_payload_u16(REG_ID);
            tb_send_command(0);
            lost = next_sequence();
            tb_payload_begin('h01, lost, 100);
            for (int i = 0; i < 100; i++) tb_payload_u16(REG_ID);
            tb_send_command(0);
            wait (phy_rx.frames_sent == sent_before + 1 && phy_rx.sending);
            #400;
            phy_rx.running = 1'b0;
            #20_000;
            after = next_sequence();
            tb_payload_begin('h01, after, 1);
            tb_payload_u16(REG_VERSION);
            tb_send_command(0);
            phy_rx.running = 1'b1;
            wait_reply(first, 100_000, present);
            tb_expect_begin('h81, first, 1, 0);
            tb_expect_u16(REG_ID);
            tb_expect_u32('h47485431);
            void'(tb_expect_check("rx_reset queued command kept", first));
            wait_reply(after, 100_000, present);
            control_read(answered);
            if (present) begin
                tb_expect_begin('h81, after, 1, 0);
                tb_expect_u16(REG_VERSION);
                tb_expect_u32('h00010000);
                void'(tb_expect_check("rx_reset first packet", after));
            end else begin
                tb_report("rx_reset first packet", answered ? 1 : 0,
                          answered ? "refused while the domain left reset, next one answered"
                                   : "no reply, and the next command was not answered either");
            end
            tb_report("rx_reset packet in progress dropped",
                      (!tb_reply_present(lost) && answered) ? 1 : 0,
                      tb_reply_present(lost) ? "cut packet was answered"
                                             : answered ? "no reply, next command answered"
                                                        : "no reply, but the locator is silent");
            tb_report("rx_reset next command", answered ? 1 : 0,
                      answered ? "REG_READ of ID answered" : "REG_READ of ID not answered");
        end

        // tx: transmit PLL loses lock while a reply is on the wire
        begin
            int big, cut_before;
            big = next_sequence();
            tb_payload_begin('h01, big, 200);
            for (int i = 0; i < 200; i++) tb_payload_u16(REG_DEADLINE);
            tb_send_command(0);
            fork
                begin : wait_frame
                    wait (phy_tx.in_frame);
                end
                begin
                    #200_000;
                end
            join_any
            disable fork;
            cut_before = tb_bad_frames_allowed();
            tb_allow_bad_frames(1);
            #300;
            pll_unlock("tx", 1'b1);
            #2000;
            pll_unlock("tx", 1'b0);
            #2000;
            tb_allow_bad_frames(0);
            tb_report("tx_reset packet cut",
                      (!tb_reply_present(big) && tb_bad_frames_allowed() > cut_before) ? 1 : 0,
                      tb_reply_present(big) ? "reply in progress was completed"
                      : tb_bad_frames_allowed() > cut_before
                          ? "reply in progress was cut on the wire"
                          : "no frame was on the wire to cut");
            which = next_sequence();
            tb_payload_begin('h01, which, 1);
            tb_payload_u16(REG_ID);
            tb_send_command(0);
            wait_reply(which, 100_000, present);
            tb_expect_begin('h81, which, 1, 0);
            tb_expect_u16(REG_ID);
            tb_expect_u32('h47485431);
            void'(tb_expect_check("tx_reset first command", which));
            good_frame("tx_reset next result", "ci_64x48_a");
        end

        // mem: memory PLL loses lock while a commit to slot 1 is copied at frame start
        reg_write(REG_TABLE_SELECT, 1);
        download_table("table_download", 1);
        reg_read(REG_STATUS, value);
        tb_report("commit_pending_status", (value & 32) ? 1 : 0,
                  $sformatf("STATUS 0x%08x with a commit pending", value));
        which = next_sequence();
        tb_payload_begin('h04, which, 0);
        tb_payload_u8(1);
        tb_payload_u8(0);
        tb_payload_u16(table_points);
        tb_payload_u32(tb_table_crc());
        tb_send_command(0);
        expect_status("table_commit_busy", which, 'h04, 0, 5);
        which = next_sequence();
        tb_send_table_data(which, 0, 1);
        expect_status("table_data_busy", which, 'h03, 1, 5);
        fork
            expose_and_send("ci_64x48_b", frame_height, -1, 0, 1'b1, 11);
            begin
                wait (sensor.line == 0 && sen_lv);
                #300;
                pll_unlock("mem", 1'b1);
                #2000;
                pll_unlock("mem", 1'b0);
            end
        join
        table_slot = 1;
        check_dropped_frame("mem_reset dropped frame", FLAG_MEMORY_RESET);
        reg_read(REG_TABLE_VALID, value);
        check_table_slot("mem_reset commit restarted", 1);
        if (value != 3)
            tb_report("mem_reset commit restarted", 0, $sformatf("TABLE_VALID 0x%08x", value));
        sensor.idle(200);
        good_frame("mem_reset first frame", "ci_64x48_a");

        table_select_checks();

        // sys: reset_n in the middle of a frame
        fork
            expose_and_send("ci_64x48_b", frame_height, -1, 0, 1'b1, 12);
            begin
                wait (sensor.line == 24);
                reset_n = 1'b0;
                // ENCODER restarts from its reset value of zero
                encoder_count = 0;
                #1000;
                which = next_sequence();
                tb_payload_begin('h01, which, 1);
                tb_payload_u16(REG_ID);
                tb_send_command(0);
                reset_n = 1'b1;
            end
        join
        tb_set_result_target(48'hFFFFFFFFFFFF, 32'hFFFFFFFF, 18249);
        wait_reply(which, 100_000, present);
        if (present) begin
            tb_expect_begin('h81, which, 1, 0);
            tb_expect_u16(REG_ID);
            tb_expect_u32('h47485431);
            void'(tb_expect_check("sys_reset first command", which));
        end else begin
            bit answered;
            control_read(answered);
            tb_report("sys_reset first command", answered ? 1 : 0,
                      answered ? "refused while the domain left reset, next one answered"
                               : "no reply, and the next command was not answered either");
        end
        begin
            int which_values;
            which_values = next_sequence();
            tb_payload_begin('h01, which_values, 5);
            tb_expect_begin('h81, which_values, 5, 0);
            begin
                int addresses[5] = '{REG_CONTROL, REG_FRAME_WIDTH, REG_HOST_IP, REG_TABLE_VALID,
                                     REG_FRAME_COUNT};
                int values[5] = '{3, 640, -1, 0, 0};
                for (int i = 0; i < 5; i++) begin
                    tb_payload_u16(addresses[i]);
                    tb_expect_u16(addresses[i]);
                    tb_expect_u32(values[i]);
                end
            end
            tb_send_command(0);
            wait_reply(which_values, 100_000, present);
            void'(tb_expect_check("sys_reset register values", which_values));
        end
        frames_started = 0;
        result_next = tb_result_count();
        table_slot = 0;
        set_result_target();
        set_geometry(64, 48);
        download_table("table_download", 0);
        sensor.idle(200);
        good_frame("sys_reset first frame", "ci_64x48_a");
    endtask

    // Interface meeting points and refusals

    // Burst index of held reply `held`, or a problem with its header
    function automatic string burst_reply_header(input int held, input int first,
                                                 input int opcode, input int count,
                                                 input int size, output int index);
        index = (tb_reply_held_field(held, 4, 2) - first) & 'hFFFF;
        if (index > 6)
            return $sformatf("reply to sequence %0d, outside the burst",
                             tb_reply_held_field(held, 4, 2));
        if (tb_reply_held_size(held) != size
            || tb_reply_held_field(held, 0, 4) != ('h47480100 | opcode)
            || tb_reply_held_field(held, 6, 2) != count || tb_reply_held_field(held, 8, 1) != 0)
            return $sformatf("reply to command %0d is %0d bytes, header %08x %08x %02x", index,
                             tb_reply_held_size(held), tb_reply_held_field(held, 0, 4),
                             tb_reply_held_field(held, 4, 4), tb_reply_held_field(held, 8, 1));
        return "";
    endfunction

    // SETUP entries from 2 on, read in one command
    task automatic setup_entries_read(input int count, output int values[]);
        int which;
        bit present;
        which = next_sequence();
        tb_payload_begin('h01, which, count);
        for (int i = 0; i < count; i++) tb_payload_u16(REG_SETUP + 4 * (2 + i));
        tb_send_command(0);
        wait_reply(which, 100_000, present);
        values = new[count];
        tb_expect_begin('h81, which, count, 0);
        for (int i = 0; i < count; i++) begin
            values[i] = tb_reply_u32(which, 11 + 6 * i);
            tb_expect_u16(REG_SETUP + 4 * (2 + i));
            tb_expect_u32(values[i]);
        end
        void'(tb_expect_check("register_access", which));
    endtask

    // Each command of the write burst sets two SETUP entries, so that an address and its
    // value can come from two commands
    localparam int BURST_PAIRS = 2;

    function automatic int burst_value(input int command, input int pair);
        return 'h5E70_0000 + 'h100 * (command + 1) + pair + 1;
    endfunction

    // Seven short commands back to back with the minimum gap. The receiver holds two, so
    // some of them arrive while both places are taken, and a place can free while one of
    // those arrives. Each must be answered at most once, in order and with its own
    // registers, and the first two always.
    task automatic command_burst_checks();
        int first, which, index, previous, low, high, encoder, last_encoder, dropped, entries;
        int earlier[], later[], wrong;
        bit answered[7];
        string seen, problem, header, registers;

        tb_plan("command_burst reads");
        tb_plan("command_burst writes");

        // REG_READs of ENCODER and VERSION, in turn in both orders, with the encoder
        // moving, so that a reply made of two commands shows
        tb_reply_flush();
        first = (sequence_number + 1) & 'hFFFF;
        for (int i = 0; i < 7; i++) begin
            which = next_sequence();
            tb_payload_begin('h01, which, 2);
            tb_payload_u16(i % 2 ? REG_VERSION : REG_ENCODER);
            tb_payload_u16(i % 2 ? REG_ENCODER : REG_VERSION);
            tb_send_command(0);
        end
        low = encoder_count;
        encoder_move(40);
        #20_000;
        high = encoder_count;

        answered = '{default: 1'b0};
        previous = -1;
        last_encoder = low;
        seen = "";
        problem = "";
        for (int held = 0; held < tb_reply_held(); held++) begin
            int encoder_at, version_at;
            header = burst_reply_header(held, first, 'h01 | 'h80, 2, 21, index);
            seen = {seen, $sformatf(" %0d", index)};
            if (header != "") begin
                if (problem == "") problem = header;
                continue;
            end
            if (index <= previous && problem == "")
                problem = $sformatf("reply to command %0d after the one to %0d", index, previous);
            encoder_at = index % 2 ? 15 : 9;
            version_at = index % 2 ? 9 : 15;
            encoder = tb_reply_held_field(held, encoder_at + 2, 4);
            seen = {seen, $sformatf(" (ENCODER %0d)", encoder)};
            if (problem == ""
                && (tb_reply_held_field(held, encoder_at, 2) != REG_ENCODER
                    || tb_reply_held_field(held, version_at, 2) != REG_VERSION))
                problem = $sformatf("reply to command %0d names 0x%04x then 0x%04x", index,
                                    tb_reply_held_field(held, 9, 2),
                                    tb_reply_held_field(held, 15, 2));
            else if (problem == "" && tb_reply_held_field(held, version_at + 2, 4) != 'h00010000)
                problem = $sformatf("reply to command %0d reads VERSION as 0x%08x", index,
                                    tb_reply_held_field(held, version_at + 2, 4));
            else if (problem == "" && (encoder < last_encoder || encoder > high))
                problem = $sformatf("reply to command %0d reads ENCODER %0d, %s %0d to %0d",
                                    index, encoder, "expected", last_encoder, high);
            answered[index] = 1'b1;
            if (index > previous) previous = index;
            if (encoder > last_encoder) last_encoder = encoder;
        end
        if (problem == "" && !(answered[0] && answered[1]))
            problem = "the first two commands were not both answered";
        dropped = 0;
        foreach (answered[i]) if (!answered[i]) dropped++;
        tb_report("command_burst reads", problem == "" ? 1 : 0,
                  $sformatf("sequences %0d to %0d, replies to%s, %0d dropped, ENCODER %0d to %0d%s",
                            first, (first + 6) & 'hFFFF, seen, dropped, low, high,
                            problem == "" ? string'("") : {": ", problem}));
        tb_reply_flush();

        // REG_WRITEs of SETUP entries from 2 on, each with its own values. A command that
        // got a place writes its values, and a dropped one writes nothing.
        entries = 7 * BURST_PAIRS;
        setup_entries_read(entries, earlier);
        first = (sequence_number + 1) & 'hFFFF;
        for (int i = 0; i < 7; i++) begin
            which = next_sequence();
            tb_payload_begin('h02, which, BURST_PAIRS);
            for (int j = 0; j < BURST_PAIRS; j++) begin
                tb_payload_u16(REG_SETUP + 4 * (2 + BURST_PAIRS * i + j));
                tb_payload_u32(burst_value(i, j));
            end
            tb_send_command(0);
        end
        #30_000;

        answered = '{default: 1'b0};
        previous = -1;
        seen = "";
        problem = "";
        for (int held = 0; held < tb_reply_held(); held++) begin
            header = burst_reply_header(held, first, 'h02 | 'h80, BURST_PAIRS, 9, index);
            seen = {seen, $sformatf(" %0d", index)};
            if (header != "") begin
                if (problem == "") problem = header;
                continue;
            end
            if (index <= previous && problem == "")
                problem = $sformatf("reply to command %0d after the one to %0d", index, previous);
            answered[index] = 1'b1;
            if (index > previous) previous = index;
        end
        tb_reply_flush();
        setup_entries_read(entries, later);
        wrong = 0;
        registers = "";
        for (int e = 0; e < entries; e++) begin
            int wanted;
            wanted = answered[e / BURST_PAIRS] ? burst_value(e / BURST_PAIRS, e % BURST_PAIRS)
                                               : earlier[e];
            if (later[e] != wanted) begin
                if (wrong == 0)
                    registers = $sformatf(", first SETUP[%0d] 0x%08x, expected 0x%08x (%s %0d)",
                                          2 + e, later[e], wanted,
                                          answered[e / BURST_PAIRS] ? string'("answered")
                                                                    : string'("dropped"),
                                          e / BURST_PAIRS);
                wrong++;
            end
        end
        if (problem == "" && !(answered[0] && answered[1]))
            problem = "the first two commands were not both answered";
        dropped = 0;
        foreach (answered[i]) if (!answered[i]) dropped++;
        tb_report("command_burst writes", (problem == "" && wrong == 0) ? 1 : 0,
                  $sformatf("sequences %0d to %0d, replies to%s, %0d dropped, %s%s%s", first,
                            (first + 6) & 'hFFFF, seen, dropped,
                            $sformatf("%0d of SETUP 2 to %0d wrong", wrong, entries + 1),
                            registers, problem == "" ? string'("") : {": ", problem}));

        // SETUP entries back as they were
        which = next_sequence();
        tb_payload_begin('h02, which, entries);
        for (int e = 0; e < entries; e++) begin
            tb_payload_u16(REG_SETUP + 4 * (2 + e));
            tb_payload_u32(earlier[e]);
        end
        tb_send_command(0);
        expect_status("register_access", which, 'h02, entries, 0);
        tb_reply_flush();
    endtask

    // reset_n low behind a frame, while it votes or while its peaks are searched, then
    // the first frame after the reset against the model
    task automatic sys_reset_behind_frame(input string name, input string scene,
                                          input string next_scene, input bit in_search,
                                          input int next_slot);
        string names[5] = '{{name, " placed"}, {name, " restart"}, {name, " first frame packet"},
                            {name, " first frame edge list"}, {name, " first frame maps"}};
        longint list_reads_before, map_reads_before, list_reads;
        realtime last_pixel, reset_at;
        int found;
        bit placed;

        foreach (names[i]) tb_plan(names[i]);
        void'(tb_golden({name, " frame behind"}, scene_file(scene), table_path, 0, 0, 0, 0, 0,
                        0, detect_threshold, thresh_low, thresh_high));
        found = tb_golden_found();
        list_reads_before = sram.list_reads;
        map_reads_before = sram.map_reads;
        expose_and_send(scene, frame_height, -1, 0, 1'b1, 27);
        last_pixel = sensor.last_pixel_time;

        // The edge reader reads each edge from the list as it hands it out, so voting goes
        // on while fewer than the frame's edges have been read. The search starts once the
        // whole list has been read, and refinement, with its map reads, after it.
        if (!in_search) begin
            if (last_pixel + 10_000.0 > $realtime) #(last_pixel + 10_000.0 - $realtime);
        end else begin
            while ($realtime - sram.last_list_read_time < 20_000.0
                   && $realtime - last_pixel < 2_000_000.0)
                #1000;
            #60_000;
        end
        reset_at = $realtime;
        list_reads = sram.list_reads - list_reads_before;
        if (!in_search) placed = found > 0 && list_reads > 0 && list_reads < found;
        else placed = found > 0 && list_reads >= found && sram.map_reads == map_reads_before
                      && reset_at - sram.last_list_read_time >= 70_000.0;
        tb_report(names[0], placed ? 1 : 0,
                  $sformatf("reset_n low %0.1f us after the last pixel, %0d of %0d edges read, %s",
                            (reset_at - last_pixel) / 1000.0, list_reads, found,
                            $sformatf("the last %0.1f us before, %0d map reads",
                                      (reset_at - sram.last_list_read_time) / 1000.0,
                                      sram.map_reads - map_reads_before)));

        reset_n = 1'b0;
        encoder_count = 0;
        #5000;
        reset_n = 1'b1;
        tb_set_result_target(48'hFFFFFFFFFFFF, 32'hFFFFFFFF, 18249);
        wait_ready(names[1]);

        // Everything again from reset values, with the table in another slot
        frames_started = 0;
        result_next = tb_result_count();
        set_result_target();
        set_geometry(64, 32);
        download_table("table_download", next_slot);
        reg_write(REG_TABLE_SELECT, next_slot);
        table_slot = next_slot;
        sensor.idle(200);
        good_frame({name, " first frame"}, next_scene);
    endtask

    // A sys reset must leave no votes in the accumulator, so the first frame after a reset
    // during voting, and after one during the peak search, equals the model on its own
    // edges. The 64x32 noise frames have about 540 edges each.
    task automatic accumulator_reset_checks();
        string noise_a, noise_b;
        int which, short_points, short_crc;

        noise_a = "ci_noise_64x32_a";
        noise_b = "ci_noise_64x32_b";
        if (tb_scene_noise(scene_file(noise_a), 64, 32, 21) == 0
            || tb_scene_noise(scene_file(noise_b), 64, 32, 22) == 0)
            tb_report("reset_in_voting placed", 0, "cannot write the noise scenes");
        set_geometry(64, 32);

        // 384 points in slot 2, so the frame votes long after its last pixel
        download_table("table_download", 2);
        reg_write(REG_TABLE_SELECT, 2);
        sensor.idle(200);
        sys_reset_behind_frame("reset_in_voting", noise_a, noise_b, 1'b0, 3);
        sensor.idle(200);

        // 128 points in slot 2, which the lanes vote as the lines arrive, then a reset in
        // the search. The frame after it uses slot 0, as before these cases.
        short_points = 128;
        short_crc = tb_table_prefix({output_path, "/part_128.rtab"}, short_points);
        which = next_sequence();
        tb_payload_begin('h04, which, 0);
        tb_payload_u8(2);
        tb_payload_u8(0);
        tb_payload_u16(short_points);
        tb_payload_u32(short_crc);
        tb_send_command(0);
        expect_status("table_download", which, 'h04, 0, 0);
        reg_write(REG_TABLE_SELECT, 2);
        sys_reset_behind_frame("reset_in_peak_search", noise_b, noise_a, 1'b1, 0);
        sensor.idle(200);

        set_geometry(64, 48);
    endtask

    // Before the first frame: the commit made in standby is still pending, a READBACK has
    // nothing to bind to, writes to read-only registers change nothing, a write keeps only
    // the register's bits, and a third command sent behind a long one is dropped
    task automatic interface_early_checks();
        int which, status, valid, first, second, third, order_first, order_second;
        bit present, answered, dropped;

        reg_read(REG_STATUS, status);
        reg_read(REG_TABLE_VALID, valid);
        tb_report("commit_pending_without_frames",
                  ((status & 32) != 0 && valid == (planted("early") ? 1 : 0)) ? 1 : 0,
                  $sformatf("STATUS 0x%08x, TABLE_VALID 0x%08x before the first frame", status,
                            valid));

        which = readback_request(0, 0, 1);
        expect_status("readback_before_first_frame", which, 'h05, 0, planted("early") ? 0 : 5);

        which = next_sequence();
        tb_payload_begin('h02, which, 3);
        tb_payload_u16(REG_ID);
        tb_payload_u32(0);
        tb_payload_u16(REG_DROP_COUNT);
        tb_payload_u32('h1234);
        tb_payload_u16(REG_STATUS);
        tb_payload_u32(0);
        tb_send_command(0);
        expect_status("read_only_write_ignored", which, 'h02, 3, 0);
        reg_read(REG_STATUS, status);
        which = next_sequence();
        tb_payload_begin('h01, which, 2);
        tb_payload_u16(REG_ID);
        tb_payload_u16(REG_DROP_COUNT);
        tb_send_command(0);
        wait_reply(which, 100_000, present);
        tb_expect_begin('h81, which, 2, 0);
        tb_expect_u16(REG_ID);
        tb_expect_u32('h47485431);
        tb_expect_u16(REG_DROP_COUNT);
        tb_expect_u32(planted("early") ? 'h1234 : 0);
        void'(tb_expect_check("read_only_write_ignored", which));
        if ((status & 32) == 0)
            tb_report("read_only_write_ignored", 0,
                      $sformatf("STATUS 0x%08x lost its commit-pending bit to a write", status));

        // TABLE_SELECT keeps bits 4:0 and FRAME_WIDTH bits 9:0
        which = next_sequence();
        tb_payload_begin('h02, which, 2);
        tb_payload_u16(REG_TABLE_SELECT);
        tb_payload_u32('hFFFF_FFF0);
        tb_payload_u16(REG_FRAME_WIDTH);
        tb_payload_u32('h1234_0040);
        tb_send_command(0);
        expect_status("register_write_bits", which, 'h02, 2, 0);
        which = next_sequence();
        tb_payload_begin('h01, which, 2);
        tb_payload_u16(REG_TABLE_SELECT);
        tb_payload_u16(REG_FRAME_WIDTH);
        tb_send_command(0);
        wait_reply(which, 100_000, present);
        tb_expect_begin('h81, which, 2, 0);
        tb_expect_u16(REG_TABLE_SELECT);
        tb_expect_u32(planted("early") ? 'hFFFF_FFF0 : 'h10);
        tb_expect_u16(REG_FRAME_WIDTH);
        tb_expect_u32('h40);
        void'(tb_expect_check("register_write_bits", which));
        reg_write(REG_TABLE_SELECT, 0);

        // A reply of 244 values would not fit one packet; an unaligned address is not mapped
        which = next_sequence();
        tb_payload_begin('h01, which, 244);
        for (int i = 0; i < 244; i++) tb_payload_u16(REG_ID);
        tb_send_command(0);
        expect_status("reg_read_too_long", which, 'h01, 244, planted("early") ? 0 : 2);
        which = next_sequence();
        tb_payload_begin('h01, which, 2);
        tb_payload_u16(REG_ID);
        tb_payload_u16('h0002);
        tb_send_command(0);
        expect_status("unmapped_read_refused", which, 'h01, 2, planted("early") ? 0 : 3);

        // Three commands back to back: the first takes about 40 us, so the third finds
        // both receive places taken
        first = next_sequence();
        tb_payload_begin('h01, first, 243);
        for (int i = 0; i < 243; i++) tb_payload_u16(REG_ID);
        tb_send_command(0);
        second = next_sequence();
        tb_payload_begin('h01, second, 1);
        tb_payload_u16(REG_VERSION);
        tb_send_command(0);
        third = next_sequence();
        tb_payload_begin('h01, third, 1);
        tb_payload_u16(REG_LOCAL_PORT);
        tb_send_command(0);
        wait_reply(second, 200_000, present);
        #50_000;
        order_first = tb_reply_order(first);
        order_second = tb_reply_order(second);
        dropped = !tb_reply_present(third);
        control_read(answered);
        if (planted("inflight")) dropped = !dropped;
        tb_report("commands_in_flight",
                  (order_first >= 0 && order_first < order_second && dropped && answered) ? 1 : 0,
                  $sformatf("replies at %0d and %0d, third command %s, next command %s",
                            order_first, order_second,
                            tb_reply_present(third) ? string'("answered") : string'("dropped"),
                            answered ? string'("answered") : string'("not answered")));
        tb_expect_begin('h81, first, 243, 0);
        for (int i = 0; i < 243; i++) begin
            tb_expect_u16(REG_ID);
            tb_expect_u32('h47485431);
        end
        void'(tb_expect_check("commands_in_flight", first));
        tb_expect_begin('h81, second, 1, 0);
        tb_expect_u16(REG_VERSION);
        tb_expect_u32('h00010000);
        void'(tb_expect_check("commands_in_flight", second));
        tb_reply_flush();
    endtask

    // Range refusals, run after a frame has completed and while no commit is pending
    task automatic interface_range_checks();
        int which, want;

        want = planted("ranges") ? 0 : 6;
        which = next_sequence();
        tb_payload_begin('h03, which, 1);
        tb_payload_u16(0);
        tb_payload_u16(480);
        tb_payload_u16(0);
        tb_payload_u16(0);
        tb_send_command(0);
        expect_status("table_data_range", which, 'h03, 1, want);
        which = next_sequence();
        tb_payload_begin('h03, which, 1);
        tb_payload_u16(1);
        tb_payload_u16(10);
        tb_payload_u16('h0800);
        tb_payload_u16(0);
        tb_send_command(0);
        expect_status("table_data_range", which, 'h03, 1, want);

        which = next_sequence();
        tb_payload_begin('h04, which, 0);
        tb_payload_u8(32);
        tb_payload_u8(0);
        tb_payload_u16(table_points);
        tb_payload_u32(tb_table_crc());
        tb_send_command(0);
        expect_status("table_commit_slot_range", which, 'h04, 0, want);

        which = readback_request(2, 0, 1);
        expect_status("readback_range", which, 'h05, 0, want);
        which = readback_request(0, 470, 11);
        expect_status("readback_range", which, 'h05, 0, want);
        which = readback_request(1, 0, 0);
        expect_status("readback_range", which, 'h05, 0, want);
    endtask

    // CONTROL.run cleared in line 20 lets that frame finish; a frame with run clear is
    // not numbered; a frame with results clear is numbered and formed, but sends nothing
    task automatic run_results_checks();
        int value, flags;
        bit seen;
        realtime start;

        fork
            expose_and_send("ci_64x48_a", frame_height, -1, 0, 1'b1, 21);
            begin
                wait (sensor.line == 20);
                reg_write(REG_CONTROL, 'h2);
            end
        join
        check_good_frame("run_cleared running frame", "ci_64x48_a",
                         planted("run") ? FLAG_NO_EXPOSURE : 0);
        sensor.idle(200);

        expose_and_send("ci_64x48_b", frame_height, -1, 0, 1'b1, 22);
        frames_started--;
        sensor.idle(200);
        reg_read(REG_FRAME_COUNT, value);
        tb_report("run_cleared frame not started",
                  value == frames_started + (planted("run") ? 1 : 0) ? 1 : 0,
                  $sformatf("FRAME_COUNT %0d after a frame with run clear, %0d frames started",
                            value, frames_started));

        // No exposure edge before this frame, so its flags (0x0008) show in LAST_FLAGS
        reg_write(REG_CONTROL, 'h1);
        send_without_exposure("ci_64x48_a");
        start = $realtime;
        seen = 1'b0;
        while (!seen && $realtime - start < 4_000_000.0) begin
            #50_000;
            reg_read(REG_LAST_FLAGS, flags);
            seen = (flags & FLAG_NO_EXPOSURE) != 0;
        end
        tb_report("results_cleared no packet",
                  (seen && tb_result_count() == result_next + (planted("run") ? 1 : 0)) ? 1 : 0,
                  $sformatf("LAST_FLAGS 0x%08x, result %s, %0d packets after %0d", flags,
                            seen ? string'("formed") : string'("not formed within 4 ms"),
                            tb_result_count(), result_next));
        reg_write(REG_CONTROL, 'h3);

        // The frame after it has the next number
        if (planted("run")) frames_started--;
        good_frame("run_restored", "ci_64x48_b");
        if (planted("run")) frames_started++;
    endtask

    // FRAME_WIDTH, FRAME_HEIGHT and DEADLINE written in line 20, then the first half of
    // the table committed into slot 0, which the running frame votes with. The running
    // frame keeps 64x48, the default deadline and the whole table; the next one, a noise
    // frame, has 96x64, DEADLINE 2000 and the half table, so it is truncated.
    task automatic frame_register_checks();
        int which, half_points, half_crc, line_at_write, found, voted, flags;
        string full_table, half_table, name;
        bit present, good;

        full_table = table_path;
        half_table = {output_path, "/part_half.rtab"};
        half_points = table_points / 2;
        half_crc = tb_table_prefix(half_table, half_points);
        if (tb_scene_noise(scene_file("ci_noise_96x64"), 96, 64, 7) == 0)
            tb_report("registers_mid_frame next frame packet", 0, "cannot write the noise scene");

        name = "registers_mid_frame running frame";
        line_at_write = -1;
        fork
            expose_and_send("ci_64x48_a", frame_height, -1, 0, 1'b1, 23);
            begin
                wait (sensor.line == 20);
                which = next_sequence();
                tb_payload_begin('h02, which, 3);
                tb_payload_u16(REG_FRAME_WIDTH);
                tb_payload_u32(96);
                tb_payload_u16(REG_FRAME_HEIGHT);
                tb_payload_u32(64);
                tb_payload_u16(REG_DEADLINE);
                tb_payload_u32(2000);
                tb_send_command(0);
                expect_status("register_access", which, 'h02, 3, 0);
                which = next_sequence();
                tb_payload_begin('h04, which, 0);
                tb_payload_u8(0);
                tb_payload_u8(0);
                tb_payload_u16(half_points);
                tb_payload_u32(half_crc);
                tb_send_command(0);
                expect_status("table_download", which, 'h04, 0, 0);
                line_at_write = sensor.line;
            end
        join
        if (line_at_write < 0)
            tb_report({name, " packet"}, 0, "writes answered after the frame ended");
        if (planted("midframe")) table_path = half_table;
        wait_result(present);
        found = tb_result_u32(result_next, 20);
        voted = tb_result_u32(result_next, 24);
        flags = tb_result_u16(result_next, 18);
        good = present && voted == found && (flags & FLAG_TRUNCATED) == 0;
        if (planted("midframe")) good = !good;
        tb_report({name, " counts"}, good ? 1 : 0,
                  $sformatf("found %0d, voted %0d, flags 0x%04x", found, voted, flags));
        check_good_frame(name, "ci_64x48_a", 0);
        sensor.idle(200);

        name = "registers_mid_frame next frame";
        frame_width = 96;
        frame_height = 64;
        table_path = planted("midframe") ? full_table : half_table;
        expose_and_send("ci_noise_96x64", frame_height, -1, 0, 1'b1, 24);
        wait_result(present);
        found = tb_result_u32(result_next, 20);
        voted = tb_result_u32(result_next, 24);
        flags = tb_result_u16(result_next, 18);
        good = present && voted < found && (flags & FLAG_TRUNCATED) != 0;
        if (planted("midframe")) good = !good;
        tb_report({name, " counts"}, good ? 1 : 0,
                  $sformatf("found %0d, voted %0d, flags 0x%04x", found, voted, flags));
        check_good_frame(name, "ci_noise_96x64", 0);
        sensor.idle(200);

        // Back to the default deadline, 64x48 and the whole table in slot 0
        reg_write(REG_DEADLINE, 122400);
        set_geometry(64, 48);
        which = next_sequence();
        tb_payload_begin('h04, which, 0);
        tb_payload_u8(0);
        tb_payload_u8(0);
        tb_payload_u16(table_points);
        tb_payload_u32(tb_table_crc());
        tb_send_command(0);
        expect_status("table_download", which, 'h04, 0, 0);
        table_path = full_table;
    endtask

    // A noise frame votes for about a millisecond after its last pixel, and the next
    // frame, of the last completed frame's parity, starts right behind it. A READBACK
    // in that frame's line 10 finds the last completed frame's buffers being rewritten
    // and is refused. Once the noise frame's result is out, its image can be read back.
    task automatic readback_newer_frame_checks();
        int refused, accepted, noise_frame, noise_encoder, noise_trigger, results_before;
        bit present;
        string noise;

        noise = "ci_noise_64x48";
        if (tb_scene_noise(scene_file(noise), 64, 48, 11) == 0)
            tb_report("readback_newer_frame refused", 0, "cannot write the noise scene");
        expose_and_send(noise, frame_height, -1, 0, 1'b1, 25);
        noise_frame = frames_started - 1;
        noise_encoder = latched_encoder;
        noise_trigger = latched_trigger;
        results_before = -1;
        fork
            expose_and_send("ci_64x48_b", frame_height, -1, 0, 1'b1, 26);
            begin
                wait (sensor.line == 10);
                results_before = tb_result_count();
                refused = readback_request(0, 0, 4);
                wait_reply(refused, 100_000, present);
            end
        join
        if (results_before != result_next)
            tb_report("readback_newer_frame refused", 0,
                      "the noise frame's result came before the READBACK, nothing to test");
        tb_expect_begin('h85, refused, 0, planted("newer") ? 0 : 5);
        void'(tb_expect_check("readback_newer_frame refused", refused));

        // The noise frame's result, then its image
        wait_result(present);
        if (tb_scene_load(scene_file(noise)) == 0) tb_report("scene ci_noise_64x48", 0, "missing");
        void'(tb_golden("readback_newer_frame noise frame", scene_file(noise), table_path,
                        tb_result_u32(result_next, 24), noise_frame, noise_encoder,
                        noise_trigger, table_slot, 0, detect_threshold, thresh_low, thresh_high));
        void'(tb_check_result_packet("readback_newer_frame noise frame packet", result_next));
        result_next++;
        tb_readback_reference(noise_frame, frame_width, frame_height);
        tb_readback_clear();
        accepted = readback_request(0, 0, 4);
        expect_status("readback_newer_frame accepted", accepted, 'h05, 0, 0);
        wait_readback_lines(4);
        void'(tb_readback_check("readback_newer_frame lines", accepted, 0,
                                planted("newer") ? 1 : 0, 4));
        tb_readback_clear();

        // The newer frame itself was stored whole, its image included
        check_good_frame("readback_newer_frame next frame", "ci_64x48_b", 0);
        sensor.idle(200);
    endtask

    // Table from the trigger code, with the code changed 60 ns before the EXPOSURE edge:
    // the latch keeps the code from before the edge (slot 2, the half table) and flags
    // the frame unstable. Slot 1 was cleared by the sys reset.
    task automatic trigger_slot_checks();
        int which, half_points, half_crc;
        string full_table, half_table;

        full_table = table_path;
        half_table = {output_path, "/part_half.rtab"};
        half_points = table_points / 2;
        half_crc = tb_table_prefix(half_table, half_points);
        which = next_sequence();
        tb_payload_begin('h04, which, 0);
        tb_payload_u8(2);
        tb_payload_u8(0);
        tb_payload_u16(half_points);
        tb_payload_u32(half_crc);
        tb_send_command(0);
        expect_status("table_download", which, 'h04, 0, 0);
        reg_write(REG_CONTROL, 'h7);

        if (tb_scene_load(scene_file("ci_64x48_a")) == 0) tb_report("scene ci_64x48_a", 0, "missing");
        encoder_move(5);
        trig = 5'd2;
        #2000;
        latched_encoder = encoder_count;
        trig = 5'd1;
        #60;
        sensor.expose(3000);
        #2000;
        sensor.send_frame(frame_width, frame_height, -1, 0, hblank);
        frames_started++;
        latched_trigger = planted("trigger") ? 1 : 2;
        table_slot = planted("trigger") ? 1 : 2;
        table_path = planted("trigger") ? full_table : half_table;
        check_good_frame("trigger_slot", "ci_64x48_a", FLAG_TRIGGER_UNSTABLE);
        sensor.idle(200);
        reg_write(REG_CONTROL, 'h3);
        table_slot = 0;
        table_path = full_table;
    endtask

    // An EXPOSURE edge 5 us into a frame belongs to the next frame: the frame it falls in
    // has the no-exposure flag and the previous latch, and the frame after it, with no
    // edge of its own, has the latch of that edge
    task automatic exposure_in_frame_checks();
        int previous_encoder, previous_trigger, edge_encoder, flags, encoder;
        bit present;
        string problem;

        previous_encoder = latched_encoder;
        previous_trigger = latched_trigger;
        edge_encoder = 0;
        if (tb_scene_load(scene_file("ci_64x48_b")) == 0) tb_report("scene ci_64x48_b", 0, "missing");
        fork
            sensor.send_frame(frame_width, frame_height, -1, 0, hblank);
            begin
                wait (sen_lv);
                #3000;
                encoder_move(4);
                trig = 5'd9;
                #2000;
                edge_encoder = encoder_count;
                sensor.expose(3000);
            end
        join
        frames_started++;
        wait_result(present);
        flags = tb_result_u16(result_next, 18);
        encoder = tb_result_u32(result_next, 12);
        problem = "";
        if (!present) problem = "no result packet";
        else if ((flags & FLAG_NO_EXPOSURE) == (planted("exposure") ? FLAG_NO_EXPOSURE : 0))
            problem = $sformatf("flags 0x%04x", flags);
        else if (encoder != previous_encoder || tb_result_u8(result_next, 16) != previous_trigger)
            problem = $sformatf("encoder %0d trigger %0d, expected the previous latch %0d and %0d",
                                encoder, tb_result_u8(result_next, 16), previous_encoder,
                                previous_trigger);
        tb_report("exposure_in_frame flag", problem == "" ? 1 : 0,
                  problem == "" ? $sformatf("flags 0x%04x, previous latch", flags) : problem);
        if (present) result_next++;
        sensor.idle(200);

        latched_encoder = planted("exposure") ? previous_encoder : edge_encoder;
        latched_trigger = planted("exposure") ? previous_trigger : 9;
        send_without_exposure("ci_64x48_a");
        check_good_frame("exposure_in_frame next frame", "ci_64x48_a", 0);
        sensor.idle(200);
    endtask

    // A memory reset while an image readback fetches its second line: the line is read
    // again and every line comes once and right
    task automatic readback_memory_reset_checks();
        int request;
        realtime start;

        tb_readback_reference(frames_started - 1, frame_width, frame_height);
        tb_readback_clear();
        request = readback_request(0, 0, 6);
        expect_status("readback_memory_reset reply", request, 'h05, 0, 0);
        start = $realtime;
        while (tb_readback_count() < 1 && $realtime - start < 1_000_000.0) #1000;
        #10_000;
        pll_unlock("mem", 1'b1);
        #2000;
        pll_unlock("mem", 1'b0);
        wait_readback_lines(6);
        void'(tb_readback_check("readback_memory_reset lines", request, 0,
                                planted("rbreset") ? 1 : 0, 6));
        tb_readback_clear();
    endtask

    // A tx reset while a long reply is on the wire: that reply is cut, and the reply to
    // the command received behind it, which had not begun, comes whole after the reset
    task automatic tx_reset_queued_checks();
        int cut, queued;
        bit present;

        cut = next_sequence();
        tb_payload_begin('h01, cut, 200);
        for (int i = 0; i < 200; i++) tb_payload_u16(REG_DEADLINE);
        tb_send_command(0);
        queued = next_sequence();
        tb_payload_begin('h01, queued, 1);
        tb_payload_u16(REG_ID);
        tb_send_command(0);
        fork
            begin : wait_frame
                wait (phy_tx.in_frame);
            end
            begin
                #200_000;
            end
        join_any
        disable fork;
        tb_allow_bad_frames(1);
        #300;
        pll_unlock("tx", 1'b1);
        #2000;
        pll_unlock("tx", 1'b0);
        #2000;
        tb_allow_bad_frames(0);
        wait_reply(queued, 100_000, present);
        if (tb_reply_present(cut) != (planted("txqueue") ? 1 : 0))
            tb_report("tx_reset queued reply", 0,
                      tb_reply_present(cut) ? string'("reply on the wire was completed")
                                            : string'("reply on the wire was cut"));
        tb_expect_begin('h81, queued, 1, 0);
        tb_expect_u16(REG_ID);
        tb_expect_u32('h47485431);
        void'(tb_expect_check("tx_reset queued reply", queued));
        tb_reply_flush();
    endtask

    // The first `points` staged points committed into `slot`, and written to `path` for
    // the model
    task automatic commit_table_prefix(input int slot, input int points, input string path);
        int which, crc;
        crc = tb_table_prefix(path, points);
        which = next_sequence();
        tb_payload_begin('h04, which, 0);
        tb_payload_u8(slot);
        tb_payload_u8(0);
        tb_payload_u16(points);
        tb_payload_u32(crc);
        tb_send_command(0);
        expect_status("table_download", which, 'h04, 0, 0);
    endtask

    // Words of a frame's image, edge map, bit maps and edge list whose last write is not
    // in (from, to]. The detail names each region with such words and where they lie.
    function automatic int frame_words_missing(input int frame, input int width,
                                               input int height, input int edges,
                                               input bit with_image, input realtime from,
                                               input realtime to, output string detail);
        string names[5] = '{"image", "edge map", "row map", "column map", "edge list"};
        int bases[5], strides[5], words[5], rows[5], missing[5], first[5], last[5];
        int odd, address, total;

        odd = frame & 1;
        bases = '{odd ? 'h1A000 : 'h00000, odd ? 'h47000 : 'h34000, odd ? 'h5E800 : 'h5A000,
                  (odd ? 'h5E800 : 'h5A000) + 'h21C0, odd ? 'h70000 : 'h68000};
        strides = '{214, 160, 18, 14, 1};
        words = '{(width + 2) / 3, width / 4, (width + 35) / 36, (height + 35) / 36, 1};
        rows = '{with_image ? height : 0, height, height, width, edges};
        total = 0;
        detail = "";
        for (int region = 0; region < 5; region++) begin
            missing[region] = 0;
            for (int row = 0; row < rows[region]; row++)
                for (int word = 0; word < words[region]; word++) begin
                    address = bases[region] + strides[region] * row + word;
                    if (!(sram.write_time[address] > from && sram.write_time[address] <= to)) begin
                        if (missing[region] == 0) first[region] = address - bases[region];
                        last[region] = address - bases[region];
                        missing[region]++;
                    end
                end
            total += missing[region];
            if (missing[region] > 0)
                detail = {detail, detail == "" ? string'("") : string'(", "),
                          $sformatf("%s %0d of %0d words (", names[region], missing[region],
                                    rows[region] * words[region]),
                          region == 3 ? $sformatf("x %0d to %0d)", first[region] / 14,
                                                  last[region] / 14)
                          : region == 4 ? $sformatf("entries %0d to %0d)", first[region],
                                                    last[region])
                          : $sformatf("line %0d word %0d to line %0d word %0d)",
                                      first[region] / strides[region],
                                      first[region] % strides[region],
                                      last[region] / strides[region],
                                      last[region] % strides[region])};
        end
        if (total == 0)
            detail = $sformatf("every word of %sedge map, bit maps and %0d edge list entries %s",
                               with_image ? string'("image, ") : string'(""), edges,
                               "written after the first pixel and before the result packet");
        else
            detail = {"not written between the first pixel and the result packet: ", detail};
        return total;
    endfunction

    // Two 92x31 frames with FV low for `gap` PIXCLK between them. The first one's result
    // must come from complete maps, or carry the dropped flag and all-zero poses. The
    // second one, with a long blanking behind it, is held to the same rule.
    task automatic short_blanking_pair(input string name, input int gap);
        string scenes[2] = '{"ci_part_92x31_a", "ci_part_92x31_b"};
        string result_checks[2], whole_checks[2];
        int encoders[2], triggers[2], numbers[2], flags[2], missing[2];
        int base, index, received, bad_pose;
        string words[2], problem;
        realtime first_pixel[2], start;

        result_checks[0] = {name, " first frame result"};
        whole_checks[0] = {name, " first frame stored whole"};
        result_checks[1] = {name, " second frame"};
        whole_checks[1] = result_checks[1];
        for (int k = 0; k < 2; k++) begin
            tb_plan(result_checks[k]);
            tb_plan(whole_checks[k]);
        end
        reg_read(REG_FRAME_COUNT, base);
        index = tb_result_count();

        // The first frame's exposure is before it and the second one's in its line 10
        encoder_move(int'($urandom_range(0, 12)) - 4);
        triggers[0] = int'($urandom_range(0, 31));
        trig = 5'(triggers[0]);
        #2000;
        encoders[0] = encoder_count;
        sensor.expose(3000);
        #2000;
        trig = ~trig;
        fork
            for (int k = 0; k < 2; k++) begin
                realtime pixel_time;
                if (tb_scene_load(scene_file(scenes[k])) == 0)
                    tb_report(result_checks[k], 0, {"scene ", scenes[k], " missing"});
                if (k > 0) sensor.idle(gap - 1);
                fork
                    sensor.send_frame_porches(92, 31, 40, 8, 8);
                    begin
                        wait (sen_lv);
                        pixel_time = $realtime;
                    end
                join
                first_pixel[k] = pixel_time;
            end
            begin
                wait (sensor.line == 10);
                encoder_move(3);
                triggers[1] = int'($urandom_range(0, 31));
                trig = 5'(triggers[1]);
                #2000;
                encoders[1] = encoder_count;
                sensor.expose(3000);
                #2000;
                trig = ~trig;
            end
        join
        frames_started += 2;
        latched_encoder = encoders[1];
        latched_trigger = triggers[1];

        // The words of a stored frame are taken as its result packet arrives
        received = 0;
        for (int k = 0; k < 2; k++) begin
            realtime result_time;
            start = $realtime;
            while (tb_result_count() <= index + k && $realtime - start < 4_000_000.0) #500;
            if (tb_result_count() <= index + k) break;
            received++;
            numbers[k] = tb_result_u32(index + k, 8);
            flags[k] = tb_result_u16(index + k, 18);
            result_time = planted("blanking") ? first_pixel[k] + 1000.0
                                              : tb_result_time(index + k);
            if ((flags[k] & FLAG_DROPPED) == 0)
                missing[k] = frame_words_missing(base + k, 92, 31, tb_result_u32(index + k, 20),
                                                 (flags[k] & (1 << 9)) == 0, first_pixel[k],
                                                 result_time, words[k]);
        end
        result_next = index + received;
        wait_sram_quiet();

        for (int k = 0; k < 2; k++) begin
            if (k >= received) begin
                tb_report(result_checks[k], 0,
                          $sformatf("no result packet for frame %0d within 4 ms", base + k));
                tb_report(whole_checks[k], 0, "no result packet");
                continue;
            end
            if (numbers[k] != base + k) begin
                tb_report(result_checks[k], 0, $sformatf("result %0d is frame %0d, expected %0d",
                                                         k, numbers[k], base + k));
                tb_report(whole_checks[k], 0, $sformatf("no result for frame %0d", base + k));
                continue;
            end

            // Dropped: the flag and all-zero poses
            if (flags[k] & FLAG_DROPPED) begin
                bad_pose = 0;
                for (int i = 28; i < 124; i++) if (tb_result_u8(index + k, i) != 0) bad_pose++;
                problem = "";
                if ((bad_pose != 0) != planted("blanking"))
                    problem = $sformatf(", %0d non-zero pose bytes", bad_pose);
                else if (flags[k] & FLAG_FOUND)
                    problem = ", found flag set";
                tb_report(result_checks[k], problem == "" ? 1 : 0,
                          $sformatf("frame %0d dropped, flags 0x%04x%s", numbers[k], flags[k],
                                    problem == "" ? string'(", poses zero") : problem));
                if (k == 0)
                    tb_report(whole_checks[k], problem == "" ? 1 : 0,
                              $sformatf("frame %0d dropped, flags 0x%04x%s", numbers[k],
                                        flags[k], problem == "" ? string'(", nothing to compare")
                                                                : problem));
                continue;
            end

            // Stored: its words in place before the result, and the model on its own scene
            tb_report(whole_checks[k], missing[k] == 0 ? 1 : 0,
                      $sformatf("frame %0d stored, flags 0x%04x, %s", numbers[k], flags[k],
                                words[k]));
            void'(tb_golden(result_checks[k], scene_file(scenes[k]), table_path,
                            tb_result_u32(index + k, 24), numbers[k], encoders[k], triggers[k],
                            table_slot, planted("blanking") ? FLAG_NO_EXPOSURE : 0,
                            detect_threshold, thresh_low, thresh_high));
            void'(tb_check_result_packet(result_checks[k], index + k));
            void'(tb_check_edge_list(whole_checks[k], numbers[k]));
            void'(tb_check_maps(whole_checks[k], numbers[k], 92, 31));
        end
    endtask

    // A frame followed closely by the next one, with a 60-point table in slot 3
    task automatic short_blanking_checks();
        string full_table, short_table;

        full_table = table_path;
        short_table = {output_path, "/part_60.rtab"};
        commit_table_prefix(3, 60, short_table);
        reg_write(REG_TABLE_SELECT, 3);
        table_slot = 3;
        table_path = short_table;
        if (tb_render_scene(scene_file("ci_part_92x31_a"), 111, 92, 31, "") == 0
            || tb_render_scene(scene_file("ci_part_92x31_b"), 112, 92, 31, "") == 0)
            tb_report("short_blanking first frame result", 0, "cannot render the 92x31 scenes");
        set_geometry(92, 31);
        sensor.idle(200);

        short_blanking_pair("short_blanking", 8);
        sensor.idle(200);
        short_blanking_pair("short_blanking_90", 90);
        sensor.idle(200);

        set_geometry(64, 48);
        reg_write(REG_TABLE_SELECT, 0);
        table_slot = 0;
        table_path = full_table;
    endtask

    // Twenty-four 16x16 frames 32 us apart, far more often than a peak search ends, so
    // that most are dropped at their start and their results are formed in bursts. Then
    // one frame after them. Every frame has exactly one result packet, in frame order.
    task automatic result_burst_checks();
        localparam int BURST = 24;
        string full_table, burst_table, noise, next_noise, missing, repeated;
        string checks[4] = '{"result_burst sequence", "result_burst next frame packet",
                             "result_burst next frame edge list", "result_burst next frame maps"};
        int base, first, index, received, count, misplaced, dropped, bad_pose, next_index;
        int next_result;
        realtime last_change, start;

        foreach (checks[i]) tb_plan(checks[i]);
        full_table = table_path;
        burst_table = {output_path, "/part_40.rtab"};
        noise = "ci_noise_16x16_a";
        next_noise = "ci_noise_16x16_b";
        if (tb_scene_noise(scene_file(noise), 16, 16, 5) == 0
            || tb_scene_noise(scene_file(next_noise), 16, 16, 6) == 0)
            tb_report(checks[0], 0, "cannot write the noise scenes");
        commit_table_prefix(3, 40, burst_table);
        reg_write(REG_TABLE_SELECT, 3);
        table_slot = 3;
        table_path = burst_table;
        set_geometry(16, 16);
        reg_read(REG_FRAME_COUNT, base);
        first = planted("burst") ? base + 1 : base;
        index = tb_result_count();

        // FV 2 clocks around the lines, LV low 8 clocks, FV low 250 to 290 clocks
        if (tb_scene_load(scene_file(noise)) == 0) tb_report(checks[0], 0, "scene missing");
        for (int k = 0; k < BURST; k++) begin
            if (k > 0) sensor.idle(int'($urandom_range(250, 290)) - 1);
            sensor.send_frame_porches(16, 16, 8, 2, 2);
        end
        frames_started += BURST;

        // Results until every frame has one, or none has come for 2 ms
        received = tb_result_count();
        last_change = $realtime;
        while (tb_result_count() < index + BURST && $realtime - last_change < 2_000_000.0) begin
            #1000;
            if (tb_result_count() != received) begin
                received = tb_result_count();
                last_change = $realtime;
            end
        end

        // The frame after the burst must be stored and good
        next_index = tb_result_count();
        expose_and_send(next_noise, frame_height, -1, 0, 1'b1, int'($urandom_range(0, 31)));
        start = $realtime;
        while (tb_result_count() <= next_index && $realtime - start < 4_000_000.0) #1000;
        #5000;

        // Every frame of the burst and the one after it, each once and in order
        count = tb_result_count() - index;
        missing = "";
        repeated = "";
        misplaced = 0;
        dropped = 0;
        bad_pose = 0;
        for (int n = first; n <= first + BURST; n++) begin
            int seen;
            seen = 0;
            for (int i = index; i < tb_result_count(); i++) if (tb_result_u32(i, 8) == n) seen++;
            if (seen == 0) missing = {missing, $sformatf(" %0d", n)};
            if (seen > 1) repeated = {repeated, $sformatf(" %0d (%0d times)", n, seen)};
        end
        for (int i = index; i < tb_result_count(); i++) begin
            if (tb_result_u32(i, 8) != first + i - index) misplaced++;
            if (tb_result_u16(i, 18) & FLAG_DROPPED) begin
                dropped++;
                for (int j = 28; j < 124; j++) if (tb_result_u8(i, j) != 0) begin
                    bad_pose++;
                    break;
                end
            end
        end
        tb_report(checks[0], (count == BURST + 1 && missing == "" && repeated == ""
                              && misplaced == 0 && bad_pose == 0) ? 1 : 0,
                  $sformatf("%0d result packets for frames %0d to %0d, missing:%s, repeated:%s, %s",
                            count, first, first + BURST,
                            missing == "" ? string'(" none") : missing,
                            repeated == "" ? string'(" none") : repeated,
                            $sformatf("%0d out of place, %0d dropped, %0d of them with pose bytes",
                                      misplaced, dropped, bad_pose)));
        result_next = tb_result_count();

        // The next frame against the model, found by its number
        next_result = -1;
        for (int i = index; i < tb_result_count(); i++)
            if (tb_result_u32(i, 8) == base + BURST) next_result = i;
        if (next_result < 0) begin
            tb_report(checks[1], 0, $sformatf("no result packet for frame %0d", base + BURST));
            tb_report(checks[2], 0, "no result packet");
            tb_report(checks[3], 0, "no result packet");
        end else begin
            wait_sram_quiet();
            void'(tb_golden("result_burst next frame",
                            scene_file(planted("burst") ? noise : next_noise), table_path,
                            tb_result_u32(next_result, 24), base + BURST, latched_encoder,
                            latched_trigger, table_slot, 0, detect_threshold, thresh_low,
                            thresh_high));
            void'(tb_check_result_packet(checks[1], next_result));
            void'(tb_check_edge_list(checks[2], base + BURST));
            void'(tb_check_maps(checks[3], base + BURST, 16, 16));
        end
        sensor.idle(200);

        set_geometry(64, 48);
        reg_write(REG_TABLE_SELECT, 0);
        table_slot = 0;
        table_path = full_table;
    endtask

    // Smoke run for the synthesized netlist: network and registers, the table, then two
    // 64x48 frames, one in each buffer
    task automatic run_smoke();
        int value;

        network_checks();
        download_table("table_download", 0);
        set_geometry(64, 48);
        reg_write(REG_CONTROL, 'h3);
        sensor.idle(1000);
        good_frame("frame 64x48 a", "ci_64x48_a");
        reg_read(REG_TABLE_VALID, value);
        tb_report("table_valid", value == 1 ? 1 : 0, $sformatf("TABLE_VALID 0x%08x", value));
        check_table_slot("table_slot_contents", 0);
        good_frame("frame 64x48 b", "ci_64x48_b");
        reg_expect("frame_count_register", REG_FRAME_COUNT, frames_started);
    endtask

    // The readback cases alone, after one frame
    task automatic run_readback();
        set_result_target();
        download_table("table_download", 0);
        set_geometry(64, 48);
        reg_write(REG_CONTROL, 'h3);
        sensor.idle(1000);
        good_frame("frame 64x48 a", "ci_64x48_a");
        readback_checks();
    endtask

    // One full-size frame, with its timing

    task automatic run_full();
        realtime first_pixel, last_pixel, packet_time;
        int voted, found, poses_found;

        set_result_target();
        download_table("table_download", 0);
        set_geometry(640, 480);
        hblank = 160;
        sensor.drift_limit = 0.0;
        sensor.drift = 0.0;
        sensor.idle(200);

        fork
            expose_and_send(full_scene, frame_height, -1, 0, 1'b1, 3);
            begin
                wait (sen_lv);
                first_pixel = $realtime;
            end
        join
        last_pixel = sensor.last_pixel_time;
        check_good_frame("frame 640x480", full_scene, 0);
        packet_time = tb_result_time(result_next - 1);
        voted = tb_result_u32(result_next - 1, 24);
        found = tb_result_u32(result_next - 1, 20);
        $display("full: pixels %0.3f ms, last pixel to result packet %0.3f ms",
                 (last_pixel - first_pixel) / 1.0e6, (packet_time - last_pixel) / 1.0e6);
        $display("full: edges found %0d (%0.2f%% density), voted %0d, flags 0x%04x, pairs %0d",
                 found, 100.0 * found / (640.0 * 480.0), voted,
                 tb_result_u16(result_next - 1, 18), voted * table_points);
        $display("full: pairs per lane per clock at least %0.3f over first pixel to voting end",
                 real'(voted) * table_points /
                 (8.0 * (packet_time - first_pixel - 24576.0 * 11.111) / 11.111));
        poses_found = 0;
        for (int pose = 0; pose < 4; pose++)
            if (tb_result_u8(result_next - 1, 28 + 24 * pose) & 4) poses_found++;
        $display("full: poses found %0d, last pixel to end of result packet %0.3f ms",
                 poses_found, (tb_result_end_time(result_next - 1) - last_pixel) / 1.0e6);
    endtask

    // Rates: consecutive 640x480 frames at 50 frames a second, 800 x 525 clocks a frame

    localparam int RATE_FRAMES = 6;
    localparam longint FRAME_CLOCKS = 800 * 525;
    localparam real FRAME_WORD_LIMIT = 933_000.0;
    localparam real WINDOW_WORD_LIMIT = 46_700.0;
    localparam real REFINE_WINDOW_LIMIT = 25_700.0;

    // The low frame is seed 1219 with its upper half flattened, so that its 7% of edges all
    // lie in lines 240 to 479 and the lanes cannot finish before the deadline
    string rate_kind[RATE_FRAMES] = '{"part", "low", "plate", "part", "low", "part"};
    int rate_seed[RATE_FRAMES] = '{12, 1219, 2, 1000, 1219, 1050};
    string rate_scene[RATE_FRAMES], rate_table[RATE_FRAMES];
    int rate_slot[RATE_FRAMES], rate_points[RATE_FRAMES];
    int rate_encoder[RATE_FRAMES], rate_trigger[RATE_FRAMES], rate_model_words[RATE_FRAMES];
    realtime rate_first_pixel[RATE_FRAMES], rate_last_pixel[RATE_FRAMES];
    realtime rate_end = 0;
    int rate_frames_sent = 0;
    int rate_count = RATE_FRAMES;
    int pixclk_fast_ppm = 0;
    bit pixclk_fixed = 1'b0;

`ifdef TB_PROBES
    // Sequencer, vote path and refinement port probes on ght_top's own nets. Frames are
    // numbered in the order in which the sequencer votes and refines them.
    localparam int PROBE_FRAMES = 16;
    bit probe_on = 1'b0;
    int probe_votings = 0, probe_scans = 0, probe_refines = 0, probe_last_pixels = 0;
    bit probe_voting = 1'b0, probe_refining = 1'b0;
    bit last_reader_start = 1'b0, last_scan_start = 1'b0, last_scan_done = 1'b0;
    bit last_refine_start = 1'b0, last_refine_done = 1'b0, last_frame_last_pixel = 1'b0;
    realtime probe_vote_start[PROBE_FRAMES], probe_vote_end[PROBE_FRAMES];
    realtime probe_deadline[PROBE_FRAMES], probe_scan_done[PROBE_FRAMES];
    realtime probe_refine_start[PROBE_FRAMES], probe_refine_done[PROBE_FRAMES];
    longint probe_clocks[PROBE_FRAMES], probe_vote_clocks[PROBE_FRAMES];
    longint probe_votes[PROBE_FRAMES], probe_edges[PROBE_FRAMES];
    longint probe_tail_clocks[PROBE_FRAMES], probe_tail_vote_clocks[PROBE_FRAMES];
    longint probe_tail_votes[PROBE_FRAMES], probe_tail_edges[PROBE_FRAMES];
    longint probe_refine_words[PROBE_FRAMES];

    always @(posedge dut.clk_sys) begin
        if (probe_on) begin
            int frame, votes_now, edges_now;

            if (dut.frame_last_pixel && !last_frame_last_pixel) probe_last_pixels++;

            // Voting, from reader_start to scan_start
            if (dut.reader_start && !last_reader_start && probe_votings < PROBE_FRAMES) begin
                frame = probe_votings;
                probe_votings++;
                probe_voting = 1'b1;
                probe_vote_start[frame] = $realtime;
                probe_vote_end[frame] = $realtime;
                probe_deadline[frame] = 0;
                probe_clocks[frame] = 0;
                probe_vote_clocks[frame] = 0;
                probe_votes[frame] = 0;
                probe_edges[frame] = 0;
                probe_tail_clocks[frame] = 0;
                probe_tail_vote_clocks[frame] = 0;
                probe_tail_votes[frame] = 0;
                probe_tail_edges[frame] = 0;
            end
            if (probe_voting) begin
                frame = probe_votings - 1;
                votes_now = $countones(dut.vote_valid);
                edges_now = $countones(dut.edge_valid & dut.edge_ready);
                probe_clocks[frame]++;
                probe_votes[frame] += votes_now;
                probe_edges[frame] += edges_now;
                if (probe_last_pixels > frame) begin
                    probe_tail_clocks[frame]++;
                    probe_tail_votes[frame] += votes_now;
                    probe_tail_edges[frame] += edges_now;
                end
                if (votes_now != 0 || edges_now != 0) begin
                    probe_vote_clocks[frame] = probe_clocks[frame];
                    probe_tail_vote_clocks[frame] = probe_tail_clocks[frame];
                    probe_vote_end[frame] = $realtime;
                end
                if (dut.reader_deadline_hit && probe_deadline[frame] == 0)
                    probe_deadline[frame] = $realtime;
                if (dut.scan_start && !last_scan_start) probe_voting = 1'b0;
            end

            if (dut.scan_done && !last_scan_done && probe_scans < PROBE_FRAMES) begin
                probe_scan_done[probe_scans] = $realtime;
                probe_scans++;
            end

            // Refinement, with the requests its SRAM port has taken
            if (dut.refine_start && !last_refine_start && probe_refines < PROBE_FRAMES) begin
                probe_refining = 1'b1;
                probe_refine_start[probe_refines] = $realtime;
                probe_refine_words[probe_refines] = 0;
            end
            if (probe_refining) begin
                if (dut.mem_req_valid[dut.PORT_REFINE] && dut.mem_req_ready[dut.PORT_REFINE])
                    probe_refine_words[probe_refines]++;
                if (dut.refine_done && !last_refine_done) begin
                    probe_refine_done[probe_refines] = $realtime;
                    probe_refines++;
                    probe_refining = 1'b0;
                end
            end
        end
        last_reader_start = dut.reader_start;
        last_scan_start = dut.scan_start;
        last_scan_done = dut.scan_done;
        last_refine_start = dut.refine_start;
        last_refine_done = dut.refine_done;
        last_frame_last_pixel = dut.frame_last_pixel;
    end
`endif

    // +rate_frames=N runs the first N frames only. +pixclk_fast_ppm=N holds PIXCLK N ppm above
    // 21 MHz through every frame and blanking, instead of the drift.
    function automatic void plan_rates();
        string names[] = '{"startup", "register_access", "table_download", "rates latency",
                           "rates deadline reached", "rates probes", "rates sram per frame",
                           "rates sram 1 ms window", "rates refinement rate",
                           "rates scan before next frame", "sram_protocol", "rgmii_integrity"};
        if ($value$plusargs("rate_frames=%d", rate_count)) ;
        if (rate_count < 1 || rate_count > RATE_FRAMES) rate_count = RATE_FRAMES;
        foreach (names[i]) tb_plan(names[i]);
        if ($value$plusargs("pixclk_fast_ppm=%d", pixclk_fast_ppm)) begin
            pixclk_fixed = 1'b1;
            tb_plan("rates sensor clock");
        end
        for (int k = 0; k < rate_count; k++) begin
            tb_plan($sformatf("rates frame %0d packet", k));
            tb_plan($sformatf("rates frame %0d edge list", k));
            tb_plan($sformatf("rates frame %0d maps", k));
        end
    endfunction

    task automatic run_rates();
        string plate_part, plate_table, source;
        int part_points, plate_points;

        plate_part = "tests/cases/part_slot.txt";
        plate_table = {output_path, "/plate.rtab"};
        if ($value$plusargs("plate_part=%s", plate_part)) ;
        if ($value$plusargs("plate_table=%s", plate_table)) ;

        // Scenes
        for (int k = 0; k < rate_count; k++) begin
            bit made;
            rate_scene[k] = scene_file($sformatf("rates_%s_%0d", rate_kind[k], rate_seed[k]));
            rate_table[k] = rate_kind[k] == "plate" ? plate_table : table_path;
            rate_slot[k] = rate_kind[k] == "plate" ? 1 : 0;
            if (rate_kind[k] == "low") begin
                source = scene_file($sformatf("rates_source_%0d", rate_seed[k]));
                made = tb_render_scene(source, rate_seed[k], 640, 480, "") != 0
                       && tb_scene_flatten(source, rate_scene[k], 240, rate_seed[k]) != 0;
            end else begin
                made = tb_render_scene(rate_scene[k], rate_seed[k], 640, 480,
                                       rate_kind[k] == "plate" ? plate_part : "") != 0;
            end
            if (!made) tb_report($sformatf("rates frame %0d packet", k), 0,
                                 {"cannot make scene ", rate_scene[k]});
        end

        set_result_target();
        download_table("table_download", 0);
        part_points = table_points;
        plate_points = tb_table_load(plate_table);
        if (plate_points <= 0) tb_report("table_download", 0, {"cannot read ", plate_table});
        table_points = part_points;
        void'(tb_table_load(table_path));
        for (int k = 0; k < rate_count; k++)
            rate_points[k] = rate_kind[k] == "plate" ? plate_points : part_points;

        set_geometry(640, 480);
        hblank = 160;
        if (planted("rates")) reg_write(REG_DEADLINE, 1_260_000);

        // Fixed clock at the end of the tolerance. The walk is turned off, since on top of
        // the offset it would take whole blankings beyond the tolerance.
        if (pixclk_fixed) begin
            sensor.drift_step = 0.0;
            sensor.drift_limit = 1.0;
            sensor.drift = 1.0 / (1.0 + pixclk_fast_ppm * 1.0e-6) - 1.0;
            $display("rates: PIXCLK held at %0.4f MHz, %0d ppm from 21 MHz, no drift",
                     1.0e3 / (2.0 * sensor.nominal_half * (1.0 + sensor.drift)), pixclk_fast_ppm);
        end
        sensor.idle(1000);

`ifdef TB_PROBES
        probe_on = 1'b1;
`endif
        fork
            rates_sensor();
            rates_checker();
            // The plate table is committed while frame 0 runs, since a second commit is
            // refused until the first has been written at a frame start
            begin
                wait (rate_frames_sent > 0 || (sensor.line >= 20));
                table_points = plate_points;
                void'(tb_table_load(plate_table));
                download_table("table_download", 1);
                table_points = part_points;
                void'(tb_table_load(table_path));
            end
        join
        rates_report();
    endtask

    task automatic rates_sensor();
        longint start_clock;
        int code;
        start_clock = 0;
        for (int k = 0; k < rate_count; k++) begin
            if (k > 0 && rate_slot[k] != rate_slot[k - 1]) reg_write(REG_TABLE_SELECT, rate_slot[k]);
            if (k > 0) sensor.idle(int'(start_clock + FRAME_CLOCKS - 400 - sensor.clocks));

            encoder_move(int'($urandom_range(0, 12)) - 4);
            code = int'($urandom_range(0, 31));
            trig = 5'(code);
            #2000;
            rate_encoder[k] = encoder_count;
            rate_trigger[k] = code;
            sensor.expose(3000);
            #2000;
            trig = ~trig;
            if (k > 0) sensor.idle(int'(start_clock + FRAME_CLOCKS - sensor.clocks));

            if (tb_scene_load(rate_scene[k]) == 0)
                tb_report($sformatf("rates frame %0d packet", k), 0, "scene file missing");
            start_clock = sensor.clocks;
            fork
                sensor.send_frame(640, 480, -1, 0, 160);
                begin
                    wait (sen_lv);
                    rate_first_pixel[k] = $realtime;
                end
            join
            rate_last_pixel[k] = sensor.last_pixel_time;
            frames_started++;
            rate_frames_sent++;
        end

        // The rest of the last frame's period, so that its traffic is counted whole
        sensor.idle(int'(start_clock + FRAME_CLOCKS - sensor.clocks));
        rate_end = $realtime;
    endtask

    // Each result against the model, while the next frames run. Frame k's maps lie in the
    // buffers of its parity, which frame k+1 does not touch.
    task automatic rates_checker();
        for (int k = 0; k < rate_count; k++) begin
            string name;
            bit present;
            int voted;

            name = $sformatf("rates frame %0d", k);
            wait (rate_frames_sent > k);
            present = 1'b0;
            while (!present && $realtime - rate_last_pixel[k] < (planted("rates") ? 30.0e6 : 5.0e6))
            begin
                #1000;
                present = tb_result_count() > k;
            end
            if (!present) begin
                tb_report({name, " packet"}, 0, "no result packet within 5 ms of the last pixel");
                tb_report({name, " edge list"}, 0, "no result packet");
                tb_report({name, " maps"}, 0, "no result packet");
                continue;
            end
            #100_000;
            voted = tb_result_u32(k, 24);
            void'(tb_golden(name, rate_scene[k], rate_table[k], voted, k, rate_encoder[k],
                            rate_trigger[k], rate_slot[k], 0, detect_threshold, thresh_low,
                            thresh_high));
            rate_model_words[k] = tb_golden_refine_words();
            void'(tb_check_result_packet({name, " packet"}, k));
            void'(tb_check_edge_list({name, " edge list"}, k));
            void'(tb_check_maps({name, " maps"}, k, 640, 480));
            if (tb_result_u32(k, 8) != k)
                tb_report({name, " packet"}, 0, $sformatf("frame number %0d, expected %0d",
                                                           tb_result_u32(k, 8), k));
        end
    endtask

    task automatic rates_report();
        real latency_limit, frame_limit, window_limit, refine_limit;
        real latency, worst_latency, scan_margin, least_scan_margin;
        int found, voted, flags, words, window, worst_words, worst_window, refine_window;
        int worst_refine_window, edge_writes, edge_reads, map_reads, deadline_bad, probes_bad;
        int late_scans;
        realtime period_end, window_at, worst_window_at;
        string probe_problem;

        latency_limit = 4.0;
        frame_limit = FRAME_WORD_LIMIT;
        window_limit = WINDOW_WORD_LIMIT;
        refine_limit = REFINE_WINDOW_LIMIT;
        if (planted("rates")) begin
            latency_limit = 0.2;
            frame_limit = 100_000.0;
            window_limit = 10_000.0;
            refine_limit = 1_000.0;
        end

        worst_latency = 0;
        worst_words = 0;
        worst_window = 0;
        worst_window_at = 0;
        worst_refine_window = 0;
        least_scan_margin = 1.0e9;
        deadline_bad = 0;
        probes_bad = 0;
        late_scans = 0;
        probe_problem = "";

        // Times in the table are from the frame's last pixel. The rates after the last pixel
        // are left out when the lanes had no work left by then.
        $display("rates: | Frame | Scene | Found | Voted | Flags | Period ms | Blanking ms | Packet end ms | Votes a clock, all / after last pixel | Pairs a lane a clock, all / after last pixel | Deadline ms | Scan end ms | Scan end to next first pixel us | SRAM words | Peak 1 ms | Refinement words (model) | Refinement peak 1 ms |");
        for (int k = 0; k < rate_count; k++) begin
            real votes_per_clock, votes_tail, pairs_all, pairs_tail, deadline_ms, scan_ms;
            real period_ms, blanking_ms;
            string tail_votes, tail_pairs;
            int refine_words;

            found = tb_result_u32(k, 20);
            voted = tb_result_u32(k, 24);
            flags = tb_result_u16(k, 18);
            latency = k < tb_result_count()
                      ? (tb_result_end_time(k) - rate_last_pixel[k]) / 1.0e6 : 1.0e9;
            if (latency > worst_latency) worst_latency = latency;

            if (rate_kind[k] == "low") begin
                if (!(voted < found && (flags & FLAG_TRUNCATED))) deadline_bad++;
            end else if (!(voted == found && !(flags & FLAG_TRUNCATED))) begin
                deadline_bad++;
            end

            period_end = k + 1 < rate_count ? rate_first_pixel[k + 1] : rate_end;
            period_ms = (period_end - rate_first_pixel[k]) / 1.0e6;
            blanking_ms = (period_end - rate_last_pixel[k]) / 1.0e6;
            words = tb_sram_count(rate_first_pixel[k], period_end, SRAM_ALL);
            window = tb_sram_window(rate_first_pixel[k], period_end, SRAM_ALL);
            window_at = tb_sram_window_time();
            edge_writes = tb_sram_count(rate_first_pixel[k], period_end, 2 * SRAM_EDGE_LIST + 1);
            edge_reads = tb_sram_count(rate_first_pixel[k], period_end, 2 * SRAM_EDGE_LIST);
            if (words > worst_words) worst_words = words;
            if (window > worst_window) begin
                worst_window = window;
                worst_window_at = window_at;
            end
            if (edge_writes != found)
                probe_problem = $sformatf("frame %0d: %0d edge list writes for %0d edges", k,
                                          edge_writes, found);

            votes_per_clock = 0;
            votes_tail = 0;
            pairs_all = 0;
            pairs_tail = 0;
            tail_votes = "-";
            tail_pairs = "-";
            deadline_ms = -1;
            scan_ms = -1;
            scan_margin = 0;
            refine_words = -1;
            map_reads = -1;
            refine_window = -1;
`ifdef TB_PROBES
            if (k < probe_votings && probe_vote_clocks[k] > 0) begin
                votes_per_clock = real'(probe_votes[k]) / probe_vote_clocks[k];
                pairs_all = real'(probe_edges[k]) * rate_points[k] / (8.0 * probe_vote_clocks[k]);
                if (probe_tail_vote_clocks[k] > 0) begin
                    votes_tail = real'(probe_tail_votes[k]) / probe_tail_vote_clocks[k];
                    pairs_tail = real'(probe_tail_edges[k]) * rate_points[k] /
                                 (8.0 * probe_tail_vote_clocks[k]);
                    tail_votes = $sformatf("%0.2f", votes_tail);
                    tail_pairs = $sformatf("%0.3f", pairs_tail);
                end
                if (probe_deadline[k] > 0)
                    deadline_ms = (probe_deadline[k] - rate_last_pixel[k]) / 1.0e6;
            end
            if (k >= probe_votings || probe_edges[k] + (planted("rates") ? 1 : 0) != voted)
                probe_problem = $sformatf("frame %0d: %0d edges taken by the lanes, voted %0d", k,
                                          k < probe_votings ? probe_edges[k] : -1, voted);
            if (k < probe_scans) begin
                scan_ms = (probe_scan_done[k] - rate_last_pixel[k]) / 1.0e6;
                if (k + 1 < rate_count) begin
                    scan_margin = (rate_first_pixel[k + 1] - probe_scan_done[k]) / 1.0e3;
                    if (planted("rates")) scan_margin -= 2000.0;
                    if (scan_margin < least_scan_margin) least_scan_margin = scan_margin;
                    if (scan_margin <= 0) late_scans++;
                end
            end else begin
                late_scans++;
            end
            if (k < probe_refines) begin
                refine_words = int'(probe_refine_words[k]);
                map_reads = tb_sram_count(probe_refine_start[k], probe_refine_done[k] + 1000.0,
                                          SRAM_MAP_READS);
                refine_window = tb_sram_window(probe_refine_start[k],
                                               probe_refine_done[k] + 1000.0, SRAM_MAP_READS);
                if (refine_window > worst_refine_window) worst_refine_window = refine_window;
                if (map_reads != refine_words)
                    probe_problem = $sformatf("frame %0d: %0d refinement requests, %0d map reads",
                                              k, refine_words, map_reads);
            end
`endif
            $display("rates: | %0d | %s %0d | %0d | %0d | 0x%04x | %0.3f | %0.3f | %0.3f | %0.2f / %s | %0.3f / %s | %s | %0.3f | %s | %0d | %0d | %0d (%0d) | %0d |",
                     k, rate_kind[k], rate_seed[k], found, voted, flags, period_ms, blanking_ms,
                     latency, votes_per_clock, tail_votes, pairs_all, tail_pairs,
                     deadline_ms < 0 ? "-" : $sformatf("%0.3f", deadline_ms), scan_ms,
                     k + 1 < rate_count ? $sformatf("%0.1f", scan_margin) : "-", words, window,
                     refine_words, rate_model_words[k], refine_window);
        end

        $display("rates: highest 1 ms window %0d words, ending at %0.3f ms; highest frame period %0d words",
                 worst_window, worst_window_at / 1.0e6, worst_words);
        begin
            string names[6] = '{"image", "edge map", "bit maps", "edge list", "tables", "other"};
            string parts;
            realtime from, to;
            from = worst_window_at - 1.0e6 + 0.001;
            to = worst_window_at + 0.001;
            parts = "";
            for (int region = 0; region < 6; region++)
                parts = {parts, $sformatf(", %s %0d W %0d R", names[region],
                                          tb_sram_count(from, to, 2 * region + 1),
                                          tb_sram_count(from, to, 2 * region))};
            $display("rates: that window holds%s", parts.substr(1, parts.len() - 1));
        end
        tb_report("rates latency", worst_latency < latency_limit ? 1 : 0,
                  $sformatf("worst last pixel to end of result packet %0.3f ms, limit %0.1f ms",
                            worst_latency, latency_limit));
        tb_report("rates deadline reached", deadline_bad == 0 ? 1 : 0,
                  $sformatf("%0d frames where the low scenes are not truncated or others are",
                            deadline_bad));
        tb_report("rates sram per frame", worst_words < frame_limit ? 1 : 0,
                  $sformatf("highest %0d words in a frame period, limit %0.0f", worst_words,
                            frame_limit));
        tb_report("rates sram 1 ms window", worst_window < window_limit ? 1 : 0,
                  $sformatf("highest %0d words in 1 ms, limit %0.0f", worst_window, window_limit));
        if (pixclk_fixed) begin
            real expected, deviation, worst_deviation, shortest, longest;
            expected = FRAME_CLOCKS * 2.0 * sensor.nominal_half / 1.0e6 /
                       (1.0 + (pixclk_fast_ppm + (planted("rates") ? 10_000 : 0)) * 1.0e-6);
            worst_deviation = rate_count > 1 ? 0.0 : 1.0e9;
            shortest = 1.0e9;
            longest = 0.0;
            for (int k = 0; k + 1 < rate_count; k++) begin
                real period;
                period = (rate_first_pixel[k + 1] - rate_first_pixel[k]) / 1.0e6;
                deviation = (period / expected - 1.0) * 1.0e6;
                if (deviation < 0) deviation = -deviation;
                if (deviation > worst_deviation) worst_deviation = deviation;
                if (period < shortest) shortest = period;
                if (period > longest) longest = period;
            end
            tb_report("rates sensor clock", worst_deviation < 100.0 ? 1 : 0,
                      $sformatf("frame periods %0.4f to %0.4f ms, expected %0.4f ms, at most %0.1f ppm off",
                                shortest, longest, expected, worst_deviation));
        end
`ifdef TB_PROBES
        if (probe_votings != rate_count || probe_scans != rate_count
            || probe_refines != rate_count)
            probe_problem = $sformatf("%0d votings, %0d scans, %0d refinements for %0d frames",
                                      probe_votings, probe_scans, probe_refines, rate_count);
        tb_report("rates probes", probe_problem == "" ? 1 : 0,
                  probe_problem == "" ? "edges taken equal voted, map reads equal refinement requests, edge list writes equal found"
                                      : probe_problem);
        tb_report("rates refinement rate", worst_refine_window <= refine_limit ? 1 : 0,
                  $sformatf("highest %0d refinement words in 1 ms, limit %0.0f",
                            worst_refine_window, refine_limit));
        tb_report("rates scan before next frame", late_scans == 0 ? 1 : 0,
                  $sformatf("%0d scans ended after the next first pixel, least margin %0.1f us",
                            late_scans, least_scan_margin));
`else
        tb_report("rates probes", 0, "testbench built without TB_PROBES");
        tb_report("rates refinement rate", 0, "testbench built without TB_PROBES");
        tb_report("rates scan before next frame", 0, "testbench built without TB_PROBES");
`endif
    endtask

endmodule
