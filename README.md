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
run top-r19; `runs/bpu_bank.png` shows the partition's final database
(drawn again from bank-r21, byte-equal to the picture of bank-r19), with
its SRAM row along the north edge and the routing strip below it.

State for the build of commit `7f41ecb` (runs bank-r21 and top-r19,
`runs/build_r21_r19.txt`), made from an empty build folder in a fresh clone
on a machine with empty caches, by the steps of `make signoff` in four
commands so that the partition's sign-off run went beside the top's
stages. The clone was made at `26fa432`, moved to `ed2ed6d` before any
stage of the top and to `7f41ecb` during the top's ECO route; those
commits change the top's ECO stage only. The commits after `7f41ecb`
change records, documents and the text of a pending row only.
Release 1.1 (tag `v1.1`, `doc/release.rst`) is the earlier build of
`f0b9062` (bank-r19, top-r17); the figures below name their run.

- The partition `bpu_bank` is **signed off**: SIGNOFF PASS with 29 groups,
  setup +1.2 ps at SS, hold +4.2 ps at FF, IR drop 0.424% on VDD and 0.490%
  on VSS against its 0.5% share (`runs/bpu_bank/signoff_bank_r21.txt`).
  Every figure equals bank-r20's, bank-r19's and bank-r18's, and the
  rebuilt views equal the committed ones.
- The top `bpu_top` is **signed off**: SIGNOFF PASS with 29 groups, setup
  +24.8 ps at SS, hold +9.2 ps at FF, +15.5 ps at TT and +22.6 ps at SS,
  slew 0.312 ns at worst, clock slew 48.2 ps, IR drop 1.542% on VDD and
  2.398% on VSS against the top's 2.5% share, 207.2 mW
  (`runs/bpu_top/signoff_top_r19.txt`). The IR split of the two levels is
  2.888% against 3%. Every figure equals top-r18's. No release run was
  made on this build.
- Flat timing of top-r19 with bank-r21 meets setup and hold in both modes
  at both corners (setup +7.0 ps slow, hold +4.2 ps fast), and the S2 loop
  has 49.4 ps to spare. The clock report meets insertion (390.3 ps), flat
  skew (64.9 ps), each instance's published insertion, the loop skew
  (-21.0 ps slow, -23.6 ps fast, against the plan's 30 ps) and the
  hold-buffer area (3.76% and 8.44%), all equal to top-r18's
  (`runs/build_r21_r19.txt`, `runs/bpu_top/flat_top_r18.txt`).
- Scan shift passes through all 24 chains, and the four-state run passes,
  on top-r19's and bank-r21's netlists.
- The top's ECO now runs as a round, a route in sessions of its own and an
  extraction with threshold swaps. The route tries the touched nets first
  and, where the router stops on DRT-1231, destroys the wires at the
  named pins' cells and their neighbours and tries again; on top-r19 both
  attempts stopped on DRT-1231 at untouched flops (31 and 34 min), and the
  route of every net from the guides then gave 0 violations, pass for pass
  as in top-r18 (`runs/bpu_top/eco_touched_top_r19.txt`).

The top's place stage now repeats: its mirroring steps run at the start of
the next stage on the database read afresh, and two runs from place to
global route gave byte-equal databases at every stage
(`runs/bpu_top/place_repeat.txt`). Top-r19, built on a machine with empty
caches, repeated top-r18 at every figure that both builds print, from the
mirrored cells and the detailed route's violations pass by pass to the
sign-off, flat and clock figures; the databases were not compared byte for
byte. The RTL is that
of commit `4828ad5` (frozen, see below).

## Targets and results

The table gives the figures of release 1.1 (bank-r19 and top-r17, built
at `f0b9062`, with release runs); those of the later builds bank-r20 and
top-r18, and bank-r21 and top-r19 (equal to them), are in the list above
and in their records under `runs/`.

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
| Coverage (sign-off) | 90% lines and branches | partition 100% lines and branches (bank-r19); top 100% lines, 99.3% branches (top-r17) | sign-off `coverage`, both levels |
| Mutants (sign-off) | 85% of 30, 70% of 20 control | partition 30/30 and 20/20 (bank-r19); top 29/30 and 20/20 (top-r17), the survivor equivalent at the ports (see below) | sign-off `mutants`, both levels |
| Partition setup at 900 MHz | slack >= 0 | +1.2 ps at SS in func (`lookup_pc[13]` into `u_way0`'s read address), +5.2 ps at the outputs | sign-off, bank-r18 and bank-r19 |
| Partition hold | slack >= 0 | +4.2 ps at FF, both modes | sign-off, bank-r19 |
| Partition slew and clock slew | at most 0.32 ns; clock at most 60 ps | 0.256 ns worst at SS; clock 36.4 ps at TT | sign-off `electrical`, `clocks`, bank-r19 |
| Top setup at 900 MHz | slack >= 0 | +40.2 ps at SS in func (`u_next/bank[0]` into `u_bank0/lookup_pc[42]`, through the partition's view), met at every corner and mode | sign-off, top-r17 |
| Top hold | slack >= 0 | +8.1 ps at FF (`u_fetch_bus/station2_q[45]` into `station2_q[40]/SI`), +16.0 ps at TT, +24.2 ps at SS, both modes | sign-off, top-r17 |
| Top slew and clock slew | at most 0.32 ns; clock at most 60 ps | 0.310 ns worst at SS (`u_fetch_bus/_1669_/A`), no pin over; clock slew 48.2 ps at TT | sign-off `electrical`, `clocks`, top-r17 |
| Flat setup and hold, both modes | slack >= 0 | func: setup +7.0 ps (slow), +290.3 ps (fast); hold +24.2 ps (slow), +4.2 ps (fast); shift: setup met, hold +24.2 and +4.2 ps | `make flat-timing`, top-r17 and bank-r19 (both levels extracted) |
| S2 loop across the partitions | slack >= 0 | +52.6 ps worst (slow, into `u_bank2`), +435.2 ps (fast); loop hold +113.2 ps (fast) | `make flat-timing`, top-r17 and bank-r19 |
| Insertion delay | at most 595 ps | 390.4 ps | `make clock-report`, top-r17 and bank-r19 |
| Flat flop skew | at most 100 ps | 67.2 ps | `make clock-report`, top-r17 and bank-r19 |
| Loop skew (plan's own budget) | at most 30 ps after each SRAM's intended offset (17 ps on the way SRAMs) | -19.2 ps worst after the offsets (slow), -15.6 ps (fast), SRAM read clock minus result register clock (top-r15 read -32.4 ps before the clock balance swaps existed) | `make flat-timing`, top-r17 and bank-r19 |
| Instance insertion against published | within 20 ps | within it at all four partitions (flops 217.0 to 217.6 ps, SRAMs 223.6 to 224.2 ps flat, against 216.0 and 222.4 ps published) | `make clock-report`, top-r17 and bank-r19 |
| Hold buffers | under 10% of cell area | partition 3.76% (1,166 buffers, bank-r19); top 8.41% (3,234 buffers, 330.1 of 3,926.2 um2, top-r17); scan paths are the largest group at both levels (1,852 buffers at the top) | `make check-cells`, `make check-hold-groups` |
| SLVT share | at most 32% of cells | partition 11.7% (bank-r19), top 11.6% (top-r17) | `make check-cells` |
| Partition utilization and shape | 52%, roughly square | 52.86%, aspect 1.001 (final, fill and decap left out) | `make check-cells`, bank-r19 |
| Top shape and channels | 2:1, channels at most 12 um | 2.0000, channels 11.30 um between the partitions' outlines | `make check-cells`, top-r17 |
| Die area (specification's goals at the RTL freeze) | partition at most 7,450 um2, top at most 68,120 um2 | 7,362.7 um2 and 67,021.9 um2 | sign-off `goals` and `placement`, bank-r19 and top-r17 |
| Layers | partition M1-M5, top M1-M7, M8/M9 power | partition routed on M2-M5, top on M2-M7; both pass sign-off's `routing` | sign-off, bank-r19 and top-r17 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.424% VDD, 0.490% VSS; top 1.542% VDD, 2.398% VSS with the bumps as sources; summed 2.888% on VSS | sign-off `ir`, `make check-ir`, bank-r19 and top-r17 |
| Cell count | estimates: 19,000 per partition, 15,000 top | partition 13,111 cells after synthesis, 15,433 placed and routed (of which 1,166 hold buffers), and 5 SRAMs (`MERGE_ENTRIES` = 20); top 16,413 after synthesis, 25,710 placed and routed (of which 3,234 hold buffers; fill and decap left out), and 4 SRAMs | synthesis, sign-off `placement`, `make check-cells` (bank-r19, top-r17) |
| Sign-off | SIGNOFF PASS at both levels | partition: **SIGNOFF PASS** (29 groups), release run SIGNOFF PASS (30 groups); top: **SIGNOFF PASS** (29 groups), release run SIGNOFF PASS (30 groups); both from one `make signoff` in an empty build folder at `f0b9062` | bank-r19 and top-r17 (`runs/clean_build_signoff.txt`, `runs/bpu_bank/release_bank_r19.txt`, `runs/bpu_top/release_top_r17.txt`) |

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
- The partition `bpu_bank`, signed off: bank-r19 (equal to bank-r18)
  reaches GDS and hand-off views with no overflow and no marker left after
  its marker repair, and its whole sign-off run ends SIGNOFF PASS with 29
  groups (`runs/bpu_bank/signoff_bank_r19.txt`, figures in
  `runs/signoff.csv`).
  Its hand-off views are committed in `handoff/` and held to the build by
  sign-off's `rebuilt` group. Bank-r9 (lookup inputs at 866 ps, 0.12 um
  VDD straps) was signed off before it and rebuilt from an empty build
  folder on 2026-12-22 (`runs/bpu_bank/clean_build_bank.txt`).
- The top `bpu_top`, signed off: top-r17 to GDS and hand-off views on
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
- Flat timing of top-r17 with bank-r19 (`make flat-timing`, both levels'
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
  the step then routes every net from the guides, which costs a build
  those 65 minutes too.
- Scan enable and scan chains: scan paths take the largest share of hold
  buffers at both levels (1,010 of 1,166 in the partition, bank-r19;
  1,852 of 3,234 at the top, top-r17); stitching chains along the clock
  tree's leaves would cut that, and is not done.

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
min 30 s at commit `ed2ed6d` on this machine, beside the top's ECO route on
eight threads (6 min 33 s at `f61fbc3`; 5 min 9 s at `f0b9062`, beside a partition route on
six threads and a top route trial on eight; 6 min 56 s at `6b6233f`;
12 min 4 s at `07de00d` on a slower machine); it aims at 20. It
takes the tool paths (`FLOW_HOME` among them) from the machine's
environment.

## Building

| Command | Result |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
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
