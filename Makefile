FLOW_ROOT := $(CURDIR)
BANK_RTL  ?= $(FLOW_ROOT)/rtl
BANK      := build/bpu_bank
NUM_CORES := 4
OPENROAD  := openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: all bank-synth bank-floorplan bank-global bank-place bank-check bank-early ci FORCE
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
STAGE_ENV = DESIGN=bpu_bank NETLIST=$(BANK)/synth.v SDC=constraints/bpu_bank.flow.sdc \
	MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
COMMON_INPUTS = flow/load.tcl flow/flow_checks.tcl constraints/bpu_bank.flow.sdc

define layout_stage
$(BANK)/$(1).hash: $(2) FORCE
	$$(call stamp,$(2) $(3) $(COMMON_INPUTS),$(STAGE_ENV))

$(BANK)/$(1).odb: $(BANK)/$(1).hash
	$(STAGE_ENV) $(if $(filter %.odb,$(2)),INPUT_DB=$(2)) OUTPUT_DB=$$@ \
		$(OPENROAD) -log $(BANK)/$(1).log $(3) </dev/null
endef

$(eval $(call layout_stage,floorplan,$(BANK)/synth.v,flow/bpu_bank/floorplan.tcl))
$(eval $(call layout_stage,scan_swap,$(BANK)/floorplan.odb,flow/scan_swap.tcl))
$(eval $(call layout_stage,power,$(BANK)/scan_swap.odb,flow/bpu_bank/power.tcl))
$(eval $(call layout_stage,global_place,$(BANK)/power.odb,flow/global_place.tcl))
$(eval $(call layout_stage,scan_stitch,$(BANK)/global_place.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,place_repair,$(BANK)/scan_stitch.odb,flow/place_repair.tcl))
$(eval $(call layout_stage,detail_place,$(BANK)/place_repair.odb,flow/detail_place.tcl))

bank-floorplan: $(BANK)/floorplan.odb
bank-global: $(BANK)/scan_stitch.odb
bank-place: $(BANK)/detail_place.odb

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

ci: bank-check bank-early
