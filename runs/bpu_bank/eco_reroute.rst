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
