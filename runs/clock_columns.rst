=====================================================
Top: the routed clock columns balanced (T18 to T27)
=====================================================

After the tree of T17 the clk arrival at the partitions of the four columns lay within 16 ps. Once routed,
columns 2 and 3 arrived 42 ps before columns 0 and 1, and sign-off's port skew was 45.9 ps against its limit of
47.15 ps. The top's setup read +45.7 ps after the tree, -69.8 ps at global route and +23.2 ps after the repair on
the routed wires.

Cause
=====

The arrivals at the trunk's nodes, at SS, in the tree stage (placement estimate) and on the extracted wires of
T17::

    node                         tree    routed
    clk_middle/A                 128.9    168.5     leg from x 148.5 to x 297.2 um: 25 ps estimated, 64 ps routed
    clk_branch_west/A            205.7    286.2     from the middle: 30 ps estimated, 62 ps routed
    clk_branch_east/A            205.1    264.8     from the middle: 29 ps estimated, 41 ps routed
    u_bank0/clk (column 0)       354.5    453.1
    u_bank2/clk (column 2)       353.2    411.0

The routed DEF shows why. Each M6 leg of the trunk runs in pieces of 1.3 to 1.5 um, stepping between the tracks
at y 130.704 and 130.960 um through M7 jogs, two V6 vias each (``clk_middle_net`` has jogs at x 358.160, 356.816,
355.472, 354.128 um and so on). The rows are 0.270 um high, and the M2 rails on every row boundary are tied to the
M7 straps by via stacks whose M6 pads stand every 2.7 um for each net. The trunk was drawn at the height of the
clock pin, which in T17 lay on the rail line at y 130.680 um, so the tracks next to it were cut at every pad, and
the free tracks in the middle of the rows were taken by the eastbound buses. The west legs bent more than the
east ones.

The wire model was not the cause. With the estimates taken from the extraction rules instead of the platform's
layer values, the tree stage put ``clk_middle/A`` at 130.1 ps instead of 128.9 ps.

The drop at global route has the same cause. The estimate from the global routes already saw most of the
columns' drift (``u_bank0/clk`` 397.1 ps, ``u_bank2/clk`` 369.1 ps), and the paths between the columns took
it as skew.

Trials
======

Each trial reran the tree and route stages from the placed database of T17, with partition B8.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed partition clk pins, columns 0 to 3 (ps, SS)
     - Routed setup (flow, SS)
     - Result
   * - T17
     - as released in 1.0
     - 453.1, 446.3, 411.0, 409.0
     - +23.2
     - 42 ps between the column pairs
   * - T18
     - trunk nets routed first by the detailed router
     - the same as T17
     - +23.2
     - the routed layout was bit for bit that of T17
   * - T19
     - trunk on a rule of twice the width on M6 and M7
     - not measured
     - -30.2 (global route -150.5)
     - rejected on timing
   * - T20
     - trunk in the middle of the row (y 130.545 um)
     - 389.2, 377.4, 368.0, 367.6
     - +31.5
     - the legs routed straight (``clk_middle/A`` 137.4 ps), 22 ps between the columns
   * - T21
     - T20, the hold budget views, and the column balance repeated on the global routes
     - 411.7, 400.9, 393.9, 417.9
     - +23.4
     - a buffer of about 35 ps at SS is too coarse a step
   * - T22
     - T21, each balance buffer tried in every clock buffer size, taps sized last
     - 437.7, 437.1, 438.2, 424.8
     - -24.2
     - 14 ps between the columns, but the placement of T17 had been repaired for the old skew
   * - T23
     - T22 with setup and hold repair on the global routes
     - not measured
     - -31.2 at global route
     - rejected, the repair did not gain

In T20 the estimate from the global routes foretold the routed arrival within 7 ps at every node of the trunk
(``u_bank0/clk`` 396.4 ps against 389.2 ps routed, ``u_bank2/clk`` 366.5 ps against 368.0 ps), while the tree's
placement estimate was 17 to 35 ps short. That is why the balance is repeated there.

T22 lost setup on the write data to column 0 (``u_wr_issue.wc_data[23]`` to ``u_bank4/wc_data[23]``, -24.2 ps
against the budget view). The write registers sit at the mean position of the partition pins they drive, and
column 0 is the farthest from them. In T17 the late clock of columns 0 and 1 gave those paths time, which a
balanced tree no longer does. The placement of T17 had been repaired with that skew in its timing. A full rebuild
places and repairs the spine against the balanced tree.

Fix
===

- The trunk runs in the middle of the row that holds the clock pin, between the pads (flow/kvs/cts.tcl).
- The column balance (flow/kvs/column_balance.tcl) inserts each delay buffer in the clock buffer size that leaves
  the least error, and keeps it only where the error falls. The taps are sized last, which moves a column by a
  few ps.
- The route stage repeats the balance on the global routes, before the constraints are read again
  (flow/kvs/route.tcl).

T24 rebuilt both levels from synthesis on these files, with the partition of B9 and the hold budget views
(runs/hold_budgets.rst). Its routed partition clock pins lay within 15 ps. Its whole sign-off failed on the
slew of ``test_mode`` at the core's reset synchronizer (0.399 ns at SS against 0.32 ns), which ``buffer_ports``
leaves unbuffered under case analysis, and was stopped there; the checks it had finished (slack, corners, IR
drop, LVS and the function checks among them) passed::

    fail slew/func/SS: 4 pins over; worst u_core_reset_sync.u_bypass/A1 0.3989 ns (at most 0.32)

T25 put a buffer at the pin during placement. That moved the placement, and T26 (T25 with the constraints read
again on the extracted wires before the routed repair, see below) routed the trunk's west leg stepping between
tracks again: its partition clock pins lay at 456.1, 462.5, 424.4 and 422.4 ps, 40 ps apart, although the global
routes had balanced them. The middle of the row is free of the grid's pads, but not of the buses, so the trunk's
route is not assured. T27 inserts the buffer in the route stage instead, on the placement and tree of T24, and
routed the trunk straight.

T25 also showed that the repair on the routed wires and the final timing disagreed on a port path
(``u_page_table.g_row[10].row_page[23]`` to ``scan_out[13]``: +16.5 ps in the repair, -3.0 ps in the final
timing), because the port budgets kept the reference register of the global routes. The route stage now reads
the constraints again on the extracted wires before that repair; in T26 both read +16.2 and +16.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - T17
     - T26
     - T27
   * - Partition clk pins after the tree, spread
     - 15.8 ps
     - 19.8 ps
     - 10.8 ps
   * - Partition clk pins routed, columns 0 to 3
     - 453.1, 446.3, 411.0, 409.0
     - 456.1, 462.5, 424.4, 422.4
     - 440.3, 433.2, 435.1, 437.8
   * - Spread of the routed partition clk pins
     - 44.1 ps
     - 40.3 ps
     - 7.7 ps
   * - Partitions' mean clk latency routed, flat timing
     - 538 to 581 ps
     - 553.5 to 592.1 ps
     - 563.2 to 572.3 ps
   * - Spine registers' mean arrival per column, routed
     - 616.2, 630.5, 575.6, 561.4
     - 608.8, 619.8, 599.9, 601.1
     - 589.4, 589.5, 598.3, 606.0
   * - Setup at global route (flow)
     - -69.8 ps
     - -13.2 ps
     - -16.6 ps
   * - Setup in the final timing (flow)
     - +7.4 ps
     - +16.3 ps
     - +19.2 ps
   * - Port skew (sign-off)
     - 45.9 ps, limit 47.15 ps
     - not run
     - 14.6 ps, limit 47.15 ps

T27 is the layout of release 1.1. In T27 the spine registers of columns 2 and 3 are reached 9 to 17 ps after those
of columns 0 and 1, where the global routes had them within 3 ps; the partitions, which hang on the taps, lie
within 8 ps. The spine trees of the east columns are small (160 and 537 registers) and were not traced further.

Still open: the trunk's M6 track is not reserved, so a change that moves the buses can bend the trunk again, as
in T26. The route stage's balance then corrects the column means that the global routes show, but not a bend
that only detailed routing makes. A trunk routed before the buses, or held to a track of its own, would close
this; the detailed router's option to route nets first changed nothing (T18).
