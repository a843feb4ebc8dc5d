// Capture frame of a netlist, its scan chains and its fault list
#pragma once
#include <cstdint>
#include <set>
#include <string>
#include <vector>

#include "liberty.h"
#include "verilog.h"

enum NodeKind : uint8_t {
  N_CONST,      // netlist constant
  N_INPUT,      // free primary input, forced by the tester
  N_HELD,       // primary input held in capture
  N_CLOCK,      // clock port, low before the pulse
  N_SCAN_IN,    // scan input port, not controlled in capture
  N_STATE,      // scan flop, loaded by the shift
  N_XSOURCE,    // macro output, non-scan flop or open net
  N_GATE,       // cell output or clock gate enable
  N_CAPTURE,    // value a scan flop holds after the capture pulse
  N_MACRO_PIN,  // an input of a black box
  N_NONSCAN_PIN // an input of a non-scan flop
};

struct Node {
  NodeKind kind = N_XSOURCE;
  int8_t value = 2;       // constants and held inputs
  int program = -1;
  int level = 0;
  int instance = -1;
  int pin = -1;           // the instance's pin that this node drives, or the macro pin it observes
  int flop = -1;          // scan flop index for N_STATE and N_CAPTURE
  int macro = -1;         // for N_MACRO_PIN and macro outputs
  bool output = false;    // drives a measured primary output
  std::vector<int> fanin, fanout;
};

struct Instance {
  std::string name;
  std::string unit;
  const CellType *type = nullptr;
  std::vector<int> net;                               // per type pin, -1 if open
  std::vector<std::vector<std::pair<int, int>>> uses;  // per input pin: (node, fanin index)
  std::vector<int> drives;                            // per output pin: node
  bool clock_network = false;
};

struct ScanFlop {
  int instance = -1;
  int state = -1, capture = -1;
  int chain = -1, position = -1;
  int clock = -1;          // index into Circuit::clocks
  int gate = -1;           // clock gate instance, -1 if none
  int parity = 0;          // inversions from the scan input to this flop
  int scan_in_pin = -1, scan_enable_pin = -1, data_pin = -1;
};

struct Chain {
  std::string in_port, out_port;
  int in_net = -1, out_net = -1;
  std::vector<int> flops;              // by position from scan_in
  int out_parity = 0;                  // inversions from the last flop to scan_out
  std::vector<std::pair<int, int>> path_pins;  // (instance, pin) on the serial path
};

struct PortBit {
  std::string name;
  int direction = 0;
  int net = -1;
  int node = -1;
  std::string role;   // input, held, clock, scan_in, scan_out, output
  int held = -1;
  bool reset = false;   // asserted by a reset pattern
};

enum FaultClass : uint8_t { C_NONE, C_DT, C_PT, C_UT, C_AU, C_UD };

struct Fault {
  int instance = -1;
  int pin = -1;
  uint8_t stuck = 0;
  int node = -1;       // output fault: the node; input fault: the consuming node
  int input = -1;      // fanin index for an input fault
  int representative = -1;
  int members = 1;
  FaultClass cls = C_NONE;
  std::string subclass;
  std::string cause;
  int pattern = -1;
  bool possible = false;
  // untestable in capture by structure or constants: AU unless a reset
  // pattern detects it or the free circuit proves it redundant
  bool tentative = false;
  std::string tentative_subclass, tentative_cause;
};

struct Circuit {
  std::string level;
  Library *library = nullptr;
  std::vector<Node> nodes;
  std::vector<Program> programs;
  std::vector<Instance> instances;
  std::vector<std::string> macros;         // black box instance names
  std::vector<std::string> macro_types;
  std::vector<ScanFlop> flops;
  std::vector<int> nonscan;               // non-scan flop instances
  std::vector<int> first_stages;          // non-scan flops modelled as the protocol's constant
  int pulse_node = -1;                    // 1 in capture, 0 in a reset pattern
  int protocol_node = -1;                 // 1: first stages hold their constant, 0: their state is free
  std::vector<Chain> chains;
  std::vector<PortBit> ports;
  std::vector<std::string> clocks;        // clock port names
  std::vector<int> order;                 // evaluation order of gates and captures
  std::vector<int> net_node;
  std::vector<std::string> net_names;
  std::vector<std::vector<std::pair<int, int>>> net_loads;  // (instance, pin), instance -1 for a port
  std::vector<std::pair<int, int>> net_driver;              // (instance, pin)
  int max_level = 0;
  int const_node[2] = {-1, -1};
  std::vector<std::string> notes;

  std::vector<Fault> faults;   // uncollapsed
  std::vector<int> collapsed;  // representatives

  int add_program(const ExprPtr &expr, int inputs);
};

struct BuildOptions {
  std::vector<std::string> clocks{"core_clk", "iq_clk"};
  std::vector<std::pair<std::string, int>> held{{"test_mode", 1}, {"rst_n", 1}, {"iq_rst_n", 1}, {"scan_en", 0}, {"mbist_start", 0}};
  std::vector<std::string> resets{"rst_n", "iq_rst_n"};
  std::string scan_in = "scan_in", scan_out = "scan_out", scan_enable = "scan_en";
  std::set<std::string> first_stages;   // non-scan flops held constant by the protocol
};

void build_circuit(Circuit &circuit, const FlatNetlist &flat, const BuildOptions &options);
void build_faults(Circuit &circuit);
// non-scan flops whose data and clear depend on held inputs and constants alone
struct FirstStage {
  std::string instance;
  std::string data, clear;   // 0, 1 or X under the held inputs
  int value = 2;
  bool constant = false;
  std::string reason;
};
std::vector<FirstStage> derive_first_stages(const Circuit &circuit, const BuildOptions &options);
std::string unit_of(const std::string &instance);
