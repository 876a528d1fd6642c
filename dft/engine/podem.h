#pragma once

#include <utility>
#include <vector>

#include "circuit.h"

enum class Outcome { DETECTED, UNTESTABLE, ABORTED };

// path-oriented test generation for one stuck-at fault on the three-valued good and faulty machines
class Podem {
 public:
  explicit Podem(const Circuit& circuit);

  // on DETECTED, test holds (assignable index, value) for the inputs that the test sets
  Outcome run(const Fault& fault, long limit, std::vector<std::pair<int, int>>& test);

  // a cube of fixed inputs that extend() builds on; test then holds only the inputs it adds
  void clear_cube();
  void add_to_cube(const std::vector<std::pair<int, int>>& test);
  Outcome extend(const Fault& fault, long limit, std::vector<std::pair<int, int>>& test);
  long backtracks() const { return backtracks_; }

 private:
  enum class Step { DETECTED, FAIL, DECIDE };

  struct Change {
    int node;
    uint8_t good;
    uint8_t faulty;
  };
  struct Decision {
    int node;
    int value;
    bool flipped;
    size_t mark;
  };

  Outcome search(const Fault& fault, long limit, std::vector<std::pair<int, int>>& test);
  Step analyze(int& input, int& input_value);
  bool objective(int gate, int& input, int& input_value);
  bool backtrace(int node, int value, int& input, int& input_value);
  bool path_from_site();
  bool path_from(int node);
  bool carries(int node);
  bool stuck_unknown(int node, int machine);
  void assign(int node, int value);
  void set(int node, uint8_t good, uint8_t faulty);
  void propagate();
  void undo(size_t mark);
  void next_stamp(uint32_t& stamp, std::vector<uint32_t>& marks);

  bool open(int node) const { return good_[node] == VX || faulty_[node] == VX; }
  bool known_equal(int node) const { return good_[node] != VX && faulty_[node] != VX && good_[node] == faulty_[node]; }
  bool differs(int node) const { return good_[node] != VX && faulty_[node] != VX && good_[node] != faulty_[node]; }
  uint32_t cost(int node, int value) const { return value ? circuit_.cost1[node] : circuit_.cost0[node]; }
  uint32_t cheaper(int node) const { return circuit_.cost1[node] < circuit_.cost0[node] ? 1 : 0; }

  const Circuit& circuit_;
  const std::vector<uint32_t>* distance_ = nullptr;
  int site_ = -1;
  int value_ = 0;
  uint8_t site_code_ = VX;
  int cond_ = -1;
  int cond_value_ = 0;
  uint8_t cond_code_ = VX;
  long backtracks_ = 0;

  std::vector<uint8_t> good_;
  std::vector<uint8_t> faulty_;
  std::vector<Change> trail_;
  std::vector<Decision> decisions_;

  std::vector<std::vector<int>> buckets_;
  std::vector<uint32_t> queued_;
  uint32_t queue_stamp_ = 0;
  int low_ = 0;
  int top_ = -1;

  std::vector<uint32_t> visited_;
  uint32_t visit_stamp_ = 0;
  std::vector<uint32_t> region_;
  uint32_t region_stamp_ = 0;
  std::vector<uint32_t> path_seen_;
  std::vector<uint8_t> path_ok_;
  uint32_t path_stamp_ = 0;

  std::vector<uint32_t> stuck_seen_[2];
  std::vector<uint8_t> stuck_;
  uint32_t stuck_stamp_ = 0;

  std::vector<int> frontier_;
  std::vector<int> stack_;
  std::vector<std::pair<int, int>> walk_;
  std::vector<std::pair<int, int>> choices_;
  std::vector<std::pair<int, int>> unknown_walk_;
};
