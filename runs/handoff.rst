Hand-off views, first look
==========================

We rebuilt the layout with ``make final views gds pictures THREADS=4`` from
the content of commit 09d6765, whose layout inputs are those of the sign-off
run, then ran ``make handoff-open THREADS=4`` at commit 9a27513 of this
branch. It collects the hand-off folder and opens the views once, as chip
integration would. The power reports in the folder come from the run recorded in
"Power on the routed netlist".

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
     - merged GDS
     - 76 MB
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
     - 4 to 5 kB
   * - ``full_load.rpt``, ``quarter.rpt``, ``idle.rpt``
     - power reports
     - 1 kB

The three SPEF files are one nominal extraction with the capacitance unit
scaled (1.12 at slow, 1.0 at typical, 0.88 at fast), so they differ only in
their header.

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
timer's latency report adds them in, with the 5% derates:

.. code-block:: text

    Clock clk      rise  2.038 (min)  2.395 (max) latency, 0.357 skew
    Clock pclk     rise  0.947 (min)  1.025 (max) latency, 0.078 skew

We timed the ports twice. With ideal clocks the timer puts the block's
registers on the clock edge and its clock pins the insertion delay earlier
(-1.92 ns at the clk pin for setup capture, -2.26 ns for launch), and the
SoC's flops sit on the edge. With propagated clocks the block's pins see the
edge after the clock port's driver, its registers the insertion delay from
the view, and the SoC's flops were set to the middle of the range (2.216 ns
for clk, 0.986 ns for pclk). Slack in ns at the slow corner:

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
     - 1.326
     - 0.707
     - 1.145
     - 0.526
     - ``snap_valid``
   * - snapshots out
     - 1
     - 1.122
     - 0.734
     - 0.941
     - 0.552
     - ``snap_ready``
   * - results in
     - 1
     - 1.332
     - 0.857
     - 1.151
     - 0.676
     - ``res_ready``
   * - results out
     - 66
     - 2.312
     - 0.688
     - 2.130
     - 0.506
     - ``res_data[55]``
   * - APB in
     - 47
     - 8.381
     - 0.475
     - 8.338
     - 0.432
     - ``psel``
   * - APB out
     - 34
     - 10.417
     - 0.409
     - 10.375
     - 0.366
     - ``prdata[16]``
   * - scan in
     - 8
     - 3.003
     - 0.685
     - 2.821
     - 0.634
     - ``scan_in[6]``
   * - test out
     - 10
     - 2.002
     - 0.708
     - 1.820
     - 0.527
     - ``scan_out[5]``
   * - resets, BIST mode
     - 3
     - 6.743
     - no check
     - 6.798
     - no check
     - ``rst_n``

Every interface meets its budget in both readings, and they agree within
0.18 ns. The propagated reading is the lower, because it places the SoC's
flops at the middle of the block's insertion range where the ideal one
lines them up with the block's registers exactly. The tightest port is
``snap_ready``, with 0.94 ns to spare on its 3.3 ns budget:

.. code-block:: text

    Startpoint: u_block (rising edge-triggered flip-flop clocked by clk)
    Endpoint: snap_ready (output port clocked by clk_soc)
                       0.07    0.07   clock network delay (propagated)
       0.01    0.10    4.98    5.05 ^ u_block/snap_ready (kediri_doa)
                       2.22    9.49   clock network delay (ideal)
                      -3.30    5.99   output external delay
                               0.94   slack (MET)

Hold at the APB outputs is the smallest, 0.37 ns at ``pslverr`` with a
minimum output delay of 0. ``test_mode`` and ``scan_en`` are held at 0 in
this mode and were not timed.

At the fast corner the latency report read 0.833 to 1.009 ns for ``clk``
and 0.394 to 0.428 ns for ``pclk``, and the SoC's flops were set to 0.921
and 0.411 ns. Slack in ns:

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
     - 2.808
     - 0.261
     - 2.720
     - 0.171
     - ``snap_last``
   * - snapshots out
     - 1
     - 2.804
     - 0.264
     - 2.715
     - 0.175
     - ``snap_ready``
   * - results in
     - 1
     - 2.651
     - 0.310
     - 2.562
     - 0.221
     - ``res_ready``
   * - results out
     - 66
     - 3.054
     - 0.251
     - 2.965
     - 0.163
     - ``res_data[12]``
   * - APB in
     - 47
     - 10.473
     - 0.154
     - 10.455
     - 0.136
     - ``pwdata[23]``
   * - APB out
     - 34
     - 11.304
     - 0.131
     - 11.286
     - 0.112
     - ``pslverr``
   * - scan in
     - 8
     - 3.719
     - 0.212
     - 3.630
     - 0.189
     -
   * - test out
     - 10
     - 3.410
     - 0.242
     - 3.321
     - 0.175
     -
   * - resets, BIST mode
     - 3
     - 6.913
     - no check
     - 6.928
     - no check
     -

Hold binds at the fast corner, with 0.11 to 0.22 ns left on every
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
lies on its pin, and the 12 supply labels sit on the 12 landing pads. A
first version walked every cell below the top for pin shapes and took 30
minutes, because each standard cell carries its own, so the check now reads
only the top cell's shapes (3 s).

Checks seen to fail
-------------------

Both scripts were run once on damaged copies of the views in
``/var/cache/wt_handoff_out``:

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
