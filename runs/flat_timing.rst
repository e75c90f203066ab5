========================================
Flat timing summary (runs B8 and T12)
========================================

This is the flat timing summary that is handed over with the GDS of both levels. ``scripts/flat_timing.sh``
times the top's routed netlist of run T12 with the partition's routed netlist of run B8 in all eight instances,
each instance with the partition's extracted parasitics, under the top's constraints of each mode. The table
gives the worst slack in ps of every path that ends in, starts from or crosses into a region. Setup binds at SS
and hold at FF, so the table shows those corners. Both modes pass at both corners.

.. list-table::
   :header-rows: 1

   * - Region
     - Setup, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
   * - ``u_bank0``
     - +33.5
     - +12.6
     - +9090.5
     - +12.6
   * - ``u_bank1``
     - +99.8
     - +12.6
     - +9156.8
     - +12.6
   * - ``u_bank2``
     - +99.8
     - +12.6
     - +9156.8
     - +12.6
   * - ``u_bank3``
     - +21.6
     - +12.6
     - +9078.6
     - +12.6
   * - ``u_bank4``
     - +34.4
     - +12.6
     - +9091.4
     - +12.6
   * - ``u_bank5``
     - +99.8
     - +12.6
     - +9156.8
     - +12.6
   * - ``u_bank6``
     - +99.8
     - +12.6
     - +9156.8
     - +12.6
   * - ``u_bank7``
     - +24.3
     - +12.6
     - +9081.3
     - +12.6
   * - spine registers
     - +33.4
     - +27.5
     - +9090.4
     - +27.5
   * - top ports
     - +29.6
     - +10.5
     - +6170.1
     - +10.5

The worst setup path runs from the write-data register ``u_wr_issue.wc_data[53]`` to ``u_bank3/wc_data[53]`` at
the east end of the lower row. The worst hold is +10.5 ps on a path from a top port, and +12.6 ps inside each
instance, the same as the partition's own sign-off. The tables per port group, with the spare against the revised
budgets, are in the record of the budget revision. The script writes the full summary, the paths and a table of
every partition pin to ``build/flat_timing``.

The four-state reset check, the scan shift through every chain of both levels, the SLVT share (0 cells of either
level) and the level checks passed on the same layouts. TT was not timed flat, since sign-off times it at each
level.
