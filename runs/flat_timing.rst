=====================================
Flat timing summary (runs P4 and T32)
=====================================

This is the flat timing summary that is handed over with the GDS of both levels in release 1.5. ``make handoff``
runs ``scripts/flat_timing.sh`` on the top's routed netlist of run T32, revision 3 of the register map with the port
mends laid out again from the RTL on the pins of T27, with the partition's routed netlist of run P4, B9 with its
spare cells, in all eight instances, each with the flow's extracted parasitics of its level, under the top's
constraints of each mode.
The top's port budgets count from the spine register nearest the spine's mean clock arrival, as in the top's own
sign-off, which in these runs is ``u_wr_ingress.entry_data[475]`` at SS and ``u_free_list.free_map[48]`` at FF.
The table gives the worst slack in ps of every path that ends in, starts from or crosses into a region. Setup
binds at SS and hold at FF, so the table shows those corners. Both modes pass at both corners.

The figures are those of the four flat summary files (``summary_MODE_CORNER.txt``) that ``make handoff`` wrote on
P4 and T32, one for each mode and corner, from the flow's netlists of both levels and their SPEF of each corner.

.. list-table::
   :header-rows: 1

   * - Region
     - Setup, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
   * - ``u_bank0``
     - +54.5
     - +14.8
     - +9111.5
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
     - +99.8
     - +14.8
     - +9156.8
     - +14.8
   * - ``u_bank4``
     - +54.3
     - +14.8
     - +9111.3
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
     - +100.2
     - +14.8
     - +9157.2
     - +14.8
   * - spine registers
     - +21.5
     - +28.8
     - +9078.5
     - +28.8
   * - top ports
     - +22.4
     - +35.1
     - +5881.8
     - +35.1

The worst setup path of the functional mode runs inside the spine, +21.5 ps from the write command register
``u_wr_issue.wc_data[169]`` back to its own input through an AO22x1 and 11 buffers, and the worst from a top port,
+22.4 ps, runs from ``wr_data[41]`` to ``u_wr_ingress.entry_data[41]`` through five hold buffers. Into and out of
the partitions the worst is +54.3 ps, on the read data of ``u_bank4`` at the west end of the upper row
(``rd_data[139]``), with ``u_bank0`` below it at +54.5 ps. The write command paths from the spine into ``u_bank0``,
``u_bank3``, ``u_bank4`` and ``u_bank7`` have +96.5 to +100.2 ps, and inside each instance the worst setup path
has +119.8 ps. The worst hold is +14.8 ps inside each instance, +28.8 ps in the spine and +35.1 ps at the top's
ports. The worst setup path of the ``shift`` mode runs from ``paddr[5]`` to ``u_apb_regs.rdata_reg[14]``, with
+5,881.8 ps. T32 is a new layout of the top, so these paths are not those of release 1.4 (M13 with P4), whose
worst setup was +13.7 ps at a top port and +14.0 ps in the spine.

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
     - +399.0
     - +105.2
     - +39.2
   * - ``wc_*``
     - +24.4
     - +147.4
     - +46.6
   * - ``wc_credit``
     - +52.8
     - +126.8
     - +55.0
   * - ``rd_*``
     - +20.6
     - +80.9
     - +46.5
   * - ``rst_n``
     - +447.5
     - +86.6
     - +39.6
   * - ``scan_in``
     - +26.8
     - +93.4
     - +37.9
   * - ``scan_out``
     - +285.9
     - +117.3
     - +54.1

The script fails where a spare setup time at SS or a spare hold time at any corner that it runs is negative. Every
spare is positive here. The least setup spare is +20.6 ps on ``rd_*`` (``u_bank4``, ``rd_data[139]``), where M13
with P4 left +21.7 ps, and the next is +24.4 ps on ``wc_*`` (``u_bank0``, ``wc_row[2]``), where M13 with P4 left
+71.1 ps. Every hold spare is at least +37.9 ps (``scan_in`` at FF), since the top's hold repair gives each
partition pin at least its least outside delay (*Top: the least-delay side of the budgets (T27, B9)*). The shift
mode gives the same hold spares as the functional mode. The same script times the partition alone at its own
budgets, where P4 reads +29.0 ps of setup at SS and +14.8 ps of hold at FF. The script writes the full summaries,
the paths and a table of every partition pin to ``build/handoff_flat``, and ``make handoff`` copies the summaries
to ``build/handoff/flat_timing``. TT was not timed flat, since sign-off times it at each level.
