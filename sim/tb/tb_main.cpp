// Simulation loop with a wall-clock limit
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include VTOP_HEADER

extern "C" int tb_summary(const char *reason);
extern "C" int tb_exit_code();
extern "C" double tb_wall_seconds();

int main(int argc, char **argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->fatalOnError(false);
    auto top = std::make_unique<VTOP>(context.get());

    double wall_limit = 900.0;
    const char *limit = context->commandArgsPlusMatch("wall_limit_s=");
    if (limit && std::strlen(limit) > 14) wall_limit = std::atof(limit + 14);

    long steps = 0;
    bool stalled = false;
    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) {
            stalled = true;
            break;
        }
        context->time(top->nextTimeSlot());
        if ((++steps & 0xFFFF) == 0 && tb_wall_seconds() > wall_limit) {
            char reason[96];
            std::snprintf(reason, sizeof reason, "wall-clock limit of %.0f s at %.3f ms",
                          wall_limit, context->time() / 1.0e9);
            tb_summary(reason);
            break;
        }
    }
    if (stalled) tb_summary("no more events");
    if (context->gotError()) tb_summary("simulation error");
    top->final();
#if VM_COVERAGE
    context->coveragep()->write(context->coveragep()->defaultFilename());
#endif
    std::printf("simulated %.3f ms in %.0f s\n", context->time() / 1.0e9, tb_wall_seconds());
    return tb_exit_code();
}
