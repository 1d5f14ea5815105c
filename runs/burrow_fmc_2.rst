burrow_fmc 2: first routed top, its clock plan and the reset exceptions
=======================================================================

The top went through the shared clock tree, route, ECO and finish stages for
the first time, with its own hooks in ``flow/burrow_fmc/cts.tcl`` and
``cts_repair.tcl``.

Clock tree on the placed partition views
----------------------------------------

The first tree was built on the partition's placed views, whose clock pin is
the unbuffered clock net (643 fF) with no latency inside. The leaves that
drove those pins reached a slew of 1,074 ps, hold repair hit its buffer cap,
and ``scan_in[7]`` into ``u_slice0`` missed setup by 194 ps:

::

    [INFO RSZ-0032] Inserted 10723 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Those views cannot place a tree, so the top moved to views written from the
routed partition. Their clock pin is 10.9 fF and their latency 207 to 265 ps
over the input slews. The tree builder takes that latency from the Liberty
and clocks each partition pin that much earlier than the top's registers:

::

    top registers: mean clk arrival 434.7 ps at SS; partition view latency 206.8 to 265.3 ps
    u_slice0: pin 238.6 ps, registers 445.4 to 503.9 ps, +10.6 to +69.1 ps from the top's mean
    u_slice2: pin 226.1 ps, registers 432.8 to 491.4 ps, -1.9 to +56.6 ps from the top's mean

The low end of each range is the latency at the sharp slew that the tree
gives, so the partitions' registers are within 11 ps of the top's mean. The
eight table SRAMs hang on buffers of their own beside the leaves, as the
shared stage does it, and ``ring_clk`` runs along the strip from its west pin
to the ring output registers in the east.

Reset exceptions
----------------

The synthesis now keeps each ``fmc_reset_sync`` whole. Its ``test_mode``
bypass is one OA222 with a consensus term, so ``test_mode`` = 0 does not cut
the raw reset's arc through it. Without the false path from the reset pins to
every output, ``ring_rst_n`` reached ``ring_out_valid`` 1.5 ns beyond a
budget that the 1.8 ns output delay leaves negative. The false path now runs
only from the reset pins through the two bypass gates, and the early sign-off
checks (sdc, constrained, exceptions) pass on it.

The routed top then missed hold in shift mode only, by 74 ps at SS and 50 ps
at FF, on the removal checks of ``rst_n`` at ``u_core_reset``'s two stages.
In shift ``test_mode`` selects the raw resets, so those stages feed nothing,
and their release is no longer checked in that mode.

Sign-off's crossings check still fails its reset item, for the same OA222:

::

    FAIL  crossings    6 of 7 items passed, 74 s
            fail reset/rst_n: ring_rst_n reaches u_bridge.g_shadow[0].u_gate.u_icg.ENA, which is no flip-flop, ... and 2256 more

The check follows the raw reset through the consensus term into everything
that the synchronized reset clears. A bypass gate without that term (an AO22,
since ``test_mode`` never switches in operation) would let case analysis cut
it, and the false path through the gates could then go as well. Every other
crossing is listed and passes.

Results
-------

With the grid of run 3 the routed top then missed hold in shift at FF by
1 ps, from ``rst_n`` through ``u_core_reset``'s bypass gate into
``u_merge.g_pair[1].u_pair.beat_valid``. That path is cut in func mode, where
the stages repair hold, so the ECO now puts one buffer between each reset
pin and its bypass gate. Placed before routing instead, the same buffer
turned the repair on global routes from -3.7 ps into -328 ps with 13,899 hold
buffers, so it stays at the ECO.

=============================  ===================  ==================
Routed top                     Placed views (trial)  Routed views
=============================  ===================  ==================
Hold buffers after the tree    10,723, cap reached   about 4,200
Setup WNS at SS, func          not reached           +10.8 ps
Hold WNS at FF, func           not reached           +8.2 ps
Hold WNS at SS, func           not reached           +25.6 ps
Hold WNS at SS, shift          not reached           -73.8 ps, then +25.6
Hold WNS at FF, shift          not reached           -1.0 ps, then +8.2
Router violations              not reached           0
Signal shapes on reserved M7   not reached           0
=============================  ===================  ==================

Slack is from a session of our own on the final database with the finish
stage's SPEF and both corners loaded. Sign-off's own timing is in its run
record.
