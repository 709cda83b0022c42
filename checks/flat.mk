FLAT         := build/flat
FLAT_THREADS ?= $(NUM_CORES)
FLAT_STA      = sta -no_init -exit -threads $(FLAT_THREADS)
FLAT_LATENCY ?= build/bpu_bank/views/clock_latency.txt
FLAT_BANK_CELLS_LOG ?= build/checks/cells_bank.log
FLAT_TOP_CELLS_LOG  ?= build/checks/cells_top.log

.PHONY: flat-timing clock-report flat-bad-inputs

# INPUTS
# Each level comes from its sign-off run once one has finished. Before that
# the partition comes from its extracted views, and either level otherwise
# from a netlist and parasitics written from its newest placed database,
# estimated from placement where it is not yet routed. The newest is taken
# by date, because a stage that is run again leaves the later ones stale.
flat_newest = $(firstword $(shell ls -t $(wildcard $(1)) 2>/dev/null))
FLAT_BANK_DB ?= $(call flat_newest,$(foreach stage,detail_place clock_tree global_route detail_route final,build/bpu_bank/$(stage).odb))
FLAT_TOP_DB  ?= $(call flat_newest,$(foreach stage,place clock_tree cts_repair global_route detail_route final,build/bpu_top/$(stage).odb))

# The sign-off command names its corners SS and FF.
signoff_corner = $(if $(filter slow,$(1)),SS,FF)

ifneq ($(wildcard build/signoff/bpu_bank/layout/final.v),)
FLAT_BANK_NETLIST := build/signoff/bpu_bank/layout/final.v
flat_bank_spef = build/signoff/bpu_bank/parasitics/$(call signoff_corner,$(1)).spef
else ifneq ($(wildcard build/bpu_bank/views/bpu_bank.v),)
FLAT_BANK_NETLIST := build/bpu_bank/views/bpu_bank.v
flat_bank_spef = build/bpu_bank/views/bpu_bank_$(1).spef
else
FLAT_BANK_NETLIST := $(FLAT)/bpu_bank.v
flat_bank_spef = $(FLAT)/bpu_bank.spef
endif

ifneq ($(wildcard build/signoff/bpu_top/layout/final.v),)
FLAT_TOP_NETLIST := build/signoff/bpu_top/layout/final.v
flat_top_spef = build/signoff/bpu_top/parasitics/$(call signoff_corner,$(1)).spef
else
FLAT_TOP_NETLIST := $(FLAT)/bpu_top.v
flat_top_spef = $(FLAT)/bpu_top.spef
endif

FLAT_INPUTS = $(FLAT_BANK_NETLIST) $(FLAT_TOP_NETLIST) \
	$(sort $(foreach corner,slow fast,$(call flat_bank_spef,$(corner)) $(call flat_top_spef,$(corner))))

# NETLISTS FROM A DATABASE
define flat_export
$(FLAT)/$(1).hash: FORCE
	$$(call stamp,$(2) checks/flat_netlist.tcl,$(2))

$(FLAT)/$(1).v $(FLAT)/$(1).spef &: $(FLAT)/$(1).hash
	@test -n "$(2)" || { echo "no database of $(1) to time"; exit 1; }
	FLAT_DB=$(2) FLAT_NETLIST=$(FLAT)/$(1).v FLAT_SPEF=$(FLAT)/$(1).spef \
		$(OPENROAD) -log $(FLAT)/$(1)_export.log checks/flat_netlist.tcl </dev/null
endef

$(eval $(call flat_export,bpu_bank,$(FLAT_BANK_DB)))
$(eval $(call flat_export,bpu_top,$(FLAT_TOP_DB)))

# SESSIONS
# One session for each mode and corner. A report is written whatever the
# verdict, and make fails on any FAIL line in it.
flat_env = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) FLAT_BANK_SPEF=$(call flat_bank_spef,$(1))

# The folder is made here: a fresh clone has none (make signoff failed
# every flat session in one, top-r10).
define flat_session
	mkdir -p $(FLAT) && $(2) $(FLAT_STA) $(1) > $(3) 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $(3); exit $$status
endef

FLAT_RUNS := func_slow func_fast shift_slow shift_fast

$(FLAT)/timing_%.rpt: $(FLAT_INPUTS) checks/flat_timing.tcl FORCE
	$(call flat_session,checks/flat_timing.tcl, \
		FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
		$(call flat_env,$(word 2,$(subst _, ,$*))),$@)

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/timing_$(run).rpt)

# The clock report also reads the hold buffer share that check-cells logged
# for each level.
flat_cells_env = FLAT_BANK_CELLS_LOG=$(FLAT_BANK_CELLS_LOG) FLAT_TOP_CELLS_LOG=$(FLAT_TOP_CELLS_LOG)

clock-report: $(FLAT_INPUTS) checks/flat_timing.tcl checks/clock_report.tcl
	$(call flat_session,checks/clock_report.tcl, \
		FLAT_LATENCY=$(FLAT_LATENCY) $(flat_cells_env) $(call flat_env,slow),$(FLAT)/clock_report.rpt)

# BAD INPUTS
# Flat timing must fail the loop skew on a top whose clock net into u_bank3
# has fifty times its resistance. The net also feeds u_bank2, and both
# partitions' clocks then arrive hundreds of ps late.
# The clock report must fail the partitions' insertion against a published
# figure 40 ps too late, and the top's hold buffer share when the cells log
# is one that cells.tcl left without figures, as it does on a missing
# database.
FLAT_BAD := $(FLAT)/bad_inputs

flat-bad-inputs: $(FLAT_INPUTS) checks/flat_timing.tcl checks/clock_report.tcl
	@mkdir -p $(FLAT_BAD)
	tclsh tests/cases/slow_clock_spef.tcl $(call flat_top_spef,slow) $(FLAT_BAD)/slow_clock.spef u_bank3 50
	! $(call flat_env,slow) FLAT_TOP_SPEF=$(FLAT_BAD)/slow_clock.spef FLAT_MODE=func FLAT_CORNER=slow \
		$(FLAT_STA) checks/flat_timing.tcl > $(FLAT_BAD)/slow_clock.rpt 2>&1
	grep -E '^FAIL loop_skew_func_slow [+-][1-9][0-9]{2,}\.[0-9] .*u_bank[23]/' $(FLAT_BAD)/slow_clock.rpt
	tclsh tests/cases/wrong_latency.tcl $(FLAT_LATENCY) $(FLAT_BAD)/clock_latency.txt 40
	! CHECK_DB=$(FLAT_BAD)/missing.odb $(CHECK_OPENROAD) -log $(FLAT_BAD)/cells_top.log checks/cells.tcl
	! $(call flat_env,slow) FLAT_LATENCY=$(FLAT_BAD)/clock_latency.txt \
		FLAT_BANK_CELLS_LOG=$(FLAT_BANK_CELLS_LOG) FLAT_TOP_CELLS_LOG=$(FLAT_BAD)/cells_top.log \
		$(FLAT_STA) checks/clock_report.tcl > $(FLAT_BAD)/wrong_latency.rpt 2>&1
	grep -E '^FAIL insertion_u_bank[0-3]_flops .* from the published' $(FLAT_BAD)/wrong_latency.rpt
	grep '^FAIL hold_area_bpu_top - no bpu_top database or hold_area line' $(FLAT_BAD)/wrong_latency.rpt
