Kediri-DOA specification
========================

Kediri-DOA is the minimum-variance angle engine of the imaging radar SoC.
For each range-Doppler cell that the CFAR block detects it receives four
snapshots of the 16 virtual channels, builds the forward-backward smoothed
8x8 covariance with diagonal loading, factors it as ``R = L L^H`` and, for
each of 256 angle bins, solves ``L y = a(theta)`` and forms the
minimum-variance denominator ``D(theta) = |y|^2``. The spectrum is
``P = 1/D``, so peaks are the local minima of D and no divider is needed.
Up to four peaks per detection leave on the result stream. Ports, registers
and word layouts are in the interface description. The minimum-variance
spectrum is that of "Design and Test of FPGA-Based Direction-of-Arrival
Algorithms for Adaptive Array Antennas" (section 3, MVDR DOA Estimation).
Forward-backward smoothing applies because the virtual array is uniform and
linear.

The block is flat, in IHP SG13G2, with one core clock (``clk``, 137.5 MHz)
and one register clock (``pclk``, 50 MHz, asynchronous). It holds about
33,000 standard cells and 12 SRAM macros.

Pipeline
--------

Five units run as a pipeline. Each hand-off between units is a ping-pong
pair of SRAMs with a full/free flag and a tag for each bank, so a unit starts
the next detection as soon as its output bank is free.

.. list-table::
   :header-rows: 1
   :widths: 14 14 42 12 18

   * - Unit
     - Instance
     - Work per detection
     - Cycles
     - Memories
   * - Intake
     - ``u_intake``
     - 32 beats into a queue of 16 detections
     - 32
     - 2 x 256x48
   * - Covariance
     - ``u_cov``
     - 4 x 9 x 36 = 1,296 complex MACs, forward-backward pass, loading
     - 1,430
     - 2 x 64x64
   * - Cholesky
     - ``u_chol``
     - 56 complex MACs, 28 scalings, 8 reciprocal square roots
     - 627
     - 2 x 64x64
   * - Scan lanes
     - ``u_scan``, ``gen_lane[n].u_lane``
     - 256 bins, 28 complex MACs and 8 scalings per bin
     - 3,179 (3 lanes)
     - 4 x 256x48
   * - Peak search
     - ``u_peak``
     - 256 reads, up to 4 minima, 1 to 4 words
     - 265 and a cycle a word
     - 2 x 256x32

Throughput is set by the lanes. With NUM_LANES lanes, bin ``theta`` goes
to lane ``theta mod NUM_LANES`` and each lane works on two bins at a time,
interleaved, to hide the latency of its multiplier and rounding steps. The
throughput goal is the lane rate: the cycles per detection times
NUM_LANES/4 must not exceed 2,925, which is 47,000 detections a second at
four lanes. All lanes run in lock step from one 73-cycle schedule that
issues the 72 operations of a pair of bins, so a scan takes 3,179 cycles at
three lanes (43,000 detections a second, a lane rate of 2,384). The
latency from the last snapshot beat to the first result word, with the
engine otherwise idle, is the sum of the stages and must not exceed 6,500
cycles. It is 5,510 cycles at three lanes.

NUM_LANES is a parameter (2 to 5, planned 4). It is set after the first
synthesis to the count nearest 33,000 cells among those that meet the
latency target. With four lanes, lane ``n`` reads only steering bank ``n``.
Other counts fetch round-robin from any bank into each lane's prefetch
buffer, so the SRAM count stays at 12.

Fixed-point path
----------------

Every step below is exact integer arithmetic except where a rounding or
saturation is named. ``>>>`` is an arithmetic shift right,
``rnd(v, s) = (v + 2^(s-1)) >>> s`` rounds half up, and ``sat16`` clamps to
[-32768, 32767]. The bit-exact model ``model/doa_model.py`` implements this
section and generates the test vectors.

Covariance
~~~~~~~~~~

With ``x_s[c]`` the 12-bit complex sample of channel ``c`` in snapshot
``s``, the unit forms for the 36 entries ``i >= j`` of the 8x8 matrix

``C(i,j) = sum over s = 0..3 and m = 0..8 of x_s[m+i] * conj(x_s[m+j])``

then the forward-backward sum ``R(i,j) = C(i,j) + C(7-j, 7-i)`` and adds
LOADING to the real part of the diagonal. All values fit in 31 bits. Entry
``(i,j)`` is stored at address ``i*(i+1)/2 + j`` as ``{im[31:0], re[31:0]}``.

Block exponent
~~~~~~~~~~~~~~

The Cholesky scales the matrix by the leading one ``n`` of the largest
diagonal entry: ``k = 30 - n`` and ``A = R << k``, so the largest diagonal
has its leading one at bit 30. If the largest diagonal entry is 0, ``k`` is
30. ``k`` travels with the detection in its tag and is folded back into D
by the peak search, so a peak's level does not depend on how the detection
was scaled.

Cholesky
~~~~~~~~

The unit works on ``B = A >>> 3`` (units of 2^-28). Factor entries are
16-bit per component in units of 2^-14. For each column ``j``:

- ``d = B(j,j) - sum over k<j of |L(j,k)|^2``. If ``d < 2^16`` the pivot is
  clamped to ``2^16`` and the detection's pivot flag is set. The floor lies
  a few times above the rounding noise of the 16-bit factor entries (each
  ``|L|^2`` term carries up to about 2^14), so a rank-deficient matrix is
  clamped by a rule rather than by its rounding.
- ``e = (27 - q) >> 1`` where ``q`` is the leading one of ``d``, and
  ``dn = (d << 2e) >> 12`` lies in [2^14, 2^16).
- ``m = min(65535, isqrt(2^46 / dn))`` (integer division), so that
  ``m * 2^(e-15)`` is ``1/sqrt(d)``. The hardware finds ``m`` bit by bit.
- For ``i > j``: ``t = B(i,j) - sum over k<j of L(i,k) conj(L(j,k))``,
  ``u = sat16(rnd(t * 2^e, 14))`` and ``L(i,j) = sat16(rnd(u * m, 15))`` for
  each component.

The factor bank holds ``L(i,j)`` at address ``i*(i+1)/2 + j`` as
``{32'b0, im[15:0], re[15:0]}`` and, on the diagonal, ``{45'b0, e[2:0],
m[15:0]}``. ``L(i,i)`` itself is never stored.

Scan lanes
~~~~~~~~~~

With steering elements ``a_i`` in units of 2^-11, each bin is solved by
forward substitution:

- ``acc = a_i * 2^13 - sum over k<i of L(i,k) * y_k`` (36 bits, units 2^-24)
- ``t = sat16(rnd(acc, 14))`` and ``y_i = sat16(rnd(t * m_i * 2^e_i, 15))``
  for each component (units 2^-10)
- ``Dint = sum of |y_i|^2`` (35 bits, units 2^-20)

A clip in any ``t`` or ``y_i`` marks the bin saturated. The spectrum word is
0xFFFFFFFF for a saturated bin, 0 for ``Dint = 0``, and otherwise
``{p+1, M}`` with ``p`` the leading one of ``Dint`` and ``M`` its top 24
bits (truncated).

Peak search
~~~~~~~~~~~

The folded value ``F`` adds ``k`` to the exponent field of every word other
than 0 and 0xFFFFFFFF. Bin ``theta`` is a peak if ``F(theta)`` is below
THRESHOLD, below ``F(theta-1)`` and not above ``F(theta+1)``, where a
missing neighbour at bin 0 or 255 always agrees. This picks the leftmost bin
of a flat minimum. The four smallest ``F`` are kept, ties going to the lower
bin, and sent in bin order.

Accuracy
~~~~~~~~

The model carries a floating-point evaluation of the same spectrum on the
same smoothed and loaded covariance. We compared the two on the committed
cases (``model/check_model.py``, which enforces the figures below) and on
6,000 random detections of one to four targets with amplitudes of 80 to
1,500 LSB and noise of 1.5 to 40 LSB per component.

- With neither flag set, D is within 0.2 dB of the reference at every bin
  (worst 0.135 dB over 1,930 such detections), and peak bins agree within
  one bin (13 of 3,724 peaks were one bin off). Peak sets differ only for
  minima shallower than 0.01 dB or for near-ties at THRESHOLD.
- The y range of 32 clips at about 20 dB of per-element SNR, so the
  D-saturated flag is common in strong scenes. It marks bins far from any
  peak, which the peak search then ignores. In such detections peak bins
  agreed in all but 56 of 1,660 peak sets, and D at a peak was up to 8.9 dB
  off (90th percentile 0.6 dB). The committed cases stay within 1 dB.
- A clamped pivot acts as extra loading in the deficient direction. The
  committed rank-seven case keeps all four peak bins, with D about 11 dB
  above the reference. No accuracy is claimed for clamped detections beyond
  their peak bins.

Detection tags
--------------

Each ping-pong bank has a tag beside its flag: the sequence number (12
bits), the block exponent ``k`` (5 bits), the pivot flag and the
D-saturated flag. The tag moves with the detection from bank to bank and
ends in every result word.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 34 22 26

   * - Memory
     - Macro
     - Instances
     - Users
   * - Intake
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ``u_intake_ram0``, ``1``
     - intake (write), covariance (read)
   * - Covariance
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``u_cov_ram0``, ``1``
     - covariance, Cholesky (read)
   * - Factor
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``u_factor_ram0``, ``1``
     - Cholesky, scan sequencer (read)
   * - Steering
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ``u_steer_ram0`` to ``3``
     - scan sequencer (read), registers
   * - Spectrum
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``u_spectrum_ram0``, ``1``
     - scan sequencer (write), peak search (read)

Every user also shares each macro with the BIST controller. The intake queue
puts detection ``w`` (0 to 15) in bank ``w[0]``, slot ``w[3:1]``, with beat
``b`` at address ``{slot, b}``. Steering table word ``a`` lies in bank
``a[3:2]`` at address ``{a[9:4], a[1:0]}``.

Each macro sits behind a wrapper (``doa_sram_256x48``, ``doa_sram_64x64``,
``doa_sram_256x32``) that registers its inputs, captures A_DOUT in a flop at
the pins and muxes the BIST port. A request in cycle ``t`` reaches the macro
at the end of ``t+1`` and its read data is valid from cycle ``t+3``, so the
data has a full cycle after the capture flop. A_MEN is high only in cycles
with an access, A_DLY is tied high and every mask bit is set.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - pclk
     - Held by case analysis
   * - func
     - 7.272 ns
     - 20 ns
     - test_mode=0, scan_en=0
   * - shift
     - 50 ns
     - 50 ns
     - test_mode=1, scan_en=1, mbist_mode=0
   * - mbist
     - 7.272 ns
     - 20 ns
     - test_mode=0, scan_en=0, mbist_mode=1

Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns in every mode. The
slow corner is slow_1p08V_125C. ``mbist_mode`` may rise at any time in
function, so func leaves it free and the synchronized mode's fan-out is
timed as a clk path. Shift and mbist hold it at the port, and shift times
the synchronizer's scan hop. Releases 1.0 and 1.1 held the synchronizer's
output instead, which left these paths untimed.

- ``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each
  asserts asynchronously and is released through a two-flop synchronizer.
  In test_mode the pins bypass the synchronizers.
- A clk reset alone clears the pipeline, the queue, the sequence counter and
  the registers. The clk side's reset state is synchronized into pclk, and
  while it reads asserted the bridge answers every access with PSLVERR.
  After its reset the clk side serves no request until the bridge has
  answered its relink request, and the bridge gives up a request that is
  still waiting with PSLVERR, so an access that straddles the reset never
  takes effect after it. The register file's response has no reset and
  loads only during an access, because the bridge may still take it after
  the reset has cleared the acknowledge.
- The flops that drive each SRAM macro's pins, the steering request and
  the table address and held low half take the clk reset only at a clk
  edge, through a two-flop synchronizer of their own. A macro's pins
  therefore change only at an edge, and a table write in flight when
  ``rst_n`` falls completes or is never made.
- A pclk reset alone abandons the access in flight. The held address, data
  and direction flops of the bridge have no reset and load only while
  request and acknowledge are both low, so the clk side completes the access
  with its original values or never sees it. Every register keeps its value.
- The crossings are the APB request and acknowledge (two-flop synchronizers
  with held data), the clk reset state into pclk, the two resets, and
  ``mbist_mode`` into clk. Each is bounded with a maximum delay of 7 ns.

Clock gating and wake-up
------------------------

Each unit has a root gate where its branch leaves the clock trunk, so only a
short ungated stub toggles when the engine is idle. Register groups with
their own load enables sit behind leaf gates. Each SRAM wrapper has a gate
of its own, enabled by the registered requests of all its users and held for
the two-cycle read tail. The gates are ``doa_clock_gate`` around
sg13g2_slgcp_1, with ``scan_en`` as the test enable.

- Only clock gates hang on the ungated stub. Gate-enable flops,
  synchronizers and the hand-off flags and tags are ungated and hang on a
  branch balanced to the leaves.
- A unit wakes from the full flag of its input bank. The intake wakes from
  ``snap_valid``, sampled by an ungated flop, and holds ``snap_ready`` low
  while its gate is closed. The first beat after an idle gap waits two
  cycles.
- At least 92% of the flops sit behind a gate. In the quarter-rate run each
  SRAM's A_MEN is high for no more than its busy cycles plus 2%, where a
  bank is busy while its writer or its reader works on it.

Power targets use three testbench runs on the final netlist: full load
(back-to-back detections), a quarter of the full detection rate, and idle.
Standard-cell power at idle must be at most 15% of full load, and at a
quarter rate at most 40%. With dynamic power proportional to the work, the
quarter-rate figure is about ``0.25 + 0.75 * idle``, so the idle bar is the
one that binds.

Idle trunk gate
~~~~~~~~~~~~~~~

The low-power base (release 1.3) adds ``u_trunk_gate`` where the trunk
leaves the corner of the ``clk`` pin. Every root gate, the SRAM wrappers'
gates and the ungated branch hang below it, and the whole tree stops while
the engine is idle. Releases 1.0 and 1.1 have no trunk gate. Release 1.3
also loads the hand-off tags and the scan sequencer's detection settings,
period counters and angle counter through gates of their own.

The gate's enable is the OR of these terms:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Term
     - Signal
     - High while
   * - Snapshot
     - ``u_intake.wake``
     - ``snap_valid`` was high in the cycle before
   * - Request
     - ``u_regs.req_seen``
     - the synchronized APB request is high
   * - BIST
     - ``bist_mode``
     - the synchronized ``mbist_mode`` is high
   * - Core reset
     - ``~core_rst_n``, ``~u_regs.sync_rst_n``
     - ``rst_n`` is asserted or its release has not passed the synchronizers
   * - Access
     - ``u_regs.busy``
     - the register file serves an access
   * - Acknowledge
     - ``u_regs.ack_q``
     - the acknowledge is high
   * - Relink
     - ``~u_regs.armed``
     - the relink after a core reset has not completed, which includes the
       time ``relink_q`` is high
   * - Flush
     - ``u_regs.flush_asked``, ``u_regs.flush_ack_q``
     - the bridge asks for a flush after ``presetn``, or the answer is high
   * - Awake
     - ``awake``
     - in the cycle after any term above, a unit busy, a bank full or a
       result waiting (``engine_idle`` low), the BIST controller running, or
       an SRAM access, read tail, compare, port switch or clk-edge reset in
       progress

A ``presetn`` reaches the clk side only as the flush request, and the flush
term stands for that reset. The first eight terms come from flops that run
on a short branch of ``clk`` ahead of the gate, because each must follow
its input while the trunk is stopped. That branch holds 20 flops:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Flops
     - Count
   * - ``u_core_reset_sync``
     - 2
   * - ``u_mbist_mode_sync``
     - 2
   * - ``u_intake.wake``
     - 1
   * - ``u_regs.u_req_sync``, ``u_regs.u_relink_ack_sync``,
       ``u_regs.u_flush_sync``, ``u_regs.u_reset_sync``
     - 8
   * - ``u_regs.busy``, ``ack_q``, ``dropped``, ``relink_q``, ``armed``,
       ``flush_ack_q``
     - 6
   * - ``awake``
     - 1

The root enables follow their terms by a cycle. The awake flop holds the
gate open for one edge after the last term falls, and every root enable is
low when the trunk stops. The gate therefore adds no cycle to any path. The
first beat after an idle gap still waits two cycles, and ``snap_ready`` is
low whenever the trunk is stopped. The enable launches at leaf latency and
must reach the gate near the pin within one period. It is kept to an OR of
flop outputs a few gates deep.

In shift, ``scan_en`` opens the trunk gate through its test enable, as it
does every other gate. In test mode the core reset term follows the
``rst_n`` pin, because the synchronizer is bypassed.

Test
----

Full scan with 8 chains, stitched by placement after global placement.
Chains 0 to 6 hold clk-domain flops and chain 7 the pclk domain, so no
chain mixes clocks, and no chain ends on a synchronizer's first stage. The
scan ports stand in the RTL with ``scan_out`` tied low until the chains are
stitched.

A March C- controller drives the macros' BIST ports while the synchronized
``mbist_mode`` is high: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0), over addresses 0 to 255 on all twelve macros at once.
The 64-deep macros ignore addresses above 63. Data 0 is the background
``01`` repeated across every word (0x5555..., bit 0 set) and data 1 its
complement. A comparator beside each macro sets that macro's bit in
MBIST_FAIL_MAP. Each wrapper switches A_BIST_EN from its own flop only
after a cycle with both ports idle, and keeps both idle for the cycle after,
because the macro allows no access in the cycle before or after the
change. A functional request that meets the switch makes no access, and the
wrapper reports the drop to the requester in the request cycle. The register
file then ends the table access with PSLVERR, as a refused one.

Floorplan and clocking
----------------------

The outline is a rectangle of 1.4:1 at 52% utilization, counting standard
cells and macros over the core. The twelve macros take 726,033 um2 (six
256x48 at 70,850, four 64x64 at 50,489 and two 256x32 at 49,488). With three
lanes synthesis gives 704,813 um2 of cells, and scan flops, repair and the
clock tree bring the routed design to 959,858 um2. The core is therefore
(959,858 + 726,033) / 0.52 = 3.24 mm2. On whole rows (3.78 um) and sites
(0.48 um) at 1.4:1 that is 2132.64 x 1523.34 um of core. With 12 um on the
west and east sides and 34.02 and 32 um below and above for the supply edge
segments, the die is 2156.64 x 1589.36 um, or 3,427,677 um2. The outline is
fixed at these values since RTL freeze.

Data flows west to east:

.. code-block:: text

    north: 3 VDD + 3 VSS landing pads (TopMetal2 taps of the SoC)
    +------------------------------------------------------------------+
    |IN0|  intake    [COV0 ]            |S0| lane 0  |S1| lane 1 |SP0|  |
    |   |  write     [COV1 ]   cov MAC  |  |         |  |        |   | res_*
    +---+                               |  |         |  |        +---+  >
    snap_* >         Cholesky           |S2| lane 2  |S3|  peak  |SP1|  |
    |IN1|            [FACT0]            |  |         |  |        |   |  |
    |   |            [FACT1]  bcast     |  |         |  |        |   |  |
    +-clk-rst_n---------APB and test pins------------------------------+
    south: 3 VDD + 3 VSS landing pads

- The intake banks stand rotated in the west corners, with the snapshot
  pins in the gap between them and 200 um of channel to their east for the
  intake's write logic.
- The 64x64 pairs are horizontal, covariance in the upper half and factor in
  the lower, each pair facing a 150 um channel that holds its users.
- The steering banks are rotated columns, two above two, west of the lanes
  that read them. The spectrum pair is rotated on the east edge with the
  result pins in a 200 um gap between its banks.
- Every macro has a 20 um halo, and no channel between macros is narrower
  than 60 um. The macros block Metal1 to Metal4, so vertical wiring, the
  clock and the grid use these channels.
- Pins: 51 on the west edge (snapshots), 67 on the east (results), 104 on
  the south (APB and test), and ``clk`` and ``rst_n`` within 150 um of the
  southwest corner. Signals route on Metal2 to TopMetal1.

Power grid. Each rail has three TopMetal1 landing pads (14 um) at 1/6, 1/2
and 5/6 of the width on the north and on the south edge, under the SoC's
TopMetal2 taps. A 10 um Metal5 segment for each rail runs along each of
those edges and joins the pads to the vertical TopMetal1 straps (3 um at a
33 um pitch), because two rails' segments on TopMetal1 would block each
other's straps. The 64x64 macros keep their Metal4 supply pins upright, so
Metal5 straps (2 um at 10 um) cross them. In the rotated banks those pins
run horizontally and the TopMetal1 straps cross them through stacked vias.
TopMetal2 is left to the SoC.

Clock. ``clk`` enters at the southwest corner. A trunk of large buffers
runs to the root gates, and each unit has a balanced branch below its gate.
Registers that no gate serves hang on a branch balanced to the leaves, and
only clock gates sit on the ungated stub.

RTL freeze
----------

The RTL is frozen with NUM_LANES = 3, as it stands after the first layout
to GDS. A later change needs a reason from a report, a review or a failing
test, and goes through the same review as the plan.

Budgets
-------

- SRAM read capture. Clock to A_DOUT is 5.15 to 5.32 ns at the slow corner.
  With 5% derate, 0.2 ns of uncertainty and the capture flop's setup, about
  1.4 ns remain for the wire, so the capture flop sits at the pins and no
  logic comes between.
- Lane accumulate. The 36-bit complex add closes in one 7.272 ns cycle, and
  the multipliers ahead of it are pipelined in two stages.
- Clock insertion. The planning budget at the slow corner is 1.2 ns of
  trunk, 0.35 ns for each of two gate levels and 1.0 ns of branch and leaf,
  2.9 ns in all against the 3.0 ns target. Skew must stay within 0.6 ns,
  SRAM clock pins included.
- Root-gate enable. An enable launched at about 2.9 ns (leaf latency) is
  needed by about 8.0 ns (gate clock at 1.2 ns plus the period, less
  uncertainty and setup), which leaves about 4.7 ns for its wire.
- IR drop. Static drop scales with current, so 2% at 1.25 times full-load
  power is 1.6% at full-load power, which is the limit that sign-off holds.
  Power is taken over the window that the workload run prints around its
  back-to-back detections.
