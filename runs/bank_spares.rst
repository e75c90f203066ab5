=====================================================
Partition spare cells by ECO on B9 (P1 to P4)
=====================================================

Release 1.3 adds spare cells to the routed partition B9 by ECO. ``make bank-spares-layout`` checks B9 as make
rebuilds it against ``bank_eco/start.sha256``, takes out the fill, places the clusters with every start cell
locked, routes the tie nets with every other wire held, fills the rows again, and compares the result with B9:
cells, wiring, timing at SS and FF in both modes, the abstract and the timing models. Runs P1 to P4 are the
attempts that decided the stage. P4 is the released partition of release 1.3.

Sizing
======

``make bank-spare-sizing`` synthesizes each patch of ``bank_eco/sizing/`` onto the spare types alone and cuts the
new cones at the nets of B9 (``build/kvs_bank_spares/spare_sizing/sizing.txt``)::

    type                    forward_order  initial_credits  pair_order  partner_wait  largest
    INVx1_ASAP7_75t_R                   9                3          22            42       42
    NAND2x1_ASAP7_75t_R                27                1          16            28       28
    NOR2x1_ASAP7_75t_R                 31                1          13            25       31
    AOI21x1_ASAP7_75t_R                14                1          17            25       25
    OAI21x1_ASAP7_75t_R                 4                2          15            11       15
    AOI22x1_ASAP7_75t_R                 0                0           3            12       12
    OAI22x1_ASAP7_75t_R                19                0           2            26       26
    BUFx2_ASAP7_75t_R                   0                0           0             0        0
    DFFHQNx1_ASAP7_75t_R                0                2           0             1        2
    ICGx1_ASAP7_75t_R                   0                0           0             0        0
    total                             104               10          88           170      181

The unpatched RTL mapped the same way gives no changed endpoint of 4,844, and a patch that adds a status flop
that nothing reads is swept and stops the target with a failure. Each case is an upper bound for a change made by
hand, because the method copies each changed register's whole cone back to nets that B9 keeps: ``pair_order`` is
one more term on the pairing condition but changes 15 registers' cones.

Runs
====

P1. Four clusters of the spine's 36 cells, at the planned centres of the two channels and the two halves of the
band. The stage passed every check against B9, but the sizing above, which came in after it, needs 181 cells of
the gate types where P1 has 144 in all, and P1 held only ``initial_credits`` whole. A whole sign-off started on
P1 was stopped when the layout under it was rebuilt.

P2. Four clusters of 60 cells, sized from the table. The stage passed. Its largest input arc change was +0.39 ps
(``wc_data[64]``, SS). The picture showed the control logic (pointers, credit count, command register,
forwarding select) in the middle of the band, 35 um from both band clusters.

P3. Five clusters of 50 cells, a third one in the middle of the band. It stopped at the clearance check::

    spares: spare_3_0 lies within 4.0 um of u_sram2.u_macro

The band over the SRAMs is only 3 um tall between the SRAM clearance and the port buffer clearance, and the
placer had put cells of the middle cluster into the SRAM's. The clearances are now blocked during placement, like
the start's wires, and the middle centre moved to y = 90 um.

P4. The layout of P3 with the clearances blocked. The cells and wiring passed, but the first timing comparison
failed at SS in both modes::

    func:SS: port_hold            799 rows, largest change +0.889 ps at port_hold wc_data[179] (31.856 to 32.745) FAIL
    func:SS: port_setup           799 rows, largest change +0.832 ps at port_setup wc_data[176] (67.510 to 68.342) FAIL

Those rows were port slacks. The port budgets take their reference from the register nearest the mean clock arrival,
and the tie wires beside the clock nets moved clock arrivals by up to 0.06 ps, and the mean with them. At SS the
constraints then take ``u_wbuf.gen_entry[5].data_q[75]`` in place of B9's ``rd_data[203]``, whose early latency
differs by 0.8 ps. The flow's own timing of the worst output path shows the effect of the other common clock path as
well::

    B9:  rd_data[116] to port   reconvergence pessimism 25.2 ps   slack +19.9 ps   (reference rd_data[203])
    P4:  rd_data[116] to port   reconvergence pessimism  8.2 ps   slack  +3.7 ps   (reference u_wbuf...data_q[75])

The comparison now takes each input's arc, its required time less its arrival at the port, and each output's
arrivals, which leave the reference out. P4 then passed every check, and it is the released partition.

P4 against B9
=============

The comparison of P4 with B9 (``build/kvs_bank_spares/reports/compare.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - B9
     - P4
     - Largest change
   * - Cells added (``scripts/bank_spares_check.py``)
     - 
     - 250: 5 clusters of 2 SDFHx1, ICGx1, 10 INVx1, 7 NAND2x1, 7 NOR2x1, 6 AOI21x1, 4 OAI21x1, 3 AOI22x1,
       6 OAI22x1, AO22x1, 2 BUFx2 and TIELOx1
     - 0 start cells removed, moved, turned or retyped
   * - Nets whose wiring differs (``def_hold.py compare``)
     - 
     - the 5 tie nets
     - no start net
   * - Register clock arrival at SS
     - 178.81 to 192.63 ps
     - 178.81 to 192.63 ps
     - +0.06 ps
   * - Register clock arrival at FF
     - 101.31 to 114.37 ps
     - 101.31 to 114.37 ps
     - +0.03 ps
   * - Worst internal setup and hold at SS
     - +119.410 ps, +39.765 ps
     - +119.410 ps, +39.765 ps
     - 0.000 ps
   * - Worst internal setup and hold at FF
     - +483.737 ps, +14.848 ps
     - +483.737 ps, +14.848 ps
     - 0.000 ps
   * - Input setup and hold arcs, 280 inputs, SS and FF, both modes
     - 
     - 
     - -0.149 ps (``wc_data[179]`` setup at SS), -0.085 ps hold
   * - Output latest and least arrivals, 519 outputs
     - 
     - 
     - +0.001 ps
   * - Liberty arcs at SS, TT and FF
     - 
     - 
     - +0.16 ps (``wc_data[179]`` setup at SS)
   * - Abstract
     - 
     - B9's pins and obstructions; the supply pins come first, as the layout is read from DEF
     - 
   * - Flow timing at SS, setup and hold
     - +19.9 ps, +19.5 ps
     - +3.7 ps, +20.3 ps
     - the reference register above
   * - Flow timing at FF, setup and hold
     - +89.2 ps, +14.8 ps
     - +89.2 ps, +14.8 ps
     - 

The checks written here were seen to fail on bad input (``make test-bank-spares-check``): a start cell moved by
one site, an input arc 0.6 ps off, an obstruction widened by one grid step and a setup arc of the timing model
0.6 ps off are each refused, and the real files pass.

Run time and rebuild: the stage from the start check to the checks of cells and wiring took 25 s on 8 threads, and
a second build into an empty folder gave a DEF and a netlist with the same SHA-256 (``0c5c5eed6bdf``,
``87e05a54d4dc``). With the views, the final timing, the comparison, the GDS and the top's merge and timing with
P4's views, ``make spares-layout`` takes under 3 minutes.

Sign-off
========

The whole sign-off of P4 (``signoff/kvs_bank_spares.toml``) and of E7 with P4 (``signoff/kvs_eco_spares.toml``),
both with ``--record``, which wrote their rows of runs/signoff.csv::

    SIGNOFF PASS kvs_bank_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kvs_eco_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

The first sign-off of P4 failed its goal on rerouted nets, 5 against a bound of 4 that had been left at the count
of P2's four clusters. The bound is now the five tie nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kvs_bank`` (B9)
     - ``kvs_bank_spares`` (P4)
     - ``kvs_eco_spares`` (E7 with P4)
   * - ``[frozen]``: ports, pins, pin order, outline, placement
     - 
     - 0 changes against B9
     - 0 changes against T27 beyond the 15 removed gates under ``except``
   * - Cells added, removed, resized, moved
     - 
     - 250, 0, 0, 0
     - 337, 15, 0, 0 (as ``kvs_eco``)
   * - Nets rerouted
     - 
     - 5 (at most 5, the tie nets)
     - 132 (at most 132)
   * - Setup and hold, worst corner
     - +29.4 ps, +14.5 ps (FF)
     - +29.9 ps, +14.5 ps (FF)
     - +23.6 ps, +23.2 ps (FF)
   * - Placed cells, utilization
     - 9,947, 54.30%
     - 10,197, 54.50%
     - 29,277 in the spine
   * - Cell area, power, static IR drop
     - 1,660.4 um2, 32.29 mW, 0.411%
     - 1,687.7 um2, 32.29 mW, 0.411%
     - 3,784.6 um2, 270.89 mW, 1.474%
   * - Clock skew, port skew
     - 12.0 ps, 6.3 ps
     - 12.0 ps, 6.3 ps
     - 25.5 ps, 14.6 ps
   * - Levels
     - 
     - 
     - PASS, finding ``build/signoff/kvs_bank_spares`` by the partition's GDS

Sign-off's worst setup path is the same in B9 and P4, from ``rd_data[116]`` to its port at SS, and its required
time is 0.5 ps later in P4 (1,100.8 against 1,100.3 ps), which is where the port budget's reference register
lands (P4 above).

Own scripts on P4 with E7
=========================

``make own-checks-1.3`` on the layouts and sign-off runs above, all PASS::

    scan shift: PASS: 4 chains of kvs_bank, 2142 flops, shifted 1200 cycles, 10 spare flops outside the chains
    scan shift: PASS: 17 chains of kvs, 20879 flops, shifted 2726 cycles, 34 spare flops outside the chains
    xcheck: PASS: kvs_bank, 4 outputs (rd_data, rd_valid, scan_out, wc_credit) as required after a 50 ns reset ...
    xcheck: PASS: kvs, 9 outputs (irq, pready, pslverr, rdat_data, rdat_error, rdat_last, rdat_valid, ...) ...
    slvt share: PASS: 0 of 10197 standard cells are SLVT, 0.0% against at most 28%
    flat timing: PASS
    level checks: utilization 54.50% (7357.7 of 13499.9 um2), target 54% +/- 3 points
    level checks: PASS (0 faults)

The top's scan check lists the 10 spare flops of the partition module and the 24 of the spine. Flat timing of P4
in E7 on sign-off's parasitics gives +25.2 ps of setup at SS and +14.5 ps of hold at FF, as B9 in E7 did. The
spares of each port group, least flat slack less the partition's slack alone at its budgets (ps):

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``rc_*``
     - +433.1
     - +77.1
     - +25.7
   * - ``wc_*``
     - +71.4
     - +110.3
     - +38.3
   * - ``wc_credit``
     - +172.5
     - +65.6
     - +25.7
   * - ``rd_*``
     - +34.4
     - +39.4
     - +24.8
   * - ``rst_n``
     - +448.0
     - +79.3
     - +37.4
   * - ``scan_in``
     - +114.2
     - +60.0
     - +28.7
   * - ``scan_out``
     - +339.4
     - +58.5
     - +25.3

Against B9 in E7 (release 1.2) the spares differ by at most 0.6 ps, by the partition's slack alone, whose port
budgets take their reference register from the mean clock arrival (P4 above).
