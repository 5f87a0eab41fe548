# VIEWS OF THE TOP
# Chip integration places bdu_top as one hard block. Its abstract is written
# from the routed top, and its timing views from the netlists and parasitics
# of the last whole sign-off runs of both levels, loaded flat as the flat
# timing loads them.
VIEW_PNR_DIR ?= $(TOP_PNR_DIR)
TOP_VIEWS_DIR ?= $(TOP_DIR)/views
VIEW_MODES = func shift
VIEW_CORNERS = slow typ fast
VIEW_CASES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_ENV = $(FLAT_ENV) VIEWS_DIR=$(TOP_VIEWS_DIR)
VIEW_INPUTS = flow/flat_load.tcl flow/common/platform.tcl constraints/bdu_top_func.sdc \
  constraints/bdu_top_shift.sdc constraints/bdu_top_interfaces.sdc \
  $(TOP_SIGNOFF)/layout/final.v $(LANE_SIGNOFF)/layout/final.v

TOP_VIEW_LEF = $(TOP_VIEWS_DIR)/bdu_top.lef
TOP_VIEW_LIBS = $(foreach case,$(VIEW_CASES),$(TOP_VIEWS_DIR)/bdu_top_$(case).lib)
TOP_VIEW_REFERENCES = $(foreach case,$(VIEW_CASES),$(TOP_VIEWS_DIR)/reference_$(case).csv)

abstract-top: $(TOP_VIEW_LEF)
timing-models-top: $(TOP_VIEW_LIBS)

# The abstract reads the layout files themselves, so that asking for it
# never starts a layout stage.
$(TOP_VIEW_LEF): $(VIEW_PNR_DIR)/final.odb flow/top/abstract.tcl flow/top/abstract.py doc/interface.rst
	mkdir -p $(TOP_VIEWS_DIR)
	PNR_DIR=$(VIEW_PNR_DIR) VIEWS_DIR=$(TOP_VIEWS_DIR) $(PNR) -threads $(PNR_THREADS) -exit flow/top/abstract.tcl \
	  > $(TOP_VIEWS_DIR)/abstract.log 2>&1 || (tail -20 $(TOP_VIEWS_DIR)/abstract.log; exit 1)
	python3 flow/top/abstract.py --raw $(TOP_VIEWS_DIR)/bdu_top_raw.lef --grid $(TOP_VIEWS_DIR)/bdu_top_grid.txt \
	  --def $(VIEW_PNR_DIR)/final.def --lane-def $(LANE_SIGNOFF)/layout/final.def --interface doc/interface.rst \
	  $@ > $(TOP_VIEWS_DIR)/abstract_check.rpt || (cat $(TOP_VIEWS_DIR)/abstract_check.rpt; rm -f $@; exit 1)
	tail -1 $(TOP_VIEWS_DIR)/abstract_check.rpt

# One mode and corner a session, as at sign-off.
$(TOP_VIEWS_DIR)/bdu_top_%.lib: flow/top/timing_model.tcl flow/sort_timing_groups.py $(VIEW_INPUTS)
	mkdir -p $(TOP_VIEWS_DIR)
	case=$*; MODEL_MODE=$${case%_*} FLAT_CORNER=$${case#*_} $(VIEW_ENV) $(STA) -no_splash -threads $(PNR_THREADS) \
	  -exit flow/top/timing_model.tcl > $(TOP_VIEWS_DIR)/timing_model_$*.log 2>&1 \
	  || (tail -20 $(TOP_VIEWS_DIR)/timing_model_$*.log; exit 1)
	test -s $@ || (tail -20 $(TOP_VIEWS_DIR)/timing_model_$*.log; exit 1)

$(TOP_VIEWS_DIR)/reference_%.csv: flow/top/model_reference.tcl $(VIEW_INPUTS)
	mkdir -p $(TOP_VIEWS_DIR)
	case=$*; MODEL_MODE=$${case%_*} FLAT_CORNER=$${case#*_} $(VIEW_ENV) $(STA) -no_splash -threads $(PNR_THREADS) \
	  -exit flow/top/model_reference.tcl > $(TOP_VIEWS_DIR)/reference_$*.log 2>&1 \
	  || (tail -20 $(TOP_VIEWS_DIR)/reference_$*.log; exit 1)
	test -s $@ || (tail -20 $(TOP_VIEWS_DIR)/reference_$*.log; exit 1)

# Each view against flat timing of the same mode and corner.
check-models: $(TOP_VIEW_LIBS) $(TOP_VIEW_REFERENCES) flow/check_models.py
	python3 flow/check_models.py --report $(TOP_VIEWS_DIR)/check_models.rpt \
	  $(foreach case,$(VIEW_CASES),$(TOP_VIEWS_DIR)/bdu_top_$(case).lib $(TOP_VIEWS_DIR)/reference_$(case).csv)

# HAND-OFF
# The views chip integration takes, from the last whole sign-off run of each level.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# PORTS
# The two-stage unit's pins and outline must stay those of release 1.1, so that
# the chip's floorplan does not change. The one-stage unit keeps the same pins
# on the same edges in the same order, placed along its own outline, and its own
# abstract of release 4.0 is then held exactly.
ifeq ($(STAGES),1)
PORTS_REFERENCE ?= flow/reference/bdu_top_s1_4_0_ports.txt
PORTS_OPTIONS = --reference $(PORTS_REFERENCE) --order-reference flow/reference/bdu_top_1_1_ports.txt
else
PORTS_REFERENCE ?= flow/reference/bdu_top_1_1_ports.txt
PORTS_OPTIONS = --reference $(PORTS_REFERENCE)
endif

check-ports: $(TOP_VIEW_LEF)
	python3 flow/check_ports.py --lef $(TOP_VIEW_LEF) $(PORTS_OPTIONS) > $(TOP_VIEWS_DIR)/check_ports.rpt; \
	  status=$$?; tail -2 $(TOP_VIEWS_DIR)/check_ports.rpt; exit $$status

handoff: abstract-top timing-models-top check-models handoff-budgets check-scan-description
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist \
	  $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/reports
	cp $(VIEW_PNR_DIR)/final.gds $(HANDOFF_DIR)/gds/bdu_top.gds
	cp $(LANE_DIR)/pnr/final.gds $(HANDOFF_DIR)/gds/bdu_lane.gds
	cp $(TOP_VIEW_LEF) $(LANE_DIR)/pnr/bdu_lane.lef $(HANDOFF_DIR)/lef/
	cp $(TOP_VIEW_LIBS) $(HANDOFF_DIR)/lib/
	cp $(LANE_DIR)/pnr/bdu_lane_slow.lib $(LANE_DIR)/pnr/bdu_lane_typ.lib $(LANE_DIR)/pnr/bdu_lane_fast.lib $(HANDOFF_DIR)/lib/
	cp $(TOP_SIGNOFF)/layout/final.v $(HANDOFF_DIR)/netlist/bdu_top.v
	cp $(LANE_SIGNOFF)/layout/final.v $(HANDOFF_DIR)/netlist/bdu_lane.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/bdu_top_$$corner.spef || exit 1; \
	  cp $(LANE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/bdu_lane_$$corner.spef || exit 1; \
	done
	cp constraints/*.sdc $(HANDOFF_DIR)/sdc/
	cp $(FLAT_DIR)/flat_timing.rpt $(FLAT_DIR)/flat_clock_slow.rpt $(FLAT_DIR)/flat_clock_fast.rpt $(HANDOFF_DIR)/reports/
	cp $(TOP_VIEWS_DIR)/abstract_check.rpt $(TOP_VIEWS_DIR)/check_models.rpt $(HANDOFF_DIR)/reports/
	cp $(TOP_SIGNOFF)/report.json $(HANDOFF_DIR)/reports/signoff_bdu_top.json
	cp $(LANE_SIGNOFF)/report.json $(HANDOFF_DIR)/reports/signoff_bdu_lane.json
	mkdir -p $(HANDOFF_DIR)/budgets $(HANDOFF_DIR)/scan
	cp $(BUDGETS_DIR)/*.tcl $(BUDGETS_DIR)/*.sdc $(HANDOFF_DIR)/budgets/
	cp $(SCAN_DESCRIPTION_DIR)/bdu_top_scan.json $(SCAN_DESCRIPTION_DIR)/bdu_top_scan.txt $(HANDOFF_DIR)/scan/
	{ echo "product $(TOP_NAME), CORRECTION_STAGES = $(STAGES)"; echo "commit $$(git rev-parse HEAD)"; \
	  changes=$$(git --no-optional-locks status --porcelain | wc -l); \
	  if [ $$changes -eq 0 ]; then echo "tree clean"; \
	  else echo "tree modified, $$changes paths:"; git --no-optional-locks status --porcelain | sed 's/^/  /'; fi; \
	  echo "sign-off runs $(TOP_SIGNOFF) $(LANE_SIGNOFF)"; echo; \
	  cd $(HANDOFF_DIR) && find . -type f ! -name "MANIFEST*" | sort | xargs sha256sum; } > $(HANDOFF_DIR)/MANIFEST.part
	mv $(HANDOFF_DIR)/MANIFEST.part $(HANDOFF_DIR)/MANIFEST

.PHONY: check-ports handoff abstract-top timing-models-top check-models
