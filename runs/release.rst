Releases
========

Release 1.3, the low-power base
-------------------------------

Release 1.3 is the low-power base, released at the content of e3f2a5d
with the layout of 98f2925.

First release run
~~~~~~~~~~~~~~~~~

After the four-level ``make signoff SIGNOFF_FLAGS=--record`` on the fresh
clone of f229c02 ("Four levels from one clean clone", in the sign-off
record), we ran ``signoff run signoff/kediri_doa_lp.toml --release --out``
on the base's build in that clone, with its reports in a folder of their
own. It took 43 minutes.

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 685 s
    PASS  lvs          12 of 12 items passed, 2015 s
    PASS  drc          3 of 3 items passed, 2194 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  faults       12 of 13 items passed, 373 s
            fail lane_gates_held_open: the command exited with 0 and did not print 'power-ratios FAIL: idle'
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL kediri_doa_lp (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

Every other check passed and the 26 recorded figures held within 2%, but
the release-only planted fault that holds the three lanes' clock gates open
was not caught. It expects the power-ratios check to fail on idle power, as
it did at releases 1.0 and 1.2 (idle 23.6% of full load there). At the base
the idle trunk gate stops the whole tree while the engine is idle, lane
gates included, so the power-ratios check read idle 1.2% and quarter rate
28.9% of full load with the fault planted, and passed.

What changed
~~~~~~~~~~~~

Commits 39b399c and e3f2a5d changed checks and the sign-off configuration,
and none of the RTL, constraints or flow (``runs/faults.rst``, "The
low-power base"):

- The gating check fails a clock gate whose enable is a constant. The base
  plants the lanes' gates held open under that check, in every run.
- The power-ratios check judges the base's idle standard-cell power against
  its 2.0 mW limit, and a release-only fault holds the trunk gate open
  under it.
- The power-ratio fault of releases 1.0 to 1.2 moved to a file of its own
  that their configurations include.

Second release run
~~~~~~~~~~~~~~~~~~

The clean clone was brought to e3f2a5d with ``git pull``. ``make
LEVEL=kediri_doa_lp`` for the GDS, views and layout checks rebuilt only the
critical-net list and the fill, because the Makefile had changed, and the
routed DEF kept its checksum (d7384c94...). The project's checks then
passed (``power-ratios PASS: idle 1.2% of full load (limit 15%); quarter
27.0% of full load (limit 40%); idle 0.443 mW (limit 2.0 mW)``), and
``signoff run signoff/kediri_doa_lp.toml --release --out`` took 42
minutes:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 1060 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 29 (all): ...doa_sram_control.v:94: u_factor_ram1.u_control.read_tail inverted in 'func_access | bist_access | read_tail', in the logic of u_factor_ram1.u_control.busy
            note: survivor 105 (control): ...doa_sram_control.v:94: u_steer_ram2.u_control.port_settled stuck at 0 in '~port_settled', in the logic of u_steer_ram2.u_control.busy
    PASS  frozen       4 of 4 items passed, 791 s
    PASS  lvs          12 of 12 items passed, 1994 s
    PASS  drc          3 of 3 items passed, 2161 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       14 of 14 items passed, 341 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS kediri_doa_lp: 32 passed; not applicable: rebuilt, levels

Release 1.3 is released. Every check passed, the frozen table held release
1.1's ports, pins, pin order and outline, the 26 recorded figures held
within 2% (power 48.056 mW, setup +0.236 ns, hold +0.091 ns), and all 14
planted faults were caught, among them the lanes' gates held open by the
gating check and the trunk gate held open by the power-ratios check
(idle 2.103 mW). The main and extra DRC rules had run clean in the
sign-off runs before it.

At a release the mutant check counts the design's own bench alone: 27 of
30 over all modules and 19 of 20 in control logic, against 28 of 30 and 20
of 20 with the wake bench in sign-off. The two mutants of the SRAM busy
term that the wake bench catches (29 and 105) survive the release bench,
because on it they only keep the trunk gate open longer, and release 1.0's
survivors 9 and 19 remain. The check passed with them.

Release 1.2, the 150 MHz grade
------------------------------

After ``make signoff-150 SIGNOFF_FLAGS=--record`` on the fresh clone of
4b32162 ("Three levels from one checkout"), we ran ``signoff run
signoff/kediri_doa_150.toml --release --out`` on the same build, with its
reports in a folder of their own. It took 25 minutes.

.. code-block:: text

    PASS  slack        63 of 63 items passed, 178 s
    PASS  frozen       4 of 4 items passed, 328 s
    PASS  rtl          7 of 7 items passed, 794 s
    PASS  drc          3 of 3 items passed, 1137 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       13 of 13 items passed, 361 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS kediri_doa_150: 32 passed; not applicable: rebuilt, levels

Release 1.2 is the 150 MHz grade, signed off at the content of 4b32162.
Every check passed, the frozen table held release 1.1's ports, pins, pin
order and outline, and the 27 recorded figures held within 2% of the
sign-off run. The release-only fault, the three lanes' gates held open,
was caught with ``power-ratios FAIL: idle 23.6% of full load (limit 15%);
quarter 43.0% of full load (limit 40%)``. The main and extra DRC rules had
run clean in the sign-off run before it.

Release 1.1, release 1.0 plus ECO 1
-----------------------------------

Signed off
~~~~~~~~~~

After the two-level ``make signoff SIGNOFF_FLAGS=--record`` on the fresh
clone of 97d5f00 ("ECO 1 signed off, both levels from one checkout"), we
ran ``signoff run signoff/kediri_doa_eco1.toml --release --out`` on the
same build, with its reports in a folder of their own. It took 16 minutes.

.. code-block:: text

    PASS  slack        63 of 63 items passed, 160 s
    PASS  frozen       7 of 7 items passed, 317 s
    PASS  rtl          7 of 7 items passed, 679 s
    PASS  drc          3 of 3 items passed, 978 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS kediri_doa_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1 is release 1.0 plus ECO 1, signed off at the content of
97d5f00. Every check passed, every goal of the ECO was met (511 cells
added, 443 removed, none resized or moved, 1,546 nets rerouted), and the
26 recorded figures held within 2% of the sign-off run. The ECO's
configuration lists no planted faults, so ``faults`` had nothing to judge
here; release 1.0's faults ran in its own sign-off in the same clone. The
kit's extra rules ran in the sign-off run and not here, as for release 1.0.

First ECO stage, not signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the two-level ``make signoff SIGNOFF_FLAGS=--record`` on the fresh
clone of d29bdd7 ("Release 1.0 and ECO 1 from one checkout, first ECO
stage"), we ran ``signoff run signoff/kediri_doa_eco1.toml --release --out``
on the same build, in 19 minutes.

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 348 s
    PASS  rtl          7 of 7 items passed, 812 s
    PASS  drc          3 of 3 items passed, 1151 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 2132 (at most 1854) [open: ...]
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL kediri_doa_eco1 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Release 1.1 at the content of commit b921755 was not signed off. Every
check passed, the recorded figures held within 2%, and only the ECO's own
goal on nets rerouted failed, which a release does not accept while it is
open ("ECO 1, register path across resets").

Release 1.0
-----------

Signed off
~~~~~~~~~~

After ``make signoff SIGNOFF_FLAGS=--record`` on the fresh clone of commit
c2ffc69 ("Sign-off as a block"), we ran ``signoff run
signoff/kediri_doa.toml --release --out`` on the same build, with its
reports in a folder of their own. It took 25 minutes.

.. code-block:: text

    PASS  slack        63 of 63 items passed, 174 s
    PASS  lvs          12 of 12 items passed, 1043 s
    PASS  drc          3 of 3 items passed, 1088 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       13 of 13 items passed, 398 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS kediri_doa: 31 passed; not applicable: frozen, rebuilt, levels

Release 1.0 is signed off at the content of c2ffc69. Its layout is that of
001541b. The thirteenth fault, the lanes' root clock gates held open, was
caught again by ``make power-ratios``, and every recorded figure lay within
2% of the sign-off run.

.. list-table::
   :header-rows: 1

   * - Release run
     - Density deck
     - Verdict
   * - on 001541b
     - on
     - SIGNOFF FAIL, 30 passed, ``drc`` failed on ``TM2.c``
   * - on c2ffc69
     - off
     - SIGNOFF PASS, 31 passed

The run on 001541b below is kept as the record of the deck's verdict on this
fill.

Release run with the density deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``make signoff SIGNOFF_FLAGS=--record`` on the fresh clone of commit
001541b ("Sign-off with fill and density"), we ran ``signoff run
signoff/kediri_doa.toml --release`` on the same build, with its reports in
a folder of their own. The release bars allow nothing open, run the planted
faults that wait for a release, and hold the main figures to
``runs/signoff.csv``. For a design of over 10,000 cells they leave out the
kit's extra DRC rules, which the sign-off run before it had passed. The run
took 28 minutes.

.. code-block:: text

    PASS  slack        63 of 63 items passed
    PASS  lvs          12 of 12 items passed
    FAIL  drc          3 of 4 items passed, 1232 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            at (1078.32, 794.68) in kediri_doa [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       13 of 13 items passed, 420 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL kediri_doa (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, levels

Thirty checks passed. The thirteenth fault, the three lanes' root clock
gates held open in a copy of the routed netlist, ran here for the first
time inside sign-off and was caught by ``make power-ratios`` (idle over its
15% limit). Every recorded figure lay within 2% of the sign-off run.

The one failure is the open item of that run, ``TM2.c``, which a release
does not accept. Its cause is the layer split, not the layout. The rule
asks for 25% TopMetal2 over the die, the specification gives TopMetal2 to
the SoC, and the locked limits end the block's layers at TopMetal1. Drawing
TopMetal2 fill in the block would take layer space that the SoC's grid and
routing own over the whole die, so we did not. The row in
``signoff/pending`` keeps it as the command's fault, and ``make density``
stands in for it: it fails if the block draws any TopMetal2.

That run therefore did not sign release 1.0 off. Apart from ``TM2.c``, every
release bar passed on the content of 001541b, and the same content meets
every target of the specification.
