#pragma once

#include <vector>

#include "circuit.h"

// good values of every node for up to 64 patterns, one pattern per bit
struct GoodBlock {
  int count = 0;
  uint64_t valid = 0;
  std::vector<uint64_t> one;
  std::vector<uint64_t> zero;
};

// an assignable input with both words 0 stays unknown
void simulate_good(const Circuit& circuit, const std::vector<uint64_t>& in_one, const std::vector<uint64_t>& in_zero,
                   int count, GoodBlock& block);

struct Detection {
  uint64_t mask = 0;
  int pattern = -1;
  int output = -1;
};

class FaultSimulator {
 public:
  explicit FaultSimulator(const Circuit& circuit);
  Detection run(const GoodBlock& good, const Fault& fault);

 private:
  void schedule(int node);
  void observe(const GoodBlock& good, int node, uint64_t one, uint64_t zero, Detection& result);

  const Circuit& circuit_;
  std::vector<uint64_t> one_;
  std::vector<uint64_t> zero_;
  std::vector<uint32_t> changed_;
  std::vector<uint32_t> queued_;
  std::vector<std::vector<int>> buckets_;
  uint32_t stamp_ = 0;
  int top_ = 0;
};
