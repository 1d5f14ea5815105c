fmc_slice 1: clock tree, SRAM clocks and hold
=============================================

The first clock tree hung each SRAM clock pin straight on the leaf net whose
buffer stood nearest to it. Those buffers were 23 to 56 um away, so the SRAMs
were clocked late. The latency report at SS, derates off, showed the
registers between 190 and 220 ps and the SRAMs between 235 and 265 ps:

::

    network latency u_egress.spare_sector[39]$_DFF_P_/CLK    104.9  (FF)
    network latency u_store.g_lane[0].u_sram.u_macro/clk     164.0  (FF)
    skew                                                      59.2

The SRAM inputs need 50 ps of hold in their typical view, so a late SRAM
clock costs hold buffers on all 296 of them. We now give every SRAM a buffer
of its own beside its clock pin, of the leaf buffer's cell, driven from the
net above that leaf. The SRAMs then came to 210 to 230 ps at SS, within the
spread of the registers, and the skew at FF fell to 25 ps.

Hold repair was first asked for a 15 ps margin at SS and FF. It stopped at
its limit with 5,255 buffers and a setup slack of 4.9 ps (RSZ-0508). Most of
the 2,950 ends under 5 ps were scan paths, where a flop's ``SI`` sits straight
on its neighbour's ``QN`` and two neighbours on different leaves meet hold by
a few ps:

::

    u_merge.g_slot[21].slot_live[3]/QN -> u_merge.g_slot[27].slot_live[3]/SI
    clock 107.9 launch, 122.8 capture, slack +1.8 ps at FF

The margin is now 5 ps and repair may add hold buffers up to 40 % of the
cells.

======================================  ==============  ==============
After the tree, placement estimates     Before          After
======================================  ==============  ==============
SRAM clock latency, SS                  235 to 265 ps   210 to 230 ps
Hold margin asked                       15 ps           5 ps
Hold buffers                            5,255 (limit)   5,426
Setup WNS, SS                           +4.9 ps         +43.9 ps
Hold WNS, FF                            +0.9 ps         +4.2 ps
======================================  ==============  ==============

Not done: reordering the chains so that neighbours share a leaf, which would
save most of the scan hold buffers.
