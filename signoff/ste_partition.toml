# Erdre-STE partition, hardened once and placed four times
include = "signoff/ste_partition.limits.toml"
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
