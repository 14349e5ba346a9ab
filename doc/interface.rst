Kediri-DOA interface
====================

Kediri-DOA takes the snapshots of each radar detection from the CFAR block
on a 48-bit valid/ready stream and returns up to four angle peaks for it on
a 64-bit valid/ready stream. Software sets it up over APB. The core runs on
``clk`` (137.5 MHz) and the register port on ``pclk`` (50 MHz), which is
asynchronous to it. Everything here is seen at the ports and registers and
is enough to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 7.272 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserts asynchronously and is released
       through a two-flop synchronizer.
   * - ``snap_valid``
     - in
     - 1
     - clk
     - Snapshot beat valid
   * - ``snap_ready``
     - out
     - 1
     - clk
     - Beat accepted when high together with ``snap_valid``
   * - ``snap_data``
     - in
     - 48
     - clk
     - Two channels of one snapshot (see below)
   * - ``snap_last``
     - in
     - 1
     - clk
     - Marks beat 31, the last of a detection
   * - ``res_valid``
     - out
     - 1
     - clk
     - Result word valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - Word taken when high together with ``res_valid``
   * - ``res_data``
     - out
     - 64
     - clk
     - Result word (see below)
   * - ``res_last``
     - out
     - 1
     - clk
     - Marks the last word of a detection
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 20 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, released through a two-flop synchronizer
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB controls
   * - ``paddr``
     - in
     - 12
     - pclk
     - Byte address. Bits 1:0 are ignored.
   * - ``pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - Read data, valid with ``pready`` on a read
   * - ``pready``
     - out
     - 1
     - pclk
     - Low for the wait states of the crossing into clk
   * - ``pslverr``
     - out
     - 1
     - pclk
     - Error response, valid with ``pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses both reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - shift
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - Chain outputs
   * - ``mbist_mode``
     - in
     - 1
     - async
     - Runs the memory BIST while high. Synchronized into clk.
   * - ``mbist_done``
     - out
     - 1
     - clk
     - BIST finished
   * - ``mbist_fail``
     - out
     - 1
     - clk
     - BIST found at least one faulty macro

Snapshot stream
---------------

A detection is 32 beats. Beat ``8*s + k`` carries channels ``2k`` and
``2k+1`` of snapshot ``s`` (``s`` = 0 to 3, ``k`` = 0 to 7). Each field is
a 12-bit two's complement value.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - I of channel 2k
   * - 23:12
     - Q of channel 2k
   * - 35:24
     - I of channel 2k+1
   * - 47:36
     - Q of channel 2k+1

``snap_data`` and ``snap_last`` must hold while ``snap_valid`` is high and
``snap_ready`` is low. ``snap_valid`` may fall before its beat is taken, and
that beat is then not taken.

A frame ends at a beat with ``snap_last`` or at its 32nd beat, whichever
comes first. Every frame that ends takes one sequence number, starting from
0 after a core reset and wrapping at 4096. A frame that ends on its 32nd beat
with ``snap_last`` is a detection and is queued under its number. Any other
frame is dropped and sets STATUS.FRAMING_ERROR:

- ``snap_last`` before beat 31 ends the frame early.
- A 32nd beat without ``snap_last`` ends the frame, and the intake then
  discards beats. Discarded beats are still counted in frames of at most 32
  beats, and each such frame takes a number and sets the error. The first
  discarded frame that ends with ``snap_last`` ends the discard, and the
  next beat starts a fresh frame.

For example, detections 10, 11 and 12 are sent and 11 lacks ``snap_last``.
Frame 11 ends on its 32nd beat, and the 32 beats of 12 are discarded as
frame 12. Detection 13 then leaves with sequence number 13.

``snap_ready`` is low while ``rst_n`` is asserted, while ``mbist_mode`` is
high, while the queue of 16 detections is full, and between frames while
CONTROL.RUN is 0, so that no frame starts, discarded frames included. It is
also low while the intake's clock is stopped, so the first beat after an
idle gap waits two cycles.

Result stream
-------------

Each detection gives one to four words, in increasing angle bin. A detection
with no peak gives one word with a peak count of 0, bin 0 and D 0. Words of
one detection leave back to back as far as ``res_ready`` allows, and
detections leave in the order of their sequence numbers.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:52
     - Sequence number
   * - 51:50
     - Reserved, zero
   * - 49
     - D saturated: some bin of this detection saturated
   * - 48
     - Pivot clamped: the Cholesky clamped a pivot of this detection
   * - 47:45
     - Peak count, 0 to 4, the same in every word of the detection
   * - 44:40
     - Reserved, zero
   * - 39:32
     - Angle bin
   * - 31:0
     - D as a floating value: exponent E in 31:24, mantissa M in 23:0

D stands for ``M * 2^(E-75)``, the minimum-variance denominator
``a^H R^-1 a`` of the bin with the steering elements scaled to a magnitude of
at most 1 and the covariance in units of the input's squared LSB. A larger D
means less power from that direction. The value 0xFFFFFFFF marks a saturated
bin. The numerical definition is in the specification, section "Fixed-point
path".

``res_data`` and ``res_last`` hold while ``res_valid`` is high and
``res_ready`` is low. ``res_valid`` is low while ``rst_n`` is asserted.

Registers
---------

Offsets are byte addresses on ``paddr``. Reserved bits read 0 and ignore
writes. An unmapped offset, or a write to a read-only register, completes
with PSLVERR and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 9 18 10 63

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CAPABILITY
     - RO
     - [31:16] 0xD0A0, [15:8] queue depth (16), [3:0] NUM_LANES
   * - 0x004
     - CONTROL
     - RW
     - [0] RUN, 0 after reset
   * - 0x008
     - STATUS
     - RO, W1C
     - [0] IDLE, [1] MBIST_DONE, [2] MBIST_FAIL, [3] MBIST_MODE,
       [8] FRAMING_ERROR, [9] PIVOT_CLAMPED, [10] D_SATURATED.
       Bits 10:8 are sticky and cleared by writing 1.
   * - 0x00C
     - LOADING
     - RW
     - [23:0] diagonal loading, 0 after reset
   * - 0x010
     - THRESHOLD
     - RW
     - [31:0] a bin is a peak only if its D is below this value (unsigned
       compare of the floating words), 0 after reset
   * - 0x014
     - TABLE_ADDR
     - RW
     - [9:0] steering table word address
   * - 0x018
     - TABLE_DATA_LO
     - RW
     - [23:0] element 2w of the word at TABLE_ADDR
   * - 0x01C
     - TABLE_DATA_HI
     - RW
     - [23:0] element 2w+1 of the word at TABLE_ADDR
   * - 0x020
     - MBIST_FAIL_MAP
     - RO
     - [11:0] one bit for each macro that failed BIST

STATUS.IDLE is 1 when no frame is partly received, the queue is empty, no
unit is working and no result word is waiting. STATUS.MBIST_MODE is the
synchronized ``mbist_mode``. ``mbist_done``, ``mbist_fail``, STATUS bits 1
and 2 and MBIST_FAIL_MAP hold their values until the next core reset.
MBIST_FAIL_MAP uses this order: 0 and 1 intake, 2 and 3 covariance, 4 and 5
factor, 6 to 9 steering banks 0 to 3, 10 and 11 spectrum.

Steering tables
---------------

The table holds 1,024 words of 48 bits, four for each of the 256 angle
bins. Word ``a`` belongs to bin ``a[9:2]`` and holds steering elements
``2w`` and ``2w+1`` with ``w = a[1:0]``, each as 12-bit I in the lower and
12-bit Q in the upper half of its 24 bits. The elements are scaled so that
2047 stands for a magnitude just under 1.

- A write to TABLE_DATA_LO holds the low half, which a core reset clears
  and an APB reset keeps. A write to TABLE_DATA_HI writes the word
  {HI, held LO} at TABLE_ADDR and then increments TABLE_ADDR.
- A read of TABLE_DATA_LO reads the word at TABLE_ADDR and returns its low
  half, and leaves the held low half unchanged. Each read of TABLE_DATA_HI
  reads the word at TABLE_ADDR again, whether or not a TABLE_DATA_LO read
  came first, returns its high half and increments TABLE_ADDR.
- The table is reachable only while CONTROL.RUN is 0, STATUS.IDLE is 1 and
  ``mbist_mode`` is low. Otherwise a read or write of TABLE_DATA_LO or
  TABLE_DATA_HI completes with PSLVERR, has no effect and makes no memory
  access. This holds for reads too, because a lane owns the port of its
  bank during a scan.
- The tables keep their contents through both resets. Memory BIST
  overwrites them.

Start-up sequence: release both resets in either order, read CAPABILITY
until it answers OKAY, keep RUN at 0, write LOADING and THRESHOLD, load the
1,024 table words, then set RUN. The first reads may end with PSLVERR while
the register path relinks after the core reset (see "Where requests meet").

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Intake bank clash
     - The snapshot writer and the covariance reader want the same intake
       bank in one cycle. The write wins and the read is repeated a cycle
       later. Each clash delays that detection's result by a cycle.
   * - Queue full
     - ``snap_ready`` stays low until the covariance unit frees a slot.
       Beats are never lost or reordered. With ``res_ready`` held low the
       block takes 23 detections (16 in the queue) before ``snap_ready``
       stays low.
   * - Table access while the engine runs
     - PSLVERR, no effect, no memory access (see "Steering tables").
   * - Table access across a change of ``mbist_mode``
     - The access completes normally, or ends with PSLVERR, no effect and
       no memory access. This holds for the rise and the fall of the mode.
   * - LOADING or THRESHOLD written while the engine runs
     - Allowed. A detection uses the LOADING value seen when its
       covariance starts and the THRESHOLD value seen when its peak search
       starts. Which detection first sees a new value is not fixed.
   * - Clearing RUN with traffic
     - A frame in progress completes and is queued. No new frame starts,
       discarded frames included. Queued detections finish, and STATUS.IDLE
       rises once their results have left.
   * - Entering BIST
     - ``mbist_mode`` may rise at any time. ``snap_ready`` goes low, no unit
       starts new work, and each memory enters BIST once its port has been
       idle for a cycle. A detection in flight may be lost or give a wrong
       result. ``mbist_done`` rises when the march has finished.
   * - Leaving BIST
     - BIST overwrites every memory, including the tables. Lower
       ``mbist_mode``, apply a core reset, read CAPABILITY until it answers
       OKAY, reload the tables and set RUN. Detections whose beats the
       intake takes between lowering ``mbist_mode`` and the core reset may
       be lost or give a wrong result.
   * - Core reset alone
     - The pipeline, queue, sequence counter and registers are cleared.
       ``snap_ready`` and ``res_valid`` stay low. Detections in flight are
       lost. Tables keep their contents, and a table write in flight when
       the reset falls completes or is never made. While the reset reads
       asserted in pclk, every APB access ends with PSLVERR after at most
       one wait state. After the reset the register path relinks, as in the
       next two rows.
   * - APB access across the start of a core reset
     - It either completes before the reset with its normal response, or
       ends with PSLVERR. A write that ends with PSLVERR may have landed
       before the reset, whose registers it then clears. A response that
       the reset cuts short ends with PSLVERR, never OKAY.
   * - APB access across the end of a core reset
     - After each core reset the register file serves no access until the
       bridge has answered its relink request. An access that is on the bus
       when the bridge gives that answer, or that reaches the register file
       before it, ends with PSLVERR and has no effect. An access set up
       after the answer waits with PREADY low until the relink has finished
       and is then served. So no access set up before the end of a core
       reset takes effect after it, at any pclk up to 50 MHz. The relink
       takes about eight pclk cycles and ten core cycles after ``rst_n``
       rises, also after power-on. The testbench allows 30 pclk cycles and
       100 core cycles for the first served access, and measured 11 to 22
       pclk cycles at 5 to 50 MHz.
   * - APB reset alone
     - The access in flight is abandoned without a response. The register
       file completes it with its own address and data if it had already
       taken the request, and otherwise never sees it. No register changes
       in any other way. After ``presetn`` is released, an access waits
       with PREADY low until the register file has answered a flush, which
       it does once no access is in progress, and is then served with its
       own address and data. This holds at any pclk up to 50 MHz.