// Result formatter
//
// When result_valid meets result_ready we take the frame descriptor, the four peaks
// and their refined poses and write the 62 payload words into one of four queue
// entries in block RAM. The poses stay as captured and an index picks the one being
// written, which costs far fewer LUTs than shifting them. result_ready is a register
// that is high only while no payload is being written and an entry is free, so the
// sequencer holds its result until we can store it.
`default_nettype none

module ght_result (
    input  wire logic             clk,
    input  wire logic             rst,
    input  wire logic             results_enable,

    // Frame descriptor, peaks and refined poses. A peak that is not valid gives an
    // all-zero record.
    input  wire logic             result_valid,
    output logic                  result_ready,
    input  wire logic [31:0]      frame_number,
    input  wire logic [31:0]      encoder,
    input  wire logic [4:0]       trigger,
    input  wire logic [4:0]       slot,
    input  wire logic [15:0]      flags,
    input  wire logic [31:0]      edges_found,
    input  wire logic [31:0]      edges_voted,
    input  wire logic [3:0]       peak_valid,
    input  wire logic [3:0][11:0] peak_count,
    input  wire logic [3:0][1:0]  peak_scale,
    input  wire logic [3:0][4:0]  peak_rb,
    input  wire logic [3:0][5:0]  peak_yc,
    input  wire logic [3:0][5:0]  peak_xc,
    input  wire logic [3:0]       pose_found,
    input  wire logic [3:0][31:0] pose_x,
    input  wire logic [3:0][31:0] pose_y,
    input  wire logic [3:0][15:0] pose_rotation,
    input  wire logic [3:0][15:0] pose_scale,
    input  wire logic [3:0][15:0] pose_score,
    output logic [15:0]           last_flags,

    // Payload towards the transmitter
    output logic                  pending,
    input  wire logic             result_done,
    input  wire logic             read_enable,
    input  wire logic [5:0]       read_addr,
    output logic [15:0]           read_data
);

    localparam logic [5:0] FIRST_POSE_WORD = 6'd14;
    localparam logic [5:0] LAST_WORD       = 6'd61;

    // A peak with its refined pose
    typedef struct packed {
        logic        valid;
        logic        found;
        logic [11:0] count;
        logic [1:0]  scale;
        logic [4:0]  rb;
        logic [5:0]  yc;
        logic [5:0]  xc;
        logic [31:0] x;
        logic [31:0] y;
        logic [15:0] rotation;
        logic [15:0] scale_value;
        logic [15:0] score;
    } peak_t;

    // Captured frame
    logic [31:0] held_frame;
    logic [31:0] held_encoder;
    logic [4:0]  held_trigger;
    logic [4:0]  held_slot;
    logic [15:0] held_flags;
    logic [31:0] held_found;
    logic [31:0] held_voted;
    peak_t [3:0] peaks;
    peak_t [3:0] incoming;
    logic [3:0]  detected;

    always_comb begin
        for (int peak = 0; peak < 4; peak++) begin
            detected[peak] = peak_valid[peak] && pose_found[peak];
            incoming[peak].valid       = peak_valid[peak];
            incoming[peak].found       = detected[peak];
            incoming[peak].count       = peak_count[peak];
            incoming[peak].scale       = peak_scale[peak];
            incoming[peak].rb          = peak_rb[peak];
            incoming[peak].yc          = peak_yc[peak];
            incoming[peak].xc          = peak_xc[peak];
            incoming[peak].x           = pose_x[peak];
            incoming[peak].y           = pose_y[peak];
            incoming[peak].rotation    = pose_rotation[peak];
            incoming[peak].scale_value = pose_scale[peak];
            incoming[peak].score       = pose_score[peak];
        end
    end

    // Queue of four payloads
    logic [15:0] queue [256];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  used;
    logic        writing;
    logic [5:0]  word_index;
    logic [3:0]  field;
    logic [15:0] word;

    // Words are registered on their way into the queue
    logic        store;
    logic [7:0]  store_addr;
    logic [15:0] store_word;

    always_ff @(posedge clk) begin
        store      <= writing;
        store_addr <= {tail, word_index};
        store_word <= word;
        if (store) queue[store_addr] <= store_word;
        if (read_enable) read_data <= queue[{head, read_addr}];
    end

    assign pending = used != 3'd0;

    // Record of the indexed pose, bit 1 of its first byte marks it refined
    peak_t       pose;
    logic [1:0]  pose_index;
    logic [15:0] pose_word;

    assign pose = peaks[pose_index];

    always_comb begin
        case (field)
            4'd0:    pose_word = {5'd0, pose.found, 2'b11, 6'd0, pose.scale};
            4'd1:    pose_word = {3'd0, pose.rb, 8'd0};
            4'd2:    pose_word = {2'd0, pose.xc, 2'd0, pose.yc};
            4'd3:    pose_word = {4'd0, pose.count};
            4'd4:    pose_word = pose.x[31:16];
            4'd5:    pose_word = pose.x[15:0];
            4'd6:    pose_word = pose.y[31:16];
            4'd7:    pose_word = pose.y[15:0];
            4'd8:    pose_word = pose.rotation;
            4'd9:    pose_word = pose.scale_value;
            4'd10:   pose_word = pose.score;
            default: pose_word = 16'd0;
        endcase
        if (!pose.valid) pose_word = 16'd0;
    end

    // Frame words, then the poses
    always_comb begin
        case (word_index)
            6'd0:    word = 16'h4748;
            6'd1:    word = 16'h0110;
            6'd2:    word = held_frame[15:0];
            6'd3:    word = 16'd4;
            6'd4:    word = held_frame[31:16];
            6'd5:    word = held_frame[15:0];
            6'd6:    word = held_encoder[31:16];
            6'd7:    word = held_encoder[15:0];
            6'd8:    word = {3'd0, held_trigger, 3'd0, held_slot};
            6'd9:    word = held_flags;
            6'd10:   word = held_found[31:16];
            6'd11:   word = held_found[15:0];
            6'd12:   word = held_voted[31:16];
            6'd13:   word = held_voted[15:0];
            default: word = pose_word;
        endcase
    end

    // Capture and write
    logic [15:0] frame_flags;
    logic        take;
    logic [2:0]  used_next;

    assign frame_flags = flags | ((detected != 4'd0) ? 16'h0100 : 16'h0000);
    assign take        = result_valid && result_ready;
    assign used_next   = used + 3'(store && store_addr[5:0] == LAST_WORD) - 3'(result_done);

    always_ff @(posedge clk) begin
        if (take) begin
            last_flags <= frame_flags;
            if (results_enable) begin
                held_frame   <= frame_number;
                held_encoder <= encoder;
                held_trigger <= trigger;
                held_slot    <= slot;
                held_flags   <= frame_flags;
                held_found   <= edges_found;
                held_voted   <= edges_voted;
                peaks        <= incoming;
                writing      <= 1'b1;
                word_index   <= '0;
                field        <= '0;
                pose_index   <= '0;
            end
        end

        if (writing) begin
            word_index <= word_index + 6'd1;
            if (word_index >= FIRST_POSE_WORD) begin
                field <= field + 4'd1;
                if (field == 4'd11) begin
                    field      <= '0;
                    pose_index <= pose_index + 2'd1;
                end
            end
            if (word_index == LAST_WORD) writing <= 1'b0;
        end

        // Queue fill, an entry counts once its last word is stored
        if (store && store_addr[5:0] == LAST_WORD) tail <= tail + 2'd1;
        used <= used_next;
        if (result_done) head <= head + 2'd1;

        // Ready in the next clock. A result taken now is still being written then,
        // and a word stored now has cleared the pipeline.
        result_ready <= !take && !writing && used_next != 3'd4;

        if (rst) begin
            result_ready <= 1'b0;
            writing    <= 1'b0;
            head       <= '0;
            tail       <= '0;
            used       <= '0;
            last_flags <= '0;
        end
    end

endmodule

`default_nettype wire
