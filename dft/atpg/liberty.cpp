#include "liberty.h"

#include <cctype>
#include <cstring>
#include <fstream>
#include <sstream>
#include <stdexcept>

PlantedFault planted_fault;

static std::string trimmed(std::string text) {
  while (!text.empty() && isspace((unsigned char)text.back())) text.pop_back();
  size_t start = 0;
  while (start < text.size() && isspace((unsigned char)text[start])) start++;
  return text.substr(start);
}

ExprPtr make_var(int var) {
  auto expr = std::make_shared<Expr>();
  expr->kind = Expr::VAR;
  expr->var = var;
  return expr;
}

ExprPtr make_const(int value) {
  auto expr = std::make_shared<Expr>();
  expr->kind = Expr::CONST;
  expr->value = value;
  return expr;
}

ExprPtr make_op(Expr::Kind kind, std::vector<ExprPtr> args) {
  auto expr = std::make_shared<Expr>();
  expr->kind = kind;
  expr->args = std::move(args);
  return expr;
}

int eval_expr(const Expr &expr, uint64_t assignment) {
  switch (expr.kind) {
    case Expr::VAR: return (assignment >> expr.var) & 1;
    case Expr::CONST: return expr.value;
    case Expr::NOT: return !eval_expr(*expr.args[0], assignment);
    case Expr::AND: {
      for (auto &arg : expr.args)
        if (!eval_expr(*arg, assignment)) return 0;
      return 1;
    }
    case Expr::OR: {
      for (auto &arg : expr.args)
        if (eval_expr(*arg, assignment)) return 1;
      return 0;
    }
    case Expr::XOR: {
      int value = 0;
      for (auto &arg : expr.args) value ^= eval_expr(*arg, assignment);
      return value;
    }
  }
  return 0;
}

// code words: >= 0 pushes an input, the rest are operators
enum { PUSH0 = -1, PUSH1 = -2, OP_NOT = -3, OP_AND = -4, OP_OR = -5, OP_XOR = -6 };

static void emit(const Expr &expr, std::vector<int32_t> &code) {
  switch (expr.kind) {
    case Expr::VAR: code.push_back(expr.var); return;
    case Expr::CONST: code.push_back(expr.value ? PUSH1 : PUSH0); return;
    case Expr::NOT:
      emit(*expr.args[0], code);
      code.push_back(OP_NOT);
      return;
    default: {
      int op = expr.kind == Expr::AND ? OP_AND : expr.kind == Expr::OR ? OP_OR : OP_XOR;
      emit(*expr.args[0], code);
      for (size_t i = 1; i < expr.args.size(); i++) {
        emit(*expr.args[i], code);
        code.push_back(op);
      }
    }
  }
}

Program compile(const ExprPtr &expr, int inputs) {
  Program program;
  program.inputs = inputs;
  emit(*expr, program.code);
  if (program.code.size() > 200) throw std::runtime_error("cell function too long");
  return program;
}

Logic run(const Program &program, const Logic *in) { return run_code(program.code.data(), program.code.size(), in); }

Logic run_code(const int32_t *code, size_t length, const Logic *in) {
  Logic stack[32];
  int top = 0;
  for (size_t at = 0; at < length; at++) {
    int32_t word = code[at];
    if (word >= 0) {
      stack[top++] = in[word];
      continue;
    }
    switch (word) {
      case PUSH0: stack[top++] = logic_const(0); break;
      case PUSH1: stack[top++] = logic_const(1); break;
      case OP_NOT: std::swap(stack[top - 1].one, stack[top - 1].zero); break;
      case OP_AND: {
        Logic b = stack[--top], &a = stack[top - 1];
        a.one &= b.one;
        a.zero |= b.zero;
        break;
      }
      case OP_OR: {
        Logic b = stack[--top], &a = stack[top - 1];
        a.one |= b.one;
        a.zero &= b.zero;
        break;
      }
      case OP_XOR: {
        Logic b = stack[--top], &a = stack[top - 1];
        uint64_t one = (a.one & b.zero) | (a.zero & b.one);
        uint64_t zero = (a.one & b.one) | (a.zero & b.zero);
        a.one = one;
        a.zero = zero;
        break;
      }
    }
  }
  return stack[0];
}

int run_bit(const Program &program, const uint8_t *in) {
  Logic values[16];
  for (int i = 0; i < program.inputs; i++)
    values[i] = in[i] == 2 ? logic_x() : logic_const(in[i]);
  Logic out = run(program, values);
  return (out.one & 1) ? 1 : (out.zero & 1) ? 0 : 2;
}

// Liberty text

namespace {

struct Reader {
  std::string text;
  size_t at = 0;

  void skip() {
    while (at < text.size()) {
      char c = text[at];
      if (isspace((unsigned char)c) || (c == '\\' && at + 1 < text.size() && (text[at + 1] == '\n' || text[at + 1] == '\r'))) {
        at++;
      } else if (c == '/' && at + 1 < text.size() && text[at + 1] == '*') {
        size_t end = text.find("*/", at + 2);
        at = end == std::string::npos ? text.size() : end + 2;
      } else if (c == '/' && at + 1 < text.size() && text[at + 1] == '/') {
        while (at < text.size() && text[at] != '\n') at++;
      } else {
        break;
      }
    }
  }

  std::string word(bool argument = false) {
    skip();
    if (at < text.size() && text[at] == '"') {
      size_t end = at + 1;
      std::string out;
      while (end < text.size() && text[end] != '"') {
        if (text[end] == '\\' && end + 1 < text.size() && (text[end + 1] == '\n' || text[end + 1] == '\r')) {
          end += 2;
          continue;
        }
        out += text[end++];
      }
      at = end + 1;
      return out;
    }
    size_t start = at;
    while (at < text.size() && !isspace((unsigned char)text[at]) && !strchr(argument ? "(){};,\"" : "(){};:,\"", text[at])) at++;
    return text.substr(start, at - start);
  }

  [[noreturn]] void error(const std::string &what) {
    size_t line = 1;
    for (size_t i = 0; i < at && i < text.size(); i++) line += text[i] == '\n';
    throw std::runtime_error("liberty line " + std::to_string(line) + ": " + what);
  }

  void group_body(Group &group) {
    while (true) {
      skip();
      if (at >= text.size()) error("missing }");
      if (text[at] == '}') {
        at++;
        return;
      }
      std::string name = word();
      if (name.empty()) error("unexpected character");
      skip();
      if (at < text.size() && text[at] == ':') {
        at++;
        skip();
        std::string value;
        if (text[at] == '"') {
          value = word();
        } else {
          size_t start = at;
          while (at < text.size() && text[at] != ';' && text[at] != '\n' && text[at] != '}') at++;
          value = text.substr(start, at - start);
          while (!value.empty() && isspace((unsigned char)value.back())) value.pop_back();
        }
        skip();
        if (at < text.size() && text[at] == ';') at++;
        group.attributes.emplace_back(name, value);
      } else if (at < text.size() && text[at] == '(') {
        at++;
        std::vector<std::string> args;
        while (true) {
          skip();
          if (text[at] == ')') {
            at++;
            break;
          }
          if (text[at] == ',') {
            at++;
            continue;
          }
          std::string arg = word(true);
          if (arg.empty() && text[at] != '"') error("bad argument list");
          args.push_back(arg);
        }
        skip();
        if (at < text.size() && text[at] == '{') {
          at++;
          Group child;
          child.type = name;
          child.args = args;
          group_body(child);
          group.groups.push_back(std::move(child));
        } else {
          if (at < text.size() && text[at] == ';') at++;
          std::string joined;
          for (auto &arg : args) joined += (joined.empty() ? "" : ",") + arg;
          group.attributes.emplace_back(name, joined);
        }
      } else {
        error("expected : or ( after " + name);
      }
    }
  }
};

struct FunctionParser {
  std::vector<std::string> tokens;
  size_t at = 0;
  const std::map<std::string, int> &names;

  FunctionParser(const std::string &text, const std::map<std::string, int> &names) : names(names) {
    size_t i = 0;
    while (i < text.size()) {
      char c = text[i];
      if (isspace((unsigned char)c)) {
        i++;
      } else if (isalnum((unsigned char)c) || c == '_') {
        size_t start = i;
        while (i < text.size() && (isalnum((unsigned char)text[i]) || text[i] == '_' || text[i] == '[' || text[i] == ']')) i++;
        tokens.push_back(text.substr(start, i - start));
      } else if (strchr("()!'*&+|^", c)) {
        tokens.push_back(std::string(1, c));
        i++;
      } else {
        throw std::runtime_error("bad character in function: " + text);
      }
    }
  }

  bool peek(const char *token) const { return at < tokens.size() && tokens[at] == token; }

  ExprPtr disjunction() {
    std::vector<ExprPtr> terms{conjunction()};
    while (peek("+") || peek("|")) {
      at++;
      terms.push_back(conjunction());
    }
    return terms.size() == 1 ? terms[0] : make_op(Expr::OR, terms);
  }

  bool starts_primary() const {
    return at < tokens.size() && (tokens[at] == "(" || tokens[at] == "!" || isalnum((unsigned char)tokens[at][0]) ||
                                  tokens[at][0] == '_');
  }

  ExprPtr conjunction() {
    std::vector<ExprPtr> terms{exclusive()};
    while (true) {
      if (peek("*") || peek("&")) {
        at++;
        terms.push_back(exclusive());
      } else if (starts_primary()) {
        terms.push_back(exclusive());
      } else {
        break;
      }
    }
    return terms.size() == 1 ? terms[0] : make_op(Expr::AND, terms);
  }

  ExprPtr exclusive() {
    std::vector<ExprPtr> terms{unary()};
    while (peek("^")) {
      at++;
      terms.push_back(unary());
    }
    return terms.size() == 1 ? terms[0] : make_op(Expr::XOR, terms);
  }

  ExprPtr unary() {
    if (peek("!")) {
      at++;
      return make_op(Expr::NOT, {unary()});
    }
    ExprPtr value;
    if (peek("(")) {
      at++;
      value = disjunction();
      if (!peek(")")) throw std::runtime_error("missing ) in function");
      at++;
    } else if (at < tokens.size()) {
      const std::string &token = tokens[at++];
      if (token == "0" || token == "1") {
        value = make_const(token == "1");
      } else {
        auto it = names.find(token);
        if (it == names.end()) throw std::runtime_error("unknown pin in function: " + token);
        value = make_var(it->second);
      }
    } else {
      throw std::runtime_error("function ends early");
    }
    while (peek("'")) {
      at++;
      value = make_op(Expr::NOT, {value});
    }
    return value;
  }
};

ExprPtr parse_function(const std::string &text, const std::map<std::string, int> &names) {
  FunctionParser parser(text, names);
  ExprPtr expr = parser.disjunction();
  if (parser.at != parser.tokens.size()) throw std::runtime_error("unparsed function: " + text);
  return expr;
}

// The sum of every prime implicant of a truth table, which three-valued
// simulation evaluates exactly (a sum of minterms would give X for GATE | SCE
// with GATE unknown).
ExprPtr from_table(const std::vector<int> &vars, const std::vector<int> &table) {
  int count = vars.size();
  int total = 1;
  for (int i = 0; i < count; i++) total *= 3;
  auto implies = [&](int code) {
    for (size_t minterm = 0; minterm < table.size(); minterm++) {
      bool inside = true;
      int rest = code;
      for (int i = 0; i < count; i++, rest /= 3)
        if (rest % 3 != 2 && (int)((minterm >> i) & 1) != rest % 3) inside = false;
      if (inside && !table[minterm]) return false;
    }
    return true;
  };
  std::vector<ExprPtr> terms;
  for (int code = 0; code < total; code++) {
    if (!implies(code)) continue;
    bool prime = true;
    int power = 1;
    for (int i = 0; i < count; i++, power *= 3) {
      int digit = (code / power) % 3;
      if (digit != 2 && implies(code + (2 - digit) * power)) prime = false;
    }
    if (!prime) continue;
    std::vector<ExprPtr> literals;
    int rest = code;
    for (int i = 0; i < count; i++, rest /= 3) {
      if (rest % 3 == 2) continue;
      ExprPtr var = make_var(vars[i]);
      literals.push_back(rest % 3 ? var : make_op(Expr::NOT, {var}));
    }
    if (literals.empty()) return make_const(1);
    terms.push_back(literals.size() == 1 ? literals[0] : make_op(Expr::AND, literals));
  }
  if (terms.empty()) return make_const(0);
  return terms.size() == 1 ? terms[0] : make_op(Expr::OR, terms);
}

}  // namespace

const std::string *Group::attribute(const std::string &name) const {
  for (auto &item : attributes)
    if (item.first == name) return &item.second;
  return nullptr;
}

Group read_liberty(const std::string &path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot read " + path);
  std::stringstream buffer;
  buffer << in.rdbuf();
  Reader reader;
  reader.text = buffer.str();
  Group root;
  root.type = "file";
  reader.skip();
  std::string name = reader.word();
  reader.skip();
  if (reader.text[reader.at] != '(') reader.error("no library group");
  reader.at = reader.text.find('{', reader.at) + 1;
  root.type = name;
  reader.group_body(root);
  return root;
}


void Library::read_cells(const std::string &path, bool black_boxes) {
  Group root = read_liberty(path);
  for (const Group &group : root.groups) {
    if (group.type != "cell" || group.args.empty()) continue;
    CellType cell;
    cell.name = group.args[0];
    std::map<std::string, std::string> functions;
    auto add_pin = [&](const std::string &name, const Group &pin) {
      const std::string *direction = pin.attribute("direction");
      if (!direction) return;
      std::string value = trimmed(*direction);
      if (value != "input" && value != "output") return;
      cell.pin_index[name] = cell.pins.size();
      cell.pins.push_back(name);
      cell.direction.push_back(value == "output");
      if (const std::string *function = pin.attribute("function")) functions[name] = *function;
      if (const std::string *function = pin.attribute("state_function")) functions[name] = *function;
      if (pin.attribute("clock_gate_clock_pin")) cell.clock_pin = cell.pins.size() - 1;
      if (pin.attribute("clock_gate_enable_pin")) cell.gate_enable_pin = cell.pins.size() - 1;
      if (pin.attribute("clock_gate_test_pin")) cell.gate_test_pin = cell.pins.size() - 1;
      const std::string *clock = pin.attribute("clock");
      cell.clock.push_back(clock && trimmed(*clock) == "true");
      if (cell.clock.back()) cell.clock_pin = cell.pins.size() - 1;
    };
    for (const Group &pin : group.groups) {
      if (pin.type == "pin" && !pin.args.empty() && pin.args[0].find(':') == std::string::npos) {
        add_pin(pin.args[0], pin);
      } else if (pin.type == "bus" && !pin.args.empty()) {
        const std::string *direction = pin.attribute("direction");
        for (const Group &bit : pin.groups) {
          if (bit.type != "pin" || bit.args.empty()) continue;
          Group copy = bit;
          if (direction && !copy.attribute("direction")) copy.attributes.emplace_back("direction", *direction);
          const std::string &name = bit.args[0];
          size_t open = name.find('['), colon = name.find(':');
          if (colon == std::string::npos || open == std::string::npos) {
            if (!cell.pin_index.count(name)) add_pin(name, copy);
            continue;
          }
          int high = std::stoi(name.substr(open + 1)), low = std::stoi(name.substr(colon + 1));
          for (int i = std::min(high, low); i <= std::max(high, low); i++) {
            std::string one = name.substr(0, open) + "[" + std::to_string(i) + "]";
            if (!cell.pin_index.count(one)) add_pin(one, copy);
          }
        }
      }
    }
    if (black_boxes) {
      cell.kind = CellType::BLACK_BOX;
      cells[cell.name] = std::move(cell);
      continue;
    }
    try {
    std::map<std::string, int> names = cell.pin_index;
    const Group *ff = nullptr, *statetable = nullptr, *latch = nullptr;
    for (const Group &child : group.groups) {
      if (child.type == "ff") ff = &child;
      if (child.type == "statetable") statetable = &child;
      if (child.type == "latch") latch = &child;
    }
    if (latch) cell.notes.push_back("latch not modelled");
    for (const Group &child : group.groups) {
      if (child.type != "test_cell") continue;
      for (const Group &pin : child.groups) {
        const std::string *kind = pin.attribute("signal_type");
        if (pin.type != "pin" || pin.args.empty() || !kind || !cell.pin_index.count(pin.args[0])) continue;
        if (trimmed(*kind) == "test_scan_in") cell.scan_in_pin = cell.pin_index[pin.args[0]];
        if (trimmed(*kind) == "test_scan_enable") cell.scan_enable_pin = cell.pin_index[pin.args[0]];
      }
    }
    if (latch || (statetable && !ff && !group.attribute("clock_gating_integrated_cell"))) {
      cell.kind = CellType::UNMODELLED;
    } else if (ff) {
      cell.kind = CellType::FLOP;
      names[ff->args.at(0)] = CellType::STATE;
      if (ff->args.size() > 1) names[ff->args[1]] = CellType::STATE + 1;
      const std::string *clocked_on = ff->attribute("clocked_on");
      const std::string *next_state = ff->attribute("next_state");
      if (!clocked_on || !next_state) throw std::runtime_error(cell.name + ": ff without clocked_on or next_state");
      auto clock = cell.pin_index.find(trimmed(*clocked_on));
      if (clock == cell.pin_index.end()) throw std::runtime_error(cell.name + ": clock is not a plain pin");
      cell.clock_pin = clock->second;
      cell.next_state = parse_function(*next_state, names);
      cell.clear = ff->attribute("clear") ? parse_function(*ff->attribute("clear"), names) : make_const(0);
      if (ff->attribute("preset")) throw std::runtime_error(cell.name + ": preset not modelled");
      for (size_t pin = 0; pin < cell.pins.size(); pin++) {
        if (!cell.direction[pin]) continue;
        std::string function = trimmed(functions[cell.pins[pin]]);
        if (function == ff->args[0]) {
          cell.state_pin = pin;
        } else if (ff->args.size() > 1 && function == ff->args[1]) {
          cell.state_pin = pin;
          cell.state_inverted = true;
        } else {
          throw std::runtime_error(cell.name + ": flop output is not the state");
        }
      }
    } else if (statetable) {
      // The enable comes from the rows with the clock low, where the latch is open.
      cell.kind = CellType::CLOCK_GATE;
      std::vector<std::string> inputs, internal;
      std::stringstream first(statetable->args.at(0)), second(statetable->args.at(1));
      for (std::string word; first >> word;) inputs.push_back(word);
      for (std::string word; second >> word;) internal.push_back(word);
      if (internal.size() != 1 || cell.clock_pin < 0) throw std::runtime_error(cell.name + ": statetable not modelled");
      std::vector<int> vars;
      int clock_column = -1;
      for (size_t i = 0; i < inputs.size(); i++) {
        if (!cell.pin_index.count(inputs[i])) throw std::runtime_error(cell.name + ": statetable input " + inputs[i]);
        if (cell.pin_index[inputs[i]] == cell.clock_pin) clock_column = i; else vars.push_back(cell.pin_index[inputs[i]]);
      }
      std::vector<int> table(1 << vars.size(), -1);
      const std::string *rows = statetable->attribute("table");
      std::stringstream rowtext(*rows);
      for (std::string row; std::getline(rowtext, row, ',');) {
        std::vector<std::string> fields;
        std::stringstream part(row);
        for (std::string word; part >> word;) fields.push_back(word);
        // inputs : current : next
        if (fields.size() != inputs.size() + 4) throw std::runtime_error(cell.name + ": statetable row: " + row);
        if (fields[clock_column] != "L") continue;
        std::string next = fields.back();
        if (next != "L" && next != "H") throw std::runtime_error(cell.name + ": open latch row not L/H: " + row);
        for (size_t minterm = 0; minterm < table.size(); minterm++) {
          bool match = true;
          for (size_t i = 0, v = 0; i < inputs.size(); i++) {
            if ((int)i == clock_column) continue;
            int bit = (minterm >> v++) & 1;
            if (fields[i] != "-" && fields[i] != (bit ? "H" : "L")) match = false;
          }
          if (match) table[minterm] = next == "H";
        }
      }
      for (int value : table)
        if (value < 0) throw std::runtime_error(cell.name + ": statetable misses a case with the clock low");
      cell.enable = from_table(vars, table);
      names[internal[0]] = CellType::STATE;
      for (size_t pin = 0; pin < cell.pins.size(); pin++) {
        if (!cell.direction[pin]) continue;
        ExprPtr out = parse_function(functions[cell.pins[pin]], names);
        // must be clock AND state
        bool good = out->kind == Expr::AND && out->args.size() == 2;
        if (good) {
          int a = out->args[0]->var, b = out->args[1]->var;
          good = (a == cell.clock_pin && b == CellType::STATE) || (b == cell.clock_pin && a == CellType::STATE);
        }
        if (!good) throw std::runtime_error(cell.name + ": clock gate output is not clock and enable");
        cell.gate_output = pin;
      }
    } else {
      bool any_output = false;
      for (size_t pin = 0; pin < cell.pins.size(); pin++) {
        if (!cell.direction[pin]) continue;
        any_output = true;
        auto it = functions.find(cell.pins[pin]);
        if (it == functions.end()) throw std::runtime_error(cell.name + ": output " + cell.pins[pin] + " has no function");
        cell.function[pin] = parse_function(it->second, names);
      }
      if (!any_output) cell.kind = CellType::NO_FUNCTION;
      int inputs = 0;
      for (int d : cell.direction) inputs += !d;
      if (cell.function.size() == 1 && inputs == 0) cell.is_tie = true;
      if (cell.function.size() == 1 && inputs == 1) {
        const Expr &f = *cell.function.begin()->second;
        if (f.kind == Expr::VAR) cell.is_pass = true;
        if (f.kind == Expr::NOT && f.args[0]->kind == Expr::VAR) cell.is_pass = cell.pass_inverts = true;
      }
    }
    } catch (std::exception &error) {
      cell.kind = CellType::UNMODELLED;
      cell.notes.push_back(error.what());
    }
    cells[cell.name] = std::move(cell);
  }
}
