# Erdre-STE implementation flow

include tools/tools.mk

BUILD := build
RTL := rtl/ste_pkg.sv $(filter-out rtl/ste_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ste_partition_SDC := constraints/ste_partition_func.sdc
ste_top_SDC := constraints/ste_top_func.sdc

# Stage scripts of each level: the first file runs and sources the others.
# The top is placed with its blocks' views, which are keyed with it.
ste_partition_floorplan := flow/floorplan.tcl
ste_partition_scan := flow/scan.tcl
ste_partition_pdn := flow/pdn.tcl
ste_partition_place := flow/place.tcl flow/place_procs.tcl
ste_partition_image := flow/image.tcl
ste_top_BLOCKS := ste_partition
ste_top_floorplan := flow/top_floorplan.tcl
ste_top_scan := flow/scan.tcl
ste_top_pdn := flow/top_pdn.tcl
ste_top_place := flow/top_place.tcl flow/place_procs.tcl
ste_top_image := flow/image.tcl

digest = $(firstword $(shell cat $(1) /dev/null | sha256sum))

# $(call keep_key,LEVEL,STAGE,KEY) writes the key file if the key changed
keep_key = $(shell mkdir -p $(BUILD)/$(1)/keys $(BUILD)/$(1)/logs; \
  test "`cat $(BUILD)/$(1)/keys/$(2) 2>/dev/null`" = "$(3)" || echo "$(3)" > $(BUILD)/$(1)/keys/$(2))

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
$(1)_KEY_views := $$(call digest_text,$$($(1)_KEY_place) $$(call digest,flow/views.tcl))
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

.PHONY: all ci-flow top-flow clean-flow_scratch
all: place-ste_partition synth-ste_top

.SECONDEXPANSION:
.SECONDARY:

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

# abstract and timing views of a placed block, each corner in a session of its own
views-%: $(BUILD)/%/views/views.txt ;
$(BUILD)/%/views/views.txt: $$(call key_file,$$*,views) | $(BUILD)/%/5_place.odb
	@echo "abstract and timing views of $*"
	@$(call timed,$*,views,for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(call stage_env,$*) $(call route,flow/views.tcl,$(BUILD)/$*/logs/views_$$corner.log) || exit 1; done)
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
last_netlist = $(lastword $(wildcard $(BUILD)/$(1)/1_synth.v $(foreach stage,2_floorplan 3_scan 4_pdn 5_place,$(BUILD)/$(1)/$(stage).v)))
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
	$(SIGNOFF) run signoff/ste_partition.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI)/ste_partition
	$(SIGNOFF) run signoff/ste_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI)/ste_top

ci-early: ci-flow views-ste_partition synth-ste_top
	$(SIGNOFF) run signoff/ste_partition.toml --early $(BUILD)/ste_partition/5_place.def -j $(SIGNOFF_CORES) --out $(CI)/ste_partition.early
	$(SIGNOFF) run signoff/ste_top.toml --early $(BUILD)/ste_top/1_synth.v -j $(SIGNOFF_CORES) --out $(CI)/ste_top.early

ci: ci-function ci-early
