// Vote arithmetic, accumulator and peak search
#include "ght/model.hpp"

#include <cmath>
#include <cstdlib>

namespace ght {

namespace {

std::array<int32_t, kAngleCodes> make_cos_table() {
    std::array<int32_t, kAngleCodes> table{};
    for (int n = 0; n < kAngleCodes; ++n) {
        long double value = 16384.0L * std::cos(2.0L * 3.14159265358979323846264338327950288L * n / kAngleCodes);
        // std::round takes ties away from zero
        table[n] = int32_t(std::llround(value));
    }
    return table;
}

const std::array<int32_t, kAngleCodes> kCos = make_cos_table();

}  // namespace

int cos_table(int n) { return kCos[((n % kAngleCodes) + kAngleCodes) % kAngleCodes]; }

// The bank row turns with the word's xc, so one yc spreads over all twelve banks
int vote_bank(const Vote &vote) {
    return 12 * vote.scale + vote.xc % 4 + 4 * ((vote.yc % 3 + vote.xc / 4) % 3);
}

int vote_word(const Vote &vote) { return vote.xc / 4 + 16 * (vote.yc / 3) + 256 * (vote.rb / 3); }

int vote_field(const Vote &vote) { return vote.rb % 3; }

int Accumulator::cell(int xc, int yc, int rb, int scale) const {
    Vote v{uint8_t(scale), uint8_t(xc), uint8_t(yc), uint8_t(rb)};
    uint64_t word = words[size_t(vote_bank(v)) * kBankWords + vote_word(v)];
    return int((word >> (12 * vote_field(v))) & 0xFFF);
}

void Accumulator::add(const Vote &vote, int weight) {
    uint64_t &word = words[size_t(vote_bank(vote)) * kBankWords + vote_word(vote)];
    int shift = 12 * vote_field(vote);
    int count = int((word >> shift) & 0xFFF) + weight;
    if (count > kCellMax) count = kCellMax;
    word = (word & ~(uint64_t(0xFFF) << shift)) | (uint64_t(count) << shift);
}

PairTrace pair_trace(const Edge &edge, const TablePoint &point) {
    PairTrace t;
    t.phi = ((int(edge.angle) - int(point.angle)) % kAngleCodes + kAngleCodes) % kAngleCodes;
    t.rb = t.phi / 20;
    t.cos = kCos[t.phi];
    t.sin = kCos[(t.phi + 360) % kAngleCodes];
    t.u = t.cos * point.dx - t.sin * point.dy;
    t.v = t.sin * point.dx + t.cos * point.dy;
    t.u1 = (t.u + 1024) >> 11;
    t.v1 = (t.v + 1024) >> 11;
    for (int k = 0; k < kScales; ++k) {
        t.x[k] = ((int64_t(edge.x) << 20) + int64_t(t.u1) * kScaleK[k] + (int64_t(1) << 19)) >> 20;
        t.y[k] = ((int64_t(edge.y) << 20) + int64_t(t.v1) * kScaleK[k] + (int64_t(1) << 19)) >> 20;
    }
    return t;
}

int pair_votes(const Edge &edge, const TablePoint &point, std::array<Vote, 3> &votes,
               std::array<bool, 3> &valid) {
    PairTrace t = pair_trace(edge, point);
    int count = 0;
    for (int k = 0; k < kScales; ++k) {
        valid[k] = t.x[k] >= 0 && t.x[k] < kWidth && t.y[k] >= 0 && t.y[k] < kHeight;
        votes[k] = valid[k] ? Vote{uint8_t(k), uint8_t(t.x[k] / 10), uint8_t(t.y[k] / 10), uint8_t(t.rb)}
                            : Vote{uint8_t(k), 0, 0, uint8_t(t.rb)};
        count += valid[k];
    }
    return count;
}

void vote(const std::vector<Edge> &edges, uint32_t voted, const RTable &table,
          Accumulator &accumulator) {
    std::array<Vote, 3> votes;
    std::array<bool, 3> valid;
    uint32_t limit = voted < edges.size() ? voted : uint32_t(edges.size());
    for (uint32_t e = 0; e < limit; ++e)
        for (const TablePoint &point : table.points) {
            pair_votes(edges[e], point, votes, valid);
            for (int k = 0; k < kScales; ++k)
                if (valid[k]) accumulator.add(votes[k]);
        }
}

std::array<Peak, 4> peak_search(const Accumulator &accumulator) {
    // unpack into cell index order ((k * 24 + rb) * 48 + yc) * 64 + xc
    std::vector<uint16_t> cells(size_t(kScales) * kRotBins * kCellsY * kCellsX);
    for (int k = 0; k < kScales; ++k)
        for (int rb = 0; rb < kRotBins; ++rb)
            for (int yc = 0; yc < kCellsY; ++yc)
                for (int xc = 0; xc < kCellsX; ++xc)
                    cells[((size_t(k) * kRotBins + rb) * kCellsY + yc) * kCellsX + xc] =
                        uint16_t(accumulator.cell(xc, yc, rb, k));

    std::array<Peak, 4> peaks{};
    for (int pass = 0; pass < 4; ++pass) {
        Peak best;
        size_t index = 0;
        for (int k = 0; k < kScales; ++k)
            for (int rb = 0; rb < kRotBins; ++rb)
                for (int yc = 0; yc < kCellsY; ++yc)
                    for (int xc = 0; xc < kCellsX; ++xc, ++index) {
                        uint16_t count = cells[index];
                        if (count == 0 || (best.valid && count <= best.count)) continue;
                        bool suppressed = false;
                        for (int p = 0; p < pass && !suppressed; ++p) {
                            if (!peaks[p].valid) continue;
                            int drb = std::abs(rb - peaks[p].rb);
                            suppressed = std::abs(xc - peaks[p].xc) <= 2 &&
                                         std::abs(yc - peaks[p].yc) <= 2 &&
                                         std::min(drb, kRotBins - drb) <= 2;
                        }
                        if (suppressed) continue;
                        best = Peak{true, count, uint8_t(k), uint8_t(rb), uint8_t(yc), uint8_t(xc)};
                    }
        peaks[pass] = best;
    }
    return peaks;
}

std::array<Pose, 4> coarse_poses(const std::array<Peak, 4> &peaks) {
    std::array<Pose, 4> poses{};
    for (int i = 0; i < 4; ++i) {
        if (!peaks[i].valid) continue;
        Pose &pose = poses[i];
        pose.valid = true;
        pose.peak = peaks[i];
        pose.x = (10 * peaks[i].xc + 5) * 256;
        pose.y = (10 * peaks[i].yc + 5) * 256;
        pose.rotation = uint16_t((20 * peaks[i].rb + 10) * 128);
        pose.scale = uint16_t(kScaleK[peaks[i].scale]);
        pose.score = peaks[i].count;
    }
    return poses;
}

uint32_t crc32(const uint8_t *data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int b = 0; b < 8; ++b) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return crc ^ 0xFFFFFFFFu;
}

uint32_t RTable::crc() const {
    std::vector<uint8_t> bytes;
    for (const TablePoint &p : points) {
        uint16_t fields[3] = {p.angle, uint16_t(p.dx), uint16_t(p.dy)};
        for (uint16_t f : fields) {
            bytes.push_back(uint8_t(f >> 8));
            bytes.push_back(uint8_t(f));
        }
    }
    return crc32(bytes.data(), bytes.size());
}

uint64_t RTable::word(int index) const {
    const TablePoint &p = points.at(size_t(index));
    return uint64_t(p.angle & 0x1FF) | (uint64_t(uint16_t(p.dx) & 0xFFF) << 9) |
           (uint64_t(uint16_t(p.dy) & 0xFFF) << 21);
}

std::vector<uint8_t> result_payload(const FrameDescriptor &descriptor,
                                    const std::array<Pose, 4> &poses) {
    std::vector<uint8_t> out;
    auto put = [&](uint64_t value, int bytes) {
        for (int i = bytes - 1; i >= 0; --i) out.push_back(uint8_t(value >> (8 * i)));
    };

    // header
    put(0x4748, 2);
    put(1, 1);
    put(0x10, 1);
    put(descriptor.frame_number & 0xFFFF, 2);
    put(4, 2);

    // frame fields
    put(descriptor.frame_number, 4);
    put(uint32_t(descriptor.encoder), 4);
    put(descriptor.trigger & 0x1F, 1);
    put(descriptor.slot, 1);
    put(descriptor.flags, 2);
    put(descriptor.edges_found, 4);
    put(descriptor.edges_voted, 4);

    // pose records
    for (const Pose &pose : poses) {
        if (!pose.valid) {
            put(0, 8);
            put(0, 8);
            put(0, 8);
            continue;
        }
        put(1u | (pose.refined ? 2u : 0u) | (pose.found ? 4u : 0u), 1);
        put(pose.peak.scale, 1);
        put(pose.peak.rb, 1);
        put(0, 1);
        put(pose.peak.xc, 1);
        put(pose.peak.yc, 1);
        put(pose.peak.count, 2);
        put(uint32_t(pose.x), 4);
        put(uint32_t(pose.y), 4);
        put(pose.rotation, 2);
        put(pose.scale, 2);
        put(pose.score, 2);
        put(0, 2);
    }
    return out;
}

}  // namespace ght
