FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'
OPENROAD_PYTHON = openroad -python -exit
RTL = $(wildcard rtl/pkg/*.sv rtl/*.sv)

.PHONY: model test ci ci-steps-bad function signoff
.PHONY: subcore-synth subcore-floorplan subcore-place subcore-report subcore-check subcore-check-faults
.PHONY: subcore-early subcore-picture subcore-gate-faults
.PHONY: subcore-cts subcore-grt subcore-route subcore-final subcore-eco subcore-views subcore-signoff \
  subcore-report-routed

model:
	$(MAKE) -f model/model.mk model

# CI
# The model and its compare with the RTL, the function checks, the reset simulation, the partition through
# placement with the checks of its placed database, both early sign-offs, and the runner's planted fault. A
# comma separates the steps of a lane, which run in turn, and a plus sign joins steps that run side by side.
# The lanes run side by side as well, so no two of them may write the same file or folder.
CI_LANES = model,model-compare,model-compare-bad function fourstate,fourstate-bad \
  subcore-place,subcore-check+subcore-check-faults+subcore-gate-faults+subcore-early top-early ci-steps-bad

# The function checks on four cores and the top's early sign-off on two hold CI near eight busy threads beside
# the partition flow, whose placement keeps about two busy. The partition's early sign-off keeps every core,
# since it starts after placement, when the other lanes have ended.
test: export FUNCTION_CORES = 4
test: export TOP_EARLY_CORES = 2
test:
	bash tests/ci_steps.sh $(CI_LANES)

ci: test

# The runner must name the failing step of its planted fault, still run the step after it and exit nonzero.
CI_STEPS_BAD = build/ci_steps_bad
ci-steps-bad:
	rm -rf $(CI_STEPS_BAD)
	mkdir -p $(CI_STEPS_BAD)
	! CI_MAKEFILE=tests/cases/ci_steps_fault.mk CI_LOGS=$(CI_STEPS_BAD)/logs \
	  bash tests/ci_steps.sh first+second,third fourth > $(CI_STEPS_BAD)/run.txt
	grep -qx "second step stops on its planted fault" $(CI_STEPS_BAD)/run.txt
	grep -qx "=== third passed in [0-9]* s" $(CI_STEPS_BAD)/run.txt
	grep -qx "failed steps: second" $(CI_STEPS_BAD)/run.txt
	tail -1 $(CI_STEPS_BAD)/run.txt | grep -qx "ci: 3 passed, 1 failed"
	@echo "the runner named the failing step, ran the rest and exited nonzero"

FUNCTION_CORES ?= 8
function:
	signoff run signoff/isu_subcore.toml --only lock --out build/signoff/lock_subcore
	signoff run signoff/isu_top.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) \
	  --out build/signoff/function

# PARTITION
SUBCORE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/isu_subcore/config.mk WORK_HOME=$(CURDIR)/build/isu_subcore
SUBCORE_RESULTS = build/isu_subcore/results/asap7/isu_subcore/base

subcore-synth: build/isu_subcore/synth.v

build/isu_subcore/synth.v: $(RTL) constraints/isu_subcore_func.sdc flow/isu_subcore/config.mk
	$(SUBCORE_FLOW) clean_synth
	$(SUBCORE_FLOW) synth
	cp $(SUBCORE_RESULTS)/1_2_yosys.v $@
	grep -E "cells$$|Chip area" build/isu_subcore/reports/asap7/isu_subcore/base/synth_stat.txt

subcore-floorplan: build/isu_subcore/synth.v
	$(SUBCORE_FLOW) do-floorplan

subcore-place: subcore-floorplan
	$(SUBCORE_FLOW) do-place
	cp $(SUBCORE_RESULTS)/3_place.odb build/isu_subcore/placed.odb
	$(MAKE) --no-print-directory subcore-report

subcore-report:
	$(SUBCORE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_9_report
	$(SUBCORE_FLOW) elapsed

subcore-cts:
	$(SUBCORE_FLOW) do-cts
	$(SUBCORE_FLOW) elapsed

# Global routing stops on overflow. Detailed routing is started by hand once the global route's setup is
# close to met.
subcore-grt:
	$(SUBCORE_FLOW) do-grt
	$(SUBCORE_FLOW) elapsed

subcore-route:
	$(SUBCORE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(SUBCORE_FLOW) elapsed

subcore-final:
	$(SUBCORE_FLOW) do-final do-gds
	cp $(SUBCORE_RESULTS)/6_final.odb build/isu_subcore/final.odb
	cp $(SUBCORE_RESULTS)/6_final.gds build/isu_subcore/final.gds
	$(SUBCORE_FLOW) elapsed

# ECO
# A repair round on the routed database, written as its fill stage in a flow variant of its own, which then
# goes through the final report and the GDS like the base. The final report's setup slack equals the
# sign-off's, and a rebuild can end a few ps short of it, so the round repairs to 10 ps of setup margin.
SUBCORE_ECO_FLOW = $(SUBCORE_FLOW) FLOW_VARIANT=eco
SUBCORE_ECO_RESULTS = build/isu_subcore/results/asap7/isu_subcore/eco
# The partition's round swaps threshold voltages only, which leaves every wire in place, because the router
# could not finish a reroute on the routed partition of r20 (DRT-1231). Its slew repair holds to the limit
# itself: the flow's 10% margin is room for routing, which is done.
SUBCORE_ECO_MOVES = -sequence vt_swap -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -skip_size_down
subcore-eco:
	$(SUBCORE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(CURDIR)/$(SUBCORE_RESULTS) ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 SLEW_MARGIN=0 \
	  'ECO_REPAIR_ARGS=$(SUBCORE_ECO_MOVES)'
	$(SUBCORE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_swaps.tcl RUN_LOG_NAME_STEM=6_0_eco_swaps \
	  ECO_SOURCE=$(CURDIR)/$(SUBCORE_RESULTS)
	$(SUBCORE_ECO_FLOW) do-6_report do-gds
	cp $(SUBCORE_ECO_RESULTS)/6_final.odb build/isu_subcore/final.odb
	cp $(SUBCORE_ECO_RESULTS)/6_final.gds build/isu_subcore/final.gds
	$(SUBCORE_FLOW) elapsed

# Clock latency to the flops and memory clock pins, hold buffer area, SLVT share and the scan_en tree
subcore-report-routed:
	$(SUBCORE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/isu_subcore/report_routed.tcl RUN_LOG_NAME_STEM=6_9_report_routed

# Each timing view is written in a session of its own, with only its corner loaded. The set is written to a
# scratch folder and moved in whole, READY included, so that the top never reads half of one.
SUBCORE_VIEWS = build/isu_subcore/views
subcore-views:
	rm -rf $(SUBCORE_VIEWS).new
	for corner in slow fast typical; do \
	  $(SUBCORE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/isu_subcore/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(CURDIR)/$(SUBCORE_VIEWS).new || exit 1; \
	done
	cp $(SUBCORE_ECO_RESULTS)/6_final.v $(SUBCORE_ECO_RESULTS)/6_final.spef $(SUBCORE_ECO_RESULTS)/6_final.sdc \
	  $(SUBCORE_VIEWS).new/
	echo "commit $$(git rev-parse HEAD), written $$(date -u '+%Y-%m-%d %H:%M UTC')" > $(SUBCORE_VIEWS).new/READY
	rm -rf $(SUBCORE_VIEWS).old
	if [ -d $(SUBCORE_VIEWS) ]; then mv $(SUBCORE_VIEWS) $(SUBCORE_VIEWS).old; fi
	mv $(SUBCORE_VIEWS).new $(SUBCORE_VIEWS)
	rm -rf $(SUBCORE_VIEWS).old
	ls -l $(SUBCORE_VIEWS)

subcore-signoff:
	signoff run signoff/isu_subcore.toml --release -j 8 --out build/signoff/isu_subcore_pass

subcore-check:
	$(OPENROAD_PYTHON) tests/check_floorplan.py build/isu_subcore/placed.odb flow/isu_subcore/config.mk

# The faulty copy must fail on each planted fault: a turned macro, a pin on the wrong edge and a broken chain.
subcore-check-faults:
	GOOD_DB=build/isu_subcore/placed.odb BAD_DB=build/isu_subcore/floorplan_faults.odb \
	  openroad -exit tests/cases/floorplan_faults.tcl
	! $(OPENROAD_PYTHON) tests/check_floorplan.py build/isu_subcore/floorplan_faults.odb \
	  flow/isu_subcore/config.mk > build/isu_subcore/floorplan_faults.txt
	grep -q "FAIL  orientation: .* has its pins facing" build/isu_subcore/floorplan_faults.txt
	grep -q "FAIL  pin sides: .* pins off their edge" build/isu_subcore/floorplan_faults.txt
	grep -q "FAIL  scan: chain .* forks or stops" build/isu_subcore/floorplan_faults.txt
	@echo "floorplan check caught every planted fault"

# Each gate of the flow must stop on its planted fault: an SDC name that matches nothing, an endpoint
# without constraint, overlapping macros and an open macro supply.
subcore-gate-faults:
	mkdir -p build/isu_subcore/gate_faults
	$(SUBCORE_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/flow_gate_faults.tcl RUN_LOG_NAME_STEM=gate_faults \
	  GOOD_DB=$(CURDIR)/build/isu_subcore/placed.odb FAULT_DIR=$(CURDIR)/build/isu_subcore/gate_faults

subcore-early:
	signoff run signoff/isu_subcore.toml --early build/isu_subcore/placed.odb

SUBCORE_PICTURE ?= placed
subcore-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DB=build/isu_subcore/$(SUBCORE_PICTURE).odb \
	  PICTURE_FILE=runs/isu_subcore_$(SUBCORE_PICTURE).png openroad -exit flow/common/picture.tcl

# WHOLE BUILD AND SIGN-OFF
# Rebuilds both levels from the RTL to GDS, then runs the sign-off command on each and the project's own checks.
# The partition's sign-off runs beside the top's layout, and the flat and scan checks beside the top's sign-off,
# each side on its own pinned thread count, so the results are those of a serial run. The partition takes about
# 3.5 hours and the top about 3 more on eight threads (r16). It is not part of CI.
.PHONY: signoff-partition-pass signoff-top-layout signoff-top-pass signoff-flat
SIGNOFF_LOGS = build/logs

signoff:
	$(MAKE) subcore-place subcore-cts subcore-grt subcore-route subcore-final subcore-eco subcore-report-routed \
	  subcore-views
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -j2 signoff-partition-pass signoff-top-layout
	$(MAKE) -j2 signoff-top-pass signoff-flat
	$(MAKE) target-checks target-checks-bad
	$(MAKE) handoff handoff-check-bad

# Each side runs its steps in order, and a side's output goes to its own log when the other side prints.
signoff-partition-pass:
	$(MAKE) -j1 subcore-signoff > $(SIGNOFF_LOGS)/subcore_signoff.log 2>&1 || { tail -40 $(SIGNOFF_LOGS)/subcore_signoff.log; exit 1; }
	tail -40 $(SIGNOFF_LOGS)/subcore_signoff.log

signoff-top-layout:
	$(MAKE) -j1 top-place top-cts top-grt top-route top-final top-eco

signoff-top-pass:
	$(MAKE) -j1 top-signoff

signoff-flat:
	$(MAKE) -j1 flat-sta scan-enable-sta scan-enable-sta-bad scan-shift scan-shift-bad > $(SIGNOFF_LOGS)/flat.log 2>&1 \
	  || { tail -40 $(SIGNOFF_LOGS)/flat.log; exit 1; }
	tail -40 $(SIGNOFF_LOGS)/flat.log

include flow/isu_top/top.mk
include flow/isu_top/handoff.mk
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk
include tests/targets/targets.mk
include tests/model_compare/compare.mk
include tests/handoff/handoff.mk
