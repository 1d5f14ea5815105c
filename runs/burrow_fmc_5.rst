burrow_fmc 5: second whole sign-off run of the top
==================================================

The top was rebuilt on the partition's current views (its abstract grew to
125.82 x 123.66 um, so the die is now 544.752 x 196.560 um) with the AO22
reset bypass, the clock-leaf split and the M8 offset of run 4, and signed off
whole with ``--record``, after the partition's own whole run had passed.

A first try at this layout failed in extraction: sign-off's SPEF had a net
with an empty connection list (``_06313_``, from ``u_slice3/egr_tile[1]``),
because the partition's views were rewritten while the top's flow was running
and its wires ended on the old pins. The top was built again from synthesis
on the new views alone.

::

    PASS  crossings    7 of 7 items passed, 74 s
    FAIL  electrical   12 of 13 items passed, 298 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    PASS  slack        42 of 42 items passed, 300 s
    PASS  clocks       16 of 16 items passed, 787 s
    PASS  ir           2 of 2 items passed, 1026 s
    ERROR placement    3 of 4 items passed, 55 s
            error legal: check_placement gave no verdict
    FAIL  drc          3 of 4 items passed, 2998 s
            fail rule/V7.M7.EN.1: 230 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (286.16, 195.06) ...
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL burrow_fmc (not signed off): 26 passed; failed: placement, drc, electrical

=============================  ===============  ===============
Sign-off item                  Run 4            Run 5
=============================  ===============  ===============
crossings                      fail (reset)     pass
clocks, clock-pin slew at TT   117.7 ps, fail   pass
slack                          pass             pass
electrical                     pass             fail (rst_n)
placement, legal               no verdict       no verdict
drc, V7.M7.EN.1               99 markers       230 markers
levels                         fail             pass
Setup, hold slack (sign-off)   +54.5, +6.9 ps   +60.8, +8.6 ps
=============================  ===============  ===============

Our own figures on this layout: setup +47.5 ps at SS, hold +8.9 ps at FF and
+26.8 ps at SS in both modes, clock-pin slew at most 55.9 ps at TT, static
drop 8.7 mV (1.24 %), no router marker and no signal shape on a reserved M7
track.

The new electrical failure came with the AO22 bypass. Once ``test_mode``
cuts the raw reset at the gate, the reset pins' only timed loads are the
synchronizers' asynchronous pins, and port buffering passed ``rst_n`` by.
``flow/burrow_fmc/place_repair.tcl`` now buffers both reset pins (seen in a
placement of its own), but the routed top has not been through sign-off with
it. ``check_placement`` still stops on the row gap, as in run 4.

The DRC rule that failed in run 4 fails again, with more markers. They are V7
cuts of the supply grid's M7-to-M8 arrays, all in cut rows at y = 1.089,
192.039 and 195.039 um. The M7 straps are one track wide, so a cut has no M7
beside it, and at those rows the strap ends within 11 nm of the cut. Moving
M8 by 1 um shifted the rows without curing them. Extending M7 past the outer
M8 straps, or keeping V7 arrays off the strap ends, was not tried. This run
took 50 minutes; DRC ran on 216 of the 1,080 windows.

The run was made with ``--record``, and its figures stand in
``runs/signoff.csv``.
