// Sensor I2C slave: ACKs its address and records 16-bit register writes
`timescale 1ns / 1ps

module tb_i2c_slave (
    input wire scl,
    inout wire sda
);
    logic [6:0] address = 7'h48;
    logic sda_low = 1'b0;
    assign sda = sda_low ? 1'b0 : 1'bz;

    logic in_transfer = 1'b0;
    logic addressed = 1'b0;
    int bit_count = 0;
    logic [7:0] shift = '0;
    logic [7:0] bytes[$];

    // Record of what the master did
    int transfers = 0;
    int bad_transfers = 0;
    int released_clocks = 0;
    int starts_after_nine = 0;
    int starts = 0;
    logic [31:0] writes[$];

    // Sensor standby: with +sensor_standby=N the sensor keeps PIXCLK off until N setup
    // writes have been taken, and tb_top starts the clock when standby falls
    int wake_writes = 0;
    logic standby = 1'b0;
    realtime wake_time = 0;

    initial begin
        if ($value$plusargs("sensor_standby=%d", wake_writes) && wake_writes > 0) standby = 1'b1;
    end

    always @(negedge sda) begin
        if (scl === 1'b1) begin
            starts++;
            if (released_clocks >= 9) starts_after_nine++;
            in_transfer = 1'b1;
            addressed = 1'b0;
            bit_count = 0;
            bytes = {};
        end
    end

    always @(posedge sda) begin
        if (scl === 1'b1 && in_transfer) begin
            in_transfer = 1'b0;
            sda_low = 1'b0;
            released_clocks = 0;
            if (addressed && bytes.size() == 5)
                writes.push_back({bytes[1], bytes[2], bytes[3], bytes[4]});
            else if (addressed)
                bad_transfers++;
            transfers++;
            if (standby && writes.size() >= wake_writes) begin
                standby = 1'b0;
                wake_time = $realtime;
            end
        end
    end

    always @(posedge scl) begin
        if (in_transfer) begin
            if (bit_count < 8) shift = {shift[6:0], sda === 1'b0 ? 1'b0 : 1'b1};
            bit_count++;
        end else if (sda !== 1'b0) begin
            released_clocks++;
        end
    end

    always @(negedge scl) begin
        if (in_transfer) begin
            if (bit_count == 8) begin
                if (bytes.size() == 0) addressed = (shift == {address, 1'b0});
                bytes.push_back(shift);
                sda_low = addressed;
            end else if (bit_count == 9) begin
                sda_low = 1'b0;
                bit_count = 0;
            end
        end
    end

endmodule
