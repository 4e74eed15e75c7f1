// Reset synchronizer, asynchronous assert and synchronous release
`default_nettype none

module ght_reset_sync (
    input  wire logic clk,
    input  wire logic arst,
    output logic      rst
);

    logic [2:0] stages = 3'b111;

    always_ff @(posedge clk or posedge arst) begin
        if (arst) stages <= 3'b111;
        else      stages <= {stages[1:0], 1'b0};
    end

    assign rst = stages[2];

endmodule

`default_nettype wire
