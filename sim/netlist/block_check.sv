// Memories and a multiplier in the forms that ght_top maps to DP16KD and MULT18X18D, for
// checking the netlist models against the RTL
`default_nettype none
module block_check (
    input  wire logic               clk,
    input  wire logic               write_narrow,
    input  wire logic [10:0]        narrow_write_address,
    input  wire logic [10:0]        narrow_read_address,
    input  wire logic [8:0]         narrow_data,
    output logic      [8:0]         narrow_out,
    input  wire logic [1:0]         write_bytes,
    input  wire logic [9:0]         word_write_address,
    input  wire logic [9:0]         word_read_address,
    input  wire logic [17:0]        word_data,
    output logic      [17:0]        word_out,
    input  wire logic [3:0]         write_lanes,
    input  wire logic [8:0]         wide_write_address,
    input  wire logic [8:0]         wide_read_address,
    input  wire logic [35:0]        wide_data,
    output logic      [35:0]        wide_out,
    input  wire logic [9:0]         rom_address,
    output logic      [17:0]        rom_out,
    input  wire logic signed [17:0] factor_a,
    input  wire logic signed [17:0] factor_b,
    output logic signed [35:0]      product
);
    logic [8:0] narrow[2048];
    logic [17:0] word[1024];
    logic [35:0] wide[512];
    logic [17:0] rom[1024];

    initial for (int i = 0; i < 1024; i++) rom[i] = 18'((i * 40503) ^ (i << 7));

    always_ff @(posedge clk) begin
        if (write_narrow) narrow[narrow_write_address] <= narrow_data;
        narrow_out <= narrow[narrow_read_address];
    end

    always_ff @(posedge clk) begin
        if (write_bytes[0]) word[word_write_address][8:0] <= word_data[8:0];
        if (write_bytes[1]) word[word_write_address][17:9] <= word_data[17:9];
        word_out <= word[word_read_address];
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++)
            if (write_lanes[lane]) wide[wide_write_address][lane * 9+:9] <= wide_data[lane * 9+:9];
        wide_out <= wide[wide_read_address];
    end

    always_ff @(posedge clk) rom_out <= rom[rom_address];

    always_ff @(posedge clk) product <= factor_a * factor_b;
endmodule
