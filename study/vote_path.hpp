// Cycle model of the vote path: lane FIFOs, crossbars and bank pipelines
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace study {

constexpr int kLanes = 8;
constexpr int kGroups = 3;
constexpr int kGroupBanks = 12;
constexpr int kBankWords = 2048;
constexpr int kWindow = 2;
constexpr int kMaxDepth = 16;
constexpr int kMergeLimit = 31;
constexpr int kUpdateWeightMax = 511;
constexpr int kCellMax = 4095;
constexpr int kStages = 5;
constexpr int kWindowClocks = 4096;
constexpr int kMaxQueueDepth = 32;
constexpr int kQueueMargin = 6;
constexpr int kTransit = 3;  // O, G and C registers between a lane and its queues

// Cell to bank mapping within a scale group. Diagonal is the specification's, the
// other two keep the bank row at yc mod 3, the skew turning the whole word by rb.
enum class Hash { Diagonal, Unrotated, RotationSkew };

struct Placement {
    int bank;   // 0..11 within the group
    int word;   // 0..2047
    int field;  // 0..2
};

Placement place(Hash hash, int xc, int yc, int rb);
const char *hash_name(Hash hash);

// Planted faults for the negative check
enum class Fault {
    None,
    NoAddForward,
    NoReadForward,
    MergeBlindToCombine,
    GrantBeforeMerge,
    MergeIntoInFlight,
    ReadyMarginOne,
    ReadyMarginTwo,  // third only
    GrantInFlight,   // one slot, third and fourth
    NewestLeaving,   // one slot, third and fourth
    SlotOneWaiting,  // third only
    IdleBlindToInput,  // third and fourth
    QueueMarginFive,   // fourth only
    RegrantNotInFlight // fourth only
};

// First: grant and take in one clock, with combine. Second: registered requests, a
// granted slot in flight for one clock, no combine, registered vote_ready. Third: the
// second's two slots, but slot 1 requests only while the head is in flight and the
// crossbar reads heads only. Its votes pass the group's input register, so a vote
// reaches its FIFO one clock after the lane sends it.
// Fourth: a queue per lane at every bank (or cluster of banks), fed through the O, G
// and C registers, with per-bank arbitration and per-queue ready bits.
enum class Architecture { First, Second, Third, Fourth };

// Queue entry of the fourth version: the word with all three weights, or the word
// with one field and its weight
enum class EntryFormat { ThreeWeights, OneField };

// Per-queue ready bits, or one bit for the lane that needs all its queues ready
enum class ReadyStyle { PerBank, LaneWide };

struct Config {
    Architecture architecture = Architecture::First;
    int depth = 4;
    int window = kWindow;  // 1 for a head-only window, second architecture only
    bool mask_own_grant = true;  // third only
    bool tail_merge = true;
    bool combine = true;
    Hash hash = Hash::Diagonal;
    int update_weight_max = kUpdateWeightMax;  // 9-bit update weights
    Fault fault = Fault::None;
    EntryFormat format = EntryFormat::ThreeWeights;  // fourth only
    ReadyStyle ready = ReadyStyle::PerBank;          // fourth only
    int cluster = 1;  // banks served by one queue, fourth only
};

// Room that vote_ready keeps in every FIFO, one more in the third for the input register
constexpr int kReadyMargin = 2;
constexpr int kReadyMarginThird = 3;

// One lane's offer for one clock, one vote per group
struct Offer {
    std::array<bool, kGroups> valid{};
    std::array<Placement, kGroups> target{};
};

// Supplies each lane with its next offer, or false when the lane has no more work
class Source {
public:
    virtual ~Source() = default;
    virtual bool next(int lane, Offer &offer) = 0;
};

struct Stats {
    uint64_t clocks = 0;
    uint64_t busy_lane_clocks = 0;
    uint64_t pairs = 0;
    uint64_t votes = 0;
    uint64_t pushes = 0;
    uint64_t merges = 0;
    uint64_t updates = 0;
    uint64_t combined_slots = 0;
    uint64_t stalled_lane_clocks = 0;
    uint64_t heavy_updates = 0;  // a field weight wider than the update
    uint64_t overflows = 0;      // votes dropped at a full lane FIFO or queue
    uint64_t margin_violations = 0;  // queue-clocks where the worst case no longer fits
    uint64_t queue_fill_sum = 0;     // over queue-clocks with a non-empty queue
    uint64_t queue_busy_clocks = 0;
    int max_queue_fill = 0;
    int max_update_weight = 0;
    std::array<uint64_t, kStages> forwards{};  // by distance to the older update, 1..4
    double worst_window = 1;  // lowest acceptance over 4,096 clocks with every lane busy

    double acceptance() const { return busy_lane_clocks ? double(pairs) / busy_lane_clocks : 0; }
    double votes_per_entry() const { return pushes ? double(pushes + merges) / pushes : 0; }
    double mean_queue_fill() const {
        return queue_busy_clocks ? double(queue_fill_sum) / queue_busy_clocks : 0;
    }
};

class VotePath {
public:
    explicit VotePath(const Config &config);

    // Runs until every lane is out of work and the path has drained
    void run(Source &source);

    // Cell value as held by the banks, 0 to 4,095
    int cell(int group, const Placement &placement) const;
    const Stats &stats() const { return stats_; }

private:
    struct Entry {
        uint16_t bank;
        uint16_t word;
        std::array<uint16_t, 3> weight;
        bool granted = false;    // chosen by its bank this clock
        bool in_flight = false;  // copied to the bank last clock, leaves at the end of this one
        std::array<uint16_t, 3> at_grant{};  // weights before any merge of the grant clock
    };

    struct Fifo {
        std::array<Entry, kMaxDepth> entries;
        int head = 0;
        int count = 0;
        Entry &at(int i) { return entries[(head + i) % kMaxDepth]; }

        // newest-entry copy of the one-slot window
        Entry newest{};
        bool usable = false;
        bool pushed = false;     // a vote was pushed this clock
        bool regranted = false;  // fault: the in-flight head was granted again
        Entry stale{};           // head register after its entry has left
    };

    struct Stage {
        bool valid = false;
        uint16_t word = 0;
        std::array<int, 3> weight{};
        std::array<int, 3> data{};
    };

    struct Bank {
        std::array<Stage, kStages> stage;
        std::vector<std::array<uint16_t, 3>> memory =
            std::vector<std::array<uint16_t, 3>>(kBankWords, {0, 0, 0});
        int pointer = 0;
        int granted_lane = -1;  // registered grant of the third version

        // Round-robin pick among the requesting lanes, from the one after the last
        // grant, which also moves the pointer on
        int pick(uint32_t requests) {
            int winner = 0;
            for (int i = 0; i < kLanes; ++i) {
                int lane = (pointer + i) % kLanes;
                if (requests >> lane & 1) {
                    winner = lane;
                    break;
                }
            }
            pointer = (winner + 1) % kLanes;
            return winner;
        }
    };

    struct QueueEntry {
        uint8_t bank = 0;
        uint8_t field = 0;  // one-field format only
        uint16_t word = 0;
        std::array<uint8_t, 3> weight{};
        std::array<uint8_t, 3> at_grant{};  // weights before any merge of the grant clock
    };

    // Distributed RAM of depth entries, read at the head, kept in queue_ram_ from base on
    struct Queue {
        int base = 0;
        int16_t head = 0;
        int16_t count = 0;
        bool in_flight = false;  // the oldest entry goes to S0 at the end of this clock
        bool ready = true;       // bank_ready register
        bool copy = true;        // the lane's copy of bank_ready
    };

    using Taken = std::array<std::array<std::array<bool, kWindow>, kLanes>, kGroups>;

    bool idle() const;
    void clock_first(std::array<bool, kLanes> &busy, std::array<Offer, kLanes> &offer, Source &source);
    void clock_second(std::array<bool, kLanes> &busy, std::array<Offer, kLanes> &offer, Source &source);
    void clock_third(std::array<bool, kLanes> &busy, std::array<Offer, kLanes> &offer, Source &source);
    void clock_fourth(std::array<bool, kLanes> &busy, std::array<Offer, kLanes> &offer, Source &source);
    int queue_index(int lane, int group, int bank) const;
    QueueEntry &queue_at(const Queue &queue, int i) {
        int slot = queue.head + i;
        return queue_ram_[queue.base + (slot >= config_.depth ? slot - config_.depth : slot)];
    }
    void write_queue(int lane, int group, const Placement &target);
    bool uses_copy() const;
    void grant(int group, std::array<std::array<bool, kWindow>, kLanes> &granted);
    void merge_or_push(int lane, const Offer &offer);
    void clock_banks();
    void arbitrate(int group, std::array<std::array<bool, kWindow>, kLanes> &taken,
                   std::array<std::array<bool, kWindow>, kLanes> &seen_taken);
    void accept(int lane, const Offer &offer,
                const std::array<std::array<std::array<bool, kWindow>, kLanes>, kGroups> &taken,
                const std::array<std::array<std::array<bool, kWindow>, kLanes>, kGroups> &seen_taken);

    Config config_;
    Stats stats_;
    std::array<std::array<Fifo, kGroups>, kLanes> fifo_;
    std::array<Bank, kGroups * kGroupBanks> bank_;
    std::array<Stage, kGroups * kGroupBanks> incoming_;
    std::array<bool, kLanes> ready_;
    std::array<Offer, kLanes> input_{};  // group input registers of the third version

    // fourth version
    int clusters_ = kGroupBanks;  // queues per lane and group
    std::vector<Queue> queue_;
    std::vector<QueueEntry> queue_ram_;
    std::array<int, kGroupBanks> cluster_of_{};  // queue of each bank within a lane and group
    std::array<std::array<Offer, kTransit>, kLanes> transit_{};  // O, G, C
    std::array<int, kGroups * kGroupBanks> granted_queue_{};     // registered grant, -1 for none
};

// Directed vote case: one vote a line, "lane group bank word field", # comments
struct DirectedVote {
    int lane;
    int group;
    Placement target;
};

struct DirectedCase {
    std::string name;
    std::string hazard;
    std::vector<DirectedVote> votes;
};

DirectedCase read_case(const std::string &path);

// Each lane presents its own lines in file order, one vote a clock
class CaseSource : public Source {
public:
    explicit CaseSource(const DirectedCase &directed);
    bool next(int lane, Offer &offer) override;

private:
    std::array<std::vector<DirectedVote>, kLanes> queue_;
    std::array<size_t, kLanes> position_{};
};

}  // namespace study
