Planted faults
==============

The project's own checks (four-state reset, scan shift, clock gating, SRAM
enables, power ratios, the clock tree, the floorplan and scan chains, and
the bit-exact model) had passed on the signed-off build, but none had been
seen to fail on a bad input. Sign-off's ``faults`` check plants each
``[[fault]]`` of ``signoff/faults.toml`` in a copy of the project and its
build, runs the named command on a clean copy and then on the damaged one,
and passes the fault only if the command passes on the first, fails on the
second and prints the expected message.

The layout was built with ``make final views gds pictures THREADS=4`` from
commit 09d6765 on main, whose RTL, constraints and flow are those of the
signed-off commit 77bc248. The later commits on this branch change checks,
scripts and generated cases, and none of the RTL, constraints or flow.
Every own check passed on that build with the checks of commit b17398e, at
which the faults run below was made. Each fault is a patch for ``patch
-p1`` or a script in ``tests/faults``. Faults on a saved layout database go
through ``make damage``, and the layout checks run with ``BUILT_ONLY=1``,
so that no fault command can start the flow or synthesis in its copy.

Results
-------

All figures come from ``signoff run signoff/kediri_doa.toml --only faults
-j 4`` (12 of 12 caught, 45 s in all), except the power-ratio fault, which
runs only at a release and is given from the run described under Release
fault. The time is from the patch or build to the end of the command, and
leaves out the copy and the clean run. Every message is the check's own
verdict or error line.

.. list-table::
   :header-rows: 1
   :widths: 14 11 28 35 6 6

   * - Fault
     - Check
     - Planted
     - Message seen
     - Time
     - Runs
   * - ``pready_no_reset``
     - four-state
     - In the RTL, the bridge's ``pready_q`` loses its asynchronous reset
     - ``four-state FAIL: 554 of 554 samples unknown (pready)``
     - 0.6 s
     - every sign-off
   * - ``scan_link_skipped``
     - scan-shift
     - In the final netlist, the scan input of one flop of chain 3 takes
       the net of the flop before it, so one flop leaves the chain
     - ``scan-shift FAIL: chain 3 has 1038 flops in the netlist and 1039
       in the report``
     - 5.9 s
     - every sign-off
   * - ``bank_ungated``
     - gating
     - In the final netlist, the gate ``u_intake.u_root_gate`` is replaced
       by a buffer, so 98 flops run on the free clock
     - ``gating FAIL: 98 flops behind u_intake.u_root_gate.u_cell in
       ... kediri_doa.v have lost that gate in ... final.v``
     - 7.9 s
     - every sign-off
   * - ``spectrum_enable_held``
     - sram-enable
     - In the RTL, the 256x32 wrapper ties ``A_MEN`` high (both spectrum
       banks)
     - ``sram-enable FAIL: 2 of 12 macros enabled beyond busy x 1.02``
     - 6.3 s
     - every sign-off
   * - ``lane_gates_held_open``
     - power-ratios
     - In the final netlist, the enables of the three lanes' root gates
       are tied high
     - ``power-ratios FAIL: idle 23.5% of full load (limit 15%); quarter
       43.0% of full load (limit 40%)``
     - 5 min 3 s
     - release only
   * - ``leaf_clock_delay``
     - clock tree, routed
     - In the final database, one ``sg13g2_dlygate4sd3_1`` in front of the
       clock pin of ``gen_lane[0].u_lane.acc_im[0]``
     - ``clock tree misses its limits or its structure: skew 0.752 ns at
       slow over 0.6``
     - 11.4 s
     - every sign-off
   * - ``leaf_clock_delay_placed``
     - clock tree, placed
     - The same delay cell in the database after the tree is built
     - ``clock tree misses its limits or its structure: skew 0.724 ns at
       slow over 0.6``
     - 6.9 s
     - every sign-off
   * - ``pin_wrong_side``
     - floorplan, final
     - In the final database, ``snap_valid`` moved from the west edge to
       the south edge
     - ``port snap_valid is on the bottom edge, not left``
     - 1.9 s
     - every sign-off
   * - ``turned_macro``
     - floorplan, final
     - In the final database, ``u_cov_ram0`` turned to R180 in its own
       footprint
     - ``u_cov_ram0.u_macro is cov0 and stands R180, not R0``
     - 2.0 s
     - every sign-off
   * - ``long_scan_chain``
     - floorplan, final
     - In the final database, the first 40 flops of chain 1 moved to the
       head of chain 0
     - ``chain 0 has 1078 flops, over the 1050 that even chains allow``
     - 1.3 s
     - every sign-off
   * - ``long_scan_chain_placed``
     - floorplan, placed
     - The same 40 flops moved in the stitched placement
     - ``chain 0 has 1078 flops, over the 1050 that even chains allow``
     - 0.8 s
     - every sign-off
   * - ``model_bin_lsb``
     - model
     - In the model, the spectrum word of bin 37 is one LSB high
     - ``spectrum.hex does not match the model`` (nine detections, and
       ``spectrum.hex differs from a fresh generation``)
     - 0.7 s
     - every sign-off
   * - ``case_bin_lsb``
     - model
     - In the committed cases, bin 37 of detection 0 in ``spectrum.hex``
       is one LSB high
     - ``detection 0: spectrum.hex does not match the model in 1 bins,
       first bin 37``
     - 0.7 s
     - every sign-off

Checks that had to be fixed
---------------------------

Three checks passed on their fault at first, and each was fixed at its
cause while the fault was kept as it is.

- Gating judged only the gated share against 92%. With the intake's root
  gate replaced by a buffer the routed netlist still had 96.28% gated, and
  the check passed. It now also holds every flop of the routed netlist to
  the gate that synthesis put it behind, and requires each clock-gate
  wrapper named in the RTL to clock flops through a gate in each netlist.
  The first rule also catches an inner gate replaced by a buffer, whose
  flops fall back to the root gate (56 flops behind ``u_cov.u_acc_gate``,
  in a scratch copy). The second was seen to fail on an extra wrapper
  name.
- The floorplan check traced the chains but judged no length. Stitching
  cuts the clk flops into seven chains of equal count, and shift time
  follows the longest, so a clk chain more than 1% over their mean now
  fails. That allows 1,050 flops, against 1,040 in the longest chain of
  the signed-off layout.
- The model check compared the result words, which hold the folded D of
  the peak bins only, and the floating reference, which is far coarser
  than one LSB. The check before the fix passed the model with bin 37
  one LSB high. The generator now writes every detection's 256
  spectrum words to ``tests/cases/spectrum.hex``, which the regeneration
  compares, and the case check compares the model with it bin by bin.
  The other case files came out unchanged.

The floorplan and clock-tree checks end in an error whose line is the only
one that make prints. That line now names the first failure, or each
missed limit with its corner, so that the message seen above is the
check's own.

Release fault
-------------

Sign-off refuses ``--release`` together with ``--only`` ("a release runs
every check: drop --only"), so the release-only fault has not run inside a
release. It was run through ``signoff run ... --only faults -j 4`` with a
configuration kept outside the repository that lists this fault alone,
without ``release``. That run caught it in 5 min 3 s (306 s for the check),
and a first run in a scratch copy took 7 min 25 s. Full-load power stayed
at 45.5 mW and idle rose from 4.5 to 10.7 mW. At five to seven minutes
the fault stays marked for a release.

Holding the scan sequencer's gate open was tried first. The full-load
netlist run then failed the testbench (detection 0 gave unknown result
words), which is no catch, so the lanes' gates were taken. Fewer than
three lanes were not tried.

What stays unchecked
--------------------

- The scan-shift fault is caught by the comparison of the traced chains
  with the layout's chain listing, before the shift simulation starts, so
  no fault here reaches that simulation.
- A wrong pin side and a turned macro are planted in the routed database
  only, and a long chain and a delayed leaf in both forms of their check.
- ``spectrum.hex`` holds the model to its own output at the time of the
  signed-off RTL. The testbench compares the result words, not the
  spectrum banks, so the RTL is not held to it bin by bin.
- The RTL wrapper rule of the gating check matches wrapper names, not
  module paths, so a name used in several modules (such as
  ``u_root_gate``) is met by any one of them.

ECO 1 and the 150 MHz grade
---------------------------

Each level's configuration now names its build folder, the folder of the
RTL that its checks read, its make command and its two chain findings in
``[vars]``, which sign-off puts into every fault's patch, build, command,
needs and message. The faults of the routed layout and of the RTL checks
stand in ``signoff/faults.toml`` and are included by every level. Those of
the stitched placement and the tree database (``signoff/faults_placed.toml``)
and of the model (``signoff/faults_model.toml``) are included by release 1.0
and the grade, since ECO 1 has no placed or clock-tree stage of its own and
leaves the model as it is. ``make TARGET-eco1`` runs a check in the ECO's
own make. The two RTL patches still apply to ``rtl/`` with ECO 1's patch on
top, and the fault's build remakes the patched copy that ECO 1 and the grade
read.

Release 1.0 caught the same 12 faults with the same messages after the
change (65 s with ``-j 1``). ECO 1 was built with ``make THREADS=4 final``
and ``make THREADS=4 eco1 eco1-gds``, and its run caught all 8 of its faults
in 54 s with ``-j 1``:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Fault
     - Check
     - Message seen
   * - ``pready_no_reset``
     - four-state
     - ``four-state FAIL: 554 of 554 samples unknown (pready)``
   * - ``scan_link_skipped``
     - scan-shift
     - ``scan-shift FAIL: chain 3 has 1045 flops in the netlist and 1046 in
       the report``
   * - ``bank_ungated``
     - gating
     - ``gating FAIL: 98 flops behind u_intake.u_root_gate.u_cell``
   * - ``spectrum_enable_held``
     - sram-enable
     - ``sram-enable FAIL: 2 of 12 macros enabled beyond busy x 1.02``
   * - ``lane_gates_held_open``
     - power-ratios
     - ``power-ratios FAIL: idle 23.6% of full load (limit 15%); quarter
       43.0% of full load (limit 40%)``
   * - ``leaf_clock_delay``
     - clock tree, routed
     - ``clock tree misses its limits or its structure: skew 0.738 ns at
       slow over 0.6``
   * - ``pin_wrong_side``
     - floorplan, final
     - ``port snap_valid is on the bottom edge, not left``
   * - ``turned_macro``
     - floorplan, final
     - ``u_cov_ram0.u_macro is cov0 and stands R180, not R0``
   * - ``long_scan_chain``
     - floorplan, final
     - ``chain 0 has 1078 flops, over the 1051 that even chains allow``

The ECO extends chain 3 to 1,046 flops and puts 7,278 flops on the clk
chains, so the even-chain ceiling is 1,051 at ECO 1 against 1,050 at
release 1.0. The power-ratio fault is planted only at a release. It was
run once at ECO 1 as described under Release fault and caught in 13 min
40 s, clean run included, with the clean copy at 10.0% idle and 32.8% at a
quarter rate.

At the grade, the four faults that need no layout (``pready_no_reset``,
``spectrum_enable_held`` and the two model faults) were caught first with
the same messages, while the grade's layout was not built yet. On the
grade's routed build, ``signoff run signoff/kediri_doa_150.toml --only
faults`` caught all 12 in 35 s. The first such run found three chain
messages off, because the grade's chains are its own (chain 3 of 1,040
flops, and the long-chain fault takes chain 0 to 1,079), so the grade's
[vars] now carry its chain findings. The messages that differ from ECO 1's:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Fault
     - Check
     - Message seen at the grade
   * - ``scan_link_skipped``
     - scan-shift
     - ``scan-shift FAIL: chain 3 has 1039 flops in the netlist and 1040 in
       the report``
   * - ``leaf_clock_delay``
     - clock tree, routed
     - ``clock tree misses its limits or its structure: skew 0.781 ns at
       slow over 0.55``
   * - ``leaf_clock_delay_placed``
     - clock tree, placed
     - ``clock tree misses its limits or its structure: skew 0.766 ns at
       slow over 0.55``
   * - ``long_scan_chain``, ``long_scan_chain_placed``
     - floorplan, final and placed
     - ``chain 0 has 1079 flops, over the 1051 that even chains allow``

The power-ratio fault is planted only at a release, and the grade's
release run caught it (``runs/release.rst``).

The low-power base
------------------

The base includes the faults of ``signoff/faults.toml``,
``signoff/faults_placed.toml`` and ``signoff/faults_model.toml`` with its
own chain findings in ``[vars]``. Its first release run (``runs/release.rst``,
"Release 1.3") missed the power-ratio fault, the three lanes' gates held
open: the idle trunk gate stops the lanes' clocks with the rest of the tree
whenever the engine is idle, so the power-ratios check read idle 1.2% and
quarter rate 28.9% of full load with the fault planted (1.2% and 27.0%
clean) and passed. The fault is real at this level, since the lanes' banks
then load in every busy cycle, but the power target no longer sees it.

Two changes followed, and the fault was kept as it is:

- The gating check now traces the enable of every clock gate in each
  netlist, and a gate whose enable is a constant fails it, with its flops
  counted as ungated. On the signed-off builds of all four levels (the
  clean clone of f229c02) its log was the same as before. The lanes' gates
  held open fail it at the base in every sign-off run.
- The power-ratios check judges the base's idle standard-cell power against
  its own limit of 2.0 mW (``POWER_RATIO_FLAGS`` of the level). A second
  release-only fault holds the trunk gate open, which the power-ratios
  check must see.

The power-ratio fault of releases 1.0 to 1.2 moved unchanged to
``signoff/faults_power.toml``, which their configurations include beside
``signoff/faults.toml``, so that the base can plant the same fault under
another check with the same name. After the move, ``signoff run ...
--only faults`` on the clean clone's builds caught 12 of 12 at release 1.0,
8 of 8 at ECO 1 and 12 of 12 at the grade, with one release-only fault left
out at each.

At the base, a copy of its configuration with ``release = false``, kept
outside the repository, caught all 14 faults in one ``--only faults`` run
(314 s) on the clean clone's build at the content of e3f2a5d. The messages
of the base's own two:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Fault
     - Check
     - Message seen at the base
   * - ``lane_gates_held_open``
     - gating
     - ``gating FAIL: constant enable on 3 clock gates in ... final.v
       (gen_lane[0].u_lane.u_lane_gate.u_cell, ...), 552 flops behind``
   * - ``trunk_gate_held_open``
     - power-ratios
     - ``idle standard-cell power 2.103 mW is over the 2.0 mW limit``
       (idle 5.7%, quarter rate 29.6% of full load)

In the second release run at the content of e3f2a5d (``runs/release.rst``)
the base caught 14 of 14, the trunk gate held open with the same message,
and its sign-off run beside it 13 of 13.

The others gave the grade's messages, but for the clock tree, where the
base's delayed leaf also misses insertion delay: ``skew 0.716 ns at slow
over 0.55; insertion delay 3.194 ns at slow over 3.0`` routed, and ``skew
0.703 ns ...; insertion delay 3.118 ns`` placed.

The trunk gate held open is caught by 0.103 mW, 5% over the limit: with
the trunk running at idle the base draws about what the plan predicted for
the sized tree without a trunk gate (2.03 mW). The fault caught only by so
thin a margin is listed as a weakness. The trunk gate held open also fails
the gating check now, and the wake check failed all five cases on a
scratch copy of the RTL with the trunk enable tied high (at commit
5173090); neither is a planted fault of the configuration.
