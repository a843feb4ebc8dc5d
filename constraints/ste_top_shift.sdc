# Erdre-STE top, scan shift mode

set core_period 40.0
set iq_period 40.0
set test_value 1

set stream_budget 10.0
set request_budget 10.0
set result_budget 10.0
set iq_in_budget 10.0
set iq_out_budget 10.0
set scan_budget 10.0
set reset_budget 10.0

source [file join [file dirname [info script]] ste_top_common.sdc]
