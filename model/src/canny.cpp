// Canny front end and CORDIC
#include "ght/model.hpp"

#include <cstdlib>

namespace ght {

namespace {

constexpr std::array<int32_t, 12> kAtan = {15360, 9068, 4791, 2432, 1221, 611,
                                           306,   153,  76,   38,   19,   10};

int floor_mod(int value, int modulus) {
    int r = value % modulus;
    return r < 0 ? r + modulus : r;
}

}  // namespace

void cordic_vector(int gx, int gy, int32_t &x, int32_t &z) {
    int32_t x0 = gx, y0 = gy, base = 0;
    if (gx < 0) {
        x0 = -gx;
        y0 = -gy;
        base = 61440;
    }
    int32_t y = y0 * 4;
    x = x0 * 4;
    z = 0;
    for (int i = 0; i < 12; ++i) {
        int32_t xs = x >> i, ys = y >> i;
        if (y >= 0) {
            x += ys;
            y -= xs;
            z += kAtan[i];
        } else {
            x -= ys;
            y += xs;
            z -= kAtan[i];
        }
    }
    z += base;
}

void cordic(int gx, int gy, int &magnitude, int &angle) {
    int32_t x, z;
    cordic_vector(gx, gy, x, z);
    magnitude = x >> 2;
    angle = floor_mod((z + 128) >> 8, kAngleCodes);
}

CannyStages canny_stages(const Image &image, const FrameConfig &config) {
    const int w = image.width, h = image.height;
    const size_t size = size_t(w) * h;
    CannyStages c;
    c.smooth.assign(size, 0);
    c.gx.assign(size, 0);
    c.gy.assign(size, 0);
    c.magnitude.assign(size, 0);
    c.angle.assign(size, 0);
    c.level.assign(size, 0);

    // smoothing
    static const int weight[3] = {1, 2, 1};
    for (int y = 1; y <= h - 2; ++y)
        for (int x = 1; x <= w - 2; ++x) {
            int32_t sum = 0;
            for (int j = -1; j <= 1; ++j)
                for (int i = -1; i <= 1; ++i)
                    sum += weight[i + 1] * weight[j + 1] * image.at(x + i, y + j);
            c.smooth[y * w + x] = (sum + 2) >> 2;
        }

    // gradient, magnitude and angle
    auto s = [&](int x, int y) { return c.smooth[y * w + x]; };
    for (int y = 2; y <= h - 3; ++y)
        for (int x = 2; x <= w - 3; ++x) {
            int gx = s(x + 1, y - 1) + 2 * s(x + 1, y) + s(x + 1, y + 1) - s(x - 1, y - 1) -
                     2 * s(x - 1, y) - s(x - 1, y + 1);
            int gy = s(x - 1, y + 1) + 2 * s(x, y + 1) + s(x + 1, y + 1) - s(x - 1, y - 1) -
                     2 * s(x, y - 1) - s(x + 1, y - 1);
            int m, a;
            cordic(gx, gy, m, a);
            c.gx[y * w + x] = gx;
            c.gy[y * w + x] = gy;
            c.magnitude[y * w + x] = m;
            c.angle[y * w + x] = a;
        }

    // non-maximum suppression
    static const int step[4][2] = {{1, 0}, {1, 1}, {0, 1}, {-1, 1}};
    for (int y = 3; y <= h - 4; ++y)
        for (int x = 3; x <= w - 4; ++x) {
            int m = c.magnitude[y * w + x];
            int d = ((c.angle[y * w + x] + 30) / 60) % 4;
            int fx = x + step[d][0], fy = y + step[d][1];
            int bx = x - step[d][0], by = y - step[d][1];
            if (!(m > c.magnitude[fy * w + fx] && m >= c.magnitude[by * w + bx])) continue;
            if (m >= config.thresh_high)
                c.level[y * w + x] = 2;
            else if (m >= config.thresh_low)
                c.level[y * w + x] = 1;
        }
    return c;
}

FrontEnd canny(const Image &image, const FrameConfig &config) {
    const int w = image.width, h = image.height;
    CannyStages c = canny_stages(image, config);
    FrontEnd out;
    out.width = w;
    out.height = h;
    out.edge_map.assign(size_t(w) * h, 0x1FF);

    // single-pass hysteresis and edge list
    for (int y = 4; y <= h - 5; ++y)
        for (int x = 4; x <= w - 5; ++x) {
            uint8_t l = c.level[y * w + x];
            bool edge = l == 2;
            if (l == 1)
                for (int j = -1; j <= 1 && !edge; ++j)
                    for (int i = -1; i <= 1; ++i)
                        if ((i || j) && c.level[(y + j) * w + x + i] == 2) {
                            edge = true;
                            break;
                        }
            if (!edge) continue;
            uint16_t angle = uint16_t(c.angle[y * w + x]);
            out.edge_map[y * w + x] = angle;
            if (out.edges.size() < size_t(kMaxEdges))
                out.edges.push_back({uint16_t(x), uint16_t(y), angle});
            else
                out.overflow = true;
        }
    out.found = uint32_t(out.edges.size());
    return out;
}

BitMaps bit_maps(const FrontEnd &frontend) {
    BitMaps maps;
    maps.rows.assign(18 * kHeight, 0);
    maps.columns.assign(14 * kWidth, 0);
    for (int y = 0; y < frontend.height; ++y)
        for (int x = 0; x < frontend.width; ++x) {
            if (frontend.edge_map[y * frontend.width + x] == 0x1FF) continue;
            maps.rows[18 * y + x / 36] |= uint64_t(1) << (x % 36);
            maps.columns[14 * x + y / 36] |= uint64_t(1) << (y % 36);
        }
    return maps;
}

}  // namespace ght
