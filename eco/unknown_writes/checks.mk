# Own checks of the changed top, as the sign-off runs them on release 2.0

UNKNOWN_OWN_CHECKS := $(BUILD)/own_checks_unknown
UNKNOWN_CHECKS := $(BUILD)/hier_checks_unknown
UNKNOWN_PARTITION := $(BUILD)/ste_partition

.PHONY: eco-unknown-checks eco-unknown-scan-shift eco-unknown-four-state eco-unknown-flat-timing \
  eco-unknown-virus-power eco-unknown-virus-figures eco-unknown-ir-hierarchy eco-unknown-ir-flat \
  eco-unknown-ir-maps eco-unknown-pins

# The IR checks need the change's sign-off run, so they come last.
eco-unknown-checks:
	$(MAKE) --no-print-directory eco-unknown-scan-shift eco-unknown-four-state eco-unknown-flat-timing
	$(MAKE) --no-print-directory eco-unknown-virus-power eco-unknown-virus-figures
	$(MAKE) --no-print-directory eco-unknown-ir-hierarchy eco-unknown-ir-flat eco-unknown-ir-maps
	$(MAKE) --no-print-directory eco-unknown-pins

# scan shift and four-state runs
eco-unknown-scan-shift: eco-unknown
	python3 scripts/scan_shift.py ste_top --netlist $(UNKNOWN_BUILD)/final.v --block-netlist $(UNKNOWN_PARTITION)/final.v \
	  --simulator $(SIMULATE) --out $(UNKNOWN_OWN_CHECKS)/scan_shift

eco-unknown-four-state: eco-unknown eco-unknown-synth
	python3 scripts/four_state.py --simulator $(SIMULATE) --cycles $(FOUR_STATE_CYCLES) --out $(UNKNOWN_OWN_CHECKS)/four_state \
	  "rtl=$(UNKNOWN_RTL)" "1_synth=$(UNKNOWN_PARTITION)/1_synth.v $(UNKNOWN_BUILD)/1_synth.v" \
	  "final=$(UNKNOWN_PARTITION)/final.v $(UNKNOWN_BUILD)/final.v"

# flat timing, virus power and virus figures
eco-unknown-flat-timing: eco-unknown
	python3 scripts/flat_timing.py --timer "$(CHECK_TIMER)" --top-netlist $(UNKNOWN_BUILD)/final.v \
	  --top-spef '$(UNKNOWN_BUILD)/final_{corner}.spef' --out $(UNKNOWN_CHECKS)/flat_timing

eco-unknown-virus-power: eco-unknown eco-unknown-sources
	python3 scripts/virus_power.py --compiler "$(CHECK_BENCH_COMPILER)" --timer "$(POWER_TIMER)" --design $(UNKNOWN_DESIGN) \
	  --top-netlist $(UNKNOWN_BUILD)/final.v --top-spef $(UNKNOWN_BUILD)/final.spef --out $(UNKNOWN_CHECKS)/virus_power

eco-unknown-virus-figures: eco-unknown-sources
	python3 scripts/virus_figures.py --compiler "$(CHECK_BENCH_COMPILER)" --design $(UNKNOWN_DESIGN) \
	  --out $(UNKNOWN_CHECKS)/virus_figures

# IR drop
# The flat solve and the maps would first spend minutes on the virus run or
# the solve, so a missing sign-off run stops them at once.
unknown_run_needed = test -f $(UNKNOWN_RUN)/report.json || \
  { echo "$(1): FAIL: $(UNKNOWN_RUN)/report.json is missing, the change's sign-off run comes first"; exit 1; }

eco-unknown-ir-hierarchy:
	python3 scripts/ir_hierarchy.py --top-run $(UNKNOWN_RUN) --partition-run $(IR_PARTITION_RUN)

UNKNOWN_VIRUS_POWER := $(UNKNOWN_CHECKS)/virus_power/virus_power.json
UNKNOWN_ACTIVITY := $(UNKNOWN_CHECKS)/virus_power/virus.activity
eco-unknown-ir-flat:
	@$(call unknown_run_needed,ir flat)
	test -f $(UNKNOWN_VIRUS_POWER) && test -f $(UNKNOWN_ACTIVITY) || $(MAKE) --no-print-directory eco-unknown-virus-power; \
	python3 scripts/ir_flat.py --timer "$(IR_POWER_TIMER)" --solver "$(IR_SOLVER)" --threads $(THREADS) \
	  --virus-power-report $(UNKNOWN_VIRUS_POWER) --activity $(UNKNOWN_ACTIVITY) --config $(UNKNOWN_CONFIG) \
	  --top-run $(UNKNOWN_RUN) --partition-run $(IR_PARTITION_RUN) --top $(UNKNOWN_BUILD) --partition $(UNKNOWN_PARTITION) \
	  --out $(UNKNOWN_CHECKS)/ir_flat

eco-unknown-ir-maps:
	@$(call unknown_run_needed,ir map)
	test -f $(UNKNOWN_CHECKS)/ir_flat/VSS.voltage.csv || $(MAKE) --no-print-directory eco-unknown-ir-flat; \
	python3 scripts/ir_map.py --out $(UNKNOWN_CHECKS)/ir_maps --top-def $(UNKNOWN_BUILD)/final.def --config $(UNKNOWN_CONFIG) \
	  --run "top_after=$(UNKNOWN_RUN)" --run "partition_after=$(IR_PARTITION_RUN)" --run "flat=$(UNKNOWN_CHECKS)/ir_flat"

# The changed top's abstract is written by its hand-off.
UNKNOWN_ABSTRACT = $(HANDOFF)/ste_top_unknown_writes/ste_top.lef
eco-unknown-pins:
	@if [ $(UNKNOWN_BUILD)/final.odb -nt $(UNKNOWN_ABSTRACT) ]; then \
	  echo "pins: ste_top: FAIL: $(UNKNOWN_ABSTRACT) is missing or older than the changed top, make handoff-unknown first"; \
	  exit 1; fi
	python3 scripts/check_pins.py $(UNKNOWN_ABSTRACT) $(PIN_REFERENCES)/ste_top.lef
