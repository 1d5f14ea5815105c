Runs
====

Each row is a run that decided something, with its record beside this file.
Slack is at SS for setup and at FF for hold, in func mode, from sign-off where
the stage column says so and otherwise from the flow's own report on the same
database. Paths into the SRAMs rest on their typical-only model, so those
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 9 14 10 9 9 9 8 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - fmc_slice placed
     - 0dbe5cb
     - placement, ideal clocks
     - +94.1
     - 0
     - -8.5
     -
     -
     - 25,629 cells, 52.1 %
   * - fmc_slice 1
     - 9706546
     - clock tree, estimates
     - +43.9
     - 0
     - +4.2
     -
     -
     - 5,426 hold buffers
   * - fmc_slice 2
     - 79358fa
     - routed, extracted
     - +77.4
     - 0
     - +7.5
     - 0
     - 0 (was 2)
     - 74,096 instances with fill
   * - fmc_slice 3
     - 7b66f90
     - whole sign-off, FAIL (mutants)
     - +109.3
     - 0
     - +7.3
     - 0
     - 0
     - 32,161 cells, 57.0 %
   * - fmc_slice 4
     - 2f0b710
     - whole sign-off, PASS
     - +121.4
     - 0
     - +8.2
     - 0
     - 0
     - 26,975 cells, 52.2 %
   * - burrow_fmc placed
     - 59157fd
     - placement
     - -166 (-0.7 with setup repair)
     -
     - -4.7
     -
     -
     - 20,405 cells
   * - burrow_fmc 1
     - cd6dd94
     - global route
     -
     -
     -
     - 564 edges, then 4
     -
     - die 530.9 x 194.4 um
   * - burrow_fmc 2
     - 8dc8500
     - routed, own timing
     - +10.8
     - 0
     - +8.2
     - 0
     - 0
     - about 4,200 hold buffers
   * - burrow_fmc 3
     - a512737
     - routed, static IR drop
     -
     -
     -
     - 0
     - 0
     - 8.7 mV (1.24 %)
   * - burrow_fmc 4
     - 18f1fe5
     - whole sign-off, FAIL
     - +54.5
     - 0
     - +6.9
     - 0
     - 99 (V7.M7.EN.1)
     - 222.9 mW
   * - burrow_fmc 5
     - 051c03d
     - whole sign-off, FAIL
     - +60.8
     - 0
     - +8.6
     - 0
     - 230 (V7.M7.EN.1)
     - die 544.8 x 196.6 um
   * - fmc_slice, make signoff
     - 1bfe98e
     - whole sign-off from a clean clone, PASS
     - +121.4
     - 0
     - +8.2
     - 0
     - 0
     - 26,975 cells, 52.2 %
   * - burrow_fmc, make signoff
     - 9520004
     - whole sign-off from a clean clone, FAIL
     - +41.5
     - 0
     - +8.6
     - 0
     - 242 (V7.M7.EN.1)
     - 40,389 cells, 72.8 mW
   * - burrow_fmc 6
     - 9345be4
     - sign-off groups, FAIL (pending rows only)
     - +52.4
     - 0
     - +8.3
     - 0
     - 0
     - 38,616 cells, 69.3 %
   * - burrow_fmc 6, hold margin
     - 776d095
     - sign-off slack, clocks
     - +35.5
     - 0
     - +11.1
     - 0
     -
     - 43,831 cells, 69.7 %
   * - fmc_slice, make signoff
     - 6a93d6b
     - whole sign-off from a clean clone, PASS
     - +121.4
     - 0
     - +8.2
     - 0
     - 0
     - 26,975 cells, 52.2 %
   * - burrow_fmc 7, make signoff
     - 6a93d6b
     - whole sign-off from a clean clone, PASS
     - +35.5
     - 0
     - +11.1
     - 0
     - 0
     - 43,831 cells, 69.7 %, 221.4 mW
   * - release 1.0, both levels
     - 1154f47
     - make signoff and --release from a clean clone, PASS
     - +121.4, +35.5
     - 0
     - +8.2, +11.1
     - 0
     - 0
     - equal to burrow_fmc 7
   * - release 1.0.1, both levels
     - 35ec1d1
     - make signoff and --release from a clean clone, PASS
     - +121.4, +35.5
     - 0
     - +8.2, +11.1
     - 0
     - 0
     - equal to burrow_fmc 7
   * - release 1.1, hold classes of 1.0.1
     - 832184e
     - 1.0.1 rebuilt at 35ec1d1, make hold-cells, sign-off slack
     - +121.4, +35.5
     - 0
     - +8.2, +11.1
     - 0
     - 0
     - 2,067 and 15,502 hold cells
   * - release 1.1, top chains by leaf
     - 69e2c9a
     - routed top, flow's own timing
     - +16.3
     - 0
     - +11.9
     - 0
     - 0
     - 9,404 hold cells at the top
   * - release 1.1, measured margins
     - c1c4a51
     - routed, flow's own timing
     - +89.6, +23.0
     - 0
     - +8.2, +7.2
     - 0
     - 0
     - 1,184 and 1,939 hold cells
   * - release 1.1, input hold cells
     - b8d2fc4
     - sign-off slack, clocks, electrical
     - +103.4, +89.9
     - 0
     - +6.8, +8.9
     - 0
     -
     - 781 and 1,029 hold cells
   * - release 1.1, tries not kept
     - working copies
     - routed, flow and sign-off slack
     - partition up to +128.2
     - 0
     - top down to -26.8 (flow)
     - 0
     -
     - see release_1_1.rst
   * - release 1.1, both levels
     - 664fd23
     - make signoff from a clean clone, PASS
     - +103.4, +89.9
     - 0
     - +6.8, +8.9
     - 0
     - 0
     - 25,689 and 29,872 cells, 219.6 mW
   * - release 1.2, spare trials
     - working copies
     - routed, sign-off slack on the top
     - top +61.6, +56.8, +51.7
     - 0
     - +9.9, +10.3, +6.9
     - 0
     -
     - see release_1_2.rst
   * - release 1.2, both levels
     - 02a9ce5
     - make signoff from a clean clone, PASS
     - +101.3, +51.7
     - 0
     - +9.1, +6.9
     - 0
     - 0
     - 25,673 and 30,799 cells, 220.6 mW
   * - release 1.2.1, metal change
     - fc67618
     - make signoff from a clean clone, PASS
     - +101.3, +26.9
     - 0
     - +9.1, +4.9
     - 0
     - 0
     - 30 spares, 77 nets changed
   * - release 1.3, trial builds of the top
     - working copies
     - routed, flow timing; sign-off slack on four
     - +14.1 to +118.7 (flow); +58.1 to +128.7 (sign-off)
     - 0
     - +7.8 to +8.3 (sign-off)
     - 0
     -
     - see release_1_3.rst
   * - release 1.3, both levels
     - 2e0cf5d
     - make signoff from a clean clone, PASS (bench-long run again)
     - +103.4, +114.9
     - 0
     - +8.7, +7.8
     - 0
     - 0
     - 26,091 and 30,869 cells, 221.3 mW
   * - release 1.4, trial builds of both levels
     - working copies
     - routed, flow timing; sign-off slack and power on four
     - +46.5 to +137.8 at the top (flow); +115.7 to +122.2 at the top (sign-off)
     - 0
     - +6.1 to +8.2 at the top (sign-off)
     - 0
     -
     - see release_1_4.rst
   * - release 1.4, both levels
     - f250233
     - make signoff from a clean clone, PASS
     - +106.7, +117.5
     - 0
     - +9.2, +8.2
     - 0
     - 0
     - 26,085 and 29,901 cells, 221.1 mW
   * - release 1.5, trace of release 1.4 at 909 ps
     - f250233
     - routed, sign-off timing with the 1.1 GHz configurations, flat timing
     - +15.7, +72.0 (flat +15.7)
     - 0
     - +9.2, +8.2
     - 0
     - 0
     - see release_1_5.rst
   * - release 1.5, trial builds of both levels at 909 ps
     - working copies
     - routed, sign-off timing and power on most
     - +51.4 (partition); +41.2 to +73.6 at the top
     - 0
     - +4.2 to +8.9 at the top
     - 0
     -
     - see release_1_5.rst
   * - release 1.5 candidate, both levels, both grades
     - 64d3597
     - make signoff from a clean clone, four configurations SIGNOFF PASS, spare-clocks FAIL
     - +112.2, +109.1 (1.0 GHz); +51.4, +41.3 (1.1 GHz)
     - 0
     - +8.7, +6.8
     - 0
     - 0
     - 26,355 and 29,775 cells, 221.06 mW at 1.0 GHz
   * - release 1.5, both levels, both grades
     - 07b3656
     - make signoff from a clean clone, PASS; --release PASS for all four configurations
     - +112.2, +106.8 (1.0 GHz); +51.4, +41.3 (1.1 GHz)
     - 0
     - +8.7, +6.2
     - 0
     - 0
     - 26,355 and 29,779 cells, 221.06 mW at 1.0 GHz
   * - release 1.6, builds of both levels at 909 ps (changed RTL)
     - working copies
     - routed, sign-off timing and power on most
     - partition +118.6 (1.0 GHz); top +86.2 to +140.1 at 1.0 GHz, one stopped at -30.7 on global routes
     - 0
     - +6.4 to +9.1 at the top
     - 0
     -
     - see release_1_6.rst
   * - release 1.6 candidate, both levels, both grades
     - d7991d7
     - make signoff from a clean clone, four configurations SIGNOFF PASS, spare-clocks and check-spares FAIL
     - +118.6, +140.1 (1.0 GHz); +64.0, +94.6 (1.1 GHz)
     - 0
     - +9.2, +9.1
     - 0
     - 0
     - 26,261 and 30,966 cells, 222.35 mW at 1.0 GHz
   * - release 1.6, spare cell builds 9 to 19
     - working copies
     - routed, ECO trials on routed databases; clock report and spare checks on builds 14 and 19
     - top +144.3 at 1.0 GHz (build 19); several stopped on global routes (-32.2 to -90.2)
     -
     -
     -
     -
     - see release_1_6.rst, section "Spare cells after the first candidate"
   * - release 1.6, both levels, both grades
     - 0e08d67
     - make signoff from a clean clone, every step passed; --release PASS for all four configurations
     - +118.6, +144.3 (1.0 GHz); +64.0, +81.7 (1.1 GHz)
     - 0
     - +9.2, +10.3
     - 0
     - 0
     - 26,263 and 32,919 cells, 222.40 mW at 1.0 GHz

The placed partition's and top's rows come from the first placement runs,
whose reports were read from the stage logs and are not kept as records. The
last sign-off figures of each level are in ``signoff.csv``, which sign-off's
``record`` check holds the next run to.
