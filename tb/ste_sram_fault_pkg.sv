// Faults of the bench's SRAM models, set by the bench before a self-test

// The package is read with the bench's own packages, ahead of the models that
// import it, and again among the model files, so it is guarded.
`ifndef STE_SRAM_FAULT_PKG
`define STE_SRAM_FAULT_PKG

package ste_sram_fault_pkg;

  // sites 4k to 4k + 3 are partition k's memories by kind, 16 and 17 the track stores
  localparam int SITES = 18;
  localparam int TRACK_SITE = 16;

  typedef enum int {
    NO_FAULT,
    STUCK_AT_0,
    STUCK_AT_1,
    NO_RISE,
    NO_FALL,
    ALIAS,
    COUPLING,
    BRIDGE,
    READ_A_STUCK,
    READ_B_STUCK
  } fault_kind_t;

  // address is the cell, the aggressor or the first of two aliases
  typedef struct {
    fault_kind_t kind;
    int address;
    int other;
    int bit_index;
    bit value;
  } fault_t;

  typedef fault_t site_faults_t[SITES];

  // A model takes up the faults of its site at its first clock edge after a new
  // generation, and then clears its array if it has a fault.
  site_faults_t faults = '{default: '{kind: NO_FAULT, address: 0, other: 0, bit_index: 0, value: 1'b0}};
  int generation = 0;

  // models that have found a site, and the paths that found none or a taken one
  bit hooked[SITES] = '{default: 1'b0};
  string hooked_path[SITES] = '{default: ""};
  string unhooked[$];

  function automatic bit contains(string path, string key);
    for (int position = 0; position + key.len() <= path.len(); position++) begin
      if (path.substr(position, position + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // digit after u_partition_, or 0 in the partition's own bench
  function automatic int partition_in(string path);
    string key;
    key = "u_partition_";
    for (int position = 0; position + key.len() < path.len(); position++) begin
      if (path.substr(position, position + key.len() - 1) == key) begin
        return path.getc(position + key.len()) - "0";
      end
    end
    return 0;
  endfunction

  // Netlists flatten the names below a level (\u_track_store.u_store_a.u_macro ), so
  // the memory is found by a part of the path alone.
  function automatic int site_of(string path);
    int partition;
    if (contains(path, "store_a")) return TRACK_SITE;
    if (contains(path, "store_b")) return TRACK_SITE + 1;
    partition = partition_in(path);
    if (partition < 0 || partition > 3) return -1;
    if (contains(path, "kernel_strip")) return 4 * partition;
    if (contains(path, "search_tile")) return 4 * partition + 1;
    if (contains(path, "sums")) return 4 * partition + 2;
    if (contains(path, "map")) return 4 * partition + 3;
    return -1;
  endfunction

  function automatic int hook(string path);
    int site;
    site = site_of(path);
    if (site < 0 || hooked[site]) begin
      unhooked.push_back(path);
      return -1;
    end
    hooked[site] = 1'b1;
    hooked_path[site] = path;
    return site;
  endfunction

  function automatic fault_t fault_at(int site);
    fault_t none;
    none.kind = NO_FAULT;
    none.address = 0;
    none.other = 0;
    none.bit_index = 0;
    none.value = 1'b0;
    return (site < 0) ? none : faults[site];
  endfunction

  // the cell faults of a word as written over its earlier value
  function automatic logic [63:0] faulty_word(fault_t fault, int address, logic [63:0] earlier,
                                              logic [63:0] after);
    logic [63:0] word;
    logic joined;
    word = after;
    if (address == fault.address) begin
      case (fault.kind)
        STUCK_AT_0: word[fault.bit_index] = 1'b0;
        STUCK_AT_1: word[fault.bit_index] = 1'b1;
        NO_RISE: if (!earlier[fault.bit_index]) word[fault.bit_index] = 1'b0;
        NO_FALL: if (earlier[fault.bit_index]) word[fault.bit_index] = 1'b1;
        BRIDGE: begin
          joined = word[fault.bit_index] & word[fault.bit_index + 1];
          word[fault.bit_index] = joined;
          word[fault.bit_index + 1] = joined;
        end
        default: ;
      endcase
    end
    return word;
  endfunction

endpackage

`endif
