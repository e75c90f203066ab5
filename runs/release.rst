=======================================
Releases 1.0 to 1.4: the release runs
=======================================

Release 1.0 is commit 092597a. Three runs of ``make signoff`` led to it. Each started from a fresh clone of the
repository at the commit named, in a folder of its own, on 8 cores (``SIGNOFF_CORES = 8``, ``THREADS = 4`` in the
layout flow). The figures of every run below are those of the partition's layout B8 and the top's layout T17,
which each run rebuilt from the committed files.

S2: make signoff of a0eed2f (failed on the level checks)
========================================================

``make signoff`` from an empty build folder ran for 3,504 s and exited with an error. Both levels gave SIGNOFF
PASS (the partition 29 checks, the top 30), and scan shift, the four-state reset check, the SLVT share and flat
timing passed. The level checks failed::

    FAIL ports: scan_in[12] is not on the west edge
    FAIL ports: scan_in[13] is not on the west edge
    ...

The 16 failing ports are the scan inputs and outputs of the chains of the east columns, which run T15 moved to
the east edge of the top, next to their partitions (doc/plan.rst, section Outlines). The level checks still
held every port but the read data to the west edge. Commit 092597a takes each scan port's side from its chain's
partition. On the layout of S2 the checks then pass (391 ports on the west edge, 531 on the east); on the layout of
S1, whose scan ports all stand on the west edge, they fail (``scan_in[12] is not on the east edge``).

S3: make signoff of 092597a, in S2's build folder
=================================================

A clean checkout of 092597a ran ``make signoff`` in the build folder of S2. The flow's stages are redone when the
content of their inputs changes, and no input of a flow stage changed between a0eed2f and 092597a, so S3 reran the
sign-off of both levels and the project's own scripts on the layouts of S2. It passed in 3,571 s. One ``make
handoff`` in the same folder, started beside it, passed in 834 s. ``signoff run signoff/NAME.toml --release
--record`` then stopped with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``, since the record (runs/signoff.csv) was written by the whole runs of B8 and T17 and a release compares
with it. Without ``--record``, ``--release`` passed at the partition in 336 s and at the top in 2,029 s.

Since S3 did not begin with an empty build folder, it is not the run of record. S4 repeats it from empty.

S4: the release run
===================

A fresh clone of 092597a, with ``build`` linked to an empty folder, ran ``make signoff``, then
``make handoff HANDOFF_RUN="kvs_bank=S4 kvs=S4"``, then ``signoff run signoff/NAME.toml --release`` for the
partition and then the top, each in its own output folder. The work tree had no change before or after.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Layouts of both levels, the partition's views
     - synthesis to GDS, both levels
     - 293 s
   * - Sign-off of ``kvs_bank``
     - SIGNOFF PASS, 29 checks
     - 348 s
   * - Sign-off of ``kvs``
     - SIGNOFF PASS, 30 checks
     - 2,008 s
   * - Own scripts
     - scan shift, four-state reset check, SLVT share, flat timing, level checks: all PASS
     - 1,225 s
   * - ``make signoff`` in all
     - exit 0
     - 3,874 s
   * - ``make handoff``
     - views of both levels; both abstracts held to the floorplan (PASS) and their two bad-input cases seen to
       fail; top Liberty timed against the routed top at SS, TT and FF; flat timing of both modes at SS and FF
       (PASS); manifest of 32 files, commit 092597a, tree clean
     - 709 s
   * - ``signoff run signoff/kvs_bank.toml --release``
     - SIGNOFF PASS, 29 checks
     - 386 s
   * - ``signoff run signoff/kvs.toml --release``
     - SIGNOFF PASS, 30 checks
     - 2,061 s

The rebuilt layouts are those of runs B8 and T17, bit for bit: the partition's DEF and netlist and the top's DEF
and netlist have the same SHA-256 as in the project's working build (partition DEF ``3cbda125ef5f``, netlist
``ab9fb15bf526``; top DEF ``554c72cb9605``, netlist ``1c650f8cfd1b``), as do both synthesized netlists. Of the 32
files of the hand-off manifest, 30 have the same SHA-256 as in S3. The two GDS files differ in the dates that
each library and structure record carries; a comparison of the GDS of S3 and S4 record by record, with those
dates set aside, found every other record equal, at both levels.

Verdict lines, the same in ``make signoff`` and in the two release runs::

    SIGNOFF PASS kvs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The end of the top's release run::

    PASS  routing      6 of 6 items passed, 1498 s
    PASS  drc          3 of 3 items passed, 2053 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kvs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole of S4 ran from 15:17:39 to 17:14:49 UTC, 7,030 s. The record checks of every run compared the figures
with runs/signoff.csv and passed (14 items in the partition, 20 at the top).

Figures of the sign-off runs::

    kvs_bank: synth_cells=7174 die_area_um2=13756 cell_area_um2=1692.1 power_mw=32.353 period_ns=0.943
              setup_slack_ns=0.046239 hold_slack_ns=0.012564 timed_endpoints=10724
    kvs:      synth_cells=17841 die_area_um2=1.5311e+05 cell_area_um2=4121.1 power_mw=272.5 period_ns=0.943
              setup_slack_ns=0.051999 hold_slack_ns=0.009689 timed_endpoints=20616
              bench_read_latency_cycles=7 bench_read_beats_per_1024=1024 bench_page_cross_stall_cycles=0

The project's own scripts::

    scan shift: PASS: 4 chains of kvs_bank, 2142 flops, shifted 1200 cycles
    scan shift: PASS: 17 chains of kvs, 20874 flops, shifted 2724 cycles
    xcheck: PASS: kvs_bank, 4 outputs (rd_data, rd_valid, scan_out, wc_credit) as required after a 50 ns reset
    xcheck: PASS: kvs, 9 outputs (irq, pready, pslverr, rdat_data, rdat_error, rdat_last, rdat_valid,
            rreq_credit, wr_ready) as required after a 50 ns reset
    slvt share: PASS: 0 of 10170 standard cells are SLVT, 0.0% against at most 28%
    slvt share: PASS: 0 of 32717 standard cells are SLVT, 0.0% against at most 28%
    flat timing: func SS, FF and shift SS, FF: result PASS each
    level checks: PASS (0 faults)

Flat timing on the sign-off parasitics, worst over the eight instances, in ps. The setup columns are those of
the func table at SS and the hold columns those of the func table at FF; the shift tables give the same hold
figures::

    group      dir     setup at SS                      hold at FF                  spare_su (SS) spare_ho (FF)
    rc_*       in      614.1 u_bank3/rc_row[1]          44.1 u_bank3/rc_valid          428.7     19.0
    wc_*       in      117.6 u_bank3/wc_valid           38.0 u_bank1/wc_data[251]       62.7     16.8
    wc_credit  out     248.6 u_bank7/wc_credit[1]       33.8 u_bank5/wc_credit[0]       99.2    -19.8
    rd_*       out      92.8 u_bank4/rd_data[335]       49.6 u_bank7/rd_data[238]       38.3     17.0
    rst_n      in      585.4 u_bank5/rst_n              66.0 u_bank4/rst_n             445.8     44.7
    scan_in    in      163.6 u_bank5/scan_in[0]         17.1 u_bank4/scan_in[2]         57.9     -9.3
    scan_out   out     547.4 u_bank6/scan_out[3]        30.1 u_bank4/scan_out[1]       400.1    -27.9
    worst setup 52.1 ps (SS), worst hold 9.7 ps (FF)

Every setup spare is at least 0, as the script requires. The three negative hold spares are printed and not
judged; flat hold passes on the partition's own margin (README, weaknesses).

Not run in S4: the protocol models (``make model``) and CI's early sign-off, which are not part of
``make signoff``; CI runs the latter on every landing.

S5: the release run of release 1.1
==================================

Release 1.1 is commit 068104f. A fresh clone of it, with ``build`` linked to an empty folder, ran ``make
signoff``, then ``make handoff HANDOFF_RUN="kvs_bank=S5 kvs=S5"`` beside ``signoff run signoff/NAME.toml
--release`` for the partition and then the top, each in its own output folder. The work tree had no change before
or after. The layouts are those of partition run B9 and top run T27, bit for bit: the DEF and netlists of both
levels, and both synthesized netlists, have the same SHA-256 as in the runs whose whole sign-off wrote
runs/signoff.csv (partition DEF ``4d3ccf7d9cd7``, netlist ``61251ce8bbe7``; top DEF ``f8b7d1ea46ef``, netlist
``32ba4f89507b``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Layouts of both levels, the partition's views
     - synthesis to GDS, both levels
     - 313 s
   * - Sign-off of ``kvs_bank``
     - SIGNOFF PASS, 29 checks
     - 342 s
   * - Sign-off of ``kvs``
     - SIGNOFF PASS, 30 checks
     - 2,033 s
   * - Own scripts
     - scan shift, four-state reset check, SLVT share, flat timing, level checks: all PASS
     - 1,265 s
   * - ``make signoff`` in all
     - exit 0
     - 3,953 s
   * - ``make handoff``
     - views of both levels; both abstracts held to the floorplan (PASS) and their two bad-input cases seen to
       fail; both levels' Liberty compared with their routed timing at SS, TT and FF, and the comparison seen to
       fail on its bad inputs; flat timing of both modes at SS and FF (PASS); manifest of 32 files, commit 068104f,
       tree clean
     - 847 s
   * - ``signoff run signoff/kvs_bank.toml --release``
     - SIGNOFF PASS, 29 checks
     - 375 s
   * - ``signoff run signoff/kvs.toml --release``
     - SIGNOFF PASS, 30 checks
     - 2,047 s

``make handoff`` and the two release runs ran side by side after ``make signoff``. The whole of S5 ran from
22:38:09 to 00:24:24 UTC, 6,375 s. Verdict lines, the same in ``make signoff`` and in the two release runs::

    SIGNOFF PASS kvs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks compared the figures with runs/signoff.csv and passed (14 items in the partition, 20 at the top).

Figures of the sign-off runs::

    kvs_bank: synth_cells=7174 die_area_um2=13756 cell_area_um2=1660.4 power_mw=32.292 period_ns=0.943
              setup_slack_ns=0.0294 hold_slack_ns=0.014486 timed_endpoints=10724
    kvs:      synth_cells=17750 die_area_um2=1.5311e+05 cell_area_um2=3745.2 power_mw=270.88 period_ns=0.943
              setup_slack_ns=0.024918 hold_slack_ns=0.023378 timed_endpoints=20616 port skew 14.6 ps
              bench_read_latency_cycles=7 bench_read_beats_per_1024=1024 bench_page_cross_stall_cycles=0

The project's own scripts::

    scan shift: PASS: 4 chains of kvs_bank, 2142 flops, shifted 1200 cycles
    scan shift: PASS: 17 chains of kvs, 20874 flops, shifted 2724 cycles
    xcheck: PASS: kvs_bank, 4 outputs (rd_data, rd_valid, scan_out, wc_credit) as required after a 50 ns reset
    xcheck: PASS: kvs, 9 outputs (irq, pready, pslverr, rdat_data, rdat_error, rdat_last, rdat_valid,
            rreq_credit, wr_ready) as required after a 50 ns reset
    slvt share: PASS: 0 of 9947 standard cells are SLVT, 0.0% against at most 28%
    slvt share: PASS: 0 of 28955 standard cells are SLVT, 0.0% against at most 28%
    flat timing: func SS, FF and shift SS, FF: result PASS each
    level checks: PASS (0 faults)

Flat timing on the sign-off parasitics, worst over the eight instances, in ps, functional mode. The shift tables
give the same hold figures::

    group      dir     setup at SS                  hold at FF                    spare_su SS  spare_ho SS  spare_ho FF
    rc_*       in      618.9 u_bank5/rc_valid        51.4 u_bank2/rc_valid           435.9         77.8         25.7
    wc_*       in      175.9 u_bank4/wc_data[160]    75.6 u_bank5/wc_data[226]        71.9        110.9         38.3
    wc_credit  out     346.0 u_bank3/wc_credit[0]    74.5 u_bank5/wc_credit[1]       171.9         65.0         25.7
    rd_*       out      79.4 u_bank4/rd_data[403]    55.1 u_bank3/rd_data[388]        33.8         38.8         24.8
    rst_n      in      596.3 u_bank6/rst_n           54.9 u_bank4/rst_n              448.6         80.0         37.4
    scan_in    in      227.1 u_bank1/scan_in[0]      45.8 u_bank0/scan_in[2]         115.1         60.8         28.7
    scan_out   out     492.9 u_bank2/scan_out[3]     69.5 u_bank5/scan_out[1]        338.8         57.9         25.3
    worst setup 25.4 ps (SS), worst hold 14.5 ps (FF)

Every setup spare at SS and every hold spare at SS and FF is at least 0, as the script now requires. The
partitions' mean clk latency at SS lies between 568.0 and 577.0 ps.

S6: the release run of release 1.2
==================================

Release 1.2 is commit 5769b1e. A fresh clone of it, with ``build`` linked to an empty folder, ran ``make
signoff``, then ``make handoff HANDOFF_RUN="kvs_bank=S6 kvs=S6"`` beside ``signoff run signoff/NAME.toml
--release`` for the partition, release 1.1's top and the ECO, one after the other, each in its own output folder.
The work tree had no change before or after. A first start from a clone in a folder that had no locked limits
beside it was stopped after the partition's sign-off, which reported its lock check as not applicable, and S6 was
begun again from an empty build folder in a clone where the lock check compared the limits (PASS at all three
configurations).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Layouts of both levels, the partition's views, the ECO
     - synthesis to GDS at both levels, then the ECO stage on the rebuilt top
     - 527 s
   * - Sign-off of ``kvs_bank``
     - SIGNOFF PASS, 29 checks
     - 289 s
   * - Sign-off of ``kvs``
     - SIGNOFF PASS, 30 checks
     - 1,553 s
   * - Sign-off of ``kvs_eco``
     - SIGNOFF PASS, 31 checks, ``[frozen]`` against T27 among them
     - 1,601 s
   * - Own scripts on both tops
     - scan shift, four-state reset check, SLVT share, flat timing, level checks: all PASS on release 1.1's top
       and on the ECO's
     - 1,676 s
   * - ``make signoff`` in all
     - exit 0
     - 5,654 s
   * - ``make handoff``
     - views of B9 and E7; both abstracts held to the floorplan (PASS) and their two bad-input cases seen to
       fail; both levels' Liberty compared with their routed timing at SS, TT and FF, and the comparison seen to
       fail on its bad inputs; flat timing of both modes at SS and FF (PASS); manifest of 32 files, commit
       5769b1e, tree clean
     - 621 s
   * - ``signoff run signoff/kvs_bank.toml --release``
     - SIGNOFF PASS, 29 checks
     - 303 s
   * - ``signoff run signoff/kvs.toml --release``
     - SIGNOFF PASS, 30 checks
     - 1,453 s
   * - ``signoff run signoff/kvs_eco.toml --release``
     - SIGNOFF PASS, 31 checks
     - 1,446 s

The whole of S6 ran from 06:07:47 to 08:35:23 UTC, 8,856 s. The layouts are those of partition run B9, top run
T27 and ECO run E7, bit for bit: the DEF and netlists of all three, and the three synthesized netlists, have the
same SHA-256 as in the runs whose whole sign-off wrote runs/signoff.csv (partition DEF ``4d3ccf7d9cd7``, netlist
``61251ce8bbe7``; top DEF ``f8b7d1ea46ef``, netlist ``32ba4f89507b``; ECO DEF ``b38b042af696``, netlist
``d5cb814ebb93``). Of the 32 files of the hand-off manifest, 30 have the same SHA-256 as those that ``make
handoff`` wrote on B9 and E7 in the project's working build. The two GDS files differ, and a comparison of them
record by record, with the dates of the library and structure records set aside, found every record equal
(3,072,250 records in the partition, 20,380,309 at the top).

Verdict lines, the same in ``make signoff`` and in the three release runs::

    SIGNOFF PASS kvs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kvs_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record checks compared the figures with runs/signoff.csv and passed (14 items in the partition, 20 at each
top). The ECO's own run E7 wrote its rows of that file, so its record check was not applicable there and ran
here for the first time. The ECO's frozen figures, from its sign-off::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 15 changes
    cells_added=337 cells_removed=15 cells_resized=0 cells_moved=0 nets_rerouted=132

Figures of the sign-off runs::

    kvs_bank: synth_cells=7174 die_area_um2=13756 cell_area_um2=1660.4 power_mw=32.292 period_ns=0.943
              setup_slack_ns=0.0294 hold_slack_ns=0.014486 timed_endpoints=10724
    kvs:      synth_cells=17750 die_area_um2=1.5311e+05 cell_area_um2=3745.2 power_mw=270.88 period_ns=0.943
              setup_slack_ns=0.024918 hold_slack_ns=0.023378 timed_endpoints=20616
    kvs_eco:  synth_cells=17673 die_area_um2=1.5311e+05 cell_area_um2=3784.6 power_mw=270.89 period_ns=0.943
              setup_slack_ns=0.023575 hold_slack_ns=0.023235 timed_endpoints=20636
              bench_read_latency_cycles=7 bench_read_beats_per_1024=1024 bench_page_cross_stall_cycles=0

The project's own scripts::

    scan shift: PASS: 4 chains of kvs_bank, 2142 flops, shifted 1200 cycles
    scan shift: PASS: 17 chains of kvs, 20874 flops, shifted 2724 cycles
    scan shift: PASS: 17 chains of kvs, 20879 flops, shifted 2726 cycles, 24 spare flops outside the chains
    xcheck: PASS: kvs_bank, 4 outputs (rd_data, rd_valid, scan_out, wc_credit) as required after a 50 ns reset
    xcheck: PASS: kvs, 9 outputs (irq, pready, pslverr, rdat_data, rdat_error, rdat_last, rdat_valid,
            rreq_credit, wr_ready) as required after a 50 ns reset, on each top
    slvt share: PASS: 0 of 9947 standard cells are SLVT, 0.0% against at most 28%
    slvt share: PASS: 0 of 28955 standard cells are SLVT, 0.0% against at most 28%
    slvt share: PASS: 0 of 29277 standard cells are SLVT, 0.0% against at most 28%
    flat timing: func SS, FF and shift SS, FF: result PASS each, on each top
    level checks: PASS (0 faults), on each top

Flat timing of the released layout, B9 in E7, on the sign-off parasitics, worst over the eight instances, in ps,
functional mode. The shift tables give the same hold figures::

    group      dir     setup at SS                  hold at FF                    spare_su SS  spare_ho SS  spare_ho FF
    rc_*       in      618.9 u_bank4/rc_row[2]       51.4 u_bank2/rc_valid           433.7         77.8         25.7
    wc_*       in      175.9 u_bank4/wc_data[160]    75.7 u_bank5/wc_data[226]        71.9        110.9         38.3
    wc_credit  out     346.0 u_bank3/wc_credit[0]    74.5 u_bank5/wc_credit[1]       171.9         65.0         25.7
    rd_*       out      79.3 u_bank4/rd_data[403]    55.3 u_bank3/rd_data[388]        33.8         38.8         24.8
    rst_n      in      596.3 u_bank6/rst_n           54.9 u_bank4/rst_n              448.6         79.9         37.4
    scan_in    in      226.8 u_bank1/scan_in[0]      45.8 u_bank0/scan_in[2]         114.8         60.6         28.7
    scan_out   out     492.9 u_bank2/scan_out[3]     69.5 u_bank5/scan_out[1]        338.8         57.9         25.3
    worst setup 25.2 ps (SS), worst hold 14.5 ps (FF)

Every setup spare at SS and every hold spare at SS and FF is at least 0. Release 1.1's top, timed the same way in
the same run, gave the figures of S5. The ECO's stage reported the routed partition clock pins at 433.2 to 440.9 ps
at SS, a spread of 7.7 ps against T27's 7.7 ps and its limit of 9.7 ps.

Not run in S6: the protocol models (``make model``) and CI's early sign-off, which are not part of ``make
signoff``; CI runs the latter on every landing.

S7: the release run of release 1.3
==================================

Release 1.3 is commit e0119cc. A fresh clone of it in the project folder, with ``build`` linked to an empty
folder, ran ``make signoff``, then ``make handoff HANDOFF_RUN="kvs_bank=S7 kvs=S7"`` beside ``signoff run
signoff/NAME.toml --release`` for the five configurations, one after the other, each in its own output folder.
The work tree had no change before or after. The first driver of the run was stopped during ``make signoff``'s own
scripts, with ``make signoff`` left running, and a second one waited for it to end and then ran the hand-off and
the release runs on 12 cores in place of 8, the two release 1.3 configurations first. Nothing that ``make
signoff`` had started was stopped.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Layouts of both levels, the partition's views, the top's ECO, the partition's spare ECO and E7 with it
     - synthesis to GDS at both levels, the ECO stage on the rebuilt top, the spare stage on the rebuilt
       partition with its comparison with B9 (PASS), the merge and final timing of E7 with P4
     - 766 s
   * - Sign-off of ``kvs_bank``
     - SIGNOFF PASS, 29 checks
     - 360 s
   * - Sign-off of ``kvs``
     - SIGNOFF PASS, 30 checks
     - 2,002 s
   * - Sign-off of ``kvs_eco``
     - SIGNOFF PASS, 31 checks, ``[frozen]`` against T27 among them
     - 2,046 s
   * - Sign-off of ``kvs_bank_spares``
     - SIGNOFF PASS, 30 checks, ``[frozen]`` against B9 among them
     - 311 s
   * - Sign-off of ``kvs_eco_spares``
     - SIGNOFF PASS, 31 checks, ``[frozen]`` against T27 among them
     - 1,886 s
   * - Own scripts on the three releases' pairs, side by side
     - scan shift, four-state reset check, SLVT share, flat timing, level checks: all PASS on each pair, and the
       cases that the checks against B9 must refuse
     - about 1,400 s
   * - ``make signoff`` in all
     - exit 0
     - about 8,770 s
   * - ``make handoff``
     - views of P4 and of E7 with P4; both abstracts held to the floorplan (PASS) and their bad-input cases seen
       to fail; both levels' Liberty compared with their routed timing at SS, TT and FF, and the comparison seen
       to fail on its bad inputs; flat timing of both modes at SS and FF (PASS); manifest of 32 files, commit
       e0119cc, tree clean
     - 817 s
   * - ``signoff run signoff/kvs_bank_spares.toml --release``
     - SIGNOFF PASS, 30 checks, nothing open
     - 294 s
   * - ``signoff run signoff/kvs_eco_spares.toml --release``
     - SIGNOFF PASS, 31 checks, nothing open
     - 1,435 s
   * - ``signoff run signoff/kvs_bank.toml --release``
     - SIGNOFF PASS, 29 checks, nothing open
     - 264 s
   * - ``signoff run signoff/kvs.toml --release``
     - SIGNOFF PASS, 30 checks, nothing open
     - 1,277 s
   * - ``signoff run signoff/kvs_eco.toml --release``
     - SIGNOFF PASS, 31 checks, nothing open
     - 1,293 s

The whole of S7 ran from 10:41:29 to 14:23:40 UTC, 13,331 s. The layouts are those of runs B9, T27, E7 and P4, bit
for bit: their DEF and netlists, and the three synthesized netlists, have the same SHA-256 as in the runs whose
whole sign-off wrote runs/signoff.csv (partition DEF ``4d3ccf7d9cd7``, netlist ``61251ce8bbe7``; top DEF
``f8b7d1ea46ef``, netlist ``32ba4f89507b``; ECO DEF ``b38b042af696``, netlist ``d5cb814ebb93``; spared partition DEF
``0c5c5eed6bdf``, netlist ``87e05a54d4dc``). Of the 32 files of the hand-off manifest, 30 have the same SHA-256 as
those that ``make handoff`` wrote on P4 and E7 in the project's working build. The two GDS files differ, and a
comparison of them record by record, with the dates of the library and structure records set aside, found every
record equal (3,081,294 records in the partition, 20,386,251 at the top).

Verdict lines of ``make signoff``::

    SIGNOFF PASS kvs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kvs_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kvs_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs_eco_spares: 31 passed; not applicable: antenna, rebuilt, faults

Verdict lines of the five release runs::

    SIGNOFF PASS kvs_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs_eco_spares: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kvs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kvs_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record checks compared the figures with runs/signoff.csv and passed (14 items in each partition, 20 at each
top). The two release 1.3 configurations wrote their rows in their own working runs (P4), so their record checks
ran here for the first time. The frozen figures, from the sign-off::

    kvs_bank_spares: PASS  frozen  5 of 5 items passed
                     cells_added=250 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5
    kvs_eco_spares:  PASS  frozen  6 of 6 items passed (frozen.except allows 15 changes)
                     cells_added=337 cells_removed=15 cells_resized=0 cells_moved=0 nets_rerouted=132

The spare stage's comparison with B9 in ``make signoff``::

    PASS: every start cell kept, only spare cells added
    PASS: every row within 0.5 ps of the start
    PASS: build/kvs_bank_spares/views/kvs_bank.lef has the pins and obstructions of build/kvs_bank/views/kvs_bank.lef
    PASS: every arc within 0.5 ps of the start

The project's own scripts on release 1.3's pair::

    scan shift: PASS: 4 chains of kvs_bank, 2142 flops, shifted 1200 cycles, 10 spare flops outside the chains
    scan shift: PASS: 17 chains of kvs, 20879 flops, shifted 2726 cycles, 34 spare flops outside the chains
    xcheck: PASS: kvs_bank, 4 outputs (rd_data, rd_valid, scan_out, wc_credit) as required after a 50 ns reset
    xcheck: PASS: kvs, 9 outputs (irq, pready, pslverr, rdat_data, rdat_error, rdat_last, rdat_valid,
            rreq_credit, wr_ready) as required after a 50 ns reset
    slvt share: PASS: 0 of 10197 standard cells are SLVT, 0.0% against at most 28%
    flat timing: func SS, FF and shift SS, FF: result PASS each
    level checks: utilization 54.50% (7357.7 of 13499.9 um2), target 54% +/- 3 points
    level checks: PASS (0 faults)
    cases: PASS: every case gave the expected verdict

Releases 1.1 and 1.2 gave the figures of S6 in the same run (partition utilization 54.30%).

Flat timing of the released layout, P4 in E7, on the sign-off parasitics, worst over the eight instances, in ps,
functional mode. The shift tables give the same hold figures::

    group      dir     setup at SS                  hold at FF                    spare_su SS  spare_ho SS  spare_ho FF
    rc_*       in      618.9 u_bank4/rc_row[2]       51.4 u_bank2/rc_valid           433.1         77.1         25.7
    wc_*       in      176.0 u_bank4/wc_data[160]    75.7 u_bank5/wc_data[226]        71.4        110.3         38.3
    wc_credit  out     346.0 u_bank3/wc_credit[0]    74.5 u_bank5/wc_credit[1]       172.5         65.6         25.7
    rd_*       out      79.3 u_bank4/rd_data[403]    55.3 u_bank3/rd_data[388]        34.4         39.4         24.8
    rst_n      in      596.3 u_bank6/rst_n           54.9 u_bank4/rst_n              448.0         79.3         37.4
    scan_in    in      226.8 u_bank1/scan_in[0]      45.8 u_bank0/scan_in[2]         114.2         60.0         28.7
    scan_out   out     492.9 u_bank2/scan_out[3]     69.5 u_bank5/scan_out[1]        339.4         58.5         25.3
    worst setup 25.2 ps (SS), worst hold 14.5 ps (FF)

Every setup spare at SS and every hold spare at SS and FF is at least 0. The ECO's stage again reported the
routed partition clock pins at 433.2 to 440.9 ps at SS, a spread of 7.7 ps against its limit of 9.7 ps.

Not run in S7: the protocol models (``make model``), the spare sizing (``make bank-spare-sizing``, whose
printout is recorded in *Partition spare cells by ECO on B9 (P1 to P4)*) and CI's early sign-off, which are not
part of ``make signoff``; CI runs the latter on every landing.

S8: the release run of release 1.4
==================================

Release 1.4 is commit f39ccca. A fresh clone of it in the project folder, with ``build`` linked to an empty
folder, ran ``make signoff SIGNOFF_CORES=12``, then ``make handoff HANDOFF_RUN="kvs_bank=S8 kvs=S8"`` beside
``signoff run signoff/NAME.toml --release -j 11`` for the six configurations, one after the other, each in its own
output folder. The layout flow kept ``THREADS = 4``. The work tree had no change before or after.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Layouts of both levels, the partition's views, the top's ECO, the partition's spare ECO, E7 with it, and
       revision 3 in metal only on E7 with P4
     - synthesis to GDS at both levels, the ECO stage on the rebuilt top, the spare stage on the rebuilt
       partition with its comparison with B9 (PASS), the merge and final timing of E7 with P4, and the metal-only
       stage: E7 and P4 checked against S7's sums (OK), cones proved, spares assigned, the change connected, 99
       nets routed and 9 of them again for the clock rule, and the checks against E7 (PASS)
     - 902 s
   * - Sign-off of ``kvs_bank``
     - SIGNOFF PASS, 29 checks
     - 232 s
   * - Sign-off of ``kvs``
     - SIGNOFF PASS, 30 checks
     - 1,119 s
   * - Sign-off of ``kvs_eco``
     - SIGNOFF PASS, 31 checks, ``[frozen]`` against T27 among them
     - 1,155 s
   * - Sign-off of ``kvs_bank_spares``
     - SIGNOFF PASS, 30 checks, ``[frozen]`` against B9 among them
     - 236 s
   * - Sign-off of ``kvs_eco_spares``
     - SIGNOFF PASS, 31 checks, ``[frozen]`` against T27 among them
     - 1,220 s
   * - Sign-off of ``kvs_rev3``
     - SIGNOFF PASS, 31 checks, ``[frozen]`` against E7 with base layers among them
     - 1,220 s
   * - Own scripts on the four releases' pairs, side by side
     - scan shift, four-state reset check, SLVT share, flat timing, level checks: all PASS on each pair, and the
       cases that the checks against B9 and against E7 must refuse
     - about 1,340 s
   * - ``make signoff`` in all
     - exit 0
     - 7,447 s
   * - ``make handoff``
     - views of P4 and of M13 with P4; both abstracts held to the floorplan (PASS) and their bad-input cases seen
       to fail; both levels' Liberty compared with their routed timing at SS, TT and FF, and the comparison seen
       to fail on its bad inputs; flat timing of both modes at SS and FF (PASS); manifest of 32 files, commit
       f39ccca, tree clean
     - 650 s
   * - ``signoff run signoff/kvs_bank_spares.toml --release``
     - SIGNOFF PASS, 30 checks, nothing open
     - 250 s
   * - ``signoff run signoff/kvs_rev3.toml --release``
     - SIGNOFF PASS, 31 checks, nothing open
     - 1,241 s
   * - ``signoff run signoff/kvs_eco_spares.toml --release``
     - SIGNOFF PASS, 31 checks, nothing open
     - 1,200 s
   * - ``signoff run signoff/kvs_bank.toml --release``
     - SIGNOFF PASS, 29 checks, nothing open
     - 208 s
   * - ``signoff run signoff/kvs.toml --release``
     - SIGNOFF PASS, 30 checks, nothing open
     - 1,131 s
   * - ``signoff run signoff/kvs_eco.toml --release``
     - SIGNOFF PASS, 31 checks, nothing open
     - 1,199 s

The whole of S8 ran from 19:27:44 to 22:59:00 UTC, 12,676 s. The layouts are those of runs B9, T27, E7, P4 and M13,
bit for bit: their DEF and netlists, and the four synthesized netlists, have the same SHA-256 as in the runs whose
whole sign-off wrote runs/signoff.csv (partition DEF ``4d3ccf7d9cd7``, netlist ``61251ce8bbe7``; top DEF
``f8b7d1ea46ef``, netlist ``32ba4f89507b``; ECO DEF ``b38b042af696``, netlist ``d5cb814ebb93``; spared partition DEF
``0c5c5eed6bdf``, netlist ``87e05a54d4dc``; revision 3 DEF ``a0e4ae57404d``, netlist ``e6d65ed6b05b``, synthesis
``a92a480e476d``). Of the 32 files of the hand-off manifest, 30 have the same SHA-256 as those that ``make handoff``
wrote on P4 and M13 in the project's working build. The two GDS files differ, and a comparison of them record by
record, with the dates of the library and structure records set aside, found every record equal (3,081,294 records
in the partition, 20,403,657 at the top).

Verdict lines of ``make signoff``::

    SIGNOFF PASS kvs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kvs_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kvs_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs_eco_spares: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kvs_rev3: 31 passed; not applicable: antenna, rebuilt, faults

Verdict lines of the six release runs::

    SIGNOFF PASS kvs_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs_rev3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kvs_eco_spares: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kvs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kvs_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record checks compared the figures with runs/signoff.csv and passed (14 items in each partition, 20 at each
top). ``kvs_rev3`` wrote its rows in its own working run (M13), so its record check ran in a clean build here for
the first time. The frozen figures of ``kvs_rev3``, from the sign-off::

    kvs_rev3: PASS  frozen  6 of 6 items passed (ports, pins, pin_order, outline, placement, base_layers)
              cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=108

The metal-only stage in ``make signoff``::

    rev3: start against E7 and P4 of run S7
    build/kvs_eco/final.def: OK
    build/kvs_eco/final.v: OK
    build/kvs_bank_spares/final.def: OK
    build/kvs_bank_spares/final.v: OK
    eco cones: [ 25.7 s] 8192 endpoints: 3 changed, 10 new, 7606 gone
    eco cones: [ 51.6 s] complement: 5 gates replaced by INVx1_ASAP7_75t_R, 6 gates dropped, 38 gates to copy
    trial 1: 2 taps, setup WNS 9.6 ps, TNS 0.0 ps; hold WNS 61.1 ps, TNS 0.0 ps, 0 pins over the slew limit
    assign: cluster 0 uses 28, keeps 7
    assign: cluster 1 uses 17, keeps 18
    edit: 40 spare gates connected, 6 of them on a spare of another type
    edit: every cell kept, 9 gates turned spare, 9 nets removed
    edit: 99 changed nets, 9 removed
    spacing: FAIL, 9 listed nets too close on M3 M4 M5 M6 M7, in 23.5 s
    spacing: PASS, 0 listed nets too close, in 22.6 s
    metal check: [ 10.6 s] PASS: all 1100186 components kept with their name, master, status, location and orientation, none added
    compare: PASS in 21.5 s
    final_SS_func: setup WNS 9.6 ps, TNS 0.0 ps; hold WNS 61.1 ps, TNS 0.0 ps
    final_FF_func: setup WNS 165.2 ps, TNS 0.0 ps; hold WNS 25.8 ps, TNS 0.0 ps
    metal check: [  0.0 s] PASS: partition clock pin spread 7.7 ps within 9.7 ps
    metal check: [  0.0 s] func:SS: largest change +7.269 ps at u_apb_bridge.access_rdata[0]$_SDFF_PP0_/CLK (107.298 to 114.567 ps)
    metal check: [  0.0 s] func:FF: largest change +4.461 ps at u_apb_bridge.access_rdata[0]$_SDFF_PP0_/CLK (64.868 to 69.329 ps)
    metal check: [  0.0 s] PASS: every start clock pin has an arrival in the changed layout

The first spacing line is the first routing round of the 99 changed nets, and the stage routed the 9 nets that it
names again with the clock rule on those layers; the second round passed.

The project's own scripts on release 1.4's pair, M13 with P4::

    scan shift: PASS: 17 chains of kvs, 20884 flops, shifted 2726 cycles, 29 spare flops outside the chains
    xcheck: PASS: kvs, 9 outputs (irq, pready, pslverr, rdat_data, rdat_error, rdat_last, rdat_valid,
            rreq_credit, wr_ready) as required after a 50 ns reset from an unknown start
    slvt share: PASS: 0 of 29277 standard cells are SLVT, 0.0% against at most 28%
    flat timing: func SS, FF and shift SS, FF: result PASS each
    level checks: utilization 54.50% (7357.7 of 13499.9 um2), target 54% +/- 3 points
    level checks: PASS (0 faults)
    cases: PASS: every case gave the expected verdict and reason

Releases 1.1 to 1.3 gave the figures of S7 in the same run. The eight flat summary files of each of the four
pairs have the same content as in the working build.

Flat timing of the released layout, P4 in M13, on the sign-off parasitics, worst over the eight instances, in ps,
functional mode. The shift tables give the same hold figures::

    group      dir     setup at SS                  hold at FF                    spare_su SS  spare_ho SS  spare_ho FF
    rc_*       in      618.9 u_bank5/rc_valid        51.4 u_bank2/rc_valid           434.2         77.1         25.7
    wc_*       in      175.9 u_bank4/wc_data[160]    75.7 u_bank5/wc_data[226]        71.3        110.3         38.3
    wc_credit  out     346.0 u_bank3/wc_credit[0]    74.5 u_bank5/wc_credit[1]       172.5         65.6         25.7
    rd_*       out      79.3 u_bank4/rd_data[403]    55.3 u_bank3/rd_data[388]        34.4         39.4         24.8
    rst_n      in      596.3 u_bank6/rst_n           54.9 u_bank4/rst_n              448.0         79.4         37.4
    scan_in    in      223.3 u_bank1/scan_in[0]      46.4 u_bank0/scan_in[2]         110.7         60.3         29.3
    scan_out   out     492.9 u_bank2/scan_out[3]     69.5 u_bank5/scan_out[1]        339.4         58.5         25.3
    worst setup 22.2 ps (SS), worst hold 14.5 ps (FF)

Every setup spare at SS and every hold spare at SS and FF is at least 0. Against E7 with P4 (S7), the worst setup
fell from +25.2 to +22.2 ps, on a path from or to a port of the top, and the spares differ by 1.1 ps at most except
the setup spare of ``scan_in``, 110.7 against 114.2 ps.

Not run in S8: the protocol models (``make model``), the partition's spare sizing (``make bank-spare-sizing``, whose
printout is recorded in *Partition spare cells by ECO on B9 (P1 to P4)*) and CI's early sign-off, which are not
part of ``make signoff``; CI runs the latter on every landing. The mapping of revision 3 onto the spare types is
part of the metal-only stage and ran.

S9: the release run of release 1.5
==================================

Release 1.5 is commit 9822d51. A fresh clone of it outside the project folder, with ``build`` linked to an empty
folder, ran ``make signoff SIGNOFF_CORES=14``, then the project's own checks by hand (below), and ``signoff run
signoff/kvs.toml --release`` in an output folder of its own. The layout flow kept ``THREADS = 4``. The work tree had no
change before or after. Because the clone stood outside the project folder, the sign-off command found no lock to
compare with, and its lock check reads not applicable in every verdict below; it passed in each run of the working
build (3 of 3 items), including the whole sign-offs of T32 with P4 and of P4.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Layouts of both grades: synthesis to GDS of B9, the partition's spare ECO (P4) with its comparison with B9
       (PASS), T32 and its merge and final timing with P4, G9 and G28
     - every layout as in the working build
     - about 1,060 s
   * - Sign-off of ``kvs_bank``
     - SIGNOFF PASS, 28 checks
     - about 300 s
   * - Sign-off of ``kvs_bank_spares``
     - SIGNOFF PASS, 29 checks, ``[frozen]`` against B9 among them
     - 310 s
   * - Sign-off of ``kvs``
     - SIGNOFF PASS, 29 checks; the record check compared with T32's rows and passed (20 items)
     - 1,575 s
   * - Sign-off of ``kvs_bank_1150``
     - SIGNOFF PASS, 28 checks
     - 417 s
   * - Sign-off of ``kvs_1150``
     - SIGNOFF FAIL: electrical open on its pending row, and the record check in error, since runs/signoff.csv had
       no row for ``kvs_1150``; make stopped here
     - 1,905 s
   * - ``make signoff`` in all
     - exit 2, before the project's own checks
     - 5,600 s
   * - The project's own checks, run by hand in the same clone: ``make -j2 own-checks-top own-checks-grade``
     - scan shift, four-state reset check, SLVT share, flat timing in both modes at SS and FF, level checks: all
       PASS on both pairs (T32 with P4, G28 with G9), and the cases of the checks against B9
     - 2,090 s
   * - ``signoff run signoff/kvs.toml --release`` in its own output folder, beside the grade's sign-off
     - SIGNOFF PASS, 29 checks, nothing open
     - 3,500 s

The layouts are those of the working build, bit for bit: the DEF and netlists of B9 (DEF ``4d3ccf7d9cd7``), P4, T32
(DEF ``33e22a69edd0``, netlist ``a83f8b5551b0``), G9 and G28 have the same SHA-256 as the ones that the working build signed
off, and B9 matches the sums that release 1.3's partition ECO checks.

Verdict lines of ``make signoff``::

    SIGNOFF PASS kvs_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs_bank_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvs: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS kvs_bank_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL kvs_1150 (not signed off): 27 passed; failed: record; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

``kvs_1150`` failed its record check, because runs/signoff.csv had no row for it: the rows that a sign-off of G25
had written were not committed. A sign-off of G28 in the working build with ``--record`` then wrote them (SIGNOFF OPEN, 28 passed, open on electrical alone).
Its electrical check is open on the one pending row, ``kvs_1150:electrical``: G28 leaves 72 pins over the slew
limit at SS, the worst at 414 ps on ``remap31521/B``, a gate of the grade's return OR tree. Every other check of
the grade's top passed, setup and hold among them.

The project's own checks on the 1.06 GHz pair, T32 with P4::

    scan shift: PASS: 4 chains of kvs_bank, 2142 flops, shifted 1200 cycles, 10 spare flops outside the chains
    scan shift: PASS: 17 chains of kvs, 20886 flops, shifted 2726 cycles, 34 spare flops outside the chains
    xcheck: PASS: kvs, 9 outputs (irq, pready, pslverr, rdat_data, rdat_error, rdat_last, rdat_valid,
            rreq_credit, wr_ready) as required after a 50 ns reset from an unknown start
    slvt share: PASS: 0 of 10197 standard cells are SLVT, 0.0% against at most 28%
    slvt share: PASS: 0 of 40296 standard cells are SLVT, 0.0% against at most 28%
    flat timing: func SS, FF and shift SS, FF: result PASS each
    level checks: PASS (0 faults)

On the grade's pair, G28 with G9, they passed as well (SLVT 0.0% in the partition and 2.3% in the spine, 663 of
29,140 cells), and the level checks noted the top's sign-off verdict as FAIL. Not run in S9: ``make handoff``,
whose views of P4 with T32 the working build wrote from the same layouts, ``--release`` on the four configurations
other than ``kvs``, the protocol models and CI's early sign-off, which CI runs on every landing.

