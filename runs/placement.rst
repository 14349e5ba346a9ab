Placement at three lanes
========================

``make place detail`` on the three-lane netlist (43,419 cells), at the slow
corner with placement wire estimates, scan flops swapped in after the
floorplan, the eight chains stitched after global placement, and 5% derates
with 0.2 ns of setup uncertainty from ``constraints/func.sdc``.

The floorplan sized the core from the netlist: 704,813 um2 of cells,
892,857 um2 expected after scan and repair, 726,033 um2 of macros, so a core
of 2090.4 x 1493.1 um at 52%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Overflow
     - Utilization
   * - global placement
     - +0.25
     - 0
     - 0.099
     - 50%
   * - detailed placement and repair
     - +0.83
     - 0
     -
     - 51%

The chains came out at 1,038 to 1,040 clk-domain flops in chains 0 to 6 and
88 pclk-domain flops in chain 7 (``scan_chains.txt``). ``make
check-floorplan`` passed on this placement. The placed netlist was not yet
proved equal to the RTL in this run: see ``equivalence.rst``.

The worst path after repair is the reset's recovery path from the core reset
synchronizer across the die to the SRAM wrappers' capture flops, which
repair buffered in a long chain. It meets, but it sets the reset tree that
the clock tree stage has to keep.
