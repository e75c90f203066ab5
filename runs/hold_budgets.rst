===================================================
Top: the least-delay side of the budgets (T27, B9)
===================================================

The port budgets of the partition give each pin a least outside delay as well as a latest one (*Sohar-KVS plan*,
section Timing budgets). The top's setup repair held the spine to the latest side through the budget view since T13,
but its hold repair timed each partition by its real view, where a path into a partition meets hold on the
partition's own margin. In release 1.0 the spine gave less than the budget on three port groups, and flat hold
passed only on that margin.

Flat timing now judges the hold spare of every port group at each corner it runs, in both modes, and fails on a
negative one (setup spare stays judged at SS). On the layouts of release 1.0 (B8 and T17, sign-off parasitics)
it failed in all four runs; the two modes gave the same hold spares::

    func FF:  result FAIL: negative spare hold time, the spine gives less than the least outside delay of the
              partition's budgets: wc_credit -19.8 ps, scan_in -9.3 ps, scan_out -27.9 ps
    func SS:  result FAIL: negative spare hold time, ...: wc_credit -35.0 ps, scan_out -51.8 ps

Fix
===

``scripts/budget_view.py --check hold`` writes a hold budget view of the partition at SS and at FF. Each hold
time of an input grows, and each least clock-to-output time of an output shrinks, by the pin's hold slack when
the partition is timed alone at its own budgets at that corner. A hold slack at a partition pin in the top is
then the spare of flat timing. The top's tree and route stages read these views as the early library of each
corner (``read_liberty -min``), beside the budget view at SS and the real view at FF for the latest side, so
hold repair gives each partition pin its least outside delay plus the flow's hold margin. Final timing, the
views and sign-off keep the real views.

Both modes have the same least outside delays, so one view a corner serves both.

Results
=======

Flat timing, worst over the eight instances, in ps, functional mode: S4 on the sign-off parasitics of B8 and T17,
T27 on the flow's extracted wires of B9 and T27 (the release run's figures are in runs/release.rst):

.. list-table::
   :header-rows: 1

   * - Group
     - Hold spare FF, S4
     - Hold spare FF, T27
     - Hold spare SS, S4
     - Hold spare SS, T27
     - Setup spare SS, S4
     - Setup spare SS, T27
   * - ``rc_*``
     - +19.0
     - +27.9
     - +73.5
     - +77.3
     - +428.7
     - +428.8
   * - ``wc_*``
     - +16.8
     - +41.3
     - +94.2
     - +116.4
     - +62.7
     - +70.4
   * - ``wc_credit``
     - -19.8
     - +27.7
     - -35.0
     - +69.7
     - +99.2
     - +146.2
   * - ``rd_*``
     - +17.0
     - +26.0
     - +27.7
     - +43.3
     - +38.3
     - +22.5
   * - ``rst_n``
     - +44.7
     - +39.1
     - +100.9
     - +82.9
     - +445.8
     - +439.2
   * - ``scan_in``
     - -9.3
     - +31.3
     - +8.2
     - +58.3
     - +57.9
     - +106.5
   * - ``scan_out``
     - -27.9
     - +26.0
     - -51.8
     - +67.4
     - +400.1
     - +326.9

The shift mode gives the same hold spares. Flat timing passes in both modes at SS and FF: worst setup +19.0 ps
at SS, worst hold +14.8 ps at FF (inside the partitions). T24 and T26, the earlier rebuilds,
passed as well (T24: least hold spare +26.2 ps at FF, on ``rd_*``).
