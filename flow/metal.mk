# Metal-only ECO layout on the routed ECO database

METAL_FLOW := $(BUILD)/metal/flow
METAL_FLOW_LOGS := $(METAL_FLOW)/logs
METAL_NETS := $(METAL_FLOW)/reports/metal_nets.txt
METAL_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
METAL_SESSION = FLOW_OUT=$(abspath $(METAL_FLOW)) START_DB=$(abspath $(ECO_FLOW))/6_final.odb $(MODES)

.PHONY: metal-layout metal-gds metal-compare metal-clock-report

metal-layout: $(METAL_FLOW)/6_final.odb
metal-gds: $(METAL_FLOW)/6_final.gds

# Run one metal ECO script with its own log
define run_metal_stage
	@mkdir -p $(METAL_FLOW_LOGS)
	@echo "metal: $(1), log in $(METAL_FLOW_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(METAL_SESSION) $(2) $(PNR_RUN) flow/$(1).tcl > $(METAL_FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(METAL_FLOW_LOGS)/$(1).log; echo "metal: $(1) failed"; exit 1; }; \
	grep -h -E '^(Metal( route| final)?:|Clock report)' $(METAL_FLOW_LOGS)/$(1).log || true; \
	echo "metal: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Spare gate connections on the routed ECO database
$(METAL_FLOW)/9_1_edit.sums: flow/9_1_metal_edit.tcl $(SETTINGS) $(ECO_FLOW)/6_final.odb FORCE
	$(checksums)
$(METAL_FLOW)/9_1_edit.odb: $(METAL_FLOW)/9_1_edit.sums
	$(call run_metal_stage,9_1_metal_edit)
$(METAL_FLOW)/9_1_edit.def $(METAL_NETS): $(METAL_FLOW)/9_1_edit.odb

# Cut the wiring back from the pins that left their nets
$(METAL_FLOW)/9_1_cut.sums: flow/metal_trim.py $(METAL_FLOW)/9_1_edit.def $(METAL_NETS) FORCE
	$(checksums)
$(METAL_FLOW)/9_1_cut.def: $(METAL_FLOW)/9_1_cut.sums
	python3 flow/metal_trim.py $(METAL_FLOW)/9_1_edit.def $(METAL_NETS) $(METAL_TECH_LEF) $@ \
	  --report $(METAL_FLOW)/reports/metal_cut.txt || { rm -f $@; exit 1; }

# Route the changed nets alone on M2 to M4, in a session of their own
$(METAL_FLOW)/9_2_route.sums: flow/9_2_metal_route.tcl $(SETTINGS) $(METAL_FLOW)/9_1_cut.def FORCE
	$(checksums)
$(METAL_FLOW)/9_2_route.def: $(METAL_FLOW)/9_2_route.sums
	$(call run_metal_stage,9_2_metal_route)

# Splice their wiring into the edited layout
$(METAL_FLOW)/9_3_splice.sums: flow/metal_splice.py $(METAL_FLOW)/9_1_cut.def $(METAL_FLOW)/9_2_route.def FORCE
	$(checksums)
$(METAL_FLOW)/9_3_splice.def: $(METAL_FLOW)/9_3_splice.sums
	python3 flow/metal_splice.py $(METAL_FLOW)/9_1_cut.def $(METAL_FLOW)/9_2_route.def $(METAL_NETS) $(METAL_TECH_LEF) $@ \
	  --pin-order $(METAL_FLOW)/reports/metal_pin_order.txt \
	  || { rm -f $@; exit 1; }

# Final database, its design rules around the changes, and its timing
$(METAL_FLOW)/6_final.sums: flow/9_3_metal_final.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) \
	$(METAL_FLOW)/9_3_splice.def FORCE
	$(checksums)
$(METAL_FLOW)/6_final.odb: $(METAL_FLOW)/6_final.sums
	$(call run_metal_stage,9_3_metal_final)
$(METAL_FLOW)/6_final.def $(METAL_FLOW)/6_final.v $(METAL_FLOW)/6_final.spef $(METAL_FLOW)/6_gds_inputs.txt: $(METAL_FLOW)/6_final.odb

# GDS of the metal database
$(METAL_FLOW)/6_final_gds.sums: flow/6_2_merge_gds.py $(METAL_FLOW)/6_gds_inputs.txt $(METAL_FLOW)/6_final.def FORCE
	$(checksums)
$(METAL_FLOW)/6_final.gds: $(METAL_FLOW)/6_final_gds.sums
	@echo "metal: GDS merge, log in $(METAL_FLOW_LOGS)/6_2_merge_gds.log"
	@start=$$(date +%s); \
	klayout -zz -rd input_file=$(abspath $(METAL_FLOW))/6_gds_inputs.txt -rd output_file=$(abspath $@) \
	  -r flow/6_2_merge_gds.py > $(METAL_FLOW_LOGS)/6_2_merge_gds.log 2>&1 \
	  || { tail -n 20 $(METAL_FLOW_LOGS)/6_2_merge_gds.log; rm -f $@; echo "metal: GDS merge failed"; exit 1; }; \
	grep -h '^GDS merge' $(METAL_FLOW_LOGS)/6_2_merge_gds.log; \
	echo "metal: GDS merge took $$(( $$(date +%s) - start )) s"

# Cells, fill, pins, supplies and the wiring from V4 up against the ECO
# database; only the changed nets may differ below. The DRC windows that a
# changed shape touches are listed in runs/drc-windows, for the draws of the
# metal GDS to cover.
metal-compare: $(METAL_FLOW)/6_final.def $(ECO_FLOW)/6_final.def
	python3 flow/compare_metal.py $(ECO_FLOW)/6_final.def $(METAL_FLOW)/6_final.def $(METAL_TECH_LEF) --changed $(METAL_NETS) \
	  --windows runs/drc-windows/changed-nautical_cc_metal.txt

# Clock insertion and skew of the metal database
metal-clock-report: $(METAL_FLOW)/6_final.odb
	$(call run_metal_stage,report_clock,CLOCK_STAGE=6_final CLOCK_PARASITICS=$(abspath $(METAL_FLOW))/6_final.spef)

# Hand-off views of the metal database, under the cell name nautical_cc
.PHONY: views-metal update-views-metal check-views-metal compare-models-metal
views-metal:
	@$(MAKE) --no-print-directory views VIEWS_FLOW=$(METAL_FLOW) VIEWS=$(BUILD)/views-metal
update-views-metal:
	@$(MAKE) --no-print-directory update-views VIEWS_FLOW=$(METAL_FLOW) VIEWS=$(BUILD)/views-metal COMMITTED_VIEWS=views/metal
check-views-metal:
	@$(MAKE) --no-print-directory check-views VIEWS_FLOW=$(METAL_FLOW) VIEWS=$(BUILD)/views-metal
compare-models-metal:
	@$(MAKE) --no-print-directory compare-models COMPARE_NAME=metal COMPARE_FLOW=$(METAL_FLOW) COMPARE_VIEWS=$(BUILD)/views-metal

# Whole sign-off of the metal database, then the project's own checks on it
.PHONY: signoff-metal own-checks-metal
signoff-metal: $(METAL_FLOW)/6_final.gds $(METAL_RTL_DONE) $(METAL_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory views-metal
	@status=0; \
	signoff run signoff/nautical_cc_metal.toml -j 4 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-metal || status=1; \
	exit $$status

own-checks-metal: $(METAL_FLOW)/6_final.gds $(METAL_RTL_DONE) $(METAL_SYNTH_NETLIST)
	@failed=0; \
	for check in "env RTL_DIR=$(METAL_BUILD)/rtl BUILD_DIR=$(METAL_BUILD)/xcheck bash tests/run_xcheck.sh" \
	    "env BUILD_DIR=$(METAL_BUILD)/xcheck-netlist bash tests/run_xcheck.sh $(METAL_FLOW)/6_final.v" \
	    "env STITCH_LOG=$(ECO_FLOW_LOGS)/8_1_eco_edit.log BUILD_DIR=$(METAL_BUILD)/scan_shift bash tests/run_scan_shift.sh $(METAL_FLOW)/6_final.v" \
	    "$(MAKE) --no-print-directory metal-clock-report" \
	    "python3 flow/check_macros.py --start $(ECO_FLOW)/6_final.def --final $(METAL_FLOW)/6_final.def" \
	    "python3 flow/check_slvt.py $(METAL_FLOW)/6_final.def" \
	    "$(MAKE) --no-print-directory metal-compare" \
	    "$(MAKE) --no-print-directory equiv-metal-logic" \
	    "$(MAKE) --no-print-directory equiv-metal-final" \
	    "$(MAKE) --no-print-directory check-views-metal"; do \
	  echo "own check: $$check"; \
	  if eval $$check; then echo "own check passed: $$check"; else echo "own check FAILED: $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

# Equivalence of the routed metal netlist with the patched RTL, in two proofs:
# the routed netlist against the patched RTL's synthesized netlist, and that
# netlist against the patched RTL. Against the RTL directly the registers of
# the routed netlist found no partners, and the proof stayed undecided.
METAL_RTL_FILES = $(patsubst rtl/%,$(METAL_BUILD)/rtl/%,$(RTL_FILES))
.PHONY: equiv-metal-final equiv-metal-logic
equiv-metal-final: $(METAL_FLOW)/6_final.v $(METAL_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(METAL_FLOW)/6_final.v EQUIV_RTL_FILES=$(METAL_SYNTH_NETLIST) \
	  EQUIV_REF_PARAMETERS= EQUIV_STAGES=$(METAL_BUILD)/synth/stages EQUIV_DIR=$(METAL_BUILD)/equiv-final

equiv-metal-logic: $(METAL_RTL_DONE) $(METAL_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(METAL_SYNTH_NETLIST) EQUIV_RTL_FILES="$(METAL_RTL_FILES)" \
	  EQUIV_STAGES=$(METAL_BUILD)/synth/hints EQUIV_DIR=$(METAL_BUILD)/equiv-logic

# Spare map of the metal database, with the spares the change connected
.PHONY: spare-map-metal
spare-map-metal: $(METAL_FLOW)/6_final.def
	python3 flow/spare_map.py $(METAL_FLOW)/6_final.def views/spares/metal.csv --database metal
