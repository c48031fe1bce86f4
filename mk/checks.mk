# Scan, four-state and OCC netlist checks

CHECKS_BUILD := build/checks
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v)
MACRO_MODEL := tb/models/fakeregfile_128x64.v
GATE_MODELS = $(CELL_MODELS) $(MACRO_MODEL)

check_cell_models = @test -n "$(CELL_MODELS)" || { echo "$@: FAIL, no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }

.PHONY: check-scan check-scan-fault

# Scan shift through every chain
SCAN_NETLIST ?= $(PLACED).v
SCAN_BUILD ?= $(CHECKS_BUILD)/scan
SCAN_SIMULATION = $(call SIM_RUN,scan_tb,$(SIM_GATE_OPTIONS) $(GATE_MODELS) $(SCAN_BUILD)/netlist.v tests/scan/scan_tb.sv,+chains=$(SCAN_BUILD)/chains.txt)

check-scan:
	$(check_cell_models)
	@SIMULATION='$(SCAN_SIMULATION)' scripts/check_scan.sh $(SCAN_NETLIST) $(SCAN_BUILD)

# The check must fail on a netlist with two scan inputs swapped
SCAN_FAULT_BUILD := $(CHECKS_BUILD)/scan_fault

check-scan-fault:
	@mkdir -p $(SCAN_FAULT_BUILD)
	@test -f $(SCAN_NETLIST) || { echo "$@: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }
	cp $(SCAN_NETLIST) $(SCAN_FAULT_BUILD)/swapped.v
	tests/cases/faults/swapped_scan_inputs.sh $(SCAN_FAULT_BUILD)/swapped.v
	@if $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SCAN_FAULT_BUILD)/swapped.v \
	    SCAN_BUILD=$(SCAN_FAULT_BUILD)/run > $(SCAN_FAULT_BUILD)/check.log 2>&1; then \
	  echo "$@: FAIL, the check passed swapped scan inputs"; exit 1; \
	fi
	@grep -E "^chain +[01]: .*FAIL|^check-scan: FAIL" $(SCAN_FAULT_BUILD)/check.log
	@test $$(grep -cE "^chain +[01]: [0-9]+ flops, .*bits wrong, FAIL" $(SCAN_FAULT_BUILD)/check.log) -eq 2 \
	  || { echo "$@: FAIL, the simulation did not find both swapped chains"; exit 1; }
	@echo "$@: PASS, the check failed on the swapped scan inputs, as it must"

.PHONY: check-xprop check-xprop-fault

# Control outputs in four states after reset
XPROP_RTL ?= rtl
XPROP_BUILD ?= $(CHECKS_BUILD)/xprop
XPROP_SOURCES = $(addprefix $(XPROP_RTL)/,$(notdir $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(RTL_FILES))))
XPROP_FILES = tb/cells/ICGx2_ASAP7_75t_R.v tb/cells/AO22x2_ASAP7_75t_R.v $(MACRO_MODEL) $(XPROP_SOURCES) \
	tests/xprop/xprop_tb.sv

# The same bench on a netlist, with XPROP_NETLIST set, skips the shift
XPROP_NETLIST ?=
XPROP_NETLIST_FILES = $(GATE_MODELS) $(XPROP_BUILD)/netlist.v tests/xprop/xprop_tb.sv

check-xprop:
ifeq ($(XPROP_NETLIST),)
	@SIMULATION='$(call SIM_RUN,xprop_tb,$(XPROP_FILES),)' \
	  scripts/check_simulation.sh $@ XPROP $(XPROP_BUILD)/simulation.log $(XPROP_FILES)
else
	$(check_cell_models)
	@test -f $(XPROP_NETLIST) || { echo "$@: FAIL, no netlist $(XPROP_NETLIST)"; exit 1; }
	@mkdir -p $(XPROP_BUILD)
	@scripts/sim_netlist.sh $(XPROP_NETLIST) $(XPROP_BUILD)/netlist.v
	@SIMULATION='$(call SIM_RUN,xprop_tb,$(SIM_GATE_OPTIONS) $(XPROP_NETLIST_FILES),+shift_cycles=0)' \
	  scripts/check_simulation.sh $@ XPROP $(XPROP_BUILD)/simulation.log $(XPROP_NETLIST_FILES)
endif

# The check must fail on RTL whose output valid register has no reset
XPROP_FAULT_BUILD := $(CHECKS_BUILD)/xprop_fault

check-xprop-fault:
	@rm -rf $(XPROP_FAULT_BUILD)
	@mkdir -p $(XPROP_FAULT_BUILD)
	cp -r rtl $(XPROP_FAULT_BUILD)/rtl
	patch -d $(XPROP_FAULT_BUILD) -p1 < tests/cases/faults/out_valid_no_reset.patch
	@if $(MAKE) --no-print-directory check-xprop XPROP_RTL=$(XPROP_FAULT_BUILD)/rtl \
	    XPROP_BUILD=$(XPROP_FAULT_BUILD) > $(XPROP_FAULT_BUILD)/check.log 2>&1; then \
	  echo "$@: FAIL, the check passed an output valid register without reset"; exit 1; \
	fi
	@grep -E "ERROR|^XPROP FAIL|^check-xprop: FAIL" $(XPROP_FAULT_BUILD)/check.log
	@grep -q "ERROR at .*: out_valid x" $(XPROP_FAULT_BUILD)/check.log \
	  || { echo "$@: FAIL, no unknown out_valid was reported"; exit 1; }
	@echo "$@: PASS, the check failed on the missing reset, as it must"

.PHONY: check-occ-netlist check-occ-netlist-fault

# OCC pulses and switching on the synthesized netlist
OCC_NETLIST ?= $(SYNTH_NETLIST)
OCC_NETLIST_BUILD ?= $(CHECKS_BUILD)/occ_netlist
OCC_PLUSARGS ?=
OCC_NETLIST_FILES = $(GATE_MODELS) $(OCC_NETLIST_BUILD)/netlist.v tests/occ/occ_tb.sv tests/occ/occ_netlist.sv
OCC_NETLIST_SIMULATION = $(call SIM_RUN,occ_netlist_config,$(SIM_GATE_OPTIONS) $(OCC_NETLIST_FILES),$(1))

check-occ-netlist:
	$(check_cell_models)
	@test -f $(OCC_NETLIST) || { echo "$@: FAIL, no netlist $(OCC_NETLIST)"; exit 1; }
	@mkdir -p $(OCC_NETLIST_BUILD)
	@scripts/sim_netlist.sh $(OCC_NETLIST) $(OCC_NETLIST_BUILD)/netlist.v
	@SIMULATION='$(call OCC_NETLIST_SIMULATION,$(OCC_PLUSARGS))' \
	  scripts/check_simulation.sh $@ OCC $(OCC_NETLIST_BUILD)/simulation.log $(OCC_NETLIST_FILES)

# The check must fail when it expects three pulses per trigger
OCC_NETLIST_FAULT_BUILD := $(CHECKS_BUILD)/occ_netlist_fault

check-occ-netlist-fault:
	@mkdir -p $(OCC_NETLIST_FAULT_BUILD)
	@if $(MAKE) --no-print-directory check-occ-netlist OCC_PLUSARGS=+expected_pulses=3 \
	    OCC_NETLIST_BUILD=$(OCC_NETLIST_FAULT_BUILD) > $(OCC_NETLIST_FAULT_BUILD)/check.log 2>&1; then \
	  echo "$@: FAIL, the check passed a wrong pulse count"; exit 1; \
	fi
	@grep -E "ERROR|^OCC FAIL|^check-occ-netlist: FAIL" $(OCC_NETLIST_FAULT_BUILD)/check.log | sed -n '1,3p;$$p'
	@grep -q "ERROR capture .* gave 2 pulses, expected 3" $(OCC_NETLIST_FAULT_BUILD)/check.log \
	  || { echo "$@: FAIL, no wrong pulse count was reported"; exit 1; }
	@echo "$@: PASS, the check failed on the wrong pulse count, as it must"

.PHONY: check-idle-gates check-idle-gates-fault

# Root clock gates and payload capture of an idle slice
IDLE_GATES_RTL ?= rtl
IDLE_GATES_BUILD ?= $(CHECKS_BUILD)/idle_gates
IDLE_GATES_SOURCES = $(addprefix $(IDLE_GATES_RTL)/,$(notdir $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(RTL_FILES))))
IDLE_GATES_MODEL ?= model/imp_model.sv
IDLE_GATES_FILES = tb/cells/ICGx2_ASAP7_75t_R.v tb/cells/AO22x2_ASAP7_75t_R.v $(MACRO_MODEL) $(IDLE_GATES_MODEL) \
	$(IDLE_GATES_SOURCES) tests/idle_gates/idle_gates_tb.sv

check-idle-gates:
	@SIMULATION='$(call SIM_RUN,idle_gates_tb,$(IDLE_GATES_FILES),)' \
	  scripts/check_simulation.sh $@ IDLE $(IDLE_GATES_BUILD)/simulation.log $(IDLE_GATES_FILES)

# The check must fail on RTL that sends the table message again and again
IDLE_GATES_FAULT_BUILD := $(CHECKS_BUILD)/idle_gates_fault

check-idle-gates-fault:
	@rm -rf $(IDLE_GATES_FAULT_BUILD)
	@mkdir -p $(IDLE_GATES_FAULT_BUILD)
	cp -r rtl $(IDLE_GATES_FAULT_BUILD)/rtl
	patch -d $(IDLE_GATES_FAULT_BUILD) -p1 < tests/cases/faults/message_resent.patch
	@if $(MAKE) --no-print-directory check-idle-gates IDLE_GATES_RTL=$(IDLE_GATES_FAULT_BUILD)/rtl \
	    IDLE_GATES_BUILD=$(IDLE_GATES_FAULT_BUILD) > $(IDLE_GATES_FAULT_BUILD)/check.log 2>&1; then \
	  echo "$@: FAIL, the check passed a table message sent without end"; exit 1; \
	fi
	@grep -E "ERROR|^IDLE FAIL|^check-idle-gates: FAIL" $(IDLE_GATES_FAULT_BUILD)/check.log
	@grep -q "ERROR u_gate_flx_calendar is open" $(IDLE_GATES_FAULT_BUILD)/check.log \
	  || { echo "$@: FAIL, no open calendar gate was reported"; exit 1; }
	@echo "$@: PASS, the check failed on the resent table message, as it must"
