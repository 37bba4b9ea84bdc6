# zelienople-che build

TAPS ?= 48
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: all model model-check unit-tests xcheck-bad bench bench-mutants ci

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
	bash scripts/reset_xcheck.sh
	$(MAKE) --no-print-directory xcheck-bad
	$(MAKE) --no-print-directory eco-check-bad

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
# own checks. A is signed off first and A's own checks follow at once, then
# revision B is built, signed off and checked: A's verdict and checks come
# about three hours sooner than with B built first, and a build cut short
# after them keeps them. Nothing runs beside a sign-off
# run: side by side at 6 jobs each (run 10), two sign-off runs took the
# machine past its 47 GB and the kernel stopped B's run, and B's detailed
# route alone peaks near 38 GB. Every check runs, and the target fails if any
# of them failed or if a sign-off verdict is anything but SIGNOFF PASS.
SIGNOFF_JOBS ?= 8

# scan-flush-b: the chains of revision B's final netlist
scan-flush-b: $(FLOW_STAMPS)/revb_vt.done
	SCAN_OUT=$(abspath $(BUILD)/scan/revb) sh scripts/scan_flush.sh $(REVB_RESULTS)/6_final.odb $(SCAN_CHAINS)

.PHONY: signoff scan-flush-b
signoff: gds views-a
	@status=0; built_b=1; mkdir -p $(BUILD)/logs; \
	rm -f $(BUILD)/logs/signoff_che.log $(BUILD)/logs/signoff_che_b.log; \
	$(SIGNOFF) run signoff/che.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/logs/signoff_che.log 2>&1; \
	echo "signoff: che: $$(tail -n 1 $(BUILD)/logs/signoff_che.log)"; \
	if ! tail -n 1 $(BUILD)/logs/signoff_che.log | grep -q "SIGNOFF PASS"; then status=1; fi; \
	$(MAKE) --no-print-directory scan-flush-final || status=1; \
	bash scripts/reset_xcheck.sh || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory check-final-bad || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory clock-report-bad || status=1; \
	$(MAKE) --no-print-directory clock-report-pending-bad || status=1; \
	$(MAKE) --no-print-directory eco-check-bad || status=1; \
	$(MAKE) --no-print-directory scan-leaf-report || status=1; \
	$(MAKE) --no-print-directory report-revision-b || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: revision A signed off and its own checks passed"; \
	else echo "signoff: revision A: a check failed"; fi; \
	$(MAKE) --no-print-directory views-b VIEWS_B_LAYOUT=$(FLOW_STAMPS)/revb_vt.done || { status=1; built_b=0; }; \
	if [ $$built_b -eq 1 ]; then \
	  $(SIGNOFF) run signoff/che_b.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/logs/signoff_che_b.log 2>&1; \
	else echo "signoff: revision B was not built, so che_b is not signed off"; fi; \
	for name in che che_b; do \
	  log=$(BUILD)/logs/signoff_$$name.log; \
	  if [ -f $$log ]; then echo "signoff: $$name (log $$log)"; tail -n 60 $$log; fi; \
	  if ! tail -n 1 $$log 2>/dev/null | grep -q "SIGNOFF PASS"; then \
	    echo "signoff: $$name is not signed off"; status=1; fi; \
	done; \
	$(MAKE) --no-print-directory scan-flush-b || status=1; \
	$(MAKE) --no-print-directory check-frozen-b || status=1; \
	$(MAKE) --no-print-directory check-frozen-b-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed"; fi; \
	exit $$status

# Continuous integration
# The four groups run side by side. The job count is make's, and the threads are
# set by CI_CORES for the flow and CI_SIGNOFF_CORES for signoff.
ci:
	$(MAKE) --no-print-directory -j 6 model-check unit-tests bench-mutants ci-flow
