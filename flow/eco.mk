# ECO layout on the frozen routed database

ECO_FLOW := $(BUILD)/eco/flow
ECO_FLOW_LOGS := $(ECO_FLOW)/logs
ECO_LOGIC_NETLIST ?= $(BUILD)/eco/logic/cc_eco_weights.v
ECO_CONNECTIONS := eco/connections.txt
ECO_SESSION = FLOW_OUT=$(abspath $(ECO_FLOW)) FROZEN_DB=$(abspath $(FLOW))/6_final.odb \
	ECO_NETLIST=$(abspath $(ECO_LOGIC_NETLIST)) ECO_CONNECTIONS=$(abspath $(ECO_CONNECTIONS)) $(MODES)

.PHONY: eco-layout eco-gds eco-clock-report
eco-layout: $(ECO_FLOW)/6_final.odb
eco-gds: $(ECO_FLOW)/6_final.gds

# Run one ECO script with its own log
define run_eco_stage
	@mkdir -p $(ECO_FLOW_LOGS)
	@echo "eco: $(1), log in $(ECO_FLOW_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(ECO_SESSION) $(2) $(PNR_RUN) flow/$(1).tcl > $(ECO_FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW_LOGS)/$(1).log; echo "eco: $(1) failed"; exit 1; }; \
	grep -h -E '^(ECO|Scan stitch|Clock report)' $(ECO_FLOW_LOGS)/$(1).log || true; \
	echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Connection edits, placement and hold repair
$(ECO_FLOW)/8_1_edit.sums: flow/8_1_eco_edit.tcl flow/eco_settings.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) \
	$(FLOW)/6_final.odb $(ECO_LOGIC_NETLIST) $(ECO_CONNECTIONS) FORCE
	$(checksums)
$(ECO_FLOW)/8_1_edit.odb: $(ECO_FLOW)/8_1_edit.sums
	$(call run_eco_stage,8_1_eco_edit)

# Incremental detailed route, fill and the final database
$(ECO_FLOW)/8_2_route.sums: flow/8_2_eco_route.tcl flow/eco_settings.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) \
	$(ECO_FLOW)/8_1_edit.odb FORCE
	$(checksums)
$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/8_2_route.sums
	$(call run_eco_stage,8_2_eco_route)
$(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.spef $(ECO_FLOW)/6_gds_inputs.txt: $(ECO_FLOW)/6_final.odb

# GDS of the ECO database
$(ECO_FLOW)/6_final_gds.sums: flow/6_2_merge_gds.py $(ECO_FLOW)/6_gds_inputs.txt $(ECO_FLOW)/6_final.def FORCE
	$(checksums)
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final_gds.sums
	@echo "eco: GDS merge, log in $(ECO_FLOW_LOGS)/6_2_merge_gds.log"
	@start=$$(date +%s); \
	klayout -zz -rd input_file=$(abspath $(ECO_FLOW))/6_gds_inputs.txt -rd output_file=$(abspath $@) \
	  -r flow/6_2_merge_gds.py > $(ECO_FLOW_LOGS)/6_2_merge_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW_LOGS)/6_2_merge_gds.log; rm -f $@; echo "eco: GDS merge failed"; exit 1; }; \
	grep -h '^GDS merge' $(ECO_FLOW_LOGS)/6_2_merge_gds.log; \
	echo "eco: GDS merge took $$(( $$(date +%s) - start )) s"

# Clock insertion and skew of the ECO database
eco-clock-report: $(ECO_FLOW)/6_final.odb
	$(call run_eco_stage,report_clock,CLOCK_STAGE=6_final CLOCK_PARASITICS=$(abspath $(ECO_FLOW))/6_final.spef)

# Equivalence of the routed ECO netlist with the joined netlist, which
# equiv-eco-logic proves equal to the patched RTL. The two proofs together
# take the routed netlist to the RTL. Against the RTL directly the registers
# of the routed netlist found no partners, and the proof stayed undecided.
.PHONY: equiv-eco-final
equiv-eco-final: $(ECO_FLOW)/6_final.v $(ECO_JOINED) $(ECO_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FLOW)/6_final.v EQUIV_RTL_FILES=$(ECO_JOINED) \
	  EQUIV_REF_PARAMETERS= EQUIV_STAGES=$(ECO_BUILD)/synth/stages EQUIV_DIR=$(ECO_BUILD)/equiv-final

# Whole sign-off of the ECO database, then the project's own checks on it
.PHONY: signoff-eco own-checks-eco
signoff-eco: $(ECO_FLOW)/6_final.gds $(ECO_RTL_DONE) $(ECO_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory views-eco
	@status=0; \
	signoff run signoff/nautical_cc_eco.toml -j 4 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

own-checks-eco: $(ECO_FLOW)/6_final.gds $(ECO_RTL_DONE) $(ECO_SYNTH_NETLIST) $(ECO_JOINED)
	@failed=0; \
	for check in "env RTL_DIR=$(ECO_BUILD)/rtl BUILD_DIR=$(ECO_BUILD)/xcheck bash tests/run_xcheck.sh" \
	    "env BUILD_DIR=$(ECO_BUILD)/xcheck-netlist bash tests/run_xcheck.sh $(ECO_JOINED)" \
	    "env STITCH_LOG=$(ECO_FLOW_LOGS)/8_1_eco_edit.log BUILD_DIR=$(ECO_BUILD)/scan_shift bash tests/run_scan_shift.sh $(ECO_FLOW)/6_final.v" \
	    "$(MAKE) --no-print-directory eco-clock-report" \
	    "python3 flow/check_macros.py --start $(FLOW)/6_final.def --final $(ECO_FLOW)/6_final.def" \
	    "python3 flow/check_slvt.py $(ECO_FLOW)/6_final.def" \
	    "$(MAKE) --no-print-directory equiv-eco-logic" \
	    "$(MAKE) --no-print-directory equiv-eco-final"; do \
	  echo "own check: $$check"; \
	  if eval $$check; then echo "own check passed: $$check"; else echo "own check FAILED: $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0
