# Gated-point count in the status record: a functional change on the routed
# top of release 1.0. The patches apply to a copy of the sources in the build
# folder; the checkout and release 1.0's stages stay as they are.

GATED := eco/gated_count
GATED_BUILD := $(BUILD)/eco_gated_count
GATED_SOURCES := $(GATED_BUILD)/src
GATED_PATCHES := $(GATED)/rtl.patch $(GATED)/doc.patch $(GATED)/bench.patch
GATED_RTL := $(GATED_SOURCES)/rtl/ste_pkg.sv $(filter-out $(GATED_SOURCES)/rtl/ste_pkg.sv,$(sort $(addprefix $(GATED_SOURCES)/,$(wildcard rtl/*.sv))))

eco_gated_count_KEY_sources := $(call digest,$(RTL) $(wildcard model/* tb/* doc/*.rst) $(GATED_PATCHES))
eco_gated_count_KEY_synth := $(call digest_text,$(eco_gated_count_KEY_sources) $(ste_top_KEY_synth))

.PHONY: eco-gated-sources eco-gated-synth
eco-gated-sources: $(GATED_SOURCES)/applied ;
$(GATED_SOURCES)/applied: $$(call key_file,eco_gated_count,sources)
	@echo "sources of the gated-count change"
	@rm -rf $(GATED_SOURCES) && mkdir -p $(GATED_SOURCES)
	@cp -r rtl model tb doc $(GATED_SOURCES)/
	@for patch in $(GATED_PATCHES); do \
	  test ! -s $$patch || patch -d $(GATED_SOURCES) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	@touch $@

# The patched RTL is synthesized with release 1.0's settings and constraints.
eco-gated-synth: $(GATED_BUILD)/1_synth.v ;
$(GATED_BUILD)/1_synth.v: $$(call key_file,eco_gated_count,synth) | $(GATED_SOURCES)/applied
	@echo "synthesis of the patched top"
	@mkdir -p $(GATED_BUILD)/logs
	@$(call synthesize,flow/ste_top.tcl,$(GATED_BUILD),$(ste_top_SDC),$(GATED_RTL),$(GATED_BUILD)/logs/synth.log)
	@cat $(GATED_BUILD)/1_synth_cells.txt

# The change on release 1.0's routed top, its GDS and its picture
eco_gated_count_KEY_eco := $(call digest_text,$(eco_gated_count_KEY_synth) $(ste_top_KEY_eco) \
  $(call digest,$(GATED)/patch_cells.py $(GATED)/eco.tcl flow/common.tcl flow/route_procs.tcl tools/router.tcl))
eco_gated_count_KEY_gds := $(call digest_text,$(eco_gated_count_KEY_eco) $(call digest,flow/gds.py))
eco_gated_count_KEY_final_image := $(call digest_text,$(eco_gated_count_KEY_eco) $(call digest,flow/final_image.tcl))
gated_env = RESULTS=$(GATED_BUILD) SETTINGS=flow/ste_top.tcl SDC=$(ste_top_SDC) NUM_CORES=$(THREADS) \
  ECO_START=$(BUILD)/ste_top ECO_PATCH=$(GATED_BUILD)/patch_cells.tcl

.PHONY: eco-gated eco-gated-gds eco-gated-image eco-gated-backend
eco-gated: $(GATED_BUILD)/final.key ;
$(GATED_BUILD)/final.key: $$(call key_file,eco_gated_count,eco) | $(GATED_BUILD)/1_synth.v $(BUILD)/ste_top/final.key
	@echo "gated-count change on the routed top"
	@python3 $(GATED)/patch_cells.py --before $(BUILD)/ste_top/1_synth.v --after $(GATED_BUILD)/1_synth.v \
	  --out $(GATED_BUILD)/patch_cells.tcl | tee $(GATED_BUILD)/logs/patch_cells.log
	@$(gated_env) $(call route,$(GATED)/eco.tcl,$(GATED_BUILD)/logs/eco.log) || { echo "change failed, see $(GATED_BUILD)/logs/eco.log"; exit 1; }
	@grep "^eco" $(GATED_BUILD)/logs/eco.log
	@echo $(eco_gated_count_KEY_eco) > $@

eco-gated-gds: $(GATED_BUILD)/final.gds ;
$(GATED_BUILD)/final.gds: $$(call key_file,eco_gated_count,gds) | $(GATED_BUILD)/final.key
	@echo "GDS of the changed top"
	@$(call stream,flow/gds.py,-rd def_file=$(GATED_BUILD)/final.def -rd out=$@ -rd top=ste_top \
	  -rd layer_map=$(PLATFORM)/sg13g2.map -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef" \
	  -rd layouts="$(CELL_LAYOUTS) $(BUILD)/ste_partition/final.gds" \
	  -rd lef_dirs="$(PLATFORM)/lef $(SRAM_VIEWS)/lef $(BUILD)/ste_partition/views" \
	  -rd gds_dirs="$(SRAM_VIEWS)/gds",$(GATED_BUILD)/logs/gds.log)
	@grep "^gds:" $(GATED_BUILD)/logs/gds.log

eco-gated-image: $(GATED_BUILD)/final.png ;
$(GATED_BUILD)/final.png: $$(call key_file,eco_gated_count,final_image) | $(GATED_BUILD)/final.key
	@echo "picture of the changed top"
	@$(gated_env) $(call draw,flow/final_image.tcl,$(GATED_BUILD)/logs/final_image.log)

eco-gated-backend: eco-gated-gds eco-gated-image

# Hand-off of the changed top beside the release 1.0 levels. The manifest
# marks each of its files that differs from release 1.0's top.
HANDOFF_CHANGES += ste_top_gated_count
HANDOFF_CHANGED += --changed ste_top_gated_count=ste_top
gated_handoff_env = $(gated_env) HANDOFF_DIR=$(HANDOFF)/ste_top_gated_count HANDOFF_WORK=$(HANDOFF)/work

# The change is built by a make of its own, as the levels are, since this
# make's keys were taken before the partition was routed and would build the
# top again against the partition's placed views.
.PHONY: handoff-gated
handoff: handoff-gated
handoff-gated: handoff-levels
	@$(MAKE) --no-print-directory eco-gated-backend
	@echo "hand-off files of the changed top"
	@rm -rf $(HANDOFF)/ste_top_gated_count $(HANDOFF)/work/ste_top_gated_count.json && mkdir -p $(HANDOFF)/ste_top_gated_count $(HANDOFF_LOGS)
	@$(gated_handoff_env) $(call route,flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/ste_top_gated_count_netlist.log) \
	  || { echo "hand-off of the changed top failed"; exit 1; }
	@for mode in func shift; do MODE=$$mode $(gated_handoff_env) \
	  $(call route,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/ste_top_gated_count_sdc_$$mode.log) || exit 1; done
	@for corner in slow typ fast; do VIEW_CORNER=$$corner $(gated_handoff_env) \
	  $(call route,flow/handoff_views.tcl,$(HANDOFF_LOGS)/ste_top_gated_count_views_$$corner.log) || exit 1; done
	@python3 scripts/handoff.py level ste_top --build $(BUILD) --out $(HANDOFF) --results $(GATED_BUILD) \
	  --part ste_top_gated_count --change "eco-gated ($(GATED)/eco.tcl)" --target gated --forbid $(HANDOFF_TOOL_NAMES)

# Picture of where the change's cells went, for the run record. Highlights
# need OpenROAD's GUI, which draws offscreen here.
.PHONY: eco-gated-cells-image
eco-gated-cells-image: eco-gated
	@$(gated_env) ECO_CELLS=$(GATED_BUILD)/reports/eco_cells.txt QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit \
	  -no_init -no_splash -threads $(THREADS) -log $(GATED_BUILD)/logs/cells_image.log $(GATED)/image.tcl > /dev/null
	@grep "^image:" $(GATED_BUILD)/logs/cells_image.log
