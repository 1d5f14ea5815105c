Release 1.1: hold repair, the top's clock tree, area and power
================================================================

Release 1.0.1 placed 15,502 hold-repair cells at the top and 2,067 in each
partition. This record starts from where they are, on release 1.0.1's layout
rebuilt at 35ec1d1 (the netlists have the same digests as release 1.0.1's
hand-off, ``f62acbbac266`` for the top), and then follows each fix.

Where the hold cells are
------------------------

``make hold-cells`` (``scripts/hold_cells.tcl``) follows each chain of hold
cells (``hold*`` instances) forward to the pins that capture its data and back
to the pins that launch it, and classes the chain by both. It then times the
chain of median length in each class at FF on the flow's extraction, with the
partitions as their FF Liberty at the top. In the table, skew is the capture
clock arrival minus the launch clock arrival. At a partition pin that is the
partition's clock pin, and the partition's model adds the rest (its hold time
and clock-to-output hold the partition's own insertion delay). "data" is the
path's delay without its hold cells, "cells_ps" the delay of the hold cells,
and "slack_0" the hold slack that the path would have without them. The same
run at SS finds every top class limited by FF (the closest typical path, a
scan link, would keep +8.2 ps at SS without its cells), while the
partition's input-port classes miss by about as much at SS as at FF
(eviction inputs -25.0 ps at SS, -24.3 ps at FF). The mode
column names shift where the capture is a scan input (``SI``), since that pin
only matters in scan shift, although the flow repairs these paths in its func
session. The repair margin was 15 ps at the top and 10 ps in the partition.

Top, largest classes (62 of 15,502 chain pins were not followed, because the
timer's object lookup refuses a few escaped names; their cells are counted in
the class of the chain's head)::

    launch                               capture                              mode   cells chains   skew uncert  crpr  hold   data cells_ps slack_0  slack
    register Q                           register SI                          shift   9722   5261   15.3   10.0  -3.6   7.0   29.8   26.5    1.1   27.7
    register Q                           register D                           func    2159   1266   44.6   10.0 -20.8   6.3   52.7   12.8   12.6   25.4
    register Q                           register D, register SI              shift   1221    382   29.3   10.0 -17.3   7.0   27.8   33.0   -1.2   31.8
    partition egress                     register D                           func    1049    301  150.0   10.0 -10.3   6.7  166.0   52.2    9.7   61.9
    register Q                           sram wd_in                           func     326    105   42.6   10.0 -11.8  50.0  116.2   36.8   25.4   62.3
    partition desc_request               register D                           func     231     88  137.9   10.0  -8.5   5.1  173.5   36.7   29.0   65.7
    input eviction                       partition eviction                   func     200    200  -92.8   10.0   0.0  74.1   15.1   10.6   23.8   34.4
    partition egress, register Q         register D                           func     121     37   33.9   10.0 -33.9   6.9   54.0   29.4   37.1   66.5
    partition desc_request, register Q   register D                           func     112     57  181.4   10.0 -10.3   5.9  217.6   27.4   30.6   57.9
    input ring                           register D                           func      97     48   14.1   10.0   0.0   6.1   32.4   25.8    2.2   28.0
    register Q                           sram addr_in                         func      58     28   60.4   10.0  -4.6  50.0  141.6   25.9   25.8   51.8
    deep logic                           sram wd_in                           func      42     23   69.2   10.0  -4.6  50.0  175.6   65.3   51.0  116.3

Partition, every class::

    launch                               capture                              mode   cells chains   skew uncert  crpr  hold   data cells_ps slack_0  slack
    input eviction                       register D                           func     968    341   19.5   10.0   0.0   7.1   12.3   38.7  -24.3   14.4
    input eviction, register Q           register D                           func     434    224   22.6   10.0   0.0   6.9   25.3   24.5  -14.2   10.4
    register Q                           register D                           func     238    232   20.2   10.0  -5.5   7.2   38.8   10.4    7.0   17.4
    register Q                           sram wd_in                           func     200     89  -15.5   10.0  -5.5  50.0   44.2   24.9    5.2   30.2
    register Q                           register SI                          shift    179    178   22.9   10.0  -5.5   6.3   33.2   17.2   -0.5   16.8
    input desc_response                  register D                           func      25      5   26.3   10.0   0.0   7.1   11.4   48.2  -32.0   16.2
    input scan_in                        register SI                          shift     13      5   21.8   10.0   0.0   6.5   18.8   32.7  -19.5   13.2
    input desc_response, input reset     register D                           func       6      2   26.2   10.0   0.0   7.0   22.7   32.8  -20.5   12.3
    input configuration, register Q      register D                           func       2      1   25.5   10.0   0.0   7.1   32.8   23.1   -9.8   13.3
    input configuration, input reset     register D                           func       1      1   17.5   10.0   0.0   6.9   31.7   18.4   -2.7   15.7
    input reset                          register D                           func       1      1   25.8   10.0   0.0   6.8   45.4   19.1    2.8   21.9

What the table shows:

* 11,000 of the top's 15,502 cells (71 %) sit on scan shift paths from one
  register's output to the next one's scan input. The top stitches its chains
  by placement and never again, so neighbours in a chain hang on different
  clock leaves, 15 to 30 ps apart, and a 15 ps margin on top of the 10 ps
  uncertainty asks for two cells on nearly every link. The partition
  restitches its chains along the leaves of its built tree and has 179 such
  cells.
* The top's own register-to-register paths (2,159 cells) see a typical skew
  of 45 ps, from the top's 96.6 ps spread at SS (68.6 ps at FF).
* The paths out of the partitions (egress, descriptor requests, status: 1,528
  cells) and into the table SRAMs (about 500) carry far more delay than they
  need: their typical path would meet hold by 10 to 29 ps at FF without any of
  its cells. These cells were put in at earlier stages (6,640 at the clock
  tree on placement estimates, 4,846 on global routes, 4,018 at the ECO) on
  clock arrivals that later moved, and no later stage takes delay out.
* The table SRAMs are clocked about 43 ps after the registers that feed them,
  against their 50 ps input hold time.
* In the partition, 1,402 of 2,067 cells are on the eviction inputs, whose
  capture registers sit about 20 ps behind the reference register of the
  port budget, with 12 ps of port buffer and wire in front of them.
