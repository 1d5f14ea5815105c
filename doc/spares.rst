Spare cells and metal changes
=============================

From release 1.2 both levels carry spare cells in their base layers, so that a
late change of function can be made in metal alone and the masks below the
first metal are reused. This page gives the plan of the spares and the stage
that makes a metal change on the routed top.

Spare groups
------------

Every group holds the same 13 cells, placed side by side in stacked rows:
three in the partition (about 2.6 um by 0.81 um) and four at the top, where
a squarer group lies whole within reach of about one more um around it. The
set covers what a small change of logic usually needs.

=========  ===================  ==============================================================
Role       Cell                 Why it is there
=========  ===================  ==============================================================
``tie``    TIELOx1              Holds every input of the group low
``inv``    INVx2                Polarity of a signal, and the select of the mux
``buf``    BUFx2                A short new net, or a signal taken off a long one
``bufx``   BUFx6f               A new net with many or far loads
``nand2``  NAND2x1              Two-input AND and OR in either polarity
``nand4``  NAND4xp75            Wide AND, decode of a value
``nor2``   NOR2x1               Two-input AND and OR in either polarity
``nor4``   NOR4xp75             Wide OR, all-ones and all-zeros detection on QN outputs
``aoi22``  AOI22x1              AND-OR in one stage, a select with inverted output
``oai22``  OAI22x1              OR-AND in one stage
``xor2``   XOR2x1               Inverting a bit on a condition, compare, parity
``mux``    AO22x1               Two-input mux with ``inv`` on its select (the kit has no mux cell)
``flop``   SDFHx1               A new register or a pipeline stage
=========  ===================  ==============================================================

An instance is named ``spare_NN_ROLE`` and its tie net ``spare_NN_low``, with
the group number ``NN``. All inputs sit on the tie net and the outputs are
left open, so no spare switches and each draws leakage alone. The NAND and
AND-OR cells then rest with their outputs high and the NOR and OR-AND cells
low. A change that uses a wide gate as a narrow one ties its unused inputs to
a used input.

The flop's ``D``, ``SI`` and ``SE`` sit on the tie net, and its clock comes
from the core clock ``clk``. A flop whose clock is tied off is a register
with no clock to the timer, and sign-off's constrained check fails on it (the
flow's own ``check_setup`` gate stopped the placement stage on the first
trial, with one unclocked pin per group). So the flop is clocked, but it is
kept out of the tree that the registers are balanced on. Its clock pin joins
``clk`` at placement, is taken off before the clock tree is built, and is
joined afterwards through a chain of its own BUFx6f buffers
(``clkbuf_spare_NN_flop``, or ``clkbuf_spare_NN_flop_K`` for stage ``K``),
one stage for at most 80 um at the top and 110 um in the partition, since
one buffer drove a spare 295 um away at 176 ps of clock slew at TT, where
sign-off allows 60.

A change in metal may put any spare flop on a path between working
registers, so each flop is clocked inside its level's own register window
(release 1.4). ``flow/spare_clocks.tcl`` taps the chain from an input pin of
the free-running tree above the leaves, chosen so that the pin's arrival and
the chain's delay land the flop within 8 ps of its aim in the registers'
window at SS on the tree stage's wire estimates, and of the pins that do,
the nearest, since every um of chain is clock power. The partition aims at
the window's middle, the top at 35 % of the window from its early edge
(``spare_clock_aim``, since release 1.6): the ECO stage below can slow an
early flop by a stage, but has little to speed a late one with, and aimed
at the middle one of the top's flops came out of routing 3.3 ps after the
latest register at FF on its strongest size. Arrivals are taken
midway between early and late, as the sign-off SDC takes the registers'
latency: the clock report's window runs from the earliest early to the
latest late arrival, and a chain of weak buffers parts its early and late
arrivals more than a register's leaf does. The chain's delay is first
estimated (``spare_stage_delay``: 24.5 ps a stage plus 0.14 ps a um and
0.002 ps a square um of its wire, fitted to the partition's first chains),
then measured on the placed chain, and a flop that lands more than 8 ps from
its aim is tapped again on its measured delay, for up to three rounds.
Each tree net takes at most three chains, and a chain's first buffer stands
at its tap pin, so the tree net sees one more input pin and almost no wire.
Leaf nets, which drive registers, are never tapped: two chains' inputs and
their wire put 8 ps on a leaf's registers in a trial, where a net above the
leaves, driven by a strong buffer, moves by well under a ps.

Routing, repair and the top's clock edits then move the registers against
the chains (in a trial the top's spare flops ended 16.8 ps ahead of its
earliest register at SS). The ECO stage therefore sizes each chain again, so
that its flop lands inside the registers' window at SS and at FF, the two
repair corners that the ECO has loaded (``spare_corners``), with 3 ps to
spare on both sides (``spare_clock_fit``). TT lies between them, and that
margin is left to cover it; the clock report judges all three. A flop's
margin is the least, over the corners, of its distance to the nearer edge of
the window there, in ps, with arrivals and window taken midway between early
and late as above. The stages are sized in turn, in two sweeps: each takes
the weakest of BUFx2 to BUFx24 that leaves the margin, else the size with
the largest margin, with no stage's output slew above 45 ps at SS. A flop
still short of the margin on its early side gets up to two stages more, each
placed either beside the flop or halfway along the wire of the stage before
it, which it then splits, whichever gives the larger margin; a flop short on
its late side loses a stage that an earlier round added beside it. Each
change is kept only where it widens the margin. With TT loaded in the ECO as
well, the ECO's repairs also worked at TT: on a trial top they added some
1,600 cells and took setup at SS from +31.0 to -30.0 ps on the same routed
database. The ECO sizes the chains once on the wire
estimates that its clock edits leave, and again on the extraction after its
route, routing once more where a cell changed.

Up to release 1.6's first candidate (d7991d7) the sizing took each flop's
offset from the window's middle at SS and FF, the one at FF scaled by the
ratio of the windows' widths, and could only give a flop a stage more beside
it. A chain of long wires tracks the corners less closely than the tree,
since its wire delay scales less than its cells' from corner to corner: on
that candidate the partition's ``spare_00_flop``, on one BUFx6f stage over
108 um, lay 8 ps ahead of the registers' window at SS, and with a stage more
beside it 1.4 ps after the window at FF. A stage halfway along that wire now
lands it 3.4 ps inside the window at FF, its nearer edge
(``reports/eco_spares_extracted.rpt`` of the partition's build).

The method was chosen over spares hung on leaves with a bound on the leaf's
load, since a leaf's arrival is already the registers' and a chain from it
can only come later; release 1.3 tapped the nearest leaf and put the top's
latest spare flop 139 ps behind the latest register at SS. Its cost is
clock power: chains tapped higher are longer, and a first trial that aimed
at the middle alone, with BUFx6f and larger stages, took 0.54 mW more than
release 1.3's chains, where the block had 0.1 mW left below its power
target. Choosing the nearest tap within the tolerance and the weakest size
that lands brought that back (see the release record for the figure).

``make spare-clocks``, a step of make signoff, reads the clock report and
fails unless every spare flop's early and late arrival lies within its
level's register window (the top's own registers at the top, the
partitions' registers for the partitions' spare flops) at SS, TT and FF.
``make spare-clocks-selftest``, run in CI, feeds it release 1.3's report and
wants a refusal. A spare flop inside the window sets neither
``max_clock_tree_path`` nor ``min_clock_tree_path`` in the level's timing
model; ``scripts/trace_model_clock.tcl`` writes the model with and without
the spare flops to show it.

In release 1.2 the spare flops were sinks of the tree: at the top they
reshaped its upper levels (one buffer 194 um from its other loads clocked 17
of them), and in the partition the tree lost its root buffer. Hung straight
on the nearest leaf instead, up to nine spares lay on one leaf up to 150 um
away and put that leaf's registers 45 ps after the rest. The spare flop is
timed like any register, it can take part in a change through its ``D`` and
``QN`` in metal alone, and it costs the clock power of one flop a group
and of its buffers. Its arrival stands apart in the clock report. The spare
flops are not on the scan chains. A change that uses one must add it to a
chain in the same metal change or list it as unscanned.

Where the groups stand
----------------------

``flow/spares.tcl`` places the groups right after global placement and scan
stitching, before the port buffers and any repair. It reads where the logic
lies from the placed cells and from the signal pins, whose port buffers come
later. Points outside the open rows (a pin, or a cell that global placement
left over a blockage) count at the nearest point of an open row. At the top
each pin also counts 4.5 um along its edge on either side
(``spare_pin_drift``), because a port's buffer lands beside its pin rather
than on it: on the first top closed at 909 ps an eviction input's buffer
stood 6.2 um along the edge from its pin and 32.6 um from the nearest group,
where the pin had 25 um. The logic is cut into bands, each at most 1.25
radius tall, and each band gets a row of groups spaced so that their discs
cover it edge to edge. The partition cuts its bands from the bottom up. The
top cuts them from the top edge down (``spare_bands_down``), so that its
north strip, 65 um tall, takes two bands where bands from the bottom put
three across it, and measures each stretch of a band by its own logic
(``spare_band_local``), so that the thin row of port buffers under the
partitions, beside the side margins that make its band tall, takes longer
stretches.
Each group goes at the middle of its stretch of logic, on the nearest free
sites clear of fixed cells, macro halos and hard blockages. No group stands
between two macros less than 15 um apart, nor within 7.5 um of such a
channel's mouth, because the logic there meets the macro pins (with groups
in the table's channels the SRAM read paths lost 29 ps at global route). A level may name registers that a late change is likely to touch
(``spare_dense``). Each pattern gets a group of its own at the centroid of
its registers, in place of the band group nearest to it. The top names the
two error counts of ``u_status``, because release 1.2.1's change needed gates
beside both and the groups nearest both had gone to the corrected count, so
the uncorrectable count's gates came from groups 36 to 61 um away. Where some
logic is still out of reach of every whole group, one more group goes at the
centroid of that logic.

A cell's distance to a group is measured from the cell's centre to the
farthest corner of the box around the group's cells, so that the whole group
lies within it. The plan aims at 1 um less than the limit in the partition
and 1.5 um less at the top, which leaves room for legalization and repair to
move the cells. Repair and hold cells still land where their nets need them,
and one can come to stand beyond the reach where the plan saw no logic: on
the release 1.6 candidate (d7991d7) a top repair buffer that drives a
partition input at the partition's south-west corner (``rebuffer204``)
stood 30.5 um from the nearest whole group. Before each legalization of the
ECO stage, every placed cell that lies farther than 1 um inside the limit
from every whole group is therefore moved straight towards the nearest
group's middle until it lies 2 um inside the limit, and its nets are routed
anew (``pull_into_reach`` in ``flow/spares.tcl``, ``spare_reach_pull``), for
up to three rounds, since the legalizer can push a cell back by a site or a
row. Counting the partitions' pins among the points of the plan would have
served too, but took the top's plan from 44 to 52 groups, over the 2 %
bound.

==============  =========  =================  ==========  ===============  ==============
Level           Limit      Planned to         Groups      Spare cells      Worst distance
==============  =========  =================  ==========  ===============  ==============
``fmc_slice``   20 um      19 um              25          325 (1.24 %)     18.9 um
``burrow_fmc``  30 um      28.5 um            42          546 (1.66 %)     28.9 um
==============  =========  =================  ==========  ===============  ==============

The figures are those of ``make check-spares`` in release 1.6's make signoff
run (commit 0e08d67), and ``runs/spare_places.txt`` lists where each group
stands. The top's 546 spare cells are 1.66 % of its 32,919 placed cells
there. The ECO's pull moved none of its cells on that build; on trial
builds of release 1.6 it moved up to six, each by 1.0 to 1.7 um, the
farthest from 29.7 um. Release 1.5 had 45 groups, 585 cells, 1.96 % of 29,779, with
the plan at 28 um; the first tops closed at 909 ps, with bands from the
bottom up and no pin drift, needed 47 groups, 2.07 % of their cells, and
left eviction buffers up to 32.6 um from a group. The top's groups stand in
four rows. With three rows, planned to 29 um an eviction port buffer in the
band under the partitions came to lie 31.0 um from its group, and planned
to 28.5 and 28 um repair buffers 30.2 and 30.7 um; planned to 27.5 um the
plan took 52 groups, 2.2 % of the cells. The count does not fall steadily
with the planned reach, since the groups added for far logic go one at a
time: on one placement of release 1.6 the plan took 48 groups at 28 um, 44
at 28.5 um and 47 at 29 um. The top's share is close to the 2 % bound
because its logic lies in two bands far apart (the north strip and the port
buffer band under the partitions), and the table's channels, which take no
group, need groups above and below the SRAM row.

The release 1.6 candidate d7991d7, planned to 28 um without the pull, left
one repair buffer of the top (``rebuffer204``) 30.5 um from a whole group.

Round the error counts of ``u_status`` the number of groups within 30 um
stays at two or three, as in release 1.2, but the nearest group of each
count now stands on it (0.2 and 0.3 um from the counts' centres, against
15.1 and 18.2 um in release 1.2). Over the table row there are 13 groups
(15 in release 1.2), since the four-row groups reach farther and the
table's narrow channels still take none.

The spares are locked in place and marked dont-touch, as are their tie nets,
so no later stage moves, sizes, buffers or removes them. The flop alone is
left free of the dont-touch mark, because the clock tree builder stops on a
dont-touch sink. The scan stitching and its clean-up of idle buffers skip
every ``spare_*`` cell.

Checks
------

``make check-spares`` reads each routed level's DEF and fails when a group
is not whole, a spare differs from the placed DEF in cell, place or
orientation, the spares are outside 1 % to 2 % of the placed cells (taps,
fill and decap left out, as sign-off counts them), or a placed cell has no
whole group within the limit. It prints the worst distance in each of eight
regions of the core. With ``SPARES_DROP=5`` it deletes group 5 first and
fails, with 382 partition cells then beyond 20 um.

The project's other checks name the spares by ``spare_*`` alone:

* The scan check and the scan shift simulation leave spare flops out of the
  count of flops that the chains must hold, since they are off the chains.
* ``make cell-kinds`` counts spare cells, their tie cells included, as a
  kind of their own, and ``make power-groups`` gives their power apart.
* ``make hold-cells`` follows the cells named ``hold*`` that hold repair put
  in, so no spare is taken for one.

Sign-off's structure, equivalence and RTL checks passed on the routed
partition with its spares and no entry for them (a run of those checks alone
during the build of release 1.2, and the whole runs of the release).
