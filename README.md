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

The picture is drawn by `make pictures` from the top's final database of
run top-r20; `runs/bpu_bank.png` shows the partition's final database of
bank-r24, with its SRAM row along the north edge, the routing strip below
it and the two pin channels between the SRAM pairs.

State for the build of runs bank-r24 and top-r20 (`runs/build_r24_r20.txt`),
made from an empty build folder in a clone on this machine by the steps of
`make signoff`, in several commands so that the partition's sign-off and
release runs went beside the top's stages. The partition was built at
`c9c4381` and the top's stages ran from `97a9758`, the clone moving to
`b50801b`, `ab7b265` and `4b97c95` during them; the commits after
`c9c4381` change documents, records, the committed hand-off views (equal
to the built ones) and the text of pending rows only. Release 1.1 (tag `v1.1`, `doc/release.rst`)
is the earlier build of `f0b9062` (bank-r19, top-r17), before the RTL
change below. Both levels of this build end SIGNOFF PASS, but **the design
as a whole is not signed off**: the project's flat timing check misses the
plan's loop skew budget (below), so no release was cut from it.

- The RTL changed once since its freeze, to mend a design bug: two BTB
  writes of one branch could land out of order, the older data last, or in
  two ways of a set. The partition's merge buffer now holds one entry of a
  branch: a later write of it replaces the data of its entry that waits for
  a probe, whatever its way, and one that arrives as the branch's entry
  drains takes that entry's way ("Muskingum-BPU interface and behaviour",
  "Partition update path"; `rtl/bank_merge.v`, `rtl/bank_update.v`). The
  reference model follows the same rules. New tests fail on the old RTL and
  pass on the new: the partition bench `tb/bank_tb.sv` (cases, spacing and
  probe-slot sweeps, every result field of the last write and the branch
  in one way; 2 of 2, 38 of 160 and 54 of 128 points fail before) and eight
  rounds at the top in `test=update`. The prediction rate (1.0 block per
  cycle), the redirect latency (5 cycles) and `update_ready` are unchanged.
- The partition `bpu_bank` is **signed off**: SIGNOFF PASS with 29 groups
  and its release run SIGNOFF PASS with 30, setup +8.7 ps at SS, hold
  +6.7 ps at FF, IR drop 0.473% on VDD and 0.375% on VSS against its 0.5%
  share, 40.2 mW (`runs/bpu_bank/signoff_bank_r24.txt`,
  `runs/bpu_bank/release_bank_r24.txt`). Its new netlist pulled the
  way-select logic into the open pin channel between `u_way0` and `u_way1`,
  and global route did not converge (bank-r22); that channel now has a soft
  blockage (`runs/bank_back_end.rst`). Its views are committed in
  `handoff/` from bank-r24.
- The top `bpu_top` is **signed off**: SIGNOFF PASS with 29 groups and its
  release run SIGNOFF PASS with 30 (`runs/bpu_top/release_top_r20.txt`), setup
  +30.9 ps at SS, hold +9.6 ps at FF, +17.9 ps at TT and +26.7 ps at SS,
  slew 0.283 ns at worst, clock slew 32.5 ps, IR drop 1.538% on VDD and
  2.390% on VSS against the top's 2.5% share, 206.5 mW
  (`runs/bpu_top/signoff_top_r20.txt`).
- Flat timing of top-r20 with bank-r24 meets setup and hold in both modes
  at both corners (setup +10.4 ps slow, hold +6.8 ps fast), and the S2 loop
  has 83.3 ps to spare. The clock report meets insertion (409.3 ps), flat
  skew (65.8 ps), each instance's published insertion and the hold-buffer
  area (4.65% and 7.82%). The plan's **loop skew budget is missed**: +42.0
  ps at the slow corner and +44.4 ps at the fast one beyond the way SRAMs'
  intended 17 ps offset, against 30 ps, from `u_bank1`'s result registers
  to `u_bank3`'s `u_way2`. Bank-r24's tree clocks its SRAMs 19.1 ps after
  its flops' mean (bank-r21: 6.4 ps), and the top's ECO left the east
  partitions' clock pins 11.5 ps after the west ones. It stands in
  `signoff/pending` as `loop_skew` (`runs/build_r24_r20.txt`).
- Scan shift now runs on the final databases of both levels, with the
  partition's final netlist in each of the top's instances, and passes
  through all 24 chains of bank-r24 and top-r20; the four-state run passes.
- The top's hand-off Liberty now carries the SDC's derates on every data
  input's setup and hold arcs, as the partition's does (integration notes,
  "Hand-off views"); `scan_en`'s four arcs to `pclk` are the exception.
- The top's ECO route tried the touched nets once more: on top-r20's round
  (352 slew buffers, 25 resized cells, 876 touched nets) it stopped in its
  third pass on DRT-1231 at an untouched flop's scan input (35 min,
  `runs/bpu_top/eco_touched_top_r20.txt`), and the route of every net from
  the guides gave 0 violations.

The top's place stage repeats run to run: its mirroring steps run at the
start of the next stage on the database read afresh
(`runs/bpu_top/place_repeat.txt`).

## Targets and results

The table gives the figures of the build of bank-r24 and top-r20; release
1.1's are in `doc/release.rst`.

All timing is at SS, 0.63 V, 100 C with 5% OCV and 27 ps setup uncertainty
(hold at FF with 8 ps) unless stated. Figures that rest on the SRAM's
typical-only view (with its 10% derate) or on parasitics estimated from
placement or global route are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, pred_ready high | 1.0 block per cycle | 1.000 | sign-off `bench` at both levels (`bench_blocks_per_cycle`) |
| Both branches in one base-table bank | 0.5 block per cycle | 0.500 | sign-off `bench` (`bench_conflict_blocks_per_cycle`) |
| Redirect to first prediction | at most 5 cycles | 5, in both loop phases | sign-off `bench` (`bench_redirect_latency_cycles`) |
| Model match, cycle for cycle | every output, every cycle | 12 of 12 runs, no mismatch; the partition bench's 3 runs pass at its ports | `make bench`, `make bank-bench` |
| Coverage (sign-off) | 90% lines and branches | partition 100% lines and branches (bank-r24); top 100% lines, 99.3% branches (top-r20) | sign-off `coverage`, both levels |
| Mutants (sign-off) | 85% of 30, 70% of 20 control | partition 30/30 and 20/20 (bank-r24); top 29/30 and 20/20 (top-r20), the survivor equivalent at the ports (see below) | sign-off `mutants`, both levels |
| Partition setup at 900 MHz | slack >= 0 | +8.7 ps at SS in func (`u_merge.probe_entry[14]` into `u_plru.high[49]`), +12.9 ps at the outputs | sign-off, bank-r24 |
| Partition hold | slack >= 0 | +6.7 ps at FF, both modes | sign-off, bank-r24 |
| Partition slew and clock slew | at most 0.32 ns; clock at most 60 ps | 0.249 ns worst at SS; clock 26.1 ps at TT | sign-off `electrical`, `clocks`, bank-r24 |
| Top setup at 900 MHz | slack >= 0 | +30.9 ps at SS in func (`u_next/bank[2]` into `u_bank2/lookup_dir_index[2]`, through the partition's view), met at every corner and mode | sign-off, top-r20 |
| Top hold | slack >= 0 | +9.6 ps at FF (`u_next/s1_valid` into `s2_valid`), +17.9 ps at TT, +26.7 ps at SS, both modes | sign-off, top-r20 |
| Top slew and clock slew | at most 0.32 ns; clock at most 60 ps | 0.283 ns worst at FF (`u_ras/_7778_/C`), no pin over; clock slew 32.5 ps at TT | sign-off `electrical`, `clocks`, top-r20 |
| Flat setup and hold, both modes | slack >= 0 | func: setup +10.4 ps (slow), +305.7 ps (fast); hold +25.6 ps (slow), +6.8 ps (fast); shift: setup met, hold +25.6 and +6.8 ps | `make flat-timing`, top-r20 and bank-r24 (both levels extracted) |
| S2 loop across the partitions | slack >= 0 | +83.3 ps worst (slow, into `u_bank2`), +443.9 ps (fast); loop hold +128.4 ps (fast) | `make flat-timing`, top-r20 and bank-r24 |
| Insertion delay | at most 595 ps | 409.3 ps | `make clock-report`, top-r20 and bank-r24 |
| Flat flop skew | at most 100 ps | 65.8 ps | `make clock-report`, top-r20 and bank-r24 |
| Loop skew (plan's own budget) | at most 30 ps after each SRAM's intended offset (17 ps on the way SRAMs) | **missed**: +42.0 ps after the offsets (slow), +44.4 ps (fast), SRAM read clock minus result register clock, `u_bank1` results to `u_bank3/u_way2` (pending `loop_skew`; release 1.1 read -19.2 and -15.6 ps) | `make flat-timing`, top-r20 and bank-r24 |
| Instance insertion against published | within 20 ps | within it at all four partitions (flops 210.6 to 211.1 ps, SRAMs 230.0 to 230.5 ps flat, against 207.9 and 227.0 ps published) | `make clock-report`, top-r20 and bank-r24 |
| Hold buffers | under 10% of cell area | partition 4.65% (1,455 buffers, 106.1 um2, bank-r24); top 7.82% (2,991 buffers, 305.2 of 3,904.9 um2, top-r20); scan paths are the largest group at both levels (1,039 buffers in the partition, 1,792 at the top) | `make check-cells`, `make check-hold-groups` |
| SLVT share | at most 32% of cells | partition 11.2% (bank-r24), top 11.6% (top-r20) | `make check-cells` |
| Partition utilization and shape | 52%, roughly square | 52.55%, aspect 1.003 (final, fill and decap left out) | `make check-cells`, bank-r24 |
| Top shape and channels | 2:1, channels at most 12 um | 2.0000, channels 10.78 um between the partitions' outlines | `make check-cells`, top-r20 |
| Die area (specification's goals at the RTL freeze) | partition at most 7,450 um2, top at most 68,120 um2 | 7,441.6 um2 (86.13 x 86.40 um) and 67,417.9 um2 (367.2 x 183.6 um) | sign-off `goals` and `placement`, bank-r24 and top-r20 |
| Layers | partition M1-M5, top M1-M7, M8/M9 power | partition routed on M2-M5, top on M2-M7; both pass sign-off's `routing` | sign-off, bank-r24 and top-r20 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.473% VDD, 0.375% VSS; top 1.538% VDD, 2.390% VSS with the bumps as sources; summed 2.863% | sign-off `ir`, `make check-ir`, bank-r24 and top-r20 |
| Cell count | estimates: 19,000 per partition, 15,000 top | partition 13,386 cells after synthesis, 15,752 placed and routed (of which 1,455 hold buffers), and 5 SRAMs (`MERGE_ENTRIES` = 20); top 16,413 after synthesis, 25,531 placed and routed (of which 2,991 hold buffers; fill and decap left out), and 4 SRAMs | synthesis, sign-off `placement`, `make check-cells` (bank-r24, top-r20) |
| Sign-off | SIGNOFF PASS at both levels | partition: **SIGNOFF PASS** (29 groups), release run SIGNOFF PASS (30 groups); top: **SIGNOFF PASS** (29 groups), release run SIGNOFF PASS (30 groups) | bank-r24 and top-r20 (`runs/build_r24_r20.txt`, `runs/bpu_bank/release_bank_r24.txt`, `runs/bpu_top/release_top_r20.txt`) |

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
- Writes of one branch in the partition's merge buffer land in arrival
  order and in one way (RTL, specification and reference model at
  `a5099c1` and `eb5c029`), with tests that fail on the RTL before
  (`tb/bank_tb.sv`, `make bank-bench`, an extra bench of the partition's
  sign-off; eight rounds in the top's `test=update`).
- The build of bank-r24 and top-r20 (`runs/build_r24_r20.txt`): both levels
  SIGNOFF PASS with 29 groups, both release runs SIGNOFF PASS with 30,
  and every project check passing but the loop skew (open below).
- Scan shift is simulated on the final databases of both levels
  (`make check-scan`); before, it ran on the databases right after
  stitching, which the later repair, routing and ECO edit.
- The top's hand-off Liberty carries the derates on its data inputs' setup
  and hold arcs (`flow/bpu_top/views.tcl`, one constant per related clock,
  `make check-bad-model-arcs` with a two-clock bad input).
- Synthesis of both levels at full size, with `MERGE_ENTRIES` at 20, the top
  of its range. The partition still comes in below the plan's estimate,
  because a merge entry holds 77 bits (see the plan, "Units").
- One `make signoff` from an empty build folder in a fresh clone of
  `f0b9062` builds both levels to GDS, runs the sign-off command at both
  levels and the project's own checks, and ends with status 0 in 221 min
  53 s (bank-r19 and top-r17, `runs/clean_build_signoff.txt`). The release
  runs of that build end SIGNOFF PASS at both levels (30 groups each).
- One `make signoff` from an empty build folder in a fresh clone of
  `be719e8`, moved to `895739f` before the top's stages, builds both levels
  again with the repeatable top place stage and the ECO stage's extraction
  in a session of its own: bank-r20 (equal to bank-r19) and top-r18, both
  SIGNOFF PASS with 29 groups, flat timing and every own check passing
  (`runs/clean_build_signoff_r20_r18.txt`).
- The top's place stage repeats run to run: the mirroring steps run on the
  database read afresh (`runs/bpu_top/place_repeat.txt`).
- A build of `7f41ecb` from an empty build folder on a machine with empty
  caches (bank-r21 and top-r19, `runs/build_r21_r19.txt`): both levels
  SIGNOFF PASS with 29 groups, flat timing and every own check passing,
  every figure equal to bank-r20's and top-r18's.
- Release 1.1's partition `bpu_bank`, signed off: bank-r19 (equal to bank-r18)
  reaches GDS and hand-off views with no overflow and no marker left after
  its marker repair, and its whole sign-off run ends SIGNOFF PASS with 29
  groups (`runs/bpu_bank/signoff_bank_r19.txt`, figures in
  `runs/signoff.csv`).
  Its hand-off views are committed in `handoff/` and held to the build by
  sign-off's `rebuilt` group. Bank-r9 (lookup inputs at 866 ps, 0.12 um
  VDD straps) was signed off before it and rebuilt from an empty build
  folder on 2026-12-22 (`runs/bpu_bank/clean_build_bank.txt`).
- Release 1.1's top `bpu_top`, signed off: top-r17 to GDS and hand-off views on
  bank-r19, with the denser mesh (M8 every 6.072 um with a VSS strap on
  each partition row, M9 every 6.25 um), each bump feeding the three M9
  straps under its pad, CUGR as the global router, hold repair with the
  LVT delay cells, detailed route 0 violations, and an ECO round of 349
  slew and 4 hold buffers that routes every net again (0 violations in 37
  min) and times its new nets on estimated parasitics. Its whole sign-off
  run ends SIGNOFF PASS with 29 groups (`runs/bpu_top/signoff_top_r17.txt`;
  top-r15 and top-r16 before it, `runs/bpu_top/top_back_end.rst`).
- Static IR drop at both levels and in sum. The analysis joins each
  partition's current to its M5 VDD pins on the row through its centre,
  where the top's VSS M8 strap lies, and with 0.12 um pins about 20 mV fell
  between that row and the top's VDD stacks 3 um away (4.531% in top-r14).
  The partition's VDD straps are now 0.408 um wide south of its SRAM row
  and stay narrow over it, where M5 is the only layer that crosses the
  macros. That cost the lookup address about 20 ps, so 20 ps more of the
  S2 loop moved from the top's share to the partition's lookup budget
  (lookup inputs at 846 ps, the top's pin-to-pin share 520 ps), in the
  plan's tables, the partition's SDC, its sign-off budget and the budget
  table alike. Ten grid trials, two attempts at a driver per way pair and
  the strap trials are on record (`runs/bpu_top/ir_grid_trials.txt`,
  `runs/bpu_bank/vdd_strap_width.txt`).
- The partition's detailed route at the SRAMs' pin edges. The router left
  one to three shorts where it led a net into the 0.1 um M4 strip between
  an SRAM's obstruction and its edge (bank-r15, bank-r16), and kept one
  with M5 blocked along the edges (bank-r17). The marker repair stage
  (`flow/route_repair.tcl`) destroys the wires of the marked nets and of
  every net on a cell within 1.5 um, keeps the guides and routes them
  again; on bank-r16's route it reached 0 violations in 29 minutes.
- Release 1.1's flat timing, top-r17 with bank-r19 (`make flat-timing`, both levels'
  sign-off netlists and extracted parasitics): setup and hold met in both
  modes at both corners, the S2 loop +52.6 ps at its worst. The clock
  report meets insertion (390.4 ps), flat skew (67.2 ps), every instance
  within 1.8 ps of its published insertion, the loop skew (-19.2 ps slow,
  -15.6 ps fast) and the hold-buffer area (`runs/bpu_top/flat_top_r17.txt`).
  Top-r15 had read the loop skew -32.4 ps, since the east partitions'
  clock pins came 14.4 ps after the west ones; the top's ECO stage now
  swaps the later pair's three clock buffers to SLVT when the pairs differ
  by more than 5 ps (`runs/bpu_top/top_back_end.rst`, "Run top-r16"); in
  top-r17 they differed by 1.2 ps and nothing was swapped. Scan shift
  passes through all 24 chains of bank-r19 and top-r17, and the four-state
  run passes.
- The partition's timing views: `write_timing_model` wrote each input's
  setup and hold arc without the SDC's derates and at one sharp input
  slew, and the top's sign-off read the lookup address 34 ps better than
  flat timing did (top-r7). The view script now times every data input's
  arcs with the derates over six data and three clock pin transitions and
  writes them as tables, after checking that the model's own arcs equal
  the nominal slacks on all 386 arcs of each corner (integration notes,
  "Partition timing model"). Each corner's view is written in a session
  with that corner alone loaded.
- The project's own checks, each seen to fail once on a bad input: scan
  shift through every chain, the four-state run, the cell and outline
  check, hold buffers by path group, flat timing with the S2 loop and the
  signed loop skew, the clock report, the IR split, the stand-alone
  hand-off SDC, the budget table and the timing model's constraint arcs.

Open, with the figure and cause in `signoff/pending` and `runs/`:

- The plan's loop skew budget (`loop_skew`, an own check): +42.0 ps at
  the slow corner and +44.4 ps at the fast one beyond the way SRAMs'
  intended offset, against 30 ps, in flat timing of top-r20 with bank-r24.
  The partition's new tree clocks its SRAMs 19.1 ps after its flops' mean
  at the slow corner where bank-r21's clocked them 6.4 ps after, and the
  top's ECO left the east partitions' clock pins 11.5 ps after the west
  ones. The S2 loop itself meets setup by 83.3 ps. No attempt at it has
  been made yet; the partition's SRAM clock branches are the place to start.

- An ECO that reroutes only the touched nets (`eco_reroute`, a tool
  item): on top-r8's routed database a round of 134 slew buffers, 2
  resized cells and a hold buffer ended the router's first pass with
  1,659,534 violations and a crash (`runs/bpu_top/eco_cell_round_top_r8.txt`,
  again on 2026-12-22 and on top-r13's database,
  `runs/bpu_top/eco_cell_round_retry.txt`,
  `runs/bpu_top/eco_cell_round_retry_top_r13.txt`), while 16 hold buffers on
  bank-r9's routed database routed clean (`runs/bpu_bank/eco_reroute.rst`).
  The cause at the top was an `extract_parasitics` in the round's own
  session, after which the router read the routed wires of hundreds of
  nets as broken (`runs/bpu_top/eco_reroute_top_r16.txt`); the ECO stage
  now extracts in a session of its own (`flow/bpu_top/eco_extract.tcl`).
  With that, top-r17's round of 929 touched nets rerouted through two
  passes (1,563 then 344 violations) and then stopped on DRT-1231, at the
  scan input of an untouched flop that the router had ripped up, the same
  in two runs (`runs/bpu_top/eco_touched_top_r17.txt`). The ECO's route
  step now runs each attempt in a session of its own and, after a stop on
  DRT-1231, destroys the wires at the named pins' cells and their
  neighbours within 2 um and routes again. On top-r19's round (980
  touched nets) the first attempt stopped in its third pass on two
  untouched flops' D pins, the second on a third flop 4.3 um from the
  first, 31 and 34 minutes each (`runs/bpu_top/eco_touched_top_r19.txt`);
  the step then routes every net from the guides. The step now makes one
  attempt; on top-r20's round (876 touched nets) it stopped on DRT-1231
  at the scan input of an untouched flop after 35 minutes
  (`runs/bpu_top/eco_touched_top_r20.txt`).
- Scan enable and scan chains: scan paths take the largest share of hold
  buffers at both levels (1,039 of 1,455 in the partition, bank-r24;
  1,792 of 2,991 at the top, top-r20); stitching chains along the clock
  tree's leaves would cut that, and is not done.
- The top's Liberty keeps `scan_en`'s four arcs to `pclk` without derates
  (integration notes, "Hand-off views").

## RTL freeze

The RTL was frozen at commit `4828ad5`. It has changed twice since, both
times for design bugs in the partition's update path. At `a5099c1`, a BTB
write whose way was to be found could land after a later write of its
branch with the way given, or in a second way of the set. At `fe77dc0`, a
BTB write with its way given could still leave its branch in two ways,
when the branch had left that way and an earlier write had placed it in
another: every BTB write now waits for a probe of its set. Only
`rtl/bank_merge.v`, `rtl/bank_update.v` and `rtl/bpu_bank.v` changed, and
the tests named above fail on the RTL before each change. A later RTL
change needs such a reason. The outlines at the
freeze:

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

It runs `make ci`: the testbench (with the partition bench as an extra
bench of the partition's sign-off), coverage and mutants at both levels,
the partition through global placement with its floorplan check, and the
constraints of both levels before routing (`signoff run --early`). In a
fresh clone with an empty build folder and an empty HOME it passed in 6
min 57 s at commit `ab7b265` on this machine, beside the top's detailed
route on eight threads (5 min 30 s at `ed2ed6d`; 12 min 4 s at `07de00d`
on a slower machine); it aims at 20. It
takes the tool paths (`FLOW_HOME` among them) from the machine's
environment.

## Building

| Command | Result |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bank-bench` | builds the partition bench (`tb/bank_tb.sv`) and runs its three runs at the partition's ports |
| `make bank-place`, `make bank-route`, `make bank-eco`, `make bank-final` | the partition through placement, routing and its marker repair, its ECO, GDS |
| `make bank-views` | the partition's abstract LEF, Liberty per corner and published clock latency |
| `make top-place` and following (`top-cts`, `top-route`, `top-eco`, `top-final`, `handoff`) | the top level, every stage against the routed partition's hand-off views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |

Build products go to `build/`, which is not part of the repository.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking, power and budgets.
- `doc/interface.rst`: ports, registers and behaviour, cycle by cycle.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/release.rst`: releases 1.1 and 1.0, their release runs and what is open.
- `runs/`: the runs table and a record of each run that decided something.
