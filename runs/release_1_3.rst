Release 1.3: a new base from release 1.2.1's RTL
================================================

Release 1.3 is laid out whole from release 1.2.1's RTL, so the change that
release 1.2.1 made in metal now stands in the gates, and both levels get a
full set of spares again. Before the new base was built, release 1.2's
databases (and release 1.1's where the comparison needed them) were read to
find why the top had lost its clock tree and timing. The traces below were
made with the project's trace scripts (``scripts/trace_*.tcl``) on the
clean-clone builds of releases 1.1 (664fd23), 1.2 (02a9ce5) and 1.2.1
(fc67618), each on its own routed database, SPEF and views.

The release is commit 2e0cf5d. Its figures come from ``make signoff`` on a
clean clone with an empty ``HOME`` and ``SIGNOFF_FLAGS=--record`` (64 min on
eight threads), in which both levels gave ``SIGNOFF PASS`` (partition 28
checks, top 29) and every step passed but the last. That step,
``bench-long``, failed with an empty log while the machine's disk was full;
``make bench-long`` on the same build then passed (420 s). ``signoff run signoff/NAME.toml
--release`` on that build then gave ``SIGNOFF PASS`` on both levels
(16 and 23 min), lock and record checks included. The top's first
``--release`` run stopped in its timing step when the disk filled (the
timer wrote no output), and was run again whole.

Traces
------

Top clock spread
~~~~~~~~~~~~~~~~

``scripts/trace_clock_tree.tcl`` walks ``clk`` from its port through
buffers, inverters and clock gates, and times every sink at SS on the finish
stage's SPEF without derates. Its arrivals run 10 to 15 ps above those of
``make clock-report`` at the early end, which takes the early arrival there,
so the spreads below are the trace's own.

===============================  ======================  ======================
Figure (top, SS)                 Release 1.1             Release 1.2
===============================  ======================  ======================
Levels of clock cells            10                      11
Buffers and gates, levels 8-10   187, 328, 70            84, 345, 183
Own registers                    380.4 to 418.4 ps       349.2 to 450.9 ps
Strip, 218 to 327 um             388.6 to 416.0 ps       359.4 to 450.9 ps
Latest gated branch              394.6 to 418.4 ps       374.0 to 450.9 ps
Spare flops on leaves            none                    47, levels 10 and 11
SRAM clock buffers               levels 8 and 9          all 8 at level 9
ECO leaf splits                  22                      22
Longest clock net / half-perim.  1.79                    2.37
===============================  ======================  ======================

The spread of release 1.2 lies in one gated branch,
``u_merge.g_pair[0].u_pair.u_high_gate``, which clocks 256 registers spread
over 108 x 50 um of the merge. Its gate drives one BUFx24 whose net
(``clknet_0__08182_``) reaches 15 leaf buffers and a split buffer of the
ECO stage over 373 um of wire (half-perimeter 157 um, 7.9 kOhm), and the
leaf buffers' inputs on that one net arrive from 333.7 to 389.8 ps. In
release 1.1 the same gate drove a BUFx12 with 11 leaves over 240 um
(5.0 kOhm), and the branch spread over 23.8 ps. The ECO stage's split copy
``clkbuf_split17662`` hangs on that net 80 um from the gate, and its
registers are the latest of the top (449.8 ps). A second branch
(``u_high_gate`` of pair 2) is routed at 2.26 times its half-perimeter.

The candidates were ruled as follows.

* The 47 spare flops are sinks of the tree. They do not set the latest
  arrival, but they reshaped the upper tree: a level-3 buffer 194 um from
  the fabric clock gates clocks five gates and 17 spare flops. Ruled in as
  a cause of the tree's shape, and taken off the tree in release 1.3.
* The SRAM clock buffers (at least BUFx4) all hang at level 9 and clock the
  banks from 360.8 to 417.5 ps, within the registers' spread. Ruled out.
* The ECO stage's leaf splits: 22 in both releases. One split copy on the
  long branch net above is the latest leaf. Ruled in for that branch.
* Spare groups on sites in the dense region round the table: the table's
  gated branches (queues, writeback and victims) each spread over 0.7 to
  11.6 ps, and none of their nets is among the fifteen clock nets routed
  farthest beyond their half-perimeter. Ruled out.

The clock report of release 1.2 counts 8 partition clock pins where release
1.1's counts 4, because it counts the cells on each partition's clock net.
In release 1.2's partition the port drove two buffers (``clkbuf_leaf_0_clk``,
BUFx12f, and ``clkbuf_leaf_1_clk``, BUFx16f) and the tree was one level
deeper (six levels of cells for five); release 1.1's had one BUFx24 at the
root. The 25 spare flops were sinks of that tree. With them off the tree,
release 1.3's partition has a single BUFx24 root again.

Trial builds of release 1.3 showed one more cause, seen only after routing.
Trunks with the tree's wide, spaced rule and pins along the strip's south
edge, where the partitions' fabric outputs fill M4 and M6, were routed far
out of their way: in one trial a net of nine pins over 88 um took 319 um,
and in another a net of eight pins over 88 um took 317 um, and their leaves
came 60 to 90 ps behind the rest.

Worst setup path at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/trace_port_path.tcl`` at SS on sign-off's SPEF, with the
partitions as their views:

=================================  ============  ============  ============
Figure (SS)                        Release 1.1   Release 1.2   Release 1.2.1
=================================  ============  ============  ============
Skid gate enable                   +142.8 ps     +51.7 ps      +51.2 ps
Main gate enable                   +134.8 ps     +112.1 ps     +111.6 ps
Gate clock pin, early              220.9 ps      198.0 ps      198.0 ps
Reference register, late           415.7 ps      402.1 ps      402.6 ps
Port to skid gate enable           78.5 ps       166.0 ps      166.1 ps
Cells on it                        2             5             5
Clock buffers to the gates         4             4             4
=================================  ============  ============  ============

The gates did not move in the tree: in every release they hang four buffers
below the port, through the same chain. The 185 ps of release 1.2's notes
did not come out again. The gap that the slack counts, the reference's late
arrival less the gate's early one, is 204.0 ps (194.9 ps in release 1.1),
and late against late it is 175.3 ps. Of the 91.1 ps lost from release 1.1 to 1.2,
87.5 ps are in the data path: release 1.1's repair after the tree rebuilt
the enable logic into two cells off the port buffer, while release 1.2 kept
the synthesized four and its ECO hold repair put a HB2xp67 (``hold17611``,
40.7 ps) on the segment that the enable shares with the D inputs of
``skid_valid`` and ``main_valid``. The clock costs 9.3 ps (the gate about 23 ps
earlier, the reference 13.6 ps earlier) and the gate's setup time gives
back 5.7 ps. Release 1.2.1 adds nothing here.

Flat hold from ``fab_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/trace_port_reference.tcl`` times the path top alone and flat, as
sign-off and ``make flat-timing`` do:

===================  ====================  ====================  ============
Release, FF          Reference, early      Mean over             Hold
===================  ====================  ====================  ============
1.2, top alone       220.41 ps             5,790 registers       +17.10 ps
1.2, flat            206.67 ps             35,026 registers      +3.36 ps
1.1, top alone       215.78 ps             5,743 registers       +27.57 ps
1.1, flat            214.18 ps             34,879 registers      +25.97 ps
===================  ====================  ====================  ============

All of the 13.85 ps is the reference: data (77.96 ps), capture clock and
hold time are equal in both sessions. Flat timing takes the register nearest
the mean over all registers, and the partitions hold 29,112 of them. In
release 1.2 their mean arrival at the top lay 16 ps before the top's own at
FF (26 ps at SS), in release 1.1 1.2 ps. The top's own repair and sign-off's
top run both count from the top's registers only, so neither saw it. The
tree builder lands each partition pin by the view's
``max_clock_tree_path``, which holds the partition's latest register and the
late derate that the views keep since release 1.2, and so clocks the
partitions early.

Hold at the first table SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/trace_pin_hold.tcl`` on both SPEF files of each release, at FF:
================================  ===========  =============  ======

================================  ===========  =============  ======
Figure (sign-off SPEF, FF)        Release 1.2  Release 1.2.1  Change
Hold at ``wd_in[12]`` of bank 0   +7.33 ps     +4.87 ps       -2.47
Launch clock, early               216.96 ps    216.96 ps      0
Data, clock to pin                90.08 ps     90.08 ps       0
Capture clock at the SRAM, late   252.59 ps    255.05 ps      +2.47
``clknet_leaf_14_clk``, total     14.79 fF     17.95 fF
``clknet_leaf_14_clk``, coupling  1.08 fF      6.02 fF
================================  ===========  =============  ======

It is coupling onto the clock. The capture leaf net ``clknet_leaf_14_clk``
gained 4.95 fF of coupling to ``net11507``, one of the 77 nets that the
metal change routed again, while its own wires and every net of the data
and launch paths are unchanged. The flow's SPEF shows the same (-1.84 ps).
The SRAM is not late in the tree (its clock arrives at the registers' late
mean), and the path was thin because the hold repair pads it to its 11 ps
margin and no further.

Fixes
-----

Each fix went in at its cause. All of them were judged on trial builds at
the clock tree stage and after routing, each with the trace scripts and the
flow's own reports, and the chosen build was signed off.

* **Spare flops off the tree** (both levels). The flops' clock pins are
  taken off before the tree and each is clocked after it through a BUFx6f
  of its own from the nearest leaf net of the free-running tree (spare cells
  page). The first trial joined each flop straight to its nearest leaf:
  six spares on one BUFx3 leaf made its registers 45 ps late, and spares up
  to 400 um from the nearest free-running register lay on the leaves. The
  partition's tree has one root again, and its registers spread over
  37.7 ps at SS in the clock report (38.6 ps in release 1.2).
* **Hold repair keeps setup** (``hold_setup_margin``, 100 ps in the
  partition and 90 ps at the top). In the trials without it the top's repair
  on global routes took setup from +19 to -10 ps, and a hold cell on
  ``cfg_flush``'s logic took the partition's worst path to +61 ps in the
  layout tool's timing (+88 ps with the guard). With the guard no hold cell
  is on the enable path of the fabric gates: ``fab_ready`` reaches the skid
  gate's enable through three cells.
* **Setup margin of 90 ps at the top** for the repairs after the tree. With
  the guard alone the paths from ``fab_ready`` and the core reset ended
  between +52 and +60 ps in the layout tool's timing; with both, the trials
  ended between +84 and +114 ps.
* **Partition clocks balanced on their mean.** The views now write the
  registers' mean latency per corner beside each model, and the top's clock
  tree stage puts delay buffers before each partition clock pin, the last one
  sized, until the partition's mean lands on the top's mean at FF (top level
  document).
* **Clock tree rule on the root nets only** at the top. With the rule on
  half of the levels the trunks along the strip's south edge detoured; with
  it on the root alone no clock net of the top came out longer than 2.2 times
  its half-perimeter.
* **Early leaves trimmed** at the ECO stage: a leaf whose registers lead the
  registers' mean at SS by over 10 ps gets a BUFx4 before them (67 leaves in
  the release build). In the trial builds Q28T and Q28T10 (leads of 20 and
  10 ps) the top's own spread in the clock report went from 65.2 to 60.7 ps.
* **Spare flop clocks in stages.** A spare far from every free-running
  register is clocked through a chain of BUFx6f, one stage for at most
  80 um at the top and 110 um in the partition. With one buffer a spare
  295 um away saw 176 ps of slew at TT, and sign-off's clocks check failed on
  8 spare flops (limit 60 ps); with stages of up to 99 um one still saw
  71 ps.
* **Spare plan.** The groups at the top stand in four rows, and each error
  count of ``u_status`` gets a group at its registers (spare cells page).

The trial builds of the top, each from the same partition and RTL (flow
timing after the ECO stage at SS; the spread is the trace's, own registers,
unless marked as the clock report's):

========  =====================================================  ==========  ======================
Build     Change against the one before                          Setup (ps)  Own spread (ps)
========  =====================================================  ==========  ======================
base      release 1.2's flow on release 1.2.1's RTL              +37.9       89.5
T1        spare flops off the tree, joined to the nearest leaf   +49.4       74.4
T4        hold repair keeps setup above 90 ps                    +60.8       72.7
V1        spares joined by their nearest register                +60.2       65.7
W1        partitions balanced (SS), spares through a buffer      +59.9       47.2
X1        setup repair margin 90 ps                              +84.4       127.3 (trunk detour)
X4        tree rule on the root nets only                        +113.5      47.4
Q28       four-row groups, groups at the error counts            +104.0      65.7 (report)
Q28T10    early leaves trimmed                                   +103.9      60.7 (report)
Y1        partitions balanced at FF, sized last buffer           +118.7      54.6 (report)
Y2        partitions balanced again at the ECO stage             +97.9       54.6 (report)
Y4        spare clocks in stages of 80 um (release build)        +112.8      54.0 (report)
========  =====================================================  ==========  ======================

Y1's flat timing read -2.2 ps of hold at FF on eviction inputs into
``u_slice1``: routing had moved the partitions 4 to 33 ps ahead again, which
Y2's second balancing on the routed wires takes back (+10.1 ps).
X4 missed the spare distance (one repair buffer 30.7 um from its nearest
group, planned to 28 um with three-row groups), and P28, the same plan with
the error-count groups in place of band groups, passed it but ended at
+48.7 ps in the flow (+58.1 ps in sign-off), on long port and scan wires.
Planned to 27.5 and 27.75 um, three-row groups took 50 and 49 groups, over
2 % of the cells. Q28 and its successors use four-row groups at 28 um.

Three ideas were tried and left out. Clock gate copies (the tree builder's
``clone`` option), which split the 256-register branches, gave one build at
+112.7 ps and two others at +14.1 ps and a global route at -269 ps, so the
gain was not the copies'. No rule on any level of the tree gave +106.7 ps and
a spread like the root rule's, but leaves every trunk open to coupling, as
the SRAM leaf above was. Sizing each trim buffer to land its leaf nearest
the mean, and taking it out where no size helped, left the own spread at
54.9 ps in the clock report (54.6 ps without), because the earliest register
there, ``u_table.s4_code[29]``, reads 16 ps earlier on its early arrival
than on its late one.

Figures
-------
=======================================  ============  ===============================  ============  ======

=======================================  ============  ===============================  ============  ======
Figure                                   Release 1.1   Release 1.2.1                    Release 1.3   Target
Setup at SS, partition                   +103.4 ps     +101.3 ps                        +103.4 ps     met
Setup at SS, top                         +89.9 ps      +26.9 ps                         +114.9 ps     met
Setup at SS, flat                        +79.4 ps      +26.9 ps                         +98.3 ps      met
Hold at FF, partition                    +6.8 ps       +9.1 ps                          +8.7 ps       met
Hold at FF, top                          +8.9 ps       +4.9 ps                          +7.8 ps       met
Hold at FF, flat, func and shift         +6.8, +6.8    +3.1, +4.9                       +8.5, +8.5    met
Top clock at SS, own registers           51.7 ps       113.3 ps                         54.0 ps       MISSED
Top clock at SS, every register          71.9 ps       129.8 ps                         78.8 ps       MISSED
Hold-repair cells, partition and top     781, 1,029    474, 1,317                       797, 1,389    met
Power at TT, block                       219.6 mW      220.6 mW                         221.3 mW      met
Top cell area                            4,422 um2     4,549 um2                        4,528 um2     met
Partition utilization                    51.4 %        51.6 %                           51.8 %        met
Spare share, partition and top           none          1.27, 1.98 %                     1.25, 1.94 %  met
Worst spare distance, partition and top  none          18.9, 27.6 um 18.9, 28.6 um met
IR drop, partition and top               0.43, 0.92 %  0.43, 0.92 %                     0.43, 0.93 %  met
SLVT share, partition and top            0.5, 4.6 %    0.5, 8.7 %                       0.5, 11.2 %   met
=======================================  ============  ===============================  ============  ======

Release 1.2.1's figures are those of its own make signoff run (its clock
spread is release 1.2's build, which the metal change does not move). The
setup targets are release 1.1's figures less 10 ps (partition 93.4, top
79.9, flat 69.4 ps), hold at least +5 ps, and the clock targets 50 and 75 ps
with the spare flops apart (``make clock-report`` lists them: 395.0 to
584.4 ps at SS at the top, the last ones at the end of their stage chains).
The top's worst setup path is again ``fab_ready`` to the skid gate's enable,
now at +114.9 ps: 87 ps from the port through four cells, none of them a
hold cell (setup repair rebuilt the last as an AND2x4), with the gate
clocked 225 ps ahead of the reference register. The channels, the M7 reservation
(0 of 22,011 signal shapes on a reserved track), the abstract check of both
LEFs against release 1.0.1's and the ``make view-arcs`` table (at most
3.1 ps optimistic for setup and 2.9 ps for hold) all pass.

What was missed
---------------

* **Top clock spread at SS, 54.0 and 78.8 ps** against 50 and 75 ps. The
  trace of the final build (``scripts/trace_clock_tree.tcl``, late arrivals)
  puts the top's own registers between 407.0 and 445.2 ps, 38.2 ps apart.
  The report's figure takes each register's early arrival for the low end,
  and at the earliest register (``u_table.s4_code[29]``) that reads 16 ps
  below its late one. The latest registers are ``u_merge``'s output
  registers under the fabric pins at the north edge, whose leaves lie in the
  congested band there. The partitions, balanced at FF, stand about 20 ps
  after the top's registers at SS, which sets the block's spread.
* **Partition setup, +103.4 ps**, 18.0 ps below release 1.0.1's +121.4 ps
  (release 1.1's own target, listed since release 1.1).

Hold margins on release 1.3
---------------------------

``make hold-margin`` on the make signoff build, after ``make flat-timing
FLAT_PIN_SLACK=1`` (the flat part, which release 1.2 left unrun), against the
sign-off run's timing facts at FF:

=====================  ===================  ================  =======  ===========
Level, ends in 30 ps   Worst (ps)           99th percentile   Margin   Rule asks
=====================  ===================  ================  =======  ===========
Partition              +4.1                 +2.1              10 ps    9.1 ps
Top                    +4.7                 +3.4              11 ps    9.7 ps
=====================  ===================  ================  =======  ===========

The layout tool reads hold up to that much above sign-off at the ends within
30 ps of hold, and a level's margin is the 5 ps target plus that, so both
margins keep their rule (the top's was 1.7 ps thin on release 1.2). At the
partition pins, the layout tool reads up to 5.8 ps above flat timing
(``u_slice3/scan_in[5]``) and sign-off's model up to 4.6 ps, at pins whose
least flat hold slack is +12.1 ps in func and shift, so the flat part asks
nothing more.

Not checked
-----------

* The spare flops' clock stages were timed by sign-off's clocks check (slew
  and skew) but no spare flop was used in a change in this release.
* The clock gate copies were tried on three builds only, and each build of
  the top moved its worst paths by tens of ps for small changes upstream,
  so the trial table compares builds, not causes alone.
* The eviction inputs' hold arcs in the top's model rose by 50 to 135 ps at
  SS with the later partitions (integration notes); no chip flow has used
  the new model.
* Power and drop rest on the typical-only SRAM model, as before.
