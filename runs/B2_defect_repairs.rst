B2: three defects of the RTL, repaired
======================================

Three defects of release 1.1 were found at the ports. Each got a bench run
that fails on the RTL as it stood, at commit ``f71cbec``, and passes on the
repaired RTL. The runs are the sign-off command's bench runs
(``signoff run ... --only design,bench``) on both, in output folders of their
own. The repairs are commits ``bc43695`` (rebuild walker), ``ba956f2``
(release walker) and ``2d83a12`` (ingress port and event dispatch), and the
bench runs are commit ``251b7a7``.

Taken beats overtaken at a full slice
-------------------------------------

The ingress port took up to two beats into its queue whatever the state of
their slice, and event dispatch let a later event pass a queued beat while
the slice was full. A nack or ack of a process could so reach the slice ahead
of the process's last segments. A queued beat now goes to its slice with a
credit alone, using a slot of the slice's margin for appends on their way, and
the port takes nothing more until the slice is no longer full. Run
``full_order`` of the top bench fills a slice to 1,015 descriptors, takes two
segments of a process of three descriptors, and sends a nack (then, on
another cell, an ack) of it 23 edges later::

   before: nack behind two taken segments: 3 descriptors on egress, the last being number 3
   before: ack behind two taken segments: 3 words on free-return, the last being number 3
   after:  nack behind two taken segments: 5 descriptors on egress, the last being number 5
   after:  ack behind two taken segments: 5 words on free-return, the last being number 5

Idle egress cycles after a split list
-------------------------------------

After a list cut inside a descriptor the rebuild walker wrote the first part,
the remainder and the table entry itself and took the next nack only after
that. A write-back stage with its own bank request now takes these writes,
and the walker reads the next list at once. Run ``split_gap`` of both
benches sends six or twelve nacks of size 150 on lists of 100-byte
descriptors while egress is stopped:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - slice bench, idle cycles between lists
     - 0 0 4 4 4
     - 0 0 1 1 1
   * - top bench, one slice, idle cycles between lists
     - 0 0 0 0 4
     - 0 0 0 0 1
   * - top bench, two slices, 48 beats
     - 58 cycles, 8 idle while both had lists
     - 48 cycles, none idle

A list whose first descriptor is itself cut still waits for the write-back of
the list before, which leaves two idle cycles, as the interface
specification states.

Free-return below one word per cycle
------------------------------------

The release walker took an operation only when idle and passed a finish
state after every list, so a list of n descriptors took n + 2 cycles. It now
takes the next list in the cycle of the last descriptor. Run ``free_rate`` of
the top bench sends acks to one slice and timeouts to another, one per cycle
on each channel:

.. list-table::
   :header-rows: 1

   * - Lists
     - Before
     - After
   * - 90 of one descriptor on each slice
     - 180 words in 269 cycles (0.67)
     - 180 words in 180 cycles
   * - 60 on each slice, each first split in half by a nack
     - 120 words in 238 cycles (0.50)
     - 120 words in 120 cycles

Lists whose remainders outnumber their other descriptors stay below one word
per cycle (a one-descriptor list cut by two nacks gives 0.67, measured on a
bench of our own outside the repository), as the interface specification
states.

Other runs
----------

* Every earlier bench run passes on the repaired RTL: slice bench 11 of 11,
  top bench 15 of 15, and the ECO's bench on its patched copy 16 of 16.
* The Murphi model of the slice interlock was brought to the repaired walkers
  and passes (Model checking of the slice protocol, section Results).
* The slice and top were laid out again from the repaired RTL. Their timing
  and sign-off are in run C4.
