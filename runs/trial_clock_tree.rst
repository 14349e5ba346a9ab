Trial clock tree
================

The trial tree was built on the placed four-lane design (``flow/cts_trial.tcl``
at the time, now folded into ``flow/cts.tcl``) and measured with
``scripts/clock_tree_report.tcl``, which takes every register clock pin and
every SRAM clock pin of ``clk``.

With the tree builder's stock buffer choice and distances the insertion
delay was 3.21 ns over 27 levels, against the 3.0 ns target. The long chain
came from small buffers repeated across the 2.1 mm from the southwest corner.
We then restricted the builder to sg13g2_buf_16, set 500 um between buffers,
and clustered the leaves at 8 sinks within 150 um (the kit's fanout limit is
8). Five settings were tried in all. The last gave:

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - Insertion (ns)
     - Skew (ns)
     - Clock buffers
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - stock buffers
     - 27
     - 3.21
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - buf_16, 500 um, clusters of 8
     - 15
     - 2.37
     - 0.234
     - 1,786
     - +0.43
     - +0.10

The figures are at the slow corner with placement wire estimates, over
8,039 sinks. The tree is heavy: 1,786 large buffers, and about 1,400 hold
buffers came with a hold margin of 0.1 ns that also applies to scan shift
paths. The tree of the routed three-lane design is recorded with the
routing runs.
