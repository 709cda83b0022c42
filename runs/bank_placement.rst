Partition placement
===================

These runs took ``bpu_bank`` from synthesis to detailed placement
(``make bank-place``) while the RTL settled. Each was judged at the slow
corner with ideal clocks.

bank-p1 and bank-p2: synthesis style
------------------------------------

bank-p1 synthesized the partition with its modules kept. The netlist held
25,825 cells and 3,063 flops, about 1,000 more flops than the RTL describes,
all of them merge-buffer mask bits, and placement ended at WNS -132 ps and
TNS -67 ns on long merge-buffer paths. bank-p2 synthesized it flat, which
keeps the RTL register names, and gave 11,274 cells, 2,039 flops and 37
clock gates. Its placement missed on one endpoint only::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: update_ready (output port clocked by clk)
    ...
    -120.8   slack (VIOLATED)

The merge buffer was also rewritten between the two runs. Every macro drains
one entry per cycle and gains at most one, so a settled entry always drains
in the next cycle and the merge paths into it could never fire. Dropping
them took an entry from 141 to 77 flops without changing any output, which
the testbench confirmed against the reference model.

bank-p3: MERGE_ENTRIES set to 20
--------------------------------

With 20 entries, the top of the legal range, synthesis gives 13,238 standard
cells and 2,347 flops, still under the plan's estimate of 19,000 cells. The
floorplan came out at a core of 83.70 x 83.70 um, 50.3% used after global
placement. The worst path was now ``update_ready``, computed from the merge
buffer's valid bits through a free-entry count tree (WNS -110.5 ps). The fix
registers the two free-space flags from the buffer's next state, which gives
the same value in every cycle.

bank-p4: update_ready from registers
------------------------------------

With the flags registered, the path that remained was the reset input, which
reaches ``update_ready`` through the five-buffer tree that fans ``rst_n`` out
to 2,400 flops (WNS -93.4 ps against a 300 ps budget inside the partition).
The top never offers an update while it is in reset, so ``update_ready`` now
comes from registers alone; the interface note states that it can be high in
the first cycle of a reset. The same run also split the update handshake
budget: ``update_ready`` leaves the partition by 300 ps and the update
request arrives by 650 ps, because the top waits for every bank it writes
before it offers a request.

What was not checked in these runs: clock tree, routing, hold after the tree,
IR drop and the shift mode.
