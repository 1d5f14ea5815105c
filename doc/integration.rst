Burrow-FMC integration notes
============================

Burrow-FMC is a hard block of about 500 x 175 um on ASAP7, one per memory
quadrant. It takes evicted tiles from four L2 render-cache slices on its south
edge, writes compacted tiles and their descriptors to the memory fabric on its
north edge, and is configured over the register ring, which enters on the west
edge and leaves on the east. The port behaviour is specified in the Burrow-FMC
interface. These notes give what the chip needs to place, connect, time and
bring up the block.

Views
-----

Every view is built by make from the block's own checkout.

==============  ===============================================================
View            Contents
==============  ===============================================================
GDS             Full layout of ``burrow_fmc``, partitions and SRAMs merged in
LEF             Abstract with pins, obstructions and the free M7 tracks
Liberty         One file per corner: SS 0.63 V 100 C, TT 0.7 V 25 C and FF
                0.77 V 0 C
Netlist         Verilog of the routed top with the ``fmc_slice`` netlist
SPEF            Extracted parasitics, one file per corner
SDC             One file per mode: ``func`` and ``shift``
==============  ===============================================================

The SRAM timing inside the views comes from the kit's typical-only model, so
every figure in them that rests on an SRAM path is an estimate.

Clocks
------

==============  ============  ==========================================
Clock           func          shift
==============  ============  ==========================================
``clk``         1.0 GHz       100 MHz
``ring_clk``    250 MHz       100 MHz
==============  ============  ==========================================

The two clocks are asynchronous in functional mode and may come from any
sources. ``clk`` enters at the centre of the north edge and ``ring_clk`` on
the west edge.

Port budgets
~~~~~~~~~~~~

Each budget is the part of the cycle that the chip may use outside the block,
for input and for output delay, counted from the mean clock arrival at the
block's registers. The block's clock insertion delay is in its Liberty view.

=====================================  ========  ======================
Ports                                  Clock     Budget, in and out
=====================================  ========  ======================
``evictN_*``                           clk       400 ps
``fab_*``                              clk       500 ps
``ring_in_*``, ``ring_out_*``          ring_clk  1.8 ns
Every port in ``shift``                both      30 % of 10 ns
=====================================  ========  ======================

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low,
asserted asynchronously and released inside the block through synchronizers.
Each must be held low for at least 20 ns with its own clock and the other
domain's clock running, and they may be asserted and released in any order.

At power-up, hold both low while the clocks start and release them in either
order. After ``rst_n`` rises the eviction ports may take writes four cycles
later, and descriptor updates start once the table has cleared itself, within
270 ``clk`` cycles. After ``ring_rst_n`` rises the ring takes flits within four
``ring_clk`` cycles.

A reset of one domain alone is allowed at any time. A core reset loses the open
tiles and every descriptor not yet written back, and the ring keeps its
registers. A ring reset clears the registers, and the core then holds its
descriptor updates until ``DESC_BASE`` is written again. The full rules are in
the Burrow-FMC interface, section "Resets".

Layers and power
----------------

The block routes its signals on M1 to M7. One third of the M7 tracks over the
whole block, every third track, is kept free of the block's wires, vias and
straps for the chip's own routes. The LEF shows which tracks are free.

VDD and VSS come up to M8 and M9 straps over the whole block, and the chip's
grid connects to the M9 straps. The block is closed to a static drop of 3 % per
rail, of which 1.5 % is used inside the partitions and 1.5 % in the top's own
grid, measured from the M9 straps. The power at the throughput workload is
reported by the block's sign-off run. Each of the 24 SRAMs is taken at 5 mW.

Pins
----

==================================================  ======  ===================
Ports                                               Edge    Layer
==================================================  ======  ===================
``evictN_*``, under the partition of slice N,       south   M5
0 to 3 from west to east
``fab_*``                                           north   M5
``clk``, ``rst_n``                                  north   M5, centre
``ring_in_*``, ``ring_clk``, ``ring_rst_n``,        west    M4 and M6
``scan_en``, ``test_mode``, ``scan_in``
``ring_out_*``, ``scan_out``                        east    M4 and M6
==================================================  ======  ===================

Each render-cache slice should sit south of its own port, so that its 319
eviction wires run straight north into the block.

Render cache contract
---------------------

The block relies on the render cache for the following.

* A tile is evicted whole, the mask and every plane that the mask names,
  before its closing write (``last`` set).
* At most 16 tiles are open at once per slice.
* Two slices never write the same tile at the same time.
* ``evictN_valid`` stays high with its payload unchanged until the transfer.

If a tile is closed while some of its planes are missing, the missing planes
are written as zeros. If more than 16 tiles are open, the block still never
hangs. It closes the oldest open tile by force, marks it ``FORCED`` in its
descriptor and counts it in ``SLICE_FORCED``, and the rest of that tile then
lands as a second copy. The fabric may drop ``fab_ready`` at any time.

Software bring-up
-----------------

A flit is 48 bits, with the kind in bits [47:46], the hop count in [45:40], the
register address in [39:32] and the data in [31:0]. The hop count of a request
is the number of ring nodes before ours. With our node first on the ring, a
read of ``ID`` is ``0x000000000000`` and its response is ``0x8000464D4301``.

1. Release both resets as above.
2. Read ``ID`` (0x464D4301) to find the node.
3. Write ``DESC_BASE`` with the line address (byte address / 64) of a
   64-byte aligned region that holds 4 bytes per tile number in use, 64 MiB
   for all 2^24 tiles. For a region at byte address 0x40000000 the value is
   0x01000000, and with our node first the flit is ``0x400301000000``.
4. Read ``STATUS`` until ``BASE_VALID`` (bit 0) and ``CORE_READY`` (bit 1) are
   both set.
5. ``CTRL.ENABLE`` is set from reset, so the eviction ports are open. Writing
   0 to ``CTRL`` stops new tiles, while tiles already closing finish.

After a ring reset alone, steps 3 and 4 must be repeated. Until ``DESC_BASE``
is written the core holds its descriptor updates, and the eviction ports stall
once the slots run out.

Flush
~~~~~

A flush closes every open tile and writes every descriptor in the table to
memory. Software uses it before it reads descriptors from memory or hands the
tiles' memory to another unit of the chip.

1. Write 1 to ``FLUSH``.
2. Read ``FLUSH`` until ``DONE`` (bit 0) is set.
3. If ``ABORTED`` (bit 1) is also set, a core reset ended the flush and the
   data it should have written is lost.

While the flush runs, the eviction ports hold ready low. A second flush
written during the first waits (``PENDING``, bit 2), and ``DONE`` stays low
until it has finished too. Counters read 64 ring cycles after the block has
gone quiet show their final values.

Scan
----

In ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.
``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and
``ring_rst_n`` act directly during scan, and ``scan_en`` opens every clock
gate. In functional mode ``scan_en`` and ``test_mode`` must be low.

=======  ==============  ===============  ============  ====================================
Chain    In              Out              Clock         Contents
=======  ==============  ===============  ============  ====================================
0 to 7   ``scan_in[k]``  ``scan_out[k]``  ``clk``       Chain ``k`` of each partition, west
                                                        to east, then core flops of the top
8        ``scan_in[8]``  ``scan_out[8]``  ``ring_clk``  Ring domain alone
=======  ==============  ===============  ============  ====================================

The chain lengths are set when the scan chains are stitched, and are entered
here from the stitched netlist once that has run.

Withdrawn macro
---------------

The kit's ``fakeram7_2048x39`` (20.33 x 166.6 um) is withdrawn, and the block
does not use it. The descriptor table is built from eight ``fakeram_256x64``
at the same latency, and no netlist or DEF at either level names the old
macro. The block's flow removes it from the kit's macro list at build time, so
the chip needs no view of it for this block.
