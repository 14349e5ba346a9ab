Metal fill and density
======================

The block is handed over as a hard macro, so its GDS has to meet the kit's
density rules on its own. Until this run the sign-off DRC ran without them.
The fill is added to the GDS alone by ``scripts/fill_gds.py``, which ``make
gds`` runs after the stream (``unfilled.gds`` in, ``final.gds`` out). The
routed database, the DEF and the extraction never see it.

The figures below come from ``make gds density`` on the layout of commit
001541b, whose flow and fill inputs are those of the run in "Sign-off with fill
and density".

Fill design
-----------

- Fill shapes are squares and bars on the kit's fill datatype (22) of
  Metal1 to Metal5, TopMetal1 and Activ. Nothing is drawn on TopMetal2,
  which belongs to the SoC.
- Each layer is filled in passes from 4 um squares down to 1 um squares,
  each pass on what the last one left. Metal fill keeps 0.425 to 0.5 um from
  drawn metal against the rule's 0.42 um. TopMetal1 squares of 6 and 5 um
  fit between the 3 um straps with the rule's 3 um on each side.
- Fill keeps 2 um inside the die edge, 5 um clear of every signal pin on
  every layer, and 10 um clear of the twelve supply landing pads on Metal5
  and TopMetal1, where the SoC's TopMetal2 taps land.
- Metal1 to Metal4 and Activ stay 1 um off each SRAM, since the kit's
  macros block those layers. Metal5 and TopMetal1 are filled over them.
- Activ fill goes only where no cell stands (the margins, the macro halos
  and the channels without rows), 1.1 um from any cell and from GatPoly and
  Cont, and 1 um from NWell. No device layer is drawn over a cell.
- Clock nets and the nets of setup paths under 0.4 ns at the slow corner
  (2,271 nets, listed by ``scripts/critical_nets.tcl``) keep fill 0.8 um
  away on their own layer, and no fill stands over or under them on the
  layers next to theirs. Their wires are read from the routed DEF, whose
  shapes carry the net names.
- The die is cut into 200 um tiles that are filled side by side (eight
  processes, about three minutes). Every shape keeps half its space inside
  its tile, so shapes of neighbouring tiles keep the rule's distance.

Density before and after fill
-----------------------------

``scripts/density.py`` measures each layer over the die and over the kit's
800 um windows, stepped by 400 um, with the last row and column pulled back
inside the die. The limits are the kit's: Metal1 to Metal5 35 to 60% of the
die and 25 to 75% of any window, TopMetal1 25 to 70% of the die, Activ 35 to
55% of the die and 25 to 65% of any window, GatPoly at least 15%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Die before (%)
     - Die after (%)
     - Lowest window after (%)
     - Highest window after (%)
     - Fill added (um2)
   * - Activ
     - 30.58
     - 37.14
     - 35.88
     - 38.55
     - 224,696
   * - GatPoly
     - 21.49
     - 21.49
     - 19.71
     - 23.43
     - none
   * - Metal1
     - 24.34
     - 36.69
     - 32.47
     - 40.18
     - 423,402
   * - Metal2
     - 12.65
     - 39.54
     - 31.09
     - 44.91
     - 921,814
   * - Metal3
     - 14.41
     - 38.11
     - 26.01
     - 46.29
     - 812,556
   * - Metal4
     - 15.77
     - 40.60
     - 27.63
     - 47.23
     - 851,088
   * - Metal5
     - 10.62
     - 44.77
     - 26.42
     - 51.97
     - 1,170,566
   * - TopMetal1
     - 20.77
     - 36.90
     - 33.89
     - 37.95
     - 552,788
   * - TopMetal2
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - none

Before fill, sign-off's DRC with the density rules failed 73 markers
(``AFil.g``, ``M1.j`` to ``M5.j``, ``M1Fil.h`` to ``M5Fil.h``, ``TM1.c`` and
``TM2.c``; a probe run with ``--only drc`` on the layout of 09d6765). The
lowest window after fill is the centre window at (800, 400) um, which holds
the three lanes and the scan sequencer. Its routing is the densest of the
die and most of the critical wires pass through it, so Metal3 reaches only
26.0% there. The SRAMs do not limit any window: Activ and Metal1 to Metal4
inside the kit's macros count as drawn, and Metal5 and TopMetal1 are filled
over them.

TopMetal2
---------

Rule ``TM2.c`` asks for 25% TopMetal2 over the die. The block draws no
TopMetal2, as the specification reserves it for the SoC, which will route
and fill it over the block. The sign-off run on 001541b ran the kit's
density deck on the block and failed that rule alone. Every other density
rule passed with this fill, on every layer that the block draws.

The kit's density deck is written for a whole die, and its chip-level
minima (``TM2.c`` among them) are judged at the SoC, over the block's fill
and the SoC's own TopMetal2. The block's sign-off therefore runs without it
(``[decks] density`` is left off in ``signoff/kediri_doa.toml``), while the
main and extra rules still check every fill shape and LVS reads the GDS
with the fill. The deck's lines above stay as the record of this fill. A
later change of the fill is put through the deck once more as a record.

``make density`` keeps its figures by layer and window and fails when the
block draws any TopMetal2. It was seen to fail on a copy of
``unfilled.gds`` with one 10 um TopMetal2 square added (``density FAIL:
TopMetal2 drawn in ...``).

Coupling to the fill
--------------------

Floating fill adds capacitance that the extraction does not see. ``make
closure`` bounds it by extracting the routed layout a second time with every
fill shape of ``final.gds`` on a grounded net. Grounded fill couples more
than floating fill, whose charge is shared with its other neighbours, so the
figures are an upper bound. Both extractions use the flow's rules, which
read the worst setup slack about 0.23 ns below sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Fill
     - Setup paths, net capacitance
     - Worst setup slack, slow (ns)
     - Hold paths, net capacitance
     - Worst hold slack, fast (ns)
   * - none
     - 2,823.7 fF
     - +0.154
     - 445.1 fF
     - +0.083
   * - first design, no keep-out for critical nets
     - +13.9%
     - -0.189
     - +13.1%
     - +0.089
   * - final design
     - +8.3%
     - +0.006
     - +11.0%
     - +0.087

The capacitance is the sum over the nets of the ten worst paths, and the
largest single rise on the final fill is 19.8 fF on a 131.7 fF broadcast net
of the factor data. The first fill, which kept only 0.45 to 0.65 um from
every wire, took the flow's worst setup path to -0.19 ns in this bound,
which is why the critical nets now keep the fill off. With the final fill
the bound costs the worst path 0.148 ns and leaves +0.006 ns in the flow's
extraction. Sign-off reads the same path at +0.507 ns, so even grounded
fill would leave it about +0.36 ns there. Hold only
gains, since fill slows data more than the clock, whose nets keep the fill
away.

What was not checked
--------------------

- The bound treats fill as grounded. We did not extract the fill floating.
- The fill's effect on the clock tree was not timed apart from the paths
  above. Clock nets keep the fill away as critical nets do.
- Density was measured by our own script. The kit's density deck, run once
  by sign-off on this GDS, failed ``TM2.c`` alone, with every fill rule of
  the extra deck clean ("Sign-off with fill and density").

The density deck on releases 1.2 and 1.3
----------------------------------------

Sign-off runs the kit's density deck again on every level
(``[decks] density = true``). On the new layouts of releases 1.2 and 1.3,
signed off side by side at 53bc504 ("Reset and BIST mend"), it passed every
rule but ``TM2.c``, the die's 25% minimum of TopMetal2, with the same fill
script and settings as above. ``TM2.c`` stays open as a ``tool:`` row for
each level in ``signoff/pending``, and ``make density``, which fails on any
TopMetal2 drawn, stands in for it. Our own figures of the two final GDS
files:

.. code-block:: text

    release 1.2   die_%  window_min_%  window_max_%
    Activ         37.13     36.33     38.12
    GatPoly       21.40     19.42     23.36
    Metal1        36.19     31.51     38.44
    Metal2        38.22     28.22     44.51
    Metal3        37.43     25.33     44.96
    Metal4        40.54     28.06     46.99
    Metal5        44.61     26.12     50.53
    TopMetal1     37.30     35.20     38.16
    TopMetal2      0.00      0.00      0.00

    release 1.3   die_%  window_min_%  window_max_%
    Activ         36.53     35.08     37.97
    GatPoly       21.54     19.13     23.71
    Metal1        36.38     31.55     39.27
    Metal2        39.10     30.10     44.79
    Metal3        37.39     25.63     44.24
    Metal4        40.42     28.60     45.59
    Metal5        43.55     28.16     49.02
    TopMetal1     36.55     34.31     38.08
    TopMetal2      0.00      0.00      0.00

The withdrawn releases' layouts were held to the deck as well, with
``signoff run signoff/kediri_doa.toml --only drc`` and the same for ECO 1's
configuration, each with an ``--out`` of its own, on the GDS files that
``make gds`` and ``make eco1-gds`` built at 8135c94. Both ended with ``drc``
open on ``TM2.c`` alone (``3 of 4 items passed``).

The density deck on the table mend's layouts
--------------------------------------------

Releases 1.2 and 1.3 were laid out again with the table mend and signed off
side by side at 763047a ("Table access across a mode change"). The deck
again passed every rule but ``TM2.c`` on both. Our own figures of the two
final GDS files, from ``make density`` in those builds:

.. code-block:: text

    release 1.2   die_%  window_min_%  window_max_%
    Activ         36.92     35.94     38.32
    GatPoly       21.40     19.16     23.21
    Metal1        36.19     31.38     39.71
    Metal2        38.09     27.77     44.13
    Metal3        37.01     25.04     43.14
    Metal4        39.70     27.40     44.21
    Metal5        43.32     26.91     47.82
    TopMetal1     37.05     34.14     38.06
    TopMetal2      0.00      0.00      0.00

    release 1.3   die_%  window_min_%  window_max_%
    Activ         36.69     35.84     37.66
    GatPoly       21.57     20.14     22.87
    Metal1        35.27     30.34     36.82
    Metal2        39.63     30.49     43.81
    Metal3        37.99     25.81     42.62
    Metal4        40.60     28.20     45.57
    Metal5        45.50     27.81     50.74
    TopMetal1     37.10     35.44     37.47
    TopMetal2      0.00      0.00      0.00

Metal3's lowest window at release 1.2, 25.04% at (1200, 400), is 0.04
points above the kit's 25% window minimum.
