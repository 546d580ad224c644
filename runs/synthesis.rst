Synthesis runs
==============

Synthesis runs at the slow corner with the three threshold voltages, the
5% layout margin and the flow's constraints. Cells count every instance of
the netlist, the ten SRAM macros included.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - flops
     - cell area (um²)
     - estimated slack (ps)
   * - first synthesis
     - eight-entry read and write queues, three rounds a pass
     - 70,461
     - 24,123
     - 12,606
     - +1
   * - MAC alone, three rounds a pass
     - ``mie_mac``
     - 24,042
     - 3,222
     - 3,594
     - +1
   * - MAC alone, two rounds a pass
     - ``mie_mac``
     - 17,717
     - 3,224
     - 2,740
     - +8
   * - four-entry queues
     - read and write queues cut to four entries
     - 60,557
     - 18,830
     - 10,390
     - +3

Rounds a pass
-------------

The first synthesis came to 70,461 cells against the planned 52,000. The
MAC is about a third of it, and two rounds a pass would take 6,300 cells out
of it, leaving about 64,000. That is still far from the plan, and it would
miss both the throughput figure (9.07 against 13.6 GB/s) and the latency
figure (18 against 15 cycles). The excess lies in the queues and the staging
metadata, not in the MAC, so ``ROUNDS_PER_PASS`` stays at 3.

About 10,000 of the cells are inverters behind flops. The kit's flops and
scan flops have only an inverted output, and synthesis keeps every register
in the RTL's polarity so that the netlist can be proved register by
register.

Queue depth
-----------

The read and write queues had eight entries of about 640 bits each. A line
holds its entry for 13 to 14 cycles at one line every four cycles, and the
registered ready needs room for one more, so four entries carry the full
rate. The cut took 5,300 flops and 9,900 cells out, and the unit bench's
sustained streams (all reads, all writes and mixed, 3,000 lines each) kept
their 11,992 to 11,997 cycles.
