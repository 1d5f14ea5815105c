Release 1.5: a 1.1 GHz speed grade on the 1.0 GHz layout
=========================================================

Release 1.5 closes one layout of both levels at 1.1 GHz (909 ps at SS)
while it keeps every target of the 1.0 GHz grade, from the same RTL as
releases 1.3 and 1.4, in the same outline and with the same pins. The parts
that pass at 1.1 GHz on the tester are sold as the faster grade. The RTL did
not change: the trace below found no path that the layout could not close.

The release commit is 07b3656. Its figures come from ``make signoff`` on a
clean clone with an empty ``HOME`` and ``SIGNOFF_FLAGS=--record``
(104 min on eight threads), in which all four configurations gave
``SIGNOFF PASS`` (28, 29, 28 and 29 checks) and every step passed in the
one run; ``signoff run signoff/NAME.toml --release`` then passed for all
four configurations on that build (13, 25, 12 and 26 min for
``fmc_slice``, ``burrow_fmc``, ``fmc_slice_1100`` and ``burrow_fmc_1100``).
``.ci/run`` passed on a clean clone at 07b3656 with an empty ``HOME``
(29 min on three threads). A first release candidate,
64d3597, passed every step of its make signoff but ``spare-clocks``, which
found the top's ``spare_00_flop`` at 407.9 ps at SS, 2.6 ps before the top's
earliest register (410.5 ps); 07b3656 mends that in the flow (trial 18
below). ``runs/release_1_5.txt`` holds the excerpts of the release's runs.
The trials below ran in working copies of the same commits, each with its
own build folder; the release build's final DEFs are byte for byte those of
trial 18, whose partition is that of trial 17 and of 64d3597's build.

Trace at 909 ps on release 1.4
------------------------------

Before any change, release 1.4's clean-clone build (f250233) was timed at
909 ps with the grade's port budgets: sign-off's own timing (``signoff run
... --only timing`` with the 1.1 GHz configurations, on release 1.4's files),
flat timing (``make flat-timing`` with ``CORE_PERIOD_PS=909``) and the new
``scripts/trace_grade_paths.tcl``, which reads sign-off's netlists and
extraction at SS, takes the worst path to each of up to 20,000 ends and sorts
them into the design's path classes. For each class it gives the worst
path's slack, its logic depth (cells after the launching register), its wire
delay (the sum of its net delays) and its clock skew (capture clock pin less
launch clock pin, each midway between early and late, so without the
derates).

Release 1.4 already met the 1.1 GHz grade at every level: sign-off gave
+15.7 ps of setup at SS in the partition and +72.0 ps at the top, flat timing
+15.7 ps, and hold was as at 1.0 GHz (partition +9.2 ps, top and flat
+8.2 ps at FF), since neither the hold checks nor the minimum budgets depend
on the period.

Partition (``fmc_slice``), 909 ps, SS:

======================================  =======  =====  ========  ========  ======================================================
Class                                   Slack    Depth  Wire      Skew      Worst path
======================================  =======  =====  ========  ========  ======================================================
Slot lookup and allocation              +15.7    17     8.1       +0.9      ``u_ingress.slot_busy[0]`` to ``u_merge.a_slot[1]``
Partition input pins                    +18.3    7      12.2      (port)    ``cfg_flush`` to ``u_ingress.open_count[1]``
Store SRAM inputs (256-bit sector)      +38.1    15     20.6      -66.1     ``u_merge.a_sector[3]`` to ``u_store.g_lane[0]``'s SRAM
Egress and renumber                     +93.3    11     15.1      -11.0     ``u_renumber.live[0]`` to ``u_egress.out_sector[233]``
Plane delta sum                         +95.5    16     6.7       -5.3      ``u_merge.d_inc[0][1][1]`` to ``u_merge.c_delta[1][6]``
64-sample decode and popcount           +114.3   13     2.9       0.0       ``u_merge.m_merged[66]`` to ``u_merge.d_inc[1][3][2]``
Count add and forwarding                +153.3   13     29.3      -10.3     ``u_merge.c_forward`` to ``u_merge.g_slot[18]`` counts
Store reads and write queue             +173.5   12     37.2      -2.1      ``u_store.read_forwarded`` to ``u_egress.out_sector``
Partition output pins                   +226.7   2      0.4       (port)    ``u_ingress.sts_idle`` to ``sts_idle``
Sector read, forward and merge          +262.3   7      49.9      -6.1      ``u_merge.a_first`` to ``u_merge.m_merged[127]``
======================================  =======  =====  ========  ========  ======================================================

Top (``burrow_fmc``), 909 ps, SS, the partitions by their models:

======================================  =======  =====  ========  ========  ======================================================
Class                                   Slack    Depth  Wire      Skew      Worst path
======================================  =======  =====  ========  ========  ======================================================
Fabric port and ``fab_ready``           +72.4    3      12.5      (port)    ``fab_ready`` to the output skid stage's clock gate
Table requests into the SRAMs           +96.8    16     35.3      +46.0     ``u_table.s4_valid`` to ``u_table.g_bank[7]``'s SRAM
Fabric merge                            +106.5   22     29.3      +2.4      ``u_merge.last_grant[0]`` to ``u_merge.u_out.out_data[500]``
Eviction ports                          +107.7   0      1.4       (port)    ``evict0_valid`` to ``u_slice0``'s pin
Table read, bank select, tag, ECC       +109.5   9      31.3      -42.3     ``u_table.g_bank[7]``'s SRAM to ``u_table.s3_syndrome[6]``
Table queue, write-back and response    +126.7   15     23.1      -11.5     ``u_table.s3_syndrome[5]`` to ``u_table.s4_code[21]``
Out of a partition's pins               +132.0   5      33.6      (pin)     ``u_slice3`` to ``u_merge.g_pair[3]``'s high gate
Into a partition's pins                 +165.9   5      35.6      (pin)     ``u_merge.g_pair[0].u_pair.ready`` to ``u_slice0``
Ring, bridge and status                 +234.5   15     33.4      -10.4     ``u_core_reset/stage2`` to ``u_status.corrected[15]``
======================================  =======  =====  ========  ========  ======================================================

Flat timing gave the same worst path as the partition (+15.7 ps, the slot
lookup in ``u_slice2``) and no class below the level's own figure; the top's
paths into and out of the partitions, which the models hide, came out at
+141.5 ps (partition to top) and +164.6 ps (top to partition).

What the trace says:

* The thinnest class is the partition's slot lookup and allocation: 17
  cells from ``slot_busy`` through the free-slot choice to the merge's
  ``a_slot``, almost no wire (8 ps) and no skew to speak of. It is pure
  logic depth on mostly LVT cells, which sizing and a few SLVT cells on the
  path close; the RTL need not change.
* ``cfg_flush`` into the open-tile count keeps its 500 ps budget at 1.1 GHz
  (the wire from the bridge does not shorten with the period), so the
  partition's part shrinks by the full 91 ps: +18.3 ps, 7 cells. Sizing.
* Every other class keeps more than +38 ps, the count add with its
  forwarding +153 ps. The SRAM inputs are clocked 66 ps before their
  launching registers on purpose (the SRAMs hang on the root net for hold),
  which still leaves +38 ps.
* At the top the worst is ``fab_ready`` into the output skid stage's gate,
  +72.4 ps with three cells, then the table's requests into its SRAMs
  (+96.8 ps). Nothing there needs more than the layout.

None of the classes needs the RTL. The layout closes all of them with the
faster clock in its constraints.

Constraints and configurations
------------------------------

The functional SDC of each level now reads the core period in ps from
``CORE_PERIOD_PS`` and stops when it is not set (seen once: the top's SDC
read without it gives ``CORE_PERIOD_PS (the core clock's period in ps) is
not set``). The top derives from it the eviction budget (40 %), the fabric
budget (50 %), the core scan budget (50 %) and the one-period bound on the
reset pins and the clock crossings; the partition derives its eviction
budget (the top's 40 % and 50 ps) and its scan budget (50 %), and keeps the
budgets that its wires set (flow document, section "Speed grades"). Read at
1000 ps, both SDCs give the timer exactly release 1.4's constraints: the
timer's ``write_sdc`` of release 1.4's SDC and of the new one, each read on
release 1.4's final netlist, are the same byte for byte (2,046 lines for the
partition, 6,278 for the top). ``make sdc-compare`` repeats that on each
build's synthesized netlists against release 1.4's committed SDC, and
requires the 909 ps reading to differ; it runs in CI and in make signoff.

Each level has a configuration per grade over a shared part
(``signoff/LEVEL.common.toml``): ``fmc_slice.toml`` and ``burrow_fmc.toml``
(1.0 GHz, the sign-off of record) and ``fmc_slice_1100.toml`` and
``burrow_fmc_1100.toml``, which include the specification's locked 1.1 GHz
limits. Each mode of the functional SDC gets the period through the
configuration's ``vars``. Each top counts its partitions by the partition's
own run at the same grade (``report`` under the partition's ``[[macro]]``),
so the 1.1 GHz top's ``levels`` check reads the 1.1 GHz partition run.

Flow at 909 ps
--------------

Make exports the faster grade's period (``FLOW_PERIOD_PS``, 909 ps) to
synthesis and every layout stage, and counts it among each stage's inputs.
The margins were derived again for 909 ps (flow document, section "Speed
grades"): setup margin 20 ps in the partition and 24 ps at the top, the hold
repair's setup guard the same, placement's margin 20 ps past the faster
clock. Trials, each a full build of the top (and of the partition where it
changed) with sign-off's timing and power and ``make clock-report`` on it:

=====  ==============================================  ===========================================================
Trial  Change                                          Result
=====  ==============================================  ===========================================================
1      Flow at 909 ps, margins as above, top hold      Partition +51.4 ps at 909 ps, top +73.6 ps; top hold +4.2 ps
       margin 11 ps                                    at FF (eviction inputs into the partitions' pins, where the
                                                       layout tool read +11.0); own registers 63.5 ps at SS
2      Top hold margin 13 ps                           Top hold +7.0 ps; own registers 62.3 ps
3      Trim bound 5 ps and late bound 8 ps on the      Own registers 59.4 ps; rejected
       global-route estimates
4      Leaves judged again on the extraction (trims    Own registers 53.5 ps; top's own cells 72.49 mW, block
       only, bound 10 ps)                              221.47 mW at TT, over 221.4
5      4 and a copy of a late gate's feeding driver    Own registers 52.3 ps; a clock driver left with no load
                                                       (clock report: no parasitics); rejected
6      4 with a weaker leaf driver first               Own registers 54.1 ps; the top's clock cells 2.61 mW
7, 8   Power recovery at both levels (8: bound 5 ps)   The partition's recovered views moved the top's placement:
                                                       setup -123.8 ps on global routes in its fabric merge
                                                       (``u_merge.last_grant`` to ``u_out.out_data``); rejected
9      Recovery at the top only, bound 5 ps            Own registers 47.9 ps, every register 71.6 ps; block
                                                       about 221.2 mW; top setup +95.3 ps at 1.0 GHz
                                                       (``fab_ready``); spares 47 groups, 2.07 % of the top's
                                                       cells, 9 cells beyond 30 um of a group (up to 32.6 um)
10-15  Spare planning: redundant groups taken out,     Taking out redundant groups found none; 44 to 50 groups;
       stretches by their own logic, bands from the    bands from the top down with stretches by their own
       top down, pin drift 0 to 6.5 um                 logic gave 44 groups (1.92 %) with 9 cells beyond 30 um
                                                       (up to 32.8 um); drift 3.0 um 45 groups with 2 at 30.6 um
                                                       (and own registers 54.5 ps); drift 5.5 um 46 groups
                                                       (2.04 %)
16     Drift 4.5 um                                    45 groups (1.97 %), every cell within 29.1 um; own
                                                       registers 41.8 ps, every register 56.7 ps, latest
                                                       456.2 ps; top setup +109.6 ps at 1.0 GHz and +41.2 ps at
                                                       1.1 GHz, hold +5.7 ps at FF; block 221.07 mW; but
                                                       sign-off's clock slew at TT 65.2 ps (limit 60) on 162
                                                       pins of gated leaves whose drivers the extracted round
                                                       had made weaker (a first make signoff of the release
                                                       stopped there)
17     Weaker drivers only within the tree's slew      Worst clock pin slew 46.0 ps at TT; hold +6.8 ps at FF,
       bound (50 ps at SS)                             setup +109.1 ps at 1.0 GHz; own registers 41.8 ps; the
                                                       first release candidate (64d3597), whose make signoff
                                                       failed ``spare-clocks``
18     A spare flop ahead of its register window at    The partition's DEF unchanged; at the top four spare flops
       any corner gets a clock stage more, kept only   take a BUFx3 (``spare_00`` from -15.8/-1.7 to +1.5/+11.1
       where it lands the flop nearer the middle       ps off the middle at SS/FF); ``spare-clocks`` passes
                                                       (top at SS 413.5 to 446.5 ps within 410.5 to 452.3);
                                                       clock report otherwise as trial 17; setup +106.8 ps at
                                                       1.0 GHz (``fab_ready``, 2.3 ps less on the rerouted
                                                       nets), hold +6.2 ps at FF; the release
=====  ==============================================  ===========================================================

The partition came out the same in every trial (one DEF digest), with
+51.4 ps of setup at 909 ps and +112.2 ps at 1000 ps, hold +8.7 ps at FF,
945 hold cells and 37.24 mW at TT, against 37.21 mW in release 1.4.

The fixes, each at its cause:

* Top hold margin 11 to 13 ps: the first top at 909 ps read the eviction
  inputs into the partitions' pins 6.8 ps above sign-off (``make
  hold-margin``: 6.3 ps at the worst end within 30 ps), and sign-off's hold
  was +4.2 ps; the margin is the 5 ps target, the 6.8 ps and 1 ps for the
  spread between builds. It gave +7.0 ps on trial 2.
* Leaves judged again on the extraction (``flow/burrow_fmc/eco_extracted.tcl``):
  the ECO's trims are judged on global-route estimates, which read the early
  leaves' lead short by 10 ps and more (``clknet_leaf_53_clk``: within 10 ps
  on the estimate, 20.3 ps ahead on the extraction). The round took the own
  registers from 62.3 to 53.5 ps (trial 4), and with the bound of 5 ps and
  weaker drivers first to 47.9 ps (trial 9). A weaker driver first, since a
  trim buffer costs clock power and a smaller driver saves it (the top's
  clock cells 2.67 mW on trial 4, 2.61 mW on trial 6, 2.43 mW on trial 16).
  Only sizes that keep the leaf's clock slew within the tree's bound count
  (trial 17): unbounded, gated leaves of 31 to 48 registers reached 97 ps at
  SS and failed sign-off's clock slew limit.
* Power recovery at the top's ECO: the partitions draw 0.04 mW more each at
  909 ps (more SLVT cells from synthesis and repair at the faster clock;
  their leakage 0.572 against 0.557 mW) and trial 4's trims 0.17 mW more;
  recovery resized 4,955 of the top's cells and took its own logic from 4.41
  to 4.15 mW (trial 9). At the partitions it moved the top (trials 7 and 8),
  so they keep their cells.
* Spare planning (``flow/spares.tcl``): the first tops at 909 ps placed 47
  groups, 2.07 % of their cells, because the bands from the bottom up put
  three bands across the 65 um north strip; and eviction buffers landed up
  to 6.2 um along the edge from their pins, beyond the 2 um that the plan
  leaves. Bands from the top down, stretches by their own logic and each pin
  counted 4.5 um along its edge gave 45 groups with every cell within
  29.1 um.
* Spare flop clocks (``flow/spare_clocks.tcl``, trial 18): the ECO sizes
  each spare chain for SS and FF at once, and a chain that lands a flop
  early at SS but near the middle at FF was never given a stage more, since
  that was kept for flops early at every corner. The extracted clock round
  of this release raised the top's window at SS more than at FF, and
  ``spare_00_flop`` stayed 15.8 ps ahead of the middle at SS (the window's
  half width 12.3 ps). Now a flop ahead of the window at any corner gets a
  stage more too, kept only where it lands the flop nearer the middle. A
  first try (a stage tried on every flop early by more than 4 ps at any
  corner, and the chain sized again after each stage kept) changed the
  partition's layout as well, though no partition flop kept a new stage:
  where a stage had been tried and taken out, the flop's offsets moved by
  0.1 ps, and the partition's final DEF differed. The top, placed
  on the partition's new views, came out with its own registers over
  61.4 ps at SS, against 50. Bounded to
  flops outside the window, the rule leaves the partition as it was and
  touches only the top's four flops that needed it.

What was tried and dropped: a bound of 5 ps on the estimates (trial 3: the
estimates still miss the extraction's leads), copies of late gates' feeding
drivers (trial 5: a driver left without load, and the late gated leaves
stayed late), recovery in the partitions (trials 7 and 8), and taking out
groups that others cover (none could go).

Path classes on release 1.5
---------------------------

``scripts/trace_grade_paths.tcl`` on the release build (the make signoff
build at 07b3656, sign-off's netlists and extraction), 909 ps, SS, against
the trace of release 1.4 above. The same trace of the first candidate's
build (64d3597) put the top's classes within 2.8 ps of these (flat timing
was not traced there). An earlier version
of this table took the top's figures from an earlier trial build, not the
release's, and gave the table queue and write-back class as +87.3 ps:

======================================  ============  ============  ========================================================
Class                                   Release 1.4   Release 1.5   Release 1.5's worst path
======================================  ============  ============  ========================================================
Partition: slot lookup and allocation   +15.7         +81.4         ``u_ingress.head[313]`` to ``u_ingress``'s spare gate
Partition: input pins                   +18.3         +51.5         ``cfg_flush`` to ``u_merge.a_state[0]``
Partition: store SRAM inputs            +38.1         +133.5        ``u_store.entry_valid[1]`` to ``g_lane[0]``'s SRAM
Partition: egress and renumber          +93.3         +144.3
Partition: plane delta sum              +95.5         +120.5
Partition: decode and popcount          +114.3        +149.5
Partition: count add and forwarding     +153.3        +204.0        ``u_merge.c_forward`` to ``g_slot[0]``'s counts
Top: table read, bank select, tag, ECC  +109.5        +41.3         ``u_table.g_bank[6]``'s SRAM to ``s3_syndrome[0]``
Top: fabric port and ``fab_ready``      +72.4         +62.9         ``fab_ready`` to the main output gate
Top: eviction ports                     +107.7        +76.3         ``u_core_reset/stage2`` to ``evict0_ready``
Top: fabric merge                       +106.5        +85.2
Top: table queue, write-back, response  +126.7        +54.1         ``u_victims.head_data[11]`` to ``g_line[2].addr[26]``
Top: table requests into the SRAMs      +96.8         +88.4
Flat: top to partition                  +164.6        +98.0         ``u_flush.cfg_flush`` to ``u_slice3``'s ``a_close``
Flat: partition to top                  +141.5        +104.4
======================================  ============  ============  ========================================================

Closed at 909 ps, the partition's slot lookup, its thinnest class on
release 1.4, gained 66 ps (13 cells where it had 17), and every partition
class keeps more than +51 ps. At the top the table's read path is now the
thinnest class: the table SRAMs hang on the register tree and came out
clocked up to 16 ps after the latest register, which costs the read that
they launch (skew -27.8 ps to its capture register). It keeps +41.3 ps,
four times the +10 ps asked. Next comes the write-back's victim queue into
a line's address register, 23 cells deep with 8.4 ps of wire, at +54.1 ps:
logic depth, not wire or skew, sets it.

Figures of both grades against release 1.4
------------------------------------------

From the make signoff run at 07b3656 unless said; release 1.4's from its
make signoff run at f250233.

==========================================  ========================  ========================  ========================
Figure                                      Release 1.4 (1.0 GHz)     Release 1.5, 1.0 GHz      Release 1.5, 1.1 GHz
==========================================  ========================  ========================  ========================
Setup at SS: partition, top, flat           +106.7, +117.5, +106.7    +112.2, +106.8, +108.1    +51.4, +41.3, +41.3
Hold at FF: partition, top                  +9.2, +8.2 ps             +8.7, +6.2 ps             +8.7, +6.2 ps
Hold at FF, flat: func, shift               +8.2, +8.2 ps             +8.7, +8.7 ps             +8.7 ps (func)
Power at TT, block with its partitions      221.11 mW                 221.06 mW                 230.53 mW
Partition power at TT                       37.21 mW                  37.24 mW                  38.86 mW
Static drop: partition, top                 0.43 %, 0.93 %            0.43 %, 0.93 %            0.45 %, 0.97 %
Throughput, workload                        68.4 GB/s                 68.4 GB/s                 75.2 GB/s
Hold-repair cells: partition, top           810, 1,022                945, 1,694                the same layout
Top clock at SS: own registers, every one   49.9, 68.4 ps             41.8, 56.7 ps             the same layout
Latest register at SS                       459.1 ps                  456.2 ps                  the same layout
Spare cells: partition, top                 1.25 %, 2.00 %            1.18 %, 1.96 %            the same layout
Spare reach: partition, top                 18.9, 29.1 um             18.9, 29.1 um             the same layout
Cell area: top, partition                   4,461, 4,651 um2          4,408, 4,649 um2          the same layout
Partition utilization                       51.8 %                    51.8 %                    the same layout
SLVT share: partition, top                  0.4 %, 12.4 %             4.1 %, 2.6 %              the same layout
Placed cells: partition, top, block         26,085, 29,901, 134,241   26,355, 29,779, 135,199   the same layout
==========================================  ========================  ========================  ========================

Throughput is the bench's 1.872 cycles per sector at the slowest slice, four
slices of 32 bytes (``make throughput``); the seven-cycle update bound holds
at 4 cycles at every partition, as before, since neither depends on the
grade. Power at 1.1 GHz rests on the same workload, so the same activity
per cycle, at the faster clock.

Hold margins by their own rule (``make flat-timing FLAT_PIN_SLACK=1`` and
``make hold-margin`` on the release build at 07b3656, func mode): the
layout tool read hold at FF at most 2.6 ps above sign-off at the
partition's ends within 30 ps of hold (7.6 ps asked, 10 kept) and at most
6.3 ps above at the top's (``u_slice0/evict_data[18]``; 11.3 ps asked, 13
kept). At the partition pins the layout tool read up to 14.1 ps above flat
timing at ``desc_rsp_slot`` (flat slack +54.9 ps); at the eviction pins up
to 3.8 ps above flat (least flat slack +9.6 ps, at ``evict_data``), and
sign-off's partition models read every eviction pin below flat timing, by
at least 1.3 ps in each pin group, so the models are pessimistic there. On the first
candidate's layout the top's figure was 6.0 ps (11.0 asked).

The timing models' clock tree paths (``scripts/trace_model_clock.tcl``,
first entries, rise; the top run again on the release build at 07b3656, the
partition's from 64d3597's layout, whose partition DEF is the release's)
are set by functional sinks at every corner, the same with or without the
spare flops: in the partition the maximum by a register of
``u_ingress`` (204.65 ps at SS, 201.26 in release 1.4) and the minimum by an
SRAM of ``u_store`` (104.64 ps, 114.70); at the top the maximum by the
table SRAM ``u_table.g_bank[7]`` (445.00 ps at SS, 458.91 in release 1.4 by
``g_bank[6]``) and the minimum through a partition pin (314.58 ps).


What failed or went unchecked
-----------------------------

* ``make spare-clocks`` failed in the make signoff run of the first release
  candidate (64d3597): the top's ``spare_00_flop`` (the group at
  ``u_status.corrected``) was clocked at 407.9 ps at SS, 2.6 ps before the
  top's earliest register (410.5 ps). The trial builds had gone through
  ``make clock-report`` but not through ``make spare-clocks``, so the miss
  was first seen in that run (trial 17 shows it too). Trial 18 gives the
  cause and the fix (section "Flow at 909 ps"); the release build at
  07b3656 passes ``spare-clocks`` at every level and corner. Its rebuild
  moved the top's setup at 1.0 GHz from +109.1 to +106.8 ps and hold at FF
  from +6.8 to +6.2 ps, on the rerouted nets around the four new stages.

* Four make signoff runs before the two release candidates' were stopped: the first
  because flat timing could not read the period (the make expansion mended
  in 4fc21eb), the second because sign-off's clock slew check failed at the
  top (trial 16, mended in 8cd2f93), the third because the 1.1 GHz
  partition's power check found the workload at 1 ns (``power.workload``
  of the 1.1 GHz configurations, mended in 34ac327); a fourth, at d1ff915,
  was stopped once the hand-off's 1.1 GHz top SDC, ``make view-arcs`` and
  ``make view-grades`` had failed on a trial build of the same layout (the
  timer's note on clocks without a common period, the view side's missing
  period variable, and a byte comparison that the timer's rounding broke;
  mended in d1ff915 and 64d3597). The fifth, at 64d3597, is the first
  release candidate's; its layout is that of 8cd2f93 (the same final DEFs),
  and sign-off at 1.0 GHz had passed on both levels in the third. The sixth,
  at 07b3656, is the release's.
* The own-register spread of the top's clock is met on the release build
  (41.8 ps) but varied from 41.8 to 54.5 ps over trial layouts with the same
  clock flow (trials 15 to 17): a small change upstream moves it by more
  than its margin.
* The top's hold at FF is +6.2 ps, 1.2 ps over the target
  (``evict0_data[9]`` into ``u_slice0``).
* Power at 1.0 GHz is 221.06 mW, 0.34 mW below the target, after the top's
  recovery; the partitions draw 0.04 mW more each than in release 1.4, with
  more SLVT cells (4.1 % against 0.4 %).
* The partition's budgets set by the top floorplan's wires stay in ps at
  1.1 GHz; they were not traced again on the new top, only held by the top's
  own timing through the partition models and by flat timing.
* The table SRAMs are clocked up to 16 ps after the top's latest register
  at SS; their read path is the thinnest class at 1.1 GHz (+41.3 ps), and
  the write-back's victim queue (+54.1 ps, 23 cells) the next.
* Not rerun at 1.1 GHz: the bench and power of the shift mode, which do not
  depend on the grade.


