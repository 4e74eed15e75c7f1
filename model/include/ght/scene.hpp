// Scene renderer and teach tool
#pragma once

#include "ght/model.hpp"

#include <cstdint>
#include <string>
#include <vector>

namespace ght {

struct Point2 {
    double x = 0;
    double y = 0;
};

// Flat part: solid polygons minus holes, in px at scale 1.0 around the reference point
struct Part {
    struct Shape {
        bool hole = false;
        bool circle = false;
        Point2 centre;
        double radius = 0;
        std::vector<Point2> vertices;
    };
    std::vector<Shape> shapes;

    bool inside(double x, double y) const;
    double extent() const;  // largest distance of the outline from the reference point
    std::vector<Point2> contour(double spacing) const;  // visible boundary, evenly spaced
    std::vector<Point2> outline(double spacing) const;  // every shape's boundary
};

Part load_part(const std::string &path);
std::string default_part_path();

struct Truth {
    bool present = false;
    double x = 0;             // reference point, px, pixel centres on integers
    double y = 0;
    double rotation_deg = 0;  // from +x towards +y
    double scale = 1;
};

struct Scene {
    Image image;
    Truth truth;
    double occluded = 0;  // fraction of the contour under clutter
};

Scene render_scene(uint64_t seed, const Part &part, int width, int height, bool empty);

// Part alone on a flat background, no noise
Image render_part(const Part &part, int width, int height, const Truth &pose, int background,
                  int foreground);

// Teaching position and the table it gives
constexpr double kTeachX = 320;
constexpr double kTeachY = 240;
RTable teach(const Part &part, const FrameConfig &config);

void write_truth(const std::string &path, const Truth &truth);
Truth read_truth(const std::string &path);

// Seed lists of the accuracy run
std::vector<uint64_t> read_seeds(const std::string &path);
std::string default_scene_dir();

}  // namespace ght
