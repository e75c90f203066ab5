====================================
Flat timing summary (runs P4 and E7)
====================================

This is the flat timing summary that is handed over with the GDS of both levels in release 1.3. ``make handoff``
runs ``scripts/flat_timing.sh`` on the top's routed netlist of run E7, the ECO of revision 2 of the register map on
the top of run T27, with the partition's routed netlist of run P4, B9 with its spare cells, in all eight instances,
each with the flow's extracted parasitics of its level, under the top's constraints of each mode. The top's port
budgets count from the spine register nearest the spine's mean clock arrival, as in the top's own sign-off. The
table gives the worst slack in ps of every path that ends in, starts from or crosses into a region. Setup binds at
SS and hold at FF, so the table shows those corners. Both modes pass at both corners.

The figures are those of the four flat summary files (``summary_MODE_CORNER.txt``) that ``make handoff`` wrote on
P4 and E7, one for each mode and corner, from the flow's netlists of both levels and their SPEF of each corner.
B9 in E7 (release 1.2, release run S6) gave the same region figures.

.. list-table::
   :header-rows: 1

   * - Region
     - Setup, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
   * - ``u_bank0``
     - +71.7
     - +14.8
     - +9128.7
     - +14.8
   * - ``u_bank1``
     - +119.8
     - +14.8
     - +9176.8
     - +14.8
   * - ``u_bank2``
     - +119.8
     - +14.8
     - +9176.8
     - +14.8
   * - ``u_bank3``
     - +119.8
     - +14.8
     - +9176.8
     - +14.8
   * - ``u_bank4``
     - +70.7
     - +14.8
     - +9127.7
     - +14.8
   * - ``u_bank5``
     - +119.8
     - +14.8
     - +9176.8
     - +14.8
   * - ``u_bank6``
     - +119.8
     - +14.8
     - +9176.8
     - +14.8
   * - ``u_bank7``
     - +119.8
     - +14.8
     - +9176.8
     - +14.8
   * - spine registers
     - +26.3
     - +27.5
     - +9083.3
     - +27.5
   * - top ports
     - +19.3
     - +28.6
     - +5693.6
     - +28.6

The worst setup path of the functional mode starts at a top port, from ``rreq_seq[2]`` into the read sequencer
(+19.3 ps), and the worst inside the spine has +26.3 ps. Into and out of the partitions the worst is +70.7 ps, on
the read data of ``u_bank4`` at the west end, with ``u_bank0`` below it at +71.7 ps. The worst hold is +14.8 ps
inside each instance, +27.5 ps in the spine and +28.6 ps at the top's ports. The worst setup path of the
``shift`` mode runs from ``paddr[11]`` to ``u_apb_regs.rdata_reg[30]`` with +5,693.6 ps, where the worst port path
of T27 had +5,962.8 ps.

Each port group of the partition keeps its spine within the revised budgets. The spare time is the least flat
slack of a pin less its slack in the partition alone at its own budgets, over the eight instances. The spare
setup time is that of the latest outside delay at SS, and the spare hold time that of the least outside delay at
each corner:

.. list-table::
   :header-rows: 1

   * - Port group
     - Spare setup, func, SS
     - Spare hold, func, SS
     - Spare hold, func, FF
   * - ``rc_*``
     - +429.0
     - +77.9
     - +28.0
   * - ``wc_*``
     - +71.1
     - +117.0
     - +41.3
   * - ``wc_credit``
     - +145.5
     - +69.1
     - +27.7
   * - ``rd_*``
     - +21.7
     - +42.7
     - +26.0
   * - ``rst_n``
     - +439.8
     - +83.6
     - +39.1
   * - ``scan_in``
     - +107.3
     - +59.1
     - +30.5
   * - ``scan_out``
     - +326.3
     - +66.8
     - +26.0

The script fails where a spare setup time at SS or a spare hold time at any corner that it runs is negative. Every
spare is positive here. B9 in E7 gave spares within 0.7 ps of these, since the partition alone at its own budgets
takes its reference register from its mean clock arrival, which the spare cells' tie wires moved by hundredths of a
ps (*Partition spare cells by ECO on B9 (P1 to P4)*). The least hold spare is +26.0 ps, on ``rd_*`` and ``scan_out``
at FF, since the top's hold repair gives each partition pin at least its least outside delay (*Top: the least-delay
side of the budgets (T27, B9)*). The shift mode gives the same hold spares as the functional mode. The script writes
the full summaries, the paths and a table of every partition pin to ``build/handoff_flat``, and ``make handoff``
copies the summaries to ``build/handoff/flat_timing``. TT was not timed flat, since sign-off times it at each level.
