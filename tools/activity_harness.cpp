#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

// The check writes the bench top and the instance name in place of @TOP@ and @DUT@
#include "V@TOP@.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static const char* plusarg(int argc, char** argv, const char* name) {
  size_t length = strlen(name);
  for (int i = 1; i < argc; i++) {
    if (argv[i][0] == '+' && strncmp(argv[i] + 1, name, length) == 0 && argv[i][1 + length] == '=') {
      return argv[i] + 2 + length;
    }
  }
  return nullptr;
}

static uint64_t ticks(const char* text, uint64_t per_ns, uint64_t otherwise) {
  return text ? strtoull(text, nullptr, 10) * per_ns : otherwise;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  VerilatedSaifC saif;
  auto top = std::make_unique<V@TOP@>(context.get(), "TOP");

  uint64_t per_ns = 1;
  for (int exponent = context->timeprecision(); exponent < -9; exponent++) {
    per_ns *= 10;
  }
  const char* path = plusarg(argc, argv, "activity_file");
  uint64_t from = ticks(plusarg(argc, argv, "activity_from_ns"), per_ns, 0);
  uint64_t to = ticks(plusarg(argc, argv, "activity_to_ns"), per_ns, UINT64_MAX);
  uint64_t stop = ticks(plusarg(argc, argv, "stop_ns"), per_ns, UINT64_MAX);
  printf("HARNESS TICKS_PER_NS %llu\n", (unsigned long long)per_ns);

  // The writer takes every net as low before its first dump, so a net that is high when the window
  // opens gains one toggle. A second file of that first dump alone names those nets.
  std::string start_path = path ? std::string(path) + ".start" : std::string();
  if (path) {
    top->trace(&saif, 99);
    saif.dumpvars(1, "TOP.@TOP@.@DUT@");
  }

  enum { BEFORE, OPEN, CLOSED } state = BEFORE;
  while (!context->gotFinish()) {
    top->eval();
    uint64_t now = context->time();
    if (path && state == BEFORE && now >= from) {
      saif.open(start_path.c_str());
      saif.dump(now);
      saif.close();
      saif.open(path);
      saif.dump(now);
      state = OPEN;
      printf("HARNESS OPEN %llu\n", (unsigned long long)now);
    } else if (state == OPEN) {
      saif.dump(now);
      if (now >= to) {
        saif.close();
        state = CLOSED;
        printf("HARNESS CLOSE %llu\n", (unsigned long long)now);
      }
    }
    if (now >= stop) {
      printf("HARNESS STOP %llu\n", (unsigned long long)now);
      break;
    }
    if (!top->eventsPending()) {
      break;
    }
    context->time(top->nextTimeSlot());
  }

  if (state == OPEN) {
    saif.close();
    printf("HARNESS CLOSE %llu at the end of the run\n", (unsigned long long)context->time());
  }
  top->final();
  printf("HARNESS END %llu\n", (unsigned long long)context->time());
  fflush(stdout);
  return 0;
}
