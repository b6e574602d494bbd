#include <cstdio>
#include <memory>
#include <string>

#include "Vpower_top.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string path = context->commandArgsPlusMatch("saif=");
    if (path.size() <= 6) {
        std::fprintf(stderr, "missing +saif=FILE\n");
        return 1;
    }
    const std::unique_ptr<Vpower_top> top{new Vpower_top{context.get()}};

    // the nets of the netlist sit three levels down, in power_top.tb.dut
    VerilatedSaifC saif;
    top->trace(&saif, 3);

    // the writer counts a toggle for every bit that is high when it opens, so a second file,
    // opened and closed at the same instant, records those bits for the report to subtract
    VerilatedSaifC start_saif;
    top->trace(&start_saif, 3);

    bool done = false;
    uint64_t start = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (!saif.isOpen() && !done && top->window) {
            saif.open(path.substr(6).c_str());
            start = context->time();
            start_saif.open((path.substr(6) + ".start").c_str());
            start_saif.dump(context->time());
            start_saif.close();
        }
        if (saif.isOpen()) {
            saif.dump(context->time());
            if (!top->window) {
                saif.close();
                done = true;
                std::printf("SAIF window %llu to %llu\n", static_cast<unsigned long long>(start),
                            static_cast<unsigned long long>(context->time()));
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (saif.isOpen()) saif.close();
    return 0;
}
