# B0: timing ECO on A0's routed database, under B0's hold and slew rules

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
FLOW_RESULTS ?= $(CURDIR)/build/flow/results/asap7/lifou_sg/base
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ECO_WORK ?= $(CURDIR)/build/eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/lifou_sg/b0
ECO_LOGS = $(ECO_WORK)/logs/asap7/lifou_sg/b0
ECO_START = $(FLOW_RESULTS)/6_final.odb
ECO_SDC_FUNC = $(CURDIR)/flow/constraints/lifou_sg_b0_func.sdc

# A0's parasitics at the slow and fast corners; a trial passes the sign-off's own extraction
ECO_SPEF_SLOW ?= $(FLOW_RESULTS)/6_final.spef
ECO_SPEF_FAST ?= $(ECO_SPEF_SLOW)

# The detailed router held 36 GB on 12 threads for A0's whole route, and 35 GB on 12 threads for
# the route of r9's touched nets, since its first pass visits the whole block. The ECO runs on
# the flow's thread count.
ECO_CORES ?= $(NUM_CORES)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=b0 \
	NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(DONT_USE)'

# Repair targets and margins: clock pins are held 5 ps inside their 75 ps limit and repaired data
# nets 5% inside theirs, since touched nets are timed on estimates until they are extracted again.
# Setup repair gets what is left of the 6% budget after a reserve for the last hold pass.
ECO_SETUP_ITERATIONS ?= 0
ECO_GROUTE_SETUP_ITERATIONS ?= 600
# slew margin of the repair on the global routes, in percent of the limit
ECO_GROUTE_SLEW_MARGIN ?= 5
# What the detailed router routes: all, every net from the ECO's global route, or touched, only
# the nets that the ECO changed, on A0's database with A0's wires on every other net.
ECO_ROUTE_SCOPE ?= all

# Clock tree resizing aims at B0's insertion limit and the sign-off's port-register window, less
# a margin, and keeps a size only when it gains at least ECO_CLOCK_GAIN ps. One round slows the
# branch of the earliest registers.
ECO_CLOCK_INSERTION ?= 400
ECO_PORT_SKEW ?= 44.5
ECO_CLOCK_MARGIN ?= 5
ECO_CLOCK_GAIN ?= 0.5
ECO_CLOCK_EARLY_ROUNDS ?= 1
ECO_REPAIR = LSG_ECO_START=$(ECO_START) LSG_ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) \
	LSG_ECO_SPEF_FAST=$(ECO_SPEF_FAST) LSG_ECO_SDC=$(ECO_SDC_FUNC) LSG_ECO_CLOCK_SLEW=75 \
	LSG_ECO_SLEW_MARGIN=5 LSG_ECO_CLOCK_ROUNDS=6 LSG_ECO_SLEW_MARGIN_PCT=5 \
	LSG_ECO_BUDGET_PERCENT=6 LSG_ECO_HOLD_RESERVE=600 LSG_ECO_SETUP_MARGIN=10 \
	LSG_ECO_TNS_PERCENT=20 LSG_ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) LSG_ECO_HOLD_MARGIN=3 \
	LSG_ECO_CLOCK_INSERTION=$(ECO_CLOCK_INSERTION) LSG_ECO_PORT_SKEW=$(ECO_PORT_SKEW) \
	LSG_ECO_CLOCK_MARGIN=$(ECO_CLOCK_MARGIN) LSG_ECO_CLOCK_GAIN=$(ECO_CLOCK_GAIN) \
	LSG_ECO_CLOCK_EARLY_ROUNDS=$(ECO_CLOCK_EARLY_ROUNDS)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/changes.tsv

$(ECO_RESULTS)/eco_1_repair.odb: $(ECO_START) eco/repair.tcl eco/gate_nets.tcl eco/fit_in_place.tcl $(ECO_SDC_FUNC) \
		flow/constraints/lifou_sg_flow.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_1_repair $(ECO_REPAIR)

$(ECO_RESULTS)/eco_2_groute.odb: $(ECO_RESULTS)/eco_1_repair.odb eco/global_route.tcl eco/gate_nets.tcl \
		eco/fit_in_place.tcl $(ECO_SDC_FUNC)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/global_route.tcl RUN_LOG_NAME_STEM=eco_2_groute \
	  LSG_ECO_GROUTE_SETUP_ITERATIONS=$(ECO_GROUTE_SETUP_ITERATIONS) \
	  LSG_ECO_GROUTE_SLEW_MARGIN_PCT=$(ECO_GROUTE_SLEW_MARGIN) $(ECO_REPAIR)

# The touched scope puts the ECO's netlist and placement on A0's routed database. Nets that the
# router could not reach with A0's wires in place are listed in eco_route_again.txt and lose their
# wires too.
ECO_AGAIN = $(ECO_RESULTS)/eco_route_again.txt
ECO_TOUCHED = openroad -python -no_splash -exit $(CURDIR)/eco/touched.py -- $(ECO_START) \
	$(ECO_RESULTS)/eco_2_groute.odb $(ECO_RESULTS)/eco_2_touched.odb --selftest \
	$$(test -s $(ECO_AGAIN) && echo --touch $(ECO_AGAIN))
$(ECO_RESULTS)/eco_2_touched.odb: $(ECO_RESULTS)/eco_2_groute.odb $(ECO_START) eco/touched.py
	mkdir -p $(ECO_LOGS)
	$(ECO_TOUCHED) > $(ECO_LOGS)/eco_2_touched.log 2>&1; status=$$?; cat $(ECO_LOGS)/eco_2_touched.log; exit $$status

ECO_ROUTE_DB = $(ECO_RESULTS)/$(if $(filter touched,$(ECO_ROUTE_SCOPE)),eco_2_touched,eco_2_groute).odb

# Detailed routing stops here when less memory is free than its first pass needs.
# With A0's wires kept, the router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, when it rips that net up and finds no access point of its own. Such a net loses its wires
# as well and the route starts again from the ECO's database, up to ECO_ROUTE_TRIES times.
ECO_ROUTE_FREE_GB ?= 36
ECO_ROUTE_TRIES ?= 4
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_ROUTE_DB) eco/route.tcl
	@free=$$(free -g | awk '/^Mem:/ { print $$7 }'); \
	if [ $$free -lt $(ECO_ROUTE_FREE_GB) ]; then \
	  echo "eco: $$free GB free, the detailed route needs $(ECO_ROUTE_FREE_GB)"; exit 1; fi
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=eco_3_route \
	    LSG_ECO_ROUTE_DB=$(ECO_ROUTE_DB) && exit 0; \
	  cp $(ECO_LOGS)/eco_3_route.log $(ECO_LOGS)/eco_3_route_try$$try.log; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/eco_3_route.log); \
	  if [ -z "$$pins" ] || [ "$(ECO_ROUTE_SCOPE)" != touched ]; then exit 1; fi; \
	  echo "eco: route $$try stopped with DRT-1231 on $$pins"; \
	  echo "$$pins" >> $(ECO_AGAIN); \
	  $(ECO_TOUCHED) > $(ECO_LOGS)/eco_2_touched_try$$try.log 2>&1 || exit 1; \
	done; exit 1

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# instances added, removed, resized or moved, one row for each change
$(ECO_RESULTS)/changes.tsv: $(ECO_RESULTS)/6_final.odb eco/changes.py
	openroad -python -no_splash -exit eco/changes.py -- $(ECO_START) $< $@

# The frozen check excepts exactly the clock tree buffers that the change list names as resized in
# place. frozen-except-b0 writes them into B0's configuration, and B0's sign-off stops before it
# starts while the committed list differs from the change list.
ECO_CONFIG = signoff/lifou_sg_b0.toml
.PHONY: frozen-except-b0 check-b0-frozen-except
frozen-except-b0: $(ECO_RESULTS)/changes.tsv
	$(PYTHON) scripts/frozen_except.py $< $(ECO_CONFIG) --write

check-b0-frozen-except: $(ECO_RESULTS)/changes.tsv
	@git diff --quiet HEAD -- $(ECO_CONFIG) || { echo "frozen except: $(ECO_CONFIG) is not committed"; exit 1; }
	$(PYTHON) scripts/frozen_except.py $< $(ECO_CONFIG) --check --selftest

# B0's hand-off views, as A0's, with B0's constraints
ECO_VIEWS = build/views/b0
ECO_SDC_SHIFT = $(CURDIR)/flow/constraints/lifou_sg_b0_shift.sdc
.PHONY: views-b0
views-b0: $(ECO_VIEWS)/lifou_sg.gds

$(ECO_VIEWS)/lifou_sg.gds: $(ECO_RESULTS)/6_final.gds flow/views.tcl $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) \
		flow/constraints/lifou_sg_func.sdc flow/constraints/lifou_sg_shift.sdc
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	for corner in slow fast; do \
	  $(ECO_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    LSG_VIEW_CORNER=$$corner LSG_VIEWS=$(CURDIR)/$(ECO_VIEWS) LSG_VIEW_SDC=$(ECO_SDC_FUNC) || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/lifou_sg.v
	for corner in SS TT FF; do cp $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS)/lifou_sg_$$corner.spef; done
	cp flow/constraints/lifou_sg_func.sdc flow/constraints/lifou_sg_shift.sdc $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) \
	  $(ECO_VIEWS)/
	cp $(ECO_RESULTS)/6_final.gds $@

# Sign-off of B0 after A0's: the signoff command on B0's configuration, then the own checks on
# B0's database. Every check runs even when another one fails.
ECO_SIGNOFF_OUT ?= build/signoff/b0
ECO_OWN_CHECKS = check-b0-budget check-b0-clock-slew check-b0-scan check-b0-reset check-b0-cells \
	check-b0-clock check-b0-layout check-b0-rtl
.PHONY: signoff-b0 own-checks-b0 $(ECO_OWN_CHECKS)
signoff-b0: eco check-b0-frozen-except
	@mkdir -p build/signoff; status=0; \
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --out $(ECO_SIGNOFF_OUT) --record \
	  2>&1 | tee build/signoff/b0.log || status=1; \
	$(MAKE) --no-print-directory own-checks-b0 > build/signoff/own_checks_b0.log 2>&1 || status=1; \
	grep -E "^(own check|own checks:)" build/signoff/own_checks_b0.log; \
	exit $$status

own-checks-b0:
	@passed=0; failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own check failed: $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ECO budget: the frozen figures of B0's sign-off run where it has one, else the change list
check-b0-budget: $(ECO_RESULTS)/changes.tsv
	$(PYTHON) scripts/check_eco_budget.py $< --selftest \
	  $(if $(wildcard $(ECO_SIGNOFF_OUT)/report.json),--report $(ECO_SIGNOFF_OUT)/report.json)

# slew at clock pins against 75 ps, one corner a session
check-b0-clock-slew: $(ECO_RESULTS)/6_final.odb
	for corner in slow typical fast; do \
	  $(ECO_ORFS) run CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_clock_slew.tcl RUN_LOG_NAME_STEM=check_clock_slew_$$corner \
	    LSG_CHECK_ODB=$< LSG_CHECK_SPEF=$(ECO_RESULTS)/6_final.spef LSG_CHECK_SDC=$(ECO_SDC_FUNC) \
	    LSG_CLOCK_SLEW_LIMIT=75 LSG_SELFTEST=1 || exit 1; \
	  grep -q "^clock slew check PASS" $(ECO_LOGS)/check_clock_slew_$$corner.log || exit 1; \
	done

check-b0-scan: $(ECO_RESULTS)/6_final.odb
	$(PYTHON) scripts/scan_shift.py $(ECO_RESULTS)/6_final.v --selftest

check-b0-reset: $(ECO_RESULTS)/6_final.odb
	$(PYTHON) scripts/reset_known.py $(ECO_RESULTS)/6_final.v --selftest

check-b0-rtl: $(ECO_RESULTS)/6_final.odb
	$(PYTHON) scripts/check_rtl_registers.py $(ECO_RESULTS)/6_final.v --work $(ECO_WORK)/check_rtl --selftest

check-b0-cells: $(ECO_RESULTS)/6_final.odb
	openroad -python -no_splash -exit scripts/check_cells.py -- $< --selftest

check-b0-clock: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock \
	  LSG_REPORT_ODB=6_final.odb LSG_REPORT_SDC=6_final.sdc LSG_SELFTEST=1
	grep -q "^clock tree check PASS" $(ECO_LOGS)/check_clock.log

check-b0-layout: $(ECO_RESULTS)/6_final.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py -- $< flow/config.mk --selftest

.PHONY: clean-eco
clean-eco:
	rm -rf $(ECO_WORK)
