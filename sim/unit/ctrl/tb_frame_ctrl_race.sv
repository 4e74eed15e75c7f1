// ght_frame_ctrl: a frame start placed against the clock in which a result frees a record or a buffer pair
`timescale 1ns/1ps
`default_nettype none

module tb_frame_ctrl_race;

    localparam int FLAG_DROPPED = 0;

    logic        clk = 1'b0;
    logic        rst = 1'b1;

    logic        cfg_run = 1'b1;
    logic [3:0]  cfg_table_select = 4'd3;
    logic        cfg_table_from_trigger = 1'b0;
    logic [31:0] cfg_deadline = 32'd5000;
    logic [9:0]  cfg_width = 10'd640;
    logic [8:0]  cfg_height = 9'd480;
    logic [15:0] cfg_detect_threshold = 16'd130;

    logic        frame_start = 1'b0;
    logic        frame_last_pixel = 1'b0;
    logic        frame_done = 1'b0;
    logic        frame_drop = 1'b0;

    logic [31:0] latch_encoder = '0;
    logic [4:0]  latch_trigger = '0;
    logic        latch_unstable = 1'b0;
    logic        latch_missing = 1'b0;

    logic        writer_frame_start;
    logic        writer_start_parity;
    logic        writer_store_image;
    logic        writer_store;
    logic [15:0] writer_edges_available = '0;
    logic [15:0] writer_edges_total = '0;
    logic        writer_edges_final = 1'b0;
    logic        writer_overflow = 1'b0;
    logic        writer_overrun = 1'b0;
    logic        writer_busy = 1'b0;

    logic        table_start;
    logic [4:0]  table_slot;
    logic        table_load_done = 1'b0;
    logic        table_load_bad = 1'b0;

    logic        reader_start;
    logic        reader_parity;
    logic [15:0] reader_edges_available;
    logic [15:0] reader_edges_total;
    logic        reader_edges_final;
    logic        reader_deadline_hit;
    logic        reader_vote_done = 1'b0;
    logic [15:0] reader_edges_voted = '0;
    logic        lanes_idle = 1'b1;

    logic        acc_idle = 1'b1;
    logic        scan_start;
    logic        scan_done = 1'b0;
    logic [3:0]       peak_valid = 4'b0101;
    logic [3:0][11:0] peak_count = {12'd40, 12'd55, 12'd70, 12'd90};
    logic [3:0][1:0]  peak_scale = {2'd0, 2'd1, 2'd2, 2'd1};
    logic [3:0][4:0]  peak_rb = {5'd3, 5'd9, 5'd15, 5'd21};
    logic [3:0][5:0]  peak_yc = {6'd5, 6'd15, 6'd25, 6'd35};
    logic [3:0][5:0]  peak_xc = {6'd7, 6'd21, 6'd42, 6'd60};

    logic             refine_start;
    logic             refine_parity;
    logic [9:0]       refine_width;
    logic [8:0]       refine_height;
    logic [15:0]      refine_detect_threshold;
    logic [3:0]       refine_peak_valid;
    logic [3:0][1:0]  refine_peak_scale;
    logic [3:0][4:0]  refine_peak_rb;
    logic [3:0][5:0]  refine_peak_yc;
    logic [3:0][5:0]  refine_peak_xc;
    logic             refine_done = 1'b0;
    logic             refine_timed_out = 1'b0;

    logic        mem_reset_event = 1'b0;

    logic        readback_active = 1'b0;
    logic        readback_parity = 1'b0;
    logic        last_done_valid;
    logic        last_done_parity;

    logic        result_valid;
    logic        result_ready = 1'b1;
    logic [31:0] result_frame;
    logic [31:0] result_encoder;
    logic [4:0]  result_trigger;
    logic [4:0]  result_slot;
    logic [15:0] result_flags;
    logic [15:0] result_edges_found;
    logic [15:0] result_edges_voted;
    logic        result_refined;
    logic [3:0]       result_peak_valid;
    logic [3:0][11:0] result_peak_count;
    logic [3:0][1:0]  result_peak_scale;
    logic [3:0][4:0]  result_peak_rb;
    logic [3:0][5:0]  result_peak_yc;
    logic [3:0][5:0]  result_peak_xc;

    logic [31:0] frame_count;
    logic [31:0] drop_count;
    logic [15:0] last_flags;
    logic        frames_running;

    ght_frame_ctrl dut (.*);

    always #5.555 clk = ~clk;

    // Schedule, in clocks from the end of reset
    localparam int ACTIVE      = 120;
    localparam int TAIL        = 4;
    localparam int SPACING     = 200;
    localparam int RELEASE     = 1000;
    localparam int LATER       = 8;
    localparam int PERIOD      = 1500;
    localparam int BOUND       = 1000;
    localparam int PROBE_LIMIT = 5000;

    typedef enum {BY_RING, BY_BUFFERS, BY_DROPPED_FRAME, BY_WAITING_FRAME} family_t;

    string   case_name = "ring_same";
    family_t family;
    int      offset;
    int      freeing_frame;
    longint  free_clock;

    // Frames as the testbench expects them
    typedef struct {
        longint      start;
        bit          stored;
        bit          ring_refused;
        logic [31:0] encoder;
        logic [4:0]  trigger;
        longint      due;
        longint      result;
        bit          late;
        string       reason;
    } frame_t;

    frame_t frames[$];
    int     case_frame;
    longint end_clock;

    // Errors, the first few of each kind printed
    int errors = 0;
    int error_kinds[string];
    longint clock = 0;

    function automatic void fail(string kind, string message);
        errors++;
        if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
        error_kinds[kind]++;
        if (error_kinds[kind] <= 4) $display("ERROR clock %0d: %s: %s", clock, kind, message);
    endfunction

    function automatic frame_t planned(longint start, bit stored, bit ring_refused, string reason);
        frame_t frame;
        frame.start = start;
        frame.stored = stored;
        frame.ring_refused = ring_refused;
        frame.encoder = 32'h5A00_0000 + 32'(frames.size() * 32'h111);
        frame.trigger = 5'(frames.size() + 1);
        frame.due = (start + ACTIVE + TAIL > RELEASE ? start + ACTIVE + TAIL : RELEASE) + BOUND;
        frame.result = -1;
        frame.late = 1'b0;
        frame.reason = reason;
        return frame;
    endfunction

    // Frame 0's refinement is held until RELEASE. In the ring cases all four records
    // are busy: frames 0 and 1 are stored, and 2 and 3 find the buffers of their
    // parity in use, so frame 0's result frees record 0 and the even buffers together.
    // The buffer cases store frames 0 and 1 only, and frame 0's result frees the even
    // buffers while records stay free. In the dropped-frame cases frames 4 and 5 also
    // wait for records, and frame 2's result frees record 2 with no buffers in use.
    // The waiting-frame cases are the same frames, and frame 1's result frees the
    // record that frame 5 waits for, so the frame start meets frame 5 taking it.
    task automatic plan(longint freeing);
        frames.delete();
        frames.push_back(planned(20, 1'b1, 1'b0, "first even frame"));
        frames.push_back(planned(20 + SPACING, 1'b1, 1'b0, "first odd frame"));
        if (family != BY_BUFFERS) begin
            frames.push_back(planned(20 + 2 * SPACING, 1'b0, 1'b0, "even buffers held by frame 0"));
            frames.push_back(planned(20 + 3 * SPACING, 1'b0, 1'b0, "odd buffers held by frame 1"));
        end
        if (family == BY_DROPPED_FRAME || family == BY_WAITING_FRAME) begin
            frames.push_back(planned(20 + 4 * SPACING, 1'b0, 1'b1, "ring full"));
            frames.push_back(planned(20 + 5 * SPACING, 1'b0, 1'b1, "ring full"));
        end
        case_frame = -1;
        end_clock = PROBE_LIMIT;
        if (freeing < 0) return;

        // Case frame, offset clocks after the freeing clock
        case_frame = frames.size();
        if (family == BY_WAITING_FRAME)
            frames.push_back(planned(freeing + offset, 1'b0, 1'b1, "record 2 held by frame 2"));
        else if (offset == 2)
            frames.push_back(planned(freeing + offset, 1'b1, 1'b0, "freed record seen"));
        else if (family == BY_BUFFERS)
            frames.push_back(planned(freeing + offset, 1'b0, 1'b0, "buffers free only in the current state"));
        else
            frames.push_back(planned(freeing + offset, 1'b0, 1'b1, "record free only in the current state"));

        for (int i = 1; i <= LATER; i++)
            frames.push_back(planned(freeing + i * PERIOD, 1'b1, 1'b0, "later frame"));
        end_clock = frames[$].due + PERIOD;
    endtask

    // Models of the units around the sequencer
    int     writer_frame;
    bit     writer_active;
    bit     store_loading;
    int     store_timer;
    bit     reader_running;
    bit     reader_halted;
    bit     scan_active;
    int     scan_timer;
    bit     refine_busy;
    int     refine_timer;
    bit     refine_hold;
    int     next_result;
    longint freeing_result;

    task automatic reset_models();
        writer_frame = -1;
        writer_active = 1'b0;
        store_loading = 1'b0;
        store_timer = 0;
        reader_running = 1'b0;
        reader_halted = 1'b0;
        scan_active = 1'b0;
        scan_timer = 0;
        refine_busy = 1'b0;
        refine_timer = 0;
        refine_hold = 1'b1;
        next_result = 0;
        freeing_result = -1;
        clock = 0;
        frame_start = 1'b0;
        frame_last_pixel = 1'b0;
        frame_done = 1'b0;
        writer_edges_available = '0;
        writer_edges_total = '0;
        writer_edges_final = 1'b0;
        table_load_done = 1'b0;
        table_load_bad = 1'b0;
        reader_vote_done = 1'b0;
        reader_edges_voted = '0;
        acc_idle = 1'b1;
        scan_done = 1'b0;
        refine_done = 1'b0;
        refine_timed_out = 1'b0;
        latch_encoder = '0;
        latch_trigger = '0;
    endtask

    // Exposure latch: takes the frame's exposure on the frame_start edge
    logic [31:0] pending_encoder = '0;
    logic [4:0]  pending_trigger = '0;

    always @(posedge clk) begin
        if (frame_start) begin
            latch_encoder <= pending_encoder;
            latch_trigger <= pending_trigger;
        end
    end

    function automatic int frame_at(longint start);
        foreach (frames[i])
            if (frames[i].start == start) return i;
        return -1;
    endfunction

    // Checks on the values of clock `clock`, then the models' inputs for the next clock
    logic [15:0] total_next;
    logic        final_next;
    logic        load_done_next;
    logic        vote_done_next;
    logic [15:0] voted_next;
    logic        acc_idle_next;
    logic        scan_done_next;
    logic        refine_done_next;
    int          index;

    always @(posedge clk) begin
        if (!rst) begin
            total_next = writer_edges_total;
            final_next = writer_edges_final;
            load_done_next = table_load_done;
            vote_done_next = reader_vote_done;
            voted_next = reader_edges_voted;
            acc_idle_next = acc_idle;
            scan_done_next = 1'b0;
            refine_done_next = 1'b0;

            // Storage decision at the frame start
            if (frame_start) begin
                index = frame_at(clock);
                if (writer_frame_start != frames[index].stored)
                    fail("storage", $sformatf("frame %0d (%s): writer_frame_start %0d, expected %0d",
                                              index, frames[index].reason, writer_frame_start, frames[index].stored));
                if (writer_frame_start && writer_start_parity != index[0])
                    fail("storage", $sformatf("frame %0d written with parity %0d", index, writer_start_parity));
            end else if (writer_frame_start) begin
                fail("storage", "writer_frame_start without a frame start");
            end

            // Results: one for every frame, in frame order
            if (result_valid) begin
                if (longint'(result_frame) == longint'(freeing_frame) && next_result == freeing_frame)
                    freeing_result = clock;
                if (longint'(result_frame) != longint'(next_result) || next_result >= frames.size()) begin
                    fail("result order", $sformatf("result for frame %0d, expected frame %0d of %0d",
                                                   result_frame, next_result, frames.size()));
                end else begin
                    frames[next_result].result = clock;
                    if (result_flags[FLAG_DROPPED] == frames[next_result].stored)
                        fail("dropped flag", $sformatf("frame %0d (%s): dropped %0d, expected %0d", next_result,
                                                       frames[next_result].reason, result_flags[FLAG_DROPPED],
                                                       !frames[next_result].stored));
                    if (result_refined != frames[next_result].stored)
                        fail("refined", $sformatf("frame %0d (%s): refined %0d, expected %0d", next_result,
                                                  frames[next_result].reason, result_refined,
                                                  frames[next_result].stored));
                    if (frames[next_result].ring_refused ? result_encoder != '0 || result_trigger != '0
                        : result_encoder != frames[next_result].encoder || result_trigger != frames[next_result].trigger)
                        fail("exposure", $sformatf("frame %0d (%s): encoder %h trigger %0d, expected %h %0d",
                                                   next_result, frames[next_result].reason,
                                                   result_encoder, result_trigger,
                                                   frames[next_result].ring_refused ? 32'd0 : frames[next_result].encoder,
                                                   frames[next_result].ring_refused ? 5'd0 : frames[next_result].trigger));
                    next_result++;
                end
            end

            // Liveness: every result within BOUND clocks of the frame's end or of the release
            foreach (frames[i])
                if (frames[i].result < 0 && !frames[i].late && clock > frames[i].due) begin
                    frames[i].late = 1'b1;
                    fail("no result", $sformatf("frame %0d (%s): no result within %0d clocks of its end",
                                                i, frames[i].reason, BOUND));
                end

            // Writer, one edge every 16 clocks of an active frame
            if (writer_frame_start) begin
                writer_frame = frame_at(clock);
                writer_active = 1'b1;
                total_next = '0;
                final_next = 1'b0;
            end else if (writer_active) begin
                if (frame_done) begin
                    writer_active = 1'b0;
                    final_next = 1'b1;
                end else if (clock % 16 == 0 && clock < frames[writer_frame].start + ACTIVE) begin
                    total_next = total_next + 16'd1;
                end
            end

            // Template store
            if (table_start) begin
                store_loading = 1'b1;
                store_timer = 20;
                load_done_next = 1'b0;
            end else if (store_loading) begin
                if (store_timer == 0) begin
                    store_loading = 1'b0;
                    load_done_next = 1'b1;
                end else begin
                    store_timer--;
                end
            end

            // Edge reader, one edge a clock
            if (reader_start) begin
                reader_running = 1'b1;
                reader_halted = 1'b0;
                voted_next = '0;
                vote_done_next = 1'b0;
            end else if (reader_running) begin
                if (reader_deadline_hit) reader_halted = 1'b1;
                if (reader_halted || (reader_edges_final && reader_edges_voted == reader_edges_total)) begin
                    reader_running = 1'b0;
                    vote_done_next = 1'b1;
                end else if (reader_edges_voted < reader_edges_available) begin
                    voted_next = reader_edges_voted + 16'd1;
                end
            end

            // Peak search
            if (scan_start) begin
                scan_active = 1'b1;
                scan_timer = 40;
                acc_idle_next = 1'b0;
            end else if (scan_active) begin
                if (scan_timer == 0) begin
                    scan_active = 1'b0;
                    scan_done_next = 1'b1;
                    acc_idle_next = 1'b1;
                end else begin
                    scan_timer--;
                end
            end

            // Refinement, with frame 0's held until RELEASE
            if (clock == RELEASE) refine_hold = 1'b0;
            if (refine_start) begin
                refine_busy = 1'b1;
                refine_timer = 50;
            end else if (refine_busy) begin
                if (refine_timer != 0) refine_timer--;
                else if (!refine_hold) begin
                    refine_busy = 1'b0;
                    refine_done_next = 1'b1;
                end
            end

            clock++;

            #1;
            writer_edges_total = total_next;
            writer_edges_available = total_next;
            writer_edges_final = final_next;
            table_load_done = load_done_next;
            reader_vote_done = vote_done_next;
            reader_edges_voted = voted_next;
            acc_idle = acc_idle_next;
            scan_done = scan_done_next;
            refine_done = refine_done_next;

            // Front end of the next clock
            frame_start = 1'b0;
            frame_last_pixel = 1'b0;
            frame_done = 1'b0;
            foreach (frames[i]) begin
                if (clock == frames[i].start) begin
                    frame_start = 1'b1;
                    pending_encoder = frames[i].encoder;
                    pending_trigger = frames[i].trigger;
                end
                if (clock == frames[i].start + ACTIVE) frame_last_pixel = 1'b1;
                if (clock == frames[i].start + ACTIVE + TAIL) frame_done = 1'b1;
            end
        end
    end

    task automatic reset_dut();
        rst = 1'b1;
        repeat (5) @(posedge clk);
        #1;
        reset_models();
        rst = 1'b0;
    endtask

    initial begin
        void'($value$plusargs("case=%s", case_name));
        case (case_name)
            "ring_same":            begin family = BY_RING;          offset = 0; end
            "ring_next":            begin family = BY_RING;          offset = 1; end
            "ring_second":          begin family = BY_RING;          offset = 2; end
            "buffers_same":         begin family = BY_BUFFERS;       offset = 0; end
            "buffers_next":         begin family = BY_BUFFERS;       offset = 1; end
            "buffers_second":       begin family = BY_BUFFERS;       offset = 2; end
            "dropped_frame_same":   begin family = BY_DROPPED_FRAME; offset = 0; end
            "dropped_frame_next":   begin family = BY_DROPPED_FRAME; offset = 1; end
            "dropped_frame_second": begin family = BY_DROPPED_FRAME; offset = 2; end
            "waiting_frame_same":   begin family = BY_WAITING_FRAME; offset = 0; end
            "waiting_frame_next":   begin family = BY_WAITING_FRAME; offset = 1; end
            "waiting_frame_second": begin family = BY_WAITING_FRAME; offset = 2; end
            default: begin
                $display("FAIL frame_ctrl_race case=%s: unknown case", case_name);
                $finish;
            end
        endcase
        freeing_frame = family == BY_DROPPED_FRAME ? 2 : family == BY_WAITING_FRAME ? 1 : 0;

        // Probe run: the clock in which result_valid of the freeing frame is high. The
        // result is registered, so the frame's record and buffers free in the clock before.
        plan(-1);
        reset_dut();
        wait (freeing_result >= 0 || clock >= PROBE_LIMIT);
        if (freeing_result < 0) begin
            $display("FAIL frame_ctrl_race case=%s: no result for frame %0d in the probe run", case_name, freeing_frame);
            $finish;
        end
        free_clock = freeing_result - 1;
        $display("probe: result of frame %0d in clock %0d, so it frees record %0d in clock %0d",
                 freeing_frame, freeing_result, freeing_frame, free_clock);

        // Case run, the same up to the frame start placed at the freeing clock + offset
        plan(free_clock);
        reset_dut();
        wait (clock >= end_clock);

        if (freeing_result != free_clock + 1)
            fail("placement", $sformatf("result of frame %0d in clock %0d, the probe run had it in %0d",
                                        freeing_frame, freeing_result, free_clock + 1));
        foreach (frames[i])
            if (frames[i].result < 0 && !frames[i].late)
                fail("no result", $sformatf("frame %0d (%s): no result by the end", i, frames[i].reason));
        if (frame_count != 32'(frames.size()))
            fail("frame count", $sformatf("FRAME_COUNT %0d, %0d frames started", frame_count, frames.size()));
        index = 0;
        foreach (frames[i]) if (!frames[i].stored) index++;
        if (drop_count != 32'(index))
            fail("drop count", $sformatf("DROP_COUNT %0d, %0d frames dropped", drop_count, index));

        $display("case %s: frame %0d started in clock %0d, the freeing clock + %0d; %0d results of %0d frames",
                 case_name, case_frame, frames[case_frame].start, offset, next_result, frames.size());
        for (int i = case_frame; i < frames.size(); i++)
            if (frames[i].result >= 0)
                $display("  frame %0d: result %0d clocks after its end", i, frames[i].result - frames[i].start - ACTIVE - TAIL);
        foreach (error_kinds[kind]) $display("  %0d errors of kind '%s'", error_kinds[kind], kind);
        if (errors == 0) $display("PASS frame_ctrl_race case=%s", case_name);
        else             $display("FAIL frame_ctrl_race case=%s: %0d errors", case_name, errors);
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd2_000_000);
        $display("FAIL frame_ctrl_race case=%s: watchdog at clock %0d", case_name, clock);
        $finish;
    end

endmodule

`default_nettype wire
