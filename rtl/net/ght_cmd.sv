// Command unit
//
// We take one command slot at a time from the receive buffer, read the
// sender's addresses and the UDP length from the stored headers, check the
// command header and length, and run the opcode. REG_WRITE and TABLE_DATA go over
// their body twice, first to check every address or point and then to
// write, so a refused packet writes nothing. The reply is built in a byte
// buffer with the status byte written last, then handed to the transmitter.
`default_nettype none

module ght_cmd (
    input  wire logic        clk,
    input  wire logic        rst,

    // Command slot from the receiver
    input  wire logic        command_valid,
    output logic             command_done,
    input  wire logic        command_slot,
    output logic [10:0]      buffer_addr,
    input  wire logic [15:0] buffer_data,

    // Register bus, read data and mapped one clock after the address
    input  wire logic        bus_ready,
    output logic [15:0]      bus_addr,
    output logic             bus_write,
    output logic [31:0]      bus_wdata,
    input  wire logic [31:0] bus_rdata,
    input  wire logic        bus_mapped,

    // Staging table and commit
    output logic             stage_we,
    output logic [8:0]       stage_index,
    output logic [8:0]       stage_angle,
    output logic [11:0]      stage_dx,
    output logic [11:0]      stage_dy,
    input  wire logic        stage_busy,
    output logic             commit_valid,
    output logic [4:0]       commit_slot,
    output logic [8:0]       commit_points,
    output logic [31:0]      commit_crc,
    input  wire logic        commit_ack,
    input  wire logic [7:0]  commit_status,

    // Readback request, answered like a commit
    output logic             readback_valid,
    output logic [7:0]       readback_buffer,
    output logic [15:0]      readback_first,
    output logic [15:0]      readback_lines,
    output logic [15:0]      readback_sequence,
    input  wire logic        readback_ack,
    input  wire logic [7:0]  readback_status,

    // Reply to the transmitter
    output logic             reply_valid,
    input  wire logic        reply_done,
    output logic [10:0]      reply_length,
    output logic [47:0]      reply_mac,
    output logic [31:0]      reply_ip,
    output logic [15:0]      reply_port,
    input  wire logic        reply_read_enable,
    input  wire logic [9:0]  reply_read_addr,
    output logic [15:0]      reply_read_data
);

    localparam logic [7:0] STATUS_DONE     = 8'd0;
    localparam logic [7:0] STATUS_OPCODE   = 8'd1;
    localparam logic [7:0] STATUS_LENGTH   = 8'd2;
    localparam logic [7:0] STATUS_UNMAPPED = 8'd3;
    localparam logic [7:0] STATUS_BUSY     = 8'd5;
    localparam logic [7:0] STATUS_RANGE    = 8'd6;

    // Frame words in a slot: sender MAC, IP, port, UDP length, payload
    localparam logic [9:0] SOURCE_MAC  = 10'd3;
    localparam logic [9:0] SOURCE_IP   = 10'd13;
    localparam logic [9:0] SOURCE_PORT = 10'd17;
    localparam logic [9:0] UDP_LENGTH  = 10'd19;
    localparam logic [9:0] BODY        = 10'd21;

    typedef enum logic [5:0] {
        IDLE, FETCH, SENDER, MAGIC, OPCODE, SEQUENCE, COUNT, MEASURE, DECIDE,
        READ_ADDRESS, READ_WAIT, READ_CHECK, READ_EMIT,
        CHECK_ADDRESS, CHECK_WAIT, CHECK_MAPPED,
        WRITE_ADDRESS, WRITE_HIGH, WRITE_LOW,
        TABLE_FIRST, TABLE_ANGLE, TABLE_DX, TABLE_DY,
        COMMIT_SLOT, COMMIT_POINTS, COMMIT_CRC_HIGH, COMMIT_CRC_LOW, COMMIT_WAIT,
        REPLY, SEND, DROP
    } state_t;

    state_t      state;
    state_t      resume;
    logic        slot;
    logic [10:0] length;
    logic [2:0]  sender_step;
    logic [9:0]  read_index;
    logic [7:0]  version;
    logic [7:0]  opcode;
    logic [15:0] sequence_number;
    logic [15:0] count;
    logic [9:0]  remaining;
    logic [7:0]  status;
    logic [2:0]  step;
    logic [31:0] value;
    logic        writing;
    logic [9:0]  first_point;
    logic        first_beyond;
    logic [9:0]  point_index;
    logic        points_bad;
    logic [8:0]  angle;
    logic [11:0] dx;

    assign buffer_addr = {slot, read_index};

    // READBACK reuses the commit path, its line numbers land in commit_crc
    assign readback_buffer   = value[7:0];
    assign readback_first    = commit_crc[31:16];
    assign readback_lines    = commit_crc[15:0];
    assign readback_sequence = sequence_number;

    // Expected length, an 11-bit length only matches a count below 1024
    logic [12:0] expected_length;
    logic        length_fits;

    always_comb begin
        expected_length = 13'd8 + {2'd0, count[9:0], 1'b0};
        if (opcode != 8'h01) expected_length = expected_length + {1'd0, count[9:0], 2'b0};
        if (opcode == 8'h03) expected_length = expected_length + 13'd2;
    end

    // A 16-bit offset fits 12 bits signed when its top five bits agree
    function automatic logic fits_12(input logic [4:0] top);
        return top == 5'b00000 || top == 5'b11111;
    endfunction

    // Reply buffer with byte writes
    logic [15:0] reply_buffer [1024];
    logic        reply_we;
    logic [10:0] reply_offset;
    logic [10:0] body_offset;
    logic [7:0]  reply_byte;

    always_ff @(posedge clk) begin
        if (reply_we) begin
            if (reply_offset[0]) reply_buffer[reply_offset[10:1]][7:0]  <= reply_byte;
            else                 reply_buffer[reply_offset[10:1]][15:8] <= reply_byte;
        end
        if (reply_read_enable) reply_read_data <= reply_buffer[reply_read_addr];
    end

    // Body bytes, then header and status
    always_comb begin
        reply_we     = 1'b0;
        reply_offset = body_offset;
        case (step)
            3'd0:    reply_byte = bus_addr[15:8];
            3'd1:    reply_byte = bus_addr[7:0];
            3'd2:    reply_byte = value[31:24];
            3'd3:    reply_byte = value[23:16];
            3'd4:    reply_byte = value[15:8];
            default: reply_byte = value[7:0];
        endcase

        if (state == READ_EMIT) reply_we = 1'b1;

        if (state == REPLY) begin
            reply_we     = 1'b1;
            reply_offset = {8'd0, step};
            case (step)
                3'd0:    reply_byte = 8'h47;
                3'd1:    reply_byte = 8'h48;
                3'd2:    reply_byte = 8'h01;
                3'd3:    reply_byte = opcode | 8'h80;
                3'd4:    reply_byte = sequence_number[15:8];
                3'd5:    reply_byte = sequence_number[7:0];
                3'd6:    reply_byte = count[15:8];
                default: reply_byte = count[7:0];
            endcase
        end

        if (state == SEND) begin
            reply_we     = 1'b1;
            reply_offset = 11'd8;
            reply_byte   = status;
        end
    end

    // Sequencer
    always_ff @(posedge clk) begin
        command_done <= 1'b0;
        bus_write    <= 1'b0;
        stage_we     <= 1'b0;

        case (state)
            IDLE: begin
                if (command_valid && !reply_valid && bus_ready) begin
                    slot        <= command_slot;
                    sender_step <= '0;
                    read_index  <= SOURCE_MAC;
                    resume      <= SENDER;
                    state       <= FETCH;
                end
            end

            FETCH: state <= resume;

            // Sender and length from the stored headers
            SENDER: begin
                sender_step <= sender_step + 3'd1;
                resume      <= SENDER;
                state       <= FETCH;
                case (sender_step)
                    3'd0: begin
                        reply_mac[47:32] <= buffer_data;
                        read_index       <= SOURCE_MAC + 10'd1;
                    end
                    3'd1: begin
                        reply_mac[31:16] <= buffer_data;
                        read_index       <= SOURCE_MAC + 10'd2;
                    end
                    3'd2: begin
                        reply_mac[15:0] <= buffer_data;
                        read_index      <= SOURCE_IP;
                    end
                    3'd3: begin
                        reply_ip[31:16] <= buffer_data;
                        read_index      <= SOURCE_IP + 10'd1;
                    end
                    3'd4: begin
                        reply_ip[15:0] <= buffer_data;
                        read_index     <= SOURCE_PORT;
                    end
                    3'd5: begin
                        reply_port <= buffer_data;
                        read_index <= UDP_LENGTH;
                    end
                    default: begin
                        length     <= 11'(buffer_data - 16'd8);
                        read_index <= BODY;
                        resume     <= MAGIC;
                    end
                endcase
            end

            // Header
            MAGIC: begin
                if (buffer_data != 16'h4748) begin
                    state <= DROP;
                end else begin
                    read_index <= BODY + 10'd1;
                    resume     <= OPCODE;
                    state      <= FETCH;
                end
            end

            OPCODE: begin
                version    <= buffer_data[15:8];
                opcode     <= buffer_data[7:0];
                read_index <= BODY + 10'd2;
                resume     <= SEQUENCE;
                state      <= FETCH;
            end

            SEQUENCE: begin
                sequence_number <= buffer_data;
                read_index      <= BODY + 10'd3;
                resume          <= COUNT;
                state           <= FETCH;
            end

            COUNT: begin
                count <= buffer_data;
                state <= MEASURE;
            end

            MEASURE: begin
                length_fits <= count[15:10] == 6'd0 && {2'd0, length} == expected_length;
                state       <= DECIDE;
            end

            DECIDE: begin
                remaining    <= count[9:0];
                read_index   <= BODY + 10'd4;
                body_offset  <= 11'd9;
                writing      <= 1'b0;
                status       <= STATUS_DONE;
                state        <= REPLY;
                step         <= '0;
                if (version != 8'd1) begin
                    status <= STATUS_OPCODE;
                end else begin
                    case (opcode)
                        8'h01: begin
                            // The reply must fit one packet, 9 + 6 * 243 bytes
                            if (!length_fits || count > 16'd243)
                                status <= STATUS_LENGTH;
                            else if (count != 16'd0) begin
                                resume <= READ_ADDRESS;
                                state  <= FETCH;
                            end
                        end
                        8'h02: begin
                            if (!length_fits)
                                status <= STATUS_LENGTH;
                            else if (count != 16'd0) begin
                                resume <= CHECK_ADDRESS;
                                state  <= FETCH;
                            end
                        end
                        8'h03: begin
                            if (!length_fits)   status <= STATUS_LENGTH;
                            else if (stage_busy)                status <= STATUS_BUSY;
                            else begin
                                resume <= TABLE_FIRST;
                                state  <= FETCH;
                            end
                        end
                        8'h04: begin
                            if (length != 11'd16 || count != 16'd0) status <= STATUS_LENGTH;
                            else if (stage_busy)                    status <= STATUS_BUSY;
                            else begin
                                resume <= COMMIT_SLOT;
                                state  <= FETCH;
                            end
                        end
                        8'h05: begin
                            if (length != 11'd14 || count != 16'd0) status <= STATUS_LENGTH;
                            else begin
                                resume <= COMMIT_SLOT;
                                state  <= FETCH;
                            end
                        end
                        default: status <= STATUS_OPCODE;
                    endcase
                end
            end

            // REG_READ
            READ_ADDRESS: begin
                bus_addr <= buffer_data;
                state    <= READ_WAIT;
            end

            READ_WAIT: state <= READ_CHECK;

            READ_CHECK: begin
                if (!bus_mapped) begin
                    status      <= STATUS_UNMAPPED;
                    body_offset <= 11'd9;
                    state       <= REPLY;
                end else begin
                    value <= bus_rdata;
                    step  <= '0;
                    state <= READ_EMIT;
                end
            end

            READ_EMIT: begin
                body_offset <= body_offset + 11'd1;
                step        <= step + 3'd1;
                if (step == 3'd5) begin
                    remaining <= remaining - 10'd1;
                    step      <= '0;
                    if (remaining == 10'd1) begin
                        state <= REPLY;
                    end else begin
                        read_index <= read_index + 10'd1;
                        resume     <= READ_ADDRESS;
                        state      <= FETCH;
                    end
                end
            end

            // REG_WRITE, every address checked before the first write
            CHECK_ADDRESS: begin
                bus_addr <= buffer_data;
                state    <= CHECK_WAIT;
            end

            CHECK_WAIT: state <= CHECK_MAPPED;

            CHECK_MAPPED: begin
                if (!bus_mapped) begin
                    status <= STATUS_UNMAPPED;
                    state  <= REPLY;
                end else if (remaining == 10'd1) begin
                    remaining  <= count[9:0];
                    read_index <= BODY + 10'd4;
                    resume     <= WRITE_ADDRESS;
                    state      <= FETCH;
                end else begin
                    remaining  <= remaining - 10'd1;
                    read_index <= read_index + 10'd3;
                    resume     <= CHECK_ADDRESS;
                    state      <= FETCH;
                end
            end

            WRITE_ADDRESS: begin
                bus_addr   <= buffer_data;
                read_index <= read_index + 10'd1;
                resume     <= WRITE_HIGH;
                state      <= FETCH;
            end

            WRITE_HIGH: begin
                bus_wdata[31:16] <= buffer_data;
                read_index       <= read_index + 10'd1;
                resume           <= WRITE_LOW;
                state            <= FETCH;
            end

            WRITE_LOW: begin
                bus_wdata[15:0] <= buffer_data;
                bus_write       <= 1'b1;
                remaining       <= remaining - 10'd1;
                if (remaining == 10'd1) begin
                    state <= REPLY;
                end else begin
                    read_index <= read_index + 10'd1;
                    resume     <= WRITE_ADDRESS;
                    state      <= FETCH;
                end
            end

            // TABLE_DATA, checked in one pass and written in a second
            TABLE_FIRST: begin
                first_point  <= buffer_data[9:0];
                first_beyond <= buffer_data >= 16'd384;
                point_index  <= buffer_data[9:0];
                if (count == 16'd0) begin
                    state <= REPLY;
                end else begin
                    read_index <= BODY + 10'd5;
                    resume     <= TABLE_ANGLE;
                    state      <= FETCH;
                end
            end

            TABLE_ANGLE: begin
                angle      <= buffer_data[8:0];
                read_index <= read_index + 10'd1;
                resume     <= TABLE_DX;
                state      <= FETCH;
                if (first_beyond || point_index >= 10'd384 || buffer_data > 16'd479) begin
                    status <= STATUS_RANGE;
                    state  <= REPLY;
                end
            end

            TABLE_DX: begin
                dx         <= buffer_data[11:0];
                read_index <= read_index + 10'd1;
                resume     <= TABLE_DY;
                state      <= FETCH;
                if (!fits_12(buffer_data[15:11])) begin
                    status <= STATUS_RANGE;
                    state  <= REPLY;
                end
            end

            TABLE_DY: begin
                if (!fits_12(buffer_data[15:11])) begin
                    status <= STATUS_RANGE;
                    state  <= REPLY;
                end else begin
                    if (writing) begin
                        stage_we    <= 1'b1;
                        stage_index <= point_index[8:0];
                        stage_angle <= angle;
                        stage_dx    <= dx;
                        stage_dy    <= buffer_data[11:0];
                    end
                    remaining   <= remaining - 10'd1;
                    point_index <= point_index + 10'd1;
                    read_index  <= read_index + 10'd1;
                    resume      <= TABLE_ANGLE;
                    state       <= FETCH;
                    if (remaining == 10'd1) begin
                        if (writing) begin
                            state <= REPLY;
                        end else begin
                            writing     <= 1'b1;
                            remaining   <= count[9:0];
                            point_index <= first_point;
                            read_index  <= BODY + 10'd5;
                        end
                    end
                end
            end

            // TABLE_COMMIT and READBACK, the latter skips the points word
            COMMIT_SLOT: begin
                value[7:0] <= buffer_data[15:8];
                read_index <= read_index + 10'd1;
                resume     <= opcode[0] ? COMMIT_CRC_HIGH : COMMIT_POINTS;
                state      <= FETCH;
            end

            COMMIT_POINTS: begin
                point_index <= buffer_data[9:0];
                points_bad  <= buffer_data == 16'd0 || buffer_data > 16'd384;
                read_index  <= BODY + 10'd6;
                resume      <= COMMIT_CRC_HIGH;
                state       <= FETCH;
            end

            COMMIT_CRC_HIGH: begin
                commit_crc[31:16] <= buffer_data;
                read_index        <= read_index + 10'd1;
                resume            <= COMMIT_CRC_LOW;
                state             <= FETCH;
            end

            COMMIT_CRC_LOW: begin
                commit_crc[15:0] <= buffer_data;
                commit_slot      <= value[4:0];
                commit_points    <= point_index[8:0];
                if (opcode[0]) begin
                    readback_valid <= 1'b1;
                    state          <= COMMIT_WAIT;
                end else if (value[7:0] >= 8'd32) begin
                    status <= STATUS_RANGE;
                    state  <= REPLY;
                end else if (points_bad) begin
                    status <= 8'd4;
                    state  <= REPLY;
                end else begin
                    commit_valid <= 1'b1;
                    state        <= COMMIT_WAIT;
                end
            end

            COMMIT_WAIT: begin
                if (commit_ack || readback_ack) begin
                    commit_valid   <= 1'b0;
                    readback_valid <= 1'b0;
                    status         <= readback_ack ? readback_status : commit_status;
                    state          <= REPLY;
                end
            end

            // Header and status go in last, the body is already in place
            REPLY: begin
                reply_length <= body_offset;
                step         <= step + 3'd1;
                if (step == 3'd7) state <= SEND;
            end

            SEND: begin
                reply_valid  <= 1'b1;
                command_done <= 1'b1;
                state        <= IDLE;
            end

            DROP: begin
                command_done <= 1'b1;
                state        <= IDLE;
            end

            default: state <= IDLE;
        endcase

        if (reply_done) reply_valid <= 1'b0;

        if (rst) begin
            state          <= IDLE;
            reply_valid    <= 1'b0;
            commit_valid   <= 1'b0;
            readback_valid <= 1'b0;
            command_done   <= 1'b0;
            bus_write      <= 1'b0;
            stage_we       <= 1'b0;
        end
    end

endmodule

`default_nettype wire
