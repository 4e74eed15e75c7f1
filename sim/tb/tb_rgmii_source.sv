// RGMII receive side of the PHY: frames from the support library, receive delay off
`timescale 1ns / 1ps

module tb_rgmii_source (
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd
);
    import tb_pkg::*;

    logic running = 1'b1;
    logic abort = 1'b0;
    logic clock = 1'b0;
    logic sending = 1'b0;
    longint frames_sent = 0;

    // Receive timing at the IDDRX1F cells, set between frames. The cell models have
    // no pad or clock network delay, so the source applies them. The skew is RXD and
    // RX_CTL against RXC at our balls (PHY and board), clock_delay runs from the RXC
    // ball to the IDDRX1F clocks and data_delay from a data ball to its delay line.
    // The defaults put the capture edge 2 ns into each nibble.
    realtime skew = 0.0;
    realtime clock_delay = 2.0;
    realtime data_delay = 0.0;
    realtime high_time = 4.0;

    // Every path gets this much more, so that a negative data delay needs no
    // look-ahead
    localparam realtime PATH_OFFSET = 1.0;

    // In-band status between frames: link up, 1000 Mb/s, full duplex
    localparam logic [3:0] IDLE_STATUS = 4'hd;

    logic       pin_ctl = 1'b0;
    logic [3:0] pin_data = IDLE_STATUS;

    initial begin
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = IDLE_STATUS;
    end

    // RXC at the PHY pin, 8 ns period
    initial forever begin
        #(8.0 - high_time) clock = 1'b1;
        #(high_time) clock = 1'b0;
    end

    // Transport delays, so that an edge is never lost to a delay longer than a half period
    always @(clock) fork
        automatic logic level = clock;
        automatic realtime wait_time = PATH_OFFSET + clock_delay;
        begin
            #(wait_time);
            rxc = running ? level : 1'b0;
        end
    join_none

    always @(pin_ctl or pin_data) fork
        automatic logic control = pin_ctl;
        automatic logic [3:0] data = pin_data;
        automatic realtime wait_time = PATH_OFFSET + skew + data_delay;
        begin
            #(wait_time);
            rx_ctl = control;
            rxd = data;
        end
    join_none

    initial begin
        forever begin
            int length;
            @(posedge clock);
            if (!running) continue;
            length = tb_transmit_next();
            if (length == 0) continue;

            sending = 1'b1;
            abort = 1'b0;
            for (int i = 0; i < length; i++) begin
                logic [7:0] value;
                value = 8'(tb_transmit_byte(i));
                pin_ctl = 1'b1;
                pin_data = value[3:0];
                @(negedge clock);
                pin_data = value[7:4];
                @(posedge clock);
                if (abort || !running) break;
            end
            pin_ctl = 1'b0;
            pin_data = IDLE_STATUS;
            sending = 1'b0;
            frames_sent++;

            // Twelve idle bytes, the last of them at the loop's first edge
            repeat (11) @(posedge clock);
        end
    end

endmodule
