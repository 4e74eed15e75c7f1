// Parallel sensor: PIXCLK with drift and stalls, FV/LV timing, EXPOSURE
`timescale 1ns / 1ps

module tb_sensor (
    output logic       pixclk,
    output logic       fv,
    output logic       lv,
    output logic [9:0] d,
    output logic       exposure
);
    import tb_pkg::*;

    // Clock control, set by the scenario
    realtime nominal_half = 23.8095;
    real drift_limit = 0.03;
    real drift_step = 0.0005;
    real drift = 0.0;
    logic running = 1'b1;
    logic abort = 1'b0;

    // Progress, read by the scenario
    int line = -1;
    int frames_sent = 0;
    longint clocks = 0;
    realtime last_pixel_time = 0;

    initial begin
        pixclk = 1'b0;
        fv = 1'b0;
        lv = 1'b0;
        d = '0;
        exposure = 1'b0;
    end

    // Drifting PIXCLK, a random walk of the period clamped to the drift limit. A sensor
    // in standby starts with the clock off, and tb_top turns it on.
    initial begin
        if ($test$plusargs("sensor_standby")) running = 1'b0;
        forever begin
            if (running) begin
                realtime half;
                half = nominal_half * (1.0 + drift);
                pixclk = 1'b1;
                #(half);
                pixclk = 1'b0;
                #(half);
                clocks++;
                drift = drift + drift_step * (real'($urandom_range(0, 2000)) - 1000.0) / 1000.0;
                if (drift > drift_limit) drift = drift_limit;
                if (drift < -drift_limit) drift = -drift_limit;
            end else begin
                #10;
            end
        end
    end

    task automatic idle(input int count);
        repeat (count) @(negedge pixclk);
    endtask

    // One frame: `lines` lines of `width` pixels, except line `short_line` of `short_width`
    task automatic send_frame(input int width, input int lines, input int short_line,
                              input int short_width, input int hblank);
        abort = 1'b0;
        @(negedge pixclk);
        fv = 1'b1;
        idle(4);
        for (int y = 0; y < lines && !abort; y++) begin
            int length;
            line = y;
            length = (y == short_line) ? short_width : width;
            for (int x = 0; x < length && !abort; x++) begin
                @(negedge pixclk);
                if (abort) break;
                lv = 1'b1;
                d = 10'(tb_scene_pixel(x, y));
                last_pixel_time = $realtime;
            end
            @(negedge pixclk);
            lv = 1'b0;
            d = '0;
            if (!abort) idle(hblank - 1);
        end
        idle(2);
        fv = 1'b0;
        line = -1;
        frames_sent++;
    endtask

    // One frame with the given porches: LV rises `front` clocks after FV, LV is low for
    // `hblank` clocks between lines and FV falls `back` clocks after the last pixel
    task automatic send_frame_porches(input int width, input int lines, input int hblank,
                                      input int front, input int back);
        @(negedge pixclk);
        fv = 1'b1;
        idle(front - 1);
        for (int y = 0; y < lines; y++) begin
            if (y > 0) idle(hblank - 1);
            line = y;
            for (int x = 0; x < width; x++) begin
                @(negedge pixclk);
                lv = 1'b1;
                d = 10'(tb_scene_pixel(x, y));
                last_pixel_time = $realtime;
            end
            @(negedge pixclk);
            lv = 1'b0;
            d = '0;
        end
        idle(back - 1);
        fv = 1'b0;
        line = -1;
        frames_sent++;
    endtask

    task automatic expose(input realtime length);
        exposure = 1'b1;
        #(length);
        exposure = 1'b0;
    endtask

endmodule
