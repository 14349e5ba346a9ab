Mutants
=======

The first mutant run at three lanes (``--only bench,mutants,coverage``)
caught 25 of 30 mutants over all modules, under the bar of 26, and 19 of 20
in control logic. The testbench then got three changes, none of them to the
RTL:

- The backpressure run first sends 4,080 dropped one-beat frames, so every
  queue slot carries sequence numbers with high bits set and the last
  detections wrap to 0. This catches a stuck bit of a slot's sequence tag
  (survivor 24), which came back as 3582 for 4094.
- The clock-reset run holds the core in reset, makes one read that must
  end with PSLVERR, releases the reset, and requires the next accesses to be
  served normally. This catches the bridge's abandon logic with its request
  term stuck at 1 (survivor 12), which left every later access answered
  with PSLVERR.
- The quarter-rate run measures the design's own detection period from a
  short burst and spaces four detections at four times it.

After them the run caught 27 of 30 and 19 of 20. Four survivors remain,
each judged to change nothing at the ports under any legal input:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no port sees it
   * - 6
     - ``u_spectrum_ram0.u_control.bit_q`` loses its reset
     - The BIST data bit is loaded by every request in the same edge that
       starts the access, so its start-up value never reaches the macro or
       the comparator.
   * - 9
     - ``queue_valid`` stuck at 1 in ``queue_pop & queue_valid``
     - The covariance unit pops once per detection and only after starting
       on a full head slot, so the term is always 1 when ``queue_pop`` is.
   * - 19
     - factor bank 0 write data bit 55 inverted
     - Factor words use bits 31:0. Bits 63:32 go only to an assertion that
       mutant runs strip, BIST writes through its own data pins, and the
       factor banks cannot be read over APB.
   * - 93
     - the sequencer loads its factor bank pointer outside its idle state
     - The pointer changes only in the drain phase, after the last factor
       word has been taken, and holds the right value when the next scan
       starts.

Each was run by hand in a copy of the RTL with the change applied, and all
eleven testbench runs passed on it.

Mutants of the mended RTL
-------------------------

The reset and BIST mend changes the RTL, so sign-off draws its mutants anew
for releases 1.2 and 1.3. The first sign-off of the mended grade caught 28
of 30 and 19 of 20. Survivors 9 and 93 are the ones judged above, on code
that the mend does not touch. Survivor 26 was new:

.. code-block:: text

    survivor 26 (all): doa_sram_control.v:171: u_steer_ram2.u_control.bit_q inverted

The BIST data bit then selects the other background for both the data that
the march writes and the data that the comparator expects, so the march
passes. What it leaves in the bank differs: the specification's March C-
ends on data 0, the ``01`` background (0x5555...), in every word, and the
steering banks can be read over APB. The bench's exit from BIST now reads
eight table words after the relink and before the reload, and requires the
background.

The first version read words 0 to 3, 256, 512, 768 and 1023. On a copy of
the mended RTL with the bit inverted in every wrapper, the ``mbist`` run
failed, but sign-off's own mutant 26 survived again, and a copy with the
bit inverted in ``u_steer_ram2`` alone passed. The bank is picked by
TABLE_ADDR bits 3:2, so those words lay in banks 0 and 3 only. The words
are now 0, 5, 10, 15, 262, 521, 771 and 1023, two in each bank. On the copy
with ``u_steer_ram2`` alone inverted, at 6.666 ns, the run failed:

.. code-block:: text

    BENCH FAIL 64534.300 ns: after the reset that ends BIST: table word 10 reads aaaaaaaaaaaa
    after the march, not the 01 background
    BENCH FAIL 65914.300 ns: after the reset that ends BIST: table word 521 reads aaaaaaaaaaaa
    after the march, not the 01 background

and it passed on the mended RTL. Sign-off's mutants check on release 1.2,
run by ``make ci`` on this change, then caught 29 of 30 and 19 of 20, and
survivors 9 and 93 are left, both judged above.

The low-power base draws its own mutants from its RTL. Its sign-off caught
29 of 30 and 19 of 20, with survivor 9, judged above, and one new one:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no port sees it
   * - 110
     - ``u_cov_ram0.u_control.u_reset_sync.stable`` stuck at 1
     - The wrapper's own copy of the core reset never asserts, so its port
       state and access flops are not cleared at the reset's first edge.
       Every requester is in reset and drops its request, so those flops
       clear at the next edge of the wrapper's clock, which the access in
       flight keeps running. The reset term that keeps the trunk gate open
       is given by the other eleven wrappers, whose synchronizers see the
       same reset on the same clock. The covariance unit does not reach the
       bank within the few cycles in which a BIST port switch could still
       be draining.

It was not run by hand beyond sign-off's twelve bench runs and the wake
bench, which all passed on it.

Mutants of the table mend
-------------------------

The table mend changes the RTL of both releases again. Both full sign-off
runs of each new layout, the first and the last at 763047a, drew the same
survivors as before, 9 and 93 at release 1.2 and 9 and 110 at release 1.3, each judged
above, and caught 29 of 30 and 19 of 20 at both levels. No mutant fell on the new drop report or
on its use in the register file. The bench's failure on the RTL before the
mend ("Table access across a mode change") stands for the mutant that holds
the report at 0.
