# Four-lane derivative
#
# The derivative is rtl/ with the error weights patch at LANES = 4, built by the
# same flow in a build folder of its own. Its targets call this Makefile again
# with VARIANT=lanes4, BUILD at that folder and LANES=4: make lanes4-TARGET runs
# TARGET there (lanes4-synth, lanes4-place, lanes4-gds, lanes4-views and so on).

ifeq ($(VARIANT),)
LANES4_BUILD := $(BUILD)/lanes4
LANES4_SOURCE := $(LANES4_BUILD)/source.done
LANES4_MAKE = $(MAKE) --no-print-directory SPARES=0 VARIANT=lanes4 BUILD=$(LANES4_BUILD) LANES=4 \
	RTL_DIR=$(LANES4_BUILD)/rtl SIGNOFF_CONFIG=signoff/nautical_cc_lanes4.toml \
	VIEW_CELL=nautical_cc_lanes4 COMMITTED_VIEWS=views/lanes4 COMPARE_NAME=lanes4 \
	PICTURE=$(LANES4_BUILD)/flow/layout_placed.png PICTURE_ROUTED=doc/layout_lanes4_routed.png

.PHONY: lanes4-source check-lanes4-source signoff-lanes4 own-checks-lanes4

lanes4-source: $(LANES4_SOURCE)

# Copy and patch the sources when a patch, a frozen source or the script changes
$(LANES4_BUILD)/source.sums: flow/lanes4_source.sh eco/rtl.patch eco/tb.patch $(wildcard rtl/*.sv) $(wildcard tb/*) FORCE
	$(checksums)
$(LANES4_SOURCE): $(LANES4_BUILD)/source.sums
	bash flow/lanes4_source.sh $(LANES4_BUILD)
	@touch $@

# The copy must be rtl/ with the weights patch and the lane count, and the
# testbench tb/ with its weights patch, and nothing else
check-lanes4-source: $(LANES4_SOURCE)
	python3 flow/check_lanes4_source.py --rtl rtl --rtl-patch eco/rtl.patch --tb tb --tb-patch eco/tb.patch \
	  --copy $(LANES4_BUILD)

# Whole sign-off of the derivative: the command, then its own checks
signoff-lanes4: $(LANES4_SOURCE)
	@status=0; \
	$(LANES4_MAKE) signoff || status=1; \
	$(MAKE) --no-print-directory own-checks-lanes4 || status=1; \
	exit $$status

# Checks of the derivative beyond those that the variant's own-checks runs
own-checks-lanes4: $(LANES4_SOURCE)
	@failed=0; \
	for check in "$(MAKE) --no-print-directory check-lanes4-source" \
	    "$(LANES4_MAKE) check-views"; do \
	  echo "own check: $$check"; \
	  if $$check; then echo "own check passed: $$check"; else echo "own check FAILED: $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks of the derivative's source and views: $$failed failed"; \
	test $$failed -eq 0

lanes4-%: $(LANES4_SOURCE)
	$(LANES4_MAKE) $*

endif
