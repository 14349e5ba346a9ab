Runs
====

One row for each run that reached a stage and decided something. Timing is
setup and hold WNS at the slow corner in the func mode, with placement wire
estimates before routing and extracted parasitics after it. Area is the
standard-cell and macro area that the layout tool reports, and cells are
the synthesized count.

.. list-table::
   :header-rows: 1
   :widths: 20 14 9 7 8 9 7 12 8 16

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - four lanes, first synthesis
     - trial tree
     - +0.43
     - 0
     - +0.10
     - 0.10 (placement)
     -
     - 1,797,431
     - 50,327
     - ``first_synthesis.rst``, ``trial_clock_tree.rst``
   * - three lanes, placement
     - detailed placement
     - +0.83
     - 0
     -
     - 0.099 (placement)
     -
     - 1,579,587
     - 43,419
     - ``placement.rst``
   * - three lanes, first route (outline from the estimate)
     - sign-off
     - +0.714 (sign-off)
     - 0
     - +0.095
     - 0
     - 0
     - 1,685,577
     - 43,419
     - ``routing.rst``
   * - frozen outline, 15% routed margin
     - sign-off (stopped in DRC)
     - +0.22 (flow)
     - 0
     - +0.08
     - 0
     - 0
     - 1,689,118
     - 43,419
     - ``signoff.rst``
   * - frozen outline, 25% routed margin
     - sign-off
     - +0.253 (sign-off)
     - 0
     - +0.095
     - 0
     - 0
     - 1,688,786
     - 43,419
     - ``signoff.rst``
   * - edge segments closed, fill clear of critical nets
     - DRC (``--only drc``)
     - +0.15 (flow)
     - 0
     - +0.08
     - 0
     - 2 (``TM1.b``, ``TM2.c``)
     - 1,687,981
     - 43,419
     - ``closure.rst``, ``density.rst``
   * - vias only on straps that reach the margin
     - sign-off (OPEN on ``TM2.c``)
     - +0.507 (sign-off)
     - 0
     - +0.090
     - 0
     - 1 (``TM2.c``, open)
     - 1,687,981
     - 43,419
     - ``signoff.rst``, ``release.rst``
   * - release bars on the same build
     - release (FAIL on ``TM2.c``)
     - +0.507 (sign-off)
     - 0
     - +0.090
     - 0
     - 1 (``TM2.c``)
     - 1,687,981
     - 43,419
     - ``release.rst``
   * - sign-off as a block, density deck off (c2ffc69)
     - sign-off (PASS)
     - +0.507 (sign-off)
     - 0
     - +0.090
     - 0
     - 0
     - 1,687,981
     - 43,419
     - ``signoff.rst``
   * - release bars on the same build (release 1.0)
     - release (PASS)
     - +0.507 (sign-off)
     - 0
     - +0.090
     - 0
     - 0
     - 1,687,981
     - 43,419
     - ``release.rst``
   * - ECO 1 on release 1.0's database (b921755)
     - sign-off (OPEN on ``nets_rerouted``)
     - +0.177 (sign-off)
     - 0
     - +0.090
     - 0
     - 0
     - 1,688,882
     - 43,452
     - ``eco1.rst``, ``signoff.rst``
   * - release bars on the ECO's build (b921755)
     - release (FAIL on ``nets_rerouted``)
     - +0.177 (sign-off)
     - 0
     - +0.090
     - 0
     - 0
     - 1,688,882
     - 43,452
     - ``release.rst``
   * - ECO 1 keeping old nets by function (97d5f00)
     - sign-off (PASS)
     - +0.212 (sign-off)
     - 0
     - +0.090
     - 0
     - 0
     - 1,688,877
     - 43,430
     - ``eco1.rst``, ``signoff.rst``
   * - release bars on the ECO's build (release 1.1)
     - release (PASS)
     - +0.212 (sign-off)
     - 0
     - +0.090
     - 0
     - 0
     - 1,688,877
     - 43,430
     - ``release.rst``
   * - 150 MHz grade, first route, no useful skew
     - final (flow)
     - +0.14 (flow)
     - 0
     - +0.08
     - 0
     - 0
     - 1,692,165
     - 43,667
     - ``grade150.rst``
   * - 150 MHz grade, useful skew and last sizing (4b32162)
     - sign-off (PASS)
     - +0.238 (sign-off)
     - 0
     - +0.082
     - 0
     - 0
     - 1,692,166
     - 43,667
     - ``grade150.rst``, ``signoff.rst``
   * - low-power base, no change (release 1.1's RTL, buf_16 tree)
     - final (flow)
     - +0.19 (flow)
     - 0
     - +0.09
     - 0
     - 0
     - 1,688,362
     - 43,289
     - ``power_recovery.rst``
   * - low-power base with spares, buf_8 above the leaves (270b0bd)
     - sign-off power step (50.54 mW, over the goal); run stopped
     - +0.20 (flow)
     - 0
     - +0.09
     - 0
     - 0
     - 1,658,103
     - 42,994
     - ``power_recovery.rst``, ``signoff.rst``
   * - low-power base, buf_4 above the leaves (98f2925)
     - sign-off (PASS); release (FAIL at f229c02, PASS at e3f2a5d)
     - +0.236 (sign-off)
     - 0
     - +0.091
     - 0
     - 0
     - 1,650,428
     - 42,994
     - ``power_recovery.rst``, ``signoff.rst``, ``release.rst``
   * - 150 MHz grade, reset and BIST mend (53bc504)
     - sign-off (OPEN, ``TM2.c`` only)
     - +0.315 (sign-off)
     - 0
     - +0.090
     - 0
     - 1 (``TM2.c``)
     - 1,703,419
     - 44,044
     - ``mend.rst``
   * - low-power base, reset and BIST mend, repeaters up to 500 um
     - final (flow); clock-tree check failed, 3.125 ns
     - not kept
     - 
     - 
     - 0
     - 0
     - 
     - 43,143
     - ``mend.rst``
   * - low-power base, repeaters up to 1 mm (53bc504)
     - sign-off (OPEN, ``TM2.c`` only)
     - +0.294 (sign-off)
     - 0
     - +0.085
     - 0
     - 1 (``TM2.c``)
     - 1,651,811
     - 43,143
     - ``mend.rst``
   * - 150 MHz grade, table mend, first sign-off (622ca9c)
     - sign-off (FAIL, planted scan faults' messages)
     - +0.224 (sign-off)
     - 0
     - +0.091
     - 0
     - 1 (``TM2.c``)
     - 1,703,033
     - 43,974
     - ``table.rst``
   * - low-power base, table mend, first sign-off (622ca9c)
     - sign-off (FAIL, planted scan faults' messages)
     - +0.409 (sign-off)
     - 0
     - +0.089
     - 0
     - 1 (``TM2.c``)
     - 1,646,106
     - 43,181
     - ``table.rst``
   * - 150 MHz grade, table mend (763047a)
     - sign-off (OPEN, ``TM2.c`` only)
     - +0.224 (sign-off)
     - 0
     - +0.091
     - 0
     - 1 (``TM2.c``)
     - 1,703,033
     - 43,974
     - ``table.rst``
   * - low-power base, table mend (763047a)
     - sign-off (OPEN, ``TM2.c`` only)
     - +0.409 (sign-off)
     - 0
     - +0.089
     - 0
     - 1 (``TM2.c``)
     - 1,646,106
     - 43,181
     - ``table.rst``
