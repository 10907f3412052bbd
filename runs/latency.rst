Posting latency
===============

The bench's ``latency`` run sends one posting to each of the 64 banks with
no other traffic and counts the edges from the beat's acceptance to the
edge at which the bank macro takes its write. On RTL 719a016 with the unit's
first RTL every posting took 16 cycles::

   FIGURE posting_latency_cycles 16
   ERROR @3863: posting latency 16 cycles, over 15

The plan budgeted 12. The partition had grown by two cycles for 1.0 GHz (a
second intake cycle for the compaction, and a fifth lane stage for the
multiply), and the router had a stage of its own between the register slice
and the sub-beat register, five cycles from acceptance to the partition's
port register in all.

The router stage held the beat while it issued its sub-beats. The slice
already stores the per-segment posting tallies, so we removed the stage and
issue straight from the slice head into the two sub-beat registers. The
head now reads the IDF table and forms the masks and counts itself, which
also removes the need to hold a base write behind a window end.

=============================  ======  ======
figure                         before  after
=============================  ======  ======
``posting_latency_cycles``     16      15
``postings_per_cycle``         14.35   14.35
=============================  ======  ======

The latency now sits exactly at the limit. The router's issue path through
the count decode and the credit compare is longer than before and is judged
at the unit's placement.
