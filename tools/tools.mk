SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

TOOL_THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES)
define synthesize
	@mkdir -p $(2)
	TMPDIR=/tmp RTL_DEFINES="$(RTL_DEFINES)" $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	  || (tail -20 $(2)/synth.log; exit 1)
	@grep -h "FLOW-040\|ERROR" $(2)/synth.log
endef

# EQUIVALENCE
# The checker refuses links in its paths and inputs in its own folder, so the job runs in
# the real folder with its inputs one level below.
# $(call prove_equal,TOP,SYNTH_DIR,RTL_FILES,CLOCKS,BLACK_BOXES)
define prove_equal
	rm -rf $(2)/equiv
	mkdir -p $(2)/equiv/inputs
	$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach box,$(5),--blackbox $(box)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  --findings $(2)/equiv/findings.txt -o $(2)/equiv/inputs/reference.v $(3) \
	  > $(2)/equiv/reference.log 2>&1 || (tail -20 $(2)/equiv/reference.log; exit 1)
	cp $(2)/$(1).v $(2)/equiv/inputs/netlist.v
	cp -r $(2)/stages $(2)/equiv/inputs/stages
	sed -e 's|@TOP@|$(1)|g' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(realpath $(SLOW_LIBS))))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(4)))|" \
	  -e 's|@CONTROL_RULE@|$(if $(word 2,$(4)),off,on)|' \
	  -e 's|@THREADS@|$(TOOL_THREADS)|' \
	  tools/equiv.yaml > $(2)/equiv/job.yaml
	cd $$(realpath $(2)/equiv) && /usr/bin/time -f "%e s" -o time.txt \
	  $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; cat time.txt; exit $$status
endef

# EQUIVALENCE OF A LAYOUT
# The layout netlist is written from the stage's database, its scan outputs are made
# internal, and scan_en is held at 0, so the chains and their muxes are left out.
# $(call prove_layout_equal,TOP,DATABASE,OUT_DIR,RTL_FILES,CLOCKS,BLACK_BOXES)
define prove_layout_equal
	rm -rf $(3)
	mkdir -p $(3)/inputs
	echo "read_db $(2)" > $(3)/write_netlist.tcl
	echo "write_verilog $(3)/layout.v" >> $(3)/write_netlist.tcl
	$(PNR) -exit $(3)/write_netlist.tcl > $(3)/write_netlist.log 2>&1 \
	  || (tail -20 $(3)/write_netlist.log; exit 1)
	python3 flow/hide_scan_outputs.py $(3)/layout.v $(3)/inputs/netlist.v
	$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach box,$(6),--blackbox $(box)) $(foreach define,$(RTL_DEFINES),-D $(define)) --remove-port scan_out \
	  --findings $(3)/findings.txt -o $(3)/inputs/reference.v $(4) \
	  > $(3)/reference.log 2>&1 || (tail -20 $(3)/reference.log; exit 1)
	sed -e 's|@TOP@|$(1)|g' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(realpath $(SLOW_LIBS))))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(5)))|" \
	  -e 's|@CONTROL_RULE@|$(if $(word 2,$(5)),off,on)|' \
	  -e 's|@THREADS@|$(TOOL_THREADS)|' \
	  tools/equiv_layout.yaml > $(3)/job.yaml
	cd $$(realpath $(3)) && /usr/bin/time -f "%e s" -o time.txt \
	  $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -2 equiv.log; cat time.txt; exit $$status
endef
