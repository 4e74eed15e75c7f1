// Front-end testbench: sensor frames in, every result compared with ght::canny
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_front.h"
#include "verilated.h"

#include "ght/model.hpp"

namespace {

// Half periods in ps
constexpr uint64_t kSysHalf = 5556;
constexpr uint64_t kPixHalf = 23810;

constexpr int kDropLineLength = 1;
constexpr int kDropShortFrame = 2;
constexpr int kDropLongFrame = 3;
constexpr int kDropPixclk = 4;
constexpr int kDropOverrun = 5;

constexpr uint32_t kPause = 1u << 24;

struct Plan {
    std::string name;
    ght::Image image;
    int low = 1200;
    int high = 2400;
    int hblank = 40;
    int vblank = 400;
    int short_line = -1;
    int short_by = 0;
    int long_line = -1;
    int long_by = 0;
    int missing_line = -1;
    int lines_sent = -1;
    int extra_lines = 0;
    int pause_line = -1;
    int pause_cycles = 0;
    int pause_after = 0;
    bool fv_with_lv = false;
    // The registers of the next frame are written when this frame's raw pixels reach
    // this line, instead of at its frame_start
    int change_line = -1;
    int expect = 0;
};

struct Result {
    int x, y, edge, angle;
};

struct Pixel {
    int x, y, value;
};

struct Observed {
    std::vector<Pixel> pixels;
    std::vector<Result> results;
    int last_pixel = 0;
    size_t pixels_at_last = 0;
    bool done = false;
    int drop = 0;
};

int clip(int value) { return std::clamp(value, 0, 1023); }

ght::Image blank(int width, int height) {
    ght::Image image;
    image.width = width;
    image.height = height;
    image.pixels.assign(size_t(width) * height, 0);
    return image;
}

// Ramp background with filled rectangles, discs and ellipses, plus noise
ght::Image shapes(int width, int height, unsigned seed, int noise) {
    std::mt19937 rng(seed);
    auto uniform = [&](int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(rng); };
    ght::Image image = blank(width, height);
    std::vector<int> level(size_t(width) * height);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) level[y * width + x] = 300 + 200 * x / width + 60 * y / height;
    int count = std::max(3, width * height / 600);
    for (int n = 0; n < count; ++n) {
        int kind = uniform(0, 2);
        int cx = uniform(0, width - 1), cy = uniform(0, height - 1);
        int rx = uniform(2, std::max(3, width / 4)), ry = uniform(2, std::max(3, height / 4));
        int offset = uniform(60, 450) * (uniform(0, 1) ? 1 : -1);
        double theta = uniform(0, 179) * M_PI / 180.0;
        double c = std::cos(theta), s = std::sin(theta);
        for (int y = 0; y < height; ++y)
            for (int x = 0; x < width; ++x) {
                double u = (x - cx) * c + (y - cy) * s, v = -(x - cx) * s + (y - cy) * c;
                bool hit = kind == 0   ? std::abs(x - cx) <= rx && std::abs(y - cy) <= ry
                           : kind == 1 ? (x - cx) * (x - cx) + (y - cy) * (y - cy) <= rx * rx
                                       : (u * u) / (rx * rx) + (v * v) / (ry * ry) <= 1.0;
                if (hit) level[y * width + x] += offset;
            }
    }
    for (size_t i = 0; i < level.size(); ++i)
        image.pixels[i] = uint16_t(clip(level[i] + (noise ? uniform(-noise, noise) : 0)));
    return image;
}

// Thin lines and stripes, which give flat ridges and exact ties
ght::Image stripes(int width, int height, unsigned seed) {
    std::mt19937 rng(seed);
    ght::Image image = blank(width, height);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            int value = 200;
            if ((x / 3) % 4 == 0 && y < height / 2) value = 700;
            if ((y / 2) % 5 == 0 && y >= height / 2) value = 900;
            if (x == y || x == width - 1 - y) value = 1023;
            if (x % 7 == 0 && y % 5 == 0) value = int(rng() % 1024);
            image.pixels[y * width + x] = uint16_t(value);
        }
    return image;
}

// Full-scale steps and single pixels, for the largest gradients
ght::Image extremes(int width, int height) {
    ght::Image image = blank(width, height);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            bool bright = ((x / 5) + (y / 4)) % 2 == 0;
            if (x + y < width / 3) bright = x % 2 == y % 2;
            image.pixels[y * width + x] = bright ? 1023 : 0;
        }
    return image;
}

ght::Image noise(int width, int height, unsigned seed) {
    std::mt19937 rng(seed);
    ght::Image image = blank(width, height);
    for (auto &pixel : image.pixels) pixel = uint16_t(rng() % 1024);
    return image;
}

// Sensor cycles: bit 11 FRAME_VALID, bit 10 LINE_VALID, data below, or a PIXCLK pause
void append_frame(std::vector<uint32_t> &stream, const Plan &plan, std::mt19937 &rng) {
    const int width = plan.image.width, height = plan.image.height;
    auto idle = [&](bool fv, int cycles) {
        for (int i = 0; i < cycles; ++i) stream.push_back((fv ? 1u << 11 : 0u) | (rng() & 0x3FF));
    };
    idle(false, plan.vblank);
    idle(true, 17);
    int lines = plan.lines_sent >= 0 ? plan.lines_sent : height + plan.extra_lines;
    for (int y = 0; y < lines; ++y) {
        if (y == plan.pause_line) {
            idle(true, plan.pause_after);
            stream.push_back(kPause | uint32_t(plan.pause_cycles));
        }
        bool last = y == lines - 1;
        if (y != plan.missing_line) {
            int count = width;
            if (y == plan.short_line) count -= plan.short_by;
            if (y == plan.long_line) count += plan.long_by;
            for (int x = 0; x < count; ++x) {
                int value = (x < width && y < height) ? plan.image.at(x, y) : int(rng() & 0x3FF);
                stream.push_back((3u << 10) | uint32_t(value));
            }
        }
        if (last && plan.fv_with_lv) break;
        idle(true, plan.hblank);
    }
    if (!plan.fv_with_lv) idle(true, 9);
}

class Bench {
  public:
    explicit Bench(VerilatedContext *context) : top_(std::make_unique<Vtb_front>(context)) {}

    void run(const std::vector<Plan> &plans, const std::vector<uint32_t> &stream,
             std::vector<Observed> &observed, int &errors, int &stops) {
        std::vector<const Plan *> seen;
        for (const auto &plan : plans) seen.push_back(&plan);
        size_t next_config = 0;
        auto configure = [&]() {
            if (next_config >= seen.size()) return;
            const Plan &plan = *seen[next_config++];
            top_->cfg_width = plan.image.width;
            top_->cfg_height = plan.image.height;
            top_->cfg_thresh_low = plan.low;
            top_->cfg_thresh_high = plan.high;
        };
        configure();

        top_->rst = 1;
        top_->clk_sys = 0;
        top_->clk_pix = 0;
        top_->eval();

        uint64_t now = 0, next_sys = kSysHalf, next_pix = kPixHalf;
        uint64_t sys_cycles = 0, drain = 0;
        size_t position = 0;
        bool open = false;
        int change_line = -1;
        bool was_running = false;
        while (true) {
            now = std::min(next_sys, next_pix);
            bool sys_rise = false;
            if (next_sys == now) {
                top_->clk_sys = !top_->clk_sys;
                sys_rise = top_->clk_sys;
                next_sys += kSysHalf;
            }
            if (next_pix == now) {
                top_->clk_pix = !top_->clk_pix;
                next_pix += kPixHalf;
                if (!top_->clk_pix) {
                    uint32_t entry = position < stream.size() ? stream[position++] : 0;
                    if (entry & kPause) {
                        next_pix = now + uint64_t(entry & 0xFFFFFF) * 2 * kSysHalf;
                        entry = position < stream.size() ? stream[position++] : 0;
                    }
                    top_->sen_fv = (entry >> 11) & 1;
                    top_->sen_lv = (entry >> 10) & 1;
                    top_->sen_d = entry & 0x3FF;
                }
            }
            top_->eval();
            if (!sys_rise) continue;

            ++sys_cycles;
            if (sys_cycles == 40) top_->rst = 0;
            if (top_->rst) continue;

            if (was_running && !top_->pixclk_running) ++stops;
            was_running = top_->pixclk_running;

            if (top_->frame_start) {
                if (open) {
                    std::printf("error: frame_start inside a frame\n");
                    ++errors;
                }
                observed.emplace_back();
                open = true;
                change_line = -1;
                if (observed.size() <= seen.size()) change_line = seen[observed.size() - 1]->change_line;
                if (change_line < 0) configure();
            }
            if (top_->pix_valid && open && change_line >= 0 && top_->pix_y == change_line) {
                configure();
                change_line = -1;
            }
            if (top_->pix_valid) {
                if (open && top_->frame_start) {
                    std::printf("error: first pixel together with frame_start\n");
                    ++errors;
                }
                if (open)
                    observed.back().pixels.push_back({top_->pix_x, top_->pix_y, top_->pix_value});
                else
                    ++errors;
            }
            if (top_->res_valid) {
                if (open)
                    observed.back().results.push_back(
                        {top_->res_x, top_->res_y, top_->res_edge, top_->res_angle});
                else {
                    std::printf("error: result outside a frame\n");
                    ++errors;
                }
            }
            if (top_->frame_last_pixel && open) {
                observed.back().last_pixel++;
                observed.back().pixels_at_last = observed.back().pixels.size();
            }
            if (top_->frame_done || top_->frame_drop) {
                if (!open || (top_->frame_done && top_->frame_drop)) {
                    std::printf("error: frame_done or frame_drop without one open frame\n");
                    ++errors;
                } else {
                    observed.back().done = top_->frame_done;
                    observed.back().drop = top_->frame_drop ? top_->drop_reason : 0;
                }
                open = false;
            }

            if (position >= stream.size() && ++drain > 200000) break;
        }
        if (open) {
            std::printf("error: last frame never closed\n");
            ++errors;
        }
    }

  private:
    std::unique_ptr<Vtb_front> top_;
};

// Compare one observed frame with its plan, return true when it matches
bool check(const Plan &plan, const Observed &seen) {
    const int width = plan.image.width, height = plan.image.height;
    int faults = 0;
    auto fail = [&](const char *what) {
        if (faults++ < 8) std::printf("  %s: %s\n", plan.name.c_str(), what);
    };

    if (std::getenv("TB_VERBOSE"))
        std::printf("  %s: %zu pixels, %zu results, last pixel %d at %zu, drop %d\n",
                    plan.name.c_str(), seen.pixels.size(), seen.results.size(), seen.last_pixel,
                    seen.pixels_at_last, seen.drop);
    if (plan.expect) {
        if (seen.done) fail("frame_done on a frame that must drop");
        if (seen.drop != plan.expect) {
            std::printf("  %s: drop reason %d, expected %d\n", plan.name.c_str(), seen.drop,
                        plan.expect);
            ++faults;
        }
        if (seen.results.size() >= size_t(width) * height) fail("dropped frame gave every result");
        return faults == 0;
    }

    if (!seen.done || seen.drop) {
        std::printf("  %s: not done (drop reason %d)\n", plan.name.c_str(), seen.drop);
        return false;
    }
    if (seen.last_pixel != 1 || seen.pixels_at_last != size_t(width) * height)
        fail("frame_last_pixel missing, repeated or early");

    if (seen.pixels.size() != size_t(width) * height) fail("raw pixel count");
    for (size_t i = 0; i < seen.pixels.size() && i < size_t(width) * height; ++i) {
        int x = int(i % width), y = int(i / width);
        const Pixel &p = seen.pixels[i];
        if (p.x != x || p.y != y || p.value != plan.image.at(x, y)) {
            fail("raw pixel stream differs");
            break;
        }
    }

    ght::FrameConfig config;
    config.width = width;
    config.height = height;
    config.thresh_low = plan.low;
    config.thresh_high = plan.high;
    ght::FrontEnd model = ght::canny(plan.image, config);

    if (seen.results.size() != size_t(width) * height) {
        std::printf("  %s: %zu results, expected %d\n", plan.name.c_str(), seen.results.size(),
                    width * height);
        ++faults;
    }
    std::vector<ght::Edge> edges;
    int mismatches = 0;
    for (size_t i = 0; i < seen.results.size() && i < size_t(width) * height; ++i) {
        int x = int(i % width), y = int(i / width);
        const Result &r = seen.results[i];
        if (r.x != x || r.y != y) {
            fail("result out of raster order");
            break;
        }
        int expected = model.edge_map[i];
        bool edge = expected != 0x1FF;
        if (bool(r.edge) != edge || (edge && r.angle != expected)) {
            if (mismatches++ < 5)
                std::printf("  %s: (%d,%d) edge %d angle %d, model edge %d angle %d\n",
                            plan.name.c_str(), x, y, r.edge, r.angle, edge, edge ? expected : -1);
            ++faults;
        }
        if (r.edge) {
            if (edges.size() < size_t(ght::kMaxEdges))
                edges.push_back({uint16_t(x), uint16_t(y), uint16_t(r.angle)});
        }
    }
    if (edges != model.edges) fail("edge list differs from the model");
    std::printf("  %s: %dx%d, %zu edges, model %zu\n", plan.name.c_str(), width, height,
                edges.size(), model.edges.size());
    return faults == 0;
}

}  // namespace

int main(int argc, char **argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    bool full = true;
    for (int i = 1; i < argc; ++i)
        if (std::string(argv[i]) == "--short") full = false;

    std::vector<Plan> plans;
    auto add = [&](const std::string &name, ght::Image image) -> Plan & {
        plans.push_back(Plan{});
        plans.back().name = name;
        plans.back().image = std::move(image);
        return plans.back();
    };

    // The capture reset holds until PIXCLK has run 800 clocks
    add("shapes 64x48", shapes(64, 48, 1, 6)).vblank = 2000;
    add("shapes 64x48 low thresholds", shapes(64, 48, 2, 4)).low = 500;
    plans.back().high = 1500;
    add("short line", shapes(64, 48, 3, 6)).short_line = 10;
    plans.back().short_by = 3;
    plans.back().expect = kDropLineLength;
    add("stripes 64x48", stripes(64, 48, 4));
    add("missing line", shapes(64, 48, 5, 6)).missing_line = 20;
    plans.back().expect = kDropShortFrame;
    add("noise 64x48", noise(64, 48, 6)).low = 3000;
    plans.back().high = 9000;
    add("early FRAME_VALID fall", shapes(64, 48, 7, 6)).lines_sent = 30;
    plans.back().expect = kDropShortFrame;
    add("minimum 16x16", shapes(16, 16, 8, 3)).low = 300;
    plans.back().high = 800;
    add("extra lines", shapes(64, 48, 9, 6)).extra_lines = 2;
    plans.back().expect = kDropLongFrame;
    add("shapes 100x20", shapes(100, 20, 10, 5));
    add("long line", shapes(64, 48, 11, 6)).long_line = 5;
    plans.back().long_by = 2;
    plans.back().expect = kDropLineLength;
    add("FRAME_VALID falls with LINE_VALID", shapes(64, 48, 12, 6)).fv_with_lv = true;
    add("PIXCLK stop", shapes(64, 48, 13, 6)).pause_line = 20;
    plans.back().pause_cycles = 10000;
    plans.back().expect = kDropPixclk;
    add("after PIXCLK stop", shapes(64, 48, 14, 6)).vblank = 1200;
    add("noise thresholds defaults", noise(32, 32, 15));

    add("full-scale steps", extremes(64, 48)).low = 9000;
    plans.back().high = 16000;

    // Registers written in the middle of a frame: the running frame keeps its values and
    // the next one takes the new ones
    add("geometry and thresholds written in line 20", shapes(64, 48, 21, 6)).change_line = 20;
    add("after the geometry change", shapes(96, 40, 22, 6)).low = 500;
    plans.back().high = 1500;
    add("thresholds written in line 24", shapes(64, 48, 23, 6)).change_line = 24;
    plans.back().low = 500;
    plans.back().high = 1500;
    add("after the threshold change", shapes(64, 48, 24, 6)).low = 2000;
    plans.back().high = 4000;
    add("height written in line 10", shapes(64, 48, 25, 6)).change_line = 10;
    add("after the height change", shapes(64, 32, 26, 6));
    if (full) {
        std::mt19937 pick(1234);
        for (int n = 0; n < 24; ++n) {
            int width = 4 * int(4 + pick() % 37), height = int(16 + pick() % 100);
            int kind = int(pick() % 3);
            ght::Image image = kind == 0   ? shapes(width, height, 100 + n, int(pick() % 12))
                               : kind == 1 ? stripes(width, height, 100 + n)
                                           : noise(width, height, 100 + n);
            Plan &plan = add("random " + std::to_string(n), std::move(image));
            plan.low = int(300 + pick() % 3000);
            plan.high = plan.low + int(pick() % 4000);
            if (kind == 2) {
                plan.low += 4000;
                plan.high += 6000;
            }
        }
        add("shapes 640x480", shapes(640, 480, 16, 8));
        // The next frame fills the FIFO while this one flushes
        add("blanking shorter than the flush", shapes(96, 64, 20, 6)).vblank = 30;
        plans.back().expect = kDropOverrun;
        add("stripes 640x480, one line of blanking", stripes(640, 480, 17)).vblank = 800;
        add("shapes 96x64", shapes(96, 64, 18, 6)).vblank = 800;
    }

    std::mt19937 rng(99);
    std::vector<uint32_t> stream;
    for (const auto &plan : plans) append_frame(stream, plan, rng);
    // A PIXCLK stop between frames drops nothing
    for (int i = 0; i < 50; ++i) stream.push_back(0);
    stream.push_back(kPause | 9000);
    {
        Plan tail;
        tail.name = "after idle PIXCLK stop";
        tail.image = shapes(64, 48, 19, 6);
        tail.vblank = 2000;
        plans.push_back(tail);
        append_frame(stream, plans.back(), rng);
    }
    for (int i = 0; i < 600; ++i) stream.push_back(0);

    std::vector<Observed> observed;
    int errors = 0, stops = 0;
    Bench bench(context.get());
    bench.run(plans, stream, observed, errors, stops);

    int passed = 0, failed = 0;
    if (observed.size() != plans.size()) {
        std::printf("error: %zu frames seen, %zu sent\n", observed.size(), plans.size());
        ++failed;
    }
    for (size_t i = 0; i < plans.size() && i < observed.size(); ++i) {
        bool ok = check(plans[i], observed[i]);
        std::printf("%s %s\n", ok ? "PASS" : "FAIL", plans[i].name.c_str());
        (ok ? passed : failed)++;
    }
    if (stops != 2) {
        std::printf("FAIL pixclk_running fell %d times, expected 2\n", stops);
        ++failed;
    } else {
        std::printf("PASS pixclk_running fell twice\n");
        ++passed;
    }
    if (errors) {
        std::printf("FAIL %d protocol errors\n", errors);
        ++failed;
    } else {
        std::printf("PASS stream protocol\n");
        ++passed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
