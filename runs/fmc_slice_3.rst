fmc_slice 3: first whole sign-off of the routed partition
=========================================================

Sign-off ran whole on the final DEF and GDS of the partition. Every layout,
timing and electrical check passed the first time:

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
            note: 14795 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": desc_rsp_status[0], desc_rsp_status[1]
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for fmc_slice: run once with --record, and commit it

The slice reads the slot and credit of a descriptor response but not its
status, so ``desc_rsp_status`` is now listed under ``[[allow]]`` with that
reason, and ``--only structure`` then passed 7 of 7. A second whole run with
``--record`` wrote the partition's row in ``runs/signoff.csv``. In that run
the gate-level simulation could not compile its final netlist (the compiler
was terminated while other sign-off runs shared the machine), and
``--only gatesim`` passed 24 of 24 right after. The mutant score depends on
the top-level testbench and stays in ``signoff/pending``.

=============================  ==============  ===============
Figure                         Sign-off        Limit
=============================  ==============  ===============
Setup slack, func, SS          +109.3 ps       0
Hold slack, func, SS           +19.3 ps        0
Hold slack, func, FF           +7.3 ps         0
Setup slack, shift, SS         +3.86 ns        0
Clock skew                     23.3 ps
Port skew                      12.6 ps         30 ps
Clock-pin slew, TT             34.8 ps         60 ps
Clock latency                  190.9 ps
Router violations              0               0
DRC violations                 0               0
IR drop                        0.43 % (3 mV)   1.5 %
Power                          37.5 mW         (SRAMs 31.3 mW)
Utilization                    57.0 %
=============================  ==============  ===============

Paths that touch the SRAMs, and the power and IR figures, are estimates,
because the SRAM has a typical view only and a stated 5 mW. DRC ran on 36 of
the die's 169 windows of 10 um, as sign-off does for ASAP7. Not judged here:
flat timing at the top, which the top's own run covers.
