// Verilator testbench for the network units
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <set>
#include <string>
#include <vector>

#include "Vtb_net.h"
#include "verilated.h"

#include "ght/model.hpp"

using Bytes = std::vector<uint8_t>;

namespace {

// Planted fault, named on the command line, to show that a check can fail
std::string plant;
int failures = 0;
int checks = 0;

void check(bool condition, const char *what) {
    ++checks;
    if (!condition) {
        ++failures;
        std::printf("FAIL: %s\n", what);
    }
}

constexpr uint8_t kHostMac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};
constexpr uint32_t kLocalIp = 0xC0A80132;
constexpr uint32_t kHostIp = 0xC0A8010A;
constexpr uint16_t kLocalPort = 18248;
constexpr uint16_t kHostPort = 50000;

void put(Bytes &out, uint64_t value, int size) {
    for (int i = size - 1; i >= 0; --i) out.push_back(uint8_t(value >> (8 * i)));
}

// LOCAL_MAC as the locator should be using it: the destination of command frames
// and the source of every frame sent
struct Mac {
    uint8_t bytes[6];
};

Mac mac_of(uint64_t value) {
    Mac mac;
    for (int i = 0; i < 6; ++i) mac.bytes[i] = uint8_t(value >> (8 * (5 - i)));
    return mac;
}

uint64_t value_of(const Mac &mac) {
    uint64_t value = 0;
    for (uint8_t b : mac.bytes) value = (value << 8) | b;
    return value;
}

Mac locator_mac = mac_of(0x020047485401ull);

uint64_t get(const Bytes &in, size_t offset, int size) {
    uint64_t value = 0;
    for (int i = 0; i < size; ++i) value = (value << 8) | in.at(offset + i);
    return value;
}

uint32_t crc32(const uint8_t *data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int b = 0; b < 8; ++b) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

uint16_t ip_checksum(const Bytes &frame, size_t offset, int length) {
    uint32_t sum = 0;
    for (int i = 0; i < length; i += 2) sum += uint32_t(get(frame, offset + i, 2));
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

// Frame builders
struct UdpOptions {
    const Mac *destination_mac = nullptr;
    uint32_t destination_ip = kLocalIp;
    uint16_t destination_port = kLocalPort;
    int ihl = 5;
    bool bad_fcs = false;
    bool bad_ip_checksum = false;
};

Bytes ethernet(const uint8_t *destination, uint16_t type, const Bytes &body) {
    Bytes frame(destination, destination + 6);
    frame.insert(frame.end(), kHostMac, kHostMac + 6);
    put(frame, type, 2);
    frame.insert(frame.end(), body.begin(), body.end());
    while (frame.size() < 60) frame.push_back(0);
    return frame;
}

Bytes udp_frame(const Bytes &payload, const UdpOptions &options = UdpOptions()) {
    Bytes ip;
    int header = options.ihl * 4;
    put(ip, 0x40 | options.ihl, 1);
    put(ip, 0, 1);
    put(ip, header + 8 + payload.size(), 2);
    put(ip, 0x1234, 2);
    put(ip, 0x4000, 2);
    put(ip, 0x4011, 2);
    put(ip, 0, 2);
    put(ip, kHostIp, 4);
    put(ip, options.destination_ip, 4);
    while (int(ip.size()) < header) put(ip, 0x01, 1);
    uint16_t sum = ip_checksum(ip, 0, header);
    if (options.bad_ip_checksum) sum ^= 0x0100;
    ip[10] = uint8_t(sum >> 8);
    ip[11] = uint8_t(sum);
    put(ip, kHostPort, 2);
    put(ip, options.destination_port, 2);
    put(ip, 8 + payload.size(), 2);
    put(ip, 0, 2);
    ip.insert(ip.end(), payload.begin(), payload.end());
    return ethernet(options.destination_mac ? options.destination_mac->bytes : locator_mac.bytes,
                    0x0800, ip);
}

Bytes arp_request(uint32_t target_ip) {
    static const uint8_t broadcast[6] = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
    Bytes arp;
    put(arp, 0x0001, 2);
    put(arp, 0x0800, 2);
    put(arp, 0x0604, 2);
    put(arp, 0x0001, 2);
    arp.insert(arp.end(), kHostMac, kHostMac + 6);
    put(arp, kHostIp, 4);
    put(arp, 0, 6);
    put(arp, target_ip, 4);
    return ethernet(broadcast, 0x0806, arp);
}

Bytes command(uint8_t opcode, uint16_t sequence, uint16_t count, const Bytes &body,
              uint8_t version = 1) {
    Bytes payload;
    put(payload, 0x4748, 2);
    put(payload, version, 1);
    put(payload, opcode, 1);
    put(payload, sequence, 2);
    put(payload, count, 2);
    payload.insert(payload.end(), body.begin(), body.end());
    return payload;
}

// Frame contents behind the readback port, different for each parity
uint16_t image_pixel(int parity, int y, int x) {
    return uint16_t((x * 7 + y * 13 + parity * 300 + (x * y) % 97) & 0x3FF);
}

uint16_t edge_value(int parity, int y, int x) {
    if ((x + 3 * y + 7 * parity) % 5 == 0) return 0x1FF;
    return uint16_t((x * 5 + y * 7 + parity * 50) % 480);
}

uint16_t readback_value(int buffer, int parity, int y, int x) {
    return buffer == 0 ? image_pixel(parity, y, x) : edge_value(parity, y, x);
}

// SRAM word at an address of the image or edge-map regions
bool sram_word(uint32_t address, uint64_t &word) {
    word = 0;
    for (int parity = 0; parity < 2; ++parity) {
        uint32_t image = parity ? 0x1A000 : 0x00000;
        if (address >= image && address < image + 102720) {
            uint32_t offset = address - image;
            int y = int(offset / 214), w = int(offset % 214);
            for (int k = 0; k < 3; ++k)
                if (3 * w + k < 640) word |= uint64_t(image_pixel(parity, y, 3 * w + k)) << (10 * k);
            return true;
        }
        uint32_t edge = parity ? 0x47000 : 0x34000;
        if (address >= edge && address < edge + 76800) {
            uint32_t offset = address - edge;
            int y = int(offset / 160), w = int(offset % 160);
            for (int k = 0; k < 4; ++k) word |= uint64_t(edge_value(parity, y, 4 * w + k)) << (9 * k);
            return true;
        }
    }
    return false;
}

struct Point {
    uint16_t angle;
    int16_t dx;
    int16_t dy;
};

// Bench with four clocks, an RGMII PHY on both directions and the stand-ins
struct Bench {
    Vtb_net top;
    uint64_t now = 0;

    // Clock edges in ps: sys 90 MHz, tx 125 MHz with TXC 2 ns later, rx a
    // little off 125 MHz so that it drifts against tx
    static constexpr uint64_t kSysHalf = 5556;
    static constexpr uint64_t kTxHalf = 4000;
    static constexpr uint64_t kRxQuarter = 1999;
    uint64_t next_sys = kSysHalf;
    uint64_t next_tx = kTxHalf;
    uint64_t next_tx90 = kTxHalf + kTxHalf / 2;
    uint64_t next_rx = kRxQuarter;
    int rx_phase = 0;

    // Receive side: one entry a clk_rx cycle, {data, dv, er}, and a tag on the
    // first preamble byte of a frame that a test wants to find again
    struct RxCycle {
        uint8_t data;
        bool dv;
        bool er;
        int tag = -1;
    };
    std::deque<RxCycle> rx_queue;
    RxCycle rx_current{0xDD, false, false};
    std::function<void()> on_rx_cycle;

    // LOCAL_MAC crossing: every value LOCAL_MAC has held and when it last changed,
    // each change of the receive filter's copy and of the source side's hold
    // register, and the filter's copy at the end of every tagged frame on the wire
    std::set<uint64_t> mac_values;
    uint64_t mac_last = 0;
    uint64_t mac_change_time = 0;
    int copy_changes = 0;
    int copy_mid_frame = 0;
    int copy_in_reset = 0;
    int copy_foreign = 0;
    int held_in_reset = 0;
    struct RxFrame {
        int tag;
        uint64_t start_time;
        uint64_t end_time;
        uint64_t copy_at_end;
    };
    std::vector<RxFrame> rx_frames;

    // Transmit side
    Bytes tx_bytes;
    bool tx_in_frame = false;
    bool tx_error = false;
    uint8_t tx_low = 0;
    bool tx_enable = false;
    struct TxFrame {
        Bytes bytes;  // preamble to FCS
        bool error;
        uint64_t start_time;
        uint64_t end_time;
    };
    uint64_t tx_start = 0;
    std::deque<TxFrame> tx_frames;

    // Template store stand-in
    Point staged[384] = {};
    bool store_busy = false;
    int commit_delay = -1;
    int commits = 0;

    // Result inputs, pulsed for one clk_sys cycle
    bool result_request = false;

    // Readback SRAM client: in-order returns after 6 to 15 clocks, at most 16
    // reads outstanding, and random stalls of the request side
    struct SramRead {
        uint32_t address;
        uint64_t due;
    };
    std::deque<SramRead> sram_reads;
    std::vector<uint64_t> sram_request_cycles;
    uint32_t sram_random = 12345;
    bool sram_hold = false;
    bool sram_bad_address = false;
    bool sram_write = false;
    int sram_reset_after = -1;
    uint64_t sram_reset_until = 0;
    bool sram_reset_pulse = false;

    // MDIO PHY model
    bool mdc_last = false;
    uint64_t mdio_shift = 0;
    int mdio_bits = -1;
    int mdio_ones = 0;
    bool mdio_read = false;
    uint16_t mdio_register = 0;
    bool phy_drive = true;
    uint16_t phy_read_value = 0x0141;
    int phy_last_phy = -1, phy_last_reg = -1, phy_last_data = -1;

    // Command slots: every release of a slot and every change of the full flags
    std::vector<uint64_t> done_times;
    std::vector<std::pair<uint64_t, int>> slot_changes;
    int slots_last = 0;

    int slots_at(uint64_t time) const {
        int held = 0;
        for (const auto &[when, value] : slot_changes)
            if (when <= time) held = value;
        return held;
    }

    // Encoder and trigger pins from the test, applied on clk_sys
    std::function<void(uint64_t)> on_sys_cycle;
    uint64_t sys_cycles = 0;

    Bench() {
        top.clk_sys = 0;
        top.clk_tx = 0;
        top.clk_tx90 = 0;
        top.clk_rx = 0;
        top.rst_sys = 1;
        top.rst_tx = 1;
        top.rst_rx = 1;
        top.phy_rx_ctl = 0;
        top.phy_rxd = 0xD;
        top.mdio_in = 1;
        top.eval();
    }

    bool mdio_bus() const { return top.mdio_oe ? top.mdio_out : phy_drive; }

    void sys_edge() {
        // Stand-ins see the outputs of the cycle that is ending
        if (top.stage_we) {
            staged[top.stage_index] = {uint16_t(top.stage_angle),
                                       int16_t(int16_t(top.stage_dx << 4) >> 4),
                                       int16_t(int16_t(top.stage_dy << 4) >> 4)};
            if (plant == "stage" && top.stage_index == 3) staged[3].dx ^= 1;
        }
        bool ack = false;
        uint8_t status = 0;
        if (top.commit_valid && !top.commit_ack) {
            if (commit_delay < 0) commit_delay = 20;
            else if (commit_delay > 0) --commit_delay;
            else {
                ght::RTable table;
                for (unsigned i = 0; i < top.commit_points; ++i)
                    table.points.push_back({staged[i].angle, staged[i].dx, staged[i].dy});
                ack = true;
                status = table.crc() == top.commit_crc ? 0 : 4;
                if (status == 0) {
                    store_busy = true;
                    ++commits;
                }
                commit_delay = -1;
            }
        }

        // Readback port, requests taken on this edge
        if (top.mem_req_valid && top.mem_req_ready) {
            uint64_t due = sys_cycles + 6 + sram_next() % 10;
            if (!sram_reads.empty()) due = std::max(due, sram_reads.back().due + 1);
            sram_reads.push_back({top.mem_req_addr, due});
            sram_request_cycles.push_back(sys_cycles);
            sram_write = sram_write || top.mem_req_write;
            if (sram_reset_after > 0 && --sram_reset_after == 0) {
                // Controller reset: reads in flight are lost and the port is closed for a while
                sram_reads.clear();
                sram_reset_until = sys_cycles + 100;
                sram_reset_pulse = true;
            }
        }

        uint64_t held_before = top.mac_held;
        bool reset_before = top.rst_sys;
        top.clk_sys = 1;
        top.eval();
        ++sys_cycles;
        if (top.mac_held != held_before && reset_before) ++held_in_reset;
        if (top.mac_in_use != mac_last) {
            mac_last = top.mac_in_use;
            mac_change_time = now;
        }
        mac_values.insert(top.mac_in_use);
        if (top.command_done) done_times.push_back(now);
        if (top.slots_held != slots_last) {
            slots_last = top.slots_held;
            slot_changes.push_back({now, slots_last});
        }

        top.mem_reset_event = sram_reset_pulse;
        sram_reset_pulse = false;
        top.mem_rsp_valid = 0;
        if (!sram_hold && !sram_reads.empty() && sram_reads.front().due <= sys_cycles &&
            sys_cycles >= sram_reset_until) {
            uint64_t word;
            if (!sram_word(sram_reads.front().address, word)) sram_bad_address = true;
            if (plant == "sram_data" && sram_reads.front().address == 0x1A000 + 214 * 11 + 100)
                word ^= 1u << 12;
            top.mem_rsp_valid = 1;
            top.mem_rsp_data = word;
            sram_reads.pop_front();
        }
        top.mem_req_ready = sram_reads.size() < 16 && sram_next() % 8 != 0 &&
                            sys_cycles >= sram_reset_until;

        top.commit_ack = ack;
        top.commit_status = status;
        top.stage_busy = store_busy;
        top.result_valid = result_request;
        result_request = false;
        mdio_step();
        if (on_sys_cycle) on_sys_cycle(sys_cycles);
        top.eval();
    }

    uint32_t sram_next() {
        sram_random = sram_random * 1103515245u + 12345u;
        return sram_random >> 16;
    }

    void mdio_step() {
        bool mdc = top.phy_mdc;
        if (mdc && !mdc_last) {
            bool bit = mdio_bus();
            if (mdio_bits < 0) {
                // Preamble of ones, then start 01
                if (bit) {
                    ++mdio_ones;
                } else {
                    mdio_bits = mdio_ones >= 32 ? 33 : -1;
                    mdio_ones = 0;
                    mdio_shift = 0;
                }
            } else {
                mdio_shift = (mdio_shift << 1) | bit;
                ++mdio_bits;
                if (mdio_bits == 34 && (mdio_shift & 1) != 1) mdio_bits = -1;
                if (mdio_bits == 46) {
                    mdio_read = ((mdio_shift >> 10) & 3) == 2;
                    phy_last_phy = int((mdio_shift >> 5) & 31);
                    phy_last_reg = int(mdio_shift & 31);
                    mdio_shift = 0;
                    mdio_register = phy_read_value;
                }
                if (mdio_read && mdio_bits >= 46 && mdio_bits <= 63) {
                    // Next bit: released, turnaround zero, then data from bit 15
                    if (mdio_bits == 46) phy_drive = true;
                    else if (mdio_bits == 47) phy_drive = false;
                    else phy_drive = (mdio_register >> (63 - mdio_bits)) & 1;
                }
                if (mdio_bits == 64) {
                    if (!mdio_read) phy_last_data = int(mdio_shift & 0xFFFF);
                    mdio_bits = -1;
                    phy_drive = true;
                }
            }
        }
        mdc_last = mdc;
        top.mdio_in = mdio_bus();
    }

    void tx90_edge(bool rising) {
        top.clk_tx90 = rising;
        top.eval();
        if (rising) {
            tx_enable = top.phy_tx_ctl;
            tx_low = top.phy_txd;
        } else {
            bool error = tx_enable != bool(top.phy_tx_ctl);
            uint8_t value = uint8_t(tx_low | (top.phy_txd << 4));
            if (tx_enable) {
                if (!tx_in_frame) tx_start = now;
                tx_in_frame = true;
                tx_bytes.push_back(value);
                if (error) tx_error = true;
            } else if (tx_in_frame) {
                tx_frames.push_back({tx_bytes, tx_error, tx_start, now});
                tx_bytes.clear();
                tx_error = false;
                tx_in_frame = false;
            }
        }
    }

    void rx_event() {
        uint64_t copy_before = top.mac_at_rx;
        bool free_before = top.mac_rx_free;
        bool reset_before = top.rst_rx;
        switch (rx_phase) {
        case 0:
            top.clk_rx = 1;
            break;
        case 1:
            top.phy_rxd = rx_current.dv || rx_current.er ? (rx_current.data >> 4) : 0xD;
            top.phy_rx_ctl = rx_current.dv ^ rx_current.er;
            break;
        case 2:
            top.clk_rx = 0;
            break;
        default:
            if (on_rx_cycle) on_rx_cycle();
            bool was_valid = rx_current.dv;
            if (!rx_queue.empty()) {
                rx_current = rx_queue.front();
                rx_queue.pop_front();
            } else {
                rx_current = {0, false, false};
            }
            if (rx_current.dv && !was_valid) rx_frames.push_back({rx_current.tag, now, 0, 0});
            if (!rx_current.dv && was_valid && !rx_frames.empty()) {
                rx_frames.back().end_time = now;
                rx_frames.back().copy_at_end = top.mac_at_rx;
            }
            top.phy_rxd = rx_current.dv || rx_current.er ? (rx_current.data & 15) : 0xD;
            top.phy_rx_ctl = rx_current.dv;
            break;
        }
        rx_phase = (rx_phase + 1) & 3;
        top.eval();

        // The copy is written on the rising clk_rx edge, in phase 0
        if (top.mac_at_rx != copy_before) {
            ++copy_changes;
            if (!free_before) ++copy_mid_frame;
            if (reset_before) ++copy_in_reset;
            if (!mac_values.count(top.mac_at_rx)) ++copy_foreign;
        }
    }

    void step() {
        uint64_t next = std::min(std::min(next_sys, next_tx), std::min(next_tx90, next_rx));
        now = next;
        if (next_sys == now) {
            if (!top.clk_sys) sys_edge();
            else {
                top.clk_sys = 0;
                top.eval();
            }
            next_sys += kSysHalf;
        }
        if (next_tx == now) {
            top.clk_tx = !top.clk_tx;
            top.eval();
            next_tx += kTxHalf;
        }
        if (next_tx90 == now) {
            tx90_edge(!top.clk_tx90);
            next_tx90 += kTxHalf;
        }
        if (next_rx == now) {
            rx_event();
            next_rx += kRxQuarter;
        }
    }

    void run_ns(uint64_t ns) {
        uint64_t end = now + ns * 1000;
        while (now < end) step();
    }

    void run_sys(uint64_t cycles) {
        uint64_t end = sys_cycles + cycles;
        while (sys_cycles < end) step();
    }

    // Frame onto the wire with preamble and FCS
    void send(const Bytes &frame, bool bad_fcs = false, int tag = -1) {
        Bytes wire(frame);
        uint32_t fcs = crc32(frame.data(), frame.size());
        if (bad_fcs) fcs ^= 0x00010000;
        for (int i = 0; i < 4; ++i) wire.push_back(uint8_t(fcs >> (8 * i)));
        rx_queue.push_back({0x55, true, false, tag});
        for (int i = 0; i < 6; ++i) rx_queue.push_back({0x55, true, false});
        rx_queue.push_back({0xD5, true, false});
        for (uint8_t b : wire) rx_queue.push_back({b, true, false});
        for (int i = 0; i < 12; ++i) rx_queue.push_back({0, false, false});
    }

    void idle(int cycles) {
        for (int i = 0; i < cycles; ++i) rx_queue.push_back({0, false, false});
    }

    const RxFrame *tagged(int tag) const {
        for (auto it = rx_frames.rbegin(); it != rx_frames.rend(); ++it)
            if (it->tag == tag && it->end_time != 0) return &*it;
        return nullptr;
    }

    bool wait_frame(uint64_t timeout_ns) {
        uint64_t end = now + timeout_ns * 1000;
        while (tx_frames.empty() && now < end) step();
        return !tx_frames.empty();
    }

    TxFrame take_frame() {
        TxFrame frame = tx_frames.front();
        tx_frames.pop_front();
        return frame;
    }
};

// Checks on the transmit side: preamble and FCS, returning the frame without them
bool unwrap(Bench::TxFrame frame, Bytes &out) {
    Bytes &wire = frame.bytes;
    if (plant == "preamble" && !wire.empty()) wire[3] = 0x54;
    if (plant == "fcs" && wire.size() > 20) wire[20] ^= 0x04;
    bool preamble = wire.size() >= 8;
    for (int i = 0; preamble && i < 7; ++i) preamble = wire[i] == 0x55;
    preamble = preamble && wire[7] == 0xD5;
    check(preamble, "seven preamble bytes and SFD");
    check(!frame.error, "no TX_ER in a frame");
    if (!preamble || wire.size() < 8 + 64) {
        check(false, "frame at least 64 bytes");
        return false;
    }
    out.assign(wire.begin() + 8, wire.end() - 4);
    uint32_t fcs = uint32_t(get(Bytes(wire.end() - 4, wire.end()), 0, 4));
    fcs = __builtin_bswap32(fcs);
    check(fcs == crc32(out.data(), out.size()), "FCS");
    return true;
}

// Ethernet, IPv4 and UDP checks; returns the UDP payload
bool unwrap_udp(Bench::TxFrame frame, Bytes &payload, const uint8_t *destination_mac,
                uint32_t destination_ip, uint16_t destination_port) {
    Bytes eth;
    if (!unwrap(frame, eth)) return false;
    if (plant == "ipsum") eth[24] ^= 0x01;
    if (plant == "udp") eth[37] ^= 0x01;
    check(std::memcmp(eth.data(), destination_mac, 6) == 0, "destination MAC");
    check(std::memcmp(eth.data() + 6, locator_mac.bytes, 6) == 0, "source MAC is LOCAL_MAC");
    check(get(eth, 12, 2) == 0x0800, "EtherType IPv4");
    check(eth[14] == 0x45, "IPv4 version and IHL");
    check(ip_checksum(eth, 14, 20) == 0, "IPv4 header checksum");
    check(get(eth, 20, 2) == 0x4000, "DF set, no fragment");
    check(eth[23] == 17, "protocol UDP");
    check(get(eth, 26, 4) == kLocalIp, "source IP is LOCAL_IP");
    check(get(eth, 30, 4) == destination_ip, "destination IP");
    size_t total = get(eth, 16, 2);
    check(total + 14 <= eth.size(), "IPv4 total length within frame");
    check(get(eth, 34, 2) == kLocalPort, "source port is LOCAL_PORT");
    check(get(eth, 36, 2) == destination_port, "destination port");
    size_t udp_length = get(eth, 38, 2);
    check(udp_length + 20 == total, "UDP length");
    check(get(eth, 40, 2) == 0, "UDP checksum zero");
    if (total + 14 > eth.size() || udp_length < 8) return false;
    payload.assign(eth.begin() + 42, eth.begin() + 34 + udp_length);
    return true;
}

// Reply to a command from the host
bool reply(Bench &bench, uint8_t opcode, uint16_t sequence, uint8_t status, Bytes &payload,
           const char *what) {
    if (!bench.wait_frame(60000)) {
        check(false, what);
        return false;
    }
    if (!unwrap_udp(bench.take_frame(), payload, kHostMac, kHostIp, kHostPort)) return false;
    if (plant == "reply" && payload.size() > 8) payload[8] ^= 0x02;
    bool header = payload.size() >= 9 && get(payload, 0, 2) == 0x4748 && payload[2] == 1 &&
                  payload[3] == (opcode | 0x80) && get(payload, 4, 2) == sequence;
    check(header, "reply header");
    bool ok = header && payload[8] == status;
    if (!ok)
        std::printf("  %s: sequence %d, status %d, expected %d and %d\n", what,
                    payload.size() > 8 ? int(get(payload, 4, 2)) : -1, payload.size() > 8 ? payload[8] : -1,
                    sequence, status);
    check(ok, what);
    return ok;
}

bool no_frame(Bench &bench, uint64_t ns, const char *what) {
    bench.run_ns(ns);
    bool quiet = bench.tx_frames.empty();
    check(quiet, what);
    bench.tx_frames.clear();
    return quiet;
}

std::vector<uint32_t> read_registers(Bench &bench, const std::vector<uint16_t> &addresses,
                                     uint16_t sequence, uint8_t status = 0) {
    Bytes body;
    for (uint16_t address : addresses) put(body, address, 2);
    bench.send(udp_frame(command(0x01, sequence, uint16_t(addresses.size()), body)));
    Bytes payload;
    std::vector<uint32_t> values;
    if (!reply(bench, 0x01, sequence, status, payload, "REG_READ reply")) return values;
    if (status != 0) {
        check(payload.size() == 9, "refused REG_READ has no pairs");
        return values;
    }
    check(payload.size() == 9 + 6 * addresses.size(), "REG_READ reply length");
    for (size_t i = 0; i < addresses.size() && 9 + 6 * i + 6 <= payload.size(); ++i) {
        check(get(payload, 9 + 6 * i, 2) == addresses[i], "REG_READ address echoed");
        values.push_back(uint32_t(get(payload, 11 + 6 * i, 4)));
    }
    if (plant == "regvalue" && !values.empty()) values[0] ^= 0x10;
    return values;
}

void write_registers(Bench &bench, const std::vector<std::pair<uint16_t, uint32_t>> &writes,
                     uint16_t sequence, uint8_t status = 0) {
    Bytes body;
    for (auto &[address, value] : writes) {
        put(body, address, 2);
        put(body, value, 4);
    }
    bench.send(udp_frame(command(0x02, sequence, uint16_t(writes.size()), body)));
    Bytes payload;
    if (reply(bench, 0x02, sequence, status, payload, "REG_WRITE reply"))
        check(payload.size() == 9, "REG_WRITE reply length");
}

// Tests
void test_arp(Bench &bench) {
    std::printf("arp\n");
    bench.send(arp_request(kLocalIp));
    check(bench.wait_frame(20000), "ARP reply sent");
    if (bench.tx_frames.empty()) return;
    Bytes eth;
    if (!unwrap(bench.take_frame(), eth)) return;
    if (plant == "arp") eth[41] ^= 0x01;
    check(eth.size() == 60, "ARP reply padded to 60 bytes");
    check(std::memcmp(eth.data(), kHostMac, 6) == 0, "ARP reply to the requester");
    check(get(eth, 12, 2) == 0x0806, "ARP EtherType");
    check(get(eth, 14, 8) == 0x0001080006040002ull, "ARP reply header");
    check(std::memcmp(eth.data() + 22, locator_mac.bytes, 6) == 0, "ARP sender MAC");
    check(get(eth, 28, 4) == kLocalIp, "ARP sender IP");
    check(std::memcmp(eth.data() + 32, kHostMac, 6) == 0, "ARP target MAC");
    check(get(eth, 38, 4) == kHostIp, "ARP target IP");

    bench.send(arp_request(kLocalIp + 1));
    no_frame(bench, 10000, "no ARP reply for another IP");
}

void test_registers(Bench &bench) {
    std::printf("registers\n");
    auto values = read_registers(bench, {0x0000, 0x0004, 0x0008, 0x0010, 0x0024, 0x0038,
                                         0x003C, 0x0068, 0x005C, 0x0050},
                                 1);
    std::vector<uint32_t> resets = {0x47485431, 0x00010000, 3, 640, 122400, 0xC0A80132,
                                    18248, 0x48, 5, 7};
    check(values == resets, "reset values and read-only inputs");

    write_registers(bench, {{0x0028, 123}, {0x0104, 0xDEADBEEF}, {0x0018, 1500}}, 2);
    values = read_registers(bench, {0x0028, 0x0104, 0x0018, 0x0000}, 3);
    check(values == std::vector<uint32_t>({123, 0xDEADBEEF, 1500, 0x47485431}),
          "written values read back");
    check(bench.top.detect_threshold == 123, "live DETECT_THRESHOLD output");

    // Setup list replay port
    bench.top.setup_addr = 1;
    bench.run_sys(3);
    check(bench.top.setup_data == 0xDEADBEEF, "setup list read port");

    // Unmapped addresses write nothing
    write_registers(bench, {{0x0028, 77}, {0x002C, 1}}, 4, 3);
    read_registers(bench, {0x0028, 0x0002}, 5, 3);
    values = read_registers(bench, {0x0028}, 6);
    check(values == std::vector<uint32_t>({123}), "refused REG_WRITE wrote nothing");

    // Header and length errors
    Bytes payload;
    bench.send(udp_frame(command(0x01, 7, 2, Bytes{0, 0})));
    reply(bench, 0x01, 7, 2, payload, "REG_READ length mismatch gives status 2");
    bench.send(udp_frame(command(0x09, 8, 0, Bytes())));
    reply(bench, 0x09, 8, 1, payload, "unknown opcode gives status 1");
    bench.send(udp_frame(command(0x01, 9, 1, Bytes{0, 0}, 2)));
    reply(bench, 0x01, 9, 1, payload, "version 2 gives status 1");
}

void test_drops(Bench &bench) {
    std::printf("drops\n");
    Bytes body;
    put(body, 0x0028, 2);
    put(body, 999, 4);
    Bytes write = command(0x02, 20, 1, body);

    bench.send(udp_frame(write), plant != "drop");
    no_frame(bench, 15000, "no reply to a bad FCS");
    UdpOptions wrong_ip;
    wrong_ip.destination_ip = kLocalIp + 1;
    bench.send(udp_frame(write, wrong_ip));
    no_frame(bench, 15000, "no reply to another IP");
    UdpOptions options;
    options.ihl = 6;
    bench.send(udp_frame(write, options));
    no_frame(bench, 15000, "no reply with IPv4 options");

    // IHL 6 on a packet that is laid out as if IHL were 5
    Bytes relabelled = udp_frame(write);
    relabelled[14] = 0x46;
    relabelled[24] = relabelled[25] = 0;
    uint16_t sum = ip_checksum(relabelled, 14, 20);
    relabelled[24] = uint8_t(sum >> 8);
    relabelled[25] = uint8_t(sum);
    bench.send(relabelled);
    no_frame(bench, 15000, "no reply with IHL 6");
    UdpOptions checksum;
    checksum.bad_ip_checksum = true;
    bench.send(udp_frame(write, checksum));
    no_frame(bench, 15000, "no reply with a bad IPv4 checksum");
    UdpOptions port;
    port.destination_port = kLocalPort + 1;
    bench.send(udp_frame(write, port));
    no_frame(bench, 15000, "no reply on another port");

    auto values = read_registers(bench, {0x0028}, 21);
    check(values == std::vector<uint32_t>({123}), "dropped frames wrote nothing");
}

// A payload without the 0x4748 magic is dropped, and the commands behind it
// are answered in the order they came, whether they arrive while the bad
// packet is still being taken apart or later
void test_bad_magic(Bench &bench) {
    std::printf("bad magic\n");
    Bytes body;
    put(body, 0x0028, 2);
    put(body, 999, 4);
    Bytes bad = command(0x02, 200, 1, body);
    bad[1] = 0x49;

    // Alone, with the line quiet afterwards
    bench.send(udp_frame(bad));
    no_frame(bench, 15000, "no reply to a bad magic");
    auto values = read_registers(bench, {0x0028}, 201);
    check(values == std::vector<uint32_t>({123}), "bad magic wrote nothing, next command answered");

    // Back to back with the next command, then two more a few microseconds apart
    Bytes read;
    put(read, 0x0028, 2);
    bad[5] = 210;
    bench.send(udp_frame(bad));
    bench.send(udp_frame(command(0x01, 211, 1, read)));
    Bytes payload;
    reply(bench, 0x01, 211, 0, payload, "command right behind a bad magic answered");
    bench.send(udp_frame(command(0x01, 212, 1, read)));
    bench.run_ns(3000);
    bench.send(udp_frame(command(0x01, 213, 1, read)));
    reply(bench, 0x01, 212, 0, payload, "first later command answered first");
    reply(bench, 0x01, 213, 0, payload, "second later command answered second");
    no_frame(bench, 15000, "nothing more after a bad magic");
}

// Sequences of the replies that arrive within the time, in their order
std::vector<uint16_t> reply_order(Bench &bench, uint64_t ns) {
    bench.run_ns(ns);
    std::vector<uint16_t> order;
    while (!bench.tx_frames.empty()) {
        Bytes payload;
        if (unwrap_udp(bench.take_frame(), payload, kHostMac, kHostIp, kHostPort) && payload.size() >= 9)
            order.push_back(uint16_t(get(payload, 4, 2)));
    }
    return order;
}

// A command whose frame begins while both slots are held is dropped whole, even if
// the running command frees its slot before the frame ends. A first run times a
// long command alone, and the second places the frame across the moment that the
// same command, with another held behind it, frees its slot.
void test_slots(Bench &bench) {
    std::printf("command slots\n");
    constexpr uint64_t kByte = 4 * Bench::kRxQuarter;
    Bytes long_body, other_body, read;
    for (int i = 0; i < 243; ++i) put(long_body, 0x0000, 2);
    for (int i = 0; i < 243; ++i) put(other_body, 0x0004, 2);
    put(read, 0x0028, 2);
    Bytes payload;

    bench.done_times.clear();
    bench.send(udp_frame(command(0x01, 300, 243, long_body)), false, 300);
    reply(bench, 0x01, 300, 0, payload, "long REG_READ answered");
    const Bench::RxFrame *alone = bench.tagged(300);
    if (!alone || bench.done_times.empty() || bench.done_times.front() < alone->end_time) {
        check(false, "long REG_READ timed");
        return;
    }
    uint64_t busy = bench.done_times.front() - alone->end_time;

    // The frame right behind the long one has 72 bytes on the wire, and every frame is
    // followed by 12 idle bytes
    Bytes late = udp_frame(command(0x01, 303, 243, other_body));
    uint64_t late_length = (8 + late.size() + 4) * kByte;
    int64_t gap = (int64_t(busy) - int64_t(late_length / 2)) / int64_t(kByte) - (12 + 72 + 12);
    bench.done_times.clear();
    bench.send(udp_frame(command(0x01, 301, 243, long_body)), false, 301);
    bench.send(udp_frame(command(0x01, 302, 1, read)));
    bench.idle(int(std::max<int64_t>(gap, 0)));
    bench.send(late, false, 303);
    std::vector<uint16_t> order = reply_order(bench, 200000);

    const Bench::RxFrame *first = bench.tagged(301), *frame = bench.tagged(303);
    bool placed = first && frame && !bench.done_times.empty() &&
                  bench.done_times.front() > frame->start_time + 500000 &&
                  bench.done_times.front() + 500000 < frame->end_time &&
                  bench.slots_at(frame->start_time + 500000) == 3;
    if (first && frame && !bench.done_times.empty())
        std::printf("  long command busy %.2f us, third frame %.2f to %.2f us after the first ends, "
                    "slot freed at %.2f us\n", busy * 1e-6, (frame->start_time - first->end_time) * 1e-6,
                    (frame->end_time - first->end_time) * 1e-6,
                    (bench.done_times.front() - first->end_time) * 1e-6);
    check(placed, "third command begins while both slots are held and a slot frees during it");
    bool answered = order == std::vector<uint16_t>({301, 302});
    if (!answered) {
        std::printf("  replies to");
        for (uint16_t sequence : order) std::printf(" %d", sequence);
        std::printf("\n");
    }
    check(answered, "command that began with both slots held dropped whole, the two held answered once");

    auto values = read_registers(bench, {0x0028}, 304);
    check(values == std::vector<uint32_t>({123}), "next command answered after the dropped one");
}

Bytes table_data(uint16_t first, const std::vector<Point> &points) {
    Bytes body;
    put(body, first, 2);
    for (const Point &p : points) {
        put(body, p.angle, 2);
        put(body, uint16_t(p.dx), 2);
        put(body, uint16_t(p.dy), 2);
    }
    return command(0x03, 30, uint16_t(points.size()), body);
}

Bytes table_commit(uint16_t sequence, uint8_t slot, uint16_t points, uint32_t crc) {
    Bytes body;
    put(body, slot, 1);
    put(body, 0, 1);
    put(body, points, 2);
    put(body, crc, 4);
    return command(0x04, sequence, 0, body);
}

void test_table(Bench &bench) {
    std::printf("table\n");
    std::vector<Point> points;
    ght::RTable table;
    for (int i = 0; i < 40; ++i) {
        Point p{uint16_t((i * 12) % 480), int16_t(i * 97 - 2048), int16_t(2047 - i * 53)};
        points.push_back(p);
        table.points.push_back({p.angle, p.dx, p.dy});
    }
    Bytes payload;
    bench.send(udp_frame(table_data(0, std::vector<Point>(points.begin(), points.begin() + 25))));
    reply(bench, 0x03, 30, 0, payload, "TABLE_DATA first part");
    bench.send(udp_frame(table_data(25, std::vector<Point>(points.begin() + 25, points.end()))));
    reply(bench, 0x03, 30, 0, payload, "TABLE_DATA second part");
    bool same = true;
    for (int i = 0; i < 40; ++i)
        same = same && bench.staged[i].angle == points[i].angle &&
               bench.staged[i].dx == points[i].dx && bench.staged[i].dy == points[i].dy;
    check(same, "staged points match the packets");

    // Refused points write nothing
    bench.send(udp_frame(table_data(380, {points[0], points[1], points[2], points[3], points[4]})));
    reply(bench, 0x03, 30, 6, payload, "index at 384 gives status 6");
    check(bench.staged[380].angle == 0 && bench.staged[383].angle == 0, "refused TABLE_DATA wrote nothing");
    bench.send(udp_frame(table_data(0, {{480, 0, 0}})));
    reply(bench, 0x03, 30, 6, payload, "angle 480 gives status 6");
    bench.send(udp_frame(table_data(0, {{5, 2048, 0}})));
    reply(bench, 0x03, 30, 6, payload, "dx 2048 gives status 6");
    bench.send(udp_frame(table_data(0, {{5, 0, -2049}})));
    reply(bench, 0x03, 30, 6, payload, "dy -2049 gives status 6");
    check(bench.staged[0].angle == points[0].angle, "refused points left the table alone");

    // Commit against the stand-in's CRC check
    bench.send(udp_frame(table_commit(40, 3, 40, table.crc() ^ 1)));
    reply(bench, 0x04, 40, 4, payload, "wrong CRC gives status 4");
    bench.send(udp_frame(table_commit(41, 3, 40, table.crc())));
    reply(bench, 0x04, 41, 0, payload, "commit with the right CRC");
    check(bench.commits == 1, "one commit accepted");
    bench.send(udp_frame(table_commit(42, 3, 40, table.crc())));
    reply(bench, 0x04, 42, 5, payload, "second commit while pending gives status 5");
    bench.send(udp_frame(table_data(0, {points[0]})));
    reply(bench, 0x03, 30, 5, payload, "TABLE_DATA while pending gives status 5");
    bench.store_busy = false;
    bench.send(udp_frame(table_commit(43, 3, 0, 0)));
    reply(bench, 0x04, 43, 4, payload, "zero points gives status 4");
    bench.send(udp_frame(table_commit(44, 32, 1, 0)));
    reply(bench, 0x04, 44, 6, payload, "slot 32 gives status 6");
}

struct ResultCase {
    ght::FrameDescriptor descriptor;
    std::array<ght::Peak, 4> peaks;
    std::array<ght::Pose, 4> poses;  // as the refinement unit gives them, whatever the peak
};

ResultCase make_result(uint32_t frame, int seed) {
    ResultCase c;
    c.descriptor.frame_number = frame;
    c.descriptor.encoder = -123456 + seed;
    c.descriptor.trigger = uint8_t(seed & 31);
    c.descriptor.slot = uint8_t(seed % 16);
    c.descriptor.flags = uint16_t(seed & 0x1B);
    c.descriptor.edges_found = 21504 + seed;
    c.descriptor.edges_voted = 20000 + seed;
    for (int i = 0; i < 4; ++i) {
        ght::Peak &p = c.peaks[i];
        p.valid = i < 3;
        p.count = uint16_t(4000 - 1700 * i + seed);
        if (i == 2) p.count = 100;
        p.scale = uint8_t((i + seed) % 3);
        p.rb = uint8_t((7 * i + seed) % 24);
        p.yc = uint8_t((11 * i + seed) % 48);
        p.xc = uint8_t((13 * i + 5 * seed) % 64);

        // Peak 3 is invalid but its pose inputs are not zero
        ght::Pose &pose = c.poses[i];
        pose.found = (i + seed) % 2 == 0 || i == 3;
        pose.x = int32_t(0x00A1B2C3 * (i + 1)) * (i % 2 ? -1 : 1) + seed;
        pose.y = -int32_t(0x00031F40 + 0x1111 * i) + 7 * seed;
        pose.rotation = uint16_t(61439 - 9001 * i - seed);
        pose.scale = uint16_t(13926 + 1600 * i + seed);
        pose.score = uint16_t(0x8001 + 0x1357 * i + seed);
    }
    return c;
}

// Every pose of a dropped frame is zero, so the sequencer gives no valid peak
ResultCase dropped(ResultCase c) {
    c.descriptor.flags |= 0x41;
    for (ght::Peak &p : c.peaks) p.valid = false;
    for (ght::Pose &pose : c.poses) pose.found = true;
    return c;
}

ResultCase nothing_found(ResultCase c) {
    for (ght::Pose &pose : c.poses) pose.found = false;
    return c;
}

void drive_poses(Vtb_net &t, const std::array<ght::Pose, 4> &poses) {
    uint8_t found = 0;
    uint64_t rotation = 0, scale = 0, score = 0;
    for (int i = 0; i < 4; ++i) {
        found |= uint8_t(poses[i].found << i);
        t.pose_x[i] = uint32_t(poses[i].x);
        t.pose_y[i] = uint32_t(poses[i].y);
        rotation |= uint64_t(poses[i].rotation) << (16 * i);
        scale |= uint64_t(poses[i].scale) << (16 * i);
        score |= uint64_t(poses[i].score) << (16 * i);
    }
    t.pose_found = found;
    t.pose_rotation = rotation;
    t.pose_scale = scale;
    t.pose_score = score;
}

void drive_result(Bench &bench, const ResultCase &c) {
    Vtb_net &t = bench.top;
    t.frame_number = c.descriptor.frame_number;
    t.descriptor_encoder = uint32_t(c.descriptor.encoder);
    t.descriptor_trigger = c.descriptor.trigger;
    t.descriptor_slot = c.descriptor.slot;
    t.descriptor_flags = c.descriptor.flags;
    t.edges_found = c.descriptor.edges_found;
    t.edges_voted = c.descriptor.edges_voted;
    uint8_t valid = 0;
    uint64_t count = 0, scale = 0, rb = 0, yc = 0, xc = 0;
    for (int i = 0; i < 4; ++i) {
        const ght::Peak &p = c.peaks[i];
        valid |= uint8_t(p.valid << i);
        count |= uint64_t(p.count) << (12 * i);
        scale |= uint64_t(p.scale) << (2 * i);
        rb |= uint64_t(p.rb) << (5 * i);
        yc |= uint64_t(p.yc) << (6 * i);
        xc |= uint64_t(p.xc) << (6 * i);
    }
    t.peak_valid = valid;
    t.peak_count = count;
    t.peak_scale = uint8_t(scale);
    t.peak_rb = uint32_t(rb);
    t.peak_yc = uint32_t(yc);
    t.peak_xc = uint32_t(xc);
    drive_poses(t, c.poses);
    bench.result_request = true;
    bench.run_sys(2);

    // The refinement unit keeps its poses only until its next start, so they must be
    // taken with result_valid
    std::array<ght::Pose, 4> other = c.poses;
    for (ght::Pose &pose : other) {
        pose.found = !pose.found;
        pose.x = ~pose.x;
        pose.y ^= 0x00FF00FF;
        pose.rotation ^= 0x0F0F;
        pose.scale ^= 0x3C3C;
        pose.score ^= 0xA5A5;
    }
    drive_poses(t, other);
    t.peak_count = ~t.peak_count & 0xFFFFFFFFFFFFull;
}

// Expected payload, field by field from the interface specification's result packet
Bytes expected_payload(const ResultCase &c) {
    const ght::FrameDescriptor &d = c.descriptor;
    uint16_t flags = d.flags;
    for (int i = 0; i < 4; ++i)
        if (c.peaks[i].valid && c.poses[i].found) flags |= 0x0100;

    Bytes out;
    put(out, 0x4748, 2);
    put(out, 1, 1);
    put(out, 0x10, 1);
    put(out, d.frame_number & 0xFFFF, 2);
    put(out, 4, 2);
    put(out, d.frame_number, 4);
    put(out, uint32_t(d.encoder), 4);
    put(out, d.trigger & 0x1F, 1);
    put(out, d.slot, 1);
    put(out, flags, 2);
    put(out, d.edges_found, 4);
    put(out, d.edges_voted, 4);
    for (int i = 0; i < 4; ++i) {
        const ght::Peak &p = c.peaks[i];
        const ght::Pose &pose = c.poses[i];
        if (!p.valid) {
            put(out, 0, 24);
            continue;
        }
        put(out, 0x03 | (pose.found ? 0x04 : 0), 1);
        put(out, p.scale, 1);
        put(out, p.rb, 1);
        put(out, 0, 1);
        put(out, p.xc, 1);
        put(out, p.yc, 1);
        put(out, p.count, 2);
        put(out, uint32_t(pose.x), 4);
        put(out, uint32_t(pose.y), 4);
        put(out, pose.rotation, 2);
        put(out, pose.scale, 2);
        put(out, pose.score, 2);
        put(out, 0, 2);
    }
    return out;
}

// The same payload from the reference model, for refined poses
Bytes model_payload(const ResultCase &c) {
    ght::FrameDescriptor d = c.descriptor;
    std::array<ght::Pose, 4> poses = c.poses;
    for (int i = 0; i < 4; ++i) {
        poses[i].valid = c.peaks[i].valid;
        poses[i].refined = true;
        poses[i].found = poses[i].valid && poses[i].found;
        poses[i].peak = c.peaks[i];
        if (poses[i].found) d.flags |= 1u << 8;
    }
    return ght::result_payload(d, poses);
}

uint16_t expected_flags(const ResultCase &c) {
    Bytes payload = expected_payload(c);
    return uint16_t(get(payload, 18, 2));
}

bool check_result(Bench::TxFrame frame, const ResultCase &c, const char *what) {
    Bytes payload;
    if (!unwrap_udp(frame, payload, kHostMac, kHostIp, 0x1234)) return false;
    if (plant == "result" && payload.size() > 70) payload[70] ^= 0x80;
    Bytes expected = expected_payload(c);
    Bytes model = model_payload(c);
    if (plant == "payload_table" && model.size() > 40) model[40] ^= 0x01;
    check(expected.size() == 124 && expected == model, "payload of the interface table agrees with the model");
    bool same = payload == expected;
    if (!same) {
        std::printf("  %s: payload differs (%zu bytes, expected %zu)\n", what, payload.size(), expected.size());
        for (size_t i = 0; i < std::min(payload.size(), expected.size()); ++i)
            if (payload[i] != expected[i]) std::printf("    byte %zu: %02x expected %02x\n", i, payload[i], expected[i]);
    }
    check(same, what);
    return same;
}

void test_results(Bench &bench) {
    std::printf("results\n");
    write_registers(bench, {{0x0040, 0x0200}, {0x0044, 0x00000010}, {0x0048, kHostIp}, {0x004C, 0x1234}}, 50);

    // Two results back to back, the second arrives while the first is sent
    ResultCase first = make_result(1000, 1);
    ResultCase second = make_result(1001, 2);
    drive_result(bench, first);
    bench.run_sys(100);
    drive_result(bench, second);
    check(bench.wait_frame(20000), "first result sent");
    if (!bench.tx_frames.empty()) check_result(bench.take_frame(), first, "first result payload");
    check(bench.wait_frame(20000), "second result sent");
    if (!bench.tx_frames.empty()) check_result(bench.take_frame(), second, "second result payload");
    check(bench.top.last_flags == expected_flags(second) && (expected_flags(second) & 0x0100), "LAST_FLAGS with found");

    // Nothing found, then a dropped frame whose pose inputs say found
    ResultCase plain = nothing_found(make_result(1002, 4));
    ResultCase lost = dropped(make_result(1003, 5));
    drive_result(bench, plain);
    check(bench.top.last_flags == expected_flags(plain) && !(expected_flags(plain) & 0x0100), "LAST_FLAGS without found");
    bench.run_sys(100);
    drive_result(bench, lost);
    check(bench.wait_frame(20000), "result without a found pose sent");
    if (!bench.tx_frames.empty()) check_result(bench.take_frame(), plain, "result without a found pose");
    check(bench.wait_frame(20000), "dropped result sent");
    if (!bench.tx_frames.empty()) check_result(bench.take_frame(), lost, "dropped result has all-zero records");
    check(bench.top.last_flags == lost.descriptor.flags, "LAST_FLAGS of a dropped frame");

    // CONTROL.results cleared stops result packets
    write_registers(bench, {{0x0008, 1}}, 51);
    drive_result(bench, make_result(1004, 3));
    no_frame(bench, 10000, "no result while CONTROL.results is clear");
    write_registers(bench, {{0x0008, 3}}, 52);

    // A burst given as fast as the formatter is ready, past its four queue entries,
    // leaves whole and in order
    std::vector<ResultCase> burst;
    for (int i = 0; i < 12; ++i) burst.push_back(make_result(1010 + i, 10 + i));
    for (const ResultCase &c : burst) {
        for (int wait = 0; !bench.top.result_ready && wait < 20000; ++wait) bench.run_sys(1);
        check(bench.top.result_ready, "result formatter ready again");
        drive_result(bench, c);
    }
    for (const ResultCase &c : burst) {
        check(bench.wait_frame(20000), "burst result sent");
        if (!bench.tx_frames.empty()) check_result(bench.take_frame(), c, "burst result in frame order");
    }
}

void test_order(Bench &bench) {
    std::printf("transmit order\n");
    // A long reply holds the transmitter while the others queue up
    std::vector<uint16_t> many(200, 0x0000);
    Bytes body;
    for (uint16_t a : many) put(body, a, 2);
    bench.send(udp_frame(command(0x01, 60, 200, body)));
    while (bench.tx_bytes.empty()) bench.step();
    Bytes one;
    put(one, 0x0004, 2);
    bench.send(udp_frame(command(0x01, 61, 1, one)));
    bench.send(arp_request(kLocalIp));
    drive_result(bench, make_result(2000, 5));
    bench.run_sys(100);
    drive_result(bench, make_result(2001, 6));

    std::vector<std::string> order;
    uint64_t previous_end = 0;
    uint64_t shortest_gap = ~0ull;
    for (int i = 0; i < 5 && bench.wait_frame(40000); ++i) {
        Bench::TxFrame frame = bench.take_frame();
        if (previous_end) shortest_gap = std::min(shortest_gap, frame.start_time - previous_end);
        previous_end = frame.end_time;
        Bytes eth;
        if (!unwrap(frame, eth)) continue;
        if (get(eth, 12, 2) == 0x0806) order.push_back("arp");
        else if (get(eth, 36, 2) == 0x1234) order.push_back("result");
        else if (eth.size() > 45 && get(eth, 46, 2) == 60) order.push_back("reply60");
        else order.push_back("reply61");
    }
    if (plant == "order" && order.size() > 2) std::swap(order[1], order[3]);
    std::vector<std::string> expected = {"reply60", "result", "result", "arp", "reply61"};
    std::string seen;
    for (auto &s : order) seen += s + " ";
    std::printf("  order: %s\n", seen.c_str());
    check(order == expected, "transmit order result, ARP, reply, without cutting a packet");

    // Both times are taken at the first byte of a run, so the gap counts idle bytes
    if (plant == "gap") shortest_gap = 80000;
    std::printf("  shortest gap between frames: %llu ns\n", (unsigned long long)(shortest_gap / 1000));
    check(shortest_gap >= 12 * 8000, "inter-frame gap of 12 bytes");
}

Bytes readback_command(uint16_t sequence, uint8_t buffer, uint16_t first, uint16_t lines) {
    Bytes body;
    put(body, buffer, 1);
    put(body, 0, 1);
    put(body, first, 2);
    put(body, lines, 2);
    return command(0x05, sequence, 0, body);
}

// Frames sent while a readback runs, sorted into line packets and the rest
struct Collected {
    std::vector<Bytes> lines;
    std::vector<Bytes> replies;
    std::vector<std::string> order;
    int other = 0;
};

void collect(Bench &bench, Collected &out, size_t lines, size_t replies, uint64_t timeout_ns) {
    while ((out.lines.size() < lines || out.replies.size() < replies) && bench.wait_frame(timeout_ns)) {
        Bench::TxFrame frame = bench.take_frame();
        Bytes eth;
        if (!unwrap(frame, eth)) continue;
        if (get(eth, 12, 2) == 0x0806) {
            out.order.push_back("arp");
            continue;
        }
        if (get(eth, 36, 2) == 0x1234) {
            out.order.push_back("result");
            continue;
        }
        Bytes payload;
        if (!unwrap_udp(frame, payload, kHostMac, kHostIp, kHostPort)) continue;
        if (payload.size() == 1288 && payload[3] == 0x85) {
            if (plant == "readback_data" && out.lines.size() == 2) payload[900] ^= 0x01;
            out.order.push_back("line" + std::to_string(get(payload, 6, 2)));
            out.lines.push_back(payload);
        } else if (payload.size() >= 9) {
            out.order.push_back("reply" + std::to_string(get(payload, 4, 2)));
            out.replies.push_back(payload);
        } else {
            ++out.other;
        }
    }
}

// A line packet must equal the header and the 640 values of its line
bool check_line(const Bytes &payload, int buffer, int parity, int line, uint16_t sequence) {
    Bytes expected;
    put(expected, 0x4748, 2);
    put(expected, 1, 1);
    put(expected, 0x85, 1);
    put(expected, sequence, 2);
    put(expected, line, 2);
    for (int x = 0; x < 640; ++x) put(expected, readback_value(buffer, parity, line, x), 2);
    if (payload == expected) return true;
    std::printf("  line %d of buffer %d, parity %d differs (%zu bytes)\n", line, buffer, parity,
                payload.size());
    for (size_t i = 0, shown = 0; i < std::min(payload.size(), expected.size()) && shown < 4; ++i)
        if (payload[i] != expected[i]) {
            std::printf("    byte %zu: %02x expected %02x\n", i, payload[i], expected[i]);
            ++shown;
        }
    return false;
}

bool check_lines(const Collected &got, int buffer, int parity, int first, int count,
                 uint16_t sequence) {
    bool same = int(got.lines.size()) == count;
    for (int i = 0; i < int(got.lines.size()) && i < count; ++i)
        same = check_line(got.lines[i], buffer, parity, first + i, sequence) && same;
    return same;
}

void wait_idle(Bench &bench, uint64_t timeout_ns) {
    uint64_t end = bench.now + timeout_ns * 1000;
    while (bench.top.readback_busy && bench.now < end) bench.step();
}

// Most reads in any 90,000 clk_sys cycles
size_t busiest_window(const std::vector<uint64_t> &cycles) {
    size_t most = 0;
    for (size_t i = 0, j = 0; i < cycles.size(); ++i) {
        while (cycles[i] - cycles[j] >= 90000) ++j;
        most = std::max(most, i - j + 1);
    }
    return most;
}

void test_readback(Bench &bench) {
    std::printf("readback\n");
    Vtb_net &t = bench.top;
    Bytes payload;

    // Refusals
    t.last_done_valid = 0;
    bench.send(udp_frame(readback_command(120, 0, 0, 1)));
    reply(bench, 0x05, 120, 5, payload, "READBACK before any completed frame gives status 5");
    t.last_done_valid = 1;
    t.last_done_parity = 1;
    bench.send(udp_frame(command(0x05, 121, 1, Bytes{0, 0, 0, 0, 0, 1})));
    reply(bench, 0x05, 121, 2, payload, "READBACK with count 1 gives status 2");
    bench.send(udp_frame(readback_command(122, 2, 0, 1)));
    reply(bench, 0x05, 122, 6, payload, "buffer 2 gives status 6");
    bench.send(udp_frame(readback_command(123, 0, 479, 2)));
    reply(bench, 0x05, 123, 6, payload, "lines beyond 479 give status 6");
    bench.send(udp_frame(readback_command(124, 1, 0, 0)));
    reply(bench, 0x05, 124, 6, payload, "zero lines gives status 6");
    no_frame(bench, 20000, "no line packets after refusals");
    check(!t.readback_busy && bench.sram_request_cycles.empty(), "refused READBACK reads nothing");

    // Image lines 10 to 13, bound to frame parity 1 while the next frame completes
    bench.send(udp_frame(readback_command(130, 0, 10, 4)));
    reply(bench, 0x05, 130, 0, payload, "READBACK accepted");
    bool bound = t.readback_active && t.readback_parity == 1;
    if (plant == "binding") bound = !bound;
    check(bound, "readback active and bound to parity 1");
    t.last_done_parity = 0;
    bench.send(udp_frame(readback_command(131, 1, 0, 1)));
    Collected got;
    collect(bench, got, 4, 1, 100000);
    check(got.replies.size() == 1 && get(got.replies[0], 4, 2) == 131 && got.replies[0][8] == 5,
          "READBACK while one runs gives status 5");
    check(check_lines(got, 0, 1, 10, 4, 130), "image lines 10 to 13 of parity 1, byte for byte");
    wait_idle(bench, 20000);
    check(!t.readback_busy && !t.readback_active, "readback ends after its last line");
    no_frame(bench, 20000, "nothing after the last line");

    // Edge map of the new frame, last ten lines
    bench.send(udp_frame(readback_command(132, 1, 470, 10)));
    reply(bench, 0x05, 132, 0, payload, "edge-map READBACK accepted");
    check(t.readback_busy && t.readback_parity == 0, "edge-map readback bound to parity 0");
    check(!t.readback_active, "edge-map readback leaves the image buffers free");
    got = Collected();
    collect(bench, got, 10, 0, 100000);
    check(check_lines(got, 1, 0, 470, 10, 132), "edge-map lines 470 to 479 of parity 0, byte for byte");
    wait_idle(bench, 20000);

    // Memory reset after 50 reads of the second line
    bench.sram_reset_after = 214 + 50;
    t.last_done_parity = 1;
    bench.send(udp_frame(readback_command(133, 0, 200, 3)));
    reply(bench, 0x05, 133, 0, payload, "READBACK accepted before a memory reset");
    got = Collected();
    collect(bench, got, 3, 0, 200000);
    check(bench.sram_reset_after == 0, "memory reset came during the readback");
    check(check_lines(got, 0, 1, 200, 3, 133), "lines after a memory reset, byte for byte");
    wait_idle(bench, 20000);

    // Transmit order: a long reply holds the transmitter while a result, an ARP
    // reply and a line queue up behind it
    bench.sram_hold = true;
    bench.send(udp_frame(readback_command(140, 0, 100, 2)));
    reply(bench, 0x05, 140, 0, payload, "READBACK accepted with the SRAM held");
    std::vector<uint16_t> many(200, 0x0000);
    Bytes body;
    for (uint16_t a : many) put(body, a, 2);
    bench.send(udp_frame(command(0x01, 141, 200, body)));
    uint64_t give_up = bench.now + 100000ull * 1000;
    while (!bench.tx_in_frame && bench.now < give_up) bench.step();
    ResultCase result = make_result(4000, 9);
    drive_result(bench, result);
    bench.send(arp_request(kLocalIp));
    bench.sram_hold = false;
    bool line_waited = false;
    while (bench.tx_in_frame) {
        bench.step();
        line_waited = line_waited || t.line_waiting;
    }
    check(line_waited, "a line was waiting behind the long reply");
    got = Collected();
    collect(bench, got, 2, 1, 100000);
    if (plant == "order" && got.order.size() > 3) std::swap(got.order[2], got.order[3]);
    std::vector<std::string> expected = {"reply141", "result", "arp", "line100", "line101"};
    std::string seen;
    for (auto &s : got.order) seen += s + " ";
    std::printf("  order: %s\n", seen.c_str());
    check(got.order == expected, "transmit order result, ARP, reply, line");
    check(check_lines(got, 0, 1, 100, 2, 140), "lines after the order test, byte for byte");
    wait_idle(bench, 20000);

    // Whole image of parity 0, with the rate measured over the run
    t.last_done_parity = 0;
    bench.sram_request_cycles.clear();
    bench.send(udp_frame(readback_command(150, 0, 0, 480)));
    reply(bench, 0x05, 150, 0, payload, "whole-image READBACK accepted");
    uint64_t start = bench.sys_cycles;
    got = Collected();
    collect(bench, got, 480, 0, 200000);
    uint64_t cycles = bench.sys_cycles - start;
    check(check_lines(got, 0, 0, 0, 480, 150), "all 480 image lines of parity 0, byte for byte");
    size_t most = busiest_window(bench.sram_request_cycles);
    if (plant == "readback_rate") most += 1000;
    std::printf("  %zu reads in %llu cycles, busiest 90,000-cycle window %zu reads\n",
                bench.sram_request_cycles.size(), (unsigned long long)cycles, most);
    check(bench.sram_request_cycles.size() == 480 * 214, "one read per image word");
    check(most <= 5200, "at most 5,200 reads in any 1 ms");
    check(most >= 5000, "readback keeps to the rate it is allowed");
    wait_idle(bench, 20000);
    check(!t.readback_busy && !t.readback_active, "readback idle at the end");
    check(!bench.sram_bad_address, "reads only inside the image and edge-map regions");
    check(!bench.sram_write, "readback never writes");
}

void test_rx_reset(Bench &bench) {
    std::printf("rx reset\n");
    Bytes body;
    put(body, 0x0028, 2);
    put(body, 555, 4);
    bench.send(udp_frame(command(0x02, 70, 1, body)));
    // Reset in the middle of the frame, then a command in the first cycle after
    Bytes read;
    put(read, 0x0028, 2);
    int cycles = 0;
    bool released = false;
    bench.on_rx_cycle = [&]() {
        ++cycles;
        if (cycles == 40) bench.top.rst_rx = 1;
        if (cycles == 48) {
            bench.top.rst_rx = 0;
            bench.rx_queue.clear();
            bench.send(udp_frame(command(0x01, 71, 1, read)));
            released = true;
        }
    };
    while (!released) bench.step();
    bench.on_rx_cycle = nullptr;
    Bytes payload;
    if (reply(bench, 0x01, 71, 0, payload, "command right after an rx reset")) {
        uint32_t value = uint32_t(get(payload, 11, 4));
        if (plant == "rxreset") value = 555;
        check(value == 123, "cut frame wrote nothing");
    }
    no_frame(bench, 10000, "no reply for the cut frame");
}

void test_tx_reset(Bench &bench) {
    std::printf("tx reset\n");
    std::vector<uint16_t> many(200, 0x0000);
    Bytes body;
    for (uint16_t a : many) put(body, a, 2);
    bench.send(udp_frame(command(0x01, 80, 200, body)));
    while (bench.tx_bytes.size() < 300) bench.step();
    // Reset tx in mid-packet, and have a result waiting when it ends
    bench.top.rst_tx = 1;
    ResultCase result = make_result(3000, 7);
    drive_result(bench, result);
    bench.run_ns(200);
    while (bench.top.clk_tx) bench.step();
    while (!bench.top.clk_tx) bench.step();
    bench.top.rst_tx = 0;
    bench.top.eval();
    Bench::TxFrame cut;
    check(bench.wait_frame(5000), "cut frame ends");
    if (!bench.tx_frames.empty()) {
        cut = bench.take_frame();
        Bytes wire = cut.bytes;
        bool fcs_ok = wire.size() > 12 &&
                      crc32(wire.data() + 8, wire.size() - 12) ==
                          __builtin_bswap32(uint32_t(get(Bytes(wire.end() - 4, wire.end()), 0, 4)));
        if (plant == "txreset") fcs_ok = true;
        check(!fcs_ok || cut.error, "cut frame is not a good frame");
    }
    // The rest of the cut reply is dropped and the result goes out whole
    bool seen = false;
    for (int i = 0; i < 3 && bench.wait_frame(30000); ++i) {
        Bench::TxFrame frame = bench.take_frame();
        Bytes eth;
        if (frame.bytes.size() > 50 && get(frame.bytes, 8 + 36, 2) == 0x1234) {
            seen = true;
            check_result(frame, result, "result after a tx reset");
        } else {
            check(false, "only the result after a tx reset");
        }
    }
    check(seen, "result sent after a tx reset");
}

void test_trigger(Bench &bench) {
    std::printf("trigger\n");
    Vtb_net &t = bench.top;
    // Quadrature, 100 steps forward and 30 back
    const int states[4][2] = {{0, 0}, {1, 0}, {1, 1}, {0, 1}};
    int phase = 0;
    auto move = [&](int steps) {
        for (int i = 0; i < std::abs(steps); ++i) {
            phase = (phase + (steps > 0 ? 1 : 3)) & 3;
            t.enc_a = states[phase][0];
            t.enc_b = states[phase][1];
            bench.run_sys(6);
        }
    };
    move(100);
    move(-30);
    bench.run_sys(5);
    auto values = read_registers(bench, {0x0060}, 90);
    int32_t encoder = values.empty() ? 0 : int32_t(values[0]);
    if (plant == "encoder") encoder += 1;
    check(encoder == 70, "ENCODER after 100 forward and 30 back");

    // Stable trigger code at the exposure edge
    auto frame = [&]() {
        t.frame_start = 1;
        bench.run_sys(1);
        t.frame_start = 0;
        bench.run_sys(2);
    };
    t.trig = 0x15;
    bench.run_sys(20);
    t.exposure = 1;
    bench.run_sys(4);
    bool strobe = t.strobe;
    if (plant == "strobe") strobe = false;
    check(strobe, "STROBE follows EXPOSURE");
    move(5);
    bench.run_sys(20);
    t.exposure = 0;
    bench.run_sys(4);
    check(!t.strobe, "STROBE falls with EXPOSURE");
    frame();
    uint32_t latched = t.latch_encoder;
    if (plant == "latch") latched ^= 2;
    check(latched == 70 && t.latch_trigger == 0x15, "encoder and trigger latched at the edge");
    check(!t.latch_unstable && !t.latch_missing, "stable latch, exposure seen");

    // Code changes 4 cycles after the edge
    t.exposure = 1;
    bench.run_sys(4);
    t.trig = 0x0A;
    bench.run_sys(20);
    t.exposure = 0;
    frame();
    bool unstable = t.latch_unstable;
    if (plant == "unstable") unstable = false;
    check(unstable && t.latch_encoder == 75, "trigger change after the edge is unstable");
    check(t.latch_trigger == 0x15, "trigger code taken 8 cycles before the edge");

    // Code changes 4 cycles before the edge
    bench.run_sys(20);
    t.trig = 0x11;
    bench.run_sys(4);
    t.exposure = 1;
    bench.run_sys(20);
    t.exposure = 0;
    frame();
    check(t.latch_unstable && t.latch_trigger == 0x0A, "trigger change before the edge is unstable");

    // No exposure edge before the next frame
    frame();
    bool missing = t.latch_missing;
    if (plant == "missing") missing = false;
    check(missing && t.latch_encoder == 75, "no exposure keeps the previous latch");
}

void test_mdio(Bench &bench) {
    std::printf("mdio\n");
    uint32_t write = (1u << 31) | (3u << 25) | (9u << 20) | 0xBEEF;
    write_registers(bench, {{0x0070, write}}, 100);
    bench.run_ns(30000);
    int data = bench.phy_last_data;
    if (plant == "mdio_write") data ^= 1;
    check(bench.phy_last_phy == 3 && bench.phy_last_reg == 9 && data == 0xBEEF, "MDIO write frame");

    uint32_t read = (1u << 31) | (1u << 30) | (5u << 25) | (2u << 20);
    write_registers(bench, {{0x0070, read}}, 101);
    auto values = read_registers(bench, {0x0074}, 102);
    check(!values.empty() && (values[0] >> 31) == 1, "MDIO busy while the frame runs");
    bench.run_ns(30000);
    values = read_registers(bench, {0x0074}, 103);
    uint32_t value = values.empty() ? 0 : values[0];
    if (plant == "mdio_read") value ^= 4;
    std::printf("  MDIO_DATA 0x%08x, PHY %d, register %d\n", value, bench.phy_last_phy, bench.phy_last_reg);
    check(bench.phy_last_phy == 5 && bench.phy_last_reg == 2, "MDIO read address");
    check(value == 0x0141, "MDIO read data and not busy");
}

// The reset lands once after an even and once after an odd byte, so that it
// catches the transmitter both between and inside a 16-bit word
void test_sys_reset(Bench &bench, size_t cut_at, uint16_t sequence) {
    std::printf("sys reset after %zu bytes\n", cut_at);
    std::vector<uint16_t> many(200, 0x0000);
    Bytes body;
    for (uint16_t a : many) put(body, a, 2);
    bench.send(udp_frame(command(0x01, sequence, 200, body)));
    while (bench.tx_bytes.size() < cut_at) bench.step();

    // The tx side runs dry in mid-frame and must mark the byte with TX_ER
    bench.top.rst_sys = 1;
    bench.run_sys(10);
    bench.top.rst_sys = 0;
    check(bench.wait_frame(5000), "frame cut by the sys reset ends");
    if (!bench.tx_frames.empty()) {
        bool error = bench.take_frame().error;
        if (plant == "underrun") error = false;
        check(error, "TX_ER on a transmit underrun");
    }
    no_frame(bench, 20000, "nothing more from before the sys reset");

    auto values = read_registers(bench, {0x0028, 0x004C, 0x0104}, sequence + 1);
    check(values == std::vector<uint32_t>({130, 18249, 0}), "reset values after a sys reset");
}


// LOCAL_MAC into the receive domain
Bytes id_read(uint16_t sequence) {
    Bytes body;
    put(body, 0x0000, 2);
    return command(0x01, sequence, 1, body);
}

Bytes mac_low_write(uint16_t sequence, const std::vector<Mac> &values) {
    Bytes body;
    for (const Mac &mac : values) {
        put(body, 0x0034, 2);
        put(body, uint32_t(value_of(mac)), 4);
    }
    return command(0x02, sequence, uint16_t(values.size()), body);
}

void send_to(Bench &bench, const Mac &destination, const Bytes &payload, int tag = -1) {
    UdpOptions options;
    options.destination_mac = &destination;
    bench.send(udp_frame(payload, options), false, tag);
}

// Sequences of the replies that arrive within the time
std::set<uint16_t> replies_within(Bench &bench, uint64_t ns) {
    bench.run_ns(ns);
    std::set<uint16_t> seen;
    while (!bench.tx_frames.empty()) {
        Bytes payload;
        if (unwrap_udp(bench.take_frame(), payload, kHostMac, kHostIp, kHostPort) && payload.size() >= 9)
            seen.insert(uint16_t(get(payload, 4, 2)));
    }
    return seen;
}

// The first bytes of one address and the rest of the other, as a filter that mixes
// old and new bits in the middle of a frame would accept
Mac mixed(const Mac &first, const Mac &rest, int split) {
    Mac mac = rest;
    std::memcpy(mac.bytes, first.bytes, split);
    return mac;
}

void wait_wire_idle(Bench &bench) {
    while (!bench.rx_queue.empty() || bench.rx_current.dv) bench.step();
}

void test_local_mac(Bench &bench) {
    std::printf("local MAC\n");
    Vtb_net &t = bench.top;
    const Mac reset_mac = locator_mac;
    const Mac b = mac_of(0x02105A6B7C8Dull);
    const Mac c = mac_of(0x021047485401ull);
    Bytes payload;

    // LOCAL_MAC_HI alone is held: reads return it, but frames and replies keep the old address
    write_registers(bench, {{0x0030, 0x0210}}, 300);
    auto values = read_registers(bench, {0x0030, 0x0034}, 301);
    check(values == std::vector<uint32_t>({0x0210, 0x47485401}), "LOCAL_MAC_HI reads back before LOCAL_MAC_LO");
    check(t.mac_in_use == value_of(reset_mac) && t.mac_at_rx == value_of(reset_mac),
          "LOCAL_MAC_HI alone leaves the address in use");

    // LOCAL_MAC_LO moves both halves into use
    locator_mac = b;
    send_to(bench, reset_mac, mac_low_write(302, {b}));
    reply(bench, 0x02, 302, 0, payload, "LOCAL_MAC_LO write answered from the new address");
    values = read_registers(bench, {0x0030, 0x0034}, 303);
    check(values == std::vector<uint32_t>({0x0210, 0x5A6B7C8D}), "new address answered");
    send_to(bench, reset_mac, id_read(304));
    no_frame(bench, 15000, "old address dropped after LOCAL_MAC_LO");
    check(t.mac_at_rx == value_of(b), "receive filter holds the new address");

    // A LOCAL_MAC_LO write, then after a growing gap a frame to the old address, the
    // new one or one of three mixes of both. The write lands about 0.8 us after the
    // end of its packet, so it comes after, inside or before that frame.
    Mac current = b, next = c;
    int changes_before = bench.copy_changes;
    int wrong = 0, mixes_taken = 0, late_old = 0;
    int old_taken = 0, old_taken_in_write = 0, old_dropped = 0, new_taken = 0, new_dropped = 0;
    uint64_t landing_least = ~0ull, landing_most = 0;
    uint16_t sequence = 400;
    for (int gap = 0; gap < 144; gap += 2) {
        for (int kind = 0; kind < 5; ++kind) {
            Mac target = kind == 0 ? current : kind == 1 ? next : mixed(current, next, kind + 1);
            uint16_t write = sequence++;
            uint16_t read = sequence++;
            locator_mac = next;
            send_to(bench, current, mac_low_write(write, {next}), write);
            bench.idle(gap);
            send_to(bench, target, id_read(read), read);
            std::set<uint16_t> seen = replies_within(bench, 12000);
            check(seen.count(write) == 1, "LOCAL_MAC_LO write answered");

            bool taken = seen.count(read) == 1;
            const Bench::RxFrame *frame = bench.tagged(read);
            const Bench::RxFrame *command_frame = bench.tagged(write);
            if (command_frame && bench.mac_change_time > command_frame->end_time) {
                landing_least = std::min(landing_least, bench.mac_change_time - command_frame->end_time);
                landing_most = std::max(landing_most, bench.mac_change_time - command_frame->end_time);
            }
            if (!frame || taken != (frame->copy_at_end == value_of(target))) ++wrong;
            bool in_write = frame && bench.mac_change_time >= frame->start_time &&
                            bench.mac_change_time <= frame->end_time;
            if (frame && frame->start_time > bench.mac_change_time + 100000 &&
                frame->copy_at_end != value_of(next))
                ++late_old;
            if (kind == 0) {
                taken ? ++old_taken : ++old_dropped;
                if (taken && in_write) ++old_taken_in_write;
            } else if (kind == 1) {
                taken ? ++new_taken : ++new_dropped;
            } else if (taken) {
                ++mixes_taken;
            }
            std::swap(current, next);
        }
    }
    if (plant == "mac_mix") ++mixes_taken;
    std::printf("  LOCAL_MAC_LO in use %llu to %llu ns after the end of its packet\n",
                (unsigned long long)(landing_least / 1000), (unsigned long long)(landing_most / 1000));
    std::printf("  old address: %d taken (%d with the write inside the frame), %d dropped; new address: "
                "%d taken, %d dropped; mixes: %d taken\n", old_taken, old_taken_in_write, old_dropped,
                new_taken, new_dropped, mixes_taken);
    check(wrong == 0, "every frame near a write filtered on the copy it was received with");
    check(mixes_taken == 0, "no frame to a mix of the old and new address taken");
    check(late_old == 0, "frames starting 100 ns after the write filtered on the new address");
    check(old_taken_in_write > 0 && old_dropped > 0 && new_taken > 0 && new_dropped > 0,
          "the gaps cover frames before, during and after the change");
    check(bench.copy_changes - changes_before == 360, "filter copy followed every write");

    // Two writes in one packet, the last one wins
    locator_mac = next;
    send_to(bench, current, mac_low_write(600, {b, next}));
    reply(bench, 0x02, 600, 0, payload, "two LOCAL_MAC_LO writes in one packet answered");
    send_to(bench, next, id_read(601), 601);
    send_to(bench, b, id_read(602), 602);
    std::set<uint16_t> seen = replies_within(bench, 15000);
    check(seen.count(601) == 1 && seen.count(602) == 0 && t.mac_at_rx == value_of(next),
          "the second of two writes in one packet is the address");
    std::swap(current, next);

    // A write whose transfer finds the rx domain in reset waits for the reset to end
    locator_mac = next;
    send_to(bench, current, mac_low_write(610, {next}));
    wait_wire_idle(bench);
    bench.run_ns(250);
    uint64_t reset_start = bench.now;
    t.rst_rx = 1;
    bench.run_ns(3000);
    check(bench.mac_change_time > reset_start && t.mac_in_use == value_of(next) &&
              t.mac_at_rx == value_of(current),
          "transfer waits while the rx domain is in reset");
    t.rst_rx = 0;
    bench.run_ns(200);
    check(t.mac_at_rx == value_of(next), "waiting transfer taken as the rx reset ends");
    reply(bench, 0x02, 610, 0, payload, "LOCAL_MAC_LO write across an rx reset answered");
    send_to(bench, next, id_read(611), 611);
    send_to(bench, current, id_read(612), 612);
    seen = replies_within(bench, 15000);
    check(seen.count(611) == 1 && seen.count(612) == 0, "new address in use after the rx reset");
    std::swap(current, next);

    // An rx reset alone keeps the address
    t.rst_rx = 1;
    bench.run_ns(1000);
    t.rst_rx = 0;
    bench.run_ns(200);
    send_to(bench, current, id_read(620), 620);
    send_to(bench, reset_mac, id_read(621), 621);
    seen = replies_within(bench, 15000);
    check(seen.count(620) == 1 && seen.count(621) == 0 && t.mac_at_rx == value_of(current),
          "rx reset alone keeps the address");

    // A sys reset alone brings back the reset value, and the filter follows
    t.rst_sys = 1;
    bench.run_sys(10);
    t.rst_sys = 0;
    locator_mac = reset_mac;
    bench.run_ns(500);
    check(t.mac_at_rx == value_of(reset_mac), "filter takes the reset value after a sys reset");
    values = read_registers(bench, {0x0030, 0x0034}, 630);
    check(values == std::vector<uint32_t>({0x0200, 0x47485401}), "LOCAL_MAC reset values after a sys reset");
    send_to(bench, current, id_read(631), 631);
    seen = replies_within(bench, 15000);
    check(seen.count(631) == 0, "address from before the sys reset dropped");

    // Every change of the copy over the whole run
    int mid_frame = bench.copy_mid_frame;
    if (plant == "mac_copy") ++mid_frame;
    std::printf("  filter copy changed %d times\n", bench.copy_changes);
    check(mid_frame == 0, "filter copy changes only between frames");
    check(bench.copy_in_reset == 0, "filter copy never changes in the rx reset");
    check(bench.copy_foreign == 0, "filter copy takes only values that LOCAL_MAC held");
    check(bench.held_in_reset == 0, "hold register never loads in the sys reset");
}
}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], "--plant=", 8) == 0) plant = argv[i] + 8;

    Bench bench;
    bench.run_ns(200);
    bench.top.rst_sys = 0;
    bench.top.rst_tx = 0;
    bench.top.rst_rx = 0;
    bench.run_ns(2000);
    check(bench.top.link_up, "link up from in-band status");

    test_arp(bench);
    test_registers(bench);
    test_drops(bench);
    test_bad_magic(bench);
    test_slots(bench);
    test_table(bench);
    test_results(bench);
    test_order(bench);
    test_readback(bench);
    test_rx_reset(bench);
    test_tx_reset(bench);
    test_trigger(bench);
    test_mdio(bench);
    test_sys_reset(bench, 300, 110);
    test_sys_reset(bench, 301, 112);
    test_local_mac(bench);

    std::printf("%d checks, %d failed%s%s\n", checks, failures, plant.empty() ? "" : ", planted fault ",
                plant.c_str());
    return failures == 0 ? 0 : 1;
}
