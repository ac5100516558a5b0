# Layout flow

BUILD ?= build
PYTHON ?= python3

TOP ?= tlb_stage
FLOW_DIR = $(BUILD)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# Design sources, packages first
RTL_FILES ?= $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

# Walk slots: the top's own default, so that the netlist matches the RTL as it stands.
# A value given on the command line is passed to synthesis as a parameter.
WALK_SLOTS ?= $(shell sed -n 's/^ *parameter int WALK_SLOTS *= *\([0-9]*\).*/\1/p' rtl/$(TOP).sv)
SYNTH_PARAMETERS ?= $(if $(filter-out file,$(origin WALK_SLOTS)),WALK_SLOTS=$(WALK_SLOTS))

# Cells: LVT first, SLVT where a path needs it, at the slow and fast corners
VT_LIST ?= LVT SLVT
LIB_GROUPS = SIMPLE_%_nldm_211120.lib.gz AO_%_nldm_211120.lib.gz OA_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz SEQ_%_nldm_220123.lib
SLOW_LIBS = $(foreach vt,$(VT_LIST),$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_SS,$(group))))
FAST_LIBS = $(foreach vt,$(VT_LIST),$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_FF,$(group))))
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
VT_TAGS = $(foreach vt,$(VT_LIST),$(patsubst %VT,%,$(subst LVT,L,$(subst SLVT,SL,$(vt)))))
CELL_LEFS = $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Macros and their timing views without power groups
STAGING_MACRO ?= fakeram7_128x64
WALK_CACHE_MACRO ?= fakeram_32x46
MACROS = $(STAGING_MACRO) $(WALK_CACHE_MACRO)
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_VIEWS = $(foreach macro,$(MACROS),$(FLOW_DIR)/views/$(macro).lib)

# Outline, fixed at RTL freeze
DIE_WIDTH ?= 223.56
DIE_HEIGHT ?= 111.78

# Floorplan targets from the plan; utilization and growth are reported against the outline
UTILIZATION ?= 0.62
CELL_GROWTH ?= 0.14
MACRO_HALO ?= 1.0
KEEPOUT ?= 15.0
KEEPOUT_HALO ?= 2.0
KEEPOUT_X ?= 0.35
CORE_MARGIN_X ?= 1.296
CORE_MARGIN_Y ?= 2.16
STAGING_CHANNEL ?= 16.0
WALK_CACHE_CHANNEL ?= 8.0
ROW_CHANNEL ?= 20.0
CHANNEL_DENSITY ?= 60
B0_DENSITY ?= 50

# Design-in for revision B0: flops that join the fill buffer's clock leaves and scan chain
B0_FLOPS ?= 2
B0_FLOP_CELL ?= SDFHx1_ASAP7_75t_L

# Instances found by name
LOG_MACROS ?= *log*
FILL_BUFFER_CELLS ?= *fill_buffer*

# Region of the L2 arbiter at the L2 response pins, and the cells and pins that set it
L2_ARBITER_CELLS ?= *u_l2_arbiter*
L2_RESPONSE_PINS ?= l2_rsp_*
L2_ARBITER_REGION_WIDTH ?= 30
L2_ARBITER_REGION_HEIGHT ?= 14

# Rows, taps, fill, pins and layers
PLACE_SITE ?= asap7sc7p5t
TAP_CELL ?= TAPCELL_ASAP7_75t_L
TAP_DISTANCE ?= 25
FILL_CELLS ?= $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
PHYSICAL_CELLS ?= $(FILL_CELLS) $(TAP_CELL)
PIN_LAYER_HORIZONTAL ?= M4
PIN_LAYER_VERTICAL ?= M5
SIGNAL_LAYERS ?= M2-M7
CLOCK_LAYERS ?= M4-M7
PLACE_DENSITY ?= 0.68

# Clock tree and hold. BUFx4 leaves, at 45 to 55 ps a stage, moved most when
# their routed load differed from the estimate, so the tree starts at BUFx8.
# CLOCK_SKEW_MAX is the skew that the tree is built for, judged by the clock
# report and by the B0 design-in. The tree builder's limit holds its own reserve
# for routing and comes out a few ps over it: a limit of 30 ps built 33.7 ps on
# estimated wires and read 30.2 ps routed, a limit of 20 ps built 17.3 ps and
# read 23.7 ps routed (runs/clock_tree_skew.rst). The balancing rounds on the
# standing and routed tree aim at 12 ps: at 1.3 GHz an aim of 20 ps read 26.9 ps
# routed and 12 ps read 24.2 ps (runs/grade_1_3_ghz.rst).
CTS_BUFFERS ?= BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
CLOCK_SKEW_MAX ?= 30
CTS_MAX_SKEW ?= 20
CTS_BALANCE_SKEW ?= 12
CTS_GATE_CELL ?= ICGx3_ASAP7_75t_L
CTS_GATE_REACH ?= 10

# Clock-pin slew bound: sign-off's 60 ps at the typical corner, held at the slow one
CLOCK_SLEW_MAX ?= 60

# Slew bound of the sessions that hold the fast corner alone: the slow corner's
# Liberty limit of 320 ps over the kit's slow-to-fast slew ratio of about 2.2
FAST_SLEW_MAX ?= 145

# Slack that the repairs aim for, as margin for the revision B0 changes. The
# router's extraction reads fast-corner hold about 5 ps better than sign-off's.
SETUP_MARGIN ?= 20
HOLD_MARGIN ?= 15

# Setup slack kept beyond SETUP_MARGIN on the paths from the fill-buffer entries
# into the banks, the staging state and the tracker, where revision B0 adds its
# flags to the staging write-enable term with the clock tree frozen. Its ECO cost
# 3.6 ps of setup at 1.2 GHz, and the A0 sign-off margin is 10 ps.
B0_MARGIN ?= 15
FILL_BUFFER_ENTRIES ?= u_fill_buffer.g_entry*
STAGING_WRITE_TARGETS ?= g_bank* u_state.* u_tracker.*
DONT_USE_CELLS ?= $(SYNTH_DONT_USE)

# Threshold-voltage recovery after the routed setup repair. Release 1.0 had
# 14.1% SLVT cells; the clock gates of release 1.1 changed synthesis and left
# 15.0%, though over 2,000 SLVT cells had 138 ps of setup slack or more. Cells
# with at least VT_SWAP_SLACK go to LVT until SLVT_SHARE_AIM is reached.
SLVT_SHARE_AIM ?= 13.0
VT_SWAP_SLACK ?= 100

FLOW_ENV = TOP=$(TOP) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" MACRO_VIEWS="$(MACRO_VIEWS)" \
	SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	STAGING_MACRO=$(STAGING_MACRO) WALK_CACHE_MACRO=$(WALK_CACHE_MACRO) \
	LOG_MACROS="$(LOG_MACROS)" FILL_BUFFER_CELLS="$(FILL_BUFFER_CELLS)" \
	PLACE_SITE=$(PLACE_SITE) TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(TAP_DISTANCE) MACRO_HALO=$(MACRO_HALO) \
	PIN_LAYER_HORIZONTAL=$(PIN_LAYER_HORIZONTAL) PIN_LAYER_VERTICAL=$(PIN_LAYER_VERTICAL) \
	SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) PLACE_DENSITY=$(PLACE_DENSITY) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" PNR_HOOKS=$(PNR_HOOKS) \
	CTS_BUFFERS="$(CTS_BUFFERS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_MAX_SKEW=$(CTS_MAX_SKEW) \
	CTS_BALANCE_SKEW=$(CTS_BALANCE_SKEW) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	FAST_SLEW_MAX=$(FAST_SLEW_MAX) B0_MARGIN=$(B0_MARGIN) FILL_BUFFER_ENTRIES="$(FILL_BUFFER_ENTRIES)" \
	STAGING_WRITE_TARGETS="$(STAGING_WRITE_TARGETS)"

# Content stamps: each is rewritten only when the text or files that it sums change,
# so a stage reruns when its inputs differ, not when they were only touched
STAMP = $(FLOW_DIR)/stamps
define write_stamp
	@mkdir -p $(STAMP)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Macro timing views
$(FLOW_DIR)/views/%.lib: $(LIB_DIR)/%.lib flow/macro_views.py
	$(PYTHON) flow/macro_views.py --out $(FLOW_DIR)/views $<

$(STAMP)/synth.txt: FORCE $(MACRO_VIEWS) $(RTL_FILES) $(FUNC_SDC)
	$(call write_stamp,$(SYNTH_PARAMETERS) $(VT_LIST),$(MACRO_VIEWS) $(RTL_FILES) $(FUNC_SDC))

$(SYNTH_NETLIST): $(STAMP)/synth.txt

# Cells of each unit
$(FLOW_DIR)/synth/units.txt: $(SYNTH_NETLIST) flow/unit_cells.py
	$(PYTHON) flow/unit_cells.py --netlist $< --lef $(CELL_LEFS) $(MACRO_LEFS) --detail u_walk_engine --walk-slots $(WALK_SLOTS) --out $@

# Core and keep-out in the fixed outline, the utilization of the synthesized
# area, macro places and pin regions
FLOORPLAN_FILES = $(FLOW_DIR)/floorplan/floorplan.tcl $(FLOW_DIR)/floorplan/macros.tcl $(FLOW_DIR)/floorplan/pins.tcl

$(FLOW_DIR)/floorplan/floorplan.json: $(SYNTH_NETLIST) flow/floorplan.py flow/lef_sizes.py
	@mkdir -p $(@D)
	$(PYTHON) flow/floorplan.py --netlist $< --lef $(CELL_LEFS) $(MACRO_LEFS) --die-width $(DIE_WIDTH) --die-height $(DIE_HEIGHT) \
		--utilization $(UTILIZATION) --growth $(CELL_GROWTH) --macro-halo $(MACRO_HALO) --keepout $(KEEPOUT) \
		--keepout-halo $(KEEPOUT_HALO) --keepout-x $(KEEPOUT_X) --margin-x $(CORE_MARGIN_X) --margin-y $(CORE_MARGIN_Y) \
		--tap $(TAP_CELL) --tap-distance $(TAP_DISTANCE) --json $@ --tcl $(FLOW_DIR)/floorplan/floorplan.tcl

$(FLOW_DIR)/floorplan/floorplan.tcl: $(FLOW_DIR)/floorplan/floorplan.json

$(FLOW_DIR)/floorplan/macros.json: $(FLOW_DIR)/floorplan/floorplan.json flow/macros.py
	$(PYTHON) flow/macros.py --floorplan $< --lef $(MACRO_LEFS) --staging $(STAGING_MACRO) \
		--walk-cache $(WALK_CACHE_MACRO) --staging-channel $(STAGING_CHANNEL) \
		--walk-cache-channel $(WALK_CACHE_CHANNEL) --row-channel $(ROW_CHANNEL) \
		--channel-density $(CHANNEL_DENSITY) --b0-density $(B0_DENSITY) --json $@ --tcl $(FLOW_DIR)/floorplan/macros.tcl

$(FLOW_DIR)/floorplan/macros.tcl: $(FLOW_DIR)/floorplan/macros.json

$(FLOW_DIR)/floorplan/pins.tcl: $(FLOW_DIR)/floorplan/floorplan.json $(FLOW_DIR)/floorplan/macros.json flow/pins.py
	$(PYTHON) flow/pins.py --floorplan $< --macros $(FLOW_DIR)/floorplan/macros.json --tcl $@

# Layout stages, each saving its database
STAGES = 2_1_floorplan 2_2_macros 2_3_pins 2_floorplan 3_1_scan 3_place 4_1_cts 4_2_cts 4_cts 5_1_grt 5_2_route 5_2_hold 5_2_setup 5_route 6_final
STAGE_SCRIPT_2_1_floorplan = flow/2_1_floorplan.tcl flow/scan.tcl
STAGE_SCRIPT_2_2_macros = flow/2_2_macros.tcl
STAGE_SCRIPT_2_3_pins = flow/2_3_pins.tcl
STAGE_SCRIPT_2_floorplan = flow/2_4_grid.tcl
STAGE_SCRIPT_3_1_scan = flow/3_1_scan.tcl flow/scan.tcl
STAGE_SCRIPT_3_place = flow/3_2_place.tcl
STAGE_INPUT_2_1_floorplan = $(SYNTH_NETLIST) $(FLOW_DIR)/floorplan/floorplan.tcl $(FUNC_SDC)
STAGE_INPUT_2_2_macros = $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/floorplan/macros.tcl
STAGE_INPUT_2_3_pins = $(FLOW_DIR)/2_2_macros.odb $(FLOW_DIR)/floorplan/pins.tcl
STAGE_INPUT_2_floorplan = $(FLOW_DIR)/2_3_pins.odb
STAGE_INPUT_3_1_scan = $(FLOW_DIR)/2_floorplan.odb $(FUNC_SDC)
STAGE_INPUT_3_place = $(FLOW_DIR)/3_1_scan.odb $(FUNC_SDC)
STAGE_SCRIPT_4_1_cts = flow/4_1_cts.tcl flow/clock_room.tcl
STAGE_SCRIPT_4_2_cts = flow/4_2_cts_repair.tcl
STAGE_SCRIPT_4_cts = flow/4_3_cts_hold.tcl
STAGE_SCRIPT_5_1_grt = flow/5_1_grt.tcl
STAGE_SCRIPT_5_2_route = flow/5_2_route.tcl
STAGE_SCRIPT_5_2_hold = flow/5_2_repair.tcl
STAGE_SCRIPT_5_2_setup = flow/5_2_repair.tcl
STAGE_SCRIPT_5_route = flow/5_2_repair.tcl
STAGE_INPUT_4_1_cts = $(FLOW_DIR)/3_place.odb $(FUNC_SDC)
STAGE_INPUT_4_2_cts = $(FLOW_DIR)/4_1_cts.odb $(FUNC_SDC)
STAGE_INPUT_4_cts = $(FLOW_DIR)/4_2_cts.odb $(FUNC_SDC)
STAGE_INPUT_5_1_grt = $(FLOW_DIR)/4_cts.odb $(FUNC_SDC)
STAGE_INPUT_5_2_route = $(FLOW_DIR)/5_1_grt.odb
STAGE_INPUT_5_2_hold = $(FLOW_DIR)/5_2_route.odb $(FUNC_SDC)
STAGE_INPUT_5_2_setup = $(FLOW_DIR)/5_2_hold.odb $(FUNC_SDC) flow/vt_recovery.tcl
STAGE_INPUT_5_route = $(FLOW_DIR)/5_2_setup.odb $(FUNC_SDC)

# Repairs after the tree time one corner a session. With both corners loaded,
# the port budgets counted from a register near the mean of neither, and the
# slow corner's port paths read 12.5 ps better than sign-off reads them. Hold
# at the fast corner is repaired ahead of each slow-corner session, which mends
# the setup paths that the hold buffers slowed, and once more at the end for the
# few hold paths that the setup repair shortened.
STAGE_ENV_4_2_cts = VIEW_CORNER=slow
STAGE_ENV_4_cts = VIEW_CORNER=fast
STAGE_ENV_5_1_grt = VIEW_CORNER=slow
STAGE_ENV_5_2_route = VIEW_CORNER=slow
STAGE_ENV_5_2_hold = VIEW_CORNER=fast REPAIR_FROM=5_2_route REPAIR_TO=5_2_hold
STAGE_ENV_5_2_setup = VIEW_CORNER=slow REPAIR_FROM=5_2_hold REPAIR_TO=5_2_setup \
	SLVT_SHARE_AIM=$(SLVT_SHARE_AIM) VT_SWAP_SLACK=$(VT_SWAP_SLACK)
STAGE_ENV_5_route = VIEW_CORNER=fast REPAIR_FROM=5_2_setup REPAIR_TO=5_route
STAGE_ENV_2_3_pins = L2_ARBITER_CELLS="$(L2_ARBITER_CELLS)" L2_RESPONSE_PINS="$(L2_RESPONSE_PINS)" \
	L2_ARBITER_REGION_WIDTH=$(L2_ARBITER_REGION_WIDTH) L2_ARBITER_REGION_HEIGHT=$(L2_ARBITER_REGION_HEIGHT)
STAGE_ENV_4_1_cts = CTS_GATE_CELL=$(CTS_GATE_CELL) CTS_GATE_REACH=$(CTS_GATE_REACH) \
	B0_FLOPS=$(B0_FLOPS) B0_FLOP_CELL=$(B0_FLOP_CELL) CLOCK_SLEW_MAX=$(CLOCK_SLEW_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX)
STAGE_SCRIPT_6_final = flow/6_1_final.tcl
STAGE_INPUT_6_final = $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/floorplan/floorplan.tcl
STAGE_ENV_6_final = FILL_CELLS="$(FILL_CELLS)" PHYSICAL_CELLS="$(PHYSICAL_CELLS)"

define stage_rules
$(STAMP)/$(1).txt: FORCE $$(STAGE_INPUT_$(1)) $$(STAGE_SCRIPT_$(1)) flow/common.tcl $$(MACRO_VIEWS)
	$$(call write_stamp,$$(FLOW_ENV) $$(STAGE_ENV_$(1)),$$(STAGE_INPUT_$(1)) $$(STAGE_SCRIPT_$(1)) flow/common.tcl $$(MACRO_VIEWS) $$(wildcard $$(PNR_HOOKS)))

$(FLOW_DIR)/$(1).odb: $(STAMP)/$(1).txt
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "stage: $(1)"
	@start=$$$$(date +%s); \
		$$(FLOW_ENV) $$(STAGE_ENV_$(1)) $$(PNR) -log $(FLOW_DIR)/logs/$(1).log $$(firstword $$(STAGE_SCRIPT_$(1))) > /dev/null || \
		{ tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
		echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/stage_times.txt
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

# Files that a stage writes beside its database. The recipe makes make read
# their new times, so that the steps after them run again.
$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/3_place.odb
	@test -f $@
$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/5_route.odb
	@test -f $@
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb
	@test -f $@

# Hand-off views: abstract, netlist, constraints, and a timing model and parasitics for each corner
VIEWS_DIR = $(FLOW_DIR)/views
VIEW_CORNERS = slow fast
HANDOFF_VIEWS = $(VIEWS_DIR)/$(TOP).lef $(foreach mode,$(FINAL_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) $(VIEWS_DIR)/$(TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)

# Stage groups
FINAL_MODES = func shift
FINAL_REPORTS = $(foreach mode,$(FINAL_MODES),$(FLOW_DIR)/reports/6_final_$(mode).txt)

.PHONY: floorplan place place_report cts route final views
floorplan: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/synth/units.txt
place: $(FLOW_DIR)/3_place.def $(FLOW_DIR)/synth/units.txt place_report
cts: $(FLOW_DIR)/reports/4_cts_summary.txt
route: $(FLOW_DIR)/5_route.def $(FLOW_DIR)/reports/5_route_summary.txt
final: cts route $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v final_reports $(FLOW_DIR)/6_final.png
views: $(HANDOFF_VIEWS)

# Judge the placement: slow-corner setup with ideal clocks, density, congestion and a picture
place_report: $(FLOW_DIR)/reports/3_place.txt $(FLOW_DIR)/3_place.png

$(FLOW_DIR)/reports/3_place.txt: $(FLOW_DIR)/3_place.odb flow/3_3_report.tcl flow/path_summary.py
	@mkdir -p $(@D)
	@$(FLOW_ENV) $(PNR) -log $(FLOW_DIR)/logs/3_3_report.log flow/3_3_report.tcl > /dev/null
	@sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_DIR)/logs/3_3_report.log >> $@
	@echo >> $@
	@$(PYTHON) flow/path_summary.py $(FLOW_DIR)/reports/3_place_paths.txt --count 30 >> $@
	@cat $@

# Tree figures: insertion and skew from the tree builder, then slack behind the tree
$(FLOW_DIR)/reports/4_cts_summary.txt: $(FLOW_DIR)/4_cts.odb flow/path_summary.py
	@cat $(FLOW_DIR)/reports/4_cts.txt $(FLOW_DIR)/reports/4_cts_tree.txt > $@
	@grep -E "CTS-0098|CTS-0099|CTS-0100|CTS-0901" $(FLOW_DIR)/logs/4_1_cts.log >> $@
	@grep -E "^clock: " $(FLOW_DIR)/logs/4_1_cts.log >> $@
	@cat $(FLOW_DIR)/reports/4_cts_skew.txt $(FLOW_DIR)/reports/4_cts_design_in.txt >> $@
	@$(PYTHON) flow/path_summary.py $(FLOW_DIR)/reports/4_cts_paths.txt --count 20 >> $@
	@cat $@

# Routed figures: slack on extracted wires, router violations and wire length
$(FLOW_DIR)/reports/5_route_summary.txt: $(FLOW_DIR)/5_route.odb flow/5_3_report.tcl flow/path_summary.py
	@$(FLOW_ENV) $(PNR) -log $(FLOW_DIR)/logs/5_3_report.log flow/5_3_report.tcl > /dev/null
	@cat $(FLOW_DIR)/reports/5_route.txt > $@
	@grep -E "DRT-0199|DRT-9910|Total wire length =" $(FLOW_DIR)/logs/5_2_route.log | tail -3 >> $@
	@$(PYTHON) flow/path_summary.py $(FLOW_DIR)/reports/5_route_paths.txt --count 20 >> $@
	@cat $@

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.def flow/image.tcl
	@$(FLOW_ENV) IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=2400 $(IMAGE) flow/image.tcl > $(FLOW_DIR)/logs/image.log 2>&1

# Final parasitics, extracted from the final layout as sign-off extracts them
FINAL_SPEF = $(FLOW_DIR)/6_final.spef

$(FINAL_SPEF): $(FLOW_DIR)/6_final.def flow/6_2_extract.tcl
	@echo "extract: $@"
	@$(FLOW_ENV) EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(TIMER) flow/6_2_extract.tcl > $(FLOW_DIR)/logs/6_2_extract.log 2>&1 || \
		{ tail -30 $(FLOW_DIR)/logs/6_2_extract.log; exit 1; }

# Sequential libraries of the final report without the clock-gate arc conditions,
# which the timer reads as never switching where an enable is held at 1
GATE_VIEW_DIR = $(FLOW_DIR)/views/gates
gate_view = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(GATE_VIEW_DIR)/$(notdir $(lib)),$(lib)))
REPORT_SLOW_LIBS = $(call gate_view,$(SLOW_LIBS))
REPORT_FAST_LIBS = $(call gate_view,$(FAST_LIBS))

$(GATE_VIEW_DIR)/%.lib: $(LIB_DIR)/%.lib flow/gate_views.py
	$(PYTHON) flow/gate_views.py --out $(GATE_VIEW_DIR) $<

# Final figures of each mode as sign-off reads them, one corner a session, with sign-off's timer
FINAL_CORNERS = slow fast

define final_report_rules
$(FLOW_DIR)/reports/6_final_$(1)_$(2).txt: $(FLOW_DIR)/6_final.def $(FINAL_SPEF) flow/6_2_report.tcl $(FUNC_SDC) $(SHIFT_SDC) $(MACRO_VIEWS) \
		$(REPORT_SLOW_LIBS) $(REPORT_FAST_LIBS)
	@$$(FLOW_ENV) SLOW_LIBS="$(REPORT_SLOW_LIBS)" FAST_LIBS="$(REPORT_FAST_LIBS)" \
		REPORT_MODE=$(1) VIEW_CORNER=$(2) FINAL_SPEF=$(FINAL_SPEF) PNR_HOOKS= $$(TIMER) -log $(FLOW_DIR)/logs/6_2_report_$(1)_$(2).log flow/6_2_report.tcl > /dev/null || \
		{ tail -30 $(FLOW_DIR)/logs/6_2_report_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(eval $(call final_report_rules,$(mode),$(corner)))))

# Run the four sessions side by side, since each times on one thread for the most part
FINAL_REPORT_JOBS ?= 4

.PHONY: final_reports
final_reports: $(FINAL_SPEF) $(REPORT_SLOW_LIBS) $(REPORT_FAST_LIBS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(FINAL_REPORT_JOBS) $(FINAL_REPORTS) \
		THREADS=$$(( $(THREADS) / $(FINAL_REPORT_JOBS) > 0 ? $(THREADS) / $(FINAL_REPORT_JOBS) : 1 ))

$(FLOW_DIR)/reports/6_final_%.txt: $(foreach corner,$(FINAL_CORNERS),$(FLOW_DIR)/reports/6_final_%_$(corner).txt)
	@{ echo "Final design, mode $*, parasitics extracted as sign-off extracts them, propagated clocks"; \
		grep -hE "^(setup|hold) " $^; sed -n '/^unconstrained endpoints/,$$p' $<; } > $@
	@cat $(FLOW_DIR)/reports/6_final_checks.txt $@

# Stream the final layout with the kit's cells kept as instances; the
# SRAMs have no layout in the kit and stay empty cells
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
		--technology $(LAYER_MAP) --top $(TOP) --empty $(MACROS) --out $@

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.def flow/image.tcl
	@$(FLOW_ENV) IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=1200 $(IMAGE) flow/image.tcl > $(FLOW_DIR)/logs/image_final.log 2>&1

# Timing model and parasitics of each corner, in a session of that corner alone
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/6_final.odb $(FINAL_SPEF) flow/6_3_views.tcl $(FUNC_SDC)
	@echo "views: $* corner"
	@$(FLOW_ENV) VIEW_CORNER=$* FINAL_SPEF=$(FINAL_SPEF) $(PNR) -log $(FLOW_DIR)/logs/6_3_views_$*.log flow/6_3_views.tcl > /dev/null || \
		{ tail -30 $(FLOW_DIR)/logs/6_3_views_$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP).lef: $(FLOW_DIR)/6_final.odb flow/6_4_abstract.tcl
	@echo "views: abstract"
	@$(FLOW_ENV) $(PNR) -log $(FLOW_DIR)/logs/6_4_abstract.log flow/6_4_abstract.tcl > /dev/null || \
		{ tail -30 $(FLOW_DIR)/logs/6_4_abstract.log; exit 1; }

# Constraints of each mode as they stand behind the built tree, in a session of that mode alone
$(VIEWS_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/6_final.odb flow/6_5_constraints.tcl constraints/%.sdc
	@echo "views: $* constraints"
	@$(FLOW_ENV) VIEW_SDC=constraints/$*.sdc VIEW_MODE=$* $(PNR) -log $(FLOW_DIR)/logs/6_5_constraints_$*.log flow/6_5_constraints.tcl > /dev/null || \
		{ tail -30 $(FLOW_DIR)/logs/6_5_constraints_$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP).v: $(FLOW_DIR)/6_final.v
	@cp $< $@

# Checks after the flow: the final reports against the pending rows, the
# placed layout against the floorplan and scan targets, and the early sign-off
.PHONY: flow-check check-targets signoff-early
flow-check:
	$(PYTHON) flow/flow_check.py --flow-dir $(FLOW_DIR) --modes $(FINAL_MODES) --pending signoff/pending --top $(TOP)

check-targets:
	$(ODB_PYTHON) flow/check_targets.py --def $(FLOW_DIR)/3_place.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--flow-settings UTILIZATION=$(UTILIZATION) DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) KEEPOUT=$(KEEPOUT) KEEPOUT_HALO=$(KEEPOUT_HALO) \
		KEEPOUT_X=$(KEEPOUT_X) SIGNAL_LAYERS=$(SIGNAL_LAYERS)

signoff-early:
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/early

# Worst paths of a saved stage by class, with the number below zero
.PHONY: stage-paths
stage-paths:
	@$(FLOW_ENV) VIEW_CORNER=slow PATHS_STAGE=$(PATHS_STAGE) $(PNR) -log $(FLOW_DIR)/logs/paths_$(PATHS_STAGE).log flow/stage_paths.tcl > /dev/null
	@grep -E "^(worst slack|tns)" $(FLOW_DIR)/logs/paths_$(PATHS_STAGE).log
	@echo "endpoints below zero: $$(grep -c '(VIOLATED)' $(FLOW_DIR)/reports/paths_$(PATHS_STAGE).ends.txt)"
	@$(PYTHON) flow/path_summary.py $(FLOW_DIR)/reports/paths_$(PATHS_STAGE).txt --classes --count 10

# Setup and hold of the final layout at the 1.2 GHz grade, with that grade's
# port budgets, timed as the final report times the signed-off grade
.PHONY: grade-1-2
GRADE_1_2_REPORTS = $(foreach corner,$(FINAL_CORNERS),$(FLOW_DIR)/reports/6_final_func_$(corner).1.2ghz.txt)
grade-1-2: $(GRADE_1_2_REPORTS)
	@echo "Final design, mode func at the 1.2 GHz grade"
	@grep -hE "^(setup|hold|b0 paths) " $^

$(FLOW_DIR)/reports/6_final_func_%.1.2ghz.txt: $(FLOW_DIR)/6_final.def $(FINAL_SPEF) flow/6_2_report.tcl $(FUNC_SDC) $(MACRO_VIEWS) \
		$(REPORT_SLOW_LIBS) $(REPORT_FAST_LIBS)
	@$(FLOW_ENV) SLOW_LIBS="$(REPORT_SLOW_LIBS)" FAST_LIBS="$(REPORT_FAST_LIBS)" CORE_GRADE=1.2 \
		REPORT_MODE=func VIEW_CORNER=$* FINAL_SPEF=$(FINAL_SPEF) PNR_HOOKS= $(TIMER) -log $(FLOW_DIR)/logs/6_2_report_func_$*.1.2ghz.log flow/6_2_report.tcl > /dev/null || \
		{ tail -30 $(FLOW_DIR)/logs/6_2_report_func_$*.1.2ghz.log; exit 1; }
