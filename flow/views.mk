# Hand-off views

# Database to hand off, and where its views go
# The ECO's database gets its own views with make views-eco.
VIEWS_FLOW ?= $(FLOW)
VIEWS ?= $(BUILD)/views
VIEWS_LOGS = $(VIEWS)/logs
VIEWS_WORK = $(VIEWS)/work
VIEW_CORNERS := ss tt ff
VIEW_DATABASE = $(addprefix $(VIEWS_FLOW)/6_final,.odb .def .v .spef .gds)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/nautical_cc_$(corner).spef)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/nautical_cc_$(corner).lib)
VIEW_FILES = $(addprefix $(VIEWS)/nautical_cc,.gds .lef .v .func.sdc .shift.sdc) $(VIEW_SPEFS) $(VIEW_LIBS)
VIEW_SESSION = VIEWS_FLOW=$(abspath $(VIEWS_FLOW)) VIEWS_OUT=$(abspath $(VIEWS)) MODEL_SDC=$(abspath $(VIEWS_WORK))/model.sdc $(MODES)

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
COMMITTED_VIEW_FILES = $(VIEWS)/nautical_cc.lef $(VIEW_LIBS)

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
$(VIEWS)/nautical_cc.gds: $(VIEWS_WORK)/database.sums
	@echo "views: copy $(VIEWS_FLOW)/6_final.gds to $@"
	@cp $(VIEWS_FLOW)/6_final.gds $@
$(VIEWS)/nautical_cc.v: $(VIEWS_WORK)/database.sums
	@echo "views: copy $(VIEWS_FLOW)/6_final.v to $@"
	@cp $(VIEWS_FLOW)/6_final.v $@

# Write the parasitics of each corner
# The platform has one set of extraction rules, so every corner gets the same
# extraction, named after its corner in a comment.
$(VIEWS)/nautical_cc_%.spef: $(VIEWS_WORK)/database.sums
	@echo "views: parasitics of corner $* to $@"
	@{ head -n 1 $(VIEWS_FLOW)/6_final.spef; \
	  echo "// Corner $*: the platform's only extraction rules, rcx_patterns.rules, as in $(notdir $(VIEWS_FLOW))/6_final.spef"; \
	  tail -n +2 $(VIEWS_FLOW)/6_final.spef; } > $@.part
	@mv $@.part $@

# Abstract and each mode's constraints, timed at both corners
$(VIEWS_WORK)/abstract.sums: flow/7_views.tcl flow/timing_setup.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) \
    $(VIEWS_WORK)/database.sums $(VIEWS)/nautical_cc_ss.spef $(VIEWS)/nautical_cc_ff.spef FORCE
	$(checksums)
$(VIEWS)/nautical_cc.lef: $(VIEWS_WORK)/abstract.sums
	$(call run_views,abstract,$(addprefix $(VIEWS)/nautical_cc,.lef .func.sdc .shift.sdc))
$(VIEWS)/nautical_cc.func.sdc $(VIEWS)/nautical_cc.shift.sdc: $(VIEWS)/nautical_cc.lef

# Derive the timing models' constraints: the functional SDC without port drivers
# The model would count the clock port's driving cell into every arc. The SDC
# writer breaks set_driving_cell over several lines, so lines are joined first.
$(VIEWS_WORK)/model.sdc: $(VIEWS)/nautical_cc.func.sdc
	@mkdir -p $(@D)
	@perl -0777 -pe 's/\\\n\s*/ /g' $< | grep -v '^set_driving_cell' > $@
	@if grep -q 'set_driving_cell' $@; then echo "views: set_driving_cell is still in $@"; rm -f $@; exit 1; fi
	@echo "views: $@ has $$(grep -c '^set_driving_cell' $< || true) fewer set_driving_cell commands than $<"

# Timing models, one session a corner
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/model_$(corner).sums)
$(VIEWS_WORK)/model_%.sums: flow/7_views.tcl $(SETTINGS) $(VIEWS_WORK)/model.sdc $(VIEWS_WORK)/database.sums \
    $(VIEWS)/nautical_cc_%.spef FORCE
	$(checksums)
$(VIEWS)/nautical_cc_%.lib: $(VIEWS_WORK)/model_%.sums
	$(call run_views,$*,$@)

# Pins of the layout against every view
check-views: views
	python3 flow/check_views.py --top nautical_cc --def $(VIEWS_FLOW)/6_final.def --lef $(VIEWS)/nautical_cc.lef \
	  --netlist $(VIEWS)/nautical_cc.v $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEWS)/nautical_cc_$(corner).lib) \
	  --sdc $(VIEWS)/nautical_cc.func.sdc --sdc $(VIEWS)/nautical_cc.shift.sdc
