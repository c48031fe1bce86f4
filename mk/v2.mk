# Release 2.0: clock gates on the register banks and the slot buffer macros

# Release 1.1's sources stay as they are. A copy takes ECO 1's patches and then those in v2/,
# and is built as a new layout on release 1.1's outline, pins and grid.
V2_NAME := $(DESIGN)_v2
V2_DIR := build/$(V2_NAME)

# A sub-make that builds the level's stages with the release rules reads no rule of this file
ifneq ($(BUILD_DIR),$(V2_DIR))
V2_SOURCES := $(V2_DIR)/src
V2_PATCHES := $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard v2/v2_*.patch))
V2_RTL := $(addprefix $(V2_SOURCES)/,$(sort $(wildcard rtl/*.sv)))

# The level without its repair patches, on which each repair test must fail
V2_REPAIR_PATCHES := $(sort $(wildcard v2/v2_repair*.patch))
V2_UNREPAIRED := $(V2_DIR)/unrepaired
V2_SOURCE_FILES := $(sort $(wildcard rtl/*.sv)) design.json model/imp_model.sv $(wildcard tb/*.sv tb/*.svh tb/*.rst tb/models/*.v)

# The level's own settings
# Synthesis puts a gate on every enable that loads at least V2_GATE_MIN_BITS register bits. The
# clock gates leave the barred cells, since synthesis now uses them.
V2_GATE_CELL := ICGx1_ASAP7_75t_R
V2_GATE_MIN_BITS := 16
V2_DONT_USE := $(filter-out ICG*,$(DONT_USE_CELLS))
# The pins are those of release 1.0's pin stage, which release 1.1 kept.
V2_PIN_SOURCE := $(BUILD_DIR)/2_pins.def
V2_LEVEL := BUILD_DIR=$(V2_DIR) RTL_FILES="$(V2_RTL)" RTL_PACKAGES="$(V2_SOURCES)/rtl/imp_pkg.sv" \
  LEVEL_SETTINGS=flow/v2_settings.tcl CLOCK_GATE_CELL=$(V2_GATE_CELL) CLOCK_GATE_MIN_BITS=$(V2_GATE_MIN_BITS) \
  DONT_USE_CELLS="$(V2_DONT_USE)" PIN_SOURCE=$(V2_PIN_SOURCE)
v2_make = $(MAKE) --no-print-directory $(V2_LEVEL)

.PHONY: v2-sources v2-synth v2-place v2-route v2-equivalence v2-early

v2-sources: $(V2_SOURCES)/design.json

# Copy the sources, apply the patches and point the copy's design file at the copy:
# $(call v2_copy,FOLDER,PATCHES)
define v2_copy
rm -rf $(1)
mkdir -p $(1)
cp -r rtl tb model design.json $(1)/
set -e; for patch in $(2); do patch -p1 --no-backup-if-mismatch -d $(1) < $$patch; done
python3 -c 'import json, sys; \
  d = json.load(open("design.json")); root = sys.argv[1]; \
  moved = lambda p: f"{root}/{p}" if p.split("/")[0] in ("rtl", "tb", "model") else p; \
  d["files"] = [moved(p) for p in d["files"]]; d["model"] = moved(d["model"]); \
  d["bench"]["files"] = [moved(p) for p in d["bench"]["files"]]; \
  d["bench"]["inc"] = [moved(p) for p in d["bench"]["inc"]]; \
  json.dump(d, open(f"{root}/design.json", "w"), indent=2)' $(1)
endef

$(V2_SOURCES)/design.json: $(V2_PATCHES) $(V2_SOURCE_FILES)
	@echo "Release 2.0 sources: $(words $(V2_PATCHES)) patches on a copy in $(V2_SOURCES)"
	$(call v2_copy,$(V2_SOURCES),$(V2_PATCHES))

$(V2_UNREPAIRED)/design.json: $(V2_PATCHES) $(V2_SOURCE_FILES)
	@echo "Release 2.0 sources without the repair: $(words $(filter-out $(V2_REPAIR_PATCHES),$(V2_PATCHES))) patches on a copy in $(V2_UNREPAIRED)"
	$(call v2_copy,$(V2_UNREPAIRED),$(filter-out $(V2_REPAIR_PATCHES),$(V2_PATCHES)))

V2_SYNTH_NETLIST := $(V2_DIR)/synth/$(DESIGN).v
V2_PLACED := $(V2_DIR)/10_repair
V2_FINAL := $(V2_DIR)/final/$(DESIGN)

v2-synth: $(V2_SOURCES)/design.json
	$(v2_make) synth

v2-place: v2-synth $(BUILD_DIR)/2_pins.odb
	$(v2_make) place

# Clock trees, routing, the ECO stage, fill, final layout, GDS and views
v2-route: v2-place
	$(v2_make) route views

# The proof of the clock-gated netlist ends without an answer, which is listed as open
V2_EQUIVALENCE_OPEN := the proof finds no relation for the latches of the inferred clock gates (run equiv-2)

v2-equivalence: v2-place
	EQUIVALENCE_OPEN="$(V2_EQUIVALENCE_OPEN)" $(v2_make) equivalence

v2-early: v2-place
	signoff run signoff/$(V2_NAME).toml -j $(SIGNOFF_JOBS) --early $(V2_PLACED).def --out build/signoff/$(V2_NAME).early

# CI: the level's testbench, mutants and coverage, and its flow through placement with the
# equivalence of the placed netlist and the early sign-off run on the placed DEF
.PHONY: v2-function v2-ci-flow v2-ci

v2-function: $(V2_SOURCES)/design.json
	signoff run signoff/$(V2_NAME).toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/$(V2_NAME)-function

# The layout steps after placement run side by side
v2-ci-flow: v2-place
	$(MAKE) --no-print-directory -j2 v2-equivalence v2-early

v2-ci: v2-function v2-ci-flow

# Pictures of the routed layout and of the bank clock gates among the macros
V2_PICTURE := doc/images/$(V2_NAME)_routed.png
V2_GATES_PICTURE := doc/images/$(V2_NAME)_gates.png
V2_ALL_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8

.PHONY: v2-picture

v2-picture: $(V2_PICTURE) $(V2_GATES_PICTURE)

$(V2_PICTURE): $(V2_FINAL).def scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 IMAGE_HIDDEN_LAYERS="M5 M6 M7 V5 V6" \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(V2_DIR)/logs/picture_routed.log 2>&1

$(V2_GATES_PICTURE): $(V2_FINAL).def scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 IMAGE_ONLY='clockgate*' \
	  IMAGE_HIDDEN_LAYERS="$(V2_ALL_LAYERS)" openroad -no_splash -exit scripts/layout_image.tcl > $(V2_DIR)/logs/picture_gates.log 2>&1

# The project's own checks on the level's layout
-include mk/v2_checks.mk

endif
