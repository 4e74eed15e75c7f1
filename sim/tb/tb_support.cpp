// Checks, packets and golden files for the top-level testbench
#include <cctype>
#include <chrono>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <iterator>
#include <map>
#include <string>
#include <sys/stat.h>
#include <vector>

#include "svdpi.h"

using Bytes = std::vector<uint8_t>;

extern "C" long long tb_sram_peek_export(int address);

namespace {

// Check list
struct Check {
    std::string name;
    int state = 0;  // 0 planned, 1 passed, 2 failed
    std::string detail;
};

std::vector<Check> checks;
bool summary_done = false;
int failures_at_exit = 1;

Check &find_check(const std::string &name) {
    for (auto &check : checks)
        if (check.name == name) return check;
    checks.push_back({name, 0, ""});
    return checks.back();
}

void report(const std::string &name, bool pass, const std::string &detail) {
    Check &check = find_check(name);
    if (check.state == 2 || (check.state == 1 && pass)) return;
    check.state = pass ? 1 : 2;
    check.detail = detail;
    std::printf("%s %s: %s\n", pass ? "PASS" : "FAIL", name.c_str(), detail.c_str());
    std::fflush(stdout);
}

// CRC and checksums
uint32_t crc32(const uint8_t *data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return crc ^ 0xFFFFFFFFu;
}

uint16_t ip_checksum(const uint8_t *header, size_t length) {
    uint32_t sum = 0;
    for (size_t i = 0; i + 1 < length; i += 2) sum += (header[i] << 8) | header[i + 1];
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return static_cast<uint16_t>(~sum);
}

void put16(Bytes &bytes, uint32_t value) {
    bytes.push_back(value >> 8);
    bytes.push_back(value);
}

void put32(Bytes &bytes, uint32_t value) {
    put16(bytes, value >> 16);
    put16(bytes, value);
}

uint32_t get16(const Bytes &bytes, size_t offset) {
    return (bytes[offset] << 8) | bytes[offset + 1];
}

uint32_t get32(const Bytes &bytes, size_t offset) {
    return (get16(bytes, offset) << 16) | get16(bytes, offset + 2);
}

std::string hex(const Bytes &bytes, size_t first, size_t count) {
    std::string text;
    char buffer[4];
    for (size_t i = first; i < first + count && i < bytes.size(); i++) {
        std::snprintf(buffer, sizeof buffer, "%02x", bytes[i]);
        text += buffer;
    }
    return text;
}

// Shell commands with long paths come through here too, so the text is never cut
std::string format(const char *pattern, ...) {
    va_list args, copy;
    va_start(args, pattern);
    va_copy(copy, args);
    int length = std::vsnprintf(nullptr, 0, pattern, copy);
    va_end(copy);
    std::string text(length > 0 ? size_t(length) : 0, '\0');
    std::vsnprintf(text.data(), text.size() + 1, pattern, args);
    va_end(args);
    return text;
}

// Station addresses
struct Station {
    uint8_t mac[6];
    uint32_t ip;
};

Station host = {{0x02, 0x00, 0x00, 0x00, 0x00, 0x10}, 0xC0A8010A};
uint16_t host_command_port = 50000;

struct Locator {
    uint8_t mac[6] = {0x02, 0x00, 0x47, 0x48, 0x54, 0x01};
    uint32_t ip = 0xC0A80132;
    uint16_t port = 18248;
    uint8_t result_mac[6] = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
    uint32_t result_ip = 0xFFFFFFFF;
    uint16_t result_port = 18249;
} locator;

// Frames toward the locator
std::deque<Bytes> transmit_queue;
Bytes transmit_current;
Bytes payload_build;

Bytes ethernet_frame(const uint8_t *destination, const uint8_t *source, uint16_t type,
                     const Bytes &body, bool bad_fcs) {
    Bytes frame(destination, destination + 6);
    frame.insert(frame.end(), source, source + 6);
    put16(frame, type);
    frame.insert(frame.end(), body.begin(), body.end());
    while (frame.size() < 60) frame.push_back(0);
    uint32_t fcs = crc32(frame.data(), frame.size());
    if (bad_fcs) fcs ^= 0x00010000u;
    for (int i = 0; i < 4; i++) frame.push_back(fcs >> (8 * i));

    Bytes line(7, 0x55);
    line.push_back(0xD5);
    line.insert(line.end(), frame.begin(), frame.end());
    return line;
}

enum Fault { kNone = 0, kBadFcs = 1, kBadIpChecksum = 2, kIpOptions = 4, kFragment = 8,
             kWrongPort = 16 };

Bytes udp_frame(const uint8_t *destination_mac, const uint8_t *source_mac, uint32_t source_ip,
                uint32_t destination_ip, uint16_t source_port, uint16_t destination_port,
                const Bytes &payload, int faults) {
    Bytes ip;
    int header_length = (faults & kIpOptions) ? 24 : 20;
    ip.push_back(0x40 | (header_length / 4));
    ip.push_back(0);
    put16(ip, header_length + 8 + payload.size());
    put16(ip, 0x1234);
    put16(ip, (faults & kFragment) ? 0x2000 : 0x4000);
    ip.push_back(64);
    ip.push_back(17);
    put16(ip, 0);
    put32(ip, source_ip);
    put32(ip, destination_ip);
    if (faults & kIpOptions) put32(ip, 0x01010100);
    uint16_t checksum = ip_checksum(ip.data(), ip.size());
    if (faults & kBadIpChecksum) checksum ^= 0x0100;
    ip[10] = checksum >> 8;
    ip[11] = checksum;

    put16(ip, source_port);
    put16(ip, destination_port);
    put16(ip, 8 + payload.size());
    put16(ip, 0);
    ip.insert(ip.end(), payload.begin(), payload.end());
    return ethernet_frame(destination_mac, source_mac, 0x0800, ip, faults & kBadFcs);
}

Bytes arp_request_body(uint32_t target_ip) {
    Bytes arp;
    put16(arp, 1);
    put16(arp, 0x0800);
    arp.push_back(6);
    arp.push_back(4);
    put16(arp, 1);
    arp.insert(arp.end(), host.mac, host.mac + 6);
    put32(arp, host.ip);
    for (int i = 0; i < 6; i++) arp.push_back(0);
    put32(arp, target_ip);
    return arp;
}

// Frames from the locator
struct Received {
    double time_ns;
    double end_ns;
    int kind;  // 0 bad, 1 ARP, 2 reply, 3 result, 4 readback line
    Bytes frame;
    Bytes payload;
    std::string error;
    int order = 0;  // position among all frames received
};

std::deque<Received> arp_replies;
std::deque<Received> replies;
std::vector<Received> results;
std::vector<Received> readback_lines;
std::map<unsigned, int> reply_orders;
Bytes receive_bytes;
int receive_bad = 0;
int receive_bad_allowed = 0;
int receive_total = 0;
bool allow_bad = false;
bool trace = false;
std::string first_bad;

std::string check_header(const Bytes &frame, bool to_host_command, Bytes &payload) {
    if (frame.size() < 14 + 20 + 8) return "IPv4 frame too short";
    const uint8_t *destination = to_host_command ? host.mac : locator.result_mac;
    uint32_t destination_ip = to_host_command ? host.ip : locator.result_ip;
    uint16_t destination_port = to_host_command ? host_command_port : locator.result_port;
    if (std::memcmp(frame.data(), destination, 6) != 0)
        return "destination MAC " + hex(frame, 0, 6);
    if (std::memcmp(frame.data() + 6, locator.mac, 6) != 0)
        return "source MAC " + hex(frame, 6, 6);
    Bytes ip(frame.begin() + 14, frame.end());
    if (ip[0] != 0x45) return format("version/IHL 0x%02x", ip[0]);
    uint32_t total = get16(ip, 2);
    if (total + 14 + 4 > frame.size() || total < 28) return format("IPv4 total length %u", total);
    if ((get16(ip, 6) & 0x3FFF) != 0) return format("fragment field 0x%04x", get16(ip, 6));
    if (ip[8] == 0) return "TTL zero";
    if (ip[9] != 17) return format("protocol %u", ip[9]);
    if (ip_checksum(ip.data(), 20) != 0) return "IPv4 header checksum";
    if (get32(ip, 12) != locator.ip) return format("source IP 0x%08x", get32(ip, 12));
    if (get32(ip, 16) != destination_ip) return format("destination IP 0x%08x", get32(ip, 16));
    if (get16(ip, 20) != locator.port) return format("source port %u", get16(ip, 20));
    if (get16(ip, 22) != destination_port) return format("destination port %u", get16(ip, 22));
    if (get16(ip, 24) != total - 20)
        return format("UDP length %u for IP length %u", get16(ip, 24), total);
    if (get16(ip, 26) != 0) return format("UDP checksum 0x%04x", get16(ip, 26));
    payload.assign(ip.begin() + 28, ip.begin() + total);
    if (payload.size() < 8 || get16(payload, 0) != 0x4748 || payload[2] != 1)
        return "payload header " + hex(payload, 0, 8);
    return "";
}

void receive_frame(const Bytes &line, double time_ns, double end_ns, int line_error) {
    Received item{time_ns, end_ns, 0, {}, {}, "", receive_total};
    receive_total++;

    size_t preamble = 0;
    while (preamble < line.size() && line[preamble] == 0x55) preamble++;
    if (line_error) {
        item.error = (line_error & 1) ? "TX_ER asserted" : "inter-frame gap under 12 bytes";
    } else if (preamble != 7 || preamble >= line.size() || line[preamble] != 0xD5) {
        item.error = "preamble/SFD " + hex(line, 0, 8);
    } else {
        item.frame.assign(line.begin() + 8, line.end());
        if (item.frame.size() < 64) {
            item.error = format("frame of %zu bytes", item.frame.size());
        } else {
            size_t body = item.frame.size() - 4;
            uint32_t fcs = crc32(item.frame.data(), body);
            uint32_t sent = item.frame[body] | (item.frame[body + 1] << 8) |
                            (item.frame[body + 2] << 16) | (uint32_t(item.frame[body + 3]) << 24);
            if (fcs != sent) item.error = format("FCS 0x%08x, expected 0x%08x", sent, fcs);
        }
    }

    if (item.error.empty()) {
        uint16_t type = get16(item.frame, 12);
        if (type == 0x0806) {
            item.kind = 1;
        } else if (type == 0x0800 && item.frame.size() >= 14 + 28 + 8) {
            Bytes payload;
            bool result = item.frame.size() > 14 + 28 + 3 && item.frame[14 + 28 + 3] == 0x10;
            item.error = check_header(item.frame, !result, payload);
            item.payload = payload;
            if (item.error.empty()) {
                if (payload[3] == 0x10) {
                    item.kind = 3;
                    if (payload.size() != 124 || get16(payload, 6) != 4)
                        item.error = format("result payload of %zu bytes, count %u",
                                            payload.size(), get16(payload, 6));
                } else if (payload[3] == 0x85 && payload.size() > 9) {
                    // A READBACK line; the READBACK reply itself is 9 bytes
                    item.kind = 4;
                } else if (payload[3] & 0x80) {
                    item.kind = 2;
                } else {
                    item.error = format("unexpected opcode 0x%02x", payload[3]);
                }
            }
        } else {
            item.error = format("ethertype 0x%04x", type);
        }
    }

    if (!item.error.empty()) {
        item.kind = 0;
        if (allow_bad) {
            receive_bad_allowed++;
        } else {
            receive_bad++;
            if (first_bad.empty()) first_bad = format("at %.0f ns: ", time_ns) + item.error;
        }
        std::printf("note: bad frame at %.0f ns: %s\n", time_ns, item.error.c_str());
        return;
    }
    if (trace)
        std::printf("trace: %.0f ns kind %d payload %s\n", time_ns, item.kind,
                    hex(item.payload, 0, 12).c_str());
    if (item.kind == 1) arp_replies.push_back(item);
    if (item.kind == 2) {
        reply_orders[get16(item.payload, 4)] = item.order;
        replies.push_back(item);
    }
    if (item.kind == 3) results.push_back(item);
    if (item.kind == 4) readback_lines.push_back(item);
}

// Scene, table and golden files
struct Scene {
    int width = 0;
    int height = 0;
    std::vector<uint16_t> pixels;
} scene;

struct TablePoint {
    int angle, dx, dy;
};

std::vector<TablePoint> table;
uint32_t table_crc = 0;

struct Golden {
    bool loaded = false;
    uint32_t found = 0;
    int overflow = 0;
    std::vector<uint32_t> edges;  // x | y << 10 | angle << 19
    Bytes packet;       // compared against, with any planted fault
    Bytes packet_file;  // as the model wrote it
    Scene image;        // the scene the model ran on, for the image map
    long refine_words = -1;
    std::string error;
} golden;

// The image and edge map of one frame as the model has them, for READBACK
struct ReadbackReference {
    bool valid = false;
    int frame = 0;
    int width = 0;
    int height = 0;
    std::vector<uint16_t> image;
    std::vector<uint16_t> angle;
    std::string error = "no frame taken";
} readback_reference;

std::string model_bin = "build/model";
svScope top_scope = nullptr;

long long tb_sram_peek(int address) {
    if (!top_scope) return -1;
    svSetScope(top_scope);
    return tb_sram_peek_export(address);
}
std::string output_dir = "build/tb";
std::string golden_corrupt;

bool file_exists(const std::string &path) {
    struct stat info;
    return stat(path.c_str(), &info) == 0;
}

bool load_pgm(const std::string &path, Scene &out, std::string &error) {
    std::ifstream file(path, std::ios::binary);
    if (!file) {
        error = "cannot open " + path;
        return false;
    }
    std::string magic;
    int maximum = 0;
    file >> magic >> out.width >> out.height >> maximum;
    file.get();
    if (magic != "P5" || maximum != 1023 || out.width <= 0 || out.height <= 0) {
        error = "not a 16-bit P5 PGM with maxval 1023: " + path;
        return false;
    }
    out.pixels.resize(size_t(out.width) * out.height);
    for (auto &pixel : out.pixels) {
        int high = file.get(), low = file.get();
        if (low < 0) {
            error = "short PGM " + path;
            return false;
        }
        pixel = (high << 8) | low;
    }
    return true;
}

bool load_golden(const std::string &prefix, std::string &error) {
    golden = Golden();
    std::ifstream edges(prefix + ".edges");
    std::string word;
    if (!edges || !(edges >> word >> golden.found >> golden.overflow) || word != "edges") {
        error = "cannot read " + prefix + ".edges";
        return false;
    }
    int x, y, angle;
    while (edges >> x >> y >> angle)
        golden.edges.push_back(x | (y << 10) | (uint32_t(angle) << 19));
    if (golden.edges.size() != golden.found) {
        error = format("%s.edges lists %zu edges for found %u", prefix.c_str(), golden.edges.size(),
                       golden.found);
        return false;
    }

    std::ifstream packet(prefix + ".pkt");
    std::string text((std::istreambuf_iterator<char>(packet)), std::istreambuf_iterator<char>());
    std::string digits;
    for (char c : text)
        if (std::isxdigit(static_cast<unsigned char>(c))) digits += c;
    for (size_t i = 0; i + 1 < digits.size(); i += 2)
        golden.packet.push_back(std::stoi(digits.substr(i, 2), nullptr, 16));
    if (golden.packet.size() != 124) {
        error = format("%s.pkt holds %zu bytes", prefix.c_str(), golden.packet.size());
        return false;
    }

    // Planted faults for the negative tests: "17" flips bit 0 of golden packet byte 17,
    // "edge5" flips bit 0 of the angle of golden edge 5
    golden.packet_file = golden.packet;
    if (golden_corrupt.rfind("edge", 0) == 0) {
        size_t entry = std::stoul(golden_corrupt.substr(4));
        if (entry < golden.edges.size()) golden.edges[entry] ^= 1u << 19;
    } else if (!golden_corrupt.empty()) {
        golden.packet[std::stoi(golden_corrupt) % 124] ^= 0x01;
    }
    golden.loaded = true;
    return true;
}

// Expected reply under construction
Bytes expected;

// SRAM accesses in time order, recorded only with +sram_monitor
struct Access {
    double time_ns;
    uint32_t address;
    bool write;
};

std::vector<Access> sram_accesses;
double sram_window_end = 0.0;

// Traffic kinds of the SRAM queries
enum {
    kAllTraffic = 100,
    kMapReads = 101,  // edge map and one-bit map reads, which only refinement and readback make
};

int sram_region(uint32_t address) {
    if (address < 0x34000) return 0;  // images
    if (address < 0x5A000) return 1;  // edge maps
    if (address < 0x68000) return 2;  // one-bit maps
    if (address < 0x78000) return 3;  // edge lists
    if (address < 0x7C000) return 4;  // R-tables
    return 5;
}

bool sram_kind(const Access &access, int kind) {
    if (kind == kAllTraffic) return true;
    int region = sram_region(access.address);
    if (kind == kMapReads) return !access.write && (region == 1 || region == 2);
    return kind == 2 * region + (access.write ? 1 : 0);
}

}  // namespace

extern "C" {

// Setup
void tb_setup(const char *scope, const char *model_path, const char *output_path,
              const char *corrupt) {
    top_scope = svGetScopeFromName(scope);
    if (!top_scope) top_scope = svGetScopeFromName((std::string("TOP.") + scope).c_str());
    if (!top_scope) std::printf("note: no DPI scope %s, SRAM checks will fail\n", scope);
    model_bin = model_path;
    output_dir = output_path;
    golden_corrupt = corrupt;
}

void tb_plan(const char *name) { find_check(name); }

void tb_report(const char *name, int pass, const char *detail) { report(name, pass, detail); }

int tb_summary(const char *reason) {
    if (summary_done) return failures_at_exit;
    summary_done = true;
    for (auto &check : checks)
        if (check.state == 0) {
            check.state = 2;
            std::printf("FAIL %s: not reached (%s)\n", check.name.c_str(), reason);
        }
    int passed = 0, failed = 0;
    for (auto &check : checks) (check.state == 1 ? passed : failed)++;
    if (checks.empty()) failed = 1;
    std::printf("%d passed, %d failed\n", passed, failed);
    std::fflush(stdout);
    failures_at_exit = failed;
    return failed;
}

int tb_exit_code() { return summary_done ? (failures_at_exit ? 1 : 0) : 1; }

// Result target as the testbench has programmed it
void tb_set_result_target(long long mac, int ip, int port) {
    for (int i = 0; i < 6; i++) locator.result_mac[i] = mac >> (8 * (5 - i));
    locator.result_ip = ip;
    locator.result_port = port;
}

long long tb_host_mac() {
    long long mac = 0;
    for (int i = 0; i < 6; i++) mac = (mac << 8) | host.mac[i];
    return mac;
}

int tb_host_ip() { return host.ip; }

// Command packets
void tb_payload_begin(int opcode, int sequence, int count) {
    payload_build.clear();
    put16(payload_build, 0x4748);
    payload_build.push_back(1);
    payload_build.push_back(opcode);
    put16(payload_build, sequence);
    put16(payload_build, count);
}

void tb_payload_u8(int value) { payload_build.push_back(value); }
void tb_payload_u16(int value) { put16(payload_build, value); }
void tb_payload_u32(int value) { put32(payload_build, value); }
void tb_payload_set_version(int version) { payload_build[2] = version; }

void tb_send_command(int faults) {
    uint16_t port = (faults & kWrongPort) ? locator.port + 1 : locator.port;
    transmit_queue.push_back(udp_frame(locator.mac, host.mac, host.ip, locator.ip,
                                       host_command_port, port, payload_build, faults));
}

// LOCAL_MAC as the locator should now use it, and a command to any address
void tb_set_locator_mac(long long mac) {
    for (int i = 0; i < 6; i++) locator.mac[i] = mac >> (8 * (5 - i));
}

void tb_send_command_to(long long mac, int faults) {
    uint8_t destination[6];
    for (int i = 0; i < 6; i++) destination[i] = mac >> (8 * (5 - i));
    uint16_t port = (faults & kWrongPort) ? locator.port + 1 : locator.port;
    transmit_queue.push_back(udp_frame(destination, host.mac, host.ip, locator.ip,
                                       host_command_port, port, payload_build, faults));
}

void tb_send_arp_request(int target_ip) {
    static const uint8_t broadcast[6] = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
    transmit_queue.push_back(
        ethernet_frame(broadcast, host.mac, 0x0806, arp_request_body(target_ip), false));
}

int tb_table_load(const char *path) {
    std::ifstream file(path);
    std::string word, crc;
    int count = 0;
    if (!file || !(file >> word >> count >> crc) || word != "rtable") return -1;
    table.clear();
    TablePoint point;
    while (file >> point.angle >> point.dx >> point.dy) table.push_back(point);
    if (int(table.size()) != count) return -1;
    table_crc = std::stoul(crc, nullptr, 16);

    Bytes records;
    for (auto &p : table) {
        put16(records, p.angle);
        put16(records, p.dx & 0xFFFF);
        put16(records, p.dy & 0xFFFF);
    }
    if (crc32(records.data(), records.size()) != table_crc) return -2;
    return count;
}

int tb_table_crc() { return table_crc; }

long long tb_table_word(int index) {
    const TablePoint &p = table[index];
    return (long long)(p.angle & 0x1FF) | ((long long)(p.dx & 0xFFF) << 9) |
           ((long long)(p.dy & 0xFFF) << 21);
}

// A table of the first `count` points, written for the model; returns its CRC
int tb_table_prefix(const char *path, int count) {
    Bytes records;
    for (int i = 0; i < count && i < int(table.size()); i++) {
        put16(records, table[i].angle);
        put16(records, table[i].dx & 0xFFFF);
        put16(records, table[i].dy & 0xFFFF);
    }
    uint32_t crc = crc32(records.data(), records.size());
    std::ofstream file(path);
    file << format("rtable %d %08x\n", count, crc);
    for (int i = 0; i < count && i < int(table.size()); i++)
        file << table[i].angle << ' ' << table[i].dx << ' ' << table[i].dy << '\n';
    if (!file) std::printf("note: cannot write %s\n", path);
    return crc;
}

void tb_send_table_data(int sequence, int first, int count) {
    tb_payload_begin(0x03, sequence, count);
    put16(payload_build, first);
    for (int i = first; i < first + count; i++) {
        const TablePoint &p = table[i % table.size()];
        put16(payload_build, p.angle);
        put16(payload_build, p.dx & 0xFFFF);
        put16(payload_build, p.dy & 0xFFFF);
    }
    tb_send_command(0);
}

// RGMII source side: next frame length, then its bytes
void tb_trace(int on) { trace = on; }

int tb_transmit_next() {
    if (transmit_queue.empty()) return 0;
    if (trace) std::printf("trace: send %zu bytes, payload %s\n", transmit_queue.front().size(),
                           hex(transmit_queue.front(), 8 + 42, 8).c_str());
    transmit_current = transmit_queue.front();
    transmit_queue.pop_front();
    return transmit_current.size();
}

int tb_transmit_byte(int index) { return transmit_current[index]; }

// RGMII sink side
void tb_receive_byte(int value) { receive_bytes.push_back(value); }

void tb_receive_end(double time_ns, double end_ns, int line_error) {
    receive_frame(receive_bytes, time_ns, end_ns, line_error);
    receive_bytes.clear();
}

void tb_allow_bad_frames(int allow) { allow_bad = allow; }

int tb_bad_frames_allowed() { return receive_bad_allowed; }
void tb_receive_integrity(const char *name) {
    std::string detail;
    if (receive_total == 0)
        detail = "no frame received";
    else if (receive_bad == 0)
        detail = format("%d frames, %d cut inside reset windows", receive_total,
                        receive_bad_allowed);
    else
        detail = format("%d bad of %d, first %s", receive_bad, receive_total, first_bad.c_str());
    report(name, receive_bad == 0 && receive_total > 0, detail);
}

// Replies: wait for one by sequence, then compare with an expected payload
int tb_reply_present(int sequence) {
    for (auto &item : replies)
        if (get16(item.payload, 4) == unsigned(sequence)) return 1;
    return 0;
}

void tb_reply_flush() { replies.clear(); }

int tb_reply_u32(int sequence, int offset) {
    for (auto &item : replies)
        if (get16(item.payload, 4) == unsigned(sequence) && offset + 4 <= int(item.payload.size()))
            return get32(item.payload, offset);
    return 0;
}

// Replies held since the last flush, in arrival order, so that a burst's replies can be
// checked for repeats and order. A field is big-endian, 1 to 4 bytes, zero past the end.
int tb_reply_held() { return replies.size(); }

int tb_reply_held_size(int index) {
    return index < int(replies.size()) ? int(replies[index].payload.size()) : 0;
}

int tb_reply_held_field(int index, int offset, int bytes) {
    if (index >= int(replies.size())) return 0;
    const Bytes &payload = replies[index].payload;
    uint32_t value = 0;
    for (int i = offset; i < offset + bytes; i++)
        value = (value << 8) | (i < int(payload.size()) ? payload[i] : 0);
    return value;
}

void tb_expect_begin(int opcode, int sequence, int count, int status) {
    expected.clear();
    put16(expected, 0x4748);
    expected.push_back(1);
    expected.push_back(opcode);
    put16(expected, sequence);
    put16(expected, count);
    expected.push_back(status);
}

void tb_expect_u16(int value) { put16(expected, value); }
void tb_expect_u32(int value) { put32(expected, value); }

int tb_expect_check(const char *name, int sequence) {
    for (auto it = replies.begin(); it != replies.end(); ++it) {
        if (get16(it->payload, 4) != unsigned(sequence)) continue;
        Bytes got = it->payload;
        replies.erase(it);
        if (got == expected) {
            report(name, true, format("reply %s", hex(got, 0, 12).c_str()));
            return 1;
        }
        size_t at = 0;
        while (at < got.size() && at < expected.size() && got[at] == expected[at]) at++;
        report(name, false,
               format("reply differs at byte %zu: got %s (%zu bytes), expected %s (%zu bytes)", at,
                      hex(got, at, 8).c_str(), got.size(), hex(expected, at, 8).c_str(),
                      expected.size()));
        return 0;
    }
    report(name, false, format("no reply with sequence %d", sequence));
    return 0;
}

// ARP
int tb_arp_count() { return arp_replies.size(); }

int tb_arp_check(const char *name) {
    if (arp_replies.empty()) {
        report(name, false, "no ARP reply");
        return 0;
    }
    Bytes got = arp_replies.front().frame;
    arp_replies.pop_front();
    Bytes want(host.mac, host.mac + 6);
    want.insert(want.end(), locator.mac, locator.mac + 6);
    put16(want, 0x0806);
    put16(want, 1);
    put16(want, 0x0800);
    want.push_back(6);
    want.push_back(4);
    put16(want, 2);
    want.insert(want.end(), locator.mac, locator.mac + 6);
    put32(want, locator.ip);
    want.insert(want.end(), host.mac, host.mac + 6);
    put32(want, host.ip);
    while (want.size() < 60) want.push_back(0);
    got.resize(got.size() - 4);
    if (got == want) {
        report(name, true, "reply matches, " + hex(got, 0, 42).substr(0, 24) + "...");
        return 1;
    }
    size_t at = 0;
    while (at < got.size() && at < want.size() && got[at] == want[at]) at++;
    report(name, false, format("ARP reply differs at byte %zu: got %s, expected %s", at,
                               hex(got, at, 6).c_str(), hex(want, at, 6).c_str()));
    return 0;
}

// Result packets
int tb_result_count() { return results.size(); }

int tb_result_u32(int index, int offset) {
    if (index >= int(results.size())) return 0;
    return get32(results[index].payload, offset);
}

int tb_result_u16(int index, int offset) {
    if (index >= int(results.size())) return 0;
    return get16(results[index].payload, offset);
}

int tb_result_u8(int index, int offset) {
    if (index >= int(results.size())) return 0;
    return results[index].payload[offset];
}

double tb_result_time(int index) {
    return index < int(results.size()) ? results[index].time_ns : 0.0;
}

double tb_result_end_time(int index) {
    return index < int(results.size()) ? results[index].end_ns : 0.0;
}

// Scene pixels
int tb_scene_load(const char *path) {
    std::string error;
    if (!load_pgm(path, scene, error)) {
        std::printf("note: %s\n", error.c_str());
        scene = Scene();
        return 0;
    }
    return 1;
}

// Uniform 10-bit noise, about 30% edges, for frames that must outrun the lanes
int tb_scene_noise(const char *path, int width, int height, int seed) {
    uint32_t state = 2463534242u ^ uint32_t(seed);
    std::ofstream file(path, std::ios::binary);
    file << "P5\n" << width << ' ' << height << "\n1023\n";
    for (int i = 0; i < width * height; i++) {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        uint32_t pixel = state % 1024;
        file.put(char(pixel >> 8));
        file.put(char(pixel & 0xFF));
    }
    return file ? 1 : 0;
}

// A scene of the model's renderer, for frames larger than those of the scene lists, or
// of another part when `part` names its file
int tb_render_scene(const char *path, int seed, int width, int height, const char *part) {
    std::string render = model_bin + "/ght_render";
    if (!file_exists(render)) {
        std::printf("note: model tool %s missing\n", render.c_str());
        return 0;
    }
    std::string part_option = *part ? format(" --part %s", part) : "";
    std::string command = format("%s --seed %d --width %d --height %d%s --out %s --truth %s.truth "
                                 "> %s.log 2>&1", render.c_str(), seed, width, height,
                                 part_option.c_str(), path, path, path);
    return std::system(command.c_str()) == 0 ? 1 : 0;
}

int tb_scene_pixel(int x, int y) {
    if (scene.width == 0) return 0;
    if (x >= scene.width) x = scene.width - 1;
    if (y >= scene.height) y = scene.height - 1;
    return scene.pixels[size_t(y) * scene.width + x];
}

// Golden outputs from the model for one frame
int tb_golden(const char *name, const char *scene_path, const char *table_path, int voted,
              int frame, int encoder, int trigger, int slot, int flags, int detect,
              int thresh_low, int thresh_high) {
    std::string locate = model_bin + "/ght_locate";
    golden = Golden();
    if (!file_exists(locate)) {
        golden.error = "model tool " + locate + " missing";
        return 0;
    }
    if (!file_exists(scene_path) || !file_exists(table_path)) {
        golden.error = std::string("input missing: ") + scene_path + " or " + table_path;
        return 0;
    }
    std::string file_name = name;
    for (char &c : file_name)
        if (!std::isalnum(static_cast<unsigned char>(c))) c = '_';
    std::string prefix = output_dir + "/golden/" + file_name;
    std::string command = format(
        "mkdir -p %s/golden && %s --image %s --table %s --voted %d --frame %u --encoder %d "
        "--trigger %d --slot %d --flags %d --detect %d --thresh-low %d --thresh-high %d "
        "--refine --out %s > %s.log 2>&1",
        output_dir.c_str(), locate.c_str(), scene_path, table_path, voted, unsigned(frame),
        encoder, trigger, slot, flags, detect, thresh_low, thresh_high, prefix.c_str(),
        prefix.c_str());
    if (std::system(command.c_str()) != 0) {
        golden.error = "ght_locate failed, see " + prefix + ".log";
        return 0;
    }
    std::string error;
    if (!load_golden(prefix, error) || !load_pgm(scene_path, golden.image, error)) {
        golden.error = error;
        golden.loaded = false;
        return 0;
    }
    std::ifstream log(prefix + ".log");
    std::string word;
    while (log >> word)
        if (word == "words") log >> golden.refine_words;
    return 1;
}

int tb_golden_found() { return golden.loaded ? int(golden.found) : -1; }

int tb_golden_refine_words() { return golden.loaded ? int(golden.refine_words) : -1; }

int tb_check_result_packet(const char *name, int index) {
    if (!golden.loaded) {
        report(name, false, "no golden: " + golden.error);
        return 0;
    }
    if (index >= int(results.size())) {
        report(name, false, format("no result packet %d", index));
        return 0;
    }
    const Bytes &got = results[index].payload;
    if (got == golden.packet) {
        report(name, true,
               format("124 bytes match, frame %u voted %u flags 0x%04x peak0 %s", get32(got, 8),
                      get32(got, 24), get16(got, 18), hex(got, 28, 8).c_str()));
        return 1;
    }
    std::string differences;
    int count = 0;
    for (size_t i = 0; i < got.size() && i < golden.packet.size(); i++)
        if (got[i] != golden.packet[i]) {
            if (count < 6) differences += format(" [%zu] %02x/%02x", i, got[i], golden.packet[i]);
            count++;
        }
    report(name, false, format("%d bytes differ (got/expected):%s", count, differences.c_str()));
    return 0;
}

// SRAM contents against the golden edge list and maps
int tb_check_edge_list(const char *name, int frame) {
    if (!golden.loaded) {
        report(name, false, "no golden: " + golden.error);
        return 0;
    }
    int base = (frame & 1) ? 0x70000 : 0x68000;
    int bad = 0;
    std::string first;
    for (uint32_t n = 0; n < golden.found; n++) {
        uint64_t word = tb_sram_peek(base + n);
        if (word != golden.edges[n]) {
            if (bad < 3)
                first += format("%sentry %u: 0x%09llx, expected x %u y %u angle %u",
                                bad ? "; " : "", n, (unsigned long long)word,
                                golden.edges[n] & 0x3FF, (golden.edges[n] >> 10) & 0x1FF,
                                golden.edges[n] >> 19);
            bad++;
        }
    }
    report(name, bad == 0,
           bad == 0 ? format("%u entries at 0x%05x match", golden.found, base)
                    : format("%d of %u entries wrong, first %s", bad, golden.found, first.c_str()));
    return bad == 0;
}

// The image is compared with the scene the golden was made from, since in the rates run
// the sensor already sends the next scene
int tb_check_maps(const char *name, int frame, int width, int height) {
    const Scene &image_scene = golden.image;
    if (!golden.loaded || image_scene.width != width || image_scene.height != height) {
        report(name, false, "no golden or scene size differs from frame");
        return 0;
    }
    auto pixel = [&](int x, int y) { return image_scene.pixels[size_t(y) * width + x]; };
    std::vector<int> angle(size_t(width) * height, 0x1FF);
    for (uint32_t entry : golden.edges)
        angle[((entry >> 10) & 0x1FF) * width + (entry & 0x3FF)] = entry >> 19;

    int odd = frame & 1;
    int image = odd ? 0x1A000 : 0x00000;
    int edge_map = odd ? 0x47000 : 0x34000;
    int row_map = odd ? 0x5E800 : 0x5A000;
    int column_map = row_map + 0x21C0;
    int bad = 0;
    std::string first;
    auto expect = [&](int address, uint64_t want, const char *what) {
        uint64_t word = tb_sram_peek(address);
        if (word != want) {
            if (bad < 3)
                first += format("%s%s word 0x%05x: 0x%09llx, expected 0x%09llx",
                                bad ? "; " : "", what, address, (unsigned long long)word,
                                (unsigned long long)want);
            bad++;
        }
    };

    for (int y = 0; y < height; y++) {
        for (int w = 0; w < (width + 2) / 3; w++) {
            uint64_t want = 0;
            for (int k = 0; k < 3; k++)
                if (3 * w + k < width) want |= uint64_t(pixel(3 * w + k, y)) << (10 * k);
            expect(image + 214 * y + w, want, "image");
        }
        for (int w = 0; w < width / 4; w++) {
            uint64_t want = 0;
            for (int k = 0; k < 4; k++) want |= uint64_t(angle[y * width + 4 * w + k]) << (9 * k);
            expect(edge_map + 160 * y + w, want, "edge map");
        }
        for (int w = 0; w < (width + 35) / 36; w++) {
            uint64_t want = 0;
            for (int k = 0; k < 36 && 36 * w + k < width; k++)
                if (angle[y * width + 36 * w + k] != 0x1FF) want |= uint64_t(1) << k;
            expect(row_map + 18 * y + w, want, "row map");
        }
    }
    for (int x = 0; x < width; x++)
        for (int w = 0; w < (height + 35) / 36; w++) {
            uint64_t want = 0;
            for (int k = 0; k < 36 && 36 * w + k < height; k++)
                if (angle[(36 * w + k) * width + x] != 0x1FF) want |= uint64_t(1) << k;
            expect(column_map + 14 * x + w, want, "column map");
        }

    report(name, bad == 0,
           bad == 0 ? format("image, edge map and bit maps of %dx%d match", width, height)
                    : format("%d words wrong, first %s", bad, first.c_str()));
    return bad == 0;
}

// READBACK lines against the frame taken by tb_readback_reference. Pixels outside the
// frame are compared with the SRAM words that hold them.
void tb_readback_reference(int frame, int width, int height) {
    ReadbackReference &ref = readback_reference;
    ref = ReadbackReference();
    if (!golden.loaded || scene.width != width || scene.height != height) {
        ref.error = "no golden or scene size differs from frame";
        return;
    }
    ref.frame = frame;
    ref.width = width;
    ref.height = height;
    ref.image.assign(scene.pixels.begin(), scene.pixels.end());
    ref.angle.assign(size_t(width) * height, 0x1FF);
    for (uint32_t entry : golden.edges)
        ref.angle[((entry >> 10) & 0x1FF) * width + (entry & 0x3FF)] = entry >> 19;
    ref.valid = true;
}

void tb_readback_clear() { readback_lines.clear(); }

int tb_readback_count() { return readback_lines.size(); }

// Arrival order of a line (index -1 is the last), a reply or a result packet, -1 if none
int tb_readback_order(int index) {
    if (readback_lines.empty()) return -1;
    if (index < 0) return readback_lines.back().order;
    return index < int(readback_lines.size()) ? readback_lines[index].order : -1;
}

int tb_reply_order(int sequence) {
    auto found = reply_orders.find(unsigned(sequence));
    return found == reply_orders.end() ? -1 : found->second;
}

int tb_result_order(int index) {
    return index < int(results.size()) ? results[index].order : -1;
}

int tb_readback_check(const char *name, int sequence, int buffer, int first, int count) {
    const ReadbackReference &ref = readback_reference;
    if (!ref.valid) {
        report(name, false, "no reference frame: " + ref.error);
        return 0;
    }
    int odd = ref.frame & 1;
    int base = buffer == 0 ? (odd ? 0x1A000 : 0x00000) : (odd ? 0x47000 : 0x34000);
    std::string problem;
    int bad = 0, from_model = 0;
    std::string first_bad;

    if (int(readback_lines.size()) != count)
        problem = format("%zu line packets for %d lines requested", readback_lines.size(), count);
    for (size_t k = 0; k < readback_lines.size() && problem.empty(); k++) {
        const Bytes &payload = readback_lines[k].payload;
        int line = first + int(k);
        if (payload.size() != 8 + 2 * 640) {
            problem = format("line packet %zu has %zu payload bytes", k, payload.size());
        } else if (get16(payload, 0) != 0x4748 || payload[2] != 1 || payload[3] != 0x85 ||
                   get16(payload, 4) != unsigned(sequence) || get16(payload, 6) != unsigned(line)) {
            problem = format("line packet %zu header %s, expected 47480185%04x%04x", k,
                             hex(payload, 0, 8).c_str(), sequence & 0xFFFF, line);
        }
        if (!problem.empty()) break;
        for (int x = 0; x < 640; x++) {
            unsigned want;
            if (x < ref.width && line < ref.height) {
                size_t pixel = size_t(line) * ref.width + x;
                want = buffer == 0 ? ref.image[pixel] : ref.angle[pixel];
                from_model++;
            } else if (buffer == 0) {
                uint64_t word = tb_sram_peek(base + 214 * line + x / 3);
                want = (word >> (10 * (x % 3))) & 0x3FF;
            } else {
                uint64_t word = tb_sram_peek(base + 160 * line + x / 4);
                want = (word >> (9 * (x % 4))) & 0x1FF;
            }
            unsigned got = get16(payload, 8 + 2 * x);
            if (got != want) {
                if (bad < 3)
                    first_bad += format("%sline %d pixel %d: 0x%03x, expected 0x%03x",
                                        bad ? "; " : "", line, x, got, want);
                bad++;
            }
        }
    }
    if (problem.empty() && bad)
        problem = format("%d pixels wrong, first %s", bad, first_bad.c_str());
    report(name, problem.empty(),
           problem.empty() ? format("%d lines from %d of frame %d match, %d pixels against the "
                                    "model and the rest against the SRAM",
                                    count, first, ref.frame, from_model)
                           : problem);
    return problem.empty();
}

// Frames that a locator would send, for the loopback self-test
void tb_loopback_result() {
    transmit_queue.push_back(udp_frame(locator.result_mac, locator.mac, locator.ip,
                                       locator.result_ip, locator.port, locator.result_port,
                                       golden.packet_file, 0));
}

void tb_loopback_reply(int sequence, int address, int value) {
    Bytes payload;
    put16(payload, 0x4748);
    payload.push_back(1);
    payload.push_back(0x81);
    put16(payload, sequence);
    put16(payload, 1);
    payload.push_back(0);
    put16(payload, address);
    put32(payload, value);
    transmit_queue.push_back(udp_frame(host.mac, locator.mac, locator.ip, host.ip, locator.port,
                                       host_command_port, payload, 0));
}

void tb_loopback_arp_reply() {
    Bytes arp;
    put16(arp, 1);
    put16(arp, 0x0800);
    arp.push_back(6);
    arp.push_back(4);
    put16(arp, 2);
    arp.insert(arp.end(), locator.mac, locator.mac + 6);
    put32(arp, locator.ip);
    arp.insert(arp.end(), host.mac, host.mac + 6);
    put32(arp, host.ip);
    transmit_queue.push_back(ethernet_frame(host.mac, locator.mac, 0x0806, arp, false));
}

// SRAM traffic. Kind 2 r + w counts region r (image, edge map, bit maps, edge list,
// tables, other) reads (w 0) or writes (w 1).
void tb_sram_access(double time_ns, int address, int write) {
    sram_accesses.push_back({time_ns, uint32_t(address), write != 0});
}

int tb_sram_count(double from_ns, double to_ns, int kind) {
    int count = 0;
    for (const Access &access : sram_accesses)
        if (access.time_ns >= from_ns && access.time_ns < to_ns && sram_kind(access, kind)) count++;
    return count;
}

// Highest count of one kind in any 1 ms window (t - 1 ms, t] whose end t is an access in
// [from_ns, to_ns). tb_sram_window_time gives that t.
int tb_sram_window(double from_ns, double to_ns, int kind) {
    std::vector<double> times;
    for (const Access &access : sram_accesses)
        if (access.time_ns < to_ns && sram_kind(access, kind)) times.push_back(access.time_ns);
    int best = 0;
    sram_window_end = 0.0;
    size_t first = 0;
    for (size_t last = 0; last < times.size(); last++) {
        while (times[first] <= times[last] - 1.0e6) first++;
        if (times[last] >= from_ns && int(last - first + 1) > best) {
            best = int(last - first + 1);
            sram_window_end = times[last];
        }
    }
    return best;
}

double tb_sram_window_time() { return sram_window_end; }

// A scene whose lines 0 to lines-1 are replaced by a flat field at the mean level of line
// `lines`, with sensor-like noise (sigma 6), so that every edge lies below
int tb_scene_flatten(const char *source, const char *path, int lines, int seed) {
    Scene image;
    std::string error;
    if (!load_pgm(source, image, error) || lines <= 0 || lines >= image.height) {
        std::printf("note: cannot flatten %s: %s\n", source, error.c_str());
        return 0;
    }
    long sum = 0;
    for (int x = 0; x < image.width; x++) sum += image.pixels[size_t(lines) * image.width + x];
    int level = int(sum / image.width);
    uint32_t state = 2463534242u ^ uint32_t(seed);
    auto uniform = [&state]() {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return (state & 0xFFFFFF) / double(1 << 24);
    };
    for (size_t i = 0; i < size_t(lines) * image.width; i++) {
        double noise = -6.0;
        for (int k = 0; k < 12; k++) noise += uniform();
        long value = std::lround(level + 6.0 * noise);
        image.pixels[i] = uint16_t(value < 0 ? 0 : value > 1023 ? 1023 : value);
    }
    std::ofstream file(path, std::ios::binary);
    file << "P5\n" << image.width << ' ' << image.height << "\n1023\n";
    for (uint16_t pixel : image.pixels) {
        file.put(char(pixel >> 8));
        file.put(char(pixel & 0xFF));
    }
    return file ? 1 : 0;
}

// Wall-clock guard, polled from the simulation loop
double tb_wall_seconds() {
    using namespace std::chrono;
    static const auto start = steady_clock::now();
    return duration<double>(steady_clock::now() - start).count();
}

}  // extern "C"
