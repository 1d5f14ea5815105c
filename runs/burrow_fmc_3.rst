burrow_fmc 3: static IR drop of the top
=======================================

``make top-ir`` feeds each rail at bumps on M9, loads every partition with
60 mW at its supply pins and every table SRAM with 5 mW, and holds the worst
drop to the top's 1.5 % (10.5 mV at 0.70 V). The first estimate on the routed
top read about five times that:

::

    ir: VDD worst drop 33.32 mV (4.76 % of 0.70 V) on 15 bumps, limit 1.50 %
    ir: VSS worst drop 36.51 mV (5.22 % of 0.70 V) on 15 bumps, limit 1.50 %

Three causes stood behind it, found one after the other.

The bump array stopped 40 to 47 um short of the block's edges, since the
script fitted whole pitches inside the die. The chip's array runs on past the
block, so the script now lays it from edge to edge (22 bumps a rail instead of
15). The old grid then dropped 17.5 mV.

Most of that lay in M8 and M9 between the bumps, and in the thin M7 runs down
to the partitions' M6 pins. M8 and M9 went from 1.6 um on a 10.8 um pitch to
the kit's widest, 2.0 um, on 6.0 um (1 um apart, as wide metal needs; pdngen
refuses anything over 2 um). The single-track M7 pairs went from 84 to 42
tracks apart, which uses 2 of every 28 free tracks. The drop fell to about
7 mV on the floorplan, but the routed top read 14.35 mV, all of it in the
channels between the table's paired banks, where the table logic, its hold
buffers and the SRAMs' clock buffers sit on rails 8.6 um long that reach one
or two M5 straps.

Halving the M5 pitch over the whole strip cured the channels (7.8 mV) but
cost the strip's horizontal routing, since every extra via stack from M2 to
M5 takes M3 and M4 room: global routing overflowed on 14,109 edges and setup
fell to -207 ps after repair, so that was dropped. The grid script now copies
each M5 strap in a channel, with its vias and pdngen's M3 and M4 patches,
half a pitch to either side (15 straps in all). Nothing routes across the
channels below M5, so this takes no signal track. The first copy left 2,100
router markers (M3 not one rectangle, and two via stacks 9 nm apart), which a
check-only route of the placed design showed before the next full run. The
copies now carry the patches and leave straps at the channel's edge alone.

=========================================  ===========  ===========
Routed top, worst drop at TT               VDD          VSS
=========================================  ===========  ===========
First grid, 15 bumps                       33.3 mV      36.5 mV
First grid, 22 bumps (floorplan)           17.5 mV      17.1 mV
M8, M9 2.0 um on 6.0 um, M7 pairs 42 apart 14.4 mV      13.1 mV
Same, with the channel straps              8.7 mV       8.4 mV
=========================================  ===========  ===========

The last row is 1.24 % of the supply, within the top's 1.5 %. The router
closed with no marker on it, and no signal shape lies on a reserved M7 track.

What the estimate leaves out: the partitions' own 60 mW is an estimate from
their placed netlist at an input activity of 0.2, not a measured workload,
and the table SRAMs' 5 mW is the specification's figure. Sign-off's own IR
check feeds the rails over every M9 strap and reads a smaller drop.
Electromigration was not looked at.
