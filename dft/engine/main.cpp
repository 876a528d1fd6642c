#include <cerrno>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "circuit.h"
#include "faultsim.h"
#include "model.h"
#include "podem.h"
#include "pool.h"

namespace {

const char* PROGRAM = "atpg_engine";

// search effort for each fault merged into a deterministic test, and how many faults get a test
// ahead of merging
constexpr long MERGE_BACKTRACKS = 20;
constexpr size_t MERGE_WINDOW = 4096;

class InternalError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

class Rng {
 public:
  explicit Rng(uint64_t seed) {
    for (auto& word : state_) word = mix(seed += 0x9e3779b97f4a7c15ull);
  }
  static uint64_t mix(uint64_t value) {
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
    return value ^ (value >> 31);
  }
  uint64_t next() {
    uint64_t result = rotate(state_[1] * 5, 7) * 9;
    uint64_t shifted = state_[1] << 17;
    state_[2] ^= state_[0];
    state_[3] ^= state_[1];
    state_[1] ^= state_[2];
    state_[0] ^= state_[3];
    state_[2] ^= shifted;
    state_[3] = rotate(state_[3], 45);
    return result;
  }

 private:
  static uint64_t rotate(uint64_t value, int bits) { return (value << bits) | (value >> (64 - bits)); }
  uint64_t state_[4];
};

class Clock {
 public:
  double lap() {
    auto now = std::chrono::steady_clock::now();
    double seconds = std::chrono::duration<double>(now - last_).count();
    last_ = now;
    return seconds;
  }

 private:
  std::chrono::steady_clock::time_point last_ = std::chrono::steady_clock::now();
};

// command line

struct Command {
  std::string name;
  std::map<std::string, std::string> values;
  std::set<std::string> flags;

  bool has(const std::string& key) const { return values.count(key) > 0; }
  std::string get(const std::string& key, const std::string& fallback = "") const {
    auto found = values.find(key);
    return found == values.end() ? fallback : found->second;
  }
  std::string need(const std::string& key) const {
    if (!has(key)) throw InputError(name + ": --" + key + " is required");
    return values.at(key);
  }
  long long number(const std::string& key, long long fallback, long long low, long long high) const {
    if (!has(key)) return fallback;
    const std::string& text = values.at(key);
    char* end = nullptr;
    errno = 0;
    long long value = std::strtoll(text.c_str(), &end, 10);
    if (text.empty() || *end || errno || value < low || value > high)
      throw InputError(name + ": --" + key + " takes an integer in " + std::to_string(low) + ".." +
                       std::to_string(high) + ", not '" + text + "'");
    return value;
  }
};

const char* USAGE =
    "usage:\n"
    "  atpg_engine atpg  --model M --faults F --patterns-out P --status-out S [--seed N] [--threads T]\n"
    "                    [--random-blocks R] [--backtracks B] [--free KINDS] [--observe KINDS]\n"
    "                    [--patterns-in P0] [--no-compact] [--no-merge] [--merge-attempts M] [--fill F]\n"
    "  atpg_engine fsim  --model M --faults F --patterns P --status-out S [--threads T] [--free KINDS]\n"
    "                    [--observe KINDS]\n"
    "  atpg_engine sim   --model M --patterns P --responses-out R [--threads T] [--toggles-out G]\n"
    "                    [--probe NODES --probe-out V]\n"
    "  atpg_engine prove --model M --faults F --status-out S [--backtracks B] [--free KINDS]\n"
    "                    [--observe KINDS] [--threads T]\n"
    "every command takes --frames 2: launch and capture frames, with transition faults\n";

Command parse_command(int argc, char** argv) {
  static const std::map<std::string, std::set<std::string>> allowed = {
      {"atpg",
       {"model", "faults", "patterns-out", "status-out", "seed", "threads", "random-blocks", "backtracks", "free",
        "observe", "patterns-in", "merge-attempts", "frames", "fill"}},
      {"fsim", {"model", "faults", "patterns", "status-out", "threads", "free", "observe", "frames"}},
      {"sim", {"model", "patterns", "responses-out", "threads", "frames", "toggles-out", "probe", "probe-out"}},
      {"prove", {"model", "faults", "status-out", "backtracks", "free", "observe", "threads", "frames"}},
  };
  if (argc < 2) throw InputError("no command given");
  Command command;
  command.name = argv[1];
  auto options = allowed.find(command.name);
  if (options == allowed.end()) throw InputError("unknown command '" + command.name + "'");
  for (int k = 2; k < argc; ++k) {
    std::string word = argv[k];
    if (word.compare(0, 2, "--") != 0) throw InputError(command.name + ": unexpected argument '" + word + "'");
    std::string key = word.substr(2);
    if ((key == "no-compact" || key == "no-merge") && command.name == "atpg") {
      command.flags.insert(key);
      continue;
    }
    if (!options->second.count(key)) throw InputError(command.name + ": unknown option '" + word + "'");
    if (k + 1 >= argc) throw InputError(command.name + ": " + word + " needs a value");
    if (!command.values.emplace(key, argv[++k]).second) throw InputError(command.name + ": " + word + " given twice");
  }
  return command;
}

// output files

class Writer {
 public:
  explicit Writer(const std::string& path) : path_(path), file_(std::fopen(path.c_str(), "w")) {
    if (!file_) throw InputError(path + ": cannot write file");
    std::setvbuf(file_, nullptr, _IOFBF, 1 << 20);
  }
  ~Writer() {
    if (file_) std::fclose(file_);
  }
  void text(const std::string& line) { std::fwrite(line.data(), 1, line.size(), file_); }
  void close() {
    bool failed = std::ferror(file_) != 0;
    failed |= std::fclose(file_) != 0;
    file_ = nullptr;
    if (failed) throw InputError(path_ + ": write failed");
  }

 private:
  std::string path_;
  FILE* file_;
};

void write_patterns(const std::string& path, const Model& model, const PatternStore& store) {
  Writer out(path);
  out.text("patterns " + model.name + " " + std::to_string(store.count()) + " " + std::to_string(store.width()) + "\n");
  std::string line;
  for (size_t pattern = 0; pattern < store.count(); ++pattern) {
    line = "p " + std::to_string(pattern);
    if (store.width()) {
      line += ' ';
      for (int column = 0; column < store.width(); ++column) line += store.bit(pattern, column) ? '1' : '0';
    }
    line += '\n';
    out.text(line);
  }
  out.close();
}

struct Grade {
  char state = 'N';
  int pattern = -1;
  int output = -1;
};

void write_status(const std::string& path, const Model& model, const std::vector<Fault>& faults,
                  const std::vector<Grade>& grades) {
  Writer out(path);
  out.text("status " + model.name + " " + std::to_string(faults.size()) + "\n");
  for (size_t index = 0; index < faults.size(); ++index) {
    const Grade& grade = grades[index];
    out.text(std::to_string(faults[index].id) + " " + grade.state + " " + std::to_string(grade.pattern) + " " +
             std::to_string(grade.output) + "\n");
  }
  out.close();
}

// pattern blocks and fault simulation

struct Workers {
  explicit Workers(const Circuit& circuit, int count) {
    for (int k = 0; k < count; ++k) simulators.emplace_back(new FaultSimulator(circuit));
  }
  std::vector<std::unique_ptr<FaultSimulator>> simulators;
  std::vector<std::unique_ptr<Podem>> generators;

  // made on first use, outside the parallel section
  void prepare_generators(const Circuit& circuit, int count) {
    while (int(generators.size()) < count) generators.emplace_back(new Podem(circuit));
  }
};

// columns maps store columns to assignable inputs, and an assignable input without a column stays unknown
void load_block(const Circuit& circuit, const PatternStore& store, const std::vector<int>& columns, size_t start,
                int count, GoodBlock& block) {
  size_t width = circuit.assignable.size();
  std::vector<uint64_t> one(width, 0), zero(width, 0);
  for (int k = 0; k < count; ++k) {
    const uint64_t* row = store.row(start + k);
    for (int word = 0; word < store.words(); ++word)
      for (uint64_t bits = row[word]; bits; bits &= bits - 1)
        one[columns[word * 64 + __builtin_ctzll(bits)]] |= uint64_t(1) << k;
  }
  for (int column = 0; column < store.width(); ++column) zero[columns[column]] = ~one[columns[column]];
  simulate_good(circuit, one, zero, count, block);
}

void simulate_faults(Pool& pool, Workers& workers, const GoodBlock& block, const std::vector<Fault>& faults,
                     const std::vector<int>& list, std::vector<Detection>& results) {
  results.assign(list.size(), Detection());
  pool.run(list.size(), 64, [&](int worker, size_t begin, size_t end) {
    FaultSimulator& simulator = *workers.simulators[worker];
    for (size_t k = begin; k < end; ++k) {
      const Fault& fault = faults[list[k]];
      results[k] = simulator.run(block, fault);
    }
  });
}

// first detecting pattern and output of every fault over a pattern set, in order
void grade_patterns(const Circuit& circuit, Pool& pool, Workers& workers, const PatternStore& store,
                    const std::vector<int>& columns, const std::vector<Fault>& faults, std::vector<int> list,
                    std::vector<Grade>& found) {
  GoodBlock block;
  std::vector<Detection> results;
  for (size_t start = 0; start < store.count() && !list.empty(); start += 64) {
    int count = int(std::min<size_t>(64, store.count() - start));
    load_block(circuit, store, columns, start, count, block);
    simulate_faults(pool, workers, block, faults, list, results);
    std::vector<int> rest;
    for (size_t k = 0; k < list.size(); ++k) {
      if (results[k].mask) {
        found[list[k]] = {'D', int(start) + results[k].pattern, results[k].output};
      } else {
        rest.push_back(list[k]);
      }
    }
    list.swap(rest);
  }
}

std::vector<int> identity(size_t count) {
  std::vector<int> list(count);
  for (size_t k = 0; k < count; ++k) list[k] = int(k);
  return list;
}

struct Tally {
  size_t detected = 0, untestable = 0, aborted = 0, other = 0;
  explicit Tally(const std::vector<Grade>& grades) {
    for (const auto& grade : grades) {
      if (grade.state == 'D')
        ++detected;
      else if (grade.state == 'U')
        ++untestable;
      else if (grade.state == 'A')
        ++aborted;
      else
        ++other;
    }
  }
};

void print_summary(const std::string& command, size_t faults, const std::vector<Grade>& grades, long patterns,
                   const std::vector<std::pair<std::string, double>>& phases) {
  Tally tally(grades);
  std::printf("%s: faults %zu detected %zu untestable %zu aborted %zu not_detected %zu", command.c_str(), faults,
              tally.detected, tally.untestable, tally.aborted, tally.other);
  if (patterns >= 0) std::printf(" patterns %ld", patterns);
  std::printf("\n%s: seconds", command.c_str());
  double total = 0;
  for (const auto& phase : phases) {
    std::printf(" %s %.2f", phase.first.c_str(), phase.second);
    total += phase.second;
  }
  std::printf(" total %.2f\n", total);
}

std::vector<int> kind_s_columns(const Circuit& circuit) {
  std::vector<int> columns;
  for (const auto& input : circuit.model.inputs)
    if (input.kind == 's') columns.push_back(circuit.assign_index[input.node]);
  return columns;
}

// the model and its faults, in one frame or in two with transition faults

struct Design {
  Model model;
  std::vector<Fault> faults;
  int frame_nodes = 0;
};

Design read_design(const Command& command, bool with_faults) {
  int frames = int(command.number("frames", 1, 1, 2));
  Design design;
  design.model = read_model(command.need("model"));
  design.frame_nodes = design.model.node_count;
  if (with_faults) design.faults = read_faults(command.need("faults"), design.model);
  if (frames == 2) {
    design.model = two_frames(design.model);
    to_transition(design.faults, design.frame_nodes);
  }
  return design;
}

// commands

int run_atpg(const Command& command) {
  Clock clock;
  std::vector<std::pair<std::string, double>> phases;
  Kinds kinds = parse_kinds(command.get("free"), command.get("observe"));
  if (kinds.any() && command.has("patterns-out"))
    throw InputError("atpg: patterns are not written with --free or --observe, leave out --patterns-out");
  if (!kinds.any() && !command.has("patterns-out")) throw InputError("atpg: --patterns-out is required");
  if (kinds.any_free() && command.has("patterns-in"))
    throw InputError("atpg: --patterns-in cannot be combined with --free");
  uint64_t seed = uint64_t(command.number("seed", 1, 0, INT64_MAX));
  int threads = int(command.number("threads", 1, 1, 256));
  long blocks = long(command.number("random-blocks", 64, 0, INT32_MAX));
  long limit = long(command.number("backtracks", 100, 0, INT64_MAX));
  bool compact = !command.flags.count("no-compact");
  bool merge = !command.flags.count("no-merge");
  long merge_attempts = long(command.number("merge-attempts", 4000, 0, INT32_MAX));
  // the bits that no test sets: at random, or all 0 or all 1 for fewer flip-flops switching
  std::string fill_name = command.get("fill", "random");
  if (fill_name != "random" && fill_name != "0" && fill_name != "1")
    throw InputError("atpg: --fill takes random, 0 or 1, not '" + fill_name + "'");
  char fill_mode = fill_name == "random" ? 'r' : fill_name[0];
  std::string status_path = command.need("status-out");

  Design design = read_design(command, true);
  const Model& model = design.model;
  const std::vector<Fault>& faults = design.faults;
  PatternStore first_patterns;
  if (command.has("patterns-in")) first_patterns = read_patterns(command.get("patterns-in"), model);
  Circuit circuit(model, kinds);
  int width = int(circuit.assignable.size());
  std::vector<int> columns = identity(width);
  PatternStore kept(width);
  std::vector<char> state(faults.size(), 'N');
  Pool pool(threads);
  Workers workers(circuit, pool.size());
  GoodBlock block;
  std::vector<Detection> results;
  phases.emplace_back("read", clock.lap());

  auto undetected = [&]() {
    std::vector<int> list;
    for (size_t k = 0; k < faults.size(); ++k)
      if (state[k] == 'N') list.push_back(int(k));
    return list;
  };

  if (first_patterns.count()) {
    std::vector<int> given_columns = kind_s_columns(circuit);
    for (size_t start = 0; start < first_patterns.count(); start += 64) {
      int count = int(std::min<size_t>(64, first_patterns.count() - start));
      load_block(circuit, first_patterns, given_columns, start, count, block);
      std::vector<int> list = undetected();
      simulate_faults(pool, workers, block, faults, list, results);
      for (size_t k = 0; k < list.size(); ++k)
        if (results[k].mask) state[list[k]] = 'D';
      for (int k = 0; k < count; ++k) std::memcpy(kept.append(), first_patterns.row(start + k), kept.words() * 8);
    }
    phases.emplace_back("given", clock.lap());
  }

  // random blocks, keeping the first detector of each dropped fault. With merging the random phase
  // stops sooner, because merged tests detect the faults it leaves in fewer patterns.
  double random_stop = merge ? 0.05 : 0.001;
  Rng rng(seed);
  std::vector<uint64_t> one(width), zero(width);
  for (long round = 0; round < blocks; ++round) {
    std::vector<int> list = undetected();
    if (list.empty()) break;
    for (int k = 0; k < width; ++k) {
      one[k] = rng.next();
      zero[k] = ~one[k];
    }
    simulate_good(circuit, one, zero, 64, block);
    simulate_faults(pool, workers, block, faults, list, results);
    uint64_t keep = 0;
    size_t found = 0;
    for (size_t k = 0; k < list.size(); ++k)
      if (results[k].mask) {
        state[list[k]] = 'D';
        keep |= results[k].mask & (~results[k].mask + 1);
        ++found;
      }
    for (int bit = 0; bit < 64; ++bit) {
      if (!((keep >> bit) & 1)) continue;
      uint64_t* row = kept.append();
      for (int k = 0; k < width; ++k)
        if ((one[k] >> bit) & 1) row[k >> 6] |= uint64_t(1) << (k & 63);
    }
    if (!found || double(found) < random_stop * double(list.size())) break;
  }
  size_t random_count = kept.count();
  phases.emplace_back("random", clock.lap());
  Clock progress;
  std::fprintf(stderr, "atpg: random phase kept %zu patterns, %zu faults left\n", random_count, undetected().size());

  // deterministic tests, targeted in fault order and graded in groups of 64. Tests are generated
  // ahead for a window of faults, because most faults left after the random phase are untestable
  // and merging tries only faults with a known test. Each test becomes a cube that further faults
  // are merged into before the random fill.
  std::vector<int> live = undetected();
  std::vector<std::vector<std::pair<int, int>>> tests(faults.size());
  std::vector<Outcome> outcomes;
  std::vector<std::pair<int, int>> addition;
  std::vector<int> pending;
  size_t cursor = 0, merged_total = 0;
  uint64_t last_word = width % 64 ? (uint64_t(1) << (width % 64)) - 1 : ~uint64_t(0);
  size_t window = merge ? MERGE_WINDOW : 1;
  auto generate_ahead = [&]() {
    std::vector<int> kept_pending;
    for (int index : pending)
      if (state[index] == 'T')
        kept_pending.push_back(index);
      else
        std::vector<std::pair<int, int>>().swap(tests[index]);
    pending.swap(kept_pending);
    while (pending.size() < window && cursor < faults.size()) {
      std::vector<int> targets;
      while (cursor < faults.size() && targets.size() < 64) {
        if (state[cursor] == 'N') targets.push_back(int(cursor));
        ++cursor;
      }
      if (targets.empty()) break;
      outcomes.assign(targets.size(), Outcome::ABORTED);
      workers.prepare_generators(circuit, pool.size());
      pool.run(targets.size(), 1, [&](int worker, size_t begin, size_t end) {
        Podem& generator = *workers.generators[worker];
        for (size_t k = begin; k < end; ++k) {
          const Fault& fault = faults[targets[k]];
          outcomes[k] = generator.run(fault, limit, tests[targets[k]]);
        }
      });
      for (size_t k = 0; k < targets.size(); ++k) {
        int target = targets[k];
        if (outcomes[k] == Outcome::UNTESTABLE) {
          state[target] = 'U';
        } else if (outcomes[k] == Outcome::ABORTED) {
          state[target] = 'A';
        } else {
          state[target] = 'T';
          pending.push_back(target);
        }
      }
    }
  };

  while (true) {
    std::vector<int> covered;
    std::vector<std::vector<uint64_t>> rows;
    generate_ahead();
    // merging stays on one generator, so the cubes do not depend on the thread count
    size_t slot = 0;
    while (rows.size() < 64) {
      if (slot == pending.size()) {
        generate_ahead();
        slot = 0;
        if (pending.empty()) break;
      }
      int target = pending[slot++];
      if (state[target] != 'T') continue;
      state[target] = 'P';
      covered.push_back(target);
      std::vector<uint8_t> fixed(width, 0);
      std::vector<uint8_t> value_of(width, 0);
      size_t assigned = 0;
      for (const auto& [input, value] : tests[target]) {
        assigned += !fixed[input];
        fixed[input] = 1;
        value_of[input] = uint8_t(value);
      }
      if (merge) {
        Podem& generator = *workers.generators[0];
        generator.clear_cube();
        generator.add_to_cube(tests[target]);
        long attempts = 0;
        for (size_t position = slot;
             position < pending.size() && attempts < merge_attempts && assigned < size_t(width); ++position) {
          int other = pending[position];
          if (state[other] != 'T') continue;
          ++attempts;
          const Fault& fault = faults[other];
          if (generator.extend(fault, MERGE_BACKTRACKS, addition) != Outcome::DETECTED) continue;
          for (const auto& [input, value] : addition) {
            if (fixed[input]) throw InternalError("merging set input " + std::to_string(input) + " twice");
            fixed[input] = 1;
            value_of[input] = uint8_t(value);
            ++assigned;
          }
          generator.add_to_cube(addition);
          state[other] = 'P';
          covered.push_back(other);
          ++merged_total;
        }
        generator.clear_cube();
      }

      Rng fill(Rng::mix(seed ^ Rng::mix(uint64_t(target) + 1)));
      std::vector<uint64_t> row(kept.words());
      for (auto& word : row) word = fill_mode == 'r' ? fill.next() : fill_mode == '1' ? ~uint64_t(0) : 0;
      if (!row.empty()) row.back() &= last_word;
      for (int input = 0; input < width; ++input) {
        if (!fixed[input]) continue;
        uint64_t bit = uint64_t(1) << (input & 63);
        row[input >> 6] = value_of[input] ? (row[input >> 6] | bit) : (row[input >> 6] & ~bit);
      }
      rows.push_back(std::move(row));
    }
    if (rows.empty()) break;

    PatternStore group(width);
    for (const auto& row : rows) std::copy(row.begin(), row.end(), group.append());
    load_block(circuit, group, columns, 0, int(rows.size()), block);
    std::vector<int> list;
    for (int index : live)
      if (state[index] != 'U') list.push_back(index);
    simulate_faults(pool, workers, block, faults, list, results);
    live.clear();
    for (size_t k = 0; k < list.size(); ++k) {
      if (results[k].mask)
        state[list[k]] = 'D';
      else
        live.push_back(list[k]);
    }
    for (int index : covered)
      if (state[index] != 'D')
        throw InternalError("the test generated for fault " + std::to_string(faults[index].id) + " does not detect it");
    for (const auto& row : rows) std::copy(row.begin(), row.end(), kept.append());
    std::fprintf(stderr, "atpg: %zu patterns, %zu faults tried, %zu merged, %zu live, %.0f s\n", kept.count(), cursor,
                 merged_total, live.size(), progress.lap());
  }
  phases.emplace_back("deterministic", clock.lap());
  size_t generated = kept.count();

  // reverse-order fault simulation drops the patterns that detect nothing first
  std::vector<int> detected;
  for (size_t k = 0; k < faults.size(); ++k)
    if (state[k] == 'D') detected.push_back(int(k));
  PatternStore final_patterns(width);
  if (compact) {
    std::vector<char> needed(kept.count(), 0);
    std::vector<int> list = detected;
    size_t blocks_total = (kept.count() + 63) / 64;
    for (size_t index = blocks_total; index-- > 0 && !list.empty();) {
      size_t start = index * 64;
      int count = int(std::min<size_t>(64, kept.count() - start));
      load_block(circuit, kept, columns, start, count, block);
      simulate_faults(pool, workers, block, faults, list, results);
      std::vector<int> rest;
      for (size_t k = 0; k < list.size(); ++k) {
        if (results[k].mask)
          needed[start + 63 - __builtin_clzll(results[k].mask)] = 1;
        else
          rest.push_back(list[k]);
      }
      list.swap(rest);
    }
    if (!list.empty())
      throw InternalError("compaction lost the detection of fault " + std::to_string(faults[list[0]].id));
    for (size_t pattern = 0; pattern < kept.count(); ++pattern)
      if (needed[pattern]) std::memcpy(final_patterns.append(), kept.row(pattern), kept.words() * 8);
  } else {
    final_patterns = std::move(kept);
  }
  phases.emplace_back("compact", clock.lap());

  // first detecting pattern and output in the final set
  std::vector<Grade> grades(faults.size());
  grade_patterns(circuit, pool, workers, final_patterns, columns, faults, identity(faults.size()), grades);
  for (size_t k = 0; k < faults.size(); ++k) {
    if ((grades[k].state == 'D') != (state[k] == 'D'))
      throw InternalError("fault " + std::to_string(faults[k].id) + " is " + state[k] + " but the final patterns " +
                          (grades[k].state == 'D' ? "detect it" : "miss it"));
    if (state[k] != 'D') grades[k].state = state[k];
  }
  phases.emplace_back("grade", clock.lap());

  if (!kinds.any()) write_patterns(command.get("patterns-out"), model, final_patterns);
  write_status(status_path, model, faults, grades);
  phases.emplace_back("write", clock.lap());
  print_summary("atpg", faults.size(), grades, long(final_patterns.count()), phases);
  std::printf("atpg: patterns given %zu random %zu deterministic %zu before compaction %zu, faults merged %zu\n",
              first_patterns.count(), random_count - first_patterns.count(), generated - random_count, generated,
              merged_total);
  return 0;
}

int run_fsim(const Command& command) {
  Clock clock;
  std::vector<std::pair<std::string, double>> phases;
  Kinds kinds = parse_kinds(command.get("free"), command.get("observe"));
  int threads = int(command.number("threads", 1, 1, 256));
  std::string status_path = command.need("status-out");
  Design design = read_design(command, true);
  const Model& model = design.model;
  const std::vector<Fault>& faults = design.faults;
  PatternStore patterns = read_patterns(command.need("patterns"), model);
  Circuit circuit(model, kinds);
  Pool pool(threads);
  Workers workers(circuit, pool.size());
  phases.emplace_back("read", clock.lap());

  std::vector<Grade> grades(faults.size());
  grade_patterns(circuit, pool, workers, patterns, kind_s_columns(circuit), faults, identity(faults.size()), grades);
  phases.emplace_back("grade", clock.lap());
  write_status(status_path, model, faults, grades);
  phases.emplace_back("write", clock.lap());
  print_summary("fsim", faults.size(), grades, long(patterns.count()), phases);
  return 0;
}

int run_sim(const Command& command) {
  Clock clock;
  std::vector<std::pair<std::string, double>> phases;
  command.number("threads", 1, 1, 256);
  std::string responses_path = command.need("responses-out");
  Design design = read_design(command, false);
  const Model& model = design.model;
  PatternStore patterns = read_patterns(command.need("patterns"), model);
  Circuit circuit(model, Kinds());
  std::vector<int> observed;
  for (const auto& output : model.outputs)
    if (output.kind == 's') observed.push_back(output.node);
  bool two = model.node_count != design.frame_nodes;
  if (command.has("toggles-out") && !two) throw InputError("sim: --toggles-out needs --frames 2");

  // each flip-flop's state node in both frames, and the second frame's state of each observed one
  std::vector<std::pair<int, int>> states;
  std::vector<std::pair<int, int>> captures;
  if (two) {
    std::map<std::string, int> state_of;
    for (const auto& input : model.inputs)
      if (input.kind == 's') {
        states.emplace_back(input.node, input.node + design.frame_nodes);
        state_of[input.name] = input.node + design.frame_nodes;
      }
    for (const auto& output : model.outputs)
      if (output.kind == 's') captures.emplace_back(state_of.at(output.name), output.node);
  }
  // capture-frame values of listed one-frame nodes
  std::vector<int> probes;
  std::unique_ptr<Writer> probed;
  if (command.has("probe") != command.has("probe-out")) throw InputError("sim: --probe and --probe-out go together");
  if (command.has("probe")) {
    if (!two) throw InputError("sim: --probe needs --frames 2");
    std::ifstream list(command.get("probe"));
    if (!list) throw InputError(command.get("probe") + ": cannot open file");
    std::string word;
    while (list >> word) {
      char* end = nullptr;
      long node = std::strtol(word.c_str(), &end, 10);
      if (*end || node < 0 || node >= design.frame_nodes)
        throw InputError(command.get("probe") + ": '" + word + "' is not a node of the model");
      probes.push_back(int(node) + design.frame_nodes);
    }
    probed.reset(new Writer(command.get("probe-out")));
    probed->text("probe " + model.name + " " + std::to_string(patterns.count()) + " " +
                 std::to_string(probes.size()) + "\n");
  }
  std::unique_ptr<Writer> toggles;
  if (command.has("toggles-out")) {
    toggles.reset(new Writer(command.get("toggles-out")));
    toggles->text("toggles " + model.name + " " + std::to_string(patterns.count()) + "\n");
  }
  phases.emplace_back("read", clock.lap());

  Writer out(responses_path);
  out.text("responses " + model.name + " " + std::to_string(patterns.count()) + " " + std::to_string(observed.size()) +
           "\n");
  GoodBlock block;
  std::vector<int> columns = kind_s_columns(circuit);
  std::string line;
  for (size_t start = 0; start < patterns.count(); start += 64) {
    int count = int(std::min<size_t>(64, patterns.count() - start));
    load_block(circuit, patterns, columns, start, count, block);
    for (int k = 0; k < count; ++k) {
      line = "r " + std::to_string(start + k);
      if (!observed.empty()) line += ' ';
      for (int node : observed) {
        if ((block.one[node] >> k) & 1)
          line += '1';
        else if ((block.zero[node] >> k) & 1)
          line += '0';
        else
          line += 'X';
      }
      line += '\n';
      out.text(line);
    }
    if (probed) {
      for (int k = 0; k < count; ++k) {
        line = "v " + std::to_string(start + k) + " ";
        for (int node : probes) line += (block.one[node] >> k) & 1 ? '1' : (block.zero[node] >> k) & 1 ? '0' : 'X';
        line += '\n';
        probed->text(line);
      }
    }
    // known values that change at the launch edge (flip-flops and every node) and at the capture edge
    if (toggles) {
      auto changed = [&](int first, int second, int k) {
        uint64_t bit = uint64_t(1) << k;
        return ((block.one[first] & block.zero[second]) | (block.zero[first] & block.one[second])) & bit ? 1 : 0;
      };
      for (int k = 0; k < count; ++k) {
        long launch_flops = 0, capture_flops = 0, launch_nodes = 0;
        for (const auto& [first, second] : states) launch_flops += changed(first, second, k);
        for (const auto& [state, capture] : captures) capture_flops += changed(state, capture, k);
        for (int node = 0; node < design.frame_nodes; ++node) launch_nodes += changed(node, node + design.frame_nodes, k);
        toggles->text("t " + std::to_string(start + k) + " " + std::to_string(launch_flops) + " " +
                      std::to_string(capture_flops) + " " + std::to_string(launch_nodes) + "\n");
      }
    }
  }
  out.close();
  if (toggles) toggles->close();
  if (probed) probed->close();
  phases.emplace_back("simulate", clock.lap());
  std::printf("sim: patterns %zu outputs %zu\n", patterns.count(), observed.size());
  std::printf("sim: seconds read %.2f simulate %.2f\n", phases[0].second, phases[1].second);
  return 0;
}

int run_prove(const Command& command) {
  Clock clock;
  std::vector<std::pair<std::string, double>> phases;
  Kinds kinds = parse_kinds(command.get("free"), command.get("observe"));
  int threads = int(command.number("threads", 1, 1, 256));
  long limit = long(command.number("backtracks", 100000, 0, INT64_MAX));
  std::string status_path = command.need("status-out");
  Design design = read_design(command, true);
  const Model& model = design.model;
  const std::vector<Fault>& faults = design.faults;
  Circuit circuit(model, kinds);
  Pool pool(threads);
  Workers workers(circuit, 0);
  phases.emplace_back("read", clock.lap());

  std::vector<Grade> grades(faults.size());
  workers.prepare_generators(circuit, pool.size());
  pool.run(faults.size(), 1, [&](int worker, size_t begin, size_t end) {
    Podem& generator = *workers.generators[worker];
    std::vector<std::pair<int, int>> test;
    for (size_t k = begin; k < end; ++k) {
      Outcome outcome = generator.run(faults[k], limit, test);
      grades[k].state = outcome == Outcome::DETECTED ? 'D' : outcome == Outcome::UNTESTABLE ? 'U' : 'A';
    }
  });
  phases.emplace_back("prove", clock.lap());
  write_status(status_path, model, faults, grades);
  phases.emplace_back("write", clock.lap());
  print_summary("prove", faults.size(), grades, -1, phases);
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  try {
    Command command = parse_command(argc, argv);
    if (command.name == "atpg") return run_atpg(command);
    if (command.name == "fsim") return run_fsim(command);
    if (command.name == "sim") return run_sim(command);
    return run_prove(command);
  } catch (const InputError& error) {
    std::fprintf(stderr, "%s: %s\n", PROGRAM, error.what());
    if (argc < 2 || std::strstr(error.what(), "command")) std::fputs(USAGE, stderr);
    return 1;
  } catch (const InternalError& error) {
    std::fprintf(stderr, "%s: internal error: %s\n", PROGRAM, error.what());
    return 2;
  } catch (const std::bad_alloc&) {
    std::fprintf(stderr, "%s: out of memory\n", PROGRAM);
    return 2;
  }
}
