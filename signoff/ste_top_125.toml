# Erdre-STE top level, 125 MHz grade, with its four hardened partitions
include = "signoff/ste_top_125.limits.toml"
design = "designs/ste_top.json"
patience = 3

# the partition's own sign-off run, which the levels check reads
[vars]
partition_run = "build/signoff/ste_partition_125"

[files]
synth = "build/ste_top/1_synth.v"
def = "build/ste_top/final.def"
gds = "build/ste_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ste_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_top_shift.sdc"]

# The scan ports have no locked budget in func, where they are held by case
# analysis or unused; they get the envelope stream's.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# The self-test's ports have no locked budget. mbist_done and mbist_fail
# are static levels read after the test and get the scan ports' budget;
# mbist_start is asynchronous (its crossing is listed below).
[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after global placement; the RTL ties scan_out[19:16] low"

# The partitions take the raw rst_n and synchronize it themselves; their own
# sign-off checks those synchronizers, which the top sees only as pins.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_partition_0.rst_n", "u_partition_1.rst_n", "u_partition_2.rst_n", "u_partition_3.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through its own two-flop synchronizer, checked by the partition's sign-off"

[[crossing]]
scheme = "reset"
from = ["rst_n", "iq_rst_n"]
modes = ["func"]
reason = "asynchronous assert, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "the tester's asynchronous start of the memory self-test, taken through the two-flop synchronizer u_mbist_start_sync, whose stages reset to 1"

# In test_mode the resets bypass their synchronizers, and the tester raises
# them as scan inputs, away from any clock edge.
[[crossing]]
scheme = "other"
from = ["rst_n", "iq_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers; the tester drives both resets as static scan inputs and releases them away from the shift clock's edges"

# Supply enters only at the six TopMetal2 taps a rail on the north and south
# edges, as the chip grid feeds it; the flow prints these points.
[power]
sources.VDD = [["TopMetal2", 483.29, 70.24], ["TopMetal2", 1459.92, 70.24], ["TopMetal2", 2436.55, 70.24], ["TopMetal2", 483.29, 2470.24], ["TopMetal2", 1459.92, 2470.24], ["TopMetal2", 2436.55, 2470.24]]
sources.VSS = [["TopMetal2", 483.29, 40.24], ["TopMetal2", 1459.92, 40.24], ["TopMetal2", 2436.55, 40.24], ["TopMetal2", 483.29, 2500.24], ["TopMetal2", 1459.92, 2500.24], ["TopMetal2", 2436.55, 2500.24]]

# The kit's full deck, its extra rules included, runs on every run. The
# partitions are black boxes to it once their own run has passed on the same
# GDS, since the kit's SRAMs inside them break its grid rule for pins.
[decks]
extra_rules = true

# The benches run the SRAMs on models of their own, which inject the faults of
# the self-test's fault runs.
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

[[macro]]
name = "ste_partition"
lef = "build/ste_partition/views/ste_partition.lef"
gds = "build/ste_partition/final.gds"
report = "$partition_run/report.json"
lib = { slow = "build/ste_partition/views/ste_partition_slow_1p08V_125C.lib", typical = "build/ste_partition/views/ste_partition_typ_1p20V_25C.lib", fast = "build/ste_partition/views/ste_partition_fast_1p32V_m40C.lib" }

# Bits 61:59 and 63 of every record are 0 by the record formats.
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[63]"]
reason = "reserved record bits, 0 in both record formats of the output stream"

# Hand-off views, committed under handoff/ and rebuilt by make handoff
[[rebuilt]]
committed = "handoff/ste_top/*.lef"
built = "build/handoff/ste_top/*.lef"

[[rebuilt]]
committed = "handoff/ste_top/*.lib"
built = "build/handoff/ste_top/*.lib"

[[rebuilt]]
committed = "handoff/ste_top/*.sdc"
built = "build/handoff/ste_top/*.sdc"

[[rebuilt]]
committed = "handoff/ste_top/*.csv"
built = "build/handoff/ste_top/*.csv"

[[rebuilt]]
committed = "handoff/virus/*"
built = "build/handoff/virus/*"
