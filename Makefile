.DEFAULT_GOAL := all

# CONTENT DATES
# A fresh checkout dates every file now, so the stages kept in build/ would all
# run again. Each file whose content the build folder has seen before gets that
# date back, and make then reruns only the stages whose inputs changed. A stage
# is forced with make -B or by deleting its output, never with touch.
CONTENT_RECORD ?= build/.content/dates.json
CONTENT_DATES := $(shell python3 flow/content_dates.py --record $(CONTENT_RECORD))

include tools/tools.mk

# PRODUCTS
# STAGES chooses the product: 2 (the default) for the two-stage unit, whose
# sign-off names are bdu_lane and bdu_top and whose build folder is build/,
# and 1 for the one-stage unit, bdu_lane_s1 and bdu_top_s1 in build/s1/. The
# modules keep their names in both; the design descriptions give the RTL
# defines that choose the product. make signoff, release and ci run both.
STAGES ?= 2
ifeq ($(STAGES),2)
PRODUCT_SUFFIX :=
BUILD          := build
else ifeq ($(STAGES),1)
PRODUCT_SUFFIX := _s1
BUILD          := build/s1
else
$(error STAGES is 1 or 2, not $(STAGES))
endif
# SIGN-OFF CORES
# Each sign-off run is held to three cores. Both products of make release and
# make signoff run side by side, and with every core to each run their
# simulator builds once ran the machine out of memory (run release-4.1a).
SIGNOFF_CORES ?= 3
SIGNOFF_RUN = signoff run -j $(SIGNOFF_CORES)

LANE_NAME := bdu_lane$(PRODUCT_SUFFIX)
TOP_NAME  := bdu_top$(PRODUCT_SUFFIX)
PRODUCTS  := 2 1
export STAGES

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
# The design description's defines, as NAME=VALUE words.
design_defines = $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(1))
RTL_DEFINES := $(call design_defines,designs/$(LANE_NAME).json)

LANE_DIR     := $(BUILD)/bdu_lane
LANE_SYNTH   := $(LANE_DIR)/synth
LANE_NETLIST := $(LANE_SYNTH)/bdu_lane.v
LANE_RTL     := $(call design_files,designs/$(LANE_NAME).json)
LANE_SDCS    := constraints/bdu_lane_func.sdc constraints/bdu_lane_interfaces.sdc

TOP_DIR      := $(BUILD)/bdu_top
TOP_SYNTH    := $(TOP_DIR)/synth
TOP_NETLIST  := $(TOP_SYNTH)/bdu_top.v
TOP_RTL      := $(call design_files,designs/$(TOP_NAME).json)
TOP_SDCS     := constraints/bdu_top_func.sdc constraints/bdu_top_interfaces.sdc

# The lane is a black box at the top, timed by its own views once the layout has written them.
LANE_LEF      ?= $(LANE_DIR)/pnr/bdu_lane.lef
LANE_LIB_SLOW ?= $(LANE_DIR)/pnr/bdu_lane_slow.lib

-include flow/lane.mk
-include flow/top.mk
-include tools/checks.mk
-include tools/scan.mk
-include flow/handoff.mk
-include flow/budgets.mk
-include flow/antenna.mk

all: synth-lane synth-top

# SYNTHESIS
$(LANE_NETLIST): $(LANE_RTL) $(LANE_SDCS) tools/synth.tcl designs/$(LANE_NAME).json
	$(call synthesize,bdu_lane,$(LANE_SYNTH),constraints/bdu_lane_func.sdc,$(LANE_RTL))

$(TOP_NETLIST): export LANE_LIB = $(LANE_LIB_SLOW)
$(TOP_NETLIST): export LANE_LEF := $(LANE_LEF)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDCS) tools/synth.tcl designs/$(TOP_NAME).json $(wildcard $(LANE_LIB_SLOW))
	$(call synthesize,bdu_top,$(TOP_SYNTH),constraints/bdu_top_func.sdc,$(TOP_RTL))

synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

# EQUIVALENCE
equiv-lane: $(LANE_NETLIST)
	$(call prove_equal,bdu_lane,$(LANE_SYNTH),$(LANE_RTL),clk,)

equiv-top: $(TOP_NETLIST)
	$(call prove_equal,bdu_top,$(TOP_SYNTH),$(TOP_RTL),clk hclk,bdu_lane)

# The last database of each level's flow, proved equal to the RTL.
LANE_LAST_DB ?= $(LANE_DIR)/pnr/final.odb
TOP_LAST_DB  ?= $(TOP_DIR)/pnr/final.odb

equiv-lane-layout: $(LANE_LAST_DB)
	$(call prove_layout_equal,bdu_lane,$(LANE_LAST_DB),$(LANE_DIR)/equiv_layout,$(LANE_RTL),clk,)

equiv-top-layout: $(TOP_LAST_DB)
	$(call prove_layout_equal,bdu_top,$(TOP_LAST_DB),$(TOP_DIR)/equiv_layout,$(TOP_RTL),clk hclk,bdu_lane)

# TESTS
test: test-lane test-top test-model

test-lane:
	$(SIGNOFF_RUN) signoff/$(LANE_NAME).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_test/bdu_lane

test-top:
	$(SIGNOFF_RUN) signoff/$(TOP_NAME).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_test/bdu_top

test-model:
	python3 model/selftest.py

# CURRENT DENSITY AND IR-DROP SUM
# Reads the current and drop files of each level's last whole sign-off run.
LANE_SIGNOFF ?= $(BUILD)/signoff/bdu_lane
TOP_SIGNOFF  ?= $(BUILD)/signoff/bdu_top

check-currents:
	python3 flow/check_currents.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --cell-lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(LANE_LEF) \
	  --level $(LANE_NAME) $(LANE_SIGNOFF) signoff/$(LANE_NAME).limits.toml \
	  --level $(TOP_NAME) $(TOP_SIGNOFF) signoff/$(TOP_NAME).limits.toml \
	  --budget 3.0

# CONSTRAINTS ON THE PLACED LAYOUT
early-lane-layout: $(LANE_DIR)/pnr/6_place.odb
	$(SIGNOFF_RUN) signoff/$(LANE_NAME).toml --early $(LANE_DIR)/pnr/6_place.def --out $(BUILD)/signoff_early/bdu_lane_layout

early-top-layout: $(TOP_DIR)/pnr/4_place.odb
	$(SIGNOFF_RUN) signoff/$(TOP_NAME).toml --early $(TOP_DIR)/pnr/4_place.def --out $(BUILD)/signoff_early/bdu_top_layout

# ROUTED LAYOUT
# Router violations and negative slack of the flow's own timing fail unless signoff/pending lists them.
check-route-lane: $(LANE_DIR)/pnr/final.odb
	python3 flow/check_route.py --level bdu_lane --drc $(LANE_DIR)/pnr/reports/eco_drc.rpt \
	  --setup $(LANE_DIR)/pnr/reports/final_setup.rpt --hold $(LANE_DIR)/pnr/reports/final_hold.rpt

check-route-top: $(TOP_DIR)/pnr/final.odb
	python3 flow/check_route.py --level bdu_top --drc $(TOP_DIR)/pnr/reports/8_eco_drc.rpt \
	  --setup $(TOP_DIR)/pnr/reports/8_eco_setup.rpt --hold $(TOP_DIR)/pnr/reports/8_eco_hold.rpt

# SPARE CELLS
# The groups on the last database of each level.
check-spares-lane: $(LANE_DIR)/pnr/final.odb
	CHECK_DEF=$(LANE_DIR)/pnr/final.def SPARE_RADIUS=150 SPARE_GROUPS_MIN=15 openroad -exit flow/check_spares.tcl

check-spares-top: $(TOP_DIR)/pnr/final.def
	CHECK_DEF=$(TOP_DIR)/pnr/final.def SPARE_RADIUS=150 SPARE_GROUPS_MIN=25 LANE_LEF=$(LANE_LEF) \
	  openroad -exit flow/check_spares.tcl

# CONTINUOUS INTEGRATION
# Each step is its own make call, so that the top is synthesized after the lane's views
# exist, and every step runs even when an earlier one fails. The product steps run
# for both products, one sequence for each.
CI_COMMON_STEPS = test-model test-port-check
CI_PRODUCT_STEPS = test-lane test-top test-lane-unit test-registers xprop \
  place-lane check-floorplan-lane early-lane-layout final-lane abstract-lane check-route-lane check-spares-lane \
  equiv-lane-layout synth-top place-top check-floorplan-top early-top-layout final-top check-route-top \
  check-spares-top equiv-top-layout

# The two products run side by side, each with its own build folder and log,
# and the logs are shown once both have ended.
PRODUCT_LOGS = build/logs

ci:
	@mkdir -p $(PRODUCT_LOGS); \
	run_steps() { \
	  passed=0; failed=0; \
	  for target in $$2; do \
	    echo "=== $$target (STAGES=$$1)"; \
	    if $(MAKE) --no-print-directory STAGES=$$1 $$target; then passed=$$((passed + 1)); \
	    else echo "ci: $$target (STAGES=$$1) failed"; failed=$$((failed + 1)); fi; \
	  done; \
	  echo "ci steps: $$passed passed, $$failed failed"; \
	}; \
	run_steps 2 "$(CI_COMMON_STEPS)" > $(PRODUCT_LOGS)/ci-common.log 2>&1; \
	pids=; for product in $(PRODUCTS); do \
	  run_steps $$product "$(CI_PRODUCT_STEPS)" > $(PRODUCT_LOGS)/ci-$$product.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	passed=0; failed=0; \
	for log in common $(PRODUCTS); do \
	  cat $(PRODUCT_LOGS)/ci-$$log.log; \
	  counts=$$(sed -n 's/^ci steps: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(PRODUCT_LOGS)/ci-$$log.log); \
	  if [ -z "$$counts" ]; then echo "ci: no step count in $$log"; failed=$$((failed + 1)); continue; fi; \
	  set -- $$counts; passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Every level from the RTL to GDS, the whole sign-off of each, and the project's own checks.
# The lane signs off first, because the top's check of its levels reads the lane's run.
# make signoff runs both products side by side, each in its own build folder
# with four threads a tool, and writes each product's log to build/logs;
# signoff-product runs the one that STAGES names.
SIGNOFF_CHECKS = check-floorplan-lane check-floorplan-top spine-report-top check-spares-lane check-spares-top scan-shift xprop xprop-gates \
  flat-timing-top clock-check-top check-currents antenna-top handoff check-ports grade-8.0ns

# SIGNOFF_FLAGS passes --record after a change that moves the figures, or
# --release for the release bars.
SIGNOFF_FLAGS ?=
# The hand-off's timing views run three at a time, four threads each.
SIGNOFF_JOBS ?= 3

signoff:
	@mkdir -p $(PRODUCT_LOGS); \
	pids=; for product in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory STAGES=$$product signoff-product > $(PRODUCT_LOGS)/signoff-$$product.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for product in $(PRODUCTS); do echo "=== product STAGES=$$product"; cat $(PRODUCT_LOGS)/signoff-$$product.log; done; \
	exit $$status

signoff-product:
	@status=0; \
	$(MAKE) --no-print-directory gds-lane abstract-lane || status=1; \
	$(SIGNOFF_RUN) signoff/$(LANE_NAME).toml $(SIGNOFF_FLAGS) --out $(LANE_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory synth-top gds-top || status=1; \
	$(SIGNOFF_RUN) signoff/$(TOP_NAME).toml $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF) || status=1; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "=== $$step"; $(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# 125 MHZ GRADE
# The same layout timed at 8.0 ns: each level's slack and power from sign-off
# runs of that grade, the unit's power against its goal, and flat timing of
# the functional mode, since the shift mode is the same in both grades. The
# lane runs whole, because the top counts a lane's power only from a lane run
# that passed. The top's run also checks the grade's constraints themselves
# (sdc, constrained, exceptions).
# The grade's runs have names of their own (bdu_lane-8.0ns, bdu_top-8.0ns and
# the one-stage unit's bdu_lane_s1-8.0ns, bdu_top_s1-8.0ns), and design
# descriptions with clk at 8.0 ns, written here from the committed ones.
# --record in SIGNOFF_FLAGS records the grade's figures too.
GRADE_SIGNOFF = $(BUILD)/signoff_8.0ns
GRADE_DESIGNS = $(BUILD)/designs/$(LANE_NAME)_8.0ns.json $(BUILD)/designs/$(TOP_NAME)_8.0ns.json
GRADE_FLAGS = $(filter --record,$(SIGNOFF_FLAGS))
GRADE_TOP_CHECKS = slack,power,placement,bench,goals,sdc,constrained,exceptions
$(BUILD)/designs/%_8.0ns.json: designs/%.json flow/grade_design.py
	mkdir -p $(dir $@)
	python3 flow/grade_design.py $< $@ --period 8.0

grade-8.0ns: $(GRADE_DESIGNS)
	@status=0; \
	$(SIGNOFF_RUN) signoff/$(LANE_NAME).toml -D grade=8.0ns $(GRADE_FLAGS) --out $(GRADE_SIGNOFF)/bdu_lane || status=1; \
	$(SIGNOFF_RUN) signoff/$(TOP_NAME).toml -D grade=8.0ns --only $(GRADE_TOP_CHECKS) --out $(GRADE_SIGNOFF)/bdu_top || status=1; \
	$(MAKE) --no-print-directory flat-timing-top FLAT_DIR=$(BUILD)/bdu_top/flat_8.0ns \
	  FLAT_CASES="func_8.0ns_slow func_8.0ns_fast" || status=1; \
	exit $$status

# RELEASE
# The whole flow and every check of both products, with sign-off held to the release bars.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# CONSTRAINTS BEFORE LAYOUT
early-lane: $(LANE_NETLIST)
	$(SIGNOFF_RUN) signoff/$(LANE_NAME).toml --early $(LANE_NETLIST) --out $(BUILD)/signoff_early/bdu_lane

early-top: $(TOP_NETLIST)
	$(SIGNOFF_RUN) signoff/$(TOP_NAME).toml --early $(TOP_NETLIST) --out $(BUILD)/signoff_early/bdu_top

.PHONY: grade-8.0ns release signoff-product check-spares-lane check-spares-top check-route-lane check-route-top signoff check-currents all synth-lane synth-top equiv-lane equiv-top equiv-lane-layout equiv-top-layout early-lane-layout early-top-layout ci test test-lane test-top test-model early-lane early-top
