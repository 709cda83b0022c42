Top back end
============

``bpu_top`` was taken again from synthesis after the RTL changes (registered APB
response, merge buffer flags, ``update_ready``). The partition was read from
views written from its clock tree database, because its routed views were
not yet written. Synthesis gave 16,421 cells (partitions and SRAMs as one
cell each). The scan swap turned 3,971 flops into scan flops and put 41 clock
gates on ``scan_en``. Four chains were stitched by clock and location: chain
0 holds the 49 APB flops, chains 1 to 3 hold 1,308, 1,308 and 1,306 core
flops from west to east, and no chain ends on a synchronizer's first stage.

Constraints
-----------

Placement had shown ``scan_en`` paths into the partitions failing in the flow
only. Each partition takes half a period for its own enable tree, and the
top took the other half at its port, so the top's own wire had no time.
``scan_en`` changes only between shift cycles at 100 MHz and both sign-off
modes hold it constant, so the flow now times its paths at the shift period
(a multicycle of nine core periods) and checks no hold on it. The crossing
bound from ``clk`` to ``pclk`` is more general than that multicycle, so a
``set_max_delay`` from ``scan_en`` to ``pclk`` replaces it. The APB chain's
``scan_in[0]`` and ``scan_out[0]`` are now timed against ``pclk``, which
removed a -20.8 ps crossing path after the tree. Placement then met setup
with 43 ps to spare.

Clock tree
----------

The tree builder put the 40 clock gates on a tree of their own, and their
flops came 17 to 90 ps ahead of the ungated flops. The mean arrival, from
which every port budget counts, then lay far from the port registers, and
2,569 endpoints needed hold repair (3,787 buffers, and legalization failed).
Buffers set ahead of the gates' tree now bring the two groups within 10 ps.

The SRAM clock pins hang on the register tree, moved up a level while they
are more than 20 ps late. The four partition clock pins are driven from one
buffer at the die center through one buffer on each side of the column, and
the top's register tree is delayed at the ``clk`` pin until the partitions'
flops (pin arrival plus the published mean) meet the top's mean.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Slow
     - Fast
   * - top flops, min / mean / max
     - 347.6 / 375.6 / 402.3
     - 197.7 / 215.5 / 244.2
   * - partition pins, spread of the four
     - 154.0, 1.0
     - 95.4, 1.0
   * - partition flops (pin plus published 225.0 and 143.8)
     - 379.0
     - 239.2
   * - partition SRAM pins (published 242.1 and 157.6)
     - 396.1
     - 253.0
   * - flat spread, every flop and SRAM pin (estimate)
     - 56.6
     - 64.0
   * - largest insertion (estimate)
     - 403
     - 261

After repair at both corners the slow corner met setup with 20.0 ps and hold
with 10.4 ps, and the fast corner missed hold by 2.3 ps. Repair added 2,783
hold buffers of 203 um2, about 6% of the 3,350 um2 of standard cells. Most
of them sit on input ports: each has a minimum delay of 0 against the mean
register, and the 5% derates on about 375 ps of latency take some 37 ps of
hold at the slow corner.

Global route
------------

Global routing did not converge. With two congestion iterations it left
6,704 overflows, mostly on M2, M4 and M6 (``global_route_overflow.txt``). The
congestion report shows three causes.

* The port buffers of the west and east pins, which lie over the
  partitions, were legalized into the channel mouths, so 528 ``fetch_out``
  nets met there (601 horizontal overflows at x 340 to 360 um).
* The station flops stood in bit order over the fence height while the pins
  are spread over the whole edge. The bus wires then jogged through the
  bands under the M8 straps, where the stacked vias to the partitions' M5
  leave M6 no capacity.
* Gcells that hold both an SRAM pin and the SRAM's obstruction have no
  capacity (about 1,800 overflows at the four SRAM pin edges).

The first two are fixed in the scripts. The port buffers are set at the
column edge on their pin's row, with their nets kept from repair, which
had split the 96 um wires again (1,390 long wires, 2,291 buffers). Each
station flop is set near its pin's row, scaled to the fence height,
because rows clamped at the fence ends pushed eight flops out of their
fence (DPL-0008). The third cause needs a look at the pins' access from M4.

The early sign-off run on the stitched database passed its five checks
(lock, taps, sdc, constrained, exceptions), with the partition's paths
not judged for want of its routed Liberty.

With both fixes the channel mouths and M7 are free of overflow, and the
total fell from 6,704 to 5,202 after two iterations. Global routing was
stopped at its fifteenth extra iteration, since it was not converging.

.. list-table::
   :header-rows: 1

   * - Overflow after two iterations
     - M2
     - M4
     - M6
     - M7
     - total
   * - pins and buffers as placed before
     - 2,177
     - 2,040
     - 1,826
     - 342
     - 6,704
   * - buffers at the column edge, flops on their pin's row
     - 2,064
     - 1,554
     - 1,425
     - 0
     - 5,202

What is left lies at the SRAM columns (x 140 to 220 um). Each pair of SRAMs
stands 87 um tall in the middle of the die, and with M6 closed over the
column, all horizontal traffic to the east half crosses the SRAM column in
the 20 um gap between the pairs (1,164 overflows there) or above and below
it. About half of the overflow lies in gcells that hold an SRAM pin and its
obstruction. The next step is to move each SRAM pair to the north and south
edges of the column, which opens its middle, and to judge that at global
route.

Not done
--------

Detailed route, fill, the final database, the GDS, the hand-off views and
every sign-off group that needs a routed top were not reached. The
partition's routed views and its whole sign-off run did not exist yet.

SRAMs at the column ends
------------------------

The first global route of the last database, with two
congestion iterations and its congestion report, ran again and gave the same
overflow (5,202 gcell overflows, 5,212 summed over the layers). By region
the report shows two causes.

* The east SRAM column holds 3,046 overflows (x 208 to 226 um) and the west
  one 334. The top's registers cluster between the pairs at the middle of
  the die, and their nets to station 2 and the east partitions
  (``candidate``, ``station1_q``, ``update_btb_entry``, ``lookup_pc``) cross
  the east column. The SRAMs close M2 and M4 and the column has no M6, so
  the only opening at that height was the 20 um gap between the pairs.
* The partitions hold 1,817 overflows (1,507 west, 310 east), all on fetch
  bus and prediction wires on M6. The pin placement assumed that the grid
  stage's M8 offset is a strap's lower edge, but the grid centres the strap
  on it, so every band lay 0.8 um lower than the pins allowed for. 97 of the
  1,264 west and east pins sat inside a band and another 227 within 0.6 um
  of one. Their gcells have no M6 capacity, and the wires then ran the
  partition's width in them, or crowded the next free row.

Moving the SRAMs does not change the M2 and M4 capacity across a column,
because each pair blocks 67 um of its height wherever it stands. It moves
that capacity to where the demand is. Each pair now stands 10.8 um from
the north or south die edge, pins still facing the logic. At 5.4 um the
grid stage failed, because the rails above the SRAM's halo reached no strap
(``[ERROR PDN-0179] Unable to repair all channels``). The band position in
the pin placement is corrected, which leaves 19 pins inside a band (at the
channel rows, where the core grid's vias are sparse) and 25 within 0.6 um.
The port buffers are also set on their pin's row, side by side when rows
are shared, because the legalizer had moved 883 of the 1,264 buffers by
up to four rows and some of them into the band rows.

.. list-table::
   :header-rows: 1

   * - Overflow after two iterations
     - SRAM columns
     - Partitions
     - Elsewhere
     - Total
   * - SRAM pairs in the die's middle (previous database)
     - 3,380
     - 1,817
     - 5
     - 5,202
   * - SRAM pairs at the column ends
     - 4
     - 2,431
     - 14
     - 2,449
   * - and port buffers on their pin's row
     - 3
     - 2,235
     - 19
     - 2,257
   * - and pins clear of the real M8 bands
     - 0
     - 1,452
     - 3
     - 1,455

With the SRAMs moved alone, the flow's thirty iterations brought the
overflow to 13 and then stopped on it::

    M4    1003240    351282    35.01%    1 /  0 /  1
    M5     985406     98761    10.02%    0 /  2 /  4
    M6     347849     79510    22.86%    1 /  0 /  8
    Total 5293843   1421644    26.85%    2 /  2 / 13
    [ERROR GRT-0116] Global routing finished with congestion.

With the pins and buffers corrected as well, thirty iterations ended at 197,
more than the SRAM move alone, although the second iteration had been
lower. Both runs leave their overflow over the west partitions only, on
``fetch_in`` and ``pred_`` wires (194 of the 197)::

    M6     347849     78989    22.71%    1 /  0 / 152
    M7     621448     68246    10.98%    0 /  2 / 17
    Total 5293851   1422552    26.87%    3 /  7 / 197
    [ERROR GRT-0116] Global routing finished with congestion.

The west edge carries 736 pins (528 ``fetch_in`` and 208 ``pred_``) against
528 on the east, all on M6 alone between the via bands, and the gcells
there hold three wires after the 0.25 adjustment. The west partitions'
M6 is therefore nearly full whatever the pin order, and the next step has not
yet been tried, which is to move the ``pred_`` pins off the west edge
(to the north or south column edge on M3) or to open the M8 bands over the
partitions to a wider pitch.

Setting the M6 adjustment to zero (no derating) was tried on the moved
SRAMs and left 2,345 overflows, nearly all in band gcells, so it was not
kept.

What the move costs
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs in the middle
     - SRAMs at the ends, pins corrected
   * - setup WNS after placement (ps)
     - 10.2
     - 37.6
   * - setup WNS after the tree, slow (ps)
     - 20.0
     - 17.3
   * - hold WNS after the tree, slow / fast (ps)
     - 10.4 / -2.3
     - 9.3 / 3.7
   * - flat spread, slow / fast (ps)
     - 56.6 / 64.0
     - 110.2 / 79.7
   * - supply drop at placement, VDD / VSS
     - 2.00% / 1.83%
     - 2.37% / 2.12%

The slow corner's flat spread is now over the 100 ps limit. The latest top
flop arrives at 457.9 ps against a mean of 389.3 ps, and the SRAM branches
are moved up to three times before they land (``ind0`` 90.8 ps after the
flops at first). The tree's balancing for the SRAMs at the column ends has
still to be done. The supply drop stays under the top's 2.5% budget.

Open after the SRAM move
------------------------

Global route did not converge, so detailed route, final, the GDS and the
hand-off views were not run, and the repair and timing reports of the
global route stage were not reached. The timing figures above are after the
tree with placement parasitics. The flat spread over 100 ps at the slow
corner is open.

top-r3: shorter via stacks over the partitions
----------------------------------------------

The grid joins each partition's M5 straps to the top's M8 bands through
stacks of vias. The stacks were four times taller than the M8 band they
serve, and on M6 they stood where the west partitions' pins need the
layer. The top's grid (``flow/bpu_top/pdn.tcl``) now builds those stacks
with ``-max_rows 4`` (an M6 shape 0.29 um tall), and the floorplan places
the west and east pins clear of the stacks only, by the stacks' own
half-height and a 0.3 um margin, and keeps the old 0.6 um band rule in the
channel.

Global route with the flow's M6 adjustment of 0.25 then stopped after thirty
iterations at 140 overflows (103 on M6), from 197 in top-r2.

To see what sets the M6 capacity, the run was repeated once with every
grid via west of x = 90 um removed. Global route's M6 resource stayed at
485,727, the same figure: the router does not count the stacks as M6
blockage, and the 0.25 adjustment alone takes a quarter of every M6 gcell.
Over the partitions M6 carries only straight wires to and from the pins,
with no cells below to reach, so the derating there buys nothing.

top-r4: M6 without derating, leaf buffers near their loads
----------------------------------------------------------

Two changes on top of top-r3:

- ``flow/bpu_top/global_route.tcl`` sets the M6 adjustment to 0.0. With the
  short stacks, global route converged with no overflow at its first pass
  (top-r2 had left 2,345 with the same setting and the tall stacks).
- ``flow/bpu_top/clock_tree.tcl`` re-drives a leaf buffer from the nearest
  driver of the same tree level when that driver is at least 20 um closer
  than its own ("LONG LEAF WIRES" in the log). Ten leaf buffers moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r2
     - top-r4
   * - overflow after global route
     - 197 (30 iterations)
     - 0 (first pass)
   * - setup WNS after the tree and repair, slow (ps)
     - +17.3
     - +12.1
   * - hold WNS after the tree and repair, fast (ps)
     - +3.7
     - -2.6
   * - flat spread, slow / fast (ps), estimate
     - 110.2 / 79.7
     - 98.2 / 74.2

The latest flops left are the register interface's, near the north edge,
85 um from their level-4 driver. top-r4 was built against the partition's
clock-tree views (bank-r7 before routing), as a rehearsal of the top's back
end; its global-route repair was cut off by a machine stop. The next top
runs are built from a clean checkout: one against the partition's
clock-tree views, to reach detailed route and the GDS early, and then the
top proper against the routed partition's hand-off views.

top-r5: the top from a clean build against the partition's clock-tree views
---------------------------------------------------------------------------

top-r5 builds the top from a clean checkout against the abstract and
timing views of bank-r8's clock-tree database, 4 threads. It is the top
proper: its stages through detailed route read those views, and its ECO,
final stage and sign-off read the routed partition's views (see "PARTITION
VIEWS" in ``flow/top.mk``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Flat spread, slow / fast (ps)
     - Other
   * - tree and its repair
     - +20.8
     - +1.7
     - 84.7 / 64.8
     -
   * - global route, one slew repair
     - -36.4
     - +6.6
     - 95.3 / 69.8
     - no overflow; 100 slew violations over 320 ps
   * - global route, slew repaired again after the timing repair (kept)
     - -4.2
     - +6.6
     - 95.3 / 69.8
     - no overflow; 25 slew violations, worst 523 ps

The first global route stopped the detailed router at once: the fill list
had only LVT fill, and the top has SLVT cells (DPL-0050). The second pass
of slew repair took the worst path, ``fetch_out[7]``, from -36.4 to within
the margin. The 25 slews left are on the fetch bus's outputs to the south
edge: an inverter after a station register (``u_fetch_bus/_1579_``, at
x = 172.6 um) drives about 96 um of wire to a repeater at the pin
(``wire775`` at x = 268.9 um), and repeaters that the repair puts along
such a wire land over the partitions, where the top has no rows, and are
legalized to the wire's ends. The cell check on this database: hold buffers
9.07% of cell area (4,833 of them), SLVT 10.1% of cells, aspect 2.0000,
channels 11.30 um.

Flat timing with the routed partition's sign-off netlist and parasitics in
all four instances and this global route's estimate for the top
(``bpu_top/flat_top_r5.txt``): setup -10.8 ps at the slow corner (the
partition's own lookup path), hold +8.4 ps slow and +2.2 ps fast, the S2
loop +61.3 ps at its worst, insertion 453.7 ps, flat spread 89.2 ps, and
loop skew 33.8 ps against the plan's 30 ps, between ``u_bank2``'s result
registers and ``u_bank1``'s SRAMs. The top's tree was balanced against the
clock-tree views, whose published insertion is 15.4 ps (flops) and 20.5 ps
(SRAMs) later than the routed partition's, which moves every partition's
registers earlier against the top's.

Detailed route started from this database with 4 threads (the fill now
with both flavours, and the layers set by ``set_routing_layers``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - first pass (0th)
     - 11,559
     - 57 min
   * - 1st
     - 3,315
     - 2 h 01 min
   * - 2nd
     - 3,159
     - 53 min

It used about 25 GB. The second iteration removed only 156 violations, and
the route could not end within the session, so it was stopped in its
third iteration, about 4 hours in. The router writes its report of
violations only at its end, so where the 3,159 lie was not seen. A second
run from this global route with ``-drc_report_iter_step 1`` (6 threads)
wrote no report after its first pass either; it reached the same 11,559
violations after that pass (see top-r6 below for their kinds) and was
stopped in its 1st iteration to free memory for top-r6.
Candidates that this run does not rule out are pin access at the
partitions' edges, where 1,264 pins meet the channel, and the M6 and M7
wires over the partitions between the grid's via stacks. The partition's
own route had 701 violations after its 2nd iteration and 42 after the
3rd, so the top's is a different case. The top's ECO, final database, GDS,
hand-off views and whole sign-off run were therefore not reached.

top-r6: the top against the routed partition's views, M6 and M7 over the column
--------------------------------------------------------------------------------

The first pass of top-r5's detailed route (11,559 violations, read from
the second run from its global route) was mostly on M2, then M3 and M4:

.. list-table::
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - M5
     - M6
     - cuts V2 to V6
   * - end-of-line keep-out
     - 3,318
     - 705
     - 674
     - 45
     - 0
     - -
   * - short
     - 1,208
     - 321
     - 377
     - 39
     - 22
     - 70
   * - metal spacing
     - 343
     - 584
     - 282
     - 49
     - 38
     - -
   * - end of line
     - 672
     - 210
     - 127
     - 9
     - 0
     - -
   * - cut spacing
     - -
     - -
     - -
     - -
     - -
     - 443

The center column's logic had only M2 to M5 there, since the plan kept M6
and M7 for the wires over the partitions and the grid blocked them over the
column; global route filled 43% of M2, and the logic sat in one block at
the die center at a placement density of 0.6. top-r6 changes three things
for that, and one for the clock:

* M6 and M7 are open over the center column (``flow/bpu_top/pdn.tcl``).
  The requirements set the top's signal layers to M7 and do not split them
  by area; the plan's split is left.
* Global route derates M2 by 0.5 instead of 0.25, so that long horizontal
  wires go to M4 and M6.
* Global placement runs at a density of 0.5 instead of 0.6.
* Every stage of the top reads the routed partition's hand-off views
  (bank-r8), so the tree balances the partitions by their routed insertion
  and the router sees the routed abstract, whose obstructions stop 0.39 um
  from the partition's edges (1.08 um in the clock-tree abstract).

The top's stages now run on 8 threads (``TOP_THREADS`` in ``flow/top.mk``),
from a clean top build against bank-r8's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Flat spread, slow / fast (ps)
     - Other
   * - tree and its repair
     - +75.3
     - +3.5
     - 77.2 / 57.9
     - 2,774 hold buffers (202.2 um2)
   * - global route
     - +37.9
     - +2.8
     - 84.6 / 62.3
     - no overflow; M2 demand 271,375 (440,060 in top-r5), M6 304,439
       (132,681); 14 slew violations, worst 388 ps

Of the 14 slews, 13 are the update buses to the four partitions
(``update_dir_data``, ``update_dir_mask``): a BUFx2 in ``u_retire`` drives
55 fF of wire to the four partitions' pins. ``repair_design`` reported no
net to repair on this database, while ``report_check_types`` showed them;
sizing one of them to BUFx6f by hand took its slew from 388 to 136 ps at
the slow corner (a scratch session on the global-route database, not
kept). The 14th is the input buffer of ``fetch_in[149]``, whose net is kept
from repair.

Flat timing with this global route's placement estimate for the top and
bank-r8's sign-off netlist and parasitics: setup +6.3 ps at the slow
corner in func (top-r5: -10.8 ps), hold +8.7 ps slow and +2.2 ps fast,
the S2 loop +60.0 ps at its worst, shift met. Loop skew stays at 33.8 ps
(34.1 ps fast) between ``u_bank2``'s result registers and ``u_bank1``'s
SRAMs, although the partitions' clock pins now arrive within 6.4 ps of
each other: the skew is the partition's own spread between its result
registers and its SRAM clock pins, so only the partition's tree can close
it. In the same session (slow corner), each partition's result registers
are clocked at 373.6 to 392.6 ps and its five SRAMs' read clocks at 363.1
to 407.4 ps, a 43 ps spread among the SRAMs alone; the worst pair is
``u_bank1``'s latest SRAM (407.4 ps) against ``u_bank2``'s earliest result
register (373.6 ps).

Detailed route, 8 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - first pass (0th)
     - 6,576
     - 34 min
   * - 1st
     - 1,280
     - 42 min
   * - 2nd
     - 885
     - 19 min
   * - 3rd
     - 54
     - 10 min
   * - 4th to 6th
     - 29, 15, 2
     - 15 min
   * - 7th to the end (stubborn tiles)
     - 2
     - 10 min

The route ended after 2 h 09 min with 2 violations, about 24 GB at its peak
(27.8 GB). Both are M3 spacing at the north edge between the ``clk`` pin
(x = 183.04 um) and its neighbours ``apb_paddr[10]`` and ``apb_prdata[6]``:
``place_pins`` put those two pins beside the ``clk`` pin that the
floorplan had placed by hand, closer than M3's spacing. The fix is in the
floorplan (keep ``place_pins`` out of a micron on either side of ``clk``,
with ``-exclude``), so it needs the top built again; it is listed as open.
Wire: 753,822 um, with 151,995 on M2 (248,098 in top-r5) and 178,741 on M6
(75,753).

ECO, final database and GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO read the routed database's own extraction: setup +28.7 ps at the
slow corner, hold -19.1 ps at the fast one. It made no threshold swap for
setup and swapped 204 drivers of slew-violating nets to SLVT. The first
final stage read the clock with 75 ps less latency than global route had
estimated, with the flat spread at 109.9 ps; its log showed STA-1652
warnings on the tree's own nets. The tree stage gives a buffer it inserts
and the buffer's output net one name (``partition_clock_east``,
``tree_delay_0`` and six more), the SPEF named the net and the reader took
it for the cell, so those nets had no parasitics. The sign-off command's
netlist read stopped on the same names. The final stage now renames the 8
nets (the ECO's figures above were read with the same fault); read
again, the extracted clock gave +26.0 ps setup at the slow
corner, hold -4.8 ps there and -16.0 ps at the fast one, and a flat spread
of 72.4 ps (slow) and 68.3 ps (fast). The west partitions' clock pins arrive
149 ps after the clock root at the slow corner and the east ones 133 ps.

The first GDS placed the mirrored partitions (``u_bank1`` to ``u_bank3``)
off their outlines, and sign-off's LVS failed on it. KLayout took the
partition's LEF path relative to the DEF's folder, found no file, and made
a dummy macro without an outline; its message went only to the log, and
the script's own ``sys.exit`` with a message had ended KLayout with status
0. The path is now absolute, a failure exits with status 1, and the script
checks each partition's outline against its DEF location (seen to fail on
the old relative path). LVS passes on the new GDS.

Sign-off
~~~~~~~~

The whole run (``signoff_top_r6.txt``) ended SIGNOFF FAIL: 23 groups pass,
among them LVS, equivalence, rtl, routing, crossings, structure, the grid,
gate-level simulation, mutants and the constraint groups. Setup is met at
every corner. Open: hold -15.0 ps at FF on ``fetch_in[51]`` into station 1
(3 endpoints); 110 slew violations (worst 0.378 ns, the update buses and
the fetch bus into station 2); clock slew 107.8 ps at ``u_apb/ctrl_q``,
whose clock pin hangs on a level-4 branch 77 to 87 um from its other loads;
static IR drop 10.3% (VDD) and 10.4% (VSS), worst inside the east
partitions. ``drc`` failed on 216 M6.W.2 and 21 V7.M7.EN.1 markers at the
grid's stacks from M5 to M8 in the center column, which was not on the
pending list; it is listed now. The crossings of the register interface and
two structures (``pred_ind_hit1`` held at 0 by the interface,
``apb_penable`` unread) are now described in ``signoff/bpu_top.toml``.

Next top run: the grid's column stacks cut to a few rows, the ``clk`` pin
kept clear of the pin placer, leaf buffering for ``u_apb/ctrl_q``, sized
drivers for the update buses, and hold margin on the station inputs; the
tree stage should name its nets apart from its cells.

top-r7: grid stacks, clock and slew fixes
-----------------------------------------

The top was built again from synthesis with the flow of commit ``c5051cd``
(8 threads), against bank-r8's
routed views through detailed route (``EARLY_VIEWS``, a copy kept in
``build/bpu_bank/views_r8``) and bank-r9's views in the ECO, final,
hand-off and sign-off stages. Bank-r9 has the same pins and outline; its
published insertion is 7.4 ps earlier at the flops. The changes, each from
top-r6's sign-off:

- Grid: every stack from an M5 strap to M8 is cut to eight rows (0.6 um of
  M6 and M7 pad, under their 0.64 um width limit), the column's included,
  and the M8 and M9 straps are 2.0 um. The placement estimate
  (``make top-ir-estimate``, partitions at their 40.4 mW) read 9.04% on VDD
  and 8.46% on VSS, against 10.02% and 9.94% on top-r6's grid.
- Pins: the pin placer keeps a micron clear of the hand-placed ``clk`` pin.
  The west edge holds 736 pins on 2,238 free M6 tracks and the east 528.
- Tree: a register whose clock pin lies over 40 um from its net's driver
  gets a buffer beside that driver (three: ``u_apb/ctrl_q`` at 103 um,
  ``u_next/_3151_`` at 69 um, ``_3492_`` at 46 um). The stage's buffers and
  their nets are named apart. At global route the hand-built partition
  clock nets take the tree's root rule, because without one the router put
  half of the centre net on M6 (top-r6).
- Slew: the flow SDC repairs to 280 ps outside the sign-off modes, and
  global route sizes up the drivers of pins that repair leaves over it.
- Hold: global route repairs the core inputs with 10 ps more than the
  budget's minimum on top of repair's own 10 ps, since top-r6 lost 19 ps of
  hold on them from global route to extraction. A first try with 20 ps ran
  the repair out of buffers (RSZ-0060, 2,882 inserted).

At global route setup was +11.7 ps at the slow corner and hold +7.8 ps at
the fast one, with no overflow, 2,258 hold buffers added there and 1,613
after the tree; the four partition clock pins lay within 2.6 ps of each
other. The slew passes sized the 13 update-bus drivers in ``u_retire`` from
BUFx2 to BUFx4 and stopped there, with the drivers still at 354 to 395 ps
in the stage's last report: each pass read the estimate inside the global
router's incremental round, where the resized nets had lost their wires,
and saw no miss. Detailed route had started by the time this was read.
``global_route_top_r7x.txt`` shows the fix judged at global route on the
same clock-tree database: each pass ends its incremental round before the
next reading, and each update bus gets a repeater at each column edge (26
in all). The update-bus drivers then meet 280 ps, with setup +11.5 ps and
hold +9.9 ps. It goes into the next top run.

Detailed route took 1 h 41 min on 8 threads (7,210, 1,455, 1,076, 52, 10,
3, 2, 0 violations) and ended with none. The ECO read +8.0 ps of setup and
-6.6 ps of hold on the extracted database and made no swap; its slew swaps
are left out at the top, because the flow's 280 ps target reaches the
output ports and the swap procedure stops on a port. The final stage
(extracted, bank-r9's views) read setup +8.0 ps at the slow corner, hold
-6.6 ps there and -3.1 ps at the fast one, a flat spread of 74.4 ps (slow)
and the four partition clock pins within 2.5 ps (16.1 ps in top-r6). The
one hold miss is ``scan_in[1]`` into ``u_retire/queue_q[583]/SI``, the
first flop of a scan chain, which is clocked 43 ps after the register that
the scan inputs' budget counts from; global route gave its margin to the
core data inputs only. Hold buffers: 3,900 (7.32% of the cell area), of
which 1,720 serve scan paths and 668 the fetch stations
(``hold_groups_top_r7.txt``).

The top was floorplanned and routed against bank-r8's abstract, which
leaves M1 to M5 free up to 0.391 um inside the partition's west edge, and
the router used that strip for the last M5 jog of some ``fetch_out`` nets
at the die's east edge (x = 365.81 to 365.93 um, inside the mirrored east
partitions). Bank-r9's layout has metal there (its obstructions start at
0.229 um), so the assembled layout shorts those nets in fours, and
sign-off's ``macros`` group sees the two abstracts differ. Keeping the
early views to save a partition-to-top iteration was the cause; the next
top run reads bank-r9's views from its floorplan on.

Grid for the next run
~~~~~~~~~~~~~~~~~~~~~

Two grid changes were judged at placement on top-r7's placed database
(``flow/bpu_top/ir_estimate.tcl``, the grid rebuilt on a copy, partitions
at 40.4 mW). Moving the mesh offset from 5.0 to 1.5 um gives each rail two
bump columns over every partition (24 VSS bumps instead of 21) and evens
the VSS drop of east and west. Halving the M9 pitch to 12.5 um per rail
lowers both nets. Neither reaches the top's 2.5%, since the partitions'
own supply pins at the feed row still carry most of the drop.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD, worst partition
     - VSS, worst partition
   * - top-r7 (offset 5.0 um, M9 pair every 25 um)
     - 9.04%
     - 8.46%
   * - offset 1.5 um
     - 9.12%
     - 7.23%
   * - offset 1.5 um, M9 pair every 12.5 um (committed for the next run)
     - 8.53%
     - 6.94%

Run top-r8
~~~~~~~~~~

Built from a clean top build folder (``make top-route``, then ``make
top-final handoff``, 8 threads) with the flow of commit ``ef44cde`` and
bank-r9's views as the partition's view script now writes them (commit
``846ca64``): every data input's setup and hold arc timed with the SDC's
derates and tabled over data and clock pin transitions (integration notes,
"Partition timing model"). Bank-r9's layout, abstract and netlist are
unchanged, and its sign-off with the rewritten views ends SIGNOFF PASS
(``runs/bpu_bank/signoff_bank_r9_model_arcs.txt``). The changes from
top-r7:

- Partition views: the lookup address into the way SRAMs, which the old
  views read 34 ps too well, now reads within about 3 ps of flat timing, so
  the top's repairs see it.
- Clock: a BUFx12 beside each partition clock pin, driven from the side
  buffers (``partition_clock_u_bank0`` to ``3``), since one side buffer
  driving two partitions' long internal clock nets left 52 to 59 ps of slew
  at the pins and hold inside a partition 1.7 ps worse in flat timing than
  in the partition's own sign-off.
- Global route: the update-bus repeaters and the corrected slew passes of
  top-r7x, and the scan inputs repaired for hold with the core inputs' 10 ps
  margin (top-r7's only hold miss was ``scan_in[1]``).
- Grid: the M9 pair every 12.5 um and the 1.5 um mesh offset judged at
  placement on top-r7 (above).
- ECO: the round with new and resized cells where the extracted routed
  database misses hold or a cell pin's slew (``flow/eco_cells.tcl``). It
  failed (below), and the stage went back to threshold swaps.

After the tree setup read +24.3 ps at the slow corner and hold -0.5 ps at
the fast one, with the four partition pins within 0.6 ps (slow). At global
route setup was +14.9 ps (slow) and hold +27.0 ps (slow) and +9.5 ps
(fast), with no overflow (M2 44.9%, M6 20.9% of their resources) and
824,049 um of wire; the slew passes sized seven drivers (five update-bus
drivers in ``u_retire`` and two output buffers) one step and left none over
280 ps. Detailed route took 1 h 53 min on 8 threads (7,563, 1,412, 1,206,
49, then down to 4 and 0 violations) and ended with none. The stage logs
of global route are in ``build/top_make_r8.log``, since the stage's own log
was overwritten (below).

One slip in the run's bookkeeping: the tree script was committed while the
first stages ran, after make had already stamped the tree stage with the
previous script's hash. The stage itself ran the committed script (its
database holds the four ``partition_clock_u_bank`` buffers). Writing the
correct stamp made the tree stage newer than its database, and the next
make ran the tree and its repair stage again and had started global route
when it was stopped. The two stages' reports came out the same to the last
figure (balance 66.3 then 8.9 ps, flat spread 79.2 and 81.6 ps at the slow
corner, setup +24.3 ps and hold -0.5 ps after the tree), and the two
databases' dates were set back to their first build so that global and
detailed route, which were built from the first ones, stand. The
databases were not compared byte for byte, since the first ones were
overwritten.

The ECO stage read setup +30.9 ps (slow) and hold +2.9 ps on the extracted
routed database, with 180 cell pins over the flow's 280 ps slew target, and
ran the round with new cells: 134 slew buffers on 72 nets, 2 resized cells
and 1 hold buffer, 209 nets to reroute. The detailed router's first pass
ended with 1,659,534 violations, 348 nets failed its connectivity check,
and it stopped on signal 11 after 44 minutes
(``eco_cell_round_top_r8.txt``). The stage was put back to threshold swaps
(``flow/bpu_top/eco.tcl`` as before commit ``ef44cde``) and run again.

With threshold swaps only, the ECO read the same +30.9 ps and +2.9 ps and
made no swap. The final stage (extracted) read setup +30.9 ps at the slow
corner and hold +21.7 ps there and +2.9 ps at the fast one. The whole
sign-off run (``signoff_top_r8.txt``) ends SIGNOFF OPEN with 27 groups
passing: setup +30.9 ps (``u_next/bank[2]`` into
``u_bank2/lookup_dir_index[3]``), hold +2.9 ps at FF, clock slew 50.7 ps,
and ``macros``, ``lvs``, ``drc`` and ``routing`` now pass. Open: slew at SS
on 21 pins (worst 0.356 ns, ``update_repeater_23/A``; TT and FF pass) and
IR 8.751% VDD, 7.101% VSS. Flat timing with bank-r9 meets setup and hold in
both modes at both corners (``flat_top_r8.txt``): func setup +6.5 ps slow,
hold +1.3 ps fast on the partition's scan hop that missed by 0.5 ps with
top-r7, S2 loop +88.3 ps. Hold buffers: 4,292 (7.99% of the cell area), of
which 1,969 serve scan paths (``hold_groups_top_r8.txt``); SLVT 9.9%.

Run top-r9
~~~~~~~~~~

top-r9 is top-r8 up to detailed route with a new ECO stage (commits
``f6012c9`` and ``8ade62c``, 8 threads). The stage now runs the cell round of
``flow/eco_cells.tcl`` on the extracted routed database (slew to 280 ps
less 10%, hold with 8 ps of margin), ends the global router's incremental
round, destroys the wires of all 28,228 routed nets and routes the whole
database again from the guides. The round inserted 134 slew buffers on 72
nets and 3 hold buffers and resized 2 cells. The router took 1 h 57 min
(5,743, 1,421, 1,057, 73, 19, 15, 15, then 0 violations) and ended with
none, so the top's ECO can now add cells. Rerouting only the touched nets
stays impossible at the top (``eco_reroute``).

Extraction of the rerouted database still read 74 cell pins over the
flow's 280 ps, the worst ``update_repeater_23/A`` at 367 ps. Its net,
``update_dir_mask[8]``, is a constant: bits 15 to 4 of
``update_dir_mask`` are tied high in ``u_retire``, synthesis put a BUFx2
between the TIEHI and the port, and the placement stage's tie fanout
repair therefore saw one load. That buffer drives 50 fF over some 200 um
to both column-edge repeaters. The timer has no path through it, so
``repair_design`` passes over it, and the global route stage's slew passes
read it under 280 ps on the router's estimate and left it a BUFx2. A
second ECO stage
(``flow/bpu_top/eco_slew.tcl``) swaps the LVT driver of every cell pin
still over 280 ps to its SLVT twin, flops left out, on the rerouted
database without touching a wire: 59 swaps, 9 pins left over 280 ps and
one over sign-off's 320 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - top-r8
     - after the cell round and reroute
     - after the slew swaps (top-r9)
   * - Setup, slow
     - +30.9 ps
     - +24.5 ps
     - +24.5 ps
   * - Hold, fast
     - +2.9 ps
     - +6.4 ps
     - +6.4 ps
   * - Cell pins over 280 ps
     - 180
     - 74
     - 9
   * - Worst cell pin slew, SS
     - 356 ps
     - 367 ps
     - 326 ps

The flow's extraction read top-r8's worst pin at 356.21 ps, exactly as
sign-off did. The whole sign-off run of top-r9 (``signoff_top_r9.txt``)
ends SIGNOFF OPEN: slew at SS fails on that one pin (0.3258 ns), and IR is
unchanged at 8.751% VDD and 7.101% VSS, since the grid is top-r8's. The
fix for the slew is to remove buffers behind tie cells ahead of the tie
fanout repair, so that every partition pin gets its own tie cell. It needs
a run from placement, which did not fit here.

The release run on the same build ends SIGNOFF FAIL on the same two
groups, 28 passing (``release_top_r9.txt``). Flat timing with bank-r9 meets
setup and hold in both modes at both corners (``flat_top_r9.txt``): func
setup +6.5 ps slow, hold +1.2 ps fast, S2 loop +86.2 ps, loop skew -25.2
ps after the offsets. The reroute moved the clock nets too: insertion is
414.9 ps (413.2 in top-r8) and flat skew 97.6 ps (96.1), still within 100
ps. Hold buffers: 4,295 (7.98%), SLVT 10.5%. Scan shift passes through all
24 chains on the routed databases (``scan_top_r9.txt``).

The slew-swap stage's comment was corrected after the sign-off run
(commit ``8ac368c``). Make ran that stage and the final stage again, and
the final database came out byte-equal to the signed-off one (the DEF
equal but for its date, the netlist equal), so the figures above stand
for the flow as committed.

Runs top-r10, top-r11 and top-r12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

top-r10 took the top from synthesis in a fresh clone with the fourth grid
(M8 every 6.072 um with a VSS strap on each partition row, M9 every 6.25
um, bumps on their straps) and the tie-cell fix (``build_top_r10.txt``).
Its sign-off ended SIGNOFF FAIL with 26 groups passing
(``signoff_top_r10.txt``): IR fell to 4.779% VDD and 2.683% VSS, but one
scan shift endpoint in station 1 missed hold by 13.7 ps at FF after the
ECO's whole reroute, and seven column-edge buffers of west inputs read up
to 0.412 ns of slew. Its build folder was lost before flat timing ran.

top-r11 was the same flow from an empty build folder on a faster machine
(partition views byte-equal to bank-r9's, seeded from ``handoff/``) with
one ECO change: clock nets kept their wires through the reroute. Its stages
to global route repeated top-r10's figures up to the tree (slow WNS 25.5
ps, fast hold 2.1 ps) and read +13.9 ps after global route (top-r10:
+19.1 ps). Its global-route database showed the cause of the west slew: the
default router, which counts the mesh's stack pads as closing whole
gcells, zigzagged the west inputs over M6 and M7 (``global_route_cugr.txt``).
top-r11 was stopped in detailed route for top-r12.

top-r12 is top-r11 with CUGR as the global router (commit ``096ac6a``):
69 units of overflow left by CUGR, slow WNS -5.6 ps and fast hold 9.5 ps
after the global-route stage's repairs, the west inputs routed straight
(1.03 times their half perimeter). Detailed route, 8 threads, 50 min:
8,619, 1,345, ..., 17, 17, then 0 violations. The ECO's extraction read
setup +17.5 ps, hold +1.1 ps, no pin on a port-driven net over 280 ps
(top-r10: 17), and 378 cell pins over the flow's 280 ps, worst 380.3 ps
(``u_fetch_bus/_1445_/A``, the fetch bus into station 2), so the cell
round ran. With the clock nets' wires kept, the reroute ended its first
pass with 53,781 violations and stopped on a connectivity error at those
clock nets (DRT-0206); the stage went back to rerouting every net and
took a hold margin of 20 ps instead of 8 (commit ``86f3f2a``), and ran
again on the same routed database: 390 slew buffers on 217 nets and 18
resized cells, then 2,506 endpoints under 20 ps, and the hold pass stopped
at its limit of 2% new buffers (658, hold at +10.9 ps) with an error
(RSZ-0060) that ended the stage. The margin became 12 ps, the limit 2.5%,
and a stop at the limit lets the round go on with what it reached.

With 12 ps (commit ``62c75bc``) the round put 390 slew buffers on 217 nets,
resized 18 cells and placed 302 hold buffers (292 endpoints under the
margin); 1,221 nets had new pins, and the wires of all 28,803 routed nets
were destroyed and routed again from the guides: 8,148, 1,240, 991, 151,
53, 42, 34, 34, 3, 1, 1, then 0 violations in 51 min 42 s (8 threads, peak
32.5 GB). The flow's extraction after the round read setup +23.1 ps
(slow) and hold +0.3 ps (fast); the slew stage swapped one driver. The
final stage read fast WNS 256.2 ps and hold 0.3 ps; one flop output,
``u_fetch_bus/station2_q[147]/QN``, stayed at 290.9 ps, over the flow's
280 ps and under sign-off's 320 ps.

Run top-r13
~~~~~~~~~~~

top-r13 is top-r12's flow with two changes, built from the floorplan on by
``make`` (8 threads) against the committed partition views, while the
partition was rebuilt from its grid stage beside it (bank-r9 again after
the wider-strap builds bank-r11 and bank-r12; its views came out byte-equal
to ``handoff/`` and its sign-off ended SIGNOFF PASS):

- Hold repair may use the LVT delay cells HB1xp67 to HB4xp67 (commit
  ``5ad1ab0``), which the cell list barred with every other xp67 cell.
- Each bump feeds its net's three M9 straps under its 16 um pad (commit
  ``c129fcb``), where top-r12 fed the middle strap alone.

The tree stage's hold repair placed 1,060 HB4xp67 (108.2 um2) where
top-r12's placed 2,196 BUFx2 (160.1 um2), at equal slack (slow WNS +25.5
ps, fast hold +2.1 ps). The global-route stage placed 1,833 hold buffers
(top-r12: 3,299) and read slow WNS +15.5 ps and fast hold +8.5 ps; CUGR
left 53 units of overflow. The grid estimate at placement read 4.40 to
4.45% on VDD and 2.04 to 2.32% on VSS (top-r12's grid: 4.61 to 4.66% and
2.35 to 2.57%). Detailed route: 7,685, 1,000, 678, 13, 1, 1, then 0
violations in 42 min 18 s (peak 30.6 GB).

The ECO stage read setup +40.4 ps and hold +1.9 ps before its round and
344 cell pins over the flow's 280 ps. The round put 358 slew buffers on
199 nets, resized 16 cells and placed 236 hold buffers (243 endpoints
under the 12 ps margin); 1,036 nets had new pins, and all 26,278 routed
nets were routed again from the guides: 7,407, 931, 638, 23, 3, 3, then 0
violations in 43 min 33 s. Extracted afterwards it read setup +39.7 ps
but hold -6.3 ps at the fast corner, on two scan shift endpoints:

.. code-block:: text

   u_fetch_bus/station2_q[186]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   34.09  222.44
   wire14260/Y (BUFx2_ASAP7_75t_SL)                               18.24  240.69
   u_ras/stack[474]$_SDFFCE_PN0P_/SI (SDFHx1_ASAP7_75t_L)          3.17  243.85
   data required 250.16 (capture clock 241.02 behind the u_ras gate)   -6.31 slack
   u_ras/stack[121]$_SDFFCE_PN0P_/SI, through wire14226             -1.53 slack

Both buffers were put on the flops' outputs by the round's slew repair.
The round's hold pass ran after it and warned that the new nets had no
parasitics (EST-0027): it timed them with wire-load models and took both
endpoints to its 12 ps margin. Top-r12 met hold (+0.3 ps) with the same
stage, so the flaw was there before and did not bite. A trial on the final
database read what threshold swaps alone reach: both buffers to LVT and the
capture branch's two clock buffers to SLVT leave -0.72 ps on the first
endpoint (the second meets at +0.65 ps), so the fix needs new cells, which
the top can only route by routing every net again.

``make check-cells`` on the final database: 25,651 cells, 3,916.8 um2,
SLVT 11.5%, hold buffers 3,181 (324.7 um2), 8.29% of cell area, which
passes the 10% target (top-r12: 5,862 buffers, 10.62%).

The whole sign-off run (``make top-signoff``, 16 min) ended SIGNOFF OPEN
with 27 groups passing and ``ir`` and ``slack`` open
(``signoff_top_r13.txt``): setup +39.7 ps at SS, hold -6.3 ps at FF and
-2.0 ps at TT on the endpoints above (+6.7 ps at SS), slew 0.310 ns at
worst with no pin over, clock slew 50.1 ps, ``drc`` and ``lvs`` passing.
The IR drop read 4.531% on VDD (31.7 mV at ``u_bank1``, top-r12: 4.779%)
and 2.400% on VSS (16.8 mV at ``u_bank0``, top-r12: 2.683%), so VSS now
meets the top's 2.5%. Flat timing with bank-r9 met setup in both modes and
missed hold at the fast corner on the same two endpoints; the clock report
read insertion 412.0 ps, flat skew 77.8 ps and hold buffers 8.29%
(``flat_top_r13.txt``). Scan shift passed through all 24 chains, and the
four-state run passed.

Run top-r14
~~~~~~~~~~~

Top-r14 is top-r13's routed database with the stages from the ECO stage on
run again (``make top-final``, 8 threads, 2026-12-23) after one change to the
ECO round (commit ``7402f95``). After its slew repair the round now times
every net that the repair made or whose pins it changed on placement
estimates, and every other net on the extraction that the stage read
(``flow/eco_cells.tcl``, the SPEF read again without those nets). In
top-r13 the new nets had no parasitics and a net that lost loads to a new
buffer kept its old, heavier extraction, so the hold pass saw the flop on
``u_fetch_bus/station2_q[186]`` slower than it was.

.. code-block:: text

   ECO: 568 nets changed or made by the slew repair on placement estimates (210 of them were extracted), every other net extracted
   [INFO RSZ-0046] Found 294 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -33.253 | -69.837 | u_ras/stack[474]$_SDFFCE_PN0P_/SI
       final |       0 |      15 |            0 |    +0.1% |  12.011 |   0.000 | u_fetch_bus/station2_q[300]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 15 hold buffers.

.. list-table::
   :header-rows: 1

   * - ECO round
     - top-r13
     - top-r14
   * - slew buffers, resized cells
     - 358, 16
     - 358, 16
   * - hold buffers placed
     - 236
     - 15
   * - reroute (8 threads), violations by pass
     - 43 min 33 s, 7,407 to 0
     - 40 min 17 s, 7,472 to 0 (peak 32.8 GB)
   * - extracted after the round: setup, hold at FF
     - +39.7 ps, -6.3 ps
     - +42.6 ps, +10.1 ps
   * - sign-off hold at FF, TT, SS
     - -6.3, -2.0, +6.7 ps
     - +10.1, +16.8, +25.0 ps
   * - hold buffers, share of cell area
     - 3,181, 8.29%
     - 3,189, 8.31%

The whole sign-off run ended SIGNOFF OPEN with 28 groups passing and
``ir`` alone open (``signoff_top_r14.txt``); its first run on this build
failed only on the pending slack row, which nothing failed under any more,
and the row was removed. Flat timing with bank-r9 met setup and hold in both
modes at both corners (hold +1.4 ps at the fast corner, S2 loop +78.3 ps),
and the clock report met every target (``flat_top_r14.txt``). The IR figures
are top-r13's, since the grid is unchanged.
