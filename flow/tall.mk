# Tall outline
#
# The tall outline is rtl/ with the error weights patch at LANES = 3, timed at
# 909 ps by its own copy of the constraints, and built by the same flow in a
# build folder of its own with the register files in columns
# (FLOORPLAN_STYLE=columns). Its targets call this Makefile again with
# VARIANT=tall: make tall-TARGET runs TARGET there (tall-synth, tall-place,
# tall-gds, tall-views and so on).

ifeq ($(VARIANT),)
TALL_BUILD := $(BUILD)/tall
TALL_SOURCE := $(TALL_BUILD)/source.done
TALL_MAKE = $(MAKE) --no-print-directory SPARES=0 VARIANT=tall BUILD=$(TALL_BUILD) LANES=3 FLOORPLAN_STYLE=columns \
	RTL_DIR=$(TALL_BUILD)/rtl SDC_PREFIX=constraints/nautical_cc_tall \
	SIGNOFF_CONFIG=signoff/nautical_cc_tall.toml VIEW_CELL=nautical_cc_tall COMMITTED_VIEWS=views/tall \
	COMPARE_NAME=tall PICTURE=$(TALL_BUILD)/flow/layout_placed.png PICTURE_ROUTED=doc/layout_tall_routed.png

.PHONY: tall-source check-tall-source signoff-tall own-checks-tall

tall-source: $(TALL_SOURCE)

# Copy and patch the sources when a patch, a frozen source or the script changes
$(TALL_BUILD)/source.sums: flow/tall_source.sh eco/rtl.patch eco/tb.patch $(wildcard rtl/*.sv) $(wildcard tb/*) FORCE
	$(checksums)
$(TALL_SOURCE): $(TALL_BUILD)/source.sums
	bash flow/tall_source.sh $(TALL_BUILD)
	@touch $@

# The copy must be rtl/ with the weights patch, and the testbench tb/ with its
# weights patch, and nothing else
check-tall-source: $(TALL_SOURCE)
	python3 flow/check_tall_source.py --rtl rtl --rtl-patch eco/rtl.patch --tb tb --tb-patch eco/tb.patch \
	  --copy $(TALL_BUILD)

# Whole sign-off of the tall outline: the command, then its own checks
signoff-tall: $(TALL_SOURCE)
	@status=0; \
	$(TALL_MAKE) signoff || status=1; \
	$(MAKE) --no-print-directory own-checks-tall || status=1; \
	exit $$status

# Checks of the tall outline beyond those that the variant's own-checks runs
own-checks-tall: $(TALL_SOURCE)
	@failed=0; \
	for check in "$(MAKE) --no-print-directory check-tall-source" \
	    "$(TALL_MAKE) check-views"; do \
	  echo "own check: $$check"; \
	  if $$check; then echo "own check passed: $$check"; else echo "own check FAILED: $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks of the tall outline's source and views: $$failed failed"; \
	test $$failed -eq 0

tall-%: $(TALL_SOURCE)
	$(TALL_MAKE) $*

endif
