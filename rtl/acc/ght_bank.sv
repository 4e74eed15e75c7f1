`default_nettype none

// One accumulator bank: 2,048 words of three 12-bit cells with a read-modify-write
// pipeline that takes one update a clock and never stalls. The stages are S0 (update
// register), S1 (EBR read), S2 (EBR output register), S3 (saturating add) and S4
// (write). As an update enters S0 we compare its word with the four updates that
// will then be ahead of it and decide once where its old value will come from: the
// newest matching write, caught from S4 in the stage where it goes by, or else the EBR.
module ght_bank (
    input  logic                 clk,
    input  logic                 rst,

    input  logic                 update_valid,
    input  logic [10:0]          update_word,
    input  logic [2:0][4:0]      update_weight,

    input  logic                 scan_read,
    input  logic                 scan_clear,
    input  logic [10:0]          scan_word,
    output logic [35:0]          read_data,

    output logic                 busy
);

    localparam int CellMax = 4095;

    logic [35:0] memory [2048];

    // Power-up contents are zero on the EBR as well.
    initial begin
        for (int i = 0; i < 2048; i++) memory[i] = '0;
    end

    // Stage registers. The write flag marks updates and clears, the read flag
    // everything that needs the EBR data.
    logic            s0_write, s1_write, s2_write, s3_write, s4_write;
    logic            s0_read, s1_read;
    logic            s0_clear, s1_clear, s2_clear;
    logic [10:0]     s0_word, s1_word, s2_word, s3_word, s4_word;
    logic [2:0][4:0] s1_weight, s2_weight, s3_weight;
    logic [35:0]     s4_data;

    // Forward source of the incoming update, newest write first. We compare its word
    // with the stages one clock before it reaches S0, against the updates that will
    // then be in S1 to S4, so S0 holds the choice as flags and the S4 capture on the
    // edge into S1 has a registered select.
    logic [10:0] incoming_word;
    logic [4:1]  match;

    always_comb begin
        incoming_word = update_word | (scan_read ? scan_word : 11'd0);
        match[1] = s0_write && s0_word == incoming_word;
        match[2] = s1_write && s1_word == incoming_word;
        match[3] = s2_write && s2_word == incoming_word;
        match[4] = s3_write && s3_word == incoming_word;
    end

    // S0 update register. The crossbar drives a zero word when it has no update,
    // and it is idle during the search.
    logic [2:0][4:0] s0_weight;
    logic            from_s4_at_s3, from_s4_at_s2, from_s4_at_s1, from_s4_at_s0, from_ram;

    always_ff @(posedge clk) begin
        s0_write      <= update_valid || scan_clear;
        s0_read       <= update_valid || scan_read;
        s0_clear      <= scan_clear;
        s0_word       <= incoming_word;
        s0_weight     <= update_weight;
        from_s4_at_s3 <= match[1];
        from_s4_at_s2 <= match[2] && !match[1];
        from_s4_at_s1 <= match[3] && !match[2] && !match[1];
        from_s4_at_s0 <= match[4] && !match[3] && !match[2] && !match[1];
        from_ram      <= (update_valid || scan_read) && match == 4'b0000;
        if (rst) begin
            s0_write      <= 1'b0;
            s0_read       <= 1'b0;
            s0_clear      <= 1'b0;
            from_s4_at_s3 <= 1'b0;
            from_s4_at_s2 <= 1'b0;
            from_s4_at_s1 <= 1'b0;
            from_s4_at_s0 <= 1'b0;
            from_ram      <= 1'b0;
        end
    end

    // S1 EBR read. A write of the same word on this edge leaves the read data
    // undefined, which is why the distance-4 value is caught here.
    logic [35:0] ram_q;
    logic        s1_from_ram, s1_from_s4_at_s1, s1_from_s4_at_s2, s1_from_s4_at_s3;
    logic [35:0] s1_forward;

    always_ff @(posedge clk) begin
        ram_q <= memory[s0_word];
    end

    always_ff @(posedge clk) begin
        s1_write         <= s0_write;
        s1_read          <= s0_read;
        s1_clear         <= s0_clear;
        s1_word          <= s0_word;
        s1_weight        <= s0_weight;
        s1_from_ram      <= from_ram;
        s1_from_s4_at_s1 <= from_s4_at_s1;
        s1_from_s4_at_s2 <= from_s4_at_s2;
        s1_from_s4_at_s3 <= from_s4_at_s3;
        s1_forward       <= from_s4_at_s0 ? s4_data : '0;
        if (rst) begin
            s1_write <= 1'b0;
            s1_read  <= 1'b0;
        end
    end

    // S2 EBR output register, zero unless the EBR data is the one wanted. Every
    // source but one is zero from here on, so the stages below only OR them.
    logic [35:0] s2_ram, s2_forward_early, s2_forward_late;
    logic        s2_from_s4_at_s2, s2_from_s4_at_s3;

    always_ff @(posedge clk) begin
        s2_write         <= s1_write;
        s2_clear         <= s1_clear;
        s2_word          <= s1_word;
        s2_weight        <= s1_weight;
        s2_from_s4_at_s2 <= s1_from_s4_at_s2;
        s2_from_s4_at_s3 <= s1_from_s4_at_s3;
        s2_ram           <= s1_read && s1_from_ram ? ram_q : '0;
        s2_forward_early <= s1_forward;
        s2_forward_late  <= s1_from_s4_at_s1 ? s4_data : '0;
        if (rst) s2_write <= 1'b0;
    end

    assign read_data = s2_ram;

    // S3 old value
    logic [35:0] s3_base, s3_forward;
    logic        s3_from_s4;

    always_ff @(posedge clk) begin
        s3_write   <= s2_write;
        s3_word    <= s2_word;
        s3_weight  <= s2_weight;
        s3_from_s4 <= s2_from_s4_at_s3;
        s3_base    <= s2_clear ? '0 : s2_ram | s2_forward_early | s2_forward_late;
        s3_forward <= s2_from_s4_at_s2 ? s4_data : '0;
        if (rst) s3_write <= 1'b0;
    end

    // S3 saturating add
    logic [35:0] s3_old, s3_sum;

    always_comb begin
        s3_old = s3_base | s3_forward | (s3_from_s4 ? s4_data : '0);
        for (int f = 0; f < 3; f++) begin
            logic [12:0] total;
            total = {1'b0, s3_old[12*f +: 12]} + 13'(s3_weight[f]);
            s3_sum[12*f +: 12] = total[12] ? 12'(CellMax) : total[11:0];
        end
    end

    // S4 write
    always_ff @(posedge clk) begin
        s4_write <= s3_write;
        s4_word  <= s3_word;
        s4_data  <= s3_sum;
        if (rst) s4_write <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (s4_write) memory[s4_word] <= s4_data;
    end

    assign busy = s0_read || s0_write || s1_read || s1_write || s2_write || s3_write || s4_write;

endmodule

`default_nettype wire
