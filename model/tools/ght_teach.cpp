// Teach the part into an R-table
#include "ght/scene.hpp"
#include "options.hpp"

#include <iostream>

int main(int argc, char **argv) {
    try {
        ght::Options options(argc, argv, {"--out", "--part"}, {});
        ght::Part part = ght::load_part(options.text("--part", ght::default_part_path()));
        ght::RTable table = ght::teach(part, ght::FrameConfig());
        ght::write_rtable(options.text("--out"), table);
        std::cout << "points " << table.points.size() << '\n';
    } catch (const std::exception &error) {
        std::cerr << "ght_teach: " << error.what() << '\n';
        return 1;
    }
    return 0;
}
