#include "circuit.h"

#include <algorithm>
#include <cmath>
#include <sstream>

#include "logic.h"

namespace {

constexpr uint32_t COST_CAP = 100000;

std::vector<std::string> split_list(const std::string& list) {
  std::vector<std::string> items;
  if (list.empty()) return items;
  std::stringstream stream(list);
  std::string item;
  while (std::getline(stream, item, ',')) items.push_back(item);
  if (list.back() == ',') items.push_back("");
  return items;
}

}  // namespace

Kinds parse_kinds(const std::string& free_list, const std::string& observe_list) {
  Kinds kinds;
  for (const auto& item : split_list(free_list)) {
    if (item == "f")
      kinds.free_f = true;
    else if (item == "t")
      kinds.free_t = true;
    else if (item == "n")
      kinds.free_n = true;
    else
      throw InputError("--free takes input kinds f, t and n, not '" + item + "'");
  }
  for (const auto& item : split_list(observe_list)) {
    if (item == "f")
      kinds.observe_f = true;
    else if (item == "n")
      kinds.observe_n = true;
    else
      throw InputError("--observe takes output kinds f and n, not '" + item + "'");
  }
  return kinds;
}

Circuit::Circuit(const Model& source, const Kinds& run_kinds)
    : model(source), kinds(run_kinds), nodes(source.node_count) {
  level.assign(nodes, 0);
  std::vector<int> fanout_total(nodes + 1, 0);
  for (int node = 0; node < nodes; ++node) {
    const int* list = model.fanin_list(node);
    for (int k = 0; k < model.fanin_count(node); ++k) {
      level[node] = std::max(level[node], level[list[k]] + 1);
      ++fanout_total[list[k] + 1];
    }
    max_level = std::max(max_level, level[node]);
  }

  // inputs and observed points of this run
  assign_index.assign(nodes, -1);
  for (const auto& input : model.inputs)
    if (input_assignable(input.kind)) {
      assign_index[input.node] = int(assignable.size());
      assignable.push_back(input.node);
    }
  first_output.assign(nodes, -1);
  for (int index = int(model.outputs.size()) - 1; index >= 0; --index)
    if (output_active(model.outputs[index].kind)) first_output[model.outputs[index].node] = index;

  // values with every assignable input unknown, and which nodes any assignment can reach
  base.assign(nodes, VX);
  reaches_assignable.assign(nodes, 0);
  for (int node = 0; node < nodes; ++node) {
    if (model.type[node] == INPUT) {
      if (assign_index[node] >= 0)
        reaches_assignable[node] = 1;
      else
        base[node] = model.inputs[model.input_of_node[node]].value;
      continue;
    }
    base[node] = evaluate_code(model, node, base.data());
    const int* list = model.fanin_list(node);
    for (int k = 0; k < model.fanin_count(node); ++k) reaches_assignable[node] |= reaches_assignable[list[k]];
  }

  // a node that stays unknown under every assignment, and gates that it keeps from ever
  // carrying a difference
  auto always_unknown = [&](int node) { return base[node] == VX && !reaches_assignable[node]; };
  blocked.assign(nodes, 0);
  for (int node = 0; node < nodes; ++node) {
    if (always_unknown(node)) {
      blocked[node] = 1;
      continue;
    }
    const int* list = model.fanin_list(node);
    int count = model.fanin_count(node);
    switch (model.type[node]) {
      case AND:
      case NAND:
      case OR:
      case NOR:
      case XOR:
      case XNOR:
        for (int k = 0; k < count; ++k)
          if (always_unknown(list[k])) blocked[node] = 1;
        break;
      case MUX: {
        bool select = always_unknown(list[0]), low = always_unknown(list[1]), high = always_unknown(list[2]);
        blocked[node] = (select && (low || high)) || (low && high);
        break;
      }
      default:
        break;
    }
  }

  // which values a node can take at all, and a cost for each in hundredths of -log2 of its
  // chance under random inputs
  cost0.assign(nodes, COST_INFINITE);
  cost1.assign(nodes, COST_INFINITE);
  std::vector<uint8_t> can_zero(nodes, 0), can_one(nodes, 0);
  std::vector<double> chance_zero(nodes, 0), chance_one(nodes, 0);
  for (int node = 0; node < nodes; ++node) {
    const int* list = model.fanin_list(node);
    int count = model.fanin_count(node);
    bool zero = false, one = false;
    double zero_chance = 0, one_chance = 0;
    switch (model.type[node]) {
      case INPUT:
        if (assign_index[node] >= 0) {
          zero = one = true;
          zero_chance = one_chance = 0.5;
        } else {
          zero = base[node] == V0;
          one = base[node] == V1;
          zero_chance = zero;
          one_chance = one;
        }
        break;
      case CONST0:
        zero = true;
        zero_chance = 1;
        break;
      case CONST1:
        one = true;
        one_chance = 1;
        break;
      case BUF:
      case NOT: {
        bool invert = model.type[node] == NOT;
        zero = invert ? can_one[list[0]] : can_zero[list[0]];
        one = invert ? can_zero[list[0]] : can_one[list[0]];
        zero_chance = invert ? chance_one[list[0]] : chance_zero[list[0]];
        one_chance = invert ? chance_zero[list[0]] : chance_one[list[0]];
        break;
      }
      case AND:
      case NAND:
      case OR:
      case NOR: {
        bool is_and = model.type[node] == AND || model.type[node] == NAND;
        const auto& can_pass = is_and ? can_one : can_zero;
        const auto& can_control = is_and ? can_zero : can_one;
        const auto& chance_pass = is_and ? chance_one : chance_zero;
        const auto& chance_control = is_and ? chance_zero : chance_one;
        bool pass = true, control = false;
        double pass_chance = 1, none = 1;
        for (int k = 0; k < count; ++k) {
          pass = pass && can_pass[list[k]];
          control = control || can_control[list[k]];
          pass_chance *= chance_pass[list[k]];
          none *= 1 - chance_control[list[k]];
        }
        double control_chance = 1 - none;
        bool invert = model.type[node] == NAND || model.type[node] == NOR;
        bool out1 = is_and ? pass : control, out0 = is_and ? control : pass;
        double out1_chance = is_and ? pass_chance : control_chance;
        double out0_chance = is_and ? control_chance : pass_chance;
        zero = invert ? out1 : out0;
        one = invert ? out0 : out1;
        zero_chance = invert ? out1_chance : out0_chance;
        one_chance = invert ? out0_chance : out1_chance;
        break;
      }
      case XOR:
      case XNOR: {
        bool even = true, odd = false;
        double even_chance = 1, odd_chance = 0;
        for (int k = 0; k < count; ++k) {
          int in = list[k];
          bool next_even = (even && can_zero[in]) || (odd && can_one[in]);
          bool next_odd = (even && can_one[in]) || (odd && can_zero[in]);
          double next_even_chance = even_chance * chance_zero[in] + odd_chance * chance_one[in];
          double next_odd_chance = even_chance * chance_one[in] + odd_chance * chance_zero[in];
          even = next_even;
          odd = next_odd;
          even_chance = next_even_chance;
          odd_chance = next_odd_chance;
        }
        bool invert = model.type[node] == XNOR;
        zero = invert ? odd : even;
        one = invert ? even : odd;
        zero_chance = invert ? odd_chance : even_chance;
        one_chance = invert ? even_chance : odd_chance;
        break;
      }
      case MUX: {
        int select = list[0], low = list[1], high = list[2];
        double unknown = std::max(0.0, 1 - chance_zero[select] - chance_one[select]);
        zero = (can_zero[select] && can_zero[low]) || (can_one[select] && can_zero[high]) ||
               (can_zero[low] && can_zero[high]);
        one =
            (can_zero[select] && can_one[low]) || (can_one[select] && can_one[high]) || (can_one[low] && can_one[high]);
        zero_chance = chance_zero[select] * chance_zero[low] + chance_one[select] * chance_zero[high] +
                      unknown * chance_zero[low] * chance_zero[high];
        one_chance = chance_zero[select] * chance_one[low] + chance_one[select] * chance_one[high] +
                     unknown * chance_one[low] * chance_one[high];
        break;
      }
    }
    can_zero[node] = zero;
    can_one[node] = one;
    chance_zero[node] = zero_chance;
    chance_one[node] = one_chance;
    auto cost = [](double chance) {
      return chance <= 1e-30 ? COST_CAP : uint32_t(std::min<double>(COST_CAP, 1 - 100 * std::log2(chance)));
    };
    if (zero) cost0[node] = cost(zero_chance);
    if (one) cost1[node] = cost(one_chance);
  }

  // fanout lists
  for (int node = 0; node < nodes; ++node) fanout_total[node + 1] += fanout_total[node];
  fanout_start = fanout_total;
  fanouts.assign(fanout_start[nodes], 0);
  std::vector<int> fill(fanout_start.begin(), fanout_start.end() - 1);
  for (int node = 0; node < nodes; ++node) {
    const int* list = model.fanin_list(node);
    for (int k = 0; k < model.fanin_count(node); ++k) fanouts[fill[list[k]]++] = node;
  }

  // distances to an observed point, with and without the blocked gates
  distance_plain.assign(nodes, UNREACHABLE);
  distance_blocked.assign(nodes, UNREACHABLE);
  for (int node = nodes - 1; node >= 0; --node) {
    uint32_t plain = UNREACHABLE, through = UNREACHABLE;
    if (observed(node)) {
      plain = through = 0;
    } else {
      for (int k = fanout_start[node]; k < fanout_start[node + 1]; ++k) {
        int next = fanouts[k];
        if (distance_plain[next] != UNREACHABLE) plain = std::min(plain, distance_plain[next] + 1);
        if (distance_blocked[next] != UNREACHABLE) through = std::min(through, distance_blocked[next] + 1);
      }
    }
    distance_plain[node] = plain;
    distance_blocked[node] = blocked[node] ? UNREACHABLE : through;
  }
  for (int node = 0; node < nodes; ++node)
    std::sort(fanouts.begin() + fanout_start[node], fanouts.begin() + fanout_start[node + 1], [&](int a, int b) {
      return distance_blocked[a] != distance_blocked[b] ? distance_blocked[a] < distance_blocked[b] : a < b;
    });
}

uint32_t Circuit::site_distance(int node, bool use_blocking) const {
  if (observed(node)) return 0;
  const auto& distance = use_blocking ? distance_blocked : distance_plain;
  uint32_t best = UNREACHABLE;
  for (int k = fanout_start[node]; k < fanout_start[node + 1]; ++k)
    if (distance[fanouts[k]] != UNREACHABLE) best = std::min(best, distance[fanouts[k]] + 1);
  return best;
}
