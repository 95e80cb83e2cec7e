// Stuck-at fault simulation and PODEM test generation on a capture model written by scripts/atpg.py
#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

using Clock = std::chrono::steady_clock;

// Three-valued word: bit i of one set means 1, of zero set means 0, neither means X.
struct Word {
  uint64_t one = 0;
  uint64_t zero = 0;
};

inline bool operator==(const Word& a, const Word& b) { return a.one == b.one && a.zero == b.zero; }
inline bool operator!=(const Word& a, const Word& b) { return !(a == b); }

const Word kZero{0, ~0ULL};
const Word kOne{~0ULL, 0};
const Word kUnknown{0, 0};

enum Op : int8_t { kInput = 0, kNot, kAnd, kOr, kXor, kConst0, kConst1 };

struct Token {
  Op op;
  int8_t input;
};

struct CellType {
  int inputs = 0;
  std::vector<Token> program;
  int buffer = -1;  // 0 for a buffer, 1 for an inverter, -1 otherwise
};

enum SourceKind { kFree, kFixed, kTie, kMemory };

struct Source {
  int signal;
  SourceKind kind;
  int value;
};

struct Fault {
  int signal;
  int gate;  // -1 for the stem of signal
  int pin;
  int value;
};

// fault classes in the result file
enum Class : char {
  kPattern = 'P',
  kUnused = 'U',
  kTied = 'T',
  kMemoryBlocked = 'M',
  kModeBlocked = 'C',
  kRedundant = 'R',
  kUnresolved = 'Q',
  kAborted = 'A',
  kNotTargeted = 'N',
  kOpen = '?',
};

[[noreturn]] void fail(const std::string& message) {
  std::fprintf(stdout, "atpg_engine: error: %s\n", message.c_str());
  std::fflush(stdout);
  std::exit(2);
}

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ULL + 0x632BE59BD9B4E019ULL) {}
  uint64_t next() {
    uint64_t z = (state += 0x9E3779B97F4A7C15ULL);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
    return z ^ (z >> 31);
  }
};

struct Model {
  std::vector<CellType> types;
  int signals = 0;
  std::vector<int> gate_type, gate_out, input_begin, inputs;
  std::vector<int> driver;
  std::vector<Source> sources;
  std::vector<int> source_of;  // signal to source index, -1 otherwise
  std::vector<int> observe, memory_observe;
  std::vector<char> observed, memory_observed;
  std::vector<Fault> faults;

  std::vector<int> fanout_begin, fanout_gate, fanout_pin;
  std::vector<int> order, level;
  int levels = 0;

  int gates() const { return static_cast<int>(gate_type.size()); }
  int arity(int g) const { return input_begin[g + 1] - input_begin[g]; }
  const int* gate_inputs(int g) const { return &inputs[input_begin[g]]; }
};

Word eval(const CellType& type, const Word* in) {
  Word stack[32];
  int top = 0;
  for (const Token& token : type.program) {
    switch (token.op) {
      case kInput: stack[top++] = in[token.input]; break;
      case kConst0: stack[top++] = kZero; break;
      case kConst1: stack[top++] = kOne; break;
      case kNot: std::swap(stack[top - 1].one, stack[top - 1].zero); break;
      case kAnd: {
        Word b = stack[--top];
        Word& a = stack[top - 1];
        a = Word{a.one & b.one, a.zero | b.zero};
        break;
      }
      case kOr: {
        Word b = stack[--top];
        Word& a = stack[top - 1];
        a = Word{a.one | b.one, a.zero & b.zero};
        break;
      }
      case kXor: {
        Word b = stack[--top];
        Word& a = stack[top - 1];
        a = Word{(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
        break;
      }
    }
  }
  return stack[0];
}

std::string next_word(std::istream& in, const char* what) {
  std::string word;
  if (!(in >> word)) fail(std::string("model ends early, expected ") + what);
  return word;
}

long next_number(std::istream& in, const char* what) {
  std::string word = next_word(in, what);
  char* end = nullptr;
  long value = std::strtol(word.c_str(), &end, 10);
  if (*end) fail(std::string("model: expected a number for ") + what + ", read '" + word + "'");
  return value;
}

void expect(std::istream& in, const char* keyword) {
  std::string word = next_word(in, keyword);
  if (word != keyword) fail(std::string("model: expected '") + keyword + "', read '" + word + "'");
}

Model read_model(const std::string& path) {
  std::ifstream in(path);
  if (!in) fail("can't open model " + path);
  Model model;
  expect(in, "atpg-model");
  if (next_number(in, "version") != 1) fail("model version is not 1");

  expect(in, "types");
  long type_count = next_number(in, "type count");
  model.types.resize(type_count);
  for (long t = 0; t < type_count; ++t) {
    expect(in, "type");
    if (next_number(in, "type id") != t) fail("type ids out of order");
    CellType& type = model.types[t];
    type.inputs = next_number(in, "type inputs");
    long tokens = next_number(in, "type tokens");
    int depth = 0;
    for (long k = 0; k < tokens; ++k) {
      std::string word = next_word(in, "token");
      Token token{kInput, 0};
      if (word[0] == 'a') {
        token.input = static_cast<int8_t>(std::atoi(word.c_str() + 1));
        if (token.input < 0 || token.input >= type.inputs) fail("type " + std::to_string(t) + ": bad input " + word);
        ++depth;
      } else if (word == "!") {
        token.op = kNot;
      } else if (word == "&" || word == "|" || word == "^") {
        token.op = word == "&" ? kAnd : word == "|" ? kOr : kXor;
        --depth;
      } else if (word == "0" || word == "1") {
        token.op = word == "0" ? kConst0 : kConst1;
        ++depth;
      } else {
        fail("type " + std::to_string(t) + ": unknown token " + word);
      }
      if (depth < 1 || depth > 31) fail("type " + std::to_string(t) + ": malformed program");
      type.program.push_back(token);
    }
    if (depth != 1) fail("type " + std::to_string(t) + ": program leaves " + std::to_string(depth) + " values");
    if (type.inputs == 1 && type.program.size() == 1 && type.program[0].op == kInput) type.buffer = 0;
    if (type.inputs == 1 && type.program.size() == 2 && type.program[0].op == kInput && type.program[1].op == kNot)
      type.buffer = 1;
  }

  expect(in, "signals");
  model.signals = next_number(in, "signal count");
  model.driver.assign(model.signals, -1);
  model.source_of.assign(model.signals, -1);

  expect(in, "gates");
  long gate_count = next_number(in, "gate count");
  model.input_begin.push_back(0);
  for (long g = 0; g < gate_count; ++g) {
    expect(in, "g");
    long type = next_number(in, "gate type");
    if (type < 0 || type >= type_count) fail("gate " + std::to_string(g) + ": unknown type");
    long out = next_number(in, "gate output");
    if (out < 0 || out >= model.signals) fail("gate " + std::to_string(g) + ": bad output signal");
    if (model.driver[out] != -1) fail("signal " + std::to_string(out) + " has two drivers");
    model.driver[out] = g;
    model.gate_type.push_back(type);
    model.gate_out.push_back(out);
    for (int k = 0; k < model.types[type].inputs; ++k) {
      long signal = next_number(in, "gate input");
      if (signal < 0 || signal >= model.signals) fail("gate " + std::to_string(g) + ": bad input signal");
      model.inputs.push_back(signal);
    }
    model.input_begin.push_back(model.inputs.size());
  }

  expect(in, "sources");
  long source_count = next_number(in, "source count");
  for (long k = 0; k < source_count; ++k) {
    expect(in, "s");
    Source source;
    source.signal = next_number(in, "source signal");
    std::string kind = next_word(in, "source kind");
    source.value = next_number(in, "source value");
    if (kind == "free") source.kind = kFree;
    else if (kind == "fixed") source.kind = kFixed;
    else if (kind == "tie") source.kind = kTie;
    else if (kind == "memory") source.kind = kMemory;
    else fail("unknown source kind " + kind);
    if (source.signal < 0 || source.signal >= model.signals) fail("bad source signal");
    if (model.driver[source.signal] != -1 || model.source_of[source.signal] != -1)
      fail("source signal " + std::to_string(source.signal) + " also has a driver");
    model.source_of[source.signal] = model.sources.size();
    model.sources.push_back(source);
  }
  for (int s = 0; s < model.signals; ++s)
    if (model.driver[s] == -1 && model.source_of[s] == -1) fail("signal " + std::to_string(s) + " has no driver");

  model.observed.assign(model.signals, 0);
  model.memory_observed.assign(model.signals, 0);
  expect(in, "observe");
  long observe_count = next_number(in, "observe count");
  for (long k = 0; k < observe_count; ++k) {
    expect(in, "o");
    long signal = next_number(in, "observed signal");
    if (signal < 0 || signal >= model.signals) fail("bad observed signal");
    model.observe.push_back(signal);
    model.observed[signal] = 1;
  }
  expect(in, "memobs");
  long memory_count = next_number(in, "memory input count");
  for (long k = 0; k < memory_count; ++k) {
    expect(in, "m");
    long signal = next_number(in, "memory input");
    if (signal < 0 || signal >= model.signals) fail("bad memory input");
    model.memory_observe.push_back(signal);
    model.memory_observed[signal] = 1;
  }

  expect(in, "faults");
  long fault_count = next_number(in, "fault count");
  for (long k = 0; k < fault_count; ++k) {
    expect(in, "f");
    Fault fault;
    fault.signal = next_number(in, "fault signal");
    fault.gate = next_number(in, "fault gate");
    fault.pin = next_number(in, "fault pin");
    fault.value = next_number(in, "fault value");
    if (fault.signal < 0 || fault.signal >= model.signals || fault.gate >= gate_count || fault.value < 0 ||
        fault.value > 1)
      fail("fault " + std::to_string(k) + " is out of range");
    if (fault.gate >= 0 && (fault.pin < 0 || fault.pin >= model.arity(fault.gate) ||
                            model.gate_inputs(fault.gate)[fault.pin] != fault.signal))
      fail("fault " + std::to_string(k) + " names a pin that its gate does not have on that signal");
    model.faults.push_back(fault);
  }
  expect(in, "end");

  // fanout
  std::vector<int> count(model.signals + 1, 0);
  for (int g = 0; g < model.gates(); ++g)
    for (int k = 0; k < model.arity(g); ++k) ++count[model.gate_inputs(g)[k] + 1];
  for (int s = 0; s < model.signals; ++s) count[s + 1] += count[s];
  model.fanout_begin = count;
  model.fanout_gate.resize(model.inputs.size());
  model.fanout_pin.resize(model.inputs.size());
  std::vector<int> fill(count.begin(), count.end() - 1);
  for (int g = 0; g < model.gates(); ++g)
    for (int k = 0; k < model.arity(g); ++k) {
      int s = model.gate_inputs(g)[k];
      model.fanout_gate[fill[s]] = g;
      model.fanout_pin[fill[s]++] = k;
    }

  // levels, and a loop fails
  model.level.assign(model.signals, 0);
  std::vector<int> pending(model.gates());
  std::vector<int> ready;
  for (int g = 0; g < model.gates(); ++g) {
    pending[g] = model.arity(g);
    if (!pending[g]) ready.push_back(g);
  }
  std::vector<int> queue;
  for (int s = 0; s < model.signals; ++s)
    if (model.driver[s] == -1) queue.push_back(s);
  for (int g : ready) queue.push_back(model.gate_out[g]);
  for (int g : ready) model.order.push_back(g);
  size_t head = 0;
  while (head < queue.size()) {
    int s = queue[head++];
    for (int k = model.fanout_begin[s]; k < model.fanout_begin[s + 1]; ++k) {
      int g = model.fanout_gate[k];
      if (--pending[g] == 0) {
        int level = 0;
        for (int j = 0; j < model.arity(g); ++j) level = std::max(level, model.level[model.gate_inputs(g)[j]]);
        model.level[model.gate_out[g]] = level + 1;
        model.levels = std::max(model.levels, level + 2);
        model.order.push_back(g);
        queue.push_back(model.gate_out[g]);
      }
    }
  }
  if (static_cast<int>(model.order.size()) != model.gates()) {
    for (int g = 0; g < model.gates(); ++g)
      if (pending[g]) fail("combinational loop in the capture model through gate " + std::to_string(g));
  }
  model.levels = std::max(model.levels, 1);
  return model;
}

// Parallel-pattern good machine and single-fault propagation
struct Simulator {
  const Model& m;
  std::vector<Word> good;
  std::vector<Word> faulty;
  std::vector<uint32_t> stamp;
  std::vector<uint32_t> gate_stamp;
  uint32_t epoch = 0;
  std::vector<std::vector<int>> buckets;
  std::vector<int> changed;

  explicit Simulator(const Model& model)
      : m(model), good(model.signals), faulty(model.signals), stamp(model.signals, 0),
        gate_stamp(model.gates(), 0), buckets(model.levels + 1) {}

  Word value(int s) const { return stamp[s] == epoch ? faulty[s] : good[s]; }

  void simulate_good(const std::vector<Word>& source_values) {
    for (size_t k = 0; k < m.sources.size(); ++k) good[m.sources[k].signal] = source_values[k];
    Word in[64];
    for (int g : m.order) {
      const int* gi = m.gate_inputs(g);
      for (int k = 0; k < m.arity(g); ++k) in[k] = good[gi[k]];
      good[m.gate_out[g]] = eval(m.types[m.gate_type[g]], in);
    }
  }

  Word eval_faulty(int g, int forced_pin, const Word& forced) {
    Word in[64];
    const int* gi = m.gate_inputs(g);
    for (int k = 0; k < m.arity(g); ++k) in[k] = k == forced_pin ? forced : value(gi[k]);
    return eval(m.types[m.gate_type[g]], in);
  }

  void schedule(int s) {
    for (int k = m.fanout_begin[s]; k < m.fanout_begin[s + 1]; ++k) {
      int g = m.fanout_gate[k];
      if (gate_stamp[g] != epoch) {
        gate_stamp[g] = epoch;
        buckets[m.level[m.gate_out[g]]].push_back(g);
      }
    }
  }

  // Bits of the word in which the fault reaches an observed signal with both machines known.
  uint64_t propagate(const Fault& fault, bool observe_memory) {
    ++epoch;
    if (epoch == 0) {
      std::fill(stamp.begin(), stamp.end(), 0);
      std::fill(gate_stamp.begin(), gate_stamp.end(), 0);
      epoch = 1;
    }
    changed.clear();
    Word stuck = fault.value ? kOne : kZero;
    int start;
    Word site;
    int fault_gate = fault.gate;
    if (fault_gate < 0) {
      start = fault.signal;
      site = stuck;
    } else {
      start = m.gate_out[fault_gate];
      gate_stamp[fault_gate] = epoch;
      site = eval_faulty(fault_gate, fault.pin, stuck);
    }
    if (site == good[start]) return 0;
    faulty[start] = site;
    stamp[start] = epoch;
    changed.push_back(start);
    schedule(start);
    int lowest = m.level[start];
    for (int level = lowest; level <= m.levels; ++level) {
      std::vector<int>& bucket = buckets[level];
      for (size_t k = 0; k < bucket.size(); ++k) {
        int g = bucket[k];
        int out = m.gate_out[g];
        Word result = eval_faulty(g, g == fault_gate ? fault.pin : -1, stuck);
        if (result != good[out]) {
          faulty[out] = result;
          stamp[out] = epoch;
          changed.push_back(out);
          schedule(out);
        }
      }
      bucket.clear();
    }
    uint64_t detected = 0;
    for (int s : changed) {
      if (m.observed[s] || (observe_memory && m.memory_observed[s])) {
        const Word& g = good[s];
        const Word& f = faulty[s];
        detected |= (g.one & f.zero) | (g.zero & f.one);
      }
    }
    return detected;
  }
};

// PODEM on one pattern, both machines three-valued
enum : int8_t { V0 = 0, V1 = 1, VX = 2 };

struct Settings {
  bool memory_free = false;  // memory outputs assignable, memory inputs observed
  bool mode_free = false;    // test-mode constants assignable
  bool tie_free = false;     // tie cells assignable
};

struct Podem {
  const Model& m;
  Settings settings;
  std::vector<int8_t> good, bad;
  std::vector<std::pair<int, int16_t>> trail;  // signal, old good | old bad << 8
  std::vector<char> assignable;
  std::vector<uint32_t> mark;
  uint32_t epoch = 0;
  std::vector<std::vector<int>> buckets;
  std::vector<uint32_t> queued;
  uint32_t queue_epoch = 0;
  Fault fault{};
  int site = 0;  // signal that carries the fault's own value
  bool incomplete = false;
  uint32_t version = 1;  // changes with every assignment and undo
  std::vector<uint32_t> open_stamp[2];
  std::vector<char> open_value[2];
  std::vector<uint32_t> visit;
  uint32_t visit_epoch = 0;
  std::vector<int> search;

  // An open signal is unknown in that machine and can still change: some unknown, assignable source feeds it
  // through unknown signals alone. A signal that is unknown only through memory outputs is not open.
  bool open(int s, int machine) {
    const std::vector<int8_t>& values = machine ? bad : good;
    if (values[s] != VX) return false;
    if (open_stamp[machine][s] == version) return open_value[machine][s];
    ++visit_epoch;
    search.clear();
    search.push_back(s);
    visit[s] = visit_epoch;
    bool found = false;
    while (!search.empty() && !found) {
      int t = search.back();
      search.pop_back();
      if (open_stamp[machine][t] == version) {
        if (open_value[machine][t]) found = true;
        continue;
      }
      if (assignable[t] && good[t] == VX) {
        found = true;
        break;
      }
      int g = m.driver[t];
      if (g < 0) continue;
      const int* gi = m.gate_inputs(g);
      for (int k = 0; k < m.arity(g); ++k) {
        int u = gi[k];
        if (visit[u] == visit_epoch || values[u] != VX) continue;
        if (machine && g == fault.gate && k == fault.pin) continue;
        visit[u] = visit_epoch;
        search.push_back(u);
      }
    }
    open_stamp[machine][s] = version;
    open_value[machine][s] = found;
    return found;
  }

  Podem(const Model& model, Settings s)
      : m(model), settings(s), good(model.signals, VX), bad(model.signals, VX), assignable(model.signals, 0),
        mark(model.signals, 0), buckets(model.levels + 1),
        queued(model.gates(), 0), visit(model.signals, 0) {
    for (int machine = 0; machine < 2; ++machine) {
      open_stamp[machine].assign(model.signals, 0);
      open_value[machine].assign(model.signals, 0);
    }
    for (const Source& source : m.sources) {
      bool free = source.kind == kFree || (source.kind == kMemory && s.memory_free) ||
                  (source.kind == kFixed && s.mode_free) || (source.kind == kTie && s.tie_free);
      assignable[source.signal] = free;
    }
  }

  bool is_observed(int s) const { return m.observed[s] || (settings.memory_free && m.memory_observed[s]); }

  static Word to_word(int8_t v) { return v == V0 ? kZero : v == V1 ? kOne : kUnknown; }
  static int8_t from_word(const Word& w) { return (w.one & 1) ? V1 : (w.zero & 1) ? V0 : VX; }

  std::pair<int8_t, int8_t> eval_gate(int g) const {
    Word in_good[64], in_bad[64];
    const int* gi = m.gate_inputs(g);
    for (int k = 0; k < m.arity(g); ++k) {
      in_good[k] = to_word(good[gi[k]]);
      in_bad[k] = to_word(bad[gi[k]]);
    }
    if (g == fault.gate) in_bad[fault.pin] = to_word(fault.value);
    const CellType& type = m.types[m.gate_type[g]];
    int8_t out_good = from_word(eval(type, in_good));
    int8_t out_bad = from_word(eval(type, in_bad));
    if (fault.gate < 0 && m.gate_out[g] == fault.signal) out_bad = fault.value;
    return {out_good, out_bad};
  }

  void set(int s, int8_t g, int8_t b) {
    if (good[s] == g && bad[s] == b) return;
    trail.push_back({s, static_cast<int16_t>(good[s] | (bad[s] << 8))});
    good[s] = g;
    bad[s] = b;
    for (int k = m.fanout_begin[s]; k < m.fanout_begin[s + 1]; ++k) {
      int gate = m.fanout_gate[k];
      if (queued[gate] != queue_epoch) {
        queued[gate] = queue_epoch;
        buckets[m.level[m.gate_out[gate]]].push_back(gate);
      }
    }
  }

  void imply() {
    for (int level = 0; level <= m.levels; ++level) {
      std::vector<int>& bucket = buckets[level];
      for (size_t k = 0; k < bucket.size(); ++k) {
        int g = bucket[k];
        queued[g] = 0;
        auto [out_good, out_bad] = eval_gate(g);
        set(m.gate_out[g], out_good, out_bad);
      }
      bucket.clear();
    }
  }

  void assign_source(int s, int8_t v) {
    ++version;
    ++queue_epoch;
    int8_t b = (fault.gate < 0 && s == fault.signal) ? static_cast<int8_t>(fault.value) : v;
    set(s, v, b);
    imply();
  }

  void undo(size_t to) {
    ++version;
    while (trail.size() > to) {
      auto [s, old] = trail.back();
      trail.pop_back();
      good[s] = old & 0xff;
      bad[s] = old >> 8;
    }
  }

  // constants of the fixed sources, computed once; every fault starts from them and undoes back to them
  bool based = false;

  void initialise() {
    if (!based) {
      trail.clear();
      std::fill(good.begin(), good.end(), VX);
      std::fill(bad.begin(), bad.end(), VX);
      ++queue_epoch;
      for (const Source& source : m.sources) {
        int8_t v = VX;
        if (!assignable[source.signal] && source.kind != kMemory) v = source.value ? V1 : V0;
        good[source.signal] = v;
        bad[source.signal] = v;
      }
      for (int g : m.order) {
        auto [out_good, out_bad] = eval_gate(g);
        good[m.gate_out[g]] = out_good;
        bad[m.gate_out[g]] = out_bad;
      }
      based = true;
    }
    trail.clear();
    ++queue_epoch;
    if (fault.gate >= 0) {
      queued[fault.gate] = queue_epoch;
      buckets[m.level[m.gate_out[fault.gate]]].push_back(fault.gate);
    } else if (bad[fault.signal] != fault.value) {
      set(fault.signal, good[fault.signal], static_cast<int8_t>(fault.value));
    }
    imply();
    ++version;
  }

  bool differs(int s) const { return good[s] != VX && bad[s] != VX && good[s] != bad[s]; }

  // D-frontier, or detection when an observed signal carries the difference
  bool frontier(std::vector<int>& gates_out) {
    gates_out.clear();
    ++epoch;
    std::vector<int> stack;
    int start = fault.gate >= 0 ? m.gate_out[fault.gate] : fault.signal;
    if (fault.gate >= 0 && !differs(start)) {
      // the faulty pin itself: its gate is on the frontier while its output is open
      if (good[start] == VX || bad[start] == VX) gates_out.push_back(fault.gate);
      return false;
    }
    if (!differs(start)) return false;
    stack.push_back(start);
    mark[start] = epoch;
    while (!stack.empty()) {
      int s = stack.back();
      stack.pop_back();
      if (is_observed(s)) return true;
      for (int k = m.fanout_begin[s]; k < m.fanout_begin[s + 1]; ++k) {
        int g = m.fanout_gate[k];
        int out = m.gate_out[g];
        if (mark[out] == epoch) continue;
        if (differs(out)) {
          mark[out] = epoch;
          stack.push_back(out);
        } else if (good[out] == VX || bad[out] == VX) {
          mark[out] = epoch;
          gates_out.push_back(g);
        }
      }
    }
    return false;
  }

  // Whether some values of the gate's open, controllable inputs, each machine on its own, give a difference at
  // its output. An input that is open only through a memory output stays open, so a gate behind one is skipped
  // at once instead of after every assignment of its other inputs.
  bool can_propagate(int g) {
    const int* gi = m.gate_inputs(g);
    int n = m.arity(g);
    Word in_good[64], in_bad[64];
    int slots[24];
    int count = 0;
    for (int k = 0; k < n; ++k) {
      int s = gi[k];
      in_good[k] = to_word(good[s]);
      in_bad[k] = to_word(bad[s]);
      if (g == fault.gate && k == fault.pin) in_bad[k] = to_word(fault.value);
      if (open(s, 0)) slots[count++] = 2 * k;
      if (!(g == fault.gate && k == fault.pin) && open(s, 1)) slots[count++] = 2 * k + 1;
      if (count > 12) return true;
    }
    // all combinations at once: pattern bit b assigns slot j the value of bit j of b
    const CellType& type = m.types[m.gate_type[g]];
    int combinations = 1 << count;
    for (int base = 0; base < combinations; base += 64) {
      int width = std::min(64, combinations - base);
      uint64_t mask = width == 64 ? ~0ULL : ((1ULL << width) - 1);
      Word good_in[64], bad_in[64];
      for (int k = 0; k < n; ++k) {
        good_in[k] = in_good[k];
        bad_in[k] = in_bad[k];
        if (in_good[k].one) good_in[k].one = ~0ULL;
        if (in_good[k].zero) good_in[k].zero = ~0ULL;
        if (in_bad[k].one) bad_in[k].one = ~0ULL;
        if (in_bad[k].zero) bad_in[k].zero = ~0ULL;
      }
      for (int j = 0; j < count; ++j) {
        uint64_t ones = 0;
        for (int b = 0; b < width; ++b)
          if (((base + b) >> j) & 1) ones |= 1ULL << b;
        Word w{ones, ~ones};
        int k = slots[j] / 2;
        if (slots[j] & 1) bad_in[k] = w;
        else good_in[k] = w;
      }
      Word out_good = eval(type, good_in);
      Word out_bad = eval(type, bad_in);
      if (fault.gate < 0 && m.gate_out[g] == fault.signal) out_bad = fault.value ? kOne : kZero;
      uint64_t differ = ((out_good.one & out_bad.zero) | (out_good.zero & out_bad.one)) & mask;
      if (differ) return true;
    }
    return false;
  }

  // an X path from the gate's output to an observed signal
  bool x_path(int s, std::vector<uint32_t>& seen, uint32_t stamp_value) {
    std::vector<int> stack{s};
    seen[s] = stamp_value;
    while (!stack.empty()) {
      int t = stack.back();
      stack.pop_back();
      if (is_observed(t)) return true;
      for (int k = m.fanout_begin[t]; k < m.fanout_begin[t + 1]; ++k) {
        int out = m.gate_out[m.fanout_gate[k]];
        if (seen[out] == stamp_value) continue;
        seen[out] = stamp_value;
        if (good[out] == VX || bad[out] == VX) stack.push_back(out);
      }
    }
    return false;
  }

  // objective: signal and value
  bool objective(int& signal, int8_t& value, std::vector<int>& front, std::vector<uint32_t>& seen,
                 uint32_t& seen_epoch) {
    if (good[site] == VX) {
      signal = site;
      value = fault.value ? V0 : V1;
      return open(site, 0);
    }
    // A frontier gate with no X path, or whose open inputs only block it, stays closed in this branch.
    for (int g : front) {
      ++seen_epoch;
      if (!x_path(m.gate_out[g], seen, seen_epoch)) continue;
      if (!can_propagate(g)) continue;
      const int* gi = m.gate_inputs(g);
      int n = m.arity(g);
      int best_input = -1;
      int8_t best_value = VX;
      int best_rank = 3;
      for (int k = 0; k < n; ++k) {
        int s = gi[k];
        if (g == fault.gate && k == fault.pin) continue;
        if (!open(s, 0)) continue;
        for (int8_t v : {V0, V1}) {
          int8_t old_good = good[s], old_bad = bad[s];
          good[s] = v;
          bad[s] = (fault.gate < 0 && s == fault.signal) ? static_cast<int8_t>(fault.value) : v;
          auto [out_good, out_bad] = eval_gate(g);
          good[s] = old_good;
          bad[s] = old_bad;
          int rank = 3;
          if (out_good != VX && out_bad != VX && out_good != out_bad) rank = 0;
          else if (out_good == VX || out_bad == VX) rank = 1;
          if (rank < best_rank) {
            best_rank = rank;
            best_input = s;
            best_value = v;
          }
        }
      }
      if (best_input >= 0 && best_rank < 3) {
        signal = best_input;
        value = best_value;
        return true;
      }
    }
    return false;
  }

  // backtrace to an assignable source
  bool backtrace(int signal, int8_t value, int& source, int8_t& source_value) {
    for (int steps = 0; steps < 100000; ++steps) {
      if (assignable[signal] && good[signal] == VX) {
        source = signal;
        source_value = value;
        return true;
      }
      int g = m.driver[signal];
      if (g < 0) return false;
      const int* gi = m.gate_inputs(g);
      int n = m.arity(g);
      int chosen = -1;
      int8_t chosen_value = VX;
      int chosen_rank = 3;
      for (int k = 0; k < n; ++k) {
        int s = gi[k];
        if (!open(s, 0)) continue;
        for (int8_t v : {V0, V1}) {
          Word in[64];
          for (int j = 0; j < n; ++j) in[j] = to_word(j == k ? v : good[gi[j]]);
          int8_t out = from_word(eval(m.types[m.gate_type[g]], in));
          int rank = out == value ? 0 : out == VX ? 1 : 3;
          if (rank < chosen_rank || (rank == chosen_rank && rank < 3 && m.level[s] < m.level[chosen])) {
            chosen_rank = rank;
            chosen = s;
            chosen_value = v;
          }
        }
      }
      if (chosen < 0 || chosen_rank == 3) return false;
      signal = chosen;
      value = chosen_value;
    }
    return false;
  }

  // 'D' detected, 'U' untestable, 'A' aborted; pattern holds the assigned sources
  char run(const Fault& target, int backtrack_limit, std::vector<std::pair<int, int8_t>>& pattern) {
    if (!based) {
      fault = Fault{-1, -1, 0, 0};
      initialise();
    }
    fault = target;
    site = fault.signal;
    incomplete = false;
    initialise();
    struct Decision {
      int source;
      int8_t value;
      bool flipped;
      size_t trail;
    };
    std::vector<Decision> stack;
    std::vector<int> front;
    std::vector<uint32_t> seen(m.signals, 0);
    uint32_t seen_epoch = 0;
    int backtracks = 0;
    while (true) {
      bool conflict = false;
      bool detected = false;
      int source = -1;
      int8_t source_value = VX;
      if (good[site] != VX && good[site] == fault.value) {
        conflict = true;
      } else {
        detected = frontier(front);
        if (detected) break;
        if (good[site] != VX && front.empty()) {
          conflict = true;
        } else {
          int signal;
          int8_t value;
          if (!objective(signal, value, front, seen, seen_epoch)) {
            conflict = true;
          } else if (!backtrace(signal, value, source, source_value)) {
            conflict = true;
            incomplete = true;
          }
        }
      }
      if (!conflict) {
        stack.push_back({source, source_value, false, trail.size()});
        assign_source(source, source_value);
        continue;
      }
      // backtrack
      bool resumed = false;
      while (!stack.empty()) {
        Decision& top = stack.back();
        undo(top.trail);
        if (!top.flipped) {
          top.flipped = true;
          top.value = top.value == V0 ? V1 : V0;
          if (++backtracks > backtrack_limit) {
            undo(0);
            return 'A';
          }
          assign_source(top.source, top.value);
          resumed = true;
          break;
        }
        stack.pop_back();
      }
      if (!resumed) {
        undo(0);
        return incomplete ? 'A' : 'U';
      }
    }
    pattern.clear();
    for (const Decision& d : stack) pattern.push_back({d.source, d.value});
    undo(0);
    return 'D';
  }
};

struct Options {
  std::string model, results, patterns;
  uint64_t seed = 1;
  int random_words = 128;
  int stall_words = 8;
  int backtrack_limit = 256;
  double time_limit = 3000.0;
  int sample = 32;
};

int find_root(std::vector<int>& parent, int x) {
  while (parent[x] != x) {
    parent[x] = parent[parent[x]];
    x = parent[x];
  }
  return x;
}

int run(const Options& options) {
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  auto started = Clock::now();
  auto seconds = [&]() { return std::chrono::duration<double>(Clock::now() - started).count(); };
  Model m = read_model(options.model);
  const int fault_count = m.faults.size();
  std::printf("model: %d signals, %d gates, %zu sources, %zu observed, %zu memory inputs, %d faults, %d levels\n",
              m.signals, m.gates(), m.sources.size(), m.observe.size(), m.memory_observe.size(), fault_count,
              m.levels);

  // equivalence: a pin on a net without branches is its stem; a buffer's input is its output
  std::unordered_map<long long, int> stem_fault;
  auto key = [](int signal, int value) { return (static_cast<long long>(signal) << 1) | value; };
  for (int k = 0; k < fault_count; ++k)
    if (m.faults[k].gate < 0) stem_fault[key(m.faults[k].signal, m.faults[k].value)] = k;
  std::vector<int> parent(fault_count);
  for (int k = 0; k < fault_count; ++k) parent[k] = k;
  auto join = [&](int a, int b) { parent[find_root(parent, a)] = find_root(parent, b); };
  for (int k = 0; k < fault_count; ++k) {
    const Fault& f = m.faults[k];
    if (f.gate < 0) continue;
    int s = f.signal;
    bool single = m.fanout_begin[s + 1] - m.fanout_begin[s] == 1 && !m.observed[s] && !m.memory_observed[s];
    if (single) {
      auto found = stem_fault.find(key(s, f.value));
      if (found != stem_fault.end()) join(k, found->second);
    }
    const CellType& type = m.types[m.gate_type[f.gate]];
    if (type.buffer >= 0) {
      auto found = stem_fault.find(key(m.gate_out[f.gate], f.value ^ type.buffer));
      if (found != stem_fault.end()) join(k, found->second);
    }
  }
  std::vector<int> representatives;
  for (int k = 0; k < fault_count; ++k)
    if (find_root(parent, k) == k) representatives.push_back(k);
  std::printf("collapsed: %zu representatives of %d faults\n", representatives.size(), fault_count);

  std::vector<char> state(fault_count, kOpen);
  std::vector<int> pattern_of(fault_count, -1);

  // structurally unobservable sites
  std::vector<char> reaches(m.signals, 0);
  for (int s = 0; s < m.signals; ++s) reaches[s] = m.observed[s] || m.memory_observed[s];
  for (auto it = m.order.rbegin(); it != m.order.rend(); ++it) {
    int g = *it;
    if (!reaches[m.gate_out[g]]) continue;
    for (int k = 0; k < m.arity(g); ++k) reaches[m.gate_inputs(g)[k]] = 1;
  }
  for (int k : representatives) {
    const Fault& f = m.faults[k];
    int s = f.gate >= 0 ? m.gate_out[f.gate] : f.signal;
    if (!reaches[s]) state[k] = kUnused;
  }

  // free sources in order; patterns store their values
  std::vector<int> free_sources;
  for (size_t k = 0; k < m.sources.size(); ++k)
    if (m.sources[k].kind == kFree) free_sources.push_back(k);
  std::vector<std::vector<char>> patterns;

  Simulator sim(m);
  Random random(options.seed);
  std::vector<Word> values(m.sources.size());
  auto fixed_values = [&]() {
    for (size_t k = 0; k < m.sources.size(); ++k) {
      const Source& source = m.sources[k];
      if (source.kind == kMemory) values[k] = kUnknown;
      else if (source.kind != kFree) values[k] = source.value ? kOne : kZero;
    }
  };

  // simulates one word of patterns against the open faults; keeps the patterns that detect first
  std::vector<int> open;
  for (int k : representatives)
    if (state[k] == kOpen) open.push_back(k);
  auto simulate_word = [&](int width) {
    sim.simulate_good(values);
    std::vector<int> first(width, 0);
    std::vector<int> first_bit(fault_count, -1);
    std::vector<int> still;
    int found = 0;
    uint64_t mask = width == 64 ? ~0ULL : ((1ULL << width) - 1);
    for (int k : open) {
      uint64_t detected = sim.propagate(m.faults[k], false) & mask;
      if (detected) {
        int bit = __builtin_ctzll(detected);
        first_bit[k] = bit;
        ++first[bit];
        ++found;
      } else {
        still.push_back(k);
      }
    }
    std::vector<int> index(width, -1);
    for (int bit = 0; bit < width; ++bit) {
      if (!first[bit]) continue;
      index[bit] = patterns.size();
      std::vector<char> bits(free_sources.size());
      for (size_t j = 0; j < free_sources.size(); ++j) bits[j] = (values[free_sources[j]].one >> bit) & 1;
      patterns.push_back(std::move(bits));
    }
    for (int k : open)
      if (first_bit[k] >= 0) {
        state[k] = kPattern;
        pattern_of[k] = index[first_bit[k]];
      }
    open.swap(still);
    return found;
  };

  // random patterns
  fixed_values();
  int stall = 0;
  int words = 0;
  for (; words < options.random_words && !open.empty(); ++words) {
    for (int j : free_sources) {
      uint64_t r = random.next();
      values[j] = Word{r, ~r};
    }
    int found = simulate_word(64);
    stall = found * 1000 < static_cast<long>(open.size()) + found ? stall + 1 : 0;
    if (stall >= options.stall_words) {
      ++words;
      break;
    }
  }
  size_t random_patterns = patterns.size();
  double random_seconds = seconds();
  std::printf("random: %d words, %zu patterns kept, %zu faults open, %.1f s\n", words, random_patterns, open.size(),
              random_seconds);

  // PODEM on what is left, 64 tests to a word
  Podem podem(m, Settings{});
  std::vector<Word> pending_values;
  int podem_untestable = 0, podem_aborted = 0, podem_mismatch = 0;
  bool out_of_time = false;
  size_t cursor = 0;
  while (cursor < open.size()) {
    if (seconds() > options.time_limit) {
      out_of_time = true;
      break;
    }
    for (int j : free_sources) {
      uint64_t r = random.next();
      values[j] = Word{r, ~r};
    }
    std::vector<int> targets;
    int width = 0;
    while (cursor < open.size() && width < 64) {
      int k = open[cursor++];
      if (state[k] != kOpen) continue;
      std::vector<std::pair<int, int8_t>> assigned;
      char result = podem.run(m.faults[k], options.backtrack_limit, assigned);
      if (result == 'U') {
        state[k] = kRedundant;
        ++podem_untestable;
      } else if (result == 'A') {
        state[k] = kAborted;
        ++podem_aborted;
      } else {
        for (auto [signal, v] : assigned) {
          int j = m.source_of[signal];
          uint64_t bit = 1ULL << width;
          if (v == V1) {
            values[j].one |= bit;
            values[j].zero &= ~bit;
          } else {
            values[j].one &= ~bit;
            values[j].zero |= bit;
          }
        }
        targets.push_back(k);
        ++width;
      }
      if (seconds() > options.time_limit) break;
    }
    if (!width) continue;
    std::vector<int> keep;
    for (int k : open)
      if (state[k] == kOpen) keep.push_back(k);
    open.swap(keep);
    simulate_word(width);
    for (int k : targets)
      if (state[k] != kPattern) {
        state[k] = kAborted;
        ++podem_mismatch;
      }
    std::vector<int> rest;
    for (int k : open)
      if (state[k] == kOpen) rest.push_back(k);
    open.swap(rest);
    cursor = 0;
  }
  for (int k : open)
    if (state[k] == kOpen) state[k] = kNotTargeted;
  std::printf("podem: %zu patterns in all, %d untestable, %d aborted, %d tests that simulation did not confirm, "
              "%s, %.1f s\n",
              patterns.size(), podem_untestable, podem_aborted, podem_mismatch,
              out_of_time ? "stopped at the time limit" : "every open fault targeted", seconds());

  // why each untestable fault is untestable
  Podem with_memory(m, Settings{true, false, false});
  Podem with_modes(m, Settings{true, true, false});
  Podem with_ties(m, Settings{true, true, true});
  std::vector<std::pair<int, int8_t>> scratch;
  for (int k : representatives) {
    if (state[k] != kRedundant) continue;
    const Fault& f = m.faults[k];
    char r = with_memory.run(f, options.backtrack_limit, scratch);
    if (r == 'D') {
      state[k] = kMemoryBlocked;
      continue;
    }
    if (r == 'A') {
      state[k] = kUnresolved;
      continue;
    }
    r = with_modes.run(f, options.backtrack_limit, scratch);
    if (r == 'D') {
      state[k] = kModeBlocked;
      continue;
    }
    if (r == 'A') {
      state[k] = kUnresolved;
      continue;
    }
    r = with_ties.run(f, options.backtrack_limit, scratch);
    if (r == 'D') state[k] = kTied;
    else if (r == 'A') state[k] = kUnresolved;
  }

  // results for every fault, through its representative
  std::ofstream results(options.results);
  if (!results) fail("can't write " + options.results);
  results << "seed " << options.seed << "\n";
  results << "random_patterns " << random_patterns << "\n";
  results << "patterns " << patterns.size() << "\n";
  results << "collapsed " << representatives.size() << "\n";
  results << "finished " << (out_of_time ? 0 : 1) << "\n";
  for (int k = 0; k < fault_count; ++k) {
    int root = find_root(parent, k);
    results << static_cast<char>(state[root]) << " " << pattern_of[root] << "\n";
  }
  results << "end\n";
  results.close();

  // kept patterns, and the good machine's response for a sample of them
  std::ofstream out(options.patterns);
  if (!out) fail("can't write " + options.patterns);
  out << "sources " << free_sources.size() << "\n";
  for (size_t p = 0; p < patterns.size(); ++p) {
    out << "pattern " << p << " ";
    for (char bit : patterns[p]) out << static_cast<char>('0' + bit);
    out << "\n";
  }
  int sample = std::min<int>(options.sample, patterns.size());
  std::vector<int> chosen;
  for (int k = 0; k < sample; ++k) chosen.push_back(static_cast<long>(k) * patterns.size() / sample);
  for (size_t start = 0; start < chosen.size(); start += 64) {
    int width = std::min<size_t>(64, chosen.size() - start);
    fixed_values();
    for (size_t j = 0; j < free_sources.size(); ++j) {
      Word w{0, 0};
      for (int bit = 0; bit < width; ++bit) {
        if (patterns[chosen[start + bit]][j]) w.one |= 1ULL << bit;
        else w.zero |= 1ULL << bit;
      }
      values[free_sources[j]] = w;
    }
    sim.simulate_good(values);
    for (int bit = 0; bit < width; ++bit) {
      out << "expect " << chosen[start + bit] << " ";
      for (int s : m.observe) {
        const Word& w = sim.good[s];
        out << (((w.one >> bit) & 1) ? '1' : ((w.zero >> bit) & 1) ? '0' : 'x');
      }
      out << "\n";
    }
  }
  out << "end\n";
  out.close();
  std::printf("engine done in %.1f s\n", seconds());
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int k = 1; k < argc; ++k) {
    std::string arg = argv[k];
    auto value = [&]() -> std::string {
      if (k + 1 >= argc) fail("option " + arg + " needs a value");
      return argv[++k];
    };
    if (arg == "--model") options.model = value();
    else if (arg == "--results") options.results = value();
    else if (arg == "--patterns") options.patterns = value();
    else if (arg == "--seed") options.seed = std::stoull(value());
    else if (arg == "--random-words") options.random_words = std::stoi(value());
    else if (arg == "--stall-words") options.stall_words = std::stoi(value());
    else if (arg == "--backtracks") options.backtrack_limit = std::stoi(value());
    else if (arg == "--time-limit") options.time_limit = std::stod(value());
    else if (arg == "--sample") options.sample = std::stoi(value());
    else fail("unknown option " + arg);
  }
  if (options.model.empty() || options.results.empty() || options.patterns.empty())
    fail("give --model, --results and --patterns");
  try {
    return run(options);
  } catch (const std::exception& error) {
    fail(std::string("crashed: ") + error.what());
  }
}
