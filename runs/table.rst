Table access across a mode change
=================================

A table access that met a change of ``mbist_mode`` could end OKAY without
having reached its steering bank, at releases 1.2 and 1.3 alike. A
TABLE_DATA_HI read that met the rise of the mode returned the word of the
read before it, and a TABLE_DATA_HI write that met its fall answered OKAY
and was lost. We mended it once, in ``eco/table_rtl.patch`` and
``eco/table_tb.patch`` on top of the reset and BIST mend, and laid out both
releases anew from synthesis with their settings unchanged.

Cause and mend
--------------

The register file decides whether the table is reachable from the
synchronized mode in its decode cycle, and its steering request reaches the
bank a cycle later. The SRAM wrapper takes a functional request only while
its port is settled, which stops in the cycle in which the synchronized
mode rises and comes back three cycles after it falls (drain, hold, run).
A request outside that window was dropped without a report, so the register
file answered it as if the macro had served it. For a read, the capture
phase then loaded the wrapper's capture flop, which still held the last
word read from that bank.

Each wrapper now drives ``func_dropped``, a request that it did not take,
in the request cycle. The four steering banks pass it to the register file,
which then sets PSLVERR in the commit phase, keeps TABLE_ADDR and returns
zero on a read, as for a refused access. The dropped request made no macro
access, so a write answered PSLVERR has no effect.

The other functional requesters were gone through in the same way. The
intake, the covariance and Cholesky units, the scan sequencer and the peak
search may lose a detection that meets the mode change, which the interface
allows for both the rise and the fall ("Where requests meet", rows Entering
BIST and Leaving BIST), and none of them waits on a response that a drop
could withhold. Their wrappers leave the new output open. The march needs
no report either: it starts only once every port has switched, stops when
the mode falls, and compares only the reads that a port took.

Tests, before and after
-----------------------

The bench patch adds two sweeps to the ``mbist`` run, after its other
cases, with RUN at 0 and the engine idle. The mode changes from 15 to
92.5 ns after the setup of the access, in steps of 3.1 ns, so the change
meets the decode at every phase of ``clk``:

- 26 reads of TABLE_DATA_HI with the mode rising, each after a read of
  another word of the same bank. An OKAY must carry the word's high half.
- 26 writes of TABLE_DATA_HI after the march, with the mode falling and the
  low half held from before the march. After the core reset, an OKAY word
  must read back as written and a PSLVERR word must hold the march's
  background.

After each access, TABLE_ADDR must have moved on after an OKAY and kept its
value after a PSLVERR. Each case lets the march run to its end and leaves
with a core reset and the relink, so the ``mbist`` run grew from 1.17 to
2.2 ms of simulated time. The simulator ran the sweeps of 763047a on each
RTL below:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL and ``clk`` period
     - Reads, rise
     - Writes, fall
   * - reset and BIST mend, 6.666 ns
     - 2 of 26 fail (46.0, 52.2 ns)
     - 4 of 26 fail (36.7 to 46.0 ns)
   * - reset and BIST mend with the low-power patch, 7.272 ns
     - 2 of 26 fail (73.9, 77.0 ns)
     - 6 of 26 fail (33.6 to 49.1 ns)
   * - table mend, 6.666 ns
     - 26 pass, 13 PSLVERR
     - 26 pass, 19 PSLVERR
   * - table mend with the low-power patch, 7.272 ns
     - 26 pass, 21 PSLVERR
     - 26 pass, 20 PSLVERR
   * - table mend whose PSLVERR still increments TABLE_ADDR, 6.666 ns
     - 2 of 26 fail (46.0, 52.2 ns)
     - 4 of 26 fail (36.7 to 46.0 ns)

The first version of the sweeps (622ca9c) did not read TABLE_ADDR back,
and the copy whose PSLVERR still increments it passed them. The read-back
was added in 763047a.

Layout
------

Both releases were laid out anew from synthesis with their settings
unchanged (``make LEVEL=kediri_doa_150 final``, ``make LEVEL=kediri_doa_lp
final``), and the flow gave the same routed DEFs at 7 and 8 threads. A
clean clone of 622ca9c rebuilt all four routed DEFs byte for byte, release
1.0's and ECO 1's unchanged. The first sign-off of each level failed the
planted faults check on three messages: the long-chain and skipped-link
faults were caught, but their expected messages named the old layouts'
chain counts, which each level's configuration gives. With the new counts
(d7e2edd), ``--only faults`` caught 13 of 13 and 14 of 14. A second pair
of full runs was stopped when the bench gained the TABLE_ADDR read-back,
and both levels were signed off again in full at 763047a.

No ECO or metal change was made on the earlier layouts of releases 1.2 and
1.3, so the new layouts leave no script or patch behind.

Sign-off
--------

Both levels ran ``make LEVEL=... signoff THREADS=8 SIGNOFF_FLAGS=--record``
side by side on the working checkout, with the build that ``make`` made from
the content of commit 763047a, in 40 minutes. The grade:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 138 s
    PASS  slack        63 of 63 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 449 s
    PASS  mutants      2 of 2 items passed, 523 s
    PASS  power        4 of 4 items passed, 598 s
    OPEN  drc          3 of 4 items passed, 1816 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  faults       13 of 13 items passed, 31 s
    SIGNOFF OPEN kediri_doa_150 (not signed off): 30 passed; open: drc;
    not applicable: rebuilt, levels, record

    power-ratios PASS: idle 10.9% of full load (limit 15%); quarter 33.5% of full load (limit 40%)
    gating PASS: 97.17% (7187/7396)
    clock tree: passed at every corner (slow 2.710 ns, skew 0.510 ns)

The base, with its own checks on the same build:

.. code-block:: text

    PASS  slack        63 of 63 items passed, 216 s
    PASS  power        4 of 4 items passed, 616 s
    OPEN  drc          3 of 4 items passed, 1770 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  faults       14 of 14 items passed, 32 s
    SIGNOFF OPEN kediri_doa_lp (not signed off): 30 passed; open: drc;
    not applicable: rebuilt, levels, record

    power-ratios PASS: idle 1.2% of full load (limit 15%); quarter 27.1% of full load (limit 40%);
    idle 0.446 mW (limit 2.0 mW)
    wake PASS: 5 of 5 cases woke an idle engine (snapshot accesses core_reset apb_reset bist)
    spares PASS: 588 cells in 49 groups (1.09% of 54041 placed cells), in place within 20 um and unconnected
    clock tree: passed at every corner (slow 2.582 ns, skew 0.359 ns)

Every project check passed at both levels, as did ``make handoff
handoff-open``: no interface has a negative slack, and all 226 pins agree
with the GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Release 1.2 before
     - Release 1.2 now
     - Release 1.3 before
     - Release 1.3 now
   * - Setup, hold slack (ns)
     - +0.315, +0.090
     - +0.224, +0.091
     - +0.294, +0.085
     - +0.409, +0.089
   * - Full-load power, sign-off (mW)
     - 63.72
     - 65.56
     - 48.26
     - 47.37
   * - Insertion delay, skew, slow (ns)
     - 2.626, 0.549
     - 2.710, 0.510
     - 2.705, 0.474
     - 2.582, 0.359
   * - Static drop, worse rail
     - 0.65%
     - 0.72%
     - 0.49%
     - 0.51%
   * - Wire length (m)
     - 3.47
     - 3.62
     - 3.52
     - 3.38
   * - Cells after synthesis, placed
     - 44,044, 55,444
     - 43,974, 54,967
     - 43,143, 54,600
     - 43,181, 54,041

The mend adds a few gates, so the differences come from a new placement
and tree. The grade's worst setup path now runs inside one SRAM wrapper,
from the BIST compare's expected bit to its fail flop (``u_factor_ram1``),
at +0.224 ns, and its wires grew by 4.4%, which raised full-load power by
1.8 mW and the idle share from 9.7% to 10.9%. The base's wires shrank by
3.9%. The new path, from the mode synchronizer through a wrapper's drop
report to the TABLE_ADDR gate and the error flop, has +2.76 ns of setup
slack at the grade and +2.31 ns at the base (sign-off's slow func timing). The "before" columns are the
sign-off runs at 53bc504 ("Reset and BIST mend").

Not checked
-----------

- The sweeps move the mode across TABLE_DATA_HI accesses alone, reads at
  the rise and writes at the fall. Writes at the rise, whose word the march
  then overwrites, and reads of TABLE_DATA_LO, which take the same path,
  were not swept.
- No mutant of either level fell on the drop report or its use. The RTL
  before the mend and the copy above stand for the two mutants that matter
  most.
- Releases 1.0 and 1.1 have the same register file and wrapper structure
  and were not simulated with the sweeps.
