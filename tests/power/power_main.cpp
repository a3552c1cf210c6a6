// ---------------------------------------------------------------------------
// power_main.cpp  Workload run writing one SAIF file per window
// ---------------------------------------------------------------------------

#include <cstdio>
#include <memory>
#include <string>

#include "Vpower_harness.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Indexed by the harness's window codes
static const char* const window_names[] = {"none", "sweep", "full", "partial", "idle"};

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vpower_harness>(context.get(), "power_harness");

    std::string folder = ".";
    const char* argument = context->commandArgsPlusMatch("saif_dir=");
    if (argument[0]) folder = std::string(argument).substr(std::string("+saif_dir=").size());

    // 8.333 ns in picoseconds, the high phase rounded down
    // Period in ps from +period_ps=, 8333 unless given; the high phase is rounded down
    uint64_t period = 8333;
    const char* period_argument = context->commandArgsPlusMatch("period_ps=");
    if (period_argument[0]) period = std::stoull(std::string(period_argument).substr(std::string("+period_ps=").size()));
    const uint64_t high = period / 2;
    const uint64_t low = period - high;

    std::unique_ptr<VerilatedSaifC> saif;
    unsigned open_window = 0;
    uint64_t window_start = 0;
    uint64_t window_edges = 0;
    uint64_t now = 0;

    top->clk = 0;
    top->eval();

    while (!top->finished && !top->failed && !context->gotFinish()) {
        // Low phase: the harness has set the window of the coming rising edge
        if (top->window != open_window) {
            if (saif) {
                saif->dump(now - window_start);
                saif->close();
                saif.reset();
                std::printf("POWER window %s closed after %llu edges at edge %u\n", window_names[open_window],
                            (unsigned long long)window_edges, top->edge_count);
            }
            open_window = top->window;
            if (open_window) {
                saif = std::make_unique<VerilatedSaifC>();
                top->trace(saif.get(), 99);
                saif->open((folder + "/" + window_names[open_window] + ".saif").c_str());
                window_start = now;
                window_edges = 0;
                std::printf("POWER window %s opened at edge %u\n", window_names[open_window], top->edge_count);
            }
        }

        top->clk = 1;
        top->eval();
        if (saif) {
            saif->dump(now - window_start);
            window_edges++;
        }
        now += high;
        context->time(now);

        top->clk = 0;
        top->eval();
        if (saif) saif->dump(now - window_start);
        now += low;
        context->time(now);
    }

    if (saif) {
        saif->dump(now - window_start);
        saif->close();
        std::printf("POWER window %s closed after %llu edges at the end\n", window_names[open_window],
                    (unsigned long long)window_edges);
    }
    top->final();
    std::printf("POWER run %s after %u edges, %u beats\n", top->failed ? "failed" : "finished", top->edge_count,
                top->beats);
    return top->failed ? 1 : 0;
}
