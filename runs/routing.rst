Clock tree, routing and the first sign-off
==========================================

These runs took the three-lane placement through ``flow/cts.tcl``,
``flow/global_route.tcl``, ``flow/detail_route.tcl`` and ``flow/final.tcl``
to a merged GDS, each on 8 threads. Slack is for the func mode at the slow
corner with extracted parasitics. All of them reached the final stage with
no global-route overflow and no router violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - Hold (ns)
     - Area (um2)
   * - 1
     - first version of the tree-to-final stages
     - +0.06
     - -0.02
     - 1,683,238
   * - 2
     - repair on the extracted routing
     - +0.06
     - +0.08
     - 1,684,981
   * - 3
     - 15% slew and load margins
     - +0.01
     - +0.08
     - 1,685,689
   * - 4
     - setup margins 0.2 and 0.3 ns
     - +0.18
     - +0.09
     - 1,684,492
   * - 5
     - port buffers, mode pins freed in repair
     - +0.11
     - not run
     - 1,701,981
   * - 6
     - static mode pins cut in the repair session only
     - +0.38
     - +0.08
     - 1,685,577

Causes and fixes:

- Run 1 left four nets over their slew or load limit once extracted (an
  ``o21ai_1`` drove 0.17 pF with a 2.63 ns slew), because repair sees
  nominal capacitance while sign-off reads about 12% more. Repair on the
  extracted routing and 15% margins on slew and load cleared them.
- Sign-off timing on run 3 then failed in three ways: 101 ports had no
  buffer, shift-mode recovery missed by 0.40 ns on the reset bypass from
  ``rst_n``, and memory-BIST setup missed by 1.75 ns on a path that the func
  SDC never times. Repair now sees every mode at once with the mode pins
  freed, and every switching port gets a buffer.
- Freeing the mode pins let repair chase paths out of ``test_mode`` and
  ``scan_en`` (-5.7 ns in run 5). Those pins are static in every mode, so the
  repair session cuts them. The committed SDC files are unchanged.
- A trial with the platform's own tracks and a flat 0.05 adjustment gave
  1,994 first-pass violations instead of 1,417, took 17.7 s of detailed
  routing instead of 9.5 s, and lost 0.14 ns. We kept the cell-grid tracks
  and the adjustments of 0.65, 0.5 and 0.15.

A whole sign-off run on run 6's layout, from a clean copy, passed every
check but ``record`` (no ``runs/signoff.csv`` yet). Its figures: setup slack
+0.714 ns and hold slack +0.095 ns over every mode and corner, clock skew
0.226 ns, static IR drop 1.02% against 1.6%, and DRC, LVS, antennas and
routing clean. The project's own clock script read insertion delays of
2.34, 1.53 and 0.97 ns and skews of 0.30, 0.19 and 0.13 ns at the slow,
typical and fast corners. The routed design has 53,372 placed cells and
959,858 um2 of cell area, 54.0% of that core. The outline was then fixed to
bring the routed design to 52% (see the README), and the flow was run again
from a clean checkout.

Not run: the stricter antenna deck that counts drivers joined only on a
higher metal, and a density check.
