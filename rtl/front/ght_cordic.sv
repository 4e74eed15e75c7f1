// Pipelined CORDIC vectoring, gradient to magnitude and angle code
//
// The vector is folded into the right half-plane, then 12 vectoring iterations
// run one per register stage. Magnitude carries the CORDIC gain of about 1.647.
// Angle is in 480 codes a turn. A tag travels alongside each sample.
`default_nettype none

module ght_cordic #(
    parameter int TAG_WIDTH = 10
) (
    input  wire logic                 clk,
    input  wire logic                 rst,
    input  wire logic                 in_valid,
    input  wire logic [TAG_WIDTH-1:0] in_tag,
    input  wire logic signed [15:0]   in_gx,
    input  wire logic signed [15:0]   in_gy,
    output logic                      out_valid,
    output logic      [TAG_WIDTH-1:0] out_tag,
    output logic      [15:0]          out_mag,
    output logic      [8:0]           out_angle
);

    localparam int STAGES = 12;

    // Arctangents in 1/256 code
    localparam logic signed [16:0] ATAN [STAGES] = '{
        17'sd15360, 17'sd9068, 17'sd4791, 17'sd2432, 17'sd1221, 17'sd611,
        17'sd306,   17'sd153,  17'sd76,   17'sd38,   17'sd19,   17'sd10
    };

    logic                 valid [STAGES+1];
    logic [TAG_WIDTH-1:0] tag   [STAGES+1];
    logic                 left  [STAGES+1];
    logic signed [19:0]   x     [STAGES+1];
    logic signed [19:0]   y     [STAGES+1];
    logic signed [16:0]   z     [STAGES+1];

    // Fold and guard bits
    always_ff @(posedge clk) begin
        if (rst) valid[0] <= 1'b0;
        else     valid[0] <= in_valid;

        tag[0]  <= in_tag;
        left[0] <= in_gx < 0;
        z[0]    <= '0;
        if (in_gx < 0) begin
            x[0] <= -(20'(in_gx) <<< 2);
            y[0] <= -(20'(in_gy) <<< 2);
        end else begin
            x[0] <= 20'(in_gx) <<< 2;
            y[0] <= 20'(in_gy) <<< 2;
        end
    end

    // Iterations
    for (genvar i = 0; i < STAGES; i++) begin : iteration
        always_ff @(posedge clk) begin
            if (rst) valid[i+1] <= 1'b0;
            else     valid[i+1] <= valid[i];

            tag[i+1]  <= tag[i];
            left[i+1] <= left[i];
            if (y[i] >= 0) begin
                x[i+1] <= x[i] + (y[i] >>> i);
                y[i+1] <= y[i] - (x[i] >>> i);
                z[i+1] <= z[i] + ATAN[i];
            end else begin
                x[i+1] <= x[i] - (y[i] >>> i);
                y[i+1] <= y[i] + (x[i] >>> i);
                z[i+1] <= z[i] - ATAN[i];
            end
        end
    end

    // Magnitude and angle code
    logic signed [17:0] turn;
    logic signed [9:0]  code;

    assign turn = 18'(z[STAGES]) + (left[STAGES] ? 18'sd61440 : 18'sd0) + 18'sd128;
    assign code = 10'(turn >>> 8);

    always_ff @(posedge clk) begin
        if (rst) out_valid <= 1'b0;
        else     out_valid <= valid[STAGES];

        out_tag   <= tag[STAGES];
        out_mag   <= 16'(x[STAGES] >>> 2);
        out_angle <= code < 0 ? 9'(code + 10'sd480) : 9'(code);
    end

endmodule

`default_nettype wire
