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

    // In-band status between frames: link up, 1000 Mb/s, full duplex
    localparam logic [3:0] IDLE_STATUS = 4'hd;

    initial begin
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = IDLE_STATUS;
    end

    always #4 clock = ~clock;

    // RXC leaves the PHY with the data. The 2 ns stands for the clock network's
    // insertion delay in front of the IDDRX1F cells, which the cell models lack.
    always @(clock) begin
        logic level;
        level = clock;
        #2;
        rxc = running ? level : 1'b0;
    end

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
                rx_ctl = 1'b1;
                rxd = value[3:0];
                @(negedge clock);
                rxd = value[7:4];
                @(posedge clock);
                if (abort || !running) break;
            end
            rx_ctl = 1'b0;
            rxd = IDLE_STATUS;
            sending = 1'b0;
            frames_sent++;

            repeat (12) @(posedge clock);
        end
    end

endmodule
