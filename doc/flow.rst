Implementation flow
===================

The flow takes each level from RTL to GDS in a few stages, one Tcl script a
stage, driven by make. Each stage reads the database of the stage before it
and leaves its own database and DEF in ``build/LEVEL``. A stage is redone when
the content of one of its inputs changes (scripts, constraints, settings, the
previous database), never because of a file date: make keeps a digest of each
stage's inputs in ``build/LEVEL/stamps``. The tools behind each step are named
in ``tools/README.rst``.

Stages
------

============  ========================  ============================================================
Stage         Script                    Work
============  ========================  ============================================================
kit           ``flow/setup.tcl``        Lists of the platform's LEF, Liberty and GDS files for every
                                        level, without the withdrawn ``fakeram7_2048x39``.
synth         ``tools/synth.tcl``       Slow-corner (SS) LVT and SLVT cells, registers kept by name
                                        and polarity, only flops that have a scan twin, each
                                        ``fmc_reset_sync`` kept as a module of its own.
floorplan     ``flow/floorplan.tcl``    Outline, macros, keep-outs and pins from ``flow/LEVEL``,
                                        taps, power grid, then every flop swapped for its scan twin.
place         ``flow/place.tcl``        Timing-driven global placement, scan chains stitched by
                                        location, spare groups (spare cells page), port buffers,
                                        scan enable tree, repair, legalization, reports.
cts           ``flow/cts.tcl``          Register clock tree, SRAMs hung on it, scan chains stitched
                                        again by clock leaf, spare flops clocked
                                        (``flow/spare_clocks.tcl``), port budgets read again,
                                        setup and hold repair at SS and FF.
route         ``flow/route.tcl``        Global route without overflow, repair on its wires, fill,
                                        detailed route, extraction.
eco           ``flow/eco.tcl``          Repair on extracted wires, spare flop chains sized again,
                                        cells pulled within the spare groups' reach before each
                                        legalization (spare cells page), incremental global and
                                        detailed route of the touched nets,
                                        one more round where hold on the new extracted wires is
                                        under the margin, and one where nets came out detoured.
finish        ``flow/finish.tcl``,      Final database, DEF, netlists, SDC and SPEF in
              ``flow/gds.py``           ``build/LEVEL/final``, and the GDS merged in KLayout.
views         ``flow/views.tcl``        Abstract LEF and one Liberty model per corner (SS, TT, FF)
                                        of the routed level with its timing derates, each corner
                                        in a session of its own.
                                        ``views-placed`` writes the same from the placement.
equiv         ``tools/tools.mk``        The placed netlist proved equal to the RTL with ``scan_en``
                                        held at 0 and the scan outputs taken off.
============  ========================  ============================================================

A level can add steps of its own without touching the shared stages. A stage
sources ``flow/LEVEL/NAME.tcl``, if it exists, at the points below.

==================  ==========  ==============================================================
File                Stage       Point
==================  ==========  ==============================================================
``place_repair``    place       After setup repair, before legalization
``cts``             cts         Before the SRAM clock pins are taken off and the tree is built
``cts_tree``        cts         After the tree is built and the SRAMs are hung on it
``cts_repair``      cts         After setup repair, before legalization
``constraints``     all         After the SDC is read in a layout session
``route``           route       Before global routing
``route_repair``    route       After repair on global routes
``eco``             eco         After repair, before legalization
``finish``          finish      After the database is read
==================  ==========  ==============================================================

The top starts from the partition's views. ``make LEVEL=burrow_fmc`` builds
the routed partition first, which takes about two minutes, and CI's top
synthesis takes the placed views instead (``PARTITION_VIEW_TARGET=views-placed``),
so that nothing is routed in CI.

``make ci-flow`` runs the partition through placement and fails on any of
these: an endpoint that no constraint times (``check_setup``), a constraint
that matches nothing, a macro that is withdrawn, unfixed, outside the core or
overlapping another, a supply pin off its net or a supply grid that is not
whole, a floorplan or scan target missed (``scripts/check_floorplan.tcl``), a
withdrawn macro in any netlist or DEF (``scripts/check_macros.py``), an SLVT
share over 35 % (``scripts/count_cells.py``), or a failed equivalence proof.
The floorplan check judges the placed design and, once it is built, the final
one (``make check-floorplan-final`` builds it first). Only the final design is
held to the 52 % utilization within a point. The placed one must lie between
48 and 52 %, since the tree and hold repair only add cells.

Settings
--------

Settings shared by all levels are in ``flow/settings.tcl`` and those of a
level in ``flow/LEVEL/settings.tcl``.

===========  ============================================================================
Stage        Settings
===========  ============================================================================
synth        Cells barred: ``*x1p*`` and ``*xp*`` (weak, crowded pins), ``SDF*`` (swapped
             in later), ``DFFHQx4`` and ``DFFLQx4`` (no scan twin), every clock gate but
             ``ICGx1_ASAP7_75t_L``. Clock gates come from the RTL only, so each keeps its
             test enable on ``scan_en``.
floorplan    Core 121.50 x 119.34 um, margin 2.16 um, SRAM halo 2.16 um, taps every
             25 um, pins on M5 (north and south) and M4 (west and east).
grid         M1 and M2 rails; M5 straps 0.12 um and M6 straps 0.288 um, both at a
             5.4 um pitch; supply pins on M6; the SRAMs' M4 bars joined from M5.
place        Target density 0.62, timing-driven, routing layers M2 to M6 (clocks M4 to
             M6), clock wires estimated on M5, scan enable at most 24 loads a net, setup
             repair aiming 20 ps past the 909 ps clock.
cts          Skew bounded to 30 ps in the partition and 15 ps at the top, register
             clock-pin slew to 50 ps at SS, setup margin 20 ps (partition) and 24 ps
             (top) at the 909 ps clock (section "Speed grades"). In the partition the
             SRAMs are clocked from the tree's root net, at the top beside the leaves.
             Hold is not repaired in this stage, but the partition puts a hold cell
             behind each input port buffer that misses the hold margin.
hold         Repaired on global routes and again at the ECO, to 10 ps (partition) and
             13 ps (top) at FF with no padding beyond it, keeping setup above 20 ps
             (partition) and 24 ps (top) at 909 ps, 30 ps at the partitions'
             input pins, with ``HB1xp67`` to ``HB4xp67`` freed for this repair alone,
             and hold cells up to 40 % of the cells.
route        Global routing capacity cut by 25 % on M2 to M6. Detailed routing starts only
             if setup misses by less than 20 ps on global routes.
fill         ``DECAPx10`` down to ``DECAPx1``, then ``FILLER`` and ``FILLERxp5``, in the
             LVT and SLVT flavours, placed before detailed routing.
===========  ============================================================================

Sign-off allows 60 ps of clock-pin slew at the typical corner. The tree is
built to 50 ps at the slow corner, which leaves it well inside that limit.
The skew bound of 30 ps is sign-off's limit on the registers of port paths
around the mean arrival.

Speed grades
~~~~~~~~~~~~

The block is signed off on one layout at two speed grades: 1.0 GHz, the
sign-off of record (``signoff/fmc_slice.toml``, ``signoff/burrow_fmc.toml``),
and 1.1 GHz (``signoff/fmc_slice_1100.toml``, ``signoff/burrow_fmc_1100.toml``),
whose limits differ only in the core period (909 ps) and in the top's port
budgets, which keep their share of the period. What both grades of a level
share stands in ``signoff/LEVEL.common.toml``. The functional SDC of each level
takes the core period in ps from ``CORE_PERIOD_PS``, which each configuration's
functional mode sets (``vars``), and stops if it is not set. The scan shift
SDCs do not depend on the grade. The top derives from the period:

- the eviction ports' budget, 40 % of it (400 ps at 1.0 GHz, 363.6 ps at
  1.1 GHz), and the fabric port's, 50 % (500 and 454.5 ps);
- the core scan ports' budget, half of it;
- the bound on the reset pins and on the paths into the clock crossings'
  synchronizers and from the held words, one core period.

Read with ``CORE_PERIOD_PS=1000``, both functional SDCs give the timer
exactly the constraints of release 1.4 (the timer's ``write_sdc`` of each,
read on release 1.4's final netlists before and after the change, is the
same byte for byte; ``runs/release_1_5.rst``).

The flow closes the layout at the faster grade: make exports
``CORE_PERIOD_PS`` as ``FLOW_PERIOD_PS`` (909 ps, in the ``Makefile``) to
synthesis and every layout stage, and counts it among each stage's inputs,
so that a change of period redoes the stages. A check that judges one grade
sets the period itself (``make flat-timing``, ``make view-arcs``, the
hand-off SDCs). The margins are set at 909 ps:

========================  ===========  =========================================================
Setting                   Value        Derivation
========================  ===========  =========================================================
``setup_margin``          20 ps        The 1.1 GHz grade asks +10 ps of setup at SS at each level
(partition, default)                   and in flat timing; 10 ps more for what the later stages
                                       take back. It is 111 ps at 1.0 GHz, above the 1.0 GHz
                                       grade's partition target of +93.4 ps.
``setup_margin``          24 ps        The larger of the 1.1 GHz target (+10 ps) and the 1.0 GHz
(top)                                  grade's top target (+104.9 ps) less the 91 ps by which the
                                       period shrinks (+13.9 ps), plus 10 ps as in release 1.4,
                                       which aimed at 115 ps at 1000 ps.
``hold_setup_margin``     20 ps,       Hold repair keeps setup above the level's setup margin.
                          24 ps        The partition kept 100 ps at 1000 ps before (9 ps at 909),
                                       which would let a hold cell take a path under the 1.1 GHz
                                       target.
``place_setup_margin``    20 ps        Unchanged in ps, so placement now aims 20 ps past 909 ps.
``hold_margin``           10 ps,       Partition unchanged. At the top, the first build closed at
                          13 ps        909 ps read the eviction inputs into the partitions' pins
                                       6.8 ps above sign-off (+11.0 in the layout tool, +4.2 at
                                       sign-off, make hold-margin), so the margin is 5 + 6.8 and
                                       1 ps for the spread between builds, rounded up.
========================  ===========  =========================================================

That derivation holds for register paths. A port budget that is a share of
the period shrinks with it, so a path from such a port gains only the rest of
the 91 ps at 1.0 GHz: 45.5 ps for the fabric port. ``fab_ready`` ends at the
output stage's clock gates, clocked about 220 ps ahead of the registers'
mean from which its budget counts, and on the first top of release 1.6 a hold
cell that the repair took down to the setup margin left it at +86.2 ps at
1.0 GHz against the top target of +104.9 ps. The top's layout stages
therefore time ``fab_ready`` with the 1.0 GHz budget of 500 ps
(``flow/burrow_fmc/constraints.tcl``, a level hook that ``read_constraints``
sources after the SDC). The rebuilt top read +140.1 ps at 1.0 GHz and
+94.6 ps at 1.1 GHz, and the release's top +144.3 and +81.7 ps, where
``fab_ready`` into the skid's clock gate comes to +101.4 ps at 1.1 GHz
(path classes in the release's run record). The hand-off SDCs and sign-off keep each grade's own
budget.

The partition's port budgets at 1.1 GHz (section "Partition port budgets")
follow the same derivation as at 1.0 GHz. Only the budgets that follow the
top's own budgets or the period change; those set by the top floorplan's
wires and registers stay in ps, since the wires do not get shorter:

======================  ========  ===========  ===========  ====================================================
Ports                   Dir       1.0 GHz      1.1 GHz      Derivation at 1.1 GHz
======================  ========  ===========  ===========  ====================================================
``evict_*``             in, out   450          413.6        The top's 40 % of the period (363.6 ps) and the
                                                            same 50 ps for the top's port buffer, its wire
                                                            and margin.
``egr_*``               out       350          350          The wire to the fabric merge and its setup.
``egr_ready``           in        500          500          The merge's arbiter, its logic and wire.
``desc_req_*``          out       350          350          The wire to the table's input queue.
``desc_rsp_*``          in        300          300          The table's response register and its wire.
``cfg_*``, ``sts_*``    in, out   500          500          The bridge's registers and 450 um of wire.
``rst_n``               in        300          300          The reset synchronizer's tree.
``scan_*``              in, out   500          454.5        Half the period.
======================  ========  ===========  ===========  ====================================================

Each partition configuration states its grade's budgets under
``[[timing.port]]``, and the partition pins keep their places.

Hold repair
~~~~~~~~~~~

Sign-off must keep at least 5 ps of hold at FF at each level and in flat
timing. The layout tool's own timing is a little optimistic against
sign-off's, so each level's repair margin is that 5 ps plus the optimism
measured on a routed database. ``make hold-margin`` times every endpoint of
both levels at FF in the layout tool and sets it against the timing facts
of a sign-off run (``SIGNOFF_OUT``). The margins of release 1.2 come from
release 1.1's layout:

==========================  ==============  ==========
Level, ends within 30 ps    Worst (ps)      Margin
==========================  ==============  ==========
Partition                   +4.2            10 ps
Top                         +5.2            11 ps
==========================  ==============  ==========

The func and shift modes read the same. The partition's margin was 8 ps up
to release 1.1, set from +2.6 ps on release 1.0.1's layout, and was 1.2 ps
thin by its own rule on release 1.1's.

The top times a partition input on the partition's model. Up to release 1.1
the models were written without the timing derates, and the top does not
derate a model's setup and hold arcs (it derates its delay arcs only), so
those arcs lacked the 5 % OCV of the partition's own clock tree and input
paths. At FF the model then read hold at the eviction pins up to 24.3 ps
better than flat timing through both netlists (release 1.0.1), and the top's
repair gave the partitions' clock pins 19 ps more hold uncertainty to make
up for it. The models now keep the derates (``flow/views.tcl``), the extra
uncertainty is gone, and ``make view-arcs`` compares every arc of the top's
own hand-off model with flat timing (integration notes, section "Timing
models").

Hold is repaired on global routes and again on the extracted routes at the
ECO. The clock-tree stage leaves it: on release 1.0.1 that stage put in
6,640 of the top's 15,502 hold buffers on placement estimates, and on the
routed top most of them were no longer needed (the typical path of the
larger classes would have met hold by 10 to 29 ps without its cells). The
layout tool's padding of ends that meet the margin (``hold_padding``) is off
at both levels.

The kit's hold cells ``HB1xp67`` to ``HB4xp67`` are weak ``xp`` cells, which
the flow bars for their crowded pins, but as delay cells they give two to
three times the delay of a BUFx2 or BUFx4 of the same area (at FF behind a
port buffer, HB4xp67 36 ps against BUFx4 14 ps, both 0.102 um2). They are
freed for the hold repair command alone and barred again after it, so no
other step places them. Both routed levels then had no router marker, and
sign-off's DRC found no class beyond the stock ones.

Every eviction input reaches two or more registers in the partition's
ingress, which sit behind clock gates about 20 ps after the port budget's
reference register at FF, with only the port buffer (12 ps) in front of
them. Hold repair gave each register a cell of its own (1,402 in release
1.0.1). ``flow/fmc_slice/cts_repair.tcl`` instead puts one hold cell behind
the port buffer of each input that misses the margin after the tree is
built, sized for the miss, and the routed stages add only what is still
short.

The M5 straps start 1.2 um from the core edge. With the default offset one
strap fell on the west SRAMs' pin edge, where pdngen could not place its V4.

Partition floorplan
-------------------

The four SRAMs stand in two columns of two, flush with the west and east core
edges, so no short rows are left beside them. The two SRAMs of a column are
2.16 um apart. The upper one's ``rd_out[0]`` lies 48 nm above its bottom
edge, and with the SRAMs abutted a wire into it broke M4 spacing to the lower
one's obstruction. Each SRAM has all its pins on its
left edge (M4), so the west column is mirrored (``MY``) and both columns face
the centre. Lanes 0 and 1 sit in the west column and lanes 2 and 3 in the east,
and the columns start on a multiple of 2.16 um, which is a multiple of the row
height, the site width and the M4 pitch at once, so the SRAM pins land on their
tracks.

============  ===============================================================================
Edge          Ports, west to east or south to north
============  ===============================================================================
south         ``evict_data`` and ``evict_be`` of lanes 0 and 1, the eviction control
              (``evict_valid``, ``evict_ready``, ``evict_tile``, ``evict_sector``,
              ``evict_last``) in the middle 16 um, lanes 2 and 3
north         ``egr_data`` of lanes 0 and 1, in the middle 24 um the egress control,
              ``rst_n``, ``clk``, configuration, status and the descriptor ports, then
              lanes 2 and 3
west          ``scan_en`` and ``scan_in[3:0]`` below the SRAM column, ``scan_in[7:4]``
              above it
east          ``scan_out[3:0]`` below the SRAM column, ``scan_out[7:4]`` above it
============  ===============================================================================

Each lane's bytes and byte enables are interleaved, so a byte's data and enable
enter side by side under the macro that stores them.

Scan
----

After the floorplan every flop with a scan twin becomes that twin under its own
name (``DFFHQNx1`` to ``SDFHx1`` and so on), with ``SE`` on ``scan_en``. The
reset synchronizers' asynchronous flops have no twin and stay plain. After
global placement the scan flops are split by height into eight equal shares,
chain 0 lowest, and each chain runs from ``scan_in[k]`` west to east through
columns 3 um wide, up one and down the next, to ``scan_out[k]``. ``SDFH`` has
only ``QN``, so the data inverts at every stage. Falling-edge flops would go to
the head of a chain, and a synchronizer's first stage is never the last stage.
The placed partition has eight chains of 909 or 910 stages.

Chains stitched by location alone change clock leaf at almost every other
stage, since the tree's clusters do not follow 3 um columns. In the routed
partition only 37 % of the stages shared a leaf with the stage before. A shift
path between two leaves met hold by a few ps or missed by up to 16 ps at FF,
while one within a leaf met it by 11 ps or more, so the shift paths took
4,167 hold buffers, over half of all.

The partition therefore stitches its chains again once the tree is built
(``flow/fmc_slice/cts_tree.tcl``). The flops are grouped by the leaf net that
clocks them, and the leaves are taken in order of their mean height and cut
into eight equal shares, chain 0 lowest. Within a chain the leaves run west to
east, and each leaf's flops run through 3 um columns as before. A chain now
changes leaf about 42 times, and its shift paths take about 190 hold buffers
in all. The chains keep their ports, port buffers and lengths, and buffers
that drove only the old scan wiring are removed. ``reports/scan_chains.rpt``
describes the chains of the last stitching, which the scan shift check reads.

Partition size
--------------

The core is sized so that cells, taps and macros cover 52 % of it on the
routed design, as sign-off counts utilization (fill and decap aside). The
figures are those of the routed partition at ``SLOTS`` = 28.

==================================================  ===========
Item                                                Area (um2)
==================================================  ===========
Standard cells after synthesis (23,078 cells)       3,796
Scan twins, 7,278 flops at 0.073 um2 more each      531
Port buffers (673)                                  50
Repair at placement and after the tree (829)        99
Clock tree (417 buffers)                            59
Hold buffers (2,067)                                177
Taps and end caps (1,608 at 0.029 um2)              47
Four SRAMs of 16.72 x 42.00 um                      2,809
Routed total                                        7,568
Core at 52 %                                        14,554
==================================================  ===========

A square core would be 120.6 um wide. The width is set a little above that,
to 121.50 um (2,250 sites), so that both straps of an M5 pair stay at least
0.6 um from the east SRAMs' pin edge, and 442 rows give a height of
119.34 um. That is 14,500 um2, and the routed partition measures 52.2 %. The
placed design measures 50.6 %, and the tree, hold buffers and repair add the
rest. With the 2.16 um margin the partition is 125.82 x 123.66 um.

The first size was a square of 118.26 um, sized for 52 % on the placed design.
The routed partition then measured 57.0 %, because 7,227 hold buffers
(594 um2) and the tree came on top. The new chains, the SRAM clocks and the
hold settings cut those to 2,067, and the rest of the gap is closed by the
larger core.

At the top, four partitions and three channels of 10 um make a row of 533 um.

Partition port budgets
----------------------

The partition's port delays are counted, like the top's, from the mean clock
arrival at its registers. They are derived from the top's budgets and from the
wires that the top floorplan puts between the partition's pins and the
registers on the other side. We take a buffered wire on M4 to M6 at SS as
0.5 ps/um plus 25 ps for each repeater every 100 um, a register's
clock-to-output as 80 ps, and the setup uncertainty of 30 ps on both sides.

=================  ========  ===========  ============================================================
Ports              Dir       Delay (ps)   Derivation
=================  ========  ===========  ============================================================
``evict_*``        in        450          The top's 400 ps at its south pins, plus the top's input
                                          buffer and the few um to the partition's own pins (about 25
                                          ps), and 25 ps of margin.
``evict_ready``    out       450          Likewise in the other direction: the top's 400 ps plus the
                                          wire and output buffer to its pin.
``egr_*``          out       350          The fabric merge registers the egress sector in the north
                                          strip. From slice 0 or 3 that is about 230 um of wire (170
                                          ps with two repeaters) and a setup of 25 ps, which leaves
                                          the merge about 150 ps. The outputs come straight from
                                          registers, so the partition needs far less than its 620 ps.
``egr_ready``      in        500          Launched by the merge's arbiter registers: 80 ps, about 150
                                          ps of logic and 170 ps of wire, with margin.
``desc_req_*``     out       350          Up to 200 um to the table's input queue (edge 1 of the
                                          update), about 150 ps with repeaters and setup.
``desc_rsp_*``     in        300          From the table's response register (edge 4): 80 ps and 200
                                          um of wire.
``cfg_*``          in        500          From the bridge's core registers near the west edge, up to
                                          450 um away.
``sts_*``          out       500          To the status counters beside the bridge, the same distance.
``rst_n``          in        300          From the top's reset synchronizer in the north strip: 80 ps,
                                          the test-mode mux and a tree of about 250 um. The reset
                                          reaches ``evict_ready`` through logic alone, so its budget
                                          is kept tight.
``scan_*``         in, out   500          Half the period, as for the top's other ports.
=================  ========  ===========  ============================================================

Every minimum delay is 0. In shift mode every port is at 3 ns, 30 % of the
10 ns period, and ``scan_en`` is held at 1.

A minimum of 0 asks the partition to hold an input that changes right at the
mean clock arrival. At FF that takes about 45 ps on the way to an ingress
register: 10 ps of hold uncertainty, a hold time of about 7 ps, the 10 ps
margin, and up to 18 ps by which the ingress registers lag the mean. The
partition's own input buffer gives 12 ps, so each eviction input needs about
30 ps more, which one hold cell behind the port buffer gives (section "Hold
repair"). The top gives no more than 0 to lean on.
An eviction pin of the top has a minimum of 0 and reaches the partition
through one ``BUFx2`` (10 to 12 ps at FF), while the top's tree aims the
partition's registers at its own mean and its clock tree stage reported them
0 to 11 ps behind it at SS. A port fed by a register of the top gets that
register's clock-to-output (about 32 ps at FF), less the 30 ps by which the
port skew limit lets the register run early. So every minimum budget stays
at 0, and a partition whose registers lag the top's mean by more than the
top's input buffer loses that much hold at its eviction inputs in flat
timing.

The views for the level above are timed from the same constraints without the
port drivers, derates and uncertainty: a driver on the clock port would count
into every arc of the model, and the top applies its own derates and
uncertainty to the model's arcs.

Clock tree
----------

The tree builder puts macros on a tree of their own, which clocked the SRAMs
well ahead of the registers and would cost hold buffers on every SRAM input.
So the SRAM clock pins are taken off before the tree is built. Afterwards
each SRAM gets a buffer of its own beside its clock pin, of the same cell as
the nearest leaf buffer but no weaker than BUFx4, and driven from the net
above that leaf. (On release 1.2's top the nearest leaves were BUFx2, and
copied they drove the SRAM pins at 158 ps of slew.) Hanging the
pin straight on the nearest leaf net put the SRAMs 50 ps behind the registers
at SS, because that leaf stood 23 to 56 um away. With their own buffers the
SRAMs are clocked within the spread of the registers.

The SRAM's inputs need 50 ps of hold, and with the SRAMs clocked like the
registers 272 of their inputs took about six hold buffers each (1,555
in all). The partition therefore drives the SRAMs' own buffers from the net
of the tree's first buffer (``macro_clock_from root``). They are then clocked
24 to 45 ps before the registers' mean at SS and 12 to 28 ps before it at FF,
and their inputs take about 190 hold buffers. The cost is setup into the
SRAMs, which keeps 124 ps at SS, while the read data gains as much.

The spare flops are taken off the clock net before the tree is built and
are clocked afterwards, so that the tree is balanced on the registers alone.
Each gets a chain of its own buffers from a pin of the free-running tree
above the leaves, chosen so that the flop lands within the level's register
window (``flow/spare_clocks.tcl``), and the ECO stage sizes each chain's
stages again on the routed wires (spare cells page).

The port budgets count from the mean clock arrival at the registers, which
the constraints take when they are read. After the tree the SDC is therefore
read again once the wires have been estimated or extracted, in every stage
from ``cts`` on.

Hold repair keeps setup slack above ``hold_setup_margin`` (since release
1.5, at the 909 ps clock, 20 ps in the partition and 24 ps at the top; at
1000 ps before, 100 ps in the partition and 115 ps at the top, 90 before
release 1.4). Without it the repair put hold cells on logic
that a hold end shares with a setup-critical end: in the partition a 48 ps
hold cell on ``cfg_flush``'s logic took that port path to +61 ps in the
layout tool's timing, and at the top a 41 ps cell on the logic that
``fab_ready`` shares with the fabric output's clock gate enables took that
path from +135 ps (release 1.1) to +52 ps (release 1.2).

The views script writes, beside each corner's model, the mean clock latency
of the level's registers midway between early and late
(``LEVEL_CORNER.latency``, 0 before the tree). The model's
``max_clock_tree_path`` holds the latest late arrival at a register or SRAM
clock pin and ``min_clock_tree_path`` the earliest early one, both without
the derate (``scripts/trace_model_clock.tcl``; release 1.3's view notes said
the late derate was in, which that trace disproved), so a level above that
balances on the first clocks the partition's registers early (top level
document). Up to release 1.3 the spare flops, clocked late, set
``max_clock_tree_path`` at both levels and every corner; since release 1.4
they lie inside the register window and set neither.

Routed partition
----------------

==================================  ==============
Figure                              Value
==================================  ==============
Global routing overflow             0
Router violations                   0
Setup WNS at SS after the ECO       +89.6 ps
Hold WNS at FF after the ECO        +8.2 ps
Hold-repair cells                   781
Utilization after fill and repair   51.4 %
Instances with fill                 69,454
==================================  ==============

These figures come from the build of the ``make signoff`` run at 664fd23
(release 1.1). Sign-off reads hold at FF as +6.8 ps, between two registers
of ``u_store`` (``g_entry[3].data[116]`` to ``g_entry[1].data[101]``), and
setup at SS as +103.4 ps, from ``u_ingress.slot_busy[0]`` to
``u_merge.a_slot[0]`` with the capture register clocked 30 ps before the
launch.

The whole partition runs from RTL to GDS and views in about two minutes on
eight threads.

Hand-off views
--------------

``make handoff`` gives chip integration the views of both levels in
``build/handoff/LEVEL``, with a manifest in ``build/handoff/MANIFEST``. It
takes the routed databases in ``build/LEVEL/final`` as they stand and runs no
layout stage, so a level that is not routed stops it. The views are generated
and are never committed. ``runs/handoff.txt`` holds an excerpt of the last
manifest.

=====================================  ==========================================================
File                                   Made by
=====================================  ==========================================================
``LEVEL.odb``, ``LEVEL.def``           The finish stage's database and its DEF
``LEVEL.gds``                          The finish stage's GDS, partition and cells merged. The
                                       SRAMs have no layout in the kit and stay empty cells.
``LEVEL.lef``                          The views script's abstract from the SS session. At the
                                       top, ``flow/handoff_lef.py`` then opens the reserved M7
                                       tracks (see the top's flow document).
``LEVEL_SS.lib``, ``_TT``, ``_FF``     The views script, one session a corner, on the final
                                       database and that corner's SPEF
``LEVEL.v``, ``LEVEL.pg.v``            The finish stage's netlists, without and with supply pins
``LEVEL_SS.spef``, ``_TT``, ``_FF``    The finish stage's extraction
``LEVEL.MODE.SS.sdc``, ``.MODE.FF``    The timer's ``write_sdc`` of the committed SDC of each mode,
                                       one session a corner, on the netlist and that corner's SPEF
=====================================  ==========================================================

The three SPEF files of a level are the same file, since the kit has one set
of extraction rules.

The committed SDC takes its port budgets from ``at_mean_arrival``, which
sign-off's SDC procedures provide and which the chip does not have. So the
timer reads the committed SDC as the flow does after the clock tree (the
SPEF first, ``::clock_tree_built`` set, clocks propagated) and writes it out
again, with every budget resolved to its clock and the reference register's
clock pin (``-reference_pin``). ``scripts/handoff_sdc.py`` then puts our own
title in place of the timer's banner, and refuses a file with ``source``, a
path of this machine or a command that is not standard SDC. The reference
register is the one nearest the mean clock arrival at the corner that is
loaded, and at SS and FF that is a different register in every mode of both
levels. The files of the two corners differ in nothing else, so there is one
file per mode and corner.

Each view is read back once by the tool that consumes it. Every log is
scanned, and a warning or error other than the kit's known Liberty warning
and the black boxes made for fill, decap and tap cells fails the check.

===============  ====================  =================================================================
Check            Reads                 Fails on
===============  ====================  =================================================================
views_layout     LEF, Liberty          A pin that LEF and Liberty do not share or give different
                                       directions, supply pins off their layer (M6 in the partition,
                                       M9 at the top), a model without arcs
views_timer      Liberty               The same for the three corners in the timer
sdc_MODE_CORNER  Netlist, SPEF and     Negative setup or hold slack, any unconstrained endpoint in
                 hand-off SDC of the   func (in shift they are only counted, see below), a loaded
                 mode at SS and FF     driver without parasitics, a cell without a model that is not
                                       fill, decap or a tap. Against the committed SDC timed on the
                                       same files: worst setup or hold slack apart by more than
                                       0.1 ps, another count of timed or unconstrained endpoints, a
                                       port whose own worst slack moves by more than 0.1 ps, a
                                       constraint that the timer holds differently. Also a
                                       ``source``, a machine path or a command outside standard SDC
database         Database, DEF         Die area, instance, net or pin count other than the finish
                                       stage's database. That database, the hand-off's copy and the
                                       DEF are read in a layout-tool session each, the DEF on the
                                       kit's LEF and at the top on the partition's hand-off LEF
netlist_pg       Supply netlist        A count of instances other than the routed DEF's, a supply pin
                                       not on VDD or VSS
gds              GDS                   Another top cell, an outline other than the LEF's, an empty cell
                                       other than the SRAMs, a merged partition whose shapes differ in
                                       number from its own GDS
tracks           Top LEF               See the top's flow document
trial_route      Top LEF, SS Liberty   See the top's flow document
arcs             Liberty, netlist,     A model arc that is optimistic by more than 1 ps against the
                 SPEF at SS and FF     routed level's own timing
abstract         LEF                   An outline, a pin shape or a layer's blockages other than in
                                       release 1.0.1's LEF, listed in ``tests/cases/abstract``
===============  ====================  =================================================================

In shift the clock gates' test enable is held at 1, and the timer passes no
clock edge through such a gate, so the registers behind the gates launch
nothing there. The partition then shows 9,218 unconstrained endpoints and the
top 6,196. Sign-off's own shift timing judges those paths, and the read-back
only counts them.

We compare each Liberty with its own layout in the timer. The routed run reads
the netlist, the corner's SPEF and the cells' Liberty, the model run reads the
level's Liberty in a wrapper, and both time the same constraints: the bare
clock at the clock port, 10 fF on the outputs, no driving cell, uncertainty or
derate, and an input or output delay of 0 on the ports below. An input's
setup is then the period less the setup slack, its hold the negated hold slack,
and an output's clock to output its arrival. The model run counts the clock
tree path that the Liberty states at the clock pin, as the level above does.

For the partition, on ``build/fmc_slice/final/fmc_slice.odb`` from the
hand-off step of ``make signoff`` at commit 6a93d6b (the same figures as a
first run at a2b39e7), in ps:

==============  ====================  ======  ======  =====  ======  ======  =====
Port            Arc                   SS      SS      SS     FF      FF      FF
                                      routed  model   diff   routed  model   diff
==============  ====================  ======  ======  =====  ======  ======  =====
evict_valid     setup                 109.7   116.3   +6.6   54.7    59.0    +4.3
evict_valid     hold                  76.4    86.5    +10.1  53.6    60.3    +6.7
egr_ready       setup                 122.1   122.0   -0.1   55.3    55.3    +0.0
egr_ready       hold                  89.0    89.1    +0.1   63.7    63.7    +0.0
desc_rsp_valid  setup                 -46.6   -46.7   -0.1   -44.5   -44.5   +0.0
desc_rsp_valid  hold                  89.0    89.1    +0.1   71.6    71.7    +0.1
evict_ready     clock to output, max  339.3   339.5   +0.2   197.7   197.8   +0.1
evict_ready     clock to output, min  318.2   318.1   -0.1   185.5   185.4   -0.1
egr_valid       clock to output, max  400.1   400.2   +0.1   221.3   221.4   +0.1
egr_valid       clock to output, min  312.6   312.5   -0.1   179.8   179.7   -0.1
desc_req_valid  clock to output, max  324.3   324.4   +0.1   188.1   188.2   +0.1
desc_req_valid  clock to output, min  295.3   295.2   -0.1   176.0   175.9   -0.1
==============  ====================  ======  ======  =====  ======  ======  =====

Every arc agrees within 0.2 ps except ``evict_valid``, where the model asks
for 6.6 ps more setup and 10.1 ps more hold at SS than the layout. The model is
written by the layout tool's timer, and that timer treats two inputs of one
gate that carry the same signal as switching together. ``evict_valid`` (after
its port buffer ``input1680``) drives both ``A1`` and ``A3`` of the AO32
``_26535_``, which lies on its worst setup path (to the enable of
``u_ingress.u_head_gate``) and on its worst hold path (to
``u_ingress.head_valid``). Timed together, the two inputs make that gate
6.7 ps slower on the late rise and 9.6 ps faster on the early fall at SS. The
routed run, like the sign-off command, times each input on its own.

We checked this by writing the SS and FF models once more in the same view
session with that treatment switched off (the tool's setting is named in the
tools page). ``evict_valid`` then came out at 109.6 and 76.4 ps at SS and 54.6
and 53.6 ps at FF, within 0.1 ps of the routed arcs, and every other port was
unchanged. The hand-off keeps the models as the flow wrote them, because the
top was built and signed off on them. The difference is pessimistic, so the
level above loses a few picoseconds on this one port and cannot be misled.

The same run read the partition's routed netlist at SS with +112.9 ps of setup
and +22.1 ps of hold in func.

``make handoff`` runs its sessions as parallel make jobs, ``THREADS`` of them
at one thread each. At 9366bcc, from an empty hand-off folder with
``THREADS=4``, the whole target took 2 min 33 s (8 min 32 s with one job at a
time, and the same digest for every file). Most of it is spent in the timer's
16 netlist reads for the SDC files, 23 to 35 s each. In that run each hand-off
SDC gave the same figures as the committed SDC on the same netlist, SPEF and
corner, to the printed 0.01 ps, with no port's slack apart and no constraint
held differently:

==========  =====  ======  =========  ========  ==========  =============
Level       Mode   Corner  Setup      Hold      Endpoints   Unconstrained
                           (ps)       (ps)      timed       endpoints
==========  =====  ======  =========  ========  ==========  =============
fmc_slice   func   SS      +112.94    +22.10    22,611      0
fmc_slice   func   FF      +163.05    +9.50     22,611      0
fmc_slice   shift  SS      +3878.27   +27.91    6,042       9,218
fmc_slice   shift  FF      +3913.05   +10.46    6,042       9,218
burrow_fmc  func   SS      +21.19     +40.58    15,360      0
burrow_fmc  func   FF      +228.59    +12.79    15,360      0
burrow_fmc  shift  SS      +2687.28   +41.18    9,164       6,196
burrow_fmc  shift  FF      +3284.93   +12.75    9,164       6,196
==========  =====  ======  =========  ========  ==========  =============

The netlists and SPEF of both levels are those of the make signoff run at
6a93d6b, and the func figures at SS are the ones its read-back gave to 0.1 ps.
Release 1.0.1's make signoff at 35ec1d1 built the same files (the same
digests, ``runs/handoff.txt``) and gave the same figures in every check.

Both new checks were seen to fail. The partition's hand-off DEF with one
filler taken out of ``COMPONENTS`` (and the count lowered to match) failed
``database`` with 70,788 instances against 70,789. Deleting the ``-max``
``set_input_delay`` of ``evict0_valid`` from ``burrow_fmc.func.SS.sdc``
failed ``sdc_func_SS``. Its worst slacks and endpoint counts stayed the
same, and the check caught it by that port's setup slack (untimed against
+183.92 ps) and by the constraints the timer held. The same deletion for
``evict_data[0]`` in the partition's ``shift.SS`` file, a port that no timed
path passes in shift, changed no slack at all and failed on the held
constraints alone. ``make handoff`` stopped on each, and passed again once
the files were written afresh.

The views have not been tried in a chip's own flow. The only routes over the
top's LEF are those of the hand-off's trial route.

Make targets
------------

Everything is rebuilt by make from the checkout and the installed tools.
``make help`` lists the stage targets.

==================================  ==============================================================
Command                             Result
==================================  ==============================================================
``make ci``                         The landing checks (``.ci/run`` calls it): the partition
                                    through placement with its floorplan, macro and equivalence
                                    checks, the sign-off command's early checks on both levels
                                    at both grades, its function checks (lock, design, bench,
                                    mutants, coverage; lock and design for the 1.1 GHz
                                    configurations), the mutant proofs, the spare-clock
                                    self-test and ``make sdc-compare``
``make bench``                      Every testbench run in the simulator
``make bench-long``                 The testbench runs too long for sign-off (error counts held
                                    at 0xFFFF)
``make throughput``                 The workload with the descriptor-port monitor
``make model``                      The Murphi models of the descriptor table (outside CI)
``make mutant-proofs``              A proof and a unit testbench for the two mutants that survive
                                    the sign-off command's draw at the top, each with a control
                                    mutation that must fail
``make LEVEL=fmc_slice finish``     The partition to routed database, GDS and netlist
``make LEVEL=burrow_fmc finish``    The top, with the partitions' views and GDS
``make handoff``                    Every view for chip integration, for both levels, each read
                                    back, with a manifest (``build/handoff``)
``make picture``                    The layout picture of a level in ``runs/``
``make clock-report``               Clock insertion delay and skew per corner at both levels
``make spare-clocks``               Every spare flop within its level's register window in the
                                    clock report, at every corner (after ``make clock-report``)
``make spare-clocks-selftest``      The window check on release 1.3's report, which it must refuse
``make hold-cells``                 Hold-repair cells of both levels by class, held to their limits
``make hold-margin``                The layout tool's hold slack against a sign-off run's, for the
                                    repair margins
``make cell-kinds``                 Placed cells of both levels by kind
``make power-groups``               Power by group from a sign-off run's power check
``make check-spares``               Spare groups of both routed levels: whole, unchanged since
                                    placement, 1 % to 2 % of the placed cells, every cell within
                                    reach of a whole group
``make view-arcs``                  Every arc of the top's hand-off model against flat timing, at
                                    both speed grades
``make view-grades``                Both levels' models and latency files written again at the
                                    1.0 GHz period, against the hand-off's (909 ps)
``make sdc-compare``                Each functional SDC at 1000 ps against release 1.4's, as the
                                    timer reads them
``make check-disk``                 Room on the build disk for make signoff (``SIGNOFF_DISK_GB``)
``make base``, ``make adopt-base``  The base release of a metal change (``eco/base.mk``) rebuilt
                                    from its commit in ``build/base``, and its levels taken as
                                    this build's (``flow/base.mk``)
``make metal-change``               The metal change in ``eco/`` on a routed base, with its wiring,
                                    track and timing checks (metal changes page)
``make check-partition-base``       The partition's final files against the base's, digest for
                                    digest
``make compare-gds``                Two GDS files of one design layer by layer, for metal-only
                                    changes (``BASE_GDS``, ``NEW_GDS``); fails when a layer other
                                    than metal or via differs
``make compare-gds-selftest``       The comparison on a routed GDS, a copy with one cell moved and
                                    a copy with one M3 box added
``make signoff``                    Both levels built from this checkout, the sign-off command on
                                    each level at both speed grades, and the project's own checks;
                                    ``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``
==================================  ==============================================================
