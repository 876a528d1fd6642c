#include "faultsim.h"

#include <algorithm>

#include "logic.h"

// node order keeps most fanins close in memory, which matters more here than threads
void simulate_good(const Circuit& circuit, const std::vector<uint64_t>& in_one, const std::vector<uint64_t>& in_zero,
                   int count, GoodBlock& block) {
  const Model& model = circuit.model;
  const uint64_t all = ~uint64_t(0);
  block.count = count;
  block.valid = count >= 64 ? all : ((uint64_t(1) << count) - 1);
  block.one.resize(circuit.nodes);
  block.zero.resize(circuit.nodes);
  uint64_t* one = block.one.data();
  uint64_t* zero = block.zero.data();
  for (int node = 0; node < circuit.nodes; ++node) {
    if (model.type[node] == INPUT) {
      int index = circuit.assign_index[node];
      if (index >= 0) {
        one[node] = in_one[index];
        zero[node] = in_zero[index];
      } else {
        uint8_t value = circuit.base[node];
        one[node] = value == V1 ? all : 0;
        zero[node] = value == V0 ? all : 0;
      }
      continue;
    }
    const int* list = model.fanin_list(node);
    auto get = [&](int fanin) { return Tri<uint64_t>{one[list[fanin]], zero[list[fanin]]}; };
    Tri<uint64_t> value = evaluate<uint64_t>(model.type[node], model.fanin_count(node), get, all);
    one[node] = value.one;
    zero[node] = value.zero;
  }
}

FaultSimulator::FaultSimulator(const Circuit& circuit)
    : circuit_(circuit),
      one_(circuit.nodes),
      zero_(circuit.nodes),
      changed_(circuit.nodes, 0),
      queued_(circuit.nodes, 0),
      buckets_(circuit.max_level + 1) {}

void FaultSimulator::schedule(int node) {
  for (int k = circuit_.fanout_start[node]; k < circuit_.fanout_start[node + 1]; ++k) {
    int next = circuit_.fanouts[k];
    if (queued_[next] == stamp_) continue;
    queued_[next] = stamp_;
    int level = circuit_.level[next];
    buckets_[level].push_back(next);
    top_ = std::max(top_, level);
  }
}

void FaultSimulator::observe(const GoodBlock& good, int node, uint64_t one, uint64_t zero, Detection& result) {
  uint64_t detected = ((good.one[node] & zero) | (good.zero[node] & one)) & good.valid;
  if (!detected) return;
  result.mask |= detected;
  int first = __builtin_ctzll(detected);
  int output = circuit_.first_output[node];
  if (result.pattern < 0 || first < result.pattern) {
    result.pattern = first;
    result.output = output;
  } else if (((detected >> result.pattern) & 1) && output < result.output) {
    result.output = output;
  }
}

Detection FaultSimulator::run(const GoodBlock& good, const Fault& fault) {
  Detection result;
  const Model& model = circuit_.model;
  const uint64_t all = ~uint64_t(0);
  int site = fault.node;
  // where the condition is not known to hold, the site keeps its good value
  uint64_t acting = all;
  if (fault.cond >= 0) acting = fault.cond_value ? good.one[fault.cond] : good.zero[fault.cond];
  uint64_t site_one = (fault.value ? acting : 0) | (good.one[site] & ~acting);
  uint64_t site_zero = (fault.value ? 0 : acting) | (good.zero[site] & ~acting);
  if (!(((site_one ^ good.one[site]) | (site_zero ^ good.zero[site])) & good.valid)) return result;

  if (++stamp_ == 0) {
    std::fill(changed_.begin(), changed_.end(), 0);
    std::fill(queued_.begin(), queued_.end(), 0);
    stamp_ = 1;
  }
  one_[site] = site_one;
  zero_[site] = site_zero;
  changed_[site] = stamp_;
  if (circuit_.observed(site)) observe(good, site, site_one, site_zero, result);
  top_ = circuit_.level[site];
  schedule(site);

  // the difference moves level by level and stops where it dies
  for (int level = circuit_.level[site] + 1; level <= top_; ++level) {
    auto& bucket = buckets_[level];
    for (size_t k = 0; k < bucket.size(); ++k) {
      int node = bucket[k];
      const int* list = model.fanin_list(node);
      auto get = [&](int index) {
        int fanin = list[index];
        return changed_[fanin] == stamp_ ? Tri<uint64_t>{one_[fanin], zero_[fanin]}
                                         : Tri<uint64_t>{good.one[fanin], good.zero[fanin]};
      };
      Tri<uint64_t> faulty = evaluate<uint64_t>(model.type[node], model.fanin_count(node), get, all);
      if (!(((faulty.one ^ good.one[node]) | (faulty.zero ^ good.zero[node])) & good.valid)) continue;
      one_[node] = faulty.one;
      zero_[node] = faulty.zero;
      changed_[node] = stamp_;
      if (circuit_.observed(node)) observe(good, node, faulty.one, faulty.zero, result);
      schedule(node);
    }
    bucket.clear();
  }
  return result;
}
