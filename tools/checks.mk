# Tools of the checks across the hierarchy, included by the Makefile

# Flat timing and power run in the router, which links and times the
# flat hierarchy in seconds.
CHECK_TIMER := $(ROUTER) -exit -no_init -no_splash -threads $(THREADS)

# The simulator builds the bench with Verilator's options, SAIF output included.
CHECK_BENCH_COMPILER := $(SIMULATOR) verilate

# The flat IR solve runs in OpenROAD, whose Python also merges the levels'
# DEFs into one database.
IR_SOLVER := $(OPENROAD) -exit -no_init -no_splash

# The cells' power of the flat IR solve comes from OpenSTA, as the
# sign-off's power does.
IR_POWER_TIMER := sta -no_init -no_splash -threads 2 -exit

# Long bench runs of our own are built with the options of the sign-off's
# bench build. A run reports errors with %Error and ends with report lines of
# the simulator's, which begin with "- ", after the bench's last line.
BENCH_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(THREADS)
BENCH_RUN_OPTIONS := +verilator+seed+1
BENCH_ERROR := %Error
BENCH_REPORT := ^-[[:space:]]

# $(call build_bench,TOP,FILE LIST,FOLDER,LOG): the bench binary FOLDER/bench
build_bench = $(CHECK_BENCH_COMPILER) $(BENCH_OPTIONS) --top-module $(1) -f $(2) --Mdir $(3) -o bench > $(4) 2>&1
