# ==============================================================================
# eco.mk : gatesyn, laypnr and eqcheck runs of the respin revision
# ==============================================================================

ECO_BASE ?= $(BUILD)/final
ECO_DIR  ?= $(BUILD)/respin/eco
ECO_REVS ?= a

# Revision a is the base database with respin_a.tcl. The change takes no
# flop, so the scan chains stand as they are.
ECO_SCRIPT_a := eco/respin_a.tcl
ECO_START_a  := $(ECO_BASE)/vru.odb
ECO_AFTER_a  := $(ECO_BASE)/vru.def

# Databases whose netlist and parasitics are timed, the base among them
ECO_DB_base    := $(ECO_BASE)/vru.odb
ECO_DB_a       := $(ECO_DIR)/a/vru.odb
ECO_READY_base := $(ECO_BASE)/vru.def
ECO_READY_a    := $(ECO_DIR)/a/vru.odb

ECO_EQ_LIBS = $(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(CELL_LIB) $(SRAM_LIB))))

# ------------------------------------------------------------------------------
# Synthesis, layout edit, GDS and equivalence of one revision
# ------------------------------------------------------------------------------
# The GDS is streamed by the flow's own target from a results folder of the
# revision, so that the stream's LEF paths resolve as in the base build.
define eco_revision
$(ECO_DIR)/$(1)/synth/vru.v: $(ECO_DIR)/$(1)/rtl/.patched $(STAMPS)/sdc.sha $(STAMPS)/tools.sha
	rm -rf $(ECO_DIR)/$(1)/synth && mkdir -p $(ECO_DIR)/$(1)/synth
	$(GATESYN) --run-record $(ECO_DIR)/$(1)/synth/run.json tools/synth.tcl \
	    $(ECO_DIR)/$(1)/synth $(LOG_DEPTH) $(THREADS) $(FUNC_SDC) \
	    $(addprefix $(ECO_DIR)/$(1)/,$(RTL_FILES)) > $(ECO_DIR)/$(1)/synth/synth.log 2>&1

$(ECO_DIR)/$(1)/vru.odb $(ECO_DIR)/$(1)/vru.def &: $(ECO_AFTER_$(1)) $(ECO_SCRIPT_$(1)) eco/spare_cells.tcl
	mkdir -p $(ECO_DIR)/$(1)
	ECO_DB=$(ECO_START_$(1)) ECO_OUT=$(ECO_DIR)/$(1) \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) $(ECO_SCRIPT_$(1)) > $(ECO_DIR)/$(1)/eco.log 2>&1

$(ECO_DIR)/$(1)/vru.gds: $(ECO_DIR)/$(1)/vru.def
	mkdir -p $(ECO_DIR)/$(1)/orfs/results/sky130hd/vru/base $(ECO_DIR)/$(1)/orfs/logs/sky130hd/vru/base
	cp $(ECO_DIR)/$(1)/vru.def $(ECO_DIR)/$(1)/orfs/results/sky130hd/vru/base/6_final.def
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	    WORK_HOME=$(CURDIR)/$(ECO_DIR)/$(1)/orfs OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	    $(CURDIR)/$(ECO_DIR)/$(1)/orfs/objects/sky130hd_stream.lyt do-gds > $(ECO_DIR)/$(1)/gds.log 2>&1
	cp $(ECO_DIR)/$(1)/orfs/results/sky130hd/vru/base/6_final.gds $$@

.PHONY: respin-eco-synth-$(1) respin-eco-layout-$(1) respin-eco-eq-$(1)
respin-eco-synth-$(1): $(ECO_DIR)/$(1)/synth/vru.v
respin-eco-layout-$(1): $(ECO_DIR)/$(1)/vru.gds $(ECO_DIR)/$(1)/vru.v
respin-eco-eq-$(1): $(ECO_DIR)/$(1)/eq/.pass
endef

$(foreach rev,$(ECO_REVS),$(eval $(call eco_revision,$(rev))))

# ------------------------------------------------------------------------------
# Equivalence of a revision's netlist with its patched RTL
# ------------------------------------------------------------------------------
# eqcheck proves the netlist written from the edited database against the
# patched RTL. Scan is held off, and scan_out, which the RTL ties low, is
# taken off both sides. $(call eco_equivalence,NETLIST,SOURCE,FOLDER) writes
# the job; SOURCE holds the patched rtl/.
define eco_equivalence
rm -rf $(3) && mkdir -p $(3)/in
$(GATESYN) ref --top vru -G LOG_DEPTH=$(LOG_DEPTH) --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIB)) \
    --remove-port scan_out --findings $(3)/in/ref.found -o $(3)/in/ref.v \
    $(addprefix $(2)/,$(RTL_FILES)) > $(3)/ref.log 2>&1
python3 -c "$$ECO_NO_SCAN_OUT" $(1) $(3)/in/vru.v
if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(3)/in/ref.found; \
    then unknowns='-e s|@REGISTERS@|free| -e s|@GOLDEN_X@|dont_care|'; \
    else unknowns='-e s|@REGISTERS@|paired| -e s|@GOLDEN_X@|free|'; fi; \
sed -e "s|@LIBS@|$(ECO_EQ_LIBS)|" -e "s|@THREADS@|$(THREADS)|" $$unknowns tools/eco_eqcheck.yaml > $(3)/job.yaml
endef

$(ECO_DIR)/%/eq/.pass: $(ECO_DIR)/%/vru.v $(ECO_DIR)/%/rtl/.patched tools/eco_eqcheck.yaml
	$(call eco_equivalence,$(ECO_DIR)/$*/vru.v,$(ECO_DIR)/$*,$(ECO_DIR)/$*/eq)
	cd $$(realpath $(ECO_DIR)/$*/eq) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1
	touch $@

# The patched RTL synthesized again against the patched RTL itself, which
# needs no layout and runs in CI
define eco_synth_equivalence
.PHONY: respin-synth-eq-$(1)
respin-synth-eq-$(1): $(ECO_DIR)/$(1)/synth/vru.v $(ECO_DIR)/$(1)/rtl/.patched tools/eqcheck.yaml
	$$(call eco_synth_job,$(ECO_DIR)/$(1),$(ECO_DIR)/$(1),$(ECO_DIR)/$(1)/synth_eq)
	cd $$$$(realpath $(ECO_DIR)/$(1)/synth_eq) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1
endef

# The base's own job, as in tools.mk: $(call eco_synth_job,SYNTH_FROM,RTL_FROM,FOLDER)
define eco_synth_job
rm -rf $(3) && mkdir -p $(3)/in
$(GATESYN) ref --top vru -G LOG_DEPTH=$(LOG_DEPTH) --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIB)) \
    --findings $(3)/in/ref.found -o $(3)/in/ref.v $(addprefix $(2)/,$(RTL_FILES)) > $(3)/ref.log 2>&1
cp $(1)/synth/vru.v $(3)/in/vru.v
cp -r $(1)/synth/stages $(3)/in/stages
if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(3)/in/ref.found; \
    then unknowns='-e s|@REGISTERS@|free| -e s|@GOLDEN_X@|dont_care|'; \
    else unknowns='-e s|@REGISTERS@|paired| -e s|@GOLDEN_X@|free|'; fi; \
sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@THREADS@|$(THREADS)|" $$unknowns tools/eqcheck.yaml > $(3)/job.yaml
endef

$(foreach rev,$(ECO_REVS),$(eval $(call eco_synth_equivalence,$(rev))))

# Revision a, in its synthesis and in its layout, against the base RTL,
# which lacks change (a): each proof must end in a difference (exit 1), and
# no answer counts as a miss.
.PHONY: respin-synth-eq-bad respin-eco-eq-bad
respin-synth-eq-bad: $(ECO_DIR)/a/synth/vru.v $(STAMPS)/rtl.sha tools/eqcheck.yaml
	$(call eco_synth_job,$(ECO_DIR)/a,.,$(ECO_DIR)/synth_eq_bad)
	cd $$(realpath $(ECO_DIR)/synth_eq_bad) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; test $$? -eq 1

respin-eco-eq-bad: $(ECO_DIR)/a/vru.v $(STAMPS)/rtl.sha tools/eco_eqcheck.yaml
	$(call eco_equivalence,$(ECO_DIR)/a/vru.v,.,$(ECO_DIR)/eq_bad)
	cd $$(realpath $(ECO_DIR)/eq_bad) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; test $$? -eq 1

# The netlist copy without the scan_out port, and with every scan data input
# tied low. The job holds scan_en at 0, which every flop's scan enable
# follows, so no scan data input is read; tied off, the spare flops on the
# chains, which have no partner in the RTL, reach nothing. A scan enable
# left high would still load the tied value and show as a difference.
define ECO_NO_SCAN_OUT
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r",\s*\n\s*scan_out\);", ");", text, count=1)
text, outputs = re.subn(r"\n\s*output \[8:0\] scan_out;", "\n wire [8:0] scan_out;", text, count=1)
if ports != 1 or outputs != 1:
    sys.exit("eco: scan_out not found in " + sys.argv[1])
text, links = re.subn(r"\.SCD\((?:\\\S+ |[^)]*)\)", ".SCD(1'b0)", text)
if links == 0:
    sys.exit("eco: no scan data input found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
endef
export ECO_NO_SCAN_OUT

# ------------------------------------------------------------------------------
# Netlist and parasitics of a database
# ------------------------------------------------------------------------------
define eco_views
$(ECO_DIR)/$(1)/vru.v $(ECO_DIR)/$(1)/vru_ss.spef $(ECO_DIR)/$(1)/vru_ff.spef &: $(ECO_READY_$(1)) eco/extract.tcl
	mkdir -p $(ECO_DIR)/$(1)
	ECO_DB=$(ECO_DB_$(1)) ECO_OUT=$(ECO_DIR)/$(1) \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) eco/extract.tcl > $(ECO_DIR)/$(1)/extract.log 2>&1
endef

$(foreach rev,base $(ECO_REVS),$(eval $(call eco_views,$(rev))))
