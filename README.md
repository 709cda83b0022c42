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
run top-r23; `runs/bpu_bank.png` shows the partition's final database of
bank-r32, with its SRAM row along the north edge, the routing strip below
it and the two pin channels between the SRAM pairs.

State for the build of runs bank-r32 and top-r23 (`runs/build_r32_r23.txt`),
made in this checkout on 2026-12-26, with the commits of each stage in that
record. **Both levels are signed off**: the partition's and the top's
sign-off runs end SIGNOFF PASS with 29 groups, and both release runs with
30. Flat timing of the two sign-off netlists meets setup, hold, the S2 loop
and the plan's loop skew budget, and every project check passes (listed
below and in the record). This build is release 1.3 (tag `v1.3`, `doc/release.rst`).
Release 1.2 (tag `v1.2`, bank-r29 and top-r22) was signed off, but its
partition layout breaks two of the kit's rules that sign-off's sampled drc
did not show (below); release 1.1 (tag `v1.1`) is the build of `f0b9062`.

- Layout rules over the whole die. Sign-off's drc reads a sample of a
  large die's 10 um windows (36 of the partition's 81), and the flow's deck
  that it runs does not class a gap by the lengths of its two edges, where
  the kit's M2, M3, M8 and M9 spacing depends on them. `make
  check-layout-rules` measures those gaps and the bends of M4 to M7 over
  each level's whole GDS (`checks/layout_rules.py`), and fails on a small
  bad layout (`make check-bad-layout-rules`, in CI). In release 1.2's
  partition every VDD strap that crossed the SRAM row stepped in width at
  the SRAM halo, a concave M5 corner on 13 straps (M5.AUX.3, M5 may not
  bend), and in bank-r30, which differs from it only in the straps, 603
  signal wires ran 21 nm from the 34 nm side of a rail stack's M3 pad,
  where the kit asks 25 nm. Each such strap is now two rectangles, and
  every rail stack pad is drawn 38 nm tall at both levels, ahead of routing
  (`runs/bpu_bank/layout_rules_bank.txt`). The item stays open as a tool
  row (`drc_coverage` in `signoff/pending`).
- The partition's read address. With the new grid the lookup address
  reached the way SRAMs 6.4 ps late at SS (bank-r30), on a 131 um net with
  77% of its wire capacitance coupled to neighbours. The 14 nets into the
  SRAMs' read address pins are now routed at twice the spacing on M4 and
  M5 (bank-r32, `runs/bank_back_end.rst`).
- The partition `bpu_bank`, bank-r32: SIGNOFF PASS with 29 groups
  (`runs/bpu_bank/signoff_bank_r32.txt`) and its release run with 30
  (`runs/bpu_bank/release_bank_r32.txt`); setup +4.3 ps at SS, hold +4.1 ps
  at FF, IR drop 0.472% on VDD and 0.359% on VSS against its 0.5% share,
  40.2 mW, die 7,446.3 um2 against the 7,450 goal. Sign-off's drc with four
  more draws of its windows (`--seed` 2 to 5) passes as well. Its views are
  committed in `handoff/` (`fc40d5f`).
- The top `bpu_top`, top-r23: SIGNOFF PASS with 29 groups
  (`runs/bpu_top/signoff_top_r23.txt`) and its release run with 30
  (`runs/bpu_top/release_top_r23.txt`); setup +22.0 ps at SS, hold +11.0
  ps at FF and +25.9 ps at SS, slew 0.312 ns at worst, clock slew 38.5 ps,
  IR drop 1.470% on VDD and 2.390% on VSS, 206.8 mW. Its first sign-off
  run failed on slew alone (0.356 ns at the outputs of two scan flops in
  `u_fetch_bus`), and the ECO's slew step now gives such a flop its SLVT
  twin where the paths through its output keep 10 ps of hold at FF
  (`af3d0c7`, `runs/bpu_top/top_back_end.rst`, "Run top-r23").
- Flat timing of top-r23 with bank-r32, on both levels' sign-off netlists
  and extracted parasitics, meets setup and hold in both modes at both
  corners (+5.7 ps slow, hold +4.1 ps fast), the S2 loop (+112.2 ps at its
  worst) and the plan's loop skew budget (+22.4 ps slow and +17.8 ps fast
  after the offsets, against 30 ps). The clock report meets insertion
  (408.5 ps), flat skew (80.1 ps), each instance's published insertion
  (within 2.4 ps) and the hold-buffer areas (4.20% and 8.29%). Scan shift
  passes through all 24 chains of the final databases; the four-state
  run, the IR split, hold buffers by path group, the layout rules and the
  bad-input runs of the flat and own checks pass.
- The top's global route reads the parasitics from placement and then from
  the routes after its pair balance keeps a delay cell (`6e70fad`). In a
  trial on bank-r30's views the balance kept a BUFx6f, and the repair after
  it stopped on EST-0104; top-r23 placed no cell (+0.9 ps).

The top's place stage repeats run to run: its mirroring steps run at the
start of the next stage on the database read afresh
(`runs/bpu_top/place_repeat.txt`).

## Targets and results

The table gives the figures of the build of bank-r32 and top-r23
(`runs/build_r32_r23.txt`, figures from the build of commit `af3d0c7`'s
flow, release 1.3); releases 1.2 and 1.1 are in `doc/release.rst`.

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
| Coverage (sign-off) | 90% lines and branches | partition 100% lines and branches (bank-r32); top 100% lines, 99.3% branches (top-r23) | sign-off `coverage`, both levels |
| Mutants (sign-off) | 85% of 30, 70% of 20 control | partition 30/30 and 20/20 (bank-r32); top 29/30 and 20/20 (top-r23), the survivor equivalent at the ports (see below) | sign-off `mutants`, both levels |
| Partition setup at 900 MHz | slack >= 0 | +4.3 ps at SS in func (`lookup_pc[9]` into `u_way1`'s read address); +45.3 ps at TT, +68.0 ps at FF | sign-off, bank-r32 |
| Partition hold | slack >= 0 | +4.1 ps at FF, both modes (a scan input in `u_merge`) | sign-off, bank-r32 |
| Partition slew and clock slew | at most 0.32 ns; clock at most 60 ps | 0.245 ns worst at SS; clock 35.6 ps at TT | sign-off `electrical`, `clocks`, bank-r32 |
| Top setup at 900 MHz | slack >= 0 | +22.0 ps at SS in func (`u_next/bank[1]` into `u_bank3`'s `lookup_dir_tag[8]`), met at every corner and mode | sign-off, top-r23 |
| Top hold | slack >= 0 | +11.0 ps at FF (`u_next/pc[36]` into a scan input), +25.9 ps at SS, both modes | sign-off, top-r23 |
| Top slew and clock slew | at most 0.32 ns; clock at most 60 ps | 0.312 ns worst at SS, no pin over; clock slew 38.5 ps at TT | sign-off `electrical`, `clocks`, top-r23 |
| Flat setup and hold, both modes | slack >= 0 | func: setup +5.7 ps (slow), +319.8 ps (fast); hold +21.1 ps (slow), +4.1 ps (fast); shift: setup met, hold +21.1 and +4.1 ps | `make flat-timing`, top-r23 and bank-r32 (both sign-off netlists and parasitics) |
| S2 loop across the partitions | slack >= 0 | +112.2 ps worst (slow, from `u_bank0`'s results into `u_bank2`), +469.1 ps (fast) | `make flat-timing`, top-r23 and bank-r32 |
| Insertion delay | at most 595 ps | 408.5 ps | `make clock-report`, top-r23 and bank-r32 |
| Flat flop skew | at most 100 ps | 80.1 ps | `make clock-report`, top-r23 and bank-r32 |
| Loop skew (plan's own budget) | at most 30 ps after each SRAM's intended offset (17 ps on the way SRAMs) | +22.4 ps after the offsets (slow), +17.8 ps (fast), one partition's results to another's `u_dir`; -16.9 and -7.3 ps on the negative side, into the way SRAMs | `make flat-timing`, `make clock-report`, top-r23 and bank-r32 |
| Instance insertion against published | within 20 ps | within it at all four partitions (flops 213.1 to 213.6 ps, SRAMs 209.9 to 210.4 ps flat, at most 2.4 ps after the published figures) | `make clock-report`, top-r23 and bank-r32 |
| Hold buffers | under 10% of cell area | partition 4.20% (1,318 buffers, 96.1 um2, bank-r32); top 8.29% (3,168 buffers, 323.3 of 3,898.3 um2, top-r23) | `make check-cells` |
| SLVT share | at most 32% of cells | partition 11.3% (bank-r32), top 11.5% (top-r23) | `make check-cells` |
| Partition utilization and shape | 52%, roughly square | 52.67%, aspect 1.003 (final, fill and decap left out) | `make check-cells`, bank-r32 |
| Top shape and channels | 2:1, channels at most 12 um | 2.0000, channels 10.78 um between the partitions' outlines | `make check-cells`, top-r23 |
| Die area (specification's goals at the RTL freeze) | partition at most 7,450 um2, top at most 68,120 um2 | partition 7,446.3 um2 (86.184 x 86.40 um), top 67,417.9 um2 (367.2 x 183.6 um) | sign-off `goals` and `placement`, bank-r32 and top-r23 |
| Layers | partition M1-M5, top M1-M7, M8/M9 power | partition routed on M2-M5, top on M2-M7; both pass sign-off's `routing` | sign-off, bank-r32 and top-r23 |
| Layout rules over the whole die | the kit's spacing of M2, M3, M8 and M9 by edge length; no bend on M4 to M7 | 0 gaps and 0 bends at both levels | `make check-layout-rules`, bank-r32 and top-r23 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.472% VDD, 0.359% VSS; top 1.470% VDD, 2.390% VSS with the bumps as sources; partition and top drop summed 2.862% against 3% | sign-off `ir`, bank-r32 and top-r23; `make check-ir` |
| Cell count | estimates: 19,000 per partition, 15,000 top | partition 13,334 cells after synthesis, 15,650 placed and routed (of which 1,318 hold buffers), and 5 SRAMs (`MERGE_ENTRIES` = 20); top 16,413 after synthesis, 25,707 placed and routed (of which 3,168 hold buffers; fill and decap left out), and 4 SRAMs | synthesis, sign-off `placement`, `make check-cells` (bank-r32, top-r23) |
| Sign-off | SIGNOFF PASS at both levels | met: partition SIGNOFF PASS (29 groups; release run 30); top SIGNOFF PASS (29 groups; release run 30) | bank-r32 and top-r23 (`runs/build_r32_r23.txt`) |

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
- The build of bank-r32 and top-r23 (`runs/build_r32_r23.txt`), on the
  current RTL, release 1.3: both levels SIGNOFF PASS with 29 groups, both
  release runs SIGNOFF PASS with 30, flat timing of both sign-off netlists
  (setup, hold, S2 loop, loop skew) and the clock report pass, and the
  project's own checks named in the record pass.
- The layout faults of release 1.2's partition: its VDD straps over the
  SRAM row are rectangles, and its rail stack pads keep the kit's spacing
  to signal wires, at both levels (`make check-layout-rules` passes on
  both GDS files of release 1.3).
- The build of bank-r29 and top-r22 (`runs/build_r29_r22.txt`), on the
  current RTL, release 1.2: both levels SIGNOFF PASS with 29 groups, both
  release runs SIGNOFF PASS with 30, flat timing of both sign-off netlists
  (setup, hold, S2 loop) and the clock report pass, and the project's own
  checks named in the record pass. Its partition layout breaks M5.AUX.3
  and, on the same flow, M3.S.2 (above).
- The plan's loop skew budget, met in flat timing of top-r23 with bank-r32
  (+22.4 ps slow, +17.8 ps fast against 30 ps) as in top-r22 with bank-r29
  (+21.1 and +19.9 ps), after the partition runs
  on the SRAM branches and the top's pair balance (`runs/bank_back_end.rst`;
  top-r21 with bank-r27 had met it at -25.4 and -14.5 ps with the
  partition open).
- A BTB write with its way given no longer leaves its branch in two ways
  (`fe77dc0`), with the tests named above.
- The build of bank-r24 and top-r20 (`runs/build_r24_r20.txt`), on the RTL
  before `fe77dc0`: both levels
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

- Whole-die drc (`drc_coverage`, a tool item): sign-off's drc reads a
  sample of a large die's windows, and the flow's deck that it runs does
  not class gaps by edge length. `make check-layout-rules` stands in for
  the rules that it measures; M1, corner-to-corner gaps and the deck's
  other rules outside the sampled windows are not measured over the whole
  die (for the partition, four more draws of the windows pass).
- Release 1.3 was built in the main checkout's build folder, empty at the
  start, with the partition's stages at three commits of its flow and the
  top's ECO stages run again after a mend (`runs/build_r32_r23.txt`); a
  make at the tagged commit finds nothing to rebuild, and the build was
  not repeated from an empty build folder in a fresh clone.
- The partition keeps less margin than in release 1.2: setup +4.3 ps at
  SS (the read address into `u_way1`) and hold +4.1 ps at FF (a scan
  input), against +7.0 and +6.6 ps in bank-r29.
- The top's worst data slew at SS, 0.312 ns (top-r23), lies within 8 ps of the
  0.32 ns limit; three pins stay over the flow's own 280 ps limit after
  the ECO's swaps (`runs/bpu_top/top_back_end.rst`, "Run top-r23").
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
  (`runs/bpu_top/eco_touched_top_r20.txt`). The build's ECO route now makes
  no touched-net attempt (`ECO_TOUCHED_ATTEMPTS` 0) and routes every net
  again. Tried again on 2026-12-25 on top-r21's round (962 touched nets)
  in a folder of its own: 1,540 then 351 violations, and a stop on
  DRT-1231 at two untouched flops in the third pass after 60 minutes
  (`runs/bpu_top/eco_touched_top_r21.txt`). It was not tried again on
  top-r23.
- Scan enable and scan chains: scan paths take the largest share of hold
  buffers at both levels (1,110 of 1,318 in the partition, bank-r32;
  1,830 of 3,168 at the top, top-r23); stitching chains along the clock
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
  checks, KLayout for the GDS and the layout rule check.
- The ASAP7 kit as installed with the flow.

## Test command

```
bash .ci/run
```

It runs `make ci`: the testbench (with the partition bench as an extra
bench of the partition's sign-off), coverage and mutants at both levels,
the partition through global placement with its floorplan check, and the
constraints of both levels before routing (`signoff run --early`), and
the bad-input runs of the timing-model and layout-rule checks. In a fresh
clone with an empty build folder and an empty HOME it passed in 9 min 4 s
at commit `af3d0c7` on this machine, beside the top's sign-off runs (6 min
13 s at `248f3dd`; 12 min 4 s at `07de00d` on a slower machine); it aims
at 20. It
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
- `doc/release.rst`: releases 1.3, 1.2, 1.1 and 1.0, their release runs and what is open.
- `runs/`: the runs table and a record of each run that decided something.
