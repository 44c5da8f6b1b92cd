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

# Every patch must apply exactly, with no fuzz and no offset left unchecked,
# so that a base that has moved under a patch stops the build.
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
# Checks
# ----------------------------------------------------------------------------
ci-eco1: $(ECO1_DIR)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/eco1-function
