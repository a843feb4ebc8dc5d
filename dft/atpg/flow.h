// Test generation of one level: classes, patterns and their files
#pragma once
#include <string>
#include <vector>

#include "model.h"
#include "simulate.h"

struct RunOptions {
  std::string out;
  int threads = 8;
  uint64_t seed = 1;
  int backtracks = 100;
  int proof_backtracks = 2000;
  bool detections = false;     // write every detection of every pattern, for the tool's test
  std::string command;
};

struct Run {
  Circuit &c;
  RunOptions options;
  std::vector<std::vector<uint8_t>> reset_patterns;  // pattern i + 1 in the files
  std::vector<std::vector<uint8_t>> patterns;  // capture patterns, after the reset patterns in the files
  ShiftPlan plan;
  ShiftResult chain_test;
  std::vector<std::pair<std::string, double>> times;
  int masked_bits = 0;
  long measured_bits = 0;

  Run(Circuit &circuit, const RunOptions &run_options) : c(circuit), options(run_options) {}
  void classify_structure();
  void analyse_shift();
  void classify_constants();
  void classify_reach();
  void generate_resets();
  void generate();
  void settle_deferred();
  void write_outputs();
  std::string macro_cause(int node) const;
};

int self_check(const Library &library, const std::vector<const CellType *> &types);
