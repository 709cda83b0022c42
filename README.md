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
top-r6); `runs/bpu_bank.png` shows the partition's final database
(bank-r8), with its SRAM row along the north edge and the routing strip
below it.

The partition `bpu_bank` is **signed off**: its whole sign-off run of run
bank-r9 ends SIGNOFF PASS (`runs/bpu_bank/signoff_bank_r9.txt`). The top
`bpu_top` is **not signed off**. The figures below come from the RTL of
commit `4828ad5` (frozen, see below), and each names the run that gave it
(see `runs/runs.rst`). The partition (run bank-r9) was built from a clean
partition build folder with the flow and constraints of commit `29df24d`
and signed off with the configuration of commit `7179404`. The top figures
are from run top-r6 (flow of commit `1bc3f89`, sign-off from commit
`a59f1b1`) until run top-r7 replaces them.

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
| Mutants (sign-off) | 85% of 30, 70% of 20 control | partition 30/30 and 20/20 (bank-r9); top 29/30 and 20/20 | sign-off `mutants`, both levels |
| Partition setup at 900 MHz | slack >= 0 | +3.7 ps at SS in func (output `result_target1[18]`), +5.0 ps inside | sign-off, bank-r9 |
| Partition hold | slack >= 0 | +1.2 ps at FF, both modes | sign-off, bank-r9 |
| Partition slew and clock slew | at most 0.32 ns; clock at most 60 ps | 0.274 ns worst at SS; clock 28.2 ps at TT | sign-off `electrical`, `clocks`, bank-r9 |
| Top setup at 900 MHz | slack >= 0 | TOP_SETUP | TOP_RUN |
| Top hold | slack >= 0 | TOP_HOLD | TOP_RUN |
| Top slew and clock slew | at most 0.32 ns; clock at most 60 ps | TOP_SLEW | TOP_RUN |
| Flat setup and hold, both modes | slack >= 0 | FLAT_TIMING | `make flat-timing`, top-r7 and bank-r9 (both levels extracted) |
| S2 loop across the partitions | slack >= 0 | FLAT_LOOP | `make flat-timing`, top-r7 and bank-r9 |
| Insertion delay | at most 595 ps | FLAT_INSERTION | `make clock-report`, top-r7 and bank-r9 |
| Flat flop skew | at most 100 ps | FLAT_SKEW | `make clock-report`, top-r7 and bank-r9 |
| Loop skew (plan's own budget) | at most 30 ps after each SRAM's intended offset (17 ps on the way SRAMs) | FLAT_LOOPSKEW | `make clock-report`, top-r7 and bank-r9 |
| Instance insertion against published | within 20 ps | FLAT_INSTANCES | `make clock-report`, top-r7 and bank-r9 |
| Hold buffers | under 10% of cell area | partition 4.80% (1,503 buffers, bank-r9); top 7.32% (3,900 buffers, top-r7); scan paths are the largest group at both levels | `make check-cells`, `make check-hold-groups` |
| SLVT share | at most 32% of cells | partition 11.6% (bank-r9), top 10.1% (top-r7) | `make check-cells` |
| Partition utilization and shape | 52%, roughly square | 53.16%, aspect 1.001 (final, fill and decap left out) | `make check-cells`, bank-r9 |
| Top shape and channels | 2:1, channels at most 12 um | 2.0000, channels 11.30 um between the partitions' outlines | `make check-cells`, top-r7 |
| Die area (specification's goals at the RTL freeze) | partition at most 7,450 um2, top at most 68,120 um2 | 7,362.7 um2 and 67,021.9 um2 | sign-off `goals` and `placement`, bank-r9 and top-r7 |
| Layers | partition M1-M5, top M1-M7, M8/M9 power | partition routed on M2-M5, top on M2-M7; both pass sign-off's `routing` | bank-r9, TOP_RUN |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.424% VDD, 0.369% VSS; top TOP_IR | sign-off `ir`, `make check-ir`, bank-r9 and TOP_RUN |
| Cell count | estimates: 19,000 per partition, 15,000 top | partition 13,111 cells after synthesis, 15,756 placed and routed (of which 1,503 hold buffers), and 5 SRAMs (`MERGE_ENTRIES` = 20); top 16,315 after synthesis, 26,268 placed and routed (of which 3,900 hold buffers; fill and decap left out), and 4 SRAMs | synthesis, sign-off `placement`, `make check-cells` (bank-r9, top-r7) |
| Sign-off | SIGNOFF PASS at both levels | partition: **SIGNOFF PASS** (29 groups, bank-r9); top: TOP_VERDICT | bank-r9, TOP_RUN |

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
- The top `bpu_top` to GDS and hand-off views (top-r7): detailed route with
  no violation in 1 h 41 min, the grid's stacks cut to eight rows, the clock
  pin kept clear of the pin placer, far clock sinks buffered, and the
  partition clock pins within 2.5 ps of each other (16.1 ps in top-r6).
  TOP_CLOSED
- The project's own checks, each seen to fail once on a bad input: scan
  shift through every chain, the four-state run, the cell and outline
  check, hold buffers by path group, flat timing with the S2 loop and the
  signed loop skew, the clock report, the IR split, the stand-alone
  hand-off SDC and the budget table.

Open, with the figure and cause in `signoff/pending` and `runs/`:

TOP_OPEN
- An ECO with new cells on a routed database: the installed detailed
  router either lays new tracks over every existing wire or, with the other
  nets held as special nets, routes the touched nets clean and crashes
  writing its access points (`runs/bpu_bank/eco_reroute.rst`, with a
  reproduction script). The ECO stage swaps threshold voltage only, and
  slew and hold are repaired before detailed route with margins.
- Top IR drop (`bpu_top:ir`): the sign-off analysis joins each partition's
  58 mA to its 0.12 um M5 supply pins on the row through its centre. On
  top-r6 up to 43 mV of the 72 mV fell on those pins between that row and
  the nearest stack, 10 to 18 mV in the stacks and 12 to 23 mV in the mesh
  (`runs/bpu_top/ir_path_top_r6.txt`). The east partitions' VSS share of
  the mesh is twice the west's, because the VSS bump columns leave one
  column over the east partitions against two over the west. The top's
  2.5% needs the partition's supply pins changed as well as the top's grid.
- `make signoff` from a clean checkout with an empty build folder has not
  been run end to end: the top of top-r7 was built against bank-r8's views
  through detailed route and bank-r9's after it (same pins and outline), and
  the runs of this work were made stage by stage.
- Scan enable and scan chains: scan paths take the largest share of hold
  buffers at both levels (1,229 of 1,503 in the partition, 1,720 of 3,900
  at the top); stitching chains along the clock tree's leaves would cut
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
fresh clone with an empty build folder it passed in about 35 minutes, while
a detailed route used four of the machine's cores beside it; it aims at 20.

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
- `runs/`: the runs table and a record of each run that decided something.
