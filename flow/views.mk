# Hand-off views

# Database to hand off, and where its views go
# The ECO's database gets its own views with make views-eco.
VIEWS_FLOW ?= $(FLOW)
VIEWS ?= $(BUILD)/views
# Cell name of the hand-off views. The sign-off database keeps the module name
# nautical_cc, and a view under another name is renamed as it is written.
VIEW_CELL ?= nautical_cc
VIEWS_LOGS = $(VIEWS)/logs
VIEWS_WORK = $(VIEWS)/work
VIEW_CORNERS := ss tt ff
VIEW_DATABASE = $(addprefix $(VIEWS_FLOW)/6_final,.odb .def .v .spef .gds)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_CELL)_$(corner).spef)
# Timing models: functional (CELL_CORNER.lib, library CELL_CORNER) and scan
# shift (CELL_shift_CORNER.lib, library CELL_shift_CORNER), one cell CELL
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_CELL)_$(corner).lib)
VIEW_SHIFT_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_CELL)_shift_$(corner).lib)
VIEW_FILES = $(addprefix $(VIEWS)/$(VIEW_CELL),.gds .lef .v .func.sdc .shift.sdc) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SHIFT_LIBS)
VIEW_SESSION = VIEWS_FLOW=$(abspath $(VIEWS_FLOW)) VIEWS_OUT=$(abspath $(VIEWS)) VIEW_CELL=$(VIEW_CELL) \
	MODEL_SDC=$(abspath $(VIEWS_WORK))/model.sdc MODEL_SHIFT_SDC=$(abspath $(VIEWS_WORK))/model_shift.sdc $(MODES)

.PHONY: views check-views views-eco check-views-eco
# Each session reads the whole routed design, so they run one at a time.
.NOTPARALLEL: views check-views views-eco check-views-eco update-views update-views-eco

views: $(VIEW_FILES)
	@for file in $(VIEW_FILES); do echo "views: $$file, $$(stat -c %s $$file) bytes"; done

views-eco:
	@$(MAKE) --no-print-directory views VIEWS_FLOW=$(BUILD)/eco/flow VIEWS=$(BUILD)/views-eco

# Copy the abstract and the timing models to views/, where sign-off compares
# them with the ones built from each database
COMMITTED_VIEWS ?= views/frozen
COMMITTED_VIEW_FILES = $(VIEWS)/$(VIEW_CELL).lef $(VIEW_LIBS) $(VIEW_SHIFT_LIBS)

.PHONY: update-views update-views-eco
update-views: $(COMMITTED_VIEW_FILES)
	@mkdir -p $(COMMITTED_VIEWS)
	@for file in $(COMMITTED_VIEW_FILES); do \
	  cmp -s $$file $(COMMITTED_VIEWS)/$$(basename $$file) && continue; \
	  cp $$file $(COMMITTED_VIEWS)/ && echo "views: updated $(COMMITTED_VIEWS)/$$(basename $$file)"; \
	done

update-views-eco:
	@$(MAKE) --no-print-directory update-views VIEWS_FLOW=$(BUILD)/eco/flow VIEWS=$(BUILD)/views-eco COMMITTED_VIEWS=views/eco

check-views-eco:
	@$(MAKE) --no-print-directory check-views VIEWS_FLOW=$(BUILD)/eco/flow VIEWS=$(BUILD)/views-eco

# Take the database as it stands
# The views never rebuild the database: they follow the content of its five
# files, and stop if one is missing.
$(VIEWS_WORK)/database.sums: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEW_DATABASE); do \
	  test -s $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	@sha256sum $(VIEW_DATABASE) | cmp -s - $@ || sha256sum $(VIEW_DATABASE) > $@

# Run one session of the view script, with its own log
define run_views
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(1) from $(VIEWS_FLOW), log in $(VIEWS_LOGS)/7_views_$(1).log"
	@start=$$(date +%s); \
	VIEW=$(1) $(VIEW_SESSION) $(PNR_RUN) flow/7_views.tcl > $(VIEWS_LOGS)/7_views_$(1).log 2>&1 \
	  || { tail -n 30 $(VIEWS_LOGS)/7_views_$(1).log; rm -f $(2); echo "views: $(1) failed"; exit 1; }; \
	grep -h '^Views' $(VIEWS_LOGS)/7_views_$(1).log || true; \
	echo "views: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Copy the layout and the netlist
ifeq ($(VIEW_CELL),nautical_cc)
$(VIEWS)/nautical_cc.gds: $(VIEWS_WORK)/database.sums
	@echo "views: copy $(VIEWS_FLOW)/6_final.gds to $@"
	@cp $(VIEWS_FLOW)/6_final.gds $@
$(VIEWS)/nautical_cc.v: $(VIEWS_WORK)/database.sums
	@echo "views: copy $(VIEWS_FLOW)/6_final.v to $@"
	@cp $(VIEWS_FLOW)/6_final.v $@
else
$(VIEWS)/$(VIEW_CELL).gds: flow/rename_gds_cell.py $(VIEWS_WORK)/database.sums
	@echo "views: copy $(VIEWS_FLOW)/6_final.gds to $@ with the top cell named $(VIEW_CELL)"
	@$(PYTHON_EXE) flow/rename_gds_cell.py $(VIEWS_FLOW)/6_final.gds nautical_cc $(VIEW_CELL) $@.part
	@mv $@.part $@
$(VIEWS)/$(VIEW_CELL).v: $(VIEWS_WORK)/database.sums
	@echo "views: copy $(VIEWS_FLOW)/6_final.v to $@ with the module named $(VIEW_CELL)"
	@sed -E 's/^module nautical_cc([ (]|$$)/module $(VIEW_CELL)\1/' $(VIEWS_FLOW)/6_final.v > $@.part
	@test "$$(grep -c '^module $(VIEW_CELL)\b' $@.part)" = 1 || { echo "views: no module $(VIEW_CELL) in $@.part"; exit 1; }
	@mv $@.part $@
endif

# Write the parasitics of each corner
# The platform has one set of extraction rules, so every corner gets the same
# extraction, named after its corner in a comment.
$(VIEWS)/$(VIEW_CELL)_%.spef: $(VIEWS_WORK)/database.sums
	@echo "views: parasitics of corner $* to $@"
	@{ head -n 1 $(VIEWS_FLOW)/6_final.spef; \
	  echo "// Corner $*: the platform's only extraction rules, rcx_patterns.rules, as in $(notdir $(VIEWS_FLOW))/6_final.spef"; \
	  tail -n +2 $(VIEWS_FLOW)/6_final.spef | sed '1,20s/^\*DESIGN "nautical_cc"$$/*DESIGN "$(VIEW_CELL)"/'; } > $@.part
	@mv $@.part $@

# Abstract and each mode's constraints, timed at both corners
$(VIEWS_WORK)/abstract.sums: flow/7_views.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) \
    $(VIEWS_WORK)/database.sums $(VIEWS)/$(VIEW_CELL)_ss.spef $(VIEWS)/$(VIEW_CELL)_ff.spef FORCE
	$(checksums)
$(VIEWS)/$(VIEW_CELL).lef: $(VIEWS_WORK)/abstract.sums
	$(call run_views,abstract,$(addprefix $(VIEWS)/$(VIEW_CELL),.lef .func.sdc .shift.sdc))
$(VIEWS)/$(VIEW_CELL).func.sdc $(VIEWS)/$(VIEW_CELL).shift.sdc: $(VIEWS)/$(VIEW_CELL).lef

# Derive the timing models' constraints: each mode's SDC without port drivers
# The model would count the clock port's driving cell into every arc. The SDC
# writer breaks set_driving_cell over several lines, so lines are joined first.
define model_sdc
	@mkdir -p $(@D)
	@perl -0777 -pe 's/\\\n\s*/ /g' $< | grep -v '^set_driving_cell' > $@
	@if grep -q 'set_driving_cell' $@; then echo "views: set_driving_cell is still in $@"; rm -f $@; exit 1; fi
	@echo "views: $@ has $$(grep -c '^set_driving_cell' $< || true) fewer set_driving_cell commands than $<"
endef
$(VIEWS_WORK)/model.sdc: $(VIEWS)/$(VIEW_CELL).func.sdc
	$(model_sdc)
$(VIEWS_WORK)/model_shift.sdc: $(VIEWS)/$(VIEW_CELL).shift.sdc
	$(model_sdc)

# Timing models, one session a mode and corner
# A session loads its own corner alone: with several corners loaded, the fast
# model takes the slow corner's delays. Make picks the shift rules for the
# shift files, whose stem is the shorter.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/model_$(corner).sums $(VIEWS_WORK)/model_shift_$(corner).sums)
$(VIEWS_WORK)/model_%.sums: flow/7_views.tcl $(SETTINGS) $(VIEWS_WORK)/model.sdc $(VIEWS_WORK)/database.sums \
    $(VIEWS)/$(VIEW_CELL)_%.spef FORCE
	$(checksums)
$(VIEWS)/$(VIEW_CELL)_%.lib: $(VIEWS_WORK)/model_%.sums
	$(call run_views,$*,$@)
$(VIEWS_WORK)/model_shift_%.sums: flow/7_views.tcl $(SETTINGS) $(VIEWS_WORK)/model_shift.sdc $(VIEWS_WORK)/database.sums \
    $(VIEWS)/$(VIEW_CELL)_%.spef FORCE
	$(checksums)
$(VIEWS)/$(VIEW_CELL)_shift_%.lib: $(VIEWS_WORK)/model_shift_%.sums
	$(call run_views,shift_$*,$@)

# Pins of the layout against every view, each pin on its own edge
ifeq ($(FLOORPLAN_STYLE),columns)
VIEW_PIN_EDGES ?= tile_*=north line_*=south cfg_*=west scan_*=west clk=west rst_n=west
else
VIEW_PIN_EDGES ?= tile_*=west line_*=east cfg_*=south scan_*=south clk=south rst_n=south
endif
check-views: views
	python3 flow/check_views.py --top $(VIEW_CELL) --def $(VIEWS_FLOW)/6_final.def --lef $(VIEWS)/$(VIEW_CELL).lef \
	  $(foreach rule,$(VIEW_PIN_EDGES),--edge '$(rule)') \
	  --netlist $(VIEWS)/$(VIEW_CELL).v $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEWS)/$(VIEW_CELL)_$(corner).lib) \
	  $(foreach corner,$(VIEW_CORNERS),--liberty shift_$(corner)=$(VIEWS)/$(VIEW_CELL)_shift_$(corner).lib) \
	  --sdc $(VIEWS)/$(VIEW_CELL).func.sdc --sdc $(VIEWS)/$(VIEW_CELL).shift.sdc --gds $(VIEWS)/$(VIEW_CELL).gds
