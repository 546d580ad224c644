Integration notes
=================

LAMPETER-MIE is delivered as one flat hard block, ``mie``, with the views
below. The behaviour at its ports, the registers of the ring and the rules
that the memory controller and the encryption engine must keep are given in
the interface specification. This note covers what the chip needs to place,
connect, time and test the block.

Views
-----

The block ships as revision B, made as a metal-only ECO on the spare cells of
the release 1.2 layout (see Revision B below). ``make views`` builds that
layout, with the hold ECO of the base and revision B's ECO, and writes its
views to ``build/views``. It draws the IR maps from the drop check of the same
layout, which ``make signoff`` runs first. Nothing in the folder is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mie.gds``
     - layout, with the ten SRAMs as empty cells of their abstracts' names
   * - ``mie.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` pins on the M9
       straps, and every routing layer inside the outline taken as blocked
   * - ``mie_slow.lib``, ``mie_fast.lib``
     - timing models at the slow and the fast corner (libraries ``mie_slow``
       and ``mie_fast``, cell ``mie``), each written in a session with that
       corner alone
   * - ``mie.v``
     - netlist after scan insertion, clock tree, repair and ECO
   * - ``mie.spef``
     - parasitics of the final layout, one set of RC rules for both corners
   * - ``mie.sdc``
     - the flow's constraints, with ``test_mode`` and ``scan_en`` left free
   * - ``mie_func.sdc``, ``mie_shift.sdc``, ``mie_capture.sdc``
     - the constraints of each mode, written out by the timer on the final
       layout with every port budget as a number and no ``source``, so that
       the chip's timer can read each alone
   * - ``mie.def``
     - the final layout as DEF
   * - ``scan_chains.txt``, ``scan_groups.txt``
     - scan chains and stagger groups, described under Test below
   * - ``spare_cells.txt``
     - spare cell clusters with their boxes, and each spare cell's instance,
       master, origin and use (``used``, ``free`` or ``tie``), described under
       Spare cells below
   * - ``ir_full_load.png``, ``ir_shift.png``
     - static drop maps of both rails at 1.25 times full load and in shift

``make views-check`` reads the views back in fresh timer sessions. It loads
the abstract, both timing models and the netlist, links the block as a macro
in a small top (``tests/cases/views``), reads each mode's constraints alone
against the netlist, and fails on a missing or unreadable view or on any
warning. It shows that the views load and is no timing sign-off.

The GDS holds the ten SRAMs as empty cells named ``fakeram_256x64`` and
``fakeram7_64x256``, placed where the DEF places them. The chip merges the
SRAM layouts by cell name when it streams its own GDS, from the same
memory library that the block's LEF and Liberty views of the SRAMs come from.
The SRAMs' timing views are typical only, so every figure on a path through
an SRAM is an estimate, in the block's figures and in its timing models
alike.

The timing models were written from the flow's constraints, in which
``test_mode`` and ``scan_en`` are free, so they are the functional models.
They leave out every exception that names ``-through`` or ``-to`` points:
the ``set_max_delay`` of 1,176 ps between ``clk_core`` and ``clk_ring`` in
both directions, the ``set_max_delay`` from ``test_mode`` to ``clk_ring``,
the hold false paths between the two clocks and the two false paths through
the ring ports. Paths between the clocks therefore appear in the models as
ordinary arcs, which can be tighter than the block's own constraints, and
the chip should treat them as asynchronous.

The mode constraints name registers inside the block as the reference of
their port budgets, so they apply to the block's netlist. With the kit's
clock-gate cells, a timer that holds ``test_mode`` low by case analysis
passes no edge through the group clock gates, so ``mie_func.sdc`` and
``mie_capture.sdc`` time no ``clk_core`` register path in a plain timer
session. The sign-off times those paths with a library copy whose gates
pass the clock.

Outline and pins
----------------

The die is 245.160 x 165.240 um, with the core 2.16 um inside it on every
side. Pins lie on M4 and M6 on the east and west edges and on M5 and M7 on
the north and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``mc_rd_*`` (west part), ``mc_rf_*`` (centre), ``mc_wr_*`` (east part)
   * - north
     - ``ee_rd_*`` (west half), ``ee_wr_*`` and ``ee_wr_done*`` (east half)
   * - west
     - ``ring_*``, ``irq_fault``, ``clk_ring``, ``rst_ring_n``
   * - east
     - ``clk_core`` and ``rst_core_n`` at the northeast corner, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``

Signals use M1 to M7. M8 and M9 carry the block's supply mesh, which the
chip's bumps feed directly, so the chip must route no signal over the block
on those layers.

Power
-----

``VDD`` and ``VSS`` arrive from bumps on a 50 um grid over the block,
alternating in a checkerboard, with the grid aligned 25 um inside the die's
lower-left corner and ``VDD`` at that first bump. Each bump must land on the
M9 straps of its own net under its 20 um pad. The M9 straps run north to
south, 2 um wide, and alternate ``VDD`` and ``VSS`` every 3.125 um, with a
``VDD`` strap centred 1.5625 um west of each bump column and a ``VSS`` strap
1.5625 um east of it. The block's own static drop is 1.43% on ``VDD`` and
1.66% on ``VSS`` at 1.25 times full-load power, worst at the clock trunk and
root buffers in the northeast quarter, and 0.96% and 1.02% in shift
(``make check-ir`` in the release 1.2 run of ``make signoff``, from a fresh
clone of commit ``7e8f526``, typical corner). The
block keeps its drop within 2.7% per rail, so at least 0.3 points of the 3%
remain for the package and the chip's bumps.

Clocks and port timing
----------------------

``clk_core`` (850 MHz in ``func``) enters at the northeast corner and
``clk_ring`` (100 MHz, asynchronous) on the west edge. On the layout of the
release 1.2 run of ``make signoff`` (a fresh clone of commit ``7e8f526``),
the tree reaches the ``clk_core`` registers and SRAMs 279.4 to
309.6 ps after the pin at the slow corner (30.2 ps of skew) and 180.4 to
206.0 ps at the fast corner (25.6 ps). The chip's tree to the memory controller and the
encryption engine must be balanced to these.

Every port budget counts from the mean clock arrival at the block's
registers, so the input and output delays below are measured outside the
block from that point.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay outside the block
   * - ``mc_*``
     - ``clk_core``
     - at most 530 ps
   * - ``ee_*``
     - ``clk_core``
     - at most 640 ps
   * - ``irq_fault``
     - ``clk_core``
     - at most 590 ps
   * - ``ring_*``
     - ``clk_ring``
     - at most 4 ns
   * - ``rst_core_n``, ``rst_ring_n``
     - their own clock
     - at most 40% of the period; both are synchronized inside

The timing models carry the tree's own delay and no source latency. They
were written from constraints without the driving cells, so no cell of the
chip is counted twice at a port. They leave out the exceptions that name
``-through`` or ``-to`` points, so they can be tighter than the block's own
constraints.

Resets
------

Each reset is active low and asynchronous at its pin, and is synchronized
inside the block. The minimum lengths, and what a reset of one domain alone
does, are in the interface specification under Resets. In test mode the
synchronizers are bypassed and the reset pins act directly.

Test
----

Every flop is a scan flop, and all but the two flops of the shift phase
counter lie on 16 chains in four stagger groups, four chains to a group.
``scan_in[4g + c]`` and ``scan_out[4g + c]`` belong to chain c of group g.
In test mode each SRAM is disabled and its wrapper returns its own last
write data, the ring registers take the clock of their group, and the reset
synchronizers pass the reset pins straight through.

The tester drives the sequence below. In shift, ``scan_in[4g + c]`` changes
within 2 ns after an edge of group g, and every other input within 500 ps
after a ``clk_core`` edge. In capture, every input changes within 2 ns after
a ``clk_core`` edge.

.. list-table::
   :header-rows: 1

   * - step
     - ``test_mode``
     - ``scan_en``
     - ``clk_core``
     - what happens
   * - enter test mode
     - 1
     - 0
     - stopped or 200 MHz
     - resets act straight from the pins, the phase counter is held at 0
   * - shift
     - 1
     - 1
     - 800 MHz
     - group 0 takes the first edge after ``scan_en`` rises, group 1 the
       next, and so on, so group g shifts on edges 1 + g + 4k. Each group
       shifts at 200 MHz, 1.25 ns after the group before it. A chain of n
       flops loads in 4n edges of ``clk_core``.
   * - capture
     - 1
     - 0
     - 200 MHz
     - the first edge after ``scan_en`` falls reaches all four groups and
       captures, and the phase counter returns to 0
   * - unload
     - 1
     - 1
     - 800 MHz
     - as shift, and the next pattern shifts in at the same time

``scan_chains.txt`` lists each chain as a line ``chain N GROUP CLOCK
SCAN_IN SCAN_OUT LENGTH``, followed by its flops from ``scan_in``, one a
line, each with the polarity of the data at its scan input (``true`` or
``inverted``), since the kit's scan flop has only an inverting output.
``scan_groups.txt`` lists, for each group gate, the clock sinks that its
subtree drives (register clock gates, flops and SRAM clocks), each with the
number of flops behind it and the group that the RTL gave it. Chains are 1,342 or 1,343 flops long, the spare flops included, and
none crosses groups, so none has a lockup latch.

Revision B
----------

Revision B bounds the wait of a requested sweep (Interface specification,
section Sweep start in revision B). Everything else at the ports is as in
revision A: the pins, their timing budgets, the registers and the scan
chains are unchanged.

- A requested sweep that is neither refused nor withdrawn makes its first
  request on ``mc_rf`` at most 64 ``clk_core`` cycles after edge T of that
  section, however busy ``ee_wr`` and ``mc_rd`` are. This holds at three
  rounds a pass, as delivered, and the bound is 72 cycles at two.
- At most one refresh that starts after the request goes ahead of the sweep.
- For each requested sweep, demand is granted no slot for at most 7 cycles
  (11 at two rounds a pass) while the start has priority, and the start then
  takes one slot.
- Each requested sweep that starts while a write is held adds one refresh to
  that write's wait, so to the longest hold of ``ee_wr`` (plan, section
  Waiting writes).

The layout of revision B has the cells, pins, outline and mesh of release
1.2. It uses 62 of the spare cells, 7 flops and 55 gates, which
``spare_cells.txt`` marks as used, and changes 57 nets and adds 55.

Spare cells
-----------

The layout carries 884 spare cells in 34 clusters, so that a late change of
logic can be made in the metal layers alone. Revision B uses 62 of them, most
in the clusters beside the slot arbiter (18 cells of ``spare_16`` and 16 of
``spare_21``), and 754 gates and flops remain free. Every standard cell lies within
25 um of a cluster (23.0 um at most on the placed layout). A cluster is about
2.5 x 2.7 um and holds the 26 cells below. Clusters are named ``spare_NN``
and their cells ``spare_NN_KIND_INDEX``, for example ``spare_17_xor2x1_3``.
``spare_cells.txt`` lists every cluster and cell with its place.

.. list-table::
   :header-rows: 1

   * - cells in a cluster
     - master
     - use
   * - 3
     - ``SDFHx1_ASAP7_75t_R``
     - register bits, on the scan chains
   * - 2, 1
     - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - count and compare
   * - 2, 2, 2, 1, 1
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AND4x1`` (``_L``)
     - control terms, carry and compare trees
   * - 1 each
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``AO22x1``, ``OAI22x1`` (``_L``)
     - complex gates, ``AO22x1`` with an inverter as a multiplexer
   * - 2
     - ``INVx2_ASAP7_75t_L``
     - inversion, multiplexer select
   * - 1, 1
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_L``
     - hold delay, repeater
   * - 1
     - ``ICGx1_ASAP7_75t_SL`` (even clusters) or ``BUFx4_ASAP7_75t_SL`` (odd)
     - clock gate or clock buffer
   * - 2
     - ``TIELOx1_ASAP7_75t_L``
     - tie the cluster's unused inputs low

Every spare cell is fixed and dont-touch, so the repairs leave it as it is.
The gates have every input on one of their cluster's two tie nets
(``spare_NN_tielox1_M_net``) and their outputs open. The spare flops are
live scan cells: each takes the group clock of its region and ``scan_en``,
lies on a scan chain of that group, and has its D input tied low. A change
uses a flop by connecting its D input and adding loads to its QN net, which
also feeds the next flop of the chain, so the chains and groups stay as they
are. A gate is used by taking its inputs off the tie net and connecting them
and its output. A tie net also gives a constant 0, and an inverter on it a 1.

