burrow_fmc 7: make signoff from a clean clone, both levels pass
================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone at
6a93d6b with an empty build folder and no other whole run on the machine. It
built both levels to GDS, ran the sign-off command on the partition and then
on the top, and then every own check and the hand-off views. It took 49
minutes.

::

    build-fmc_slice          pass  gds: build/fmc_slice/final/fmc_slice.gds, top cell fmc_slice, 136 cells, 1 black boxes
    build-burrow_fmc         pass  gds: build/burrow_fmc/final/burrow_fmc.gds, top cell burrow_fmc, 199 cells, 1 black boxes
    signoff-run-fmc_slice    pass  fmc_slice SIGNOFF PASS fmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, ...
    signoff-run-burrow_fmc   pass  burrow_fmc SIGNOFF PASS burrow_fmc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, ...
    flat-timing              pass  flat: pass ff shift setup 3296.2 ps (tns 0.0) hold 2.2 ps (tns 0.0) untimed 0
    scan-shift               pass  scan burrow_fmc pass: 9 chains, 4422 shift cycles
    four-state               pass  four-state netlist pass
    slvt-share               pass  slvt burrow_fmc cells 43831 slvt_cells 2114 (4.8 %)
    check-floorplan          pass  floorplan check (final): all targets met
    check-top-floorplan      pass  top floorplan check: all targets met
    check-macros             pass  macros fmc_slice: pass, 3 files with 4 x fakeram_256x64, no fakeram7_2048x39; ...
    throughput               pass  FIGURE desc_update_cycles 4
    handoff                  pass  verdict: pass

The record check wrote each level's figures to ``runs/signoff.csv`` and
compared none (``--record``), so the next run is held to them. The signal
shapes of the routed top were held off the reserved M7 tracks by
``make check-top-tracks`` on the same build, after the run (0 of 22,416),
and that check is now a step of ``make signoff``.

=============================  ==============  ==============
Figure                         fmc_slice       burrow_fmc
=============================  ==============  ==============
Setup at SS, func              +121.4 ps       +35.5 ps
Hold at FF, func and shift     +8.2 ps         +11.1 ps
Hold at SS                     +22.4 ps        +39.5 ps
Flat, FF hold, func / shift                    +2.9 / +2.2 ps
Placed cells                   26,975          43,831
Utilization                    52.2 %          69.7 %
Static IR drop                 0.43 %          0.93 %
Power (workload, TT)           37.2 mW         221.4 mW
DRC beyond stock classes       0               0
Mutants (all / control)        100 % / 100 %   93.3 % / 95.0 %
Lines, branches covered        100 %, 100 %    99.8 %, 99.8 %
=============================  ==============  ==============

A first run at 776d095 built both levels and passed the partition's
sign-off, but its step for the partition failed: the command now prints the
verdict as ``SIGNOFF PASS fmc_slice: 28 passed ...``, and the step compared
the whole line with ``SIGNOFF PASS``. The run was stopped during the top's
sign-off, the step was made to accept the verdict with the level's name and to
fail on any other (6a93d6b), and the run was started again from an empty
build. The partition's figures of both runs are equal.

The top's hold at FF in flat timing is the thinnest margin left (+2.2 ps in
shift, +2.9 ps in func), on the eviction inputs into ``u_slice3``. Flat timing
on the flow's own extraction read +6.5 ps on the layout of 776d095, whose stage
inputs this build shares, so sign-off's
extraction costs about 4 ps there.
