# Release 2.0 checks

V2_CHECKS := $(V2_DIR)/checks
V2_FAULTS := $(V2_DIR)/fault
V2_FLOORPLAN := $(V2_DIR)/5_taps
V2_ROUTED := $(V2_DIR)/14_eco
V2_SETTINGS := flow/v2_settings.tcl
v2_checks = $(MAKE) --no-print-directory CHECKS_BUILD=$(V2_CHECKS)
v2_layout = $(v2_make) -o $(V2_FINAL).def

# Fail a check whose inputs are missing
v2_inputs = @for file in $(1); do \
	  test -f $$file || { echo "$@: FAIL, cannot run without $$file (release 2.0 is not built)"; exit 1; }; \
	done

.PHONY: v2-check-floorplan v2-check-utilization v2-check-vt v2-check-clock-tree v2-check-scan v2-check-views \
  v2-check-xprop v2-check-idle-gates v2-check-occ v2-check-idle-power v2-check-repair

# Floorplan and scan on the routed database before fill
# The routed DEF serves better than the placed one, because the layer rule counts wires and
# the raised-wire fault moves one.
v2_check_floorplan = FLOORPLAN_DEF=$(V2_FLOORPLAN).def PLACED_DEF=$(1) LEVEL_SETTINGS=$(V2_SETTINGS) \
	openroad -no_splash -exit scripts/check_floorplan.tcl

v2-check-floorplan:
	@echo "$@: covers the outline, starting and placed utilization, macros, halos, pins, routing layers, scan chains"
	@echo "$@: and scan enables of $(V2_ROUTED).def, with the starting figure from $(V2_FLOORPLAN).def"
	@echo "$@: leaves out fill, design rules and timing"
	$(call v2_inputs,$(V2_FLOORPLAN).def $(V2_ROUTED).def)
	$(call v2_check_floorplan,$(V2_ROUTED).def)
	@mkdir -p $(V2_FAULTS)
	cp $(V2_ROUTED).def $(V2_FAULTS)/raised.def
	tests/cases/faults/raised_wire.sh $(V2_FAULTS)/raised.def
	@if $(call v2_check_floorplan,$(V2_FAULTS)/raised.def) > $(V2_FAULTS)/floorplan.log 2>&1; then \
	  echo "$@: FAIL, the check passed a signal segment on M8"; exit 1; \
	fi
	@grep "^FAIL layers/wires" $(V2_FAULTS)/floorplan.log
	@echo "$@: PASS, the check failed on the segment above M7, as it must"

# Starting utilization on the kept outline
v2-check-utilization:
	@echo "$@: covers the floorplan's cells, taps and macros over the core of release 1.1's die, which the level keeps,"
	@echo "$@: with the 54% target as a ceiling, and reports the placed and final figures"
	@echo "$@: leaves out any lower bound, since the outline is held rather than sized"
	$(call v2_inputs,$(V2_FLOORPLAN).def $(V2_PLACED).def $(V2_FINAL).def)
	$(MAKE) --no-print-directory check-utilization check-utilization-fault FLOORPLAN=$(V2_FLOORPLAN) PLACED=$(V2_PLACED) \
	  FINAL=$(V2_FINAL) UTILIZATION_DIR=$(V2_DIR)/utilization LEVEL_SETTINGS=$(V2_SETTINGS)

v2-check-vt:
	@echo "$@: covers the threshold flavours of the logic cells of $(V2_FINAL).def, with SLVT held to its share"
	@echo "$@: leaves out taps, fill, decaps and macros"
	$(call v2_inputs,$(V2_FINAL).def)
	$(MAKE) --no-print-directory check-vt check-vt-fault POWER_LAYOUT=final VT_DEF=$(V2_FINAL).def POWER_DIR=$(V2_DIR)/power

# Clock trees with the macro and bank gates in them
# The check holds macro pins to their own gates only where it finds macro gates, so the level
# asks for all 16 pins. The cut pin of the failing demonstration must break both rules.
v2-check-clock-tree:
	@echo "$@: covers insertion and skew of every register and macro clock pin of clk_flx and clk_odu at SS, TT and FF"
	@echo "$@: from the final parasitics, through the root, macro and bank gates, and each macro pin behind its own gate"
	@echo "$@: leaves out clk_scan, crosstalk and on-chip variation"
	$(call v2_inputs,$(V2_FINAL).def $(V2_FINAL).spef)
	$(v2_layout) check-clock-tree
	@grep -E "^(Sinks|Clock gates|Nearest gate|Macro clock pins)" $(V2_DIR)/logs/check_clock_tree.log
	@grep -q "^Macro clock pins: all 16 behind" $(V2_DIR)/logs/check_clock_tree.log \
	  || { echo "$@: FAIL, the 16 macro clock pins were not all found behind their own gates"; exit 1; }
	$(v2_layout) check-clock-tree-fault
	@grep "^FAIL .*not behind their own macro gate" $(V2_DIR)/fault/check_clock_tree.log \
	  || { echo "$@: FAIL, the cut macro pin was not reported off its own gate"; exit 1; }

# Scan shift, then a bank gate whose test enable stays tied low, which must stop its chain
V2_SCAN_GATE_FAULT := $(V2_CHECKS)/scan_gate_fault

v2-check-scan:
	@echo "$@: covers the trace and a zero-delay shift of all 32 chains of $(V2_FINAL).v, with every clock gate's"
	@echo "$@: test enable on scan_en"
	@echo "$@: leaves out capture, shift timing and fault coverage"
	$(call v2_inputs,$(V2_FINAL).v)
	$(v2_checks) check-scan check-scan-fault SCAN_NETLIST=$(V2_FINAL).v
	@mkdir -p $(V2_SCAN_GATE_FAULT)
	cp $(V2_FINAL).v $(V2_SCAN_GATE_FAULT)/tied.v
	tests/cases/faults/tied_gate_test_enable.sh $(V2_SCAN_GATE_FAULT)/tied.v
	@if $(v2_checks) check-scan SCAN_NETLIST=$(V2_SCAN_GATE_FAULT)/tied.v SCAN_BUILD=$(V2_SCAN_GATE_FAULT)/run \
	    > $(V2_SCAN_GATE_FAULT)/check.log 2>&1; then \
	  echo "$@: FAIL, the check passed a bank gate with its test enable tied low"; exit 1; \
	fi
	@grep -E "^chain +[0-9]+: .*FAIL|^SCAN FAIL" $(V2_SCAN_GATE_FAULT)/check.log
	@grep -qE "^chain +[0-9]+: [0-9]+ flops, .*bits wrong, FAIL" $(V2_SCAN_GATE_FAULT)/check.log \
	  || { echo "$@: FAIL, the simulation found no chain stopped by the closed gate"; exit 1; }
	@echo "$@: PASS, the shift failed behind the gate whose test enable is tied low, as it must"

# Hand-off views: the checks of make views again, then each check's failing demonstration
V2_VIEWS := $(V2_DIR)/views
V2_VIEW_CHECKS := $(V2_CHECKS)/views

v2-check-views:
	@echo "$@: covers the port arcs of the nine Liberty models and the three SDC files in $(V2_VIEWS),"
	@echo "$@: and the chain description, which the final netlist must give again byte for byte"
	@echo "$@: leaves out the arcs' values, the LEF and the GDS"
	$(call v2_inputs,$(V2_FINAL).v $(V2_DIR)/scan_chains.txt $(V2_DIR)/reports/scan_trace.txt)
	@mkdir -p $(V2_VIEW_CHECKS)
	@for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(V2_VIEW_CHECKS)/arcs_$${mode}_$$corner.log; \
	    python3 scripts/check_view_arcs.py --mode $$mode --netlist $(V2_FINAL).v \
	      $(V2_VIEWS)/$(DESIGN)_$${mode}_$$corner.lib > $$log 2>&1 || { cat $$log; exit 1; }; \
	    echo "$$mode $$corner: $$(tail -1 $$log)"; \
	  done; \
	  log=$(V2_VIEW_CHECKS)/sdc_$$mode.log; \
	  python3 scripts/check_view_sdc.py $(V2_VIEWS)/$(DESIGN)_$$mode.sdc > $$log 2>&1 || { cat $$log; exit 1; }; \
	  echo "$$mode SDC: $$(tail -1 $$log)"; \
	done
	$(call describe_chains,$(V2_FINAL).v,$(V2_VIEW_CHECKS)/chains.stil) --stitch $(V2_DIR)/scan_chains.txt \
	  --trace $(V2_DIR)/reports/scan_trace.txt > $(V2_VIEW_CHECKS)/chains.log 2>&1 || { cat $(V2_VIEW_CHECKS)/chains.log; exit 1; }
	@grep -E "described|PASS|FAIL" $(V2_VIEW_CHECKS)/chains.log
	cmp $(V2_VIEW_CHECKS)/chains.stil $(V2_VIEWS)/$(DESIGN)_chains.stil
	$(v2_layout) check-view-arcs-fault check-view-sdc-fault check-chain-description-fault

# Four states on the patched RTL and on the final netlist
V2_XPROP_FAULT := $(V2_CHECKS)/xprop_fault

v2-check-xprop:
	@echo "$@: covers out_valid, out_response and out_client on every clock edge after reset, on the patched RTL"
	@echo "$@: and on $(V2_FINAL).v, and scan_out in shift on the RTL"
	@echo "$@: leaves out the data outputs, and the netlist's shift, which v2-check-scan covers"
	$(call v2_inputs,$(V2_SOURCES)/design.json $(V2_FINAL).v)
	$(v2_checks) check-xprop XPROP_RTL=$(V2_SOURCES)/rtl
	$(v2_checks) check-xprop XPROP_NETLIST=$(V2_FINAL).v XPROP_BUILD=$(V2_CHECKS)/xprop_netlist
	@rm -rf $(V2_XPROP_FAULT)
	@mkdir -p $(V2_XPROP_FAULT)
	cp -r $(V2_SOURCES)/rtl $(V2_XPROP_FAULT)/rtl
	patch -d $(V2_XPROP_FAULT) -p1 < tests/cases/faults/out_valid_no_reset.patch
	@if $(v2_checks) check-xprop XPROP_RTL=$(V2_XPROP_FAULT)/rtl XPROP_BUILD=$(V2_XPROP_FAULT) > $(V2_XPROP_FAULT)/check.log 2>&1; then \
	  echo "$@: FAIL, the check passed an output valid register without reset"; exit 1; \
	fi
	@grep -E "ERROR|^XPROP FAIL|^check-xprop: FAIL" $(V2_XPROP_FAULT)/check.log
	@grep -q "ERROR at .*: out_valid x" $(V2_XPROP_FAULT)/check.log \
	  || { echo "$@: FAIL, no unknown out_valid was reported"; exit 1; }
	@echo "$@: PASS, the check failed on the missing reset, as it must"

# Root and macro clock gates of an idle slice
# MACRO_GATES makes the bench count the macro gates too. The bank gates exist only in the
# netlist, which the idle power check simulates.
V2_IDLE_GATES := $(V2_CHECKS)/idle_gates
v2_idle_gates_sources = $(addprefix $(1)/,$(notdir $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(RTL_FILES))))
v2_idle_gates_files = tb/cells/ICGx2_ASAP7_75t_R.v tb/cells/AO22x2_ASAP7_75t_R.v $(MACRO_MODEL) \
	$(V2_SOURCES)/model/imp_model.sv $(call v2_idle_gates_sources,$(1)) tests/idle_gates/idle_gates_tb.sv
v2_idle_gates = SIMULATION='$(call SIM_RUN,idle_gates_tb,$(call v2_idle_gates_files,$(1)),-G MACRO_GATES=1)' \
	scripts/check_simulation.sh check-idle-gates IDLE $(2)/simulation.log $(call v2_idle_gates_files,$(1))

# Run the bench on a copy of the level's RTL with the fault patch $(1), which must fail with
# the gate $(2) open: $(call v2_idle_gates_fault,PATCH,GATE,WHAT)
define v2_idle_gates_fault
@rm -rf $(V2_IDLE_GATES)_$(1)
@mkdir -p $(V2_IDLE_GATES)_$(1)
cp -r $(V2_SOURCES)/rtl $(V2_IDLE_GATES)_$(1)/rtl
patch -d $(V2_IDLE_GATES)_$(1) -p1 < tests/cases/faults/$(1).patch
@if $(call v2_idle_gates,$(V2_IDLE_GATES)_$(1)/rtl,$(V2_IDLE_GATES)_$(1)) > $(V2_IDLE_GATES)_$(1)/check.log 2>&1; then \
  echo "$@: FAIL, the check passed $(3)"; exit 1; \
fi
@grep -E "ERROR|^IDLE FAIL|^check-idle-gates: FAIL" $(V2_IDLE_GATES)_$(1)/check.log | sed -n '1,4p;$$p'
@grep -qF "ERROR $(2) is open" $(V2_IDLE_GATES)_$(1)/check.log \
  || { echo "$@: FAIL, no open $(2) was reported"; exit 1; }
@echo "$@: PASS, the check failed on $(3), as it must"
endef

v2-check-idle-gates:
	@echo "$@: covers the six root gates, the 16 macro gates and payload capture of the patched RTL over one idle frame,"
	@echo "$@: with both PHYs up and no slot assigned"
	@echo "$@: leaves out the bank gates, which only the netlist holds and v2-check-idle-power counts"
	$(call v2_inputs,$(V2_SOURCES)/design.json)
	@$(call v2_idle_gates,$(V2_SOURCES)/rtl,$(V2_IDLE_GATES))
	$(call v2_idle_gates_fault,message_resent,u_gate_flx_calendar,the resent table message)
	$(call v2_idle_gates_fault,macro_gate_test_enable,u_slot_buffer.g_macro[0].u_read_gate,the read gates on the inverted scan enable)

# OCC pulses on the patched RTL and on the final netlist
V2_OCC_FILES := $(addprefix $(V2_SOURCES)/rtl/,sync_cell.sv clock_gate.sv clock_mux.sv occ.sv) \
	tb/cells/ICGx2_ASAP7_75t_R.v tb/cells/AO22x2_ASAP7_75t_R.v tests/occ/occ_tb.sv

v2-check-occ:
	@echo "$@: covers the pulses of both OCCs in shift, capture and functional mode, and scan_en switching,"
	@echo "$@: on the patched RTL and at zero delay on $(V2_FINAL).v"
	@echo "$@: leaves out the OCCs' timing"
	$(call v2_inputs,$(V2_SOURCES)/design.json $(V2_FINAL).v)
	@SIMULATION='$(call SIM_RUN,occ_tb,$(V2_OCC_FILES),)' \
	  scripts/check_simulation.sh check-occ-rtl OCC $(V2_CHECKS)/occ_rtl/simulation.log $(V2_OCC_FILES)
	$(v2_checks) check-occ-netlist check-occ-netlist-fault OCC_NETLIST=$(V2_FINAL).v

# Idle against full-load power of the final netlist
# The failing demonstration holds the root and macro gates open. It leaves the bank gates as
# they are, because an open bank gate loads its registers on every edge and the bench then
# fails on data before any power is measured.
V2_POWER := $(V2_DIR)/power
V2_POWER_FAULT := $(V2_POWER)/fault
v2_power = $(MAKE) --no-print-directory POWER_LAYOUT=final FINAL=$(V2_FINAL) POWER_DIR=$(V2_POWER) \
	POWER_DESIGN=$(V2_SOURCES)/design.json

v2-check-idle-power:
	@echo "$@: covers standard-cell power at TT of $(V2_FINAL).v with its parasitics in an idle and a full-load window,"
	@echo "$@: with the root, macro and bank gates and the OCC cells reported apart"
	@echo "$@: leaves out the macros' own power, which is shown but not in the ratio, and every other corner"
	$(call v2_inputs,$(V2_SOURCES)/design.json $(V2_FINAL).v $(V2_FINAL).def $(V2_FINAL).spef)
	$(v2_power) check-idle-power
	@mkdir -p $(V2_POWER_FAULT)
	cp $(V2_FINAL).v $(V2_POWER_FAULT)/open_gates.v
	tests/cases/faults/open_root_macro_gates.sh $(V2_POWER_FAULT)/open_gates.v 2> $(V2_POWER_FAULT)/opened.txt \
	  || { cat $(V2_POWER_FAULT)/opened.txt; exit 1; }
	@echo "$@: opened $$(grep -c '^opened u_gate_' $(V2_POWER_FAULT)/opened.txt) root and" \
	  "$$(grep -c '^opened u_slot_buffer.g_macro' $(V2_POWER_FAULT)/opened.txt) macro gates"
	@if $(v2_power) check-idle-power POWER_DIR=$(V2_POWER_FAULT) POWER_NETLIST=$(V2_POWER_FAULT)/open_gates.v \
	    > $(V2_POWER_FAULT)/check.log 2>&1; then \
	  cat $(V2_POWER_FAULT)/check.log; echo "$@: FAIL, the check passed root and macro gates held open"; exit 1; \
	fi
	@grep -E "^check-idle-power: idle (is|[0-9])|clock gates that passed" $(V2_POWER_FAULT)/check.log
	@grep -q "^check-idle-power: idle power above" $(V2_POWER_FAULT)/check.log \
	  || { tail -20 $(V2_POWER_FAULT)/check.log; echo "$@: FAIL, the check failed for another cause"; exit 1; }
	@echo "$@: PASS, the check failed on the open root and macro gates, as it must"

# Repair tests, one a fault of the read side, the calendar transfer or the status
# Each run must fail on the level without its repair patches and pass on the level. The
# recovery run's marks are the report's on the first and the top of the stated limits for 26
# slots on the second. The second calendar switch gives clients 0 and 1 six positions each with
# the framer asking 10% above R, so that their fills stay low when the frame starts. The overflow
# runs fill the ring of 13 and 15 positions to 24 rounds and ask at R, and fill that of 16
# positions with the framer asking 2% below R. No run is listed open.
V2_REPAIR := $(V2_CHECKS)/repair
v2_comma := ,
v2_space := $(subst x,,x x)
V2_REPAIR_RUNS := status_order flx_reset_status power_on_fill power_on_fill@$(subst $(v2_space),$(v2_comma),$(call SIM_RTL_RANDOM_START,imp_mapper)) \
  lone_frame_start lone_frame_start@@+width=6,+rate=110 slot_count odu_reset_write line_pause overflow overflow@@+positions=15 \
  overflow@@+positions=16,+rate=98
V2_REPAIR_OPEN :=

# Cases of the crossing model on the patched copy. The twice-taken write needs the in-reset
# flag's synchronizer to resolve an edge late, which the run makes with late_landing, and it is
# listed open.
V2_MODEL_RUNS := switch_low_fill reset_write_twice@@+late_landing
v2_repair_files = tb/cells/ICGx2_ASAP7_75t_R.v tb/cells/AO22x2_ASAP7_75t_R.v $(MACRO_MODEL) \
	$(call v2_idle_gates_sources,$(1)) +incdir+tests/repair tests/repair/repair_tb.sv
v2_repair = SIMULATION='$(call SIM_RUN,repair_tb,,)' SIMULATION_FILES='$(call v2_repair_files,$(1))' \
	REPAIR_OPEN='$(2)' scripts/check_repair.sh

v2-check-repair: $(V2_SOURCES)/design.json $(V2_UNREPAIRED)/design.json
	@echo "$@: covers the nine faults of the read side, the calendar transfer and the status at the ports,"
	@echo "$@: on the patched RTL and on the RTL without the repair patches"
	@echo "$@: and two cases of the crossing model on the patched RTL"
	@echo "$@: leaves out the netlist, and does not judge the twice-taken write, which is listed open"
	$(call v2_inputs,$(V2_SOURCES)/design.json)
	$(call v2_repair,$(V2_UNREPAIRED)/rtl,) $@-unrepaired FAIL $(V2_REPAIR)/unrepaired $(V2_REPAIR_RUNS) recovery
	$(call v2_repair,$(V2_SOURCES)/rtl,$(V2_REPAIR_OPEN)) $@ PASS $(V2_REPAIR)/repaired $(V2_REPAIR_RUNS) recovery@@+low_mark=491,+high_mark=499
	$(call v2_repair,$(V2_SOURCES)/rtl,reset_write_twice) $@-model PASS $(V2_REPAIR)/model $(V2_MODEL_RUNS)
