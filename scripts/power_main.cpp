// ---------------------------------------------------------------------------
// power_main.cpp : testbench driver with a windowed SAIF dump
// ---------------------------------------------------------------------------

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpower_bench.h"

// Value of +NAME=VALUE, or an empty string.
static std::string plus_argument(VerilatedContext* context, const std::string& name) {
    const std::string prefix = name + "=";
    const std::string match = context->commandArgsPlusMatch(prefix.c_str());
    if (match.size() <= prefix.size() + 1) return "";
    return match.substr(prefix.size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vpower_bench>(context.get());

    // Window in ps, turned into the simulator's time steps
    const std::string saif_path = plus_argument(context.get(), "power_saif");
    const std::string from_text = plus_argument(context.get(), "power_from_ps");
    const std::string to_text   = plus_argument(context.get(), "power_to_ps");
    const double steps_per_ps = std::pow(10.0, -12 - context->timeprecision());
    const uint64_t from = from_text.empty() ? 0 : std::llround(std::atof(from_text.c_str()) * steps_per_ps);
    const uint64_t to   = to_text.empty() ? UINT64_MAX : std::llround(std::atof(to_text.c_str()) * steps_per_ps);

    // The dump is told the time since the window opened, so that the SAIF
    // duration and the high times count from there.
    VerilatedSaifC saif;
    const bool tracing = !saif_path.empty();
    if (tracing) {
        bench->trace(&saif, 99);
        saif.open(saif_path.c_str());
    }
    bool closed = false;
    uint64_t first = 0;
    uint64_t last = 0;
    bool dumped = false;

    // Event loop
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (tracing && !closed && now >= from) {
            if (!dumped) first = now;
            saif.dump(now - from);
            dumped = true;
            last = now;
            if (now >= to) {
                saif.close();
                closed = true;
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    if (tracing && !closed) saif.close();
    if (tracing) {
        const double ps_per_step = 1.0 / steps_per_ps;
        std::printf("POWER WINDOW %s %.1f %.1f ps, %s\n", dumped ? "dumped" : "empty",
                    first * ps_per_step, last * ps_per_step, closed ? "closed at its end" : "closed at the finish");
    }
    return 0;
}
