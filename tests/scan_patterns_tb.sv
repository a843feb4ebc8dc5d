// Scan patterns of the ATPG on a level's netlist, parallel or serial, with or without a fault
`timescale 1ns/1ps

module scan_patterns_tb;

  // sizes, port wiring and the DUT, written for each run
  `include "scan_patterns_dut.svh"

  localparam int MAX_REPORTS = 200;

  logic [FLOPS-1:0]   load_bits;
  logic [FLOPS-1:0]   unload_bits;
  logic [INPUTS-1:0]  force_bits;
  logic [OUTPUTS-1:0] measure_bits;
  logic [SHIFT-1:0]   shift_in [CHAINS];
  logic [SHIFT-1:0]   shift_expect [CHAINS];

  logic [OUTPUTS-1:0] measured_before;

  int data;
  int mismatches = 0;
  longint compared = 0;

  logic [FLOPS-1:0]   store_load [SEARCH_PATTERNS];
  logic [FLOPS-1:0]   store_unload [SEARCH_PATTERNS];
  logic [INPUTS-1:0]  store_force [SEARCH_PATTERNS];
  logic [OUTPUTS-1:0] store_measure [SEARCH_PATTERNS];
  int                 store_index [SEARCH_PATTERNS];
  int                 store_kind [SEARCH_PATTERNS];

  // flop access and fault sites, written for each run
  `include "scan_patterns_flops.svh"
  `include "scan_patterns_faults.svh"

  task automatic report(string text);
    if (mismatches < MAX_REPORTS) $display("patterns: mismatch %s", text);
    mismatches++;
  endtask

  function automatic bit hard_mismatch(logic actual, logic expected);
    return !$isunknown(expected) && actual !== expected && !$isunknown(actual);
  endfunction

  localparam int CAPTURE = 1;
  localparam int RESET = 2;

  // reset sequence: resets asserted, test_mode raised, resets released, all clocks low
  task automatic start_test();
    clock = 1'b0;
    shift = 1'b1;
    test_enable = 1'b0;
    reset_release = 1'b0;
    #100 test_enable = 1'b1;
    #100 reset_release = 1'b1;
    #100;
  endtask

  // The tester's cycle: inputs change at 0 ns, outputs and scan_out are
  // strobed at 15 ns, and the clocks are high from 20 ns to 30 ns.
  task automatic pulse();
    #5 clock = 1'b1;
    #10 clock = 1'b0;
    #10;
  endtask

  // one shift cycle; a reset pattern's resets are released at its start
  task automatic shift_cycle(int cycle, int pattern, bit check, bit detect, output bit seen);
    seen = 1'b0;
    shift = 1'b1;
    reset_release = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) chain_in[chain] = shift_in[chain][cycle];
    #15;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected = shift_expect[chain][cycle];
      if (!check || $isunknown(expected)) continue;
      compared++;
      if (detect) begin
        if (hard_mismatch(chain_out[chain], expected)) begin
          seen = 1'b1;
          $display("patterns: detected at scan_out of chain %0d, shift %0d", chain, cycle);
        end
      end else if (chain_out[chain] !== expected) begin
        report($sformatf("pattern %0d chain %0d shift %0d expected %b got %b",
                         pattern, chain, cycle, expected, chain_out[chain]));
      end
    end
    pulse();
  endtask

  task automatic shift_all(int pattern, bit check, bit detect, output bit seen);
    bit cycle_seen;
    seen = 1'b0;
    for (int cycle = 0; cycle < SHIFT && !(detect && seen); cycle++) begin
      shift_cycle(cycle, pattern, check, detect, cycle_seen);
      seen |= cycle_seen;
    end
  endtask

  // capture: inputs forced, outputs strobed before one pulse on every clock
  task automatic capture(int pattern, bit detect, output bit seen);
    seen = 1'b0;
    shift = 1'b0;
    free_in = force_bits;
    #15 measured_before = measured;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(measure_bits[index])) continue;
      compared++;
      if (detect) begin
        if (hard_mismatch(measured[index], measure_bits[index])) begin
          seen = 1'b1;
          $display("patterns: detected at output %0d", index);
        end
      end else if (measured[index] !== measure_bits[index]) begin
        report($sformatf("pattern %0d output %0d expected %b got %b",
                         pattern, index, measure_bits[index], measured[index]));
      end
    end
    pulse();
  endtask

  // reset pattern: resets asserted for one cycle without a clock pulse, released
  // at 0 ns of the next cycle
  task automatic reset_pulse();
    shift = 1'b0;
    free_in = force_bits;
    reset_release = 1'b0;
    #40;
  endtask

  task automatic apply(int kind, int pattern, bit detect, output bit seen);
    seen = 1'b0;
    if (kind == CAPTURE) capture(pattern, detect, seen);
    else if (kind == RESET) reset_pulse();
  endtask

  // Every chain flop of the netlist copies takes its own load variable through
  // its scan input at one shift edge. Forces would do the same, but the
  // simulator keeps memory for every forced value and slows down, and it wakes
  // every reader of an array at a write to any element. A copy's scan inputs
  // stay on the load variables in capture, where scan_en holds every SCE low;
  // the serial run keeps the chains as they are.
  task automatic parallel_load();
    shift = 1'b1;
    reset_release = 1'b1;
    set_loads();
    #15;
    pulse();
  endtask

  // the flops are read at the strobe of the cycle after the capture or reset
  task automatic strobe_next();
    shift = 1'b1;
    reset_release = 1'b1;
    #15;
  endtask

  task automatic compare_flops(int pattern);
    for (int index = 0; index < FLOPS; index++) begin
      if ($isunknown(unload_bits[index])) continue;
      compared++;
      if (flop_q[index] !== unload_bits[index]) begin
        report($sformatf("pattern %0d flop %0d expected %b got %b", pattern, index, unload_bits[index],
                         flop_q[index]));
      end
    end
  endtask

  task automatic read_shift_lines();
    for (int chain = 0; chain < CHAINS; chain++) void'($fscanf(data, "%b %b", shift_in[chain], shift_expect[chain]));
  endtask

  function automatic bit flops_differ();
    for (int index = 0; index < FLOPS; index++) begin
      if (hard_mismatch(flop_q[index], unload_bits[index])) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string mode, path;
    int index, kind, fault, count, patterns;
    bit seen;

    if (!$value$plusargs("mode=%s", mode) || !$value$plusargs("data=%s", path)) $fatal(1, "patterns: no mode or data");
    data = $fopen(path, "r");
    if (data == 0) $fatal(1, "patterns: cannot open %s", path);
    start_test();
    count = 0;
    if (mode == "record") mask_unknowns();

    // parallel: load through the scan inputs, capture, every flop and output compared
    if (mode == "parallel" || mode == "record") begin
      while ($fscanf(data, "%d %d %b %b %b %b", index, kind, load_bits, force_bits, measure_bits, unload_bits) == 6) begin
        parallel_load();
        apply(kind, index, 0, seen);
        strobe_next();
        if (mode == "record") $display("patterns: actual %0d %b %b", index, flop_q, measured_before);
        else compare_flops(index);
        #25;
        count++;
      end
    end

    // serial: everything through scan_in and scan_out, unload overlapped with the next load
    if (mode == "serial") begin
      while ($fscanf(data, "%d %d %b %b", index, kind, force_bits, measure_bits) == 4) begin
        read_shift_lines();
        shift_all(index, 1, 0, seen);
        apply(kind, index, 0, seen);
        count++;
      end
    end

    // faults: one at a time, from a serial load until it shows at an output or a scan_out
    if (mode == "faults") begin
      while ($fscanf(data, "%d %d %d %b %b", fault, index, kind, force_bits, measure_bits) == 5) begin
        read_shift_lines();
        fault_set(fault, 1);
        shift_all(index, 0, 0, seen);
        apply(kind, index, 1, seen);
        if (!seen) shift_all(index, 1, 1, seen);
        $display("patterns: fault %0d pattern %0d %s", fault, index, seen ? "detected" : "not detected");
        fault_set(fault, 0);
        count++;
      end
    end

    // search: the first stored pattern whose parallel compare shows the fault
    if (mode == "search") begin
      void'($fscanf(data, "%d", patterns));
      if (patterns > SEARCH_PATTERNS) $fatal(1, "patterns: %0d patterns, room for %0d", patterns, SEARCH_PATTERNS);
      for (int stored = 0; stored < patterns; stored++) begin
        void'($fscanf(data, "%d %d %b %b %b %b", store_index[stored], store_kind[stored], store_load[stored],
                      store_force[stored], store_measure[stored], store_unload[stored]));
      end
      while ($fscanf(data, "%d", fault) == 1) begin
        fault_set(fault, 1);
        seen = 1'b0;
        for (int stored = 0; stored < patterns && !seen; stored++) begin
          load_bits = store_load[stored];
          force_bits = store_force[stored];
          measure_bits = store_measure[stored];
          unload_bits = store_unload[stored];
          parallel_load();
          apply(store_kind[stored], store_index[stored], 1, seen);
          strobe_next();
          seen |= flops_differ();
          #25;
          if (seen) $display("patterns: fault %0d pattern %0d detected", fault, store_index[stored]);
        end
        if (!seen) $display("patterns: fault %0d pattern -1 not detected", fault);
        fault_set(fault, 0);
        count++;
      end
    end

    $display("patterns: %s done, %0d runs, %0d bits compared, %0d mismatches", mode, count, compared, mismatches);
    $finish;
  end

endmodule
