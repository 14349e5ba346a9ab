Sign-off
========

Four levels at 6b357e5
----------------------

After the base's release, ``make signoff THREADS=8`` (no ``--record``) ran
on the same clean clone, brought to 6b357e5, whose design files are those
of f229c02. It remade each level's critical-net list, fill and GDS, since
the Makefile had changed, found the routed DEFs of releases 1.0, 1.1 and
1.2 unchanged, ran every project check and signed off the four levels two
at a time. It passed after 140 minutes:

.. code-block:: text

    build/kediri_doa/layout/final.def: OK
    build/kediri_doa_eco1/layout/final.def: OK
    build/kediri_doa_150/layout/final.def: OK
    SIGNOFF PASS kediri_doa: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS kediri_doa_150: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kediri_doa_lp: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kediri_doa_eco1: 32 passed; not applicable: rebuilt, levels

Each level held its recorded figures (``record``, 26 of 26, and 27 of 27
at the grade) and caught its planted faults: 12 of 12 at release 1.0 and
at the grade and 8 of 8 at ECO 1, each with the power-ratio fault left to
a release, and 13 of 13 at the base. DRC with the kit's extra rules took
3,298 to 3,562 s a level. The changed gating check printed the same
verdicts as before on every level (97.61%, 97.52%, 97.52% and 99.55%
gated), and the base's power-ratios check its idle limit (0.443 mW against
2.0 mW).

The low-power base at e3f2a5d
-----------------------------

Commits 39b399c and e3f2a5d changed the gating and power-ratios checks
and the base's planted faults, after its first release run had missed one
(``runs/release.rst``). No RTL, constraint or flow file changed. The clean
clone of f229c02 from the run below was brought to e3f2a5d with ``git
pull``. ``make LEVEL=kediri_doa_lp THREADS=8`` for the GDS, views and
layout checks (5 minutes) remade only the critical-net list and the fill,
since the Makefile had changed, and the routed DEF kept its checksum. The
project's checks passed in 5 minutes:

.. code-block:: text

    gating PASS: 99.55% (7338/7371) in build/kediri_doa_lp/synth/kediri_doa.v; 99.55% (7338/7371) in build/kediri_doa_lp/layout/final.v
    power-ratios PASS: idle 1.2% of full load (limit 15%); quarter 27.0% of full load (limit 40%); idle 0.443 mW (limit 2.0 mW)
    wake PASS: 5 of 5 cases woke an idle engine (snapshot accesses core_reset apb_reset bist)
    spares PASS: 588 cells in 49 groups (1.07% of 54795 placed cells), in place within 20 um and unconnected

with four-state, scan shift, SRAM enables and density as before. Then
``signoff run signoff/kediri_doa_lp.toml --out`` and the release run
(``runs/release.rst``) ran side by side, each in a folder of its own. The
sign-off run took 66 minutes, 3,928 s of it in DRC with the kit's extra
rules:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3928 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       13 of 13 items passed, 47 s
            note: 1 faults are planted only at a release
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS kediri_doa_lp: 32 passed; not applicable: rebuilt, levels

Every figure repeated the recorded run's: power 48.056 mW, setup
+0.23585 ns, hold +0.091138 ns, 42,994 cells, 3,179 detection cycles and
5,510 cycles of latency. The mutant check caught 28 of 30 and 20 of 20
with the wake bench, with survivors 9 and 19.

The other levels' configurations now include the moved power-ratio fault
from ``signoff/faults_power.toml``, and their gating logs on the clean
clone's builds were the same as before the change (``runs/faults.rst``).
All four levels were signed off again afterwards ("Four levels at
6b357e5").

Four levels from one clean clone
--------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a fresh clone of
f229c02 built release 1.0, ECO 1 on its database, the 150 MHz grade and the
low-power base one after another, in about 35 minutes, found every routed
DEF of a signed-off release unchanged, and then signed off the four levels
two at a time. The base's routed DEF was the same as in the run below
(SHA-256 beginning ``d7384c94``).

.. code-block:: text

    build/kediri_doa/layout/final.def: OK
    build/kediri_doa_eco1/layout/final.def: OK
    build/kediri_doa_150/layout/final.def: OK
    SIGNOFF PASS kediri_doa: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS kediri_doa_150: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS kediri_doa_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS kediri_doa_lp: 31 passed; not applicable: rebuilt, levels, record

The make target passed after 226 minutes. Release 1.0 and the grade ran
first, for 65 and 66 minutes, most of it in DRC with the kit's extra rules
(3,923 and 3,960 s); ECO 1 and the base ran after them, for 75 minutes
each (DRC 4,498 and 4,518 s). Every project check passed on all four
layouts before its sign-off, the base's wake cases (5 of 5) and spares
(588 in 49 groups, in place and unconnected) among them. ``runs/signoff.csv``
came out byte for byte as committed, so every level's figures repeat those
of its earlier recorded run: for the base, full-load power 48.056 mW, setup
+0.236 ns, hold +0.091 ns, 42,994 cells after synthesis, 3,179 detection
cycles and 5,510 cycles of latency. The base's mutant check caught 28 of 30
over all modules and 20 of 20 in control logic, with the two survivors
that release 1.0 has too (9, the intake's queue_valid stuck at 1 in the
pop term, and 19, one factor-bank write bit inverted at the macro pin);
``rtl`` rests 469 of 25,017 compare points on random cycles, as before.

Low-power base
--------------

We ran ``make signoff-lp THREADS=8 SIGNOFF_FLAGS=--record`` in the working
checkout at the content of commit 98f2925, on the level's build from that
commit, with the project's checks first. It ended
``SIGNOFF PASS kediri_doa_lp: 31 passed; not applicable: rebuilt, levels,
record`` after 46 minutes with the checks, and wrote the level's 24 figures into
``runs/signoff.csv``. An earlier run on the same commit's build without
the last tree setting (buf_4 above the leaves) was stopped once its power
step had read 50.54 mW, over the 50.3 mW goal ("Power recovery", Levers as
built). A dry run before the spares were in passed every check but the
record, which had no row yet, and two planted faults: the delayed leaf
took the base's insertion delay past 3.0 ns as well, and the clock-tree
check named that miss first. It now names a skew miss first, and both
faults were caught in the recorded run.

The project's own checks on the same build:

.. code-block:: text

    four-state PASS: control outputs known in all 554 samples, through reset and 400 clk cycles after
    scan-shift PASS: 8 chains (7371 flops) pass 2115 bits unchanged at 50.0 ns
    gating PASS: 99.55% (7338/7371) in build/kediri_doa_lp/layout/final.v
    sram-enable PASS: every macro within busy x 1.02, highest u_factor_ram0 with 6544 enabled against 7590 busy cycles
    power-ratios PASS: idle 1.2% of full load (limit 15%); quarter 27.0% of full load (limit 40%)
    wake PASS: 5 of 5 cases woke an idle engine (snapshot accesses core_reset apb_reset bist)
    spares PASS: 588 cells in 49 groups (1.07% of 54795 placed cells), in place within 20 um and unconnected
    clock tree: passed at every corner (slow 2.972 ns, skew 0.495 ns, routed)

Excerpt of the sign-off report:

.. code-block:: text

    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  frozen       4 of 4 items passed
    PASS  power        4 of 4 items passed, 443 s
    PASS  mutants      2 of 2 items passed, 468 s
    PASS  ir           2 of 2 items passed, 682 s
    PASS  rtl          7 of 7 items passed, 828 s
            note: not a full proof: 469 of 25017 compare points rest on 20000 random cycles
    PASS  lvs          12 of 12 items passed, 1090 s
    PASS  drc          3 of 3 items passed, 2085 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 23 s
    SIGNOFF PASS kediri_doa_lp: 31 passed; not applicable: rebuilt, levels, record

Main figures: full-load power 48.06 mW (goal at most 50.3 mW), of it 7.72 mW
in the clock tree, 20.38 mW in registers, 15.07 mW in logic and 4.90 mW in
the SRAMs; setup slack +0.236 ns and hold slack +0.091 ns; clock latency
2.67 ns and skew 0.414 ns as sign-off measures them; static drop 0.51%
(6.17 mV on VSS, 0.48% on VDD); 54,795 placed cells with the spares and
42,994 after synthesis; 0 router and 0 DRC violations; 3,179 detection
cycles and 5,510 cycles of latency.

The flow and sign-off agree: the flow's worst setup slack on the routed
layout is +0.16 ns against sign-off's +0.236 ns, a gap of 0.08 ns, and its
drop map (``make closure-lp``) reads 0.52% on VDD and 0.51% on VSS against
sign-off's 0.48% and 0.51%.

Left unchecked, as at the other levels: the macros' insides, the stricter
antenna deck, and the 469 compare points that ``rtl`` rests on random
cycles.

Three levels from one checkout, two at a time
---------------------------------------------

With ``SIGNOFF_JOBS`` at its new default of 2, we ran ``make signoff`` on a
fresh clone of e2f370d with an empty HOME, without ``--record``, so that each
level's ``record`` check compared its figures with ``runs/signoff.csv``. The
build inputs are those of 4b32162. Release 1.0 and the grade were signed off
side by side and ECO 1 after them, and the make target passed in 130
minutes:

.. code-block:: text

    build/kediri_doa/layout/final.def: OK
    build/kediri_doa_eco1/layout/final.def: OK
    SIGNOFF PASS kediri_doa: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS kediri_doa_150: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kediri_doa_eco1: 32 passed; not applicable: rebuilt, levels

Every recorded figure held within 2% (27 of 27 for release 1.0 and the
grade, 26 of 26 for ECO 1), every project check passed on all three
layouts, and the grade's routed DEF was the same as in the run below.

Three levels from one checkout: release 1.0, ECO 1 and the 150 MHz grade
------------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` now builds release 1.0, ECO 1 on its
database and the 150 MHz grade one after another, checks the two released
routed DEFs against ``signoff/release_defs.sha256``, and then signs off the
levels side by side. We ran it on a fresh clone of 4b32162 with an empty
HOME, with three sign-offs at once. The builds and the DEF check took about
18 minutes, and every routed DEF came out as in the working build:

.. code-block:: text

    build/kediri_doa/layout/final.def: OK
    build/kediri_doa_eco1/layout/final.def: OK

Release 1.0 and ECO 1 ended as before, the ECO now with its eight planted
faults caught:

.. code-block:: text

    SIGNOFF PASS kediri_doa: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS kediri_doa_eco1: 31 passed; not applicable: rebuilt, levels, record

Their figures did not move (release 1.0: +0.507 ns, +0.090 ns, 6.56 mV,
57.2 mW, 53,940 placed cells; ECO 1: +0.212 ns, +0.090 ns, 6.60 mV,
57.2 mW, 54,008), and their recorded rows are unchanged. The grade's
sign-off ran out of memory with the other two beside it. The kernel killed
its main process after its routing check (999 s), and the make target
failed, as it must, after the other two had passed. The whole run took 93
minutes. ``SIGNOFF_JOBS`` now defaults to 2. We then ran ``make
signoff-150 SIGNOFF_FLAGS=--record`` on the same build, alone, in 38
minutes. It ran the grade's project checks again, all passing, and then:

.. code-block:: text

    PASS  slack        63 of 63 items passed, 168 s
    PASS  frozen       4 of 4 items passed, 310 s
    PASS  drc          3 of 3 items passed, 2202 s
    PASS  faults       12 of 12 items passed, 33 s
    SIGNOFF PASS kediri_doa_150: 31 passed; not applicable: rebuilt, levels, record

The grade's figures are setup +0.238 ns, hold +0.082 ns, a drop of 0.60%
(7.16 mV), 62.8 mW at full load, 43,667 cells after synthesis and 54,444
placed, with no router violation and no DRC marker. ``runs/signoff.csv``
took the grade's 25 rows, and the rows of the other two levels did not
change ("150 MHz grade", in the run records).

ECO 1 signed off, both levels from one checkout
-----------------------------------------------

After the ECO stage began to keep the old nets that compute parts of the
new cones ("ECO 1, register path across resets"), we ran ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of 97d5f00 with an empty HOME. It
built release 1.0 from synthesis to the GDS, then ECO 1 on its routed
database, ran the project's checks on both layouts and signed off both, in
102 minutes.

.. code-block:: text

    SIGNOFF PASS kediri_doa: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS kediri_doa_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.0 gave every figure as before (setup +0.507 ns, hold +0.090 ns,
6.56 mV, 57.2 mW, 53,940 placed cells), and its recorded rows did not
change. ECO 1 added 511 cells, removed 443, resized and moved none and
rerouted 1,546 nets, inside its goals of 747, 697, 0, 0 and 1,854. Its
setup slack is +0.212 ns, hold +0.090 ns, the drop 0.55% (6.60 mV) and
power 57.2 mW, with 54,008 placed cells, no router violation and no DRC
marker. ``runs/signoff.csv`` took the ECO's new figures. Every project
check passed on both layouts, and the make target exited 0. The routed
DEFs of both levels were byte for byte those of the working build.
``signoff/pending`` is empty, so the checks deleted it.

Release 1.0 and ECO 1 from one checkout, first ECO stage
--------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` now signs off both levels: release
1.0 first, then ECO 1 on release 1.0's routed database. We ran it on a
fresh clone of d29bdd7 with an empty HOME, and updated the clone to b921755
before its ECO part began, so that the ECO took the renamed ``ack_err_q``
flop ("ECO 1, register path across resets"). Release 1.0's inputs are the
same in both commits. The run took 109 minutes.

.. code-block:: text

    SIGNOFF PASS kediri_doa: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN kediri_doa_eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Release 1.0 gave every figure as in the run on c2ffc69, and
``runs/signoff.csv`` kept its rows. ECO 1 passed every check but one of its
own goals: 2,132 nets rerouted against the 1,854 that the patched synthesis
predicts. Setup slack is +0.177 ns and hold +0.090 ns, the drop 0.55%
(6.62 mV), power 57.3 mW, with 54,008 placed cells and no DRC marker or
router violation. ``runs/signoff.csv`` now holds the ECO's figures too.
Every project check passed on both layouts. The make target exits nonzero,
because it asks SIGNOFF PASS of both.

Sign-off as a block
-------------------

The kit's density deck is written for a whole die. Its chip-level minima,
``TM2.c`` (25% TopMetal2) among them, are judged at the SoC over the
block's fill, so the block is signed off without it: ``[decks] density`` is
left off in ``signoff/kediri_doa.toml``, and the ``TM2.c`` row has left
``signoff/pending``. The main and extra rules still check every fill shape,
and LVS reads the GDS with the fill. The layout is that of 001541b, and
``make density`` keeps its figures and its TopMetal2 check.

We ran ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
c2ffc69 with an empty HOME. It built everything from synthesis to the GDS
with fill and the hand-off views, ran the project's own checks and then the
whole sign-off, in 59 minutes (40 of them in the DRC decks).

.. code-block:: text

    PASS  slack        63 of 63 items passed, 176 s
    PASS  ir           2 of 2 items passed, 884 s
    PASS  rtl          7 of 7 items passed, 899 s
    PASS  lvs          12 of 12 items passed, 1191 s
    PASS  drc          3 of 3 items passed, 2396 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 68 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kediri_doa: 30 passed; not applicable: frozen, rebuilt, levels, record

Before and after, on the same layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Density deck
     - Verdict
   * - 001541b
     - on
     - SIGNOFF OPEN, 29 passed, ``drc`` open on ``TM2.c``
   * - c2ffc69
     - off
     - SIGNOFF PASS, 30 passed

Every recorded figure came out as in the run on 001541b, and
``runs/signoff.csv`` did not change: setup slack +0.507 ns, hold slack
+0.090 ns, static IR drop 0.55% (6.56 mV), power 57.2 mW, 53,940 placed
cells, utilization 51.96%, 0 router violations and 0 DRC markers. The
project's own checks passed on the same build:

.. code-block:: text

    four-state PASS: control outputs known in all 554 samples, through reset and 400 clk cycles after
    scan-shift PASS: 8 chains (7363 flops) pass 2113 bits unchanged at 50.0 ns, measured lengths 1038 1040 1039 1039 1040 1040 1039 88
    gating PASS: 97.61% (7187/7363) in build/kediri_doa/synth/kediri_doa.v; 97.61% (7187/7363) in build/kediri_doa/layout/final.v
    sram-enable PASS: every macro within busy x 1.02, highest u_factor_ram0 with 6544 enabled against 7590 busy cycles
    power-ratios PASS: idle 10.0% of full load (limit 15%); quarter 32.8% of full load (limit 40%)
    density: TopMetal2 0.00% on the unfilled and the filled GDS

Sign-off with fill and density
------------------------------

We ran ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
001541b. It built everything from synthesis to the GDS with fill and the
hand-off views, ran the project's own checks, and then the whole sign-off
with the kit's density rules on (``[decks] density = true``) and the twelve
planted faults of ``signoff/faults.toml``. It took 59 minutes, 38 of them in
the DRC decks.

.. code-block:: text

    PASS  slack        63 of 63 items passed, 172 s
    PASS  electrical   28 of 28 items passed, 162 s
    PASS  clocks       24 of 24 items passed, 302 s
    PASS  power        4 of 4 items passed, 512 s
    PASS  ir           2 of 2 items passed, 754 s
    PASS  lvs          12 of 12 items passed, 1102 s
    OPEN  drc          3 of 4 items passed, 2263 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            at (1078.32, 794.68) in kediri_doa [open: tool: ...]
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 72 s
            note: 1 faults are planted only at a release
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kediri_doa (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, record

Every check passed except one density rule. ``TM2.c`` asks for 25%
TopMetal2 over the die, and the block draws none, since TopMetal2 belongs to
the SoC. The row in ``signoff/pending`` gives the reason, and ``make
density`` stands in for it ("Metal fill and density"). The goals include the
die area, 3,427,677 um2, inside its locked window.

Main figures: setup slack +0.507 ns (func and mbist, slow corner), hold
slack +0.090 ns (func and mbist, fast corner), clock latency 2.30 ns and
skew 0.258 ns as sign-off measures them, port skew 0.136 ns, static IR drop
0.55% (6.56 mV), power 57.2 mW over the full-load window (16.6 mW of it in
the clock tree), 53,940 placed cells, utilization 51.96%, 0 router
violations and one DRC marker, the open ``TM2.c``. ``runs/signoff.csv``
holds the recorded figures.

Against the run on 77bc248 below, setup slack rose from +0.253 to +0.507
ns and the drop fell from 1.03% to 0.55%. The grid change let every strap
reach a pad, and placement and repair came out differently on the new grid,
so the worst path moved from the Cholesky accumulators to the lanes' first
multiplier stage ("Closure at the signed-off layout").

The project's own checks on the same build:

.. code-block:: text

    four-state PASS: control outputs known in all 554 samples, through reset and 400 clk cycles after
    scan-shift PASS: 8 chains (7363 flops) pass 2113 bits unchanged at 50.0 ns, measured lengths 1038 1040 1039 1039 1040 1040 1039 88
    gating PASS: 97.61% (7187/7363) in build/kediri_doa/synth/kediri_doa.v; 97.61% (7187/7363) in build/kediri_doa/layout/final.v
    sram-enable PASS: every macro within busy x 1.02, highest u_factor_ram0 with 6544 enabled against 7590 busy cycles
    power-ratios PASS: idle 10.0% of full load (limit 15%); quarter 32.8% of full load (limit 40%)
    density: TopMetal2 0.00% on the unfilled and the filled GDS
    clock tree: passed at every corner (slow 2.367 ns, skew 0.287 ns)
    floorplan check: passed (utilization 52.0% on the final database)

Two runs before this one decided the fill and the grid. A DRC run with
``--only drc`` on the filled GDS of 4eb7313 failed ``TM1.b`` once: a via
that closed an edge segment stood 0.38 um above the end of a VDD strap that
stops at the core edge. Commit 001541b gives such straps no via. A first
clean-clone run of 06f8886, with the first fill, was stopped in DRC once
the coupling bound of that fill was known ("Metal fill and density").

Left unchecked: the macros' insides (the kit's black boxes in DRC and LVS)
and the stricter antenna deck that counts drivers joined only on a higher
metal. The ``rtl`` check proved all but 482 compare points in the lane
products, which rest on 20,000 random cycles, while ``equiv`` and the flow's
own two-step equivalence proof are complete.

Sign-off on the frozen outline
------------------------------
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
