Burrow-FMC integration notes
============================

Burrow-FMC is a hard block of 544.752 x 196.560 um on ASAP7, one per memory
quadrant. Its four ``fmc_slice`` partitions stand in a row along the south
edge, each above the eviction port of its own render-cache slice, and the
descriptor table, the fabric merge and the register-ring node fill a strip
along the north edge. The block is placed as one macro and connected, powered,
timed and tested at its own pins, which is what these notes cover. What the
ports do is given in the Burrow-FMC interface, and why the block is built the
way it is in the Burrow-FMC specification.

These notes go with release 1.6 (commit 0e08d67). The timing, clock, drop
and power figures in the body come from its make signoff run unless a
section names another run, and what changed from one
release to the next is under the "Changes in" sections below. The outline,
pins, supply straps and reserved tracks are release 1.0.1's, and their
figures come from the make signoff run at 6a93d6b (run record burrow_fmc 7);
the hand-off check ``abstract`` holds every pin shape of both LEFs to that
release.

Views
-----

Each level is built by make from the block's own checkout (see the README),
and ``make handoff`` then writes the views of both levels from the routed
databases, reads each one back in the tool that consumes it and lists them in
a manifest (Implementation flow, section "Hand-off views"). The chip needs the
top's views and, where it times the top's netlist, the partition's Liberty as
well, since the top's netlist instantiates ``fmc_slice``.

=========================  ==============================================================
View                       Content
=========================  ==============================================================
Layout database            ``burrow_fmc.odb`` and ``fmc_slice.odb``, each routed level in
                           the layout tool's own database, which OpenROAD cannot read
DEF                        ``burrow_fmc.def`` and ``fmc_slice.def``, the same layouts for
                           any other tool, read on the kit's LEF (the top also on the
                           partition's LEF)
GDS                        The top with the partitions' and the SRAMs' layout merged in
LEF                        Abstract of the top with its pins. M1 to M6 and M8 are blocked
                           whole, M7 is open on every reserved track and blocked between
                           them, and M9 is open on the VDD and VSS straps alone
Liberty, per corner        ``burrow_fmc_SS.lib``, ``burrow_fmc_TT.lib``, ``burrow_fmc_FF.lib``,
                           and the same three for ``fmc_slice``
Netlist                    Verilog of the routed top and of the routed partition, each
                           also with supply pins
SPEF                       One per level and corner, all three from one extraction
SDC, per mode and corner   ``burrow_fmc.func.SS.sdc``, ``burrow_fmc.func.FF.sdc`` (1.0 GHz),
                           ``burrow_fmc.func_1100.SS.sdc``, ``burrow_fmc.func_1100.FF.sdc``
                           (1.1 GHz), ``burrow_fmc.shift.SS.sdc``,
                           ``burrow_fmc.shift.FF.sdc`` (both grades), and the same six for
                           ``fmc_slice`` (section "Speed grades")
=========================  ==============================================================

The corners and what each model is meant for:

======  ======================  ===========================================================
Corner  Process, supply, temp   Use
======  ======================  ===========================================================
SS      slow, 0.63 V, 100 C     Setup in func and shift, hold as well
TT      typical, 0.70 V, 25 C   Power, static drop and clock-pin slew
FF      fast, 0.77 V, 0 C       Hold in func and shift
======  ======================  ===========================================================

The Liberty models are written in func mode only, from the func SDC without
its driving cells and uncertainty, because the chip applies its own. The
5 % timing derates stay in from release 1.2. A timer derates a model's delay
arcs but not its setup and hold arcs, which hold the block's own clock tree
and input paths, so without the derates those arcs read optimistic (up to
24 ps of hold at the eviction pins before release 1.2). Section "Timing
models" below gives how far each arc lies from flat timing.
There is no model for shift. Scan timing at the chip is done on the netlists
and SPEF with the shift SDC, as the block's own sign-off does.

Constraints
-----------

The hand-off SDC files are plain SDC, in ps and fF like the kit's Liberty,
and need nothing beyond the netlist and the Liberty models. Each holds the block's
clocks, uncertainty, derates, driving cells, loads, case analysis and
exceptions as our own constraints set them, with the clocks propagated,
because they describe the routed block.

Every port budget counts from the clock arrival at one register of the
block, which the file names with ``-reference_pin``, and not from the clock
port. That register is the one nearest the mean clock arrival of all
registers, so the budgets keep to the block's insertion delay as they did
when the block was closed. It is a different register at SS and at FF in
both modes of both levels, so there is one file per mode and corner, and the
two corners' files differ in the reference pins alone. Time SS with the
``.SS.sdc`` file and FF with the ``.FF.sdc`` file. Timing FF in func with the
SS file instead moves the top's port slacks by up to 2.1 ps and the
partition's by up to 0.24 ps. There is no TT file. The TT corner serves
power, drop and clock slew, for which the port budgets do not matter, so
either file can be used there.

The top's files are timed with the partition's Liberty of the same corner,
since the top's netlist instantiates ``fmc_slice``. ``make handoff`` times
every file on the hand-off netlist and SPEF of its corner and holds it
against our own SDC on the same files. In the run at 9366bcc, whose
netlists and SPEF are those of the make signoff run at 6a93d6b, every file gave
the same worst setup and hold slack as our own SDC to 0.01 ps, the same
counts of timed and unconstrained endpoints and the same slack through every
port (Implementation flow, section "Hand-off views", lists the figures).

The reference registers were picked on OpenSTA's delays, which sign-off's
timing uses too. A timer that computes other delays picks other registers
for our own SDC. In the layout tool's timer, for one, the partition's func
SDC gave 93.4 ps of setup slack at SS and its ``.SS.sdc`` file 91.5 ps, with
the same hold slack (a check by hand on the same build).

Speed grades
------------

The block comes in two speed grades on one die: 1.0 GHz and 1.1 GHz. The
layout, GDS, LEF, netlists and SPEF are the same for both, and the part is
sorted on the tester. Each grade is signed off on its own configuration
(1.0 GHz by ``signoff/fmc_slice.toml`` and ``signoff/burrow_fmc.toml``, the
sign-off of record; 1.1 GHz by ``signoff/fmc_slice_1100.toml`` and
``signoff/burrow_fmc_1100.toml``). For the chip the grades differ in the
core clock and in the port budgets that follow it:

====================  ============================  ============================
What                  1.0 GHz                       1.1 GHz
====================  ============================  ============================
``clk`` at SS         1,000 ps                      909 ps
Uncertainty           30 ps setup, 10 ps hold       30 ps setup, 10 ps hold
Eviction ports        400 ps in and out (40 %)      363.6 ps in and out (40 %)
Fabric port           500 ps in and out (50 %)      454.5 ps in and out (50 %)
Core scan ports       500 ps (half the period)      454.5 ps
Resets, crossings     bounded to 1,000 ps           bounded to 909 ps
``ring_clk``          4 ns, ring ports 1.8 ns       the same
Scan shift            10 ns, ports at 30 %          the same
SDC to time with      ``burrow_fmc.func.SS.sdc``,   ``burrow_fmc.func_1100.SS.sdc``,
                      ``.func.FF.sdc``              ``.func_1100.FF.sdc``
====================  ============================  ============================

Every other constraint is the same in both grades. The committed functional
SDC of each level reads the core period in ps from the variable
``CORE_PERIOD_PS`` (1000 or 909) and refuses to be read without it; the
hand-off SDC files are written from it by the timer with the period
resolved, so they need no variable. The shift files serve both grades.

The partition's budgets at 1.1 GHz are its eviction ports at 413.6 ps (the
top's 363.6 ps and 50 ps for the top's port buffer and wire) and its scan
ports at 454.5 ps; its other budgets are set by the top floorplan's wires and
stay as at 1.0 GHz (Implementation flow, section "Speed grades").

The Liberty models, the latency files beside them and the abstracts do not
depend on the grade: written again with the 1.0 GHz period, every model and
latency file of both levels holds the same text and the same numbers as the
hand-off's, which are written at 909 ps, to within 0.01 ps (``make
view-grades``, which ``make signoff`` runs; the largest difference in the
make signoff run at 0e08d67 was 0.12 fs, in the partition's FF model, the
timer's rounding). One set of views therefore serves both grades; time the 1.1 GHz
grade with the same ``.lib`` files and the ``func_1100`` SDC files.

Pins
----

Every signal pin lies on the die edge. The table is read from the final DEF of
the make signoff run at 6a93d6b, with positions along the edge in um (x from
the west edge, y from the south edge).

=================================================  ======  =========  ===================
Ports                                              Edge    Layer      Position (um)
=================================================  ======  =========  ===================
``evict0_*``                                       south   M5         7.548 to 128.652
``evict1_*``                                       south   M5         143.628 to 264.732
``evict2_*``                                       south   M5         279.708 to 400.812
``evict3_*``                                       south   M5         415.788 to 536.892
``fab_data``, ``fab_be``                           north   M5         122.604 to 422.124
``fab_valid``, ``fab_ready``, ``fab_addr``         north   M5         264.636 to 280.140
``clk``                                            north   M5         273.420
``rst_n``                                          north   M5         272.892
``scan_in[3:0]``                                   west    M4         12.540 to 20.316
``scan_in[7:4]``                                   west    M4         114.060 to 126.012
``ring_clk``                                       west    M4         132.876
``ring_rst_n``                                     west    M6         133.968
``scan_en``                                        west    M4         135.132
``test_mode``                                      west    M6         136.272
``scan_in[8]``                                     west    M4         137.388
``ring_in_valid``, ``ring_in_ready``,              west    M4 and M6  138.512 to 193.932
``ring_in_data``
``ring_out_valid``, ``ring_out_ready``,            east    M4 and M6  132.828 to 184.464
``ring_out_data``
``scan_out[8:0]``                                  east    M4 and M6  185.532 to 193.932
=================================================  ======  =========  ===================

Within each eviction port the data and byte enables of bytes 0 to 15 lie west
of the control pins (valid, ready, tile, sector, last) and those of bytes 16
to 31 east of them. Each pin sits straight under the partition pin that it
feeds, so a render-cache slice placed south of its own port can run its 319
wires straight north. On the west and east edges the ring's pins alternate
between M4 and M6. ``fab_data`` and ``fab_be`` carry bytes 0 to 31 west of the
centre and 32 to 63 east of it.

Supply
------

VDD and VSS are the block's only supplies. Their pins are the M9 straps, which
run north to south over the whole die. The table is read from the same DEF.

=======  =====  ========  ============  =====================  ======================
Net      Layer  Straps    Width (um)    Centres (um)           Extent (um)
=======  =====  ========  ============  =====================  ======================
VDD      M9     90        2.0           x = 6.08 + 6 k         y = 1.071 to 195.489
VSS      M9     91        2.0           x = 3.08 + 6 k         y = 1.071 to 195.489
=======  =====  ========  ============  =====================  ======================

The chip's grid should connect to every strap of both nets. Below M9 the block
carries its own M8 straps, single-track M7 straps and the partitions' grids,
as the Top level document of the implementation flow describes in section
"Power grid". The block was closed against half of the 3 % static drop per
rail inside the partitions and half in the top's own grid, fed at the M9
straps (Burrow-FMC specification, section "Power plan"). Whatever drop the
chip's own grid adds comes on top of that.

Sign-off measured the static drop at the typical corner with ideal supplies
on the top's M9 straps and on the partition's own M6 supply pins, in the make
signoff run at 0e08d67 (release 1.6), at 1.0 GHz and, in its own runs, at
1.1 GHz:

=========================  =====================  =====================  ==========================
Level and grade            VDD                    VSS                    Worst point
=========================  =====================  =====================  ==========================
``burrow_fmc``, 1.0 GHz    6.52 mV (0.93 %)       6.03 mV (0.86 %)       ``u_slice1``
``fmc_slice``, 1.0 GHz     2.96 mV (0.42 %)       3.02 mV (0.43 %)       An SRAM of ``u_store``
``burrow_fmc``, 1.1 GHz    6.80 mV (0.97 %)       6.29 mV (0.90 %)       ``u_slice1``
``fmc_slice``, 1.1 GHz     3.06 mV (0.44 %)       3.12 mV (0.45 %)       An SRAM of ``u_store``
=========================  =====================  =====================  ==========================

Both levels stay below the 1.5 % that each may use. The SRAMs' currents come
from their typical model, so these drops are estimates.

Power
-----

Sign-off runs the throughput workload on the final netlist with its
parasitics at the grade's clock (1.0 GHz in ``burrow_fmc`` and
``fmc_slice``, 1.1 GHz in the ``_1100`` configurations) and reports the
power at the typical corner. The workload is the same run of the bench in
both grades, so its activity per cycle is the same and only the clock
differs. The current
per rail is that power over the typical supply of 0.70 V, and it flows into
VDD and out of VSS alike.

===============================  =========  ===============  ============================
Level and mode                   Power      Current per      Run
                                            rail
===============================  =========  ===============  ============================
``burrow_fmc``, func, workload   222.40 mW  318 mA           make signoff at 0e08d67
                                                             (release 1.6), 1.0 GHz
``fmc_slice``, func, workload    37.40 mW   53.4 mA          the same, 1.0 GHz
``burrow_fmc``, 1.1 GHz          232.00 mW  331 mA           the same, 1.1 GHz
``fmc_slice``, 1.1 GHz           39.03 mW   55.8 mA          the same, 1.1 GHz
``burrow_fmc``, shift            not run
``burrow_fmc``, idle clocks      not run
===============================  =========  ===============  ============================

Sign-off counts each partition in the top's figure at the 37.40 mW of the
partition's own run, which leaves 72.80 mW for the top's own logic and table
at 1.0 GHz. Most of the power is in the SRAMs. They take 31.35 mW of the
partition's 37.40 mW, and the eight table SRAMs take 62.66 mW of the top's
own 72.80 mW (``make power-groups``).
Sign-off counts each SRAM at the power of the kit's model, which has typical
timing only, plus the 5 mW per macro that the Burrow-FMC specification takes
(section "Power plan"), so these figures are estimates. Power in shift, where
every flop toggles at 100 MHz, and with the clocks running and no traffic has
not been measured.

Reserved M7 tracks
------------------

M7 runs north to south with its tracks at x = 0.016 + 0.064 i um from the
block's west edge. Every track with ``i`` a multiple of three is kept for the
chip's own routes over the full height of the block and carries none of the
block's wires, vias or straps. The block's single-track M7 supply straps lie
on the other tracks, VSS on ``i = 3k + 1`` and VDD on ``i = 3k + 2``. How the
tracks are kept free is described in the Top level document of the
implementation flow, section "Reserved M7 tracks".

A chip route over the block must follow these rules:

* It runs on M7 alone, on a reserved track, north to south.
* It is one minimum wire wide (32 nm), so it keeps the 32 nm spacing to the
  straps and wires on the tracks beside it.
* It has no via inside the block's outline, since M6 and below belong to the
  block and M8 and M9 carry the block's supply grid.

The routed top reserves 2,838 of the 8,512 M7 tracks with a blockage over the
full die height. The hand-off LEF keeps M7 blocked between the reserved tracks
and leaves each one open over a width of 0.096 um, which is the 32 nm wire and
32 nm of spacing on either side. The blockages carry a rule width of 32 nm
(``DESIGNRULEWIDTH``), so the chip's router applies the minimum spacing to
them and not the 72 nm that metal of their real width would ask for. The
hand-off's track check holds the open tracks of the LEF against the blockages
of the routed DEF. In the make signoff run at 6a93d6b it found the same 2,838
tracks in both, none reserved but closed and none open but not reserved.

We have also routed over the LEF, as the chip's router would. ``make handoff``
places the LEF as a block in a parent die of 551.664 x 203.040 um, with the
block's corner at (3.456, 3.240) um. That spot lies on the parent's site grid
and puts every M7 track of the block on a track of the parent. Each of the
2,838 reserved tracks gets a net with one pin on the die's south edge and one
on its north edge, both on that track, so every net has to cross the full
height of the block. The nets cover every reserved track, from the outermost
ones at x = 0.016 and 544.720 um to the 53 over each channel between the
partitions (131.004 to 141.264 um, for example) and those over the partitions
and the north strip. The layout tool's global and detailed routers route them
all at once on M6 to M8. The global router needs a layer in each direction,
and M6 and M8 are closed over the block, so M7 is the only way across. The
check then reads back every wire and passes only if the detailed router leaves
no violation and each net runs on M7 alone, on its own track, from pin to pin.
The same trial on the layout tool's plain abstract, in which M7 is closed
whole, is ``make trial-route-plain``, and it must fail.

=============================  ===============  ==========================================
Trial route, 2,838 nets        Hand-off LEF     Layout tool's plain abstract
=============================  ===============  ==========================================
Violations left                0                14,125 (2,825 shorts and 11,300 minimum
                                                steps, all on M8)
Wires off their own track      0                8,566, on every net
Vias                           0                5,702
Route time (4 threads)         1.2 s            132 s
Result                         pass             fail
=============================  ===============  ==========================================

Both runs were made at commit 72cf411 on the build of the make signoff run at
6a93d6b. On the plain abstract the router takes every net but the two
outermost over the block on M8, through the obstruction, and those two go
round the block's ends. With its own capacity limit the global router counts
a net on every reserved track as more than the block's M7 can carry. With all
2,838 nets it ends with congestion, and with the 50 at the west end alone it
sent 32 of them over other reserved tracks, with jogs on M6 and M8 in the
margins south and north of the block, which the detailed router followed
without a violation. The trial therefore runs the global router without a
capacity limit and leaves the tracks to the detailed router, which found room
for every net. A chip that fills most of the reserved tracks over a stretch of
the block should expect its global router to need the same.

Clocks
------

``clk`` (1.0 GHz or 1.1 GHz in func, by speed grade) enters at the centre of the north edge and
``ring_clk`` (250 MHz in func) on the west edge, and in shift both run at
100 MHz. Their relation, uncertainty and port budgets are given in the
Burrow-FMC specification, section "Clocks and resets". Each port budget is
counted from the mean clock arrival at the block's registers, so the chip must
balance its own registers on these ports against the insertion delay below.

``make clock-report`` measures it on the final netlists and SPEF with
``scripts/clock_report.tcl`` in OpenSTA, one run of ``sta`` for each level and
corner. At the top the partitions are read as their own netlist and SPEF, so
every figure runs from the top's clock port, and the partitions' registers and
SRAMs appear beside the top's own. Each figure is the rising edge's arrival
with the port driven by the SDC's driving cell, extracted wires and no
on-chip-variation derate. Skew is the latest minus the earliest arrival over
all registers of the clock, partitions included. The spare flops are listed
apart and left out of the skew. ``make spare-clocks``, a step of make
signoff, fails unless each of them lies within its level's register window
(the top's own registers for the top's spare flops, the partitions'
registers for the partitions'). The figures below come from ``make
clock-report`` in the make signoff run at 0e08d67 (release 1.6),
whose output is kept in ``runs/clocks.txt``. The clock tree does not depend on the speed
grade.

.. list-table:: Insertion delay and skew at the top's clock ports, ps
   :header-rows: 1
   :widths: 20 30 16 16 16

   * - Clock
     - Sinks
     - SS
     - TT
     - FF
   * - ``clk``
     - Top's own registers (6,066)
     - 393.7 to 452.0
     - 292.9 to 338.7
     - 234.1 to 279.0
   * - ``clk``
     - Partition registers (4 x 7,288)
     - 397.6 to 453.6
     - 291.0 to 329.7
     - 230.0 to 263.0
   * - ``clk``
     - Table SRAMs (8)
     - 396.8 to 437.8
     - 293.7 to 328.9
     - 235.3 to 268.7
   * - ``clk``
     - Partition SRAMs (16)
     - 331.4 to 366.2
     - 244.0 to 265.1
     - 194.7 to 210.5
   * - ``clk``
     - ``u_slice0`` to ``u_slice3`` clock pins
     - 222.2 to 245.6
     - 165.8 to 181.2
     - 134.4 to 145.9
   * - ``clk``
     - Spare flops of the top (42) and of the partitions (4 x 25), held to
       their register windows
     - 395.6 to 438.5, 402.0 to 447.6
     - 299.4 to 330.1, 295.2 to 325.3
     - 238.8 to 271.2, 234.4 to 258.9
   * - ``clk``
     - Skew, all registers
     - 59.8
     - 47.7
     - 48.9
   * - ``ring_clk``
     - Registers (571)
     - 169.3 to 183.2
     - 124.8 to 136.8
     - 99.6 to 110.5
   * - ``ring_clk``
     - Skew, all registers
     - 13.9
     - 12.0
     - 10.8

The top's own registers lie within 58.3 ps of each other at SS, 8.3 ps over
the 50 ps target (release 1.5: 41.8 ps), and the partitions' registers within
56.0 ps, and every register of ``clk`` lies within 59.8 ps. The late end of
the top's own registers is a few leaves of two gated branches (README,
section "Status"). The top balances each partition at FF, where its registers'
mean lands on the mean of the top's own (Top level document of the
implementation flow, section "Clock tree"), so the four partition clock pins
lie 11.5 ps apart at FF and up to 23.4 ps apart at SS. ``u_sliceN`` pins are timed at the input of the
partition's root clock buffer (``clkbuf_0_clk``), which is the only cell on
the partition's clock port. A partition clocks its SRAMs from the tree's root
net, so they are reached ahead of its registers. The top hangs each table
SRAM on a buffer of its own beside a leaf, which puts the table among the
top's registers. Every spare flop lies inside its register window at every
corner, so a metal change can use any of them as a register without a skew
beyond the registers' own.

A partition on its own, from its ``clk`` pin:

.. list-table:: Insertion delay and skew of ``fmc_slice``, ps
   :header-rows: 1
   :widths: 20 30 16 16 16

   * - Clock
     - Sinks
     - SS
     - TT
     - FF
   * - ``clk``
     - Registers (7,288)
     - 190.9 to 224.2
     - 137.6 to 162.9
     - 106.3 to 129.0
   * - ``clk``
     - SRAMs (4)
     - 124.6 to 136.7
     - 90.6 to 98.4
     - 71.0 to 76.5
   * - ``clk``
     - Spare flops (25), held to the registers' window
     - 195.2 to 218.2
     - 141.8 to 158.5
     - 110.7 to 124.9
   * - ``clk``
     - Skew, all registers
     - 33.3
     - 25.3
     - 22.7

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low,
asserted asynchronously and released inside the block through synchronizers
of their own clock. Each must be held low for at least 20 ns (five
``ring_clk`` periods), with both clocks running, and ``scan_en`` and
``test_mode`` must be low whenever the block runs in func mode.

At power-up the chip should hold both resets low while the clocks start, then
release them in either order. The block is then ready as follows.

==========================================  =======================================
Event after the rise of                     At most
==========================================  =======================================
``rst_n``: eviction ports take writes       4 ``clk`` cycles
``rst_n``: table swept, credits granted     270 ``clk`` cycles
``ring_rst_n``: ``ring_in_ready`` high      4 ``ring_clk`` cycles
==========================================  =======================================

A reset of one domain alone is allowed at any time. What each reset clears,
and the registers that software sets up afterwards (``DESC_BASE`` before any
descriptor is written), are given in the Burrow-FMC interface, sections
"Resets" and "Register ring".

Scan
----

In shift ``scan_en`` and ``test_mode`` are high and both clocks run at
100 MHz. ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and
``ring_rst_n`` act directly and must be held high, and ``scan_en`` opens every
clock gate. Every flop is a scan flop except the four of the reset
synchronizers.

Chain ``k`` (0 to 7) enters at ``scan_in[k]``, passes chain ``k`` of
``u_slice0``, ``u_slice1``, ``u_slice2`` and ``u_slice3`` in that order, then
its share of the top's own core flops, and leaves at ``scan_out[k]``. Chain 8
holds the ring domain alone. Each scan flop has only an inverted output, so a
chain of odd length inverts the pattern. The lengths come from the chain
reports (``build/LEVEL/reports/scan_chains.rpt``) of the make signoff run at
0e08d67, and the scan-shift check of the same run passed all nine chains with
4,466 shift cycles.

=======  ==============  ===============  ============  ===========  ===========  =======  ========
Chain    In              Out              Shift clock   Partition    Top's own    Length   Output
=======  ==============  ===============  ============  ===========  ===========  =======  ========
0        ``scan_in[0]``  ``scan_out[0]``  ``clk``       4 x 911      758          4,402    true
1        ``scan_in[1]``  ``scan_out[1]``  ``clk``       4 x 911      758          4,402    true
2        ``scan_in[2]``  ``scan_out[2]``  ``clk``       4 x 911      758          4,402    true
3        ``scan_in[3]``  ``scan_out[3]``  ``clk``       4 x 911      758          4,402    true
4        ``scan_in[4]``  ``scan_out[4]``  ``clk``       4 x 911      758          4,402    true
5        ``scan_in[5]``  ``scan_out[5]``  ``clk``       4 x 911      758          4,402    true
6        ``scan_in[6]``  ``scan_out[6]``  ``clk``       4 x 911      758          4,402    true
7        ``scan_in[7]``  ``scan_out[7]``  ``clk``       4 x 911      758          4,402    true
8        ``scan_in[8]``  ``scan_out[8]``  ``ring_clk``                569          569      inverted
=======  ==============  ===============  ============  ===========  ===========  =======  ========

Changes in release 1.1
----------------------

Release 1.1 rebuilt the layout of both levels on the same RTL, outline and
floorplan. For the chip:

* The outline, every pin shape and each layer's blockages of both LEFs are
  those of release 1.0.1. The hand-off check ``abstract`` holds the LEFs to a
  listing of release 1.0.1's (``tests/cases/abstract``), and passed in the
  make signoff run at 664fd23. It fails on a copy with one pin moved.
* The netlists hold far fewer hold-repair cells (top 1,029, each partition
  781), and use the kit's hold cells ``HB1xp67`` to ``HB4xp67``, so a chip
  flow that bars the weak ``xp`` cells must leave these in place.
* The Liberty arcs moved. The table gives the hand-off's arcs check on its
  reference pins (the model at the SDC's load and the port's driving cell),
  release 1.0.1 against release 1.1, in ps.

==============  ===========================  ================  ================
Pin             Arc                          SS: 1.0.1, 1.1    FF: 1.0.1, 1.1
==============  ===========================  ================  ================
evict_valid     partition, setup             116.3, 124.3      59.0, 60.7
evict_valid     partition, hold              86.5, 80.4        60.3, 58.8
desc_rsp_valid  partition, setup             -46.7, -32.9      -44.5, -41.0
egr_valid       partition, clock to output   400.2, 405.9      221.4, 224.3
evict0_valid    top, setup                   -6.9, -25.5       -18.8, -38.2
evict0_valid    top, hold                    212.5, 232.3      140.3, 159.7
fab_ready       top, setup                   35.0, -83.8       -8.2, -55.3
fab_ready       top, hold                    215.1, 263.0      135.5, 159.0
ring_in_valid   top, setup                   293.4, 172.6      146.4, 95.5
ring_in_valid   top, hold                    49.7, 131.1       38.8, 72.4
evict0_ready    top, clock to output (max)   843.5, 763.1      499.6, 460.9
fab_valid       top, clock to output (min)   620.4, 543.7      356.0, 316.7
ring_out_valid  top, clock to output (max)   1219.0, 1127.8    652.9, 593.7
==============  ===========================  ================  ================

Over every pin and every entry of the tables (``scripts/compare_liberty.py``
on the two hand-off sets), the partition's eviction inputs moved by -33.4 to
+9.2 ps in hold and -14.9 to +99.2 ps in setup at SS, mostly from the hold
cells behind their port buffers, and its outputs by -9.3 to +12.9 ps. At the
top the arcs follow the new clock trees: ``clk`` now reaches the top's own
registers at a mean of 388.6 ps at SS, and ``ring_clk`` its registers 40 to
60 ps later than before (198.5 to 226.2 ps at SS), which moves the ring
port's arcs by up to 120 ps at SS.

Changes in releases 1.2 and 1.2.1
---------------------------------

Release 1.2 rebuilt the layout of both levels with spare cells in the base
layers (spare cells page). The outline, every pin shape and each layer's
blockages of both LEFs are release 1.0.1's, and the hand-off check
``abstract`` passed in the make signoff runs at 02a9ce5 and fc67618. The
netlists now hold cells named ``spare_*`` with their inputs tied low and
their outputs open, and a chip flow must keep them (no removal of unloaded
cells). The spare flops ``spare_*_flop`` are clock sinks of ``clk`` and are
on no scan chain.

Release 1.2.1 changes the top in metal alone. For the chip:

* The masks that change are the top's metal and via layers only: M2 to M7
  and V1 to V6 (``make compare-gds-base``, 195 s). M1, V0 and every base layer
  are release 1.2's.
  The partition and both LEFs are release 1.2's, byte for byte.
* The change uses 30 spare cells of groups 12, 13, 14, 25, 26, 27 and 28
  (``runs/release_1_2_1.rst`` lists each with its distance), and 77 nets
  change.
* The Liberty arcs of the top that moved by more than 1 ps, from release 1.2
  to 1.2.1 (``scripts/compare_liberty.py`` on the two hand-off sets):

====================  ==================  ==============  ==============
Pins                  Arc                 SS (ps)         FF (ps)
====================  ==================  ==============  ==============
``clk``               minimum period      +55.6           0
``ring_out_*``        clock to output     +0.8 to +3.0    +0.5 to +1.5
``ring_out_ready``    setup               +9.3            +5.3
``ring_out_valid``    clock to output     +1.1            +0.7
``scan_out*``         clock to output     0 to +2.1       0 to +1.1
====================  ==================  ==============  ==============

Every other arc moved by less than 1 ps, and the eviction and fabric ports'
arcs not at all. The minimum period follows the new carry paths of the error
counts (worst setup +26.9 ps at SS).

Changes in release 1.3
----------------------

Release 1.3 lays out both levels again from release 1.2.1's RTL (release
page). For the chip:

* The base layers and the lower metals change. Against release 1.2.1's top
  GDS, 26 of the 46 layers differ (``make compare-gds`` on the two releases'
  GDS): the base layers (Active, Gate, GCut, LIG, LISD, SDT, the LVT and SLVT
  marks and the well and substrate labels), V0 to V6 and M1 to M7. M8, M9, V7, V8, the fin, well and boundary layers
  and the pin layers of M4, M5, M6 and M9 are unchanged.
* Both LEFs keep release 1.0.1's outline, every pin shape and each layer's
  blockages (hand-off check ``abstract``, which passed in the make signoff
  run at 2e0cf5d).
* The clock trees are new. ``clk`` reaches the block's registers later: the
  top model's ``max_clock_tree_path`` rose from 493.8 to 614.1 ps at SS and
  from 350.4 to 404.1 ps at FF, and the partition model's from 244.1 to
  291.1 ps at SS. The partitions' registers now land on the top's own at FF
  (flow document of the top). The eviction inputs' hold arcs rose with them
  by 50 to 135 ps at SS and 26 to 63 ps at FF, and their setup arcs fell by
  8 to 199 ps at SS. ``fab_ready``'s setup arc fell by 108.1 ps at SS and its
  hold arc rose by 23.7 ps. The clock-to-output arcs of ``fab_*`` moved by
  -178 to +90 ps at SS, and ``clk``'s minimum period fell from 967.8 to
  832.8 ps at SS.
* ``ring_clk``'s trees moved little (``max_clock_tree_path`` +5.5 ps at SS),
  but its minimum period rose from 1,011.3 to 1,231.7 ps at SS (the clock
  runs at 4 ns), ``ring_in_ready``'s clock to output by 196 ps and the
  ``ring_out_*`` outputs' by -246 to +269 ps at SS, all well inside the
  ring's 1.8 ns budget.
* The spare cells stand in new places: 46 groups of 13 at the top (four rows
  each, two of them at the error counts of ``u_status``) and 25 in each
  partition. ``runs/spare_places.txt`` lists each group's place
  (``scripts/spare_places.py``). The spare flops are now clocked from the
  nearest free-running leaf through buffers named ``clkbuf_spare_NN_flop``
  (with a suffix for each stage of a chain), and they remain off the scan
  chains.

The arcs come from ``scripts/compare_liberty.py`` on the hand-off sets of the
make signoff runs at fc67618 and 2e0cf5d.

Changes in release 1.4
----------------------

Release 1.4 lays out both levels again from release 1.3's RTL, with each
spare flop clocked inside its level's register window (release page). For
the chip:

* The base layers and the lower metals change again. Against release 1.3's
  top GDS, 26 of the 46 layers differ (``make compare-gds`` with release
  1.3's GDS as ``BASE_GDS`` and release 1.4's as ``NEW_GDS``, 766 s). They
  are the base layers (Active, Gate, GCut, LIG, LISD, SDT, the LVT and SLVT
  marks and the well and substrate labels), V0 to V6, M1 to M7 and the M1
  and M2 pin layers. M8, M9, V7, V8, the fin, well, select, boundary and
  die area layers, the label and pin layers of M4, M5, M6 and M9 and the two
  unnamed layers 31/0 and 32/0 are unchanged.
* Both LEFs are release 1.3's byte for byte, so they keep release 1.0.1's
  outline, every pin shape and each layer's blockages. The hand-off check
  ``abstract`` passed in the make signoff run at f250233, with the
  partition's 678 pins and 10 blockage layers and the top's 2,007 pins and
  13 blockage layers.
* The spare flops no longer set the models' clock tree paths. Taken at the
  first entry of each table (zero input transition, rise), the partition
  model's ``max_clock_tree_path`` fell from 229.77 to 201.26 ps at SS and
  from 143.16 to 126.65 ps at FF, and the top's from 556.23 to 458.91 ps at
  SS and from 352.78 to 267.66 ps at FF. In release 1.3 a spare flop set
  both. Now a register of ``u_ingress`` sets the partition's and the table
  SRAM ``u_table.g_bank[6]`` the top's. ``min_clock_tree_path`` is set, as
  before, by an SRAM of ``u_store`` in the partition (114.90 to 114.70 ps
  at SS, 71.86 to 71.69 ps at FF) and through a partition clock pin at the
  top (333.75 to 327.82 ps at SS, 208.64 to 198.06 ps at FF). Counted as in
  the release 1.3 section, by each table's largest entry, the partition's
  ``max_clock_tree_path`` fell from 291.1 to 261.1 ps and the top's from
  614.1 to 523.9 ps at SS.
* The eviction inputs' arcs moved with the new trees. At the top their hold
  arcs moved by -24.1 to +22.6 ps at SS and -19.6 to +5.2 ps at FF, and
  their setup arcs by -31.7 to +90.1 ps at SS and -10.3 to +57.7 ps at FF.
  In the partition hold moved by -39.0 to +12.3 ps at SS and -18.8 to
  +7.2 ps at FF, and setup by -39.6 to +65.7 ps at SS and -21.3 to +33.0 ps
  at FF. ``fab_ready``'s setup arc fell by 18.3 ps at SS and rose by 8.2 ps
  at FF, and its hold arc rose by 41.8 ps at SS and fell by 0.3 ps at FF.
  The clock-to-output arcs of ``fab_*`` moved by -117.6 to +139.8 ps at SS
  and -63.3 to +67.3 ps at FF. ``clk``'s minimum period at the top fell
  from 832.8 to 805.1 ps at SS and rose from 547.6 to 552.5 ps at FF, and
  the partition's rose from 853.3 to 872.0 ps at SS.
* ``ring_clk``'s tree is faster. Its ``max_clock_tree_path`` fell by
  22.7 ps and its ``min_clock_tree_path`` by 17.8 ps at SS (largest table
  entries), and its minimum period fell from 1,231.7 to 955.4 ps at SS (the
  clock runs at 4 ns). ``ring_in_ready``'s clock to output fell by 213.8 ps
  at SS, the ``ring_out_*`` outputs' moved by -330.8 to +253.2 ps,
  ``ring_out_ready``'s setup arc fell by 160.5 ps and its hold arc rose by
  50.4 ps, and the ``ring_in_*`` inputs' setup arcs moved by -32.8 to
  +48.4 ps and their hold arcs by -38.7 to -2.1 ps. The largest
  clock-to-output entry of the ring's outputs is now 1,277.6 ps at SS, far
  inside the 2.17 ns that the ring's port budget leaves the block
  (Burrow-FMC specification, section "Port budgets").
* The spare cells keep their number, 46 groups of 13 at the top and 25 in
  each partition (``scripts/spare_places.py`` on each level's final DEF of
  both releases). The partition's groups stand where they stood in release
  1.3. The top's were placed again with its new layout, and 39 of its 46
  places are new. ``runs/spare_places.txt`` lists each group's place.
* Each spare flop is now clocked through a buffer chain of its own, tapped
  from the free-running tree above the leaves and sized so that the flop
  lies inside its level's register window at SS, TT and FF (Spare cells and
  metal changes, section "Spare groups"). A metal change can therefore use
  any spare flop as a register without a clock skew beyond the registers'
  own (section "Clocks" above). The chains are clock buffers named
  ``clkbuf_spare_NN_flop``, with a suffix for each further stage. Each
  partition holds 27 of them, BUFx2 to BUFx8, and the top 102, BUFx2 to
  BUFx12f, where release 1.3 had 25 and 73, all BUFx6f. A chip flow must
  keep them at their sizes, because each size sets where its flop lands in
  the window. The spare flops remain off the scan chains.

The arcs come from ``scripts/compare_liberty.py`` on the hand-off sets of the
make signoff runs at 2e0cf5d and f250233, both levels at SS and FF.

Changes in release 1.5
----------------------

Release 1.5 adds the 1.1 GHz grade (section "Speed grades") and lays out
both levels again from the same RTL, closed at 909 ps (release page). For
the chip:

* The base layers and the lower metals change again. Against release 1.4's
  top GDS, 26 of the 46 layers differ (``make compare-gds`` with release
  1.4's GDS as ``BASE_GDS`` and that of release 1.5's make signoff build at
  07b3656 as ``NEW_GDS``; 966 s on two threads): the base
  layers (Active, Gate, GCut, LIG, LISD, SDT, the LVT and SLVT marks and the
  well and substrate labels), V0 to V6, M1 to M7 and the M1 and M2 pin
  layers, the same set as in release 1.4. M8, M9, V7, V8, the fin, well,
  select, boundary and die area layers, the label and pin layers of M4, M5,
  M6 and M9 and the two unnamed layers 31/0 and 32/0 are unchanged.
* Both LEFs keep release 1.0.1's outline, every pin shape and each layer's
  blockages: the hand-off check ``abstract`` passed on release 1.5's layout,
  with the partition's 678 pins and 10 blockage layers and the top's 2,007
  pins and 13 blockage layers.
* The functional SDC of each level takes the core period from
  ``CORE_PERIOD_PS``; the hand-off adds ``LEVEL.func_1100.SS.sdc`` and
  ``LEVEL.func_1100.FF.sdc``, and the 1.0 GHz files hold the same
  constraints as release 1.4's.
* The Liberty arcs moved with the new layout (``scripts/compare_liberty.py``
  on the hand-off sets of release 1.4's and release 1.5's make signoff
  builds, largest table entries). At the top ``clk``'s
  ``max_clock_tree_path`` fell from 523.9 to 514.5 ps at SS and from 314.8
  to 311.2 ps at FF, its ``min_clock_tree_path`` from 388.2 to 383.0 ps at
  SS, and its minimum period rose from 805.1 to 843.7 ps at SS (552.5 to
  587.1 ps at FF), inside the 909 ps of the faster grade. The eviction
  inputs' setup arcs moved by -58.2 to +168.9 ps at SS and -30.8 to
  +77.1 ps at FF, their hold arcs by -51.7 to +38.0 ps at SS and -16.0 to
  +17.9 ps at FF; ``fab_ready``'s setup arc rose by 10.9 ps at SS and its
  hold arc fell by 26.1 ps; the ``fab_*`` clock-to-output arcs moved by
  -61.2 to +221.2 ps at SS and -25.9 to +105.0 ps at FF. In
  the partition ``max_clock_tree_path`` fell from 261.1 to 256.5 ps at SS,
  ``min_clock_tree_path`` from 171.1 to 151.4 ps, and the minimum period
  from 872.0 to 805.3 ps at SS.
* The spare cells (``scripts/spare_places.py`` on each level's final DEF of
  both releases): the partition's plan now gives 24 groups of 13 cells, one
  fewer than release 1.4's 25, since its synthesis at 909 ps moved its
  placement; 12 stand where release 1.4 had them and the others within
  2.6 um of a release 1.4 place. The top plans its groups anew (bands from
  the top down, each stretch by its own logic, each pin counted 4.5 um along
  its edge): 45 groups, one fewer than release 1.4's 46, 3 of them at a
  release 1.4 place. ``runs/spare_places.txt`` lists each group's place.
  Four of the top's spare flops (``spare_00``, ``spare_01``, ``spare_29``
  and ``spare_36``) take one clock stage more beside the flop
  (``clkbuf_spare_NN_flop_extra``, BUFx3), which lands them inside the
  top's register window at SS; like every chain stage, a chip flow must
  keep it at its size.
* The top's clock tree is cut anew. Beside the trim buffers of release 1.4
  (``clkbuf_trim*``), the ECO now sizes leaf drivers on the extracted wires,
  so leaf drivers come in BUFx3 to BUFx12f and trims where a weaker driver
  could not land a leaf. A chip flow must keep the clock cells at their
  sizes, as before.

Changes in release 1.6
----------------------

Release 1.6 changes the RTL at both levels and lays both out
again (release page). For the chip:

* What the ports do changes in four places, all given in the Burrow-FMC
  interface: a flush writes out every open tile with state ``FLUSHED`` and
  leaves it open (section "Flush"), a ring reset alone aborts no flush and
  clears no ``ARM``, a mask-only stream with a victim on every update runs at
  most 4.25 cycles per write, and the write-back buffer keeps four staggered
  streams' lines whole (section "Update"). A chip's software that reads a
  ``FLUSHED`` descriptor after ``DONE`` should take the tile as written so
  far, not as closed.
* The two flops of each of the bridge's synchronizers of the other domain's
  reset (``u_bridge.u_core_reset_sync`` and ``u_bridge.u_ring_reset_sync``)
  have no reset. They stay scan flops, and the reset pins' 20 ns minimum
  covers their settling at power-up.
* The netlists, the placement and the clock trees of both levels are new,
  and so are the spare groups (25 in the partition, 42 at the top,
  ``runs/spare_places.txt``). Some spare flop chains have a stage halfway
  along their wire or beside the flop (``clkbuf_spare_NN_flop_extra*``); like
  every chain stage, a chip flow must keep it at its size and place. Both
  LEFs keep release 1.0.1's outline, every pin shape and each layer's
  blockages (the hand-off check ``abstract`` passed in the release's make
  signoff). The GDS and the Liberty arcs were not compared with release
  1.5's.

Timing models
-------------

``make view-arcs`` times every arc of the top's hand-off Liberty at its ports
once on the model and once flat, through the top's netlist and each
partition's netlist and SPEF read under its instance, with the same SDC and
derates, at both speed grades. In the make signoff run of release 1.6
(commit 0e08d67), 2,001 ports gave 8,006 values for each corner, and the
summaries of the two grades are the same, so the one below holds for both.
Those that differ by more than 1 ps are summed up here by port group
(``scripts/view_arcs_summary.py``), as the model's value minus flat
timing's, in ps.

====================  ======================  ========  ========  ===============  ====================================
Ports                 Arc                     Corner    Values    Difference       For a chip that times on the model
====================  ======================  ========  ========  ===============  ====================================
``evict*``            hold                    SS        2,544     +2.2 to +9.5     Pessimistic (asks more hold)
``evict*``            hold                    FF        2,544     +1.7 to +8.0     Pessimistic
``evict*``            setup                   SS        2,544     -2.1 to +7.5     Up to 2.1 ps optimistic
``evict*``            setup                   FF        2,537     -2.4 to +3.7     Up to 2.4 ps optimistic
``evict*_ready``      clock to output, max    SS        2         +1.2             Pessimistic
``evict*_ready``      clock to output, min    SS, FF    8, 8      +1.3 to +2.1     Up to 2.1 ps optimistic for hold
``fab_*``             clock to output, max    SS        367       +1.0 to +1.4     Pessimistic
``ring_in*``          hold                    SS, FF    2, 1      +1.1 to +9.2     Pessimistic
``ring_in*``          setup                   SS, FF    3, 3      +2.4 to +4.8     Pessimistic
``ring_out_*``        clock to output, max    SS, FF    45, 2     +1.0 to +1.4     Pessimistic
``scan_in*``          hold                    SS, FF    16, 16    +2.4 to +2.9     Pessimistic
``scan_in*``          setup                   SS, FF    16, 16    -2.3 to -2.0     Up to 2.3 ps optimistic
``scan_out*``         clock to output, max    SS        6         +1.0 to +1.1     Pessimistic
====================  ======================  ========  ========  ===============  ====================================

Every other arc lies within 1 ps of flat timing. Up to release 1.1 the
models were written without derates, and their hold arcs at the eviction
inputs read up to 24.3 ps optimistic (flow document, section "Hold
repair"). The full lists stand in ``build/view-arcs/report_SS.txt`` and
``report_FF.txt`` after the run.

Known limits
------------

Both levels give ``SIGNOFF PASS`` at both speed grades in the make signoff
run at 0e08d67 (release 1.6) and in its ``--release`` runs, and no sign-off
item is pending. The integration should still allow for these limits.

=========================  =====================================================  ===========================
Limit                      What it means for the chip                             Source
=========================  =====================================================  ===========================
SRAM model                 ``fakeram_256x64`` has one typical model for every     Kit
                           corner, so each arc through an SRAM at SS and FF,
                           and the SRAMs' power and drop, are estimates
One extraction             The three SPEF files of each level are the same        Kit
                           file, and the corners differ by their Liberty alone
Partition Liberty arc      ``evict_valid`` asks for 6.6 ps more setup and 10.1    Hand-off arc check of make
                           ps more hold at SS (4.3 and 6.7 ps at FF) than the     signoff at 6a93d6b
                           routed partition, because the view writer times
                           ``A1`` and ``A3`` of one AO32 on that net as
                           switching together. Pessimistic, and within 0.2 ps on
                           every other port (Flow, section "Hand-off views")
Hold repair                The routed top holds 2,093 hold-repair cells and       Final netlists of make
                           each partition 531, most of them the kit's HB1xp67     signoff at 0e08d67,
                           to HB4xp67. Sign-off reads +9.2 ps in the partition    ``make hold-cells``
                           and +10.3 ps at the top at FF, and flat timing
                           +9.2 ps in func and shift
Partition pin model        The top's own model is at most 2.4 ps optimistic for   ``make view-arcs`` in
                           setup and 2.1 ps for hold at a port (section "Timing   make signoff at 0e08d67
                           models"). A chip flow should keep that much margin
                           at the eviction ports
Top clock skew             ``clk`` reaches the top's own registers over 58.3 ps   ``make clock-report`` in
                           at SS, 8.3 ps over the target of 50 ps, and every      make signoff at 0e08d67
                           register of the block over 59.8 ps (target 75).
                           Sign-off's clocks check passes
Setup at 1.1 GHz           +64.0 ps in the partition, +81.7 ps at the top and     make signoff at 0e08d67
                           +78.3 ps in flat timing at SS at 909 ps. At 1.0 GHz
                           the partition keeps +118.6 ps, within 10 ps of
                           release 1.0.1's +121.4
Surviving mutants          Mutant 21 survives at the top (29 of 30 and 20 of 20   make signoff at 0e08d67,
                           caught). It does not change what a port can show and   make mutant-proofs
                           is proved equal to the design (Sign-off and own
                           checks, section "Surviving mutants")
Chip routing               A trial route over the top's LEF put a net on each     ``make handoff`` at 72cf411
                           of the 2,838 reserved M7 tracks, from pin to pin       on the build of 6a93d6b
                           across the block, and the layout tool's routers left   and in make signoff at
                           no violation and no wire off its track. The global     35ec1d1, and own tries
                           router needed its capacity limit lifted. Not run:
                           the M9 supply pins, signals on other layers, a
                           chip's own router, grid and placement. OpenROAD
                           26Q2's own routers, tried on the same script, found
                           no path for some nets and stopped, and with all
                           nets ran out of memory, for a reason not yet traced
=========================  =====================================================  ===========================
