# Physical design flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(abspath $(BUILD)/flow)
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/che/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/che/base
FLOW_CONFIG ?= flow/config.mk

# The platform assigns DONT_USE_CELLS itself, so the list must come from the command line.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(FLOW_BUILD) TAPS=$(TAPS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := flow/che_func.sdc flow/setup.tcl flow/floorplan.tcl flow/post_floorplan.tcl flow/scan.tcl flow/pdn.tcl
PLACE_INPUTS := flow/pre_global_place.tcl flow/post_global_place.tcl flow/post_detail_place.tcl
CTS_INPUTS := flow/pre_cts.tcl
ROUTE_INPUTS := flow/pre_global_route.tcl flow/clock_balance.tcl
ECO_INPUTS := flow/eco_common.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_check.tcl scripts/eco_check.py

# The ECO stage writes the flow variant eco, the layout of record.
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/che/eco
FINAL_RESULTS := $(ECO_RESULTS)
FINAL_REPORTS := $(FLOW_BUILD)/reports/asap7/che/eco

.PHONY: synth floorplan place cts grt route final gds eco check-final check-final-bad clock-report scan-leaf-report ci-place ci-early ci-flow flow-report check-floorplan check-floorplan-bad early FORCE

# Rewrite a stage's input hash only when the content changes, so that a fresh
# checkout with new file times reruns nothing. Each stage hashes the settings of
# flow/config.mk up to its own section, so a later stage's setting reruns only that stage.
define content_hash
	@mkdir -p $(FLOW_STAMPS)
	@(cat $(2); sed '/^# $(3)$$/,$$d' $(FLOW_CONFIG); echo '$(4)') | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(1) inputs changed"; fi
endef

$(FLOW_STAMPS)/synth.hash: FORCE
	$(call content_hash,synthesis,$(SYNTH_INPUTS),Floorplan,TAPS=$(TAPS) $(FLOW_DONT_USE))

$(FLOW_STAMPS)/floorplan.hash: FORCE
	$(call content_hash,floorplan,$(FLOORPLAN_INPUTS),Placement)

$(FLOW_STAMPS)/place.hash: FORCE
	$(call content_hash,placement,$(PLACE_INPUTS),Clock tree)

$(FLOW_STAMPS)/cts.hash: FORCE
	$(call content_hash,clock tree,$(CTS_INPUTS),Routing)

$(FLOW_STAMPS)/route.hash: FORCE
	$(call content_hash,routing,$(ROUTE_INPUTS),Finishing)

$(FLOW_STAMPS)/eco.hash: FORCE
	$(call content_hash,ECO,$(ECO_INPUTS),End)

# Synthesis
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	@echo "flow: synthesis"
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

synth: $(FLOW_STAMPS)/synth.done

# Floorplan, scan flops, taps and power grid
# The constraints are copied in afresh, so that a change to them reruns the flow from here.
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/synth.done $(FLOW_STAMPS)/floorplan.hash
	@echo "flow: floorplan"
	cp flow/che_func.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	@touch $@

floorplan: $(FLOW_STAMPS)/floorplan.done

# Global placement and scan stitching
$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place.hash
	@echo "flow: global placement"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

# Repair and detailed placement
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/global_place.done
	@echo "flow: repair and detailed placement"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

place: $(FLOW_STAMPS)/place.done

# Clock tree
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/cts.hash
	@echo "flow: clock tree"
	$(ORFS) do-cts
	@touch $@

cts: $(FLOW_STAMPS)/cts.done

# Timing repair against the built tree, and global routing
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/route.hash
	@echo "flow: global routing"
	$(ORFS) do-5_1_grt
	@touch $@

grt: $(FLOW_STAMPS)/grt.done

# Detailed routing and filler cells
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/grt.done
	@echo "flow: detailed routing"
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

route: $(FLOW_STAMPS)/route.done

# Metal fill, final database, netlist and reports
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/route.done
	@echo "flow: final database"
	$(ORFS) do-finish
	@touch $@

final: $(FLOW_STAMPS)/final.done

# ECO on the routed database (flow/eco.tcl): port buffers, clock-pin slew, port
# register skew, setup and hold; detailed routing in a session of its own
# (flow/eco_route.tcl); then extraction and reports of the new layout, in the
# flow variant eco. The extracted layout is timed again one corner and mode a
# session (flow/eco_check.tcl, six sessions side by side), and a miss starts
# another round on it, up to ECO_ROUNDS.
ECO_ROUNDS ?= 2
ECO_CHECKS := func:slow func:typical func:fast shift:slow shift:typical shift:fast

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/final.done $(FLOW_STAMPS)/eco.hash
	@echo "flow: ECO"
	rm -rf $(ECO_RESULTS) $(FINAL_REPORTS)
	@set -e; input=$(FLOW_RESULTS)/6_final; round=1; \
	while true; do \
	  echo "flow: ECO round $$round on $$input.odb"; \
	  ECO_ROUND=$$round ECO_INPUT=$$input.odb ECO_SPEF=$$input.spef \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco_round$$round; \
	  ECO_SDC=$(FLOW_RESULTS)/6_final.sdc \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=eco_route_round$$round; \
	  $(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report; \
	  for check in $(ECO_CHECKS); do \
	    mode=$${check%:*}; corner=$${check#*:}; \
	    ECO_CHECK_MODE=$$mode ECO_CHECK_CORNER=$$corner \
	      $(ORFS) NUM_CORES=2 FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco_check.tcl) RUN_LOG_NAME_STEM=eco_check_$${mode}_$$corner & \
	  done; \
	  wait; \
	  misses=0; \
	  for check in $(ECO_CHECKS); do \
	    mode=$${check%:*}; corner=$${check#*:}; \
	    cat $(FINAL_REPORTS)/eco_check_$${mode}_$$corner.txt >> $(FINAL_REPORTS)/eco_check_round$$round.txt || misses=1; \
	    $(PYTHON) scripts/eco_check.py $$corner $(FINAL_REPORTS)/eco_check_$${mode}_$$corner.txt || misses=1; \
	  done; \
	  if [ $$misses -eq 0 ]; then echo "flow: ECO round $$round meets timing"; break; fi; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then echo "flow: ECO stopped after $$round rounds with timing missed"; break; fi; \
	  for ext in odb spef; do cp $(ECO_RESULTS)/6_final.$$ext $(ECO_RESULTS)/round$$round.$$ext; done; \
	  input=$(ECO_RESULTS)/round$$round; round=$$((round + 1)); \
	done
	@touch $@

eco: $(FLOW_STAMPS)/eco.done

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.v: $(FLOW_STAMPS)/eco.done

# Stream out the layout of record
$(FLOW_STAMPS)/gds.done: $(FLOW_STAMPS)/eco.done
	@echo "flow: GDS"
	$(ORFS) FLOW_VARIANT=eco do-gds
	@touch $@

gds: $(FLOW_STAMPS)/gds.done

# Continuous integration through global placement
ci-place: $(FLOW_STAMPS)/global_place.done
	@echo "flow: checking the globally placed design"
	$(ORFS) run RUN_SCRIPT=$(abspath flow/ci_check.tcl) RUN_LOG_NAME_STEM=ci_check

# CI runs the flow beside the function checks, so the flow takes CI_CORES
# threads in place of the NUM_CORES of flow/config.mk.
# Build the stages with -j1, because the ORFS goals of a stage must run in order.
# The bad configuration reads the layout dump of check-floorplan, so it comes last.
CI_CORES ?= 8

ci-flow:
	$(MAKE) --no-print-directory -j1 NUM_CORES=$(CI_CORES) $(FLOW_STAMPS)/global_place.done
	$(MAKE) --no-print-directory NUM_CORES=$(CI_CORES) ci-place check-floorplan ci-early
	$(MAKE) --no-print-directory check-floorplan-bad

# Placed figures: slack, cells, utilization, threshold voltages, picture
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram7_2048x39 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64,$(LEF_DIR)/$(name).lef)

flow-report: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report.tcl) RUN_LOG_NAME_STEM=report
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_revision_b.tcl) RUN_LOG_NAME_STEM=report_revision_b
	klayout -zz -r flow/layout_image.py -rd design=$(FLOW_RESULTS)/3_place.def -rd lefs="$(IMAGE_LEFS)" \
	  -rd out=$(FLOW_REPORTS)/3_place.png

# Floorplan and scan targets
check-floorplan: $(FLOW_STAMPS)/global_place.done
	$(ORFS) run RUN_SCRIPT=$(abspath flow/dump_floorplan.tcl) RUN_LOG_NAME_STEM=dump_floorplan
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --layout $(FLOW_REPORTS)/floorplan.json \
	  --chains $(FLOW_REPORTS)/scan_chains.txt

# The same check on a configuration with a wrong aspect ratio must fail
check-floorplan-bad: $(FLOW_STAMPS)/global_place.done
	@echo "flow: expecting the floorplan check to fail on tests/cases/config_bad_ratio.mk"
	@if $(PYTHON) scripts/check_floorplan.py --config tests/cases/config_bad_ratio.mk \
	  --layout $(FLOW_REPORTS)/floorplan.json --chains $(FLOW_REPORTS)/scan_chains.txt; then \
	  echo "flow: the floorplan check passed a bad configuration"; exit 1; \
	else echo "flow: the floorplan check failed as expected"; fi

# Floorplan, scan and size targets on the final layout (the ECO stage's)
check-final: $(FLOW_STAMPS)/gds.done
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/dump_floorplan.tcl) RUN_LOG_NAME_STEM=dump_final DUMP_STAGE=6_final
	$(PYTHON) scripts/check_floorplan.py --final --config flow/config.mk --layout $(FINAL_REPORTS)/6_final_layout.json \
	  --chains $(FLOW_REPORTS)/scan_chains.txt --synth-stat $(FLOW_REPORTS)/synth_stat.txt

# The same check on the final layout with SLVT cells, the cell count and a pin layer made wrong must fail
check-final-bad: check-final
	$(PYTHON) -c 'import json, sys; layout = json.load(open(sys.argv[1])); layout["cells"] = 250000; \
	  layout["slvt_cells"] = layout["cells"] // 2; layout["pins"][0]["layer"] = "M2"; json.dump(layout, open(sys.argv[2], "w"))' \
	  $(FINAL_REPORTS)/6_final_layout.json $(FINAL_REPORTS)/6_final_layout_bad.json
	@echo "flow: expecting the final check to fail on a layout with 50% SLVT, 250,000 cells and a pin on M2"
	@if $(PYTHON) scripts/check_floorplan.py --final --config flow/config.mk --layout $(FINAL_REPORTS)/6_final_layout_bad.json \
	  --chains $(FLOW_REPORTS)/scan_chains.txt --synth-stat $(FLOW_REPORTS)/synth_stat.txt; then \
	  echo "flow: the final check passed a bad layout"; exit 1; \
	else echo "flow: the final check failed as expected"; fi

# Clock tree insertion delay and port register skew at each corner, on the final layout
clock-report: $(FLOW_STAMPS)/gds.done
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report

# Scan chains against the clock leaves on the final layout (a report; it
# fails only where it cannot follow a chain)
scan-leaf-report: $(FLOW_STAMPS)/gds.done
	REPORT_DB=$(ECO_RESULTS)/6_final.odb $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scan_leaf_report.tcl) \
	  RUN_LOG_NAME_STEM=scan_leaf_report

# Sign-off's early checks on the placed design, and in CI on the globally placed one
early: $(FLOW_STAMPS)/place.done
	$(SIGNOFF) run signoff/che.toml --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/flow/early

ci-early: $(FLOW_STAMPS)/global_place.done
	$(SIGNOFF) run signoff/che.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(CI_SIGNOFF_CORES) --out $(BUILD)/flow/ci_early

# The ECO stage's timing judge must fail on a setup miss at the slow corner
# and on a clock-pin slew miss at the typical corner, each for its own reason
eco-check-bad:
	@mkdir -p $(BUILD)
	@echo "flow: expecting the ECO check to fail on tests/cases/eco_check_setup_miss.txt"
	@if $(PYTHON) scripts/eco_check.py slow tests/cases/eco_check_setup_miss.txt > $(BUILD)/eco_check_bad.txt; then \
	  echo "flow: the ECO check passed a setup miss"; exit 1; \
	elif grep -q "misses setup" $(BUILD)/eco_check_bad.txt; then echo "flow: the ECO check failed as expected"; \
	else cat $(BUILD)/eco_check_bad.txt; echo "flow: the ECO check failed for another reason"; exit 1; fi
	@echo "flow: expecting the ECO check to fail on tests/cases/eco_check_clock_slew_miss.txt"
	@if $(PYTHON) scripts/eco_check.py typical tests/cases/eco_check_clock_slew_miss.txt > $(BUILD)/eco_check_bad.txt; then \
	  echo "flow: the ECO check passed a clock-pin slew miss"; exit 1; \
	elif grep -q "misses clock-pin slew" $(BUILD)/eco_check_bad.txt; then echo "flow: the ECO check failed as expected"; \
	else cat $(BUILD)/eco_check_bad.txt; echo "flow: the ECO check failed for another reason"; exit 1; fi
