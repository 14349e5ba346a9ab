Closure at the signed-off layout
================================

This record reads the routed layout that "Sign-off with fill and density"
judged, built from commit 001541b, for the worst paths, the risks that the
requirements name, the cells that layout added and the static drop. ``make
closure`` writes the reports into ``build/kediri_doa/closure/``. Each timing
session loads one corner with the flow's extraction scaled to that corner,
slow for setup, fast for hold and all three for the clock latency. The
flow's extraction and timer read the worst setup path 0.35 ns below
sign-off's (+0.154 against +0.507 ns for the same path). We did not trace
that difference, so slacks below are the flow's unless marked as
sign-off's, and the flow's figures are the pessimistic ones.

One real fault was found and fixed at its cause: the power grid left the
lane slot's straps without a path to a pad. It is described under Static
drop.

Worst setup paths
-----------------

Slow corner, func mode, from ``timing_slow.rpt``. Skew is the capture
clock's latency less the launch clock's, so a negative skew costs setup.
Cells counts every cell after the launching flop, and repair counts the
buffers and rebuilt gates that repair put on the path.

.. list-table::
   :header-rows: 1

   * - #
     - Slack (ns)
     - Start
     - End
     - Skew (ns)
     - Cells (repair)
     - Limit
   * - 1
     - +0.154
     - ``u_scan.gen_copy[0].broadcast[6]``
     - ``gen_lane[0].u_lane.prod_1[31]``
     - -0.303
     - 25 (6)
     - skew, then depth
   * - 2
     - +0.165
     - ``u_scan.gen_copy[0].broadcast[6]``
     - ``gen_lane[1].u_lane.prod_1[31]``
     - -0.274
     - 27 (6)
     - skew, then depth
   * - 3
     - +0.168
     - ``u_factor_flags.wr_pointer``
     - ``u_chol.opa_q[16]``
     - -0.163
     - 32 (3)
     - logic depth
   * - 4
     - +0.176
     - ``u_factor_flags.wr_pointer``
     - ``u_chol.opa_q[15]``
     - -0.163
     - 32 (3)
     - logic depth
   * - 5
     - +0.208
     - ``u_scan.gen_copy[0].broadcast[6]``
     - ``gen_lane[1].u_lane.prod_1[19]``
     - -0.273
     - 25 (1)
     - skew, then depth
   * - 6
     - +0.212
     - ``u_scan.gen_copy[0].broadcast[6]``
     - ``gen_lane[1].u_lane.prod_1[32]``
     - -0.274
     - 27 (6)
     - skew, then depth
   * - 7
     - +0.239
     - ``u_scan.gen_copy[0].broadcast[6]``
     - ``gen_lane[1].u_lane.prod_1[28]``
     - -0.274
     - 27 (4)
     - skew, then depth
   * - 8
     - +0.251
     - ``u_factor_ram0.u_control.capture[1]``
     - ``u_scan.gen_copy[1].broadcast[49]``
     - -0.389
     - 22 (3)
     - skew
   * - 9
     - +0.266
     - ``u_scan.gen_copy[0].broadcast[51]``
     - ``gen_lane[1].u_lane.opnd_sum[15]``
     - -0.261
     - 27 (2)
     - skew, then depth
   * - 10
     - +0.267
     - ``u_scan.gen_copy[0].broadcast[6]``
     - ``gen_lane[1].u_lane.prod_1[27]``
     - -0.274
     - 27 (4)
     - skew, then depth

Wire delay is 0.01 to 0.07 ns on every one of them, and no SRAM output
starts one. Sign-off's own report gives the worst path the same ends::

    0.5067   slack (MET)   u_scan.gen_copy[0].broadcast[6] -> gen_lane[0].u_lane.prod_1[31]

Eight of the ten are the lanes' first multiplier stage, fed by the factor
broadcast registers. Those registers sit on clock leaves that arrive 0.26 to
0.30 ns after the lanes' leaves (2.395 against 2.092 ns at the launch and
capture pins of path 1), so the skew costs the path as much as its six
repair cells. The tree builder balances all leaves to one target and does
not see this. The two Cholesky paths are plain logic depth, 32 cells from
the factor hand-off flags into the operand register.

Next on path 1 we would delay the lanes' leaf clocks by about 0.2 ns, one
leaf net at a time with ``insert_buffer -load_pins`` ahead of the routed
repair. That is useful skew: the lanes' own paths (accumulate loops at
+2.5 ns and more) and their hold paths can spare it. Retiming one stage of
the product would be the RTL fix, and the RTL is frozen.

Worst hold paths
----------------

Fast corner, func mode, from ``timing_fast.rpt``.

.. list-table::
   :header-rows: 1

   * - #
     - Slack (ns)
     - Start
     - End
     - Skew (ns)
     - Limit
   * - 1
     - +0.083
     - ``u_intake_ram0.u_control.func_access``
     - ``u_intake_ram0.u_macro/A_MEN``
     - +0.070
     - SRAM hold time
   * - 2
     - +0.083
     - ``u_spectrum_ram0.u_control.write_q``
     - ``u_spectrum_ram0.u_macro/A_BIST_REN``
     - +0.088
     - SRAM hold time
   * - 3
     - +0.083
     - ``u_spectrum_ram0.u_control.write_q``
     - ``u_spectrum_ram0.u_macro/A_REN``
     - +0.088
     - SRAM hold time
   * - 4
     - +0.089
     - ``u_spectrum_ram0.u_control.wdata_q[0]``
     - ``u_spectrum_ram0.u_macro/A_DIN[0]``
     - +0.091
     - SRAM hold time
   * - 5
     - +0.094
     - ``u_spectrum_ram0.u_control.addr_q[4]``
     - ``u_spectrum_ram0.u_macro/A_BIST_ADDR[4]``
     - +0.088
     - SRAM hold time

All five end at SRAM inputs, where the kit's macros ask for about 0.46 ns
of hold on average at the fast corner. Sign-off reads the worst at +0.090 ns. Of the
1,613 pins that hold cells feed, 1,256 are SRAM pins and their mean skew is
0.076 ns, so the hold cells pay for the macros' hold time and not for a
poorly balanced tree. Without them 923 of those pins would miss hold.

Named risks
-----------

Clock-gate enables, worst setup slack at the gate's enable pin (slow):

.. list-table::
   :header-rows: 1

   * - Unit
     - Root gate (ns)
     - Worst leaf gate (ns)
   * - Intake
     - 4.79
     - 5.59
   * - Covariance
     - 5.04
     - 4.99
   * - Cholesky
     - 4.97
     - 5.67
   * - Lanes 0, 1, 2
     - 5.08, 5.06, 5.14
     - 2.99, 3.01, 3.08
   * - Peak
     - 5.32
     - 5.43
   * - Registers
     - 4.74
     - 5.54
   * - BIST
     - 4.40
     - no leaf gate
   * - Scan sequencer
     - 4.76
     - 4.03
   * - SRAM wrappers (36 gates)
     - 0.97
     - no leaf gate

The enables are not critical: the tightest are the SRAM wrappers' own gates
at +0.97 ns, and the lanes' leaf gates (one per Y register group) at
+3.0 ns.

Factor read data to every lane. The factor banks' registered read data is
captured once and copied into two broadcast registers, which feed the
lanes. Capture to the copies has +0.251 ns. From the copies to the lanes:

.. list-table::
   :header-rows: 1

   * - Copy, lane
     - Slack (ns)
     - Distance to the farthest load
     - Longest routed net
   * - 0, lane 0
     - +0.154
     - 101 um
     - 139 um
   * - 0, lane 1
     - +0.165
     - 21 um
     - 276 um
   * - 1, lane 2
     - +0.440
     - 63 um
     - 114 um

The copies stand within 101 um of every load, so the broadcast is limited
by skew and depth as above, not by wire.

Lane accumulate loops, ``acc_re`` and ``acc_im`` back to themselves: +3.00,
+2.92 and +2.47 ns for lanes 0, 1 and 2, with 19 cells at most.

Clock latency from the southwest pin (``timing_*.rpt``), against the 3.0 ns
cap:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - Lane flops, latest of three lanes
     - 2.511
     - 1.578
     - 1.044
   * - Steering bank clock pins
     - 2.250 to 2.305
     - 1.402 to 1.441
     - 0.927 to 0.955

These include the SDC's 5% late derate, so they read higher than the
clock-tree figures of the targets table.

Channels beside the macros. ``channels.rpt`` counts global-route usage in
the 21 channels between macros and core edges, from ``global_route.odb``.
No channel overflows on Metal2 to Metal5. The fullest are:

.. list-table::
   :header-rows: 1

   * - Channel
     - Layer
     - Use (%)
   * - ``u_factor_ram1`` east to ``u_steer_ram2`` (60 x 64 um)
     - Metal2
     - 83.1
   * - same
     - Metal4
     - 71.3
   * - ``u_steer_ram2`` east to ``u_steer_ram3`` (306 x 596 um, the lane slot)
     - Metal2
     - 68.2
   * - ``u_intake_ram1`` east to ``u_factor_ram0`` (200 x 64 um)
     - Metal2
     - 66.0
   * - ``u_steer_ram3`` east to ``u_spectrum_ram1``
     - Metal2
     - 60.5

TopMetal1 reads 60 to 75% in the narrow channels, and 8 gcells over 100% in
the channel east of ``u_intake_ram0``. Those counts include the tracks under
the supply straps, which carry no signal, so they overstate the signal
wiring. The router finished with no overflow.

Cells added by layout
---------------------

Synthesis gave 43,419 instances (43,407 in sign-off's count, which leaves
out some). Repair removed 2,960 of them, mostly buffers, and layout added
13,493, so the routed database holds 53,952 cells besides fill. From
``cells.rpt``, by name and master:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Cause
     - Needed
   * - Setup repair buffers
     - 6,435
     - Timing-driven global placement buffers long and high-fanout nets,
       and later repair keeps them. The kit's fanout limit of 8 binds.
     - yes
   * - Hold buffers
     - 1,846
     - 1,256 SRAM input pins need about 0.46 ns of hold at fast
     - yes
   * - Clock buffers
     - 1,700
     - ``sg13g2_buf_16`` tree in clusters of 8, the kit's fanout limit
     - yes
   * - Slew, load and fanout buffers
     - 1,342
     - repair with the 25% routed margin on slew and load
     - yes
   * - Tie cells
     - 1,228
     - every SRAM's bit mask and delay pins, tied per pin
     - yes
   * - Rebuilt logic
     - 724
     - setup repair
     - yes
   * - Port buffers
     - 218
     - one per port that switches
     - yes

We tried global placement without ``-timing_driven`` once, on the same
netlist. It ended with 13,704 added cells and +0.12 ns at the flow's final
report, against 13,493 and +0.15 ns, because repair then added the same
buffers later. So those buffers are needed by the netlist's fanout and
length, not by the placer's choice. We did not change the flow.

Static drop
-----------

``make closure`` runs the router's grid analysis at the typical corner with
the full-load activity on every cell pin and the twelve TopMetal1 landing
pads as the only sources. The maps are committed as ``doc/ir_vdd.png`` and
``doc/ir_vss.png``.

On the layout of 09d6765 (the one of 77bc248) the VSS map showed the lane
slot between the steering columns at 60.1 mV (5.0%). The grid generator
had left each Metal5 edge segment out of the halo of a bank standing on the
core edge, so the lane slot's VSS straps reached no pad except through the
Metal1 rails:

.. code-block:: text

    VSS south edge segment on Metal5, x in um: 178.6-1151.2 1342.1-1571.4 1762.3-2120.8
    VSS: worst drop 60.1 mV (5.01% of 1.2 V) at 1318.0 253.5 um (rebuffer4192)

``flow/power_grid.tcl`` now closes each segment over the span of its rail's
straps, with a via to each strap that reaches the margin (commits ed90a30
and 001541b). No macro grid has shapes in the margin, so nothing else
changed. The first version also put a via on one VDD strap that stops at the
core edge, 0.38 um above its end, and DRC flagged that as a TopMetal1 notch
(``TM1.b``). The second commit skips such straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Before (mV)
     - After (mV)
     - Worst point after (um)
   * - VDD
     - 19.5 (1.62%)
     - 10.5 (0.88%)
     - (1475.3, 1119.4), ``clkbuf_leaf_20_clk``
   * - VSS
     - 60.1 (5.01%)
     - 10.2 (0.85%)
     - (1421.5, 858.4), ``clkbuf_leaf_0__00632_``

Sign-off's drop check had passed the old grid at 1.03% and reads 0.55%
(6.56 mV) on the new one. It feeds the nets at the same pins, and we did not
trace why it read the island so much lower than the map did. The lane slot is
still the hottest part of both maps, since no pad stands over it.

What was not done
-----------------

- The useful-skew step on the broadcast paths was not tried.
- The 0.35 ns between the flow's and sign-off's setup slack was not traced.
- The channel figures include tracks under the supply straps.
