150 MHz grade
=============

The grade is release 1.1's function, the frozen RTL with ECO 1's patch,
implemented anew from synthesis at a 6.666 ns core clock in release 1.1's
die, outline, pins and supply pads. Three lanes take 3,179 cycles a
detection, so at 150 MHz the engine gives 47,190 detections a second
against the 47,000 of the scope. ``make LEVEL=kediri_doa_150`` runs the main
rules for it in ``build/kediri_doa_150/``, and ``make TARGET-150`` does the
same after building release 1.0 and ECO 1. Release 1.0's and release 1.1's
routed DEFs rebuild byte for byte (``make release-defs``).

What the flow does differently for the grade (``flow/settings.tcl``,
section 150 MHz grade):

- Constraints in ``constraints/kediri_doa_150/``, written by
  ``scripts/grade_constraints.py`` from release 1.0's: clk at 6.666 ns, the
  test ports at 40% of it (2.666 ns), and every crossing and asynchronous
  input bounded by 6.6 ns. The other port budgets keep their absolute
  delays.
- Synthesis, placement, repair and every report read the platform's cell
  Liberty, which sign-off reads, and the kit's SRAM files. After the RC
  script, which sets the placement estimates, each stage puts the LEF's
  layer and via resistances back into the database.
- The floorplan copies every signal pin of release 1.1's routed DEF, shape
  and place. Macros and grid come from the same settings as before.
- Useful skew after global routing, ahead of its repair
  (``flow/useful_skew.tcl``).
- A stage on the routed database sizes the drivers that the final
  extraction still finds past a limit (``flow/fix.tcl``).
- The clock-tree check holds skew at 0.55 ns, inside the 0.6 ns target.

No RTL change was needed. Synthesis gave 43,667 cells, and the
layout 54,444 placed.

Paths at the first placement
----------------------------

``make path-classes-150`` reports the classes of paths that the grade's
budgets name, on the stitched placement (ideal clocks, placement
estimates), after the clock tree and repair, and on the routed layout
(extracted, slow corner with capacitance x 1.12). Worst slack of each class
(ns):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - Placed
     - Clock tree
     - Routed
   * - SRAM outputs into their capture flops, worst of 12 banks
     - +0.455 (steering 2)
     - +0.586 (intake 0)
     - +0.563 (intake 0)
   * - Factor read data into the capture flops
     - +0.628
     - +0.733
     - +0.784
   * - Capture flops into the broadcast copies
     - +1.109
     - +0.566
     - +0.200
   * - Broadcast copies into the first products
     - +0.466
     - +0.612
     - +0.272
   * - Broadcast copies into the rest of the lanes
     - +0.086
     - +0.607
     - +0.151
   * - Steering elements into the lanes
     -
     -
     - +0.148
   * - First products into the lanes' next stage
     - +0.617
     - +0.689
     - +0.290
   * - Paths that leave the lanes (results into the spectrum buffer)
     - +4.183
     - +4.040
     - +4.117
   * - Cholesky operand registers
     - +0.562
     - +0.617
     - +0.470
   * - pclk to clk, bridge into the core (6.6 ns bound)
     - +1.908
     - +2.144
     - +1.936
   * - Held address into the response (ECO 1's path)
     - +2.343
     - +2.424
     - +2.254
   * - clk to pclk, register file into the bridge (6.6 ns bound)
     - +4.474
     - +5.056
     - +5.060

The steering class was added to the report after the first route, where
it held the worst path, so it has no placed figures.

Every class is positive from the first placement on, so no RTL fallback was
needed:

- SRAM outputs. About 0.46 ns is left for wire and skew at the first
  placement and 0.56 ns on the routed layout, as the review expected. The
  capture flops stay at the macros' pins, and the stage lends nothing to
  skew.
- ECO 1's crossing. The grade's synthesis sized the cone from the bridge's
  held address into the response for timing. Against 6.6 ns it keeps
  +2.25 ns routed, where release 1.1 kept 0.21 ns of 7.0 ns, so the
  address is not registered in clk.
- Cholesky operands. The 32-cell cone from the factor hand-off flags keeps
  +0.47 ns, so the operand select is not retimed.
- Lane outputs. The results into the spectrum buffer keep more than 4 ns.
  The tight paths out of the lanes' first products are their own next
  stage (product into the Y registers), which the useful skew spends.

Useful skew
-----------

The tree builder balances every leaf to one target. On the routed layout of
the first run without useful skew, the worst path was a broadcast copy into
a first product register at +0.14 ns. Its launch clock arrived at 2.41 ns
and its capture clock at 2.12 ns, both with the 5% derate, and the tree
shares only its first 0.88 ns.

The step finds its leaves by query. It takes every setup path from the
broadcast copies (``u_scan.gen_copy*.broadcast*``) with less than 0.8 ns of
slack before repair, keeps those that end on a first product register
(``gen_lane*.u_lane.prod_*``), and groups them by the leaf net of their clock
pin. Each leaf's target delay is the least of:

- half the difference between the setup slack out of its registers and into
  them, so that both sides of the register end equal
- how early the leaf is, the launch clock's late arrival less the capture
  clock's early arrival
- the room under a skew of 0.55 ns over all sinks of clk

A buffer goes in front of that leaf's first product registers alone, and
the step keeps the cell, of six buffers and delay cells, whose delay comes
closest to the target without passing the last two bounds or the full
slack difference. The buffers are kept out of repair. Placement estimates
do not show the skew (the leaves are at most 0.03 ns early after the clock
tree), so the step runs after global routing, on its estimates, and ahead
of that stage's repair.

From ``build/kediri_doa_150/layout/useful_skew.rpt`` (delay and the change
of each slack, in ns; setup into the registers, out of them, and hold into
them):

::

    leaf net                 cell                 flops target  delay d_setup  d_out d_hold  setup    out   hold
    clknet_leaf_18__00702_   sg13g2_dlygate4sd1_1     7  0.335  0.342  +0.374 -0.432 -0.116  0.443  0.307  0.055
    clknet_leaf_19__00702_   sg13g2_dlygate4sd2_1     3  0.390  0.328  +0.315 -0.360 +0.004  0.424  0.679  0.190
    clknet_leaf_20__00702_   sg13g2_dlygate4sd1_1     6  0.274  0.308  +0.305 -0.380 +0.011  0.489  0.353  0.240
    clknet_leaf_15__00703_   sg13g2_buf_1             8  0.331  0.228  +0.242 -0.317 -0.115  0.460  0.682  0.019
    clknet_leaf_21__00702_   sg13g2_dlygate4sd2_1     2  0.316  0.316  +0.299 -0.339 -0.141  0.520  0.515  0.063
    clknet_leaf_16__00703_   sg13g2_dlygate4sd1_1     6  0.332  0.319  +0.319 -0.396 -0.148  0.670  0.640  0.033
    clknet_leaf_22__00704_   sg13g2_dlygate4sd1_1     4  0.230  0.275  +0.268 -0.328 -0.118  0.672  0.535  0.059
    clknet_leaf_23__00704_   sg13g2_dlygate4sd1_1     5  0.282  0.285  +0.278 -0.341 -0.128  0.716  0.661  0.052
    clknet_leaf_21__00704_   sg13g2_buf_1             4  0.208  0.155  +0.156 -0.202 -0.077  0.676  0.734  0.136
    clknet_leaf_10__00704_   sg13g2_dlygate4sd2_1     1  0.355  0.295  +0.271 -0.302 -0.129  0.812  0.949  0.084
    clknet_leaf_9__00704_    sg13g2_dlygate4sd1_1     3  0.225  0.253  +0.241 -0.289 -0.016  0.824  0.745  0.245
    clknet_leaf_14__00703_   sg13g2_dlygate4sd1_1     4  0.254  0.268  +0.270 -0.312 -0.119  0.860  0.786  0.119
    clknet_leaf_20__00704_   sg13g2_buf_4             2  0.164  0.132  +0.123 -0.138 -0.057  0.718  0.786  0.194
    clknet_leaf_24__00703_   sg13g2_dlygate4sd2_1     2  0.319  0.315  +0.291 -0.335 -0.143  0.909  0.922  0.106
    clknet_leaf_12__00704_   sg13g2_dlygate4sd2_1     3  0.303  0.343  +0.325 -0.386 -0.157  0.947  0.842  0.090
    clknet_leaf_13__00703_   sg13g2_dlygate4sd1_1     4  0.307  0.266  +0.256 -0.310 -0.084  0.879  0.927  0.135
    clknet_leaf_7__00704_    sg13g2_buf_1             3  0.158  0.150  +0.150 -0.192 -0.072  0.801  0.775  0.194
    clknet_leaf_8__00704_    sg13g2_dlygate4sd1_1     2  0.201  0.237  +0.222 -0.260 -0.102  0.881  0.801  0.231
    clknet_leaf_12__00703_   sg13g2_dlygate4sd1_1     2  0.220  0.232  +0.221 -0.252 -0.099  0.892  0.859  0.257
    clknet_leaf_23__00703_   sg13g2_buf_1             5  0.222  0.190  +0.198 -0.256 -0.093  0.875  0.865  0.070
    clknet_leaf_15__00702_   sg13g2_dlygate4sd1_1     2  0.255  0.231  +0.219 -0.249 -0.099  0.913  0.954  0.144
    clknet_leaf_17__00703_   sg13g2_buf_4             2  0.170  0.133  +0.121 -0.137 -0.057  0.842  0.925  0.064
    clknet_leaf_13__00702_   sg13g2_buf_2             3  0.075  0.125  +0.117 -0.138 -0.058  0.841  0.736  0.187
    clknet_leaf_11__00704_   sg13g2_dlygate4sd1_1     2  0.219  0.232  +0.217 -0.254 -0.101  0.950  0.918  0.139
    clknet_leaf_9__00702_    sg13g2_dlygate4sd2_1     2  0.290  0.316  +0.298 -0.337 -0.141  1.040  0.984  0.077
    clknet_leaf_10__00702_   sg13g2_dlygate4sd1_1     1  0.203  0.214  +0.197 -0.220 -0.090  0.958  0.948  0.153

    clk sinks 1.993 to 2.355 ns, skew 0.362 ns before; bound 0.55 ns
    26 buffers in front of 88 registers; clk sinks 1.993 to 2.530 ns, skew 0.537 ns after

All 26 leaves that the query found were delayed, by 0.13 to 0.34 ns, in
front of 88 registers. The skew over all sinks of clk went from 0.362 to
0.537 ns at the slow corner on the global-route estimates. The routed tree
reads 0.510 ns in the clock-tree check and 0.465 ns in sign-off's own clock
check. The routed worst path of the class rose from +0.14 ns to +0.27 ns,
and the paths out of the delayed registers kept +0.29 ns.

Correlation with sign-off
-------------------------

The flow times with the Liberty and the layer resistances that sign-off
reads, and the only margins on top are explicit: the 0.2 ns setup
uncertainty of the constraints, the 5% derates, the repair margins of
``flow/settings.tcl`` and the 12% capacitance of the slow extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, routed layout
     - Flow
     - Sign-off
     - Difference
   * - Worst setup slack, slow corner
     - +0.148 ns
     - +0.238 ns
     - 0.090 ns
   * - Static drop, VDD, full load
     - 0.65% (7.8 mV)
     - 0.60% (7.16 mV)
     - 0.05 point

The flow's slack is the final stage's report on its own extraction, and its
drop is ``make closure-150``'s map, from the full-load activity of
``make power-ratios-150``. Both differences are inside 0.1 ns and 0.1
percentage point. The flow stays the more pessimistic of the two. The rest
of the slack gap is most likely the router's extraction, which had 3.2%
more wire capacitance than sign-off's on release 1.0 (closure record,
"Correlation with sign-off"); it was not measured on the grade. The drop
map first read 1.01%, because the map's script sourced the RC script itself
and so put its layer resistances back in. It now reads the constraints as
the flow does.

Repair placed fewer buffers than release 1.0, which repaired against the
kit's Liberty (``make closure-150``, ``cells.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Cells added after synthesis
     - Release 1.0
     - Grade
   * - Setup repair buffers
     - 6,435
     - 6,320
   * - Hold buffers
     - 1,846
     - 1,546

Last violations
---------------

The final extraction found one driver past its capacitance limit at the
slow corner, ``rebuffer10242`` (``sg13g2_buf_1``, 0.31 pF against 0.30 pF),
a buffer that the routed repair had put in front of the two broadcast
copies of one factor bit, about 700 um apart. The routed repair's own
extraction read the net under the limit. ``flow/fix.tcl`` sizes each such
driver to the smallest larger cell of its kind that clears the limit,
legalizes, routes the changed nets again and checks that no driver is left
past a limit. It sized that buffer to ``sg13g2_buf_2`` and routed two nets
again. Setup slack went from +0.140 to +0.148 ns in the flow and hold
stayed at +0.083 ns.

Before and after
----------------

Release 1.1 at 7.272 ns against the grade at 6.666 ns. Sign-off figures of
both come from the sign-off runs on the clone of 4b32162 (below), and the
project's own figures from the same builds.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Grade
     - Source
   * - Setup slack, every mode and corner
     - +0.212 ns
     - +0.238 ns
     - sign-off ``slack``
   * - Hold slack, every mode and corner
     - +0.090 ns
     - +0.082 ns
     - sign-off ``slack``
   * - Worst crossing, against its bound
     - +0.21 of 7.0 ns
     - +1.96 of 6.6 ns
     - sign-off, func setup report at slow
   * - Insertion delay, slow
     - 2.367 ns
     - 2.539 ns
     - routed clock-tree check
   * - Skew, slow
     - 0.279 ns
     - 0.510 ns
     - routed clock-tree check
   * - Static drop, full load
     - 0.55% (6.60 mV)
     - 0.60% (7.16 mV)
     - sign-off ``ir``
   * - Full-load power, all pins and macros
     - 57.2 mW
     - 62.8 mW
     - sign-off ``power``
   * - Full-load power, typical, flow
     - 50.3 mW
     - 55.3 mW
     - ``make power-ratios``
   * - Quarter-rate power, typical, flow
     - 15.3 mW (32.8% in cells)
     - 16.8 mW (32.9% in cells)
     - ``make power-ratios``
   * - Idle power, typical, flow
     - 4.56 mW (10.0% in cells)
     - 5.05 mW (10.1% in cells)
     - ``make power-ratios``
   * - Placed cells
     - 54,008
     - 54,444
     - sign-off
   * - Setup repair buffers
     - 6,435 and part of the ECO's 61 repair cells
     - 6,320
     - ``cells.rpt``
   * - Hold buffers
     - 1,846 and part of the ECO's 61 repair cells
     - 1,546
     - ``cells.rpt``

The worst paths after, on sign-off's func setup report at the slow corner:

::

    +0.238  u_scan.gen_copy[1].broadcast[51] -> gen_lane[2].u_lane.opnd_sum[15]
    +0.262  u_scan.gen_copy[1].broadcast[51] -> gen_lane[2].u_lane.opnd_sum[16]
    +0.306  u_scan.gen_copy[1].broadcast[58] -> gen_lane[2].u_lane.gen_y[9].value[20]
    +0.312  u_scan.gen_copy[1].broadcast[58] -> gen_lane[2].u_lane.gen_y[7].value[20]
    +0.314  u_scan.gen_copy[1].broadcast[58] -> gen_lane[2].u_lane.y_out[20]
    +1.758  u_core_reset_sync.stable -> u_steer_ram1.u_control.wdata_q[41]   (reset recovery)
    +1.962  u_bridge.addr_q[9] -> u_regs.steer_wdata_q[24]                   (crossing, 6.6 ns bound)

All of the worst five are lane 2's operand and Y registers, fed by the
second broadcast copy, which serves lane 2 alone. They are not first
product registers, so the useful skew did not touch them. In the flow the
same operand register is worst, by way of a steering element (+0.148 ns).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 4b32162 with an
empty HOME built all three levels and signed off release 1.0 and ECO 1,
but the grade's sign-off, run beside them, ran out of memory and was
killed ("Three levels from one checkout", in the sign-off record). ``make
signoff-150 SIGNOFF_FLAGS=--record`` on the same build, alone, took 38
minutes:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 94 s
    PASS  slack        63 of 63 items passed, 168 s
    PASS  frozen       4 of 4 items passed, 310 s
    PASS  drc          3 of 3 items passed, 2202 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 33 s
    SIGNOFF PASS kediri_doa_150: 31 passed; not applicable: rebuilt, levels, record

A later ``make signoff`` on a clean clone of e2f370d, two levels at a time,
passed for all three levels with the same DEFs and every recorded figure
within 2% ("Three levels from one checkout, two at a time").

The frozen table held ports, pins, pin order and outline to release 1.1's
routed DEF, and the goals were met: a detection time of 21,191 ns (at most
21,276), 2,384 lane cycles (at most 2,925), a latency of 5,510 cycles (at
most 6,500) and the die area. Every project check passed on the same build
(four-state, scan shift over the eight chains, gating at 97.52%, SRAM
enables, power ratios of 10.1% and 32.9%, both clock-tree checks, both
floorplan checks, density), and the routed DEF was the working build's.
The release run on the same build is in the release record.

Not done, or not checked
------------------------

- No RTL fallback was needed, so none was written or proved.
- The useful-skew step judges its leaves on global-route estimates. Its
  routed effect was read from the final reports, not predicted.
- The SRAM insides are black boxes, the stricter antenna deck was not run,
  and the power is at the typical corner only, as for the other levels.
- The fill's coupling is bounded, not extracted. With all 587,638 fill
  shapes on a grounded net, the flow's worst setup path goes from +0.148 to
  +0.098 ns and its worst hold path from +0.083 to +0.092 ns
  (``make closure-150``, ``fill_coupling_slow.rpt`` and ``_fast.rpt``).
- The bench's watchdogs were not tripped at 6.666 ns, but their margins
  were only estimated from the runs' end times (27 to 56% of each limit).
