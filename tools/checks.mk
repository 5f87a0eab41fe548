# FOUR-STATE RESET CHECK
# Registers, latches and SRAM words start at X unless --x-initial or --two-state is given.
# The bench fails its first check when they do not.
XPROP_DIR   ?= build/xprop
XPROP_FILES ?= tests/xprop/files.f

# $(call run_xprop,FILE_LIST,OUT_DIR)
define run_xprop
	@mkdir -p $(2)
	@rm -f $(2)/sim.log
	TMPDIR=/tmp timeout 120 $(SIM) sim -f $(1) --top bdu_xprop_tb --seed 1 --threads $(TOOL_THREADS) \
	  > $(2)/sim.log 2>&1; status=$$?; \
	  grep -E "^(INFO|FAIL|XPROP)" $(2)/sim.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(2)/sim.log; echo "xprop: simulator exit $$status"; exit 1; fi; \
	  grep -qx "XPROP PASS" $(2)/sim.log || { echo "xprop: no XPROP PASS line"; exit 1; }
endef

xprop:
	$(call run_xprop,$(XPROP_FILES),$(XPROP_DIR)/rtl)

# An RTL case or if takes a branch on X, so a state register without its reset can still
# drive known outputs there. The netlists have no such optimism.
xprop-gates: synth-lane synth-top
	$(call run_xprop,tests/xprop/gates.f,$(XPROP_DIR)/gates)

# LANE UNIT BENCH
LANE_UNIT_DIR ?= build/lane_unit

test-lane-unit:
	@mkdir -p $(LANE_UNIT_DIR)
	TMPDIR=/tmp timeout 300 $(SIM) sim -f tests/lane/files.f --top bdu_lane_unit_tb --seed 1 \
	  > $(LANE_UNIT_DIR)/sim.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then tail -5 $(LANE_UNIT_DIR)/sim.log; echo "lane unit bench: simulator exit $$status"; exit 1; fi; \
	  grep -qx "BENCH PASS" $(LANE_UNIT_DIR)/sim.log || { tail -5 $(LANE_UNIT_DIR)/sim.log; echo "lane unit bench: no BENCH PASS line"; exit 1; }
	@tail -2 $(LANE_UNIT_DIR)/sim.log

# TEST PORT CHECK
# The scan bench's check of test_mode and scan_en alone, on changes inside clk periods
# of 40, 36 and 7.2 ns: it must pass the first two and fail the third.
TEST_PORT_DIR ?= build/test_port_check

test-port-check:
	@mkdir -p $(TEST_PORT_DIR)
	@rm -f $(TEST_PORT_DIR)/sim.log
	TMPDIR=/tmp timeout 60 $(SIM) sim -f tests/scan/port_check.f --top bdu_test_port_check_tb --seed 1 \
	  > $(TEST_PORT_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E "^(INFO|FAIL|CHECK)" $(TEST_PORT_DIR)/sim.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(TEST_PORT_DIR)/sim.log; echo "test-port-check: simulator exit $$status"; exit 1; fi; \
	  grep -qx "CHECK PASS" $(TEST_PORT_DIR)/sim.log || { echo "test-port-check: no CHECK PASS line"; exit 1; }

.PHONY: xprop xprop-gates test-lane-unit test-port-check
