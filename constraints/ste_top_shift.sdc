# Erdre-STE top, scan shift mode

set core_period 40.0
set iq_period 40.0
set test_value 1
set scan_value free
set mbist_start_value free

# The tester changes its inputs at 0 ns of each 40 ns cycle and the clocks
# rise at 20 ns, so every input arrives 20 ns after the edge before it.
# Outputs are strobed at 15 ns, 35 ns after that edge; 20 ns is kept for
# them too.
set stream_budget 20.0
set request_budget 20.0
set result_budget 20.0
set iq_in_budget 20.0
set iq_out_budget 20.0
set scan_budget 20.0
set reset_budget 20.0

source [file join [file dirname [info script]] ste_top_common.sdc]
