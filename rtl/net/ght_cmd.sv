// Command unit
//
// We take one command slot at a time from the receive buffer, read the
// sender's addresses and the UDP length from the stored headers, check the
// command header and length, and run the opcode. REG_WRITE and TABLE_DATA go over
// their body twice, first to check every address or point and then to
// write, so a refused packet writes nothing. The reply is built in a byte
// buffer with the status byte written last, then handed to the transmitter.
// Every buffer word is read in four clocks, so that its range checks come
// from flip-flops, and the answers of the register file, the table store
// and the readback are registered before they steer the sequencer.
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
    localparam logic [7:0] STATUS_MISMATCH = 8'd4;
    localparam logic [7:0] STATUS_BUSY     = 8'd5;
    localparam logic [7:0] STATUS_RANGE    = 8'd6;

    // Frame words in a slot: sender MAC, IP, port, UDP length, payload
    localparam logic [9:0] SOURCE_MAC  = 10'd3;
    localparam logic [9:0] SOURCE_IP   = 10'd13;
    localparam logic [9:0] SOURCE_PORT = 10'd17;
    localparam logic [9:0] UDP_LENGTH  = 10'd19;
    localparam logic [9:0] BODY        = 10'd21;

    // The sequencer is one-hot, so that a state test is a single flip-flop
    typedef enum logic [36:0] {
        IDLE            = 37'd1 << 0,
        FETCH           = 37'd1 << 1,
        FETCH_DATA      = 37'd1 << 2,
        FETCH_FLAGS     = 37'd1 << 3,
        SENDER          = 37'd1 << 4,
        MAGIC           = 37'd1 << 5,
        OPCODE          = 37'd1 << 6,
        SEQUENCE        = 37'd1 << 7,
        COUNT           = 37'd1 << 8,
        MEASURE         = 37'd1 << 9,
        COMPARE         = 37'd1 << 10,
        DECIDE          = 37'd1 << 11,
        READ_ADDRESS    = 37'd1 << 12,
        READ_WAIT       = 37'd1 << 13,
        READ_SAMPLE     = 37'd1 << 14,
        READ_CHECK      = 37'd1 << 15,
        READ_EMIT       = 37'd1 << 16,
        CHECK_ADDRESS   = 37'd1 << 17,
        CHECK_WAIT      = 37'd1 << 18,
        CHECK_SAMPLE    = 37'd1 << 19,
        CHECK_MAPPED    = 37'd1 << 20,
        WRITE_ADDRESS   = 37'd1 << 21,
        WRITE_HIGH      = 37'd1 << 22,
        WRITE_LOW       = 37'd1 << 23,
        TABLE_FIRST     = 37'd1 << 24,
        TABLE_ANGLE     = 37'd1 << 25,
        TABLE_DX        = 37'd1 << 26,
        TABLE_DY        = 37'd1 << 27,
        COMMIT_SLOT     = 37'd1 << 28,
        COMMIT_POINTS   = 37'd1 << 29,
        COMMIT_CRC_HIGH = 37'd1 << 30,
        COMMIT_CRC_LOW  = 37'd1 << 31,
        COMMIT_WAIT     = 37'd1 << 32,
        REPLY           = 37'd1 << 33,
        STATUS          = 37'd1 << 34,
        SEND            = 37'd1 << 35,
        DROP            = 37'd1 << 36
    } state_t;

    typedef enum logic [2:0] {
        UNKNOWN, REG_READ, REG_WRITE, TABLE_DATA, TABLE_COMMIT, READBACK
    } command_t;

    state_t      state;
    state_t      resume;

    function automatic logic in_state(input state_t check);
        return |(state & check);
    endfunction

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

    // Word checks, valid in the clock after FETCH_FLAGS. A 16-bit offset
    // fits 12 bits signed when its top five bits agree.
    logic word_magic;
    logic word_beyond;
    logic word_angle_bad;
    logic word_fits;
    logic word_points_bad;

    always_ff @(posedge clk) begin
        word_magic      <= buffer_data == 16'h4748;
        word_beyond     <= buffer_data >= 16'd384;
        word_angle_bad  <= buffer_data > 16'd479;
        word_fits       <= buffer_data[15:11] == 5'b00000 || buffer_data[15:11] == 5'b11111;
        word_points_bad <= buffer_data == 16'd0 || buffer_data > 16'd384;
    end

    // Counter checks, each counter holds still for at least a clock before use
    logic last_remaining;
    logic point_beyond;

    always_ff @(posedge clk) begin
        last_remaining <= remaining == 10'd1;
        point_beyond   <= point_index >= 10'd384;
    end

    // Answers from the other units
    logic        bus_mapped_held;
    logic [31:0] bus_rdata_held;
    logic        stage_busy_held;
    logic        commit_answered;
    logic [7:0]  commit_status_held;
    logic        readback_answered;
    logic [7:0]  readback_status_held;

    always_ff @(posedge clk) begin
        bus_mapped_held      <= bus_mapped;
        bus_rdata_held       <= bus_rdata;
        stage_busy_held      <= stage_busy;
        commit_answered      <= commit_ack;
        commit_status_held   <= commit_status;
        readback_answered    <= readback_ack;
        readback_status_held <= readback_status;
        if (rst) begin
            commit_answered   <= 1'b0;
            readback_answered <= 1'b0;
        end
    end

    // Length and opcode checks, an 11-bit length only matches a count below 1024
    logic [12:0] expected_length;
    logic        count_small;
    logic        count_zero;
    logic        count_reply_fits;
    logic        version_ok;
    command_t    command;
    logic        length_fits;
    logic        commit_length_ok;
    logic        readback_length_ok;

    always_ff @(posedge clk) begin
        if (in_state(MEASURE)) begin
            expected_length  <= 13'd8 + {2'd0, count[9:0], 1'b0}
                                + ((opcode != 8'h01) ? {1'd0, count[9:0], 2'b0} : 13'd0)
                                + ((opcode == 8'h03) ? 13'd2 : 13'd0);
            count_small      <= count[15:10] == 6'd0;
            count_zero       <= count == 16'd0;
            count_reply_fits <= count <= 16'd243;
            version_ok       <= version == 8'd1;
            case (opcode)
                8'h01:   command <= REG_READ;
                8'h02:   command <= REG_WRITE;
                8'h03:   command <= TABLE_DATA;
                8'h04:   command <= TABLE_COMMIT;
                8'h05:   command <= READBACK;
                default: command <= UNKNOWN;
            endcase
        end
        if (in_state(COMPARE)) begin
            length_fits        <= count_small && {2'd0, length} == expected_length;
            commit_length_ok   <= count_zero && length == 11'd16;
            readback_length_ok <= count_zero && length == 11'd14;
        end
    end

    // Reply buffer with byte writes. The transmitter reads it only after
    // reply_valid, so no read meets a write and no bypass is needed.
    (* no_rw_check *) logic [15:0] reply_buffer [1024];
    logic        reply_we;
    logic [10:0] reply_offset;
    logic [10:0] body_offset;
    logic [7:0]  reply_byte;
    logic        write_enable;
    logic [10:0] write_offset;
    logic [7:0]  write_byte;

    // The write is registered, so the status byte lands in the clock that
    // raises reply_valid and is still ahead of the transmitter's first read.
    always_ff @(posedge clk) begin
        write_enable <= reply_we;
        write_offset <= reply_offset;
        write_byte   <= reply_byte;
        if (rst) write_enable <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (write_enable) begin
            if (write_offset[0]) reply_buffer[write_offset[10:1]][7:0]  <= write_byte;
            else                 reply_buffer[write_offset[10:1]][15:8] <= write_byte;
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

        if (in_state(READ_EMIT)) reply_we = 1'b1;

        if (in_state(REPLY)) begin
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

        if (in_state(STATUS)) begin
            reply_we     = 1'b1;
            reply_offset = 11'd8;
            reply_byte   = status;
        end
    end

    // Staging port, loaded every clock since the table store takes it only
    // with stage_we, which keeps the point checks off a wide clock enable
    always_ff @(posedge clk) begin
        stage_index <= point_index[8:0];
        stage_angle <= angle;
        stage_dx    <= dx;
        stage_dy    <= buffer_data[11:0];
    end

    // Sequencer
    always_ff @(posedge clk) begin
        command_done <= 1'b0;
        bus_write    <= 1'b0;
        stage_we     <= 1'b0;

        unique case (1'b1)
            // A slot released by command_done is still full for one more
            // clock. Here and below, registers that a refusal leaves unused
            // are loaded without its condition, to keep their enables short.
            in_state(IDLE): begin
                slot        <= command_slot;
                sender_step <= '0;
                read_index  <= SOURCE_MAC;
                resume      <= SENDER;
                if (command_valid && !command_done && !reply_valid && bus_ready) state <= FETCH;
            end

            // Buffer read, then the word checks
            in_state(FETCH): state <= FETCH_DATA;
            in_state(FETCH_DATA): state <= FETCH_FLAGS;
            in_state(FETCH_FLAGS): state <= resume;

            // Sender and length from the stored headers
            in_state(SENDER): begin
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
            in_state(MAGIC): begin
                read_index <= BODY + 10'd1;
                resume     <= OPCODE;
                state      <= FETCH;
                if (!word_magic) state <= DROP;
            end

            in_state(OPCODE): begin
                version    <= buffer_data[15:8];
                opcode     <= buffer_data[7:0];
                read_index <= BODY + 10'd2;
                resume     <= SEQUENCE;
                state      <= FETCH;
            end

            in_state(SEQUENCE): begin
                sequence_number <= buffer_data;
                read_index      <= BODY + 10'd3;
                resume          <= COUNT;
                state           <= FETCH;
            end

            in_state(COUNT): begin
                count <= buffer_data;
                state <= MEASURE;
            end

            in_state(MEASURE): state <= COMPARE;
            in_state(COMPARE): state <= DECIDE;

            in_state(DECIDE): begin
                remaining    <= count[9:0];
                read_index   <= BODY + 10'd4;
                body_offset  <= 11'd9;
                writing      <= 1'b0;
                status       <= STATUS_DONE;
                state        <= REPLY;
                step         <= '0;
                if (!version_ok) begin
                    status <= STATUS_OPCODE;
                end else begin
                    case (command)
                        REG_READ: begin
                            // The reply must fit one packet, 9 + 6 * 243 bytes
                            if (!length_fits || !count_reply_fits)
                                status <= STATUS_LENGTH;
                            else if (!count_zero) begin
                                resume <= READ_ADDRESS;
                                state  <= FETCH;
                            end
                        end
                        REG_WRITE: begin
                            if (!length_fits)
                                status <= STATUS_LENGTH;
                            else if (!count_zero) begin
                                resume <= CHECK_ADDRESS;
                                state  <= FETCH;
                            end
                        end
                        TABLE_DATA: begin
                            if (!length_fits)         status <= STATUS_LENGTH;
                            else if (stage_busy_held) status <= STATUS_BUSY;
                            else begin
                                resume <= TABLE_FIRST;
                                state  <= FETCH;
                            end
                        end
                        TABLE_COMMIT: begin
                            if (!commit_length_ok)    status <= STATUS_LENGTH;
                            else if (stage_busy_held) status <= STATUS_BUSY;
                            else begin
                                resume <= COMMIT_SLOT;
                                state  <= FETCH;
                            end
                        end
                        READBACK: begin
                            if (!readback_length_ok) status <= STATUS_LENGTH;
                            else begin
                                resume <= COMMIT_SLOT;
                                state  <= FETCH;
                            end
                        end
                        default: status <= STATUS_OPCODE;
                    endcase
                end
            end

            // REG_READ, the register file answers a clock after the address
            // and its answer is held here for one more
            in_state(READ_ADDRESS): begin
                bus_addr <= buffer_data;
                state    <= READ_WAIT;
            end

            in_state(READ_WAIT): state <= READ_SAMPLE;
            in_state(READ_SAMPLE): state <= READ_CHECK;

            in_state(READ_CHECK): begin
                if (!bus_mapped_held) begin
                    status      <= STATUS_UNMAPPED;
                    body_offset <= 11'd9;
                    state       <= REPLY;
                end else begin
                    value <= bus_rdata_held;
                    step  <= '0;
                    state <= READ_EMIT;
                end
            end

            in_state(READ_EMIT): begin
                body_offset <= body_offset + 11'd1;
                step        <= step + 3'd1;
                if (step == 3'd5) begin
                    remaining  <= remaining - 10'd1;
                    step       <= '0;
                    read_index <= read_index + 10'd1;
                    resume     <= READ_ADDRESS;
                    state      <= FETCH;
                    if (last_remaining) state <= REPLY;
                end
            end

            // REG_WRITE, every address checked before the first write
            in_state(CHECK_ADDRESS): begin
                bus_addr <= buffer_data;
                state    <= CHECK_WAIT;
            end

            in_state(CHECK_WAIT): state <= CHECK_SAMPLE;
            in_state(CHECK_SAMPLE): state <= CHECK_MAPPED;

            in_state(CHECK_MAPPED): begin
                state <= FETCH;
                if (last_remaining) begin
                    remaining  <= count[9:0];
                    read_index <= BODY + 10'd4;
                    resume     <= WRITE_ADDRESS;
                end else begin
                    remaining  <= remaining - 10'd1;
                    read_index <= read_index + 10'd3;
                    resume     <= CHECK_ADDRESS;
                end
                if (!bus_mapped_held) begin
                    status <= STATUS_UNMAPPED;
                    state  <= REPLY;
                end
            end

            in_state(WRITE_ADDRESS): begin
                bus_addr   <= buffer_data;
                read_index <= read_index + 10'd1;
                resume     <= WRITE_HIGH;
                state      <= FETCH;
            end

            in_state(WRITE_HIGH): begin
                bus_wdata[31:16] <= buffer_data;
                read_index       <= read_index + 10'd1;
                resume           <= WRITE_LOW;
                state            <= FETCH;
            end

            in_state(WRITE_LOW): begin
                bus_wdata[15:0] <= buffer_data;
                bus_write       <= 1'b1;
                remaining       <= remaining - 10'd1;
                read_index      <= read_index + 10'd1;
                resume          <= WRITE_ADDRESS;
                state           <= FETCH;
                if (last_remaining) state <= REPLY;
            end

            // TABLE_DATA, checked in one pass and written in a second
            in_state(TABLE_FIRST): begin
                first_point  <= buffer_data[9:0];
                first_beyond <= word_beyond;
                point_index  <= buffer_data[9:0];
                read_index   <= BODY + 10'd5;
                resume       <= TABLE_ANGLE;
                state        <= FETCH;
                if (count_zero) state <= REPLY;
            end

            in_state(TABLE_ANGLE): begin
                angle      <= buffer_data[8:0];
                read_index <= read_index + 10'd1;
                resume     <= TABLE_DX;
                state      <= FETCH;
                if (first_beyond || point_beyond || word_angle_bad) begin
                    status <= STATUS_RANGE;
                    state  <= REPLY;
                end
            end

            in_state(TABLE_DX): begin
                dx         <= buffer_data[11:0];
                read_index <= read_index + 10'd1;
                resume     <= TABLE_DY;
                state      <= FETCH;
                if (!word_fits) begin
                    status <= STATUS_RANGE;
                    state  <= REPLY;
                end
            end

            in_state(TABLE_DY): begin
                stage_we    <= writing && word_fits;
                remaining   <= remaining - 10'd1;
                point_index <= point_index + 10'd1;
                read_index  <= read_index + 10'd1;
                resume      <= TABLE_ANGLE;
                state       <= FETCH;
                if (last_remaining) begin
                    if (writing) begin
                        state <= REPLY;
                    end else begin
                        writing     <= 1'b1;
                        remaining   <= count[9:0];
                        point_index <= first_point;
                        read_index  <= BODY + 10'd5;
                    end
                end
                if (!word_fits) begin
                    status <= STATUS_RANGE;
                    state  <= REPLY;
                end
            end

            // TABLE_COMMIT and READBACK, the latter skips the points word
            in_state(COMMIT_SLOT): begin
                value[7:0] <= buffer_data[15:8];
                read_index <= read_index + 10'd1;
                resume     <= opcode[0] ? COMMIT_CRC_HIGH : COMMIT_POINTS;
                state      <= FETCH;
            end

            in_state(COMMIT_POINTS): begin
                point_index <= buffer_data[9:0];
                points_bad  <= word_points_bad;
                read_index  <= BODY + 10'd6;
                resume      <= COMMIT_CRC_HIGH;
                state       <= FETCH;
            end

            in_state(COMMIT_CRC_HIGH): begin
                commit_crc[31:16] <= buffer_data;
                read_index        <= read_index + 10'd1;
                resume            <= COMMIT_CRC_LOW;
                state             <= FETCH;
            end

            in_state(COMMIT_CRC_LOW): begin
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
                    status <= STATUS_MISMATCH;
                    state  <= REPLY;
                end else begin
                    commit_valid <= 1'b1;
                    state        <= COMMIT_WAIT;
                end
            end

            // The valid drops with the ack itself, further below, and the
            // answer is taken from the copies a clock later
            in_state(COMMIT_WAIT): begin
                if (commit_answered || readback_answered) begin
                    status <= readback_answered ? readback_status_held : commit_status_held;
                    state  <= REPLY;
                end
            end

            // Header and status go in last, the body is already in place
            in_state(REPLY): begin
                reply_length <= body_offset;
                step         <= step + 3'd1;
                if (step == 3'd7) state <= STATUS;
            end

            in_state(STATUS): state <= SEND;

            in_state(SEND): begin
                reply_valid  <= 1'b1;
                command_done <= 1'b1;
                state        <= IDLE;
            end

            in_state(DROP): begin
                command_done <= 1'b1;
                state        <= IDLE;
            end

            default: state <= IDLE;
        endcase

        // The table store ignores its valid for one clock after its ack
        if (commit_ack)   commit_valid   <= 1'b0;
        if (readback_ack) readback_valid <= 1'b0;
        if (reply_done)   reply_valid    <= 1'b0;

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
