// ============================================================================
// ebp_dequant_lane_tb.cpp : dequantize unit test, every element and scale
// ============================================================================

#include "Vebp_dequant_lane.h"
#include "verilated.h"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>

static const int LATENCY = 2;

// ----------------------------------------------------------------------------
// Reference
// ----------------------------------------------------------------------------

static float as_float(uint32_t bits) { float f; std::memcpy(&f, &bits, 4); return f; }
static uint32_t as_bits(float f) { uint32_t u; std::memcpy(&u, &f, 4); return u; }

static bool is_nan(uint32_t x) { return ((x >> 23) & 0xFF) == 0xFF && (x & 0x7FFFFF) != 0; }

// Widening binary16 to binary32 is exact, subnormals included.
static float half_to_float(uint16_t h)
{
  uint32_t sign     = h >> 15;
  uint32_t exponent = (h >> 10) & 0x1F;
  uint32_t fraction = h & 0x3FF;
  if (exponent == 0x1F)
    return as_float((sign << 31) | 0x7F800000u | (fraction << 13));
  float magnitude = (exponent == 0) ? std::ldexp((float)fraction, -24)
                                    : std::ldexp((float)(fraction | 0x400), (int)exponent - 25);
  return sign ? -magnitude : magnitude;
}

static uint32_t reference(uint8_t element, uint16_t scale)
{
  volatile float fe = (float)(int8_t)element;
  volatile float fs = half_to_float(scale);
  volatile float fp = fe * fs;
  return as_bits(fp);
}

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------

struct Vector { uint8_t element; uint16_t scale; bool check; };

struct Bench {
  Vebp_dequant_lane *dut;
  std::deque<Vector> pending;
  uint64_t passed = 0, failed = 0;

  explicit Bench(VerilatedContext *context) : dut(new Vebp_dequant_lane(context)) {
    dut->clk = 0;
    dut->eval();
  }

  void tick() {
    dut->clk = 1; dut->eval();
    dut->clk = 0; dut->eval();
  }

  void check(const Vector &v) {
    if (!v.check) return;
    uint32_t expect = reference(v.element, v.scale);
    uint32_t got    = dut->product;
    bool ok = (got == expect) || (is_nan(got) && is_nan(expect));
    if (ok) { passed++; return; }
    if (failed++ < 20)
      std::printf("FAIL element=%02x scale=%04x product=%08x expected=%08x\n",
                  v.element, v.scale, got, expect);
  }

  // Vectors are issued back to back, so every result is checked in exactly
  // the second cycle after its operands.
  void issue(const Vector &v) {
    dut->element = v.element; dut->scale = v.scale;
    pending.push_back(v);
    tick();
    if ((int)pending.size() == LATENCY) { check(pending.front()); pending.pop_front(); }
  }

  void drain() {
    for (int i = 1; i < LATENCY; i++) issue({0, 0, false});
  }
};

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------

int main(int argc, char **argv)
{
  VerilatedContext context;
  context.commandArgs(argc, argv);
  Bench bench(&context);

  // Every element against every scale, which covers every exponent, the
  // subnormals, both zeros, both infinities and every NaN
  for (uint32_t scale = 0; scale < 0x10000; scale++)
    for (uint32_t element = 0; element < 0x100; element++)
      bench.issue({(uint8_t)element, (uint16_t)scale, true});

  bench.drain();
  bench.dut->final();

  std::printf("ebp_dequant_lane: %llu passed, %llu failed\n",
              (unsigned long long)bench.passed, (unsigned long long)bench.failed);
  delete bench.dut;
  return bench.failed ? 1 : 0;
}
