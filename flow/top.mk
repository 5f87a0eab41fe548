TOP_PNR_DIR ?= $(BUILD)/bdu_top/pnr
TOP_NETLIST ?= $(BUILD)/bdu_top/synth/bdu_top.v
TOP_SDC ?= constraints/bdu_top_func.sdc
LANE_LEF ?= $(BUILD)/bdu_lane/pnr/bdu_lane.lef
LANE_LIB_SLOW ?= $(BUILD)/bdu_lane/pnr/bdu_lane_slow.lib
LANE_LIB_FAST ?= $(BUILD)/bdu_lane/pnr/bdu_lane_fast.lib
LANE_GDS ?= $(BUILD)/bdu_lane/pnr/final.gds
OPENROAD ?= openroad
STA ?= sta
PNR_THREADS ?= $(or $(TOOL_THREADS),4)

TOP_PNR_ENV = PNR_DIR=$(TOP_PNR_DIR) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) TMPDIR=/tmp

define run_top_stage
	mkdir -p $(TOP_PNR_DIR)
	$(TOP_PNR_ENV) $(PNR) -exit -threads $(PNR_THREADS) flow/top/$(1).tcl > $(TOP_PNR_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(TOP_PNR_DIR)/$(1).log; exit 1)
endef

TOP_STAGE_SCRIPTS = flow/common/stage.tcl flow/common/platform.tcl flow/top/lane_views.tcl flow/top/exceptions.tcl

.PHONY: floorplan-top place-top cts-top grt-top route-top eco-top final-top gds-top picture-top picture-routed-top \
  check-floorplan-top flat-timing-top clock-check-top spine-report-top

floorplan-top: $(TOP_PNR_DIR)/1_floorplan.odb
place-top: $(TOP_PNR_DIR)/4_place.odb
cts-top: $(TOP_PNR_DIR)/5_cts.odb
grt-top: $(TOP_PNR_DIR)/6_grt.odb
route-top: $(TOP_PNR_DIR)/7_route.odb
eco-top: $(TOP_PNR_DIR)/8_eco.odb
final-top: $(TOP_PNR_DIR)/final.def
gds-top: $(TOP_PNR_DIR)/final.gds
picture-top: doc/top$(PRODUCT_SUFFIX)_placed.png
picture-routed-top: doc/top$(PRODUCT_SUFFIX)_routed.png

# STAGES
$(TOP_PNR_DIR)/1_floorplan.odb: flow/top/floorplan.tcl flow/common/tracks.tcl $(TOP_STAGE_SCRIPTS) \
    $(TOP_NETLIST) $(TOP_SDC) $(LANE_LEF)
	$(call run_top_stage,floorplan)

$(TOP_PNR_DIR)/2_scan.odb: flow/top/scan.tcl flow/common/scan.tcl $(TOP_STAGE_SCRIPTS) $(TOP_PNR_DIR)/1_floorplan.odb
	$(call run_top_stage,scan)

$(TOP_PNR_DIR)/3_power.odb: flow/top/power.tcl $(TOP_STAGE_SCRIPTS) $(TOP_PNR_DIR)/2_scan.odb
	$(call run_top_stage,power)

$(TOP_PNR_DIR)/4_place.odb: flow/top/place.tcl flow/top/spine.tcl flow/common/scan.tcl $(TOP_STAGE_SCRIPTS) \
    $(TOP_PNR_DIR)/3_power.odb
	$(call run_top_stage,place)

$(TOP_PNR_DIR)/5_cts.odb: flow/top/cts.tcl flow/top/spine.tcl $(TOP_STAGE_SCRIPTS) $(TOP_PNR_DIR)/4_place.odb \
    $(LANE_LIB_SLOW) $(wildcard $(LANE_LIB_FAST))
	$(call run_top_stage,cts)

$(TOP_PNR_DIR)/6_grt.odb: flow/top/grt.tcl flow/top/spine.tcl $(TOP_STAGE_SCRIPTS) $(TOP_PNR_DIR)/5_cts.odb
	$(call run_top_stage,grt)

$(TOP_PNR_DIR)/7_route.odb: flow/top/route.tcl $(TOP_STAGE_SCRIPTS) $(TOP_PNR_DIR)/6_grt.odb
	$(call run_top_stage,route)

$(TOP_PNR_DIR)/8_eco.odb: flow/top/eco.tcl flow/eco_common.tcl flow/top/spine.tcl $(TOP_STAGE_SCRIPTS) \
    $(TOP_PNR_DIR)/7_route.odb
	$(call run_top_stage,eco)

# The last routed stage is the layout that sign-off and the hand-off read.
$(TOP_PNR_DIR)/final.def: $(TOP_PNR_DIR)/8_eco.odb
	cp $(TOP_PNR_DIR)/8_eco.odb $(TOP_PNR_DIR)/final.odb
	cp $(TOP_PNR_DIR)/8_eco.v $(TOP_PNR_DIR)/final.v
	cp $(TOP_PNR_DIR)/8_eco.def $@

# GDS
# The cells, the SRAMs and the lane are streamed from their own GDS under the
# DEF's wiring.
$(TOP_PNR_DIR)/final.gds: $(TOP_PNR_DIR)/final.def flow/top/gds.py $(LANE_GDS) $(LANE_LEF)
	DEF_FILE=$(TOP_PNR_DIR)/final.def GDS_FILE=$@ LANE_LEF=$(LANE_LEF) LANE_GDS=$(LANE_GDS) \
	  klayout -zz -r flow/top/gds.py > $(TOP_PNR_DIR)/gds.log 2>&1 || (tail -20 $(TOP_PNR_DIR)/gds.log; exit 1)

# PICTURES
# A picture that fails leaves no file behind, so a stale one is never kept.
doc/top$(PRODUCT_SUFFIX)_placed.png: flow/top/picture.tcl $(TOP_PNR_DIR)/4_place.odb
	rm -f $@
	PICTURE_DEF=$(TOP_PNR_DIR)/4_place.def PICTURE_FILE=$@ LANE_LEF=$(LANE_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/top/picture.tcl > $(TOP_PNR_DIR)/picture.log 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_PNR_DIR)/picture.log; exit 1)
	test -s $@ || (echo "picture: $@ not written"; exit 1)

doc/top$(PRODUCT_SUFFIX)_routed.png: flow/top/picture.tcl $(TOP_PNR_DIR)/final.def
	rm -f $@
	PICTURE_DEF=$(TOP_PNR_DIR)/final.def PICTURE_FILE=$@ PICTURE_WIRES=1 LANE_LEF=$(LANE_LEF) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/top/picture.tcl > $(TOP_PNR_DIR)/picture_routed.log 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_PNR_DIR)/picture_routed.log; exit 1)
	test -s $@ || (echo "picture: $@ not written"; exit 1)

# SPINE REPORT
# The spine's utilization and where the flag counters sit, on the placed top.
spine-report-top: $(TOP_PNR_DIR)/4_place.odb
	SPINE_DB=$(TOP_PNR_DIR)/4_place.odb $(PNR) -exit flow/top/spine_utilization.tcl > $(TOP_PNR_DIR)/spine.log 2>&1 \
	  || (tail -20 $(TOP_PNR_DIR)/spine.log; exit 1)
	grep "^spine\|flops" $(TOP_PNR_DIR)/spine.log

# CHECKS
check-floorplan-top: $(TOP_PNR_DIR)/4_place.odb
	CHECK_DEF=$(TOP_PNR_DIR)/4_place.def LANE_LEF=$(LANE_LEF) $(OPENROAD) -exit flow/check_top_floorplan.tcl

# FLAT TIMING
# Both levels are read from the last whole sign-off runs, which keep the
# netlist and the extracted parasitics of each layout. The static timer
# runs these, because it keeps the lanes as hierarchy under the top.
TOP_SIGNOFF ?= $(BUILD)/signoff/bdu_top
LANE_SIGNOFF ?= $(BUILD)/signoff/bdu_lane
FLAT_DIR ?= $(BUILD)/bdu_top/flat
FLAT_ENV = TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v LANE_NETLIST=$(LANE_SIGNOFF)/layout/final.v \
  TOP_PARASITICS=$(TOP_SIGNOFF)/parasitics LANE_PARASITICS=$(LANE_SIGNOFF)/parasitics FLAT_DIR=$(FLAT_DIR)

# Each mode and corner is timed in a session of its own, as at sign-off.
FLAT_CASES ?= func_slow func_fast shift_slow shift_fast

flat-timing-top:
	mkdir -p $(FLAT_DIR)
	status=0; for case in $(FLAT_CASES); do \
	  FLAT_MODE=$${case%_*} FLAT_CORNER=$${case##*_} $(FLAT_ENV) $(STA) -no_splash -threads $(PNR_THREADS) \
	    -exit flow/flat_timing.tcl > $(FLAT_DIR)/flat_timing_$$case.log 2>&1 || status=1; \
	  grep "^PASS\|^FAIL" $(FLAT_DIR)/flat_timing_$$case.log || status=1; \
	done; \
	reports="$(foreach case,$(FLAT_CASES),$(FLAT_DIR)/flat_timing_$(case).rpt)"; \
	  { grep -h "setup WNS" $$reports && cat $$reports; } > $(FLAT_DIR)/flat_timing.rpt || status=1; \
	exit $$status

clock-check-top:
	mkdir -p $(FLAT_DIR)
	status=0; for corner in slow fast; do \
	  FLAT_CORNER=$$corner $(FLAT_ENV) $(STA) -no_splash -threads $(PNR_THREADS) \
	    -exit flow/flat_clock.tcl > $(FLAT_DIR)/flat_clock_$$corner.log 2>&1 || status=1; \
	  grep "^PASS\|^FAIL\|^INFO" $(FLAT_DIR)/flat_clock_$$corner.log | grep -v "capture flops found" || status=1; \
	done; exit $$status

# PATH CLASSES
# As for the lane, with TOP_PATH_STAGE naming the stage.
TOP_PATH_STAGE ?= 6_grt
path-classes-top: $(TOP_PNR_DIR)/$(TOP_PATH_STAGE).odb flow/endpoint_slacks.tcl flow/path_classes.py
	$(TOP_PNR_ENV) LEVEL=top STAGE=$(TOP_PATH_STAGE) HOLD_TEST_PORTS=1 SLACK_MAX=3.0 \
	  $(if $(filter 1_% 2_% 3_% 4_%,$(TOP_PATH_STAGE)),,CLOCK_TREE_BUILT=1) \
	  OUT=$(TOP_PNR_DIR)/reports/$(TOP_PATH_STAGE)_endpoints.tsv $(PNR) -threads $(PNR_THREADS) -exit flow/endpoint_slacks.tcl \
	  > $(TOP_PNR_DIR)/$(TOP_PATH_STAGE)_endpoints.log 2>&1 || (tail -20 $(TOP_PNR_DIR)/$(TOP_PATH_STAGE)_endpoints.log; exit 1)
	python3 flow/path_classes.py --margin 3.0 $(TOP_PNR_DIR)/reports/$(TOP_PATH_STAGE)_endpoints.tsv

.PHONY: path-classes-top
