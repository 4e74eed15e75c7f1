// RGMII transmit side of the PHY: both-edge decode into the support library
`timescale 1ns / 1ps

module tb_rgmii_sink (
    input wire       txc,
    input wire       tx_ctl,
    input wire [3:0] txd
);
    import tb_pkg::*;

    logic [3:0] low = '0;
    logic enable = 1'b0;
    logic in_frame = 1'b0;
    int line_error = 0;
    int idle_bytes = 1000;
    int short_gaps = 0;
    realtime first_byte_time = 0;
    realtime last_byte_time = 0;

    always @(posedge txc) begin
        low = txd;
        enable = tx_ctl;
    end

    // Second half of TX_CTL carries TX_EN xor TX_ER
    always @(negedge txc) begin
        if (enable) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                line_error = 0;
                first_byte_time = $realtime;
                if (idle_bytes < 12) begin
                    short_gaps++;
                    line_error |= 2;
                end
            end
            if (tx_ctl !== 1'b1) line_error |= 1;
            tb_receive_byte(int'({txd, low}));
            last_byte_time = $realtime;
        end else begin
            if (in_frame) begin
                in_frame = 1'b0;
                tb_receive_end(real'(first_byte_time), real'(last_byte_time), line_error);
                idle_bytes = 0;
            end
            idle_bytes++;
        end
    end

endmodule
