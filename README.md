# Muskingum-BPU

Muskingum-BPU is the two-taken branch predictor of one core of a server
processor, built in ASAP7 for a 900 MHz clock. Every other cycle it reads one
of four BTB banks, and one hit predicts two fetch blocks: the block that ends
at a taken branch and the block that its target starts. The top level
`bpu_top` holds the path history, an untagged base table, an indirect target
table, a return stack and the retire queue, and instantiates the hardened
partition `bpu_bank` four times. Each partition holds one BTB bank of four
ways and a tagged direction table. The design uses 24 SRAMs of 128 x 64 bits.

![bpu_top after its clock tree: partitions in the corners (yellow), the four top SRAMs (blue), flops (green) and other cells (grey)](runs/bpu_top.png)

The picture is drawn by `make pictures` from the top's database after its
clock tree (run top-r1); the top is not routed yet.

The design is **not signed off**. The figures below come from the RTL of
commit `4828ad5` (unchanged since) and the flow of commit `11220da`, and
each names the run that gave it (see `runs/runs.rst`).

## Targets and results

All timing is at SS, 0.63 V, 100 C with 5% OCV and 27 ps setup uncertainty
(hold at FF with 8 ps) unless stated. Figures that rest on the SRAM's
typical-only view (with its 10% derate) or on parasitics estimated from
placement are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, pred_ready high | 1.0 block per cycle | 1.000 | bench `test=workload` (sign-off figure `bench_blocks_per_cycle`) |
| Both branches in one base-table bank | 0.5 block per cycle | 0.500 | bench `test=conflict` |
| Redirect to first prediction | at most 5 cycles | 5, in both loop phases | bench `test=redirect` |
| Model match, cycle for cycle | every output, every cycle | 12 of 12 runs, no mismatch | `make bench` |
| Coverage (sign-off) | 90% lines and branches | 100% lines, 99.3% branches | `signoff run --only coverage`, both levels |
| Mutants (sign-off) | 85% of 30, 70% of 20 control | top 29/30 and 20/20, partition 30/30 and 20/20 | `signoff run --only mutants`, both levels |
| Partition setup at 900 MHz | slack >= 0 | placement -7.6 ps, clock tree -14.1 ps, global route -231.1 ps (-43.5 ps in the run before) | bank-p5, bank-r5, bank-r3 |
| Top setup at 900 MHz | slack >= 0 | placement +10.2 ps, +20.0 ps after the tree and repair (hold -2.3 ps at the fast corner) | top-r1 |
| Flat setup and hold, both modes | slack >= 0 | func slow -14.7 ps setup, +15.6 ps hold; func fast +3.2 ps hold; shift met (estimate, clock-tree databases) | `make flat-timing` |
| S2 loop across the partitions | slack >= 0 | +55.2 ps worst (estimate) | `make flat-timing` |
| Insertion delay | at most 595 ps | 410.1 ps (estimate) | `make clock-report` |
| Flat flop skew | at most 100 ps | 78.5 ps on top-r1; 110.2 ps after the SRAM move of top-r2 (estimates) | `make clock-report`, top-r2 record |
| Loop skew (plan's own budget) | at most 30 ps | 23.3 ps (estimate) | `make clock-report` |
| Instance insertion against published | within 20 ps | 6.0 ps at flops, 9.8 ps at SRAMs (placed views) | `make clock-report` |
| Hold buffers | under 10% of cell area | 3.2% (partition after its tree) | `make check-cells` |
| SLVT share | at most 32% of cells | 12.6% partition, 13.5% top | `make check-cells` |
| Partition utilization and shape | 52%, roughly square | 52.7% after the tree, aspect 1.001 | `make check-cells` |
| Top shape and channels | 2:1, channels at most 12 um | 2.000, channels 10.8 um | `make check-cells` |
| Layers | partition M1-M5, top M1-M7, M8/M9 power | as set in the flow | `make bank-check`, flow settings |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | top 2.0% VDD at placement (top-r1), 2.37% after the SRAM move (top-r2); flow estimates, not sign-off | top-r1, top-r2 |
| Cell count | estimates: 19,000 per partition, 15,000 top | 13,238 cells and 5 SRAMs per partition (`MERGE_ENTRIES` = 20), 16,315 cells and 4 SRAMs at the top, about 69,300 in all | synthesis |
| Sign-off | SIGNOFF PASS at both levels | not yet run whole at either level | - |


## What is closed and what is open

Closed:

- The specification, the reference model, the whole RTL at full size and
  the testbench. Every bench run passes against the model cycle for cycle,
  and the sign-off command's function groups (lock, design, bench, coverage,
  mutants) pass at both levels.
- Synthesis of both levels at full size, with `MERGE_ENTRIES` at 20, the top
  of its range. The partition still comes in below the plan's estimate,
  because a merge entry holds 77 bits (see the plan, "Units").
- Placement of both levels on their designed floorplans within 5% of the
  period at the slow corner (partition -7.6 ps, top +10.2 ps).
- The project's own checks exist and were each seen to fail once on a bad
  input: scan shift through every chain (passes at both levels on the
  stitched databases once the stitch removes the old scan-output buffers,
  checked on copies), the four-state run (passes), the cell and outline
  check (passes on the clock-tree databases), flat timing and the clock
  report (see below). The IR split has no sign-off figures to add yet.

Open, with the figure and cause in `signoff/pending` and `runs/`:

- Neither level has had a whole sign-off run, so nothing is signed off.
- The partition's latest global route left 23 units of overflow at the
  south-east corner of the SRAM row; the detour cost the lookup address into
  `u_way3` 233 ps (WNS -231 ps after global route, -43.5 ps in the run
  before). Its detailed route is the partition's first.
- The top's global route has not converged. With the SRAM pairs walling
  the center column's middle it left 5,202 units of overflow; with the pairs
  moved to the column's ends it left 13, and with the pin bands corrected as
  well 197, nearly all on M6 over the west partitions, where 736 pins
  (`fetch_in` and `pred_`) share the layer (runs top-r1 and top-r2). The
  tree also needs balancing again for the new SRAM places (flat spread
  110 ps estimated at the slow corner).
- Flat timing and the clock report ran on clock-tree databases with
  parasitics estimated from placement: setup -14.7 ps at the slow corner,
  everything else within its limit. They are estimates until both levels are
  routed and extracted.
- Static IR drop has only the flow's estimate at the top's placement (2.0%).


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
constraints of both levels before routing (`signoff run --early`).

## Building

| Command | Result |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bank-place`, `make bank-route`, `make bank-final` | the partition through placement, routing, GDS |
| `make bank-views` | the partition's abstract LEF, Liberty per corner and published clock latency |
| `make top-place` and following | the top level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |

Build products go to `build/`, which is not part of the repository.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking, power and budgets.
- `doc/interface.rst`: ports, registers and behaviour, cycle by cycle.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the runs table and a record of each run that decided something.
