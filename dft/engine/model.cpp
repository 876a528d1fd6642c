#include "model.h"

#include <fstream>
#include <unordered_map>
#include <limits>
#include <unordered_set>

namespace {

class LineReader {
 public:
  explicit LineReader(const std::string& path) : path_(path), stream_(path) {
    if (!stream_) throw InputError(path + ": cannot open file");
  }

  // next record split into fields, false at end of file
  bool next(std::vector<std::string>& fields) {
    std::string text;
    while (std::getline(stream_, text)) {
      ++line_;
      if (text.empty() || text[0] == '#') continue;
      fields.clear();
      size_t start = 0;
      while (true) {
        size_t end = text.find(' ', start);
        std::string field = text.substr(start, end == std::string::npos ? std::string::npos : end - start);
        if (field.empty()) fail("empty field (fields are separated by single spaces)");
        for (char ch : field)
          if (ch < 33 || ch > 126) fail("field '" + printable(field) + "' holds a blank or control character");
        fields.push_back(field);
        if (end == std::string::npos) break;
        start = end + 1;
      }
      return true;
    }
    if (stream_.bad()) throw InputError(path_ + ": read error");
    return false;
  }

  [[noreturn]] void fail(const std::string& message) const {
    throw InputError(path_ + ":" + std::to_string(line_) + ": " + message);
  }
  [[noreturn]] void fail_at(int line, const std::string& message) const {
    throw InputError(path_ + ":" + std::to_string(line) + ": " + message);
  }

  long long integer(const std::string& field, long long low, long long high, const char* what) const {
    size_t position = 0;
    bool negative = false;
    if (field[0] == '-') {
      negative = true;
      position = 1;
    }
    if (position == field.size()) fail(std::string(what) + " '" + field + "' is not an integer");
    long long value = 0;
    for (; position < field.size(); ++position) {
      char ch = field[position];
      if (ch < '0' || ch > '9') fail(std::string(what) + " '" + field + "' is not an integer");
      if (value > (std::numeric_limits<long long>::max() - (ch - '0')) / 10)
        fail(std::string(what) + " '" + field + "' is too large");
      value = value * 10 + (ch - '0');
    }
    if (negative) value = -value;
    if (value < low || value > high)
      fail(std::string(what) + " " + field + " is out of range " + std::to_string(low) + ".." + std::to_string(high));
    return value;
  }

  int line() const { return line_; }

 private:
  static std::string printable(const std::string& text) {
    std::string out;
    for (char ch : text) out += (ch < 32 || ch > 126) ? '?' : ch;
    return out;
  }

  std::string path_;
  std::ifstream stream_;
  int line_ = 0;
};

bool parse_type(const std::string& name, uint8_t& type, int& low, int& high) {
  static const struct {
    const char* name;
    NodeType type;
    int low, high;
  } table[] = {
      {"I", INPUT, 0, 0}, {"C0", CONST0, 0, 0}, {"C1", CONST1, 0, 0}, {"B", BUF, 1, 1},
      {"N", NOT, 1, 1},   {"A", AND, 1, -1},    {"NA", NAND, 1, -1},  {"O", OR, 1, -1},
      {"NO", NOR, 1, -1}, {"X", XOR, 1, -1},    {"XN", XNOR, 1, -1},  {"M", MUX, 3, 3},
  };
  for (const auto& entry : table)
    if (name == entry.name) {
      type = entry.type;
      low = entry.low;
      high = entry.high;
      return true;
    }
  return false;
}

void expect_fields(const LineReader& reader, const std::vector<std::string>& fields, size_t count) {
  if (fields.size() != count)
    reader.fail("'" + fields[0] + "' record takes " + std::to_string(count) + " fields, found " +
                std::to_string(fields.size()));
}

}  // namespace

Model read_model(const std::string& path) {
  LineReader reader(path);
  Model model;
  model.path = path;
  std::vector<std::string> fields;
  int header_line = 0;
  std::vector<int> input_line;
  model.fanin_start.push_back(0);

  while (reader.next(fields)) {
    const std::string& record = fields[0];
    if (!header_line) {
      if (record != "model") reader.fail("expected the 'model NAME NODES' header");
      expect_fields(reader, fields, 3);
      model.name = fields[1];
      model.node_count = int(reader.integer(fields[2], 0, std::numeric_limits<int>::max() - 1, "node count"));
      header_line = reader.line();
      model.input_of_node.assign(model.node_count, -1);
      input_line.assign(model.node_count, 0);
      continue;
    }
    if (record == "n") {
      int node = int(model.type.size());
      if (node >= model.node_count)
        reader.fail("more 'n' records than the " + std::to_string(model.node_count) + " nodes of the header");
      uint8_t type;
      int low, high;
      if (fields.size() < 2 || !parse_type(fields[1], type, low, high))
        reader.fail("unknown node type '" + (fields.size() < 2 ? std::string() : fields[1]) + "'");
      int count = int(fields.size()) - 2;
      if (count < low || (high >= 0 && count > high))
        reader.fail("node type " + fields[1] + " with " + std::to_string(count) + " fanins");
      for (int k = 0; k < count; ++k) {
        long long fanin = reader.integer(fields[2 + k], 0, std::numeric_limits<int>::max(), "fanin");
        if (fanin >= node)
          reader.fail("fanin " + fields[2 + k] + " of node " + std::to_string(node) + " is not smaller than the node");
        model.fanins.push_back(int(fanin));
      }
      model.type.push_back(type);
      model.fanin_start.push_back(int(model.fanins.size()));
    } else if (record == "i") {
      expect_fields(reader, fields, 5);
      int node = int(reader.integer(fields[1], 0, model.node_count - 1, "node"));
      if (fields[2].size() != 1 || std::string("sftn").find(fields[2][0]) == std::string::npos)
        reader.fail("input kind '" + fields[2] + "' is not s, f, t or n");
      char kind = fields[2][0];
      const std::string& value = fields[3];
      uint8_t code = VX;
      if (kind == 's') {
        if (value != "-") reader.fail("a kind-s input takes value '-', found '" + value + "'");
      } else if (value == "0") {
        code = V0;
      } else if (value == "1") {
        code = V1;
      } else if (value != "X" || kind == 't') {
        reader.fail(std::string("value '") + value + "' is not allowed for a kind-" + kind + " input");
      }
      if (model.input_of_node[node] >= 0)
        reader.fail("node " + fields[1] + " already has an 'i' record (line " + std::to_string(input_line[node]) + ")");
      model.input_of_node[node] = int(model.inputs.size());
      input_line[node] = reader.line();
      model.inputs.push_back({node, kind, code, fields[4]});
    } else if (record == "o") {
      expect_fields(reader, fields, 4);
      int node = int(reader.integer(fields[1], 0, model.node_count - 1, "node"));
      if (fields[2] != "s" && fields[2] != "f" && fields[2] != "n")
        reader.fail("output kind '" + fields[2] + "' is not s, f or n");
      model.outputs.push_back({node, fields[2][0], fields[3]});
    } else if (record == "model") {
      reader.fail("second 'model' header (first at line " + std::to_string(header_line) + ")");
    } else {
      reader.fail("unknown record '" + record + "'");
    }
  }

  if (!header_line) throw InputError(path + ": no 'model' header");
  if (int(model.type.size()) != model.node_count)
    reader.fail_at(header_line, "header gives " + std::to_string(model.node_count) + " nodes, the file has " +
                                    std::to_string(model.type.size()) + " 'n' records");
  for (int node = 0; node < model.node_count; ++node) {
    bool is_input = model.type[node] == INPUT;
    int record = model.input_of_node[node];
    if (is_input && record < 0)
      reader.fail_at(header_line, "input node " + std::to_string(node) + " has no 'i' record");
    if (!is_input && record >= 0)
      reader.fail_at(input_line[node], "'i' record for node " + std::to_string(node) + ", which is not an I node");
  }
  return model;
}

std::vector<Fault> read_faults(const std::string& path, const Model& model) {
  LineReader reader(path);
  std::vector<Fault> faults;
  std::unordered_set<long long> seen;
  std::vector<std::string> fields;
  while (reader.next(fields)) {
    if (fields[0] != "f") reader.fail("unknown record '" + fields[0] + "'");
    expect_fields(reader, fields, 4);
    long long id = reader.integer(fields[1], std::numeric_limits<long long>::min() + 1,
                                  std::numeric_limits<long long>::max(), "fault id");
    int node = int(reader.integer(fields[2], 0, model.node_count - 1, "node"));
    int value = int(reader.integer(fields[3], 0, 1, "stuck value"));
    if (!seen.insert(id).second) reader.fail("fault id " + fields[1] + " appears twice");
    faults.push_back({id, node, value});
  }
  return faults;
}

PatternStore read_patterns(const std::string& path, const Model& model) {
  LineReader reader(path);
  int width = 0;
  for (const auto& input : model.inputs)
    if (input.kind == 's') ++width;
  PatternStore store(width);
  std::vector<std::string> fields;
  int header_line = 0;
  long long expected = 0;
  while (reader.next(fields)) {
    if (!header_line) {
      if (fields[0] != "patterns") reader.fail("expected the 'patterns MODEL COUNT WIDTH' header");
      expect_fields(reader, fields, 4);
      if (fields[1] != model.name) reader.fail("patterns of model '" + fields[1] + "', not '" + model.name + "'");
      expected = reader.integer(fields[2], 0, std::numeric_limits<int>::max(), "pattern count");
      if (reader.integer(fields[3], 0, std::numeric_limits<int>::max(), "width") != width)
        reader.fail("width " + fields[3] + " does not match the model's " + std::to_string(width) + " kind-s inputs");
      header_line = reader.line();
      continue;
    }
    if (fields[0] != "p") reader.fail("unknown record '" + fields[0] + "'");
    // a model without kind-s inputs has empty patterns, written as 'p INDEX'
    expect_fields(reader, fields, width ? 3 : 2);
    long long index = reader.integer(fields[1], 0, std::numeric_limits<int>::max(), "pattern index");
    if (index != (long long)store.count())
      reader.fail("pattern index " + fields[1] + " where " + std::to_string(store.count()) + " was due");
    if (index >= expected) reader.fail("more patterns than the " + std::to_string(expected) + " of the header");
    const std::string bits = width ? fields[2] : std::string();
    if (int(bits.size()) != width)
      reader.fail("pattern has " + std::to_string(bits.size()) + " bits, the width is " + std::to_string(width));
    uint64_t* row = store.append();
    for (int column = 0; column < width; ++column) {
      char ch = bits[column];
      if (ch == '1')
        row[column >> 6] |= uint64_t(1) << (column & 63);
      else if (ch != '0')
        reader.fail(std::string("pattern bit '") + ch + "' is not 0 or 1");
    }
  }
  if (!header_line) throw InputError(path + ": no 'patterns' header");
  if ((long long)store.count() != expected)
    reader.fail_at(header_line, "header gives " + std::to_string(expected) + " patterns, the file has " +
                                    std::to_string(store.count()));
  return store;
}

Model two_frames(const Model& one) {
  int count = one.node_count;
  if (count > std::numeric_limits<int>::max() / 2 - 1) throw InputError(one.path + ": too many nodes for two frames");
  std::unordered_map<std::string, int> captured;
  for (const auto& output : one.outputs)
    if (output.kind == 's' && !captured.emplace(output.name, output.node).second)
      throw InputError(one.path + ": flip-flop '" + output.name + "' is observed twice");
  Model two;
  two.name = one.name;
  two.path = one.path;
  two.node_count = 2 * count;
  two.type = one.type;
  two.fanins = one.fanins;
  two.fanin_start = one.fanin_start;
  two.inputs = one.inputs;
  two.input_of_node = one.input_of_node;
  two.input_of_node.resize(two.node_count, -1);
  // A captured flip-flop whose clock gate is off keeps its state: its capture is a multiplexer whose
  // low input is its own state node. In the capture frame that input reads the stored state from the
  // link, not the output pin, so that a delay on the pin is not seen long after it has passed.
  std::unordered_map<int, int> held;
  std::unordered_map<std::string, int> state_of;
  for (const auto& input : one.inputs)
    if (input.kind == 's') state_of[input.name] = input.node;
  for (const auto& output : one.outputs) {
    if (output.kind != 's' || one.type[output.node] != MUX) continue;
    auto state = state_of.find(output.name);
    if (state != state_of.end() && one.fanin_list(output.node)[1] == state->second) held[output.node] = output.node;
  }
  size_t linked = 0;
  for (int node = 0; node < count; ++node) {
    if (one.type[node] == INPUT) {
      const InputRecord& input = one.inputs[one.input_of_node[node]];
      int source = node;
      if (input.kind == 's') {
        auto found = captured.find(input.name);
        if (found != captured.end()) {
          source = found->second;
          ++linked;
        }
      }
      two.type.push_back(BUF);
      two.fanins.push_back(source);
    } else {
      two.type.push_back(one.type[node]);
      const int* list = one.fanin_list(node);
      for (int k = 0; k < one.fanin_count(node); ++k)
        two.fanins.push_back(k == 1 && held.count(node) ? node : list[k] + count);
    }
    two.fanin_start.push_back(int(two.fanins.size()));
  }
  if (linked != captured.size())
    throw InputError(one.path + ": " + std::to_string(captured.size() - linked) +
                     " observed flip-flops have no kind-s input of the same name");
  for (const auto& output : one.outputs) two.outputs.push_back({output.node + count, output.kind, output.name});
  return two;
}

void to_transition(std::vector<Fault>& faults, int frame_nodes) {
  for (auto& fault : faults) {
    fault.cond = fault.node;
    fault.cond_value = fault.value;
    fault.node += frame_nodes;
  }
}
