#include <cinttypes>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <string>

#include "Vtrk_cand.h"
#include "verilated.h"

// hex string into 32-bit words, least significant word first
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
    auto dut = std::make_unique<Vtrk_cand>(context.get());
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s STIMULUS\n", argv[0]);
        return 2;
    }
    FILE* stimulus = std::fopen(argv[1], "r");
    if (!stimulus) {
        std::fprintf(stderr, "cannot open %s\n", argv[1]);
        return 2;
    }

    std::deque<uint32_t> ports[4];
    uint64_t cycle = 0;
    uint64_t end = 0;
    bool ready_seen = false;
    int errors = 0;
    char line[512];
    uint64_t next_cycle = 0;
    char kind[32];
    char arguments[400];
    bool pending = false;

    // a falling edge on rst_n, so the asynchronous reset takes effect before the first clock edge
    dut->clk = 0;
    dut->rst_n = 1;
    dut->eval();
    dut->rst_n = 0;
    dut->eval();

    while (true) {
        dut->scan_start = 0;
        dut->frame_start = 0;
        dut->confirm_write = 0;
        dut->readback_request = 0;

        // events of this cycle
        while (true) {
            if (!pending) {
                if (!std::fgets(line, sizeof line, stimulus)) break;
                arguments[0] = 0;
                if (std::sscanf(line, "%" SCNu64 " %31s %399[^\n]", &next_cycle, kind, arguments) < 2) continue;
                pending = true;
            }
            if (next_cycle != cycle) break;
            pending = false;
            if (!std::strcmp(kind, "rst")) {
                dut->rst_n = std::strtoul(arguments, nullptr, 16);
            } else if (!std::strcmp(kind, "info")) {
                set_wide(dut->round_info.data(), 7, arguments);
            } else if (!std::strcmp(kind, "thr")) {
                dut->peak_threshold = std::strtoul(arguments, nullptr, 16);
            } else if (!std::strcmp(kind, "hf")) {
                dut->half_frame = std::strtoul(arguments, nullptr, 16);
            } else if (!std::strcmp(kind, "peak")) {
                unsigned port;
                uint32_t word;
                std::sscanf(arguments, "%u %x", &port, &word);
                ports[port].push_back(word);
            } else if (!std::strcmp(kind, "scan")) {
                dut->scan_start = 1;
            } else if (!std::strcmp(kind, "frame")) {
                dut->frame_start = 1;
                dut->fill_half_frame = std::strtoul(arguments, nullptr, 16);
            } else if (!std::strcmp(kind, "confirm")) {
                unsigned address;
                unsigned key;
                std::sscanf(arguments, "%x %x", &address, &key);
                dut->confirm_write = 1;
                dut->confirm_address = address;
                dut->confirm_key = key;
            } else if (!std::strcmp(kind, "read")) {
                dut->readback_request = 1;
                dut->readback_address = std::strtoul(arguments, nullptr, 16);
            } else if (!std::strcmp(kind, "end")) {
                end = cycle;
            }
        }
        if (end) break;

        unsigned valid = 0;
        for (int port = 0; port < 4; port++) {
            if (!ports[port].empty()) {
                valid |= 1u << port;
                dut->peak_data[port] = ports[port].front();
            }
        }
        dut->peak_valid = valid;
        dut->eval();

        // outputs ahead of the edge
        unsigned ready = dut->peak_ready;
        if (!dut->rst_n && ready) {
            std::printf("ERROR %" PRIu64 " peak_ready in reset\n", cycle);
            errors++;
        }
        if (dut->rst_n && ready && !ready_seen) {
            ready_seen = true;
            std::printf("ready %" PRIu64 "\n", cycle);
        }
        if (ready & (ready - 1)) {
            std::printf("ERROR %" PRIu64 " peak_ready %x not one-hot\n", cycle, ready);
            errors++;
        }
        int taken = -1;
        for (int port = 0; port < 4; port++) {
            if ((valid & ready) >> port & 1) {
                taken = port;
                std::printf("accept %" PRIu64 " %d %08x\n", cycle, port, ports[port].front());
            }
        }
        if (dut->report_peak_valid) {
            std::printf("report %" PRIu64 " %d %d %08x\n", cycle, dut->report_peak_first, dut->report_peak_tag,
                        dut->report_peak_word);
        }
        if (dut->scan_done) {
            std::printf("scan %" PRIu64 " %d %02x %012" PRIx64 "\n", cycle, dut->cand_valid, dut->cand_address,
                        (uint64_t)dut->cand_entry);
        }
        if (dut->readback_valid) {
            std::printf("readback %" PRIu64 " %012" PRIx64 "\n", cycle, (uint64_t)dut->readback_data);
        }

        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        if (taken >= 0) ports[taken].pop_front();
        cycle++;
        if (context->gotFinish()) break;
    }
    std::fclose(stimulus);
    dut->final();
    std::printf("cycles %" PRIu64 "\n", cycle);
    return errors ? 1 : 0;
}
