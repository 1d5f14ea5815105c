Throughput: descriptor update cycles by slice
=============================================

``make throughput`` builds the testbench with the descriptor-port monitor
(``DESC_MONITOR``) and runs the workload (``+test=workload +seed=1``). The
monitor times each update from the cycle in which it leaves
``desc_req_valid`` to the slice's ``desc_rsp_valid``. It sorts the updates by
the traffic at the time they were sent: all four slices saturated by the
workload, or one slice alone with the others idle. The alone phase follows
the workload, 100 tiles per slice, one slice after the other, with tiles in
order and a warm table.

The target fails unless the workload runs at no more than 3.0 cycles per
sector and every slice's worst update when alone takes at most seven cycles,
the interface's bound for an update without contention. It also fails when
any of the ten figures is missing or cannot be read. Under contention from
all four slices the interface gives no bound, so those figures are shown and
not judged.

Figures
-------

Run with ``make throughput`` at the commit that adds this record. The
histogram gives cycles and the number of updates that took them.

=====  ==========  ===============  ==============  =============================================
Slice  Alone,      Alone,           All four,       All four, histogram
       worst       histogram        worst
=====  ==========  ===============  ==============  =============================================
0      4           4:100            9               4:637 5:98 6:17 7:5 8:2 9:1
1      4           4:100            14              4:637 5:92 6:17 7:1 8:4 9:4 10:4 14:1
2      4           4:100            14              4:619 5:117 6:12 7:2 8:2 9:3 10:2 11:1 13:1 14:1
3      4           4:100            12              4:642 5:89 6:15 7:7 8:3 9:1 10:2 12:1
=====  ==========  ===============  ==============  =============================================

The workload ran at 1.872 cycles per sector on its slowest slice. The older
figure ``desc_update_cycles`` (4), which takes only updates with no other
update outstanding anywhere, is still printed and held to seven cycles.

Under contention 96 % of the 3,040 updates still take four or five cycles.
The longer ones met another update chosen in the same cycle or a bank write
stall, which the interface leaves outside the seven-cycle bound. The monitor
does not tell those two causes apart.

::

    FIGURE cycles_per_sector 1.872
    FIGURE desc_update_cycles_alone_slice0 4
    HISTOGRAM desc_update_cycles_alone_slice0 4:100
    FIGURE desc_update_cycles_all_four_slice2 14
    HISTOGRAM desc_update_cycles_all_four_slice2 4:619 5:117 6:12 7:2 8:2 9:3 10:2 11:1 13:1 14:1
    FIGURE desc_update_cycles 4

How the check was seen to fail
------------------------------

``make throughput-check THROUGHPUT_LOG=FILE`` judges a log without running the
bench. On copies of the log above it failed (exit 2) with one slice's alone
figure raised to 8, with slice 3's alone figure removed, and with an
unreadable all-four figure (``x14``).

Not checked
-----------

The alone phase has no ECC faults, no flush and no fabric back-pressure, and
every update in it took exactly four cycles, so the bound is met with three
cycles to spare but only on that traffic. No run measures the seven-cycle
bound on the netlists.
