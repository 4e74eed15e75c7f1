// Scenes and their vote streams for the cycle model
#pragma once

#include "vote_path.hpp"

#include "ght/model.hpp"
#include "ght/scene.hpp"

#include <cstdint>
#include <string>
#include <vector>

namespace study {

enum class SceneKind { Part, Empty, Bars };

const char *kind_name(SceneKind kind);

struct SceneEdges {
    std::string name;
    std::vector<ght::Edge> edges;
    double density = 0;  // edges per pixel
};

// Model scene from its seed, with bright bars drawn over the empty scene for Bars
SceneEdges make_scene(SceneKind kind, uint64_t seed, const ght::Part &part);

// Edges go to free lanes in list order, and a lane walks its edge against every point
class EdgeSource : public Source {
public:
    EdgeSource(const std::vector<ght::Edge> &edges, size_t count, const ght::RTable &table,
               Hash hash);
    bool next(int lane, Offer &offer) override;

private:
    const std::vector<ght::Edge> &edges_;
    size_t count_;
    const ght::RTable &table_;
    Hash hash_;
    size_t cursor_ = 0;
    std::array<size_t, kLanes> edge_{};
    std::array<size_t, kLanes> point_{};
    std::array<bool, kLanes> holding_{};
};

// Number of cells where the cycle model differs from ght::vote over the same edges
uint64_t compare_with_model(const VotePath &path, Hash hash, const std::vector<ght::Edge> &edges,
                            size_t count, const ght::RTable &table);

}  // namespace study
