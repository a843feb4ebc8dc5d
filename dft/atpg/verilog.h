// Structural Verilog netlists, flattened
#pragma once
#include <map>
#include <string>
#include <vector>

struct Module {
  struct Port {
    int direction = 0;  // 0 input, 1 output, 2 inout
    bool bus = false;
    int msb = 0, lsb = 0;
  };
  struct Instance {
    std::string type, name;
    std::vector<std::pair<std::string, std::vector<std::string>>> pins;  // bits most significant first
  };
  std::string name;
  std::vector<std::string> port_order;
  std::map<std::string, Port> ports;
  std::map<std::string, Port> wires;
  std::vector<Instance> instances;
  std::vector<std::pair<std::vector<std::string>, std::vector<std::string>>> assigns;
};

std::map<std::string, Module> read_verilog(const std::string &path);

// every leaf cell of a hierarchy, with one number a net
struct FlatNetlist {
  struct Cell {
    std::string name, type;
    std::vector<std::pair<std::string, int>> pins;  // pin bit name, net
  };
  struct Port {
    std::string name;  // bit name, such as scan_in[3]
    int direction;
    int net;
  };
  std::vector<std::string> net_names;
  std::vector<Cell> cells;
  std::vector<Port> ports;
  int const0 = 0, const1 = 1;
};

// Leaf cells are the instances whose type is not a module of the files.
FlatNetlist flatten(const std::map<std::string, Module> &modules, const std::string &top);
