# HAND-OFF
# Views for the chip's top owner, all from the final database. make handoff-views copies the abstract
# and the Liberty views into handoff/, where they are committed. make handoff never writes there, so
# that sign-off compares the committed views with a fresh build.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss ff
FINAL := $(BUILD)/final/$(DESIGN_NAME)
HANDOFF_VIEWS := $(DESIGN_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).lib)
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS) \
  $(DESIGN_NAME).gds $(DESIGN_NAME).v $(DESIGN_NAME)_power.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).spef) \
  func.sdc shift.sdc hold_area.rpt)

.PHONY: handoff handoff-views check-views

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

handoff-views: $(addprefix handoff/,$(HANDOFF_VIEWS))

handoff/%: $(HANDOFF)/%
	@mkdir -p handoff
	cp $< $@

# GDS AND NETLISTS
# The finish stage writes them with the final database: the GDS holds the macros' layout, and the
# netlists leave out taps, fill and decap.
$(FINAL).gds $(FINAL).v $(FINAL)_power.v: $(FINAL).odb ;

$(addprefix $(HANDOFF)/,$(DESIGN_NAME).gds $(DESIGN_NAME).v $(DESIGN_NAME)_power.v): $(HANDOFF)/%: $(BUILD)/final/%
	@mkdir -p $(HANDOFF)
	cp $< $@

# CONSTRAINTS
$(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc: $(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

# The timing views take the functional constraints without driving cells, which write_timing_model
# would otherwise count into every arc from a port.
$(HANDOFF)/view.sdc: constraints/func.sdc
	@mkdir -p $(HANDOFF)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# ABSTRACT, PARASITICS, LIBERTY
# handoff_session: view (abstract, or a corner); one OpenROAD session with its log and time. Each
# corner's session extracts that corner's SPEF and writes its Liberty view with no other corner loaded.
define handoff_session
	@echo "== handoff $(1)"
	@start=$$(date +%s); \
	VIEW=$(1) $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/$(1).log 2>&1 || { tail -30 $(HANDOFF)/$(1).log; echo "handoff $(1) failed, see $(HANDOFF)/$(1).log"; exit 1; }; \
	echo "handoff $(1): $$(( $$(date +%s) - start )) s" | tee $(HANDOFF)/$(1).time
endef

$(HANDOFF)/inputs.sha: $(FINAL).odb $(HANDOFF)/view.sdc flow/handoff.tcl $(COMMON) FORCE
	@scripts/stage_hash $@ $(filter-out FORCE,$^)

$(HANDOFF)/$(DESIGN_NAME).lef: $(HANDOFF)/inputs.sha
	$(call handoff_session,abstract)

$(HANDOFF)/$(DESIGN_NAME)_%.lib $(HANDOFF)/$(DESIGN_NAME)_%.spef: $(HANDOFF)/inputs.sha
	$(call handoff_session,$*)

# HOLD BUFFERS
# The report is kept whether or not the budget is met; make hold-area judges it.
$(HANDOFF)/hold_area.rpt: $(FINAL).odb scripts/hold_area.tcl
	@mkdir -p $(HANDOFF)
	-@HOLD_DB=$(FINAL).odb $(OPENROAD) scripts/hold_area.tcl > $(HANDOFF)/hold_area.log 2>&1
	@sed -n '/^hold buffers in/,$$p' $(HANDOFF)/hold_area.log > $@
	@grep -q '^hold area: ' $@ || { rm -f $@; tail -30 $(HANDOFF)/hold_area.log; exit 1; }
	@cat $@

# VIEW CHECK (exit 1 on a miss)
# VIEWS_DIR=FOLDER checks other views against the same database.
check-views: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).spef)
	@$(OPENROAD) scripts/check_views.tcl > $(HANDOFF)/check_views.log 2>&1; status=$$?; \
	  sed -n '/session at/p;/^views in/,$$p' $(HANDOFF)/check_views.log; exit $$status
