`default_nettype none

// One accumulator bank: 2,048 words of three 12-bit cells with a read-modify-write
// pipeline that takes one update a clock. The stages are S0 (update register),
// S1 (EBR read), S2 (EBR output register), S3 (saturating add) and S4 (write).
// An update whose word is still in flight is never stalled: every stage snoops
// the write stage and keeps the newest value of its word.
module ght_bank (
    input  logic                 clk,
    input  logic                 rst,

    input  logic                 update_valid,
    input  logic [10:0]          update_word,
    input  logic [2:0][8:0]      update_weight,

    input  logic                 scan_read,
    input  logic [10:0]          scan_word,
    input  logic                 clear_valid,
    input  logic [10:0]          clear_word,
    output logic [35:0]          read_data,

    output logic                 busy
);

    localparam int CellMax = 4095;

    logic [35:0] memory [2048];

    // Power-up contents are zero on the EBR as well.
    initial begin
        for (int i = 0; i < 2048; i++) memory[i] = '0;
    end

    // Stage registers
    logic            s0_valid, s1_valid, s2_valid, s3_valid, s4_valid;
    logic [10:0]     s0_word, s1_word, s2_word, s3_word, s4_word;
    logic [2:0][8:0] s0_weight, s1_weight, s2_weight, s3_weight;
    logic            s1_forwarded, s2_forwarded;
    logic [35:0]     s1_forward, s2_forward, s3_data, s4_data;
    logic            s1_keep;
    logic [35:0]     ram_q, s2_ram;

    // Write stage match per stage
    logic s0_hit, s1_hit, s2_hit, s3_hit;

    always_comb begin
        s0_hit = s4_valid && s4_word == s0_word;
        s1_hit = s4_valid && s4_word == s1_word;
        s2_hit = s4_valid && s4_word == s2_word;
        s3_hit = s4_valid && s4_word == s3_word;
    end

    // S0 update register
    always_ff @(posedge clk) begin
        s0_valid  <= update_valid;
        s0_word   <= update_word;
        s0_weight <= update_weight;
        if (rst) s0_valid <= 1'b0;
    end

    // S1 EBR read
    logic [10:0] read_address;

    assign read_address = scan_read ? scan_word : s0_word;

    always_ff @(posedge clk) begin
        ram_q <= memory[read_address];
    end

    always_ff @(posedge clk) begin
        s1_valid     <= s0_valid;
        s1_word      <= s0_word;
        s1_weight    <= s0_weight;
        s1_forwarded <= s0_hit;
        s1_forward   <= s4_data;
        s1_keep      <= s0_valid || scan_read;
        if (rst) s1_valid <= 1'b0;
    end

    // S2 EBR output register
    always_ff @(posedge clk) begin
        s2_valid     <= s1_valid;
        s2_word      <= s1_word;
        s2_weight    <= s1_weight;
        s2_forwarded <= s1_forwarded || s1_hit;
        s2_forward   <= s1_hit ? s4_data : s1_forward;
        s2_ram       <= s1_keep ? ram_q : '0;
        if (rst) s2_valid <= 1'b0;
    end

    assign read_data = s2_ram;

    // S3 old value
    always_ff @(posedge clk) begin
        s3_valid  <= s2_valid;
        s3_word   <= s2_word;
        s3_weight <= s2_weight;
        if (s2_hit) s3_data <= s4_data;
        else if (s2_forwarded) s3_data <= s2_forward;
        else s3_data <= s2_ram;
        if (rst) s3_valid <= 1'b0;
    end

    // S3 saturating add
    logic [35:0] s3_old, s3_sum;

    always_comb begin
        s3_old = s3_hit ? s4_data : s3_data;
        for (int f = 0; f < 3; f++) begin
            logic [12:0] total;
            total = {1'b0, s3_old[12*f +: 12]} + 13'(s3_weight[f]);
            s3_sum[12*f +: 12] = total > 13'(CellMax) ? 12'(CellMax) : total[11:0];
        end
    end

    // S4 write, shared with the scan clear
    always_ff @(posedge clk) begin
        s4_valid <= s3_valid || clear_valid;
        s4_word  <= clear_valid ? clear_word : s3_word;
        s4_data  <= clear_valid ? '0 : s3_sum;
        if (rst) s4_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (s4_valid) memory[s4_word] <= s4_data;
    end

    assign busy = s0_valid || s1_valid || s2_valid || s3_valid || s4_valid;

endmodule

`default_nettype wire
