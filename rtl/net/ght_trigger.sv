// Encoder counter, exposure latch and strobe
//
// The encoder is counted on every edge of A and B. A rising EXPOSURE edge
// latches the count and the trigger code seen 8 clocks earlier, and 8 clocks
// later the code is sampled again, a mismatch marking the latch unstable.
// At frame_start the last complete latch goes into the frame's descriptor,
// with latch_missing set when no exposure edge came since the last frame.
`default_nettype none

module ght_trigger (
    input  wire logic        clk,
    input  wire logic        rst,

    input  wire logic        enc_a,
    input  wire logic        enc_b,
    input  wire logic [4:0]  trig,
    input  wire logic        exposure,
    output logic             strobe,

    output logic [31:0]      encoder,
    input  wire logic        frame_start,
    output logic [31:0]      latch_encoder,
    output logic [4:0]       latch_trigger,
    output logic             latch_unstable,
    output logic             latch_missing
);

    logic       a_sync, b_sync, exposure_sync;
    logic [4:0] trig_sync;

    ght_sync #(.WIDTH(8)) pins (
        .clk (clk),
        .d   ({enc_a, enc_b, exposure, trig}),
        .q   ({a_sync, b_sync, exposure_sync, trig_sync})
    );

    // Quadrature decoder, x4, a step on one line at a time
    logic a_last, b_last;
    logic step;
    logic down;

    assign step = (a_sync ^ a_last) != (b_sync ^ b_last);
    assign down = (a_sync ^ b_sync) == (b_sync ^ b_last);

    always_ff @(posedge clk) begin
        a_last <= a_sync;
        b_last <= b_sync;
        if (step) encoder <= encoder + (down ? 32'hFFFF_FFFF : 32'd1);
        if (rst) encoder <= '0;
    end

    // Trigger history, the oldest entry is the code 8 clocks back
    logic [7:0][4:0] history;
    logic            exposure_last;

    always_ff @(posedge clk) begin
        history       <= {history[6:0], trig_sync};
        exposure_last <= exposure_sync;
        strobe        <= exposure_sync;
        if (rst) strobe <= 1'b0;
    end

    // Exposure latch
    logic [31:0] edge_encoder;
    logic [4:0]  edge_trigger;
    logic [3:0]  settle;
    logic        sampling;
    logic [31:0] complete_encoder;
    logic [4:0]  complete_trigger;
    logic        complete_unstable;
    logic        seen;
    logic        completing;

    assign completing = sampling && settle == 4'd7;

    always_ff @(posedge clk) begin
        if (exposure_sync && !exposure_last) begin
            edge_encoder <= encoder;
            edge_trigger <= history[7];
            settle       <= 4'd0;
            sampling     <= 1'b1;
        end else if (sampling) begin
            settle <= settle + 4'd1;
            if (completing) begin
                sampling          <= 1'b0;
                complete_encoder  <= edge_encoder;
                complete_trigger  <= edge_trigger;
                complete_unstable <= trig_sync != edge_trigger;
                seen              <= 1'b1;
            end
        end

        // A latch that completes in the frame_start clock still counts
        if (frame_start) begin
            latch_encoder  <= completing ? edge_encoder : complete_encoder;
            latch_trigger  <= completing ? edge_trigger : complete_trigger;
            latch_unstable <= completing ? trig_sync != edge_trigger : complete_unstable;
            latch_missing  <= !seen && !completing;
            seen           <= 1'b0;
        end

        if (rst) begin
            sampling          <= 1'b0;
            seen              <= 1'b0;
            complete_encoder  <= '0;
            complete_trigger  <= '0;
            complete_unstable <= 1'b0;
            latch_encoder     <= '0;
            latch_trigger     <= '0;
            latch_unstable    <= 1'b0;
            latch_missing     <= 1'b0;
        end
    end

endmodule

`default_nettype wire
