Equivalence of the placed netlist
=================================

The first proof of the three-lane placed netlist against the RTL ended
inconclusive at its budget of 1,500 s, with 127 to 130 compare points open,
all of them bits of the lanes' product registers (``prod_2``), for example:

.. code-block:: text

    not decided (budget-exhausted): _5517_[11]:data (1452 gates over 30
    inputs and registers), _5517_[12]:data (1693 gates over 31 inputs ...)
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 127 compare points

The same job on the same synthesized netlist, run from a scratch folder,
was proved in 14 s. The only difference was the path of the synthesis
stages given as hints: the flow named them through the ``build`` link, and
the checker ran without them. With hints the products are matched stage by
stage, without them the solver has to prove two multipliers of different
structure equal.

Fix: the hints are named by their real path, and the proof is split in two
jobs, the RTL against the synthesized netlist with the hints, and the
synthesized netlist against the placed one. On the same inputs both jobs
passed in 34 s together (``make equivalence``).

.. list-table::
   :header-rows: 1

   * - Job
     - Before
     - After
   * - RTL to placed netlist
     - inconclusive after 1,500 s
     - replaced by the two jobs below
   * - RTL to synthesized netlist
     - equal in 14 s (scratch run)
     - equal
   * - synthesized to placed netlist
     - not run
     - equal
