Top back end
============

We took ``bpu_top`` again from synthesis after the RTL changes (registered APB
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
