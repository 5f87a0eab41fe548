# REVISION 2 OF THE TOP
# Laid into the released 1.0 routed top as a metal-only change, runs/eco1.rst.
# Its sources are the 1.0 sources with the patches of eco/ applied, in the
# build folder, and the 1.0 sources and layouts stay as they are.
REV2_DIR      ?= build/rev2
REV2_PNR_DIR  := $(REV2_DIR)/pnr
REV2_SYNTH    := $(REV2_DIR)/synth
REV2_NETLIST  := $(REV2_SYNTH)/bdu_top.v
REV2_RTL      ?= $(call design_files,designs/bdu_top_rev2.json)
REV2_SIGNOFF  ?= build/signoff/bdu_top_rev2

REV2_PNR_ENV = PNR_DIR=$(REV2_PNR_DIR) SDC_FILE=$(TOP_SDC) LANE_LEF=$(LANE_LEF) \
  LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) TMPDIR=/tmp

.PHONY: synth-rev2 equiv-rev2 eco1 gds-rev2 equiv-rev2-layout check-spares-rev2 signoff-rev2 picture-rev2

synth-rev2: $(REV2_NETLIST)
eco1: $(REV2_PNR_DIR)/final.def
gds-rev2: $(REV2_PNR_DIR)/final.gds
picture-rev2: doc/top_eco1.png

# SYNTHESIS OF THE PATCHED RTL
# The reference for the sign-off's equivalence check. The layout keeps the
# 1.0 cells and takes the change in spare cells.
$(REV2_NETLIST): export LANE_LIB = $(LANE_LIB_SLOW)
$(REV2_NETLIST): export LANE_LEF := $(LANE_LEF)
$(REV2_NETLIST): $(REV2_SOURCES) $(TOP_SDCS) tools/synth.tcl $(LANE_LIB_SLOW)
	$(call synthesize,bdu_top,$(REV2_SYNTH),constraints/bdu_top_func.sdc,$(REV2_RTL))

equiv-rev2: $(REV2_NETLIST)
	$(call prove_equal,bdu_top,$(REV2_SYNTH),$(REV2_RTL),clk hclk,bdu_lane)

# METAL-ONLY CHANGE
# The released routed top is copied in unchanged, and the change is a stage
# of its own on that copy.
$(REV2_PNR_DIR)/8_release.odb: $(TOP_PNR_DIR)/final.def
	mkdir -p $(REV2_PNR_DIR)
	cp $(TOP_PNR_DIR)/final.odb $@

$(REV2_PNR_DIR)/9_eco1.odb: flow/top/eco1.tcl flow/top/eco1_query.tcl flow/eco_common.tcl $(TOP_STAGE_SCRIPTS) \
    $(REV2_PNR_DIR)/8_release.odb
	$(REV2_PNR_ENV) $(PNR) -exit -threads $(PNR_THREADS) flow/top/eco1.tcl > $(REV2_PNR_DIR)/eco1.log 2>&1 \
	  || (tail -20 $(REV2_PNR_DIR)/eco1.log; exit 1)
	grep "^eco:" $(REV2_PNR_DIR)/eco1.log
	tail -1 $(REV2_PNR_DIR)/reports/9_eco1_spares.rpt

$(REV2_PNR_DIR)/final.def: $(REV2_PNR_DIR)/9_eco1.odb
	cp $(REV2_PNR_DIR)/9_eco1.odb $(REV2_PNR_DIR)/final.odb
	cp $(REV2_PNR_DIR)/9_eco1.v $(REV2_PNR_DIR)/final.v
	cp $(REV2_PNR_DIR)/9_eco1.def $@

$(REV2_PNR_DIR)/final.gds: $(REV2_PNR_DIR)/final.def flow/top/gds.py $(LANE_GDS) $(LANE_LEF)
	DEF_FILE=$(REV2_PNR_DIR)/final.def GDS_FILE=$@ LANE_LEF=$(LANE_LEF) LANE_GDS=$(LANE_GDS) \
	  klayout -zz -r flow/top/gds.py > $(REV2_PNR_DIR)/gds.log 2>&1 || (tail -20 $(REV2_PNR_DIR)/gds.log; exit 1)

# The highlights need the viewer's own mode, which reads its script from a file.
doc/top_eco1.png: flow/top/picture_eco.tcl $(REV2_PNR_DIR)/final.def
	echo "source flow/top/picture_eco.tcl" > $(REV2_PNR_DIR)/picture_eco_run.tcl
	echo "exit" >> $(REV2_PNR_DIR)/picture_eco_run.tcl
	PICTURE_DEF=$(REV2_PNR_DIR)/final.def PICTURE_FILE=$@ LANE_LEF=$(LANE_LEF) \
	  PICTURE_CHANGES="$(REV2_PNR_DIR)/reports/9_eco1_changes.rpt $(REV2_PNR_DIR)/reports/9_eco1_spares.rpt" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui $(REV2_PNR_DIR)/picture_eco_run.tcl > $(REV2_PNR_DIR)/picture_eco.log 2>&1
	test -s $@

# CHECKS OF THE CHANGE
# The layout's netlist against the patched RTL, and the spare groups with the
# cells that the change took.
equiv-rev2-layout: $(REV2_PNR_DIR)/final.def $(REV2_SOURCES)
	$(call prove_layout_equal,bdu_top,$(REV2_PNR_DIR)/final.odb,$(REV2_DIR)/equiv_layout,$(REV2_RTL),clk hclk,bdu_lane)

check-spares-rev2: $(REV2_PNR_DIR)/final.def
	CHECK_DEF=$(REV2_PNR_DIR)/final.def SPARE_RADIUS=150 SPARE_GROUPS_MIN=25 LANE_LEF=$(LANE_LEF) \
	  SPARE_USED=$(REV2_PNR_DIR)/reports/9_eco1_spares.rpt $(OPENROAD) -exit flow/check_spares.tcl

signoff-rev2: $(REV2_PNR_DIR)/final.gds $(REV2_NETLIST)
	signoff run signoff/bdu_top_rev2.toml $(SIGNOFF_FLAGS) --out $(REV2_SIGNOFF)

# FOUR-STATE RESET CHECK
# Both runs take the patched bench, which expects the new ID. The RTL run
# takes the patched sources, the netlist run the layout netlists that the scan
# check simulates.
REV2_XPROP_DIR := $(REV2_DIR)/xprop

xprop-rev2: $(REV2_SOURCES)
	mkdir -p $(REV2_XPROP_DIR)
	sed -e 's|^rtl/|$(REV2_DIR)/src/rtl/|' -e 's|^tests/|$(REV2_DIR)/src/tests/|' tests/xprop/files.f \
	  > $(REV2_XPROP_DIR)/rtl.f
	$(call run_xprop,$(REV2_XPROP_DIR)/rtl.f,$(REV2_XPROP_DIR)/rtl)

xprop-rev2-layout: $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(REV2_SOURCES)
	mkdir -p $(REV2_XPROP_DIR)
	sed -e 's|^build/bdu_top/synth/bdu_top.v$$|$(SCAN_TOP_NETLIST)|' \
	  -e 's|^build/bdu_lane/synth/bdu_lane.v$$|$(SCAN_LANE_NETLIST)|' \
	  -e 's|^tests/|$(REV2_DIR)/src/tests/|' tests/xprop/gates.f > $(REV2_XPROP_DIR)/layout.f
	grep -qx "$(SCAN_TOP_NETLIST)" $(REV2_XPROP_DIR)/layout.f
	$(call run_xprop,$(REV2_XPROP_DIR)/layout.f,$(REV2_XPROP_DIR)/layout)

.PHONY: xprop-rev2 xprop-rev2-layout
