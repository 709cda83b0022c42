# Muskingum-BPU

Muskingum-BPU is the two-taken branch predictor of one core of a server
processor, built in ASAP7 for a 900 MHz clock. Every other cycle it reads one
of four BTB banks, and one hit predicts two fetch blocks: the block that ends
at a taken branch and the block that its target starts. The top level
`bpu_top` holds the path history, an untagged base table, an indirect target
table, a return stack and the retire queue, and instantiates the hardened
partition `bpu_bank` four times. Each partition holds one BTB bank of four
ways and a tagged direction table. The design uses 24 SRAMs of 128 x 64 bits.

![bpu_top after global route: partitions in the corners (yellow), the four top SRAMs (blue), flops (green) and other cells (grey) on the hatched die](runs/bpu_top.png)

The picture is drawn by `make pictures` from the top's database after global
route (run top-r5, `PICTURE_TOP_DB=build/top_rh/global_route.odb`, the
folder the run was built in); `runs/bpu_bank.png` shows the partition's
final database (bank-r8), with its SRAM row along the north edge and the
routing strip below it.

The design is **not signed off**. The figures below come from the RTL of
commit `4828ad5` (frozen, see below) and the flow and constraints of commit
`f320e1b`, and each names the run that gave it (see `runs/runs.rst`). The
partition was built from a clean checkout to GDS and its hand-off views
(run bank-r8) and has had a whole sign-off run; the top (run top-r5) is
globally routed against the partition's clock-tree views; its detailed
route did not converge within the session, so it has no GDS or whole
sign-off run.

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
| Coverage (sign-off) | 90% lines and branches | 100% lines, 99.3% branches | `signoff run --only coverage`, both levels |
| Mutants (sign-off) | 85% of 30, 70% of 20 control | top 29/30 and 20/20, partition 30/30 and 20/20 | `signoff run --only mutants`, both levels; partition also in its whole run (bank-r8) |
| Partition setup at 900 MHz | slack >= 0 | **-9.8 ps** at SS in func, 12 of 5,207 endpoints (lookup address into `u_way0` and `u_way1`) | sign-off, bank-r8 |
| Partition hold | slack >= 0 | +3.3 ps, both modes, every corner met | sign-off, bank-r8 |
| Partition slew | at most 0.32 ns | **0.331 ns** on 15 scan-enable pins at FF | sign-off `electrical`, bank-r8 |
| Top setup at 900 MHz | slack >= 0 | -4.2 ps after global route (hold +6.6 ps at FF); routed figures not yet | top-r5 |
| Flat setup and hold, both modes | slack >= 0 | func slow **-10.8 ps** setup (the partition's lookup path), hold +8.4 ps slow, +2.2 ps fast; shift met | `make flat-timing`, top-r5 (top estimated from global route) |
| S2 loop across the partitions | slack >= 0 | +61.3 ps worst | `make flat-timing`, top-r5 |
| Insertion delay | at most 595 ps | 453.7 ps | `make clock-report`, top-r5 |
| Flat flop skew | at most 100 ps | 89.2 ps | `make clock-report`, top-r5 |
| Loop skew (plan's own budget) | at most 30 ps | **33.8 ps** (u_bank2 result registers to u_bank1 SRAMs) | `make clock-report`, top-r5 |
| Instance insertion against published | within 20 ps | within it at all four partitions (flops 224.3 ps, SRAMs 235.8 ps flat, against 217.6 and 228.6 published) | `make clock-report`, top-r5 |
| Hold buffers | under 10% of cell area | partition 3.79% (final, bank-r8); top 9.07% after global route (4,833 hold buffers, top-r5) | `make check-cells` |
| SLVT share | at most 32% of cells | partition 12.2% (final, bank-r8), top 10.1% (global route, top-r5) | `make check-cells` |
| Partition utilization and shape | 52%, roughly square | 52.57%, aspect 1.001 (final) | `make check-cells`, bank-r8 |
| Top shape and channels | 2:1, channels at most 12 um | 2.0000, channels 11.30 um between the partitions' outlines | `make check-cells`, top-r5 |
| Layers | partition M1-M5, top M1-M7, M8/M9 power | partition routed on M2-M5 and passes sign-off's `routing`; top routing set to M2-M7 | bank-r8, flow settings |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition passes sign-off's `ir` with ideal supplies on its M5 pins; top 2.37% VDD at placement (flow estimate) | bank-r8, top-r2 |
| Cell count | estimates: 19,000 per partition, 15,000 top | partition 13,111 cells after synthesis, 15,200 placed and routed (of which 1,166 hold buffers), and 5 SRAMs (`MERGE_ENTRIES` = 20); top 16,315 after synthesis and 4 SRAMs | synthesis, `make check-cells` |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF OPEN (25 groups pass; `slack` and `electrical` open); top: not run whole | bank-r8 |

## What is closed and what is open

Closed:

- The specification, the reference model, the whole RTL at full size and
  the testbench. Every bench run passes against the model cycle for cycle,
  and the sign-off command's function groups (lock, design, bench, coverage,
  mutants) pass at both levels.
- Synthesis of both levels at full size, with `MERGE_ENTRIES` at 20, the top
  of its range. The partition still comes in below the plan's estimate,
  because a merge entry holds 77 bits (see the plan, "Units").
- The partition from a clean checkout to GDS and hand-off views (bank-r8):
  no overflow in global route, no violation after detailed route, an ECO
  stage, and a whole sign-off run in both modes whose every group but
  `slack` and `electrical` passes (among them equivalence, LVS, DRC, the
  grid, IR drop, crossings, gate-level simulation and mutants).
- The top's global route converges with no overflow (top-r4, top-r5).
- The project's own checks run and were each seen to fail once on a bad
  input: scan shift through every chain, the four-state run, the cell and
  outline check, flat timing with the S2 loop and loop skew, the clock
  report, and the IR split.

Open, with the figure and cause in `signoff/pending` and `runs/`:

- Nothing is signed off. The partition's whole sign-off run ends SIGNOFF OPEN, with `slack` and `electrical` open (`runs/bpu_bank/signoff_bank_r8.txt`).
- The partition's lookup address into `u_way0` and `u_way1` misses setup by
  9.8 ps at sign-off: one buffer drives the four way SRAMs over 61 ps of
  wire, and the SRAM's derated setup is 55 ps, against the plan's 150 ps from
  pin to SRAM address. Three attempts are on record (routing strip, useful
  skew, threshold-swap ECO, runs bank-r6 to bank-r8); the next is the split
  of the S2 loop's budget, whose flat slack is +61 ps.
- 15 scan-enable pins of the partition reach 0.331 ns of slew at FF against
  0.32: their BUFx10 drives 65 pins. A larger driver needs new routing,
  which the ECO stage cannot do: on a routed database the detailed router
  started over on every net (426,368 violations at 70% of its first pass),
  so the ECO swaps threshold voltage only.
- The top's detailed route (top-r5, against the partition's clock-tree
  views) did not converge within the session: 11,559 violations after its
  first pass, 3,315 after the 1st iteration and 3,159 after the 2nd, about
  4 hours and 25 GB on 4 threads, so it was stopped. Its ECO (against the
  routed partition's views), final database, GDS, hand-off views and whole
  sign-off run are open, as are flat timing and the clock report on routed
  and extracted databases at both levels. The figures above for the top are
  from its global route. A smoke test of the top's ECO script with the
  routed partition's views and placement estimates read hold at -15.8 ps,
  which a threshold-swap ECO cannot repair.
- Loop skew is 33.8 ps against the plan's 30 ps: the top's tree was
  balanced to the partition's clock-tree views, whose insertion is 15 to
  20 ps later than the routed partition's.
- Static IR drop of the top has only the flow's estimate at placement
  (2.37% VDD against its 2.5% share).
- Scan shift passes at both levels, but on the stitched databases only:
  the partition's four chains (`make check-scan` on bank-r8's stitched
  database, 585 to 588 flops each) and the top's 20 chains with the
  partitions inside (top-r5's stitched database). The top's run takes about
  30 minutes in Icarus on a loaded machine.
- The slew of the top's fetch-bus outputs: 25 pins over 320 ps after global
  route (worst 523 ps), where an inverter after a station register drives
  about 96 um to the south edge and repeaters along that wire would stand
  over the partitions, which have no top rows (top-r5).

## RTL freeze

The RTL is frozen at commit `4828ad5`: `rtl/` has not changed since, and no
report, review finding or failing test of the runs since then calls for a
change. A later RTL change needs such a reason. The outlines at the freeze:

| Level | Die (um) | Utilization | Run |
|---|---|---|---|
| `bpu_bank` | 85.752 x 85.860 | 52.57% (cells and SRAMs over the core, fill and decap left out), aspect 1.001 | bank-r8, `make check-cells` |
| `bpu_top` | 366.12 x 183.06 | aspect 2.0000, channels 11.30 um; the partitions fill the corners and the center column is wider than its logic needs (see the plan) | top-r5, `make check-cells` |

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
| `make top-place` and following (`top-cts`, `top-route`, `top-eco`, `top-final`, `handoff`) | the top level; through detailed route against the partition's clock-tree views, from the ECO on against its routed views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |

Build products go to `build/`, which is not part of the repository.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking, power and budgets.
- `doc/interface.rst`: ports, registers and behaviour, cycle by cycle.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the runs table and a record of each run that decided something.
