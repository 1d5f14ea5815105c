burrow_fmc 4: first whole sign-off run of the top
=================================================

The routed top of run 3 went through ``signoff run`` whole, with the
partitions as hardened blocks (their LEF, GDS and Liberty per corner). It took
54 minutes on four jobs, most of it in mutants (47 minutes) and DRC
(216 of the die's 1,080 windows).

::

    FAIL  crossings    6 of 7 items passed, 306 s
            fail reset/rst_n: ring_rst_n reaches u_bridge.g_shadow[0].u_gate.u_icg.ENA, which is no flip-flop, ... and 2256 more
    ERROR placement    3 of 4 items passed, 56 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    FAIL  clocks       14 of 16 items passed, 1130 s
            fail slew/func/TT: 117.7 ps (at most 60), u_merge.g_pair[2].u_pair.low_data[30]$_DFF_P_/CLK; 5 of 6314 pins over
    FAIL  drc          3 of 4 items passed, 3241 s
            fail rule/V7.M7.EN.1: 99 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (278.16, 193.06) ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail fmc_slice: .../fmc_slice/report.json says FAIL, but changed since: rtl/fmc_reset_sync.sv
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_cycles_per_sector=1.872 ... power_mw=222.85 period_ns=1 setup_slack_ns=0.054532 hold_slack_ns=0.006936
    SIGNOFF FAIL burrow_fmc (not signed off): 24 passed; failed: crossings, placement, drc, clocks, levels, record

Slack (42 items, every mode and corner), electrical, routing, LVS, IR, power,
equivalence, the RTL check, gatesim, bench, coverage and mutants passed.
Sign-off read +54.5 ps of setup and +6.9 ps of hold, against our own +10.8
and +8.2 on the same database.

Causes and what was done:

* crossings: the reset bypass was a glitch-free OA222, whose consensus term
  lets the raw reset through with ``test_mode`` at 0. The synchronizer's RTL
  now instantiates an AO22, which case analysis cuts, and the false path
  through the bypass gates is gone from the constraints.
* placement: OpenROAD's ``check_placement`` stops with
  ``vector::_M_range_check: __n (which is 566) >= this->size() (which is 244)``
  on this die, whose rows skip the partition band (rows stand only in the
  buffer band and the strip). A session of our own reproduced it on the final
  DEF. Rows under the partitions would close the gap, but tapcell cuts rows
  under macros, so they would have to be added after it. The layout tool's
  ``check_placement -verbose`` passes in every stage.
* clocks: repair after the tree moves registers along late paths, and the
  registers of a few clock leaves ended up 45 to 74 um apart. The ECO now
  splits each leaf whose registers span more than 60 um (width plus height)
  with a buffer at the far half's centre.
* drc: pdngen's top M8 strap ended 0.24 um under the core's top edge, where
  the M7 straps stop, so V7 there had no M7 beyond it on either end. M8 now
  starts 1.0 um from the core edge instead of 2.0, and its last strap ends
  0.24 um lower.
* levels: the partition's own whole run predates the synchronizer change, so
  it has to run again before the top can pass this check.
* record: this run was made without ``--record``.

Not checked here: flat timing across the partition edge (sign-off times the
partitions by their views), and the partition's power in IR, which sign-off
takes from the partition's own run (37.5 mW) while our own estimate takes
60 mW.
