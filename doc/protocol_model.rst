Protocol models
===============

The replay protocol and the region table's read-modify-write path are checked
by two Murphi models in ``model/murphi``. The message model
(``mie_messages.m``) follows whole transfers between the encryption engine,
the engine and the memory controller, with the controller's memory and an
attacker who can change it. The pipeline model (``mie_pipeline.m``) follows
the slot arbiter and the table banks one clock edge at a time. Both are
checked exhaustively by Rumur, whose generated checker is compiled with
``cc -O2 -mcx16`` and run on four threads. ``make model`` runs both models in
every configuration below and stops on the first run that does not give its
expected verdict. Logs and counterexample traces are left in ``build/model``.

Message model
-------------

The encryption engine keeps each line it uses in one of four states: idle,
reading, holding the counter and epoch of its last verified read, or writing.
It issues a read only from idle or holding and a write only from holding, so
it keeps rules 3 and 4 of the Interface specification, section Rules for the
neighbours. It may leave a verified read untaken for any number of steps, but
whether it takes one never depends on ``ee_wr`` (rule 5).

The controller reads a line's stored record when it accepts the request. It
returns accepted reads in any order, one at a time on ``mc_rd``, and holds a
presented return until the engine takes it. It accepts a write on ``mc_wr``
only when no read of that line that it accepted earlier is still to be
returned (rule 1). Its memory holds, for each line, the epoch and counter of
the tag, a data version (the newest version written, an older one or forged
data) and whether the engine made the tag. The tag itself is abstract: a
record passes a check under epoch E when the engine made it and its epoch is
E.

The engine is modelled as the Interface specification states it in the
sections Demand reads, Demand writes, Refresh and Collisions. Writes enter through ``ee_wr``
into an input register, where a waiting write holds the port. A tagged write,
or a marker for a discarded one, passes through a queue of one entry to the
``mc_wr`` register, which demand writes and write-backs share. The sequencer
keeps two lines in flight, requests them in sweep order, writes back in sweep
order, holds the old and new digests and the sweep sum, and ends the refresh
when every line of the region is new. A demand return is checked and handed to
the encryption engine in one step.

The attacker acts once in a run. It may roll a line back to its record before
the last write (counter one lower, older data), replay the line's record
under the previous epoch, or forge the line so that its tag is not the
engine's. These two replays stand for every older record, since a record of
the present epoch passes its check and one of an earlier epoch fails it.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - swept region
     - 4 lines (0 to 3)
   * - other region
     - 1 line (4)
   * - lines in flight in the sweep
     - 2
   * - counter
     - 0 to 3, so the fourth write of a line in one epoch wraps
   * - epochs
     - 0 to 2
   * - tagged write queue
     - 1 entry, then the ``mc_wr`` register
   * - digest
     - modulo 32

The model runs in three configurations, which differ only in constants that
the Makefile sets.

.. list-table::
   :header-rows: 1

   * - run
     - encryption engine
     - attacker
     - expected verdict
   * - ``messages``
     - reads and writes lines 0 and 1, writes line 4 once
     - none
     - no error
   * - ``messages_attack``
     - reads and writes line 0, writes line 4 once, holds one corrupted
       (newer) epoch once
     - on line 0 or 1
     - no error
   * - ``messages_deadlock``
     - as in ``messages``, but takes no verified read while one of its writes
       waits on ``ee_wr``
     - none
     - deadlock

The checks are made in the steps where the state they need changes.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - The encryption engine never has two writes of a line in flight, and no
       write is tagged for a line in the sweep window.
   * - data
     - A verified read with status ok carries the newest data version that the
       controller has accepted, unless the attacker replayed that line. With
       no attack every verified read has status ok.
   * - order
     - ``ee_wr_done`` pulses come in ``ee_wr`` order, one for each write.
   * - digest
     - With no attack, no tagged write pending and no refresh of the region,
       the digest equals the sum of the region's counters and every line is
       tagged under the region's epoch.
   * - refresh outcome
     - A refresh that read a record the attacker had changed ends with a line
       or digest fault. No fault is logged without an attack or a corrupted
       epoch.
   * - deadlock
     - Rumur's deadlock check. At any point the neighbours may stop issuing
       requests while they go on answering, and every such drain must reach
       an idle engine, so a request that never completes shows as a deadlock.
   * - unexpected message
     - A return, write-back, verified read or done pulse that its receiver does
       not expect is an error.
   * - coverage
     - Every case listed in the model (window write, wraps of old, new and
       other-region lines, reads of the wrapping line, replays, forgeries and
       more) must be reached, or the run fails.

A drain that went round in a cycle would escape the deadlock check, but while
draining every step moves a transfer on or starts one of a bounded number of
refreshes, so no such cycle exists.

The model leaves out the following. Lines 2 and 3 are only swept, so their
counters stay at zero, and line 4 is written once, with a wrapping write. In
the attack run the encryption engine uses line 0 alone. The verified-read
register and the read queue are folded into the check, addresses outside the
window, the register ring, commits and resets are absent, and refresh returns
are matched by line rather than by staging slot. An exhausted epoch, and a
refresh that logs a fault, restart the model from a cleared table, as software
does with a new key, so nothing after them is explored.

Pipeline model
--------------

Each clock edge advances every stage at once. The MAC's two phases take turns
on alternate cycles, and each phase takes a new line at most every eight
cycles, so slots come on the two phases one or more odd cycles apart. The
arbiter grants a free phase to demand first, to the refresh at most one slot
in four while demand waits, and to the refresh in every slot when no demand
waits.

A granted slot loads the table address register. At the next edge its bank
(region modulo 2) is read, and at the edge after that the absorb register is
loaded. The entry seen by the slot is the newest of the update being made by
the slot one stage ahead, the bank's one-entry write buffer and the SRAM
output. A demand write adds one to the digest, and the refresh's closing slot
writes the entry of the next epoch. The update goes into the bank's write
buffer, which drains to the SRAM at an edge at which its bank is not read. The
environment sends demand reads and writes, refresh starts (which read the
entry), refresh slots for staged lines (which do not use the table) and
refresh closes, to any entry at any time.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - banks
     - 2, with 2 entries each
   * - entry
     - epoch modulo 2, digest modulo 2
   * - slot timing
     - a phase every 8 cycles, the refresh share one slot in four

The update is made in one of two places. In ``pipeline`` it is made from the
absorb register one cycle after the entry is loaded, as the stage list in the Design
plan, section Read-verify latency, reads. In ``pipeline_early`` it is made in
the cycle of the SRAM read and enters the write buffer at the edge that loads
the absorb register, as ``mie_table`` does. Banks and entries are symmetric
(scalarsets), so Rumur merges most mirrored states.

The model checks that each entry's newest copy, in its write buffer or in the
SRAM, equals the entry as the slots that passed the update point made it (so
no digest increment is lost), that every read sees that value, that no update
finds its bank's buffer holding another entry, that at most one bank's buffer
is in use at any edge, and that the refresh takes no more than one slot in four
while demand waits. The variant ``pipeline_no_forwarding`` removes both
forwarding paths and must lose an increment.

The model leaves out the window compare and the line states, the sequencer's
held digests (writes to the region under refresh add to them in one stage and
do not use the table), the clear engine, the MAC passes after the absorb
register and all back-pressure. The closing write sets the digest to zero in
place of the new digest, which changes no timing. A check or re-tag that loses
the staging port and is granted again two cycles later (Interface
specification, section Refresh) is not modelled. Such an op makes no table
access, so the table sees the same slots as from a phase left idle, which the
model covers, but the refresh share check does not see the regrant.

Results
-------

Measured with ``make model`` on the project machine while other jobs ran. The
whole target takes about four minutes, compilation included.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - verdict
   * - ``messages``
     - 10,569,700
     - 38,784,761
     - 40 s
     - no error
   * - ``messages_attack``
     - 19,741,440
     - 71,624,440
     - 81 s
     - no error
   * - ``messages_deadlock``
     - 4,022
     - 11,160
     - under 1 s
     - deadlock, as expected
   * - ``pipeline``
     - 16,641,666
     - 46,448,338
     - 47 s
     - no error
   * - ``pipeline_early``
     - 11,479,286
     - 32,049,320
     - 33 s
     - no error
   * - ``pipeline_no_forwarding``
     - 16,095
     - 34,252
     - under 1 s
     - lost increment, as expected

Each check was also seen to fail once on a design with one rule taken out.
These runs were made by hand and are not part of ``make model``.

.. list-table::
   :header-rows: 1

   * - rule taken out
     - check that failed
   * - a line that fails its sweep check is not written back
     - forged data passed its check on a later read
   * - the wrapping line is new once its write is accepted
     - a read of the wrapping line failed without an attack
   * - no refresh request for a line with a tagged write pending
     - the write-back of the staged copy overwrote the newer write, and stale
       data passed its check
   * - the controller returns earlier reads of a line before its write
     - a demand read failed without an attack
   * - ``ee_wr_done`` only once the controller accepts the write
     - a second write of a line was in flight
   * - a discarded write waits for the done pulses of earlier writes
     - ``ee_wr_done`` came out of ``ee_wr`` order
   * - forwarding from the slot one stage ahead
     - stale entry read
   * - forwarding from the write buffer
     - stale entry read
   * - one slot a phase every eight cycles (a slot every cycle)
     - write buffer overflow

Findings
--------

**The done pulse of a discarded write can overtake an earlier write.** A write
whose epoch is ahead of its line's is discarded as soon as it is classified,
while the write before it may still wait on ``mc_wr``. Reporting the discard
at once broke the order of ``ee_wr_done``. The model now puts a discard marker
into the tagged write queue, and the marker gives its pulse only when it
reaches the head and no demand write waits in the ``mc_wr`` register. The RTL
must keep the same order (case 2).

**A read that waits for a write deadlocks the sweep.** With an encryption
engine that holds ``ee_rd_ready`` low while its own write waits on ``ee_wr``,
the checker finds a deadlock in 10 steps (case 1). A write of a window line
waits and holds ``ee_wr``, the next write cannot be taken, the encryption
engine stops taking verified reads, a demand return blocks ``mc_rd``, and the
refresh returns that would make the line new cannot arrive. With rule 5 of
Rules for the neighbours the same state drains.

**A rollback inside the sweep window is never reported.** When the attacker
replays a line's earlier record after the sequencer has read the line and
before the controller accepts its write-back, a demand read accepted in that
span passes its check under E and returns the old data. The write-back then
restores the line, and a write that the encryption engine makes from the old
counter lands on a new line with an older epoch and stores counter 1, so the
digest stays right and no refresh reports anything (case 9). This is the
general exposure of a rollback that is undone before the next sweep, but here
the engine undoes it itself. The specification must either accept it in
writing or compare a demand return of a window line with the staged copy.

**The digest cannot tell a rollback from an encryption engine's counter
error.** In the attack run, an encryption engine that presents a newer epoch
equal to a new line's epoch has its write stored with a counter one too high.
A later rollback of that line by one leaves the sweep sum equal to the digest,
and no fault is logged. The digest check relies on rule 3 of Rules for the
neighbours, and the attack run accepts this case only when the epoch was
corrupted.

**Two ordering rules of the specification are needed.** The
controller in the model reads a line when it accepts the request, so a read
accepted before a write returns the old line. Without rule 1 a demand return
of a window line arrives after the write-back is accepted and fails under
E + 1. The sequencer's rule not to request a line with a tagged write pending
is equally needed, since otherwise the staged copy is older than the write and
its write-back overwrites it.

**The two forwarding paths are never needed for one read, and one buffer would
serve every bank.** In neither pipeline timing does a read find its entry both
in the write buffer and in the update one stage ahead, so the order between the
two paths is untested by this design. With the early update every buffer drains
at the next edge and only the slot right behind needs forwarding, which is what
``mie_table`` relies on. In both timings at most one bank's buffer holds an
entry at any edge.

Decisions in the models
-----------------------

These choices were made while writing the models and are stated here for the
specification.

1. A discarded write reports ``ee_wr_done`` in ``ee_wr`` order, after every
   earlier write has been accepted by the controller.
2. The refresh's closing entry write, {E + 1, new digest}, uses the table's
   read-modify-write path in a slot, like a demand write.
3. The wrapping line is outside the sweep window and occupies no staging slot.
4. A sweep request that finds a refresh running is held, and a wrapping write
   that waited for that refresh starts its own first.
5. The message model restarts from a cleared table at an exhausted epoch, as
   a new key and a cleared table are then required, so the engine's handling
   of later writes to that region is not checked.

Cases for the testbench
-----------------------

Region A has lines A0 to A3 and region B has line B0. E is region A's epoch
before the refresh. Each encryption-engine write uses the counter and epoch of
its last read of the line. Cases 1 to 9 come from the message model and cases
10 to 13 from the pipeline model.

1. **Write waits while a verified read is held.** Read A0, and have the
   controller accept it and hold the return. Request a sweep of region A and
   let the sequencer request A0 and A1. Write A1 (it waits in the window) and
   present a write of B0. Have the controller present the demand return of A0
   before the refresh returns. Expected: the encryption engine takes
   ``ee_rd`` for A0 while B0 is not yet taken, the refresh returns follow,
   A1 is stored with counter 1 under E + 1, B0 is taken, and the done pulses
   come in ``ee_wr`` order.
2. **Discard behind a pending write.** Write A0 and hold ``mc_wr_ready`` low.
   Write B0 with an epoch one above region B's. Expected: a fault of kind 5,
   and the done pulse of B0 only after that of A0, which follows the
   controller's acceptance of A0.
3. **Rollback found by the sweep.** Write A0 twice (counter 1, then 2). Put
   A0's record from after the first write back into memory. Read A0 (status
   ok, the older data). Request a sweep. Expected: a fault of kind 3 for
   region A. Repeat with a write of A0 from the rolled-back read before the
   sweep, with the same result.
4. **Forged line in a sweep.** Request a sweep of region A and corrupt A0's
   tag before the sequencer reads it. Expected: a fault of kind 2, no
   write-back of A0, and a later read of A0 with status 1 under E + 1.
5. **Read of the wrapping line.** Write A0 255 times, reading it before each
   write, then read it and write it once more, which wraps. While the sweep of
   A1 to A3 runs and after the controller has accepted the wrapping write,
   read A0. Expected: status ok,
   counter 0, epoch E + 1.
6. **Sweep over a pending write.** Write A0 and hold ``mc_wr_ready`` low.
   Request a sweep. Expected: no ``mc_rf`` request for A0 until the write is
   accepted, and a later read of A0 returns the written data with status ok,
   counter 0, epoch E + 1.
7. **Demand return and write-back of one line.** Read A0 and have the
   controller hold the return. Request a sweep and let A0's refresh read return
   so that its write-back waits. Return the demand read, then accept the
   write-back. Expected: the demand read is checked under E and passes.
8. **Done waits for the controller.** Write A0 and hold ``mc_wr_ready`` low
   for many cycles. Expected: no ``ee_wr_done`` for A0 until ``mc_wr``
   accepts it.
9. **Rollback inside the sweep window.** Write A0 once. Request a sweep, let
   the sequencer read A0 and hold its write-back. Put A0's record from before
   the write back into memory, read A0, return the read, then accept the
   write-back. Expected, as the protocol stands: status ok with the older data
   under E, and no fault in this refresh or the next.
10. **Two writes of one region in adjacent slots.** Two demand writes of
    region R granted one cycle apart, on the two phases. Expected: the digest
    rises by two.
11. **Write, then refresh start.** A demand write of R and, one cycle later,
    the slot in which a sweep of R reads its entry. Expected: the old digest
    includes the write.
12. **Write, then read three cycles later.** A demand write of R and a demand
    read of R in the next slot of the other phase, three cycles later.
    Expected: the read sees the increment.
13. **Refresh close, then read.** The closing slot of a refresh of R and a
    demand read of R in the next slot. Expected: the read is checked under
    E + 1.

Running the models
------------------

``make model`` runs them, or ``make -C model/murphi`` alone. ``rumur`` comes
from the distribution's package (version 2025.02.02 here). A run that ends without its
expected verdict, runs over five minutes (``TIME_LIMIT``, in seconds) or
cannot be built fails the target. The two variants fail the target when they
do not find their error. Each trace is in ``build/model/RUN.log``.
