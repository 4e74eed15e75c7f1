// Unit testbench of ght_accumulator against the model's accumulator and peak search
#include "Vght_accumulator.h"
#include "ght/model.hpp"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

namespace {

constexpr int kLanes = 8;
constexpr int kGroups = 3;
constexpr int kGroupWords = 3 * ght::kBankWords;
constexpr uint64_t kIdleTimeout = 200000;
constexpr uint64_t kScanTimeout = 4 * 6144 + 1000;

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
    double gap = 0.0;  // chance that a lane presents nothing in a clock
    std::vector<ght::Peak> expected;  // optional, checked on top of the model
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

ght::Vote cell_of(int group, int bank, int word, int field) {
    ght::Vote vote;
    vote.scale = uint8_t(group);
    vote.xc = uint8_t(4 * (word % 16) + bank % 4);
    vote.yc = uint8_t(3 * ((word / 16) % 16) + bank / 4);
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

class Bench {
  public:
    explicit Bench(uint32_t seed) : random_(seed) {
        dut_.clk = 0;
        dut_.rst = 1;
        dut_.scan_start = 0;
        clear_inputs();
        for (int i = 0; i < 5; ++i) tick();
        dut_.rst = 0;
        tick();
    }

    // Returns the number of failed checks
    int run(const Case &test) {
        failures_ = 0;
        ght::Accumulator reference;
        uint64_t votes = 0;
        for (const auto &lane : test.lanes)
            for (const Pair &pair : lane)
                for (int k = 0; k < kGroups; ++k)
                    if (pair[k].valid) {
                        ght::Vote vote = cell_of(k, pair[k].bank, pair[k].word, pair[k].field);
                        if (vote_of(vote).bank != pair[k].bank || vote_of(vote).word != pair[k].word)
                            fail("harness", "bank mapping round trip");
                        reference.add(vote);
                        ++votes;
                    }

        uint64_t start = cycle_;
        stream(test);
        uint64_t streamed = cycle_ - start;
        if (!wait_idle()) return finish(test, votes, streamed);

        // (a) and (b): one real scan, every word of pass 0 against the reference
        ScanResult scan = run_scan();
        check_contents(scan, reference);
        std::array<ght::Peak, 4> expected = ght::peak_search(reference);
        for (int n = 0; n < 4; ++n)
            if (!(scan.peaks[n] == expected[n]))
                fail("a peaks", "peak " + std::to_string(n) + " is " + peak_text(scan.peaks[n]) +
                                    ", model " + peak_text(expected[n]));
        for (size_t n = 0; n < test.expected.size(); ++n)
            if (!(expected[n] == test.expected[n]))
                fail("a peaks", "model peak " + std::to_string(n) + " is " + peak_text(expected[n]) +
                                    ", case wants " + peak_text(test.expected[n]));

        // (c): a second scan finds every cell zero and no peak
        ScanResult after = run_scan();
        check_zero(after);
        for (int n = 0; n < 4; ++n)
            if (after.peaks[n].valid)
                fail("c clear", "peak " + std::to_string(n) + " after the clear is " +
                                    peak_text(after.peaks[n]));
        last_scan_clocks_ = scan.clocks;
        return finish(test, votes, streamed);
    }

    uint64_t last_scan_clocks() const { return last_scan_clocks_; }
    bool stuck() const { return stuck_; }

  private:
    struct ScanResult {
        bool complete = false;
        uint64_t clocks = 0;
        std::array<ght::Peak, 4> peaks{};
        std::array<std::vector<uint64_t>, 4> words;  // per pass, 36 banks x 2048
        std::array<std::vector<int>, 4> seen;
    };

    void clear_inputs() {
        dut_.vote_valid = 0;
        std::fill(std::begin(dut_.vote_bank.m_storage), std::end(dut_.vote_bank.m_storage), 0);
        std::fill(std::begin(dut_.vote_word.m_storage), std::end(dut_.vote_word.m_storage), 0);
        dut_.vote_field = 0;
    }

    void tick() {
        dut_.clk = 0;
        dut_.eval();
        dut_.clk = 1;
        dut_.eval();
        ++cycle_;

        // acc_idle now shows the clock after a vote was taken, which still held it
        if (vote_taken_ && taken_cycle_ + 1 == cycle_ && dut_.acc_idle)
            fail("idle", "acc_idle high in the clock after a vote was taken, cycle " +
                             std::to_string(cycle_));
    }

    void fail(const std::string &check, const std::string &text) {
        if (failures_ < 10) std::printf("  FAIL [%s] %s\n", check.c_str(), text.c_str());
        ++failures_;
    }

    int finish(const Case &test, uint64_t votes, uint64_t streamed) {
        std::printf("%-24s %s  votes %llu  stream clocks %llu\n", test.name.c_str(),
                    failures_ ? "FAILED" : "passed", (unsigned long long)votes,
                    (unsigned long long)streamed);
        return failures_;
    }

    void stream(const Case &test) {
        std::array<size_t, kLanes> next{};
        std::bernoulli_distribution gap(test.gap);
        uint64_t last_taken = cycle_;
        for (;;) {
            // A path that stops taking votes is a failure, not a hang
            if (cycle_ - last_taken > kIdleTimeout) {
                fail("stream", "no vote taken for " + std::to_string(kIdleTimeout) + " clocks");
                stuck_ = true;
                break;
            }
            bool pending = false;
            std::array<bool, kLanes> present{}, carries{};
            clear_inputs();
            for (int l = 0; l < kLanes; ++l) {
                if (next[l] >= test.lanes[l].size()) continue;
                pending = true;
                if (test.gap > 0 && gap(random_)) continue;
                const Pair &pair = test.lanes[l][next[l]];
                present[l] = true;
                for (int k = 0; k < kGroups; ++k) {
                    carries[l] = carries[l] || pair[k].valid;
                    int element = 3 * l + k;
                    put_bits(dut_.vote_valid, element, 1, pair[k].valid);
                    put_bits(dut_.vote_bank, 4 * element, 4, uint32_t(pair[k].bank));
                    put_bits(dut_.vote_word, 11 * element, 11, uint32_t(pair[k].word));
                    put_bits(dut_.vote_field, 2 * element, 2, uint32_t(pair[k].field));
                }
            }
            if (!pending) break;
            dut_.clk = 0;
            dut_.eval();
            uint32_t ready = dut_.vote_ready;
            tick();
            for (int l = 0; l < kLanes; ++l)
                if (present[l] && ((ready >> l) & 1u)) {
                    ++next[l];
                    last_taken = cycle_;
                    if (carries[l]) {
                        vote_taken_ = true;
                        taken_cycle_ = cycle_;
                    }
                }
        }
        clear_inputs();
    }

    bool wait_idle() {
        // Registered acc_idle may still show the previous clock.
        tick();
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
        dut_.scan_start = 1;
        tick();
        dut_.scan_start = 0;
        uint64_t start = cycle_;
        while (cycle_ - start < kScanTimeout) {
            dut_.clk = 0;
            dut_.eval();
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
    uint64_t cycle_ = 0;
    uint64_t last_scan_clocks_ = 0;
    int failures_ = 0;
    bool stuck_ = false;
    bool vote_taken_ = false;
    uint64_t taken_cycle_ = 0;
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
    uint32_t seed = 1;
    std::string votes_folder;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument.rfind("--seed=", 0) == 0) seed = uint32_t(std::stoul(argument.substr(7)));
        if (argument.rfind("--votes=", 0) == 0) votes_folder = argument.substr(8);
    }

    std::mt19937 random(seed);
    std::vector<Case> cases;
    cases.push_back(random_case(random));
    cases.push_back(tail_merge_case(random));
    cases.push_back(same_word_case(random));
    cases.push_back(saturation_case());
    cases.push_back(merge_limit_case());
    cases.push_back(back_to_back_case(random));
    cases.push_back(spacing_case());
    cases.push_back(shoulder_case());
    cases.push_back(wrap_case());
    cases.push_back(tie_case(random));
    std::vector<Case> replays = replay_cases(votes_folder);
    if (replays.empty()) {
        std::printf("no vote files in '%s'\n", votes_folder.c_str());
        return 1;
    }
    cases.insert(cases.end(), replays.begin(), replays.end());

    Bench bench(seed);
    int failures = 0, failed_cases = 0;
    for (const Case &test : cases) {
        int result = bench.run(test);
        failures += result;
        failed_cases += result != 0;
        if (bench.stuck()) {
            std::printf("accumulator stuck, remaining cases skipped\n");
            break;
        }
    }
    std::printf("seed %u: %zu cases, %d failed, scan %llu clocks\n", seed, cases.size(),
                failed_cases, (unsigned long long)bench.last_scan_clocks());
    return failures ? 1 : 0;
}
