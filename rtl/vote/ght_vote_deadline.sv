`default_nettype none

// Voting deadline timer
module ght_vote_deadline (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic        frame_last_pixel,
    input  logic [31:0] cfg_deadline,
    output logic        deadline_hit
);

    logic        counting;
    logic [31:0] remaining;

    // deadline_hit is high from cfg_deadline clocks after the last pixel pulse (at least
    // one) until the next start. A pulse in the same clock as start arms the timer.
    always_ff @(posedge clk) begin
        if (rst || (start && !frame_last_pixel)) begin
            counting     <= 1'b0;
            deadline_hit <= 1'b0;
        end else if (frame_last_pixel) begin
            counting     <= cfg_deadline > 32'd1;
            deadline_hit <= cfg_deadline <= 32'd1;
        end else if (counting && remaining == 32'd1) begin
            counting     <= 1'b0;
            deadline_hit <= 1'b1;
        end

        if (frame_last_pixel)
            remaining <= cfg_deadline - 32'd1;
        else if (counting)
            remaining <= remaining - 32'd1;
    end

endmodule

`default_nettype wire
