// Unit testbench of ght_refine_solve against the model's solve step
#include "Vght_refine_solve.h"
#include "ght/model.hpp"
#include "ght/scene.hpp"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace {

using int128 = __int128;

constexpr int kSolveTimeout = 20000;
constexpr int kLimit = 24576;

struct Case {
    std::string group = "corner";
    std::string kind;
    ght::RefineSystem system;
    ght::RefinePose pose;
    int width = ght::kWidth;
    int height = ght::kHeight;
};

struct Expected {
    bool updated = false;
    ght::RefinePose pose;
    bool wide = false;         // a quotient beyond 62 bits
    bool clamp_differs = false;  // and the clamp of the exact quotient gives another pose
};

// Cramer quotients on 128 bits, only to count the systems whose quotient does not fit
// the model's 64-bit delta. The model keeps the low 64 bits there, which the RTL follows,
// while clamping the exact quotient would give another pose for some of them.
int128 det3(const int128 m[4][4], int r0, int r1, int r2, int c0, int c1, int c2) {
    return m[r0][c0] * (m[r1][c1] * m[r2][c2] - m[r1][c2] * m[r2][c1]) -
           m[r0][c1] * (m[r1][c0] * m[r2][c2] - m[r1][c2] * m[r2][c0]) +
           m[r0][c2] * (m[r1][c0] * m[r2][c1] - m[r1][c1] * m[r2][c0]);
}

int128 det4(const int128 m[4][4]) {
    return m[0][0] * det3(m, 1, 2, 3, 1, 2, 3) - m[0][1] * det3(m, 1, 2, 3, 0, 2, 3) +
           m[0][2] * det3(m, 1, 2, 3, 0, 1, 3) - m[0][3] * det3(m, 1, 2, 3, 0, 1, 2);
}

int64_t magnitude(int64_t value) { return value < 0 ? -value : value; }

int64_t clamp(int128 value, int64_t low, int64_t high) {
    return int64_t(value < low ? int128(low) : value > high ? int128(high) : value);
}

Expected expect(const Case &test) {
    Expected result;
    result.pose = test.pose;
    result.updated = ght::solve_step(test.system, result.pose, test.width, test.height);
    if (!result.updated) return result;

    int64_t largest = 0;
    for (int i = 0; i < 4; ++i) {
        largest = std::max(largest, magnitude(test.system.right[i]));
        for (int j = 0; j < 4; ++j) largest = std::max(largest, magnitude(test.system.normal[i][j]));
    }
    int shift = 0;
    while ((largest >> shift) >= (int64_t(1) << 24)) ++shift;
    int128 m[4][4];
    for (int i = 0; i < 4; ++i)
        for (int j = 0; j < 4; ++j) m[i][j] = test.system.normal[i][j] >> shift;
    int128 determinant = det4(m);
    int128 start[4] = {test.pose.tx, test.pose.ty, test.pose.a, test.pose.b};
    int64_t exact[4];
    for (int c = 0; c < 4; ++c) {
        int128 replaced[4][4];
        for (int i = 0; i < 4; ++i)
            for (int j = 0; j < 4; ++j) replaced[i][j] = j == c ? int128(test.system.right[i] >> shift) : m[i][j];
        int128 numerator = det4(replaced) * (c < 2 ? 256 : 128);
        int128 magnitude = numerator < 0 ? -numerator : numerator;
        int128 quotient = (2 * magnitude + determinant) / (2 * determinant);
        if (numerator < 0) quotient = -quotient;
        if (quotient >= (int128(1) << 62) || quotient <= -(int128(1) << 62)) result.wide = true;
        int64_t high = c == 0 ? 256 * test.width - 1 : c == 1 ? 256 * test.height - 1 : kLimit;
        int64_t low = c < 2 ? 0 : -kLimit;
        exact[c] = clamp(start[c] + quotient, low, high);
    }
    ght::RefinePose clamped{int32_t(exact[0]), int32_t(exact[1]), int32_t(exact[2]), int32_t(exact[3])};
    result.clamp_differs = !(clamped == result.pose);
    return result;
}

// Symmetric system from its upper triangle
void set_symmetric(ght::RefineSystem &system, const std::array<int64_t, 10> &upper) {
    int index = 0;
    for (int i = 0; i < 4; ++i)
        for (int j = i; j < 4; ++j) {
            system.normal[i][j] = upper[size_t(index)];
            system.normal[j][i] = upper[size_t(index)];
            ++index;
        }
}

class Generator {
public:
    explicit Generator(uint32_t seed) : rng_(seed) {}

    int64_t range(int64_t low, int64_t high) { return std::uniform_int_distribution<int64_t>(low, high)(rng_); }
    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(rng_) < p; }

    ght::RefinePose pose(int width, int height) {
        return {int32_t(range(0, 256 * width - 1)), int32_t(range(0, 256 * height - 1)),
                int32_t(range(-kLimit, kLimit)), int32_t(range(-kLimit, kLimit))};
    }

    void frame(Case &test) {
        test.width = chance(0.5) ? ght::kWidth : int(range(16, ght::kWidth));
        test.height = chance(0.5) ? ght::kHeight : int(range(16, ght::kHeight));
    }

    // Matches built the way an iteration builds them, with random geometry
    Case matched() {
        Case test;
        test.group = test.kind = "matched";
        frame(test);
        test.pose = pose(test.width, test.height);
        int rows = int(range(8, ght::kMaxPoints));
        int window = std::array<int, 4>{24, 8, 4, 1}[size_t(range(0, 3))];
        for (int n = 0; n < rows; ++n) {
            int angle = int(range(0, ght::kAngleCodes - 1));
            int32_t nx = ght::cos_table(angle), ny = ght::cos_table(angle + 360);
            int64_t dx = range(-2048, 2047), dy = range(-2048, 2047);
            int64_t target = range(-256 * window - 128, 256 * window + 128);
            int64_t hx = (nx + 32) >> 6, hy = (ny + 32) >> 6;
            int64_t row[4] = {hx, hy, -((hx * dx + hy * dy + 512) >> 10), -((hy * dx - hx * dy + 512) >> 10)};
            for (int i = 0; i < 4; ++i) {
                for (int j = 0; j < 4; ++j) test.system.normal[i][j] += row[i] * row[j];
                test.system.right[i] += row[i] * target;
            }
        }
        return test;
    }

    // Entries of random size up to 2^40, either sign, diagonal included
    Case scattered() {
        Case test;
        test.group = test.kind = "scattered";
        frame(test);
        test.pose = pose(test.width, test.height);
        int bits = int(range(1, 40));
        std::array<int64_t, 10> upper;
        for (auto &value : upper) value = entry(bits);
        set_symmetric(test.system, upper);
        for (auto &value : test.system.right) value = entry(bits);
        return test;
    }

    // Positive definite with a strong diagonal, sums up to 2^40
    Case dominant() {
        Case test;
        test.group = test.kind = "dominant";
        frame(test);
        test.pose = pose(test.width, test.height);
        int bits = int(range(4, 40));
        std::array<int64_t, 10> upper;
        for (auto &value : upper) value = entry(bits - 3);
        for (int index : {0, 4, 7, 9}) upper[size_t(index)] = range(int64_t(1) << (bits - 1), (int64_t(1) << bits) - 1);
        set_symmetric(test.system, upper);
        for (auto &value : test.system.right) value = entry(bits);
        return test;
    }

    // M = L L^T with a unit lower-triangular L: determinant one, huge inverse
    Case unimodular(int64_t size) {
        Case test;
        test.group = test.kind = "unimodular";
        frame(test);
        test.pose = pose(test.width, test.height);
        int64_t l[4][4] = {};
        for (int i = 0; i < 4; ++i) {
            l[i][i] = 1;
            for (int j = 0; j < i; ++j) l[i][j] = range(-size, size);
        }
        for (int i = 0; i < 4; ++i)
            for (int j = 0; j < 4; ++j) {
                int64_t sum = 0;
                for (int k = 0; k < 4; ++k) sum += l[i][k] * l[j][k];
                test.system.normal[i][j] = sum;
            }
        for (auto &value : test.system.right) value = entry(23);
        return test;
    }

    int64_t entry(int bits) {
        int64_t magnitude = range(0, (int64_t(1) << bits) - 1);
        return chance(0.5) ? -magnitude : magnitude;
    }

private:
    std::mt19937_64 rng_;
};

Case diagonal(const std::string &kind, int64_t d, std::array<int64_t, 4> right, ght::RefinePose pose,
              int width = ght::kWidth, int height = ght::kHeight) {
    Case test;
    test.kind = kind;
    for (int i = 0; i < 4; ++i) test.system.normal[i][i] = d;
    test.system.right = right;
    test.pose = pose;
    test.width = width;
    test.height = height;
    return test;
}

// Hand-made systems: shift boundaries, rounding ties, every clamp, singular and
// negative-determinant systems, the largest magnitudes
std::vector<Case> corner_cases() {
    std::vector<Case> cases;
    const ght::RefinePose centre{320 * 256, 240 * 256, 16384, 0};
    const int64_t unit = int64_t(1) << 20;

    // A step of right/d per unknown, f = 256 for tx and ty, 128 for a and b
    cases.push_back(diagonal("identity", unit, {unit, -unit, 2 * unit, -3 * unit}, centre));
    cases.push_back(diagonal("tie up", 512, {1, -1, 0, 0}, centre));
    cases.push_back(diagonal("tie down", 256, {0, 0, 1, -1}, centre));
    cases.push_back(diagonal("below tie", 513, {1, -1, 0, 0}, centre));
    cases.push_back(diagonal("above tie", 511, {1, -1, 0, 0}, centre));
    cases.push_back(diagonal("tie three", 512, {3, -3, 0, 0}, centre));

    // Clamps, reached exactly and passed
    const int64_t d = 256;
    cases.push_back(diagonal("tx high exact", d, {639 * 256 + 255 - centre.tx, 0, 0, 0}, centre));
    cases.push_back(diagonal("tx high over", d, {639 * 256 + 256 - centre.tx, 0, 0, 0}, centre));
    cases.push_back(diagonal("tx low exact", d, {-centre.tx, 0, 0, 0}, centre));
    cases.push_back(diagonal("tx low over", d, {-centre.tx - 1, 0, 0, 0}, centre));
    cases.push_back(diagonal("ty high exact", d, {0, 479 * 256 + 255 - centre.ty, 0, 0}, centre));
    cases.push_back(diagonal("ty high over", d, {0, 479 * 256 + 256 - centre.ty, 0, 0}, centre));
    cases.push_back(diagonal("ty low exact", d, {0, -centre.ty, 0, 0}, centre));
    cases.push_back(diagonal("ty low over", d, {0, -centre.ty - 1, 0, 0}, centre));
    cases.push_back(diagonal("a high exact", 128, {0, 0, kLimit - centre.a, 0}, centre));
    cases.push_back(diagonal("a high over", 128, {0, 0, kLimit - centre.a + 1, 0}, centre));
    cases.push_back(diagonal("a low exact", 128, {0, 0, -kLimit - centre.a, 0}, centre));
    cases.push_back(diagonal("a low over", 128, {0, 0, -kLimit - centre.a - 1, 0}, centre));
    cases.push_back(diagonal("b high exact", 128, {0, 0, 0, kLimit}, centre));
    cases.push_back(diagonal("b high over", 128, {0, 0, 0, kLimit + 1}, centre));
    cases.push_back(diagonal("b low exact", 128, {0, 0, 0, -kLimit}, centre));
    cases.push_back(diagonal("b low over", 128, {0, 0, 0, -kLimit - 1}, centre));
    cases.push_back(diagonal("all high", 1, {1 << 20, 1 << 20, 1 << 20, 1 << 20}, centre));
    cases.push_back(diagonal("all low", 1, {-(1 << 20), -(1 << 20), -(1 << 20), -(1 << 20)}, centre));

    // Clamps of a shortened frame, and of the smallest and an odd-sized one
    cases.push_back(diagonal("small frame high", 1, {1 << 20, 1 << 20, 0, 0}, {100, 100, 16384, 0}, 64, 48));
    cases.push_back(diagonal("small frame low", 1, {-(1 << 20), -(1 << 20), 0, 0}, {100, 100, 16384, 0}, 64, 48));
    cases.push_back(diagonal("least frame high", 1, {1 << 20, 1 << 20, 0, 0}, {0, 0, 0, 0}, 16, 16));
    cases.push_back(diagonal("odd frame high", 1, {1 << 20, 1 << 20, 0, 0}, {0, 0, 0, 0}, 613, 397));

    // Shift boundaries: 2^24 - 1 needs none, 2^24 needs one, either sign. The small
    // entries beside the largest one lose bits to the shift, negative ones towards minus
    // infinity.
    for (int64_t top : {(int64_t(1) << 24) - 1, int64_t(1) << 24, -((int64_t(1) << 24) - 1), -(int64_t(1) << 24),
                        (int64_t(1) << 25) - 1, int64_t(1) << 25, (int64_t(1) << 25) + 1}) {
        Case test;
        test.kind = "shift boundary";
        test.system.normal = {{{magnitude(top), -1, 0, 0}, {-1, 3, -1, 0}, {0, -1, 5, 0}, {0, 0, 0, 7}}};
        test.system.right = {top, -3, 5, -7};
        test.pose = centre;
        cases.push_back(test);
        Case other = test;
        other.kind = "shift boundary in g";
        other.system.normal[0][0] = 11;
        other.system.right = {-5, 9, top, 3};
        cases.push_back(other);
        Case off = test;
        off.kind = "shift boundary off the diagonal";
        off.system.normal[0][0] = (int64_t(1) << 26) + 3;
        off.system.normal[0][1] = off.system.normal[1][0] = top;
        off.system.normal[1][1] = (int64_t(1) << 26) - 5;
        cases.push_back(off);
    }

    // Largest sums near 2^40, right-hand side at the limit as well
    for (int64_t top : {(int64_t(1) << 40) - 1, -(int64_t(1) << 40), (int64_t(1) << 40) - 3}) {
        Case test = diagonal("near 2^40", magnitude(top), {top, top >> 1, -(top >> 2), top >> 3}, centre);
        test.system.normal[0][1] = test.system.normal[1][0] = top >> 2;
        test.system.normal[2][3] = test.system.normal[3][2] = -(magnitude(top) >> 3);
        cases.push_back(test);
    }

    // Singular: zero, repeated rows, rank one, and one that becomes singular by the shift
    cases.push_back(diagonal("zero", 0, {0, 0, 0, 0}, centre));
    cases.push_back(diagonal("zero with right", 0, {1000, 2000, -3000, 4000}, centre));
    {
        Case test = diagonal("repeated row", 1000, {5, 6, 7, 8}, centre);
        for (int j = 0; j < 4; ++j) test.system.normal[1][j] = test.system.normal[0][j];
        for (int i = 0; i < 4; ++i) test.system.normal[i][1] = test.system.normal[i][0];
        cases.push_back(test);
    }
    {
        Case test;
        test.kind = "rank one";
        int64_t v[4] = {3, -5, 7, 11};
        for (int i = 0; i < 4; ++i)
            for (int j = 0; j < 4; ++j) test.system.normal[i][j] = v[i] * v[j] * 1000;
        test.system.right = {1, 2, 3, 4};
        test.pose = centre;
        cases.push_back(test);
    }
    {
        // Diagonal 1 beside an entry of 2^30: the shift of 7 takes the 1 to zero
        Case test = diagonal("shifted to singular", 1, {1, 1, 1, 1}, centre);
        test.system.normal[0][0] = int64_t(1) << 30;
        cases.push_back(test);
    }

    // Negative determinants: one negative pivot, three negative pivots, negative diagonal only
    cases.push_back(diagonal("negative diagonal", -1000, {1, 2, 3, 4}, centre));
    {
        Case test = diagonal("one negative pivot", 1000, {100, 200, 300, 400}, centre);
        test.system.normal[2][2] = -1000;
        cases.push_back(test);
    }
    {
        Case test = diagonal("three negative pivots", -4096, {100, 200, 300, 400}, centre);
        test.system.normal[3][3] = 4096;
        cases.push_back(test);
    }
    {
        // [[1, 2], [2, 1]] blocks have determinant -3 each, so the product is positive
        Case test;
        test.kind = "two negative blocks";
        test.system.normal = {{{1, 2, 0, 0}, {2, 1, 0, 0}, {0, 0, 1, 2}, {0, 0, 2, 1}}};
        test.system.right = {3, -3, 5, -5};
        test.pose = centre;
        cases.push_back(test);
        Case single = test;
        single.kind = "one negative block";
        single.system.normal[3][2] = single.system.normal[2][3] = 0;
        cases.push_back(single);
    }
    {
        // Determinant exactly one, off-diagonal entries, positive
        Case test;
        test.kind = "determinant one";
        test.system.normal = {{{2, 1, 0, 0}, {1, 1, 0, 0}, {0, 0, 1, 0}, {0, 0, 0, 1}}};
        test.system.right = {1000, -1000, 10, -10};
        test.pose = centre;
        cases.push_back(test);
    }
    return cases;
}

// Systems that reached the solve in model runs of real scenes
std::vector<Case> captured_cases(int scenes) {
    std::vector<Case> cases;
    ght::Part part = ght::load_part(ght::default_part_path());
    ght::FrameConfig teach_config;
    ght::RTable table = ght::teach(part, teach_config);
    std::vector<uint64_t> seeds = ght::read_seeds(ght::default_scene_dir() + "/part.seeds");
    const std::array<std::array<int, 2>, 4> sizes = {{{640, 480}, {320, 240}, {300, 200}, {96, 64}}};
    for (int n = 0; n < scenes && n < int(seeds.size()); ++n) {
        auto size = sizes[size_t(n) % sizes.size()];
        ght::Scene scene = ght::render_scene(seeds[size_t(n)], part, size[0], size[1], n % 5 == 4);
        ght::FrameConfig config;
        config.width = size[0];
        config.height = size[1];
        std::vector<ght::SolveRecord> solves;
        ght::RefineStats stats;
        stats.solves = &solves;
        ght::FrameResult frame = ght::locate(scene.image, table, config, ght::FrameDescriptor(), false);
        ght::refine(frame.peaks, frame.frontend, table, config, ght::RefineSettings(), &stats);
        for (const ght::SolveRecord &record : solves) {
            Case test;
            test.group = test.kind = "captured";
            test.system = record.system;
            test.pose = record.before;
            test.width = record.width;
            test.height = record.height;
            cases.push_back(test);
        }
    }
    return cases;
}

class Bench {
public:
    explicit Bench(uint32_t seed) : rng_(seed) {
        top_ = new Vght_refine_solve;
        top_->clk = 0;
        top_->rst = 1;
        top_->start = 0;
        top_->eval();
        for (int i = 0; i < 4; ++i) tick();
        top_->rst = 0;
        tick();
    }
    ~Bench() {
        top_->final();
        delete top_;
    }

    int failures = 0;
    int solves = 0, updated = 0, wide = 0, differs = 0, resets = 0;
    std::map<std::string, std::array<int, 2>> kinds;  // systems and updates of each group
    int latency_min = 1 << 30, latency_max = 0;
    long long latency_sum = 0;

    // One solve, optionally cut by a reset first. Returns false when the solver hung.
    bool run(const Case &test, int index, bool reset_first) {
        Expected expected = expect(test);
        drive(test);
        int gap = std::uniform_int_distribution<int>(0, 4)(rng_);
        for (int i = 0; i < gap; ++i) {
            idle_checks(test, index);
            tick();
        }

        if (reset_first) {
            // start, let it run a while, reset, and start again from scratch
            pulse_start();
            int cut = std::uniform_int_distribution<int>(0, 40)(rng_);
            for (int i = 0; i < cut && !top_->done; ++i) tick();
            top_->rst = 1;
            int length = std::uniform_int_distribution<int>(1, 3)(rng_);
            for (int i = 0; i < length; ++i) tick();
            top_->rst = 0;
            top_->eval();
            if (top_->busy || top_->done) fail(test, index, "busy or done right after reset");
            tick();
            ++resets;
        }

        pulse_start();
        int clocks = 1;
        while (!top_->done) {
            if (!top_->busy) {
                fail(test, index, "busy low before done");
                return true;
            }
            if (clocks > kSolveTimeout) {
                fail(test, index, "no done after " + std::to_string(kSolveTimeout) + " clocks");
                return false;
            }
            tick();
            ++clocks;
        }
        ++solves;
        latency_min = std::min(latency_min, clocks);
        latency_max = std::max(latency_max, clocks);
        latency_sum += clocks;

        ght::RefinePose got{int32_t(top_->tx_out), int32_t(top_->ty_out), int16_t(top_->a_out), int16_t(top_->b_out)};
        bool got_updated = top_->updated;
        updated += expected.updated;
        wide += expected.wide;
        differs += expected.clamp_differs;
        auto &kind = kinds[test.group];
        ++kind[0];
        kind[1] += expected.updated;
        if (got_updated != expected.updated || !(got == expected.pose)) {
            char text[400];
            std::snprintf(text, sizeof text,
                          "updated %d pose %d %d %d %d, expected updated %d pose %d %d %d %d (from %d %d %d %d, frame %dx%d%s)",
                          got_updated, got.tx, got.ty, got.a, got.b, expected.updated, expected.pose.tx,
                          expected.pose.ty, expected.pose.a, expected.pose.b, test.pose.tx, test.pose.ty,
                          test.pose.a, test.pose.b, test.width, test.height,
                          expected.wide ? ", quotient beyond 62 bits" : "");
            fail(test, index, text);
        }

        // done is a single pulse and busy falls with it
        tick();
        if (top_->done) fail(test, index, "done longer than one clock");
        if (top_->busy) fail(test, index, "busy after done");
        return true;
    }

private:
    Vght_refine_solve *top_;
    std::mt19937 rng_;

    void tick() {
        top_->clk = 1;
        top_->eval();
        top_->clk = 0;
        top_->eval();
    }

    void pulse_start() {
        top_->start = 1;
        tick();
        top_->start = 0;
        top_->eval();
    }

    void idle_checks(const Case &test, int index) {
        top_->eval();
        if (top_->busy || top_->done) fail(test, index, "busy or done while idle");
    }

    void drive(const Case &test) {
        static const int kRow[10] = {0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
        static const int kColumn[10] = {0, 1, 2, 3, 1, 2, 3, 2, 3, 3};
        for (int n = 0; n < 10; ++n) top_->normal[n] = uint64_t(test.system.normal[kRow[n]][kColumn[n]]);
        for (int n = 0; n < 4; ++n) top_->right[n] = uint64_t(test.system.right[n]);
        top_->tx = uint32_t(test.pose.tx);
        top_->ty = uint32_t(test.pose.ty);
        top_->a = uint16_t(test.pose.a);
        top_->b = uint16_t(test.pose.b);
        top_->frame_width = uint32_t(test.width);
        top_->frame_height = uint32_t(test.height);
        top_->eval();
    }

    void fail(const Case &test, int index, const std::string &message) {
        if (failures < 30) std::printf("FAIL %s %d: %s\n", test.kind.c_str(), index, message.c_str());
        ++failures;
    }
};

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    int random_count = 3000, scenes = 6;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument.rfind("--seed=", 0) == 0) seed = uint32_t(std::stoul(argument.substr(7)));
        if (argument.rfind("--random=", 0) == 0) random_count = std::stoi(argument.substr(9));
        if (argument.rfind("--scenes=", 0) == 0) scenes = std::stoi(argument.substr(9));
    }

    std::vector<Case> cases = corner_cases();
    std::vector<Case> captured = captured_cases(scenes);
    if (captured.empty()) {
        std::printf("FAIL no systems captured from the model\n");
        return 1;
    }
    cases.insert(cases.end(), captured.begin(), captured.end());
    Generator generator(seed);
    for (int n = 0; n < random_count; ++n) {
        switch (n % 5) {
        case 0: case 1: cases.push_back(generator.matched()); break;
        case 2: cases.push_back(generator.scattered()); break;
        case 3: cases.push_back(generator.dominant()); break;
        default: cases.push_back(generator.unimodular(n % 2 ? 40 : 2000)); break;
        }
    }

    Bench bench(seed);
    std::mt19937 picks(seed + 1);
    for (size_t n = 0; n < cases.size(); ++n) {
        bool reset_first = n % 37 == 5;
        if (!bench.run(cases[n], int(n), reset_first)) {
            std::printf("FAIL solver hung, remaining systems skipped\n");
            break;
        }
    }

    std::printf("seed %u: %zu systems (%zu captured from the model), %d updated, %d resets\n", seed, cases.size(),
                captured.size(), bench.updated, bench.resets);
    std::printf("%d with a quotient beyond 62 bits, %d where the clamp of the exact quotient differs from the "
                "model\n",
                bench.wide, bench.differs);
    for (const auto &[group, counts] : bench.kinds)
        std::printf("  %-10s %5d systems, %5d updated\n", group.c_str(), counts[0], counts[1]);
    std::printf("clocks from start to done: min %d, mean %.1f, max %d\n", bench.latency_min,
                bench.solves ? double(bench.latency_sum) / bench.solves : 0.0, bench.latency_max);
    if (bench.solves != int(cases.size())) {
        std::printf("FAIL %d of %zu systems solved\n", bench.solves, cases.size());
        return 1;
    }
    if (bench.failures) {
        std::printf("FAILED %d checks\n", bench.failures);
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
