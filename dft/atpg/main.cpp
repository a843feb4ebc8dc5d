#include <chrono>
#include <cctype>
#include <cstring>
#include <iostream>
#include <set>
#include <stdexcept>

#include "flow.h"

static void usage() {
  std::cerr << "usage: ste-atpg --level NAME --netlist FILE... --liberty FILE [--macro-liberty FILE...] --out DIR\n"
               "       [--threads N] [--seed N] [--backtracks N] [--proof-backtracks N]\n"
               "       [--detections] [--self-check]\n";
}

int main(int argc, char **argv) {
  std::string level, liberty;
  std::vector<std::string> netlists, macro_libraries;
  RunOptions options;
  bool check_only = false;
  for (int i = 0; i < argc; i++) options.command += std::string(i ? " " : "") + argv[i];
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) throw std::runtime_error("missing value after " + arg);
      return argv[++i];
    };
    try {
      if (arg == "--level") level = value();
      else if (arg == "--netlist") netlists.push_back(value());
      else if (arg == "--liberty") liberty = value();
      else if (arg == "--macro-liberty") macro_libraries.push_back(value());
      else if (arg == "--out") options.out = value();
      else if (arg == "--threads") options.threads = std::stoi(value());
      else if (arg == "--seed") options.seed = std::stoull(value());
      else if (arg == "--backtracks") options.backtracks = std::stoi(value());
      else if (arg == "--proof-backtracks") options.proof_backtracks = std::stoi(value());
      else if (arg == "--detections") options.detections = true;
      else if (arg == "--self-check") check_only = true;
      else if (arg == "--plant-model-fault") {
        // CELL:MINTERM inverts one row of that cell's compiled function, CELL:PIN drops a gate's input
        std::string text = value();
        size_t colon = text.find(':');
        planted_fault.cell = text.substr(0, colon);
        std::string rest = colon == std::string::npos ? "0" : text.substr(colon + 1);
        if (std::isdigit((unsigned char)rest[0])) planted_fault.minterm = std::stoull(rest);
        else planted_fault.pin = rest;
        planted_fault.active = true;
      } else {
        usage();
        return 2;
      }
    } catch (std::exception &error) {
      std::cerr << "ste-atpg: " << error.what() << "\n";
      return 2;
    }
  }
  if (level.empty() || netlists.empty() || liberty.empty() || (options.out.empty() && !check_only)) {
    usage();
    return 2;
  }
  if (options.threads < 1) options.threads = 1;
  try {
    auto start = std::chrono::steady_clock::now();
    Library library;
    library.read_cells(liberty, false);
    for (auto &path : macro_libraries) library.read_cells(path, true);
    std::map<std::string, Module> modules;
    for (auto &path : netlists) {
      auto more = read_verilog(path);
      for (auto &item : more) modules.insert(item);
    }
    FlatNetlist flat = flatten(modules, level);
    BuildOptions build;
    std::vector<FirstStage> stages;
    {
      Circuit probe;
      probe.level = level;
      probe.library = &library;
      build_circuit(probe, flat, build);
      stages = derive_first_stages(probe, build);
      for (auto &stage : stages)
        if (stage.constant) build.first_stages.insert(stage.instance);
    }
    Circuit circuit;
    circuit.level = level;
    circuit.library = &library;
    build_circuit(circuit, flat, build);
    for (auto &stage : stages)
      circuit.notes.push_back("non-scan flop " + stage.instance + ": data " + stage.data + ", clear " + stage.clear + " in capture, " +
                              (stage.constant ? "held at " + std::to_string(stage.value) + " by the protocol" : "unknown (" + stage.reason + ")"));
    if (check_only) {
      std::map<std::string, const CellType *> used;
      for (auto &instance : circuit.instances) used[instance.type->name] = instance.type;
      std::vector<const CellType *> types;
      for (auto &item : used) types.push_back(item.second);
      return self_check(library, types);
    }
    build_faults(circuit);
    double read_time = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    printf("atpg: %s: %zu cells, %zu macros, %zu scan flops on %zu chains, %zu non-scan flops, %zu nodes, %d levels\n",
           level.c_str(), circuit.instances.size(), circuit.macros.size(), circuit.flops.size(), circuit.chains.size(),
           circuit.nonscan.size(), circuit.nodes.size(), circuit.max_level);
    printf("atpg: %zu faults, %zu collapsed\n", circuit.faults.size(), circuit.collapsed.size());
    for (auto &note : circuit.notes) printf("atpg: note: %s\n", note.c_str());
    fflush(stdout);
    Run run(circuit, options);
    run.times.push_back({"read", read_time});
    auto timed = [&](const char *name, auto step) {
      auto begin = std::chrono::steady_clock::now();
      step();
      double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
      run.times.push_back({name, seconds});
      printf("atpg: %s %.1f s\n", name, seconds);
      fflush(stdout);
    };
    timed("structure", [&] { run.classify_structure(); });
    timed("chain test", [&] { run.analyse_shift(); });
    timed("constants", [&] { run.classify_constants(); });
    timed("reach", [&] { run.classify_reach(); });
    timed("generation", [&] { run.generate(); });
    timed("deferred", [&] { run.settle_deferred(); });
    timed("files", [&] { run.write_outputs(); });
    return 0;
  } catch (std::exception &error) {
    printf("atpg: FAIL: %s\n", error.what());
    return 1;
  }
}
