# Muskingum-BPU

Muskingum-BPU is the two-taken branch predictor of one core of a server
processor, built in ASAP7 for a 900 MHz clock. Every other cycle it reads one
of four BTB banks, and one hit predicts two fetch blocks: the block that ends
at a taken branch and the block that its target starts. The top level
`bpu_top` holds the path history, an untagged base table, an indirect target
table, a return stack and the retire queue, and instantiates the hardened
partition `bpu_bank` four times. Each partition holds one BTB bank of four
ways and a tagged direction table. The design uses 24 SRAMs of 128 x 64 bits.

![bpu_top, final database: partitions in the corners (yellow), the four top SRAMs (blue), flops (green) and other cells (grey) on the hatched die](runs/bpu_top.png)

The picture is drawn by `make pictures` from the top's final database (run
top-r13); `runs/bpu_bank.png` shows the partition's final database
(bank-r9), with its SRAM row along the north edge and the routing strip
below it.

State at commit `7402f95` for the build (figures from runs bank-r9 and
top-r14, see `runs/runs.rst`):

- The partition `bpu_bank` is **signed off**. It was rebuilt in this
  checkout on 2026-12-22 from its grid stage on, with views byte-equal to
  the committed ones, and `make bank-signoff` ends SIGNOFF PASS with 29
  groups (its release run at the same figures passed on 2026-12-22,
  `runs/bpu_bank/clean_build_bank.txt`).
- The top `bpu_top` is **not signed off**, on one item: the static IR
  drop on VDD is 4.531% against the top's 2.5% share (VSS 2.400% passes;
  `bpu_top:ir` in `signoff/pending`). Every other group passes at sign-off
  in run top-r14: setup +42.6 ps at SS, hold +10.1 ps at FF, +16.8 ps at
  TT and +25.0 ps at SS, slew 0.310 ns at worst, clock slew 50.2 ps, `drc`,
  `lvs`, `macros`, `routing` and the function groups
  (`runs/bpu_top/signoff_top_r14.txt`, SIGNOFF OPEN with 28 groups
  passing).
- The top's hold buffers take 8.31% of its standard-cell area, within 10%
  (`make check-cells`, top-r14; 10.62% in top-r12), since hold repair may
  use the LVT delay cells.
- Flat timing of top-r14 with bank-r9 (both levels' sign-off netlists and
  extracted parasitics) meets setup and hold in both modes at both corners
  (hold +1.4 ps at the fast corner). The clock report meets every clock
  target and the hold-buffer area (`runs/bpu_top/flat_top_r14.txt`).

Top-r14 is top-r13's routed database with the stages from the ECO stage
on run again after one change to the ECO round (its hold pass now times
the nets that its slew repair made or split on estimated parasitics).
Top-r13 was built by `make` in this checkout from the floorplan on (the
synthesis of top-r12 unchanged), against the committed partition views,
while the partition was rebuilt beside it; the sign-off command and the
project's checks then ran on that build folder. Neither is a run from an
empty build folder in one go. Top-r12 (commit `d227467`) is the last top
with hold met at sign-off (+0.3 ps) and is the build that release 1.0
describes. The RTL is that of commit `4828ad5` (frozen, see below); the
partition's flow and constraints are unchanged since commit `29df24d` (run
bank-r9).

## Targets and results

All timing is at SS, 0.63 V, 100 C with 5% OCV and 27 ps setup uncertainty
(hold at FF with 8 ps) unless stated. Figures that rest on the SRAM's
typical-only view (with its 10% derate) or on parasitics estimated from
placement or global route are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, pred_ready high | 1.0 block per cycle | 1.000 | sign-off `bench` at both levels (`bench_blocks_per_cycle`) |
| Both branches in one base-table bank | 0.5 block per cycle | 0.500 | sign-off `bench` (`bench_conflict_blocks_per_cycle`) |
| Redirect to first prediction | at most 5 cycles | 5, in both loop phases | sign-off `bench` (`bench_redirect_latency_cycles`) |
| Model match, cycle for cycle | every output, every cycle | 12 of 12 runs, no mismatch | `make bench` |
| Coverage (sign-off) | 90% lines and branches | partition 100% lines and branches (bank-r9); top 100% lines, 99.3% branches | sign-off `coverage`, both levels |
| Mutants (sign-off) | 85% of 30, 70% of 20 control | partition 30/30 and 20/20 (bank-r9); top 29/30 and 20/20, the survivor equivalent at the ports (see below) | sign-off `mutants`, both levels |
| Partition setup at 900 MHz | slack >= 0 | +3.7 ps at SS in func (output `result_target1[18]`), +5.0 ps inside | sign-off, bank-r9 |
| Partition hold | slack >= 0 | +1.2 ps at FF, both modes | sign-off, bank-r9 |
| Partition slew and clock slew | at most 0.32 ns; clock at most 60 ps | 0.274 ns worst at SS; clock 28.2 ps at TT | sign-off `electrical`, `clocks`, bank-r9 |
| Top setup at 900 MHz | slack >= 0 | +42.6 ps at SS in func (`u_next/bank[1]` into `u_bank3/lookup_pc[12]`, through the partition's view), met at every corner and mode | sign-off, top-r14 |
| Top hold | slack >= 0 | +10.1 ps at FF, +16.8 ps at TT (`u_retire/queue_q[467]` into `queue_q[777]/SI`), +25.0 ps at SS, both modes (top-r13: -6.3 ps at FF) | sign-off, top-r14 |
| Top slew and clock slew | at most 0.32 ns; clock at most 60 ps | 0.310 ns worst at SS (`u_fetch_bus/_1712_/A`), no pin over; clock slew 50.2 ps at TT | sign-off `electrical`, `clocks`, top-r14 |
| Flat setup and hold, both modes | slack >= 0 | func: setup +6.6 ps (slow), +279.8 ps (fast); hold +21.9 ps (slow), +1.4 ps (fast); shift: setup met, hold +21.9 and +1.4 ps | `make flat-timing`, top-r14 and bank-r9 (both levels extracted) |
| S2 loop across the partitions | slack >= 0 | +78.3 ps worst (slow, into `u_bank2`), +434.2 ps (fast); loop hold +92.2 ps (fast) | `make flat-timing`, top-r14 and bank-r9 |
| Insertion delay | at most 595 ps | 411.6 ps | `make clock-report`, top-r14 and bank-r9 |
| Flat flop skew | at most 100 ps | 78.1 ps | `make clock-report`, top-r14 and bank-r9 |
| Loop skew (plan's own budget) | at most 30 ps after each SRAM's intended offset (17 ps on the way SRAMs) | -18.4 ps worst after the offsets (slow), +14.5 ps (fast), SRAM read clock minus result register clock | `make flat-timing`, top-r14 and bank-r9 |
| Instance insertion against published | within 20 ps | within it at all four partitions (flops 210.4 to 210.9 ps, SRAMs 227.3 to 227.8 ps flat, against 210.2 and 226.9 ps published) | `make clock-report`, top-r14 and bank-r9 |
| Hold buffers | under 10% of cell area | partition 4.80% (1,503 buffers, bank-r9); top 8.31% (3,189 buffers, 325.5 of 3,917.6 um2, top-r14; 10.62% in top-r12 with BUFx2 alone); scan paths are the largest group at both levels | `make check-cells`, `make check-hold-groups` |
| SLVT share | at most 32% of cells | partition 11.6% (bank-r9), top 11.5% (top-r14) | `make check-cells` |
| Partition utilization and shape | 52%, roughly square | 53.16%, aspect 1.001 (final, fill and decap left out) | `make check-cells`, bank-r9 |
| Top shape and channels | 2:1, channels at most 12 um | 2.0000, channels 11.30 um between the partitions' outlines | `make check-cells`, top-r14 |
| Die area (specification's goals at the RTL freeze) | partition at most 7,450 um2, top at most 68,120 um2 | 7,362.7 um2 and 67,021.9 um2 | sign-off `goals` and `placement`, bank-r9 and top-r14 |
| Layers | partition M1-M5, top M1-M7, M8/M9 power | partition routed on M2-M5, top on M2-M7; both pass sign-off's `routing` | sign-off, bank-r9 and top-r14 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.424% VDD, 0.369% VSS; top **4.531% VDD**, 2.400% VSS with the bumps as sources; summed **4.955%** | sign-off `ir`, `make check-ir`, bank-r9 and top-r14 |
| Cell count | estimates: 19,000 per partition, 15,000 top | partition 13,111 cells after synthesis, 15,756 placed and routed (of which 1,503 hold buffers), and 5 SRAMs (`MERGE_ENTRIES` = 20); top 16,413 after synthesis, 25,659 placed and routed (of which 3,189 hold buffers; fill and decap left out), and 4 SRAMs | synthesis, sign-off `placement`, `make check-cells` (bank-r9, top-r14) |
| Sign-off | SIGNOFF PASS at both levels | partition: **SIGNOFF PASS** (29 groups, bank-r9, rebuilt from an empty build folder; release run PASS, 30 groups); top: **not signed off**, VDD IR drop open (top-r14, SIGNOFF OPEN with 28 groups passing; top-r12 had only `ir` open as well and its release run failed on `ir` alone) | bank-r9, top-r14 and top-r12, sign-off and release runs |

The top's one surviving mutant (number 16 of the sign-off draw) changes
nothing at the ports, so no test can catch it and it stays a miss in the
top's count. It holds `rst_q` at 1 in `clear_active = rst_q &&
!clear_row[7]` (`rtl/bpu_clear.v`), so the base and indirect SRAMs are also
written while the core is in reset: the cleared value into row 0, or, in the
first cycle of a reset that falls during the clear, into the row the clear
has reached. The partitions' `bank_init` writes its SRAMs in reset the same
way. No training write is lost, because the retire queue writes nothing in
reset. Once `rst_q` rises, `clear_active` is the same with and without the
mutant, and the clear writes each such row again with the same value before
a read can return it: nothing is read in reset after its first cycle, and a
row the clear has not reached reads as a miss or a counter of 2. The BTB is
empty until the clear ends as well, so no base counter or indirect entry
reaches an output in that time. The specification does not ask for the
tables to stay unwritten in reset, and the bench does not look inside the
design, so no test was added. With the mutant applied to a copy of the RTL,
the twelve bench runs pass, also with the mutated top in place of the
reference model and compared on every output in every cycle.

## What is closed and what is open

Closed:

- The specification, the reference model, the whole RTL at full size and
  the testbench. Every bench run passes against the model cycle for cycle,
  and the sign-off command's function groups (lock, design, bench, coverage,
  mutants) pass at both levels.
- Synthesis of both levels at full size, with `MERGE_ENTRIES` at 20, the top
  of its range. The partition still comes in below the plan's estimate,
  because a merge entry holds 77 bits (see the plan, "Units").
- The partition `bpu_bank`, signed off: bank-r9 went from a clean partition
  build to GDS and hand-off views (no overflow, no detailed-route violation,
  threshold-swap ECO), and its whole sign-off run ends SIGNOFF PASS with 29
  groups passing (`runs/bpu_bank/signoff_bank_r9.txt`, figures in
  `runs/signoff.csv`). Its hand-off views are committed in `handoff/` and
  held to the build by sign-off's `rebuilt` group.
- The S2 loop's budget split: 20 ps of the top's share moved to the
  partition (lookup inputs at 866 ps), in the plan's tables, the partition
  SDC and its sign-off budget alike, after four attempts on the partition's
  lookup address (routing strip, useful skew, ECO, per-pair repeaters) are
  on record.
- The top `bpu_top` to GDS and hand-off views, with setup, hold and slew
  met at sign-off (top-r14, on top-r13's routed database): the denser mesh (M8 every 6.072 um with a VSS strap
  on each partition row, M9 every 6.25 um), each bump feeding the three
  M9 straps under its pad, one tie cell per partition pin, CUGR as the
  global router, which routes the west inputs straight where the default
  router zigzagged them round the mesh's stacks
  (`runs/bpu_top/global_route_cugr.txt`), and hold repair with the LVT
  delay cells. Detailed route 0 violations in 42 min (top-r13). The ECO
  round puts slew buffers on the routed database (358 in top-r14), times
  every net that they made or split on estimated parasitics and the rest
  on extraction, repairs hold (15 buffers), and routes every net again
  (0 violations in 40 min), then threshold swaps. Its whole sign-off
  passes every group but `ir`: setup +42.6 ps, hold +10.1 ps at FF, slew
  0.310 ns, `drc`, `lvs`, `macros`, `clocks`, `routing`, `gatesim`,
  `mutants` (`runs/bpu_top/signoff_top_r14.txt`). In top-r13 the round's
  hold pass had timed those nets on wire-load models and left -6.3 ps at
  FF on two scan shift endpoints (`runs/bpu_top/signoff_top_r13.txt`).
- The top's hold-buffer area: 8.31% of standard-cell area (3,189
  buffers) in top-r14, against 10.62% (5,862 BUFx2) in top-r12. The tree
  stage's repair placed 1,060 HB4xp67 where BUFx2 took 2,196, at equal
  slack.
- Flat timing of top-r14 with bank-r9 (`make flat-timing`, both levels'
  sign-off netlists and extracted parasitics): setup and hold met in both
  modes at both corners (func setup +6.6 ps slow, hold +1.4 ps fast), the
  S2 loop +78.3 ps at its worst and its loop skew -18.4 ps after the
  offsets; the clock report within every target (insertion 411.6 ps, flat
  skew 78.1 ps, each instance within 1 ps of its published insertion,
  hold buffers 8.31%) (`runs/bpu_top/flat_top_r14.txt`). Scan shift passes
  through all 24 chains of bank-r9 and top-r14, and the four-state run
  passes.
- The partition's timing views: `write_timing_model` wrote each input's
  setup and hold arc without the SDC's derates and at one sharp input
  slew, and the top's sign-off read the lookup address 34 ps better than
  flat timing did (top-r7). The view script now times every data input's
  arcs with the derates over six data and three clock pin transitions and
  writes them as tables, after checking that the model's own arcs equal
  the nominal slacks on all 386 arcs of each corner (integration notes,
  "Partition timing model"). Bank-r9's sign-off with the rewritten views
  ends SIGNOFF PASS (`runs/bpu_bank/signoff_bank_r9_model_arcs.txt`).
- The project's own checks, each seen to fail once on a bad input: scan
  shift through every chain, the four-state run, the cell and outline
  check, hold buffers by path group, flat timing with the S2 loop and the
  signed loop skew, the clock report, the IR split, the stand-alone
  hand-off SDC, the budget table and the timing model's constraint arcs.

Open, with the figure and cause in `signoff/pending` and `runs/`:

- Top IR drop on VDD (`bpu_top:ir`): 4.531% (31.7 mV at `u_bank1`)
  against the top's 2.5% share, 4.955% summed with the partition's 0.424% against 3% (`make check-ir`) (top-r14; VSS 2.400% passes).
  The sign-off analysis joins each partition's 58 mA to its 0.12 um M5 VDD
  pins, one every 5.4 um, on the row through its centre, where the top's
  VSS M8 strap lies, and about 20 mV falls on those pins between that row
  and the VDD stacks 3 um away. Ten grids and trials are on record
  (`runs/bpu_top/ir_grid_trials.txt`). The top's mesh alone cannot put
  both rails' stacks on that row (M8's 1.0 um spacing). Partition VDD
  straps 0.408 um wide read 2.05 to 2.09% on the top's placement estimate
  (1.33 to 1.50% with them narrow over the SRAM row, where the analysis
  then joins the current at two points a strap), but the partition built
  with them missed setup: -50.3 ps, and -1.0 ps with the straps narrow over
  the SRAM row, on the lookup address, where one BUFx16f drives each bit
  into all four ways across the SRAM row (runs bank-r11 and bank-r12,
  `runs/bpu_bank/vdd_strap_width.txt`). The partition therefore stays at
  bank-r9's straps. Next: a driver per way pair for the lookup address,
  then the wider straps.
- An ECO that reroutes only the touched nets (`eco_reroute`, a tool
  item): on top-r8's routed database a round of 134 slew buffers, 2
  resized cells and a hold buffer ended the router's first pass with
  1,659,534 violations and a crash (`runs/bpu_top/eco_cell_round_top_r8.txt`,
  reproduced by `runs/bpu_top/eco_cell_round.tcl`, and again on
  2026-12-22 with the same figures and crash,
  `runs/bpu_top/eco_cell_round_retry.txt`), while 16 hold buffers on
  bank-r9's routed database routed clean (`runs/bpu_bank/eco_reroute.rst`).
  The top's ECO stage therefore routes the whole database again from the
  global router's guides after its cell round (top-r14: 40 min on 8
  threads). Keeping the clock nets' wires through that reroute ended in a
  connectivity error (top-r12).
- Release 1.0 is tagged with the top's IR drop open; its release run fails
  on `ir` alone (`doc/release.rst`, top-r12). No release has been cut from
  top-r13 or top-r14.
- Scan enable and scan chains: scan paths take the largest share of hold
  buffers at both levels (1,229 of 1,503 in the partition, bank-r9; 1,807
  of 3,189 at the top, top-r14); stitching chains along the clock tree's leaves would cut
  that, and is not done.

## RTL freeze

The RTL is frozen at commit `4828ad5`: `rtl/` has not changed since, and no
report, review finding or failing test of the runs since then calls for a
change. A later RTL change needs such a reason. The outlines at the freeze:

| Level | Die (um) | Utilization | Run |
|---|---|---|---|
| `bpu_bank` | 85.752 x 85.860 | 52.57% (cells and SRAMs over the core, fill and decap left out), aspect 1.001 | bank-r8, `make check-cells` |
| `bpu_top` | 366.12 x 183.06 | 51% of the core by the flow's count (cells, SRAMs and partitions, fill and decap left out), aspect 2.0000, channels 11.30 um; the partitions fill the corners and the center column is wider than its logic needs (see the plan) | top-r6, `make check-cells` and the final stage's report |

## Tools

The project needs these tools, all on the build machine:

- `signoff` (1.6d), the sign-off command. Only its SIGNOFF PASS counts as
  signed off. It is configured in `signoff/` for each level.
- OpenROAD-flow-scripts with OpenROAD, for synthesis (through Yosys) and as
  the engine of the project's own floorplan, placement, clock and routing
  stages.
- Verilator 5 for the testbench, Icarus Verilog for the four-state and scan
  checks, KLayout for the GDS.
- The ASAP7 kit as installed with the flow.

## Test command

```
bash .ci/run
```

It runs `make ci`: the testbench, coverage and mutants at both levels, the
partition through global placement with its floorplan check, and the
constraints of both levels before routing (`signoff run --early`). In a
fresh clone with an empty build folder and an empty HOME it passed in 5
min 45 s at commit `b754f6e` on this machine (12 min 4 s at `07de00d` on
a slower one); it aims at 20. It
takes the tool paths (`FLOW_HOME` among them) from the machine's
environment.

## Building

| Command | Result |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bank-place`, `make bank-route`, `make bank-eco`, `make bank-final` | the partition through placement, routing, its ECO, GDS |
| `make bank-views` | the partition's abstract LEF, Liberty per corner and published clock latency |
| `make top-place` and following (`top-cts`, `top-route`, `top-eco`, `top-final`, `handoff`) | the top level, every stage against the routed partition's hand-off views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |

Build products go to `build/`, which is not part of the repository.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking, power and budgets.
- `doc/interface.rst`: ports, registers and behaviour, cycle by cycle.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/release.rst`: the state of release 1.0, its release runs and what is open.
- `runs/`: the runs table and a record of each run that decided something.
