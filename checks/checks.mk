CHECKS         := build/checks
CHECK_OPENROAD := openroad -no_init -exit -threads 1
TOP            ?= build/bpu_top

.PHONY: check-scan check-four-state check-cells check-hold-groups check-ir check-layout-rules check-bad-inputs \
	check-bad-model-arcs

# SCAN SHIFT
# Both levels shift through their final netlists, the top with the
# partition's final netlist in each instance. Repair, routing and the ECO
# edit the chains after stitching, so the stitched databases would not show
# a break there. The stitch logs give each chain's length.
BANK_SCAN_DB ?= $(BANK)/final.odb
TOP_SCAN_DB  ?= $(TOP)/final.odb
TOP_SCAN_LOG ?= $(TOP)/scan_stitch.log
BANK_SCAN    = --bank-db $(BANK_SCAN_DB) --bank-log $(BANK)/scan_stitch.log

check-scan: $(BANK_SCAN_DB) $(TOP_SCAN_DB)
	status=0; \
	python3 checks/scan_shift.py --level bpu_bank --db $(BANK_SCAN_DB) --log $(BANK)/scan_stitch.log \
		--chains 4 --work $(CHECKS)/scan_bank || status=1; \
	python3 checks/scan_shift.py --level bpu_top --db $(TOP_SCAN_DB) --log $(TOP_SCAN_LOG) \
		--chains 20 $(BANK_SCAN) --work $(CHECKS)/scan_top || status=1; \
	exit $$status

# FOUR-STATE SIMULATION
check-four-state: $(wildcard rtl/*.v) macros/fakeregfile_128x64.v checks/four_state_tb.v
	python3 checks/four_state.py --work $(CHECKS)/four_state

# CELLS AND OUTLINES
# Each level is read from its final database once there is one, else from
# its placed one.
BANK_CELLS_DB = $(firstword $(wildcard $(BANK)/final.odb) $(BANK)/detail_place.odb)
TOP_CELLS_DB  = $(firstword $(wildcard $(TOP)/final.odb) $(TOP)/place.odb)

check-cells: $(BANK_CELLS_DB) $(TOP_CELLS_DB)
	@mkdir -p $(CHECKS)
	status=0; \
	CHECK_DB=$(BANK_CELLS_DB) $(CHECK_OPENROAD) -log $(CHECKS)/cells_bank.log checks/cells.tcl || status=1; \
	CHECK_DB=$(TOP_CELLS_DB) $(CHECK_OPENROAD) -log $(CHECKS)/cells_top.log checks/cells.tcl || status=1; \
	exit $$status

# HOLD BUFFERS BY ENDPOINT GROUP
# The totals are held to the counts that check-cells logged for the same
# databases, so check-cells runs first. The databases are no prerequisites,
# so that the check never starts a layout stage, and a missing one fails in
# the script.
check-hold-groups:
	@mkdir -p $(CHECKS)
	status=0; \
	CHECK_DB=$(BANK)/final.odb CHECK_CELLS_LOG=$(CHECKS)/cells_bank.log \
		$(CHECK_OPENROAD) -log $(CHECKS)/hold_groups_bank.log checks/hold_groups.tcl || status=1; \
	CHECK_DB=$(TOP)/final.odb CHECK_CELLS_LOG=$(CHECKS)/cells_top.log \
		$(CHECK_OPENROAD) -log $(CHECKS)/hold_groups_top.log checks/hold_groups.tcl || status=1; \
	exit $$status

# IR-DROP SHARES
check-ir:
	python3 checks/ir_split.py build/signoff/bpu_bank/report.json build/signoff/bpu_top/report.json

# LAYOUT RULES
# Sign-off's drc reads a sample of the windows of a large die, and the
# flow's deck does not measure a short edge's gap where the kit's spacing
# depends on edge length. checks/layout_rules.py measures those gaps and
# the bends on M4 to M7 over each level's whole GDS.
check-layout-rules: $(BANK)/final.gds $(TOP)/final.gds
	@mkdir -p $(CHECKS)
	status=0; \
	klayout -zz -rd gds_file=$(BANK)/final.gds -rd design=bpu_bank -r checks/layout_rules.py \
		> $(CHECKS)/layout_rules_bank.log 2>&1 || status=1; \
	klayout -zz -rd gds_file=$(TOP)/final.gds -rd design=bpu_top -r checks/layout_rules.py \
		> $(CHECKS)/layout_rules_top.log 2>&1 || status=1; \
	cat $(CHECKS)/layout_rules_bank.log $(CHECKS)/layout_rules_top.log; \
	exit $$status

# BAD INPUTS
# Each check must fail on an input that breaks it. The cases are separate
# targets, so that make -k runs them all.
.PHONY: check-bad-scan check-bad-four-state check-bad-cells check-bad-hold-groups check-bad-ir check-bad-layout-rules
check-bad-inputs: check-bad-scan check-bad-four-state check-bad-cells check-bad-hold-groups check-bad-ir \
	check-bad-model-arcs check-bad-layout-rules

check-bad-scan: $(BANK)/scan_stitch.odb
	@mkdir -p $(CHECKS)/bad
	INPUT_DB=$(BANK)/scan_stitch.odb OUTPUT_DB=$(CHECKS)/bad/scan_skip.odb \
		$(CHECK_OPENROAD) -log $(CHECKS)/bad/scan_skip.log tests/cases/scan_skip.tcl
	! python3 checks/scan_shift.py --level bpu_bank --db $(CHECKS)/bad/scan_skip.odb \
		--log $(BANK)/scan_stitch.log --chains 4 --work $(CHECKS)/bad/scan > $(CHECKS)/bad/scan.out
	grep '^FAIL scan_bpu_bank_chain1 .* stitch reports' $(CHECKS)/bad/scan.out

check-bad-four-state: $(wildcard rtl/*.v) checks/four_state_tb.v
	@mkdir -p $(CHECKS)/bad
	python3 tests/cases/unreset_output.py rtl $(CHECKS)/bad/rtl
	! python3 checks/four_state.py --rtl $(CHECKS)/bad/rtl --work $(CHECKS)/bad/four_state > $(CHECKS)/bad/four_state.out
	grep '^FAIL four_state_pred_valid ' $(CHECKS)/bad/four_state.out

check-bad-cells: $(BANK_CELLS_DB) $(TOP_CELLS_DB)
	@mkdir -p $(CHECKS)/bad
	INPUT_DB=$(BANK_CELLS_DB) OUTPUT_DB=$(CHECKS)/bad/cells_bank.odb \
		$(CHECK_OPENROAD) -log $(CHECKS)/bad/cells_bank_case.log tests/cases/bad_cells.tcl
	! CHECK_DB=$(CHECKS)/bad/cells_bank.odb $(CHECK_OPENROAD) -log $(CHECKS)/bad/cells_bank.log checks/cells.tcl
	for item in slvt_share hold_area utilization aspect; do \
		grep "^FAIL bpu_bank_$$item " $(CHECKS)/bad/cells_bank.log || exit 1; done
	INPUT_DB=$(TOP_CELLS_DB) OUTPUT_DB=$(CHECKS)/bad/cells_top.odb \
		$(CHECK_OPENROAD) -log $(CHECKS)/bad/cells_top_case.log tests/cases/bad_cells.tcl
	! CHECK_DB=$(CHECKS)/bad/cells_top.odb $(CHECK_OPENROAD) -log $(CHECKS)/bad/cells_top.log checks/cells.tcl
	for item in aspect channel_u_bank0_u_bank1 channel_u_bank2_u_bank3; do \
		grep "^FAIL bpu_top_$$item " $(CHECKS)/bad/cells_top.log || exit 1; done

# Hold buffers are counted on the placed partition, which hold repair has
# not reached, and on the partition with the bad cells case's unconnected
# hold buffers added.
check-bad-hold-groups:
	@mkdir -p $(CHECKS)/bad
	! CHECK_DB=$(BANK)/detail_place.odb CHECK_CELLS_LOG=$(CHECKS)/cells_bank.log \
		$(CHECK_OPENROAD) -log $(CHECKS)/bad/hold_groups_placed.log checks/hold_groups.tcl
	grep '^FAIL bpu_bank_hold_classified 0 no instance named hold' $(CHECKS)/bad/hold_groups_placed.log
	INPUT_DB=$(BANK)/final.odb OUTPUT_DB=$(CHECKS)/bad/hold_groups_bank.odb \
		$(CHECK_OPENROAD) -log $(CHECKS)/bad/hold_groups_case.log tests/cases/bad_cells.tcl
	! CHECK_DB=$(CHECKS)/bad/hold_groups_bank.odb CHECK_CELLS_LOG=$(CHECKS)/cells_bank.log \
		$(CHECK_OPENROAD) -log $(CHECKS)/bad/hold_groups_bank.log checks/hold_groups.tcl
	grep '^FAIL bpu_bank_hold_classified 5000 ' $(CHECKS)/bad/hold_groups_bank.log

check-bad-ir:
	@mkdir -p $(CHECKS)/bad
	! python3 checks/ir_split.py tests/cases/ir_split/bank_report.json tests/cases/ir_split/top_report.json \
		> $(CHECKS)/bad/ir_over.out
	grep '^FAIL ir_drop_sum 3.090% ' $(CHECKS)/bad/ir_over.out
	! python3 checks/ir_split.py tests/cases/ir_split/bank_report.json tests/cases/ir_split/no_figure_report.json \
		> $(CHECKS)/bad/ir_missing.out
	grep '^FAIL ir_drop_sum none ' $(CHECKS)/bad/ir_missing.out

# A strap that steps in width, a line end 22 nm from a long M2 edge and a
# 60 nm M8 end 42 nm from a long edge.
check-bad-layout-rules: checks/layout_rules.py tests/cases/layout_rules_case.py
	@mkdir -p $(CHECKS)/bad
	klayout -zz -rd output=$(CHECKS)/bad/layout_rules_case.gds -r tests/cases/layout_rules_case.py
	! klayout -zz -rd gds_file=$(CHECKS)/bad/layout_rules_case.gds -rd design=case -r checks/layout_rules.py \
		> $(CHECKS)/bad/layout_rules.out 2>&1
	grep '^FAIL case_M5_bends 1 concave corners at (1.632, 47.496)' $(CHECKS)/bad/layout_rules.out
	grep '^FAIL case_M2.S.2 1 22.0 nm at (12.011, 10.009)' $(CHECKS)/bad/layout_rules.out
	grep '^FAIL case_M8.S.2 1 42.0 nm at (22.021, 20.030)' $(CHECKS)/bad/layout_rules.out
	grep -c '^FAIL ' $(CHECKS)/bad/layout_rules.out | grep -qx 3

# The timing models of both levels: their constraint arcs are rewritten only
# when the model's own arcs agree with the slacks that the views session
# timed, against the constant of each related clock at the top.
check-bad-model-arcs: flow/model_arcs.tcl tests/cases/model_arcs.tcl
	@mkdir -p $(CHECKS)/bad
	tclsh tests/cases/model_arcs.tcl $(CHECKS)/bad/model_arcs > $(CHECKS)/bad/model_arcs.out
	grep '^PASS model_arcs_bad_input: model arcs: a setup rise arc plus slack 1086.00 ps' $(CHECKS)/bad/model_arcs.out
	grep '^PASS model_arcs_bad_top_input: model arcs: d setup rise arc plus slack 9975.00 ps, against 9973.00 ps on the other ports related to pclk' \
		$(CHECKS)/bad/model_arcs.out
