// Ethernet CRC-32, one byte a step, reflected
`default_nettype none

module ght_crc32 (
    input  wire logic [31:0] crc_in,
    input  wire logic [7:0]  data,
    output logic      [31:0] crc_out
);

    always_comb begin
        crc_out = crc_in;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (crc_out[0] ^ data[bit_index]) crc_out = (crc_out >> 1) ^ 32'hEDB8_8320;
            else                              crc_out = crc_out >> 1;
        end
    end

endmodule

`default_nettype wire
