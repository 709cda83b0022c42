TOP     := build/bpu_top
TOP_RTL ?= $(FLOW_ROOT)/rtl

.PHONY: top-synth top-views top-floorplan top-pdn top-global top-place

# LIBRARIES
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SLOW_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
FAST_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))
TYPICAL_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export PLATFORM_DIR SLOW_LIBS FAST_LIBS TYPICAL_LIBS CELL_LEFS SRAM_LEF SRAM_LIB

# PARTITION VIEWS
# The top is placed against an abstract and timing model of the placed
# partition, each corner written in a session of its own. They stand apart
# from the routed partition's hand-off views in $(BANK)/views, which
# BANK_VIEWS=$(BANK)/views selects once the partition is routed.
BANK_ODB    ?= $(BANK)/detail_place.odb
PLACED_VIEWS = $(BANK)/views/placed
BANK_VIEWS  ?= $(PLACED_VIEWS)
BANK_LEF     = $(BANK_VIEWS)/bpu_bank.lef
BANK_SLOW    = $(BANK_VIEWS)/bpu_bank_slow.lib

export BANK_LEF BANK_SLOW

$(PLACED_VIEWS)/views.hash: $(BANK_ODB) FORCE
	$(call stamp,$(BANK_ODB) flow/bpu_top/bank_views.tcl constraints/bpu_bank.flow.sdc,$(BANK_ODB))

PLACED_VIEW_FILES = $(PLACED_VIEWS)/bpu_bank.lef $(foreach corner,slow fast typical,$(PLACED_VIEWS)/bpu_bank_$(corner).lib)

$(PLACED_VIEW_FILES) &: $(PLACED_VIEWS)/views.hash
	$(foreach corner,slow fast typical,BANK_ODB=$(BANK_ODB) VIEWS=$(PLACED_VIEWS) VIEW_CORNER=$(corner) \
		$(OPENROAD) -log $(PLACED_VIEWS)/$(corner).log flow/bpu_top/bank_views.tcl </dev/null &&) true

top-views: $(PLACED_VIEW_FILES)

# SYNTHESIS
ORFS_TOP = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/bpu_top/config.mk \
	FLOW_ROOT=$(FLOW_ROOT) TOP_RTL=$(TOP_RTL) \
	WORK_HOME=$(abspath $(TOP))/orfs NUM_CORES=$(NUM_CORES) CORNER=WC \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'
ORFS_TOP_RESULTS = $(TOP)/orfs/results/asap7/bpu_top/base

TOP_SYNTH_INPUTS = $(sort $(wildcard $(TOP_RTL)/*.v)) flow/bpu_top/config.mk flow/bpu_top/canonicalize.tcl flow/synth.tcl constraints/bpu_top.flow.sdc

$(TOP)/synth.hash: FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(ORFS_TOP))

$(TOP)/synth.v: $(TOP)/synth.hash
	rm -rf $(TOP)/orfs
	$(ORFS_TOP) do-yosys-canonicalize do-yosys
	cp $(ORFS_TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/bpu_top/base/synth_stat.txt $(TOP)/synth_stat.txt

top-synth: $(TOP)/synth.v

# OWN STAGES
# Every stage reads the one before it and saves its own database. A stage
# reruns when the hash of its script, constraints or views changes.
TOP_COMMON = flow/bpu_top/open.tcl constraints/bpu_top.flow.sdc $(BANK_LEF) $(BANK_SLOW)
TOP_RUN    = TOP_DIR=$(TOP) $(OPENROAD)

$(TOP)/floorplan.hash: FORCE
	$(call stamp,flow/bpu_top/floorplan.tcl $(TOP_COMMON),floorplan)

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash $(TOP)/synth.v $(BANK_LEF) $(BANK_SLOW)
	$(TOP_RUN) -log $(TOP)/floorplan.log flow/bpu_top/floorplan.tcl

$(TOP)/pdn.hash: FORCE
	$(call stamp,flow/bpu_top/pdn.tcl $(TOP_COMMON),pdn)

$(TOP)/pdn.odb: $(TOP)/pdn.hash $(TOP)/floorplan.odb
	$(TOP_RUN) -log $(TOP)/pdn.log flow/bpu_top/pdn.tcl

$(TOP)/global.hash: FORCE
	$(call stamp,flow/bpu_top/global.tcl $(TOP_COMMON),global)

$(TOP)/global.odb: $(TOP)/global.hash $(TOP)/pdn.odb
	$(TOP_RUN) -log $(TOP)/global.log flow/bpu_top/global.tcl

$(TOP)/place.hash: FORCE
	$(call stamp,flow/bpu_top/place.tcl $(TOP_COMMON),place)

$(TOP)/place.odb: $(TOP)/place.hash $(TOP)/global.odb
	$(TOP_RUN) -log $(TOP)/place.log flow/bpu_top/place.tcl

top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-global: $(TOP)/global.odb
top-place: $(TOP)/place.odb
