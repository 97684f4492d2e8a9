#include <cinttypes>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>

#include "Vtrk_loop.h"
#include "verilated.h"

struct Response {
    long delay;
    unsigned confirmed;
};

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vtrk_loop>(context.get());
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s STIMULUS\n", argv[0]);
        return 2;
    }
    FILE* stimulus = std::fopen(argv[1], "r");
    if (!stimulus) {
        std::fprintf(stderr, "cannot open %s\n", argv[1]);
        return 2;
    }

    // scripted answers of the confirmation pass, a negative delay drops the request
    std::deque<Response> responses;
    long answer_at = -1;
    unsigned answer_confirmed = 0;
    bool mark_before = false;
    uint64_t mark_cycle = 0;
    uint64_t cycle = 0;
    uint64_t next_cycle = 0;
    bool pending = false;
    bool finished = false;
    int errors = 0;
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
        dut->scan_done = 0;
        dut->frame_mark = 0;
        dut->sss_done = 0;
        dut->sss_confirmed = 0;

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
            } else if (!std::strcmp(kind, "cfg")) {
                unsigned ready, half_frame, ssb, k1, k2, dsp, rsp, dp, rp;
                std::sscanf(arguments, "%x %x %x %x %x %x %x %x %x", &ready, &half_frame, &ssb, &k1, &k2, &dsp, &rsp,
                            &dp, &rp);
                dut->config_ready = ready;
                dut->half_frame = half_frame;
                dut->ssb_period = ssb;
                dut->gain_phase = k1;
                dut->gain_rate = k2;
                dut->doppler_spacing = dsp;
                dut->rate_spacing = rsp;
                dut->predicted_doppler = dp;
                dut->predicted_rate = rp;
            } else if (!std::strcmp(kind, "scan")) {
                unsigned valid, address;
                uint64_t entry;
                std::sscanf(arguments, "%x %x %" SCNx64, &valid, &address, &entry);
                dut->scan_done = 1;
                dut->cand_valid = valid;
                dut->cand_address = address;
                dut->cand_entry = entry;
            } else if (!std::strcmp(kind, "resp")) {
                Response response;
                std::sscanf(arguments, "%ld %x", &response.delay, &response.confirmed);
                responses.push_back(response);
            } else if (!std::strcmp(kind, "mark")) {
                dut->frame_mark = 1;
                dut->frame_sequence = std::strtoul(arguments, nullptr, 16);
            } else if (!std::strcmp(kind, "end")) {
                finished = true;
            }
        }
        if (finished) break;

        if (answer_at >= 0 && (uint64_t)answer_at == cycle) {
            dut->sss_done = 1;
            dut->sss_confirmed = answer_confirmed;
            answer_at = -1;
            std::printf("answer %" PRIu64 " %u\n", cycle, answer_confirmed);
        }
        dut->eval();

        if (mark_before) {
            std::printf("force %" PRIu64 " %05x %06x %d\n", mark_cycle, dut->timing_in_force,
                        dut->frequency_in_force, dut->correction_mismatch);
            mark_before = false;
        } else if (dut->correction_mismatch) {
            std::printf("ERROR %" PRIu64 " correction_mismatch without a mark\n", cycle);
            errors++;
        }
        if (dut->frame_mark) {
            mark_before = true;
            mark_cycle = cycle;
        }
        if (dut->sss_request) {
            std::printf("request %" PRIu64 " %03x %06x %04x\n", cycle, dut->sss_offset, dut->sss_doppler,
                        dut->sss_rate);
            if (responses.empty()) {
                std::printf("ERROR %" PRIu64 " request without a scripted answer\n", cycle);
                errors++;
            } else {
                Response response = responses.front();
                responses.pop_front();
                if (response.delay >= 0) {
                    answer_at = cycle + 1 + response.delay;
                    answer_confirmed = response.confirmed;
                }
            }
        }
        if (dut->confirm_write) {
            std::printf("confirm %" PRIu64 " %02x %05x\n", cycle, dut->confirm_address, dut->confirm_key);
        }
        if (dut->corr_valid) {
            std::printf("corr %" PRIu64 " %012" PRIx64 "\n", cycle, (uint64_t)dut->corr_data);
        }
        if (!dut->rst_n && (dut->corr_valid || dut->locked || dut->correction_count || dut->corr_data)) {
            std::printf("ERROR %" PRIu64 " correction state in reset\n", cycle);
            errors++;
        }

        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        cycle++;
    }
    dut->eval();
    std::printf("final %" PRIu64 " %d %04x %012" PRIx64 "\n", cycle, dut->locked, dut->correction_count,
                (uint64_t)dut->last_correction);
    std::fclose(stimulus);
    dut->final();
    return errors ? 1 : 0;
}
