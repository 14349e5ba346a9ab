Design review
=============

The plan was reviewed before any RTL was written, and a second set of cases
was worked through against the specification later. Each row gives the
failing case, its severity, the fix that the specification now carries, and
the testbench run or flow step that covers it. Runs are named as the
testbench names them (``+test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A shared SRAM gated with one of its users. The factor bank lost its
       clock when the Cholesky went idle while the lanes still read it, and
       steering-table writes hit a closed gate.
     - high
     - Every SRAM wrapper has its own gate, enabled by the registered
       requests of all its users and held for the two-cycle read tail.
     - ``registers`` (table write and read-back), ``latency``, SRAM-enable
       script on the ``quarter`` run
   * - R2
     - An idle intake lost the first beat of a detection, because the beat
       was accepted at an edge that the gated intake never saw.
     - high
     - An ungated flop samples ``snap_valid`` and opens the intake gate.
       ``snap_ready`` stays low while the gate is closed, so the first beat
       after a gap waits two cycles.
     - ``gap``, ``reset_clk`` (beat in the first cycle after reset),
       ``latency``
   * - R3
     - Enable flops and synchronizers beside the root gates were clocked
       1.7 ns before the leaf flops, which broke the 0.6 ns skew target.
     - high
     - Only clock gates hang on the ungated stub. Every register is
       clocked at leaf latency.
     - clock-tree script on the trial tree, sign-off ``clocks``
   * - R4
     - An APB write that straddled a clk-only reset took effect after the
       reset and was acknowledged OKAY.
     - high
     - The clk reset state is synchronized into pclk and the bridge answers
       PSLVERR while it reads asserted. After reset the clk side answers a
       request that is already high with an error and does nothing.
     - ``reset_clk``
   * - R5
     - In the mbist mode every gate in front of a macro stayed closed, so
       the march read garbage and every macro failed.
     - high
     - The BIST request is one of the enables of each wrapper gate, and the
       mbist mode is timed with those gates open.
     - ``mbist``, timing in the mbist mode
   * - R6
     - A four-product lane with flop storage counts about 8,000 cells, so
       four lanes overshoot the size and two lanes miss the latency.
     - high
     - The lane is built for area (three products, narrow squarer) and
       counted alone at the first synthesis. NUM_LANES is the count nearest
       33,000 cells among those that meet the latency target.
     - first-synthesis cell count in runs/, ``latency``, ``workload``
   * - R7
     - The result word needed 65 bits.
     - medium
     - The 64-bit layout of the interface description, with a 12-bit
       sequence number and no peak index.
     - every run (all fields of every word are checked)
   * - R8
     - A scene 0.5 dB louder crossed a power of two, was scaled one bit
       less, and every D read 1.78 times larger.
     - medium
     - A tag beside each bank carries the block exponent, and D is
       reported as a floating value with the exponent folded back in.
     - ``gap`` (one scene at two levels)
   * - R9
     - Entering and leaving BIST broke the macros' rule of no access in the
       cycle before or after A_BIST_EN changes.
     - medium
     - Each wrapper switches A_BIST_EN from its own flop after a cycle with
       both ports idle, and keeps both ports idle for the next cycle. While
       ``mbist_mode`` is high no unit starts.
     - wrapper assertion, ``mbist`` (entered with a detection in flight)
   * - R10
     - IR drop was judged on the average power of a run that is mostly
       table loading, which hid a factor of two.
     - medium
     - Power for the drop is taken over the window that the ``workload``
       run prints around its back-to-back detections.
     - sign-off ``power`` and ``ir``
   * - R11
     - VDD and VSS edge segments on TopMetal1 blocked each other's straps.
     - medium
     - The edge segments are on Metal5, one for each rail.
     - sign-off ``grid``, ``routing`` and ``ir`` with all twelve taps as
       sources

Second review
-------------

These cases were found later by reading the plan. The fix for each went into
the specification before the RTL of the unit concerned was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After BIST or at power-up the tables must be reloaded, but snapshots
       keep arriving. Every table write is refused while the engine runs,
       so under back-to-back traffic the reload never completes.
     - high
     - CONTROL.RUN, cleared by a clk reset. While it is clear the intake
       takes no new detection, the pipeline drains and STATUS.IDLE rises.
       Software loads the tables and then sets RUN.
     - ``registers`` (drain to idle), ``mbist`` (reload after BIST),
       ``reset_clk``
   * - S2
     - With no rule for dropped detections, a receiver can pair every later
       result with the wrong range-Doppler cell.
     - medium
     - Every frame that ends consumes a sequence number, dropped or not. A
       frame ends at ``snap_last`` or at its 32nd beat, also while beats
       are discarded.
     - ``errors``
   * - S3
     - A pclk reset during a write cleared the held address and data while
       the clk side still performed the write, so a register could take
       zero or a mixed value.
     - high
     - The held address, data and direction flops have no reset and load
       only while request and acknowledge are both low.
     - ``reset_pclk`` (reset at several phases of a write)
   * - S4
     - A steering-table read during a scan met a lane on the one port of
       its bank, with no defined winner.
     - medium
     - Table reads follow the rule for writes. While the engine runs they
       return PSLVERR and make no SRAM request.
     - ``registers`` (table read during a scan)
   * - S5
     - ``mbist_mode`` reached flops across the die without a synchronizer,
       so two flops could see its change in different cycles.
     - medium
     - ``mbist_mode`` passes one two-flop synchronizer in the clk domain,
       and all BIST and functional logic uses its output. It is listed
       among the crossings.
     - sign-off ``crossings``, ``mbist``

ECO 1 review
------------

The change that replaces the register path's counters with the relink and
flush handshakes (ECO 1) was reviewed before it was applied, by working its
reset cases through the two RTL files with a harness of their own at pclk
50, 20 and 5 MHz, with resets of every length and synchronizers that
resolve a cycle late. Five faults were shown. Rows E3 and E4 were settled
by the outcome that the interface description now gives, E2 was present in
release 1.0 as well, and the others were fixed in the proposed RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A second short core reset during a relink, while the bridge had not
       answered yet. The bridge answered a request that it had sampled
       before that reset, the register file armed on the answer, and a
       write set up during the second reset was served after it.
     - high
     - An access on the bus when the bridge gives its answer ends with
       PSLVERR. The register file synchronizes the answer inverted, so it
       reads high after a reset until a sample taken after the reset shows
       it low.
     - ``reset_core_ratio`` (a 10 ns reset 1 to 6 pclk cycles after a long
       one), at three rates
   * - E2
     - A core reset while the acknowledge was on its way to the bridge
       cleared the response, so a read ended OKAY with 0, and a refused
       write ended OKAY with no effect.
     - high
     - The acknowledge's error flag resets to 1, so a response cut by a
       core reset ends with PSLVERR.
     - ``reset_core_ratio`` (read of LOADING set up 0 to 5 cycles before a
       reset), at three rates
   * - E3
     - A back-to-back transfer set up in the cycle in which the bridge
       first saw the relink request was refused, although it began after
       the reset had ended.
     - medium
     - Restated. Every transfer on the bus when the bridge answers the
       relink ends with PSLVERR, and one set up later waits and is served.
     - ``reset_core_ratio`` (first access after each reset served within
       the bound)
   * - E4
     - A transfer set up after the bridge saw the core reset end, but
       before it saw the relink request, started and was refused by the
       register file.
     - medium
     - Restated. An access that reaches the register file before the relink
       has finished ends with PSLVERR and has no effect.
     - ``reset_core_ratio`` (writes set up after ``rst_n`` rises)
   * - E5
     - After every core reset the register file answered a flush that the
       bridge had not asked for, and the bridge held its next start for a
       cycle.
     - low
     - The flush request is synchronized inverted, so a core reset alone
       never reads as one.
     - ``reset_apb_ratio``, ``reset_core_ratio``

Speed grade review
------------------

The 150 MHz grade re-implements release 1.1 at a 6.666 ns core clock in the
same outline and pins. Its plan was worked through against the budgets at
6.666 ns, with the 137.5 MHz layouts as the baseline, before the grade was
built. Three cases were found, and each is covered by a figure of the
grade's own build ("150 MHz grade", in the run records).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Retiming one stage of the lane product lengthens the scan period of
       73 cycles by one, which adds 43 cycles a detection at three lanes.
       3,222 cycles at 6.666 ns is 21,478 ns, over the 21,276 ns that
       47,000 detections a second allow. Only 12 cycles are free.
     - high
     - The lane schedule and its period stay as they are, and the lanes'
       paths close by placement, sizing and clock skew. A retime may go
       only off that schedule (Cholesky, factor copy stage).
     - the locked goal ``detection_time_ns`` and the bench's
       ``detection_cycles`` (3,179 at 6.666 ns, 21,191 ns)
   * - G2
     - ECO 1's crossing from the bridge's held address into the register
       file's response had 0.212 ns left of its 7.0 ns bound, in 15 gates
       that the ECO sized for area. The bound ignores clock latency, so
       skew cannot help, and at 6.6 ns it would miss by about 0.19 ns.
     - high
     - The grade's fresh synthesis and placement size the cone for timing,
       and both crossing groups are read against 6.6 ns at the first
       placement. Registering the address in ``clk`` after the
       synchronized request is the RTL fallback.
     - the path-class report at the first placement and on the routed
       layout (``make path-classes-150``), and sign-off's slack with the
       6.6 ns bound
   * - G3
     - The factor data passes the SRAM, the capture flop, the broadcast
       copy and the lane. Delaying all lane leaves by 0.3 ns leaves the
       capture-to-copy path open and takes the skew to about 0.59 ns,
       because the lanes already hold the latest sinks. The SRAM stage has
       about 0.5 ns for wire and skew at 6.666 ns, not 0.8 ns.
     - high
     - Useful skew is budgeted over the whole chain. Only the early leaves
       of the lanes' first product registers are delayed, each by what
       splits the slack between the paths into and out of them, the paths
       that leave the lanes are read before and after, and the
       clock-tree check holds the grade's skew at 0.55 ns.
     - the chain and SRAM classes of the path-class report, the useful-skew
       report of the global-route stage, and ``make clock-tree-final-150``

Power recovery review
---------------------

The low-power base, release 1.3, re-implements release 1.1 in the same
outline and pins with at least 12% less full-load power and less than half
its idle power. Its plan was worked through against the power budget and
at the mode changes of the new trunk gate, with release 1.1's power,
closure and grade records and the RTL as the baseline. Three cases were
found, and each is covered by a figure or a test of the base's own build
("Power recovery", in the run records).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The register groups that the plan named as the main lever (the
       lanes' y entries, the factor capture, the broadcast copies, the
       covariance snapshot buffer and the Cholesky operands) are already
       gated per load. About 1,900 flops are clocked in an average
       full-load cycle and nearly all of them load, so those groups are
       worth about 0.2 mW against the 6.93 mW that the goal needs, and the
       trunk gate saves nothing at full load.
     - high
     - The budget is based on sign-off's own split. The clock tree, where
       every buffer was sg13g2_buf_16 on leaves of at most eight sinks, is
       the main lever. The hand-off tags and the sequencer's per-detection
       registers are gated. A first report lists the switching clock
       buffers by level and size and sign-off's power by group and unit,
       and sizes each lever before it is built.
     - the first power report (``make power-recovery-eco1``) and sign-off's
       ``power_mw`` goal
   * - P2
     - The register file's clk-side handshake flops (request synchronizer,
       busy, ack_q, dropped, relink_q, armed, the relink-answer and flush
       synchronizers, flush_ack_q) sat behind the trunk gate, whose enable
       had no term for them. An idle engine then answers one access and
       hangs on the next, refuses every access after a core reset because
       the relink never completes, or never answers the flush after an APB
       reset.
     - high
     - Those flops stay on the ungated branch ahead of the gate, and the
       enable holds a term for each handshake state that is not at rest.
       The specification writes the enable out term by term.
     - every locked bench run, which starts with accesses on an idle engine
       after a core reset, and the wake bench (``make wake-lp``)
   * - P3
     - Sign-off holds fanout to eight on IHP, clock nets included, and the
       tree already uses clusters of eight within 150 um. Larger leaf
       clusters, the plan's first way to fewer leaf buffers, fail that rule.
     - medium
     - The tree trades its skew and insertion margin through buffer size
       and slew alone, and the trunk gate's delay is charged to the
       insertion budget first.
     - sign-off's ``electrical`` check and ``make clock-tree-final-lp``
