Unit trial placement
====================

The first full-size run of ``bm25_unit`` through synthesis, floorplan, power
grid and placement, with the eight partitions as instances of the placed
partition's abstract (``make unit-place``, 8 threads, from a clean build of
RTL 9a2af02 and the flow as committed with this record).

The partition views come from ``bm25_part``'s placed database, one corner
per OpenROAD session, so the partition is 193.97 x 141.21 um. The scripts
derive a die of 826.0 x 382.9 um (ratio 2.16) with 10 um channels, a spine
sized from the wires that cross it, and the 34 um keep-out at x = 275.3 um,
one third of the width, in column 1's stretch of the spine. The unit's own
logic is 33,929 cells after placement, 8,033 of them flops.

Global placement alone leaves high-fanout and spine nets unbuffered, so its
timing says little (the slice's entry select drives 571 loads with a 12 ns
slew there). Port buffering, ``repair_design`` and ``repair_timing`` then
gave::

   worst slack max -11.6
   tns max -58.9
   worst slack min 4.6
   u_slice/out_data[137] -> u_subbeat_west/out_data[53]   -11.60
   u_slice/out_data[110] -> u_subbeat_east/out_data[52]    -7.67

The worst paths run from the register slice through the router's issue
decode into the two sub-beat copies, the path that took over the removed
router stage (run record "Posting latency"). An earlier run of the same flow with the
first partition views (198.8 x 145.8 um) reached -46.6 ps, led by the
window base add in the merge root.

The first detailed placement of this flow did not finish in 40 minutes:
the spine regions that guide global placement also bound the legalizer,
and repair buffers, which join no region, had to be pushed out of the
spine. The regions are now removed after global placement.

=========================  ======================
figure                     value
=========================  ======================
WNS / TNS, slow corner     -11.6 ps / -58.9 ps
hold, ideal clocks         +4.6 ps
die                        826.0 x 382.9 um
SLVT share                 2.1% of placed cells
run time                   8 minutes
=========================  ======================

The floorplan check (``scripts/check_floorplan.py bm25_unit``) passes pins
by edge, outline ratio, partition rows and orientation, channels, the
keep-out and its M1 to M7 blockage, routing layers and SLVT share, and
fails on the scan chains: the unit's own flops are not yet swapped to scan
flops nor stitched, so this placement has no scan flops in it. No clock
tree, routing or extraction was run.

.. image:: bm25_unit_place.png
