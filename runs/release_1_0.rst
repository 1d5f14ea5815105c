Release 1.0: make signoff and the release bars at 1154f47
=========================================================

Release 1.0 is commit 1154f47. It differs from 6a93d6b, the commit of the
closure run (burrow_fmc 7), only in documents, run records, the recorded
figures in ``runs/signoff.csv`` and one more step of ``make signoff``
(``check-top-tracks``).

On a clean clone at 1154f47 with an empty build folder, ``make signoff
THREADS=8`` ran without ``--record``, so its record check compared every main
figure with the closure run's. It took 54 minutes, and every step passed. Then
``signoff run signoff/NAME.toml --release -j 8`` ran on each level on the same
build: 12 minutes for the partition and 26 for the top. Both gave SIGNOFF PASS,
with nothing pending.

::

    signoff-run-fmc_slice    pass  fmc_slice SIGNOFF PASS fmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-run-burrow_fmc   pass  burrow_fmc SIGNOFF PASS burrow_fmc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-top-tracks         pass  reserved tracks: M7 every 3 of 8512 from 0.016 um, 22416 signal shapes checked, 0 on reserved tracks
    handoff                  pass  verdict: pass

    --release, fmc_slice:   PASS  record  17 of 17 items passed
                            SIGNOFF PASS fmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release, burrow_fmc:  PASS  record  18 of 18 items passed
                            SIGNOFF PASS burrow_fmc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals the closure run's: setup +121.4 and +35.5 ps at SS, hold
+8.2 and +11.1 ps at FF, flat hold +2.9 and +2.2 ps at FF (func and shift),
static drop 0.43 % and 0.93 %, and the same cell counts, since the flow is
deterministic for a given thread count. The release bars add no check that
this configuration lists (no ``[[fault]]`` with ``release = true``), so the
release runs judged the same items as a whole run, with the record check now
comparing. The full excerpt of all three runs is ``runs/release_1_0.txt``.

Not run for the release: CI's own run on the release commit (CI ran on the
commit after it, 476e92c, which changes only its thread count), and no chip
flow has read the hand-off views.
