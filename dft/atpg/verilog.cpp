#include "verilog.h"

#include <cctype>
#include <fstream>
#include <functional>
#include <numeric>
#include <sstream>
#include <stdexcept>

namespace {

struct Lexer {
  std::string text;
  size_t at = 0;
  std::string path;

  [[noreturn]] void error(const std::string &what) {
    size_t line = 1;
    for (size_t i = 0; i < at && i < text.size(); i++) line += text[i] == '\n';
    throw std::runtime_error(path + ":" + std::to_string(line) + ": " + what);
  }

  void skip() {
    while (at < text.size()) {
      if (isspace((unsigned char)text[at])) {
        at++;
      } else if (text.compare(at, 2, "//") == 0) {
        while (at < text.size() && text[at] != '\n') at++;
      } else if (text.compare(at, 2, "/*") == 0) {
        size_t end = text.find("*/", at + 2);
        at = end == std::string::npos ? text.size() : end + 2;
      } else if (text.compare(at, 2, "(*") == 0) {
        size_t end = text.find("*)", at + 2);
        at = end == std::string::npos ? text.size() : end + 2;
      } else {
        break;
      }
    }
  }

  // next token: identifiers lose the backslash of an escaped name
  std::string next() {
    skip();
    if (at >= text.size()) return "";
    char c = text[at];
    if (c == '\\') {
      size_t start = ++at;
      while (at < text.size() && !isspace((unsigned char)text[at])) at++;
      return text.substr(start, at - start);
    }
    if (isalnum((unsigned char)c) || c == '_' || c == '$' || c == '\'') {
      size_t start = at;
      while (at < text.size() && (isalnum((unsigned char)text[at]) || text[at] == '_' || text[at] == '$' || text[at] == '\''))
        at++;
      return text.substr(start, at - start);
    }
    at++;
    return std::string(1, c);
  }

  std::string peek() {
    size_t saved = at;
    std::string token = next();
    at = saved;
    return token;
  }

  void expect(const std::string &token) {
    std::string got = next();
    if (got != token) error("expected '" + token + "', found '" + got + "'");
  }
};

bool is_number(const std::string &token) { return !token.empty() && isdigit((unsigned char)token[0]); }

// constant bits, most significant first, as "'0" and "'1"
std::vector<std::string> constant_bits(const std::string &token, Lexer &lexer) {
  size_t quote = token.find('\'');
  if (quote == std::string::npos) lexer.error("unsized constant " + token);
  int width = std::stoi(token.substr(0, quote));
  char base = tolower(token[quote + 1]);
  std::string digits = token.substr(quote + 2);
  std::vector<int> bits;
  if (base == 'b') {
    for (char d : digits) {
      if (d == '_') continue;
      if (d != '0' && d != '1') lexer.error("constant with x or z: " + token);
      bits.push_back(d - '0');
    }
  } else if (base == 'h' || base == 'd') {
    unsigned long long value = std::stoull(digits, nullptr, base == 'h' ? 16 : 10);
    for (int i = width - 1; i >= 0; i--) bits.push_back(i < 64 ? (value >> i) & 1 : 0);
  } else {
    lexer.error("constant base: " + token);
  }
  std::vector<std::string> out;
  for (int i = 0; i < width; i++) {
    int index = (int)bits.size() - width + i;
    out.push_back(index >= 0 && bits[index] ? "'1" : "'0");
  }
  return out;
}

struct Parser {
  Lexer lexer;
  Module *module = nullptr;

  const Module::Port *declared(const std::string &name) {
    auto it = module->ports.find(name);
    if (it != module->ports.end()) return &it->second;
    auto wire = module->wires.find(name);
    return wire == module->wires.end() ? nullptr : &wire->second;
  }

  std::vector<std::string> expression() {
    std::string token = lexer.next();
    std::vector<std::string> bits;
    if (token == "{") {
      while (true) {
        auto part = expression();
        bits.insert(bits.end(), part.begin(), part.end());
        std::string separator = lexer.next();
        if (separator == "}") break;
        if (separator != ",") lexer.error("bad concatenation");
      }
      return bits;
    }
    if (is_number(token)) return constant_bits(token, lexer);
    if (token.empty() || token == ")" || token == ",") lexer.error("expression expected");
    if (lexer.peek() == "[") {
      lexer.next();
      int high = std::stoi(lexer.next());
      int low = high;
      std::string separator = lexer.next();
      if (separator == ":") {
        low = std::stoi(lexer.next());
        separator = lexer.next();
      }
      if (separator != "]") lexer.error("bad bit select");
      for (int i = high; high >= low ? i >= low : i <= low; high >= low ? i-- : i++)
        bits.push_back(token + "[" + std::to_string(i) + "]");
      return bits;
    }
    const Module::Port *port = declared(token);
    if (port && port->bus) {
      for (int i = port->msb; port->msb >= port->lsb ? i >= port->lsb : i <= port->lsb; port->msb >= port->lsb ? i-- : i++)
        bits.push_back(token + "[" + std::to_string(i) + "]");
      return bits;
    }
    bits.push_back(token);
    return bits;
  }

  void declaration(const std::string &kind) {
    Module::Port port;
    port.direction = kind == "input" ? 0 : kind == "output" ? 1 : 2;
    std::string token = lexer.next();
    if (token == "wire") token = lexer.next();
    if (token == "[") {
      port.bus = true;
      port.msb = std::stoi(lexer.next());
      lexer.expect(":");
      port.lsb = std::stoi(lexer.next());
      lexer.expect("]");
      token = lexer.next();
    }
    while (true) {
      if (kind == "wire") module->wires[token] = port; else module->ports[token] = port;
      std::string separator = lexer.next();
      if (separator == ";") break;
      if (separator != ",") lexer.error("bad declaration");
      token = lexer.next();
    }
  }

  void parse(std::map<std::string, Module> &modules) {
    while (true) {
      std::string token = lexer.next();
      if (token.empty()) return;
      if (token != "module") lexer.error("expected module, found " + token);
      Module current;
      current.name = lexer.next();
      module = &current;
      if (lexer.peek() == "(") {
        lexer.next();
        while (true) {
          std::string name = lexer.next();
          if (name == ")") break;
          if (name == ",") continue;
          current.port_order.push_back(name);
        }
      }
      lexer.expect(";");
      while (true) {
        std::string word = lexer.next();
        if (word == "endmodule") break;
        if (word.empty()) lexer.error("file ends inside module");
        if (word == "input" || word == "output" || word == "inout" || word == "wire") {
          declaration(word);
        } else if (word == "assign") {
          auto left = expression();
          lexer.expect("=");
          auto right = expression();
          lexer.expect(";");
          if (left.size() != right.size()) lexer.error("assign widths differ");
          current.assigns.emplace_back(left, right);
        } else {
          Module::Instance instance;
          instance.type = word;
          instance.name = lexer.next();
          if (instance.name == "#") lexer.error("parameters not supported");
          lexer.expect("(");
          while (true) {
            std::string item = lexer.next();
            if (item == ")") break;
            if (item == ",") continue;
            if (item != ".") lexer.error("only named connections are read");
            std::string pin = lexer.next();
            lexer.expect("(");
            std::vector<std::string> bits;
            if (lexer.peek() != ")") bits = expression();
            lexer.expect(")");
            instance.pins.emplace_back(pin, bits);
          }
          lexer.expect(";");
          current.instances.push_back(std::move(instance));
        }
      }
      modules[current.name] = std::move(current);
    }
  }
};

}  // namespace

std::map<std::string, Module> read_verilog(const std::string &path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot read " + path);
  std::stringstream buffer;
  buffer << in.rdbuf();
  Parser parser;
  parser.lexer.text = buffer.str();
  parser.lexer.path = path;
  std::map<std::string, Module> modules;
  parser.parse(modules);
  return modules;
}

static std::vector<std::string> port_bits(const std::string &name, const Module::Port &port) {
  std::vector<std::string> bits;
  if (!port.bus) return {name};
  for (int i = port.msb; port.msb >= port.lsb ? i >= port.lsb : i <= port.lsb; port.msb >= port.lsb ? i-- : i++)
    bits.push_back(name + "[" + std::to_string(i) + "]");
  return bits;
}

FlatNetlist flatten(const std::map<std::string, Module> &modules, const std::string &top) {
  FlatNetlist flat;
  std::vector<int> parent{0, 1};
  std::map<std::string, int> ids;
  flat.net_names = {"1'b0", "1'b1"};
  std::function<int(int)> find = [&](int net) {
    while (parent[net] != net) net = parent[net] = parent[parent[net]];
    return net;
  };
  auto unite = [&](int a, int b) {
    a = find(a);
    b = find(b);
    if (a == b) return;
    // constants and the upper level's names win
    if (b < 2 || (a >= 2 && b < a)) std::swap(a, b);
    parent[b] = a;
  };
  auto net = [&](const std::string &name) {
    if (name == "'0") return 0;
    if (name == "'1") return 1;
    auto it = ids.find(name);
    if (it != ids.end()) return it->second;
    int id = flat.net_names.size();
    flat.net_names.push_back(name);
    parent.push_back(id);
    ids[name] = id;
    return id;
  };
  auto it = modules.find(top);
  if (it == modules.end()) throw std::runtime_error("no module " + top);
  for (auto &name : it->second.port_order) {
    auto port = it->second.ports.find(name);
    if (port == it->second.ports.end()) throw std::runtime_error("port without declaration: " + name);
    for (auto &bit : port_bits(name, port->second)) flat.ports.push_back({bit, port->second.direction, net(bit)});
  }
  std::function<void(const Module &, const std::string &)> expand = [&](const Module &module, const std::string &prefix) {
    auto local = [&](const std::string &bit) {
      if (bit == "'0" || bit == "'1") return net(bit);
      return net(prefix + bit);
    };
    for (auto &assign : module.assigns)
      for (size_t i = 0; i < assign.first.size(); i++) unite(local(assign.first[i]), local(assign.second[i]));
    for (auto &instance : module.instances) {
      auto child = modules.find(instance.type);
      std::string name = prefix + instance.name;
      if (child != modules.end()) {
        for (auto &pin : instance.pins) {
          auto port = child->second.ports.find(pin.first);
          if (port == child->second.ports.end()) throw std::runtime_error(name + ": no port " + pin.first);
          auto bits = port_bits(pin.first, port->second);
          if (pin.second.empty()) continue;
          if (bits.size() != pin.second.size()) throw std::runtime_error(name + ": width of " + pin.first);
          for (size_t i = 0; i < bits.size(); i++) unite(net(name + "/" + bits[i]), local(pin.second[i]));
        }
        expand(child->second, name + "/");
        continue;
      }
      FlatNetlist::Cell cell;
      cell.name = name;
      cell.type = instance.type;
      for (auto &pin : instance.pins) {
        size_t width = pin.second.size();
        for (size_t i = 0; i < width; i++) {
          std::string bit = width == 1 ? pin.first : pin.first + "[" + std::to_string(width - 1 - i) + "]";
          cell.pins.emplace_back(bit, local(pin.second[i]));
        }
      }
      flat.cells.push_back(std::move(cell));
    }
  };
  expand(it->second, "");
  // renumber to the classes of the union
  std::vector<int> number(parent.size(), -1);
  std::vector<std::string> names;
  for (size_t i = 0; i < parent.size(); i++) {
    int root = find(i);
    if (number[root] < 0) {
      number[root] = names.size();
      names.push_back(flat.net_names[root]);
    }
    number[i] = number[root];
  }
  for (auto &cell : flat.cells)
    for (auto &pin : cell.pins) pin.second = number[pin.second];
  for (auto &port : flat.ports) port.net = number[port.net];
  flat.net_names = names;
  return flat;
}
