#include <cinttypes>
#include <cstdio>
#include <cstring>
#include <memory>

#include "Vtrk_sss.h"
#include "verilated.h"

static void set_wide(uint32_t* words, int count, const char* hex) {
    std::memset(words, 0, sizeof(uint32_t) * count);
    int length = std::strlen(hex);
    for (int digit = 0; digit < length; digit++) {
        char c = hex[length - 1 - digit];
        uint32_t value = (c >= 'a') ? c - 'a' + 10 : (c >= 'A') ? c - 'A' + 10 : c - '0';
        if (digit / 8 < count) words[digit / 8] |= value << (4 * (digit % 8));
    }
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vtrk_sss>(context.get());
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s STIMULUS\n", argv[0]);
        return 2;
    }
    FILE* stimulus = std::fopen(argv[1], "r");
    if (!stimulus) {
        std::fprintf(stderr, "cannot open %s\n", argv[1]);
        return 2;
    }

    uint64_t cycle = 0;
    uint64_t next_cycle = 0;
    bool pending = false;
    bool finished = false;
    char line[512];
    char kind[32];
    char arguments[400];

    // a falling edge on rst_n, so the asynchronous reset takes effect before the first clock edge
    dut->clk = 0;
    dut->rst_n = 1;
    dut->eval();
    dut->rst_n = 0;
    dut->eval();

    while (!finished) {
        dut->sss_valid = 0;
        dut->sss_first = 0;

        while (true) {
            if (!pending) {
                if (!std::fgets(line, sizeof line, stimulus)) {
                    finished = true;
                    break;
                }
                arguments[0] = 0;
                if (std::sscanf(line, "%" SCNu64 " %31s %399[^\n]", &next_cycle, kind, arguments) < 2) continue;
                pending = true;
            }
            if (next_cycle != cycle) break;
            pending = false;
            if (!std::strcmp(kind, "rst")) {
                dut->rst_n = std::strtoul(arguments, nullptr, 16);
            } else if (!std::strcmp(kind, "seed")) {
                unsigned doppler, rate;
                std::sscanf(arguments, "%x %x", &doppler, &rate);
                dut->seed_doppler = doppler;
                dut->seed_rate = rate;
            } else if (!std::strcmp(kind, "ref")) {
                set_wide(dut->sss_reference.data(), 8, arguments);
            } else if (!std::strcmp(kind, "thr")) {
                dut->sss_threshold = std::strtoul(arguments, nullptr, 16);
            } else if (!std::strcmp(kind, "sample")) {
                unsigned first, data;
                std::sscanf(arguments, "%x %x", &first, &data);
                dut->sss_valid = 1;
                dut->sss_first = first;
                dut->sss_data = data;
            } else if (!std::strcmp(kind, "end")) {
                finished = true;
            }
        }
        if (finished) break;
        dut->eval();

        if (dut->sss_done) {
            std::printf("done %" PRIu64 " %d %05x\n", cycle, dut->sss_confirmed, dut->sss_sum);
        }

        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        cycle++;
    }
    std::fclose(stimulus);
    dut->final();
    std::printf("cycles %" PRIu64 "\n", cycle);
    return 0;
}
