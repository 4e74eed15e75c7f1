// ght_frame_ctrl against behavioural front end, writer, template store, edge reader, accumulator, refinement unit and result formatter
`timescale 1ns/1ps
`default_nettype none

module tb_frame_ctrl;

    localparam int FLAG_DROPPED   = 0;
    localparam int FLAG_TRUNCATED = 1;
    localparam int FLAG_OVERFLOW  = 2;
    localparam int FLAG_NO_EXPOSE = 3;
    localparam int FLAG_TRIGGER   = 4;
    localparam int FLAG_BAD_TABLE = 5;
    localparam int FLAG_MEM_RESET = 6;
    localparam int FLAG_NO_IMAGE  = 9;

    logic        clk = 1'b0;
    logic        rst = 1'b1;

    logic        cfg_run = 1'b1;
    logic [3:0]  cfg_table_select = '0;
    logic        cfg_table_from_trigger = 1'b0;
    logic [31:0] cfg_deadline = 32'd2000;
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

    // Exposure seen since the last frame start; like ght_trigger, the latch
    // outputs take it on the frame_start clock edge and show it one clock later
    logic [31:0] pending_encoder = '0;
    logic [4:0]  pending_trigger = '0;
    logic        pending_unstable = 1'b0;
    logic        pending_missing = 1'b0;

    always @(posedge clk) begin
        if (frame_start) begin
            latch_encoder  <= pending_encoder;
            latch_trigger  <= pending_trigger;
            latch_unstable <= pending_unstable;
            latch_missing  <= pending_missing;
        end
    end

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

    logic        acc_idle = 1'b0;
    logic        scan_start;
    logic        scan_done = 1'b0;
    logic [3:0]       peak_valid = '0;
    logic [3:0][11:0] peak_count = '0;
    logic [3:0][1:0]  peak_scale = '0;
    logic [3:0][4:0]  peak_rb = '0;
    logic [3:0][5:0]  peak_yc = '0;
    logic [3:0][5:0]  peak_xc = '0;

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

    // Run settings
    int seed = 1;
    int frames_target = 300;
    bit store_levels = 1'b1;
    bit crowded = 1'b0;
    int stall = 0;
    longint trace_frame = -1;

    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int random_below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return int'(random_state[62:31] % 32'(limit));
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

    // Errors by kind, with the first few printed
    int errors = 0;
    int error_kinds[string];

    function automatic void fail(string kind, string message);
        errors++;
        if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
        error_kinds[kind]++;
        if (error_kinds[kind] <= 3) $display("ERROR cycle %0d: %s: %s", cycle, kind, message);
    endfunction

    // Peaks as the search returned them
    typedef struct packed {
        logic [3:0]       valid;
        logic [3:0][11:0] count;
        logic [3:0][1:0]  scale;
        logic [3:0][4:0]  rb;
        logic [3:0][5:0]  yc;
        logic [3:0][5:0]  xc;
    } peaks_t;

    // Frames as the testbench sees them
    typedef struct {
        longint number;
        bit          stored;
        logic [31:0] encoder;
        logic [4:0]  trigger;
        logic [4:0]  slot;
        longint      deadline;
        logic [9:0]  width;
        logic [8:0]  height;
        logic [15:0] detect;
        peaks_t      peaks;
        bit          missing;
        bit          unstable;
        bit          drop_expected;
        bit          memory_must;
        bit          memory_may;
        bit          parity_conflict;
        bit          writer_conflict;
        bit          writer_idle;
        bit          image_blocked;
        bit          reader_aborted;
        longint      t_start;
        longint      t_last_pixel;
        longint      t_capture_end;
        longint      t_table_start;
        longint      t_load_end;
        longint      t_reader_start;
        longint      t_vote_done;
        longint      t_scan_start;
        longint      t_scan_done;
        longint      t_refine_start;
        longint      t_refine_done;
        bit          refine_timed_out;
        bit          refine_reset;
        bit          vote_passed;
        bit          load_bad;
        bit          overflow;
        int          total;
        int          available;
        bit          final_count;
        int          voted;
    } frame_t;

    function automatic peaks_t random_peaks();
        peaks_t peaks;
        peaks.valid = 4'(random_below(16));
        for (int i = 0; i < 4; i++) begin
            peaks.count[i] = 12'(random_below(4096));
            peaks.scale[i] = 2'(random_below(3));
            peaks.rb[i]    = 5'(random_below(24));
            peaks.yc[i]    = 6'(random_below(48));
            peaks.xc[i]    = 6'(random_below(64));
        end
        return peaks;
    endfunction

    frame_t frames[longint];
    longint next_number = 0;
    longint oldest = 0;
    longint cycle = 0;

    function automatic frame_t new_frame(longint number);
        frame_t frame;
        frame.number = number;
        frame.stored = 1'b0;
        frame.drop_expected = 1'b0;
        frame.memory_must = 1'b0;
        frame.memory_may = 1'b0;
        frame.parity_conflict = 1'b0;
        frame.writer_conflict = 1'b0;
        frame.writer_idle = 1'b0;
        frame.image_blocked = 1'b0;
        frame.reader_aborted = 1'b0;
        frame.t_start = cycle;
        frame.t_last_pixel = -1;
        frame.t_capture_end = -1;
        frame.t_table_start = -1;
        frame.t_load_end = -1;
        frame.t_reader_start = -1;
        frame.t_vote_done = -1;
        frame.t_scan_start = -1;
        frame.t_scan_done = -1;
        frame.t_refine_start = -1;
        frame.t_refine_done = -1;
        frame.refine_timed_out = 1'b0;
        frame.refine_reset = 1'b0;
        frame.vote_passed = 1'b0;
        frame.peaks = '0;
        frame.load_bad = 1'b0;
        frame.overflow = 1'b0;
        frame.total = 0;
        frame.available = 0;
        frame.final_count = 1'b0;
        frame.voted = 0;
        return frame;
    endfunction

    // Coverage
    int results = 0;
    int ring_full_frames = 0;
    int dropped_in_capture = 0;
    int dropped_by_overrun = 0;
    int parity_conflicts = 0;
    int memory_drops = 0;
    int truncated = 0;
    int bad_tables = 0;
    int frames_without_run = 0;
    int overflows = 0;
    int dropped_and_scanned = 0;
    int refined_results = 0;
    int dropped_results = 0;
    int images_blocked = 0;
    int aborted_readers = 0;
    int readbacks = 0;
    longint readback_until = 0;
    int missing_results = 0;
    int refine_overlaps = 0;
    int starts_while_refining = 0;
    int blocked_by_refining = 0;
    int refine_resets = 0;
    int refine_timeouts = 0;
    int good_after_refine_drop = 0;
    int starts_in_clear = 0;
    bit last_refine_drop = 1'b0;
    int writer_conflicts = 0;
    int taken_drops = 0;
    int late_overruns = 0;
    int writer_memory_drops = 0;
    int held_results = 0;
    int longest_wait = 0;
    int most_in_flight = 0;

    // Front end
    typedef enum {FRONT_BLANK, FRONT_ACTIVE, FRONT_TAIL} front_state_t;
    front_state_t front_state = FRONT_BLANK;
    int     front_timer = 50;
    longint front_frame = -1;
    int     drop_timer = -1;
    int     overrun_timer = -1;
    int     edge_percent = 5;
    int     active_cycles = 3000;

    // Writer, busy from its frame start until its tail after the frame's end has passed
    longint writer_frame = -1;
    bit     writer_active = 1'b0;
    int     writer_cap = 30000;
    longint completions[$];
    int     writer_tail = 0;
    longint writer_tail_until = -1;
    longint late_overrun_at = -1;
    bit     writer_busy_last = 1'b0;
    bit     run_last = 1'b0;

    // Result formatter: busy for a while after taking a result, and held off
    // throughout a stall run's stall
    longint formatter_busy_until = 0;
    bit     result_waiting = 1'b0;
    logic [31:0] waiting_frame;
    logic [15:0] waiting_flags;
    longint result_formed = 0;

    // Template store
    bit     store_loading = 1'b0;
    int     store_timer = 0;
    bit     store_memory_hit = 1'b0;
    bit     store_complete = 1'b0;
    bit     store_bad = 1'b0;
    longint store_frame = -1;
    logic [4:0] store_slot = '0;
    bit     store_clear_bad = 1'b0;
    bit     bad_slots[32];

    // Edge reader
    bit     reader_running = 1'b0;
    bit     reader_halted = 1'b0;
    bit     reader_list_done = 1'b0;
    longint lanes_busy_until = 0;
    int     reader_percent = 50;
    longint reader_frame = -1;

    // Vote side frame, from its table load on
    longint vote_frame = -1;

    // Refinement unit, reset with the memory domain
    bit     refine_busy = 1'b0;
    int     refine_timer = 0;
    bit     refine_fail = 1'b0;
    longint refine_frame = -1;

    // Accumulator, which the search clears after reset in 6,156 cycles
    bit     acc_dirty = 1'b1;
    bit     acc_clearing = 1'b1;
    longint acc_busy_until = 6156;
    bit     scan_active = 1'b0;
    int     scan_timer = 0;
    longint scan_frame = -1;

    // The vote side works on the oldest frame without a result
    function automatic longint first_frame();
        longint number;
        if (frames.first(number) == 0) return -1;
        return number;
    endfunction

    function automatic bit acc_quiet();
        return cycle > acc_busy_until && !scan_active;
    endfunction

    function automatic bit unfinished_stored_of_parity(bit parity);
        foreach (frames[n])
            if (frames[n].stored && n[0] == parity) return 1'b1;
        return 1'b0;
    endfunction

    // The vote side takes stored frames in order and passes over those already
    // dropped. A frame that may have been dropped just as the vote side reached it
    // is told apart from the next one by the parity the reader is given.
    function automatic longint vote_candidate();
        longint first = -1;
        foreach (frames[n]) begin
            if (!frames[n].stored || frames[n].t_table_start >= 0 || frames[n].vote_passed) continue;
            if (first < 0) begin
                first = n;
                if (!(frames[n].drop_expected || frames[n].memory_must || frames[n].memory_may)
                    || reader_parity == n[0])
                    return n;
            end else begin
                return reader_parity == n[0] ? n : first;
            end
        end
        return first;
    endfunction

    // The sequencer keeps four records, one for each value of the frame number modulo four
    function automatic bit ring_slot_taken(longint number);
        foreach (frames[n])
            if (n[1:0] == number[1:0]) return 1'b1;
        return 1'b0;
    endfunction

    // Result check against the frame's history
    function automatic void check_result();
        frame_t frame;
        bit     dropped;
        bit     voted;
        bit     scanned;

        oldest = first_frame();
        while (oldest >= 0 && oldest < longint'(result_frame)) begin
            fail("missing result", $sformatf("frame %0d started but has no result", oldest));
            missing_results++;
            frames.delete(oldest);
            oldest = first_frame();
        end
        if (oldest != longint'(result_frame)) begin
            fail("result order", $sformatf("result for frame %0d, expected frame %0d", result_frame, oldest));
            return;
        end

        frame   = frames[oldest];
        dropped = result_flags[FLAG_DROPPED];
        voted   = frame.t_reader_start >= 0;
        scanned = frame.t_scan_done >= 0;
        results++;

        if (result_encoder != frame.encoder || result_trigger != frame.trigger)
            fail("exposure latch", $sformatf("frame %0d encoder %h trigger %h, expected %h %h", frame.number,
                                             result_encoder, result_trigger, frame.encoder, frame.trigger));
        if (result_slot != frame.slot)
            fail("slot", $sformatf("frame %0d slot %0d, expected %0d", frame.number, result_slot, frame.slot));
        if (result_flags[FLAG_NO_EXPOSE] != frame.missing || result_flags[FLAG_TRIGGER] != frame.unstable)
            fail("exposure flags", $sformatf("frame %0d flags %h, latch missing %0d unstable %0d",
                                             frame.number, result_flags, frame.missing, frame.unstable));

        // Drops
        if ((frame.drop_expected || frame.memory_must) && !dropped)
            fail("dropped flag", $sformatf("frame %0d not flagged dropped (front or overrun %0d, parity %0d, memory reset %0d)",
                                           frame.number, frame.drop_expected, frame.parity_conflict, frame.memory_must));
        if (!frame.drop_expected && !frame.memory_must && !frame.memory_may && dropped)
            fail("dropped flag", $sformatf("frame %0d flagged dropped for no reason", frame.number));
        if (frame.memory_must && !result_flags[FLAG_MEM_RESET])
            fail("memory reset flag", $sformatf("frame %0d used the SRAM during a memory reset but has no flag", frame.number));
        if (!frame.memory_must && !frame.memory_may && result_flags[FLAG_MEM_RESET])
            fail("memory reset flag", $sformatf("frame %0d has the memory-reset flag but used no SRAM then", frame.number));
        if (result_flags[FLAG_MEM_RESET] && !dropped)
            fail("memory reset flag", $sformatf("frame %0d has the memory-reset flag but is not dropped", frame.number));

        // Storage and voting
        // A dropped frame may report before the writer has seen its last edges
        if (dropped ? result_flags[FLAG_OVERFLOW] && !frame.overflow
                    : result_flags[FLAG_OVERFLOW] != (frame.stored && frame.overflow))
            fail("overflow flag", $sformatf("frame %0d overflow flag %0d, writer said %0d",
                                            frame.number, result_flags[FLAG_OVERFLOW], frame.overflow));
        if (result_flags[FLAG_BAD_TABLE] != (frame.t_load_end >= 0 && frame.load_bad))
            fail("bad table flag", $sformatf("frame %0d bad-table flag %0d, load ended %0d bad %0d", frame.number,
                                             result_flags[FLAG_BAD_TABLE], frame.t_load_end >= 0, frame.load_bad));
        if (dropped ? 32'(result_edges_found) > 32'(frame.stored ? frame.total : 0)
                    : result_edges_found != 16'(frame.stored ? frame.total : 0))
            fail("edges found", $sformatf("frame %0d edges found %0d, writer stored %0d",
                                          frame.number, result_edges_found, frame.stored ? frame.total : 0));
        if (result_edges_voted != 16'(voted ? frame.voted : 0))
            fail("edges voted", $sformatf("frame %0d edges voted %0d, reader voted %0d",
                                          frame.number, result_edges_voted, voted ? frame.voted : 0));
        if (voted && !scanned)
            fail("scan", $sformatf("frame %0d voted but its result came before a peak search", frame.number));
        if (frame.stored && !dropped && frame.t_table_start < 0)
            fail("vote", $sformatf("frame %0d stored and not dropped but never loaded a table", frame.number));
        if (frame.stored && !dropped && !frame.writer_idle)
            fail("writer", $sformatf("frame %0d reported stored before the writer finished it", frame.number));

        // Refinement
        if (result_refined != (voted && scanned && !dropped))
            fail("refined", $sformatf("frame %0d refined %0d (voted %0d, scanned %0d, dropped %0d)",
                                      frame.number, result_refined, voted, scanned, dropped));
        if (result_refined && (frame.t_refine_start < 0 || frame.t_refine_done < 0 || frame.refine_timed_out))
            fail("refined", $sformatf("frame %0d reported refined, refinement started %0d done %0d timed out %0d",
                                      frame.number, frame.t_refine_start >= 0, frame.t_refine_done >= 0,
                                      frame.refine_timed_out));
        if (frame.t_refine_start >= 0 && !frame.refine_reset && frame.t_refine_done < 0)
            fail("refine order", $sformatf("frame %0d result sent before its refinement was done", frame.number));
        if (result_refined && {result_peak_valid, result_peak_count, result_peak_scale, result_peak_rb,
                               result_peak_yc, result_peak_xc} != frame.peaks)
            fail("result peaks", $sformatf("frame %0d peaks %h, the search returned %h", frame.number,
                                           {result_peak_valid, result_peak_count, result_peak_scale, result_peak_rb,
                                            result_peak_yc, result_peak_xc}, frame.peaks));
        if (!dropped && voted && result_flags[FLAG_TRUNCATED] != (frame.voted < frame.total))
            fail("truncated flag", $sformatf("frame %0d truncated flag %0d with %0d of %0d edges voted",
                                             frame.number, result_flags[FLAG_TRUNCATED], frame.voted, frame.total));
        if (!voted && result_flags[FLAG_TRUNCATED])
            fail("truncated flag", $sformatf("frame %0d truncated but never voted", frame.number));

        if (dropped && frame.drop_expected && !frame.parity_conflict) begin
            if (frame.t_capture_end >= 0) dropped_in_capture++;
        end
        if (result_flags[FLAG_NO_IMAGE] != frame.image_blocked)
            fail("image flag", $sformatf("frame %0d image-not-stored flag %0d, expected %0d",
                                         frame.number, result_flags[FLAG_NO_IMAGE], frame.image_blocked));
        if (dropped) dropped_results++;
        if (frame.writer_conflict) writer_conflicts++;
        if (frame.reader_aborted) aborted_readers++;
        if (result_flags[FLAG_TRUNCATED]) truncated++;
        if (result_flags[FLAG_BAD_TABLE]) bad_tables++;
        if (result_flags[FLAG_MEM_RESET]) memory_drops++;
        if (result_flags[FLAG_OVERFLOW]) overflows++;
        if (dropped && voted && scanned) dropped_and_scanned++;
        if (result_refined) refined_results++;
        if (frame.refine_reset) refine_resets++;
        if (frame.refine_timed_out) refine_timeouts++;
        if (last_refine_drop && result_refined) good_after_refine_drop++;
        last_refine_drop = frame.refine_reset || frame.refine_timed_out;

        frames.delete(oldest);
        oldest = first_frame();
    endfunction

    // A memory reset event against every frame in flight
    function automatic void classify_memory_reset();
        foreach (frames[n]) begin
            bit     must = 1'b0;
            bit     may = 1'b0;
            longint vote_end;

            // Writer
            if (frames[n].stored && frames[n].t_start < cycle) begin
                if (frames[n].drop_expected) may = 1'b1;
                else if (frames[n].t_capture_end < 0 || cycle < frames[n].t_capture_end) must = 1'b1;
                else if (n == writer_frame && writer_busy) begin
                    must = 1'b1;
                    writer_memory_drops++;
                end
                else if (frames[n].available < frames[n].total || cycle <= frames[n].t_capture_end + 1) may = 1'b1;
            end
            if (frames[n].t_start == cycle) may = 1'b1;

            // Template store and edge reader, with the drain counted as either
            if (frames[n].t_table_start >= 0) begin
                vote_end = frames[n].t_load_end >= 0 && frames[n].load_bad ? frames[n].t_load_end
                         : frames[n].t_vote_done;
                if (vote_end < 0 || cycle < vote_end) must = 1'b1;
                else if (frames[n].t_scan_start < 0 || cycle <= frames[n].t_scan_start + 1) may = 1'b1;
            end

            // Refinement, up to and including the clock that samples its done
            if (frames[n].t_refine_start >= 0
                && (frames[n].t_refine_done < 0 || frames[n].t_refine_done == cycle)) begin
                must = 1'b1;
                frames[n].refine_reset = 1'b1;
            end

            if (must) frames[n].memory_must = 1'b1;
            if (may) frames[n].memory_may = 1'b1;
        end
    endfunction

    // Inputs for the next cycle, chosen at the sampling edge
    bit          next_frame_start;
    bit          next_last_pixel;
    bit          next_done;
    bit          next_drop;
    bit          next_scan_done;
    bit          next_memory_reset;
    bit          front_edge;
    longint      memory_reset_at = 5000;
    longint      run_low_until = -1;
    int          frames_begun = 0;

    // Model outputs for the next cycle
    logic [15:0] writer_edges_total_next;
    logic [15:0] writer_edges_available_next;
    logic        writer_edges_final_next;
    logic        writer_overflow_next;
    logic        writer_overrun_next;
    logic        table_load_done_next;
    logic        table_load_bad_next;
    logic        reader_vote_done_next;
    logic        lanes_idle_next;
    logic        readback_active_next;
    logic        readback_parity_next;
    logic [15:0] reader_edges_voted_next;
    logic        acc_idle_next;
    logic        scan_done_next;
    peaks_t      peaks_next;
    peaks_t      peaks_seen;
    logic        refine_done_next;
    logic        refine_timed_out_next;
    logic        writer_busy_next;
    logic        result_ready_next;

    frame_t frame;
    frame_t deadline_frame;
    bit     start_ring_taken;
    bit     start_parity_busy;
    logic   traced_final, traced_overflow, traced_load_done, traced_vote_done, traced_hit;

    // Geometry of the last three cycles. The record takes it from two cycles before
    // frame_start, the clock in which the front end copies it.
    logic [18:0] geometry_seen [3];

    // Per-cycle checks and models
    always @(posedge clk) begin
        geometry_seen[2] = geometry_seen[1];
        geometry_seen[1] = geometry_seen[0];
        geometry_seen[0] = {cfg_height, cfg_width};
        if (!rst) begin
            cycle++;
            writer_edges_total_next = writer_edges_total;
            writer_edges_available_next = writer_edges_available;
            writer_edges_final_next = writer_edges_final;
            writer_overflow_next = writer_overflow;
            writer_overrun_next = writer_overrun;
            table_load_done_next = table_load_done;
            table_load_bad_next = table_load_bad;
            reader_vote_done_next = reader_vote_done;
            lanes_idle_next = lanes_idle;
            readback_active_next = readback_active;
            readback_parity_next = readback_parity;
            reader_edges_voted_next = reader_edges_voted;
            acc_idle_next = acc_idle;
            scan_done_next = scan_done;
            result_ready_next = result_ready;

            // Trace of one frame's interfaces
            if (trace_frame >= 0 && (front_frame == trace_frame || writer_frame == trace_frame
                                     || oldest == trace_frame || vote_frame == trace_frame)
                && (frame_start || frame_last_pixel || frame_done || frame_drop || writer_frame_start
                    || table_start || reader_start || scan_start || scan_done || refine_start || refine_done
                    || result_valid || mem_reset_event
                    || writer_edges_final != traced_final || writer_overflow != traced_overflow
                    || table_load_done != traced_load_done || reader_vote_done != traced_vote_done
                    || reader_deadline_hit != traced_hit))
                $display("TRACE %0d: start %b last %b done %b drop %b | writer start %b store %b avail %0d total %0d final %b ovf %b ovr %b | table %b done %b bad %b | reader start %b avail %0d total %0d final %b hit %b done %b voted %0d | scan %b done %b | refine %b done %b timed out %b | mem %b | result %b frame %0d flags %h found %0d voted %0d refined %b",
                         cycle, frame_start, frame_last_pixel, frame_done, frame_drop, writer_frame_start, writer_store,
                         writer_edges_available, writer_edges_total, writer_edges_final, writer_overflow, writer_overrun,
                         table_start, table_load_done, table_load_bad, reader_start, reader_edges_available,
                         reader_edges_total, reader_edges_final, reader_deadline_hit, reader_vote_done, reader_edges_voted,
                         scan_start, scan_done, refine_start, refine_done, refine_timed_out, mem_reset_event,
                         result_valid, result_frame, result_flags, result_edges_found, result_edges_voted,
                         result_refined);

            traced_final = writer_edges_final;
            traced_overflow = writer_overflow;
            traced_load_done = table_load_done;
            traced_vote_done = reader_vote_done;
            traced_hit = reader_deadline_hit;

            // A frame start is decided from RUN, the ring, the buffers and the writer of one
            // clock earlier, so the result seen in this clock has not freed them for it
            start_ring_taken  = ring_slot_taken(next_number);
            start_parity_busy = unfinished_stored_of_parity(next_number[0]);

            // The writer's frame is finished once the writer is seen idle after its capture
            if (!writer_busy && frames.exists(writer_frame))
                if (frames[writer_frame].t_capture_end >= 0) frames[writer_frame].writer_idle = 1'b1;

            // Results and status. A result is checked in the clock it appears, when its
            // record frees, and must then stay unchanged until the formatter takes it.
            oldest = first_frame();
            if (result_waiting) begin
                if (!result_valid)
                    fail("result hold", $sformatf("result of frame %0d withdrawn before the formatter took it",
                                                  waiting_frame));
                else if (result_frame != waiting_frame || result_flags != waiting_flags)
                    fail("result hold", $sformatf("result of frame %0d changed to frame %0d while it waited",
                                                  waiting_frame, result_frame));
            end else if (result_valid) begin
                check_result();
                result_formed = cycle;
            end
            if (drop_count != 32'(taken_drops))
                fail("drop count", $sformatf("DROP_COUNT %0d with %0d dropped results taken", drop_count, taken_drops));
            if (result_valid && result_ready) begin
                if (result_flags[FLAG_DROPPED]) taken_drops++;
                if (cycle > result_formed) held_results++;
                if (int'(cycle - result_formed) > longest_wait) longest_wait = int'(cycle - result_formed);
                formatter_busy_until = cycle + 64 + (chance(3) ? random_below(15000) : random_below(8));
            end
            if (refine_start && result_valid && !result_ready)
                fail("result hold", $sformatf("refinement started while the result of frame %0d waits for its poses",
                                              result_frame));
            result_waiting = result_valid && !result_ready;
            if (frames.num() > most_in_flight) most_in_flight = frames.num();
            waiting_frame = result_frame;
            waiting_flags = result_flags;
            result_ready_next = cycle + 1 >= formatter_busy_until && !(stall > 0 && frames_begun >= 20
                                                                      && frames_begun < 20 + stall);
            if (frame_count != 32'(next_number) && !frame_start)
                fail("frame count", $sformatf("FRAME_COUNT %0d, %0d frames started", frame_count, next_number));

            // Refinement unit: the done of this clock, then a start, which a
            // memory reset in the same clock cancels
            if (refine_done && frames.exists(refine_frame)) begin
                frames[refine_frame].t_refine_done = cycle;
                if (refine_timed_out) begin
                    frames[refine_frame].refine_timed_out = 1'b1;
                    frames[refine_frame].memory_must = 1'b1;
                end
            end
            refine_done_next = 1'b0;
            refine_timed_out_next = chance(50);
            if (mem_reset_event) refine_busy = 1'b0;
            if (refine_start) begin
                if (!frames.exists(oldest)) begin
                    fail("refine start", "refinement started with no frame in flight");
                end else begin
                    frame = frames[oldest];
                    if (frame.t_refine_start >= 0)
                        fail("refine start", $sformatf("second refinement of frame %0d", oldest));
                    if (!frame.stored || frame.t_reader_start < 0 || frame.t_scan_done < 0)
                        fail("refine start", $sformatf("frame %0d refined, stored %0d voted %0d scanned %0d", oldest,
                                                       frame.stored, frame.t_reader_start >= 0, frame.t_scan_done >= 0));
                    if (frame.drop_expected || frame.memory_must)
                        fail("refine start", $sformatf("frame %0d refined after it was dropped", oldest));
                    if (refine_parity != oldest[0])
                        fail("refine inputs", $sformatf("frame %0d refined with parity %0d", oldest, refine_parity));
                    if (refine_width != frame.width || refine_height != frame.height
                        || refine_detect_threshold != frame.detect)
                        fail("refine inputs", $sformatf("frame %0d refined at %0d x %0d threshold %0d, its registers were %0d x %0d threshold %0d",
                                                        oldest, refine_width, refine_height, refine_detect_threshold,
                                                        frame.width, frame.height, frame.detect));
                    if ({refine_peak_valid, refine_peak_scale, refine_peak_rb, refine_peak_yc, refine_peak_xc}
                        != {frame.peaks.valid, frame.peaks.scale, frame.peaks.rb, frame.peaks.yc, frame.peaks.xc})
                        fail("refine inputs", $sformatf("frame %0d refined with peaks %h, the search returned %h", oldest,
                                                        {refine_peak_valid, refine_peak_scale, refine_peak_rb,
                                                         refine_peak_yc, refine_peak_xc},
                                                        {frame.peaks.valid, frame.peaks.scale, frame.peaks.rb,
                                                         frame.peaks.yc, frame.peaks.xc}));
                    frames[oldest].t_refine_start = cycle;
                end
                if (refine_busy) fail("refine start", "refinement started while the unit was busy");
                if (!mem_reset_event) begin
                    refine_busy = 1'b1;
                    refine_frame = oldest;
                    refine_timer = chance(15) ? 2000 + random_below(10000) : random_below(1500);
                    refine_fail = chance(8);
                    if (chance(10) && memory_reset_at > cycle + refine_timer)
                        memory_reset_at = cycle + 1 + random_below(refine_timer + 1);
                end
            end else if (refine_busy) begin
                if (refine_timer == 0) begin
                    refine_busy = 1'b0;
                    refine_done_next = 1'b1;
                    refine_timed_out_next = refine_fail;
                end else begin
                    refine_timer--;
                end
            end

            // Template store
            if (table_start) begin
                vote_frame = vote_candidate();
                if (!frames.exists(vote_frame)) begin
                    fail("table load", "table load with no stored frame waiting");
                end else begin
                    foreach (frames[n])
                        if (n < vote_frame && frames[n].stored && frames[n].t_table_start < 0)
                            frames[n].vote_passed = 1'b1;
                    if (table_slot != frames[vote_frame].slot)
                        fail("table load", $sformatf("frame %0d loads slot %0d, expected %0d", vote_frame, table_slot,
                                                     frames[vote_frame].slot));
                    if (reader_parity != vote_frame[0])
                        fail("table load", $sformatf("frame %0d loads a table with parity %0d given to the reader",
                                                     vote_frame, reader_parity));
                    frames[vote_frame].t_table_start = cycle;
                    if (refine_busy && refine_frame == vote_frame - 1) refine_overlaps++;
                end
                if (store_loading) fail("table load", "table load started while one is running");
                if (reader_running) fail("table load", "table load started while the reader runs");
                store_loading = 1'b1;
                store_complete = 1'b0;
                store_memory_hit = 1'b0;
                store_frame = vote_frame;
                store_slot = table_slot;
                if (store_levels) begin
                    table_load_done_next = 1'b0;
                    store_clear_bad = 1'b1;
                end
                store_timer = crowded ? 200 + random_below(6000)
                            : chance(4) ? 3000 + random_below(3000) : 20 + random_below(400);
            end

            // Edge reader start
            if (reader_start) begin
                if (!frames.exists(vote_frame)) begin
                    fail("reader start", "reader start with no frame in flight");
                end else begin
                    if (store_frame != vote_frame || !store_complete)
                        fail("reader start", $sformatf("frame %0d: reader started before its table load finished", vote_frame));
                    else if (store_bad)
                        fail("reader start", $sformatf("frame %0d: reader started after a bad table load", vote_frame));
                    if (acc_dirty)
                        fail("reader start", $sformatf("frame %0d: reader started with the accumulator not cleared", vote_frame));
                    if (reader_parity != vote_frame[0])
                        fail("reader start", $sformatf("frame %0d: reader parity %0d", vote_frame, reader_parity));
                    if (frames[vote_frame].t_reader_start >= 0)
                        fail("reader start", $sformatf("second reader start for frame %0d", vote_frame));
                    frames[vote_frame].t_reader_start = cycle;
                end
                if (reader_running) fail("reader start", "reader started while running");
                reader_running = 1'b1;
                reader_halted = 1'b0;
                reader_list_done = 1'b0;
                reader_frame = vote_frame;
                reader_percent = crowded || chance(30) ? 1 + random_below(4) : 1 + random_below(60);
            end

            // Peak search start
            if (scan_start) begin
                if (!acc_quiet())
                    fail("scan start", "peak search started while the accumulator was busy");
                if (reader_running || cycle <= lanes_busy_until)
                    fail("scan start", "peak search started before the reader and lanes were done");
                if (frames.exists(vote_frame)) begin
                    if (frames[vote_frame].t_reader_start < 0)
                        fail("scan start", $sformatf("peak search for frame %0d, which never voted", vote_frame));
                    frames[vote_frame].t_scan_start = cycle;
                end
                scan_active = 1'b1;
                scan_timer = 50 + random_below(300);
                scan_frame = vote_frame;
            end

            // Deadline, seen here one clock after it expires and not earlier
            if (reader_deadline_hit && frames.exists(reader_frame) && reader_frame == vote_frame) begin
                deadline_frame = frames[reader_frame];
                if (!deadline_frame.drop_expected && !deadline_frame.memory_must && !deadline_frame.memory_may
                    && (deadline_frame.t_last_pixel < 0
                        || cycle < deadline_frame.t_last_pixel + deadline_frame.deadline + 1))
                    fail("deadline", $sformatf("frame %0d: reader stopped %0d cycles after the last pixel, deadline %0d",
                                               reader_frame, deadline_frame.t_last_pixel < 0 ? -1 : cycle - deadline_frame.t_last_pixel,
                                               deadline_frame.deadline));
            end
            // A read of a missing key adds it in this simulator, so every lookup sits behind exists().
            // The last-pixel time reaches the registered compare a clock late, so a DEADLINE of 0
            // or 1 stops the reader in the same clock as 2.
            if (reader_running && !reader_halted && !reader_deadline_hit && !reader_list_done
                && frames.exists(reader_frame)) begin
                deadline_frame = frames[reader_frame];
                if (deadline_frame.t_last_pixel >= 0 && deadline_frame.t_reader_start < cycle
                    && cycle > deadline_frame.t_last_pixel + (deadline_frame.deadline < 2 ? 2 : deadline_frame.deadline) + 1)
                    fail("deadline", $sformatf("frame %0d: reader still running %0d cycles after the last pixel, deadline %0d",
                                               reader_frame, cycle - deadline_frame.t_last_pixel, deadline_frame.deadline));
            end

            // Reader view of the edge list
            if (reader_running && frames.exists(reader_frame)) begin
                if (32'(reader_edges_available) > 32'(frames[reader_frame].available))
                    fail("reader edges", $sformatf("frame %0d: reader offered %0d edges, the writer completed %0d",
                                                   reader_frame, reader_edges_available, frames[reader_frame].available));
                if (reader_edges_final && (!frames[reader_frame].final_count
                                           || 32'(reader_edges_total) != 32'(frames[reader_frame].total)))
                    fail("reader edges", $sformatf("frame %0d: final count %0d offered, the writer has %0d (final %0d)",
                                                   reader_frame, reader_edges_total, frames[reader_frame].total,
                                                   frames[reader_frame].final_count));
            end

            // Memory reset
            if (mem_reset_event) begin
                classify_memory_reset();
                if (store_loading && !table_start) begin
                    store_memory_hit = 1'b1;
                    store_timer = 0;
                end
            end

            // New frame
            if (frame_start) begin
                if (run_last && start_ring_taken) begin
                    // Dropped at its start, with a result in order and no exposure latch
                    frame = new_frame(next_number);
                    frame.drop_expected = 1'b1;
                    frame.encoder  = '0;
                    frame.trigger  = '0;
                    frame.slot     = '0;
                    frame.missing  = 1'b0;
                    frame.unstable = 1'b0;
                    frame.t_capture_end = cycle;
                    if (writer_frame_start) fail("storage", "writer started with the ring full");
                    frames[next_number] = frame;
                    ring_full_frames++;
                    front_frame = -1;
                    next_number++;
                end else if (run_last) begin
                    frame = new_frame(next_number);
                    frame.parity_conflict = start_parity_busy;
                    frame.writer_conflict = writer_busy_last;
                    frame.stored   = !frame.parity_conflict && !frame.writer_conflict;
                    frame.drop_expected = !frame.stored;
                    frame.encoder  = pending_encoder;
                    frame.trigger  = pending_trigger;
                    frame.slot     = cfg_table_from_trigger ? pending_trigger : {1'b0, cfg_table_select};
                    frame.deadline = longint'(cfg_deadline);
                    frame.width    = geometry_seen[2][9:0];
                    frame.height   = geometry_seen[2][18:10];
                    frame.detect   = cfg_detect_threshold;
                    frame.missing  = pending_missing;
                    frame.unstable = pending_unstable;
                    frame.image_blocked = frame.stored && readback_active && readback_parity == next_number[0];
                    if (frame.parity_conflict) parity_conflicts++;
                    foreach (frames[n])
                        if (frame.parity_conflict && n[0] == next_number[0] && frames[n].stored
                            && frames[n].t_refine_start >= 0)
                            blocked_by_refining++;
                    if (refine_busy && refine_frame == next_number - 2) starts_while_refining++;
                    if (frame.image_blocked) images_blocked++;
                    if (writer_frame_start && writer_store_image == frame.image_blocked)
                        fail("readback", $sformatf("frame %0d writer_store_image %0d with a readback of parity %0d running %0d",
                                                   next_number, writer_store_image, readback_parity, readback_active));
                    if (writer_frame_start != frame.stored)
                        fail("storage", $sformatf("frame %0d writer_frame_start %0d, expected %0d (parity conflict %0d, writer busy %0d)",
                                                  next_number, writer_frame_start, frame.stored, frame.parity_conflict,
                                                  frame.writer_conflict));
                    if (writer_frame_start && acc_clearing) starts_in_clear++;
                    if (writer_frame_start && writer_start_parity != next_number[0])
                        fail("storage", $sformatf("frame %0d written with parity %0d", next_number, writer_start_parity));
                    frames[next_number] = frame;
                    front_frame = next_number;
                    next_number++;
                end else begin
                    frames_without_run++;
                    front_frame = -1;
                    if (writer_frame_start) fail("run", "writer started with CONTROL.run low");
                end
            end else if (writer_frame_start) begin
                fail("storage", "writer_frame_start without frame_start");
            end

            // Front-end events of this cycle
            if (frame_last_pixel && frames.exists(front_frame)) frames[front_frame].t_last_pixel = cycle;
            if ((frame_done || frame_drop) && frames.exists(front_frame)) begin
                frames[front_frame].t_capture_end = cycle;
                if (frame_drop) frames[front_frame].drop_expected = 1'b1;
            end

            // Writer model
            if (writer_frame_start) begin
                writer_frame = next_number - 1;
                writer_active = 1'b1;
                writer_cap = chance(10) ? random_below(40) : 30000;
                completions.delete();
                writer_edges_total_next = '0;
                writer_edges_available_next = '0;
                writer_edges_final_next = 1'b0;
                writer_overflow_next = 1'b0;
                writer_overrun_next = 1'b0;
            end else begin
                if (writer_active && front_edge && writer_store) begin
                    if (int'(writer_edges_total_next) < writer_cap) begin
                        writer_edges_total_next = writer_edges_total_next + 16'd1;
                        completions.push_back(cycle + 3 + random_below(30));
                        if (frames.exists(writer_frame)) frames[writer_frame].total++;
                    end else begin
                        writer_overflow_next = 1'b1;
                        if (frames.exists(writer_frame)) frames[writer_frame].overflow = 1'b1;
                    end
                end
                if (completions.size() > 0 && completions[0] <= cycle) begin
                    void'(completions.pop_front());
                    writer_edges_available_next = writer_edges_available_next + 16'd1;
                    if (frames.exists(writer_frame)) frames[writer_frame].available++;
                end
                if (writer_active && (frame_done || frame_drop)) begin
                    writer_tail = chance(5) ? 1000 + random_below(5000) : random_below(crowded ? 400 : 150);
                    writer_active = 1'b0;
                    writer_edges_final_next = 1'b1;
                    if (frames.exists(writer_frame)) frames[writer_frame].final_count = 1'b1;
                    writer_tail_until = cycle + writer_tail;
                    late_overrun_at = writer_tail > 4 && chance(6) ? cycle + 1 + random_below(writer_tail - 3) : -1;
                end

                // Words queued at the frame's end can overrun after the capture
                if (!writer_active && cycle == late_overrun_at) begin
                    writer_overrun_next = 1'b1;
                    if (frames.exists(writer_frame)) begin
                        frames[writer_frame].drop_expected = 1'b1;
                        late_overruns++;
                    end
                end
                if (writer_active && overrun_timer == 0 && front_frame == writer_frame) begin
                    writer_overrun_next = 1'b1;
                    if (frames.exists(writer_frame)) begin
                        frames[writer_frame].drop_expected = 1'b1;
                        dropped_by_overrun++;
                    end
                end
            end

            writer_busy_next = writer_active || completions.size() != 0 || cycle < writer_tail_until;
            writer_busy_last = writer_busy;
            run_last = cfg_run;

            // Template store model
            if (!store_levels) begin
                table_load_done_next = 1'b0;
                table_load_bad_next = 1'b0;
            end
            // As in ght_table_store, bad drops one cycle after done, when the load leaves IDLE
            if (store_clear_bad && !table_start) begin
                table_load_bad_next = 1'b0;
                store_clear_bad = 1'b0;
            end
            if (store_loading && !table_start) begin
                if (store_timer == 0) begin
                    store_loading = 1'b0;
                    store_complete = 1'b1;
                    store_bad = bad_slots[store_slot] || store_memory_hit;
                    if (frames.exists(store_frame)) begin
                        frames[store_frame].t_load_end = cycle;
                        frames[store_frame].load_bad = store_bad;
                    end
                    table_load_done_next = 1'b1;
                    table_load_bad_next = store_bad;
                end else begin
                    store_timer--;
                end
            end

            // Edge reader and lanes, the reader being reset with the memory domain
            if (mem_reset_event && reader_running && !reader_start) begin
                reader_running = 1'b0;
                reader_vote_done_next = 1'b0;
                if (frames.exists(reader_frame)) begin
                    frames[reader_frame].reader_aborted = 1'b1;
                    frames[reader_frame].t_vote_done = cycle + 1;
                end
            end else if (reader_running && !reader_start) begin
                reader_vote_done_next = 1'b0;
                if (reader_deadline_hit) reader_halted = 1'b1;
                if (reader_edges_final && reader_edges_voted == reader_edges_total) reader_list_done = 1'b1;
                if (!reader_halted && !reader_list_done && reader_edges_voted_next < reader_edges_available
                    && chance(reader_percent)) begin
                    reader_edges_voted_next = reader_edges_voted_next + 16'd1;
                    if (frames.exists(reader_frame)) frames[reader_frame].voted++;
                    acc_dirty = 1'b1;
                    lanes_busy_until = lanes_busy_until > cycle + 25 ? lanes_busy_until : cycle + 5 + random_below(20);
                    acc_busy_until = lanes_busy_until + 3 + random_below(20);
                end
                if ((reader_halted || reader_list_done) && cycle > lanes_busy_until) begin
                    reader_running = 1'b0;
                    reader_vote_done_next = 1'b1;
                    if (frames.exists(reader_frame)) frames[reader_frame].t_vote_done = cycle + 1;
                end
            end else if (reader_start) begin
                reader_edges_voted_next = '0;
                reader_vote_done_next = 1'b0;
            end
            lanes_idle_next = cycle >= lanes_busy_until;

            // Accumulator model, with peaks that change every clock
            peaks_seen = {peak_valid, peak_count, peak_scale, peak_rb, peak_yc, peak_xc};
            if (scan_done && frames.exists(scan_frame)) frames[scan_frame].peaks = peaks_seen;
            peaks_next = random_peaks();
            next_scan_done = 1'b0;
            if (scan_active && !scan_start) begin
                if (scan_timer == 0) begin
                    scan_active = 1'b0;
                    acc_dirty = 1'b0;
                    next_scan_done = 1'b1;
                    if (frames.exists(scan_frame)) frames[scan_frame].t_scan_done = cycle + 1;
                end else begin
                    scan_timer--;
                end
            end
            if (acc_clearing && acc_quiet()) begin
                acc_clearing = 1'b0;
                acc_dirty = 1'b0;
            end
            acc_idle_next = acc_quiet();
            scan_done_next = next_scan_done;

            // Front end model
            next_frame_start = 1'b0;
            next_last_pixel = 1'b0;
            next_done = 1'b0;
            next_drop = 1'b0;
            front_edge = 1'b0;
            if (overrun_timer >= 0) overrun_timer--;
            case (front_state)
                FRONT_BLANK: begin
                    if (front_timer == 0 && frames_begun < frames_target) begin
                        next_frame_start = 1'b1;
                        frames_begun++;
                        front_state = FRONT_ACTIVE;
                        active_cycles = crowded ? 800 + random_below(1500) : 2000 + random_below(3000);
                        front_timer = active_cycles;
                        edge_percent = random_below(8);
                        drop_timer = chance(8) ? 1 + random_below(active_cycles + 50) : -1;
                        overrun_timer = chance(5) ? 1 + random_below(active_cycles) : -1;
                    end else if (front_timer > 0) begin
                        front_timer--;
                    end
                end
                FRONT_ACTIVE: begin
                    front_edge = chance(edge_percent);
                    if (front_timer == 0) begin
                        next_last_pixel = 1'b1;
                        front_state = FRONT_TAIL;
                        front_timer = 5 + random_below(60);
                    end else begin
                        front_timer--;
                    end
                end
                default: begin
                    front_edge = chance(edge_percent);
                    if (front_timer == 0) begin
                        next_done = 1'b1;
                        front_state = FRONT_BLANK;
                        front_timer = crowded ? 100 + random_below(500) : 300 + random_below(1500);
                    end else begin
                        front_timer--;
                    end
                end
            endcase
            if (front_state != FRONT_BLANK && !next_frame_start) begin
                if (drop_timer == 0) begin
                    next_drop = 1'b1;
                    next_last_pixel = 1'b0;
                    next_done = 1'b0;
                    front_state = FRONT_BLANK;
                    front_timer = 300 + random_below(1500);
                end
                if (drop_timer >= 0) drop_timer--;
            end

            // The last completed frame's buffers are never those of a later stored frame. One
            // that starts in this very clock is held off by the readback's own hold.
            if (last_done_valid)
                foreach (frames[n])
                    if (frames[n].stored && n[0] == last_done_parity && frames[n].t_start < cycle)
                        fail("last done", $sformatf("parity %0d offered for readback while frame %0d, started at cycle %0d, stores into it",
                                                    last_done_parity, n, frames[n].t_start));

            // Readback of the last completed frame
            if (readback_active && cycle >= readback_until) begin
                readback_active_next = 1'b0;
            end else if (!readback_active && last_done_valid && random_below(8000) == 0) begin
                readback_active_next = 1'b1;
                readback_parity_next = last_done_parity;
                readback_until = cycle + 1000 + random_below(20000);
                readbacks++;
            end

            // Memory reset events
            next_memory_reset = 1'b0;
            if (cycle == memory_reset_at) begin
                next_memory_reset = 1'b1;
                memory_reset_at = cycle + (chance(20) ? 2 + random_below(200) : 2000 + random_below(60000));
            end

            // Drive the next cycle away from the sampling edge
            #1;
            writer_edges_total = writer_edges_total_next;
            writer_edges_available = writer_edges_available_next;
            writer_edges_final = writer_edges_final_next;
            writer_overflow = writer_overflow_next;
            writer_overrun = writer_overrun_next;
            table_load_done = table_load_done_next;
            table_load_bad = table_load_bad_next;
            reader_vote_done = reader_vote_done_next;
            lanes_idle = lanes_idle_next;
            readback_active = readback_active_next;
            readback_parity = readback_parity_next;
            reader_edges_voted = reader_edges_voted_next;
            acc_idle = acc_idle_next;
            scan_done = scan_done_next;
            {peak_valid, peak_count, peak_scale, peak_rb, peak_yc, peak_xc} = peaks_next;
            refine_done = refine_done_next;
            refine_timed_out = refine_timed_out_next;
            writer_busy = writer_busy_next;
            result_ready = result_ready_next;
            frame_start = next_frame_start;

            // Geometry written in the frame_start clock itself belongs to the next frame
            if (next_frame_start && chance(30)) begin
                cfg_width = 10'(16 + 4 * random_below(157));
                cfg_height = 9'(16 + random_below(465));
            end
            frame_last_pixel = next_last_pixel;
            frame_done = next_done;
            frame_drop = next_drop;
            mem_reset_event = next_memory_reset;

            // Registers and exposure latch move at random
            if (chance(1)) begin
                cfg_table_select = 4'(random_below(16));
                cfg_table_from_trigger = chance(30);
                cfg_deadline = chance(10) ? 32'(random_below(20))
                             : 32'(random_below(crowded || chance(20) ? 12000 : 5000));
                cfg_width = 10'(16 + 4 * random_below(157));
                cfg_height = 9'(16 + random_below(465));
                cfg_detect_threshold = 16'(random_below(65536));
            end
            if (chance(2)) begin
                pending_encoder = 32'(random_below(1 << 30)) ^ {random_below(4) == 0, 31'd0};
                pending_trigger = 5'(random_below(32));
                pending_unstable = chance(10);
                pending_missing = chance(10);
            end
            if (run_low_until < cycle) begin
                cfg_run = 1'b1;
                if (random_below(60000) == 0) run_low_until = cycle + 2000 + random_below(12000);
            end else begin
                cfg_run = 1'b0;
            end
        end
    end

    // Registers change in the cycle after a frame start too, to check that the frame keeps its copy
    always @(posedge clk) begin
        if (!rst && frame_start) begin
            #2;
            if (chance(50)) begin
                cfg_table_select = 4'(random_below(16));
                cfg_table_from_trigger = chance(30);
                cfg_deadline = 32'(random_below(7000));
                cfg_width = 10'(16 + 4 * random_below(157));
                cfg_height = 9'(16 + random_below(465));
                cfg_detect_threshold = 16'(random_below(65536));
                pending_encoder = 32'(random_below(1 << 30));
                pending_trigger = 5'(random_below(32));
                pending_unstable = chance(10);
                pending_missing = chance(10);
            end
        end
    end

    // Status in the clock after a result appears
    logic [15:0] last_result_flags;
    bit          last_result_completed;
    bit          last_result_parity;
    bit          status_due = 1'b0;
    bit          status_waiting = 1'b0;

    always @(posedge clk) begin
        if (!rst) begin
            if (status_due) begin
                if (last_flags != last_result_flags)
                    fail("last flags", $sformatf("LAST_FLAGS %h after a result with %h", last_flags, last_result_flags));
                if (last_result_completed && (!last_done_valid || last_done_parity != last_result_parity))
                    fail("last done", $sformatf("last completed frame valid %0d parity %0d after a good frame of parity %0d",
                                                last_done_valid, last_done_parity, last_result_parity));
                status_due = 1'b0;
            end
            if (result_valid && !status_waiting) begin
                last_result_flags = result_flags;
                last_result_completed = !result_flags[FLAG_DROPPED] && result_edges_found != 0;
                last_result_parity = result_frame[0];
                status_due = 1'b1;
            end
            status_waiting = result_valid && !result_ready;
        end
    end

    // Scenario

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("frames=%d", frames_target));
        void'($value$plusargs("store_levels=%d", store_levels));
        void'($value$plusargs("crowded=%d", crowded));
        void'($value$plusargs("stall=%d", stall));
        if (stall > 0 && frames_target < 20 + stall + 40) frames_target = 20 + stall + 40;
        void'($value$plusargs("trace_frame=%d", trace_frame));
        random_state ^= 64'(seed);
        foreach (bad_slots[i]) bad_slots[i] = chance(15);

        repeat (5) @(posedge clk);
        #1 rst = 1'b0;

        wait (frames_begun == frames_target && front_state == FRONT_BLANK);
        cfg_run = 1'b1;
        repeat (200000) begin
            @(posedge clk);
            if (frames.num() == 0) break;
        end
        repeat (100) @(posedge clk);

        if (frames.num() != 0) begin
            foreach (frames[n]) fail("missing result", $sformatf("frame %0d has no result at the end", n));
        end
        if (drop_count != 32'(dropped_results + missing_results))
            fail("drop count", $sformatf("DROP_COUNT %0d, %0d dropped results and %0d frames without a result",
                                         drop_count, dropped_results, missing_results));

        $display("frames %0d, results %0d, without run %0d, drops in capture %0d, of them by overrun %0d, parity conflicts %0d, memory-reset drops %0d, truncated %0d, bad tables %0d, overflows %0d, dropped after voting %0d, refined %0d",
                 next_number, results, frames_without_run, dropped_in_capture, dropped_by_overrun, parity_conflicts,
                 memory_drops, truncated, bad_tables, overflows, dropped_and_scanned, refined_results);
        $display("frames dropped with the ring full %0d, dropped for a busy writer %0d, overruns after the capture %0d, writer tails cut by a memory reset %0d",
                 ring_full_frames, writer_conflicts, late_overruns, writer_memory_drops);
        $display("results that waited for the formatter %0d, longest wait %0d cycles, most frames without a result %0d",
                 held_results, longest_wait, most_in_flight);
        $display("frames started while the accumulator was cleared after reset %0d", starts_in_clear);
        $display("readbacks %0d, frames without their image %0d, readers stopped by a memory reset %0d",
                 readbacks, images_blocked, aborted_readers);
        $display("refinements overlapping the next vote %0d, frame starts two after a refining frame %0d, frames blocked by a refining frame %0d, refinements cut by a memory reset %0d, timed out %0d, refined frames right after one of those %0d",
                 refine_overlaps, starts_while_refining, blocked_by_refining, refine_resets, refine_timeouts,
                 good_after_refine_drop);
        // A crowded run drops most frames that follow a failed refinement, so only it
        // must fill the ring and only the others must refine a frame after such a drop.
        // A stall run covers the frames that wait for a record while results cannot leave.
        if (stall > 0 ? most_in_flight <= 256 || held_results < stall
            : results < frames_target / 2 || frames_without_run == 0 || dropped_in_capture == 0 || parity_conflicts == 0
              || memory_drops == 0 || truncated == 0 || bad_tables == 0 || overflows == 0 || dropped_and_scanned == 0
              || refined_results == 0 || images_blocked == 0 || aborted_readers == 0 || refine_overlaps == 0
              || starts_while_refining == 0 || blocked_by_refining == 0 || refine_resets == 0 || refine_timeouts == 0
              || (good_after_refine_drop == 0 && !crowded) || (ring_full_frames == 0 && crowded)
              || writer_conflicts == 0 || late_overruns == 0 || held_results == 0 || starts_in_clear == 0)
            fail("coverage", "a case above was never reached");

        foreach (error_kinds[kind]) $display("  %0d errors of kind '%s'", error_kinds[kind], kind);
        if (errors == 0) $display("PASS frame_ctrl seed=%0d store_levels=%0d crowded=%0d stall=%0d", seed, store_levels, crowded, stall);
        else             $display("FAIL frame_ctrl seed=%0d store_levels=%0d crowded=%0d stall=%0d: %0d errors", seed, store_levels, crowded, stall, errors);
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd200_000_000);
        $display("FAIL frame_ctrl: watchdog at cycle %0d", cycle);
        $finish;
    end

endmodule

`default_nettype wire
