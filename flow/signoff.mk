# FUNCTION
# The testbench, its runs against the reference model, coverage and mutants,
# at both levels. The partition is tested where it stands, in the top's bench.
SIGNOFF_CORES := 8
BENCH_OBJ     := build/bench/obj
BENCH_RUNS    := "+test=workload" "+test=conflict" "+test=training" "+test=redirect" \
	"+test=stack" "+test=update" "+test=backpressure" "+test=reset" "+test=apb" \
	"+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3"

$(BENCH_OBJ)/bpu_bench: $(sort $(wildcard rtl/*.v)) macros/fakeregfile_128x64.v model/bpu_model.sv $(wildcard tb/*.sv)
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal --top-module bpu_tb -Mdir $(BENCH_OBJ) -o bpu_bench \
		$(sort $(wildcard rtl/*.v)) macros/fakeregfile_128x64.v model/bpu_model.sv $(wildcard tb/*.sv) > build/bench.log 2>&1

bench: $(BENCH_OBJ)/bpu_bench
	@for run in $(BENCH_RUNS); do \
		$(BENCH_OBJ)/bpu_bench +verilator+quiet $$run +period_ns=1.111 > build/bench_run.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' build/bench_run.log | tail -1); \
		echo "$$run: $$verdict"; \
		test "$$verdict" = "BENCH PASS" || exit 1; \
		! grep -q 'BENCH FAIL' build/bench_run.log || exit 1; \
	done

# Partition bench, at the ports of bpu_bank
BANK_BENCH_DIR   := build/bank_bench
BANK_BENCH_OBJ   := $(BANK_BENCH_DIR)/obj
BANK_BENCH_FILES := rtl/bpu_bank.v $(sort $(wildcard rtl/bank_*.v)) rtl/bpu_sram_128x64.v \
	macros/fakeregfile_128x64.v tb/bank_tb.sv
BANK_BENCH_RUNS  := "+test=cases" "+test=spacing" "+test=slot"

$(BANK_BENCH_OBJ)/bank_bench: $(BANK_BENCH_FILES)
	mkdir -p $(BANK_BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module bank_tb -Mdir $(BANK_BENCH_OBJ) -o bank_bench \
		$(BANK_BENCH_FILES) > $(BANK_BENCH_DIR)/build.log 2>&1

bank-bench: $(BANK_BENCH_OBJ)/bank_bench
	@for run in $(BANK_BENCH_RUNS); do \
		$(BANK_BENCH_OBJ)/bank_bench +verilator+quiet $$run +period_ns=1.111 > $(BANK_BENCH_DIR)/run.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BANK_BENCH_DIR)/run.log | tail -1); \
		echo "$$run: $$verdict"; \
		test "$$verdict" = "BENCH PASS" || exit 1; \
		! grep -q 'BENCH FAIL' $(BANK_BENCH_DIR)/run.log || exit 1; \
	done

function-top:
	signoff run signoff/bpu_top.toml -j $(SIGNOFF_CORES) --out build/signoff/ci-bpu_top --only lock,design,bench,coverage,mutants

function-bank:
	signoff run signoff/bpu_bank.toml -j $(SIGNOFF_CORES) --out build/signoff/ci-bpu_bank --only lock,design,bench,coverage,mutants

# EARLY SIGN-OFF OF THE TOP
top-early: $(TOP)/synth.v
	signoff run signoff/bpu_top.toml -j $(SIGNOFF_CORES) --out build/signoff/ci-bpu_top-early --early $(TOP)/synth.v

# FULL SIGN-OFF
# Every level from the committed sources to GDS, the sign-off command at both
# levels, then the project's own checks. Every step runs, and the target
# fails if any of them failed; build/signoff_*.log keep the verdicts. The
# top's run needs the partition's layout and views, not its sign-off run,
# which make signoff runs as a step of its own (and would otherwise run
# twice).
top-signoff: $(BANK)/final.gds bank-views top-final handoff
	signoff run signoff/bpu_top.toml -j $(SIGNOFF_CORES) --record > build/signoff_bpu_top.log 2>&1; status=$$?; tail -3 build/signoff_bpu_top.log; exit $$status

# The clock report reads the hold-buffer shares that check-cells logs, so
# check-cells runs before it.
SIGNOFF_STEPS := bank-signoff top-signoff check-cells flat-timing clock-report flat-bad-inputs \
	check-scan check-four-state check-ir check-layout-rules check-bad-inputs

signoff:
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || { echo "FAILED $$step"; status=1; }; \
	done; \
	exit $$status

# PICTURES
# The layout pictures under runs/ are drawn from a level's newest database:
# partitions, SRAMs, flops and other cells as filled boxes.
PICTURE_TOP_DB  ?= $(TOP)/final.odb
PICTURE_BANK_DB ?= $(BANK)/final.odb

pictures:
	INPUT_DB=$(PICTURE_TOP_DB) BOXES=build/top.boxes $(OPENROAD) flow/dump_boxes.tcl > build/pictures.log 2>&1
	BOXES=build/top.boxes PNG=runs/bpu_top.png WIDTH=800 HEIGHT=420 klayout -zz -r flow/draw_boxes.py
	INPUT_DB=$(PICTURE_BANK_DB) BOXES=build/bank.boxes $(OPENROAD) flow/dump_boxes.tcl >> build/pictures.log 2>&1
	BOXES=build/bank.boxes PNG=runs/bpu_bank.png WIDTH=420 HEIGHT=420 klayout -zz -r flow/draw_boxes.py

# CI
# Function at both levels, the partition through global placement with its
# floorplan check, and the constraints of both levels before routing.
ci: function-top function-bank bank-check bank-early top-early check-bad-model-arcs check-bad-layout-rules

.PHONY: bench bank-bench function-top function-bank top-early top-signoff signoff pictures ci
