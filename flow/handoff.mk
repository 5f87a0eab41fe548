# HAND-OFF
# The views chip integration takes, from the last whole sign-off run of each level.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist \
	  $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/reports
	cp $(TOP_DIR)/pnr/final.gds $(HANDOFF_DIR)/gds/bdu_top.gds
	cp $(LANE_DIR)/pnr/final.gds $(HANDOFF_DIR)/gds/bdu_lane.gds
	cp $(LANE_DIR)/pnr/bdu_lane.lef $(HANDOFF_DIR)/lef/
	cp $(LANE_DIR)/pnr/bdu_lane_slow.lib $(LANE_DIR)/pnr/bdu_lane_typ.lib $(LANE_DIR)/pnr/bdu_lane_fast.lib $(HANDOFF_DIR)/lib/
	cp $(TOP_SIGNOFF)/layout/final.v $(HANDOFF_DIR)/netlist/bdu_top.v
	cp $(LANE_SIGNOFF)/layout/final.v $(HANDOFF_DIR)/netlist/bdu_lane.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/bdu_top_$$corner.spef || exit 1; \
	  cp $(LANE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/bdu_lane_$$corner.spef || exit 1; \
	done
	cp constraints/*.sdc $(HANDOFF_DIR)/sdc/
	cp $(FLAT_DIR)/flat_timing.rpt $(FLAT_DIR)/flat_clock_slow.rpt $(FLAT_DIR)/flat_clock_fast.rpt $(HANDOFF_DIR)/reports/
	cp $(TOP_SIGNOFF)/report.json $(HANDOFF_DIR)/reports/signoff_bdu_top.json
	cp $(LANE_SIGNOFF)/report.json $(HANDOFF_DIR)/reports/signoff_bdu_lane.json
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > MANIFEST

.PHONY: handoff
