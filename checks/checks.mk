# Project checks beside sign-off

CHECKS_DIR = $(BUILD)/checks
CHECK_THREADS ?= 4

include tools/sim.mk

.PHONY: checks scan-shift xprop clock-report macro-channels design-in

# Run every check, even after one fails, and name the ones that failed
CHECK_TARGETS = scan-shift xprop clock-report macro-channels design-in

checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS"

# Layout sessions of the checks stay within their thread share
scan-shift clock-report macro-channels design-in: THREADS = $(CHECK_THREADS)

# Kit cell models under the names of the cells in use; the kit's models carry the RVT names
KIT_CELL_MODELS = $(filter-out %/dff.v,$(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)))
CHECK_VT_TAGS = $(patsubst %VT,%,$(subst LVT,L,$(subst SLVT,SL,$(VT_LIST))))
CHECK_CELL_MODELS = $(foreach tag,$(CHECK_VT_TAGS),$(CHECKS_DIR)/cells/cells_$(tag).v)
CHECK_MACRO_MODELS = $(foreach macro,$(MACROS),tb/models/$(macro).sv)

$(CHECKS_DIR)/cells/cells_%.v: $(KIT_CELL_MODELS) checks/checks.mk
	@mkdir -p $(@D)
	@test -n "$(KIT_CELL_MODELS)" || { echo "checks: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELL_MODELS) > $@

# Scan shift on the final netlist, or on one written from the routed database when that is newer
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_CLOCKS ?= clk clk clk clk clk clk clk pclk
ROUTED_DB = $(FLOW_DIR)/5_route.odb
ROUTED_NETLIST = $(CHECKS_DIR)/5_route.v
SCAN_NETLIST ?= $(if $(shell test -f $(FLOW_DIR)/6_final.v && test ! $(ROUTED_DB) -nt $(FLOW_DIR)/6_final.v && echo final),$(FLOW_DIR)/6_final.v,$(ROUTED_NETLIST))

scan-shift: $(CHECK_CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@if [ "$(SCAN_NETLIST)" = "$(ROUTED_NETLIST)" ]; then \
	  test -f $(ROUTED_DB) || { echo "scan: FAIL no final netlist and no $(ROUTED_DB)"; exit 1; }; \
	  if [ ! -f $(ROUTED_NETLIST) ] || [ $(ROUTED_DB) -nt $(ROUTED_NETLIST) ]; then \
	    echo "scan: writing $(ROUTED_NETLIST) from $(ROUTED_DB)"; \
	    CHECK_DB=$(ROUTED_DB) CHECK_NETLIST=$(ROUTED_NETLIST) $(PNR) -log $(CHECKS_DIR)/netlist.log checks/netlist.tcl > /dev/null || exit 1; \
	  fi; \
	fi
	@$(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) --clocks $(SCAN_CLOCKS) \
		--models $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) --bench checks/scan_shift_tb.sv --out $(SCAN_DIR) \
		--sim "$(call check_sim_gates,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR))"

# Unknown control outputs after reset, on the RTL and on the synthesized netlist
XPROP_DIR = $(CHECKS_DIR)/xprop
XPROP_RTL_FILES ?= $(RTL_FILES)
XPROP_RTL_MODELS ?= $(sort $(wildcard tb/models/*.sv))
XPROP_NETLIST ?= $(SYNTH_NETLIST)

# Run one case of the bench, echo its lines and judge it by its verdict: $(call xprop_case,NAME,FILES,COMMAND)
xprop_case = { \
	echo "xprop: $(1) run, log in $(XPROP_DIR)/$(1).log"; \
	printf '%s\n' $(2) checks/xprop_tb.sv > $(XPROP_DIR)/$(1).f; \
	start=$$(date +%s); \
	$(3) > $(XPROP_DIR)/$(1).log 2>&1; \
	code=$$?; \
	grep '^xprop:' $(XPROP_DIR)/$(1).log; \
	grep -qx 'xprop: PASS' $(XPROP_DIR)/$(1).log && [ $$code -eq 0 ] && verdict=PASS || verdict=FAIL; \
	echo "xprop: $(1) $$verdict after $$(( $$(date +%s) - start )) s"; \
	[ $$verdict = PASS ]; }

xprop: $(CHECK_CELL_MODELS)
	@mkdir -p $(XPROP_DIR)
	@status=0; \
	$(call xprop_case,rtl,$(XPROP_RTL_FILES) $(XPROP_RTL_MODELS),$(call check_sim,$(XPROP_DIR)/rtl.f,xprop_tb)) || status=1; \
	if [ -f $(XPROP_NETLIST) ]; then \
	  $(call xprop_case,netlist,$(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(XPROP_NETLIST),$(call check_sim_gates,$(XPROP_DIR)/netlist.f,xprop_tb)) || status=1; \
	else \
	  echo "xprop: FAIL $(XPROP_NETLIST) is missing, synthesize first"; status=1; \
	fi; \
	exit $$status

# Layout database for the clock and channel checks: the final one, or the routed one when that is newer
CHECK_STAGE ?= $(if $(shell test -f $(FLOW_DIR)/6_final.odb && test ! $(ROUTED_DB) -nt $(FLOW_DIR)/6_final.odb && echo final),6_final,5_route)
CHECK_SPEF ?= $(if $(filter 6_final,$(CHECK_STAGE)),$(shell test -f $(FINAL_SPEF) && test ! $(FLOW_DIR)/6_final.odb -nt $(FINAL_SPEF) && echo $(FINAL_SPEF)))
CHECK_ENV = $(FLOW_ENV) VIEW_CORNER=slow CHECK_STAGE=$(CHECK_STAGE) CHECK_SPEF="$(CHECK_SPEF)"

# Clock skew and insertion at the slow corner
CLOCK_DIR = $(CHECKS_DIR)/clock
CLOCK_SKEW_MAX ?= 30

clock-report:
	@mkdir -p $(CLOCK_DIR)
	@test -f $(FLOW_DIR)/$(CHECK_STAGE).odb || { echo "clock: FAIL $(FLOW_DIR)/$(CHECK_STAGE).odb is missing"; exit 1; }
	@echo "clock: $(FLOW_DIR)/$(CHECK_STAGE).odb at the slow corner, log in $(CLOCK_DIR)/clock.log"
	@start=$$(date +%s); \
	$(CHECK_ENV) CHECK_DIR=$(CLOCK_DIR) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
		$(PNR) -log $(CLOCK_DIR)/clock.log checks/clock_report.tcl > /dev/null; \
	code=$$?; \
	grep '^clock:' $(CLOCK_DIR)/clock.log; \
	echo "clock: finished after $$(( $$(date +%s) - start )) s"; \
	[ $$code -eq 0 ] && grep -qx 'clock: PASS' $(CLOCK_DIR)/clock.log

# Global-route overflow in the macro channels, and router access to every SRAM pin
MACRO_DIR = $(CHECKS_DIR)/macro
MACRO_CHANNEL_WIDTH ?= 30
CHANNEL_OVERFLOW_MAX ?= 0
PIN_ACCESS_MAX ?= 0
PIN_MARKER_DISTANCE ?= 1.0
ROUTE_DRC_REPORT ?= $(FLOW_DIR)/reports/5_2_route_drc.rpt

macro-channels:
	@mkdir -p $(MACRO_DIR)
	@test -f $(FLOW_DIR)/$(CHECK_STAGE).odb || { echo "macro: FAIL $(FLOW_DIR)/$(CHECK_STAGE).odb is missing"; exit 1; }
	@test -f $(ROUTE_DRC_REPORT) || { echo "macro: FAIL the router's report $(ROUTE_DRC_REPORT) is missing"; exit 1; }
	@echo "macro: $(FLOW_DIR)/$(CHECK_STAGE).odb and $(ROUTE_DRC_REPORT), log in $(MACRO_DIR)/macro.log"
	@rm -f $(MACRO_DIR)/congestion.rpt
	@start=$$(date +%s); \
	$(CHECK_ENV) CHECK_CONGESTION_REPORT=$(MACRO_DIR)/congestion.rpt CHECK_DRC_REPORT=$(ROUTE_DRC_REPORT) \
		MACRO_CHANNEL_WIDTH=$(MACRO_CHANNEL_WIDTH) CHANNEL_OVERFLOW_MAX=$(CHANNEL_OVERFLOW_MAX) \
		PIN_ACCESS_MAX=$(PIN_ACCESS_MAX) PIN_MARKER_DISTANCE=$(PIN_MARKER_DISTANCE) \
		$(PNR) -log $(MACRO_DIR)/macro.log checks/macro_channels.tcl > /dev/null; \
	code=$$?; \
	grep '^macro:' $(MACRO_DIR)/macro.log; \
	echo "macro: finished after $$(( $$(date +%s) - start )) s"; \
	[ $$code -eq 0 ] && grep -qx 'macro: PASS' $(MACRO_DIR)/macro.log

# Room for revision B0 in the fill-buffer region: free area, routed track use,
# the clock leaves of the fill buffer's flops and the scan chain that holds them
DESIGN_IN_DIR = $(CHECKS_DIR)/design_in
B0_ROOM_AREA ?= 6
B0_TRACK_USE_MAX ?= 80

design-in:
	@mkdir -p $(DESIGN_IN_DIR)
	@test -f $(FLOW_DIR)/$(CHECK_STAGE).odb || { echo "design-in: FAIL $(FLOW_DIR)/$(CHECK_STAGE).odb is missing"; exit 1; }
	@echo "design-in: $(FLOW_DIR)/$(CHECK_STAGE).odb at the slow corner, log in $(DESIGN_IN_DIR)/design_in.log"
	@start=$$(date +%s); \
	$(CHECK_ENV) B0_DENSITY=$(B0_DENSITY) B0_ROOM_AREA=$(B0_ROOM_AREA) B0_TRACK_USE_MAX=$(B0_TRACK_USE_MAX) \
		B0_FLOPS=$(B0_FLOPS) B0_FLOP_CELL=$(B0_FLOP_CELL) CLOCK_SLEW_MAX=$(CLOCK_SLEW_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
		$(PNR) -log $(DESIGN_IN_DIR)/design_in.log checks/design_in.tcl > /dev/null; \
	code=$$?; \
	grep '^design-in:' $(DESIGN_IN_DIR)/design_in.log; \
	echo "design-in: finished after $$(( $$(date +%s) - start )) s"; \
	[ $$code -eq 0 ] && grep -qx 'design-in: PASS' $(DESIGN_IN_DIR)/design_in.log
