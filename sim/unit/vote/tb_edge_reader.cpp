// Edge reader testbench with a random-latency SRAM port, random lanes and a driven deadline
#include "Vght_edge_reader.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

constexpr int kLanes = 8;
constexpr int kFifoDepth = 16;

enum class Anchor { kNever, kStart, kFinal, kLastEdge };
enum class Shape { kLevel, kPulse };

// deadline_hit rises offset clocks after the anchor. A level stays high until vote_done,
// as the frame controller drives it, and a pulse lasts one clock.
struct Deadline {
    Anchor anchor = Anchor::kNever;
    int offset = 0;
    int offset_max = 0;  // upper end of the random offset after the first round
    Shape shape = Shape::kLevel;
};

struct Frame {
    std::string name;
    int total;
    double writer_rate;     // entries completed a clock
    double sram_ready_rate;
    int latency_max;
    double lane_ready_rate; // chance a clock that a lane with room raises ready
    int lane_busy_max;
    int abort_after;        // start the next frame this many clocks in, 0 for never
    Deadline deadline;
    int clock_limit = 0;    // clocks to vote_done when the list is read at full speed
    double lane_keep_rate = 0.0; // chance that ready stays high after a take, given room
};

struct Read {
    uint64_t due;
    uint32_t address;
    int frame;
};

// A lane holds up to two edges, the one it votes and one in reserve. Its ready may rise
// in any clock and falls only in the clock after a take, which the reader relies on.
// Its idle flag is a register that goes high a clock after the lane held nothing and
// took nothing, so a high flag means an empty lane in that very clock.
constexpr int kLaneSlots = 2;

struct Lane {
    int held = 0;
    int busy = 0;
    bool ready = false;
    bool idle_flag = true;
};

std::mt19937 rng(777);
Vght_edge_reader *top;
uint64_t cycle = 0;
int errors = 0;
std::unordered_map<uint32_t, uint64_t> sram;
std::deque<Read> reads;
int frame_serial = 0;

// Lanes and their last clock carry over from frame to frame
Lane lanes[kLanes];
unsigned previous_ready = 0, previous_taken = 0;

int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }
bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }

void fail(const std::string &message) {
    if (errors < 20) std::printf("cycle %llu: %s\n", (unsigned long long)cycle, message.c_str());
    ++errors;
}

void tick() {
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
    ++cycle;
}

uint64_t pack(uint32_t x, uint32_t y, uint32_t angle) {
    return uint64_t(x) | (uint64_t(y) << 10) | (uint64_t(angle) << 19);
}

// Totals over the run
uint64_t frames_truncated = 0, frames_complete = 0, frames_aborted = 0, edges_handed_total = 0;
uint64_t offers_withdrawn = 0, ready_kept = 0, ready_held_low = 0, idle_flag_lagging = 0;
uint64_t pulses_truncating = 0, deadlines_before_first = 0, deadlines_in_tail = 0;

void run(const Frame &frame, int parity) {
    ++frame_serial;
    uint32_t base = parity ? 0x70000 : 0x68000;
    std::vector<uint64_t> list;
    for (int n = 0; n < frame.total; ++n) {
        uint64_t word = pack(uniform(0, 639), uniform(0, 479), uniform(0, 479));
        list.push_back(word);
        sram[base + n] = word;
    }

    const Deadline &deadline = frame.deadline;
    uint64_t start_cycle = cycle;
    double available = 0;
    bool final_sent = false;
    int64_t final_clock = -1, last_edge_clock = -1, deadline_clock = -1;
    bool lanes_busy_at_deadline = false;
    size_t handed = 0;
    unsigned previous_available = 0;
    bool previous_pending = false, previous_accepted = false;
    unsigned previous_valid = 0, previous_data = 0;
    int request_frame = 0;
    bool done = false;

    // Reads of this frame that have returned, and those that had a clock earlier
    size_t returned = 0, returned_before = 0;

    // Accepted reads return within latency_max plus one a clock, a held request
    // waits for a random req_ready, and a lane may still hold two edges.
    int64_t drain_limit = kFifoDepth + frame.latency_max + kLaneSlots * frame.lane_busy_max + 100;

    while (true) {
        int64_t clock = int64_t(cycle - start_cycle);

        // Frame writer
        top->start = clock == 0;
        top->parity = parity;
        if (clock > 0 && available < frame.total) {
            available += frame.writer_rate * std::uniform_real_distribution<double>(0.0, 2.0)(rng);
            if (available > frame.total) available = frame.total;
        }
        unsigned available_now = unsigned(available);
        top->edges_available = available_now;
        if (!final_sent && available_now == unsigned(frame.total) && clock > 2) {
            final_sent = true;
            final_clock = clock;
        }
        top->frame_edges_final = final_sent;
        top->edges_total = final_sent ? frame.total : uniform(0, 65535);

        // Deadline
        if (deadline_clock < 0) {
            bool due = false;
            switch (deadline.anchor) {
            case Anchor::kStart: due = clock >= deadline.offset; break;
            case Anchor::kFinal: due = final_clock >= 0 && clock >= final_clock + deadline.offset; break;
            case Anchor::kLastEdge:
                due = last_edge_clock >= 0 && clock >= last_edge_clock + deadline.offset;
                break;
            case Anchor::kNever: break;
            }
            if (due) deadline_clock = clock;
        }
        bool halted = deadline_clock >= 0;
        top->deadline_hit = halted && (deadline.shape == Shape::kLevel || clock == deadline_clock);

        // SRAM port
        top->req_ready = chance(frame.sram_ready_rate);
        bool respond = !reads.empty() && reads.front().due <= cycle;
        top->rsp_valid = respond;
        top->rsp_data = respond ? sram[reads.front().address] : ((uint64_t(rng()) << 4) ^ rng()) & 0xFFFFFFFFFull;

        // Lanes
        unsigned ready = 0, idle = 0, idle_flags = 0;
        for (int i = 0; i < kLanes; ++i) {
            Lane &lane = lanes[i];
            bool room = lane.held < kLaneSlots;
            if (previous_taken & (1u << i)) {
                lane.ready = room && chance(frame.lane_keep_rate);
                if (lane.ready) ++ready_kept;
            } else if (!lane.ready && room) {
                lane.ready = frame.lane_ready_rate >= 1.0 || chance(frame.lane_ready_rate);
                if (!lane.ready) ++ready_held_low;
            }
            if (lane.ready) ready |= 1u << i;
            if (lane.held == 0) idle |= 1u << i;
            if (lane.idle_flag) idle_flags |= 1u << i;
        }
        if (idle_flags & ~idle) fail("lane model: idle flag high on a busy lane");
        if (idle_flags != idle) ++idle_flag_lagging;
        top->edge_ready = ready;
        top->lane_idle = idle_flags;
        top->eval();

        unsigned eligible = previous_ready & ~previous_taken;
        if (clock == deadline_clock) {
            lanes_busy_at_deadline = idle != 0xFF;

            // With a read edge two clocks old and a lane free, a sound reader holds an offer now
            if (returned_before > handed && eligible) ++offers_withdrawn;
        }

        // Requests
        bool accepted = top->req_valid && top->req_ready;
        bool fresh_request = top->req_valid && (!previous_pending || previous_accepted);
        if (fresh_request) request_frame = clock > 0 ? frame_serial : frame_serial - 1;
        if (fresh_request && clock > 1) {
            uint32_t index = top->req_addr - base;
            if (top->req_write) fail("write request");
            if (top->req_addr < base || index >= 32768) fail("address outside the frame's list");
            else if (index >= previous_available)
                fail("entry " + std::to_string(index) + " read with " +
                     std::to_string(previous_available) + " available");
            // A read issued in the clock before the deadline shows up in the deadline clock
            if (halted && clock > deadline_clock)
                fail(frame.name + ": read of entry " + std::to_string(index) + " " +
                     std::to_string(clock - deadline_clock) + " clocks after the deadline");
        }
        if (accepted) reads.push_back({std::max(reads.empty() ? 0 : reads.back().due + 1,
                                                cycle + uint64_t(uniform(3, frame.latency_max))),
                                       top->req_addr, request_frame});
        returned_before = returned;
        if (respond) {
            if (reads.front().frame == frame_serial) ++returned;
            reads.pop_front();
        }
        previous_pending = top->req_valid;
        previous_accepted = accepted;
        previous_available = available_now;

        // Hand-out
        unsigned valid = top->edge_valid;
        unsigned data = top->edge_x | (top->edge_y << 10) | (top->edge_angle << 19);
        if (valid & (valid - 1)) fail("edge offered to more than one lane");

        // Only a lane that was ready a clock ago and took nothing then may get an offer
        for (int i = 0; i < kLanes; ++i) {
            unsigned bit = 1u << i;
            if (!(valid & bit) || (eligible & bit)) continue;
            fail("edge offered to lane " + std::to_string(i) +
                 ((previous_ready & bit) ? ", which took an edge a clock ago"
                                         : ", whose ready was low a clock ago"));
        }
        for (int i = 0; i < kLanes; ++i) {
            unsigned bit = 1u << i;
            bool waiting = (previous_valid & bit) && !(previous_ready & bit);
            if (waiting && !halted) {
                if (!(valid & bit)) fail("offer to lane " + std::to_string(i) + " withdrawn");
                else if (data != previous_data) fail("offer changed while waiting");
            }
            if (waiting && halted && !(valid & bit)) ++offers_withdrawn;
        }
        unsigned taken = valid & ready;

        // A fresh offer goes to the lowest lane that was ready and not served a clock ago
        if (valid && (!previous_valid || previous_taken)) {
            if (valid != (eligible & (~eligible + 1)))
                fail("offer to lanes " + std::to_string(valid) + " with lanes " +
                     std::to_string(eligible) + " ready");
        }
        if (taken) {
            if (halted)
                fail(frame.name + ": edge " + std::to_string(handed) + " handed out " +
                     (clock == deadline_clock ? std::string("in the deadline clock")
                                              : std::to_string(clock - deadline_clock) +
                                                    " clocks after the deadline"));
            if (handed >= list.size())
                fail("more edges handed out than the list holds");
            else if (data != list[handed])
                fail("edge " + std::to_string(handed) + " is not the list entry");
            ++handed;
            if (handed == list.size()) last_edge_clock = clock + 1;
        }
        previous_valid = valid;
        previous_taken = taken;
        previous_ready = ready;
        previous_data = data;

        // Completion
        if (top->vote_done && clock > 1) {
            if (top->edges_voted != handed)
                fail(frame.name + ": edges_voted " + std::to_string(top->edges_voted) +
                     ", handed out " + std::to_string(handed));
            if (idle != 0xFF) fail("vote_done with a lane busy");
            if (!reads.empty()) fail("vote_done with reads outstanding");
            if (!halted && handed != list.size())
                fail("finished early: " + std::to_string(handed) + " of " +
                     std::to_string(list.size()));
            if (taken) fail("hand-out in the vote_done clock");
            done = true;
        }

        // Lane work
        for (int i = 0; i < kLanes; ++i) {
            Lane &lane = lanes[i];
            lane.idle_flag = lane.held == 0 && !(taken & (1u << i));
            if (lane.held > 0 && --lane.busy == 0 && --lane.held > 0)
                lane.busy = uniform(1, frame.lane_busy_max);
            if ((taken & (1u << i)) && ++lane.held == 1) lane.busy = uniform(1, frame.lane_busy_max);
        }
        tick();

        if (done) break;
        if (halted && clock - deadline_clock > drain_limit) {
            fail(frame.name + ": no vote_done " + std::to_string(clock - deadline_clock) +
                 " clocks after the deadline, " + std::to_string(handed) + " handed out");
            break;
        }
        if (frame.abort_after && clock >= frame.abort_after) {
            ++frames_aborted;
            break;
        }
        if (clock > 2000000) {
            fail(frame.name + ": time-out, " + std::to_string(handed) + " handed out");
            break;
        }
    }

    if (frame.clock_limit && cycle - start_cycle > uint64_t(frame.clock_limit))
        fail(frame.name + ": " + std::to_string(cycle - start_cycle) + " clocks, limit " +
             std::to_string(frame.clock_limit));
    bool hit = deadline_clock >= 0;
    if (done) {
        if (hit && handed < list.size()) {
            ++frames_truncated;
            if (deadline.shape == Shape::kPulse) ++pulses_truncating;
            if (handed == 0) ++deadlines_before_first;
        } else {
            ++frames_complete;
        }
        if (hit && last_edge_clock >= 0 && deadline_clock >= last_edge_clock && lanes_busy_at_deadline)
            ++deadlines_in_tail;
    }
    edges_handed_total += handed;
    std::string at = !hit ? "none" : std::to_string(deadline_clock) +
                                         (deadline.shape == Shape::kPulse ? " pulse" : " level");
    std::printf("%-10s parity %d  %5d edges  %5zu handed  deadline %-12s %7llu clocks\n",
                frame.name.c_str(), parity, frame.total, handed, at.c_str(),
                (unsigned long long)(cycle - start_cycle));
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc > 1 && argv[1][0] != '+') rng.seed(unsigned(std::stoul(argv[1])));
    top = new Vght_edge_reader;
    top->clk = 0;
    top->rst = 1;
    top->eval();
    for (int i = 0; i < 4; ++i) tick();
    top->rst = 0;
    tick();

    const Deadline never;
    std::vector<Frame> frames = {
        {"full", 2000, 0.5, 0.7, 30, 1.0, 60, 0, never, 0, 0.5},
        {"deadline", 3000, 0.8, 0.5, 40, 1.0, 200, 0, {Anchor::kStart, 4000, 8000, Shape::kLevel}},
        {"empty", 0, 1.0, 0.7, 10, 1.0, 20, 0, {Anchor::kFinal, 0, 3, Shape::kLevel}},
        {"one", 1, 1.0, 0.7, 10, 1.0, 20, 0, never},
        {"at-start", 500, 0.3, 0.9, 20, 1.0, 40, 0, {Anchor::kStart, 0, 3, Shape::kLevel}},
        {"at-final", 500, 0.3, 0.9, 20, 1.0, 40, 0, {Anchor::kFinal, 1, 50, Shape::kLevel}},
        {"lazy", 1500, 1.0, 0.3, 60, 0.3, 30, 0, never, 0, 0.5},
        {"lazy-pulse", 3000, 2.0, 0.5, 60, 0.1, 30, 0, {Anchor::kStart, 1500, 3000, Shape::kPulse}, 0, 0.3},
        {"withdrawn", 1000, 2.0, 0.9, 10, 0.1, 1, 0, {Anchor::kStart, 300, 600, Shape::kLevel}, 0, 0.8},
        {"tail", 64, 4.0, 1.0, 10, 1.0, 300, 0, {Anchor::kLastEdge, 20, 150, Shape::kLevel}},
        {"abort", 4000, 0.5, 0.6, 50, 1.0, 100, 700, never},
        {"after", 800, 2.0, 0.8, 30, 1.0, 30, 0, never, 0, 0.7},
        {"slow", 1000, 0.05, 0.8, 30, 0.6, 10, 0, {Anchor::kStart, 2000, 19000, Shape::kPulse}, 0, 0.5},
        {"fast", 2000, 4.0, 1.0, 3, 1.0, 2, 0, never, 2100},
    };
    for (int round = 0; round < 3 && !errors; ++round)
        for (size_t i = 0; i < frames.size() && !errors; ++i) {
            Frame frame = frames[i];
            Deadline &deadline = frame.deadline;
            if (round > 0 && deadline.anchor != Anchor::kNever) {
                deadline.offset = uniform(0, deadline.offset_max);
                deadline.shape = chance(0.5) ? Shape::kPulse : Shape::kLevel;
            }
            // The reader ignores deadline_hit in the start clock, which the frame controller
            // only drives as a level that is still high in the next clock.
            if (deadline.anchor == Anchor::kStart && deadline.shape == Shape::kPulse)
                deadline.offset = std::max(deadline.offset, 1);
            run(frame, int((round * frames.size() + i) & 1));
        }

    std::printf("frames complete %llu, truncated %llu, aborted %llu, edges handed out %llu, "
                "ready kept after a take %llu, lane clocks with room and ready low %llu\n",
                (unsigned long long)frames_complete, (unsigned long long)frames_truncated,
                (unsigned long long)frames_aborted, (unsigned long long)edges_handed_total,
                (unsigned long long)ready_kept, (unsigned long long)ready_held_low);
    std::printf("offers withdrawn at a deadline %llu, frames truncated by a pulse %llu, "
                "with nothing voted %llu, deadlines while lanes finished %llu, "
                "clocks with an idle flag behind its lane %llu\n",
                (unsigned long long)offers_withdrawn, (unsigned long long)pulses_truncating,
                (unsigned long long)deadlines_before_first, (unsigned long long)deadlines_in_tail,
                (unsigned long long)idle_flag_lagging);
    if (!errors && (!frames_truncated || !frames_aborted || !offers_withdrawn || !pulses_truncating ||
                    !deadlines_before_first || !deadlines_in_tail || !ready_kept || !ready_held_low ||
                    !idle_flag_lagging))
        fail("coverage incomplete");

    top->final();
    delete top;
    std::printf("%s: %d errors\n", errors ? "FAIL" : "PASS", errors);
    return errors ? 1 : 0;
}
