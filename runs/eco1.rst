ECO 1, register path across resets
==================================

The bridge and the register file keep an APB write from crossing a core
reset with two counters. The register file refuses every request that it
sees within 15 clk cycles of leaving reset, and the bridge starts nothing
for 7 pclk cycles after ``presetn`` and for 5 after it has seen the core
leave reset. Both rest on the specified ratio (pclk 50 MHz, clk 137.5 MHz).
At a slower pclk the bridge can raise the request for an access that began
before the end of a core reset after the register file has re-armed, and
the write then lands after the reset. An access that straddles a core
reset must never take effect after it, and no port may accept a transfer
while the logic behind it is in reset. The change will make both hold at
any pclk up to 50 MHz. This note records the testbench runs that show the
fault on the frozen RTL.

Failing runs before the change
------------------------------

The testbench patch adds the plusarg ``+pclk_ns`` for the APB clock period.
Its default of 20 ns keeps the odd start offset and every existing run as
it was. Two new runs were added, and we ran each at pclk 50, 20 and 5 MHz
(``+pclk_ns=20``, ``50`` and ``200``) on the frozen RTL in the simulator,
with the functional cell and SRAM models. Both do the usual setup (table,
LOADING, THRESHOLD, RUN) and then keep detections flowing while the cases
run. Their result words are not compared, and one checked detection closes
each run.

- ``reset_core_ratio`` has 24 cases of ``rst_n`` alone. A write to
  LOADING, THRESHOLD or TABLE_ADDR is set up in each pclk cycle from -2 to
  +2 around the falling edge of ``rst_n`` and from -2 to +3 around its
  rising edge. The edge lies 0.4 of a cycle after the pclk edge that opens
  cycle 0. Each sweep is run with a 10 ns reset and with a reset of five pclk
  cycles plus 3.1 ns, and each reset length also gets a read of CAPABILITY
  in the first cycle after the reset.
- ``reset_apb_ratio`` has 14 cases of ``presetn`` alone, asserted 0.05 to
  3.05 pclk cycles after the setup phase of a write, for 10 ns and for four
  cycles plus 3.1 ns. The next access (a write to another register and a
  read back, in either order) is set up in the first pclk cycle that the
  master has free after the release. A last case holds both resets
  together over a write.

The checks are the rules below. A miss fails the run, and every case
prints one line with its response and the register value.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Check
   * - Write set up before ``rst_n`` rises
     - Once accesses are served again, the register reads 0, whatever the
       response was.
   * - Write set up after ``rst_n`` rises
     - PSLVERR and the register reads 0, or OKAY and the register reads
       exactly the written value.
   * - Every core reset
     - An access is served within 30 pclk cycles plus 100 clk cycles of
       ``rst_n`` rising. ``snap_ready`` and ``res_valid`` are low while
       ``rst_n`` is asserted. A read of CAPABILITY that ends OKAY returns
       its value.
   * - ``presetn`` alone
     - The abandoned write gets no response, and ``pready`` is never high
       while ``presetn`` is asserted or outside an access. Its register
       then holds its previous value or exactly the written one, and never
       the next write's data. The next write ends OKAY and its register
       holds its value. Reads end OKAY and agree, and the third register
       and CONTROL do not change.
   * - Both resets together
     - THRESHOLD reads 0 afterwards, and the next write ends with PSLVERR
       and no effect or with OKAY and its value.

Only ``reset_core_ratio`` fails, and only at 5 MHz:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - pclk 50 MHz
     - pclk 20 MHz
     - pclk 5 MHz
   * - ``reset_core_ratio``
     - pass
     - pass
     - fail, 4 of 24 cases
   * - ``reset_apb_ratio``
     - pass
     - pass
     - pass
   * - ``reset_clk``, ``reset_pclk``
     - pass
     - pass
     - watchdog in the table load

The four failures in ``+test=reset_core_ratio +pclk_ns=200`` are writes
set up in cycle -1 or 0 of a 10 ns reset, at both of its edges. Each was
answered OKAY and landed after the reset:

.. code-block:: text

   BENCH FAIL 2484904.300 ns: write of THRESHOLD set up in cycle -1 from the start of a 10.0 ns core reset answered OKAY and took effect after the reset: reads 5ac30013, expected 0
   BENCH FAIL 2495504.300 ns: write of TABLE_ADDR set up in cycle 0 from the start of a 10.0 ns core reset answered OKAY and took effect after the reset: reads 00000023, expected 0
   BENCH FAIL 2537904.300 ns: write of LOADING set up in cycle -1 from the end of a 10.0 ns core reset answered OKAY and took effect after the reset: reads 00c30063, expected 0
   BENCH FAIL 2548504.300 ns: write of THRESHOLD set up in cycle 0 from the end of a 10.0 ns core reset answered OKAY and took effect after the reset: reads 5ac30073, expected 0
   BENCH FAIL 4 errors in reset_core_ratio

The same write at 50 MHz (``+test=reset_core_ratio +pclk_ns=20``) is
refused as the interface description requires:

.. code-block:: text

   tb 340334.300 ns: write of THRESHOLD set up in cycle 0 from the end of a 10.0 ns core reset: PSLVERR, reads 00000000, served again 13 pclk cycles after rst_n rose

Every other write passes at all three rates, including all writes around
the long resets. The first access was served again well inside the bound
in every case:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - pclk
     - Bound (pclk cycles)
     - ``reset_core_ratio``
     - Both resets
   * - 50 MHz
     - 66.4
     - 13 to 21
     - 22
   * - 20 MHz
     - 44.5
     - 10 to 18
     - 20
   * - 5 MHz
     - 33.6
     - 10 to 18
     - 20

At 50 MHz the read of CAPABILITY in the first cycle after either reset
ended with PSLVERR, and at 20 and 5 MHz it was served with the right value.
Both outcomes are allowed.

Why the counters allow it
-------------------------

We traced the first failing case with a probe on the bridge and the
register file, added to a scratch copy of the testbench and run at 5 MHz:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Time (ns)
     - Event
   * - 2,482,504.3
     - Write of THRESHOLD set up, bus idle before it
   * - 2,482,783.3
     - ``rst_n`` falls
   * - 2,482,793.3
     - ``rst_n`` rises
   * - 2,482,802.6
     - Core reset released on the second clk edge, no pclk edge since it
       fell, so ``clk_in_reset`` stays 0
   * - 2,482,903.3
     - Bridge raises the request, arming count at 13
   * - 2,482,911.7
     - Request seen in the clk domain, arming count at 15, served
   * - 2,483,503.3
     - ``pready`` with OKAY

Three facts combine here:

- The bridge learns of a core reset only through the two-flop pclk
  synchronizer of the core reset. The core reset synchronizer stretches a
  10 ns ``rst_n`` to about 20 ns, and at 5 MHz no pclk edge need fall
  inside it. The bridge then neither refuses nor abandons the access.
- With the bus idle, the bridge raises the request on the second pclk edge
  after the setup phase, which at 5 MHz is up to 400 ns after a reset that
  came just after the setup.
- The register file refuses a request only while its arming count runs,
  which is 15 clk cycles (109 ns) after its reset ends. The request
  synchronizer adds two clk cycles, so a request raised more than about 13
  clk cycles after the release is served as a new write.

The interface description ("Where requests meet", row "APB access across
the end of a core reset") sizes the window for a request that the bridge
raises up to three pclk cycles after the reset starts, and gives pclk above
about 40 MHz for it. Here the request came at least 100 ns after the
release in the cycle -1 cases and about 300 ns after it in the cycle 0
cases.

The long resets pass at every rate because the bridge does see them. While
``clk_in_reset`` is high it answers PSLVERR at once, and it starts nothing
until 5 pclk cycles after ``clk_in_reset`` falls. A new request therefore
reaches the register file at least 7 pclk cycles after the release (140 ns
at 50 MHz), when it is armed. A request that was raised before the reset
reads high in the request synchronizer after the release, so the arming
count stops and the request is refused. A slower pclk only widens both
margins.

To find where the short reset starts to fail, we ran ``reset_core_ratio``
at more pclk periods, with the reset edge also moved to 0.05, 0.2 and 0.7
of a cycle in a scratch copy of the testbench. The table gives the failing
cases out of 24:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - pclk period (ns)
     - Edge at 0.05
     - 0.2
     - 0.4 (patched runs)
     - 0.7
   * - 20, 50, 55
     - 0
     - 0
     - 0
     - 0
   * - 60
     - 1
     - 1
     - 0
     - 0
   * - 65
     - 1
     - 2
     - 1
     - 0
   * - 80
     - 1
     - 2
     - 2
     - 0
   * - 100
     - 1
     - 2
     - 2
     - 2
   * - 200
     -
     -
     - 4
     -

The first failure is at 60 ns (16.7 MHz). This agrees with the counters. A
short reset that the bridge misses must begin after the pclk edge that
opens the setup phase, so the request follows the core release by at most
two pclk periods less about 17 ns. It is served once that exceeds about 95
ns, which needs a pclk period above about 56 ns.

APB reset alone
---------------

``reset_apb_ratio`` passes at all three rates. The abandoned write was
dropped when ``presetn`` came before the register file had taken the
request, and it completed with its own address and data when it came
later. At 50 MHz it was dropped up to 2.05 cycles after the setup and
completed from 2.4, and at 20 and 5 MHz it was dropped up to 1.4 and
completed from 2.05. For example, in ``+test=reset_apb_ratio +pclk_ns=200``:

.. code-block:: text

   tb 2507104.300 ns: presetn 280.0 ns after the setup of a write of LOADING, held 10.0 ns: abandoned and dropped, LOADING reads 003c0029, next access set up in pclk cycle 1 after the release
   tb 2516904.300 ns: presetn 410.0 ns after the setup of a write of THRESHOLD, held 10.0 ns: abandoned and completed, THRESHOLD reads 5ac30043, next access set up in pclk cycle 1 after the release

These outcomes do not depend on the ratio below 50 MHz. After ``presetn``
the bridge answers nothing for 2 pclk cycles, starts nothing for 7 and
waits for the acknowledge to read low, so the held address and data stay
for at least 4 pclk cycles after the request falls. The register file uses
them within 5 clk cycles. A slower pclk lengthens the first and leaves the
second.

The next access was set up in the first pclk cycle after the release,
except after the 10 ns ``presetn`` at the two earliest points, where the
master was still ending the abandoned access and set it up in the second.
With both resets held together over a write, the write was abandoned,
THRESHOLD read 0 and the next write ended OKAY at all three rates.

The change
----------

``eco/eco1_rtl.patch`` replaces both counters with handshakes that carry
their own proof, so no case depends on the clock ratio.

- Relink after a core reset. The register file raises ``relink_req`` after
  each of its resets, once the bridge's answer reads low in a sample taken
  after the reset, and serves nothing until the answer reads high. The
  bridge answers only with no request in flight. The answer may rest on a
  request that it sampled before a later short reset, so every transfer on
  the bus when it answers ends with PSLVERR, and a transfer set up later
  waits for the relink and is served. The answer is synchronized inverted
  in the clk domain, so that it reads high after a reset until a real
  sample shows it low.
- Flush after an APB reset. ``flush_done`` is low from ``presetn`` until
  the register file answers, which it does once no access is in progress,
  and it takes no new request while the flush is asked for or answered.
  The bridge starts nothing until the answer has fallen again, so the held
  address and data stay put while the register file may still use them.
- The acknowledge's error flag resets to 1, so a response that a core
  reset cuts short ends with PSLVERR (row E2 of the design review, a fault
  that release 1.0 has too).

Register names are kept where the function is unchanged. The four new
crossings (``relink_q``, ``relink_ack_q``, ``flush_done_q``,
``flush_ack_q``) each pass a ``doa_sync`` in the receiving domain. The
register file's ``arm_count`` and the bridge's ``settle`` are gone.

The outcomes in the interface description ("Where requests meet") were
restated to match. The one change that software sees is at start-up and
after every core reset: an access made while the register path relinks can
end with PSLVERR, so the start-up sequence now reads CAPABILITY until it
answers OKAY. The testbench patch does so in ``power_on_reset`` and after
the reset that ends BIST.

Review
------

The proposed change was given to a reviewer with only the interface
description's reset cases, the two RTL files and the change. It showed five
faults (rows E1 to E5 of the design review). E1, a second short core reset
during a relink, let a write set up during that reset land after it at
every rate. E2 let a read cut by a core reset end OKAY with 0, and is in
release 1.0 too. Both are fixed above, E3 and E4 were settled by the
restated outcome, and E5 was fixed. The testbench patch adds the cases that
cover E1 and E2 to ``reset_core_ratio``: a 10 ns reset 1 to 6 pclk cycles
after a long one, with a write set up in cycle -1 or 0 of it, and a read of
LOADING set up 0 to 5 cycles before a 10 ns reset.

The reviewer's harness was also run on the final RTL, 40 seeds at each of
pclk 50, 20 and 5 MHz, each with and without late-resolving synchronizers:
1.47 million transfers, no stale or double effect, no changed held data and
no hang. One error was reported with late resolution at 50 MHz, a write
decoded on the clk edge at which ``rst_n`` fell. The reset clears that
register at the same edge, so it is a race of the harness's checker, not
an effect after the reset.

Runs after the change
---------------------

The testbench with its patch on the frozen RTL and on the patched RTL, in
the simulator (failed cases out of 42 for ``reset_core_ratio``, which now
has the 18 review cases too, and out of 15 for ``reset_apb_ratio``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run, RTL
     - pclk 50 MHz
     - pclk 20 MHz
     - pclk 5 MHz
   * - ``reset_core_ratio``, frozen
     - 2 (E2)
     - 9
     - 12
   * - ``reset_core_ratio``, patched
     - 0
     - 0
     - 0
   * - ``reset_apb_ratio``, frozen
     - 0
     - 0
     - 0
   * - ``reset_apb_ratio``, patched
     - 0
     - 0
     - 0

.. code-block:: text

   frozen, +pclk_ns=20:
   BENCH FAIL 378814.300 ns: read of LOADING set up in cycle -5 from the start of a 10 ns core reset answered OKAY with 00000000, LOADING held 00a55afb
   frozen, +pclk_ns=200:
   BENCH FAIL 2773704.300 ns: write of THRESHOLD set up in cycle 0 from the start of a 10 ns core reset 2 pclk cycles after a long one answered OKAY and took effect after the reset: reads 5ac30193, expected 0
   patched, +pclk_ns=200:
   tb 2772904.300 ns: write of THRESHOLD set up in cycle 0 from the start of a 10 ns core reset 2 pclk cycles after a long one: PSLVERR, reads 00000000, served again 17 pclk cycles after rst_n rose

Sign-off takes at most twelve bench runs and release 1.0 has eleven, so the
ECO's configuration adds one run, ``reset_ratio``. It does both sweeps at
pclk 50, 20 and 5 MHz in turn, with the tables loaded at 50 MHz and the
period changed between sweeps while the bus is idle. On the frozen RTL it
failed 12 cases before it stopped (2 at 50 MHz, 9 at 20 MHz, 1 at 5 MHz),
and on the patched RTL it passed, in 3.9 s of the simulator's time. The two
single-rate runs stay in the testbench for diagnosis with ``+pclk_ns``.

The eleven runs of release 1.0 pass on the patched RTL with the patched
testbench, which also builds in Verilator. The frozen RTL's failures stay
in the record. They are the reason for the ECO.

The ECO on the routed database
------------------------------

``make eco1`` works on release 1.0's routed database, which make builds
from the frozen files. The patched RTL is synthesized by the same script.
``scripts/eco_cones.py`` compares the two synthesized netlists endpoint by
endpoint (register inputs, clock-gate enables, outputs) as functions of the
named registers, ports and macro pins. Synthesis of the patched RTL maps the
lanes' second products anew although the patch does not touch them, so
cones that differ in form are proved equal with ABC, and the 156 that could
not be proved (all ``gen_lane[*].u_lane.prod_2``) keep their release 1.0
logic. 180 endpoints changed and 28 are new, all in the bridge and the
register file.

Most of a changed cone repeats old logic. The read multiplexer into
``u_regs.ack_rdata_q``, for example, changes only where ``armed`` enters
it, since ``armed`` is now a flop and no longer a compare of the arming
count. Synthesis maps the repeated part in another form, so the change list
keeps an old net for a net of a new cone wherever the two compute the same
function: 44 nets match in form, and 198 more match by function. A match by
function is found by simulating both netlists on random leaf values and is
kept only where ABC proves the pair equal. Old nets behind a removed
register are not used.

``flow/eco.tcl`` then removes the 7 old registers and the old cones as far
as they drive nothing else, creates the new cones and the 14 new flops as
scan flops, places them with every old cell fixed, appends them to the ends
of the scan chains of their clocks (chain 3 for clk, chain 7 for pclk),
hooks their clocks to the leaf nets of their nearest peers, repairs the new
logic with the old cells and nets held, routes the changed nets
incrementally, and writes what the main flow's final stage writes. Fill and
the GDS follow as in the main flow. The ECO stage takes about 20 seconds,
and the cone comparison about 6 minutes.

The kept register ``u_regs.ack_err_q`` now resets to 1. Synthesis stores it
inverted and names it ``ack_err_q$_DFFE_PP1P_``, so the ECO renames the
kept flop to that name. Before that was done, the project's gating check
failed on the early ECO run because the flop had left its gate under its
old name.

.. list-table:: The ECO against release 1.0's database (``eco.rpt`` and sign-off ``frozen``)
   :header-rows: 1

   * - Figure
     - Goal
     - Prediction
     - ECO
     - First stage (b921755)
   * - Cells added
     - at most 747
     - 447 (433 cone cells, 14 flops)
     - 511 (436 cone cells, 14 flops, 61 repair)
     - 730
   * - Cells removed
     - at most 697
     - 424 (7 flops)
     - 443 (7 flops)
     - 662
   * - Cells resized
     - 0
     - 0
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
     - 0
     - 0
   * - Nets rerouted
     - at most 1,854
     - 1,316
     - 1,546
     - 2,132 (missed)

The goals were set from the prediction of the first stage (679 cells to
add, 634 to remove, 1,854 nets) after trial runs on a draft of the patch,
and before the first recorded run. The cell counts have 10% over that
prediction for the buffers that repair adds to the new nets and that the
old cones carried, which synthesis does not see. The net count was given no
such allowance. The goals stay as they were set.

The first stage rebuilt every changed cone whole and kept an old net only
where it matched in form. It added 730 cells, removed 662, and rerouted
2,132 nets, 15% over the goal: 661 nets of removed cells, 729 of added
cells, 559 whose pins changed and 183 that the router moved to make room.
Four versions of it gave 2,132 to 2,154 nets. The present stage, with old
nets kept by function, reroutes 1,546: 442 nets of removed cells, 510 of
added cells, 415 whose pins changed and 179 moved by the router. We counted
the four kinds by comparing the nets of the two DEFs, and their sum equals
sign-off's figure for both stages.

Sign-off, before and after (slow corner for setup, fast for hold; the
clean-clone run below):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup slack
     - +0.507 ns
     - +0.212 ns
   * - Hold slack
     - +0.090 ns
     - +0.090 ns
   * - Static IR drop
     - 0.55% (6.56 mV)
     - 0.55% (6.60 mV)
   * - Power, full-load window
     - 57.2 mW
     - 57.2 mW
   * - Placed cells
     - 53,940
     - 54,008
   * - Clock insertion, slow, typ, fast
     - 2.37, 1.49, 1.00 ns
     - 2.37, 1.49, 1.00 ns
   * - Clock skew, slow, typ, fast
     - 0.287, 0.192, 0.143 ns
     - 0.279, 0.188, 0.140 ns
   * - Scan chains
     - 1038 1040 1039 1039 1040 1040 1039 88
     - 1038 1040 1039 1046 1040 1036 1039 92
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0

The worst setup path after the ECO is the crossing from the bridge's held
address into the register file's response (``u_bridge.addr_q[9]`` to
``u_regs.ack_rdata_q[11]``, 15 gates), with 0.21 ns left of its 7 ns
bound. Before the ECO it kept 1.65 ns. The path runs through six old cells
as far as the output of ``_39095_``, a net that the new cone reuses, and
then through nine new cells, which synthesis sized for area. Two of them
drive 78 and 45 fF of wire. The first stage left +0.177 ns on a new cone of
the register file, and 0.41 ns on this crossing. The flow's extraction reads the ECO's worst path, a lane
path of release 1.0, at +0.156 ns (+0.154 before).

Sign-off ran on a fresh clone of 97d5f00 with an empty HOME, with
``make signoff SIGNOFF_FLAGS=--record``, in 102 minutes for both
levels. Release 1.0 passed again with every figure as before. ECO 1:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 172 s
    PASS  frozen       7 of 7 items passed, 328 s
            note: logic: frozen.except allows 197 changes
    PASS  slack        63 of 63 items passed, 139 s
    PASS  ir           2 of 2 items passed, 666 s
    PASS  rtl          7 of 7 items passed, 717 s
    PASS  lvs          12 of 12 items passed, 954 s
    PASS  drc          3 of 3 items passed, 2004 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kediri_doa_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks on the ECO's layout, in the same run:

.. code-block:: text

    four-state PASS: control outputs known in all 554 samples, through reset and 400 clk cycles after
    scan-shift PASS: 8 chains (7370 flops) pass 2125 bits unchanged at 50.0 ns, measured lengths 1038 1040 1039 1046 1040 1036 1039 92
    gating PASS: 97.52% (7187/7370) in build/kediri_doa_eco1/synth/kediri_doa.v; 97.52% (7187/7370) in build/kediri_doa_eco1/layout/final.v
    sram-enable PASS: every macro within busy x 1.02, highest u_factor_ram0 with 6544 enabled against 7590 busy cycles
    power-ratios PASS: idle 10.0% of full load (limit 15%); quarter 32.8% of full load (limit 40%)
    density: TopMetal2 0.00% on the unfilled and the filled GDS
    floorplan check: passed
    clock tree: passed at every corner

``equiv`` compares the ECO's routed netlist with the ECO's synthesis
netlist, which is release 1.0's with the change list made in it
(``eco_synth.v``). Against the patched RTL's own synthesis it ended
undecided on 168 registers of the lanes' second products, the logic that
the patched synthesis maps anew and the ECO keeps (run on the first stage,
not repeated). ``rtl`` proves the ECO's netlist against the patched RTL,
with 480 of its 25,013 compare points, bits of the lane products, resting on
random cycles as in release 1.0. ``make handoff-open-eco1`` placed the ECO's views in an empty
top with no negative interface slack at slow or fast, and found the GDS
outline and all 226 pins in agreement with the LEF.

Existing runs and Verilator
---------------------------

With the patch and the default pclk, all eleven existing runs give logs
identical to those of the frozen testbench, ``reset_clk`` and
``reset_pclk`` among them.

The patched testbench builds in Verilator 5.046 (``--binary --timing``).
The case lines of the eight runs above match those of the simulator. A run
at 5 MHz takes about 10 s of wall-clock time there, mostly in the table
load, against 2 to 3 s at 50 MHz and the 20 s limit of sign-off.

Not checked
-----------

- The patched runs place the reset edge at 0.4 of a pclk cycle only. The
  other positions were run in the scratch sweep above.
- The testbench cannot tell whether an OKAY write set up before a reset
  was completed before the reset began. It checks that the register reads
  0 instead.
- The result words of the detections that run during the cases are not
  compared. Only the closing detection is.
- The existing runs were not made rate-aware. At ``+pclk_ns=200`` both
  ``reset_clk`` and ``reset_pclk`` stop at their watchdogs during the
  table load, because their limits are counted for 50 MHz. Their cases
  were not reached at 5 MHz.
- Only the RTL was run, with one clk to pclk phase per case.
