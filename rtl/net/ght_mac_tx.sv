// Gigabit MAC transmitter
//
// A frame starts when a byte marked first is offered. We send the preamble
// and SFD, then the bytes, pad the frame to 60 bytes, append the FCS and keep
// 12 idle bytes before the next frame. If the source runs dry in mid-frame
// we mark the byte with TX_ER and drop the rest of that frame.
`default_nettype none

module ght_mac_tx (
    input  wire logic       clk,
    input  wire logic       rst,

    input  wire logic       in_valid,
    output logic            in_ready,
    input  wire logic [7:0] in_data,
    input  wire logic       in_first,
    input  wire logic       in_last,

    output logic [7:0]      tx_data,
    output logic            tx_en,
    output logic            tx_er
);

    typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

    state_t      state;
    logic [3:0]  count;
    logic [5:0]  length;
    logic [31:0] crc;
    logic [31:0] crc_next;
    logic [7:0]  byte_out;

    ght_crc32 fcs (
        .crc_in  (crc),
        .data    (byte_out),
        .crc_out (crc_next)
    );

    // Data byte of this cycle, padding is zero
    assign byte_out = (state == DATA) ? in_data : 8'h00;

    // Bytes without a first mark are left over from a cut frame
    always_comb begin
        in_ready = 1'b0;
        if (state == IDLE) in_ready = in_valid && !in_first;
        if (state == DATA) in_ready = 1'b1;
    end

    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                tx_en   <= 1'b0;
                tx_er   <= 1'b0;
                tx_data <= 8'h00;
                if (in_valid && in_first) begin
                    state <= PREAMBLE;
                    count <= '0;
                end
            end

            PREAMBLE: begin
                tx_en   <= 1'b1;
                tx_data <= (count == 4'd7) ? 8'hD5 : 8'h55;
                count   <= count + 4'd1;
                crc     <= '1;
                length  <= '0;
                if (count == 4'd7) state <= DATA;
            end

            DATA: begin
                tx_data <= in_data;
                if (!in_valid) begin
                    tx_er <= 1'b1;
                    state <= GAP;
                    count <= '0;
                end else begin
                    crc <= crc_next;
                    if (length != 6'd63) length <= length + 6'd1;
                    if (in_last) state <= (length < 6'd59) ? PAD : FCS;
                    count <= '0;
                end
            end

            PAD: begin
                tx_data <= 8'h00;
                crc     <= crc_next;
                length  <= length + 6'd1;
                if (length == 6'd59) state <= FCS;
            end

            FCS: begin
                tx_data <= ~crc[8 * count[1:0] +: 8];
                count   <= count + 4'd1;
                if (count == 4'd3) begin
                    state <= GAP;
                    count <= '0;
                end
            end

            GAP: begin
                tx_en <= 1'b0;
                tx_er <= 1'b0;
                count <= count + 4'd1;
                if (count == 4'd11) state <= IDLE;
            end

            default: state <= IDLE;
        endcase

        if (rst) begin
            state <= IDLE;
            tx_en <= 1'b0;
            tx_er <= 1'b0;
        end
    end

endmodule

`default_nettype wire
