# Erdre-STE top, functional mode

set core_period 8.0
set iq_period 10.0
set test_value 0
set scan_value 0
set mbist_start_value free

# budgets outside the chip, from the interface specification
set stream_budget 4.2
set request_budget 3.8
set result_budget 3.4
set iq_in_budget 5.5
set iq_out_budget 5.0

# The scan ports carry no functional data. They get the envelope stream's
# budget on either clock, which keeps the chain ends near the pins.
set scan_budget 4.2

# The board's resets have no clocked budget. The bound below holds them.
set reset_budget 0.0

source [file join [file dirname [info script]] ste_top_common.sdc]
