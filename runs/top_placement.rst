Top placement
=============

top-p1 took ``bpu_top`` through synthesis (16,323 cells, partitions and SRAMs
counted as one cell each), floorplan, power grid and placement, with the
partitions represented by views written from their placed database. The die
was 367.2 x 183.6 um with 10.8 um channels. Placement ended at WNS -309.8 ps
and TNS -10,551 ps, with hold met by 5.4 ps at the fast corner.

Thirty-four of the failing endpoints were APB outputs, each about -310 ps.
The APB slave decoded the address in the access phase, so ``apb_paddr`` and
``apb_psel`` reached ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``
through logic, and the specification's 5 ns input and 5 ns output delays on
a 10 ns period leave no time for that. The slave now decodes each access in
its setup phase and drives its outputs from registers; the interface note
was changed to match, and the reference model and the testbench agreed with
the new RTL on every run.

The other misses were ``scan_en`` paths into the partitions. ``scan_en`` is
left free in the flow's constraints so that shift paths get hold repair, and
the partition and the top each took half a period for it; sign-off holds it
constant in both modes, so these paths do not exist there.

Everything else met at placement: the top's share of the S2 loop from the
partitions' result pins to their lookup pins had 563 ps to spare against the
partition budgets, the update requests 172 ps, ``fetch_out`` 45 ps and the
``pred_`` outputs 137 ps.
