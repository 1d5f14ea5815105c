Release 1.0.1: make signoff and the release bars at 35ec1d1
===========================================================

Release 1.0.1 is commit 35ec1d1. Its RTL and every flow stage are those of
release 1.0, so it rebuilds the same layout. What changed is the hand-off
(routed databases and DEF, SDC files that stand alone, a trial route over the
top's LEF, each with a check), the testbench (a check on the partitions'
SRAM writes), ``make mutant-proofs`` as a new step of ``make signoff``, and
the documents.

On a clean clone at 35ec1d1 with an empty build folder and an empty ``HOME``,
``make signoff THREADS=8`` ran without ``--record``, so its record check held
every main figure to the closure run's. It took 42 minutes, and every step
passed. Then ``signoff run signoff/NAME.toml --release -j 8`` ran on each level
on the same build: 636 s for the partition and 1,383 s for the top. Both gave
SIGNOFF PASS, with nothing pending.

::

    signoff-run-fmc_slice    pass  fmc_slice SIGNOFF PASS fmc_slice: 29 passed
    signoff-run-burrow_fmc   pass  burrow_fmc SIGNOFF PASS burrow_fmc: 30 passed
    mutant-proofs            pass
    handoff                  pass  verdict: pass

    --release, fmc_slice:   PASS  record  17 of 17 items passed
                            SIGNOFF PASS fmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release, burrow_fmc:  PASS  record  18 of 18 items passed
                            SIGNOFF PASS burrow_fmc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every layout figure equals release 1.0's: setup +121.4 and +35.5 ps at SS,
hold +8.2 and +11.1 ps at FF, flat hold +2.2 ps at FF in shift, static drop
0.43 % and 0.93 %, 26,975 and 43,831 placed cells. The hand-off files that
both releases hold (netlists, SPEF, Liberty, LEF) have the same digests as in
the closure run's manifest, and ``runs/handoff.txt`` is this run's manifest.

==========================  ===============  ===============
Item                        Release 1.0      Release 1.0.1
==========================  ===============  ===============
Top mutants caught (all)    28 of 30         29 of 30
Top mutants caught          19 of 20         19 of 20
(control)
Partition mutants caught    30 of 30,        30 of 30,
                            20 of 20         20 of 20
Hand-off checks             15               22
make signoff                54 min           42 min
==========================  ===============  ===============

The top's survivors are mutants 21 and 104, and ``make mutant-proofs`` passed
in the same run: the equivalence checker proved mutant 21's reset
synchronizer equal to the original and refuted its control, and mutant 104's
write-back path ran two million cycles beside the original with the same
memory contents, while its control failed. The hand-off step passed all 22
checks, among them the four SDC checks of each level (the same worst slacks
and endpoint counts as the committed SDC, to 0.01 ps), the database check of
each level and the trial route (2,838 nets, 0 violations, 0 wires off their
tracks). The excerpt of all three runs is ``runs/release_1_0_1.txt``.

Not run for the release: CI on the release commit itself (it ran on 724e536,
which differs only in the new ``make signoff`` step and its documentation,
and again on the commit that records this run), a chip flow over the
hand-off views, and OpenROAD's own routers over the trial route, which did
not complete when tried outside make (integration notes, section "Known
limits").
