Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second round of cases
came from reading the plan again later. Each fault below was shown with a
failing case, and the plan or the specification was changed to remove it.
The last column names the bench run (``+test=NAME`` of the unit's testbench)
or implementation run that covers it, and its state on the current design.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - cover and state
   * - DR-01
     - With ``HEAP_DEPTH`` = 32 the eight lists hold 256 entries. The root
       sends 32 and stops, about 28 entries stay in each heap, no partition
       can acknowledge and the router waits forever.
     - serious
     - After the root's last entry every node takes and drops both inputs
       until each has shown ``res_last``. Partitions acknowledge only then.
     - ``windows``: back-to-back windows, each list against the model;
       passes
   * - DR-02
     - A weight write one beat behind a posting beat is sent on an idle level
       that is a round trip old, so the posting reads the new table. Next
       window beats sent just after a window end update banks during the scan.
     - serious
     - The level is replaced by a ``part_ack`` pulse. After any command the
       router sends nothing until all eight partitions have acknowledged it.
       Commands go out only with every credit back.
     - ``ordering``: weight write and window end directly behind postings;
       passes
   * - DR-03
     - Two updates to one word two issue slots apart. The second reads the
       old word after the first has left W, and writes slot 0 back stale.
     - serious
     - Stage A compares against W and against the word written in the
       previous cycle, newest first, and takes the whole word.
     - ``conflicts``: two and three updates to one word at spacings 0 to 4;
       passes
   * - DR-04
     - A bank queue holds three entries and both lanes push to it. The fifth
       push overwrites a pending update about once every 450 cycles.
     - serious
     - Lane 1 pushes to the same bank only with two entries free.
     - ``conflicts``: both lanes on one bank, and an overflow assertion in
       the bank queue; passes
   * - DR-05
     - The intake queue was sized for a four-cycle credit loop. With the
       pipeline's seven or eight cycles a 24-entry queue gives 13.9 postings a
       cycle.
     - minor
     - 32 entries. The cycle model is run with the loop as built.
     - cycle model (14.56) and ``workload`` (``postings_per_cycle`` 14.35);
       passes
   * - DR-06
     - Postings, window end N, base write, window end N+1 with no postings.
       Window end N+1 goes out during window N's scan and its base is applied
       to window N.
     - serious
     - A window end waits for the previous one's acknowledgement and last
       result beat. The base in force at the window end travels with it.
     - ``windows``: an empty window with a base change; passes
   * - DR-07
     - The top's reset pipeline is two stages shorter than the partitions'.
       The router raises ``s_axis_tready`` and takes beats while the
       partitions are in reset or clearing.
     - serious
     - The router leaves reset waiting for ``part_ack`` from every partition
       after its clear sweep.
     - ``reset``: ``s_axis_tvalid`` high through reset, and an access in the
       first cycle after; passes
   * - DR-08
     - BIST cut short at cycle 800 leaves most bank words at all ones, and
       the next window returns them.
     - serious
     - The clear sweep also runs after ``mbist_mode`` falls. The weight
       tables must be loaded again after BIST.
     - ``bist_abort``: BIST stopped part way, then a scored window; passes
   * - DR-09
     - With ``scan_en`` = 1 on every clock gate test pin, OpenSTA passes no
       edge, so the flow leaves gated registers untimed in shift.
     - minor
     - The flow's SDC leaves ``scan_en`` free. Case analysis is set only in
       the sign-off SDCs.
     - sign-off timing in ``shift`` at every corner: the partition of RTL
       04dc5a8 holds +4.9 ps of hold (its worst, at FF in ``shift``); the
       top of RTL 04dc5a8 (flow 67d3c6f) misses hold by 18.2 ps at FF in
       every mode at ``u_root/stage_data[46]``, a functional path with no
       clock gate in it, as the pending list says; open at the top
   * - DR-10
     - A register right in front of the macro address makes head to write
       five cycles against a fixed four, and delays the weight read.
     - serious
     - The address reaches the macro through a select after the registers.
       Write data and enable stay registered.
     - ``latency`` (``posting_latency_cycles`` 15, at the limit), and flat
       extracted timing of the SRAM paths: 134.9 ps of setup slack against
       25 ps, collars included (run record "Unit clock tree balance and first route")
   * - DR-11
     - One sub-beat register within 400 um of every partition must sit east
       of the keep-out, so about 1,130 wires pass the keep-out twice.
     - minor
     - Two copies of the sub-beat register, west and east of the keep-out.
     - top placement has the two copies west and east of the keep-out, and
       the global route of the top of RTL 04dc5a8 (flow 67d3c6f) has no
       overflow on any layer, so none next to the keep-out; sign-off
       ``routing`` passes that top, and the router's own report keeps five
       markers on ``scan_out[16]`` and ``net550`` against partition
       obstructions; passes
   * - DR-12
     - The cell area estimate leaves 0.081 um2 for each non-scan cell, and
       growth to routing gives 54.5 to 57.6% against 53%.
     - minor
     - The outline is sized from the area after scan insertion and hold
       repair.
     - floorplan check of utilization: 50.0% placed, 53.1% routed (cell
       area grew 17% from the scan netlist); passes

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - cover and state
   * - DR-13
     - A same-bank burst stalls lane 1 with a weight at its macro output. The
       last credit returns early, and a weight write reaches the macro while
       that posting is still waiting, so it is scored with the new table.
     - serious
     - A partition starts a weight write only when its intake queue and both
       lanes are empty, and acknowledges it after the write.
     - ``ordering``: a same-bank burst directly followed by a weight write;
       passes
   * - DR-14
     - With ``res_ready`` registered inside the partition, a plain
       valid/ready handshake takes an entry twice or drops entries in flight.
     - serious
     - ``res_ready`` is a one-cycle credit pulse. Each leaf input has an
       eight-entry queue, and the partition sends one entry per credit.
     - ``windows`` with random ``m_axis_tready``; passes
   * - DR-15
     - ``clk`` on the west edge must reach the east ``m_axis`` registers
       738 um away with 470 ps left after the output budget.
     - serious
     - ``clk`` enters at the middle of the south edge, between columns 1
       and 2. Port budgets count from the mean clock arrival at the
       registers, and the port registers must sit within 50 ps of it.
     - sign-off ``clocks`` of the top of RTL 04dc5a8 (flow 67d3c6f): port
       registers within 43.8 ps of their mean at SS, 34.7 ps at TT and
       29.4 ps at FF; among that top's hold misses one starts at a port
       (``m_axis_tready`` into ``u_root/u_queue/valid[2]``, -4.1 ps at FF
       in ``shift``), a register that the trim round staged later and that
       its plan listed as short of setup room for a hold buffer; open
   * - DR-16
     - BIST entered during a window's scan. The clear sweep after BIST
       pulses ``part_ack``, the router takes it for the window end's and
       releases the next window while the old scan still clears banks.
     - serious
     - While synchronized ``mbist_mode`` is high, the functional state of
       router, partitions and merge tree is held in reset. The open window
       is lost.
     - ``bist_abort``: BIST entered mid-scan, then a scored window; passes
   * - DR-17
     - A status read behind a window end puts status beats between result
       beats, and ``m_axis`` has no stream ID.
     - serious
     - A status read waits until every earlier result beat has left, then
       sends its own packet ending in ``tlast``. Later results follow it.
     - ``ordering``: both orders under back-pressure; passes
