# Erdre-STE partition, 125 MHz grade, hardened once and placed four times
include = "signoff/ste_partition_125.limits.toml"
design = "designs/ste_partition.json"

[files]
synth = "build/ste_partition/1_synth.v"
def = "build/ste_partition/final.def"
gds = "build/ste_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ste_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_partition_shift.sdc"]

# Partition port budgets: each crossing of the spine edge is one wire
# between a flop of the top and a flop here, and the outside gets 5.0 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assert, released through the partition's own two-flop synchronizer"

# In test_mode the reset bypasses its synchronizer, and the tester raises it
# as a scan input, away from any clock edge.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer; the tester drives rst_n as a static scan input and releases it away from the shift clock's edges"

# The benches run the SRAMs on models of their own, which inject the faults of
# the self-test's fault runs. The top-level bench, an extra bench here, holds the
# top's track stores.
# The kit's full deck, its extra rules included, runs on every run.
[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/ste_sram_fault_pkg.sv", "tb/ste_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/ste_sram_fault_pkg.sv", "tb/ste_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/ste_sram_fault_pkg.sv", "tb/ste_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/ste_sram_fault_pkg.sv", "tb/ste_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/ste_sram_fault_pkg.sv", "tb/ste_sram_models.sv"]

# The partition follows its own point order and checks the column and row of
# each center only by an assertion, so these bits reach no logic.
[[allow]]
what = "unread_input"
names = ["center_data[12]", "center_data[13]", "center_data[14]", "center_data[15]", "center_data[16]", "center_data[18]", "center_data[20]", "center_data[21]", "center_data[17]"]
reason = "column and row of a center are checked by an assertion only; the partition keeps its own point order"

# The partition where it stands, inside the top and driven by the
# top-level bench. A release counts the partition's own bench alone.
[[extra_bench]]
top = "ste_tb"
files = ["rtl/ste_top.sv", "rtl/ste_signal_sync.sv", "rtl/ste_packet_parser.sv", "rtl/ste_request_arbiter.sv", "rtl/ste_regularizer.sv", "rtl/ste_output_fifo.sv", "rtl/ste_track_store.sv", "rtl/ste_sram_track.sv", "rtl/ste_config.sv", "rtl/ste_iq_passthrough.sv", "model/ste_model_pkg.sv", "tb/ste_tb_pkg.sv", "tb/ste_sram_fault_pkg.sv", "tb/ste_mbist_tb_pkg.sv", "tb/ste_tb.sv"]
plusargs = ["+test=workload", "+test=virus", "+test=reset_core", "+test=reset_iq", "+test=backpressure", "+test=errors", "+test=exact", "+test=grid", "+test=patterns", "+test=full", "+test=mbist,mbist_faults"]

# Hand-off views, committed under handoff/ and rebuilt by make handoff
[[rebuilt]]
committed = "handoff/ste_partition/*.lef"
built = "build/handoff/ste_partition/*.lef"

[[rebuilt]]
committed = "handoff/ste_partition/*.lib"
built = "build/handoff/ste_partition/*.lib"

[[rebuilt]]
committed = "handoff/ste_partition/*.sdc"
built = "build/handoff/ste_partition/*.sdc"

[[rebuilt]]
committed = "handoff/ste_partition/*.csv"
built = "build/handoff/ste_partition/*.csv"
