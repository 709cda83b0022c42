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
top-r9); `runs/bpu_bank.png` shows the partition's final database
(bank-r9), with its SRAM row along the north edge and the routing strip
below it.

The partition `bpu_bank` is **signed off**: its whole sign-off run of run
bank-r9 ends SIGNOFF PASS, first with its original views
(`runs/bpu_bank/signoff_bank_r9.txt`) and again with the rewritten timing
views of commit `846ca64` (`runs/bpu_bank/signoff_bank_r9_model_arcs.txt`).
`make bank-signoff` in a fresh clone of commit `24842ab` with an empty
build folder rebuilt it with byte-equal views and ended SIGNOFF PASS with
the same figures, and its release run (`--release`) ends SIGNOFF PASS with
30 groups (`runs/bpu_bank/clean_build_bank.txt`).
The newest top run, top-r10 (from synthesis in a fresh clone, with the
denser grid and the tie-cell fix), ends SIGNOFF FAIL with 26 groups
passing (`runs/bpu_top/signoff_top_r10.txt`, `runs/signoff.csv`): IR fell
to 4.779% VDD and 2.683% VSS (from 8.751% and 7.101%) and `drc` passes
with the denser grid, but one scan hold endpoint misses by 13.7 ps at FF
(`u_fetch_bus/station1_q[399]/SI`) and seven west input pins exceed
0.32 ns (worst `wire5569/A` 0.412 ns, wires pushed off M6 by the denser
stacks); its flat timing has not run. The figures below stay those of
top-r9 unless marked. The top `bpu_top` is **not signed off**: its whole sign-off run of run
top-r9 ends SIGNOFF OPEN, with 27 groups passing and two open, the static
IR drop and the slew of one pin at SS (`runs/bpu_top/signoff_top_r9.txt`),
and its release run ends SIGNOFF FAIL on the same two
(`runs/bpu_top/release_top_r9.txt`). Flat timing of top-r9 with bank-r9
meets setup and hold in both modes at both corners.
The figures below come from the RTL of commit `4828ad5` (frozen, see
below), and each names the run that gave it (see `runs/runs.rst`). The
partition (run bank-r9) was built with the flow and constraints of commit
`29df24d`, which are unchanged for the partition up to the fresh clone's
commit. The top figures are from run top-r9: top-r8's database through
detailed route (built from a clean top build folder with the flow of
commit `ef44cde` against bank-r9's rewritten views), then the ECO stages of
commits `f6012c9` and `8ade62c`, signed off at commit `6c57310`. The
flow at `8ac368c` (a comment changed since) rebuilds the same final
database byte for byte.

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
| Top setup at 900 MHz | slack >= 0 | +24.5 ps at SS in func (`u_next/bank[2]` into `u_bank2/lookup_dir_index[3]`, through the partition's rewritten view), met at every corner and mode | sign-off, top-r9 |
| Top hold | slack >= 0 | +6.4 ps at FF (`u_retire/waiting_offset_q[3]` into `u_bank1/update_btb_entry[13]`), +21.3 ps at SS, both modes | sign-off, top-r9 |
| Top slew and clock slew | at most 0.32 ns; clock at most 60 ps | **1 pin** over 0.32 ns at SS, 0.326 ns at `update_repeater_23/A` on a constant net (21 pins and 0.356 ns in top-r8); TT and FF pass (0.267 ns); clock slew 50.7 ps at TT | sign-off, top-r9 |
| Flat setup and hold, both modes | slack >= 0 | func: setup +6.5 ps (slow), +298.3 ps (fast); hold +21.3 ps (slow), +1.2 ps (fast); shift: hold +21.3 and +1.2 ps, setup met | `make flat-timing`, top-r9 and bank-r9 (both levels extracted) |
| S2 loop across the partitions | slack >= 0 | +86.2 ps worst (slow), +444.0 ps (fast); loop hold +110.0 ps | `make flat-timing`, top-r9 and bank-r9 |
| Insertion delay | at most 595 ps | 414.9 ps | `make clock-report`, top-r9 and bank-r9 |
| Flat flop skew | at most 100 ps | 97.6 ps | `make clock-report`, top-r9 and bank-r9 |
| Loop skew (plan's own budget) | at most 30 ps after each SRAM's intended offset (17 ps on the way SRAMs) | -25.2 ps worst after the offsets (slow), +20.7 ps (fast), SRAM read clock minus result register clock | `make flat-timing`, top-r9 and bank-r9 |
| Instance insertion against published | within 20 ps | within it at all four partitions (flops 210.4 to 211.5 ps, SRAMs 227.3 to 228.5 ps flat, against 210.2 and 226.9 ps published) | `make clock-report`, top-r9 and bank-r9 |
| Hold buffers | under 10% of cell area | partition 4.80% (1,503 buffers, bank-r9); top 7.98% (4,295 buffers, top-r9); scan paths are the largest group at both levels | `make check-cells`, `make check-hold-groups` |
| SLVT share | at most 32% of cells | partition 11.6% (bank-r9), top 10.5% (top-r9) | `make check-cells` |
| Partition utilization and shape | 52%, roughly square | 53.16%, aspect 1.001 (final, fill and decap left out) | `make check-cells`, bank-r9 |
| Top shape and channels | 2:1, channels at most 12 um | 2.0000, channels 11.30 um between the partitions' outlines | `make check-cells`, top-r9 |
| Die area (specification's goals at the RTL freeze) | partition at most 7,450 um2, top at most 68,120 um2 | 7,362.7 um2 and 67,021.9 um2 | sign-off `goals` and `placement`, bank-r9 and top-r9 |
| Layers | partition M1-M5, top M1-M7, M8/M9 power | partition routed on M2-M5, top on M2-M7; both pass sign-off's `routing` | bank-r9, sign-off, top-r9 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.424% VDD, 0.369% VSS; top **8.751% VDD, 7.101% VSS** with the bumps as sources; summed **9.175%** | sign-off `ir`, `make check-ir`, bank-r9 and top-r9 |
| Cell count | estimates: 19,000 per partition, 15,000 top | partition 13,111 cells after synthesis, 15,756 placed and routed (of which 1,503 hold buffers), and 5 SRAMs (`MERGE_ENTRIES` = 20); top 16,413 after synthesis, 26,749 placed and routed (of which 4,295 hold buffers; fill and decap left out), and 4 SRAMs | synthesis, sign-off `placement`, `make check-cells` (bank-r9, top-r9) |
| Sign-off | SIGNOFF PASS at both levels | partition: **SIGNOFF PASS** (29 groups, bank-r9, with both sets of views, and again from a fresh clone; release run PASS, 30 groups); top: **SIGNOFF OPEN** (27 groups pass, `slack`, `macros`, `lvs`, `drc`, `clocks`, `routing` and `levels` among them; `ir` and `electrical` open, each in `signoff/pending`), release run SIGNOFF FAIL on the same two | bank-r9, sign-off and release runs, top-r9 |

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
- The top `bpu_top` to GDS and hand-off views (top-r9). Top-r8 was built
  from a clean top build folder against bank-r9's rewritten views: no
  overflow at global route, detailed route with no violation in 1 h 53
  min, a clock buffer beside each partition clock pin, update-bus repeaters
  at the column edges, and the scan inputs repaired for hold with the core
  inputs' margin. Top-r9 adds the ECO stages on top-r8's routed database: a
  cell round on extracted timing (134 slew buffers, 3 hold buffers), the
  whole database routed again from the global router's guides (0
  violations in 1 h 57 min), then threshold swaps for the slew that
  extraction still found. Its whole sign-off run passes 27 groups, setup
  (+24.5 ps), hold (+6.4 ps), `macros`, `lvs`, `drc`, `clocks`, `routing`
  and `levels` among them (`runs/bpu_top/signoff_top_r9.txt`); `ir` and
  `electrical` stay open.
- Flat timing of top-r9 with bank-r9 (`make flat-timing`, both levels'
  sign-off netlists and extracted parasitics): setup and hold met in both
  modes at both corners (func setup +6.5 ps slow, hold +1.2 ps fast), the
  S2 loop +86.2 ps and its loop skew within 30 ps after the offsets
  (`runs/bpu_top/flat_top_r9.txt`). Scan shift passes through all 24
  chains on the routed databases of bank-r9 and top-r9
  (`runs/bpu_top/scan_top_r9.txt`).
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

- An ECO that reroutes only the touched nets (`eco_reroute`, a tool
  item): on top-r8's routed database a round of 134 slew buffers, 2
  resized cells and a hold buffer ended the router's first pass with
  1,659,534 violations and a crash (`runs/bpu_top/eco_cell_round_top_r8.txt`,
  reproduced by `runs/bpu_top/eco_cell_round.tcl`, and again on
  2026-12-22 with the same figures and crash,
  `runs/bpu_top/eco_cell_round_retry.txt`), while 16 hold buffers on
  bank-r9's routed database routed clean (`runs/bpu_bank/eco_reroute.rst`).
  The top's ECO stage therefore routes the whole database again from the
  global router's guides after its cell round (top-r9, 1 h 57 min on 8
  threads), and the partition's ECO stage swaps threshold voltage only.
- Top slew (`bpu_top:electrical`): one pin over 0.32 ns at SS,
  `update_repeater_23/A` at 0.326 ns (top-r9; 21 pins at 0.356 ns in
  top-r8). Its net, `update_dir_mask[8]`, is a constant: bits 15 to 4 of
  `update_dir_mask` are tied high in `u_retire`, synthesis put a BUFx2
  between the TIEHI and the port, and the placement stage's tie fanout
  repair saw one load, so that buffer drives some 200 um to both
  column-edge repeaters. The fix, removing buffers behind tie cells ahead
  of the tie fanout repair, gives every partition pin its own tie cell 9 um
  away in a placement trial (`runs/bpu_top/tie_fanout_trial.txt`). The
  place stage does this since commit `8d040ba`, and top-r10, a top run
  from synthesis in progress, is the first to carry it. TT and FF pass.
  Top-r10's denser M8 mesh (see the IR item) closes about twice as many M6
  tracks over the partitions: global route needed 30 extra iterations, sent
  some west input wires round by other layers, and the extracted routed
  database reads up to 413 ps at the column-edge buffers of those inputs
  (`wire5569/A`), on nets that a port drives, which no cell change reaches
  (`runs/bpu_top/build_top_r10.txt`). So top-r10 is likely to miss slew
  there at sign-off; pin slots or stack rows that leave those tracks free
  are the next step.
- Top IR drop (`bpu_top:ir`), 8.751% VDD and 7.101% VSS (top-r9, top-r8's
  grid) against the top's 2.5%, and 9.175% summed against 3% (`make
  check-ir`): the sign-off analysis joins each partition's 58 mA to its
  0.12 um M5 supply pins on the row through its centre, and 42.1 mV of the
  worst partition's 61.3 mV falls on those pins between that row and the
  nearest stack (`runs/bpu_top/ir_path_top_r9.txt`). Three grids are on
  record (top-r6, top-r7, top-r8). Trials at placement
  (`runs/bpu_top/ir_grid_trials.txt`) show that the densest M8 and M9 mesh
  with a stack on the centre row brings one rail to 2.6 to 2.7% on the
  estimate while the other rail stays over 4%. The M7 jumpers of the
  last trial, which brought both rails to 2.6 to 3.1% on the estimate,
  cannot be built as drawn: each overlaps the other rail's stack (a short)
  and breaks the deck's V6.M7.AUX.2. The grid stage since commit
  `8d040ba` builds the densest mesh (M9 every 6.25 um, M8 every 6.072 um)
  with a VSS strap centred on each partition row, and centres the bumps on
  their straps; top-r10's placement reads 4.6% on VDD and 2.6% on VSS on
  the estimate, 20 mV of the VDD drop still on the partition's pins. A
  what-if with 0.36 um partition straps reads 2.4% on VDD at the west
  partitions and 3.8% at the mirrored east ones, a difference not
  explained (`runs/bpu_top/ir_grid_trials.txt`). Wider or more supply
  straps in the partition are the next step; they need a partition run and
  a top run.
- `make signoff` from a clean checkout with an empty build folder has run
  for the partition (`make bank-signoff`, 2 h 12 min, then its release
  run, both SIGNOFF PASS; again in the same clone at commit `822f8b0`,
  `runs/bpu_bank/clean_build_bank.txt`). The top is being built in that
  clone from synthesis (top-r10): detailed route ended with 0 violations,
  and its ECO cell round (181 slew buffers, 23 hold buffers) was routing
  the whole database again when this was written; it has not reached
  sign-off. Release
  1.0 is not tagged, since the top's release run fails
  (`doc/release.rst`).
- Scan enable and scan chains: scan paths take the largest share of hold
  buffers at both levels (1,229 of 1,503 in the partition, 1,971 of 4,295
  at the top, top-r9); stitching chains along the clock tree's leaves would cut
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
fresh clone with an empty build folder and an empty HOME it passed in 12
min 4 s at commit `07de00d` (10 min 37 s at `be17efc`); it aims at 20. It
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
