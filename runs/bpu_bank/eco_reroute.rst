ECO with new cells on the routed partition
==========================================

An ECO round that adds or resizes cells must reroute the nets whose pins
changed and keep every other wire. On bank-r8's routed database the
installed detailed router could not do that, so the ECO stage stays a
threshold swap (same outline, no new routing) and the repairs run before
detailed route. Each variant below started from ``build/bpu_bank/eco.odb``
(bank-r8) with the same edit, ``repair_design -slew_margin 15`` with the
other cells locked, and ``runs/bpu_bank/eco_reroute.tcl`` reproduces them
(``HOLD_NETS`` and ``PIN_ACCESS`` select the variant). Logs were read as the
runs went, 4 threads (the last with 2).

.. list-table::
   :header-rows: 1

   * - Variant
     - Nets rerouted
     - Detailed route
   * - guides for every net, as the incremental global route writes them
     - 17
     - track assignment took all 162,684 wires again; 265,510 violations at
       30% of the first pass, stopped
   * - guides of the untouched nets cleared
     - 17
     - track assignment took 263 wires; still 265,517 violations at 30% of
       the first pass, stopped
   * - untouched nets held as special nets (wires detached, shapes drawn as
       special wires, restored afterwards)
     - 58
     - 370, 56, 11, 1, 1, 0 violations in 13 min 30 s, then signal 11 in
       ``dbITerm::setAccessPoint`` while the router wrote its access points
       back
   * - as above, the held nets' pins marked special too
     - 17
     - 60, 14, 7 violations, then the same signal 11
   * - held, ``-no_pin_access``
     - 17
     - assertion in the router's pin access table (signal 6)
   * - held, ``pin_access`` first, then ``-no_pin_access``
     - 58
     - 261,377 violations at 30% of the first pass, stopped

So the router does not take a routed net's own wires as that net's
routing, and the one variant that routes only the touched nets cannot
write its result. The item stays open with a ``tool:`` reason, and the
repairs that an ECO would make are moved ahead of detailed route with
margins taken from the measured correlation: the partition's scan enable
is split at the scan stage, and the top repairs slew to 280 ps and the core
inputs' hold with 20 ps of margin at global route.

Run again on bank-r9
--------------------

The same script, with the edit changed to hold repair
(``estimate_parasitics -placement`` and ``repair_timing -hold -hold_margin
12 -max_buffer_percent 1``, since bank-r9 has no slew to repair) and
without ``HOLD_NETS`` or ``PIN_ACCESS``, was run on bank-r9's routed
database (``build/bpu_bank/eco.odb``) with 6 threads and the router's
default iteration count. The repair inserted 16 hold buffers, and 32 nets
had changed pins and lost their wires.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 1 (whole die)
     - 285
     - 13 min 33 s
   * - 2, 3
     - 277, 277
     - 15 min 40 s, 8 min 31 s
   * - 4 to 8
     - 10, 6, 6, 0
     - about 9 min each, then ends

The route ended at 0 violations and ``design_is_routed`` returned 1, 44
minutes after the script started (log read as it ran). The script does not
write the database, so which untouched nets the router moved was not
measured, and the patched partition's timing was not read. Against the
bank-r8 trials above, the first pass left 285 violations instead of over
265,000; the cause of the difference was not found (the installed
OpenROAD reports itself as 26Q2, and the bank-r8 trials did not record a
version).

The round was then made the top's ECO stage where the routed database
misses hold or slew (``flow/eco_cells.tcl``, commit ``ef44cde``). On
top-r8's routed database (134 slew buffers, 2 resized cells, 1 hold
buffer, 209 nets to reroute) the router's first pass ended with 1,659,534
violations, 348 nets failed its connectivity check, and it stopped on
signal 11 (``runs/bpu_top/eco_cell_round_top_r8.txt``; the reproduction
script is ``runs/bpu_top/eco_cell_round.tcl``). The top's ECO stage went
back to threshold swaps, and the item stays open with a ``tool:`` reason.
The partition's ECO stays a threshold swap, since bank-r9 meets every
check without one.
