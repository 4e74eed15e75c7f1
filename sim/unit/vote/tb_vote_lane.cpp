// Vote lane testbench, every vote compared in order with ght::pair_votes
#include "Vght_vote_lane.h"
#include "verilated.h"

#include "ght/model.hpp"

#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

namespace {

struct VoteSet {
    unsigned valid;
    unsigned bank[3];
    unsigned word[3];
    unsigned field[3];
    uint64_t taken;  // clock in which the lane took the pair's edge
};

struct Scenario {
    std::string name;
    std::vector<ght::TablePoint> points;
    std::vector<ght::Edge> edges;
    double stall_rate;     // chance that a pair with three votes finds a cluster not ready
    double edge_gap_rate;
    int blocked_run = 0;   // clocks for which one cluster of each group stays not ready
};

constexpr int kClusters = 4;
constexpr int kStages = 13;  // s1 to s12 and s6b, between the walker and the result register
constexpr uint64_t kAllReady = (uint64_t(1) << (3 * kClusters)) - 1;

std::mt19937 rng(12345);
std::mt19937_64 ready_rng(12345);
Vght_vote_lane *lane;
uint64_t cycle = 0;
int errors = 0;

int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }
bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }

// 12 bits, each set with chance p in steps of 1/256
uint64_t random_bits(double p) {
    unsigned threshold = unsigned(p * 256.0 + 0.5);
    uint64_t mask = 0, bits = 0;
    for (int i = 0; i < 3 * kClusters; ++i) {
        if (i % 8 == 0) bits = ready_rng();
        if ((bits & 0xFF) < threshold) mask |= uint64_t(1) << i;
        bits >>= 8;
    }
    return mask;
}

unsigned cluster_of(unsigned bank) { return bank / 3; }

bool cluster_bit(uint64_t bits, int group, unsigned cluster) {
    return cluster < kClusters && ((bits >> (kClusters * group + int(cluster))) & 1u);
}

bool bank_bit(uint64_t bits, int group, unsigned bank) {
    return bank < 12 && cluster_bit(bits, group, cluster_of(bank));
}

// The lane's copy of queue_ready in this clock and in the clock before, as the
// specification has it: a register of queue_ready that resets high
uint64_t copy_now = kAllReady, copy_before = kAllReady;

void fail(const std::string &message) {
    if (errors < 20) std::printf("cycle %llu: %s\n", (unsigned long long)cycle, message.c_str());
    ++errors;
}

// edge_ready may fall only in the clock after a take. The rule is checked in every
// clock out of reset, table loads included.
bool rule_armed = false, ready_before = false, taken_before = false;
uint64_t ready_kept_clocks = 0, ready_kept_stalled = 0, ready_falls = 0;

bool lane_held = false;  // the next pair was held back by the copy in the clock before

// Pair flow
// We move every pair through the walker, the twelve stages, the held set, the spare
// and the output register with the lane's one stage enable, so that a pair without
// votes, which never shows at the outputs, still counts against lane_idle. The
// clusters come from the reference banks, never from the lane.
struct Pair {
    unsigned valid = 0;
    unsigned cluster[3] = {};
};

struct PairFlow {
    bool next_valid = false;
    bool active = false;
    size_t index = 0;
    std::vector<Pair> next_pairs, walk_pairs;
    std::array<bool, kStages> stage_valid{};
    std::array<Pair, kStages> stage{};
    Pair result, held, spare;
    bool spare_valid = false;
    unsigned sent = 0;
    uint64_t copy = kAllReady;
    bool idle = true;

    bool holds_anything() const {
        bool busy = next_valid || active || result.valid || held.valid || spare_valid || sent;
        for (bool valid : stage_valid) busy = busy || valid;
        return busy;
    }

    void step(bool rst, bool edge_valid, const std::vector<Pair> &pairs, uint64_t queue_ready,
              size_t count) {
        bool send = true;
        for (int k = 0; k < 3; ++k)
            if (((held.valid >> k) & 1) && !cluster_bit(copy, k, held.cluster[k])) send = false;
        bool held_free = !held.valid || send;
        bool advance = !spare_valid;
        bool take = edge_valid && !next_valid;
        bool last_point = index + 1 == count;
        bool take_next = next_valid && (!active || (advance && last_point));

        idle = rst || (!holds_anything() && !take);
        copy = rst ? kAllReady : queue_ready;
        sent = !rst && send ? held.valid : 0;

        if (rst) {
            held.valid = 0;
            spare_valid = false;
        } else if (held_free) {
            if (spare_valid) {
                held = spare;
                spare_valid = false;
            } else {
                held = result;
            }
        } else if (result.valid && advance) {
            spare = result;
            spare_valid = true;
        }

        if (advance) {
            result = stage_valid[kStages - 1] ? stage[kStages - 1] : Pair{};
            for (int i = kStages - 1; i > 0; --i) {
                stage_valid[i] = stage_valid[i - 1];
                stage[i] = stage[i - 1];
            }
            stage_valid[0] = active;
            stage[0] = active && index < walk_pairs.size() ? walk_pairs[index] : Pair{};
        }
        if (rst) {
            result = Pair{};
            stage_valid.fill(false);
        }

        if (take_next) {
            walk_pairs = next_pairs;
            index = 0;
        } else if (active && advance) {
            ++index;
        }
        if (rst)
            active = false;
        else if (take_next)
            active = count != 0;
        else if (active && advance && last_point)
            active = false;

        if (rst) {
            next_valid = false;
        } else if (take) {
            next_valid = true;
            next_pairs = pairs;
        } else if (take_next) {
            next_valid = false;
        }
    }
};

PairFlow flow;
std::vector<Pair> taken_pairs;  // pairs of the edge taken in this clock, one per point
size_t table_count = 0;
uint64_t idle_clocks = 0, idle_takes = 0, idle_rises = 0, pairs_without_vote = 0;

void tick() {
    lane->eval();
    bool ready = lane->edge_ready;
    if (lane->lane_idle && lane->edge_valid && ready) ++idle_takes;
    bool idle_before = lane->lane_idle;
    flow.step(lane->rst, lane->edge_valid, taken_pairs, lane->queue_ready, table_count);
    taken_pairs.clear();
    if (rule_armed && !lane->rst && ready_before && !taken_before) {
        if (!ready) fail("edge_ready fell without a take in the clock before");
        ++ready_kept_clocks;
        if (lane_held) ++ready_kept_stalled;
    }
    if (rule_armed && ready_before && taken_before && !ready) ++ready_falls;
    rule_armed = !lane->rst;
    ready_before = ready;
    taken_before = lane->edge_valid && ready;
    copy_before = copy_now;
    copy_now = lane->rst ? kAllReady : lane->queue_ready;

    lane->clk = 1;
    lane->eval();
    lane->clk = 0;
    lane->eval();
    ++cycle;

    // The new clock's registers against the pair flow
    if (bool(lane->lane_idle) != flow.idle)
        fail(std::string("lane_idle ") + (flow.idle ? "low" : "high") + ", the pair flow has it " +
             (flow.idle ? "high" : "low"));
    if (bool(lane->edge_ready) == flow.next_valid)
        fail("edge_ready " + std::to_string(lane->edge_ready) + " against the pair flow");
    if (unsigned(lane->vote_valid) != flow.sent)
        fail("vote_valid " + std::to_string(lane->vote_valid) + ", the pair flow sends " +
             std::to_string(flow.sent));
    if (lane->lane_idle) ++idle_clocks;
    if (lane->lane_idle && !idle_before) ++idle_rises;
}

VoteSet read_outputs() {
    VoteSet set{};
    set.valid = lane->vote_valid;
    for (int k = 0; k < 3; ++k) {
        set.bank[k] = (lane->vote_bank >> (4 * k)) & 0xF;
        set.word[k] = unsigned((lane->vote_word >> (11 * k)) & 0x7FF);
        set.field[k] = (lane->vote_field >> (2 * k)) & 0x3;
    }
    return set;
}

bool same(const VoteSet &a, const VoteSet &b) {
    if (a.valid != b.valid) return false;
    for (int k = 0; k < 3; ++k)
        if ((a.valid >> k) & 1)
            if (a.bank[k] != b.bank[k] || a.word[k] != b.word[k] || a.field[k] != b.field[k])
                return false;
    return true;
}

std::string describe(const VoteSet &set) {
    std::ostringstream text;
    text << "valid " << set.valid;
    for (int k = 0; k < 3; ++k)
        if ((set.valid >> k) & 1)
            text << " [" << k << ": bank " << set.bank[k] << " word " << set.word[k] << " field "
                 << set.field[k] << "]";
    return text.str();
}

// Coverage over the whole run
std::set<int> phi_seen;
uint64_t pairs_total = 0, pairs_wrapped = 0, votes_inside = 0, votes_outside = 0;
uint64_t stall_cycles = 0, sent_past_outside = 0, sent_past_other_cluster = 0;

void expect_edge(const ght::Edge &edge, const std::vector<ght::TablePoint> &points,
                 std::deque<VoteSet> &expected) {
    for (const ght::TablePoint &point : points) {
        std::array<ght::Vote, 3> votes;
        std::array<bool, 3> valid;
        ght::pair_votes(edge, point, votes, valid);

        ++pairs_total;
        if (edge.angle < point.angle) ++pairs_wrapped;
        phi_seen.insert((int(edge.angle) - int(point.angle) + 480) % 480);

        VoteSet set{};
        set.taken = cycle;
        for (int k = 0; k < 3; ++k) {
            if (!valid[k]) {
                ++votes_outside;
                continue;
            }
            ++votes_inside;
            set.valid |= 1u << k;
            set.bank[k] = unsigned(ght::vote_bank(votes[k]) - 12 * k);
            set.word[k] = unsigned(ght::vote_word(votes[k]));
            set.field[k] = unsigned(ght::vote_field(votes[k]));
        }
        Pair pair;
        pair.valid = set.valid;
        for (int k = 0; k < 3; ++k) pair.cluster[k] = cluster_of(set.bank[k]);
        taken_pairs.push_back(pair);
        if (set.valid) expected.push_back(set);
        else ++pairs_without_vote;
    }
}

void load_table(const std::vector<ght::TablePoint> &points) {
    lane->tbl_count = 0;
    table_count = 0;
    for (size_t i = 0; i < points.size(); ++i) {
        const ght::TablePoint &point = points[i];
        uint64_t word = uint64_t(point.angle) | (uint64_t(point.dx & 0xFFF) << 9) |
                        (uint64_t(point.dy & 0xFFF) << 21);
        lane->tbl_we = 1;
        lane->tbl_addr = unsigned(i);
        lane->tbl_data = word;
        tick();
    }
    lane->tbl_we = 0;
    lane->tbl_count = unsigned(points.size());
    table_count = points.size();
    tick();
}

void run(const Scenario &scenario) {
    load_table(scenario.points);

    std::deque<VoteSet> expected;
    size_t next_edge = 0;
    uint64_t start = cycle, idle_since = cycle;
    uint64_t sets_before = 0;
    double cluster_low = 1.0 - std::cbrt(1.0 - scenario.stall_rate);
    uint64_t ready = kAllReady, blocked = 0;

    // A pair that its copy allows leaves at the latest after the rest of the current
    // edge, its own walk and the pipeline, since nothing ahead of it can stall the lane
    uint64_t waiting = 0, wait_limit = 2 * scenario.points.size() + 40;

    while (true) {
        // Inputs for this clock
        bool offer = next_edge < scenario.edges.size() && !chance(scenario.edge_gap_rate);
        if (offer) {
            const ght::Edge &edge = scenario.edges[next_edge];
            lane->edge_valid = 1;
            lane->edge_x = edge.x;
            lane->edge_y = edge.y;
            lane->edge_angle = edge.angle;
        } else {
            lane->edge_valid = 0;
            lane->edge_x = unsigned(uniform(0, 1023));
            lane->edge_y = unsigned(uniform(0, 511));
            lane->edge_angle = unsigned(uniform(0, 511));
        }
        uint64_t change = ready_rng() & kAllReady;
        ready = (ready & ~change) | (change & ~random_bits(cluster_low) & kAllReady);
        if (scenario.blocked_run && (cycle - start) % scenario.blocked_run == 0) {
            blocked = 0;
            for (int k = 0; k < 3; ++k)
                blocked |= uint64_t(1) << (kClusters * k + uniform(0, kClusters - 1));
        }
        lane->queue_ready = ready & ~blocked;
        lane->eval();

        // The pair sent in this clock was decided with the copy of the clock before
        VoteSet now = read_outputs();
        if (now.valid) {
            bool past_outside = false, past_other = false;
            for (int k = 0; k < 3; ++k) {
                bool copy = bank_bit(copy_before, k, now.bank[k]);
                if ((now.valid >> k) & 1) {
                    if (!copy)
                        fail("sent " + describe(now) + " while the copy for group " +
                             std::to_string(k) + " cluster " + std::to_string(cluster_of(now.bank[k])) +
                             " was low");
                    for (unsigned c = 0; c < kClusters; ++c)
                        if (c != cluster_of(now.bank[k]) && !cluster_bit(copy_before, k, c))
                            past_other = true;
                } else if (!copy) {
                    past_outside = true;
                }
            }
            sent_past_outside += past_outside;
            sent_past_other_cluster += past_other;
            if (expected.empty()) {
                fail("unexpected votes " + describe(now));
            } else {
                if (!same(now, expected.front()))
                    fail("pair " + std::to_string(sets_before) + " got " + describe(now) +
                         ", expected " + describe(expected.front()));
                expected.pop_front();
            }
            ++sets_before;
        }

        lane_held = false;
        if (now.valid || expected.empty()) {
            waiting = 0;
        } else {
            const VoteSet &next = expected.front();
            bool allowed = true;
            for (int k = 0; k < 3; ++k)
                if (((next.valid >> k) & 1) && !bank_bit(copy_before, k, next.bank[k])) allowed = false;
            lane_held = !allowed;
            if (lane_held) ++stall_cycles;
            waiting = allowed && next.taken + 1 < cycle ? waiting + 1 : 0;
            if (waiting > wait_limit) {
                fail("pair " + std::to_string(sets_before) + " not sent for " +
                     std::to_string(waiting) + " clocks in which its copy allowed it");
                waiting = 0;
            }
        }

        // A high lane_idle means an empty lane in this very clock
        bool idle = lane->lane_idle;
        if (idle && now.valid) fail("lane_idle high while the output register sends " + describe(now));
        if (idle && !expected.empty()) fail("lane_idle with votes still due");
        if (idle && !lane->edge_ready) fail("lane_idle high with an edge in reserve");
        if (idle && taken_before) fail("lane_idle high in the clock after a take");

        bool taken = offer && lane->edge_ready;
        if (taken) {
            expect_edge(scenario.edges[next_edge], scenario.points, expected);
            ++next_edge;
        }

        tick();

        if (!idle || taken) idle_since = cycle;
        if (next_edge == scenario.edges.size() && idle && cycle - idle_since > 4) break;
        if (cycle - start > 20000000) {
            fail("time-out in " + scenario.name);
            break;
        }
        if (errors > 50) break;
    }

    if (!expected.empty())
        fail(scenario.name + ": lane idle with " + std::to_string(expected.size()) +
             " vote sets missing");
    std::printf("%-12s %4zu points %5zu edges %8llu clocks %8llu vote sets\n", scenario.name.c_str(),
                scenario.points.size(), scenario.edges.size(),
                (unsigned long long)(cycle - start), (unsigned long long)sets_before);
}

ght::TablePoint random_point() {
    return ght::TablePoint{uint16_t(uniform(0, 479)), int16_t(uniform(-2048, 2047)),
                           int16_t(uniform(-2048, 2047))};
}

ght::Edge random_edge() {
    return ght::Edge{uint16_t(uniform(0, 639)), uint16_t(uniform(0, 479)), uint16_t(uniform(0, 479))};
}

// ROM contents against the formula, ties away from zero
int check_rom(const std::string &path) {
    std::ifstream file(path);
    if (!file) {
        std::printf("cannot open %s\n", path.c_str());
        return 1;
    }
    std::string line;
    int n = 0, bad = 0;
    while (std::getline(file, line)) {
        if (line.rfind("//", 0) == 0 || line.empty()) continue;
        int code = int(std::stoul(line.substr(0, line.find_first_of(" /")), nullptr, 16));
        if (code >= 0x8000) code -= 0x10000;
        long double value = 16384.0L * std::cos(2.0L * 3.14159265358979323846264338327950288L * n / 480);
        if (code != int(std::llround(value))) ++bad;
        ++n;
    }
    if (n != 480 || bad) {
        std::printf("FAIL: cosine ROM has %d entries, %d wrong\n", n, bad);
        return 1;
    }
    return 0;
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::printf("usage: %s cosine-rom-file [seed]\n", argv[0]);
        return 2;
    }
    if (argc > 2) {
        rng.seed(unsigned(std::stoul(argv[2])));
        ready_rng.seed(std::stoul(argv[2]));
    }
    if (check_rom(argv[1])) return 1;

    lane = new Vght_vote_lane;
    lane->clk = 0;
    lane->rst = 1;
    lane->queue_ready = kAllReady;
    lane->eval();
    for (int i = 0; i < 4; ++i) tick();
    lane->rst = 0;

    std::vector<Scenario> scenarios;

    // Full table with points at both ends of the offset range, every edge angle
    {
        Scenario s{"angles", {}, {}, 0.3, 0.2};
        for (int i = 0; i < 384; ++i) s.points.push_back(random_point());
        s.points[0] = {0, -2048, -2048};
        s.points[1] = {479, 2047, 2047};
        s.points[382] = {240, 2047, -2048};
        s.points[383] = {479, -2048, 2047};
        for (int a = 0; a < 480; ++a) {
            ght::Edge edge = random_edge();
            edge.angle = uint16_t(a);
            s.edges.push_back(edge);
        }
        scenarios.push_back(s);
    }

    // Edges on the frame border, where many votes fall outside
    {
        Scenario s{"border", {}, {}, 0.5, 0.0};
        for (int i = 0; i < 200; ++i) s.points.push_back(random_point());
        for (int i = 0; i < 300; ++i) {
            ght::Edge edge = random_edge();
            switch (i % 4) {
            case 0: edge.x = uint16_t(uniform(0, 3)); break;
            case 1: edge.x = uint16_t(uniform(636, 639)); break;
            case 2: edge.y = uint16_t(uniform(0, 3)); break;
            default: edge.y = uint16_t(uniform(476, 479)); break;
            }
            s.edges.push_back(edge);
        }
        scenarios.push_back(s);
    }

    // Short tables, the walker turns round every clock or two
    for (int count : {1, 2, 3}) {
        Scenario s{"short" + std::to_string(count), {}, {}, 0.2, 0.1};
        for (int i = 0; i < count; ++i) s.points.push_back(random_point());
        for (int i = 0; i < 400; ++i) s.edges.push_back(random_edge());
        scenarios.push_back(s);
    }

    // Sparse edges, so that a single pair is alone in the pipeline
    {
        Scenario s{"sparse", {{uint16_t(uniform(0, 479)), 40, -40}}, {}, 0.1, 0.95};
        for (int i = 0; i < 100; ++i) {
            ght::Edge edge = random_edge();
            edge.x = uint16_t(uniform(20, 619));
            edge.y = uint16_t(uniform(20, 459));
            s.edges.push_back(edge);
        }
        scenarios.push_back(s);
    }

    // Empty table, edges are taken and give nothing
    {
        Scenario s{"empty", {}, {}, 0.2, 0.1};
        for (int i = 0; i < 50; ++i) s.edges.push_back(random_edge());
        scenarios.push_back(s);
    }

    // Small offsets, no stalls, for the rate
    {
        Scenario s{"rate", {}, {}, 0.0, 0.0};
        for (int i = 0; i < 384; ++i)
            s.points.push_back({uint16_t(uniform(0, 479)), int16_t(uniform(-400, 400)),
                                int16_t(uniform(-400, 400))});
        for (int i = 0; i < 40; ++i) {
            ght::Edge edge = random_edge();
            edge.x = uint16_t(uniform(100, 539));
            edge.y = uint16_t(uniform(100, 379));
            s.edges.push_back(edge);
        }
        scenarios.push_back(s);
    }

    // Long stalls
    {
        Scenario s{"stalls", {}, {}, 0.9, 0.5};
        for (int i = 0; i < 64; ++i) s.points.push_back(random_point());
        for (int i = 0; i < 60; ++i) s.edges.push_back(random_edge());
        scenarios.push_back(s);
    }

    // One cluster of each group not ready for 300 clocks at a time, with edges on the
    // border, so that many pairs have votes outside the frame whose clusters are blocked
    {
        Scenario s{"blocked", {}, {}, 0.05, 0.1, 300};
        for (int i = 0; i < 3; ++i) s.points.push_back(random_point());
        for (int i = 0; i < 300; ++i) {
            ght::Edge edge = random_edge();
            if (i % 2) edge.x = uint16_t(uniform(0, 3));
            else edge.y = uint16_t(uniform(476, 479));
            s.edges.push_back(edge);
        }
        scenarios.push_back(s);
    }

    for (const Scenario &scenario : scenarios) {
        if (errors) break;
        run(scenario);
    }

    std::printf("pairs %llu, wrapped %llu, phi values %zu of 480, votes inside %llu, outside %llu, "
                "held clocks %llu, sent past a low bit outside the frame %llu\n",
                (unsigned long long)pairs_total, (unsigned long long)pairs_wrapped, phi_seen.size(),
                (unsigned long long)votes_inside, (unsigned long long)votes_outside,
                (unsigned long long)stall_cycles, (unsigned long long)sent_past_outside);
    std::printf("edge_ready kept without a take %llu clocks, %llu of them with the lane held, "
                "fell after a take %llu times\n",
                (unsigned long long)ready_kept_clocks, (unsigned long long)ready_kept_stalled,
                (unsigned long long)ready_falls);
    std::printf("sent past a low bit of another cluster %llu, lane_idle high %llu clocks, "
                "rose %llu times, takes by an idle lane %llu, pairs without a vote %llu\n",
                (unsigned long long)sent_past_other_cluster, (unsigned long long)idle_clocks,
                (unsigned long long)idle_rises, (unsigned long long)idle_takes,
                (unsigned long long)pairs_without_vote);
    if (phi_seen.size() != 480) fail("not every phi was voted");
    if (!pairs_wrapped || !votes_outside || !stall_cycles || !ready_kept_stalled || !ready_falls ||
        !sent_past_outside || !sent_past_other_cluster || !idle_rises || !idle_takes)
        fail("coverage incomplete");

    lane->final();
    delete lane;
    std::printf("%s: %d errors\n", errors ? "FAIL" : "PASS", errors);
    return errors ? 1 : 0;
}
