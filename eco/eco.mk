# Revision B0

B0_BUILD = $(BUILD)/b0
B0_FLOW_DIR = $(B0_BUILD)/flow
ECO_DIR = $(BUILD)/eco

# Sources of B0: a copy of rtl/ and tb/ with the patches of eco/ applied
B0_RTL_PATCH = eco/rtl.patch
B0_TB_PATCH = $(wildcard eco/tb.patch)
B0_SOURCES = $(B0_BUILD)/sources.txt
B0_RTL_FILES = $(patsubst rtl/%,$(B0_BUILD)/rtl/%,$(RTL_FILES))
B0_DESIGN = $(B0_BUILD)/design.json

$(B0_SOURCES): $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/models/*.sv) $(B0_RTL_PATCH) $(B0_TB_PATCH) design.json eco/design_b0.py
	@rm -rf $(B0_BUILD)/rtl $(B0_BUILD)/tb
	@mkdir -p $(B0_BUILD)
	@cp -r rtl tb $(B0_BUILD)/
	@echo "b0: applying $(B0_RTL_PATCH) to $(B0_BUILD)/rtl"
	@patch -p1 -s -d $(B0_BUILD) --no-backup-if-mismatch < $(B0_RTL_PATCH)
	@$(if $(B0_TB_PATCH),echo "b0: applying $(B0_TB_PATCH) to $(B0_BUILD)/tb" && patch -p1 -s -d $(B0_BUILD) --no-backup-if-mismatch < $(B0_TB_PATCH),echo "b0: no bench patch, the bench is copied as it is")
	@$(PYTHON) eco/design_b0.py --design design.json --root $(B0_BUILD) --out $(B0_DESIGN)
	@sha256sum $(B0_RTL_FILES) $(B0_BUILD)/tb/*.sv > $@

$(B0_DESIGN): $(B0_SOURCES)

.PHONY: b0-sources b0-synth
b0-sources: $(B0_SOURCES)

# Synthesis of B0 in full, by the same rule and settings as A0's, in the B0 build folder.
# B0 is detail-routed in the ECO stage, so the macro channel check there reads that
# stage's router report, as A0's reads the route stage's.
B0_ROUTE_DRC_REPORT = $(B0_FLOW_DIR)/reports/7_1_route_drc.rpt
B0_MAKE = $(MAKE) --no-print-directory BUILD=$(B0_BUILD) RTL_FILES="$(B0_RTL_FILES)" ROUTE_DRC_REPORT=$(B0_ROUTE_DRC_REPORT)
B0_SYNTH_NETLIST = $(B0_FLOW_DIR)/1_synth.v

$(B0_SYNTH_NETLIST): $(B0_SOURCES) FORCE
	@$(B0_MAKE) $@

b0-synth: $(B0_SYNTH_NETLIST)

# ECO on A0's routed database. A0's final stage fills that database, and the
# B0 stages fill theirs the same way, so the start carries no fill. Its netlist
# feeds the patch, and its DEF the comparisons.
ECO_START ?= $(FLOW_DIR)/5_route.odb
B0_MACRO_VIEWS = $(foreach macro,$(MACROS),$(B0_FLOW_DIR)/views/$(macro).lib)
ECO_ENV = $(FLOW_ENV) B0_MARGIN=0 FLOW_DIR=$(B0_FLOW_DIR) MACRO_VIEWS="$(B0_MACRO_VIEWS)" ECO_START=$(ECO_START) ECO_DIR=$(ECO_DIR) \
	PHYSICAL_CELLS="$(PHYSICAL_CELLS)" FILL_CELLS="$(FILL_CELLS)"

$(ECO_DIR)/start.v $(ECO_DIR)/start.def &: $(ECO_START) eco/7_0_netlist.tcl $(B0_SYNTH_NETLIST)
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco: netlist of $(ECO_START)"
	@$(ECO_ENV) $(PNR) -log $(ECO_DIR)/logs/7_0_netlist.log eco/7_0_netlist.tcl > /dev/null || \
		{ tail -20 $(ECO_DIR)/logs/7_0_netlist.log; exit 1; }

include tools/eco.mk

# Netlist patch, then the ECO stage on the routed database. New cells whose logic
# lies within this many microns of the B0 room are placed in it.
ECO_FLOORPLAN ?= $(dir $(ECO_START))floorplan
ECO_ROOM_MARGIN ?= 10
ECO_STAGE_ENV = $(ECO_ENV) ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl ECO_FLOORPLAN=$(ECO_FLOORPLAN) \
	TIE_HIGH_CELL=TIEHIx1_ASAP7_75t_L TIE_LOW_CELL=TIELOx1_ASAP7_75t_L ECO_ROOM_MARGIN=$(ECO_ROOM_MARGIN)

$(B0_FLOW_DIR)/7_1_eco.odb: $(ECO_START) $(ECO_PATCH_DIR)/patch.json eco/7_1_eco.tcl flow/common.tcl flow/scan.tcl flow/clock_room.tcl
	@mkdir -p $(B0_FLOW_DIR)/logs $(B0_FLOW_DIR)/reports
	@echo "eco: stage on $(ECO_START), log in $(B0_FLOW_DIR)/logs/7_1_eco.log"
	@start=$$(date +%s); \
	$(ECO_STAGE_ENV) $(PNR) -log $(B0_FLOW_DIR)/logs/7_1_eco.log eco/7_1_eco.tcl > /dev/null || \
		{ tail -30 $(B0_FLOW_DIR)/logs/7_1_eco.log; exit 1; }; \
	echo "7_1_eco $$(( $$(date +%s) - start )) s" >> $(B0_FLOW_DIR)/reports/stage_times.txt
	@cat $(B0_FLOW_DIR)/reports/7_1_eco.txt

# Routed repair by A0's own stage script, one corner a session as in A0's flow: hold,
# setup, then hold again. A0 meets both, so only paths through the change are mended.
# The sessions take the ECO's own router settings, which repair for any gain and
# hold the frozen clock tree.
define eco_repair_rule
$(B0_FLOW_DIR)/$(3).odb: $(B0_FLOW_DIR)/$(2).odb flow/5_2_repair.tcl flow/common.tcl $(ECO_PNR_HOOKS)
	@echo "eco: repair at the $(1) corner, log in $(B0_FLOW_DIR)/logs/$(3).log"
	@start=$$$$(date +%s); \
	$$(ECO_ENV) PNR_HOOKS=$(ECO_PNR_HOOKS) VIEW_CORNER=$(1) REPAIR_FROM=$(2) REPAIR_TO=$(3) $$(PNR) -log $(B0_FLOW_DIR)/logs/$(3).log flow/5_2_repair.tcl > /dev/null || \
		{ tail -30 $(B0_FLOW_DIR)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$$$(( $$$$(date +%s) - start )) s" >> $(B0_FLOW_DIR)/reports/stage_times.txt
endef
$(eval $(call eco_repair_rule,fast,7_1_eco,7_2_hold))
$(eval $(call eco_repair_rule,slow,7_2_hold,7_2_setup))
$(eval $(call eco_repair_rule,fast,7_2_setup,5_route))

$(B0_FLOW_DIR)/5_route.def: $(B0_FLOW_DIR)/5_route.odb
	@test -f $@

# A0's floorplan settings, which the final stage's checks read
$(B0_FLOW_DIR)/floorplan/floorplan.tcl: $(ECO_FLOORPLAN)/floorplan.tcl $(ECO_FLOORPLAN)/macros.tcl
	@mkdir -p $(@D)
	@cp $^ $(@D)/

# Fill, final netlist, GDS, reports, picture and hand-off views of B0, made by A0's
# own rules in the B0 build folder from the ECO's routed database, which those
# rules must take as it is
B0_KEEP = -o $(B0_FLOW_DIR)/5_route.odb -o $(B0_FLOW_DIR)/floorplan/floorplan.tcl
B0_FINAL_FILES = $(B0_FLOW_DIR)/6_final.gds $(B0_FLOW_DIR)/6_final.v $(B0_FLOW_DIR)/6_final.png \
	$(foreach mode,$(FINAL_MODES),$(B0_FLOW_DIR)/reports/6_final_$(mode).txt)
B0_VIEWS = $(patsubst $(FLOW_DIR)/%,$(B0_FLOW_DIR)/%,$(HANDOFF_VIEWS))

.PHONY: eco b0-route b0-netlist b0-final b0-views b0-compare b0-scan-shift
b0-route: $(B0_FLOW_DIR)/5_route.odb

b0-netlist: $(B0_FLOW_DIR)/5_route.odb $(B0_FLOW_DIR)/floorplan/floorplan.tcl
	@$(B0_MAKE) $(B0_KEEP) $(B0_FLOW_DIR)/6_final.v $(B0_FLOW_DIR)/6_final.def

b0-final: b0-netlist
	@$(B0_MAKE) $(B0_KEEP) $(B0_FINAL_FILES)

b0-views: b0-final
	@$(B0_MAKE) $(B0_KEEP) $(B0_VIEWS)

# Supply straps on M1 to M7, macro places and the cells of A0 moved or resized,
# against A0's routed database
COMPARED_SUPPLY_LAYERS ?= M1 M2 M3 M4 M5 M6 M7

ECO_MAX_CHANGED ?= 300

b0-compare: b0-netlist $(ECO_DIR)/start.def
	$(PYTHON) eco/compare_def.py $(ECO_DIR)/start.def $(B0_FLOW_DIR)/6_final.def \
		--layers $(COMPARED_SUPPLY_LAYERS) --macros $(MACROS) --fill $(FILL_CELLS) --max-changed $(ECO_MAX_CHANGED)

# B0's final layout timed at the 1.2 GHz grade
.PHONY: b0-grade-1-2
b0-grade-1-2: b0-final
	@$(B0_MAKE) $(B0_KEEP) grade-1-2

# Scan shift through every chain of B0's final netlist
b0-scan-shift: b0-final
	@$(B0_MAKE) scan-shift

# The ECO through detailed routing and fill, its equivalence and the layout comparison
eco: b0-equivalence b0-compare

# Picture of the changed region for the run record: A0's cells against B0's final
# ones in the room that the ECO stage names, fill aside
runs/eco_b0_region.png: $(ECO_DIR)/start.def $(B0_FLOW_DIR)/6_final.def $(B0_FLOW_DIR)/reports/7_1_eco_cells.txt eco/region_image.py
	$(PYTHON) eco/region_image.py --start $(ECO_DIR)/start.def --final $(B0_FLOW_DIR)/6_final.def \
		--cells $(B0_FLOW_DIR)/reports/7_1_eco_cells.txt --lef $(CELL_LEFS) $(MACRO_LEFS) --fill $(FILL_CELLS) \
		--width 1600 --out $@

$(B0_FLOW_DIR)/6_final.def $(B0_FLOW_DIR)/reports/7_1_eco_cells.txt: b0-netlist
