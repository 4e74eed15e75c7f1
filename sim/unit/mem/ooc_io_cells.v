// Fabric stand-ins for the I/O registers, read only by timing.sh, since the
// out-of-context flow has no pads to put ODDRX1F and IDDRX1F in
module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
    reg rise, fall;
    always @(posedge SCLK) begin
        rise <= D0;
        fall <= D1;
    end
    assign Q = rise ^ fall ^ RST;
endmodule

module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
    reg sample;
    always @(posedge SCLK) begin
        sample <= D;
        Q0 <= sample;
        Q1 <= D ^ RST;
    end
endmodule
