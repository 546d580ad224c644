Integration notes
=================

LAMPETER-MIE is delivered as one flat hard block, ``mie``, with the views
below. The behaviour at its ports, the registers of the ring and the rules
that the memory controller and the encryption engine must keep are given in
the interface specification. This note covers what the chip needs to place,
connect, time and test the block.

Views
-----

``make views`` builds the layout with its ECO and writes the views to
``build/views``. Nothing in it is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mie.gds``
     - layout, with the ten SRAMs as empty cells of their abstracts' names
   * - ``mie.lef``
     - abstract: outline, pins, and every routing layer inside the outline
       taken as blocked
   * - ``mie_slow.lib``, ``mie_fast.lib``
     - timing models at the slow and the fast corner, each written in a
       session with that corner alone
   * - ``mie.v``
     - netlist after scan insertion, clock tree, repair and ECO
   * - ``mie.spef``
     - parasitics of the final layout, one set of RC rules for both corners
   * - ``mie.sdc``
     - the flow's constraints, with ``test_mode`` and ``scan_en`` left free
   * - ``mie.def``
     - the final layout as DEF
   * - ``scan_chains.txt``, ``scan_groups.txt``
     - scan chains and stagger groups, described under Test below

The sign-off constraints of each mode are ``constraints/mie_func.sdc``,
``mie_shift.sdc`` and ``mie_capture.sdc``. The SRAMs' timing views are
typical only, so every figure on a path through an SRAM is an estimate, in
the block's figures and in its timing models alike. The SRAM layouts must
be merged into the GDS at the chip.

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
lower-left corner and each bump feeding the M9 straps under its 20 um pad.
The block's own static drop uses most of the 3% budget: 2.69% on ``VDD``
and 2.87% on ``VSS`` at 1.25 times full-load power, and 0.88% and 1.38% in
shift (``make check-ir`` on the layout of ``make signoff``, typical corner). Drop in the
package and the chip's bumps adds to these.

Clocks and port timing
----------------------

``clk_core`` (850 MHz in ``func``) enters at the northeast corner and
``clk_ring`` (100 MHz, asynchronous) on the west edge. On the layout of
``make signoff`` the tree reaches the ``clk_core`` registers and SRAMs 271.8
to 300.0 ps after the pin at the slow corner (28.3 ps of skew) and 177.6 to
198.4 ps at the fast corner (20.8 ps). The chip's tree to the memory
controller and the encryption engine must be balanced to these.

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
counter lie on 16 chains in four stagger groups, four chains to a group. For shift, ``test_mode`` and ``scan_en`` are
held high and ``clk_core`` runs at 800 MHz. A phase counter on the ungated
trunk enables one group clock a cycle, so each group shifts at 200 MHz and
group g takes its edge g x 1.25 ns after group 0. The counter is cleared
while ``scan_en`` is low, so group 0 takes the first shift edge after
``scan_en`` rises. ``scan_in[4g + c]`` and ``scan_out[4g + c]`` belong to
chain c of group g. Capture runs with ``test_mode`` high, ``scan_en`` low and
``clk_core`` at 200 MHz, every group clock enabled. In test mode each SRAM
is disabled and its wrapper returns its own last write data, and the ring
registers take the clock of their group.

``scan_chains.txt`` lists each chain as a line ``chain N GROUP CLOCK
SCAN_IN SCAN_OUT LENGTH``, followed by its flops from ``scan_in``, one a
line, each with the polarity of the data at its scan input (``true`` or
``inverted``), since the kit's scan flop has only an inverting output.
``scan_groups.txt`` lists, for each group gate, the clock sinks that its
subtree drives (register clock gates, flops and SRAM clocks), each with the
number of flops behind it and the group that the RTL gave it. Chains are 1,176 or 1,177 flops long and
none crosses groups, so none has a lockup latch.
