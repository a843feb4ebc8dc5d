# Erdre-STE partition, scan capture mode

set core_period 40.0

# Every crossing is one wire between a flop of the top and a flop here, both
# clocked by the same capture pulse at the shift period, so the ports keep
# shift's 10 ns of the 40 ns.
set port_budget 10.0

set test_value 1
set scan_value 0

source [file join [file dirname [info script]] ste_partition_common.sdc]
