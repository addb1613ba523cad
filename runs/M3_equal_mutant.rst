M3: proof of an equal mutant after the write-back repair
========================================================

The write-back repair gives each part of a split descriptor a bank request of
its own, so the survivor of run M2, ``back_first`` stuck at 0 in the shared
request ``back_first | back_rest``, no longer exists, and its patch and bad
case left ``tests``. M2's proof holds for the RTL before commit ``cd5f632``
and runs there.

The sign-off's draw of the ECO top's control logic on the repaired RTL (our
partial run of design, bench and mutants, before the split_single benches)
left five mutants alive. Three are those of run M1 (mutants 0, 26 and 32).
Mutant 106 loads the write-back's copy of the redundancy version in every
cycle, not only at the hand-over. It shows only when the write-back's table
write waits behind the walker's, and the split_single runs of both benches
now catch it (commit ``d31f632``). Mutant 111 holds off the reset of the
rebuild's wait queue entries, ``wait_index``. Each entry is written before it
is read, since a retirement needs a queued nack, so the mutant is equal to the
design from reset and no bench can catch it.

``make mutant_proofs`` proves this with the equivalence checker, as in M2:
``tests/mutants/rebuild_wait_index_reset.patch`` against the original
``slice_rebuild`` from two reset cycles, registers free. The bad case
``tests/cases/rebuild_wait_write_mutant.patch`` drops the reset of the
queue's write pointer instead, so that a nack can be queued in an entry that
is not read first, and must be found unequal.

Results
-------

Run M3 is ``make mutant_proofs`` on the sources of commit ``d541e26``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Verdict
   * - ``rebuild_wait_index_reset`` (mutant 111)
     - equal from reset, certificate accepted, exit 0
   * - ``rebuild_wait_write_mutant`` (bad case)
     - unequal, exit 1, as required

The whole target, with synthesis of both copies of each module, took 213 s.
