// Sensor capture in clk_pix and the FIFO towards clk_sys
//
// We sample the sensor on the rising PIXCLK edge and turn it into FIFO entries:
// one per active pixel, a marker when LINE_VALID falls and one when FRAME_VALID
// falls. Capture starts only on a FRAME_VALID rise, so after a reset we never
// start in the middle of a frame. If an entry finds the FIFO full we stop
// capturing, send an abort marker and wait for the next FRAME_VALID rise.
`default_nettype none

module ght_capture
    import ght_front_pkg::*;
#(
    parameter int FIFO_DEPTH_LOG2 = 4
) (
    input  wire logic                   clk_pix,
    input  wire logic                   rst_pix,
    input  wire logic [9:0]             sen_d,
    input  wire logic                   sen_fv,
    input  wire logic                   sen_lv,

    input  wire logic                   clk_sys,
    input  wire logic                   rst_sys,
    output logic                        entry_valid,
    input  wire logic                   entry_ready,
    output logic [ENTRY_WIDTH-1:0]      entry_data
);

    // Input registers
    logic [9:0] d_q;
    logic       fv_q;
    logic       lv_q;

    always_ff @(posedge clk_pix) begin
        d_q  <= sen_d;
        fv_q <= sen_fv;
        lv_q <= sen_lv;
    end

    // Framing
    logic fv_prev;
    logic lv_prev;
    logic in_frame;
    logic overrun;
    logic frame_open;
    logic entry_needed;
    logic [ENTRY_WIDTH-1:0] entry_next;

    assign frame_open = in_frame || (fv_q && !fv_prev && !overrun);

    always_comb begin
        entry_needed = 1'b0;
        entry_next   = '0;
        if (frame_open && fv_q && lv_q) begin
            entry_needed = 1'b1;
            entry_next   = {ENTRY_PIXEL, d_q};
        end else if (in_frame && !fv_q) begin
            entry_needed = 1'b1;
            entry_next   = {ENTRY_FRAME_END, 10'd0};
        end else if (in_frame && lv_prev && !lv_q) begin
            entry_needed = 1'b1;
            entry_next   = {ENTRY_LINE_END, 10'd0};
        end
    end

    // FIFO write side
    logic                   wr_valid;
    logic                   wr_ready;
    logic [ENTRY_WIDTH-1:0] wr_data;
    logic                   slot_free;

    assign slot_free = !wr_valid || wr_ready;

    always_ff @(posedge clk_pix) begin
        if (rst_pix) begin
            fv_prev  <= 1'b1;
            lv_prev  <= 1'b0;
            in_frame <= 1'b0;
            overrun  <= 1'b0;
            wr_valid <= 1'b0;
            wr_data  <= '0;
        end else begin
            fv_prev <= fv_q;
            lv_prev <= lv_q;

            if (!fv_q)            in_frame <= 1'b0;
            else if (frame_open)  in_frame <= 1'b1;

            if (slot_free) begin
                if (overrun) begin
                    wr_valid <= 1'b1;
                    wr_data  <= {ENTRY_ABORT, 10'd0};
                    overrun  <= 1'b0;
                end else begin
                    wr_valid <= entry_needed;
                    wr_data  <= entry_next;
                end
            end else if (entry_needed) begin
                overrun  <= 1'b1;
                in_frame <= 1'b0;
            end
        end
    end

    ght_cdc_fifo #(
        .WIDTH      (ENTRY_WIDTH),
        .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
    ) fifo (
        .wr_clk   (clk_pix),
        .wr_rst   (rst_pix),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_data  (wr_data),
        .rd_clk   (clk_sys),
        .rd_rst   (rst_sys),
        .rd_valid (entry_valid),
        .rd_ready (entry_ready),
        .rd_data  (entry_data)
    );

endmodule

`default_nettype wire
