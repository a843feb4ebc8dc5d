# Tools of the flow, included by the Makefile

THREADS := 4

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
OPENROAD := openroad

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>&1 | head -1; $(ROUTER) -version 2>&1 | head -1; $(EQUIVALENCE) --version 2>&1 | head -1)

# $(call synthesize,SETTINGS,OUT_DIR,SDC,RTL FILES,LOG)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(THREADS) "$(4)" > $(5) 2>&1

# $(call route,SCRIPT,LOG): a stage script in the router, with the variables of the stage in the environment
route = TOOL_OPTIONS=tools/router.tcl $(ROUTER) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# $(call draw,SCRIPT,LOG): OpenROAD draws the pictures, since the router has no GUI
draw = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# $(call inspect,SCRIPT,LOG): a check of the project's own on a DEF, in OpenROAD
inspect = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# $(call prove,LEVEL,NETLIST,RTL FILES,LOG)
prove = tools/equiv.sh $(1) $(2) $(THREADS) "$(3)" > $(4) 2>&1

# $(call stream,SCRIPT,-rd NAME=VALUE ...,LOG): KLayout writes the GDS
KLAYOUT := klayout
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LAYOUTS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
stream = $(KLAYOUT) -zz -r $(1) $(2) > $(3) 2>&1

# $(call synthesize_unit,TOP,NETLIST,RTL FILES,LOG): a small unit alone at the
# typical corner, for the test generator's own test
synthesize_unit = $(SYNTHESIS) --top $(1) --lib $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --lef $(PLATFORM)/lef/sg13g2_tech.lef --threads 1 --dont-use 'sg13g2_sdf*' --same-polarity -o $(2) $(3) > $(4) 2>&1
