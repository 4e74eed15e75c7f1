// Accuracy run over the fixed seed lists
#include "ght/scene.hpp"
#include "options.hpp"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <iostream>
#include <sstream>
#include <thread>

namespace {

struct Outcome {
    uint64_t seed = 0;
    bool present = false;
    bool reported = false;   // some pose found
    bool located = false;    // best found pose within tolerance
    bool peak_near = false;  // some peak within a cell of the truth
    double density = 0;
    double occluded = 0;
    int best_score = 0;
    int found_score = -1;  // score of the best found pose
    uint32_t words = 0;
    double dx = 0, dy = 0, drot = 0, dscale = 0;
    double drift = 0, turn = 0, stretch = 0;  // best pose against its own peak
};

std::vector<int> parse_list(const std::string &text) {
    std::vector<int> values;
    std::stringstream in(text);
    std::string item;
    while (std::getline(in, item, ',')) values.push_back(std::stoi(item));
    return values;
}

double mean(const std::vector<double> &v) {
    double sum = 0;
    for (double x : v) sum += x;
    return v.empty() ? 0 : sum / v.size();
}

double deviation(const std::vector<double> &v) {
    double m = mean(v), sum = 0;
    for (double x : v) sum += (x - m) * (x - m);
    return v.size() < 2 ? 0 : std::sqrt(sum / (v.size() - 1));
}

}  // namespace

int main(int argc, char **argv) {
    try {
        ght::Options options(argc, argv,
                             {"--scenes", "--threads", "--detect", "--windows", "--tolerance", "--candidates",
                              "--part", "--seeds"},
                             {"--list", "--sweep"});
        ght::Part part = ght::load_part(options.text("--part", ght::default_part_path()));
        std::string seed_dir = options.text("--seeds", ght::default_scene_dir());
        size_t scenes = size_t(options.number("--scenes", 1000));
        unsigned threads = unsigned(options.number("--threads", std::max(1u, std::thread::hardware_concurrency())));

        ght::FrameConfig config;
        config.detect_threshold = int(options.number("--detect", 130));
        ght::RefineSettings settings;
        if (options.has("--windows")) settings.windows = parse_list(options.text("--windows"));
        if (options.has("--tolerance")) settings.angle_tolerance = parse_list(options.text("--tolerance"));
        if (options.has("--candidates")) settings.candidates = parse_list(options.text("--candidates"));
        ght::RTable table = ght::teach(part, config);
        int detect = config.detect_threshold;
        if (options.has("--sweep")) config.detect_threshold = 0;

        // job list: part scenes, then empty scenes
        std::vector<Outcome> outcomes;
        for (bool present : {true, false}) {
            std::vector<uint64_t> seeds = ght::read_seeds(seed_dir + (present ? "/part.seeds" : "/empty.seeds"));
            for (size_t i = 0; i < seeds.size() && i < scenes; ++i) {
                Outcome o;
                o.seed = seeds[i];
                o.present = present;
                outcomes.push_back(o);
            }
        }

        std::atomic<size_t> next{0};
        auto worker = [&]() {
            for (size_t i = next++; i < outcomes.size(); i = next++) {
                Outcome &o = outcomes[i];
                ght::Scene scene = ght::render_scene(o.seed, part, ght::kWidth, ght::kHeight, !o.present);
                ght::FrameResult result = ght::locate(scene.image, table, config, ght::FrameDescriptor(), true,
                                                      ght::kMaxEdges, settings);
                o.density = double(result.frontend.found) / (ght::kWidth * ght::kHeight);
                o.occluded = scene.occluded;
                o.words = result.stats.words();
                const ght::Pose *best = nullptr;
                for (const ght::Pose &pose : result.poses)
                    if (pose.found && (!best || pose.score > best->score)) best = &pose;
                for (const ght::Pose &pose : result.poses) o.best_score = std::max<int>(o.best_score, pose.score);
                o.reported = best != nullptr;
                if (best) o.found_score = best->score;
                const ght::Pose *top = nullptr;
                for (const ght::Pose &pose : result.poses)
                    if (pose.valid && (!top || pose.score > top->score)) top = &pose;
                if (top) {
                    o.drift = std::hypot(top->x / 256.0 - (10 * top->peak.xc + 5), top->y / 256.0 - (10 * top->peak.yc + 5));
                    double turn = std::fmod(std::abs(top->rotation / 128.0 - (20 * top->peak.rb + 10)), 480.0);
                    o.turn = std::min(turn, 480 - turn) * 0.75;
                    o.stretch = top->scale / 16384.0 - ght::kScaleK[top->peak.scale] / 16384.0;
                }
                if (!o.present) continue;

                const ght::Truth &t = scene.truth;
                for (const ght::Peak &peak : result.peaks) {
                    double rot = std::fmod(std::abs((20 * peak.rb + 10) * 0.75 - t.rotation_deg), 360.0);
                    if (peak.valid && std::abs(10 * peak.xc + 5 - t.x) <= 10 && std::abs(10 * peak.yc + 5 - t.y) <= 10 &&
                        std::min(rot, 360 - rot) <= 15)
                        o.peak_near = true;
                }
                if (!best) continue;
                o.dx = best->x / 256.0 - t.x;
                o.dy = best->y / 256.0 - t.y;
                double rot = std::fmod(std::abs(best->rotation / 128.0 * 0.75 - t.rotation_deg), 360.0);
                o.drot = std::min(rot, 360 - rot);
                o.dscale = best->scale / 16384.0 - t.scale;
                o.located = std::hypot(o.dx, o.dy) <= 1.0 && o.drot <= 1.0 && std::abs(o.dscale) <= 0.01;
            }
        };
        std::vector<std::thread> pool;
        for (unsigned i = 0; i < threads; ++i) pool.emplace_back(worker);
        for (std::thread &t : pool) t.join();

        // located and false rates over a range of thresholds, from the same runs
        if (options.has("--sweep")) {
            std::printf("threshold located%% false%%\n");
            for (int threshold = 60; threshold <= 260; threshold += 10) {
                size_t hits = 0, alarms = 0, parts = 0, empties = 0;
                for (const Outcome &o : outcomes) {
                    bool reported = o.found_score >= threshold;
                    if (o.present) {
                        ++parts;
                        hits += reported && o.located;
                    } else {
                        ++empties;
                        alarms += reported;
                    }
                }
                std::printf("%d %.1f %.1f\n", threshold, 100.0 * hits / std::max<size_t>(parts, 1),
                            100.0 * alarms / std::max<size_t>(empties, 1));
            }
            config.detect_threshold = detect;
            for (Outcome &o : outcomes) {
                o.reported = o.found_score >= detect;
                o.located = o.located && o.reported;
            }
        }

        // summary
        size_t part_count = 0, empty_count = 0, located = 0, false_reports = 0, missed = 0, peak_near = 0;
        std::vector<double> density, part_density, empty_density, occlusion, words, part_scores, empty_scores, position, rotation, scale;
        uint32_t worst_words = 0;
        for (const Outcome &o : outcomes) {
            density.push_back(o.density);
            (o.present ? part_density : empty_density).push_back(o.density);
            words.push_back(o.words);
            worst_words = std::max(worst_words, o.words);
            if (o.present) {
                ++part_count;
                occlusion.push_back(o.occluded);
                located += o.located;
                missed += !o.reported;
                peak_near += o.peak_near;
                part_scores.push_back(o.best_score);
                if (o.reported) {
                    position.push_back(std::hypot(o.dx, o.dy));
                    rotation.push_back(o.drot);
                    scale.push_back(std::abs(o.dscale));
                }
            } else {
                ++empty_count;
                false_reports += o.reported;
                empty_scores.push_back(o.best_score);
            }
        }
        if (options.has("--list"))
            for (const Outcome &o : outcomes)
                if ((o.present && !o.located) || (!o.present && o.reported))
                    std::printf("%s seed %llu: reported %d peak_near %d score %d dpos %.2f drot %.2f dscale %.4f "
                                "density %.3f occluded %.2f drift %.1f turn %.1f stretch %.3f\n",
                                o.present ? "part" : "empty", (unsigned long long)o.seed, o.reported, o.peak_near,
                                o.best_score, std::hypot(o.dx, o.dy), o.drot, o.dscale, o.density, o.occluded, o.drift, o.turn,
                                o.stretch);
        std::sort(position.begin(), position.end());
        std::sort(rotation.begin(), rotation.end());
        std::sort(scale.begin(), scale.end());
        std::sort(empty_scores.begin(), empty_scores.end());
        auto percentile = [](const std::vector<double> &v, double p) {
            return v.empty() ? 0.0 : v[std::min(v.size() - 1, size_t(p * v.size()))];
        };

        double located_rate = part_count ? double(located) / part_count : 0;
        double false_rate = empty_count ? double(false_reports) / empty_count : 0;
        std::printf("settings: detect %d windows", config.detect_threshold);
        for (int w : settings.windows) std::printf(" %d", w);
        std::printf(" tolerance");
        for (int t : settings.angle_tolerance) std::printf(" %d", t);
        std::printf(" candidates");
        for (int c : settings.candidates) std::printf(" %d", c);
        std::printf(" points %zu\n", table.points.size());
        std::printf("part scenes %zu: located %zu (%.1f%%), not reported %zu, true peak among four %zu\n", part_count,
                    located, 100 * located_rate, missed, peak_near);
        std::printf("error of reported poses (median, 95th, 99th): position %.3f %.3f %.3f px, rotation %.3f %.3f "
                    "%.3f deg, scale %.4f %.4f %.4f\n",
                    percentile(position, 0.5), percentile(position, 0.95), percentile(position, 0.99),
                    percentile(rotation, 0.5), percentile(rotation, 0.95), percentile(rotation, 0.99),
                    percentile(scale, 0.5), percentile(scale, 0.95), percentile(scale, 0.99));
        std::printf("empty scenes %zu: reported %zu (%.1f%%), best score median %.0f, 99th %.0f, max %.0f\n",
                    empty_count, false_reports, 100 * false_rate, percentile(empty_scores, 0.5),
                    percentile(empty_scores, 0.99), empty_scores.empty() ? 0.0 : empty_scores.back());
        std::printf("part scene best score median %.0f, min %.0f\n", percentile(part_scores, 0.5),
                    part_scores.empty() ? 0.0 : *std::min_element(part_scores.begin(), part_scores.end()));
        std::printf("edge density: mean %.2f%%, sd %.2f%%, min %.2f%%, max %.2f%%\n", 100 * mean(density),
                    100 * deviation(density), 100 * *std::min_element(density.begin(), density.end()),
                    100 * *std::max_element(density.begin(), density.end()));
        std::printf("edge density of part scenes: mean %.2f%%, sd %.2f%%; of empty scenes: mean %.2f%%, sd %.2f%%\n",
                    100 * mean(part_density), 100 * deviation(part_density), 100 * mean(empty_density),
                    100 * deviation(empty_density));
        if (!occlusion.empty())
            std::printf("contour occluded in part scenes: mean %.1f%%, min %.1f%%, max %.1f%%\n",
                        100 * mean(occlusion), 100 * *std::min_element(occlusion.begin(), occlusion.end()),
                        100 * *std::max_element(occlusion.begin(), occlusion.end()));
        std::printf("refinement words for four peaks: mean %.0f, max %u (budget 28000)\n", mean(words), worst_words);
        bool pass = located_rate >= 0.97 && false_rate <= 0.01 && worst_words <= 28000;
        std::printf("accuracy: %s\n", pass ? "PASS" : "FAIL");
        return pass ? 0 : 2;
    } catch (const std::exception &error) {
        std::cerr << "ght_accuracy: " << error.what() << '\n';
        return 1;
    }
}
