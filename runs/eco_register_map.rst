=====================================================================
Top ECO: revision 2 of the register map on release 1.1 (E1 to E7)
=====================================================================

Revision 2 of the register map (*Sohar-KVS interface*, sections Error beats and Register map revisions) is made
as an ECO on the routed top of release 1.1. ``make eco-layout`` rebuilds the start from this checkout, checks it
against T27 and B9 by SHA-256, synthesizes the patched copy, proves which registers' fan-in cones changed, copies
those cones into the routed database, adds the spare clusters, routes only the nets that the edit touched with
every other wire held, and fills the rows again. Runs E1 to E7 are the attempts that decided the stage.

The change
==========

``scripts/eco_cones.py`` compares every register input and output port of the two syntheses. Random patterns
separate one, and a solver proves 8,185 equal and finds 3 more changed::

    8199 endpoints: 4 changed, 10 new, 0 gone
    changed: \u_apb_regs.irq  \u_apb_regs.rdata_reg[0]  \u_apb_regs.rdata_reg[1]  \u_apb_regs.rdata_reg[5]
    new: error_flags[5] (clk), held_data[5], irq_enable[5], u_error_sync.stage1[5], u_error_sync.data_out[5] (pclk)
    83 nets in the new cones, 76 candidates in the layout, 47 taken over
    36 gates to copy

The 47 nets that the routed top already has under the same name and driver, each proved equal, are taken over,
so 36 gates are copied. The old cones lose 15 gates that no longer have a load. Each new flop is a scan flop
beside the next lower bit of its register, on that bit's clock leaf net and scan enable, and takes its place in
that bit's chain, so every new flop is on its own clock's tree and chain, and none ends a chain.

Change list of E7 by cell type, without the spares (``build/kvs_eco/reports/eco_cells.tsv``):

.. list-table::
   :header-rows: 1

   * - Added
     - Removed
   * - 5 SDFHx1, 12 INVx1, 5 OA332x1, 4 AO21x1, 4 AO32x1, 3 NOR2x1, 2 AND2x2, 2 OR4x1, AND3x1, AND4x1, OAI22x1,
       OR3x1, 8 BUFx6f on the long wires
     - 6 INVx1, 3 AO32x1, 2 AO332x1, 2 OA332x1, AO21x1, AND4x1

The 288 spare cells (8 clusters of 36) are counted apart.

Runs
====

E1. The first route of the edit stopped with DRT-0073, no access point for 41 pins of new cells and spares. The
new cells had gone into fill sites under the held M1 and M2 wires of the start, which the router may not move.
``scripts/eco_sites.py`` now lists the row stretches under the start's M1 and M2 wires (8,781 stretches), and
the edit places new cells with those stretches blocked. After that the first round routed with 0 violations.
The first comparison of the wiring with T27 also failed, on the 15 removed nets and on the supply nets, whose
connections the fill session wrote cell by cell because a layout read from DEF had lost the database's
connection rules. The removed nets are now listed, and the fill session gives the rules again.

E2. Routed, filled and timed, with no start cell moved and only the listed nets changed. Setup at SS read
-169.7 ps on ``error_flags[5]``, and the partition clock pins 472.8 to 486.7 ps (13.9 ps spread). Two causes:

- The gate that joins the error beat to the flag was placed at the centre of all its pins, 247 um out in the
  band between the return register and the bridge, so the clearing path crossed the band twice.
- The layout is read from DEF, which carries none of the platform's layer resistances that the start's routing
  stage had set in its database. Timed the same way, T27 itself reads 472.8 to 486.7 ps and -0.4 ps. With the
  layer values set again before the fill session saves, E2's wires time as T27's did.

E3. Gates placed at the centre of the pins that they drive, layer values set again: the partition clock pins read
433.2 to 440.9 ps, T27's own figures, and setup -52.8 ps on the error beat, whose 536 um from ``rdat_error`` to
the flag ran through seven BUFx2 on M2 and M3 at about 85 ps each.

E4 and E5. A 90 ps setup margin in the edit's repair only swapped thresholds (it stopped on start paths that it
may not touch); strong buffers swapped in by the edit were sized down again by the repair, and with the long
wires held to M5-M7 the path read -140.3 ps.

E6. The long wires' buffers are BUFx6f held from resizing, and their nets are routed on M4 to M7. Setup at SS
+19.4 ps in the flow (T27 +19.2 ps), hold +60.9 ps at SS and +27.5 ps at FF, partition clock pins 433.2 to
440.9 ps. The whole sign-off of ``kvs_eco`` passed (setup +23.9 ps, hold +22.9 ps). The rule-spacing check of
``scripts/def_hold.py`` then found 9 changed nets closer to a clock net than its non-default rule asks (24 nm
on M4 and M5 where the rule asks 48 nm). Held wires are special wires, which carry no rule, so the router kept
only the default spacing from them. Sign-off's routing check holds such nets to the LEF spacing and passed.

E7. The route stage repeats the routing of the nets that the spacing check names, with a spacing rule of their
own on the layers where they came too close and no layer range: 117 nets, then 9, then 3, each round with 0
router violations, and the check passed::

    eco route: round 1, 117 nets
    spacing: FAIL, 9 listed nets too close on M2 M4 M5 M6
    eco route: round 2, 9 nets, spacing rule on M2,M4,M5,M6
    spacing: FAIL, 3 listed nets too close on M4 M6 M7
    eco route: round 3, 3 nets, spacing rule on M2,M4,M5,M6,M7
    spacing: PASS, 0 listed nets too close
    compare: PASS
    column spread: PASS: partition clk pins 433.2 .. 440.9 ps at SS, spread 7.7 ps, limit 9.7 ps

E7 results
==========

Timing of the top before and after the ECO, worst slack of all paths. The edit's sessions time both corners
together, on the start's extracted wires and then on placement estimates for the changed nets, the final
timing one corner a session on the extracted wires, as for T27.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Start, read in the edit (T27's wires)
     - +10.5 ps
     - +47.4 ps
     - +168.4 ps
     - +27.7 ps
   * - Edit repaired (``func``)
     - +12.5 ps
     - +51.9 ps
     - +151.4 ps
     - +16.7 ps
   * - Edit repaired (``shift``)
     - +5,771.0 ps
     - +51.9 ps
     - +6,409.6 ps
     - +16.7 ps
   * - Final timing of T27 (``func``)
     - +19.2 ps
     - +63.3 ps
     - +166.1 ps
     - +27.4 ps
   * - Final timing of E7 (``func``)
     - +19.2 ps
     - +60.9 ps
     - +173.8 ps
     - +27.5 ps
   * - Final timing of E7 (``shift``)
     - +5,693.5 ps
     - +61.1 ps
     - +6,378.5 ps
     - +27.5 ps

At SS the error beat reaches ``ERROR[5]`` with +239.0 ps, the clearing path +586.2 ps, and the ``rdat_error``
port, whose register now also drives the first long-wire buffer, keeps +36.5 ps.

The routed partition clock pins are those of T27 to 0.1 ps (433.2 to 440.9 ps at SS, 7.7 ps spread), because no
clock wire was rerouted: only the leaf nets that took a new flop changed, and those are among the 132 nets.

Whole sign-off of E7 (``signoff run signoff/kvs_eco.toml --record``, which wrote the ``kvs_eco`` rows of
runs/signoff.csv)::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 15 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: cells_added=337 cells_removed=15 cells_resized=0 cells_moved=0 nets_rerouted=132
             setup_slack_ns=0.023575 hold_slack_ns=0.023235
    SIGNOFF PASS kvs_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own scripts on E7's layout all passed: scan shift through 17 chains and 20,879 flops, with the 24
spare flops printed as spares and their reason; the four-state reset check on 9 outputs; an SLVT share of 0.0%;
the level checks. Flat timing on sign-off's parasitics gives +25.2 ps of setup at SS and +14.5 ps of hold at FF,
and the port groups' spares are those of S5 to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup spare SS
     - Hold spare SS
     - Hold spare FF
   * - ``rc_*``
     - +433.7 ps
     - +77.8 ps
     - +25.7 ps
   * - ``wc_*``
     - +71.9 ps
     - +110.9 ps
     - +38.3 ps
   * - ``wc_credit``
     - +171.9 ps
     - +65.0 ps
     - +25.7 ps
   * - ``rd_*``
     - +33.8 ps
     - +38.8 ps
     - +24.8 ps
   * - ``rst_n``
     - +448.6 ps
     - +79.9 ps
     - +37.4 ps
   * - ``scan_in``
     - +114.8 ps
     - +60.6 ps
     - +28.7 ps
   * - ``scan_out``
     - +338.8 ps
     - +57.9 ps
     - +25.3 ps

The own checks written here were seen to fail on bad input: the column spread with a limit of 5 ps, the wiring
comparison on a layout with one more net moved, the scan check on an unlisted or clocked spare
(``make test-scan-spares``), the spare map with two clusters removed, and the spacing check on E6's route.

Run time and rebuild: with ``build/kvs_eco`` removed, ``make eco-layout`` rebuilt E7 from the start of release
1.1 in 4 min 56 s on 8 cores (synthesis of the copy, cones, edit, three routing rounds, fill, final timing in both
modes, GDS), and its DEF, netlist and synthesis have the same SHA-256 as before. ``make handoff
HANDOFF_RUN="kvs_bank=B9 kvs=E7"`` then wrote the views of the partition and of the ECO's top with their checks
(abstracts, Liberty comparison of both levels with its bad-input cases, flat timing in both modes at SS and FF)
in 751 s, a manifest of 32 files on a clean tree.

The release run of release 1.2 (S6 of *Releases 1.0 to 1.4: the release runs*) rebuilt E7 bit for bit from a clean
checkout and gave SIGNOFF PASS for ``kvs_eco`` with 31 checks, its record check among them.
