Runs
====

One row per run that decided something. ``signoff.csv`` beside this file
is written by the sign-off command itself (``signoff run --record``, as
``make bank-signoff`` runs it) and holds each whole run's figures. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty; before clock tree
synthesis the clocks are ideal. Hold is at the fast corner where it was
measured. Area is standard-cell area without the SRAMs. A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - bank-p1
     - bpu_bank
     - detailed placement
     - -132
     - -67,000
     - -
     - -
     - -
     - -
     - `Partition placement <bank_placement.rst>`_
   * - bank-p2
     - bpu_bank
     - detailed placement
     - -120.8
     - -120.8
     - +10
     - -
     - -
     - 1,563 (synthesis)
     - `Partition placement <bank_placement.rst>`_
   * - bank-p3
     - bpu_bank
     - detailed placement
     - -110.5
     - -125.3
     - -
     - -
     - -
     - 1,995 (scan-swapped)
     - `Partition placement <bank_placement.rst>`_
   * - bank-p4
     - bpu_bank
     - detailed placement
     - -93.4
     - -95.4
     - -
     - -
     - -
     - 1,995 (scan-swapped)
     - `Partition placement <bank_placement.rst>`_
   * - bank-r1
     - bpu_bank
     - global route, trial
     - -
     - -
     - -
     - 583
     - -
     - -
     - `Partition back end <bank_back_end.rst>`_
   * - bank-r2
     - bpu_bank
     - global route, trial
     - -
     - -
     - -
     - 1,103
     - -
     - -
     - `Partition back end <bank_back_end.rst>`_
   * - bank-r3
     - bpu_bank
     - global route
     - -43.5
     - -675.5
     - +10.0
     - 0
     - -
     - 2,294
     - `Partition back end <bank_back_end.rst>`_
   * - bank-p5
     - bpu_bank
     - detailed placement
     - -7.6
     - -14.2
     - -
     - -
     - -
     - 2,325
     - `Partition back end <bank_back_end.rst>`_
   * - bank-r5
     - bpu_bank
     - global route, then detailed route
     - -231.1
     - -2,947
     - +6.2 fast
     - 23
     - 1,203 after 2 iterations, not finished
     - 2,325
     - `Partition back end <bank_back_end.rst>`_
   * - top-p1
     - bpu_top
     - detailed placement
     - -309.8
     - -10,551
     - +5.4
     - -
     - -
     - 2,856
     - `Top placement <top_placement.rst>`_
   * - top-r1
     - bpu_top
     - clock tree, global route not converged
     - +20.0 (after the tree)
     - 0
     - +10.4 slow, -2.3 fast
     - 5,202 (2 iterations)
     - -
     - 3,350
     - `Top back end <bpu_top/top_back_end.rst>`_
   * - top-r2
     - bpu_top
     - clock tree, global route not converged
     - +17.3 (after the tree)
     - 0
     - +9.3 slow, +3.7 fast
     - 197 (30 iterations)
     - -
     - 3,354
     - `Top back end <bpu_top/top_back_end.rst>`_
   * - bank-r6
     - bpu_bank
     - global route
     - -79.0 (stage); -44.9 re-timed
     - -
     - -
     - 0
     - -
     - -
     - `Partition back end <bank_back_end.rst>`_
   * - bank-r7
     - bpu_bank
     - global route (detailed route cut off by a machine stop)
     - -14.9 (stage); -22.6 re-timed
     - -
     - +33.7 fast
     - 0
     - -
     - -
     - `Partition back end <bank_back_end.rst>`_
   * - bank-r8
     - bpu_bank
     - GDS, views, sign-off
     - -10.5 (extracted, after ECO)
     - -50.5
     - +3.3 fast
     - 0
     - 0 after detailed route
     - 3,678
     - `Partition back end <bank_back_end.rst>`_
   * - bank-r9
     - bpu_bank
     - GDS, views, whole sign-off run: SIGNOFF PASS
     - +3.7 (sign-off, output); +3.7 final
     - 0
     - +1.2 fast (sign-off)
     - 0
     - 0 after detailed route
     - 2,281.8
     - `Partition back end <bank_back_end.rst>`_
   * - bank-r10
     - bpu_bank
     - bank-r9 with its M5 supply straps every 1.8 um (commit 6dbd9a4); stopped in detailed route
     - -156.9 (global route)
     - -64,510.6
     - +24.3 slow (global route)
     - 72 after 50 extra iterations
     - -
     - -
     - `ir_grid_trials.txt <bpu_top/ir_grid_trials.txt>`_
   * - bank-r11
     - bpu_bank
     - bank-r9 with 0.408 um VDD straps over the whole block (commit a1e0f2d): detailed route, ECO swaps, final; stopped before sign-off
     - -50.3 (extracted)
     - -348.8
     - +7.9 fast (extracted)
     - 0 after 13 extra iterations
     - 0 after detailed route
     - -
     - `vdd_strap_width.txt <bpu_bank/vdd_strap_width.txt>`_
   * - bank-r12
     - bpu_bank
     - bank-r9 with 0.408 um VDD straps south of the SRAM row only (commit 361ddfc): detailed route, ECO swaps, final; stopped before sign-off
     - -1.0 (extracted)
     - -3.6
     - +7.3 fast (extracted)
     - 0 after 12 extra iterations
     - 0 after detailed route
     - -
     - `vdd_strap_width.txt <bpu_bank/vdd_strap_width.txt>`_
   * - bank-r13
     - bpu_bank
     - bank-r12 with a copy of the lookup mux's last gate for u_way0 and u_way1 (floorplan stage): global route; stopped
     - -110.3 (global route)
     - -1,000.3
     - -
     - 1 left by the global router
     - -
     - -
     - `vdd_strap_width.txt <bpu_bank/vdd_strap_width.txt>`_
   * - bank-r14
     - bpu_bank
     - bank-r12 with fixed buffers for each way pair at its pin column (floorplan stage): global route; stopped
     - -25.8 (global route)
     - -285.8
     - -
     - 0
     - -
     - -
     - `vdd_strap_width.txt <bpu_bank/vdd_strap_width.txt>`_
   * - bank-r15
     - bpu_bank
     - bank-r12 with 20 ps of the top's loop share in the lookup budget (846 ps input delay; branch bank-drivers): detailed route, ECO swaps, final; then two routes with the SRAMs' M4 pin strips blocked; stopped
     - +4.3 (extracted)
     - 0
     - +4.9 fast (extracted)
     - 0
     - 1 short after detailed route (net972 at u_dir's pin strip); 2 with the strips blocked at detailed route, 2 with them blocked before global route
     - -
     - `vdd_strap_width.txt <bpu_bank/vdd_strap_width.txt>`_
   * - bank-r16
     - bpu_bank
     - bank-r15 with the SRAMs' M4 pin strips blocked between the pins' rows before global route (branch bank-drivers): global and detailed route; stopped
     - 0.0 (global route)
     - 0
     - +10.0 fast (global route)
     - 0
     - 3 markers after detailed route (u_way2.read_data[38] in u_way2's strip)
     - -
     - `vdd_strap_width.txt <bpu_bank/vdd_strap_width.txt>`_
   * - bank-r17
     - bpu_bank
     - bank-r16 with M5 blocked in a 0.2 um band along every SRAM edge in place of the M4 strip blockages (branch bank-m5): global and detailed route; stopped in pass 57
     - -3.0 (global route)
     - -5.0
     - +10.0 fast (global route)
     - 0
     - 1 short on M4 from pass 50
     - -
     - `vdd_strap_width.txt <bpu_bank/vdd_strap_width.txt>`_
   * - bank-r18
     - bpu_bank
     - bank-r16's detailed route with the marker repair stage (commit 35ff004), ECO swaps, final, views, whole sign-off run: SIGNOFF PASS
     - +1.2 (sign-off); +1.1 final
     - 0
     - +4.2 fast (sign-off)
     - 0
     - 3 after detailed route, 0 after the marker repair
     - 2,260.5
     - `signoff_bank_r18.txt <bpu_bank/signoff_bank_r18.txt>`_, `vdd_strap_width.txt <bpu_bank/vdd_strap_width.txt>`_
   * - bank-r19
     - bpu_bank
     - ``make signoff`` from an empty build folder in a fresh clone of commit f0b9062 (runs/clean_build_signoff.txt): every stage from synthesis, whole sign-off run SIGNOFF PASS (29 groups), release run SIGNOFF PASS (30 groups); every figure equal to bank-r18's, views byte-equal to the committed ones
     - +1.2 (sign-off)
     - 0
     - +4.2 fast (sign-off)
     - 0
     - 3 after detailed route, 0 after the marker repair
     - 2,260.5
     - `clean_build_signoff.txt <clean_build_signoff.txt>`_, `signoff_bank_r19.txt <bpu_bank/signoff_bank_r19.txt>`_, `release_bank_r19.txt <bpu_bank/release_bank_r19.txt>`_
   * - bank-r20
     - bpu_bank
     - ``make signoff`` from an empty build folder in a fresh clone of commit be719e8, moved to 895739f before the top's stages (runs/clean_build_signoff_r20_r18.txt): every stage from synthesis, whole sign-off run SIGNOFF PASS (29 groups); every figure equal to bank-r19's, views byte-equal to the committed ones
     - +1.2 (sign-off)
     - 0
     - +4.2 fast (sign-off)
     - 0
     - 3 after detailed route, 0 after the marker repair
     - 2,260.5
     - `clean_build_signoff_r20_r18.txt <clean_build_signoff_r20_r18.txt>`_, `signoff_bank_r20.txt <bpu_bank/signoff_bank_r20.txt>`_
   * - bank-r21
     - bpu_bank
     - the partition's stages of a build from an empty build folder in a fresh clone of commit 26fa432 on a machine with empty caches (runs/build_r21_r19.txt), then ``make bank-signoff``: whole sign-off run SIGNOFF PASS (29 groups); group lines and figures equal to bank-r20's, views byte-equal to the committed ones
     - +1.2 (sign-off)
     - 0
     - +4.2 fast (sign-off)
     - 0
     - 3 after detailed route, 0 after the marker repair
     - 2,260.5
     - `build_r21_r19.txt <build_r21_r19.txt>`_, `signoff_bank_r21.txt <bpu_bank/signoff_bank_r21.txt>`_
   * - bank-r22
     - bpu_bank
     - the new partition update path's netlist (a5099c1, 13,386 cells) on the old floorplan, 8 threads: the way-select logic placed in the u_way0/u_way1 channel, and global route took the non-default rule off one clock net after each 50 rounds, 13 times in 35 min; stopped in global route
     - +9.3 (clock tree)
     - 0
     - +7.2 fast (clock tree)
     - 76 after 30 rounds with every non-default rule taken off (a separate route of the tree's database)
     - -
     - -
     - `Partition back end <bank_back_end.rst>`_
   * - bank-r23
     - bpu_bank
     - bank-r22 with the u_way0/u_way1 channel's rows cut (494a05d): hold repair after the tree reached its cap of 1,520 buffers and stopped the stage
     - -
     - -
     - -60.0 fast before hold repair
     - -
     - -
     - -
     - `Partition back end <bank_back_end.rst>`_
   * - bank-r24
     - bpu_bank
     - the u_way0/u_way1 channel under a soft blockage with its rows kept (c9c4381), every stage from the floorplan to views, hand-off views committed, ``make bank-signoff``: whole sign-off run SIGNOFF PASS (29 groups)
     - +8.7 (sign-off)
     - 0
     - +6.7 fast (sign-off)
     - 0 after 5 extra rounds
     - 0 after detailed route (31 min), none for the marker repair
     - 2,279.5 (sign-off; 15,752 cells)
     - `Partition back end <bank_back_end.rst>`_, `signoff_bank_r24.txt <bpu_bank/signoff_bank_r24.txt>`_
   * - bank-r25
     - bpu_bank
     - every BTB write probed (fe77dc0), 13,339 synthesized cells; SRAM branches fed by a search against the result registers' mean (de309e3), to views; routed and extracted the way SRAMs read 22.1 to 40.1 ps (slow) after the result registers, u_way2 and u_way3 with their branch buffers legalized about 20 um from their pins after the search; stopped
     - -
     - -
     - -
     - 0
     - 0 after detailed route
     - -
     - `Partition back end <bank_back_end.rst>`_
   * - bank-r26
     - bpu_bank
     - the search on legalized buffers, aiming 8 ps early (09a03f7, ade2d36): the levels of the tree about 50 ps apart, u_way2 -18.3 ps and u_way3 +21.4 ps after the tree; stopped after the tree
     - +8.0 (tree)
     - 0
     - -
     - -
     - -
     - -
     - `Partition back end <bank_back_end.rst>`_
   * - bank-r27
     - bpu_bank
     - delay cells added to the search's choices, with the 8 ps aim (the search of e800b0e with the aim of ade2d36: this pair was run before it was committed, and e800b0e commits the aim at 0); to views, hand-off views committed (df7f244); whole sign-off run SIGNOFF OPEN with 28 groups passing: setup -6.9 ps at SS into u_way2's read address and die 7,451 um2 against the 7,450 goal, both pending; ways 6 to 23 ps short of their 17 ps offset at the slow corner
     - -6.9 (sign-off)
     - -21.1
     - +2.9 fast (sign-off)
     - 0
     - 0 after detailed route, none for the marker repair
     - 2,310.1 (sign-off; 15,932 cells)
     - `Partition back end <bank_back_end.rst>`_, `signoff_bank_r27.txt <bpu_bank/signoff_bank_r27.txt>`_
   * - bank-r28
     - bpu_bank
     - the flow of e800b0e (the search aiming at the offset itself, the die held within its goal) in a clone with an empty build folder; to views; sign-off run with bank-r27's hand-off views committed: every group but rebuilt passes; routed read clocks 16 to 22 ps (slow) and 18 to 29 ps (fast) after the result registers on the ways, 13 to 16 ps on u_dir
     - +7.0 (sign-off)
     - 0
     - +6.6 fast (sign-off)
     - 0
     - 0 after detailed route
     - 2,292.6 (sign-off)
     - `Partition back end <bank_back_end.rst>`_, `signoff_bank_r28.txt <bpu_bank/signoff_bank_r28.txt>`_
   * - bank-r29
     - bpu_bank
     - bank-r28's flow in the main build folder at 9a5aad3, the RTL read by a relative path; every stage log equal to bank-r28's apart from paths and run times, views equal byte for byte; hand-off views committed (32f8faf); whole sign-off run SIGNOFF PASS with 29 groups, die 7,446.3 um2, IR 0.472% VDD
     - +7.0 (sign-off)
     - 0
     - +6.6 fast (sign-off)
     - 0
     - 0 after detailed route
     - 2,292.6 (sign-off; 15,696 cells)
     - `Partition back end <bank_back_end.rst>`_, `signoff_bank_r29.txt <bpu_bank/signoff_bank_r29.txt>`_
   * - bank-r30
     - bpu_bank
     - every stage from synthesis with each VDD strap that crosses the SRAM row split into two rectangles (f4bbe85) and the rail stack M3 pads grown to 38 nm on the routed database (bf5c31f); layout rules measured over the whole GDS pass; sign-off SIGNOFF FAIL: routing (46 M3 end-of-line keep-out faults at grown pads) and slack
     - -6.4 (sign-off)
     - -6.4
     - +4.0 fast (sign-off)
     - 0
     - 0 after detailed route; 46 in sign-off's routing check
     - 2,292.9 (sign-off)
     - `Partition back end <bank_back_end.rst>`_, `layout_rules_bank.txt <bpu_bank/layout_rules_bank.txt>`_
   * - bank-r31
     - bpu_bank
     - the pads grown in the grid stage (bfafe84); placement, tree and global route equal to bank-r30's (-1.8 ps after global route); stopped in detailed route
     - -1.8 (global route)
     - -2.9
     - +9.7 fast (global route)
     - 0
     - -
     - -
     - `Partition back end <bank_back_end.rst>`_
   * - bank-r32
     - bpu_bank
     - from global route on bank-r31's tree, the SRAM read address nets at twice the spacing on M4 and M5 (0b5ddb5); views, hand-off views committed (fc40d5f); layout rules pass over the whole GDS; whole sign-off run SIGNOFF PASS with 29 groups, release run 30; drc with four more draws of windows passes
     - +4.3 (sign-off)
     - 0
     - +4.1 fast (sign-off)
     - 0
     - 0 after detailed route
     - 2,290.2 (sign-off)
     - `Partition back end <bank_back_end.rst>`_, `signoff_bank_r32.txt <bpu_bank/signoff_bank_r32.txt>`_, `release_bank_r32.txt <bpu_bank/release_bank_r32.txt>`_, `layout_rules_bank.txt <bpu_bank/layout_rules_bank.txt>`_
   * - top-r3
     - bpu_top
     - global route not converged
     - -
     - -
     - -
     - 140 (30 iterations)
     - -
     - -
     - `Top back end <bpu_top/top_back_end.rst>`_
   * - top-r4
     - bpu_top
     - global route (repair cut off by a machine stop)
     - +12.1 (after the tree)
     - -
     - -2.6 fast
     - 0
     - -
     - -
     - `Top back end <bpu_top/top_back_end.rst>`_
   * - top-r5
     - bpu_top
     - global route; detailed route stopped in its 3rd iteration
     - -4.2 (global route)
     - -4.2
     - +6.6 fast
     - 0
     - 3,159 after the 2nd iteration
     - 3,883 (global route)
     - `Top back end <bpu_top/top_back_end.rst>`_
   * - top-r6
     - bpu_top
     - GDS, hand-off views, whole sign-off run
     - +26.0 (final, extracted)
     - 0
     - -16.0 fast (final, extracted)
     - 0
     - 2 after detailed route (M3 spacing at the ``clk`` pin)
     - 3,698.6 (final; 24,939 cells)
     - `Top back end <bpu_top/top_back_end.rst>`_
   * - top-r7
     - bpu_top
     - GDS, hand-off views, whole sign-off run
     - +8.0 (final, extracted)
     - 0
     - -6.6 slow, -3.1 fast (final, extracted)
     - 0
     - 0 after detailed route
     - 3,884.1 (final; 26,268 cells)
     - `Top back end <bpu_top/top_back_end.rst>`_
   * - top-r7x
     - bpu_top
     - global route only (update-bus repeaters)
     - +11.5 (global route)
     - 0
     - +9.9 fast
     - 0
     - -
     - -
     - `Top back end <bpu_top/top_back_end.rst>`_
   * - top-r8
     - bpu_top
     - GDS, hand-off views, whole sign-off run, flat timing
     - +30.9 (sign-off)
     - 0
     - +2.9 fast (sign-off)
     - 0
     - 0 after detailed route
     - 3,913.9 (final; 26,612 cells)
     - `Top back end <bpu_top/top_back_end.rst>`_
   * - top-r9
     - bpu_top
     - top-r8 through detailed route, ECO cell round with a whole reroute, slew swaps, GDS, hand-off views, whole sign-off and release runs, flat timing
     - +24.5 (sign-off)
     - 0
     - +6.4 fast (sign-off)
     - 0 (top-r8's global route)
     - 0 after the ECO's detailed route
     - 3,923.9 (final; 26,749 cells)
     - `Top back end <bpu_top/top_back_end.rst>`_
   * - top-r10
     - bpu_top
     - from synthesis in a fresh clone: new grid (M8 every 6.072 um, M9 every 6.25 um), tie cells without buffers, detailed route, ECO cell round with a whole reroute, GDS, whole sign-off run (SIGNOFF FAIL, 26 groups pass: hold -13.7 ps on one scan endpoint, 7 west input pins over 0.32 ns, IR 4.779% VDD / 2.683% VSS); its build folder was lost before flat timing finished
     - +17.2 (sign-off)
     - 0
     - -13.7 fast (sign-off)
     - 0 after 30 extra iterations
     - 0 after detailed route and after the ECO's
     - 3,919.6 (sign-off ``placement``)
     - `build_top_r10.txt <bpu_top/build_top_r10.txt>`_, `signoff_top_r10.txt <bpu_top/signoff_top_r10.txt>`_
   * - top-r11
     - bpu_top
     - top-r10's flow from an empty build folder against the partition views of ``handoff/`` (byte-equal to bank-r9's), ECO keeping clock wires; stopped in detailed route once its global route showed the west inputs' zigzags
     - +13.9 (global route)
     - 0
     - +9.5 fast (global route)
     - 0 after 29 extra iterations
     - -
     - -
     - `global_route_cugr.txt <bpu_top/global_route_cugr.txt>`_
   * - top-r12
     - bpu_top
     - top-r11 up to the tree, then CUGR global route, detailed route, ECO round (390 slew and 302 hold buffers, whole reroute), GDS, hand-off views, whole sign-off (SIGNOFF OPEN, only ``ir`` open) and release run (FAIL on ``ir``), flat timing, clock report; hold buffers 10.62% of cell area
     - +23.1 (sign-off)
     - 0
     - +0.3 fast (sign-off)
     - 69 left by CUGR, cleared by detailed route
     - 0 after detailed route and after the ECO's
     - 4,023.0 (sign-off ``placement``; 28,362 cells)
     - `Top back end <bpu_top/top_back_end.rst>`_, `signoff_top_r12.txt <bpu_top/signoff_top_r12.txt>`_, `release_top_r12.txt <bpu_top/release_top_r12.txt>`_, `flat_top_r12.txt <bpu_top/flat_top_r12.txt>`_
   * - top-r13
     - bpu_top
     - top-r12's flow from the floorplan with hold repair on the LVT delay cells and each bump on the three straps under its pad, against bank-r9 (rebuilt beside it, views byte-equal); detailed route, ECO round (358 slew and 236 hold buffers, whole reroute), GDS, hand-off views, whole sign-off (SIGNOFF OPEN, ``ir`` on VDD and ``slack`` open), flat timing, clock report; hold buffers 8.29% of cell area
     - +39.7 (sign-off)
     - 0
     - -6.3 fast (sign-off)
     - 53 left by CUGR, cleared by detailed route
     - 0 after detailed route and after the ECO's
     - 3,916.8 (sign-off ``placement``; 25,651 cells)
     - `Top back end <bpu_top/top_back_end.rst>`_, `signoff_top_r13.txt <bpu_top/signoff_top_r13.txt>`_, `flat_top_r13.txt <bpu_top/flat_top_r13.txt>`_
   * - top-r14
     - bpu_top
     - top-r13's routed database, stages from the ECO stage on with the round's hold pass on estimated parasitics for the nets that its slew repair made or split (commit 7402f95): ECO round (358 slew and 15 hold buffers, whole reroute), GDS, hand-off views, whole sign-off (SIGNOFF OPEN, ``ir`` on VDD alone), flat timing, clock report; hold buffers 8.31% of cell area
     - +42.6 (sign-off)
     - 0
     - +10.1 fast (sign-off)
     - 53 left by CUGR (top-r13), cleared by detailed route
     - 0 after the ECO's reroute
     - 3,917.6 (sign-off ``placement``; 25,659 cells)
     - `Top back end <bpu_top/top_back_end.rst>`_, `signoff_top_r14.txt <bpu_top/signoff_top_r14.txt>`_, `flat_top_r14.txt <bpu_top/flat_top_r14.txt>`_
   * - top-r15
     - bpu_top
     - make top-final from the floorplan stage on against bank-r18's views (commit 35ff004): ECO round (325 slew buffers, whole reroute), GDS, hand-off views, whole sign-off: SIGNOFF PASS (VDD IR drop 1.542%); flat timing met, loop skew -32.4 ps over the plan's 30 ps at the slow corner; hold buffers 8.44% of cell area
     - +29.1 (sign-off)
     - 0
     - +9.2 fast (sign-off)
     - 51 left by CUGR, cleared by detailed route
     - 0 after detailed route and after the ECO's reroute
     - 3,929.5 (sign-off ``placement``; 25,720 cells)
     - `Top back end <bpu_top/top_back_end.rst>`_, `signoff_top_r15.txt <bpu_top/signoff_top_r15.txt>`_, `flat_top_r15.txt <bpu_top/flat_top_r15.txt>`_
   * - top-r16
     - bpu_top
     - top-r15's ECO database, eco_slew with the partition clock balance swaps (3 buffers to SLVT), final, GDS, whole sign-off: SIGNOFF PASS; flat timing and clock report pass, loop skew -21.0 ps
     - +29.1 (sign-off)
     - 0
     - +9.2 fast (sign-off)
     - as top-r15
     - 0
     - 3,929.5 (25,720 cells)
     - `Top back end <bpu_top/top_back_end.rst>`_, `signoff_top_r16.txt <bpu_top/signoff_top_r16.txt>`_, `flat_top_r16.txt <bpu_top/flat_top_r16.txt>`_
   * - top-r17
     - bpu_top
     - ``make signoff`` from an empty build folder in a fresh clone of commit f0b9062, on bank-r19: every stage from synthesis, ECO round (349 slew and 4 hold buffers, whole reroute), no balance swap (clock pins 1.2 ps apart), whole sign-off run SIGNOFF PASS (29 groups), flat timing, clock report, scan shift, four-state run and IR split pass; loop skew -19.2 ps; hold buffers 8.41% of cell area
     - +40.2 (sign-off)
     - 0
     - +8.1 fast (sign-off)
     - 51 left by CUGR, cleared by detailed route
     - 0 after detailed route and after the ECO's reroute
     - 3,926.2 (sign-off ``placement``)
     - `clean_build_signoff.txt <clean_build_signoff.txt>`_, `signoff_top_r17.txt <bpu_top/signoff_top_r17.txt>`_, `flat_top_r17.txt <bpu_top/flat_top_r17.txt>`_, `release_top_r17.txt <bpu_top/release_top_r17.txt>`_
   * - top-r18
     - bpu_top
     - the same ``make signoff`` as bank-r20, on bank-r20: repeatable place stage (mirroring on the database read afresh, 7,679 cells, global route slow WNS -10.9 ps as top-r15), ECO extraction in a session of its own, ECO round (325 slew buffers, 17 resized cells, no hold buffer, 980 nets with changed pins, whole reroute to 0 violations in 54 min), balance swap of the east clock buffers (pins 14.5 ps apart, then 3.3 ps), whole sign-off run SIGNOFF PASS (29 groups), flat timing, clock report, scan shift, four-state run and IR split pass; loop skew -21.0 ps slow, -23.6 ps fast; hold buffers 8.44% of cell area
     - +24.8 (sign-off)
     - 0
     - +9.2 fast (sign-off)
     - as top-r15
     - 0 after detailed route and after the ECO's reroute
     - 3,929.5 (sign-off ``placement``)
     - `clean_build_signoff_r20_r18.txt <clean_build_signoff_r20_r18.txt>`_, `signoff_top_r18.txt <bpu_top/signoff_top_r18.txt>`_, `flat_top_r18.txt <bpu_top/flat_top_r18.txt>`_
   * - top-r19
     - bpu_top
     - the build of bank-r21 (runs/build_r21_r19.txt), on bank-r21, with the ECO in three steps (round, route in sessions of their own, extraction and swaps): ECO round as top-r18's (325 slew buffers, 17 resized cells, 980 nets with changed pins); two route attempts on the touched nets stopped on DRT-1231 at untouched flops (runs/bpu_top/eco_touched_top_r19.txt), then every net from the guides to 0 violations in 47 min, pass for pass as top-r18; whole sign-off run SIGNOFF PASS (29 groups), flat timing, clock report, scan shift, four-state run and IR split pass; every figure equal to top-r18's
     - +24.8 (sign-off)
     - 0
     - +9.2 fast (sign-off)
     - as top-r15
     - 0 after detailed route and after the ECO's reroute
     - 3,929.5 (sign-off ``placement``)
     - `build_r21_r19.txt <build_r21_r19.txt>`_, `signoff_top_r19.txt <bpu_top/signoff_top_r19.txt>`_, `eco_touched_top_r19.txt <bpu_top/eco_touched_top_r19.txt>`_
   * - top-r20
     - bpu_top
     - every stage from synthesis against bank-r24's views (runs/build_r24_r20.txt): ECO round of 352 slew buffers and 25 resized cells (876 nets with changed pins); the one touched-net attempt stopped on DRT-1231 at an untouched flop (runs/bpu_top/eco_touched_top_r20.txt), then every net from the guides to 0 violations; whole sign-off run SIGNOFF PASS (29 groups); flat timing meets setup and hold, the loop skew misses the plan's budget (+42.0 ps slow, +44.4 ps fast, against 30 ps); scan shift on the final databases, four-state run and IR split pass
     - +30.9 (sign-off); +10.4 flat
     - 0
     - +9.6 fast (sign-off); +6.8 flat
     - 53 after global route, cleared by detailed route
     - 0 after detailed route and after the ECO's reroute
     - 3,904.9 (sign-off; 25,531 cells)
     - `build_r24_r20.txt <build_r24_r20.txt>`_, `signoff_top_r20.txt <bpu_top/signoff_top_r20.txt>`_, `eco_touched_top_r20.txt <bpu_top/eco_touched_top_r20.txt>`_
   * - top-r21
     - bpu_top
     - every stage from floorplan against bank-r27's views (runs/build_r27_r21.txt); global route stopped three times on RSZ-0074 until the second repair_design read placement estimates (d66ec0b); the pair balance placed no delay cell (+1.5 and +1.0 ps); ECO round of 257 slew pins (962 nets with changed pins), every net routed again (ECO_TOUCHED_ATTEMPTS 0), no clock swap (pins 0.5 ps apart); whole sign-off run SIGNOFF OPEN, 28 groups passing, levels open on the partition; flat timing meets setup, hold and the loop skew (-25.4 ps slow, -14.5 ps fast); clock report passes
     - +17.4 (sign-off); +8.8 flat
     - 0
     - +7.1 fast (sign-off); +2.9 flat
     - 63 after global route, cleared by detailed route
     - 0 after detailed route and after the ECO's reroute
     - 3,884.7 (sign-off; 25,608 cells)
     - `build_r27_r21.txt <build_r27_r21.txt>`_, `signoff_top_r21.txt <bpu_top/signoff_top_r21.txt>`_, `Top back end <bpu_top/top_back_end.rst>`_
   * - top-r22
     - bpu_top
     - every stage from synthesis against bank-r29's views (runs/build_r29_r22.txt); global route stopped three times (EST-0104 after a balance cell was taken out, then signal 11 twice after the second repair_design) and was mended (7dce502, fc36e30, 1029738); the pair balance placed no delay cell (+4.2 and +3.8 ps); ECO round of 313 slew pins (911 nets with changed pins), every net routed again to 0 violations; clock swap set 1 left the pins 3.1 ps apart; whole sign-off run SIGNOFF PASS (29 groups); flat timing on both sign-off netlists meets setup, hold and the loop skew (+21.1 ps slow, +19.9 ps fast); clock report, scan shift, four-state run, IR split and the bad-input runs pass
     - +30.3 (sign-off); +12.4 flat
     - 0
     - +9.7 fast (sign-off); +6.6 flat
     - 52 after global route, cleared by detailed route
     - 0 after detailed route and after the ECO's reroute
     - 3,879.7 (sign-off; 25,570 cells)
     - `build_r29_r22.txt <build_r29_r22.txt>`_, `signoff_top_r22.txt <bpu_top/signoff_top_r22.txt>`_, `Top back end <bpu_top/top_back_end.rst>`_
   * - top-r23
     - bpu_top
     - every stage from floorplan against bank-r32's views (runs/build_r32_r23.txt), rail stack M3 pads 38 nm tall in the grid stage; a trial on bank-r30's views had stopped in global route on EST-0104 after a kept balance cell (mended in 6e70fad); here the pair balance placed no cell (+0.9 and +0.6 ps); ECO round of 314 slew pins (957 nets with changed pins), every net routed again to 0 violations; first sign-off run SIGNOFF FAIL on slew (0.356 ns at two scan flops' outputs), ECO slew stage run again with the flops' SLVT swaps (af3d0c7); whole sign-off run SIGNOFF PASS (29 groups), release run 30; layout rules over the whole GDS pass; flat timing on both sign-off netlists meets setup, hold and the loop skew (+22.4 ps slow, +17.8 ps fast); clock report, scan shift, four-state run, IR split and the bad-input runs pass
     - +22.0 (sign-off); +5.7 flat
     - 0
     - +11.0 fast (sign-off); +4.1 flat
     - 41 after global route, cleared by detailed route
     - 0 after detailed route and after the ECO's reroute
     - 3,898.3 (sign-off; 25,707 cells)
     - `build_r32_r23.txt <build_r32_r23.txt>`_, `signoff_top_r23.txt <bpu_top/signoff_top_r23.txt>`_, `release_top_r23.txt <bpu_top/release_top_r23.txt>`_, `Top back end <bpu_top/top_back_end.rst>`_
