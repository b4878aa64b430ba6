# Metal-only ECO: the error weights patch, then the metal patches, applied to
# copies of the frozen sources under build/metal

METAL_RTL_PATCH := eco/metal_rtl.patch
METAL_TB_PATCH := $(wildcard eco/metal_tb.patch)
METAL_RTL_SUMS := $(METAL_BUILD)/metal_rtl.sums

.PHONY: metal-rtl

metal-rtl: $(METAL_RTL_DONE)

$(METAL_RTL_SUMS): $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(METAL_RTL_PATCH) $(METAL_TB_PATCH) $(wildcard rtl/*.sv) $(wildcard tb/*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cmp -s - $@ || sha256sum $(filter-out FORCE,$^) > $@

# Copy the frozen sources, then apply the weights patch and the metal patch
$(METAL_RTL_DONE): $(METAL_RTL_SUMS)
	@rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/tb
	@cp -r rtl $(METAL_BUILD)/rtl
	@patch -s -p1 -d $(METAL_BUILD)/rtl < $(ECO_RTL_PATCH)
	@patch -s -p1 -d $(METAL_BUILD)/rtl < $(METAL_RTL_PATCH)
	@echo "metal: patched RTL in $(METAL_BUILD)/rtl"
	@cp -r tb $(METAL_BUILD)/tb
	@patch -s -p1 -d $(METAL_BUILD)/tb < $(ECO_TB_PATCH)
ifneq ($(METAL_TB_PATCH),)
	@patch -s -p1 -d $(METAL_BUILD)/tb < $(METAL_TB_PATCH)
	@echo "metal: patched testbench in $(METAL_BUILD)/tb"
else
	@echo "metal: testbench has the weights patch only"
endif
	@touch $@
