#include "vote_path.hpp"

#include <algorithm>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace study {

Placement place(Hash hash, int xc, int yc, int rb) {
    int word = xc / 4 + 16 * (yc / 3) + 256 * (rb / 3);
    int bank = xc % 4 + 4 * (yc % 3);
    switch (hash) {
    case Hash::Diagonal:
        bank = xc % 4 + 4 * ((yc % 3 + xc / 4) % 3);
        break;
    case Hash::Unrotated:
        break;
    case Hash::RotationSkew:
        bank = (bank + 5 * (rb / 3)) % kGroupBanks;
        break;
    }
    return {bank, word, rb % 3};
}

const char *hash_name(Hash hash) {
    switch (hash) {
    case Hash::Diagonal: return "diagonal";
    case Hash::Unrotated: return "unrotated";
    case Hash::RotationSkew: return "rotation skew";
    }
    return "?";
}

VotePath::VotePath(const Config &config) : config_(config) {
    granted_queue_.fill(-1);
    if (config.architecture == Architecture::Fourth) {
        int margin = config.fault == Fault::QueueMarginFive ? kQueueMargin - 1 : kQueueMargin;
        if (config.depth <= margin || config.depth > kMaxQueueDepth)
            throw std::runtime_error("queue depth must be more than the margin of " +
                                     std::to_string(margin) + " and at most " +
                                     std::to_string(kMaxQueueDepth));
        if (config.cluster < 1 || config.cluster > 3)
            throw std::runtime_error("a queue serves 1, 2 or 3 banks");
        if (config.combine || config.window != kWindow)
            throw std::runtime_error("the fourth architecture has neither combine nor a window");
        clusters_ = kGroupBanks / config.cluster;
        queue_.resize(size_t(kLanes) * kGroups * clusters_);
        queue_ram_.resize(queue_.size() * config.depth);
        for (size_t q = 0; q < queue_.size(); ++q) queue_[q].base = int(q) * config.depth;
        for (int b = 0; b < kGroupBanks; ++b) cluster_of_[b] = b / config.cluster;
        ready_.fill(true);
        return;
    }
    if (config.depth < kWindow || config.depth > kMaxDepth)
        throw std::runtime_error("FIFO depth must be 2 to 16");
    if (config.window < 1 || config.window > kWindow ||
        (config.window < kWindow && config.architecture != Architecture::Second))
        throw std::runtime_error("a window of one slot needs the second architecture");
    if (config.architecture != Architecture::First && config.combine)
        throw std::runtime_error("only the first architecture has combine");
    ready_.fill(true);
}

bool VotePath::uses_copy() const {
    return config_.architecture == Architecture::Third ||
           (config_.architecture == Architecture::Second && config_.window == 1);
}

// A run ends when the path is idle, as the search would start. The fault ends it with
// a vote still in an input register.
bool VotePath::idle() const {
    for (const Offer &held : input_)
        if ((held.valid[0] || held.valid[1] || held.valid[2]) && config_.fault != Fault::IdleBlindToInput)
            return false;

    // O belongs to the lane, G and C to the accumulator, which the fault does not see
    for (const auto &lane : transit_)
        for (int stage = 0; stage < kTransit; ++stage) {
            const Offer &held = lane[stage];
            bool blind = stage > 0 && config_.fault == Fault::IdleBlindToInput;
            if ((held.valid[0] || held.valid[1] || held.valid[2]) && !blind) return false;
        }
    for (const Queue &queue : queue_)
        if (queue.count || queue.in_flight) return false;
    for (int granted : granted_queue_)
        if (granted >= 0) return false;

    for (const auto &lane : fifo_)
        for (const Fifo &fifo : lane)
            if (fifo.count) return false;
    for (const Bank &bank : bank_) {
        if (bank.granted_lane >= 0) return false;
        for (const Stage &stage : bank.stage)
            if (stage.valid) return false;
    }
    return true;
}

void VotePath::arbitrate(int group, std::array<std::array<bool, kWindow>, kLanes> &taken,
                         std::array<std::array<bool, kWindow>, kLanes> &seen_taken) {
    // lanes with a window slot for each bank
    std::array<uint32_t, kGroupBanks> requests{};
    for (int lane = 0; lane < kLanes; ++lane) {
        Fifo &fifo = fifo_[lane][group];
        for (int slot = 0; slot < std::min(fifo.count, kWindow); ++slot)
            requests[fifo.at(slot).bank] |= 1u << lane;
    }

    for (int b = 0; b < kGroupBanks; ++b) {
        Bank &bank = bank_[group * kGroupBanks + b];
        Stage &update = incoming_[group * kGroupBanks + b];
        update = Stage();
        if (!requests[b]) continue;

        // round-robin over lanes, older slot first
        int winner = bank.pick(requests[b]);
        Fifo &fifo = fifo_[winner][group];
        int slot = fifo.at(0).bank == b ? 0 : 1;
        const Entry chosen = fifo.at(slot);

        update.valid = true;
        update.word = chosen.word;
        int slots = 0;
        for (int lane = 0; lane < kLanes; ++lane) {
            Fifo &other = fifo_[lane][group];
            for (int s = 0; s < std::min(other.count, kWindow); ++s) {
                const Entry &entry = other.at(s);
                bool is_chosen = lane == winner && s == slot;
                if (!is_chosen && !(config_.combine && entry.bank == b && entry.word == chosen.word))
                    continue;
                taken[lane][s] = true;
                seen_taken[lane][s] = is_chosen || config_.fault != Fault::MergeBlindToCombine;
                for (int f = 0; f < 3; ++f) update.weight[f] += entry.weight[f];
                ++slots;
            }
        }
        ++stats_.updates;
        stats_.combined_slots += slots - 1;
        for (int f = 0; f < 3; ++f) {
            stats_.max_update_weight = std::max(stats_.max_update_weight, update.weight[f]);
            if (update.weight[f] > config_.update_weight_max) {
                ++stats_.heavy_updates;
                update.weight[f] &= config_.update_weight_max;
            }
        }
    }
}

void VotePath::clock_banks() {
    auto saturate = [](int value) { return std::min(value, kCellMax); };
    for (int index = 0; index < kGroups * kGroupBanks; ++index) {
        Bank &bank = bank_[index];
        auto &s = bank.stage;
        auto matches = [&](const Stage &a, const Stage &b) {
            return a.valid && b.valid && a.word == b.word;
        };

        // add, with the write stage forwarded over the read data
        Stage added;
        if (s[3].valid) {
            added = s[3];
            std::array<int, 3> base = s[3].data;
            if (matches(s[4], s[3])) {
                ++stats_.forwards[1];
                if (config_.fault != Fault::NoAddForward) base = s[4].data;
            }
            for (int f = 0; f < 3; ++f) added.data[f] = saturate(base[f] + s[3].weight[f]);
        }

        Stage registered = s[2];
        if (matches(s[4], s[2])) {
            ++stats_.forwards[2];
            registered.data = s[4].data;
        }

        Stage read = s[1];
        if (matches(s[4], s[1])) {
            ++stats_.forwards[3];
            read.data = s[4].data;
        }

        // The EBR read meets the write of the same word on this edge, so its data is
        // undefined and only the forward gives the value. The fault reads the old value.
        Stage address = s[0];
        if (s[0].valid) {
            if (matches(s[4], s[0]) && config_.fault != Fault::NoReadForward) {
                ++stats_.forwards[4];
                address.data = s[4].data;
            } else {
                const auto &word = bank.memory[s[0].word];
                address.data = {word[0], word[1], word[2]};
            }
        }

        if (s[4].valid)
            for (int f = 0; f < 3; ++f) bank.memory[s[4].word][f] = uint16_t(s[4].data[f]);

        s[4] = added;
        s[3] = registered;
        s[2] = read;
        s[1] = address;
        s[0] = incoming_[index];
    }
}

void VotePath::accept(
    int lane, const Offer &offer,
    const std::array<std::array<std::array<bool, kWindow>, kLanes>, kGroups> &taken,
    const std::array<std::array<std::array<bool, kWindow>, kLanes>, kGroups> &seen_taken) {
    for (int g = 0; g < kGroups; ++g) {
        if (!offer.valid[g]) continue;
        ++stats_.votes;
        Fifo &fifo = fifo_[lane][g];
        const Placement &target = offer.target[g];

        if (config_.tail_merge && fifo.count > 0) {
            int newest = fifo.count - 1;
            Entry &entry = fifo.at(newest);
            bool leaving = newest < kWindow && seen_taken[g][lane][newest];
            if (!leaving && entry.bank == target.bank && entry.word == target.word &&
                entry.weight[target.field] < kMergeLimit) {
                ++stats_.merges;
                if (!(newest < kWindow && taken[g][lane][newest])) ++entry.weight[target.field];
                continue;
            }
        }

        Entry entry{uint16_t(target.bank), uint16_t(target.word), {0, 0, 0}};
        entry.weight[target.field] = 1;
        fifo.at(fifo.count) = entry;
        ++fifo.count;
        ++stats_.pushes;
    }
}

void VotePath::clock_first(std::array<bool, kLanes> &busy, std::array<Offer, kLanes> &offer,
                           Source &source) {
    // crossbars and banks
    Taken taken{}, seen_taken{};
    for (int g = 0; g < kGroups; ++g) arbitrate(g, taken[g], seen_taken[g]);
    clock_banks();

    // Ready follows the fill at the start of the clock, before the window is taken.
    std::array<bool, kLanes> ready{};
    for (int lane = 0; lane < kLanes; ++lane) {
        ready[lane] = true;
        for (int g = 0; g < kGroups; ++g)
            if (fifo_[lane][g].count >= config_.depth) ready[lane] = false;
    }

    // lanes offer, merge or push
    for (int lane = 0; lane < kLanes; ++lane) {
        if (!busy[lane]) continue;
        ++stats_.busy_lane_clocks;
        bool any = offer[lane].valid[0] || offer[lane].valid[1] || offer[lane].valid[2];
        if (any && !ready[lane]) {
            ++stats_.stalled_lane_clocks;
            continue;
        }
        accept(lane, offer[lane], taken, seen_taken);
        ++stats_.pairs;
        busy[lane] = source.next(lane, offer[lane]);
    }

    // take the window slots that went to the banks
    for (int lane = 0; lane < kLanes; ++lane)
        for (int g = 0; g < kGroups; ++g) {
            Fifo &fifo = fifo_[lane][g];
            if (taken[g][lane][0] && taken[g][lane][1]) {
                fifo.head = (fifo.head + 2) % kMaxDepth;
                fifo.count -= 2;
            } else if (taken[g][lane][0]) {
                fifo.head = (fifo.head + 1) % kMaxDepth;
                fifo.count -= 1;
            } else if (taken[g][lane][1]) {
                fifo.at(1) = fifo.at(0);
                fifo.head = (fifo.head + 1) % kMaxDepth;
                fifo.count -= 1;
            }
        }
}

void VotePath::grant(int group, std::array<std::array<bool, kWindow>, kLanes> &granted) {
    bool regrant = config_.fault == Fault::GrantInFlight && config_.window == 1;
    std::array<uint32_t, kGroupBanks> requests{};
    for (int lane = 0; lane < kLanes; ++lane) {
        Fifo &fifo = fifo_[lane][group];
        for (int slot = 0; slot < std::min(fifo.count, config_.window); ++slot)
            if (!fifo.at(slot).in_flight || regrant) requests[fifo.at(slot).bank] |= 1u << lane;
    }

    for (int b = 0; b < kGroupBanks; ++b) {
        if (!requests[b]) continue;
        Bank &bank = bank_[group * kGroupBanks + b];
        int winner = bank.pick(requests[b]);

        Fifo &fifo = fifo_[winner][group];
        if (regrant && fifo.at(0).in_flight) {
            fifo.regranted = true;
            continue;
        }
        int slot = !fifo.at(0).in_flight && fifo.at(0).bank == b ? 0 : 1;
        fifo.at(slot).granted = true;
        granted[winner][slot] = true;
    }
}

void VotePath::merge_or_push(int lane, const Offer &offer) {
    for (int g = 0; g < kGroups; ++g) {
        if (!offer.valid[g]) continue;
        ++stats_.votes;
        Fifo &fifo = fifo_[lane][g];
        const Placement &target = offer.target[g];

        // The one-slot window and the third version compare with the newest-entry copy.
        // A merge changes the copy and the entry at the tail, which is lost if that
        // entry has already gone.
        if (config_.tail_merge && uses_copy()) {
            Entry &newest = fifo.newest;
            if (config_.fault == Fault::None && fifo.count > 0) {
                const Entry &entry = fifo.at(fifo.count - 1);
                bool same = entry.bank == newest.bank && entry.word == newest.word &&
                            entry.weight == newest.weight;
                if (fifo.usable != !entry.in_flight || (fifo.usable && !same))
                    throw std::logic_error("newest-entry copy differs from the newest entry");
            } else if (config_.fault == Fault::None && fifo.usable) {
                throw std::logic_error("newest-entry copy usable in an empty FIFO");
            }
            if (fifo.usable && newest.bank == target.bank && newest.word == target.word &&
                newest.weight[target.field] < kMergeLimit) {
                ++stats_.merges;
                ++newest.weight[target.field];
                if (fifo.count > 0) ++fifo.at(fifo.count - 1).weight[target.field];
                continue;
            }
        } else if (config_.tail_merge && fifo.count > 0) {
            Entry &entry = fifo.at(fifo.count - 1);
            bool blocked = entry.in_flight && config_.fault != Fault::MergeIntoInFlight;
            if (!blocked && entry.bank == target.bank && entry.word == target.word &&
                entry.weight[target.field] < kMergeLimit) {
                ++stats_.merges;
                ++entry.weight[target.field];
                continue;
            }
        }

        if (fifo.count >= config_.depth) {
            ++stats_.overflows;
            continue;
        }
        Entry entry{uint16_t(target.bank), uint16_t(target.word), {0, 0, 0}};
        entry.weight[target.field] = 1;
        fifo.at(fifo.count) = entry;
        ++fifo.count;
        ++stats_.pushes;
        fifo.newest = entry;
        fifo.usable = true;
        fifo.pushed = true;
    }
}

void VotePath::clock_second(std::array<bool, kLanes> &busy, std::array<Offer, kLanes> &offer,
                            Source &source) {
    // grants from registered state
    Taken granted{};
    for (int g = 0; g < kGroups; ++g) grant(g, granted[g]);

    // The fault copies the granted entry before a vote merges into it in the same clock.
    std::array<Entry, kGroups * kGroupBanks> early{};
    if (config_.fault == Fault::GrantBeforeMerge)
        for (int lane = 0; lane < kLanes; ++lane)
            for (int g = 0; g < kGroups; ++g)
                for (int slot = 0; slot < config_.window; ++slot)
                    if (granted[g][lane][slot]) {
                        const Entry &entry = fifo_[lane][g].at(slot);
                        early[g * kGroupBanks + entry.bank] = entry;
                    }

    // next vote_ready, from the fill at the start of the clock
    int margin = config_.fault == Fault::ReadyMarginOne ? 1 : kReadyMargin;
    std::array<bool, kLanes> ready_next{};
    for (int lane = 0; lane < kLanes; ++lane) {
        ready_next[lane] = true;
        for (int g = 0; g < kGroups; ++g)
            if (fifo_[lane][g].count > config_.depth - margin) ready_next[lane] = false;
    }

    // lanes offer, merge or push
    for (int lane = 0; lane < kLanes; ++lane) {
        if (!busy[lane]) continue;
        ++stats_.busy_lane_clocks;
        bool any = offer[lane].valid[0] || offer[lane].valid[1] || offer[lane].valid[2];
        if (any && !ready_[lane]) {
            ++stats_.stalled_lane_clocks;
            continue;
        }
        merge_or_push(lane, offer[lane]);
        ++stats_.pairs;
        busy[lane] = source.next(lane, offer[lane]);
    }
    ready_ = ready_next;

    // The update register takes the granted entry with any vote merged into it this clock.
    for (Stage &update : incoming_) update = Stage();
    for (int lane = 0; lane < kLanes; ++lane)
        for (int g = 0; g < kGroups; ++g)
            for (int slot = 0; slot < config_.window; ++slot) {
                if (!granted[g][lane][slot]) continue;
                Entry entry = fifo_[lane][g].at(slot);
                if (config_.fault == Fault::GrantBeforeMerge) entry = early[g * kGroupBanks + entry.bank];
                Stage &update = incoming_[g * kGroupBanks + entry.bank];
                update.valid = true;
                update.word = entry.word;
                for (int f = 0; f < 3; ++f) {
                    update.weight[f] = entry.weight[f];
                    stats_.max_update_weight = std::max(stats_.max_update_weight, update.weight[f]);
                }
                ++stats_.updates;
            }

    // The fault's grant register points at the lane's next head, or at the stale head
    // register when nothing follows.
    for (int lane = 0; lane < kLanes; ++lane)
        for (int g = 0; g < kGroups; ++g) {
            Fifo &fifo = fifo_[lane][g];
            if (!fifo.regranted) continue;
            const Entry &entry = fifo.count > 1 ? fifo.at(1) : fifo.at(0);
            Stage &update = incoming_[g * kGroupBanks + fifo.at(0).bank];
            update.valid = true;
            update.word = entry.word;
            update.weight = {entry.weight[0], entry.weight[1], entry.weight[2]};
            ++stats_.updates;
        }
    clock_banks();

    // in-flight slots leave, granted slots go in flight
    for (int lane = 0; lane < kLanes; ++lane)
        for (int g = 0; g < kGroups; ++g) {
            Fifo &fifo = fifo_[lane][g];
            bool first = fifo.count > 0 && fifo.at(0).in_flight;
            bool second = fifo.count > 1 && fifo.at(1).in_flight;

            // The copy is marked unusable when the head is the newest entry and goes in
            // flight, unless this clock pushed a newer one.
            int start = fifo.count - (fifo.pushed ? 1 : 0);
            if (config_.window == 1 && !fifo.pushed && start == 1) {
                bool granted_head = fifo.at(0).granted;
                if (config_.fault == Fault::MergeIntoInFlight) {
                    if (first) fifo.usable = false;
                } else if (granted_head) {
                    fifo.usable = false;
                } else if (config_.fault == Fault::NewestLeaving && first) {
                    fifo.usable = true;
                }
            }

            if (first && second) {
                fifo.head = (fifo.head + 2) % kMaxDepth;
                fifo.count -= 2;
            } else if (first) {
                fifo.head = (fifo.head + 1) % kMaxDepth;
                fifo.count -= 1;
            } else if (second) {
                fifo.at(1) = fifo.at(0);
                fifo.head = (fifo.head + 1) % kMaxDepth;
                fifo.count -= 1;
            }
            for (int slot = 0; slot < std::min(fifo.count, kWindow); ++slot) {
                Entry &entry = fifo.at(slot);
                entry.in_flight = entry.granted;
                entry.granted = false;
            }
            if (fifo.regranted && fifo.count > 0) fifo.at(0).in_flight = true;
            fifo.regranted = false;
            fifo.pushed = false;
        }
}

void VotePath::clock_third(std::array<bool, kLanes> &busy, std::array<Offer, kLanes> &offer,
                           Source &source) {
    // The update register takes the in-flight head at the end of this clock, so a vote
    // merged into it now would be lost.
    for (int g = 0; g < kGroups; ++g)
        for (int b = 0; b < kGroupBanks; ++b) {
            Bank &bank = bank_[g * kGroupBanks + b];
            Stage &update = incoming_[g * kGroupBanks + b];
            update = Stage();
            if (bank.granted_lane < 0) continue;
            Fifo &fifo = fifo_[bank.granted_lane][g];
            Entry entry = fifo.count > 0 ? fifo.at(0) : fifo.stale;
            if (config_.fault == Fault::None && (fifo.count == 0 || entry.bank != b))
                throw std::logic_error("granted entry is not the head in its in-flight clock");
            if (config_.fault == Fault::GrantBeforeMerge) entry.weight = entry.at_grant;
            update.valid = true;
            update.word = entry.word;
            for (int f = 0; f < 3; ++f) {
                update.weight[f] = entry.weight[f];
                stats_.max_update_weight = std::max(stats_.max_update_weight, update.weight[f]);
            }
            ++stats_.updates;
        }

    // A lane requests with its head while the head is not in flight and with slot 1
    // while it is. Each bank masks the lane it granted last clock.
    std::array<std::array<int, kGroupBanks>, kGroups> next_grant;
    for (int g = 0; g < kGroups; ++g) {
        std::array<uint32_t, kGroupBanks> requests{};
        std::array<std::array<int, kLanes>, kGroupBanks> slot{};
        auto ask = [&](int lane, int s, int bank) {
            if (requests[bank] >> lane & 1) return;
            requests[bank] |= 1u << lane;
            slot[bank][lane] = s;
        };
        for (int lane = 0; lane < kLanes; ++lane) {
            Fifo &fifo = fifo_[lane][g];
            if (fifo.count == 0) continue;
            bool flying = fifo.at(0).in_flight;
            if (config_.fault == Fault::GrantInFlight || !flying) ask(lane, 0, fifo.at(0).bank);
            else if (fifo.count > 1) ask(lane, 1, fifo.at(1).bank);
            if (config_.fault == Fault::SlotOneWaiting && !flying && fifo.count > 1)
                ask(lane, 1, fifo.at(1).bank);
        }

        for (int b = 0; b < kGroupBanks; ++b) {
            Bank &bank = bank_[g * kGroupBanks + b];
            uint32_t open = requests[b];
            if (config_.mask_own_grant && config_.fault != Fault::GrantInFlight && bank.granted_lane >= 0)
                open &= ~(1u << bank.granted_lane);
            next_grant[g][b] = -1;
            if (!open) continue;
            int winner = bank.pick(open);
            next_grant[g][b] = winner;
            Entry &entry = fifo_[winner][g].at(slot[b][winner]);
            entry.granted = true;
            entry.at_grant = entry.weight;
        }
    }

    // next vote_ready, from the fill at the start of the clock
    int margin = kReadyMarginThird;
    if (config_.fault == Fault::ReadyMarginOne) margin = 1;
    if (config_.fault == Fault::ReadyMarginTwo) margin = 2;
    std::array<bool, kLanes> ready_next{};
    for (int lane = 0; lane < kLanes; ++lane) {
        ready_next[lane] = true;
        for (int g = 0; g < kGroups; ++g)
            if (fifo_[lane][g].count > config_.depth - margin) ready_next[lane] = false;
    }

    // input registers merge or push last clock's votes
    for (int lane = 0; lane < kLanes; ++lane) {
        merge_or_push(lane, input_[lane]);
        input_[lane] = Offer();
    }

    // lanes offer into the input registers
    for (int lane = 0; lane < kLanes; ++lane) {
        if (!busy[lane]) continue;
        ++stats_.busy_lane_clocks;
        bool any = offer[lane].valid[0] || offer[lane].valid[1] || offer[lane].valid[2];
        if (any && !ready_[lane]) {
            ++stats_.stalled_lane_clocks;
            continue;
        }
        input_[lane] = offer[lane];
        ++stats_.pairs;
        busy[lane] = source.next(lane, offer[lane]);
    }
    ready_ = ready_next;

    clock_banks();

    // in-flight heads leave, and whatever a bank granted is the head in the next clock
    for (int g = 0; g < kGroups; ++g) {
        std::array<bool, kLanes> granted_now{};
        for (int b = 0; b < kGroupBanks; ++b) {
            Bank &bank = bank_[g * kGroupBanks + b];
            bank.granted_lane = next_grant[g][b];
            if (bank.granted_lane >= 0) granted_now[bank.granted_lane] = true;
        }
        for (int lane = 0; lane < kLanes; ++lane) {
            Fifo &fifo = fifo_[lane][g];
            bool flying = fifo.count > 0 && fifo.at(0).in_flight;

            // The copy is marked unusable when the newest entry is granted, unless this
            // clock pushed a newer one.
            int start = fifo.count - (fifo.pushed ? 1 : 0);
            if (!fifo.pushed && start > 0) {
                bool granted_newest = fifo.at(start - 1).granted;
                bool leaving_newest = flying && start == 1;
                if (config_.fault == Fault::MergeIntoInFlight) {
                    if (leaving_newest) fifo.usable = false;
                } else if (granted_newest) {
                    fifo.usable = false;
                } else if (config_.fault == Fault::NewestLeaving && leaving_newest) {
                    fifo.usable = true;
                }
            }

            if (flying) {
                fifo.stale = fifo.at(0);
                fifo.head = (fifo.head + 1) % kMaxDepth;
                fifo.count -= 1;
            }
            if (config_.fault == Fault::None && fifo.count > 1 && fifo.at(1).granted)
                throw std::logic_error("granted slot 1 did not move into the head");
            for (int slot = 0; slot < std::min(fifo.count, kWindow); ++slot) {
                Entry &entry = fifo.at(slot);
                entry.in_flight = slot == 0 && granted_now[lane];
                entry.granted = false;
            }
            fifo.pushed = false;
        }
    }
}

int VotePath::queue_index(int lane, int group, int bank) const {
    return (lane * kGroups + group) * clusters_ + cluster_of_[bank];
}

// A vote in C merges into the newest entry or is pushed, at the end of the clock. Every
// test looks at the queue as it was at the start of the clock.
void VotePath::write_queue(int lane, int group, const Placement &target) {
    Queue &queue = queue_[queue_index(lane, group, target.bank)];
    ++stats_.votes;
    if (queue.count > 0) {
        QueueEntry &newest = queue_at(queue, queue.count - 1);
        bool flying = queue.count == 1 && queue.in_flight;
        bool same = newest.bank == target.bank && newest.word == target.word &&
                    (config_.format == EntryFormat::ThreeWeights || newest.field == target.field);
        if (same && newest.weight[target.field] < kMergeLimit &&
            (!flying || config_.fault == Fault::MergeIntoInFlight)) {
            ++newest.weight[target.field];
            ++stats_.merges;
            return;
        }
    }

    // The fault keeps the newest-entry copy usable after its entry has left.
    if (queue.count == 0 && config_.fault == Fault::NewestLeaving) {
        QueueEntry &left = queue_at(queue, config_.depth - 1);
        if (left.bank == target.bank && left.word == target.word && left.weight[target.field] > 0 &&
            left.weight[target.field] < kMergeLimit) {
            ++left.weight[target.field];
            ++stats_.merges;
            return;
        }
    }

    // The in-flight entry leaves on the same edge, so a full queue can still take one.
    int after = queue.count + 1 - (queue.in_flight && queue.count > 0 ? 1 : 0);
    if (after > config_.depth) {
        ++stats_.overflows;
        return;
    }
    QueueEntry entry;
    entry.bank = uint8_t(target.bank);
    entry.word = uint16_t(target.word);
    entry.field = uint8_t(target.field);
    entry.weight[target.field] = 1;
    queue_at(queue, queue.count) = entry;
    ++queue.count;
    ++stats_.pushes;
}

void VotePath::clock_fourth(std::array<bool, kLanes> &busy, std::array<Offer, kLanes> &offer,
                            Source &source) {
    const int clusters = clusters_;

    // S0 takes the oldest entry of the queue its bank granted last clock. The fault's
    // grant of a lone in-flight entry finds the queue empty and reads the RAM's stale
    // word at the head.
    std::array<bool, kGroups * kGroupBanks> popping{};
    for (int index = 0; index < kGroups * kGroupBanks; ++index) {
        Stage &update = incoming_[index];
        update = Stage();
        int granted = granted_queue_[index];
        if (granted < 0) continue;
        Queue &queue = queue_[granted];
        popping[index] = queue.count > 0;
        QueueEntry entry = queue_at(queue, 0);
        if (config_.fault == Fault::None &&
            (queue.count == 0 || !queue.in_flight || entry.bank != index % kGroupBanks))
            throw std::logic_error("granted queue has no entry for its bank in flight");
        if (config_.fault == Fault::GrantBeforeMerge) entry.weight = entry.at_grant;
        update.valid = true;
        update.word = entry.word;
        for (int f = 0; f < 3; ++f) {
            update.weight[f] = entry.weight[f];
            stats_.max_update_weight = std::max(stats_.max_update_weight, update.weight[f]);
        }
        ++stats_.updates;
    }

    // A queue requests with its oldest entry while that is not in flight and with the
    // next entry while it is. Each bank grants round-robin from the lane after its last.
    std::array<int, kGroups * kGroupBanks> next_grant;
    next_grant.fill(-1);
    for (int g = 0; g < kGroups; ++g) {
        std::array<uint32_t, kGroupBanks> requests{};
        std::array<std::array<uint8_t, kLanes>, kGroupBanks> position{};
        for (int lane = 0; lane < kLanes; ++lane)
            for (int c = 0; c < clusters; ++c) {
                Queue &queue = queue_[(lane * kGroups + g) * clusters + c];
                int next = queue.in_flight ? 1 : 0;
                if (config_.fault == Fault::GrantInFlight && queue.count == 1) next = 0;
                if (queue.count <= next) continue;
                int bank = queue_at(queue, next).bank;
                requests[bank] |= 1u << lane;
                position[bank][lane] = uint8_t(next);
            }
        for (int b = 0; b < kGroupBanks; ++b) {
            if (!requests[b]) continue;
            Bank &bank = bank_[g * kGroupBanks + b];
            int winner = bank.pick(requests[b]);
            int index = (winner * kGroups + g) * clusters + cluster_of_[b];
            next_grant[g * kGroupBanks + b] = index;
            QueueEntry &entry = queue_at(queue_[index], position[b][winner]);
            entry.at_grant = entry.weight;
        }
    }

    // Ready registers sample the fill at the start of the clock. Margin rule: the queue,
    // the votes for it in O, G and C and one vote for each high ready register between
    // bank and lane must fit, because those can all arrive before a low ready bit reaches
    // the lane.
    int margin = config_.fault == Fault::QueueMarginFive ? kQueueMargin - 1 : kQueueMargin;
    std::array<bool, kLanes * kGroups * kGroupBanks> ready_next;
    std::array<std::array<int, kGroupBanks>, kGroups> transit_votes{};
    for (int lane = 0; lane < kLanes; ++lane) {
        for (auto &group : transit_votes) group.fill(0);
        for (const Offer &held : transit_[lane])
            for (int g = 0; g < kGroups; ++g)
                if (held.valid[g]) ++transit_votes[g][cluster_of_[held.target[g].bank]];
        for (int g = 0; g < kGroups; ++g)
            for (int c = 0; c < clusters; ++c) {
                int index = (lane * kGroups + g) * clusters + c;
                const Queue &queue = queue_[index];
                ready_next[index] = queue.count <= config_.depth - margin;
                int worst = queue.count + transit_votes[g][c] + queue.ready + queue.copy;
                if (worst > config_.depth) ++stats_.margin_violations;
                if (queue.count) {
                    stats_.queue_fill_sum += queue.count;
                    ++stats_.queue_busy_clocks;
                    stats_.max_queue_fill = std::max(stats_.max_queue_fill, int(queue.count));
                }
            }
    }

    // C writes into the queues
    for (int lane = 0; lane < kLanes; ++lane) {
        const Offer &held = transit_[lane][kTransit - 1];
        for (int g = 0; g < kGroups; ++g)
            if (held.valid[g]) write_queue(lane, g, held.target[g]);
    }

    // lanes decide on their next pair from their copies of the ready bits
    for (int lane = 0; lane < kLanes; ++lane) {
        for (int stage = kTransit - 1; stage > 0; --stage) transit_[lane][stage] = transit_[lane][stage - 1];
        transit_[lane][0] = Offer();
        if (!busy[lane]) continue;
        ++stats_.busy_lane_clocks;
        bool ready = true;
        if (config_.ready == ReadyStyle::LaneWide) {
            bool any = offer[lane].valid[0] || offer[lane].valid[1] || offer[lane].valid[2];
            for (int g = 0; g < kGroups && any; ++g)
                for (int c = 0; c < clusters; ++c)
                    ready = ready && queue_[(lane * kGroups + g) * clusters + c].copy;
        } else {
            for (int g = 0; g < kGroups; ++g)
                if (offer[lane].valid[g])
                    ready = ready && queue_[queue_index(lane, g, offer[lane].target[g].bank)].copy;
        }
        if (!ready) {
            ++stats_.stalled_lane_clocks;
            continue;
        }
        transit_[lane][0] = offer[lane];
        ++stats_.pairs;
        busy[lane] = source.next(lane, offer[lane]);
    }

    for (size_t q = 0; q < queue_.size(); ++q) {
        queue_[q].copy = queue_[q].ready;
        queue_[q].ready = ready_next[q];
    }

    clock_banks();

    // in-flight entries leave, grants are registered
    std::array<int, kGroups * kGroupBanks> granted_before = granted_queue_;
    for (int index = 0; index < kGroups * kGroupBanks; ++index) {
        int granted = granted_queue_[index];
        if (granted >= 0) {
            Queue &queue = queue_[granted];
            if (popping[index]) {
                queue.head = int16_t(queue.head + 1 == config_.depth ? 0 : queue.head + 1);
                --queue.count;
            }
            queue.in_flight = false;
        }
    }
    // The fault forgets the grant of a queue whose oldest entry has just left.
    for (int index = 0; index < kGroups * kGroupBanks; ++index) {
        granted_queue_[index] = next_grant[index];
        if (next_grant[index] < 0) continue;
        bool regrant = std::find(granted_before.begin(), granted_before.end(), next_grant[index]) !=
                       granted_before.end();
        if (!(regrant && config_.fault == Fault::RegrantNotInFlight)) queue_[next_grant[index]].in_flight = true;
    }
}

void VotePath::run(Source &source) {
    std::array<bool, kLanes> busy{};
    std::array<Offer, kLanes> offer;
    for (int lane = 0; lane < kLanes; ++lane) busy[lane] = source.next(lane, offer[lane]);

    uint64_t window_start_pairs = 0, window_start_busy = 0;
    while (std::any_of(busy.begin(), busy.end(), [](bool b) { return b; }) || !idle()) {
        ++stats_.clocks;
        if (config_.architecture == Architecture::First) clock_first(busy, offer, source);
        else if (config_.architecture == Architecture::Second) clock_second(busy, offer, source);
        else if (config_.architecture == Architecture::Third) clock_third(busy, offer, source);
        else clock_fourth(busy, offer, source);

        if (stats_.clocks % kWindowClocks == 0) {
            uint64_t busy_clocks = stats_.busy_lane_clocks - window_start_busy;
            if (busy_clocks == uint64_t(kLanes) * kWindowClocks)
                stats_.worst_window = std::min(
                    stats_.worst_window, double(stats_.pairs - window_start_pairs) / busy_clocks);
            window_start_pairs = stats_.pairs;
            window_start_busy = stats_.busy_lane_clocks;
        }
    }
}

int VotePath::cell(int group, const Placement &placement) const {
    return bank_[group * kGroupBanks + placement.bank].memory[placement.word][placement.field];
}

DirectedCase read_case(const std::string &path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error(path + ": cannot open");
    DirectedCase directed;
    directed.name = path.substr(path.find_last_of('/') + 1);
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        size_t start = line.find_first_not_of(" \t");
        if (start == std::string::npos) continue;
        if (line[start] == '#') {
            if (directed.hazard.empty()) directed.hazard = line.substr(line.find_first_not_of("# \t", start));
            continue;
        }
        std::istringstream words(line);
        DirectedVote vote;
        std::string rest;
        if (!(words >> vote.lane >> vote.group >> vote.target.bank >> vote.target.word >> vote.target.field) ||
            (words >> rest) || vote.lane < 0 || vote.lane >= kLanes || vote.group < 0 ||
            vote.group >= kGroups || vote.target.bank < 0 || vote.target.bank >= kGroupBanks ||
            vote.target.word < 0 || vote.target.word >= kBankWords || vote.target.field < 0 ||
            vote.target.field > 2)
            throw std::runtime_error(path + ":" + std::to_string(number) + ": bad vote line");
        directed.votes.push_back(vote);
    }
    if (directed.hazard.empty()) throw std::runtime_error(path + ": no comment naming the hazard");
    if (directed.votes.empty()) throw std::runtime_error(path + ": no votes");
    return directed;
}

CaseSource::CaseSource(const DirectedCase &directed) {
    for (const DirectedVote &vote : directed.votes) queue_[vote.lane].push_back(vote);
}

bool CaseSource::next(int lane, Offer &offer) {
    if (position_[lane] >= queue_[lane].size()) return false;
    const DirectedVote &vote = queue_[lane][position_[lane]++];
    offer = Offer();
    offer.valid[vote.group] = true;
    offer.target[vote.group] = vote.target;
    return true;
}

}  // namespace study
