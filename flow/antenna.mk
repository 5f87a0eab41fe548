# STRICTER ANTENNA CHECK
# The top's GDS holds the lanes whole, so nets across a lane edge are judged
# with the gates and diodes on both sides.
ANTENNA_DIR ?= $(BUILD)/antenna
ANTENNA_THREADS ?= $(or $(TOOL_THREADS),4)
ANTENNA_TIMEOUT ?= 3600
TOP_GDS ?= $(TOP_DIR)/pnr/final.gds

antenna-top:
	python3 flow/check_antenna.py --gds $(TOP_GDS) --top bdu_top --out $(ANTENNA_DIR)/bdu_top \
	  --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

.PHONY: antenna-top
