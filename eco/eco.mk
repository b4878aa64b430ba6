# Error weights ECO

ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := $(wildcard eco/tb.patch)
ECO_RTL_SUMS := $(ECO_BUILD)/eco_rtl.sums
ECO_CONNECTIONS := eco/connections.txt

.PHONY: eco-rtl eco-connections check-eco-connections equiv-eco-logic

eco-rtl: $(ECO_RTL_DONE)

# Rewrite the list of input checksums only when one differs, so that the copies
# are remade when a patch or a frozen source changes and not on every call
$(ECO_RTL_SUMS): $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(wildcard rtl/*.sv) $(wildcard tb/*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cmp -s - $@ || sha256sum $(filter-out FORCE,$^) > $@

# Copy the frozen sources and apply the patches
$(ECO_RTL_DONE): $(ECO_RTL_SUMS)
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	@cp -r rtl $(ECO_BUILD)/rtl
	@patch -s -p1 -d $(ECO_BUILD)/rtl < $(ECO_RTL_PATCH)
	@echo "eco: patched RTL in $(ECO_BUILD)/rtl"
ifneq ($(ECO_TB_PATCH),)
	@cp -r tb $(ECO_BUILD)/tb
	@patch -s -p1 -d $(ECO_BUILD)/tb < $(ECO_TB_PATCH)
	@echo "eco: patched testbench in $(ECO_BUILD)/tb"
else
	@echo "eco: no testbench patch yet"
endif
	@touch $@

# Write the connection list from the added logic's ports and check it against
# both netlists
eco-connections: $(ECO_LOGIC_NETLIST)
	python3 eco/connections.py $(ECO_LOGIC_NETLIST) > $(ECO_CONNECTIONS).new
	mv $(ECO_CONNECTIONS).new $(ECO_CONNECTIONS)

check-eco-connections: $(ECO_LOGIC_NETLIST)
	python3 eco/check_connections.py $(ECO_CONNECTIONS) $(ECO_LOGIC_NETLIST) $(FLOW)/6_final.v

# Join the added logic to the frozen synthesized netlist and prove the result
# equal to the patched RTL. The joined netlist comes from no single synthesis,
# so its inferred clock gates match no hints. The proof therefore goes through
# a copy with every inferred gate turned back into hold muxes: the patched RTL
# against that copy with the patched synthesis's hints, then the copy against
# the joined netlist with the frozen synthesis's hints.
ECO_JOINED := $(ECO_BUILD)/join/nautical_cc.v
ECO_UNGATED := $(ECO_BUILD)/join/nautical_cc_ungated.v
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))

$(ECO_JOINED) $(ECO_UNGATED) &: eco/join_netlist.py eco/netlist.py $(ECO_CONNECTIONS) $(ECO_LOGIC_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 eco/join_netlist.py $(ECO_CONNECTIONS) $(ECO_LOGIC_NETLIST) $(SYNTH_NETLIST) $(ECO_JOINED) \
	  --ungated $(ECO_UNGATED)

equiv-eco-logic: $(ECO_JOINED) $(ECO_UNGATED) $(ECO_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_UNGATED) EQUIV_RTL_FILES="$(ECO_RTL_FILES)" \
	  EQUIV_STAGES=$(ECO_BUILD)/synth/hints EQUIV_DIR=$(ECO_BUILD)/equiv
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_JOINED) EQUIV_RTL_FILES=$(ECO_UNGATED) \
	  EQUIV_REF_PARAMETERS= EQUIV_DIR=$(ECO_BUILD)/equiv-gates
