// CORDIC vectoring of the pose (a, b), bit-serial
//
// This is the front end's vectoring (fold, guard bits, the same 12 arctangents)
// at one bit a clock, since refinement needs it only five times a peak. x and y
// circulate LSB first through 20-bit shift registers. One run, a load pass and
// 12 iterations, takes 260 clocks.
`default_nettype none

module ght_refine_cordic (
    input  wire logic               clk,
    input  wire logic               rst,

    // Inputs are held from start until done
    input  wire logic               start,
    input  wire logic signed [15:0] in_x,
    input  wire logic signed [15:0] in_y,

    output logic                    done,
    output logic signed [19:0]      x,
    output logic signed [17:0]      z,          // base + z + 128
    output logic      [8:0]         angle
);

    localparam logic signed [17:0] ATAN [12] = '{
        18'sd15360, 18'sd9068, 18'sd4791, 18'sd2432, 18'sd1221, 18'sd611,
        18'sd306,   18'sd153,  18'sd76,   18'sd38,   18'sd19,   18'sd10
    };

    logic [19:0] y;
    logic        running;
    logic        loading;
    logic [3:0]  step;
    logic [4:0]  bit_index;
    logic        fold;
    logic        down;
    logic        sign_x;
    logic        sign_y;
    logic        carry_x;
    logic        carry_y;

    // Operand bits of this clock. In step j of an iteration the register holds
    // the old bits j to 19 at the bottom, so the old bit j + i of the other
    // operand sits at tap i, and the sign stands in for bits above 19.
    logic [3:0]  source;
    logic        input_x;
    logic        input_y;
    logic        beyond;
    logic        shifted_x;
    logic        shifted_y;
    logic        add_x;
    logic        add_y;
    logic        first;

    assign source  = 4'(bit_index - 5'd2);
    assign input_x = bit_index < 5'd2 ? 1'b0 : bit_index > 5'd17 ? in_x[15] : in_x[source];
    assign input_y = bit_index < 5'd2 ? 1'b0 : bit_index > 5'd17 ? in_y[15] : in_y[source];
    assign beyond  = 6'(bit_index) + 6'(step) > 6'd19;
    assign first   = bit_index == '0;

    // Direction and signs come from the registers, except in an iteration's first
    // step, which loads them
    logic down_now;
    logic sign_x_now;
    logic sign_y_now;

    assign down_now   = first ? y[19] : down;
    assign sign_x_now = first ? x[19] : sign_x;
    assign sign_y_now = first ? y[19] : sign_y;
    assign shifted_x  = beyond ? sign_x_now : x[5'(step)];
    assign shifted_y  = beyond ? sign_y_now : y[5'(step)];

    // Load pass: x0 = in << 2, or when folded its negation as inverted bits and
    // a carry of one. Iteration, y >= 0: x + (y >>> i), y - (x >>> i), otherwise
    // the other way.
    always_comb begin
        if (loading) begin
            add_x = fold ? !input_x : input_x;
            add_y = fold ? !input_y : input_y;
        end else begin
            add_x = down_now ? !shifted_y : shifted_y;
            add_y = down_now ? shifted_x : !shifted_x;
        end
    end

    logic operand_x;
    logic operand_y;
    logic carry_in_x;
    logic carry_in_y;

    assign operand_x  = loading ? 1'b0 : x[0];
    assign operand_y  = loading ? 1'b0 : y[0];
    assign carry_in_x = first ? (loading ? fold : down_now) : carry_x;
    assign carry_in_y = first ? (loading ? fold : !down_now) : carry_y;

    always_ff @(posedge clk) begin
        done <= 1'b0;

        if (start) begin
            running   <= 1'b1;
            loading   <= 1'b1;
            step      <= '0;
            bit_index <= '0;
            fold      <= in_x < 0;
            z         <= in_x < 0 ? 18'sd61568 : 18'sd128;
        end else if (running) begin
            x       <= {operand_x ^ add_x ^ carry_in_x, x[19:1]};
            y       <= {operand_y ^ add_y ^ carry_in_y, y[19:1]};
            carry_x <= operand_x & add_x | carry_in_x & (operand_x ^ add_x);
            carry_y <= operand_y & add_y | carry_in_y & (operand_y ^ add_y);

            bit_index <= bit_index == 5'd19 ? 5'd0 : bit_index + 1'b1;
            if (bit_index == 5'd19) begin
                loading <= 1'b0;
                if (!loading) step <= step + 1'b1;
                if (!loading && step == 4'd11) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end

        // Direction and signs of the iteration's old values
        if (running && !loading && first) begin
            down   <= y[19];
            sign_x <= x[19];
            sign_y <= y[19];
            z      <= y[19] ? z - ATAN[step] : z + ATAN[step];
        end

        if (rst) begin
            running <= 1'b0;
            done    <= 1'b0;
        end
    end

    // Angle code as the front end rounds it. z starts with the rounding constant
    // 128 in it, which the pose report takes out again.
    logic signed [9:0] code;

    assign code  = 10'(z >>> 8);
    assign angle = code < 0 ? 9'(code + 10'sd480) : 9'(code);

endmodule

`default_nettype wire
