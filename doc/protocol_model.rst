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
Both models carry revision B of the sweep start as constants that only its
runs set, so the revision A runs are unchanged (see Revision B).

Message model
-------------

The encryption engine keeps each line it uses in one of four states: idle,
reading, holding the counter and epoch of its last verified read, or writing.
It issues a read only from idle or holding and a write only from holding, so
it keeps rules 3 and 4 of the Interface specification, section Rules for the
neighbours. It may leave a verified read untaken for any number of steps, but
whether it takes one never depends on ``ee_wr`` (rule 5). Under rules 3 and 4
two writes of one line are never in the engine at once, since the second
needs a read that must wait for the first write's done pulse. To reach the
case of a write behind an earlier write of its line, the run
``messages_repeat`` lets the encryption engine write a held line twice for one
read, once in a run. That breaks rule 3, so the checks of the digest and of
faults are relaxed after it as after a corrupted epoch.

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
sections Demand reads, Demand writes, Refresh and Collisions. Writes enter
through ``ee_wr`` into an input register, where each is decided. A write that
must wait, or that finds an earlier write of its line in the wait buffer, is
put into the wait buffer, and the write behind it is decided next. While the
buffer is full the input register holds its write undecided, so ``ee_wr``
stops. A waiting write is tried again once it would no longer wait and no
earlier write of its line waits, the oldest such write first. When a refresh
ends, the input register decides nothing until every waiting write that can
go has gone, so the oldest waiting wrap starts the next refresh and the
others wait again. At other times the input register and the retries are
taken in either order. A tagged write, or a marker for a discarded one,
passes through a queue of one entry to the ``mc_wr`` register, which demand
writes and write-backs share. The sequencer keeps two lines in flight,
requests them in sweep order, writes back in sweep order, holds the old and
new digests and the sweep sum, and ends the refresh when every line of the
region is new. A demand return is checked and handed to
the encryption engine in one step.

The window compare is made in the same step. A demand return of a staged line
is compared with the counter that the line's refresh return carried. A demand
return of a requested line whose refresh return has not yet arrived leaves its
counter with the line, and the refresh return is compared with it. A further
demand return of that line before the refresh return is compared with the
held counter, which is the same test, since a difference between two such
returns means that one of them differs from the refresh return. A difference
marks the refresh, and a marked refresh ends with a fault of kind 3 whatever
the sweep sum. The record is abstract in the model (an epoch, a counter and a
data version), and the compare takes the counter alone, as the specification
states. Under rules 3 and 4 the engine tags no two records of a line with one
counter in one epoch, so the counter names the record. The wrapping line is
never in the window and is not compared. A failed line is not compared either, because its refresh already
ends with a fault.

The attacker acts once in a run. It may roll a line back to its record before
the last write (counter one lower, older data), replay the line's record
under the previous epoch, or forge the line so that its tag is not the
engine's. These two replays stand for every older record, since a record of
the present epoch passes its check and one of an earlier epoch fails it. In
``messages_outside`` it never acts on a line in the sweep window.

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
   * - wait buffer
     - 2 entries, behind an input register of 1 write
   * - tagged write queue
     - 1 entry, then the ``mc_wr`` register
   * - digest
     - modulo 32

Two entries are the fewest at which two wraps can wait at the end of a
refresh and at which the buffer fills with the encryption engine's three
lines, so that the stall behind a full buffer stays reachable. The model
runs in seven configurations, which differ only in constants that the Makefile
sets.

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
   * - ``messages_repeat``
     - reads and writes line 0, writes line 4 once, writes line 0 twice for
       one read once
     - none
     - no error
   * - ``messages_attack``
     - reads and writes line 0, writes line 4 once, holds one corrupted
       (newer) epoch once
     - on line 0 or 1
     - no error
   * - ``messages_outside``
     - reads and writes line 0, writes line 4 once, stale-write and
       window-read checks on
     - on line 0 or 1, outside the sweep window
     - no error
   * - ``messages_window``
     - as in ``messages_outside``
     - on line 0 or 1, at any time
     - no error
   * - ``messages_window_no_compare``
     - as in ``messages_outside``, without the window compare and its check
     - on line 0 or 1, at any time
     - stale write passes a sweep
   * - ``messages_deadlock``
     - reads and writes lines 0 to 3, writes line 4 once, and takes no
       verified read while one of its writes waits on ``ee_wr``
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
     - Each write taken on ``ee_wr`` gives exactly one ``ee_wr_done`` pulse.
       The writes of one line are accepted on ``mc_wr`` and reported in
       ``ee_wr`` order. The pulse of a write that never entered the wait
       buffer comes after the pulses of every earlier write that never
       entered it, discards included. A write that waited may be reported
       after later writes of other lines.
   * - digest
     - With no attack, no tagged write pending and no refresh of the region,
       the digest equals the sum of the region's counters and every line is
       tagged under the region's epoch.
   * - refresh outcome
     - A refresh that read a record the attacker had changed ends with a line
       or digest fault. No fault is logged without an attack or a corrupted
       epoch, so the window compare marks no honest refresh.
   * - stale write
     - In ``messages_outside``, ``messages_window`` and
       ``messages_window_no_compare``, a refresh that read a record written
       from a rolled-back read (one that passed its check with older data)
       ends with a fault. Sweeps can be requested at any time, so a stale
       write that its own refresh does not catch is swept later.
   * - window read
     - In ``messages_outside`` and ``messages_window``, a refresh in whose
       window a demand read passed its check with a rolled-back record, or
       one written from such a read, ends with a fault of kind 3. The read is
       found whether or not a write is made from it, so a write made from it
       is found by the end of the refresh in whose window the read came.
   * - deadlock
     - Rumur's deadlock check. At any point the neighbours may stop issuing
       requests while they go on answering, and every such drain must reach
       an idle engine, so a request that never completes shows as a deadlock.
   * - unexpected message
     - A return, write-back, verified read or done pulse that its receiver does
       not expect is an error.
   * - coverage
     - Every case listed in the model must be reached, or the run fails. The
       list holds the window write, wraps of old, new and other-region lines,
       reads of the wrapping line, replays and forgeries, and for the wait
       buffer a write that passes a waiting one, a write behind a waiting
       write of its line that would otherwise go, a write held by a full
       buffer, two waiting wraps at a refresh end, a waiting wrap that
       starts a refresh while another write waits, a window write that goes
       ahead of an older waiting wrap, and a write held in the input register
       for the retries at a refresh end. For the window compare it holds
       demand reads of a window line accepted by the controller before and
       after the line's refresh request, demand returns before and after the
       refresh return, two demand returns before it, a demand return of a
       staged line while its write-back waits on ``mc_wr`` (the order of a
       return and a write-back accepted at one edge), and, with a window
       attacker, a refresh found by the compare alone. A case that a
       configuration cannot reach is not required in it.

A drain that went round in a cycle would escape the deadlock check, but while
draining every step moves a transfer on or starts one of a bounded number of
refreshes, so no such cycle exists.

The model leaves out the following. The wait buffer has two entries and the
tagged write queue one, against four each in the design, so a stall behind a
full buffer is reached with three waiting lines rather than five. Except in
``messages_deadlock``, lines 2 and 3 are only swept, so their counters stay at
zero, and line 4 is written once, with a wrapping write. In the attack runs the
encryption engine uses line 0 alone, so the wait buffer never fills there. Two
writes of one line in the engine at once are reached only in
``messages_repeat``, with line 0. The verified-read register and the read queue
are folded into the check. Addresses outside the window, the register ring and
core resets are absent, commits and ring resets appear only in the revision B
runs, and refresh returns are matched by line rather than by staging slot. An
exhausted epoch, and a refresh that logs a fault, restart the model from a
cleared table, as software does with a new key, so nothing after them is
explored. Revision B runs go on after a refused sweep. Fault kinds are not
recorded, except that the window-read check tells a digest fault from the
others.

The window compare is modelled as a step, so a demand return and a write-back
accepted at one edge appear as the return followed by the acceptance, and
the release of the staging slot at that edge is not modelled. The controller
reads a refresh request when it is presented, so the span between
``mc_rf_valid`` and the controller's acceptance, in which the line is already
in the window, is not modelled either. A demand read of the wrapping line
before its write is accepted is not reachable, since the encryption engine
has one read of a line outstanding and writes only from a returned read. The
rule that the wrapping line is not compared is therefore checked only after
its write has been accepted (by hand, see below). The order that the
refresh-end retries impose on writes that are not wraps is a guard in the
model, and no property watches it.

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
absorb register one cycle after the entry is loaded, as the stage list in the
Design plan, section Read-verify latency, reads. In ``pipeline_early`` it is made in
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

Revision B
----------

Revision B changes only when a requested sweep starts (Interface
specification, section Sweep start in revision B). The message model gets it
from the constant ``REVISION_B``, the commit from ``COMMITS`` and the ring
reset from ``WITHDRAWALS``.

With ``REVISION_B`` the requested sweep may start in any step in which it is
eligible, whatever writes wait or sit in the input register. The model has no
clock, so this covers every order that the slot rule allows, and the revision A
order among them. A wrap that starts a refresh while the request is pending and
no commit is pending sets the flag of the refresh ahead, as in the RTL, whose
flag follows ``start_request``. While the flag is set and no refresh runs,
neither the input register nor the wait buffer decides a write. The flag is
cleared when the sweep starts, when it is refused at the last epoch and when a
ring reset withdraws the request. The refusal drops the request and the model
goes on, with the region left at its last epoch.

With ``COMMITS`` software may disable the engine and commit while no write is
on ``ee_wr``, and the encryption engine issues nothing while the commit is
pending. The commit holds the sweep back and is carried out in one step once
nothing is inside the engine. It clears the table as the restart does and
keeps the sweep request and the flag. With ``WITHDRAWALS`` a ring reset may
come while a sweep request or a commit is pending. It withdraws the request,
drops the commit, and software enables the engine again.

Each place where the order rule stands aside has its own constant, and each
failing run sets one of them false.

.. list-table::
   :header-rows: 1

   * - constant
     - rule taken out when false
     - failing run
   * - ``ASIDE_FOR_COMMIT``
     - writes are decided while a commit holds sweeps back
     - ``messages_b_no_commit_aside``
   * - ``ASIDE_FOR_REFUSAL``
     - a refusal clears the flag
     - ``messages_b_no_refusal_aside``
   * - ``ASIDE_FOR_WITHDRAWAL``
     - a withdrawal clears the flag
     - ``messages_b_no_withdrawal_aside``
   * - ``OWN_START_EXCLUDED``
     - the sweep's own start leaves the flag clear
     - ``messages_b_own_start_counted``

Two checks watch the order rule through a flag of their own, which is set when
a wrap starts a refresh while the request is pending and no commit is pending,
and cleared at the sweep's start or refusal and at a withdrawal. A wrap that
starts a refresh while it is set and no commit is pending fails "second refresh
ahead of a requested sweep". A write decided while it is set, the request
pending, no refresh running and no commit pending fails "write decided behind
the refresh that went ahead of a requested sweep". The deadlock check covers
the places where the rule stands aside, since every pending request, commit and
held write must complete in a drain. The coverage list gains the sweep's start
while a write waits, ahead of a waiting wrap, while writes are held for it and
refused while they are held, a refresh ahead of a request, a write and a
waiting wrap held behind a request, a sweep held by a pending commit, a refresh
started while a commit holds the sweep back, a commit pending at the end of the
refresh ahead with a write waiting, and a held write where a ring reset can
come.

The pipeline model gets a sweep start with priority from ``PRIORITY_STARTS``.
It may arrive for any entry in any cycle. While it waits, the arbiter grants no
demand, and it takes the first free slot unless the edge before granted a
demand write or a refresh slot. The model checks that it waits at most
``PRIORITY_WAIT`` edges (6) and exempts it from the refresh share. The run uses
the table's own update timing (``EARLY_UPDATE``).

.. list-table::
   :header-rows: 1

   * - run
     - encryption engine and software
     - attacker
     - expected verdict
   * - ``messages_b``
     - as in ``messages``
     - none
     - no error
   * - ``messages_b_commit``
     - reads and writes line 0, writes line 4 once, commits and ring resets
     - none
     - no error
   * - ``messages_b_window``
     - as in ``messages_window``, with commits and ring resets
     - on line 0 or 1, at any time
     - no error
   * - ``pipeline_b``
     - as in ``pipeline_early``, with sweep starts with priority
     -
     - no error
   * - ``messages_b_no_commit_aside``
     - as in ``messages_b_commit``, ``ASIDE_FOR_COMMIT`` false
     - none
     - deadlock
   * - ``messages_b_no_refusal_aside``
     - as in ``messages_b_commit``, ``ASIDE_FOR_REFUSAL`` false
     - none
     - deadlock
   * - ``messages_b_no_withdrawal_aside``
     - as in ``messages_b_commit``, ``ASIDE_FOR_WITHDRAWAL`` false
     - none
     - deadlock
   * - ``messages_b_own_start_counted``
     - as in ``messages_b_commit``, ``OWN_START_EXCLUDED`` false
     - none
     - deadlock

Neither model holds the 64-cycle bound or the age of 43. The message model has
no clock, and the pipeline model checks only the wait from priority to the
grant. The crossing, the end of a refresh, the end of a commit, the ring's
handshake and the steps from the grant to the first request are counted from
the RTL in the Interface specification, section Sweep start in revision B.
``messages_b`` has no commits or ring resets, because with them two lines of
writes take 42,649,148 states and about 220 s of the 300 s limit, so the
commit and ring reset runs use line 0 alone. The
core reset, the clear as a phase of its own, the key-valid bit and the ring's
handshake are absent. A commit is made only with the engine disabled, so a
commit that waits for software to clear ``CTRL.enable``, while the sweep may
still start, is not modelled. The fault of kind 4 of a refusal is not
recorded.

Results
-------

The figures below come from one run of ``make model`` on the project machine
while other jobs ran, at a load of about 13. The whole target took 17 minutes
53 seconds, compilation and the reference model's self-test (79 s) included.
The revision A runs reach the same states as before revision B was added. The
flag of the refresh ahead was later changed so that a refresh started while a
commit holds the sweep back no longer sets it, with a cover of that case (hit
552 times in ``messages_b_commit``). A run of the whole target after the
change gave the same states, steps and verdicts in every run, in 17 minutes 40
seconds at a load of about 11. The two hand runs without the hold, listed
below, were repeated on the changed model and gave the same figures.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - verdict
   * - ``messages``
     - 22,455,844
     - 84,962,573
     - 122 s
     - no error
   * - ``messages_repeat``
     - 1,673,152
     - 5,694,480
     - 9 s
     - no error
   * - ``messages_attack``
     - 34,427,516
     - 127,599,435
     - 197 s
     - no error
   * - ``messages_outside``
     - 4,604,566
     - 15,783,785
     - 24 s
     - no error
   * - ``messages_window``
     - 5,486,566
     - 18,831,799
     - 30 s
     - no error
   * - ``messages_window_no_compare``
     - 2,498,350
     - 8,520,844
     - 48 s (one thread)
     - stale write passes a sweep, as expected
   * - ``messages_deadlock``
     - 383,863
     - 1,339,588
     - 6 s (one thread)
     - deadlock, as expected
   * - ``pipeline``
     - 16,641,666
     - 46,448,338
     - 59 s
     - no error
   * - ``pipeline_early``
     - 11,479,286
     - 32,049,320
     - 38 s
     - no error
   * - ``pipeline_no_forwarding``
     - 16,095
     - 34,252
     - under 1 s (one thread)
     - lost increment, as expected
   * - ``messages_b``
     - 26,336,346
     - 98,636,073
     - 147 s
     - no error
   * - ``messages_b_commit``
     - 567,156
     - 2,091,387
     - 2 s
     - no error
   * - ``messages_b_window``
     - 10,052,912
     - 38,383,726
     - 53 s
     - no error
   * - ``pipeline_b``
     - 19,385,966
     - 51,581,096
     - 69 s
     - no error
   * - ``messages_b_no_commit_aside``
     - 3,484
     - 10,223
     - under 1 s (one thread)
     - deadlock in 11 steps, as expected
   * - ``messages_b_no_refusal_aside``
     - 333,330
     - 1,209,298
     - 6 s (one thread)
     - deadlock in 57 steps, as expected
   * - ``messages_b_no_withdrawal_aside``
     - 3,679
     - 10,708
     - under 1 s (one thread)
     - deadlock in 11 steps, as expected
   * - ``messages_b_own_start_counted``
     - 76,893
     - 266,878
     - 1 s (one thread)
     - deadlock in 26 steps, as expected

The trace of ``messages_window_no_compare`` is the 60-step trace that
``messages_window`` showed before the window compare was added, step for step.
The longest run, ``messages_attack``, used 197 s of the 300 s limit, and the
longest revision B run, ``messages_b``, used 147 s.

Each check was also seen to fail once on a design with one rule taken out.
These runs were made by hand and are not part of ``make model``. The rows
from "a write waits behind an earlier waiting write" on were run on the model
with the wait buffer (``messages_repeat``, ``messages_attack`` or
``messages_window`` with the rule taken out, one thread), the others on the
model before it. The rows from "the window compare" to the refresh-end retries
were run on the model with the window compare. The last three rows were run on
the revision B models, the message model with ``REVISION_B`` and line 0
alone (one thread) and ``pipeline_b`` (one thread). The stale-write check fails
in ``messages_window_no_compare``, and the deadlock check in the four failing
revision B runs, within ``make model``.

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
   * - a write waits behind an earlier waiting write of its line
     - writes of one line out of ``ee_wr`` order (8,135 states)
   * - a discard waits for the earlier write in the ``mc_wr`` register
     - done pulses of writes that did not wait out of ``ee_wr`` order
       (9,518 states)
   * - the window compare (``messages_window`` with ``WINDOW_COMPARE``
       false)
     - a rolled-back read in the sweep window passed without a digest fault
       (389,303 states, 32 steps)
   * - the compare at a refresh return that follows a demand return
     - a rolled-back read in the sweep window passed without a digest fault
       (443,382 states, 32 steps)
   * - the wrapping line is not compared (compared once new, with its record
       before the wrap, in ``messages_repeat``)
     - fault logged without an attack (573,343 states)
   * - the input register waits for the retries at a refresh end
       (``messages_repeat``)
     - wrap decided while a waiting write could go (111,207 states, 29 steps)
   * - the hold on write decisions after the refresh ahead
     - write decided behind the refresh that went ahead of a requested sweep
       (1,317 states, 10 steps)
   * - the same hold, and the check that fails without it
     - second refresh ahead of a requested sweep (46,796 states, 34 steps)
   * - a wait of 6 edges from priority to grant (``PRIORITY_WAIT`` 5)
     - sweep start with priority waited too long for a slot (149,684 states,
       12 steps)

Findings
--------

**The done pulse of a discarded write can overtake an earlier write.** A write
whose epoch is ahead of its line's is discarded as soon as it is classified,
while the write before it may still wait on ``mc_wr``. Reporting the discard
at once broke the order of ``ee_wr_done``. The model now puts a discard marker
into the tagged write queue, and the marker gives its pulse only when it
reaches the head and no demand write waits in the ``mc_wr`` register. The RTL
must keep the same order (case 2).

**A write made from a rollback inside the sweep window is detected only by
the window compare.** When the attacker replays a line's earlier record after
the sequencer has read the line and before the controller accepts its
write-back, a demand read accepted in that span passes its check under E and
returns the old data and counter. A write that the encryption engine makes
from that read is decided once the line is new, as a new-line write with an
older epoch, and is stored with counter 1 under E + 1. The new digest counts
it once, so without the compare this refresh and every later one pass, and
the write built on the old data stays in memory
(``messages_window_no_compare``, 60 steps, case 14). The same read and write
outside the window store counter c + 1 against a digest that already counts
the rolled-back write, and the next sweep logs a fault of kind 3. With the
window compare of the Interface specification, section Refresh, the demand
return's counter differs from the staged copy's, the refresh is marked and
ends with a fault of kind 3, and ``messages_window`` passes both the
stale-write and the window-read checks. The shortest trace without the
compare that breaks the window-read check (32 steps) needs no write at all,
since the rolled-back read alone passes a refresh that logs nothing (case 9). When
the demand return comes ahead of the refresh return, only the compare at the
refresh return finds it (32 steps, case 22).

**The refresh-end rule of the model was looser than the specification's.**
The model held only a wrap in the input register while a waiting write could
go. The Interface specification, section Refresh, holds the next write of
the queue, whatever it is, until every write that waited for the ended
refresh has been tried. The model now holds any write in the input register
until no waiting write can go after a refresh end, and checks the old hold as
an assertion, which fails at once without the new one. The two rules differ
only in the order of a write that is not a wrap against the retries, which no
integrity property depends on. A window write whose line became new still
goes ahead of an older waiting wrap while the refresh runs, since the wrap
cannot be tried until the refresh ends (case 23).

**The message model never reads the wrapping line before its write is
accepted.** Its encryption engine has one read of a line outstanding at a
time and writes only from a returned read, so no demand read of w is checked
while w is still wrapping. Rules 3 and 4 of Rules for the neighbours allow a
second read of w issued before the wrapping write, which rule 1 returns
before the write is accepted, so the design can see that read and must
neither compare it nor check it under E + 1 (case 5). In the model, a
compare of w once its write has been accepted gives a false fault in an
honest run (hand run above). The reference model's whole-region self-test
reads w in both states and ends its refresh without a fault.

**A read that waits for a write still deadlocks the engine.** With an
encryption engine that holds ``ee_rd_ready`` low while one of its writes waits
on ``ee_wr``, the shortest deadlock found (15 steps) needs no waiting write.
A write-back held behind a demand return of its line holds ``mc_wr``, the
write queue and the input register fill, the next write stays on ``ee_wr``,
and the encryption engine then leaves the demand return untaken (case 21). The
deadlock through a full wait buffer comes one step later (16 steps, found in a
run by hand with ``--max-errors 40``). Two window writes fill the buffer, the
wrap of line 4 waits undecided in the input register, the next write stays on
``ee_wr``, and a demand return blocks the refresh returns of the window lines
(case 15). With three lines the buffer of two entries hides the deadlock, so
the run uses lines 0 to 3. Rule 5 of Rules for the neighbours is needed for
both, so its stated reason covers only the second.

**Two writes of one line in the wait buffer need a rule-3 violation.** Under
rules 3 and 4 a second write of a line needs a read that waits for the first
write's done pulse, so the rule that a write waits behind an earlier write of
its line is reached only with ``messages_repeat``. There the second write of a
window line is decided after the line has become new and before the first is
tried again, and without the rule it would overtake the first on ``mc_wr``.

**The digest cannot tell a rollback from an encryption engine's counter
error.** In the attack run, an encryption engine that presents a newer epoch
equal to a new line's epoch has its write stored with a counter one too high.
A later rollback of that line by one leaves the sweep sum equal to the digest,
and no fault is logged. The digest check relies on rule 3 of Rules for the
neighbours, and the attack run accepts this case only when the epoch was
corrupted.

**Two ordering rules of the specification are needed.** The controller in
the model reads a line when it accepts the request, so a read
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

**The order rule of revision B deadlocks wherever it does not stand aside.**
Each failing revision B run ends in a drain that cannot reach an idle engine.
In ``messages_b_no_commit_aside`` (11 steps) the wrap of line 4 is taken and
the write of line 0 behind it, the sweep is requested before the wrap is
decided, so that the wrap's refresh goes ahead, and software commits. The
refresh ends, the write of line 0 stays undecided, and the commit waits for
it. The shortest trace needs no waiting wrap, because a commit waits for every
write inside the engine, so the rule must stand aside for the write queue as
well as for the wait buffer (case 24). ``messages_b_no_withdrawal_aside`` (11
steps) is the same trace with a ring reset in place of the commit (case 25).
In ``messages_b_no_refusal_aside`` (57 steps) two requested sweeps take region
0 to its last epoch, a third request is made, the wrap of line 4 goes ahead of
it, and the sweep is refused at the end of that refresh, with the write of
line 0 held (case 26). In ``messages_b_own_start_counted`` (26 steps) the
sweep starts while the write of line 0 sits undecided in the input register,
and the write is still held when the sweep ends (case 27).

**Without the hold a stream of wraps goes ahead of the sweep.** With the hold
on write decisions taken out, the first write decided after the refresh ahead
ends fails the order check (10 steps). With that check off as well, line 0 is
written up to its wrap after the refresh of line 4's region went ahead, and its
refresh is a second one ahead (34 steps, case 28). In the RTL a write granted
at the edge after the closing slot of the refresh ahead would be decided after
that refresh has ended, so no write is granted there (case 30).

**The start waits 6 edges at most once it has priority.** ``pipeline_b``
reaches a wait of 6 edges and no more, and with ``PRIORITY_WAIT`` at 5 it
fails in 12 steps. A read is granted on one phase and a refresh slot on the
other at the two edges before priority, so the first free slot comes 6 edges
after the first edge with priority. This is the 7 edges from priority to grant
of the Interface specification, section Sweep start in revision B (case 29).

**The reference model's revision A starts a sweep that a commit holds back.**
``model/mie_model.py`` starts a pending sweep once no write waits, even while a
commit is pending with the engine disabled, where the core holds it back
(``sweep_hold``) and carries out the commit first. Its revision B switch holds
the sweep as the core does and records a refresh ahead only while the sweep is
eligible, and revision A is left as it was.

Decisions in the models
-----------------------

These choices were made while writing the models and are stated here for the
specification.

1. A discarded write that did not wait reports ``ee_wr_done`` after every
   earlier write that did not wait. Every discard, one that waited included,
   passes through the tagged write queue as a marker, so it also follows the
   earlier writes of its line.
2. The refresh's closing entry write, {E + 1, new digest}, uses the table's
   read-modify-write path in a slot, like a demand write.
3. The wrapping line is outside the sweep window and occupies no staging slot.
4. A sweep request is held while a refresh runs or any write waits, so every
   waiting wrap starts its refresh first.
5. After a refresh end, no write in the input register is decided while a
   waiting write could go, because a wrap decided in the step after a refresh
   ends would otherwise start the next refresh ahead of an older waiting
   wrap. The RTL needs the same hold between its modify stage and its
   retries.
6. A write that finds the wait buffer full is held undecided even when it
   would not wait, as the Interface specification states.
7. The message model restarts from a cleared table at an exhausted epoch, as
   a new key and a cleared table are then required, so the engine's handling
   of later writes to that region is not checked.
8. Of two demand returns of a window line that come before its refresh
   return, the first one's counter is held and the second is compared with
   it, which marks the refresh exactly when comparing both with the refresh
   return would.
9. In revision B the sweep may start in any step in which it is eligible. The
   slot rule's timing is left to the derivation, and every order that it
   allows is explored.
10. The hold of revision B stops both the input register and the wait
    buffer's retries, and a write in the input register that must wait is not
    moved to the wait buffer while it lasts. The RTL grants no write at the
    edge after the closing slot of the refresh ahead, so no write reaches its
    modify stage inside the hold. A write of the queue stays there and is
    decided after the writes that waited for the refresh ahead, as the
    model's input register is, with the order of a write that did not wait.
11. When the sweep starts, the retries left from the last refresh end are
    those waiting writes that can still go, since the RTL tries each released
    write once and a wrap then waits for the sweep's end.
12. The flag of the refresh ahead is kept through a commit, so after the
    commit the sweep starts before any write is decided. Refreshes started
    while a commit holds the sweep back set neither that flag nor the order
    check's own, and the RTL does not count them either.
13. Software commits only while no write is on ``ee_wr``, because a disabled
    engine never takes it.
14. A refused sweep drops the request and the model goes on, because the
    waiting writes after a refusal are what revision B must get right.

Cases for the testbench
-----------------------

Region A has lines A0 to A3 and region B has line B0. E is region A's epoch
before the refresh. Each encryption-engine write uses the counter and epoch of
its last read of the line. Cases 1 to 9 and 14 to 23 come from the message
model and cases 10 to 13 from the pipeline model. Cases 1, 9, 14, 15, 21, 22
and 23 follow counterexamples. Case 1 is the earlier form of the deadlock,
whose write on ``ee_wr`` the wait buffer now takes. Cases 24 to 30 hold for
revision B alone. They come from the revision B runs, 29 from ``pipeline_b``
and the others from the message model, and all but 29 follow
counterexamples. Cases 31 to 35 hold for revision B too and check the timing
rules of the Interface specification, section Sweep start in revision B, which
no model covers. T is the edge that its Slot rule defines. Cycle figures in
the cases are those of three rounds a pass, with which the bench runs. Region
C has lines C0 and C1, and region D is one more region. In revision B case 19
ends in another order: B0's wrap starts the refresh of B ahead of the
requested sweep, the sweep starts when that refresh ends, and A0's wrap starts
last.

1. **Write waits while a verified read is held.** Read A0, and have the
   controller accept it and hold the return. Request a sweep of region A and
   let the sequencer request A0 and A1. Write A1 (it waits in the window) and
   present a write of B0. Have the controller present the demand return of A0
   before the refresh returns. Expected: the encryption engine takes
   ``ee_rd`` for A0, B0 is taken, decided and reported before A1, the refresh
   returns follow, and A1 is stored with counter 1 under E + 1.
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
   read A0. Expected: status ok, counter 0, epoch E + 1. Repeat with a second
   read of A0 issued before the wrapping write and returned after the refresh
   has started and before the controller accepts the write. Expected: status
   ok, counter 255, epoch E, and no fault at the end of the refresh.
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
   write-back. Expected: status ok with the older data, counter 0 and epoch E,
   and a fault of kind 3 with A0's region address at the end of the refresh.
   Repeat with an honest read of A0 in the same place (no fault).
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

14. **Write from a rollback inside the window.** As case 9, and then write A0
    with the counter and epoch that the rolled-back read returned (0, E),
    before or after the write-back is accepted. Expected: the write waits
    until A0 is new and is stored with counter 1 under E + 1, and the refresh
    ends with a fault of kind 3 at the end of the refresh, whatever the sweep
    sum. Without the window compare neither this refresh nor a second sweep
    of region A logs a fault.
15. **Full wait buffer and a held read.** Read B0 and have the controller hold
    the return. Request a sweep of region A, let the sequencer request every
    line and hold the refresh returns. Write four lines of region A (they
    wait), then a wrap of a line of region C and further writes. Return B0's
    read, then the refresh returns. Expected: the encryption engine takes
    ``ee_rd`` for B0 while ``ee_wr`` is stopped, the fifth write is decided
    only after the first waiting write leaves, and every write is done.
16. **Write passes a waiting write.** During a sweep of region A, write a
    window line of A, then write B0. Expected: B0 is accepted on ``mc_wr`` and
    reported first, and the window write is stored with counter 1 under
    E + 1 after its line's write-back.
17. **Write of a line behind its waiting write.** During a sweep of region A,
    write old line A2 as a wrap (counter 255, epoch E), then write A2 again
    with counter 0 and epoch E, which alone would be stored at once. Expected:
    both wait, both are stored as new-line writes with counter 1 once the
    sweep has passed A2, in ``ee_wr`` order on ``mc_wr`` and ``ee_wr_done``.
    Repeat with a window line whose write-back is accepted between the two
    writes, before the first is tried again.
18. **Writes behind a full wait buffer.** Fill the wait buffer with four
    window writes and present writes of other regions. Expected: the
    following writes are taken until the write queue is full and then
    ``ee_wr_ready`` falls, none of them is decided until an entry leaves, and
    their done pulses keep ``ee_wr`` order among themselves.
19. **Two waiting wraps at a refresh end.** During a sweep of region A, write
    B0 as a wrap, then bring new line A0 to 255 and write it as a wrap, and
    request a sweep. Expected: when the refresh of A ends, B0's wrap starts
    the refresh of B and A0's wrap waits again, then A0's wrap starts the
    next refresh of A, and the sweep request starts last.
20. **Wrap on ``ee_wr`` at the end of a refresh.** With a wrap of B0 waiting
    for the refresh of A, present a wrap of a line of region C so that it
    reaches the modify stage in the cycle after the refresh of A ends.
    Expected: B0's wrap starts the next refresh and C's wrap waits.
21. **Write-back held behind a demand return while writes queue.** Read A0
    and have the controller hold the return. Write A1, A2 and A3 and further
    lines, and hold ``mc_wr_ready`` low until a sweep of region A has staged
    A0 and presented its write-back, so that the write queue fills and
    ``ee_wr_ready`` falls. Then raise ``mc_wr_ready`` while the write-back
    waits for the demand return of A0. Expected: the encryption engine takes
    ``ee_rd`` for A0 while ``ee_wr`` is stopped, the write-back and the
    writes are accepted, and the done pulses come in ``ee_wr`` order.
22. **Rollback read ahead of the refresh return.** Write A0 twice (counter 1,
    then 2). Request a sweep and let the controller accept the refresh
    request of A0 and hold its return. Put A0's record from after the first
    write into memory, read A0 and return the read, then return the refresh
    read with the record that the controller read at the request. Expected:
    the demand read passes under E with counter 1, and the refresh ends with
    a fault of kind 3. Repeat with honest records, with the demand read accepted by the
    controller before the refresh request and after it, and with two demand
    reads of A0 before the refresh return (no fault in any of them).
23. **Window write ahead of an older waiting wrap.** During a sweep of region
    A, write B0 as a wrap (it waits), then write window line A1 (it waits,
    after B0 in the buffer). Let A1's write-back be accepted while the sweep
    goes on. Expected: A1's write is stored with counter 1 under E + 1 and
    reported before B0's wrap, which starts the refresh of B only when the
    refresh of A ends. Repeat with A1 the last line of the sweep, where the
    two may go in either order with the same outcome. Repeat with a write of
    A2 on ``ee_wr`` as the refresh ends. Expected: B0's wrap starts the
    refresh of B before A2's write is decided.
24. **Commit pending as the refresh ahead ends.** Present a wrap of B0 and
    request a sweep of region A so that the core holds the request before the
    wrap is decided, which makes the refresh of B the refresh ahead. While it
    runs, have a wrap of C0 wait in the wait buffer and a write of C1 sit in
    the write queue. Clear ``CTRL.enable``, commit a new key, and let the
    refresh of B end. Expected: C0's wrap starts the refresh of C and C1 is
    stored and reported, as in revision A, the commit is carried out once the
    refresh of C has ended and nothing is inside, and the sweep of A then
    starts on the cleared table. Repeat with the commit made while the engine
    is still enabled. Expected: the sweep of A makes its first request within
    20 cycles of edge A of the refresh of B, before C0's wrap and C1 are
    decided, and the commit waits until ``CTRL.enable`` is cleared. Repeat
    with the commit made before the wrap of B0 is decided, and with demand
    reads returned after the commit. Expected: the refresh of B runs while
    the commit waits and is not a refresh ahead, and once the commit is done
    the sweep of A makes its first request within 64 cycles of T.
25. **Ring reset behind the refresh ahead.** As case 24 without the commit,
    with a ring reset that takes effect before edge A of the refresh of B.
    Expected: no sweep of A starts, ``STATUS.sweep_pending`` reads
    0, C0's wrap starts the refresh of C when the refresh of B ends, and C1 is
    stored and reported.
26. **Sweep refused behind the refresh ahead.** Set region A's entry to epoch
    2^24 − 1 in the table SRAM, since that many refreshes cannot be run, and
    repeat case 24 without the commit. Expected: when the refresh of B ends the
    sweep is refused with a fault of kind 4 and A's first line,
    ``STATUS.sweep_pending`` clears, C0's wrap starts the refresh of C, and C1
    is stored and reported.
27. **Sweep started ahead of waiting writes.** Keep writes asking for slots
    and have a wrap of B0 wait from the end of an earlier refresh, so that a
    requested sweep of A takes priority at age 43 and starts ahead of them.
    Expected: the sweep's first request within 64 cycles of edge T, the writes
    decided meanwhile follow the line states of the sweep, and when the sweep
    ends B0's wrap starts the refresh of B and no write is held.
28. **Stream of wraps in other regions.** Request a sweep of A while a
    refresh of B runs, and present wraps in new regions on ``ee_wr``, one as
    each refresh ends and others whenever the port is ready. Expected: one
    refresh at most goes ahead (``FIGURE sweep_refreshes_ahead`` at most 1),
    the sweep's first request comes within 20 cycles of edge A of that
    refresh, and the wraps that follow wait for the sweep's end.
29. **Slot rule under full load.** Keep every slot busy with demand reads and
    writes and no refresh running, and request sweeps at every offset of the
    slot pattern, and also behind a running refresh. Expected: each first
    request within 64 cycles of edge T, and within 55 cycles of C in
    simulation. The worst case needs grants on both phases at the two edges
    before priority and, behind a refresh, at edge A and the edge after it.
30. **Write decided as the refresh ahead ends.** As case 28, with a write of
    C1, and in a second run a wrap of C1, taken on ``ee_wr`` at each offset
    from 12 cycles before edge A of the refresh ahead to 2 cycles after it.
    Expected: C1 is decided before the refresh ahead ends or after the sweep of
    A has started, never in between, and no write is moved into the wait
    buffer. No write is granted from the edge after the closing slot of the
    refresh ahead until the start of the sweep is granted. A write that does
    not wait reaches ``mc_wr`` a fixed number of edges after its grant, as a
    wrap does, which is granted 4 edges before its refresh's first request, so
    the grants can be checked on ``mc_wr``. A wrap of C1 waits for the sweep's
    end and never starts a refresh ahead of it, and a write of C1 keeps the
    order of ``ee_wr`` on ``mc_wr`` and ``ee_wr_done``. Repeat with wraps of
    D0, D1 and D2 waiting for the refresh ahead, C1 taken at edge A and a write
    of another line behind it in the write queue. Expected: C1 is decided after
    the sweep's start, once the three waiting wraps have been tried again, and
    before the write behind it, and the done pulses of C1 and of that write
    come in ``ee_wr`` order.
31. **Commit behind a request.** With ``CTRL.enable`` clear and the key words
    and ``BASE`` written, request a sweep of A with no refresh running and
    write ``CMD.commit`` in the next frame. Expected: the core holds the
    request from C + 1 and no write asks for a slot, so the start is decided
    a few cycles later, before the commit reaches the core at least two
    ``clk_ring`` cycles after C. The sweep of A makes its first request
    within 64 cycles of T, which is C here, ``STATUS.commit_pending`` stays
    set while the sweep runs, and the commit is carried out only once the
    engine is idle after the sweep. Repeat with the commit pending in the
    ring when ``CMD.sweep`` arrives, and with the request made after a core
    reset and before the first commit. Expected: no sweep starts before the
    commit is done, and the sweep of A makes its first request within 64
    cycles of T, here the first ``clk_core`` edge after the fifth
    ``clk_ring`` edge that follows the rise of ``mc_rd_ready`` at the end of
    the commit.
32. **Core reset with a request held.** Request a sweep of A while a refresh
    of B runs, hold ``rst_core_n`` low for 8 cycles from 100 cycles after C,
    then commit. Expected: ``STATUS.sweep_pending`` reads 1 after the reset,
    no sweep starts before the commit, and the sweep of A makes its first
    request within 64 cycles of T. Repeat with the core reset during the
    sweep of A, more than 2 ``clk_ring`` cycles after its first request.
    Expected: ``STATUS.sweep_pending`` reads 0 and no sweep of A runs after
    the commit.
33. **Last swept line fails.** With ``CTRL.interrupt_enable`` set and
    ``FAULT_COUNT`` zero, forge the last line of a refresh of B (line w − 1
    of its wrap of line w) and request a sweep of A while that refresh runs.
    Return that line's refresh read last, and in a second run before the
    last write-back is accepted. Expected: a fault of kind 2 and the sweep of
    A's first request within 64 cycles of T, where edge A of the refresh of B
    is the later of the edge after the last acceptance on ``mc_wr`` and the
    rise of ``irq_fault``. Repeat with the refresh of B as the refresh ahead.
    Expected: the first request within 20 cycles of that edge.
34. **Request right after a refused or started sweep.** Set region A's entry
    to epoch 2^24 − 1 in the table SRAM, set ``CTRL.interrupt_enable`` with
    ``FAULT_COUNT`` zero, and request a sweep of A. Then request a sweep of D
    in frames that reach the engine at each ``clk_ring`` cycle from the rise
    of ``irq_fault`` to 12 cycles after it. Repeat with a sweep of A that
    starts, and requests of D from its first ``mc_rf`` request on. Expected:
    the refusal is decided within 62 cycles of T of the request of A
    (``irq_fault`` within 63), a ``CMD.sweep`` taken while
    ``STATUS.sweep_pending`` is still set is ignored, and every request of D
    that is taken makes its first request within 64 cycles of its own T.
35. **Wrap granted as the sweep takes priority.** With no refresh running
    and demand reads and writes asking for slots, request a sweep of A and
    present a wrap of C0 on ``ee_wr`` at each offset from 8 cycles before to
    4 cycles after the edge at which the sweep's age reaches 43 (C + 44 in
    simulation). Expected: either the wrap starts the refresh of C with its
    first request at most 4 cycles after that edge and the sweep of A makes
    its first request within 64 cycles of T, or the wrap waits for the end
    of the sweep of A. No refresh of C makes its first request later than 4
    cycles after that edge and before the sweep's.

Running the models
------------------

``make model`` runs them, or ``make -C model/murphi`` alone. ``rumur`` comes
from the distribution's package (version 2025.02.02 here). A run that ends
without its expected verdict, runs over five minutes (``TIME_LIMIT``, in
seconds) or cannot be built fails the target. The seven failing variants fail
the target when they do not find their error. Each trace is in
``build/model/RUN.log``.
