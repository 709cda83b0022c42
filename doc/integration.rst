Muskingum-BPU integration notes
===============================

Muskingum-BPU (``bpu_top``) is the branch predictor of one core. It is a hard
block of 367.2 x 183.6 um, long east-west, that contains four copies of the
hardened bank partition ``bpu_bank``. Each core of the chip carries one
instance. The behaviour at its ports is specified cycle by cycle in
"Muskingum-BPU interface and behaviour", and its floorplan and clocking in
"Muskingum-BPU plan".

The current RTL (since ``fe77dc0``, every BTB write probed) is laid out in
run top-r23 with the partition of run bank-r32 (``runs/build_r32_r23.txt``,
release 1.3). Both levels are signed off (SIGNOFF PASS), flat timing of the
two sign-off netlists meets setup, hold and the plan's loop skew budget
(+22.4 ps slow, +17.8 ps fast), and the kit's layout rules that the
project measures over the whole die hold at both levels. Top-r22 with
bank-r29 (release 1.2) differs in the partition's VDD straps, its rail
stack pads and its SRAM read address routing. Unless a row names top-r22,
top-r23, bank-r29 or bank-r32, the
figures below describe the block as built in run top-r20 with the partition
of run bank-r24, on the RTL before that change, both signed off (SIGNOFF
PASS) from an empty build folder (``runs/build_r24_r20.txt``).
Release 1.1 (top-r17 with bank-r19) is described in the release notes.
Figures of top-r9 stand where a row names that run. The items that are still open are listed at the end. Figures of
the earlier runs top-r7, top-r6 and bank-r8 are named as such, and a
section that names no run still rests on them where it says so.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Source
   * - ``bpu_top``
     - 367.2 x 183.6
     - 67,417.9
     - sign-off figures and ``make check-cells``, top-r20
   * - ``bpu_bank``
     - 86.13 x 86.4
     - 7,441.6
     - sign-off figures and ``make check-cells``, bank-r24

The block is placed as one macro. The four partitions stand in its corners
with their pin edges toward the center column, which holds the top logic,
its four SRAMs and the two fetch-bus stations. The channels between the
north and south partitions are 10.78 um wide. The origins below are the
placed locations in the top's final DEF.

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner
     - Orientation
     - Origin (um)
   * - ``u_bank0``
     - north-west
     - R0
     - (0, 97.200)
   * - ``u_bank1``
     - south-west
     - MX
     - (0, 0.024)
   * - ``u_bank2``
     - north-east
     - MY
     - (281.070, 97.200)
   * - ``u_bank3``
     - south-east
     - R180
     - (281.070, 0.024)

The block routes its signals on M2 to M7 and its grid on M1, M2, M5, M8 and
M9. Its abstract LEF obstructs M1 to M9 over the whole outline, so the chip
routes nothing across the block and reaches its pins at the edges.

Pin map
-------

The pins are on the die edge, as in the hand-off LEF of top-r6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
   * - north
     - M3
     - ``clk`` (at the midpoint, x = 183.06 um), ``pclk``, ``rst_n``,
       ``presetn``, ``apb_*``
     - 85
   * - south
     - M3
     - ``redirect_*``, ``retire_*``, ``scan_en``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
     - 352
   * - west
     - M6
     - ``fetch_in[527:0]``, ``pred_*`` (207 outputs and ``pred_ready``)
     - 736
   * - east
     - M6
     - ``fetch_out[527:0]``
     - 528

The west and east pins are placed clear of the via stacks that join the
partitions' straps to the top's M8 bands. Each partition has all its signal
pins on its east edge on M4, and its ``clk`` pin at the south end of that
edge, so that in every orientation the clock pin is the corner nearest the
die center.

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on M9. Each is one bump:
three 2.0 x 16 um shapes on the three straps of its net that a 16 um pad
centred on the middle strap covers (two at the die's west edge, where the
pad's western strap would fall off the die). The grid assumes one bump on
each pin, with the pattern below (centres of the middle straps; since
top-r13 a bump feeds all three straps, up to top-r12 the middle one
alone).

.. list-table::
   :header-rows: 1

   * - Rail
     - Pins
     - First bump (um)
     - Pitch
   * - ``VDD``
     - 32 (8 columns of 4)
     - (1.5, 25)
     - 50 um in x and y
   * - ``VSS``
     - 24 (8 columns of 3)
     - (4.625, 50)
     - 50 um in x and y

The M9 straps are 2.0 um wide at a 6.25 um pitch, with ``VSS`` half a pitch
east of ``VDD``; the M8 straps are 2.0 um wide at a 6.072 um pitch, with a
``VSS`` strap centred on each partition's centre row and the ``VDD`` straps
3.036 um from it. Each partition brings its supply on 16 M5 straps per rail
across its core, which the top's M8 straps meet through via stacks cut to
eight rows. The grid analysis joins a partition's current to those straps
on its centre row, so the drop on the straps between that row and the
nearest stack of each rail counts at the top. The partition's VDD straps
are therefore 0.408 um wide south of its SRAM row (0.12 um over it, and
0.12 um for the VSS straps), which took the top's VDD drop from 4.531%
(top-r14, on bank-r9) to 1.542%. M5 may not bend, so each VDD strap that
crosses the SRAM row is drawn as two rectangles, the wide one ending 48 nm
below the narrow one at 47.496 um from the partition's south edge. Each is
a box of the ``VDD`` pin. The narrow part reaches two rail stacks below
the SRAM row, and the top's M8 stacks over the row land on it directly.

The static IR drop is 3% of the supply on each rail for both levels
together, split as 0.5% inside a partition and 2.5% from the bumps to the
partitions' pins. The power figures come from the sustained workload run
(``test=workload``) in the functional mode at the typical corner.

.. list-table::
   :header-rows: 1

   * - Level
     - IR share
     - IR drop at sign-off
     - Power
     - Run
   * - ``bpu_bank``
     - 0.5%
     - 0.473% on VDD (3.31 mV), 0.375% on VSS (2.62 mV), with ideal
       supplies on its M5 straps
     - 40.2 mW each
     - bank-r24
   * - ``bpu_top``
     - 2.5%
     - 1.538% on VDD (10.8 mV), 2.390% on VSS (16.7 mV), with the bumps
       as sources
     - 206.5 mW in all, each partition counted at its own 40.2 mW
     - top-r20

The summed drop is 2.863% against 3% (``make check-ir`` on the
sign-off reports of bank-r24 and top-r20).

Clocks and resets
-----------------

``clk`` runs at 900 MHz (1,111 ps) and drives all core logic. ``pclk`` runs
at 100 MHz, asynchronous to ``clk``, and drives only the APB side. In scan
shift both run at 100 MHz. The chip's tree sees each clock pin as one sink
with the block's insertion delay.

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Limit
     - Slow
     - Typical
     - Fast
     - Source
   * - ``clk``, mean arrival at the registers (ps)
     -
     - 348.6
     - 256.5
     - 204.6
     - sign-off figures, top-r20
   * - ``pclk``, mean arrival at the registers (ps)
     -
     - 123.4
     - 91.2
     - 72.9
     - sign-off figures, top-r20
   * - ``clk``, insertion to any flop, both levels (ps)
     - 595
     - 409.3
     -
     -
     - ``make clock-report``, top-r20
   * - ``clk``, flat skew across both levels (ps)
     - 100
     - 65.8
     -
     -
     - ``make clock-report``, top-r20

Each partition publishes its insertion delay from its ``clk`` pin, flops and
SRAM clock pins apart, at each corner. The top's tree balances the four
instances against these figures, and flat timing holds each instance within
20 ps of them. In top-r20 the instances' insertion at the slow corner is
210.6 to 211.1 ps to their flops and 230.0 to 230.5 ps to their SRAMs,
against 207.9 and 227.0 ps published by bank-r24 (``make clock-report``).
Each partition clock pin has a BUFx12 of its own beside it in the center
column (``partition_clock_u_bank0`` to ``3``): with one buffer driving two
partitions' clock nets (top-r7), which run far inside each partition, the
pins saw 52 to 59 ps of slew and hold inside a partition came out 1.7 ps
worse in flat timing than in its own sign-off.

.. list-table::
   :header-rows: 1

   * - Partition insertion (ps), bank-r24
     - Pins
     - Slow min / mean / max
     - Typical min / mean / max
     - Fast min / mean / max
   * - flops
     - 2,349
     - 186.4 / 207.9 / 221.7
     - 138.8 / 156.2 / 169.2
     - 111.7 / 126.9 / 139.9
   * - SRAM clock pins
     - 10
     - 200.8 / 227.0 / 239.9
     - 154.0 / 176.6 / 188.9
     - 128.1 / 148.4 / 160.7

Both resets are active low and synchronous to their clock (``rst_n`` to
``clk``, ``presetn`` to ``pclk``). Each is registered at the pin, and its
domain is in reset from the next cycle for as long as the registered copy is
low. Either reset may be asserted alone, and the two need no order.

* At power-up, start both clocks, assert both resets, and release them in
  any order.
* A core reset alone stops predictions and training. The APB side keeps
  answering, and an access to a core register completes with
  ``apb_pslverr`` until the core is out of reset and its tables are cleared.
* An APB reset alone clears the APB side only. The core keeps predicting.

After the core reset ends, the block clears its tables in 128 cycles.
``retire_ready`` stays low until the clear is done, and bit 0 of the STATUS
register reads 1 once the core domain is out of reset and cleared.

Starting the predictor
----------------------

After reset the predictor is idle until the first redirect. The core starts
it with a redirect that gives the first fetch address and a checkpoint (zero
is a valid checkpoint). The redirect may come in the first cycle after reset.
The first prediction is valid five cycles after the redirect was at the pin,
also during the clear. Rows that are not cleared yet read as misses, and the
first predictions are sequential blocks until training fills the tables.

Redirect
--------

``redirect_valid`` is high for one cycle with ``redirect_pc`` and
``redirect_checkpoint``. There is no ready, and a redirect is taken in every
cycle out of reset. A redirect sampled while the core domain is in reset is
lost. Each redirect restarts the lookup pipeline and empties the prediction
path, and the first prediction of the new path comes five cycles after the
pin.

Each block of a prediction carries its checkpoint (``pred_checkpoint0`` and
``pred_checkpoint1``), the path history and return-stack pointer from before
the branch that ends the block. To redirect after a mispredicted branch, the
core takes the checkpoint of the block that the branch ended and applies the
update function with the branch as resolved. The function is given in
"Muskingum-BPU interface and behaviour", section "Redirect". A redirect
restores the stack pointer only. Return-stack entries overwritten on the
wrong path stay as they are.

The core must discard a prediction accepted in the cycle in which
``redirect_valid`` is at the pin, because it belongs to the old path.
``pred_valid`` is low while the block's redirect register is valid, and no
other old-path prediction is offered after the redirect.

Retire records
--------------

The core returns retired branches in pairs, ``retire_record0`` (older) and
``retire_record1``, with a ``retire_valid``/``retire_ready`` handshake. A
record carries the branch as resolved and the metadata that the prediction
gave for it: slot, BTB hit, way, direction hit and counter, base counter and
indirect hit, copied from the ``pred_`` fields of the block that the branch
ended. A branch that ended no block of a prediction has these fields at zero.
The record also says whether the core redirected on the branch. The bit
layout is given in "Muskingum-BPU interface and behaviour", section "Record
format".

``retire_ready`` is low during reset, during the clear and while four pairs
are queued. A transfer accepted in the cycle in which ``rst_n`` first falls at
the pin is dropped by the reset, and only costs training.

APB
---

The APB port is 32 bits wide with a 12-bit byte address, on ``pclk``. ID and
STATUS answer in the first access cycle. CTRL and the event counters live in
the core domain and are reached through a request and acknowledge, each
synchronized by two flops, so such an access holds ``apb_pready`` low for
several ``pclk`` cycles. An unknown or unaligned address, or an access to a
core register while the core is in reset or clearing, completes with
``apb_pslverr``. The register map is given in "Muskingum-BPU interface and
behaviour", section "Registers".

Fetch data bus
--------------

The 528-bit bus from the instruction cache to decode enters on the west edge
(``fetch_in``) and leaves on the east edge (``fetch_out``). It takes two
``clk`` cycles from pin to pin, through two flop stations without reset or
enable, at the west and east sides of the block's center column. Between
each pin and its station the bus runs on M6 over a partition. The stations
are ordinary scan flops and shift with the top's chains.

Timing budgets
--------------

The port delays below are the chip's share of each path, for a
``BUFx4_ASAP7_75t_L`` driver and a 5 fF load at every port. Every minimum is
0. A delay counts from the mean clock arrival at the block's registers. The
hand-off SDC names the register nearest that mean with ``-reference_pin``,
so it is read with the hand-off netlist and its parasitics.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Func max (ps)
     - Shift max (ps)
   * - ``rst_n``, ``redirect_*``
     - ``clk``
     - 555 in
     - 4,000 in
   * - ``presetn``
     - ``pclk``
     - 555 in
     - 4,000 in
   * - ``retire_*``
     - ``clk``
     - 500 in and out
     - 4,000 in and out
   * - ``pred_*``, ``fetch_in``, ``fetch_out``
     - ``clk``
     - 444 in and out
     - 4,000 in and out
   * - ``apb_*``
     - ``pclk``
     - 5,000 in and out
     - 4,000 in and out
   * - ``scan_en``, ``scan_in[19:1]``, ``scan_out[19:1]``
     - ``clk``
     - 555 in and out
     - 4,000 in and out
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``pclk``
     - 555 in and out
     - 4,000 in and out

The APB crossings inside the block are bounded to one ``clk`` period in
both directions, and ``apb_prdata`` from the core domain to one APB period.

The partition's own port budgets, and the split of the S2 loop between the
partition and the top, are given in "bpu_bank port budgets" in the hand-off
folder. That table is written from the partition's hand-off SDC. The loop
itself lies inside the block, and flat timing of top-r20 with bank-r24 meets
it with +83.3 ps at the slow corner (``make flat-timing``). Since bank-r15
the partition keeps 265 ps of the loop on its lookup side (inputs at 846
ps) and the top 520 ps from pin to pin.

Modes and scan
--------------

The block has two modes. In ``func`` both clocks run at speed and
``scan_en`` is held low. In ``shift`` both clocks run at 100 MHz and
``scan_en`` is held high. Each mode has its own hand-off SDC.

Scan is full, with 20 chains. The top's own chain 0 holds the APB domain and
shifts on ``pclk``. Chains 4 + 4k to 7 + 4k are chains 0 to 3 of
``u_bank<k>`` (k = 0 to 3). The chains were stitched by location after
global placement, and the hand-off netlist gives the order of flops in each
chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops each
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``pclk``
     - 49
   * - 1 to 3
     - ``scan_in[3:1]``, ``scan_out[3:1]``
     - ``clk``
     - 1,308, 1,308, 1,306
   * - 4 to 19, four per partition
     - ``scan_in[19:4]``, ``scan_out[19:4]``
     - ``clk``
     - 588, 588, 588, 585 in each partition

Scan shift passes through all 24 chains (the partition's 4 and the top's 20)
in simulation of the final databases of bank-r24 and top-r20 (``make
check-scan``).

SRAM timing view
----------------

The SRAM ``fakeregfile_128x64`` has a typical Liberty view only. The SDC of
both levels uses it at every corner and derates it by 10% (delays 0.90 early
and 1.10 late, checks 1.10 late). Every figure that rests on the SRAM is
therefore an estimate:

* the partition's setup into its SRAMs, among them the -9.8 ps miss on the
  lookup address, and hold into and out of them,
* the S2 loop slack and the loop skew of flat timing, which end at the SRAM
  address and clock pins,
* the Liberty views of both levels, wherever an arc passes through an SRAM
  (for the partition, the ``lookup_`` inputs' setup),
* the power figures, since the SRAMs' share comes from their typical view
  and the sign-off settings' 2.5 mW per SRAM, and the IR drops that follow
  from it.

Partition timing model
----------------------

The partition's Liberty views are written by ``write_timing_model`` in a
session of their own for each corner (``make bank-views``). That command
writes each data input's setup and hold arc as one figure, timed without
the SDC's derates and at one sharp input transition. On bank-r9's slow view
the setup arc of ``lookup_pc[8]`` read -42.2 ps with or without the
derates, against -19.2 ps timed with them, and flat timing of top-r7 found
the lookup address into ``u_bank2``'s way SRAMs 34 ps worse than the top's
own sign-off through that view had read it (-23.0 against +11.1 ps).

Each input's setup and hold arcs are therefore written again as tables over
the data pin's transition (10, 40, 80, 140, 220 and 320 ps) and the clock
pin's transition (10, 40 and 80 ps), timed from the port with every derate
of the partition's SDC: with the port's delay at 0 from ``clk``, a setup
arc is the period less the setup uncertainty less the port's setup slack,
and a hold arc is the port's hold slack negated, less the hold uncertainty
(``flow/views.tcl`` and ``flow/model_arcs.tcl``). The session first checks
that the model's own arcs equal the slacks timed without derates and with
an ideal clock pin; on bank-r9 all 386 setup and 386 hold arcs of each
corner agree with the constants 1,084.00 ps and -8.00 ps, and a model one
arc of which is 2 ps off is refused (``make check-bad-model-arcs``). The
rewrite finds one constant for each check and related clock pin, and the
partition's only related pin is ``clk``, so its constants are the two above.
The largest change from the old arcs is 78.4 ps for setup and 43.6 ps for
hold, at the slow corner with an 80 ps clock.

The clock-to-output arcs are left as ``write_timing_model`` writes them,
without derates; the top's SDC derates every cell's delay, these arcs
included, by the same 5% late and early as the partition's SDC. Arcs through
an SRAM get 5% at the top where the partition's SDC gives 10%; flat timing
holds the S2 loop, which ends on those arcs, with its own margin.

Read by the top through the rewritten slow view on top-r7's extracted
layout, ``lookup_pc[8]`` of ``u_bank2`` reads -20.2 ps at its 152 ps data
and 52 ps clock transition, against -23.0 ps in flat timing: the table
leaves about 3 ps on that pin, which the top's setup margin of 10 ps in its
repairs covers. Flat timing remains the check of the boundary.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``, and
``make handoff-sdc`` writes the stand-alone SDC beside them. ``make handoff``
also copies the project's constraint files there under the same names, so
``make handoff-sdc`` must run after it.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``bpu_top`` assembled with its four partitions
   * - abstract LEF
     - ``bpu_top`` and ``bpu_bank``, pins and blockages
   * - Liberty
     - ``bpu_top`` and ``bpu_bank``, one file per corner (slow, fast,
       typical), the data inputs' setup and hold arcs of both levels with
       the SDC's derates
   * - netlist
     - Verilog of both levels after scan stitching
   * - SPEF
     - extracted parasitics of both levels, one set of rules for every
       corner
   * - SDC
     - both levels in the ``func`` and ``shift`` modes, with every port
       delay as a number

The top's Liberty views are written like the partition's (see "Partition
timing model"). ``flow/bpu_top/views.tcl`` times each data input's setup and
hold arcs from the port with the SDC's derates, over the same data and clock
pin transitions, and writes them as tables. Because ``clk`` and ``pclk``
differ in period, the constant of each check is found for each related
clock, and the model's own arcs are checked against it before they are
rewritten.

.. list-table::
   :header-rows: 1

   * - Related clock
     - Setup constant (ps)
     - Hold constant (ps)
   * - ``clk``
     - 1,084.00
     - -8.00
   * - ``pclk``
     - 9,973.00
     - -8.00

No port of the top is read with its driving cell. On the clock pins the
model would add the cell's delay to every arc, and on a data input the cell
would override the transition by which the table is indexed.

The four arcs of ``scan_en`` related to ``pclk`` are the exception. They are
left as ``write_timing_model`` wrote them, without derates, because the SDC
bounds those paths by a max delay without clock latency while the model
credits the latency, so there is no constant to check them against. The
arcs of ``scan_en`` related to ``clk`` are rewritten with the others.

``write_timing_model`` writes the ``clk`` and ``pclk`` timing groups of a pin
with arcs from both clocks (the ``apb_prdata`` outputs and ``scan_en``) in an
order that changed between runs of the view script on one clock-tree
database, with equal arcs. The top's Liberty files of two builds can
therefore differ byte for byte while their arcs are equal.

The project's own constraint files take their port delays from a procedure
of the sign-off command and cannot be read without it. The hand-off SDC is
written from them on each level's final database, and ``make handoff-sdc``
reads every file back in a fresh ``sta`` session with the hand-off netlist.
On the views of bank-r8 and top-r6 all four files hold SDC commands only,
give every port delay as a number, are read without a warning and leave no
endpoint unconstrained in ``func``. In ``shift`` the only unconstrained
endpoints are those behind clock gates (see the open items), and they are
constrained once the case analysis on ``scan_en`` is taken away.

The repository also holds the partition's views in a committed hand-off
folder: its abstract LEF, its three Liberty files, its published clock
latency and its port budgets, copied by ``make handoff-commit`` from bank-r29.

Open items
----------

As of runs bank-r29 and top-r22, these items are open. The first also
stands in the open-items list of the sign-off configuration.

* The installed detailed router cannot reroute only the touched nets of the
  top's routed database, so the top's ECO routes the whole database again
  after adding cells (0 violations after the touched-net attempt stopped on
  DRT-1231 in top-r20 and again on top-r21's round,
  ``runs/bpu_top/eco_touched_top_r21.txt``), and the partition's
  ECO swaps threshold voltage only. The partition's marker repair, which
  reroutes a few nets on its routed database, does route clean, and so
  does a reroute of 1,674 nets on the top's routed database, also with
  new buffers, as long as no extraction ran in the same session
  (``runs/bpu_top/eco_reroute_top_r16.txt``).
* In ``shift`` OpenSTA takes the kit's clock gates as stopped while
  ``scan_en`` is held high, so the registers behind them have no clock and
  are not timed in that mode: 2,045 endpoints of the partition and 3,641 of
  the top's own logic, in the read-back of the hand-off SDC. Scan shift
  through every chain passes in simulation of the final databases of
  bank-r29 and top-r22.
* The top's Liberty keeps the four arcs of ``scan_en`` related to ``pclk``
  as ``write_timing_model`` wrote them, without the SDC's derates, because
  the SDC bounds those paths by a max delay without clock latency and no
  constant checks them (see "Hand-off views").
