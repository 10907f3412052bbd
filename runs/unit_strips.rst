Port strips in the top's south margin (trial, stopped at global route)
=====================================================================

The top sign-off of :doc:`unit_final` failed ``electrical`` on 42 pins at
SS, up to 695.3 ps at ``wire25202/A`` against 320 ps. Every one is on a
south test net: each of the partitions' ``scan_in`` ports sits on the die's
south edge and drove the net to its first buffer in the spine, about
150 um away, since rows exist only in the spine. The extracted net of
``scan_in[31]`` (final SPEF of that build) has 46.3 fF and about 5.9 kOhm,
4.74 kOhm of it in one segment with 14.7 fF of coupling to each of two
neighbouring test nets.

Change tried (commit df54c61, reverted in the next commit)
----------------------------------------------------------

- ``flow/unit/blocks.py`` kept twelve rows (3.24 um) in the south margin,
  from one row above the core's edge, under each column's partition test
  pins and the middle channel, reaching 6 um beyond them: 48 rows, in the
  spans 10.0 to 56.5, 213.9 to 260.4, 401.8 to 464.3 and 622.2 to
  668.6 um.
- ``flow/unit/place.tcl`` fenced the port buffers of the 85 south ports
  (all but ``clk``) into those rows, as an exclusive region with a group,
  after ``buffer_ports``.

A first placement without the fence let repair buffers legalize into the
strips: ``wire6055`` in a strip at (461.8, 3.8) um drove ``wire5812`` in
the spine at (625.1, 152.3) um, 667 ps of slew at the placement estimate.
With the fence, placement had no pin over the limit and 85 port buffers in
the strips.

Figures by stage
----------------

Setup WNS / TNS / hold in ps, from the stage reports (worst of the corners
loaded, estimated or global-route parasitics), against the build of
:doc:`unit_final`:

==========================  ============================  ==========================
stage                       with strips                   last build
==========================  ============================  ==========================
placement                   -1.4 / -1.7 / +13.4           -3.4 / -8.5 / +13.5
clock tree, after repair    -81.2 / -8,348.3 / -90.8      -92.9 / -9,486.8 / -58.2
global route, before        -148.6 / -11,249.9 / -117.3   -241.9 / -27,667.3 / -104.0
global route, after         -45.8 / -2,008.6 / -61.0      -9.5 / -28.9 / +19.6
reroute, last               -91.5 / -12,395.0 / -67.7     -22.9 / -236.9 / -1.2
hold buffers at reroute     4 (1,112 endpoints found)     574
==========================  ============================  ==========================

At the last global route the worst setup paths were port paths
(``s_axis_tdata[121]`` into ``u_slice``, -91.5 ps; ``m_axis_tready`` into
the root queue, -72.4 ps) and the column return registers into the
router's credit registers (-80.6 ps). Hold repair found 1,112 endpoints
and inserted 4 buffers (``RSZ-0064``): on those paths setup was missed as
well. 17 pins were still over the slew limit, up to 452.7 ps at
``wire30274/A``: the port buffers had stayed ``BUFx2`` (``input594``,
``input607``, ``input591``), and each drove the 150 um to a ``BUFx12f`` in
the spine. Two ``scan_out`` nets from partition pins to their port
buffers in the strips reached 358.1 and 326.0 ps.

Reading
-------

The strips took the first buffer to the port, but repair did not size the
port buffers for the wire behind them. Sizing them by script after
``buffer_ports`` (a ``BUFx12f`` drives the spine's end of the same wire)
and a buffer at each partition ``scan_out`` pin would be the next step;
neither was run. The clock tree of this run came out with more hold to
repair and less room for it than the last build's, on the same tree
scripts; what in the changed placement caused that was not read. The run
was stopped at the start of detailed routing, and the top went back to
the floorplan of :doc:`unit_final` for the timing ECO
(:doc:`unit_eco`). The electrical miss stays open.
