# Nautical-CC build

include tools/tools.mk
include eco/eco.mk
include eco/metal.mk

FLOW := $(BUILD)/flow
FLOW_LOGS := $(FLOW)/logs
SETTINGS := flow/settings.tcl
SDC_FUNC := $(SDC_PREFIX).func.sdc
SDC_SHIFT := $(SDC_PREFIX).shift.sdc
PICTURE := doc/layout_placed.png
PICTURE_ROUTED := doc/layout_routed.png
SIGNOFF_CONFIG ?= signoff/nautical_cc.toml
RTL_DIR ?= rtl
MACRO_COUNT = $(shell echo $$(( 10 + $(LANES) + ($(LANES) + 1) / 2 )))

# Spare cell groups on a grid of this pitch in um, or none at SPARES=0 (the
# derivatives, which are released without them)
SPARES ?= 1
SPARE_PITCH := 16
SPARE_STAGE := $(if $(filter 1,$(SPARES)),flow/3_1_spare_cells.tcl)

# Register files in rows (the released databases) or in columns (the tall outline)
FLOORPLAN_STYLE ?= rows
export FLOORPLAN_STYLE
export OUTLINE_CELL = $(VIEW_CELL)
export FLOW_OUT = $(abspath $(FLOW))
export NETLIST = $(abspath $(SYNTH_NETLIST))

.PHONY: floorplan pdn place timing picture check-floorplan early ci-flow equiv-place clean-flow \
	cts route final gds clock-report

floorplan: $(FLOW)/1_2_scan.odb
pdn: $(FLOW)/2_pdn.odb
place: $(FLOW)/3_place.odb timing
timing: $(FLOW)/reports/place_func.rpt $(FLOW)/reports/place_shift.rpt
picture: $(PICTURE) $(PICTURE_ROUTED)
cts: $(FLOW)/4_cts.odb
	@$(MAKE) --no-print-directory clock-report CLOCK_STAGE=4_cts CLOCK_PARASITICS=placement
route: $(FLOW)/5_route.odb
final: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds

# A stage reruns only when the content of one of its inputs changes: each stage
# depends on a list of its inputs' checksums, which is rewritten only when it differs.
define checksums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cmp -s - $@ || sha256sum $(filter-out FORCE,$^) > $@
endef

.SECONDARY: $(FLOW)/reports/place_func.sums $(FLOW)/reports/place_shift.sums $(FLOW)/4_1_cts.odb $(FLOW)/5_1_grt.odb

# Run one layout script with its log, and report its time
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1), log in $(FLOW_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(2) $(PNR_RUN) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed"; exit 1; }; \
	grep -h -E '^(Floorplan|Spares|Scan|Power grid|Global placement|Detailed placement|Timing|Checks|Clock tree|Repair|Global route|Detailed route|Final|Clock report|Enables|Subtree|Risks|Units)' $(FLOW_LOGS)/$(1).log || true; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Floorplan and scan swap
$(FLOW)/1_1_floorplan.sums: flow/1_1_floorplan.tcl $(SETTINGS) $(SYNTH_NETLIST) FORCE
	$(checksums)
$(FLOW)/1_1_floorplan.odb: $(FLOW)/1_1_floorplan.sums
	$(call run_stage,1_1_floorplan)

$(FLOW)/1_2_scan.sums: flow/1_2_scan_swap.tcl $(SETTINGS) $(FLOW)/1_1_floorplan.odb FORCE
	$(checksums)
$(FLOW)/1_2_scan.odb: $(FLOW)/1_2_scan.sums
	$(call run_stage,1_2_scan_swap)

# Power grid
$(FLOW)/2_pdn.sums: flow/2_pdn.tcl $(SETTINGS) $(FLOW)/1_2_scan.odb FORCE
	$(checksums)
$(FLOW)/2_pdn.odb: $(FLOW)/2_pdn.sums
	$(call run_stage,2_pdn)
$(FLOW)/2_pdn.def: $(FLOW)/2_pdn.odb

# Placement and scan stitching
# The spare groups join the globally placed database, which keeps its name; the
# database without them is kept beside it
$(FLOW)/3_1_global.sums: flow/3_1_global_place.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_FUNC) $(FLOW)/2_pdn.odb \
	$(SPARE_STAGE) FORCE
	$(checksums)
$(FLOW)/3_1_global.odb: $(FLOW)/3_1_global.sums
	$(call run_stage,3_1_global_place,SDC_FILE=$(abspath $(SDC_FUNC)))
ifeq ($(SPARES),1)
	@mv $@ $(FLOW)/3_1_global_place.odb
	$(call run_stage,3_1_spare_cells,SPARE_PITCH=$(SPARE_PITCH))
	@mv $(FLOW)/3_1_spares.odb $@
endif

$(FLOW)/3_2_stitch.sums: flow/3_2_scan_stitch.tcl $(SETTINGS) $(FLOW)/3_1_global.odb FORCE
	$(checksums)
$(FLOW)/3_2_stitch.odb: $(FLOW)/3_2_stitch.sums
	$(call run_stage,3_2_scan_stitch)

$(FLOW)/3_place.sums: flow/3_3_detail_place.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_FUNC) $(FLOW)/3_2_stitch.odb FORCE
	$(checksums)
$(FLOW)/3_place.odb: $(FLOW)/3_place.sums
	$(call run_stage,3_3_detail_place,SDC_FILE=$(abspath $(SDC_FUNC)))
$(FLOW)/3_place.def $(FLOW)/3_place.v: $(FLOW)/3_place.odb

# Placed timing, one session a mode
$(FLOW)/reports/place_%.sums: flow/3_4_timing.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_PREFIX).%.sdc $(FLOW)/3_place.odb FORCE
	$(checksums)
$(FLOW)/reports/place_%.rpt: $(FLOW)/reports/place_%.sums
	$(call run_stage,3_4_timing,MODE=$* SDC_FILE=$(abspath $(SDC_PREFIX).$*.sdc))
	@mv $(FLOW_LOGS)/3_4_timing.log $(FLOW_LOGS)/3_4_timing_$*.log

# Clock tree and its repair, timed in both modes at both corners
MODES := SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT))

$(FLOW)/4_1_cts.sums: flow/4_1_clock_tree.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW)/3_place.odb FORCE
	$(checksums)
$(FLOW)/4_1_cts.odb: $(FLOW)/4_1_cts.sums
	$(call run_stage,4_1_clock_tree,$(MODES))

$(FLOW)/4_cts.sums: flow/4_2_repair.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW)/4_1_cts.odb FORCE
	$(checksums)
$(FLOW)/4_cts.odb: $(FLOW)/4_cts.sums
	$(call run_stage,4_2_repair,$(MODES))

# Global and detailed route
$(FLOW)/5_1_grt.sums: flow/5_1_global_route.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW)/4_cts.odb FORCE
	$(checksums)
$(FLOW)/5_1_grt.odb: $(FLOW)/5_1_grt.sums
	$(call run_stage,5_1_global_route,$(MODES))

$(FLOW)/5_route.sums: flow/5_2_detail_route.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW)/5_1_grt.odb FORCE
	$(checksums)
$(FLOW)/5_route.odb: $(FLOW)/5_route.sums
	$(call run_stage,5_2_detail_route,$(MODES))

# Fill, final database, DEF, netlist and extracted timing
$(FLOW)/6_final.sums: flow/6_1_final.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW)/5_route.odb FORCE
	$(checksums)
$(FLOW)/6_final.odb: $(FLOW)/6_final.sums
	$(call run_stage,6_1_final,$(MODES))
$(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef $(FLOW)/6_gds_inputs.txt: $(FLOW)/6_final.odb

# GDS of the final DEF, with the cells' layouts merged in
$(FLOW)/6_final_gds.sums: flow/6_2_merge_gds.py $(FLOW)/6_gds_inputs.txt $(FLOW)/6_final.def FORCE
	$(checksums)
$(FLOW)/6_final.gds: $(FLOW)/6_final_gds.sums
	@echo "flow: GDS merge, log in $(FLOW_LOGS)/6_2_merge_gds.log"
	@start=$$(date +%s); \
	klayout -zz -rd input_file=$(abspath $(FLOW))/6_gds_inputs.txt -rd output_file=$(abspath $@) \
	  -r flow/6_2_merge_gds.py > $(FLOW_LOGS)/6_2_merge_gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/6_2_merge_gds.log; rm -f $@; echo "flow: GDS merge failed"; exit 1; }; \
	grep -h '^GDS merge' $(FLOW_LOGS)/6_2_merge_gds.log; \
	echo "flow: GDS merge took $$(( $$(date +%s) - start )) s"

# Clock insertion and skew at every register and register file clock pin, at both
# corners; fails on a miss. CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT override the
# settings' limits.
CLOCK_STAGE ?= 6_final
CLOCK_PARASITICS ?= $(abspath $(FLOW))/6_final.spef
clock-report: $(FLOW)/$(CLOCK_STAGE).odb
	$(call run_stage,report_clock,SDC_FUNC=$(abspath $(SDC_FUNC)) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_PARASITICS=$(CLOCK_PARASITICS))

# Setup slack of the clock gates' enables among all endpoints at one stage
# (3_place with ideal clocks, 4_cts or 5_1_grt on the built tree)
ENABLE_STAGE ?= 4_cts
.PHONY: enable-report gate-subtree
enable-report: $(FLOW)/$(ENABLE_STAGE).odb
	$(call run_stage,report_enable_paths,SDC_FUNC=$(abspath $(SDC_FUNC)) ENABLE_STAGE=$(ENABLE_STAGE))

# Setup slack of the layout risks at one stage: trial reads to the packer, the
# L1 read bus to lanes 2 and 3, and the lane totals into mode select
RISK_STAGE ?= 3_place
.PHONY: risk-report
risk-report: $(FLOW)/$(RISK_STAGE).odb
	$(call run_stage,report_risk_paths,SDC_FUNC=$(abspath $(SDC_FUNC)) RISK_STAGE=$(RISK_STAGE))

# Delay from each clock gate's clock pin to its registers on the routed tree
gate-subtree: $(FLOW)/6_final.odb
	$(call run_stage,report_gate_subtree,SDC_FUNC=$(abspath $(SDC_FUNC)) SUBTREE_STAGE=6_final SUBTREE_REPORT=$(abspath $(FLOW))/reports/gate_subtree.rpt)

# Picture of the placed layout
# The viewer leaves out cells smaller than a pixel, so the picture is drawn large and then reduced.
$(PICTURE): flow/picture.tcl $(FLOW)/3_place.def
	@echo "flow: picture of $(FLOW)/3_place.def"
	@PICTURE_DEF=$(FLOW)/3_place.def PICTURE_PNG=$(abspath $(FLOW))/layout_placed_full.png PICTURE_WIDTH=2400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/picture.log; exit 1; }
	@convert $(FLOW)/layout_placed_full.png -resize 900x -colors 32 $@
	@size=$$(stat -c %s $@); echo "flow: $@ is $$size bytes"; \
	  if [ $$size -ge 300000 ]; then echo "flow: the picture is over 300 KB"; exit 1; fi

# Picture of the routed, filled layout from its GDS, with the register files named
$(PICTURE_ROUTED): flow/picture_routed.py $(FLOW)/6_final.gds $(FLOW)/6_final.def
	@echo "flow: picture of $(FLOW)/6_final.gds"
	@$(PYTHON_EXE) flow/picture_routed.py $(FLOW)/6_final.gds $(FLOW)/6_final.def $(abspath $(FLOW))/layout_routed_full.png 900 \
	  > $(FLOW_LOGS)/picture_routed.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/picture_routed.log; exit 1; }
	@convert $(FLOW)/layout_routed_full.png -colors 32 $@
	@size=$$(stat -c %s $@); echo "flow: $@ is $$size bytes"; \
	  if [ $$size -ge 300000 ]; then echo "flow: the picture is over 300 KB"; exit 1; fi

# Floorplan and scan targets
check-floorplan: $(FLOW)/3_place.def $(FLOW)/2_pdn.def
	python3 flow/check_floorplan.py --settings $(SETTINGS) --start $(FLOW)/2_pdn.def --placed $(FLOW)/3_place.def \
	  --macros $(MACRO_COUNT) $(if $(filter 1,$(SPARES)),--spare-pitch $(SPARE_PITCH))

# The floorplan check must fail on a placed database with one spare group
# removed (group 64, near the middle of the core)
.PHONY: check-floorplan-fault
check-floorplan-fault: $(FLOW)/3_place.def $(FLOW)/2_pdn.def
	@mkdir -p $(FLOW)/reports
	python3 flow/drop_spare_group.py $(FLOW)/3_place.def 64 $(FLOW)/3_place_drop64.def
	@python3 flow/check_floorplan.py --settings $(SETTINGS) --start $(FLOW)/2_pdn.def --placed $(FLOW)/3_place_drop64.def \
	  --macros $(MACRO_COUNT) --spare-pitch $(SPARE_PITCH) > $(FLOW)/reports/floorplan_drop64.txt; status=$$?; \
	sed -n '/^Spare cells/,$$p' $(FLOW)/reports/floorplan_drop64.txt; \
	if [ $$status -eq 1 ] && grep -q 'FAIL .* spare groups for' $(FLOW)/reports/floorplan_drop64.txt; then \
	  echo "check-floorplan-fault: the check failed on the missing group, as it must"; \
	else echo "check-floorplan-fault: the check did not fail on the missing group (exit $$status)"; exit 1; fi

# Constraints and taps before routing
early: $(FLOW)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/3_place.def

# Equivalence of the placed, stitched netlist with the RTL
equiv-place: $(FLOW)/3_place.v
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW)/3_place.v

# CI: place, then fail on an unconstrained endpoint, an unmatched constraint, an
# illegal macro, a loose supply or a miss of the floorplan and scan targets
ci-flow: $(FLOW)/3_place.odb
	$(call run_stage,ci_checks,MODE=func SDC_FILE=$(abspath $(SDC_FUNC)))
	@mv $(FLOW_LOGS)/ci_checks.log $(FLOW_LOGS)/ci_checks_func.log
	$(call run_stage,ci_checks,MODE=shift SDC_FILE=$(abspath $(SDC_SHIFT)))
	@mv $(FLOW_LOGS)/ci_checks.log $(FLOW_LOGS)/ci_checks_shift.log
	@$(MAKE) --no-print-directory check-floorplan
	python3 flow/check_slvt.py $(FLOW)/3_place.def

clean-flow:
	rm -rf $(FLOW)

# Whole sign-off: the layout to GDS, the sign-off command, then the project's
# own checks of what the command does not measure. Every check runs, and the
# target fails if any of them failed. The hand-off views are written first, so
# that sign-off can compare them with the committed ones.
.PHONY: signoff own-checks
signoff: $(FLOW)/6_final.gds
	@$(MAKE) --no-print-directory views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks: $(FLOW)/6_final.gds
	@failed=0; \
	for check in "env RTL_DIR=$(RTL_DIR) BUILD_DIR=$(BUILD)/xcheck bash tests/run_xcheck.sh" \
	    "env LIBRARIES=$(SYNTH_DIR)/libraries.txt BUILD_DIR=$(BUILD)/xcheck bash tests/run_xcheck.sh $(SYNTH_NETLIST)" \
	    "env LIBRARIES=$(SYNTH_DIR)/libraries.txt BUILD_DIR=$(BUILD)/scan_shift bash tests/run_scan_shift.sh $(FLOW)/6_final.v" \
	    "$(MAKE) --no-print-directory clock-report" \
	    "$(MAKE) --no-print-directory check-floorplan" \
	    "python3 flow/check_slvt.py $(FLOW)/6_final.def" \
	    "$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW)/6_final.v"; do \
	  echo "own check: $$check"; \
	  if $$check; then echo "own check passed: $$check"; else echo "own check FAILED: $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

# One further draw of the DRC deck on a GDS (DRC_CONFIG nautical_cc,
# nautical_cc_eco, nautical_cc_metal, nautical_cc_lanes4, nautical_cc_1200 or nautical_cc_tall), in a folder of its
# own. The new draw and every committed list are counted, and the new draw's
# window files (about 700 MB) are then deleted, since its list keeps their
# places. make drc-default lists the default draw of a whole sign-off run.
DRC_SEED ?= 2
DRC_CONFIG ?= nautical_cc
DRC_DEF = $(if $(filter nautical_cc_eco,$(DRC_CONFIG)),$(BUILD)/eco/flow/6_final.def,\
	$(if $(filter nautical_cc_lanes4,$(DRC_CONFIG)),$(BUILD)/lanes4/flow/6_final.def,\
	$(if $(filter nautical_cc_1200,$(DRC_CONFIG)),$(BUILD)/1200/flow/6_final.def,\
	$(if $(filter nautical_cc_tall,$(DRC_CONFIG)),$(BUILD)/tall/flow/6_final.def,\
	$(if $(filter nautical_cc_metal,$(DRC_CONFIG)),$(BUILD)/metal/flow/6_final.def,$(FLOW)/6_final.def)))))
DRC_DRAWS = $(BUILD)/signoff/drc-$(DRC_CONFIG)
# Each draw's window list is kept in runs/drc-windows, so that coverage counts
# the draws of earlier machines too. Every database was laid out again for
# release 3.1, so its lists are kept in runs/drc-windows/3.1, but the grade's,
# which was laid out again for release 3.2 and keeps its lists in
# runs/drc-windows/3.2. Those of earlier GDS stay in runs/drc-windows (release
# 2.0 and the derivatives), runs/drc-windows/3.0 and, for the grade,
# runs/drc-windows/3.1.
DRC_LISTS = runs/drc-windows/$(if $(filter nautical_cc_1200,$(DRC_CONFIG)),3.2,3.1)
.PHONY: drc-draw
drc-draw:
	signoff run signoff/$(DRC_CONFIG).toml --only drc --seed $(DRC_SEED) -j 3 --out $(DRC_DRAWS)-seed$(DRC_SEED)
	@python3 flow/drc_windows.py $(DRC_DEF) $(DRC_DRAWS)-seed$(DRC_SEED) $(wildcard $(DRC_LISTS)/$(DRC_CONFIG)-*.txt) \
	  > $(BUILD)/signoff/coverage-$(DRC_CONFIG)-last.txt || { cat $(BUILD)/signoff/coverage-$(DRC_CONFIG)-last.txt; exit 1; }
	@tee -a $(BUILD)/signoff/coverage-$(DRC_CONFIG).txt < $(BUILD)/signoff/coverage-$(DRC_CONFIG)-last.txt
	@mkdir -p $(DRC_LISTS)
	@{ echo "# DRC windows (column row) of signoff/$(DRC_CONFIG).toml --seed $(DRC_SEED), written by make drc-draw"; \
	  cat $(DRC_DRAWS)-seed$(DRC_SEED)/drc/windows.txt; } > $(DRC_LISTS)/$(DRC_CONFIG)-seed$(DRC_SEED).txt
	rm -f $(DRC_DRAWS)-seed$(DRC_SEED)/drc/window*.gds

DRC_DEFAULT_OUT ?= $(BUILD)/signoff/$(DRC_CONFIG)
.PHONY: drc-default
drc-default:
	@python3 flow/drc_windows.py $(DRC_DEF) $(DRC_DEFAULT_OUT) $(wildcard $(DRC_LISTS)/$(DRC_CONFIG)-*.txt)
	@mkdir -p $(DRC_LISTS)
	@{ echo "# DRC windows (column row) of signoff/$(DRC_CONFIG).toml's default draw, written by make drc-default"; \
	  cat $(DRC_DEFAULT_OUT)/drc/windows.txt; } > $(DRC_LISTS)/$(DRC_CONFIG)-default.txt

include flow/views.mk
include flow/eco.mk
include flow/metal.mk
include flow/models.mk
include flow/lanes4.mk
include flow/grade_1200.mk
include flow/tall.mk

# Release 3.2's netlists and routed DEFs of all six databases against the ones
# built here. The list was written by make release-3.2-sums from a build of the
# release commit; the GDS files carry the time they were written and are left
# out. The lists of earlier releases stay in runs/ for builds of their own
# commits: 2.0 (6f4992c), 2.1 (5364d69), 2.2 (4c1c31f), 2.3 (9159b33), 3.0
# (4706c01) and 3.1 (7b7054d), where their make targets still run.
RELEASE_3_2_SUMS := runs/release-3.2.sha256
RELEASE_3_2_FILES := $(SYNTH_NETLIST) $(FLOW)/6_final.v $(FLOW)/6_final.def \
	$(ECO_SYNTH_NETLIST) $(ECO_JOINED) $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.def \
	$(METAL_SYNTH_NETLIST) $(METAL_FLOW)/6_final.v $(METAL_FLOW)/6_final.def \
	$(foreach variant,lanes4 1200 tall,$(BUILD)/$(variant)/synth/nautical_cc.v \
	  $(BUILD)/$(variant)/flow/6_final.v $(BUILD)/$(variant)/flow/6_final.def)
.PHONY: check-release-3.2 release-3.2-sums
check-release-3.2:
	@grep -v '^#' $(RELEASE_3_2_SUMS) | sha256sum -c -

release-3.2-sums:
	@{ echo "# Release 3.2 netlists and routed DEFs, written by make release-3.2-sums"; \
	  sha256sum $(RELEASE_3_2_FILES); } > $(RELEASE_3_2_SUMS)

# Where placement put each unit's registers and their placed setup slack
.PHONY: units-report
units-report: $(FLOW)/3_place.odb
	$(call run_stage,report_units,SDC_FUNC=$(abspath $(SDC_FUNC)) UNITS_STAGE=3_place)
	@cat $(FLOW)/reports/units_3_place.rpt

# Spare maps of the routed databases for the hand-off: each group's place and
# cells, and the cells that a change has connected
.PHONY: spare-maps
spare-maps: $(FLOW)/6_final.def $(ECO_FLOW)/6_final.def
	python3 flow/spare_map.py $(FLOW)/6_final.def views/spares/frozen.csv --database frozen
	python3 flow/spare_map.py $(ECO_FLOW)/6_final.def views/spares/eco.csv --database ECO
