# ==============================================================================
# views.mk : laypnr from clock tree to GDS, and hand-off views
# ==============================================================================

BACKEND_CONFIG ?= $(CURDIR)/$(FLOW_CONFIG)
STAGE_FLOW      = $(ORFS) DESIGN_CONFIG=$(BACKEND_CONFIG)
ORFS_REPORTS   := $(ORFS_HOME)/reports/sky130hd/vru/base
STREAM_LYT     := $(CURDIR)/$(ORFS_HOME)/objects/sky130hd_stream.lyt

CTS_DEF   := $(BUILD)/cts/vru.def
GRT_DEF   := $(BUILD)/grt/vru.def
ROUTE_DEF := $(BUILD)/route/vru.def
FINAL_DEF := $(BUILD)/final/vru.def
VIEWS     := $(BUILD)/views

# Database, DEF and timing summary of a stage: $(call keep_stage,RESULT,FOLDER)
define keep_stage
mkdir -p $(BUILD)/$(2)
cp $(ORFS_RESULT)/$(1).odb $(BUILD)/$(2)/vru.odb
cp $(ORFS_RESULT)/$(1).def $(BUILD)/$(2)/vru.def
cp $(ORFS_REPORTS)/$(1)_summary.rpt $(BUILD)/$(2)/summary.rpt
endef

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------
.PHONY: cts grt route final
cts:   $(CTS_DEF)
grt:   $(GRT_DEF)
route: $(ROUTE_DEF)
final: $(FINAL_DEF)

$(CTS_DEF): $(PLACE_DEF) $(STAMPS)/sdc.sha $(STAMPS)/backend.sha
	$(STAGE_FLOW) do-cts
	$(call keep_stage,4_cts,cts)

$(GRT_DEF): $(CTS_DEF)
	$(STAGE_FLOW) do-5_1_grt
	$(call keep_stage,5_1_grt,grt)

$(ROUTE_DEF): $(GRT_DEF) $(STAMPS)/route_repair.sha
	$(STAGE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(BUILD)/route
	cp $(ORFS_RESULT)/5_route.odb $(BUILD)/route/vru.odb
	cp $(ORFS_RESULT)/5_route.def $@

# The GDS is streamed from the final database's DEF, and every view below
# is written from that database
$(FINAL_DEF): $(ROUTE_DEF)
	$(STAGE_FLOW) do-finish
	$(STAGE_FLOW) $(STREAM_LYT) do-gds
	$(call keep_stage,6_final,final)
	cp $(ORFS_RESULT)/6_final.gds $(BUILD)/final/vru.gds
	cp $(ORFS_RESULT)/6_final.v $(BUILD)/final/vru.v

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each corner's Liberty and SPEF come from a session of their own, because
# with several corners loaded the fast view takes the slow clock-to-output.
# The views' constraints drop the driving cells, which would otherwise be
# counted into every arc of the model.
VIEW_CELL_LIBS := $(LIB_DIR)/sky130_fd_sc_hd/lib
VIEW_MACRO_LIB  = $(or $(MACRO_VIEWS),build/macros)/$(SRAM_NAME).lib
VIEW_RULES     := $(PDK_ROOT)/sky130A/libs.tech/openlane

VIEW_LIB_ss := $(VIEW_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEW_LIB_tt := $(VIEW_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_LIB_ff := $(VIEW_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
VIEW_RC_ss  := $(VIEW_RULES)/rules.openrcx.sky130A.max.calibre
VIEW_RC_tt  := $(VIEW_RULES)/rules.openrcx.sky130A.nom.calibre
VIEW_RC_ff  := $(VIEW_RULES)/rules.openrcx.sky130A.min.calibre

FINAL_ODB ?= $(BUILD)/final/vru.odb
FINAL_GDS ?= $(BUILD)/final/vru.gds
VIEW_SDC   = $(VIEWS)/timing_model.sdc

.PHONY: views
views: $(VIEWS)/vru.gds $(VIEWS)/vru.lef $(VIEWS)/vru.v \
       $(foreach corner,ss tt ff,$(VIEWS)/vru_$(corner).lib $(VIEWS)/vru_$(corner).spef) \
       $(VIEWS)/vru_func.sdc $(VIEWS)/vru_shift.sdc

$(VIEWS)/vru.gds: $(FINAL_DEF) scripts/gds_pins.py
	mkdir -p $(VIEWS)
	python3 scripts/gds_pins.py $(FINAL_GDS) $@ > $(VIEWS)/gds.log 2>&1

$(VIEWS)/vru.lef $(VIEWS)/vru.v &: $(FINAL_DEF) flow/views_abstract.tcl
	mkdir -p $(VIEWS)
	VIEW_DB=$(FINAL_ODB) VIEW_LIB="$(VIEW_LIB_tt) $(VIEW_MACRO_LIB)" VIEW_DIR=$(VIEWS) \
	    $(LAYPNR) -exit -no_init flow/views_abstract.tcl > $(VIEWS)/abstract.log 2>&1

$(VIEW_SDC): constraints/vru_func.sdc
	mkdir -p $(VIEWS)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS)/vru_%.lib $(VIEWS)/vru_%.spef: $(FINAL_DEF) $(VIEW_SDC) flow/views_timing.tcl
	VIEW_DB=$(FINAL_ODB) VIEW_CORNER=$* VIEW_LIB="$(VIEW_LIB_$*) $(VIEW_MACRO_LIB)" \
	    VIEW_RC=$(VIEW_RC_$*) VIEW_SDC=$(VIEW_SDC) VIEW_DIR=$(VIEWS) \
	    $(LAYPNR) -exit -no_init flow/views_timing.tcl > $(VIEWS)/timing_$*.log 2>&1

$(VIEWS)/vru_%.sdc: constraints/vru_%.sdc $(FINAL_DEF) flow/views_sdc.tcl
	VIEW_DB=$(FINAL_ODB) VIEW_MODE_SDC=$< VIEW_SLOW_LIB="$(VIEW_LIB_ss) $(VIEW_MACRO_LIB)" \
	    VIEW_FAST_LIB="$(VIEW_LIB_ff) $(VIEW_MACRO_LIB)" VIEW_OUT=$@ \
	    $(LAYPNR) -exit -no_init flow/views_sdc.tcl > $(VIEWS)/sdc_$*.log 2>&1
