# ============================================================================
# checks.mk : the project's own checks and their negative tests
# ============================================================================

BUILD         ?= build/natoma_bdm
SIGNOFF_OUT   ?= build/signoff/natoma_bdm
CHECKS        := $(BUILD)/checks
CHECK_THREADS := 4
PYTHON_EXE    ?= python3

X_RESET_NETLISTS ?= $(BUILD)/synth.v $(BUILD)/final.v
SCAN_DB          ?= $(BUILD)/final.odb
SCAN_CHAINS      ?= $(BUILD)/reports/scan_chains.txt
TRUNK_DB         ?= $(BUILD)/final.odb
TRUNK_SPEF       ?= $(SIGNOFF_OUT)/parasitics
TRUNK_FAULT_DB   ?= $(BUILD)/cts.odb
IDLE_DB          ?= $(BUILD)/final.odb
IDLE_SPEF        ?= $(BUILD)/final.spef
IDLE_BENCH       ?= tb/natoma_bdm_tb.sv
IR_DB            ?= $(BUILD)/final.odb
GDS              ?= $(BUILD)/final.gds

OWN_CHECKS := check-x-reset check-scan check-trunk check-idle check-ir-em check-topmetal2 check-floorplan-final

.PHONY: own-checks checks-selftest $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every check runs, and the target fails if any of them failed.
own-checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(OWN_CHECKS)

# The final netlist is written with the final database.
$(BUILD)/final.v: $(BUILD)/final.odb ;

check-x-reset: $(X_RESET_NETLISTS)
	@for netlist in $(X_RESET_NETLISTS); do \
	    CHECK_WORK=$(CHECKS)/x_reset/$$(basename $$netlist .v) scripts/check_x_reset.sh $$netlist || exit 1; \
	done

check-scan: $(SCAN_DB)
	CHECK_WORK=$(CHECKS)/scan scripts/scan_shift_sim.sh $(SCAN_DB) $(SCAN_CHAINS)

# Both modes are judged, and the target fails if either failed.
check-trunk: $(TRUNK_DB) doc/specification.rst
	@status=0; \
	for mode in func scan_shift; do \
	    THREADS=$(CHECK_THREADS) TRUNK_DB=$(TRUNK_DB) TRUNK_SPEF=$(TRUNK_SPEF) TRUNK_MODE=$$mode \
	    TRUNK_REPORT=$(CHECKS)/trunk_$$mode.txt \
	        openroad -exit -no_init -log $(CHECKS)/trunk_$$mode.log scripts/trunk_report.tcl \
	        > /dev/null 2>&1 || status=1; \
	    grep -E '^(CHECK|FAIL)' $(CHECKS)/trunk_$$mode.log || { echo "CHECK trunk_$$mode FAIL no verdict"; status=1; }; \
	done; \
	exit $$status

check-idle: $(IDLE_DB)
	THREADS=$(CHECK_THREADS) CHECK_WORK=$(CHECKS)/idle IDLE_BENCH=$(IDLE_BENCH) scripts/idle_ratio.sh $(IDLE_DB) $(IDLE_SPEF)

check-ir-em: $(IR_DB)
	python3 scripts/check_ir_em.py --signoff $(SIGNOFF_OUT) --odb $(IR_DB) --work $(CHECKS)/ir_em

check-topmetal2: $(GDS)
	$(PYTHON_EXE) scripts/check_topmetal2.py $(GDS)

$(CHECKS):
	@mkdir -p $@

check-trunk: | $(CHECKS)

# ----------------------------------------------------------------------------
# Negative tests
# ----------------------------------------------------------------------------
# Each test gives its check a bad input. It passes only when the check fails
# with the expected finding, since a check that failed for another reason
# (a missing file, a crash) has shown nothing.
FAULTS := $(CHECKS)/faults

define expect_failure
	@mkdir -p $(FAULTS)
	@if $(2) > $(FAULTS)/$(1).log 2>&1; then \
	    echo "SELFTEST $(1) FAIL: the check passed a bad input"; exit 1; \
	elif grep -Eq '$(3)' $(FAULTS)/$(1).log; then \
	    echo "SELFTEST $(1) PASS: $$(grep -E '^CHECK' $(FAULTS)/$(1).log | tail -1)"; \
	else \
	    echo "SELFTEST $(1) FAIL: no '$(3)' in $(FAULTS)/$(1).log"; tail -3 $(FAULTS)/$(1).log; exit 1; \
	fi
endef

.PHONY: selftest-x-reset selftest-scan selftest-trunk selftest-idle selftest-ir-em selftest-topmetal2 \
        selftest-repeat

checks-selftest:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k selftest-x-reset selftest-scan selftest-trunk \
	    selftest-idle selftest-ir-em selftest-topmetal2 selftest-repeat

selftest-x-reset: $(BUILD)/synth.v
	$(call expect_failure,x_reset,CHECK_WORK=$(FAULTS)/x_reset bash tests/faults/x_reset_no_cfg_reset.sh $(BUILD)/synth.v,CHECK x_reset FAIL .* [1-9][0-9]* unknown control events)

selftest-scan: $(BUILD)/global_place.odb
	$(call expect_failure,scan,CHECK_WORK=$(FAULTS)/scan bash tests/faults/scan_short_chain.sh $(BUILD)/global_place.odb $(SCAN_CHAINS),SCAN chain 3 known after)

selftest-trunk: $(TRUNK_FAULT_DB)
	$(call expect_failure,trunk,CHECK_WORK=$(FAULTS)/trunk bash tests/faults/trunk_early_flop.sh $(TRUNK_FAULT_DB),FAIL: T_TRL flop leaves)

selftest-idle:
	$(call expect_failure,idle,CHECK_WORK=$(FAULTS)/idle bash tests/faults/idle_busy.sh $(IDLE_DB) $(IDLE_SPEF) $(CHECKS)/idle,CHECK idle_ratio FAIL .* ratio 100)
	$(call expect_failure,idle_sparse,CHECK_WORK=$(FAULTS)/idle_sparse bash tests/faults/idle_sparse.sh $(IDLE_DB) $(IDLE_SPEF) $(CHECKS)/idle,CHECK idle_ratio FAIL .* fewer than 95.0 % of pins annotated)

selftest-ir-em: $(IR_DB)
	$(call expect_failure,ir_em,CHECK_WORK=$(FAULTS)/ir_em python3 tests/faults/ir_em_overload.py $(SIGNOFF_OUT) $(IR_DB),over: Metal1)
	$(call expect_failure,ir_em_stray,CHECK_WORK=$(FAULTS)/ir_em_stray python3 tests/faults/ir_em_stray.py $(SIGNOFF_OUT) $(IR_DB),CHECK ir_em FAIL .* 1 resistor without a shape)

selftest-topmetal2:
	@mkdir -p $(FAULTS)
	$(PYTHON_EXE) tests/faults/topmetal2_pair.py $(FAULTS)/topmetal2_pair.gds
	$(call expect_failure,topmetal2,$(PYTHON_EXE) scripts/check_topmetal2.py $(FAULTS)/topmetal2_pair.gds,CHECK topmetal2 FAIL 7 shapes. 1 TM2.bR violations)

selftest-repeat: $(STAGE_DIGEST)
	$(call expect_failure,repeat,CHECK_WORK=$(FAULTS)/repeat sh tests/faults/repeat_changed_stage.sh $(STAGE_DIGEST),FAIL repeat: first difference at cts def)

# ----------------------------------------------------------------------------
# Repeatability
# ----------------------------------------------------------------------------
# Checksums of each stage's DEF and netlist up to the route. Two builds of one
# commit at one thread count are compared with
#   make check-repeat REPEAT_DIGEST=<other build>/natoma_bdm/reports/stage_digest.txt
STAGE_DIGEST  ?= $(BUILD)/reports/stage_digest.txt
REPEAT_DIGEST ?=

.PHONY: stage-digest check-repeat
stage-digest: $(STAGE_DIGEST)

$(STAGE_DIGEST): $(BUILD)/route.odb scripts/stage_digest.sh scripts/stage_digest.tcl
	scripts/stage_digest.sh $(BUILD) $@

check-repeat: $(STAGE_DIGEST)
	@test -n "$(REPEAT_DIGEST)" || { echo "FAIL repeat: REPEAT_DIGEST names no second digest"; exit 1; }
	scripts/compare_digests.sh $(STAGE_DIGEST) $(REPEAT_DIGEST)

# The same for the stages after the route, each database that a stage
# writes, to the final one; compared with
#   make check-repeat-late REPEAT_LATE_DIGEST=<other build>/natoma_bdm/reports/stage_digest_late.txt
LATE_STAGES        = eco_func_routed eco_routed eco eco_trim eco_trim2 eco_fix eco_hold_func eco_hold final
LATE_DIGEST       ?= $(BUILD)/reports/stage_digest_late.txt
REPEAT_LATE_DIGEST ?=

.PHONY: stage-digest-late check-repeat-late
stage-digest-late: $(LATE_DIGEST)

$(LATE_DIGEST): $(BUILD)/final.odb scripts/stage_digest.sh scripts/stage_digest.tcl
	DIGEST_STAGES="$(LATE_STAGES)" scripts/stage_digest.sh $(BUILD) $@

check-repeat-late: $(LATE_DIGEST)
	@test -n "$(REPEAT_LATE_DIGEST)" || { echo "FAIL repeat: REPEAT_LATE_DIGEST names no second digest"; exit 1; }
	scripts/compare_digests.sh $(LATE_DIGEST) $(REPEAT_LATE_DIGEST)

# ----------------------------------------------------------------------------
# Reports for the run record
# ----------------------------------------------------------------------------
# Worst clock-pin slew at each corner on sign-off's extraction. Sign-off
# judges the typical corner only.
.PHONY: clock-slew
clock-slew: $(BUILD)/final.odb | $(CHECKS)
	@for corner in slow typ fast; do \
	    SLEW_CORNER=$$corner SLEW_DB=$(BUILD)/final.odb SLEW_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	        openroad -exit -no_init -threads $(CHECK_THREADS) -log $(CHECKS)/clock_slew_$$corner.log \
	        scripts/clock_slew.tcl > /dev/null 2>&1; \
	    grep '^clock_slew:' $(CHECKS)/clock_slew_$$corner.log || { echo "clock_slew: $$corner did not run"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# STALLS wrap
# ----------------------------------------------------------------------------
# The sign-off bench may not reach inside the design, and 2^32 stall cycles
# are out of reach, so a second bench deposits counts just below a carry of
# u_counters.count_stalls and runs under Icarus with the kit's cell models.
WRAP_WORK   := $(CHECKS)/stalls_wrap
KIT_VERILOG  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS   = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(1) work folder, $(2) the counters module to simulate in place of rtl/bdm_counters.v
define stalls_wrap_run
	@mkdir -p $(1)
	@test -n "$(PDK_ROOT)" || { echo "CHECK stalls_wrap FAIL PDK_ROOT is not set"; exit 1; }
	@rtl=$$(echo "$(RTL_FILES)" | sed 's|rtl/bdm_counters.v|$(2)|'); \
	iverilog -g2012 -DFUNCTIONAL -s natoma_bdm_wrap_tb -o $(1)/wrap.vvp \
	    tb/natoma_bdm_wrap_tb.sv $$rtl $(KIT_MODELS) > $(1)/build.log 2>&1 || \
	    { echo "CHECK stalls_wrap FAIL iverilog failed, see $(1)/build.log"; exit 1; }
	@timeout 300 vvp -n $(1)/wrap.vvp > $(1)/run.log 2>&1; \
	grep -E '^(round|BENCH)' $(1)/run.log; \
	if grep -q '^BENCH FAIL' $(1)/run.log || ! grep -qx 'BENCH PASS' $(1)/run.log; then \
	    echo "CHECK stalls_wrap FAIL see $(1)/run.log"; exit 1; fi; \
	echo "CHECK stalls_wrap PASS"
endef

.PHONY: check-stalls-wrap selftest-stalls-wrap stalls-wrap-fault

check-stalls-wrap:
	$(call stalls_wrap_run,$(WRAP_WORK)/check,rtl/bdm_counters.v)

# A counter that stops at all ones must be refused at its first round.
selftest-stalls-wrap:
	@mkdir -p $(WRAP_WORK)/fault
	sed 's/count_stalls <= count_stalls + 32.d1;/count_stalls <= count_stalls + {31'"'"'d0, ~\&count_stalls};/' \
	    rtl/bdm_counters.v > $(WRAP_WORK)/fault/bdm_counters.v
	@! cmp -s rtl/bdm_counters.v $(WRAP_WORK)/fault/bdm_counters.v || \
	    { echo "SELFTEST stalls_wrap FAIL: the fault was not applied"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) stalls-wrap-fault > $(WRAP_WORK)/fault/wrap.log 2>&1; then \
	    echo "SELFTEST stalls_wrap FAIL: the check passed a saturating counter"; exit 1; \
	elif grep -q 'round 0: STALLS read ffffffff, expected 00000003' $(WRAP_WORK)/fault/wrap.log; then \
	    echo "SELFTEST stalls_wrap PASS: the saturating counter was refused"; \
	else \
	    echo "SELFTEST stalls_wrap FAIL: no wrap finding in $(WRAP_WORK)/fault/wrap.log"; exit 1; \
	fi

stalls-wrap-fault:
	$(call stalls_wrap_run,$(WRAP_WORK)/fault/run,$(WRAP_WORK)/fault/bdm_counters.v)

# ----------------------------------------------------------------------------
# Reset domains
# ----------------------------------------------------------------------------
# Sign-off does not judge reset-domain crossings. On the flat RTL in
# functional mode, a reset pin may reach only the first stage of a reset
# synchronizer, and a register cleared asynchronously only registers cleared
# by the same net.
RESET_WORK := $(CHECKS)/reset_domains

.PHONY: check-reset-domains selftest-reset-domains

check-reset-domains:
	CHECK_WORK=$(RESET_WORK) $(PYTHON_EXE) scripts/check_reset_domains.py

# Synchronizers that clear asynchronously on the pin must be refused, with
# the FIFO's read side, the loop gain and the counters among the findings.
RESET_FAULT_NAMES := u_out_fifo.read_bin u_regs.loop_gain u_counters.count_bursts

selftest-reset-domains:
	@mkdir -p $(FAULTS)
	@if CHECK_WORK=$(FAULTS)/reset_domains bash tests/faults/reset_domains_async_clear.sh > $(FAULTS)/reset_domains.log 2>&1; then \
	    echo "SELFTEST reset_domains FAIL: the check passed asynchronously cleared synchronizers"; exit 1; \
	fi; \
	grep -Eq '^CHECK reset_domains FAIL .* [1-9][0-9]* findings$$' $(FAULTS)/reset_domains.log || \
	    { echo "SELFTEST reset_domains FAIL: no findings in $(FAULTS)/reset_domains.log"; tail -3 $(FAULTS)/reset_domains.log; exit 1; }; \
	for name in $(RESET_FAULT_NAMES); do \
	    grep -qF "RDC $$name " $(FAULTS)/reset_domains.log || \
	        { echo "SELFTEST reset_domains FAIL: no finding on $$name in $(FAULTS)/reset_domains.log"; exit 1; }; \
	done; \
	echo "SELFTEST reset_domains PASS: $$(grep -E '^CHECK' $(FAULTS)/reset_domains.log | tail -1)"
