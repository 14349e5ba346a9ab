Power on the routed netlist
===========================

We ran ``make power-ratios THREADS=4 SIMULATION_THREADS=4`` on the layout
rebuilt from the content of commit 09d6765 (the sign-off layout). Each of
the three bench runs first goes on the RTL to print its window, then on the
routed netlist with activity recorded over that window, and the router's
timer reports power at the typical corner (``typ_1p20V_25C``) with the
typical extraction. Every one of the 193,978 cell pins took its activity
from the simulation, and the netlist runs checked their result words with 0
errors.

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
    Sequential           1.1974e-02 1.9255e-03 5.1944e-06 1.3905e-02  27.6%
    Combinational        4.4517e-03 1.0353e-02 5.6763e-06 1.4810e-02  29.4%
    Clock                1.1453e-02 5.3113e-03 2.6440e-06 1.6767e-02  33.3%
    Macro                4.8702e-03 3.3202e-05 1.2871e-06 4.9047e-03   9.7%
    ----------------------------------------------------------------
    Total                3.2750e-02 1.7623e-02 1.4802e-05 5.0388e-02 100.0%

Of ``quarter.rpt``:

.. code-block:: text

    Sequential           3.4115e-03 4.9441e-04 5.1627e-06 3.9111e-03  25.6%
    Combinational        1.1148e-03 2.5861e-03 5.6759e-06 3.7066e-03  24.2%
    Clock                4.9738e-03 2.3224e-03 2.7056e-06 7.2989e-03  47.7%
    Macro                3.7824e-04 8.4643e-06 1.2871e-06 3.8799e-04   2.5%
    Total                9.8784e-03 5.4113e-03 1.4831e-05 1.5305e-02 100.0%

Of ``idle.rpt``:

.. code-block:: text

    Sequential           5.0009e-04 4.1501e-10 4.8616e-06 5.0495e-04  11.1%
    Combinational        4.2470e-11 5.6388e-11 5.5423e-06 5.5424e-06   0.1%
    Clock                2.7375e-03 1.2898e-03 2.7270e-06 4.0300e-03  88.7%
    Macro                0.0000e+00 0.0000e+00 1.2871e-06 1.2871e-06   0.0%
    Total                3.2376e-03 1.2898e-03 1.4418e-05 4.5418e-03 100.0%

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
     - 13.91
     - 14.81
     - 4.90
     - 50.39
     - 45.48
   * - quarter rate
     - 7.30
     - 3.91
     - 3.71
     - 0.39
     - 15.31
     - 14.92
   * - idle
     - 4.03
     - 0.50
     - 0.01
     - 0.00
     - 4.54
     - 4.54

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
      full_load    45.483 mW
      quarter      14.917 mW
      idle          4.541 mW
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

Both equal the figures of the sign-off run. With dynamic power in
proportion to the work the quarter rate would be about 0.25 + 0.75 x 0.10 =
32.5% of full load, which is within 0.3 points of the measured value.

Left out
--------

- Power is at the typical corner only. No slow or fast figure was made.
- The macros' power comes from the kit's Liberty views and the activity of
  their pins. It was not compared with the macros' datasheet.
- Sign-off's own power check reads 57.3 mW over the same full-load window
  on its own terms, against the 50.4 mW here. We did not trace the
  difference.
