# zelienople-che build

# The number of taps has one default, the top module's parameter in rtl/che.sv;
# TAPS given to make overrides it for the model, the tests and the flow.
ifeq ($(origin TAPS),undefined)
TAPS := $(shell sed -n 's/^ *parameter int TAPS = \([0-9][0-9]*\).*/\1/p' rtl/che.sv)
endif
ifeq ($(strip $(TAPS)),)
$(error no default TAPS found in rtl/che.sv)
endif
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: all model model-check unit-tests reference-bad xcheck-bad bench bench-mutants ci

all: bench

# Reference model and test vectors
model:
	$(PYTHON) model/gen_cases.py --taps $(TAPS) --out tests/cases
	$(PYTHON) model/budget.py --taps $(TAPS)

# Compare the committed vectors with a fresh run of their generator
model-check:
	rm -rf $(BUILD)/ci/cases
	$(PYTHON) model/gen_cases.py --taps $(TAPS) --out $(BUILD)/ci/cases
	for file in $(BUILD)/ci/cases/*.hex; do cmp "$$file" tests/cases/$$(basename "$$file") || exit 1; done
	@echo "model: committed vectors are up to date"
	$(PYTHON) model/budget.py --taps $(TAPS)

# Unit testbenches, the four-state reset check, and the ECO stage's judge on
# its bad inputs
unit-tests:
	bash tests/unit/run_front.sh
	bash tests/unit/run_back.sh
	bash tests/unit/run_givens.sh
	bash tests/unit/run_regs.sh
	sh tests/unit/run_reference.sh
	$(MAKE) --no-print-directory reference-bad
	bash scripts/reset_xcheck.sh
	$(MAKE) --no-print-directory xcheck-bad
	$(MAKE) --no-print-directory eco-check-bad

# The reference order test on a copy of the generator that sends a_7 and b_7
# from chip 0 up, in place of the standard's reverse order, must fail
reference-bad:
	rm -rf $(BUILD)/reference_bad
	mkdir -p $(BUILD)/reference_bad
	cp rtl/che_reference.sv $(BUILD)/reference_bad/
	sed -i 's/a\[127 - n\]/a[n]/; s/b\[127 - n\]/b[n]/' $(BUILD)/reference_bad/che_reference.sv
	@if cmp -s rtl/che_reference.sv $(BUILD)/reference_bad/che_reference.sv; then \
	  echo "reference: the bad copy was not made"; exit 1; fi
	@echo "reference: expecting the order test to fail on a generator in the recursion's order"
	@if RTL_DIR=$(abspath $(BUILD)/reference_bad) OUT=$(abspath $(BUILD)/reference_bad/tb) sh tests/unit/run_reference.sh; then \
	  echo "reference: the order test passed a bad copy"; exit 1; \
	else echo "reference: the order test failed as expected"; fi

# The four-state check on a copy of the RTL whose ang_valid has no reset must fail
xcheck-bad:
	rm -rf $(BUILD)/xcheck_bad
	mkdir -p $(BUILD)/xcheck_bad
	cp rtl/*.sv $(BUILD)/xcheck_bad/
	sed -i "s/ang_valid <= 1'b0;/ang_valid <= ang_valid;/" $(BUILD)/xcheck_bad/che_angle_out.sv
	@if cmp -s rtl/che_angle_out.sv $(BUILD)/xcheck_bad/che_angle_out.sv; then \
	  echo "xcheck: the bad copy was not made"; exit 1; fi
	@echo "xcheck: expecting the four-state check to fail with ang_valid left unreset"
	@if RTL_DIR=$(abspath $(BUILD)/xcheck_bad) sh scripts/reset_xcheck.sh; then \
	  echo "xcheck: the four-state check passed a bad copy"; exit 1; \
	else echo "xcheck: the four-state check failed as expected"; fi

# Function checks on the RTL
bench:
	$(SIGNOFF) run signoff/che.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# The mutants run beside the flow in CI, so signoff gets a fixed share of the cores
CI_SIGNOFF_CORES ?= 6

bench-mutants:
	$(SIGNOFF) run signoff/che.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff/mutants

include flow/flow.mk
include flow/clock_checks.mk
include views/views.mk
include scripts/scan.mk
include formal/formal.mk
include eco/revision_b.mk

# Sign-off: the command on both revisions' final layouts, then the project's
# own checks; the target fails if any of them failed or if a sign-off verdict
# is anything but SIGNOFF PASS or SIGNOFF OPEN (OPEN: every failing item is on
# the pending list, tb/pending). Sign-off runs without --record, so that its
# record check compares the figures with the committed runs/signoff.csv;
# `make record` writes that file.
#
# Order, set by the machine's 47 GB: B's detailed route (near 40 GB) and a
# sign-off run (about 19 GB at 8 jobs) never run together, and two sign-off
# runs never do either (side by side at 6 jobs each, run 10's took the machine
# past its memory and the kernel stopped B's run). So B's edits and detailed
# route come first, with the machine to themselves; then A's sign-off runs
# while B's extraction, Vt swaps and views and then A's own checks run beside
# it (a few GB); then B's sign-off and B's checks. Overlapping these saves
# about 50 minutes of the 8 hours that the target took from an empty folder
# when they ran one after the other (runs 13 and 14).
SIGNOFF_JOBS ?= 8

# scan-flush-b: the chains of revision B's final netlist
scan-flush-b: $(FLOW_STAMPS)/revb_vt.done
	SCAN_OUT=$(abspath $(BUILD)/scan/revb) sh scripts/scan_flush.sh $(REVB_RESULTS)/6_final.odb $(SCAN_CHAINS)

.PHONY: signoff scan-flush-b signoff-checks-a
signoff: gds views-a
	@status=0; built_b=1; mkdir -p $(BUILD)/logs; \
	rm -f $(BUILD)/logs/signoff_che.log $(BUILD)/logs/signoff_che_b.log; \
	echo "signoff: revision B's edits and detailed route"; \
	$(MAKE) --no-print-directory eco-b-route || built_b=0; \
	echo "signoff: che, beside revision B's last stages and A's own checks"; \
	$(SIGNOFF) run signoff/che.toml -j $(SIGNOFF_JOBS) > $(BUILD)/logs/signoff_che.log 2>&1 & \
	signoff_a=$$!; \
	if [ $$built_b -eq 1 ]; then \
	  $(MAKE) --no-print-directory views-b VIEWS_B_LAYOUT=$(FLOW_STAMPS)/revb_vt.done || built_b=0; fi; \
	$(MAKE) --no-print-directory -k signoff-checks-a || status=1; \
	wait $$signoff_a; \
	echo "signoff: che: $$(tail -n 1 $(BUILD)/logs/signoff_che.log)"; \
	if ! tail -n 1 $(BUILD)/logs/signoff_che.log | grep -q -E "SIGNOFF (PASS|OPEN)"; then status=1; fi; \
	if [ $$status -eq 0 ]; then echo "signoff: che's verdict is PASS, or OPEN with every failing item pending, and A's own checks passed"; \
	else echo "signoff: revision A: a check failed"; fi; \
	if [ $$built_b -eq 1 ]; then \
	  $(SIGNOFF) run signoff/che_b.toml -j $(SIGNOFF_JOBS) > $(BUILD)/logs/signoff_che_b.log 2>&1; \
	else status=1; echo "signoff: revision B was not built, so che_b is not signed off"; fi; \
	for name in che che_b; do \
	  log=$(BUILD)/logs/signoff_$$name.log; \
	  if [ -f $$log ]; then echo "signoff: $$name (log $$log)"; tail -n 60 $$log; fi; \
	  if ! tail -n 1 $$log 2>/dev/null | grep -q -E "SIGNOFF (PASS|OPEN)"; then \
	    echo "signoff: $$name is not signed off"; status=1; fi; \
	done; \
	$(MAKE) --no-print-directory scan-flush-b || status=1; \
	$(MAKE) --no-print-directory check-frozen-b || status=1; \
	$(MAKE) --no-print-directory check-frozen-b-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed"; fi; \
	exit $$status

# Record: sign-off with --record on a revision's built layout, which writes
# its figures into runs/signoff.csv. Run it only after a change that moves the
# figures, once the layout and its views are built and the views are copied
# into views/ (make views-update-a, views-update-b), and commit the file with
# that change. The two never run side by side (memory, as above).
.PHONY: record record-a record-b
record:
	$(MAKE) --no-print-directory record-a
	$(MAKE) --no-print-directory record-b

record-a:
	@test -f $(FLOW_STAMPS)/gds.done || { echo "record: revision A is not built"; exit 1; }
	@mkdir -p $(BUILD)/logs
	$(SIGNOFF) run signoff/che.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/logs/record_che.log 2>&1; \
	  tail -n 1 $(BUILD)/logs/record_che.log

record-b:
	@test -f $(FLOW_STAMPS)/revb_vt.done || { echo "record: revision B is not built"; exit 1; }
	@mkdir -p $(BUILD)/logs
	$(SIGNOFF) run signoff/che_b.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/logs/record_che_b.log 2>&1; \
	  tail -n 1 $(BUILD)/logs/record_che_b.log

# Revision A's own checks, each run even where an earlier one failed (make -k)
SIGNOFF_CHECKS_A := scan-flush-final signoff-xcheck check-final check-final-bad clock-report \
  clock-report-bad clock-report-pending-bad eco-check-bad scan-leaf-report report-revision-b

.PHONY: signoff-xcheck
signoff-xcheck:
	bash scripts/reset_xcheck.sh

signoff-checks-a: $(SIGNOFF_CHECKS_A)

# Continuous integration
# The four groups run side by side. The job count is make's, and the threads are
# set by CI_CORES for the flow and CI_SIGNOFF_CORES for signoff.
ci:
	$(MAKE) --no-print-directory -j 6 model-check unit-tests bench-mutants ci-flow
