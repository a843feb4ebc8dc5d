# Erdre-STE top, scan capture mode

set core_period 40.0
set iq_period 40.0
set test_value 1
set scan_value 0
set mbist_start_value 0

# The tester forces the inputs and strobes the outputs of a pattern in
# cycles of the shift clock, with the shift cycles' timing: inputs change
# at 0 ns, the clocks rise at 20 ns and the outputs are strobed at 15 ns,
# so every port has 20 ns in and out, as in shift.
set stream_budget 20.0
set request_budget 20.0
set result_budget 20.0
set iq_in_budget 20.0
set iq_out_budget 20.0
set scan_budget 20.0
set reset_budget 20.0

source [file join [file dirname [info script]] ste_top_common.sdc]
