// Two-flop synchronizer for level signals
`default_nettype none

module ght_sync #(
    parameter int WIDTH = 1
) (
    input  wire logic             clk,
    input  wire logic [WIDTH-1:0] d,
    output logic      [WIDTH-1:0] q
);

    (* keep *) logic [WIDTH-1:0] meta = '0;

    initial q = '0;

    always_ff @(posedge clk) begin
        meta <= d;
        q    <= meta;
    end

endmodule

`default_nettype wire
