Interface specification
=======================

The engine sits between the memory controller of one DDR5 subchannel and the
encryption engine. Every 64 B line written inside the protected window leaves
with an 8-bit write counter and a 56-bit tag in the 64 ECC bits that the
controller's code leaves free, and every line read back is checked against them
before it is passed on. The tag is a keyed Keccak-p[1600, 12] of the line's
address, ciphertext, counter and its region's epoch. A region table of 2,048
entries keeps, for each 1 MiB region, a 24-bit epoch and a 40-bit digest (the
sum of its line counters in that epoch), so that a line rolled back to an older
authentic copy is found when its region is swept. When a counter wraps, a
refresh sequencer sweeps the region, checks every line and re-tags it under the
next epoch. The pipeline behind the ports is described in the Design plan.
The MAC runs ``ROUNDS_PER_PASS`` rounds a pass, a parameter of ``mie`` that
is 3 in every release and may be 2. Cycle figures that depend on it are
given for three rounds, with the figure for two beside them.

Two revisions are specified. Revision A is the frozen design, shipped in
releases 1.1 and 1.2. Revision B (release 1.3) is a metal-only change of
release 1.2 that bounds the wait of a requested sweep. The two differ only in
when a requested sweep starts, as section Sweep start in revision B states,
and every other rule holds for both.

Ports
-----

Every data interface is valid/ready. A transfer happens on a rising edge of
``clk_core`` at which valid and ready are both high. A source that raises valid
holds it and its payload unchanged until the transfer, except across a reset
of its own domain. The engine's ready and valid outputs come straight from
registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``clk_ring``
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``mc_rd_valid``, ``mc_rd_ready`` (out)
     - in
     - 1
     - read return from the controller
   * - ``mc_rd_addr``
     - in
     - 30
     - line address
   * - ``mc_rd_data``
     - in
     - 512
     - ciphertext
   * - ``mc_rd_ecc``
     - in
     - 64
     - {counter[7:0], tag[55:0]} as stored
   * - ``mc_rd_tag``
     - in
     - 8
     - read identifier (demand) or staging slot in bits [5:0] (refresh)
   * - ``mc_rd_refresh``
     - in
     - 1
     - the return answers a refresh request
   * - ``mc_wr_valid``, ``mc_wr_ready`` (in)
     - out
     - 1
     - write to the controller
   * - ``mc_wr_addr``, ``mc_wr_data``, ``mc_wr_ecc``
     - out
     - 30, 512, 64
     - line address, ciphertext, {counter, tag}
   * - ``mc_rf_valid``, ``mc_rf_ready`` (in)
     - out
     - 1
     - refresh read request
   * - ``mc_rf_addr``, ``mc_rf_tag``
     - out
     - 30, 6
     - line address, staging slot
   * - ``ee_wr_valid``, ``ee_wr_ready`` (out)
     - in
     - 1
     - write from the encryption engine
   * - ``ee_wr_addr``, ``ee_wr_data``
     - in
     - 30, 512
     - line address, ciphertext
   * - ``ee_wr_ctr``, ``ee_wr_epoch``
     - in
     - 8, 24
     - counter and epoch returned by the read that the write is made from,
       zero for the line's first write after a commit (rule 3 of Rules for
       the neighbours)
   * - ``ee_wr_done``
     - out
     - 1
     - one-cycle pulse when a write taken on ``ee_wr`` has been accepted by the
       controller or discarded
   * - ``ee_wr_done_addr``
     - out
     - 30
     - line address of that write
   * - ``ee_rd_valid``, ``ee_rd_ready`` (in)
     - out
     - 1
     - verified read to the encryption engine
   * - ``ee_rd_addr``, ``ee_rd_data``
     - out
     - 30, 512
     - line address, ciphertext (all zero on a tag mismatch)
   * - ``ee_rd_ctr``, ``ee_rd_epoch``
     - out
     - 8, 24
     - counter found in the line, epoch that the check used
   * - ``ee_rd_tag``
     - out
     - 8
     - ``mc_rd_tag`` of the return
   * - ``ee_rd_status``
     - out
     - 2
     - 0 ok, 1 tag mismatch, 2 address outside the window (3 is never sent)
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 16, 1
     - register ring input, on ``clk_ring``
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 16, 1
     - register ring output, on ``clk_ring``
   * - ``ring_node_id``
     - in
     - 5
     - static strap, this engine's ring address
   * - ``irq_fault``
     - out
     - 1
     - integrity-fault interrupt, level, on ``clk_core``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - scan test controls, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains

Addresses
---------

Line addresses are 30 bits wide and cover the subchannel's 64 GiB. The
protected window is the 2 GiB whose line addresses have bits [29:25] equal to
the committed window base. Inside it, bits [24:14] give the region (2,048
regions of 16,384 lines) and bits [13:0] the line in its region. The region
table entry of region r is word r[10:3] of bank r[2:0]. An entry holds the
epoch in bits [63:40] and the digest in bits [39:0].

Tag
---

The tag is computed over a 1,088-bit block absorbed into the all-zero
Keccak state, followed by rounds 12 to 23 of Keccak-f[1600], with the usual
little-endian bit order (block bit 64i + j is bit j of lane i). The tag is
bits [55:0] of lane 0 of the final state.

.. list-table::
   :header-rows: 1

   * - block bits
     - content
   * - 255:0
     - MAC key
   * - 767:256
     - ciphertext, ``data[511:0]``
   * - 797:768
     - line address
   * - 799:798
     - zero
   * - 807:800
     - counter
   * - 831:808
     - epoch
   * - 832
     - one
   * - 1086:833
     - zero
   * - 1087
     - one

A line is authentic when its ECC field holds the counter c and the tag of
(key, address, c, epoch, data) under the epoch that the engine expects for it.

Demand reads
------------

Every return with ``mc_rd_refresh`` low is passed to ``ee_rd`` in the order in
which ``mc_rd`` accepted it. A line outside the window is passed with status 2,
its data unchanged, and counter and epoch zero. A line inside the window is
checked under its expected epoch (see Refresh) with the counter taken from its
ECC field. On a match it is passed with status 0. On a mismatch the data field
is all zero, the status is 1, and a fault of kind 1 is logged with the line's
address. ``ee_rd_addr`` and ``ee_rd_tag`` repeat the return's address and
identifier in every case. For a line inside the window ``ee_rd_ctr`` is the
counter field of the return and ``ee_rd_epoch`` the epoch used for the check.

On an idle engine ``ee_rd_valid`` rises at most 15 rising edges after the edge
that accepted the return. The pipeline takes 14 edges at three rounds a pass,
and 18 at two, which misses that limit. ``mc_rd_ready`` falls only while at
least three demand returns wait in the read queue (the encryption engine
holding ``ee_rd_ready`` low, or returns arriving faster than one a slot), while
the engine has no valid key, while a commit is being carried out, and during a
core reset. The read queue holds four demand returns beside the one in the
``ee_rd`` register, and refresh returns take no entry. A demand return waits in
it from the edge after the one that takes it until the edge that loads it into
the ``ee_rd`` register.

Demand writes
-------------

Writes are decided in the order in which ``ee_wr`` takes them, except that a
write that must wait (see Refresh) is set aside in a wait buffer of four
entries and later writes pass it. Let C be the line's expected epoch (the
region's epoch, or the next one for a line that a running refresh has already
re-tagged), c the write's ``ee_wr_ctr`` and e its ``ee_wr_epoch``.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - outside the window
     - forwarded unchanged with ECC field zero, no table change
   * - e = C, c < 255
     - stored with counter c + 1, tagged under C, digest of C plus one
   * - e < C
     - stored with counter 1, tagged under C, digest of C plus one
   * - e = C, c = 255, no refresh running
     - a wrapping write: stored with counter 0 tagged under C + 1, and a
       refresh of the region starts (see Refresh)
   * - e = C, c = 255, C = 2^24 − 1
     - discarded, fault of kind 4 (epoch exhausted)
   * - e > C
     - discarded, fault of kind 5 (epoch ahead)

The digest is kept modulo 2^40. Each write taken on ``ee_wr`` gives one
``ee_wr_done`` pulse, with its address, once the controller has accepted the
line on ``mc_wr`` or the engine has discarded it. For a line sent on ``mc_wr``,
``ee_wr_done`` rises at the edge after the one at which ``mc_wr`` accepts it.
The pulses of writes that did not wait come in the order of ``ee_wr``, and a
discarded one among them gives its pulse only after every earlier write that
did not wait. A write that waited gives its pulse when it is done, so the
pulses of later writes of other lines can come before it.

A write of a line that has an earlier write in the wait buffer waits behind
it, so the writes of one line are decided, sent on ``mc_wr`` and reported in
the order of ``ee_wr``. While all four entries of the wait buffer are in use,
the next write is not decided until one is free, and the writes behind it fill
the write queue of four entries. ``ee_wr_ready`` is low while the engine is
disabled or has no valid key and while the write queue is full. At most ten
writes are taken and not yet reported at any time: one in the input register,
four in the write queue, four in the wait buffer and one in the ``mc_wr``
register.

Refresh
-------

A line's tag binds its address, data, counter and epoch, so a demand read
fails its check (fault of kind 1) on any line that the engine did not tag
under the epoch that the check uses. An older authentic copy of the line,
tagged under that epoch with a lower counter, passes the check and returns its
data with status 0. Such a rollback is found only by a refresh of the line's
region, in one of three ways:

- The older copy is in memory when the sweep reads the line, so the sweep sum
  falls short of the digest (fault of kind 3 when the refresh ends), or the
  copy is from an earlier epoch and fails its check (kind 2).
- A write made from a read of the older copy was counted before the sweep
  read the line, so the digest exceeds the counters in memory (kind 3).
- A demand read of a line in the sweep window returned another counter than
  the sweep's copy of the line, which marks the refresh (kind 3 when it ends).

A rollback that is undone before the sweep reads its line, and from which no
write is counted before then, is never detected. Reads meanwhile return the
older data with status 0, and a write made from them after the sweep has read
the line is stored as a write with an older epoch (counter 1). Rollbacks are
therefore found only as often as regions are swept. A wrap sweeps its own
region, and software can request a sweep of any region (see Sweep request and
fault clear). A pass over all 2,048 regions takes at least 2,048 refreshes,
0.36 s with no demand and 1.3 s under full demand at three rounds a pass
(0.51 s and 1.9 s at two), and spends one epoch of each region.

One refresh runs at a time. It moves one region from epoch E to E + 1. It is
started by a wrapping write of line w, which is the first line of the new
epoch, or by a sweep request from the ring, which has no such line. The sweep
starts at line w + 1 (line 0 for a sweep request) and runs through the region
in address order, wrapping at its end, over every line but w.

Each swept line is requested on ``mc_rf`` with the staging slot (sweep index
modulo 64, counting the sweep's first line as 0) as ``mc_rf_tag``. At most 64
lines are in flight. Returns may come in any order, with ``mc_rd_refresh`` high
and the slot in ``mc_rd_tag[5:0]``, and never appear on ``ee_rd``. Each
returned line is checked under E with its own counter, and re-tagged under E +
1 with counter 0. A line that passes is written back on ``mc_wr`` with ECC
field {0, new tag}, and its counter is added to the sweep sum. A line that
fails is logged as a fault of kind 2, adds nothing and is not written back, so
it keeps failing under E + 1. Write-backs leave in sweep order, interleaved
with demand writes.

While a line is in the window, the controller accepts no write of it (demand
writes of window lines wait, and the write-back is not yet sent), so every
copy of it that the controller returns is the copy that the sweep read. The
engine compares the counter of each demand return of a window line with the
counter of the line's staged copy, or with that of the refresh return when it
arrives later. A difference marks the refresh, which then ends with a fault of
kind 3 whatever the sweep sum. The demand read itself is passed as its check
under E decides.

During the sweep each line of the region is in one of three states.

.. list-table::
   :header-rows: 1

   * - state
     - lines
     - expected epoch
   * - new
     - swept lines whose write-back the controller has accepted, failed lines
       once all lines before them are new, and w once its own write has been
       accepted
     - E + 1
   * - window
     - presented on ``mc_rf`` (from the edge after ``mc_rf_valid`` rises)
       and not yet new
     - E
   * - old
     - not yet requested, and w until its own write is accepted
     - E

A demand read takes the expected epoch that its line has before the edge that
accepts the return. A return accepted at the edge that accepts the write-back
of its line, or w's own write, is therefore the copy read before that write
(rule 1 of Rules for the neighbours) and is checked under E, and only a return
accepted from the next edge on is checked under E + 1. A demand read of a
failed line is checked under E or E + 1, which is free, from the edge at which
every line before it is new until the refresh ends. The region's entry is held
by the sequencer while the refresh runs, as an old digest (starting from the
entry's digest) and a new digest (starting at zero). A demand write of an old
line adds to the old digest, and one of a new line to the new digest. A demand
write of a window line waits until the line is new. A wrapping write of an old
line waits the same way, and is then a write of a new line with an older epoch
(counter 1). A wrapping write of a new line, or of a line in another region,
waits until the refresh ends and then starts the next refresh. A waiting write
is put into the wait buffer and tried again once its line is new or the refresh
that it waits for has ended. Of the waiting writes that may be tried, the one
that ``ee_wr`` took first goes first. When a refresh ends, every write that
waited for it is tried, oldest first, before the next write of the write queue
is decided, so the oldest waiting wrapping write starts the next refresh and
the others wait again. A waiting wrap that is discarded at the last epoch
starts nothing, and the next one is tried. In revision B the start or refusal
of a requested sweep can come before these tries (see Sweep start in revision
B). The sequencer requests no line for which a demand write has taken its slot
and has not yet been accepted by the controller. A waiting write has no slot,
so it never holds back the sweep.

The wrapping line w adds 255 to the sweep sum. When every line is new, the
sweep sum is compared with the old digest. A difference, or a mark from the
window compare, logs a fault of kind 3 with the region's first line address,
and means that a line of the region was
rolled back and has already been re-tagged, so the whole region must be
treated as lost. In either case the entry becomes {E + 1, new digest}. A sweep
request or a wrapping write that would take the epoch past 2^24 − 1 logs a
fault of kind 4 and starts nothing, at the point where it would start its
refresh. The write is then discarded and the request dropped.

Each returned line is found by its slot, and ``mc_rd_addr`` and
``mc_rd_tag[7:6]`` of a refresh return are not used. A refresh return for a
slot that is not in flight is dropped. The order in which staged lines are
checked is free, so when several lines fail, the first fault logged may be any
of them.

The refresh takes at most one MAC slot in four while demand waits, except that
in revision B the start of a requested sweep with priority takes its slot
outside this share. When no demand waits it takes every slot that the staging
SRAMs' single port leaves free. A check or re-tag whose staging read meets a
refresh return's write in the same cycle gives up its slot, which can be
granted again two cycles later. A sweep with no demand then takes at most 9
cycles a line at three rounds a pass, against 8 at every slot, and at most 13
against 12 at two. A line written more than 256 times during one refresh of
its region waits in the wait buffer until that refresh ends.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a demand return of a window line and that line's write-back
     - checked under E if accepted before or at the edge that accepts the
       write-back (the controller's order rule makes this the only case),
       under E + 1 after
   * - a read of w during its own refresh
     - checked under E if accepted before or at the edge that accepts w's
       write on ``mc_wr``, under E + 1 from the next edge
   * - two writes of one region in adjacent slots
     - both are counted, the digest rises by two
   * - a demand write and a refresh request of one line
     - the request waits until the write is accepted by the controller
   * - a wrap while a refresh runs
     - the wrapping write waits in the wait buffer as stated in Refresh, and
       later writes of other lines pass it
   * - a write of a line whose earlier write waits
     - waits behind it, and both are sent and reported in ``ee_wr`` order
   * - a write while four writes wait
     - not decided until one of them leaves the wait buffer
   * - a sweep request while a refresh runs or a write waits (revision A)
     - held (``STATUS.sweep_pending``) until the refresh ends and no write
       waits, then started
   * - a sweep request and a wrapping write in the same cycle (revision A)
     - the write starts its refresh first
   * - a sweep request and writes, wraps, refreshes, commits or resets
       (revision B)
     - as the table in section Sweep start in revision B, Requests that
       meet, states
   * - a commit during traffic
     - waits until the engine is disabled and idle, traffic goes on under the
       old key meanwhile
   * - demand writes and refresh write-backs on ``mc_wr``
     - interleaved: while both wait for ``mc_wr`` they take turns, and the
       order between the two streams is otherwise free

Register ring
-------------

The ring runs on ``clk_ring``. Each node passes every word from
``ring_in_*`` to ``ring_out_*`` one ``clk_ring`` cycle later. A frame is a
header word, marked by ``ring_in_frame`` high, followed by exactly one data
word with ``ring_in_frame`` low. Words that follow no header are idle and are
passed on unchanged.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:14
     - operation: 0 write request, 1 read request, 2 write done, 3 read done
   * - 13:9
     - node address
   * - 8
     - zero
   * - 7:0
     - register address

A request whose node address equals ``ring_node_id`` is carried out. The node
sets the operation to done, and a read replaces the data word with the
register's value (zero for an address without a readable register). Writes to
unmapped addresses are ignored. Other frames pass unchanged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00 to 0x0F
     - ``KEY0`` to ``KEY15``
     - write
     - key bits [16i + 15:16i], read as zero
   * - 0x10
     - ``BASE``
     - read/write
     - [4:0] window base (line address bits [29:25])
   * - 0x11
     - ``CTRL``
     - read/write
     - [0] enable, [1] interrupt enable, held in the core
   * - 0x12
     - ``CMD``
     - write
     - [0] commit, [1] sweep, [2] fault clear, read as zero
   * - 0x13
     - ``SWEEP``
     - read/write
     - [10:0] region to sweep
   * - 0x14
     - ``STATUS``
     - read
     - [0] key valid, [1] commit pending, [2] commit refused, [3] sweep
       pending, [4] refresh running, [5] idle, [6] clearing, [7] epoch
       exhausted
   * - 0x15
     - ``FAULT_COUNT``
     - read
     - faults since the last fault clear, saturating at 0xFFFF
   * - 0x16
     - ``FAULT_KIND``
     - read
     - [2:0] kind of the first fault since the last clear
   * - 0x17, 0x18
     - ``FAULT_ADDR0``, ``FAULT_ADDR1``
     - read
     - line address of the first fault, bits [15:0] and [29:16]
   * - 0x19
     - ``KEY_WRITTEN``
     - read
     - one bit for each key word written since the last commit

Fields without a stated meaning read as zero. ``CTRL``, ``STATUS`` and
``FAULT_*`` show the core's state as it was at most 16 ``clk_ring`` cycles
before the read. ``STATUS`` bits 1 to 3 are held in the ring and read as they
stand at the read. ``CTRL`` is held in the core, so that a ring reset leaves
the engine enabled. A write of ``CTRL`` reaches the core within 8 ``clk_ring``
cycles. A write to ``CMD`` with several bits set carries out fault clear,
commit and sweep, in that order.

Commit
~~~~~~

The core's key and window base are loaded only by a commit. Software writes all
16 key words and ``BASE``, clears ``CTRL.enable`` and writes ``CMD.commit``. A
commit with ``KEY_WRITTEN`` not all ones is refused and sets
``STATUS.commit_refused``, which the next commit that is taken clears.
Otherwise ``STATUS.commit_pending`` is set, and the core waits until it is
disabled and idle (no transfer inside, no refresh running, no write waiting).
It then holds ``mc_rd_ready`` low, waits until no return is left inside, clears
the key-valid bit, loads the 256-bit key and the base in one cycle, clears the
region table to {0, 0} (256 cycles), and sets the key-valid bit again.
``STATUS.clearing`` is set while the table is cleared, and the clear ends at
most 8 ``clk_core`` cycles before ``mc_rd_ready`` rises again. When the ring
sees the commit done, it erases ``KEY0`` to ``KEY15`` and ``KEY_WRITTEN`` and
clears ``STATUS.commit_pending``, so the same key cannot be committed again
without being written again. While a commit is pending, writes to the key words
and ``BASE`` are ignored, and so is a write of ``CTRL`` with bit 0 set (both of
its bits are then left as they were). A commit made while the engine is enabled
therefore waits until software clears the enable. A ``CMD.commit`` while a
commit is pending is ignored. A sweep requested while a commit is pending is
sent to the core once the commit is done. A commit written after the ring has
passed a sweep request on holds that sweep back only from the time it reaches
the core, at least 2 ``clk_ring`` cycles after edge C (see Sweep start in
revision B). With the engine disabled and idle the sweep's start is therefore
decided first, and the commit is carried out once that sweep has ended. Traffic
resumes when software sets ``CTRL.enable``. After a commit every line of the
window counts as counter 0 in epoch 0, so the encryption engine initializes the
window by writing it.

Sweep request and fault clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CMD.sweep`` requests a refresh of the region that ``SWEEP`` holds at that
moment, and sets ``STATUS.sweep_pending`` until the core starts it or drops it
at the last epoch. The core starts a sweep only while the key is valid, so a
sweep requested before a commit runs after it. A second ``CMD.sweep`` while one
is pending is ignored. In revision A the core starts a requested sweep only in
a cycle when no demand write asks for a slot and no write waits, so a steady
stream of writes, or of wraps in other regions, can hold a sweep request back
for as long as it lasts. Revision B bounds that wait (see Sweep start in
revision B). ``CMD.fault clear`` clears ``FAULT_COUNT``, the first fault's kind
and address, and ``STATUS.epoch_exhausted``. A fault clear takes effect at a
``clk_core`` edge within 7 ``clk_ring`` cycles of the ``clk_ring`` edge that
takes the data word of its ``CMD`` write, and ``irq_fault`` falls at that edge
unless a fault is counted at it.

Faults and interrupt
--------------------

A fault is counted at the edge at which the core's fault count takes its new
value. The table gives the latest such edge, counted from an event at the ports
or from the end of the refresh. A refresh ends two edges after its closing slot
is granted. When the last of its lines to be retired is written back, it ends 4
to 10 edges after edge A at three rounds a pass, and 4 to 14 at two (edge A and
the steps are those of section Sweep start in revision B, Slot rule). When that
line fails its check, the refresh ends after the fault of kind 2, however long
after edge A the controller returns the line.

.. list-table::
   :header-rows: 1

   * - kind
     - cause
     - address logged
     - counted at the latest
   * - 1
     - tag mismatch on a demand read
     - the line
     - the edge at which the line is loaded into the ``ee_rd`` register, so
       at least one edge before its ``ee_rd`` transfer
   * - 2
     - a swept line failed its check
     - the line
     - 4 edges before its refresh ends
   * - 3
     - digest fault at the end of a refresh
     - the region's first line
     - the edge after its refresh ends, so at most 11 edges after edge A at
       three rounds a pass and 15 at two when its last line is written back
   * - 4
     - epoch exhausted (a wrap or a sweep at epoch 2^24 − 1)
     - the line, or the region's first line for a sweep
     - for a wrap, the edge at which its ``ee_wr_done`` rises, and for a
       sweep, the edge after its refusal is decided
   * - 5
     - a write whose epoch is ahead of its line's
     - the line
     - the edge at which its ``ee_wr_done`` rises

``irq_fault`` is high while the core's fault count is not zero and
``CTRL.interrupt_enable`` is set. It changes at the same edge as the count, so
it rises at the edge at which the first fault after a clear is counted, and
``FAULT_COUNT`` shows the count in the ring as Register ring states. It is a
``clk_core`` output.

Sweep start in revision B
-------------------------

In revision B a requested sweep takes priority over demand once it has been
eligible for 43 cycles, and at most one refresh that starts after the request
goes ahead of it. Its start may therefore come while writes wait or ask for a
slot, which revision A never allows.

Eligible sweep
~~~~~~~~~~~~~~

A requested sweep is eligible while the core holds the request, the key is
valid, no refresh runs, no clear runs and no commit holds sweeps back. A commit
holds sweeps back while it is pending with ``CTRL.enable`` clear, since only
then can it be carried out (see Commit). The request is held by the core from
the time it crosses from the ring until the sweep's start is decided or a ring
reset withdraws the request. A core reset drops the core's copy and not the
ring's, so the core takes the request again when the reset ends (see Resets).

The crossing is counted from the ring transfer. Let R be the ``clk_ring``
rising edge at which the engine takes the data word of a ``CMD`` write with
bit 1 set, and C the first ``clk_core`` rising edge after the next
``clk_ring`` rising edge, R + 1. The ring passes the request on at R + 1 when
no commit is pending and the previous request's handshake has ended, and
otherwise at the first ``clk_ring`` edge at which both hold. The handshake
ends at most 8 ``clk_ring`` cycles after the previous request's start or
refusal is decided (6 in simulation), and at once with a ring reset. The
core's two-flop synchronizer holds a request passed at R + 1 from edge C + 1,
or from C + 2 when its first flop resolves late, which a simulation never
shows.

Slot rule
~~~~~~~~~

A requested sweep that is neither refused nor withdrawn makes its first refresh
request (``mc_rf_valid`` rising with line 0 of the region and ``mc_rf_tag`` 0)
at most 64 ``clk_core`` cycles after edge T at three rounds a pass, and at most
72 at two. T is the latest of these edges:

- C.
- Edge A of the last refresh that runs at C or starts after it and before the
  sweep. Edge A is the edge at which ``mc_wr`` accepts the last of that
  refresh's write-backs and its wrapping write, if it has one.
- For each commit carried out before the sweep starts, the first ``clk_core``
  edge after the fifth ``clk_ring`` rising edge that follows the rise of
  ``mc_rd_ready`` at the end of the commit. This counts a request that the
  core holds through the commit, one that the ring holds back for it, and one
  that waits for a valid key after a core reset.
- For the request that follows a requested sweep, the first ``clk_core``
  edge after the eighth ``clk_ring`` rising edge that follows that sweep's
  first ``mc_rf`` request, or that follows its edge T + 62 (T + 70 at two
  rounds) if it was refused.

A refresh whose last swept line fails its check does not write that line back,
so the end of its sweep is marked at the ports only by the fault. When that
line is the only one of the refresh that fails, ``CTRL.interrupt_enable`` is
set and ``FAULT_COUNT`` is zero before the fault, edge A of the refresh is the
later of two edges: the edge after the last acceptance of its write-backs and
wrapping write, and the edge at which ``irq_fault`` rises for the fault. Any
other refresh whose last line fails ends unseen at the ports, and no bound is
given for a sweep behind it.

As in revision A, the first request is not made while a tagged write of line 0
of the region waits for the controller (see Refresh). It then comes within 2
cycles of that write's acceptance on ``mc_wr`` if that is later than T + 64 (T
+ 72 at two rounds). A refused sweep makes no refresh request. Its refusal is
decided at most 62 cycles after T (70 at two rounds), two edges before a
started sweep would make its request, and ``irq_fault`` rises one edge after
the decision when ``CTRL.interrupt_enable`` is set and ``FAULT_COUNT`` was
zero.

The sweep's age counts the ``clk_core`` edges at which it has been eligible,
from zero each time it becomes eligible. At age 43 the sweep takes priority.
From the next edge until its start is granted, no demand read or write is
granted a slot, and the start takes the first free slot whatever demand and
waiting writes there are. It waits one edge more when a write was granted at
the edge before, since that write's outcome is not yet known. This takes at
most 7 edges at three rounds a pass and 11 at two, so demand loses at most that
many cycles of slots to each requested sweep. Before age 43 the start is
granted as in revision A.

The age of 43 follows from the worst case of each step between edge T and the
first request at three rounds a pass. It is also 43 at two rounds, where a
phase takes a line every 12 cycles and two steps are longer.

.. list-table::
   :header-rows: 1

   * - step
     - edges at three rounds
     - edges at two rounds
     - reason
   * - crossing, from C until the core holds the request
     - 2
     - 2
     - the synchronizer's second flop loads at C + 1, or at C + 2 when the
       first resolves late
   * - refresh end, from A until the sweep is eligible
     - 10
     - 14
     - the acceptance reaches the sequencer at A + 1 (a failed last line
       retires there instead), the refresh's closing slot is granted at
       A + 2, or at A + 8 (A + 12 at two rounds) when both phases were
       granted at A and A + 1, and the refresh ends two edges after its grant
   * - age
     - 43
     - 43
     - one edge of age for each edge of eligibility
   * - priority to grant
     - 7
     - 11
     - the first grant edge after the age reaches 43, and at most 6 more
       edges to a free slot (10 at two rounds), since each phase takes a line
       at most every 8 cycles (12), so the latest grants before priority are
       at the edges 2 and 1 before it
   * - grant to first request
     - 4
     - 4
     - lookup at the grant + 1, the start decided in the modify stage and in
       effect at + 2, the line's probe of tagged writes at + 3, and
       ``mc_rf_valid`` at + 4

From a refresh end the steps give 10 + 43 + 7 + 4 = 64 cycles at three rounds
a pass, so 43 is the largest age that meets the bound. From a request they
give 2 + 43 + 7 + 4 = 56 cycles, 55 in simulation. Priority at age 63 would
start the sweep at edge 72 after it became eligible (63 + 7 + 2) and make its
first request at edge 74. At two rounds the steps give 14 + 43 + 11 + 4 = 72
cycles from a refresh end and 2 + 43 + 11 + 4 = 60 from a request, which is
why the bound is 72 there.

The edges of T that a commit or the previous sweep sets are placed so that the
sweep is eligible within 10 cycles of them, as after a refresh end at three
rounds. The ring
sees the end of a commit and clears ``STATUS.commit_pending`` at the third
``clk_ring`` edge after ``mc_rd_ready`` rises, or at the fourth when a
synchronizer resolves late. A request that the core holds is eligible within
4 ``clk_core`` cycles of that edge, before the fifth ring edge. A request that
the ring held back is passed on at the next ring edge, the fifth at the
latest, and the core holds it at most 2 edges after the edge that T counts.
The handshake of the previous request ends by the eighth ``clk_ring`` edge
after its start or refusal was decided. A start is decided at least 2 cycles
before its first request and a refusal at most 62 cycles after its own T (70
at two rounds), so a
request that waited for the handshake is also held at most 2 edges after T.

Order rule
~~~~~~~~~~

Of the refreshes that start after the core holds the request, at most one goes
ahead of the requested sweep, whether a waiting wrap or a write of the write
queue starts it. Refreshes that start while a commit holds sweeps back or a
clear runs are not counted (see Where the order rule stands aside). When a
refresh that was running at the request ends, the writes that waited for it
are tried as in revision A, so its oldest waiting wrap can start the refresh
ahead. So can any write granted at or before the edge at which the sweep's age
reaches 43. Such a write is decided two edges after its grant, so the refresh
ahead can make its first request up to 4 cycles after that edge.

From the end of the refresh ahead until the sweep's start is decided, no write
is decided. The start is decided in its modify stage, where it starts the sweep
or refuses it at the last epoch (fault of kind 4, see Refresh). The sweep takes
priority at once when the refresh ahead ends, so its start is decided within 8
cycles of that end and its first request comes within 10 cycles of it, 20
cycles after edge A. At two rounds a pass these are 12, 14 and 28 cycles. A
write is decided two edges after its grant, and a refresh ends two edges after
its closing slot is granted. A write granted at the edge after the closing slot
of the refresh ahead would be decided one edge after that end, so no write is
granted at that edge, although a read may be. The closing slot holds its MAC
phase for 8 cycles (12 at two rounds) like any other slot, so nothing is
granted at the next edge, and from the edge after the end the start's priority
holds back every demand grant until the start is granted. A write granted
between the start's grant and its decision is decided after it. Every write is
therefore decided before the end of the refresh ahead or after the sweep's
start is decided, either as a write during that sweep (a wrap waits for the
sweep to end) or after its refusal. Once the start is decided, the waiting
writes are tried as at the end of a refresh. Every write that waited for the
refresh ahead is tried, oldest first, before the next write of the write queue
is decided. The order rule moves no write into the wait buffer, so the writes
that do not wait keep the order of ``ee_wr`` on ``ee_wr_done`` (see Demand
writes).

Each requested sweep that starts while a write that does not wait is held on
``ee_wr`` lengthens that hold by one refresh, its own, and by the slots of its
start (Design plan, section Waiting writes).

Where the order rule stands aside
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order rule stands aside while a commit holds sweeps back or a clear runs,
and once a ring reset withdraws the request. Writes are then decided, and the
waiting writes tried, as in revision A. A pending commit waits until no write
is inside the engine, in the write queue as well as in the wait buffer, so a
write held for a sweep that the commit holds back would wait for ever.
Refreshes that start while the rule stands aside for a commit or a clear are
not counted as refreshes ahead. A refresh ahead that started before the commit
held sweeps back stays on record through the commit, so once the commit is done
the sweep takes priority at once. Without one, the sweep's age counts from zero
once the commit is done. A ring reset withdraws the request when it reaches the
core, within 3 ``clk_core`` cycles after the ring reset takes effect. A start
already granted by then still runs. A core reset clears the age and the record
and drops every write inside the core, so it leaves no write held. The
requested sweep's own start never counts as a refresh ahead of it, so a sweep
that ends holds no write back. The protocol models show a deadlock for each of
these places when the rule does not stand aside there (Protocol models, section
Revision B).

Figures
~~~~~~~

The testbench prints two figures over trials of requested sweeps. Each trial
has no commit, no reset and no fault, writes no line 0 of the swept region and
no first line of any refresh it starts (line w + 1 for a wrap of line w), and
makes its request at least 8 ``clk_ring`` cycles after the previous requested
sweep's first request. S is the edge at which ``mc_rf_valid`` rises for the
sweep's first request.

.. list-table::
   :header-rows: 1

   * - figure
     - value for one trial
     - goal, worst over the trials
   * - ``FIGURE sweep_start_cycles``
     - S − T in ``clk_core`` cycles, with T as in Slot rule
     - at most 64 at three rounds a pass (72 at two)
   * - ``FIGURE sweep_refreshes_ahead``
     - the number of refreshes other than the requested sweep whose first
       ``mc_rf`` request comes at C + 5 or later and before S
     - at most 1

A refresh's first request comes 2 cycles after its start when no tagged write
of its first line waits. One that starts before the core holds the request
makes it at C + 4 at the latest, and one that the core counts as ahead makes
it at C + 4 or later, so the count from C + 5 takes only refreshes that the
core counts.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet (revision B)
     - outcome
   * - a requested sweep and a wrapping write of another region, both asking
       for a slot
     - a write granted at or before the edge at which the sweep's age reaches
       43 goes first, the sweep after that. A wrap decided first starts the
       refresh ahead, and a later one waits for the sweep's end.
   * - a requested sweep and a wrapping write of the swept region
     - as for another region. A refresh started by the wrap counts as the
       refresh ahead, and the requested sweep still runs after it and moves
       the region on by one more epoch. If the sweep starts first, the wrap
       waits as a wrap of a line of the refreshing region (see Refresh).
   * - a requested sweep and a write of the swept region that does not wrap
     - the order is free. A write decided before the start's modify stage is
       counted in the entry that the sweep takes as its old digest, and one
       decided after it follows the line states of Refresh.
   * - a sweep request while a refresh runs
     - held until the refresh ends. The writes that waited for it are then
       tried, and one of them or a write of the queue may start the refresh
       ahead.
   * - a requested sweep while writes wait and no refresh runs
     - the sweep can start first. A waiting wrap then waits for the sweep's
       end, and the other waiting writes are tried as at a refresh end.
   * - a second ``CMD.sweep`` while a request is pending
     - ignored, as in revision A
   * - a sweep request right after the previous requested sweep started or
       was refused
     - passed to the core once the previous handshake has ended, and counted
       from its end as stated in Slot rule
   * - a sweep request and a pending commit
     - the commit first. The request is counted from the end of the commit,
       whether the ring or the core holds it meanwhile.
   * - a commit written after the ring has passed a sweep request on
     - the sweep first when its start is decided before the commit reaches
       the core, as it always is with the engine disabled and idle. The
       commit then waits for the sweep's end and does not move T.
   * - a wrap starts a refresh while a commit holds sweeps back
     - the refresh is not a refresh ahead. Once the commit is done, the sweep
       is counted from its end and takes priority at age 43, or at once if a
       refresh ahead had started before the commit held sweeps back.
   * - the refresh ahead ends while a commit holds sweeps back
     - the writes are tried as in revision A and may start further
       refreshes, which are not counted, and the sweep takes priority at once
       when the commit is done
   * - a ring reset while a sweep request is pending
     - the request is withdrawn and the held writes are tried as at a
       refresh end, unless the start was already granted
   * - a core reset while a sweep request is pending
     - the ring keeps the request and ``STATUS.sweep_pending`` stays set. The
       core takes the request again when the reset ends, and the sweep runs
       after the next commit, counted from its end.
   * - the requested sweep is refused at the last epoch
     - fault of kind 4 with the region's first line, decided at most 62
       cycles after T (70 at two rounds), ``STATUS.sweep_pending`` clears,
       and the waiting
       writes are tried as at a refresh end

Resets
------

Each reset is asserted low for at least its minimum length with both clocks
running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - cleared
     - kept
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - every core register, ``CTRL``, the key-valid bit, the core's key and
       base copies, the refresh state, the fault log, every transfer inside
       the core
     - SRAM contents, the ring's registers (a pending sweep request among
       them)
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - every ring register (key words, ``BASE``, ``SWEEP``, pending commit
       and sweep, ``STATUS.commit_refused``), the frame in the node
     - ``CTRL``, the core's key and base copies, the key-valid bit, traffic

A core reset takes effect at the third ``clk_core`` edge after ``rst_core_n``
falls and ends at the third edge after it rises. From then until a commit
completes, ``mc_rd_ready`` and ``ee_wr_ready`` are low and every valid output
of the core is low. Transfers inside the core are dropped, including one whose
valid was raised and not yet taken. A neighbour whose valid into the core was
raised before the reset and not yet taken may withdraw it when the reset takes
effect, or hold it until the engine takes it after the next commit. Rule 3 of
Rules for the neighbours then governs a held write. The integrity state is
forgotten, so the engine accepts no traffic until a fresh key is committed
(which clears the table) and the window is initialized by writes. A commit that
was pending in the ring at a core reset is carried out after the reset, with
the key that the ring still holds.

A ring reset takes effect at the third ``clk_ring`` edge after ``rst_ring_n``
falls and ends at the third edge after it rises. ``ring_out_frame`` is low in
between, and frames whose header reaches the node earlier are dropped. The core
keeps its key and base, so traffic continues. In revision B a ring reset
withdraws a pending sweep request. A core reset clears the request's age and
the record of a refresh ahead of it, and the ring keeps the request, so the
core takes it again when the reset ends and the sweep runs after the next
commit (see Sweep start in revision B). A start decided less than 2
``clk_ring`` cycles before a core reset takes effect may not reach the ring,
and that sweep then runs again after the commit. A
reset of either side in any cycle of a commit leaves the core with the old key
or the new one, never a mix. A commit cut off by a ring reset before the core
loaded the key leaves the old one, and the ring then has no key words.

Test mode
---------

``test_mode`` and ``scan_en`` are held low in functional operation. With
``test_mode`` high the SRAMs are disabled and each wrapper returns its own
write data, the ring registers are clocked from ``clk_core`` through their
scan group, and resets come straight from the pins. Scan chains and groups are
listed with the hand-off views.

Rules for the neighbours
------------------------

The engine's behaviour above holds when the neighbours keep these rules.

1. The controller returns every read of a line that it accepted before a
   write of that line (refresh reads and write-backs included) before it
   accepts that write, and returns every read that it accepted.
2. A refresh return carries the slot that its request sent, in
   ``mc_rd_tag[5:0]``, with ``mc_rd_refresh`` high.
3. The encryption engine's first write of a line after a commit carries
   counter and epoch zero. Every later write of the line carries the counter
   and epoch returned by a read of the line issued after the previous write
   of the line was reported on ``ee_wr_done``, and each such read serves at
   most one write.
4. The encryption engine issues no read of a line to the controller while
   its write of that line has not been reported by ``ee_wr_done``.
5. The encryption engine takes every ``ee_rd`` transfer within a bounded time
   and never makes ``ee_rd_ready`` wait for an ``ee_wr`` transfer or an
   ``ee_wr_done`` pulse. A write that waits for a window line is reported
   only after the line's refresh return has arrived, and that return can sit
   behind demand returns that fill the read queue.
6. ``ring_node_id``, ``test_mode`` and ``scan_en`` are static in functional
   operation.
7. After a core reset the controller returns or drops every refresh read that
   it accepted before the reset, before the next commit is made. A refresh
   return is matched by its slot alone, so a stale one would be taken for the
   line that a later sweep has in that slot.

Performance
-----------

With three rounds a pass, the MAC finishes one line every 4 cycles, 13.6 GB/s
at 850 MHz, shared by reads, writes and the refresh. With two it finishes one
every 6 cycles, 9.07 GB/s. The throughput figure
counts demand lines between the first and the last completion of a sustained
mix with no refresh and no back-pressure. Read-verify latency is counted from
the edge that accepts ``mc_rd`` to the edge at which ``ee_rd_valid`` rises, on
an idle engine, and is at most 15 cycles.
