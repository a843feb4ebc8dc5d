# Own checks of the changed top, as the sign-off runs them on release 1.0

GATED_OWN_CHECKS := $(BUILD)/own_checks_gated
GATED_CHECKS := $(BUILD)/hier_checks_gated
GATED_DESIGN := $(GATED)/ste_top.json
GATED_CONFIG := signoff/ste_top_gated_count.toml
GATED_RUN := $(BUILD)/signoff/ste_top-gated_count
GATED_PARTITION := $(BUILD)/ste_partition

.PHONY: eco-gated-checks eco-gated-scan-shift eco-gated-four-state eco-gated-flat-timing eco-gated-virus-power \
  eco-gated-virus-figures eco-gated-ir-hierarchy eco-gated-ir-flat eco-gated-ir-maps

# The IR checks need the change's sign-off run, so they come last.
eco-gated-checks:
	$(MAKE) --no-print-directory eco-gated-scan-shift eco-gated-four-state eco-gated-flat-timing
	$(MAKE) --no-print-directory eco-gated-virus-power eco-gated-virus-figures
	$(MAKE) --no-print-directory eco-gated-ir-hierarchy eco-gated-ir-flat eco-gated-ir-maps

# scan shift and four-state runs
eco-gated-scan-shift:
	python3 scripts/scan_shift.py ste_top --netlist $(GATED_BUILD)/final.v --block-netlist $(GATED_PARTITION)/final.v \
	  --simulator $(SIMULATE) --out $(GATED_OWN_CHECKS)/scan_shift

eco-gated-four-state: eco-gated-sources
	python3 scripts/four_state.py --simulator $(SIMULATE) --cycles $(FOUR_STATE_CYCLES) --out $(GATED_OWN_CHECKS)/four_state \
	  "rtl=$(GATED_RTL)" "1_synth=$(GATED_PARTITION)/1_synth.v $(GATED_BUILD)/1_synth.v" \
	  "final=$(GATED_PARTITION)/final.v $(GATED_BUILD)/final.v"

# flat timing, virus power and virus figures
eco-gated-flat-timing:
	python3 scripts/flat_timing.py --timer "$(CHECK_TIMER)" --top-netlist $(GATED_BUILD)/final.v \
	  --top-spef '$(GATED_BUILD)/final_{corner}.spef' --out $(GATED_CHECKS)/flat_timing

eco-gated-virus-power: eco-gated-sources
	python3 scripts/virus_power.py --compiler "$(CHECK_BENCH_COMPILER)" --timer "$(POWER_TIMER)" --design $(GATED_DESIGN) \
	  --top-netlist $(GATED_BUILD)/final.v --top-spef $(GATED_BUILD)/final.spef --out $(GATED_CHECKS)/virus_power

eco-gated-virus-figures: eco-gated-sources
	python3 scripts/virus_figures.py --compiler "$(CHECK_BENCH_COMPILER)" --design $(GATED_DESIGN) \
	  --out $(GATED_CHECKS)/virus_figures

# IR drop
# The flat solve and the maps would first spend minutes on the virus run or
# the solve, so a missing sign-off run stops them at once.
gated_run_needed = test -f $(GATED_RUN)/report.json || \
  { echo "$(1): FAIL: $(GATED_RUN)/report.json is missing, the change's sign-off run comes first"; exit 1; }

eco-gated-ir-hierarchy:
	python3 scripts/ir_hierarchy.py --top-run $(GATED_RUN) --partition-run $(IR_PARTITION_RUN)

GATED_VIRUS_POWER := $(GATED_CHECKS)/virus_power/virus_power.json
GATED_ACTIVITY := $(GATED_CHECKS)/virus_power/virus.activity
eco-gated-ir-flat:
	@$(call gated_run_needed,ir flat)
	test -f $(GATED_VIRUS_POWER) && test -f $(GATED_ACTIVITY) || $(MAKE) --no-print-directory eco-gated-virus-power; \
	python3 scripts/ir_flat.py --timer "$(IR_POWER_TIMER)" --solver "$(IR_SOLVER)" --threads $(THREADS) \
	  --virus-power-report $(GATED_VIRUS_POWER) --activity $(GATED_ACTIVITY) --config $(GATED_CONFIG) \
	  --top-run $(GATED_RUN) --partition-run $(IR_PARTITION_RUN) --top $(GATED_BUILD) --partition $(GATED_PARTITION) \
	  --out $(GATED_CHECKS)/ir_flat

eco-gated-ir-maps:
	@$(call gated_run_needed,ir map)
	test -f $(GATED_CHECKS)/ir_flat/VSS.voltage.csv || $(MAKE) --no-print-directory eco-gated-ir-flat; \
	python3 scripts/ir_map.py --out $(GATED_CHECKS)/ir_maps --top-def $(GATED_BUILD)/final.def --config $(GATED_CONFIG) \
	  --run "top_after=$(GATED_RUN)" --run "partition_after=$(IR_PARTITION_RUN)" --run "flat=$(GATED_CHECKS)/ir_flat"
