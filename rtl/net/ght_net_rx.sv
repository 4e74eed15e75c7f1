// Receive parser in clk_sys
//
// Words from the MAC cross into clk_sys and are parsed as they arrive, with
// no backpressure, since clk_sys reads a word a clock and the MAC writes one
// every other clk_rx cycle. ARP requests for our address raise an ARP reply.
// A frame whose first word finds the tail of the two buffer slots free is
// written whole into it, and any other frame is dropped whole. A UDP packet to
// our port hands its slot to the command unit once the end marker says that
// the frame was good.
`default_nettype none

module ght_net_rx (
    input  wire logic        clk_rx,
    input  wire logic        rst_rx,
    input  wire logic        mac_valid,
    output logic             mac_ready,
    input  wire logic [18:0] mac_word,

    input  wire logic        clk,
    input  wire logic        rst,
    input  wire logic [31:0] local_ip,
    input  wire logic [15:0] local_port,

    // ARP reply request
    output logic             arp_valid,
    input  wire logic        arp_done,
    output logic [47:0]      arp_mac,
    output logic [31:0]      arp_ip,

    // Command slot
    output logic             command_valid,
    input  wire logic        command_done,
    output logic             command_slot,

    // Buffer read, data two clocks after the address
    input  wire logic [10:0] buffer_addr,
    output logic [15:0]      buffer_data
);

    // Crossing
    logic        fifo_valid;
    logic [18:0] fifo_word;

    ght_cdc_fifo #(.WIDTH(19), .DEPTH_LOG2(4)) rx_fifo (
        .wr_clk   (clk_rx),
        .wr_rst   (rst_rx),
        .wr_valid (mac_valid),
        .wr_ready (mac_ready),
        .wr_data  (mac_word),
        .rd_clk   (clk),
        .rd_rst   (rst),
        .rd_valid (fifo_valid),
        .rd_ready (1'b1),
        .rd_data  (fifo_word)
    );

    // The FIFO's valid and read data are combinational, so they are
    // registered before the parser fans them out.
    logic        word_valid;
    logic        word_start;
    logic [1:0]  word_kind;
    logic [15:0] word;
    logic        word_data;
    logic        word_end;

    always_ff @(posedge clk) begin
        word_valid <= fifo_valid;
        word_start <= fifo_word[18];
        word_kind  <= fifo_word[17:16];
        word       <= fifo_word[15:0];
        if (rst) word_valid <= 1'b0;
    end

    // Header field checks, made on the way into the input register
    logic word_arp_type;
    logic word_ip_type;
    logic word_one;
    logic word_arp_sizes;
    logic word_ip_high;
    logic word_ip_low;
    logic word_port;
    logic word_options;
    logic word_fragment;
    logic word_not_udp;

    always_ff @(posedge clk) begin
        word_arp_type  <= fifo_word[15:0] == 16'h0806;
        word_ip_type   <= fifo_word[15:0] == 16'h0800;
        word_one       <= fifo_word[15:0] == 16'h0001;
        word_arp_sizes <= fifo_word[15:0] == 16'h0604;
        word_ip_high   <= fifo_word[15:0] == local_ip[31:16];
        word_ip_low    <= fifo_word[15:0] == local_ip[15:0];
        word_port      <= fifo_word[15:0] == local_port;
        word_options   <= fifo_word[15:8] != 8'h45;
        word_fragment  <= fifo_word[13:0] != 14'd0;
        word_not_udp   <= fifo_word[7:0] != 8'd17;
    end

    assign word_data = word_valid && !word_kind[1];
    assign word_end  = word_valid && word_kind[1];

    // Payload buffer, two slots of 1024 words. The bytes are kept apart so
    // that each half maps to one 2048 x 9 EBR with no multiplexer behind it.
    // The command unit never reads a slot that is being written, so
    // no_rw_check drops the bypass logic that Yosys would put behind the EBR.
    (* no_rw_check *) logic [7:0] buffer_high [2048];
    (* no_rw_check *) logic [7:0] buffer_low [2048];
    logic [7:0]  read_high;
    logic [7:0]  read_low;
    logic        buffer_we;
    logic [10:0] buffer_wr_addr;

    always_ff @(posedge clk) begin
        if (buffer_we) begin
            buffer_high[buffer_wr_addr] <= word[15:8];
            buffer_low[buffer_wr_addr]  <= word[7:0];
        end
    end

    // The EBR output is registered once more in the fabric, because its
    // clock-to-out takes more than a third of the cycle
    always_ff @(posedge clk) begin
        read_high   <= buffer_high[buffer_addr];
        read_low    <= buffer_low[buffer_addr];
        buffer_data <= {read_high, read_low};
    end

    // Parser state
    logic        active;
    logic [10:0] index;
    logic [21:1] position;
    logic        header_seen;
    logic [11:0] bytes;
    logic        is_arp;
    logic        is_ip;
    logic        header_ok;
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [15:0] total_length;
    logic [15:0] udp_length;
    logic [15:0] frame_bytes_needed;
    logic        lengths_ok;
    logic [19:0] sum;
    logic [16:0] sum_partial;
    logic [15:0] sum_folded;

    // Slot queue. A frame takes the tail slot only if it is free at the first word,
    // because a slot that frees later would receive the rest of the frame over the
    // start of the command that has just left it.
    logic [1:0]  slot_full;
    logic        tail;
    logic        head;
    logic        slot_taken;

    assign buffer_we      = word_data && (word_start ? !slot_full[tail]
                                                 : active && slot_taken && !index[10]);
    assign buffer_wr_addr = {tail, word_start ? 10'd0 : index[9:0]};

    // End of frame checks
    logic arp_good;
    logic udp_good;

    assign arp_good = is_arp && header_ok && header_seen;
    // A frame longer than its slot is never taken, so the IPv4 and UDP
    // lengths also bound the command inside the slot.
    assign udp_good = is_ip && header_ok && lengths_ok && header_seen && !index[10]
                      && sum_folded == 16'hFFFF && {4'd0, bytes} >= frame_bytes_needed
                      && slot_taken;

    // Header words are found by a one-hot position, bit n set while word n
    // is on the input, which keeps an 11-bit index compare out of every check
    logic header_word;

    assign header_word = word_data && active && !word_start;

    always_ff @(posedge clk) begin
        if (arp_done) arp_valid <= 1'b0;

        if (word_data && (word_start || active)) begin
            if (word_start) begin
                active      <= 1'b1;
                index       <= 11'd1;
                position    <= 21'd1;
                header_seen <= 1'b0;
                bytes       <= (word_kind == 2'd1) ? 12'd1 : 12'd2;
                is_arp      <= 1'b0;
                is_ip       <= 1'b0;
                header_ok   <= 1'b1;
                sum         <= '0;
                slot_taken  <= !slot_full[tail];
            end else begin
                if (index != 11'h7FF) index <= index + 11'd1;
                position <= position << 1;
                if (position[20]) header_seen <= 1'b1;
                if (bytes < 12'hFF0) bytes <= bytes + ((word_kind == 2'd1) ? 12'd1 : 12'd2);
            end
        end

        if (header_word) begin
            // Ethernet header
            if (position[3]) source_mac[47:32] <= word;
            if (position[4]) source_mac[31:16] <= word;
            if (position[5]) source_mac[15:0]  <= word;
            if (position[6]) begin
                is_arp <= word_arp_type;
                is_ip  <= word_ip_type;
            end

            // ARP request for our address
            if (is_arp) begin
                if (position[7]  && !word_one)       header_ok <= 1'b0;
                if (position[8]  && !word_ip_type)   header_ok <= 1'b0;
                if (position[9]  && !word_arp_sizes) header_ok <= 1'b0;
                if (position[10] && !word_one)       header_ok <= 1'b0;
                if (position[14]) source_ip[31:16] <= word;
                if (position[15]) source_ip[15:0]  <= word;
                if (position[19] && !word_ip_high)   header_ok <= 1'b0;
                if (position[20] && !word_ip_low)    header_ok <= 1'b0;
            end

            // IPv4 and UDP, the sender MAC of an ARP request is taken from
            // the Ethernet header
            if (is_ip) begin
                if (|position[16:7]) sum <= sum + 20'(word);
                if (position[7]  && word_options)  header_ok <= 1'b0;
                if (position[8])  total_length <= word;
                if (position[9])  frame_bytes_needed <= total_length + 16'd14;
                if (position[10] && word_fragment) header_ok <= 1'b0;
                if (position[11] && word_not_udp)  header_ok <= 1'b0;
                if (position[13]) source_ip[31:16] <= word;
                if (position[14]) source_ip[15:0]  <= word;
                if (position[15] && !word_ip_high) header_ok <= 1'b0;
                if (position[16] && !word_ip_low)  header_ok <= 1'b0;
                if (position[18] && !word_port)    header_ok <= 1'b0;
                if (position[19]) udp_length <= word;
                if (position[20]) lengths_ok <= udp_length >= 16'd16
                                                && udp_length <= total_length - 16'd20;
            end
        end

        // Checksum fold, done while the UDP header goes by
        sum_partial <= 17'(sum[15:0]) + 17'(sum[19:16]);
        sum_folded  <= sum_partial[15:0] + 16'(sum_partial[16]);

        // Frame end
        if (word_end) begin
            active <= 1'b0;
            if (active && word_kind == 2'd2) begin
                // A request that comes while a reply is pending is dropped
                if (arp_good && !arp_valid) begin
                    arp_valid <= 1'b1;
                    arp_mac   <= source_mac;
                    arp_ip    <= source_ip;
                end
                if (udp_good) begin
                    slot_full[tail] <= 1'b1;
                    tail            <= !tail;
                end
            end
        end

        if (command_done) begin
            slot_full[head] <= 1'b0;
            head            <= !head;
        end

        if (rst) begin
            active    <= 1'b0;
            arp_valid <= 1'b0;
            slot_full <= '0;
            head      <= 1'b0;
            tail      <= 1'b0;
        end
    end

    assign command_valid = slot_full[head];
    assign command_slot  = head;

endmodule

`default_nettype wire
