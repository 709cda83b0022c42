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
| Coverage (sign-off) | 90% lines and branches | 100% lines, 99.3% branches | `signoff run --only coverage`, both levels |
| Mutants (sign-off) | 85% of 30, 70% of 20 control | top 29/30 and 20/20, partition 30/30 and 20/20 | `signoff run --only mutants`, both levels; partition also in its whole run (bank-r8) |
| Partition setup at 900 MHz | slack >= 0 | +3.7 ps at SS in func (output `result_target1[18]`), +5.0 ps inside | sign-off, bank-r9 |
| Partition hold | slack >= 0 | +1.2 ps at FF, both modes | sign-off, bank-r9 |
| Partition slew | at most 0.32 ns | 0.274 ns worst at SS, 0.196 ns at FF | sign-off `electrical`, bank-r9 |
| Top setup at 900 MHz | slack >= 0 | met at every corner and mode (flow, extracted: +26.0 ps at SS) | sign-off `slack`, top-r6 |
| Top hold | slack >= 0 | **-15.0 ps** at FF (-2.1 ps at SS), 3 of 9,147 endpoints, `fetch_in[51]` into station 1 | sign-off `slack`, top-r6 |
| Top slew and clock slew | at most 0.32 ns; clock at most 60 ps | **110 pins** over 0.32 ns, worst 0.378 ns (update buses to the partitions, fetch bus into station 2); clock slew **107.8 ps** at `u_apb/ctrl_q` at TT | sign-off `electrical`, `clocks`, top-r6 |
| Flat setup and hold, both modes | slack >= 0 | func: setup +5.9 ps slow, hold +6.6 ps slow and +1.5 ps fast; shift met | `make flat-timing`, top-r6 (both levels extracted) |
| S2 loop across the partitions | slack >= 0 | +62.9 ps worst (slow) | `make flat-timing`, top-r6 |
| Insertion delay | at most 595 ps | 404.2 ps | `make clock-report`, top-r6 |
| Flat flop skew | at most 100 ps | 81.5 ps | `make clock-report`, top-r6 |
| Loop skew (plan's own budget) | at most 30 ps | **48.8 ps** (u_bank3 result registers to u_bank0 SRAMs) | `make clock-report`, top-r6 |
| Instance insertion against published | within 20 ps | within it at all four partitions (flops 225.1 to 225.3 ps, SRAMs 236.5 to 236.7 ps flat, against 217.6 and 228.6 published) | `make clock-report`, top-r6 |
| Hold buffers | under 10% of cell area | partition 3.79% (final, bank-r8); top 8.28% (final, 4,199 hold buffers, top-r6) | `make check-cells` |
| SLVT share | at most 32% of cells | partition 12.2% (final, bank-r8), top 11.4% (final, top-r6) | `make check-cells` |
| Partition utilization and shape | 52%, roughly square | 52.57%, aspect 1.001 (final) | `make check-cells`, bank-r8 |
| Top shape and channels | 2:1, channels at most 12 um | 2.0000, channels 11.30 um between the partitions' outlines | `make check-cells`, top-r6 |
| Layers | partition M1-M5, top M1-M7, M8/M9 power | partition routed on M2-M5, top on M2-M7; both pass sign-off's `routing` | bank-r8, top-r6 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.434%, passes sign-off's `ir` with ideal supplies on its M5 pins; top **10.3% VDD, 10.4% VSS** with the bumps as sources, worst inside the east partitions; **10.803%** summed | sign-off `ir`, `make check-ir`, bank-r8 and top-r6 |
| Cell count | estimates: 19,000 per partition, 15,000 top | partition 13,111 cells after synthesis, 15,200 placed and routed (of which 1,166 hold buffers), and 5 SRAMs (`MERGE_ENTRIES` = 20); top 16,315 after synthesis, 24,939 placed and routed (of which 4,199 hold buffers; fill and decap left out), and 4 SRAMs | synthesis, `make check-cells` (bank-r8, top-r6) |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF OPEN (25 groups pass; `slack` and `electrical` open); top: SIGNOFF FAIL (23 groups pass; `drc` failed, `ir`, `slack`, `clocks`, `electrical`, `levels` open) | bank-r8, top-r6 |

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
- The top from a clean top build to GDS and hand-off views against the
  routed partition's views (top-r6): global route with no overflow,
  detailed route to 2 violations in 2 h 09 min on 8 threads, ECO, final
  database, the assembled GDS with the partitions' layouts, and a whole
  sign-off run in both modes (`runs/bpu_top/signoff_top_r6.txt`). Its setup
  is met at every corner; LVS, equivalence, crossings, structure, the grid
  and the constraints groups pass.
- Flat timing across the hierarchy with both levels' sign-off netlists and
  extracted parasitics, both modes, slow and fast (top-r6,
  `runs/bpu_top/flat_top_r6.txt`): setup, hold and the S2 loop are met;
  insertion, flat skew and each instance's insertion against its published
  figure are within their limits.
- The project's own checks run and were each seen to fail once on a bad
  input: scan shift through every chain, the four-state run, the cell and
  outline check, flat timing with the S2 loop and loop skew, the clock
  report, the IR split, and the top GDS script's check of the partitions'
  outlines against the DEF.

Open, with the figure and cause in `signoff/pending` and `runs/`:

- Nothing is signed off. The partition's whole sign-off run ends SIGNOFF
  OPEN, with `slack` and `electrical` open
  (`runs/bpu_bank/signoff_bank_r8.txt`); the top's ended SIGNOFF FAIL
  (`runs/bpu_top/signoff_top_r6.txt`): 23 groups pass, `ir`, `slack`,
  `clocks`, `electrical` and `levels` are open, and `drc` failed because
  its miss was not yet listed; it now stands in `signoff/pending`.
- Top DRC: 216 markers of M6's maximum width (0.64 um) and 21 of V7's
  enclosure by M7 in the center column, on the 141 windows that sign-off
  ran: the grid's stacks from the M5 straps to the M8 bands leave M6 and M7
  pads as tall as the 1.6 um band. The partitions' stacks are cut to four
  rows and the column's need the same; that is a new grid, so a new top
  run.
- The partition's lookup address into `u_way0` and `u_way1` misses setup by
  9.8 ps at sign-off: one buffer drives the four way SRAMs over 61 ps of
  wire, and the SRAM's derated setup is 55 ps, against the plan's 150 ps from
  pin to SRAM address. Three attempts are on record (routing strip, useful
  skew, threshold-swap ECO, runs bank-r6 to bank-r8); the next is the split
  of the S2 loop's budget, whose flat slack is now +62.9 ps (top-r6). In
  flat timing with the top routed, setup is met on every path, this one
  included (worst +5.9 ps, into `u_lookup`'s result registers), so the
  miss is against the partition's port budget, not the assembled design.
- 15 scan-enable pins of the partition reach 0.331 ns of slew at FF against
  0.32: their BUFx10 drives 65 pins. A larger driver needs new routing,
  which the ECO stage cannot do: on a routed database the detailed router
  started over on every net (426,368 violations at 70% of its first pass),
  so the ECO swaps threshold voltage only.
- Top hold: -15.0 ps at FF on `fetch_in[51]` into station 1 (3 endpoints).
  The flow read +2.8 ps after global route and -16.0 ps after extraction;
  the threshold-swap ECO cannot add delay. Flat timing, which times the
  station from the partitions' and top's real registers rather than the
  port budget, reads +1.5 ps at FF.
- Top slews: 110 pins over 0.32 ns (worst 0.378 ns): the update buses to the
  four partitions, where a BUFx2 in `u_retire` drives 55 fF and
  `repair_design` reported no net to repair, and the fetch bus into station
  2. One clock pin, `u_apb/ctrl_q`, has 107.8 ps of clock slew at TT against
  60 ps: it hangs on a level-4 branch of the tree whose other loads stand
  77 to 87 um east of it.
- Top IR drop: 10.3% on VDD and 10.4% on VSS at sign-off against the top's
  2.5% share, worst inside the east partitions. The partitions' M5 straps
  meet the top's M8 bands through via stacks cut to four rows; the path of
  the drop has not been analysed yet.
- Loop skew is 48.8 ps against the plan's 30 ps. Each partition's five SRAM
  read clocks spread over 43 ps inside the partition, and the west
  partitions' clock pins arrive 16 ps after the east ones in the routed top
  (15.6 ps in the final stage's report). Closing it needs the partition's
  tree (its SRAM clock pins) and the top's two partition clock drivers.
- Two detailed-route violations at the top: M3 spacing between the `clk`
  pin and the pins `apb_paddr[10]` and `apb_prdata[6]` beside it on the
  north edge, which `place_pins` put within M3's spacing of the hand-placed
  `clk` pin; the floorplan needs to keep the pin placer away from `clk`.
- Scan shift passes through all 24 chains (the partition's 4, 585 to 588
  flops each, and the top's 20 with the partitions inside) on the stitched
  databases of bank-r8 and top-r6 (`runs/bpu_top/scan_top_r6.txt`), but
  not yet on the routed netlists.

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
