# ==============================================================================
# tools.mk : gatesyn, laypnr and eqcheck invocations
# ==============================================================================

THREADS   ?= 8
LOG_DEPTH ?= 256
BUILD     ?= build/vru
STAMPS    ?= $(BUILD)/stamps

DESIGN_JSON ?= design.json
FLOW_CONFIG ?= flow/config.mk
RTL_FILES   ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
FUNC_SDC  ?= constraints/vru_func.sdc

GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck

LIB_DIR  := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB := $(LIB_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(LIB_DIR)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
            $(LIB_DIR)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

empty :=
space := $(empty) $(empty)
comma := ,

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_DIR := $(BUILD)/synth
SYNTH_NET := $(SYNTH_DIR)/vru.v

$(SYNTH_NET): $(STAMPS)/rtl.sha $(STAMPS)/sdc.sha $(STAMPS)/tools.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    $(SYNTH_DIR) $(LOG_DEPTH) $(THREADS) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1

# ------------------------------------------------------------------------------
# Layout: the ORFS flow run by laypnr on the synthesized netlist
# ------------------------------------------------------------------------------
ORFS_HOME   := $(BUILD)/orfs
ORFS_RESULT := $(ORFS_HOME)/results/sky130hd/vru/base
PLACE_DEF   := $(BUILD)/place/vru.def

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
           WORK_HOME=$(CURDIR)/$(ORFS_HOME) \
           OPENROAD_EXE=$(LAYPNR) \
           SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NET) \
           NUM_CORES=$(THREADS)

# After detailed routing, laypnr's own repair on extracted wires runs before
# the flow's route hook. The hold margin there covers the fast corner's OCV.
export POST_DETAIL_ROUTE_TCL := $(CURDIR)/tools/route_repair.tcl
export ROUTED_HOLD_MARGIN    := 0.05

$(PLACE_DEF): $(SYNTH_NET) $(STAMPS)/flow.sha
	$(ORFS) place
	mkdir -p $(dir $@)
	cp $(ORFS_RESULT)/3_place.odb $(BUILD)/place/vru.odb
	ODB_FILE=$(BUILD)/place/vru.odb DEF_FILE=$@ \
	    $(LAYPNR) -exit -no_init tools/write_def.tcl > $(BUILD)/place/write_def.log 2>&1

# ------------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# ------------------------------------------------------------------------------
# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below. Registers are
# paired one to one unless the reference holds unknown values, which only a
# check with free registers can take as don't-care.
EQ_DIR  := $(BUILD)/eq
EQ_LIBS := $(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(CELL_LIB) $(SRAM_LIB))))

.PHONY: eq
eq: $(SYNTH_NET)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top vru -G LOG_DEPTH=$(LOG_DEPTH) --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIB)) \
	    --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	cp $(SYNTH_NET) $(EQ_DIR)/in/vru.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.found; \
	    then unknowns='-e s|@REGISTERS@|free| -e s|@GOLDEN_X@|dont_care|'; \
	    else unknowns='-e s|@REGISTERS@|paired| -e s|@GOLDEN_X@|free|'; fi; \
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@THREADS@|$(THREADS)|" $$unknowns tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1
