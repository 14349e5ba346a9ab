Power recovery for the low-power base
=====================================

Release 1.3 (level ``kediri_doa_lp``) is a low-power base with release 1.1's
function and detection rate. Its full-load power at sign-off must be at most
50.3 mW, 12% below release 1.1's 57.2 mW, so 6.93 mW must go. Its idle
standard-cell power must be at most 2.0 mW at the typical corner, against
4.55 mW in release 1.1. This record says where release 1.1's power goes and
sizes each lever on its routed database before any lever is built.

Where the power goes
--------------------

Every figure below is from release 1.1's signed-off layout (ECO 1, DEF
sha256 282168a5). Sign-off's figures are from its power step in the sign-off
run of the clean clone of e2f370d, at the typical corner over the full-load
window of the ``+test=workload`` run (368,326.8 to 715,092.1 ns, 47,685
``clk`` cycles). All other figures were made with the scripts of commit
d010a90 on the same layout:

- ``scripts/clock_tree_power.tcl`` lists the 1,861 clock cells, in the
  router's Tcl shell on the routed database with the typical extraction for
  loads and the slow one for slews.
- ``scripts/power_breakdown.py`` joins that listing with sign-off's power by
  instance and the routed netlist.
- ``tests/gate_activity_top.sv`` counts, on the RTL run of the full-load test,
  each clock gate's open cycles and the cycles in which a register behind it
  loads. ``scripts/gate_activity.py`` writes its groups from the routed
  netlist and reads its log.
- ``scripts/power_whatif.tcl`` annotates the full-load or idle activity as
  ``scripts/power_report.tcl`` does and tries each lever.
- ``scripts/power_report.tcl`` with ``CORNER=slow`` or ``CORNER=fast`` gives
  the project's power reports at the other corners.

Sign-off groups
~~~~~~~~~~~~~~~

From ``power_breakdown.py`` on sign-off's ``instances.tsv``. Each group
matches sign-off's report within 0.005 mW, and the script fails otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - registers
     - 7,370
     - 19.12
     - 1.90
     - 21.02
     - 36.7%
   * - clock tree
     - 1,861
     - 11.44
     - 5.20
     - 16.64
     - 29.1%
   * - combinational
     - 44,777
     - 4.51
     - 10.15
     - 14.67
     - 25.6%
   * - SRAMs
     - 12
     - 4.87
     - 0.03
     - 4.90
     - 8.6%
   * - total
     - 54,020
     - 39.94
     - 17.28
     - 57.23
     - 100%

Sign-off gives every flop the Liberty's default clock-pin power group, about
6.05 uW a flop against 3.04 uW in the project's own report, so its register
group is 7.1 mW above the project's 13.91 mW. The clock tree and the
combinational cells agree with the project's report to 0.13 mW, and the
levers below all act on those two groups or on the flops' clock pins.

Units
~~~~~

From ``power_breakdown.py``. Synthesis names its own cells without a unit,
so each of them goes to the unit of the nearest named cells that it drives.
Clock gates stay in their unit, and each clock buffer goes to the unit whose
registers it clocks, or to the trunk where it clocks several. Repair and hold
buffers keep rows of their own. Rows above 0.8 mW, in mW:

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 12 12 12

   * - Unit
     - Cells
     - Clock
     - Flops
     - Logic
     - SRAMs
     - Total
   * - each lane (3)
     - 6,832 to 6,922
     - 1.90 to 2.15
     - 3.91 to 3.93
     - 3.07 to 3.19
     -
     - 8.91 to 9.18
   * - ``u_scan``
     - 2,729
     - 3.39
     - 4.20
     - 0.59
     -
     - 8.18
   * - repair buffers
     - 8,529
     -
     -
     - 3.47
     -
     - 3.47
   * - ``u_cov``
     - 6,227
     - 0.87
     - 1.35
     - 0.71
     -
     - 2.92
   * - factor banks (2)
     - 451, 450
     - 0.57, 0.59
     - 0.52, 0.60
     - 0.01
     - 1.31, 1.64
     - 2.40, 2.84
   * - clock trunk
     - 83
     - 2.59
     -
     -
     -
     - 2.59
   * - ``u_chol``
     - 4,788
     - 0.25
     - 0.51
     - 0.38
     -
     - 1.14
   * - steering banks (4)
     - 364 to 373
     - 0.19 to 0.29
     - 0.20 to 0.21
     - 0.01 to 0.02
     - 0.43
     - 0.83 to 0.94

The three lanes take 27.1 mW and the scan sequencer 8.2 mW. The hold buffers
take 0.06 mW in all.

Clock tree
~~~~~~~~~~

From ``clock_tree_power.tcl``. Every clock buffer is an sg13g2_buf_16 and
every gate an sg13g2_slgcp_1. The level counts the buffers from the port to
the cell, and a leaf buffer drives registers and SRAM clock pins alone.
Loads are the means per cell at the typical corner, and slews the worst at
the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 10 12 12 12 18

   * - Role (``clk``)
     - Cells
     - Levels
     - Fanout
     - Pins (fF)
     - Wire (fF)
     - Slew (ns)
     - Power at full load (mW)
   * - trunk
     - 90
     - 1 to 15
     - 1.9
     - 28.9
     - 35.3
     - 0.116
     - 2.87
   * - root gates
     - 46
     - 7 to 12
     - 1.0
     - 18.5
     - 3.0
     - 0.184
     - 0.18
   * - gates
     - 115
     - 9 to 11
     - 1.0
     - 18.5
     - 2.1
     - 0.163
     - 0.22
   * - branch buffers
     - 413
     - 8 to 14
     - 3.6
     - 63.7
     - 32.8
     - 0.117
     - 5.02
   * - leaf buffers
     - 1,170
     - 12 to 16
     - 6.2
     - 19.8
     - 13.3
     - 0.049
     - 8.23

``pclk`` has 6 trunk buffers, a root gate, 4 branch buffers and 16 leaves,
which take 0.11 mW. A buf_16 is rated for 4.8 pF at the slow corner, and its
own input is 17 fF. A leaf drives 33 fF, less than twice its own input, so
most of a leaf's power is the buf_16's internal power. Power is that of
the cells that switch at full load: 1,089 leaves, 362 branch buffers and
138 gates, because 81 leaves and 51 branch buffers sit behind gates that
stay closed through the window. By level, in mW:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - ``clk`` buffers at level
     - 1 to 9
     - 10 and 11
     - 12
     - 13 and 14
     - 15 and 16
   * - switching buffers
     - 35
     - 208
     - 646
     - 584
     - 68
   * - power (mW)
     - 1.23
     - 2.64
     - 2.99
     - 7.91
     - 1.35

Registers loaded once a detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off tags are the ``tag0`` and ``tag1`` registers of the three
hand-offs on the free-running clock (19 bits for the factor and spectrum
hand-offs, 12 for the covariance one, 100 flops in all). The sequencer's
tag, saturation flag and bank pointers are loaded in its idle state and sit
behind its root gate, which is open 99.4% of the window. The flops' power
and each register's share of the leaves that clock it are sign-off's, from
``power_breakdown.py``, and loads are from the gate monitor.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 12 16 14

   * - Registers
     - Flops
     - Flops (mW)
     - Leaves
     - Leaf share (mW)
     - Loads in window
   * - ``u_factor_flags.tag0``, ``tag1``
     - 38
     - 0.207
     - 13
     - 0.159
     - 7, 7
   * - ``u_spectrum_flags.tag0``, ``tag1``
     - 38
     - 0.204
     - 12
     - 0.153
     - 7, 8
   * - ``u_cov_flags.tag0``, ``tag1``
     - 24
     - 0.136
     - 11
     - 0.138
     - 6, 7
   * - ``u_scan.tag``, ``tag_saturated``, ``fact_bank``, ``spec_bank``
     - 21
     - 0.111
     - 6
     - 0.072
     - 14
   * - all
     - 121
     - 0.658
     -
     - 0.524
     -

Factor broadcast
~~~~~~~~~~~~~~~~

From ``power_breakdown.py``, which follows the buffers and inverters that
repair and hold fixing put after the 152 ``u_scan.gen_copy*.broadcast*``
registers toward the lanes. Sign-off's figures:

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 18

   * - Cells
     - Count
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - repair buf_1 and inv_1
     - 307
     - 0.089
     - 0.439
     - 0.529
   * - repair buf_2, buf_8, inv_2, inv_4
     - 42
     - 0.024
     - 0.083
     - 0.109
   * - hold buf_1
     - 15
     - 0.004
     - 0.002
     - 0.006
   * - all
     - 364
     - 0.118
     - 0.525
     - 0.643

Most of it is the switching of the nets that they drive, which stays if they
go, because the copies then drive the same wires and pins.

Gates against loads
~~~~~~~~~~~~~~~~~~~

From ``gate_activity.py table`` on the monitor's log of the full-load run
(``+test=workload``, the bench passed). Open cycles are the rising edges that
a gate passed in the window. Load cycles are those edges at which any
register behind it, and behind no deeper gate, took a new value. Each
register of a free-running clock counts as a group of its own. The most
wasted, with the free-running registers first:

.. list-table::
   :header-rows: 1
   :widths: 46 10 12 12 12

   * - Group
     - Flops
     - Open
     - Loads
     - Wasted
   * - 46 registers on ``clk`` without a gate (synchronizers,
       enables, hand-off pointers, flags and tags)
     - 168
     - 47,685 each
     - 0 to 192
     - 47,493 to 47,685 each
   * - ``u_factor_ram1`` and ``u_factor_ram0`` control gates
     - 12, 12
     - 27,059, 24,048
     - 3,166, 2,929
     - 23,893, 21,119
   * - ``u_spectrum_ram1`` and ``u_spectrum_ram0`` control gates
     - 12, 12
     - 4,776, 4,200
     - 1,396, 1,232
     - 3,380, 2,968
   * - ``u_chol`` root gate
     - 104
     - 8,527
     - 6,907
     - 1,620
   * - ``u_peak`` window gate
     - 96
     - 3,855
     - 2,388
     - 1,467
   * - steering banks' capture and load gates (8)
     - 48 or 58
     - 7,635 to 7,638
     - 6,634 to 6,650
     - 985 to 1,001
   * - spectrum banks' capture gates
     - 32, 32
     - 1,792, 2,048
     - 937, 1,370
     - 855, 678
   * - lanes' ``gen_y[0]`` and ``gen_y[7]`` gates (6)
     - 32
     - 641
     - 14 or 29
     - 612 to 627
   * - ``u_cov`` capture gate
     - 64
     - 2,276
     - 1,791
     - 485

The 162 gates waste 1.85 million flop-cycles in all, and the 61 registers
without a gate 8.27 million (the 15 on ``pclk`` counted in ``pclk`` edges). The lanes' root gates and the sequencer's are open 99.4% of the
window and load in nearly all of it. The factor banks' control gates are
open half the window for 6% of loads, but they clock 12 flops each.

Levers
~~~~~~

From ``power_whatif.tcl`` on the database as routed, one run at the typical
corner on the full-load and idle activity and one at the slow corner for the
tree. Each lever is set and then taken back, except (b), which is tried on
top of the buf_4 leaves of (a). A swap changes only the cell, and the wires,
pins and placement stay as routed, so every figure is an estimate. Savings
are the project's report at the typical corner. Latency is the middle of a
sink's early and late arrival at the slow corner, over every register and
SRAM clock pin of ``clk``, as the clock-tree check takes it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 10 10 10 10

   * - Lever
     - Full load saved (mW)
     - Idle saved (mW)
     - Latest (ns)
     - Earliest (ns)
     - Skew (ns)
     - Flop clock slew (ns)
     - SRAM clock slew (ns)
   * - as routed (50.34 and 4.56 mW)
     -
     -
     - 2.367
     - 2.088
     - 0.279
     - 0.051
     - 0.039
   * - (a) leaves to buf_8
     - 3.77
     - 0.45
     - 2.361
     - 2.087
     - 0.275
     - 0.078
     - 0.044
   * - (a) leaves to buf_4
     - 5.77
     - 0.69
     - 2.407
     - 2.117
     - 0.290
     - 0.140
     - 0.063
   * - (a) leaves to buf_2
     - 6.65
     - 0.79
     - 2.431
     - 2.104
     - 0.327
     - 0.247
     - 0.076
   * - (b) buf_4 leaves, branch buffers by load
     - 7.42
     - 0.69
     - 2.520
     - 2.093
     - 0.427
     - 0.140
     - 0.063
   * - (b) and the trunk by load too
     - 8.51
     - 1.78
     - 2.509
     - 2.088
     - 0.422
     - 0.140
     - 0.063
   * - (c) gates on the registers loaded once a detection
     - 0.88
     - 0.74
     -
     -
     -
     -
     -
   * - (d) broadcast buffers down to size 1
     - 0.02
     - 0.00
     - 2.367
     - 2.088
     - 0.279
     - 0.051
     - 0.039
   * - (d) broadcast buffers removed
     - 0.12
     - 0.00
     -
     -
     -
     -
     -

The limits at the slow corner are 3.0 ns of insertion and 0.6 ns of skew,
and the Liberty's slew limits are 2.507 ns on the flops' clock pins and
0.595 ns on the SRAMs'.

- (b) gives each branch buffer the smallest size that drives its pins and
  wire at no more than the load per unit of drive of the mean buf_4 leaf
  (8.3 fF at the typical corner). That made 50 buf_2, 111 buf_4, 140 buf_8
  and 116 buf_16 of the 417 branch buffers, and 32, 16, 19 and 29 of the 96
  trunk buffers. The slow run sizes by its own loads and chose a few
  buffers differently (48, 109, 134 and 126).
- (c) is flop power times the share of cycles that a gate on each register
  would keep closed, plus the register's share of its leaves, less one new
  gate for each tag register and one for the sequencer's (seven in all),
  each costed as the root gates that stayed closed through the window. On
  sign-off's figures, whose flops carry twice the clock-pin power, it is
  1.17 mW.
- (d) removed saves the buffers' internal and leakage power alone, because
  their nets still switch. Nearly all of them are size 1 already. Neither
  form was timed, and the broadcast is the path that the useful skew of the
  150 MHz grade was built for.
- The idle column of (c) takes the closed shares of the full-load run, and
  at idle the sequencer's registers sit behind its closed root gate.

In (a) the clock group fell 5.72 mW of the 5.77 mW, and the flops' power
moved by 0.05 mW although their clock slew rose. The clock group is modelled
alike by sign-off and the project's report, so we take the savings of (a)
and (b) to hold at sign-off too.

Against the targets:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Levers
     - Full load at sign-off (mW)
     - Idle standard cells (mW)
     - Met
   * - none
     - 57.23
     - 4.56
     - neither
   * - (a) at buf_4
     - 51.46
     - 3.87
     - neither
   * - (a) at buf_2
     - 50.58
     - 3.77
     - neither
   * - (b), (c) and (d) removed
     - 48.53
     - 3.13
     - full load
   * - the same with the trunk by load
     - 47.43
     - 2.03
     - full load

Full load uses sign-off's figures for (c) and the others' savings as
measured. Idle is the project's report less the savings at idle, which are
measured one at a time and added.

- Leaf buffers alone fall short: buf_4 saves 5.77 mW and buf_2 6.65 mW,
  against 6.93 mW. The target needs the branch buffers sized as well.
- (c) and (d) are small. The per-detection registers are worth 1.2 mW at
  sign-off, and the broadcast's repair and hold buffers at most 0.12 mW.
- With (a) to (d) the full-load estimate is 48.5 mW, 1.8 mW inside the
  target, and 47.4 mW with the trunk sized by load too.
- Idle falls short with every sized lever. The branch buffers sit behind
  gates that are closed at idle, so (b) saves nothing there, and with the
  trunk sized and the tags gated idle stays at 2.03 mW against 2.0 mW. What
  remains is the trunk and stub, the 47 root gates' clock pins and the 168
  flops on ``clk`` without a gate, which a lever of its own must take.
- At the slow corner the sized tree leaves 0.48 ns of insertion and 0.17 ns
  of skew, and its clock slews stay far below the limits. The latest sink
  moves from 2.37 to 2.52 ns, which the SoC sees, because its flops on the
  block's interfaces are balanced to the block's insertion delay
  (Kediri-DOA integration, section Clocks). A tree of small buffers built
  from scratch reached 3.21 ns over 27 levels (Trial clock tree), so the
  trunk's long runs must keep large buffers.

Corners
~~~~~~~

From ``scripts/power_report.tcl`` on the project's three activity runs of
release 1.1, with ``CORNER`` set to each corner (Liberty and the extraction
scaled for it). Without ``CORNER`` the three typical reports are byte for
byte the ones that ``make power-ratios-eco1`` wrote. In mW:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run and corner
     - Clock tree
     - Registers
     - Combinational
     - SRAMs
     - Total
     - Standard cells
   * - full load, slow
     - 13.32
     - 12.19
     - 12.08
     - 4.21
     - 41.81
     - 37.59
   * - full load, typical
     - 16.77
     - 13.91
     - 14.77
     - 4.90
     - 50.34
     - 45.44
   * - full load, fast
     - 20.96
     - 16.78
     - 17.94
     - 6.17
     - 61.84
     - 55.68
   * - quarter rate, slow
     - 5.83
     - 3.42
     - 3.04
     - 0.39
     - 12.68
     - 12.28
   * - quarter rate, typical
     - 7.30
     - 3.92
     - 3.70
     - 0.39
     - 15.30
     - 14.92
   * - quarter rate, fast
     - 9.08
     - 4.73
     - 4.50
     - 0.52
     - 18.83
     - 18.31
   * - idle, slow
     - 3.24
     - 0.43
     - 0.02
     - 0.01
     - 3.71
     - 3.70
   * - idle, typical
     - 4.03
     - 0.52
     - 0.01
     - 0.00
     - 4.56
     - 4.56
   * - idle, fast
     - 4.98
     - 0.63
     - 0.01
     - 0.00
     - 5.63
     - 5.63

The fast corner (1.32 V) draws 23% more than the typical one at full load,
and the slow corner (1.08 V) 17% less.

Checks and what went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each script was seen to fail on a bad input:

- ``power_breakdown.py`` on a missing ``instances.tsv`` (no such file), on
  one with a short line (``unparsed line``), on one with an instance that is
  not in the netlist (``rebuffer999999 is not in the netlist``), and on a
  clock listing with a slew that is not a number.
- ``gate_activity.py`` and ``power_breakdown.py`` on a monitor log with a
  damaged count line (``unparsed line``), and ``gate_activity.py`` on a log
  without ``BENCH PASS``.
- ``power_whatif.tcl`` on a clock listing with a buffer that is not in the
  design, and ``power_report.tcl`` with ``CORNER=nominal``.

Not checked:

- No lever was built. Every saving is a swap in place or an estimate, and a
  rebuilt tree will place and route its buffers anew.
- Sign-off was not run on any lever, so the clock-pin power that sign-off
  adds to the flops was not seen to move with the flops' clock slew.
- Setup and hold were not timed on any lever, only the clock arrivals.
- The monitor counts value changes. A register loaded with the value it
  holds counts as no load, so a gate that opens on its enable alone opens a
  few cycles more than the loads show.

Levers as built
---------------

The levers were built on the level's own layout, ``make LEVEL=kediri_doa_lp``.
The level's first build had no change at all: release 1.1's RTL through
the grade's flow at 7.272 ns, with every clock buffer a buf_16. Its full
load read 51.34 mW in the project's report at the typical corner (clock
tree 17.11 mW), 1.0 mW over release 1.1, because the new placement came out
a little longer. That build is the baseline of the tree trials below.

Clock tree
~~~~~~~~~~

The builder was given buf_2 to buf_16 and sizes each buffer by its load.
Every trial started from the same placed database, and each was judged by
the project's power report on the clock-tree stage (placement estimates,
the baseline's full-load activity) and by the clock-tree check. Macro power
is left out of the comparison, because the new clock nets have no activity
of their own in the baseline's run and the SRAMs' enables then take default
toggle rates.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Tree (no trunk gate yet)
     - Clock tree (mW)
     - Cells without SRAMs (mW)
     - Insertion, slow (ns)
     - Skew, slow (ns)
   * - buf_16 only (baseline)
     - 17.11
     - 46.43
     - 2.37
     - 0.28
   * - sized by load, slew aim of the libraries (84 ps)
     - 8.61
     - 37.80
     - 2.64
     - 0.24
   * - sized by load, 0.15 ns slew aim
     - 7.58
     - 36.90
     - 2.87
     - 0.30
   * - 0.15 ns, buf_8 and buf_16 above buf_2 and buf_4 leaves
     - 8.52
     - 37.63
     - 2.49
     - 0.32
   * - the same with the aim set by ``set_max_transition -clock_path``
     - 8.92
     - 38.10
     - 2.38
     - 0.27

A slew aim of 0.2 ns saved nothing more, and buf_16 alone above the leaves
cost 1.7 mW. The trunk gate adds about 0.21 ns at the slow corner, so the
last row went into the flow, with the aim set through the constraints'
own command. The gate then went in front of the trunk, fixed in the first
row above the clk pin; placed freely it had landed in the middle of the
die, among the drivers of its enable.

With the power patch and the spares in, the same settings built a deeper
tree, 17 to 23 buffers from the pin, in which the builder padded short
branches with chains of buf_8: 207 branch buffers had a single load and
cost 1.81 mW at sign-off. Sign-off read 50.54 mW on that layout, over the
goal. Letting the levels above the leaves take buf_4 as well gave 7.90
against 10.26 mW for the tree on the same placed database, 2.69 against
2.78 ns of insertion and 0.28 against 0.25 ns of skew. That is the tree
of the level. Adding buf_8 to the leaves as well took the routed insertion
to 3.08 ns and was dropped.

Registers and the trunk gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch on top of ECO 1's (``eco/lp_rtl.patch``) gates the hand-off tags
on their loads (100 flops), and the scan sequencer's detection settings
(21 flops), period and angle counters (29 flops), which load once a
detection or once or twice a period. 99.55% of the flops now sit behind a
gate (7,338 of 7,371), against 97.52%. The trunk gate stops the whole tree
at idle and saves nothing at full load. Eighteen flops stay ahead of it on
``clk``: the two synchronizers of the core reset and of ``mbist_mode``, the
snapshot sampler, the register file's handshake flops and synchronizers,
and the awake flop. The specification writes out its enable.

The trunk gate's enable path (``make trunk-gate-lp`` on the signed-off
layout, with the script as of commit 840d691 and again once its timing
session had moved into ``scripts/routed_corner.tcl``, with the same
output) starts at a leaf, the core
reset's synchronizer at 2.785 ns of clock latency, and ends at the gate,
which the clock reaches after 0.197 ns. It has 0.871 ns of setup slack at
the slow corner and 1.173 ns of hold at the fast one. The gate takes
0.216 ns of the latest register's derated 3.121 ns at the slow corner,
6.9%, and 0.095 of 1.270 ns at the fast one. An earlier record gave 1.23
and 2.99 ns for this path; those figures came from the tree of b517153,
before the spares and the buf_4 branches, and are replaced here.

Wake cases and the runs that cover them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wake check (``make wake-lp``, ``tests/wake_tb.sv``) runs each case from
an idle engine after a 300-cycle quiet stretch and checks that the trunk
clock stopped within 24 cycles of it. It passed 5 of 5 in the recorded
sign-off. To see which runs of the release bench reach the same cases, we
ran ``make wake-cover-lp`` on a build of commit 840d691: every run of the
level's bench, unchanged, under a wrapper that counts the wake events
finding the trunk clock stopped for at least 4 cycles. Every run ended
``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Wake case
     - Wake check
     - Release bench runs that reach it (events)
   * - Snapshot beat after an idle gap
     - ``snapshot``
     - ``quarter`` (5), ``latency``, ``backpressure``, ``registers``,
       ``gap``, ``reset_ratio`` (1 each)
   * - Two accesses in a row on an idle engine
     - ``accesses``
     - ``reset_pclk`` (6), ``reset_clk`` (3), ``backpressure`` (2),
       ``quarter``, ``idle``, ``registers``, ``errors`` (1 each)
   * - Core reset with no traffic, then an access
     - ``core_reset``
     - ``reset_clk`` (1)
   * - presetn alone on an idle engine, then an access
     - ``apb_reset``
     - ``reset_pclk`` (2)
   * - ``mbist_mode`` rising on an idle engine
     - ``bist``
     - none: in ``mbist`` the trunk clock ran within 4 cycles of the
       mode rising

The BIST case is covered by the wake check alone. ``workload`` reaches no
case, since the engine never goes idle in it. The same rule on release
1.1's RTL, which has no trunk gate, failed every run with ``wake-cover
FAIL: 0 trunk gates found by their instance name, expected 1``.

Repair and hold
~~~~~~~~~~~~~~~

``repair_timing -recover_power 100`` after the global route's repair, tried
on the level's routed flow, sized 1,569 cells down, saved 0.25 mW in the
project's report and took the flow's worst setup slack from +0.22 to
+0.09 ns. It was not kept. The broadcast's buffers are worth 0.12 mW by the
first report, so they were left to the normal repair. The routed layout
has 6,619 setup buffers and 1,659 hold buffers (``make closure-lp``'s cell
count), against release 1.1's 6,435 and 1,846. Most setup buffers come
from synthesis (7,133 in the stitched netlist), not from layout repair.

Predicted against measured
~~~~~~~~~~~~~~~~~~~~~~~~~~

Predictions are the first report's what-if figures at the typical corner.
Measured savings compare release 1.1 with the level at sign-off, by
sign-off's group.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Lever
     - Predicted (mW)
     - Measured at sign-off (mW)
   * - Clock tree sized to its loads (buf_4 leaves and branches by load)
     - 7.42
     - 8.92 (clock tree, 16.64 to 7.72)
   * - Tags and sequencer registers gated
     - 0.88 (1.17 at sign-off)
     - 0.65 (registers, 21.02 to 20.38)
   * - Broadcast's repair and hold buffers
     - 0.12
     - not built
   * - Combinational logic, new placement and repair
     - 0
     - -0.40 (14.67 to 15.07)
   * - Total
     - 8.30 to 8.59
     - 9.18 (57.23 to 48.06)

The sized levers cover the 6.93 mW that the goal needs, so nothing else was
tried for full load. The trunk gate is the idle lever: idle standard-cell
power fell from 4.55 to 0.44 mW at the typical corner, where the plan
estimated under 1 mW.

Before and after
----------------

Release 1.1 is its signed-off layout (clean clone of e2f370d). The level is
its routed layout at the content of commit 98f2925, signed off in the run
that runs/signoff.rst names "Low-power base". Power by corner is the
project's report (``make power-corners-lp``, ``make power-ratios-lp``);
sign-off's power is at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Full-load power, sign-off
     - 57.23 mW
     - 48.06 mW
   * - Clock tree, registers, combinational, SRAMs (sign-off)
     - 16.64, 21.02, 14.67, 4.90 mW
     - 7.72, 20.38, 15.07, 4.90 mW
   * - Full load, slow, typical, fast (project, with SRAMs)
     - 41.81, 50.34, 61.84 mW
     - 34.96, 41.56, 50.61 mW
   * - Quarter rate, slow, typical, fast
     - 12.68, 15.30, 18.83 mW
     - 8.72, 10.30, 12.54 mW
   * - Idle, slow, typical, fast
     - 3.71, 4.56, 5.63 mW
     - 0.41, 0.44, 0.55 mW
   * - Idle and quarter rate over full load (standard cells)
     - 10.0%, 32.8%
     - 1.2%, 27.0%
   * - Clock buffers (leaf, branch and trunk)
     - 1,699, all buf_16
     - 2,189 (1,296 buf_2, 584 buf_4, 194 buf_16, the rest buf_8)
   * - Setup and hold buffers
     - 6,435 and 1,846
     - 6,619 and 1,659
   * - Insertion delay, slow, typical, fast (routed)
     - 2.367, 1.489, 1.000 ns
     - 2.972, 1.853, 1.209 ns
   * - Skew, slow, typical, fast (routed)
     - 0.279, 0.188, 0.140 ns
     - 0.495, 0.306, 0.194 ns
   * - Placed cells
     - 54,008
     - 54,795 with 588 spares

The clock tree of ``clk`` by role, from ``scripts/clock_tree_power.tcl`` on
each routed layout joined with sign-off's power by instance. In the level,
every root gate and all but 20 trunk buffers sit behind the trunk gate, so
the listing counts them as gates and branch buffers. Cells are all cells of
each role, and power is at full load.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Role
     - Release 1.1 cells
     - Release 1.1 (mW)
     - Release 1.3 cells
     - Release 1.3 (mW)
   * - trunk buffers
     - 90
     - 2.87
     - 20
     - 0.27
   * - root gates (the trunk gate in 1.3)
     - 46
     - 0.18
     - 1
     - 0.01
   * - other gates
     - 115
     - 0.22
     - 170
     - 0.43
   * - branch buffers
     - 413
     - 5.02
     - 532
     - 4.10
   * - leaf buffers
     - 1,170
     - 8.23
     - 1,604
     - 2.86
   * - total
     - 1,834
     - 16.52
     - 2,327
     - 7.66

The first report's breakdown script stops at the level on the hand-off
tags, which it expects on the free-running clock and which now sit behind
their own gates. Its other tables were read from that run.
