// Random and directed test of the carry unit

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>

#include "Vrsu_carry_unit.h"
#include "verilated.h"

namespace {

constexpr int kRecordWords = 8;
constexpr int kReportLimit = 10;
constexpr uint64_t kProgressStep = 500000;

struct Record {
  uint32_t word[kRecordWords];
};

uint64_t element(uint32_t flags, uint32_t value) {
  return (static_cast<uint64_t>(flags & 3) << 32) | value;
}

unsigned format_of(const Record& record) { return record.word[0] & 3; }
unsigned function_of(const Record& record) { return (record.word[0] >> 8) & 7; }
bool pass_of(const Record& record) { return ((record.word[0] >> 16) & 1) != 0; }

bool slow_case(const Record& record) {
  return !pass_of(record) && format_of(record) == 2 && function_of(record) <= 2;
}

std::vector<Record> read_records(const char* path) {
  std::vector<Record> records;
  FILE* file = std::fopen(path, "rb");
  if (file == nullptr) {
    std::fprintf(stderr, "carry_harness: cannot open %s\n", path);
    std::exit(2);
  }
  Record record;
  while (std::fread(&record, sizeof(record), 1, file) == 1) records.push_back(record);
  std::fclose(file);
  return records;
}

void report(const char* path_name, int64_t index, const Record& record, uint64_t got) {
  std::printf("FAIL %s case %lld group %u format %u function %u pass %d left %09llx right %09llx expected %09llx got %09llx\n",
              path_name, static_cast<long long>(index), record.word[0] >> 24, format_of(record), function_of(record),
              pass_of(record), static_cast<unsigned long long>(element(record.word[1], record.word[2])),
              static_cast<unsigned long long>(element(record.word[3], record.word[4])),
              static_cast<unsigned long long>(element(record.word[5], record.word[6])),
              static_cast<unsigned long long>(got));
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: carry_harness VECTORS SEED [STALL_PERCENT]\n");
    return 2;
  }
  const std::vector<Record> records = read_records(argv[1]);
  const unsigned seed = static_cast<unsigned>(std::strtoul(argv[2], nullptr, 0));
  const int stall_percent = argc > 3 ? std::atoi(argv[3]) : 10;
  if (records.empty()) {
    std::fprintf(stderr, "carry_harness: no cases in %s\n", argv[1]);
    return 2;
  }

  VerilatedContext context;
  Vrsu_carry_unit dut(&context);
  std::mt19937_64 random(seed);
  std::uniform_int_distribution<int> percent(0, 99);

  // Model of the slow-path register: case index, -1 when empty
  int64_t slow_stage = -1;
  uint64_t next = 0;
  uint64_t fast_passed = 0;
  uint64_t slow_passed = 0;
  uint64_t failed = 0;
  uint64_t cycles = 0;
  uint64_t resets = 0;
  uint64_t next_progress = kProgressStep;

  dut.clk = 0;
  dut.rst = 1;
  dut.stall = 0;
  dut.clock_gate_force = 0;
  dut.scan_en = 0;
  dut.in_valid = 0;
  dut.in_pass = 0;
  dut.eval();
  for (int i = 0; i < 4; i++) {
    dut.clk = 1;
    dut.eval();
    dut.clk = 0;
    dut.eval();
  }

  std::printf("carry_harness: %zu cases, seed %u, stall %d%%\n", records.size(), seed, stall_percent);
  while (next < records.size()) {
    // Draw this cycle's reset, stall and bubble
    const bool reset = percent(random) == 0 && random() % 400 == 0;
    if (reset) resets++;
    const bool stall = percent(random) < stall_percent;
    const bool bubble = percent(random) < 10;
    const Record& record = records[next];
    dut.rst = reset;
    dut.stall = stall;
    dut.clock_gate_force = percent(random) < 5;
    dut.in_valid = !bubble;
    dut.in_format = format_of(record);
    dut.in_function = function_of(record);
    dut.in_pass = pass_of(record);
    dut.in_left = element(record.word[1], record.word[2]);
    dut.in_right = element(record.word[3], record.word[4]);
    dut.eval();

    // Check the one-cycle path before the edge; count a case once, when it is taken
    const bool taken = !reset && !stall && !bubble;
    if (!slow_case(record)) {
      const uint64_t expected = element(record.word[5], record.word[6]);
      if (dut.fast_result == expected) {
        if (taken) fast_passed++;
      } else {
        failed++;
        if (failed <= kReportLimit) report("fast", static_cast<int64_t>(next), record, dut.fast_result);
      }
    }

    // Clock edge
    dut.clk = 1;
    dut.eval();
    cycles++;
    if (reset) {
      slow_stage = -1;
    } else if (!stall) {
      slow_stage = (taken && slow_case(record)) ? static_cast<int64_t>(next) : -1;
    }
    if (taken) next++;

    // Check the two-cycle path after the edge
    const bool expect_valid = slow_stage >= 0;
    if (dut.slow_valid != expect_valid) {
      failed++;
      if (failed <= kReportLimit) {
        std::printf("FAIL cycle %llu slow_valid %d expected %d\n", static_cast<unsigned long long>(cycles),
                    dut.slow_valid, expect_valid);
      }
    } else if (expect_valid) {
      const Record& slow_record = records[slow_stage];
      const uint64_t expected = element(slow_record.word[5], slow_record.word[6]);
      if (dut.slow_result == expected) {
        if (!stall) slow_passed++;
      } else {
        failed++;
        if (failed <= kReportLimit) report("slow", slow_stage, slow_record, dut.slow_result);
      }
    }

    dut.clk = 0;
    dut.eval();
    if (fast_passed + slow_passed >= next_progress) {
      std::printf("carry_harness: %llu passed, %llu failed so far\n",
                  static_cast<unsigned long long>(fast_passed + slow_passed), static_cast<unsigned long long>(failed));
      std::fflush(stdout);
      next_progress += kProgressStep;
    }
  }

  std::printf("carry_harness: %llu cycles, %llu resets, %llu fast cases, %llu slow cases; every cycle is compared\n",
              static_cast<unsigned long long>(cycles), static_cast<unsigned long long>(resets),
              static_cast<unsigned long long>(fast_passed), static_cast<unsigned long long>(slow_passed));
  std::printf("%llu passed, %llu failed\n", static_cast<unsigned long long>(fast_passed + slow_passed),
              static_cast<unsigned long long>(failed));
  return failed == 0 ? 0 : 1;
}
