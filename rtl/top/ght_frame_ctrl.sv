// Frame sequencer
//
// Every frame that starts gets a record in a ring of four, indexed by frame
// number. The capture side fills the record while the front end and the writer
// run, and the vote side takes records in order: table load, voting with the
// deadline, drain and peak search. The refine side then takes them in the same
// order, refines the peaks while the next frame votes and sends one result. A
// frame is stored only when no frame that holds the SRAM buffers of its parity
// is still waiting for its result and the writer has finished the last stored
// frame. Otherwise it is dropped at once, so the sensor running fast can never
// overwrite a frame in use or cut the previous one short. A result waits here
// until the formatter takes it, so none is lost however closely results follow.
`default_nettype none

module ght_frame_ctrl (
    input  wire logic        clk,
    input  wire logic        rst,

    // Registers
    input  wire logic        cfg_run,
    input  wire logic [3:0]  cfg_table_select,
    input  wire logic        cfg_table_from_trigger,
    input  wire logic [31:0] cfg_deadline,
    input  wire logic [9:0]  cfg_width,
    input  wire logic [8:0]  cfg_height,
    input  wire logic [15:0] cfg_detect_threshold,

    // Front end
    input  wire logic        frame_start,
    input  wire logic        frame_last_pixel,
    input  wire logic        frame_done,
    input  wire logic        frame_drop,

    // Exposure latch of the frame that starts
    input  wire logic [31:0] latch_encoder,
    input  wire logic [4:0]  latch_trigger,
    input  wire logic        latch_unstable,
    input  wire logic        latch_missing,

    // Frame writer
    output logic             writer_frame_start,
    output logic             writer_start_parity,
    output logic             writer_store_image,
    output logic             writer_store,
    input  wire logic [15:0] writer_edges_available,
    input  wire logic [15:0] writer_edges_total,
    input  wire logic        writer_edges_final,
    input  wire logic        writer_overflow,
    input  wire logic        writer_overrun,
    input  wire logic        writer_busy,

    // Template store
    output logic             table_start,
    output logic [4:0]       table_slot,
    input  wire logic        table_load_done,
    input  wire logic        table_load_bad,

    // Edge reader
    output logic             reader_start,
    output logic             reader_parity,
    output logic [15:0]      reader_edges_available,
    output logic [15:0]      reader_edges_total,
    output logic             reader_edges_final,
    output logic             reader_deadline_hit,
    input  wire logic        reader_vote_done,
    input  wire logic [15:0] reader_edges_voted,
    input  wire logic        lanes_idle,

    // Accumulator
    input  wire logic        acc_idle,
    output logic             scan_start,
    input  wire logic        scan_done,
    input  wire logic [3:0]       peak_valid,
    input  wire logic [3:0][11:0] peak_count,
    input  wire logic [3:0][1:0]  peak_scale,
    input  wire logic [3:0][4:0]  peak_rb,
    input  wire logic [3:0][5:0]  peak_yc,
    input  wire logic [3:0][5:0]  peak_xc,

    // Refinement, reset with the memory domain
    output logic             refine_start,
    output logic             refine_parity,
    output logic [9:0]       refine_width,
    output logic [8:0]       refine_height,
    output logic [15:0]      refine_detect_threshold,
    output logic [3:0]       refine_peak_valid,
    output logic [3:0][1:0]  refine_peak_scale,
    output logic [3:0][4:0]  refine_peak_rb,
    output logic [3:0][5:0]  refine_peak_yc,
    output logic [3:0][5:0]  refine_peak_xc,
    input  wire logic        refine_done,
    input  wire logic        refine_timed_out,

    // SRAM domain reset seen in clk_sys
    input  wire logic        mem_reset_event,

    // Image readback holding one image buffer
    input  wire logic        readback_active,
    input  wire logic        readback_parity,
    output logic             last_done_valid,
    output logic             last_done_parity,

    // Result, held until the formatter is ready
    output logic             result_valid,
    input  wire logic        result_ready,
    output logic [31:0]      result_frame,
    output logic [31:0]      result_encoder,
    output logic [4:0]       result_trigger,
    output logic [4:0]       result_slot,
    output logic [15:0]      result_flags,
    output logic [15:0]      result_edges_found,
    output logic [15:0]      result_edges_voted,
    output logic             result_refined,
    output logic [3:0]       result_peak_valid,
    output logic [3:0][11:0] result_peak_count,
    output logic [3:0][1:0]  result_peak_scale,
    output logic [3:0][4:0]  result_peak_rb,
    output logic [3:0][5:0]  result_peak_yc,
    output logic [3:0][5:0]  result_peak_xc,

    // Status
    output logic [31:0]      frame_count,
    output logic [31:0]      drop_count,
    output logic [15:0]      last_flags,
    output logic             frames_running
);

    // Result flags
    localparam int FLAG_DROPPED    = 0;
    localparam int FLAG_TRUNCATED  = 1;
    localparam int FLAG_OVERFLOW   = 2;
    localparam int FLAG_NO_EXPOSE  = 3;
    localparam int FLAG_TRIGGER    = 4;
    localparam int FLAG_BAD_TABLE  = 5;
    localparam int FLAG_MEM_RESET  = 6;
    localparam int FLAG_NO_IMAGE   = 9;

    // Frame records
    logic        rec_busy     [4];
    logic        rec_stored   [4];
    logic        rec_captured [4];
    logic        rec_final    [4];
    logic        rec_last_seen[4];
    logic [31:0] rec_last_time[4];
    logic [31:0] rec_number   [4];
    logic [31:0] rec_encoder  [4];
    logic [4:0]  rec_trigger  [4];
    logic [4:0]  rec_slot     [4];
    logic [31:0] rec_deadline [4];
    logic [15:0] rec_flags    [4];
    logic [15:0] rec_total    [4];
    logic [9:0]  rec_width    [4];
    logic [8:0]  rec_height   [4];
    logic [15:0] rec_detect   [4];
    logic        rec_voted    [4];
    logic        rec_scanned  [4];
    logic [15:0] rec_edges_voted[4];

    // Peaks of each record, as the search returned them
    logic [3:0]       rec_peak_valid[4];
    logic [3:0][11:0] rec_peak_count[4];
    logic [3:0][1:0]  rec_peak_scale[4];
    logic [3:0][4:0]  rec_peak_rb   [4];
    logic [3:0][5:0]  rec_peak_yc   [4];
    logic [3:0][5:0]  rec_peak_xc   [4];

    logic [31:0] now;
    logic [31:0] next_number;
    logic [1:0]  capture_index;
    logic        capturing;
    logic [1:0]  writer_index;
    logic [1:0]  vote_index;
    logic [1:0]  refine_index;

    logic [1:0]  start_index;
    logic        parity_in_use;
    logic        ring_full;

    // Frames that started while the ring was full wait for a record in order. They
    // are the numbers from overflow_number to next_number - 1, so any count can wait.
    logic [31:0] overflow_number;
    logic        overflow_waiting;

    assign start_index = next_number[1:0];

    assign ring_full = rec_busy[start_index] || overflow_waiting;

    // A stored frame of the same parity that has not sent its result blocks the buffers
    always_comb begin
        parity_in_use = 1'b0;
        for (int i = 0; i < 4; i++)
            if (rec_busy[i] && rec_stored[i] && rec_number[i][0] == next_number[0])
                parity_in_use = 1'b1;
    end

    // Frame start decision, from the state one clock back. Between frame starts
    // the ring, the buffers and the writer only free, so a stale flag can only
    // refuse what freed in the last clock, and that frame is dropped in order.
    logic start_run;
    logic start_full;
    logic start_shared;
    logic start_writing;
    logic start_refused;

    always_ff @(posedge clk) begin
        start_run     <= cfg_run && !rst;
        start_full    <= ring_full;
        start_shared  <= parity_in_use;
        start_writing <= writer_busy;
    end

    assign start_refused = start_shared || start_writing;

    // The front end takes the geometry in the clock before the first pixel, two clocks
    // before frame_start, so the record for the refinement takes it from the same clock.
    logic [18:0] geometry_sample;
    logic [18:0] geometry_held;

    always_ff @(posedge clk) begin
        geometry_sample <= {cfg_height, cfg_width};
        geometry_held   <= geometry_sample;
    end

    assign writer_frame_start  = frame_start && start_run && !start_full && !start_refused;
    assign writer_start_parity = next_number[0];
    assign writer_store_image  = !(readback_active && readback_parity == next_number[0]);

    // Overflow frames take their records in number order as the slots free
    logic overflow_take;

    assign overflow_take = overflow_waiting && !rec_busy[overflow_number[1:0]] && !frame_start;

    // Vote side states
    typedef enum logic [2:0] {
        VOTE_IDLE, VOTE_LOAD, VOTE_RUN, VOTE_DRAIN, VOTE_SCAN, VOTE_WAIT, VOTE_HANDOVER
    } vote_state_t;
    vote_state_t vote_state;

    // Refine side states
    typedef enum logic [1:0] {
        REFINE_IDLE, REFINE_RUN, REFINE_RESULT
    } refine_state_t;
    refine_state_t refine_state;

    logic        vote_active;
    logic        deadline_passed;
    logic        stop_reader;
    logic        truncated_by_deadline;
    logic        scanned;
    logic        reader_aborted;
    logic        latch_pending;
    logic [1:0]  latch_index;
    logic        slot_from_trigger;
    logic [15:0] voted_count;

    assign vote_active = (vote_state == VOTE_LOAD) || (vote_state == VOTE_RUN)
                         || (vote_state == VOTE_DRAIN);

    // Deadline compare and the reader's view are registered, because the reader
    // and its eight lanes are spread over the device. The compare looks one clock
    // ahead, so with the register on the reader's stop below the reader still sees
    // the deadline a clock after it expires, as before.
    always_ff @(posedge clk) begin
        deadline_passed <= rec_last_seen[vote_index]
                           && (now - rec_last_time[vote_index] + 32'd1 >= rec_deadline[vote_index]);
        if (rst) deadline_passed <= 1'b0;
    end

    assign stop_reader = deadline_passed || rec_flags[vote_index][FLAG_DROPPED];

    // Reader view of the voting frame's edge count
    always_ff @(posedge clk) begin
        if (vote_index == writer_index && rec_busy[vote_index] && rec_stored[vote_index]
            && (!rec_final[vote_index] || writer_edges_available != writer_edges_total)) begin
            reader_edges_available <= writer_edges_available;
            reader_edges_total     <= writer_edges_total;
            reader_edges_final     <= 1'b0;
        end else begin
            reader_edges_available <= rec_total[vote_index];
            reader_edges_total     <= rec_total[vote_index];
            reader_edges_final     <= rec_final[vote_index];
        end
    end

    // The reader's stop is registered as well, so a drop reaches it a clock later
    always_ff @(posedge clk) begin
        reader_deadline_hit <= (vote_state == VOTE_RUN) && stop_reader;
        if (rst) reader_deadline_hit <= 1'b0;
    end
    assign reader_parity       = rec_number[vote_index][0];
    assign table_slot          = rec_slot[vote_index];
    assign frames_running      = rec_busy[vote_index];

    // Frame of the refine side
    assign refine_peak_valid       = rec_peak_valid[refine_index];
    assign refine_peak_scale       = rec_peak_scale[refine_index];
    assign refine_peak_rb          = rec_peak_rb[refine_index];
    assign refine_peak_yc          = rec_peak_yc[refine_index];
    assign refine_peak_xc          = rec_peak_xc[refine_index];
    assign refine_parity           = rec_number[refine_index][0];
    assign refine_width            = rec_width[refine_index];
    assign refine_height           = rec_height[refine_index];
    assign refine_detect_threshold = rec_detect[refine_index];

    // A frame is refined when it was stored, scanned and neither dropped nor short of a table
    logic refine_wanted;

    assign refine_wanted = rec_stored[refine_index] && rec_scanned[refine_index]
                           && !rec_flags[refine_index][FLAG_DROPPED]
                           && !rec_flags[refine_index][FLAG_BAD_TABLE];

    // The store's done and bad outputs are levels that still describe the last
    // load in the two clocks after table_start
    logic table_start_last;

    always_ff @(posedge clk) table_start_last <= table_start;

    always_ff @(posedge clk) begin
        table_start   <= 1'b0;
        reader_start  <= 1'b0;
        scan_start    <= 1'b0;
        refine_start  <= 1'b0;
        if (result_ready) result_valid <= 1'b0;

        if (rst) begin
            for (int i = 0; i < 4; i++) begin
                rec_busy[i]      <= 1'b0;
                rec_stored[i]    <= 1'b0;
                rec_captured[i]  <= 1'b0;
                rec_final[i]     <= 1'b0;
                rec_last_seen[i] <= 1'b0;
                rec_flags[i]     <= '0;
                rec_total[i]     <= '0;
                rec_voted[i]     <= 1'b0;
                rec_scanned[i]   <= 1'b0;
            end
            now           <= '0;
            next_number   <= '0;
            overflow_number <= '0;
            overflow_waiting <= 1'b0;
            capture_index <= '0;
            capturing     <= 1'b0;
            writer_index  <= '0;
            writer_store  <= 1'b0;
            vote_index    <= '0;
            vote_state    <= VOTE_IDLE;
            refine_index  <= '0;
            refine_state  <= REFINE_IDLE;
            truncated_by_deadline <= 1'b0;
            scanned       <= 1'b0;
            reader_aborted <= 1'b0;
            latch_pending <= 1'b0;
            voted_count   <= '0;
            result_valid  <= 1'b0;
            frame_count   <= '0;
            drop_count    <= '0;
            last_flags    <= '0;
            last_done_valid  <= 1'b0;
            last_done_parity <= 1'b0;
        end else begin
            now <= now + 32'd1;

            // DROP_COUNT follows the formatter's LAST_FLAGS, both at the take
            if (result_valid && result_ready && result_flags[FLAG_DROPPED]) drop_count <= drop_count + 32'd1;

            // Capture side: a new frame
            if (frame_start) begin
                writer_store <= 1'b0;
                if (start_run && !start_full) begin
                    rec_busy[start_index]      <= 1'b1;
                    rec_stored[start_index]    <= !start_refused;
                    rec_captured[start_index]  <= 1'b0;
                    rec_final[start_index]     <= 1'b0;
                    rec_last_seen[start_index] <= 1'b0;
                    rec_total[start_index]     <= '0;
                    rec_number[start_index]    <= next_number;
                    rec_slot[start_index]      <= {1'b0, cfg_table_select};
                    slot_from_trigger          <= cfg_table_from_trigger;
                    latch_pending              <= 1'b1;
                    latch_index                <= start_index;
                    rec_deadline[start_index]  <= cfg_deadline;
                    rec_width[start_index]     <= geometry_held[9:0];
                    rec_height[start_index]    <= geometry_held[18:10];
                    rec_detect[start_index]    <= cfg_detect_threshold;
                    rec_voted[start_index]     <= 1'b0;
                    rec_scanned[start_index]   <= 1'b0;
                    rec_flags[start_index]     <= '0;
                    rec_flags[start_index][FLAG_DROPPED]   <= start_refused;
                    rec_flags[start_index][FLAG_NO_IMAGE]  <= !start_refused && !writer_store_image;
                    capture_index <= start_index;
                    capturing     <= 1'b1;
                    if (!start_refused) begin
                        // The buffers of the last completed frame are being overwritten,
                        // so a readback must not bind to them until the next result
                        if (writer_start_parity == last_done_parity) last_done_valid <= 1'b0;
                        writer_index  <= start_index;
                        writer_store  <= 1'b1;
                    end
                    next_number <= next_number + 32'd1;
                    frame_count <= frame_count + 32'd1;
                end else if (start_run) begin
                    // Ring full: the frame is numbered and dropped, and gets its
                    // record when the slot of its number frees, so results stay
                    // in frame order
                    if (!overflow_waiting) overflow_number <= next_number;
                    overflow_waiting <= 1'b1;
                    next_number <= next_number + 32'd1;
                    frame_count <= frame_count + 32'd1;
                    capturing   <= 1'b0;
                end else begin
                    capturing <= 1'b0;
                end
            end

            // The exposure latch takes frame_start itself, so its values for
            // this frame are there one clock later
            if (latch_pending) begin
                latch_pending <= 1'b0;
                rec_encoder[latch_index] <= latch_encoder;
                rec_trigger[latch_index] <= latch_trigger;
                rec_flags[latch_index][FLAG_NO_EXPOSE] <= latch_missing;
                rec_flags[latch_index][FLAG_TRIGGER]   <= latch_unstable;
                if (slot_from_trigger) rec_slot[latch_index] <= latch_trigger;
            end

            if (capturing && frame_last_pixel) begin
                rec_last_seen[capture_index] <= 1'b1;
                rec_last_time[capture_index] <= now;
            end

            if (capturing && frame_done) begin
                rec_captured[capture_index] <= 1'b1;
                capturing <= 1'b0;
            end

            if (capturing && (frame_drop || (writer_overrun && capture_index == writer_index))) begin
                rec_captured[capture_index] <= 1'b1;
                rec_flags[capture_index][FLAG_DROPPED] <= 1'b1;
                capturing <= 1'b0;
            end

            // An overrun can also come after the capture, from the words queued at its end
            if (writer_overrun && rec_busy[writer_index] && rec_stored[writer_index])
                rec_flags[writer_index][FLAG_DROPPED] <= 1'b1;

            // Writer totals belong to the last stored frame
            if (rec_busy[writer_index] && rec_stored[writer_index] && !rec_final[writer_index]) begin
                rec_total[writer_index] <= writer_edges_total;
                if (writer_edges_final) begin
                    rec_final[writer_index] <= 1'b1;
                    rec_flags[writer_index][FLAG_OVERFLOW] <= writer_overflow;
                end
            end

            // A memory reset drops every frame that has an SRAM client active. The
            // refining frame is handled by the refine side below.
            if (mem_reset_event) begin
                if (vote_active) begin
                    rec_flags[vote_index][FLAG_DROPPED]   <= 1'b1;
                    rec_flags[vote_index][FLAG_MEM_RESET] <= 1'b1;
                end

                // The writer's frame loses the words it has in flight, during the capture
                // and after it until the writer is idle
                if (((capturing && capture_index == writer_index) || writer_busy)
                    && rec_busy[writer_index] && rec_stored[writer_index]) begin
                    rec_flags[writer_index][FLAG_DROPPED]   <= 1'b1;
                    rec_flags[writer_index][FLAG_MEM_RESET] <= 1'b1;
                end
            end

            // Vote side
            case (vote_state)
                VOTE_IDLE: begin
                    scanned <= 1'b0;
                    reader_aborted <= 1'b0;
                    truncated_by_deadline <= 1'b0;
                    // After a reset the accumulator is idle only once it has been cleared
                    if (rec_busy[vote_index] && !rec_voted[vote_index] && !latch_pending && acc_idle) begin
                        if (rec_stored[vote_index] && !rec_flags[vote_index][FLAG_DROPPED]) begin
                            table_start <= 1'b1;
                            vote_state  <= VOTE_LOAD;
                        end else begin
                            vote_state <= VOTE_WAIT;
                        end
                    end
                end

                VOTE_LOAD: begin
                    if (table_load_bad && !table_start && !table_start_last) begin
                        rec_flags[vote_index][FLAG_BAD_TABLE] <= 1'b1;
                        vote_state <= VOTE_WAIT;
                    end else if (table_load_done && !table_start && !table_start_last) begin
                        reader_start <= 1'b1;
                        vote_state   <= VOTE_RUN;
                    end
                end

                // A memory reset also resets the edge reader, whose reads
                // would never return; the lanes then finish what they hold.
                VOTE_RUN: begin
                    if (stop_reader && !rec_flags[vote_index][FLAG_DROPPED])
                        truncated_by_deadline <= 1'b1;
                    if (mem_reset_event) begin
                        reader_aborted <= 1'b1;
                        voted_count    <= reader_edges_voted;
                    end
                    if (reader_aborted && lanes_idle) begin
                        vote_state <= VOTE_DRAIN;
                    end else if (reader_vote_done && !reader_start && !reader_aborted) begin
                        voted_count <= reader_edges_voted;
                        vote_state <= VOTE_DRAIN;
                    end
                end

                VOTE_DRAIN: begin
                    if (acc_idle) begin
                        scan_start <= 1'b1;
                        vote_state <= VOTE_SCAN;
                    end
                end

                VOTE_SCAN: begin
                    if (scan_done && !scan_start) begin
                        scanned    <= 1'b1;
                        rec_peak_valid[vote_index] <= peak_valid;
                        rec_peak_count[vote_index] <= peak_count;
                        rec_peak_scale[vote_index] <= peak_scale;
                        rec_peak_rb[vote_index]    <= peak_rb;
                        rec_peak_yc[vote_index]    <= peak_yc;
                        rec_peak_xc[vote_index]    <= peak_xc;
                        vote_state <= VOTE_WAIT;
                    end
                end

                // The result waits for the capture to end and, when stored, for the final
                // count and the writer's last word, so refinement reads complete maps
                VOTE_WAIT: begin
                    if (rec_captured[vote_index]
                        && ((rec_final[vote_index] && !(writer_busy && vote_index == writer_index))
                            || !rec_stored[vote_index] || rec_flags[vote_index][FLAG_DROPPED])) begin
                        if (truncated_by_deadline && voted_count < rec_total[vote_index])
                            rec_flags[vote_index][FLAG_TRUNCATED] <= 1'b1;
                        vote_state <= VOTE_HANDOVER;
                    end
                end

                // The frame goes to the refine side, which takes records in order
                default: begin
                    rec_voted[vote_index]       <= 1'b1;
                    rec_scanned[vote_index]     <= scanned;
                    rec_edges_voted[vote_index] <= scanned ? voted_count : 16'd0;
                    vote_index <= vote_index + 2'd1;
                    vote_state <= VOTE_IDLE;
                end
            endcase

            // Refine side. A memory reset also resets the refinement unit, so its
            // frame is dropped at once instead of waiting for a done that never comes.
            case (refine_state)
                REFINE_IDLE: begin
                    if (rec_busy[refine_index] && rec_voted[refine_index]) begin
                        if (!refine_wanted) begin
                            refine_state <= REFINE_RESULT;
                        end else if (!mem_reset_event && !result_valid) begin
                            // The formatter takes the poses from the refinement unit's
                            // outputs, so a result still waiting must be taken first
                            refine_start <= 1'b1;
                            refine_state <= REFINE_RUN;
                        end
                    end
                end

                REFINE_RUN: begin
                    if (mem_reset_event || (refine_done && refine_timed_out && !refine_start)) begin
                        rec_flags[refine_index][FLAG_DROPPED]   <= 1'b1;
                        rec_flags[refine_index][FLAG_MEM_RESET] <= 1'b1;
                        refine_state <= REFINE_RESULT;
                    end else if (refine_done && !refine_start) begin
                        refine_state <= REFINE_RESULT;
                    end
                end

                // One result waits for the formatter at a time
                default: if (!result_valid) begin
                    result_valid       <= 1'b1;
                    result_frame       <= rec_number[refine_index];
                    result_encoder     <= rec_encoder[refine_index];
                    result_trigger     <= rec_trigger[refine_index];
                    result_slot        <= rec_slot[refine_index];
                    result_flags       <= rec_flags[refine_index];
                    result_edges_found <= rec_total[refine_index];
                    result_edges_voted <= rec_edges_voted[refine_index];
                    result_refined     <= refine_wanted;
                    result_peak_valid  <= rec_peak_valid[refine_index];
                    result_peak_count  <= rec_peak_count[refine_index];
                    result_peak_scale  <= rec_peak_scale[refine_index];
                    result_peak_rb     <= rec_peak_rb[refine_index];
                    result_peak_yc     <= rec_peak_yc[refine_index];
                    result_peak_xc     <= rec_peak_xc[refine_index];
                    last_flags         <= rec_flags[refine_index];
                    if (rec_stored[refine_index] && !rec_flags[refine_index][FLAG_DROPPED]) begin
                        last_done_valid  <= 1'b1;
                        last_done_parity <= rec_number[refine_index][0];
                    end
                    rec_busy[refine_index]   <= 1'b0;
                    rec_stored[refine_index] <= 1'b0;
                    rec_voted[refine_index]  <= 1'b0;
                    refine_index <= refine_index + 2'd1;
                    refine_state <= REFINE_IDLE;
                end
            endcase

            // An overflow frame gets its record a clock after the slot frees, or
            // at once if it freed as the frame started
            if (overflow_take) begin
                rec_busy[overflow_number[1:0]]      <= 1'b1;
                rec_captured[overflow_number[1:0]]  <= 1'b1;
                rec_final[overflow_number[1:0]]     <= 1'b0;
                rec_last_seen[overflow_number[1:0]] <= 1'b0;
                rec_total[overflow_number[1:0]]     <= '0;
                rec_number[overflow_number[1:0]]    <= overflow_number;
                rec_encoder[overflow_number[1:0]]   <= '0;
                rec_trigger[overflow_number[1:0]]   <= '0;
                rec_slot[overflow_number[1:0]]      <= '0;
                rec_flags[overflow_number[1:0]]     <= 16'h0001;
                overflow_number <= overflow_number + 32'd1;
                if (overflow_number + 32'd1 == next_number) overflow_waiting <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
