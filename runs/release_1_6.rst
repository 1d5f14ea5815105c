Release 1.6: three function defects mended and two fabric figures restored
==========================================================================

Release 1.6 changes the RTL at both levels for three function defects found
on release 1.5 (8433fb2) and for two figures of the fabric port that the
specification states and the design missed, and lays both levels out again
once. Every case below failed on release 1.5's RTL on every seed tried, and
each has a test that fails there and passes now.

The release commit is 0e08d67. Its ``make signoff`` on a clean clone with
an empty ``HOME`` and ``SIGNOFF_FLAGS=--record`` (99 min on eight threads)
gave ``SIGNOFF PASS`` for ``fmc_slice``, ``burrow_fmc``, ``fmc_slice_1100``
and ``burrow_fmc_1100`` (28, 29, 28 and 29 checks) and passed every own step
in the one run; ``signoff run signoff/NAME.toml --release`` then passed for
all four configurations on that build (11, 21, 10 and 20 min on eight jobs, one at a time; 29, 30, 29 and 30 checks). ``.ci/run`` passed on
a clean clone at 0e08d67 with an empty ``HOME`` (23 min on three threads,
beside the make signoff run). ``runs/release_1_6.txt`` holds the excerpts.
The release build's final DEFs are byte for byte those of build 19 below.

A first candidate, d7991d7, passed its make signoff (139 min) but for
``spare-clocks`` and ``check-spares``; section "Spare cells after the first
candidate" gives the flow's changes and the builds that led to the release.
Where a section below names the candidate, its figures are d7991d7's.

Flush meets a tile in mid-eviction
----------------------------------

The render cache evicts a tile whole before its closing write, and nothing
stops a flush in the meantime. ``slice_ingress`` closed every open slot while
``cfg_flush`` was high (state ``FLUSHED``), so the writes that finished the tile
after ``DONE`` opened a new copy whose mask had never been written. Its close
wrote sector 0 as all ``0xF`` with descriptor (0, ``CLOSED``), and every plane
of the tile was lost from memory:

::

    release 1.5, flush run, mid-eviction case (slice 0, four planes)
    ERROR slice 0 tile 5c0000 sector 0: data ffff...ffff, expected 3333...0000
    ERROR descriptor write-back of tile 5c0000: value 5c000010 was never produced

A flush now writes out every open tile as a close would, with state
``FLUSHED``, and leaves it open, so later writes merge into it and its close
writes it whole. Once ready is low and the port buffer is empty the slice
visits its slots in turn and sends a write-out for each open one. The answer
to a write-out frees nothing, and only a write-out can answer an open slot,
because closes wait while one is unanswered. A count of unanswered write-outs
(five bits) holds writes and closes to open tiles and forced closes after a
ring reset has abandoned a flush, and a new flush starts only when it is zero.

A first version kept two flags per slot (written since the last write-out,
write-out in flight) and wrote out only tiles written since their last
write-out. Its 56 flops and their per-slot logic took the partition from
37.24 to 37.58 mW at TT (``signoff run ... --only power`` on its layout,
against release 1.5's partition rebuilt on this machine at 37.243 mW), so the
release visits the slots with an index instead and writes out every open
tile at every flush. The design review's third table holds the review of
both versions (T1 to T7): the first version could write out a tile before a
write taken at the flush's first edge, and five sentences of the documents
did not match the RTL.

Flush or ARM as the first flit after a ring reset alone
--------------------------------------------------------

``ring_bridge`` made the ring's ``link_up`` from ``ring_rst_n`` and a
synchronizer of the core's reset that the ring reset cleared to "core in
reset", so for two ``ring_clk`` edges after a ring reset alone the ring node
ended a new flush as done and aborted and dropped ``ARM``:

::

    release 1.5, resets run
    ERROR flush as flit 1 after a ring reset: FLUSH reads 00000003, PENDING alone expected
    ERROR ARM as flit 1 after a ring reset: ECC_INJECT_HI reads 00000001, ARM expected

The synchronizers of the other domain's reset in both halves of the bridge
are no longer cleared by their own domain's reset. A ring reset alone now
aborts nothing. After a core reset the lag stays: a ``FLUSH`` or ``ARM``
write taken at one of the first four ``ring_clk`` edges after ``rst_n`` rises
may still end as aborted or be ignored. A review found it lost at the third
edge at 4 of 11 clock phases, where the first text said the second.

sts_idle one cycle early
------------------------

``sts_idle`` was registered from the port buffer, the slots and the
outstanding updates as they stood before the edge, so a write to a new tile
taken at the edge at which ``cfg_flush`` first reads high was not counted and
``sts_idle`` was 1 in the next cycle with the tile open. The top's flush
sequencer ignores slice idle for its first seven cycles, which hid it at the
block's ports. ``sts_idle`` now also requires that no write was taken at the
edge, and write-outs start only once ready is low, so that write is handled
first:

::

    release 1.5, flush_edge run
    ERROR write at the flush edge: sts_idle is not low at cycle 3279, 1 cycles after the edge, before the write-out was answered

Mask-only stream with a victim on every update
----------------------------------------------

The specification bounds mask-only tiles on all four slices at four cycles
per sector, and at 4.25 when every update also writes back a dirty victim.
The bench held the first at 4.5 and never ran the second. With a victim on
every update, ``desc_table`` chose a request only while waiting victims and
updates past the choice numbered fewer than four; each update held its place
for four cycles (three stages and one in the queue), so the table chose four
updates in five cycles, five cycles per tile on each slice. The victim queue
has five places (its head register and four entries), and the bound is now
five. Every update in flight still has a place for its victim, since a push
always comes from an operation already counted. The pipeline model runs with
five places, and a broken copy that waits one place too late stops with
"victim lost":

::

    make model
    desc_pipeline: 1353621 states, 10384274 rules fired in 97s. No error found.
    desc_pipeline_writeback_wait_one_late: fails as intended
    desc_pipeline_no_writeback_wait: fails as intended

=====================================================  ============  ===========  =======
Figure (bench run ``mask_only``)                       Release 1.5   Release 1.6  Bound
=====================================================  ============  ===========  =======
Mask-only tiles, cycles per sector                     3.981         3.860        4.0
The same with a dirty victim on every update           4.819         4.223        4.25
Staggered streams, descriptors per write-back beat     5.35          15.78        15
=====================================================  ============  ===========  =======

Write-back buffer lines
-----------------------

Four slices that stream separate ranges of tile numbers with their line
boundaries at different times pushed each other's part-filled lines out of
the four-line buffer, about five descriptors a beat. With the bench's
staggered streams (four tiles a slice) four lines gave 5.35 descriptors a
beat, five lines 10.0, six 15.78 and eight 15.78. Six lines hold the line that
each slice fills and two full lines waiting. A review ran staggers of 1 to 12
tiles on six lines and got 15.66 to 15.85 every time. The first top with eight
lines did not reach detailed routing (global routes -30.7 ps at 909 ps against
the 20 ps that the flow allows), while trial tops with four and six lines
routed, though the spread between builds of one RTL is as large.

Test changes
------------

Every change to the testbench, the reference model and the project's own
checks, with its reason:

* Reference model: a flush writes out every open tile (the mask renumbered,
  the planes that it points at, descriptor ``FLUSHED``, counted in
  ``SLICE_CLOSED``) and leaves it open, because the interface's Flush section
  now says so. An abandoned flush does the write-outs without the table
  sweep (``write_out_open_tiles``), because a ring reset abandons the flush
  before the sweep.
* ``do_flush`` gives the model one flush per request, at most two, because a
  second request is always a second flush in the core and writes out every
  open tile again. It fails if a third request is made while tiles are open,
  because whether that one joins the waiting flush is free.
* ``mask_only``: the bound is 4.0 cycles per sector (was 4.5), because the
  interface states four. After its wrap stream it flushes and streams 2,000
  mask-only tiles per slice through a warm table, a victim on every update,
  bounded at 4.25 cycles per write, and then the same streams staggered by
  four tiles a slice, at least 15 descriptors per write-back beat, each with
  its write-back count checked and a flush against the model. They come after
  the wrap stream because before it they took ``WRITEBACKS`` past 0xFFFF early
  and the wrap loop went round twice.
* ``flush``: the mid-eviction case on slice 0 (four planes) and on all four
  slices (two to seven planes), with the sectors and descriptors checked by
  value as well as against the model, because of the first defect.
* ``resets``: ``FLUSH`` and ``ARM`` as the first and the second flit after a
  ring reset alone, because of the second defect; a flush abandoned by a ring
  reset with a write-out unanswered (at most two writes taken and nothing of
  the tile's close written before ``DESC_BASE``), because the interface now
  states that wait. The case fails as not reached if the write-out was
  answered before the ring reset.
* ``open_limit`` closes the tiles left open after its flushes, because tiles
  now stay open across a flush and the next case needs free slots.
* ``hazards``: the loop over key bits is replaced by rounds that open six
  write-back lines and send six victims one key bit away from them (T[4] to
  T[23], both orders), because a mutant of one line's comparator survived the
  old loop (verification page, section "Surviving mutants").
* New run ``flush_edge`` (seed 15) in a build with ``SLICE_PORTS``, run by
  ``make bench`` and ``make bench-ports`` (in ``make ci`` and ``make
  signoff``), because ``sts_idle`` is seen only at the partition's port and the
  sign-off bench may not reach inside the design. The eviction driver also
  acts on the falling edge for that one write, because a second process
  driving the port made the simulator report multiple drivers.
* ``+test=mask_victims``, ``+test=mid_eviction`` and ``+test=flush_abandoned``
  run those parts alone, for checks against release 1.5's RTL; the sign-off
  list keeps its twelve runs.
* ``make mutant-proofs``: the write-back unit testbench follows the buffer's
  six lines (its line loop takes the mutant's size), uses nine line keys so
  that lines still leave often, and lets a push find up to four victims
  waiting, because the table now allows that.

On release 1.5's RTL the new checks fail as quoted above, and ``flush``,
``open_limit``, ``cases`` and ``reset_sweep`` also fail at their first flush
under the old rule. The abandoned-flush case fails there too (four writes
taken with the write-out unanswered). The tightened 4.0 bound alone does not
tell release 1.5 from 1.6 (3.981 passes it); the warm-stream figures in the
same run do. Each new check of the abandoned-flush case was also seen to fail
on a scratch copy of the RTL without the wait, except two checks that the
earlier ones always catch first (the write-out leaving once the fabric runs,
and the tile still open after its close).

Layout
------

Both levels were laid out again from the new RTL with the flow of release
1.5, plus one level hook for the top. The builds, in order:

=====  ===============================================  ===========================================================
Build  RTL and flow                                     Result
=====  ===============================================  ===========================================================
1      First flush version, eight write-back lines      Top stopped before detailed routing: -30.7 ps on global
                                                        routes at 909 ps (table read path), against -20 ps
                                                        allowed; partition 37.58 mW
2, 3   As 1 with four and with six lines (trials on     Both routed; top's own registers 43.6 and 48.5 ps at SS,
       seven threads)                                   every register 67.2 and 74.5 ps
4      First flush version with write-outs after        Top's own registers 120.3 ps at SS: one leaf driver's input
       ready falls, six lines                           net (``clknet_8_0__f_clk``) took 335.8 um of wire for pins
                                                        within 35 um, 79 ps of wire delay and 242 ps of slew, into a
                                                        table channel
5      Released flush version (slot index), six lines   Partition +118.6 ps at 1.0 GHz, +64.0 ps at 1.1 GHz, hold
                                                        +9.2 ps, 37.409 mW; top own registers 37.5 ps, every
                                                        register 74.4 ps, latest 426.1 ps; top +86.2 ps at 1.0 GHz
                                                        (``fab_ready`` through a 31 ps hold cell into the skid's
                                                        clock gate), +40.7 ps at 1.1 GHz, hold +6.4 ps
6      As 5 with ``fab_ready`` at the 1.0 GHz budget    Top +140.1 ps at 1.0 GHz, +94.6 ps at 1.1 GHz, hold
       in the top's layout stages                       +9.1 ps; own registers 44.5 ps, every register 60.0 ps,
                                                        latest 427.5 ps; top's own cells 72.709 mW; the release
7      As 6 with power recovery in the partition's ECO  Partition 37.366 mW (0.043 mW less), +112.4 ps at 1.0 GHz;
       (trial)                                          rejected
8      As 6 with the tree stage aiming each spare       Partition: one spare flop 0.2 ps ahead of its registers
       chain at 35 % of the register window instead of  at SS (the others inside at every corner); top: the clock
       its middle (trial, after the candidate's make    tree stage stopped (``scan: no clock port found behind
       signoff)                                         u_bridge.arm_seen``, in ``flow/burrow_fmc/cts_tree.tcl``);
                                                        not kept
=====  ===============================================  ===========================================================

The figures come from ``signoff run ... --only slack,power`` (and
``clocks,ir`` on build 5) on each build and from ``make clock-report``.
Build 4's clock fault lies in the router's path for one net into a table
channel, and build 5 with the same flow had no such net, so the flow was not
changed for it. Build 5's top missed the 1.0 GHz target because the flow
closes at 909 ps, where a port budget that is a share of the period gives a
port path only half the 91 ps that a register path gains at 1.0 GHz. The
hook (``flow/burrow_fmc/constraints.tcl``; flow document, section "Speed
grades") gives ``fab_ready`` the 1.0 GHz budget in the layout stages only.

The block draws more than release 1.5: each partition 37.409 mW against
37.24 and the top's own cells 72.71 mW against 72.10. Within the partition
the ingress's own cells draw 0.02 mW more, and the rest of the rise is spread
over the generic logic (0.06 mW) and the clock tree (0.03 mW, 52 more clock
buffers) of the new layout. At the top the write-back buffer's registers draw
0.22 mW. Power recovery in the partition (build 7) gave back 0.043 mW and
took 6 ps of setup, so it was not kept.

Spare cells after the first candidate
-------------------------------------

The first candidate's make signoff failed ``spare-clocks`` and
``check-spares`` (section "What failed or went unchecked"). Three changes
to the flow mend them (62c8153), and one to the top's tree stage came from
the top builds that followed (0e08d67):

* The ECO sizes each spare chain to the least distance of its flop from the
  nearer edge of the registers' window at SS and at FF, 3 ps to spare, may
  put a new stage halfway along the last stage's wire as well as beside the
  flop, and may take out a stage that it added, where the flop is late. The
  sizes run to BUFx24.
* Before each legalization the ECO moves any cell that lies more than 1 um
  inside the reach limit from every whole spare group towards the nearest
  group. The top plans its groups to 28.5 um (28 before).
* The top aims its chains at 35 % of the register window at the tree stage;
  the partition keeps the middle.
* After the top's tree is built, the driver of a ruled net of the
  free-running tree that stands in a table SRAM channel is moved to the
  nearer row outside it.

Each change moves both levels' layouts, and the top's clock tree and timing
came out differently in every build, so the builds below were judged at
global route, at the ECO's register window and by ``make clock-report``.
Builds 9 to 19 ran in working copies with build folders of their own (the
ECO trials on copies of a build's routed database); build 19 is the flow of
0e08d67.

=====  ===============================================  ===========================================================
Build  Flow                                             Result
=====  ===============================================  ===========================================================
9      ECO sizing by window edges with TT loaded in     Partition: every spare flop 3.0 ps or more inside the
       the ECO; top plan counting the partitions' pins  window at SS, TT and FF, ``spare_00_flop`` split halfway
                                                        (3.3 ps); top: 52 groups, 2.18 % of the cells, over the
                                                        2 % bound; stopped
9a-c   Placement trials of the top's plan on build      28.0 um: 48 groups; 28.5 um: 44; 29.0 um: 47
       9's placement, without the partitions' pins
10     9 with the pull, plan at 28.5 um                 Top: the tree's root buffer in the 6.5 um channel between
                                                        the third and fourth table SRAM, root net routed 452 um for
                                                        a half-perimeter of 194; top registers up to 475.8 ps at SS
                                                        (``scripts/trace_clock_tree.tcl``); not kept
11     10 with no clock net ruled                       Top stopped at -90.2 ps on global routes
12     10 with every buffer over buffers or gates       46 moved, the gated branches' roots among them; top stopped
       moved out of the table's channels                at -40.8 ps on global routes
13     10 with the root buffer moved out                Top's registers 352.5 to 383.4 ps at SS (ECO, midway), but
                                                        setup -31.4 ps at 909 ps after the ECO. On build 13's
                                                        routed database the first candidate's ECO gave +43.1 ps,
                                                        the new ECO without TT +31.0 ps and with TT but without the
                                                        pull -30.0 ps (some 1,600 cells more), so the ECO loads
                                                        SS and FF alone from build 14 on
14     13 with the ECO on SS and FF                     Top's own registers 54.1 ps at SS, every register 65.2,
                                                        latest 444.5; one top spare flop 4.0 ps after the latest
                                                        register at FF (3.3 ps on its strongest size at the ECO);
                                                        ``check-spares`` passed (42 groups, 28.9 um)
15     14 with both levels' chains aimed at 35 %        Every spare flop inside at the ECO; top registers 470.7 to
                                                        528.1 ps at SS (ECO, midway), root net 365 um for 171, both
                                                        of its loads in table channels; not kept
16     15 with the root net's loads moved as well       Root net 315 um for 155, top registers 453.2 to 481.4 ps
                                                        (ECO, midway); not kept
17     16 with the buffers moved above the SRAM row     Top stopped at -32.2 ps on global routes
18     16 with no clock net ruled, root net's buffers   Top stopped at -58.8 ps on global routes
       moved
19     14 with the top's chains aimed at 35 %           Partition as 14; top +144.3 ps at 1.0 GHz (``signoff run
       (0e08d67)                                        --only slack``), own registers 58.3 ps at SS, every register
                                                        59.8, latest 453.6; ``spare-clocks`` and ``check-spares``
                                                        passed
=====  ===============================================  ===========================================================

The upper levels of the top's tree (the root net and the two levels below
it) took 997 um of wire in build 10 and 1,199 um in build 16, where the
first candidate's took 509 um, and the top's registers came out 50 to 70 ps
later than there; in the first candidate the root net spanned 49 um along
the row under the SRAMs. Build 19
keeps the top's own registers inside 58.3 ps at SS, 8.3 ps over the 50 ps
target (the first candidate 44.5 ps). The late end is a few leaves of two
gated branches (``clknet_leaf_*__08504_``, ``__08505_`` and two leaf splits
of the ECO, 144 registers), at 443 to 452 ps at SS where the registers of
each region of the strip average 417 to 422 ps, each leaf driven by a
BUFx12f after the ECO's clock round (``scripts/trace_clock_tree.tcl`` on
build 19). This was not mended.

Figures against release 1.5
---------------------------

From the make signoff runs at 07b3656 (release 1.5), d7991d7 (release 1.6's
first candidate) and 0e08d67 (release 1.6), at SS for setup and FF for hold:

==========================================  =========================  =========================  =========================
Figure                                      Release 1.5                First candidate            Release 1.6
==========================================  =========================  =========================  =========================
Setup at 1000 ps: partition, top, flat      +112.2, +106.8, +108.1 ps  +118.6, +140.1, +135.0 ps  +118.6, +144.3, +128.6 ps
Setup at 909 ps: partition, top, flat       +51.4, +41.3, +41.3 ps     +64.0, +94.6, +78.0 ps     +64.0, +81.7, +78.3 ps
Hold at FF: partition, top, flat            +8.7, +6.2, +8.7 ps        +9.2, +9.1, +9.2 ps        +9.2, +10.3, +9.2 ps
Power at TT, 1.0 GHz: partition, block      37.24, 221.06 mW           37.41, 222.35 mW           37.40, 222.40 mW
Power at TT, 1.1 GHz: partition, block      38.86, 230.53 mW           39.04, 231.93 mW           39.03, 232.00 mW
Static drop at 1.0 GHz: partition, top      0.43 %, 0.93 %             0.43 %, 0.93 %             0.43 %, 0.93 %
Synthesized cells: partition, top           23,060, 15,223             23,393, 15,813             23,393, 16,255
Placed cells: partition, top                26,355, 29,779             26,261, 30,966             26,263, 32,919
Hold-repair cells: partition, top           945, 1,694                 531, 1,820                 531, 2,093
Top clock at SS: own, every, latest         41.8, 56.7, 456.2 ps       44.5, 60.0, 427.5 ps       58.3, 59.8, 453.6 ps
Spare cells: share, worst distance          1.18 %, 1.96 %; 18.9,      1.24 %, 1.85 %; 18.9,      1.24 %, 1.66 %; 18.9,
                                            29.1 um                    30.5 um                    28.9 um
Spare flops outside their window            none                       three groups, up to 1.1    none
                                                                       ps
Cell area: top, partition                   4,408, 4,649 um2           4,677, 4,648 um2           4,774, 4,648 um2
Workload, slowest slice                     1.872 cycles per sector    1.864 cycles per sector    1.864 cycles per sector
Descriptor update, all four busy            9 to 14 cycles             6 to 7 cycles              6 to 7 cycles
Scan chains: partition, top                 909 or 910, 4,353 to       911, 4,402                 911, 4,402
                                            4,358
Top mutants caught                          29 of 30                   29 of 30                   29 of 30
==========================================  =========================  =========================  =========================

Beyond the twelve sign-off runs, a sweep on the released RTL passed
``flush`` (seeds 21 to 23), ``resets``, ``open_limit`` (21, 22),
``cases``, ``reset_sweep``, ``hazards``, ``drops``, ``backpressure``,
``workload`` (21), ``flush_abandoned`` (21, 22), ``mid_eviction`` (21) and
``flush_edge`` (21, 22). The pipeline model passed with five places
(1,353,621 states, 97 s) and every broken copy stopped with its own error.

Path classes at 909 ps (``scripts/trace_grade_paths.tcl`` on the release
build's sign-off netlists and extraction at SS; tables in
``runs/release_1_6.txt``): the top's worst class is the table's requests
into the SRAMs (+81.7 ps, 17 cells deep), then the paths out of a
partition's pins (+83.7 ps) and the fabric merge (+90.3 ps); the
partition's are its input pins (+64.0 ps) and the slot lookup and
allocation (+78.3 ps, 18 cells); flat, ``fab_ready`` into the skid's clock
gate comes to +83.1 ps. No class is within 60 ps of the period.

The timing models' clock tree paths (``scripts/trace_model_clock.tcl`` on the
release build, first entries, rise) are set by functional sinks at every
corner at both levels, the same with the spare flops off: at the top the
maximum by a register of ``u_merge`` (449.17 ps late at SS) and the minimum
through a partition pin; in the partition the maximum by a register
(``u_merge`` at SS and FF, 214.53 ps late at SS, ``u_ingress`` at TT) and
the minimum by an SRAM of ``u_store``, and the fall maximum at TT too. On
the first candidate ``spare_00_flop`` set the partition's maximum at FF and
a spare flop its fall maximum at TT.

What failed or went unchecked
-----------------------------

On the release:

* Two own targets are missed. The block draws 222.40 mW at TT at 1.0 GHz,
  1.00 mW over the 221.4 mW target; power recovery in the partition gave
  back 0.043 mW on the first candidate's layout (build 7) and was not tried
  again. The top's own registers spread over 58.3 ps at SS against 50 ps
  (section "Spare cells after the first candidate"); the tree's late gated
  leaves were not mended.
* The ECO sizes the spare chains at SS and FF only; TT is left to the 3 ps
  margin and judged by ``make spare-clocks``, which passed (nearest edge at
  TT 4.2 ps in the partition, 6.5 ps at the top).
* ``make hold-margin`` ran in part on the release layout (a working copy's
  build equal to it, with the release's sign-off output): the layout tool's
  hold slack at FF lies at most 3.7 ps above sign-off's in the partition
  (2.5 ps at the ends within 30 ps of a miss) and 14.2 ps at the top (6.1 ps
  at those ends), against the flow's hold margins of 10 ps in the partition
  and 13 ps at the top; the worst
  layout and sign-off slacks are +10.1 and +9.2 ps in the partition and
  +13.0 and +10.3 ps at the top. The flat per-pin step that compares the
  top's partition inputs (``make flat-timing FLAT_PIN_SLACK=1``) was stopped
  after 12 minutes, since its six timers beside the ``--release`` runs took
  more cores than the machine has, so that comparison was not made.
* Not run on the release: ``make compare-gds`` and
  ``scripts/compare_liberty.py`` against release 1.5, and shift-mode power. The integration notes'
  GDS and Liberty comparisons are therefore release 1.5's.
* The window after a core reset in which ``FLUSH`` or ``ARM`` may still be
  lost is stated from a review's simulation of 11 clock phases and from the
  synchronizers' depth, not tested by the bench at its edge.
* ``flush_edge`` runs on the RTL only, because the sign-off bench may not
  reach a partition's ports; the gate-level runs do not cover ``sts_idle``.
* The check that a write-out of an abandoned flush leaves once the fabric
  runs, and the check that the tile stays open after its close, were not
  seen to fail on their own (the earlier checks of the case always caught the
  broken copies first).

On the first candidate (d7991d7), mended in the release:

* ``spare-clocks`` failed. The partition's ``spare_00_flop`` hung on a chain
  of two stages, late at both repair corners before sizing (+7.9 and
  +12.6 ps off the windows' middles, FF scaled to SS). Sized to BUFx3 and
  BUFx12f it was +2.6 ps at SS and +11.2 ps at FF, where the window's half
  width was 9.6 ps, since the sizing could only slow an early flop with a
  stage more. The clock report read it at 130.1 ps against the latest
  register's 129.0 at FF. At the top one spare flop lay 0.2 ps after the
  top's latest register at TT.
* Build 8 tried aiming the spare chains early at the tree stage. The
  partition then had one flop 0.2 ps early at SS, and the top's tree stage
  stopped in the scan re-stitching with no clock port found behind
  ``u_bridge.arm_seen``. The re-stitch's walk to the clock port stopped at
  16 cells; it now walks up to 64 (0e08d67). Whether the depth was the cause
  on that placement was not traced.
* ``check-spares`` failed at the top: ``rebuffer204``, a buffer of the timing
  repair that drives a partition input at the partition's corner, stood
  30.5 um from the nearest whole group, where the plan had seen no logic.
* The partition's spare flops set its timing model's clock tree maximum at FF
  and the fall maximum at TT.
