Release 1.1: hold repair, the top's clock tree, area and power
================================================================

Release 1.0.1 placed 15,502 hold-repair cells at the top and 2,067 in each
partition. This record starts from where they are, on release 1.0.1's layout
rebuilt at 35ec1d1 (the netlists have the same digests as release 1.0.1's
hand-off, ``f62acbbac266`` for the top), and then follows each fix.

Where the hold cells are
------------------------

``make hold-cells`` (``scripts/hold_cells.tcl``) follows each chain of hold
cells (``hold*`` instances) forward to the pins that capture its data and back
to the pins that launch it, and classes the chain by both. It then times the
chain of median length in each class at FF on the flow's extraction, with the
partitions as their FF Liberty at the top. In the table, skew is the capture
clock arrival minus the launch clock arrival. At a partition pin that is the
partition's clock pin, and the partition's model adds the rest (its hold time
and clock-to-output hold the partition's own insertion delay). "data" is the
path's delay without its hold cells, "cells_ps" the delay of the hold cells,
and "slack_0" the hold slack that the path would have without them. The same
run at SS finds every top class limited by FF (the closest typical path, a
scan link, would keep +8.2 ps at SS without its cells), while the
partition's input-port classes miss by about as much at SS as at FF
(eviction inputs -25.0 ps at SS, -24.3 ps at FF). The mode
column names shift where the capture is a scan input (``SI``), since that pin
only matters in scan shift, although the flow repairs these paths in its func
session. The repair margin was 15 ps at the top and 10 ps in the partition.

Top, largest classes (62 pins on the way were not followed, because the
timer's object lookup refuses a few escaped names; their chains are classed
by the pins that were reached)::

    launch                               capture                              mode   cells chains   skew uncert  crpr  hold   data cells_ps slack_0  slack
    register Q                           register SI                          shift   9722   5261   15.3   10.0  -3.6   7.0   29.8   26.5    1.1   27.7
    register Q                           register D                           func    2159   1266   44.6   10.0 -20.8   6.3   52.7   12.8   12.6   25.4
    register Q                           register D, register SI              shift   1221    382   29.3   10.0 -17.3   7.0   27.8   33.0   -1.2   31.8
    partition egress                     register D                           func    1049    301  150.0   10.0 -10.3   6.7  166.0   52.2    9.7   61.9
    register Q                           sram wd_in                           func     326    105   42.6   10.0 -11.8  50.0  116.2   36.8   25.4   62.3
    partition desc_request               register D                           func     231     88  137.9   10.0  -8.5   5.1  173.5   36.7   29.0   65.7
    input eviction                       partition eviction                   func     200    200  -92.8   10.0   0.0  74.1   15.1   10.6   23.8   34.4
    partition egress, register Q         register D                           func     121     37   33.9   10.0 -33.9   6.9   54.0   29.4   37.1   66.5
    partition desc_request, register Q   register D                           func     112     57  181.4   10.0 -10.3   5.9  217.6   27.4   30.6   57.9
    input ring                           register D                           func      97     48   14.1   10.0   0.0   6.1   32.4   25.8    2.2   28.0
    register Q                           sram addr_in                         func      58     28   60.4   10.0  -4.6  50.0  141.6   25.9   25.8   51.8
    deep logic                           sram wd_in                           func      42     23   69.2   10.0  -4.6  50.0  175.6   65.3   51.0  116.3

Partition, every class::

    launch                               capture                              mode   cells chains   skew uncert  crpr  hold   data cells_ps slack_0  slack
    input eviction                       register D                           func     968    341   19.5   10.0   0.0   7.1   12.3   38.7  -24.3   14.4
    input eviction, register Q           register D                           func     434    224   22.6   10.0   0.0   6.9   25.3   24.5  -14.2   10.4
    register Q                           register D                           func     238    232   20.2   10.0  -5.5   7.2   38.8   10.4    7.0   17.4
    register Q                           sram wd_in                           func     200     89  -15.5   10.0  -5.5  50.0   44.2   24.9    5.2   30.2
    register Q                           register SI                          shift    179    178   22.9   10.0  -5.5   6.3   33.2   17.2   -0.5   16.8
    input desc_response                  register D                           func      25      5   26.3   10.0   0.0   7.1   11.4   48.2  -32.0   16.2
    input scan_in                        register SI                          shift     13      5   21.8   10.0   0.0   6.5   18.8   32.7  -19.5   13.2
    input desc_response, input reset     register D                           func       6      2   26.2   10.0   0.0   7.0   22.7   32.8  -20.5   12.3
    input configuration, register Q      register D                           func       2      1   25.5   10.0   0.0   7.1   32.8   23.1   -9.8   13.3
    input configuration, input reset     register D                           func       1      1   17.5   10.0   0.0   6.9   31.7   18.4   -2.7   15.7
    input reset                          register D                           func       1      1   25.8   10.0   0.0   6.8   45.4   19.1    2.8   21.9

What the table shows:

* 11,000 of the top's 15,502 cells (71 %) sit on scan shift paths from one
  register's output to the next one's scan input. The top stitches its chains
  by placement and never again, so neighbours in a chain hang on different
  clock leaves, 15 to 30 ps apart, and a 15 ps margin on top of the 10 ps
  uncertainty asks for two cells on nearly every link. The partition
  restitches its chains along the leaves of its built tree and has 179 such
  cells.
* The top's own register-to-register paths (2,159 cells) see a typical skew
  of 45 ps, from the top's 96.6 ps spread at SS (68.6 ps at FF).
* The paths out of the partitions (egress, descriptor requests, status: 1,528
  cells) and into the table SRAMs (about 500) carry far more delay than they
  need: their typical path would meet hold by 10 to 29 ps at FF without any of
  its cells. These cells were put in at earlier stages (6,640 at the clock
  tree on placement estimates, 4,846 on global routes, 4,018 at the ECO) on
  clock arrivals that later moved, and no later stage takes delay out.
* The table SRAMs are clocked about 43 ps after the registers that feed them,
  against their 50 ps input hold time.
* In the partition, 1,402 of 2,067 cells are on the eviction inputs, whose
  capture registers sit about 20 ps behind the reference register of the
  port budget, with 12 ps of port buffer and wire in front of them.

After the fixes
---------------

The same report on release 1.1's routed levels (``make hold-cells`` in the
``make signoff`` run described below; the repair margin is now 11 ps at the
top and 8 ps in the partition, and the cells include the partition's hold
cells behind its input port buffers, ``hold_input*``).

Top, every class::

    launch                               capture                              mode   cells chains   skew uncert  crpr  hold   data cells_ps slack_0  slack
    register Q                           register D                           func     468    436   30.9   10.0 -16.9   6.7   38.8   10.9    8.1   19.0
    register Q                           register SI                          shift    245    232   32.5   10.0 -21.4   6.1   30.0   13.4    2.8   16.2
    register Q                           sram wd_in                           func      88     62   40.3   10.0 -22.2  50.0   71.4   27.4   -6.7   20.7
    partition egress                     register D                           func      77     76  146.8   10.0  -9.7   6.8  166.1   15.3   12.2   27.5
    input eviction                       partition eviction                   func      46     46  -92.6   10.0   0.0  71.0   11.1   11.9   22.6   34.6
    input ring                           register D                           func      33     33   14.3   10.0   0.0   6.9   28.8   20.1   -2.4   17.7
    partition desc_request, register Q   register D                           func      31     30   37.5   10.0 -12.6   4.7   47.5   11.0    7.9   18.9
    input ring, register Q               register D                           func      18     18   17.9   10.0   0.0   6.0   44.2   10.6   10.3   20.8
    register Q                           register D, register SI              shift      7      3   35.5   10.0 -12.6   6.8   26.3   37.6  -13.3   24.3
    register Q                           register D, sram wd_in               func       5      4   46.3   10.0 -22.2  50.0   73.5   31.1  -10.6   20.5
    register Q                           sram ce_in                           func       3      3   54.7   10.0 -12.6  50.0  105.8   34.5    3.7   38.3
    register Q                           sram addr_in                         func       3      3   46.5   10.0 -12.6  50.0   99.3   30.7    5.4   36.0
    register Q                           register D, sram addr_in, sram ce_in func       2      2   48.2   10.0 -12.6  50.0  100.5   27.3    4.9   32.2
    input fabric, register Q             register D                           func       1      1   28.4   10.0   0.0   6.0   66.5   11.6   22.1   33.7
    input scan_in                        register SI                          shift      1      1    9.7   10.0   0.0   8.0   24.3   18.8   -3.4   15.4
    register Q                           register D, sram addr_in             func       1      1   46.7   10.0 -12.6  50.0  107.3   12.2   13.2   25.4

Partition, every class::

    launch                               capture                              mode   cells chains   skew uncert  crpr  hold   data cells_ps slack_0  slack
    input eviction                       register D                           func     319    318   18.1   10.0   0.0   5.0   11.4   42.3  -21.8   20.5
    register Q                           register D                           func     203    198   20.5   10.0  -5.5   6.9   38.3   11.3    6.4   17.7
    register Q                           register SI                          shift    130    127   20.6   10.0  -5.5   7.2   35.2   14.5    2.9   17.5
    register Q                           sram wd_in                           func     114     64    2.1   10.0  -5.5  50.0   52.0   39.2   -4.5   34.6
    input desc_response                  register D                           func       7      7   25.7   10.0   0.0   5.9   18.2   36.8  -23.4   13.3
    input scan_in                        register SI                          shift      6      5   17.1   10.0   0.0   6.1   13.4   39.6  -19.7   19.9
    input configuration                  register D                           func       2      2   24.5   10.0   0.0   5.8   34.5   33.1   -5.8   27.3

Causes and fixes
----------------

**Scan links at the top.** The top stitched its chains by placement and never
again, so neighbours hung on different clock leaves. Its chains are now
stitched again along the leaves of the built tree
(``flow/burrow_fmc/cts_tree.tcl``), as the partition's were. At the old
margin this alone took the tree stage's hold cells from 6,613 to 3,259 and
the top's total from 15,502 to 9,404; the scan links kept 4,767, one cell
each, because a link between two registers on one leaf meets hold by only
about 15 ps and the margin asked for 15. With the derived margin below, 252
are left.

**The margin.** The top kept 15 ps in hand everywhere, for one path into a
partition. ``make hold-margin`` set the layout tool's endpoint slack against
sign-off's on release 1.0.1's layout: the tool is up to 5.2 ps optimistic at
the top's ends near hold and 2.6 ps in the partition, so the margins are now
5 ps (the target) plus 6 and plus 3. At the partition inputs the top's model
read up to 24.3 ps more than flat timing, and those pins alone get 19 ps more
in the repair sessions. The tool's padding of ends that already meet the
margin is off.

**Repair on estimates.** 6,640 of release 1.0.1's top cells came in at the
clock-tree stage, on placement estimates, and the typical paths of the
partition-output and SRAM classes would have met hold on the routed top by
10 to 29 ps without theirs. Hold is now repaired on global routes and on the
extracted routes only.

**Cells.** The kit's hold cells are freed for the hold repair command alone.
Of the 1,029 cells at the top 961 are ``HB*xp67``, and 658 of the
partition's 781. They give 2 to 2.5 times the delay of BUFx2 or BUFx4 per
area at FF. The router left no marker
at either level and sign-off's DRC passed, so the weak cells' pins were
reached.

**Eviction inputs in the partition.** Each input reaches two or more
ingress registers, which sit about 20 ps after the port budget's reference
register. One hold cell behind each port buffer that misses the margin,
sized for the miss (``flow/fmc_slice/cts_repair.tcl``, 326 cells, 299 of
them HB4xp67), replaces a cell at every register (1,402 in release 1.0.1).

**The top's clock tree.** See the flow page, section "Clock tree", for the
plan and its budget. The skew bound of the top's tree went from 30 to 15 ps.
The ECO's split of spread leaves now feeds the far half from the leaf
driver's own net, so it keeps the tree's depth.

Tried and not kept
------------------

Each of these ran through the flow to the routed database, was judged on
``make clock-report`` or a sign-off slack run, and was taken out again.

=============================================  ===============================================
Try                                            Result
=============================================  ===============================================
Top: skew bound 10 ps in place of 15           The same tree, to the digit
Top: the layout tool's ``repair_clock_tree``   Top registers 72.9 ps apart (from 62.1), flow
after the tree stage's repairs, by skew        hold -4.8 ps
Top: the same on the routed tree before the    Its round was not kept; nothing changed
ECO
Top: leaf buffers resized at the ECO by their  65.8 ps apart on global-route estimates, 70.1
registers' mean arrival, up to three rounds    on the extracted wires (from 51.7)
Top: late clock gates fed from one buffer      No gate qualified in the ECO session, where
further up, at the ECO                         they lay within one stage of the mean
Partition: skew bound 15 ps                    978 hold cells, latency 221 to 232 ps at SS;
                                               the top's global-route repair then missed
                                               setup by 263 ps (its core reset synchronizer
                                               clocked at 600 ps at SS)
Partition: setup margin 100 ps in every stage  Partition setup +128.2 ps at sign-off, 808
                                               hold cells; the top built on its views spread
                                               99.7 ps and missed hold by 26.8 ps in the flow
Partition: setup margin 100 ps at the ECO      Flow setup unchanged (+89.6 ps)
only
Partition: skew bound 15 ps with the input     Partition setup +105.1 ps at sign-off, 506
hold cells                                     hold cells; the top routed, but missed hold
                                               by 4.9 ps in the flow
=============================================  ===============================================

The top's tree is balanced on placement estimates, and every change to the
partition's views moves it: the same top scripts gave its own registers
47.3, 51.7 and 99.7 ps of spread on three partitions (before the input hold
cells, with them, and with them and a setup margin of 100 ps), whose
latency in the views differs by under 1 ps. That is the limit on both misses
below.

Release 1.1: make signoff and the release bars at 664fd23
---------------------------------------------------------

On a clean clone at 664fd23 with an empty build folder and an empty
``HOME``, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` passed every
step in 45 minutes: ``SIGNOFF PASS`` for ``fmc_slice`` (27 checks) and
``burrow_fmc`` (28 checks), flat timing, scan shift, four-state, SLVT share,
the floorplan, track and macro checks, throughput, the mutant proofs, the
hand-off (with the new abstract check) and the four reports. Its netlists
equal those of the builds that the fixes above were judged on, digest for
digest. The sign-off lock check found no locked specification beside that clone
and stood N/A in this run; the release runs compared it.

``signoff run signoff/NAME.toml --release -j 8`` then ran on each level on
the same build: ``fmc_slice`` in 9 min 9 s and ``burrow_fmc`` in 19 min
14 s, both SIGNOFF PASS with nothing pending, the lock check passed (3 of 3)
and the record check held every figure to the renewed record (17 of 17 and
18 of 18). The excerpt of all three runs is ``runs/release_1_1.txt``.

Before and after (release 1.0.1 from its records and the rebuild at 35ec1d1,
release 1.1 from this run):

==========================================  ======================  ======================
Figure                                      Release 1.0.1           Release 1.1
==========================================  ======================  ======================
Hold-repair cells, top                      15,502                  1,029
Hold-repair cells, each partition           2,067                   781 (326 at inputs)
Placed cells, top (without taps)            43,831                  29,872
Placed cells, each partition                26,975                  25,689
Placed cells, block                         151,731                 132,628
Top clock, own registers, SS / TT / FF      96.6 / 78.5 / 68.6 ps   51.7 / 43.2 / 38.3 ps
Top clock, every register, SS / TT / FF     115.5 / 90.2 / 77.2 ps  71.9 / 50.5 / 38.9 ps
Setup at SS: partition, top, flat           +121.4, +35.5, +37.3    +103.4, +89.9, +79.4
Hold at FF: partition, top                  +8.2, +11.1 ps          +6.8, +8.9 ps
Hold at FF, flat: func, shift               +2.9, +2.2 ps           +6.8, +6.8 ps
Power, top's own at TT: clock tree          1.78 mW                 1.82 mW
Power, top's own: hold cells                1.02 mW                 0.05 mW
Power, top's own: other logic               6.96 mW                 7.09 mW
Power, top's own: SRAMs (Liberty + 5 mW)    62.67 mW                62.66 mW
Power, partition: clock tree, hold cells,   1.03, 0.31, 4.57,       1.03, 0.09, 4.55,
other logic, SRAMs                          31.34 mW                31.34 mW
Power, block with its partitions            221.4 mW                219.6 mW
Cell area, top, partition                   5,538 um2, 4,712 um2    4,422 um2, 4,592 um2
Static drop, partition and top              0.43 %, 0.93 %          0.43 %, 0.92 %
Partition utilization (sign-off)            52.2 %                  51.4 %
==========================================  ======================  ======================

Power by group is summed from the per-instance table of sign-off's power
check (``make power-groups``); release 1.0.1's comes from sign-off power runs
on the rebuild at 35ec1d1, which gave 72.42 and 37.25 mW as recorded. The
clock tree group holds the tree's buffers and the clock gates, and the clock
pins' own power stays with the registers.

The partition's utilization fell from 52.2 % to 51.4 %, with its core
unchanged, because it holds 1,286 fewer cells; the floorplan check holds it
to 52 % within a point and passed.

What was not run or checked: the hold-cell classes of release 1.1 are judged
at FF only (release 1.0.1's table was also read at SS), a chip-level flow on
the new views, and power in shift and with idle clocks, as before.
