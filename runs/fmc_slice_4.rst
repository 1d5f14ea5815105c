fmc_slice 4: hold buffers cut at their cause, core sized for 52 % routed
========================================================================

Run 3 passed every layout, timing and electrical check, but sign-off measured
the routed partition at 57.0 % utilization against the target of 52 %. The
core had been sized for 52 % on the placed design, and 7,227 hold buffers
(594 um2) came on top of it. We traced each hold buffer to the pin it serves:

=================================  =======  =======
Hold buffers, by what they feed    Run 3    Run 4
=================================  =======  =======
Scan inputs (``SI``)               4,167    189
SRAM inputs                        1,555    193
Other register inputs              1,505    1,685
All                                7,227    2,067
=================================  =======  =======

In run 4, 968 of the buffers on other register inputs serve the eviction
inputs. In run 3 at least 727 did, on the port nets themselves.

The scan chains were stitched by location after global placement, but the
clock tree clusters its registers in its own way. After the tree only 37 % of
the stages shared a leaf with the stage before. A shift path within a leaf met
hold at FF by 11 ps or more before repair, and one across two leaves by a few
ps or missed by up to 16 ps. The chains are now stitched again once the tree
is built, leaf by leaf, with the same ports, port buffers and lengths, and 336
of the 7,270 shift paths still cross leaves.

The SRAMs need 50 ps of hold at every input and were clocked like the
registers, which left about six buffers on each of 272 inputs. Their own clock
buffers now hang on the net of the tree's first buffer, so they are clocked 24
to 45 ps ahead of the registers' mean at SS and 12 to 28 ps ahead at FF.
Setup into the SRAMs keeps 124 ps at SS.

The routing and ECO stages each added about 540 hold buffers to ends that
already met the margin. That is the layout tool's padding for coupling and
variation (``RSZ-9495: 1309 endpoints meet hold too narrowly``), and the
partition now keeps the margin alone. The margin itself went from 5 to 10 ps,
so that sign-off reads at least 8 ps at FF, which leaves some hold for the
4 to 6 ps that flat timing at the top loses.

The minimum input delays stay at 0. At the eviction ports they cost about
three hold buffers an input, but the top's own minimum there is 0 and only
one ``BUFx2`` lies between its pin and ours. The derivation is in the flow
document.

The core was then sized for 52 % of the routed design: 121.50 x 119.34 um,
the width chosen so that the M5 straps stay 0.6 um clear of the east SRAMs'
pin edge. The SRAM columns stay flush with the west and east core edges.

Sign-off, whole, with ``--record``:

::

    PASS  placement    4 of 4 items passed, 14 s
    PASS  slack        36 of 36 items passed, 209 s
    PASS  clocks       10 of 10 items passed, 509 s
    PASS  drc          3 of 3 items passed, 536 s
            note: 14708 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 547 s
    PASS  mutants      2 of 2 items passed, 623 s
    SIGNOFF PASS fmc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ==================  ==================
Figure (sign-off)              Run 3               Run 4
=============================  ==================  ==================
Hold buffers                   7,227               2,067
Cells, fill and decap aside    32,161              26,975
Cell area                      5,123 um2           4,712 um2
Utilization                    57.0 %              52.2 %
Setup WNS, func, SS            +109.3 ps           +121.4 ps
Setup TNS                      0                   0
Hold, func, SS                 +19.3 ps            +22.4 ps
Hold, func, FF                 +7.3 ps             +8.2 ps
Core                           118.26 x 118.26 um  121.50 x 119.34 um
Die                            122.58 x 122.58 um  125.82 x 123.66 um
Wire length                    177,889 um          186,496 um
Clock skew                     23.3 ps             24.1 ps
Port skew                      12.6 ps             12.3 ps
Clock-pin slew, TT             34.8 ps             35.1 ps
Power                          37.5 mW             37.2 mW
IR drop                        0.43 %              0.43 %
DRC and router violations      0                   0
=============================  ==================  ==================

The worst hold at FF is an eviction input (``evict_tile[4]`` to
``u_ingress.head[297]``, +8.2 ps), which reads +10.2 ps in the flow. The
other register inputs took more buffers than before, at the higher margin.
The floorplan check passed on the placed design (50.6 %) and the final one
(52.2 %), and failed on run 3's final DEF (57.0 %). The scan shift check
passed on all 8 chains of the partition and all 9 of the top.

Flat timing was run with the top's sign-off netlist from before this change,
and failed: setup at SS from ``ring_rst_n`` to ``ring_out_valid`` (-1.73 ns),
hold at FF in shift from ``rst_n`` into the top's ``u_merge`` (-9.0 ps), and
hold at FF from ``evict0_tile[4]`` to ``u_slice0/u_ingress.head[297]``
(-2.5 ps). The first two lie in the top. In the third, the top's tree clocks
``u_slice0`` 20 ps after ``u_slice1``, which holds the reference register.
Flat timing has to be run again once the top is rebuilt on the new views, and
the top's outline grows with the partition (3.24 um wider and 1.08 um taller
each).
