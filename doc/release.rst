Muskingum-BPU release 1.0
=========================

Release 1.0 is the branch predictor ``bpu_top`` with four instances of the
hardened partition ``bpu_bank``, in ASAP7 at 900 MHz, from the RTL frozen
at commit ``4828ad5``. The partition meets the release bars. The top does
not yet, so the release is not tagged: its release run fails on the static
IR drop and on the slew of one pin. This note gives the state of the
release build as of runs bank-r9 and top-r9.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Build
     - Whole sign-off run
     - Release run (``--release``)
   * - ``bpu_bank``
     - ``make bank-signoff`` in a fresh clone of commit ``24842ab`` with an
       empty build folder, 2 h 12 min on 6 threads; views byte-equal to
       bank-r9's
     - SIGNOFF PASS, 29 groups
     - SIGNOFF PASS, 30 groups (``runs/bpu_bank/clean_build_bank.txt``)
   * - ``bpu_top``
     - top-r9: top-r8's database through detailed route, built from a clean
       top build folder, then the ECO stages of commit ``8ade62c``
     - SIGNOFF OPEN, 27 groups pass; ``ir`` and ``electrical`` open
       (``runs/bpu_top/signoff_top_r9.txt``)
     - SIGNOFF FAIL, 28 groups pass; ``ir`` and ``electrical`` fail
       (``runs/bpu_top/release_top_r9.txt``)

The partition's ``make bank-signoff`` and release run were made again in
the same fresh clone at commit ``822f8b0``, both SIGNOFF PASS with bank-r9's
figures (``runs/bpu_bank/clean_build_bank.txt``). The top (top-r10, with
the grid and tie-cell fixes below) is being built from synthesis in that
clone; it has not reached its sign-off run
(``runs/bpu_top/build_top_r10.txt``), so ``make signoff`` has not yet run
end to end for the top from a clean checkout.

Delivered
---------

.. list-table::
   :header-rows: 1

   * - View
     - Built by
   * - Assembled GDS of ``bpu_top`` with the partitions' layouts, and the
       partition's own GDS
     - ``make top-final``, ``make bank-final``
   * - Partition abstract (LEF) and timing models at the slow, fast and
       typical corners, each written with one corner loaded
     - ``make bank-views``; committed copies in ``handoff/``
   * - Netlists and SPEF of both levels per extraction corner, SDC per mode
       and level with the port delays as numbers
     - ``make handoff``
   * - Partition port budgets and the S2 loop split
     - ``make handoff-budgets``; committed in ``handoff/``
   * - Published clock latency of the partition
     - ``make bank-views``; committed in ``handoff/``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Partition (bank-r9)
     - Top (top-r9)
   * - Setup at SS
     - >= 0
     - +3.7 ps
     - +24.5 ps
   * - Hold at FF
     - >= 0
     - +1.2 ps
     - +6.4 ps
   * - Slew at SS
     - 0.32 ns
     - 0.274 ns
     - **0.326 ns**, one pin
   * - Static IR drop
     - 0.5% and 2.5%
     - 0.424%
     - **8.751%**
   * - Power at TT on the workload
     -
     - 40.4 mW
     - 208.2 mW in all
   * - Flat timing of both levels, both modes, slow and fast
     - >= 0
     -
     - setup +6.5 ps, hold +1.2 ps, S2 loop +86.2 ps
   * - Insertion and flat skew across both levels
     - 595 ps, 100 ps
     -
     - 414.9 ps, 97.6 ps

Open
----

- The top's IR drop is 8.751% on VDD and 7.101% on VSS against 2.5%. Most
  of it falls on the partitions' 0.12 um M5 supply pins between the row
  where the analysis joins each partition's current and the nearest stack.
  Grid trials at placement show that the M8 and M9 mesh alone cannot bring
  both rails down, and the M7 jumpers of the last trial cannot be built as
  drawn. The flow's grid is now the densest mesh with a VSS strap on each
  partition row; top-r10's placement reads 4.6% on VDD and 2.6% on VSS on
  the estimate. Wider or more supply straps in the partition are next.
- One top pin, ``update_repeater_23/A``, reads 0.326 ns of slew at SS on a
  constant net that a single buffered tie cell drives across the center
  column. The place stage now gives each partition pin its own tie cell
  (top-r10). Top-r10's denser mesh pushed some west input wires off M6,
  and their column-edge buffers read up to 413 ps extracted, which no cell
  change reaches.
- The top's ECO cannot reroute only the touched nets with the installed
  router, and routes the whole database again instead (tried again on
  2026-12-22 with the same result).
