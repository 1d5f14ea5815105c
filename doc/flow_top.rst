Top level
---------

The top, ``burrow_fmc``, goes through the same stages as the partition, with
``LEVEL=burrow_fmc`` (or ``make top-place``). Synthesis builds the top's own
logic and keeps the four ``fmc_slice`` instances as black boxes, timed by the
partition's views in ``build/fmc_slice/views``. The floorplan, grid and scan
scripts of the top are in ``flow/burrow_fmc``, and its constraints in
``constraints/burrow_fmc.func.sdc`` and ``constraints/burrow_fmc.shift.sdc``.

Outline
~~~~~~~

Everything follows from the partition's abstract, 125.82 x 123.66 um. The
partitions stand in a row on the south edge. Their pitch is the partition
width plus a channel of at least 10 um, rounded up to a multiple of 0.432 um
(eight sites and nine M5 tracks), so that every partition pin on M5 lands on a
track of the top. Heights are rounded to 2.16 um, which holds whole rows and
whole M4 tracks. That gives a pitch of 136.080 um and channels of 10.260 um.

=========================  ===========================  ==========================
Object                     Lower-left corner (um)       Size (um)
=========================  ===========================  ==========================
Die                        (0, 0)                       544.752 x 196.560
Core                       (1.08, 1.08)                 542.592 x 194.400
``u_slice0``               (5.184, 6.480)               125.82 x 123.66
``u_slice1``               (141.264, 6.480)             125.82 x 123.66
``u_slice2``               (277.344, 6.480)             125.82 x 123.66
``u_slice3``               (413.424, 6.480)             125.82 x 123.66
Buffer band                (1.08, 1.08)                 542.592 x 3.24
North strip                (0, 130.14)                  544.752 x 66.42
Table row                  (169.776, 136.080)           205.04 x 42.00
=========================  ===========================  ==========================

The die is 2 x 5.184 + 3 x 136.080 + 125.82 = 544.428 um wide and
6.48 + 123.66 + 64.80 = 194.94 um high before rounding, 544.752 x 196.560 um
after it, so 2.77:1. The figures follow the routed partition's abstract.

The strip was first 55.08 um high. Global routing then overflowed on 564
gcell edges, all horizontal and all within 40 um of the die's centre, where
the four slices' egress buses and the fabric merge's 603-bit beats meet above
the table row, which blocks M1 to M4 over 42 um of the strip's height. Five
more rows (10.8 um, about 680 horizontal tracks on M2, M4 and M6) took the
overflow to 4 edges, which the detailed router cleared.

Every row of the core is present, as the placement checkers expect. The rows
of the partition row are taken out before the taps and the power grid and put
back after them (``flow/burrow_fmc/rows.tcl``), cut around the partitions and
their 2.16 um halos, under hard placement blockages. So the channels and the
margins beside the partitions hold no cell, tap or rail, and carry wires
alone. With the rows missing there, OpenROAD's ``check_placement`` in the
sign-off command stopped with a range error. The band under the partitions is
a soft blockage: global placement pushed merge and queue cells there when it
moved them out of the partition row, far from their loads, so it is kept for
the buffers that repair and the port buffers put in.

North strip
~~~~~~~~~~~

The eight banks of the descriptor table, found as the ``fakeram_256x64``
instances under ``u_table``, stand in one row centred on the die, 4.32 um
above the partitions (two halos). Each pair has its even bank mirrored
(``MY``) on the west and its odd bank upright on the east, so both pin edges
face a 12.96 um channel of table logic. Pairs are 6.48 um apart back to back,
and the row is 4 x (2 x 16.72 + 12.96) + 3 x 6.48 = 205.04 um wide. Its bottom
is on a multiple of 2.16 um, which puts the banks' M4 pins on their tracks.

The ring node is held by a guide region in the west 60 um of the strip. The
fabric merge, its output stage, the table queues and the write-back buffer are
placed by timing, and land between the table row and the north edge and
beside the row.

Pins
~~~~

=========================================================  ======  ======  ==========================================
Ports                                                      Edge    Layer   Place
=========================================================  ======  ======  ==========================================
``evictN_*``                                               south   M5      Straight under the partition pin that
                                                                           each feeds, on the same track
``fab_data``, ``fab_be``                                   north   M5      Bytes 0 to 31 with their enables west of
                                                                           the centre, 32 to 63 east, over 300 um
``fab_valid``, ``fab_ready``, ``fab_addr``, ``clk``,       north   M5      The middle 16 um, ``clk`` and ``rst_n``
``rst_n``                                                                  at the centre
``scan_in[7:0]``                                           west    M4      Level with the scan inputs of ``u_slice0``
``ring_clk``, ``ring_rst_n``, ``scan_en``, ``test_mode``,  west    M4, M6  Spread over the strip, layers alternating
``scan_in[8]``, ``ring_in_*``
``ring_out_*``, ``scan_out[8:0]``                          east    M4, M6  Spread over the strip, layers alternating
=========================================================  ======  ======  ==========================================

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

M7 runs north to south with tracks at 16 + 64 i nm. Every track with i a
multiple of three is kept for the chip: a blockage one wire wide (32 nm) over
the full die height sits on each, 2,838 of the 8,512 tracks. The neighbouring
tracks stay usable, since a wire there keeps the 32 nm spacing. The blockages
are put in after the power grid, because pdngen drops any strap that merely
abuts a blockage, and the straps are placed on free tracks by construction.

Power grid
~~~~~~~~~~

=======  =========  ==========  ===========  =========================================
Layer    Width      Pitch       Direction    Use
=======  =========  ==========  ===========  =========================================
M1, M2   0.018 um   0.54 um     across       Rails of the band and the strip
M5       0.12 um    5.4 um      up           Straps over the band and the strip, and
                                             over the banks, whose M4 bars they join;
                                             2.7 um in the table channels
M6       0.288 um   5.4 um      across       Straps over the band and the strip
M7       0.032 um   2.688 um    up           One track each, VSS on 3k + 1 and VDD on
                                             3k + 2, over the whole block
M8       2.0 um     6.0 um      across       Over the whole block
M9       2.0 um     6.0 um      up           Over the whole block, the supply pins
=======  =========  ==========  ===========  =========================================

An M7 strap wider than one track would cover a reserved track, so the top
joins M6 to M8 through single-track straps, 42 tracks apart. pdngen centres
the first strap (VSS) at its offset from the core edge, with no snapping, so
the offset is computed from the track grid. The partitions' M6 supply pins are
joined by V6 wherever an M7 strap crosses them. V6 between M6 and M7 is cut at
a 0.078 um pitch and V8 between M8 and M9 at 0.114 um, since pdngen's default
arrays break the kit's via spacing there.

pdngen ends each M7 strap at the far edge of the last M8 strap that it
crosses. The outermost row of V7 cuts then had 9 nm of M7 beyond it, where the
kit asks 11 nm on two opposite sides, and a one-track strap gives none at the
sides (V7.M7.EN.1, 242 markers in the first whole sign-off of the top). Each
strap is now run 48 nm further at both ends along its own track, so no cut or
patch touches a reserved track.

Static drop
~~~~~~~~~~~

The top takes 1.5 % of the 3 % per rail, which is 10.5 mV at the typical
corner's 0.70 V. ``make top-ir`` estimates it on the latest top database with
``scripts/top_ir_drop.tcl``. Each rail is fed at bumps of 16 um on a 50 um
array, VDD and VSS alternating, which covers the block from edge to edge as
the chip's array would (22 bumps a rail). The top's own cells draw the power
that the timer gives with inputs toggling at 0.2. Each partition draws 60 mW
at its supply pins: 36 mW was measured on its placed netlist in the same way,
rounded up to 40 for its clock tree, and its four SRAMs take 5 mW each. Each
table SRAM takes 5 mW. That is about 300 mW over 0.10 mm2.

M8 and M9 have no resistance in the platform's layer values, so the script
first sets them with ``set_layer_rc`` (8.4e-3 and 8.9e-3 kohm/um at the
minimum width, the extraction rules' values).

The grid as first drawn (M7 pairs 84 tracks apart, M8 and M9 at 1.6 um on a
10.8 um pitch) dropped 17.5 mV, about 2.5 %, and most of it lay in M8 and M9
between the bumps and in the thin M7 runs down to the partitions' pins.
Straps of 2.0 um on a 6.0 um pitch (the kit's widest, with the 1 um that wide
metal needs) and M7 pairs twice as dense brought the drop to 7.0 mV.


Scan
~~~~

Chains 0 to 7 enter at ``scan_in[7:0]``, pass chain ``k`` of ``u_slice0`` to
``u_slice3`` and then continue from ``u_slice3``'s ``scan_out[k]`` through the
top's own core flops to ``scan_out[k]`` on the east edge. The core flops are
split by height into eight shares of 717 or 718, ordered like the
partition's. The flop nearest ``u_slice3``'s scan output opens each chain and
the flop nearest the chain's own ``scan_out`` pin closes it, which keeps both
port paths short. Chain 8 runs from ``scan_in[8]`` through the 569 flops of
the ring domain alone to ``scan_out[8]``. A flop belongs to the ring domain
when its clock traces back, through gates and buffers, to ``ring_clk``. The
four flops of the reset synchronizers stay plain.

Constraints
~~~~~~~~~~~

=========================================  ========================================================
Item                                       Constraint
=========================================  ========================================================
``clk``                                    1 ns in func, 10 ns in shift
``ring_clk``                               4 ns in func, 10 ns in shift
Uncertainty                                30 ps setup, 10 ps hold
Derates                                    5 % on cells and nets, 10 % on the table banks
Drivers and loads                          ``BUFx4_ASAP7_75t_L`` on every input, 10 fF on every
                                           output
``evictN_*``                               400 ps in and out against ``clk``
``fab_*``                                  500 ps in and out against ``clk``
``ring_in_*``, ``ring_out_*``              1.8 ns in and out against ``ring_clk``
``scan_in``, ``scan_out``                  Half a period of their own clock in func (chain 8 on
                                           ``ring_clk``), 3 ns in shift
``scan_en``, ``test_mode``                 Held at 0 in func and at 1 in shift
``rst_n``, ``ring_rst_n``                  Asynchronous in func: bounded to 1 ns, no hold check.
                                           3 ns against their own clock in shift, with no
                                           removal check at the bypassed synchronizers
Bridge toggles and held words              1 ns (func) or 10 ns (shift) with
                                           ``-ignore_clock_latency``, no hold check
=========================================  ========================================================

Every port delay counts from the mean clock arrival at the registers
(``at_mean_arrival``), so the file is sourced again once the clock tree is
built, with ``::clock_tree_built`` set. The reason for each exception stands
beside it in the SDC.

Two of the exceptions deserve a word. ``scan_en`` reaches some 6,400 pins
across the die and changes only between shift and capture, so its change is
timed in neither mode. Each ``fmc_reset_sync`` is kept whole by synthesis,
and its ``test_mode`` bypass is one AO22, so ``test_mode`` = 0 cuts the raw
reset's arc through it and no exception is needed there. An earlier bypass
(a glitch-free OA222 with a consensus term) kept that arc, and through it
``ring_rst_n`` reached ``ring_in_ready`` and ``ring_out_valid``
combinationally, which sign-off's crossings check also refused.

Clock tree
~~~~~~~~~~

``clk`` enters at the centre of the north edge. Its sinks, and what they
exchange data with, are:

=========================  ==========  ==========================================  ====================
Sinks                      Registers   Data to and from                            Where (x, um)
=========================  ==========  ==========================================  ====================
Four partitions            29,112      Eviction ports (south); egress to the        South row
                           inside      merge, descriptor requests to the table
``u_merge``                3,384       Partitions' egress, the fabric port          Strip, 253 to 389
                                       (north)
``u_table`` and its banks  1,956, 8    Partitions' descriptor requests and          Strip, 164 to 386
                           SRAMs       responses
``u_status``, ``u_flush``  277         Partitions' status and configuration         Strip, 89 to 189
``u_bridge`` (``clk``)     124         Ring node across the two clocks              Strip, 65 to 189
=========================  ==========  ==========================================  ====================

Every top group talks to the partitions, so the plan is one clock edge for
all registers of the block: the partitions' registers and the top's own
should arrive together. The budget at SS is:

=========================================  ==========  =====================================
Item                                       Budget      Set by
=========================================  ==========  =====================================
Registers inside a partition               48 ps       the partition's own tree
Partition clock pins, one to another       8 ps        delay buffers at each pin
The top's own registers                    50 ps       the tree builder, skew bound 15 ps
Every register of the block                75 ps       the two bands overlapping
Port registers about the mean arrival      30 ps       sign-off's clocks check
=========================================  ==========  =====================================

``flow/cts.tcl`` finds the sinks by query. The table banks are found as the
``fakeram_256x64`` instances, taken off the tree while it is built and hung
each on a buffer of its own beside the nearest leaf, as in the partition. The
spare flops are taken off too and clocked afterwards (spare cells page). The
partitions are found by their master, and the tree builder lands each
partition pin by the ``max_clock_tree_path`` of the view it is timed by (201
to 261 ps at SS over the input slews in release 1.4, and 229 to 291 ps in
release 1.3, when a late spare flop set it). That value holds the
partition's latest late arrival without the derate, while the partition's
registers average 178 ps after its pin at SS. Landed that way, the partitions' registers came
39 to 74 ps ahead of the top's own, and flat timing, which counts the port
budgets from the register nearest the mean of all registers, took an earlier
reference than the top's own timing (``fab_ready``'s hold read +17.1 ps at
the top and +3.4 ps flat in release 1.2).

So the top balances each partition on its mean
(``flow/burrow_fmc/partition_clock.tcl``). The views script writes the
partition registers' mean latency beside each model
(``fmc_slice_FF.latency``: 110.8 ps at FF), and BUFx4 delay buffers go
before each partition clock pin until that mean lands within half a buffer
of the top registers' mean at FF, where flat timing judges hold. The buffer
next to the pin is then sized, BUFx2 to BUFx8, to leave the least lag. The
clock tree stage does it on placement estimates. The routed wires moved the
partitions 6 to 14 ps ahead again in release 1.3 and 11 to 22 ps in release
1.4, so the ECO stage does it once more after
its leaf trims. The build of release 1.4 gave:

::

    cts: u_slice2 partition mean -16.6 ps from the top's at FF, 1 delay buffers added, BUFx2 next to the pin, -2.1 ps after
    eco: u_slice0 partition mean -18.9 ps from the top's at FF, 1 delay buffers added, BUFx2 next to the pin, -0.1 ps after
    eco: u_slice1 partition mean -18.4 ps from the top's at FF, 1 delay buffers added, BUFx4 next to the pin, 0.3 ps after
    eco: u_slice3 partition mean -21.6 ps from the top's at FF, 1 delay buffers added, BUFx2 next to the pin, -2.5 ps after

Balanced at SS on the estimates alone, the partitions' registers ended 10 to
33 ps ahead of the top's at FF, and flat timing read +1.3 ps of hold from
``fab_ready``. Balanced at FF, they stand about 20 ps after the top's at SS,
inside the 75 ps that the block's registers may spread over.

``ring_clk`` enters at the west edge and runs along the strip to the ring
node's output registers at the east edge, 571 registers in all.

The top's scan chains are stitched again along the leaves of the built tree
(``flow/burrow_fmc/cts_tree.tcl``), as the partition's are. Stitched by
placement alone, neighbours in a chain hung on leaves 15 to 30 ps apart, and
their scan links took 10,943 of release 1.0.1's 15,502 hold buffers.

Only the tree's root nets take the wide, spaced rule (``clock_tree_rule
root_only``). With the tree builder's default, half of its levels, trunks
with pins along the strip's south edge, where the partitions' fabric outputs
fill M4 and M6, were routed at up to 3.6 times their length (a net of nine
pins over 88 um took 319 um) and put their leaves 60 to 90 ps behind the
rest. With the rule on the root alone no clock net of the top came out longer
than 2.2 times its half-perimeter (the root net of a gated branch, 15 pins,
148 um across, 316 um routed).

The buffer that drives a ruled net of the free-running tree is moved
straight down or up out of a channel narrower than 15 um between two of the
table's SRAMs, where the tree builder may put it, to the nearer row outside
the macros' halo, before the spare chains and the repairs see the tree
(``trunk_channel_width``, in ``flow/burrow_fmc/cts_tree.tcl``). The channels
hold the SRAMs' pins and their logic. On a trial top of release 1.6 the
tree's root buffer stood in the 6.5 um channel between the third and fourth
SRAM: the root net, with its wide, spaced rule, was routed at 2.3 times its
half-perimeter (452 um for 194), and the top's registers came out about
50 ps later than on the tree stage's estimates, the latest at 475.8 ps at SS
against the 470 ps target. The move does not make the root net short by
itself: on another trial both of its loads stood in channels (365 um routed
for 171), and moving the loads as well left it at 315 um for 155 and the
registers as late (453 to 481 ps at SS, midway between early and late);
moving every buffer that drives buffers or clock gates out of the channels
(46 on one trial, the gated branches' roots among them, whose registers lie
in the channels) took setup on global routes to -40.8 ps. The trunks of
earlier releases ran along the row under the SRAMs. On release 1.6 the root
buffer was moved, the latest register of the block comes at 453.6 ps at SS,
and the top's own registers spread over 58.3 ps, over their 50 ps target
(README, section "Status").

No wire of the tree runs longer than 100 um between two of its cells
(``clock_buffer_distance``). In a trial without that bound an unbuffered
trunk of 177 um (half-perimeter) took 60 ps on the tree stage's estimate and
123 ps on global routes, where a detour of a fifth lengthened both its
resistance and its capacitance, and the SRAMs on that branch launched
160 ps behind the registers that capture their data (setup -34.7 ps on
global routes).

After routing the ECO stage splits leaves whose registers spread over more
than 45 um, and trims early leaves: a leaf of ``clk`` whose registers lead
the registers' mean at SS by more than 10 ps gets a buffer before them, and
hold is repaired again for the skew that this moves. Since release 1.4 each
trim buffer is sized, BUFx2 to BUFx12f, to land its leaf nearest the mean
(a BUFx4 put leaves that led by 10 to 20 ps up to 16 ps behind it in
release 1.3), a leaf that lags the mean by more than 12 ps gets a stronger
driver, and one still late behind a clock gate a stronger gate (ICGx2 to
ICGx5). In the build of release 1.4 that trimmed 71 leaves and made 39
drivers stronger. On one build, the same edits without the sizing left the
top's own registers over 70.9 ps at SS, against 59.4 ps with it. Setup and
hold are then repaired once more, since the edits move launch and capture
after the first repair. The history of the bound: with the stock skew bound of 30 ps release
1.1's own registers spread over 62.1 ps at SS (``make clock-report``), and
with 15 ps over 51.7 ps.

Those trims are judged on global-route estimates, since the splits leave
nets without wires. On the first tops closed at 909 ps (release 1.5) the
estimates read the early leaves' lead short: leaves that they put within
10 ps of the mean came 17 to 22 ps ahead of it once routed and extracted
(the bridge's, status and table-queue leaves), and the top's own registers
spread over 62.3 ps at SS. Since release 1.5 the ECO stage therefore judges
the leaves once more after its edits are routed and extracted
(``flow/burrow_fmc/eco_extracted.tcl``): a leaf that still leads the mean by
more than 5 ps first gets a weaker driver (down to BUFx3, which also draws
less power, and no weaker than keeps the leaf's clock pin slew within the
tree's 50 ps at SS: unbounded, gated leaves of 31 to 48 registers reached
97 ps and failed sign-off's 60 ps at TT), and only where that cannot land
it within the bound a trim
buffer, which is routed and then sized on its own extraction; a leaf that
lags by more than 12 ps gets a stronger driver or gate as before; and hold is
repaired where the moves took it under the margin. The bound is 5 ps there,
against 10 ps on the estimates, because the gated write-back leaves of the
table stand up to 27 ps behind the mean and out of reach of any driver or
gate size (every pair of ICGx1 to ICGx5 and BUFx2 to BUFx12f, tried on a
routed top, moved them by 2 ps at most), so the own registers keep within
50 ps only if the early side comes that much closer. In trials on the same layout the
round took the spread from 62.3 ps to 53.5 ps with a bound of 10 ps and
trims alone, and to 47.9 ps with the bound of 5 ps and weaker drivers first.
On release 1.5's build the estimates' pass trimmed 13 leaves and made 29
drivers stronger, the extracted round trimmed 81 more and sized 59 drivers,
and the own registers spread over 41.8 ps (runs/release_1_5.rst).

At the ECO the top also gives back power (``recover_power_percent``): every
path with setup slack beyond the margin takes smaller or slower cells. The
partitions drew 0.04 mW more each at 909 ps than in release 1.4 and the top's
clock trims 0.17 mW more, which took the block 0.07 mW over its 221.4 mW at
TT on one build. On release 1.5's build the recovery
resized 4,215 of the top's cells (2,192 to a smaller size, 1,564 to a
slower threshold voltage, 459 to a larger one where that saved more than it
cost); on a trial build it took the top's own logic from 4.41 to 4.15 mW at
TT. Setup and
hold are repaired after it as before. The partitions do not recover power:
there it spends the slack that the port budgets leave, and in a trial the
partition's changed views moved the top's placement until the top missed
setup by 123.8 ps on global routes in its fabric merge.

The partition's placed views cannot place a tree. Their clock pin is the
unbuffered clock net (643 fF) with no latency inside, and the top's first
tree on them drove that pin with a 1 ns slew and ran hold repair into its
buffer cap. The top is built on the routed partition's views only.

Routing and ECO
~~~~~~~~~~~~~~~

The top routes M2 to M7 through the shared stages. The reserved M7 tracks are
obstructions in the database, so the router keeps off them, and
``scripts/check_reserved_tracks.py`` holds every signal wire, via and patch of
the routed DEF to that (it fails on a copy with one wire moved onto a
reserved track).

Each reset pin has one port buffer, put in at the end of placement by
``flow/burrow_fmc/place_repair.tcl`` and held by ``dont_touch``. Port
buffering passes the reset pins by, and timing repair in placement removed
the buffer that timing-driven placement had put on ``rst_n``, which then met
both synchronizer flops and the ECO's bypass buffer bare. Every stage from
placement on writes the reset pins' loads to ``reports/STAGE.port_loads`` and
stops unless each drives exactly one buffer. ``flow/burrow_fmc/eco.tcl`` puts
one buffer between each reset pin's buffer and its synchronizer's bypass gate. In shift the raw core reset
reaches the reset-gated registers through that gate alone and missed hold at
FF by 1 ps, while the stages repair hold in func mode only. The ECO also
splits every clock leaf whose registers span more than 45 um (width plus
height) with a second buffer at the far half's centre, and repairs hold again
after it. Repair after the tree moves registers along their late paths, and
the worst such leaf had reached 118 ps of clock-pin slew at TT. The second
buffer is a copy of the leaf's driver fed from the same net, so the far half
keeps the tree's depth; only where a clock gate drives the leaf directly does
it follow the leaf.

The finish stage merges the GDS with the partition's own GDS in place of its
abstract. The views for the chip come from ``make handoff``, which the
partition's flow document describes.

Results
~~~~~~~

The routed figures come from the flow's own reports on the build of the
``make signoff`` run at 664fd23 (release 1.1: final database, the finish
stage's SPEF, the partitions' views and the table banks' typical-only model),
with the sign-off figures of the same run beside them. The flow's hold figure
includes the 19 ps that its sessions add at the partition pins.

=======================================  ==============  ===========================
Figure                                   Value           Note
=======================================  ==============  ===========================
Top cells after synthesis                15,297          Planned 15,000
Flops, clock gates                       6,314, 113
Hold-repair cells in the netlist         1,029           ``hold*`` instances, 468 on
                                                         the top's own registers
Instances after the ECO (with fill)      135,575
Setup WNS, TNS at SS, func               +67.9 ps, 0     Sign-off: +89.9 ps
Hold WNS at FF, func                     +9.1 ps         Sign-off: +8.9 ps
Hold WNS at SS, func                     +27.6 ps        Sign-off: +27.6 ps
Clock-pin slew at TT (sign-off)          36.6 ps         60 ps allowed; 22 leaves
                                                         split at the ECO
Router markers                           0
Signal shapes on reserved M7 tracks      0               Of 21,079 on M7
Static drop (sign-off)                   6.45 mV         0.92 % of 0.70 V;
                                                         1.5 % allowed
Stages to GDS                            about 2.5 min   8 threads, 2.0 GB at most
=======================================  ==============  ===========================

Repair on global routes is sensitive to small edits: a buffer added before
routing on a path that func mode does not time turned the same clock tree's
global-route repair from -3.7 ps into -328 ps with 13,899 hold buffers, so
such edits go in at the ECO.

Hand-off views
~~~~~~~~~~~~~~

The top's LEF is the layout tool's abstract with two layers redrawn by
``flow/handoff_lef.py``. M1 to M6 and M8 stay obstructed whole. M7 is
obstructed between the reserved tracks, and each reserved track keeps an
opening of 0.096 um, which is the 32 nm wire and 32 nm of spacing on either
side. Our own M7 shapes keep that spacing from the reserved tracks' blockages,
so nothing of ours lies inside an opening. The obstructions are 0.096 um wide,
and the kit asks 72 nm of spacing from metal that wide, which would close every
opening. So they carry a rule width of 0.032 um (``DESIGNRULEWIDTH``), and the
chip's router applies the minimum spacing to them. M9 is obstructed everywhere
except on the VDD and VSS straps, which are the supply pins.

``scripts/check_lef_tracks.py`` counts the M7 tracks on which a minimum-width
wire fits over the full height of the LEF and holds them against the tracks
that the routed DEF reserves with full-height blockages. It also checks the
outline, the whole-layer obstructions and that M9 is closed outside the pins
and open on them. On the routed top 2,838 of the 8,512 M7 tracks are open, the
same 2,838 that the top reserves, and none is missing or extra. The check fails
on the layout tool's plain abstract (no track open) and on the redrawn LEF
without the rule width (none open either).

``scripts/trial_route.tcl`` then routes over the LEF as the chip would. It
places the LEF as a block in a parent die, 3.456 um in from the west edge and
3.240 um up from the south edge, which is on the parent's site grid and puts
the block's M7 tracks on the parent's. Each reserved track gets a net with
its pins on the die's south and north edges, and the global and detailed
routers route all of them on M6 to M8. The check fails on any violation that
the detailed router counts or reports, and on any wire that is off M7, off its
own net's track or short of either pin. The global router runs without its
capacity limit, because a net on every reserved track overflows its gcells
and it then sends nets round over other tracks. On the routed top all 2,838
nets route with no violation and every wire on its own track, in 1.2 s.
``make trial-route-plain`` runs the same trial on the layout tool's plain
abstract and fails with 14,125 violations and every net off its track. In our
own tries it also failed with the openings narrowed by 8 nm on each side and
with every second track taken for a reserved one.

The top's Liberty against its own layout, with the partitions timed by their
hand-off Liberty, on ``build/burrow_fmc/final/burrow_fmc.odb`` from the
hand-off step of ``make signoff`` at commit 6a93d6b, in ps:

==============  ====================  ======  ======  =====  ======  ======  =====
Port            Arc                   SS      SS      SS     FF      FF      FF
                                      routed  model   diff   routed  model   diff
==============  ====================  ======  ======  =====  ======  ======  =====
evict0_valid    setup                 -6.9    -6.9    +0.0   -18.7   -18.8   -0.1
evict0_valid    hold                  212.5   212.5   +0.0   140.3   140.3   +0.0
fab_ready       setup                 35.0    35.0    +0.0   -8.2    -8.2    +0.0
fab_ready       hold                  215.2   215.1   -0.1   135.4   135.5   +0.1
ring_in_valid   setup                 293.2   293.4   +0.2   146.2   146.4   +0.2
ring_in_valid   hold                  49.7    49.7    +0.0   38.8    38.8    +0.0
evict0_ready    clock to output, max  843.5   843.5   +0.0   499.4   499.6   +0.2
evict0_ready    clock to output, min  522.8   522.7   -0.1   306.8   306.8   +0.0
fab_valid       clock to output, max  685.3   686.3   +1.0   379.5   380.0   +0.5
fab_valid       clock to output, min  620.6   620.4   -0.2   356.0   356.0   +0.0
ring_out_valid  clock to output, max  1218.0  1219.0  +1.0   652.1   652.9   +0.8
ring_out_valid  clock to output, min  1064.9  1064.6  -0.3   569.7   569.5   -0.2
==============  ====================  ======  ======  =====  ======  ======  =====

Every arc agrees within 1.0 ps, and the largest differences lie on the
pessimistic side. The arcs count from the clock port, so they include the
top's clock insertion delay of about 400 ps at SS. The same run read the
routed top at SS with +21.2 ps of setup and +40.6 ps of hold in func, on the
flow's extraction and the partitions' Liberty.

The hand-off's GDS check found that the finish stage's GDS drew every cell
that both the top and the partition use (133 standard cells and vias) twice,
because the merge read the partition's GDS into cells that the kit's GDS had
already filled. The merge now reads every file with KLayout's ``SkipNewCell``
conflict mode, which fills the DEF's empty cells and leaves drawn ones alone,
and each shared cell holds its shapes once, as in the partition's own GDS.
