Muskingum-BPU plan
==================

Muskingum-BPU is the two-taken branch predictor of one server core, built in
ASAP7 for a 900 MHz clock (period 1,111 ps). Every other cycle it looks up one
BTB entry that describes two taken branches. One lookup therefore yields two
fetch blocks, and the predictor keeps pace with a fetch unit that consumes
one block per cycle.

The design has two levels. The top, ``bpu_top``, holds the path history, the
base and indirect tables, the return stack and the retire queue. It
instantiates the hardened partition ``bpu_bank`` four times (``u_bank0`` to
``u_bank3``), and bank N serves the fetch blocks whose address bits [7:6]
equal N. All memories in the design are the kit's 1R1W ``fakeregfile_128x64``
(128 rows of 64 bits), five per partition and four in the top, 24 in all.
The cycle-level behaviour at the ports and registers is specified in
"Muskingum-BPU interface and behaviour".

Function
--------

A fetch block lies within one 64-byte line and ends at its taken branch. We
name a branch by the address of its last byte, and its offset is bits [5:0]
of that address. A BTB entry is 64 bits. It holds a 10-bit tag and, for each of
two branches, a 6-bit offset, a 3-bit type and an 18-bit target relative to
the branch's 256 KiB region. Branch 2 is the next taken branch in the
line that branch 1 jumps to, and one hit gives both blocks.

A lookup reads one bank. The bank reads the set at PC[14:8] from its four
ways, compares the tags against PC[24:15], and selects the hit with the
lowest offset at or above the start offset ("Microbenchmarks and Mechanisms
for Reverse Engineering of Branch Predictor Structures", section "BTB
Findings"). The same partition reads its direction table, a tagged table of
two 2-bit counters per BTB way, indexed and tagged by path history XOR block
address. The top holds an untagged base table of 8,192 counters under the
tagged one, in the cascade that the same reference describes in "Global and
Bimodal Predictor".

The path history is 32 bits. Each taken branch shifts it left by two and
XORs in 16 bits formed from the branch address and its target (reference,
"Path Information Register"), and the top applies both branches of a
prediction in one cycle. Replacement in each set is a tree pseudo-LRU
(reference, "BTB Findings").

A conditional branch is decided by its tagged counter when the direction
table hits. On a miss it is taken as taken in S2 and checked one cycle later
against its base counter, which may trim the prediction. Returns take their
target from the 16-entry return stack, and indirect branches from the
256-entry indirect table, which is tagged and indexed by path history XOR
block address.

Units
-----

The partition contains the BTB ways and everything that reads or writes them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Holds or does
   * - ``u_way0`` to ``u_way3``
     - BTB ways, 128 sets each, 512 entries per bank and 2,048 in the design
   * - ``u_dir``
     - direction table, 128 rows of four 16-bit ways (two counters, 11-bit
       tag, valid)
   * - ``bank_lookup``
     - tag compare, lowest-offset select, direction compare, full targets,
       fall-through addresses and history terms, result register
   * - ``bank_plru``
     - tree pseudo-LRU, 3 bits for each of 128 sets, in flops
   * - ``bank_merge``
     - write-merge buffer of ``MERGE_ENTRIES`` row writes (valid, pending,
       macro, row, and a 64-bit BTB entry or a direction way's 16 data bits,
       16 mask bits and way), in flops
   * - ``bank_update``
     - update input register, tag probe of the set, victim choice
   * - ``bank_init``
     - clear of all five SRAMs after reset, one row per cycle

``MERGE_ENTRIES`` may be set from 8 to 20, and it moves the partition size
more than any other choice. The plan began with 16 entries of about 140 flops,
each holding a 64-bit mask beside its data. A BTB write is always a whole
entry, though, so only direction writes need a mask, and they need only 16
bits of it. Every macro also drains one settled entry per cycle and gains at
most one, so a settled entry always drains in the cycle after it settles and
no later write can merge into it. A later write of a branch whose entry still
waits for its probe replaces that entry's data.
An entry is therefore 77 flops. With the parameter at its top value of 20 the
partition synthesizes to 13,334 standard cells and five SRAMs (2,346 flops),
still below the planned 19,000 cells; we set it to 20 and report the real
count rather than pad the design.

The top contains the loop control and all state that is shared between
banks.

.. list-table::
   :header-rows: 1

   * - Unit
     - Holds or does
   * - ``bpu_next``
     - S0 source select, S2 next-address select, loop control, probe slot
       signals to the partitions
   * - ``bpu_history``
     - path history of the lookups, both branches in one cycle, and the
       direction and indirect hashes of S0
   * - ``bpu_base``
     - base table in ``u_base0`` and ``u_base1`` (bank PC[6], row PC[13:7],
       counter PC[5:1])
   * - ``bpu_indirect``
     - indirect table in ``u_ind0`` and ``u_ind1``, 256 entries with a 15-bit
       tag and a full 48-bit target
   * - ``bpu_ras``
     - return stack, 16 entries of 48 bits, pointer wraps on overflow
   * - ``bpu_retire``
     - queue of four retire record pairs, the register for the taken branch
       that waits for its successor, retire-side history, routing of updates
       to the banks
   * - ``bpu_output``
     - S3, the trim, the output register and the ``pred_`` handshake
   * - ``bpu_fetch_bus``
     - two 528-bit flop stations of the fetch data bus
   * - ``bpu_apb``
     - registers, event counters, crossing between ``pclk`` and ``clk``
   * - ``bpu_clear``
     - core reset register and the row counter of the table clear
   * - ``bpu_sram_128x64``, ``bpu_sync``
     - SRAM wrapper and two-flop synchronizer

Pipeline
--------

A lookup passes four stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Work
   * - S0
     - top
     - lookup address, direction index and tag to all four partitions, bank
       enable to one, indirect table read
   * - S1
     - partition
     - five SRAMs read, tag and offset select, direction compare, targets and
       history terms formed, result registered at the partition edge
   * - S2
     - top
     - bank select, branch decisions, next address, history and return-stack
       update, base-table read of both branches
   * - S3
     - top
     - base counters checked, possible trim, prediction registered to the
       output

S2 of one lookup and S0 of the next share a cycle. The loop from the result
register through the top and back to the SRAM address pins is two cycles
long and crosses the partition edge twice, and one lookup starts every other
cycle. The lookup address goes unregistered from the top into the SRAM read
ports, and the result is registered at the partition edge. The whole of the
top's work in S2 therefore lies in one cycle between two partition pins.

S1 is a full cycle inside the partition. The SRAM gives its data 218 ps after
the clock in its only, typical, view, or 240 ps with the 10% derate we apply
to it. The compare, select and adders then have about 800 ps (estimate).
That path never leaves the partition and needs no budget.

Throughput
~~~~~~~~~~

A lookup gives two blocks when branch 1 is direct and predicted taken and
branch 2 is valid and direct. It gives one block in these cases:

* a BTB miss (the block runs to the 64-byte boundary) or branch 1 predicted
  not taken,
* branch 1 a return or an indirect branch, branch 2 indirect, or no usable
  branch 2,
* both branches conditional with their base counters in the same base-table
  bank (the next lookup then starts at target 1),
* the single-block control bit set.

The best case is therefore two blocks every two cycles, one block per cycle.
The sustained workload run measures blocks per cycle against the
specification's goal of at least 1.0, which its steady state reaches only if
every lookup gives two blocks and ``pred_ready`` stays high.

Redirect latency
~~~~~~~~~~~~~~~~

A registered redirect starts S0 in the next cycle in either phase of the
loop. It kills the lookup in S1, the S2 that it replaces, S3 and a prediction
held at the output. With the redirect at the pin in cycle c-1 we count five
clock edges to the first new prediction.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Edge at its end
   * - c-1
     - ``redirect_valid`` at the pin
     - redirect register
   * - c
     - S0, address to the SRAM read ports
     - SRAM read
   * - c+1
     - S1
     - result register
   * - c+2
     - S2
     - S3 register
   * - c+3
     - S3
     - output register
   * - c+4
     - ``pred_valid`` high
     -

Five cycles is the limit. No stage may be added anywhere on this path.

Training
--------

The core returns two retired branch records per transfer. Each record carries
the prediction-time slot, BTB hit, way and counters that the prediction gave
it. The top queues four record pairs and processes one record per cycle. The taken branch
that waits for the next taken branch (to fill in its branch 2) is held in a
register outside the queue, and the queue keeps draining through long runs of
not-taken branches.

Every retired taken branch trains its own entry as branch 1, whether or not
it was predicted as branch 2 of another entry. Every BTB write is placed by a
tag probe, even when its record gives the way that hit, because the branch
can have left that way since the prediction while an earlier write placed it
in another. The partition reads the set through the way SRAMs' read port in a
cycle that the top marks free one cycle ahead (``lookup_free``, registered in
the top). A later write of the same branch takes over the waiting entry, and
one that arrives as the branch's entry drains takes that entry's way. The
buffer so holds one entry of a branch, the probe compares only the set as
read, and a branch is held in one way. When nothing matches, the pseudo-LRU
gives the victim. The probes cost training rate, which is no requirement
(see "Muskingum-BPU interface and behaviour", section "Retire queue").

All writes pass through the merge buffer. Two writes to one row merge in
arrival order and the later one wins on common bits. The buffer drains one
write per macro per cycle, and ``update_ready`` falls when it is full. A BTB
write is always a whole entry, and a direction write carries its tag. Lookups
do not search the buffer, and a write becomes visible to the first lookup
whose SRAM read follows it. A read and a write of the same row in one cycle
are allowed, and the read returns the old row. The direction, base and
indirect updates and the exact merge and probe rules are given in
"Muskingum-BPU interface and behaviour", section "Training".

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Entry
     - Serves
   * - ``clk``
     - 900 MHz (1,111 ps)
     - north edge, midpoint
     - all core logic and the SRAMs
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - north edge
     - APB registers

The design has two modes. In ``func`` both clocks run at speed and
``scan_en`` is held low. In ``shift`` both clocks run at 100 MHz and
``scan_en`` is held high by case analysis. The constraints used during the
flow leave ``scan_en`` free, so that shift paths also get hold repair, and
only the sign-off modes fix it.

Each domain has an active-low synchronous reset (``rst_n`` for ``clk``,
``presetn`` for ``pclk``). Every flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset. Each reset input is
registered at the pin, and the domain is in reset while that register is low.
The registered core reset also drives the partitions' ``rst_n``. No port
accepts a transfer while the logic behind it is in reset, because each ready
of a domain is forced low by its reset register in the same cycle.

After the core reset ends, the SRAMs of both levels are cleared in 128 cycles,
one row per cycle, while lookups already run. A row that is not yet
cleared reads as a miss, or as a weakly taken counter in the base table. This
keeps the redirect latency from the first cycle after reset.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan is full. Our scan script swaps the flops for scan flops after the
floorplan and stitches the chains by location after global placement. Each
partition has four chains, and the top has four for its own logic. Each
chain holds flops of one clock only, and the APB domain's flops take one of
the top's chains.
The top's scan ports are ``scan_in[19:0]`` and ``scan_out[19:0]``.

.. list-table::
   :header-rows: 1

   * - Top chains
     - Owner
   * - 0 to 3
     - ``bpu_top`` logic
   * - 4 + 4k to 7 + 4k
     - ``u_bank<k>`` chains 0 to 3 (k = 0 to 3)

Clock gates are ICG cells inferred at synthesis, one per enable group. Their
test enable is tied low at synthesis and moved to ``scan_en`` by the scan
swap. A gated register group with a synchronous reset writes its enable as
the enable OR the reset, so that synthesis still infers the gate and the
reset still acts while the enable is low.

Cells
~~~~~

LVT is the main flavour and gives the flops and the clock tree. SLVT is
allowed on critical paths up to 32% of the cells. Hold buffers must stay
under 10% of the standard-cell area.

Floorplan
---------

Partition
~~~~~~~~~

The partition is about 88 um square at 52% utilization, counting standard
cells and macros over the core area. Each SRAM is 8.36 x 33.6 um, a footprint
of 281 um2 (the Liberty view states 275 um2, and we size with the footprint
that the placer sees). For the scan-swapped netlist we estimate about 3,000
flops as ``SDFHx1`` scan flops of 0.365 um2, and 16,000 other cells at about
0.095 um2 on average, a mix of x1 gates (0.087 to 0.146 um2) and buffers.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Basis
   * - five SRAMs, 5 x 281
     - 1,404
     - LEF footprint
   * - scan flops, 3,000 x 0.365
     - 1,094
     - estimate
   * - other cells, 16,000 x 0.095
     - 1,520
     - estimate
   * - total
     - 4,018
     - estimate
   * - core at 52%, 4,018 / 0.52
     - 7,727
     - estimate
   * - side of a square core
     - 87.9 um
     - estimate

The scan swap alone adds 0.073 um2 per flop, about 220 um2 or three points of
utilization, which is why we size after it. Each merge-buffer entry adds about
51 um2 of scan flops before its logic. With ``MERGE_ENTRIES`` at 8 or 20 the
flops alone move the side to about 83 or 90 um (estimate). The floorplan script re-derives the
side from the scan-swapped netlist at the chosen ``MERGE_ENTRIES`` once
synthesis gives it, and keeps the aspect ratio between 1.0 and 1.2.

As built at ``MERGE_ENTRIES`` = 20, the scan-swapped netlist has 2,018 um2
of standard cells. Adding 12% for the clock tree and repair, the five SRAMs
and 52% utilization gives a core of about 84 x 84 um, and we keep the
83.6 x 83.7 um core, inside a die of about 86 x 86 um, on which the
partition was first laid out. It is smaller than the estimate above because
the partition synthesizes to fewer cells than the 19,000 planned. The placer packs the compare logic into
an open pin channel, and global routing then overflowed at its mouth or
north of the SRAM row (run record "Partition back end"). The 14 um channel
between ``u_way2`` and ``u_way3`` is therefore kept free of cells, and the
10.8 um channel between ``u_way0`` and ``u_way1`` has a soft blockage, so
that only the hold buffers of its SRAMs' inputs are placed in it.

The five SRAMs form a row along the north edge near the east side. They stand
in mirrored pairs so that their pins (west edge, M4) face shared channels.
The compare and result logic sits between the SRAMs and the east edge, and
the merge buffer and pseudo-LRU fill the west half. All signal pins are on the
east edge on M4. The partition has 450 port bits, and the east edge offers
1,833 M4 tracks at the 48 nm pitch. One pin on each fourth track fits with
room to spare. The clock pin is at the south end of the east edge, which
is the corner nearest the die center in all four orientations that the top
uses.
Signals route on M1 to M5, and the power pins are M5 straps across the block.

Top
~~~

The top is a 2:1 rectangle, long east-west. Two partition heights and one
channel of at most 12 um give 88 + 12 + 88 = 188 um, and we set the top at
about 190 um high and 380 um wide (0.072 mm2). With the partitions as built
(86.1 x 86.4 um) and a 10.8 um channel, the die is 367.2 x 183.6 um. The partitions sit in the four
corners with their pin edges toward a center column that holds the top logic,
its four SRAMs and the two fetch-bus stations.

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner
     - Orientation
   * - ``u_bank0``
     - north-west
     - R0
   * - ``u_bank1``
     - south-west
     - MX
   * - ``u_bank2``
     - north-east
     - MY
   * - ``u_bank3``
     - south-east
     - R180

The center column is about 380 - 2 x 88 = 204 um wide (195 um as built)
and about 38,800 um2. The
top's content is far smaller. The outline is set by the partitions, and
the spare area takes decap.

.. list-table::
   :header-rows: 1

   * - Top content
     - Area (um2)
     - Basis
   * - four SRAMs, 4 x 281
     - 1,124
     - LEF footprint
   * - about 4,000 scan flops
     - 1,460
     - estimate
   * - about 11,000 other cells
     - 1,045
     - estimate
   * - total, about 9% of the column
     - 3,629
     - estimate

The channels between the north and south partitions are straight, at most
12 um wide, and hold only buffers.

The fetch bus enters on the west edge and leaves on the east edge. Station 1
sits at the west side of the center column and station 2 at its east side.
Between a pin and its station the bus crosses a partition on M6, and the 528
bits take a band of 34 um at the 64 nm M6 pitch, well within the 88 um of a
partition. With the kit's M6 figures (11.9 ohm and 0.176 fF per um), 100 um of
wire has an Elmore delay of about 10 ps (estimate) against the 640 ps left by
the 444 ps port budget and the setup uncertainty. The crossing needs no
repeater.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1 to M5
     - partition signals, top signals in the center column and channels
   * - M5
     - partition power straps
   * - M6, M7
     - top signals over the partitions (fetch bus on M6) and, since top-r6,
       over the center column too: with the column's logic on M2 to M5
       alone, the top's detailed route stalled at about 3,100 violations
       (top-r5, see ``runs/bpu_top/top_back_end.rst``)
   * - M8, M9
     - power mesh, fed at bumps 50 um apart on each rail

Clock tree
----------

Each partition publishes its insertion delay from its ``clk`` pin to its
flops and to its SRAM clock pins, in its Liberty view. The top builds one tree
from the ``clk`` pin at the middle of the north edge down the center column.
It forks near the die center to the four partition clock pins and to the top's
sinks (flops, its four SRAMs and the two bus stations). The top takes each
partition clock pin as a sink with the published figure as its latency, so
that the partition flops and SRAM pins line up with the top's sinks.

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Limit
   * - insertion from the ``clk`` pin to any flop
     - 595 ps
   * - flat skew across both levels
     - 100 ps
   * - each instance's insertion against its published figure
     - within 20 ps
   * - loop skew, result flops of any partition to SRAM clock pins of any
       partition
     - 30 ps

The loop skew budget is set by us and is tighter than the flat skew. Our flat
timing script measures it, because it eats directly into the S2 loop. Below
the fork each side of the loop carries about 330 ps of clock path
(estimate), which sets the clock OCV term of the loop budget.

The budget counts from each SRAM's intended offset: the way SRAMs are
clocked 17 ps after the result registers on purpose, which serves the
lookup address from the partition's pins, and ``u_dir`` with them. Both
levels hold it:

* In the partition, the result registers sit behind their clock gate,
  about 20 ps ahead of the other flops. The tree stage feeds each SRAM's
  branch from the level of the tree, and through the skew buffer, that
  brings its read clock nearest to the result registers' mean plus its
  offset at the worse corner.
* At the top, the two partition pairs hang on two long trunks from one
  centre buffer. The global-route stage puts delay cells after the earlier
  pair's branch buffer until the pairs agree at the worse corner, since a
  detour of one trunk does not show in the tree stage's placement
  estimates. The ECO swaps the later pair's clock buffers to SLVT where
  the routed pairs still differ by more than 5 ps at the slow corner.

The partitions' insertion differs from the internal clock latency of the
top's SRAMs. Short paths into the top's macros and out of the bus stations
are therefore hold-critical at the fast corner, and they are repaired in the
top.

Power
-----

The static IR limit is 3% of the supply on each rail, and the drops of the two
levels add. At the slow corner (0.63 V) that is 18.9 mV, shared as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop
   * - partition, from its M5 straps
     - 0.5%
     - 3.2 mV
   * - top, from the bumps to the partition power pins
     - 2.5%
     - 15.8 mV

We take 2.5 mW per SRAM. A partition then draws 12.5 mW, or 20 mA, from its
SRAMs, and the top carries 60 mW (95 mA) for all 24 SRAMs before any logic.
Over 0.072 mm2 that is 0.83 W/mm2 from the SRAMs alone. The drop is dominated
by the mesh and bumps, and the top gets the larger share. A 50 um
bump grid gives about 7 x 4 sites per rail (estimate), or about 3.4 mA per
bump from the SRAMs. Any 88 um span holds at least one grid line in each
direction. Every partition therefore sits under at least one bump per rail,
which keeps the partition's drop small. The IR analysis models each bump as points across
its pad. The logic's share of the current comes from the activity of the
sustained workload run.

Timing budgets
--------------

The S2 loop runs from a result flop in one partition through the top's bank
and next-address select into the SRAM address pins of all four partitions,
in one cycle of 1,111 ps at the slow corner. The path figures are estimates
until the flat run after clock tree synthesis, and the SRAM setup rests on
the typical-only view with a 10% derate.

.. list-table::
   :header-rows: 1

   * - S2 loop share
     - ps
   * - result flop clock to Q and wire to its pin
     - 100
   * - top, partition pin to partition pin (wire in, bank select,
       next-address select, wire out to four partitions)
     - 520
   * - partition pin to SRAM address, SRAM setup derated 10%
     - 190
   * - data OCV, 5% of the 810 above
     - 40
   * - clock OCV below the fork, 5% of about 330 on each side
     - 33
   * - loop skew
     - 30
   * - setup uncertainty
     - 27
   * - total
     - 940
   * - margin, 1,111 - 940
     - 171

With the whole 100 ps flat skew in place of the 30 ps loop budget, the margin
would still be 101 ps. We keep the tighter budget because each path figure
above is an estimate.

The split between the levels was first 560 ps for the top and 150 ps for
the partition. The routed partition (bank-r8) needed 197 ps from its pin to
the way SRAMs' address with their derated setup, and a routing strip, useful
skew on the way SRAMs, an ECO and a repeater for each pair of ways did not
bring it under its budget, while flat timing of top-r6 met the whole loop
with 62.9 ps to spare. We therefore moved 20 ps of the top's share to the
partition (bank-r9 and after). The partition's VDD straps were then widened
south of the SRAM row for the top's IR share, and its lookup address to the
ways read -1.0 ps at the slow corner once extracted (bank-r12), while flat
timing of top-r13 met the loop with 73.9 ps to spare; a copy of the mux's
last gate for each way pair and fixed buffers at each pair's pin column
were both slower after global route. We therefore moved 20 ps more (bank-r15
and after). The flat run still times the loop as a whole.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is timed alone against port delays counted from the mean clock
arrival at its registers. We give each side of the loop a share of its own and a
part of the margin. Timing the partition alone charges the setup uncertainty
on both sides, and clock OCV and loop skew are checked only in the flat run.

.. list-table::
   :header-rows: 1

   * - Share (ps)
     - ``lookup_`` in
     - ``result_`` out
   * - result flop to pin
     -
     - 100
   * - pin to SRAM address, setup derated 10%
     - 190
     -
   * - data OCV, 5%
     - 8
     - 5
   * - setup uncertainty
     - 27
     - 27
   * - margin
     - 40
     - 30
   * - budget inside the partition
     - 265
     - 162
   * - port delay, 1,111 less the budget
     - 846
     - 949

Between the two port delays the top has 846 - 162 = 684 ps. Its 520 ps with
5% data OCV (546 ps), the clock OCV (33 ps) and the loop skew (30 ps) use
609 ps and leave 75 ps. The three margins add to 145 ps, and the uncertainty
that both partition budgets charge is paid once on the flat path. The flat
margin is then 145 + 27 = 172 ps, the 171 ps of the loop table within
rounding.

.. list-table::
   :header-rows: 1

   * - Ports
     - Max (ps)
     - Min (ps)
     - Basis
   * - ``lookup_enable``, ``lookup_pc``, ``lookup_dir_index``,
       ``lookup_dir_tag``
     - 846
     - 100
     - loop share above, the top's measured minimum less 8 ps
   * - ``lookup_free``, ``lookup_redirect``
     - 300
     - 60
     - top register (60 ps clock to Q) and up to 200 ps of wire
   * - ``result_*``
     - 949 (output)
     - 0
     - loop share above
   * - ``update_ready``
     - 784 (output)
     - 0
     - from registers only, 300 ps inside the partition
   * - ``update_*`` in
     - 650
     - 60
     - formed in the top from the partitions' ``update_ready`` in 350 ps
   * - ``rst_n``
     - 200
     - 60
     - top reset register and its buffered net
   * - ``scan_en``, ``scan_in``
     - 556
     - 60
     - top port or chain flop
   * - ``scan_out``
     - 556 (output)
     - 0
     - next chain flop in the top

The ``lookup_`` minimum is the top's measured minimum, 108 ps at the fast
corner in flat timing of the placed top after its clock tree, less 8 ps, so
that hold into the SRAMs is repaired in the top and not inside the partition.

The top forms ``update_valid`` in the same cycle from the ``update_ready`` of
all four partitions, because a record goes to every partition that it writes
at once. ``update_ready`` comes from registers only and must reach the pin
within 300 ps (1,111 - 784 - 27). The top then has 350 ps to offer the
request, and the partition has 434 ps (1,111 - 650 - 27) from its
``update_*`` pins to its input register.
