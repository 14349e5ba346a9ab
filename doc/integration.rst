Kediri-DOA integration
======================

Kediri-DOA goes into the radar SoC as a hard macro in IHP SG13G2. It takes
the CFAR block's snapshots on ``clk`` (137.5 MHz), returns angle peaks to
the point-cloud buffer on the same clock, and is set up over APB on
``pclk`` (50 MHz, asynchronous). Its function, ports and registers are in
the Kediri-DOA specification and the Kediri-DOA interface description.
These notes give what chip integration needs to place, power, clock, time
and test it. ``make handoff`` collects every view of a level into its
``handoff/`` folder with a list of SHA-256 checksums.

Two releases are offered, and both take the same place in the SoC: release
1.2, a 150 MHz grade, and release 1.3, a low-power base at 137.5 MHz. They
share the die, outline, pins and supply pads of release 1.0, which these
notes describe first, and differ from it in the register path, timing, the
clock tree and power, as the sections at the end give. Releases 1.0 and 1.1
are withdrawn, because a core reset in traffic can corrupt a steering table
word or end a read OKAY with wrong data. ``make LEVEL=kediri_doa_150
handoff`` and ``make LEVEL=kediri_doa_lp handoff`` collect each release's
views into ``build/kediri_doa_150/handoff/`` and
``build/kediri_doa_lp/handoff/``.

Figures in the sections up to "Views" were measured on release 1.0's layout
(commit c2ffc69, "Sign-off as a block" in the run records), whose die, pins,
supply pads and grid the two releases keep. Power figures there are from
"Power on the routed netlist" and those seen from the SoC's side from
"Hand-off views, first look". Each release's own timing, tree and power
figures are in its section.

Abstract
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 2156.64 x 1589.36 um (3,427,677 um2), origin at the lower left
       corner (0, 0)
   * - Core
     - 2132.64 x 1523.34 um, from (12.00, 34.02)
   * - Blocked layers
     - Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1, each over the
       whole die
   * - Free for the SoC
     - TopMetal2, over the whole die
   * - Fill
     - Metal1 to Metal5, TopMetal1 and Activ on datatype 22, floating,
       none on TopMetal2
   * - Signal pins
     - 224, on the west, south and east edges, none on the north
   * - Supply pins
     - ``VDD`` and ``VSS``, six TopMetal1 landing pads each

The SoC may route over the block on TopMetal2 only. Every signal pin is a
rectangle at the die edge, 0.2 um wide and 0.72 um deep, on Metal2 to
Metal5. The LEF carries antenna figures for every signal pin (a gate area
on 110 inputs and a diffusion area on all outputs), so the SoC's antenna
check can count the block's side of each net.

The GDS carries metal and Activ fill on the kit's fill datatype (22) of
Metal1 to Metal5, TopMetal1 and Activ. The fill keeps 2 um inside the die
edge, 5 um clear of every signal pin and 10 um clear of the twelve landing
pads on Metal5 and TopMetal1, where the SoC's TopMetal2 taps land. It
floats, and the DEF, the database and the SPEF do not contain it. With the
fill, every layer that the block draws meets the kit's density limits over
the die and over each 800 um window, as measured in "Metal fill and
density" (section Density before and after fill).

The block meets the kit's density rules on every layer that it draws. The
kit's density deck runs in every sign-off, and on the layouts of releases
1.2 and 1.3 it failed only TM2.c ("Table access across a mode change",
section Sign-off). The block draws no
TopMetal2, which belongs to the SoC over the whole die. The SoC runs the
density deck at chip level, where its own TopMetal2 routing, supply taps and
fill must bring TM2.c to 25% over the block's area.

The table below was printed by ``scripts/lef_pins.py`` from the LEF of the
hand-off build. Bits of one bus on one side are one row, with the number of
bits on each layer and the span of their centres along the edge, measured
from the die's south edge for the west and east sides and from its west
edge for the south side. The LEF gives each bit's exact shape.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 33 30

   * - Side
     - Pin
     - Dir
     - Layer
     - Centre along the edge (um)
   * - west
     - ``snap_data[47:0]``
     - input
     - Metal3 (47), Metal5 (1)
     - 778.26 to 932.82
   * - west
     - ``snap_valid``
     - input
     - Metal3
     - 951.30
   * - west
     - ``snap_ready``
     - output
     - Metal3
     - 955.50
   * - west
     - ``snap_last``
     - input
     - Metal3
     - 960.54
   * - south
     - ``clk``
     - input
     - Metal4
     - 300.00
   * - south
     - ``rst_n``
     - input
     - Metal2
     - 300.00
   * - south
     - ``paddr[11:0]``
     - input
     - Metal2 (6), Metal4 (6)
     - 300.96 to 1525.92
   * - south
     - ``penable``
     - input
     - Metal2
     - 301.92
   * - south
     - ``scan_in[7:0]``
     - input
     - Metal2 (4), Metal4 (4)
     - 301.92 to 2025.12
   * - south
     - ``mbist_mode``
     - input
     - Metal2
     - 758.88
   * - south
     - ``scan_out[7:0]``
     - output
     - Metal2 (7), Metal4 (1)
     - 1040.16 to 1090.08
   * - south
     - ``scan_en``
     - input
     - Metal2
     - 1056.48
   * - south
     - ``mbist_done``
     - output
     - Metal2
     - 1179.36
   * - south
     - ``prdata[31:0]``
     - output
     - Metal2 (25), Metal4 (7)
     - 1453.92 to 1519.20
   * - south
     - ``test_mode``
     - input
     - Metal2
     - 1453.92
   * - south
     - ``presetn``
     - input
     - Metal2
     - 1459.68
   * - south
     - ``pclk``
     - input
     - Metal2
     - 1476.96
   * - south
     - ``mbist_fail``
     - output
     - Metal2
     - 1479.84
   * - south
     - ``psel``
     - input
     - Metal2
     - 1484.64
   * - south
     - ``pready``
     - output
     - Metal2
     - 1493.28
   * - south
     - ``pslverr``
     - output
     - Metal2
     - 1503.84
   * - south
     - ``pwrite``
     - input
     - Metal4
     - 1518.24
   * - south
     - ``pwdata[31:0]``
     - input
     - Metal2 (16), Metal4 (16)
     - 1522.08 to 1557.60
   * - east
     - ``res_data[63:0]``
     - output
     - Metal3 (47), Metal5 (17)
     - 769.02 to 874.86
   * - east
     - ``res_last``
     - output
     - Metal3
     - 852.18
   * - east
     - ``res_ready``
     - input
     - Metal3
     - 862.26
   * - east
     - ``res_valid``
     - output
     - Metal3
     - 865.62

Pins by side: west 51, south 106, east 67, north 0.

Supply
------

The block has one supply, ``VDD`` at 1.2 V nominal, and ``VSS``. The
landing pads below are each rail's only pins. They sit on the ends of the
TopMetal1 strap pairs at 1/6, 1/2 and 5/6 of the core width, on the south
and the north edge. Along each edge a 10 um Metal5 segment of each rail
runs over the whole span of that rail's vertical straps (3 um at a 33 um
pitch), across the macro halos too, and joins the pads to every strap. The
coordinates were printed by the same script from the LEF:

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 22 14

   * - Rail
     - Layer
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - ``VDD``
     - TopMetal1
     - 350.86, 34.02
     - 364.86, 48.02
     - 14 x 14
   * - ``VDD``
     - TopMetal1
     - 1061.90, 34.02
     - 1075.90, 48.02
     - 14 x 14
   * - ``VDD``
     - TopMetal1
     - 1772.94, 34.02
     - 1786.94, 48.02
     - 14 x 14
   * - ``VDD``
     - TopMetal1
     - 350.86, 1543.36
     - 364.86, 1557.36
     - 14 x 14
   * - ``VDD``
     - TopMetal1
     - 1061.90, 1543.36
     - 1075.90, 1557.36
     - 14 x 14
   * - ``VDD``
     - TopMetal1
     - 1772.94, 1543.36
     - 1786.94, 1557.36
     - 14 x 14
   * - ``VSS``
     - TopMetal1
     - 367.02, 34.02
     - 381.02, 48.02
     - 14 x 14
   * - ``VSS``
     - TopMetal1
     - 1078.06, 34.02
     - 1092.06, 48.02
     - 14 x 14
   * - ``VSS``
     - TopMetal1
     - 1789.10, 34.02
     - 1803.10, 48.02
     - 14 x 14
   * - ``VSS``
     - TopMetal1
     - 367.02, 1543.36
     - 381.02, 1557.36
     - 14 x 14
   * - ``VSS``
     - TopMetal1
     - 1078.06, 1543.36
     - 1092.06, 1557.36
     - 14 x 14
   * - ``VSS``
     - TopMetal1
     - 1789.10, 1543.36
     - 1803.10, 1557.36
     - 14 x 14

The SoC must place a TopMetal2 tap of its own grid over each of the twelve
pads, joined to the pad by a TopVia2 array that fills as much of the
14 x 14 um as the rules allow, with ``VDD`` taps over ``VDD`` pads and
``VSS`` taps over ``VSS`` pads. The project's drop map and sign-off's IR
check both feed each rail through its six pads as ideal sources, so a pad
left without a tap, or a small via array, breaks the assumption behind the
figure below.

Static IR drop has a budget of 2% at 1.25 times full-load power, shared
between the block and the SoC. Sign-off's ``ir`` check read 6.56 mV
(0.55%) on this layout. The project's own drop map of the same layout
(``make closure``, "Closure at the signed-off layout", section Static drop)
reads 10.5 mV (0.88%) on ``VDD`` and 10.2 mV (0.85%) on ``VSS``, against
19.5 and 60.1 mV before the edge segments were closed over the macro halos.
We take the map, the more pessimistic of the two, for the split. Static drop
scales with current, so the worse rail's figure at full load is scaled by
1.25:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - At full load
     - At 1.25 x full load
     - Source
   * - Block, pads to cells (``make closure``, ``VDD``)
     - 0.88% (10.5 mV)
     - 1.09% (13.1 mV)
     - measured, scaled
   * - SoC, supply to the taps
     - 0.72% (8.7 mV)
     - 0.91% (10.9 mV)
     - left of the budget
   * - Total
     - 1.60% (19.2 mV)
     - 2.00% (24.0 mV)
     - budget

The SoC therefore has 0.91% (10.9 mV) at 1.25 times full load, or 0.72% at
full load, from its supply down to the block's pads. Sign-off's power check
gave 57.2 mW over the full-load window on this layout, which is 48 mA from
1.2 V, or 60 mA at 1.25 times full load, about 8 and 10 mA a pad if the
pads share it evenly. The sharing between pads was not measured.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 46

   * - Clock
     - Period
     - Pin
     - Relation
   * - ``clk``
     - 7.272 ns
     - south edge, 300.00 um
     - core clock, shared with the CFAR block and the point-cloud buffer
   * - ``pclk``
     - 20 ns
     - south edge, 1476.96 um
     - asynchronous to ``clk``

Declare the two clocks asynchronous to each other in the SoC's
constraints. Every crossing between them lies inside the block and is
synchronized there.

The ``clk`` tree inside the block, SRAM clock pins included, as the check
of the routed tree measured it on extracted parasitics in the sign-off run
on the content of commit 001541b:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Insertion delay
     - Skew
     - Limit
   * - slow_1p08V_125C
     - 2.367 ns
     - 0.287 ns
     - 3.0 ns, 0.6 ns
   * - typ_1p20V_25C
     - 1.489 ns
     - 0.192 ns
     -
   * - fast_1p32V_m40C
     - 1.000 ns
     - 0.143 ns
     -

Sign-off's own clock check read 2.30 ns of latency and 0.258 ns of skew at
the slow corner in the same run. The CFAR block's flops that launch the
snapshots and the point-cloud buffer's flops that take the results must be
balanced to the block's insertion delay, because the port budgets below
assume that the flops on both sides of each interface see the same clock
edge.

The timing views carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the ``clk`` and ``pclk`` pins, and every
setup, hold and clock-to-output arc already includes it. With the 5% timing
derates, the timer's latency report on the slow view in the empty top read
2.050 to 2.398 ns for ``clk`` and 0.916 to 0.990 ns for ``pclk``, and on
the fast view 0.841 to 1.019 ns and 0.385 to 0.418 ns. The SoC's
tree builder must take these arcs as the sink's insertion delay, or the pin
must be given a matching latency by hand. With ideal clocks the timer puts
the block's registers on the clock edge and its clock pins that much
earlier, which gives the balanced case directly.

Port budgets
------------

Each budget is the share of the period that the SoC takes outside the
block, measured from the balanced clock edge. The block was closed against
these budgets, drivers and loads in the func and mbist modes, and every
minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 14 18 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver, load
     - Slack seen at the top (slow)
   * - ``snap_valid``, ``snap_data``, ``snap_last``, ``snap_ready``
     - clk
     - 3.3 ns
     - 3.3 ns
     - sg13g2_buf_2, 10 fF
     - 1.223 ns in, 1.096 ns out
   * - ``res_ready``, ``res_valid``, ``res_data``, ``res_last``
     - clk
     - 3.6 ns
     - 3.6 ns
     - sg13g2_buf_2, 20 fF on outputs
     - 1.203 ns in, 2.155 ns out
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``
     - pclk
     - 8.0 ns
     - 8.0 ns
     - sg13g2_buf_2, 10 fF
     - 8.332 ns in, 10.380 ns out
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``mbist_done``, ``mbist_fail``
     - clk
     - 2.909 ns
     - 2.909 ns
     - sg13g2_buf_2, 10 fF
     - 2.810 ns in, 1.729 ns out
   * - ``scan_in[7]``, ``scan_out[7]``
     - pclk
     - 8.0 ns
     - 8.0 ns
     - sg13g2_buf_2, 10 fF
     - included in the row above
   * - ``rst_n``, ``presetn``, ``mbist_mode``
     - none
     - maximum delay 7.0 ns, no hold check
     -
     - sg13g2_buf_2
     - 7.419 ns

The slack column is the worst setup slack of each group when the slow view
was timed in an empty top with propagated clocks and the SoC's flops at the
middle of the block's insertion range. The reset row's slack is larger
than its 7.0 ns maximum delay because the slow view gives ``presetn`` a
setup arc of -0.44 ns. Hold binds on the fast view, timed the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Hold slack, fast
     - Hold slack, slow
   * - snapshots in, out
     - 0.185 ns, 0.176 ns
     - 0.546 ns, 0.577 ns
   * - results in, out
     - 0.227 ns, 0.148 ns
     - 0.678 ns, 0.490 ns
   * - APB in, out
     - 0.139 ns, 0.113 ns
     - 0.435 ns, 0.368 ns
   * - test ports in, out
     - 0.193 ns, 0.187 ns
     - 0.636 ns, 0.615 ns

The SoC's flops were balanced to the block at each corner separately. Any
mismatch between the SoC's tree and the block's from one corner to another
comes out of the 0.11 ns left at the fast corner, so the SoC's side of the
APB and result interfaces needs a tree that tracks the block's, or hold
margin of its own. The test ports take 40% of the period of
their chain's clock. In scan shift every port is timed at 20 ns of the
50 ns period.

Resets and start-up
-------------------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each asserts asynchronously and is released through a two-flop
synchronizer, so both clocks must run for the release to take effect. While
the ``clk`` side reads as reset in ``pclk``, every APB access ends with
PSLVERR after at most one wait state. The order below is the one the
testbench uses, and it follows the start-up sequence of the interface
description (section "Steering tables"):

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Assert ``rst_n`` and ``presetn`` with ``clk`` and ``pclk`` running,
       ``test_mode``, ``scan_en`` and ``mbist_mode`` low.
   * - 2
     - Release ``presetn`` and ``rst_n`` in either order. The testbench
       releases ``presetn`` first.
   * - 3
     - Wait for the release to pass the synchronizers. After ``presetn``
       the bridge answers nothing for 2 ``pclk`` cycles and starts nothing
       for 7. An access refused with PSLVERR while the core still reads as
       reset has no effect and can be repeated.
   * - 4
     - With CONTROL.RUN at 0, write LOADING and THRESHOLD and load the
       1,024 steering table words (TABLE_ADDR, then TABLE_DATA_LO and
       TABLE_DATA_HI for each word, the address incrementing itself).
   * - 5
     - Set CONTROL.RUN. ``snap_ready`` then rises and the CFAR block may
       send.

The tables keep their contents through both resets, so a later reset needs
only steps 1 to 3 and 5. Memory BIST overwrites them. The interface
description (section "Where requests meet") gives the outcome of a reset
that meets traffic or an APB access.

Test
----

The block has full scan in 8 chains, 7,363 flops in all. The scan-shift
check of the sign-off run flushed all eight chains on the final netlist at
50 ns:

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 20 20

   * - Chain
     - Clock
     - Length
     - Input
     - Output
   * - 0
     - clk
     - 1,038
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - clk
     - 1,040
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - clk
     - 1,039
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - clk
     - 1,039
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - clk
     - 1,040
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - clk
     - 1,040
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - clk
     - 1,039
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - pclk
     - 88
     - ``scan_in[7]``
     - ``scan_out[7]``

The chains never mix clocks, and none ends on a synchronizer's first stage.
The tester shifts them at 20 MHz on both ``clk`` and ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Use
   * - ``test_mode``
     - Static, high for the whole test. It makes both reset pins bypass
       their synchronizers, so the tester controls the resets directly.
   * - ``scan_en``
     - High while the chains shift. It is also the test enable of every
       clock gate, which then passes the clock.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chain inputs and outputs.

Only the shift mode has constraints of its own (``shift.sdc``, 50 ns on
both clocks, ``test_mode`` and ``scan_en`` at 1). The capture cycle with
``test_mode`` high and ``scan_en`` low has no constraints and was not
timed, and the project has no ATPG patterns for the block.

Memory BIST runs a March C- test on all twelve SRAMs at once, at the
functional clock. It is timed in the mbist mode (``mbist.sdc``, 7.272 ns).

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Port
     - Dir
     - Use
   * - ``mbist_mode``
     - in
     - Asynchronous, synchronized into ``clk``. High starts the march and
       holds ``snap_ready`` low. It may rise at any time, and a detection
       in flight may then be lost.
   * - ``mbist_done``
     - out
     - Rises when the march has finished, 2,572 ``clk`` cycles after
       ``mbist_mode`` rises (the testbench's mbist run in sign-off's
       ``bench`` check).
   * - ``mbist_fail``
     - out
     - High with ``mbist_done`` if any macro failed. MBIST_FAIL_MAP gives
       one bit for each macro.

To return to function, lower ``mbist_mode``, apply a core reset, reload the
steering tables and set RUN.

Power
-----

Standard-cell and macro power at the typical corner (``typ_1p20V_25C``)
with the typical extraction, on the routed netlist with activity from the
simulator over each run's window (``make power-ratios``):

.. list-table::
   :header-rows: 1
   :widths: 16 26 24 12 11 11

   * - Run
     - Window (clk cycles)
     - Detection rate
     - Total
     - Cells
     - Clock tree
   * - full load
     - 47,685, back to back
     - 43,250 a second (one every 3,179 cycles)
     - 50.32 mW
     - 45.42 mW
     - 16.77 mW
   * - quarter rate
     - 50,864
     - 10,810 a second (one every 12,716 cycles)
     - 15.29 mW
     - 14.91 mW
     - 7.31 mW
   * - idle
     - 19,999, RUN set
     - none
     - 4.55 mW
     - 4.55 mW
     - 4.04 mW

Idle is 10.0% and the quarter rate 32.8% of full-load cell power, against
limits of 15% and 40%. Sign-off's own power check read 57.2 mW over the
same full-load window, on all pins and with the macros, and the supply
figures above use that value.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - View
     - Corner or content
     - Opened with
   * - ``kediri_doa_slow.lib``
     - slow_1p08V_125C cells and SRAMs, SPEF capacitance x 1.12, func mode
     - the router's timer, in an empty top with the kit's slow Liberty
   * - ``kediri_doa_typ.lib``
     - typ_1p20V_25C, SPEF x 1.0, func mode
     - not opened
   * - ``kediri_doa_fast.lib``
     - fast_1p32V_m40C cells, fast_1p32V_m55C SRAMs, SPEF x 0.88, func
       mode
     - the router's timer, in an empty top with the kit's fast Liberty
   * - ``kediri_doa.lef``
     - abstract, pins and blockages
     - the router, against the kit's technology and cell LEF
   * - ``final.gds``
     - merged layout with metal and Activ fill on datatype 22, top cell
       ``kediri_doa``
     - KLayout's Python module, outline and pins against the LEF
   * - ``final.v``, ``final.def``, ``final.odb``
     - routed netlist, DEF and database
     - not opened
   * - ``kediri_doa_{slow,typ,fast}.spef``
     - parasitics of each corner
     - not opened
   * - ``func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - constraints of the three modes
     - ``func.sdc`` in the empty top, its clocks and port budgets
   * - ``full_load.rpt``, ``quarter.rpt``, ``idle.rpt``
     - power reports
     - read by ``make power-ratios``

The SDC files source the sign-off command's clock-arrival procedures for
the reference of their port budgets, and they name the block's own cells
and pins. The SoC takes their clocks and port budgets and leaves the rest
out, as the empty top did.

These figures are estimates:

- The timing views carry the func mode alone. The shift and mbist modes
  were timed flat inside the block by sign-off and are not in any view.
- The slack seen at the top rests on the abstract and the slow and fast
  timing views, with no wire between the top's ports and the block's pins.
- The three SPEF files are one nominal extraction with the capacitance
  scaled, not the kit's own corner extractions.
- The SPEF and the timing views do not see the fill. Its coupling was
  bounded by a second extraction with the fill grounded, which left the
  worst setup path at +0.006 ns in the flow's own extraction (itself below
  sign-off's) and raised hold slack ("Metal fill and density",
  section Coupling to the fill).
- Power is at the typical corner only, and the typical view is the only
  typical timing. Neither was checked against a slow or fast figure.
- The IR split rests on the project's drop map, not on sign-off, whose
  figure for this layout was not recorded. It assumes that static drop
  scales in proportion to load and that every pad gets a tap of its own.
- The clock-tree table comes from the project's check of the routed tree,
  not from sign-off, whose clock check reads the slow corner alone.

Register path
-------------

Releases 1.2 and 1.3 carry three changes of the register path over release
1.0: ECO 1 ("ECO 1, register path across resets" in the run records), the
reset and BIST mend ("Reset and BIST mend") and the table mend ("Table
access across a mode change"). Nothing changes at the pins
or in the abstract. Software sees these differences, which the interface
description gives ("Where requests meet"):

- After power-on and after every core reset, the register path relinks
  before it serves an access. An access that meets the relink ends with
  PSLVERR and has no effect, and one set up after it waits with PREADY low.
  The start-up sequence therefore reads CAPABILITY until it answers OKAY.
- After an APB reset alone, the first access waits with PREADY low until
  the register file has answered a flush, and is then served.
- A response that a core reset cuts short ends with PSLVERR, never OKAY.
- The steering tables keep their contents through a core reset, and a table
  write in flight when the reset falls completes or is never made, so no
  reload is needed after a core reset.
- A table access that meets a rise or fall of ``mbist_mode`` completes
  normally, or ends with PSLVERR and has no effect.

These hold at any pclk up to 50 MHz.

Release 1.2 (150 MHz grade)
---------------------------

Release 1.2 is the same function implemented for a 6.666 ns ``clk`` ("150
MHz grade" and "Reset and BIST mend", in the run records). It drops into
release 1.0's place in the SoC floorplan without a change:

- The die, the outline, the 224 signal pins with their order, layers and
  shapes, and the six TopMetal1 landing pads of each rail are release
  1.0's. ``make abstract-150`` compares the LEF abstract with ECO 1's, whose
  pins are release 1.0's, in outline and in all 226 pins, and sign-off's
  frozen table holds ports, pins, pin order and outline to ECO 1's routed
  DEF. The LEF differs only in the antenna figures of its pins, because the
  wires inside are new.
- Software sees the register path above.
- The APB, snapshot and result budgets keep their absolute delays, the test
  ports take 40% of the new period (2.666 ns), and ``pclk`` stays at 20 ns.

What changes is timing, the tree and power. ``make handoff-150`` collects
the views into ``build/kediri_doa_150/handoff/``, with the SDC files from
``constraints/kediri_doa_150/``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (withdrawn)
     - Release 1.2
     - Source
   * - ``clk`` period
     - 7.272 ns
     - 6.666 ns
     - constraints
   * - Crossing bound
     - 7.0 ns
     - 6.6 ns
     - constraints
   * - Insertion delay, slow, typ, fast
     - 2.367, 1.489, 1.000 ns
     - 2.710, 1.732, 1.185 ns
     - clock-tree check, routed
   * - Skew, slow, typ, fast
     - 0.279, 0.188, 0.140 ns
     - 0.510, 0.333, 0.233 ns
     - clock-tree check, routed
   * - ``clk`` latency in the views, slow and fast
     - 2.050 to 2.398, 0.841 to 1.019 ns
     - 2.199 to 2.716, 0.953 to 1.188 ns
     - empty top (``make handoff-open-150``)
   * - Full-load power, sign-off
     - 57.2 mW
     - 65.6 mW
     - sign-off ``power``
   * - Full-load cell power, typical
     - 45.4 mW
     - 52.6 mW
     - ``make power-ratios``
   * - Static drop, full load
     - 0.55%
     - 0.72%
     - sign-off ``ir``

The skew is larger because the lanes' first product registers sit behind
useful-skew buffers. The latest sink is one of them, and the check of the
routed tree holds skew under 0.55 ns. The CFAR block's and the point-cloud
buffer's flops must be balanced to the block's insertion delay, about
2.46 ns at the slow corner (the middle of 2.199 and 2.716 ns) and 1.07 ns at
the fast one. In the empty top with that balance, every interface kept a
positive slack at both corners. The tightest were ``res_ready`` in, at
+0.69 ns of setup at the slow corner, and the APB inputs and ``res_data``
out, at +0.11 ns of hold at the fast corner.

Full load is about 15% higher than release 1.1's, of which the faster
clock gives about 9%, and the idle and quarter-rate runs come to 10.9% and
33.5% of it.
The supply figures above scale with it, and the drop stays far inside its
limit.

Release 1.3 (low-power base)
----------------------------

Release 1.3 is the 137.5 MHz product built for less power ("Power
recovery", "Reset and BIST mend" and "Table access across a mode change",
in the run records): the same function and detection rate, with sign-off's
full-load power at 47.4 mW against 57.2 mW for release 1.1 and idle
standard-cell power at 0.45 mW against 4.55 mW. It drops into release 1.0's place without a change:

- The die, the outline, the 224 signal pins with their order, layers and
  shapes, and the supply pads are release 1.0's. ``make abstract-lp``
  compares the LEF abstract with ECO 1's in outline and in all 226 pins,
  and sign-off's frozen table holds ports, pins, pin order and outline to
  ECO 1's routed DEF.
- Software sees the register path above, with the same cycle counts in
  every bench run as release 1.2.
- The constraints are release 1.0's, in ``constraints/kediri_doa_lp/``.

What changes is the clock tree, power, the timing views and the spares.
``make handoff-lp`` collects the views into ``build/kediri_doa_lp/handoff/``.

An idle trunk gate sits in the first row above the ``clk`` pin, and the
whole tree hangs behind it but for 20 flops. It closes one cycle after the
engine, the register file's handshake and every wake term have gone quiet,
and opens on the next snapshot beat, APB access, reset or ``mbist_mode``
(the specification, section "Idle trunk gate"). The SoC sees
no difference at the ports: ``snap_ready`` stays low while the engine
sleeps, as it did while the intake's own gate was closed, and the first
beat after an idle gap waits two cycles. ``scan_en`` opens the gate in
shift. The tree's buffers are sized to their loads, so it is deeper and
slower than release 1.1's, with buf_16 repeaters up to 1 mm apart on its
trunk.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (withdrawn)
     - Release 1.3
     - Source
   * - Insertion delay, slow, typ, fast
     - 2.367, 1.489, 1.000 ns
     - 2.582, 1.673, 1.137 ns
     - clock-tree check, routed
   * - Skew, slow, typ, fast
     - 0.279, 0.188, 0.140 ns
     - 0.359, 0.249, 0.192 ns
     - clock-tree check, routed
   * - Full-load power, sign-off
     - 57.2 mW
     - 47.4 mW
     - sign-off ``power``
   * - Full load, slow, typical, fast (with SRAMs)
     - 41.8, 50.3, 61.8 mW
     - 34.3, 40.8, 49.7 mW
     - ``make power-corners``, ``make power-ratios``
   * - Quarter rate, slow, typical, fast
     - 12.7, 15.3, 18.8 mW
     - 8.6, 10.1, 12.3 mW
     - the same
   * - Idle, slow, typical, fast
     - 3.7, 4.6, 5.6 mW
     - 0.41, 0.45, 0.56 mW
     - the same

The CFAR block's and the point-cloud buffer's flops must be balanced to the
new insertion delay. Opened in an empty top (``make handoff-open-lp``),
the slow view puts ``clk`` at the block's pins 2.223 to 2.587 ns after the
port, so the SoC's flops sit at 2.405 ns against 2.229 ns for release 1.1,
and at 1.043 ns against 0.931 ns at the fast corner. Every interface then
has positive setup and hold slack, the least 0.846 ns of setup
(``snap_ready`` out) and 0.376 ns of hold (APB in) at the slow corner, and
0.119 ns of hold (APB in) at the fast corner. ``pclk`` sits at 0.997 ns. The hand-off folder holds the power reports of the three runs at
the typical corner and, as ``*.slow.rpt`` and ``*.fast.rpt``, at the other
two. The supply current at full load falls with the power, so the drop and
the pads' current stay inside what release 1.1 needed.

Spare cells
~~~~~~~~~~~

Release 1.3 carries 588 spare cells for a later change in metal alone, in
49 groups on a grid of about 194 by 190 um over the standard-cell area,
clear of the macro halos. A group holds one each of sg13g2_nand2_2,
sg13g2_nor2_2, sg13g2_and2_2, sg13g2_or2_2, sg13g2_xor2_1, sg13g2_inv_2,
sg13g2_mux2_2 and sg13g2_sdfrbpq_1, with three sg13g2_tielo and one
sg13g2_tiehi that tie every input (the flop's RESET_B high, every other input
low) and leave every output open. Names start with ``spare_`` followed by
the group, such as ``spare_x03_y04_inv``. The flop is a scan flop on no
chain with its clock tied, so a fix can take it into a chain. The places
are listed in ``doc/spare_places_lp.csv``, which ``make spare-places-lp``
writes from the routed DEF, and ``make spares-lp`` checks that every spare
is there, in place and unconnected.
