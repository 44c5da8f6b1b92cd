# ============================================================================
# eco1.mk : patched copy and function checks of the first ECO
# ============================================================================

ECO1_DIR     := build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE    := design.json $(sort $(wildcard rtl/* tb/* model/*.py)) \
                $(sort $(shell find tests -type f ! -name '*.pyc' 2>/dev/null))
ECO1_CONFIG  := signoff/$(DESIGN)_eco1.toml

.PHONY: eco1-source ci-eco1

eco1-source: $(ECO1_DIR)/design.json

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy is rebuilt when the hashes of the base files, the patches or this
# file change, not their dates.
$(ECO1_DIR)/stamps/source.sum: $(ECO1_BASE) $(sort $(wildcard eco/eco1/*)) eco/eco1.mk FORCE ; $(STAMP)

# Every patch must apply with no fuzz, so that a base that has moved under a
# patch stops the build.
$(ECO1_DIR)/design.json: $(ECO1_DIR)/stamps/source.sum
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model $(ECO1_DIR)/tests $@
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb model tests $(ECO1_DIR)/
	find $(ECO1_DIR)/model $(ECO1_DIR)/tests -name __pycache__ -prune -exec rm -rf {} +
	@for patch_file in $(ECO1_PATCHES); do \
	    echo "applying $$patch_file"; \
	    patch -d $(ECO1_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch_file || \
	        { echo "eco1-source: $$patch_file does not apply to the base"; exit 1; }; \
	done
	@if find $(ECO1_DIR) -name '*.rej' -o -name '*.orig' | grep .; then \
	    echo "eco1-source: rejected hunks"; exit 1; fi
	python3 eco/eco1/design_copy.py design.json $(ECO1_DIR) > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# STALLS wrap
# ----------------------------------------------------------------------------
# The sign-off bench may not reach inside the design, and 2^32 stall cycles
# are out of reach, so a second bench deposits counts just below a carry of
# u_counters.count_stalls and runs under Icarus with the kit's cell models.
ECO1_CHECKS := $(ECO1_DIR)/checks
KIT_VERILOG  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO1_MODELS  = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(1) work folder, $(2) the counters module to simulate in place of the copy's
define eco1_wrap_run
	@mkdir -p $(1)
	@test -n "$(PDK_ROOT)" || { echo "CHECK eco1_wrap FAIL PDK_ROOT is not set"; exit 1; }
	@rtl=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	        $(ECO1_DIR)/design.json | sed 's|$(ECO1_DIR)/rtl/bdm_counters.v|$(2)|'); \
	iverilog -g2012 -DFUNCTIONAL -s natoma_bdm_wrap_tb -o $(1)/wrap.vvp \
	    $(ECO1_DIR)/tb/natoma_bdm_wrap_tb.sv $$rtl $(ECO1_MODELS) > $(1)/build.log 2>&1 || \
	    { echo "CHECK eco1_wrap FAIL iverilog failed, see $(1)/build.log"; exit 1; }
	@timeout 300 vvp -n $(1)/wrap.vvp > $(1)/run.log 2>&1; \
	grep -E '^(round|BENCH)' $(1)/run.log; \
	if grep -q '^BENCH FAIL' $(1)/run.log || ! grep -qx 'BENCH PASS' $(1)/run.log; then \
	    echo "CHECK eco1_wrap FAIL see $(1)/run.log"; exit 1; fi; \
	echo "CHECK eco1_wrap PASS"
endef

.PHONY: check-eco1-wrap selftest-eco1-wrap

check-eco1-wrap: $(ECO1_DIR)/design.json
	$(call eco1_wrap_run,$(ECO1_CHECKS)/wrap,$(ECO1_DIR)/rtl/bdm_counters.v)

# A counter that stops at all ones must be refused at its first round.
selftest-eco1-wrap: $(ECO1_DIR)/design.json
	@mkdir -p $(ECO1_CHECKS)/faults
	sed 's/count_stalls <= count_stalls + 32.d1;/count_stalls <= count_stalls + {31'"'"'d0, ~\&count_stalls};/' \
	    $(ECO1_DIR)/rtl/bdm_counters.v > $(ECO1_CHECKS)/faults/bdm_counters.v
	@! cmp -s $(ECO1_DIR)/rtl/bdm_counters.v $(ECO1_CHECKS)/faults/bdm_counters.v || \
	    { echo "SELFTEST eco1_wrap FAIL: the fault was not applied"; exit 1; }
	@if $(MAKE) --no-print-directory eco1-wrap-fault > $(ECO1_CHECKS)/faults/wrap.log 2>&1; then \
	    echo "SELFTEST eco1_wrap FAIL: the check passed a saturating counter"; exit 1; \
	elif grep -q 'round 0: STALLS read ffffffff, expected 00000003' $(ECO1_CHECKS)/faults/wrap.log; then \
	    echo "SELFTEST eco1_wrap PASS: the saturating counter was refused"; \
	else \
	    echo "SELFTEST eco1_wrap FAIL: no wrap finding in $(ECO1_CHECKS)/faults/wrap.log"; exit 1; \
	fi

.PHONY: eco1-wrap-fault
eco1-wrap-fault:
	$(call eco1_wrap_run,$(ECO1_CHECKS)/faults/wrap,$(ECO1_CHECKS)/faults/bdm_counters.v)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
ci-eco1: $(ECO1_DIR)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/eco1-function
	$(MAKE) --no-print-directory check-eco1-wrap selftest-eco1-wrap selftest-eco1-match
