# 1,200 MHz speed grade
#
# The grade is rtl/ with the error weights patch and its own timing patch at
# LANES = 3, timed at 833 ps by its own constraints, and built by the same flow
# in a build folder of its own. Its targets call this Makefile again with
# VARIANT=1200: make 1200-TARGET runs TARGET there (1200-synth, 1200-place,
# 1200-gds, 1200-views and so on).

ifeq ($(VARIANT),)
GRADE_1200_BUILD := $(BUILD)/1200
GRADE_1200_SOURCE := $(GRADE_1200_BUILD)/source.done
GRADE_1200_PATCH := speed/nautical_cc_1200.patch
GRADE_1200_MAKE = $(MAKE) --no-print-directory SPARES=0 VARIANT=1200 BUILD=$(GRADE_1200_BUILD) LANES=3 \
	RTL_DIR=$(GRADE_1200_BUILD)/rtl SDC_PREFIX=constraints/nautical_cc_1200 \
	SIGNOFF_CONFIG=signoff/nautical_cc_1200.toml VIEW_CELL=nautical_cc_1200 COMMITTED_VIEWS=views/1200 \
	COMPARE_NAME=1200 PICTURE=$(GRADE_1200_BUILD)/flow/layout_placed.png PICTURE_ROUTED=doc/layout_1200_routed.png

.PHONY: 1200-source check-1200-source equiv-1200-weights signoff-1200 own-checks-1200

1200-source: $(GRADE_1200_SOURCE)

# Copy and patch the sources when a patch, a frozen source or the script changes
$(GRADE_1200_BUILD)/source.sums: flow/grade_1200_source.sh eco/rtl.patch eco/tb.patch $(GRADE_1200_PATCH) \
    $(wildcard rtl/*.sv) $(wildcard tb/*) FORCE
	$(checksums)
$(GRADE_1200_SOURCE): $(GRADE_1200_BUILD)/source.sums
	bash flow/grade_1200_source.sh $(GRADE_1200_BUILD)
	@touch $@

# The copy must be rtl/ with the weights and timing patches, and the testbench
# tb/ with its weights patch, and nothing else
check-1200-source: $(GRADE_1200_SOURCE)
	python3 flow/check_grade_1200_source.py --rtl rtl --rtl-patch eco/rtl.patch --timing-patch $(GRADE_1200_PATCH) \
	  --tb tb --tb-patch eco/tb.patch --copy $(GRADE_1200_BUILD)

# The timing patch keeps every register and its next-state function, so the
# grade's routed netlist must also equal the weights RTL without that patch
equiv-1200-weights: $(GRADE_1200_SOURCE) $(ECO_RTL_DONE)
	$(GRADE_1200_MAKE) equiv EQUIV_NETLIST=$(GRADE_1200_BUILD)/flow/6_final.v \
	  EQUIV_RTL_FILES="$(abspath $(ECO_RTL_FILES))" EQUIV_DIR=$(GRADE_1200_BUILD)/equiv-weights

# Whole sign-off of the grade: the command, then its own checks
signoff-1200: $(GRADE_1200_SOURCE)
	@status=0; \
	$(GRADE_1200_MAKE) signoff || status=1; \
	$(MAKE) --no-print-directory own-checks-1200 || status=1; \
	exit $$status

# Checks of the grade beyond those that the variant's own-checks runs
own-checks-1200: $(GRADE_1200_SOURCE)
	@failed=0; \
	for check in "$(MAKE) --no-print-directory check-1200-source" \
	    "$(MAKE) --no-print-directory equiv-1200-weights" \
	    "$(GRADE_1200_MAKE) check-views"; do \
	  echo "own check: $$check"; \
	  if $$check; then echo "own check passed: $$check"; else echo "own check FAILED: $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks of the grade's source and views: $$failed failed"; \
	test $$failed -eq 0

1200-%: $(GRADE_1200_SOURCE)
	$(GRADE_1200_MAKE) $*

endif
