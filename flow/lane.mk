LANE_DIR     ?= $(BUILD)/bdu_lane
LANE_PNR     ?= $(LANE_DIR)/pnr
LANE_NETLIST ?= $(LANE_DIR)/synth/bdu_lane.v
LANE_SDC     ?= constraints/bdu_lane_func.sdc
LANE_SDCS    ?= $(LANE_SDC)
LANE_FLOW    := flow/lane
LANE_SHARED  := $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/flow.sdc $(wildcard flow/common/*.tcl)

ifndef PNR
include tools/tools.mk
endif

LANE_ENV = NETLIST=$(LANE_NETLIST) SDC_FILE=$(LANE_SDC) PNR_DIR=$(LANE_PNR) TMPDIR=/tmp

# STAGES
# Each stage starts from the database that the one before it saved.
$(LANE_PNR)/1_floorplan.odb: $(LANE_FLOW)/floorplan.tcl $(LANE_NETLIST) $(LANE_SDCS)
$(LANE_PNR)/2_macros.odb: $(LANE_FLOW)/macros.tcl $(LANE_PNR)/1_floorplan.odb
$(LANE_PNR)/3_pins.odb: $(LANE_FLOW)/pins.tcl $(LANE_PNR)/2_macros.odb
$(LANE_PNR)/4_scan.odb: $(LANE_FLOW)/scan.tcl $(LANE_PNR)/3_pins.odb
$(LANE_PNR)/5_power.odb: $(LANE_FLOW)/power.tcl $(LANE_PNR)/4_scan.odb
$(LANE_PNR)/6_place.odb: $(LANE_FLOW)/place.tcl $(LANE_PNR)/5_power.odb
$(LANE_PNR)/7_cts.odb: $(LANE_FLOW)/cts.tcl $(LANE_PNR)/6_place.odb
$(LANE_PNR)/8_grt.odb: $(LANE_FLOW)/grt.tcl $(LANE_PNR)/7_cts.odb
$(LANE_PNR)/9_route.odb: $(LANE_FLOW)/route.tcl $(LANE_PNR)/8_grt.odb
$(LANE_PNR)/10_eco.odb: $(LANE_FLOW)/eco.tcl flow/eco_common.tcl $(LANE_PNR)/9_route.odb

$(LANE_PNR)/%.odb: $(LANE_SHARED)
	@mkdir -p $(LANE_PNR)/logs
	$(LANE_ENV) $(PNR) -threads 4 -exit $(LANE_FLOW)/$(word 2,$(subst _, ,$*)).tcl \
	  > $(LANE_PNR)/logs/$*.log 2>&1 || (tail -20 $(LANE_PNR)/logs/$*.log; exit 1)

floorplan-lane: $(LANE_PNR)/1_floorplan.odb
macros-lane: $(LANE_PNR)/2_macros.odb
pins-lane: $(LANE_PNR)/3_pins.odb
scan-lane: $(LANE_PNR)/4_scan.odb
power-lane: $(LANE_PNR)/5_power.odb
place-lane: $(LANE_PNR)/6_place.odb
cts-lane: $(LANE_PNR)/7_cts.odb
grt-lane: $(LANE_PNR)/8_grt.odb
route-lane: $(LANE_PNR)/9_route.odb
eco-lane: $(LANE_PNR)/10_eco.odb

# FINAL
# The last routed stage gives the sign-off database, DEF, netlist and SPEF.
LANE_LAST ?= 10_eco
$(LANE_PNR)/final.odb: $(LANE_PNR)/$(LANE_LAST).odb $(LANE_FLOW)/final.tcl $(LANE_SHARED)
	$(LANE_ENV) STAGE=$(LANE_LAST) $(PNR) -threads 4 -exit $(LANE_FLOW)/final.tcl \
	  > $(LANE_PNR)/logs/final.log 2>&1 || (tail -20 $(LANE_PNR)/logs/final.log; exit 1)

# The layout is streamed by KLayout from the DEF, with the cells' own GDS.
KLAYOUT ?= klayout
$(LANE_PNR)/final.gds: $(LANE_PNR)/final.odb $(LANE_FLOW)/gds.py
	$(KLAYOUT) -zz -r $(LANE_FLOW)/gds.py -rd def_file=$(LANE_PNR)/final.def -rd gds_out=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd sram_dir=$(SRAM_DIR) \
	  -rd "sram_masters=RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist" -rd top=bdu_lane \
	  > $(LANE_PNR)/logs/gds.log 2>&1 || (tail -20 $(LANE_PNR)/logs/gds.log; exit 1)

final-lane: $(LANE_PNR)/final.odb
gds-lane: $(LANE_PNR)/final.gds

# VIEWS
$(LANE_PNR)/bdu_lane.lef: $(LANE_PNR)/final.odb $(LANE_FLOW)/abstract.tcl
	$(LANE_ENV) STAGE=final $(PNR) -threads 4 -exit $(LANE_FLOW)/abstract.tcl \
	  > $(LANE_PNR)/logs/abstract.log 2>&1 || (tail -20 $(LANE_PNR)/logs/abstract.log; exit 1)

# The constraints leave out the port drivers under TIMING_VIEW, because the
# model would count the clock driver into every arc.
$(LANE_PNR)/bdu_lane_%.lib: $(LANE_PNR)/final.odb $(LANE_FLOW)/timing_view.tcl
	$(LANE_ENV) STAGE=final CORNER=$* TIMING_VIEW=1 $(PNR) -threads 4 -exit $(LANE_FLOW)/timing_view.tcl \
	  > $(LANE_PNR)/logs/timing_view_$*.log 2>&1 || (tail -20 $(LANE_PNR)/logs/timing_view_$*.log; exit 1)

# The picture is drawn by OpenROAD from the DEF.
doc/lane$(PRODUCT_SUFFIX)_placed.png: $(LANE_PNR)/6_place.odb $(LANE_FLOW)/picture.tcl
	$(LANE_ENV) STAGE=6_place IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit $(LANE_FLOW)/picture.tcl \
	  > $(LANE_PNR)/logs/picture.log 2>&1 || (tail -20 $(LANE_PNR)/logs/picture.log; exit 1)

abstract-lane: $(LANE_PNR)/bdu_lane.lef $(LANE_PNR)/bdu_lane_slow.lib $(LANE_PNR)/bdu_lane_typ.lib \
  $(LANE_PNR)/bdu_lane_fast.lib
# The routed picture shows Metal5 alone, which carries the bands' wires over
# the banks.
doc/lane$(PRODUCT_SUFFIX)_routed.png: $(LANE_PNR)/final.odb $(LANE_FLOW)/picture.tcl
	$(LANE_ENV) STAGE=final IMAGE=$@ WIDTH=480 \
	  HIDDEN_LAYERS="TopMetal1 TopMetal2 Metal1 Metal2 Metal3 Metal4" QT_QPA_PLATFORM=offscreen openroad -exit $(LANE_FLOW)/picture.tcl \
	  > $(LANE_PNR)/logs/picture_routed.log 2>&1 || (tail -20 $(LANE_PNR)/logs/picture_routed.log; exit 1)

picture-lane: doc/lane$(PRODUCT_SUFFIX)_placed.png doc/lane$(PRODUCT_SUFFIX)_routed.png

# CHECKS
check-floorplan-lane: $(LANE_PNR)/6_place.odb
	LEVEL=lane START_DEF=$(LANE_PNR)/5_power.def PLACED_DEF=$(LANE_PNR)/6_place.def \
	  openroad -exit flow/check_floorplan.tcl

# SIGN-OFF
signoff-lane: $(LANE_PNR)/final.gds abstract-lane
	$(SIGNOFF_RUN) signoff/$(LANE_NAME).toml --out $(BUILD)/signoff/bdu_lane

signoff-timing-lane: $(LANE_PNR)/final.odb
	$(SIGNOFF_RUN) signoff/$(LANE_NAME).toml --only slack,electrical --out $(BUILD)/signoff/lane_timing

.PHONY: floorplan-lane macros-lane pins-lane scan-lane power-lane place-lane cts-lane grt-lane route-lane \
  eco-lane final-lane gds-lane abstract-lane picture-lane check-floorplan-lane signoff-lane signoff-timing-lane

# PATH CLASSES
# Endpoints of a saved stage within 3 ns of failing, by unit and path class, as
# the functional sign-off constrains them. PATH_STAGE names the stage.
PATH_STAGE ?= 8_grt
path-classes-lane: $(LANE_PNR)/$(PATH_STAGE).odb flow/endpoint_slacks.tcl flow/path_classes.py
	$(LANE_ENV) LEVEL=lane STAGE=$(PATH_STAGE) HOLD_TEST_PORTS=1 SLACK_MAX=3.0 \
	  $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_%,$(PATH_STAGE)),,CLOCK_TREE_BUILT=1) \
	  OUT=$(LANE_PNR)/reports/$(PATH_STAGE)_endpoints.tsv $(PNR) -threads 4 -exit flow/endpoint_slacks.tcl \
	  > $(LANE_PNR)/logs/$(PATH_STAGE)_endpoints.log 2>&1 || (tail -20 $(LANE_PNR)/logs/$(PATH_STAGE)_endpoints.log; exit 1)
	python3 flow/path_classes.py --margin 3.0 $(LANE_PNR)/reports/$(PATH_STAGE)_endpoints.tsv

.PHONY: path-classes-lane
