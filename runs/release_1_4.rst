Release 1.4: spare flops in the register window
===============================================

Release 1.4 lays out both levels again from the same RTL as release 1.3,
with the spare flops clocked inside their level's register window, the
timing models' clock tree paths set by the functional sinks, and the
repeated work that release 1.3's own review listed taken out of the flow.
The traces below were run on release 1.3's clean-clone build (2e0cf5d)
before any change.

The release is commit f250233. Its figures come from ``make signoff`` on a
clean clone with an empty ``HOME`` and ``SIGNOFF_FLAGS=--record``
(61 min on eight threads), in which both levels gave ``SIGNOFF PASS``
(partition 28 checks, top 29) and every step passed in the one
run. ``signoff run --release`` then passed on both levels (partition 29
checks in 15 min, top 30 in 27 min).

Traces
------

The traces were run on the clean-clone build of release 1.3 (2e0cf5d) with
three scripts added for this release: ``scripts/trace_model_clock.tcl``,
``scripts/trace_spare_clocks.tcl`` and ``scripts/trace_clock_early_late.tcl``.

What sets the models' clock tree paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``trace_model_clock.tcl`` writes a level's model as ``flow/views.tcl`` does
(one corner a session, the SDC without driving cells and uncertainty) and
then again with every spare flop's clock pin disconnected, and lists the
sinks with the latest and earliest derated arrivals. The figures are the
first table entries (input transition 0), rise.

==========  ======  =====================  =====================  ==========================
Level       Corner  max_clock_tree_path    Without spare flops    min_clock_tree_path
==========  ======  =====================  =====================  ==========================
fmc_slice   SS      229.77 (spare_24)      196.87                 114.90, unchanged
fmc_slice   TT      174.37 (spare_24)      151.68                 87.69, unchanged
fmc_slice   FF      143.16 (spare_24)      126.25                 71.86, unchanged
burrow_fmc  SS      556.23 (spare_11)      478.14                 333.75, unchanged
burrow_fmc  TT      426.93 (spare_11)      355.68                 254.76, unchanged
burrow_fmc  FF      352.78 (spare_11)      286.10                 208.64, unchanged
==========  ======  =====================  =====================  ==========================

A spare flop set ``max_clock_tree_path`` at both levels and every corner: in
the partition ``spare_24_flop`` (late arrival 241.26 ps derated, 229.77 ps
without the derate), 33 ps after the latest register at SS, and at the top
``spare_11_flop``, 78 ps after what the partitions set without it. The
minimum was set by SRAMs in the partition (``u_store.g_lane[0]``, early
109.16 ps derated) and through a partition pin at the top, never by a
spare. The model's figures are the arrivals without the derate
(206.71 / 1.05 = 196.87 for the partition's latest register), where the
views script's comment said that the late derate was in; the comment is
corrected.

Spare flop clock paths
~~~~~~~~~~~~~~~~~~~~~~

``trace_spare_clocks.tcl`` walks each spare flop's clock back to the tree.
At the top ``spare_11_flop`` (at 515.2, 3.4 um, below the partitions' row)
took its clock from leaf ``clknet_leaf_69_clk`` at 438.3 ps through four
BUFx6f stages: 41 um, 41 um, 169 um (down the channel between two
partitions, where no stage could stand) and 42 um, 146.1 ps in all, and
arrived at 584.4 ps. The 14 spares with two or more stages arrived at 475.9
to 584.4 ps. In the partition each spare has one stage, and the latest,
``spare_24_flop``, drove 108.9 um from a leaf at 209.5 ps and arrived at
252.6 ps. A chain from a leaf can only come after that leaf's registers, and
a leaf's arrival is already the registers', so every spare landed one chain
(18 to 146 ps) behind the registers near its tap.

Early and late arrivals in the clock report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``trace_clock_early_late.tcl`` reads a level as ``make clock-report`` does,
with the derates unset. Late minus early at the partition's registers at SS
runs from 10.9 to 18.8 ps (median 15.4), and at every register of the top
(flat) from 12.2 to 24.6 ps (median 20.1). Along the worst register's path
the gap grows at every stage, on the wires as much as in the cells, and the
two transitions differ from the port on (48.4 against 51.0 ps at the first
buffer). The Liberty gives each input pin a capacitance range
(``SDFHx1`` ``CLK``: 0.344 to 0.461 fF), and OpenSTA takes the lower bound
for early arrivals and the upper for late ones, so every clock net is
lighter for the early arrival. The clock report keeps its method (earliest
early to latest late) so that its figures compare with releases 1.1 to 1.3.
Fixes
-----

Each fix went in at its cause, and each was judged on trial builds of the
working copy with the clock report, the spare window check, the flow's
reports and sign-off's timing and power checks run on their own.

* **Spare flops clocked inside the window** (both levels,
  ``flow/spare_clocks.tcl``). Each spare flop's chain is tapped from a pin
  of the free-running tree above the leaves, chosen so that the tap's
  arrival and the chain's estimated delay land the flop within 8 ps of the
  middle of the registers' window at SS, nearest tap first, then measured
  and tapped again for up to three rounds. The ECO stage sizes the chains
  again on its wire estimates and once more on the extraction after its
  route, at SS and FF together, and adds up to two stages at a flop still
  early. Leaves are never tapped: a first trial that allowed them put 8 ps
  on a leaf's registers. Method and reasons stand on the spare cells page.
* **A window check in make signoff** (``make spare-clocks``,
  ``scripts/check_spare_clocks.py``). It reads the clock report and fails
  unless every spare flop's early and late arrival lies within its level's
  register window at every corner. ``make spare-clocks-selftest`` (run in
  CI) feeds it release 1.3's report, which it refuses:

  ::

      spare-clocks: FAIL burrow_fmc SS spare flops (46) 395.0 to 584.4 ps, registers 391.2 to 445.2 ps (early by 0.0, late by 139.2)

* **Models set by functional registers.** With every spare flop inside its
  window no spare sets ``max_clock_tree_path`` or ``min_clock_tree_path``;
  the views script is unchanged (table below).
* **Tree wires at most 100 um at the top** (``clock_buffer_distance``). The
  first top built on the new partition model stopped at the route stage with
  setup at -34.7 ps on global routes: the table SRAM ``g_bank[7]`` launched
  at 579.4 ps against 416.8 ps at the capturing register, because the trunk
  ``clknet_1_1__f_clk`` (BUFx16f, four pins over 177 um, no buffer on it)
  took 60 ps on the tree stage's estimate and 123 ps on global routes.
* **Clock leaves sized at the ECO** (top). Trim buffers are sized to the
  registers' mean, late leaves get stronger drivers and, behind a clock
  gate, stronger gates. On one build the same edits without sizing left the
  top's own registers over 70.9 ps at SS, 59.4 ps with it.
* **Setup and hold repaired once more after the clock edits** (both levels,
  ``flow/eco.tcl``): one build ended at +103.4 ps at the top on a fabric
  output path launched from a leaf that the edits left late, with BUFx2
  slew buffers on its wire to the north pins. The top's setup margin and
  hold repair's setup guard are now 115 ps, the release's target of
  +104.9 ps plus 10.
* **Detoured nets routed again** (``flow/eco.tcl``). In one build the ECO's
  incremental route joined two repair buffers 24 um apart (``net18574``)
  with 240 um of wire at the strip's south edge, 211 ps on the SRAM read
  path, and the top's setup fell from +139.0 ps before the ECO to +46.5 ps
  after it. Signal nets routed longer than three times their half-perimeter
  plus 60 um are now routed once more on fresh global routes: eight nets in
  that build, none left.
* **Repeated work removed**, as release 1.3's review listed it:
  ``free_tree_nets`` and its per-spare walk are gone (one walk of the tree a
  round in ``flow/spare_clocks.tcl``, inverters followed), the
  place-a-group code in ``flow/spares.tcl`` is one procedure, the ECO's two
  passes over clock nets share one walk (``clock_leaves``) and its repeated
  parasitic estimate is gone, and ``partition_lag`` takes the registers'
  mean once a round.

Trial builds
------------

All trials are working-copy builds of both levels from the same RTL. Flow
figures are the finish stage's report, sign-off figures come from
``signoff run --only slack`` (and ``power``) on the build, and the spread and
window figures from ``make clock-report`` and ``make spare-clocks``.

======  ==========================================  ==================================================
Trial   Change                                      Result
======  ==========================================  ==================================================
1       Taps above the leaves, late arrivals        Top stopped at route: setup -34.7 ps on global
                                                    routes (SRAM ``g_bank[7]`` launched 160 ps late on
                                                    an unbuffered 177 um trunk)
2       Tree wires at most 100 um                   Sign-off: partition +108.5 / +8.7 ps, top +122.2 /
                                                    +6.1 ps; every spare flop in its window; spread
                                                    59.4 and 76.8 ps; power 221.67 mW (over)
3       Trial 2 without the ECO's leaf sizing       Own registers 70.9 ps
4       Nearest tap within 8 ps, weakest size       Partition power 37.226 mW; top stopped at the tree
                                                    stage (the tree had inverters, which the tap walk
                                                    did not follow)
5       Midway arrivals, inverters followed         Partition spares in window; top setup +46.5 ps
                                                    (flow) after an ECO detour of 240 um
6       Detoured nets routed again                  Top +103.4 ps (flow), a fabric output path under
                                                    the margin
7       Setup and hold repaired after clock edits   Top +137.8 ps (flow); spread 50.5 and 60.0 ps;
                                                    top spares 17.8 ps early at SS
8       Extra stages at still-early flops           Sign-off partition +106.5 / +9.2, top +115.7 /
                                                    +8.1 ps; power 221.14 mW; spares 4.7 to 7.8 ps
                                                    late at TT and FF, the top's 5.1 ps at SS
9       Sizing at SS and FF, again on extraction    Sign-off partition +106.7 / +9.2, top +118.4 /
                                                    +7.8 ps; power 221.11 mW; top spares 10.0 ps late
                                                    at SS (extra stages overshot)
10      Extra stage taken out where no nearer       Every spare flop in its window at every corner;
                                                    spread 49.9 and 68.4 ps; the release build
======  ==========================================  ==================================================

The last trial's DEFs are identical to the release build's (same digests),
as the flow repeats exactly from the same inputs.
Models' clock tree paths
------------------------

``scripts/trace_model_clock.tcl`` on the release build (identical to the last
trial's) writes each model with and without the spare flops on the clock.
The two agree at every corner of both levels, so no spare flop sets either
figure. First table entries (input transition 0), rise, in ps:

==========  ======  ======================================  ======================================
Level       Corner  ``max_clock_tree_path``, set by          ``min_clock_tree_path``, set by
==========  ======  ======================================  ======================================
fmc_slice   SS      201.26, register of ``u_ingress``       114.70, SRAM ``u_store.g_lane[0]``
fmc_slice   TT      152.39, register of ``u_ingress``       87.44, SRAM ``u_store.g_lane[0]``
fmc_slice   FF      126.65, register of ``u_ingress``       71.69, SRAM ``u_store.g_lane[0]``
burrow_fmc  SS      458.91, table SRAM ``g_bank[6]``        327.82, through a partition pin
burrow_fmc  TT      336.97, table SRAM ``g_bank[6]``        245.02, through a partition pin
burrow_fmc  FF      267.66, table SRAM ``g_bank[6]``        198.06, through a partition pin
==========  ======  ======================================  ======================================

In the partition the maximum is the latest register's late arrival without
the derate (211.33 / 1.05 at SS, ``u_ingress.g_tile[27].tile[0]``) and the
minimum the first SRAM's early one, as the views' comment now says. At the
top the latest sink is the table SRAM ``g_bank[6]``, 481.85 ps late and
derated at SS, 30.6 ps after the latest flop (451.28 ps), so the chip lands
the block's clock by that SRAM. Against release 1.3 the partition's maximum
fell from 229.77 to 201.26 ps and the top's from 556.23 to 458.91 ps at SS.

Figures against release 1.3
---------------------------

==================================================  ======================  ======================
Figure (make signoff on a clean clone)              Release 1.3, 2e0cf5d    Release 1.4, f250233
==================================================  ======================  ======================
Setup at SS: partition, top, flat                   +103.4, +114.9, +98.3   +106.7, +117.5, +106.7
Hold at FF: partition, top                          +8.7, +7.8              +9.2, +8.2
Hold at FF, flat: func, shift                       +8.5, +8.5              +8.2, +8.2
Top clock at SS: own registers, every register      54.0, 78.8              49.9, 68.4
Latest register at SS                               470.0                   459.1
Top's spare flops at SS                             395.0 to 584.4          410.5 to 440.2
Partition's spare flops at SS (alone)               217.6 to 252.7          184.9 to 209.3
Partition model, max_clock_tree_path at SS          229.77                  201.26
Top model, max_clock_tree_path at SS                556.23                  458.91
Power at TT, block with its partitions              221.29 mW               221.11 mW
Spare flop clock chains: partition, top (mW)        0.137, 0.462            0.142, 0.584
Stages in those chains: partition, top              25, 73                  27, 102
Hold-repair cells: partition, top                   797, 1,389              810, 1,022
Cell area: top, partition                           4,528, 4,653 um2        4,461, 4,651 um2
Spare cells: partition, top                         1.25 %, 1.94 %          1.25 %, 2.00 %
Worst distance to a whole group                     18.9, 28.6 um           18.9, 29.1 um
Static drop: partition, top                         0.43 %, 0.93 %          0.43 %, 0.93 %
SLVT share: partition, top                          0.5 %, 11.2 %           0.4 %, 12.4 %
Model against flat, most optimistic                 3.1 setup, 2.9 hold     3.0 setup, 2.8 hold
==================================================  ======================  ======================

Hold margins on release 1.4
---------------------------

``make hold-margin`` on the make signoff build, after ``make flat-timing
FLAT_PIN_SLACK=1``, against the sign-off run's timing facts at FF:

=====================  ===================  ================  =======  ===========
Level, ends in 30 ps   Worst (ps)           99th percentile   Margin   Rule asks
=====================  ===================  ================  =======  ===========
Partition              +3.0                 +1.7              10 ps    8.0 ps
Top                    +5.4                 +5.1              11 ps    10.4 ps
=====================  ===================  ================  =======  ===========

The layout tool reads hold up to that much above sign-off at the ends within
30 ps of hold (the top's worst at ``u_slice3/evict_data[48]``), and a level's
margin is the 5 ps target plus that, so both margins keep their rule, the
top's with 0.6 ps to spare (9.7 ps asked on release 1.3). At the partition
pins the layout tool reads up to 9.8 ps above flat timing
(``u_slice3/desc_rsp_slot[0]``, where flat slack is +67.8 ps); at the
eviction pins, whose least flat slack is +10.6 ps (``evict_tile``), it reads
at most 5.0 ps above flat, and sign-off's model at most 1.2 ps, so the flat
part asks nothing more.

What is thin, failed or unchecked
---------------------------------

* The top's own registers spread over 49.9 ps at SS against the 50 ps
  target, 0.1 ps inside it, and the block keeps 0.29 mW below its power
  target (221.11 mW against 221.4).
* The top uses 598 spare cells of 29,901 placed cells, 2.00 %, at the upper
  end of the 1 % to 2 % band (``make check-spares`` passes).
* The table SRAMs are clocked at 420.9 to 481.3 ps at SS, up to 29 ps after
  the top's latest register, and one of them (``g_bank[6]``) sets the top
  model's ``max_clock_tree_path``. Their clock buffers hang on leaves at the
  top; no target covers it, and sign-off's clocks and slack checks pass.
* A spare flop lands no nearer than the chain's sizes allow: the partition's
  ``spare_24_flop`` stays 9.9 ps early at SS and 4.1 ps late at FF on the
  ECO's extraction. The least room left to a window edge in the clock report
  is 4.1 ps (top, FF, late side).
* The spare flops' chains were timed by sign-off's clocks check (slew and
  skew) and the window check, but no spare flop was used in a change.
* Two of the trial measurements first read the wrong build (the sign-off
  commands ran in the checkout rather than the trial's copy); they were
  discarded and run again on the trial, and only those figures stand above.
* Review of the flow's new code (``git diff 4ac623a`` on ``flow/``). After
  the release, commit e03a60b made one piece of code serve where the change
  had written copies: one clock tree walk (``clock_tree_nets``) for the tree
  stage's leaf drivers and the spare taps, ``signal_mterm``, ``net_driver``
  and ``midway_arrival`` shared in ``flow/common.tcl`` (``chain_pin`` and the
  partition balancing's own arrival parse gone), the one-corner register
  window taken from the two-corner one, and the ECO's four copies of fill,
  route, checks, save and extraction in one procedure (``route_eco``). Both
  levels rebuilt from an empty build on that commit's flow files (one
  comment was reworded after the rebuild) gave final DEFs,
  netlists and views identical to the release build's (same digests);
  ``make signoff`` was not run again there. Still open: the ECO's extracted
  round opens and closes an incremental global route and takes out and puts
  back the fillers even where no chain changes; the chain delay model was
  fitted on late arrivals while the choice works on midway ones; a late
  leaf's stronger clock gate is judged on that leaf's registers alone, not
  on all of the gate's.