// Sensor setup replay testbench: an I2C slave model checks every replay
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vght_sensor_i2c.h"
#include "verilated.h"

namespace {

// Must match the -G overrides in the Makefile
constexpr uint64_t kRetryCycles = 30000;

struct Transaction {
    std::vector<int> bytes;
    std::vector<bool> acks;
};

struct Replay {
    uint64_t start = 0;
    int recovery = 0;
    bool recovery_stop = false;
    std::vector<Transaction> transactions;
};

class Bench {
  public:
    explicit Bench(VerilatedContext *context) : top_(std::make_unique<Vght_sensor_i2c>(context)) {
        setup_.resize(64);
        for (int i = 0; i < 64; ++i) setup_[i] = uint32_t(0x3000 + 7 * i) << 16 | uint32_t(0xA500 + 3 * i);
        top_->clk = 0;
        top_->rst = 1;
        top_->scl_in = 1;
        top_->sda_in = 1;
        top_->sensor_addr = 0x48;
        top_->setup_count = 4;
        step(20);
        top_->rst = 0;
    }

    void step(uint64_t cycles) {
        for (uint64_t i = 0; i < cycles; ++i) {
            top_->setup_data = setup_[top_->setup_addr & 63];
            top_->clk = 1;
            top_->eval();
            ++cycle_;
            if (top_->replay_failed) ++failures;
            top_->frame_done = 0;
            top_->frame_drop = 0;
            slave();
            top_->clk = 0;
            top_->eval();
        }
    }

    void drop() { top_->frame_drop = 1; }
    void done() { top_->frame_done = 1; }
    bool busy() const { return top_->busy; }
    uint64_t cycle() const { return cycle_; }
    Vght_sensor_i2c &top() { return *top_; }
    uint32_t setup(int index) const { return setup_[index]; }

    std::vector<Replay> replays;
    int failures = 0;
    int errors = 0;
    int slave_address = 0x48;
    int nack_transaction = -1;
    int nack_byte = -1;
    int stretch_cycles = 0;

  private:
    // Wired-AND bus seen by the slave, which answers on SCL edges
    void slave() {
        if (stretch_left > 0 && --stretch_left == 0) slave_scl_low_ = false;
        bool scl = !top_->scl_oe && !slave_scl_low_;
        bool sda = !top_->sda_oe && !slave_sda_low_;

        // The SCL rise of a START or STOP was sampled as a bit, so one bit is allowed
        if (scl && scl_ && sda_ && !sda) {
            if (in_transaction_ && bits_ > 1) report("START inside a byte");
            if (replays.empty()) report("START before any bus recovery");
            else replays.back().transactions.push_back({});
            in_transaction_ = true;
            bits_ = 0;
            value_ = 0;
        } else if (scl && scl_ && !sda_ && sda) {
            if (in_transaction_ && bits_ > 1) report("STOP inside a byte");
            if (!in_transaction_ && !replays.empty()) replays.back().recovery_stop = true;
            in_transaction_ = false;
        } else if (!scl_ && scl) {
            if (in_transaction_) {
                if (bits_ < 8) {
                    value_ = value_ << 1 | int(sda);
                    ++bits_;
                } else {
                    auto &transaction = replays.back().transactions.back();
                    transaction.bytes.push_back(value_);
                    transaction.acks.push_back(!sda);
                    bits_ = 0;
                    value_ = 0;
                }
            } else if (sda) {
                if (replays.empty() || !replays.back().transactions.empty() ||
                    replays.back().recovery_stop) {
                    replays.push_back({});
                    replays.back().start = cycle_;
                }
                replays.back().recovery++;
            }
        } else if (scl_ && !scl && in_transaction_) {
            if (bits_ == 8) {
                slave_sda_low_ = acknowledge();
            } else if (bits_ == 0 && slave_sda_low_) {
                slave_sda_low_ = false;
                if (stretch_cycles) {
                    slave_scl_low_ = true;
                    stretch_left = stretch_cycles;
                }
            }
        }

        scl = !top_->scl_oe && !slave_scl_low_;
        sda = !top_->sda_oe && !slave_sda_low_;
        top_->scl_in = scl;
        top_->sda_in = sda;
        scl_ = scl;
        sda_ = sda;
    }

    bool acknowledge() {
        const auto &transactions = replays.back().transactions;
        int index = int(transactions.size()) - 1;
        int byte = int(transactions.back().bytes.size());
        if (byte == 0) return (value_ >> 1) == slave_address && !(value_ & 1);
        return !(index == nack_transaction && byte == nack_byte);
    }

    void report(const char *what) {
        if (errors++ < 10) std::printf("  bus error at cycle %llu: %s\n", (unsigned long long)cycle_, what);
    }

    std::unique_ptr<Vght_sensor_i2c> top_;
    std::vector<uint32_t> setup_;
    uint64_t cycle_ = 0;
    bool scl_ = true, sda_ = true;
    bool slave_sda_low_ = false, slave_scl_low_ = false;
    int stretch_left = 0;
    bool in_transaction_ = false;
    int bits_ = 0, value_ = 0;
};

int passed = 0, failed = 0;

void expect(bool ok, const std::string &what) {
    std::printf("%s %s\n", ok ? "PASS" : "FAIL", what.c_str());
    (ok ? passed : failed)++;
}

// A replay with bus recovery and the first `complete` entries written in full
bool replay_matches(const Bench &bench, const Replay &replay, int address, int complete,
                    int nack_byte) {
    bool ok = replay.recovery == 9 && replay.recovery_stop;
    if (!ok) std::printf("  recovery: %d pulses, stop %d\n", replay.recovery, replay.recovery_stop);
    int expected = complete + (nack_byte >= 0 ? 1 : 0);
    if (int(replay.transactions.size()) != expected) {
        std::printf("  %zu transactions, expected %d\n", replay.transactions.size(), expected);
        return false;
    }
    for (int i = 0; i < expected; ++i) {
        const auto &t = replay.transactions[i];
        uint32_t word = bench.setup(i);
        std::vector<int> bytes = {address << 1, int(word >> 24), int(word >> 16 & 255),
                                  int(word >> 8 & 255), int(word & 255)};
        int length = i < complete ? 5 : nack_byte + 1;
        bytes.resize(length);
        if (t.bytes != bytes) {
            std::printf("  transaction %d bytes differ (%zu bytes)\n", i, t.bytes.size());
            ok = false;
        }
        for (int b = 0; b < int(t.acks.size()); ++b)
            if (t.acks[b] != !(i == complete && b == nack_byte)) ok = false;
    }
    return ok;
}

void wait_idle(Bench &bench) {
    for (int i = 0; i < 2000000 && bench.busy(); ++i) bench.step(1);
    bench.step(50);
}

}  // namespace

int main(int argc, char **argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    Bench bench(context.get());

    // Periodic replay without good frames
    bench.step(2 * kRetryCycles + 8000);
    {
        auto &r = bench.replays;
        bool ok = r.size() == 2 && replay_matches(bench, r[0], 0x48, 4, -1) &&
                  replay_matches(bench, r[1], 0x48, 4, -1);
        if (r.size() == 2) {
            long first = long(r[0].start) - 20 - long(kRetryCycles);
            long period = long(r[1].start) - long(r[0].start);
            std::printf("  first replay %ld cycles after the retry time, period %ld\n", first, period);
            ok = ok && first >= 0 && first < 50 && period == long(kRetryCycles);
        }
        expect(ok, "replay every retry period while no good frame arrives");
    }

    // Good frames hold the replay off
    size_t before = bench.replays.size();
    for (int i = 0; i < 12; ++i) {
        bench.done();
        bench.step(kRetryCycles / 2);
    }
    expect(bench.replays.size() == before, "no replay while good frames arrive");

    // Dropped frame
    before = bench.replays.size();
    uint64_t dropped_at = bench.cycle();
    bench.drop();
    bench.step(10);
    wait_idle(bench);
    bench.done();
    {
        auto &r = bench.replays;
        bool ok = r.size() == before + 1 && r.back().start - dropped_at < 50 &&
                  replay_matches(bench, r.back(), 0x48, 4, -1);
        expect(ok, "replay after a dropped frame");
    }

    // Missing acknowledge on the value of the third entry
    bench.nack_transaction = 2;
    bench.nack_byte = 3;
    before = bench.replays.size();
    int failures = bench.failures;
    bench.drop();
    bench.step(10);
    wait_idle(bench);
    bench.done();
    expect(bench.replays.size() == before + 1 && bench.failures == failures + 1 &&
               replay_matches(bench, bench.replays.back(), 0x48, 2, 3),
           "replay stops on a missing acknowledge");
    bench.nack_transaction = -1;
    bench.nack_byte = -1;

    // Wrong sensor address
    bench.top().sensor_addr = 0x21;
    before = bench.replays.size();
    bench.drop();
    bench.step(10);
    wait_idle(bench);
    bench.done();
    expect(bench.replays.size() == before + 1 &&
               replay_matches(bench, bench.replays.back(), 0x21, 0, 0),
           "replay stops when the address is not acknowledged");
    bench.top().sensor_addr = 0x48;

    // Empty list
    bench.top().setup_count = 0;
    before = bench.replays.size();
    bench.drop();
    bench.step(3000);
    bench.done();
    expect(bench.replays.size() == before && !bench.busy(), "no bus traffic with an empty list");

    // Full list with clock stretching, and a drop during the replay
    bench.top().setup_count = 64;
    bench.stretch_cycles = 37;
    before = bench.replays.size();
    bench.drop();
    bench.step(20000);
    bench.drop();
    for (int i = 0; i < 40; ++i) {
        bench.done();
        bench.step(kRetryCycles / 2);
        if (!bench.busy() && bench.replays.size() == before + 2) break;
    }
    wait_idle(bench);
    {
        auto &r = bench.replays;
        bool ok = r.size() == before + 2 && replay_matches(bench, r[before], 0x48, 64, -1) &&
                  replay_matches(bench, r[before + 1], 0x48, 64, -1);
        expect(ok, "64 entries with clock stretching, drop during a replay queues one more");
    }

    expect(bench.errors == 0, "bus protocol");
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
