// ECP5 block RAM and multiplier for the netlist run, since Yosys has them only as blackboxes
`timescale 1ps / 1ps
`default_nettype none

// The primitives keep their vendor names and full parameter lists, since the netlist names them
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
// The read registers power up at zero, as the block RAM's do
/* verilator lint_off PROCASSINIT */

// Block RAM in the forms that synth_ecp5 makes: ports of 9 or 18 bits, or a 36-bit write on
// port A with a 36-bit read on port B, outputs not registered. Any other setting stops the
// run at time zero, so that a netlist never runs on a mode this model does not have.
// The array is 1024 words of 18 bits. A 9-bit port takes the upper half of a word when AD3
// is set, and a 36-bit access covers an even word and the odd one after it.
module DP16KD #(
    parameter int DATA_WIDTH_A = 18,
    parameter int DATA_WIDTH_B = 18,
    parameter string REGMODE_A = "NOREG",
    parameter string REGMODE_B = "NOREG",
    parameter string RESETMODE = "SYNC",
    parameter string ASYNC_RESET_RELEASE = "SYNC",
    parameter string CSDECODE_A = "0b000",
    parameter string CSDECODE_B = "0b000",
    parameter string WRITEMODE_A = "NORMAL",
    parameter string WRITEMODE_B = "NORMAL",
    parameter string CLKAMUX = "CLKA",
    parameter string CLKBMUX = "CLKB",
    parameter string GSR = "ENABLED",
    parameter logic [319:0] INITVAL_00 = '0,
    parameter logic [319:0] INITVAL_01 = '0,
    parameter logic [319:0] INITVAL_02 = '0,
    parameter logic [319:0] INITVAL_03 = '0,
    parameter logic [319:0] INITVAL_04 = '0,
    parameter logic [319:0] INITVAL_05 = '0,
    parameter logic [319:0] INITVAL_06 = '0,
    parameter logic [319:0] INITVAL_07 = '0,
    parameter logic [319:0] INITVAL_08 = '0,
    parameter logic [319:0] INITVAL_09 = '0,
    parameter logic [319:0] INITVAL_0A = '0,
    parameter logic [319:0] INITVAL_0B = '0,
    parameter logic [319:0] INITVAL_0C = '0,
    parameter logic [319:0] INITVAL_0D = '0,
    parameter logic [319:0] INITVAL_0E = '0,
    parameter logic [319:0] INITVAL_0F = '0,
    parameter logic [319:0] INITVAL_10 = '0,
    parameter logic [319:0] INITVAL_11 = '0,
    parameter logic [319:0] INITVAL_12 = '0,
    parameter logic [319:0] INITVAL_13 = '0,
    parameter logic [319:0] INITVAL_14 = '0,
    parameter logic [319:0] INITVAL_15 = '0,
    parameter logic [319:0] INITVAL_16 = '0,
    parameter logic [319:0] INITVAL_17 = '0,
    parameter logic [319:0] INITVAL_18 = '0,
    parameter logic [319:0] INITVAL_19 = '0,
    parameter logic [319:0] INITVAL_1A = '0,
    parameter logic [319:0] INITVAL_1B = '0,
    parameter logic [319:0] INITVAL_1C = '0,
    parameter logic [319:0] INITVAL_1D = '0,
    parameter logic [319:0] INITVAL_1E = '0,
    parameter logic [319:0] INITVAL_1F = '0,
    parameter logic [319:0] INITVAL_20 = '0,
    parameter logic [319:0] INITVAL_21 = '0,
    parameter logic [319:0] INITVAL_22 = '0,
    parameter logic [319:0] INITVAL_23 = '0,
    parameter logic [319:0] INITVAL_24 = '0,
    parameter logic [319:0] INITVAL_25 = '0,
    parameter logic [319:0] INITVAL_26 = '0,
    parameter logic [319:0] INITVAL_27 = '0,
    parameter logic [319:0] INITVAL_28 = '0,
    parameter logic [319:0] INITVAL_29 = '0,
    parameter logic [319:0] INITVAL_2A = '0,
    parameter logic [319:0] INITVAL_2B = '0,
    parameter logic [319:0] INITVAL_2C = '0,
    parameter logic [319:0] INITVAL_2D = '0,
    parameter logic [319:0] INITVAL_2E = '0,
    parameter logic [319:0] INITVAL_2F = '0,
    parameter logic [319:0] INITVAL_30 = '0,
    parameter logic [319:0] INITVAL_31 = '0,
    parameter logic [319:0] INITVAL_32 = '0,
    parameter logic [319:0] INITVAL_33 = '0,
    parameter logic [319:0] INITVAL_34 = '0,
    parameter logic [319:0] INITVAL_35 = '0,
    parameter logic [319:0] INITVAL_36 = '0,
    parameter logic [319:0] INITVAL_37 = '0,
    parameter logic [319:0] INITVAL_38 = '0,
    parameter logic [319:0] INITVAL_39 = '0,
    parameter logic [319:0] INITVAL_3A = '0,
    parameter logic [319:0] INITVAL_3B = '0,
    parameter logic [319:0] INITVAL_3C = '0,
    parameter logic [319:0] INITVAL_3D = '0,
    parameter logic [319:0] INITVAL_3E = '0,
    parameter logic [319:0] INITVAL_3F = '0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
                DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
                DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // Pins as vectors
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                             ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                             ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [2:0] select_a = {CSA2, CSA1, CSA0};
    wire [2:0] select_b = {CSB2, CSB1, CSB0};

    wire clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;
    wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
    wire async_reset_b = RESETMODE == "ASYNC" && RSTB;
    wire sync_reset_a = RESETMODE == "SYNC" && RSTA;
    wire sync_reset_b = RESETMODE == "SYNC" && RSTB;

    // Both ports write the array, each on its own clock
    /* verilator lint_off MULTIDRIVEN */
    logic [17:0] memory[1024];
    /* verilator lint_on MULTIDRIVEN */
    logic [17:0] read_a = '0, read_b = '0, wide_low = '0, wide_high = '0;
    logic [2:0] decode_a = '0, decode_b = '0;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
        (DATA_WIDTH_B == 36) ? wide_low : read_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
        (DATA_WIDTH_B == 36) ? wide_high : read_b;

    // Settings check and initial contents, 16 words of 18 bits in each 320-bit row
    localparam logic [319:0] INITVAL[64] = '{
        INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06,
        INITVAL_07, INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D,
        INITVAL_0E, INITVAL_0F, INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14,
        INITVAL_15, INITVAL_16, INITVAL_17, INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B,
        INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F, INITVAL_20, INITVAL_21, INITVAL_22,
        INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27, INITVAL_28, INITVAL_29,
        INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F, INITVAL_30,
        INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
        INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E,
        INITVAL_3F};

    function automatic bit narrow_width(input int width);
        return width == 9 || width == 18;
    endfunction

    function automatic bit write_mode(input string mode);
        return mode == "NORMAL" || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
    endfunction

    function automatic bit clock_mux(input string mux, input string pin);
        return mux == pin || mux == "INV";
    endfunction

    function automatic bit chip_select_code(input string code);
        return code.len() == 5 && code.substr(0, 1) == "0b";
    endfunction

    function automatic logic [2:0] chip_select(input string code);
        return {code.substr(2, 2) == "1", code.substr(3, 3) == "1", code.substr(4, 4) == "1"};
    endfunction

    initial begin
        if (!((narrow_width(DATA_WIDTH_A) && narrow_width(DATA_WIDTH_B)) ||
              (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)) ||
            REGMODE_A != "NOREG" || REGMODE_B != "NOREG" ||
            !write_mode(WRITEMODE_A) || !write_mode(WRITEMODE_B) ||
            !clock_mux(CLKAMUX, "CLKA") || !clock_mux(CLKBMUX, "CLKB") ||
            !(RESETMODE == "SYNC" || RESETMODE == "ASYNC") ||
            !chip_select_code(CSDECODE_A) || !chip_select_code(CSDECODE_B))
            $fatal(1, "%m: DP16KD setting not modelled: widths %0d/%0d, REGMODE %s/%s, %s",
                   DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B,
                   $sformatf("WRITEMODE %s/%s", WRITEMODE_A, WRITEMODE_B));
        decode_a = chip_select(CSDECODE_A);
        decode_b = chip_select(CSDECODE_B);
        for (int row = 0; row < 64; row++)
            for (int slot = 0; slot < 16; slot++)
                memory[row * 16 + slot] = INITVAL[row][slot * 20+:18];
    end

    // Word after a write: AD1 and AD0 enable the two bytes of an 18-bit port, and AD3 picks
    // the half that a 9-bit port writes
    function automatic logic [17:0] merge(input logic [17:0] old, input logic [17:0] data,
                                          input int width, input logic upper,
                                          input logic [1:0] enables);
        logic [17:0] word;
        word = old;
        if (width == 9) begin
            if (upper) word[17:9] = data[8:0];
            else word[8:0] = data[8:0];
        end else begin
            if (enables[0]) word[8:0] = data[8:0];
            if (enables[1]) word[17:9] = data[17:9];
        end
        return word;
    endfunction

    function automatic logic [17:0] lane(input logic [17:0] word, input int width,
                                         input logic upper);
        if (width == 9) return {9'd0, upper ? word[17:9] : word[8:0]};
        return word;
    endfunction

    // Writes go into the array with nonblocking assignments, so that the other port reads
    // the old word when both ports meet on one address in the same clock edge.

    // Port A
    always @(posedge clock_a or posedge async_reset_a) begin : port_a
        logic [17:0] old, written;
        if (async_reset_a) begin
            read_a <= '0;
        end else if (CEA && select_a == decode_a) begin
            if (DATA_WIDTH_A == 36) begin
                if (WEA) begin
                    memory[{address_a[13:5], 1'b0}] <=
                        merge(memory[{address_a[13:5], 1'b0}], data_a, 18, 1'b0, address_a[1:0]);
                    memory[{address_a[13:5], 1'b1}] <=
                        merge(memory[{address_a[13:5], 1'b1}], data_b, 18, 1'b0, address_a[3:2]);
                end
            end else begin
                old = memory[address_a[13:4]];
                written = merge(old, data_a, DATA_WIDTH_A, address_a[3], address_a[1:0]);
                if (WEA) memory[address_a[13:4]] <= written;
                if (sync_reset_a) read_a <= '0;
                else if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                    read_a <= lane(old, DATA_WIDTH_A, address_a[3]);
                else if (WRITEMODE_A == "WRITETHROUGH")
                    read_a <= lane(written, DATA_WIDTH_A, address_a[3]);
            end
        end
    end

    // Port B, which also makes the 36-bit read
    always @(posedge clock_b or posedge async_reset_b) begin : port_b
        logic [17:0] old, written;
        if (async_reset_b) begin
            read_b <= '0;
            wide_low <= '0;
            wide_high <= '0;
        end else if (CEB && select_b == decode_b) begin
            if (DATA_WIDTH_B == 36) begin
                if (sync_reset_b) begin
                    wide_low <= '0;
                    wide_high <= '0;
                end else begin
                    wide_low <= memory[{address_b[13:5], 1'b0}];
                    wide_high <= memory[{address_b[13:5], 1'b1}];
                end
            end else begin
                old = memory[address_b[13:4]];
                written = merge(old, data_b, DATA_WIDTH_B, address_b[3], address_b[1:0]);
                if (WEB) memory[address_b[13:4]] <= written;
                if (sync_reset_b) read_b <= '0;
                else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    read_b <= lane(old, DATA_WIDTH_B, address_b[3]);
                else if (WRITEMODE_B == "WRITETHROUGH")
                    read_b <= lane(written, DATA_WIDTH_B, address_b[3]);
            end
        end
    end

    // verilator lint_off UNUSEDSIGNAL
    // Output registers are not modelled, so the output enables have no effect, and AD2 of
    // port B only matters to the 1, 2 and 4-bit widths
    wire unused = OCEA ^ OCEB ^ address_b[2];
    // verilator lint_on UNUSEDSIGNAL

endmodule

// Multiplier with every register bypassed, the only form that synth_ecp5 makes. The
// registered forms and the shift inputs stop the run instead.
module MULT18X18D #(
    parameter string REG_INPUTA_CLK = "NONE",
    parameter string REG_INPUTA_CE = "CE0",
    parameter string REG_INPUTA_RST = "RST0",
    parameter string REG_INPUTB_CLK = "NONE",
    parameter string REG_INPUTB_CE = "CE0",
    parameter string REG_INPUTB_RST = "RST0",
    parameter string REG_INPUTC_CLK = "NONE",
    parameter string REG_INPUTC_CE = "CE0",
    parameter string REG_INPUTC_RST = "RST0",
    parameter string REG_PIPELINE_CLK = "NONE",
    parameter string REG_PIPELINE_CE = "CE0",
    parameter string REG_PIPELINE_RST = "RST0",
    parameter string REG_OUTPUT_CLK = "NONE",
    parameter string REG_OUTPUT_CE = "CE0",
    parameter string REG_OUTPUT_RST = "RST0",
    parameter string CLK0_DIV = "ENABLED",
    parameter string CLK1_DIV = "ENABLED",
    parameter string CLK2_DIV = "ENABLED",
    parameter string CLK3_DIV = "ENABLED",
    parameter string HIGHSPEED_CLK = "NONE",
    parameter string GSR = "ENABLED",
    parameter string CAS_MATCH_REG = "FALSE",
    parameter string SOURCEB_MODE = "B_SHIFT",
    parameter string MULT_BYPASS = "DISABLED",
    parameter string RESETMODE = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9,
                A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9,
                B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9,
                C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
                SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
                SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
                SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
                SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
                ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
                ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
                ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
                P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
                P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9,
                     A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9,
                     B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9,
                     C8, C7, C6, C5, C4, C3, C2, C1, C0};

    initial begin
        if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE" ||
            REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
            $fatal(1, "%m: MULT18X18D setting not modelled: registers %s %s %s %s %s, bypass %s",
                   REG_INPUTA_CLK, REG_INPUTB_CLK, REG_INPUTC_CLK, REG_PIPELINE_CLK,
                   REG_OUTPUT_CLK, MULT_BYPASS);
    end

    always @(SOURCEA or SOURCEB)
        if (SOURCEA || SOURCEB) $fatal(1, "%m: MULT18X18D shift inputs not modelled");

    // Product of 19-bit operands, sign-extended only where the operand is signed
    wire signed [18:0] a_operand = {SIGNEDA & a[17], a};
    wire signed [18:0] b_operand = {SIGNEDB & b[17], b};
    wire signed [37:0] product = a_operand * b_operand;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
    assign SIGNEDP = SIGNEDA | SIGNEDB;
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
            ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
            ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
            ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
            SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
            SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b;

    // verilator lint_off UNUSEDSIGNAL
    // Clocks, enables, resets and shift inputs only serve the registered forms
    wire unused = ^{CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
                    SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
                    SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
                    SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
                    SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0, product[37:36]};
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
