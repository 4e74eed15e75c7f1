// Local refinement of the four peaks
#include "ght/model.hpp"

#include <algorithm>
#include <cstdlib>

namespace ght {

namespace {

using int128 = __int128;

constexpr int32_t kScaleGain = 159188;  // round(2^20 / (4 x CORDIC gain))
constexpr int kMinMatches = 8;
constexpr int kScaleLow = 13926;   // 0.85 in Q14, half a scale step beyond the voted range
constexpr int kScaleHigh = 18842;  // 1.15

int128 det3(const int128 m[4][4], int r0, int r1, int r2, int c0, int c1, int c2) {
    return m[r0][c0] * (m[r1][c1] * m[r2][c2] - m[r1][c2] * m[r2][c1]) -
           m[r0][c1] * (m[r1][c0] * m[r2][c2] - m[r1][c2] * m[r2][c0]) +
           m[r0][c2] * (m[r1][c0] * m[r2][c1] - m[r1][c1] * m[r2][c0]);
}

int128 det4(const int128 m[4][4]) {
    return m[0][0] * det3(m, 1, 2, 3, 1, 2, 3) - m[0][1] * det3(m, 1, 2, 3, 0, 2, 3) +
           m[0][2] * det3(m, 1, 2, 3, 0, 1, 3) - m[0][3] * det3(m, 1, 2, 3, 0, 1, 2);
}

// Quotient rounded half away from zero, divisor positive
int64_t divide_round(int128 numerator, int128 divisor) {
    int128 magnitude = numerator < 0 ? -numerator : numerator;
    int128 q = (2 * magnitude + divisor) / (2 * divisor);
    return int64_t(numerator < 0 ? -q : q);
}

// The RTL keeps the quotient and the sum in 64 bits, so both wrap as it does
int64_t wrapping_add(int64_t pose, int64_t delta) {
    return int64_t(uint64_t(pose) + uint64_t(delta));
}

int32_t clamp(int64_t value, int32_t low, int32_t high) {
    return int32_t(std::min<int64_t>(std::max<int64_t>(value, low), high));
}

struct Search {
    const FrontEnd &frontend;
    const BitMaps &maps;
    RefineStats &stats;

    // Bits of [low, high] along one row or column, read word by word
    std::vector<int> set_bits(bool horizontal, int line, int low, int high) {
        std::vector<int> found;
        const std::vector<uint64_t> &words = horizontal ? maps.rows : maps.columns;
        int base = horizontal ? 18 * line : 14 * line;
        for (int w = low / 36; w <= high / 36; ++w) {
            ++stats.bitmap_words;
            uint64_t word = words[size_t(base + w)];
            for (int bit = 0; bit < 36; ++bit) {
                int position = 36 * w + bit;
                if (position >= low && position <= high && ((word >> bit) & 1)) found.push_back(position);
            }
        }
        return found;
    }

    int angle_at(int x, int y) {
        ++stats.edge_map_words;
        return frontend.edge_map[size_t(y) * frontend.width + x];
    }
};

}  // namespace

bool solve_step(const RefineSystem &system, RefinePose &pose, int width, int height) {
    // Bring every sum under 2^24 with one common shift, so that the determinants
    // stay within 110 bits whatever the table offsets are.
    int64_t largest = 0;
    for (int i = 0; i < 4; ++i) {
        largest = std::max(largest, std::abs(system.right[i]));
        for (int j = 0; j < 4; ++j) largest = std::max(largest, std::abs(system.normal[i][j]));
    }
    int shift = 0;
    while ((largest >> shift) >= (int64_t(1) << 24)) ++shift;

    // Cramer's rule on the shifted system
    int128 m[4][4];
    int64_t right[4];
    for (int i = 0; i < 4; ++i) {
        right[i] = system.right[i] >> shift;
        for (int j = 0; j < 4; ++j) m[i][j] = system.normal[i][j] >> shift;
    }
    int128 determinant = det4(m);
    if (determinant <= 0) return false;
    int64_t delta[4];
    for (int c = 0; c < 4; ++c) {
        int128 replaced[4][4];
        for (int i = 0; i < 4; ++i)
            for (int j = 0; j < 4; ++j) replaced[i][j] = j == c ? int128(right[i]) : m[i][j];
        int scale = c < 2 ? 256 : 128;
        delta[c] = divide_round(det4(replaced) * scale, determinant);
    }
    pose.tx = clamp(wrapping_add(pose.tx, delta[0]), 0, width * 256 - 1);
    pose.ty = clamp(wrapping_add(pose.ty, delta[1]), 0, height * 256 - 1);
    pose.a = clamp(wrapping_add(pose.a, delta[2]), -24576, 24576);
    pose.b = clamp(wrapping_add(pose.b, delta[3]), -24576, 24576);
    return true;
}

std::array<Pose, 4> refine(const std::array<Peak, 4> &peaks, const FrontEnd &frontend,
                           const RTable &table, const FrameConfig &config,
                           const RefineSettings &settings, RefineStats *stats) {
    RefineStats local;
    RefineStats &count = stats ? *stats : local;
    BitMaps maps = bit_maps(frontend);
    Search search{frontend, maps, count};
    const int width = frontend.width, height = frontend.height;

    std::array<Pose, 4> poses{};
    for (int n = 0; n < 4; ++n) {
        const Peak &peak = peaks[n];
        if (!peak.valid) continue;

        // start at the cell centre
        int rotation_code = 20 * peak.rb + 10;
        int32_t k = kScaleK[peak.scale];
        RefinePose pose{(10 * peak.xc + 5) * 256, (10 * peak.yc + 5) * 256,
                        (k * cos_table(rotation_code) + 8192) >> 14,
                        (k * cos_table(rotation_code + 360) + 8192) >> 14};
        int score = 0;

        size_t iterations = settings.windows.size();
        for (size_t it = 0; it < iterations; ++it) {
            int window = settings.windows[it];
            int tolerance = settings.angle_tolerance[std::min(it, settings.angle_tolerance.size() - 1)];
            int candidates = settings.candidates[std::min(it, settings.candidates.size() - 1)];
            int32_t cx, cz;
            cordic_vector(pose.a, pose.b, cx, cz);
            int theta = (((cz + 128) >> 8) % kAngleCodes + kAngleCodes) % kAngleCodes;

            RefineSystem system;
            auto &normal = system.normal;
            auto &right = system.right;
            int matches = 0;

            for (const TablePoint &point : table.points) {
                // predicted edge point and gradient angle
                int32_t px = pose.tx - ((pose.a * point.dx - pose.b * point.dy + 256) >> 9);
                int32_t py = pose.ty - ((pose.b * point.dx + pose.a * point.dy + 256) >> 9);
                int angle = (point.angle + theta) % kAngleCodes;
                int32_t nx = cos_table(angle), ny = cos_table(angle + 360);
                int ix = (px + 128) >> 8, iy = (py + 128) >> 8;
                if (ix < 0 || ix >= width || iy < 0 || iy >= height) continue;

                // axis search, nearest candidates first
                bool horizontal = std::abs(nx) >= std::abs(ny);
                int centre = horizontal ? ix : iy;
                int predicted = horizontal ? px : py;
                int limit = (horizontal ? width : height) - 1;
                std::vector<int> bits = search.set_bits(horizontal, horizontal ? iy : ix,
                                                        std::max(0, centre - window),
                                                        std::min(limit, centre + window));
                std::sort(bits.begin(), bits.end(), [&](int l, int r) {
                    int dl = std::abs(256 * l - predicted), dr = std::abs(256 * r - predicted);
                    return dl != dr ? dl < dr : l < r;
                });
                int qx = -1, qy = -1;
                for (size_t c = 0; c < bits.size() && int(c) < candidates; ++c) {
                    int x = horizontal ? bits[c] : ix, y = horizontal ? iy : bits[c];
                    int difference = ((search.angle_at(x, y) - angle) % kAngleCodes + kAngleCodes) % kAngleCodes;
                    if (std::min(difference, kAngleCodes - difference) <= tolerance) {
                        qx = x;
                        qy = y;
                        break;
                    }
                }
                if (qx < 0) continue;
                ++matches;

                // one row of the point-to-line system
                int64_t residual = int64_t(nx) * (256 * qx - px) + int64_t(ny) * (256 * qy - py);
                int64_t target = (residual + 8192) >> 14;
                int32_t hx = (nx + 32) >> 6, hy = (ny + 32) >> 6;
                int64_t row[4] = {hx, hy, -((int64_t(hx) * point.dx + int64_t(hy) * point.dy + 512) >> 10),
                                  -((int64_t(hy) * point.dx - int64_t(hx) * point.dy + 512) >> 10)};
                for (int i = 0; i < 4; ++i) {
                    for (int j = 0; j < 4; ++j) normal[i][j] += row[i] * row[j];
                    right[i] += row[i] * target;
                }
            }
            score = matches;
            if (matches < kMinMatches) continue;
            RefinePose before = pose;
            bool updated = solve_step(system, pose, width, height);
            if (count.solves) count.solves->push_back({system, before, pose, width, height, updated});
        }

        // report
        Pose &out = poses[n];
        out.valid = true;
        out.refined = true;
        out.peak = peak;
        out.x = pose.tx;
        out.y = pose.ty;
        int32_t cx, cz;
        cordic_vector(pose.a, pose.b, cx, cz);
        out.rotation = uint16_t((((cz + 1) >> 1) % 61440 + 61440) % 61440);
        out.scale = uint16_t(clamp((int64_t(cx) * kScaleGain + (1 << 19)) >> 20, 0, 65535));
        out.score = uint16_t(score);
        out.found = score >= config.detect_threshold && out.scale >= kScaleLow && out.scale <= kScaleHigh;
    }
    return poses;
}

std::array<Pose, 4> refine(const std::array<Peak, 4> &peaks, const FrontEnd &frontend,
                           const RTable &table, const FrameConfig &config) {
    return refine(peaks, frontend, table, config, RefineSettings(), nullptr);
}

}  // namespace ght
