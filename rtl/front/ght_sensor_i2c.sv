// Sensor setup replay over I2C
//
// We write the setup list to the sensor after every dropped frame and whenever
// RETRY_CYCLES pass without a good frame. A replay starts with nine SCL pulses
// and a STOP to free a stuck bus, then sends one write per entry (address,
// register high and low, value high and low) and stops on a missing
// acknowledge. Each bit is four quarters: SDA changes in the second, SCL is
// high in the last two.
`default_nettype none

module ght_sensor_i2c #(
    parameter int QUARTER_CYCLES = 225,
    parameter int RETRY_CYCLES   = 9_000_000,
    parameter int STRETCH_CYCLES = 90_000
) (
    input  wire logic        clk,
    input  wire logic        rst,

    input  wire logic        frame_done,
    input  wire logic        frame_drop,

    input  wire logic [6:0]  setup_count,
    input  wire logic [6:0]  sensor_addr,
    output logic      [5:0]  setup_addr,
    input  wire logic [31:0] setup_data,

    output logic             scl_oe,
    output logic             sda_oe,
    input  wire logic        scl_in,
    input  wire logic        sda_in,

    output logic             busy,
    output logic             replay_failed
);

    localparam int QUARTER_BITS = $clog2(QUARTER_CYCLES);
    localparam int RETRY_BITS   = $clog2(RETRY_CYCLES);
    localparam int STRETCH_BITS = $clog2(STRETCH_CYCLES + 1);

    typedef enum logic [2:0] {
        SLOT_IDLE,
        SLOT_RECOVER,
        SLOT_START,
        SLOT_BIT,
        SLOT_ACK,
        SLOT_STOP
    } slot_t;

    // Bus inputs
    logic scl_seen;
    logic sda_seen;

    ght_sync #(.WIDTH(2)) bus_sync (
        .clk (clk),
        .d   ({scl_in, sda_in}),
        .q   ({scl_seen, sda_seen})
    );

    // Replay requests
    logic [RETRY_BITS-1:0] retry_timer;
    logic                  pending;
    logic                  replay_start;

    always_ff @(posedge clk) begin
        if (rst) begin
            retry_timer <= '0;
            pending     <= 1'b0;
        end else begin
            if (frame_done || retry_timer == RETRY_BITS'(RETRY_CYCLES - 1)) retry_timer <= '0;
            else                                                          retry_timer <= retry_timer + 1'b1;

            if (frame_drop || retry_timer == RETRY_BITS'(RETRY_CYCLES - 1)) pending <= 1'b1;
            else if (replay_start)                                          pending <= 1'b0;
        end
    end

    // Quarter timing
    logic [QUARTER_BITS-1:0] quarter_timer;
    logic [1:0]              quarter;
    logic [STRETCH_BITS-1:0] stretch;
    logic                    quarter_end;
    logic                    stretched;

    assign quarter_end = quarter_timer == QUARTER_BITS'(QUARTER_CYCLES - 1);
    assign stretched   = quarter == 2'd2 && !scl_seen;

    // Sequencer
    slot_t       slot;
    logic [3:0]  recover_left;
    logic [2:0]  bit_index;
    logic [2:0]  byte_index;
    logic [6:0]  entries;
    logic [39:0] shifter;
    logic        acked;
    logic        sda_level;
    logic        scl_next;
    logic        sda_next;
    logic        slot_end;

    assign replay_start = slot == SLOT_IDLE && pending && setup_count != '0;
    assign slot_end     = quarter_end && quarter == 2'd3 && !stretched;

    // Line levels, SDA holds through the first quarter while SCL falls
    assign sda_level = !sda_oe;

    always_comb begin
        scl_next = quarter[1];
        sda_next = quarter == 2'd0 ? sda_level : 1'b1;
        case (slot)
            SLOT_IDLE: begin
                scl_next = 1'b1;
                sda_next = 1'b1;
            end
            SLOT_START: begin
                scl_next = quarter != 2'd3;
                sda_next = quarter == 2'd0;
            end
            SLOT_BIT: begin
                if (quarter != 2'd0) sda_next = shifter[39];
            end
            SLOT_STOP: begin
                if (quarter != 2'd0) sda_next = quarter == 2'd3;
            end
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot          <= SLOT_IDLE;
            quarter_timer <= '0;
            quarter       <= '0;
            stretch       <= '0;
            scl_oe        <= 1'b0;
            sda_oe        <= 1'b0;
            setup_addr    <= '0;
            replay_failed <= 1'b0;
        end else begin
            scl_oe        <= !scl_next;
            sda_oe        <= !sda_next;
            replay_failed <= 1'b0;

            if (slot == SLOT_IDLE) begin
                quarter_timer <= '0;
                quarter       <= '0;
                stretch       <= '0;
                if (replay_start) begin
                    slot         <= SLOT_RECOVER;
                    recover_left <= 4'd8;
                    entries      <= setup_count;
                    setup_addr   <= '0;
                end
            end else if (quarter_end && stretched) begin
                // The slave holds SCL low, so wait in place up to STRETCH_CYCLES
                stretch <= stretch + 1'b1;
                if (stretch == STRETCH_BITS'(STRETCH_CYCLES)) begin
                    slot          <= SLOT_IDLE;
                    replay_failed <= 1'b1;
                end
            end else begin
                stretch <= '0;
                if (quarter_end) begin
                    quarter_timer <= '0;
                    quarter       <= quarter + 2'd1;
                end else begin
                    quarter_timer <= quarter_timer + 1'b1;
                end

                if (slot == SLOT_ACK && quarter == 2'd2 && quarter_end) acked <= !sda_seen;

                if (slot_end) begin
                    case (slot)
                        SLOT_RECOVER: begin
                            recover_left <= recover_left - 4'd1;
                            if (recover_left == '0) slot <= SLOT_STOP;
                        end
                        SLOT_START: begin
                            slot       <= SLOT_BIT;
                            bit_index  <= '0;
                            byte_index <= '0;
                        end
                        SLOT_BIT: begin
                            shifter   <= {shifter[38:0], 1'b0};
                            bit_index <= bit_index + 3'd1;
                            if (bit_index == 3'd7) slot <= SLOT_ACK;
                        end
                        SLOT_ACK: begin
                            byte_index <= byte_index + 3'd1;
                            if (!acked) begin
                                slot          <= SLOT_STOP;
                                entries       <= '0;
                                replay_failed <= 1'b1;
                            end else if (byte_index == 3'd4) begin
                                slot       <= SLOT_STOP;
                                entries    <= entries - 7'd1;
                                setup_addr <= setup_addr + 6'd1;
                            end else begin
                                slot <= SLOT_BIT;
                            end
                        end
                        SLOT_STOP: begin
                            if (entries == '0) begin
                                slot <= SLOT_IDLE;
                            end else begin
                                slot    <= SLOT_START;
                                shifter <= {sensor_addr, 1'b0, setup_data};
                            end
                        end
                        default: slot <= SLOT_IDLE;
                    endcase
                end
            end
        end
    end

    assign busy = slot != SLOT_IDLE;

endmodule

`default_nettype wire
