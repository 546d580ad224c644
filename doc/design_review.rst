Design review
=============

The Design plan was reviewed against the requirements before design work
started, by working concrete cases through it. Each fault found is listed
below with the change made and the test or run that covers it. A second
reading of the plan added the cases from row 14 on, and a review of the wait buffer and
of the sweep window added those from row 20 on. The covering tests are named
by their bench run (``+test=NAME``), protocol model or flow script.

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
     - The interface requires one write of a line for each read of it.
     - interface rule 3 and a bench assertion on its encryption-engine model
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
       order. Five writes waiting at once still stop the port, for at most
       the rest of one refresh (Design plan, section Waiting writes).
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
     - With five writes waiting, a write that does not wait is held for the
       rest of the running refresh and a whole second one, and one more
       refresh for each further waiting wrap.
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
