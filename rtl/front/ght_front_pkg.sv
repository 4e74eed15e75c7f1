// Capture FIFO entry format and front-end drop reasons
`default_nettype none

// Every user takes only part of this package
/* verilator lint_off UNUSEDPARAM */
package ght_front_pkg;

    // Entry is {kind, data}, data is the pixel for ENTRY_PIXEL and zero otherwise
    localparam int ENTRY_WIDTH = 12;

    localparam logic [1:0] ENTRY_PIXEL     = 2'd0;
    localparam logic [1:0] ENTRY_LINE_END  = 2'd1;
    localparam logic [1:0] ENTRY_FRAME_END = 2'd2;
    localparam logic [1:0] ENTRY_ABORT     = 2'd3;

    localparam logic [2:0] DROP_LINE_LENGTH = 3'd1;
    localparam logic [2:0] DROP_SHORT_FRAME = 3'd2;
    localparam logic [2:0] DROP_LONG_FRAME  = 3'd3;
    localparam logic [2:0] DROP_PIXCLK      = 3'd4;
    localparam logic [2:0] DROP_OVERRUN     = 3'd5;

endpackage
/* verilator lint_on UNUSEDPARAM */

`default_nettype wire
