Release order against the testbench
===================================

The first sign-off run of ``aff_port`` passed every layout and timing group but
failed its bench, and so power, IR drop, coverage, mutants and gate-level simulation:

::

   release order at cycle 1492: got mb 0 slot 2 + mb 1 slot 0,
   expected mb 1 slot 0 + mb 1 slot 1

Diagnosis
---------

In the workload run, micro-batch 0 slots 0 to 3 reach the ports at cycle 1291 and
micro-batch 1 slots 0 to 3 at 1292. The read of micro-batch 0 slots 0 and 1 is
registered at 1294 (t+3). For the reads registered at 1295 both micro-batch 0 (slots 2
and 3) and micro-batch 1 (slots 0 and 1) are eligible, no bank is written in their
SRAM cycle and the queue has room. The interface gives lane 0 to micro-batch 1, the
one after the last winner. The RTL gave it to micro-batch 0 again.

The round-robin order compared ``3'(first - winner - 1)`` with
``3'(second - winner - 1)``. A size cast keeps the sign of the ``int`` inside it, so
this was a signed 3-bit compare, and the order after winner w became w+5, w+6, w+7,
w, w+1 and so on.

Fix
---

The two distances are held in unsigned 3-bit variables before the compare. A unit
test of the pick against the order rule went from 14,400 errors in 16,640 vectors to
none, and all eleven bench runs pass.

A second finding came from random start states: the credit pins show the state from
before the reset for the first cycles of a reset, because the top's credit register
is reset two stages after the synchronizer. The interface now says so, and the
upstream models restart their credits after the first reset.
