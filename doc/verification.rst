Sign-off and own checks
=======================

Each level is judged by the ``signoff`` command, configured in
``signoff/fmc_slice.toml`` and ``signoff/burrow_fmc.toml``. It runs the
testbench on the RTL and on the netlists, coverage and mutants, equivalence,
clock-domain crossings, setup and hold in both modes at SS and FF with
extracted parasitics and 5 % OCV, port budgets, clock-pin slew, electrical
limits, placement, routing, antennas, the power grid, static IR drop, DRC and
LVS. We write no copy of those checks. What it does not look at is covered by
a few short scripts of our own, and ``make signoff`` runs both.

Testbench runs
--------------

The top-level testbench (``tb/burrow_fmc_tb.sv``) drives all four eviction
ports, the fabric port and the register ring, and checks every beat, register
read and counter against the reference model (``tb/fmc_ref_model.sv``). The
runs below are the default list (``make bench``, and ``design.json`` for the
sign-off command). Each ends with ``BENCH PASS`` or fails, and the throughput
runs print their figures as ``FIGURE`` lines.

===============  ========  ==================================================================
Run              Seed      What it covers
===============  ========  ==================================================================
workload         1         Sustained mixed traffic on all four slices, the throughput figure
                           (at most 3.0 cycles per sector) and the activity for power
mask_only        2         Tiles of mask writes only (at most 4.0 cycles per sector), then
                           65,000 more closes on slice 2, which take ``SLICE_CLOSED`` and
                           ``WRITEBACKS`` through 0xFFFF and on past it; then 2,000 mask-only
                           tiles per slice through a warm table with a dirty victim on every
                           update (at most 4.25 cycles per write), and the same streams
                           staggered by four tiles a slice (at least 15 descriptors per
                           write-back beat)
min_tiles        13        Every tile with the fewest writes (one mask write, two planes of
                           one write), against the fabric port's 3.33 cycles per write
backpressure     3         Fabric and victim-queue back-pressure, then the pacing checks of
                           the interface on each slice (full egress buffer, full write queue)
hazards          4         The design review's cases on one tile and one bank
drops            5         Sectors 9 to 15 and empty writes mixed into traffic, and the drop
                           counters, each then taken through 0xFFFF and on past it
open_limit       6         Up to 16 open tiles per slice, then a run that breaks the contract
                           and forces tiles closed
ecc              7         Single errors in the descriptor table corrected on a hit and on a
                           miss, double errors dropped and latched
flush            8         Flushes in mid-traffic, back to back, and while one is under way;
                           a flush that meets a tile in mid-eviction on each slice (the
                           write-out after ``DONE``, the whole tile after its close)
resets           9         Core and ring resets alone in mid-traffic, a core reset during a
                           flush, both together at their minimum length, then every register
                           read and written; ``FLUSH`` and ``ARM`` as the first and second
                           flit after a ring reset alone; a flush abandoned by a ring reset
                           with a write-out unanswered
reset_sweep      10        Resets at their minimum length swept across a configuration and a
                           status transfer, after random traffic
cases            12        The directed cases of ``tests/cases``, among them the Murphi
                           models' counterexamples
===============  ========  ==================================================================

``+test=registers`` still runs the register checks alone, and
``+test=mask_victims``, ``+test=mid_eviction`` and ``+test=flush_abandoned``
run those parts of ``mask_only``, ``flush`` and ``resets`` alone. The sign-off
command takes at most twelve runs, so they run inside the others.

One run watches a partition's ports, which the sign-off bench may not reach.
``flush_edge`` (seed 15) is built with ``SLICE_PORTS`` and run by ``make
bench`` and ``make bench-ports`` (in ``make ci`` and ``make signoff``): a write
to a new tile is taken at exactly the edge at which ``u_slice0``'s
``cfg_flush`` first reads high, and ``sts_idle`` must stay low until that
tile's write-out has been answered, and then rise. The run fails if the write
misses that edge.

``make bench-long`` runs ``ecc_saturation`` (seed 14), which is kept out of
the sign-off list because it needs about four minutes. It takes
``ECC_CORRECTED`` and then the count of ``ECC_ERROR`` to 0xFFFE, checks that
further corrected and uncorrectable entries leave both at 0xFFFF, reads them
again after a ring reset (the shadow refills with 0xFFFF) and checks that a
core reset clears them. Every error needs its own ``ARM`` and a round trip
through the bridge, about 65 ns, so the 131,000 errors take 8.4 ms of
simulated time. No ordering of the sign-off runs fits that into the bench
budget of 40 s. ``SLICE_FORCED`` is not taken past 0xFFFF, because a forced
close waits for the slot of the one before it.

Every run also holds each slice's sector store to the specification's rule
that every write is written to the macros once at most. The SRAM model counts
the writes of each instance, and from the end of each core reset on no lane
may write its macro more often than the slice has taken writes to sectors 0
to 8 with a byte enabled. Dropped and empty writes carry nothing to the store,
and a later write to a row may replace a waiting one, so the lanes write a
little less (4,272 to 4,474 writes for 4,529 to 4,610 taken in ``workload``,
and exactly 2,280 for 2,280 in ``min_tiles``). The testbench fails if it does
not find all 16 store macros among the models. It finds them in the netlists
too: sign-off's gate-level runs (``--only gatesim``) on the synthesized and
final netlists of release 1.0 passed 24 of 24 on each level with the check in
place.

make signoff
------------

``make signoff`` removes the build folders of both levels, rebuilds the
partition and then the top to GDS (the flow's ``finish`` target), runs
``signoff run`` whole on each level, one after the other, into
``build/signoff-full/LEVEL``, and then runs every own check. Each step runs
even when an earlier one failed, prints one line, and leaves its log in
``build/own-checks/logs``. The target fails if any step failed. A level whose
sign-off verdict is not ``SIGNOFF PASS`` counts as failed, ``SIGNOFF OPEN``
included.

======================  ==========================================================
Step                    Passes when
======================  ==========================================================
build-LEVEL             The level reaches its GDS and final netlist.
signoff-run-LEVEL       The run's verdict is ``SIGNOFF PASS`` for that level.
flat-timing             No negative setup or hold slack and no untimed endpoint,
                        at SS and FF, in func and shift.
scan-shift              Every chain of both levels has its expected length and
                        polarity and passes the pattern unchanged.
four-state              No valid or ready output is unknown after any reset, on
                        the RTL and on the final netlists.
slvt-share              At most 35 % of each level's cells are SLVT.
check-floorplan         The partition's utilization, keep-outs, pin sides, macro
                        orientation, chains and routing layers hold.
check-top-floorplan     The top's outline, channels, pin edges and M7 reservation
                        hold.
check-top-tracks        No signal wire, via or patch of the routed top lies on a
                        reserved M7 track.
check-macros            Each level's synthesized and final netlists and final DEF
                        hold exactly their SRAMs (and, at the top, partitions), and
                        none names the withdrawn ``fakeram7_2048x39``.
throughput              ``make throughput`` shows at most 3.0 cycles per sector, and
                        at most seven cycles for every slice's descriptor updates
                        while it runs alone.
mutant-proofs           ``make mutant-proofs`` proves top mutant 21 equal to the
                        design, passes both runs of mutant 104's unit testbench,
                        and both controls fail (section "Surviving mutants").
handoff                 ``make handoff`` builds every view of both levels and each
                        read-back, the SDC checks, the trial route and the abstract
                        check pass (see the flow document, section "Hand-off
                        views").
hold-cells              Each level holds at most its share of hold-repair cells
                        (1,000 in the partition, 3,000 at the top), and every chain
                        of them is classed and its typical path timed.
clock-report            Every clock net is annotated and the arrivals are read at
                        SS, TT and FF. It reports the spread and judges no limit.
cell-kinds              Reports the placed cells of each level by kind.
power-groups            Reports the power of each level by group, from sign-off's
                        power check.
======================  ==========================================================

Useful variables: ``SIGNOFF_FRESH=0`` keeps the existing build,
``SIGNOFF_STEPS`` picks steps, ``SIGNOFF_FLAGS=--record`` renews
``runs/signoff.csv``, and ``OWN_STAGE=place`` points the own checks
at the placed netlists while no routed level exists. The own checks can also
be run alone with ``make -k own-checks``.

Scan shift
----------

``scripts/scan_shift_sim.py`` holds scan_en and test_mode at 1 and both
resets inactive, runs both clocks at 100 MHz, and shifts a pattern into every
chain at once: ``00110011`` followed by random bits, for the longest chain
plus 64 cycles. The netlist runs in the four-state simulator with the kit's
cell models at zero delay (``tools/simulate.sh``). The models cover only the
RVT cells, so each LVT and SLVT cell is given a thin module around its RVT
twin, generated in the work folder at run time.

A chain passes when ``scan_out`` first becomes known in exactly the cycle of
the chain's length, and from then on repeats the input delayed by that length.
The expected length comes from the chain reports of the flow
(``build/LEVEL/reports/scan_chains.rpt``). At the top, chains 0 to 7 pass
through all four partitions, so each adds four times the partition chain of
the same number to its own flops. The script also checks that the number of
scan flops in each netlist equals the sum of its report. Every SDFH has only
QN, so a chain of odd length inverts.

Four-state simulation
---------------------

``tests/four_state/four_state_tb.sv`` drives every input to a known value and
applies the resets for their minimum of 20 ns in this order: both from
power-up, ``rst_n`` alone, ``ring_rst_n`` alone, and both again. Between
resets it writes ``DESC_BASE`` and closes three tiles on every slice. From
eight core cycles after the first release to the end it samples every
``evictN_ready``, ``fab_valid``, ``ring_in_ready`` and ``ring_out_valid`` on
each falling core clock edge, and fails on any X or Z. ``scan_out`` is left out.
``scripts/four_state_sim.py`` runs the bench on the RTL of ``design.json`` and
on the final netlists of both levels.

Flat timing
-----------

The sign-off command times the top against the partition's Liberty views, so
paths that cross the partition boundary are never timed end to end.
``scripts/flat_timing.tcl`` reads both final netlists in ``sta``, links the
top, reads the top's SPEF and the partition's SPEF once for each of
``u_slice0`` to ``u_slice3`` (``read_spef -path``), and times one corner and
mode a session with propagated clocks. The four sessions run side by side on
one thread each and take about two minutes. Port budgets count from the mean
clock arrival over the registers of both levels. By default it reads sign-off's
own export and extraction (``build/signoff-full/LEVEL/layout/final.v`` and
``parasitics/CORNER.spef``). ``FLAT_SOURCE=flow`` reads the flow's final
netlists and SPEF instead. Placed levels are timed with ideal clocks and
parasitics estimated from placement, written by the same script in
``openroad``.

In shift mode the constraints hold ``scan_en`` at 1. OpenSTA then passes no
clock edge through an ICG whose SE is constant, and on the placed levels that
left 44,396 endpoints unconstrained. The script therefore moves the constant
from the port to the SE pins of the scan flops alone, and leaves the ICG SE
pins (405 of them) out of its count of untimed endpoints.

SLVT share
----------

``make slvt-share`` runs ``scripts/count_cells.py`` on each level's final
netlist, which fails above 35 %. Filler, decap and tap cells are taken out
first. They carry no logic and are nearly all LVT, so counting them would only
lower the share.

Clock slew on clock paths
-------------------------

No constraint file sets ``set_max_transition -clock_path``, so the project has
no clock-slew script of its own. The sign-off command holds clock-pin slew to
60 ps at the typical corner.

Metal-only changes
------------------

An ECO that only rewires spare cells already placed must leave every base
layer as it was. ``make compare-gds BASE_GDS=A NEW_GDS=B`` runs
``scripts/compare_gds.py``, which reads both files in KLayout, takes every
layer and datatype of either file flat below the top cell (standard cells,
SRAM shells and the partitions included) and XORs them in deep mode on 4
threads. Each layer that differs is listed with the area and polygon count of
the XOR, the number of labels that differ and its name from the platform's
``KLayout/asap7.lyp`` (or the ``.lyt``'s LEF/DEF map), read at run time. By
default every datatype of M1 to M9 and V0 to V9 may differ, labels and pins
included. ``COMPARE_GDS_ALLOW`` takes other names or layer/datatype pairs
(``M3 M4 40/2``). Any other layer that differs fails the check, as do an
unreadable file, a file without a single top cell, differing top cells and a
run that takes more than ``COMPARE_GDS_TIMEOUT`` (1,200 s).

The routed top (100 MB, 195 cells and about 620,000 instances in its top
cell) against itself takes about 1.5 minutes and 1.0 GB. A copy with one
moved cell takes about 2.5 minutes, since the two hierarchies then differ.

Note that the XOR compares merged geometry, so a shape drawn twice on top of
itself, or the same area cut into other polygons, is not seen as a change.

``make compare-gds-selftest`` writes two copies of a routed GDS
(``SELFTEST_GDS``, the top's final GDS by default) with
``tests/cases/gds_changes/make_changed.py``: one with the logic cell nearest
the lower left corner moved east by one site (0.054 um), one with a box of
0.018 x 1 um added on M3 where no M3 was drawn. The GDS against itself must
pass with no layer listed, the moved cell must fail on Gate drawing (7/0) and
the added box must pass with M3 drawing (30/0) listed. The copies go to
``build/gds-selftest`` and are never committed.

Results
-------

Measured in the ``make signoff`` run at 664fd23 (release 1.1), on the final
netlists, with sign-off's own export and extraction for flat timing.

=====================  ===========================================================  ======
Check                  Figures                                                      Result
=====================  ===========================================================  ======
Scan, fmc_slice        8 chains of 909 and 910 flops, 974 shift cycles              pass
Scan, burrow_fmc       chains 0 to 7 of 4,353 to 4,358 flops, chain 8 of 569,       pass
                       4,422 shift cycles
Four-state, RTL        2,205 samples, none unknown; 72 writes, 36 fabric beats      pass
Four-state, netlists   the same figures                                             pass
Flat, SS func          setup +79.4 ps, hold +20.4 ps                                pass
Flat, SS shift         setup +2820.6 ps, hold +20.4 ps                              pass
Flat, FF func          setup +263.5 ps, hold +6.8 ps                                pass
Flat, FF shift         setup +3360.6 ps, hold +6.8 ps                               pass
SLVT, fmc_slice        133 of 25,689 cells (0.5 %)                                  pass
SLVT, burrow_fmc       1,366 of 29,872 cells (4.6 %)                                pass
Reserved M7 tracks     0 of 21,079 signal shapes of the routed top on them          pass
Hold cells             781 in the partition, 1,029 at the top                       pass
Abstract               678 and 2,007 pins and every blockage layer as in            pass
                       release 1.0.1
=====================  ===========================================================  ======

The thinnest margin is hold at FF, +6.8 ps in flat timing and in the
partition alone. The top alone times its eviction inputs into the partitions
through the partition's model, which read up to 24.3 ps above flat timing on
release 1.0.1, so the top's hold repair keeps 30 ps at the partition pins
(flow document, section "Hold repair"). An earlier build of the top had missed hold in shift from
``rst_n`` by up to 22.8 ps in flat timing, because the mean clock arrival that
sets the reset's input delay is taken over the registers of both levels flat,
while the top alone takes only its own. In this run every path passes,
those from ``rst_n`` included.

How each check was seen to fail
-------------------------------

Each script was run once on an input broken on purpose, in a scratch folder.

===============  ==================================================  ===================================================
Check            Bad input                                           Outcome
===============  ==================================================  ===================================================
Scan shift       Placed partition with SI of                          Chain 4 known from cycle 667 instead of 909, 28
                 ``u_egress.context_row[1]`` tied to 0                mismatches; ``SCAN FAIL``, exit 1
Scan shift       Placed top with SI of ``u_table.flushing``           Chain 2 known from cycle 600 instead of 4,357, 33
                 tied to 1                                            mismatches; exit 1
Four-state       RTL with the reset of the ring node's buffer         ``ring_in_ready`` and then ``ring_out_valid`` X
                 count removed                                        after both resets; ``FOUR STATE FAIL``, exit 1
Flat timing      Placed levels, before hold repair                    FF hold -11.6 ps in both modes at the partitions'
                                                                      SRAM data pins; exit 1
Flat timing      Missing sign-off export                              ``flat: FAIL no file ...``; exit 1
SLVT share       Placed partition with every LVT cell renamed SLVT    100.0 %; exit 1
Store writes     Top mutant 18 of the sign-off draw, in the           ``slice 1 store lane 3: 21 macro writes since reset
                 testbench built on that draw                         for 20 writes taken`` at 455.5 ns of ``workload``;
                                                                      ``BENCH FAIL``
Store writes     Testbench that looks for ``g_lanes[`` instead of     ``0 store macros found among the SRAM models, 16
                 ``g_lane[`` in the macros' paths                     expected`` at 0.5 ns; ``BENCH FAIL``
Mutant proofs    Control patch of the reset synchronizer (pin A1 of  The checker's NOT-EQUIVALENT (exit 1) with
                 the bypass cell), and the same patch under a        ``rst_n`` differing, which the control requires;
                 mutant's name, in a scratch copy                    under a mutant's name ``the proof did not pass``
                                                                     and make exits 2
Hold cells       The release 1.1 build with the top's limit set to   ``holdcells: FAIL burrow_fmc 1029 over 500``;
                 500 (``HOLD_CELLS_MAX_burrow_fmc=500``)             make exits 2
Abstract         The top's hand-off LEF with ``clk`` moved east by   ``pin clk: was ... now ...``,
                 0.432 um                                            ``abstract: FAIL burrow_fmc 1 of 2022 items
                                                                     differ``; exit 1
Power groups     A per-instance power table cut to three columns     ``power: FAIL ... has no instance table``; exit 1
GDS compare      The top's final GDS with ``input5335``               14 base layers listed (well, fin, Gate, GCut,
                 (BUFx2) moved east by one site                       Active, select, LIG, LISD, SDT, LVT, BOUNDARY and
                                                                      two pin layers); ``compare_gds: FAIL 14 layers
                                                                      outside the allowed ones differ``; exit 1
GDS compare      A truncated copy, a text file, an empty GDS, the    ``compare_gds: FAIL cannot read ...``, ``has no top
                 partition against the top                           cell``, ``top cells differ``; exit 1
GDS selftest     Every layer of the layer map allowed                The moved cell passes;
                 (``COMPARE_GDS_ALLOW``), on the partition           ``compare_gds selftest: FAIL the moved cell was
                                                                     not refused on its gate layer``; make exits 2
Mutant proofs    Control patch of the victim queue (a push that       ``WRITEBACK FAIL``, victims out of order, 4,484 of
                 meets a refill from the store is lost), and the      30,678 lines different in memory; under a mutant's
                 same patch under a mutant's name                     name ``a run did not pass`` and make exits 2
Spare cells      The placed partition with group 5 deleted            382 cells beyond 20 um; ``spares: FAIL fmc_slice``;
                 (``SPARES_DROP=5``)                                  exit 1
Partition base   The adopted partition's netlist, one line added      ``partition base: FAIL fmc_slice.v differs from the
                                                                      base's``; make exits 2
View arcs        A hold arc of the top's Liberty renamed              ``view_arcs: FAIL`` on the arc kind; exit 1
                 ``hold_falling``, a broken ``values(`` line, a
                 missing Liberty
Metal change     The change without response bit 1, and one using     ``next state: FAIL``; the wiring check failed once
                 a net that matched the ID request on one pattern     when other nets were not held (a neighbour
                 set only                                             rerouted)
Spare clocks     Release 1.3's clock report, in CI                   The top's spare flops at SS late by 139.2 ps,
                 (``make spare-clocks-selftest``)                    ``spare-clocks: FAIL``; exit 1
Spare clocks     A report with a table line cut short, and one        ``table line does not parse``, and
                 without the top's TT section                         ``no section for burrow_fmc TT``; exit 1
SDC grades       Each level's functional SDC at 909 ps, in every      ``at 909 ps differs from it, as it must``; were
                 run (``make sdc-compare``)                           it the same, ``sdc-compare: FAIL ... cannot
                                                                      fail``
SDC period       The top's functional SDC read with no                ``CORE_PERIOD_PS (the core clock's period in ps)
                 ``CORE_PERIOD_PS``                                   is not set``; the timer stops
View grades      Each level's SS model against its FF model, in       ``compare_views: FAIL ... 44728 lines against
                 every run (``make view-grades``)                     45052`` (partition), so ``differ, as they
                                                                      must``; were they equal, ``view-grades: FAIL
                                                                      ... cannot fail``
Build disk       ``make check-disk SIGNOFF_DISK_GB=100000``           ``disk: FAIL 105 GB free under build, 100000 GB
                                                                      needed``; make exits 2
===============  ==================================================  ===================================================

Notes
-----

* The gate-level runs are at zero delay. Timing is left to the timers, and a
  race in the clock tree would show as a wrong chain length, never as a pass.
* Flat timing in ``make signoff`` reads sign-off's own export and extraction.
  ``FLAT_SOURCE=flow`` reads the flow's, which read the top's worst hold about
  4 ps better on the same layout.
* The table SRAMs and the partition's SRAMs have only a typical timing view,
  so slack at their pins is an estimate at SS and FF.

Surviving mutants
-----------------

The sign-off command's mutant check catches every mutant of the partition, 30
of 30 over all modules and 20 of 20 in control logic. At the top it catches 29
of 30 and 20 of 20, against bars of 85 % and 70 %. These are the figures of
``signoff run signoff/LEVEL.toml --only bench,mutants`` on release 1.6's RTL
and testbench (f8236b2), where the mutant check took 268 s in the partition
and 499 s at the top on six to eight threads. The draw depends on the RTL, so
each RTL change draws other mutants.

On release 1.6's RTL the top's first draw left a second survivor: one of the
write-back buffer's line comparators with key bit 13 (tile bit 17) stuck at
0. A victim whose line key differs from that line's only in that bit would
join it and be written back at its address. The ``hazards`` run opened three
lines a pass and always put its low-bit tile on the same buffer lines, so the
mutated line was never tried. It now opens six lines and sends six victims one
key bit away from them while each partner is the oldest line, for key bits
T[4] to T[23] in both orders, so every line meets a near key. A copy of the
RTL with that comparator mutated fails the run, as do all 240 copies with one
line's comparator bit stuck at 0 or 1 (the old loop caught 96 of them), and
the next draw caught the mutant.

The partition's two former survivors, the egress room count and the store's
write queue, only changed cycles. They are now caught by the pacing checks at
the end of the backpressure run, which hold each slice to the two timings of
the interface's Pacing section.

Top mutant 18 held the write enable of slice 1's lane 3 SRAM high, so every
read of that lane also wrote its row with the store queue's data. Every row so
read is rewritten before it is read again, so no port showed it. The store
check of every run (see "Testbench runs") now catches it: lane 3 writes once
for every access, 8,293 times in ``workload`` for 4,531 writes taken, and the
runs we tried (``workload``, ``min_tiles``, ``drops``) fail within their first
500 ns. Sign-off records it as caught by ``mask_only``.

Mutant 21 survives every draw, and one earlier draw's survivor (104 of the
release 1.0.1 draw) has a check of its own too. Neither can be seen at the
ports, so each has a check of its own unit, run by ``make mutant-proofs``
(``tests/mutants``). Each mutant is applied to a copy of the RTL by a patch,
and a control patch (a different mutation of the same unit that does change
it) must fail the same check, so each check has been seen to fail.

========  ========================================  =====================================================
Number    Mutant                                    Why the ports cannot show it, and the evidence
========  ========================================  =====================================================
21        ``test_mode`` stuck low at the select     The reset differs only while ``test_mode`` is high,
          inverter of the ring reset synchronizer   ``ring_rst_n`` is low and the second stage is high,
                                                    and the asynchronous clear of that stage ends such a
                                                    window at once. In functional mode the select is
                                                    unchanged. The mutated ``fmc_reset_sync`` is
                                                    synthesized and the equivalence checker proves it
                                                    equal to the original RTL at ``rst_n``, with the
                                                    asynchronous clear modelled and the registers left
                                                    free at power-up. The control, ``test_mode`` stuck
                                                    low at pin A1 of the bypass cell, is refuted with
                                                    ``rst_n`` as the point that differs.
104       Victim pushed to both ends of the         The copy follows its victim straight away, hits the
          victim queue                              line that the victim went to and writes the same
                                                    value, and ``WRITEBACKS`` counts at the push. The
                                                    queue's level counts the copy, so the table may
                                                    admit an update a cycle later, a timing that the
                                                    interface leaves free. A unit testbench runs
                                                    ``desc_writeback`` beside its mutated copy on the
                                                    same random victims, base and fabric ready, with
                                                    long fabric stalls, for a million cycles in each of
                                                    two runs. It checks that every copy is a repeat of
                                                    the victim before it and leaves its line as it
                                                    was, that both take the same victims in the same
                                                    order, and that memory holds the same bytes.
                                                    Without flushes the lines also leave identical
                                                    (94,022 beats each, 11,501 copies, with the six
                                                    lines and five places of release 1.6). With
                                                    flushes the copy can hold a line back one cycle,
                                                    so a later victim joins it instead of opening
                                                    another (96,985 beats against 97,180, same
                                                    memory), which the interface allows. The control,
                                                    in which a push that meets a refill from the store
                                                    is lost, fails with victims out of order and 4,758
                                                    of 29,274 lines different in memory.
========  ========================================  =====================================================

Before this, both were run on their own in the top testbench with a directed
stall and a ring reset in test mode. Mutant 21 brought ``ring_in_ready`` up on
the same ``ring_clk`` edge as the design, and mutant 104 accepted the same
writes during a 3,000-cycle fabric stall, shifting a few of them by one cycle
once the stall ended.

The unit testbench of 104 lets a push find at most four victims queued on
either side, which is within the table's rule, and holds the base constant.
A change of base while lines are open was not tried.
