#include "flow.h"

#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <mutex>
#include <random>
#include <set>
#include <sstream>
#include <stdexcept>
#include <memory>
#include <thread>

#include "podem.h"

ExprPtr cell_expression(const CellType &type, int pin, std::vector<int> &inputs);
ExprPtr capture_expression(const CellType &type, std::vector<int> &inputs);
ExprPtr enable_expression(const CellType &type, std::vector<int> &inputs);

namespace {

void defer(Fault &fault, const std::string &subclass, const std::string &cause) {
  if (fault.cls != C_NONE || fault.tentative) return;
  fault.tentative = true;
  fault.tentative_subclass = subclass;
  fault.tentative_cause = cause;
}

void classify(Fault &fault, FaultClass cls, const std::string &subclass, const std::string &cause, int pattern = -1) {
  if (fault.cls != C_NONE) return;
  fault.cls = cls;
  fault.subclass = subclass;
  fault.cause = cause;
  fault.pattern = pattern;
}

template <typename Work>
void parallel(int threads, size_t count, Work work) {
  std::atomic<size_t> next{0};
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++)
    pool.emplace_back([&, t] {
      for (size_t i = next++; i < count; i = next++) work(t, i);
    });
  for (auto &thread : pool) thread.join();
}


}  // namespace

// Scan path, clock network and antenna diodes, each by a proof of its own
void Run::classify_structure() {
  std::set<std::pair<int, int>> path;
  std::map<std::pair<int, int>, int> path_chain;
  for (size_t ch = 0; ch < c.chains.size(); ch++)
    for (auto &pin : c.chains[ch].path_pins) path_chain[pin] = ch;

  // flops and macros behind each clock net
  std::vector<int> scan_of(c.instances.size(), -1);
  for (size_t f = 0; f < c.flops.size(); f++) scan_of[c.flops[f].instance] = f;
  auto drives_something = [&](int instance) {
    const Instance &cell = c.instances[instance];
    int net = cell.net[cell.type->state_pin];
    return net >= 0 && !c.net_loads[net].empty();
  };
  std::map<int, std::array<int, 3>> below;  // net -> scan flops, other flops that drive a load, macros
  std::function<std::array<int, 3>(int)> behind = [&](int net) -> std::array<int, 3> {
    auto it = below.find(net);
    if (it != below.end()) return it->second;
    below[net] = {0, 0, 0};
    std::array<int, 3> sum{0, 0, 0};
    for (auto &load : c.net_loads[net]) {
      if (load.first < 0) continue;
      const Instance &cell = c.instances[load.first];
      const CellType &type = *cell.type;
      if (type.kind == CellType::FLOP && load.second == type.clock_pin) {
        if (scan_of[load.first] >= 0) sum[0]++;
        else if (drives_something(load.first)) sum[1]++;
      } else if (type.kind == CellType::BLACK_BOX) {
        sum[2]++;
      } else if (cell.clock_network && type.is_pass) {
        for (size_t pin = 0; pin < type.pins.size(); pin++)
          if (type.direction[pin] && cell.net[pin] >= 0) {
            auto more = behind(cell.net[pin]);
            for (int k = 0; k < 3; k++) sum[k] += more[k];
          }
      } else if (type.kind == CellType::CLOCK_GATE && load.second == type.clock_pin && cell.net[type.gate_output] >= 0) {
        auto more = behind(cell.net[type.gate_output]);
        for (int k = 0; k < 3; k++) sum[k] += more[k];
      }
    }
    below[net] = sum;
    return sum;
  };
  auto clock_reach = [&](const Fault &fault, std::array<int, 3> &reach) {
    const Instance &cell = c.instances[fault.instance];
    const CellType &type = *cell.type;
    if (type.kind == CellType::FLOP && fault.pin == type.clock_pin) {
      reach = {0, 0, 0};
      if (scan_of[fault.instance] >= 0) reach[0] = 1;
      else if (drives_something(fault.instance)) reach[1] = 1;
      return true;
    }
    int net = -1;
    if (type.kind == CellType::CLOCK_GATE && (fault.pin == type.clock_pin || fault.pin == type.gate_output))
      net = cell.net[type.gate_output];
    else if (cell.clock_network && type.is_pass)
      for (size_t pin = 0; pin < type.pins.size(); pin++)
        if (type.direction[pin]) net = cell.net[pin];
    if (net < 0 && !(type.kind == CellType::CLOCK_GATE && (fault.pin == type.clock_pin || fault.pin == type.gate_output)) &&
        !(cell.clock_network && type.is_pass))
      return false;
    reach = net >= 0 ? behind(net) : std::array<int, 3>{0, 0, 0};
    return true;
  };

  std::map<int, std::vector<int>> members;
  for (size_t f = 0; f < c.faults.size(); f++) members[c.faults[f].representative].push_back(f);
  for (auto &item : members) {
    Fault &rep = c.faults[item.first];
    bool antenna = true;
    int chain = -1;
    bool clock = false;
    std::array<int, 3> reach{0, 0, 0};
    for (int f : item.second) {
      const Fault &member = c.faults[f];
      if (c.instances[member.instance].type->kind != CellType::NO_FUNCTION) antenna = false;
      auto it = path_chain.find({member.instance, member.pin});
      if (it != path_chain.end()) chain = it->second;
      std::array<int, 3> here;
      if (clock_reach(member, here)) {
        clock = true;
        for (int k = 0; k < 3; k++) reach[k] = std::max(reach[k], here[k]);
      }
    }
    if (chain >= 0) {
      classify(rep, C_DT, "DI", "chain test: on the serial path of chain " + std::to_string(chain), 0);
    } else if (clock) {
      if (reach[0])
        classify(rep, C_DT, "DI", "chain test: clock of " + std::to_string(reach[0]) + " scan flops", 0);
      else if (reach[1])
        classify(rep, C_AU, "non-scan", "clock of non-scan flops only");
      else if (reach[2])
        classify(rep, C_AU, "macro", "clock of macros only");
      else
        classify(rep, C_UT, "unused", "clock of flops that drive nothing, or of no load");
    } else if (antenna) {
      classify(rep, C_UT, "unused", "antenna diode: its pin has no logic function");
    }
  }
}

void Run::analyse_shift() {
  plan.length = 0;
  for (auto &chain : c.chains) plan.length = std::max(plan.length, (int)chain.flops.size());
  plan.load.assign(c.chains.size(), {});
  for (size_t ch = 0; ch < c.chains.size(); ch++)
    for (size_t p = 0; p < c.chains[ch].flops.size(); p++) plan.load[ch].push_back((p % 4) >= 2);
  if (c.chains.empty()) return;
  auto begin = std::chrono::steady_clock::now();
  chain_test = simulate_shift(c, plan, {}, true);
  printf("atpg: chain test good machine %.1f s\n", std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count());
  for (size_t ch = 0; ch < c.chains.size(); ch++)
    for (size_t p = 0; p < c.chains[ch].flops.size(); p++)
      if (chain_test.unload[ch][p] != plan.load[ch][p]) {
        std::string got, want;
        for (size_t q = 0; q < std::min<size_t>(40, c.chains[ch].flops.size()); q++) {
          got += "01X"[chain_test.unload[ch][q]];
          want += "01X"[plan.load[ch][q]];
        }
        printf("atpg: chain %zu unload %s\natpg: chain %zu loaded %s\n", ch, got.c_str(), ch, want.c_str());
        throw std::runtime_error("chain " + std::to_string(ch) + " does not shift in the good machine at position " +
                                 std::to_string(p));
      }

  // the scan enable network and the polarity of each of its nets
  int scan_enable_net = -1;
  for (auto &port : c.ports)
    if (port.name == "scan_en") scan_enable_net = port.net;
  if (scan_enable_net < 0) return;
  std::map<int, int> polarity{{scan_enable_net, 0}};
  std::vector<int> queue{scan_enable_net};
  for (size_t head = 0; head < queue.size(); head++) {
    int net = queue[head];
    for (auto &load : c.net_loads[net]) {
      if (load.first < 0) continue;
      const Instance &cell = c.instances[load.first];
      if (!cell.type->is_pass) continue;
      for (size_t pin = 0; pin < cell.type->pins.size(); pin++)
        if (cell.type->direction[pin] && cell.net[pin] >= 0 && !polarity.count(cell.net[pin])) {
          polarity[cell.net[pin]] = polarity[net] ^ cell.type->pass_inverts;
          queue.push_back(cell.net[pin]);
        }
    }
  }
  std::vector<int> scan_of(c.instances.size(), -1);
  for (size_t f = 0; f < c.flops.size(); f++) scan_of[c.flops[f].instance] = f;
  std::map<int, std::vector<int>> members;
  for (size_t f = 0; f < c.faults.size(); f++) members[c.faults[f].representative].push_back(f);
  std::vector<int> simulate;
  int by_rule = 0, by_support = 0;
  std::vector<uint32_t> seen(c.nodes.size(), 0);
  uint32_t epoch = 0;
  for (auto &item : members) {
    Fault &rep = c.faults[item.first];
    if (rep.cls != C_NONE) continue;
    int single_flop = -1;
    bool stem = false;
    for (int f : item.second) {
      const Fault &member = c.faults[f];
      const Instance &cell = c.instances[member.instance];
      const CellType &type = *cell.type;
      int net = cell.net[member.pin];
      auto it = polarity.find(net);
      if (it == polarity.end() || (member.stuck ^ it->second) != 0) continue;
      if (type.kind == CellType::FLOP && member.pin == type.scan_enable_pin && scan_of[member.instance] >= 0) {
        single_flop = scan_of[member.instance];
      } else if ((type.kind == CellType::CLOCK_GATE && member.pin == type.gate_test_pin) || type.is_pass) {
        stem = true;
      }
    }
    if (stem) {
      simulate.push_back(item.first);
    } else if (single_flop >= 0) {
      const ScanFlop &flop = c.flops[single_flop];
      if (chain_test.deviation_known[single_flop]) {
        by_rule++;
        classify(rep, C_DT, "DI", "chain test: scan enable stuck at 0, data differs from scan input at the first deviation", 0);
        continue;
      }
      if (chain_test.window_deviation[single_flop]) {
        // the data input must not read this flop or any flop after it on its chain
        const Instance &cell = c.instances[flop.instance];
        int data = c.nodes[flop.capture].fanin[cell.uses[flop.data_pin][0].second];
        epoch++;
        std::vector<int> stack{data};
        bool clean = true;
        while (!stack.empty() && clean) {
          int n = stack.back();
          stack.pop_back();
          if (seen[n] == epoch) continue;
          seen[n] = epoch;
          const Node &node = c.nodes[n];
          if (node.kind == N_STATE) {
            const ScanFlop &other = c.flops[node.flop];
            if (other.chain == flop.chain && other.position >= flop.position) clean = false;
            continue;
          }
          for (int in : node.fanin) stack.push_back(in);
        }
        if (clean) {
          by_support++;
          classify(rep, C_DT, "DI", "chain test: scan enable stuck at 0, data differs from scan input in the unload window", 0);
          continue;
        }
      }
      simulate.push_back(item.first);
    }
  }
  // the rest through the chain test with the fault
  std::vector<Injection> injections;
  for (int f : simulate) {
    const Fault &fault = c.faults[f];
    if (fault.node >= 0) injections.push_back({fault.node, fault.input, fault.stuck, 0});
  }
  std::vector<char> detected = simulate_shift_faults(c, plan, injections, options.threads);
  int by_simulation = 0;
  for (size_t i = 0, k = 0; i < simulate.size(); i++) {
    Fault &fault = c.faults[simulate[i]];
    bool hit = fault.node >= 0 && detected[k++];
    if (hit) {
      by_simulation++;
      classify(fault, C_DT, "DI", "chain test: scan enable stuck at 0, simulated through the chain test", 0);
    } else {
      classify(fault, C_AU, "shift", "scan enable stuck at 0: the chain test does not show it and capture cannot");
    }
  }
  size_t limit = simulate.size();
  printf("atpg: scan enable stuck at 0: %d by the first deviation, %d by the unload window, %d of %zu by simulation\n",
         by_rule, by_support, by_simulation, limit);
}

static std::vector<uint8_t> propagate(const Circuit &c, const std::vector<int> &set_nodes) {
  std::vector<uint8_t> value(c.nodes.size(), 2);
  for (size_t n = 0; n < c.nodes.size(); n++)
    if (c.nodes[n].kind == N_CONST) value[n] = c.nodes[n].value;
  for (int n : set_nodes) value[n] = c.nodes[n].value;
  for (int n : c.order) {
    const Node &node = c.nodes[n];
    uint8_t in[16];
    for (size_t k = 0; k < node.fanin.size(); k++) in[k] = value[node.fanin[k]];
    value[n] = run_bit(c.programs[node.program], in);
  }
  return value;
}

void Run::classify_constants() {
  auto site_value = [&](const Fault &fault, const std::vector<uint8_t> &value) {
    if (fault.node < 0) return 2;
    if (fault.input < 0) return (int)value[fault.node];
    return (int)value[c.nodes[fault.node].fanin[fault.input]];
  };
  std::vector<uint8_t> netlist = propagate(c, {});
  std::vector<int> held;
  for (size_t n = 0; n < c.nodes.size(); n++)
    if (c.nodes[n].kind == N_HELD || c.nodes[n].kind == N_CLOCK) held.push_back(n);
  std::vector<uint8_t> protocol = propagate(c, held);
  std::vector<std::pair<std::string, std::vector<uint8_t>>> alone;
  for (auto &port : c.ports)
    if (port.role == "held" || port.role == "clock")
      alone.push_back({port.name + "=" + std::to_string(c.nodes[port.node].value), propagate(c, {port.node})});
  std::vector<std::pair<std::string, std::vector<uint8_t>>> pairs;
  std::vector<int> held_ports;
  for (auto &port : c.ports)
    if (port.role == "held" || port.role == "clock") held_ports.push_back(&port - &c.ports[0]);
  for (size_t a = 0; a < held_ports.size(); a++)
    for (size_t b = a + 1; b < held_ports.size(); b++) {
      const PortBit &first = c.ports[held_ports[a]], &second = c.ports[held_ports[b]];
      pairs.push_back({first.name + "=" + std::to_string(c.nodes[first.node].value) + ", " + second.name + "=" +
                           std::to_string(c.nodes[second.node].value),
                       propagate(c, {first.node, second.node})});
    }
  for (int rep : c.collapsed) {
    Fault &fault = c.faults[rep];
    if (fault.cls != C_NONE || fault.tentative) continue;
    if (site_value(fault, netlist) == fault.stuck) {
      classify(fault, C_UT, "tied", "tied to " + std::to_string(fault.stuck) + " by netlist constants");
    } else if (site_value(fault, protocol) == fault.stuck) {
      std::string cause;
      for (auto &item : alone)
        if (site_value(fault, item.second) == fault.stuck) cause += (cause.empty() ? "" : ", ") + item.first;
      for (size_t a = 0; a < pairs.size() && cause.empty(); a++)
        if (site_value(fault, pairs[a].second) == fault.stuck) cause = pairs[a].first + " together";
      defer(fault, "constraint", "tied in capture by " + (cause.empty() ? std::string("the held inputs together") : cause));
    }
  }
}

void Run::classify_reach() {
  std::vector<char> observe(c.nodes.size(), 0), nonscan(c.nodes.size(), 0);
  std::vector<uint64_t> macros(c.nodes.size(), 0);
  if (c.macros.size() > 64) throw std::runtime_error("more than 64 macros");
  std::vector<int> all(c.nodes.size());
  for (size_t n = 0; n < c.nodes.size(); n++) all[n] = n;
  std::sort(all.begin(), all.end(), [&](int a, int b) { return c.nodes[a].level > c.nodes[b].level; });
  for (int n : all) {
    const Node &node = c.nodes[n];
    observe[n] = node.kind == N_CAPTURE || node.output;
    nonscan[n] = node.kind == N_NONSCAN_PIN;
    if (node.kind == N_MACRO_PIN) macros[n] = 1ull << node.macro;
    for (int out : node.fanout) {
      observe[n] |= observe[out];
      nonscan[n] |= nonscan[out];
      macros[n] |= macros[out];
    }
  }
  for (int rep : c.collapsed) {
    Fault &fault = c.faults[rep];
    if (fault.cls != C_NONE || fault.tentative) continue;
    if (fault.node < 0) {
      classify(fault, C_UT, "unused", "pin drives no logic");
      continue;
    }
    int n = fault.node;
    if (observe[n]) continue;
    if (macros[n]) {
      std::string names;
      for (size_t m = 0; m < c.macros.size(); m++)
        if ((macros[n] >> m) & 1) names += (names.empty() ? "" : " ") + c.macros[m];
      defer(fault, "macro", "observed only at inputs of " + names);
    } else if (nonscan[n]) {
      defer(fault, "non-scan", "observed only at non-scan flops");
    } else {
      classify(fault, C_UT, "unused", "no path to an observe point");
    }
  }
}

// Reset patterns: a load, both resets pulsed with no clock, the unload. An
// all-ones load shows most faults that keep a reset from its flops; PODEM on
// the reset frame adds loads for the faults left that the constants tie.
void Run::generate_resets() {
  FrameSetup frame = reset_frame(c);
  Simulator sim(c, options.threads, frame);
  std::vector<int> targets;
  for (int rep : c.collapsed)
    if (c.faults[rep].cls == C_NONE) targets.push_back(rep);
  std::vector<char> input(sim.controls.size(), 0);
  for (size_t k = 0; k < sim.controls.size(); k++) input[k] = c.nodes[sim.controls[k]].kind == N_INPUT;
  auto apply = [&](std::vector<std::vector<uint8_t>> &block) {
    std::vector<const std::vector<uint8_t> *> pointers;
    for (auto &pattern : block) pointers.push_back(&pattern);
    sim.simulate_good(pointers);
    std::vector<int> first;
    std::vector<uint64_t> possible;
    sim.simulate_faults(targets, block.size(), first, possible);
    std::vector<int> index(block.size(), -1);
    for (size_t i = 0; i < targets.size(); i++)
      if (first[i] >= 0) index[first[i]] = 0;
    for (size_t lane = 0; lane < block.size(); lane++)
      if (index[lane] == 0) {
        reset_patterns.push_back(block[lane]);
        index[lane] = reset_patterns.size();
      }
    std::vector<int> rest;
    int found = 0;
    for (size_t i = 0; i < targets.size(); i++) {
      if (first[i] >= 0) {
        classify(c.faults[targets[i]], C_DT, "reset", "", index[first[i]]);
        found++;
      } else {
        rest.push_back(targets[i]);
      }
    }
    targets.swap(rest);
    return found;
  };
  auto fill = [&](uint8_t value) {
    std::vector<uint8_t> pattern(sim.controls.size(), value);
    for (size_t k = 0; k < pattern.size(); k++)
      if (input[k]) pattern[k] = 2;
    return pattern;
  };
  std::vector<std::vector<uint8_t>> block{fill(1), fill(0)};
  int by_fill = apply(block);

  // loads for the tied faults left
  Mode mode;
  mode.held = frame.held;
  mode.inputs_fixed = true;
  mode.observe_outputs = false;
  PodemBase base(c, mode);
  std::vector<int> tied;
  for (int f : targets)
    if (c.faults[f].tentative && c.faults[f].tentative_subclass == "constraint") tied.push_back(f);
  std::vector<PodemResult> results(tied.size());
  std::vector<std::unique_ptr<Podem>> engines;
  for (int t = 0; t < options.threads; t++) engines.emplace_back(new Podem(base));
  parallel(options.threads, tied.size(), [&](int t, size_t i) { results[i] = engines[t]->run(c.faults[tied[i]], options.backtracks); });
  std::vector<std::vector<uint8_t>> cubes;
  for (auto &result : results) {
    if (result.status != P_DETECTED) continue;
    bool merged = false;
    for (auto &cube : cubes) {
      bool fits = true;
      for (auto &item : result.assignments)
        if (cube[sim.control_of[item.first]] != 2 && cube[sim.control_of[item.first]] != item.second) fits = false;
      if (!fits) continue;
      for (auto &item : result.assignments) cube[sim.control_of[item.first]] = item.second;
      merged = true;
      break;
    }
    if (!merged) {
      cubes.emplace_back(sim.controls.size(), 2);
      for (auto &item : result.assignments) cubes.back()[sim.control_of[item.first]] = item.second;
    }
  }
  int by_search = 0;
  for (size_t start = 0; start < cubes.size() && !targets.empty(); start += 64) {
    std::vector<std::vector<uint8_t>> more(cubes.begin() + start, cubes.begin() + std::min(cubes.size(), start + 64));
    for (auto &pattern : more)
      for (size_t k = 0; k < pattern.size(); k++)
        if (pattern[k] == 2 && !input[k]) pattern[k] = 1;
    by_search += apply(more);
  }
  printf("atpg: reset patterns: %zu, %d faults by the all-ones and all-zeros loads, %d by %zu searched loads\n",
         reset_patterns.size(), by_fill, by_search, cubes.size());
  fflush(stdout);
}

// Faults held back as untestable in capture: redundant when the free circuit
// has no test, else AU with the cause found. A fault that the free circuit
// tests only at a macro input, a non-scan flop or through a first stage's
// state is counted under that cause.
void Run::settle_deferred() {
  std::vector<std::pair<int, int>> protocol;
  if (c.protocol_node >= 0) protocol.push_back({c.protocol_node, 1});
  Mode free_all{true, true, true, true, true};
  Mode captures{true, true, false, false, true, protocol};
  Mode macros = captures, nonscan = captures;
  macros.observe_macro = true;
  nonscan.observe_nonscan = true;
  std::vector<std::unique_ptr<PodemBase>> bases;
  for (const Mode &mode : {free_all, captures, macros, nonscan}) bases.emplace_back(new PodemBase(c, mode));
  std::vector<int> deferred;
  for (int rep : c.collapsed)
    if (c.faults[rep].cls == C_NONE && c.faults[rep].tentative) deferred.push_back(rep);
  std::vector<PodemStatus> status(deferred.size());
  std::vector<std::string> subclass(deferred.size()), cause(deferred.size());
  std::vector<std::vector<std::unique_ptr<Podem>>> views(options.threads);
  for (int t = 0; t < options.threads; t++)
    for (auto &base : bases) views[t].emplace_back(new Podem(*base));
  parallel(options.threads, deferred.size(), [&](int t, size_t i) {
    const Fault &fault = c.faults[deferred[i]];
    status[i] = views[t][0]->run(fault, options.proof_backtracks).status;
    subclass[i] = fault.tentative_subclass;
    cause[i] = fault.tentative_cause;
    if (status[i] != P_DETECTED || views[t][1]->run(fault, options.proof_backtracks).status != P_UNTESTABLE) return;
    PodemResult result = views[t][2]->run(fault, options.proof_backtracks);
    if (result.status == P_DETECTED && c.nodes[result.observed_at].kind == N_MACRO_PIN) {
      subclass[i] = "macro";
      cause[i] = macro_cause(result.observed_at);
    } else if (views[t][3]->run(fault, options.proof_backtracks).status == P_DETECTED) {
      subclass[i] = "non-scan";
      cause[i] = "observed only at non-scan flops";
    } else {
      subclass[i] = "non-scan";
      cause[i] = "needs the state of a non-scan first stage";
    }
  });
  int redundant = 0;
  for (size_t i = 0; i < deferred.size(); i++) {
    Fault &fault = c.faults[deferred[i]];
    if (status[i] == P_UNTESTABLE) {
      classify(fault, C_UT, "redundant", "untestable with every input free, search complete");
      redundant++;
    } else {
      classify(fault, C_AU, subclass[i], cause[i] + (status[i] == P_ABORTED ? " (redundancy undecided)" : ""));
    }
  }
  printf("atpg: %zu faults untestable in capture by structure or constants, %d of them redundant\n", deferred.size(), redundant);
}

std::string Run::macro_cause(int node) const {
  const Node &pin = c.nodes[node];
  const CellType &type = *c.instances[pin.instance].type;
  if (type.clock[pin.pin]) return "clock of macros only, at " + type.pins[pin.pin] + " of " + c.macros[pin.macro];
  return "observed only at inputs of " + c.macros[pin.macro];
}

void Run::generate() {
  Simulator sim(c, options.threads);
  std::mt19937_64 random(options.seed);
  generate_resets();
  int offset = reset_patterns.size();
  std::vector<int> targets;
  for (int rep : c.collapsed)
    if (c.faults[rep].cls == C_NONE && !c.faults[rep].tentative) targets.push_back(rep);
  size_t capture_targets = targets.size();
  printf("atpg: %zu collapsed faults left for capture patterns\n", targets.size());
  fflush(stdout);

  // simulate up to 64 patterns against the targets, keep those that detect
  // a fault first and drop the faults they detect
  auto apply = [&](std::vector<std::vector<uint8_t>> &block) {
    std::vector<const std::vector<uint8_t> *> pointers;
    for (auto &pattern : block) pointers.push_back(&pattern);
    sim.simulate_good(pointers);
    std::vector<int> first;
    std::vector<uint64_t> possible;
    sim.simulate_faults(targets, block.size(), first, possible);
    std::vector<int> index(block.size(), -1);
    for (size_t i = 0; i < targets.size(); i++)
      if (first[i] >= 0) index[first[i]] = 0;
    for (size_t lane = 0; lane < block.size(); lane++)
      if (index[lane] == 0) {
        index[lane] = patterns.size() + 1 + offset;
        patterns.push_back(block[lane]);
      }
    std::vector<int> rest;
    int found = 0;
    for (size_t i = 0; i < targets.size(); i++) {
      Fault &fault = c.faults[targets[i]];
      if (possible[i]) fault.possible = true;
      if (first[i] >= 0) {
        classify(fault, C_DT, "capture", "", index[first[i]]);
        found++;
      } else {
        rest.push_back(targets[i]);
      }
    }
    targets.swap(rest);
    return found;
  };
  auto random_bit = [&]() { return (uint8_t)(random() & 1); };

  // random patterns until a block finds little
  int quiet = 0;
  int random_blocks = 0;
  while (!targets.empty() && quiet < 2 && random_blocks < 400) {
    std::vector<std::vector<uint8_t>> block(64, std::vector<uint8_t>(sim.controls.size()));
    for (auto &pattern : block)
      for (auto &bit : pattern) bit = random_bit();
    size_t before = targets.size();
    int found = apply(block);
    random_blocks++;
    quiet = found < (int)std::max<size_t>(2, before / 2000) ? quiet + 1 : 0;
  }
  printf("atpg: random: %d blocks, %zu patterns kept, %zu faults left\n", random_blocks, patterns.size(), targets.size());
  fflush(stdout);

  // deterministic patterns: PODEM on the faults left, cubes merged into
  // patterns, filled at random and simulated
  PodemBase protocol(c, Mode{});
  std::vector<std::unique_ptr<Podem>> engines;
  for (int t = 0; t < options.threads; t++) engines.emplace_back(new Podem(protocol));
  std::vector<char> tried(c.faults.size(), 0);
  std::vector<int> untestable, aborted;
  size_t batch_size = 64 * options.threads;
  int podem_calls = 0;
  // a second pass gives the aborted faults that no pattern caught a limit twenty times higher
  int limit = options.backtracks;
  for (int pass = 0; pass < 2; pass++) {
    if (pass == 1) {
      limit = options.backtracks * 20;
      std::vector<int> again;
      for (int f : aborted)
        if (c.faults[f].cls == C_NONE) again.push_back(f);
      for (int f : again) tried[f] = 0;
      aborted.clear();
      targets.insert(targets.end(), again.begin(), again.end());
    }
    while (true) {
      std::vector<int> batch;
      for (int f : targets)
        if (!tried[f] && batch.size() < batch_size) batch.push_back(f);
      if (batch.empty()) break;
      std::vector<PodemResult> results(batch.size());
      parallel(options.threads, batch.size(), [&](int t, size_t i) {
        results[i] = engines[t]->run(c.faults[batch[i]], limit);
      });
      podem_calls += batch.size();
      std::vector<std::vector<uint8_t>> cubes;
      for (size_t i = 0; i < batch.size(); i++) {
        tried[batch[i]] = 1;
        if (results[i].status == P_UNTESTABLE) untestable.push_back(batch[i]);
        if (results[i].status == P_ABORTED) aborted.push_back(batch[i]);
        if (results[i].status != P_DETECTED) continue;
        std::vector<std::pair<int, uint8_t>> cube;
        for (auto &item : results[i].assignments) cube.push_back({sim.control_of[item.first], item.second});
        bool merged = false;
        for (auto &slot : cubes) {
          bool fits = true;
          for (auto &item : cube)
            if (slot[item.first] != 2 && slot[item.first] != item.second) fits = false;
          if (!fits) continue;
          for (auto &item : cube) slot[item.first] = item.second;
          merged = true;
          break;
        }
        if (!merged) {
          cubes.emplace_back(sim.controls.size(), 2);
          for (auto &item : cube) cubes.back()[item.first] = item.second;
        }
      }
      std::set<int> dropped(untestable.begin(), untestable.end());
      dropped.insert(aborted.begin(), aborted.end());
      std::vector<int> rest;
      for (int f : targets)
        if (!dropped.count(f)) rest.push_back(f);
      targets.swap(rest);
      for (size_t start = 0; start < cubes.size(); start += 64) {
        std::vector<std::vector<uint8_t>> block(cubes.begin() + start, cubes.begin() + std::min(cubes.size(), start + 64));
        for (auto &pattern : block)
          for (auto &bit : pattern)
            if (bit == 2) bit = random_bit();
        apply(block);
      }
    }
  }
  printf("atpg: deterministic: %d PODEM calls, %zu patterns in all, %zu untestable, %zu aborted, %zu left\n", podem_calls,
         patterns.size(), untestable.size(), aborted.size(), targets.size());
  fflush(stdout);

  // untestable under the protocol: redundant, or which constraint stops it
  Mode free_all{true, true, true, true, true};
  PodemBase all_free(c, free_all);
  PodemBase macro_view(c, Mode{false, false, true, false, true});
  PodemBase x_free(c, Mode{false, true, false, false});
  PodemBase nonscan_view(c, Mode{false, false, false, true});
  PodemBase held_free(c, Mode{true, false, false, false});
  std::vector<std::string> verdict(untestable.size());
  std::vector<FaultClass> classes(untestable.size(), C_AU);
  std::vector<std::string> subclass(untestable.size());
  std::vector<std::vector<std::unique_ptr<Podem>>> views(options.threads);
  for (int t = 0; t < options.threads; t++) {
    views[t].emplace_back(new Podem(all_free));
    views[t].emplace_back(new Podem(macro_view));
    views[t].emplace_back(new Podem(x_free));
    views[t].emplace_back(new Podem(nonscan_view));
    views[t].emplace_back(new Podem(held_free));
  }
  parallel(options.threads, untestable.size(), [&](int t, size_t i) {
    const Fault &fault = c.faults[untestable[i]];
    PodemResult free_result = views[t][0]->run(fault, options.proof_backtracks);
    if (free_result.status == P_UNTESTABLE) {
      classes[i] = C_UT;
      subclass[i] = "redundant";
      verdict[i] = "untestable with every input free, search complete";
      return;
    }
    if (free_result.status == P_ABORTED) {
      subclass[i] = "capture";
      verdict[i] = "untestable in capture, redundancy undecided";
      return;
    }
    PodemResult result = views[t][1]->run(fault, options.proof_backtracks);
    if (result.status == P_DETECTED && c.nodes[result.observed_at].kind == N_MACRO_PIN) {
      subclass[i] = "macro";
      verdict[i] = macro_cause(result.observed_at);
      return;
    }
    result = views[t][2]->run(fault, options.proof_backtracks);
    if (result.status == P_DETECTED) {
      bool macro = false, flop = false;
      for (auto &item : result.assignments)
        if (c.nodes[item.first].kind == N_XSOURCE) (c.nodes[item.first].macro >= 0 ? macro : flop) = true;
      subclass[i] = "X";
      verdict[i] = std::string("needs a known ") + (macro && flop ? "macro output and non-scan flop" : macro ? "macro output" : "non-scan flop output");
      return;
    }
    result = views[t][3]->run(fault, options.proof_backtracks);
    if (result.status == P_DETECTED) {
      subclass[i] = "non-scan";
      verdict[i] = "observed only at non-scan flops";
      return;
    }
    result = views[t][4]->run(fault, options.proof_backtracks);
    if (result.status == P_DETECTED) {
      std::string names;
      for (auto &item : result.assignments)
        if ((c.nodes[item.first].kind == N_HELD && item.second != c.nodes[item.first].value) || c.nodes[item.first].kind == N_SCAN_IN)
          for (auto &port : c.ports)
            if (port.node == item.first) names += (names.empty() ? "" : ", ") + port.name + "=" + std::to_string(item.second);
      subclass[i] = "constraint";
      verdict[i] = "needs " + (names.empty() ? std::string("a held input changed") : names);
      return;
    }
    subclass[i] = "protocol";
    verdict[i] = "needs several protocol constraints lifted";
  });
  for (size_t i = 0; i < untestable.size(); i++) classify(c.faults[untestable[i]], classes[i], subclass[i], verdict[i]);

  // compaction: patterns in reverse order, keeping those that detect a fault first
  std::vector<int> detected_faults;
  for (int rep : c.collapsed)
    if (c.faults[rep].cls == C_DT && c.faults[rep].subclass == "capture") detected_faults.push_back(rep);
  std::vector<char> needed(patterns.size(), 0);
  {
    std::vector<int> left = detected_faults;
    for (int end = patterns.size(); end > 0 && !left.empty(); end -= 64) {
      int begin = std::max(0, end - 64);
      std::vector<const std::vector<uint8_t> *> pointers;
      for (int p = end - 1; p >= begin; p--) pointers.push_back(&patterns[p]);
      sim.simulate_good(pointers);
      std::vector<int> first;
      std::vector<uint64_t> possible;
      sim.simulate_faults(left, pointers.size(), first, possible);
      std::vector<int> rest;
      for (size_t i = 0; i < left.size(); i++) {
        if (first[i] >= 0) needed[end - 1 - first[i]] = 1;
        else rest.push_back(left[i]);
      }
      left.swap(rest);
    }
    if (!left.empty()) throw std::runtime_error(std::to_string(left.size()) + " detected faults lost in compaction");
  }
  std::vector<std::vector<uint8_t>> kept;
  for (size_t p = 0; p < patterns.size(); p++)
    if (needed[p]) kept.push_back(patterns[p]);
  printf("atpg: compaction: %zu patterns of %zu kept\n", kept.size(), patterns.size());
  patterns.swap(kept);

  // final pass in pattern order: first detection and possible detection
  std::vector<int> final_targets;
  for (int rep : c.collapsed) {
    Fault &fault = c.faults[rep];
    if ((fault.cls == C_DT && fault.subclass == "capture") || (fault.cls == C_NONE && !fault.tentative)) {
      final_targets.push_back(rep);
      fault.possible = false;
      if (fault.cls == C_DT) {
        fault.cls = C_NONE;
        fault.pattern = -1;
      }
    }
  }
  std::set<int> aborted_set(aborted.begin(), aborted.end());
  std::vector<int> left = final_targets;
  for (size_t begin = 0; begin < patterns.size() && !left.empty(); begin += 64) {
    std::vector<const std::vector<uint8_t> *> pointers;
    for (size_t p = begin; p < std::min(patterns.size(), begin + 64); p++) pointers.push_back(&patterns[p]);
    sim.simulate_good(pointers);
    std::vector<int> first;
    std::vector<uint64_t> possible;
    sim.simulate_faults(left, pointers.size(), first, possible);
    std::vector<int> rest;
    for (size_t i = 0; i < left.size(); i++) {
      Fault &fault = c.faults[left[i]];
      if (first[i] >= 0) {
        classify(fault, C_DT, "capture", "", begin + first[i] + 1 + offset);
      } else {
        if (possible[i]) fault.possible = true;
        rest.push_back(left[i]);
      }
    }
    left.swap(rest);
  }
  for (int rep : left) {
    Fault &fault = c.faults[rep];
    if (fault.possible) classify(fault, C_PT, "X", "known good value against X in the faulty machine");
    else if (aborted_set.count(rep)) classify(fault, C_UD, "aborted", "backtrack limit " + std::to_string(limit));
    else classify(fault, C_UD, "not detected", "");
  }
  printf("atpg: %zu capture targets, %zu patterns\n", capture_targets, patterns.size());
}

int self_check(const Library &library, const std::vector<const CellType *> &types) {
  int failures = 0, checked = 0;
  for (const CellType *type : types) {
    if (type->kind == CellType::BLACK_BOX || type->kind == CellType::NO_FUNCTION) {
      printf("self-check: %s: no function, not compiled\n", type->name.c_str());
      continue;
    }
    auto compare = [&](const std::string &what, const ExprPtr &compiled_expr, const std::vector<int> &inputs, int extra,
                       const std::function<int(uint64_t)> &reference) {
      Program program = compile(compiled_expr, inputs.size() + extra);
      int width = inputs.size() + extra;
      int bad = 0;
      for (uint64_t row = 0; row < (1ull << width); row++) {
        uint8_t in[16];
        for (int k = 0; k < width; k++) in[k] = (row >> k) & 1;
        int got = run_bit(program, in);
        if (got != reference(row)) bad++;
      }
      checked++;
      printf("self-check: %s %s: %llu rows, %s\n", type->name.c_str(), what.c_str(), 1ull << width, bad ? "FAIL" : "pass");
      if (bad) failures++;
    };
    if (type->kind == CellType::COMBINATIONAL) {
      for (auto &item : type->function) {
        std::vector<int> inputs;
        ExprPtr expr = cell_expression(*type, item.first, inputs);
        compare(type->pins[item.first], expr, inputs, 0, [&](uint64_t row) {
          uint64_t assignment = 0;
          for (size_t k = 0; k < inputs.size(); k++)
            if ((row >> k) & 1) assignment |= 1ull << inputs[k];
          return eval_expr(*item.second, assignment);
        });
      }
    } else if (type->kind == CellType::FLOP) {
      std::vector<int> inputs;
      ExprPtr expr = capture_expression(*type, inputs);
      compare("capture", expr, inputs, 3, [&](uint64_t row) {
        uint64_t assignment = 0;
        for (size_t k = 0; k < inputs.size(); k++)
          if ((row >> k) & 1) assignment |= 1ull << inputs[k];
        int enable = (row >> inputs.size()) & 1, state = (row >> (inputs.size() + 1)) & 1;
        enable &= (row >> (inputs.size() + 2)) & 1;
        auto value = [&](const Expr &e) {
          // the state variable sits above the pins
          std::function<int(const Expr &)> eval = [&](const Expr &x) -> int {
            if (x.kind == Expr::VAR) return x.var == CellType::STATE ? state : (int)((assignment >> x.var) & 1);
            if (x.kind == Expr::CONST) return x.value;
            if (x.kind == Expr::NOT) return !eval(*x.args[0]);
            int acc = x.kind == Expr::AND ? 1 : 0;
            for (auto &a : x.args) {
              int v = eval(*a);
              acc = x.kind == Expr::AND ? (acc & v) : x.kind == Expr::OR ? (acc | v) : (acc ^ v);
            }
            return acc;
          };
          return eval(e);
        };
        if (value(*type->clear)) return 0;
        return enable ? value(*type->next_state) : state;
      });
    } else if (type->kind == CellType::CLOCK_GATE) {
      std::vector<int> inputs;
      ExprPtr expr = enable_expression(*type, inputs);
      compare("enable", expr, inputs, 0, [&](uint64_t row) {
        uint64_t assignment = 0;
        for (size_t k = 0; k < inputs.size(); k++)
          if ((row >> k) & 1) assignment |= 1ull << inputs[k];
        return eval_expr(*type->enable, assignment);
      });
    }
  }
  printf("self-check: %d models compared, %d failed\n", checked, failures);
  (void)library;
  return failures ? 1 : 0;
}
