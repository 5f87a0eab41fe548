# HAND-OFF BUDGETS AND SCAN DESCRIPTION
# Read after flow/top.mk and tools/scan.mk, whose sign-off runs, flat clock
# reports and scan netlists these take.
HANDOFF_EXTRA_DIR    ?= $(BUILD)/handoff_extra
BUDGETS_DIR          ?= $(HANDOFF_EXTRA_DIR)/budgets
SCAN_DESCRIPTION_DIR ?= $(HANDOFF_EXTRA_DIR)/scan
INSERTION_DIR         = $(BUDGETS_DIR)/insertion

# PORT BUDGETS AND CLOCK INSERTION
# clk comes from the flat clock check. That check leaves hclk out, so both
# clocks are measured again in the same way and clk must agree with it.
handoff-budgets:
	rm -rf $(BUDGETS_DIR)
	mkdir -p $(BUDGETS_DIR) $(INSERTION_DIR)
	python3 flow/write_budgets.py ports signoff/$(LANE_NAME).toml $(LANE_SIGNOFF)/layout/final.v \
	  $(LANE_SIGNOFF)/report.json $(BUDGETS_DIR)/bdu_lane_ports.tcl
	python3 flow/write_budgets.py ports signoff/$(TOP_NAME).toml $(TOP_SIGNOFF)/layout/final.v \
	  $(TOP_SIGNOFF)/report.json $(BUDGETS_DIR)/bdu_top_ports.tcl
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner INSERTION_REPORT=$(INSERTION_DIR)/insertion_$$corner.rpt $(FLAT_ENV) \
	    $(STA) -no_splash -threads $(PNR_THREADS) -exit flow/clock_insertion.tcl \
	    > $(INSERTION_DIR)/insertion_$$corner.log 2>&1 || { tail -5 $(INSERTION_DIR)/insertion_$$corner.log; exit 1; }; \
	  grep "^PASS\|^FAIL\|^INFO" $(INSERTION_DIR)/insertion_$$corner.log; \
	  python3 flow/write_budgets.py latency --corner $$corner --runs "$(TOP_SIGNOFF) and $(LANE_SIGNOFF)" \
	    $(FLAT_DIR)/flat_clock_$$corner.rpt $(INSERTION_DIR)/insertion_$$corner.rpt \
	    $(BUDGETS_DIR)/bdu_top_clock_latency_$$corner.sdc || exit 1; \
	done

# SCAN DESCRIPTION
# The chains as traced in the netlists that make scan-shift simulates.
scan-description: $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) tests/scan/trace_chains.py constraints/bdu_top_shift.sdc
	rm -rf $(SCAN_DESCRIPTION_DIR)
	mkdir -p $(SCAN_DESCRIPTION_DIR)
	python3 tests/scan/trace_chains.py --top bdu_top --models $(SCAN_MODELS) \
	  --description $(SCAN_DESCRIPTION_DIR)/bdu_top_scan --shift-constraints constraints/bdu_top_shift.sdc \
	  $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) > $(SCAN_DESCRIPTION_DIR)/trace.log 2>&1; status=$$?; \
	  grep "FAULT\|^coverage\|^TRACE" $(SCAN_DESCRIPTION_DIR)/trace.log; exit $$status

# The description against the chain lengths that the last scan-shift run measured.
check-scan-description: scan-description
	python3 tests/scan/check_description.py $(SCAN_DESCRIPTION_DIR)/bdu_top_scan.json $(SCAN_RUN_DIR)/sim.log

.PHONY: handoff-budgets scan-description check-scan-description
