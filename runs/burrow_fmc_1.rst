burrow_fmc 1: first global route of the top, and the strip's height
===================================================================

The first global route of the placed top, on the partition's placed views,
stopped with congestion:

::

    [INFO GRT-9038] Overflow of the first routes: 69325 tracks on 38509 gcell edges, 38509 edges short of tracks.
    [INFO GRT-9038] Overflow: 568 tracks on 564 gcell edges, 564 edges short of tracks.
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing edge was horizontal, and all lay between x = 225 and 300 um
and above y = 120 um, that is at the die's centre, over the strip. The four
slices' egress buses (about 290 bits each) run east and west in the strip to
the fabric merge, and the merge's 603-bit beats run from its pairs to the
output stage under the north pins. The table row stands in the middle of the
strip and blocks M1 to M4 over 42 of its 55 um, so at the centre only M6 and
two thin bands of M2 and M4 were left for all of them.

The strip was raised from 55.08 to 64.80 um (five more row pairs, about 680
more horizontal tracks on M2, M4 and M6). The die went from 530.928 x 185.760
to 530.928 x 194.400 um, 2.73:1, and the table row stayed where it was, so
all of the new room lies between the row and the north edge. The top's
floorplan check passes on the new outline.

=============================  ==============  ==============
Top, placed views              Strip 55.08 um  Strip 64.80 um
=============================  ==============  ==============
Global route overflow (edges)  564             4
Router violations              not routed      0
Detailed route                 not run         47 s, 4 threads
=============================  ==============  ==============

These runs used a trial clock tree and route script on the placed views, and
timing was not read from them. The shared clock tree, route, ECO and finish
stages came later, and run 2 has their figures.
