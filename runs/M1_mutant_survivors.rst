M1: tests for the surviving mutants
===================================

The whole sign-off runs of F1 (slice) and F5 (top) passed their mutant bars
with 13 survivors between them: 6 of the slice's draw and 7 of the top's.
Each was read against the RTL; the benches gained checks where the mutant
changes what the ports show, and the others are listed with the reason a
short run can't catch them. The RTL and the draw are unchanged. The runs below are
``signoff run --only`` runs of the sign-off command on the new benches, each
with its own output folder, on the RTL frozen at ``073a321``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before (F1, F5)
     - After (M1)
   * - slice
     - all
     - 26 of 30
     - 27 of 30
   * - slice
     - control
     - 18 of 20
     - 20 of 20
   * - top
     - all
     - 27 of 30
     - 28 of 30
   * - top
     - control
     - 16 of 20
     - 19 of 20

Slice coverage on the new bench is 100% of lines and 99.1% of branches, and
every slice run passes at gate level on both netlists from every start
(``--only gatesim``). The slice's seven runs take 1.8 s together on the RTL,
the top's eight runs 9.0 s.

New checks
----------

* Appends beside nacks in flight (slice, ``+test=append_burst``). For 0 to 15
  nacks held in the scoreboard while ``egress_done`` is withheld, a burst of
  six segments on an empty process must be stored one per cycle. A fault in
  the chain test at one scoreboard entry sends the second segment down the
  slow path, and the burst then takes 13 cycles:

  .. code-block:: text

     ERROR cycle 4016: process 289: 6 back-to-back appends beside 9 nacks in flight stored over 13 cycles
     BENCH FAIL

* Queued lists (slice, ``+test=split``). Eight nacks of different processes
  are queued back to back with egress ready, once with whole lists and once
  with some lists cut at a descriptor boundary. The design leaves no idle
  cycle after a whole list and exactly one after a cut list, which is now
  stated in the interface specification (Throughput and latency). A fault
  that drops the tail flag of a whole list leaves one idle cycle at every
  boundary:

  .. code-block:: text

     ERROR cycle 1694: whole lists: 1 idle egress cycles between the lists of processes 64 and 65 (nack size 0), at most 0

* Appends beside a full scoreboard (top, ``+test=order``). In each cell in
  turn, with egress stopped, 13 nacks hold scoreboard entries 0 to 12; a
  segment of one new process and two of another must then be stored while
  events on empty processes keep the process table's read port busy. The
  appends counter is read over AXI in the middle of the stream and compared
  with the model. This catches a scoreboard that finds no free entry, a chain
  test that fails at one entry and an interlock that takes every command as a
  hit on its own process:

  .. code-block:: text

     cell 2: 178 appends stored beside 13 nacks in flight, expected 181

* Following appends beside table reads (top, ``+test=order``). Segments of
  processes A, B and A again, with events on empty processes offered 0 to 5
  cycles later in every cell. An append engine that uses a table entry read
  too early, or read for the other process, corrupts the list, which the
  model sees at the nack.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Why no short run catches it
   * - slice
     - bit 2 of the rebuild walker's bank number stuck at 0
       (``slice_banks``)
     - With 4 banks every slot carries a bank number from 0 to 3, so bit 2
       is 0 in every slot that a walker can present.
   * - slice
     - the same for the release walker's bank number
     - As above.
   * - slice
     - the test for a step of two in the low half of one 32-bit event
       counter (``slice_registers``), which matters only at 0xFFFD
     - A long counter. It takes at least 65,533 empty events, about 66,000
       cycles, which is about 40 s a run at gate level, against a 40 s budget
       for all runs together.
   * - top
     - bit 2 of the allocator's next bank stuck at 0 (``slice_allocator``)
     - Equivalent by construction: the next bank is 1 to 3 or 0, so bit 2 is
       0 for every input. The command's proof did not finish on the eight
       slices.
   * - top
     - one bit of the reset value of the held descriptor inverted
       (``slice_append``)
     - The held descriptor is loaded at every chain or fresh start before it
       is read, so its reset value never reaches a bank or a port.
   * - top
     - the reset of the rebuild walker's wait list removed
       (``slice_rebuild``)
     - Entries are read only below the wait count, which resets, so every
       entry read was written after the reset.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Checks
     - Result
   * - M1-a
     - top
     - bench, mutants
     - pass: bench 12 of 12, mutants 28 of 30 and 19 of 20
   * - M1-b
     - slice
     - bench, mutants, coverage
     - pass: bench 10 of 10, mutants 27 of 30 and 20 of 20, lines 100%,
       branches 99.1%
   * - M1-c
     - slice
     - gatesim
     - pass: 14 of 14
   * - M1-d
     - top
     - bench, coverage, gatesim
     - pass: bench 12 of 12, lines 99.8%, branches 97.9%, gatesim 16 of 16

M1-a was made before the slice's queued-lists check was added, which does not
touch the top's bench. M1-b and M1-c ran on the slice netlists of F1, and M1-d
on the top netlists of F5. Run C2, ``make signoff`` on a clean checkout of
``c7c6029``, then ran the new benches in whole sign-off runs of both levels,
with the same mutant figures (``runs/C2_make_signoff.rst``).
