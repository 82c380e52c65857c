// Shaper unit harness

#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>

#include "Vtpcc_shaper.h"
#include "verilated.h"

static uint32_t field(const char *text, int width)
{
    char buffer[16];
    std::memcpy(buffer, text, width);
    buffer[width] = 0;
    return static_cast<uint32_t>(std::strtoul(buffer, nullptr, 16));
}

int main(int argc, char **argv)
{
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vtpcc_shaper>(context.get());

    if (argc < 3) {
        std::fprintf(stderr, "usage: harness STIMULUS OUTPUT\n");
        return 2;
    }
    FILE *input = std::fopen(argv[1], "r");
    FILE *output = std::fopen(argv[2], "w");
    if (!input || !output) {
        std::fprintf(stderr, "harness: cannot open files\n");
        return 2;
    }

    dut->clk = 0;
    dut->rst_n = 0;
    dut->eval();

    char line[256];
    long cycles = 0;
    while (std::fgets(line, sizeof line, input)) {
        // Load the constellation table: C followed by 96 hex digits, point 15 first
        if (line[0] == 'C') {
            for (int word = 0; word < 12; word++) {
                dut->cfg_const[11 - word] = field(line + 2 + 8 * word, 8);
            }
            continue;
        }

        // Apply one cycle of inputs, print the registers, then clock
        unsigned rst_n, slot_ph, enable, dll_en, kp, ki, smp_valid, sym, sym_ok;
        unsigned rd, rd_valid, rd_ok;
        unsigned long long weight;
        if (std::sscanf(line, "%x %x %x %x %x %x %x %x %x %x %x %x %llx", &rst_n, &slot_ph,
                        &enable, &dll_en, &kp, &ki, &smp_valid, &sym, &sym_ok, &rd, &rd_valid,
                        &rd_ok, &weight) != 13) {
            std::fprintf(stderr, "harness: bad line %ld\n", cycles);
            return 2;
        }
        dut->rst_n = rst_n;
        dut->slot_ph = slot_ph;
        dut->cfg_enable = enable;
        dut->cfg_dll_en = dll_en;
        dut->cfg_dll_kp = kp;
        dut->cfg_dll_ki = ki;
        dut->smp_valid = smp_valid;
        dut->win_sym = sym;
        dut->win_sym_ok = sym_ok;
        dut->nco_rd = rd;
        dut->nco_rd_valid = rd_valid;
        dut->nco_rd_ok = rd_ok;
        dut->rls_w_lin = weight;
        dut->eval();
        std::fprintf(output, "%x %07x %x %x %08x %x\n", dut->shp_sym_take, dut->shp_x,
                     dut->shp_x_valid, dut->shp_x_ok, dut->sts_dll_pos, dut->sts_dll_step);
        context->timeInc(1);
        dut->clk = 1;
        dut->eval();
        context->timeInc(1);
        dut->clk = 0;
        dut->eval();
        cycles++;
    }

    dut->final();
    std::fclose(input);
    std::fclose(output);
    std::printf("harness: %ld cycles\n", cycles);
    return 0;
}
