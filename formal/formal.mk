# CROSSING PROOFS
# SymbiYosys proves with abc pdr, under any reset of either side, that the committed set and the status
# snapshot hold still while the far side may take them and that every copy is whole, and a cover shows
# each take reached after both resets (formal/crossings.sby).
# PROOF_RTL names another folder holding the four RTL files, and PROOF_CLOCKS=any lets clk_ring outpace
# clk_core. On c9de1bd's ring_slice.sv and detect_control.sv, with the slice's copy condition named
# snapshot_copy, all four proofs failed: the slice copied and the core loaded after their own resets with
# no toggle from the far side, and the whole-copy traces show rst_ring_n clearing the committed set at
# the core's load edge and rst_core_n clearing snapshot_loaded at the slice's copy edge.
PROOF_BUILD := build/prove-crossings
PROOF_RTL ?= rtl
PROOF_CLOCKS ?= rated
PROOF_JOBS ?= 2
PROOF_TASKS := $(foreach crossing,configuration status,$(foreach property,window whole reach,$(crossing)_$(property)_$(PROOF_CLOCKS)))

.PHONY: prove-crossings

prove-crossings:
	rm -rf $(PROOF_BUILD)
	mkdir -p $(PROOF_BUILD)/rtl
	cp formal/crossings.sby formal/crossings.sv formal/crossing_monitor.sv $(PROOF_BUILD)
	cp $(addprefix $(PROOF_RTL)/,sync_cell.sv reset_sync.sv detect_control.sv ring_slice.sv) $(PROOF_BUILD)/rtl
	cd $(PROOF_BUILD) && sby -j $(PROOF_JOBS) crossings.sby $(PROOF_TASKS) > sby.log 2>&1 || true
	@failed=0; \
	for task in $(PROOF_TASKS); do \
	  status=$$(cat $(PROOF_BUILD)/crossings_$$task/status 2>/dev/null || echo MISSING); \
	  echo "$$task: $$status"; \
	  grep -h 'failed assertion' $(PROOF_BUILD)/crossings_$$task/logfile.txt 2>/dev/null; \
	  case "$$status" in PASS*) ;; *) failed=1 ;; esac; \
	done; \
	test $$failed -eq 0
