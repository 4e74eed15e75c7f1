// One frame through the whole pipeline
#include "ght/model.hpp"

namespace ght {

FrameResult locate(const Image &image, const RTable &table, const FrameConfig &config,
                   const FrameDescriptor &descriptor, bool refine_poses, uint32_t voted_limit,
                   const RefineSettings &settings) {
    FrameResult result;
    result.descriptor = descriptor;
    result.frontend = canny(image, config);
    const FrontEnd &frontend = result.frontend;

    // voting
    bool bad_table = table.points.empty();
    uint32_t voted = bad_table ? 0 : std::min(voted_limit, frontend.found);
    Accumulator accumulator;
    vote(frontend.edges, voted, table, accumulator);
    result.peaks = peak_search(accumulator);

    // poses
    if (refine_poses) {
        result.poses = refine(result.peaks, frontend, table, config, settings, &result.stats);
    } else {
        result.poses = coarse_poses(result.peaks);
        for (Pose &pose : result.poses) pose.found = pose.valid && pose.score >= config.detect_threshold;
    }

    // descriptor and flags
    FrameDescriptor &d = result.descriptor;
    d.edges_found = frontend.found;
    d.edges_voted = voted;
    if (!bad_table && voted < frontend.found) d.flags |= 1u << 1;
    if (frontend.overflow) d.flags |= 1u << 2;
    if (bad_table) d.flags |= 1u << 5;
    if (!refine_poses) d.flags |= 1u << 7;
    for (const Pose &pose : result.poses)
        if (pose.found) d.flags |= 1u << 8;
    return result;
}

}  // namespace ght
