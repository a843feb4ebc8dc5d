# Erdre-STE top level after the gated-count change
include = "signoff/ste_top.limits.toml"
design = "eco/gated_count/ste_top.json"
name = "ste_top-gated_count"
patience = 3

# the partition's own sign-off run, which the levels check reads
[vars]
partition_run = "build/signoff/ste_partition"

# The patched RTL's synthesis, and the routed top after the change
[files]
synth = "build/eco_gated_count/1_synth.v"
def = "build/eco_gated_count/final.def"
gds = "build/eco_gated_count/final.gds"

# Release 1.0's routed top, as make rebuilds it, is the start. The logic and
# the netlist change by design, and the clock tree takes the new flops as
# sinks, so those kinds are not kept. The check leaves fillers out, so the
# fillers that make room for the new cells need no exception.
[frozen]
start = "build/ste_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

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

# Supply enters only at the six TopMetal2 taps a rail on the north and south
# edges, as the chip grid feeds it; the flow prints these points.
[power]
sources.VDD = [["TopMetal2", 483.29, 70.24], ["TopMetal2", 1459.92, 70.24], ["TopMetal2", 2436.55, 70.24], ["TopMetal2", 483.29, 2470.24], ["TopMetal2", 1459.92, 2470.24], ["TopMetal2", 2436.55, 2470.24]]
sources.VSS = [["TopMetal2", 483.29, 40.24], ["TopMetal2", 1459.92, 40.24], ["TopMetal2", 2436.55, 40.24], ["TopMetal2", 483.29, 2500.24], ["TopMetal2", 1459.92, 2500.24], ["TopMetal2", 2436.55, 2500.24]]

# The extra rules take over an hour on a die of this size and a release of
# over 10,000 cells leaves them out too.
[decks]
extra_rules = false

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

# Targets of the change, derived in the change's plan: no start cell moves,
# goes or changes its size, the cells added are the 654 taken from the
# patched synthesis and at most one repair buffer for every four of them, and
# the nets rerouted are at most twice the nets of the change (the 818 new
# cells' outputs and up to 300 start nets that gain or lose a pin).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 818

[[goal]]
figure = "nets_rerouted"
max = 2236

# Hand-off views of the changed top, committed under handoff/ and rebuilt by
# make handoff
[[rebuilt]]
committed = "handoff/ste_top_gated_count/*.lef"
built = "build/handoff/ste_top_gated_count/*.lef"

[[rebuilt]]
committed = "handoff/ste_top_gated_count/*.lib"
built = "build/handoff/ste_top_gated_count/*.lib"

[[rebuilt]]
committed = "handoff/ste_top_gated_count/*.sdc"
built = "build/handoff/ste_top_gated_count/*.sdc"
