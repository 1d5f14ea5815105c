burrow_fmc 6: the top's three open sign-off items, and flat hold
================================================================

The whole sign-off of the top at 9520004 left three items open: DRC rule
V7.M7.EN.1 (242 markers), the port buffer of ``rst_n``, and the placement
check, which stopped on the top's rows. This run took each to its cause on
the layout of 9345be4 and judged the fixes with sign-off groups of their own
(``--only placement,electrical,slack,drc`` and then every group but DRC and
the function checks), before the hold margin change of 776d095.

V7 enclosure. pdngen ends each one-track M7 supply strap at the far edge of
the last M8 strap that it crosses, so the outermost cut row had 9 nm of M7
beyond it where the rule asks 11, and the strap gives none at the sides.
``flow/burrow_fmc/grid.tcl`` now runs every M7 strap 48 nm further at both
ends, along its own track. The reserved-track check still finds no shape on a
reserved track.

Reset port buffer. The loads of ``rst_n`` after each stage of the layout of
run 5, which was built before the placement hook for the reset pins:

==========  ===========================================================
Stage       Loads of ``rst_n``
==========  ===========================================================
global      ``rebuffer371`` (a buffer from timing-driven placement)
placement   bypass AO22 and both synchronizer flops, no buffer
clock tree  the same
routing     the same
ECO         both flops and the ECO's bypass buffer
==========  ===========================================================

Repair in placement removed the placer's buffer. The hook of 1bfe98e
buffered a reset pin only when one of its loads was not a buffer; which stage
left ``rst_n`` bare in the clean-clone run with that hook was not traced, as
that build was gone. The hook now gives each reset pin one buffer that takes all its loads and holds it with
``dont_touch``, and every stage from placement writes the pins' loads to
``reports/STAGE.port_loads`` and stops unless each drives exactly one buffer
(the check stopped on the old routed database).

Placement. The rows of the partition row had been destroyed, and OpenROAD's
``check_placement`` in the sign-off command indexes rows by height, so it ran
past the end of its row list. The rows now come back after the taps and the
grid, cut around the partitions and their halos and under hard blockages, so
the channels still hold no cell, tap or rail.

::

    PASS  placement    4 of 4 items passed, 20 s
    FAIL  electrical   13 of 14 items passed, 180 s
            fail pending/port_buffers: nothing fails under the pending row burrow_fmc:electrical:port_buffers: remove the row
    PASS  slack        42 of 42 items passed, 180 s
    FAIL  drc          3 of 4 items passed, 1194 s
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row burrow_fmc:drc:rule/V7.M7.EN.1: remove the row
            note: the deck ran on 220 of the die's 1100 windows; --seed draws others

The two failures are the pending rows, which no longer cover a failure, and
all three rows were removed. The second group run passed placement, size,
structure, grid, equivalence, parasitics, electrical, crossings, slack,
corners, LVS, routing, macros, rtl, power, gatesim, clocks and IR drop
(0.75 %). Its levels and goals items failed only because the partition had
been rebuilt without a run of its own and the bench was not run.

Flat hold. Flat timing on the flow's netlists and SPEF then read an eviction
input into ``u_slice3`` (``evict3_data[246]`` to ``u_ingress.head[246]``) at
-0.8 ps in shift at FF, and +0.7 ps in func, where the top alone read
+8.3 ps. The top's own hold repair now keeps 15 ps at the partition pins
(``hold_margin`` in ``flow/burrow_fmc/settings.tcl``).

==============================  ===============  ===============
Figure                          9345be4          776d095
==============================  ===============  ===============
Sign-off setup, SS              +52.4 ps         +35.5 ps
Sign-off hold, FF               +8.3 ps          +11.1 ps
Flat hold, FF func / shift      +0.7 / -0.8 ps   +7.5 / +6.5 ps
Flat setup, SS func             +33.6 ps         +21.2 ps
Placed cells (sign-off)         38,616           43,831
Utilization (sign-off)          69.3 %           69.7 %
==============================  ===============  ===============

The extra 15 ps of hold cost about 5,200 buffers on the eviction inputs, in
the band under the partitions, and 17 ps of setup. DRC was not run again on
the 776d095 layout here; the clean ``make signoff`` that follows judges it.
