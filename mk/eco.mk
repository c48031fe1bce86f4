# ECO 1: read and clear counters

# The release sources stay as they are. The patches in eco/ are applied to a copy, which is
# synthesized for the gate-level changes and signed off as the ECO level's design.
ECO_NAME := $(DESIGN)_eco1
ECO_DIR := build/$(ECO_NAME)

# A sub-make that builds the ECO level's stages with the release rules reads no ECO rule
ifneq ($(BUILD_DIR),$(ECO_DIR))
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
RELEASE_RTL := $(sort $(wildcard rtl/*.sv))
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(RELEASE_RTL))
ECO_PACKAGES := $(ECO_SOURCES)/rtl/imp_pkg.sv
ECO_COPIED := rtl tb model design.json
ECO_SOURCE_FILES := $(RELEASE_RTL) design.json model/imp_model.sv $(wildcard tb/*.sv tb/*.svh tb/*.rst tb/models/*.v)

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SOURCES)/design.json

# Copy the sources, apply the patches and point the copy's design file at the copy
$(ECO_SOURCES)/design.json: $(ECO_PATCHES) $(ECO_SOURCE_FILES)
	@echo "ECO sources: $(words $(ECO_PATCHES)) patches on a copy in $(ECO_SOURCES)"
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	set -e; for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch; done
	python3 -c 'import json, sys; \
	  d = json.load(open("design.json")); root = sys.argv[1]; \
	  moved = lambda p: f"{root}/{p}" if p.split("/")[0] in ("rtl", "tb", "model") else p; \
	  d["files"] = [moved(p) for p in d["files"]]; d["model"] = moved(d["model"]); \
	  d["bench"]["files"] = [moved(p) for p in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [moved(p) for p in d["bench"]["inc"]]; \
	  json.dump(d, open(f"{root}/design.json", "w"), indent=2)' $(ECO_SOURCES)

# Synthesis of the patched copy, the reference for the gate-level changes and for equivalence
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SOURCES)/design.json $(SDC_FUNC) constraints/common.tcl tools/synthesis.tcl flow/config.mk
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" RTL_PACKAGES="$(ECO_PACKAGES)"

# Layout: the gate-level change on the release's routed database before fill
ECO_START := $(BUILD_DIR)/14_eco.odb
ECO_ROUTED := $(ECO_DIR)/13_counters.odb

.PHONY: eco-route

$(ECO_ROUTED): $(ECO_START) flow/eco_counters.tcl $(ROUTE_INPUTS)
	@mkdir -p $(ECO_DIR)/logs
	@echo "ECO stage 13_counters"
	cp $(BUILD_DIR)/scan_chains.txt $(ECO_DIR)/scan_chains.txt
	BUILD_DIR=$(ECO_DIR) ECO_START_DB=$(ECO_START) $(ROUTER) flow/eco_counters.tcl > $(ECO_DIR)/logs/13_counters.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/logs/13_counters.log; exit 1)
	@grep -E "^(ECO|Violations|Design area|Scene)" $(ECO_DIR)/logs/13_counters.log || true

# The release's repair, fill, final and view stages follow unchanged. The repair stage reads
# the routed database under the release's stage name, which the sub-make takes as built.
eco-route: $(ECO_ROUTED)
	ln -sfn 13_counters.odb $(ECO_DIR)/13_detail_route.odb
	ln -sfn 13_counters.spef $(ECO_DIR)/13_detail_route.spef
	$(MAKE) --no-print-directory route views BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/13_detail_route.odb

# The project's own checks on the ECO level
ECO_FINAL := $(ECO_DIR)/final/$(DESIGN)
eco_checks = $(MAKE) --no-print-directory CHECKS_BUILD=$(ECO_DIR)/checks
eco_layout = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) -o $(ECO_FINAL).def

.PHONY: eco-check-floorplan eco-check-utilization eco-check-vt eco-check-clock-tree eco-check-scan eco-check-views \
  eco-check-xprop eco-check-idle-gates eco-check-occ eco-check-idle-power

# Floorplan and scan targets on the database before fill
# On a routed database the check also counts signal segments above the top layer, and it must
# fail on one planted on M8.
eco-check-floorplan:
	$(call check_floorplan,$(ECO_DIR)/14_eco.def)
	@mkdir -p $(ECO_DIR)/fault
	cp $(ECO_DIR)/14_eco.def $(ECO_DIR)/fault/raised.def
	tests/cases/faults/raised_wire.sh $(ECO_DIR)/fault/raised.def
	@if $(call check_floorplan,$(ECO_DIR)/fault/raised.def) > $(ECO_DIR)/fault/floorplan.log 2>&1; then \
	  echo "The check passed a signal segment on M8"; exit 1; \
	fi
	@grep "^FAIL layers/wires" $(ECO_DIR)/fault/floorplan.log
	@echo "The check failed on the segment above M7, as it must"

eco-check-utilization:
	$(MAKE) --no-print-directory check-utilization check-utilization-fault PLACED=$(ECO_DIR)/14_eco FINAL=$(ECO_FINAL) \
	  UTILIZATION_DIR=$(ECO_DIR)/utilization

eco-check-vt:
	$(MAKE) --no-print-directory check-vt POWER_LAYOUT=final VT_DEF=$(ECO_FINAL).def

eco-check-clock-tree:
	$(eco_layout) check-clock-tree check-clock-tree-fault

eco-check-scan:
	$(eco_checks) check-scan check-scan-fault SCAN_NETLIST=$(ECO_FINAL).v

eco-check-views:
	$(eco_layout) check-view-arcs-fault check-view-sdc-fault check-chain-description-fault

# Four states on the patched RTL and on the final netlist
eco-check-xprop:
	$(eco_checks) check-xprop XPROP_RTL=$(ECO_SOURCES)/rtl
	$(eco_checks) check-xprop XPROP_NETLIST=$(ECO_FINAL).v XPROP_BUILD=$(ECO_DIR)/checks/xprop_netlist

eco-check-idle-gates:
	$(eco_checks) check-idle-gates IDLE_GATES_RTL=$(ECO_SOURCES)/rtl IDLE_GATES_MODEL=$(ECO_SOURCES)/model/imp_model.sv

eco-check-occ:
	$(eco_checks) check-occ-netlist check-occ-netlist-fault OCC_NETLIST=$(ECO_FINAL).v

eco-check-idle-power:
	$(MAKE) --no-print-directory check-idle-power POWER_LAYOUT=final FINAL=$(ECO_FINAL) POWER_DIR=$(ECO_DIR)/power \
	  POWER_DESIGN=$(ECO_SOURCES)/design.json

# CI: the patched copy's testbench, and its constraints on its synthesized netlist
.PHONY: eco-ci

eco-ci: $(ECO_SYNTH_NETLIST)
	signoff run signoff/$(ECO_NAME).toml --only lock,design,bench -j 4 --out build/signoff/$(ECO_NAME)-bench
	signoff run signoff/$(ECO_NAME).toml -j 4 --early $(ECO_SYNTH_NETLIST)

# Picture of the ECO's cells among the macros, with every other cell and all wiring left out
ECO_PICTURE := doc/images/$(ECO_NAME)_cells.png
ECO_PICTURE_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8

.PHONY: picture-eco

picture-eco: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_DIR)/14_eco.def scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 IMAGE_ONLY='eco1_*' \
	  IMAGE_HIDDEN_LAYERS="$(ECO_PICTURE_LAYERS)" openroad -no_splash -exit scripts/layout_image.tcl > $(ECO_DIR)/logs/picture.log 2>&1

endif
