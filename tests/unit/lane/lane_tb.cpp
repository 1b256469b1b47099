#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vchest_lane.h"
#include "verilated.h"

// One stimulus line per cycle:
//   rst issue mode sel a b conj_a conj_b negate pre shift diag diag_load  (hex)
// Output: "cycle res res_exact" for every cycle with res_valid high, then "end cycles".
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

    auto lane = std::make_unique<Vchest_lane>(context.get());
    lane->clk = 0;
    lane->eval();

    char line[512];
    uint64_t cycle = 0;
    while (std::fgets(line, sizeof line, stimulus)) {
        unsigned rst, issue, mode, sel, conj_a, conj_b, negate, shift, diag, diag_load;
        uint64_t a, b, pre;
        int fields = std::sscanf(line, "%x %x %x %x %" SCNx64 " %" SCNx64 " %x %x %x %" SCNx64 " %x %x %x",
                                 &rst, &issue, &mode, &sel, &a, &b, &conj_a, &conj_b, &negate, &pre,
                                 &shift, &diag, &diag_load);
        if (fields != 13) {
            std::fprintf(stderr, "stimulus line %" PRIu64 " unreadable: %s", cycle, line);
            return 2;
        }
        lane->rst = rst;
        lane->issue = issue;
        lane->mode = mode;
        lane->acc_sel = sel;
        lane->a = a;
        lane->b = b;
        lane->conj_a = conj_a;
        lane->conj_b = conj_b;
        lane->negate = negate;
        lane->pre = pre;
        lane->pre_shift = shift;
        lane->pre_diag = diag;
        lane->diag_load = diag_load;
        lane->eval();
        lane->clk = 1;
        lane->eval();
        cycle++;
        if (lane->res_valid) {
            std::fprintf(output, "%" PRIu64 " %09" PRIx64 " %016" PRIx64 "\n", cycle,
                         static_cast<uint64_t>(lane->res), static_cast<uint64_t>(lane->res_exact));
        }
        lane->clk = 0;
        lane->eval();
    }
    std::fprintf(output, "end %" PRIu64 "\n", cycle);
    std::fclose(output);
    std::fclose(stimulus);
    lane->final();
    return 0;
}
