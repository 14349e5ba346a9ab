Sign-off on the frozen outline
==============================

We ran ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
7c2bce3 with the two files that commit 77bc248 changes (the routed repair's
margin in ``flow/settings.tcl`` and the picture width), so its content is
77bc248's apart from the committed pictures. The run built everything from
synthesis to GDS and the hand-off views, ran the project's own checks, and
then the whole sign-off. It took about 55 minutes on a shared machine, 31
of them in the DRC deck.

An earlier run on the same outline with a 15% routed repair margin failed
``electrical`` at the slow corner in all three modes:

.. code-block:: text

    FAIL  electrical   25 of 28 items passed, 136 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst _72422_/B_N
            2.579 ns (at most 2.507), u_factor_ram1.u_control.bist_access$_DFF_PP0_/D

The net is one of the BIST controller's outputs, which fan out to all
twelve wrappers across the die. The routed repair sees nominal
capacitance and sign-off 12% more at the slow corner, and the net moved
after the last repair, so 15% was not enough. With 25% the net is buffered
harder and every electrical item passes. Setup slack went from +0.25 to
+0.253 ns at sign-off, since the margin costs little elsewhere.

The project's own checks on the final netlist:

.. code-block:: text

    four-state PASS: control outputs known in all 554 samples, through reset and 400 clk cycles after
    scan-shift PASS: 8 chains (7363 flops) pass 2113 bits unchanged at 50.0 ns, measured lengths 1038 1040 1039 1039 1040 1040 1039 88
    gating PASS: 97.61% (7187/7363) in build/kediri_doa/synth/kediri_doa.v; 97.61% (7187/7363) in build/kediri_doa/layout/final.v
    sram-enable PASS: every macro within busy x 1.02, highest u_factor_ram0 with 6544 enabled against 7590 busy cycles
    power-ratios PASS: idle 10.0% of full load (limit 15%); quarter 32.8% of full load (limit 40%)
    clock tree: passed at every corner (slow 2.352 ns, skew 0.285 ns)
    floorplan check: passed (utilization 52.0% on the final database)

Excerpt of the sign-off report:

.. code-block:: text

    PASS  slack        63 of 63 items passed, 153 s
    PASS  electrical   28 of 28 items passed, 146 s
    PASS  clocks       24 of 24 items passed, 254 s
    PASS  crossings    10 of 10 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  rtl          7 of 7 items passed, 554 s
            note: not a full proof: 480 of 24992 compare points rest on 20000 random cycles
            (gen_lane[0].u_lane.prod_1[10], ... and 477 more)
    PASS  power        4 of 4 items passed, 445 s
            note: activity is counted from 368167 to 714932 ns of the run's 715234
    PASS  ir           2 of 2 items passed, 556 s
            note: static, with ideal supplies: VDD over its 6 pin shapes on TopMetal1;
            VSS over its 6 pin shapes on TopMetal1
    PASS  lvs          12 of 12 items passed, 762 s
    PASS  drc          3 of 3 items passed, 1882 s
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS kediri_doa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures: setup slack +0.253 ns (func and mbist, slow corner), hold
slack +0.095 ns (fast corner), clock latency 2.30 ns and skew 0.259 ns as
sign-off measures them, port skew 0.130 ns, static IR drop 1.03% (12.4 mV),
power 57.3 mW over the full-load window (16.6 mW of it in the clock tree),
53,949 placed cells, utilization 51.98%, 0 router and 0 DRC violations.
``runs/signoff.csv`` holds the recorded figures.

Left unchecked: the macros' insides (the kit's black boxes in DRC and LVS),
metal density, and the stricter antenna deck that counts drivers joined only
on a higher metal. The ``rtl`` check proved all but 480 compare points in
the lane products, which rest on 20,000 random cycles, while ``equiv`` and
the flow's own two-step equivalence proof are complete.
