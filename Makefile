FLOW_ROOT := $(CURDIR)
# The RTL is read by a path relative to the checkout, so that the netlist's
# source attributes and generated names (such as u_merge.lowest$func$...)
# do not depend on where the project is checked out: the same commit then
# gives the same netlist in any folder.
BANK_RTL  ?= rtl
BANK      := build/bpu_bank
NUM_CORES := 8
OPENROAD  := openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: all bank-synth bank-floorplan bank-global bank-place bank-check bank-early ci FORCE \
	bank-cts bank-route bank-final bank-views bank-signoff
all: bank-place

# HASH STAMPS
# A stamp is rewritten only when the hash of its inputs or settings changes,
# so a stage reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# SYNTHESIS
ORFS_BANK = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/bpu_bank/config.mk \
	FLOW_ROOT=$(FLOW_ROOT) BANK_RTL=$(BANK_RTL) \
	WORK_HOME=$(abspath $(BANK))/orfs NUM_CORES=$(NUM_CORES) CORNER=WC \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'
ORFS_BANK_RESULTS = $(BANK)/orfs/results/asap7/bpu_bank/base

SYNTH_INPUTS = $(sort $(wildcard $(BANK_RTL)/*.v)) flow/bpu_bank/config.mk flow/synth.tcl

$(BANK)/synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(ORFS_BANK))

$(BANK)/synth.v: $(BANK)/synth.hash
	rm -rf $(BANK)/orfs
	$(ORFS_BANK) do-yosys-canonicalize do-yosys
	cp $(ORFS_BANK_RESULTS)/1_2_yosys.v $@
	cp $(BANK)/orfs/reports/asap7/bpu_bank/base/synth_stat.txt $(BANK)/synth_stat.txt

bank-synth: $(BANK)/synth.v

# LAYOUT STAGES
# Each stage reads the database of the one before it and writes its own.
MAX_ROUTING_LAYER := M5
# Rows kept free under the SRAM row (see flow/bpu_bank/floorplan.tcl).
BANK_SOUTH_HALO_ROWS := 12
STAGE_ENV = DESIGN=bpu_bank NETLIST=$(BANK)/synth.v SDC=constraints/bpu_bank.flow.sdc \
	MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) BANK_SOUTH_HALO_ROWS=$(BANK_SOUTH_HALO_ROWS)
COMMON_INPUTS = flow/load.tcl flow/flow_checks.tcl constraints/bpu_bank.flow.sdc

define layout_stage
$(BANK)/$(1).hash: $(2) FORCE
	$$(call stamp,$(2) $(3) $(4) $(COMMON_INPUTS),$(STAGE_ENV))

$(BANK)/$(1).odb: $(BANK)/$(1).hash
	$(STAGE_ENV) $(if $(filter %.odb,$(2)),INPUT_DB=$(2)) OUTPUT_DB=$$@ \
		$(OPENROAD) -log $(BANK)/$(1).log $(3) </dev/null
endef

$(eval $(call layout_stage,floorplan,$(BANK)/synth.v,flow/bpu_bank/floorplan.tcl))
$(eval $(call layout_stage,scan_swap,$(BANK)/floorplan.odb,flow/scan_swap.tcl))
$(eval $(call layout_stage,power,$(BANK)/scan_swap.odb,flow/bpu_bank/power.tcl,flow/via_pads.tcl))
$(eval $(call layout_stage,global_place,$(BANK)/power.odb,flow/global_place.tcl))
$(eval $(call layout_stage,scan_stitch,$(BANK)/global_place.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,place_repair,$(BANK)/scan_stitch.odb,flow/place_repair.tcl))
$(eval $(call layout_stage,detail_place,$(BANK)/place_repair.odb,flow/detail_place.tcl))

$(eval $(call layout_stage,clock_tree,$(BANK)/detail_place.odb,flow/clock_tree.tcl,flow/clock_report.tcl))
$(eval $(call layout_stage,global_route,$(BANK)/clock_tree.odb,flow/global_route.tcl,flow/clock_report.tcl))
$(eval $(call layout_stage,detail_route,$(BANK)/global_route.odb,flow/detail_route.tcl))
# The marker repair routes again the nets around any marker that detailed
# route left. Its thread count is pinned apart from NUM_CORES, since the
# router's result follows it.
REPAIR_THREADS := 8
$(BANK)/route_repair.hash: $(BANK)/detail_route.odb FORCE
	$(call stamp,$(BANK)/detail_route.odb flow/route_repair.tcl $(COMMON_INPUTS),$(STAGE_ENV) $(REPAIR_THREADS))

$(BANK)/route_repair.odb: $(BANK)/route_repair.hash
	$(STAGE_ENV) INPUT_DB=$(BANK)/detail_route.odb OUTPUT_DB=$@ \
		openroad -no_init -exit -threads $(REPAIR_THREADS) -log $(BANK)/route_repair.log flow/route_repair.tcl </dev/null

# The ECO stage repairs what detailed route left, on its extracted timing.
$(eval $(call layout_stage,eco,$(BANK)/route_repair.odb,flow/eco.tcl,flow/eco_procs.tcl))
$(eval $(call layout_stage,final,$(BANK)/eco.odb,flow/final.tcl,flow/clock_report.tcl constraints/bpu_bank.func.sdc))

bank-floorplan: $(BANK)/floorplan.odb
bank-global: $(BANK)/scan_stitch.odb
bank-place: $(BANK)/detail_place.odb
bank-cts: $(BANK)/clock_tree.odb
bank-route: $(BANK)/route_repair.odb
bank-eco: $(BANK)/eco.odb

# GDS
# The cells' layouts are merged into the streamed DEF. The SRAMs have no
# layout and stay empty instances.
$(BANK)/final.gds: $(BANK)/final.odb flow/stream_gds.py
	klayout -zz -rd def_file=$(BANK)/final.def -rd gds_file=$@ -rd design=bpu_bank \
		-r flow/stream_gds.py > $(BANK)/gds.log 2>&1 || { tail $(BANK)/gds.log; exit 1; }

bank-final: $(BANK)/final.gds

# HAND-OFF VIEWS
# Each corner is written in a session of its own from the final database
# and its extracted parasitics.
VIEWS := $(BANK)/views
VIEW_CORNERS := slow fast typical
VIEW_SDC := constraints/bpu_bank.flow.sdc constraints/bpu_bank.func.sdc constraints/bpu_bank.shift.sdc

$(VIEWS)/views.hash: $(BANK)/final.odb FORCE
	$(call stamp,$(BANK)/final.odb flow/views.tcl flow/model_arcs.tcl flow/clock_report.tcl $(VIEW_SDC),$(VIEW_CORNERS))

$(VIEWS)/bpu_bank.lef $(VIEWS)/clock_latency.txt $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bpu_bank_$(corner).lib) &: $(VIEWS)/views.hash
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) VIEWS=$(VIEWS) INPUT_DB=$(BANK)/final.odb \
		SDC=constraints/bpu_bank.flow.sdc $(OPENROAD) -log $(VIEWS)/$(corner).log flow/views.tcl </dev/null &&) true
	cat $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/clock_latency_$(corner).txt) > $(VIEWS)/clock_latency.txt
	cp $(VIEW_SDC) $(VIEWS)/

bank-views: $(VIEWS)/bpu_bank.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bpu_bank_$(corner).lib)

# SIGN-OFF
# The whole run takes about an hour, and its verdict is kept in its log.
bank-signoff: $(BANK)/final.gds bank-views handoff-budgets
	signoff run signoff/bpu_bank.toml -j $(NUM_CORES) --record > $(BANK)/signoff.log 2>&1; \
		status=$$?; tail -3 $(BANK)/signoff.log; exit $$status

# FLOORPLAN CHECK
# CI holds the globally placed partition to the floorplan and scan targets,
# and sees the check fail on a copy with one pin moved.
CHECK_ENV = MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

bank-check: $(BANK)/scan_stitch.odb
	CHECK_DB=$< $(CHECK_ENV) $(OPENROAD) -log $(BANK)/check_floorplan.log flow/check_floorplan.tcl
	INPUT_DB=$< OUTPUT_DB=$(BANK)/moved_pin.odb $(OPENROAD) -log $(BANK)/moved_pin.log tests/cases/moved_pin.tcl
	! CHECK_DB=$(BANK)/moved_pin.odb $(CHECK_ENV) $(OPENROAD) -log $(BANK)/check_moved_pin.log flow/check_floorplan.tcl
	grep -q '^FAIL east_edge_pins' $(BANK)/check_moved_pin.log

# EARLY SIGN-OFF
bank-early: $(BANK)/scan_stitch.odb
	signoff run signoff/bpu_bank.toml --early $<

include flow/top.mk
include checks/checks.mk
include checks/flat.mk
include flow/signoff.mk
include flow/handoff.mk
