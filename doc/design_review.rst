Design review
=============

The Design plan was reviewed against the requirements before design work
started, by working concrete cases through it. Each fault found is listed
below with the change made and the test or run that covers it. A second
reading of the plan added the cases from row 14 on, a review of the wait
buffer and of the sweep window those from row 20 on, and a review of revision
B those from B1 on. The covering tests are named by their bench run
(``+test=NAME``), protocol model or flow script. Cycle figures are those of
three rounds a pass, the built configuration.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Counters kept across a refresh make a uniform rewrite of one region
       wrap all its lines in one pass, each wrap costing a sweep, so writes
       fall to about 105 MB/s.
     - high
     - Counters restart at zero in every epoch. ``ee_rd`` returns the epoch
       and ``ee_wr`` carries it back, and a write with an older epoch stores
       counter 1.
     - message model and bench ``refresh`` (rewrites lines past 255 and
       checks the digest). A full 257-fold rewrite of a region does not fit the
       bench's time budget and is not run.
   * - 2
     - A wrapping write that waits for its line blocks the sweep that would
       make the line new, since ``ee_wr_ready`` cannot depend on
       ``ee_wr_ctr`` within the port budgets.
     - high
     - A waiting write takes no slot, table change or tag. A wrapping write
       of an old line waits until the line is new and then needs no second
       refresh.
     - message model (deadlock check) and bench ``wrap_pair`` (two lines of
       one region at 255)
   * - 3
     - Two writes of one region in slots one cycle apart read the same
       digest from the single-port SRAM, and one increment is lost.
     - high
     - One-entry write buffer per bank with address compare and forwarding.
     - pipeline model (and its variant without forwarding, which fails) and
       bench ``collisions``
   * - 4
     - A read of the wrapping line during its own refresh is checked under
       the old epoch against a tag made under the new one.
     - high
     - The wrapping line is new from the edge at which the controller
       accepts its write.
     - bench ``refresh`` (reads of the wrapping line before and after its
       write is accepted)
   * - 5
     - A line written twice without a read repeats its counter, and the
       digest moves off the counter sum.
     - high
     - A line's first write after a commit carries counter and epoch zero,
       and every later write carries those returned by a read issued after
       the previous write of the line was reported. Each such read serves at
       most one write (interface rule 3).
     - a bench assertion on its encryption-engine model (a write without
       such a read fails the run)
   * - 6
     - A core reset alone during a refresh leaves a region split between two
       epochs and loses the held digests.
     - high
     - A core reset forgets the integrity state. No traffic is taken until a
       fresh key is committed, the table cleared and the window written.
     - bench ``reset_core``
   * - 7
     - Key and base used live from the ring domain give a zero key after a
       ring reset and a mix of two keys during a key write.
     - high
     - Core copies loaded by one synchronized commit while the engine is
       disabled and idle, kept through a ring reset, with a key-valid bit
       that holds the ports not ready.
     - bench ``reset_ring`` and ``reset_both`` (a reset in each cycle of a
       commit), crossings check
   * - 8
     - Writing back a failing line with a valid new tag, or its complement,
       lets an attacker pass a forged line.
     - high
     - A line that fails its check is not written back.
     - bench ``attack``
   * - 9
     - Scan enable on the group gates' test pins passes every edge to all
       four groups and removes the stagger.
     - high
     - Group gates have their test enable tied low. Their enable is the
       phase decode in shift, and the phase counter runs on the ungated
       trunk, off the chains, cleared while ``scan_en`` is low.
     - scan shift simulation and the stagger-slot script at SS and FF
   * - 10
     - A staging SRAM turned by 90 degrees puts its M4 pins on a horizontal
       edge, where vias reach only every other pin.
     - high
     - Staging SRAMs in R0 and MY only.
     - floorplan check in CI (macro orientation) and routing check
   * - 11
     - The throughput figure had no definition, and one line every four
       cycles is exactly 13.6 GB/s, so a window from first accept reads
       13.57 GB/s.
     - low
     - The figure counts demand lines between the first and the last
       completion with no refresh and no back-pressure, and 13.6 GB/s is the
       peak.
     - bench ``workload`` (``FIGURE throughput_gbps``)
   * - 12
     - With case analysis holding an ICG's enable at one, the timer passes no
       edge, so every register behind the group gates would go untimed.
     - medium
     - The flow's constraints leave ``test_mode`` and ``scan_en`` free, and
       only the sign-off modes hold them.
     - the flow's check for unconstrained endpoints
   * - 13
     - Clock insertion of 350 ps at SS is met only with fast clock cells
       (estimated at about 350 ps in LVT and 300 ps in SLVT over this die).
     - medium
     - Clock tree in LVT or SLVT buffers on the M5 wire setting, counted in
       the SLVT share.
     - insertion and skew script on the first clock tree
   * - 14
     - The encryption engine sees only the ``ee_wr`` handshake, so it can
       read a line whose write is still inside the engine and get the old
       data with status ok.
     - high
     - New outputs ``ee_wr_done`` and ``ee_wr_done_addr`` report each write
       once the controller has accepted it. The encryption engine reads no
       line before its write is reported.
     - interface rule 4, message model, and the bench, which checks every
       ``ee_wr_done`` pulse and obeys the rule
   * - 15
     - A failing swept line still adds its unauthenticated counter to the
       sweep sum, which can hide the rollback of another line of the region.
     - high
     - A swept line adds its counter only when its check passes.
     - message model and bench ``attack``
   * - 16
     - After a core reset the ring still holds the old key, so the same key
       can be committed again and lines recorded before the reset become
       valid again.
     - high
     - Every commit clears the table and the ring erases its key words once
       the commit completes, so each table clear needs a freshly written
       key.
     - bench ``ring`` and ``reset_core`` (a commit without new key words is
       refused)
   * - 17
     - An encryption engine that holds ``ee_rd_ready`` low until its write
       is accepted can deadlock with a write that waits for a window line
       whose refresh return sits behind demand returns.
     - high
     - Interface rule 5 requires that ``ee_rd`` transfers are taken within a
       bounded time and never wait for ``ee_wr``.
     - message model (the variant that breaks the rule deadlocks)
   * - 18
     - Two lines of one region at 255 make the second wrapping write wait
       for almost a whole sweep, about 131,000 cycles, and the in-order
       ``ee_wr`` port stops every later write behind it.
     - medium
     - A wait buffer of four entries takes every write that must wait, and
       later writes of other lines pass it. Writes of one line keep their
       order. Four writes waiting at once stop the port, for at most the
       rest of one refresh (Design plan, section Waiting writes).
     - message model (wait buffer, full buffer and order cases) and bench
       ``wrap_review`` (lines 9 and 10 of one region, 10 first),
       ``wrap_overlap`` (wraps in one and in two regions under demand
       writes, and a full buffer), ``wrap_pair``, ``wrap_wait``
   * - 19
     - A line replaced by an older authentic copy after the sweep has read
       it and before its write-back is accepted passes a demand read under
       the old epoch. A write made from that read waits until the line is
       new and is stored as counter 1 under the new epoch, so the rollback
       is never detected, whereas the same write made outside the window is
       found by the next sweep.
     - high
     - A demand return of a window line is compared with the counter of the
       line's staged copy, or with the refresh return when it comes later.
       A difference ends the refresh with a digest fault. The interface
       specification, section Refresh, states what is detected and when.
     - message model (window compare, case 9 with the dependent write) and
       bench ``window_rollback``
   * - 20
     - With four wraps waiting and a fifth behind them, a write that does
       not wait is held for the rest of the running refresh and a whole
       second one, and one more refresh for each further wrap.
     - medium
     - The bound is stated as such in the Design plan, section Waiting
       writes, with 147,447 cycles for a refresh with no demand.
     - bench ``wrap_overlap`` (a full buffer and the hold of a write behind
       it)
   * - 21
     - A hot page that wraps fills the buffer, and every later write of any
       line then moves at the refresh's pace, not only the page's.
     - low
     - The Design plan states the pace of a full buffer for the whole port.
     - bench ``wrap_overlap`` (write rate while the buffer is full)
   * - 22
     - At a refresh end a younger wrap from the write queue could start the
       next refresh ahead of an older waiting one, without limit, and a
       waiting wrap discarded at the last epoch left the rule for the others
       open.
     - medium
     - When a refresh ends, the writes that waited for it are tried, oldest
       first, before the queue goes on. A discarded wrap starts nothing and
       the next is tried. A write whose line is new may go ahead of an
       older one that waits for the end.
     - message model (two waiting wraps at a refresh end) and bench
       ``wrap_overlap`` (also with the wait buffer holding two wraps
       against their order of arrival). The last-epoch case needs 2^24 refreshes and is
       left to the message model, whose epochs end at 2.
   * - 23
     - The protocol model and the refresh section still described a write
       port that a waiting write holds.
     - medium
     - Both were brought to the wait buffer, and the message model was
       checked again before the RTL was changed.
     - ``make model``
   * - 24
     - A discard that must give its pulse after every earlier write would
       wait for a write in the wait buffer and stop the port again.
     - low
     - A discard waits only for the earlier writes that did not wait.
     - message model (order property) and bench ``wrap_overlap``
   * - 25
     - Rule 5 named only ``ee_wr`` transfers, but an encryption engine that
       holds ``ee_rd_ready`` for an ``ee_wr_done`` pulse deadlocks with one
       window write.
     - low
     - Rule 5 forbids both, and the interface states that at most ten
       writes are outstanding.
     - message model (``messages_deadlock``)
   * - 26
     - Requesting sweeps at an interval gives no firm bound on the time to
       find a rollback, and spends epochs.
     - medium
     - The interface states the time of a pass over all regions and its
       cost of one epoch a region. No bound is claimed.
     - bench ``wrap_wait`` (sweep rate with no demand, which sets the time
       of a pass)
   * - B1
     - A sweep is pending when a refresh starts and a wrap waits. Software
       disables the engine and commits, so the sweep cannot start. At the
       end of the refresh the order rule holds the wrap, the commit waits for
       it, and the wrap waits for a refresh end that never comes.
     - high
     - The order rule stands aside while a commit holds sweeps back or a
       clear runs.
     - ``messages_b_commit``, ``messages_b_no_commit_aside`` (deadlock
       without the rule) and case 24 (Protocol models, section Cases for the
       testbench, like every case below)
   * - B2
     - The sweep is refused at the last epoch, a ring reset withdraws the
       request, or the sweep's own start sets the flag, so no refresh starts
       and the held wraps are never tried.
     - high
     - The waiting writes are tried as at a refresh end once the start is
       decided (started or refused) or the request is withdrawn, and the
       sweep's own start is not a refresh ahead.
     - ``messages_b_no_refusal_aside``, ``messages_b_no_withdrawal_aside``,
       ``messages_b_own_start_counted`` and cases 25 to 27
   * - B3
     - With no write waiting, the first queue write decided after a refresh
       ends wraps and starts the next refresh before the sweep's start
       reaches its slot, and this can repeat at every refresh end.
     - high
     - At most one refresh that starts after the request goes ahead of it,
       and from its end no write is decided until the sweep's start is
       decided.
     - ``FIGURE sweep_refreshes_ahead``, cases 28 and 30, and the order
       checks of ``messages_b``
   * - B4
     - No committed script inserts spare cells, so a metal-only change on
       the release 1.1 database has no spares, and spares added by the change
       break ``base_layers``.
     - medium
     - Release 1.2 is revision A with spare cells, signed off on its own,
       and the change (release 1.3) starts from its routed database with its
       scripts unchanged.
     - the release 1.2 sign-off run, and the ``frozen`` check of the ECO's
       run
   * - B5
     - Slots are granted one in two cycles at most and a start is decided two
       cycles after its grant, so priority at age 63 can start the sweep at
       edge 72 after it became eligible.
     - medium
     - The bound is on the first refresh request at the ports, and the age of
       43 is derived from the slot spacing and the pipeline depth.
     - ``FIGURE sweep_start_cycles``, case 29 and ``pipeline_b``
   * - B6
     - A commit with ``CTRL.enable`` clear reaches the core about 20 cycles
       after a request, holds the sweep back and clears its age. After the
       table clear the first request comes about 330 cycles after C, with no
       refresh to move T. After a core reset a request waits for the first
       commit, thousands of cycles.
     - medium
     - T also takes, for each commit, the first core edge after the fifth
       ``clk_ring`` edge that follows the rise of ``mc_rd_ready`` at its end.
       This replaces the ring edge of ``STATUS.commit_pending``, which the
       ports do not show.
     - case 31
   * - B7
     - A core reset while the core holds a request was said both to withdraw
       the request and to keep it, and allowed a ring that keeps
       ``STATUS.sweep_pending`` set with no request in the core, which would
       stop every later sweep.
     - medium
     - The ring keeps the request, the core takes it again when the reset
       ends, and the sweep runs after the next commit, counted from its end.
       The revision A ring already does this. Resets and Requests that meet
       state it, with the case of a start decided just before the reset.
     - case 32
   * - B8
     - When the last swept line of a refresh fails, the refresh ends a
       bounded time after that line's check with no write-back, and no bound
       was given for the sweep behind it. Edge A also named a wrapping write,
       which a requested sweep does not have.
     - low
     - When only the last line fails, with interrupts enabled and no earlier
       fault, A is the later of the edge after the last acceptance on
       ``mc_wr`` and the rise of ``irq_fault`` for the fault. Other refreshes
       whose last line fails are exempt, since their end is not seen at the
       ports. A names the wrapping write only where there is one.
     - case 33
   * - B9
     - A request made right after a refused sweep is passed on only when the
       previous handshake ends, which was bounded only from a first refresh
       request that a refused sweep never makes, while C still counted from
       R + 1. The refused sweep itself broke the Slot rule.
     - low
     - The handshake ends within 8 ``clk_ring`` cycles of the start's
       decision or refusal. T takes the eighth ``clk_ring`` edge after the
       previous sweep's first request, or after its edge T + 62 if it was
       refused. A refused sweep is exempt from the Slot rule and its refusal
       is decided within 62 cycles of T.
     - cases 26 and 34
   * - B10
     - "Unless a wrap starts a refresh first" exempted the trials in which
       T already moves to edge A of the wrap's refresh, which the Figures
       count.
     - low
     - The clause is deleted.
     - ``FIGURE sweep_start_cycles`` over the trials of case 28
   * - B11
     - A wrap granted at the edge at which the age reaches 43 is decided two
       edges later and starts the refresh ahead, with its first request 4
       cycles after that edge, where the text allowed only a write decided
       before the sweep took priority.
     - low
     - Order rule and Requests that meet name the grant, at or before the
       edge at which the age reaches 43, and the 4 cycles.
     - case 35
   * - B12
     - With three wraps waiting for the refresh ahead, a write turned back by
       the hold is decided 23 cycles after its first decision, not within 9.
       Its rank against the waiting writes and the queue, and the order of its
       done pulse, were not stated.
     - low
     - Nothing is turned back. The arbiter grants no write at the edge after
       the closing slot of the refresh ahead is granted (``ahead_closing`` in
       ``mie_slot``), the only edge from which a write could be decided
       inside the hold. A write of the queue is then decided after the writes
       that waited for the refresh ahead, and its done pulse keeps the order
       of ``ee_wr``. The Design plan gives the added hold in refreshes and
       slots.
     - case 30
   * - B13
     - The plan's flag is set by a wrap while a commit holds sweeps back, but
       the specification did not count such a refresh. After the commit the
       hardware takes priority at once where the specification expected the
       age of 43.
     - low
     - The flag's set term follows ``start_request``, so it matches the
       specification.
     - case 24, and ``messages_b_commit``, whose flag is set only while no
       commit is pending and which covers a refresh started under a pending
       commit
   * - B14
     - No neighbour rule bounds refresh-return latency. With returns 4,000
       cycles after their request the sweep runs at about 62.5 cycles a line,
       and a requested sweep takes about 1.02 million cycles, not the
       524,288 given as the added hold.
     - low
     - The hold is stated in refreshes and slots, and in cycles only for a
       controller that returns refresh reads within 448 cycles and keeps
       ``mc_wr_ready`` high.
     - no test, the figures are derived in the Design plan, section Waiting
       writes
   * - B15
     - A commit written in the ring frame after a sweep request reaches the
       core at least 2 ``clk_ring`` cycles after edge C, by which time the
       core holds the request. With the engine disabled and idle the sweep
       starts first, where case 31 and the row of a sweep request and a
       pending commit expected the commit first.
     - low
     - Commit and Requests that meet state that such a commit holds the
       sweep back only from its arrival at the core, so the sweep starts
       first and the commit waits for its end. Case 31 expects that order.
     - case 31
