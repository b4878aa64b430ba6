# Timing models against the routed block

# Databases and their views
COMPARE_FLOW ?= $(FLOW)
COMPARE_VIEWS ?= $(BUILD)/views
COMPARE_NAME ?= frozen
COMPARE_OUT ?= $(BUILD)/models-compare/$(COMPARE_NAME)
COMPARE_ECO_FLOW ?= $(BUILD)/eco/flow
COMPARE_ECO_VIEWS ?= $(BUILD)/views-eco
COMPARE_ECO_OUT ?= $(BUILD)/models-compare/eco
# Both modes are compared at every corner of the views, SS, TT and FF: the
# views have one model a corner, which the chip reads in both modes.
COMPARE_MODES := func shift
COMPARE_CORNERS := ss tt ff
COMPARE_SLEW := 40

# Differences beyond 1 ps that the models keep, as GROUP:FIGURE:REFERENCE:BOUND_PS
# for each constraint set, where a port pattern can stand for the group. A reset
# input's check in a model has the capture latency inside, which the block's
# set_max_delay -ignore_clock_latency leaves out, so the bound follows the tree:
# up to 216 ps on clk and 80 ps on cfg_clk at release 2.0, where cfg_clk now
# has gated registers too. The driving cell of clk sees the
# model's pin as a lumped load and is about 2 ps slower than on the routed net.
# The models' input slew tables miss up to 2.4 ps at the tile_addr pins with long
# wires. The figures are in the run record *models-01: timing models against the
# routed block*.
# The four-lane derivative's die is 12 um taller and its clk net longer. Its
# clock driver's miss reached 3.1 ps, and the slew tables' miss 3.8 ps at
# tile_addr[0] to tile_addr[5], whose pins lie farthest from their input
# buffers; in the full set the two add to 4.4 ps there. The figures are in the
# run record *lanes4-01: the four-lane derivative*.
# In the derivative the first flop of chain 4, u_ingest.raw_wdata[48]
# (SDFHx1_ASAP7_75t_L), takes tile_data[48] on D and scan_in[4] on SI. The cell's
# checks on D depend on SE and SI. The models are written in the functional mode,
# whose case analysis holds scan_in, and so this SI, at 0, which selects the
# check under !SE * !SI: at SS a setup of 14.2 ps and a hold of -9.9 ps. With
# scan_en at 1 the block takes 18.6 and -8.1 ps, as a functional session does
# without the case analysis on scan_in, so in shift mode the model reads that
# port's setup up to 4.4 ps low and its hold 1.8 ps low (1.8 and 0.0 ps at FF,
# 0.5 and 0.0 ps at TT), and in the full set the clock driver's miss adds to
# 6.5 ps. Shift selects SI, so no shifted bit passes that check. The figures
# came from the first lanes4-compare-models with the shift mode, on the views of
# the release 2.1 derivative. Since the shift sets read the shift models, which
# are written with scan_en at 1 and take the block's check, the port agrees
# within 0.1 ps in the bare and slew sets and within the clock driver's bound in
# the full set (2.7 ps), and that entry (5 ps, 7 ps in the full set) is gone.
# The release 3.1 layouts, placed again after the register port mend, moved
# these misses: the frozen database's slew tables reached 3.6 ps at
# tile_addr[10] and its full set 3.0 ps there (hold, FF), so every database now
# takes the derivative's tile_addr bounds; and the reset checks reached 230.6 ps
# on clk (tall outline) and 92.4 ps on cfg_clk (grade), the capture latency of
# their synchronizers' first flops, so the reset bounds are 240 and 100 ps.
MODEL_ADDRESS_SLEW_PS := 4.5
MODEL_ADDRESS_FULL := tile_addr[*]:setup:clk:5 tile_addr[*]:hold:clk:5
ifeq ($(COMPARE_NAME),lanes4)
MODEL_DRIVER_PS := 3.5
MODEL_LINE_READY_SHIFT := line_ready:hold:clk:8
MODEL_LINE_READY_SHIFT_FULL := line_ready:hold:clk:10.5
else
MODEL_DRIVER_PS := 3
MODEL_LINE_READY_SHIFT :=
MODEL_LINE_READY_SHIFT_FULL :=
endif
MODEL_RESETS := reset_inputs:setup:max_delay/clk:240 reset_inputs:setup:max_delay/cfg_clk:100
MODEL_CLOCK_DRIVER := $(foreach item,tile_inputs:setup tile_inputs:hold tile_ready:co_max tile_ready:co_min \
  line_outputs:co_max line_outputs:co_min line_ready:setup line_ready:hold,$(item):clk:$(MODEL_DRIVER_PS))
MODEL_LISTED_full = $(MODEL_RESETS) $(MODEL_ADDRESS_FULL) $(MODEL_CLOCK_DRIVER)
MODEL_LISTED_bare = $(MODEL_RESETS)
MODEL_LISTED_slew = $(MODEL_RESETS) tile_addr[*]:setup:clk:$(MODEL_ADDRESS_SLEW_PS)

# The TT corner keeps the lists and bounds above. Its differences have the same
# causes, and in each of the four databases every one of them lay within those
# of SS and FF when TT was first compared, with the shift mode.
# The shift constraints group the tile and line ports with chains 0 to 7 under
# clk_inputs and clk_outputs, so the shift lists name the clock driver's ports by
# pattern, every figure on clk of a tile_* or line_* port, where the functional
# lists name their groups. The reset group and its bound are the functional
# mode's, and so are the reset entries. Until release 2.3 the shift sets
# compared the functional models, and every figure of a functional port was then
# within 0.002 ps of the functional mode's in both sessions, but for the
# derivative's chain head above.
# Each mode has its own models. The functional models are written from the
# functional constraints, which hold scan_en and scan_in at 0, so they have no
# arc at scan_in and no timing group at scan_out; the scan shift models
# (CELL_shift_CORNER.lib) are written from the shift constraints, which hold
# scan_en and scan_mode at 1, and have both. The functional sets compare the
# functional models, the shift sets the shift models, every port of each.
# Three differences of the shift models go beyond 1 ps, all first seen in the
# first comparison of the shift models of the five databases, on the views of
# their releases (run record *models-03: scan shift timing models*):
# - Setup at scan_in in the slew set, up to 4.0 ps, the model the more
#   optimistic, and within 0.1 ps in the bare set. Each scan input drives a
#   hold buffer over 2 to 15 fF of wire, where a tile_addr pin has about 0.25 fF
#   to its input buffer, and the largest misses are at the longest wires: in
#   the frozen database 3.7 ps at scan_in[6] (14.7 fF), 3.0 ps at scan_in[2]
#   (12.3 fF), 1.5 to 2.3 ps at 7.3 to 7.7 fF and within 1 ps at 2.0 to 2.8 fF.
#   The bound is the derivative's for the slew tables at tile_addr, 4.5 ps.
# - Setup and hold at scan_in and both clock-to-outputs at scan_out on clk in
#   the full set, where the clock driver's miss adds to the one above: up to
#   4.2 ps at scan_in and 3.0 ps at scan_out, in the derivative at FF. The bound
#   is 5 ps at scan_in, the derivative's full-set bound at tile_addr, and the
#   clock driver's at scan_out.
# - In the derivative, hold at line_ready rising, the model the more
#   pessimistic: up to 7.4 ps in the bare and slew sets and 9.9 ps in the full
#   set, at SS. The block's worst rising hold end from line_ready in shift mode
#   is u_outq.line_valid D at 113.3 ps (SS, bare set), and the shift model's
#   table gives 120.7 ps where the functional model's gives 114.5 ps; the
#   falling edge agrees (118.3 ps). Leaving out the case analysis on scan_en and
#   scan_mode does not change the block's figure, and the end that the model's
#   120.7 ps stands for was not found. The bounds are 8 ps and 10.5 ps.
MODEL_SCAN_SHIFT_SLEW := scan_in[*]:setup:clk:4.5
MODEL_SCAN_SHIFT_FULL := scan_in[*]:setup:clk:5 scan_in[*]:hold:clk:5 \
  scan_out[*]:co_max:clk:$(MODEL_DRIVER_PS) scan_out[*]:co_min:clk:$(MODEL_DRIVER_PS)
MODEL_CLOCK_DRIVER_SHIFT := $(foreach port,tile_* line_*,$(foreach kind,setup hold co_max co_min,$(port):$(kind):clk:$(MODEL_DRIVER_PS)))
MODEL_LISTED_shift_full = $(MODEL_RESETS) $(MODEL_ADDRESS_FULL) $(MODEL_LINE_READY_SHIFT_FULL) $(MODEL_SCAN_SHIFT_FULL) $(MODEL_CLOCK_DRIVER_SHIFT)
MODEL_LISTED_shift_bare = $(MODEL_RESETS) $(MODEL_LINE_READY_SHIFT)
MODEL_LISTED_shift_slew = $(MODEL_RESETS) $(MODEL_LINE_READY_SHIFT) $(MODEL_SCAN_SHIFT_SLEW) tile_addr[*]:setup:clk:$(MODEL_ADDRESS_SLEW_PS)
# No port is left out of the shift models; the list stays for a later model
MODEL_UNMODELLED_shift :=
.PHONY: compare-models compare-models-eco
# Each block session reads the whole routed design, so they run one at a time.
.NOTPARALLEL: compare-models compare-models-eco

# Run one session of the comparison script, with its own log
# $(1) side, $(2) corner, $(3) constraint set, $(4) database, $(5) views, $(6) work folder, $(7) mode
define compare_session
	start=$$(date +%s); \
	COMPARE_SIDE=$(1) COMPARE_CORNER=$(2) COMPARE_MODE=$(7) COMPARE_FLOW=$(abspath $(4)) COMPARE_VIEWS=$(abspath $(5)) COMPARE_CELL=$(VIEW_CELL) \
	  COMPARE_SDC=$$sdc COMPARE_TOP=$(abspath $(6))/top.v COMPARE_FIGURES=$(abspath $(6))/$(1)_$(3)_$(2).txt \
	  $(PNR_RUN) flow/compare_models.tcl > $(6)/logs/$(1)_$(3)_$(2).log 2>&1 \
	  || { tail -n 20 $(6)/logs/$(1)_$(3)_$(2).log; echo "compare-models: $(1) $(3) $(2) failed"; exit 1; }; \
	grep -h '^Models' $(6)/logs/$(1)_$(3)_$(2).log; \
	echo "compare-models: $(1) $(3) $(2) took $$(( $$(date +%s) - start )) s"
endef

# Compare the models of one database at every corner, in both modes
# In each mode the full set is the committed SDC of the mode, driving cells
# included. The bare set leaves out set_driving_cell, as the session that writes
# the models does, and the slew set gives every input of the bare set one
# transition, so that both sessions read the model's tables away from their first
# point. The functional sets are full, bare and slew, the shift sets shift_full,
# shift_bare and shift_slew, and each set's port groups are those of its mode's SDC.
# $(1) name, $(2) database, $(3) views, $(4) work folder
define compare_models
	@for file in $(addprefix $(2)/6_final,.odb) $(addprefix $(3)/$(VIEW_CELL),.v .lef) \
	    $(foreach corner,$(COMPARE_CORNERS),$(3)/$(VIEW_CELL)_$(corner).lib $(3)/$(VIEW_CELL)_shift_$(corner).lib $(3)/$(VIEW_CELL)_$(corner).spef) \
	    $(SDC_FUNC) $(SDC_SHIFT); do \
	  test -s $$file || { echo "compare-models: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(4)/logs && rm -f $(4)/*.txt $(4)/*.sdc $(4)/top.v $(4)/logs/*.log
	@echo "compare-models: $(1) database $(2), views $(3), work in $(4)"
	@python3 flow/compare_models.py top --netlist $(3)/$(VIEW_CELL).v --out $(4)/top.v --cell $(VIEW_CELL)
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $(4)/bare.sdc
	@if cmp -s $(SDC_FUNC) $(4)/bare.sdc; then echo "compare-models: $(SDC_FUNC) has no set_driving_cell to leave out"; exit 1; fi
	@{ cat $(4)/bare.sdc; echo "set_input_transition $(COMPARE_SLEW) [all_inputs]"; } > $(4)/slew.sdc
	@grep -v '^set_driving_cell' $(SDC_SHIFT) > $(4)/shift_bare.sdc
	@if cmp -s $(SDC_SHIFT) $(4)/shift_bare.sdc; then echo "compare-models: $(SDC_SHIFT) has no set_driving_cell to leave out"; exit 1; fi
	@{ cat $(4)/shift_bare.sdc; echo "set_input_transition $(COMPARE_SLEW) [all_inputs]"; } > $(4)/shift_slew.sdc
	@set -f; status=0; failed=; \
	for mode in $(COMPARE_MODES); do \
	  case $$mode in \
	    func) groups=$(SDC_FUNC); sets="full bare slew";; \
	    shift) groups=$(SDC_SHIFT); sets="shift_full shift_bare shift_slew";; \
	    *) echo "compare-models: no mode $$mode"; exit 1;; \
	  esac; \
	  for corner in $(COMPARE_CORNERS); do \
	    for set in $$sets; do \
	      case $$set in \
	        full) sdc=$(abspath $(SDC_FUNC)); listed="$(MODEL_LISTED_full)"; unmodelled=;; \
	        bare) sdc=$(abspath $(4))/bare.sdc; listed="$(MODEL_LISTED_bare)"; unmodelled=;; \
	        slew) sdc=$(abspath $(4))/slew.sdc; listed="$(MODEL_LISTED_slew)"; unmodelled=;; \
	        shift_full) sdc=$(abspath $(SDC_SHIFT)); listed="$(MODEL_LISTED_shift_full)"; unmodelled="$(MODEL_UNMODELLED_shift)";; \
	        shift_bare) sdc=$(abspath $(4))/shift_bare.sdc; listed="$(MODEL_LISTED_shift_bare)"; unmodelled="$(MODEL_UNMODELLED_shift)";; \
	        shift_slew) sdc=$(abspath $(4))/shift_slew.sdc; listed="$(MODEL_LISTED_shift_slew)"; unmodelled="$(MODEL_UNMODELLED_shift)";; \
	        *) echo "compare-models: no constraint set $$set"; exit 1;; \
	      esac; \
	      $(call compare_session,block,$${corner},$${set},$(2),$(3),$(4),$${mode}); \
	      $(call compare_session,model,$${corner},$${set},$(2),$(3),$(4),$${mode}); \
	      python3 flow/compare_models.py compare --sdc $$groups --constraints $$sdc --database $(1) --corner $$corner --set $$set \
	        --block $(4)/block_$${set}_$$corner.txt --model $(4)/model_$${set}_$$corner.txt \
	        --table $(4)/table_$${set}_$$corner.txt --listed $$listed --unmodelled $$unmodelled \
	        && echo "compare-models: $(1) $$mode $$set $$corner passed" \
	        || { status=1; failed="$$failed $$set/$$corner"; echo "compare-models: $(1) $$mode $$set $$corner FAILED"; }; \
	    done; \
	  done; \
	done; \
	set +f; cat $(4)/table_*.txt | grep -v '^#' | sort > $(4)/table.txt; \
	echo "compare-models: $(1) table in $(4)/table.txt"; \
	if [ $$status -ne 0 ]; then echo "compare-models: $(1) FAILED in$$failed"; else echo "compare-models: $(1) passed"; fi; \
	exit $$status
endef

compare-models:
	$(call compare_models,$(COMPARE_NAME),$(COMPARE_FLOW),$(COMPARE_VIEWS),$(COMPARE_OUT))

compare-models-eco:
	$(call compare_models,eco,$(COMPARE_ECO_FLOW),$(COMPARE_ECO_VIEWS),$(COMPARE_ECO_OUT))

# The comparison against a faulty shift model, which must fail
# A copy of the SS shift model loses one arc, the setup check of scan_in[3],
# and the shift sets are compared at SS with it. The target passes only when
# every set fails and names that port as a figure that the block alone has.
MODEL_FAULT_PIN := scan_in[3]
MODEL_FAULT_ARC := setup_rising
MODEL_FAULT_OUT ?= $(BUILD)/models-fault/$(COMPARE_NAME)
.PHONY: check-models-fault
check-models-fault:
	@mkdir -p $(MODEL_FAULT_OUT)/views
	@rm -f $(MODEL_FAULT_OUT)/views/* $(MODEL_FAULT_OUT)/compare.log
	@for file in $(VIEW_CELL).v $(VIEW_CELL).lef $(VIEW_CELL)_ss.spef $(VIEW_CELL)_ss.lib; do \
	  test -s $(COMPARE_VIEWS)/$$file || { echo "models-fault: $(COMPARE_VIEWS)/$$file is missing"; exit 1; }; \
	  ln -s $(abspath $(COMPARE_VIEWS))/$$file $(MODEL_FAULT_OUT)/views/$$file; \
	done
	@python3 flow/drop_model_arc.py $(COMPARE_VIEWS)/$(VIEW_CELL)_shift_ss.lib '$(MODEL_FAULT_PIN)' $(MODEL_FAULT_ARC) \
	  $(MODEL_FAULT_OUT)/views/$(VIEW_CELL)_shift_ss.lib
	@if $(MAKE) --no-print-directory compare-models COMPARE_VIEWS=$(MODEL_FAULT_OUT)/views COMPARE_OUT=$(MODEL_FAULT_OUT)/compare \
	    COMPARE_MODES=shift COMPARE_CORNERS=ss > $(MODEL_FAULT_OUT)/compare.log 2>&1; then \
	  echo "models-fault: the comparison passed on a model without the $(MODEL_FAULT_ARC) arc of $(MODEL_FAULT_PIN): FAIL"; exit 1; \
	fi
	@grep 'only the block has' $(MODEL_FAULT_OUT)/compare.log | grep -F ' $(MODEL_FAULT_PIN)' || true
	@for set in shift_full shift_bare shift_slew; do \
	  grep -q "compare-models: $(COMPARE_NAME) shift $$set ss FAILED" $(MODEL_FAULT_OUT)/compare.log \
	    || { echo "models-fault: the $$set set did not fail: FAIL"; exit 1; }; \
	done
	@test "$$(grep 'only the block has' $(MODEL_FAULT_OUT)/compare.log | grep -cF ' $(MODEL_FAULT_PIN)')" = 3 \
	  || { echo "models-fault: not every set names $(MODEL_FAULT_PIN) as a figure of the block alone: FAIL"; exit 1; }
	@echo "models-fault: each shift set failed on the missing $(MODEL_FAULT_ARC) arc of $(MODEL_FAULT_PIN), log in $(MODEL_FAULT_OUT)/compare.log: pass"
