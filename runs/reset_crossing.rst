==========================================
Top: the reset crossing verified (T14)
==========================================

In T12 the crossings check listed 3,711 crossings of the functional mode from the raw resets under scheme
``other``, which it takes on their reason and prints as not verified (3,614 from ``rst_n`` and 97 from
``presetn``). Synthesis had merged each reset synchronizer's test-mode bypass with its second stage into one
OA222 with a consensus term::

    OA222x2 _20464_ (.A1(~test_mode), .A2(~rst_n), .B1(test_mode), .B2(~stage2), .C1(~rst_n), .C2(~stage2))

The C term passes the raw reset whatever ``test_mode`` is, so holding ``test_mode`` at 0 did not cut the path from
``rst_n`` to every register behind the synchronizer.

``kvs_reset_sync`` now instantiates the bypass as kit cells of its own: an inverter on ``test_mode`` and an AO22
that selects the raw reset or the second stage. Synthesis keeps instantiated cells, so with ``test_mode`` held at
0 the raw reset reaches only the two synchronizer flops and the AO22, where it stops. The function is unchanged.
This is a change of the frozen RTL, made for this report.

The crossings check of run T14, and of every later run, verifies both resets as scheme ``reset``::

    PASS  crossings    9 of 9 items passed
            note: mode shift only shifts scan chains, and was not searched

    func  rst_n    reset/rst_n      (2 crossings, the synchronizer's two flops)
    func  presetn  reset/presetn    (2 crossings)

Scheme ``other`` is kept for the shift mode alone, where the bypass passes the raw reset straight to the flops
on purpose. The check does not search the shift mode, so that entry is listed and not used.

The change left one top mutant that no test can catch: ``test_mode`` stuck at 0 at the inverter's input. The AO22
then gives ``test_mode & rst_n | stage2``, which equals the original in both modes, because ``stage2`` is 0
whenever ``rst_n`` is 0. ``make mutant-proof`` proves the module equal to the mutated copy with the equivalence
checker, and sees a copy with the AO22's ``B2`` tied to 1 refused (*Sohar-KVS design review*, row MT-1). The
mutants check cannot prove it, since its proof cuts instances out. The top still catches 29 of 30 drawn
mutants and 20 of 20 control mutants.
