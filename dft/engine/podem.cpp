#include "podem.h"

#include <algorithm>
#include <climits>

#include "logic.h"

Podem::Podem(const Circuit& circuit)
    : circuit_(circuit),
      good_(circuit.base),
      faulty_(circuit.base),
      buckets_(circuit.max_level + 1),
      queued_(circuit.nodes, 0),
      visited_(circuit.nodes, 0),
      region_(circuit.nodes, 0),
      path_seen_(circuit.nodes, 0),
      path_ok_(circuit.nodes, 0),
      stuck_(circuit.nodes, 0) {
  stuck_seen_[0].assign(circuit.nodes, 0);
  stuck_seen_[1].assign(circuit.nodes, 0);
}

void Podem::next_stamp(uint32_t& stamp, std::vector<uint32_t>& marks) {
  if (++stamp == 0) {
    std::fill(marks.begin(), marks.end(), 0);
    stamp = 1;
  }
}

Outcome Podem::run(const Fault& fault, long limit, std::vector<std::pair<int, int>>& test) {
  clear_cube();
  return search(fault, limit, test);
}

void Podem::clear_cube() {
  undo(0);
  site_ = -1;
}

void Podem::add_to_cube(const std::vector<std::pair<int, int>>& test) {
  site_ = -1;
  for (const auto& [index, value] : test) {
    int node = circuit_.assignable[index];
    if (good_[node] == VX) assign(node, value);
  }
}

Outcome Podem::extend(const Fault& fault, long limit, std::vector<std::pair<int, int>>& test) {
  Outcome outcome = search(fault, limit, test);
  site_ = -1;
  return outcome;
}

// the search starts from the values in place and leaves them as it found them
Outcome Podem::search(const Fault& fault, long limit, std::vector<std::pair<int, int>>& test) {
  test.clear();
  size_t start = trail_.size();
  backtracks_ = 0;
  int site = fault.node;
  int value = fault.value;
  site_ = site;
  value_ = value;
  site_code_ = code_of(value);
  cond_ = fault.cond;
  cond_value_ = fault.cond_value;
  cond_code_ = cond_ >= 0 ? code_of(cond_value_) : VX;
  bool use_blocking = circuit_.reaches_assignable[site];
  distance_ = use_blocking ? &circuit_.distance_blocked : &circuit_.distance_plain;

  // no path to an observed point, or a value the site or the condition can never take
  if (circuit_.site_distance(site, use_blocking) == UNREACHABLE) return Outcome::UNTESTABLE;
  if (cost(site, !value) == COST_INFINITE) return Outcome::UNTESTABLE;
  if (cond_ >= 0 && cost(cond_, cond_value_) == COST_INFINITE) return Outcome::UNTESTABLE;

  set(site, good_[site], site_code_);
  propagate();
  decisions_.clear();
  Outcome outcome;
  while (true) {
    int input = -1, input_value = 0;
    Step step = analyze(input, input_value);
    if (step == Step::DETECTED) {
      for (const auto& decision : decisions_) test.emplace_back(circuit_.assign_index[decision.node], decision.value);
      outcome = Outcome::DETECTED;
      break;
    }
    if (step == Step::DECIDE) {
      decisions_.push_back({input, input_value, false, trail_.size()});
      assign(input, input_value);
      continue;
    }
    while (!decisions_.empty() && decisions_.back().flipped) {
      undo(decisions_.back().mark);
      decisions_.pop_back();
    }
    if (decisions_.empty()) {
      outcome = Outcome::UNTESTABLE;
      break;
    }
    if (++backtracks_ > limit) {
      outcome = Outcome::ABORTED;
      break;
    }
    Decision& decision = decisions_.back();
    undo(decision.mark);
    decision.value ^= 1;
    decision.flipped = true;
    assign(decision.node, decision.value);
  }
  undo(start);
  return outcome;
}

Podem::Step Podem::analyze(int& input, int& input_value) {
  next_stamp(visit_stamp_, visited_);
  next_stamp(path_stamp_, path_seen_);
  if (++stuck_stamp_ == 0) {
    std::fill(stuck_seen_[0].begin(), stuck_seen_[0].end(), 0);
    std::fill(stuck_seen_[1].begin(), stuck_seen_[1].end(), 0);
    stuck_stamp_ = 1;
  }
  uint8_t site_good = good_[site_];
  if (site_good == site_code_) return Step::FAIL;
  if (cond_ >= 0 && good_[cond_] != VX && good_[cond_] != cond_code_) return Step::FAIL;
  if (site_good == VX) {
    if (!path_from_site()) return Step::FAIL;
    return backtrace(site_, !value_, input, input_value) ? Step::DECIDE : Step::FAIL;
  }
  if (cond_ >= 0 && good_[cond_] == VX) return backtrace(cond_, cond_value_, input, input_value) ? Step::DECIDE : Step::FAIL;

  // the nodes that carry the difference, and the gates at their edge
  next_stamp(region_stamp_, region_);
  frontier_.clear();
  stack_.clear();
  stack_.push_back(site_);
  region_[site_] = region_stamp_;
  while (!stack_.empty()) {
    int node = stack_.back();
    stack_.pop_back();
    if (circuit_.observed(node)) return Step::DETECTED;
    for (int k = circuit_.fanout_start[node]; k < circuit_.fanout_start[node + 1]; ++k) {
      int next = circuit_.fanouts[k];
      if (region_[next] == region_stamp_) continue;
      region_[next] = region_stamp_;
      if (differs(next))
        stack_.push_back(next);
      else if (open(next))
        frontier_.push_back(next);
    }
  }

  const auto& distance = *distance_;
  std::sort(frontier_.begin(), frontier_.end(),
            [&](int a, int b) { return distance[a] != distance[b] ? distance[a] < distance[b] : a < b; });
  // a gate whose open fanins can no longer change keeps its value, so it never carries the difference
  for (int gate : frontier_) {
    if (distance[gate] == UNREACHABLE || !carries(gate) || !path_from(gate)) continue;
    if (objective(gate, input, input_value)) return Step::DECIDE;
  }
  return Step::FAIL;
}

bool Podem::objective(int gate, int& input, int& input_value) {
  const Model& model = circuit_.model;
  const int* list = model.fanin_list(gate);
  int count = model.fanin_count(gate);
  choices_.clear();
  switch (model.type[gate]) {
    case AND:
    case NAND:
    case OR:
    case NOR: {
      int want = (model.type[gate] == AND || model.type[gate] == NAND) ? 1 : 0;
      for (int k = 0; k < count; ++k)
        if (open(list[k]) && !differs(list[k])) choices_.emplace_back(list[k], want);
      std::stable_sort(choices_.begin(), choices_.end(),
                       [&](const auto& a, const auto& b) { return cost(a.first, want) > cost(b.first, want); });
      break;
    }
    case MUX: {
      int select = list[0], low = list[1], high = list[2];
      if (open(select)) {
        if (differs(low)) choices_.emplace_back(select, 0);
        if (differs(high)) choices_.emplace_back(select, 1);
      }
      if (differs(select)) {
        if (open(low)) choices_.emplace_back(low, good_[high] != VX ? good_[high] != V1 : int(cheaper(low)));
        if (open(high)) choices_.emplace_back(high, good_[low] != VX ? good_[low] != V1 : int(cheaper(high)));
      }
      break;
    }
    default:
      break;
  }
  for (int k = 0; k < count; ++k)
    if (open(list[k])) choices_.emplace_back(list[k], int(cheaper(list[k])));

  for (const auto& choice : choices_)
    if (backtrace(choice.first, choice.second, input, input_value)) return true;
  return false;
}

// depth-first search from an objective back to an unassigned input through open nodes. The marks
// stay for the whole analysis, because a node searched once without success stays so.
bool Podem::backtrace(int node, int value, int& input, int& input_value) {
  if (visited_[node] == visit_stamp_) return false;
  visited_[node] = visit_stamp_;
  const Model& model = circuit_.model;
  walk_.clear();
  walk_.emplace_back(node, value);
  std::vector<std::pair<int, int>> children;
  while (!walk_.empty()) {
    auto [current, want] = walk_.back();
    walk_.pop_back();
    uint8_t type = model.type[current];
    if (type == INPUT) {
      if (circuit_.assign_index[current] >= 0 && good_[current] == VX) {
        input = current;
        input_value = want;
        return true;
      }
      continue;
    }
    const int* list = model.fanin_list(current);
    int count = model.fanin_count(current);
    children.clear();
    switch (type) {
      case BUF:
        children.emplace_back(list[0], want);
        break;
      case NOT:
        children.emplace_back(list[0], !want);
        break;
      case AND:
      case NAND:
      case OR:
      case NOR: {
        bool is_and = type == AND || type == NAND;
        bool invert = type == NAND || type == NOR;
        int inner = invert ? !want : want;
        int controlling = is_and ? 0 : 1;
        for (int k = 0; k < count; ++k) children.emplace_back(list[k], inner);
        // the hardest input first where every input must be set, the easiest where one suffices
        if (inner == controlling)
          std::stable_sort(children.begin(), children.end(),
                           [&](const auto& a, const auto& b) { return cost(a.first, inner) < cost(b.first, inner); });
        else
          std::stable_sort(children.begin(), children.end(),
                           [&](const auto& a, const auto& b) { return cost(a.first, inner) > cost(b.first, inner); });
        break;
      }
      case XOR:
      case XNOR: {
        int inner = type == XNOR ? !want : want;
        int parity = 0;
        for (int k = 0; k < count; ++k)
          if (good_[list[k]] == V1) parity ^= 1;
        for (int k = 0; k < count; ++k) children.emplace_back(list[k], inner ^ parity);
        std::stable_sort(children.begin(), children.end(), [&](const auto& a, const auto& b) {
          return std::min(cost(a.first, 0), cost(a.first, 1)) < std::min(cost(b.first, 0), cost(b.first, 1));
        });
        break;
      }
      case MUX: {
        int select = list[0], low = list[1], high = list[2];
        uint8_t target = code_of(want);
        if (good_[select] == V0) {
          children.emplace_back(low, want);
        } else if (good_[select] == V1) {
          children.emplace_back(high, want);
        } else if (good_[low] == target) {
          children.emplace_back(select, 0);
        } else if (good_[high] == target) {
          children.emplace_back(select, 1);
        } else {
          uint64_t by_low = uint64_t(cost(select, 0)) + cost(low, want);
          uint64_t by_high = uint64_t(cost(select, 1)) + cost(high, want);
          int side = by_high < by_low ? 1 : 0;
          children.emplace_back(select, side);
          children.emplace_back(side ? high : low, want);
        }
        children.emplace_back(select, 0);
        children.emplace_back(low, want);
        children.emplace_back(high, want);
        break;
      }
      default:
        break;
    }
    // a child listed twice is pushed twice, and its first-listed entry comes off first
    for (auto it = children.rbegin(); it != children.rend(); ++it)
      if (open(it->first) && visited_[it->first] != visit_stamp_) walk_.push_back(*it);
    for (const auto& child : children) visited_[child.first] = visit_stamp_;
  }
  return false;
}

bool Podem::path_from_site() {
  if (circuit_.observed(site_)) return true;
  const auto& distance = *distance_;
  for (int k = circuit_.fanout_start[site_]; k < circuit_.fanout_start[site_ + 1]; ++k) {
    int next = circuit_.fanouts[k];
    if (distance[next] != UNREACHABLE && !known_equal(next) && carries(next) && path_from(next)) return true;
  }
  return false;
}

// a path to an observed point through nodes that can still carry the difference, with results
// kept for the whole analysis
bool Podem::path_from(int start) {
  if (path_seen_[start] == path_stamp_) return path_ok_[start];
  path_seen_[start] = path_stamp_;
  path_ok_[start] = 0;
  const auto& distance = *distance_;
  auto succeed = [&]() {
    for (const auto& entry : walk_) path_ok_[entry.first] = 1;
    return true;
  };
  walk_.clear();
  walk_.emplace_back(start, circuit_.fanout_start[start]);
  if (circuit_.observed(start)) return succeed();
  while (!walk_.empty()) {
    auto& top = walk_.back();
    if (top.second == circuit_.fanout_start[top.first + 1]) {
      walk_.pop_back();
      continue;
    }
    int next = circuit_.fanouts[top.second++];
    if (distance[next] == UNREACHABLE || known_equal(next)) continue;
    if (path_seen_[next] == path_stamp_) {
      if (path_ok_[next]) return succeed();
      continue;
    }
    path_seen_[next] = path_stamp_;
    path_ok_[next] = 0;
    if (!carries(next)) continue;
    walk_.emplace_back(next, circuit_.fanout_start[next]);
    if (circuit_.observed(next)) return succeed();
  }
  return false;
}

void Podem::assign(int node, int value) {
  uint8_t code = code_of(value);
  set(node, code, node == site_ ? site_code_ : code);
  propagate();
}

void Podem::set(int node, uint8_t good, uint8_t faulty) {
  if (good_[node] == good && faulty_[node] == faulty) return;
  trail_.push_back({node, good_[node], faulty_[node]});
  good_[node] = good;
  faulty_[node] = faulty;
  if (top_ < low_) next_stamp(queue_stamp_, queued_);
  for (int k = circuit_.fanout_start[node]; k < circuit_.fanout_start[node + 1]; ++k) {
    int next = circuit_.fanouts[k];
    if (queued_[next] == queue_stamp_) continue;
    queued_[next] = queue_stamp_;
    int level = circuit_.level[next];
    buckets_[level].push_back(next);
    low_ = std::min(low_, level);
    top_ = std::max(top_, level);
  }
}

void Podem::propagate() {
  const Model& model = circuit_.model;
  for (int level = low_; level <= top_; ++level) {
    auto& bucket = buckets_[level];
    for (size_t k = 0; k < bucket.size(); ++k) {
      int node = bucket[k];
      uint8_t good = evaluate_code(model, node, good_.data());
      uint8_t faulty = node == site_ ? site_code_ : evaluate_code(model, node, faulty_.data());
      set(node, good, faulty);
    }
    bucket.clear();
  }
  low_ = INT_MAX;
  top_ = -1;
}

void Podem::undo(size_t mark) {
  while (trail_.size() > mark) {
    const Change& change = trail_.back();
    good_[change.node] = change.good;
    faulty_[change.node] = change.faulty;
    trail_.pop_back();
  }
}

// whether a node can still carry the difference: a node that stays unknown in either machine
// never does, nor does a gate with a fanin that stays unknown in both machines (the multiplexer
// only when that leaves it no way to a known output)
bool Podem::carries(int node) {
  if (good_[node] == VX && stuck_unknown(node, 0)) return false;
  if (faulty_[node] == VX && stuck_unknown(node, 1)) return false;
  const Model& model = circuit_.model;
  const int* list = model.fanin_list(node);
  auto both = [&](int fanin) { return stuck_unknown(fanin, 0) && stuck_unknown(fanin, 1); };
  switch (model.type[node]) {
    case AND:
    case NAND:
    case OR:
    case NOR:
    case XOR:
    case XNOR:
      for (int k = 0; k < model.fanin_count(node); ++k)
        if (both(list[k])) return false;
      return true;
    case MUX: {
      bool select = both(list[0]), low = both(list[1]), high = both(list[2]);
      return !((select && (low || high)) || (low && high));
    }
    default:
      return true;
  }
}

// an unknown node whose unknown fanins all stay unknown, down to inputs that no pattern sets,
// stays unknown whatever the remaining inputs are given
bool Podem::stuck_unknown(int node, int machine) {
  const std::vector<uint8_t>& values = machine ? faulty_ : good_;
  std::vector<uint32_t>& seen = stuck_seen_[machine];
  if (values[node] != VX) return false;
  if (seen[node] == stuck_stamp_) return (stuck_[node] >> machine) & 1;
  const Model& model = circuit_.model;
  auto finish = [&](int current, bool result) {
    seen[current] = stuck_stamp_;
    stuck_[current] = uint8_t((stuck_[current] & ~(1 << machine)) | (int(result) << machine));
  };
  unknown_walk_.clear();
  unknown_walk_.emplace_back(node, 0);
  while (!unknown_walk_.empty()) {
    auto& top = unknown_walk_.back();
    int current = top.first;
    if (model.type[current] == INPUT) {
      if (circuit_.assign_index[current] >= 0) {
        for (const auto& entry : unknown_walk_) finish(entry.first, false);
        return false;
      }
      finish(current, true);
      unknown_walk_.pop_back();
      continue;
    }
    if (top.second == model.fanin_count(current)) {
      finish(current, true);
      unknown_walk_.pop_back();
      continue;
    }
    int fanin = model.fanin_list(current)[top.second++];
    if (values[fanin] != VX) continue;
    if (seen[fanin] == stuck_stamp_) {
      if ((stuck_[fanin] >> machine) & 1) continue;
      for (const auto& entry : unknown_walk_) finish(entry.first, false);
      return false;
    }
    unknown_walk_.emplace_back(fanin, 0);
  }
  return (stuck_[node] >> machine) & 1;
}
