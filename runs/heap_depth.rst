Heap depth
==========

The first synthesis of each level counted far more cells than the plan's
estimates (27,000 a partition and 15,000 in the unit's own logic).

==================  ===========  ==============  ===============
level               estimate     synthesized     placed
==================  ===========  ==============  ===============
``bm25_part``, 32   27,000       44,535          43,547
unit's own logic    15,000       about 29,700    29,297
whole unit          231,000      about 386,000   about 377,000
==================  ===========  ==============  ===============

The heap is the one size the specification lets us move (16 to 48 entries),
so ``HEAP_DEPTH`` was set to 16, which brings the total nearest 231,000.
On RTL 9a2af02 the partition then synthesized to 39,591 cells and placed at
38,683, with 6,803 flops (chains of 1,700), a die of 194.0 x 141.2 um at
50.0%, and slow-corner WNS -4.1 ps, TNS -33.5 ps. With the unit's own
33,929 placed cells (run record "Unit trial placement") the whole unit is about
8 x 38,683 + 33,929 = 343,000 cells, still 48% over the plan. We did not pad
or cut function to close that gap. The largest blocks of the partition are
the intake's 32-entry shift queue with six insertion ports (about 14,000
cells at depth 32) and the eight bank pipelines (about 15,000), and the
unit's own logic is mostly the sub-beat and spine registers and the merge
queues (8,485 flops).

.. image:: bm25_part_place.png
