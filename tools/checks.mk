# Tools of the checks across the hierarchy, included by the Makefile

# Flat timing and power run in the router, which links and times the
# flat hierarchy in seconds.
CHECK_TIMER := $(ROUTER) -exit -no_init -no_splash -threads $(THREADS)

# The simulator builds the bench with Verilator's options, SAIF output included.
CHECK_BENCH_COMPILER := $(SIMULATOR) verilate
