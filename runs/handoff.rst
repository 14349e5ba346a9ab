Hand-off views, first look
==========================

We ran ``make handoff-open THREADS=2`` at commit da1c98d, on the layout
of 4eb7313, and again with ``THREADS=4`` on the layout of 001541b, the one
of "Sign-off with fill and density". That layout differs from the first
only in one via of the power grid, and the second run printed the same
figures, which are the ones below. It collects the hand-off folder and
opens the views once, as chip integration would. The layout has the closed
Metal5 edge segments of the power grid and the metal and Activ fill in the
GDS. The power reports in the folder come from the run recorded in "Power
on the routed netlist".

Folder
------

``make handoff`` copies these files into ``build/kediri_doa/handoff/`` and
lists them in ``SHA256SUMS``:

.. list-table::
   :header-rows: 1
   :widths: 34 40 14

   * - File
     - Contents
     - Size
   * - ``final.odb``, ``final.def``
     - routed database and DEF
     - 120 MB, 75 MB
   * - ``final.gds``
     - merged GDS with metal and Activ fill
     - 106 MB
   * - ``final.v``
     - routed netlist
     - 10.7 MB
   * - ``kediri_doa_{slow,typ,fast}.spef``
     - parasitics for each corner
     - 80 MB each
   * - ``kediri_doa_{slow,typ,fast}.lib``
     - timing views
     - 0.7 MB each
   * - ``kediri_doa.lef``
     - abstract
     - 95 kB
   * - ``func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - constraints of the three modes
     - 3.8 to 4.8 kB
   * - ``full_load.rpt``, ``quarter.rpt``, ``idle.rpt``
     - power reports
     - 1 kB

The three SPEF files are one nominal extraction with the capacitance unit
scaled (1.12 at slow, 1.0 at typical, 0.88 at fast), so they differ only in
their header. The fill adds 30 MB to the GDS (76 MB before it). It is drawn
on the fill datatype (22) of Metal1 to Metal5, TopMetal1 and Activ, and
nothing is drawn on TopMetal2. The database, the DEF and the SPEF do not
contain it.

Abstract and timing views in an empty top
-----------------------------------------

A fresh router session (``scripts/handoff_top.tcl``) read the kit's own
technology and cell LEF and its slow cell Liberty
(``sg13g2_stdcell_slow_1p08V_125C``), then the block's LEF and slow view from
the hand-off folder. A second session did the same with the fast cell
Liberty (``sg13g2_stdcell_fast_1p32V_m40C``) and the fast view. Each wrote
a top with one port for each signal pin of the abstract, placed the block
100 um inside an empty die and timed the ports. The slow session printed:

.. code-block:: text

    placed u_block (kediri_doa) at 100.00 100.00 to 2256.64 1689.36 um in a die of 2356.64 x 1789.36 um
    blocked layers: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    pins: 226 (27 ports and buses in the top)
    LEF and Liberty agree on 224 signal pins
    constraints: 89 lines from func.sdc, 8 lines that name the block's cells or pins left out

The abstract read without a warning against the kit's technology LEF,
although the flow writes it against the platform's copy. The signal pins
carry antenna figures, a diffusion area on all 111 outputs and a gate area
on 110 of the 113 inputs. The three inputs without one (``paddr[1:0]``
and ``penable``) drive no gate in the netlist.

The top kept the clocks, port budgets, drivers, loads, derates and case
analysis of ``func.sdc``. It left out the sign-off command's clock-arrival
procedures, which the file sources, the case analysis on the BIST mode
synchronizer's output, and the six crossing exceptions on ``u_bridge``,
``u_regs`` and ``u_core_reset_state_sync``, all of which lie inside the
block. The port budgets there are relative to the block's mean register
clock arrival, so each clock got a virtual twin for the SoC's flops on the
far side of each interface.

The view carries the clock tree as clock-tree arcs on each clock pin. The
timer's latency report adds them in, with the 5% derates (rising edges):

.. code-block:: text

    Clock clk
      2.050   2.398 latency
              0.348 skew
    Clock pclk
      0.916   0.990 latency
              0.074 skew

We timed the ports twice. With ideal clocks the timer puts the block's
registers on the clock edge and its clock pins the insertion delay earlier,
and the SoC's flops sit on the edge. With propagated clocks the block's pins
see the edge after the clock port's driver, its registers the insertion
delay from the view, and the SoC's flops were set to the middle of the range
(2.224 ns for clk, 0.953 ns for pclk). Slack in ns at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 12 12 12 24

   * - Interface
     - Ports
     - Setup, ideal
     - Hold, ideal
     - Setup, propagated
     - Hold, propagated
     - Worst setup endpoint
   * - snapshots in
     - 50
     - 1.400
     - 0.723
     - 1.223
     - 0.546
     - ``snap_valid``
   * - snapshots out
     - 1
     - 1.273
     - 0.754
     - 1.096
     - 0.577
     - ``snap_ready``
   * - results in
     - 1
     - 1.380
     - 0.856
     - 1.203
     - 0.678
     - ``res_ready``
   * - results out
     - 66
     - 2.332
     - 0.667
     - 2.155
     - 0.490
     - ``res_data[53]``
   * - APB in
     - 47
     - 8.372
     - 0.475
     - 8.332
     - 0.435
     - ``psel``
   * - APB out
     - 34
     - 10.421
     - 0.408
     - 10.380
     - 0.368
     - ``prdata[16]``
   * - scan in
     - 8
     - 2.986
     - 0.677
     - 2.810
     - 0.636
     - ``scan_in[3]``
   * - test out
     - 10
     - 1.906
     - 0.737
     - 1.729
     - 0.615
     - ``scan_out[5]``
   * - resets, BIST mode
     - 3
     - 7.360
     - no check
     - 7.419
     - no check
     - ``presetn``

Every interface meets its budget in both readings, and they agree within
0.18 ns. The propagated reading is the lower, because it places the SoC's
flops at the middle of the block's insertion range where the ideal one
lines them up with the block's registers exactly. The tightest port is
``snap_ready``, with 1.10 ns to spare on its 3.3 ns budget:

.. code-block:: text

    Startpoint: u_block (rising edge-triggered flip-flop clocked by clk)
    Endpoint: snap_ready (output port clocked by clk_soc)
                       0.07    0.07   clock network delay (propagated)
       0.01    0.06    4.83    4.90 v u_block/snap_ready (kediri_doa)
                       2.22    9.50   clock network delay (ideal)
                      -3.30    6.00   output external delay
                               1.10   slack (MET)

Hold at the APB outputs is the smallest, 0.37 ns at ``pslverr`` with a
minimum output delay of 0. ``test_mode`` and ``scan_en`` are held at 0 in
this mode and were not timed. The reset group's worst endpoint is now
``presetn``, and its slack is larger than the 7.0 ns maximum delay because
the slow view gives that pin a setup arc of -0.44 ns.

At the fast corner the latency report read 0.841 to 1.019 ns for ``clk``
and 0.385 to 0.418 ns for ``pclk``, and the SoC's flops were set to 0.930
and 0.401 ns. Slack in ns:

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 12 12 12 24

   * - Interface
     - Ports
     - Setup, ideal
     - Hold, ideal
     - Setup, propagated
     - Hold, propagated
     - Worst hold endpoint
   * - snapshots in
     - 50
     - 2.825
     - 0.276
     - 2.735
     - 0.185
     - ``snap_last``
   * - snapshots out
     - 1
     - 2.872
     - 0.266
     - 2.782
     - 0.176
     - ``snap_ready``
   * - results in
     - 1
     - 2.676
     - 0.317
     - 2.586
     - 0.227
     - ``res_ready``
   * - results out
     - 66
     - 3.068
     - 0.239
     - 2.978
     - 0.148
     - ``res_data[13]``
   * - APB in
     - 47
     - 10.472
     - 0.156
     - 10.454
     - 0.139
     - ``pwdata[14]``
   * - APB out
     - 34
     - 11.304
     - 0.131
     - 11.287
     - 0.113
     - ``pslverr``
   * - scan in
     - 8
     - 3.715
     - 0.210
     - 3.624
     - 0.193
     -
   * - test out
     - 10
     - 3.387
     - 0.242
     - 3.297
     - 0.187
     -
   * - resets, BIST mode
     - 3
     - 7.173
     - no check
     - 7.189
     - no check
     -

Hold binds at the fast corner, with 0.11 to 0.23 ns left on every
interface. The SoC's flops were set to the block's insertion delay at each
corner separately. A SoC tree that tracks the block's tree less closely
from corner to corner eats into this margin, most of all on the APB and
result outputs.

GDS against the abstract
------------------------

``scripts/gds_pins.py`` read the GDS with KLayout's Python module and took
the pin and label layers from the platform's layer map:

.. code-block:: text

    top cell kediri_doa, bounding box 0 0 2156.64 1589.36 um
    LEF kediri_doa, size 2156.64 x 1589.36 um, origin 0 0, 224 signal and 2 supply pins
    GDS labels: 236 on 226 names
    gds-pins PASS: outline and all 226 pins agree

Each LEF pin shape has a pin shape of its own in the top cell, every label
lies on its pin, and the 12 supply labels sit on the 12 landing pads. The
GDS read here is the filled one, and the outline and pins agree as they did
before the fill. A
first version walked every cell below the top for pin shapes and took 30
minutes, because each standard cell carries its own, so the check now reads
only the top cell's shapes (3 s).

Checks seen to fail
-------------------

Both scripts were run once on damaged copies of the views of the layout
of 09d6765, before the grid change and the fill, in
``/var/cache/wt_handoff_out``. They were not repeated on the final views:

.. code-block:: text

    # LEF with the height raised to 1590 and mbist_done renamed mbist_ok
    gds-pins FAIL: bounding box 0 0 2156.64 1589.36 against the LEF's 0 0 2156.64 1590;
        1 LEF pins without a label, such as mbist_ok; 1 labels of no LEF pin, such as mbist_done
    # LEF with the clk pin moved by 10 um
    gds-pins FAIL: 1 labels outside their pin's shapes, such as clk;
        1 LEF pin shapes without a pin shape in the GDS, such as clk on Metal4
    # no LEF
    gds-pins FAIL: [Errno 2] No such file or directory: '.../missing.lef'
    # top session, LEF with mbist_done renamed
    Error: handoff_top.tcl, 84 LEF and Liberty differ: only in the LEF mbist_ok, only in the Liberty mbist_done
    # top session, func.sdc naming snap_rdy for snap_ready
    Error: handoff_top.tcl, 121 the constraints do not fit the top: ... port 'snap_rdy' not found.

Each ended with exit status 1. Before the pin comparison was added, the
renamed pin passed the top session with reader warnings alone.

``make handoff`` stops when a power report is not from the routed netlist.
With the first line of ``idle.rpt`` changed by hand to name the
``scan_stitch`` netlist, it printed
``build/kediri_doa/power/idle.rpt is not from the routed netlist`` and
failed, and with the report restored it passed with the same checksums.

Not looked at
-------------

- The typical view was not opened.
- The views are written from the func constraints alone. The shift and
  mbist modes are not in them, and the SoC must time its test paths on the
  block's netlist and SPEF or take the block's sign-off for them.
- The top has no wire between its ports and the block's pins, and no
  parasitics were read. The DEF, the routed database and the SPEF were
  copied and checksummed but not opened.
- The fill was not looked at here beyond the pin comparison. Its density
  and its coupling to the wires are in "Metal fill and density".
- TopMetal2 over the block was not checked from the SoC's side. The block
  draws none, and the kit's minimum of 25% (TM2.c) is left to the SoC.

Release 1.3, the low-power base
-------------------------------

We ran ``make handoff-open-lp`` and ``make abstract-lp`` with
``THREADS=8`` on a build of commit 7fd4fcf in the working checkout, whose
routed DEF is byte for byte the signed-off one (SHA-256 beginning
``d7384c94``), and ``make handoff-open-eco1`` on the same checkout for
release 1.1's figures. The folder holds the files listed above and the
nine power reports, full load, quarter rate and idle at the slow, typical
and fast corners. The abstract comparison printed ``lef PASS: outline
2156.64x1589.36 um and 226 pins in the same order, layers and shapes``
against release 1.1's, and the GDS comparison ``gds-pins PASS: outline and
all 226 pins agree``.

After the release run at e3f2a5d, ``make LEVEL=kediri_doa_lp THREADS=8
handoff handoff-open`` on that run's build, in the clean clone, gave the
same hand-off folder (DEF, netlist, abstract, Liberty views and the nine
power reports byte for byte the working checkout's), the same logs of the
opened top at both corners, no interface with a negative slack and
``gds-pins PASS``.

The clock latency at the block's pins is later than release 1.1's, because
the tree's buffers are sized to their loads and the trunk gate stands
ahead of it:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``clk`` at the block's pins
     - Release 1.1
     - Release 1.3
   * - slow view, rise
     - 2.059 to 2.400 ns
     - 2.478 to 2.978 ns
   * - fast view, rise
     - 0.843 to 1.019 ns
     - 1.016 to 1.213 ns
   * - SoC flops placed at (slow, fast)
     - 2.229, 0.931 ns
     - 2.728, 1.115 ns

With the SoC's flops balanced to the block's insertion delay, the slack in
ns at the slow corner was:

.. code-block:: text

    interface           ports      setup       hold  worst setup endpoint
    snapshots in           50      1.598      0.533  u_block/snap_valid
    snapshots out           1      1.265      0.571  snap_ready
    results in              1      1.220      0.562  u_block/res_ready
    results out            66      2.188      0.357  res_data[33]
    APB in                 47      8.066      0.385  u_block/psel
    APB out                34     10.401      0.435  prdata[1]
    scan in                 8      2.846      0.480  u_block/scan_in[0]
    test out               10      1.102      0.685  scan_out[2]
    resets, BIST mode       3      6.358    untimed  u_block/rst_n
    interfaces with a negative slack: 0

At the fast corner hold was least at the APB inputs, 0.119 ns, and no
interface had a negative slack in either reading. The typical view was not
opened, as for release 1.0.
