// Vote-stream study and check of the vote path cycle model
#include "scenes.hpp"
#include "vote_path.hpp"

#include <algorithm>
#include <atomic>
#include <cstdio>
#include <dirent.h>
#include <fstream>
#include <functional>
#include <iostream>
#include <map>
#include <mutex>
#include <sstream>
#include <stdexcept>
#include <thread>

using namespace study;

namespace {

struct Arguments {
    std::string mode;
    int scenes = 6;
    int threads = 0;
    int edges = 0;  // 0 for every edge of the scene
    int weight_bits = 9;
    int window = 0;  // 0 for every configuration, 1 or 2 for the second version's only
    int version = 0;  // 0 for every configuration, else that version's only
    std::string part;
    std::string cases;
    std::string csv;
    std::string configs = "all";
    Fault fault = Fault::None;

    // fourth version's matrix
    std::vector<int> depths{8, 16};
    std::vector<EntryFormat> formats{EntryFormat::ThreeWeights, EntryFormat::OneField};
    std::vector<ReadyStyle> readies{ReadyStyle::PerBank, ReadyStyle::LaneWide};
    std::vector<int> clusters{1, 2, 3};
    std::vector<Hash> hashes{Hash::Diagonal};
};

std::vector<std::string> split(const std::string &list) {
    std::vector<std::string> items;
    std::istringstream in(list);
    for (std::string item; std::getline(in, item, ',');)
        if (!item.empty()) items.push_back(item);
    if (items.empty()) throw std::runtime_error("empty list");
    return items;
}

Arguments parse(int argc, char **argv) {
    Arguments arguments;
    if (argc < 2) throw std::runtime_error("usage: votestream run|check|replay [options] [cases]");
    arguments.mode = argv[1];
    for (int i = 2; i < argc; ++i) {
        std::string option = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) throw std::runtime_error(option + " needs a value");
            return argv[++i];
        };
        if (option == "--scenes") arguments.scenes = std::stoi(value());
        else if (option == "--threads") arguments.threads = std::stoi(value());
        else if (option == "--edges") arguments.edges = std::stoi(value());
        else if (option == "--weight-bits") arguments.weight_bits = std::stoi(value());
        else if (option == "--window") arguments.window = std::stoi(value());
        else if (option == "--version") arguments.version = std::stoi(value());
        else if (option == "--part") arguments.part = value();
        else if (option == "--cases") arguments.cases = value();
        else if (option == "--csv") arguments.csv = value();
        else if (option == "--configs") arguments.configs = value();
        else if (option == "--depths") {
            arguments.depths.clear();
            for (const std::string &item : split(value())) arguments.depths.push_back(std::stoi(item));
        } else if (option == "--formats") {
            arguments.formats.clear();
            for (const std::string &item : split(value())) {
                if (item == "three") arguments.formats.push_back(EntryFormat::ThreeWeights);
                else if (item == "one") arguments.formats.push_back(EntryFormat::OneField);
                else throw std::runtime_error("--formats takes three and one");
            }
        } else if (option == "--ready") {
            arguments.readies.clear();
            for (const std::string &item : split(value())) {
                if (item == "bank") arguments.readies.push_back(ReadyStyle::PerBank);
                else if (item == "lane") arguments.readies.push_back(ReadyStyle::LaneWide);
                else throw std::runtime_error("--ready takes bank and lane");
            }
        } else if (option == "--hashes") {
            arguments.hashes.clear();
            for (const std::string &item : split(value())) {
                if (item == "diagonal") arguments.hashes.push_back(Hash::Diagonal);
                else if (item == "unrotated") arguments.hashes.push_back(Hash::Unrotated);
                else if (item == "skew") arguments.hashes.push_back(Hash::RotationSkew);
                else throw std::runtime_error("--hashes takes diagonal, unrotated and skew");
            }
        } else if (option == "--clusters") {
            arguments.clusters.clear();
            for (const std::string &item : split(value())) arguments.clusters.push_back(std::stoi(item));
        }
        else if (option == "--fault") {
            std::string name = value();
            if (name == "no-add-forward") arguments.fault = Fault::NoAddForward;
            else if (name == "no-read-forward") arguments.fault = Fault::NoReadForward;
            else if (name == "merge-blind") arguments.fault = Fault::MergeBlindToCombine;
            else if (name == "grant-before-merge") arguments.fault = Fault::GrantBeforeMerge;
            else if (name == "merge-in-flight") arguments.fault = Fault::MergeIntoInFlight;
            else if (name == "ready-margin-1") arguments.fault = Fault::ReadyMarginOne;
            else if (name == "ready-margin-2") arguments.fault = Fault::ReadyMarginTwo;
            else if (name == "grant-in-flight") arguments.fault = Fault::GrantInFlight;
            else if (name == "newest-leaving") arguments.fault = Fault::NewestLeaving;
            else if (name == "slot-one-waiting") arguments.fault = Fault::SlotOneWaiting;
            else if (name == "idle-blind-input") arguments.fault = Fault::IdleBlindToInput;
            else if (name == "queue-margin-5") arguments.fault = Fault::QueueMarginFive;
            else if (name == "regrant-not-in-flight") arguments.fault = Fault::RegrantNotInFlight;
            else throw std::runtime_error("unknown fault " + name);
        } else throw std::runtime_error("unknown option " + option);
    }
    if (arguments.configs != "all" && arguments.configs != "second" &&
        arguments.configs != "third" && arguments.configs != "plates" && arguments.configs != "fourth")
        throw std::runtime_error("--configs must be all, second, third, plates or fourth");
    if (arguments.weight_bits < 8 || arguments.weight_bits > 12)
        throw std::runtime_error("--weight-bits must be 8 to 12");
    if (arguments.window < 0 || arguments.window > kWindow)
        throw std::runtime_error("--window must be 1 or 2");
    if ((arguments.window || arguments.version) && arguments.mode != "check")
        throw std::runtime_error("--window and --version are for the check only");
    if (arguments.window && arguments.version)
        throw std::runtime_error("give --window or --version, not both");
    if (arguments.version < 0 || arguments.version > 4)
        throw std::runtime_error("--version must be 1 to 4");
    if (arguments.part.empty()) arguments.part = ght::default_part_path();
    return arguments;
}

std::vector<uint64_t> seeds(const std::string &name, int count) {
    std::vector<uint64_t> all = ght::read_seeds(ght::default_scene_dir() + "/" + name);
    if (int(all.size()) < count) throw std::runtime_error(name + ": too few seeds");
    all.resize(size_t(count));
    return all;
}

const char *architecture_name(Architecture architecture) {
    switch (architecture) {
    case Architecture::First: return "first";
    case Architecture::Second: return "second";
    case Architecture::Third: return "third";
    case Architecture::Fourth: return "fourth";
    }
    return "?";
}

const char *format_name(EntryFormat format) {
    return format == EntryFormat::ThreeWeights ? "three weights" : "one field";
}

const char *ready_name(ReadyStyle ready) { return ready == ReadyStyle::PerBank ? "bank" : "lane"; }

std::string describe(const Config &config) {
    std::ostringstream text;
    if (config.architecture == Architecture::Fourth) {
        text << "fourth, depth " << config.depth << ", " << format_name(config.format) << ", "
             << ready_name(config.ready) << " ready";
        if (config.cluster > 1) text << ", " << config.cluster << "-bank queues";
        if (config.hash != Hash::Diagonal) text << ", " << hash_name(config.hash);
        return text.str();
    }
    if (config.architecture == Architecture::Third) {
        text << "third, depth " << config.depth << ", " << hash_name(config.hash);
        if (!config.mask_own_grant) text << ", no mask";
        return text.str();
    }
    if (config.architecture == Architecture::Second) {
        text << "second, depth " << config.depth << ", window " << config.window << ", "
             << hash_name(config.hash);
        return text.str();
    }
    text << "depth " << config.depth << ", merge " << (config.tail_merge ? "on" : "off")
         << ", combine " << (config.combine ? "on" : "off") << ", " << hash_name(config.hash);
    return text.str();
}

// Replays every case and checks that each listed cell holds its number of lines
int replay(const std::vector<std::string> &paths, const Config &config, bool verbose,
           int &passes) {
    int failures = 0;
    for (const std::string &path : paths) {
        DirectedCase directed = read_case(path);
        VotePath vote_path(config);
        CaseSource source(directed);
        vote_path.run(source);

        std::map<std::tuple<int, int, int, int>, int> expected;
        for (const DirectedVote &vote : directed.votes)
            ++expected[{vote.group, vote.target.bank, vote.target.word, vote.target.field}];
        // every cell, so that a vote landing in an unlisted cell shows too
        int wrong = 0;
        for (int group = 0; group < kGroups; ++group)
            for (int bank = 0; bank < kGroupBanks; ++bank)
                for (int word = 0; word < kBankWords; ++word)
                    for (int field = 0; field < 3; ++field) {
                        auto listed = expected.find({group, bank, word, field});
                        int count = listed == expected.end() ? 0 : std::min(listed->second, kCellMax);
                        if (vote_path.cell(group, {bank, word, field}) != count) ++wrong;
                    }
        const Stats &stats = vote_path.stats();
        bool pass = wrong == 0 && stats.heavy_updates == 0 && stats.overflows == 0 &&
                    stats.margin_violations == 0;
        if (pass) ++passes;
        else ++failures;
        if (verbose || !pass) {
            std::printf("%-34s %s  votes %llu, clocks %llu, updates %llu, max weight %d, "
                        "forwards d1 %llu d2 %llu d3 %llu d4 %llu, overflows %llu, wrong cells %d",
                        directed.name.c_str(), pass ? "pass" : "FAIL",
                        (unsigned long long)stats.votes, (unsigned long long)stats.clocks,
                        (unsigned long long)stats.updates, stats.max_update_weight,
                        (unsigned long long)stats.forwards[1], (unsigned long long)stats.forwards[2],
                        (unsigned long long)stats.forwards[3], (unsigned long long)stats.forwards[4],
                        (unsigned long long)stats.overflows, wrong);
            if (config.architecture == Architecture::Fourth)
                std::printf(", max fill %d, margin violations %llu", stats.max_queue_fill,
                            (unsigned long long)stats.margin_violations);
            std::printf("\n");
        }
    }
    return failures;
}

std::vector<std::string> case_files(const std::string &folder) {
    std::vector<std::string> paths;
    DIR *dir = opendir(folder.c_str());
    if (!dir) throw std::runtime_error(folder + ": cannot open");
    while (dirent *entry = readdir(dir)) {
        std::string name = entry->d_name;
        if (name.size() > 4 && name.substr(name.size() - 4) == ".txt") paths.push_back(folder + "/" + name);
    }
    closedir(dir);
    std::sort(paths.begin(), paths.end());
    if (paths.empty()) throw std::runtime_error(folder + ": no vote cases");
    return paths;
}

struct Result {
    SceneKind kind;
    std::string scene;
    double density;
    size_t config;
    Stats stats;
    uint64_t mismatches;
};

int run_study(const Arguments &arguments) {
    ght::Part part = ght::load_part(arguments.part);
    ght::RTable table = ght::teach(part, ght::FrameConfig());
    std::printf("part: %s, table: %zu points\n", arguments.part.c_str(), table.points.size());

    std::vector<Config> configs;
    if (arguments.configs == "all") {
        for (int depth : {4, 8, 16})
            for (bool merge : {true, false})
                for (bool combine : {true, false}) {
                    Config config;
                    config.depth = depth;
                    config.tail_merge = merge;
                    config.combine = combine;
                    configs.push_back(config);
                }
        for (Hash hash : {Hash::Unrotated, Hash::RotationSkew})
            for (int depth : {4, 8, 16}) {
                Config config;
                config.depth = depth;
                config.hash = hash;
                configs.push_back(config);
            }
    }
    auto add = [&](Architecture architecture, int depth, int window, bool mask = true) {
        Config config;
        config.architecture = architecture;
        config.depth = depth;
        config.window = window;
        config.combine = false;
        config.mask_own_grant = mask;
        configs.push_back(config);
    };
    if (arguments.configs == "all" || arguments.configs == "second")
        for (int window : {2, 1})
            for (int depth : {4, 8, 16}) add(Architecture::Second, depth, window);
    if (arguments.configs == "plates") {
        add(Architecture::Second, 8, 2);
        add(Architecture::Second, 16, 1);
    }
    if (arguments.configs == "fourth")
        for (Hash hash : arguments.hashes)
        for (int cluster : arguments.clusters)
            for (int depth : arguments.depths)
                for (EntryFormat format : arguments.formats)
                    for (ReadyStyle ready : arguments.readies) {
                        Config config;
                        config.architecture = Architecture::Fourth;
                        config.depth = depth;
                        config.combine = false;
                        config.format = format;
                        config.ready = ready;
                        config.cluster = cluster;
                        config.hash = hash;
                        VotePath trial(config);  // rejects a depth the margin does not fit
                        configs.push_back(config);
                    }
    if (arguments.configs != "second" && arguments.configs != "fourth")
        for (bool mask : {true, false})
            for (int depth : {8, 16}) add(Architecture::Third, depth, kWindow, mask);
    for (Config &config : configs) {
        config.update_weight_max = (1 << arguments.weight_bits) - 1;
        config.fault = arguments.fault;
    }

    // scenes first, then every configuration on every scene
    std::vector<std::pair<SceneKind, uint64_t>> wanted;
    for (uint64_t seed : seeds("part.seeds", arguments.scenes)) wanted.push_back({SceneKind::Part, seed});
    for (uint64_t seed : seeds("empty.seeds", arguments.scenes)) wanted.push_back({SceneKind::Empty, seed});
    for (uint64_t seed : seeds("empty.seeds", arguments.scenes)) wanted.push_back({SceneKind::Bars, seed});
    std::vector<SceneEdges> scenes(wanted.size());

    int threads = arguments.threads > 0 ? arguments.threads : int(std::thread::hardware_concurrency());
    auto parallel = [threads](size_t jobs, const std::function<void(size_t)> &work) {
        std::atomic<size_t> next{0};
        std::vector<std::thread> pool;
        for (int t = 0; t < threads; ++t)
            pool.emplace_back([&] {
                for (size_t job; (job = next++) < jobs;) work(job);
            });
        for (std::thread &thread : pool) thread.join();
    };

    ght::Part shared_part = part;
    parallel(scenes.size(), [&](size_t i) {
        scenes[i] = make_scene(wanted[i].first, wanted[i].second, shared_part);
    });

    std::vector<Result> results(scenes.size() * configs.size());
    std::mutex print;
    parallel(results.size(), [&](size_t job) {
        size_t s = job / configs.size(), c = job % configs.size();
        const SceneEdges &scene = scenes[s];
        size_t count = arguments.edges > 0 ? size_t(arguments.edges) : scene.edges.size();
        VotePath vote_path(configs[c]);
        EdgeSource source(scene.edges, count, table, configs[c].hash);
        vote_path.run(source);
        Result &result = results[job];
        result = {wanted[s].first, scene.name, scene.density, c, vote_path.stats(),
                  compare_with_model(vote_path, configs[c].hash, scene.edges, count, table)};
        std::lock_guard<std::mutex> lock(print);
        std::fprintf(stderr, "%s (%.2f%%), %s: %.3f%s\n", scene.name.c_str(), 100 * scene.density,
                     describe(configs[c]).c_str(), result.stats.acceptance(),
                     result.mismatches ? "  MISMATCH" : "");
    });

    if (!arguments.csv.empty()) {
        std::ofstream csv(arguments.csv);
        csv << "scene,density,architecture,depth,window,mask,merge,combine,hash,format,ready,cluster,"
               "clocks,busy_lane_clocks,pairs,votes,pushes,"
               "merges,updates,combined_slots,stalled_lane_clocks,max_update_weight,heavy_updates,"
               "forward_d1,forward_d2,forward_d3,forward_d4,overflows,margin_violations,"
               "mean_queue_fill,max_queue_fill,acceptance,worst_window,mismatches\n";
        for (const Result &r : results) {
            const Config &c = configs[r.config];
            const Stats &s = r.stats;
            csv << r.scene << ',' << r.density << ','
                << architecture_name(c.architecture) << ',' << c.depth
                << ',' << c.window << ',' << c.mask_own_grant << ',' << c.tail_merge << ','
                << c.combine << ',' << hash_name(c.hash) << ',' << format_name(c.format) << ','
                << ready_name(c.ready) << ',' << c.cluster << ',' << s.clocks << ','
                << s.busy_lane_clocks << ',' << s.pairs << ',' << s.votes << ',' << s.pushes << ','
                << s.merges << ',' << s.updates << ',' << s.combined_slots << ','
                << s.stalled_lane_clocks << ',' << s.max_update_weight << ',' << s.heavy_updates
                << ',' << s.forwards[1] << ',' << s.forwards[2] << ',' << s.forwards[3] << ','
                << s.forwards[4] << ',' << s.overflows << ',' << s.margin_violations << ','
                << s.mean_queue_fill() << ',' << s.max_queue_fill << ',' << s.acceptance() << ','
                << s.worst_window << ',' << r.mismatches << '\n';
        }
    }

    // densities
    for (SceneKind kind : {SceneKind::Part, SceneKind::Empty, SceneKind::Bars}) {
        double low = 1, high = 0, sum = 0;
        int n = 0;
        for (size_t s = 0; s < scenes.size(); ++s)
            if (wanted[s].first == kind) {
                low = std::min(low, scenes[s].density);
                high = std::max(high, scenes[s].density);
                sum += scenes[s].density;
                ++n;
            }
        std::printf("%s scenes: %d, edge density mean %.2f%%, %.2f%% to %.2f%%\n", kind_name(kind), n,
                    100 * sum / n, 100 * low, 100 * high);
    }

    // acceptance table, mean and min over the scenes of each kind
    std::printf("\nacceptance per scene kind: mean, lowest scene, lowest %d-clock window\n",
                kWindowClocks);
    bool fourth = arguments.configs == "fourth";
    int width = fourth ? 60 : 44;
    std::printf("%-*s %-19s %-19s %-19s %s\n", width, "configuration", "part", "empty", "bars",
                fourth ? "max weight, votes an entry, queue fill mean and max" : "max weight");
    uint64_t mismatches = 0, heavy = 0, overflows = 0, violations = 0;
    for (size_t c = 0; c < configs.size(); ++c) {
        std::printf("%-*s", width, describe(configs[c]).c_str());
        int max_weight = 0, max_fill = 0;
        uint64_t votes = 0, pushes = 0, fill_sum = 0, fill_clocks = 0;
        for (SceneKind kind : {SceneKind::Part, SceneKind::Empty, SceneKind::Bars}) {
            double low = 10, sum = 0, window = 10;
            int n = 0;
            for (const Result &r : results)
                if (r.config == c && r.kind == kind) {
                    low = std::min(low, r.stats.acceptance());
                    window = std::min(window, r.stats.worst_window);
                    sum += r.stats.acceptance();
                    ++n;
                    max_weight = std::max(max_weight, r.stats.max_update_weight);
                    mismatches += r.mismatches;
                    heavy += r.stats.heavy_updates;
                    overflows += r.stats.overflows;
                    violations += r.stats.margin_violations;
                    votes += r.stats.votes;
                    pushes += r.stats.pushes;
                    fill_sum += r.stats.queue_fill_sum;
                    fill_clocks += r.stats.queue_busy_clocks;
                    max_fill = std::max(max_fill, r.stats.max_queue_fill);
                }
            std::printf(" %.3f %.3f %.3f  ", sum / n, low, window);
        }
        std::printf(" %d", max_weight);
        if (fourth)
            std::printf("  %.2f  %.2f %d", pushes ? double(votes) / pushes : 0.0,
                        fill_clocks ? double(fill_sum) / fill_clocks : 0.0, max_fill);
        std::printf("\n");
    }
    std::printf("\ncell mismatches against ght::vote: %llu, updates over %d bits: %llu, "
                "FIFO overflows: %llu\n",
                (unsigned long long)mismatches, arguments.weight_bits, (unsigned long long)heavy,
                (unsigned long long)overflows);
    if (fourth)
        std::printf("queue margin violations: %llu\n", (unsigned long long)violations);
    return mismatches || heavy || overflows || violations ? 1 : 0;
}

// One part scene, cut to its first edges, and the directed vote cases
int run_check(const Arguments &arguments) {
    ght::Part part = ght::load_part(arguments.part);
    ght::RTable table = ght::teach(part, ght::FrameConfig());
    SceneEdges scene = make_scene(SceneKind::Part, 1000, part);
    size_t count = arguments.edges > 0 ? size_t(arguments.edges) : 2000;

    std::vector<Config> configs(8);
    configs[1].depth = 16;
    configs[1].tail_merge = false;
    configs[1].combine = false;
    configs[2].hash = Hash::Unrotated;
    for (int i : {3, 4}) {
        configs[i].architecture = Architecture::Second;
        configs[i].depth = 8;
        configs[i].combine = false;
    }
    configs[4].depth = 16;
    configs[4].window = 1;
    for (int i : {5, 6, 7}) {
        configs[i].architecture = Architecture::Third;
        configs[i].depth = i == 5 ? 8 : 16;
        configs[i].combine = false;
    }
    configs[7].mask_own_grant = false;
    struct Fourth {
        int depth;
        EntryFormat format;
        ReadyStyle ready;
        int cluster;
    };
    const std::vector<Fourth> fourth{
        {8, EntryFormat::ThreeWeights, ReadyStyle::PerBank, 1},
        {16, EntryFormat::ThreeWeights, ReadyStyle::PerBank, 1},
        {16, EntryFormat::OneField, ReadyStyle::PerBank, 1},
        {16, EntryFormat::ThreeWeights, ReadyStyle::LaneWide, 1},
        {8, EntryFormat::OneField, ReadyStyle::PerBank, 2},
        {16, EntryFormat::ThreeWeights, ReadyStyle::PerBank, 3}};
    auto fourth_config = [](const Fourth &chosen) {
        Config config;
        config.architecture = Architecture::Fourth;
        config.combine = false;
        config.depth = chosen.depth;
        config.format = chosen.format;
        config.ready = chosen.ready;
        config.cluster = chosen.cluster;
        return config;
    };
    for (const Fourth &chosen : fourth) configs.push_back(fourth_config(chosen));
    auto wanted = [&](const Config &config) {
        if (arguments.version) return int(config.architecture) + 1 == arguments.version;
        return !arguments.window ||
               (config.architecture == Architecture::Second && config.window == arguments.window);
    };
    int failures = 0, passes = 0;
    for (Config &config : configs) {
        if (!wanted(config)) continue;
        config.update_weight_max = (1 << arguments.weight_bits) - 1;
        config.fault = arguments.fault;
        VotePath vote_path(config);
        EdgeSource source(scene.edges, count, table, config.hash);
        vote_path.run(source);
        uint64_t mismatches = compare_with_model(vote_path, config.hash, scene.edges, count, table);
        const Stats &stats = vote_path.stats();
        bool pass = mismatches == 0 && stats.heavy_updates == 0 && stats.overflows == 0 &&
                    stats.margin_violations == 0 && stats.pairs == count * table.points.size();
        if (pass) ++passes;
        else ++failures;
        std::printf("%s, first %zu edges, %s: %s, pairs %llu, acceptance %.3f, overflows %llu, "
                    "mismatched cells %llu",
                    scene.name.c_str(), count, describe(config).c_str(), pass ? "pass" : "FAIL",
                    (unsigned long long)stats.pairs, stats.acceptance(),
                    (unsigned long long)stats.overflows, (unsigned long long)mismatches);
        if (config.architecture == Architecture::Fourth)
            std::printf(", max fill %d, margin violations %llu", stats.max_queue_fill,
                        (unsigned long long)stats.margin_violations);
        std::printf("\n");
    }

    struct Replay {
        Architecture architecture;
        int depth;
        int window;
        bool mask = true;
    };
    for (Replay chosen : {Replay{Architecture::First, 4, 2}, Replay{Architecture::First, 8, 2},
                          Replay{Architecture::First, 16, 2}, Replay{Architecture::Second, 4, 2},
                          Replay{Architecture::Second, 8, 2}, Replay{Architecture::Second, 16, 2},
                          Replay{Architecture::Second, 4, 1}, Replay{Architecture::Second, 16, 1},
                          Replay{Architecture::Third, 4, 2}, Replay{Architecture::Third, 8, 2},
                          Replay{Architecture::Third, 16, 2},
                          Replay{Architecture::Third, 16, 2, false}}) {
        Config config;
        config.architecture = chosen.architecture;
        config.combine = chosen.architecture == Architecture::First;
        config.depth = chosen.depth;
        config.window = chosen.window;
        config.mask_own_grant = chosen.mask;
        if (!wanted(config)) continue;
        config.update_weight_max = (1 << arguments.weight_bits) - 1;
        config.fault = arguments.fault;
        std::printf("vote cases, %s:\n", describe(config).c_str());
        failures += replay(case_files(arguments.cases), config, true, passes);
    }
    for (Fourth chosen : fourth) {
        Config config = fourth_config(chosen);
        if (!wanted(config)) continue;
        config.update_weight_max = (1 << arguments.weight_bits) - 1;
        config.fault = arguments.fault;
        std::printf("vote cases, %s:\n", describe(config).c_str());
        failures += replay(case_files(arguments.cases), config, true, passes);
    }
    std::printf("%d passed, %d failed\n", passes, failures);
    return failures ? 1 : 0;
}

}  // namespace

int main(int argc, char **argv) {
    try {
        Arguments arguments = parse(argc, argv);
        if (arguments.mode == "run") return run_study(arguments);
        if (arguments.mode == "check") return run_check(arguments);
        throw std::runtime_error("unknown mode " + arguments.mode);
    } catch (const std::exception &error) {
        std::cerr << "votestream: " << error.what() << '\n';
        return 2;
    }
}
