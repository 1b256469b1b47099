#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vchest_rsqrt.h"
#include "verilated.h"

// Stimulus lines "cycle rst start d" (cycle decimal, the rest hex), in rising
// cycle order. A listed cycle takes its values; any other cycle has rst and
// start low and keeps the last d. The last line is "end cycles".
// Output: "cycle r" for every cycle with done high, then "end cycles".
int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->commandArgs(argc, argv);
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s STIMULUS OUTPUT\n", argv[0]);
        return 2;
    }
    FILE* stimulus = std::fopen(argv[1], "r");
    FILE* output = std::fopen(argv[2], "w");
    if (!stimulus || !output) {
        std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }

    auto unit = std::make_unique<Vchest_rsqrt>(context.get());
    unit->clk = 0;
    unit->eval();

    char line[256];
    uint64_t cycle = 0;
    unsigned d = 0;
    bool ended = false;
    auto step = [&](unsigned rst, unsigned start) {
        unit->rst = rst;
        unit->start = start;
        unit->d = d;
        unit->eval();
        unit->clk = 1;
        unit->eval();
        cycle++;
        if (unit->done) {
            std::fprintf(output, "%" PRIu64 " %05x\n", cycle, static_cast<unsigned>(unit->r));
        }
        unit->clk = 0;
        unit->eval();
    };
    while (!ended && std::fgets(line, sizeof line, stimulus)) {
        uint64_t at;
        unsigned rst = 0;
        unsigned start = 0;
        unsigned next_d = 0;
        if (std::sscanf(line, "end %" SCNu64, &at) == 1) {
            ended = true;
        } else if (std::sscanf(line, "%" SCNu64 " %x %x %x", &at, &rst, &start, &next_d) != 4) {
            std::fprintf(stderr, "stimulus line unreadable: %s", line);
            return 2;
        }
        if (at < cycle) {
            std::fprintf(stderr, "stimulus out of order at cycle %" PRIu64 "\n", at);
            return 2;
        }
        while (cycle < at) {
            step(0, 0);
        }
        if (!ended) {
            d = next_d;
            step(rst, start);
        }
    }
    if (!ended) {
        std::fprintf(stderr, "stimulus has no end line\n");
        return 2;
    }
    std::fprintf(output, "end %" PRIu64 "\n", cycle);
    std::fclose(output);
    std::fclose(stimulus);
    unit->final();
    return 0;
}
