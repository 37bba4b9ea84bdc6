# Clock report checks

CLOCK_LOGS := $(FLOW_BUILD)/logs/asap7/che/eco

.PHONY: clock-report-bad clock-report-pending-bad

# The clock report must fail on targets that no tree meets, and fail on them
# rather than on a missing file or a crash. One corner keeps the session short.
clock-report-bad: $(FLOW_STAMPS)/gds.done
	@echo "flow: expecting the clock report to fail on tests/cases/clock_targets_bad.tcl"
	@rm -f $(CLOCK_LOGS)/clock_report_bad.log
	@if CLOCK_TARGETS=$(abspath tests/cases/clock_targets_bad.tcl) CLOCK_PENDING=none CLOCK_CORNERS=fast CLOCK_REPORT=6_final_clock_bad.txt \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report_bad; then \
	  echo "flow: the clock report passed impossible targets"; exit 1; \
	elif ! grep -q "FLW-9304" $(CLOCK_LOGS)/clock_report_bad.log; then \
	  echo "flow: the clock report failed, but not on its targets"; exit 1; \
	else echo "flow: the clock report failed on its targets as expected"; fi

# The clock report must also fail on an open-target row whose target is met
clock-report-pending-bad: $(FLOW_STAMPS)/gds.done
	@echo "flow: expecting the clock report to fail on the stale row of tests/cases/clock_pending_stale.tcl"
	@rm -f $(CLOCK_LOGS)/clock_report_pending_bad.log
	@if CLOCK_PENDING=$(abspath tests/cases/clock_pending_stale.tcl) CLOCK_CORNERS=slow CLOCK_REPORT=6_final_clock_pending_bad.txt \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report_pending_bad; then \
	  echo "flow: the clock report passed a stale open-target row"; exit 1; \
	elif ! grep -q "is met, but stands as an open target" $(CLOCK_LOGS)/clock_report_pending_bad.log; then \
	  echo "flow: the clock report failed, but not on the stale row"; exit 1; \
	else echo "flow: the clock report failed on the stale row as expected"; fi
