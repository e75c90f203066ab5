=====================================
Flat timing summary (runs P4 and M13)
=====================================

This is the flat timing summary that is handed over with the GDS of both levels in release 1.4. ``make handoff``
runs ``scripts/flat_timing.sh`` on the top's routed netlist of run M13, revision 3 of the register map made in
metal only on the top of run E7, with the partition's routed netlist of run P4, B9 with its spare cells, in all
eight instances, each with the flow's extracted parasitics of its level, under the top's constraints of each mode.
The top's port budgets count from the spine register nearest the spine's mean clock arrival, as in the top's own
sign-off. The table gives the worst slack in ps of every path that ends in, starts from or crosses into a region.
Setup binds at SS and hold at FF, so the table shows those corners. Both modes pass at both corners.

The figures are those of the four flat summary files (``summary_MODE_CORNER.txt``) that ``make handoff`` wrote on
P4 and M13 in release run S8, one for each mode and corner, from the flow's netlists of both levels and their SPEF
of each corner. The same files from the working build have the same content.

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
     - +70.6
     - +14.8
     - +9127.6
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
     - +14.0
     - +25.8
     - +9071.0
     - +25.8
   * - top ports
     - +13.7
     - +28.7
     - +5281.7
     - +28.7

The worst setup path of the functional mode starts at a top port, from ``wr_valid`` to ``u_wr_ingress.wr_ready``
(+13.7 ps), and the worst inside the spine, +14.0 ps, runs from the bridge's ``release_sequence[3]`` into the page
table through ``_08622_``, a net on which the change hangs a spare buffer as a tap (the stage's assignment gave its
driver 21.9 ps of setup slack at SS). In E7 with P4 (release 1.3) these were +19.3 ps (``rreq_seq[2]`` into the read
sequencer) and +26.3 ps. Into and out of the partitions the worst is +70.6 ps, on the read data of ``u_bank4`` at
the west end, with ``u_bank0`` below it at +71.7 ps. The worst hold is +14.8 ps inside each instance, +25.8 ps in
the spine and +28.7 ps at the top's ports. The worst setup path of the ``shift`` mode runs from ``paddr[11]`` to
``u_apb_regs.rdata_reg[6]``, a register that the change rewired, with +5,281.7 ps, where E7 with P4 had +5,693.6 ps
to ``rdata_reg[30]``.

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
     - +429.4
     - +77.9
     - +28.0
   * - ``wc_*``
     - +71.1
     - +117.0
     - +41.3
   * - ``wc_credit``
     - +145.6
     - +69.1
     - +27.7
   * - ``rd_*``
     - +21.7
     - +42.7
     - +26.0
   * - ``rst_n``
     - +439.8
     - +83.7
     - +39.1
   * - ``scan_in``
     - +102.4
     - +59.0
     - +30.6
   * - ``scan_out``
     - +326.3
     - +66.8
     - +26.0

The script fails where a spare setup time at SS or a spare hold time at any corner that it runs is negative. Every
spare is positive here. E7 with P4 (release 1.3) gave spares within 0.4 ps of these, except the setup spare of
``scan_in``, 107.3 ps there against 102.4 ps here, which was not traced to a path. B9 in E7 gave spares within 0.7
ps of those of E7 with P4, since the partition alone at its own budgets takes its reference register from its mean
clock arrival, which the spare cells' tie wires moved by hundredths of a ps (*Partition spare cells by ECO on B9 (P1
to P4)*). The least hold spare is +26.0 ps, on ``rd_*`` and ``scan_out`` at FF, since the top's hold repair gives
each partition pin at least its least outside delay (*Top: the least-delay side of the budgets (T27, B9)*). The
shift mode gives the same hold spares as the functional mode. The script writes the full summaries, the paths and a
table of every partition pin to ``build/handoff_flat``, and ``make handoff`` copies the summaries to
``build/handoff/flat_timing``. TT was not timed flat, since sign-off times it at each level.
