# ECO 1: read and clear counters

# The release sources stay as they are. The patches in eco/ are applied to a copy, which is
# synthesized for the gate-level changes and signed off as the ECO level's design.
ECO_NAME := $(DESIGN)_eco1
ECO_DIR := build/$(ECO_NAME)
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_PACKAGES := $(addprefix $(ECO_SOURCES)/,$(RTL_PACKAGES))
ECO_COPIED := rtl tb model design.json
ECO_SOURCE_FILES := $(RTL_FILES) design.json model/imp_model.sv $(wildcard tb/*.sv tb/*.svh tb/models/*.v)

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
