// Packet builder in clk_sys and byte source in clk_tx
//
// At a packet boundary we pick the next packet in the order result, ARP
// reply, command reply, readback line, sum the IPv4 header, then stream 16-bit words (21
// header words and the payload) into the clk_tx FIFO. ARP, reply and line
// addresses are read in place, since their sources hold them until done. Each word carries first,
// last and single-byte marks. On the clk_tx side the words are split into
// bytes for the MAC, which needs one byte a clock once it has started.
`default_nettype none

module ght_net_tx (
    input  wire logic        clk,
    input  wire logic        rst,
    input  wire logic [47:0] local_mac,
    input  wire logic [31:0] local_ip,
    input  wire logic [15:0] local_port,
    input  wire logic [47:0] host_mac,
    input  wire logic [31:0] host_ip,
    input  wire logic [15:0] host_port,

    // Result payload, 62 words
    input  wire logic        result_valid,
    output logic             result_done,
    output logic             result_read_enable,
    output logic [5:0]       result_read_addr,
    input  wire logic [15:0] result_read_data,

    // ARP reply
    input  wire logic        arp_valid,
    output logic             arp_done,
    input  wire logic [47:0] arp_mac,
    input  wire logic [31:0] arp_ip,

    // Command reply
    input  wire logic        reply_valid,
    output logic             reply_done,
    input  wire logic [10:0] reply_length,
    input  wire logic [47:0] reply_mac,
    input  wire logic [31:0] reply_ip,
    input  wire logic [15:0] reply_port,
    output logic             reply_read_enable,
    output logic [9:0]       reply_read_addr,
    input  wire logic [15:0] reply_read_data,

    // Readback line, 644 payload words
    input  wire logic        line_valid,
    output logic             line_done,
    input  wire logic [47:0] line_mac,
    input  wire logic [31:0] line_ip,
    input  wire logic [15:0] line_port,
    output logic             line_read_enable,
    output logic [9:0]       line_read_addr,
    input  wire logic [15:0] line_read_data,

    // Bytes for the MAC
    input  wire logic        clk_tx,
    input  wire logic        rst_tx,
    output logic             tx_valid,
    input  wire logic        tx_ready,
    output logic [7:0]       tx_data,
    output logic             tx_first,
    output logic             tx_last
);

    localparam int HEADER_WORDS = 21;
    localparam logic [10:0] RESULT_BYTES = 11'd124;
    localparam logic [10:0] LINE_BYTES   = 11'd1288;

    typedef enum logic [2:0] {IDLE, SUM, FOLD, COMPLEMENT, SEND, FINISH, RELEASE} state_t;
    typedef enum logic [1:0] {RESULT, ARP, REPLY, LINE} packet_t;

    state_t      state;
    packet_t     packet;
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [15:0] source_port;
    logic [47:0] result_mac;
    logic [31:0] result_ip;
    logic [15:0] result_port;
    logic        odd_payload;
    logic [9:0]  words_left;
    logic [15:0] identification;
    logic [15:0] checksum;
    logic [19:0] sum;
    logic [15:0] sum_word;
    logic [3:0]  sum_count;
    logic [4:0]  sum_index;
    logic [4:0]  position;
    logic [9:0]  payload_address;

    // Header words
    logic [4:0]  header_index;
    logic [15:0] header_word;
    logic [10:0] payload_bytes;
    logic [15:0] ip_length;
    logic [15:0] udp_length;

    assign ip_length  = 16'(payload_bytes) + 16'd28;
    assign udp_length = 16'(payload_bytes) + 16'd8;

    // Header words are an AND-OR of the fields under a one-hot word select,
    // which maps to about half the LUTs of a case statement.
    logic [20:0] word_select;
    logic        result_packet;
    logic        arp_packet;
    logic        reply_packet;
    logic        line_packet;

    assign result_packet = packet == RESULT;
    assign arp_packet    = packet == ARP;
    assign reply_packet  = packet == REPLY;
    assign line_packet   = packet == LINE;

    always_comb begin
        word_select = '0;
        word_select[header_index] = 1'b1;
    end

    // Ethernet in words 0 to 6, then ARP, or IPv4 and UDP
    always_comb begin
        header_word = ({16{word_select[0] && result_packet}} & result_mac[47:32])
                    | ({16{word_select[1] && result_packet}} & result_mac[31:16])
                    | ({16{word_select[2] && result_packet}} & result_mac[15:0])
                    | ({16{word_select[0] && reply_packet}} & reply_mac[47:32])
                    | ({16{word_select[1] && reply_packet}} & reply_mac[31:16])
                    | ({16{word_select[2] && reply_packet}} & reply_mac[15:0])
                    | ({16{word_select[0] && line_packet}} & line_mac[47:32])
                    | ({16{word_select[1] && line_packet}} & line_mac[31:16])
                    | ({16{word_select[2] && line_packet}} & line_mac[15:0])
                    | ({16{(word_select[0] || word_select[16]) && arp_packet}} & arp_mac[47:32])
                    | ({16{(word_select[1] || word_select[17]) && arp_packet}} & arp_mac[31:16])
                    | ({16{(word_select[2] || word_select[18]) && arp_packet}} & arp_mac[15:0])
                    | ({16{word_select[3] || (arp_packet && word_select[11])}} & source_mac[47:32])
                    | ({16{word_select[4] || (arp_packet && word_select[12])}} & source_mac[31:16])
                    | ({16{word_select[5] || (arp_packet && word_select[13])}} & source_mac[15:0])
                    | ({16{word_select[6]}} & (arp_packet ? 16'h0806 : 16'h0800))
                    | ({16{word_select[7]}} & (arp_packet ? 16'h0001 : 16'h4500))
                    | ({16{word_select[8]}} & (arp_packet ? 16'h0800 : ip_length))
                    | ({16{word_select[9]}} & (arp_packet ? 16'h0604 : identification))
                    | ({16{word_select[10]}} & (arp_packet ? 16'h0002 : 16'h4000))
                    | ({16{!arp_packet && word_select[11]}} & 16'h4011)
                    | ({16{!arp_packet && word_select[12]}} & checksum)
                    | ({16{(!arp_packet && word_select[13]) || (arp_packet && word_select[14])}} & source_ip[31:16])
                    | ({16{(!arp_packet && word_select[14]) || (arp_packet && word_select[15])}} & source_ip[15:0])
                    | ({16{result_packet && word_select[15]}} & result_ip[31:16])
                    | ({16{result_packet && word_select[16]}} & result_ip[15:0])
                    | ({16{reply_packet && word_select[15]}} & reply_ip[31:16])
                    | ({16{reply_packet && word_select[16]}} & reply_ip[15:0])
                    | ({16{line_packet && word_select[15]}} & line_ip[31:16])
                    | ({16{line_packet && word_select[16]}} & line_ip[15:0])
                    | ({16{arp_packet && word_select[19]}} & arp_ip[31:16])
                    | ({16{arp_packet && word_select[20]}} & arp_ip[15:0])
                    | ({16{!arp_packet && word_select[17]}} & source_port)
                    | ({16{result_packet && word_select[18]}} & result_port)
                    | ({16{reply_packet && word_select[18]}} & reply_port)
                    | ({16{line_packet && word_select[18]}} & line_port)
                    | ({16{!arp_packet && word_select[19]}} & udp_length);
    end

    // Output stage towards the FIFO
    logic        out_valid;
    logic        out_header;
    logic        out_first;
    logic        out_last;
    logic        out_single;
    logic [15:0] out_header_word;
    logic [15:0] out_word;
    logic        fifo_ready;
    logic        advance;
    logic        payload_read;

    assign advance      = !out_valid || fifo_ready;
    assign payload_read = state == SEND && advance && words_left != 10'd0
                          && position == 5'(HEADER_WORDS);
    assign out_word     = out_header ? out_header_word
                        : result_packet ? result_read_data
                        : line_packet ? line_read_data : reply_read_data;

    assign result_read_enable = payload_read && packet == RESULT;
    assign result_read_addr   = payload_address[5:0];
    assign reply_read_enable  = payload_read && packet == REPLY;
    assign reply_read_addr    = payload_address;
    assign line_read_enable   = payload_read && packet == LINE;
    assign line_read_addr     = payload_address;

    always_comb begin
        header_index = (state == SEND) ? position : sum_index;
    end

    always_ff @(posedge clk) begin
        result_done <= 1'b0;
        arp_done    <= 1'b0;
        reply_done  <= 1'b0;
        line_done   <= 1'b0;

        if (advance) out_valid <= 1'b0;

        case (state)
            IDLE: begin
                source_mac  <= local_mac;
                source_ip   <= local_ip;
                source_port <= local_port;
                result_mac  <= host_mac;
                result_ip   <= host_ip;
                result_port <= host_port;
                checksum    <= '0;
                sum         <= '0;
                sum_word    <= '0;
                sum_count   <= '0;
                sum_index   <= 5'd7;
                position        <= '0;
                payload_address <= '0;
                if (result_valid) begin
                    packet        <= RESULT;
                    payload_bytes <= RESULT_BYTES;
                    state         <= SUM;
                end else if (arp_valid) begin
                    packet        <= ARP;
                    odd_payload   <= 1'b0;
                    words_left    <= 10'(HEADER_WORDS);
                    state         <= SEND;
                end else if (reply_valid) begin
                    packet        <= REPLY;
                    payload_bytes <= reply_length;
                    state         <= SUM;
                end else if (line_valid) begin
                    packet        <= LINE;
                    payload_bytes <= LINE_BYTES;
                    state         <= SUM;
                end
            end

            // IPv4 header checksum, one clock behind the header word
            SUM: begin
                odd_payload <= payload_bytes[0];
                words_left  <= 10'(HEADER_WORDS) + 10'((payload_bytes + 11'd1) >> 1);
                sum_word  <= header_word;
                sum       <= sum + 20'(sum_word);
                sum_index <= sum_index + 5'd1;
                sum_count <= sum_count + 4'd1;
                if (sum_count == 4'd10) state <= FOLD;
            end

            FOLD: begin
                sum   <= 20'(sum[15:0]) + 20'(sum[19:16]);
                state <= COMPLEMENT;
            end

            COMPLEMENT: begin
                checksum <= ~(sum[15:0] + 16'(sum[16]));
                state    <= SEND;
            end

            SEND: begin
                if (advance) begin
                    if (words_left == 10'd0) begin
                        state <= FINISH;
                    end else begin
                        out_valid       <= 1'b1;
                        out_header      <= position != 5'(HEADER_WORDS);
                        out_header_word <= header_word;
                        out_first       <= position == 5'd0;
                        out_last        <= words_left == 10'd1;
                        out_single      <= odd_payload;
                        words_left      <= words_left - 10'd1;
                        if (position != 5'(HEADER_WORDS)) position <= position + 5'd1;
                        else                              payload_address <= payload_address + 10'd1;
                    end
                end
            end

            FINISH: begin
                if (packet != ARP) identification <= identification + 16'd1;
                result_done <= packet == RESULT;
                arp_done    <= packet == ARP;
                reply_done  <= packet == REPLY;
                line_done   <= packet == LINE;
                state       <= RELEASE;
            end

            // The source drops its valid one clock after the done pulse
            RELEASE: state <= IDLE;

            default: state <= IDLE;
        endcase

        if (rst) begin
            state          <= IDLE;
            out_valid      <= 1'b0;
            identification <= '0;
            result_done    <= 1'b0;
            arp_done       <= 1'b0;
            reply_done     <= 1'b0;
            line_done      <= 1'b0;
        end
    end

    // Crossing to clk_tx
    logic        fifo_valid;
    logic        fifo_pop;
    logic [18:0] fifo_word;
    logic        half;

    ght_cdc_fifo #(.WIDTH(19), .DEPTH_LOG2(4)) tx_fifo (
        .wr_clk   (clk),
        .wr_rst   (rst),
        .wr_valid (out_valid),
        .wr_ready (fifo_ready),
        .wr_data  ({out_first, out_last, out_single && out_last, out_word}),
        .rd_clk   (clk_tx),
        .rd_rst   (rst_tx),
        .rd_valid (fifo_valid),
        .rd_ready (fifo_pop),
        .rd_data  (fifo_word)
    );

    // Bytes, high byte first
    assign tx_valid = fifo_valid;
    assign tx_data  = half ? fifo_word[7:0] : fifo_word[15:8];
    assign tx_first = fifo_word[18] && !half;
    assign tx_last  = fifo_word[17] && (half || fifo_word[16]);
    assign fifo_pop = tx_ready && (half || (fifo_word[17] && fifo_word[16]));

    // A sys reset empties the FIFO under a half-sent word, so the half mark
    // must clear with it or the next packet loses its first mark.
    always_ff @(posedge clk_tx) begin
        if (tx_valid && tx_ready) half <= !fifo_pop;
        if (rst_tx || !fifo_valid) half <= 1'b0;
    end

endmodule

`default_nettype wire
