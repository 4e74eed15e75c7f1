// 512K x 36 pipelined no-turnaround SRAM with a protocol checker
`timescale 1ns / 1ps

module tb_zbt_sram #(
    parameter realtime SETUP = 1.0
) (
    input  wire        clk,
    input  wire [18:0] a,
    inout  wire [35:0] dq,
    input  wire        cen_n,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        oe_n,
    input  wire        adv_ld_n,
    input  wire [3:0]  bw_n,
    input  wire        zz
);
    import tb_pkg::*;

    typedef enum logic [1:0] {NONE, READ, WRITE} operation_t;

    // Inputs as they were one setup time before the edge. Output cells that switch
    // in the same time step as the forwarded clock show a zero-width glitch at the
    // edge, which a real part never sees.
    wire [18:0] a_setup;
    wire [35:0] dq_setup;
    wire [3:0] bw_n_setup;
    wire cen_n_setup, ce_n_setup, we_n_setup, oe_n_setup, adv_ld_n_setup, zz_setup;
    assign #(SETUP) a_setup = a;
    assign #(SETUP) dq_setup = dq;
    assign #(SETUP) bw_n_setup = bw_n;
    assign #(SETUP) cen_n_setup = cen_n;
    assign #(SETUP) ce_n_setup = ce_n;
    assign #(SETUP) we_n_setup = we_n;
    assign #(SETUP) oe_n_setup = oe_n;
    assign #(SETUP) adv_ld_n_setup = adv_ld_n;
    assign #(SETUP) zz_setup = zz;

    realtime last_edge = 0;
    realtime period = 7.5;

    // Output timing, overridden by +sram_tco_ns=, +sram_toh_ns= and +sram_board_ns=.
    // The simulated pads and clock network have no delay, so the read data carries the
    // rest of the round trip: the clock's insertion and output pad, both traces and the
    // input pad, less the capture clock's insertion, with the capture cell's setup or
    // hold and the clock's duty error added. The clock's delay cell is in the design.
    realtime clock_to_output = 4.2;
    realtime output_hold = 1.5;
    realtime board_delay = 4.24;
    initial begin
        if ($value$plusargs("sram_tco_ns=%f", clock_to_output)) ;
        if ($value$plusargs("sram_toh_ns=%f", output_hold)) ;
        if ($value$plusargs("sram_board_ns=%f", board_delay)) ;
    end

    logic [35:0] memory [0:(1 << 19) - 1];
    logic [35:0] drive_value = '0;
    logic drive = 1'b0;

    assign dq = (drive && !oe_n) ? drive_value : 36'bz;

    operation_t operation_1 = NONE, operation_2 = NONE;
    logic [18:0] address_1 = '0, address_2 = '0;

    // Counters and the first error, read by the scenario
    longint reads = 0;
    longint writes = 0;
    // Reads of the one-bit maps, which only refinement makes
    longint map_reads = 0;
    // Reads of the edge lists, which only the edge reader makes
    longint list_reads = 0;
    realtime last_list_read_time = 0;
    realtime last_write_time = 0;
    // Time of the last write to each word, so a case can tell when a frame's words landed
    realtime write_time [0:(1 << 19) - 1];
    int errors = 0;
    string first_error = "";

    // +sram_trace=N prints the first N accesses, +sram_monitor records every access
    int trace_left = 0;
    bit monitor = 1'b0;
    initial begin
        if ($value$plusargs("sram_trace=%d", trace_left)) ;
        monitor = $test$plusargs("sram_monitor");
    end

    task automatic protocol_error(input string text);
        if (errors == 0) first_error = $sformatf("%s at %0t", text, $realtime);
        errors++;
    endtask

    // Power-up contents: a pattern that no client writes by accident
    initial begin
        for (int i = 0; i < (1 << 19); i++) memory[i] = {4'ha, 13'(i), 19'(i) ^ 19'h5a5a5};
    end

    always @(posedge clk) begin
        operation_t now;
        logic read_next;
        logic [35:0] next_value;

        if (cen_n_setup !== 1'b0 || bw_n_setup !== 4'b0000 || zz_setup !== 1'b0)
            protocol_error($sformatf("static pins cen_n %b bw_n %b zz %b", cen_n_setup,
                                     bw_n_setup, zz_setup));

        // Data phase of the access two clocks back
        if (trace_left > 0 && (operation_2 != NONE || operation_1 != NONE)) begin
            $display("sram %0t: data phase %s 0x%05x dq 0x%09x oe_n %b, address phase %s 0x%05x",
                     $realtime, operation_2.name(), address_2, dq_setup, oe_n_setup,
                     operation_1.name(), address_1);
            trace_left--;
        end

        if (operation_2 == WRITE) begin
            if (oe_n_setup !== 1'b1) protocol_error("oe_n low in a write data cycle");
            memory[address_2] = dq_setup;
            writes++;
            last_write_time = $realtime;
            write_time[address_2] = $realtime;
            if (monitor) tb_sram_access($realtime, int'(address_2), 1);
        end else if (operation_2 == READ) begin
            if (oe_n_setup !== 1'b0) protocol_error("oe_n high in a read data cycle");
            reads++;
            if (address_2 >= 19'h5A000 && address_2 < 19'h68000) map_reads++;
            if (address_2 >= 19'h68000 && address_2 < 19'h78000) begin
                list_reads++;
                last_list_read_time = $realtime;
            end
            if (monitor) tb_sram_access($realtime, int'(address_2), 0);
        end else if (oe_n_setup !== 1'b0) begin
            protocol_error("oe_n high without write data");
        end

        // New access
        now = NONE;
        if (adv_ld_n_setup === 1'b0) begin
            if (ce_n_setup === 1'b0) now = (we_n_setup === 1'b1) ? READ : WRITE;
        end else if (operation_1 != NONE) begin
            protocol_error("burst continue (adv_ld_n high after an access)");
        end

        if (last_edge > 0) period = $realtime - last_edge;
        last_edge = $realtime;

        // Read data leaves one clock after its address is taken. The controller must
        // not drive the bus in the middle of the valid window. The turnaround edges of
        // the window are left to the timing budget, since the simulated pads of the
        // design have no delay.
        read_next = (operation_1 == READ);
        next_value = memory[address_1];
        // Between the hold time and the clock-to-output time the pins carry the
        // inverted word, so that a capture outside the valid window reads garbage.
        // The branches run past the next edge, so they keep their own copies.
        fork
            automatic logic is_read = read_next;
            automatic logic [35:0] value = next_value;
            begin
                #(output_hold + board_delay);
                if (is_read) begin
                    drive = 1'b1;
                    drive_value = ~value;
                end else begin
                    drive = 1'b0;
                end
            end
            begin
                #(clock_to_output + board_delay);
                if (is_read) begin
                    drive = 1'b1;
                    drive_value = value;
                    #((period + output_hold - clock_to_output) / 2.0);
                    if (dq !== value)
                        protocol_error("DQ driven by the controller during read data");
                end
            end
        join_none

        operation_2 = operation_1;
        address_2 = address_1;
        operation_1 = now;
        address_1 = a_setup;
    end

endmodule
