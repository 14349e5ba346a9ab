Closure at the signed-off layout
================================

This record reads the routed layout that "Sign-off with fill and density"
judged, built from commit 001541b, for the worst paths, the risks that the
requirements name, the cells that layout added and the static drop. ``make
closure`` writes the reports into ``build/kediri_doa/closure/``. Each timing
session loads one corner with the flow's extraction scaled to that corner,
slow for setup, fast for hold and all three for the clock latency. The
flow's extraction and timer read the worst setup path 0.35 ns below
sign-off's (+0.154 against +0.507 ns for the same path). Slacks below are
the flow's unless marked as sign-off's, and the flow's figures are the
pessimistic ones. Correlation with sign-off traces that difference, and the
one in the static drop, to their causes.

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
(6.56 mV) on the new one. It feeds the nets at the same pins. Correlation
with sign-off explains why it reads the island lower than the map does. The
lane slot is still the hottest part of both maps, since no pad stands over
it.

Correlation with sign-off
-------------------------

Both gaps were traced on the final database of 001541b, the layout that
sign-off judged. ``make correlation`` writes the reports into
``build/kediri_doa/correlation/``. ``correlation_timing.tcl`` times one
corner with either the kit's cell Liberty, as the flow reads it, or the flow
platform's, as sign-off reads it, and with the flow's extraction unless
``CORRELATION_SPEF`` names another (``timing_<corner>_<kit|platform>.rpt``).
``correlation_ir.tcl`` runs the drop map's analysis with the layer
resistances of the database and again with those of the technology LEF
(``ir.rpt``). Sign-off's figures are from its own reports of the same run:
the func setup report at the slow corner, its drop logs, and its power
table per instance.

Setup slack
~~~~~~~~~~~

The cell Liberty makes the gap. The flow reads the kit's cell files
(revision 0.1.4) and sign-off the flow platform's copies (revision 0.1.3),
while both take the platform's LEF and the kit's SRAM files. The delay
tables of the cells on the path differ by 0.5% at most. What differs is that
0.1.4 gives 392 of its 412 rise and fall pin capacitances a range, on
average from 10% below to 12% above the nominal value (``xnor2_1`` pin A
rises at 4.63 to 6.33 fF around 5.25 fF), and 0.1.3 gives each a single
value. A copy of the kit's file without the ranges, timed ad hoc, gives the
platform's slack to the picosecond. The timer loads a net with the top of
the range on late paths, which are the data path and the launch clock, and
with the bottom on early ones, the capture clock. So the ranges widen the
check on both sides, on top of the 5% derate. Swapping the Liberty alone
moves the path by 0.289 ns, and swapping the extraction alone by 0.064 ns:

.. list-table:: Slack of the worst path at slow (ns), ``correlation_timing.tcl``
   :header-rows: 1

   * - Cell Liberty
     - Flow's extraction
     - Sign-off's extraction
   * - Kit, 0.1.4 (flow)
     - +0.154
     - +0.218
   * - Platform, 0.1.3 (sign-off)
     - +0.443
     - +0.507

The right column was timed with ``CORRELATION_SPEF`` naming sign-off's slow
extraction, and its last entry matches sign-off's own report (+0.5067 ns). The same rows
of the path with each Liberty, on the flow's extraction (cap in pF):

.. code-block:: text

    kit, timing_slow_kit.rpt
       0.0287    0.1044    0.0711    0.0711 ^ clk (in)
       0.1466    0.9249    0.9654    3.3604 ^ u_scan.gen_copy[0].broadcast[6]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       0.0264    0.0973    0.0592    7.3312 ^ clk (in)
                           0.1091    9.2734   clock reconvergence pessimism
    platform, timing_slow_platform.rpt
       0.0277    0.1012    0.0685    0.0685 ^ clk (in)
       0.1453    0.9171    0.9597    3.3266 ^ u_scan.gen_copy[0].broadcast[6]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       0.0277    0.1012    0.0620    7.3340 ^ clk (in)
                           0.0909    9.2876   clock reconvergence pessimism

The clock port's net is loaded at 28.7 fF on the launch side and 26.4 fF
on the capture side with the kit's file, and at 27.7 fF on both with the
platform's. The path by parts, each side's worst path between the same
ends, from ``timing_slow_kit.rpt``, ``timing_slow_platform.rpt`` and
sign-off's setup report:

.. list-table:: Path ``broadcast[6]`` to ``prod_1[31]``, slow corner (ns)
   :header-rows: 1

   * - Part
     - Flow
     - Flow, platform Liberty
     - Sign-off
     - Slack gained at sign-off
   * - Launch clock latency
     - 2.395
     - 2.367
     - 2.410
     - -0.015
   * - Register clock to output
     - 0.965
     - 0.960
     - 0.938
     - +0.028
   * - Cells after the register
     - 5.411 (24)
     - 5.172 (25)
     - 5.131 (25)
     - +0.281
   * - Wires
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Capture clock latency
     - 2.092
     - 2.125
     - 2.167
     - +0.075
   * - Reconvergence pessimism removed
     - 0.109
     - 0.091
     - 0.092
     - -0.017
   * - Uncertainty
     - 0.200
     - 0.200
     - 0.200
     - 0
   * - Setup time
     - 0.348
     - 0.346
     - 0.345
     - +0.003
   * - Slack
     - +0.154
     - +0.443
     - +0.507
     - +0.353

Each data cell is up to 8% slower in the flow, because the net it drives
is heavier (the clock buffers, with mostly wire to drive, under 1%), and
the skew of the path is -0.303 ns in the flow against -0.243 ns at sign-off.
So 0.06 ns of the skew named under Worst setup paths comes from the
ranges. The reconvergence credit is 0.017 ns larger in the flow for the
same reason, and gives a little back. The flow's worst route leaves the
register through ``_55539_`` and sign-off's through ``_55508_``, and they
meet again at ``_57550_``. The flow reads sign-off's route at +0.163 ns.

The other items are the same on both sides. Both read ``func.sdc``, with the
5% late and early derate on cells and nets, 0.2 ns of setup uncertainty and
a ``sg13g2_buf_2`` driving every input, and both time on-chip variation with
reconvergence removed. The SRAM files that sign-off reads at each corner are
byte for byte the kit's that the flow reads, and no SRAM is on this path.
Wire delay is under 0.001 ns on every stage in both.

The extraction is the remaining 0.064 ns. Both use the kit's rules file and
scale only capacitance to the corner, by 1.12 at slow in the ``C_UNIT``
line. The router's extraction in ``flow/final.tcl`` reads 546.6 pF of wire
capacitance at slow against 529.8 pF in sign-off's own extraction, 3.2% more
and 6.4% more on the median net (summed from the two SPEF files). Its
resistance is low instead, because the database carries the RC script's
layer values (see Supply drop below). Each via is extracted at 2 ohm rather
than the LEF's 20 ohm, and net ``_21356_`` sums to 77 ohm against 494 ohm at
sign-off. A second extraction by the router with the LEF's resistances, made
ad hoc, reads the path at +0.128 ns with the kit's Liberty and +0.424 ns
with the platform's. So the low resistance makes the flow about 0.02 ns
optimistic here, and the rest of the two extractions' differences, the
capacitance above all, makes it about 0.09 ns pessimistic.

The fix is to read the platform's cell Liberty at all three corners, as
sign-off does and as the flow already does for the LEF, and to keep the
kit's SRAM files. That is the cell path in ``read_libraries`` and
``slow_lib`` of ``flow/settings.tcl``. On this layout it should bring the
flow to within 0.064 ns of sign-off on the worst path (+0.443 ns) and leave
no endpoint under the 0.3 ns routed repair margin at slow, against 14 now.
At fast the worst hold slack becomes +0.087 ns (+0.083 ns now, +0.090 ns at
sign-off). The kit's ranges are the newer characterization, so keeping them
is a choice of margin rather than a fault, but then the flow's slack is not
a forecast of sign-off's.

The hold buffers would mostly stay. In ``timing_fast_kit.rpt`` and
``timing_fast_platform.rpt``, at fast on the flow's extraction, 923 of
the 1,613 pins behind hold cells would miss hold without the hold cells on
their worst path with the kit's Liberty, and 868 with the platform's. The
hold cells that sit only on paths that would pass without them rise from
435 to 455, so the Liberty accounts for about 20 of the 1,846 hold buffers.
They pay for the SRAMs' hold time, and the SRAM models are the same on both
sides. How many of the 6,435 setup buffers would go was not measured. Most
went in during timing-driven placement and the placement repairs, against
estimated parasitics and the kit's Liberty, so counting them needs a run of
the flow with the platform's file.

Supply drop
~~~~~~~~~~~

The map reads more drop than sign-off with less power, so the difference is
in the model of the grid rather than in the current. ``read_constraints`` sources the platform's
RC script for the placement estimates, and the router writes its values into
the database's layer resistances. The per-micron wire values become sheet
resistances at each layer's minimum width, and each via gets a tenth of the
LEF's resistance. Every saved stage carries them, and the router's grid
analysis takes its resistances from the database. Sign-off sets the LEF's
values on every layer before it solves. The two sides:

.. list-table:: VDD at full load, typical corner
   :header-rows: 1

   * - Item
     - Drop map
     - Sign-off
   * - Cell Liberty
     - kit, 0.1.4
     - platform, 0.1.3
   * - Activity
     - ``full_load.saif``, 368,167 to 714,932 ns, on every pin
     - own simulation of the same window, on every pin
   * - Power (mW)
     - 50.3
     - 57.2
   * - Sequential (mW)
     - 13.89
     - 20.99
   * - Clock (mW)
     - 16.77
     - 16.65
   * - Combinational (mW)
     - 14.76
     - 14.65
   * - SRAMs, all 12 counted (mW)
     - 4.90
     - 4.90
   * - Sources
     - six 14 um TopMetal1 pads, x 357.9, 1068.9 and 1779.9 um on both edges
     - the same six boxes
   * - Metal1 (ohm/sq)
     - 1.367
     - 0.135
   * - Metal2, Metal3 (ohm/sq)
     - 0.507, 0.309
     - 0.103
   * - Metal4, Metal5 (ohm/sq)
     - 0.126, 0.137
     - 0.103
   * - TopMetal1 (ohm/sq)
     - 0.021
     - 0.021
   * - Via1 to Via4 (ohm a cut)
     - 2.0
     - 20
   * - TopVia1, TopVia2 (ohm a cut)
     - 0.40, 0.22
     - 4.0, 2.2
   * - Resistors in the model
     - 201,783
     - 375,858
   * - Worst drop
     - 10.50 mV (0.88%)
     - 6.56 mV (0.55%)

The map's power split is that of ``full_load.rpt`` and sign-off's that of
its power table. The pads make no difference, since the map fed at the
net's own pins instead of its source list reads 10.50 mV again. Each factor
was then swapped alone. The first two rows are ``correlation_ir.tcl``,
and the others ad hoc sessions that took sign-off's power per instance, or
ran the solver of the OpenROAD release that sign-off runs (26Q2) on
``final.def``:

.. list-table:: VDD worst drop (mV)
   :header-rows: 1

   * - Layer resistance
     - Power per instance
     - Solver
     - Drop
   * - database
     - map's, 50.3 mW
     - router
     - 10.50
   * - LEF
     - map's
     - router
     - 7.16
   * - database
     - sign-off's, 57.2 mW
     - router
     - 12.50
   * - LEF
     - sign-off's
     - router
     - 8.47
   * - database
     - map's
     - sign-off's
     - 7.60
   * - LEF
     - map's
     - sign-off's
     - 5.57
   * - database
     - sign-off's
     - sign-off's
     - 9.00
   * - LEF
     - sign-off's
     - sign-off's
     - 6.56

The layer resistance is worth 2.0 to 4.0 mV, depending on the other two,
and is the only flow setting among the three. Sign-off's solver reads 1.6
to 3.5 mV less, with a model of nearly twice as many resistors. Sign-off's
power adds 1.0 to 2.0 mV, against the gap. All eight runs put the worst
point between the steering columns, at x 1368 to 1508 um. VSS goes the same
way, with 10.20 mV in the map, 6.93 mV with the LEF's resistances and 6.45
mV at sign-off.

Sign-off's power is 6.9 mW higher, and its flops take 7.1 mW more, with the
same pin activities on both sides. For a flop whose data pins do not toggle
the difference is the Liberty's default clock-pin group, which sign-off
adds to the matching conditional one. ``u_core_reset_sync.stable`` takes
3.04 uW in the map and 6.05 uW at sign-off, and that default group is worth
3.01 uW at 137.5 MHz. Over all flops it accounts for about 5.8 of the 7.1
mW.

The fix is to put the LEF's resistances back after the RC script, in
``read_constraints`` so that no saved stage carries the others, or at least
before the grid analysis in ``scripts/ir_map.tcl`` and the extraction in
``flow/final.tcl``. With the same power the map then reads 7.16 mV (0.60%)
on VDD and 6.93 mV (0.58%) on VSS. The 0.6 mV that remains against sign-off
is its solver, less its higher flop power. Restoring them before the
extraction costs the worst setup path about 0.02 ns, as above.

What was not done
-----------------

- The useful-skew step on the broadcast paths was not tried.
- The 3.2% more wire capacitance of the router's extraction, with the same
  rules file as sign-off's, was not traced inside the two extractions.
- The number of setup buffers that the platform's Liberty would save was not
  measured. The hold figure counts a pin's slack less the delay of the hold
  cells on its worst path, with loads and slews left as they are.
- Whether the placement estimates change when the LEF's resistances are put
  back after the RC script was not checked.
- About 1.3 mW of sign-off's extra flop power was not traced, and the solver
  comparison was run on VDD alone.
- Neither fix was applied, since both change flow settings.
- The channel figures include tracks under the supply straps.
