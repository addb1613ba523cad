M2: proof of an equal mutant
============================

Run C4's sample of the ECO top's control logic left one mutant alive in the
rebuild walker's write-back: ``back_first`` stuck at 0 in the bank request
``back_first | back_rest`` of ``slice_rebuild`` (mutant 110 of the draw). It
was first listed as a gap in the top bench. Read against the RTL it is not
one. Both flags are set together when the remainder's slot is allocated,
``back_first`` clears when the first part is written, and ``back_rest``
clears only once ``back_first`` is low. From reset, ``back_first`` is
therefore never high while ``back_rest`` is low, and the request is the same
with the mutant as without it. No bench can catch it.

``make mutant_proofs`` proves this with the equivalence checker. Each patch in
``tests/mutants`` is applied to a copy of the module that it names, the copy
is synthesized, and the result is checked against the original module from
two reset cycles, registers free. The bad case
``tests/cases/rebuild_back_rest_mutant.patch`` drops ``back_rest`` from the
same request instead, which loses the remainder's own write, and must be found
unequal.

Results
-------

Run M2 is ``make mutant_proofs`` at the commit that added this record, on the
RTL of release 1.2 (``037dba7``).

.. list-table::
   :header-rows: 1

   * - Patch
     - Verdict
     - Time
   * - ``rebuild_back_first`` (mutant 110)
     - equal from reset, certificate accepted
     - under 1 s
   * - ``rebuild_back_rest_mutant`` (bad case)
     - unequal, exit 1, as required
     - under 1 s

The other survivors of run C4 stay as listed in run M1 and by the sign-off,
with no proof and no test. One more was put through the same check: the held
descriptor's reset value (``slice_append``, mutant 32) is unequal at the
module's ports, because it reaches the bank write data while no write is
requested, which no port of the slice shows. The other two were read against
the RTL and not checked. Bit 23 of the write-back's total (mutant 26) matters
only for a list of 8 MiB or more. The allocator's choice after bank 3 or 4
(mutant 0) changes only the bank that takes a remainder, which the benches do
not compare.
