# Gambrel-TPP build, test and sign-off. The flow's stages live in flow/flow.mk, whose content (with
# flow/common.tcl) every stage's stamp hashes; the targets below check and report on what the flow built.
include flow/flow.mk

# CHECKS
CHECKED_DB ?= $(FLOW_DIR)/6_1_global_place.odb
check-floorplan:
	@mkdir -p $(LOGS)
	$(FLOW_ENV) CHECKED_DB=$(CHECKED_DB) $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || { tail -30 $(LOGS)/check_floorplan.log; exit 1; }
	@grep '^CHECK' $(LOGS)/check_floorplan.log

ci-flow: global-place
	$(MAKE) check-floorplan CHECKED_DB=$(FLOW_DIR)/6_1_global_place.odb
	$(MAKE) check-floorplan-selftest

# The floorplan check runs once on a bad input from tests/cases and must fail for that input's reason.
check-floorplan-selftest:
	@mkdir -p $(LOGS)
	@if $(FLOW_ENV) CHECKED_DB=$(FLOW_DIR)/6_1_global_place.odb PERTURB=tests/cases/check_floorplan/macro_gap.tcl \
	    $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_selftest.log 2>&1; then \
	    echo "SELFTEST check_floorplan: passed on a bad input"; exit 1; fi
	@grep -q '^CHECK FAIL spacing:' $(LOGS)/check_floorplan_selftest.log || \
	    { echo "SELFTEST check_floorplan: failed for another reason"; tail -5 $(LOGS)/check_floorplan_selftest.log; exit 1; }
	@echo "SELFTEST check_floorplan as expected: $$(grep -m1 '^CHECK FAIL spacing:' $(LOGS)/check_floorplan_selftest.log)"

early: place
	signoff run signoff/gambrel_tpp.toml --early $(FLOW_DIR)/6_place.odb --out build/signoff/early

# CONTINUOUS INTEGRATION
ci-function:
	signoff run signoff/gambrel_tpp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

ci: ci-function ci-flow early

test: ci

# SIGN-OFF
# Rebuilds every stage from the checkout, then runs every check of every mode and the project's own checks on
# its results. Both run to the end, and either failing fails the target.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, and --release applies the release bars.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLAGS ?=
signoff: gds
	@status=0; \
	signoff run signoff/gambrel_tpp.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The timing models are written in a session for each corner, from the layout's own parasitics. The BIST
# constraints source the functional ones by their path in the checkout, so their view carries both.
VIEWS_DIR ?= build/views
CORNERS = $(SLOW) typ_1p20V_25C $(FAST)
VIEW_FILES = gambrel_tpp.gds gambrel_tpp.lef gambrel_tpp.v $(foreach corner,$(CORNERS),gambrel_tpp_$(corner).lib \
	gambrel_tpp_$(corner).spef) func.sdc shift.sdc bist.sdc
views: gds
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	@for corner in $(CORNERS); do \
	  $(FLOW_ENV) CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/gambrel_tpp.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	{ cat constraints/func.sdc; grep -v '^source constraints/func.sdc' constraints/bist.sdc; } > $(VIEWS_DIR)/bist.sdc
	@for view in $(VIEW_FILES); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "views: $(VIEWS_DIR)/$$view not written"; exit 1; }; \
	  echo "$(VIEWS_DIR)/$$view"; \
	done

picture: runs/layout.png
runs/layout.png: $(FLOW_DIR)/final.def flow/picture.py
	$(FLOW_ENV) $(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/final.def $(SENSOR_VIEWS)/tpp_sensor.lef $@

# TRUNK STEP TEST
# The trunk step's widening (flow/trunk.tcl) on a routed build, with the staircase of short Metal2 jogs of
# tests/cases/trunk added to one gated clock: every narrow piece must be widened, none kept. Needs 9_route.odb.
# TRUNK_TEST_SCRIPT names another version of the step, to see the test fail on one that keeps the staircase.
TRUNK_TEST_OUT ?= build/own/trunk_notch
TRUNK_TEST_SCRIPT ?= flow/trunk.tcl
# trunk_step_test NAME,OUT,CASE,LINES: the step on the routed build with CASE sourced first; its LINES of the log
# shown, and a FAIL if it stops or keeps a piece.
define trunk_step_test
	@test -s $(FLOW_DIR)/9_route.odb || { echo "TEST $(1): $(FLOW_DIR)/9_route.odb not built: FAIL"; exit 1; }
	@mkdir -p $(2)
	$(FLOW_ENV) INPUT_DB=$(FLOW_DIR)/9_route.odb PERTURB=$(3) TEST_OUT=$(2) \
	    TRUNK_SCRIPT=$(TRUNK_TEST_SCRIPT) $(OPENROAD) flow/test_trunk_notch.tcl > $(2)/test.log 2>&1 \
	    || { tail -20 $(2)/test.log; echo "TEST $(1): the step stopped: FAIL"; exit 1; }
	@grep '$(4)' $(2)/test.log
	@test "$$(grep -c . $(2)/trunk_kept.txt)" = 1 || { cat $(2)/trunk_kept.txt; echo "TEST $(1): pieces kept narrow: FAIL"; exit 1; }
endef
test-trunk-notch:
	$(call trunk_step_test,trunk_notch,$(TRUNK_TEST_OUT),tests/cases/trunk/staircase.tcl,^STAIRCASE\|^TRUNK\|^FILL)
	@echo "TEST trunk_notch: no piece kept, $$(grep -c '^FILL' $(TRUNK_TEST_OUT)/test.log) fills: PASS"

# The same step with the trunk input access of an sg13g2_inv_4 drawn 0.195 um from a Via1 of the cell's own
# output, as run s21 had them (tests/cases/trunk/near_landing.tcl): the access must be widened and the output net
# routed again, nothing kept. Needs 9_route.odb.
LANDING_TEST_OUT ?= build/own/trunk_landing
test-trunk-landing:
	$(call trunk_step_test,trunk_landing,$(LANDING_TEST_OUT),tests/cases/trunk/near_landing.tcl,^NEAR_LANDING\|^TRUNK)
	@grep -q "^TRUNK .* Via1 landings of other nets .* routed again: .*$$(grep '^NEAR_LANDING' $(LANDING_TEST_OUT)/test.log | sed 's/.*Via1 of \([^ ]*\) at.*/\1/')" \
	    $(LANDING_TEST_OUT)/test.log || { echo "TEST trunk_landing: the output net is not routed again: FAIL"; exit 1; }
	@echo "TEST trunk_landing: no piece kept, the output net routed again: PASS"

# The route stage's placement of the trunk cells alone on the clock-tree stage's database (flow/test_trunk_cells.tcl):
# no two trunk cells in adjacent rows with pins of different trunk nets within the access margin in x, and no
# trunk pin within it of a supply via's Metal2. TRUNK_WIRE_TEST_SCRIPT names another version of the placement.
CELLS_TEST_OUT ?= build/own/trunk_cells
TRUNK_WIRE_TEST_SCRIPT ?= flow/trunk_wire.tcl
test-trunk-cells:
	@test -s $(FLOW_DIR)/7_cts.odb || { echo "TEST trunk_cells: $(FLOW_DIR)/7_cts.odb not built: FAIL"; exit 1; }
	@mkdir -p $(CELLS_TEST_OUT)
	$(FLOW_ENV) INPUT_DB=$(FLOW_DIR)/7_cts.odb TRUNK_WIRE=$(TRUNK_WIRE_TEST_SCRIPT) TEST_OUT=$(CELLS_TEST_OUT) \
	    $(OPENROAD) flow/test_trunk_cells.tcl > $(CELLS_TEST_OUT)/test.log 2>&1 \
	    || { tail -20 $(CELLS_TEST_OUT)/test.log; echo "TEST trunk_cells: the placement stopped: FAIL"; exit 1; }
	@grep '^ROUTE trunk cells\|^TRUNK_CELLS' $(CELLS_TEST_OUT)/test.log
	@grep -q '^TRUNK_CELLS .*: 0 pairs .*, 0 cells with' $(CELLS_TEST_OUT)/test.log || \
	    { cat $(CELLS_TEST_OUT)/trunk_cell_pairs.txt; echo "TEST trunk_cells: trunk pins left within the margin: FAIL"; exit 1; }
	@echo "TEST trunk_cells: no trunk pin left within the margin: PASS"

# OWN CHECKS
# Targets that signoff does not measure, judged on the final layout and on the parasitics and IR results in
# the out folder of make signoff. Each check prints a short table and PASS or FAIL on its last line.
OWN_DB ?= $(FLOW_DIR)/final.odb
OWN_SIGNOFF ?= build/signoff/full
OWN_CHECK_TARGETS = own-scan-shift own-reset-x own-clock-figures own-ir-em own-clock-trunk own-mbist
.PHONY: own-checks own-checks-selftest check-floorplan-selftest test-trunk-notch test-trunk-landing test-trunk-cells $(OWN_CHECK_TARGETS)

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECK_TARGETS)

own-scan-shift:
	python3 checks/scan_shift.py --db $(OWN_DB) --chains $(FLOW_DIR)/reports/scan_chains.txt
own-reset-x:
	python3 checks/reset_x.py
own-clock-figures:
	python3 checks/clock_figures.py --db $(OWN_DB) --signoff $(OWN_SIGNOFF) --floorplan $(FLOW_DIR)/2_floorplan.odb \
	    --floorplan-report $(FLOW_DIR)/reports/floorplan.txt
own-ir-em:
	python3 checks/ir_em.py --db $(OWN_DB) --signoff $(OWN_SIGNOFF)
own-clock-trunk:
	python3 checks/clock_trunk.py --db $(OWN_DB) --signoff $(OWN_SIGNOFF)
own-mbist:
	python3 checks/mbist.py --db $(OWN_DB)

# Each check runs once on a bad input from tests/cases and must fail for that input's reason. Before the
# routed database exists they run on the latest one that the flow has written.
SELFTEST_DB ?= $(firstword $(wildcard $(FLOW_DIR)/final.odb $(FLOW_DIR)/7_cts.odb) $(FLOW_DIR)/6_place.odb)
SELFTEST_OUT = build/own/selftest
define expect_failure
	@mkdir -p $(SELFTEST_OUT)
	@if OWN_OUT=$(SELFTEST_OUT)/$(1) $(2) > $(SELFTEST_OUT)/$(1).log 2>&1; then \
	    echo "SELFTEST $(1): passed on a bad input"; exit 1; fi
	@tail -1 $(SELFTEST_OUT)/$(1).log | grep -q "^FAIL .*$(3)" || \
	    { echo "SELFTEST $(1): failed for another reason"; tail -1 $(SELFTEST_OUT)/$(1).log; exit 1; }
	@echo "SELFTEST $(1) as expected: $$(tail -1 $(SELFTEST_OUT)/$(1).log)"
endef

own-checks-selftest:
	$(call expect_failure,scan_shift,python3 checks/scan_shift.py --db $(SELFTEST_DB) \
	    --chains tests/cases/scan_shift/scan_chains.txt,chain 0 gave)
	$(call expect_failure,reset_x,python3 checks/reset_x.py --replace tests/cases/reset_x/tpp_reset_sync.sv,X or Z)
	$(call expect_failure,clock_figures,python3 checks/clock_figures.py --db $(SELFTEST_DB) \
	    --sdc tests/cases/clock_figures/tight_clock_slew.sdc,clock pins over)
	$(call expect_failure,ir_em,python3 checks/ir_em.py --db $(SELFTEST_DB) --ir tests/cases/ir_em,lacks the columns)
	$(call expect_failure,ir_em_power,python3 checks/ir_em.py --db $(SELFTEST_DB) \
	    --signoff tests/cases/ir_em_power,not the workload)
# A Via1 array of 14 cuts at 0.15 mA, which is 74% of 0.4 mA/um2 over its cut area and would be 2.7% of 0.4 mA a
# cut. The case is copied so that its IR results are newer than the database.
	@rm -rf $(SELFTEST_OUT)/ir_em_cuts_case && mkdir -p $(SELFTEST_OUT) && cp -r tests/cases/ir_em_cuts $(SELFTEST_OUT)/ir_em_cuts_case
	$(call expect_failure,ir_em_cuts,python3 checks/ir_em.py --db $(SELFTEST_DB) \
	    --signoff $(SELFTEST_OUT)/ir_em_cuts_case,worst Via1 VSS at)
	$(call expect_failure,clock_trunk,python3 checks/clock_trunk.py --db $(SELFTEST_DB) \
	    --lef tests/cases/clock_trunk/low_dc_limit.lef,of their DC limit)
	$(call expect_failure,mbist,python3 checks/mbist.py --db $(SELFTEST_DB) --macros rctx \
	    --fault-file tests/cases/mbist/fault_outside_array.txt,rctx stuck run)
