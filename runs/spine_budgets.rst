===================================================
Top: the spine inside its budgets (T13 to T17)
===================================================

The flat timing of partition run B8 in top run T12 passed, but only on the partition's own slack. Against the
revised budgets the spine took more than its share on three port groups of the partition, at SS in the
functional mode::

    group      dir     setup at                  alone_su spare_su
    wc_*       in       21.6 u_bank3/wc_data[53]     45.7   -102.6
    rd_*       out      33.5 u_bank0/rd_data[376]    50.8    -23.8
    scan_in    in       29.6 u_bank7/scan_in[0]     105.7    -76.1

The flat timing script now fails where a group's spare setup time at SS is negative. On the layouts of B8 and
T12 it failed as it should, with the three groups above, and the runs below were judged by it.

Cause
=====

The worst write path ran from ``u_wr_issue.wc_data[53]`` at the spine's west end through 12 buffers over about
480 um to ``u_bank3/wc_data[53]``, 709 ps from its clock pin. Each bit of the write row and data drives the same
pin of all eight partitions, and its wire length is the same wherever its register stands between those pins, so
the placer left the 265 write registers beside their sources at the west end. The scan inputs of the chains
through the east partitions ran as bare wires from the west edge to those partitions, about 530 um.

None of this was repaired, because the top's flow timed each partition by its real view. A path into a
partition then met timing on the partition's slack, and repair stopped there.

Fixes
=====

- Synthesis, placement and setup repair at the slow corner time the partition by a budget view: its slow view
  with each setup and clock-to-output time moved by the pin's slack at the partition's own budgets, which the
  flat timing script computes. A slack at a partition pin in the top is then the spare of flat timing. Final
  timing and sign-off keep the real views.
- The 265 write registers, each with the inverter behind it, are placed at the mean position of the partition
  pins that they drive, and stay there while the other cells are placed again. From there the farthest pin is
  half as far.
- The ports of each clk scan chain stand at the end of the spine nearer its partition, so a chain through
  ``u_bank3`` enters from the east edge.

T13 moved the registers with every repeater behind them (2,856 cells), which piled the repeaters onto the
registers, and was stopped in routing. T14 moved only each register and the inverter that it drives directly.

Two more faults of the flow showed on the way.

Port reference
--------------

The port budgets count from the register nearest the mean clock arrival, which the constraints name when they
are read. The route stage read the constraints behind the tree before any wire was estimated, and the final
timing before its extracted wires were loaded. Both took a register about 45 ps earlier than sign-off's. On T15
the flow read +17.6 ps where sign-off's slack check read -21.6 ps::

    fail setup/func/SS: -0.021573 ns (at least 0), wr_data[20] to u_wr_ingress.entry_data[276]$_SDFFE_PP0P_/D;
      307 of 9736 endpoints miss

Hold repair had also padded those inputs with up to seven buffers against the early reference. From T16 on,
each stage reads the wires before it reads the constraints behind the tree.

Flat timing took its reference from the mean over every register of both levels, so it disagreed with
sign-off too (-18.8 ps flat on T14, where sign-off's mean is the spine's). It now names the spine register
nearest the spine's mean, which the top's constraints take when it is given.

Clock columns
-------------

Each column of the clk tree is balanced between its partitions and its spine registers. After the write
registers moved to the middle, the column trees differed in size (1,462, 601, 160 and 537 loads at the four
taps), and on the routed T16 the spine's register arrivals spread from 508 to 647 ps. The paths from the west
registers into the centred ones lost 148 ps to skew (``u_wr_issue.credit_available[4]`` to
``u_wr_issue.wc_data[222]``, -10.6 ps). From T17 on, buffers before the taps of the earlier columns delay them
to the latest, which left a spread of 504 to 520 ps after the tree.

Runs
====

Placed and routed figures of T13 to T16 are against the budget view (the spare); final figures are against the
real views. Flat timing ran on the flow's netlists and extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - Routed WNS (budget)
     - Final WNS, SS / hold FF
     - Flat spare at SS: wc_*, rd_*, scan_in
   * - T12
     - before
     - -120.8 (real view)
     - 
     - +16.2 / +22.9 (sign-off)
     - -102.6, -23.8, -76.1
   * - T13
     - budget view, registers moved with their repeaters
     - -42.3
     - stopped
     - 
     - 
   * - T14
     - registers moved with one inverter
     - -31.5
     - -14.6
     - +5.9 / +10.6
     - +52.1, -9.0, -40.2
   * - T15
     - slack from the flat timer, scan ports by partition
     - +54.4
     - +16.9
     - +17.6 / +28.1 (sign-off -21.6 on ports)
     - +20.1, +19.9, -22.8
   * - T16
     - wires read before the constraints
     - +54.4
     - -33.5
     - -10.6 / +15.3
     - not run
   * - T17
     - clock columns balanced
     - +54.4
     - +23.2
     - +7.4 / +10.0
     - +44.7, +28.0, +52.7

On T17 every group's spare at SS is at least 0 in both modes (rc_* +420.5, wc_credit +75.9, rst_n +441.3,
scan_out +379.6 ps in the functional mode), and flat timing passes at SS and FF in both modes, with setup +39.0 ps
at SS and hold +10.0 ps at FF. The mean clk latency of the partitions is 538 to 581 ps at SS, columns 2 and 3
being 42 ps earlier than columns 0 and 1 once routed, against 16 ps after the tree.

Placement repair
================

On T12, setup repair of the placed top began at -130.3 ps, reached -9.5 ps in its rows, and ended at -122.7 ps
on ``u_bank3/wc_data[170]`` after its last step, which sized every cell together and added 1,352 buffers. The rows
go by the slack that the repair aims to keep and time wires a little worse; its last step is timed in full. A
rerun of T12's placement in a scratch folder showed the two disagreeing without that step too: with the step
left out, the repair changed no cell and stayed at -130.3 ps, and the full repair's rows again reached -10.4 ps
while its full timing read -122.7 ps, worse than its start, so it was taken back. The write paths could not be
repaired at placement at all, and the rows did not see it. The cause was the register placement above, not the
repair. On T15 the rows and the last step agree (+47.8 and +54.4 ps against the budget view), and the routed
figure follows them (+16.9 ps).

Not run or not judged
=====================

- Hold spares are printed and not judged. On T17 the spine leaves less than the partition's least outside delay on
  ``wc_credit`` (-32.4 ps at SS, -18.9 ps at FF), ``scan_out`` (-52.0, -28.1 ps) and ``scan_in`` (-8.4 ps at FF),
  while flat hold passes with +10.0 ps.
- TT was not timed flat.
- The partition's flow stages read the constraints before the wires in the same way. Its sign-off (B8) passed
  with +46.2 ps, so they were left as they are.
