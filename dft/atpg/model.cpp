#include "model.h"

#include <algorithm>
#include <functional>
#include <map>
#include <numeric>
#include <set>
#include <stdexcept>

std::string unit_of(const std::string &instance) {
  std::string prefix;
  std::string rest = instance;
  size_t slash = rest.rfind('/');
  if (slash != std::string::npos) {
    size_t first = rest.find('/');
    prefix = rest.substr(0, first) + "/";
    rest = rest.substr(slash + 1);
  }
  size_t dot = rest.find('.');
  if (dot == std::string::npos || dot == 0) return prefix + "(glue)";
  return prefix + rest.substr(0, dot);
}

int Circuit::add_program(const ExprPtr &expr, int inputs) {
  programs.push_back(compile(expr, inputs));
  return programs.size() - 1;
}

static ExprPtr remap(const ExprPtr &expr, const std::map<int, int> &vars) {
  if (expr->kind == Expr::VAR) {
    auto it = vars.find(expr->var);
    if (it == vars.end()) throw std::runtime_error("function reads a pin that is not an input");
    return make_var(it->second);
  }
  if (expr->kind == Expr::CONST) return make_const(expr->value);
  std::vector<ExprPtr> args;
  for (auto &arg : expr->args) args.push_back(remap(arg, vars));
  return make_op(expr->kind, args);
}

// the compiled function of one cell output over the cell's inputs in pin order
ExprPtr cell_expression(const CellType &type, int pin, std::vector<int> &inputs) {
  inputs.clear();
  std::map<int, int> vars;
  for (size_t i = 0; i < type.pins.size(); i++)
    if (!type.direction[i]) {
      vars[i] = inputs.size();
      inputs.push_back(i);
    }
  ExprPtr expr = remap(type.function.at(pin), vars);
  if (planted_fault.active && planted_fault.cell == type.name && planted_fault.pin.empty()) {
    std::vector<ExprPtr> literals;
    for (size_t i = 0; i < inputs.size(); i++) {
      ExprPtr var = make_var(i);
      literals.push_back((planted_fault.minterm >> i) & 1 ? var : make_op(Expr::NOT, {var}));
    }
    ExprPtr term = literals.empty() ? make_const(1) : literals.size() == 1 ? literals[0] : make_op(Expr::AND, literals);
    expr = make_op(Expr::XOR, {expr, term});
  }
  return expr;
}

// Value after the capture pulse: the clear wins, else the next state when the
// clock reaches the flop, else the loaded state. Inputs are the flop's
// inputs but the clock, in pin order, then the enable, the state and the
// pulse, which is 0 in a reset pattern.
ExprPtr capture_expression(const CellType &type, std::vector<int> &inputs) {
  inputs.clear();
  std::map<int, int> vars;
  for (size_t i = 0; i < type.pins.size(); i++)
    if (!type.direction[i] && (int)i != type.clock_pin) {
      vars[i] = inputs.size();
      inputs.push_back(i);
    }
  int enable = inputs.size();
  int state = enable + 1;
  int pulse = enable + 2;
  vars[CellType::STATE] = state;
  ExprPtr next = remap(type.next_state, vars);
  ExprPtr clear = remap(type.clear, vars);
  ExprPtr clocked = make_op(Expr::AND, {make_var(enable), make_var(pulse)});
  ExprPtr hold = make_op(Expr::OR, {make_op(Expr::AND, {clocked, next}),
                                    make_op(Expr::AND, {make_op(Expr::NOT, {clocked}), make_var(state)})});
  return make_op(Expr::AND, {make_op(Expr::NOT, {clear}), hold});
}

ExprPtr enable_expression(const CellType &type, std::vector<int> &inputs) {
  inputs.clear();
  std::map<int, int> vars;
  for (size_t i = 0; i < type.pins.size(); i++)
    if (!type.direction[i] && (int)i != type.clock_pin) {
      vars[i] = inputs.size();
      inputs.push_back(i);
    }
  if (planted_fault.active && planted_fault.cell == type.name && !planted_fault.pin.empty()) {
    auto it = type.pin_index.find(planted_fault.pin);
    if (it == type.pin_index.end()) throw std::runtime_error("planted fault: " + type.name + " has no pin " + planted_fault.pin);
    std::function<ExprPtr(const ExprPtr &)> drop = [&](const ExprPtr &x) -> ExprPtr {
      if (x->kind == Expr::VAR) return x->var == it->second ? make_const(0) : x;
      if (x->kind == Expr::CONST) return x;
      std::vector<ExprPtr> args;
      for (auto &a : x->args) args.push_back(drop(a));
      return make_op(x->kind, args);
    };
    return remap(drop(type.enable), vars);
  }
  return remap(type.enable, vars);
}

void build_circuit(Circuit &c, const FlatNetlist &flat, const BuildOptions &options) {
  const Library &library = *c.library;
  int nets = flat.net_names.size();
  c.net_names = flat.net_names;
  c.net_driver.assign(nets, {-2, -1});
  c.net_loads.assign(nets, {});

  // ports and their roles
  for (auto &port : flat.ports) {
    PortBit bit;
    bit.name = port.name;
    bit.direction = port.direction;
    bit.net = port.net;
    std::string base = port.name.substr(0, port.name.find('['));
    if (port.direction == 0) {
      bit.role = "input";
      if (std::find(options.clocks.begin(), options.clocks.end(), base) != options.clocks.end()) {
        bit.role = "clock";
        c.clocks.push_back(base);
      }
      for (auto &held : options.held)
        if (held.first == base) {
          bit.role = "held";
          bit.held = held.second;
        }
      if (base == options.scan_in) bit.role = "scan_in";
      bit.reset = bit.role == "held" && std::find(options.resets.begin(), options.resets.end(), base) != options.resets.end();
    } else {
      bit.role = base == options.scan_out ? "scan_out" : "output";
    }
    int index = c.ports.size();
    if (port.direction == 0) {
      if (c.net_driver[port.net].first != -2) throw std::runtime_error("net driven twice: port " + port.name);
      c.net_driver[port.net] = {-1, index};
    } else {
      c.net_loads[port.net].push_back({-1, index});
    }
    c.ports.push_back(bit);
  }

  // instances
  for (auto &cell : flat.cells) {
    const CellType *type = library.find(cell.type);
    if (!type) throw std::runtime_error("no Liberty model of " + cell.type + " (" + cell.name + ")");
    if (type->kind == CellType::UNMODELLED) throw std::runtime_error(cell.type + " (" + cell.name + ") has no model: " + (type->notes.empty() ? std::string("latch") : type->notes[0]));
    Instance instance;
    instance.name = cell.name;
    instance.unit = unit_of(cell.name);
    instance.type = type;
    instance.net.assign(type->pins.size(), -1);
    instance.uses.assign(type->pins.size(), {});
    instance.drives.assign(type->pins.size(), -1);
    int index = c.instances.size();
    for (auto &pin : cell.pins) {
      auto it = type->pin_index.find(pin.first);
      if (it == type->pin_index.end()) throw std::runtime_error(cell.name + ": " + cell.type + " has no pin " + pin.first);
      instance.net[it->second] = pin.second;
      if (type->direction[it->second]) {
        if (c.net_driver[pin.second].first != -2)
          throw std::runtime_error("net " + c.net_names[pin.second] + " driven twice, by " + cell.name);
        c.net_driver[pin.second] = {index, it->second};
      } else {
        c.net_loads[pin.second].push_back({index, it->second});
      }
    }
    if (type->kind == CellType::BLACK_BOX) {
      c.macros.push_back(cell.name);
      c.macro_types.push_back(cell.type);
    }
    c.instances.push_back(std::move(instance));
  }

  // scan chains, traced through buffers and inverters
  std::map<std::string, int> port_net;
  for (auto &port : c.ports) port_net[port.name] = port.net;
  std::vector<int> chain_of(c.instances.size(), -1);
  for (int index = 0;; index++) {
    std::string in = options.scan_in + "[" + std::to_string(index) + "]";
    std::string out = options.scan_out + "[" + std::to_string(index) + "]";
    if (!port_net.count(in) || !port_net.count(out)) break;
    Chain chain;
    chain.in_port = in;
    chain.out_port = out;
    chain.in_net = port_net[in];
    chain.out_net = port_net[out];
    int net = chain.in_net;
    int parity = 0;
    int from_flop = -1;
    while (true) {
      // breadth first from net to the next scan input pin or scan_out
      std::map<int, std::pair<int, int>> came;  // net -> (previous net, pass instance)
      std::vector<int> queue{net};
      came[net] = {-1, -1};
      int found_net = -1, found_flop = -1;
      for (size_t head = 0; head < queue.size() && found_net < 0; head++) {
        int here = queue[head];
        if (here == chain.out_net) {
          found_net = here;
          break;
        }
        for (auto &load : c.net_loads[here]) {
          if (load.first < 0) continue;
          const Instance &instance = c.instances[load.first];
          const CellType &type = *instance.type;
          if (type.kind == CellType::FLOP && load.second == type.scan_in_pin) {
            found_net = here;
            found_flop = load.first;
            break;
          }
          if (type.is_pass) {
            int output = -1;
            for (size_t pin = 0; pin < type.pins.size(); pin++)
              if (type.direction[pin]) output = instance.net[pin];
            if (output >= 0 && !came.count(output)) {
              came[output] = {here, load.first};
              queue.push_back(output);
            }
          }
        }
      }
      if (found_net < 0)
        throw std::runtime_error("chain " + std::to_string(index) + " ends at net " + c.net_names[net] + " before " + out);
      if (from_flop >= 0) chain.path_pins.push_back({from_flop, c.instances[from_flop].type->state_pin});
      for (int at = found_net; came[at].first >= 0; at = came[at].first) {
        int pass = came[at].second;
        const CellType &type = *c.instances[pass].type;
        parity ^= type.pass_inverts;
        for (size_t pin = 0; pin < type.pins.size(); pin++) chain.path_pins.push_back({pass, (int)pin});
      }
      if (found_flop < 0) {
        chain.out_parity = parity;
        break;
      }
      if (chain_of[found_flop] >= 0)
        throw std::runtime_error(c.instances[found_flop].name + " is on two chains");
      chain_of[found_flop] = index;
      const CellType &type = *c.instances[found_flop].type;
      chain.path_pins.push_back({found_flop, type.scan_in_pin});
      ScanFlop flop;
      flop.instance = found_flop;
      flop.chain = index;
      flop.position = chain.flops.size();
      flop.parity = parity ^ type.state_inverted;
      parity = flop.parity;
      flop.scan_in_pin = type.scan_in_pin;
      flop.scan_enable_pin = type.scan_enable_pin;
      chain.flops.push_back(c.flops.size());
      c.flops.push_back(flop);
      from_flop = found_flop;
      net = c.instances[found_flop].net[type.state_pin];
      if (net < 0) throw std::runtime_error(c.instances[found_flop].name + ": open output on a chain");
    }
    c.chains.push_back(std::move(chain));
  }
  for (size_t i = 0; i < c.instances.size(); i++)
    if (c.instances[i].type->kind == CellType::FLOP && chain_of[i] < 0) c.nonscan.push_back(i);

  // nodes of the drivers
  c.net_node.assign(nets, -1);
  auto add_node = [&](NodeKind kind) {
    c.nodes.emplace_back();
    c.nodes.back().kind = kind;
    return (int)c.nodes.size() - 1;
  };
  for (int value = 0; value < 2; value++) {
    int node = add_node(N_CONST);
    c.nodes[node].value = value;
    c.const_node[value] = node;
    c.net_node[value] = node;
  }
  for (size_t index = 0; index < c.ports.size(); index++) {
    PortBit &port = c.ports[index];
    if (port.direction != 0) continue;
    NodeKind kind = port.role == "clock" ? N_CLOCK : port.role == "held" ? N_HELD : port.role == "scan_in" ? N_SCAN_IN : N_INPUT;
    int node = add_node(kind);
    c.nodes[node].value = kind == N_HELD ? port.held : kind == N_CLOCK ? 0 : 2;
    c.net_node[port.net] = node;
    port.node = node;
  }
  std::vector<int> flop_of(c.instances.size(), -1);
  for (size_t i = 0; i < c.flops.size(); i++) flop_of[c.flops[i].instance] = i;
  std::vector<int> macro_of(c.instances.size(), -1);
  for (size_t i = 0, m = 0; i < c.instances.size(); i++)
    if (c.instances[i].type->kind == CellType::BLACK_BOX) macro_of[i] = m++;
  std::vector<std::pair<int, std::vector<int>>> pending;  // node, fanin nets (-node-1 for a node)
  std::map<std::string, int> program_cache;
  auto program_for = [&](const std::string &key, const std::function<ExprPtr(std::vector<int> &)> &make,
                         std::vector<int> &inputs) {
    ExprPtr expr = make(inputs);
    auto it = program_cache.find(key);
    if (it != program_cache.end()) return it->second;
    bool sequential = key.rfind("capture:", 0) == 0 || key.rfind("first:", 0) == 0;
    int program = c.add_program(expr, inputs.size() + (sequential ? 3 : 0));
    program_cache[key] = program;
    return program;
  };
  c.pulse_node = add_node(N_HELD);
  c.nodes[c.pulse_node].value = 1;
  int identity = c.add_program(make_var(0), 1);
  int conjunction = c.add_program(make_op(Expr::AND, {make_var(0), make_var(1)}), 2);
  int negation = c.add_program(make_op(Expr::NOT, {make_var(0)}), 1);
  int selection = c.add_program(make_op(Expr::OR, {make_op(Expr::AND, {make_var(0), make_var(1)}),
                                                   make_op(Expr::AND, {make_op(Expr::NOT, {make_var(0)}), make_var(2)})}), 3);
  for (size_t i = 0; i < c.instances.size(); i++) {
    Instance &instance = c.instances[i];
    const CellType &type = *instance.type;
    auto use = [&](int node, int pin, int index) {
      instance.uses[pin].push_back({node, index});
    };
    auto net_fanin = [&](const std::vector<int> &pins) {
      std::vector<int> fanin;
      for (int pin : pins) fanin.push_back(instance.net[pin] < 0 ? -3 : instance.net[pin]);
      return fanin;
    };
    if (type.kind == CellType::COMBINATIONAL) {
      for (auto &item : type.function) {
        std::vector<int> inputs;
        int node = add_node(N_GATE);
        c.nodes[node].program = program_for(type.name + "/" + type.pins[item.first],
                                            [&](std::vector<int> &in) { return cell_expression(type, item.first, in); }, inputs);
        c.nodes[node].instance = i;
        c.nodes[node].pin = item.first;
        instance.drives[item.first] = node;
        if (instance.net[item.first] >= 0) c.net_node[instance.net[item.first]] = node;
        for (size_t k = 0; k < inputs.size(); k++) use(node, inputs[k], k);
        pending.push_back({node, net_fanin(inputs)});
      }
    } else if (type.kind == CellType::FLOP && flop_of[i] >= 0) {
      ScanFlop &flop = c.flops[flop_of[i]];
      int state = add_node(N_STATE);
      c.nodes[state].flop = flop_of[i];
      c.nodes[state].instance = i;
      flop.state = state;
      int q = state;
      if (type.state_inverted) {
        q = add_node(N_GATE);
        c.nodes[q].program = negation;
        c.nodes[q].fanin = {state};
      }
      c.nodes[q].pin = type.state_pin;
      c.nodes[q].instance = i;
      instance.drives[type.state_pin] = q;
      if (instance.net[type.state_pin] >= 0) c.net_node[instance.net[type.state_pin]] = q;
      std::vector<int> inputs;
      int capture = add_node(N_CAPTURE);
      c.nodes[capture].program = program_for("capture:" + type.name, [&](std::vector<int> &in) { return capture_expression(type, in); }, inputs);
      c.nodes[capture].flop = flop_of[i];
      c.nodes[capture].instance = i;
      flop.capture = capture;
      for (size_t k = 0; k < inputs.size(); k++) {
        use(capture, inputs[k], k);
        if (inputs[k] != type.scan_in_pin && inputs[k] != type.scan_enable_pin) {
          std::string name = type.pins[inputs[k]];
          if (flop.data_pin < 0 && name != "RESET_B") flop.data_pin = inputs[k];
        }
      }
      std::vector<int> fanin = net_fanin(inputs);
      fanin.push_back(-1);            // enable, filled once the clock paths are known
      fanin.push_back(-(state + 10));  // the state
      fanin.push_back(-(c.pulse_node + 10));
      pending.push_back({capture, fanin});
    } else if (type.kind == CellType::FLOP && options.first_stages.count(instance.name)) {
      // a first stage that the protocol holds: its next state, the clock taken as having passed
      std::vector<int> inputs;
      int next = add_node(N_GATE);
      c.nodes[next].program = program_for("first:" + type.name, [&](std::vector<int> &in) { return capture_expression(type, in); }, inputs);
      c.nodes[next].instance = i;
      for (size_t k = 0; k < inputs.size(); k++) use(next, inputs[k], k);
      int unknown = add_node(N_XSOURCE);
      c.nodes[unknown].instance = i;
      std::vector<int> fanin = net_fanin(inputs);
      fanin.push_back(-(c.const_node[1] + 10));
      fanin.push_back(-(unknown + 10));
      fanin.push_back(-(c.pulse_node + 10));
      pending.push_back({next, fanin});

      // The constant holds only under the protocol. With the protocol node
      // free the stage is an ordinary non-scan flop: its state drives Q and
      // its next state is observed.
      if (c.protocol_node < 0) {
        c.protocol_node = add_node(N_HELD);
        c.nodes[c.protocol_node].value = 1;
      }
      int observed = add_node(N_NONSCAN_PIN);
      c.nodes[observed].program = identity;
      c.nodes[observed].instance = i;
      c.nodes[observed].fanin = {next};
      int held = add_node(N_GATE);
      c.nodes[held].program = selection;
      c.nodes[held].instance = i;
      c.nodes[held].fanin = {c.protocol_node, next, unknown};
      int q = held;
      if (type.state_inverted) {
        q = add_node(N_GATE);
        c.nodes[q].program = negation;
        c.nodes[q].fanin = {held};
        c.nodes[q].instance = i;
      }
      c.nodes[q].pin = type.state_pin;
      instance.drives[type.state_pin] = q;
      if (instance.net[type.state_pin] >= 0) c.net_node[instance.net[type.state_pin]] = q;
      c.first_stages.push_back(i);
    } else if (type.kind == CellType::FLOP) {
      int state = add_node(N_XSOURCE);
      c.nodes[state].instance = i;
      c.nodes[state].pin = type.state_pin;
      instance.drives[type.state_pin] = state;
      if (instance.net[type.state_pin] >= 0) c.net_node[instance.net[type.state_pin]] = state;
      // a flop that drives nothing observes nothing
      bool drives = instance.net[type.state_pin] >= 0 && !c.net_loads[instance.net[type.state_pin]].empty();
      for (size_t pin = 0; pin < type.pins.size() && drives; pin++) {
        if (type.direction[pin] || (int)pin == type.clock_pin) continue;
        int node = add_node(N_NONSCAN_PIN);
        c.nodes[node].program = identity;
        c.nodes[node].instance = i;
        use(node, pin, 0);
        pending.push_back({node, net_fanin({(int)pin})});
      }
    } else if (type.kind == CellType::CLOCK_GATE) {
      std::vector<int> inputs;
      int enable = add_node(N_GATE);
      c.nodes[enable].program = program_for("enable:" + type.name, [&](std::vector<int> &in) { return enable_expression(type, in); }, inputs);
      c.nodes[enable].instance = i;
      for (size_t k = 0; k < inputs.size(); k++) use(enable, inputs[k], k);
      pending.push_back({enable, net_fanin(inputs)});
      int clock = add_node(N_GATE);
      c.nodes[clock].program = conjunction;
      c.nodes[clock].instance = i;
      c.nodes[clock].pin = type.gate_output;
      instance.drives[type.gate_output] = clock;
      if (instance.net[type.gate_output] >= 0) c.net_node[instance.net[type.gate_output]] = clock;
      use(clock, type.clock_pin, 0);
      pending.push_back({clock, {instance.net[type.clock_pin] < 0 ? -3 : instance.net[type.clock_pin], -(enable + 10)}});
    } else if (type.kind == CellType::BLACK_BOX) {
      for (size_t pin = 0; pin < type.pins.size(); pin++) {
        if (type.direction[pin]) {
          int node = add_node(N_XSOURCE);
          c.nodes[node].instance = i;
          c.nodes[node].macro = macro_of[i];
          if (instance.net[pin] >= 0) c.net_node[instance.net[pin]] = node;
        } else if (instance.net[pin] >= 0) {
          int node = add_node(N_MACRO_PIN);
          c.nodes[node].program = identity;
          c.nodes[node].instance = i;
          c.nodes[node].pin = pin;
          c.nodes[node].macro = macro_of[i];
          pending.push_back({node, {instance.net[pin]}});
        }
      }
    }
  }
  int open_nets = 0;
  auto node_of_net = [&](int net) {
    if (net == -3) {
      int node = add_node(N_XSOURCE);
      open_nets++;
      return node;
    }
    if (c.net_node[net] < 0) {
      c.net_node[net] = add_node(N_XSOURCE);
      open_nets++;
      c.notes.push_back("undriven net " + c.net_names[net] + " is X");
    }
    return c.net_node[net];
  };
  for (auto &item : pending) {
    Node &node = c.nodes[item.first];
    node.fanin.clear();
    for (int net : item.second) node.fanin.push_back(net <= -10 ? -net - 10 : net == -1 ? -1 : node_of_net(net));
  }

  // clock paths: each flop's clock port and the gate on the way
  std::vector<std::string> clock_ports;
  for (auto &port : c.ports)
    if (port.role == "clock") clock_ports.push_back(port.name);
  c.clocks = clock_ports;
  for (auto &flop : c.flops) {
    const Instance &instance = c.instances[flop.instance];
    int net = instance.net[instance.type->clock_pin];
    int inversions = 0;
    for (int step = 0; step < 1000; step++) {
      if (net < 0) throw std::runtime_error(instance.name + ": open clock");
      auto driver = c.net_driver[net];
      if (driver.first == -1) {
        const PortBit &port = c.ports[driver.second];
        if (port.role != "clock") throw std::runtime_error(instance.name + ": clock from port " + port.name);
        flop.clock = std::find(c.clocks.begin(), c.clocks.end(), port.name) - c.clocks.begin();
        break;
      }
      if (driver.first < 0) throw std::runtime_error(instance.name + ": undriven clock");
      const Instance &cell = c.instances[driver.first];
      if (cell.type->is_pass) {
        inversions ^= cell.type->pass_inverts;
        for (size_t pin = 0; pin < cell.type->pins.size(); pin++)
          if (!cell.type->direction[pin]) net = cell.net[pin];
      } else if (cell.type->kind == CellType::CLOCK_GATE) {
        if (flop.gate >= 0) throw std::runtime_error(instance.name + ": two clock gates in its clock path");
        flop.gate = driver.first;
        net = cell.net[cell.type->clock_pin];
      } else {
        throw std::runtime_error(instance.name + ": clock through " + cell.name + " (" + cell.type->name + ")");
      }
    }
    if (inversions) throw std::runtime_error(instance.name + ": clock path inverts");
    int enable = flop.gate < 0 ? c.const_node[1] : c.instances[flop.gate].uses[c.instances[flop.gate].type->gate_enable_pin][0].first;
    Node &capture = c.nodes[flop.capture];
    for (auto &in : capture.fanin)
      if (in == -1) in = enable;
  }

  // the clock network, from the clock ports
  std::vector<int> queue;
  std::vector<char> seen(nets, 0);
  for (auto &port : c.ports)
    if (port.role == "clock") {
      queue.push_back(port.net);
      seen[port.net] = 1;
    }
  for (size_t head = 0; head < queue.size(); head++) {
    for (auto &load : c.net_loads[queue[head]]) {
      if (load.first < 0) continue;
      Instance &cell = c.instances[load.first];
      int next = -1;
      if (cell.type->is_pass) {
        cell.clock_network = true;
        for (size_t pin = 0; pin < cell.type->pins.size(); pin++)
          if (cell.type->direction[pin]) next = cell.net[pin];
      } else if (cell.type->kind == CellType::CLOCK_GATE && load.second == cell.type->clock_pin) {
        next = cell.net[cell.type->gate_output];
      } else if (!(cell.type->kind == CellType::FLOP && load.second == cell.type->clock_pin) &&
                 cell.type->kind != CellType::BLACK_BOX) {
        c.notes.push_back("clock reaches data pin " + cell.type->pins[load.second] + " of " + cell.name);
      }
      if (next >= 0 && !seen[next]) {
        seen[next] = 1;
        queue.push_back(next);
      }
    }
  }

  // measured outputs
  for (auto &port : c.ports)
    if (port.role == "output") {
      port.node = node_of_net(port.net);
      c.nodes[port.node].output = true;
    } else if (port.role == "scan_out") {
      port.node = node_of_net(port.net);
    }

  // fanouts and levels
  for (size_t n = 0; n < c.nodes.size(); n++)
    for (int in : c.nodes[n].fanin) c.nodes[in].fanout.push_back(n);
  std::vector<int> pending_inputs(c.nodes.size(), 0);
  std::vector<int> ready;
  for (size_t n = 0; n < c.nodes.size(); n++) {
    pending_inputs[n] = c.nodes[n].fanin.size();
    if (!pending_inputs[n]) ready.push_back(n);
  }
  size_t done = 0;
  while (done < ready.size()) {
    int n = ready[done++];
    Node &node = c.nodes[n];
    if (node.kind == N_GATE || node.kind == N_CAPTURE || node.kind == N_MACRO_PIN || node.kind == N_NONSCAN_PIN)
      c.order.push_back(n);
    for (int out : node.fanout) {
      c.nodes[out].level = std::max(c.nodes[out].level, node.level + 1);
      if (--pending_inputs[out] == 0) ready.push_back(out);
    }
  }
  if (ready.size() != c.nodes.size()) {
    std::string example;
    for (size_t n = 0; n < c.nodes.size() && example.empty(); n++)
      if (pending_inputs[n] && c.nodes[n].instance >= 0) example = c.instances[c.nodes[n].instance].name;
    throw std::runtime_error("combinational loop in the capture frame, through " + example);
  }
  for (auto &node : c.nodes) c.max_level = std::max(c.max_level, node.level);

  // Cells that synthesis named without their hierarchy take the unit of the
  // nearest named cell they drive, else of the nearest one that drives them.
  auto glue = [&](int i) { return c.instances[i].unit.size() >= 6 && c.instances[i].unit.compare(c.instances[i].unit.size() - 6, 6, "(glue)") == 0; };
  std::vector<std::string> inferred(c.instances.size());
  for (int direction = 0; direction < 2; direction++) {
    std::vector<int> frontier;
    std::vector<std::string> label(c.instances.size());
    for (size_t i = 0; i < c.instances.size(); i++)
      if (!glue(i)) {
        label[i] = c.instances[i].unit;
        frontier.push_back(i);
      }
    while (!frontier.empty()) {
      std::vector<int> next;
      for (int i : frontier) {
        const Instance &cell = c.instances[i];
        for (size_t pin = 0; pin < cell.type->pins.size(); pin++) {
          if (cell.net[pin] < 2) continue;
          bool output = cell.type->direction[pin];
          // forward labels spread from a load back to its driver
          if (direction == 0 && !output) {
            auto driver = c.net_driver[cell.net[pin]];
            if (driver.first >= 0 && label[driver.first].empty() && !c.instances[driver.first].clock_network) {
              label[driver.first] = label[i];
              next.push_back(driver.first);
            }
          } else if (direction == 1 && output) {
            for (auto &load : c.net_loads[cell.net[pin]])
              if (load.first >= 0 && label[load.first].empty()) {
                label[load.first] = label[i];
                next.push_back(load.first);
              }
          }
        }
      }
      frontier.swap(next);
    }
    for (size_t i = 0; i < c.instances.size(); i++)
      if (glue(i) && inferred[i].empty() && !label[i].empty()) inferred[i] = label[i];
  }
  for (size_t i = 0; i < c.instances.size(); i++)
    if (glue(i) && !inferred[i].empty()) c.instances[i].unit = inferred[i] + " (by connection)";
  if (open_nets) c.notes.push_back(std::to_string(open_nets) + " open inputs or undriven nets are X");
}

void build_faults(Circuit &c) {
  for (size_t i = 0; i < c.instances.size(); i++) {
    const Instance &instance = c.instances[i];
    const CellType &type = *instance.type;
    if (type.kind == CellType::BLACK_BOX) continue;
    for (size_t pin = 0; pin < type.pins.size(); pin++) {
      for (int stuck = 0; stuck < 2; stuck++) {
        Fault fault;
        fault.instance = i;
        fault.pin = pin;
        fault.stuck = stuck;
        if (type.direction[pin]) {
          fault.node = instance.drives[pin];
        } else if (!instance.uses[pin].empty()) {
          fault.node = instance.uses[pin][0].first;
          fault.input = instance.uses[pin][0].second;
        }
        c.faults.push_back(fault);
      }
    }
  }
  // equivalence classes
  std::vector<int> parent(c.faults.size());
  std::iota(parent.begin(), parent.end(), 0);
  std::function<int(int)> find = [&](int f) {
    while (parent[f] != f) f = parent[f] = parent[parent[f]];
    return f;
  };
  auto unite = [&](int a, int b) {
    a = find(a);
    b = find(b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
  };
  std::map<std::pair<int, int>, int> first_fault;  // (instance, pin) -> index of its stuck-at-0
  for (size_t f = 0; f < c.faults.size(); f += 2) first_fault[{c.faults[f].instance, c.faults[f].pin}] = f;
  auto fault_at = [&](int instance, int pin, int stuck) { return first_fault.at({instance, pin}) + stuck; };
  // fanout-free nets
  for (size_t net = 2; net < c.net_loads.size(); net++) {
    auto driver = c.net_driver[net];
    if (driver.first < 0 || c.net_loads[net].size() != 1) continue;
    auto load = c.net_loads[net][0];
    if (load.first < 0 || c.instances[load.first].type->kind == CellType::BLACK_BOX) continue;
    if (c.instances[driver.first].type->kind == CellType::BLACK_BOX) continue;
    for (int stuck = 0; stuck < 2; stuck++)
      unite(fault_at(driver.first, driver.second, stuck), fault_at(load.first, load.second, stuck));
  }
  // buffers, inverters and the AND family
  for (size_t i = 0; i < c.instances.size(); i++) {
    const CellType &type = *c.instances[i].type;
    if (type.kind != CellType::COMBINATIONAL || type.function.size() != 1) continue;
    int out = type.function.begin()->first;
    std::vector<int> inputs;
    for (size_t pin = 0; pin < type.pins.size(); pin++)
      if (!type.direction[pin]) inputs.push_back(pin);
    if (inputs.empty()) continue;
    if (type.is_pass) {
      for (int stuck = 0; stuck < 2; stuck++)
        unite(fault_at(i, inputs[0], stuck), fault_at(i, out, stuck ^ type.pass_inverts));
      continue;
    }
    const Expr &function = *type.function.at(out);
    int size = 1 << inputs.size();
    int ones = 0, last_one = -1, last_zero = -1;
    for (int minterm = 0; minterm < size; minterm++) {
      uint64_t assignment = 0;
      for (size_t k = 0; k < inputs.size(); k++)
        if ((minterm >> k) & 1) assignment |= 1ull << inputs[k];
      if (eval_expr(function, assignment)) {
        ones++;
        last_one = minterm;
      } else {
        last_zero = minterm;
      }
    }
    int lonely = -1, forced = -1;
    if (ones == 1) {
      lonely = last_one;
      forced = 0;
    } else if (ones == size - 1) {
      lonely = last_zero;
      forced = 1;
    }
    if (lonely < 0) continue;
    for (size_t k = 0; k < inputs.size(); k++) {
      int controlling = !((lonely >> k) & 1);
      unite(fault_at(i, inputs[k], controlling), fault_at(i, out, forced));
    }
  }
  for (size_t f = 0; f < c.faults.size(); f++) {
    c.faults[f].representative = find(f);
    if (c.faults[f].representative == (int)f) c.collapsed.push_back(f);
  }
  for (auto &fault : c.faults) fault.members = 0;
  for (auto &fault : c.faults) c.faults[fault.representative].members++;
}

std::vector<FirstStage> derive_first_stages(const Circuit &c, const BuildOptions &options) {
  std::vector<uint8_t> value(c.nodes.size(), 2);
  for (size_t n = 0; n < c.nodes.size(); n++)
    if (c.nodes[n].kind == N_CONST || c.nodes[n].kind == N_HELD || c.nodes[n].kind == N_CLOCK) value[n] = c.nodes[n].value;
  for (int n : c.order) {
    const Node &node = c.nodes[n];
    uint8_t in[16];
    for (size_t k = 0; k < node.fanin.size(); k++) in[k] = value[node.fanin[k]];
    value[n] = run_bit(c.programs[node.program], in);
  }
  int scan_enable = -1;
  for (auto &port : c.ports)
    if (port.name == options.scan_enable) scan_enable = port.node;

  // a cone is held when it reads constants and held inputs but the scan enable only
  std::vector<int8_t> held(c.nodes.size(), -1);
  std::function<bool(int)> is_held = [&](int n) -> bool {
    if (held[n] >= 0) return held[n];
    const Node &node = c.nodes[n];
    bool result;
    if (node.kind == N_CONST) result = true;
    else if (node.kind == N_HELD) result = n != scan_enable;
    else if (node.kind == N_GATE) {
      result = true;
      held[n] = 0;
      for (int in : node.fanin) result = result && is_held(in);
    } else result = false;
    held[n] = result;
    return result;
  };

  std::vector<FirstStage> stages;
  for (int i : c.nonscan) {
    const Instance &instance = c.instances[i];
    const CellType &type = *instance.type;
    FirstStage stage;
    stage.instance = instance.name;
    std::vector<int> inputs;
    ExprPtr expr = capture_expression(type, inputs);
    Program program = compile(expr, inputs.size() + 3);
    uint8_t in[16];
    bool cone_held = true;
    std::string open_pin;
    for (size_t k = 0; k < inputs.size(); k++) {
      int pin = inputs[k];
      in[k] = 2;
      if (instance.uses[pin].empty()) {
        cone_held = false;
        open_pin = type.pins[pin];
        continue;
      }
      int node = c.nodes[instance.uses[pin][0].first].fanin[0];
      in[k] = value[node];
      if (!is_held(node)) {
        cone_held = false;
        if (open_pin.empty()) open_pin = type.pins[pin];
      }
    }
    in[inputs.size()] = 1;
    in[inputs.size() + 1] = 2;
    in[inputs.size() + 2] = 1;
    // data and clear alone, for the report
    std::map<int, int> vars;
    for (size_t k = 0; k < inputs.size(); k++) vars[inputs[k]] = k;
    auto single = [&](const ExprPtr &e) {
      std::vector<int> unused;
      std::function<ExprPtr(const ExprPtr &)> map = [&](const ExprPtr &x) -> ExprPtr {
        if (x->kind == Expr::VAR) return x->var == CellType::STATE ? make_var(inputs.size() + 1) : make_var(vars.at(x->var));
        if (x->kind == Expr::CONST) return make_const(x->value);
        std::vector<ExprPtr> args;
        for (auto &a : x->args) args.push_back(map(a));
        return make_op(x->kind, args);
      };
      int v = run_bit(compile(map(e), inputs.size() + 3), in);
      return std::string(1, "01X"[v]);
    };
    stage.data = single(type.next_state);
    stage.clear = single(type.clear);
    stage.value = run_bit(program, in);
    stage.constant = cone_held && stage.value != 2;
    if (!cone_held) stage.reason = "pin " + open_pin + " reads more than held inputs and constants";
    else if (stage.value == 2) stage.reason = "unknown under the held inputs";
    stages.push_back(stage);
  }
  return stages;
}
