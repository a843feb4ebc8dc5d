# Erdre-STE partition, scan shift mode

set core_period 40.0
set port_budget 10.0
set test_value 1
set scan_value free

source [file join [file dirname [info script]] ste_partition_common.sdc]
