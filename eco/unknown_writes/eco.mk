# Unknown-address writes counted as drops: a metal-only change on the routed
# top of release 2.0. The patches apply to a copy of the sources in the build
# folder, so the checkout and release 2.0's stages stay as they are.

UNKNOWN := eco/unknown_writes
UNKNOWN_BUILD := $(BUILD)/eco_unknown_writes
UNKNOWN_SOURCES := $(UNKNOWN_BUILD)/src
UNKNOWN_PATCHES := $(UNKNOWN)/rtl.patch $(UNKNOWN)/doc.patch $(UNKNOWN)/bench.patch
UNKNOWN_RTL := $(addprefix $(UNKNOWN_SOURCES)/,$(RTL))
UNKNOWN_DESIGN := $(UNKNOWN_BUILD)/ste_top.json
UNKNOWN_CONFIG := signoff/ste_top_125_unknown_writes.toml
UNKNOWN_RUN := $(BUILD)/signoff/ste_top_125-unknown_writes
UNKNOWN_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

eco_unknown_writes_KEY_sources := $(call digest,$(RTL) $(wildcard model/* tb/* doc/*.rst) designs/ste_top.json $(UNKNOWN_PATCHES))
eco_unknown_writes_KEY_synth := $(call digest_text,$(eco_unknown_writes_KEY_sources) $(ste_top_KEY_synth))

# Patched sources, and the changed top's design file: release 2.0's, with the
# patched copies and the new bench run.
.PHONY: eco-unknown-sources eco-unknown-synth
eco-unknown-sources: $(UNKNOWN_SOURCES)/applied ;
$(UNKNOWN_SOURCES)/applied: $$(call key_file,eco_unknown_writes,sources)
	@echo "sources of the unknown-write change"
	@rm -rf $(UNKNOWN_SOURCES) && mkdir -p $(UNKNOWN_SOURCES)
	@cp -r rtl model tb doc $(UNKNOWN_SOURCES)/
	@for patch in $(UNKNOWN_PATCHES); do patch -d $(UNKNOWN_SOURCES) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
	  design = json.load(open("designs/ste_top.json")); source = sys.argv[1]; \
	  design["files"] = [source + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [source + "/" + name for name in design["bench"]["files"]]; \
	  design["spec"] = source + "/" + design["spec"]; design["model"] = source + "/" + design["model"]; \
	  design["bench"]["plusargs"].append("+test=unknown_writes"); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(UNKNOWN_SOURCES) $(UNKNOWN_DESIGN)
	@touch $@

# The patched RTL is synthesized with release 2.0's settings and constraints.
# The sign-off proves the changed netlist against it.
eco-unknown-synth: $(UNKNOWN_BUILD)/1_synth.v ;
$(UNKNOWN_BUILD)/1_synth.v: $$(call key_file,eco_unknown_writes,synth) | $(UNKNOWN_SOURCES)/applied
	@echo "synthesis of the patched top"
	@mkdir -p $(UNKNOWN_BUILD)/logs
	@$(call synthesize,flow/ste_top.tcl,$(UNKNOWN_BUILD),$(ste_top_SDC),$(UNKNOWN_RTL),$(UNKNOWN_BUILD)/logs/synth.log)
	@cat $(UNKNOWN_BUILD)/1_synth_cells.txt

# The change on release 2.0's routed top, its GDS and its pictures
eco_unknown_writes_KEY_eco := $(call digest_text,$(ste_top_KEY_eco) \
  $(call digest,$(UNKNOWN)/taps.py $(UNKNOWN)/eco.tcl flow/common.tcl flow/route_procs.tcl tools/router.tcl))
eco_unknown_writes_KEY_gds := $(call digest_text,$(eco_unknown_writes_KEY_eco) $(call digest,flow/gds.py))
eco_unknown_writes_KEY_final_image := $(call digest_text,$(eco_unknown_writes_KEY_eco) $(call digest,flow/final_image.tcl))
unknown_env = RESULTS=$(UNKNOWN_BUILD) SETTINGS=flow/ste_top.tcl SDC=$(ste_top_SDC) NUM_CORES=$(THREADS) \
  ECO_START=$(BUILD)/ste_top ECO_TAPS=$(UNKNOWN_BUILD)/taps.tcl

.PHONY: eco-unknown eco-unknown-gds eco-unknown-image eco-unknown-backend eco-unknown-spares-image
eco-unknown: $(UNKNOWN_BUILD)/final.key ;
$(UNKNOWN_BUILD)/final.key: $$(call key_file,eco_unknown_writes,eco) | $(BUILD)/ste_top/final.key
	@echo "unknown-write change on the routed top"
	@mkdir -p $(UNKNOWN_BUILD)/logs
	@python3 $(UNKNOWN)/taps.py --netlist $(BUILD)/ste_top/final.v --liberty $(UNKNOWN_LIBERTY) \
	  --out $(UNKNOWN_BUILD)/taps.tcl | tee $(UNKNOWN_BUILD)/logs/taps.log
	@$(unknown_env) $(call route,$(UNKNOWN)/eco.tcl,$(UNKNOWN_BUILD)/logs/eco.log) \
	  || { echo "change failed, see $(UNKNOWN_BUILD)/logs/eco.log"; exit 1; }
	@grep "^eco" $(UNKNOWN_BUILD)/logs/eco.log
	@echo $(eco_unknown_writes_KEY_eco) > $@

eco-unknown-gds: $(UNKNOWN_BUILD)/final.gds ;
$(UNKNOWN_BUILD)/final.gds: $$(call key_file,eco_unknown_writes,gds) | $(UNKNOWN_BUILD)/final.key
	@echo "GDS of the changed top"
	@$(call stream,flow/gds.py,-rd def_file=$(UNKNOWN_BUILD)/final.def -rd out=$@ -rd top=ste_top \
	  -rd layer_map=$(PLATFORM)/sg13g2.map -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef" \
	  -rd layouts="$(CELL_LAYOUTS) $(BUILD)/ste_partition/final.gds" \
	  -rd lef_dirs="$(PLATFORM)/lef $(SRAM_VIEWS)/lef $(BUILD)/ste_partition/views" \
	  -rd gds_dirs="$(SRAM_VIEWS)/gds",$(UNKNOWN_BUILD)/logs/gds.log)
	@grep "^gds:" $(UNKNOWN_BUILD)/logs/gds.log

eco-unknown-image: $(UNKNOWN_BUILD)/final.png ;
$(UNKNOWN_BUILD)/final.png: $$(call key_file,eco_unknown_writes,final_image) | $(UNKNOWN_BUILD)/final.key
	@echo "picture of the changed top"
	@$(unknown_env) $(call draw,flow/final_image.tcl,$(UNKNOWN_BUILD)/logs/final_image.log)

eco-unknown-backend: eco-unknown-gds eco-unknown-image eco-unknown-synth

# Close-up of the used spares and the changed nets, for the run record, in
# 64 colors to keep it small. Highlights need OpenROAD's GUI, which draws
# offscreen here.
eco-unknown-spares-image: eco-unknown
	@$(unknown_env) ECO_NETS=$(UNKNOWN_BUILD)/reports/eco_nets.txt QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit \
	  -no_init -no_splash -threads $(THREADS) -log $(UNKNOWN_BUILD)/logs/spares_image.log $(UNKNOWN)/image.tcl > /dev/null
	@grep "^image:" $(UNKNOWN_BUILD)/logs/spares_image.log
	@convert $(UNKNOWN_BUILD)/eco_spares.png -colors 64 -strip PNG8:$(UNKNOWN_BUILD)/eco_spares.png

# Hand-off of the changed top beside release 2.0's levels. The manifest marks
# each of its files that differs from release 2.0's top. The change is built
# by a make of its own, as the levels are.
HANDOFF_CHANGES += ste_top_unknown_writes
HANDOFF_CHANGED += --changed ste_top_unknown_writes=ste_top
unknown_handoff_env = $(unknown_env) HANDOFF_DIR=$(HANDOFF)/ste_top_unknown_writes HANDOFF_WORK=$(HANDOFF)/work

.PHONY: handoff-unknown
handoff: handoff-unknown
handoff-unknown: handoff-levels
	@$(MAKE) --no-print-directory eco-unknown-backend
	@echo "hand-off files of the changed top"
	@rm -rf $(HANDOFF)/ste_top_unknown_writes $(HANDOFF)/work/ste_top_unknown_writes.json
	@mkdir -p $(HANDOFF)/ste_top_unknown_writes $(HANDOFF_LOGS)
	@$(unknown_handoff_env) $(call route,flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/ste_top_unknown_writes_netlist.log) \
	  || { echo "hand-off of the changed top failed"; exit 1; }
	@for mode in func shift; do MODE=$$mode $(unknown_handoff_env) \
	  $(call route,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/ste_top_unknown_writes_sdc_$$mode.log) || exit 1; done
	@for corner in slow typ fast; do VIEW_CORNER=$$corner $(unknown_handoff_env) \
	  $(call route,flow/handoff_views.tcl,$(HANDOFF_LOGS)/ste_top_unknown_writes_views_$$corner.log) || exit 1; done
	@$(call spare_list,$(UNKNOWN_BUILD)/final.def,$(UNKNOWN_BUILD)/spare_cells.csv) --used $(UNKNOWN_BUILD)/reports/eco_spares.txt
	@python3 scripts/handoff.py level ste_top --build $(BUILD) --out $(HANDOFF) --results $(UNKNOWN_BUILD) \
	  --part ste_top_unknown_writes --change "eco-unknown ($(UNKNOWN)/eco.tcl)" --target unknown --forbid $(HANDOFF_TOOL_NAMES)

# Bad inputs of the change's own checks: a start netlist whose write-0x0004
# decode is a NOR, and a spare listed as used that drives nothing.
UNKNOWN_REJECTS := $(UNKNOWN_BUILD)/rejects
.PHONY: eco-unknown-rejects
eco-unknown-rejects: eco-unknown
	@mkdir -p $(UNKNOWN_REJECTS)
	@sed 's/^ sg13g2_nand4_1 _17049_ / sg13g2_nor4_1 _17049_ /' $(BUILD)/ste_top/final.v > $(UNKNOWN_REJECTS)/decode.v
	@! cmp -s $(BUILD)/ste_top/final.v $(UNKNOWN_REJECTS)/decode.v || { echo "taps: the decode was not changed"; exit 1; }
	@$(call expect_rejected,$(UNKNOWN_REJECTS)/decode,python3 $(UNKNOWN)/taps.py --netlist $(UNKNOWN_REJECTS)/decode.v \
	  --liberty $(UNKNOWN_LIBERTY) --out $(UNKNOWN_REJECTS)/decode.tcl,^taps: FAIL: no net computes session_write_n)
	@{ cat $(UNKNOWN_BUILD)/reports/eco_spares.txt; echo spare_parser_0_0; } > $(UNKNOWN_REJECTS)/used.txt
	@$(call expect_rejected,$(UNKNOWN_REJECTS)/spares,$(call spare_list,$(UNKNOWN_BUILD)/final.def,$(UNKNOWN_REJECTS)/spares.csv) \
	  --used $(UNKNOWN_REJECTS)/used.txt,^spare cells: FAIL: spare_parser_0_0 is listed as used but drives nothing)
