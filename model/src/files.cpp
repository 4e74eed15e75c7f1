// File formats of the model tools
#include "ght/model.hpp"

#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace ght {

namespace {

std::ofstream open_out(const std::string &path) {
    std::ofstream out(path, std::ios::binary);
    if (!out) throw std::runtime_error("cannot write " + path);
    return out;
}

std::ifstream open_in(const std::string &path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw std::runtime_error("cannot read " + path);
    return in;
}

std::string next_token(std::istream &in) {
    std::string token;
    while (in >> token) {
        if (token[0] != '#') return token;
        std::string rest;
        std::getline(in, rest);
    }
    throw std::runtime_error("PGM header ends early");
}

}  // namespace

Image read_pgm(const std::string &path) {
    std::ifstream in = open_in(path);
    if (next_token(in) != "P5") throw std::runtime_error(path + ": not a P5 PGM");
    Image image;
    image.width = std::stoi(next_token(in));
    image.height = std::stoi(next_token(in));
    int maxval = std::stoi(next_token(in));
    if (maxval != 1023) throw std::runtime_error(path + ": maxval must be 1023");
    in.get();
    size_t count = size_t(image.width) * image.height;
    std::vector<uint8_t> raw(count * 2);
    if (!in.read(reinterpret_cast<char *>(raw.data()), std::streamsize(raw.size())))
        throw std::runtime_error(path + ": pixel data ends early");
    image.pixels.resize(count);
    for (size_t i = 0; i < count; ++i) {
        image.pixels[i] = uint16_t((raw[2 * i] << 8) | raw[2 * i + 1]);
        if (image.pixels[i] > 1023) throw std::runtime_error(path + ": pixel above 1023");
    }
    return image;
}

void write_pgm(const std::string &path, const Image &image) {
    std::ofstream out = open_out(path);
    out << "P5\n" << image.width << ' ' << image.height << "\n1023\n";
    std::vector<uint8_t> raw;
    raw.reserve(image.pixels.size() * 2);
    for (uint16_t p : image.pixels) {
        raw.push_back(uint8_t(p >> 8));
        raw.push_back(uint8_t(p));
    }
    out.write(reinterpret_cast<const char *>(raw.data()), std::streamsize(raw.size()));
}

RTable read_rtable(const std::string &path) {
    std::ifstream in = open_in(path);
    std::string tag, crc_text;
    int count;
    if (!(in >> tag >> count >> crc_text) || tag != "rtable" || count < 0 || count > kMaxPoints)
        throw std::runtime_error(path + ": bad rtable header");
    RTable table;
    for (int i = 0; i < count; ++i) {
        int angle, dx, dy;
        if (!(in >> angle >> dx >> dy)) throw std::runtime_error(path + ": rtable ends early");
        if (angle < 0 || angle >= kAngleCodes || dx < -2048 || dx > 2047 || dy < -2048 || dy > 2047)
            throw std::runtime_error(path + ": point out of range");
        table.points.push_back({uint16_t(angle), int16_t(dx), int16_t(dy)});
    }
    uint32_t stored = uint32_t(std::stoul(crc_text, nullptr, 16));
    if (stored != table.crc()) throw std::runtime_error(path + ": CRC mismatch");
    return table;
}

void write_rtable(const std::string &path, const RTable &table) {
    std::ofstream out = open_out(path);
    char crc_text[16];
    std::snprintf(crc_text, sizeof crc_text, "%08x", table.crc());
    out << "rtable " << table.points.size() << ' ' << crc_text << '\n';
    for (const TablePoint &p : table.points) out << p.angle << ' ' << p.dx << ' ' << p.dy << '\n';
}

void write_edges(const std::string &path, const FrontEnd &frontend) {
    std::ostringstream text;
    text << "edges " << frontend.found << ' ' << (frontend.overflow ? 1 : 0) << '\n';
    for (const Edge &e : frontend.edges) text << e.x << ' ' << e.y << ' ' << e.angle << '\n';
    open_out(path) << text.str();
}

void write_peaks(const std::string &path, const std::array<Peak, 4> &peaks) {
    std::ofstream out = open_out(path);
    for (const Peak &p : peaks)
        out << int(p.valid) << ' ' << p.count << ' ' << int(p.scale) << ' ' << int(p.rb) << ' '
            << int(p.yc) << ' ' << int(p.xc) << '\n';
}

void write_poses(const std::string &path, const std::array<Pose, 4> &poses) {
    std::ofstream out = open_out(path);
    for (const Pose &p : poses)
        out << int(p.valid) << ' ' << int(p.refined) << ' ' << int(p.found) << ' ' << p.x << ' '
            << p.y << ' ' << p.rotation << ' ' << p.scale << ' ' << p.score << '\n';
}

void write_packet(const std::string &path, const std::vector<uint8_t> &payload) {
    std::ofstream out = open_out(path);
    char byte[4];
    for (size_t i = 0; i < payload.size(); ++i) {
        std::snprintf(byte, sizeof byte, "%02x", payload[i]);
        out << (i ? " " : "") << byte;
    }
    out << '\n';
}

}  // namespace ght
