# Erdre-STE partition, functional mode

set core_period 8.0

# Every spine crossing is one wire between a flop in the top and a flop here.
# We give the outside 5.0 ns of the 8.0 ns period (its flop, the spine wire
# and the input buffer), which leaves 2.75 ns after uncertainty for the port
# buffer and the flop inside.
set port_budget 5.0

set test_value 0
set scan_value 0

source [file join [file dirname [info script]] ste_partition_common.sdc]
