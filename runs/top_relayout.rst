========================================================
Top: laid out again with the port mends (T28 to T32)
========================================================

Two faults at the ports of ``kvs`` were mended in the spine's RTL: an access that its master keeps on the bus
across an APB reset was executed a second time, and a request's credit that fell due in a cycle of the initial
credits was lost. Revision 3 of the register map was folded into ``rtl/``, ``tb/`` and ``model/``, and the top was
laid out again from the RTL by the top flow of release 1.1, with the spine's eight spare clusters placed before
global placement (*Sohar-KVS plan*, section Revision 3 laid out again). The runs were made on a new machine with
the same tool versions, where B9 rebuilt bit for bit against its recorded SHA-256 sums.

Runs
====

The flow's own timing, at SS for setup and at FF for hold. T28 to T30 are timed with B9's views, T30 also with
P4's (``build/kvs_spared``), which the sign-off uses.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed setup
     - Global route setup
     - Routed setup
     - Routed hold (FF)
     - Partition clock pins at SS
   * - T28
     - revision 3 folded, no mends, no spine spares
     - +54.1
     - -57.2
     - +18.5
     - +28.6
     - 447.9 to 473.0 ps
   * - T29
     - mends (first version of the APB flop), spine spares
     - +27.3
     - -32.6
     - +31.7
     - +29.5
     - 418.6 to 448.9 ps
   * - T30
     - mends as committed
     - +41.4
     - -13.3
     - +20.1 (B9), +19.0 (P4)
     - +27.6 (B9), +26.9 (P4)
     - 366.5 to 380.5 ps (P4)
   * - T31
     - scan enable nets split on the global routes
     - +41.4
     - -15.0
     - +21.9 (B9 and P4)
     - +27.9 (B9 and P4)
     - 365.6 to 385.2 ps (P4)
   * - T32
     - T27's pins, from the released pin table
     - +43.8
     - -35.1
     - +6.2 (P4)
     - +28.9 (P4)
     - 439.3 to 457.7 ps (P4)

The spine has 27,480 cells in T30 with the 288 spares (26,712 in T28 without them), and synthesis gives 17,798
cells for revision 3 with the mends (17,567 without).

Sign-off of T30
===============

The whole sign-off of ``kvs`` (T30 with P4) failed two checks::

    FAIL  electrical   7 of 13 items passed, 610 s
            fail slew/func/SS: 36 pins over; worst u_page_table.current_physical_page[92]$_SDFFE_PP0P_/SE
            0.4079 ns (at most 0.32), u_page_table.g_row[15].row_mapped[1]$_SDFFE_PP0P_/SE 0.4077 ns (at most 0.32)
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 7772, recorded as 7736 (within 0.02)
    SIGNOFF FAIL kvs (not signed off): 28 passed; failed: electrical, record

Setup (+21.5 ps) and hold (+25.9 ps) passed, and so did DRC, LVS, IR drop and the rest. The record check compares
with the rows of T27 in runs/signoff.csv, which the new layout replaces by its own (``--record``).

The slew fault is on the scan enable tree. The enable is held constant in both modes, so no repair times its
nets, and its tree is built by the placement's repair on the placement estimate. One net of 65 SE pins of the page
table, driven by a BUFx8, read 216 ps at its farthest pin on that estimate, 425 ps on the global routes and 419 ps
on the extracted wires. Sized up to BUFx16f on the global routes its driver fell from 208 to 95 ps, and the far pin
only to 371 ps, so the wire is the cause. T27 had passed with the same flow, whose largest fanout on the tree was
65 against 82 in T30.

The route stage now splits each net of the tree whose far pins are over 220 ps on the global routes: the loads
beyond the middle of the net's longer side go to a new BUFx8 at their centre, and the tree is held against the
routed repair. T31 split 4 nets, and the worst pin of the tree read 226.6 ps at SS on the extracted wires, against
418.9 ps in T30. The grade's flow sizes the tree's drivers on the global routes, and its top G24 read 478 ps with
104 pins over the limit, so it splits the nets too.

Sign-off of T31, and the pins
=============================

T31 gave SIGNOFF PASS with P4 (29 checks): setup +24.1 ps at SS, hold +25.4 ps at FF, port skew 14.5 ps, and the
project's own checks passed on it. Its pins, however, were not those of T27. The top's floorplan script places
the pins in the order of the synthesized netlist, so a new synthesis moves them, as the grade's run G2 had found
(891 of 922 signal pins moved). T27's pins have been the block's since release 1.1 and the chip keeps them, so
T32 takes them from the released pin table (``flow/kvs/pin_table.tcl``, written by ``scripts/pin_table.py`` from
T27's floorplan), at the start of placement, as the grade does.

Sign-off of T32
===============

T32 gave SIGNOFF PASS with P4, 29 checks, and its run wrote the rows of ``kvs`` in runs/signoff.csv::

    PASS  slack        42 of 42 items passed
            setup/func/SS 0.022701 ns (at least 0), wr_data[19] to u_wr_ingress.entry_data[275]$_SDFFE_PP0P_/D
            hold/func/FF 0.027813 ns (at least 0), u_wr_issue.wc_data[218]$_SDFFE_PP0P_/QN to
            u_wr_issue.wc_data[217]$_SDFFE_PP0P_/SI
    PASS  clocks       port_skew/func/SS/clk 0.0081248 ns (at most 0.04715); 0 of 1262 port registers over
    PASS  ir           drop/VDD 1.4744 % (at most 2), 10.3 mV at u_bank5
    PASS  power        271.8 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS kvs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the pins of T27 the placement is less even than in T31: the spine takes 28,422 cells after placement
(27,480 in T31), 13 scan enable nets are split, and the flow's own worst setup at SS is +6.2 ps on the path from
the last flop of chain 6 in the spine (``u_read_seq.beat_error``) to ``scan_out[6]`` at the east edge, which
sign-off reads with more margin (+22.7 ps on a write data input). The partitions' clock pins lie within 18.4 ps at
SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - T31
     - T32
   * - Sign-off setup at SS, hold at FF
     - +24.1 ps, +25.4 ps
     - +22.7 ps, +27.8 ps
   * - Port skew at SS
     - 14.5 ps
     - 8.1 ps
   * - Cell area of the top (sign-off)
     - 3,764 um2
     - 4,606 um2
   * - Wire length
     - 835,223 um
     - 875,210 um
   * - Power at TT
     - 271.0 mW
     - 271.8 mW


What was not run
================

The 1.06 GHz runs were judged in the working build, T30 to T32 by the whole sign-off and T31 and T32 by the
project's own checks. No ``--release`` sign-off was run on T32 outside the release run. The column balance of the
route stage still takes the trunk's legs from the global routes, and detailed routing moves them, so the
partitions' clock pins spread 18.4 ps at SS against the 7.7 ps of T27.
