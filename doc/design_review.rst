Tegmine-TL1 design review
=========================

The plan of Tegmine-TL1 was reviewed against the requirements before design
work began. Concrete cases were worked through it in three classes, ordinary
operation (O), limits, errors and mode changes (L), and budgets (B), and only
faults shown by a failing case were kept. A second review of the revised
plan found three more cases (R1 to R3), and a review after the RTL freeze
found one more (L6), whose fix changed the frozen RTL. Every fix below is
part of the Tegmine-TL1 specification or the Tegmine-TL1 interface, and is
described as the RTL was built. Figures in the failing cases of the B rows
are estimates from the ASAP7 Liberty files and the platform's RC values.

The last column names the test or run that covers each finding. Bench runs
are named by their test (bench run ``test=NAME``), and ``test=directed``
holds the cases written for O1, O3, O4 and R2. In the bench check of the
sign-off command on the RTL changed for L6, at ``MISS_ENTRIES`` = 22, all 12
bench runs passed in the release 1.0 build, so every finding covered by a bench run has passed its
test on the RTL. Runs that have not been made say so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - O1
     - A read of line B misses and picks way 2, which holds line A, as its
       victim. If A stayed valid until B's fill, a read of A one cycle later
       would hit way 2, wait behind B, and return B's bytes with clean ECC in
       both copies.
     - serious
     - At allocation the victim's tag word is rewritten with the new tag and
       the valid bit clear. The line becomes valid when the completion after
       its last beat writes the tag.
     - bench run ``test=directed`` (reads of the victim line 1 and 30 cycles
       after the miss that evicts it, and random reads over five lines a
       set), bench run ``test=random`` (five lines a set with back-pressure
       everywhere)
   * - O2, L1
     - The macros power up with contents that differ between the copies. The
       first scrub or lookup reports an error in one copy only, so a healthy
       block reports a mismatch, and in four-state simulation the unknown
       tags drive ``req_ready`` and ``miss_valid`` to X. Gated registers also
       miss the reset.
     - serious
     - After reset each copy writes every tag set as invalid and every bank
       row as a correctly coded zero word, 256 cycles with ``req_ready`` low.
       Clock gate enables are forced high during reset.
     - bench run ``test=reset`` (scrub interval 1 from the first cycle of
       ``req_ready``, 600 idle cycles, then reads, with no fault report). The
       four-state run from power-up with the macros at X and the gate-level
       runs from random start states are not yet in the project's runs.
   * - O3, L2
     - Seventeen cold misses back to back. The seventeenth reads its tags,
       waits at compare for a free miss entry and never sees the tag write
       that would free one, so the block hangs. A lookup held 100 cycles
       behind a full queue likewise acts on an old tag read and returns
       another line's data.
     - serious
     - Nothing waits at compare. A lookup that cannot go on is replayed from
       the index stage and reads its tags again, and so is every lookup that
       a tag write to its set reached between its index and its compare (R2).
       Room in the order queue is reserved at the index, so no lookup finds
       the queue full. Miss entries are freed a fixed three cycles after
       their completion tag write.
     - bench run ``test=directed`` (one more cold miss than there are
       entries, back to back, and five misses to one set, twice), bench run
       ``test=backpressure`` (a victim hit behind a nearly full queue at
       several fill levels), and the bench watchdog, which fails a run after
       5,000 cycles without a response. The pipeline Murphi model has no
       recorded result yet.
   * - O4
     - Reads of the two halves of one cold line in consecutive cycles. The
       second read's miss match is registered before the first read
       allocates, so it allocates a second way and sends a second miss
       request, and the line then sits in two ways.
     - serious
     - An allocation always writes the victim's tag word in the same set. A
       later lookup of that line that read its tags before the write is
       therefore stale and is replayed, and its second read merges with the
       new entry.
     - bench run ``test=directed`` (both halves of a cold line in consecutive
       cycles and one request apart, each expecting one miss request)
   * - O5
     - A miss entry lives about 70 cycles (the 64-cycle round trip and about
       six more), so 16 entries give one line every 4.4 cycles, not every
       four.
     - minor
     - No change of rule. The requirements accept 8 to 24 entries, and the
       specification states the measured rate for the chosen setting (Miss
       rate). The measured rate implies an entry lifetime of about 78 cycles.
     - bench run ``test=miss_rate`` at a 64-cycle L2 printed ``FIGURE
       miss_lines_per_cycle 0.2824`` at ``MISS_ENTRIES`` = 22, one line every
       3.5 cycles
   * - L3
     - Reset in mid-traffic with every miss entry outstanding. The L2 holds
       its beats across the reset, a miss just after the reset reuses ID 0,
       and the old beats for ID 0 fill the new line with clean ECC.
     - serious
     - Fill beats are accepted and dropped during the 256-cycle
       initialization, and the Tegmine-TL1 interface requires the L2 to
       deliver or drop every beat of a miss requested before a reset within
       that time.
     - bench run ``test=reset`` (every entry outstanding, the L2 model
       holding its beats across the reset and delivering them during the
       initialization, then a miss in the first cycle of ``req_ready``)
   * - L4
     - An uncorrectable data error and an uncorrectable tag error raised in
       the same cycle share one event output. One is lost without a count,
       and a corrupt word reaches the texture unit unreported.
     - serious
     - Each copy has a four-entry event queue that sends uncorrectable events
       first and counts lost events in its status. An uncorrectable event
       that finds the queue full displaces a waiting corrected one, or else is
       reported by a loss report (L6).
     - bench run ``test=ecc_tag`` (the two errors lined up at eight offsets,
       expecting two level 2 reports)
   * - L5
     - The comparator injection test leaves the mismatch flag set until
       reset, so a real mismatch after the test is never reported.
     - serious
     - A write of the comparator injection register re-arms the flag,
       provided no level 3 report is waiting, and its injected mismatch is
       reported. The flag re-arms again once that report is accepted, unless
       a real mismatch came while it waited, which is reported next instead
       (L7).
     - bench run ``test=lockstep`` (an injection on every group but the miss
       payload, 100 cycles apart without a reset, each flagged within 3
       cycles) printed ``FIGURE mismatch_flag_cycles 2``
   * - L6
     - The safety island holds ``fault_ready`` low while a report waits, and
       one copy raises four corrected events and then an uncorrectable one.
       The four fill the copy's event queue, so the uncorrectable event is
       dropped and only counted in the lost count of the status, which the
       island never reads.
     - serious
     - An uncorrectable event that finds no free place displaces the newest
       waiting corrected event, which is counted as lost. When only level 2
       entries wait, it is lost and sets the copy's loss flag, and the copy
       then queues one loss report (level 2, syndrome bit 0 set) at the next
       free place. This changed the RTL after the freeze, and the outline
       stays as frozen.
     - bench run ``test=event_loss`` (directed cases in each copy alone: the
       failing case, a full queue of uncorrectable events with one more
       arriving, normal reporting afterwards, masked events, a random burst,
       the lost count's saturation and two uncorrectable arrivals in one
       cycle). On the frozen RTL it failed with ``main copy, uncorrectable
       event behind a full queue: reports (level/syndrome) 3/08 1/10 1/10
       1/10 1/10 1/40, expected 3/08 1/10 1/10 2/38 1/10 1/10``, and on the
       changed RTL it passes
   * - B1
     - The tree builder does not balance gated branches on listed tap nets,
       and the first plan gated more than 110 register groups. A gated port
       register would also add the gate's delay, 21 to 32 ps, against the
       port-register window.
     - serious
     - Only wide registers that load on an enable are gated, 20 gates a copy.
       The tree builder traces the clock through the gates and balances every
       gated branch with the free ones. Port registers stay on free branches.
     - ``make check-clock`` on the routed database of release 1.0, at SS and
       FF (skew at the flops 48.9 ps at SS and 36.9 ps at FF)
   * - B2
     - The far corners are about 295 um of wire from the clock pin. With RVT
       clock buffers the insertion estimate is 384 ps, and with the
       platform's default clock wire RC 404 ps, against the limit of 350 ps.
     - serious
     - Trunk on M6 and M7 at double width and spacing, LVT clock buffers, the
       layers' own RC in the estimates, and one gate level at most. The
       estimate is then 298 ps with derates, against a target of 300 ps.
     - the same check (insertion at SS 297.3 ps to the flops and 291.0 ps to
       the SRAM clock pins)
   * - B3
     - The north row band is 98 - 84 - 2 = 12 um, not 14 um, and it falls
       below 10 um if the synthesized area comes in 14% under the estimate.
     - minor
     - The band is specified as the core height less 86 um. The floorplan
       script stops below 10 um, and the response registers must then move
       into the control channel.
     - the floorplan script, which printed a band of 14.98 um in release 1.0,
       and ``make check-floorplan``, which holds it in CI
   * - B4
     - ``MISS_ENTRIES``, chosen to reach the planned cell count, moves only
       about 180 cells a copy a step, and 8 entries would halve the miss
       rate.
     - minor
     - No change of rule. The requirements accept 8 to 24, so the setting
       nearest the planned size stands, and its miss rate is stated (O5).
       Synthesis showed that a step moves about 490 cells a copy, and the
       setting is 22.
     - synthesis cell counts at 16 and at 19 to 23 on the current RTL, given
       in the specification under Size
   * - R1
     - A corrected bit error in one copy's SRAM. With ECC events compared,
       the copies' event outputs differ and a healthy block reports a
       lockstep mismatch. The error counters of a later status read differ in
       the same way.
     - serious
     - ECC events are not compared, and each copy sends its own to the fault
       reporter. The status fields derived from them are masked while
       ``resp_status`` marks a status response. The injection registers
       select the copy (bit 28 main, bit 29 checker). Scrub rewrites, which
       happen in one copy only, cause no replay.
     - bench run ``test=ecc_data`` (a corrected data error in the main copy,
       in the checker copy and in both, with a status read) and bench run
       ``test=ecc_tag`` (a corrected tag error in each copy), each expecting
       level 1 reports naming the copy and no level 3
   * - R2
     - A lookup held at compare for one cycle. Its tag read is then older
       than the two-cycle write check covers, so it misses the victim rewrite
       of an allocation in its set and hits the evicted line.
     - serious
     - A lookup is stale when a tag write to its set, made or already
       decided, is pending in any cycle from its index through its compare. A
       stale lookup is replayed with every younger request behind it, in
       order. Nothing is held at compare.
     - bench run ``test=directed`` (a read of a line that a miss two requests
       ahead evicts, behind an order queue held full, with the release swept
       over 24 variants). The pipeline Murphi model returns another line's data
       under the plan's rule and passes under the built one.
   * - R3
     - The fallback that compares raw tags while the syndrome is computed
       turns a single-bit error on the hit way into a miss with an extra miss
       request. With the flip in one copy the copies part, and a corrected
       error is reported as a mismatch.
     - serious
     - No fallback. A separate stage corrects all four ways before the
       compare, the stale rule covers that cycle too, and the hit latency
       becomes 7 cycles.
     - bench run ``test=ecc_tag`` (a hit on a way with one flipped bit in
       each copy, expecting the hit, no miss request, level 1 and no
       mismatch) and bench run ``test=latency``, which printed ``FIGURE
       hit_latency_cycles 7``

The Murphi models' counterexamples, each found under a weaker rule than the
one built, are covered by these directed tests, which pass on the RTL.

============================== ================================================ =============================================
Counterexample                 Failing case under the weaker rule                Covering test
============================== ================================================ =============================================
L2 beat after initialization   a pre-reset beat lands after the initialization   bench run ``test=reset`` (stray beat of ID 0
                               with no miss entry waiting for it                 after the initialization, then read-back)
ID reused with beats owed      a new miss takes ID 0 while the L2 still owes     bench run ``test=reset`` (held beats, last one
                               the old ID 0's beats                              256 cycles after ``rst_n`` rises, owed-ID check)
half of another line           the old beat 1 fills the new line, with clean     bench run ``test=reset`` (same sequence, both
                               ECC                                               halves checked against the L2 image)
plan's hold rule               a read held one or two cycles behind a full       bench run ``test=directed`` (40 variants of
                               queue hits the evicted way                        queue fill and release)
two-write check with the       the victim line read three or four cycles after   bench run ``test=directed`` (victim read 1 to
correct stage                  the evicting miss hits the old way                8 cycles after the miss)
partner word from allocation   a completion write restores the partner way's     bench run ``test=directed`` (20 variants of
                               old tag over another allocation                   the partner miss's last beat)
merge waits on landed beats    a merge waits on beats that already landed and    bench run ``test=directed`` (64 variants of
                               the queue deadlocks                               distance and L2 delay, with the watchdog)
============================== ================================================ =============================================

Forced scrub (release 1.1)
--------------------------

The change of release 1.1, a forced scrub that bounds the walk under full
load, was reviewed in the same way before it was built, against the
released specification, interface and RTL of the scrubber, intake, tag
lookup and banks. Cycle numbers in the failing cases are readings of the
released RTL, not simulation. The covering run is the bench run
``test=scrub_force`` of the patched bench, whose three phases plant errors
just ahead of the walk and then load the block with a request in every
cycle. The run fails on release 1.0's RTL in all three phases and passes on
release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - S1
     - Hits in every cycle. A one-cycle hold of the intake frees the compare
       cycle three cycles later, where a bank scrub could read, but its
       rewrite needs the bank two cycles after that, when the next request
       reads. The rewrite is refused, the walk does not advance, and every
       later forced read of the row raises another level 1 event without
       rewriting it. A figure of the time between scrub reads would still
       look right.
     - serious
     - A forced bank scrub takes the bank port for its read cycle and its
       rewrite cycle by withholding the order queue's credit. The bench
       figure is the longest time between two steps of the walk, not between
       reads.
     - ``test=scrub_force`` phase a: a single-bit error in words that no
       request reads, both copies, a request every cycle after a miss; each
       corrected event within the bound and a clean later read of the word
       (``FIGURE scrub_bank_step_cycles 2052``, bound 2,056)
   * - S2
     - The main copy alone holds a single-bit error in a bank row. Its scrub
       must rewrite and is refused the bank, so it stays, while the checker
       finds nothing and advances. The walks part, the copies take forced
       slots in different cycles, and the comparator reports level 3 for a
       corrected one-copy error.
     - serious
     - Every decision that can hold a request or a read depends only on
       state that both copies share. A bank row is passed only when its
       rewrite cycle found the bank free, whatever the ECC result, and a
       stale tag scrub is read again.
     - ``test=scrub_force`` phase b: the same with the error in one copy
       alone, each copy in turn, expecting that copy's level 1 event and no
       level 3 report (``FIGURE scrub_copy_step_cycles 2052``)
   * - S3
     - A stream that starts with a miss leaves about 40 reads in the order
       queue. Once the beat lands, the head issues a read in every cycle, so
       an intake bubble shortens the queue but never frees a bank cycle. The
       first bank scrub comes after about 40 holds, some 41,000 cycles, and
       every later miss builds the backlog again.
     - serious
     - The forced bank scrub holds the issue itself: no read goes to either
       bank in its two cycles, whatever the queue holds.
     - ``test=scrub_force`` phases a and b start the load with a miss, so
       the queue holds a backlog when the forced reads come
   * - S4
     - With every miss entry busy, reads replay from the window and take the
       index slot in every cycle while ``req_ready`` is already low, so an
       intake hold frees nothing. A completion or waiting invalidation can
       also take the freed slot, losing a whole force period.
     - serious
     - A forced tag scrub ranks after completions and a waiting
       invalidation and ahead of requests and replays, and tries again in
       the next cycle if it lost the slot.
     - ``test=scrub_force`` phase c: tag sets overdue during a replay burst
       with all 22 miss entries busy, the held beats released just before
       the next set falls due (``FIGURE scrub_tag_step_cycles 1031``, bound
       1,032 to 1,055 by the completions in the way)
   * - S5
     - The released scrubber counts only cycles in which its target was
       free, so under full load it never falls due, and a trigger built on
       that count never fires. Counting forced cycles instead gives
       256 x 1,024 cycles a target at the reset interval, 151 ms a walk,
       and a bench run far past its time limit.
     - serious
     - The forced scrub falls due a fixed number of clock cycles after the
       last scrub read, 1,024 for a tag set and 2,048 for a bank row, at any
       interval other than 0. A walk under full load takes about 1.11
       million cycles.
     - the specification's derivation (Forced scrub, Cost and bound), and
       the bench figures' goals in the ECO's sign-off configuration

Power recovery (release 1.2)
----------------------------

The plan of release 1.2, which gates the SRAM clocks and the quiet
registers to cut power on the sustained hit workload, was reviewed in the
same way before it was built, against the specification, the interface,
the RTL of the banks, SRAM wrappers, clock gate, tag lookup, lockstep band,
scrubber and fill, and the macro Liberty that the power check used. The
power arithmetic was recomputed and held (bank chip enables high in 52.5%
and 51.7% of cycles, tag file write enables in 9.1 to 9.3%, 15.5 and
9.8 mW of savings for exact enables). Slack figures in the failing cases
are readings of release 1.1's sign-off run and clock tree, not new runs.

Of the covering runs, the bench on the RTL, the routed trials, a full
sign-off run of the seventh layout (commit e6ccbc3) and the release runs
of release 1.2 (run record "Power recovery for release 1.2") have been
made. The seventh layout failed on clock slew and the cells' own power,
with hold +2.5 ps at FF into the checker's data macros. Release 1.2's
layout, with each clock gate beside its registers and the ECO's hold aim
raised by the gap that run measured, passed every check: setup +43.7 ps
at SS and hold +7.5 ps at FF in both modes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - P1
     - The bank's chip enable comes through the compare result, because a
       hit that bypasses the queue is decided in the compare cycle. As the
       gate's enable it would have to settle one gate delay earlier than at
       the macro (about 56 ps for an ICGx4 at SS) and meet the gate's 42 to
       52 ps of setup, but release 1.1's worst bank-macro input has only
       46.9 ps to spare, which leaves about -10 ps. Registering the enable
       costs a cycle of the 7-cycle latency. Gating on a late copy of it
       skips the read edge, and both copies then take the previous read's
       clean codeword, so wrong data leaves unseen by ECC and the
       comparator.
     - serious
     - The bank gate's enable is a superset of the bank's accesses decoded
       from registers alone (initialization, the fill port register, the
       order queue head or a compare-stage read with the queue empty, the
       scrubber due or checking), and the macro's chip enable stays exact.
       The tag files' write gate takes their write enable, which registers
       drive, and their read clocks stay free. The enable path is timed
       from its register to the gate with the gate's delay and setup.
     - the wrapper assertions in all twelve bench runs on the RTL, which
       passed. The bad case ``tests/cases/bank_gate_bad.patch``, which drops
       the fill term from the bank gate's enable and must stop every run on
       the assertion. All twelve stopped. Sign-off slack at SS
       on each SRAM gate's enable with the 10 ps margin, where a first
       routed trial read +22.3 ps of setup slack at SS over all paths, the
       gate enables among them. In release 1.2's release run: the bench
       on both netlists (24 of 24), equivalence of both netlists with the
       RTL, clock gates included, and slack in both modes at SS, TT and FF
       (setup +43.7 ps at SS), the SRAM gates' enables among the paths.
   * - P2
     - The plan kept the SRAM clock pins 50 ps ahead of the flops, but the
       tree as built clocks the bank macros at their bank's mean and only
       the tag files 40 ps ahead, because the bank macros' inputs have 20
       to 40 ps to spare. Release 1.1's worst bank-macro input, from the
       miss tracker's state to a check-bit macro, has +46.9 ps. Clocking
       that macro 50 ps earlier leaves about -3 ps, and the next three
       paths about -1 ps.
     - serious
     - The offsets stay as built, and a gate's delay comes out of the
       branch ahead of the gate, not out of the offset. A later bank macro
       clock is the fallback for an enable that cannot meet the gate,
       within the insertion and hold-buffer limits.
     - the clock check's arrival of each SRAM clock pin against its group's
       mean, and sign-off slack at SS into the macros. A first routed trial
       put the bank macros 0 to 18 ps ahead of their bank's mean and the tag
       files 52 to 75 ps ahead, at SS. The full run of e6ccbc3 passed setup
       at SS; at FF the checker's data macros came 29 to 32 ps after their
       bank's mean and hold into them had only 2.5 ps. In release 1.2's
       release run the bank macros' clock pins stand from 13.1 ps ahead of
       to 18.6 ps after their bank's mean at SS, and the tag files' 40.7 to
       54.5 ps ahead of their copy's (own clock check), and slack passed
       in both modes at every corner with +7.5 ps of hold at FF, none of the
       worst hold paths ending at a macro.

Spare cells and a metal-only ECO (release 1.3)
----------------------------------------------

The plan of release 1.3, which puts spare cells into the base layers and
halves the scrub force periods by a metal-only ECO on the base, was
reviewed in the same way before it was built, by two reviewers working
separately. They read the requirements, the plan, the specification's
Forced scrub and Events sections, the interface, the scrubber RTL, the flow
scripts, the sign-off configuration with the sign-off command's notes on
the frozen table, and the bench with its mutants. Both found M1 and M2.
Cycle and slack figures in the failing cases are readings of the RTL, the
scripts and release 1.2's run records, not new runs. The fixes went into
the plan before anything of release 1.3 was built, so the runs in the last
column are those of release 1.3's base and ECO.

The reviewers recomputed these and found them within their limits: the
workload's throughput with forced reads every 512 cycles (31.936 to 31.947
bytes a cycle in its window of 3,000 reads), the walk of 557,056 cycles,
the bounds of 563 and 1,076 cycles, a utilization of about 52.4% with the
spares, and the size of the netlist edit.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - M1
     - About 60 spare scan flops with their clock, enables and data tied
       low. Stitched into the chains they never shift, so the scan shift
       fails. Left out of the chains, they fail
       the floorplan check's scan count, the placement's check for
       unclocked registers and full scan. Using one later adds a clock
       sink, which the frozen clock tree forbids.
     - serious
     - No spare flops. The specification says why (Spare cells under
       Floorplan): a change that needs a new register is not a metal-only
       change in this block.
     - scan shift on every chain of the base (``make scan-shift``), the
       floorplan check of the base, and the ECO's frozen clock tree item
   * - M2
     - The bench already has twelve runs, the most that the sign-off
       command allows, and may not reach inside the design. Tests of bit 13
       of the checker's corrected data count, which no status response
       carries, and of the two enables that only save power cannot be bench
       probes, and in the gate-level runs such hierarchical names do not
       exist.
     - serious
     - New cases join existing runs. A survivor that no port can show gets
       an assertion in the RTL patch, where the mutant runs keep RTL
       assertions, or stays listed with its reason.
     - the ECO's mutants check, and the ECO's bench on its RTL and both
       netlists, with the survivors listed
   * - M3
     - Scrub interval 600 in an idle block. The halved tag period ends 512
       cycles after the last read, before the interval's 600, and a lone
       request that arrives in the forced read's cycle loses the index slot
       and is answered in 8 cycles. Bank targets do the same at intervals of
       about 1,021 to 2,044. Release 1.2 has the case only above 1,020 for
       tag sets and 2,044 for bank rows.
     - serious
     - A forced read acts only when its target was busy in the previous
       cycle (``idle_seen`` low). After a free cycle it waits for the
       interval. The full-load bounds gain at most one cycle. Only a read
       that started forced holds the rewrite cycle (M6). Hits behind
       another can still meet the forced read, which is contention and
       is listed in the specification's Known weaknesses.
     - the bench's case of a lone request at a large interval in the
       forced read's cycle, answered in 7 cycles, the full-load scrub
       bounds of ``test=scrub_force``, and that run's cases of hits
       behind a forced read, each hit's latency checked
   * - M4
     - The flow's routed and ECO databases carry no fill, because the
       finishing stage places it, and the timing ECO may add hold buffers.
       An ECO that starts from them and passes through the finishing stage
       fails the frozen base layers item on every filler.
     - serious
     - The ECO edits the base's final database, with its fill and hold
       buffers, which is also the frozen start. It runs no filler
       placement, repair or detailed placement.
     - the ECO's frozen check, with cells added, removed, resized and moved
       all 0
   * - M5
     - The ECO removes the wires of the nets it touches and runs the router
       incrementally, which also moves neighbouring nets and clock trunks,
       while the frozen clock tree item compares only cells, places and
       sinks. A few picoseconds moved on a trunk, or on the input net of a
       checker bank macro, take FF hold (+7.5 ps against the 5 ps margin)
       or skew (71.4 ps of 80 ps) past the limit, with one spare buffer a
       cluster to repair it.
     - serious
     - The changed nets are routed alone with every other wire held, on M2
       to M4 where they can be. The frozen table keeps the wires of every
       layer that they do not use, M5 to M9 at least, with the clock trunks
       on M6 and M7. Each clock sink's arrival is compared with the base's,
       and four more spare buffers stand beside each check-bit macro's pin
       edge.
     - the ECO's frozen layers item, the project's clock check on the ECO's
       layout against the base's, and sign-off hold at FF

The review also left these lesser notes, each taken into the plan:

* The base is held to the 350 ps insertion limit and to release 1.2's
  figures, whose miss of the 300 ps budget stays open.
* Each cluster has two buffers.
* Spares are created once the grid, the taps and the region groups exist,
  and each is added to its region's group, because the macro stage sends
  unknown names to the band.
* The spares come to 650 to 800 cells, not 500 to 700.
* Two flat syntheses match only by register name, so the edit is worked
  out by hand on the base netlist's cones of ``force_count`` and
  ``overdue``, and the equivalence check proves it. Release 1.1's patch
  generator copied fan-in cones as new cells, which a metal-only change
  forbids.

Repairs of release 1.4
----------------------

Two defects of release 1.3's design are repaired in release 1.4's RTL.
Their entries continue the classes above, and the specification describes
the build (Release 1.4). The bench cases that cover them are named by what
they do.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - L7
     - The safety island holds ``fault_ready`` low while the report of a
       comparator injection waits, and an uncorrectable error in one copy
       makes the copies part in that time. The real mismatch meets the
       used flag and is dropped, and when the injected report is accepted
       the flag re-arms with nothing reported. A real fault found during
       the comparator test is never reported.
     - serious
     - The fault reporter keeps every real mismatch that the comparator
       finds while the injected report waits, ORs their groups, and
       presents them as the next level 3 report right after the injected
       report is accepted, ahead of any other waiting report. That report
       uses the flag. A second injection's own mismatch in that time is
       dropped, as it meets a waiting level 3 report, and so is a real
       mismatch in that same cycle (the specification's Known weaknesses).
     - bench run ``test=lockstep``: a main-copy double-bit error read one
       edge after an injection write, for every group with ``fault_ready``
       high, and held low for 200 cycles with a second injection and with a
       displaced level 1 report; each real mismatch must come as the next
       level 3 report. It fails on release 1.3's RTL.
   * - M6
     - Scrub interval 2,000 in an idle block. A bank row falls overdue
       1,024 cycles after the last read, and the qualifier of M3 makes its
       read wait for the interval and start as an ordinary read. The row is
       still overdue, so the read holds both banks in its rewrite cycle, and
       a lone hit whose bank read falls in that cycle is answered in 8
       cycles. Any interval above 1,020 has the case, and so has the reset
       interval once a burst of traffic outlasts a row's force period.
     - serious
     - Only a read that started forced (its target busy in the cycle
       before, with the row overdue) holds the banks in its rewrite cycle.
       That needs a register in each copy's scrubber, and the base has no
       spare flop, so release 1.4 is laid out anew from synthesis. An
       ordinary read of an overdue row whose rewrite cycle meets a request
       is read again, and forced if its target was busy.
     - bench run ``test=latency``: lone hits 1,998 to 2,006 cycles after
       an interval write of 2,000, each from its own reset, and at the
       reset interval one lone hit after each of 15 bursts of 820 hits, at
       each edge from 12 cycles before to 2 cycles after the report of the
       overdue row's ordinary read; each must answer in 7 cycles. Both fail
       on release 1.3's RTL (at 2,002, and at 8 cycles before the report).
