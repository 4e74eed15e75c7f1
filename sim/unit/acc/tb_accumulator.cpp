// Unit testbench of ght_accumulator against the model's accumulator and peak search
#include "Vght_accumulator.h"
#include "ght/model.hpp"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <filesystem>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

namespace {

constexpr int kLanes = 8;
constexpr int kGroups = 3;
constexpr int kGroupBanks = 12;
constexpr int kClusters = 4;
constexpr int kClusterBanks = 3;
constexpr int kQueueMargin = 6;
constexpr int kWeightMax = 31;
constexpr int kPipelineStages = 5;
constexpr uint64_t kIdleTimeout = 200000;
constexpr uint64_t kScanTimeout = 4 * 6144 + 1000;
// Clearing pass after reset, from the first clock out of reset to acc_idle, as the
// interface specification gives it for a sys reset
constexpr uint64_t kResetClear = 6156;
constexpr uint64_t kSearchDataDelay = 4;

struct GroupVote {
    bool valid = false;
    int bank = 0;
    int word = 0;
    int field = 0;
};

using Pair = std::array<GroupVote, kGroups>;

struct Case {
    std::string name;
    std::array<std::vector<Pair>, kLanes> lanes;
    double gap = 0.0;  // chance that a lane has no pair in a clock
    std::vector<ght::Peak> expected;  // optional, checked on top of the model
    // scan_start in the first clock without votes, without waiting for acc_idle
    bool early_start = false;
    std::vector<std::string> covers;  // model events the case must show
};

// Packed port access, element index counted from bit 0
template <typename T>
void put_bits(T &port, int lsb, int width, uint32_t value) {
    for (int i = 0; i < width; ++i) {
        int bit = lsb + i;
        uint32_t &word = reinterpret_cast<uint32_t *>(&port)[bit / 32];
        word = (word & ~(1u << (bit % 32))) | (((value >> i) & 1u) << (bit % 32));
    }
}

template <typename T>
uint32_t get_bits(const T &port, int lsb, int width) {
    uint32_t value = 0;
    for (int i = 0; i < width; ++i) {
        int bit = lsb + i;
        uint32_t word = reinterpret_cast<const uint32_t *>(&port)[bit / 32];
        value |= ((word >> (bit % 32)) & 1u) << i;
    }
    return value;
}

// The bank row is yc mod 3 turned by xc div 4, so it is turned back here
ght::Vote cell_of(int group, int bank, int word, int field) {
    int column = word % 16;
    ght::Vote vote;
    vote.scale = uint8_t(group);
    vote.xc = uint8_t(4 * column + bank % 4);
    vote.yc = uint8_t(3 * ((word / 16) % 16) + (bank / 4 + 3 * column - column) % 3);
    vote.rb = uint8_t(3 * (word / 256) + field);
    return vote;
}

GroupVote vote_of(const ght::Vote &vote) {
    return GroupVote{true, ght::vote_bank(vote) - 12 * vote.scale, ght::vote_word(vote),
                     ght::vote_field(vote)};
}

std::string peak_text(const ght::Peak &peak) {
    if (!peak.valid) return "invalid";
    char text[96];
    std::snprintf(text, sizeof text, "count %d scale %d rb %d yc %d xc %d", peak.count,
                  peak.scale, peak.rb, peak.yc, peak.xc);
    return text;
}

// queue_ready[lane][group][cluster] as one array, true is ready
using ReadyBits = std::array<std::array<std::array<bool, kClusters>, kGroups>, kLanes>;

ReadyBits all_ready() {
    ReadyBits bits;
    for (auto &lane : bits)
        for (auto &group : lane) group.fill(true);
    return bits;
}

// Queues at the bank clusters, clock by clock as the vote path document describes
// them. A vote sent in clock t is in G in t + 1 and in C in t + 2, and is merged or
// pushed at the end of t + 2. A bank's registered grant puts its queue's oldest entry
// in flight for the next clock, at the end of which it leaves for the bank's S0.
// We model each bank's round-robin exactly, because the fill and so the ready bits
// depend on the grant order. After reset lane 0 has the first turn, and a bank's
// pointer moves only when it grants.
class PathModel {
  public:
    explicit PathModel(int depth) : depth_(depth) { reset(); }

    void reset() {
        for (auto &group : clusters_)
            for (Cluster &cluster : group) cluster = Cluster{};
        for (auto &lane : input_) lane = Pair{};
        for (auto &lane : cluster_) lane = Pair{};
        overflow_.clear();
        busy_ = false;
        settled_ = false;
    }

    bool ready(int lane, int group, int cluster) const {
        return clusters_[group][cluster].ready[lane];
    }

    // Votes in G or C, entries in a queue or updates in a bank pipeline
    bool busy() const { return busy_; }

    // Returns a description of the first queue that went past its depth, if any
    const std::string &overflow() const { return overflow_; }

    // Events that the cluster cases are made for, counted over the whole run
    struct Coverage {
        uint64_t head_blocks_other = 0;  // oldest waits, the entry behind is for another bank
        uint64_t regrant_other = 0;      // granted in flight by another bank of the cluster
        uint64_t three_grants = 0;       // all three banks of a cluster grant in one clock
        uint64_t merge_bank_refused = 0; // word and field match, but the bank differs
        uint64_t full_fill = 0;          // a queue at its depth
    };
    const Coverage &coverage() const { return coverage_; }

    // Names of the events for a case's "# covers:" line
    static uint64_t Coverage::*event(const std::string &name) {
        if (name == "head_waits_other_bank") return &Coverage::head_blocks_other;
        if (name == "regrant_other_bank") return &Coverage::regrant_other;
        if (name == "three_grants") return &Coverage::three_grants;
        if (name == "merge_refused_bank") return &Coverage::merge_bank_refused;
        if (name == "full_queue") return &Coverage::full_fill;
        return nullptr;
    }

    void step(const std::array<Pair, kLanes> &sent) {
        bool sending = false;
        for (const Pair &pair : sent)
            for (const GroupVote &vote : pair) sending = sending || vote.valid;

        // An idle path stays as it is until the next vote
        bool quiet = !busy_ && !sending;
        if (quiet && settled_) return;

        busy_ = false;
        for (int k = 0; k < kGroups; ++k)
            for (int c = 0; c < kClusters; ++c) step_cluster(k, c);
        cluster_ = input_;
        input_ = sent;
        for (int l = 0; l < kLanes; ++l)
            for (int k = 0; k < kGroups; ++k)
                busy_ = busy_ || input_[l][k].valid || cluster_[l][k].valid;
        settled_ = quiet;
    }

  private:
    struct Entry {
        int bank, word, field, weight;  // bank within the cluster
    };

    struct Cluster {
        std::array<std::deque<Entry>, kLanes> queue;
        std::array<bool, kLanes> ready{true, true, true, true, true, true, true, true};
        std::array<int, kClusterBanks> granted{-1, -1, -1};
        std::array<int, kClusterBanks> granted_last{kLanes - 1, kLanes - 1, kLanes - 1};
        std::array<unsigned, kClusterBanks> pipeline{};  // one bit per stage S0 to S4
    };

    void step_cluster(int group, int c) {
        Cluster &cluster = clusters_[group][c];

        // In-flight flags from the grant registers
        std::array<bool, kLanes> in_flight{};
        for (int lane : cluster.granted)
            if (lane >= 0) in_flight[lane] = true;

        // Requests with the next entry, one bank at most
        std::array<int, kLanes> request;
        for (int l = 0; l < kLanes; ++l) {
            const auto &queue = cluster.queue[l];
            size_t next = in_flight[l] ? 1 : 0;
            request[l] = queue.size() > next ? queue[next].bank : -1;
        }

        // Round-robin of each bank
        std::array<int, kClusterBanks> grant{-1, -1, -1};
        for (int i = 0; i < kClusterBanks; ++i)
            for (int n = 1; n <= kLanes && grant[i] < 0; ++n) {
                int l = (cluster.granted_last[i] + n) % kLanes;
                if (request[l] == i) grant[i] = l;
            }
        if (grant[0] >= 0 && grant[1] >= 0 && grant[2] >= 0) ++coverage_.three_grants;
        for (int l = 0; l < kLanes; ++l) {
            const auto &queue = cluster.queue[l];
            bool waiting = !in_flight[l] && request[l] >= 0 && grant[request[l]] != l;
            if (waiting && queue.size() > 1 && queue[1].bank != queue[0].bank)
                ++coverage_.head_blocks_other;
        }
        for (int i = 0; i < kClusterBanks; ++i)
            if (grant[i] >= 0 && in_flight[grant[i]]) {
                const Entry &oldest = cluster.queue[grant[i]].front();
                if (oldest.bank != i) ++coverage_.regrant_other;
            }

        // Merge decisions and ready bits from the fill at the start of the clock
        std::array<bool, kLanes> ready{}, merge{};
        for (int l = 0; l < kLanes; ++l) {
            const auto &queue = cluster.queue[l];
            int fill = int(queue.size());
            ready[l] = fill <= depth_ - kQueueMargin;
            if (fill == depth_) ++coverage_.full_fill;
            const GroupVote &vote = cluster_[l][group];
            if (!vote.valid || vote.bank / kClusterBanks != c || fill == 0) continue;
            const Entry &newest = queue.back();
            bool same = newest.word == vote.word && newest.field == vote.field;
            bool open = !(fill == 1 && in_flight[l]) && newest.weight < kWeightMax;
            merge[l] = same && open && newest.bank == vote.bank % kClusterBanks;
            if (same && open && !merge[l]) ++coverage_.merge_bank_refused;
        }

        // The edge at the end of the clock: in-flight entries leave for S0, then the
        // votes in C are written
        for (int i = 0; i < kClusterBanks; ++i) {
            cluster.pipeline[i] = (cluster.pipeline[i] << 1) & ((1u << kPipelineStages) - 1);
            int lane = cluster.granted[i];
            if (lane < 0) continue;
            if (!cluster.queue[lane].empty()) cluster.queue[lane].pop_front();
            cluster.pipeline[i] |= 1u;
        }
        for (int l = 0; l < kLanes; ++l) {
            const GroupVote &vote = cluster_[l][group];
            if (!vote.valid || vote.bank / kClusterBanks != c) continue;
            auto &queue = cluster.queue[l];
            if (merge[l]) {
                ++queue.back().weight;
                continue;
            }
            queue.push_back(Entry{vote.bank % kClusterBanks, vote.word, vote.field, 1});
            if (int(queue.size()) > depth_ && overflow_.empty())
                overflow_ = "lane " + std::to_string(l) + " group " + std::to_string(group) +
                            " cluster " + std::to_string(c) + " holds " +
                            std::to_string(queue.size()) + " entries";
        }
        cluster.granted = grant;
        for (int i = 0; i < kClusterBanks; ++i)
            if (grant[i] >= 0) cluster.granted_last[i] = grant[i];
        cluster.ready = ready;
        for (unsigned stages : cluster.pipeline) busy_ = busy_ || stages != 0;
        for (const auto &queue : cluster.queue) busy_ = busy_ || !queue.empty();
    }

    int depth_;
    std::array<std::array<Cluster, kClusters>, kGroups> clusters_;
    std::array<Pair, kLanes> input_{}, cluster_{};
    std::string overflow_;
    Coverage coverage_;
    bool busy_ = false;
    bool settled_ = false;
};

class Bench {
  public:
    Bench(uint32_t seed, int depth) : random_(seed), model_(depth) {
        dut_.clk = 0;
        dut_.scan_start = 0;
        clear_inputs();
        case_name_ = "reset";
        reset_and_clear();
        if (failures_) std::printf("%-24s FAILED\n", case_name_.c_str());
        reset_failures_ = failures_;
    }

    // Streams the cases one after another, each from an idle path, and checks the sum
    // of their votes with one scan. The scan of the next batch then finds out whether
    // this one cleared every cell. Returns the number of failed checks.
    int run(const std::string &name, const std::vector<Case> &batch) {
        failures_ = 0;
        ght::Accumulator reference;
        uint64_t votes = 0, streamed = 0;
        bool early = false;
        PathModel::Coverage before;
        for (size_t n = 0; n < batch.size(); ++n) {
            const Case &test = batch[n];
            case_name_ = test.name;
            uint64_t case_votes = 0;
            for (const auto &lane : test.lanes)
                for (const Pair &pair : lane)
                    for (int k = 0; k < kGroups; ++k)
                        if (pair[k].valid) {
                            ght::Vote vote = cell_of(k, pair[k].bank, pair[k].word, pair[k].field);
                            if (vote_of(vote).bank != pair[k].bank ||
                                vote_of(vote).word != pair[k].word)
                                fail("harness", "bank mapping round trip");
                            reference.add(vote);
                            ++case_votes;
                        }
            uint64_t start = cycle_;
            before = model_.coverage();
            stream(test);
            uint64_t clocks = cycle_ - start;
            if (batch.size() > 1)
                std::printf("  %-32s votes %llu  stream clocks %llu\n", test.name.c_str(),
                            (unsigned long long)case_votes, (unsigned long long)clocks);
            votes += case_votes;
            streamed += clocks;
            early = test.early_start && n + 1 == batch.size();
            if (!early && !wait_idle()) return finish(name, votes, streamed);
            if (!early) check_covers(test, before);
        }
        case_name_ = name;

        // (a) and (b): one real scan, every word of pass 0 and pass 3 against the reference
        ScanResult scan = run_scan();
        if (early) check_covers(batch.back(), before);
        check_contents(scan, reference);
        std::array<ght::Peak, 4> expected = ght::peak_search(reference);
        for (int n = 0; n < 4; ++n)
            if (!(scan.peaks[n] == expected[n]))
                fail("a peaks", "peak " + std::to_string(n) + " is " + peak_text(scan.peaks[n]) +
                                    ", model " + peak_text(expected[n]));
        for (const Case &test : batch)
            for (size_t n = 0; n < test.expected.size(); ++n)
                if (!(expected[n] == test.expected[n]))
                    fail("a peaks", "model peak " + std::to_string(n) + " is " +
                                        peak_text(expected[n]) + ", case wants " +
                                        peak_text(test.expected[n]));
        last_scan_clocks_ = scan.clocks;
        return finish(name, votes, streamed);
    }

    // (c): after the last batch, one more scan finds every cell zero and no peak
    int check_cleared() {
        failures_ = 0;
        case_name_ = "cleared after the last case";
        ScanResult after = run_scan();
        check_zero(after);
        for (int n = 0; n < 4; ++n)
            if (after.peaks[n].valid)
                fail("c clear", "peak " + std::to_string(n) + " after the clear is " +
                                    peak_text(after.peaks[n]));
        return finish(case_name_, 0, 0);
    }

    // Streams a case and resets the accumulator part way: after the given number of
    // stream clocks, or that many reads into the given pass of the search that follows.
    // The next batch then finds out whether the reset left any vote behind.
    int interrupt(const std::string &name, const Case &test, int pass, uint64_t clocks) {
        failures_ = 0;
        case_name_ = name;
        if (pass < 0) {
            stream(test, clocks);
        } else {
            stream(test);
            if (!wait_idle()) return finish(name, 0, 0);
            scan_start_clock_ = cycle_;
            scanning_ = true;
            dut_.scan_start = 1;
            tick();
            dut_.scan_start = 0;
            uint64_t start = cycle_, reads = 0;
            while (reads < clocks && cycle_ - start < kScanTimeout) {
                dut_.clk = 0;
                dut_.eval();
                if (dut_.debug_scan_valid && dut_.debug_scan_pass == pass) ++reads;
                tick();
            }
            if (reads < clocks) fail("reset", "the search never got that far into the pass");
        }
        reset_and_clear();
        return finish(name, 0, 0);
    }

    int reset_failures() const { return reset_failures_; }
    uint64_t clear_clocks() const { return clear_clocks_; }
    uint64_t last_scan_clocks() const { return last_scan_clocks_; }
    bool stuck() const { return stuck_; }
    uint64_t held_back() const { return held_back_; }
    uint64_t ready_low() const { return ready_low_; }
    const PathModel::Coverage &coverage() const { return model_.coverage(); }

  private:
    struct ScanResult {
        bool complete = false;
        uint64_t clocks = 0;
        std::array<ght::Peak, 4> peaks{};
        std::array<std::vector<uint64_t>, 4> words;  // per pass, 36 banks x 2048
        std::array<std::vector<int>, 4> seen;
    };

    // The lane side: the output register O and the registered copy of queue_ready
    struct Lane {
        Pair out{};
        Pair next{};
        ReadyBits::value_type copy{};
    };

    // Reset, and the clearing pass after it: the fourth pass alone, every word of every
    // group read once, without scan_done or a peak, and acc_idle low until it ends
    void reset_and_clear() {
        dut_.rst = 1;
        dut_.scan_start = 0;
        for (Lane &lane : lanes_) lane = Lane{};
        scanning_ = false;
        vote_taken_ = false;
        idle_exact_from_ = UINT64_MAX;
        for (int i = 0; i < 5; ++i) tick();
        dut_.rst = 0;
        std::vector<int> seen(size_t(kGroups) * ght::kBankWords, 0);
        uint64_t start = cycle_, other_pass = 0;
        bool done = false, peak = false;
        do {
            dut_.clk = 0;
            dut_.eval();
            if (dut_.debug_scan_valid) {
                if (dut_.debug_scan_pass != 3) ++other_pass;
                ++seen[size_t(dut_.debug_scan_group) * ght::kBankWords + dut_.debug_scan_word];
            }
            tick();
            done = done || dut_.scan_done;
            peak = peak || dut_.peak_valid != 0;
        } while (!dut_.acc_idle && cycle_ - start < kScanTimeout);
        clear_clocks_ = cycle_ - start;
        idle_exact_from_ = cycle_;
        if (!dut_.acc_idle) {
            fail("reset", "acc_idle not high after the reset");
            stuck_ = true;
        }
        if (clear_clocks_ > kResetClear)
            fail("reset", "acc_idle high " + std::to_string(clear_clocks_) + " clocks after the reset, "
                          "more than " + std::to_string(kResetClear));
        size_t missed = std::count_if(seen.begin(), seen.end(), [](int n) { return n != 1; });
        if (missed)
            fail("reset", std::to_string(missed) + " group words not read exactly once before acc_idle "
                          "after the reset");
        if (other_pass) fail("reset", "reads after the reset outside the clearing pass");
        if (done) fail("reset", "scan_done after the reset");
        if (peak) fail("reset", "peak_valid after the reset");
    }

    void clear_inputs() {
        dut_.vote_valid = 0;
        std::fill(std::begin(dut_.vote_bank.m_storage), std::end(dut_.vote_bank.m_storage), 0);
        std::fill(std::begin(dut_.vote_word.m_storage), std::end(dut_.vote_word.m_storage), 0);
        dut_.vote_field = 0;
    }

    ReadyBits read_ready() const {
        const uint32_t *words = reinterpret_cast<const uint32_t *>(&dut_.queue_ready);
        ReadyBits bits;
        for (int l = 0; l < kLanes; ++l)
            for (int k = 0; k < kGroups; ++k)
                for (int c = 0; c < kClusters; ++c) {
                    int bit = kClusters * (3 * l + k) + c;
                    bits[l][k][c] = (words[bit / 32] >> (bit % 32)) & 1u;
                }
        return bits;
    }

    // One clock. The lanes present their O registers, and on the edge O takes the
    // decision made in this clock and the copy takes this clock's queue_ready.
    void tick() {
        dut_.clk = 0;
        dut_.eval();
        ReadyBits ready = read_ready();
        bool running = !dut_.rst;
        if (running) check_ready(ready);

        std::array<Pair, kLanes> sent{};
        bool any_sent = false;
        clear_inputs();
        for (int l = 0; l < kLanes; ++l) {
            for (int k = 0; k < kGroups; ++k) {
                const GroupVote &vote = lanes_[l].out[k];
                if (!vote.valid) continue;
                int element = 3 * l + k;
                put_bits(dut_.vote_valid, element, 1, 1);
                put_bits(dut_.vote_bank, 4 * element, 4, uint32_t(vote.bank));
                put_bits(dut_.vote_word, 11 * element, 11, uint32_t(vote.word));
                put_bits(dut_.vote_field, 2 * element, 2, uint32_t(vote.field));
                any_sent = true;
            }
            sent[l] = lanes_[l].out;
        }

        dut_.clk = 1;
        dut_.eval();
        ++cycle_;
        if (dut_.contextp()->gotError()) abort_on_assertion();

        if (running) model_.step(sent);
        else model_.reset();
        busy_history_ = (busy_history_ << 1) | (model_.busy() ? 1u : 0u);
        for (int l = 0; l < kLanes; ++l) {
            lanes_[l].copy = running ? ready[l] : all_ready()[l];
            lanes_[l].out = lanes_[l].next;
            lanes_[l].next = Pair{};
        }
        if (any_sent) {
            vote_taken_ = true;
            taken_cycle_ = cycle_;
        }
        if (!model_.overflow().empty() && !overflow_reported_) {
            fail("queue", "a queue of the model went past its depth: " + model_.overflow());
            overflow_reported_ = true;
        }

        check_idle();
    }

    // acc_idle shows the path three clocks late. It is low from the second clock after
    // scan_start until scan_done, and the clock after scan_done is left open.
    void check_idle() {
        uint64_t clock = cycle_;
        if (dut_.scan_done) scan_done_clock_ = clock;
        bool held = (busy_history_ >> 3) & 1u;
        bool scanning = scanning_ && clock >= scan_start_clock_ + 2;

        // The vote sent three clocks ago was in G two clocks ago
        if (vote_taken_ && taken_cycle_ + 3 == clock && dut_.acc_idle)
            fail("idle", "acc_idle high three clocks after a vote was sent, cycle " +
                             std::to_string(clock));
        if (dut_.acc_idle && held)
            fail("idle", "acc_idle high, but three clocks ago the model held votes in G, C, a "
                         "queue or a bank pipeline, cycle " + std::to_string(clock));
        if (dut_.acc_idle && scanning)
            fail("idle", "acc_idle high while the search waits or runs, cycle " +
                             std::to_string(clock));
        if (!dut_.acc_idle && !held && !scanning && clock >= idle_exact_from_ &&
            clock != scan_done_clock_ + 1)
            fail("idle", "acc_idle low, but the model's path was idle three clocks ago, cycle " +
                             std::to_string(clock));
        if (dut_.scan_done) scanning_ = false;
    }

    // Every queue_ready bit must be the registered fill test of the lane's own queue at
    // that cluster
    void check_ready(const ReadyBits &ready) {
        int wrong = 0;
        std::string first;
        for (int l = 0; l < kLanes; ++l)
            for (int k = 0; k < kGroups; ++k)
                for (int c = 0; c < kClusters; ++c) {
                    if (!ready[l][k][c]) ++ready_low_;
                    if (ready[l][k][c] == model_.ready(l, k, c)) continue;
                    if (wrong++ == 0)
                        first = "lane " + std::to_string(l) + " group " + std::to_string(k) +
                                " cluster " + std::to_string(c) + " is " +
                                std::to_string(ready[l][k][c]) + " and its queue fill gives " +
                                std::to_string(model_.ready(l, k, c));
                }
        if (wrong)
            fail("ready", std::to_string(wrong) + " queue_ready bits differ from the queue fill "
                          "in cycle " + std::to_string(cycle_) + ", first " + first);
    }

    void check_covers(const Case &test, const PathModel::Coverage &before) {
        for (const std::string &name : test.covers) {
            uint64_t PathModel::Coverage::*count = PathModel::event(name);
            if (model_.coverage().*count == before.*count)
                fail("coverage", test.name + " never shows " + name);
        }
    }

    // A simulation assertion of the RTL stops the run
    [[noreturn]] void abort_on_assertion() {
        std::printf("  FAIL [assertion] the RTL stopped the simulation in cycle %llu of case '%s'\n",
                    (unsigned long long)cycle_, case_name_.c_str());
        std::printf("%-24s FAILED\n", case_name_.c_str());
        dut_.final();
        std::exit(1);
    }

    void fail(const std::string &check, const std::string &text) {
        if (failures_ < 10) std::printf("  FAIL [%s] %s\n", check.c_str(), text.c_str());
        ++failures_;
    }

    int finish(const std::string &name, uint64_t votes, uint64_t streamed) {
        std::printf("%-24s %s  votes %llu  stream clocks %llu\n", name.c_str(),
                    failures_ ? "FAILED" : "passed", (unsigned long long)votes,
                    (unsigned long long)streamed);
        return failures_;
    }

    // Each lane moves its next pair into O when its copy of queue_ready is high for the
    // cluster of each of the pair's votes. A pair without votes moves on at once.
    void stream(const Case &test, uint64_t limit = UINT64_MAX) {
        std::array<size_t, kLanes> next{};
        std::bernoulli_distribution gap(test.gap);
        uint64_t last_sent = cycle_, start = cycle_;
        while (cycle_ - start < limit) {
            bool presented = false;
            bool pending = false;
            for (int l = 0; l < kLanes; ++l) {
                for (const GroupVote &vote : lanes_[l].out) presented = presented || vote.valid;
                if (next[l] >= test.lanes[l].size()) continue;
                pending = true;
                if (test.gap > 0 && gap(random_)) continue;
                const Pair &pair = test.lanes[l][next[l]];
                bool allowed = true;
                for (int k = 0; k < kGroups; ++k)
                    if (pair[k].valid && !lanes_[l].copy[k][pair[k].bank / kClusterBanks])
                        allowed = false;
                if (!allowed) {
                    ++held_back_;
                    continue;
                }
                lanes_[l].next = pair;
                ++next[l];
            }
            if (!pending && !presented) break;
            if (presented) last_sent = cycle_;

            // A path that stops taking votes is a failure, not a hang
            if (cycle_ - last_sent > kIdleTimeout) {
                fail("stream", "no vote sent for " + std::to_string(kIdleTimeout) + " clocks");
                stuck_ = true;
                break;
            }
            tick();
        }
    }

    bool wait_idle() {
        // acc_idle shows the path three clocks late, so for two more clocks it may still
        // show the clock before the last vote reached G
        for (int i = 0; i < 3; ++i) tick();
        for (uint64_t i = 0; i < kIdleTimeout; ++i) {
            if (dut_.acc_idle) return true;
            tick();
        }
        fail("idle", "acc_idle not asserted after the votes");
        stuck_ = true;
        return false;
    }

    ScanResult run_scan() {
        ScanResult result;
        for (int p = 0; p < 4; ++p) {
            result.words[p].assign(size_t(ght::kBanks) * ght::kBankWords, 0);
            result.seen[p].assign(size_t(kGroups) * ght::kBankWords, 0);
        }
        scan_start_clock_ = cycle_;
        scanning_ = true;
        bool idle_seen = !model_.busy();
        uint64_t first_idle = cycle_, first_data = 0;
        dut_.scan_start = 1;
        tick();
        dut_.scan_start = 0;
        uint64_t start = cycle_;
        while (cycle_ - start < kScanTimeout) {
            if (!idle_seen && !model_.busy()) {
                idle_seen = true;
                first_idle = cycle_;
            }
            dut_.clk = 0;
            dut_.eval();
            if (dut_.debug_scan_valid && first_data == 0) first_data = cycle_;
            if (dut_.debug_scan_valid) {
                int pass = dut_.debug_scan_pass, group = dut_.debug_scan_group,
                    word = dut_.debug_scan_word;
                ++result.seen[pass][size_t(group) * ght::kBankWords + word];
                for (int b = 0; b < 12; ++b) {
                    uint64_t low = get_bits(dut_.debug_scan_data, 36 * b, 18);
                    uint64_t high = get_bits(dut_.debug_scan_data, 36 * b + 18, 18);
                    result.words[pass][size_t(12 * group + b) * ght::kBankWords + word] =
                        low | (high << 18);
                }
            }
            tick();
            if (dut_.scan_done) {
                result.complete = true;
                break;
            }
        }
        result.clocks = cycle_ - start;
        if (!result.complete) {
            fail("scan", "scan_done not seen");
            stuck_ = true;
            return result;
        }

        // The search reads its first word the clock after its start and shows it three
        // clocks later. The start in clock t sees the path of clock t - 3 through
        // start_idle, which is loaded from the second pending clock on, so the first
        // allowed start is three clocks after the later of scan_start and the first
        // idle clock of the model.
        uint64_t started = first_data - kSearchDataDelay;
        uint64_t allowed = first_idle + 3;
        if (first_data == 0 || started != allowed)
            fail("handover", "scan_start in cycle " + std::to_string(scan_start_clock_) +
                                 ", path idle from cycle " + std::to_string(first_idle) +
                                 ", search started in cycle " +
                                 (first_data ? std::to_string(started) : std::string("none")) +
                                 " instead of " + std::to_string(allowed));
        for (int n = 0; n < 4; ++n) {
            ght::Peak &peak = result.peaks[n];
            peak.valid = (dut_.peak_valid >> n) & 1u;
            if (!peak.valid) continue;
            peak.count = uint16_t(get_bits(dut_.peak_count, 12 * n, 12));
            peak.scale = uint8_t(get_bits(dut_.peak_scale, 2 * n, 2));
            peak.rb = uint8_t(get_bits(dut_.peak_rb, 5 * n, 5));
            peak.yc = uint8_t(get_bits(dut_.peak_yc, 6 * n, 6));
            peak.xc = uint8_t(get_bits(dut_.peak_xc, 6 * n, 6));
        }
        for (int p = 0; p < 4; ++p)
            for (size_t i = 0; i < result.seen[p].size(); ++i)
                if (result.seen[p][i] != 1) {
                    fail("scan", "pass " + std::to_string(p) + " read group word " +
                                     std::to_string(i) + " " + std::to_string(result.seen[p][i]) +
                                     " times");
                    break;
                }
        return result;
    }

    void check_contents(const ScanResult &scan, const ght::Accumulator &reference) {
        int shown = 0;
        for (int p = 0; p < 4; p += 3)
            for (size_t i = 0; i < reference.words.size(); ++i)
                if (scan.words[p][i] != reference.words[i]) {
                    if (shown++ < 4) {
                        char text[160];
                        std::snprintf(text, sizeof text,
                                      "pass %d bank %zu word %zu is %09llx, model %09llx", p,
                                      i / ght::kBankWords, i % ght::kBankWords,
                                      (unsigned long long)scan.words[p][i],
                                      (unsigned long long)reference.words[i]);
                        fail("b contents", text);
                    } else {
                        ++failures_;
                    }
                }
    }

    void check_zero(const ScanResult &scan) {
        for (int p = 0; p < 4; ++p)
            for (size_t i = 0; i < scan.words[p].size(); ++i)
                if (scan.words[p][i] != 0) {
                    char text[128];
                    std::snprintf(text, sizeof text, "pass %d bank %zu word %zu is %09llx after the clear",
                                  p, i / ght::kBankWords, i % ght::kBankWords,
                                  (unsigned long long)scan.words[p][i]);
                    fail("c clear", text);
                    return;
                }
    }

    Vght_accumulator dut_;
    std::mt19937 random_;
    PathModel model_;
    std::array<Lane, kLanes> lanes_{};
    std::string case_name_ = "reset";
    uint64_t cycle_ = 0;
    uint64_t last_scan_clocks_ = 0;
    uint64_t busy_history_ = 0;
    uint64_t held_back_ = 0, ready_low_ = 0;
    int failures_ = 0;
    int reset_failures_ = 0;
    uint64_t clear_clocks_ = 0;
    bool overflow_reported_ = false;
    bool stuck_ = false;
    bool vote_taken_ = false;
    uint64_t taken_cycle_ = 0;
    bool scanning_ = false;
    uint64_t scan_start_clock_ = 0, scan_done_clock_ = 0, idle_exact_from_ = UINT64_MAX;
};

// Case generators

GroupVote random_vote(std::mt19937 &random, int bank_limit = 12, int word_limit = 2048) {
    return GroupVote{true, int(random() % bank_limit), int(random() % word_limit), int(random() % 3)};
}

Pair random_pair(std::mt19937 &random, double valid) {
    std::bernoulli_distribution keep(valid);
    Pair pair;
    for (int k = 0; k < kGroups; ++k)
        if (keep(random)) pair[k] = random_vote(random);
    return pair;
}

Case random_case(std::mt19937 &random) {
    Case test{"random", {}, 0.2, {}};
    for (auto &lane : test.lanes)
        for (int i = 0; i < 600; ++i) lane.push_back(random_pair(random, 0.8));
    return test;
}

Case tail_merge_case(std::mt19937 &random) {
    Case test{"tail merge runs", {}, 0.3, {}};
    for (auto &lane : test.lanes)
        while (lane.size() < 1500) {
            Pair pair = random_pair(random, 0.9);
            int run = 1 + int(random() % 80);
            for (int i = 0; i < run; ++i) {
                Pair copy = pair;
                // Occasionally leave a group out of the run to vary vote_valid
                for (int k = 0; k < kGroups; ++k)
                    if (random() % 8 == 0) copy[k].valid = false;
                lane.push_back(copy);
            }
        }
    return test;
}

// All eight lanes send the same short list of words, so every bank sees the same word
// from several lanes in a row and must add each entry on its own.
Case same_word_case(std::mt19937 &random) {
    Case test{"same word eight lanes", {}, 0.0, {}};
    std::vector<Pair> shared;
    for (int i = 0; i < 400; ++i) {
        Pair pair;
        for (int k = 0; k < kGroups; ++k)
            pair[k] = GroupVote{true, int(random() % 3), int(random() % 4), int(random() % 3)};
        shared.push_back(pair);
    }
    for (auto &lane : test.lanes) lane = shared;
    return test;
}

Case saturation_case() {
    Case test{"saturation", {}, 0.1, {}};
    // Cell A gets 8 x 600 = 4,800 votes, cell B exactly 4,095 and cell C 4,096.
    GroupVote a{true, 5, 300, 0}, b{true, 5, 300, 1}, c{true, 7, 1000, 2};
    for (int l = 0; l < kLanes; ++l)
        for (int i = 0; i < 600; ++i) test.lanes[l].push_back(Pair{a, a, a});
    for (int i = 0; i < 4095; ++i) test.lanes[i % kLanes].push_back(Pair{b, GroupVote{}, b});
    for (int i = 0; i < 4096; ++i) test.lanes[(i * 3) % kLanes].push_back(Pair{GroupVote{}, c, c});
    return test;
}

Case back_to_back_case(std::mt19937 &random) {
    // Three words of one bank per group from every lane, so a word is updated again
    // 1 to 5 clocks after its previous update.
    Case test{"back to back words", {}, 0.4, {}};
    for (auto &lane : test.lanes)
        for (int i = 0; i < 800; ++i) {
            Pair pair;
            for (int k = 0; k < kGroups; ++k)
                if (random() % 5 != 0)
                    pair[k] = GroupVote{true, 2 * k, 100 + int(random() % 3), int(random() % 3)};
            lane.push_back(pair);
        }
    return test;
}

Case spacing_case() {
    // Lane 0 sends word A and then d - 1 other words of the same bank, so the bank
    // meets A again d updates later, for d = 2 to 6.
    Case test{"forwarding distances", {}, 0.0, {}};
    for (int d = 2; d <= 6; ++d)
        for (int repeat = 0; repeat < 40; ++repeat)
            for (int i = 0; i < d; ++i) {
                GroupVote vote{true, 9, i == 0 ? 42 : 600 + i, repeat % 3};
                test.lanes[0].push_back(Pair{vote, vote, vote});
            }
    return test;
}

Case merge_limit_case() {
    // Every lane sends its own changing words to one bank until its FIFO backs up,
    // then a long run of one word that keeps merging into a queued entry.
    Case test{"merge limit", {}, 0.0, {}};
    for (int l = 0; l < kLanes; ++l)
        for (int run = 0; run < 3; ++run) {
            for (int i = 0; i < 12; ++i) {
                GroupVote vote{true, 3, 1000 + 4 * l + (i % 4), i % 3};
                test.lanes[l].push_back(Pair{vote, vote, vote});
            }
            GroupVote hold{true, 3, 200 + 10 * l + run, (l + run) % 3};
            for (int i = 0; i < 150; ++i) test.lanes[l].push_back(Pair{hold, hold, hold});
        }
    return test;
}

void add_votes(Case &test, const ght::Vote &cell, int count, int &lane) {
    GroupVote vote = vote_of(cell);
    for (int i = 0; i < count; ++i) {
        Pair pair;
        pair[cell.scale] = vote;
        test.lanes[lane].push_back(pair);
        if (i % 7 == 6) lane = (lane + 1) % kLanes;
    }
    lane = (lane + 1) % kLanes;
}

Case shoulder_case() {
    // Three unrelated peaks are scanned first, then four shoulders of the true peak
    // and then the peak itself. A streaming top-four list with replacement ends with
    // the peak and three shoulders' victims gone; the four passes must not.
    Case test{"peak with shoulders", {}, 0.2, {}};
    int lane = 0;
    ght::Vote q1{0, 10, 10, 1}, q2{0, 40, 30, 7}, q3{0, 55, 5, 16};
    ght::Vote peak{1, 21, 22, 5};
    std::array<ght::Vote, 4> shoulders = {ght::Vote{1, 19, 22, 3}, ght::Vote{1, 22, 20, 4},
                                          ght::Vote{1, 20, 20, 5}, ght::Vote{1, 19, 21, 5}};
    add_votes(test, q1, 200, lane);
    add_votes(test, q2, 150, lane);
    add_votes(test, q3, 100, lane);
    for (int i = 0; i < 4; ++i) add_votes(test, shoulders[i], 250 + 10 * i, lane);
    add_votes(test, peak, 300, lane);
    test.expected = {ght::Peak{true, 300, 1, 5, 22, 21}, ght::Peak{true, 200, 0, 1, 10, 10},
                     ght::Peak{true, 150, 0, 7, 30, 40}, ght::Peak{true, 100, 0, 16, 5, 55}};
    return test;
}

Case wrap_case() {
    // Bins 23 and 22 are within two of bin 0, bin 21 is not, and the window holds
    // across scales.
    Case test{"rotation wrap", {}, 0.2, {}};
    int lane = 0;
    add_votes(test, ght::Vote{2, 30, 30, 0}, 500, lane);
    add_votes(test, ght::Vote{2, 31, 30, 23}, 450, lane);
    add_votes(test, ght::Vote{0, 30, 29, 22}, 400, lane);
    add_votes(test, ght::Vote{1, 30, 30, 21}, 350, lane);
    add_votes(test, ght::Vote{1, 32, 32, 2}, 300, lane);
    add_votes(test, ght::Vote{1, 33, 30, 1}, 250, lane);
    test.expected = {ght::Peak{true, 500, 2, 0, 30, 30}, ght::Peak{true, 350, 1, 21, 30, 30},
                     ght::Peak{true, 250, 1, 1, 30, 33}};
    return test;
}

Case tie_case(std::mt19937 &random) {
    // Equal counts in many cells: the scan meets them out of cell index order.
    Case test{"ties", {}, 0.2, {}};
    int lane = 0;
    for (int i = 0; i < 24; ++i) {
        ght::Vote cell{uint8_t(random() % 3), uint8_t(random() % 64), uint8_t(random() % 48),
                       uint8_t(random() % 24)};
        add_votes(test, cell, 9, lane);
    }
    return test;
}

// Every lane votes once for word 0 of bank 0 in each group, all in one clock after the
// path has gone idle, and scan_start follows in the next clock. Seven of the eight
// entries of a group still wait for their bank when a search that started on flags
// of the clock before the votes takes the bank port.
Case early_burst_case() {
    Case test{"early start burst", {}, 0.0, {}};
    test.early_start = true;
    for (int l = 0; l < kLanes; ++l) {
        GroupVote vote{true, 0, 0, l % 3};
        test.lanes[l].push_back(Pair{vote, vote, vote});
    }
    return test;
}

// Every lane sends its own words to one bank of each group, never one word twice in a
// row, so no vote merges, every queue of the bank stays near its margin and the
// round-robin and the ready bits decide the order.
Case one_bank_case() {
    Case test{"one bank eight lanes", {}, 0.05, {}};
    for (int l = 0; l < kLanes; ++l)
        for (int i = 0; i < 400; ++i) {
            Pair pair;
            for (int k = 0; k < kGroups; ++k)
                pair[k] = GroupVote{true, 4 + k, (64 * l + i % 5 + 8 * k) % ght::kBankWords, i % 3};
            test.lanes[l].push_back(pair);
        }
    return test;
}

// Runs on one word whose field changes every one to three votes, so the newest entry
// often has the vote's word but another field.
Case fields_case(std::mt19937 &random) {
    Case test{"fields of one word", {}, 0.2, {}};
    for (auto &lane : test.lanes)
        while (lane.size() < 600) {
            int word = int(random() % ght::kBankWords), bank = int(random() % kGroupBanks);
            int field = int(random() % 3);
            for (int run = 0; run < 12; ++run) {
                int length = 1 + int(random() % 3);
                for (int i = 0; i < length; ++i) {
                    Pair pair;
                    for (int k = 0; k < kGroups; ++k)
                        pair[k] = GroupVote{true, bank, word, (field + k) % 3};
                    lane.push_back(pair);
                }
                field = (field + 1 + int(random() % 2)) % 3;
            }
        }
    return test;
}

std::vector<Case> replay_cases(const std::string &folder) {
    std::vector<Case> cases;
    if (!std::filesystem::is_directory(folder)) return cases;
    std::vector<std::filesystem::path> files;
    for (const auto &entry : std::filesystem::directory_iterator(folder))
        if (entry.path().extension() == ".txt") files.push_back(entry.path());
    std::sort(files.begin(), files.end());
    for (const auto &path : files) {
        Case test{"replay " + path.filename().string(), {}, 0.0, {}};
        std::ifstream input(path);
        std::string line;
        int lines = 0;
        while (std::getline(input, line)) {
            if (line.rfind("# covers: ", 0) == 0) {
                std::string name = line.substr(10);
                if (!PathModel::event(name)) {
                    std::printf("%s: unknown event '%s'\n", path.c_str(), name.c_str());
                    std::exit(2);
                }
                test.covers.push_back(name);
            }
            if (line.empty() || line[0] == '#') continue;
            std::istringstream fields(line);
            int lane, group, bank, word, field;
            if (!(fields >> lane >> group >> bank >> word >> field) || lane < 0 || lane >= kLanes ||
                group < 0 || group >= kGroups || bank < 0 || bank >= 12 || word < 0 ||
                word >= ght::kBankWords || field < 0 || field >= 3) {
                std::printf("%s: bad line '%s'\n", path.c_str(), line.c_str());
                std::exit(2);
            }
            Pair pair;
            pair[group] = GroupVote{true, bank, word, field};
            test.lanes[lane].push_back(pair);
            ++lines;
        }
        if (lines > 0) cases.push_back(test);
    }
    return cases;
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    // An assertion of the RTL ends the run through the bench, which reports it
    Verilated::fatalOnError(false);
    uint32_t seed = 1;
    int depth = 16;
    std::string votes_folder, only;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument.rfind("--seed=", 0) == 0) seed = uint32_t(std::stoul(argument.substr(7)));
        if (argument.rfind("--depth=", 0) == 0) depth = std::stoi(argument.substr(8));
        if (argument.rfind("--votes=", 0) == 0) votes_folder = argument.substr(8);
        if (argument.rfind("--only=", 0) == 0) only = argument.substr(7);
    }

    std::mt19937 random(seed);
    std::vector<std::pair<std::string, std::vector<Case>>> batches;
    batches.push_back({"generated streams",
                       {random_case(random), tail_merge_case(random), same_word_case(random),
                        saturation_case(), merge_limit_case(), back_to_back_case(random),
                        spacing_case(), one_bank_case(), fields_case(random)}});
    for (Case test : {shoulder_case(), wrap_case(), tie_case(random), early_burst_case()})
        batches.push_back({test.name, {test}});
    std::vector<Case> replays = replay_cases(votes_folder);
    if (replays.empty()) {
        std::printf("no vote files in '%s'\n", votes_folder.c_str());
        return 1;
    }
    batches.push_back({"replays", replays});
    // The search must wait for the idle flags to catch up with the last vote
    for (Case test : replays) {
        test.name = "early " + test.name.substr(7);
        test.early_start = true;
        batches.push_back({test.name, {test}});
    }

    // One case alone, for example --only=queue_full, scanned on its own
    if (!only.empty()) {
        std::vector<std::pair<std::string, std::vector<Case>>> chosen;
        for (const auto &batch : batches)
            for (const Case &test : batch.second)
                if (test.name.find(only) != std::string::npos) chosen.push_back({test.name, {test}});
        batches = chosen;
    }

    Bench bench(seed, depth);
    int failures = bench.reset_failures(), failed_batches = failures != 0, scans = 0;
    for (const auto &batch : batches) {
        int result = bench.run(batch.first, batch.second);
        failures += result;
        failed_batches += result != 0;
        ++scans;
        if (bench.stuck()) {
            std::printf("accumulator stuck, remaining cases skipped\n");
            break;
        }
    }

    // A reset while votes stream in, in the first pass of the search and in its
    // clearing pass, each followed by a case of its own
    struct Cut {
        std::string name;
        int pass;
        uint64_t clocks;
    };
    if (only.empty())
        for (const Cut &cut : {Cut{"reset while voting", -1, 300}, Cut{"reset in search pass 0", 0, 3000},
                               Cut{"reset in the clearing pass", 3, 3000}}) {
            if (bench.stuck()) break;
            int result = bench.interrupt(cut.name, random_case(random), cut.pass, cut.clocks);
            Case next = random_case(random);
            next.name = "after " + cut.name;
            if (!bench.stuck()) result += bench.run(next.name, {next});
            failures += result;
            failed_batches += result != 0;
            ++scans;
        }
    if (!bench.stuck()) {
        int result = bench.check_cleared();
        failures += result;
        failed_batches += result != 0;
    }

    // The ready bits must have held lanes back, or the margin went untested
    std::printf("lane decisions held back by queue_ready %llu, queue_ready bits seen low %llu\n",
                (unsigned long long)bench.held_back(), (unsigned long long)bench.ready_low());
    const PathModel::Coverage &seen = bench.coverage();
    std::printf("clocks with a head waiting before an entry for another bank %llu, regrants by "
                "another bank %llu, three grants in a cluster %llu, merges refused for the bank "
                "%llu, full queues %llu\n",
                (unsigned long long)seen.head_blocks_other, (unsigned long long)seen.regrant_other,
                (unsigned long long)seen.three_grants, (unsigned long long)seen.merge_bank_refused,
                (unsigned long long)seen.full_fill);
    if (!only.empty()) {
        std::printf("coverage not checked for a single case\n");
    } else if (bench.held_back() == 0 || bench.ready_low() == 0) {
        std::printf("  FAIL [coverage] no lane was held back by its queue_ready copy\n");
        ++failures;
    }
    std::printf("seed %u: %d scans, %d failed, scan %llu clocks, clear after reset %llu clocks\n", seed,
                scans + 1, failed_batches, (unsigned long long)bench.last_scan_clocks(),
                (unsigned long long)bench.clear_clocks());
    return failures ? 1 : 0;
}
