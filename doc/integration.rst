Muskingum-BPU integration notes
===============================

Muskingum-BPU (``bpu_top``) is the branch predictor of one core. It is a hard
block of about 380 x 190 um, long east-west, that contains four copies of the
hardened bank partition ``bpu_bank``. Each core of the chip carries one
instance. The behaviour at its ports is specified cycle by cycle in
"Muskingum-BPU interface and behaviour", and its floorplan and clocking in
"Muskingum-BPU plan".

Ports and budgets
-----------------

The ports are grouped by edge. Budgets are the external delays against
``clk`` (``pclk`` for APB) with a minimum of 0, for a ``BUFx4_ASAP7_75t_L``
driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Budget
   * - clocks and resets
     - north, ``clk`` at the midpoint
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - resets 555 ps in
   * - APB
     - north
     - ``apb_*``
     - 5 ns in and out
   * - redirect
     - south
     - ``redirect_valid``, ``redirect_pc``, ``redirect_checkpoint``
     - 555 ps in
   * - retire update
     - south
     - ``retire_valid``, ``retire_ready``, ``retire_record0``,
       ``retire_record1``
     - 500 ps in and out
   * - scan
     - south
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 4 ns in and out, shift mode
   * - prediction
     - west
     - ``pred_*``
     - 444 ps in and out
   * - fetch data bus
     - west in, east out
     - ``fetch_in[527:0]``, ``fetch_out[527:0]``
     - 444 ps in and out

Clocks and resets
-----------------

``clk`` runs at 900 MHz and drives all core logic. ``pclk`` runs at 100 MHz,
asynchronous to ``clk``, and drives only the APB side. In scan shift both run
at 100 MHz. The block's clock tree takes at most 595 ps from the ``clk`` pin to
any flop, with at most 100 ps of skew, and the chip's tree sees the ``clk``
pin as one sink with that insertion.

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
(``fetch_in``) and leaves on the east edge (``fetch_out``). It takes exactly
two ``clk`` cycles from pin to pin, through two flop stations without reset
or enable, at the west and east sides of the block's center column. Between
each pin and its station the bus runs on M6 over a partition. The stations
are ordinary scan flops and shift with the top's chains.

Scan
----

Scan is full, with 20 chains. Chains 0 to 3 belong to the top logic, and chains
4 + 4k to 7 + 4k are chains 0 to 3 of ``u_bank<k>`` (k = 0 to 3). Each chain
holds flops of one clock, and one of the top's chains holds the APB domain
and shifts on ``pclk``. In shift mode both clocks run at 100 MHz and
``scan_en`` is high. The chains are stitched by location after global
placement, and the hand-off netlist gives the order of flops in each chain.
In the RTL ``scan_out`` is tied low until the chains are inserted.

Power
-----

Power enters through bumps on the M8 and M9 mesh, 50 um apart on each rail.
The block's static drop of at most 3% of the supply is counted from those
bumps, at 2.5 mW per SRAM and 24 SRAMs in all.

Hand-off views
--------------

The Makefile builds the hand-off views, and they appear in
``build/handoff/``.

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
       typical)
   * - netlist
     - Verilog of both levels after scan stitching
   * - SPEF
     - extracted parasitics of both levels, per corner
   * - SDC
     - constraints of both levels in the ``func`` and ``shift`` modes,
       with the partition port budgets

The SRAM has a typical view only. A Liberty figure on a path through an SRAM
rests on that view with a 10% derate and is an estimate.

Each partition publishes its insertion delay, from its ``clk`` pin to its
flops and SRAM clock pins, in its Liberty view at each corner. The top's
clock tree balances the four instances against that figure, and the flat run
holds each instance within 20 ps of it.
