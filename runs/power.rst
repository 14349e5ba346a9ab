Power on the routed netlist
===========================

These reports are from ``make power-ratios`` on the routed netlist of the
final layout, the one of "Sign-off with fill and density" on the content
of commit 001541b. The netlist, database and typical SPEF that the power
step hashes are those of the hand-off folder, and the sign-off run's own
``make power-ratios`` step wrote the same three reports line for line. Each
of the three bench runs first goes on the RTL to print its window, then on
the routed netlist with activity recorded over that window, and the
router's timer reports power at the typical corner (``typ_1p20V_25C``) with
the typical extraction. Every one of the 193,971 cell pins took its activity
from the simulation, and the netlist runs checked 37, 16 and 0 result words
with 0 errors.

The layout carries the closed Metal5 edge segments of the power grid. The
metal and Activ fill is added to the GDS alone, after the extraction, so it
is not in these figures.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 38

   * - Run
     - Window (ns)
     - clk cycles
     - Traffic
   * - full load
     - 368,166.8 to 714,932.1
     - 47,685
     - back to back, one detection every 3,179 cycles (43,250 a second),
       from the first result word of detection 0 to that of detection 15
   * - quarter rate
     - 415,715.3 to 785,598.3
     - 50,864
     - four detections 12,716 cycles apart (10,810 a second), four times
       the period that a burst of three measured first
   * - idle
     - 328,194.3 to 473,629.5
     - 19,999
     - none, after the table load with RUN set and STATUS.IDLE read at both
       ends

Totals by group
---------------

The reports split power into the clock tree (clock buffers and clock gates),
registers, combinational cells and macros. Excerpt of ``full_load.rpt``:

.. code-block:: text

    Group                  Internal  Switching    Leakage      Total
                              Power      Power      Power      Power (Watts)
    ----------------------------------------------------------------
    Sequential           1.1968e-02 1.9156e-03 5.1918e-06 1.3889e-02  27.6%
    Combinational        4.4174e-03 1.0332e-02 5.6525e-06 1.4755e-02  29.3%
    Clock                1.1453e-02 5.3166e-03 2.6440e-06 1.6773e-02  33.3%
    Macro                4.8702e-03 3.3029e-05 1.2871e-06 4.9045e-03   9.7%
    Pad                  0.0000e+00 0.0000e+00 0.0000e+00 0.0000e+00   0.0%
    ----------------------------------------------------------------
    Total                3.2709e-02 1.7597e-02 1.4775e-05 5.0321e-02 100.0%

Of ``quarter.rpt``:

.. code-block:: text

    Sequential           3.4098e-03 4.9181e-04 5.1599e-06 3.9067e-03  25.5%
    Combinational        1.1065e-03 2.5805e-03 5.6514e-06 3.6926e-03  24.1%
    Clock                4.9738e-03 2.3298e-03 2.7056e-06 7.3063e-03  47.8%
    Macro                3.7824e-04 8.4255e-06 1.2871e-06 3.8795e-04   2.5%
    Total                9.8683e-03 5.4105e-03 1.4804e-05 1.5294e-02 100.0%

Of ``idle.rpt``:

.. code-block:: text

    Sequential           5.0010e-04 3.9760e-10 4.8584e-06 5.0496e-04  11.1%
    Combinational        4.2392e-11 5.5897e-11 5.5191e-06 5.5192e-06   0.1%
    Clock                2.7376e-03 1.2980e-03 2.7270e-06 4.0382e-03  88.8%
    Macro                0.0000e+00 0.0000e+00 1.2871e-06 1.2871e-06   0.0%
    Total                3.2377e-03 1.2980e-03 1.4392e-05 4.5500e-03 100.0%

In mW:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - Clock tree
     - Registers
     - Combinational
     - Macros
     - Total
     - Standard cells
   * - full load
     - 16.77
     - 13.89
     - 14.76
     - 4.90
     - 50.32
     - 45.42
   * - quarter rate
     - 7.31
     - 3.91
     - 3.69
     - 0.39
     - 15.29
     - 14.91
   * - idle
     - 4.04
     - 0.50
     - 0.01
     - 0.00
     - 4.55
     - 4.55

At idle the clock tree is 89% of the total, which we take to be the
ungated trunk and stub up to the root gates and the ungated branch of
enable flops, synchronizers and hand-off flags. The registers' 0.50 mW is
internal power alone (their switching power is 0.4 nW), so it comes from
the clock pins of the flops on that branch.

Ratios
------

The ratios compare standard-cell power, the total less the macros:

.. code-block:: text

    standard-cell power, typical corner
      full_load    45.416 mW
      quarter      14.906 mW
      idle          4.549 mW
    power-ratios PASS: idle 10.0% of full load (limit 15%); quarter 32.8% of full load (limit 40%)

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ratio
     - Measured
     - Limit
     - Margin
   * - idle over full load
     - 10.0%
     - 15%
     - 5.0 points
   * - quarter rate over full load
     - 32.8%
     - 40%
     - 7.2 points

Both equal the figures that ``make signoff`` printed in that sign-off run. With dynamic power in proportion to the work the quarter rate
would be about 0.25 + 0.75 x 0.10 = 32.5% of full load, which is within 0.3
points of the measured value.

Left out
--------

- Power is at the typical corner only. No slow or fast figure was made.
- The macros' power comes from the kit's Liberty views and the activity of
  their pins. It was not compared with the macros' datasheet.
- Sign-off's own power check read 57.2 mW over the same full-load window
  in that run, against the 50.32 mW here. It counts the activity of every
  pin on its own terms. We did not trace the difference.
