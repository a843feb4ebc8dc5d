// Good and faulty machine simulation of the capture frame and of the shift
#pragma once
#include <cstdint>
#include <vector>

#include "model.h"

// a fault to inject: into a node's output (input -1) or one of its fanins
struct Injection {
  int node;
  int input;
  int stuck;
  uint64_t lanes;
};

inline Logic force_lanes(Logic value, int stuck, uint64_t lanes) {
  if (stuck) {
    value.one |= lanes;
    value.zero &= ~lanes;
  } else {
    value.zero |= lanes;
    value.one &= ~lanes;
  }
  return value;
}

inline bool same(const Logic &a, const Logic &b) { return a.one == b.one && a.zero == b.zero; }

// held values of a frame other than capture, and what it observes
struct FrameSetup {
  std::vector<std::pair<int, int>> held;
  bool observe_outputs = true;
};
// a reset pattern: both resets asserted, no clock pulse, flops observed at the unload
FrameSetup reset_frame(const Circuit &c);

struct Simulator {
  const Circuit &c;
  int threads = 1;
  std::vector<int8_t> source;       // value of each constant or held node
  std::vector<int> controls;        // free inputs, then scan flop states
  std::vector<int> control_of;      // node -> control index or -1
  std::vector<char> observed;       // capture nodes and measured outputs
  std::vector<Logic> good;

  Simulator(const Circuit &circuit, int threads, const FrameSetup &frame = FrameSetup());
  Logic evaluate(int node, const std::vector<Logic> &values) const;
  // patterns hold one byte a control: 0, 1 or 2 for X
  void simulate_good(const std::vector<const std::vector<uint8_t> *> &patterns);
  // first detecting lane of each fault (-1 if none), and lanes of possible detection
  void simulate_faults(const std::vector<int> &faults, int lanes, std::vector<int> &first,
                       std::vector<uint64_t> &possible) const;
};

// Shift of the chain test with up to 63 faulty machines beside the good one in lane 0.
struct ShiftResult {
  uint64_t detected = 0;
  // per scan flop, for the good machine: known values of its data and scan inputs
  std::vector<int> first_deviation;   // cycle of the first shift whose data differs from, or is unknown against, its scan input
  std::vector<char> deviation_known;  // at that cycle both were known
  std::vector<char> window_deviation; // some cycle in the flop's unload window had both known and different
  std::vector<std::vector<uint8_t>> unload;  // good values at scan_out by chain and compare slot
};

struct ShiftPlan {
  int length = 0;                            // longest chain
  std::vector<std::vector<uint8_t>> load;    // per chain, flop values by position
};

ShiftResult simulate_shift(const Circuit &c, const ShiftPlan &plan, const std::vector<Injection> &injections,
                           bool track_flops);
std::vector<uint8_t> reset_state(const Circuit &c);
// The chain test with every fault given, 64 faulty machines a word, each
// propagated from the good machine's values at every shift; true where the
// unload differs in a known bit.
std::vector<char> simulate_shift_faults(const Circuit &c, const ShiftPlan &plan, const std::vector<Injection> &faults,
                                        int threads);
