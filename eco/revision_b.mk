# Revision B: scripted ECO on revision A's layout of record

# Revision A's final database and parasitics. Point B_START elsewhere
# (without the suffix) to run the ECO on another routed layout.
B_START ?= $(ECO_RESULTS)/6_final
B_START_DONE := $(if $(filter $(ECO_RESULTS)/6_final,$(B_START)),$(FLOW_STAMPS)/eco.done)

REVB_RESULTS := $(FLOW_BUILD)/results/asap7/che/revb
REVB_REPORTS := $(FLOW_BUILD)/reports/asap7/che/revb
REVB_INPUTS := flow/eco_common.tcl flow/eco_route.tcl flow/setup.tcl flow/che_func_b.sdc \
  eco/revision_b.tcl eco/revision_b_procs.tcl

.PHONY: eco-b-grt eco-b-route eco-b check-frozen-b check-frozen-b-bad signoff-b report-revision-b

$(FLOW_STAMPS)/revb.hash: FORCE
	$(call content_hash,revision B,$(REVB_INPUTS),End,$(abspath $(B_START)))

# Edits, legalization and incremental global routing (eco_grt.odb)
$(FLOW_STAMPS)/revb_grt.done: $(B_START_DONE) $(FLOW_STAMPS)/revb.hash
	@echo "flow: revision B edits on $(B_START).odb"
	rm -rf $(REVB_RESULTS)
	ECO_INPUT=$(abspath $(B_START)).odb ECO_SPEF=$(abspath $(B_START)).spef \
	  $(ORFS) FLOW_VARIANT=revb CHE_SDC=$(abspath flow/che_func_b.sdc) \
	  run RUN_SCRIPT=$(abspath eco/revision_b.tcl) RUN_LOG_NAME_STEM=revision_b
	@touch $@

eco-b-grt: $(FLOW_STAMPS)/revb_grt.done

# Detailed routing in a session of its own (its own stamp, since make signoff
# runs it with the machine to itself: it peaks near 40 GB), then extraction,
# reports and GDS
$(FLOW_STAMPS)/revb_route.done: $(FLOW_STAMPS)/revb_grt.done
	@echo "flow: revision B routing"
	ECO_SDC=$(REVB_RESULTS)/revision_b.sdc \
	  $(ORFS) FLOW_VARIANT=revb run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=eco_route
	@touch $@

eco-b-route: $(FLOW_STAMPS)/revb_route.done

$(FLOW_STAMPS)/revb.done: $(FLOW_STAMPS)/revb_route.done
	$(ORFS) FLOW_VARIANT=revb do-6_final.sdc do-6_report
	$(ORFS) FLOW_VARIANT=revb do-gds
	@touch $@

# Threshold-voltage swaps on the routed layout, where the extracted timing
# still misses: a swap keeps every wire, so only extraction and the GDS follow.
# Run 09's one pass left ang_ready 6.2 ps short at SS.
REVB_VT_INPUTS := eco/revision_b_vt.tcl

$(FLOW_STAMPS)/revb_vt.hash: FORCE
	$(call content_hash,revision B Vt swaps,$(REVB_VT_INPUTS),End)

$(FLOW_STAMPS)/revb_vt.done: $(FLOW_STAMPS)/revb.done $(FLOW_STAMPS)/revb_vt.hash
	@echo "flow: revision B Vt swaps"
	ECO_INPUT=$(REVB_RESULTS)/6_final.odb ECO_SPEF=$(REVB_RESULTS)/6_final.spef \
	  $(ORFS) FLOW_VARIANT=revb CHE_SDC=$(abspath flow/che_func_b.sdc) \
	  run RUN_SCRIPT=$(abspath eco/revision_b_vt.tcl) RUN_LOG_NAME_STEM=revision_b_vt
	$(ORFS) FLOW_VARIANT=revb do-6_report
	$(ORFS) FLOW_VARIANT=revb do-gds
	@touch $@

eco-b: $(FLOW_STAMPS)/revb_vt.done

# No flop, latch, clock gate, clock cell or SRAM moved, resized, added or removed
FROZEN_B_LAYOUT ?= $(REVB_RESULTS)/6_final.odb
FROZEN_B_DIR := $(REVB_REPORTS)/frozen

$(FROZEN_B_DIR)/start.txt: $(B_START_DONE) $(FLOW_STAMPS)/revb.hash
	@mkdir -p $(FROZEN_B_DIR)
	FROZEN_DB=$(abspath $(B_START)).odb FROZEN_OUT=$@ \
	  $(ORFS) FLOW_VARIANT=revb run RUN_SCRIPT=$(abspath scripts/check_frozen_b.tcl) RUN_LOG_NAME_STEM=frozen_start

$(FROZEN_B_DIR)/final.txt: $(FROZEN_B_LAYOUT)
	@mkdir -p $(FROZEN_B_DIR)
	FROZEN_DB=$(abspath $(FROZEN_B_LAYOUT)) FROZEN_OUT=$@ \
	  $(ORFS) FLOW_VARIANT=revb run RUN_SCRIPT=$(abspath scripts/check_frozen_b.tcl) RUN_LOG_NAME_STEM=frozen_final

$(REVB_RESULTS)/6_final.odb: $(FLOW_STAMPS)/revb_vt.done

check-frozen-b: $(FROZEN_B_DIR)/start.txt $(FROZEN_B_DIR)/final.txt
	$(PYTHON) scripts/check_frozen_b.py $(FROZEN_B_DIR)/start.txt $(FROZEN_B_DIR)/final.txt

# The same check on a copy of the final dump with one flop moved by a site and
# one SRAM given another master must fail
check-frozen-b-bad: $(FROZEN_B_DIR)/start.txt $(FROZEN_B_DIR)/final.txt
	$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	  flop = next(i for i, line in enumerate(lines) if line.startswith("flop ")); \
	  macro = next(i for i, line in enumerate(lines) if line.startswith("macro ")); \
	  fields = lines[flop].split(); fields[3] = str(int(fields[3]) + 54); lines[flop] = " ".join(fields); \
	  fields = lines[macro].split(); fields[2] = "fakeram7_256x32" if fields[2] != "fakeram7_256x32" else "fakeram7_2048x39"; \
	  lines[macro] = " ".join(fields); open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	  $(FROZEN_B_DIR)/final.txt $(FROZEN_B_DIR)/final_bad.txt
	@echo "flow: expecting the frozen check to fail on a moved flop and a changed SRAM"
	@if $(PYTHON) scripts/check_frozen_b.py $(FROZEN_B_DIR)/start.txt $(FROZEN_B_DIR)/final_bad.txt; then \
	  echo "flow: the frozen check passed a bad layout"; exit 1; \
	else echo "flow: the frozen check failed as expected"; fi

# Sign-off of revision B at its own budgets
signoff-b: $(FLOW_STAMPS)/revb_vt.done
	$(SIGNOFF) run signoff/che_b.toml -j $(SIGNOFF_JOBS)

# Revision B's bus budgets on revision A's routed layout, one corner a
# session as sign-off reads them: setup at SS, hold at FF
report-revision-b: $(B_START_DONE)
	REPORT_DB=$(abspath $(B_START)).odb REPORT_SPEF=$(abspath $(B_START)).spef REPORT_CORNER=slow \
	  $(ORFS) FLOW_VARIANT=revb run RUN_SCRIPT=$(abspath flow/report_revision_b.tcl) RUN_LOG_NAME_STEM=report_revision_b_slow
	REPORT_DB=$(abspath $(B_START)).odb REPORT_SPEF=$(abspath $(B_START)).spef REPORT_CORNER=fast \
	  $(ORFS) FLOW_VARIANT=revb run RUN_SCRIPT=$(abspath flow/report_revision_b.tcl) RUN_LOG_NAME_STEM=report_revision_b_fast
