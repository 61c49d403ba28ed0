// ============================================================================
// ebp_fp32_add_tb.cpp : adder unit test against host float
// ============================================================================

#include "Vebp_fp32_add.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <vector>

static const int LATENCY = 3;

// ----------------------------------------------------------------------------
// Reference
// ----------------------------------------------------------------------------

static float as_float(uint32_t bits) { float f; std::memcpy(&f, &bits, 4); return f; }
static uint32_t as_bits(float f) { uint32_t u; std::memcpy(&u, &f, 4); return u; }

static bool is_nan(uint32_t x) { return ((x >> 23) & 0xFF) == 0xFF && (x & 0x7FFFFF) != 0; }

// Subnormal inputs are read as zero and subnormal sums are flushed to zero,
// both keeping their sign, as the RTL does.
static uint32_t flush(uint32_t x) { return ((x >> 23) & 0xFF) == 0 ? (x & 0x80000000u) : x; }

static uint32_t reference(uint32_t a, uint32_t b)
{
  volatile float fa = as_float(flush(a));
  volatile float fb = as_float(flush(b));
  volatile float fs = fa + fb;
  return flush(as_bits(fs));
}

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------

struct Vector { uint32_t a, b; bool check; };

struct Bench {
  Vebp_fp32_add *dut;
  std::deque<Vector> pending;
  uint64_t passed = 0, failed = 0;

  explicit Bench(VerilatedContext *context) : dut(new Vebp_fp32_add(context)) {
    dut->clk = 0;
    dut->eval();
  }

  void tick() {
    dut->clk = 1; dut->eval();
    dut->clk = 0; dut->eval();
  }

  void check(const Vector &v) {
    if (!v.check) return;
    uint32_t expect = reference(v.a, v.b);
    uint32_t got    = dut->sum;
    bool ok = (got == expect) || (is_nan(got) && is_nan(expect));
    if (ok) { passed++; return; }
    if (failed++ < 20)
      std::printf("FAIL a=%08x b=%08x sum=%08x expected=%08x\n", v.a, v.b, got, expect);
  }

  // Vectors are issued back to back, so every result is checked in exactly
  // the third cycle after its operands.
  void issue(const Vector &v) {
    dut->a = v.a; dut->b = v.b;
    pending.push_back(v);
    tick();
    if ((int)pending.size() == LATENCY) { check(pending.front()); pending.pop_front(); }
  }

  void push(uint32_t a, uint32_t b) { issue({a, b, true}); }

  void drain() {
    for (int i = 1; i < LATENCY; i++) issue({0, 0, false});
  }
};

// ----------------------------------------------------------------------------
// Operand generators
// ----------------------------------------------------------------------------

static uint32_t pack(uint32_t sign, uint32_t exponent, uint32_t fraction)
{
  return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF);
}

static uint32_t random_fraction(std::mt19937_64 &rng)
{
  switch (rng() % 8) {
    case 0:  return 0;
    case 1:  return 0x7FFFFF;
    case 2:  return 0x7FFFFF ^ (1u << (rng() % 23));
    case 3:  return 1u << (rng() % 23);
    case 4:  return (uint32_t)rng() & (0x7FFFFF << (rng() % 23)) & 0x7FFFFF;
    default: return (uint32_t)rng() & 0x7FFFFF;
  }
}

// Exponents stay near each other most of the time to exercise cancellation
// and rounding, with the full range and the special codes mixed in.
static void random_pair(std::mt19937_64 &rng, uint32_t &a, uint32_t &b)
{
  uint32_t exponent_a = 1 + rng() % 254;
  if (rng() % 64 == 0) exponent_a = (rng() & 1) ? 0 : 255;

  int delta;
  switch (rng() % 8) {
    case 0: case 1: case 2: delta = 0; break;
    case 3: case 4:         delta = (int)(rng() % 5) - 2; break;
    case 5: case 6:         delta = (int)(rng() % 65) - 32; break;
    default:                delta = (int)(rng() % 256) - (int)exponent_a; break;
  }
  int exponent_b = (int)exponent_a + delta;
  if (exponent_b < 0)   exponent_b = 0;
  if (exponent_b > 255) exponent_b = 255;

  uint32_t fraction_a = random_fraction(rng);
  uint32_t fraction_b = random_fraction(rng);
  if (rng() % 8 == 0) fraction_b = fraction_a ^ ((uint32_t)rng() & 0xF);

  a = pack(rng() & 1, exponent_a, fraction_a);
  b = pack(rng() & 1, (uint32_t)exponent_b, fraction_b);
}

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------

int main(int argc, char **argv)
{
  uint64_t random_count = 4000000;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    if (!std::strncmp(argv[i], "+count=", 7)) random_count = std::strtoull(argv[i] + 7, nullptr, 0);
    if (!std::strncmp(argv[i], "+seed=", 6))  seed = std::strtoull(argv[i] + 6, nullptr, 0);
  }

  VerilatedContext context;
  context.commandArgs(argc, argv);
  Bench bench(&context);
  std::mt19937_64 rng(seed);

  // Corner values, every pair and both orders
  const std::vector<uint32_t> corners = {
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x01000000, 0x00FFFFFF,
    0x3F800000, 0xBF800000, 0x3F800001, 0xBF7FFFFF, 0x3FFFFFFF,
    0x33800000, 0xB3800000, 0x34000000, 0x33000000, 0x40000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000, 0x73800000,
    0x73000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
    0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF, 0x4B800000, 0xCB7FFFFF,
  };
  for (uint32_t a : corners)
    for (uint32_t b : corners)
      bench.push(a, b);

  // Exact cancellation and near cancellation, x + (-x) and neighbours
  for (int i = 0; i < 100000; i++) {
    uint32_t a = pack(rng() & 1, 1 + rng() % 254, random_fraction(rng));
    uint32_t b = a ^ 0x80000000u;
    if (i & 1) b += (uint32_t)(rng() % 7) - 3;
    bench.push(a, b);
  }

  // Deep cancellation near the bottom of the range, where the result can
  // fall below the smallest normal
  for (int i = 0; i < 200000; i++) {
    uint32_t exponent = 1 + rng() % 40;
    uint32_t fraction = random_fraction(rng);
    uint32_t width = 1 + rng() % 24;
    uint32_t a = pack(rng() & 1, exponent, fraction);
    uint32_t b = pack(((a >> 31) ^ 1) & 1, exponent - (i & 1 && exponent > 1 ? 1 : 0),
                      fraction ^ ((uint32_t)rng() & ((1u << width) - 1)));
    if (i & 2) bench.push(a, b); else bench.push(b, a);
  }

  // Every exponent difference from 0 to 40 and beyond, both orders
  for (int delta = 0; delta <= 48; delta++)
    for (int i = 0; i < 20000; i++) {
      uint32_t exponent = 1 + delta + rng() % (254 - delta);
      uint32_t a = pack(rng() & 1, exponent, random_fraction(rng));
      uint32_t b = pack(rng() & 1, exponent - delta, random_fraction(rng));
      if (i & 1) bench.push(a, b); else bench.push(b, a);
    }

  // Ties: the smaller operand is exactly half a unit in the last place of
  // the larger, or half plus or minus the smallest step
  for (int i = 0; i < 200000; i++) {
    uint32_t exponent = 26 + rng() % 228;
    uint32_t a = pack(rng() & 1, exponent, random_fraction(rng));
    uint32_t shift = 1 + rng() % 3;
    uint32_t tail = (i % 3 == 0) ? 0 : (i % 3 == 1 ? 1 : 0x7FFFFF);
    uint32_t b = pack(rng() & 1, exponent - 23 - shift, (rng() & 1) ? tail : 0);
    if (i & 1) bench.push(a, b); else bench.push(b, a);
  }

  // Carries out of the significand and rounding into the next binade
  for (int i = 0; i < 100000; i++) {
    uint32_t exponent = 1 + rng() % 254;
    uint32_t sign = rng() & 1;
    uint32_t a = pack(sign, exponent, 0x7FFFFF - (rng() % 4));
    uint32_t b = pack(sign, exponent - std::min<uint32_t>(exponent - 1, rng() % 30), random_fraction(rng));
    bench.push(a, b);
  }

  // Largest values and overflow
  for (int i = 0; i < 100000; i++) {
    uint32_t a = pack(rng() & 1, 254 - rng() % 2, random_fraction(rng));
    uint32_t b = pack(rng() & 1, 254 - rng() % 40, random_fraction(rng));
    bench.push(a, b);
  }

  // Smallest normals and flushed results
  for (int i = 0; i < 100000; i++) {
    uint32_t a = pack(rng() & 1, 1 + rng() % 3, random_fraction(rng));
    uint32_t b = pack(rng() & 1, rng() % 4, random_fraction(rng));
    bench.push(a, b);
  }

  // Infinities and NaNs against random values
  for (int i = 0; i < 100000; i++) {
    uint32_t a = pack(rng() & 1, 255, (rng() & 1) ? 0 : random_fraction(rng));
    uint32_t b = (uint32_t)rng();
    if (i & 1) bench.push(a, b); else bench.push(b, a);
  }

  // Random pairs, biased toward nearby exponents
  for (uint64_t i = 0; i < random_count; i++) {
    uint32_t a, b;
    random_pair(rng, a, b);
    bench.push(a, b);
  }

  // Uniform random bit patterns
  for (int i = 0; i < 1000000; i++)
    bench.push((uint32_t)rng(), (uint32_t)rng());

  bench.drain();
  bench.dut->final();

  std::printf("ebp_fp32_add: %llu passed, %llu failed\n",
              (unsigned long long)bench.passed, (unsigned long long)bench.failed);
  delete bench.dut;
  return bench.failed ? 1 : 0;
}
