# Nautical-CC tool rules

BUILD ?= build
LANES ?= 3
THREADS ?= 4

# Tool commands
SYNTH := gatesyn
PNR_RUN = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM := poppy sim
SIM_VERILATE := poppy verilate
CELL_MODELS := gatesyn models
EQUIV := eqcheck

RTL_FILES := rtl/cc_pkg.sv $(filter-out rtl/cc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Constraints of the build: constraints/nautical_cc, or a variant's own prefix
SDC_PREFIX ?= constraints/nautical_cc
FUNC_SDC := $(SDC_PREFIX).func.sdc

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/nautical_cc.v
SYNTH_LOG := $(SYNTH_DIR)/synth.log

.PHONY: synth synth-unit equiv FORCE

synth: $(SYNTH_NETLIST)

# Rewrite the settings file only when LANES or the SLVT price changes, so that a new value rebuilds
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "LANES=$(LANES)$(if $(SYNTH_LEAK_PRICE), LEAK_PRICE=$(SYNTH_LEAK_PRICE))" | cmp -s - $@ \
	  || echo "LANES=$(LANES)$(if $(SYNTH_LEAK_PRICE), LEAK_PRICE=$(SYNTH_LEAK_PRICE))" > $@

# The 1,200 MHz grade prices SLVT cells higher, to keep their share in bounds
ifeq ($(VARIANT),1200)
SYNTH_LEAK_PRICE ?= 0.2
endif

ifneq ($(filter lanes4 1200 tall,$(VARIANT)),)
# The four-lane derivative, the 1,200 MHz grade and the tall outline are
# synthesized from their patched copies, which flow/lanes4.mk,
# flow/grade_1200.mk and flow/tall.mk write to rtl/ in their build folders,
# where the script reads them.
RTL_FILES := $(patsubst rtl/%,$(BUILD)/rtl/%,$(RTL_FILES))

$(SYNTH_NETLIST): tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) $(SYNTH_DIR)/settings.txt
	@echo "synth: variant $(VARIANT) at LANES=$(LANES) with $(FUNC_SDC), log in $(SYNTH_LOG)"
	@cd $(BUILD) && SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH) $(abspath tools/synth.tcl) synth nautical_cc $(THREADS) $(abspath $(FUNC_SDC)) \
	  LANES=$(LANES) > synth/synth.log 2>&1 \
	  || { tail -n 30 synth/synth.log; echo "synth: failed"; exit 1; }
	@grep -h -e 'ERROR' -e 'FLOW-04[0-2]' -e 'PROOF-001' $(SYNTH_LOG) || true
else
$(SYNTH_NETLIST): tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) $(SYNTH_DIR)/settings.txt
	@echo "synth: nautical_cc at LANES=$(LANES), log in $(SYNTH_LOG)"
	@$(SYNTH) tools/synth.tcl $(SYNTH_DIR) nautical_cc $(THREADS) $(FUNC_SDC) LANES=$(LANES) > $(SYNTH_LOG) 2>&1 \
	  || { tail -n 30 $(SYNTH_LOG); echo "synth: failed"; exit 1; }
	@grep -h -e 'ERROR' -e 'FLOW-04[0-2]' -e 'PROOF-001' $(SYNTH_LOG) || true
endif

# One unit alone at the clk period: make synth-unit UNIT=cc_lane UNIT_PARAMETERS="LANE=0"
UNIT ?= cc_seed
UNIT_PARAMETERS ?=
UNIT_PERIOD ?= 909
UNIT_DIR = $(BUILD)/synth/units/$(UNIT)

synth-unit:
	@mkdir -p $(UNIT_DIR)
	@echo "synth: $(UNIT) $(UNIT_PARAMETERS) at $(UNIT_PERIOD) ps, log in $(UNIT_DIR)/synth.log"
	@$(SYNTH) tools/synth.tcl $(UNIT_DIR) $(UNIT) $(THREADS) $(UNIT_PERIOD) $(UNIT_PARAMETERS) > $(UNIT_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(UNIT_DIR)/synth.log; echo "synth: failed"; exit 1; }
	@grep -h -e 'ERROR' -e 'FLOW-04[0-2]' $(UNIT_DIR)/synth.log || true

# Equivalence of a netlist with the RTL. The checker refuses symbolic links and
# inputs in its own folder, so it runs in the real path of the build folder with
# its inputs copied one folder below. Scan outputs are taken off both sides, and
# the scan controls are held at their functional values.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_STAGES ?= $(SYNTH_DIR)/hints
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_BUDGET_S ?= 3600
# The reference is the RTL at the chosen lane count, or a netlist given in
# EQUIV_RTL_FILES with EQUIV_REF_PARAMETERS empty, which has no parameters to set.
EQUIV_REF_PARAMETERS ?= -G LANES=$(LANES)
STRIP_SCAN_OUT = perl -0777 -pe 's{^(module\s+nautical_cc\s*\()(.*?)\);}{my ($$head, $$list) = ($$1, $$2); $$list =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$head$$list);"}ems; s{^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;}{$$1wire$$2 scan_out;}m'

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: $(EQUIV_NETLIST) against $(if $(EQUIV_REF_PARAMETERS),the RTL ($(EQUIV_REF_PARAMETERS)),$(EQUIV_RTL_FILES))"
	@set -e; dir=$$(cd $(EQUIV_DIR) && pwd -P); \
	libraries=$$(cat $(SYNTH_DIR)/libraries.txt); \
	$(SYNTH) ref --top nautical_cc $$(printf -- '--lib %s ' $$libraries) $(EQUIV_REF_PARAMETERS) --remove-port scan_out \
	  --findings $$dir/in/ref.findings -o $$dir/in/ref.v $(EQUIV_RTL_FILES) > $$dir/ref.log 2>&1 \
	  || { tail -n 20 $$dir/ref.log; echo "equiv: no reference"; exit 5; }; \
	$(STRIP_SCAN_OUT) $(EQUIV_NETLIST) > $$dir/in/net.v; \
	if grep -q 'output.*scan_out' $$dir/in/net.v; then echo "equiv: scan_out is still a port of the netlist copy"; exit 5; fi; \
	cp -r $(EQUIV_STAGES) $$dir/in/stages; \
	golden_x=free; \
	if grep -q -E '^(x|undriven|full_case|parallel_case) ' $$dir/in/ref.findings; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'nautical_cc'"; \
	  echo "verilog_design2_top: 'nautical_cc'"; \
	  echo "liberty_files: [$$(printf "'%s', " $$libraries | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  if [ -f $$dir/in/stages/hints.lec ]; then sed -n 's/^# the job needs //p' $$dir/in/stages/hints.lec; fi; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: equiv.json"; } > $$dir/job.yaml; \
	cd $$dir; status=0; $(EQUIV) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	grep -h 'Verdict' equiv.log || tail -n 20 equiv.log; \
	echo "equiv: exit $$status, log in $(EQUIV_DIR)/equiv.log"; \
	exit $$status

# Late change. The synthesis script reads rtl/*.sv below the folder it runs in,
# so the changed RTL is synthesized from its own folder, and the added logic from
# a staging folder that holds it with the package.
ECO_BUILD := $(BUILD)/eco
ECO_RTL_DONE := $(ECO_BUILD)/eco_rtl.done
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/nautical_cc.v
ECO_SYNTH_LOG := $(ECO_BUILD)/synth/synth.log
ECO_LOGIC := cc_eco_weights
ECO_LOGIC_DIR := $(ECO_BUILD)/logic
ECO_LOGIC_NETLIST := $(ECO_LOGIC_DIR)/$(ECO_LOGIC).v
ECO_LOGIC_SDC := eco/$(ECO_LOGIC).sdc

.PHONY: synth-eco synth-eco-logic

synth-eco: $(ECO_SYNTH_NETLIST)
synth-eco-logic: $(ECO_LOGIC_NETLIST)

$(ECO_SYNTH_NETLIST): tools/synth.tcl $(FUNC_SDC) $(ECO_RTL_DONE) $(SYNTH_DIR)/settings.txt
	@mkdir -p $(@D)
	@echo "synth: changed RTL at LANES=$(LANES), log in $(ECO_SYNTH_LOG)"
	@cd $(ECO_BUILD) && $(SYNTH) $(abspath tools/synth.tcl) synth nautical_cc $(THREADS) $(abspath $(FUNC_SDC)) \
	  LANES=$(LANES) > synth/synth.log 2>&1 \
	  || { tail -n 30 synth/synth.log; echo "synth: failed"; exit 1; }
	@grep -h -e 'ERROR' -e 'FLOW-04[0-2]' -e 'PROOF-001' $(ECO_SYNTH_LOG) || true

$(ECO_LOGIC_NETLIST): tools/synth.tcl $(ECO_LOGIC_SDC) eco/$(ECO_LOGIC).sv rtl/cc_pkg.sv
	@rm -rf $(ECO_LOGIC_DIR) && mkdir -p $(ECO_LOGIC_DIR)/src/rtl
	@cp rtl/cc_pkg.sv eco/$(ECO_LOGIC).sv $(ECO_LOGIC_DIR)/src/rtl/
	@echo "synth: $(ECO_LOGIC) at LANES=$(LANES), log in $(ECO_LOGIC_DIR)/synth.log"
	@cd $(ECO_LOGIC_DIR)/src && SYNTH_CLOCK_GATING=0 $(SYNTH) $(abspath tools/synth.tcl) .. $(ECO_LOGIC) $(THREADS) $(abspath $(ECO_LOGIC_SDC)) \
	  LANES=$(LANES) > ../synth.log 2>&1 \
	  || { tail -n 30 ../synth.log; echo "synth: failed"; exit 1; }
	@grep -h -e 'ERROR' -e 'FLOW-04[0-2]' $(ECO_LOGIC_DIR)/synth.log || true
	@grep -h -e '^cells' -e '^registers' -e '^worst slack' $(ECO_LOGIC_DIR)/results.rpt

# Metal-only ECO. The patched RTL is synthesized from its own folder as the
# weights ECO's is, for the equivalence checks of the metal database.
METAL_BUILD := $(BUILD)/metal
METAL_RTL_DONE := $(METAL_BUILD)/metal_rtl.done
METAL_SYNTH_NETLIST := $(METAL_BUILD)/synth/nautical_cc.v
METAL_SYNTH_LOG := $(METAL_BUILD)/synth/synth.log

.PHONY: synth-metal

synth-metal: $(METAL_SYNTH_NETLIST)

$(METAL_SYNTH_NETLIST): tools/synth.tcl $(FUNC_SDC) $(METAL_RTL_DONE) $(SYNTH_DIR)/settings.txt
	@mkdir -p $(@D)
	@echo "synth: metal ECO RTL at LANES=$(LANES), log in $(METAL_SYNTH_LOG)"
	@cd $(METAL_BUILD) && $(SYNTH) $(abspath tools/synth.tcl) synth nautical_cc $(THREADS) $(abspath $(FUNC_SDC)) \
	  LANES=$(LANES) > synth/synth.log 2>&1 \
	  || { tail -n 30 synth/synth.log; echo "synth: failed"; exit 1; }
	@grep -h -e 'ERROR' -e 'FLOW-04[0-2]' -e 'PROOF-001' $(METAL_SYNTH_LOG) || true
