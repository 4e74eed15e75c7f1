// Unit testbench of ght_refine against ght::refine, with an SRAM port model and the table broadcast
#include "Vght_refine.h"
#include "ght/model.hpp"
#include "ght/scene.hpp"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <optional>
#include <random>
#include <string>
#include <type_traits>
#include <vector>

namespace {

constexpr uint32_t kSramWords = 1u << 19;
constexpr uint64_t kWordMask = (uint64_t(1) << 36) - 1;
constexpr uint32_t kEdgeMapBase[2] = {0x34000, 0x47000};
constexpr uint32_t kBitMapBase[2] = {0x5A000, 0x5E800};
constexpr uint32_t kEdgeMapWords = 76800;
constexpr uint32_t kBitMapWords = 17600;
constexpr uint32_t kColumnMap = 0x21C0;
constexpr uint64_t kReadTimeout = 4096;
constexpr uint64_t kTimeoutSlack = 64;
constexpr uint64_t kCaseLimit = 1000000;

// Packed array ports: element n of the given width, from bit 0
template <typename T>
bool port_bit(const T &port, int bit) {
    if constexpr (std::is_integral_v<T>) return (uint64_t(port) >> bit) & 1;
    else return (port[bit / 32] >> (bit % 32)) & 1;
}

template <typename T>
uint64_t get_element(const T &port, int n, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) value |= uint64_t(port_bit(port, n * width + i)) << i;
    return value;
}

template <typename T>
void set_element(T &port, int n, int width, uint64_t value) {
    for (int i = 0; i < width; ++i) {
        int bit = n * width + i;
        uint64_t one = (value >> i) & 1;
        if constexpr (std::is_integral_v<T>) port = T((uint64_t(port) & ~(uint64_t(1) << bit)) | (one << bit));
        else port[bit / 32] = (port[bit / 32] & ~(1u << (bit % 32))) | (uint32_t(one) << (bit % 32));
    }
}

struct Frame {
    ght::FrontEnd frontend;
    std::array<ght::Peak, 4> peaks;
};

enum class Trouble { kNone, kDropOne, kStop, kSlow, kReset };

struct Case {
    std::string name;
    std::shared_ptr<const Frame> frame;
    std::shared_ptr<const ght::RTable> table;
    std::array<ght::Peak, 4> peaks;
    int threshold = 130;
    Trouble trouble = Trouble::kNone;
    uint64_t trouble_at = 0;  // read index, or clock after start for a reset
    double ready_rate = 0.85;
    int latency_min = 2;
    int latency_max = 30;
    double long_latency_rate = 0.002;  // chance of a 300-clock response
    bool no_reads = false;
    bool reset_before = false;  // memory reset ahead of the case, then the frame is stored again
};

struct Expected {
    std::array<ght::Pose, 4> poses;
    uint32_t words = 0;
};

Expected expect(const Case &test) {
    ght::FrameConfig config;
    config.width = test.frame->frontend.width;
    config.height = test.frame->frontend.height;
    config.detect_threshold = test.threshold;
    Expected expected;
    ght::RefineStats stats;
    expected.poses = ght::refine(test.peaks, test.frame->frontend, *test.table, config, ght::RefineSettings(), &stats);
    expected.words = stats.words();
    return expected;
}

// Pose fields as the unit reports them
struct Reported {
    bool found = false;
    int32_t x = 0, y = 0;
    uint16_t rotation = 0, scale = 0, score = 0;
    bool operator==(const Reported &) const = default;
};

Reported reported(const ght::Pose &pose) {
    if (!pose.valid) return {};
    return {pose.found, pose.x, pose.y, pose.rotation, pose.scale, pose.score};
}

std::string text(const Reported &pose) {
    char buffer[160];
    std::snprintf(buffer, sizeof buffer, "found %d x %d y %d rotation %u scale %u score %u", pose.found, pose.x,
                  pose.y, pose.rotation, pose.scale, pose.score);
    return buffer;
}

class Bench {
public:
    explicit Bench(uint32_t seed) : rng_(seed), sram_(kSramWords) {
        for (uint64_t &word : sram_) word = junk();
        top_ = new Vght_refine;
        top_->clk = 0;
        top_->rst = 1;
        idle_inputs();
        top_->eval();
        for (int i = 0; i < 8; ++i) tick();
        top_->rst = 0;
        top_->eval();
        for (int i = 0; i < 4; ++i) step();
    }

    ~Bench() {
        top_->final();
        delete top_;
    }

    int failures = 0;
    bool stuck = false;

    // Runs the cases in order. Case n + 1 is stored and its table loaded while case n
    // refines when their parities differ, as the next frame is while this one refines.
    void run(std::vector<Case> &cases) {
        std::vector<int> parity(cases.size());
        std::bernoulli_distribution repeat(0.2);
        for (size_t n = 0; n < cases.size(); ++n)
            parity[n] = n == 0 ? 0 : repeat(rng_) ? parity[n - 1] : 1 - parity[n - 1];

        prepare(cases[0], parity[0]);
        for (size_t n = 0; n < cases.size() && !stuck; ++n) {
            const Case *next = n + 1 < cases.size() ? &cases[n + 1] : nullptr;
            bool overlap = next && parity[n + 1] != parity[n];
            finish_load();
            if (cases[n].reset_before) {
                reset_unit();
                prepare(cases[n], parity[n]);
                finish_load();
            }
            run_case(cases[n], parity[n], overlap ? next : nullptr, overlap ? parity[n + 1] : 0);
            if (cases[n].trouble == Trouble::kReset && !stuck) {
                // the frame that was cut by the reset is stored and refined again
                Case again = cases[n];
                again.name += " after reset";
                again.trouble = Trouble::kNone;
                prepare(again, parity[n]);
                finish_load();
                run_case(again, parity[n], overlap ? next : nullptr, overlap ? parity[n + 1] : 0);
            }
            if (next && !overlap) prepare(*next, parity[n + 1]);
        }
    }

private:
    struct Read {
        uint64_t due;
        uint32_t address;
        bool drop;
    };

    struct Load {
        int parity = 0;
        std::vector<uint64_t> words;
        size_t next = 0;
        int done_delay = 0;
    };

    Vght_refine *top_;
    std::mt19937_64 rng_;
    std::vector<uint64_t> sram_;
    uint64_t cycle_ = 0;

    // SRAM port
    std::deque<Read> reads_;
    uint64_t last_due_ = 0;
    bool stalled_ = false;
    uint32_t stalled_address_ = 0;
    std::deque<uint64_t> recent_;
    int ready_low_ = 0;
    const Case *timing_ = nullptr;

    // Table broadcast
    std::optional<Load> load_;
    int count_held_ = -1;

    // Case in progress
    const Case *case_ = nullptr;
    int parity_ = 0;
    bool running_ = false;
    bool finished_ = false;
    uint64_t start_cycle_ = 0, done_cycle_ = 0;
    uint64_t transfers_ = 0, dropped_ = 0, first_dropped_ = 0, last_transfer_ = 0, slow_transfer_ = 0;
    bool timed_out_ = false;
    std::array<Reported, 4> held_{};
    int case_failures_ = 0;

    uint64_t junk() { return rng_() & kWordMask; }
    int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng_); }
    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(rng_) < p; }

    void tick() {
        top_->clk = 1;
        top_->eval();
        top_->clk = 0;
        top_->eval();
        ++cycle_;
    }

    void fail(const std::string &message) {
        if (case_failures_ < 12)
            std::printf("FAIL %s: clock %llu: %s\n", case_ ? case_->name.c_str() : "idle",
                        (unsigned long long)(cycle_ - start_cycle_), message.c_str());
        ++case_failures_;
        ++failures;
    }

    // Inputs that are only meaningful at start carry junk in every other clock
    void idle_inputs() {
        top_->start = 0;
        top_->frame_width = uint32_t(uniform(0, 1023));
        top_->frame_height = uint32_t(uniform(0, 511));
        top_->detect_threshold = uint32_t(uniform(0, 65535));
        for (int n = 0; n < 4; ++n) {
            set_element(top_->peak_valid, n, 1, uint64_t(uniform(0, 1)));
            set_element(top_->peak_scale, n, 2, uint64_t(uniform(0, 3)));
            set_element(top_->peak_rb, n, 5, uint64_t(uniform(0, 31)));
            set_element(top_->peak_yc, n, 6, uint64_t(uniform(0, 63)));
            set_element(top_->peak_xc, n, 6, uint64_t(uniform(0, 63)));
        }
    }

    // Frame maps into the buffers of one parity, with junk wherever the frame writes nothing
    void store(const Frame &frame, int parity) {
        const ght::FrontEnd &front = frame.frontend;
        for (uint32_t i = 0; i < kEdgeMapWords; ++i) sram_[kEdgeMapBase[parity] + i] = junk();
        for (uint32_t i = 0; i < kBitMapWords; ++i) sram_[kBitMapBase[parity] + i] = junk();
        for (int y = 0; y < front.height; ++y)
            for (int word = 0; word <= (front.width - 1) / 4; ++word) {
                uint64_t value = junk();
                for (int i = 0; i < 4; ++i) {
                    int x = 4 * word + i;
                    if (x >= front.width) continue;
                    value &= ~(uint64_t(0x1FF) << (9 * i));
                    value |= uint64_t(front.edge_map[size_t(y) * front.width + x] & 0x1FF) << (9 * i);
                }
                sram_[kEdgeMapBase[parity] + 160 * y + word] = value;
            }
        ght::BitMaps maps = ght::bit_maps(front);
        for (int y = 0; y < front.height; ++y)
            for (int word = 0; word <= (front.width - 1) / 36; ++word)
                sram_[kBitMapBase[parity] + 18 * y + word] = maps.rows[size_t(18 * y + word)];
        for (int x = 0; x < front.width; ++x)
            for (int word = 0; word <= (front.height - 1) / 36; ++word)
                sram_[kBitMapBase[parity] + kColumnMap + 14 * x + word] = maps.columns[size_t(14 * x + word)];
    }

    // Store the frame and start its table broadcast into the same parity
    void prepare(const Case &test, int parity) {
        finish_load();
        store(*test.frame, parity);
        Load load;
        load.parity = parity;
        for (int i = 0; i < int(test.table->points.size()); ++i) load.words.push_back(test.table->word(i));
        load.done_delay = uniform(1, 4);
        load_ = load;
    }

    // A load of junk points into the other copy while this frame refines
    void decoy(int parity) {
        Load load;
        load.parity = parity;
        for (int i = uniform(1, ght::kMaxPoints); i > 0; --i) load.words.push_back(junk());
        load.done_delay = uniform(1, 4);
        load_ = load;
    }

    void finish_load() {
        while (load_) step();
    }

    // Broadcast: a write in some clocks, then tbl_done with the count. The count is junk
    // from the first write of a load until its tbl_done, and the parity is junk between loads.
    void drive_table() {
        top_->tbl_we = 0;
        top_->tbl_done = 0;
        top_->tbl_addr = uint32_t(uniform(0, 511));
        top_->tbl_data = junk();
        top_->tbl_count = count_held_ >= 0 ? uint32_t(count_held_) : uint32_t(uniform(0, 511));
        if (!load_) {
            top_->tbl_parity = uint8_t(uniform(0, 1));
            return;
        }
        Load &load = *load_;
        top_->tbl_parity = uint8_t(load.parity);
        count_held_ = -1;
        top_->tbl_count = uint32_t(uniform(0, 511));
        if (load.next < load.words.size()) {
            if (chance(0.6)) {
                top_->tbl_we = 1;
                top_->tbl_addr = uint32_t(load.next);
                top_->tbl_data = load.words[load.next];
                ++load.next;
            }
        } else if (--load.done_delay == 0) {
            top_->tbl_done = 1;
            top_->tbl_count = uint32_t(load.words.size());
            count_held_ = int(load.words.size());
            load_.reset();
        }
    }

    void drive_port() {
        const Case *timing = timing_;
        double rate = timing ? timing->ready_rate : 0.85;
        if (ready_low_ > 0) {
            --ready_low_;
            top_->req_ready = 0;
        } else {
            top_->req_ready = chance(rate);
            if (rate < 1.0 && chance(0.002)) ready_low_ = uniform(5, 60);
        }
        top_->rsp_valid = 0;
        top_->rsp_data = junk();
        while (!reads_.empty() && reads_.front().due <= cycle_ && reads_.front().drop) reads_.pop_front();
        if (!reads_.empty() && reads_.front().due <= cycle_) {
            top_->rsp_valid = 1;
            top_->rsp_data = sram_[reads_.front().address];
            reads_.pop_front();
        }
    }

    void accept(uint32_t address) {
        const Case *timing = timing_;
        int latency = uniform(timing ? timing->latency_min : 2, timing ? timing->latency_max : 30);
        if (timing && chance(timing->long_latency_rate)) latency = 300;
        uint64_t due = std::max(cycle_ + uint64_t(latency), last_due_ + 1);
        bool drop = false;
        if (case_ && running_) {
            uint64_t index = transfers_;
            if (case_->trouble == Trouble::kDropOne && index == case_->trouble_at) drop = true;
            if (case_->trouble == Trouble::kStop && index >= case_->trouble_at) drop = true;
            if (case_->trouble == Trouble::kSlow && index == case_->trouble_at) {
                due = std::max(due, cycle_ + kReadTimeout - 96);
                slow_transfer_ = cycle_;
            }
            if (drop && dropped_++ == 0) first_dropped_ = cycle_;
            ++transfers_;
            last_transfer_ = cycle_;
        }
        last_due_ = due;
        reads_.push_back({due, address, drop});
    }

    // Port rules, every clock
    void check_port() {
        if (top_->req_write) fail("req_write high");
        if (stalled_ && (!top_->req_valid || top_->req_addr != stalled_address_))
            fail("request withdrawn or changed while req_ready was low");
        bool transfer = top_->req_valid && top_->req_ready;
        stalled_ = top_->req_valid && !top_->req_ready;
        stalled_address_ = top_->req_addr;
        if (!transfer) return;

        uint32_t address = top_->req_addr;
        bool in_maps = address - kEdgeMapBase[parity_] < kEdgeMapWords ||
                       address - kBitMapBase[parity_] < kBitMapWords;
        if (!in_maps) {
            char buffer[120];
            std::snprintf(buffer, sizeof buffer, "read of 0x%05x, outside the buffers of parity %d", address, parity_);
            fail(buffer);
        }
        if (!running_) fail("read while not busy");
        if (case_ && case_->no_reads) fail("read for a frame without valid peaks");

        // at most two requests in any seven consecutive clocks
        recent_.push_back(cycle_);
        while (!recent_.empty() && recent_.front() + 7 <= cycle_) recent_.pop_front();
        if (recent_.size() > 2) fail("third request within seven clocks");
        accept(address);
    }

    std::array<Reported, 4> outputs() const {
        std::array<Reported, 4> poses;
        for (int n = 0; n < 4; ++n)
            poses[size_t(n)] = {bool(get_element(top_->pose_found, n, 1)),
                                int32_t(uint32_t(get_element(top_->pose_x, n, 32))),
                                int32_t(uint32_t(get_element(top_->pose_y, n, 32))),
                                uint16_t(get_element(top_->pose_rotation, n, 16)),
                                uint16_t(get_element(top_->pose_scale, n, 16)),
                                uint16_t(get_element(top_->pose_score, n, 16))};
        return poses;
    }

    // One clock: drive, evaluate, check, clock edge
    void step() {
        drive_table();
        drive_port();
        top_->eval();
        check_port();
        if (running_) {
            if (cycle_ > start_cycle_ && !top_->busy && !top_->done) fail("busy low before done");
            if (top_->done) {
                running_ = false;
                finished_ = true;
                done_cycle_ = cycle_;
                timed_out_ = top_->timed_out;
                held_ = outputs();
            }
        } else {
            if (top_->done) fail("done while idle");
            if (top_->busy) fail("busy while idle");
            if (finished_ && outputs() != held_) fail("poses changed after done");
        }
        tick();
        idle_inputs();
    }

    void run_case(const Case &test, int parity, const Case *next, int next_parity) {
        case_ = &test;
        timing_ = &test;
        parity_ = parity;
        case_failures_ = 0;
        transfers_ = dropped_ = 0;
        Expected expected = expect(test);
        top_->parity = uint8_t(parity);

        for (int gap = uniform(0, 6); gap > 0; --gap) step();

        // start clock
        drive_table();
        drive_port();
        top_->start = 1;
        top_->frame_width = uint32_t(test.frame->frontend.width);
        top_->frame_height = uint32_t(test.frame->frontend.height);
        top_->detect_threshold = uint32_t(test.threshold);
        for (int n = 0; n < 4; ++n) {
            const ght::Peak &peak = test.peaks[size_t(n)];
            set_element(top_->peak_valid, n, 1, peak.valid);
            set_element(top_->peak_scale, n, 2, peak.scale);
            set_element(top_->peak_rb, n, 5, peak.rb);
            set_element(top_->peak_yc, n, 6, peak.yc);
            set_element(top_->peak_xc, n, 6, peak.xc);
        }
        top_->eval();
        start_cycle_ = cycle_;
        finished_ = false;
        check_port();
        running_ = true;
        tick();
        idle_inputs();

        if (next) prepare(*next, next_parity);
        else decoy(1 - parity);

        bool reset_done = false;
        while (running_) {
            if (cycle_ - start_cycle_ > kCaseLimit) {
                fail("no done after " + std::to_string(kCaseLimit) + " clocks");
                stuck = true;
                running_ = false;
                break;
            }
            if (test.trouble == Trouble::kReset && !reset_done && cycle_ - start_cycle_ == test.trouble_at) {
                reset_done = true;
                reset_unit();
                break;
            }
            step();
        }
        if (stuck) return;
        if (test.trouble == Trouble::kReset) {
            report(test, expected, "cut by reset");
            case_ = nullptr;
            return;
        }

        switch (test.trouble) {
        case Trouble::kDropOne:
        case Trouble::kStop: {
            if (dropped_ == 0) fail("the unit made too few reads for the planned drop");
            if (!timed_out_) fail("done without timed_out after a lost read");
            uint64_t reference = test.trouble == Trouble::kStop ? first_dropped_ : last_transfer_;
            if (dropped_ && done_cycle_ > reference + kReadTimeout + kTimeoutSlack)
                fail("time-out " + std::to_string(done_cycle_ - reference) + " clocks after the unanswered read");
            if (dropped_ && test.trouble == Trouble::kStop && done_cycle_ + kTimeoutSlack < first_dropped_ + kReadTimeout)
                fail("time-out only " + std::to_string(done_cycle_ - first_dropped_) + " clocks after the lost read");
            char buffer[120];
            std::snprintf(buffer, sizeof buffer, "timed out %llu clocks after the %s",
                          (unsigned long long)(done_cycle_ - reference),
                          test.trouble == Trouble::kStop ? "first unanswered read" : "last read");
            report(test, expected, buffer);
            break;
        }
        default: {
            if (timed_out_) fail("timed_out without a lost read");
            if (test.trouble == Trouble::kSlow && slow_transfer_ == 0) fail("the slow read never happened");
            for (int n = 0; n < 4; ++n) {
                Reported want = reported(expected.poses[size_t(n)]);
                if (held_[size_t(n)] != want)
                    fail("pose " + std::to_string(n) + ": " + text(held_[size_t(n)]) + ", model " + text(want));
            }
            report(test, expected, "");
            break;
        }
        }

        // poses hold until the next start
        for (int hold = uniform(1, 20); hold > 0; --hold) step();
        case_ = nullptr;
    }

    // Memory reset: the SRAM controller drops what it has in flight and holds req_ready
    // low, and a broadcast in progress stops
    void reset_unit() {
        top_->rst = 1;
        int length = uniform(1, 4);
        for (int i = 0; i < length; ++i) {
            top_->req_ready = 0;
            top_->rsp_valid = 0;
            top_->tbl_we = 0;
            top_->tbl_done = 0;
            top_->eval();
            tick();
            idle_inputs();
        }
        reads_.clear();
        load_.reset();
        count_held_ = -1;
        stalled_ = false;
        recent_.clear();
        running_ = false;
        finished_ = false;
        top_->rst = 0;
        ready_low_ = 3;
        top_->eval();
        if (top_->busy || top_->done) fail("busy or done right after reset");
        done_cycle_ = cycle_;
    }

    void report(const Case &test, const Expected &expected, const std::string &note) {
        int found = 0;
        for (const ght::Pose &pose : expected.poses) found += pose.found;
        std::printf("%-34s %s clocks %7llu  reads %6llu  model words %6u  found %d%s%s\n", test.name.c_str(),
                    case_failures_ ? "FAILED" : "ok    ",
                    (unsigned long long)(done_cycle_ - start_cycle_),
                    (unsigned long long)transfers_, expected.words, found, note.empty() ? "" : ", ",
                    note.c_str());
    }
};

// Scenes and made-up frames

struct Library {
    ght::Part part = ght::load_part(ght::default_part_path());
    std::shared_ptr<const ght::RTable> table;

    Library() {
        ght::FrameConfig config;
        table = std::make_shared<ght::RTable>(ght::teach(part, config));
    }

    std::shared_ptr<Frame> frame(const ght::Image &image) {
        ght::FrameConfig config;
        config.width = image.width;
        config.height = image.height;
        ght::FrameResult result = ght::locate(image, *table, config, ght::FrameDescriptor(), false);
        auto frame = std::make_shared<Frame>();
        frame->frontend = std::move(result.frontend);
        frame->peaks = result.peaks;
        return frame;
    }

    std::shared_ptr<Frame> scene(uint64_t seed, int width, int height, bool empty) {
        return frame(ght::render_scene(seed, part, width, height, empty).image);
    }

    std::shared_ptr<Frame> alone(double x, double y, double rotation, double scale) {
        ght::Truth pose{true, x, y, rotation, scale};
        return frame(ght::render_part(part, ght::kWidth, ght::kHeight, pose, 300, 800));
    }
};

Case make_case(const std::string &name, std::shared_ptr<const Frame> frame, std::shared_ptr<const ght::RTable> table) {
    Case test;
    test.name = name;
    test.frame = frame;
    test.table = table;
    test.peaks = frame->peaks;
    return test;
}

ght::Peak peak(int scale, int rb, int yc, int xc) {
    ght::Peak p;
    p.valid = true;
    p.count = 1;
    p.scale = uint8_t(scale);
    p.rb = uint8_t(rb);
    p.yc = uint8_t(yc);
    p.xc = uint8_t(xc);
    return p;
}

// Best score of a pose inside the scale range
int best_score(const Case &test) {
    Case probe = test;
    probe.threshold = 0;
    int best = 0;
    for (const ght::Pose &pose : expect(probe).poses)
        if (pose.scale >= 13926 && pose.scale <= 18842) best = std::max<int>(best, pose.score);
    return best;
}

struct Options {
    uint32_t seed = 1;
    int part_scenes = 4;
    int empty_scenes = 1;
    std::string only;              // comma-separated parts of the names of the cases to run
    uint64_t trouble_at = 0;       // read index of every lost or slow read instead of the case's own
    double large_scale = 1.2;      // scale of the part that must fit outside the scale range
};

std::vector<Case> build_cases(Library &library, const Options &options) {
    const int part_scenes = options.part_scenes, empty_scenes = options.empty_scenes;
    const uint32_t seed = options.seed;
    std::mt19937 rng(seed);
    std::vector<Case> cases;
    auto table = library.table;
    std::vector<uint64_t> part_seeds = ght::read_seeds(ght::default_scene_dir() + "/part.seeds");
    std::vector<uint64_t> empty_seeds = ght::read_seeds(ght::default_scene_dir() + "/empty.seeds");

    // Scenes with the part, and empty scenes
    std::vector<std::shared_ptr<Frame>> scenes;
    for (int n = 0; n < part_scenes && n < int(part_seeds.size()); ++n) {
        scenes.push_back(library.scene(part_seeds[size_t(n)], ght::kWidth, ght::kHeight, false));
        cases.push_back(make_case("part " + std::to_string(part_seeds[size_t(n)]), scenes.back(), table));
    }
    for (int n = 0; n < empty_scenes && n < int(empty_seeds.size()); ++n)
        cases.push_back(make_case("empty " + std::to_string(empty_seeds[size_t(n)]),
                                  library.scene(empty_seeds[size_t(n)], ght::kWidth, ght::kHeight, true), table));
    auto first = scenes.empty() ? library.scene(1000, ght::kWidth, ght::kHeight, false) : scenes.front();

    // Threshold at the best score and one above
    Case at = make_case("threshold at score", first, table);
    at.threshold = best_score(at);
    Case above = at;
    above.name = "threshold above score";
    above.threshold = at.threshold + 1;
    cases.push_back(at);
    cases.push_back(above);

    // Peaks in the corners of the accumulator
    Case corners = make_case("peaks at the frame edge", first, table);
    corners.peaks = {peak(0, 0, 0, 0), peak(2, 23, 47, 63), peak(1, 12, 47, 0), peak(1, 5, 0, 63)};
    cases.push_back(corners);

    // The part partly outside the frame, so windows and predictions leave the map
    cases.push_back(make_case("part off the top left", library.alone(40.3, 55.7, 200.0, 1.05), table));
    cases.push_back(make_case("part off the bottom right", library.alone(612.6, 461.2, 33.0, 0.95), table));
    Case large = make_case("scale out of range", library.alone(320.0, 240.0, 100.0, options.large_scale), table);
    cases.push_back(large);

    // Invalid peaks, with junk in their fields
    Case invalid = make_case("peaks 1 and 3 invalid", first, table);
    for (int n : {1, 3}) {
        invalid.peaks[size_t(n)].valid = false;
        invalid.peaks[size_t(n)].xc = uint8_t(rng() % 64);
        invalid.peaks[size_t(n)].rb = uint8_t(rng() % 24);
    }
    cases.push_back(invalid);
    Case none = make_case("no valid peak", first, table);
    for (ght::Peak &p : none.peaks) p = {false, 0, 2, 7, 20, 30};
    none.no_reads = true;
    cases.push_back(none);

    // Shortened frames
    cases.push_back(make_case("frame 320x240", library.scene(1001, 320, 240, false), table));
    auto narrow = library.scene(1002, 300, 200, false);
    cases.push_back(make_case("frame 300x200", narrow, table));
    auto small = library.scene(101, 96, 64, false);
    cases.push_back(make_case("frame 96x64", small, table));
    cases.push_back(make_case("frame 64x48", library.scene(102, 64, 48, false), table));
    cases.push_back(make_case("frame 288x216, whole words", library.scene(1003, 288, 216, false), table));
    Case beyond = make_case("peaks beyond a 96x64 frame", small, table);
    beyond.peaks = {peak(1, 3, 6, 9), peak(1, 9, 40, 3), peak(2, 17, 2, 50), peak(0, 0, 0, 0)};
    beyond.threshold = 0;
    cases.push_back(beyond);

    // Shorter and empty tables
    auto part_table = std::make_shared<ght::RTable>();
    for (size_t n = 0; n < table->points.size(); ++n)
        if (n % 3) part_table->points.push_back(table->points[n]);
    cases.push_back(make_case("table of 256 points", first, part_table));
    Case empty_table = make_case("empty table", first, std::make_shared<ght::RTable>());
    empty_table.threshold = 0;
    cases.push_back(empty_table);

    // Random peaks at threshold zero, so found follows the scale range alone
    Case scattered = make_case("random peaks, threshold 0", first, table);
    for (ght::Peak &p : scattered.peaks) p = peak(int(rng() % 3), int(rng() % 24), int(rng() % 48), int(rng() % 64));
    scattered.threshold = 0;
    cases.push_back(scattered);

    // SRAM trouble
    Case slow_port = make_case("slow port", narrow, table);
    slow_port.ready_rate = 0.4;
    slow_port.latency_min = 20;
    slow_port.latency_max = 120;
    slow_port.long_latency_rate = 0.02;
    cases.push_back(slow_port);
    Case fast_port = make_case("fast port", first, table);
    fast_port.ready_rate = 1.0;
    fast_port.latency_min = 2;
    fast_port.latency_max = 2;
    fast_port.long_latency_rate = 0;
    cases.push_back(fast_port);
    Case slow = make_case("one read after 4000 clocks", first, table);
    slow.trouble = Trouble::kSlow;
    slow.trouble_at = 300;
    slow.ready_rate = 1.0;
    slow.long_latency_rate = 0;
    cases.push_back(slow);
    // Each time-out case starts from a memory reset, so that only the last one asks
    // whether the unit forgets the reads that were lost before a new start
    Case stop = make_case("responses stop", first, table);
    stop.trouble = Trouble::kStop;
    stop.trouble_at = 1000;
    stop.reset_before = true;
    stop.long_latency_rate = 0;
    cases.push_back(stop);
    Case drop = make_case("one response lost", first, table);
    drop.trouble = Trouble::kDropOne;
    drop.trouble_at = 200;
    drop.reset_before = true;
    drop.long_latency_rate = 0;
    cases.push_back(drop);
    cases.push_back(make_case("start after a lost read", first, table));
    Case early = make_case("reset early", first, table);
    early.trouble = Trouble::kReset;
    early.trouble_at = 5;
    cases.push_back(early);
    Case late = make_case("reset late", first, table);
    late.trouble = Trouble::kReset;
    late.trouble_at = 20000;
    cases.push_back(late);

    if (options.trouble_at)
        for (Case &test : cases)
            if (test.trouble == Trouble::kDropOne || test.trouble == Trouble::kStop || test.trouble == Trouble::kSlow)
                test.trouble_at = options.trouble_at;
    return cases;
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        auto value = [&](const char *name) {
            std::string prefix = std::string(name) + "=";
            return argument.rfind(prefix, 0) == 0 ? argument.substr(prefix.size()) : std::string();
        };
        if (!value("--seed").empty()) options.seed = uint32_t(std::stoul(value("--seed")));
        if (!value("--scenes").empty()) options.part_scenes = std::stoi(value("--scenes"));
        if (!value("--empty").empty()) options.empty_scenes = std::stoi(value("--empty"));
        if (!value("--only").empty()) options.only = value("--only");
        if (!value("--trouble-at").empty()) options.trouble_at = std::stoull(value("--trouble-at"));
        if (!value("--large-scale").empty()) options.large_scale = std::stod(value("--large-scale"));
    }

    Library library;
    std::vector<Case> cases = build_cases(library, options);
    const std::string &only = options.only;
    if (!only.empty())
        std::erase_if(cases, [&](const Case &test) {
            for (size_t from = 0; from <= only.size();) {
                size_t to = std::min(only.find(',', from), only.size());
                if (test.name.find(only.substr(from, to - from)) != std::string::npos) return false;
                from = to + 1;
            }
            return true;
        });
    if (cases.empty()) {
        std::printf("FAIL no case to run\n");
        return 1;
    }

    // A case that does not test what its name says fails before any simulation
    int setup_failures = 0;
    for (const Case &test : cases) {
        if (test.name != "scale out of range") continue;
        bool outside = false;
        for (const ght::Pose &pose : expect(test).poses)
            outside |= pose.score >= test.threshold && (pose.scale < 13926 || pose.scale > 18842);
        if (!outside) {
            std::printf("FAIL %s: the model finds no pose with its score reached and its scale out of range\n",
                        test.name.c_str());
            ++setup_failures;
        }
    }

    Bench bench(options.seed);
    bench.run(cases);
    if (bench.stuck) std::printf("FAIL unit stuck, remaining cases skipped\n");
    int failures = bench.failures + setup_failures;
    if (failures || bench.stuck) {
        std::printf("seed %u: %zu cases, FAILED %d checks\n", options.seed, cases.size(), failures);
        return 1;
    }
    std::printf("seed %u: %zu cases, PASS\n", options.seed, cases.size());
    return 0;
}
