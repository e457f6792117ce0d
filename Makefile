SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

# flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/lifou_sg/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/lifou_sg/base
FLOW_REPORTS = $(FLOW_WORK)/reports
RTL = $(sort $(wildcard rtl/*.sv))
FLOW_SETUP = flow/config.mk flow/setup.tcl flow/synth_keep.tcl \
	$(filter-out flow/constraints/lifou_sg_b0_%,$(wildcard flow/constraints/*.sdc))

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line. DFFHQx4
# has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
OPENROAD = openroad -no_splash -no_init -threads $(NUM_CORES) -exit

# Each stage runs its flow steps unconditionally and depends on our own files only. The flow's own
# targets would rebuild synthesis whenever the constraints change.
.PHONY: synth floorplan global-place place cts global-route route hold final
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
hold: $(FLOW_RESULTS)/5_4_hold.odb
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/1_synth.odb: $(RTL) $(FLOW_SETUP)
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.tcl flow/scan_swap.tcl \
		flow/tapcell.tcl flow/pdn.tcl
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/resize_pre.tcl flow/port_buffers.tcl \
		flow/scan_enable.tcl flow/place_repair.tcl \
		flow/report_place.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
		LSG_REPORT_ODB=3_place.odb LSG_REPORT_SDC=3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/clock.tcl flow/clock_post.tcl \
		flow/clock_ports.tcl
	$(ORFS) clean_cts
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/route.tcl
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# Hold is repaired on the extraction of the first detailed route, and the block is routed again.
$(FLOW_RESULTS)/5_4_hold_extracted.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/hold_repair.tcl \
		flow/hold_common.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=5_4_hold_extracted

$(FLOW_RESULTS)/5_4_hold.odb: $(FLOW_RESULTS)/5_4_hold_extracted.odb flow/hold_groute.tcl \
		flow/hold_common.tcl flow/route.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_groute.tcl RUN_LOG_NAME_STEM=5_4_hold

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_hold.odb flow/hold_route.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_route.tcl RUN_LOG_NAME_STEM=5_5_route
	$(ORFS) do-5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds

# hand-off views of both revisions: GDS, abstract, timing views by corner, netlist, parasitics and
# constraints. The kit has one set of extraction rules, so the parasitics of the three corners are
# one extraction under three names, as in sign-off.
VIEWS = build/views
A0_VIEWS = $(VIEWS)/a0
.PHONY: views views-a0
views: views-a0 views-b0
views-a0: $(A0_VIEWS)/lifou_sg.gds

$(A0_VIEWS)/lifou_sg.gds: $(FLOW_RESULTS)/6_final.odb flow/views.tcl flow/constraints/lifou_sg_func.sdc
	rm -rf $(A0_VIEWS)
	mkdir -p $(A0_VIEWS)
	for corner in slow fast; do \
	  $(ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    LSG_VIEW_CORNER=$$corner LSG_VIEWS=$(CURDIR)/$(A0_VIEWS) \
	    LSG_VIEW_SDC=$(CURDIR)/flow/constraints/lifou_sg_func.sdc || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.v $(A0_VIEWS)/lifou_sg.v
	for corner in SS TT FF; do cp $(FLOW_RESULTS)/6_final.spef $(A0_VIEWS)/lifou_sg_$$corner.spef; done
	cp flow/constraints/lifou_sg_func.sdc flow/constraints/lifou_sg_shift.sdc $(A0_VIEWS)/
	cp $(FLOW_RESULTS)/6_final.gds $@

# pictures of the routed block and of the global route's demand against free tracks
PICTURES = build/pictures
.PHONY: pictures
pictures: $(PICTURES)/route.png $(PICTURES)/congestion.png

$(PICTURES)/route.png: $(FLOW_RESULTS)/6_final.odb scripts/route_picture.py
	mkdir -p $(PICTURES)
	openroad -python -no_splash -exit scripts/route_picture.py -- $< $@ 800

$(PICTURES)/congestion.png: $(FLOW_RESULTS)/6_final.odb scripts/congestion_map.py
	mkdir -p $(PICTURES)
	openroad -python -no_splash -exit scripts/congestion_map.py -- $< $@ | tee $(basename $@).txt

# Sign-off of the routed block: the signoff command, and beside it the project's own checks of
# what it does not measure. Every check runs even when another one fails.
# A0 is rebuilt and signed off first, then B0, its ECO.
SIGNOFF_OUT ?= build/signoff/full
OWN_CHECKS = check-scan check-reset check-cells check-clock check-layout check-rtl
.PHONY: signoff signoff-a0 own-checks $(OWN_CHECKS)
signoff: views
	@status=0; \
	$(MAKE) --no-print-directory signoff-a0 || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	exit $$status

signoff-a0: views-a0
	@mkdir -p build/signoff; status=0; \
	$(MAKE) --no-print-directory own-checks > build/signoff/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/lifou_sg.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) --record \
	  2>&1 | tee build/signoff/full.log || status=1; \
	wait $$own || status=1; \
	grep -E "^(own check|own checks:)" build/signoff/own_checks.log; \
	$(MAKE) --no-print-directory check-learn-rate || status=1; \
	exit $$status

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own check failed: $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# shift through every chain of the routed netlist
check-scan: $(FLOW_RESULTS)/6_final.odb
	$(PYTHON) scripts/scan_shift.py $(FLOW_RESULTS)/6_final.v --selftest

# four-state simulation of the routed netlist: no control output unknown after reset (Icarus
# cannot elaborate the RTL's arrays of structures)
check-reset: $(FLOW_RESULTS)/6_final.odb
	$(PYTHON) scripts/reset_known.py $(FLOW_RESULTS)/6_final.v --selftest

# next state of every register and every output of the routed netlist proved equal to the RTL,
# registers paired by name and scan_en held at 0
check-rtl: $(FLOW_RESULTS)/6_final.odb
	$(PYTHON) scripts/check_rtl_registers.py $(FLOW_RESULTS)/6_final.v --work build/check_rtl --selftest

# SLVT share of cells and hold-buffer share of cell area
check-cells: $(FLOW_RESULTS)/6_final.odb
	openroad -python -no_splash -exit scripts/check_cells.py -- $< --selftest

# insertion delay and skew of each clock at the slow corner, with the routed parasitics
check-clock: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock \
	  LSG_REPORT_ODB=6_final.odb LSG_REPORT_SDC=6_final.sdc LSG_SELFTEST=1
	grep -q "^clock tree check PASS" $(FLOW_LOGS)/check_clock.log

# learn interval under three rotating flows, from the bench figure of the sign-off run
.PHONY: check-learn-rate
check-learn-rate:
	$(PYTHON) scripts/check_learn_rate.py $(SIGNOFF_OUT)/report.json --selftest

# the same interval over many draws of the bench's run rotating, outside CI (about 30 minutes at
# 4 threads for the default 4,096 draws)
ROTATING_SEEDS ?= 128
ROTATING_DRAWS ?= 32
.PHONY: rotating-draws
rotating-draws:
	$(PYTHON) scripts/rotating_draws.py --seeds $(ROTATING_SEEDS) --draws $(ROTATING_DRAWS) --jobs $(NUM_CORES) \
	  --work build/rotating --selftest | tee build/rotating.txt

# utilization, keep-outs, pins, macros, chains and layers of the routed database
check-layout: $(FLOW_RESULTS)/6_final.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py -- $< flow/config.mk --selftest

# own check of the placed database against the floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py -- $< flow/config.mk --selftest

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)

# protocol models, run outside CI
MODEL_WORK ?= $(CURDIR)/build/model
MODEL_THREADS ?= 4
MODELS = engine pipeline

.PHONY: model
model: $(addprefix $(MODEL_WORK)/,$(MODELS))
	@failed=0; \
	for name in $(MODELS); do \
	  echo "model $$name"; \
	  if ! /usr/bin/time -f "$$name: %e s" $(MODEL_WORK)/$$name > $(MODEL_WORK)/$$name.log 2>&1; then \
	    failed=$$((failed + 1)); echo "model failed: $$name"; \
	  fi; \
	  grep -A2 -E "^State Space Explored|failed:" $(MODEL_WORK)/$$name.log; \
	  tail -n 1 $(MODEL_WORK)/$$name.log; \
	done; \
	test $$failed -eq 0

# rumur's verifier needs -mcx16 for its lock-free seen set on x86-64
$(MODEL_WORK)/%: murphi/%.m
	mkdir -p $(MODEL_WORK)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

# proofs of the side-write indices in the engine and the stored indices in the stash, run outside
# CI. Each broken copy must fail, or the target fails.
FORMAL_WORK ?= $(CURDIR)/build/formal
FORMAL_PROOFS = engine_side_write stash_index

.PHONY: formal
formal:
	rm -rf $(FORMAL_WORK)
	mkdir -p $(FORMAL_WORK)
	cp rtl/lsg_pkg.sv formal/*.sv formal/*.sby $(FORMAL_WORK)/
	$(PYTHON) formal/prepare_copies.py rtl $(FORMAL_WORK)
	@failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  (cd $(FORMAL_WORK) && sby -f $$proof.sby > $$proof.log 2>&1); \
	  for folder in $(FORMAL_WORK)/$${proof}_*/; do \
	    task=$$(basename $$folder); \
	    status=$$(cat $$folder/status 2>/dev/null | cut -d' ' -f1); \
	    case $$task in \
	      *_broken_*) expected=FAIL ;; \
	      *) expected=PASS ;; \
	    esac; \
	    echo "$$task: $${status:-ERROR}, expected $$expected"; \
	    if [ "$$status" != "$$expected" ]; then failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	test $$failed -eq 0

# tests run by CI
.PHONY: test test-model test-bench test-flow
TESTS = test-model test-bench test-flow
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

test:
	@passed=0; failed=0; \
	for step in $(TESTS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "test step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-model:
	$(PYTHON) -m unittest discover -s model

test-bench:
	signoff run signoff/lifou_sg.toml --only $(SIGNOFF_CHECKS) -j $(NUM_CORES) --out build/signoff/ci

test-flow:
	NUM_CORES=$(NUM_CORES) .ci/flow_ci.sh

# B0, the timing ECO on the routed A0 database
include eco/eco.mk
