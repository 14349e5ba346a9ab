Reset and BIST mend, releases 1.2 and 1.3
=========================================

Releases 1.1, 1.2 and 1.3 shared four faults in the RTL and the
constraints. Two of them could corrupt data after a core reset in traffic.
We mended them once, in ``eco/mend_rtl.patch`` and ``eco/mend_tb.patch`` on
top of ECO 1's patches, rebased the low-power patch on the mend, and laid
out the 150 MHz grade (release 1.2) and the low-power base (release 1.3)
anew from synthesis. Releases 1.0 and 1.1 do not take the change and are
withdrawn. Their frozen RTL, ECO script and configurations stay in the tree
and still build (``make signoff-10``, ``make signoff-eco1``).

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Fault
     - Cause
     - Mend
   * - A core reset can corrupt a steering table word
     - Flops with an asynchronous clear drove the SRAM macros' enable,
       write enable, address and data, so a core reset moved those pins
       inside the macro's setup window.
     - In every SRAM control the port state and the access flops take the
       core reset at a ``clk`` edge through their own synchronizer. The
       write, address, data and bit flops have no reset. The register
       file's steering request, table address and held low half take the
       reset at a ``clk`` edge too, so a table write in flight completes or
       is never made.
   * - A read cut short by a core reset can end OKAY with wrong data
     - The register file's held response crossed into ``pclk`` without a
       synchronizer and was cleared asynchronously by the ``clk`` domain's
       reset while the bridge could sample it.
     - The response has no reset and is loaded only during an access. A
       request that reaches the register file before the relink is left to
       the bridge, which gives it up with PSLVERR once it sees the relink.
       The other values that cross without a synchronizer, the bridge's
       held address, data and write flag, already have no reset and load
       only when a request starts, so an APB reset leaves them as they are.
   * - Entering BIST during a scan fires the scan sequencer's assertion
     - The assertion on unused factor bits judged words that were never
       read, because the SRAM wrappers refuse functional requests once the
       synchronized mode rises.
     - The assertion is judged only while BIST has not taken the banks. The
       design's other assertions (the Cholesky unit's write order, the
       hand-off's pointers, the scan's angle step) judge the units' own
       control state, not words read from a macro, and hold in the new
       BIST cases.
   * - The synchronized ``mbist_mode`` is timed in no mode
     - Case analysis held the synchronizer's output in func, shift and
       mbist, and the flow's repairs false-pathed it.
     - func leaves it free, shift and mbist hold the port, and the repairs
       time and repair its fan-out as an ordinary ``clk`` path.
       ``make mode-sync`` checks that its paths are timed for setup and
       hold in every mode, the twelve SRAM port switches and the scan hop
       among them.

Tests, before and after
-----------------------

The bench patch adds cases inside the existing runs, because the bench
holds its twelve runs: core resets across table writes and across scans,
each followed by a read-back of every steering table word; a sweep of core
resets across the acknowledge of a LOADING read at a 50 MHz ``pclk``; BIST
entry during a scan and exit during a covariance; and after each march a
read of two words of each steering bank, which must hold the background
that the march leaves ("Mutants", section Mutants of the mended RTL). Two
assertions were added to the RTL: the SRAM control checks that a macro's enable, write
enable, address and data change only at a ``clk`` edge, and the bridge
checks that the held response does not change while it may take it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - New bench
   * - ECO 1's RTL
     - the ``mbist`` run stops on the scan sequencer's factor-word
       assertion (``doa_scan.v`` line 439)
   * - ECO 1's RTL with the two new assertions alone
     - the new reset cases fire both assertions
   * - the mend, 150 MHz grade at 6.666 ns
     - all twelve runs pass
   * - the mend with the low-power patch
     - all twelve runs pass

``make mode-sync`` was seen to fail on the old constraints, with no timed
path from the synchronizer in any mode, and it is planted as the fault
``mode_sync_held`` in ``signoff/faults_mode.toml``, which each sign-off run
below caught.

Layout of the 150 MHz grade
---------------------------

The grade was laid out from synthesis with its settings unchanged. The mend
added 377 cells after synthesis (44,044 against 43,667) and 1,000 placed
cells (55,444 against 54,444). The routed tree's skew came to 0.549 ns at
the slow corner against the 0.55 ns that the check holds, because useful skew delays the
lanes' early leaves as before.

Clock tree of the low-power base
--------------------------------

The mended base missed the 3.0 ns insertion delay limit once routed. The
routed tree reached 3.125 ns at the slow corner, at the scan sequencer's
broadcast copies, against 2.844 ns at the clock-tree stage. The clock path
showed two causes:

- The trunk from the clk pin, behind the idle trunk gate, crosses the die
  as a chain of four buf_8 repeaters 480 to 500 um apart, each with a
  single load, because the tree's repeaters stood at most 500 um apart.
  Each routed hop carries 0.08 to 0.09 pF against 0.067 pF estimated and
  takes 0.17 to 0.19 ns.
- The router took some clock nets around congested Metal4 in the lanes'
  region. One net of the scan sequencer's tree, with a span of 612 um, was
  routed to 1,606 um and loaded its buf_8 with 0.257 pF against 0.100 pF
  estimated, which cost 0.17 ns. Nine clock nets were over 1.5 times their
  span.

Each attempt below started from the mended base's placed database, or from
its routed one where it changed only the routing or the routed tree, went
on through extraction, and was judged by the clock-tree check of the final
stage (``scripts/clock_tree_report.tcl``) at the slow corner. The slew aim,
the wire estimate and the two sizing attempts were run first, on the same
inputs, and their figures were not all kept.

.. list-table::
   :header-rows: 1
   :widths: 46 14 12 28

   * - Attempt
     - Insertion (ns)
     - Skew (ns)
     - Outcome
   * - mended base as built, repeaters up to 500 um
     - 3.125
     - 0.448
     - over the limit
   * - clock slew aim of 0.12 ns in place of 0.15 ns
     - 3.254
     - 
     - deeper tree, worse
   * - clock wire estimate set to Metal3's RC
     - 3.125
     - 0.448
     - no change, since the estimator prices clock wires by the layers they
       will take
   * - every buffer on the late paths sized up after routing
     - 
     - 
     - setup slack fell to -1.08 ns
   * - the buffers below the late branches' gates sized up after routing
     - 
     - 
     - too little gain; stopped on a cell that the last stage holds
   * - estimates from the extraction rules while the tree is built
     - 3.141
     - 0.482
     - no gain
   * - the router's own balancing of the routed tree
     - 3.464
     - 0.405
     - early sinks delayed, worse
   * - clock nets over 1.5 times their span rerouted with a length bound
     - 3.041
     - 0.365
     - nine nets back near their span, still over
   * - the same for nets over 1.15 times their span (67 nets)
     - 3.023
     - 0.345
     - still over
   * - every buffer between the trunk gate and the unit gates made buf_16
     - 2.954
     - 0.696
     - skew over the limit
   * - repeaters up to 1 mm apart
     - 2.705
     - 0.474
     - met, kept

With repeaters up to 1 mm apart the builder drives the trunk with buf_16
and needs two hops where it took four, and every sink comes about 0.4 ns
earlier. The tree has 2,098 buffers against 2,002 (1,203 buf_2 leaves
against 960). The flow's last stage read setup and hold slack of +0.17 and
+0.09 ns. The setting is the base's alone (``flow/settings_lp.tcl``), so
the grade's layout and the withdrawn releases' routed DEFs do not change.

Density
-------

The kit's density deck runs in every sign-off configuration again. On both
new layouts it passed every rule but ``TM2.c``, the die's 25% minimum of
TopMetal2, which the block leaves to the SoC. The row
``LEVEL:drc:rule/TM2.c`` in ``signoff/pending`` keeps it open as a fault of
the sign-off command for each level, and ``make density``, which fails on
any TopMetal2 drawn, stands in for it. The project's own density figures of
both final GDS files are in the fill record ("Metal fill and density",
section The density deck on releases 1.2 and 1.3).

Sign-off
--------

Both levels ran ``make LEVEL=... signoff THREADS=8 SIGNOFF_FLAGS=--record``
side by side on the working checkout, with the build that ``make`` made from
the content of commit 53bc504, in 43 minutes. Before them the grade ran once
in full with the bench before its background read: SIGNOFF OPEN with 30
checks passed, the same figures of the layout, and 28 of 30 mutants with
mutant 26 surviving. A pair of runs with the first version of that read was
stopped once mutant 26 was seen to survive again. The grade:

.. code-block:: text

    PASS  exceptions   3 of 3 items passed, 378 s
    PASS  slack        63 of 63 items passed, 202 s
    PASS  power        4 of 4 items passed, 578 s
    PASS  lvs          12 of 12 items passed, 862 s
    OPEN  drc          3 of 4 items passed, 1766 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            at (1078.32, 794.68) in kediri_doa [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 558 s
    PASS  faults       13 of 13 items passed, 60 s
    SIGNOFF OPEN kediri_doa_150 (not signed off): 30 passed; open: drc;
    not applicable: rebuilt, levels, record

and its project checks on the same build:

.. code-block:: text

    four-state PASS: control outputs known in all 554 samples, through reset and 400 clk cycles after
    scan-shift PASS: 8 chains (7396 flops) pass 2129 bits unchanged at 50.0 ns
    gating PASS: 97.17% (7187/7396)
    sram-enable PASS: every macro within busy x 1.02
    power-ratios PASS: idle 9.7% of full load (limit 15%); quarter 32.7% of full load (limit 40%)
    mode-sync PASS: the paths from u_mbist_mode_sync.stable$_DFF_PP0_ are timed for setup and hold
    in func, shift and mbist, 12 SRAM port switches and the scan hop among them
    clock tree: passed at every corner (slow 2.626 ns, skew 0.549 ns)

The base, with its own checks on the same build:

.. code-block:: text

    PASS  slack        63 of 63 items passed, 233 s
    PASS  power        4 of 4 items passed, 653 s
    OPEN  drc          3 of 4 items passed, 1739 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       14 of 14 items passed, 60 s
    SIGNOFF OPEN kediri_doa_lp (not signed off): 30 passed; open: drc;
    not applicable: rebuilt, levels, record

    power-ratios PASS: idle 1.4% of full load (limit 15%); quarter 27.1% of full load (limit 40%);
    idle 0.505 mW (limit 2.0 mW)
    wake PASS: 5 of 5 cases woke an idle engine (snapshot accesses core_reset apb_reset bist)
    spares PASS: 588 cells in 49 groups (1.08% of 54600 placed cells), in place within 20 um and unconnected
    mode-sync PASS: ... 12 SRAM port switches, the trunk gate's enable and the scan hop among them
    clock tree: passed at every corner (slow 2.705 ns, skew 0.474 ns)

The mutants check caught 29 of 30 and 19 of 20 at both levels. The base's
new survivor, 110, is judged in the mutants record.

Before and after, from the sign-off runs and the project's checks:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Release 1.2 before
     - Release 1.2 mended
     - Release 1.3 before
     - Release 1.3 mended
   * - Setup, hold slack (ns)
     - +0.238, +0.082
     - +0.315, +0.090
     - +0.236, +0.091
     - +0.294, +0.085
   * - Full-load power, sign-off (mW)
     - 62.80
     - 63.72
     - 48.06
     - 48.26
   * - Insertion delay, skew, slow (ns)
     - 2.539, 0.510
     - 2.626, 0.549
     - 2.972, 0.495
     - 2.705, 0.474
   * - Static drop, worse rail
     - 0.60%
     - 0.65%
     - 0.51%
     - 0.49%
   * - Cells after synthesis, placed
     - 43,667, 54,444
     - 44,044, 55,444
     - 42,994, 54,795
     - 43,143, 54,600
   * - Flops behind clock gates
     - 97.52%
     - 97.17%
     - 99.55%
     - 99.53%

A clean clone of 46beb83 rebuilt release 1.0, ECO 1 and both new layouts at
eight threads, and all four routed DEFs matched ``signoff/release_defs.sha256``.
Its filled GDS of release 1.3 differed from the working build's only in the
time stamps of the library and structure records (1,444 bytes, all in
BGNLIB and BGNSTR records).

Left unchecked: the macros' insides, which DRC and LVS treat as the kit's
black boxes, and the stricter antenna deck. The before-and-after bench
rows rest on runs of the bench, not on a sign-off of the old RTL with the
new bench.
