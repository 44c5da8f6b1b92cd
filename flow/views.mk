# ============================================================================
# views.mk : hand-off views and their read-back checks
# ============================================================================

VIEW_THREADS := 2
VIEW_CHECKS  := $(BUILD)/checks/views
VIEW_FAULTS  := $(BUILD)/checks/view_faults
VIEW_SPEFS   := $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef
VIEW_SDCS    := $(BUILD)/$(DESIGN)_func.sdc $(BUILD)/$(DESIGN)_scan_shift.sdc
VIEW_FILES   := $(BUILD)/final.gds $(BUILD)/final.lef $(VIEWS) $(BUILD)/final.v \
                $(BUILD)/final_power.v $(VIEW_SPEFS) $(VIEW_SDCS)
VIEW_KINDS   := gds lef liberty netlist power_netlist spef sdc_func sdc_scan_shift

.PHONY: views check-views check-views-selftest

views: $(VIEW_FILES)

finish: views

signoff-base: check-views

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# finish.tcl writes these beside the final database.
$(BUILD)/final.lef $(BUILD)/final_power.v $(BUILD)/final.spef $(VIEW_SPEFS): $(BUILD)/final.odb ;

$(STAMPS)/views.sum: flow/timing_view.tcl $(COMMON) $(SDC) FORCE ; $(STAMP)

$(VIEWS): $(STAMPS)/views.sum
$(BUILD)/$(DESIGN)_slow_1p08V_125C.lib: $(BUILD)/final_slow.spef
$(BUILD)/$(DESIGN)_typ_1p20V_25C.lib:   $(BUILD)/final.spef
$(BUILD)/$(DESIGN)_fast_1p32V_m40C.lib: $(BUILD)/final_fast.spef

$(VIEW_SDCS): $(BUILD)/$(DESIGN)_%.sdc: $(BUILD)/final.odb $(BUILD)/final_slow.spef $(STAMPS)/views.sum
	VIEW=sdc MODE=$* CORNER=slow $(OPENROAD) -log $(LOGS)/view_sdc_$*.log flow/timing_view.tcl

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------
# Each view is read in a session of its own. The GDS and the netlist with
# supply pins are read in Python, because OpenROAD drops supply connections.
view_check = $(if $(filter gds power_netlist,$(1)), \
    $(PYTHON_EXE) scripts/check_views.py $(1) $(2), \
    VIEW_KIND=$(1) VIEW_DIR=$(2) THREADS=$(VIEW_THREADS) openroad -exit -no_init scripts/check_views.tcl)

# Every check runs, and the target fails if any of them failed.
check-views: views
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix check-view-,$(VIEW_KINDS))

check-view-%:
	@mkdir -p $(VIEW_CHECKS)
	@$(call view_check,$*,$(BUILD)) > $(VIEW_CHECKS)/$*.log 2>&1; status=$$?; \
	grep -E '^CHECK' $(VIEW_CHECKS)/$*.log || { echo "CHECK view_$* FAIL no verdict"; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Negative test
# ----------------------------------------------------------------------------
# Every view is copied with one known fault, and each check must fail on its
# copy with the finding below.
view_fault_gds            := CHECK view_gds FAIL.*no layout
view_fault_lef            := CHECK view_lef FAIL.*pin s_axis_tlast is missing
view_fault_liberty        := CHECK view_liberty FAIL.*insertion .* at fast is not below
view_fault_netlist        := CHECK view_netlist FAIL.*instances against
view_fault_power_netlist  := CHECK view_power_netlist FAIL.*VDD.* on VSS
view_fault_spef           := CHECK view_spef FAIL.*has no parasitics at fast
view_fault_sdc_func       := CHECK view_sdc_func FAIL.*not found
view_fault_sdc_scan_shift := CHECK view_sdc_scan_shift FAIL.*not found

check-views-selftest: views
	$(PYTHON_EXE) tests/views/damage_views.py $(BUILD) $(VIEW_FAULTS)/views
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix selftest-view-,$(VIEW_KINDS))

selftest-view-%:
	@if $(call view_check,$*,$(VIEW_FAULTS)/views) > $(VIEW_FAULTS)/$*.log 2>&1; then \
	    echo "SELFTEST view_$* FAIL: the check passed a damaged view"; exit 1; \
	elif grep -Eq '$(view_fault_$*)' $(VIEW_FAULTS)/$*.log; then \
	    echo "SELFTEST view_$* PASS: $$(grep -E '^CHECK' $(VIEW_FAULTS)/$*.log | tail -1)"; \
	else \
	    echo "SELFTEST view_$* FAIL: no '$(view_fault_$*)' in $(VIEW_FAULTS)/$*.log"; \
	    tail -3 $(VIEW_FAULTS)/$*.log; exit 1; \
	fi
