B1: egress throughput under a mixed workload
============================================

The top bench's workload run sends nacks on processes 0 to 15 of every cell
while acks and timeouts release processes 16 to 23 and ingress refills them.
On the first slice RTL it failed:

.. code-block:: text

   egress with nacks alone: 930 beats in 930 cycles
   FIGURE egress_per_cycle 0.960
   FIGURE free_per_cycle 1.000

With free-return saturated, each slice gets an eighth of the port. Its
release queue (three entries) filled, the ack at the head of the command FIFO
could not issue, the FIFO filled, credits stopped and the nacks behind it
waited. A second, smaller cause was the bank priority, which let the release
walker take a bank from the rebuild walker in the middle of a list and so
stalled egress for every cell.

The fix gives the rebuild walker the first claim on a bank and lets a slice
hold 16 releases that wait for the free-return port. Both rules are in the
interface specification. After the fix the run passed with egress and
free-return at 1.000 per cycle, nack latency 10 cycles and 3.000 events per
cycle in the burst run.
