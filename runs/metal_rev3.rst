=======================================================================
Metal-only change: revision 3 of the register map on E7 (M1 to M13)
=======================================================================

Release 1.4 makes revision 3 of the register map on the released top E7, with the spared partition P4, by
connections and wires alone. ``make rev3-layout`` checks E7 and P4 against the sums of release run S7, proves
which registers' cones change, assigns every new gate and flop to a spare of E7, connects them on E7's routed
database, routes only the changed nets with every other wire held, and checks and times the result against E7.
Runs M1 to M13 are the attempts that decided the stage. M1 to M4, M6, M7 and M9 to M11 ran the stage's scripts in a
scratch folder, the others through make in the build folder. Timing is the flow's own, on its extraction of the
routed wires, with P4's views; the slew limit is the library's 320 ps.

Sizing
======

``make rev3-synth`` maps the revision 3 copy onto the spine's spare types; ``make rev3-assign`` compares it with
E7's own netlist (``build/kvs_rev3/logs/cones.log``)::

    8180 endpoints to prove ... 8179 endpoints proved equal
    8192 endpoints: 3 changed, 10 new, 7606 gone
    changed: \u_apb_regs.irq$_SDFF_PP0_/D
    changed: \u_apb_regs.rdata_reg[0]$_SDFFE_PP0P_/D
    changed: \u_apb_regs.rdata_reg[6]$_SDFFE_PP0P_/D
    372 nets in the new cones, 267 candidates in the layout, 162 taken over
    44 gates to copy: 4 AOI21x1, 1 AOI22x1, 1 INVx1, 12 NAND2x1, 15 NOR2x1, 5 OAI21x1, 6 OAI22x1
    complement: 5 gates replaced by INVx1_ASAP7_75t_R, 6 gates dropped, 38 gates to copy
    38 gates: 4 AOI21x1, 1 AOI22x1, 6 INVx1, 7 NAND2x1, 10 NOR2x1, 4 OAI21x1, 6 OAI22x1

The 7,606 endpoints that are gone are the scan inputs and enables of E7's scan flops and the inputs of its spare
cells, which the synthesis does not have. The five new flops are ``error_flags[6]`` (``clk``), ``held_data[6]``,
``irq_enable[6]`` and the two stages of the error copy's bit 6 (``pclk``).

Runs
====

M1. The first assignment, nearest spare of the gate's own type, 44 gates. Clusters 0 and 1 hold 10 NAND2x1 and 12
NOR2x1, so two NAND2x1 and three NOR2x1 went to cluster 2, about 115 um east of the bridge's logic, and their nets
crossed the band's clock trunks. Routing stopped after four rounds with six changed nets still closer to a clock
net than its rule (``_07911_ is 32 from clknet_0_clk_spine_1_net14834 on M6, where the rule asks 53``). Fix: spares
of another type may stand in for a gate, with joined or tied inputs, at a cost of 20 um of wire each.

M2. Substitutes: five gates on spares of another type, the whole change in clusters 0 and 1. Routed in two rounds,
cells and wiring checks PASS, but setup at SS read -136.0 ps (TNS -588.5 ps) on the crossing from the bridge's held
command into ``clk`` (max delay 943 ps), which E7 meets with +103.7 ps::

    held_command[1]/QN   cap  1.2 -> 12.9 fF   slew  36 -> 207 ps
    _21022_/Y (INVx1)    cap  1.1 -> 15.0 fF   slew  26 -> 235 ps

The change's gates for ``error_flags[6]`` read the decode of the held command from cluster 1, 20 to 40 um away, on
the flop's own output and on an INVx1. Fix: the change's loads on a start net whose driver has less than 150 ps of
setup slack take the output of a spare buffer of their own.

M3. Five such taps. Setup at SS improved to -61.8 ps, still on the same crossing, since the taps in cluster 0 still
hung 30 to 40 um of wire on the same drivers, and routing stopped after four rounds with ``_03538_`` too close to
the clock trunk on M6.

M4. The cones taken through complements: five gates of the new cones are the complement of a net that E7 already
has (proved by the solver), and each is replaced by an inverter of that net, 38 gates in all. The decode of the
held command left the change, two taps remained (``_08622_`` and ``_08277_``), routing needed three rounds, and
setup at SS read +9.9 ps, hold at FF +21.1 ps. The flow's limit report, not read then, held 50 pins over the slew
limit.

M5. M4 through make in the build folder, bit for bit (DEF ``3bec3e881f0f``). Sign-off: SIGNOFF FAIL, 28 checks
passed (``equiv``, ``crossings``, ``frozen`` with base layers, ``slack`` with setup +25.1 ps and hold +19.0 ps,
``drc``, ``lvs`` among them); failed ``electrical`` (29 pins over the slew limit at SS, worst
``spare_1_28/A1 0.3956 ns`` on ``_08900_``, and ``pwdata[6]`` reaching logic without a buffer), ``goals`` (the
limit on rerouted nets not yet set) and ``record`` (no rows yet). The slew misses are nets of x1 drivers that the
change stretched between the two clusters: ``_08900_`` (INVx1, 10.9 to 28.9 fF), ``_08802_`` (AND3x1, 8.6 to
22.7 fF), and new nets from cluster 0 to cluster 1 (19.6 to 24.2 fF, 335 to 382 ps).

M6. Taps on every start net whose estimated load passed 18 fF, and a cost of 20 um a fF over 15 fF: seven taps,
two on AO22x1 spares and one in cluster 2. 15 pins over the slew limit on three nets, and routing stopped after four
rounds on the tap in cluster 2. The estimate of a start net's load ranked the nets badly: nets that it put above
20 fF routed clean, and some below it failed.

M7. Taps by the start slew scaled with the estimated load: 15 taps, eight of them in clusters 2 to 7, 119,350 um of
estimated wire. Dropped at the assignment.

M8. M5's assignment with a buffer for ``pwdata[6]`` and without the tap on ``_08277_``, whose INVx5 kept its slack
with the loads in M5. Through make: 45 pins over the slew limit in the flow; sign-off, stopped after its timing
groups, passed everything but the slew items of ``electrical`` (``port_buffers`` PASS).

M9. M8 with the cost of 20 um a fF of estimated load over 15 fF, and each new flop chained after the register
nearest to it counted with that register's chain successor: 13 pins over the limit, all on ``_08843_`` (AND3x1,
327.4 ps), where an inverter on a NAND2x1 spare with joined inputs read it from cluster 1.

M10 and M11. Taps by estimated slew on M9: one tap too many in each, and in M11 the setup tap of ``_08622_`` moved
to cluster 2, -24.5 ps at SS, six pins over the slew limit.

M12. M9 with the taps that trials of the routed change ask for: up to three trials, each assigned, edited, routed
and timed at SS with the taps of those before it, then the assignment with all their taps::

    trial 1: 2 taps, setup WNS 9.5 ps, TNS 0.0 ps; hold WNS 56.6 ps, TNS 0.0 ps, 13 pins over the slew limit
    trial 2: 3 taps, setup WNS 9.3 ps, TNS 0.0 ps; hold WNS 56.6 ps, TNS 0.0 ps, 1 pins over the slew limit
    trial 3: 4 taps, setup WNS 9.5 ps, TNS 0.0 ps; hold WNS 56.6 ps, TNS 0.0 ps, 0 pins over the slew limit

No pin was over a limit, but sign-off's ``equiv`` failed on 8 of 3,752 registers (``u_apb_bridge.response_data[20]``,
``u_read_seq.entry_committed[4]`` and others) and ``gatesim`` on 8 of 24 runs (``read of SEQ_LENGTH[7] ... expected
000d000d, seen 001d000d``). ``error_flags[6]`` had been chained after ``u_seq_state.committed_length[53]``, whose
scan link runs through a buffer that also feeds logic, and the edit had moved that buffer's input to the new flop.
Fix: the new flop takes the scan input itself and leaves the buffers of the link as they are.

M13. M12 with that fix, and the new flops chained only after a register whose output drives the next scan input
directly: with the fix alone, the link's buffered net, rerouted, stayed closer than its rule to the clock trunk on M6
through four rounds. The first trial found no pin over the slew limit, so the change keeps the two taps of
``pwdata[6]`` and ``_08622_``. Through make, ``make rev3-layout`` took 6.5 minutes on 8 threads from the change's
cones to the GDS, the trial included. M13 is the layout of release 1.4, which release run S8 rebuilt bit for bit.

.. list-table:: M13 against E7 with P4, the flow's own timing (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup E7
     - Setup M13
     - Hold E7
     - Hold M13
   * - func SS
     - +19.2
     - +9.6
     - +60.9
     - +61.1
   * - func TT
     - +117.2
     - +118.4
     - +41.0
     - +41.3
   * - func FF
     - +173.8
     - +165.2
     - +27.5
     - +25.8
   * - shift SS
     - +5,693.5
     - +5,256.2
     - +61.1
     - +61.4
   * - shift FF
     - +6,378.5
     - +6,192.1
     - +27.5
     - +25.8

The worst setup path at SS is now the pending release's sequence into the page table (+9.6 ps), through the
``release_valid`` decode that the change taps for ``error_flags[6]``; E7's is a read request input (+19.2 ps). The
worst paths through the change (``build/kvs_rev3/reports/change_paths_*.rpt``): setup +69.0 ps at SS into
``error_flags[6]`` (spare_1_1) from the held command, hold +29.5 ps at FF into the scan input of ``irq_enable[6]``
(spare_0_2). No pin is over the slew, capacitance or fanout limits in either mode at SS, TT or FF.

Checks of the stage on M13::

    metal check: added 0, removed 0, renamed 0, resized 0, moved 0 (0 of them fill)
    metal check: PASS: all 1100186 components kept with their name, master, status, location and orientation, none added
    compare: PASS (every net outside the 108 changed nets wired as in E7)
    spacing: PASS, 0 listed nets too close (round 2)
    metal check: partition clk pins 433.2 ps at u_bank1 .. 440.9 ps at u_bank4 at SS, spread 7.7 ps, limit 9.7 ps
    func:SS: largest change +7.269 ps at u_apb_bridge.access_rdata[0]$_SDFF_PP0_/CLK (107.298 to 114.567 ps)
    func:FF: largest change +4.461 ps at u_apb_bridge.access_rdata[0]$_SDFF_PP0_/CLK (64.868 to 69.329 ps)

The largest clock arrival change is on the ``pclk`` leaf that takes the second synchronizer stage, 28 um from the
leaf's other registers. The largest change of a ``clk`` register is 1.5 ps at SS and 1.2 ps at FF
(``u_seq_state.committed_length[1]``, on the leaf that ``error_flags[6]`` joined), and the partition clock pins
moved by 0.05 ps at most. The 108 changed nets and their reasons are in runs/metal_rev3_nets.tsv: 40 start nets
that a spare reads or that lose a load, 40 new nets, 5 register outputs, 4 inputs of gates turned spare, 3 clock
leaf nets, 3 scan enables, 2 scan links, the tie nets of clusters 0 and 1, and 9 nets removed with the gates that
lost every load.

The whole sign-off of M13 (``signoff run signoff/kvs_rev3.toml -j 12 --record``, 21 minutes) passed and wrote the
18 rows of ``kvs_rev3`` in runs/signoff.csv::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    PASS  frozen       6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS kvs_rev3: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +21.9 ps and hold +23.0 ps over both modes and corners (E7 with P4: +23.6 and +23.2 ps), 20,656
timed endpoints, 270.9 mW. The ``[frozen]`` check against E7 kept ports, pins, pin order, outline, placement and
base layers, with no cell added, removed, resized or moved and 108 nets rerouted.

With ``build/kvs_rev3`` and ``build/rev3`` removed, ``make rev3-layout`` rebuilt M13 bit for bit in 6.3 minutes
(DEF ``a0e4ae57404d``, netlist ``e6d65ed6b05b``). That rebuild left out the synthesis that ``kvs_rev3`` compares
with, since no rule of the stage asked for it, so a clean ``make signoff`` would have stopped at it. It is now a
prerequisite of ``make rev3-layout``, and a second run built it with the same SHA-256 (``a92a480e476d``).

Own scripts on M13 with P4
==========================

Run in the working build after the sign-off above, as ``make own-checks-1.4`` runs them::

    scan shift: PASS: 17 chains of kvs, 20884 flops, shifted 2726 cycles, 29 spare flops outside the chains
    xcheck: PASS: kvs, 9 outputs (irq, pready, pslverr, rdat_data, rdat_error, rdat_last, rdat_valid, rreq_credit,
      wr_ready) as required after a 50 ns reset from an unknown start
    slvt share: PASS: 0 of 29277 standard cells are SLVT, 0.0% against at most 28%
    flat timing: PASS (func SS: worst setup 22.2 ps, hold 39.3 ps; func FF: setup 202.0 ps, hold 14.5 ps)
    level checks: PASS (0 faults)
    cases: PASS: every case gave the expected verdict and reason  (make test-metal-check)

.. list-table:: Flat spares of M13 with P4 per port group, over all eight instances (ps)
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``rc_*``
     - 434.2
     - 77.1
     - 25.7
   * - ``wc_*``
     - 71.3
     - 110.3
     - 38.3
   * - ``wc_credit``
     - 172.5
     - 65.6
     - 25.7
   * - ``rd_*``
     - 34.4
     - 39.4
     - 24.8
   * - ``rst_n``
     - 448.0
     - 79.4
     - 37.4
   * - ``scan_in``
     - 110.7
     - 60.3
     - 29.3
   * - ``scan_out``
     - 339.4
     - 58.5
     - 25.3

The chains hold 20,884 flops, five more than E7's 20,879: ``error_flags[6]`` in a ``clk`` chain and the four new
``pclk`` flops in chain 16, which grew to 116 flops. Against E7 with P4 in release run S7 (runs/release.rst), the
spares differ by 1.1 ps at most except the setup spare of ``scan_in``, 110.7 against 114.2 ps, and the worst flat
setup is +22.2 against +25.2 ps at SS. The worst hold, +14.5 ps at FF, is inside a partition, as in S7.

What was not run
================

The stage times its result in the flow only; sign-off's timing of the released layout is in runs/signoff.csv
and runs/release.rst once the release run has made it. The spare map and the picture show the band's west end;
the clusters 2 to 7 are untouched and not drawn.
