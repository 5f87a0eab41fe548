ifndef SIM
include tools/tools.mk
endif

# SCAN SHIFT
# The netlists are written from the last database of each level, final.odb
# once the level is routed, and an earlier stage before that.
SCAN_DIR     ?= $(BUILD)/scan
SCAN_RUN_DIR ?= $(SCAN_DIR)/run
SCAN_LANE_DB ?= $(lastword $(wildcard $(foreach stage,6_place 7_cts 8_grt 9_route final,$(BUILD)/bdu_lane/pnr/$(stage).odb)))
SCAN_TOP_DB  ?= $(lastword $(wildcard $(foreach stage,4_place 5_cts 6_grt 7_route final,$(BUILD)/bdu_top/pnr/$(stage).odb)))

SCAN_LANE_NETLIST ?= $(SCAN_DIR)/bdu_lane.v
SCAN_TOP_NETLIST  ?= $(SCAN_DIR)/bdu_top.v

SCAN_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# $(call write_scan_netlist,DATABASE,NETLIST)
define write_scan_netlist
	@test -n "$(1)" || { echo "scan-shift: no placed or routed database for $(notdir $(2))"; exit 1; }
	@mkdir -p $(dir $(2))
	@echo "scan-shift: $(2) from $(1)"
	DATABASE=$(1) NETLIST=$(2) TMPDIR=/tmp $(PNR) -exit flow/write_netlist.tcl > $(basename $(2)).log 2>&1 \
	  || (tail -20 $(basename $(2)).log; exit 1)
endef

$(SCAN_DIR)/bdu_lane.v: $(SCAN_LANE_DB) flow/write_netlist.tcl
	$(call write_scan_netlist,$(SCAN_LANE_DB),$@)

$(SCAN_DIR)/bdu_top.v: $(SCAN_TOP_DB) flow/write_netlist.tcl
	$(call write_scan_netlist,$(SCAN_TOP_DB),$@)

# The chain lengths come from tracing the netlists, unless SCAN_CHAINS names a
# file of plusargs to expect instead. The simulation runs even when the trace
# fails, so that a broken chain also shows in the shift.
scan-shift: $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) tests/scan/trace_chains.py tests/scan/bdu_scan_tb.sv \
  tests/scan/bdu_test_port_check.sv
	@mkdir -p $(SCAN_RUN_DIR)
	@rm -f $(SCAN_RUN_DIR)/trace.log $(SCAN_RUN_DIR)/sim.log
	@python3 tests/scan/trace_chains.py --top bdu_top --models $(SCAN_MODELS) --output $(SCAN_RUN_DIR)/chains.f \
	  $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) > $(SCAN_RUN_DIR)/trace.log 2>&1; trace=$$?; \
	  cat $(SCAN_RUN_DIR)/trace.log; \
	  TMPDIR=/tmp timeout 300 $(SIM) sim -f tests/scan/files.f -f $(or $(SCAN_CHAINS),$(SCAN_RUN_DIR)/chains.f) \
	    $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) --top bdu_scan_tb --seed 1 --threads $(TOOL_THREADS) -nospecify \
	    > $(SCAN_RUN_DIR)/sim.log 2>&1; sim=$$?; \
	  grep -E "^(INFO|FAIL|chain|SCAN)" $(SCAN_RUN_DIR)/sim.log; \
	  if [ $$sim -ne 0 ]; then grep -v -E "^(INFO|FAIL|chain|SCAN)" $(SCAN_RUN_DIR)/sim.log | tail -5; echo "scan-shift: simulator exit $$sim"; exit 1; fi; \
	  grep -qx "SCAN PASS" $(SCAN_RUN_DIR)/sim.log || { echo "scan-shift: no SCAN PASS line"; exit 1; }; \
	  grep -qx "TRACE PASS" $(SCAN_RUN_DIR)/trace.log || { echo "scan-shift: trace exit $$trace"; exit 1; }

.PHONY: scan-shift
