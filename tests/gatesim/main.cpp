// Simulation main with an activity window

#include <verilated.h>
#include <verilated_saif_c.h>

#include <cmath>
#include <cstdio>
#include <memory>
#include <string>

#include "Vsim.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vsim> top{new Vsim{context.get(), "TOP"}};

    // Read the window
    const std::string saif_file = plusarg(context.get(), "saif");
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    uint64_t start = 0;
    uint64_t end = 0;
    if (!saif_file.empty()) {
        const std::string start_text = plusarg(context.get(), "saif_start_ns");
        const std::string end_text = plusarg(context.get(), "saif_end_ns");
        if (start_text.empty() || end_text.empty()) {
            std::fprintf(stderr, "gatesim: +saif needs +saif_start_ns and +saif_end_ns\n");
            return 2;
        }
        start = static_cast<uint64_t>(std::stod(start_text) * ticks_per_ns + 0.5);
        end = static_cast<uint64_t>(std::stod(end_text) * ticks_per_ns + 0.5);
        if (end <= start) {
            std::fprintf(stderr, "gatesim: empty activity window\n");
            return 2;
        }
    }

    // Simulate, tracing from the first time slot at or after the start.
    // The trace counts a toggle for every bit that is 1 when it opens, so a second trace closed at once
    // records exactly those bits, to be subtracted from the window's counts.
    VerilatedSaifC window;
    VerilatedSaifC first;
    bool open = false;
    bool done = saif_file.empty();
    uint64_t opened_at = 0;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!done && !open && now >= start) {
            if (now >= end) break;
            std::printf("gatesim: activity window opens at %.3f ns\n", now / ticks_per_ns);
            top->trace(&first, 99);
            first.open((saif_file + ".first").c_str());
            first.dump(static_cast<uint64_t>(0));
            first.close();
            top->trace(&window, 99);
            window.open(saif_file.c_str());
            open = true;
            opened_at = now;
        }
        if (open && !done) window.dump(now - opened_at);
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (open && !done && next > end) {
            window.dump(end - opened_at);
            window.close();
            done = true;
            std::printf("gatesim: activity window closes at %.3f ns\n", end / ticks_per_ns);
        }
        context->time(next);
    }
    top->final();
    if (!done) {
        std::fprintf(stderr, "gatesim: the run ended before its activity window closed\n");
        return 3;
    }
    return 0;
}
