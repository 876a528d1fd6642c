#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

enum NodeType : uint8_t { INPUT, CONST0, CONST1, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX };

// scalar three-valued codes, bit 0 for a known one and bit 1 for a known zero
constexpr uint8_t VX = 0;
constexpr uint8_t V1 = 1;
constexpr uint8_t V0 = 2;

inline uint8_t code_of(int value) { return value ? V1 : V0; }

class InputError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

struct InputRecord {
  int node;
  char kind;
  uint8_t value;
  std::string name;
};

struct OutputRecord {
  int node;
  char kind;
  std::string name;
};

struct Model {
  std::string name;
  std::string path;
  int node_count = 0;
  std::vector<uint8_t> type;
  std::vector<int> fanin_start;
  std::vector<int> fanins;
  std::vector<InputRecord> inputs;
  std::vector<OutputRecord> outputs;
  std::vector<int> input_of_node;

  int fanin_count(int node) const { return fanin_start[node + 1] - fanin_start[node]; }
  const int* fanin_list(int node) const { return fanins.data() + fanin_start[node]; }
};

// a stuck value at node, which acts only in patterns where the good machine holds cond_value at cond
struct Fault {
  long long id;
  int node;
  int value;
  int cond = -1;
  int cond_value = 0;
};

class PatternStore {
 public:
  explicit PatternStore(int width = 0) { reset(width); }

  void reset(int width) {
    width_ = width;
    words_ = (width + 63) / 64;
    count_ = 0;
    data_.clear();
  }
  int width() const { return width_; }
  int words() const { return words_; }
  size_t count() const { return count_; }
  const uint64_t* row(size_t pattern) const { return data_.data() + pattern * words_; }
  uint64_t* row(size_t pattern) { return data_.data() + pattern * words_; }
  bool bit(size_t pattern, int column) const { return (row(pattern)[column >> 6] >> (column & 63)) & 1; }

  uint64_t* append() {
    data_.resize(data_.size() + words_, 0);
    return row(count_++);
  }

 private:
  int width_ = 0;
  int words_ = 0;
  size_t count_ = 0;
  std::vector<uint64_t> data_;
};

Model read_model(const std::string& path);
std::vector<Fault> read_faults(const std::string& path, const Model& model);
// columns are the kind-s inputs in record order
PatternStore read_patterns(const std::string& path, const Model& model);

// Launch and capture frames of a one-frame model: the first frame's nodes, then a copy whose scan
// inputs take the first frame's captures where the model observes that flip-flop and keep their load
// where it does not. Other inputs hold their value, and only the second frame is observed.
Model two_frames(const Model& model);

// a transition fault on a one-frame node: the value before the launch, kept past the capture edge
void to_transition(std::vector<Fault>& faults, int frame_nodes);
