// Deterministic test generation by PODEM on the capture frame
#pragma once
#include <cstdint>
#include <vector>

#include "model.h"

struct Mode {
  bool free_held = false;        // held inputs become free
  bool free_xsource = false;     // macro outputs and non-scan flops become free
  bool observe_macro = false;    // macro inputs are observed
  bool observe_nonscan = false;  // non-scan flop inputs are observed
  bool free_clock = false;       // clock ports free, so that gated clocks reach macro clock pins
  std::vector<std::pair<int, int>> held;  // held nodes given a value, fixed even when held inputs are free
  bool inputs_fixed = false;     // free inputs stay X, as in a reset pattern
  bool observe_outputs = true;
};

struct PodemBase {
  const Circuit &c;
  Mode mode;
  std::vector<uint8_t> value;      // good values with every free source X
  std::vector<char> assignable, observe;
  std::vector<int> cost[2];
  std::vector<int> distance;
  // per program and output value, the smallest input cubes that force it
  std::vector<std::vector<std::vector<std::vector<std::pair<int, int>>>>> cubes;
  PodemBase(const Circuit &circuit, const Mode &mode);
};

enum PodemStatus { P_DETECTED, P_UNTESTABLE, P_ABORTED };

struct PodemResult {
  PodemStatus status = P_ABORTED;
  std::vector<std::pair<int, uint8_t>> assignments;  // source node, value
  int observed_at = -1;
  int backtracks = 0;
};

class Podem {
 public:
  explicit Podem(const PodemBase &base);
  // fixed: sources already set by earlier cubes of the same pattern
  PodemResult run(const Fault &fault, int limit, const std::vector<std::pair<int, uint8_t>> &fixed = {});

 private:
  const PodemBase &b;
  const Circuit &c;
  std::vector<uint8_t> g, f;
  std::vector<std::pair<int, uint16_t>> trail;
  std::vector<uint32_t> queued, visited;
  uint32_t epoch = 0, visit_epoch = 0;
  std::vector<std::vector<int>> buckets;
  std::vector<int> dlist;
  int site = -1, site_input = -1, stuck = 0;
  bool detected = false;
  int detected_at = -1;

  void set(int node, uint8_t good, uint8_t faulty);
  void schedule(int node);
  void imply(int from_level);
  void assign(int node, uint8_t value);
  void undo(size_t mark);
  int eval_good(int node, int forced_input, int forced_value) const;
  int eval_faulty(int node, int forced_input, int forced_value) const;
  bool has_d(int node) const { return g[node] != 2 && f[node] != 2 && g[node] != f[node]; }
  bool x_path(int node);
  bool backtrace(int node, int value, int &source, int &source_value) const;
};
