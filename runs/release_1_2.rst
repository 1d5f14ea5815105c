Release 1.2: a base with spare cells
====================================

Release 1.2 is commit 02a9ce5. The RTL and testbench are release 1.1's. Both
levels now hold groups of spare cells in their base layers, so that a late
change of function can be made in metal alone (release 1.2.1 makes the first
one). The figures below come from ``make signoff`` on a clean clone of
02a9ce5 with an empty ``HOME`` and ``SIGNOFF_FLAGS=--record`` (45 min on
eight threads), unless a row names another run. Both levels gave
``SIGNOFF PASS`` (partition 28 checks, top 29), and every step of the run
passed. ``signoff run signoff/NAME.toml --release`` on that build then gave
``SIGNOFF PASS`` on both levels (21 and 28 min), lock and record checks
included.

Spare plan
----------

Each group holds 13 cells in three stacked rows: TIELOx1, INVx2, BUFx2,
BUFx6f, NAND2x1, NAND4xp75, NOR2x1, NOR4xp75, AOI22x1, OAI22x1, XOR2x1, AO22x1
as a mux and an SDFHx1 whose clock hangs on the core clock tree. All inputs
sit on the group's tie cell. The plan, its reasons and the checks are in the
spare cells page of the documents. Groups are placed in bands over the
logic after the port buffers and before any repair, and locked.

==============  ======  =====  ===========  ============  ================  ====================
Level           Groups  Cells  Placed       Share         Worst distance    Worst by region (um)
==============  ======  =====  ===========  ============  ================  ====================
``fmc_slice``   25      325    25,673       1.27 %        18.9 um (of 20)   16.3 to 18.9
``burrow_fmc``  47      611    30,799       1.98 %        27.6 um (of 30)   27.2 to 27.6
==============  ======  =====  ===========  ============  ================  ====================

The regions are eight equal parts of each core (``make check-spares``). The
check failed with one group deleted (``SPARES_DROP=5``: 382 partition cells
beyond 20 um). The block holds 4 x 325 + 611 = 1,911 spare cells.

What the spares cost, from the same run (power at TT on the workload, with
5 mW per SRAM stated in the configurations):

=============================  =============  =============
Cost                           Partition      Top
=============================  =============  =============
Cell area (1.866 um2 a group)  46.7 um2       87.7 um2
Utilization                    +0.32 points   in the strip
Power of the spare cells       0.03 mW        0.06 mW
Clock sinks added              25 flops       47 flops
=============================  =============  =============

The spare cells draw 0.18 mW in the block (four partitions and the top),
mostly the clock pins of their flops; their leakage at TT is within that.

Changes beside the spares
-------------------------

* The partition's hold margin is 10 ps, from release 1.1's layout, where the
  layout tool read hold up to 4.2 ps above sign-off within 30 ps of hold
  (was 8 ps from release 1.0.1's +2.6 ps).
* The partition's timing views keep their 5 % derates. The top's timer
  derates a model's delay arcs but not its setup and hold arcs, which hold
  the partition's own clock tree and input paths. Without the derates the
  hold arcs at the eviction pins read up to 24 ps better than flat timing,
  which is the cause of the 24.3 ps measured on release 1.0.1. The 19 ps of
  extra hold uncertainty at the partitions' clock pins is gone with it.
  ``make view-arcs`` (new) compares every arc of the top's hand-off model
  with flat timing: at most 3.2 ps optimistic for setup and 2.9 ps for hold
  (integration notes, section "Timing models").
* SRAM clock buffers are at least BUFx4. With the spares the nearest leaves
  to the table were small BUFx2 leaves, and the SRAM buffers copied them:
  158 ps of slew at the SRAM clock pins, five hold cells on each write data
  input, and top setup at SS +56.8 ps in sign-off.
* The ECO stage repairs hold once more on the extracted wires where the
  level's own steps leave it under the margin (the top read -10 ps at FF
  after its clock leaf splits).
* The README's release history moved to the release page.

Figures against release 1.1
---------------------------

==========================================  ==============  ==============  ==========
Figure                                      Release 1.1     Release 1.2     Target
==========================================  ==============  ==============  ==========
Setup at SS, partition                      +103.4 ps       +101.3 ps       met
Setup at SS, top                            +89.9 ps        +51.7 ps        MISSED
Setup at SS, flat                           +79.4 ps        +71.2 ps        met
Hold at FF, partition                       +6.8 ps         +9.1 ps         met
Hold at FF, top                             +8.9 ps         +6.9 ps         met
Hold at FF, flat, func and shift            +6.8, +6.8 ps   +3.4, +5.9 ps   MISSED
Hold-repair cells, partition and top        781, 1,029      474, 1,317      met
Power at TT, block                          219.6 mW        220.6 mW        met
Top cell area                               4,422 um2       4,549 um2       met
Partition utilization                       51.4 %          51.6 %          met
IR drop, partition and top                  0.43, 0.92 %    0.43, 0.92 %    met
Top clock at SS, own registers              51.7 ps         113.3 ps        MISSED
Top clock at SS, every register             71.9 ps         129.8 ps        MISSED
Placed cells, block                         132,628         133,491         
==========================================  ==============  ==============  ==========

The setup targets are at most 10 ps below release 1.1 (partition 93.4, top
79.9, flat 69.4 ps), hold at least +5 ps, and the clock targets those of
release 1.1 (50 and 75 ps). The clock figures leave the spare flops out
(``make clock-report``, which lists them apart: 331.5 to 409.7 ps at SS);
with them the top's own registers spread over 119.5 ps.

What was missed
---------------

* **Top setup, +51.7 ps.** The worst path runs from ``fab_ready`` through
  the port buffer, a load buffer that hold repair had sized to HB1xp67
  (42 ps), and three gates to the enable of the fabric output's clock gates,
  which the tree clocks 185 ps ahead of the register that the port budget
  counts from. Next come the merge's grant into the 512 output bits
  (+72.6 ps) and the table's SRAM address paths (+82.9 ps). Three builds
  were signed off on their setup: the stock repair (+61.6 ps, SRAM write data
  paths with five hold cells each), a setup margin of 50 ps in the top's
  repairs (+56.8 ps, no gain, not kept), and the SRAM clock buffers of at
  least BUFx4 (+51.7 ps, kept: the SRAM paths rose to +82.9 ps and the
  fabric clock gate became the worst).
* **Flat hold at FF in func mode, +3.4 ps.** The path runs from
  ``fab_ready`` into ``u_merge.u_out.skid_valid``. Flat timing takes the port
  budget from the mean arrival over both levels' registers, and so from a
  partition register 207 ps into the tree at FF, where the top alone counts
  from its own. No fix was tried in this release.
* **Top clock spread.** The tree now reaches 47 spare flops as well, and
  the top's own registers spread over 113.3 ps at SS (release 1.1: 51.7 ps).
  Sign-off's clocks check, which bounds the registers on port paths, passes.
  The cause was not traced beyond that.

Release 1.1's partition miss stays: +101.3 ps is 20.1 ps below release
1.0.1's +121.4 ps.

Hold margins on release 1.2
---------------------------

``make hold-margin`` against the sign-off run's timing facts:

=====================  ===================  ================  =======
Level, ends in 30 ps   Worst (ps)           99th percentile   Margin
=====================  ===================  ================  =======
Partition              +3.4                 +1.6              10 ps
Top                    +7.7                 +5.1              11 ps
=====================  ===================  ================  =======

The partition's margin keeps its rule. The top's is 1.7 ps thin by it (the
5 ps target plus 7.7 would be 12.7 ps). The flat part of the study
(``make flat-timing FLAT_PIN_SLACK=1``) was not run, and that part of the
target failed for want of its file.

Not checked
-----------

* The flat hold miss and the top's clock spread were not traced further.
* The spare flops were not simulated in a change; their clock arrivals are
  in the clock report.
* Power and drop rest on the typical-only SRAM model, as before.
