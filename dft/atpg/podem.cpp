#include "podem.h"

#include <algorithm>
#include <cstring>

static const int INF = 1 << 28;

static int add_cost(int a, int b) { return std::min(INF, a + b); }

PodemBase::PodemBase(const Circuit &circuit, const Mode &m) : c(circuit), mode(m) {
  size_t count = c.nodes.size();
  value.assign(count, 2);
  assignable.assign(count, 0);
  observe.assign(count, 0);
  cost[0].assign(count, INF);
  cost[1].assign(count, INF);
  distance.assign(count, INF);

  cubes.resize(c.programs.size());
  for (size_t p = 0; p < c.programs.size(); p++) {
    const Program &program = c.programs[p];
    int inputs = program.inputs;
    cubes[p].resize(2);
    int total = 1;
    for (int i = 0; i < inputs; i++) total *= 3;
    std::vector<std::vector<std::pair<int, int>>> found[2];
    std::vector<int> forced(total, 2);
    for (int code = 0; code < total; code++) {
      uint8_t in[16];
      int rest = code;
      for (int i = 0; i < inputs; i++) {
        in[i] = rest % 3;
        rest /= 3;
      }
      forced[code] = run_bit(program, in);
    }
    for (int code = 0; code < total; code++) {
      int out = forced[code];
      if (out == 2) continue;
      // minimal: no specified input can be freed
      bool minimal = true;
      int power = 1;
      for (int i = 0; i < inputs && minimal; i++, power *= 3) {
        int digit = (code / power) % 3;
        if (digit == 2) continue;
        int freed = code + (2 - digit) * power;
        if (forced[freed] == out) minimal = false;
      }
      if (!minimal) continue;
      std::vector<std::pair<int, int>> cube;
      int rest = code;
      for (int i = 0; i < inputs; i++) {
        int digit = rest % 3;
        rest /= 3;
        if (digit != 2) cube.push_back({i, digit});
      }
      found[out].push_back(cube);
    }
    cubes[p][0] = found[0];
    cubes[p][1] = found[1];
  }

  for (size_t n = 0; n < count; n++) {
    const Node &node = c.nodes[n];
    switch (node.kind) {
      case N_CONST: value[n] = node.value; break;
      case N_CLOCK:
        if (mode.free_clock) assignable[n] = 1; else value[n] = node.value;
        break;
      case N_HELD:
        if (mode.free_held && !std::count_if(mode.held.begin(), mode.held.end(), [&](auto &item) { return item.first == (int)n; }))
          assignable[n] = 1;
        else
          value[n] = node.value;
        break;
      case N_INPUT:
        if (!mode.inputs_fixed) assignable[n] = 1;
        break;
      case N_STATE: assignable[n] = 1; break;
      case N_XSOURCE:
        if (mode.free_xsource) assignable[n] = 1;
        break;
      case N_SCAN_IN:
        if (mode.free_held) assignable[n] = 1;
        break;
      default: break;
    }
    for (auto &item : mode.held)
      if (item.first == (int)n) value[n] = item.second;
    if (assignable[n]) {
      cost[0][n] = cost[1][n] = 1;
    } else if (value[n] != 2 && node.kind != N_GATE) {
      cost[value[n]][n] = 0;
    }
    observe[n] = node.kind == N_CAPTURE || (mode.observe_outputs && node.output) || (mode.observe_macro && node.kind == N_MACRO_PIN) ||
                 (mode.observe_nonscan && node.kind == N_NONSCAN_PIN);
  }
  for (int n : c.order) {
    const Node &node = c.nodes[n];
    uint8_t in[16];
    for (size_t k = 0; k < node.fanin.size(); k++) in[k] = value[node.fanin[k]];
    value[n] = run_bit(c.programs[node.program], in);
    for (int v = 0; v < 2; v++) {
      int best = INF;
      for (auto &cube : cubes[node.program][v]) {
        int sum = 0;
        for (auto &literal : cube) sum = add_cost(sum, cost[literal.second][node.fanin[literal.first]]);
        best = std::min(best, sum);
      }
      cost[v][n] = add_cost(best, 1);
    }
  }
  for (auto it = c.order.rbegin(); it != c.order.rend(); ++it) {
    int n = *it;
    if (observe[n]) distance[n] = 0;
    for (int out : c.nodes[n].fanout) distance[n] = std::min(distance[n], add_cost(distance[out], 1));
  }
  for (size_t n = 0; n < count; n++) {
    if (c.nodes[n].kind == N_GATE || c.nodes[n].kind == N_CAPTURE) continue;
    if (observe[n]) distance[n] = 0;
    for (int out : c.nodes[n].fanout) distance[n] = std::min(distance[n], add_cost(distance[out], 1));
  }
}

Podem::Podem(const PodemBase &base) : b(base), c(base.c) {
  g = b.value;
  f = b.value;
  queued.assign(c.nodes.size(), 0);
  visited.assign(c.nodes.size(), 0);
  buckets.assign(c.max_level + 2, {});
}

int Podem::eval_good(int node, int forced_input, int forced_value) const {
  const Node &n = c.nodes[node];
  uint8_t in[16];
  for (size_t k = 0; k < n.fanin.size(); k++) in[k] = g[n.fanin[k]];
  if (forced_input >= 0) in[forced_input] = forced_value;
  return run_bit(c.programs[n.program], in);
}

int Podem::eval_faulty(int node, int forced_input, int forced_value) const {
  const Node &n = c.nodes[node];
  if (node == site && site_input < 0) return stuck;
  uint8_t in[16];
  for (size_t k = 0; k < n.fanin.size(); k++) in[k] = f[n.fanin[k]];
  if (forced_input >= 0) in[forced_input] = forced_value;
  if (node == site) in[site_input] = stuck;
  return run_bit(c.programs[n.program], in);
}

void Podem::set(int node, uint8_t good, uint8_t faulty) {
  trail.push_back({node, (uint16_t)(g[node] | (f[node] << 8))});
  g[node] = good;
  f[node] = faulty;
  if (has_d(node)) {
    dlist.push_back(node);
    if (b.observe[node] && !detected) {
      detected = true;
      detected_at = node;
    }
  }
}

void Podem::schedule(int node) {
  for (int out : c.nodes[node].fanout) {
    if (queued[out] == epoch) continue;
    queued[out] = epoch;
    buckets[c.nodes[out].level].push_back(out);
  }
}

void Podem::imply(int from_level) {
  for (int level = from_level; level <= c.max_level; level++) {
    auto &bucket = buckets[level];
    for (size_t i = 0; i < bucket.size(); i++) {
      int n = bucket[i];
      int good = eval_good(n, -1, 0);
      int faulty = eval_faulty(n, -1, 0);
      if (good != g[n] || faulty != f[n]) {
        set(n, good, faulty);
        schedule(n);
      }
    }
    bucket.clear();
  }
  epoch++;
}

void Podem::assign(int node, uint8_t value) {
  uint8_t faulty = (node == site && site_input < 0) ? stuck : value;
  set(node, value, faulty);
  schedule(node);
  imply(c.nodes[node].level + 1);
}

void Podem::undo(size_t mark) {
  while (trail.size() > mark) {
    auto &entry = trail.back();
    g[entry.first] = entry.second & 0xff;
    f[entry.first] = entry.second >> 8;
    if (has_d(entry.first)) dlist.push_back(entry.first);
    trail.pop_back();
  }
  detected = false;
}

bool Podem::x_path(int node) {
  // depth first through nodes still X in either machine
  std::vector<int> stack{node};
  bool found = false;
  while (!stack.empty() && !found) {
    int n = stack.back();
    stack.pop_back();
    if (visited[n] == visit_epoch) continue;
    visited[n] = visit_epoch;
    if (g[n] != 2 && f[n] != 2) continue;
    if (b.observe[n]) {
      found = true;
      break;
    }
    for (int out : c.nodes[n].fanout)
      if (visited[out] != visit_epoch) stack.push_back(out);
  }
  return found;
}

bool Podem::backtrace(int node, int value, int &source, int &source_value) const {
  for (int guard = 0; guard < 100000; guard++) {
    if (b.assignable[node]) {
      if (g[node] != 2) return false;
      source = node;
      source_value = value;
      return true;
    }
    const Node &n = c.nodes[node];
    if (n.program < 0 || n.fanin.empty()) return false;
    // the cheapest cube for the value that agrees with the known inputs
    int best = INF;
    const std::vector<std::pair<int, int>> *chosen = nullptr;
    for (auto &cube : b.cubes[n.program][value]) {
      int sum = 0;
      bool fits = true;
      for (auto &literal : cube) {
        int in = g[n.fanin[literal.first]];
        if (in == 2) sum = add_cost(sum, b.cost[literal.second][n.fanin[literal.first]]);
        else if (in != literal.second) fits = false;
      }
      if (fits && sum < best) {
        best = sum;
        chosen = &cube;
      }
    }
    if (!chosen || best >= INF) return false;
    // the hardest open input of the cube first
    int next = -1, next_value = 0, hardest = -1;
    for (auto &literal : *chosen) {
      int in = n.fanin[literal.first];
      if (g[in] != 2) continue;
      int cost = b.cost[literal.second][in];
      if (cost > hardest) {
        hardest = cost;
        next = in;
        next_value = literal.second;
      }
    }
    if (next < 0) return false;
    node = next;
    value = next_value;
  }
  return false;
}

PodemResult Podem::run(const Fault &fault, int limit, const std::vector<std::pair<int, uint8_t>> &fixed) {
  PodemResult result;
  std::memcpy(g.data(), b.value.data(), g.size());
  std::memcpy(f.data(), b.value.data(), f.size());
  trail.clear();
  dlist.clear();
  detected = false;
  detected_at = -1;
  site = fault.node;
  site_input = fault.input;
  stuck = fault.stuck;
  epoch++;
  if (site < 0) {
    result.status = P_UNTESTABLE;
    return result;
  }

  // the fault itself, then the fixed sources
  {
    int faulty = eval_faulty(site, -1, 0);
    if (faulty != f[site] || g[site] != f[site]) {
      set(site, g[site], faulty);
      schedule(site);
      imply(c.nodes[site].level + 1);
    }
  }
  for (auto &item : fixed)
    if (b.assignable[item.first] && g[item.first] == 2) assign(item.first, item.second);
  size_t fixed_mark = trail.size();

  struct Decision {
    int node;
    uint8_t value;
    bool flipped;
    size_t mark;
  };
  std::vector<Decision> decisions;
  int activation_node = site_input < 0 ? site : c.nodes[site].fanin[site_input];
  int backtracks = 0;
  while (true) {
    if (detected) {
      result.status = P_DETECTED;
      result.observed_at = detected_at;
      for (auto &decision : decisions) result.assignments.push_back({decision.node, decision.value});
      for (auto &item : fixed)
        if (b.assignable[item.first]) result.assignments.push_back(item);
      result.backtracks = backtracks;
      return result;
    }
    bool conflict = false;
    int source = -1, source_value = 0;
    int active = g[activation_node];
    if (active == stuck) {
      conflict = true;
    } else if (active == 2) {
      if (!backtrace(activation_node, !stuck, source, source_value)) conflict = true;
    } else {
      // D-frontier, nearest observe point first
      uint32_t mark = ++visit_epoch;
      std::vector<int> live;
      for (int d : dlist) {
        if (!has_d(d) || visited[d] == mark) continue;
        visited[d] = mark;
        live.push_back(d);
      }
      dlist.swap(live);
      std::vector<std::pair<int, int>> frontier;
      auto consider = [&](int n) {
        if (g[n] != 2 && f[n] != 2) return;
        if (visited[n] == mark) return;
        visited[n] = mark;
        frontier.push_back({b.distance[n], n});
      };
      for (int d : dlist)
        for (int out : c.nodes[d].fanout) consider(out);
      if (site_input >= 0 && g[activation_node] == !stuck) consider(site);
      std::sort(frontier.begin(), frontier.end());
      bool found = false;
      for (auto &item : frontier) {
        int n = item.second;
        visit_epoch++;
        if (!x_path(n)) continue;
        const Node &node = c.nodes[n];
        int best_score = 0, best_cost = INF, best_input = -1, best_value = 0;
        for (size_t k = 0; k < node.fanin.size(); k++) {
          int in = node.fanin[k];
          if (g[in] != 2) continue;
          if (n == site && (int)k == site_input) continue;
          for (int v = 0; v < 2; v++) {
            int cost = b.cost[v][in];
            if (cost >= INF) continue;
            int good = eval_good(n, k, v), faulty = eval_faulty(n, k, v);
            int score = (good != 2 && faulty != 2) ? (good != faulty ? 3 : 0) : 1;
            if (score > best_score || (score == best_score && score > 0 && cost < best_cost)) {
              best_score = score;
              best_cost = cost;
              best_input = in;
              best_value = v;
            }
          }
        }
        if (best_input < 0) continue;
        if (backtrace(best_input, best_value, source, source_value)) {
          found = true;
          break;
        }
      }
      if (!found) conflict = true;
    }
    if (!conflict) {
      decisions.push_back({source, (uint8_t)source_value, false, trail.size()});
      assign(source, source_value);
      continue;
    }
    // backtrack
    bool resumed = false;
    while (!decisions.empty()) {
      Decision &top = decisions.back();
      undo(top.mark);
      if (!top.flipped) {
        top.flipped = true;
        top.value ^= 1;
        backtracks++;
        if (backtracks > limit) {
          result.status = P_ABORTED;
          result.backtracks = backtracks;
          return result;
        }
        assign(top.node, top.value);
        resumed = true;
        break;
      }
      decisions.pop_back();
    }
    if (!resumed) {
      undo(fixed_mark);
      result.status = P_UNTESTABLE;
      result.backtracks = backtracks;
      return result;
    }
  }
}
