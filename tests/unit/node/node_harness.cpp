// Random and directed test of the combining node

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>

#include "Vrsu_node.h"
#include "verilated.h"

namespace {

constexpr int kRecordWords = 8;
constexpr int kStages = 3;
constexpr int kReportLimit = 10;
constexpr uint64_t kProgressStep = 500000;

struct Record {
  uint32_t word[kRecordWords];
};

uint64_t element(uint32_t flags, uint32_t value) {
  return (static_cast<uint64_t>(flags & 3) << 32) | value;
}

std::vector<Record> read_records(const char* path) {
  std::vector<Record> records;
  FILE* file = std::fopen(path, "rb");
  if (file == nullptr) {
    std::fprintf(stderr, "node_harness: cannot open %s\n", path);
    std::exit(2);
  }
  Record record;
  while (std::fread(&record, sizeof(record), 1, file) == 1) records.push_back(record);
  std::fclose(file);
  return records;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: node_harness VECTORS SEED [STALL_PERCENT]\n");
    return 2;
  }
  const std::vector<Record> records = read_records(argv[1]);
  const unsigned seed = static_cast<unsigned>(std::strtoul(argv[2], nullptr, 0));
  const int stall_percent = argc > 3 ? std::atoi(argv[3]) : 10;
  if (records.empty()) {
    std::fprintf(stderr, "node_harness: no cases in %s\n", argv[1]);
    return 2;
  }

  VerilatedContext context;
  Vrsu_node dut(&context);
  std::mt19937_64 random(seed);
  std::uniform_int_distribution<int> percent(0, 99);

  // Pipeline model: case index per stage, -1 for a bubble
  int64_t stage[kStages] = {-1, -1, -1};
  uint64_t next = 0;
  uint64_t passed = 0;
  uint64_t failed = 0;
  uint64_t dropped = 0;
  uint64_t cycles = 0;
  uint64_t stalls = 0;
  uint64_t resets = 0;
  int reset_left = 0;
  uint64_t next_progress = kProgressStep;

  dut.clk = 0;
  dut.rst = 1;
  dut.stall = 0;
  dut.clock_gate_force = 0;
  dut.scan_en = 0;
  dut.in_valid = 0;
  dut.eval();
  for (int i = 0; i < 4; i++) {
    dut.clk = 1;
    dut.eval();
    dut.clk = 0;
    dut.eval();
  }

  std::printf("node_harness: %zu cases, seed %u, stall %d%%\n", records.size(), seed, stall_percent);
  while (next < records.size() || stage[0] >= 0 || stage[1] >= 0 || stage[2] >= 0) {
    // Draw this cycle's reset, stall and bubble
    if (reset_left == 0 && percent(random) == 0 && random() % 400 == 0) {
      reset_left = 1 + static_cast<int>(random() % 3);
      resets++;
    }
    const bool reset = reset_left > 0;
    if (reset) reset_left--;
    const bool stall = percent(random) < stall_percent;
    const bool bubble = percent(random) < 10;
    const bool present = next < records.size() && !bubble;
    dut.rst = reset;
    dut.stall = stall;
    dut.clock_gate_force = percent(random) < 5;
    dut.in_valid = present;

    // Present the case, or noise while it cannot be taken
    if (present && !stall) {
      const Record& record = records[next];
      dut.in_format = record.word[0] & 3;
      dut.in_function = (record.word[0] >> 8) & 7;
      dut.in_left = element(record.word[1], record.word[2]);
      dut.in_right = element(record.word[3], record.word[4]);
    } else {
      dut.in_format = random() % 3;
      dut.in_function = random() % 6;
      dut.in_left = random() & 0x3FFFFFFFFull;
      dut.in_right = random() & 0x3FFFFFFFFull;
    }
    dut.eval();

    // Clock edge
    dut.clk = 1;
    dut.eval();
    cycles++;
    if (reset) {
      // Present again the cases that the reset dropped before they reached the output
      for (int i = 0; i < kStages - 1; i++) {
        if (stage[i] >= 0 && static_cast<uint64_t>(stage[i]) < next) next = static_cast<uint64_t>(stage[i]);
        if (stage[i] >= 0) dropped++;
      }
      for (int64_t& slot : stage) slot = -1;
    } else if (!stall) {
      stage[2] = stage[1];
      stage[1] = stage[0];
      stage[0] = present ? static_cast<int64_t>(next) : -1;
      if (present) next++;
    } else {
      stalls++;
    }

    // Compare the output register with the model
    const bool expect_valid = stage[2] >= 0;
    bool good = dut.out_valid == expect_valid;
    uint64_t expected = 0;
    if (good && expect_valid) {
      const Record& record = records[stage[2]];
      expected = element(record.word[5], record.word[6]);
      good = dut.out_result == expected;
    }
    // Count a case once, on the cycle it reaches the output
    if (good && expect_valid && !stall && !reset) passed++;
    if (!good) {
      failed++;
      if (failed <= kReportLimit) {
        if (expect_valid) {
          const Record& record = records[stage[2]];
          std::printf("FAIL case %lld group %u format %u function %u left %09llx right %09llx expected %09llx got valid %d %09llx\n",
                      static_cast<long long>(stage[2]), record.word[0] >> 24, record.word[0] & 3,
                      (record.word[0] >> 8) & 7, static_cast<unsigned long long>(element(record.word[1], record.word[2])),
                      static_cast<unsigned long long>(element(record.word[3], record.word[4])),
                      static_cast<unsigned long long>(expected), dut.out_valid,
                      static_cast<unsigned long long>(dut.out_result));
        } else {
          std::printf("FAIL cycle %llu out_valid %d with no case in flight\n",
                      static_cast<unsigned long long>(cycles), dut.out_valid);
        }
      }
    }

    dut.clk = 0;
    dut.eval();
    if (passed >= next_progress) {
      std::printf("node_harness: %llu passed, %llu failed so far\n", static_cast<unsigned long long>(passed),
                  static_cast<unsigned long long>(failed));
      std::fflush(stdout);
      next_progress += kProgressStep;
    }
  }

  std::printf("node_harness: %llu cycles, %llu stalled, %llu resets, %llu cases dropped by reset and presented again\n",
              static_cast<unsigned long long>(cycles), static_cast<unsigned long long>(stalls),
              static_cast<unsigned long long>(resets), static_cast<unsigned long long>(dropped));
  std::printf("node_harness: a held output is compared again in every stalled cycle\n");
  std::printf("%llu passed, %llu failed\n", static_cast<unsigned long long>(passed),
              static_cast<unsigned long long>(failed));
  return failed == 0 ? 0 : 1;
}
