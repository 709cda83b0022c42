Muskingum-BPU design review
===========================

Before design work the plan was read against the requirements alone, with
concrete cases worked through it and its budgets recomputed. Each finding
below comes with the case that fails, and the plan was then changed as the
fix column states. Sections marked "interface" are those of "Muskingum-BPU
interface and behaviour", and "plan" refers to "Muskingum-BPU plan".

Testbench runs are named by their plusarg (``test=NAME``, with
``test=random`` at seeds 1 to 3). Every one of them passes against the
reference model in the sign-off ``bench`` group and, on the synthesized and
final netlists, in the ``gatesim`` group, in the whole sign-off runs of
bank-r24 and top-r20, made from an empty build folder
(``runs/build_r24_r20.txt``). A row marked "pass"
for a testbench run rests on those two runs. Flow checks are named by their make target and the run
they were made on, and a figure that misses its limit is open.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - R1
     - In a steady loop P to A to P, the jump X in A is predicted only as
       branch 2 of P's entry, and its record names a way of P's set. X never
       gets an entry in A's set, or gets a new one on each iteration until
       the set is full. A cold one-block loop allocates one branch two or
       three times before the first write drains.
     - serious
     - Records carry slot and hit. Each retired taken branch trains its own
       entry, and an allocation first probes the set's tags in a free slot
       and searches the merge buffer for a pending allocation.
     - ``test=training``: one branch missed four times before its first
       write drains, a cold loop, then the steady loop through one set's
       four ways; pass
   * - R2
     - A conditional predicted taken leads to a return that pops the stack.
       When the conditional resolves not taken, a redirect that restores the
       history alone leaves the stack pointer one entry low, and each later
       return of the chain mispredicts.
     - serious
     - The checkpoint holds the return-stack pointer beside the history, and
       a redirect restores both.
     - ``test=stack``, a repair after a mispredicted path; pass
   * - R3
     - Counting the clocked stages gives five cycles of redirect latency, not
       four. With S0 allowed only in the previous lookup's S2 cycle, a
       redirect registered during S1 waits one more cycle, six in all.
     - serious
     - A registered redirect starts S0 in the next cycle in either phase. It
       kills the lookup in S1 and the updates of the S2 it replaces. The
       latency is five cycles, the limit (plan, "Redirect latency").
     - ``test=redirect``, redirects in both loop phases; pass, and the
       sign-off figure is 5 cycles at both levels
   * - R4
     - A masked branch-2 write to a stale way lands on an entry that has since
       been given to another block, and leaves a mix of both.
     - minor
     - BTB writes are whole entries, and direction writes carry their tag.
     - ``test=update``, ``test=random``; pass
   * - R5
     - A direct branch whose target lies outside its 256 KiB region cannot be
       encoded in a BTB entry.
     - minor
     - It is trained as the indirect branch of its kind and takes its target
       from the indirect table.
     - ``test=random``, whose programs call and jump into lines of other
       regions; pass
   * - R6
     - With ``pred_ready`` low, the held prediction of the old path is
       delivered first after a redirect.
     - serious
     - A redirect empties S3 and the output register.
     - ``test=redirect``, a redirect while a prediction is held with
       ``pred_ready`` low, and ``test=backpressure``; pass
   * - R7
     - S2 shifts both branches into the history and pushes branch 2's call,
       and then S3 trims the prediction to block 1. Later lookups index with
       a wrong history and returns are off by one.
     - serious
     - S3 keeps the history and stack pointer from before S2. A trim restores
       them and applies only the branch that is kept.
     - ``test=stack``, a trim whose branch 2 is a call, then returns and
       indexed lookups; pass
   * - R8
     - Holding off a write to the row being looked up needs the lookup row,
       which arrives unregistered at about 820 ps. The write enable would take
       most of the loop margin.
     - serious
     - A read and a write of one row in one cycle are allowed, and the read
       returns the old row. The SRAM wrapper and its model define this.
     - ``test=update``, lookups of a loop while its own records write the
       same rows; pass
   * - R9
     - ``retire_ready`` and ``apb_pready`` are still high in the cycle in
       which a synchronous reset is asserted, and the transfer is lost.
     - serious
     - Each reset input is registered at the pin, the domain is in reset while
       that register is low, and its readies are forced low in the same
       cycle.
     - ``test=reset`` and ``test=apb``, retire and APB transfers at the
       start and the end of each reset; pass
   * - R10
     - One taken branch waiting for its successor, followed by seven
       not-taken records, fills the four queue entries. The next taken branch
       can never enter, and the queue deadlocks.
     - serious
     - The waiting taken branch is held in a register outside the queue.
     - ``test=backpressure``, a long run of not-taken records between two
       taken branches; pass
   * - R11
     - A redirect during the SRAM clear waited up to 128 cycles.
     - minor
     - Lookups run during the clear. A row not yet cleared reads as a miss or
       as a weakly taken base counter.
     - ``test=reset``, redirects in the cycles around the end of a core
       reset; pass
   * - R12
     - A synchronous reset on a gated register group keeps synthesis from
       inferring the clock gate.
     - minor
     - A gated group writes its enable as the enable OR the reset.
     - ``test=reset`` on the RTL and on the synthesized and final
       netlists; pass
   * - R13
     - Holding ``scan_en`` high by case analysis during the flow hides the
       shift paths from hold repair.
     - minor
     - The flow's constraints leave ``scan_en`` free, and only the sign-off
       modes hold it.
     - ``make flat-timing`` in shift mode on both levels' sign-off
       netlists (top-r20 with bank-r24): hold +25.6 ps slow and +6.8 ps
       fast, pass. Shift-mode hold at sign-off: the partition passes at
       every corner (+6.7 ps at FF, bank-r24), and so does the top (+9.6 ps
       at FF, top-r20; top-r13 missed by 6.3 ps on two scan shift endpoints
       behind buffers of its ECO round), pass
   * - R14
     - With 970 ps of path, 27 ps of uncertainty and 33 ps of clock OCV, a
       100 ps skew between one partition's result flops and another's SRAM
       clocks leaves -19 ps in the S2 loop.
     - serious
     - The loop gets its own skew budget of 30 ps. S1 forms full targets,
       fall-through addresses and history terms in the partition, and the
       top's share falls from 700 to 560 ps. The margin is 171 ps (plan,
       "Timing budgets").
     - ``make flat-timing`` and ``make clock-report`` of top-r22 with
       bank-r29 (both sign-off netlists): S2 loop +111.5 ps at its worst
       (slow), pass; loop skew +21.1 ps (slow) and +19.9 ps (fast) after
       each SRAM's intended offset, against 30 ps, pass.
       The partition tunes its SRAM branches against its result registers
       and the top balances its two partition pairs (plan, "Clock
       tree"); top-r20 with bank-r24 had read +42.0 and +44.4 ps
   * - R15
     - The 24 SRAMs alone put 60 mW on the top's area, near 1 W/mm2 before
       logic, and the drop through the mesh and bumps leaves the top above
       2.0%. A partition fed from its M5 straps needs far less, and the first
       split gave the top too little.
     - serious
     - 0.5% in the partition and 2.5% at the top (plan, "Power"), with each
       bump modelled as points across its pad.
     - IR drop at sign-off: partition 0.472% on VDD and 0.359% on VSS
       against 0.5% (bank-r29), pass; top 1.538% on VDD and 2.390% on VSS
       against 2.5% (top-r22), pass, and 2.862% summed against 3% (``make
       check-ir``), pass. The top's VDD share was met only once the
       partition's VDD straps were widened south of its SRAM row (4.531%
       in top-r14 on bank-r9)
   * - R16
     - Sizing the partition before scan insertion misses the swap of about
       3,000 flops to scan flops, about three points of utilization.
     - minor
     - The partition is sized from the scan-swapped netlist at the chosen
       ``MERGE_ENTRIES``, and the top from the partition heights.
     - sizing from the scan-swapped netlist by the floorplan script;
       ``make check-cells`` on bank-r24: utilization 52.55%, aspect 1.003,
       pass
   * - R17
     - The ``lookup_`` inputs had no minimum input delay, and hold into the
       SRAMs was left unchecked at the partition.
     - minor
     - The minimum input delay stands for the top's real minimum and is
       replaced by the measured figure, and hold into the SRAMs is repaired
       in the top.
     - ``make flat-timing`` at the fast corner on both levels' sign-off
       netlists (top-r20 with bank-r24): S2 loop hold +128.4 ps and hold
       +6.8 ps over all endpoints, pass; the partition at sign-off with the
       100 ps minimum: hold +6.7 ps at FF (bank-r24), pass

Later reading
-------------

These cases were found in a later reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - C1
     - A prediction of the old path could be accepted in the cycle after the
       redirect was at the pin.
     - serious
     - ``pred_valid`` is low while the redirect register is valid. A
       prediction accepted in the cycle in which the redirect is at the pin
       belongs to the old path and is discarded by the core (interface,
       "Redirect").
     - ``test=redirect``, ``test=backpressure``; pass
   * - C2
     - One checkpoint per prediction cannot restore the history and stack
       pointer after a mispredicted branch, because the two blocks of a
       prediction need different restart points.
     - serious
     - Each block carries its own checkpoint, taken before its ending branch,
       and the core applies the stated update function with the resolved
       branch (interface, "Redirect").
     - ``test=stack``, ``test=redirect``; pass
   * - C3
     - A redirect lookup can start in the cycle of a tag probe and collide
       with it on the read port of the way SRAMs.
     - serious
     - The redirect register's valid bit goes to the partitions as
       ``lookup_redirect``. The lookup wins, and the probe waits for the next
       free slot (interface, "Probe slots").
     - ``test=update``, redirects that keep the way SRAMs busy while the
       probes wait; pass
   * - C4
     - One branch could be allocated in two ways of a set, and hits with equal
       offsets had no winner.
     - serious
     - Every BTB write waits for a probe of its set, whatever way its record
       gives. The buffer holds one entry of a branch. A later BTB write of
       the branch replaces the data of its pending entry, and one that
       arrives as the branch's entry drains takes that entry's way, so the
       probe compare reads only the set and a branch is held in one way
       (interface, "Partition update path").
     - ``test=update`` (one branch allocated twice before the first write
       drains, a write that gives another branch's way, eight rounds of a
       branch trained as branch 2 and then as branch 1 with its way, and
       eight rounds of a branch that left its predicted way and was placed
       again by a slot 1 write before its slot 0 write arrived), the
       partition bench's ``test=cases``, ``test=spacing`` and ``test=slot``
       (every order and spacing of two writes of one branch with the probe
       slot free or held back, after the branch was held, replaced, or
       followed by another branch with the same way given; each result
       field of the last write, and a miss once the branch's way is
       replaced), ``test=training``, ``test=random``; pass
