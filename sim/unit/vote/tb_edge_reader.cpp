// Edge reader and deadline testbench with a random-latency SRAM port and random lanes
#include "Vtb_edge_reader_top.h"
#include "verilated.h"

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

constexpr int kLanes = 8;

struct Frame {
    std::string name;
    int total;
    uint32_t deadline;
    double writer_rate;     // entries completed a clock
    double sram_ready_rate;
    int latency_max;
    double lane_ready_rate; // 1.0 gives lanes that stay ready until they get an edge
    int lane_busy_max;
    int abort_after;        // start the next frame this many clocks in, 0 for never
    int clock_limit = 0;    // clocks to vote_done when the list is read at full speed
};

struct Read {
    uint64_t due;
    uint32_t address;
};

std::mt19937 rng(777);
Vtb_edge_reader_top *top;
uint64_t cycle = 0;
int errors = 0;
std::unordered_map<uint32_t, uint64_t> sram;
std::deque<Read> reads;
int lane_busy[kLanes];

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
uint64_t offers_withdrawn = 0, lane_wait_clocks = 0;

void run(const Frame &frame, int parity) {
    uint32_t base = parity ? 0x70000 : 0x68000;
    std::vector<uint64_t> list;
    for (int n = 0; n < frame.total; ++n) {
        uint64_t word = pack(uniform(0, 639), uniform(0, 479), uniform(0, 479));
        list.push_back(word);
        sram[base + n] = word;
    }

    uint64_t start_cycle = cycle;
    double available = 0;
    bool final_sent = false, last_pixel_sent = false;
    int last_pixel_delay = uniform(0, 40);
    uint64_t last_pixel_cycle = 0;
    bool hit_model = false, hit_seen = false;
    size_t handed = 0;
    unsigned previous_available = 0;
    bool previous_pending = false, previous_accepted = false;
    unsigned previous_valid = 0, previous_taken = 0, previous_ready = 0, previous_data = 0;
    bool done = false;

    for (int i = 0; i < kLanes; ++i) lane_busy[i] = 0;

    while (true) {
        uint64_t clock = cycle - start_cycle;

        // Frame writer
        top->start = clock == 0;
        top->parity = parity;
        if (clock > 0 && available < frame.total) {
            available += frame.writer_rate * std::uniform_real_distribution<double>(0.0, 2.0)(rng);
            if (available > frame.total) available = frame.total;
        }
        unsigned available_now = unsigned(available);
        top->edges_available = available_now;
        if (!final_sent && available_now == unsigned(frame.total) && clock > 2) final_sent = true;
        top->frame_edges_final = final_sent;
        top->edges_total = final_sent ? frame.total : uniform(0, 65535);

        // Last pixel and deadline
        bool pulse = false;
        if (final_sent && !last_pixel_sent) {
            if (last_pixel_delay-- == 0) {
                pulse = true;
                last_pixel_sent = true;
                last_pixel_cycle = cycle;
            }
        }
        top->frame_last_pixel = pulse;
        top->cfg_deadline = frame.deadline;

        // SRAM port
        top->req_ready = chance(frame.sram_ready_rate);
        bool respond = !reads.empty() && reads.front().due <= cycle;
        top->rsp_valid = respond;
        top->rsp_data = respond ? sram[reads.front().address] : ((uint64_t(rng()) << 4) ^ rng()) & 0xFFFFFFFFFull;

        // Lanes
        unsigned ready = 0, idle = 0;
        for (int i = 0; i < kLanes; ++i) {
            if (lane_busy[i] == 0) {
                idle |= 1u << i;
                if (frame.lane_ready_rate >= 1.0 || chance(frame.lane_ready_rate)) ready |= 1u << i;
            }
        }
        top->edge_ready = ready;
        top->lane_idle = idle;
        top->eval();

        // Deadline timer
        // The clock of start may still show the previous frame's deadline
        uint64_t wait = frame.deadline < 1 ? 1 : frame.deadline;
        hit_model = last_pixel_sent && cycle >= last_pixel_cycle + wait;
        if (clock > 0 && bool(top->deadline_hit) != hit_model)
            fail(frame.name + ": deadline_hit " + std::to_string(top->deadline_hit) + ", expected " +
                 std::to_string(hit_model));
        if (clock > 0 && top->deadline_hit) hit_seen = true;

        // Requests
        bool accepted = top->req_valid && top->req_ready;
        if (top->req_valid && (!previous_pending || previous_accepted) && clock > 1) {
            uint32_t index = top->req_addr - base;
            if (top->req_write) fail("write request");
            if (top->req_addr < base || index >= 32768) fail("address outside the frame's list");
            else if (index >= previous_available)
                fail("entry " + std::to_string(index) + " read with " +
                     std::to_string(previous_available) + " available");
        }
        if (accepted) reads.push_back({std::max(reads.empty() ? 0 : reads.back().due + 1,
                                                cycle + uint64_t(uniform(3, frame.latency_max))),
                                       top->req_addr});
        if (respond) reads.pop_front();
        previous_pending = top->req_valid;
        previous_accepted = accepted;
        previous_available = available_now;

        // Hand-out
        unsigned valid = top->edge_valid;
        unsigned data = top->edge_x | (top->edge_y << 10) | (top->edge_angle << 19);
        if (valid & (valid - 1)) fail("edge offered to more than one lane");
        if (valid & ~ready & 0xFF) ++lane_wait_clocks;
        for (int i = 0; i < kLanes; ++i) {
            unsigned bit = 1u << i;
            if ((previous_valid & bit) && !(previous_ready & bit) && !top->deadline_hit) {
                if (!(valid & bit)) fail("offer to lane " + std::to_string(i) + " withdrawn");
                else if (data != previous_data) fail("offer changed while waiting");
            }
            if ((previous_valid & bit) && !(previous_ready & bit) && !(valid & bit)) ++offers_withdrawn;
        }
        unsigned taken = valid & ready;

        // A fresh offer goes to the lowest lane that was ready and not served a clock ago
        if (valid && (!previous_valid || previous_taken)) {
            unsigned candidates = previous_ready & ~previous_taken;
            if (valid != (candidates & (~candidates + 1)))
                fail("offer to lanes " + std::to_string(valid) + " with lanes " +
                     std::to_string(candidates) + " ready");
        }
        if (taken) {
            if (top->deadline_hit || hit_seen) fail("edge handed out after the deadline");
            if (handed >= list.size())
                fail("more edges handed out than the list holds");
            else if (data != list[handed])
                fail("edge " + std::to_string(handed) + " is not the list entry");
            ++handed;
            for (int i = 0; i < kLanes; ++i)
                if (taken & (1u << i)) lane_busy[i] = uniform(1, frame.lane_busy_max);
        }
        previous_valid = valid;
        previous_taken = taken;
        previous_ready = ready;
        previous_data = data;

        // Completion
        if (top->vote_done && clock > 1) {
            if (top->edges_voted != handed)
                fail("edges_voted " + std::to_string(top->edges_voted) + ", handed out " +
                     std::to_string(handed));
            if (idle != 0xFF) fail("vote_done with a lane busy");
            if (!reads.empty()) fail("vote_done with reads outstanding");
            if (!hit_seen && handed != list.size())
                fail("finished early: " + std::to_string(handed) + " of " +
                     std::to_string(list.size()));
            if (taken) fail("hand-out in the vote_done clock");
            done = true;
        }

        for (int i = 0; i < kLanes; ++i)
            if (lane_busy[i] > 0 && !(taken & (1u << i))) --lane_busy[i];
        tick();

        if (done) break;
        if (frame.abort_after && clock >= uint64_t(frame.abort_after)) {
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
    if (done) {
        if (hit_seen && handed < list.size()) ++frames_truncated;
        else ++frames_complete;
    }
    edges_handed_total += handed;
    std::printf("%-10s parity %d  %5d edges  %5zu handed  deadline %s  %7llu clocks\n", frame.name.c_str(),
                parity, frame.total, handed, hit_seen ? "hit " : "none",
                (unsigned long long)(cycle - start_cycle));
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc > 1 && argv[1][0] != '+') rng.seed(unsigned(std::stoul(argv[1])));
    top = new Vtb_edge_reader_top;
    top->clk = 0;
    top->rst = 1;
    top->eval();
    for (int i = 0; i < 4; ++i) tick();
    top->rst = 0;
    tick();

    std::vector<Frame> frames = {
        {"full", 2000, 1000000, 0.5, 0.7, 30, 1.0, 60, 0},
        {"deadline", 3000, 300, 0.8, 0.5, 40, 1.0, 200, 0},
        {"empty", 0, 1000, 1.0, 0.7, 10, 1.0, 20, 0},
        {"one", 1, 1000, 1.0, 0.7, 10, 1.0, 20, 0},
        {"at-pixel", 500, 1, 0.3, 0.9, 20, 1.0, 40, 0},
        {"flaky", 1500, 1000000, 1.0, 0.3, 60, 0.3, 30, 0},
        {"flaky-late", 3000, 200, 2.0, 0.5, 60, 0.1, 30, 0},
        {"abort", 4000, 1000000, 0.5, 0.6, 50, 1.0, 100, 700},
        {"after", 800, 1000000, 2.0, 0.8, 30, 1.0, 30, 0},
        {"slow", 1000, 2000, 0.05, 0.8, 30, 0.6, 10, 0},
        {"fast", 2000, 1000000, 4.0, 1.0, 3, 1.0, 2, 0, 2100},
    };
    for (int round = 0; round < 3 && !errors; ++round)
        for (size_t i = 0; i < frames.size() && !errors; ++i) {
            Frame frame = frames[i];
            if (round > 0 && frame.deadline > 1 && frame.deadline < 1000000)
                frame.deadline = uint32_t(uniform(50, 3000));
            run(frame, int((round * frames.size() + i) & 1));
        }

    std::printf("frames complete %llu, truncated %llu, aborted %llu, edges handed out %llu, "
                "offers withdrawn at a deadline %llu, clocks an offer waited %llu\n",
                (unsigned long long)frames_complete, (unsigned long long)frames_truncated,
                (unsigned long long)frames_aborted, (unsigned long long)edges_handed_total,
                (unsigned long long)offers_withdrawn, (unsigned long long)lane_wait_clocks);
    if (!frames_truncated || !frames_aborted || !offers_withdrawn) fail("coverage incomplete");

    top->final();
    delete top;
    std::printf("%s: %d errors\n", errors ? "FAIL" : "PASS", errors);
    return errors ? 1 : 0;
}
