========================================
Flat timing summary (runs B8 and T17)
========================================

This is the flat timing summary that is handed over with the GDS of both levels. ``make handoff`` runs
``scripts/flat_timing.sh`` on the top's routed netlist of run T17 with the partition's routed netlist of run B8 in
all eight instances, each with the flow's extracted parasitics of its level, under the top's constraints of each
mode. The top's port budgets count from the spine register nearest the spine's mean clock arrival, as in the top's
own sign-off. The table gives the worst slack in ps of every path that ends in, starts from or crosses into a
region. Setup binds at SS and hold at FF, so the table shows those corners. Both modes pass at both corners. The
``make handoff`` of release run S4 wrote summary files equal byte for byte to those that this table was taken from.

.. list-table::
   :header-rows: 1

   * - Region
     - Setup, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
   * - ``u_bank0``
     - +79.4
     - +12.9
     - +9136.4
     - +12.9
   * - ``u_bank1``
     - +91.1
     - +12.9
     - +9148.1
     - +12.9
   * - ``u_bank2``
     - +91.1
     - +12.9
     - +9148.1
     - +12.9
   * - ``u_bank3``
     - +91.1
     - +12.9
     - +9148.1
     - +12.9
   * - ``u_bank4``
     - +80.7
     - +12.9
     - +9137.7
     - +12.9
   * - ``u_bank5``
     - +91.1
     - +12.9
     - +9148.1
     - +12.9
   * - ``u_bank6``
     - +91.1
     - +12.9
     - +9148.1
     - +12.9
   * - ``u_bank7``
     - +90.6
     - +12.9
     - +9147.6
     - +12.9
   * - spine registers
     - +39.0
     - +10.0
     - +9096.0
     - +10.0
   * - top ports
     - +53.4
     - +18.4
     - +6016.1
     - +18.4

The worst setup path of the functional mode lies inside the spine (+39.0 ps). Into and out of the partitions the
worst is +79.4 ps, on the read data of ``u_bank0`` at the west end. The worst hold is +10.0 ps in the spine and
+12.9 ps inside each instance.

Each port group of the partition keeps its spine within its share of the revised budgets at SS. The spare time is
the least flat slack of a pin less its slack in the partition alone at its own budgets, over the eight instances:

.. list-table::
   :header-rows: 1

   * - Port group
     - Spare setup, func, SS
     - Spare hold, func, FF
   * - ``rc_*``
     - +420.5
     - +19.6
   * - ``wc_*``
     - +44.7
     - +14.7
   * - ``wc_credit``
     - +75.9
     - -18.9
   * - ``rd_*``
     - +28.0
     - +17.5
   * - ``rst_n``
     - +441.3
     - +46.3
   * - ``scan_in``
     - +52.7
     - -8.4
   * - ``scan_out``
     - +379.6
     - -28.1

The script fails where a spare setup time at SS is negative. Spare hold times are printed and not judged. Three
are negative: there the spine gives less delay than the partition's least outside delay allows, and flat hold
passes only on the partition's own hold margin. The script writes the full summaries, the paths and a table of
every partition pin to ``build/handoff_flat``, and ``make handoff`` copies the summaries to
``build/handoff/flat_timing``. TT was not timed flat, since sign-off times it at each level.
