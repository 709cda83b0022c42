TOP     := build/bpu_top
# Read by a relative path, as the partition's RTL is (see the Makefile).
TOP_RTL ?= rtl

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
# Every stage of the top reads the routed partition's hand-off views in
# $(BANK)/views (BANK_VIEWS): abstract, timing model per corner (each
# written in a session of its own) and published insertion delay. A top
# balanced and routed against views of the partition's clock-tree database
# (EARLY_VIEWS, still buildable) saw insertion 15 to 20 ps later than the
# routed partition's, which cost 33.8 ps of loop skew and 15.8 ps of hold at
# the top (top-r5), and an abstract whose obstructions stop 1.08 um from the
# edges, where the routed one stops at 0.39 um. The abstract is read once,
# by the floorplan, and stays in the database.
BANK_ODB    ?= $(BANK)/clock_tree.odb
PLACED_VIEWS = $(BANK)/views/placed
BANK_VIEWS  ?= $(VIEWS)
EARLY_VIEWS ?= $(BANK_VIEWS)
views_files  = $(1)/bpu_bank.lef $(1)/bpu_bank_slow.lib $(1)/bpu_bank_fast.lib $(1)/clock_latency.txt
views_env    = BANK_VIEWS=$(1) BANK_LEF=$(1)/bpu_bank.lef BANK_SLOW=$(1)/bpu_bank_slow.lib BANK_FAST=$(1)/bpu_bank_fast.lib

$(PLACED_VIEWS)/views.hash: FORCE
	$(call stamp,$(BANK_ODB) flow/bpu_top/bank_views.tcl flow/bpu_top/clock_report.tcl constraints/bpu_bank.flow.sdc,$(BANK_ODB))

PLACED_VIEW_FILES = $(PLACED_VIEWS)/bpu_bank.lef $(PLACED_VIEWS)/clock_latency.txt $(foreach corner,slow fast typical,$(PLACED_VIEWS)/bpu_bank_$(corner).lib)

$(PLACED_VIEW_FILES) &: $(PLACED_VIEWS)/views.hash
	$(foreach corner,slow fast typical,BANK_ODB=$(BANK_ODB) VIEWS=$(PLACED_VIEWS) VIEW_CORNER=$(corner) \
		$(OPENROAD) -log $(PLACED_VIEWS)/$(corner).log flow/bpu_top/bank_views.tcl </dev/null &&) true
	cat $(foreach corner,slow fast typical,$(PLACED_VIEWS)/clock_latency_$(corner).txt) > $(PLACED_VIEWS)/clock_latency.txt

# The views follow the partition's database only through this target, so
# that the top is not rebuilt on every partition run. The stages' hashes
# hold the views' content, and a stage reruns once they change. The
# partition's own files are read, never made, from here.
top-views: $(PLACED_VIEW_FILES)

# SYNTHESIS
# The top's synthesis keeps the four threads it was built with.
TOP_SYNTH_CORES := 4
ORFS_TOP = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/bpu_top/config.mk \
	FLOW_ROOT=$(FLOW_ROOT) TOP_RTL=$(TOP_RTL) \
	WORK_HOME=$(abspath $(TOP))/orfs NUM_CORES=$(TOP_SYNTH_CORES) CORNER=WC \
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
TOP_COMMON = flow/bpu_top/open.tcl constraints/bpu_top.flow.sdc
# The top's own stages run on a thread count of their own, pinned here so
# that a run repeats exactly; the partition keeps NUM_CORES.
TOP_THREADS := 8
TOP_RUN    = TOP_DIR=$(TOP) openroad -no_init -exit -threads $(TOP_THREADS)

# A stage's fourth argument is the partition views it reads.
define top_stage
$(TOP)/$(1).hash: $(call views_files,$(4)) FORCE
	$$(call stamp,flow/bpu_top/$(1).tcl $(TOP_COMMON) $(call views_files,$(4)) $(3),$(1))

$(TOP)/$(1).odb: $(TOP)/$(1).hash $(2)
	$(call views_env,$(4)) $(TOP_RUN) -log $(TOP)/$(1).log flow/bpu_top/$(1).tcl </dev/null
endef

$(eval $(call top_stage,floorplan,$(TOP)/synth.v,flow/bpu_top/mesh.tcl,$(EARLY_VIEWS)))

# The shared flop swap serves the top as it is.
$(TOP)/scan_swap.hash: FORCE
	$(call stamp,flow/scan_swap.tcl flow/load.tcl constraints/bpu_top.flow.sdc,scan_swap)

$(TOP)/scan_swap.odb: $(TOP)/scan_swap.hash $(TOP)/floorplan.odb
	INPUT_DB=$(TOP)/floorplan.odb OUTPUT_DB=$@ SDC=constraints/bpu_top.flow.sdc MAX_ROUTING_LAYER=M7 \
		$(OPENROAD) -log $(TOP)/scan_swap.log flow/scan_swap.tcl </dev/null

$(eval $(call top_stage,pdn,$(TOP)/scan_swap.odb,flow/bpu_top/mesh.tcl flow/via_pads.tcl,$(EARLY_VIEWS)))
$(eval $(call top_stage,global,$(TOP)/pdn.odb,,$(EARLY_VIEWS)))
$(eval $(call top_stage,scan_stitch,$(TOP)/global.odb,flow/flow_checks.tcl,$(EARLY_VIEWS)))
$(eval $(call top_stage,place,$(TOP)/scan_stitch.odb,,$(EARLY_VIEWS)))
$(eval $(call top_stage,clock_tree,$(TOP)/place.odb,flow/bpu_top/clock_report.tcl,$(EARLY_VIEWS)))
$(eval $(call top_stage,cts_repair,$(TOP)/clock_tree.odb,flow/bpu_top/clock_report.tcl,$(EARLY_VIEWS)))
$(eval $(call top_stage,global_route,$(TOP)/cts_repair.odb,flow/bpu_top/clock_report.tcl,$(EARLY_VIEWS)))
$(eval $(call top_stage,detail_route,$(TOP)/global_route.odb,,$(EARLY_VIEWS)))
# The ECO stage reads the routed database's parasitics from a session of
# its own (flow/bpu_top/eco_extract.tcl).
$(TOP)/eco_extract.hash: $(call views_files,$(BANK_VIEWS)) FORCE
	$(call stamp,flow/bpu_top/eco_extract.tcl $(TOP_COMMON) $(call views_files,$(BANK_VIEWS)),eco_extract)

$(TOP)/eco.spef: $(TOP)/eco_extract.hash $(TOP)/detail_route.odb
	$(call views_env,$(BANK_VIEWS)) $(TOP_RUN) -log $(TOP)/eco_extract.log flow/bpu_top/eco_extract.tcl </dev/null

# The ECO runs in three steps: the cell round up to its detailed route
# (eco_round), the route of that database in sessions of their own
# (eco_route, flow/bpu_top/eco_route.sh: the touched nets first, in up to
# ECO_TOUCHED_ATTEMPTS attempts, every net as the last resort), and the
# extraction and threshold swaps (eco).
$(eval $(call top_stage,eco_round,$(TOP)/detail_route.odb $(TOP)/eco.spef,flow/eco_procs.tcl flow/eco_cells.tcl,$(BANK_VIEWS)))
# The touched-net attempt stopped on DRT-1231 in top-r17, top-r19 and
# top-r20, 31 to 35 minutes each, before the route of every net that
# followed. It is left out (0) where the build must end in time, and set
# to 1 to try the router again.
ECO_TOUCHED_ATTEMPTS := 0
ECO_NEIGHBOUR_UM     := 2
$(TOP)/eco_route.hash: $(call views_files,$(BANK_VIEWS)) FORCE
	$(call stamp,flow/bpu_top/eco_route.tcl flow/bpu_top/eco_route.sh flow/eco_cells.tcl $(TOP_COMMON) $(call views_files,$(BANK_VIEWS)),eco_route $(ECO_TOUCHED_ATTEMPTS) $(ECO_NEIGHBOUR_UM) $(TOP_THREADS))

$(TOP)/eco_route.odb: $(TOP)/eco_route.hash $(TOP)/eco_round.odb
	$(call views_env,$(BANK_VIEWS)) TOP_DIR=$(TOP) flow/bpu_top/eco_route.sh $(TOP) $(ECO_TOUCHED_ATTEMPTS) $(ECO_NEIGHBOUR_UM) \
		openroad -no_init -exit -threads $(TOP_THREADS)

$(eval $(call top_stage,eco,$(TOP)/eco_route.odb,flow/eco_procs.tcl,$(BANK_VIEWS)))
# Slew that extraction still finds after the cell round is mended by
# threshold swaps on the rerouted database.
$(eval $(call top_stage,eco_slew,$(TOP)/eco.odb,flow/eco_procs.tcl flow/bpu_top/clock_report.tcl,$(BANK_VIEWS)))
$(eval $(call top_stage,final,$(TOP)/eco_slew.odb,flow/bpu_top/clock_report.tcl,$(BANK_VIEWS)))

# GRID ESTIMATE
# The grid is judged at placement with each partition drawing its own
# sign-off power (bank-r8).
PARTITION_MW ?= 40.4
$(TOP)/ir_estimate.log: $(TOP)/place.odb flow/bpu_top/ir_estimate.tcl
	$(call views_env,$(EARLY_VIEWS)) TOP_DIR=$(TOP) IR_STAGE=place PARTITION_MW=$(PARTITION_MW) \
		$(TOP_RUN) -log $@ flow/bpu_top/ir_estimate.tcl </dev/null

top-ir-estimate: $(TOP)/ir_estimate.log

top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-global: $(TOP)/scan_stitch.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts_repair.odb
top-route: $(TOP)/detail_route.odb
top-eco: $(TOP)/eco_slew.odb

# GDS
# The partition's own GDS is merged in as its cell. The SRAMs have no
# layout and stay empty instances.
$(TOP)/final.gds: $(TOP)/final.odb flow/bpu_top/stream_gds.py
	test -f $(BANK)/final.gds
	klayout -zz -rd def_file=$(TOP)/final.def -rd gds_file=$@ -rd bank_lef=$(BANK)/views/bpu_bank.lef \
		-rd bank_gds=$(BANK)/final.gds -r flow/bpu_top/stream_gds.py > $(TOP)/gds.log 2>&1 || { tail $(TOP)/gds.log; exit 1; }

top-final: $(TOP)/final.gds

# HAND-OFF VIEWS
# Each corner of the top is written in a session of its own. The
# partition's views are copied beside them.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast typical
TOP_SDC := constraints/bpu_top.flow.sdc constraints/bpu_top.func.sdc constraints/bpu_top.shift.sdc
BANK_HANDOFF := $(BANK)/views/bpu_bank.lef $(BANK)/views/bpu_bank.v $(BANK)/views/clock_latency.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(BANK)/views/bpu_bank_$(corner).lib $(BANK)/views/bpu_bank_$(corner).spef)

$(HANDOFF)/views.hash: $(TOP)/final.odb $(call views_files,$(BANK_VIEWS)) FORCE
	$(call stamp,$(TOP)/final.odb flow/bpu_top/views.tcl flow/model_arcs.tcl $(TOP_SDC) $(call views_files,$(BANK_VIEWS)),$(HANDOFF_CORNERS))

$(HANDOFF)/bpu_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bpu_top_$(corner).lib) &: $(HANDOFF)/views.hash
	$(foreach corner,$(HANDOFF_CORNERS),VIEW_CORNER=$(corner) HANDOFF=$(HANDOFF) TOP_DIR=$(TOP) $(call views_env,$(BANK_VIEWS)) \
		$(OPENROAD) -log $(HANDOFF)/$(corner).log flow/bpu_top/views.tcl </dev/null &&) true

top-views-handoff: $(HANDOFF)/bpu_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bpu_top_$(corner).lib) $(TOP)/final.gds
	cp $(TOP)/final.gds $(HANDOFF)/bpu_top.gds
	cp $(BANK_HANDOFF) $(HANDOFF)/

# The SDC handed off is written with its port delays as numbers (make
# handoff-sdc), not the constraint files, which use the sign-off tool's
# procedures.
handoff: top-views-handoff
	$(MAKE) handoff-sdc

.PHONY: top-cts top-route top-final top-views-handoff handoff
