// Synthetic scenes: part, clutter, occlusion and sensor noise
#include "ght/scene.hpp"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <functional>
#include <memory>
#include <sstream>
#include <stdexcept>

namespace ght {

namespace {

constexpr double kPi = 3.14159265358979323846;

// xoshiro256** seeded through splitmix64
class Random {
public:
    explicit Random(uint64_t seed) {
        for (uint64_t &word : state_) {
            seed += 0x9E3779B97F4A7C15ull;
            uint64_t z = seed;
            z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
            z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
            word = z ^ (z >> 31);
        }
    }

    uint64_t next() {
        uint64_t result = rotl(state_[1] * 5, 7) * 9;
        uint64_t t = state_[1] << 17;
        state_[2] ^= state_[0];
        state_[3] ^= state_[1];
        state_[1] ^= state_[2];
        state_[0] ^= state_[3];
        state_[2] ^= t;
        state_[3] = rotl(state_[3], 45);
        return result;
    }

    double uniform() { return double(next() >> 11) * 0x1.0p-53; }
    double uniform(double low, double high) { return low + (high - low) * uniform(); }
    int integer(int low, int high) { return low + int(uniform() * (high - low + 1)); }
    bool chance(double p) { return uniform() < p; }

    double gaussian() {
        double u1 = uniform(), u2 = uniform();
        return std::sqrt(-2.0 * std::log(1.0 - u1)) * std::cos(2 * kPi * u2);
    }

private:
    static uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }
    uint64_t state_[4];
};

bool in_polygon(const std::vector<Point2> &vertices, double x, double y) {
    bool inside = false;
    for (size_t i = 0, j = vertices.size() - 1; i < vertices.size(); j = i++) {
        const Point2 &a = vertices[i], &b = vertices[j];
        if ((a.y > y) != (b.y > y) && x < (b.x - a.x) * (y - a.y) / (b.y - a.y) + a.x) inside = !inside;
    }
    return inside;
}

// Floating-point canvas with anti-aliased shapes
struct Canvas {
    int width, height;
    std::vector<double> value;

    Canvas(int w, int h, double fill) : width(w), height(h), value(size_t(w) * h, fill) {}

    // Blend shade over the pixels that `inside` covers, with n x n samples a pixel
    void draw(double x0, double y0, double x1, double y1, int n,
              const std::function<bool(double, double)> &inside,
              const std::function<double(double, double)> &shade) {
        int xa = std::max(0, int(std::floor(x0)) - 1), xb = std::min(width - 1, int(std::ceil(x1)) + 1);
        int ya = std::max(0, int(std::floor(y0)) - 1), yb = std::min(height - 1, int(std::ceil(y1)) + 1);
        for (int y = ya; y <= yb; ++y)
            for (int x = xa; x <= xb; ++x) {
                int hits = 0;
                for (int j = 0; j < n; ++j)
                    for (int i = 0; i < n; ++i)
                        hits += inside(x - 0.5 + (i + 0.5) / n, y - 0.5 + (j + 0.5) / n);
                if (!hits) continue;
                double alpha = double(hits) / (n * n);
                double &pixel = value[size_t(y) * width + x];
                pixel = (1 - alpha) * pixel + alpha * shade(x, y);
            }
    }
};

// Smooth random texture: bilinear value noise on a coarse grid
struct Texture {
    double cell;
    int columns;
    std::vector<double> grid;

    Texture(Random &random, double cell_size, double amplitude, int w, int h)
        : cell(cell_size), columns(int(w / cell_size) + 3) {
        int rows = int(h / cell_size) + 3;
        grid.resize(size_t(columns) * rows);
        for (double &g : grid) g = random.uniform(-amplitude, amplitude);
    }

    double at(double x, double y) const {
        double gx = std::max(0.0, x / cell), gy = std::max(0.0, y / cell);
        int ix = int(gx), iy = int(gy);
        double fx = gx - ix, fy = gy - iy;
        auto g = [&](int i, int j) { return grid[size_t(j) * columns + i]; };
        return (1 - fy) * ((1 - fx) * g(ix, iy) + fx * g(ix + 1, iy)) +
               fy * ((1 - fx) * g(ix, iy + 1) + fx * g(ix + 1, iy + 1));
    }
};

// Placed part: image point to part coordinates
struct Placement {
    double x, y, cosine, sine, scale;

    Placement(const Truth &truth)
        : x(truth.x), y(truth.y), cosine(std::cos(truth.rotation_deg * kPi / 180)),
          sine(std::sin(truth.rotation_deg * kPi / 180)), scale(truth.scale) {}

    Point2 to_part(double ix, double iy) const {
        double dx = ix - x, dy = iy - y;
        return {(cosine * dx + sine * dy) / scale, (-sine * dx + cosine * dy) / scale};
    }

    Point2 to_image(const Point2 &p) const {
        return {x + scale * (cosine * p.x - sine * p.y), y + scale * (sine * p.x + cosine * p.y)};
    }
};

void draw_part(Canvas &canvas, const Part &part, const Truth &truth,
               const std::function<double(double, double)> &shade) {
    Placement placement(truth);
    double reach = part.extent() * truth.scale + 2;
    canvas.draw(truth.x - reach, truth.y - reach, truth.x + reach, truth.y + reach, 8,
                [&](double x, double y) {
                    Point2 p = placement.to_part(x, y);
                    return part.inside(p.x, p.y);
                },
                shade);
}

Image quantize(const Canvas &canvas) {
    Image image;
    image.width = canvas.width;
    image.height = canvas.height;
    image.pixels.resize(canvas.value.size());
    for (size_t i = 0; i < canvas.value.size(); ++i)
        image.pixels[i] = uint16_t(std::clamp(std::lround(canvas.value[i]), 0L, 1023L));
    return image;
}

// One clutter object somewhere in the frame, or around a given point
void draw_clutter(Canvas &canvas, Random &random, const Point2 *around, double size_limit) {
    const int w = canvas.width, h = canvas.height;
    double level = random.chance(0.1) ? random.uniform(600, 950) : random.uniform(60, 560);
    std::function<double(double, double)> shade = [level](double, double) { return level; };
    if (random.chance(0.45)) {
        auto texture = std::make_shared<Texture>(random, random.uniform(2.5, 7), random.uniform(90, 220), w, h);
        shade = [level, texture](double x, double y) { return level + texture->at(x, y); };
    }

    int kind = random.integer(0, 5);
    double cx = around ? around->x : random.uniform(0, w), cy = around ? around->y : random.uniform(0, h);
    double size = std::min(size_limit, random.uniform(10, 90));
    switch (kind) {
    case 0: {  // axis-aligned bar
        bool horizontal = random.chance(0.5);
        double length = around ? 2 * size : random.uniform(60, 400), thickness = random.uniform(4, 28);
        double hw = horizontal ? length / 2 : thickness / 2, hh = horizontal ? thickness / 2 : length / 2;
        canvas.draw(cx - hw, cy - hh, cx + hw, cy + hh, 4,
                    [=](double x, double y) { return std::abs(x - cx) < hw && std::abs(y - cy) < hh; }, shade);
        break;
    }
    case 1: {  // thin line, often axis-aligned
        double angle = random.chance(0.5) ? random.integer(0, 3) * kPi / 2 : random.uniform(0, kPi);
        double length = around ? 2 * size : random.uniform(60, 500), thickness = random.uniform(1.2, 4);
        double c = std::cos(angle), s = std::sin(angle), reach = length / 2 + thickness;
        canvas.draw(cx - reach, cy - reach, cx + reach, cy + reach, 4,
                    [=](double x, double y) {
                        double along = (x - cx) * c + (y - cy) * s, across = -(x - cx) * s + (y - cy) * c;
                        return std::abs(along) < length / 2 && std::abs(across) < thickness / 2;
                    },
                    shade);
        break;
    }
    case 2: {  // disk
        double r = size / 2 + 4;
        canvas.draw(cx - r, cy - r, cx + r, cy + r, 4,
                    [=](double x, double y) { return (x - cx) * (x - cx) + (y - cy) * (y - cy) < r * r; }, shade);
        break;
    }
    case 3: {  // rotated rectangle
        double angle = random.uniform(0, kPi), c = std::cos(angle), s = std::sin(angle);
        double hw = size / 2 + 3, hh = random.uniform(0.3, 1.0) * hw, reach = hw + hh;
        canvas.draw(cx - reach, cy - reach, cx + reach, cy + reach, 4,
                    [=](double x, double y) {
                        double along = (x - cx) * c + (y - cy) * s, across = -(x - cx) * s + (y - cy) * c;
                        return std::abs(along) < hw && std::abs(across) < hh;
                    },
                    shade);
        break;
    }
    case 4: {  // triangle
        std::vector<Point2> corners;
        for (int i = 0; i < 3; ++i) {
            double angle = random.uniform(0, 2 * kPi), r = random.uniform(0.4, 1.0) * (size / 2 + 6);
            corners.push_back({cx + r * std::cos(angle), cy + r * std::sin(angle)});
        }
        double reach = size / 2 + 6;
        canvas.draw(cx - reach, cy - reach, cx + reach, cy + reach, 4,
                    [corners](double x, double y) { return in_polygon(corners, x, y); }, shade);
        break;
    }
    default: {  // textured patch, the main source of edge density
        auto texture = std::make_shared<Texture>(random, random.uniform(2.5, 6), random.uniform(120, 260), w, h);
        double hw = around ? size / 2 + 3 : random.uniform(30, 110), hh = around ? hw : random.uniform(30, 110);
        canvas.draw(cx - hw, cy - hh, cx + hw, cy + hh, 4,
                    [=](double x, double y) { return std::abs(x - cx) < hw && std::abs(y - cy) < hh; },
                    [level, texture](double x, double y) { return level + texture->at(x, y); });
        break;
    }
    }
}

}  // namespace

bool Part::inside(double x, double y) const {
    bool solid = false;
    for (const Shape &shape : shapes) {
        bool in = shape.circle ? (x - shape.centre.x) * (x - shape.centre.x) +
                                         (y - shape.centre.y) * (y - shape.centre.y) <
                                     shape.radius * shape.radius
                               : in_polygon(shape.vertices, x, y);
        if (!in) continue;
        if (shape.hole) return false;
        solid = true;
    }
    return solid;
}

double Part::extent() const {
    double reach = 0;
    for (const Shape &shape : shapes) {
        if (shape.circle)
            reach = std::max(reach, std::hypot(shape.centre.x, shape.centre.y) + shape.radius);
        for (const Point2 &v : shape.vertices) reach = std::max(reach, std::hypot(v.x, v.y));
    }
    return reach;
}

std::vector<Point2> Part::contour(double spacing) const {
    std::vector<Point2> boundary = outline(spacing);
    std::vector<Point2> samples;
    for (const Point2 &p : boundary) {
        bool in = inside(p.x - 0.5, p.y - 0.5);
        if (inside(p.x + 0.5, p.y - 0.5) != in || inside(p.x - 0.5, p.y + 0.5) != in ||
            inside(p.x + 0.5, p.y + 0.5) != in)
            samples.push_back(p);
    }
    return samples;
}

std::vector<Point2> Part::outline(double spacing) const {
    std::vector<Point2> samples;
    for (const Shape &shape : shapes) {
        if (shape.circle) {
            int count = std::max(8, int(std::lround(2 * kPi * shape.radius / spacing)));
            for (int i = 0; i < count; ++i) {
                double angle = 2 * kPi * i / count;
                samples.push_back({shape.centre.x + shape.radius * std::cos(angle),
                                   shape.centre.y + shape.radius * std::sin(angle)});
            }
            continue;
        }
        double carry = 0;
        for (size_t i = 0; i < shape.vertices.size(); ++i) {
            const Point2 &a = shape.vertices[i], &b = shape.vertices[(i + 1) % shape.vertices.size()];
            double length = std::hypot(b.x - a.x, b.y - a.y);
            double t = carry;
            for (; t < length; t += spacing)
                samples.push_back({a.x + (b.x - a.x) * t / length, a.y + (b.y - a.y) * t / length});
            carry = t - length;
        }
    }
    return samples;
}

Part load_part(const std::string &path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot read " + path);
    Part part;
    std::string line;
    while (std::getline(in, line)) {
        std::istringstream words(line);
        std::string role, kind;
        if (!(words >> role) || role[0] == '#') continue;
        if ((role != "solid" && role != "hole") || !(words >> kind))
            throw std::runtime_error(path + ": bad line: " + line);
        Part::Shape shape;
        shape.hole = role == "hole";
        if (kind == "circle") {
            shape.circle = true;
            if (!(words >> shape.centre.x >> shape.centre.y >> shape.radius))
                throw std::runtime_error(path + ": bad circle: " + line);
        } else if (kind == "polygon") {
            Point2 p;
            while (words >> p.x >> p.y) shape.vertices.push_back(p);
            if (shape.vertices.size() < 3) throw std::runtime_error(path + ": bad polygon: " + line);
        } else {
            throw std::runtime_error(path + ": unknown shape " + kind);
        }
        part.shapes.push_back(shape);
    }
    if (part.shapes.empty()) throw std::runtime_error(path + ": no shapes");
    return part;
}

std::string default_part_path() { return GHT_PART_FILE; }
std::string default_scene_dir() { return GHT_SCENE_DIR; }

Image render_part(const Part &part, int width, int height, const Truth &pose, int background,
                  int foreground) {
    Canvas canvas(width, height, background);
    draw_part(canvas, part, pose, [foreground](double, double) { return foreground; });
    return quantize(canvas);
}

Scene render_scene(uint64_t seed, const Part &part, int width, int height, bool empty) {
    if (width < 16 || height < 16 || width % 4 || width > kWidth || height > kHeight)
        throw std::runtime_error("frame must be 16..640 x 16..480 with the width a multiple of 4");
    Random random(seed);
    Scene scene;

    // background with a slow illumination slope
    double base = random.uniform(160, 380), slope_x = random.uniform(-0.15, 0.15), slope_y = random.uniform(-0.15, 0.15);
    Canvas canvas(width, height, 0);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x)
            canvas.value[size_t(y) * width + x] = base + slope_x * (x - width / 2) + slope_y * (y - height / 2);

    // clutter under the part, scaled to the frame area
    double area = double(width) * height / (kWidth * kHeight);
    int objects = int(std::lround(random.uniform(62, 78) * area));
    for (int i = 0; i < objects; ++i) draw_clutter(canvas, random, nullptr, 1e9);

    if (!empty) {
        // pose, keeping the rotated outline inside the frame where it fits
        Truth &truth = scene.truth;
        truth.present = true;
        truth.rotation_deg = random.uniform(0, 360);
        truth.scale = random.uniform(0.9, 1.1);
        Placement turn({true, 0, 0, truth.rotation_deg, truth.scale});
        double left = 0, right = 0, top = 0, bottom = 0;
        for (const Point2 &p : part.contour(1.0)) {
            Point2 q = turn.to_image(p);
            left = std::min(left, q.x);
            right = std::max(right, q.x);
            top = std::min(top, q.y);
            bottom = std::max(bottom, q.y);
        }
        const double margin = 6;
        double x_low = margin - left, x_high = width - 1 - margin - right;
        double y_low = margin - top, y_high = height - 1 - margin - bottom;
        truth.x = x_low < x_high ? random.uniform(x_low, x_high) : (width - 1) / 2.0;
        truth.y = y_low < y_high ? random.uniform(y_low, y_high) : (height - 1) / 2.0;

        // machined surface with soft shading
        double level = random.uniform(720, 900), tilt = random.uniform(-0.3, 0.3);
        auto grain = std::make_shared<Texture>(random, 9.0, 12.0, width, height);
        draw_part(canvas, part, truth, [=](double x, double y) {
            return level + tilt * (x - truth.x) + grain->at(x, y);
        });

        // occlusion of a fifth of the contour by clutter drawn over it
        Placement placement(truth);
        std::vector<Point2> rim;
        for (const Point2 &p : part.contour(1.0)) rim.push_back(placement.to_image(p));
        std::vector<bool> covered(rim.size(), false);
        size_t hidden = 0;
        for (int attempt = 0; attempt < 40 && hidden < rim.size() / 5; ++attempt) {
            std::vector<size_t> open;
            for (size_t i = 0; i < rim.size(); ++i)
                if (!covered[i]) open.push_back(i);
            Point2 centre = rim[open[size_t(random.uniform() * open.size())]];
            double remaining = double(rim.size() / 5 - hidden);
            double size = std::max(8.0, std::min(random.uniform(14, 60), remaining));
            Canvas before = canvas;
            draw_clutter(canvas, random, &centre, size);
            for (size_t i = 0; i < rim.size(); ++i) {
                int px = int(std::lround(rim[i].x)), py = int(std::lround(rim[i].y));
                if (covered[i] || px < 0 || py < 0 || px >= width || py >= height) continue;
                size_t index = size_t(py) * width + px;
                if (std::abs(canvas.value[index] - before.value[index]) > 1e-9) {
                    covered[i] = true;
                    ++hidden;
                }
            }
        }
        scene.occluded = double(hidden) / rim.size();
    }

    // sensor noise
    double sigma = random.uniform(4, 10);
    for (double &v : canvas.value) v += sigma * random.gaussian();
    scene.image = quantize(canvas);
    return scene;
}

RTable teach(const Part &part, const FrameConfig &config) {
    Truth pose{true, kTeachX, kTeachY, 0, 1};
    Image image = render_part(part, kWidth, kHeight, pose, 300, 800);
    FrontEnd frontend = canny(image, config);

    // even spread along the contour, nearest unused edge to every sample
    std::vector<Point2> samples;
    double perimeter = part.contour(0.05).size() * 0.05;
    samples = part.contour(perimeter / kMaxPoints);
    std::vector<bool> used(frontend.edge_map.size(), false);
    RTable table;
    for (const Point2 &sample : samples) {
        if (table.points.size() == size_t(kMaxPoints)) break;
        double sx = kTeachX + sample.x, sy = kTeachY + sample.y;
        int best = -1;
        double best_distance = 2.25 * 2.25;
        for (int y = int(sy) - 3; y <= int(sy) + 3; ++y)
            for (int x = int(sx) - 3; x <= int(sx) + 3; ++x) {
                size_t index = size_t(y) * kWidth + x;
                if (frontend.edge_map[index] == 0x1FF || used[index]) continue;
                double distance = (x - sx) * (x - sx) + (y - sy) * (y - sy);
                if (distance < best_distance) {
                    best_distance = distance;
                    best = int(index);
                }
            }
        if (best < 0) continue;
        used[size_t(best)] = true;
        int x = best % kWidth, y = best / kWidth;
        table.points.push_back({frontend.edge_map[size_t(best)], int16_t(std::lround(8 * (kTeachX - x))),
                                int16_t(std::lround(8 * (kTeachY - y)))});
    }
    std::sort(table.points.begin(), table.points.end(), [](const TablePoint &a, const TablePoint &b) {
        if (a.angle != b.angle) return a.angle < b.angle;
        return a.dx != b.dx ? a.dx < b.dx : a.dy < b.dy;
    });
    return table;
}

void write_truth(const std::string &path, const Truth &truth) {
    std::ofstream out(path);
    if (!out) throw std::runtime_error("cannot write " + path);
    char line[160];
    std::snprintf(line, sizeof line, "%d %.4f %.4f %.4f %.6f\n", truth.present ? 1 : 0, truth.x, truth.y,
                  truth.rotation_deg, truth.scale);
    out << line;
}

Truth read_truth(const std::string &path) {
    std::ifstream in(path);
    Truth truth;
    int present;
    if (!(in >> present >> truth.x >> truth.y >> truth.rotation_deg >> truth.scale))
        throw std::runtime_error("cannot read truth from " + path);
    truth.present = present != 0;
    return truth;
}

std::vector<uint64_t> read_seeds(const std::string &path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot read " + path);
    std::vector<uint64_t> seeds;
    std::string word;
    while (in >> word) {
        if (word[0] == '#') {
            std::getline(in, word);
            continue;
        }
        seeds.push_back(std::stoull(word, nullptr, 0));
    }
    return seeds;
}

}  // namespace ght
