Release 1.2.1: a specification change in metal alone
=====================================================

Release 1.2.1 is commit fc67618. The specification changes in one place: the
counts of ``ECC_ERROR`` [15:0] and ``ECC_CORRECTED`` [15:0] stop at 0xFFFF in
place of wrapping, and ``ID`` reads 0x464D4302. The RTL changes for this
alone (``rtl/fmc_status.sv``, ``rtl/ring_node.sv``). The layout is release
1.2's (commit 02a9ce5), rebuilt from that commit by ``make base``, with the
change made at the top on its spare cells by ``flow/metal_change.tcl`` and
``eco/release_1_2_1.tcl``. The partition is release 1.2's.

The figures come from ``make signoff`` on a clean clone of fc67618 with an
empty ``HOME`` and ``SIGNOFF_FLAGS=--record`` (66 min on eight threads, the
rebuild of release 1.2 included). Both levels gave ``SIGNOFF PASS``
(partition 29 checks, top 30, ``frozen`` among them), and every step of the
run passed. ``signoff run signoff/NAME.toml --release`` on that build then
gave ``SIGNOFF PASS`` on both levels (18 and 28 min), lock and record checks
included.

The change
----------

=======================  ==========================================================
Part                     Cells and nets
=======================  ==========================================================
``corrected`` full       NOR4, NOR2 and AOI22 of groups 26 and 27 on the sixteen
                         QN outputs, NAND4 and NAND2 of group 26 for not full
``uncorrectable`` full   The same kinds from groups 13 and 12, NAND4 and NAND2 of
                         group 12
Increment held           An INV and an OAI22 on each net that leads from the
                         stage-4 register into the count alone (three for
                         ``corrected``, one for ``uncorrectable``), with not full
                         through the BUFx6f of groups 26 and 27 where a hold
                         lies far from the count
ID read                  NOR2 of group 25 (pop and the all-zero head flit, both
                         found by function), XOR2 of groups 12 and 26 on the D
                         inputs of ``u_ring.out_data[0]`` and ``[1]``
In all                   30 spares of seven groups, 77 nets changed, no cell
                         added, removed, moved or resized
=======================  ==========================================================

Each spare used, with its distance from the logic it joins (um, from
``reports/metal_change.spares``):

==================  =====  ==================  =====  ==================  =====
Spare               um     Spare               um     Spare               um
==================  =====  ==================  =====  ==================  =====
spare_26_nor4       17.0   spare_13_nor2       35.9   spare_28_inv        4.6
spare_26_nor2       19.5   spare_13_aoi22      40.5   spare_28_oai22      6.5
spare_26_aoi22      16.4   spare_12_nor4       55.7   spare_14_inv        43.4
spare_27_nor4       31.1   spare_12_nor2       59.2   spare_14_oai22      41.5
spare_27_nor2       27.2   spare_12_aoi22      60.6   spare_26_inv        26.1
spare_27_aoi22      13.6   spare_12_nand4      18.9   spare_27_oai22      27.3
spare_26_nand4      20.1   spare_12_nand2      20.4   spare_12_inv        17.1
spare_26_nand2      21.6   spare_27_inv        25.6   spare_25_nor2       53.7
spare_13_nor4       38.9   spare_26_oai22      25.9   spare_12_xor2       25.5
spare_26_bufx       1.0    spare_27_bufx       42.2   spare_26_xor2       34.6
==================  =====  ==================  =====  ==================  =====

The stage's own checks passed: the next state of the 34 changed register
inputs takes the stated function and 21,785 others are unchanged over three
pattern sets, 33,460 other nets keep exactly their wires, no shape lies on a
reserved M7 track, and the layout has no open, rule or antenna fault.
Sign-off's ``frozen`` check (base layers, pins and outline against release
1.2's routed top) passed with no exception, and ``equiv`` proves the netlist
equal to the one synthesized from the new RTL.

Timing of the changed paths
---------------------------

From the stage's netlist and SPEF, worst slack at each changed register in ps,
against release 1.2 at the same registers:

==============================  =======  =======  =======  =======
Register                        SS       SS       FF       FF
                                setup    hold     setup    hold
==============================  =======  =======  =======  =======
``corrected[15]``, base         209.6    90.5     552.2    39.1
``corrected[15]``, change       28.1     114.9    465.2    51.4
``uncorrectable[15]``, base     131.3    95.0     518.7    41.3
``uncorrectable[15]``, change   8.3      133.7    460.0    60.9
``out_data[0]``, base           1197.6   111.1    1660.5   50.6
``out_data[0]``, change         1026.7   167.8    1569.2   77.9
``out_data[1]``, change         1006.9   191.3    1562.6   88.2
==============================  =======  =======  =======  =======

Sign-off reads ``uncorrectable[15]`` at +26.9 ps and ``corrected[15]`` at
+47.6 ps at SS. The count's carry is the tight path: the full detection and
the hold sit ahead of a 16-bit ripple carry, and the uncorrectable count's
first-level gates are 36 to 61 um away, since the two groups nearest the
counts went to the other count. On the first try the uncorrectable count's
hold was taken after the other count's, lay 27 um from its loads, and missed
setup at SS by 24.2 ps. Taking the counts' gates in turn made it worse
(-32.3 ps). The change now gives that count the nearest holds first.

Masks that change
-----------------

``make compare-gds-base`` compares the top's GDS of release 1.2 and 1.2.1
layer by layer over the whole hierarchy (46 layers, 195 s). Only M2 to M7
and V1 to V6 differ, 12 layers (XOR areas from 0.03 um2 on V6 to 24.6 um2 on
M6, in ``runs/release_1_2_1.txt``); M1, V0 and every base layer are release
1.2's. The same comparison fails on
a copy with one cell moved by one site (``make compare-gds-selftest``).
The partition's DEF, GDS and netlists equal release 1.2's digest for digest
(``make check-partition-base``), and both LEFs are release 1.2's.

Figures against release 1.2
---------------------------

==========================================  ==============  ==============
Figure                                      Release 1.2     Release 1.2.1
==========================================  ==============  ==============
Setup at SS: partition, top, flat           +101.3, +51.7,  +101.3, +26.9,
                                            +71.2 ps        +26.9 ps
Hold at FF: partition, top                  +9.1, +6.9 ps   +9.1, +4.9 ps
Hold at FF, flat: func, shift               +3.4, +5.9 ps   +3.1, +4.9 ps
Power at TT, block                          220.6 mW        220.6 mW
Top cell area                               4,549 um2       4,549 um2
Hold-repair cells: partition, top           474, 1,317      474, 1,317
Synthesized cells of the top (RTL)          15,073          15,299
==========================================  ==============  ==============

The top's hold at FF fell from +6.9 to +4.9 ps on a write data input of the
table's first SRAM (``wd_in[12]``), read +7.3 ps in release 1.2. The change
leaves that path's cells and wires alone; the new wires of the counts' logic
run through the table's region and the capture clock or coupling moved by
2.5 ps. That was not traced further, and the release target of +5 ps is
missed by 0.1 ps.

Tests
-----

The testbench was changed for the new specification:

* every run reads ``ID`` at its start and expects 0x464D4302;
* ``drops`` takes every ``SLICE_DROPPED`` count through 0xFFFF and checks that
  it wraps; ``mask_only`` does the same for ``SLICE_CLOSED`` of slice 2 and for
  ``WRITEBACKS``;
* the new run ``ecc_saturation`` (``make bench-long``) takes both error counts
  to 0xFFFE, checks 0xFFFF after one more error and after three more,
  corrected and uncorrectable errors mixed, the ring domain's shadow copy
  after a ring reset, and a core reset to 0.

The error counts cannot meet in one cycle (the table checks one entry a
cycle), which the interface now states, so no test has both on one cycle.
``ecc_saturation`` needs 131,000 injected errors and about four minutes, over
the bench budget of the sign-off command, so it runs in ``make signoff``
(step ``bench-long``) and not in the command's bench. The command's bench,
coverage (lines 99.8 %, branches 99.3 %) and mutants (29 of 30, control 19 of
20; the two survivors are those of earlier releases) pass on the new RTL.
A mutant that made the error counts wrap again would survive the command's
draw, since its bench never reaches 0xFFFF.

What failed or went unchecked
-----------------------------

* Top setup at SS (+26.9 ps), flat setup (+26.9 ps) and hold at FF (top
  +4.9 ps, flat +3.1 and +4.9 ps) are under release 1.2's targets; release
  1.2's own misses stand as listed in its record.
* ``SLICE_FORCED`` was not taken past 0xFFFF, and only slice 2's
  ``SLICE_CLOSED``.
* The cause of the 2.5 ps hold change at the first table SRAM was not traced.
