BM25 scoring unit: interface
=============================

The unit ``bm25_unit`` takes posting lists and configuration commands on one
512-bit AXI4-Stream and returns, for each query window, the ``HEAP_DEPTH``
best documents with their BM25 scores on a 64-bit AXI4-Stream. Everything runs
on one clock, ``clk``, at 1.0 GHz. This document gives what is seen at the
ports of the unit and of its partition ``bm25_part``, in enough detail to
verify against. The reference model in ``model/`` follows it bit for bit.

Constants
---------

These are fixed in ``rtl/bm25_pkg.sv``.

==================  =======  ================================================
name                value    meaning
==================  =======  ================================================
``HEAP_DEPTH``      16       entries in a result list (accepted range 16 to 48)
``SCORE_SHIFT``     12       right shift of weight x IDF before saturation
``INTAKE_DEPTH``    32       entries of a partition's intake queue
``MASK_MAX``        6        postings of one partition in one sub-beat
``RES_CREDITS``     8        result entries a partition may have in flight
``RESET_CYCLES``    8        minimum length of ``rst_n`` low, in ``clk`` cycles
==================  =======  ================================================

Unit ports
----------

======================  ===  =====  =====  ===============================================
port                    dir  width  edge   function
======================  ===  =====  =====  ===============================================
``clk``                 in   1      south  1.0 GHz, enters between columns 1 and 2
``rst_n``               in   1      west   synchronous reset, active low
``s_axis_tdata``        in   512    west   16 postings, or one command
``s_axis_tuser``        in   8      west   [0] command beat, [5:1] term slot, [7:6] unused
``s_axis_tvalid``       in   1      west
``s_axis_tlast``        in   1      west   accepted and ignored
``s_axis_tready``       out  1      west   driven from a flop
``m_axis_tdata``        out  64     east   result entry or status word
``m_axis_tuser``        out  1      east   1 on status beats
``m_axis_tvalid``       out  1      east
``m_axis_tlast``        out  1      east   last beat of a result list or status packet
``m_axis_tready``       in   1      east
``scan_en``             in   1      south  scan shift enable
``scan_in``             in   36     south  [3:0] unit chains, [4N+7:4N+4] chains of ``u_partN``
``scan_out``            out  36     south  same mapping as ``scan_in``
``mbist_mode``          in   1      south  asynchronous; memory BIST mode (Memory BIST)
``mbist_start``         in   1      south  asynchronous; a rising edge starts a BIST run
``mbist_sel``           in   7      south  asynchronous; macro index for ``mbist_sel_fail``
``mbist_done``          out  1      south  every macro has finished its run
``mbist_fail``          out  1      south  some macro failed
``mbist_sel_fail``      out  1      south  fail bit of macro ``mbist_sel``
======================  ===  =====  =====  ===============================================

Every output except ``scan_out`` comes from a flop. ``scan_out`` is the last
flop of its chain.

Posting beats
-------------

A beat with ``s_axis_tuser[0]`` = 0 carries 16 postings of term slot
``s_axis_tuser[5:1]``. Posting *i* sits in ``s_axis_tdata[32i+31:32i]``.

=======  ======  ===============================================
bits     name    meaning
=======  ======  ===============================================
[15:0]   doc     window-local document ID
[19:16]  tf      quantized term frequency
[25:20]  lnorm   length-norm code
[26]     valid   0: the posting is ignored
[31:27]          ignored
=======  ======  ===============================================

Bits [2:0] of the doc ID name the partition. The rest, doc ID [15:3], is the
shard index inside that partition.

Scoring
-------

For a valid posting with term slot *t*:

.. code-block:: text

   index  = {tf, lnorm}                      10 bits
   weight = weight_table[index]              16 bits, entry index[1:0] of word index[9:2]
   score  = min((weight * idf[t]) >> 12, 65535)
   acc[doc] = min(acc[doc] + score, 65535)

All values are unsigned. The accumulators of every document of the window
start at zero. Because the add saturates and every score is non-negative, the
order in which updates reach one document does not change its total.

Command beats
-------------

A beat with ``s_axis_tuser[0]`` = 1 carries one command. ``s_axis_tuser[5:1]``
is ignored.

==========  ===============  ==================================================================
opcode      name             fields
==========  ===============  ==================================================================
``0x01``    weight write     [15:8] word address, [127:64] word (entry *e* in [16e+79:16e+64])
``0x02``    IDF write        [12:8] term slot, [47:32] IDF
``0x03``    base write       [63:32] window base
``0x04``    window end       none
``0x05``    status read      none
other                        ignored; the beat is accepted and has no effect
==========  ===============  ==================================================================

The opcode is ``s_axis_tdata[7:0]``. Bits not named are ignored.

Configuration state
-------------------

=================  ===========  ============  ===============  =========================================
state              size         after reset   after BIST       written by
=================  ===========  ============  ===============  =========================================
weight table       256 x 64     kept (1)      zero (2)         weight write, into both lanes of every partition
IDF table          32 x 16      zero          zero             IDF write
window base        32           zero          zero             base write
BIST status        80 + 1       zero          the run's        a BIST run
=================  ===========  ============  ===============  =========================================

(1) Kept, except a word whose weight write had not been carried out when
the reset took effect, which is undefined until written again; undefined
after power-up. (2) Zero after a complete run, undefined after a run cut
short.

The weight tables must be loaded after power-up and after each BIST run
before postings are scored. Reading an unloaded word gives an undefined
weight. Every weight write accepted before a window end has been carried
out by the time that window's first result beat appears, since the router
issues a window end only once every earlier command has been acknowledged.
The IDF table and window base are cleared while ``mbist_mode`` is high,
because the router is held in reset then.

Results
-------

A window end closes the window. The unit then returns one packet of exactly
``HEAP_DEPTH`` beats, best first, ``m_axis_tlast`` on the last and
``m_axis_tuser`` = 0 on all.

========  =============================================================
bits      meaning
========  =============================================================
[31:0]    doc ID: window base + window-local doc ID, modulo 2^32
[47:32]   score
[63:48]   zero
========  =============================================================

Entries are ordered by score, highest first, and among equal scores by the
lower window-local doc ID. Every one of the 65,536 documents of the window
takes part, including those with score zero. A window with no postings
returns window base + 0 to window base + ``HEAP_DEPTH`` - 1, each with score 0.
All accumulators are zero again once the packet has been sent.

A status read returns a packet of two beats with ``m_axis_tuser`` = 1 and
``m_axis_tlast`` on the second. With no packet ahead of it, no earlier
beat still waiting in the register slice, and ``m_axis_tready`` high, its
first beat is taken at the sixth rising edge after the read's acceptance.

======  ===============  =============================================
beat    bits             meaning
======  ===============  =============================================
0       [63:0]           fail bits of macros 0 to 63
1       [15:0]           fail bits of macros 64 to 79
1       [16]             ``mbist_done``
1       [17]             ``mbist_fail``
1       [63:18]          zero
======  ===============  =============================================

Macro index *m* = 10 *N* + *j* names macro *j* of ``u_partN``: *j* = 0 to 7
are accumulator banks 0 to 7, *j* = 8 and 9 the weight tables of lanes 0 and 1.

Ordering
--------

Commands and postings take effect in stream order. Where two requests meet on
one address or resource, the outcome is as follows.

===========================================  ====================================================
case                                         outcome
===========================================  ====================================================
one document twice in a beat, or in both     both scores are added; order free, same total
lanes at once
two documents in one accumulator word        both are added (forwarding of in-flight words)
(different slots)
both lanes aimed at one bank                 lane 1 waits a cycle; same totals
equal scores in a list                       lower window-local doc ID first, in the
                                             partition and in the merge
IDF write after postings of that slot        beats accepted before the write use the old IDF,
                                             beats after it the new one
weight write directly behind postings        every posting accepted before the write is scored
                                             with the old table, every one after it with the new
window end directly behind postings          every posting accepted before the window end
                                             counts in that window
postings behind a window end                 IDF writes, base writes and beats of undefined
                                             opcodes behind the window end are carried out at
                                             once. The first other beat waits at the head of
                                             the register slice, which takes one more beat
                                             behind it (``s_axis_tready`` low once it is
                                             full), until the window's scan has finished and
                                             every partition has acknowledged; postings count
                                             in the next window
base write while a merge runs                the running window keeps the base in force when
                                             its window end was accepted; the new base applies
                                             to the next window end
window end behind a window end               held in the register slice, as above, until
                                             the first window's last result beat has left
                                             ``m_axis``
status read behind a window end              held in the register slice, as above, until
                                             the window's last result beat has left; the
                                             status packet follows it
window end behind a status read              its results follow the status packet
``m_axis_tready`` low                        the beat on ``m_axis`` is held unchanged; nothing
                                             is lost or repeated
===========================================  ====================================================

A beat is never split on ``m_axis``: once ``m_axis_tvalid`` is high, ``tdata``,
``tuser`` and ``tlast`` hold until ``m_axis_tready`` is seen high, except at
a reset or when BIST is entered.

Throughput and latency
----------------------

======================================  ==========  =======================================
figure                                  limit       measured as
======================================  ==========  =======================================
postings a cycle, uniform doc IDs       at least 14 postings accepted over the cycles from the
                                                    first to the last posting beat
posting latency, no conflict            at most 15  cycles from the beat's acceptance to the
                                                    cycle in which its bank write is issued
window end to last result beat          at most     cycles from the window end's acceptance,
                                        8,400       or from the last beat of the packet ahead
                                                    of it where that is later, to the last
                                                    beat, ``m_axis_tready`` high
BIST run, clean                         at most     cycles from the rising edge of
                                        3,000       ``mbist_start`` to ``mbist_done``
======================================  ==========  =======================================

Reset
-----

``rst_n`` is synchronous and active low, and must stay low for at least
``RESET_CYCLES`` (8) cycles of ``clk``. The unit registers it twice and each
partition twice again. Reset clears all control state, credits, queues,
heaps, merge nodes, the IDF table, the window base and the BIST status, but
not the weight tables, and it stops a BIST run in progress.

Counting rising edges of ``clk`` from the first that samples ``rst_n`` low,
``s_axis_tready`` is low from the third edge, so beats are taken at the first
two at most, and ``m_axis_tvalid`` is low from the fourth, so a result beat
may still be taken at the third. Beats taken at those edges are lost with
the open window, and a result packet in progress may end without ``tlast``.

After reset each partition writes zero to every accumulator word (256
cycles) and then acknowledges; ``s_axis_tready`` rises only after all eight
have done so, within 270 cycles of the first edge that samples ``rst_n``
high.

Memory BIST
-----------

``mbist_mode`` may rise at any time and is held for the whole test; it must
stay high for at least 8 cycles and low for at least 8 cycles. The unit
synchronizes it once, in two flops. The router, the merge tree and the BIST
start take that level directly, and every partition takes it through one
register, as it takes ``rst_n``, so all eight see each change at the same
edge. Each partition synchronizes its copy again, and its BIST engine and
collars take that one level, so both change at the same edge. While it is
high the collars select their BIST side and the functional logic of the
router, the partitions and the merge tree is held in reset, but BIST logic
and BIST status are not. Counting edges from the first that samples
``mbist_mode`` high, ``s_axis_tready`` is low from the fourth and
``m_axis_tvalid`` from the fifth, and the macros take their BIST side's
enable and address from the sixth. A macro may therefore still take a
functional access at the first five edges. In the same way, after
``mbist_mode`` falls, the engines stop and the macros take their functional
side at the sixth edge that samples it low, so a run cut short may make BIST
operations at the first five. A window that is open when ``mbist_mode``
rises is lost, and a result packet in progress may end without ``tlast``.

A rising edge of ``mbist_start`` with ``mbist_mode`` high starts March C-
(⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0; all-zero and all-one words) on all 80
macros at once. ``mbist_start`` must stay high for at least three cycles,
stay low for at least three cycles between pulses, and rise at least four
cycles after ``mbist_mode``. ``mbist_done`` rises when every macro has
finished, and ``mbist_fail`` when any read compared wrong. Both, and the 80
fail bits, hold until the next start or reset. A new rising edge restarts
the run and clears the status: ``mbist_done`` and ``mbist_fail`` fall within
8 cycles of the rising edge, and a run that ends in those cycles may raise
``mbist_done`` until then. A reset stops a run in progress, and
``mbist_done`` stays low until the next start. A run cut short by
``mbist_mode`` falling never sets ``mbist_done``, and its fail bits count
only the reads that reached the macros. A run completes at the edge that
compares its last read, and it can still do so at the fifth edge that
samples ``mbist_mode`` low. ``mbist_done`` then rises two edges later, by
the seventh at the latest. ``mbist_sel_fail`` shows the fail bit of macro
``mbist_sel`` (0 for an index of 80 or more) from the third rising edge
after ``mbist_sel`` changes, and a status read returns all of them.

When ``mbist_mode`` falls, each partition writes zero to every accumulator
word through the functional side of its collars and acknowledges, as after
reset. ``s_axis_tready`` rises only after all eight have done so, within 273
cycles of the first edge that samples ``mbist_mode`` low. The weight tables
then hold zero after a complete run and must be loaded again.

Partition ports
---------------

``bm25_part`` is the hardened partition; all its ports are on one long edge.
Every functional input is registered inside the partition, and every output
comes from a flop.

=================  ===  =====  ===========================================================
port               dir  width  function
=================  ===  =====  ===========================================================
``clk``            in   1
``rst_n``          in   1      synchronous, active low, already registered twice by the unit
``post_valid``     in   1      a sub-beat is present
``post_cfg``       in   1      the sub-beat is a command
``post_mask``      in   16     postings of this partition in the sub-beat, at most six set
``post_data``      in   368    16 x 23 bits, or a command
``post_idf``       in   16     IDF of the sub-beat's term slot
``post_credit``    out  2      intake entries freed in this cycle, 0 to 2
``part_ack``       out  1      one-cycle pulse: a command carried out, or a clear sweep done
``res_valid``      out  1      a result entry is present (one cycle per entry)
``res_last``       out  1      the entry is the last of the list
``res_score``      out  16
``res_index``      out  13     shard index of the entry
``res_ready``      in   1      one-cycle credit pulse: one more entry may be sent
``scan_en``        in   1
``scan_in``        in   4
``scan_out``       out  4
``mbist_mode``     in   1      BIST mode; in the unit, the registered copy of its synchronized
                                  ``mbist_mode``. The partition synchronizes it again in two flops,
                                  and the collar selects, the BIST engine and the functional reset
                                  take that level
``mbist_start``    in   1      one-cycle start pulse, already synchronized by the unit
``mbist_done``     out  1
``mbist_fail``     out  10     fail bit of macro *j*
=================  ===  =====  ===========================================================

Posting *i* of a sub-beat is ``post_data[23i+22:23i]`` = {lnorm, tf, shard
index}, with the shard index in bits [12:0]. A command sub-beat has
``post_cfg`` = 1, its mask is ignored, and ``post_data`` carries the opcode in
[7:0] (weight write or window end), the word address in [15:8] and the word in
[79:16].

The unit keeps a credit count for each partition's intake queue, 32 after
reset, lowers it by the postings of each sub-beat it sends, and raises it by
``post_credit``. It sends a sub-beat only when every partition has credit for
the postings that its mask sets, and a command only when every credit is back.
After a command it sends nothing more until every partition has pulsed
``part_ack`` for it.

A partition carries out a weight write once its intake queue and both lanes
are empty, writes the word into both weight tables, and acknowledges. It
starts a window end's scan once its intake queue, lanes, bank queues and bank
pipelines are empty, and acknowledges after the last entry of its list has
been sent and all ``RES_CREDITS`` credits are back.

A partition starts with ``RES_CREDITS`` result credits after reset, sends one
entry for each credit, and gets a credit back with each ``res_ready`` pulse.
The merge tree gives each partition an input queue of ``RES_CREDITS`` entries
and pulses ``res_ready`` once for each entry it takes from that queue. After
the unit has sent the ``HEAP_DEPTH``-th entry of a window, the merge tree
takes and drops every remaining entry until each list has shown ``res_last``.
