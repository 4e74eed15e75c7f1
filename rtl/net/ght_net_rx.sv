// Receive parser in clk_sys
//
// Words from the MAC cross into clk_sys and are parsed as they arrive, with
// no backpressure, since clk_sys reads a word a clock and the MAC writes one
// every other clk_rx cycle. ARP requests for our address raise an ARP reply.
// Every frame is written whole into one of two buffer slots, and a UDP packet
// to our port hands its slot to the command unit once the end marker says
// that the frame was good.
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

    // Buffer read, data one clock after the address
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

    logic        word_start;
    logic [1:0]  word_kind;
    logic [15:0] word;
    logic        word_data;
    logic        word_end;

    assign word_start = fifo_word[18];
    assign word_kind  = fifo_word[17:16];
    assign word       = fifo_word[15:0];
    assign word_data  = fifo_valid && !word_kind[1];
    assign word_end   = fifo_valid && word_kind[1];

    // Payload buffer, two slots of 1024 words
    logic [15:0] buffer [2048];
    logic        buffer_we;
    logic [10:0] buffer_wr_addr;

    always_ff @(posedge clk) begin
        if (buffer_we) buffer[buffer_wr_addr] <= word;
        buffer_data <= buffer[buffer_addr];
    end

    // Parser state
    logic        active;
    logic [10:0] index;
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

    // Slot queue
    logic [1:0]  slot_full;
    logic        tail;
    logic        head;

    assign buffer_we      = word_data && (word_start || (active && !index[10])) && !slot_full[tail];
    assign buffer_wr_addr = {tail, word_start ? 10'd0 : index[9:0]};

    // End of frame checks
    logic arp_good;
    logic udp_good;

    assign arp_good = is_arp && header_ok && index >= 11'd21;
    // A frame longer than its slot is never taken, so the IPv4 and UDP
    // lengths also bound the command inside the slot.
    assign udp_good = is_ip && header_ok && lengths_ok && index >= 11'd21 && !index[10]
                      && sum_folded == 16'hFFFF && {4'd0, bytes} >= frame_bytes_needed
                      && !slot_full[tail];

    always_ff @(posedge clk) begin
        if (arp_done) arp_valid <= 1'b0;

        if (word_data && (word_start || active)) begin
            if (word_start) begin
                active    <= 1'b1;
                index     <= 11'd1;
                bytes     <= (word_kind == 2'd1) ? 12'd1 : 12'd2;
                is_arp    <= 1'b0;
                is_ip     <= 1'b0;
                header_ok <= 1'b1;
                sum       <= '0;
            end else begin
                if (index != 11'h7FF) index <= index + 11'd1;
                if (bytes < 12'hFF0) bytes <= bytes + ((word_kind == 2'd1) ? 12'd1 : 12'd2);
            end
        end

        if (word_data && active && !word_start) begin
            // Ethernet header
            case (index)
                11'd3: source_mac[47:32] <= word;
                11'd4: source_mac[31:16] <= word;
                11'd5: source_mac[15:0]  <= word;
                11'd6: begin
                    is_arp <= (word == 16'h0806);
                    is_ip  <= (word == 16'h0800);
                end
                default: ;
            endcase

            // ARP request for our address
            if (is_arp) begin
                case (index)
                    11'd7:  if (word != 16'h0001) header_ok <= 1'b0;
                    11'd8:  if (word != 16'h0800) header_ok <= 1'b0;
                    11'd9:  if (word != 16'h0604) header_ok <= 1'b0;
                    11'd10: if (word != 16'h0001) header_ok <= 1'b0;
                    11'd14: source_ip[31:16] <= word;
                    11'd15: source_ip[15:0]  <= word;
                    11'd19: if (word != local_ip[31:16]) header_ok <= 1'b0;
                    11'd20: if (word != local_ip[15:0]) header_ok <= 1'b0;
                    default: ;
                endcase
            end

            // IPv4 and UDP, the sender MAC of an ARP request is taken from
            // the Ethernet header
            if (is_ip) begin
                if (index >= 11'd7 && index <= 11'd16) sum <= sum + 20'(word);
                case (index)
                    11'd7:  if (word[15:8] != 8'h45) header_ok <= 1'b0;
                    11'd8:  total_length <= word;
                    11'd9:  frame_bytes_needed <= total_length + 16'd14;
                    11'd10: if (word[13:0] != 14'd0) header_ok <= 1'b0;
                    11'd11: if (word[7:0] != 8'd17) header_ok <= 1'b0;
                    11'd13: source_ip[31:16] <= word;
                    11'd14: source_ip[15:0]  <= word;
                    11'd15: if (word != local_ip[31:16]) header_ok <= 1'b0;
                    11'd16: if (word != local_ip[15:0]) header_ok <= 1'b0;
                    11'd18: if (word != local_port) header_ok <= 1'b0;
                    11'd19: udp_length <= word;
                    11'd20: lengths_ok <= udp_length >= 16'd16
                                          && udp_length <= total_length - 16'd20;
                    default: ;
                endcase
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
