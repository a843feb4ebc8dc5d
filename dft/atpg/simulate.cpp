#include "simulate.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>
#include <atomic>
#include <thread>

FrameSetup reset_frame(const Circuit &c) {
  FrameSetup frame;
  for (auto &port : c.ports)
    if (port.role == "held" && port.reset) frame.held.push_back({port.node, 0});
  frame.held.push_back({c.pulse_node, 0});
  frame.observe_outputs = false;
  return frame;
}

Simulator::Simulator(const Circuit &circuit, int thread_count, const FrameSetup &frame) : c(circuit), threads(thread_count) {
  source.assign(c.nodes.size(), 2);
  for (size_t n = 0; n < c.nodes.size(); n++) {
    const Node &node = c.nodes[n];
    if (node.kind == N_CONST || node.kind == N_HELD || node.kind == N_CLOCK) source[n] = node.value;
  }
  for (auto &item : frame.held) source[item.first] = item.second;
  control_of.assign(c.nodes.size(), -1);
  for (size_t n = 0; n < c.nodes.size(); n++)
    if (c.nodes[n].kind == N_INPUT) {
      control_of[n] = controls.size();
      controls.push_back(n);
    }
  for (auto &flop : c.flops) {
    control_of[flop.state] = controls.size();
    controls.push_back(flop.state);
  }
  observed.assign(c.nodes.size(), 0);
  for (size_t n = 0; n < c.nodes.size(); n++)
    observed[n] = c.nodes[n].kind == N_CAPTURE || (frame.observe_outputs && c.nodes[n].output);
  good.assign(c.nodes.size(), logic_x());
}

Logic Simulator::evaluate(int node, const std::vector<Logic> &values) const {
  const Node &n = c.nodes[node];
  Logic in[16];
  for (size_t k = 0; k < n.fanin.size(); k++) in[k] = values[n.fanin[k]];
  return run(c.programs[n.program], in);
}

void Simulator::simulate_good(const std::vector<const std::vector<uint8_t> *> &patterns) {
  for (size_t n = 0; n < c.nodes.size(); n++) {
    const Node &node = c.nodes[n];
    if (node.kind == N_GATE || node.kind == N_CAPTURE || node.kind == N_MACRO_PIN || node.kind == N_NONSCAN_PIN) continue;
    good[n] = source[n] == 2 ? logic_x() : logic_const(source[n]);
  }
  for (size_t k = 0; k < controls.size(); k++) {
    Logic value{0, 0};
    for (size_t lane = 0; lane < patterns.size(); lane++) {
      uint8_t bit = (*patterns[lane])[k];
      if (bit == 1) value.one |= 1ull << lane;
      if (bit == 0) value.zero |= 1ull << lane;
    }
    good[controls[k]] = value;
  }
  for (int n : c.order) good[n] = evaluate(n, good);
}

namespace {

struct Propagation {
  std::vector<Logic> value;
  std::vector<uint32_t> stamp, queued;
  uint32_t epoch = 0;
  std::vector<std::vector<int>> buckets;
};

}  // namespace

void Simulator::simulate_faults(const std::vector<int> &faults, int lanes, std::vector<int> &first,
                                std::vector<uint64_t> &possible) const {
  first.assign(faults.size(), -1);
  possible.assign(faults.size(), 0);
  uint64_t mask = lanes >= 64 ? ~0ull : (1ull << lanes) - 1;
  auto work = [&](int part) {
    Propagation p;
    p.value.assign(c.nodes.size(), logic_x());
    p.stamp.assign(c.nodes.size(), 0);
    p.queued.assign(c.nodes.size(), 0);
    p.buckets.assign(c.max_level + 2, {});
    for (size_t index = part; index < faults.size(); index += threads) {
      const Fault &fault = c.faults[faults[index]];
      if (fault.node < 0) continue;
      p.epoch++;
      uint64_t detected = 0, maybe = 0;
      auto get = [&](int n) -> const Logic & { return p.stamp[n] == p.epoch ? p.value[n] : good[n]; };
      auto settle = [&](int n, const Logic &value) {
        p.value[n] = value;
        p.stamp[n] = p.epoch;
        if (observed[n]) {
          const Logic &g = good[n];
          detected |= ((g.one & value.zero) | (g.zero & value.one)) & mask;
          maybe |= (g.one | g.zero) & ~(value.one | value.zero) & mask;
        }
        for (int out : c.nodes[n].fanout) {
          if (p.queued[out] == p.epoch) continue;
          p.queued[out] = p.epoch;
          p.buckets[c.nodes[out].level].push_back(out);
        }
      };
      int start = fault.node;
      Logic value;
      const Node &site = c.nodes[start];
      if (fault.input < 0) {
        value = logic_const(fault.stuck);
      } else {
        Logic in[16];
        for (size_t k = 0; k < site.fanin.size(); k++) in[k] = good[site.fanin[k]];
        in[fault.input] = logic_const(fault.stuck);
        value = run(c.programs[site.program], in);
      }
      int low = site.level + 1;
      if (!same(value, good[start])) settle(start, value);
      for (int level = low; level <= c.max_level; level++) {
        auto &bucket = p.buckets[level];
        for (size_t b = 0; b < bucket.size(); b++) {
          int n = bucket[b];
          const Node &node = c.nodes[n];
          Logic in[16];
          for (size_t k = 0; k < node.fanin.size(); k++) in[k] = get(node.fanin[k]);
          if (n == start && fault.input >= 0) in[fault.input] = logic_const(fault.stuck);
          Logic out = run(c.programs[node.program], in);
          if (n == start && fault.input < 0) out = logic_const(fault.stuck);
          if (!same(out, good[n])) settle(n, out);
        }
        bucket.clear();
      }
      if (detected) first[index] = __builtin_ctzll(detected);
      possible[index] = maybe;
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
  for (auto &thread : pool) thread.join();
}

std::vector<uint8_t> reset_state(const Circuit &c) {
  // Resets asserted with test_mode raised: flops whose clear is active take 0.
  std::vector<Logic> values(c.nodes.size(), logic_x());
  for (size_t n = 0; n < c.nodes.size(); n++) {
    const Node &node = c.nodes[n];
    if (node.kind == N_CONST || node.kind == N_CLOCK) values[n] = logic_const(node.value);
    if (node.kind == N_HELD) values[n] = logic_const(node.value);
  }
  for (auto &port : c.ports)
    if (port.role == "held" && port.name.find("rst_n") != std::string::npos) values[port.node] = logic_const(0);
  for (int n : c.order) {
    const Node &node = c.nodes[n];
    Logic in[16];
    for (size_t k = 0; k < node.fanin.size(); k++) in[k] = values[node.fanin[k]];
    values[n] = run(c.programs[node.program], in);
  }
  std::vector<uint8_t> state(c.flops.size(), 2);
  for (size_t f = 0; f < c.flops.size(); f++) {
    const Logic &v = values[c.flops[f].capture];
    // with the clock stopped, a known capture value comes from the clear
    Logic held = values[c.flops[f].state];
    (void)held;
    state[f] = (v.zero & 1) ? 0 : 2;
  }
  return state;
}

ShiftResult simulate_shift(const Circuit &c, const ShiftPlan &plan, const std::vector<Injection> &injections,
                           bool track_flops) {
  ShiftResult result;
  int length = plan.length;
  std::vector<Logic> values(c.nodes.size(), logic_x());
  std::vector<std::vector<const Injection *>> at(c.nodes.size());
  std::vector<char> has(c.nodes.size(), 0);
  for (auto &injection : injections) {
    at[injection.node].push_back(&injection);
    has[injection.node] = 1;
  }
  for (size_t n = 0; n < c.nodes.size(); n++) {
    const Node &node = c.nodes[n];
    if (node.kind == N_CONST || node.kind == N_CLOCK) values[n] = logic_const(node.value);
    if (node.kind == N_HELD) values[n] = logic_const(node.value);
  }
  int scan_enable = -1;
  for (auto &port : c.ports)
    if (port.role == "held" && port.name == "scan_en") scan_enable = port.node;
  if (scan_enable < 0) throw std::runtime_error("no scan_en port");
  values[scan_enable] = logic_const(1);
  std::vector<uint8_t> start = reset_state(c);
  for (size_t f = 0; f < c.flops.size(); f++)
    values[c.flops[f].state] = start[f] == 2 ? logic_x() : logic_const(start[f]);
  if (track_flops) {
    result.first_deviation.assign(c.flops.size(), -1);
    result.deviation_known.assign(c.flops.size(), 0);
    result.window_deviation.assign(c.flops.size(), 0);
  }
  result.unload.assign(c.chains.size(), {});
  for (size_t ch = 0; ch < c.chains.size(); ch++) result.unload[ch].assign(c.chains[ch].flops.size(), 2);
  std::vector<int> scan_in_node(c.chains.size()), scan_out_node(c.chains.size());
  for (size_t ch = 0; ch < c.chains.size(); ch++) {
    for (auto &port : c.ports) {
      if (port.name == c.chains[ch].in_port) scan_in_node[ch] = port.node;
      if (port.name == c.chains[ch].out_port) scan_out_node[ch] = port.node;
    }
  }
  // the evaluation order laid out flat, for the cache
  size_t count = c.order.size();
  std::vector<int> fanin_start(count + 1), fanins, code_start(count + 1);
  std::vector<int32_t> codes;
  for (size_t i = 0; i < count; i++) {
    const Node &node = c.nodes[c.order[i]];
    fanin_start[i] = fanins.size();
    fanins.insert(fanins.end(), node.fanin.begin(), node.fanin.end());
    const Program &program = c.programs[node.program];
    code_start[i] = codes.size();
    codes.insert(codes.end(), program.code.begin(), program.code.end());
  }
  fanin_start[count] = fanins.size();
  code_start[count] = codes.size();
  auto evaluate_all = [&]() {
    Logic in[16];
    for (size_t i = 0; i < count; i++) {
      int n = c.order[i];
      int width = fanin_start[i + 1] - fanin_start[i];
      const int *from = &fanins[fanin_start[i]];
      for (int k = 0; k < width; k++) in[k] = values[from[k]];
      if (has[n]) {
        for (auto *injection : at[n])
          if (injection->input >= 0) in[injection->input] = force_lanes(in[injection->input], injection->stuck, injection->lanes);
      }
      Logic out = run_code(&codes[code_start[i]], code_start[i + 1] - code_start[i], in);
      if (has[n])
        for (auto *injection : at[n])
          if (injection->input < 0) out = force_lanes(out, injection->stuck, injection->lanes);
      values[n] = out;
    }
  };

  auto broadcast = [](const Logic &v) {
    Logic lane0;
    lane0.one = (v.one & 1) ? ~0ull : 0;
    lane0.zero = (v.zero & 1) ? ~0ull : 0;
    return lane0;
  };
  // Edge t shifts; the unload of chain ch is compared before edges length + k.
  int edges = 2 * length - 1;
  for (int edge = 0; edge <= edges; edge++) {
    for (size_t ch = 0; ch < c.chains.size(); ch++) {
      int chain_length = c.chains[ch].flops.size();
      int position = length - 1 - edge;
      Logic v = logic_x();
      if (edge < length && position < chain_length) {
        int flop = c.chains[ch].flops[position];
        v = logic_const(plan.load[ch][position] ^ c.flops[flop].parity);
      }
      values[scan_in_node[ch]] = v;
    }
    for (auto &item : injections)
      if (item.input < 0 && c.nodes[item.node].kind != N_GATE && c.nodes[item.node].kind != N_CAPTURE)
        values[item.node] = force_lanes(values[item.node], item.stuck, item.lanes);
    evaluate_all();
    // compare slots before this edge
    int slot = edge - length;
    for (size_t ch = 0; ch < c.chains.size(); ch++) {
      int chain_length = c.chains[ch].flops.size();
      if (slot < 0 || slot >= chain_length) continue;
      const Logic &out = values[scan_out_node[ch]];
      int expected = (out.one & 1) ? 1 : (out.zero & 1) ? 0 : 2;
      const Chain &chain = c.chains[ch];
      int position = chain_length - 1 - slot;
      result.unload[ch][position] = expected == 2 ? 2 : expected ^ chain.out_parity ^ 0;
      Logic g = broadcast(out);
      result.detected |= ((g.one & out.zero) | (g.zero & out.one)) & ~1ull;
    }
    if (edge == edges) break;
    if (track_flops) {
      for (size_t f = 0; f < c.flops.size(); f++) {
        const ScanFlop &flop = c.flops[f];
        const Instance &instance = c.instances[flop.instance];
        int data = instance.uses[flop.data_pin][0].second;
        int scan = instance.uses[flop.scan_in_pin][0].second;
        const Node &capture = c.nodes[flop.capture];
        const Logic &d = values[capture.fanin[data]];
        const Logic &s = values[capture.fanin[scan]];
        int dv = (d.one & 1) ? 1 : (d.zero & 1) ? 0 : 2;
        int sv = (s.one & 1) ? 1 : (s.zero & 1) ? 0 : 2;
        int chain_length = c.chains[flop.chain].flops.size();
        int p = flop.position;
        bool in_window = edge >= length - chain_length + p && edge <= length - 1 + p;
        if (result.first_deviation[f] < 0 && (dv == 2 || sv == 2 || dv != sv)) {
          result.first_deviation[f] = edge;
          result.deviation_known[f] = dv != 2 && sv != 2 && in_window;
        }
        if (in_window && dv != 2 && sv != 2 && dv != sv) result.window_deviation[f] = 1;
      }
    }
    for (size_t f = 0; f < c.flops.size(); f++) values[c.flops[f].state] = values[c.flops[f].capture];
    for (auto &item : injections)
      if (item.input < 0 && c.nodes[item.node].kind == N_STATE)
        values[item.node] = force_lanes(values[item.node], item.stuck, item.lanes);
  }
  return result;
}

static const int UNKNOWN_LIMIT = 4096;

template <typename Work>
static void parallel_for(int threads, size_t count, Work work) {
  std::atomic<size_t> next{0};
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++)
    pool.emplace_back([&] {
      for (size_t i = next++; i < count; i = next++) work(i);
    });
  for (auto &thread : pool) thread.join();
}

std::vector<char> simulate_shift_faults(const Circuit &c, const ShiftPlan &plan, const std::vector<Injection> &faults,
                                        int threads) {
  size_t groups = (faults.size() + 63) / 64;
  std::vector<char> result(faults.size(), 0);
  if (!groups) return result;
  int length = plan.length;

  // good machine, every lane alike
  std::vector<Logic> good(c.nodes.size(), logic_x());
  for (size_t n = 0; n < c.nodes.size(); n++) {
    const Node &node = c.nodes[n];
    if (node.kind == N_CONST || node.kind == N_CLOCK || node.kind == N_HELD) good[n] = logic_const(node.value);
  }
  int scan_enable = -1;
  for (auto &port : c.ports)
    if (port.role == "held" && port.name == "scan_en") scan_enable = port.node;
  if (scan_enable < 0) throw std::runtime_error("no scan_en port");
  good[scan_enable] = logic_const(1);
  std::vector<uint8_t> start = reset_state(c);
  for (size_t f = 0; f < c.flops.size(); f++) good[c.flops[f].state] = start[f] == 2 ? logic_x() : logic_const(start[f]);
  std::vector<int> scan_in_node(c.chains.size()), scan_out_node(c.chains.size());
  for (size_t ch = 0; ch < c.chains.size(); ch++)
    for (auto &port : c.ports) {
      if (port.name == c.chains[ch].in_port) scan_in_node[ch] = port.node;
      if (port.name == c.chains[ch].out_port) scan_out_node[ch] = port.node;
    }

  // per group: its faults by node, its flops that differ from the good machine
  struct Group {
    std::vector<Injection> injections;
    std::vector<int> sites;
    std::vector<std::pair<int, Logic>> diverged;  // flop, state
    uint64_t lanes = 0, detected = 0, dropped = 0;
    std::vector<std::vector<int>> last_affected;  // per lane and chain: last position whose shift the fault can change
    std::vector<char> relevant;                   // nodes that can change what the machines shift
  };
  std::vector<Group> group(groups);
  for (size_t i = 0; i < faults.size(); i++) {
    Group &g = group[i / 64];
    Injection injection = faults[i];
    injection.lanes = 1ull << (i % 64);
    g.injections.push_back(injection);
    g.lanes |= injection.lanes;
    if (std::find(g.sites.begin(), g.sites.end(), injection.node) == g.sites.end()) g.sites.push_back(injection.node);
  }
  // A flop shifts right while no pin but its data input is in the fault's
  // combinational cone, so a known difference captured after the last such
  // flop of its chain reaches scan_out unchanged.
  std::vector<int> data_input(c.flops.size(), -1);
  for (size_t f = 0; f < c.flops.size(); f++) {
    const Instance &instance = c.instances[c.flops[f].instance];
    if (c.flops[f].data_pin >= 0 && !instance.uses[c.flops[f].data_pin].empty())
      data_input[f] = instance.uses[c.flops[f].data_pin][0].second;
  }
  std::vector<uint32_t> seen(c.nodes.size(), 0);
  uint32_t mark = 0;
  for (auto &g : group) {
    g.last_affected.assign(64, std::vector<int>(c.chains.size(), -1));
    for (auto &injection : g.injections) {
      int lane = __builtin_ctzll(injection.lanes);
      auto &last = g.last_affected[lane];
      mark++;
      std::vector<int> stack{injection.node};
      while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        const Node &node = c.nodes[n];
        if (node.kind == N_CAPTURE) continue;
        for (int out : node.fanout) {
          const Node &next = c.nodes[out];
          if (next.kind == N_CAPTURE) {
            bool data_only = true;
            for (size_t k = 0; k < next.fanin.size(); k++)
              if (next.fanin[k] == n && (int)k != data_input[next.flop]) data_only = false;
            if (n == injection.node && injection.input >= 0 && injection.input != data_input[next.flop]) data_only = false;
            if (!data_only) {
              const ScanFlop &flop = c.flops[next.flop];
              last[flop.chain] = std::max(last[flop.chain], flop.position);
            }
            continue;
          }
          if (seen[out] != mark) {
            seen[out] = mark;
            stack.push_back(out);
          }
        }
      }
      if (injection.input >= 0 && c.nodes[injection.node].kind == N_CAPTURE) {
        const ScanFlop &flop = c.flops[c.nodes[injection.node].flop];
        if (injection.input != data_input[c.nodes[injection.node].flop]) last[flop.chain] = std::max(last[flop.chain], flop.position);
      }
      if (c.nodes[injection.node].kind == N_STATE) {
        const ScanFlop &flop = c.flops[c.nodes[injection.node].flop];
        last[flop.chain] = std::max(last[flop.chain], flop.position);
      }
    }
  }

  // Flops outside every fault's cone shift their scan input whatever their
  // data, so only the cones of the scan, enable and reset pins, and of the
  // data of the flops the faults reach, are followed.
  std::vector<int> gate_of(c.nodes.size(), -1);  // enable node -> its scan enable fanin
  for (auto &instance : c.instances)
    if (instance.type->kind == CellType::CLOCK_GATE && instance.type->gate_test_pin >= 0 &&
        !instance.uses[instance.type->gate_test_pin].empty()) {
      auto use = instance.uses[instance.type->gate_test_pin][0];
      gate_of[use.first] = use.second;
    }
  parallel_for(threads, groups, [&](size_t index) {
    Group &g = group[index];
    std::vector<char> reached(c.nodes.size(), 0);
    for (auto &injection : g.injections) {
      std::vector<int> stack{injection.node};
      reached[injection.node] = 1;
      while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        if (c.nodes[n].kind == N_CAPTURE) continue;
        for (int out : c.nodes[n].fanout)
          if (!reached[out]) {
            reached[out] = 1;
            stack.push_back(out);
          }
      }
    }
    g.relevant.assign(c.nodes.size(), 0);
    std::vector<int> stack;
    auto cone = [&](int from) {
      if (g.relevant[from]) return;
      g.relevant[from] = 1;
      stack.push_back(from);
      while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        const Node &node = c.nodes[n];
        if (node.kind != N_GATE) continue;
        bool narrow = gate_of[n] >= 0 && !reached[n];
        for (size_t k = 0; k < node.fanin.size(); k++) {
          if (narrow && (int)k != gate_of[n]) continue;
          int in = node.fanin[k];
          if (!g.relevant[in]) {
            g.relevant[in] = 1;
            stack.push_back(in);
          }
        }
      }
    };
    for (int n : scan_out_node) cone(n);
    for (size_t f = 0; f < c.flops.size(); f++) {
      int capture = c.flops[f].capture;
      const Node &node = c.nodes[capture];
      g.relevant[capture] = 1;
      bool affected = false;
      for (auto &injection : g.injections)
        if (injection.node == capture && injection.input != data_input[f]) affected = true;
      for (size_t k = 0; k < node.fanin.size(); k++)
        if ((int)k != data_input[f] && reached[node.fanin[k]]) affected = true;
      for (size_t k = 0; k < node.fanin.size(); k++)
        if (affected || (int)k != data_input[f]) cone(node.fanin[k]);
    }
  });

  struct Scratch {
    std::vector<Logic> value;
    std::vector<uint32_t> stamp, queued, site;
    uint32_t epoch = 0;
    std::vector<std::vector<int>> buckets;
    std::vector<int> captured;
  };
  std::vector<Scratch> scratch(threads);
  for (auto &s : scratch) {
    s.value.assign(c.nodes.size(), logic_x());
    s.stamp.assign(c.nodes.size(), 0);
    s.queued.assign(c.nodes.size(), 0);
    s.site.assign(c.nodes.size(), 0);
    s.buckets.assign(c.max_level + 2, {});
  }

  auto propagate_group = [&](Scratch &s, Group &g, bool compare, int edge) {
    s.epoch++;
    s.captured.clear();
    auto get = [&](int n) -> const Logic & { return s.stamp[n] == s.epoch ? s.value[n] : good[n]; };
    auto settle = [&](int n, const Logic &value) {
      s.value[n] = value;
      s.stamp[n] = s.epoch;
      if (c.nodes[n].kind == N_CAPTURE) s.captured.push_back(n);
      for (int out : c.nodes[n].fanout) {
        if (s.queued[out] == s.epoch || !g.relevant[out]) continue;
        s.queued[out] = s.epoch;
        s.buckets[c.nodes[out].level].push_back(out);
      }
    };
    auto inject = [&](int n, Logic *in, Logic &out, bool inputs) {
      for (auto &injection : g.injections) {
        if (injection.node != n) continue;
        if (inputs && injection.input >= 0) in[injection.input] = force_lanes(in[injection.input], injection.stuck, injection.lanes);
        if (!inputs && injection.input < 0) out = force_lanes(out, injection.stuck, injection.lanes);
      }
    };
    // detected lanes follow the good machine from here on
    if (g.detected | g.dropped) {
      std::vector<Injection> live;
      for (auto &injection : g.injections)
        if (injection.lanes & ~(g.detected | g.dropped)) live.push_back(injection);
      g.injections.swap(live);
      g.sites.clear();
      for (auto &injection : g.injections)
        if (std::find(g.sites.begin(), g.sites.end(), injection.node) == g.sites.end()) g.sites.push_back(injection.node);
    }
    for (int n : g.sites) s.site[n] = s.epoch;
    for (auto &item : g.diverged) settle(c.flops[item.first].state, item.second);
    for (int n : g.sites) {
      const Node &node = c.nodes[n];
      if (node.program >= 0) {
        if (s.queued[n] != s.epoch) {
          s.queued[n] = s.epoch;
          s.buckets[node.level].push_back(n);
        }
      } else {
        Logic in[1];
        Logic out = get(n);
        inject(n, in, out, false);
        if (!same(out, good[n])) settle(n, out);
      }
    }
    for (int level = 0; level <= c.max_level; level++) {
      auto &bucket = s.buckets[level];
      for (size_t b = 0; b < bucket.size(); b++) {
        int n = bucket[b];
        const Node &node = c.nodes[n];
        Logic in[16];
        for (size_t k = 0; k < node.fanin.size(); k++) in[k] = get(node.fanin[k]);
        bool here = s.site[n] == s.epoch;
        if (here) inject(n, in, in[0], true);
        Logic out = run(c.programs[node.program], in);
        if (here) inject(n, in, out, false);
        if (!same(out, good[n])) settle(n, out);
      }
      bucket.clear();
    }
    if (compare) {
      int slot = edge - length;
      for (size_t ch = 0; ch < c.chains.size(); ch++) {
        if (slot < 0 || slot >= (int)c.chains[ch].flops.size()) continue;
        int n = scan_out_node[ch];
        const Logic &gv = good[n];
        const Logic &fv = get(n);
        g.detected |= ((gv.one & fv.zero) | (gv.zero & fv.one)) & g.lanes;
      }
    }
    g.diverged.clear();
    uint64_t keep = ~(g.detected | g.dropped);
    int unknown[64] = {0};
    for (int n : s.captured) {
      const Logic &gv = good[n];
      Logic v = s.value[n];
      v.one = (v.one & keep) | (gv.one & ~keep);
      v.zero = (v.zero & keep) | (gv.zero & ~keep);
      if (same(v, gv)) continue;
      g.diverged.push_back({c.nodes[n].flop, v});
      for (uint64_t rest = (gv.one | gv.zero) & ~(v.one | v.zero) & keep & g.lanes; rest; rest &= rest - 1)
        unknown[__builtin_ctzll(rest)]++;
      uint64_t known = ((gv.one & v.zero) | (gv.zero & v.one)) & g.lanes & keep;
      if (!known) continue;
      const ScanFlop &flop = c.flops[c.nodes[n].flop];
      int chain_length = c.chains[flop.chain].flops.size();
      int slot = edge + chain_length - flop.position - length;
      if (slot < 0 || slot >= chain_length) continue;
      for (uint64_t rest = known; rest; rest &= rest - 1) {
        int lane = __builtin_ctzll(rest);
        if (flop.position > g.last_affected[lane][flop.chain]) g.detected |= 1ull << lane;
      }
    }
    // A machine whose unknowns have spread over many flops is given up and
    // left undetected, since following them costs a full simulation each shift.
    for (int lane = 0; lane < 64; lane++)
      if (unknown[lane] > UNKNOWN_LIMIT && !((g.detected >> lane) & 1)) g.dropped |= 1ull << lane;
  };

  int edges = 2 * length - 1;
  for (int edge = 0; edge <= edges; edge++) {
    for (size_t ch = 0; ch < c.chains.size(); ch++) {
      int chain_length = c.chains[ch].flops.size();
      int position = length - 1 - edge;
      Logic v = logic_x();
      if (edge < length && position < chain_length)
        v = logic_const(plan.load[ch][position] ^ c.flops[c.chains[ch].flops[position]].parity);
      good[scan_in_node[ch]] = v;
    }
    for (int n : c.order) {
      const Node &node = c.nodes[n];
      Logic in[16];
      for (size_t k = 0; k < node.fanin.size(); k++) in[k] = good[node.fanin[k]];
      good[n] = run(c.programs[node.program], in);
    }
    std::atomic<size_t> next{0};
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++)
      pool.emplace_back([&, t] {
        for (size_t i = next++; i < groups; i = next++)
          if ((group[i].detected | group[i].dropped) != group[i].lanes) propagate_group(scratch[t], group[i], true, edge);
      });
    for (auto &thread : pool) thread.join();
    if (edge == edges) break;
    for (size_t f = 0; f < c.flops.size(); f++) good[c.flops[f].state] = good[c.flops[f].capture];
  }
  for (size_t i = 0; i < faults.size(); i++) result[i] = (group[i / 64].detected >> (i % 64)) & 1;
  return result;
}
