#pragma once

#include <string>
#include <vector>

#include "model.h"

constexpr uint32_t UNREACHABLE = 0xffffffffu;
constexpr uint32_t COST_INFINITE = 0xffffffffu;

struct Kinds {
  bool free_f = false;
  bool free_t = false;
  bool free_n = false;
  bool observe_f = false;
  bool observe_n = false;

  bool any() const { return free_f || free_t || free_n || observe_f || observe_n; }
  bool any_free() const { return free_f || free_t || free_n; }
};

// the model under one choice of freed inputs and observed points, with its static measures
class Circuit {
 public:
  Circuit(const Model& model, const Kinds& kinds);

  const Model& model;
  Kinds kinds;
  int nodes;
  int max_level = 0;
  std::vector<int> level;
  std::vector<int> fanout_start;
  std::vector<int> fanouts;
  std::vector<int> assignable;
  std::vector<int> assign_index;
  std::vector<int> first_output;
  std::vector<uint8_t> base;
  std::vector<uint8_t> reaches_assignable;
  std::vector<uint8_t> blocked;
  std::vector<uint32_t> distance_plain;
  std::vector<uint32_t> distance_blocked;
  std::vector<uint32_t> cost0;
  std::vector<uint32_t> cost1;

  int fanout_count(int node) const { return fanout_start[node + 1] - fanout_start[node]; }
  const int* fanout_list(int node) const { return fanouts.data() + fanout_start[node]; }
  bool observed(int node) const { return first_output[node] >= 0; }
  bool output_active(char kind) const {
    return kind == 's' || (kind == 'f' && kinds.observe_f) || (kind == 'n' && kinds.observe_n);
  }
  bool input_assignable(char kind) const {
    return kind == 's' || (kind == 'f' && kinds.free_f) || (kind == 't' && kinds.free_t) ||
           (kind == 'n' && kinds.free_n);
  }
  // distance from a fault site to an observed point through nodes that can carry its difference
  uint32_t site_distance(int node, bool use_blocking) const;
};

Kinds parse_kinds(const std::string& free_list, const std::string& observe_list);
