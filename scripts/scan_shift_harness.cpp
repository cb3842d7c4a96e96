// Scan shift harness

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <vector>

#include "verilated.h"

struct ChainSpec {
    const char* name;
    int in_bit;
    int out_bit;
    int length;
    int inverted;
};

#include "chains.h"

static int plusarg(int argc, char** argv, const char* name, int fallback) {
    size_t size = strlen(name);
    for (int i = 1; i < argc; i++) {
        if (argv[i][0] == '+' && strncmp(argv[i] + 1, name, size) == 0 && argv[i][size + 1] == '=') {
            return atoi(argv[i] + size + 2);
        }
    }
    return fallback;
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const int pattern_length = plusarg(argc, argv, "pattern", 64);
    const int seed = plusarg(argc, argv, "seed", 1);
    const int chain_count = sizeof(chain_specs) / sizeof(chain_specs[0]);

    // Build each chain's pattern: 0011 0101, then random bits
    const int prefix[8] = {0, 0, 1, 1, 0, 1, 0, 1};
    std::mt19937 random(seed);
    std::vector<std::vector<int>> patterns(chain_count);
    int longest = 0;
    for (int c = 0; c < chain_count; c++) {
        for (int t = 0; t < pattern_length; t++) {
            patterns[c].push_back(t < 8 ? prefix[t] : int(random() & 1));
        }
        if (chain_specs[c].length > longest) longest = chain_specs[c].length;
    }

    // Shift with scan_en high, sampling the outputs before every edge
    Vdut* dut = new Vdut;
    const int cycles = longest + pattern_length + 1;
    std::vector<uint64_t> outputs(cycles);
    hold_inputs(dut);
    dut->scan_en = 1;
    set_clocks(dut, 0);
    dut->eval();
    printf("scan shift: %d cycles, scan_en high\n", cycles);
    fflush(stdout);
    for (int k = 0; k < cycles; k++) {
        uint64_t bits = 0;
        for (int c = 0; c < chain_count; c++) {
            int bit = k < pattern_length ? patterns[c][k] : int(random() & 1);
            bits |= uint64_t(bit) << chain_specs[c].in_bit;
        }
        set_scan_in(dut, bits);
        dut->eval();
        outputs[k] = get_scan_out(dut);
        set_clocks(dut, 1);
        dut->eval();
        set_clocks(dut, 0);
        dut->eval();
    }
    dut->final();
    delete dut;

    // Compare each output with its pattern, exactly one chain length later
    int failed = 0;
    for (int c = 0; c < chain_count; c++) {
        const ChainSpec& chain = chain_specs[c];
        auto seen = [&](int delay, int invert) {
            for (int t = 0; t < pattern_length; t++) {
                int bit = int(outputs[t + delay] >> chain.out_bit & 1);
                if (bit != (patterns[c][t] ^ invert)) return t;
            }
            return -1;
        };
        int mismatch = seen(chain.length, chain.inverted);
        if (mismatch < 0) {
            printf("scan shift: PASS %s: %d-bit pattern after exactly %d cycles%s\n", chain.name, pattern_length,
                   chain.length, chain.inverted ? ", inverted" : "");
            continue;
        }
        failed++;
        printf("scan shift: FAIL %s: bit %d of the pattern differs %d cycles later\n", chain.name, mismatch,
               chain.length);
        for (int delay = 0; delay + pattern_length <= cycles; delay++) {
            for (int invert = 0; invert < 2; invert++) {
                if (seen(delay, invert) < 0) {
                    printf("scan shift: the pattern%s is seen after %d cycles in place of %d\n",
                           invert ? ", inverted," : "", delay, chain.length);
                }
            }
        }
    }
    printf("scan shift: %s, %d of %d chains\n", failed ? "FAIL" : "PASS", chain_count - failed, chain_count);
    return failed ? 1 : 0;
}
