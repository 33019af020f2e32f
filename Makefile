THREADS ?= 8
BUILD ?= build/bsd
DESIGN ?= design.json
DESIGN_NAME := bsd
MODES := func shift

export THREADS
export BSD_BUILD := $(BUILD)
export BSD_DESIGN := $(DESIGN)
# Yosys's ABC hangs with a dumb terminal or a long temporary path.
export TMPDIR := /tmp
export TERM := xterm

OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys -c
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
COMMON := flow/config.tcl

.PHONY: all views synth scan floorplan pdn place place-reports ci-flow check-floorplan ci test-edits test-crossings clean FORCE \
  gplace cts groute antenna droute route finish eco slew longnets leaves insertion gatediodes check-schedule check-sram-slew schedule-table hold-area check-layout signoff
.DELETE_ON_ERROR:

all: place-reports

# Each stage keeps a hash of its inputs' names and contents, rewritten only when they change, so a
# stage reruns on a change of content and never on dates alone.
# run_stage: stage name, command; records the stage's log and time.
define run_stage
	@echo "== $(1)"
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); \
	$(2) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; echo "$(1) failed, see $(BUILD)/$(1)/$(1).log"; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/time.txt
endef

# VIEWS
$(BUILD)/views/inputs.sha: scripts/sram_views.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib FORCE
	@scripts/stage_hash $@ $(filter-out FORCE,$^)
$(BUILD)/views/$(SRAM).lef: $(BUILD)/views/inputs.sha
	python3 scripts/sram_views.py $(BUILD)/views
views: $(BUILD)/views/$(SRAM).lef

# SYNTHESIS
$(BUILD)/synth/inputs.sha: $(DESIGN) $(RTL) flow/synth.tcl $(COMMON) $(BUILD)/views/$(SRAM).lef FORCE
	@scripts/stage_hash $@ $(filter-out FORCE,$^)
$(BUILD)/synth/$(DESIGN_NAME).v: $(BUILD)/synth/inputs.sha
	$(call run_stage,synth,$(YOSYS) flow/synth.tcl)
	@awk '/design hierarchy/ { found = 1; next } found && /^ *[0-9]/ { print; listed = 1; next } listed { exit }' \
	  $(BUILD)/synth/cells_by_module.rpt | tee $(BUILD)/synth/cells_by_unit.rpt
synth: $(BUILD)/synth/$(DESIGN_NAME).v

# SCAN INSERTION
$(BUILD)/scan/inputs.sha: $(BUILD)/synth/$(DESIGN_NAME).v flow/scan.tcl $(COMMON) FORCE
	@scripts/stage_hash $@ $(filter-out FORCE,$^)
$(BUILD)/scan/$(DESIGN_NAME).odb: $(BUILD)/scan/inputs.sha
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)
scan: $(BUILD)/scan/$(DESIGN_NAME).odb

# PHYSICAL STAGES
# stage: name, previous stage, further inputs. Clock tree, routing and ECO stages join the same way.
define stage
$(BUILD)/$(1)/inputs.sha: $(BUILD)/$(2)/$(DESIGN_NAME).odb flow/$(1).tcl $(COMMON) $(3) FORCE
	@scripts/stage_hash $$@ $$(filter-out FORCE,$$^)
$(BUILD)/$(1)/$(DESIGN_NAME).odb: $(BUILD)/$(1)/inputs.sha
	$$(call run_stage,$(1),$(OPENROAD) flow/$(1).tcl)
$(1): $(BUILD)/$(1)/$(DESIGN_NAME).odb
endef
$(eval $(call stage,floorplan,scan,))
$(eval $(call stage,pdn,floorplan,))
$(eval $(call stage,gplace,pdn,constraints/func.sdc))
$(eval $(call stage,place,gplace,constraints/func.sdc))

# CLOCK TREE, ROUTING
# The clock stages read the schedule's targets from doc/skew_schedule.rst; the routed arrivals that
# make schedule-table splices into it are left out of their inputs.
$(BUILD)/schedule/targets.rst: doc/skew_schedule.rst
	@mkdir -p $(dir $@)
	sed '/^\.\. routed arrivals: begin/,/^\.\. routed arrivals: end/d' $< > $@
$(eval $(call stage,cts,place,flow/clock_domains.tcl constraints/func.sdc $(BUILD)/schedule/targets.rst))
$(eval $(call stage,groute,cts,flow/clock_domains.tcl constraints/func.sdc $(BUILD)/schedule/targets.rst))
$(eval $(call stage,antenna,groute,))
$(eval $(call stage,droute,antenna,))
$(BUILD)/droute/droute.rpt: $(BUILD)/droute/$(DESIGN_NAME).odb ;
$(eval $(call stage,route,droute,flow/wires.tcl scripts/routing_items.py $(BUILD)/droute/droute.rpt))

$(BUILD)/route/route.rpt: $(BUILD)/route/$(DESIGN_NAME).odb ;

# ECO: timing repair on the routed database, with the routed layout's extraction from a session of its own
# Three timing passes, a session each, then the antenna rounds on the best layout (flow/eco.tcl).
# A crash of the antenna session is written into eco.rpt and the best timing pass's layout (eco/state.tcl)
# goes on, as in the slew stage: on run c83 repair_antennas stopped with signal 11 in
# RepairAntennas::setDiodeLoc on the third pass's layout (12 antenna nets), which ended the whole stage.
# The slew stage's antenna round and the gate-diode stage place their own diodes on what is left.
$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN_NAME).odb $(BUILD)/route/route.rpt flow/extract.tcl flow/eco.tcl flow/eco_antenna.tcl flow/wires.tcl flow/edits.tcl scripts/routing_items.py scripts/slack_figures.py $(COMMON) constraints/func.sdc FORCE
	@scripts/stage_hash $@ $(filter-out FORCE,$^)
$(BUILD)/eco/$(DESIGN_NAME).odb: $(BUILD)/eco/inputs.sha
	$(call run_stage,eco,{ $(OPENROAD) flow/extract.tcl && ECO_PASS=1 $(OPENROAD) flow/eco.tcl && ECO_PASS=2 $(OPENROAD) flow/eco.tcl \
	  && ECO_PASS=3 $(OPENROAD) flow/eco.tcl && { $(OPENROAD) flow/eco_antenna.tcl || { \
	  echo "antenna round stopped (exit $$? and see eco.log): the best timing pass's layout goes on" >> $(BUILD)/eco/eco.rpt; \
	  best=$$(sed -n 's/^set ::best_odb //p' $(BUILD)/eco/state.tcl) && test -s "$$best" && cp "$$best" $(BUILD)/eco/$(DESIGN_NAME).odb; }; }; })
eco: $(BUILD)/eco/$(DESIGN_NAME).odb

# SLEW REPAIR: the pins that sign-off finds over the slew limits on the ECO's layout, repaired at their
# drivers or by routing their nets again on met3 and met4, and kept only when sign-off's figures improve
# (flow/slew.tcl); then up to two antenna rounds with diodes that the flow places itself
# (flow/slew_antenna.tcl), since repair_antennas crashed on the ECO's layout (runs c61 to c64). A crash
# of that session is written into slew.rpt and the edit's layout goes on.
$(BUILD)/slew/inputs.sha: $(BUILD)/eco/$(DESIGN_NAME).odb flow/slew.tcl flow/slew_antenna.tcl flow/wires.tcl flow/short_nets.tcl flow/edits.tcl flow/clock_domains.tcl $(BUILD)/schedule/targets.rst scripts/slew_figures.py scripts/slack_figures.py scripts/routing_items.py $(COMMON) constraints/func.sdc FORCE
	@scripts/stage_hash $@ $(filter-out FORCE,$^)
$(BUILD)/slew/$(DESIGN_NAME).odb: $(BUILD)/slew/inputs.sha
	$(call run_stage,slew,{ $(OPENROAD) flow/slew.tcl && { $(OPENROAD) flow/slew_antenna.tcl || { \
	  echo "antenna round stopped (exit $$?, see slew.log): the edit's layout goes on without it" >> $(BUILD)/slew/slew.rpt; \
	  cp $(BUILD)/slew/kept.odb $(BUILD)/slew/$(DESIGN_NAME).odb; }; }; })
slew: $(BUILD)/slew/$(DESIGN_NAME).odb

# LONG NETS: gates over the antenna rule on signal nets get a receiver buffer (or, at a buffer's
# input, a diode joined on li1 and met1), buffers that drive pins over the slew limit at ss one size
# up, and slow nets with one load a repeater at the middle of their route, as an edit of its own that
# sign-off judges, in three rounds (flow/long_nets.tcl). The stage copies its input when it keeps no
# edit, and a copy keeps its source's date, so the output is dated afresh.
$(BUILD)/longnets/inputs.sha: $(BUILD)/slew/$(DESIGN_NAME).odb flow/long_nets.tcl flow/wires.tcl flow/short_nets.tcl flow/edits.tcl scripts/slew_figures.py scripts/slack_figures.py scripts/antenna_figures.py scripts/routing_items.py $(COMMON) constraints/func.sdc FORCE
	@scripts/stage_hash $@ $(filter-out FORCE,$^)
$(BUILD)/longnets/$(DESIGN_NAME).odb: $(BUILD)/longnets/inputs.sha
	$(call run_stage,longnets,{ LONGNETS_ROUND=1 $(OPENROAD) flow/long_nets.tcl && LONGNETS_ROUND=2 $(OPENROAD) flow/long_nets.tcl && LONGNETS_ROUND=3 $(OPENROAD) flow/long_nets.tcl && touch $(BUILD)/longnets/$(DESIGN_NAME).odb; })
longnets: $(BUILD)/longnets/$(DESIGN_NAME).odb

# CLOCK LEAVES: a leaf with register clock pins over the clock-pin slew limit hands its slowest sinks to
# a sibling leaf, as an edit of its own that sign-off judges (flow/leaves.tcl).
$(BUILD)/leaves/inputs.sha: $(BUILD)/longnets/$(DESIGN_NAME).odb flow/leaves.tcl flow/wires.tcl flow/edits.tcl scripts/slew_figures.py scripts/slack_figures.py scripts/routing_items.py $(COMMON) constraints/func.sdc FORCE
	@scripts/stage_hash $@ $(filter-out FORCE,$^)
$(BUILD)/leaves/$(DESIGN_NAME).odb: $(BUILD)/leaves/inputs.sha
	$(call run_stage,leaves,$(OPENROAD) flow/leaves.tcl)
leaves: $(BUILD)/leaves/$(DESIGN_NAME).odb

# CLOCK INSERTION: a trunk net that an earlier edit routed again is routed within its pins' box, then
# delay cells and roots of domains over the insertion limit or off their group's target are swapped,
# each phase an edit of its own that sign-off and the schedule's arithmetic judge (flow/insertion.tcl).
$(BUILD)/insertion/inputs.sha: $(BUILD)/leaves/$(DESIGN_NAME).odb flow/insertion.tcl flow/wires.tcl flow/short_nets.tcl flow/path_guides.tcl flow/edits.tcl flow/clock_domains.tcl $(BUILD)/schedule/targets.rst scripts/slew_figures.py scripts/slack_figures.py scripts/routing_items.py $(COMMON) constraints/func.sdc FORCE
	@scripts/stage_hash $@ $(filter-out FORCE,$^)
$(BUILD)/insertion/$(DESIGN_NAME).odb: $(BUILD)/insertion/inputs.sha
	$(call run_stage,insertion,{ INSERTION_PHASE=1 $(OPENROAD) flow/insertion.tcl && INSERTION_PHASE=2 $(OPENROAD) flow/insertion.tcl && INSERTION_PHASE=3 $(OPENROAD) flow/insertion.tcl; })
insertion: $(BUILD)/insertion/$(DESIGN_NAME).odb

# GATE DIODES: a gate pin over the antenna rule gets a diode beside it, joined by a met1 wire drawn
# clear of every other shape, as an edit of its own that sign-off judges (flow/gate_diodes.tcl).
$(BUILD)/gatediodes/inputs.sha: $(BUILD)/insertion/$(DESIGN_NAME).odb flow/gate_diodes.tcl flow/wires.tcl flow/edits.tcl scripts/slew_figures.py scripts/antenna_figures.py scripts/routing_items.py $(COMMON) constraints/func.sdc FORCE
	@scripts/stage_hash $@ $(filter-out FORCE,$^)
$(BUILD)/gatediodes/$(DESIGN_NAME).odb: $(BUILD)/gatediodes/inputs.sha
	$(call run_stage,gatediodes,$(OPENROAD) flow/gate_diodes.tcl)
gatediodes: $(BUILD)/gatediodes/$(DESIGN_NAME).odb

# FINISH: fill, final database, DEF, netlists, GDS, SPEF
$(BUILD)/final/inputs.sha: $(BUILD)/gatediodes/$(DESIGN_NAME).odb flow/finish.tcl $(COMMON) constraints/func.sdc constraints/shift.sdc FORCE
	@scripts/stage_hash $@ $(filter-out FORCE,$^)
$(BUILD)/final/$(DESIGN_NAME).odb: $(BUILD)/final/inputs.sha
	$(call run_stage,final,$(OPENROAD) flow/finish.tcl)
finish: $(BUILD)/final/$(DESIGN_NAME).odb

include flow/handoff.mk
include formal/formal.mk

# CHECKS (exit 1 on a miss)
# The schedule is judged on sign-off's own extraction of the final layout at ss (written by its run),
# not on an extraction with the platform's rules: on c56's layout those read the latest clk_core sink
# at 3.457 ns and ram_clock 0.310 ns off its target, sign-off's extraction 3.575 and 0.213. The check
# fails when that extraction is missing or older than the final layout.
SCHEDULE_SPEF ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
signoff_extraction = test -s $(SCHEDULE_SPEF) -a $(SCHEDULE_SPEF) -nt $(BUILD)/final/$(DESIGN_NAME).odb || \
	  { echo "$@: no sign-off extraction of the final layout at $(SCHEDULE_SPEF) (make signoff writes it)"; exit 1; }
check-schedule: $(BUILD)/final/$(DESIGN_NAME).odb
	@$(signoff_extraction)
	SCHEDULE_DB=$(BUILD)/final/$(DESIGN_NAME).odb SCHEDULE_SPEF=$(SCHEDULE_SPEF) $(OPENROAD) scripts/check_schedule.tcl > $(BUILD)/final/schedule.log 2>&1; status=$$?; \
	  sed -n '/clock arrivals/,$$p' $(BUILD)/final/schedule.log; exit $$status
# SRAM address and mask pins at ss on sign-off's extraction, held to 0.10 ns (scripts/check_sram_slew.tcl)
check-sram-slew: $(BUILD)/final/$(DESIGN_NAME).odb
	@$(signoff_extraction)
	SRAM_SLEW_DB=$(BUILD)/final/$(DESIGN_NAME).odb SRAM_SLEW_SPEF=$(SCHEDULE_SPEF) $(OPENROAD) scripts/check_sram_slew.tcl > $(BUILD)/final/sram_slew.log 2>&1; status=$$?; \
	  sed -n '/SRAM address and mask pins/,$$p' $(BUILD)/final/sram_slew.log; exit $$status
hold-area: $(BUILD)/final/$(DESIGN_NAME).odb
	$(OPENROAD) scripts/hold_area.tcl > $(BUILD)/final/hold_area.log 2>&1; status=$$?; \
	  sed -n '/hold buffers in/,$$p' $(BUILD)/final/hold_area.log; exit $$status

# ROUTED ARRIVALS
# The table is spliced whatever the verdict, since it records the misses too. RUN names the layout.
RUN ?=
schedule-table: $(BUILD)/final/$(DESIGN_NAME).odb
	@test -n "$(RUN)" || { echo "schedule-table: name the layout's run, for example RUN=r3"; exit 1; }
	rm -f $(BUILD)/final/schedule_table.rst
	@$(signoff_extraction)
	SCHEDULE_DB=$(BUILD)/final/$(DESIGN_NAME).odb SCHEDULE_SPEF=$(SCHEDULE_SPEF) SCHEDULE_TABLE=$(BUILD)/final/schedule_table.rst SCHEDULE_RUN=$(RUN) \
	  $(OPENROAD) scripts/check_schedule.tcl > $(BUILD)/final/schedule.log 2>&1; tail -1 $(BUILD)/final/schedule.log
	python3 scripts/splice_table.py doc/skew_schedule.rst "routed arrivals" $(BUILD)/final/schedule_table.rst

# INTEGRATION NOTES
# Renews the run-specific tables of doc/integration.rst from the hand-off views and the logs of
# make check-schedule and make check-views, which are read whether those checks passed or not.
# RUN names the layout.
.PHONY: integration-tables
integration-tables: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(HANDOFF)/func.sdc $(HANDOFF)/hold_area.rpt
	@test -n "$(RUN)" || { echo "integration-tables: name the layout's run, for example RUN=r9"; exit 1; }
	python3 scripts/integration_tables.py --build $(BUILD) --run $(RUN) doc/integration.rst

# Gate-level simulations of the final netlist. NETLIST=FILE runs them on another netlist, without the flow.
.PHONY: scan-shift four-state
NETLIST ?=
SIM_NETLIST := $(or $(NETLIST),$(BUILD)/final/$(DESIGN_NAME).v)
SIM_INPUT := $(or $(NETLIST),$(BUILD)/final/$(DESIGN_NAME).odb)
scan-shift: $(SIM_INPUT)
	python3 scripts/scan_shift.py $(SIM_NETLIST) --report $(BUILD)/gplace/scan_chains.rpt
four-state: $(SIM_INPUT)
	python3 scripts/four_state.py $(SIM_NETLIST)

# SIGN-OFF
# Every result from the committed files to GDS, the sign-off command on it, and the project's own
# checks on the same layout. Only SIGNOFF PASS and a pass of every own check let it succeed.
# RECORD=1 renews runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/bsd
OWN_CHECKS := scan-shift four-state hold-area check-schedule check-sram-slew check-layout check-views
check-layout: $(BUILD)/final/$(DESIGN_NAME).odb
	CHECK_DB=$(BUILD)/final/$(DESIGN_NAME).odb $(OPENROAD) scripts/check_floorplan.tcl
signoff: handoff
	@mkdir -p $(SIGNOFF_OUT); failed=""; \
	signoff run signoff/bsd.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(if $(RECORD),--record) $(if $(RELEASE),--release) 2>&1 | tee $(SIGNOFF_OUT).log; \
	tail -1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS' || failed="signoff"; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off, failed:$$failed"; exit 1; fi; \
	echo "make signoff: signed off"

# TIMING REPORTS
# report: stage, mode; setup and hold at the slow corner by path group.
define report
$(BUILD)/$(1)/timing_$(2).sha: $(BUILD)/$(1)/$(DESIGN_NAME).odb flow/report.tcl $(COMMON) constraints/$(2).sdc FORCE
	@scripts/stage_hash $$@ $$(filter-out FORCE,$$^)
$(BUILD)/$(1)/timing_$(2).rpt: $(BUILD)/$(1)/timing_$(2).sha
	@STAGE=$(1) MODE=$(2) $(OPENROAD) flow/report.tcl > $(BUILD)/$(1)/report_$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/report_$(2).log; exit 1; }
	@cat $$@
endef
$(foreach stage,gplace place,$(foreach mode,$(MODES),$(eval $(call report,$(stage),$(mode)))))
place-reports: $(foreach mode,$(MODES),$(BUILD)/place/timing_$(mode).rpt)
gplace-reports: $(foreach mode,$(MODES),$(BUILD)/gplace/timing_$(mode).rpt)

# FLOW GATE
# The flow through global placement fails on a constraint that matches nothing or an unconstrained
# endpoint in either mode; gplace.tcl itself stops on an illegal macro or an unconnected supply.
ci-flow: gplace-reports
	@! grep -H -E 'STA-(0349|0350|0351|0352|0366|0367|0471)' $(foreach mode,$(MODES),$(BUILD)/gplace/report_$(mode).log)
	@for mode in $(MODES); do \
	  if [ -s $(BUILD)/gplace/check_setup_$$mode.rpt ]; then cat $(BUILD)/gplace/check_setup_$$mode.rpt; exit 1; fi; \
	done
	@echo "flow through global placement: clean"

# FLOORPLAN_DB=gplace checks the globally placed database, as CI does.
FLOORPLAN_DB ?= place
check-floorplan: $(BUILD)/$(FLOORPLAN_DB)/$(DESIGN_NAME).odb
	CHECK_DB=$< CHECK_GLOBAL=$(if $(filter gplace,$(FLOORPLAN_DB)),1,0) $(OPENROAD) scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
# flow/edits.tcl's SPEF reader on a one-inverter case (scripts/test_edits.tcl, seen to fail when each
# corner's SPEF is read without -corner).
test-edits:
	EDITS_TEST=single $(OPENROAD) scripts/test_edits.tcl
	EDITS_TEST=corners $(OPENROAD) scripts/test_edits.tcl

# The crossing bench watches each crossing's source inside the design around the other side's copy
# edges, with the core and ring resets swept up to them; sign-off's benches reach only the ports, and
# its mutants flatten the design, so it runs here (seen to fail on c9de1bd's RTL in every round). Its
# late ring resets, 15 to 25 ns after a commit edge under drifting clocks, failed four times with
# f9a6b40's ring slice, which made commits while its reset asserted.
CROSSING_BUILD := build/test-crossings
test-crossings:
	rm -rf $(CROSSING_BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module bsd_crossing_tb -Mdir $(CROSSING_BUILD) \
	  $(RTL) $(SRAM_KIT)/verilog/$(SRAM).v tb/unit/sky130_fd_sc_hd__sdlclkp_4.sv tests/bsd_crossing_tb.sv > $(CROSSING_BUILD).log 2>&1 \
	  || { tail -20 $(CROSSING_BUILD).log; exit 1; }
	$(CROSSING_BUILD)/Vbsd_crossing_tb +seed=1 | tee $(CROSSING_BUILD)/run.log | grep -v '^- '
	@tail -n 20 $(CROSSING_BUILD)/run.log | grep -q '^BENCH PASS$$'

ci:
	@passed=0; failed=0; \
	step() { name=$$1; shift; echo "== $$name: $$*"; \
	  if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$name FAILED"; fi; }; \
	step bench signoff run signoff/bsd.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-bench; \
	step flow $(MAKE) --no-print-directory ci-flow; \
	step early signoff run signoff/bsd.toml --early $(BUILD)/gplace/$(DESIGN_NAME).odb --out build/signoff/ci-early; \
	step floorplan $(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=gplace; \
	step edits $(MAKE) --no-print-directory test-edits; \
	step crossings $(MAKE) --no-print-directory test-crossings; \
	step crossings-proof $(MAKE) --no-print-directory prove-crossings; \
	if ls model/test_*.py > /dev/null 2>&1; then step model python3 -m pytest -q model; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
