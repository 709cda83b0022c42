Muskingum-BPU interface and behaviour
=====================================

This note specifies what is seen at the ports and registers of ``bpu_top``
cycle by cycle, fully enough to build a reference model and a testbench from
it. It also fixes the partition interface between ``bpu_top`` and its four
``bpu_bank`` instances, because the lookup timing depends on it.

All core-domain behaviour is stated per rising edge of ``clk``. "Cycle c" is
the clock period that ends with edge c+1. A register "set at the end of c" is
visible during c+1. Unless a rule says otherwise, every register holds its
value.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, synchronous to ``pclk``
   * - ``redirect_valid``
     - in
     - 1
     - redirect request (no ready)
   * - ``redirect_pc``
     - in
     - 48
     - restart address
   * - ``redirect_checkpoint``
     - in
     - 36
     - [31:0] path history, [35:32] return-stack pointer
   * - ``retire_valid``, ``retire_ready``
     - in, out
     - 1, 1
     - retire handshake; a transfer happens when both are high
   * - ``retire_record0``, ``retire_record1``
     - in
     - 112 each
     - two retired branch records, record0 older
   * - ``pred_valid``, ``pred_ready``
     - out, in
     - 1, 1
     - prediction handshake
   * - ``pred_count``
     - out
     - 2
     - number of blocks in the prediction, 1 or 2
   * - ``pred_startN``
     - out
     - 48
     - block N start address (N = 0, 1)
   * - ``pred_endN``
     - out
     - 6
     - offset of the block's last byte in its 64-byte line
   * - ``pred_typeN``
     - out
     - 3
     - type of the branch that ends the block, 0 if none
   * - ``pred_takenN``
     - out
     - 1
     - the ending branch is predicted taken
   * - ``pred_wayN``
     - out
     - 2
     - BTB way that gave the ending branch
   * - ``pred_dir_hitN``, ``pred_dir_ctrN``
     - out
     - 1, 2
     - tagged direction table hit and its counter (0 on a miss)
   * - ``pred_base_ctrN``
     - out
     - 2
     - base counter read for a conditional ending branch, else 0
   * - ``pred_ind_hitN``
     - out
     - 1
     - indirect table hit used for the ending branch
   * - ``pred_checkpointN``
     - out
     - 36
     - history and stack pointer from before the block's ending branch
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - APB completion and error
   * - ``fetch_in``, ``fetch_out``
     - in, out
     - 528 each
     - instruction fetch data bus, two cycles from pin to pin
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 20, 20
     - scan; ``scan_out`` is low in the RTL and driven after chain insertion

Blocks, offsets and types
-------------------------

A fetch block lies within one 64-byte line. A branch is named by the address
of its last byte, so a block ends at its branch. Offsets are bits [5:0] of
such an address.

.. list-table::
   :header-rows: 1

   * - Type code
     - Branch type
   * - 0
     - none (invalid)
   * - 1
     - conditional
   * - 2
     - jump
   * - 3
     - call
   * - 4
     - return
   * - 5
     - indirect jump
   * - 6
     - indirect call
   * - 7
     - not used; a record with type 0 or 7 is ignored

Types 1 to 3 are direct. A counter is a 2-bit saturating counter that
predicts taken when its bit 1 is set. ``inc(x)`` and ``dec(x)`` saturate at 3
and 0, and ``train(x, t)`` is ``inc(x)`` when ``t`` is 1, else ``dec(x)``.

Hash functions
--------------

``pc`` is a 48-bit address and ``h`` the 32-bit path history.

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
   * - ``term(pc, target)``
     - ``pc[15:0] ^ {target[7:0], target[15:8]}``
   * - ``push(h, pc, target)``
     - ``{h[29:0], 2'b00} ^ {16'h0, term(pc, target)}``
   * - ``dir_index(pc, h)``
     - ``pc[14:8] ^ h[6:0] ^ h[13:7]`` (7 bits)
   * - ``dir_tag(pc, h)``
     - ``pc[25:15] ^ h[24:14]`` (11 bits)
   * - ``ind_index(pc, h)``
     - ``pc[13:6] ^ h[7:0] ^ h[15:8]`` (8 bits)
   * - ``ind_tag(pc, h)``
     - ``pc[28:14] ^ h[30:16]`` (15 bits)
   * - BTB bank, set, tag
     - ``pc[7:6]``, ``pc[14:8]``, ``pc[24:15]``
   * - base bank, row, slot
     - ``pc[6]``, ``pc[13:7]``, ``pc[5:1]``

The lookup uses its own start address as ``pc`` in ``dir_index``,
``dir_tag``, ``ind_index`` and ``ind_tag``. Training uses the address of the
branch that was branch 1 of that lookup, which lies in the same 64-byte
line, so both give the same values.

Table formats
-------------

Every table is one or more 128x64 1R1W SRAMs. A BTB entry (one way of one
set):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - tag, ``pc[24:15]`` of the branch
   * - [15:10]
     - ``off1``, offset of branch 1
   * - [18:16]
     - ``type1``
   * - [36:19]
     - ``tgt1``, target of branch 1, bits [17:0]
   * - [42:37]
     - ``off2``, offset of branch 2 in branch 1's target line
   * - [45:43]
     - ``type2``, 0 when there is no branch 2
   * - [63:46]
     - ``tgt2``, target of branch 2, bits [17:0]

A target is relative to the 256 KiB region of its own branch: the full
target is ``{branch[47:18], tgt}``.

A direction-table row holds four ways of 16 bits, way w at bits
[16w+15:16w]. A way holds ``ctr1`` at [1:0] (branch 1 of BTB way w),
``ctr2`` at [3:2] (branch 2 of BTB way w), an 11-bit tag at [14:4] and a
valid bit at [15].

An indirect entry holds the target at [47:0], a 15-bit tag at [62:48] and a
valid bit at [63]. Even indices live in ``u_ind0`` and odd ones in
``u_ind1``, at row ``index[7:1]``.

A base row holds 32 counters, slot s at bits [2s+1:2s]. Bank 0 is
``u_base0`` and bank 1 is ``u_base1``.

A read and a write of the same row in the same cycle are allowed, and the
read returns the row as it was before the write.

Reset and table clear
---------------------

``rst_n`` is registered at the pin. The core domain is in reset in every
cycle in which that register (``rst_q``) is low, and every core register
takes its reset value at the end of such a cycle. Registers reset to zero
unless stated. The partitions' ``rst_n`` is driven by ``rst_q``, so they are
in reset in exactly the same cycles.

A clear counter ``k`` (0 to 128) is reset to 0. In every cycle out of reset
with ``k < 128``, row ``k`` of every SRAM is written (BTB, direction and
indirect tables with zeros, base tables with ``64'hAAAA_AAAA_AAAA_AAAA``,
which is every counter at 2, weakly taken), and ``k`` increments. The clear
is done when ``k = 128``. A row read in cycle c counts as cleared when its
row number is below the value of ``k`` during c. Data read from a row that is
not cleared is replaced: a BTB way or direction way reads as invalid, an
indirect entry misses, and a base counter reads 2.

In reset, ``pred_valid`` and ``retire_ready`` are low. ``retire_ready`` stays
low until the clear is done. A redirect sampled at the pin in a cycle in
which ``rst_q`` is low is lost. A redirect in the first cycle after reset is
accepted, and lookups run during the clear. A transfer accepted in the cycle
in which ``rst_n`` first falls at the pin (``rst_q`` still high) is accepted
and then discarded by the reset.

Lookup pipeline
---------------

A lookup passes through four stages:

* S0 (top): the start address, ``dir_index`` and ``dir_tag`` are driven to
  all four partitions and the bank enable to one, and the indirect table is
  read. The address goes unregistered to the SRAM read ports.
* S1 (partition): the selected bank reads its four ways and its direction
  row, selects branch 1, and registers its result. The top compares the
  indirect entry and registers the result.
* S2 (top): bank select, branch decisions, next address, history and
  return-stack update, base-table reads. The next lookup's S0 is in the same
  cycle.
* S3 (top): the base counters arrive and may trim the prediction. At the end
  of S3 the prediction is registered to the output.

Each lookup carries its start address ``pc``, the history ``h0`` and the
stack pointer ``p0`` that it was started with.

S0 sources
~~~~~~~~~~

In cycle c at most one lookup starts, from the first source that applies:

1. the redirect register (redirect sampled at the pin in cycle c-1, out of
   reset): ``pc = redirect_pc``, ``h0 = checkpoint[31:0]``,
   ``p0 = checkpoint[35:32]``;
2. the restart register (a trim in cycle c-1), with the address, history and
   pointer that the trim gave;
3. the lookup in S2 in cycle c, if that S2 is active: its next address,
   ``h2`` and ``p2`` when it completes, or its own ``pc``, ``h0`` and ``p0``
   when it replays.

A lookup started in cycle c is in S1 in c+1 and in S2 in c+2. It is killed
in S1 by a redirect register valid in c+1 or by a trim in c+1. Its S2 in c+2
is active unless the redirect register is valid in c+2.

An active S2 replays when, at the start of its cycle, both S3 and the output
register hold a prediction. A replay changes nothing but starts the same
lookup again. Otherwise the S2 completes: it loads S3, writes the return
stack and counts.

When no lookup is in flight, nothing starts until a redirect. After reset
the predictor is idle until the first redirect.

S1 in the partition
~~~~~~~~~~~~~~~~~~~

For lookup address ``pc`` with start offset ``pc[5:0]`` the bank reads set
``pc[14:8]``. Way w hits when its set is cleared, ``type1 != 0``, its tag
equals ``pc[24:15]`` and ``off1 >= pc[5:0]``. Branch 1 is the hit with the
lowest ``off1``; among equal offsets the lowest way wins. The tree
pseudo-LRU of the set is touched with that way at the end of S1 (also when
the lookup is killed in S1 or later). Apart from the clear, no entry is
invalidated, so a hit whose branch is not there (another line with the same
``pc[24:6]``, or changed code) is predicted on every lookup until the entry
is replaced.

With the selected entry, ``br1 = {pc[47:6], off1}`` and
``target1 = {pc[47:18], tgt1}``. Branch 2 is usable (``valid2``) when
``type2 != 0`` and ``off2 >= target1[5:0]``; then
``br2 = {target1[47:6], off2}`` and ``target2 = {target1[47:18], tgt2}``.
``next1 = {pc[47:6], end1} + 1`` with ``end1 = off1`` on a hit and 63 on a
miss, and ``next2 = br2 + 1``.

The direction way of the selected BTB way hits when the row read at
``dir_index`` is cleared, the way's valid bit is set, and its tag equals
``dir_tag``. Its counters are ``ctr1`` and ``ctr2``.

S2 decisions
~~~~~~~~~~~~

Let ``r`` be the result of bank ``pc[7:6]``. In the rules below, ``ras[p]``
is return-stack entry p.

On a BTB miss the prediction is one block: start ``pc``, end 63, type 0, not
taken. The next address is ``next1``, and ``h2 = h0``, ``p2 = p0``.

On a hit, branch 1 is predicted taken unless it is conditional, the direction
way hits and ``ctr1 < 2``. A conditional whose direction way misses is taken
as taken here, and checked in S3. Its final target is ``ras[p0]`` for a
return; for an indirect jump or call, the indirect entry's target when the
indirect table hit, else ``target1``; otherwise ``target1``.

* Branch 1 not taken: one block from ``pc`` to ``end1``, type 1, not taken.
  Next address ``next1``. ``h1 = h2 = h0``, ``p1 = p2 = p0``.
* Branch 1 taken: block 0 ends at ``end1`` with ``type1``, taken.
  ``h1 = push(h0, br1, final target 1)``. ``p1 = p0 + 1`` for a call or
  indirect call (entry ``p0 + 1`` is written with ``next1``), ``p0 - 1`` for
  a return, else ``p0``. Pointers wrap modulo 16.

The prediction has two blocks when branch 1 is taken and direct, ``valid2``
holds, ``type2`` is not indirect, the single-block control bit is clear, and
there is no bank conflict. A bank conflict is branch 1 and branch 2 both
conditional with ``pc[6] = target1[6]``. Otherwise the prediction is one
block and the next address is branch 1's final target, with ``h2 = h1`` and
``p2 = p1``.

For two blocks, block 1 starts at ``target1`` and ends at ``off2`` with
``type2``. Branch 2 is predicted taken unless it is conditional, the
direction way hits and ``ctr2 < 2``. Its final target is, for a return,
``next1`` when branch 1 is a call and ``ras[p0]`` otherwise, and ``target2``
for other types.

* Branch 2 taken: next address is its final target,
  ``h2 = push(h1, br2, final target 2)``, ``p2 = p1 + 1`` for a call (entry
  ``p1 + 1`` is written with ``next2``), ``p1 - 1`` for a return, else
  ``p1``.
* Branch 2 not taken: next address ``next2``, ``h2 = h1``, ``p2 = p1``.

Return-stack writes take effect at the end of S2 and only when S2 completes.
Each conditional branch that ends a block of the prediction reads its base
counter in S2, from bank ``br[6]``, row ``br[13:7]``.

S3 trim
~~~~~~~

S3 acts in its first cycle, when the base counters arrive (weakly taken from
a row not cleared at the read). A branch was "assumed" when it is
conditional, taken in S2, and its direction way missed.

* If branch 1 was assumed and its base counter is below 2, the prediction is
  trimmed to one block ending at branch 1, not taken. The restart address is
  ``next1`` with ``h0`` and ``p0``.
* Else, if the prediction has two blocks, branch 2 was assumed and its base
  counter is below 2, block 1 becomes not taken. The restart address is
  ``next2`` with ``h1`` and ``p1``.

A trim kills the lookup in S1 in the same cycle and loads the restart
register. Entries written to the return stack are left as they are; only the
pointer goes back.

Output
~~~~~~

The output register holds one prediction. ``pred_valid`` is high when it holds
one, ``rst_q`` is high and the redirect register is not valid. A prediction is
accepted when ``pred_valid`` and ``pred_ready`` are both high. S3 moves to the
output register at the end of a cycle in which the output register is empty
or accepted, unless the redirect register is valid. An S3 that cannot move in
its first cycle keeps its trimmed form.

The payload ports show the output register's fields whenever they were last
loaded, also while ``pred_valid`` is low, and are zero after reset. Block 1
fields are zero in a one-block prediction.

.. list-table::
   :header-rows: 1

   * - Field
     - Block 0
     - Block 1
   * - start
     - ``pc``
     - ``target1``
   * - end, type, taken
     - as decided
     - as decided
   * - way
     - selected way (0 on a miss)
     - same way
   * - dir_hit, dir_ctr
     - hit and ``ctr1`` (0 on a miss)
     - hit and ``ctr2`` (0 on a miss)
   * - base_ctr
     - counter read for a conditional branch 1, else 0
     - counter read for a conditional branch 2, else 0
   * - ind_hit
     - indirect hit, for an indirect branch 1 only
     - 0
   * - checkpoint
     - ``{p0, h0}``
     - ``{p1, h1}``

Redirect
~~~~~~~~

The redirect register samples the pins every cycle. When it is valid in cycle
c, in that cycle the redirect lookup starts, the lookup in S1 and the S2 are
killed, S3 is emptied, the restart register is dropped, ``pred_valid`` is
low, and the output register is emptied at the end of c. The first
prediction of the new path is valid in cycle c+4, five cycles after the
redirect was at the pin. A prediction accepted in the cycle in which the
redirect is at the pin belongs to the old path, and the core discards it.

The checkpoint of a block is the history and stack pointer from before its
ending branch. To redirect after a branch B that ended a block with
checkpoint ``{p, h}``, the core gives:

* B resolved taken to target T: ``h' = push(h, B, T)``, and ``p' = p + 1``
  for a call or indirect call, ``p - 1`` for a return, else ``p``;
* B resolved not taken: ``h' = h``, ``p' = p``.

A branch that ended no block is restored in the same way from the checkpoint
of the block that holds it. After a predicted branch that is not there, the
core redirects to the byte after the block's end with the block's checkpoint,
as for a branch resolved not taken, and retires no record for it.

A redirect restores the pointer only. Return-stack entries overwritten on
the wrong path are not repaired, and a call that was not predicted pushes
nothing.

Probe slots
~~~~~~~~~~~

The top registers ``lookup_free`` for every cycle: it is high in cycle c when
no lookup in S1 in c-1 survived a redirect in c-1. A partition may use its
way SRAMs' read port in cycle c for a probe when ``lookup_free`` is high and
``lookup_redirect`` (the redirect register's valid bit) is low.

Training
--------

Retire queue
~~~~~~~~~~~~

The queue holds four record pairs. ``retire_ready`` is high when ``rst_q``
is high, the clear is done and fewer than four pairs are queued, counted at
the start of the cycle. One record is processed per cycle, record0 then
record1 of the head pair. Training therefore sustains at most one record per
cycle. Every BTB write waits for a probe of its set in its partition (a
write that meets its branch's pending or draining entry aside). A probe
takes a free read slot and then a compare cycle, in which the partition
inserts no request, so one partition probes at most every other cycle, and
less often while lookups take its read slots. Records whose BTB writes keep
going to one partition are taken at its probe rate, since a request in its
input register waits out each probe compare, in which ``update_ready`` is
low. Predictions do not
wait for training, and a core that retires faster sees ``retire_ready`` low. A record that needs update ports of partitions
waits until all of them are ready, and is then processed in full in one
cycle. A record that is invalid or has type 0 or 7 is processed with no
action. The pair leaves the queue when its second record is processed; a pair
enqueued in cycle c can be processed from c+1.

Record format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - valid
   * - [1]
     - taken, as resolved
   * - [4:2]
     - type
   * - [52:5]
     - pc, address of the branch's last byte
   * - [100:53]
     - target, as resolved
   * - [101]
     - slot: 0 if the branch ended block 0 of its prediction, 1 if block 1
   * - [102]
     - BTB hit: the branch ended a block of its prediction
   * - [104:103]
     - way, from ``pred_wayN``
   * - [105]
     - direction hit, from ``pred_dir_hitN``
   * - [107:106]
     - direction counter, from ``pred_dir_ctrN``
   * - [109:108]
     - base counter, from ``pred_base_ctrN``
   * - [110]
     - indirect hit, from ``pred_ind_hitN``
   * - [111]
     - mispredicted: the core redirected on this branch

Fields [111:101] are zero for a branch that ended no block of a prediction.

A direct jump or call whose target lies outside its own 256 KiB region
(``target[47:18] != pc[47:18]``) is trained as an indirect jump or indirect
call. A conditional branch with such a target gets no BTB entry.

Record processing
~~~~~~~~~~~~~~~~~

The top keeps a retire-side history ``hr`` (reset 0) and one waiting branch
``W``: the last taken branch that has a BTB entry to write, with the value of
``hr`` before it. A record R is processed as follows, all from the state at
the start of its cycle:

1. Direction update, for a conditional R with BTB hit. The lookup is R's own
   (``pc = R.pc``, ``h = hr``) for slot 0, and W's (``pc = W.pc``,
   ``h = W.hr``) for slot 1; with slot 1 and no W there is no update. The
   bank is ``pc[7:6]``, the row ``dir_index(pc, h)``, the tag
   ``dir_tag(pc, h)`` and the way R's way. The counter is ``ctr1`` for slot
   0 and ``ctr2`` for slot 1. With a direction hit the way gets the valid
   bit, the tag and ``train(R.dir_ctr, R.taken)`` in that counter only. With
   a direction miss and R mispredicted, all 16 bits are written: valid, tag,
   that counter 2 if taken else 1, and the other counter 2. Otherwise there
   is no direction update.
2. BTB update, when R is taken and W is valid. W's entry is written whole:
   tag, ``off1``, ``type1`` and ``tgt1`` from W. Branch 2 is R when R can
   have an entry and lies in W's target line at or after the target
   (``R.pc[47:6] = W.target[47:6]`` and ``R.pc[5:0] >= W.target[5:0]``),
   with ``off2 = R.pc[5:0]``, R's trained type and ``tgt2 = R.target[17:0]``.
   Otherwise the branch 2 fields are zero. The update goes to bank
   ``W.pc[7:6]``, set ``W.pc[14:8]``. The request gives W's way when W was
   branch 1 of its prediction with a BTB hit. The partition does not use it
   (see "Partition update path").
3. When R is taken, W becomes R (with ``hr`` before R) if R can have an
   entry, else W is emptied. ``hr`` becomes ``push(hr, R.pc, R.target)``.
4. Base update, for a conditional R: the counter at R's base bank, row and
   slot is written with ``train(R.base_ctr, R.taken)`` after a BTB hit, and
   with 2 if taken or 1 if not after a miss.
5. Indirect update, for a taken R trained as indirect, when R was
   mispredicted or its indirect hit is clear: the entry at
   ``ind_index(R.pc, hr)`` is written with valid, ``ind_tag(R.pc, hr)`` and
   the full target.

When steps 1 and 2 go to the same bank they form one update request, else
two requests to two banks in the same cycle. The base and indirect writes
reach their SRAMs at the end of the record's processing cycle.

Partition update path
~~~~~~~~~~~~~~~~~~~~~

A partition registers an accepted request in its input register. Each write
is held in a merge buffer of ``MERGE_ENTRIES`` entries (macro, row, data,
mask, and a pending flag for a BTB write that waits for its probe).
Macros 0 to 3 are the BTB ways and macro 4 the direction table. A BTB write
is a whole entry (mask all ones); a direction write carries its 16 bits and
mask shifted to its way.

``update_ready`` is high when the clear is done and the free entries, less
two for a request in the input register, are at least two, and the input
register is empty or will be emptied in this cycle. It comes from registers
only, so it can be high in the first cycle of a reset; the top offers no
update in a cycle in which ``rst_q`` is low.

A branch is its set, tag and ``off1``. The buffer holds at most one entry of
a branch at the start of any cycle, and an entry that is not pending is
written to its SRAM in the cycle after it settles, so no later write can
merge into it. Each cycle, in this order:

1. Drain: each entry that is not pending is written to its SRAM and freed at
   the end of the cycle. At most one BTB entry and one direction entry drain
   in a cycle.
2. Probe compare, in the cycle after a probe read of pending entry P. The
   way is the lowest way whose entry, as read, is valid with P's tag and
   ``off1``, else the pseudo-LRU victim of the set, which is then touched.
   P is no longer pending.
3. Insertion of the input register, in a cycle without a probe compare. A BTB
   write whose branch has a pending entry replaces that entry's data, which
   then waits for its probe. Otherwise, a BTB write whose branch has the BTB
   entry that drains in this cycle takes a new entry with that entry's way.
   Any other BTB write takes a new pending entry. The way given with the
   request plays no part. A direction write takes a new entry. New entries
   take the lowest-numbered free entries, the BTB write first.
4. Probe read: when the slot is free, no probe compare is in this cycle, and
   an entry was pending at the start of the cycle, the lowest-numbered such
   entry's set is read from the four way SRAMs. An entry inserted in this
   cycle can be probed from the next cycle on.

So writes of one branch land in arrival order and in one way, and the last
one's data is what lookups read. A probe read never misses a write of its
own branch: no other entry of that branch is in the buffer while it waits,
and an entry of the branch that drained earlier was written before the read.
A branch is therefore held in at most one way of its set.

A lookup does not search the buffer. An update becomes visible from the
first lookup whose SRAM read is in a later cycle than its SRAM write.

The pseudo-LRU of a set is three bits: ``b0`` chooses the pair (0 for ways 0
and 1), ``b1`` the way in the first pair and ``b2`` the way in the second.
The victim is way ``b1`` when ``b0 = 0`` and way ``2 + b2`` otherwise.
Touching way w sets ``b0`` to 1 for w < 2 and to 0 otherwise, and sets
``b1 = (w == 0)`` for w < 2 or ``b2 = (w == 2)`` for w >= 2. All bits reset to
0.

Registers
---------

APB accesses use the usual setup and access phases. The APB domain is in
reset while its registered ``presetn`` is low, and ``apb_pready`` is then
low. ``apb_prdata`` and ``apb_pslverr`` are zero except in the cycle that
completes an access.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ID
     - RO
     - APB
     - ``32'h4D42_5055``
   * - 0x004
     - CTRL
     - RW
     - core
     - bit 0 single-block: predictions have one block only; other bits 0
   * - 0x008
     - STATUS
     - RO
     - APB
     - bit 0 core ready: the core domain is out of reset and cleared, after
       synchronization
   * - 0x010
     - LOOKUPS
     - RW
     - core
     - S2 completions
   * - 0x014
     - BTB_HITS
     - RW
     - core
     - S2 completions with a BTB hit
   * - 0x018
     - TWO_BLOCK
     - RW
     - core
     - accepted two-block predictions
   * - 0x01C
     - OVERRIDES
     - RW
     - core
     - S3 trims
   * - 0x020
     - CONFLICTS
     - RW
     - core
     - S2 completions in which only the bank conflict kept a second block

Counters are 32 bits and wrap. A write sets a counter and wins over an
increment in the same cycle. A write to ID or STATUS is ignored and completes
without error. Any other address, including one with ``paddr[1:0] != 0``,
completes with ``apb_pslverr`` in its first access cycle.

The slave decodes an access in the first cycle in which ``apb_psel`` is high
and no access is in progress. That is its setup phase, or, for an access
whose setup phase fell in an APB reset, its first access cycle after the
reset, in which case it completes one cycle later than stated below.
``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from registers only,
because the APB ports have 5 ns on each side of the 10 ns period. An access to ID or STATUS,
or to any other address that is not a core register, completes in its first
access cycle with what was decided in the decoding cycle (STATUS gives the
synchronized core-ready bit of that cycle). An access to a core register
crosses to ``clk`` through a four-phase request and acknowledge, each
synchronized by two flops, with the address, direction and write data held in
the APB domain and the read data held in the core domain:

* If the synchronized core-ready bit is low in the decoding cycle, the access
  completes with ``apb_pslverr`` in the next cycle.
* Else the address, direction and write data are held at the end of the
  decoding cycle, and the request is raised at the end of the first cycle,
  from the decoding cycle on, in which the synchronized acknowledge is low (it is
  still high for a short while after the previous core access).
* The core domain acts in the first cycle in which its synchronized request
  is high, its acknowledge is low, ``rst_q`` is high and its core-ready flag
  is set: it reads or writes the register in that cycle and raises the
  acknowledge at the end of it. It lowers the acknowledge once its
  synchronized request is low.
* The access completes in the first cycle in which the request is up and the
  synchronized acknowledge is high, with the read data, and the request falls
  at the end of that cycle.
* While the access waits, with the request up or not yet raised, a cycle in
  which the synchronized core-ready bit is low completes it with
  ``apb_pslverr``, and the request falls or is not raised.

The core-ready flag is a core register that is set at the end of every cycle
in which the clear is done, and cleared by reset. It is the source of the
synchronized core-ready bit. A core reset clears CTRL, the counters, the
flag and the acknowledge. An APB reset clears the request, the APB-side state
and the APB side's synchronizers, so STATUS reads 0 and a core access fails
with ``apb_pslverr`` until the core-ready bit has passed the two flops again.

A core read returns the register as it was at the start of the cycle in which
the core domain acts; an event in that cycle is still counted. A core reset
does not clear the read data. A read that the core domain has performed
therefore completes with its value even when a core reset follows, provided
that the APB side has sampled the acknowledge high before the reset clears
it. Otherwise the synchronized core-ready bit falls first and the access
completes with ``apb_pslverr``. When the synchronized acknowledge is high in
a waiting cycle, the access completes with its data even if the synchronized
core-ready bit is low in the same cycle. ``apb_prdata`` is zero when a write
completes and when an access completes with ``apb_pslverr``.

Fetch data bus
--------------

``fetch_out`` is ``fetch_in`` delayed by exactly two ``clk`` cycles, through
two 528-bit registers without reset or enable.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SRAM read and write of one row in one cycle
     - the read returns the old row
   * - two updates to one row in the merge buffer
     - written in arrival order, the later wins on common bits; every BTB
       write waits for its probe and is written once its way is found, and a
       later write of its branch replaces its data
   * - an update against a lookup of its row
     - the lookup sees the update only when its read is after the write
   * - lookup against probe on the way SRAMs
     - the lookup always wins; a probe reads only in a free slot and waits
       otherwise
   * - redirect against a held or trimmed prediction
     - the redirect empties S3, the restart register and the output register,
       and ``pred_valid`` is low while the redirect register is valid
   * - redirect against a trim in the same cycle
     - the redirect wins
   * - retire transfer against the core reset
     - not accepted while ``rst_q`` is low or the clear runs
   * - APB access against a core reset or clear
     - completes with ``apb_pslverr``
   * - APB transfer against the APB reset
     - ``apb_pready`` is low while the APB domain is in reset
   * - write to a counter against its increment
     - the write wins

Partition interface
-------------------

All signal pins of ``bpu_bank`` sit on its east edge. The partition timing
budgets are derived in the plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; reset from the top's reset register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``lookup_enable``
     - in
     - 1
     - S0 of a lookup in this bank: read the ways and the direction row
   * - ``lookup_pc``
     - in
     - 48
     - lookup address, to the way SRAM addresses unregistered
   * - ``lookup_dir_index``, ``lookup_dir_tag``
     - in
     - 7, 11
     - direction row and tag of the lookup
   * - ``lookup_free``, ``lookup_redirect``
     - in
     - 1, 1
     - probe slot, registered in the top
   * - ``result_hit``, ``result_way``
     - out
     - 1, 2
     - S1 result, registered
   * - ``result_type1``, ``result_end1``
     - out
     - 3, 6
     - branch 1 type (0 on a miss) and ``end1``
   * - ``result_target1``, ``result_next1``, ``result_term1``
     - out
     - 48, 48, 16
     - ``target1``, ``next1``, ``term(br1, target1)``
   * - ``result_valid2``, ``result_type2``, ``result_end2``
     - out
     - 1, 3, 6
     - ``valid2``, ``type2``, ``off2``
   * - ``result_target2``, ``result_next2``, ``result_term2``
     - out
     - 48, 48, 16
     - ``target2``, ``next2``, ``term(br2, target2)``
   * - ``result_dir_hit``, ``result_dir_ctr1``, ``result_dir_ctr2``
     - out
     - 1, 2, 2
     - direction way hit and counters (hit is 0 on a BTB miss)
   * - ``update_valid``, ``update_ready``
     - in, out
     - 1, 1
     - update handshake
   * - ``update_btb_valid``, ``update_btb_set``, ``update_btb_entry``
     - in
     - 1, 7, 64
     - whole BTB entry write
   * - ``update_btb_way_known``, ``update_btb_way``
     - in
     - 1, 2
     - the prediction's way, not read by the partition
   * - ``update_dir_valid``, ``update_dir_row``, ``update_dir_way``
     - in
     - 1, 7, 2
     - direction write
   * - ``update_dir_data``, ``update_dir_mask``
     - in
     - 16, 16
     - the way's 16 bits and their write mask

The result registers load at the end of every S1 of this bank and hold
otherwise. A reset clears ``result_hit``, ``result_type1``, ``result_valid2``,
``result_type2`` and ``result_dir_hit`` only. On a miss, ``result_type1`` is
0, ``result_end1`` is 63 and ``result_next1`` is the next line; the other
result fields are then don't care, and the top ignores them.
