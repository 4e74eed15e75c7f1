// Bit-exact reference model of the part locator
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace ght {

constexpr int kWidth = 640;
constexpr int kHeight = 480;
constexpr int kAngleCodes = 480;
constexpr int kMaxPoints = 384;
constexpr int kMaxEdges = 32768;
constexpr int kCellsX = 64;
constexpr int kCellsY = 48;
constexpr int kRotBins = 24;
constexpr int kScales = 3;
constexpr int kCellMax = 4095;
constexpr int kBanks = 36;
constexpr int kBankWords = 2048;
constexpr std::array<int32_t, 3> kScaleK = {14746, 16384, 18022};

// Frame geometry and the processing registers of one frame
struct FrameConfig {
    int width = kWidth;
    int height = kHeight;
    int thresh_low = 1200;
    int thresh_high = 2400;
    int detect_threshold = 130;  // DETECT_THRESHOLD reset value
};

// 10-bit image, row-major, width * height pixels
struct Image {
    int width = kWidth;
    int height = kHeight;
    std::vector<uint16_t> pixels;
    uint16_t at(int x, int y) const { return pixels[y * width + x]; }
};

struct Edge {
    uint16_t x;
    uint16_t y;
    uint16_t angle;  // 0..479
    bool operator==(const Edge &) const = default;
};

// Canny result for every pixel: angle, or 0x1FF where there is no edge
struct FrontEnd {
    int width = kWidth;
    int height = kHeight;
    std::vector<uint16_t> edge_map;
    std::vector<Edge> edges;  // raster order, capped at kMaxEdges
    bool overflow = false;
    uint32_t found = 0;  // edges stored
};

struct TablePoint {
    uint16_t angle;  // 0..479
    int16_t dx;      // 1/8 px, -2048..2047
    int16_t dy;
    bool operator==(const TablePoint &) const = default;
};

struct RTable {
    std::vector<TablePoint> points;  // at most kMaxPoints, sorted by angle
    uint32_t crc() const;            // CRC-32 of the 6-byte download records
    uint64_t word(int index) const;  // 36-bit SRAM word
};

struct Vote {
    uint8_t scale;  // 0..2
    uint8_t xc;
    uint8_t yc;
    uint8_t rb;
    bool operator==(const Vote &) const = default;
};

struct Peak {
    bool valid = false;
    uint16_t count = 0;
    uint8_t scale = 0;
    uint8_t rb = 0;
    uint8_t yc = 0;
    uint8_t xc = 0;
    bool operator==(const Peak &) const = default;
};

struct Pose {
    bool valid = false;
    bool refined = false;
    bool found = false;
    Peak peak;
    int32_t x = 0;         // 1/256 px
    int32_t y = 0;         // 1/256 px
    uint16_t rotation = 0; // 1/128 angle code
    uint16_t scale = 0;    // 1/16384
    uint16_t score = 0;
};

// Accumulator in bank layout: bank * 2048 + word, three 12-bit fields a word
struct Accumulator {
    std::vector<uint64_t> words = std::vector<uint64_t>(kBanks * kBankWords, 0);
    int cell(int xc, int yc, int rb, int scale) const;
    void add(const Vote &vote, int weight = 1);
};

// Bank mapping of the specification
int vote_bank(const Vote &vote);   // 0..35
int vote_word(const Vote &vote);   // 0..2047
int vote_field(const Vote &vote);  // 0..2

// Canny front end, exactly as the RTL computes it
FrontEnd canny(const Image &image, const FrameConfig &config);

// Per-pixel values of every Canny stage, zero outside each stage's valid area
struct CannyStages {
    std::vector<int32_t> smooth, gx, gy, magnitude, angle;
    std::vector<uint8_t> level;  // after NMS: 0 none, 1 weak, 2 strong
};

CannyStages canny_stages(const Image &image, const FrameConfig &config);

// CORDIC magnitude and angle of one gradient
void cordic(int gx, int gy, int &magnitude, int &angle);

// CORDIC before scaling: x keeps the gain and two guard bits, z is base + z in 1/256 code
void cordic_vector(int gx, int gy, int32_t &x, int32_t &z);

// Intermediate values of one pair, X and Y before the frame check
struct PairTrace {
    int phi = 0;
    int rb = 0;
    int32_t cos = 0, sin = 0;
    int32_t u = 0, v = 0, u1 = 0, v1 = 0;
    std::array<int64_t, 3> x{}, y{};
};

PairTrace pair_trace(const Edge &edge, const TablePoint &point);

// Votes of one edge against one table point, in scale order; false where dropped
int pair_votes(const Edge &edge, const TablePoint &point, std::array<Vote, 3> &votes,
               std::array<bool, 3> &valid);

// Votes of the first `voted` edges into the accumulator
void vote(const std::vector<Edge> &edges, uint32_t voted, const RTable &table,
          Accumulator &accumulator);

// Four-pass peak search with suppression
std::array<Peak, 4> peak_search(const Accumulator &accumulator);

// Refinement of the peaks against the frame's edge map
std::array<Pose, 4> refine(const std::array<Peak, 4> &peaks, const FrontEnd &frontend,
                           const RTable &table, const FrameConfig &config);

// Coarse poses from peaks, as sent before refinement runs
std::array<Pose, 4> coarse_poses(const std::array<Peak, 4> &peaks);

struct FrameDescriptor {
    uint32_t frame_number = 0;
    int32_t encoder = 0;
    uint8_t trigger = 0;
    uint8_t slot = 0;
    uint16_t flags = 0;
    uint32_t edges_found = 0;
    uint32_t edges_voted = 0;
};

// UDP payload of the result packet
std::vector<uint8_t> result_payload(const FrameDescriptor &descriptor,
                                    const std::array<Pose, 4> &poses);

// Refinement settings and what one run of it cost
struct RefineSettings {
    std::vector<int> windows = {24, 8, 4, 1};           // search half-width per iteration, px
    std::vector<int> angle_tolerance = {16, 10, 10, 12};  // codes per iteration
    std::vector<int> candidates = {2, 2, 2, 2};         // angle checks per search
};

// Pose during refinement: tx, ty in 1/256 px, a = s cos(theta) and b = s sin(theta) in Q14
struct RefinePose {
    int32_t tx = 0, ty = 0;
    int32_t a = 0, b = 0;
    bool operator==(const RefinePose &) const = default;
};

// Normal equations of one iteration
struct RefineSystem {
    std::array<std::array<int64_t, 4>, 4> normal{};
    std::array<int64_t, 4> right{};
};

// One solve: common shift, Cramer's rule, rounding and the clamps of a width x height
// frame. Returns false and leaves the pose as it is when the determinant is not positive.
bool solve_step(const RefineSystem &system, RefinePose &pose, int width, int height);

// A system that reached the solve, with the pose before and after
struct SolveRecord {
    RefineSystem system;
    RefinePose before, after;
    int width = 0, height = 0;
    bool updated = false;
};

struct RefineStats {
    uint32_t bitmap_words = 0;
    uint32_t edge_map_words = 0;
    uint32_t words() const { return bitmap_words + edge_map_words; }
    std::vector<SolveRecord> *solves = nullptr;  // appended to when set
};

std::array<Pose, 4> refine(const std::array<Peak, 4> &peaks, const FrontEnd &frontend,
                           const RTable &table, const FrameConfig &config,
                           const RefineSettings &settings, RefineStats *stats);

// One-bit edge maps in the SRAM word layout (36 pixels a word)
struct BitMaps {
    std::vector<uint64_t> rows;     // line y at 18 y, pixel x in word x / 36
    std::vector<uint64_t> columns;  // column x at 14 x, pixel y in word y / 36
};

BitMaps bit_maps(const FrontEnd &frontend);

// Shared tables and checksums
int cos_table(int n);  // round(16384 cos(2 pi n / 480)), n taken mod 480
uint32_t crc32(const uint8_t *data, size_t length);

// Everything one frame produces
struct FrameResult {
    FrontEnd frontend;
    std::array<Peak, 4> peaks;
    std::array<Pose, 4> poses;
    FrameDescriptor descriptor;
    RefineStats stats;
};

// Whole frame as the hardware runs it: Canny, vote, peak search, poses, flags
FrameResult locate(const Image &image, const RTable &table, const FrameConfig &config,
                   const FrameDescriptor &descriptor, bool refine_poses,
                   uint32_t voted_limit = kMaxEdges,
                   const RefineSettings &settings = RefineSettings());

// File formats: 16-bit PGM (maxval 1023) and the text R-table
Image read_pgm(const std::string &path);
void write_pgm(const std::string &path, const Image &image);
RTable read_rtable(const std::string &path);
void write_rtable(const std::string &path, const RTable &table);

// Golden outputs at unit boundaries
void write_edges(const std::string &path, const FrontEnd &frontend);
void write_peaks(const std::string &path, const std::array<Peak, 4> &peaks);
void write_poses(const std::string &path, const std::array<Pose, 4> &poses);
void write_packet(const std::string &path, const std::vector<uint8_t> &payload);

}  // namespace ght
