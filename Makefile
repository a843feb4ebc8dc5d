# Erdre-STE implementation flow

include tools/tools.mk

BUILD := build
RTL := rtl/ste_pkg.sv $(filter-out rtl/ste_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ste_partition_SDC := constraints/ste_partition_func.sdc
ste_top_SDC := constraints/ste_top_func.sdc

# Stage scripts of each level: the first file runs and sources the others.
# The top is placed with its blocks' views, which are keyed with it.
ste_partition_floorplan := flow/floorplan.tcl flow/pin_procs.tcl flow/pins/ste_partition.lef flow/pins/ste_partition.new flow/ste_partition_layer_rc.tcl
ste_partition_scan := flow/scan.tcl
ste_partition_pdn := flow/pdn.tcl
ste_partition_place := flow/place.tcl flow/place_procs.tcl flow/spares.tcl
ste_partition_image := flow/image.tcl
ste_partition_cts := flow/cts.tcl flow/route_procs.tcl tools/router.tcl
ste_partition_grt := flow/global_route.tcl flow/route_procs.tcl tools/router.tcl
ste_partition_route := flow/detail_route.tcl flow/route_procs.tcl tools/router.tcl
ste_partition_finish := flow/finish.tcl flow/route_procs.tcl tools/router.tcl
ste_partition_eco := flow/eco.tcl flow/route_procs.tcl tools/router.tcl
ste_top_BLOCKS := ste_partition
ste_top_floorplan := flow/top_floorplan.tcl flow/pin_procs.tcl flow/pins/ste_top.lef flow/pins/ste_top.new flow/ste_top_layer_rc.tcl
ste_top_scan := flow/scan.tcl
ste_top_pdn := flow/top_pdn.tcl
ste_top_place := flow/top_place.tcl flow/place_procs.tcl flow/spares.tcl
ste_top_image := flow/image.tcl
ste_top_cts := flow/cts.tcl flow/route_procs.tcl tools/router.tcl
ste_top_grt := flow/global_route.tcl flow/route_procs.tcl tools/router.tcl
ste_top_route := flow/detail_route.tcl flow/route_procs.tcl tools/router.tcl
ste_top_finish := flow/finish.tcl flow/route_procs.tcl tools/router.tcl
ste_top_eco := flow/eco.tcl flow/route_procs.tcl tools/router.tcl

digest = $(firstword $(shell cat $(1) /dev/null | sha256sum))

# $(call keep_key,LEVEL,STAGE,KEY) writes the key file if the key changed
keep_key = $(shell mkdir -p $(BUILD)/$(1)/keys $(BUILD)/$(1)/logs; \
  test "`cat $(BUILD)/$(1)/keys/$(2) 2>/dev/null`" = "$(3)" || echo "$(3)" > $(BUILD)/$(1)/keys/$(2))

# A level counts as routed once the engineering change stage has run on its
# present final database, which then takes the place of the placed one
# for the views and the equivalence check.
#
# A stage is rebuilt when the content of its inputs changes, since the
# checkout is laid anew every session and file dates mean nothing. Each stage
# has a key made of the digests of its files and of the key before it, and
# its key file is rewritten only when the key differs.
define keys
$(1)_KEY_synth := $$(call digest,$$(RTL) $$(wildcard constraints/$(1)_*.sdc) flow/$(1).tcl tools/synth.tcl tools/tools.mk)-$$(call digest_text,$$(TOOL_VERSIONS))
$(1)_KEY_floorplan := $$(call digest_text,$$($(1)_KEY_synth) $$(foreach block,$$($(1)_BLOCKS),$$($$(block)_KEY_views)) \
  $$(call digest,flow/common.tcl $$($(1)_floorplan)))
$(1)_KEY_scan := $$(call digest_text,$$($(1)_KEY_floorplan) $$(call digest,$$($(1)_scan)))
$(1)_KEY_pdn := $$(call digest_text,$$($(1)_KEY_scan) $$(call digest,$$($(1)_pdn)))
$(1)_KEY_place := $$(call digest_text,$$($(1)_KEY_pdn) $$(call digest,$$($(1)_place)))
$(1)_KEY_cts := $$(call digest_text,$$($(1)_KEY_place) $$(call digest,$$($(1)_cts)))
$(1)_KEY_grt := $$(call digest_text,$$($(1)_KEY_cts) $$(call digest,$$($(1)_grt)))
$(1)_KEY_route := $$(call digest_text,$$($(1)_KEY_grt) $$(call digest,$$($(1)_route)))
$(1)_KEY_finish := $$(call digest_text,$$($(1)_KEY_route) $$(call digest,$$($(1)_finish)))
$(1)_KEY_eco := $$(call digest_text,$$($(1)_KEY_finish) $$(call digest,$$($(1)_eco)))
$(1)_KEY_gds := $$(call digest_text,$$($(1)_KEY_eco) $$(call digest,flow/gds.py))
$(1)_KEY_final_image := $$(call digest_text,$$($(1)_KEY_eco) $$(call digest,flow/final_image.tcl))
$(1)_ROUTED := $$(filter $$($(1)_KEY_eco),$$(shell cat $(BUILD)/$(1)/final.key 2>/dev/null))
$(1)_KEY_views := $$(if $$($(1)_ROUTED),$$(call digest_text,$$($(1)_KEY_eco) $$(call digest,flow/final_views.tcl flow/route_procs.tcl tools/router.tcl)),\
  $$(call digest_text,$$($(1)_KEY_place) $$(call digest,flow/views.tcl)))
$(1)_KEY_image := $$(call digest_text,$$($(1)_KEY_place) $$(call digest,$$($(1)_image)))
$(1)_KEY_check := $$(call digest_text,$$($(1)_KEY_place) $$(call digest,scripts/check_layout.tcl flow/place_procs.tcl))
endef

digest_text = $(firstword $(shell echo '$(1)' | sha256sum))

# Blocks come first, since a level's keys take in its blocks' views.
LEVELS := ste_partition ste_top
$(foreach level,$(LEVELS),$(eval $(call keys,$(level))))

# Only the stages asked for are keyed, so that make -n and other levels stay quiet.
key_file = $(BUILD)/$(1)/keys/$(2)$(call keep_key,$(1),$(2),$($(1)_KEY_$(2)))

# environment of a stage script
stage_env = RESULTS=$(BUILD)/$(1) SETTINGS=flow/$(1).tcl SDC=$($(1)_SDC) NUM_CORES=$(THREADS)

# $(call timed,LEVEL,STAGE,COMMAND) runs the command and notes its run time
timed = start=`date +%s`; $(3) || { echo "$(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }; \
  echo "$(2) `expr \`date +%s\` - $$start` s" >> $(BUILD)/$(1)/logs/times.txt

.PHONY: all ci-flow top-flow backend-flow clean-flow_scratch clean-flow_scratch_backend
all: place-ste_partition synth-ste_top

.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

# synthesis
synth-%: $(BUILD)/%/1_synth.v ;
$(BUILD)/%/1_synth.v: $$(call key_file,$$*,synth)
	@echo "synthesis of $*"
	@$(call timed,$*,synth,$(call synthesize,flow/$*.tcl,$(BUILD)/$*,$($*_SDC),$(RTL),$(BUILD)/$*/logs/synth.log))
	@cat $(BUILD)/$*/1_synth_cells.txt

# router stages
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
$(BUILD)/%/2_floorplan.odb: $$(call key_file,$$*,floorplan) | $(BUILD)/%/1_synth.v
	@echo "floorplan of $*"
	@$(call timed,$*,floorplan,$(call stage_env,$*) $(call route,$(firstword $($*_floorplan)),$(BUILD)/$*/logs/floorplan.log))
	@grep "^outline" $(BUILD)/$*/logs/floorplan.log

scan-%: $(BUILD)/%/3_scan.odb ;
$(BUILD)/%/3_scan.odb: $$(call key_file,$$*,scan) | $(BUILD)/%/2_floorplan.odb
	@echo "scan flops of $*"
	@$(call timed,$*,scan,$(call stage_env,$*) $(call route,$(firstword $($*_scan)),$(BUILD)/$*/logs/scan.log))

pdn-%: $(BUILD)/%/4_pdn.odb ;
$(BUILD)/%/4_pdn.odb: $$(call key_file,$$*,pdn) | $(BUILD)/%/3_scan.odb
	@echo "power grid of $*"
	@$(call timed,$*,pdn,$(call stage_env,$*) $(call route,$(firstword $($*_pdn)),$(BUILD)/$*/logs/pdn.log))

place-%: $(BUILD)/%/5_place.odb ;
$(BUILD)/%/5_place.odb: $$(call key_file,$$*,place) | $(BUILD)/%/4_pdn.odb
	@echo "global placement of $*"
	@$(call timed,$*,place,$(call stage_env,$*) $(call route,$(firstword $($*_place)),$(BUILD)/$*/logs/place.log))
	@grep "^buffered:\|^placed:" $(BUILD)/$*/logs/place.log

# clock tree, routing and finish
cts-%: $(BUILD)/%/6_cts.odb ;
$(BUILD)/%/6_cts.odb: $$(call key_file,$$*,cts) | $(BUILD)/%/5_place.odb
	@echo "clock tree of $*"
	@$(call timed,$*,cts,$(call stage_env,$*) $(call route,$(firstword $($*_cts)),$(BUILD)/$*/logs/cts.log))
	@grep "^cts:\|^clock spread\|^port tree" $(BUILD)/$*/logs/cts.log

grt-%: $(BUILD)/%/7_grt.odb ;
$(BUILD)/%/7_grt.odb: $$(call key_file,$$*,grt) | $(BUILD)/%/6_cts.odb
	@echo "global route of $*"
	@$(call timed,$*,grt,$(call stage_env,$*) $(call route,$(firstword $($*_grt)),$(BUILD)/$*/logs/grt.log))
	@grep "^grt:" $(BUILD)/$*/logs/grt.log

route-%: $(BUILD)/%/8_route.odb ;
$(BUILD)/%/8_route.odb: $$(call key_file,$$*,route) | $(BUILD)/%/7_grt.odb
	@echo "detailed route of $*"
	@$(call timed,$*,route,$(call stage_env,$*) $(call route,$(firstword $($*_route)),$(BUILD)/$*/logs/route.log))
	@grep "^route:" $(BUILD)/$*/logs/route.log

finish-%: $(BUILD)/%/final.odb ;
$(BUILD)/%/final.odb: $$(call key_file,$$*,finish) | $(BUILD)/%/8_route.odb
	@echo "fill and final files of $*"
	@$(call timed,$*,finish,$(call stage_env,$*) $(call route,$(firstword $($*_finish)),$(BUILD)/$*/logs/finish.log))
	@grep "^finish:" $(BUILD)/$*/logs/finish.log

# The change stage repairs only what the routed design still misses, and
# then writes the final files again. Its key file marks the level routed.
eco-%: $(BUILD)/%/final.key ;
$(BUILD)/%/final.key: $$(call key_file,$$*,eco) | $(BUILD)/%/final.odb
	@echo "engineering change of $*"
	@$(call timed,$*,eco,$(call stage_env,$*) $(call route,$(firstword $($*_eco)),$(BUILD)/$*/logs/eco.log))
	@grep "^eco" $(BUILD)/$*/logs/eco.log
	@echo $($*_KEY_eco) > $@

gds-%: $(BUILD)/%/final.gds ;
$(BUILD)/%/final.gds: $$(call key_file,$$*,gds) | $(BUILD)/%/final.key
	@echo "GDS of $*"
	@$(call timed,$*,gds,$(call stream,flow/gds.py,-rd def_file=$(BUILD)/$*/final.def -rd out=$@ -rd top=$* \
	  -rd layer_map=$(PLATFORM)/sg13g2.map -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef" \
	  -rd layouts="$(CELL_LAYOUTS) $(foreach block,$($*_BLOCKS),$(BUILD)/$(block)/final.gds)" \
	  -rd lef_dirs="$(PLATFORM)/lef $(SRAM_VIEWS)/lef $(foreach block,$($*_BLOCKS),$(BUILD)/$(block)/views)" \
	  -rd gds_dirs="$(SRAM_VIEWS)/gds",$(BUILD)/$*/logs/gds.log))
	@grep "^gds:" $(BUILD)/$*/logs/gds.log

final-image-%: $(BUILD)/%/final.png ;
$(BUILD)/%/final.png: $$(call key_file,$$*,final_image) | $(BUILD)/%/final.key
	@echo "picture of routed $*"
	@$(call timed,$*,final_image,$(call stage_env,$*) $(call draw,flow/final_image.tcl,$(BUILD)/$*/logs/final_image.log))

# pictures of each level's routed clock tree, its wires, buffers and gates
CLOCK_PICTURE_LEFS = $(wildcard $(SRAM_VIEWS)/lef/RM_*.lef $(PLATFORM)/lef/RM_*.lef) \
  $(foreach block,$(BLOCK_LEVELS),$(BUILD)/$(block)/views/$(block).lef)
.PHONY: clock-pictures
clock-pictures:
	@for level in $(LEVELS); do \
	  python3 scripts/clock_picture.py $(BUILD)/$$level/final.def --lef $(CLOCK_PICTURE_LEFS) \
	    --title "$$level" --out $(BUILD)/$$level/clock_tree.png || exit 1; done

# pictures of each routed level with the memory self-test's controller and
# its wrappers' BIST logic marked
.PHONY: mbist-pictures
mbist-pictures:
	@for level in $(LEVELS); do \
	  python3 scripts/unit_picture.py $(BUILD)/$$level/final.def --lef $(CLOCK_PICTURE_LEFS) --title "$$level" \
	    --mark 'controller=^u_mbist[._]' 'BIST clock gates=u_bist_gate' \
	    --out $(BUILD)/$$level/mbist.png || exit 1; done

# the worst clock-gating checks of each routed level, slow corner, 5% OCV
.PHONY: bist-paths bist-paths-rejects
bist-paths:
	@mkdir -p $(HIER_CHECKS)/bist_paths
	@for level in $(LEVELS); do for corner in slow fast; do \
	  LEVEL=$$level CORNER=$$corner BUILD=$(BUILD) $(IR_POWER_TIMER) scripts/bist_paths.tcl \
	    > $(HIER_CHECKS)/bist_paths/$${level}_$$corner.log 2>&1 || \
	    { echo "bist paths: $$level $$corner: FAIL, see $(HIER_CHECKS)/bist_paths/$${level}_$$corner.log"; exit 1; }; \
	  grep -q "^bist paths: $$level $$corner: [1-9][0-9]* BIST pins" $(HIER_CHECKS)/bist_paths/$${level}_$$corner.log || \
	    { echo "bist paths: $$level $$corner: FAIL: no BIST pin found"; exit 1; }; \
	  sed -n '/^bist paths: [a-z_]* /p; /Endpoint  *Delay/,/^$$/p' $(HIER_CHECKS)/bist_paths/$${level}_$$corner.log; done; done

# a bound on BIST_EN's arrival that the partition cannot meet; and one
# BIST_EN net 6 ns late, which arrives between one and two periods: a bound
# of two periods passes it, the check fails it
BIST_EN_BETWEEN := \([89]\|1[0-5]\)\.[0-9]* ns
bist-paths-rejects:
	@mkdir -p $(HIER_CHECKS)/rejects
	@$(call expect_rejected,$(HIER_CHECKS)/rejects/bist_enable_late,env LEVEL=ste_partition CORNER=slow BUILD=$(BUILD) \
	  BIST_EN_BOUND=0.5 $(IR_POWER_TIMER) scripts/bist_paths.tcl,^bist paths: ste_partition slow: FAIL: BIST_EN arrives)
	@LEVEL=ste_partition CORNER=slow BUILD=$(BUILD) BIST_EN_LATE=6.0 BIST_EN_BOUND=16.0 $(IR_POWER_TIMER) scripts/bist_paths.tcl \
	  > $(HIER_CHECKS)/rejects/bist_enable_two_periods.txt 2>&1 && \
	  grep "^bist paths: net delay of 6.0 ns\|^bist paths: ste_partition slow: PASS" $(HIER_CHECKS)/rejects/bist_enable_two_periods.txt && \
	  grep -q "^bist paths: ste_partition slow: PASS: latest BIST_EN arrival $(BIST_EN_BETWEEN), bound 16.000 ns" \
	    $(HIER_CHECKS)/rejects/bist_enable_two_periods.txt || \
	  { echo "bist paths: a BIST_EN net 6 ns late did not arrive between one and two periods"; exit 1; }
	@$(call expect_rejected,$(HIER_CHECKS)/rejects/bist_enable_one_period,env LEVEL=ste_partition CORNER=slow BUILD=$(BUILD) \
	  BIST_EN_LATE=6.0 $(IR_POWER_TIMER) scripts/bist_paths.tcl,^bist paths: ste_partition slow: FAIL: BIST_EN arrives at $(BIST_EN_BETWEEN))

.PHONY: gate-paths
gate-paths:
	@mkdir -p $(HIER_CHECKS)/gate_paths
	@for level in $(LEVELS); do \
	  LEVEL=$$level BUILD=$(BUILD) $(IR_POWER_TIMER) scripts/gate_paths.tcl > $(HIER_CHECKS)/gate_paths/$$level.log 2>&1 || \
	    { echo "gate paths: $$level: FAIL, see $(HIER_CHECKS)/gate_paths/$$level.log"; exit 1; }; \
	  grep -q "^gate paths: $$level: [1-9]" $(HIER_CHECKS)/gate_paths/$$level.log || \
	    { echo "gate paths: $$level: FAIL: no clock gate found"; exit 1; }; \
	  sed -n '/^gate paths/,/^$$/p; /Endpoint  *Delay/,/^$$/p' $(HIER_CHECKS)/gate_paths/$$level.log; done

# Views follow once a block is routed, so they are made by a second make.
# The top is placed in no other level and needs none.
BLOCK_LEVELS := $(sort $(foreach level,$(LEVELS),$($(level)_BLOCKS)))
backend-%: gds-% final-image-%
	@$(if $(filter $*,$(BLOCK_LEVELS)),$(MAKE) --no-print-directory views-$*,true)

backend-flow: backend-ste_partition

clean-flow_scratch_backend:
	rm -rf $(BUILD)/flow_scratch_backend

# abstract and timing views of a placed or routed block, each corner in a
# session of its own
views_script = $(if $($(1)_ROUTED),flow/final_views.tcl,flow/views.tcl)
views_from = $(if $($(1)_ROUTED),$(BUILD)/$(1)/final.key,$(BUILD)/$(1)/5_place.odb)
views-%: $(BUILD)/%/views/views.txt ;
$(BUILD)/%/views/views.txt: $$(call key_file,$$*,views) | $$(call views_from,$$*)
	@echo "abstract and timing views of $*, from $(notdir $(call views_script,$*))"
	@$(call timed,$*,views,for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(call stage_env,$*) $(call route,$(call views_script,$*),$(BUILD)/$*/logs/views_$$corner.log) || exit 1; done)
	@grep -h "^views:" $(BUILD)/$*/logs/views_slow.log $(BUILD)/$*/logs/views_typ.log $(BUILD)/$*/logs/views_fast.log | tee $@

$(BUILD)/ste_top/2_floorplan.odb: | $(foreach block,$(ste_top_BLOCKS),$(BUILD)/$(block)/views/views.txt)

# picture and checks of the placed design
image-%: $(BUILD)/%/5_place.png ;
$(BUILD)/%/5_place.png: $$(call key_file,$$*,image) | $(BUILD)/%/5_place.odb
	@echo "picture of $*"
	@$(call timed,$*,image,$(call stage_env,$*) $(call draw,$(firstword $($*_image)),$(BUILD)/$*/logs/image.log))

check-%: $(BUILD)/%/5_place.checked ;
$(BUILD)/%/5_place.checked: $$(call key_file,$$*,check) | $(BUILD)/%/5_place.odb
	@echo "floorplan and scan targets of $*"
	@$(call timed,$*,check,$(call stage_env,$*) DEF=$(BUILD)/$*/5_place.def \
	  $(call inspect,scripts/check_layout.tcl,$(BUILD)/$*/logs/check.log))
	@grep "^check" $(BUILD)/$*/logs/check.log
	@touch $@

# equivalence of the last stage's netlist with the RTL
last_netlist = $(lastword $(wildcard $(BUILD)/$(1)/1_synth.v $(foreach stage,2_floorplan 3_scan 4_pdn 5_place,$(BUILD)/$(1)/$(stage).v)) \
  $(if $($(1)_ROUTED),$(BUILD)/$(1)/final.v))
equiv_key = $(call keep_key,$(1),equiv,$(call digest,$(call last_netlist,$(1)) $(RTL) tools/equiv.sh tools/tools.mk))
equiv-%: $(BUILD)/%/equiv.passed ;
$(BUILD)/%/equiv.passed: $$(call equiv_key,$$*) $(BUILD)/%/keys/equiv
	@echo "equivalence of $(notdir $(call last_netlist,$*)) with the RTL of $*"
	@$(call timed,$*,equiv,$(call prove,$*,$(call last_netlist,$*),$(RTL),$(BUILD)/$*/logs/equiv.log))
	@tail -3 $(BUILD)/$*/logs/equiv.log
	@touch $@

ci-flow: place-ste_partition image-ste_partition check-ste_partition
	@$(MAKE) --no-print-directory equiv-ste_partition

top-flow: place-ste_top image-ste_top check-ste_top

clean-flow_scratch:
	rm -rf $(BUILD)/flow_scratch

# sign-off and the landing check
SIGNOFF := signoff
SIGNOFF_CORES := 8
CI := $(BUILD)/ci

# The partition's RTL is mutated and covered inside the top, whose bench is
# the partition's too, so the partition runs only its own design and bench.
.PHONY: ci ci-function ci-early
ci-function:
	$(SIGNOFF) run signoff/ste_partition_125.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI)/ste_partition_125
	$(SIGNOFF) run signoff/ste_top_125.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI)/ste_top_125
	$(MAKE) --no-print-directory bench-wrap
	$(MAKE) --no-print-directory bench-mbist

ci-early: ci-flow views-ste_partition synth-ste_top
	$(SIGNOFF) run signoff/ste_partition_125.toml --early $(BUILD)/ste_partition/5_place.def -j $(SIGNOFF_CORES) --out $(CI)/ste_partition_125.early
	$(SIGNOFF) run signoff/ste_top_125.toml --early $(BUILD)/ste_top/1_synth.v -j $(SIGNOFF_CORES) --out $(CI)/ste_top_125.early

ci: ci-function ci-early atpg-test

# scan shift through every chain, and four-state runs from X after the resets
OWN_CHECKS := $(BUILD)/own_checks
SIMULATE := tools/simulate.sh
CHECK_PARTITION_NETLIST ?= $(BUILD)/ste_partition/5_place.v
CHECK_TOP_NETLIST ?= $(BUILD)/ste_top/5_place.v
FOUR_STATE_CYCLES := 5000

.PHONY: scan-shift four-state scan-shift-rejects four-state-rejects
scan-shift: place-ste_partition place-ste_top
	python3 scripts/scan_shift.py ste_partition --netlist $(CHECK_PARTITION_NETLIST) \
	  --simulator $(SIMULATE) --out $(OWN_CHECKS)/scan_shift
	python3 scripts/scan_shift.py ste_top --netlist $(CHECK_TOP_NETLIST) --block-netlist $(CHECK_PARTITION_NETLIST) \
	  --simulator $(SIMULATE) --out $(OWN_CHECKS)/scan_shift

four-state: synth-ste_partition synth-ste_top place-ste_partition place-ste_top
	python3 scripts/four_state.py --simulator $(SIMULATE) --cycles $(FOUR_STATE_CYCLES) --out $(OWN_CHECKS)/four_state \
	  "rtl=$(RTL)" "1_synth=$(BUILD)/ste_partition/1_synth.v $(BUILD)/ste_top/1_synth.v" \
	  "$(basename $(notdir $(CHECK_TOP_NETLIST)))=$(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)"

# Each check must reject its bad input, with the reason expected of it.
expect_rejected = $(2) > $(1).txt; status=$$?; cat $(1).txt; \
  test $$status = 1 && grep -q "$(3)" $(1).txt || { echo "not rejected as expected: $(3)"; exit 1; }

scan-shift-rejects: place-ste_partition
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_rejected,$(OWN_CHECKS)/scan_cut,python3 scripts/scan_shift.py ste_partition --cut 2:500 \
	  --simulator $(SIMULATE) --out $(OWN_CHECKS)/scan_cut,^scan: chain 2: reaches an open pin)
	@$(call expect_rejected,$(OWN_CHECKS)/scan_bypass,python3 scripts/scan_shift.py ste_partition --bypass 1:700 \
	  --simulator $(SIMULATE) --out $(OWN_CHECKS)/scan_bypass,^scan: 1 scan flops of .* on no chain)

four-state-rejects:
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_rejected,$(OWN_CHECKS)/four_state_fifo,python3 scripts/four_state.py --simulator $(SIMULATE) \
	  --case tests/cases/fifo_count_without_reset.txt --out $(OWN_CHECKS)/four_state_fifo "rtl=$(RTL)",m_axis_tvalid is X)
	@$(call expect_rejected,$(OWN_CHECKS)/four_state_arbiter,python3 scripts/four_state.py --simulator $(SIMULATE) \
	  --case tests/cases/arbiter_pointer_without_reset.txt --out $(OWN_CHECKS)/four_state_arbiter "rtl=$(RTL)",gave no status record)
	@$(call expect_rejected,$(OWN_CHECKS)/four_state_mbist_done,python3 scripts/four_state.py --simulator $(SIMULATE) \
	  --case tests/cases/mbist_done_without_reset.txt --out $(OWN_CHECKS)/four_state_mbist_done "rtl=$(RTL)",mbist_done is X)

# Sequential equivalence of the argued mutant survivors with their own units,
# from reset, with a time bound a mutant. The table goes to table.txt.
MUTANT_EQUIVALENCE := $(BUILD)/mutant_equivalence
MUTANT_SECONDS := 300

.PHONY: mutant-equivalence mutant-equivalence-rejects
mutant-equivalence:
	python3 scripts/mutant_equivalence.py tests/cases/mutant_survivors.txt --time $(MUTANT_SECONDS) \
	  --jobs $(THREADS) --out $(MUTANT_EQUIVALENCE)/survivors

mutant-equivalence-rejects:
	@mkdir -p $(MUTANT_EQUIVALENCE)
	@$(call expect_rejected,$(MUTANT_EQUIVALENCE)/caught,python3 scripts/mutant_equivalence.py \
	  tests/cases/mutant_caught.txt --time 60 --jobs 1 --out $(MUTANT_EQUIVALENCE)/caught,^mutant equivalence: 1 differ at the unit's ports)

# Both levels' abstracts against release 1.x's, whose pins every later
# grade keeps. The top's abstract is written only by its hand-off, so one
# older than the routed top is refused.
PIN_REFERENCES := flow/pins
TOP_ABSTRACT = $(HANDOFF)/ste_top/ste_top.lef
# The estimates' wire resistance and capacitance, fitted to the extraction
# of a level's routed layout (make layer-rc-LEVEL LAYER_RC_SOURCE="...",
# then commit flow/LEVEL_layer_rc.tcl).
LAYER_RC_SOURCE ?= the routed level in $(BUILD)
layer-rc-%:
	python3 scripts/layer_rc.py --source "$(LAYER_RC_SOURCE)" $(BUILD)/$*/8_route.def $(BUILD)/$*/8_route.spef \
	  > flow/$*_layer_rc.tcl

.PHONY: check-pins check-pins-rejects
check-pins:
	@status=0; \
	python3 scripts/check_pins.py $(BUILD)/ste_partition/views/ste_partition.lef $(PIN_REFERENCES)/ste_partition.lef || status=1; \
	if [ $(BUILD)/ste_top/final.odb -nt $(TOP_ABSTRACT) ]; then \
	  echo "pins: ste_top: FAIL: $(TOP_ABSTRACT) is missing or older than the routed top, make handoff-ste_top first"; status=1; \
	else \
	  python3 scripts/check_pins.py $(TOP_ABSTRACT) $(PIN_REFERENCES)/ste_top.lef || status=1; \
	fi; \
	exit $$status

# core_clk of a copy of the partition's reference, one track east, against
# that reference alone; then release 1.x's abstract itself, which lacks the
# pins added since.
check-pins-rejects:
	@mkdir -p $(OWN_CHECKS)/pins_reference
	@cp $(PIN_REFERENCES)/ste_partition.lef $(OWN_CHECKS)/pins_reference/
	@awk '/^  PIN core_clk$$/ { inside = 1 } inside && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0 } \
	  /^  END core_clk$$/ { inside = 0 } { print }' $(PIN_REFERENCES)/ste_partition.lef > $(OWN_CHECKS)/pins_moved.lef
	@$(call expect_rejected,$(OWN_CHECKS)/pins_moved,python3 scripts/check_pins.py $(OWN_CHECKS)/pins_moved.lef \
	  $(OWN_CHECKS)/pins_reference/ste_partition.lef,^pins: ste_partition: FAIL: 1 pin differs (core_clk)$$)
	@$(call expect_rejected,$(OWN_CHECKS)/pins_unadded,python3 scripts/check_pins.py $(PIN_REFERENCES)/ste_partition.lef \
	  $(PIN_REFERENCES)/ste_partition.lef,^pins: ste_partition: FAIL: 3 pins differ (mbist_done, mbist_fail, mbist_start)$$)

# Spare cells of each level, listed with their places from its final DEF.
# The list fails on a spare that is not fixed or whose output is connected.
SPARE_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SPARE_REJECTS := $(BUILD)/spare_rejects
spare_list = python3 scripts/spare_cells.py $(1) --lef $(SPARE_LEF) --out $(2)

.PHONY: spare-list spare-list-rejects $(addprefix spare-list-,$(LEVELS))
spare-list: $(addprefix spare-list-,$(LEVELS))

$(addprefix spare-list-,$(LEVELS)): spare-list-%:
	@$(call spare_list,$(BUILD)/$*/final.def,$(BUILD)/$*/spare_cells.csv)

# A spare left to the legalizer, and one whose output drives its tie net
SPARE_UNFIXED := ^spare cells: FAIL: spare_control_0_0 is PLACED
SPARE_DRIVING := ^spare cells: FAIL: spare_control_0_0 drives Y on tie_spare_control_0_0_L_LO
spare-list-rejects:
	@mkdir -p $(SPARE_REJECTS)
	@sed 's/^\( *- spare_control_0_0 [a-z0-9_]* + \)FIXED /\1PLACED /' $(BUILD)/ste_partition/final.def > $(SPARE_REJECTS)/unfixed.def
	@$(call expect_rejected,$(SPARE_REJECTS)/unfixed,$(call spare_list,$(SPARE_REJECTS)/unfixed.def,$(SPARE_REJECTS)/unfixed.csv),$(SPARE_UNFIXED))
	@sed 's/^\( *- tie_spare_control_0_0_L_LO ( tie_spare_control_0_0 L_LO )\)/\1 ( spare_control_0_0 Y )/' \
	  $(BUILD)/ste_partition/final.def > $(SPARE_REJECTS)/driving.def
	@$(call expect_rejected,$(SPARE_REJECTS)/driving,$(call spare_list,$(SPARE_REJECTS)/driving.def,$(SPARE_REJECTS)/driving.csv),$(SPARE_DRIVING))

# The frame number's wrap at 65,536 frames. The run takes over a million cycles, more than the sign-off's
# bench budget has room for, so it is one of our own checks. Each bench is
# built from its design file's lists, with the bench's SRAM models that the
# sign-off also uses and a model of the clock gate cell.
BENCH_WRAP := $(BUILD)/bench_wrap
BENCH_CELLS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
design_list = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1))
BENCH_SRAMS := tb/ste_sram_fault_pkg.sv tb/ste_sram_models.sv

# $(call bench_wrap_run,NAME,RTL FILES,BENCH FILES) builds the bench in its own
# folder and runs test=wrap. It exits 1 unless the bench's last line is
# BENCH PASS and nothing failed before it.
bench_wrap_run = ( folder=$(BENCH_WRAP)/$(1); mkdir -p $$folder && \
  python3 scripts/liberty_models.py $(BENCH_CELLS) $$folder/cells.sv --cells $(2) > /dev/null && \
  printf '%s\n' $$folder/cells.sv $(BENCH_SRAMS) $(2) $(3) > $$folder/files.f || exit 1; \
  echo "bench wrap: $(1): building the bench"; \
  $(call build_bench,ste_tb,$$folder/files.f,$$folder/obj,$$folder/build.log) || \
    { echo "bench wrap: $(1): FAIL: the bench was not built, see $$folder/build.log"; exit 1; }; \
  start=`date +%s.%N`; $$folder/obj/bench $(BENCH_RUN_OPTIONS) +test=wrap > $$folder/wrap.log 2>&1; status=$$?; \
  wall=`awk -v start=$$start -v end=\`date +%s.%N\` 'BEGIN { printf "%.1f", end - start }'`; \
  last=`grep -v '$(BENCH_REPORT)' $$folder/wrap.log | tail -1`; \
  cycles=`sed -n 's/^info: test wrap seed [0-9]*: \([0-9]*\) cycles.*/\1/p' $$folder/wrap.log`; \
  grep "^info: status record" $$folder/wrap.log; \
  echo "bench wrap: $(1): $${cycles:-no} cycles, wall time $$wall s"; \
  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL\|$(BENCH_ERROR)' $$folder/wrap.log; then \
    echo "bench wrap: $(1): PASS"; \
  else \
    grep -m 5 "^MISMATCH" $$folder/wrap.log; echo "bench wrap: $(1): FAIL, see $$folder/wrap.log"; exit 1; \
  fi )

.PHONY: bench-wrap bench-wrap-rejects
bench-wrap:
	@$(call bench_wrap_run,ste_top,$(call design_list,designs/ste_top.json,design["files"]),\
	  $(call design_list,designs/ste_top.json,design["bench"]["files"]))

# A frame counter that stops at 65,535 instead of wrapping, in a copy of the RTL
WRAP_REJECTS := $(BENCH_WRAP)/rejects
WRAP_STOPPED := ^MISMATCH .*: frame 65536: status 4000ffff00000000 .frame 65535. dropped 0. records 0.. expected 4000000000000000 .frame 0.
bench-wrap-rejects:
	@rm -rf $(WRAP_REJECTS) && mkdir -p $(WRAP_REJECTS) && cp -r rtl $(WRAP_REJECTS)/
	@sed -i "s/frame_number_q <= frame_number_q + 16'd1;/frame_number_q <= frame_number_q + 16'(frame_number_q != 16'hFFFF);/" \
	  $(WRAP_REJECTS)/rtl/ste_config.sv
	@! cmp -s rtl/ste_config.sv $(WRAP_REJECTS)/rtl/ste_config.sv || { echo "bench wrap: the frame counter was not changed"; exit 1; }
	@$(call expect_rejected,$(WRAP_REJECTS)/frame_stops,$(call bench_wrap_run,rejects/frame_stops,\
	  $(patsubst rtl/%,$(WRAP_REJECTS)/rtl/%,$(call design_list,designs/ste_top.json,design["files"])),\
	  $(call design_list,designs/ste_top.json,design["bench"]["files"])),$(WRAP_STOPPED))

# The self-test's macro and fault checks. Bench modules bound into the SRAM models
# watch every BIST operation, and one bound into each controller reads the result
# registers, whose first failures are then checked against the bench's reference. The
# models inject the faults in the sign-off's runs too, but the sign-off's bench may not
# reach inside the design, so these runs are our own checks.
BENCH_MBIST := $(BUILD)/bench_mbist
MBIST_SITES := tb/ste_mbist_sites.sv

# $(call bench_mbist_run,NAME,DESIGN FILE,RTL FILES[,STARTS]) builds the design's bench
# with the bench modules and runs test=mbist and test=mbist_faults, once from each start
# (random1 to random3, ones; none given: the bench's own). It exits 1 unless each run's
# last line is BENCH PASS and nothing failed before it.
bench_mbist_run = ( folder=$(BENCH_MBIST)/$(1); mkdir -p $$folder && \
  python3 scripts/liberty_models.py $(BENCH_CELLS) $$folder/cells.sv --cells $(3) > /dev/null && \
  printf '%s\n' $$folder/cells.sv $(BENCH_SRAMS) $(3) $(call design_list,$(2),design["bench"]["files"]) \
    $(MBIST_SITES) > $$folder/files.f || exit 1; \
  echo "bench mbist: $(1): building the bench"; \
  $(call build_bench,$(call design_list,$(2),[design["bench"]["top"]]),$$folder/files.f,$$folder/obj,$$folder/build.log) || \
    { echo "bench mbist: $(1): FAIL: the bench was not built, see $$folder/build.log"; exit 1; }; \
  result=0; \
  for begin in $(or $(4),own); do \
  case $$begin in \
    own) options="$(BENCH_RUN_OPTIONS)";; \
    random*) options="+verilator+seed+`expr $$begin : 'random\(.*\)'` +verilator+rand+reset+2";; \
    ones) options="+verilator+seed+1 +verilator+rand+reset+1";; \
  esac; \
  for run in mbist mbist_faults; do \
    log=$$folder/$$run.$$begin.log; \
    start=`date +%s.%N`; $$folder/obj/bench $$options +test=$$run > $$log 2>&1; status=$$?; \
    wall=`awk -v start=$$start -v end=\`date +%s.%N\` 'BEGIN { printf "%.1f", end - start }'`; \
    last=`grep -v '$(BENCH_REPORT)' $$log | tail -1`; \
    grep "^info: BIST pins\|^info: .*mbist_done after\|^FIGURE" $$log | sort | uniq -c; \
    if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL\|$(BENCH_ERROR)' $$log; then \
      echo "bench mbist: $(1): test=$$run, start $$begin: PASS, wall time $$wall s"; \
    else \
      grep -m 8 -i "^mismatch" $$log; \
      echo "bench mbist: $(1): test=$$run, start $$begin: FAIL, see $$log"; result=1; \
    fi; \
  done; done; exit $$result )

.PHONY: bench-mbist bench-mbist-rejects
bench-mbist:
	@status=0; \
	$(call bench_mbist_run,ste_partition,designs/ste_partition.json,\
	  $(call design_list,designs/ste_partition.json,design["files"])) || status=1; \
	$(call bench_mbist_run,ste_top,designs/ste_top.json,\
	  $(call design_list,designs/ste_top.json,design["files"])) || status=1; \
	exit $$status

# Both runs on the final netlists from the sign-off's four starts. The result registers
# have no name in a netlist, so there a level is judged by its ports and its macros' pins.
MBIST_STARTS := random1 random2 random3 ones
.PHONY: bench-mbist-gates
bench-mbist-gates:
	@status=0; \
	$(call bench_mbist_run,gates/ste_partition,designs/ste_partition.json,rtl/ste_pkg.sv $(BUILD)/ste_partition/final.v,$(MBIST_STARTS)) || status=1; \
	$(call bench_mbist_run,gates/ste_top,designs/ste_top.json,rtl/ste_pkg.sv $(BUILD)/ste_partition/final.v $(BUILD)/ste_top/final.v,$(MBIST_STARTS)) || status=1; \
	exit $$status

# A self-test with faults in some memories of every partition, then the specification's
# unload on the final netlists: each record bit is read at scan_out after the shift that
# the hand-off's list of result-register places gives it. The partition alone shifts out
# through its own chains, which are those of u_partition_0 in that list.
MBIST_UNLOAD := $(BUILD)/mbist_unload
MBIST_PLACES := handoff/ste_top/ste_top_mbist_results.csv
mbist_unload = python3 scripts/mbist_unload.py $(1) --cells $(BENCH_CELLS) --build "$(CHECK_BENCH_COMPILER) $(BENCH_OPTIONS)" \
  --start "own=$(BENCH_RUN_OPTIONS)" --start "random1=+verilator+seed+1 +verilator+rand+reset+2"
unload_partition = ste_partition --netlist $(BUILD)/ste_partition/final.v
unload_top = ste_top --netlist $(BUILD)/ste_top/final.v --block-netlist $(BUILD)/ste_partition/final.v

.PHONY: mbist-unload mbist-unload-rejects
mbist-unload:
	@status=0; \
	$(call mbist_unload,$(unload_partition) --places $(MBIST_PLACES) --out $(MBIST_UNLOAD)/ste_partition) || status=1; \
	$(call mbist_unload,$(unload_top) --places $(MBIST_PLACES) --out $(MBIST_UNLOAD)/ste_top) || status=1; \
	exit $$status

# the search tile's fail flag one place nearer scan_out in a copy of the list
UNLOAD_REJECTS := $(MBIST_UNLOAD)/rejects
UNLOAD_MOVED := ^mbist unload: ste_partition: FAIL: start own: site 1 (partition 0 search tile): fail bit 0 .* reads 0, 1 due
mbist-unload-rejects:
	@mkdir -p $(UNLOAD_REJECTS)
	@awk -F, -v OFS=, '$$5 ~ /^u_partition_0\/u_mbist\.fail_q\[1\]/ { $$2 += 1; $$4 -= 1 } { print }' \
	  $(MBIST_PLACES) > $(UNLOAD_REJECTS)/places_moved.csv
	@! cmp -s $(MBIST_PLACES) $(UNLOAD_REJECTS)/places_moved.csv || { echo "mbist unload: no place was moved"; exit 1; }
	@$(call expect_rejected,$(UNLOAD_REJECTS)/place_moved,$(call mbist_unload,$(unload_partition) \
	  --places $(UNLOAD_REJECTS)/places_moved.csv --out $(UNLOAD_REJECTS)/ste_partition),$(UNLOAD_MOVED))

# Every run of the sign-off's benches but the fault runs, at the RTL and on the final
# netlists, once on the bench's own SRAM models and once on the kit's. The kit's have no
# fault hooks, so the fault runs stay on the bench's. Both must pass with the same lines.
SRAM_DRIFT := $(BUILD)/sram_model_drift
sram_drift = python3 scripts/sram_model_drift.py --build "$(CHECK_BENCH_COMPILER) $(BENCH_OPTIONS)" --cells $(BENCH_CELLS) \
  --rtl-start "$(BENCH_RUN_OPTIONS)" --gate-start "+verilator+seed+1 +verilator+rand+reset+2" --jobs $(THREADS) $(1)

.PHONY: sram-model-drift sram-model-drift-rejects
sram-model-drift:
	@$(call sram_drift,--partition-netlist $(BUILD)/ste_partition/final.v --top-netlist $(BUILD)/ste_top/final.v --out $(SRAM_DRIFT))

# bench models that invert bit 0 of every BIST write, against the kit's at the partition's RTL
SRAM_DRIFT_REJECTS := $(SRAM_DRIFT)/rejects
SRAM_DRIFTED := ^sram model drift: FAIL: ste_partition rtl test=mbist: the output differs between the models
sram-model-drift-rejects:
	@mkdir -p $(SRAM_DRIFT_REJECTS)
	@sed 's/assign port_din = bist_en ? bist_din : din;/assign port_din = bist_en ? {bist_din[WIDTH-1:1], ~bist_din[0]} : din;/' \
	  tb/ste_sram_models.sv > $(SRAM_DRIFT_REJECTS)/ste_sram_models.sv
	@! cmp -s tb/ste_sram_models.sv $(SRAM_DRIFT_REJECTS)/ste_sram_models.sv || { echo "sram model drift: the models were not changed"; exit 1; }
	@$(call expect_rejected,$(SRAM_DRIFT_REJECTS)/bist_data,$(call sram_drift,--levels ste_partition --kinds rtl \
	  --bench-models tb/ste_sram_fault_pkg.sv $(SRAM_DRIFT_REJECTS)/ste_sram_models.sv --out $(SRAM_DRIFT_REJECTS)/run),$(SRAM_DRIFTED))

# A controller that ignores the mismatches of its memory 1 (the search tile of every
# partition and track store B), in a copy of the RTL. Every fault of the search tile, of
# each kind, must then fail the partition's fault run.
MBIST_REJECTS := $(BENCH_MBIST)/rejects
MBIST_IGNORED := search_tile.* with .*: fail 0 address 0 pass 0 M0, address
bench-mbist-rejects:
	@rm -rf $(MBIST_REJECTS) && mkdir -p $(MBIST_REJECTS) && cp -r rtl $(MBIST_REJECTS)/
	@sed -i 's/bist_mismatch\[m\] & ~fail_q\[m\]/bist_mismatch[m] \& ~fail_q[m] \& (m != 1)/' \
	  $(MBIST_REJECTS)/rtl/ste_mbist.sv
	@! cmp -s rtl/ste_mbist.sv $(MBIST_REJECTS)/rtl/ste_mbist.sv || { echo "bench mbist: the controller was not changed"; exit 1; }
	@$(call expect_rejected,$(MBIST_REJECTS)/search_ignored,$(call bench_mbist_run,rejects/ste_partition,designs/ste_partition.json,\
	  $(patsubst rtl/%,$(MBIST_REJECTS)/rtl/%,$(call design_list,designs/ste_partition.json,design["files"]))),$(MBIST_IGNORED))

# Release 4.0's mutant survivor "Top s3 110" in a copy of the RTL: the gate of track
# store B's record takes its first-mismatch term inverted, so that record is never
# written. mbist_fail still rises from the other memories' flags, and only the records
# that the top's fault run reads show it.
MBIST_SURVIVOR := $(BENCH_MBIST)/survivor
MBIST_UNWRITTEN := u_store_b.* with .*: fail 0 address 0 pass 0 M0, address
.PHONY: bench-mbist-survivor
bench-mbist-survivor:
	@rm -rf $(MBIST_SURVIVOR) && mkdir -p $(MBIST_SURVIVOR) && cp -r rtl $(MBIST_SURVIVOR)/
	@sed -i 's/\.enable(start | (bist_mismatch\[m\] & ~fail_q\[m\])),/.enable(start | (bist_mismatch[m] \& ~(fail_q[m] ^ (MEMORIES == 2 \&\& m == 1)))),/' \
	  $(MBIST_SURVIVOR)/rtl/ste_mbist.sv
	@! cmp -s rtl/ste_mbist.sv $(MBIST_SURVIVOR)/rtl/ste_mbist.sv || { echo "bench mbist: the controller was not changed"; exit 1; }
	@$(call expect_rejected,$(MBIST_SURVIVOR)/store_b_unwritten,$(call bench_mbist_run,survivor/ste_top,designs/ste_top.json,\
	  $(patsubst rtl/%,$(MBIST_SURVIVOR)/rtl/%,$(call design_list,designs/ste_top.json,design["files"]))),$(MBIST_UNWRITTEN))

# checks across the hierarchy: flat timing, the summed IR drop, and the
# virus run's power against the workload's
include tools/checks.mk
HIER_CHECKS := $(BUILD)/hier_checks
IR_TOP_RUN ?= $(BUILD)/signoff/ste_top_125
IR_PARTITION_RUN ?= $(BUILD)/signoff/ste_partition_125

# Until the top is routed, a stage of its own with parasitics estimated from
# the placement. Before the clock tree the clocks are taken as ideal.
HIER_TOP_STAGE ?= 6_cts
ESTIMATED_TOP := --top-netlist $(BUILD)/ste_top/$(HIER_TOP_STAGE).v --top-def $(BUILD)/ste_top/$(HIER_TOP_STAGE).def \
  $(if $(filter 5_place,$(HIER_TOP_STAGE)),--ideal-clocks)
ESTIMATED_TOP_POWER := --top-netlist $(BUILD)/ste_top/$(HIER_TOP_STAGE).v \
  --top-spef $(HIER_CHECKS)/flat_timing_$(HIER_TOP_STAGE)/ste_top_estimated.spef

.PHONY: flat-timing ir-hierarchy virus-power flat-timing-estimated virus-power-estimated hierarchy-rejects
flat-timing:
	python3 scripts/flat_timing.py --timer "$(CHECK_TIMER)" --out $(HIER_CHECKS)/flat_timing

ir-hierarchy:
	python3 scripts/ir_hierarchy.py --top-run $(IR_TOP_RUN) --partition-run $(IR_PARTITION_RUN)

# Flat solve of both levels' grids from the taps. The gate-level virus run
# of the virus power check gives both the total and its spread over the cells.
IR_VIRUS_POWER ?= $(HIER_CHECKS)/virus_power/virus_power.json
IR_ACTIVITY ?= $(HIER_CHECKS)/virus_power/virus.activity
IR_FLAT := --timer "$(IR_POWER_TIMER)" --solver "$(IR_SOLVER)" --threads $(THREADS) \
  --virus-power-report $(IR_VIRUS_POWER) --activity $(IR_ACTIVITY) --top-run $(IR_TOP_RUN) \
  --partition-run $(IR_PARTITION_RUN) --top $(BUILD)/ste_top --partition $(BUILD)/ste_partition
.PHONY: ir-flat
ir-flat:
	test -f $(IR_VIRUS_POWER) && test -f $(IR_ACTIVITY) || $(MAKE) --no-print-directory virus-power; \
	python3 scripts/ir_flat.py $(IR_FLAT) --out $(HIER_CHECKS)/ir_flat

# Power runs in OpenSTA, as the sign-off's does. The router's own power
# engine gives the registers about two thirds of OpenSTA's internal power on
# the same activity (run record "Virus power").
POWER_TIMER := $(IR_POWER_TIMER)

virus-power:
	python3 scripts/virus_power.py --compiler "$(CHECK_BENCH_COMPILER)" --timer "$(POWER_TIMER)" --out $(HIER_CHECKS)/virus_power

# The workload's power by unit and class, its clock trees, each register
# group's load duty against its clock and each SRAM's enable duty, from the
# virus power check's workload run. power-baseline measures release 2.0's
# routed levels the same way, built from its commit unless POWER_BASELINE
# names a build of them.
POWER_RUN := $(HIER_CHECKS)/virus_power
POWER_BASELINE_COMMIT := 9859859
POWER_BASELINE ?= $(BUILD)/release_2.0
POWER_BASELINE_RUN := $(HIER_CHECKS)/virus_power_release_2.0
breakdown = python3 scripts/power_breakdown.py --timer "$(POWER_TIMER)" --activity $(2)/workload.activity \
  --bench-log $(2)/workload.log --top-netlist $(1)/ste_top/final.v --partition-netlist $(1)/ste_partition/final.v \
  --top-spef $(1)/ste_top/final.spef --partition-spef $(1)/ste_partition/final.spef --name "$(3)" --out $(4)

# Release 3.0's target: 10% below release 2.0's 184.85 mW
POWER_TARGET_MW := 140.8
.PHONY: power-breakdown power-baseline release-2.0-layout power-target power-target-rejects
power-target:
	python3 scripts/power_target.py --summary $(POWER_RUN)/virus_power.json --max-mw $(POWER_TARGET_MW)

# release 2.0's own figure against the target
power-target-rejects:
	@mkdir -p $(HIER_CHECKS)/rejects
	@$(call expect_rejected,$(HIER_CHECKS)/rejects/power_above,python3 scripts/power_target.py \
	  --summary $(POWER_BASELINE_RUN)/virus_power.json --max-mw $(POWER_TARGET_MW),^power target: FAIL: workload draws 184.85 mW)

power-breakdown:
	test -f $(POWER_RUN)/virus_power.json || $(MAKE) --no-print-directory virus-power
	$(call breakdown,$(BUILD),$(POWER_RUN),this build,$(HIER_CHECKS)/power_breakdown)

power-baseline:
	test -f $(POWER_BASELINE)/ste_top/final.spef || $(MAKE) --no-print-directory release-2.0-layout
	python3 scripts/virus_power.py --compiler "$(CHECK_BENCH_COMPILER)" --timer "$(POWER_TIMER)" \
	  --top-netlist $(POWER_BASELINE)/ste_top/final.v --partition-netlist $(POWER_BASELINE)/ste_partition/final.v \
	  --top-spef $(POWER_BASELINE)/ste_top/final.spef --partition-spef $(POWER_BASELINE)/ste_partition/final.spef \
	  --out $(POWER_BASELINE_RUN)
	$(call breakdown,$(POWER_BASELINE),$(POWER_BASELINE_RUN),release 2.0,$(HIER_CHECKS)/power_breakdown_release_2.0)

# Release 2.0's constraints and bench equal this checkout's, so only its
# RTL and flow are taken from its commit.
release-2.0-layout:
	rm -rf $(POWER_BASELINE) && mkdir -p $(POWER_BASELINE)/src
	git archive $(POWER_BASELINE_COMMIT) | tar -x -C $(POWER_BASELINE)/src
	$(MAKE) -C $(POWER_BASELINE)/src --no-print-directory BUILD=$(abspath $(POWER_BASELINE)) backend-ste_partition
	$(MAKE) -C $(POWER_BASELINE)/src --no-print-directory BUILD=$(abspath $(POWER_BASELINE)) backend-ste_top

# activity of the virus run on the final netlists, for the hand-off
.PHONY: virus-activity virus-figures virus-figures-rejects
virus-activity:
	python3 scripts/virus_activity.py --compiler "$(CHECK_BENCH_COMPILER)" --timer "$(POWER_TIMER)" \
	  --out $(HIER_CHECKS)/virus_activity

# SRAM access, I/Q and lane toggle figures of the virus run, and their bad inputs
virus-figures:
	python3 scripts/virus_figures.py --compiler "$(CHECK_BENCH_COMPILER)" --out $(HIER_CHECKS)/virus_figures

virus-figures-rejects:
	@mkdir -p $(HIER_CHECKS)/rejects
	@$(call expect_rejected,$(HIER_CHECKS)/rejects/figures_workload,python3 scripts/virus_figures.py \
	  --compiler "$(CHECK_BENCH_COMPILER)" --test workload \
	  --out $(HIER_CHECKS)/rejects/figures_workload,^virus figures: FAIL: workload run: .*virus_kernel_strip 0.24)
	@$(call expect_rejected,$(HIER_CHECKS)/rejects/figures_lane_bound,python3 scripts/virus_figures.py \
	  --compiler "$(CHECK_BENCH_COMPILER)" --bound virus_lane_toggle=0.40 \
	  --out $(HIER_CHECKS)/rejects/figures_lane_bound,^virus figures: FAIL: virus run: virus_lane_toggle 0.38)

flat-timing-estimated:
	python3 scripts/flat_timing.py --timer "$(CHECK_TIMER)" $(ESTIMATED_TOP) --out $(HIER_CHECKS)/flat_timing_$(HIER_TOP_STAGE)

# The estimated top's parasitics come from the flat timing run.
virus-power-estimated:
	test -f $(HIER_CHECKS)/flat_timing_$(HIER_TOP_STAGE)/ste_top_estimated.spef || $(MAKE) --no-print-directory -k flat-timing-estimated; \
	python3 scripts/virus_power.py --compiler "$(CHECK_BENCH_COMPILER)" --timer "$(POWER_TIMER)" $(ESTIMATED_TOP_POWER) \
	  --out $(HIER_CHECKS)/virus_power_$(HIER_TOP_STAGE)

# Each check must reject a bad input.
hierarchy-rejects:
	@mkdir -p $(HIER_CHECKS)/rejects
	@sed 's/^set core_period 8.0/set core_period 6.0/' constraints/ste_top_func.sdc > $(HIER_CHECKS)/rejects/ste_top_func.sdc
	@cp constraints/ste_top_common.sdc $(HIER_CHECKS)/rejects/
	@$(call expect_rejected,$(HIER_CHECKS)/rejects/flat_period,python3 scripts/flat_timing.py --timer "$(CHECK_TIMER)" \
	  $(ESTIMATED_TOP) --mode func=$(HIER_CHECKS)/rejects/ste_top_func.sdc --corners slow \
	  --out $(HIER_CHECKS)/rejects/flat_period,^flat timing: FAIL: setup -)
	@$(MAKE) --no-print-directory ir-rejects
	@$(call expect_rejected,$(HIER_CHECKS)/rejects/power_order,python3 scripts/virus_power.py \
	  --compiler "$(CHECK_BENCH_COMPILER)" --timer "$(POWER_TIMER)" --tests workload virus \
	  --out $(HIER_CHECKS)/rejects/power_order,^virus power: FAIL: workload draws)
	@$(MAKE) --no-print-directory virus-figures-rejects

# Scan capture mode on each level alone and on the flat hierarchy, at the
# slow and the fast corner with the routed extraction. The sign-off cannot
# time it as a mode of its own while its limits give no capture clocks.
CAPTURE_TIMING := python3 scripts/capture_timing.py --timer "$(CHECK_TIMER)"
CAPTURE_REJECTS := $(HIER_CHECKS)/capture_rejects
.PHONY: capture-timing capture-timing-rejects
capture-timing:
	$(CAPTURE_TIMING) --out $(HIER_CHECKS)/capture_timing

# A period too short for the partition, a hold violation from a delay
# planted on a register's clock, outputs left without a delay, a constraint
# on a port that does not exist, and an exception from the held scan_en
capture-timing-rejects:
	@rm -rf $(CAPTURE_REJECTS) && mkdir -p $(addprefix $(CAPTURE_REJECTS)/,period open unmatched pathless)
	@sed 's/^set core_period 40.0$$/set core_period 4.0/' constraints/ste_partition_capture.sdc > $(CAPTURE_REJECTS)/period/ste_partition_capture.sdc
	@cp constraints/ste_partition_common.sdc $(CAPTURE_REJECTS)/period/
	@! cmp -s constraints/ste_partition_capture.sdc $(CAPTURE_REJECTS)/period/ste_partition_capture.sdc
	@$(call expect_rejected,$(CAPTURE_REJECTS)/period,$(CAPTURE_TIMING) --scope partition --corners slow \
	  --partition-sdc $(CAPTURE_REJECTS)/period/ste_partition_capture.sdc --out $(CAPTURE_REJECTS)/period,^capture timing: FAIL: partition slow: setup -)
	@$(call expect_rejected,$(CAPTURE_REJECTS)/planted,$(CAPTURE_TIMING) --scope partition --corners fast --plant-hold 1.0 \
	  --out $(CAPTURE_REJECTS)/planted,^capture timing: FAIL: partition fast: hold -)
	@cp constraints/ste_partition_capture.sdc $(CAPTURE_REJECTS)/open/
	@sed '/^set_output_delay .*get_ports scan_out\*\]$$/d' constraints/ste_partition_common.sdc > $(CAPTURE_REJECTS)/open/ste_partition_common.sdc
	@! cmp -s constraints/ste_partition_common.sdc $(CAPTURE_REJECTS)/open/ste_partition_common.sdc
	@$(call expect_rejected,$(CAPTURE_REJECTS)/open,$(CAPTURE_TIMING) --scope partition --corners slow \
	  --partition-sdc $(CAPTURE_REJECTS)/open/ste_partition_capture.sdc --out $(CAPTURE_REJECTS)/open,^capture timing: FAIL: .*partition slow: 4 unconstrained endpoints, first scan_out)
	@cp constraints/ste_partition_capture.sdc $(CAPTURE_REJECTS)/unmatched/
	@sed 's/get_ports frame_done\]/get_ports frame_end]/' constraints/ste_partition_common.sdc > $(CAPTURE_REJECTS)/unmatched/ste_partition_common.sdc
	@! cmp -s constraints/ste_partition_common.sdc $(CAPTURE_REJECTS)/unmatched/ste_partition_common.sdc
	@$(call expect_rejected,$(CAPTURE_REJECTS)/unmatched,$(CAPTURE_TIMING) --scope partition --corners slow \
	  --partition-sdc $(CAPTURE_REJECTS)/unmatched/ste_partition_capture.sdc --out $(CAPTURE_REJECTS)/unmatched,^capture timing: FAIL: a constraint matches nothing: get_ports frame_end)
	@cp constraints/ste_partition_capture.sdc constraints/ste_partition_common.sdc $(CAPTURE_REJECTS)/pathless/
	@echo 'set_false_path -from [get_ports scan_en]' >> $(CAPTURE_REJECTS)/pathless/ste_partition_common.sdc
	@$(call expect_rejected,$(CAPTURE_REJECTS)/pathless,$(CAPTURE_TIMING) --scope partition --corners slow \
	  --partition-sdc $(CAPTURE_REJECTS)/pathless/ste_partition_capture.sdc --out $(CAPTURE_REJECTS)/pathless,^capture timing: FAIL: partition slow: set_false_path -from scan_en matches no path)

# The IR checks' bad inputs: no top run, a top run with one hot cell of
# its own logic, and a tap moved off its strap.
IR_REJECTS := $(HIER_CHECKS)/ir_rejects
.PHONY: ir-rejects
ir-rejects:
	@mkdir -p $(IR_REJECTS)/hot_cell/ir
	@$(call expect_rejected,$(IR_REJECTS)/missing,python3 scripts/ir_hierarchy.py \
	  --top-run $(IR_REJECTS)/no_run --partition-run $(IR_PARTITION_RUN),^ir hierarchy: FAIL: .* is missing)
	@cp $(IR_TOP_RUN)/report.json $(IR_TOP_RUN)/ir/VDD.voltage.csv $(IR_REJECTS)/hot_cell/ && mv $(IR_REJECTS)/hot_cell/VDD.voltage.csv $(IR_REJECTS)/hot_cell/ir/
	@awk -F, -v OFS=, '$$1 == "FILLER_22_5956" { $$6 = "0.020000" } { print }' $(IR_TOP_RUN)/ir/VSS.voltage.csv > $(IR_REJECTS)/hot_cell/ir/VSS.voltage.csv
	@$(call expect_rejected,$(IR_REJECTS)/hot_cell,python3 scripts/ir_hierarchy.py \
	  --top-run $(IR_REJECTS)/hot_cell --partition-run $(IR_PARTITION_RUN),^ir hierarchy: FAIL: VSS 2.083% at FILLER_22_5956)
	@sed 's/\["TopMetal2", 483.29, 70.24\]/["TopMetal2", 483.29, 85.24]/' signoff/ste_top_125.toml > $(IR_REJECTS)/ste_top_tap.toml
	@$(call expect_rejected,$(IR_REJECTS)/tap_off_strap,python3 scripts/ir_flat.py $(IR_FLAT) \
	  --config $(IR_REJECTS)/ste_top_tap.toml --out $(IR_REJECTS)/tap_off_strap,^ir flat: FAIL: tap of VDD at 483.29. 85.24 um lies on no TopMetal2)

# IR maps of both levels' sign-off runs and of the flat solve, which is run
# first if it is missing. IR_MAP_RUNS adds other runs, such as those before a
# grid repair (--run top_before=FOLDER). The committed maps are in doc/images/ir.
IR_MAPS := $(HIER_CHECKS)/ir_maps
.PHONY: ir-maps
ir-maps:
	test -f $(HIER_CHECKS)/ir_flat/VSS.voltage.csv || $(MAKE) --no-print-directory ir-flat; \
	python3 scripts/ir_map.py --out $(IR_MAPS) --top-def $(BUILD)/ste_top/final.def --config signoff/ste_top_125.toml \
	  --run "top_after=$(IR_TOP_RUN)" --run "partition_after=$(IR_PARTITION_RUN)" \
	  --run "flat=$(HIER_CHECKS)/ir_flat" $(IR_MAP_RUNS)

# Both levels from a clean checkout to GDS, the sign-off command on each, the
# partition first since the top reads its run, and the project's own checks.
# Record the figures with SIGNOFF_FLAGS=--record; a release run, with
# SIGNOFF_FLAGS=--release, compares with that record and cannot write it.
FINAL_NETLISTS := CHECK_PARTITION_NETLIST=$(BUILD)/ste_partition/final.v CHECK_TOP_NETLIST=$(BUILD)/ste_top/final.v
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory backend-ste_partition
	$(MAKE) --no-print-directory backend-ste_top
	$(SIGNOFF) run signoff/ste_partition_125.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory -k -j 2 signoff-top own-checks; status=$$?; \
	  $(MAKE) --no-print-directory -k ir-hierarchy ir-flat ir-maps antenna-deck && exit $$status

# The top's run, whose deck takes over an hour, goes beside the checks that
# do not read it.
.PHONY: signoff-top own-checks
signoff-top:
	$(SIGNOFF) run signoff/ste_top_125.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# One after another, each run to its end whatever the others gave.
own-checks:
	$(MAKE) --no-print-directory -j 1 -k $(FINAL_NETLISTS) scan-shift four-state flat-timing capture-timing \
	  virus-power virus-figures power-target power-breakdown check-pins bist-paths gate-paths \
	  bench-mbist-gates mbist-unload sram-model-drift pattern-checks

# The kit's antenna deck, which the sign-off's deck does not hold, on the GDS
# that each level's sign-off run checked. Any marker fails.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_RUNS := $(HIER_CHECKS)/antenna
antenna_markers = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
  count = len(re.findall(r"<item>", text)); print("antenna deck: %s: %d markers: %s" % (sys.argv[2], count, "PASS" if count == 0 else "FAIL")); \
  sys.exit(count > 0)' $(1) $(2)
.PHONY: antenna-deck antenna-deck-rejects
antenna-deck:
	@mkdir -p $(ANTENNA_RUNS)
	@for level in $(LEVELS); do \
	  gds=$(BUILD)/signoff/$${level}_125/drc/checked.gds; test -f $$gds || { echo "antenna deck: $$level: no $$gds"; exit 1; }; \
	  $(KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$$gds -rd topcell=$$level -rd report=$(ANTENNA_RUNS)/$$level.lyrdb \
	    > $(ANTENNA_RUNS)/$$level.log 2>&1 || { echo "antenna deck: $$level: the deck failed, see $(ANTENNA_RUNS)/$$level.log"; exit 1; }; \
	  $(call antenna_markers,$(ANTENNA_RUNS)/$$level.lyrdb,$$level) || exit 1; done

# a report with one marker
antenna-deck-rejects:
	@mkdir -p $(ANTENNA_RUNS)/rejects
	@sed 's|<items>|<items><item><category>Ant.a</category></item>|' $(ANTENNA_RUNS)/ste_partition.lyrdb > $(ANTENNA_RUNS)/rejects/marked.lyrdb
	@$(call expect_rejected,$(ANTENNA_RUNS)/rejects/marked,$(call antenna_markers,$(ANTENNA_RUNS)/rejects/marked.lyrdb,ste_partition),^antenna deck: ste_partition: 1 markers: FAIL)

# Mutants at three fixed draws (the default, seed 2 and seed 3) for every
# configuration, all six draws side by side. The partition is drawn with its
# own bench alone, as a release counts it, from a copy of its configuration
# without the extra bench.
DRAWS := $(BUILD)/draws
DRAW_SEEDS := default 2 3
DRAW_CONFIGS := $(DRAWS)/ste_partition_125_own.toml signoff/ste_top_125.toml
.PHONY: mutant-draws
mutant-draws:
	@mkdir -p $(DRAWS)
	@sed '/^# The partition where it stands/,/^# Hand-off views/{/^# Hand-off views/!d}' \
	  signoff/ste_partition_125.toml > $(DRAWS)/ste_partition_125_own.toml
	@! grep -q extra_bench $(DRAWS)/ste_partition_125_own.toml
	@for seed in $(DRAW_SEEDS); do \
	  for config in $(DRAW_CONFIGS); do \
	    name=$$(basename $$config .toml)_$$seed; \
	    option=$$(test $$seed = default || echo "--seed $$seed"); \
	    $(SIGNOFF) run $$config --only mutants -v $$option -j $(shell expr $(SIGNOFF_CORES) / 6) \
	      --out $(DRAWS)/$$name > $(DRAWS)/$$name.log 2>&1 & \
	  done; done; wait
	@status=0; for seed in $(DRAW_SEEDS); do for config in $(DRAW_CONFIGS); do \
	  name=$$(basename $$config .toml)_$$seed; \
	  grep -E '^(PASS|FAIL) +mutants|^ +(pass|fail) (all|control):' $(DRAWS)/$$name.log | sed "s|^|$$name: |"; \
	  grep -q '^PASS  *mutants' $(DRAWS)/$$name.log || status=1; \
	done; done; exit $$status

# Hand-off of both levels and of the virus run, with a manifest. The levels
# are built one make after the other, as for the sign-off, since the top's
# keys take in the partition's routed views.
include tools/handoff.mk
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
VIRUS_ACTIVITY := $(HIER_CHECKS)/virus_activity

.PHONY: handoff handoff-levels handoff-virus handoff-manifest handoff-update $(addprefix handoff-,$(LEVELS))
handoff: handoff-levels handoff-virus
	@$(MAKE) --no-print-directory handoff-manifest

handoff-levels:
	@$(MAKE) --no-print-directory backend-ste_partition
	@$(MAKE) --no-print-directory backend-ste_top
	@$(MAKE) --no-print-directory $(addprefix handoff-,$(LEVELS))

# The sign-off's rebuilt check compares the committed views with these.
signoff: handoff

# Netlist with supply pins and the resolved SDC of each mode at every level.
# A block's timing views and abstract are copies of those the top is built
# with; the top's are written here, one corner a session.
handoff_env = $(call stage_env,$(1)) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF)/work
handoff_run = $(call route,$(2),$(HANDOFF_LOGS)/$(3).log) || { echo "hand-off of $(1) failed, see $(HANDOFF_LOGS)/$(3).log"; exit 1; }
$(addprefix handoff-,$(LEVELS)): handoff-%: backend-%
	@echo "hand-off files of $*"
	@rm -rf $(HANDOFF)/$* $(HANDOFF)/work/$*.json && mkdir -p $(HANDOFF)/$* $(HANDOFF_LOGS)
	@$(call handoff_env,$*) $(call handoff_run,$*,flow/handoff_netlist.tcl,$*_netlist)
	@for mode in func shift capture; do \
	  MODE=$$mode $(call handoff_env,$*) $(call handoff_run,$*,flow/handoff_sdc.tcl,$*_sdc_$$mode); done
	@$(if $(filter $*,$(BLOCK_LEVELS)),true,for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(call handoff_env,$*) $(call handoff_run,$*,flow/handoff_views.tcl,$*_views_$$corner); done)
	@$(MAKE) --no-print-directory spare-list-$*
	@$(if $(filter $*,$(BLOCK_LEVELS)),true,python3 scripts/scan_chains.py --top $(BUILD)/ste_top/final.v \
	  --partition $(BUILD)/ste_partition/final.v --positions $(BUILD)/ste_top/mbist_results.csv \
	  --select 'u_mbist\.fail(_address|_pass|_element)?_q' > $(HANDOFF_LOGS)/$*_chains.log)
	@$(MAKE) --no-print-directory atpg-$*
	@gzip -n -c $(BUILD)/atpg/$*/faults.csv > $(BUILD)/atpg/$*/faults.csv.gz
	@python3 scripts/handoff.py level $* --build $(BUILD) --out $(HANDOFF) $(if $(filter $*,$(BLOCK_LEVELS)),--block) \
	  --patterns $(BUILD)/atpg --forbid $(HANDOFF_TOOL_NAMES)

handoff-virus: virus-activity
	@python3 scripts/handoff.py virus --source $(VIRUS_ACTIVITY) --out $(HANDOFF) --forbid $(HANDOFF_TOOL_NAMES)

# The manifest lists what is built and fails on anything missing, and marks each
# file against the hand-off of the release before.
PREVIOUS_RELEASE := 4.0=4c3134b
handoff-manifest:
	@python3 scripts/handoff.py manifest --out $(HANDOFF) --committed handoff \
	  $(foreach part,$(LEVELS) virus,--part $(part)) $(HANDOFF_VERSIONS) --previous $(PREVIOUS_RELEASE)

# handoff/ takes the committed files of the last hand-off, for a commit.
handoff-update:
	@python3 scripts/handoff.py update --out $(HANDOFF) --committed handoff

# Scan patterns of the ATPG on the final netlists: every pattern with the
# chains loaded in parallel, a sample shifted through the ports, faults
# forced into the netlist, and redundant faults proved in a free frame. The
# ATPG writes LEVEL.patterns and faults.csv into ATPG_RESULTS/LEVEL. An
# undecided proof is listed in PATTERN_CHECKS/LEVEL/ut_undecided.txt, and the
# level's test coverage is printed with it counted AU.
PATTERN_CHECKS := $(BUILD)/patterns
ATPG_RESULTS ?= $(BUILD)/atpg
PATTERN_SEED := 1
FAULT_DRAW := 500
FAULT_DRAW_CHAIN := 100
FAULT_DRAW_RESET := 50
UT_PROOF_DRAW := 200
level_netlists = --netlist $(BUILD)/$(1)/final.v $(foreach block,$($(1)_BLOCKS),--block-netlist $(BUILD)/$(block)/final.v)
pattern_check = python3 scripts/scan_patterns.py $(1) $(2) --patterns $(3) $(call level_netlists,$(2)) \
  --seed $(PATTERN_SEED) --threads $(THREADS) --jobs $(THREADS) --simulator $(SIMULATE) --out $(4)
ut_proofs = python3 scripts/ut_proofs.py $(1) --faults $(2) $(call level_netlists,$(1)) --seed $(PATTERN_SEED) \
  --jobs $(THREADS) --out $(3)

# The ATPG runs first when its results are the build's own; results from
# elsewhere are taken as they are.
atpg_first = $(if $(filter $(BUILD)/atpg,$(ATPG_RESULTS)),atpg-$(1))

PATTERN_LEVEL_CHECKS := patterns-parallel patterns-serial fault-injection ut-proofs
.PHONY: pattern-checks $(foreach check,$(PATTERN_LEVEL_CHECKS) patterns-sample,$(addprefix $(check)-,$(LEVELS)))
.PHONY: patterns-rejects fault-injection-rejects ut-proofs-rejects
pattern-checks: $(foreach level,$(LEVELS),$(addsuffix -$(level),$(PATTERN_LEVEL_CHECKS)))

$(addprefix patterns-parallel-,$(LEVELS)): patterns-parallel-%: | $(call atpg_first,%)
	$(call pattern_check,parallel,$*,$(ATPG_RESULTS)/$*/$*.patterns,$(PATTERN_CHECKS)/$*)

$(addprefix patterns-serial-,$(LEVELS)): patterns-serial-%: | $(call atpg_first,%)
	$(call pattern_check,serial,$*,$(ATPG_RESULTS)/$*/$*.patterns,$(PATTERN_CHECKS)/$*)

$(addprefix fault-injection-,$(LEVELS)): fault-injection-%: | $(call atpg_first,%)
	$(call pattern_check,faults,$*,$(ATPG_RESULTS)/$*/$*.patterns,$(PATTERN_CHECKS)/$*) \
	  --faults $(ATPG_RESULTS)/$*/faults.csv --count $(FAULT_DRAW) --implied $(FAULT_DRAW_CHAIN) --reset $(FAULT_DRAW_RESET)

# An undecided proof counts its fault AU, and the level must still reach its target.
$(addprefix ut-proofs-,$(LEVELS)): ut-proofs-%: | $(call atpg_first,%)
	@mkdir -p $(PATTERN_CHECKS)/$*
	$(call ut_proofs,$*,$(ATPG_RESULTS)/$*/faults.csv,$(PATTERN_CHECKS)/$*) --count $(UT_PROOF_DRAW) \
	  > $(PATTERN_CHECKS)/$*/ut_proofs.txt 2>&1; status=$$?; cat $(PATTERN_CHECKS)/$*/ut_proofs.txt; exit $$status
	@sed -n 's/^FIGURE ut_proofs_$*_test_coverage /FIGURE test_coverage /p' $(PATTERN_CHECKS)/$*/ut_proofs.txt \
	  > $(PATTERN_CHECKS)/$*/ut_coverage.txt
	@$(call atpg_target,$(PATTERN_CHECKS)/$*/ut_coverage.txt,$(ATPG_TARGET),$*)

# Patterns and faults of our own, from random loads and a parallel fault
# run, to try the checks without the ATPG (ATPG_RESULTS=$(PATTERN_CHECKS)/sample).
$(addprefix patterns-sample-,$(LEVELS)): patterns-sample-%:
	python3 scripts/patterns_sample.py $* $(call level_netlists,$*) --patterns 40 --reset-patterns 4 \
	  $(if $($*_BLOCKS),,--faults 800 --reset-faults 40) --threads $(THREADS) --simulator $(SIMULATE) \
	  --out $(PATTERN_CHECKS)/sample/$*

# One expected unload bit of pattern 1 (the first reset pattern, where there
# is one) flipped must fail both the parallel and the serial run, a redundant
# fault claimed detected must stay undetected, detected faults claimed
# redundant must be told apart by the solver, and proofs cut short must be
# counted AU.
PATTERN_REJECTS := $(PATTERN_CHECKS)/rejects
patterns-rejects: | $(call atpg_first,ste_partition)
	@mkdir -p $(PATTERN_REJECTS)
	@python3 scripts/patterns_flip.py $(ATPG_RESULTS)/ste_partition/ste_partition.patterns \
	  $(PATTERN_REJECTS)/ste_partition.patterns --pattern 1
	@$(call expect_rejected,$(PATTERN_REJECTS)/parallel,$(call pattern_check,parallel,ste_partition,\
	  $(PATTERN_REJECTS)/ste_partition.patterns,$(PATTERN_REJECTS)),^  pattern 1 flop .*: expected)
	@$(call expect_rejected,$(PATTERN_REJECTS)/serial,$(call pattern_check,serial,ste_partition,\
	  $(PATTERN_REJECTS)/ste_partition.patterns,$(PATTERN_REJECTS)),^  pattern 1 chain 0 position .* at scan_out: expected)

fault-injection-rejects: | $(call atpg_first,ste_partition)
	@mkdir -p $(PATTERN_REJECTS)
	@$(call expect_rejected,$(PATTERN_REJECTS)/faults,$(call pattern_check,faults,ste_partition,\
	  $(ATPG_RESULTS)/ste_partition/ste_partition.patterns,$(PATTERN_REJECTS)) \
	  --faults $(ATPG_RESULTS)/ste_partition/faults.csv --count 20 --implied 0 --reset 0 \
	  --claim-redundant,^  fault .*claimed by pattern [0-9]*: not detected)

ut-proofs-rejects: | $(call atpg_first,ste_partition)
	@mkdir -p $(PATTERN_REJECTS)
	@$(call expect_rejected,$(PATTERN_REJECTS)/ut_proofs,$(call ut_proofs,ste_partition,\
	  $(ATPG_RESULTS)/ste_partition/faults.csv,$(PATTERN_REJECTS)) \
  --claim-detected 5,^proved: 0. different: 5. undecided: 0)
	@$(call ut_proofs,ste_partition,$(ATPG_RESULTS)/ste_partition/faults.csv,$(PATTERN_REJECTS)/cut_short) \
	  --count 5 --timeout 0 > $(PATTERN_REJECTS)/ut_cut_short.txt; cat $(PATTERN_REJECTS)/ut_cut_short.txt; \
	  grep -q "with the 5 undecided moved from UT to AU" $(PATTERN_REJECTS)/ut_cut_short.txt && \
	  test $$(grep -vc "^#" $(PATTERN_REJECTS)/cut_short/ut_undecided.txt) = 5 || \
	  { echo "proofs cut short were not counted AU"; exit 1; }

# ---------------------------------------------------------------------------
# Stuck-at test generation with the project's own tool (dft/atpg)

ATPG_DIR := $(BUILD)/atpg
ATPG := $(ATPG_DIR)/ste-atpg
ATPG_SOURCES := $(sort $(wildcard dft/atpg/*.cpp))
ATPG_THREADS := 8
ATPG_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_MACRO_TYPES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
ATPG_LIBRARIES := --liberty $(ATPG_CELLS) $(foreach type,$(ATPG_MACRO_TYPES),--macro-liberty $(SRAM_VIEWS)/lib/$(type)_typ_1p20V_25C.lib)
ste_partition_ATPG_NETLISTS := $(BUILD)/ste_partition/final.v
ste_top_ATPG_NETLISTS := $(BUILD)/ste_top/final.v $(BUILD)/ste_partition/final.v

.PHONY: atpg-tool atpg-test atpg-test-rejects atpg-target-rejects $(addprefix atpg-,$(LEVELS))
atpg-tool: $(ATPG)
$(ATPG): $(ATPG_SOURCES) $(wildcard dft/atpg/*.h)
	@mkdir -p $(ATPG_DIR)
	g++ -std=c++17 -O2 -Wall -pthread -o $@ $(ATPG_SOURCES)

# Each level must reach the specification's test coverage on collapsed faults.
ATPG_TARGET := 98.0
atpg_target = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
  found = re.search(r"^FIGURE test_coverage ([\d.]+)$$", text, re.M); \
  found or sys.exit("atpg: FAIL: no test coverage in " + sys.argv[1]); value = float(found.group(1)); \
  print("atpg: %s: test coverage %.3f%%, at least %s%%: %s" % (sys.argv[3], value, sys.argv[2], "PASS" if value >= float(sys.argv[2]) else "FAIL")); \
  sys.exit(value < float(sys.argv[2]))' $(1) $(2) $(3)

atpg_level_run = $(ATPG) --level $(1) $(foreach netlist,$($(1)_ATPG_NETLISTS),--netlist $(netlist)) $(ATPG_LIBRARIES) \
  --threads $(ATPG_THREADS) --out $(ATPG_DIR)/$(1)

# The sign-off asks for each level twice, so a report newer than the tool
# and the netlists stands.
$(addprefix atpg-,$(LEVELS)): atpg-%: $(ATPG)
	@mkdir -p $(ATPG_DIR)/$*
	@if [ -f $(ATPG_DIR)/$*/coverage.rpt ] && [ -z "$$(find $(ATPG) $($*_ATPG_NETLISTS) -newer $(ATPG_DIR)/$*/coverage.rpt)" ]; then \
	  echo "atpg: $*: up to date"; \
	else \
	  echo "$(call atpg_level_run,$*)"; \
	  $(call atpg_level_run,$*) > $(ATPG_DIR)/$*/atpg.log 2>&1; \
	  status=$$?; tail -5 $(ATPG_DIR)/$*/atpg.log; exit $$status; \
	fi
	@$(call atpg_target,$(ATPG_DIR)/$*/coverage.rpt,$(ATPG_TARGET),$*)

# the partition's report against a target above its figure
atpg-target-rejects:
	@mkdir -p $(ATPG_DIR)/rejects
	@$(call expect_rejected,$(ATPG_DIR)/rejects/target,$(call atpg_target,$(ATPG_DIR)/ste_partition/coverage.rpt,99.9,ste_partition),^atpg: ste_partition: test coverage .* FAIL)

# The tool's own test: a skid buffer three bits wide, synthesized alone and
# stitched into one chain, whose every fault class and first detecting
# pattern is checked by an exhaustive simulation of the Liberty functions.
ATPG_TEST := $(ATPG_DIR)/test
ATPG_UNIT := $(ATPG_TEST)/atpg_unit_scan.v
ATPG_UNIT_RTL := dft/atpg/test/atpg_unit.sv rtl/ste_skid_buffer.sv rtl/ste_clock_gate.sv
ATPG_PLANTED := sg13g2_mux2_1:5
ATPG_PLANTED_GATE := sg13g2_slgcp_1:SCE
ATPG_EXPECT_AU := atpg_test_mux:A0:0 atpg_test_mux:A0:1 atpg_test_tie:L_HI:0
atpg_unit_run = $(ATPG) --level atpg_unit --netlist $(ATPG_UNIT) --liberty $(ATPG_CELLS) \
  --macro-liberty $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib --threads 2
atpg_unit_check = python3 dft/atpg/test/check_small.py $(ATPG_UNIT) $(ATPG_CELLS) $(1) --level atpg_unit \
  $(addprefix --expect-au ,$(ATPG_EXPECT_AU))

$(ATPG_UNIT): $(ATPG_UNIT_RTL) dft/atpg/test/stitch.py tools/tools.mk
	@mkdir -p $(ATPG_TEST)
	@$(call synthesize_unit,atpg_unit,$(ATPG_TEST)/atpg_unit.v,$(ATPG_UNIT_RTL),$(ATPG_TEST)/synth.log) || \
	  { echo "synthesis of atpg_unit failed, see $(ATPG_TEST)/synth.log"; exit 1; }
	python3 dft/atpg/test/stitch.py $(ATPG_TEST)/atpg_unit.v $@

atpg-test: $(ATPG) $(ATPG_UNIT)
	$(atpg_unit_run) --self-check > $(ATPG_TEST)/self_check.txt || { cat $(ATPG_TEST)/self_check.txt; exit 1; }
	@tail -1 $(ATPG_TEST)/self_check.txt
	$(atpg_unit_run) --out $(ATPG_TEST)/good > $(ATPG_TEST)/good.log || { cat $(ATPG_TEST)/good.log; exit 1; }
	$(call atpg_unit_check,$(ATPG_TEST)/good)
	@$(MAKE) --no-print-directory atpg-test-rejects

# one row of a cell's compiled model inverted, and the clock gate's enable
# without SCE: the self-check and the run or the exhaustive check must refuse both
atpg-test-rejects: $(ATPG) $(ATPG_UNIT)
	@$(call expect_rejected,$(ATPG_TEST)/planted_self_check,$(atpg_unit_run) --self-check --plant-model-fault $(ATPG_PLANTED),^self-check: sg13g2_mux2_1 X: 8 rows, FAIL)
	@$(atpg_unit_run) --plant-model-fault $(ATPG_PLANTED) --out $(ATPG_TEST)/planted > $(ATPG_TEST)/planted.log
	@$(call expect_rejected,$(ATPG_TEST)/planted_check,$(call atpg_unit_check,$(ATPG_TEST)/planted),^atpg check: FAIL: )
	@$(call expect_rejected,$(ATPG_TEST)/planted_gate_self_check,$(atpg_unit_run) --self-check --plant-model-fault $(ATPG_PLANTED_GATE),^self-check: sg13g2_slgcp_1 enable: .* FAIL)
	@$(call expect_rejected,$(ATPG_TEST)/planted_gate_run,$(atpg_unit_run) --plant-model-fault $(ATPG_PLANTED_GATE) --out $(ATPG_TEST)/planted_gate,^atpg: FAIL: chain 0 does not shift)
