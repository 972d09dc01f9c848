THREADS ?= 8
FLOW_DIR ?= build/flow
SENSOR_VIEWS ?= views
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD = openroad -no_init -threads $(THREADS) -exit
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) SENSOR_VIEWS=$(SENSOR_VIEWS) THREADS=$(THREADS) TMPDIR=/tmp
LOGS = $(FLOW_DIR)/logs
PYTHON_EXE ?= /opt/eda/bin/python3

export FLOW_HOME PDK_ROOT

.PHONY: synth floorplan pdn global-place place cts route eco final gds views ci-flow check-floorplan picture early ci ci-function test signoff
.PHONY: FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/4_scan.odb
pdn: $(FLOW_DIR)/5_pdn.odb
global-place: $(FLOW_DIR)/6_1_global_place.odb
place: $(FLOW_DIR)/6_place.odb
cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/10_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# STAGE STAMPS
# A stage runs again only when the content of its inputs changes. Each stamp holds a hash of the stage's
# scripts, constraints, views and preceding checkpoint, and is rewritten only when that hash changes.
COMMON = flow/common.tcl Makefile
SENSOR = $(SENSOR_VIEWS)/tpp_sensor.lef $(wildcard $(SENSOR_VIEWS)/tpp_sensor_*.lib)
SYNTH_INPUTS = $(COMMON) flow/synth.tcl $(DESIGN_FILES) $(SENSOR)
FLOORPLAN_INPUTS = $(COMMON) flow/floorplan.tcl flow/macros.tcl flow/scan.tcl constraints/func.sdc $(SENSOR) $(FLOW_DIR)/1_synth.v
PDN_INPUTS = $(COMMON) flow/pdn.tcl $(FLOW_DIR)/4_scan.odb
GLOBAL_PLACE_INPUTS = $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl constraints/func.sdc $(FLOW_DIR)/5_pdn.odb
PLACE_INPUTS = $(COMMON) flow/place.tcl constraints/func.sdc $(FLOW_DIR)/6_1_global_place.odb
CTS_INPUTS = $(COMMON) flow/cts.tcl flow/hold.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_DIR)/6_place.odb
ROUTE_INPUTS = $(COMMON) flow/route.tcl constraints/func.sdc $(FLOW_DIR)/7_cts.odb
ECO_INPUTS = $(COMMON) flow/eco.tcl flow/extract.tcl constraints/func.sdc $(FLOW_DIR)/9_route.odb
FINAL_INPUTS = $(COMMON) flow/final.tcl $(FLOW_DIR)/10_eco.odb
GDS_INPUTS = $(COMMON) flow/gds.py $(SENSOR) $(FLOW_DIR)/final.def

define stamp
	@mkdir -p $(@D)
	@{ echo "$(THREADS) $(SENSOR_VIEWS)"; sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.stamp: $(SYNTH_INPUTS) FORCE
	$(stamp)
$(FLOW_DIR)/floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(stamp)
$(FLOW_DIR)/pdn.stamp: $(PDN_INPUTS) FORCE
	$(stamp)
$(FLOW_DIR)/global_place.stamp: $(GLOBAL_PLACE_INPUTS) FORCE
	$(stamp)
$(FLOW_DIR)/place.stamp: $(PLACE_INPUTS) FORCE
	$(stamp)
$(FLOW_DIR)/cts.stamp: $(CTS_INPUTS) FORCE
	$(stamp)
$(FLOW_DIR)/route.stamp: $(ROUTE_INPUTS) FORCE
	$(stamp)
$(FLOW_DIR)/eco.stamp: $(ECO_INPUTS) FORCE
	$(stamp)
$(FLOW_DIR)/final.stamp: $(FINAL_INPUTS) FORCE
	$(stamp)
$(FLOW_DIR)/gds.stamp: $(GDS_INPUTS) FORCE
	$(stamp)

# TIMING REPORTS
# One session for each corner, so that no generated clock mixes two corners' latencies.
SLOW = slow_1p08V_125C
FAST = fast_1p32V_m40C
# Shift mode is reported once the tree is built, since its scan-input hold needs the clock's insertion.
define timing
	@for mode in func $(if $(filter 1,$(3)),shift); do for corner in $(SLOW) $(FAST); do \
	  $(FLOW_ENV) CHECKED_DB=$(1) STAGE=$(2) MODE=$$mode CORNER=$$corner PROPAGATED=$(3) $(OPENROAD) flow/report_timing.tcl \
	    > $(LOGS)/report_$(2)_$${mode}_$$corner.log 2>&1 || { tail -20 $(LOGS)/report_$(2)_$${mode}_$$corner.log; exit 1; }; \
	  cat $(FLOW_DIR)/reports/$(2)_$${mode}_$$corner.txt; \
	done; done
endef

# STAGES
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) DESIGN_FILES="$(DESIGN_FILES)" yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(FLOW_DIR)/reports/synth_stat.txt

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/floorplan.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@grep '^FLOORPLAN' $(LOGS)/2_floorplan.log
	$(FLOW_ENV) $(OPENROAD) flow/macros.tcl > $(LOGS)/3_macros.log 2>&1 || { tail -20 $(LOGS)/3_macros.log; exit 1; }
	$(FLOW_ENV) $(OPENROAD) flow/scan.tcl > $(LOGS)/4_scan.log 2>&1 || { tail -20 $(LOGS)/4_scan.log; exit 1; }

$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/pdn.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl > $(LOGS)/5_pdn.log 2>&1 || { tail -20 $(LOGS)/5_pdn.log; exit 1; }
	@grep '^PDN' $(LOGS)/5_pdn.log

$(FLOW_DIR)/6_1_global_place.odb: $(FLOW_DIR)/global_place.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/global_place.tcl > $(LOGS)/6_1_global_place.log 2>&1 || { tail -20 $(LOGS)/6_1_global_place.log; exit 1; }
	@cat $(FLOW_DIR)/reports/scan_chains.txt

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/place.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl > $(LOGS)/6_place.log 2>&1 || { tail -20 $(LOGS)/6_place.log; exit 1; }
	$(call timing,$@,place,0)

# Setup is repaired in the slow corner's session, hold first in the fast corner's and then in the slow one's, in
# func mode and then in shift mode for the scan inputs.
define hold_session
	$(FLOW_ENV) MODE=$(1) CORNER=$(2) INPUT_DB=$(FLOW_DIR)/$(3) OUTPUT_DB=$(FLOW_DIR)/$(4) \
	  $(OPENROAD) flow/hold.tcl > $(LOGS)/$(5).log 2>&1 || { tail -20 $(LOGS)/$(5).log; exit 1; }
	@grep -h '^HOLD' $(LOGS)/$(5).log
endef

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/cts.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/cts.tcl > $(LOGS)/7_1_cts.log 2>&1 || { tail -20 $(LOGS)/7_1_cts.log; exit 1; }
	@grep '^CTS' $(LOGS)/7_1_cts.log
	$(call hold_session,func,$(FAST),7_1_cts_setup.odb,7_2_cts_hold_fast.odb,7_2_hold_fast)
	$(call hold_session,func,$(SLOW),7_2_cts_hold_fast.odb,7_3_cts_hold_slow.odb,7_3_hold_slow)
	$(call hold_session,shift,$(FAST),7_3_cts_hold_slow.odb,7_4_cts_shift_fast.odb,7_4_shift_fast)
	$(call hold_session,shift,$(SLOW),7_4_cts_shift_fast.odb,7_cts.odb,7_5_shift_slow)
	$(call timing,$@,cts,1)

# Detailed routing takes most of an hour on 8 threads, and starts only once global routing has no overflow.
$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/route.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/route.tcl > $(LOGS)/8_route.log 2>&1 || { tail -20 $(LOGS)/8_route.log; exit 1; }
	@grep '^ROUTE' $(LOGS)/8_route.log
	$(call timing,$@,route,1)

# A round extracts the routed database in a session of its own, since extraction rewrites the wires that the ECO's
# router reads back. Setup and hold are repaired at the slow corner, then hold at the fast one. A second reroute of
# a database that an ECO has routed left 137 clock nets open (DRT-0206, r06), so the slow corner is not repaired again.
define eco_round
	$(FLOW_ENV) CORNER=$(1) INPUT_DB=$(FLOW_DIR)/$(2) SPEF=$(FLOW_DIR)/$(4).spef \
	  $(OPENROAD) flow/extract.tcl > $(LOGS)/$(4)_extract.log 2>&1 || { tail -20 $(LOGS)/$(4)_extract.log; exit 1; }
	$(FLOW_ENV) CORNER=$(1) INPUT_DB=$(FLOW_DIR)/$(2) OUTPUT_DB=$(FLOW_DIR)/$(3) SPEF=$(FLOW_DIR)/$(4).spef \
	  $(OPENROAD) flow/eco.tcl > $(LOGS)/$(4).log 2>&1 || { tail -20 $(LOGS)/$(4).log; exit 1; }
	@grep -h '^ECO' $(LOGS)/$(4).log
endef

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/eco.stamp
	@mkdir -p $(LOGS)
	$(call eco_round,$(SLOW),9_route.odb,10_1_eco_slow.odb,10_1_eco_slow)
	$(call eco_round,$(FAST),10_1_eco_slow.odb,10_eco.odb,10_2_eco_fast)
	$(call timing,$@,eco,1)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/final.tcl > $(LOGS)/11_final.log 2>&1 || { tail -20 $(LOGS)/11_final.log; exit 1; }
	@grep '^FINAL' $(LOGS)/11_final.log

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb

# The kit's seal ring and metal fill need its KLayout technology. Its Activ and GatPoly fill reads every device
# flat and runs past half an hour on this die, so gds.py fills those layers itself.
KLAYOUT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(PYTHON_EXE) flow/gds.py merge $(FLOW_DIR)/final.def $(FLOW_DIR)/12_1_merged.gds > $(LOGS)/12_gds.log 2>&1 || { tail -20 $(LOGS)/12_gds.log; exit 1; }
	side=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit}' $(FLOW_DIR)/final.def); \
	$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
	  -rd input=$(FLOW_DIR)/12_1_merged.gds -rd output=$(FLOW_DIR)/12_2_sealed.gds >> $(LOGS)/12_gds.log 2>&1 || { tail -20 $(LOGS)/12_gds.log; exit 1; }
	$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_SCRIPTS)/filler.py -rd output_file=$(FLOW_DIR)/12_3_filled.gds -rd no_activ \
	  $(FLOW_DIR)/12_2_sealed.gds >> $(LOGS)/12_gds.log 2>&1 || { tail -20 $(LOGS)/12_gds.log; exit 1; }
	$(FLOW_ENV) $(PYTHON_EXE) flow/gds.py finish $(FLOW_DIR)/12_3_filled.gds $@ >> $(LOGS)/12_gds.log 2>&1 || { tail -20 $(LOGS)/12_gds.log; exit 1; }
	@grep '^GDS' $(LOGS)/12_gds.log

# CHECKS
CHECKED_DB ?= $(FLOW_DIR)/6_1_global_place.odb
check-floorplan:
	@mkdir -p $(LOGS)
	$(FLOW_ENV) CHECKED_DB=$(CHECKED_DB) $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || { tail -30 $(LOGS)/check_floorplan.log; exit 1; }
	@grep '^CHECK' $(LOGS)/check_floorplan.log

ci-flow: global-place
	$(MAKE) check-floorplan CHECKED_DB=$(FLOW_DIR)/6_1_global_place.odb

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
SIGNOFF_OUT ?= build/signoff/full
signoff: gds
	@status=0; \
	signoff run signoff/gambrel_tpp.toml -j $(THREADS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The timing models are written in a session for each corner, from the layout's own parasitics.
VIEWS_DIR ?= build/views
CORNERS = $(SLOW) typ_1p20V_25C $(FAST)
views: gds
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	@for corner in $(CORNERS); do \
	  $(FLOW_ENV) CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/gambrel_tpp.gds
	cp constraints/func.sdc constraints/shift.sdc constraints/bist.sdc $(VIEWS_DIR)/
	@ls $(VIEWS_DIR)

picture: runs/layout.png
runs/layout.png: $(FLOW_DIR)/final.def flow/picture.py
	$(FLOW_ENV) $(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/final.def $(SENSOR_VIEWS)/tpp_sensor.lef $@

# OWN CHECKS
# Targets that signoff does not measure, judged on the final layout and on the parasitics and IR results in
# the out folder of make signoff. Each check prints a short table and PASS or FAIL on its last line.
OWN_DB ?= $(FLOW_DIR)/final.odb
OWN_SIGNOFF ?= build/signoff/full
OWN_CHECK_TARGETS = own-scan-shift own-reset-x own-clock-figures own-ir-em own-clock-trunk own-mbist
.PHONY: own-checks own-checks-selftest $(OWN_CHECK_TARGETS)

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
	$(call expect_failure,clock_trunk,python3 checks/clock_trunk.py --db $(SELFTEST_DB) \
	    --lef tests/cases/clock_trunk/low_dc_limit.lef,of its DC limit)
	$(call expect_failure,mbist,python3 checks/mbist.py --db $(SELFTEST_DB) \
	    --fault-file tests/cases/mbist/fault_outside_array.txt,stuck run)
