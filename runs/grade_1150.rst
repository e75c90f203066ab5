=====================================================
The 1.15 GHz grade: both levels at 869 ps (G1 to G28)
=====================================================

Release 1.5 builds both levels anew at 869 ps from the revision 3 sources (*Sohar-KVS plan*, section A 1.15 GHz
speed grade). ``flow/grade.mk`` runs the partition into ``build/kvs_bank_1150`` and the top into
``build/kvs_1150``, with stages of their own: floorplan, placement with the spare clusters, tree, global route with
its repair, detailed route, and a routed repair stage that ends with fill. Runs G1 to G28 are the attempts that
decided the flow. Each went through make in the build folder, on 4 threads up to placement and 8 after it. Timing
is at SS with 5% OCV and 28 ps of setup uncertainty, the flow's figures on its extraction with the sign-off's via
resistances, unless a line says sign-off. A run numbers the level it changed. Where a partition run and a top run
share a number, the top took that partition's views.

Partition
=========

G1. The first partition at 869 ps, from the starting budgets (65%, 72% and 79% outside) and with the reference
register of its port budgets taken as the register nearest the mean clock arrival. Synthesis gave 7,169 cells and
met 869 ps on its own estimate (+31.2 ps). The five spare clusters of P4's contents went in before global
placement. Placement read +20.2 ps, the tree +5.7 ps, the global routes +7.5 ps, all without SLVT, and the routed
layout +13.1 ps of setup and +11.1 ps of hold at FF. Sign-off passed every check (setup +14.7 ps, hold +12.5 ps)
but the record, which had no row yet.

G7. The reference register named in the constraints, ``rd_data[402]``, the register nearest the mean at SS in G1
(0.0006 ps from it), so that hundredths of a ps of clock movement cannot move it. The flow read +15.8 ps. Sign-off
failed its sdc check: the named register lay 2.04 ps before the mean at TT, and the check, which reads the budgets
against the mean, found every input 2.04 ps under its share::

    fail input_delay/func: ... wc_data[0], wc_data[100], wc_data[101] and 261 more: [0.03296, 0.6236] ns against
         the mean clock arrival at TT (min at most 0.0358, max at least 0.6256)

G8. Every delay of the partition's constraints takes up the named register's distance from the mean of its
corner, so the budgets count from the mean while the register stays named. With several corners loaded (the tree
and repair stages) the distance is left at 0. The distance read +0.88, -1.77 and -3.32 ps at SS, TT and FF. The
flow read +16.2 ps, sign-off passed with +17.5 ps of setup and +15.6 ps of hold.

G9. The budget revision below and the scan enable's tree held against resizing (the cause is in run G8 of the
top). Flow +17.3 ps of setup, +16.1 ps of hold at FF, SLVT 1 cell. Sign-off passed with +18.3 ps and +15.6 ps, and
this is the grade's partition. Later runs of the flow rebuilt it bit for bit (DEF, GDS and slow view, checked by
SHA-256 after G10 to G21).

Budget revision
===============

The grade's first flat run, G8's partition in G8's top on sign-off's parasitics (``scripts/flat_timing.sh``), met
every path. The setup slack per port group at SS, worst over the eight instances::

    group      flat setup   alone at its budget   spare of the spine
    rc_*       +453.1       +133.8                +319.3
    wc_*       +121.9       +17.5                 +75.8
    wc_credit  +258.6       +138.5                +117.6
    rd_*       +58.7        +20.9                 +34.2
    rst_n      +459.5       +72.4                 +387.1
    scan_in    +107.1       +57.4                 +49.7
    scan_out   +276.6       +101.9                +174.7

The rule of the one revision: a group whose tighter side has less than 30 ps (3.5% of the period) moves half the
difference of its two sides to that side, in whole percent of the period, rounded down. The write row and data
(partition +17.5 ps, spine +75.8 ps) move 3% (26.1 ps) to the partition, whose outside share becomes 69%. The read
data (+20.9 ps and +34.2 ps) would move 6.7 ps, under 1%, and keep 79%. Every other group has 30 ps or more on
both sides and keeps 65%. ``signoff/kvs_bank_1150.toml`` and the constraints carry the revised shares from G9 on.

Top
===

G2. The released floorplan script placed the top's pins by the netlist's connections, and 891 of the 922 signal
pins stood elsewhere than in T27. The grade keeps the released port placement, so ``flow/kvs/pin_table.tcl``, a
table written by ``scripts/pin_table.py`` from T27's floorplan, places every pin where T27 has it before placement.

G3. The trunk's M6 track was reserved by cutting 15% of M6's global-routing capacity in the trunk's row, from
placement through global routing. The cut applied to the trunk too, and its west legs left the row: on the global
routes the spine registers of columns 0 and 1 were reached at 676 and 689 ps against 530 ps in the east, and
setup read -199.0 ps. The cut now stands only for placement. From the global route on, the trunk's nets are routed
first, each within 5 um of its pins' span, and detailed routing takes them first too. Routed, each trunk leg is
within 0.4 um of its span on M6, with 2 to 45 um on M7 (E7: 10 to 53 um).

G4. Global routes read -120.1 ps at SS, on the return path: ``u_bank5/rd_data`` reaches ``u_return_mux`` after
324 ps in the partition, 206 ps of buffers and 375 ps of wire. The routed repair left -130.5 ps, and fill stopped
(``DPL-0050 No fillers found for SLVTN``). The global-route stage now repairs setup, with SLVT freed where LVT and
RVT fall short, and the rows take the SLVT fillers.

G5 and G6. Global routes +18.4 ps after repair, with 21.4% SLVT; routed and repaired +15.3 ps, hold +17.9 ps at
FF, 17.7% SLVT.

G7 and G8. With the partitions of the same numbers: +21.4 ps (3.1% SLVT) and +29.0 ps (5.8% SLVT). Sign-off of G8
passed setup (+33.3 ps) and hold (+23.0 ps) and failed electrical: 82 scan enable pins at up to 528.6 ps of slew at
SS against 320 ps. The enable is constant in both modes, so the repairs saw its nets as untimed, and the routed
repair had cut their driver ``rebuffer174`` (100 flops) from BUFx12f to BUFx2. The tree's buffers are now held
against resizing in every repair, at both levels.

G9. With G9's partition. The global routes read -119.1 ps before repair and +7.7 ps after, with 24.9% SLVT; the
routed repair ended at -1.3 ps and the final timing at -3.5 ps on four ends. Sign-off failed setup and
electrical::

    fail setup/func/SS: -0.004904 ns (at least 0), wr_data[40] to u_wr_ingress.entry_data[296]$_SDFFE_PP0P_/D;
         12 of 9756 endpoints miss, by 0.01929 ns in all
    fail slew/func/SS: 32 pins over; worst rebuffer277/A 0.3755 ns (at most 0.32), rebuffer140/A 0.3752 ns

The held tree, built on the placement's estimate, was too slow on its routed wires. The failing path carried six
hold buffers (185 ps at SS) on ``wr_data[14]``.

G10. ``repair_design`` on the scan enable's nets after the routed repair, with an incremental route: setup fell to
-211.9 ps. Dropped.

G11 and G12. ``repair_design`` on the global routes instead: -693.5 ps, and -680.6 ps with SLVT freed for it. It
buffers the clock nets too. Dropped.

G13. On the global routes the scan enable's case analysis is lifted while its slews are read, and 42 of its
drivers were sized up until every net of the tree was under 220 ps at SS. The routed hold margin went from the
1.06 GHz grade's 28 ps to 19 ps: its 9 ps for an extraction that read hold better than sign-off's no longer
applies, since the grade extracts with sign-off's via resistances. Final timing -4.6 ps on three ends: two top
inputs whose hold buffers from the tree and global-route stages had 50 to 64 ps of hold slack, and ``rdat_data``.

G14. The routed repair stage takes out the first hold buffer on each path that misses setup at SS where the hold
slack through it is at least the routed margin and one buffer's delay at FF (34 ps), routes those nets again and
repairs a second time. Nine buffers went. Final timing +14.2 ps, hold +19.1 ps at FF, 23.1% SLVT. Sign-off passed
setup (+12.0 ps) and hold (+18.1 ps) and failed electrical on test mode: the buffer at its pin, BUFx6f, drove the
core's reset synchronizer 148 um away at 370 ps of slew at SS.

G15. Test mode's tree is sized up on the routed wires in the same step as the trim (four steps of its pin
buffer) and held from then on. The second repair landed differently: -0.7 ps on ``rdat_data[324]``, whose
register, an RVT scan flop, took 132 ps from clock to QN. The repairs cannot change a scan flop, since the flow
bars them from synthesis.

G16. Two more rounds of trim and repair changed nothing. Dropped.

G17. The scan flops that start a failing path are swapped to their LVT twins, which keeps the footprint and the
wires: nine flops, +0.7 ps.

G18. The swap for every path under the 15 ps setup margin took 59 flops and 7 ps of hold at FF for 0.4 ps of
setup. Back to failing paths only.

G19. The trim takes the paths under the setup margin rather than the failing ones: 139 hold buffers went, the
second repair reached +12.8 ps, and no flop needed the swap. Final timing +14.3 ps at SS, hold +19.1 ps at FF,
23.1% SLVT. Sign-off passed setup (+18.1 ps) and hold (+18.1 ps) and failed electrical on one pin, ``remap15575/A1``
at 332 ps. The flow's own final report listed it at 379.6 ps, with 10 other pins over the limit: nets that the
trimmed hold buffers had carried, which the second repair left.

G20. ``repair_design`` on those nets, with every clock net held: setup fell to -300.6 ps and SLVT from 22.7% to
20.5%. Dropped: it sizes the cells around the nets it repairs as it likes.

G21. The driver of each pin over its limit is sized up one drive step in place, keeping function and flavour, and
the changed nets are routed again: 10 drivers, one pin left in the flow's report (``rebuffer10115/A``, 332.6 ps,
which sign-off of G19 did not list). Final timing +13.6 ps at SS, hold +19.1 ps at FF, 23.1% SLVT. The top was
built from its floorplan in this run, and the partition bit for bit. Sign-off passed every check::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS kvs_1150: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup_slack_ns=0.015078 hold_slack_ns=0.018113 power_mw=296.83 cell_area_um2=4372.8

The project's own checks on G9 and G21 (``make own-checks-1.5``) passed the scan shift (4 chains of the partition
with its 10 spare flops listed, 17 chains of the top with 34), the four-state reset check at both levels, the
SLVT share (0.0% and 23.1%) and flat timing in both modes at SS and FF with every port group's spare at least 0
(func mode: worst setup +15.1 ps at SS, worst hold +15.6 ps at FF, inside a partition). Setup spares at SS per
port group: rc_* 358.8, wc_* 155.2, wc_credit 123.4, rd_* 11.7, rst_n 397.0, scan_in 112.2, scan_out 229.5 ps.
The level checks failed on 228 ports: the pin table had placed each pin by its centre, and every M6 pin, 69 nm
wide, came out 1 nm east of T27's, so that the east pins reached 1 nm past the die's edge::

    FAIL ports: rdat_data[101] is not on the east edge
    level checks: FAIL (228 faults)

G22. The pin table now gives each pin T27's own shape in database units. The top placed differently: on the global
routes the spine registers of columns 0 and 1 were reached at 647 and 667 ps against 518 and 522 ps in the east,
the balance delayed the east columns by six buffers each, hold read -41.7 ps at FF after repair, and the final
timing -47.7 ps at SS after 490 hold buffers came out and 441 start flops went to LVT.

G23 to G28 build the grade from the revision 3 RTL with the two port mends (*Top: laid out again with the port
mends (T28 to T32)*), on a new machine with the same tools. The partition rebuilt with G9's figures (+17.3 ps and
+16.1 ps in the flow, SIGNOFF PASS with +18.3 ps and +15.6 ps). G23 (the first version of the APB flop) read setup
+23.0 ps and hold +21.5 ps in the flow, G24 (the mends as committed) +8.4 ps and +15.8 ps, so the top's result
still moves by tens of ps with a change of two flops. In G24 the scan enable tree reached 478 ps at SS on 104
pins, which driver sizing on the global routes could not mend, since the wire was the cause. From G25 the global
route stage splits the tree's slow nets, as the 1.06 GHz top does.

G25 read setup +28.7 ps and hold +14.2 ps in the flow. Its sign-off passed setup (42 of 42 slack items) and failed
slew on the return path::

    FAIL  electrical   7 of 13 items passed, 542 s
            fail slew/func/SS: 79 pins over; worst remap31740/A1 0.5918 ns (at most 0.32), remap31740/A2 0.4907 ns
            (at most 0.32)

remap31740 is an OR gate of the return tree. Its A1 net is a long wire from a BUFx24 whose own output slew is
19 ps, so no larger driver mends it, and the routed repair undid every round that fixed such pins because each
cost setup. The other pins over the limit sit behind the largest gates of the OR trees. G26 splits, on the routed
wires, each net whose driver is fast and whose far loads are over the limit, with a BUFx12f midway that takes the
far loads: the worst pin fell from 639 to 163 ps, and 95 of 107 pins stayed over in the flow, with setup +23.6 ps.
G27 also gave each slow driver a buffer beside it for all its loads, which left 41 pins over and took setup to
-80.1 ps, so it is not used. G28 is G26 with the split buffer placed midway as intended (G26 placed it by the last
load's box), and is the flow as committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Global routes, after repair
     - Routed, before repair
     - Final setup (SS)
     - Final hold (FF)
     - SLVT
   * - G6
     - +18.4 ps
     - 
     - +15.3 ps
     - +17.9 ps
     - 17.7%
   * - G8
     - +15.4 ps
     - -55.3 ps
     - +29.0 ps
     - +22.8 ps
     - 5.8%
   * - G9
     - +7.7 ps
     - -30.6 ps
     - -3.5 ps
     - +21.1 ps
     - 21.2%
   * - G13
     - +3.8 ps
     - -47.4 ps
     - -4.6 ps
     - +19.0 ps
     - 22.7%
   * - G14
     - +3.8 ps
     - -47.4 ps
     - +14.2 ps
     - +19.1 ps
     - 23.1%
   * - G15
     - +3.8 ps
     - -47.4 ps
     - -0.7 ps
     - +19.1 ps
     - 22.7%
   * - G19
     - +3.8 ps
     - -47.4 ps
     - +14.3 ps
     - +19.1 ps
     - 23.1%
   * - G21
     - +3.8 ps
     - -47.4 ps
     - +13.6 ps
     - +19.1 ps
     - 23.1%
   * - G22
     - -53.5 ps
     - 
     - -47.7 ps
     - +10.8 ps
     - 4.6%

Open
====

- The grade's top is not signed off with the flow as committed. G21 passed sign-off with its pins 1 nm off
  T27's. With the pins exactly as T27 has them, G22 missed setup by 47.7 ps in the flow, and G25, with the mends,
  passed setup and failed slew on 79 pins of the return path at SS, which stands in signoff/pending as
  ``kvs_1150:electrical``. The partition G9 is signed off.
- The west legs of the trunk still come out slow on the global routes in some placements (G3, G22): routing the
  trunk's nets first holds their track in detailed routing, but the column balance then delays the east columns
  by six buffers, and the spine registers arrive about 130 ps later than in G21.
- The top's result moves by tens of ps with small changes of its inputs: G8 read +29.0 ps and G9, with a partition
  whose views changed by the budget revision, -3.5 ps before the trim. The global routes lose 35 to 70 ps to
  detailed routing, which the routed repair makes up only in part.
- The flow stops freeing SLVT once it holds 24% of a level's cells, but checks that only after each repair: the
  top's global-route repair reached 24.9% in G9 to G21, and hold repair and the routed repair then brought it to
  23.1%, under the 28% of the specification.
- The port paths at the top's west end have their capture registers 78 ps before the port budgets' reference at
  SS, and they need hold buffers at FF, so the write data and read request inputs are pinched between setup and
  hold.
