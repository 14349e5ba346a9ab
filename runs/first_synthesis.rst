First synthesis and the lane count
==================================

We synthesized the whole design at the slow corner (``make synth``, which
keeps every register under its RTL name) with NUM_LANES at 4, the planned
count, and then with 3 and 5 from copies of the RTL that differed only in
the parameter's default. The bench ran at each count.

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - Cells
     - Registers
     - Area (um2, with macros)
     - Cycles per detection
     - Latency (cycles)
   * - 3
     - 43,419
     - 7,363
     - 1,430,618
     - 3,179
     - 5,510
   * - 4
     - 50,327
     - 8,103
     - 1,528,536
     - 2,377
     - 4,708
   * - 5
     - 58,728
     - 9,241
     - 1,654,489
     - 1,940 (unit bench of the lanes)
     - not run

Counts of the units synthesized alone, from the unit benches' synthesis
runs, explain the total at three lanes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - lane (each)
     - 7,194
   * - covariance
     - 6,222
   * - Cholesky
     - 4,918
   * - scan sequencer (three lanes)
     - 2,625
   * - peak search
     - 2,248
   * - intake
     - 912
   * - register file and bridge
     - 1,178
   * - twelve SRAM wrappers, three hand-off flags, BIST controller
     - about 3,680

The lane came out at 7,194 cells against the 4,000 to 4,500 that the plan
hoped for. Its y storage for two interleaved angles is 448 flops, and the
three 17x16 products take about 27,900 um2, so flops are 41% of its area.

Decision. NUM_LANES is the count nearest 33,000 cells among those that meet
the latency target of 6,500 cycles. Three lanes meet it with 5,510 cycles
and give 43,419 cells, the count nearest 33,000, so NUM_LANES is 3. The lane
rate at three lanes is 3,179 x 3/4 = 2,384 cycles, within 2,925. Two lanes
would need about 7,400 cycles of latency and were not built.

The block is about 30% over the planned cell count, which stays well under
the locked ceiling of 66,000. The outline follows the larger count (see the
placement record).
