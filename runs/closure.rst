Closure figures at the signed-off layout
========================================

These figures describe the routed layout that was signed off. We rebuilt
it from the committed files with ``make final views gds pictures
THREADS=4`` on commit 09d6765, whose layout inputs are those of 77bc248,
and got the same 53,949 placed cells. ``make closure THREADS=4`` then read
``final.odb`` with the func constraints. Each timing session loads one
corner with that corner's scaled extraction (``final.slow.spef``,
``final.typ.spef`` or ``final.fast.spef``), as sign-off does. Setup is
timed at the slow corner, hold at the fast one, and clock latency at all
three. The reports are in ``build/kediri_doa/closure/``.

The full-load activity for the drop maps came from the first step of
``make power-ratios``, run alone as ``make
build/kediri_doa/power/full_load.saif SIMULATION_THREADS=2``. It passed and
checked 37 result words.

Worst setup paths
-----------------

Slow corner, func mode (``timing_slow.rpt``). Skew is the capture clock's
latency less the launch clock's, so a negative value costs setup. Cells
counts every cell from the launching flop on. Repair counts the buffers
and rebuilt gates that repair put on the path, with their delay.

.. list-table::
   :header-rows: 1

   * - #
     - Slack (ns)
     - Endpoint
     - Skew (ns)
     - Cell delay (ns)
     - Wire delay (ns)
     - Cells
     - Repair cells (ns)
   * - 1
     - +0.024
     - ``u_chol.acc_im[29]``
     - -0.148
     - 6.585
     - 0.080
     - 23
     - 9 (1.591)
   * - 2
     - +0.033
     - ``u_chol.acc_im[28]``
     - -0.148
     - 6.579
     - 0.080
     - 23
     - 9 (1.591)
   * - 3
     - +0.057
     - ``u_chol.acc_re[5]``
     - -0.147
     - 6.582
     - 0.079
     - 17
     - 6 (1.220)
   * - 4
     - +0.112
     - ``u_chol.acc_re[33]``
     - -0.145
     - 6.534
     - 0.079
     - 24
     - 8 (1.402)
   * - 5
     - +0.123
     - ``u_chol.acc_re[34]``
     - -0.146
     - 6.523
     - 0.079
     - 24
     - 8 (1.402)
   * - 6
     - +0.136
     - ``u_chol.acc_re[32]``
     - -0.145
     - 6.489
     - 0.080
     - 24
     - 8 (1.286)
   * - 7
     - +0.140
     - ``u_chol.acc_re[24]``
     - -0.146
     - 6.463
     - 0.079
     - 20
     - 6 (1.097)
   * - 8
     - +0.142
     - ``u_chol.acc_im[27]``
     - -0.148
     - 6.469
     - 0.079
     - 20
     - 6 (1.220)
   * - 9
     - +0.144
     - ``u_chol.acc_im[7]``
     - -0.147
     - 6.464
     - 0.080
     - 16
     - 6 (1.220)
   * - 10
     - +0.150
     - ``u_chol.acc_re[28]``
     - -0.146
     - 6.459
     - 0.079
     - 23
     - 8 (1.402)

All ten start at ``u_cov_flags.rd_pointer``, the read pointer of the
covariance hand-off flags, and end in the Cholesky accumulators. The limit
is logic depth, with 16 to 24 cells and almost no wire delay. Wire delay is
low because repair has already buffered the long nets, and their cost shows
up as the delay of the buffers and of weak cells on heavy loads. On path 1
two cells take 2.35 ns of the 6.59:

.. code-block:: text

    _42204_        sg13g2_nand2_1   cell  1.291 wire  0.001 at   648.5  1253.1
    rebuffer5929   sg13g2_inv_2     cell  0.246 wire  0.045 at   676.8  1377.8
    _42447_        sg13g2_a22oi_1   cell  1.057 wire  0.000 at   675.8  1366.5
    _42448_        sg13g2_o21ai_1   cell  0.555 wire  0.029 at   610.3  1241.7

The path goes from y = 1253 um up to 1378 um and back down to 1242 um.
Bank ``u_cov_ram1`` stands between these points (y 1278.6 to 1343.0 um,
with a 20 um halo), so the path crosses it twice. Its nine repair cells
carry 1.59 ns. This may be a floorplan cause that repair hides, with the
pointer's loads split across the bank. We did not trace the net further.

Our worst setup slack is +0.024 ns. The flow's own final report
(``final.slack.rpt``, both corners in one session) gives +0.02 ns, and
sign-off recorded +0.253 ns for the same content. We did not trace the
0.23 ns difference between the router's timer and sign-off, and it should
be settled before this margin is quoted.

Worst hold paths
----------------

Fast corner, func mode (``timing_fast.rpt``). A positive skew costs hold.

.. list-table::
   :header-rows: 1

   * - #
     - Slack (ns)
     - Start -> end
     - Skew (ns)
     - Cell delay (ns)
     - Cells
     - Hold cells (ns)
   * - 1
     - +0.082
     - ``u_spectrum_ram0.u_control.write_q`` -> ``u_macro/A_BIST_REN``
     - +0.087
     - 0.270
     - 3
     - 1 (0.089)
   * - 2
     - +0.082
     - ``u_spectrum_ram0.u_control.write_q`` -> ``u_macro/A_REN``
     - +0.087
     - 0.270
     - 3
     - 1 (0.089)
   * - 3
     - +0.087
     - ``u_intake_ram0.u_control.bist_access`` -> ``u_macro/A_BIST_MEN``
     - +0.070
     - 0.243
     - 2
     - 0
   * - 4
     - +0.091
     - ``u_intake_ram0.u_control.func_access`` -> ``u_macro/A_MEN``
     - +0.070
     - 0.247
     - 2
     - 0
   * - 5
     - +0.093
     - ``u_spectrum_ram0.u_control.bist_access`` -> ``u_macro/A_BIST_MEN``
     - +0.073
     - 0.254
     - 3
     - 1 (0.047)

All five end at SRAM control pins inside their own wrapper, with wire delay
of 2 ps at most. Sign-off recorded +0.095 ns of hold slack, and the router's
timer reads 13 ps less here.

Hold cells. The layout holds 1,823 hold cells. For each pin that they feed
we took the worst hold path (``timing_fast.rpt``, section HOLD BUFFERS):

.. code-block:: text

    endpoint unit            pins    fail bare  mean skew mean hold ns
    SRAM SRAM pin            1248          916      0.078        0.439
    SRAM cell pin             154            0      0.154        0.101
    bridge cell pin            18            0      0.445        0.040
    1590 pins, 916 would miss hold without their hold cells; skew (capture
    less launch) 0.044 to 1.018 ns, median 0.086, over 0.1 ns at 506 pins

Most hold cells sit ahead of SRAM input pins. Those pins see a mean skew of
0.078 ns, so their hold cells pay for the macros' own hold requirement (the
kit's fast view asks about 0.19 ns at A_REN for a sharp edge) plus the
0.1 ns margin of the clock-tree stage. The clock is not badly balanced
there. The bridge's 18 pins have 0.445 ns of skew on average and the
intake's 10 have 0.380 ns, but none of these would fail without their hold
cells. "Fail bare" subtracts the hold cells' delay from the slack and
ignores their effect on slew, so it is an estimate. 16 pins behind hold
cells have no hold check in func, such as ``_36762_/A``.

Named risks
-----------

Clock-gate enables
~~~~~~~~~~~~~~~~~~

Worst setup slack at the GATE pin of the unit's gates, slow corner. A root
gate takes its clock from the ungated tree, and a leaf gate takes it from
another gate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Root gates
     - Root slack (ns)
     - Leaf gates
     - Worst leaf slack (ns)
   * - intake
     - 1
     - 4.829
     - 16
     - 5.608
   * - covariance
     - 1
     - 4.988
     - 15
     - 5.011
   * - Cholesky
     - 1
     - 4.948
     - 11
     - 5.636
   * - lane 0
     - 1
     - 5.073
     - 20
     - 2.665 (``gen_y[9]``)
   * - lane 1
     - 1
     - 5.086
     - 20
     - 2.696 (``gen_y[9]``)
   * - lane 2
     - 1
     - 5.089
     - 20
     - 3.391 (``gen_y[0]``)
   * - peak
     - 1
     - 5.332
     - 6
     - 5.428
   * - registers
     - 1
     - 4.772
     - 4
     - 5.596
   * - BIST
     - 1
     - 4.582
     - 0
     -
   * - sequencer
     - 1
     - 4.746
     - 3
     - 4.047
   * - SRAM wrappers
     - 36
     - 0.372 (``u_factor_ram1.u_control.u_control_gate``)
     - 0
     -
   * - APB bridge (pclk)
     - 1
     - 18.227
     - 0
     -

The root gates of the units have 4.6 to 5.3 ns of slack, so their enables
use little of the 4.7 ns that the specification sets aside for the
enable's wire (Budgets, root-gate enable). The SRAM wrapper gates are the
tightest at 0.372 ns. Their enables are formed from the requests of every
user of the bank.

Factor broadcast to the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The factor word leaves the factor banks' capture flops, is formed into the
p, q and r fields (bits 0 to 49) and is registered in one broadcast copy for
each pair of lanes. Copy 0 feeds lanes 0 and 1 and copy 1 feeds lane 2.
From the capture flops to the copies the worst slack is +0.455 ns. For each
lane, the table gives the worst slack from its copy, and the bit whose
nearest load in that lane lies farthest from its register. Routed length
adds up the nets from the register to that load, through any repair buffers.

.. list-table::
   :header-rows: 1

   * - Copy -> lane
     - Slack (ns)
     - Farthest bit
     - Manhattan distance (um)
     - Routed length (um)
     - Buffers
   * - 0 -> 0
     - +0.381
     - ``broadcast[1]``
     - 101
     - 133
     - 0
   * - 0 -> 1
     - +0.472
     - ``broadcast[33]``
     - 21
     - 245
     - 1
   * - 1 -> 2
     - +0.464
     - ``broadcast[33]``
     - 63
     - 113
     - 0

The copies sit near their lanes, and no broadcast net needs more than one
buffer. Both stretches, into the copies and out of them, keep 0.38 to
0.47 ns.

Lane accumulate loops
~~~~~~~~~~~~~~~~~~~~~

Worst path from ``acc_re`` and ``acc_im`` back to themselves in each lane,
slow corner:

.. list-table::
   :header-rows: 1

   * - Lane
     - Slack (ns)
     - Skew (ns)
     - Cell delay (ns)
     - Cells
     - Repair cells (ns)
   * - 0
     - +3.018
     - -0.298
     - 3.603
     - 20
     - 6 (0.875)
   * - 1
     - +3.064
     - -0.298
     - 3.583
     - 19
     - 8 (1.399)
   * - 2
     - +2.707
     - -0.312
     - 3.934
     - 15
     - 2 (0.490)

The loops close with margin. The report labels them "clock skew" because
0.30 ns of skew lies inside one accumulator group. For example, lane 0
launches ``acc_re[13]`` at 2.410 ns and captures ``acc_re[35]`` at 2.113
ns, both behind the same ``u_acc_gate``.

Clock latency to the lanes and steering banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the late arrival of clk's rising edge, with the 5% late derate of
the SDC, from the southwest pin. The clock-tree check quotes the mean of
early and late (2.35 ns slow for the whole tree), so its figures are lower.

.. list-table::
   :header-rows: 1

   * - Corner
     - Lane flops (ns)
     - Steering SRAM A_CLK (ns)
     - Latest against 3.0 ns
   * - slow
     - 2.342 to 2.509
     - 2.239 to 2.299
     - 2.509, within
   * - typ
     - 1.468 to 1.575
     - 1.394 to 1.436
     - 1.575, within
   * - fast
     - 0.978 to 1.041
     - 0.920 to 0.951
     - 1.041, within

Channels beside the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~

``channels.rpt`` reads the global router's gcell data from
``global_route.odb`` (7.2 um gcells). A channel is any gap between two
facing macros, or between a macro and the core edge, from 10 to 320 um
wide. For each layer the router stores the whole track count as capacity.
It counts as used the tracks that the layer adjustment reserves (0.65 on
Metal2, 0.5 on Metal3, 0.15 above) and those that blockages cover. The
report therefore takes the reserved share off both and gives wires against
open tracks. We checked this against the one gcell that the flow's
congestion report lists (1461.6, 820.8 um, vertical capacity 18, usage 19).
Its stored Metal2, Metal4 and TopMetal1 values give exactly 18 open tracks
and 19 wires.

Wires as a share of the open tracks, summed over each channel, in order of
Metal2 use:

.. list-table::
   :header-rows: 1

   * - Channel
     - x by y (um)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - ``u_factor_ram1 east to u_steer_ram2``
     - 60 x 64
     - 79.7%
     - 14.9%
     - 70.0%
     - 12.7%
     - 75.0%
   * - ``u_steer_ram2 east to u_steer_ram3``
     - 306 x 596
     - 68.8%
     - 32.3%
     - 58.1%
     - 28.6%
     - 51.8%
   * - ``u_intake_ram0 east to u_cov_ram1``
     - 200 x 64
     - 66.2%
     - 10.9%
     - 58.8%
     - 11.2%
     - 71.0%
   * - ``u_intake_ram1 east to u_factor_ram0``
     - 200 x 64
     - 65.5%
     - 21.7%
     - 57.6%
     - 13.6%
     - 64.3%
   * - ``u_steer_ram3 east to u_spectrum_ram1``
     - 306 x 351
     - 60.2%
     - 30.5%
     - 48.3%
     - 19.2%
     - 46.3%
   * - ``u_steer_ram3 north to u_steer_ram1``
     - 118 x 330
     - 57.8%
     - 36.3%
     - 58.1%
     - 38.1%
     - 54.0%
   * - ``u_steer_ram1 east to u_spectrum_ram0``
     - 306 x 351
     - 56.0%
     - 29.8%
     - 43.2%
     - 20.0%
     - 46.8%
   * - ``u_factor_ram0 east to u_steer_ram2``
     - 60 x 64
     - 55.0%
     - 13.0%
     - 55.2%
     - 7.9%
     - 75.0%
   * - ``u_cov_ram1 north to u_cov_ram0``
     - 784 x 150
     - 54.4%
     - 37.2%
     - 33.5%
     - 40.5%
     - 49.2%
   * - ``u_steer_ram2 north to u_steer_ram0``
     - 118 x 330
     - 52.2%
     - 40.9%
     - 38.1%
     - 45.9%
     - 47.5%
   * - ``u_factor_ram1 north to u_factor_ram0``
     - 784 x 150
     - 51.7%
     - 38.9%
     - 34.4%
     - 43.0%
     - 52.7%
   * - ``u_cov_ram1 east to u_steer_ram0``
     - 60 x 64
     - 46.9%
     - 13.5%
     - 39.7%
     - 8.2%
     - 62.5%
   * - ``u_intake_ram1 north to u_intake_ram0``
     - 118 x 330
     - 46.1%
     - 19.6%
     - 36.2%
     - 14.5%
     - 37.9%
   * - ``u_steer_ram0 east to u_steer_ram1``
     - 306 x 596
     - 46.0%
     - 22.1%
     - 35.7%
     - 27.3%
     - 47.5%
   * - ``u_spectrum_ram1 north to u_spectrum_ram0``
     - 118 x 200
     - 44.5%
     - 28.2%
     - 32.6%
     - 22.5%
     - 48.1%
   * - ``u_intake_ram1 east to u_factor_ram1``
     - 200 x 64
     - 36.9%
     - 8.7%
     - 30.3%
     - 12.0%
     - 50.0%
   * - ``core south to u_factor_ram1``
     - 784 x 274
     - 33.8%
     - 14.7%
     - 28.5%
     - 21.6%
     - 49.3%
   * - ``core south to u_spectrum_ram1``
     - 118 x 245
     - 25.3%
     - 2.3%
     - 20.5%
     - 11.9%
     - 47.1%
   * - ``u_intake_ram0 east to u_cov_ram0``
     - 200 x 64
     - 23.0%
     - 6.9%
     - 17.6%
     - 8.7%
     - 50.0%
   * - ``u_spectrum_ram0 north to core``
     - 118 x 245
     - 22.8%
     - 2.4%
     - 18.1%
     - 11.9%
     - 47.1%
   * - ``u_cov_ram0 east to u_steer_ram0``
     - 60 x 64
     - 15.0%
     - 13.0%
     - 12.5%
     - 7.7%
     - 62.5%

No gcell in any channel has more wires than open tracks, but most channels
have single gcells filled to 100% on some layer. The fullest channel is
the 60 um gap between ``u_factor_ram1`` and the southwest steering column,
which the factor broadcast, the clock and the grid share. On TopMetal1 the
wire figures include tracks under the supply straps, which the router
counts as used, so they overstate the signal wiring.

Cells added since synthesis
---------------------------

Synthesis gave 43,419 instances (43,407 cells and 12 macros).
``cells.rpt`` sorts the instances of each stage's DEF by master and name
against the synthesized netlist. The stages are scan_stitch (after
timing-driven global placement), detail_place, cts and final.

.. list-table::
   :header-rows: 1

   * - Kind
     - After stitching
     - After placement repair
     - After the tree
     - Final
   * - Setup repair buffers (``rebuffer*``)
     - 7,032
     - 6,346
     - 6,280
     - 6,379
   * - Hold buffers (``hold*``)
     - 0
     - 5
     - 1,446
     - 1,823
   * - Clock buffers (``clkbuf_*``)
     - 0
     - 0
     - 1,700
     - 1,700
   * - Clock-gate clones
     - 0
     - 0
     - 0
     - 0
   * - Slew, load and fanout buffers
     - 0
     - 398
     - 447
     - 1,413
   * - Tie cells
     - 0
     - 1,228
     - 1,228
     - 1,228
   * - Rebuilt logic (``remap*``)
     - 0
     - 362
     - 472
     - 536
   * - Port buffers
     - 0
     - 218
     - 218
     - 218
   * - Antenna diodes
     - 0
     - 0
     - 0
     - 0
   * - Resized synthesized cells
     - 781
     - 1,292
     - 1,296
     - 860
   * - Scan flop swaps
     - 7,185
     - 7,078
     - 7,080
     - 7,171
   * - Synthesized cells removed
     - 2,051
     - 2,548
     - 2,682
     - 2,755
   * - Fill cells
     - 0
     - 0
     - 0
     - 111,922
   * - Tap cells
     - 0
     - 0
     - 0
     - 0

Fill and swaps aside, the final database has 13,297 cells that synthesis
did not make. Likely causes of the large kinds:

- Setup repair buffers. 7,032 were already in place after stitching, so
  the timing-driven global placement in ``flow/global_place.tcl`` kept the
  buffers of its repair. Its log reports 6.04% of added area. They are
  ``sg13g2_buf_1`` and ``sg13g2_inv_1`` for the most part.
- Hold buffers. 1,441 came from the hold repair in ``flow/cts.tcl``, whose
  0.1 ns margin is set for the SRAMs' hold at the fast corner. 377 more came
  from the repairs at global routing and after routing. Most feed SRAM
  pins (see worst hold paths above).
- Clock buffers. clk has 1,674 ``sg13g2_buf_16`` over 16 levels, 1,232 of
  them leaf buffers, and pclk has 26. The tree uses buf_16 alone and
  clusters of 8 sinks, because of the fanout limit of 8. Gate clones are
  off (``-no_gate_clones``).
- Slew, load and fanout buffers. 398 came from placement repair. 966 came
  after the tree, at global routing and after routing, with the 25% slew
  and load margins. The global-route log counts 666 fanout violations
  against ``set_max_fanout 8``.
- Tie cells. There is one ``sg13g2_tiehi`` for every SRAM bit-mask and delay
  pin (A_BM, A_BIST_BM and A_DLY). That is 97 for each 256x48 bank, 129 for
  each 64x64 and 65 for each 256x32, or 1,228 in all. The repair in
  ``flow/detail_place.tcl`` split the single tie cell of synthesis into them.
- Port buffers. 107 inputs and 111 outputs are buffered by ``buffer_ports``.
  Later repairs resized 61 of them into delay cells.
- Antennas. No diode is left. The detailed-route stage reports 214 nets
  with antenna violations, which were repaired with 223 jumpers.
- Fill. All of it is inserted ahead of detailed routing, without decap
  cells. The flow places no tap cells.

Static drop maps
----------------

``scripts/ir_map.tcl`` runs the router's power-grid analysis at the typical
corner (1.2 V), with the full-load activity on 100% of the cell pins.
Each rail is fed at its six TopMetal1 landing pads (14 um, at 1/6, 1/2 and
5/6 of the width on the north and south edges). ``scripts/ir_map.py``
draws each map at 6 um a pixel. The macros are grey, the pads are black
squares, and a magenta cross marks the worst point. The maps are
``build/kediri_doa/ir_vdd.png`` and ``build/kediri_doa/ir_vss.png``.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst point (um)
     - Mean drop
   * - VDD
     - 19.5 mV (1.62%)
     - 1472.9, 1141.1 (``clkbuf_leaf_20_clk``)
     - 6.8 mV
   * - VSS
     - 60.1 mV (5.01%)
     - 1318.0, 253.5 (``rebuffer4192``)
     - 14.7 mV

Both rails are worst in the lane slot between the two steering columns
(x 1295 to 1600 um), and VSS is over the 1.6% limit of the specification
(Budgets, IR drop). The cause is in the grid. The Metal5 edge segments
that join the pads to the straps are cut wherever a macro's halo reaches
the core edge (``ir.rpt``):

.. code-block:: text

    VDD south edge segment on Metal5, x in um: 33.2-2137.0
    VDD north edge segment on Metal5, x in um: 162.4-294.7 1326.0-1555.2 1746.1-2137.0
    VSS south edge segment on Metal5, x in um: 178.6-1151.2 1342.1-1571.4 1762.3-2120.8
    VSS north edge segment on Metal5, x in um: 178.6-310.9 1342.1-1571.4 1762.3-2120.8

The VSS pieces over the lane slot (1342.1 to 1571.4 um) reach no pad on
either edge. The VSS straps there are fed only through the Metal1 rails of
the rows that pass between the steering banks, and the map is red over the
whole slot. For VDD only the north piece over the slot is cut off, so the
VDD map grows worse towards the north of the slot. The north VDD and VSS
pads at 1/6 and 1/2 of the width also fall in gaps of their segments,
where the covariance bank's halo meets the edge, and feed only their own
strap.

Sign-off's ``ir`` check recorded 12.4 mV (1.03%) on this layout. We did not
find out why it disagrees. The segment geometry above supports the router's
analysis. This is a real fault of the layout. The specification
(Floorplan and clocking, power grid) has each segment run along its edge
and join the pads to the straps, and over the lane slot it does not. The
flow was not changed here.

Not done or weak
----------------

- Nothing here was run in sign-off. All timing comes from the router's
  timer on the flow's own extraction. The 0.23 ns setup gap and the IR gap
  against sign-off are open.
- The limit of each path is named by a simple rule (SRAM clock-to-output
  over half the path, skew worse than -0.25 ns, wire over a third, else
  logic depth). It is a label, not an analysis.
- The hold-without-buffers count ignores the slew that the hold cells
  change.
- Channel wires on TopMetal1 include tracks under the supply straps.
- The drop maps are static, at one corner, with the macros' power as
  their Liberty views give it. The pictures are not committed.
- The closure scripts are not in CI, and no check depends on them.
