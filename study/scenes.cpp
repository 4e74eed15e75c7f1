#include "scenes.hpp"

#include <algorithm>
#include <random>

namespace study {

const char *kind_name(SceneKind kind) {
    switch (kind) {
    case SceneKind::Part: return "part";
    case SceneKind::Empty: return "empty";
    case SceneKind::Bars: return "bars";
    }
    return "?";
}

namespace {

// Bright bars on the empty scene, half horizontal and half vertical, 6 to 14 px wide
void draw_bars(ght::Image &image, uint64_t seed) {
    std::mt19937_64 random(seed * 7919 + 17);
    auto uniform = [&](int low, int high) {
        return low + int(random() % uint64_t(high - low + 1));
    };
    for (int bar = 0; bar < 32; ++bar) {
        bool horizontal = bar % 2 == 0;
        int length = horizontal ? uniform(380, 600) : uniform(280, 440);
        int width = uniform(6, 14);
        int x0 = horizontal ? uniform(8, image.width - 8 - length) : uniform(8, image.width - 8 - width);
        int y0 = horizontal ? uniform(8, image.height - 8 - width) : uniform(8, image.height - 8 - length);
        int x1 = x0 + (horizontal ? length : width);
        int y1 = y0 + (horizontal ? width : length);
        int level = uniform(820, 980);
        for (int y = y0; y < y1; ++y)
            for (int x = x0; x < x1; ++x) image.pixels[size_t(y) * image.width + x] = uint16_t(level);
    }
}

}  // namespace

SceneEdges make_scene(SceneKind kind, uint64_t seed, const ght::Part &part) {
    ght::Scene scene =
        ght::render_scene(seed, part, ght::kWidth, ght::kHeight, kind != SceneKind::Part);
    if (kind == SceneKind::Bars) draw_bars(scene.image, seed);
    ght::FrontEnd frontend = ght::canny(scene.image, ght::FrameConfig());
    SceneEdges result;
    result.name = std::string(kind_name(kind)) + " " + std::to_string(seed);
    result.edges = frontend.edges;
    result.density = double(frontend.edges.size()) / (ght::kWidth * ght::kHeight);
    return result;
}

EdgeSource::EdgeSource(const std::vector<ght::Edge> &edges, size_t count,
                       const ght::RTable &table, Hash hash)
    : edges_(edges), count_(std::min(count, edges.size())), table_(table), hash_(hash) {}

bool EdgeSource::next(int lane, Offer &offer) {
    if (table_.points.empty()) return false;
    if (!holding_[lane] || point_[lane] == table_.points.size()) {
        if (cursor_ == count_) {
            holding_[lane] = false;
            return false;
        }
        edge_[lane] = cursor_++;
        point_[lane] = 0;
        holding_[lane] = true;
    }
    std::array<ght::Vote, 3> votes;
    std::array<bool, 3> valid;
    ght::pair_votes(edges_[edge_[lane]], table_.points[point_[lane]++], votes, valid);
    for (int k = 0; k < kGroups; ++k) {
        offer.valid[k] = valid[k];
        if (valid[k]) offer.target[k] = place(hash_, votes[k].xc, votes[k].yc, votes[k].rb);
    }
    return true;
}

uint64_t compare_with_model(const VotePath &path, Hash hash, const std::vector<ght::Edge> &edges,
                            size_t count, const ght::RTable &table) {
    ght::Accumulator reference;
    ght::vote(edges, uint32_t(count), table, reference);
    uint64_t mismatches = 0;
    for (int k = 0; k < ght::kScales; ++k)
        for (int rb = 0; rb < ght::kRotBins; ++rb)
            for (int yc = 0; yc < ght::kCellsY; ++yc)
                for (int xc = 0; xc < ght::kCellsX; ++xc)
                    if (path.cell(k, place(hash, xc, yc, rb)) != reference.cell(xc, yc, rb, k))
                        ++mismatches;
    return mismatches;
}

}  // namespace study
