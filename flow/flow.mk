THREADS ?= 8
FLOW_DIR ?= build/flow
SENSOR_VIEWS ?= views
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD = openroad -no_init -threads $(THREADS) -exit
# ROUTE_SEED (unset for a release) shuffles global routing's net order, for a second layout of one commit (flow/route.tcl).
ROUTE_SEED ?=
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) SENSOR_VIEWS=$(SENSOR_VIEWS) THREADS=$(THREADS) ROUTE_SEED=$(ROUTE_SEED) TMPDIR=/tmp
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
COMMON = flow/common.tcl flow/flow.mk
SENSOR = $(SENSOR_VIEWS)/tpp_sensor.lef $(wildcard $(SENSOR_VIEWS)/tpp_sensor_*.lib)
SYNTH_INPUTS = $(COMMON) flow/synth.tcl $(DESIGN_FILES) $(SENSOR)
FLOORPLAN_INPUTS = $(COMMON) flow/floorplan.tcl flow/macros.tcl flow/scan.tcl constraints/func.sdc $(SENSOR) $(FLOW_DIR)/1_synth.v
PDN_INPUTS = $(COMMON) flow/pdn.tcl flow/pdn_sram_vias.tcl $(FLOW_DIR)/4_scan.odb
GLOBAL_PLACE_INPUTS = $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl constraints/func.sdc $(FLOW_DIR)/5_pdn.odb
PLACE_INPUTS = $(COMMON) flow/place.tcl constraints/func.sdc $(FLOW_DIR)/6_1_global_place.odb
CTS_INPUTS = $(COMMON) flow/cts.tcl flow/hold.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_DIR)/6_place.odb
ROUTE_INPUTS = $(COMMON) flow/route.tcl flow/trunk_wire.tcl constraints/func.sdc $(FLOW_DIR)/7_cts.odb
# The clock trunk is widened and its neighbours routed clear of it at the start of the ECO, and held fixed in its
# rounds (flow/trunk*.tcl).
TRUNK = $(sort $(wildcard flow/trunk*.tcl))
ECO_INPUTS = $(COMMON) flow/eco.sh flow/eco.tcl flow/extract.tcl $(TRUNK) constraints/func.sdc constraints/shift.sdc $(FLOW_DIR)/9_route.odb
FINAL_INPUTS = $(COMMON) flow/final.tcl $(FLOW_DIR)/10_eco.odb $(TRUNK)
GDS_INPUTS = $(COMMON) flow/gds.sh $(wildcard flow/gds*.py flow/fill*.py) $(SENSOR) $(FLOW_DIR)/final.def

# The route seed counts from the route stage on.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(THREADS) $(SENSOR_VIEWS)$(if $(filter route eco final gds,$(basename $(@F))), $(ROUTE_SEED))"; sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; } | sha256sum > $@.new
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

# STAGE DIGESTS
# Each checkpoint's digest (flow/digest.tcl: the MD5 of the DEF written from it on one thread) goes into its stage's
# log and into reports/digest_STAGE.txt, so that two builds can be compared stage by stage; `make digests` lists
# them in the order of the stages. The synthesized netlist's digest is the MD5 of the file itself.
define digest
	@mkdir -p $(FLOW_DIR)/reports
	@$(FLOW_ENV) CHECKED_DB=$(FLOW_DIR)/$(1).odb STAGE=$(1) openroad -no_init -threads 1 -exit flow/digest.tcl \
	    > $(LOGS)/digest_$(1).log 2>&1 || { tail -5 $(LOGS)/digest_$(1).log; exit 1; }
	@grep '^DIGEST' $(LOGS)/digest_$(1).log | tee -a $(LOGS)/$(2).log > $(FLOW_DIR)/reports/digest_$(1).txt
	@cat $(FLOW_DIR)/reports/digest_$(1).txt
endef
# The ECO's trunk step and rounds are named by flow/eco.sh, which writes their digests the same way.
.PHONY: digests
digests:
	@for stage in 1_synth 2_floorplan 3_macros 4_scan 5_pdn 6_1_global_place 6_place 7_1_cts_setup 7_2_cts_hold_fast \
	    7_3_cts_hold_slow 7_4_cts_shift_fast 7_cts 9_route 10_0_trunk; do \
	  cat $(FLOW_DIR)/reports/digest_$$stage.txt 2>/dev/null || echo "DIGEST $$stage not built"; done
	@ls $(FLOW_DIR)/reports/ 2>/dev/null | sed -n 's/^digest_\(10_[1-9][0-9]*_.*\)\.txt$$/\1/p' | sort -t_ -k2,2n | \
	  while read stage; do cat $(FLOW_DIR)/reports/digest_$$stage.txt; done
	@for stage in 10_eco final; do \
	  cat $(FLOW_DIR)/reports/digest_$$stage.txt 2>/dev/null || echo "DIGEST $$stage not built"; done

# STAGES
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) DESIGN_FILES="$(DESIGN_FILES)" yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(FLOW_DIR)/reports/synth_stat.txt
	@echo "DIGEST 1_synth $$(md5sum < $@ | cut -c1-32)" | tee -a $(LOGS)/1_synth.log > $(FLOW_DIR)/reports/digest_1_synth.txt
	@cat $(FLOW_DIR)/reports/digest_1_synth.txt

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/floorplan.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@grep '^FLOORPLAN' $(LOGS)/2_floorplan.log
	$(call digest,2_floorplan,2_floorplan)
	$(FLOW_ENV) $(OPENROAD) flow/macros.tcl > $(LOGS)/3_macros.log 2>&1 || { tail -20 $(LOGS)/3_macros.log; exit 1; }
	$(call digest,3_macros,3_macros)
	$(FLOW_ENV) $(OPENROAD) flow/scan.tcl > $(LOGS)/4_scan.log 2>&1 || { tail -20 $(LOGS)/4_scan.log; exit 1; }
	$(call digest,4_scan,4_scan)

$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/pdn.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl > $(LOGS)/5_pdn.log 2>&1 || { tail -20 $(LOGS)/5_pdn.log; exit 1; }
	@grep '^PDN' $(LOGS)/5_pdn.log
	$(call digest,5_pdn,5_pdn)

$(FLOW_DIR)/6_1_global_place.odb: $(FLOW_DIR)/global_place.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/global_place.tcl > $(LOGS)/6_1_global_place.log 2>&1 || { tail -20 $(LOGS)/6_1_global_place.log; exit 1; }
	@cat $(FLOW_DIR)/reports/scan_chains.txt
	$(call digest,6_1_global_place,6_1_global_place)

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/place.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl > $(LOGS)/6_place.log 2>&1 || { tail -20 $(LOGS)/6_place.log; exit 1; }
	$(call digest,6_place,6_place)
	$(call timing,$@,place,0)

# Setup is repaired in the slow corner's session, hold first in the fast corner's and then in the slow one's, in
# func mode and then in shift mode for the scan inputs.
define hold_session
	$(FLOW_ENV) MODE=$(1) CORNER=$(2) INPUT_DB=$(FLOW_DIR)/$(3) OUTPUT_DB=$(FLOW_DIR)/$(4) \
	  $(OPENROAD) flow/hold.tcl > $(LOGS)/$(5).log 2>&1 || { tail -20 $(LOGS)/$(5).log; exit 1; }
	@grep -h '^HOLD' $(LOGS)/$(5).log
	$(call digest,$(basename $(4)),$(5))
endef

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/cts.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/cts.tcl > $(LOGS)/7_1_cts.log 2>&1 || { tail -20 $(LOGS)/7_1_cts.log; exit 1; }
	@grep '^CTS' $(LOGS)/7_1_cts.log
	$(call digest,7_1_cts_setup,7_1_cts)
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
	$(call digest,9_route,8_route)
	$(call timing,$@,route,1)

# The ECO's rounds and its closing electrical check are listed in flow/eco.sh.
$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/eco.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) OPENROAD="$(OPENROAD)" sh flow/eco.sh
	$(call digest,10_eco,10_eco)
	$(call timing,$@,eco,1)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/final.tcl > $(LOGS)/11_final.log 2>&1 || { tail -20 $(LOGS)/11_final.log; exit 1; }
	@grep '^FINAL' $(LOGS)/11_final.log
	$(call digest,final,11_final)

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb

# The GDS: merge, the kit's seal ring and fill, and the project's own fill, in flow/gds.sh.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.stamp
	@mkdir -p $(LOGS)
	$(FLOW_ENV) PYTHON_EXE=$(PYTHON_EXE) sh flow/gds.sh > $(LOGS)/12_gds.log 2>&1 || { tail -20 $(LOGS)/12_gds.log; exit 1; }
	@grep '^GDS' $(LOGS)/12_gds.log
