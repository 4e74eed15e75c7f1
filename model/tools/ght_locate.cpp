// Run one frame through the model and write the golden outputs
#include "ght/model.hpp"
#include "options.hpp"

#include <iostream>

int main(int argc, char **argv) {
    try {
        ght::Options options(argc, argv,
                             {"--image", "--table", "--voted", "--frame", "--encoder", "--trigger", "--slot",
                              "--flags", "--out", "--thresh-low", "--thresh-high", "--detect"},
                             {"--refine"});
        ght::Image image = ght::read_pgm(options.text("--image"));
        ght::RTable table = ght::read_rtable(options.text("--table"));

        ght::FrameConfig config;
        config.width = image.width;
        config.height = image.height;
        config.thresh_low = int(options.number("--thresh-low", config.thresh_low));
        config.thresh_high = int(options.number("--thresh-high", config.thresh_high));
        config.detect_threshold = int(options.number("--detect", config.detect_threshold));

        ght::FrameDescriptor descriptor;
        descriptor.frame_number = uint32_t(options.number("--frame", 0));
        descriptor.encoder = int32_t(options.number("--encoder", 0));
        descriptor.trigger = uint8_t(options.number("--trigger", 0));
        descriptor.slot = uint8_t(options.number("--slot", 0));
        descriptor.flags = uint16_t(options.number("--flags", 0));
        uint32_t voted = uint32_t(options.number("--voted", ght::kMaxEdges));

        ght::FrameResult result = ght::locate(image, table, config, descriptor, options.has("--refine"), voted);
        std::string prefix = options.text("--out");
        ght::write_edges(prefix + ".edges", result.frontend);
        ght::write_peaks(prefix + ".peaks", result.peaks);
        ght::write_poses(prefix + ".poses", result.poses);
        ght::write_packet(prefix + ".pkt", ght::result_payload(result.descriptor, result.poses));
        if (options.has("--refine")) std::cout << "refinement words " << result.stats.words() << '\n';
    } catch (const std::exception &error) {
        std::cerr << "ght_locate: " << error.what() << '\n';
        return 1;
    }
    return 0;
}
