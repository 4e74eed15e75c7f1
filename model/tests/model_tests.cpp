// Unit tests of the bit-exact model
#include "ght/model.hpp"
#include "ght/scene.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <filesystem>
#include <functional>
#include <string>
#include <unistd.h>

namespace {

int passed = 0, failed = 0;

void check(bool condition, const std::string &what) {
    if (condition) {
        ++passed;
    } else {
        ++failed;
        std::printf("FAIL %s\n", what.c_str());
    }
}

template <typename T>
void check_equal(const T &got, const T &want, const std::string &what) {
    check(got == want, what + ": got " + std::to_string(got) + ", want " + std::to_string(want));
}

ght::Image flat_image(int width, int height, uint16_t value) {
    ght::Image image;
    image.width = width;
    image.height = height;
    image.pixels.assign(size_t(width) * height, value);
    return image;
}

ght::FrameConfig config_for(const ght::Image &image) {
    ght::FrameConfig config;
    config.width = image.width;
    config.height = image.height;
    return config;
}

// CORDIC
void test_cordic() {
    struct Case {
        int gx, gy, magnitude, angle;
    } cases[] = {{100, 0, 165, 0}, {0, 100, 165, 120}, {-100, -1, 165, 241}, {-100, 0, 165, 240}};
    for (const Case &c : cases) {
        int magnitude, angle;
        ght::cordic(c.gx, c.gy, magnitude, angle);
        std::string name = "cordic(" + std::to_string(c.gx) + "," + std::to_string(c.gy) + ")";
        check_equal(magnitude, c.magnitude, name + " magnitude");
        check_equal(angle, c.angle, name + " angle");
    }

    // raw results worked by hand, iteration by iteration
    struct Raw {
        int gx, gy, x, z;
    } raws[] = {{100, 0, 663, -5}, {0, 100, 663, 30745}, {-100, -1, 661, 61645}};
    for (const Raw &r : raws) {
        int32_t x, z;
        ght::cordic_vector(r.gx, r.gy, x, z);
        std::string name = "cordic_vector(" + std::to_string(r.gx) + "," + std::to_string(r.gy) + ")";
        check_equal<int>(x, r.x, name + " x");
        check_equal<int>(z, r.z, name + " z");
    }

    // zero gradient has zero magnitude, its angle is never used
    int zero_magnitude, zero_angle;
    ght::cordic(0, 0, zero_magnitude, zero_angle);
    check_equal(zero_magnitude, 0, "cordic(0,0) magnitude");

    // largest gradient keeps its range
    int magnitude, angle;
    ght::cordic(-16368, -16368, magnitude, angle);
    check(magnitude > 38000 && magnitude < 38200, "cordic full-scale magnitude");
    check_equal(angle, 300, "cordic full-scale angle");
}

// Canny on hand-made steps
void test_canny_step() {
    ght::Image image = flat_image(64, 32, 100);
    for (int y = 0; y < 32; ++y)
        for (int x = 20; x < 64; ++x) image.pixels[y * 64 + x] = 500;
    ght::FrontEnd frontend = ght::canny(image, config_for(image));

    // the plateau at x = 19, 20 keeps its forward pixel
    check_equal<size_t>(frontend.edges.size(), 24, "step edge count");
    bool all_on_column = true;
    for (size_t i = 0; i < frontend.edges.size(); ++i) {
        const ght::Edge &e = frontend.edges[i];
        all_on_column = all_on_column && e.x == 20 && e.y == 4 + i && e.angle == 0;
    }
    check(all_on_column, "step edges at x = 20, rows 4..27, angle 0");
    check_equal<int>(frontend.edge_map[10 * 64 + 20], 0, "edge map angle");
    check_equal<int>(frontend.edge_map[10 * 64 + 19], 0x1FF, "edge map no edge");
    check(!frontend.overflow && frontend.found == 24, "step edge found count");

    // falling step along y points the gradient up
    ght::Image down = flat_image(32, 32, 600);
    for (int y = 12; y < 32; ++y)
        for (int x = 0; x < 32; ++x) down.pixels[y * 32 + x] = 200;
    frontend = ght::canny(down, config_for(down));
    check(!frontend.edges.empty() && frontend.edges[0].angle == 360 && frontend.edges[0].y == 12,
          "falling horizontal step at y = 12, angle 360");
}

// Stage values worked by hand on a single bright pixel
void test_canny_stages() {
    ght::Image dot = flat_image(16, 16, 0);
    dot.pixels[5 * 16 + 5] = 3;
    dot.pixels[10 * 16 + 10] = 1000;
    ght::CannyStages c = ght::canny_stages(dot, config_for(dot));
    check_equal(c.smooth[6 * 16 + 6], 1, "s = (3 + 2) >> 2 at a diagonal neighbour");
    check_equal(c.smooth[5 * 16 + 5], 3, "s = (48 + 2) >> 2 at the pixel");
    check_equal(c.smooth[5 * 16 + 6], 2, "s = (6 + 2) >> 2 beside it");

    // s around (10, 10): 250 on the diagonals, 500 beside, 1000 centre
    check_equal(c.gx[10 * 16 + 9], 3000, "gx left of the dot");
    check_equal(c.gy[10 * 16 + 9], 0, "gy left of the dot");
    check_equal(c.gx[9 * 16 + 10], 0, "gx above the dot");
    check_equal(c.gy[9 * 16 + 10], 3000, "gy above the dot");
    check_equal(c.gx[11 * 16 + 11], -2000, "gx below right");
    check_equal(c.gy[11 * 16 + 11], -2000, "gy below right");
    check_equal(c.angle[11 * 16 + 11], 300, "angle below right, 225 degrees");
    check_equal(c.magnitude[10 * 16 + 10], 0, "zero gradient at the centre");
}

void test_canny_thresholds() {
    // contrast 80 gives mag about 1580, weak only, so no edge
    ght::Image weak = flat_image(48, 24, 100);
    for (int y = 0; y < 24; ++y)
        for (int x = 20; x < 48; ++x) weak.pixels[y * 48 + x] = 180;
    check(ght::canny(weak, config_for(weak)).edges.empty(), "weak step alone gives no edge");

    // strong rows above a weak band: only the first weak row joins
    ght::Image mixed = flat_image(48, 40, 100);
    for (int y = 0; y < 40; ++y)
        for (int x = 20; x < 48; ++x) mixed.pixels[y * 48 + x] = y < 16 ? 250 : 180;
    ght::FrontEnd frontend = ght::canny(mixed, config_for(mixed));
    auto column_edge = [&](int y) { return frontend.edge_map[y * 48 + 20] != 0x1FF; };
    check(column_edge(10), "strong row is an edge");
    check(!column_edge(30), "weak row far from strong is not an edge");
    int first_missing = 16;
    while (first_missing < 35 && column_edge(first_missing)) ++first_missing;
    check(first_missing <= 19, "weak chain is not followed beyond one pixel");

    // raising the high threshold drops the strong rows
    ght::FrameConfig high = config_for(mixed);
    high.thresh_high = 6000;
    check(ght::canny(mixed, high).edges.empty(), "thresh_high register is used");
}

void test_edge_cap() {
    ght::Image stripes = flat_image(640, 480, 100);
    for (int y = 0; y < 480; ++y)
        for (int x = 0; x < 640; ++x) stripes.pixels[y * 640 + x] = (x / 4) % 2 ? 600 : 100;
    ght::FrontEnd frontend = ght::canny(stripes, config_for(stripes));
    check_equal<size_t>(frontend.edges.size(), size_t(ght::kMaxEdges), "edge list capped");
    check(frontend.overflow && frontend.found == uint32_t(ght::kMaxEdges), "overflow flagged");
    size_t map_edges = std::count_if(frontend.edge_map.begin(), frontend.edge_map.end(),
                                     [](uint16_t a) { return a != 0x1FF; });
    check(map_edges > size_t(ght::kMaxEdges), "edge map keeps edges beyond the cap");
}

void test_cos_table() {
    check_equal(ght::cos_table(0), 16384, "COS[0]");
    check_equal(ght::cos_table(1), 16383, "COS[1]");
    check_equal(ght::cos_table(40), 14189, "COS[40]");
    check_equal(ght::cos_table(80), 8192, "COS[80]");
    check_equal(ght::cos_table(120), 0, "COS[120]");
    check_equal(ght::cos_table(240), -16384, "COS[240]");
    check_equal(ght::cos_table(400), 8192, "COS[400]");
    bool symmetric = true;
    for (int n = 1; n < 480; ++n) symmetric = symmetric && ght::cos_table(n) == ght::cos_table(480 - n);
    check(symmetric, "COS symmetric");
}

// A vote worked by hand: 90 degrees, (10, -5) px turns into (5, 10) px
void test_vote_by_hand() {
    ght::Edge edge{100, 200, 130};
    ght::TablePoint point{10, 80, -40};
    std::array<ght::Vote, 3> votes;
    std::array<bool, 3> valid;
    int count = ght::pair_votes(edge, point, votes, valid);
    check_equal(count, 3, "hand vote count");
    check(votes[0] == ght::Vote{0, 10, 20, 6}, "hand vote scale 0.9 at X 105, Y 209");
    check(votes[1] == ght::Vote{1, 10, 21, 6}, "hand vote scale 1.0 at X 105, Y 210");
    check(votes[2] == ght::Vote{2, 10, 21, 6}, "hand vote scale 1.1 at X 105, Y 211");
    check_equal(ght::vote_bank(votes[0]), 2 + 4 * 1, "hand vote bank, row (2 + 2) mod 3");
    check_equal(ght::vote_word(votes[0]), 610, "hand vote word");
    check_equal(ght::vote_field(votes[0]), 0, "hand vote field");
    check_equal(ght::vote_bank(votes[2]), 24 + 2 + 4 * 2, "scale 1.1 bank group, row (0 + 2) mod 3");

    // rounding of u1 and X at 30 degrees, (2, 0) px
    ght::PairTrace t = ght::pair_trace({100, 200, 50}, {10, 16, 0});
    check(t.phi == 40 && t.rb == 2 && t.cos == 14189 && t.sin == 8192, "trace angle and table values");
    check(t.u == 227024 && t.v == 131072, "trace u, v");
    check_equal(t.u1, 111, "u1 = (227024 + 1024) >>> 11");
    check_equal(t.v1, 64, "v1 = (131072 + 1024) >>> 11");
    check(t.x[0] == 102 && t.x[1] == 102 && t.x[2] == 102, "X rounds 101.56, 102.23 and 102.41");
    check(t.y[0] == 201 && t.y[1] == 201 && t.y[2] == 201, "Y rounds 201.40, 201.50 down and 201.60");
    ght::PairTrace back = ght::pair_trace({100, 200, 10}, {50, 16, 0});
    check(back.phi == 440 && back.u1 == 111 && back.v1 == -64 && back.y[1] == 199,
          "negative v1 rounds towards minus infinity");

    // rotation bin comes from phi = (a_e - a_p) mod 480
    ght::Edge wrap{300, 200, 5};
    ght::TablePoint late{470, 0, 0};
    ght::pair_votes(wrap, late, votes, valid);
    check(votes[1] == ght::Vote{1, 30, 20, 0} && valid[1], "phi wraps to 15, bin 0");

    // votes beyond the frame are dropped
    ght::Edge corner{2, 2, 10};
    ght::TablePoint left{10, -80, 0};
    count = ght::pair_votes(corner, left, votes, valid);
    check(count == 0 && !valid[0] && !valid[1] && !valid[2], "votes left of the frame dropped");
    ght::Edge bottom{320, 478, 0};
    ght::TablePoint down{0, 0, 12};
    count = ght::pair_votes(bottom, down, votes, valid);
    check(count == 1 && valid[0] && !valid[1] && !valid[2], "votes below the frame dropped by scale");
}

void test_accumulator() {
    ght::Accumulator accumulator;
    ght::Vote v{2, 63, 47, 23};
    for (int i = 0; i < 5000; ++i) accumulator.add(v);
    check_equal(accumulator.cell(63, 47, 23, 2), 4095, "cell saturates at 4095");
    ght::Vote neighbour{2, 63, 47, 22};
    accumulator.add(neighbour, 7);
    check_equal(accumulator.cell(63, 47, 22, 2), 7, "field of the same word");
    check_equal(accumulator.cell(63, 47, 23, 2), 4095, "saturated field untouched");
    check_equal(ght::vote_word(v), 15 + 16 * 15 + 256 * 7, "last word");

    // Diagonal mapping: one cell per (bank, word, field), and any twelve
    // neighbouring cells of one line land in the twelve banks of their group
    std::vector<int> owners(size_t(ght::kBanks) * ght::kBankWords * 3, 0);
    bool spread = true;
    for (int k = 0; k < 3; ++k)
        for (int rb = 0; rb < 24; ++rb)
            for (int yc = 0; yc < 48; ++yc) {
                int banks[64];
                for (int xc = 0; xc < 64; ++xc) {
                    ght::Vote cell{uint8_t(k), uint8_t(xc), uint8_t(yc), uint8_t(rb)};
                    banks[xc] = ght::vote_bank(cell) - 12 * k;
                    ++owners[(size_t(banks[xc] + 12 * k) * ght::kBankWords + ght::vote_word(cell)) * 3 +
                             ght::vote_field(cell)];
                }
                for (int first = 0; first + 12 <= 64; ++first) {
                    int covered = 0;
                    for (int xc = first; xc < first + 12; ++xc) covered |= 1 << banks[xc];
                    spread = spread && covered == 0xFFF;
                }
            }
    check(std::count(owners.begin(), owners.end(), 1) == 3 * 24 * 48 * 64 &&
              *std::max_element(owners.begin(), owners.end()) == 1,
          "every cell has its own place");
    check(spread, "twelve neighbouring cells of a line cover the twelve banks");

    // vote() lands exactly the pair votes
    ght::RTable table;
    table.points = {{0, 80, 0}, {100, -40, 24}, {479, 8, -8}};
    std::vector<ght::Edge> edges = {{100, 100, 20}, {300, 200, 250}, {5, 470, 479}};
    ght::Accumulator voted, expected;
    ght::vote(edges, 2, table, voted);
    for (int e = 0; e < 2; ++e)
        for (const ght::TablePoint &p : table.points) {
            std::array<ght::Vote, 3> votes;
            std::array<bool, 3> valid;
            ght::pair_votes(edges[e], p, votes, valid);
            for (int k = 0; k < 3; ++k)
                if (valid[k]) expected.add(votes[k]);
        }
    check(voted.words == expected.words, "vote() is the sum of pair votes over the voted prefix");
}

void set_cell(ght::Accumulator &accumulator, int xc, int yc, int rb, int k, int count) {
    accumulator.add(ght::Vote{uint8_t(k), uint8_t(xc), uint8_t(yc), uint8_t(rb)}, count);
}

// Top four kept in a streaming list, a shoulder may evict an unrelated entry
std::vector<ght::Peak> streaming_top_four(const ght::Accumulator &accumulator) {
    std::vector<ght::Peak> list;
    auto near = [](const ght::Peak &a, int xc, int yc, int rb) {
        int drb = std::abs(rb - a.rb);
        return std::abs(xc - a.xc) <= 2 && std::abs(yc - a.yc) <= 2 && std::min(drb, 24 - drb) <= 2;
    };
    for (int k = 0; k < 3; ++k)
        for (int rb = 0; rb < 24; ++rb)
            for (int yc = 0; yc < 48; ++yc)
                for (int xc = 0; xc < 64; ++xc) {
                    int count = accumulator.cell(xc, yc, rb, k);
                    if (!count) continue;
                    ght::Peak cell{true, uint16_t(count), uint8_t(k), uint8_t(rb), uint8_t(yc), uint8_t(xc)};
                    auto clash = std::find_if(list.begin(), list.end(),
                                              [&](const ght::Peak &p) { return near(p, xc, yc, rb); });
                    if (clash != list.end()) {
                        if (clash->count < count) *clash = cell;
                        continue;
                    }
                    if (list.size() < 4) {
                        list.push_back(cell);
                    } else {
                        auto weakest = std::min_element(list.begin(), list.end(),
                                                        [](auto &a, auto &b) { return a.count < b.count; });
                        if (weakest->count < count) *weakest = cell;
                    }
                }
    return list;
}

void test_peak_search() {
    ght::Accumulator accumulator;

    // three modest peaks scanned first, then shoulders, then the true peak
    set_cell(accumulator, 5, 5, 0, 0, 50);
    set_cell(accumulator, 40, 30, 3, 0, 40);
    set_cell(accumulator, 60, 10, 20, 0, 30);
    set_cell(accumulator, 20, 20, 10, 1, 90);
    set_cell(accumulator, 25, 20, 10, 1, 85);
    set_cell(accumulator, 20, 23, 11, 1, 80);
    set_cell(accumulator, 22, 22, 12, 1, 100);

    std::array<ght::Peak, 4> peaks = ght::peak_search(accumulator);
    check(peaks[0] == ght::Peak{true, 100, 1, 12, 22, 22}, "true peak first");
    check(peaks[1] == ght::Peak{true, 85, 1, 10, 20, 25}, "cell three columns away kept second");
    check(peaks[2] == ght::Peak{true, 50, 0, 0, 5, 5}, "suppressed shoulders skipped");
    check(peaks[3] == ght::Peak{true, 40, 0, 3, 30, 40}, "fourth pass");

    // shoulders that do not suppress each other, all scanned before their peak
    ght::Accumulator shoulders;
    set_cell(shoulders, 5, 5, 0, 0, 50);
    set_cell(shoulders, 40, 30, 3, 0, 40);
    set_cell(shoulders, 60, 10, 20, 0, 30);
    set_cell(shoulders, 10, 40, 22, 0, 20);
    set_cell(shoulders, 17, 20, 10, 1, 95);
    set_cell(shoulders, 20, 20, 13, 1, 96);
    set_cell(shoulders, 21, 20, 9, 1, 97);
    set_cell(shoulders, 19, 20, 11, 2, 99);
    peaks = ght::peak_search(shoulders);
    check(peaks[0] == ght::Peak{true, 99, 2, 11, 20, 19} && peaks[1].count == 50 && peaks[2].count == 40 &&
              peaks[3].count == 30,
          "four-pass search returns the true four");
    std::vector<ght::Peak> streamed = streaming_top_four(shoulders);
    bool streaming_lost = std::none_of(streamed.begin(), streamed.end(),
                                       [](const ght::Peak &p) { return p.count == 30 || p.count == 40; });
    check(streaming_lost, "streaming list loses peaks 40 and 30 on the same cells");

    // ties go to the smaller index, rotation wraps, empty passes stay invalid
    ght::Accumulator ties;
    set_cell(ties, 50, 40, 5, 2, 9);
    set_cell(ties, 10, 40, 5, 2, 9);
    set_cell(ties, 10, 10, 23, 0, 8);
    set_cell(ties, 11, 11, 1, 0, 7);
    set_cell(ties, 10, 10, 3, 0, 6);
    peaks = ght::peak_search(ties);
    check(peaks[0] == ght::Peak{true, 9, 2, 5, 40, 10}, "tie to the smaller cell index");
    check(peaks[1] == ght::Peak{true, 9, 2, 5, 40, 50}, "tie partner second");
    check(peaks[2] == ght::Peak{true, 8, 0, 23, 10, 10}, "bin 23 peak");
    check(peaks[3] == ght::Peak{true, 6, 0, 3, 10, 10}, "bin 1 suppressed by bin 23, bin 3 not");

    ght::Accumulator sparse;
    set_cell(sparse, 30, 30, 12, 0, 3);
    set_cell(sparse, 31, 30, 12, 2, 2);
    peaks = ght::peak_search(sparse);
    check(peaks[0].valid && !peaks[1].valid && !peaks[2].valid && !peaks[3].valid,
          "suppression across scales, empty passes invalid");
}

void test_crc_and_table_word() {
    const char *text = "123456789";
    check_equal(ght::crc32(reinterpret_cast<const uint8_t *>(text), 9), 0xCBF43926u, "CRC-32 check value");

    ght::RTable table;
    table.points = {{479, -1, 2047}};
    uint64_t word = table.word(0);
    check(word == (479ull | (0xFFFull << 9) | (2047ull << 21)), "36-bit table word");
    uint8_t record[6] = {0x01, 0xDF, 0xFF, 0xFF, 0x07, 0xFF};
    check_equal(table.crc(), ght::crc32(record, 6), "table CRC over 6-byte records");
}

void test_payload() {
    std::array<ght::Peak, 4> peaks{};
    peaks[0] = {true, 1234, 1, 5, 7, 9};
    std::array<ght::Pose, 4> poses = ght::coarse_poses(peaks);
    poses[0].found = true;
    ght::FrameDescriptor d;
    d.frame_number = 0x01020304;
    d.encoder = -2;
    d.trigger = 0x15;
    d.slot = 3;
    d.flags = 0x0180;
    d.edges_found = 21504;
    d.edges_voted = 20000;
    std::vector<uint8_t> p = ght::result_payload(d, poses);
    check_equal<size_t>(p.size(), 124, "payload length");
    check(p[0] == 0x47 && p[1] == 0x48 && p[2] == 1 && p[3] == 0x10 && p[4] == 0x03 && p[5] == 0x04 &&
              p[6] == 0 && p[7] == 4,
          "payload header");
    check(p[8] == 1 && p[9] == 2 && p[10] == 3 && p[11] == 4, "frame number");
    check(p[12] == 0xFF && p[13] == 0xFF && p[14] == 0xFF && p[15] == 0xFE, "encoder signed");
    check(p[16] == 0x15 && p[17] == 3 && p[18] == 0x01 && p[19] == 0x80, "trigger, slot, flags");
    check(p[20] == 0 && p[21] == 0 && p[22] == 0x54 && p[23] == 0x00, "edges found");
    check(p[26] == 0x4E && p[27] == 0x20, "edges voted");
    const uint8_t *r = &p[28];
    check(r[0] == 5 && r[1] == 1 && r[2] == 5 && r[3] == 0 && r[4] == 9 && r[5] == 7, "pose flags and cell");
    check(r[6] == 0x04 && r[7] == 0xD2, "pose votes");
    check(r[8] == 0 && r[9] == 0 && r[10] == 0x5F && r[11] == 0x00, "x = 95 px");
    check(r[12] == 0 && r[13] == 0 && r[14] == 0x4B && r[15] == 0x00, "y = 75 px");
    check(r[16] == 0x37 && r[17] == 0x00, "rotation = bin centre 110 codes");
    check(r[18] == 0x40 && r[19] == 0x00 && r[20] == 0x04 && r[21] == 0xD2, "scale and score");
    check(std::all_of(p.begin() + 52, p.end(), [](uint8_t b) { return b == 0; }), "invalid poses are zero");
}

void test_bit_maps() {
    ght::FrontEnd frontend;
    frontend.edge_map.assign(640 * 480, 0x1FF);
    frontend.edge_map[5 * 640 + 37] = 100;
    frontend.edge_map[479 * 640 + 639] = 7;
    ght::BitMaps maps = ght::bit_maps(frontend);
    check(maps.rows[18 * 5 + 1] == 2 && maps.columns[14 * 37] == 32, "bit map of (37, 5)");
    check(maps.rows[18 * 479 + 17] == 1ull << 27 && maps.columns[14 * 639 + 13] == 1ull << 11,
          "bit map of (639, 479)");
    size_t bits = 0;
    for (uint64_t w : maps.rows) bits += __builtin_popcountll(w);
    check_equal<size_t>(bits, 2, "row map has two bits");
}

void test_files() {
    std::string dir = std::filesystem::temp_directory_path() / ("ght_model_tests_" + std::to_string(getpid()));
    std::filesystem::create_directories(dir);
    ght::Image image = flat_image(16, 16, 0);
    for (size_t i = 0; i < image.pixels.size(); ++i) image.pixels[i] = uint16_t((i * 37) % 1024);
    ght::write_pgm(dir + "/a.pgm", image);
    ght::Image back = ght::read_pgm(dir + "/a.pgm");
    check(back.width == 16 && back.height == 16 && back.pixels == image.pixels, "PGM round trip");

    ght::RTable table;
    table.points = {{3, -2048, 2047}, {400, 17, -9}};
    ght::write_rtable(dir + "/t.rtab", table);
    check(ght::read_rtable(dir + "/t.rtab").points == table.points, "rtable round trip");
    bool refused = false;
    {
        std::FILE *f = std::fopen((dir + "/bad.rtab").c_str(), "w");
        std::fputs("rtable 1 00000000\n3 0 0\n", f);
        std::fclose(f);
    }
    try {
        ght::read_rtable(dir + "/bad.rtab");
    } catch (const std::exception &) {
        refused = true;
    }
    check(refused, "rtable with a wrong CRC refused");
    std::filesystem::remove_all(dir);
}

void test_scene_and_teach() {
    ght::Part part = ght::load_part(ght::default_part_path());
    check(part.extent() > 90 && part.extent() < 125, "part about 190 px across");

    ght::Scene a = ght::render_scene(1234, part, 640, 480, false);
    ght::Scene b = ght::render_scene(1234, part, 640, 480, false);
    ght::Scene c = ght::render_scene(1235, part, 640, 480, false);
    check(a.image.pixels == b.image.pixels, "same seed renders the same scene");
    check(a.image.pixels != c.image.pixels, "another seed renders another scene");
    check(a.truth.present && a.truth.scale >= 0.9 && a.truth.scale <= 1.1 && a.truth.rotation_deg >= 0 &&
              a.truth.rotation_deg < 360,
          "truth in range");
    check(a.occluded >= 0.2 && a.occluded < 0.3, "a fifth of the contour occluded");
    bool ten_bit = std::all_of(a.image.pixels.begin(), a.image.pixels.end(), [](uint16_t p) { return p < 1024; });
    check(ten_bit, "pixels are 10-bit");
    ght::Scene empty = ght::render_scene(1234, part, 640, 480, true);
    check(!empty.truth.present, "empty scene has no part");
    ght::Scene small = ght::render_scene(7, part, 96, 64, false);
    check(small.image.width == 96 && small.image.pixels.size() == 96 * 64, "small frame renders");

    ght::RTable table = ght::teach(part, ght::FrameConfig());
    check_equal<size_t>(table.points.size(), 384, "taught points");
    check(std::is_sorted(table.points.begin(), table.points.end(),
                         [](auto &l, auto &r) { return l.angle < r.angle; }),
          "table sorted by angle");

    // clean render at a known pose refines to it
    ght::Truth pose{true, 301.3, 222.6, 37.0, 1.04};
    ght::Image image = ght::render_part(part, 640, 480, pose, 300, 800);
    ght::FrameConfig config;
    ght::FrameResult result = ght::locate(image, table, config, ght::FrameDescriptor(), true);
    const ght::Pose &best = result.poses[0];
    double rotation = best.rotation / 128.0 * 0.75;
    check(best.found && std::abs(best.x / 256.0 - pose.x) < 0.3 && std::abs(best.y / 256.0 - pose.y) < 0.3,
          "refined position on a clean render");
    check(std::abs(rotation - pose.rotation_deg) < 0.3 && std::abs(best.scale / 16384.0 - pose.scale) < 0.005,
          "refined rotation and scale on a clean render");
    check(result.stats.words() > 0 && result.stats.words() <= 28000, "refinement words within budget");
    check((result.descriptor.flags & 0x180) == 0x100, "found flag, not coarse");

    // a fit that leaves 0.85..1.15 is never found, whatever its score
    ght::Truth large{true, 320.0, 240.0, 100.0, 1.2};
    ght::Image large_image = ght::render_part(part, 640, 480, large, 300, 800);
    ght::FrameResult outside = ght::locate(large_image, table, config, ght::FrameDescriptor(), true);
    const ght::Pose &fit = outside.poses[0];
    check(fit.score >= config.detect_threshold && fit.scale > 18842 && !fit.found,
          "scale 1.2 fits with a high score but is not found");

    ght::FrameResult coarse = ght::locate(image, table, config, ght::FrameDescriptor(), false, 100);
    check(coarse.descriptor.edges_voted == 100 && (coarse.descriptor.flags & 0x82) == 0x82,
          "voted prefix sets truncated and coarse");
}

}  // namespace

int main() {
    std::function<void()> tests[] = {test_cordic,     test_canny_step,        test_canny_stages, test_canny_thresholds, test_edge_cap,
                                     test_cos_table,  test_vote_by_hand,      test_accumulator,      test_peak_search,
                                     test_crc_and_table_word, test_payload,   test_bit_maps,         test_files,
                                     test_scene_and_teach};
    for (auto &test : tests) {
        try {
            test();
        } catch (const std::exception &error) {
            check(false, std::string("exception: ") + error.what());
        }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
