# OCC simulations

OCC_FILES = rtl/sync_cell.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/occ.sv \
	tb/cells/ICGx2_ASAP7_75t_R.v tb/cells/AO22x2_ASAP7_75t_R.v tests/occ/occ_tb.sv
OCC_BUILD = $(SIM_BUILD)/occ

.PHONY: occ-sim
occ-sim:
	@mkdir -p $(OCC_BUILD)
	@echo "occ-sim: simulator, seed $(SIM_SEED)"
	$(call SIM_RUN,occ_tb,$(OCC_FILES),)
	@echo "occ-sim: building the Verilator testbench"
	@$(call VERILATOR_BUILD,occ_tb,$(OCC_FILES),$(OCC_BUILD)/verilator) > $(OCC_BUILD)/verilator.log 2>&1 \
		|| { tail -20 $(OCC_BUILD)/verilator.log; exit 1; }
	@echo "occ-sim: Verilator, seed $(SIM_SEED)"
	$(call VERILATOR_RUN,occ_tb,$(OCC_BUILD)/verilator,)
	@echo "occ-sim: simulator with a wrong pulse count, which must fail"
	@if $(call SIM_RUN,occ_tb,$(OCC_FILES),+expected_pulses=3) > $(OCC_BUILD)/wrong_count.log 2>&1; then \
		echo "occ-sim: FAIL, the wrong pulse count passed"; exit 1; \
	fi
	@grep -q "^OCC FAIL" $(OCC_BUILD)/wrong_count.log || { echo "occ-sim: FAIL, no failure reported"; exit 1; }
	@grep "ERROR\|^OCC FAIL" $(OCC_BUILD)/wrong_count.log | sed -n '1p;$$p'
	@echo "occ-sim: simulator with the first pulse expected on edge 3, which must fail"
	@if $(call SIM_RUN,occ_tb,$(OCC_FILES),+first_pulse_edge=3) > $(OCC_BUILD)/wrong_edge.log 2>&1; then \
		echo "occ-sim: FAIL, the wrong first pulse edge passed"; exit 1; \
	fi
	@grep -q "ERROR .* pulse 1 on edge 4 after the trigger edge, expected 3" $(OCC_BUILD)/wrong_edge.log \
		|| { echo "occ-sim: FAIL, no wrong first pulse edge reported"; exit 1; }
	@grep "ERROR\|^OCC FAIL" $(OCC_BUILD)/wrong_edge.log | sed -n '1p;$$p'
	@echo "occ-sim: simulator on an OCC that opens for one cycle, which must fail"
	@rm -rf $(OCC_BUILD)/single_pulse
	@mkdir -p $(OCC_BUILD)/single_pulse
	@cp -r rtl $(OCC_BUILD)/single_pulse/rtl
	@patch -s -d $(OCC_BUILD)/single_pulse -p1 < tests/cases/faults/occ_single_pulse.patch
	@if $(call SIM_RUN,occ_tb,$(subst rtl/,$(OCC_BUILD)/single_pulse/rtl/,$(OCC_FILES)),) \
		> $(OCC_BUILD)/single_pulse.log 2>&1; then \
		echo "occ-sim: FAIL, the one-cycle OCC passed"; exit 1; \
	fi
	@grep -q "ERROR capture .* gave 1 pulses, expected 2" $(OCC_BUILD)/single_pulse.log \
		|| { echo "occ-sim: FAIL, no missing capture pulse reported"; exit 1; }
	@grep "ERROR\|^OCC FAIL" $(OCC_BUILD)/single_pulse.log | sed -n '1p;$$p'
	@echo "occ-sim: PASS"
