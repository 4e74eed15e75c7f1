// Packet builder in clk_sys and byte source in clk_tx
//
// At a packet boundary we pick the next packet in the order result, ARP
// reply, command reply, readback line, latch its addresses and sum the IPv4
// header. Then one 16-bit word is issued a clock (21 header words, then the
// payload read from its source) into a short pipeline that ends in a
// four-word queue in front of the clk_tx FIFO. Words are issued against a
// count of the words in flight rather than the FIFO's ready, and the payload
// read data is registered before it is selected, so neither the read enables
// nor the EBR outputs see the FIFO. On the clk_tx side the words are split
// into bytes for the MAC, which needs one byte a clock once it has started.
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
    localparam int QUEUE_DEPTH  = 4;
    localparam logic [10:0] RESULT_BYTES = 11'd124;
    localparam logic [10:0] LINE_BYTES   = 11'd1288;

    typedef enum logic [2:0] {IDLE, SUM, FOLD, COMPLEMENT, SEND, FINISH, RELEASE} state_t;

    state_t      state;
    logic        result_packet;
    logic        arp_packet;
    logic        reply_packet;
    logic        line_packet;

    // Addresses of the packet being sent
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [15:0] source_port;
    logic [47:0] destination_mac;
    logic [31:0] destination_ip;
    logic [15:0] destination_port;

    // Lengths and checksum
    logic [10:0] payload_bytes;
    logic [15:0] ip_length;
    logic [15:0] udp_length;
    logic [15:0] identification;
    logic [15:0] checksum;
    logic [19:0] sum;
    logic [15:0] sum_word;
    logic [3:0]  sum_count;

    // Issue side
    logic        sending;
    logic        payload_phase;
    logic        more;
    logic        odd_payload;
    logic [9:0]  words_left;
    logic [9:0]  payload_address;
    logic        room;
    logic        issue;
    logic        payload_issue;

    // Header words
    //
    // The word select is one-hot, kept apart for IPv4 and ARP. It is decoded
    // into one flag per field a clock after the word is issued, and the word
    // itself is an AND-OR of the fields under those flags, so it reaches the
    // captured stage together with the payload data.
    logic [20:0] ip_select;
    logic [20:0] arp_select;
    logic [2:0]  take_destination_mac;
    logic [2:0]  take_source_mac;
    logic [1:0]  take_source_ip;
    logic [1:0]  take_destination_ip;
    logic        take_ip_length;
    logic        take_identification;
    logic        take_checksum;
    logic        take_source_port;
    logic        take_destination_port;
    logic        take_udp_length;
    logic [15:0] constant_word;
    logic [15:0] header_word;

    always_ff @(posedge clk) begin
        take_destination_mac  <= {ip_select[0] || arp_select[0] || arp_select[16],
                                  ip_select[1] || arp_select[1] || arp_select[17],
                                  ip_select[2] || arp_select[2] || arp_select[18]};
        take_source_mac       <= {ip_select[3] || arp_select[3] || arp_select[11],
                                  ip_select[4] || arp_select[4] || arp_select[12],
                                  ip_select[5] || arp_select[5] || arp_select[13]};
        take_source_ip        <= {ip_select[13] || arp_select[14], ip_select[14] || arp_select[15]};
        take_destination_ip   <= {ip_select[15] || arp_select[19], ip_select[16] || arp_select[20]};
        take_ip_length        <= ip_select[8];
        take_identification   <= ip_select[9];
        take_checksum         <= ip_select[12];
        take_source_port      <= ip_select[17];
        take_destination_port <= ip_select[18];
        take_udp_length       <= ip_select[19];
        constant_word         <= ({16{ip_select[6]}}   & 16'h0800)
                               | ({16{ip_select[7]}}   & 16'h4500)
                               | ({16{ip_select[10]}}  & 16'h4000)
                               | ({16{ip_select[11]}}  & 16'h4011)
                               | ({16{arp_select[6]}}  & 16'h0806)
                               | ({16{arp_select[7]}}  & 16'h0001)
                               | ({16{arp_select[8]}}  & 16'h0800)
                               | ({16{arp_select[9]}}  & 16'h0604)
                               | ({16{arp_select[10]}} & 16'h0002);
    end

    always_comb begin
        header_word = constant_word
                    | ({16{take_destination_mac[2]}}  & destination_mac[47:32])
                    | ({16{take_destination_mac[1]}}  & destination_mac[31:16])
                    | ({16{take_destination_mac[0]}}  & destination_mac[15:0])
                    | ({16{take_source_mac[2]}}       & source_mac[47:32])
                    | ({16{take_source_mac[1]}}       & source_mac[31:16])
                    | ({16{take_source_mac[0]}}       & source_mac[15:0])
                    | ({16{take_source_ip[1]}}        & source_ip[31:16])
                    | ({16{take_source_ip[0]}}        & source_ip[15:0])
                    | ({16{take_destination_ip[1]}}   & destination_ip[31:16])
                    | ({16{take_destination_ip[0]}}   & destination_ip[15:0])
                    | ({16{take_ip_length}}           & ip_length)
                    | ({16{take_identification}}      & identification)
                    | ({16{take_checksum}}            & checksum)
                    | ({16{take_source_port}}         & source_port)
                    | ({16{take_destination_port}}    & destination_port)
                    | ({16{take_udp_length}}          & udp_length);
    end

    // Read ports
    assign issue         = sending && more && room;
    assign payload_issue = payload_phase && more && room;

    assign result_read_enable = payload_issue && result_packet;
    assign result_read_addr   = payload_address[5:0];
    assign reply_read_enable  = payload_issue && reply_packet;
    assign reply_read_addr    = payload_address;
    assign line_read_enable   = payload_issue && line_packet;
    assign line_read_addr     = payload_address;

    // Packet sequencer
    always_ff @(posedge clk) begin
        result_done <= 1'b0;
        arp_done    <= 1'b0;
        reply_done  <= 1'b0;
        line_done   <= 1'b0;

        case (state)
            IDLE: begin
                source_mac      <= local_mac;
                source_ip       <= local_ip;
                source_port     <= local_port;
                checksum        <= '0;
                sum             <= '0;
                sum_word        <= '0;
                sum_count       <= '0;
                payload_address <= '0;
                if (result_valid) begin
                    {result_packet, arp_packet, reply_packet, line_packet} <= 4'b1000;
                    destination_mac  <= host_mac;
                    destination_ip   <= host_ip;
                    destination_port <= host_port;
                    payload_bytes    <= RESULT_BYTES;
                    ip_select        <= 21'd1 << 7;
                    state            <= SUM;
                end else if (arp_valid) begin
                    {result_packet, arp_packet, reply_packet, line_packet} <= 4'b0100;
                    destination_mac <= arp_mac;
                    destination_ip  <= arp_ip;
                    arp_select      <= 21'd1;
                    odd_payload     <= 1'b0;
                    words_left      <= 10'(HEADER_WORDS);
                    more            <= 1'b1;
                    sending         <= 1'b1;
                    state           <= SEND;
                end else if (reply_valid) begin
                    {result_packet, arp_packet, reply_packet, line_packet} <= 4'b0010;
                    destination_mac  <= reply_mac;
                    destination_ip   <= reply_ip;
                    destination_port <= reply_port;
                    payload_bytes    <= reply_length;
                    ip_select        <= 21'd1 << 7;
                    state            <= SUM;
                end else if (line_valid) begin
                    {result_packet, arp_packet, reply_packet, line_packet} <= 4'b0001;
                    destination_mac  <= line_mac;
                    destination_ip   <= line_ip;
                    destination_port <= line_port;
                    payload_bytes    <= LINE_BYTES;
                    ip_select        <= 21'd1 << 7;
                    state            <= SUM;
                end
            end

            // IPv4 header checksum. The header word comes a clock after its
            // select and is added a clock later, so words 7 to 16 are summed in
            // clocks 2 to 11. The lengths are ready from clock 1.
            SUM: begin
                ip_length   <= 16'(payload_bytes) + 16'd28;
                udp_length  <= 16'(payload_bytes) + 16'd8;
                odd_payload <= payload_bytes[0];
                words_left  <= 10'(HEADER_WORDS) + 10'((payload_bytes + 11'd1) >> 1);
                more        <= 1'b1;
                sum_word    <= header_word;
                sum         <= sum + 20'(sum_word);
                ip_select   <= ip_select << 1;
                sum_count   <= sum_count + 4'd1;
                if (sum_count == 4'd11) state <= FOLD;
            end

            FOLD: begin
                sum   <= 20'(sum[15:0]) + 20'(sum[19:16]);
                state <= COMPLEMENT;
            end

            COMPLEMENT: begin
                checksum  <= ~(sum[15:0] + 16'(sum[16]));
                ip_select <= 21'd1;
                sending   <= 1'b1;
                state     <= SEND;
            end

            SEND: begin
                if (issue) begin
                    words_left <= words_left - 10'd1;
                    more       <= words_left != 10'd1;
                    ip_select  <= ip_select << 1;
                    arp_select <= arp_select << 1;
                    if (ip_select[HEADER_WORDS-1]) payload_phase <= 1'b1;
                    if (payload_phase) payload_address <= payload_address + 10'd1;
                end
                if (!more) begin
                    sending       <= 1'b0;
                    payload_phase <= 1'b0;
                    state         <= FINISH;
                end
            end

            // The last read was issued two clocks ago, so its data is already
            // registered and the source may move on
            FINISH: begin
                if (!arp_packet) identification <= identification + 16'd1;
                result_done <= result_packet;
                arp_done    <= arp_packet;
                reply_done  <= reply_packet;
                line_done   <= line_packet;
                state       <= RELEASE;
            end

            // The source drops its valid one clock after the done pulse
            RELEASE: state <= IDLE;

            default: state <= IDLE;
        endcase

        if (rst) begin
            state          <= IDLE;
            sending        <= 1'b0;
            payload_phase  <= 1'b0;
            more           <= 1'b0;
            identification <= '0;
            ip_select      <= '0;
            arp_select     <= '0;
            result_done    <= 1'b0;
            arp_done       <= 1'b0;
            reply_done     <= 1'b0;
            line_done      <= 1'b0;
        end
    end

    // Word pipeline
    //
    // Issued: the header fields are decoded, and the payload EBR is being
    // read. Captured: the header word and every source's read data are
    // registered, with no select in front. Then the word is picked and
    // written into the queue.
    logic        issued_valid;
    logic [3:0]  issued_origin;
    logic [2:0]  issued_marks;
    logic        captured_valid;
    logic [3:0]  captured_origin;
    logic [2:0]  captured_marks;
    logic [15:0] captured_header;
    logic [15:0] captured_result;
    logic [15:0] captured_reply;
    logic [15:0] captured_line;
    logic [15:0] captured_word;

    always_ff @(posedge clk) begin
        issued_valid  <= issue;
        issued_origin <= payload_phase ? {line_packet, reply_packet, result_packet, 1'b0} : 4'b0001;
        issued_marks  <= {ip_select[0] || arp_select[0], words_left == 10'd1,
                          odd_payload && words_left == 10'd1};

        captured_valid  <= issued_valid;
        captured_origin <= issued_origin;
        captured_marks  <= issued_marks;
        captured_header <= header_word;
        captured_result <= result_read_data;
        captured_reply  <= reply_read_data;
        captured_line   <= line_read_data;

        if (rst) begin
            issued_valid   <= 1'b0;
            captured_valid <= 1'b0;
        end
    end

    assign captured_word = ({16{captured_origin[0]}} & captured_header)
                         | ({16{captured_origin[1]}} & captured_result)
                         | ({16{captured_origin[2]}} & captured_reply)
                         | ({16{captured_origin[3]}} & captured_line);

    // Queue in front of the FIFO
    //
    // A word is issued only while the words in flight, issued and not yet
    // taken by the FIFO, are fewer than the queue's entries, so the two
    // pipeline stages never have to stop.
    logic [18:0] queue [QUEUE_DEPTH];
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [2:0]  queue_used;
    logic [2:0]  in_flight;
    logic [2:0]  in_flight_next;
    logic        queue_valid;
    logic        fifo_ready;
    logic        pop;

    assign queue_valid    = queue_used != 3'd0;
    assign pop            = queue_valid && fifo_ready;
    assign in_flight_next = in_flight + 3'(issue) - 3'(pop);

    always_ff @(posedge clk) begin
        if (captured_valid) begin
            queue[queue_write] <= {captured_marks, captured_word};
            queue_write        <= queue_write + 2'd1;
        end
        if (pop) queue_read <= queue_read + 2'd1;
        queue_used <= queue_used + 3'(captured_valid) - 3'(pop);
        in_flight  <= in_flight_next;
        room       <= in_flight_next < 3'(QUEUE_DEPTH);

        if (rst) begin
            queue_write <= '0;
            queue_read  <= '0;
            queue_used  <= '0;
            in_flight   <= '0;
            room        <= 1'b1;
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
        .wr_valid (queue_valid),
        .wr_ready (fifo_ready),
        .wr_data  (queue[queue_read]),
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
