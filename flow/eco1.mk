# ============================================================================
# eco1.mk : ECO 1 layout on the base's final database
# ============================================================================

ECO1_BUILD  := build/$(DESIGN)_eco1
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_LOGS   := $(ECO1_BUILD)/logs
ECO1_ENV     = FLOW_BUILD_DIR=$(ECO1_BUILD) ECO1_START_DIR=$(BUILD)
ECO1_RTL     = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(ECO1_DIR)/design.json)

.PHONY: eco1-synth eco1

eco1-synth: $(ECO1_BUILD)/synth.v
eco1:       $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/reports/eco1_cells.txt

# The checks of another build's database (CHECKS_ONLY=1 BUILD=...) name this
# folder as their build, so the ECO's stages are switched off with the
# base's.
ifndef CHECKS_ONLY

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# The patched copy's stamp changes with any base file or patch, so the
# synthesis reruns whenever its RTL may have changed.
$(ECO1_STAMPS)/synth.sum:  $(ECO1_DIR)/design.json $(ECO1_DIR)/stamps/source.sum flow/synth.tcl $(COMMON) FORCE ; $(STAMP)
$(ECO1_STAMPS)/diff.sum:   flow/eco1_diff.tcl $(COMMON) FORCE ; $(STAMP)
$(ECO1_STAMPS)/match.sum:  flow/eco1_match.tcl flow/eco1_match.py $(COMMON) FORCE ; $(STAMP)
$(ECO1_STAMPS)/eco1.sum:   flow/eco1.tcl flow/clock_eco.tcl flow/repair.tcl flow/channels.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)
$(ECO1_STAMPS)/fix.sum:    flow/eco1_fix.tcl flow/clock_eco.tcl flow/repair.tcl flow/channels.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)
$(ECO1_STAMPS)/finish.sum: flow/finish.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The patched copy is synthesized with the base's script and settings. That
# netlist is the ECO's synthesized netlist.
$(ECO1_BUILD)/synth.v: $(ECO1_STAMPS)/synth.sum
	@mkdir -p $(ECO1_LOGS)
	RTL_FILES="$(ECO1_RTL)" FLOW_BUILD_DIR=$(ECO1_BUILD) $(YOSYS) -l $(ECO1_LOGS)/synth.log -c flow/synth.tcl

# New registers and changed register pins, by equivalence of the two
# synthesized netlists.
$(ECO1_BUILD)/reports/eco1_changes.txt: $(BUILD)/synth.v $(ECO1_BUILD)/synth.v $(ECO1_STAMPS)/diff.sum
	$(ECO1_ENV) $(YOSYS) -l $(ECO1_LOGS)/eco1_diff.log -c flow/eco1_diff.tcl

# Nets of the changed cones that a start net computes, proved, which the
# ECO takes from the start rather than copying.
$(ECO1_BUILD)/reports/eco1_matches.txt: $(BUILD)/synth.v $(ECO1_BUILD)/synth.v $(ECO1_BUILD)/reports/eco1_changes.txt $(ECO1_STAMPS)/match.sum
	$(ECO1_ENV) $(YOSYS) -l $(ECO1_LOGS)/eco1_match.log -c flow/eco1_match.tcl

# The change, routed, with its chain table and extraction.
$(ECO1_BUILD)/eco1.odb: $(BUILD)/final.odb $(ECO1_BUILD)/reports/eco1_changes.txt $(ECO1_BUILD)/reports/eco1_matches.txt $(ECO1_STAMPS)/eco1.sum
	$(ECO1_ENV) $(OPENROAD) -log $(ECO1_LOGS)/eco1.log flow/eco1.tcl

# Misses on the extraction go back to the repair, one mode a session.
$(ECO1_BUILD)/eco1_fixed.odb: $(ECO1_BUILD)/eco1.odb $(ECO1_STAMPS)/fix.sum
	ECO1_FIX_PASS=1 $(ECO1_ENV) $(OPENROAD) -log $(ECO1_LOGS)/eco1_fix1.log flow/eco1_fix.tcl
	ECO1_FIX_PASS=2 $(ECO1_ENV) $(OPENROAD) -log $(ECO1_LOGS)/eco1_fix2.log flow/eco1_fix.tcl
	ECO1_FIX_PASS=3 $(ECO1_ENV) $(OPENROAD) -log $(ECO1_LOGS)/eco1_fix3.log flow/eco1_fix.tcl

# The base's finish script writes the final views. It reads the stage that
# its load_stage names, which the fixed database is linked as.
$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/eco1_fixed.odb $(ECO1_STAMPS)/finish.sum
	stage=$$(sed -n 's/^load_stage \([a-z_0-9]*\).*/\1/p' flow/finish.tcl); \
	    test -n "$$stage" || { echo "eco1: no load_stage in flow/finish.tcl"; exit 1; }; \
	    ln -sf eco1_fixed.odb $(ECO1_BUILD)/$$stage.odb
	FLOW_BUILD_DIR=$(ECO1_BUILD) $(OPENROAD) -log $(ECO1_LOGS)/finish.log flow/finish.tcl

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(ECO1_BUILD)

# Cells added, removed, resized and moved against the start, by name, and
# the nets whose wires differ.
$(ECO1_BUILD)/reports/eco1_cells.txt: $(ECO1_BUILD)/final.odb flow/eco1_report.tcl
	$(ECO1_ENV) $(OPENROAD) -log $(ECO1_LOGS)/eco1_report.log flow/eco1_report.tcl

endif

# The frozen start's exceptions, written from the cell report of a run on the
# base that make rebuilds, and committed with their generator.
.PHONY: eco1-frozen
eco1-frozen: $(ECO1_BUILD)/reports/eco1_cells.txt scripts/eco1_frozen.py
	python3 scripts/eco1_frozen.py $< signoff/$(DESIGN)_eco1.frozen.toml

# A false pair forced into the equivalent-point proof must be refused.
.PHONY: selftest-eco1-match
selftest-eco1-match:
	CHECK_WORK=$(ECO1_BUILD)/checks/faults/match sh tests/faults/eco1_match_false_pair.sh
