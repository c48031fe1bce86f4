# Power, threshold flavour and utilization checks

.PHONY: check-idle-power check-idle-power-fault check-vt check-vt-fault check-utilization check-utilization-fault

FINAL := $(BUILD_DIR)/final/$(DESIGN)

# Layout under test: placed by default, final with POWER_LAYOUT=final
POWER_LAYOUT ?= placed
ifeq ($(POWER_LAYOUT),final)
POWER_NETLIST ?= $(FINAL).v
POWER_DEF ?= $(FINAL).def
POWER_SPEF ?= $(wildcard $(FINAL).spef)
VT_DEF ?= $(FINAL).def
else
POWER_NETLIST ?= $(PLACED).v
POWER_DEF ?= $(PLACED).def
POWER_SPEF ?=
VT_DEF ?= $(PLACED).def
endif

# Idle power
IDLE_POWER_MAX_PCT ?= 15
POWER_PINS_MIN_PCT ?= 95
POWER_DIR ?= $(BUILD_DIR)/power
POWER_IDLE_RUN ?= test=idle
POWER_IDLE_WINDOW ?= idle_start_ns idle_end_ns
POWER_LOAD_RUN ?= test=workload
POWER_LOAD_WINDOW ?= window_start_ns window_end_ns
POWER_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
POWER_LIBS := $(foreach vt,$(VT_FLAVOURS),$(call vt_libs,$(vt),TT))
POWER_BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
POWER_SIM_SCOPE := $(POWER_BENCH_TOP).dut.netlist
POWER_MACRO_MODELS ?= tb/models/$(MACRO_NAME).v

# The scan outputs carry the chains in the netlist, so the testbench sees them held low.
POWER_DESIGN ?= design.json
power_check = POWER_DIR=$(1) POWER_NETLIST=$(2) POWER_DEF=$(POWER_DEF) POWER_SPEF="$(POWER_SPEF)" POWER_DESIGN=$(POWER_DESIGN) \
	POWER_TOP=$(DESIGN) POWER_DETACHED_OUTPUTS="scan_out" \
	POWER_SIM="$(call SIM_RUN,$(POWER_BENCH_TOP),-f $(1)/gates.f $(SIM_GATE_START),)" \
	POWER_SIM_ACTIVITY="$(call SIM_ACTIVITY_RUN,$(POWER_BENCH_TOP),activity_window,-f $(1)/gates.f $(SIM_GATE_START) tests/power/activity_window.sv,\$$ACTIVITY_FILE,$(POWER_SIM_SCOPE),\$$ACTIVITY_FROM)" \
	POWER_SCOPE=$(subst .,/,$(POWER_SIM_SCOPE)) POWER_PERIOD_NS=$(POWER_PERIOD_NS) \
	POWER_IDLE_RUN=$(POWER_IDLE_RUN) POWER_IDLE_WINDOW="$(POWER_IDLE_WINDOW)" \
	POWER_LOAD_RUN=$(POWER_LOAD_RUN) POWER_LOAD_WINDOW="$(POWER_LOAD_WINDOW)" \
	IDLE_POWER_MAX_PCT=$(IDLE_POWER_MAX_PCT) POWER_PINS_MIN_PCT=$(POWER_PINS_MIN_PCT) \
	POWER_LIBS="$(POWER_LIBS)" POWER_MACRO_MODELS="$(POWER_MACRO_MODELS)" scripts/check_idle_power.sh

check-idle-power:
	$(call power_check,$(POWER_DIR),$(POWER_NETLIST))

# The check must fail on a netlist whose root clock gates cannot close
check-idle-power-fault:
	@mkdir -p $(POWER_DIR)/fault
	cp $(POWER_NETLIST) $(POWER_DIR)/fault/open_gates.v
	tests/cases/faults/open_root_gates.sh $(POWER_DIR)/fault/open_gates.v
	@if $(call power_check,$(POWER_DIR)/fault,$(POWER_DIR)/fault/open_gates.v) > $(POWER_DIR)/fault/check.log 2>&1; then \
	  cat $(POWER_DIR)/fault/check.log; echo "The check passed root gates held open"; exit 1; \
	fi
	@grep -E "^check-idle-power: idle (is|[0-9])" $(POWER_DIR)/fault/check.log
	@grep -q "^check-idle-power: idle power above" $(POWER_DIR)/fault/check.log || \
	  { cat $(POWER_DIR)/fault/check.log; echo "The check failed for another cause"; exit 1; }
	@echo "The check failed on the open root gates, as it must"

# Threshold flavours
VT_SLVT_MAX_PCT ?= 25
VT_LEFS = $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef)
check_vt = VT_DEF=$(1) VT_LEFS="$(VT_LEFS)" VT_SLVT_MAX_PCT=$(VT_SLVT_MAX_PCT) openroad -no_splash -exit scripts/check_vt.tcl

check-vt:
	$(call check_vt,$(VT_DEF)) 2>&1 | grep -v '^\[INFO ODB'; exit $${PIPESTATUS[0]}

# The check must fail on a layout with half its cells moved to SLVT
check-vt-fault:
	@mkdir -p $(POWER_DIR)/fault
	cp $(VT_DEF) $(POWER_DIR)/fault/slvt.def
	tests/cases/faults/slvt_cells.sh $(POWER_DIR)/fault/slvt.def
	@if $(call check_vt,$(POWER_DIR)/fault/slvt.def) > $(POWER_DIR)/fault/vt.log 2>&1; then \
	  cat $(POWER_DIR)/fault/vt.log; echo "The check passed half the cells in SLVT"; exit 1; \
	fi
	@grep -E "^SLVT:|^FAIL" $(POWER_DIR)/fault/vt.log
	@echo "The check failed on the SLVT cells, as it must"

# Starting utilization
UTILIZATION_DIR ?= $(BUILD_DIR)/utilization
check_utilization = FLOORPLAN_DEF=$(1) PLACED_DEF=$(PLACED).def FINAL_DEF=$(FINAL).def UTILIZATION_DIR=$(2) \
	scripts/check_utilization.sh

check-utilization:
	$(call check_utilization,$(FLOORPLAN).def,$(UTILIZATION_DIR))

# The check must fail when the placed design stands in for the floorplan
check-utilization-fault:
	@mkdir -p $(UTILIZATION_DIR)/fault
	@if $(call check_utilization,$(PLACED).def,$(UTILIZATION_DIR)/fault) > $(UTILIZATION_DIR)/fault/check.log 2>&1; then \
	  cat $(UTILIZATION_DIR)/fault/check.log; echo "The check passed the placed design as the floorplan"; exit 1; \
	fi
	@grep -E "floorplan:|^FAIL" $(UTILIZATION_DIR)/fault/check.log
	@echo "The check failed on the placed design, as it must"
