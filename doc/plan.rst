BM25 scoring unit: specification
================================

The BM25 scoring unit scores the posting lists of one query window against
65,536 documents and returns the ``HEAP_DEPTH`` best documents with their
scores. A chip carries four units, one for each LPDDR5X-8000 channel, and each
unit runs on that channel controller's DFI clock, so postings cross no clock
domain. The unit is built in ASAP7 at 1.0 GHz from one hardened partition,
``bm25_part``, placed eight times under a top, ``bm25_unit``, that holds the
posting router and the merge tree. The ports, command formats and ordering
rules are in the interface document (*BM25 scoring unit: interface*); this
document explains how the design meets them.

Levels
------

=============  ==============  ==========  =======================  ===================
level          module          instances   cells (plan estimate)    macros
=============  ==============  ==========  =======================  ===================
top            ``bm25_unit``    1          15,000 own               8 partitions
partition      ``bm25_part``    8          27,000 each              10 ``fakeram_256x64``
=============  ==============  ==========  =======================  ===================

``HEAP_DEPTH`` is 16, the smallest the specification accepts, because the
first synthesis counted far more cells than the estimates: 39,591 for the
partition at that depth and about 30,700 for the top's own logic. As
placed that is 8 x 38,683 + 33,929, about 343,000 cells for the unit.

Partition ``u_partN`` owns the documents whose doc ID bits [2:0] equal *N*,
8,192 of them, which we call its shard. The shard index is doc ID [15:3].

The kit's ``fakeram_256x64`` has a typical Liberty view only. Every SRAM
timing figure in this document is therefore an estimate, and the macros carry
a 10% derate at the slow and fast corners.

Data flow
---------

A posting beat enters through a two-entry register slice, so
``s_axis_tready`` comes from a flop. The router looks up the IDF of the
beat's term slot in a 32-entry table and builds, for each partition, a 16-bit
mask of the beat's valid postings that belong to it. It sends the whole beat
down the spine as a sub-beat: the 16 postings as {lnorm, tf, shard index}
(368 bits), the IDF, and each partition's own mask. A mask carries at most six
postings, so a beat with more than six for one partition goes out as several
sub-beats. With uniform doc IDs a partition gets two postings of a beat on
average, and more than six in about one beat in 3,000.

The router sends a sub-beat only when every partition has room in its intake
queue for the postings that its mask sets. It keeps a credit count for each
queue, lowered by each sub-beat and raised by the partition's
``post_credit``. Each partition compacts its masked postings into a 32-entry
intake queue, and two scoring lanes pop it. A lane reads the tf/length weight
from its own copy of the 1,024-entry weight table (one 256x64 macro), takes
entry {tf, lnorm}[1:0] of word {tf, lnorm}[9:2], multiplies it by the IDF in
two stages, shifts right by 12 and saturates to 16 bits.

A 2x8 crossbar pushes each lane's score into one of eight four-deep bank
queues, chosen by shard index [2:0]. Each bank is one single-port 256x64
macro holding four 16-bit accumulators a word (slot = shard index [4:3], word
= shard index [12:5]), updated read-modify-write in four stages.

==========  ====================================================================
stage       bank read-modify-write
==========  ====================================================================
R0          queue head drives the word address through the address select; the
            macro reads at the end of the cycle
R1          read data is registered next to the macro
A           slot select, forwarding from W and from the word written in the
            previous cycle, saturating add
W           the new word is written
==========  ====================================================================

The single port does one read and one write for every update, so a bank
sustains one update every two cycles and eight banks give four a cycle, twice
what the lanes deliver. A read issues only in a cycle without a write. The
address select sits after the registers, because a register in front of the
macro address would add a fifth cycle to a loop that may take four. Write data
and write enable stay registered.

A read can return a word that an older update has not yet written. Stage A
therefore compares its word address with W and with the word written one
cycle earlier, newest first, and takes the whole forwarded word, so an update
to another slot of the same word is kept. For example, doc IDs 0x0100 and
0x0140 fall in bank 0, word 1, slots 0 and 1. If the first is read in cycle 9
and written at the end of cycle 12, and the second is read in cycle 11, the
second finds the first's word in W during its A cycle and adds to it.

A window end closes the window. Each partition waits until its queues, lanes
and bank pipelines are empty, then reads every accumulator word, writes it
back as zero and feeds its four scores into a systolic heap of ``HEAP_DEPTH``
entries, one score a cycle. The heap orders by score and then by the lower
shard index. After the last score it sends its list best first, one entry for
each result credit from the merge tree. The merge tree has seven two-way
nodes in three registered levels. Each column's leaf node sits in the spine
between the column's two partitions, and the root at the east end forms the
32-bit doc ID as the window base plus {shard index, partition}. Below the
root, a node and its queue carry only the partition bits that differ
between their entries (the row in a column node, the row and column bit 0
in nodes 4 and 5), and the parent adds the fixed bit back. The root
sends exactly ``HEAP_DEPTH`` entries and sets ``m_axis_tlast`` on the last.
The eight lists hold eight times that many, so afterwards every node takes
and drops what is left until each list has shown ``res_last``. Only then do
the partitions have all their result credits back and acknowledge the window
end.

Commands
--------

IDF and base writes apply at the router, so the beats after them see the new
values. Weight writes and window ends go to all eight partitions as command
sub-beats, and only once every intake credit is back. After a command the
router sends nothing until every partition has pulsed ``part_ack`` for it. A
pulse, not a level, is used so that the router never acts on a state that is a
round trip old. A partition carries out a weight write once its intake queue
and both lanes are empty, because a lane stalled on a full bank queue may
still hold a weight read for an older posting.

A window end is held until the previous window's last result beat has left
``m_axis``, and the window base in force when the window end is accepted
travels with that window to the root. A status read is held in the same way
and then sends its own two-beat packet, so status and result beats never mix.

Pipeline and latency
--------------------

The posting latency is counted from the cycle in which ``s_axis`` accepts a
beat to the cycle in which the posting's bank write is issued, with no queue
or bank conflict. The limit is 15 cycles, because the query scheduler drains
windows by count.

The plan budgeted 12 cycles. Two stages were added inside the partition to
meet 1.0 GHz (a second intake cycle for the compaction of six postings, and
a fifth lane stage for the multiply), so the router issues straight from the
register slice to stay within the limit.

=========  ==============================================================
cycle      stage
=========  ==============================================================
1          register slice, with the per-segment posting tallies
2          router issue from the slice head: IDF read, masks, credit
           check, sub-beat register (west and east copies)
3          column spine register
4          partition port register
5          intake compaction into a six-entry staging register
6          intake queue insert
7          lane pop, weight address select, weight macro read
8          weight register and entry select
9 and 10   multiply in two stages, shift
11         saturate, crossbar, bank queue push
12 to 15   bank R0, R1, A, W
=========  ==============================================================

The bench measures 15 cycles, exactly the limit.

The credit loop runs from the router's issue through the sub-beat, spine
and port registers and the intake to a lane's pop, and back through the
registered ``post_credit`` and one spine register. The cycle-level model of
router, credits, intake queue, lanes and banks (``model/cycle_model.py``,
seed 1, 20,000 cycles) gives, with uniform doc IDs:

============================  ==========  ================
credit loop                   queue       postings a cycle
============================  ==========  ================
seven cycles                  32 entries  14.69
eight cycles (as modelled)    32 entries  14.56
seven cycles                  24 entries  13.86
eight cycles                  24 entries  13.47
============================  ==========  ================

The plan requires at least 14.3 from the model before the intake is frozen,
and the unit's limit is 14.0, so 32 entries is the minimum depth. The bench
measures 14.35 on the RTL, below the model because a lane's skid register
costs a cycle after each bank-queue stall.

The final scan takes 8,192 cycles (one score a cycle), plus the heap's
settling and shift-out of ``HEAP_DEPTH`` entries and the merge tree's eight
register stages to ``m_axis``, against a limit of 8,400 cycles from the
window end's acceptance to the last result beat. The bench measures 8,254 to
8,358, the highest where a window end waits in the register slice behind
the previous window.

Reset
-----

``rst_n`` is synchronous and active low and must be held low for at least 8
cycles. The top registers it twice and each partition twice again, so the
partitions leave reset two cycles after the router. The minimum covers the
four register stages and the two-stage credit return, so that no credit or
acknowledgement sent before reset reaches a router that has already left it.
Reset clears all control state, credits, queues, heaps, merge nodes, the IDF
table, the window base and the BIST status. It does not clear the weight
macros.

After reset each partition writes zero to all 256 words of its eight banks at
once (256 cycles) and then pulses ``part_ack``. The router leaves reset
waiting for that pulse from all eight, and ``s_axis_tready`` stays low until
it has them, so no beat is accepted while any partition is in reset or
clearing.

Modes and clocking
------------------

There is one clock, ``clk``, at 1.0 GHz. It enters the top at the middle of
the south edge, between columns 1 and 2, so that the tree reaches the west
stream registers and the east result registers over about the same distance.
Port budgets count from the mean clock arrival at the registers, and the
registers on port paths must lie within 50 ps of it at every corner, the
limit that sign-off holds each level to.

======  ========  ======================================  ===========================================
mode    period    case analysis                           what is timed
======  ========  ======================================  ===========================================
func    1.0 ns    ``scan_en`` = 0, ``mbist_mode`` = 0     the scoring datapath, collars functional
shift   10 ns     ``scan_en`` = 1, ``mbist_mode`` = 0     scan chains at 100 MHz
bist    1.0 ns    ``scan_en`` = 0, ``mbist_mode`` = 1     BIST engines through the collars into the macros
======  ========  ======================================  ===========================================

The partition's sign-off holds ``mbist_mode`` as the table gives, but its
one load is the partition's own synchronizer, and the collars and the BIST
engine take the mode from that register, so both sides of every collar are
timed in every mode. The top holds it only in ``shift``. In ``func`` and
``bist`` its one load is the reset block's synchronizer.

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% on-chip variation on cells and nets, 10% on the typical-only
SRAM views, and 30 ps setup and 8 ps hold uncertainty in every mode. The
flow's own SDC leaves ``scan_en`` free, because case analysis with
``scan_en`` = 1 on every clock gate's test pin stops OpenSTA from timing the
gated registers in shift.

============================  =============================
port group                    budget (input and output delay)
============================  =============================
``s_axis_*``, ``rst_n``       400 ps in ``func`` and ``bist``
``m_axis_*``                  500 ps in ``func`` and ``bist``
every port in ``shift``       4.5 ns
============================  =============================

Test
----

Scan is full. The flow swaps every flop for the kit's ``SDFHx1`` after the
floorplan and stitches chains by placement. Each partition has four chains on
``scan_in[3:0]`` and ``scan_out[3:0]``, and the top has four of its own. The
top brings every partition chain out separately, so its ``scan_in`` and
``scan_out`` are 36 bits wide: bits [3:0] are the top's chains and bits
[4N+7:4N+4] those of ``u_partN``. Chains at each level are within 10% of each
other and at most 2,000 flops. Clock gates are the kit's ``ICGx1`` behind
the ``clock_gate`` wrapper, with the test enable on ``scan_en``.

Memory BIST runs March C- (10 operations a word, 2,560 cycles for 256 words)
on all 80 macros at once from one start. ``mbist_mode`` switches every
collar to its partition's BIST engine. It passes one two-flop synchronizer
at the top, and the partitions take the synchronized level through one
register a column, so all eight change mode at the same edge. Each
partition synchronizes it again, and its collars and BIST engine take that
one level, so a run stopped by ``mbist_mode`` issues nothing that the
collars no longer pass to the macros. A rising
``mbist_start`` passes through a two-flop synchronizer at the top and reaches
all eight partitions after the same number of register stages. Each collar
compares read data and keeps a sticky fail bit. A clean run must finish
within 3,000 cycles of ``mbist_start``.

While the synchronized ``mbist_mode`` is high the functional logic of router,
partitions and merge tree is held in reset, so a window that is open when
BIST starts is lost rather than finished on test data. When ``mbist_mode``
falls, each partition runs the same clear sweep as after reset and
acknowledges it. March C- ends by writing zero, so a complete run leaves
the weight tables at zero, and they must be loaded again.

Floorplan
---------

The sizes below start from the plan's estimates. The floorplan scripts
recompute them from synthesis, and the outline joins the limits at RTL
freeze. With ``HEAP_DEPTH`` = 16 the partition synthesizes to 5,660 um2 of
standard cells, not 4,000, and the scripts size it at 195.75 x 142.83 um
and the top at 833.3 x 386.1 um (ratio 2.16).

**Partition.** The ten macros take 10 x 16.72 x 42 = 7,022 um2. With about
4,000 um2 of cells at 53% utilization the outline is (7,022 + 4,000) / 0.53 =
20,800 um2, about 172 x 121 um. About 2,400 um2 of the cell area is 6,500
scan flops and 270 um2 is hold buffering at the macro pins, and cell area
grows by 8 to 24% from the scan netlist to routing, so the outline is sized
from the area after scan insertion and hold repair. All ports are on the
north edge on M5. The eight bank macros form four mirrored pairs (MY and R0)
along the south edge. Each pair shares one pin channel of about 6 um,
because the macro pins are all on one side edge on M4 and each input needs
room for about five hold buffers. The two weight macros form a fifth pair
above the centre of the bank row, next to the lanes. Signals use M1 to M6,
the grid has M1 and M2 rails with M5 and M6 straps, and the supply pins are
on M6.

**Top.** Four partitions of 172 um with 10 um channels and 10 um margins give
4 x 172 + 3 x 10 + 2 x 10 = 738 um. Two rows of 121 um, a 73 um spine and two
10 um margins give 335 um, a ratio of 2.2. The lower row (``u_part0`` to
``u_part3``, west to east) is placed R0 and the upper row (``u_part4`` to
``u_part7``) is flipped about x (MX), so every partition's ports face the
spine. The monitor keep-out is a 30 x 30 um hard blockage with a 2 um halo
(34 x 34 um), centred on the spine one third of the width from the west edge
(x = 246 um). It blocks placement and M1 to M7 and falls within the span of
column 1, so the partition master keeps its pins out of that x range (about
37 to 71 um from its west edge) and the spine buses pass above and below it.

The router sits at the west end by the stream pins. The sub-beat register has
two copies, one west of the keep-out for columns 0 and 1 and one east of it
for columns 2 and 3, so the 512-bit bus passes the keep-out once and no
segment is longer than about 400 um. The merge root and the ``m_axis`` pins
are at the east end. Test pins on the south edge reach the spine on M7 over
the lower row, because the partitions use only M1 to M6. The top has
standard-cell rows in the spine, and four short rows in the south margin
under each group of south pins. The channels and the rest of the margins
carry wires only, so that the partitions' pins there keep their tracks.
The south rows hold only the south inputs' own port buffers (``BUFx12f``),
fenced by a region, so that each test input drives a few microns to its
buffer and the buffer drives the 150 um of M7 to the spine. Without them a
south input drove that wire from the pin, up to 639 ps of slew at the slow
corner against the kit's 320 ps (run record "Trim round on the top after its ECO"). A south output's
buffer (``BUFx6f``) stands at the spine's edge and drives the wire to its
pin. The top routes
signals on M1 to M7, and its grid is an M8 and M9 mesh fed from a bump array
on M9 at 50 um pitch for each rail, with via stacks through M7 onto each
partition's M6 straps.

**Routed sizes.** The first routed partition (run record "Partition with a fanout limit of 40, from an empty build") held
6,933.4 um2 of standard cells and 124 um2 of taps beside 7,022.4 um2 of
macros in a core of 189.6 x 136.9 um, 54.2% against the 53% that the
outline is sized for. Its cells had grown 21% from the scan netlist with
the hold allowance (5,804.9 um2), more than the middle of the kit's 8 to
24% that the outline had taken. The outline now takes that 21%, which
gives a core of 191.4 x 138.5 um (26,515 um2) in an outline of 195.75 x
142.83 um. Routed in it (run record "Rebuild for the partition outline, the south test pins and the merge keys"), the partition holds 6,774.9 um2
of cells (49,863) and 125 um2 of taps, 52.5% of the core, since the looser
placement needed fewer repair and hold buffers. The top's die follows
from the partition outline, the channels and the spine: 833.3 x 386.1 um
(321,748 um2), ratio 2.16.

**Clock tree.** Each level builds its own tree with LVT buffers and its
wires estimated on M5. The partition's SRAM clock pins are taken off the
tree builder's macro tree and hung on the nearest leaf that clocks flops
only, so that each SRAM is clocked with the registers around it rather than
150 to 200 ps earlier. The routed partition's clock arrives at its flops 323
ps after its ``clk`` pin at the slow corner, and its timing views give that
insertion delay to the top's tree builder, which balances the partitions'
pins that much earlier than the top's own registers.

The top's registers are aimed at the partitions' port registers: the mean
arrival at the partitions' ``clk`` pins plus the partition's own latency at
its port registers (310 ps in the slow view), about 780 ps from the ``clk``
port. The tree builder alone does not get there, because it balances clock
gates like macros with no insertion delay. The top's tree stage therefore
splits every clock gate into copies of at most 16 registers by placement,
hangs the register tree's root on the partitions' tree at the arrival it
needs, and re-hangs each gate, leaf buffer and lone register on a nearby
net whose arrival puts its registers on that aim. After the tree stage 98% of
the registers arrive within 125 ps of one another (run record "Unit clock tree balance and first route").
A sink that no net in reach clocks late enough then gets buffer stages in
front of its clock pin, measured one at a time, until it is within 20 ps
of its aim. Sinks with port registers below them aim at the port
registers' own mean, since sign-off holds those to 50 ps of it. The
repair after the tree leaves the clock buffers alone (run record "Delay
stages for early clock sinks").

Budgets
-------

=========================  ====================================================
item                       budget
=========================  ====================================================
partition ports            set from the top floorplan in the partition's
                           sign-off configuration, checked by flat timing
SRAM paths                 25 ps setup slack in the flat extracted run, collars
                           included
static IR drop             2.0% at the top and 1.0% in a partition, 3 mW on
                           each of the 80 SRAMs in the BIST case; the drops of
                           the two levels add, so the 3% limit is split
SLVT cells                 at most 32% at each level
routing layers             partition M1 to M6, top M1 to M7, power M8 and M9
=========================  ====================================================

RTL freeze
----------

The RTL is frozen at commit be7a1a5. From there on an RTL change needs a
reason from a report, a review finding or a failing test, and the commit
that makes it names that reason.

Changes since the freeze:

=========  ==============================================  =====================
commit     change                                          reason
=========  ==============================================  =====================
d8ddc06    BIST status bits registered at the top; clock    setup misses of the
           gate enables of the slice and sub-beat copies    routed top's sign-off
           from registers; merge queue data select from     run, up to -129.6 ps
           the valid flags                                  (run record "Top-level
                                                            setup misses traced
                                                            to RTL and
                                                            synthesis")
421edee    BIST status reduced to three registered bits a   scan stitch stopped on
           partition                                        top chains of 2,010
                                                            flops (limit 2,000)
f039d4f    column data gate enables from a load flag        setup misses of the
           registered in each column; merge nodes 0 to 5    routed top's global
           count a returned credit from the next cycle      route estimate, up to
                                                            -194.1 ps
c548105    simulation checks start after six cycles of      gate-level sign-off
           reset, not at the first; no synthesised gate     runs failed on 'result
           changes (both netlists byte-identical)           credit overflow' at
                                                            4 ns from a random
                                                            start
309238f    merge nodes and queues below the root carry      top's rtl check: 1 of
           only the partition bits that vary between        7975 registers' next
           their entries; the parent adds the fixed bit     states differ,
           back (50 flops fewer)                            g_inner_queue[5]
                                                            .u_queue.data_chain
de7675f    result queue data select from the valid flag     setup at SS from
           above each entry, not from the pop               m_axis_tready into
                                                            the root's queue,
                                                            -2.9 ps in sign-off
                                                            of the trim build,
                                                            -36.9 ps in the
                                                            rebuilt top's ECO
                                                            tables
6e57f0f    the slice's ready falls with the reset's next    a beat taken at the
           value; ``mbist_mode`` synchronized once at the   third edge of reset
           top, the partitions take the level through one   while the slice was
           register a column                                in reset; nine mode
                                                            synchronizers with
                                                            no bound on their
                                                            spread
=========  ==============================================  =====================

The change of f039d4f answers two paths of the routed top's global-route estimate
at the slow corner. The valid flag of the east sub-beat copy drove the data
gates of column 3 through six wire buffers (-194.1 ps), and the credit flag
of the merge queue at the root reached the entry gates of the queues under
node 4 through that node's pop logic (-140.5 ps). Each column now registers
the slice's ``head_valid`` itself and loads in the cycle after its sub-beat
copy loads. That covers every issued sub-beat, and the partitions ignore
their port data while ``post_valid`` is low. The nodes below the top node
count a credit in the cycle after it returns, and their four credits still
cover the four-cycle loop through the parent's queue. The top node keeps the
bypass because its loop runs through the root's stage register and result
queue. The outputs of every bench run are the same cycle for cycle as
before. The change costs four flops and clock power in the column
registers, which now load whenever the slice holds a beat, as the sub-beat
copies already do. In the sustained workload they load in 3,761 cycles
instead of 1,779, and while a command waits for its acknowledgement (a
window end during the scan) they load in every cycle.

The change of 309238f answers the top's rtl check, which found the next
state of ``g_inner_queue[5].u_queue.data_chain`` different from the RTL.
Bit 1 of every key in that queue is the constant 1 (columns 2 and 3), which
the check's flattened RTL folds into a constant, while the synthesised
queue kept a register for it. The column nodes and their queues now carry
{shard index, row} and nodes 4 and 5 {shard index, row, column bit 0}, and
each parent appends the bit that its input fixes. The order of the merge
is the same, because a fixed bit is equal on both inputs of a node. The
bench, coverage and mutant runs pass as before; the rtl check on the new
netlist needs the rebuilt top.

The change of de7675f takes ``m_axis_tready`` out of the data select of the
root's result queue. An entry loads only when its clock gate is enabled,
and with a valid entry above it that happens only on a pop, when it must
load from above. Every other enabled entry loads the arriving beat. So
the select can be the registered valid flag above the entry, and the port
reaches four gate enables, the valid flags and two credit registers
instead of 264 data and flag selects through a buffer tree. The bench,
coverage and mutant runs pass with the same figures and the same two
surviving mutants.
