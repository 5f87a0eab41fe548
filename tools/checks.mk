# SIMULATION CHECKS
# $(call run_bench,NAME,SOURCES,TOP,OUT_DIR,TIMEOUT_S,PASS_LINE,SHOWN_LINES)
# The run fails on the simulator's exit code, and passes only with PASS_LINE on
# a line of its own. Lines starting with one of SHOWN_LINES are printed.
define run_bench
	@mkdir -p $(4)
	@rm -f $(4)/sim.log
	TMPDIR=/tmp timeout $(5) $(SIM) sim $(2) --top $(3) --seed 1 --threads $(TOOL_THREADS) \
	  > $(4)/sim.log 2>&1; status=$$?; \
	  grep -E "^($(7))" $(4)/sim.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(4)/sim.log; echo "$(1): simulator exit $$status"; exit 1; fi; \
	  grep -qx "$(6)" $(4)/sim.log || { tail -5 $(4)/sim.log; echo "$(1): no $(6) line"; exit 1; }
endef

# The product's RTL defines, for the simulator.
SIM_DEFINES = $(foreach define,$(RTL_DEFINES),+define+$(define))

# FOUR-STATE RESET CHECK
# Registers, latches and SRAM words start at X unless --x-initial or --two-state is given.
# The bench fails its first check when they do not.
XPROP_DIR ?= $(BUILD)/xprop

xprop:
	$(call run_bench,xprop,-f tests/xprop/files.f $(SIM_DEFINES),bdu_xprop_tb,$(XPROP_DIR)/rtl,120,XPROP PASS,INFO|FAIL|XPROP)

# An RTL case or if takes a branch on X, so a state register without its reset can still
# drive known outputs there. The netlists have no such optimism.
xprop-gates: synth-lane synth-top
	$(call run_bench,xprop-gates,-f tests/xprop/gates.f $(TOP_NETLIST) $(LANE_NETLIST),bdu_xprop_tb,$(XPROP_DIR)/gates,120,XPROP PASS,INFO|FAIL|XPROP)

# LANE UNIT BENCH
LANE_UNIT_DIR ?= $(BUILD)/lane_unit

test-lane-unit:
	$(call run_bench,lane unit bench,-f tests/lane/files.f $(SIM_DEFINES),bdu_lane_unit_tb,$(LANE_UNIT_DIR),300,BENCH PASS,INFO|FAIL|BENCH)

# REGISTERS BENCH
# The main-domain registers alone: the refusal hold checked cycle by cycle on
# each side of its bound, and the counters with their wrap.
REGISTERS_DIR ?= $(BUILD)/registers

test-registers:
	$(call run_bench,registers bench,-f tests/registers/files.f $(SIM_DEFINES),bdu_registers_tb,$(REGISTERS_DIR),120,BENCH PASS,INFO|FAIL|BENCH)

# TEST PORT CHECK
# The scan bench's check of test_mode and scan_en alone, on changes inside clk periods
# of 40, 36 and 7.2 ns: it must pass the first two and fail the third.
TEST_PORT_DIR ?= $(BUILD)/test_port_check

test-port-check:
	$(call run_bench,test-port-check,-f tests/scan/port_check.f,bdu_test_port_check_tb,$(TEST_PORT_DIR),60,CHECK PASS,INFO|FAIL|CHECK)

.PHONY: xprop xprop-gates test-lane-unit test-registers test-port-check
