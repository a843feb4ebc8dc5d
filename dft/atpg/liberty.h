// Cell models from Liberty
#pragma once
#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <vector>

struct Logic {
  uint64_t one = 0, zero = 0;  // a bit set in neither word is X
};

inline Logic logic_const(int value) {
  return value ? Logic{~0ull, 0} : Logic{0, ~0ull};
}
inline Logic logic_x() { return Logic{0, 0}; }

struct Expr;
using ExprPtr = std::shared_ptr<Expr>;
struct Expr {
  enum Kind { VAR, CONST, NOT, AND, OR, XOR } kind = CONST;
  int var = -1;
  int value = 0;
  std::vector<ExprPtr> args;
};

ExprPtr make_var(int var);
ExprPtr make_const(int value);
ExprPtr make_op(Expr::Kind kind, std::vector<ExprPtr> args);
int eval_expr(const Expr &expr, uint64_t assignment);

// Postfix code over numbered inputs, evaluated on 64 three-valued bits at once.
struct Program {
  std::vector<int32_t> code;
  int inputs = 0;
};
Program compile(const ExprPtr &expr, int inputs);
Logic run(const Program &program, const Logic *in);
Logic run_code(const int32_t *code, size_t length, const Logic *in);
// Single-bit three-valued result of a program: 0, 1 or 2 for X
int run_bit(const Program &program, const uint8_t *in);

struct Group {
  std::string type;
  std::vector<std::string> args;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<Group> groups;
  const std::string *attribute(const std::string &name) const;
};
Group read_liberty(const std::string &path);

struct CellType {
  enum Kind { COMBINATIONAL, FLOP, CLOCK_GATE, BLACK_BOX, NO_FUNCTION, UNMODELLED } kind = COMBINATIONAL;
  std::string name;
  std::vector<std::string> pins;
  std::vector<int> direction;  // 0 input, 1 output
  std::vector<char> clock;     // the pin's clock attribute
  std::map<std::string, int> pin_index;
  // combinational outputs: expression over pin indices
  std::map<int, ExprPtr> function;
  // flops: clear and next state over pin indices, the state is variable STATE
  ExprPtr clear, next_state;
  int clock_pin = -1;
  int state_pin = -1;                 // output pin that carries the state
  bool state_inverted = false;
  // clock gates: enable while the clock is low, output is clock AND enable
  ExprPtr enable;
  int gate_output = -1;
  int scan_in_pin = -1, scan_enable_pin = -1;   // flops, from the test cell
  int gate_enable_pin = -1, gate_test_pin = -1;  // clock gates
  bool is_tie = false;
  bool is_pass = false;               // one input, function A or !A
  bool pass_inverts = false;
  std::vector<std::string> notes;
  static constexpr int STATE = 1000;
};

struct Library {
  std::map<std::string, CellType> cells;
  void read_cells(const std::string &path, bool black_boxes);
  const CellType *find(const std::string &name) const {
    auto it = cells.find(name);
    return it == cells.end() ? nullptr : &it->second;
  }
};

// a planted fault in one cell's compiled model, for the tool's own test
struct PlantedFault {
  std::string cell;
  std::string pin;        // an input dropped from a clock gate's enable
  uint64_t minterm = 0;
  bool active = false;
};
extern PlantedFault planted_fault;
