Partition back end
==================

These runs took ``bpu_bank`` (``MERGE_ENTRIES`` = 20) from detailed
placement through the clock tree, global and detailed route, fill and GDS,
with 4 threads. Slack is at the slow corner unless stated, and every figure
through an SRAM rests on its typical-only view with the 10% derate, so it
is an estimate.

bank-r1 and bank-r2: the channel mouth
--------------------------------------

A trial global route after the first clock tree overflowed by 583 in five
congestion rounds, nearly all of it vertical at the mouth of the channel
between ``u_way2`` and ``u_way3`` (y from 50 to 54 um). The nets at those
spots were mostly the read data of the two western ways::

    458 net:u_way1.read_data[*]
    450 net:u_way0.read_data[*]
    221 net:u_lookup.chosen[*]
    122 net:u_way3.read_data[*]

The compare logic reads all five SRAMs, and the placer had put much of it
inside that channel, at the centroid of the SRAM row. The read data of
``u_way0`` and ``u_way1`` then climbed into the channel through the same
mouth as the channel's own 420 SRAM pins. Widening the channel from 10.8 to
14.04 um alone made it worse (1,103), because more logic moved in. The next run then
kept the channel free of cells, with a placement blockage and no rows as
over the SRAM halos, and kept the wider channel.

.. list-table::
   :header-rows: 1

   * - Channel
     - Cells in it
     - Overflow, 5 rounds
     - Overflow, 50 rounds
   * - 10.8 um
     - yes
     - 583
     - not converging after 6 extra rounds, stopped
   * - 14.04 um
     - 1,260 (39%)
     - 1,103
     - not run
   * - 14.04 um, kept free
     - none
     - 21
     - 0

bank-r3: clock tree and global route
------------------------------------

The tree builder puts the SRAM clock pins on a macro tree of their own,
ahead of the registers. The flow takes them off before the tree and gives each SRAM
a BUFx16f on the register tree. At leaf depth the SRAMs were clocked about
32 ps after the flops' mean, so the script moves each branch one level up,
which leaves them within 5 ps of it. Hung at leaf depth with a BUFx8 they
had been 45 to 56 ps late, and hold repair into the SRAMs took 1,298
buffers.

The ``lookup_`` address runs from the east pins to SRAMs up to 80 um away,
against 143 ps for the whole path inside the partition. At global route its
wire took 108 ps on M2 and M3::

    4   45.79   19.64   34.92 1244.31 v place926/Y (BUFx24_ASAP7_75t_SL)
                245.19  108.62 1352.92 v u_way0.u_macro/raddr_in[5] (fakeregfile_128x64)

Resistance-aware global routing puts these nets on M4 and M5 (38 ps), and
WNS at global route before repair went from -114 ps to -51 ps. Setup repair
at global route reroutes each move and took over 20 minutes for 406
endpoints without finishing, so only the worst tenth is repaired there.

Two tool faults were met. ``global_route -end_incremental`` crashed with
signal 11 in the detailed router's pin access (``FlexPA::genPatternsGC``)
after ``pin_access`` had been run ahead of global route, so the stage no
longer runs ``pin_access``. Fill needs each flavour's own filler
(DPL-0050, no fillers for SLVTN).

bank-r4: detailed route
-----------------------

Detailed route of bank-r3, with fill and decap placed ahead of it, left
5,515 violations after its first iteration and 1,293 after its second, at
about 10 and 17 minutes each with 4 threads. It had not ended when this
record was written, so the final timing, DRC count, GDS, views and the
sign-off run are not yet recorded. The run was then stopped with the session
that started it, and its inputs had changed meanwhile (below), so it was not
resumed.

bank-p5 and bank-r5: the lookup minimum at the top's figure
-----------------------------------------------------------

Flat timing of the placed top after its tree measured the earliest arrival
at the partitions' ``lookup_`` pins at 108 ps after the partitions' mean
register clock (fast corner), against the 60 ps that the partition's
constraints had assumed. With 60 ps the partition had put hold buffers on
the loop, one of them 51 ps on the worst path into an SRAM address. The
minimum is now 100 ps. The SRAM clock branch nets were also renamed, because
a buffer and its net of the same name kept OpenSTA from annotating the net's
parasitics. Both changes rebuilt the partition from its floorplan.

Placement improved to WNS -7.6 ps (bank-p5) and the clock tree to -14.1 ps.
Global route, though, ended with 23 units of overflow after 50 rounds, all
near the south-east corner of the SRAM row (x 69 to 71 um, y 50.7 to
51.9 um), where gcells with no capacity lie under the SRAM halo::

    violation type: Horizontal congestion
        srcs: net:_11324_ net:u_way1.read_data\[31\] net:u_way1.read_data\[49\] ...
        comment: capacity:0 usage:5 overflow:5
        bbox = (68.9700, 51.3000) - (69.5400, 51.8700) on Layer -

The stage now lets global route end with a small overflow and reports it,
for the detailed router to clear. The detour around that corner cost the
lookup address into ``u_way3`` 233 ps of wire on one buffer::

     2   18.92   42.16  233.42 1481.12 v rebuffer3285/Y (BUFx12f_ASAP7_75t_SL)
                 48.79   16.96 1498.08 v u_way3.u_macro/raddr_in[6] (fakeregfile_128x64)
                               -231.08   slack (VIOLATED)

WNS after global route is -231.1 ps at the slow corner and -152.3 ps at the
fast one, against -43.5 ps in bank-r3. The cause is the corner's missing
capacity, not the lookup minimum: the next step is to keep the logic out of
the halo corner or widen the gap between the SRAM row and the logic below it
at its east end, and to judge that at global route before routing again.

Detailed route of bank-r5 started from that database with 4 threads. Its
first iteration ended with 5,787 violations and its second with 1,203::

    [INFO DRT-0199]   Number of violations = 5787.
    [INFO DRT-0199]   Number of violations = 1203.

It was still running in its third iteration when this record was written,
and it stops with the session that started it, so the final database, DRC
count, GDS, views and the partition's whole sign-off run are still to come.


bank-r6: a routing strip under the SRAM row
-------------------------------------------

The overflow of bank-r5 sat at the foot of each SRAM's pin edge, where the
ways' read data and the lookup address turn east and west just below the
row. M4 is closed by the SRAMs just above, so that traffic has only the
1.08 um halo and the logic rows below it. The floorplan now keeps a strip
of rows free of cells under the whole row (rows cut and a placement
blockage, like the channel). Each variant was run from the floorplan to
global route.

.. list-table::
   :header-rows: 1

   * - Strip under the row
     - Placement WNS (ps)
     - Tree WNS (ps)
     - Overflow
     - WNS after global route (ps)
   * - halo only, 1.08 um (bank-r5)
     - -7.6
     - -14.1
     - 23
     - -231.1
   * - 8 rows, 2.16 um
     - -0.6
     - -9.2
     - 4
     - -132.3
   * - 12 rows, 3.24 um (kept)
     - +8.5
     - -10.9
     - 0
     - -79.0

With 12 rows global route converged without extra rounds, and 12 rows are
kept (BANK_SOUTH_HALO_ROWS in the Makefile).

The worst paths after global route are the lookup address into the four
way SRAMs (45 endpoints), led by ``lookup_pc`` into ``u_way0``, where one
buffer drives all four ways from the east side over 70 um of wire::

     4   42.92   21.39   29.61 1278.02 v place961/Y (BUFx10_ASAP7_75t_SL)
                165.81   73.15 1351.17 v u_way0.u_macro/raddr_in[0] (fakeregfile_128x64)
                               -79.00   slack (VIOLATED)

The stage's figure overstates that miss. The constraints take the port
delays from the register nearest the mean clock arrival, and the stage
picks that register once, from placement parasitics. With global-route
parasitics the chosen register (``u_plru.high[108]``) lies among the
latest. Timed again with the constraints read after the global-route
estimate, the same database gives:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Setup into it (ps)
     - Setup out of it (ps)
     - Hold into it, fast (ps)
   * - u_way0
     - -44.9
     - +28.8
     - +14.2
   * - u_way1
     - -43.7
     - +47.1
     - +12.7
   * - u_way2
     - -20.7
     - +33.9
     - +11.1
   * - u_way3
     - -24.5
     - +41.0
     - +15.5
   * - u_dir
     - +35.9
     - +532
     - +11.3

Two fixes were tried from there:

- A repeater for each pair of ways at the mouth of its channel, below the
  strip (8 nets, 2 buffers each). The wire east of the mouth stayed as long
  and the repeater added its own delay. Placement fell to -9.6 ps, the tree
  to -46.2 ps and global route to -82.3 ps, so it was taken out.
- Useful skew on the way SRAMs (bank-r7, below).

bank-r7: useful skew on the way SRAMs
-------------------------------------

The lookup paths end at the way SRAMs' address pins, and the paths out of
the SRAMs had 29 to 47 ps to spare after global route. The clock tree stage
(``flow/clock_tree.tcl``) now puts a BUFx4f ahead of each way SRAM's clock
branch (``u_way*_skew``), so that the four way SRAMs are clocked about 13 to
19 ps after the flops' mean. The direction table's SRAM (``u_dir``) keeps its
place on the tree. Hold into the SRAMs stays covered by the fast corner's
repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-r6 (strip only)
     - bank-r7 (strip and skew)
   * - setup WNS after placement (ps)
     - +8.5
     - +8.5
   * - setup WNS after the tree, slow (ps)
     - -10.9
     - +2.7
   * - hold WNS after the tree, fast (ps)
     - -
     - +7.0
   * - overflow after global route
     - 0
     - 0
   * - setup WNS after global route, slow (ps), stage figure
     - -79.0
     - -14.9
   * - hold WNS after global route, fast (ps)
     - -
     - +33.7

Timed again with the constraints read after the global-route estimate, as
for bank-r6:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Setup into it, bank-r6 (ps)
     - Setup into it, bank-r7 (ps)
   * - u_way0
     - -44.9
     - -22.6
   * - u_way1
     - -43.7
     - -21.8
   * - u_way2
     - -20.7
     - -5.3
   * - u_way3
     - -24.5
     - -12.9

Setup out of the way SRAMs fell to +0.9 to +13 ps, so about 20 ps of skew is
what the read side allows. The skew is kept. Its detailed route was cut off
by a machine stop, so the partition's first routed figures come from the
next run, bank-r8, which builds the partition from a clean checkout with the
same flow.

bank-r8: the partition from a clean build to GDS
------------------------------------------------

bank-r8 builds the partition from a clean checkout (commits ``a401181`` to
``747874a`` for the stages it ran), with the routing strip and the useful
skew of bank-r6 and bank-r7, 4 threads, and two changes:

- The constraints are read again once the routed estimate or the extracted
  parasitics are in (global route, final, views), so that repair and
  reports take the port delays from the register nearest the mean clock
  arrival on those parasitics.
- An ECO stage between detailed route and final.

Placement and the tree repeat bank-r7 to the tenth of a picosecond
(+8.5 ps and +2.7 ps), which shows the run repeats with the thread count
pinned. Excerpts of the logs are in ``bpu_bank/bank_r8.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - TNS (ps)
     - Hold WNS, fast (ps)
     - Other
   * - global route
     - -21.8
     - -153.9
     - +10.0
     - no overflow
   * - detailed route, extracted
     - -20.8
     - -400.8
     - +3.3
     - 0 violations after 2 h 36 min (5,054 after the first pass)
   * - ECO (22 threshold swaps) and final, extracted
     - -10.5
     - -50.5
     - +3.3
     - 53% utilization, 3,678 um2 of cells

Detailed route did not give back the 20 to 45 ps that other blocks gained
over global route: the worst path is the same wire in both.

The ECO first tried a round with new cells, moved cells and only the
touched nets rerouted. On this database the detailed router assigned
tracks to every net again and reached 426,368 violations at 70% of its
first pass, so the round was stopped and the ECO now swaps threshold
voltage only (LVT to SLVT twins of the same outline), which needs no new
routing and is applied to a fresh copy of the routed database. The repair
also asked for two changes of size, which were undone.

The misses left are 19 endpoints, all the lookup address into ``u_way0``
and ``u_way1``::

    lookup_pc[11] (in)                 886 ps after the reference register
    input1832/Y (BUFx6f)
    _18452_/Y, _18471_/Y (NOR2)
    place964/Y (BUFx10), 42.7 fF       four way SRAMs' raddr, 61 ps of wire
    u_way0.u_macro/raddr_in[3]         -10.5 ps

The way SRAMs are clocked close to the flops' mean in spite of their skew
buffers, and the paths out of them have only a few picoseconds left, so
more skew has no room. Three attempts on this path are on record: the
routing strip (bank-r6), the useful skew (bank-r7) and the ECO (bank-r8).
What is left is the split of the S2 loop's budget: the plan gives the
partition 150 ps from its pin to the SRAM address with setup, and the path
takes 142 ps of logic and wire and 55 ps of derated setup. The loop's own
margin (171 ps in the plan) is measured by flat timing; moving part of it
into the partition's input budget is a change of the plan's budget table,
not made in this run.

The published insertion delay of the routed partition (views, clock pin
without its driving cell) is 217.6 ps at the flops and 228.6 ps at the
SRAMs at the slow corner, 15.4 and 20.5 ps earlier than the clock-tree
views that the top was built against (233.0 and 249.1 ps).

The whole sign-off run of bank-r8 (``bpu_bank/signoff_bank_r8.txt``) ends
SIGNOFF OPEN. It passed 25 groups, among them equivalence, LVS, DRC, routing, the grid, IR drop,
crossings, gate-level simulation, bench and mutants. Setup at SS in the
functional mode is -9.8 ps on the path above (12 endpoints), within 1 ps of
the final stage's own -10.5 ps. Slew at FF fails on 15 scan-enable pins in
``u_merge`` (0.331 ns against 0.32): one BUFx10 drives 65 pins, and its
SLVT twin, swapped in by the ECO, gained only 2.5 ps.

Two earlier whole runs on the same database showed hold misses in shift
mode only, from ports whose shift budget gave no minimum delay: the lookup
inputs into the SRAMs (227 endpoints, -50 ps) and then the update and scan
inputs into their first registers (121 endpoints, -33 ps). In shift the
same top registers drive these inputs through the same logic as in the
functional mode, so the shift budgets now keep the functional minimums
(100 ps on the lookup inputs, 60 ps on the rest); flat timing checks the
real delays in shift. With that, hold passes in both modes at every corner
(+3.3 ps).

bank-r9: scan enable groups and the loop's budget split
-------------------------------------------------------

The partition was built again from its floorplan with 6 threads (flow of
commit ``29df24d``, RTL unchanged). Three changes came from bank-r8's
misses:

- The scan stage takes the enable's 2,394 pins off the tree that
  placement's repair had built and gives each group of at most 24
  neighbouring pins a buffer of its own (159 buffers), so that no enable net
  carries 65 loads again. The flow SDC repairs slew to 280 ps, under the
  library's 320 ps, outside the sign-off modes.
- A driver for each pair of way SRAMs at its pin column was tried once more
  on the read address. Placement came out at -3.5 ps against +8.5 ps
  without it, as in the earlier trial of bank-r6, so it was taken out
  before the tree.
- The S2 loop's split moved 20 ps from the top to the partition: the
  lookup inputs' port delay is 866 ps (was 886), and the plan's budget
  tables and the sign-off port budget agree. Flat timing of top-r6 had the
  whole loop at +62.9 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - placement
     - -3.5
     -
     - ideal clocks
   * - clock tree
     - +8.7
     - +8.0
     -
   * - global route
     - -4.5
     - +7.4
     - no overflow
   * - detailed route, extracted
     - -14.1
     - +1.2
     - 0 violations after 1 h 23 min (5,022, 951, 672, 13, 4, 2, 2, 0)
   * - ECO (18 threshold swaps, 3 slew drivers to SLVT) and final, extracted
     - +3.7
     - +1.2
     - 53% utilization, 3,719 um2 of cells

The published insertion (views, clock pin without its driving cell) is
210.2 ps at the flops and 226.9 ps at the SRAMs at the slow corner, 7.4 and
1.7 ps earlier than bank-r8's, which the top of run top-r7 was balanced
against. The SRAMs' clock arrivals spread over 35.6 ps (43 ps in bank-r8).
The final stage's slew report still lists the SRAMs' write-mask pins on the
design's single tie cell (about 1 ns), because the flow's 280 ps target
reaches every pin; a tie net does not switch, and sign-off holds only the
library's limits, which these pins do not carry.

bank-r22 to bank-r24: the way-select logic in the u_way0/u_way1 channel
------------------------------------------------------------------------

The partition update path now keeps one merge-buffer entry per branch
(commit ``a5099c1``), and synthesis gives 13,386 standard cells and five
SRAMs where it gave 13,238. These runs used 8 threads throughout.

With that netlist and the old floorplan (bank-r22), global placement packed
the way-select logic into the 10.8 um pin channel between ``u_way0`` and
``u_way1``, which had no keep-out: 640 cells, whose inputs are the read data
of all four ways (``runs/bpu_bank/bank_r22_placement.png``; earlier runs had
flops there). Their results go to the result registers at the east edge, so
they ran over the SRAM row and through the 1.2 um strip north of it. The
stage's global route did not converge: after each set of 50 rounds it took
the non-default rule off one more clock net (GRT-0273) and began again, 13
times in 35 minutes, and the run was stopped. A separate route of the same
database, with every non-default rule taken off and 30 rounds, ended with
76 units of overflow, at the strip north of ``u_dir`` and at the foot of
its pin edge::

    M2              155588         73963           47.54%             1 /  0 / 39
    M3              206228        100638           48.80%             0 /  2 / 20
    M4              157849         52069           32.99%             1 /  0 /  4
    M5              144443         29099           20.15%             0 /  3 / 13
    Total           664108        255769           38.51%             2 /  5 / 76

Closing the channel as the ``u_way2``/``u_way3`` channel is closed (rows
cut, bank-r23) moved the logic south of the row, but hold repair after the
tree then reached its cap of 10% of the instances (1,520 buffers, the
worst endpoint the write data of ``u_way0``, -60.0 ps before repair) and
stopped the stage: the hold buffers of the two SRAMs' inputs had sat in the
channel beside their pins. Bank-r24 gives the channel a soft blockage and
keeps its rows. Global placement leaves it empty, and the legalizer puts
hold buffers there.

.. list-table::
   :header-rows: 1

   * - Stage of bank-r24
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - placement
     - +5.1
     -
     - ideal clocks
   * - clock tree
     - +11.6
     - +6.8
     - 1,340 hold buffers
   * - global route
     - +0.8
     - +10.0
     - no overflow after 5 extra rounds, 161,364 um of wire, 115 more hold buffers
   * - detailed route
     -
     -
     - 0 violations after 31 min (5,225, 824, 686, 36, 2, 0); the marker repair found none
   * - ECO (1 slew driver to SLVT) and final, extracted
     - +8.7
     - +6.7
     - 53% utilization

The published insertion at the slow corner is 207.9 ps at the flops and
227.0 ps at the SRAMs (216.0 and 222.4 ps in bank-r21), so the SRAMs are
clocked 19 ps after the flops' mean where bank-r21 had 6 ps.

Loop skew at the SRAM branches (bank-r25, bank-r26)
---------------------------------------------------

Every BTB write now waits for a probe (commit ``fe77dc0``), and synthesis
gives 13,339 cells. Flat timing of top-r20 with bank-r24 had missed the
plan's loop skew budget, and the partition's share of it was read from that
build with the top's netlist and parasitics held (slow corner, ps after the
partition's result registers' mean):

.. list-table::
   :header-rows: 1

   * - SRAM
     - bank-r24
     - bank-r25
     - bank-r27
     - bank-r27, fast
   * - ``u_dir`` (offset 0)
     - +3.5
     - +5.8
     - -0.6
     - +8.4
   * - ``u_way0`` (offset 17)
     - +33.6
     - +22.1
     - +10.0
     - +18.4
   * - ``u_way1``
     - +33.4
     - +29.2
     - +10.6
     - +18.9
   * - ``u_way2``
     - +42.5
     - +40.1
     - -6.2
     - +4.3
   * - ``u_way3``
     - +35.5
     - +31.6
     - +0.7
     - +7.4

The result registers sit behind their clock gate, about 20 ps ahead of the
other flops' mean, while the tree stage had tuned the SRAM branches against
that mean. Bank-r25's tree stage feeds each SRAM's branch from the level of
the tree, and through the skew buffer, that brings its read clock nearest to
the result registers' mean plus its offset at the worse corner, and makes
the choices again with the others in place until none changes (three
passes). After the tree it read the ways 14.6 to 19.1 ps (slow) and 15.4 to
18.4 ps (fast) after the result registers and ``u_dir`` at -0.2 and +6.4 ps.
Routed and extracted, the ways came 22.1 to 40.1 ps after them (slow) and
26.7 to 44.3 ps (fast):

* ``u_way2`` and ``u_way3`` have their clock pins in the channel whose rows
  are cut, and legalization, after the search, had put their branch buffers
  19 and 20 um from the pins. ``u_way2``'s rclk read 72 ps of slew and 25.5
  ps of wire delay, against 4.9 ps at ``u_way0``.
* The three branches that stood by their pins came 6 to 10 ps (slow) and
  10 to 12 ps (fast) later than the search had read.

Bank-r25 was stopped after its views. Bank-r26 legalized the buffers before
the search and after each pass, and aimed 8 ps early. With the branches
where legalization puts them, even the root net without a skew buffer left
the ways 12 to 21 ps late, and the next level up was about 50 ps earlier:
``u_way2`` took it with a BUFx2, and read -18.3 ps against the result
registers at the slow corner and -0.1 ps at the fast one, while ``u_way3``
read +21.4 and +29.7 ps. It was stopped after the tree. Bank-r27 adds the
LVT delay cells and a BUFx12 to the skew buffer's choices, and stops
climbing at the first level that is early without a cell.

Bank-r27 ran the search as committed in ``e800b0e`` with the 8 ps aim of ``ade2d36`` (that commit sets the aim to 0 for the next run). It took three passes and fed ``u_dir``, ``u_way0`` and ``u_way1``
from the root net without a skew buffer, and ``u_way2`` and ``u_way3`` from
the net above it through an HB1xp67 and an HB2xp67. Routed and extracted
(last two columns of the table, read with top-r20's netlist), its read
clocks came 2 to 10 ps earlier than the search had read, where bank-r25's
had come later, so the 8 ps aim is wrong by about its own size: the ways lie
6 to 23 ps short of their 17 ps offset at the slow corner, and from 2 ps
over to 13 ps short at the fast one. Held
against top-r20's pins this leaves -24.4 ps at the slow corner before the
top's east-west difference is added (``u_way2`` against the latest result
register), inside the 30 ps budget only if the top's partition pairs agree
within 5.6 ps. There was no time for a further partition run; the next one
should drop the aim (``routing_allowance`` in ``flow/clock_tree.tcl``) or
take the measure after global route. Bank-r27 went on to views, hand-off
and sign-off.


Bank-r28 was built beside the top's run, in a clone at ``e800b0e``: the
search aiming at the offset itself, and the floorplan holding the die
within the goal (core 84.02 x 84.24 um, die 86.18 x 86.40 um, 7,445.9
um2). Its search settled on ``u_dir`` at +24.1 ps after the tree, since
later passes try only the level that the first chose. Routed and extracted
(read with top-r20's netlist, ps after the result registers' mean):

.. list-table::
   :header-rows: 1

   * - SRAM
     - slow
     - fast
   * - ``u_dir`` (offset 0)
     - +15.5
     - +13.4
   * - ``u_way0`` (offset 17)
     - +21.0
     - +18.5
   * - ``u_way1``
     - +21.7
     - +24.6
   * - ``u_way2``
     - +16.9
     - +29.0
   * - ``u_way3``
     - +16.2
     - +24.2

That leaves about 20 ps of the 30 ps budget to the partition's own spread
at the slow corner (``u_dir`` against the earliest result register), so
the top's pairs must agree within about 10 ps. The flow read setup +7.0
ps at the slow corner after the ECO. Bank-r28 is not in the top's run,
which had started on bank-r27's views.

Bank-r29 is bank-r28's flow built again in the main checkout's build
folder, at ``9a5aad3``, where synthesis reads the RTL by a path relative to
the checkout. A copy of bank-r28's databases could not serve there: its
netlist carried the clone's folder in its source attributes and in some
generated net names, so the synthesis stamp differed. Bank-r29's netlist
equals bank-r28's apart from those paths, every stage log equals bank-r28's
line for line apart from paths and run times, and its LEF, Liberty views and
published latency equal bank-r28's byte for byte. Its hand-off views are
committed (``32f8faf``) and its whole sign-off run ends SIGNOFF PASS with 29
groups: setup +7.0 ps at SS, hold +6.6 ps at FF, die 7,446.3 um2, IR drop
0.472% on VDD and 0.359% on VSS, 40.2 mW
(``runs/bpu_bank/signoff_bank_r29.txt``).

Layout rules and the read address (bank-r30 to bank-r32)
--------------------------------------------------------

The partition broke two of the kit's rules that sign-off's sampled drc
windows had not shown. Every VDD strap that crossed the SRAM row stepped
from 0.408 to 0.12 um at the SRAM halo, a concave M5 corner on 13 straps
(M5.AUX.3, read from the grid stage's database), and in bank-r30, measured
over the whole GDS (``make check-layout-rules``), 603 signal wires ran 21
nm from the 34 nm side of a rail stack's M3 pad, where the kit asks 25 nm
of a short edge. The grid stage now draws each such
strap as two rectangles, the wide one ending 48 nm below the narrow one at
the VSS rail between its second and third highest rail stacks, and grows
every rail stack pad to 38 nm, so that its sides are long edges. Records
and figures are in ``runs/bpu_bank/layout_rules_bank.txt``.

Bank-r30 grew the pads on the routed database. The measured rules then
passed, but the router's end-of-line keep-out on M3 broke in 46 places,
since the router had spaced its wires from the smaller pads, and with the
new grid the lookup address came 6.4 ps short of the way SRAMs at SS
(bank-r29's stage logs were not on this machine to show where the two
builds part). Bank-r31
grew the pads in the grid stage; its placement, tree and global route
equalled bank-r30's, so it was stopped in detailed route.

The missing path was ``lookup_pc[9]`` into ``u_way1``'s read address. Its
last net runs 131 um (65 um on M4 along the routing strip, 64 um on M5 down
from the driver and up both channels) and took 64 ps of wire to the far
way, with 77% of its 23.9 fF of wire capacitance coupled to neighbours. A
larger driver gained at most 3.7 ps on that route (BUFx12f). Bank-r32 routes
the 14 nets into the SRAMs' read address pins at twice the spacing on M4
and M5, from global route on bank-r31's tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-r29
     - bank-r30
     - bank-r32
   * - setup WNS after global route, slow (ps), stage figure
     - -
     - -1.8
     - -7.6
   * - setup WNS before the ECO swaps, slow (ps)
     - -
     - -6.4
     - -9.6
   * - setup WNS at sign-off, SS (ps)
     - +7.0
     - -6.4
     - +4.3
   * - hold WNS at sign-off, FF (ps)
     - +6.6
     - +4.0
     - +4.1
   * - M3 end-of-line keep-out faults (sign-off routing)
     - 0
     - 46
     - 0

The global route estimate does not see the wider spacing and reads the
address worse. Extracted, the ECO's threshold swaps met setup with 3.9 ps
left on the flow's report and 4.3 ps at sign-off, so the partition keeps
less setup margin than bank-r29 did. Its hold at FF (+4.1 ps) is 2.5 ps
below bank-r29's.
