Muskingum-BPU releases
======================

Release 1.3
-----------

Release 1.3 is release 1.2's design, on the same RTL (``fe77dc0``), with
its layout mended where it broke the kit's rules. It is the build of runs
bank-r32 and top-r23 (``runs/build_r32_r23.txt``), made on 2026-12-26 in
the main checkout's build folder, which was empty at the start. Both
levels are signed off and their release runs pass. It is tagged ``v1.3``.

- Each partition VDD strap that crosses the SRAM row is two rectangles
  (0.408 um below, 0.12 um over the row), where one polygon had stepped in
  width, and every rail stack's M3 pad is 38 nm tall at both levels.
- The 14 nets into the partition SRAMs' read address pins are routed at
  twice the spacing on M4 and M5.
- ``make check-layout-rules`` measures the kit's edge-length dependent
  spacing on M2, M3, M8 and M9 and the bends of M4 to M7 over each level's
  whole GDS, and passes on this build.

Release 1.3 runs
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Whole sign-off run
     - Release run (``--release``)
   * - ``bpu_bank``
     - SIGNOFF PASS, 29 groups, 08:19 to 08:27 UTC
       (``runs/bpu_bank/signoff_bank_r32.txt``)
     - SIGNOFF PASS, 30 groups, 08:30 to 08:40 UTC
       (``runs/bpu_bank/release_bank_r32.txt``)
   * - ``bpu_top``
     - SIGNOFF PASS, 29 groups, 10:41 to 11:01 UTC
       (``runs/bpu_top/signoff_top_r23.txt``)
     - SIGNOFF PASS, 30 groups, 10:41 to 11:18 UTC
       (``runs/bpu_top/release_top_r23.txt``)

The project's own checks ran on this build and pass: flat timing in both
modes at the slow and fast corners on both levels' sign-off netlists and
extracted parasitics, the clock report, the layout rules over both GDS
files, scan shift through all 24 chains of the final databases, the
four-state run, the cell and outline checks, hold buffers by path group
and the IR split, and the bad-input runs of the flat and own checks
(``runs/build_r32_r23.txt``). The test command passed in a fresh clone
with an empty HOME at ``af3d0c7`` in 9 min 4 s, beside the top's sign-off
runs.

Figures of 1.3
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Partition (bank-r32)
     - Top (top-r23)
   * - Setup at SS
     - >= 0
     - +4.3 ps
     - +22.0 ps
   * - Hold at FF
     - >= 0
     - +4.1 ps
     - +11.0 ps
   * - Slew at SS
     - 0.32 ns
     - 0.245 ns
     - 0.312 ns
   * - Clock slew at TT
     - 60 ps
     - 35.6 ps
     - 38.5 ps
   * - Static IR drop (VDD, VSS)
     - 0.5% and 2.5%, 3% summed
     - 0.472%, 0.359%
     - 1.470%, 2.390%; 2.862% summed
   * - Power at TT on the workload
     -
     - 40.2 mW
     - 206.8 mW in all
   * - Flat timing of both levels, both modes, slow and fast
     - >= 0
     -
     - setup +5.7 ps, hold +4.1 ps, S2 loop +112.2 ps
   * - Insertion and flat skew across both levels
     - 595 ps, 100 ps
     -
     - 408.5 ps, 80.1 ps
   * - Loop skew after the intended offsets (the plan's budget)
     - 30 ps
     -
     - +22.4 ps slow, +17.8 ps fast
   * - Layout rules measured over the whole die
     - no gap or bend
     - 0
     - 0
   * - Hold-buffer area
     - under 10%
     - 4.20%
     - 8.29%
   * - SLVT share of cells
     - 32%
     - 11.3%
     - 11.5%
   * - Die area
     - 7,450 and 68,120 um2
     - 7,446.3 um2
     - 67,417.9 um2

Open in 1.3
~~~~~~~~~~~

- Sign-off's drc reads a sample of a large die's windows, and the deck it
  runs does not class gaps by edge length (``drc_coverage``, a tool item in
  ``signoff/pending``). ``make check-layout-rules`` stands in for the rules
  it measures; M1, corner-to-corner gaps and the deck's other rules outside
  the sampled windows are not measured over the whole die.
- The top's ECO cannot reroute only the touched nets with the installed
  router (``eco_reroute``, a tool item), and the build routes every net
  again after the cell round. It was not tried again for this release.
- The partition's margins are thinner than in 1.2: setup +4.3 ps at SS
  and hold +4.1 ps at FF, against +7.0 and +6.6 ps; flat hold at FF is
  +4.1 ps.
- The top's worst data slew at SS, 0.312 ns, lies within 8 ps of the
  limit.
- The build was made in the main checkout's build folder, with the
  partition's stages at three commits of its flow and the top's ECO stages
  run again after a mend; it was not repeated from an empty build folder
  in a fresh clone.
- Scan paths take the largest share of hold buffers at both levels (1,110
  of 1,318 in the partition, 1,830 of 3,168 at the top).

Release 1.2
-----------

Release 1.2 is the branch predictor ``bpu_top`` with four instances of the
hardened partition ``bpu_bank``, in ASAP7 at 900 MHz, on the RTL of
``fe77dc0`` (every BTB write waits for a probe of its set; "RTL freeze" in
the README). It is the build of runs bank-r29 and top-r22
(``runs/build_r29_r22.txt``), made on 2026-12-25 in the main checkout's
build folder, every stage of both levels from synthesis, not in a fresh
clone with an empty build folder: the top's global route was mended three
times during the build, and a make at the tagged commit finds nothing to
rebuild. Both levels are signed off and their release runs pass. It is
tagged ``v1.2``; the commits after the build change records and documents
only.

Release 1.2 runs
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Whole sign-off run
     - Release run (``--release``)
   * - ``bpu_bank``
     - SIGNOFF PASS, 29 groups, 06:50 to 07:00 UTC
       (``runs/bpu_bank/signoff_bank_r29.txt``)
     - SIGNOFF PASS, 30 groups, 07:27 to 07:40 UTC
       (``runs/bpu_bank/release_bank_r29.txt``)
   * - ``bpu_top``
     - SIGNOFF PASS, 29 groups, 08:51 to 09:18 UTC
       (``runs/bpu_top/signoff_top_r22.txt``)
     - SIGNOFF PASS, 30 groups, 09:22 to 09:48 UTC
       (``runs/bpu_top/release_top_r22.txt``)

The project's own checks ran on this build and pass: flat timing in both
modes at the slow and fast corners on both levels' sign-off netlists and
extracted parasitics, the clock report, scan shift through all 24 chains
of the final databases, the four-state run, the cell and outline checks,
hold buffers by path group and the IR split, and the bad-input runs of
the flat and own checks (``runs/build_r29_r22.txt``). The test command
passed in a fresh clone with an empty HOME at ``248f3dd`` in 6 min 13 s.

Figures of 1.2
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Partition (bank-r29)
     - Top (top-r22)
   * - Setup at SS
     - >= 0
     - +7.0 ps
     - +30.3 ps
   * - Hold at FF
     - >= 0
     - +6.6 ps
     - +9.7 ps
   * - Slew at SS
     - 0.32 ns
     - 0.259 ns
     - 0.308 ns
   * - Clock slew at TT
     - 60 ps
     - 33.1 ps
     - 37.7 ps
   * - Static IR drop (VDD, VSS)
     - 0.5% and 2.5%, 3% summed
     - 0.472%, 0.359%
     - 1.538%, 2.390%; 2.862% summed
   * - Power at TT on the workload
     -
     - 40.2 mW
     - 206.8 mW in all
   * - Flat timing of both levels, both modes, slow and fast
     - >= 0
     -
     - setup +12.4 ps, hold +6.6 ps, S2 loop +111.5 ps
   * - Insertion and flat skew across both levels
     - 595 ps, 100 ps
     -
     - 405.7 ps, 80.5 ps
   * - Loop skew after the intended offsets (the plan's budget)
     - 30 ps
     -
     - +21.1 ps slow, +19.9 ps fast
   * - Hold-buffer area
     - under 10%
     - 4.36%
     - 7.89%
   * - SLVT share of cells
     - 32%
     - 11.2%
     - 11.4%
   * - Die area
     - 7,450 and 68,120 um2
     - 7,446.3 um2
     - 67,417.9 um2

Delivered in 1.2
~~~~~~~~~~~~~~~~

The views of release 1.0's list below, built by the same targets from this
build. The partition's committed views in ``handoff/`` are bank-r29's
(``32f8faf``), which sign-off's ``rebuilt`` group checks.

Open in 1.2
~~~~~~~~~~~

- The partition's layout breaks two of the kit's rules that sign-off's
  sampled drc windows do not cover. Its 13 VDD straps over the SRAM row
  step in width at the SRAM halo (M5.AUX.3, M5 may not bend), and its rail
  stacks' M3 pads are 34 nm tall: in bank-r30, whose flow differs only in
  the straps, 603 signal wires ran 21 nm from their sides, where the kit
  asks 25 nm. Release 1.2's GDS itself was not measured again
  (``runs/bpu_bank/layout_rules_bank.txt``). Both are mended in 1.3.
- The top's ECO cannot reroute only the touched nets with the installed
  router (``eco_reroute``, a tool item in ``signoff/pending``): on top-r21's
  round the one attempt stopped on DRT-1231 at two untouched flops after
  60 minutes (``runs/bpu_top/eco_touched_top_r21.txt``). The build routes
  every net again after the cell round (39 minutes in top-r22).
- The build was not repeated from an empty build folder in a fresh clone.
- Scan paths take the largest share of hold buffers at both levels (1,132
  of 1,370 in the partition, 1,820 of 2,998 at the top).
- The top's worst data slew at SS, 0.308 ns, lies within 12 ps of the
  0.32 ns limit (three pins over the flow's own 280 ps limit after the
  ECO, ``runs/bpu_top/top_back_end.rst``, "Run top-r22").

Between releases 1.1 and 1.2
----------------------------

A later ``make signoff`` from an empty
build folder (clone of ``be719e8``, moved to ``895739f`` before the top's
stages; runs bank-r20 and top-r18, ``runs/clean_build_signoff_r20_r18.txt``)
built both levels with a top place stage that repeats run to run and with
the top's ECO extraction in a session of its own. Both levels end SIGNOFF
PASS with 29 groups (top setup +24.8 ps at SS, hold +9.2 ps at FF), and
flat timing and the project's own checks pass; no release run was made on
it. The top's ECO still routes every net again after its cell round: a
reroute of only the touched nets now gets through two passes and then
stops on DRT-1231 (``runs/bpu_top/eco_touched_top_r17.txt``).

A build of ``7f41ecb`` from an empty build folder on a machine with empty
caches (runs bank-r21 and top-r19, ``runs/build_r21_r19.txt``) split the
top's ECO into a round, a route in sessions of its own and an extraction
with threshold swaps. Its route tried the touched nets twice, the second
time with the wires around the pins of the first stop destroyed too; both
attempts stopped on DRT-1231 at untouched flops
(``runs/bpu_top/eco_touched_top_r19.txt``), and the route of every net
followed. Both levels end SIGNOFF PASS with 29 groups, and every sign-off,
flat and clock figure equals that of bank-r20 and top-r18. No release run
was made on it.

A build from an empty build folder after the RTL change of ``a5099c1``
(runs bank-r24 and top-r20, ``runs/build_r24_r20.txt``), in which writes
of one branch in the partition's merge buffer land in arrival order and in
one way, ends SIGNOFF PASS with 29 groups at both levels (top setup +30.9
ps at SS, hold +9.6 ps at FF), and both release runs pass with 30 groups
(``runs/bpu_bank/release_bank_r24.txt``, ``runs/bpu_top/release_top_r20.txt``). Flat timing meets setup
and hold, but the plan's loop skew budget is missed (+42.0 ps slow, +44.4
ps fast, against 30 ps), so the design as a whole is not signed off and no
release was cut from that build.

The RTL change of ``fe77dc0`` (every BTB write probed) was laid out as
bank-r27 and top-r21 (``runs/build_r27_r21.txt``). Flat timing meets setup,
hold and the loop skew budget (-25.4 ps slow, -14.5 ps fast), and the top
ends SIGNOFF OPEN with 28 groups on the partition alone, which misses setup
by 6.9 ps into one SRAM's read address and its die goal by 1 um2. No
release run was made and no release was cut from that build.

Release 1.1
-----------

Release 1.1 is the branch predictor ``bpu_top`` with four instances of the
hardened partition ``bpu_bank``, in ASAP7 at 900 MHz, from the RTL frozen
at commit ``4828ad5``, built by one ``make signoff`` from an empty build
folder in a fresh clone of commit ``f0b9062`` (runs bank-r19 and top-r17,
2026-12-23, 221 min 53 s, exit status 0). Both levels are signed off and
their release runs pass. It is tagged ``v1.1``; the commits between
``f0b9062`` and the tag change records, documents, the text of a
pending row and two trial scripts under ``runs/`` only.

Release 1.1 runs
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Whole sign-off run (inside ``make signoff``)
     - Release run (``--release``)
   * - ``bpu_bank``
     - SIGNOFF PASS, 29 groups (``runs/bpu_bank/signoff_bank_r19.txt``)
     - SIGNOFF PASS, 30 groups, 15:48 to 15:55 UTC
       (``runs/bpu_bank/release_bank_r19.txt``)
   * - ``bpu_top``
     - SIGNOFF PASS, 29 groups (``runs/bpu_top/signoff_top_r17.txt``)
     - SIGNOFF PASS, 30 groups, 15:48 to 16:08 UTC
       (``runs/bpu_top/release_top_r17.txt``)

The project's own checks ran in the same ``make signoff`` and pass: flat
timing in both modes at the slow and fast corners on both levels' extracted
parasitics, the clock report, scan shift through all 24 chains, the
four-state run, the cell and outline checks and the IR split, each with its
bad-input run (``runs/bpu_top/flat_top_r17.txt``). The stage times and the
comparison with the earlier builds are in ``runs/clean_build_signoff.txt``.

Figures of 1.1
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Partition (bank-r19)
     - Top (top-r17)
   * - Setup at SS
     - >= 0
     - +1.2 ps
     - +40.2 ps
   * - Hold at FF
     - >= 0
     - +4.2 ps
     - +8.1 ps
   * - Slew at SS
     - 0.32 ns
     - 0.256 ns
     - 0.310 ns
   * - Clock slew at TT
     - 60 ps
     - 36.4 ps
     - 48.2 ps
   * - Static IR drop (VDD, VSS)
     - 0.5% and 2.5%, 3% summed
     - 0.424%, 0.490%
     - 1.542%, 2.398%; 2.888% summed
   * - Power at TT on the workload
     -
     - 40.4 mW
     - 207.3 mW in all
   * - Flat timing of both levels, both modes, slow and fast
     - >= 0
     -
     - setup +7.0 ps, hold +4.2 ps, S2 loop +52.6 ps
   * - Insertion and flat skew across both levels
     - 595 ps, 100 ps
     -
     - 390.4 ps, 67.2 ps
   * - Loop skew after the intended offsets (the plan's budget)
     - 30 ps
     -
     - -19.2 ps slow, -15.6 ps fast
   * - Hold-buffer area
     - under 10%
     - 3.76%
     - 8.41%
   * - SLVT share of cells
     - 32%
     - 11.7%
     - 11.6%
   * - Die area
     - 7,450 and 68,120 um2
     - 7,362.7 um2
     - 67,021.9 um2

Delivered in 1.1
~~~~~~~~~~~~~~~~

The views of release 1.0's list below, built by the same targets from this
build. The partition's committed views in ``handoff/`` equal the rebuilt
ones but for their header line, which sign-off's ``rebuilt`` group checks.

Open in 1.1
~~~~~~~~~~~

- The top's ECO cannot reroute only the touched nets with the installed
  router (``eco_reroute``, a tool item in ``signoff/pending``), and routes
  the whole database again after its cell round (37 min on 8 threads in
  top-r17). Traced after the release build: rerouting a set of nets,
  also with new buffers, works at the top, but an extraction in the same
  session leaves the router reading the wires as broken
  (``runs/bpu_top/eco_reroute_top_r16.txt``); extracting in a session of
  its own should fix the stage, and is not made.
- The top's build is not bit for bit repeatable: the mirroring step of
  its place stage gives 7,679 or 7,680 mirrored cells from run to run on
  the same input database, and top-r17 differs from top-r15 from there on
  (``runs/bpu_top/place_repeat.txt``).
- Scan paths take the largest share of hold buffers at both levels (1,010
  of 1,166 in the partition, 1,852 of 3,234 at the top).

Release 1.0
-----------

Release 1.0 is the branch predictor ``bpu_top`` with four instances of the
hardened partition ``bpu_bank``, in ASAP7 at 900 MHz, from the RTL frozen
at commit ``4828ad5``. The partition meets the release bars. The top meets
every sign-off group but one: its static IR drop is over the top's share,
so its release run fails on ``ir`` alone, and one of the project's own
checks, the top's hold-buffer area, misses by 0.62 points. The release is
tagged ``v1.0`` with these items open; they are named below and in the
README. Figures are those of runs bank-r9 and top-r12.

Release 1.0 runs
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Build
     - Whole sign-off run
     - Release run (``--release``)
   * - ``bpu_bank``
     - ``make bank-signoff`` from an empty build folder, commit ``c7945b5``
       (partition flow unchanged since), 52 min on 6 threads; views
       byte-equal to the committed ones
     - SIGNOFF PASS, 29 groups
     - SIGNOFF PASS, 30 groups (``runs/bpu_bank/clean_build_bank.txt``)
   * - ``bpu_top``
     - top-r12: ``make`` from an empty top build folder (commits ``096ac6a``
       to ``62c75bc``), then ``make signoff`` on that build folder
     - SIGNOFF OPEN, 28 groups pass, ``ir`` open, at commit ``d227467``
       (``runs/bpu_top/signoff_top_r12.txt``)
     - SIGNOFF FAIL, 29 groups pass, ``ir`` fails
       (``runs/bpu_top/release_top_r12.txt``)

``make signoff`` ran every step on the build folder that ``make`` had
filled in this checkout that day; it was not one run from an empty build
folder. The partition was rebuilt from an empty folder, and the top from an
empty top folder against the committed partition views, which the
partition's rebuild reproduced byte for byte.

Delivered in 1.0
~~~~~~~~~~~~~~~~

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

Figures of 1.0
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Partition (bank-r9)
     - Top (top-r12)
   * - Setup at SS
     - >= 0
     - +3.7 ps
     - +23.1 ps
   * - Hold at FF
     - >= 0
     - +1.2 ps
     - +0.3 ps
   * - Slew at SS
     - 0.32 ns
     - 0.274 ns
     - 0.307 ns
   * - Static IR drop
     - 0.5% and 2.5%
     - 0.424%
     - **4.779%** VDD, **2.683%** VSS
   * - Power at TT on the workload
     -
     - 40.4 mW
     - 208.0 mW in all
   * - Flat timing of both levels, both modes, slow and fast
     - >= 0
     -
     - setup +6.6 ps, hold +0.3 ps, S2 loop +51.1 ps
   * - Insertion and flat skew across both levels
     - 595 ps, 100 ps
     -
     - 414.7 ps, 83.6 ps
   * - Hold-buffer area
     - under 10%
     - 4.80%
     - **10.62%**

Open in 1.0
~~~~~~~~~~~

- The top's IR drop, 4.779% on VDD and 2.683% on VSS against 2.5%. The
  sign-off analysis joins each partition's current to its 0.12 um M5
  supply pins on the row through its centre, and most of the VDD drop
  falls on those pins. Partition straps every 1.8 um read 2.0% on the
  placement estimate, but the partition then lost too much routing to the
  added via stacks (-156.9 ps after global route); a finer pitch with fewer
  via stacks is the next step (``runs/bpu_top/ir_grid_trials.txt``).
- The top's hold buffers take 10.62% of its cell area against 10%: the
  global-route stage repaired hold on CUGR's routes with 3,299 buffers,
  where the default router's routes needed 2,113 (top-r11). CUGR is kept
  because the default router's detours broke the slew limit at sign-off.
- Top hold is met by 0.3 ps at FF, on a scan shift path.
- The top's ECO cannot reroute only the touched nets with the installed
  router (``eco_reroute``), and routes the whole database again instead.
