Run 001: channel partition at ``QUEUE_DEPTH`` 32
================================================

The first synthesis of the full channel, at the planned depth of 32 entries, came to 34,388 cells,
far above the partition's planned 22,000. Placement with repair brought it to 37,805 cells:

.. code-block:: text

   Cells: 37805
     (partition)        2733
     u_scheduler       14075
     u_trainer         10892
     u_response         5221
   wns max -50.5
   tns max -1251.4
   u_scheduler/bank_ready[22]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  946.46  996.97  -50.51 (VIOLATED)

The failing paths are the scheduler's one-cycle pick loop, from the queue's valid bits through the
age comparison and the picked bank back to the per-entry bank-ready bits, 24 logic levels that repair
had already moved to SLVT. That scheduler also kept a same-bank dependency matrix, which the pipeline
model later showed to be both unnecessary and, as first written, able to deadlock.

The fix was in the RTL and the sizing. The scheduler now keeps only the upper triangle of the age
matrix and no dependency matrix, looks up each entry's bank timer from registers one cycle ahead, and
clocks each entry's fields through its own gate. ``QUEUE_DEPTH`` went to 16, the lowest accepted depth,
because even there the partition places above its planned size (run 002). Run 001's database was
not kept, so its die area is not recorded.
