# ============================================================================
# Makefile : block flow from RTL to hand-off views
# ============================================================================

DESIGN   := natoma_bdm
BUILD    := build/$(DESIGN)
STAMPS   := $(BUILD)/stamps
LOGS     := $(BUILD)/logs
THREADS  ?= 8

export THREADS

# The flow scripts take their build folder from here, so that checks and
# views can be run on another build's final database.
export FLOW_BUILD_DIR = $(BUILD)

OPENROAD  = openroad -exit -no_init -threads $(THREADS)
YOSYS     = yosys -q

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.v))
endif
export RTL_FILES

PYTHON_EXE ?= python3
VIEWS     := $(BUILD)/$(DESIGN)_slow_1p08V_125C.lib $(BUILD)/$(DESIGN)_typ_1p20V_25C.lib \
             $(BUILD)/$(DESIGN)_fast_1p32V_m40C.lib

COMMON    := flow/settings.tcl
LOADER    := flow/load.tcl $(COMMON)
SDC       := $(wildcard constraints/*.sdc)

.DELETE_ON_ERROR:
.PHONY: synth floorplan scan pdn global_place place cts global_route route eco finish ci-flow \
        check-floorplan check-floorplan-final check-floorplan-selftest clean-flow FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hashes of its inputs change, so a fresh
# checkout with new file dates reruns nothing.
STAMP = @mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.new; \
        if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sum:        design.json $(RTL_FILES) flow/synth.tcl $(COMMON) FORCE ; $(STAMP)
$(STAMPS)/floorplan.sum:    flow/floorplan.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)
$(STAMPS)/scan.sum:         flow/scan_replace.tcl $(LOADER) FORCE ; $(STAMP)
$(STAMPS)/pdn.sum:          flow/pdn.tcl $(LOADER) FORCE ; $(STAMP)
$(STAMPS)/global_place.sum: flow/global_place.tcl flow/scan_stitch.tcl flow/repair.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)
$(STAMPS)/place.sum:        flow/place.tcl flow/repair.tcl flow/channels.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)
$(STAMPS)/cts.sum:          flow/cts.tcl flow/scan_hold.tcl flow/repair.tcl flow/channels.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)
$(STAMPS)/global_route.sum: flow/global_route.tcl flow/repair.tcl flow/channels.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)
$(STAMPS)/route.sum:        flow/route.tcl flow/repair.tcl flow/channels.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)
$(STAMPS)/eco.sum:          flow/eco.tcl flow/clock_eco.tcl flow/eco_antenna.tcl flow/repair.tcl flow/channels.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)
$(STAMPS)/eco_fix.sum:      flow/eco_fix.tcl flow/clock_eco.tcl flow/repair.tcl flow/channels.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)
$(STAMPS)/eco_hold.sum:     flow/eco_hold.tcl flow/repair.tcl flow/channels.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)
$(STAMPS)/finish.sum:       flow/finish.tcl $(LOADER) $(SDC) FORCE ; $(STAMP)

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/floorplan.odb
scan:         $(BUILD)/scan.odb
pdn:          $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place:        $(BUILD)/place.odb
cts:          $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route:        $(BUILD)/route.odb
eco:          $(BUILD)/eco_hold.odb
finish:       $(BUILD)/final.odb $(BUILD)/final.gds $(VIEWS)

# The checks of another build's final database (CHECKS_ONLY=1 BUILD=...) must
# not rebuild it with the base's stages.
ifndef CHECKS_ONLY
$(BUILD)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(YOSYS) -l $(LOGS)/synth.log -c flow/synth.tcl

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb $(STAMPS)/scan.sum
	$(OPENROAD) -log $(LOGS)/scan_replace.log flow/scan_replace.tcl

$(BUILD)/pdn.odb: $(BUILD)/scan.odb $(STAMPS)/pdn.sum
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

$(BUILD)/global_place.odb: $(BUILD)/pdn.odb $(STAMPS)/global_place.sum
	$(OPENROAD) -log $(LOGS)/global_place.log flow/global_place.tcl

$(BUILD)/place.odb: $(BUILD)/global_place.odb $(STAMPS)/place.sum
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl

$(BUILD)/cts.odb: $(BUILD)/place.odb $(STAMPS)/cts.sum
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl
	$(OPENROAD) -log $(LOGS)/scan_hold.log flow/scan_hold.tcl

$(BUILD)/global_route.odb: $(BUILD)/cts.odb $(STAMPS)/global_route.sum
	$(OPENROAD) -log $(LOGS)/global_route.log flow/global_route.tcl

$(BUILD)/route.odb: $(BUILD)/global_route.odb $(STAMPS)/route.sum
	$(OPENROAD) -log $(LOGS)/route.log flow/route.tcl

# Two passes, one a mode (see flow/eco.tcl), then the antenna rounds. Diode
# placement stopped OpenROAD with a segmentation fault on run route-4's ECO
# database; should it stop again, the rounds are run with jumpers only, and
# the log of the stopped session stays beside the other.
$(BUILD)/eco.odb: $(BUILD)/route.odb $(STAMPS)/eco.sum
	ECO_PASS=func $(OPENROAD) -log $(LOGS)/eco_func.log flow/eco.tcl
	ECO_PASS=scan_shift $(OPENROAD) -log $(LOGS)/eco_scan_shift.log flow/eco.tcl
	$(OPENROAD) -log $(LOGS)/eco_antenna.log flow/eco_antenna.tcl || \
	    { echo "eco_antenna: diode rounds stopped, jumper rounds follow"; \
	      ANTENNA_JUMPERS_ONLY=1 $(OPENROAD) -log $(LOGS)/eco_antenna_jumpers.log flow/eco_antenna.tcl; }

# Nets that the ECO left over the slew limit on its extraction get a buffer.
$(BUILD)/eco_fix.odb: $(BUILD)/eco.odb $(STAMPS)/eco_fix.sum
	ECO_FIX_PASS=1 $(OPENROAD) -log $(LOGS)/eco_trim.log flow/eco_fix.tcl
	ECO_FIX_PASS=2 $(OPENROAD) -log $(LOGS)/eco_trim2.log flow/eco_fix.tcl
	ECO_FIX_PASS=3 $(OPENROAD) -log $(LOGS)/eco_fix.log flow/eco_fix.tcl

# Hold is measured and repaired on the extraction of the last clock edit, in
# one pass a mode.
$(BUILD)/eco_hold.odb: $(BUILD)/eco_fix.odb $(STAMPS)/eco_hold.sum
	HOLD_PASS=func $(OPENROAD) -log $(LOGS)/eco_hold_func.log flow/eco_hold.tcl
	HOLD_PASS=scan_shift $(OPENROAD) -log $(LOGS)/eco_hold_scan_shift.log flow/eco_hold.tcl

$(BUILD)/final.odb: $(BUILD)/eco_hold.odb $(STAMPS)/finish.sum
	$(OPENROAD) -log $(LOGS)/finish.log flow/finish.tcl

endif

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(BUILD)

# Each corner's view comes from a session of its own.
$(BUILD)/$(DESIGN)_slow_1p08V_125C.lib: $(BUILD)/final.odb flow/timing_view.tcl
	CORNER=slow $(OPENROAD) -log $(LOGS)/view_slow.log flow/timing_view.tcl

$(BUILD)/$(DESIGN)_typ_1p20V_25C.lib: $(BUILD)/final.odb flow/timing_view.tcl
	CORNER=typ $(OPENROAD) -log $(LOGS)/view_typ.log flow/timing_view.tcl

$(BUILD)/$(DESIGN)_fast_1p32V_m40C.lib: $(BUILD)/final.odb flow/timing_view.tcl
	CORNER=fast $(OPENROAD) -log $(LOGS)/view_fast.log flow/timing_view.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The check's log is searched for constraints that matched nothing, since
# OpenSTA only warns about them. Earlier stages lack the scan cells that the
# constraints name, so only this log counts.
ci-flow: $(BUILD)/global_place.odb
	$(OPENROAD) -log $(LOGS)/ci_checks.log flow/ci_checks.tcl
	CHECK_MODE=scan_shift $(OPENROAD) -log $(LOGS)/ci_checks_scan_shift.log flow/ci_checks.tcl
	@! grep -E 'STA-[0-9]+.*(not found|no valid objects)' $(LOGS)/ci_checks.log \
	    $(LOGS)/ci_checks_scan_shift.log

# The plan's utilization is judged at global placement, the SRAM channels on
# the placed block.
check-floorplan: $(BUILD)/global_place.odb $(BUILD)/place.odb
	CHECK_STAGE=global_place $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl
	CHECK_STAGE=place $(OPENROAD) -log $(LOGS)/check_floorplan_place.log scripts/check_floorplan.tcl

check-floorplan-final: $(BUILD)/final.odb
	CHECK_STAGE=final $(OPENROAD) -log $(LOGS)/check_floorplan_final.log scripts/check_floorplan.tcl

# A placed database with a flipped macro, a crowded channel, a logic cell in
# a channel and a TopMetal2 shape must be refused, the stray cell by name.
check-floorplan-selftest: $(BUILD)/place.odb
	$(OPENROAD) -log $(LOGS)/floorplan_damage.log tests/floorplan/damage_floorplan.tcl
	@if CHECK_STAGE=place CHECK_DB=$(BUILD)/damaged.odb $(OPENROAD) -log $(LOGS)/check_damaged.log \
	    scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a damaged database"; exit 1; \
	elif ! grep -q 'u_trellis.* stands in the channel of' $(LOGS)/check_damaged.log; then \
	    echo "check_floorplan refused the damaged database but missed the cell in a channel"; exit 1; \
	else \
	    echo "check_floorplan refused the damaged database"; \
	fi

# Routed signal nets far longer than the box of their pins, for the run
# record.
.PHONY: detour-report
detour-report: $(BUILD)/route.odb
	$(OPENROAD) -log $(LOGS)/detour_report.log scripts/detour_report.tcl

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Sign-off and integration
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_DIR    := build/signoff

.PHONY: bench ci signoff signoff-run early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

early: $(BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global_place.odb

# The test command of the project, run by .ci/run on a clean clone.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci-function
	$(MAKE) ci-flow check-floorplan check-floorplan-selftest
	$(MAKE) early
	$(MAKE) check-stalls-wrap selftest-stalls-wrap check-reset-domains selftest-reset-domains

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a run that is kept.
SIGNOFF_FLAGS ?=

signoff-run: finish
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# The own checks and view checks run whatever the verdict, and the target
# fails if the verdict or any of them did.
.PHONY: signoff-base

signoff: signoff-base

signoff-base: finish
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory slack-pre-antenna || status=1; \
	$(MAKE) --no-print-directory detour-report || status=1; \
	$(MAKE) --no-print-directory clock-slew || status=1; \
	exit $$status

# Sign-off's slack check on the routed database from before its antenna
# rounds, which reroute the nets they touch, so that setup is seen not to
# rest on such a reroute. The check reads the database under the name that
# the configuration gives, in a project tree of links of its own.
PRE_ANTENNA_ROOT := build/pre_antenna
PRE_ANTENNA_OUT  := build/signoff-pre-antenna

.PHONY: slack-pre-antenna
slack-pre-antenna: $(BUILD)/eco.odb
	rm -rf $(PRE_ANTENNA_ROOT)
	mkdir -p $(PRE_ANTENNA_ROOT)/$(BUILD)
	for entry in $(filter-out build,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(PRE_ANTENNA_ROOT)/$$entry; done
	ln -s $(abspath $(BUILD)/eco_routed.odb) $(PRE_ANTENNA_ROOT)/$(BUILD)/final.odb
	cd $(PRE_ANTENNA_ROOT) && signoff run $(SIGNOFF_CONFIG) --only slack --out $(abspath $(PRE_ANTENNA_OUT))

# The README's picture: placed cells coloured by region, with the clk_core
# trunk drawn over them.
.PHONY: picture
picture: runs/$(DESIGN)_layout.png

runs/$(DESIGN)_layout.png: $(BUILD)/final.odb scripts/layout_picture.py
	openroad -python -exit -no_init scripts/layout_picture.py $(BUILD)/final.odb $@

-include scripts/checks.mk
-include flow/views.mk
