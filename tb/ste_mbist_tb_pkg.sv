// Memory self-test of the benches: March C- reference, the fault list and the per-macro records
package ste_mbist_tb_pkg;

  import ste_sram_fault_pkg::*;
  export ste_sram_fault_pkg::*;

  // operation cycles P of either level's test
  localparam int LEVEL_OPERATIONS = 10240;

  typedef enum int {
    KERNEL_STRIP,
    SEARCH_TILE,
    RUNNING_SUMS,
    CORRELATION_MAP,
    TRACK_STORE
  } memory_kind_t;

  typedef struct {
    bit write;
    bit port_b;
    int address;
    logic [63:0] data;
    int pass;
    int element;
  } march_op_t;

  typedef struct {
    bit found;
    int address;
    int pass;
    int element;
  } first_fail_t;

  // shapes

  function automatic int words_of(memory_kind_t kind);
    return (kind == TRACK_STORE) ? 512 : 256;
  endfunction

  function automatic int width_of(memory_kind_t kind);
    case (kind)
      RUNNING_SUMS: return 48;
      CORRELATION_MAP: return 16;
      TRACK_STORE: return 64;
      default: return 32;
    endcase
  endfunction

  function automatic int passes_of(memory_kind_t kind);
    return (kind == SEARCH_TILE) ? 4 : 2;
  endfunction

  function automatic int operations_of(memory_kind_t kind);
    return passes_of(kind) * 10 * words_of(kind);
  endfunction

  function automatic string kind_name(memory_kind_t kind);
    case (kind)
      KERNEL_STRIP: return "kernel strip";
      SEARCH_TILE: return "search tile";
      RUNNING_SUMS: return "running sums";
      CORRELATION_MAP: return "correlation map";
      default: return "track store";
    endcase
  endfunction

  function automatic string fault_name(fault_t fault);
    case (fault.kind)
      NO_FAULT: return "none";
      STUCK_AT_0: return $sformatf("word %0d bit %0d stuck at 0", fault.address, fault.bit_index);
      STUCK_AT_1: return $sformatf("word %0d bit %0d stuck at 1", fault.address, fault.bit_index);
      NO_RISE: return $sformatf("word %0d bit %0d cannot rise", fault.address, fault.bit_index);
      NO_FALL: return $sformatf("word %0d bit %0d cannot fall", fault.address, fault.bit_index);
      ALIAS: return $sformatf("words %0d and %0d decode to one word", fault.address, fault.other);
      COUPLING: return $sformatf("a change of word %0d bit %0d inverts it in word %0d",
                                 fault.address, fault.bit_index, fault.address + 1);
      BRIDGE: return $sformatf("word %0d bits %0d and %0d bridged (AND)", fault.address,
                               fault.bit_index, fault.bit_index + 1);
      READ_A_STUCK: return $sformatf("port A reads bit %0d as %0b", fault.bit_index, fault.value);
      default: return $sformatf("port B reads bit %0d as %0b", fault.bit_index, fault.value);
    endcase
  endfunction

  // March C-

  function automatic logic [63:0] width_mask(int width);
    return (width >= 64) ? '1 : ((64'd1 << width) - 64'd1);
  endfunction

  // solid in passes 0 and 2, alternating bits with bit 0 set in passes 1 and 3
  function automatic logic [63:0] background(int pass, int width);
    return ((pass % 2) == 0) ? 64'd0 : (64'h5555_5555_5555_5555 & width_mask(width));
  endfunction

  // operation k of a macro's test, counted from the level's first operation
  function automatic march_op_t march_op(memory_kind_t kind, int k);
    march_op_t op;
    int words;
    int rest;
    int index;
    bit inverse;
    words = words_of(kind);
    op.pass = k / (10 * words);
    rest = k % (10 * words);

    if (rest < words) begin
      op.element = 0;
      index = rest;
      op.write = 1'b1;
      inverse = 1'b0;
    end else if (rest < 5 * words) begin
      op.element = 1 + (rest - words) / (2 * words);
      index = ((rest - words) % (2 * words)) / 2;
      op.write = ((rest - words) % 2) == 1;
      // M1 r0 w1, M2 r1 w0, M3 r0 w1
      inverse = (op.element == 2) ? !op.write : op.write;
    end else if (rest < 9 * words) begin
      op.element = 3 + (rest - 5 * words) / (2 * words);
      index = ((rest - 5 * words) % (2 * words)) / 2;
      op.write = ((rest - 5 * words) % 2) == 1;
      // M3 r0 w1, M4 r1 w0
      inverse = (op.element == 4) ? !op.write : op.write;
    end else begin
      op.element = 5;
      index = rest - 9 * words;
      op.write = 1'b0;
      inverse = 1'b0;
    end

    op.address = (op.element == 3 || op.element == 4) ? words - 1 - index : index;
    op.data = background(op.pass, width_of(kind));
    if (inverse) begin
      op.data = ~op.data & width_mask(width_of(kind));
    end

    // the two-port is written on A and read on B in passes 0 and 1, the other way in 2 and 3
    op.port_b = (kind == SEARCH_TILE) && ((op.pass < 2) ? !op.write : op.write);
    return op;
  endfunction

  // The reference starts from the cleared array that the models leave, and returns
  // the first read that differs from the March C- expectation.
  function automatic first_fail_t predict(memory_kind_t kind, fault_t fault);
    first_fail_t result;
    logic [63:0] memory[512];
    logic [63:0] earlier;
    logic [63:0] value;
    march_op_t op;
    int words;
    words = words_of(kind);
    result.found = 1'b0;
    result.address = 0;
    result.pass = 0;
    result.element = 0;
    for (int address = 0; address < words; address++) begin
      memory[address] = faulty_word(fault, address, 64'd0, 64'd0);
    end

    for (int k = 0; k < operations_of(kind); k++) begin
      op = march_op(kind, k);
      if (op.write) begin
        earlier = memory[op.address];
        memory[op.address] = faulty_word(fault, op.address, earlier, op.data);
        if (fault.kind == ALIAS && op.address == fault.address) begin
          memory[fault.other] = memory[op.address];
        end else if (fault.kind == ALIAS && op.address == fault.other) begin
          memory[fault.address] = memory[op.address];
        end else if (fault.kind == COUPLING && op.address == fault.address &&
                     earlier[fault.bit_index] != memory[op.address][fault.bit_index]) begin
          memory[op.address + 1][fault.bit_index] = ~memory[op.address + 1][fault.bit_index];
        end
      end else begin
        value = memory[op.address];
        if ((fault.kind == READ_A_STUCK && !op.port_b) || (fault.kind == READ_B_STUCK && op.port_b)) begin
          value[fault.bit_index] = fault.value;
        end
        if (value != op.data) begin
          result.found = 1'b1;
          result.address = op.address;
          result.pass = op.pass;
          result.element = op.element;
          return result;
        end
      end
    end
    return result;
  endfunction

  // the fault list: every kind of fault in every kind of macro

  typedef struct {
    memory_kind_t memory;
    fault_t fault;
  } planned_fault_t;

  function automatic planned_fault_t planned(memory_kind_t memory, fault_kind_t kind, int address,
                                             int other, int bit_index, bit value);
    planned_fault_t entry;
    entry.memory = memory;
    entry.fault.kind = kind;
    entry.fault.address = address;
    entry.fault.other = other;
    entry.fault.bit_index = bit_index;
    entry.fault.value = value;
    return entry;
  endfunction

  function automatic void fault_list(ref planned_fault_t list[$]);
    list.delete();
    list.push_back(planned(KERNEL_STRIP, STUCK_AT_0, 37, 0, 5, 1'b0));
    list.push_back(planned(KERNEL_STRIP, COUPLING, 90, 0, 12, 1'b0));
    list.push_back(planned(KERNEL_STRIP, NO_FALL, 10, 0, 0, 1'b0));
    list.push_back(planned(KERNEL_STRIP, ALIAS, 128, 255, 0, 1'b0));
    list.push_back(planned(KERNEL_STRIP, STUCK_AT_1, 200, 0, 31, 1'b0));
    list.push_back(planned(KERNEL_STRIP, NO_RISE, 129, 0, 16, 1'b0));
    list.push_back(planned(KERNEL_STRIP, BRIDGE, 66, 0, 20, 1'b0));

    list.push_back(planned(SEARCH_TILE, STUCK_AT_1, 5, 0, 20, 1'b0));
    list.push_back(planned(SEARCH_TILE, READ_B_STUCK, 0, 0, 7, 1'b1));
    list.push_back(planned(SEARCH_TILE, NO_RISE, 64, 0, 30, 1'b0));
    list.push_back(planned(SEARCH_TILE, READ_A_STUCK, 0, 0, 3, 1'b0));
    list.push_back(planned(SEARCH_TILE, STUCK_AT_0, 250, 0, 1, 1'b0));
    list.push_back(planned(SEARCH_TILE, ALIAS, 1, 129, 0, 1'b0));
    list.push_back(planned(SEARCH_TILE, COUPLING, 127, 0, 22, 1'b0));
    list.push_back(planned(SEARCH_TILE, NO_FALL, 191, 0, 7, 1'b0));
    list.push_back(planned(SEARCH_TILE, READ_A_STUCK, 0, 0, 30, 1'b1));
    list.push_back(planned(SEARCH_TILE, READ_B_STUCK, 0, 0, 0, 1'b0));
    list.push_back(planned(SEARCH_TILE, BRIDGE, 140, 0, 4, 1'b0));

    list.push_back(planned(RUNNING_SUMS, NO_RISE, 128, 0, 47, 1'b0));
    list.push_back(planned(RUNNING_SUMS, STUCK_AT_1, 255, 0, 0, 1'b0));
    list.push_back(planned(RUNNING_SUMS, COUPLING, 254, 0, 40, 1'b0));
    list.push_back(planned(RUNNING_SUMS, ALIAS, 16, 17, 0, 1'b0));
    list.push_back(planned(RUNNING_SUMS, STUCK_AT_0, 99, 0, 33, 1'b0));
    list.push_back(planned(RUNNING_SUMS, NO_FALL, 3, 0, 24, 1'b0));

    list.push_back(planned(CORRELATION_MAP, ALIAS, 3, 67, 0, 1'b0));
    list.push_back(planned(CORRELATION_MAP, STUCK_AT_0, 0, 0, 15, 1'b0));
    list.push_back(planned(CORRELATION_MAP, NO_FALL, 200, 0, 8, 1'b0));
    list.push_back(planned(CORRELATION_MAP, COUPLING, 7, 0, 9, 1'b0));
    list.push_back(planned(CORRELATION_MAP, STUCK_AT_1, 160, 0, 2, 1'b0));
    list.push_back(planned(CORRELATION_MAP, NO_RISE, 31, 0, 11, 1'b0));

    list.push_back(planned(TRACK_STORE, STUCK_AT_0, 511, 0, 63, 1'b0));
    list.push_back(planned(TRACK_STORE, COUPLING, 300, 0, 33, 1'b0));
    list.push_back(planned(TRACK_STORE, STUCK_AT_1, 256, 0, 32, 1'b0));
    list.push_back(planned(TRACK_STORE, ALIAS, 0, 256, 0, 1'b0));
    list.push_back(planned(TRACK_STORE, NO_RISE, 77, 0, 1, 1'b0));
    list.push_back(planned(TRACK_STORE, NO_FALL, 450, 0, 62, 1'b0));
    list.push_back(planned(TRACK_STORE, BRIDGE, 333, 0, 50, 1'b0));
  endfunction

  function automatic site_faults_t no_faults();
    site_faults_t plan;
    foreach (plan[site]) begin
      plan[site].kind = NO_FAULT;
      plan[site].address = 0;
      plan[site].other = 0;
      plan[site].bit_index = 0;
      plan[site].value = 1'b0;
    end
    return plan;
  endfunction

  // test of the n-th fault of a kind: the first test of each kind has that kind's faults
  // alone, and the later faults of every kind share the tests after them
  // At the top a kind's own test holds one fault, in the partition whose index is
  // the kind's (the track store's in store A), so that each partition's fail reaches
  // mbist_fail alone; the later faults fill one macro of each partition a test.
  function automatic int test_of(memory_kind_t memory, int n, int slots, int kinds);
    if (kinds == 5) begin
      return (n == 0) ? int'(memory) : kinds + (n - 1) / slots;
    end
    return (n < slots) ? int'(memory) : kinds + (n - slots) / slots;
  endfunction

  function automatic int slot_of(memory_kind_t memory, int n, int slots, int kinds);
    if (kinds == 5) begin
      if (n == 0) begin
        return (memory == TRACK_STORE) ? 0 : int'(memory);
      end
      return (n - 1) % slots;
    end
    return n % slots;
  endfunction

  // Each test has at most one fault a macro. The ports show only the OR of all fail
  // flags, so a kind's test of its own is what shows a comparison that never fires.
  // Returns the number of tests.
  function automatic int fault_tests(bit top_level, ref site_faults_t plan[$]);
    planned_fault_t list[$];
    site_faults_t none;
    int used[5];
    int slots;
    int kinds;
    int test;
    int site;
    int tests;
    fault_list(list);
    kinds = top_level ? 5 : 4;
    tests = 0;
    used = '{default: 0};
    foreach (list[index]) begin
      if (!top_level && list[index].memory == TRACK_STORE) begin
        continue;
      end
      slots = (list[index].memory == TRACK_STORE) ? 2 : (top_level ? 4 : 1);
      test = test_of(list[index].memory, used[int'(list[index].memory)], slots, kinds);
      if (test + 1 > tests) begin
        tests = test + 1;
      end
      used[int'(list[index].memory)]++;
    end

    none = no_faults();
    plan.delete();
    repeat (tests) plan.push_back(none);
    used = '{default: 0};
    foreach (list[index]) begin
      if (!top_level && list[index].memory == TRACK_STORE) begin
        continue;
      end
      slots = (list[index].memory == TRACK_STORE) ? 2 : (top_level ? 4 : 1);
      test = test_of(list[index].memory, used[int'(list[index].memory)], slots, kinds);
      if (list[index].memory == TRACK_STORE) begin
        site = TRACK_SITE + slot_of(list[index].memory, used[int'(list[index].memory)], slots, kinds);
      end else begin
        site = 4 * slot_of(list[index].memory, used[int'(list[index].memory)], slots, kinds) +
               int'(list[index].memory);
      end
      plan[test][site] = list[index].fault;
      used[int'(list[index].memory)]++;
    end
    return tests;
  endfunction

  // sites and records, shared with the modules bound into the macros

  int errors = 0;
  bit watching = 1'b0;
  bit registered[SITES] = '{default: 1'b0};
  string site_path[SITES] = '{default: ""};
  memory_kind_t site_kind[SITES] = '{default: KERNEL_STRIP};
  int unplaced = 0;

  int rises[SITES] = '{default: 0};
  int high_samples[SITES] = '{default: 0};
  int operation_errors[SITES] = '{default: 0};
  realtime rise_time[SITES] = '{default: 0.0};

  // result registers as a controller's reader reports them; slot k for partition k, 4 the top
  bit reader_seen[5] = '{default: 1'b0};
  string reader_path[5] = '{default: ""};
  bit result_fail[SITES] = '{default: 1'b0};
  int result_address[SITES] = '{default: 0};
  int result_pass[SITES] = '{default: 0};
  int result_element[SITES] = '{default: 0};

  function automatic void complain(string text);
    errors++;
    if (errors <= 40) begin
      $display("MISMATCH at %0.3f ns: self-test: %s", $realtime, text);
    end
  endfunction

  // A macro's kind comes from its module and the partition from the instance path, which
  // keeps u_partition_k and store_a or store_b in the netlists as well.
  function automatic int site_for(memory_kind_t kind, string path);
    if (kind == TRACK_STORE) begin
      return contains(path, "store_b") ? TRACK_SITE + 1 :
             (contains(path, "store_a") ? TRACK_SITE : -1);
    end
    return 4 * partition_in(path) + int'(kind);
  endfunction

  function automatic int register_site(memory_kind_t kind, string path);
    int site;
    site = site_for(kind, path);
    if (site < 0 || site >= SITES || registered[site]) begin
      unplaced++;
      complain($sformatf("macro %s (%s) has no site of its own", path, kind_name(kind)));
      return -1;
    end
    registered[site] = 1'b1;
    site_path[site] = path;
    site_kind[site] = kind;
    return site;
  endfunction

  function automatic int register_reader(string path, int memories);
    int slot;
    slot = (memories == 2) ? 4 : partition_in(path);
    if (reader_seen[slot]) begin
      complain($sformatf("second result reader %s for slot %0d", path, slot));
    end
    reader_seen[slot] = 1'b1;
    reader_path[slot] = path;
    return slot;
  endfunction

  function automatic int sites_bound();
    int count;
    count = 0;
    foreach (registered[site]) begin
      count += registered[site];
    end
    return count;
  endfunction

  function automatic int sites_of(int slot);
    return (slot == 4) ? TRACK_SITE : 4 * slot;
  endfunction

  // The models take up a new generation between two clock edges and clear the
  // arrays that have a fault.
  function automatic void arm(site_faults_t plan);
    faults = plan;
    generation++;
  endfunction

  function automatic void disarm();
    faults = no_faults();
    generation++;
  endfunction

  // every site of the level has a model with fault hooks, and no model is left without one
  function automatic string hooks_missing(int first, int count);
    string text;
    text = "";
    for (int site = first; site < first + count; site++) begin
      if (!hooked[site]) begin
        text = {text, $sformatf(" site %0d (%s) has no model with fault hooks;", site,
                                kind_name(memory_kind_t'((site >= TRACK_SITE) ? TRACK_STORE : site % 4)))};
      end
    end
    foreach (unhooked[index]) begin
      text = {text, $sformatf(" %s found no site of its own;", unhooked[index])};
    end
    return text;
  endfunction

  function automatic void begin_test();
    foreach (rises[site]) begin
      rises[site] = 0;
      high_samples[site] = 0;
      operation_errors[site] = 0;
    end
  endfunction

endpackage
