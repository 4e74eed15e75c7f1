// SRAM reads of the search: map words of predicted points and edge-map words
// of ranked candidates, at most two requests in any seven clocks
//
// Edge-map reads go first, since each one finishes a point that holds a place in
// the pipeline. A tag per accepted request says where its word goes. After an
// abort the words still due are dropped, because the port returns every read it
// took.
`default_nettype none

module ght_refine_port (
    input  wire logic        clk,
    input  wire logic        rst,
    input  wire logic        clear,
    input  wire logic        abort,
    input  wire logic        forget,
    input  wire logic        parity,

    // Map reads of predicted points
    input  wire logic        point_push,
    input  wire logic [18:0] point_address,
    input  wire logic [1:0]  point_words,

    // Edge-map reads of ranked points with candidates
    input  wire logic        ranked_push,
    input  wire logic        ranked_horizontal,
    input  wire logic [9:0]  ranked_other,
    input  wire logic [9:0]  ranked_position1,
    input  wire logic [9:0]  ranked_position2,
    input  wire logic        ranked_two_reads,

    // SRAM client port
    output logic             req_valid,
    input  wire logic        req_ready,
    output logic             req_write,
    output logic [18:0]      req_addr,
    output logic [35:0]      req_wdata,
    input  wire logic        rsp_valid,
    input  wire logic [35:0] rsp_data,

    // Returned words
    output logic             map_valid,
    output logic             map_last,
    output logic             edge_valid,
    output logic [35:0]      data,

    output logic             timed_out
);

    localparam logic [18:0] EDGE_MAP_0 = 19'h34000;
    localparam logic [18:0] EDGE_MAP_1 = 19'h47000;
    localparam int LIMIT = 16;

    assign req_write = 1'b0;
    assign req_wdata = '0;

    // Pending map reads: first address and word count
    logic [20:0] map_head;
    logic        map_empty;
    logic        map_next;
    logic [1:0]  map_sent;

    ght_refine_queue #(.WIDTH(21)) map_queue (
        .clk, .rst, .clear,
        .push      (point_push),
        .push_data ({point_words, point_address}),
        .pop       (map_next && map_sent + 2'd1 == map_head[20:19]),
        .head      (map_head),
        .empty     (map_empty)
    );

    // Pending edge-map reads: one or two pixels of a line
    logic [31:0] edge_head;
    logic        edge_empty;
    logic        edge_next;
    logic        edge_second;
    logic        head_horizontal;
    logic [9:0]  head_other;
    logic [9:0]  head_position1;
    logic [9:0]  head_position2;
    logic        head_two;
    logic        stage;

    ght_refine_queue #(.WIDTH(32)) edge_queue (
        .clk, .rst, .clear,
        .push      (ranked_push),
        .push_data ({ranked_horizontal, ranked_other, ranked_position1, ranked_position2, ranked_two_reads}),
        .pop       (stage),
        .head      (edge_head),
        .empty     (edge_empty)
    );

    assign {head_horizontal, head_other, head_position1, head_position2, head_two} = edge_head;

    // Word address 160 y + x div 4 of both pixels, staged a clock ahead
    function automatic logic [18:0] edge_word(input logic horizontal, input logic [9:0] pixel,
                                              input logic [9:0] other_axis);
        logic [7:0] quad;
        logic [8:0] line;
        quad = horizontal ? pixel[9:2] : other_axis[9:2];
        line = horizontal ? other_axis[8:0] : pixel[8:0];
        return 19'({line, 7'd0}) + 19'({line, 5'd0}) + 19'(quad);
    endfunction

    // The staged entry's address is registered from registers alone, for the
    // first pixel and then the second, and counts only a clock after the entry
    // or the pixel has changed.
    logic        staged;
    logic        staged_horizontal;
    logic [9:0]  staged_other;
    logic [9:0]  staged_position1;
    logic [9:0]  staged_position2;
    logic        staged_two;
    logic        staged_done;
    logic [18:0] staged_address;
    logic        address_ready;
    logic        edge_ready;

    assign staged_done = edge_next && (edge_second || !staged_two);
    assign stage       = !edge_empty && !staged;
    assign edge_ready  = staged && address_ready;

    always_ff @(posedge clk) begin
        if (stage) begin
            staged_horizontal <= head_horizontal;
            staged_other      <= head_other;
            staged_position1  <= head_position1;
            staged_position2  <= head_position2;
            staged_two        <= head_two;
        end
        staged_address <= (parity ? EDGE_MAP_1 : EDGE_MAP_0)
                          + edge_word(staged_horizontal, edge_second ? staged_position2 : staged_position1,
                                      staged_other);
        address_ready  <= staged && !stage && !edge_next;

        if (rst || clear)
            staged <= 1'b0;
        else if (stage)
            staged <= 1'b1;
        else if (staged_done)
            staged <= 1'b0;
    end

    // Rate: a request is loaded only if at most one was taken in this clock and
    // the five before, so no seven clocks can hold three, however long it waits.
    logic       accept;
    logic [4:0] history;
    logic       rate_ok;
    logic [4:0] in_port;
    logic       load;
    logic       busy;

    assign accept  = req_valid && req_ready;
    logic [5:0] recent;

    assign recent  = {history, accept};
    assign rate_ok = (recent & (recent - 6'd1)) == '0;
    assign busy    = req_valid && !accept;
    assign load    = !busy && !abort && rate_ok && 6'(in_port) + 6'(req_valid) < 6'(LIMIT)
                     && (edge_ready || !map_empty);
    assign edge_next = load && edge_ready;
    assign map_next  = load && !edge_ready;

    // Request register and its tag
    logic tag_edge;
    logic tag_last;

    always_ff @(posedge clk) begin
        history <= {history[3:0], accept};

        if (accept)
            req_valid <= 1'b0;
        if (load) begin
            req_valid <= 1'b1;
            req_addr  <= edge_next ? staged_address : map_head[18:0] + 19'(map_sent);
            tag_edge  <= edge_next;
            tag_last  <= map_sent + 2'd1 == map_head[20:19];
        end

        if (edge_next)
            edge_second <= !edge_second && staged_two;
        if (map_next)
            map_sent <= map_sent + 2'd1 == map_head[20:19] ? 2'd0 : map_sent + 2'd1;

        if (rst || clear) begin
            edge_second <= 1'b0;
            map_sent    <= '0;
        end
        if (rst) begin
            req_valid <= 1'b0;
            history   <= '0;
        end
    end

    // Tags of reads in the port
    logic [1:0] tag_head;
    logic       tags_empty;
    logic       lost;

    ght_refine_queue #(.WIDTH(2)) tags (
        .clk, .rst,
        .clear     (lost),
        .push      (accept),
        .push_data ({tag_edge, tag_last}),
        .pop       (rsp_valid),
        .head      (tag_head),
        .empty     (tags_empty)
    );

    // Time-out: 4,096 clocks with reads in the port and none returning. Reads
    // return in order, so the oldest read is at least that old, and it is late
    // by no more than the port's latency. Reads that are still silent when the
    // next frame starts are taken as lost and forgotten, unless a request is
    // still waiting to be taken.
    logic [12:0] silence;

    assign lost = forget && silence[12] && !req_valid;

    // Words of aborted work are dropped
    logic [4:0] dropping;
    logic       live;

    assign live = dropping == '0;

    always_ff @(posedge clk) begin
        in_port <= in_port + 5'(accept) - 5'(rsp_valid);

        if (abort)
            dropping <= in_port + 5'(req_valid) - 5'(rsp_valid);
        else if (rsp_valid && !live)
            dropping <= dropping - 1'b1;

        map_valid  <= rsp_valid && live && !abort && !tag_head[1];
        map_last   <= tag_head[0];
        edge_valid <= rsp_valid && live && !abort && tag_head[1];
        data       <= rsp_data;

        if (tags_empty || rsp_valid)
            silence <= '0;
        else if (!silence[12])
            silence <= silence + 1'b1;
        timed_out <= silence[12];

        if (lost) begin
            in_port  <= '0;
            dropping <= '0;
            silence  <= '0;
        end

        if (rst) begin
            silence    <= '0;
            in_port    <= '0;
            dropping   <= '0;
            map_valid  <= 1'b0;
            edge_valid <= 1'b0;
            timed_out  <= 1'b0;
        end
    end

endmodule

`default_nettype wire
