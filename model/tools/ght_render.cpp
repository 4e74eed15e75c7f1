// Render one scene from its seed
#include "ght/scene.hpp"
#include "options.hpp"

#include <iostream>

int main(int argc, char **argv) {
    try {
        ght::Options options(argc, argv, {"--seed", "--width", "--height", "--out", "--truth", "--part"},
                             {"--empty"});
        ght::Part part = ght::load_part(options.text("--part", ght::default_part_path()));
        uint64_t seed = std::stoull(options.text("--seed"), nullptr, 0);
        ght::Scene scene = ght::render_scene(seed, part, int(options.number("--width", ght::kWidth)),
                                             int(options.number("--height", ght::kHeight)),
                                             options.has("--empty"));
        ght::write_pgm(options.text("--out"), scene.image);
        ght::write_truth(options.text("--truth"), scene.truth);
    } catch (const std::exception &error) {
        std::cerr << "ght_render: " << error.what() << '\n';
        return 1;
    }
    return 0;
}
