#include <cinttypes>
#include <cstdio>
#include <memory>

#include "Vpss_search.h"
#include "verilated.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vpss_search>(context.get());

    if (argc < 2) {
        std::fprintf(stderr, "usage: %s STIMULUS\n", argv[0]);
        return 2;
    }
    FILE* stimulus = std::fopen(argv[1], "r");
    if (!stimulus) {
        std::fprintf(stderr, "cannot open %s\n", argv[1]);
        return 2;
    }

    dut->clk = 0;
    dut->scan_en = 0;
    dut->test_mode = 0;
    dut->scan_in = 0;
    dut->eval();

    unsigned rst_n, bc_valid, bc_first, bc_last, bc_data, seed_valid, peak_ready;
    uint64_t seed_data;
    uint64_t cycle = 0;
    int errors = 0;
    while (std::fscanf(stimulus, "%x %x %x %x %x %x %" SCNx64 " %x", &rst_n, &bc_valid, &bc_first,
                       &bc_last, &bc_data, &seed_valid, &seed_data, &peak_ready) == 8) {
        dut->rst_n = rst_n;
        dut->bc_valid = bc_valid;
        dut->bc_first = bc_first;
        dut->bc_last = bc_last;
        dut->bc_data = bc_data;
        dut->seed_valid = seed_valid;
        dut->seed_data = seed_data;
        dut->peak_ready = peak_ready;
        dut->eval();

        // transfer at the coming rising edge
        if (!rst_n && dut->peak_valid) {
            std::printf("ERROR cycle %" PRIu64 ": peak_valid in reset\n", cycle);
            errors++;
        }
        if (rst_n && dut->peak_valid && peak_ready) {
            std::printf("PEAK %" PRIu64 " %08x\n", cycle, dut->peak_data);
        }

        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        cycle++;
    }
    std::fclose(stimulus);
    dut->final();
    std::printf("CYCLES %" PRIu64 "\n", cycle);
    return errors ? 1 : 0;
}
