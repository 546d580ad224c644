Design plan
===========

The engine is one flat block in ASAP7, clocked at 850 MHz at the slow corner
(SS, 0.63 V, 100 C). It checks every line that one DDR5 subchannel moves
between the memory controller on its south edge and the encryption engine on
its north edge, as the Interface specification states.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - ``mie_mac``
     - core
     - Keccak-p[1600, 12], three rounds a pass in two stages of one and a
       half rounds, two lines in flight, one tag every 4 cycles
   * - ``mie_slot``
     - core
     - slot arbiter, table access order, absorb register and tag block
       builder
   * - ``mie_table``
     - core
     - eight 256x64 SRAM banks, write buffers with forwarding, clear engine
   * - ``mie_refresh``
     - core
     - refresh sequencer, two 64x256 staging SRAMs, window pointers, digests
       and sweep sum
   * - ``mie_read_path``
     - core
     - read return register, data queue, tag compare, verified-read output
   * - ``mie_write_path``
     - core
     - write input register, counter rules, data queue, ECC field, write-out
       arbiter, write-done report
   * - ``mie_ring``
     - ring
     - ring node, register file, crossings to the core
   * - ``mie_keys``
     - core
     - core copies of key and base, commit, key-valid bit
   * - ``mie_fault``
     - core
     - fault log and interrupt
   * - ``mie_test``
     - core
     - shift phase counter, four group clock gates
   * - wrappers
     -
     - ``mie_sram_256x64``, ``mie_sram_64x256``, ``mie_clock_gate``,
       ``mie_clock_mux``, ``mie_sync``, ``mie_reset_sync``

MAC
---

The MAC follows the throughput-oriented Keccak of *Hardware Implementations
of the Round-Two SHA-3 Candidates: Comparison on a Common Ground*, Section 3.2
(loop unrolling and pipelining). ``ROUNDS_PER_PASS`` rounds are unrolled into
one pass, and the pass is cut into two register stages. A line enters stage 1
through the absorb multiplexer and alternates between the stages for
12 / ``ROUNDS_PER_PASS`` passes. Two lines are in flight on alternate cycles,
so each of the two cycle phases takes a new line every 2 x 12 /
``ROUNDS_PER_PASS`` cycles, and a slot is a free phase.

With Table 1's throughput formula for an unrolled, pipelined core (block size
times clock over cycles per block), the engine moves 64 B of ciphertext per
line:

.. list-table::
   :header-rows: 1

   * - rounds a pass
     - cycles a line
     - throughput at 850 MHz
     - read-verify latency
   * - 3
     - 4
     - 64 B x 850 MHz / 4 = 13.6 GB/s
     - 14 cycles
   * - 2
     - 6
     - 9.07 GB/s
     - 18 cycles

A DDR5-4800 subchannel carries 4,800 MT/s x 4 B = 19.2 GB/s, and 13.44 GB/s
at 70% bus efficiency, so three rounds a pass is the planned value. Two rounds
would miss both the throughput and the latency target.

Read-verify latency
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - cycles at three rounds
     - cycles at two rounds
   * - input register
     - 1
     - 1
   * - window compare and table address register
     - 1
     - 1
   * - table SRAM read (218 ps clock to output, typical view)
     - 1
     - 1
   * - absorb register
     - 1
     - 1
   * - passes of two stages (four at three rounds, six at two)
     - 8
     - 12
   * - tag compare register
     - 1
     - 1
   * - output register
     - 1
     - 1
   * - total (limit 15)
     - 14
     - 18

Timing budgets
--------------

The period is 1,176 ps. Every port is registered inside the block, so the
time left inside for a port path is the period less the outside delay and the
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - left inside
   * - ``mc_*`` input to register
     - 530 ps
     - 1,176 − 530 − 35 = 611 ps
   * - register to ``mc_*`` output
     - 530 ps
     - 611 ps
   * - ``ee_*`` input or output
     - 640 ps
     - 501 ps
   * - ``irq_fault``
     - 590 ps
     - 551 ps
   * - ``ring_*`` on ``clk_ring``
     - 4 ns
     - 5.97 ns
   * - an ``ee_wr_ready`` that depended on ``ee_wr_ctr``
     - 640 + 640 ps
     - 1,176 − 1,280 − 35 < 0, so ready comes from a register

Floorplan
---------

The die is a 3:2 rectangle sized for 53% utilization, counted as standard
cells and macros over the core at the first scan netlist. The macros take
8 x 16.72 x 42.0 + 2 x 33.25 x 46.8 = 8,730 um². With the planned 10,500 um²
of cells, the core is (10,500 + 8,730) / 0.53 = 36,280 um², about 233 x
156 um. The outline is fixed at RTL freeze from the first scan netlist.

The RTL is frozen at commit ``3fc7de0``. Its netlist holds 60,496 standard
cells of 10,385 um², and its 18,833 flops add 1,373 um² when they take their
scan twins, so cells and macros take 20,488 um². At 53% and 3:2 the core is
240.840 x 160.920 um (38,756 um², 52.9% used), and with 2.16 um on each side
the die is 245.160 x 165.240 um (40,510 um²). This outline is frozen.

.. code-block:: text

               north: ee_rd_* (west half)      ee_wr_*, ee_wr_done* (east half)   clk_core (NE)
         +---------------------------------------------------------------------------+
   ring_*| region   |  read-out queue   |                     |  write-in register    |
   irq_* | table    |  and register     |      MAC core       |  and queue            | rst_core_n
         | 8 SRAMs  |                   |   slot arbiter      |                       | scan_*
         | 3 cols   |  read-in register |                     |  write-out register   | test_mode
         | pins E   |                   |   staging SRAMs     |                       |
         +---------------------------------------------------------------------------+
               south: mc_rd_* (west)          mc_rf_* (centre)          mc_wr_* (east)

Read data flows north through the west channel and write data south through
the east channel, so the 512-bit buses pass beside the MAC core and not over
its round logic. The region table fills the west strip in three columns
(3, 3 and 2 macros), mirrored so that their pins, which lie on one vertical
edge on M4, face east. The staging SRAMs sit at the south edge under the MAC
core in R0 and MY only, because a turned macro puts its pins on a horizontal
edge where vias reach only every other pin. No macro stands between the
northeast corner and the centre of the clock sinks. Signals use M1 to M7, and
M8 and M9 carry only the power mesh.

Clocks and scan
---------------

``clk_core`` enters at the northeast corner. A trunk takes it to the centre
of the sinks, where the four group clock gates of ``mie_test`` drive one
subtree each. Each subtree serves one group, a region of the die that holds a
quarter of the scan flops, so the four subtrees have equal load and depth.
Targets are 80 ps of skew and 350 ps of insertion at every corner. SRAM clock
pins join the subtree of their region after the tree is built.

In shift the tester drives ``clk_core`` at 800 MHz. A two-bit phase counter on
the ungated trunk enables one group gate a cycle, so each group shifts at
200 MHz and the four groups' edges are 1.25 ns apart, each within 100 ps of its
slot. The group gates have their test enable tied low, since an ICG with its
test enable high would pass every edge. In func and capture every group gate
is enabled, and capture runs ``clk_core`` at 200 MHz. In test mode the ring
registers take their region's group clock through ``mie_clock_mux``.

Every flop is an SDFH scan cell, which has no asynchronous reset, so resets
are synchronous behind ``mie_reset_sync``, which passes the pin straight
through in test mode. There are 16 chains, four in each group, stitched by
placement with lengths equal within one flop, and none crosses a group, so no
lockup latch is needed. Registers with a load enable of 16 bits or more are
clock-gated, with the gate's test enable on ``scan_en``.

Spare cells
-----------

The layout carries spare cells, so that a late change of logic can be made in
the metal layers alone. The mix follows from the changes that this block is
likely to need:

- a counter of up to 16 bits with its compare, which takes about one flop,
  one XOR and one AND term a bit, and an AND tree for the compare,
- a few gates of control beside any unit (NAND, NOR, AND, OR and the
  AOI and OAI forms),
- a hold or slew buffer on a path that the change makes short or long,
- a clock buffer or a clock gate for a new register group.

The kit has no multiplexer cell, so an AO22 with an inverter on its select
serves as one. A cluster holds 3 scan flops, 2 XOR2, 1 XNOR2, 2 NAND2,
2 NOR2, 2 AND2, 1 OR2, 1 AND4, one each of AOI21, OAI21, AOI22, AO22 and
OAI22, 2 inverters, a BUFx2 and a BUFx4, a clock gate or a clock buffer in
alternate clusters, and 2 tie cells, 26 cells in all. The gates are LVT, so
that a change on a long spare path keeps some margin, and the clock cells
SLVT like the tree's.

The clusters are placed by ``flow/spare_cells.tcl`` after global placement.
A cluster goes to each point of a 7 x 5 lattice over the core that falls on
free rows, which puts every free site within 24 um of one where no macro is
in the way. Around the macros, the free site farthest from every cluster
gets a cluster of its own while it is more than 23 um from one, which leaves
2 um for the cells that placement and repair move or add. The placed layout
then has 34 clusters, and every standard cell lies within 23.0 um of one
(limit 25 um). The 884 spare cells are 1.0% of the 89,148 cells of the final
layout (limit 2%) and take 121 um², 0.8% of the cell area. Spare cells are
fixed and dont-touch, their gate inputs are tied low and their outputs are
open.

The spare flops are clocked and on the chains now. Each takes the group
clock of its region and joins a chain of that group by placement, with its
D input tied low. A change that uses one connects its D input and adds loads
to its QN net, which also feeds the next flop of the chain, so after any such
change every flop is still on one of the 16 chains, the chains keep their
lengths (1,342 to 1,343 flops), and no chain crosses a group. Tied flops that
are connected by metal when used would need a clock branch and a new chain
link for each, and would leave the chains unbalanced by the number of flops
used in each chain and group. The choice costs the clock power of 102 flops.

Power
-----

Supply bumps lie on a 50 um grid over the block, VDD and VSS alternating in a
checkerboard, with the grid aligned 25 um inside the die's lower-left corner.
Each bump feeds the M9 straps of its net under its 20 um pad. The grid runs
M1 rails, M2 followpins and M5 to M7 straps, and M8 and M9 carry a mesh in
which VDD and VSS straps of 2 um alternate every 3.125 um, so that every pad
covers three straps of its own net. Static IR must stay within 3% of the
supply on each rail at 1.25 times full-load power (a check and a re-tag in
every slot) and in shift at 50% flop toggle, with 1.5 mW for each 256x64 SRAM
and 2.5 mW for each 64x256 SRAM (17 mW in all). The block holds its own drop
to 2.7% per rail in both cases, so that a tenth of the 3% remains for the
package and the chip's bumps.

Full-load cell power is the higher of two estimates. The sign-off power check
simulates the final netlist through the bench's refresh run and counts the
window from 367,000 to 390,000 ns, where demand reads and writes fill every MAC
slot beside a sweep. Its table of instance power covers every register and
clock pin. The vectorless estimate gives each MAC register half a toggle a
cycle, every other register on the line's path an eighth, the keys, ring and
fault log none, and no net more than half a toggle a cycle. On the release 1.2
layout (run ``release12``) the simulation gives 29.9 mW of cell power and the
vectorless estimate 38.2 mW, so the drop check takes the vectorless estimate
and scales it by 1.25. Shift gives every flop half a toggle at the 200 MHz
group rate, with the SRAMs idle.

Refresh cost
------------

A refresh checks and re-tags 16,383 lines in two slots each. At three rounds
a pass, with a slot every 4 cycles, it takes 16,383 x 2 x 4 = 131,064 cycles
(154 us) at every slot, and at a quarter of the slots under full demand
524,256 cycles (617 us), or 32 cycles a line. At two rounds, with a slot every
6 cycles, it takes 196,596 cycles (231 us) and 786,384 cycles (925 us), or 48
cycles a line.

Waiting writes
--------------

A write waits for one of three reasons while a refresh runs. A write of a
window line waits until the line's write-back is accepted, which takes at most
the 64 lines of the window at the refresh's pace, about 2,000 cycles under full
demand at three rounds a pass and 3,000 at two. A wrapping write of an old line
of the refreshing region waits until the sweep has passed its line, and a
wrapping write of a new line or of another region waits until the refresh ends.
Either of the last two can take a whole refresh. With an in-order write port
every later write would wait as long.

Waiting writes are therefore set aside in a wait buffer, and later writes of
other lines pass them. The buffer is sized for traffic in which at most two
wraps of each kind overlap one refresh, twice the two cases that the Design
review lists: a second line of the refreshing region at counter 255 and a wrap
in a second region. Writes of window lines also take entries, but each only for
that long. That gives four entries. An entry holds the line's data, address,
counter, tag field, wrap flag and state in 612 flops, so the buffer adds 2,448
scan flops (about 900 um²) and wider multiplexers on the modify and output
paths. With the window compare as well, the netlist has 69,361 cells and 21,373
flops (60,496 and 18,833 at the freeze), and its scan netlist fills 57.4% of
the frozen core, against 52.9% at the freeze.

While four writes wait, the next write is not decided and the write queue
fills behind it, so ``ee_wr`` stops. The port then takes one write each time an
entry leaves. An entry that waits for its line leaves at the latest when the
refresh ends, and when it ends the oldest waiting wrap starts the next refresh
and leaves too. A write that does not wait is therefore held for at most the
rest of the running refresh, plus one whole refresh for each waiting wrap
beyond four ahead of it. While at most three writes wait, ``ee_wr`` keeps the
rate of the writes that do not wait.

Revision B lets a requested sweep start ahead of waiting wraps, once for each
request (Interface specification, section Sweep start in revision B). Each
requested sweep that starts while a write is held therefore adds one refresh,
of 16,384 lines, to the hold, and a few slots. Demand is granted no slot for at
most 7 cycles (11 at two rounds a pass) while the start has priority, and the
start then takes one slot. At the end of a refresh ahead no write is granted at
the edge after the closing slot's grant, and a read may take that slot instead.
The writes that waited for the refresh ahead are then tried in the order of
revision A, behind the start's slot, which holds its MAC phase for 8 cycles (12
at two rounds), and the write queue follows them. Under demand the cycles that
these slots cost depend on the slot pattern, so the added hold is stated in
refreshes and slots.

The length of a refresh in cycles depends on the controller. At three rounds a
pass a refresh of 16,384 lines takes 16,384 x 9 = 147,456 cycles with no demand
and 524,288 cycles (617 us) at one slot in four, and one of 16,383 lines
147,447 and 524,256 cycles, as long as the window of 64 lines never holds the
sweep back. That needs each line's write-back to be accepted within 64 x 9 =
576 cycles of its refresh request with no demand, and within 64 x 32 = 2,048
cycles at one slot in four. The cycle figures therefore hold when every refresh
read is returned and taken on ``mc_rd`` within 448 cycles of its request and
``mc_wr_ready`` is never held low, which leaves 128 cycles for the line's
check, re-tag and write-back. At two rounds the same figures are 16,384 x 13 =
212,992 and 786,432 cycles (925 us), 212,979 and 786,384 cycles for 16,383
lines, and 64 x 13 = 832 and 64 x 48 = 3,072 cycles, so a return within 448
cycles leaves 384 cycles for the line. A slower controller sets the pace at 64
lines for each round trip, so returns 4,000 cycles after their request stretch
a sweep to about 16,384 x 4,000 / 64 = 1.02 million cycles.

A hot page whose 64 lines reach counter 255 together and are written in address
order shows the pace of a full buffer. The first write wraps, the next four
fill the buffer with old lines at the front of the sweep, and each later write
of the page waits until the oldest of them is new. Every write behind them, of
any line, then moves at the refresh's pace of one line in 32 cycles, for about
60 x 32 = 1,920 cycles (48 and 2,880 at two rounds a pass). If a later line of
the page wraps first, the lines below it lie at the end of the sweep and hold
the buffer for almost the whole refresh.

A write's decision is made in its modify stage, so a write that is turned
back has used a slot. A waiting write is tried again only once its line is new
or the refresh that it waits for has ended, so it uses one slot more for its
line and one for each refresh that it waits out.

Revision B hardware
-------------------

Revision B is made on the spare cells of release 1.2, so it adds only the
terms that its rules need (Interface specification, section Sweep start in
revision B). The start request of ``mie_refresh`` (``start_request``) already
means that the sweep is eligible and its start not yet granted. Every new
register and term sits in ``mie_slot``, which already receives
``start_request``, and the one new signal between units is ``sweep_request``,
which ``mie`` now also connects to ``mie_slot``. The write path, which holds
the design's critical path, is not changed.

.. list-table::
   :header-rows: 1

   * - item
     - name in ``mie_slot``
     - logic
     - flops
   * - age counter
     - ``sweep_age[5:0]``, ``sweep_aged``
     - counts the edges with ``start_request`` high and stops at 43. It is
       cleared in any cycle in which ``start_request`` is low and by a core
       reset.
     - 6
   * - flag of the refresh ahead
     - ``refresh_ahead``
     - set when a wrapping write starts a refresh (``s2_write`` with
       ``write_wrap``) while ``start_request`` is high. Cleared when the start
       is decided (``s2_start`` with no refresh running, so started or
       refused), when ``sweep_request`` is low and by a core reset.
     - 1
   * - priority term
     - ``start_priority``
     - ``start_request`` with the age at 43 or the flag set. It lets
       ``start_ok`` ignore ``write_request`` and ``write_waiting``, wins
       ``refresh_turn`` over the share count and holds ``grant_demand`` low.
     - 0
   * - closing slot of the refresh ahead
     - ``ahead_closing``
     - the flag with the refresh's closing slot (``OP_END``) in the lookup
       stage. It holds ``write_ok`` low, so no write is granted at the edge
       after the closing slot's grant.
     - 0

The age compare needs only bits 5, 3, 1 and 0, since the counter stops at the
first value that sets them all. The flag is set only while ``start_request``
is high, so a refresh that starts while a commit holds sweeps back
(``sweep_hold``), while the clear runs or while the key is invalid is not
recorded, as the Interface specification requires. The flag is cleared when
``sweep_request`` falls and not when ``start_request`` does, so that it is kept
through a commit. A start that finds a refresh running in its modify stage
neither starts nor refuses the sweep and leaves the request pending, so the
flag stays set.

The hold on write decisions adds nothing to ``mie_write_path``. From the edge
after the refresh ahead ends, ``start_priority`` holds every demand grant back
until the start is granted, and the refresh's closing slot keeps its phase busy
in ``grant_history`` for 8 cycles (12 at two rounds). The only write that could
still be decided inside the hold is one granted at the edge after the closing
slot's grant, which would be decided one edge after the refresh ends, and
``ahead_closing`` refuses that grant. No write is turned back into the wait
buffer, so the waiting writes are tried as at any refresh end once the start is
decided, and the write queue keeps its order. ``start_request`` is low from the
start's grant to its decision, and a write granted then is decided after the
start. The places where the order rule stands aside come from ``start_request``
itself, which is low while a commit holds sweeps, while the clear runs, while
the key is invalid and once ``sweep_request`` falls. While the flag is set,
``ahead_closing`` also refuses one write grant at the end of a refresh that
ends while the rule stands aside, which costs that write a slot.

Synthesis of the added logic alone, mapped to the spare kinds, gives 7 flops
and 36 gates. The spare column counts the 34 clusters of the placed layout.

.. list-table::
   :header-rows: 1

   * - cell
     - used
     - in the spares
   * - scan flop
     - 7
     - 102
   * - AND2
     - 6
     - 68
   * - AND4
     - 4
     - 34
   * - OR2
     - 8
     - 34
   * - AO22
     - 1
     - 34
   * - AOI21
     - 1
     - 34
   * - AOI22
     - 1
     - 34
   * - OAI21
     - 4
     - 34
   * - NAND2
     - 2
     - 68
   * - NOR2
     - 2
     - 68
   * - XOR2
     - 1
     - 68
   * - inverter
     - 6
     - 68

The seven flops are spare scan flops and join the chains of their clock group.

The ECO itself takes more cells than this count. The router finds the patch as
the difference between the routed base and a synthesis of the patched RTL that
follows the base's operators, so the patch rebuilds some of the start grant's
cone around the new terms, 7 registers and 45 gates in all, which the spare
kinds map to 55 gates. The layout of revision B uses 62 spare cells in 11
clusters. The clusters beside ``u_slot`` give most of them (18 of the 26 cells
of ``spare_16`` and 16 of ``spare_21``), so a later change of the slot arbiter
finds few spares there.

.. list-table::
   :header-rows: 1

   * - cell
     - used by the ECO
   * - scan flop
     - 7
   * - AND2, AND4, OR2
     - 7, 1, 10
   * - AO22, AOI21, AOI22, OAI21, OAI22
     - 9, 2, 3, 4, 3
   * - NAND2, NOR2, XNOR2, inverter
     - 4, 4, 4, 4
