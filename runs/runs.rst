Layout runs
===========

Each row is one run of the flow from placement on, named by its build
folder and log. Slacks are the flow's own (placement or global-route
estimates up to ``grt``, extracted parasitics at ``finish``), at the slow
corner for setup and the fast corner for hold, in the functional
constraints of the flow. Overflow counts tracks over the capacity that
global routing keeps for detailed routing. Area is standard-cell area
without fill and taps. The sign-off rows give sign-off's own figures.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
   * - ``flow_be/cts1``
     - clock tree
     - −151
     - −30,967
     - +9.6
     -
     -
     - 16,392
   * - ``flow_be/cts2``
     - clock tree
     - 0
     - 0
     - +6.5
     -
     -
     - 13,126
   * - ``flow_be/grt1``
     - global route, stopped
     -
     -
     -
     - DRT-0073, 695 pins
     -
     -
   * - ``flow_be/grt2``
     - global route
     - 0
     - 0
     - +6.7
     - 548
     -
     - 13,364
   * - ``flow_be/grt3``
     - global route
     - 0
     - 0
     -
     - 555
     -
     -
   * - ``flow_be/grt4``
     - global route
     - 0
     - 0
     -
     - 403
     -
     -
   * - ``flow_be/grt5``
     - global route
     - 0
     - 0
     - +6.5
     - 97
     -
     - 13,470
   * - ``flow_be/finish1``
     - GDS
     - 0
     - 0
     - +4.8
     - 97
     - 0
     - 13,470
   * - ``flow_be/signoff1``
     - sign-off of ``finish1``
     - +89
     -
     - −126 (shift)
     -
     - 0
     - 13,470
   * - ``flow_be2/grt``
     - global route, outline 240.84 x 160.92 um
     - 0
     - 0
     - +6.8
     - 98
     -
     -
   * - ``flow_be2/finish_f``
     - GDS, denser mesh, macro clocks on their RTL gate
     - 0
     - 0
     - −0.2
     - 100
     - 0
     - 13,470
   * - ``flow_be2/signoff2``
     - sign-off of ``finish_f``
     - −16.6 (shift)
     -
     - −11.3
     -
     - 0
     - 13,470
   * - ``flow_be3/finish``
     - GDS, hold margin 15 ps
     - 0
     - 0
     - +10.8
     - 
     - 0
     - 13,930
   * - ``flow_be4/finish``
     - GDS, current RTL, ring ports and input hold margin in the flow
     - 0
     - 0
     - +5.8
     - 125
     - 0
     - 13,693
   * - ``flow_be4/slack``
     - sign-off slack of ``finish``
     - met
     -
     - −0.1 (1 endpoint)
     -
     -
     - 13,693
   * - ``flow_be4/eco``
     - hold ECO, one delay buffer; sign-off slack of it
     - met
     -
     - met
     -
     - 0
     - 13,693
   * - ``flow_ct/base0``
     - GDS, ``flow_be4``'s scripts on the frozen netlist
     - 0
     - 0
     - +5.8
     -
     - 0
     -
   * - ``flow_ct/base``
     - GDS, group gates locked, ring clock mux moved, SRAM branches timed
     - 0
     - 0
     - +6.2
     - 133
     - 0
     - 13,391
   * - ``flow``, ``make signoff``
     - GDS and ECO (no endpoint to mend), scripts of ``70e1a2c``
     - 0
     - 0
     - +6.2
     - 133
     - 0
     - 13,391
   * - ``signoff3``
     - whole sign-off of ``flow``
     - +73.9
     -
     - +3.3
     -
     - 0
     - 13,391
   * - ``signoff4``
     - whole sign-off of ``flow`` with ``--record``, ``SIGNOFF PASS``
     - +73.9
     -
     - +3.3
     -
     - 0
     - 13,391
   * - ``flow_wb/mesh16``
     - GDS and ECO, RTL with the wait buffer before its refresh-end fix,
       1.6 um mesh
     - +80.3
     - 0
     - +6.8
     -
     - 0
     - 15,158
   * - ``flow_wb/slack1``
     - sign-off slack and electrical checks of ``mesh16``
     - met
     -
     - met
     -
     -
     - 15,158
   * - ``flow_wb/mesh20``
     - GDS and ECO, same RTL, 2.0 um mesh
     - +17.4
     - 0
     - +6.6
     -
     - 0
     - 15,167
   * - ``flow_wb/whole1``
     - whole sign-off of ``mesh20`` (shakedown, RTL before the fix),
       stopped in the audits
     - met
     -
     - met
     -
     - 0
     - 15,167
   * - ``flow``
     - GDS and ECO (no endpoint to mend), final RTL, 2.0 um mesh
     - +53.1
     - 0
     - +2.0
     -
     - 0
     - 15,124
   * - ``flow/record2``
     - partial sign-off of ``flow`` with ``--record``, every check passed
     - +66.7
     -
     - +4.8
     -
     -
     - 15,124
   * - ``release_partial``
     - ``make signoff`` from a fresh clone of ``a947f80``, stopped by the
       session's end before its verdict
     - met
     -
     - met
     -
     -
     - 15,124
   * - ``release``
     - release 1.0, ``make signoff`` from a fresh clone of ``5179864``,
       ``SIGNOFF PASS`` against the baseline of ``a947f80``
     - +66.7
     -
     - +4.8
     -
     - 0
     - 15,124
   * - ``power_refresh``
     - sign-off power and ir of the release layout over the refresh run's
       busy window
     -
     -
     -
     -
     -
     - 15,124
   * - ``flow_mesh``
     - GDS and ECO (no endpoint to mend), mesh straps alternating every
       3.125 um
     - met
     -
     - met
     -
     - 0
     - 15,197
   * - ``mesh_record``
     - partial sign-off of ``flow_mesh`` with ``--record``, every check
       passed
     - +67.8
     -
     - +4.6
     -
     -
     - 15,197
   * - ``release11``
     - release 1.1, ``make signoff`` from a fresh clone of ``1077aea``,
       ``SIGNOFF PASS`` against the baseline of ``mesh_record``
     - +67.8
     -
     - +4.6
     -
     - 0
     - 15,197
   * - ``flow_spare``
     - GDS and ECO (no endpoint to mend), 884 spare cells in 34 clusters
     - met
     -
     - met
     -
     - 0
     - 15,317
   * - ``spare_record``
     - partial sign-off of ``flow_spare`` with ``--record``, every check
       passed
     - +38.6
     -
     - +5.1
     -
     -
     - 15,317
   * - ``release12``
     - release 1.2, ``make signoff`` from a fresh clone of ``7e8f526``,
       ``SIGNOFF PASS`` against the baseline of ``spare_record``
     - +38.6
     -
     - +5.1
     -
     - 0
     - 15,317

The sign-off rows count sign-off's own slacks over every mode and corner.

First clock tree (``flow_be/cts1``)
-----------------------------------

The tree of LVT buffers reached 425 to 450 ps of insertion at the slow
corner, in 10 to 13 levels, against the 350 ps target. Repair after the
tree left setup at −151 ps and put 9,743 hold buffers on 5,711 endpoints.
The worst paths all started at ``test_mode``::

  test_mode to u_ring.g_key[6].u_gate.u_icg/ENA, slack -151.166
  u_ring_clock.u_clock_select/B2: hold24358 ... hold26555 (28 buffers)

The flow leaves ``test_mode`` free, and the crossing bound from
``clk_core`` to ``clk_ring`` outranked its two-cycle multicycle on paths
into the ring. Its hold check against the falling edge at the ring clock
mux's select had padded the select with a chain of 28 buffers, which then
broke setup. The flow constraints now give ``test_mode`` a two-period bound
to the ring and no hold check, since it is static in every mode. The tree
was rebuilt from SLVT buffers, with the clock gates swapped to SLVT and the
group gates to twice the drive.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts1``
     - ``cts2``
   * - insertion at the slow corner (tree builder)
     - 425 to 450 ps
     - 336 to 358 ps
   * - setup WNS after repair
     - −151 ps
     - 0
   * - hold buffers
     - 9,743
     - 4,830

SRAM pins off the routing tracks (``flow_be/grt1``)
---------------------------------------------------

Global routing stopped before it began::

  [ERROR DRT-0073] No access point for u_table.g_bank\[1\].u_sram.u_array/rd_out[0]
  (fakeram_256x64). 695 pins have none

The table SRAMs' pins lie on M4 at the 48 nm track pitch from the macro's
origin, and the rows above the first had been placed on 0.27 um row steps
only, so their pins fell between tracks. Macro rows now start on multiples
of 2.16 um above the core's edge, the least common step of rows and M4
tracks.

Congestion at global route (``flow_be/grt2`` to ``grt5``)
---------------------------------------------------------

The first global route left 548 tracks over capacity on 535 gcell edges.
Two places held nearly all of it: the south edge in front of the staging
SRAMs, where ``mc_rf`` and ``mc_wr`` pins stood under the macros and their
wires ran along the die edge (107% at (125.4, 0.0)), and the MAC core east
of the centre, where 2,000 state flops and the round logic sat at 62%
density with horizontal overflow. The south and north pins now keep clear
of the macros on those edges, the layers above M3 keep 15% of their tracks
back instead of 25%, and placement density 0.56 spreads the MAC.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks / edges)
   * - ``grt2``
     - none
     - 548 / 535
   * - ``grt3``
     - pins clear of the south and north macros
     - 555 / 546
   * - ``grt4``
     - layer adjustments 0.3, 0.25, 0.15
     - 403 / 377
   * - ``grt5``
     - placement density 0.56
     - 97 / 92

The remaining edges all had free tracks, and detailed routing ended with
no violations in 10 s.

First whole sign-off (``flow_be/signoff1``)
-------------------------------------------

The routed layout of ``finish1`` passed placement, grid, routing, LVS, DRC
and setup and hold in ``func`` and ``capture``, and failed these::

  FAIL  structure  fail drivers: scan_out[0]
  FAIL  crossings  fail unlisted/func: 340 crossings with no [[crossing]] entry
  FAIL  electrical fail port_buffers: rst_core_n
  FAIL  slack      fail hold/shift/SS: -0.1256 ns, rst_ring_n to u_ring_reset.reset_stage[0]/D
                   fail hold/shift/FF: -0.079851 ns, ee_wr_data[64] to u_write_path.input_data[64]/D
  FAIL  ir         fail drop/VDD: 4.9706 %, fail drop/VSS: 7.345 % (at most 3)
  FAIL  equiv      fail registers: 256 (u_refresh.u_staging_low.bypass_data)
                   fail macros: 7 SRAM clock pins

The causes and fixes:

- The tie net that synthesis shared between ``scan_out[0]`` and the clock
  gates' test enables kept the port's name after stitching, so the DEF
  reader joined the port to it. That also opened the staging SRAM's bypass
  gate in the proof. The stitch now renames the tie net.
- The phase counter had been moved to the trunk beside the group gates, and
  in ``shift`` it is the only register of ``clk_core``, so the port budgets
  counted from 128 ps where the input registers sit at 250 ps. It is
  balanced with the registers again.
- The SRAM clocks had been hung on the nearest ungated net of any group,
  and the proof compares each macro's clock with its RTL group gate. They
  now stay on their RTL gate's subtree.
- ``rst_core_n`` drove the reset logic with no buffer. Every switching
  input now gets one in the flow.
- The supply mesh had one M8/M9 pair per bump row and column. A pair now
  lies every 12.5 um.
- The crossings were listed as synchronizers and qualified data.

Outline for the current netlist (``flow_be2``)
----------------------------------------------

The read and write queues were cut to four entries after the outline had
been fixed, and the netlist fell from 70,376 cells and 24,125 registers to
60,547 and 18,830. The placed design then stood at 48.8% utilization, below
the floorplan check's 52%. The outline was sized again from this netlist,
to 240.84 x 160.92 um at 53%, and the scripts placed pins, macros and the
grid on it unchanged. Global routing ended with 98 tracks over capacity,
as on the larger die, and detailed routing with no violations.

Second whole sign-off (``flow_be2/signoff2``)
---------------------------------------------

Structure, crossings, electrical, equivalence with the synthesized netlist
and IR drop now pass::

  PASS  ir   (VDD 1.75 %, VSS 2.69 %, at most 3)
  FAIL  slack  fail hold/func/FF: -0.009905 ns, mc_rd_data[121] to u_read_path.input_data[121]/D; 2 endpoints
               fail setup/shift/SS: -0.016584 ns, ring_in_frame to u_ring.g_key[7].u_gate.u_icg/ENA; 17 endpoints
               fail hold/shift/FF: -0.011238 ns, mc_rd_data[121] to u_read_path.input_data[121]/D; 3 endpoints
               fail hold/capture/FF: -0.011311 ns, same path; 3 endpoints

The flow read the input paths of ``mc_rd_data`` 10 ps better for hold than
sign-off. A hold margin of 15 ps in place of 5 (``flow_be3``) met them in
the flow, but took 13,652 hold buffers, 7.92% of the cell area against the
limit of 8%, for three endpoints. It was not kept. The ring inputs are
false paths to ``clk_core`` in the flow's constraints, so the shift mode's
ring paths through the test clock mux were never repaired there.

The verdict was ``SIGNOFF FAIL``, with 24 checks passed and coverage,
mutants, rtl and slack failed. The clock figures at sign-off were 335 ps of
mean insertion at the slow corner, 43.6 ps of skew and 39 ps of clock slew;
the four shift groups' mean arrivals lay within 3 ps of each other. Static
drop was 1.75% on VDD and 2.69% on VSS, against 4.97% and 7.35% with the
sparse mesh. The rtl check failed because the RTL of ``u_slot``,
``u_write_path`` and ``u_refresh`` changed after this layout was
synthesized, while equivalence with its own netlist passed. Coverage and
mutants belong to the benches. The full summary is in
``runs/signoff/signoff2.txt``.

Ring ports and input hold in the flow (``flow_be4``)
----------------------------------------------------

This is the first layout of the current RTL. Two causes of the misses of
``signoff2`` were removed in the flow's constraints. The flow had made the
ring inputs false paths to ``clk_core``, because in ``func`` they meet only
``clk_ring``. With ``test_mode`` free, the test clock mux also clocks the
ring registers from ``clk_core``, and ``shift`` times the ring ports against
``clk_core`` at 40% of the period. The flow now gives them that budget on
``clk_core`` as well, and cuts only the paths that the ring clock's own
4 ns budget would put on ``clk_core``.

The input hold misses came from a difference in reading. On the layout of
``flow_be2`` the flow's fast corner gave ``mc_rd_data[121]`` a hold slack of
−0.1 ps where the sign-off gave −9.9 ps::

  flow      reference register clock 213.3 ps, input buffer 21.7 ps, slack -0.15 ps
  sign-off  reference register clock 207.1 ps, input buffer 17.9 ps, slack -9.9 ps

The inputs on ``clk_core`` now keep 15 ps more hold in the flow, where a
global margin of 15 ps (``flow_be3``) had cost 10,329 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``flow_be2`` and ``signoff2``
     - ``flow_be4``
   * - hold buffers (flow, after the tree)
     - 5,657
     - 7,932
   * - hold-buffer area, share of cell area
     -
     - 6.09% (9,699 buffers in the final layout)
   * - setup, ``shift`` at SS (sign-off)
     - −16.6 ps, 17 endpoints
     - met
   * - hold, FF, every mode (sign-off)
     - −9.9 to −11.3 ps, 2 to 3 ``mc_rd_data`` endpoints
     - −0.1 ps, 1 endpoint in ``func`` and ``capture``

The remaining endpoint was the staging SRAM's ``wd_in[245]``, driven by
``u_read_path.input_data[245]``. The new ECO stage (``flow/eco.tcl``) reads
the sign-off's own extraction of the routed layout, puts a delay buffer in
front of each endpoint within 3 ps of a hold miss where setup leaves room,
and routes the touched nets again. It added one buffer, and detailed
routing ended with no violation. The stage takes about 12 minutes, 11 of
them in the sign-off's extraction and timing.

Clock insertion at the slow corner (``flow_ct``)
------------------------------------------------

The clock check on ``flow_be4`` read 317.3 to 409.7 ps of insertion and
92.3 ps of skew at the slow corner, against 350 and 80 ps. The flops alone
spanned 317.3 to 352.7 ps, and the latest pins were the SRAM clocks::

  clock: func slow insertion 317.3 to 409.7 ps over 18435 register clock pins, skew 92.3 ps
  clock: earliest u_read_path.input_data[123]$_DFF_P_/CLK, latest u_refresh.u_staging_high.u_array/clk

Tracing the tree gave three causes. The tree builder had moved the four
group gates from the centre towards their registers (group 2's gate to
(46, 107) um, group 0's to (77, 66) um), so the trunk ran from the northeast
corner to the west edge and back, and the gates' clocks arrived 60 ps
apart. The ring clock mux stood by the ``clk_ring`` port on the west edge
while its 408 registers spread over the die. In test mode they belong to
group 2, whose branch then took about 190 ps from the mux alone, and the
tree builder delayed the other three groups to match. Each SRAM clock
branch had been chosen with 25 ps assumed for its buffer and wire, where a
BUFx4 driving the 25 fF clock pin took 50 to 60 ps, and the macros landed up
to 110 ps late.

The group gates are now swapped to SLVT and then locked at the centre of
the sinks. The mux, also in SLVT, stands halfway from the gates to the
centre of its registers. Each SRAM clock branch has two BUFx12 buffers, one
at the chosen net's sink nearest the macro and one beside the macro. The
candidate nets are ranked by an estimate fitted on 250 measured trials
(about 50 ps and 0.3 ps a micron, 2.6 ps of residual spread), and the best
five are connected and timed in turn. The tree builder's settings stayed as
they were: lists of stronger buffers read 3 to 17 ps worse, and a looser
skew bound built the same tree. Both rows below have the same netlist and
placement, routed and measured by ``make check-clock`` on their own SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - ``flow_ct/base0``
     - ``flow_ct/base``
   * - slow corner, insertion and skew
     - 317.3 to 409.7 ps, 92.3 ps
     - 271.8 to 300.0 ps, 28.3 ps
   * - typical corner
     - 244.1 to 317.9 ps, 73.8 ps
     - 210.1 to 233.2 ps, 23.1 ps
   * - fast corner
     - 204.0 to 268.2 ps, 64.2 ps
     - 177.6 to 198.4 ps, 20.8 ps
   * - SRAM clock pins at the slow corner
     - 334.5 to 409.7 ps
     - 273.5 to 295.4 ps
   * - shift groups against their slots, slow corner
     - −16.1 to +78.3 ps
     - −13.3 to +14.9 ps
   * - setup and hold worst slack (flow, extracted)
     - +68.4 and +5.8 ps
     - +61.6 and +6.2 ps
   * - hold buffers, share of cell area
     - 9,699, 6.09%
     - 6,344, 3.97%

The mux's new place lengthens the ``clk_ring`` tree in ``func`` by about
28 ps on average. The clock check at the tree stage reads the tree about
110 ps slower than routed, because that run takes the kit's stock clock wire
value (51 ohm/um) in place of the flow's M5 setting, so it is read on the
routed layout only.

Third whole sign-off (``make signoff``, ``signoff3``)
-----------------------------------------------------

``make signoff`` built the frozen RTL from an empty build folder with the
scripts of commit ``70e1a2c``: synthesis, the flow to GDS, the ECO stage
(which found no endpoint within 3 ps of a hold miss), then the whole
sign-off run at four jobs in 79 minutes. Every check passed but one::

  PASS  slack        54 of 54 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  record       14 of 17 items passed
          fail excepted_endpoints: 1368, recorded as 1404 (within 0.02)
          fail setup_slack_ns: 0.073913, recorded as -0.016584 (within 0.0235)

The ``record`` baseline in ``runs/signoff.csv`` held the figures of
``signoff2``, whose layout predated the frozen RTL, and had no entry for the
bench's new figure ``bench_wrap_stall_cycles``. The figures moved for the
reasons recorded above, so a run with ``--record`` renews the baseline. The
DRC deck ran on 85 of the die's 425 windows, drawn by the sign-off, and
64,968 markers in 14 rules that stock blocks also break were not judged.
The excerpt is ``runs/signoff/signoff3.txt``.

A second whole run on the same layout, with ``--record`` (``signoff4``,
100 minutes at four jobs beside a CI run), gave ``SIGNOFF PASS`` with 28
checks passed. Its ``record`` check wrote the 16 figures to
``runs/signoff.csv`` and compared nothing. They equal the figures of
``signoff3``: setup slack +73.9 ps (``func`` at SS), hold slack +3.3 ps
(``capture`` at FF), 13,391 um² of cells, 69.8 mW and 1,031,760 um of wire. The
excerpt is ``runs/signoff/signoff4.txt``.

Wait buffer and window compare (``flow_wb``, ``flow``)
------------------------------------------------------

Design review rows 18 and 19 called for a change of the frozen RTL: a
waiting write no longer holds the write port, and a demand return of a
window line is compared with the sweep's copy. Both are changes after the
freeze for a review reason. The RTL was written after the message model had
been checked with the wait buffer and then with the window compare. The
layout keeps the frozen outline, pin sides, macro places and tree, and only
the mesh changed, for the cause below.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL (``3fc7de0``)
     - with the wait buffer
   * - cells at synthesis
     - 60,496
     - 69,371
   * - flops
     - 18,833
     - 21,373
   * - first scan netlist over the frozen core
     - 52.9%
     - 57.4%
   * - placed utilization
     - 54.9%
     - 59.5%
   * - final cells and area
     - 77,516, 13,391 um²
     - 87,604, 15,124 um²
   * - SLVT share, hold buffers
     - 7.1%, 3.97%
     - 6.7%, 3.77%

The first layout of the change (``flow_wb/mesh16``) met timing at sign-off
(``flow_wb/slack1``: the slack and electrical checks passed in every mode),
but the own IR check failed at 1.25 times full load::

  ir: full VDD worst drop 19.48 mV, 2.78% of 0.70 V over 202137 pins (limit 3.0%)
  ir: full VSS worst drop 22.71 mV, 3.24% of 0.70 V over 202137 pins (limit 3.0%)
  FAULT: full drop on VSS is 3.24%, over 3.0%

The map put the worst VSS drop in the northeast corner, among the
north-edge input buffers, 50 to 85 um from the two nearest VSS bumps. The
drop there was 22.7 mV against about 5 mV beside a bump, so most of it
arose in the mesh between the bumps. Its straps went from 1.6 um to 2.0 um, the widest that the layers
take (``PDN-0107`` refused 2.4 um). On the same netlist (``flow_wb/mesh20``)
the drop fell to 2.21% on VDD and 2.74% on VSS, and in shift to 0.82% and
1.23%. The same flow at four and at eight threads gave the same DEF.

A whole sign-off run of ``mesh20`` (``flow_wb/whole1``, on the RTL before
the fix below) served as a shakedown of the layout. It passed 21 checks,
drc, lvs, gatesim, ir, equivalence and crossings among them. Its mutants
check failed at 24 of 30 on the bench of that time, before the two tests
that now catch survivors 7 and 23. It was stopped during the audits of the
clock, constraint and exception checks once its RTL was superseded. The bench's refresh-end check then found that a wrap granted just
before a refresh ended was decided just after it and started the next
refresh ahead of two older waiting wraps. The write path now holds such a
write in the wait buffer behind them. The final flow on that RTL
(``flow``) found no endpoint within 3 ps of a hold miss for its ECO. Its
own checks gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock, func, slow corner
     - 273.7 to 313.2 ps of insertion, 39.6 ps of skew (flops alone 278.6
       to 313.2 ps)
   * - clock, func, fast corner
     - 175.9 to 205.9 ps, 30.0 ps
   * - shift groups against their slots
     - −25.9 to +15.1 ps over both corners
   * - IR at 1.25 times full load
     - VDD 2.28%, VSS 2.99% (vectorless 37.8 mW, simulated 32.7 mW, the
       vectorless figure used)
   * - IR in shift
     - VDD 0.82%, VSS 1.23%
   * - scan shift, reset states
     - 16 chains of 1,335 or 1,336 flops, pass; every control output known
   * - cell mix, utilization
     - SLVT 6.7%, hold buffers 3.77%; placed 59.5%, final 61.5%

The VSS drop of the final layout is 0.01 points under the limit, higher
than that of ``mesh20`` because the fix moved the placement. Its worst
point is the clock root buffer at the northeast corner. No further change
was made to the grid, and this margin is listed as open. The simulated
activity comes from the RTL over the closing 20,000 cycles of the bench's
refresh run, with every MAC slot busy, and covers 9,313 of the 21,373
flops, since registers wider than 256 bits have no toggle counters, so
that figure is a lower estimate. The utilization check now holds the core
to the frozen outline and was seen to fail on the placed DEF of
``flow_be``, whose core is 43,631 um².

The sign-off baseline in ``runs/signoff.csv`` was renewed from three
partial runs with ``--record`` on the layout of ``flow``
(``flow/record2``: design, size, structure, routing, power, slack,
constraints and exceptions, 92 minutes; ``flow/record_bench``: the bench;
``flow/record_place``: placement, grid and macros). Every check in them
passed. Each figure that moved, and why:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - now
     - cause
   * - ``synth_cells``
     - 60,496
     - 69,361
     - the wait buffer's four entries, their compares and multiplexers, and
       the window compare's 64 slot flags
   * - ``cell_area_um2``
     - 13,391.1
     - 15,123.7
     - the same cells, with their share of the tree and repair
   * - ``timed_endpoints``
     - 118,415
     - 133,734
     - 2,540 more flops and their clock gates in every mode
   * - ``excepted_endpoints``
     - 1,368
     - 1,312
     - not traced; the eight exceptions and their reasons are unchanged,
       and the endpoints that they reach fell by 56
   * - ``wire_length_um``
     - 1,031,760
     - 1,089,290
     - more cells on the same outline
   * - ``power_mw``
     - 69.78
     - 70.28
     - the workload runs no refresh, so no write waits and the wait entries
       stay clock-gated; the rise of 0.7% was not broken down further
   * - ``setup_slack_ns``
     - 0.0739
     - 0.0667
     - the larger netlist placed on the same outline; worst path in
       ``func`` at the slow corner, not traced further
   * - ``hold_slack_ns``
     - 0.0033
     - 0.0048
     - the same; worst in ``func``, ``shift`` and ``capture`` at the fast
       corner
   * - ``bench_wrap_stall_cycles``
     - 2,766
     - 11
     - later writes now pass the waiting wrap, so ``ee_wr`` waits only for
       the write queue to take the next write
   * - ``bench_wrap_review_*``, ``bench_hot_page_*``, ``bench_wrap_overlap_*``
     - none
     - nine figures
     - new phases of ``wrap_pair`` and the new run ``wrap_overlap``

The figures of ``bench_wrap_overlap_five_hold_cycles`` (283,894) and
``six_hold_cycles`` (425,926) lie under the plan's bounds of 289,517 and
436,954 cycles, which the run checks.

A whole run of ``make signoff`` from a fresh clone of commit ``a947f80``,
with an empty build folder (``release_partial``), rebuilt the layout of ``flow``
with the same DEF, and the project's own checks, which now run beside the
sign-off, passed on it with the figures above. Its sign-off run passed 24
checks and found 4 not applicable in its first 36 minutes, slack, ir, lvs,
equivalence, crossings, bench and coverage among them. The session ended
while the audits of the clock, constraint and exception checks, gatesim,
drc and mutants were still running, so the run gave no verdict and its
``record`` check did not compare the renewed baseline. The excerpt is
``runs/signoff/release_partial.txt``.

Release 1.0 (``release``)
-------------------------

Release 1.0 was built by ``make signoff`` in a fresh clone of commit
``5179864`` with an empty build folder, followed by ``make views`` and
``make views-check`` in the same clone. The flow rebuilt the layout of
``flow`` with the same DEF (SHA-1 ``5dfbeef3``), and the whole run took
2 h 17 min at four threads, 8.7 GB at its peak. The sign-off run passed
every check in every mode and compared its figures with the baseline of
``a947f80``::

  PASS  gatesim      24 of 24 items passed, 4939 s
  PASS  drc          3 of 3 items passed, 5662 s
  PASS  mutants      2 of 2 items passed, 6483 s
  PASS  exceptions   3 of 3 items passed, 7328 s
  PASS  clocks       27 of 27 items passed, 7329 s
  PASS  constrained  26 of 26 items passed, 7330 s
  PASS  sdc          30 of 30 items passed, 7333 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``flow/record2`` and the own checks gave the
figures of ``release_partial``, so the table of the previous section holds
for the release. The mutants check caught 26 of 30 (86.7%, at least 85%
required) with survivors 5, 9, 21 and 30, and 19 of 20 in control logic
with survivor 101. The excerpt is ``runs/signoff/release.txt``.


Bench after the release (``record_bench2``)
-------------------------------------------

Two phases of ``wrap_overlap`` were added after the release to catch
mutants 30 and 101, which survived the release run. In the held sweep,
window writes of three lines and two wraps of other regions fill the wait
buffer so that it holds the wraps against their order of arrival, and the
older wrap must start the next refresh. At the end of refresh 6 a wrap of
the region that refresh 7 sweeps waits behind two wraps that wait again, and
it must be done within 256 cycles of its line turning new. On copies of the
RTL with each mutant put in by hand, the first phase failed with "refresh 4
is of region 1598 line 713, expected the oldest waiting wrap of region 1596
line 700" and the second with "the write of 3d9082e9 was not done within 256
cycles of its line turning new", and the real RTL passed both. A run of the
mutants check with the new bench (``mutfix_mut``) caught 27 of 30 and 20 of
20 in control logic, with survivors 5, 9 and 21.

The bench figures were then recorded again with ``--only design,bench
--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - ``record_bench2``
     - cause
   * - ``bench_wrap_overlap_five_hold_cycles``
     - 283,894
     - 283,840
     - the new phase of the held sweep moves the later refreshes; not
       traced further, and still under the bound of 289,517
   * - ``bench_wrap_overlap_six_hold_cycles``
     - 425,926
     - 425,869
     - the same, under the bound of 436,954
   * - ``bench_wrap_overlap_retry_cycles``
     - none
     - 18
     - new figure of the second phase

The run grew by 230 core cycles, and the twelve runs took 99 s together on
a loaded machine. The layout and every other sign-off figure are those of
the release, since the bench is not part of the layout.


Supply mesh and full-load power (``power_refresh``, ``flow_mesh``)
------------------------------------------------------------------

Release 1.0 left 0.01 points of the 3% drop limit on VSS at 1.25 times full
load. The block now aims at 2.7% per rail in both cases, so that a tenth of
the limit remains for the package and the chip's bumps. The limit itself is
unchanged, and the drop check fails above either figure.

The full-load case took the higher of a vectorless set and an RTL
simulation that counted 9,313 of the 21,373 flops. The sign-off power check
now runs the bench's refresh run and counts its window from 367,000 to
390,000 ns, where demand reads and writes keep every MAC slot busy beside a
sweep (``[power]`` in ``signoff/mie.toml``). On the release layout
(``power_refresh``) it annotated every one of the 357,627 pins:

.. list-table::
   :header-rows: 1

   * - power at TT
     - ``test=workload``, release
     - ``test=refresh`` window, ``power_refresh``
   * - standard cells
     - 29.1 mW
     - 29.3 mW
   * - SRAMs, Liberty and stated
     - 41.2 mW
     - 41.2 mW
   * - ``power_mw``
     - 70.28
     - 70.50

The workload run also keeps every slot busy at one line every four cycles,
so both give nearly the same cell power. The drop check now reads the
``power/instances.tsv`` of that run in place of the RTL simulation, and
fails unless the table names exactly the layout's instances with their
masters. On the release layout it read 29.3 mW from the netlist against
37.8 mW from the vectorless set, kept the vectorless set, and gave 2.28% and
2.99% as before. It was seen to fail on an empty table, on a table with one
row left out, and on a table that gives one flop another master::

  FAULT: no power table in '/tmp/irbad/empty.tsv'
  FAULT: /tmp/irbad/short.tsv misses 1 instances of the layout and names 0 that it lacks
  FAULT: /tmp/irbad/master.tsv gives u_core_reset.reset_stage[0]$_DFF_P_ as SDFHx2_ASAP7_75t_R, the layout as SDFHx1_ASAP7_75t_R

The release maps put the worst VSS rise in the top row of the northeast
corner, at the clock root buffer (``clkbuf_0_clk_core``, 16.5 uW, the
largest single draw) and the north-edge input buffers, and the worst VDD
drop at (189, 141) um, where the logic is densest and midway between two
VDD bumps. Each change below was judged with the drop check at vectorless
full load on the release cells, with the grid drawn again by a copy of
``flow/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - release, a pair of straps every 12.5 um
     - 2.28%
     - 2.99%
   * - the same with no resistance in M8 and M9 (diagnosis only)
     - 0.99%
     - 1.09%
   * - lattice centred on the die, from (22.58, 32.62) um
     - 2.13%
     - 2.63%
   * - a VSS strap on M8 along the north edge, where the mesh ends with
       a VDD strap
     - not built
     - not built
   * - VDD and VSS straps alternating every 3.125 um
     - 1.40%
     - 1.79%

With no resistance in M8 and M9 the drop fell to about 1%, so the mesh
between the bumps carried about 60% of it (9 of 16 mV on VDD and 13 of
21 mV on VSS). The release mesh gave each net 2 um of every 12.5 um on each
layer. The north-edge strap could not be drawn within 1 um of the top VDD
strap, since M8 wires wider than 1 um need 1 um of space (``M8.S.8``), and
the grid builder left it out. Centring the lattice helped less and would
have moved the bump map that the chip must match. The mesh now alternates
VDD and VSS straps of 2 um every 3.125 um, with gaps of 1.125 um, which gives
each net twice the metal, and every 20 um pad covers three straps of its own
net. In shift the new mesh gave 0.50% and 0.72% on the release cells. The
lattice stays 25 um inside the lower-left corner, and
``scripts/bump_sources.py`` writes the sign-off's source points on the new
straps.

The flow then ran again from the grid stage (``flow_mesh``). Global
placement came out the same (HPWL 940,254.14 um), but detailed placement,
which reads the supply shapes, placed 0.01% more wire (966,774 against
966,682 um), and the tree, the repairs and routing followed from there. The
ECO found no endpoint within 3 ps of a hold miss. The own checks gave:

.. list-table::
   :header-rows: 1

   * - check
     - release
     - ``flow_mesh``
   * - clock, func, slow corner
     - 273.7 to 313.2 ps, 39.6 ps of skew
     - 282.8 to 307.9 ps, 25.2 ps
   * - clock, func, fast corner
     - 175.9 to 205.9 ps, 30.0 ps
     - 184.1 to 207.4 ps, 23.3 ps
   * - shift groups against their slots
     - −25.9 to +15.1 ps
     - −13.2 to +12.0 ps
   * - IR at 1.25 times full load, VDD and VSS
     - 2.28%, 2.99%
     - 1.42%, 1.74%
   * - IR in shift, VDD and VSS
     - 0.82%, 1.23%
     - 0.93%, 1.04%
   * - full-load cell power, netlist and vectorless
     - 29.3 mW, 37.8 mW
     - 29.9 mW, 38.5 mW (vectorless used)
   * - cells, SLVT share, hold buffers
     - 87,604, 6.7%, 3.77%
     - 87,964, 8.7%, 3.97%
   * - utilization, placed and final
     - 59.5%, 61.5%
     - 59.5%, 61.7%
   * - scan shift, reset states
     - pass
     - pass, 16 chains of 1,335 or 1,336 flops

The worst VSS point is still the clock root buffer, now 12.2 mV. The worst
VDD point moved to a trunk buffer of the tree (``clkbuf_1_0__f_clk_core``)
at (186, 124) um, beside a VSS bump, and is 9.9 mV at full load and 6.5 mV
in shift, where the trunk toggles at 800 MHz. With every cell at 2.14 times
its full-load power (``IR_LOAD_SCALE=2.14``) the check failed on the 2.7%
target alone::

  ir: full VSS worst drop 19.91 mV, 2.84% of 0.70 V over 202351 pins (limit 3.0%, target 2.7%)
  FAULT: full drop on VSS is 2.84%, over the block's target of 2.7%

Partial sign-off runs of the layout (``mesh_slack``, ``mesh_power``,
``mesh_rest``, ``mesh_drc``) passed slack, electrical, power, ir, placement,
routing, constrained, exceptions, grid, macros, drc and lvs. Setup slack is
+67.8 ps and hold +4.6 ps over every mode and corner, ``power_mw`` is 71.16,
and the sign-off's own drop is 1.14% on VDD and 1.52% on VSS, worst beside
an SRAM of the region table.

The baseline in ``runs/signoff.csv`` was renewed from a partial run with
``--record`` (``mesh_record``: placement, routing, power and slack, every
check passed). The figures of the other checks do not depend on the
supply mesh. Each figure that moved, and why:

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - ``mesh_record``
     - cause
   * - ``cell_area_um2``
     - 15,123.7
     - 15,196.6
     - the placement that followed the new supply shapes took 360 more
       cells, most of them hold buffers (3.97% of cell area against 3.77%)
   * - ``hold_slack_ns``
     - 0.004848
     - 0.004574
     - the same new placement; the worst hold path at FF is now the scan
       input of ``u_write_path.input_data[277]`` from
       ``u_keys.shadow_key[250]``, where it was that of a write-queue
       entry's window flag
   * - ``setup_slack_ns``
     - 0.066691
     - 0.067759
     - the same; the worst path at SS is now within the refresh's old
       digest, where it ran from the refresh region to the write path's
       probe
   * - ``power_mw``
     - 70.2817
     - 71.1547
     - the refresh window in place of the workload run (70.50 mW on the
       release layout), and 0.65 mW more in the new layout's cells and tree
   * - ``wire_length_um``
     - 1,089,290
     - 1,092,840
     - the new placement, 0.3% more wire


Release 1.1 (``release11``)
---------------------------

Release 1.1 was built by ``make signoff`` in a fresh clone of commit
``1077aea`` with an empty build folder, followed by ``make views`` and
``make views-check`` in the same clone. The flow rebuilt the layout of
``flow_mesh`` with the same DEF (SHA-1 ``d4d0ff0c``), and the whole run took
2 h 20 min at four threads, 8.6 GB at its peak. The sign-off run passed every
check in every mode and compared its figures with the baseline of
``mesh_record``::

  PASS  gatesim      24 of 24 items passed, 5498 s
  PASS  drc          3 of 3 items passed, 5712 s
  PASS  mutants      2 of 2 items passed, 6727 s
  PASS  clocks       27 of 27 items passed, 7054 s
  PASS  sdc          30 of 30 items passed, 7058 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``mesh_record`` and ``mesh_rest``, and the own
checks, run beside it and after it on the same layout, gave the figures of
``flow_mesh``: 1.42% and 1.74% at 1.25 times full load (vectorless 38.5 mW
against 29.9 mW from the netlist), 0.93% and 1.04% in shift. The sign-off
drop at the refresh run's power of 71.15 mW was 1.14% on VDD and 1.52% on
VSS. The mutants check caught 27 of 30 (90%) with survivors 5, 9 and 21,
and 20 of 20 in control logic. ``make views`` built every view, and
``make views-check`` read back the abstract (245.160 x 165.240 um, 2,534
signal pins and 15 bumps on M9), both timing models and the netlist with each
mode's constraints. The excerpt is ``runs/signoff/release11.txt``.

Spare cells (``flow_spare``, ``spare_record``)
-----------------------------------------------

Spare cells were added to the layout of release 1.1 by
``flow/spare_cells.tcl``, sourced after global placement and before the
chains are stitched. Of the 35 points of the 7 x 5 lattice, 26 fell on free
rows, and 8 more clusters were added around the macros for free sites that
were more than 23 um from any cluster, the farthest 33.3 um::

  [INFO FLW-0962] spare_26 added for free sites 33.3 um from the others
  [INFO FLW-0964] 884 spare cells (102 flops) in 34 clusters, 1.12% of 79144 cells, every free site within 22.9 um of a cluster
  [INFO FLW-0928] 4155 clock sinks in 4 groups of 5369, 5368, 5368, 5368 flops, 16 chains of 1342 to 1343

A first trial without the added clusters (the lattice alone, with centres on
macros moved to the nearest free sites) left 42 cells of the global
placement more than 25 um from a cluster, the farthest 38.5 um, and put two clusters side by
side at the table's edge, so coverage is now judged on the free sites and
clusters are added where it fails. The floorplan check then found every
placed cell within 23.0 um of a cluster. It was seen to fail on a copy of the
placed DEF without clusters 10 to 13: "4626 cells lie over 25 um from a spare
cluster, the farthest 34.6 um". The structure check needed no ``[[allow]]``
entry for the tied inputs and open outputs (partial run ``spare_structure``,
6 of 6), and ``equiv``, ``rtl`` and ``crossings`` passed on the placed and
routed layout with the spare flops on the chains (``spare_equiv``, 142 s,
183 s and 190 s).

The layout was built again from global placement. Global placement itself
is unchanged, and the spare clusters moved the cells that detailed placement
found on their sites, so the repairs and the tree came out differently. The
sign-off figures of ``spare_record`` moved against ``mesh_record`` as below,
and were recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mesh_record``
     - ``spare_record``
     - cause
   * - ``cell_area_um2``
     - 15,196.6
     - 15,317.1
     - the spare cells (120.7 um²); the rest of the layout is 0.2 um² smaller
   * - ``setup_slack_ns``
     - 0.067759
     - 0.038637
     - the new detailed placement: the worst path at SS is now the check
       counter's sum in the refresh sequencer, from
       ``u_read_path.input_tag[0]`` through eleven adder cells to
       ``u_refresh.check_count[11]``, 38.6 ps; it is logic-bound (1.04 ns of
       cells and wire) and was not mended, since slack is positive
   * - ``hold_slack_ns``
     - 0.004574
     - 0.005061
     - the new placement; the worst hold path at FF is a scan input of the
       write queue (``u_write_path.g_entry[3].data[411]``)
   * - ``power_mw``
     - 71.1547
     - 71.0811
     - the new layout's tree and repairs; the 102 spare flops' clock pins
       are inside the difference
   * - ``wire_length_um``
     - 1,092,840
     - 1,094,850
     - the new placement and the spare tie nets, 0.2% more wire

The own checks on ``flow_spare`` passed: scan shift through 16 chains of
1,342 to 1,343 flops (21,475 scan flops, none out of its slot), the
four-state reset check on the RTL and both netlists, clock insertion 279.4
to 309.6 ps at SS with 30.2 ps of skew (180.4 to 206.0 ps, 25.6 ps at FF),
shift group edges within −16.6 to +13.6 ps of their slots, SLVT 4.3% of
cells, hold buffers 3.93% of cell area, utilization 59.8% placed and 62.0%
final. The drop at 1.25 times full load was 1.43% on VDD and 1.66% on VSS
(vectorless 38.2 mW against 29.9 mW from the netlist), and in shift 0.96%
and 1.02%.

Release 1.2 (``release12``)
---------------------------

Release 1.2 was built by ``make signoff`` in a fresh clone of commit
``7e8f526`` with an empty build folder, followed by ``make views`` and
``make views-check`` in the same clone. The flow rebuilt the layout of
``flow_spare`` with the same DEF (SHA-1 ``8435d963``). The whole target took
3 h 1 min, the sign-off run 2 h 31 min of it at four threads, on a machine
that was also running other work. It passed every check in every mode and compared its 28 figures with
the baseline of ``spare_record``::

  PASS  gatesim      24 of 24 items passed, 7480 s
  PASS  drc          3 of 3 items passed, 8115 s
  PASS  mutants      2 of 2 items passed, 8888 s
  PASS  clocks       27 of 27 items passed, 9282 s
  PASS  sdc          30 of 30 items passed, 9287 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``spare_record``, and ``timed_endpoints`` rose by
301 to 134,035 with the spare flops' pins, within its 2%. The sign-off drop
at the refresh run's power of 71.08 mW was 0.92% on VDD and 1.52% on VSS.
The mutants check caught 27 of 30 (90%) with the survivors 5, 9 and 21 of
release 1.1, and 20 of 20 in control logic; coverage was 96.8% of lines and
96.8% of branches. The own checks, run beside and after it on the same
layout, gave the figures of ``flow_spare``. ``make views`` built every view,
with ``spare_cells.txt`` beside the chain and group files, and
``make views-check`` read back the abstract (245.160 x 165.240 um, 2,534
signal pins and 15 bumps on M9), both timing models and the netlist with
each mode's constraints. The excerpt is ``runs/signoff/release12.txt``.

First ECO trials of revision B (``sweep_standin``, ``sweep_trial``)
-------------------------------------------------------------------

The ECO stage (``make spare``) was tried on copies of the routed layout of
``flow_spare``, outside the build folder: first on a stand-in change of the
sweep start (a 6-bit age counter and a changed start term), then on
revision B's RTL patch. In each, the router's ``update_netlist`` computed the
patch in a trial that was then undone, since on the routed layout itself it
also removes 3,838 buffers (hold, repair and port buffers) that the new
netlist lacks. Synthesis mapped the patch onto the spare kinds in 13
variants, each proved equal to the extracted patch, and the variant and
placement with the best estimated slack were wired and routed.

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in
     - revision B
   * - patch
     - 6 registers, 35 gates, 14 moved pins
     - 7 registers, 39 gates, 9 moved pins, 6 base gates left unloaded
   * - spares used
     - 43 (6 flops)
     - 58 (7 flops)
   * - distance from target, mean and worst
     - 13.9 um, 39.0 um
     - 20.6 um, 54.5 um
   * - ``frozen``: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ``frozen``: ``nets_rerouted``
     - 69
     - 106
   * - DRC after detailed route
     - 0
     - 0
   * - setup at SS, func (sign-off's extraction)
     - +2.6 ps
     - −15.8 ps
   * - hold at FF, func
     - +5.1 ps
     - +5.1 ps

On revision B's patch the sign-off's ``equiv`` (6 of 6), ``frozen`` (5 of 5)
and ``routing`` (5 of 5) passed, and the ECO netlist was proved equal to the
patched RTL. The setup miss is on the path from ``_096852_`` through four
spare gates (175 ps) and ``rebuffer6319`` to ``u_slot.s1_region``: the patch
that ``update_netlist`` finds rebuilds part of the start grant's cone, and
the x1 spares lie 10 to 50 um apart. The stage's own estimate ranked the
mappings only to about 10 ps and read 20 to 30 ps worse than the sign-off.
No hold miss was found, so no spare buffer was added. Drc, the scan shift
simulation of the changed chains and slew repair were not run on these
trials.

