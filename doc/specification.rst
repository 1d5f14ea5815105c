Burrow-FMC specification
========================

Burrow-FMC sits beside the L2 render cache of our desktop GPU and compacts
multisample tiles on their way to memory. The render cache evicts the sectors
of a tile into the block, and the block folds every write to the tile's sample
mask into a count, per plane, of the samples that point at that plane. When the
tile closes we drop the planes that no sample uses, renumber the others densely
and write the mask and the live planes to memory. A small descriptor of each
tile (its live plane count and how it closed) is kept in a table and written to
memory when the table evicts it.

The chip carries four copies of the block, one per memory quadrant, and each
copy serves four render-cache slices. We build it on ASAP7 at 1.0 GHz as four
identical hardened partitions (``fmc_slice``, one per slice) under a top level
(``burrow_fmc``) that holds the descriptor table, the fabric merge and the
register-ring node. Everything seen at the ports and registers is specified in
the Burrow-FMC interface, and this document explains how the block meets it.

Targets
-------

=================================  =============================================
Target                             Value
=================================  =============================================
Core clock ``clk``                 1.0 GHz at SS 0.63 V 100 C, hold also at FF
                                   0.77 V 0 C
Register-ring clock ``ring_clk``   250 MHz, asynchronous to ``clk``
Scan shift                         100 MHz on both clocks
Clock uncertainty                  30 ps setup, 10 ps hold
Throughput                         One sector every three cycles per slice, about
                                   43 GB/s per block (4 x 32 bytes / 3 ns)
Descriptor update                  Response within seven cycles, without
                                   contention
Threshold voltage mix              SLVT at most 35 % of cells, LVT unrestricted
Partition utilization              52 %
Channels between partitions        Plain, at most 12 um
Outline                            Rectangle of about 3:1
Routing                            Partitions M1 to M6, top M1 to M7 with one
                                   third of M7 reserved, M8 and M9 for power
Static IR drop                     3 % per rail, 5 mW taken for each SRAM macro
=================================  =============================================

Function
--------

A tile is 4x2 pixels at 8x MSAA, so it has 64 samples. Its sample mask (sector
0) holds a 4-bit plane pointer per sample, which fills 32 bytes, and each of up
to eight RGBA8 planes (sectors 1 to 8) fills another 32 bytes. Pointers 8 to 15
mean the sample has no fragment and are never counted. The tile layout in
memory, the rules for each eviction write and the close are given in the
Burrow-FMC interface, sections "Tiles, sectors and memory" and "Eviction
ports".

As an example, take a tile whose mask, after all its writes, points its
samples at planes 0 and 5 only. At close, plane 0 keeps number 0 and plane 5
becomes number 1, every pointer 5 in the mask is rewritten to 1, and the slice
sends sectors 0, 1 and 2. The fabric merge pairs sectors 0 and 1 into one
64-byte line and sends sector 2 alone with the upper half's byte enables low.
The descriptor update then carries a plane count of 2 and state ``CLOSED``.

Structure
---------

=====================  ==================================  ======================================
Level                  Instances                           Contents
=====================  ==================================  ======================================
``burrow_fmc`` (top)   one                                 Descriptor table (eight SRAMs), fabric
                                                           merge with its write-combining buffer,
                                                           register-ring node, clock-domain
                                                           bridge, reset synchronizers
``fmc_slice``          ``u_slice0`` to ``u_slice3``, west  Ingress, merge and count, sector store
                       to east                             (four SRAMs), renumber, egress
=====================  ==================================  ======================================

Slice ``N`` serves eviction port ``evictN_*`` and nothing else, so the four
partitions never talk to each other. They meet only at the descriptor table and
the fabric merge.

Partition
---------

=====================  ===========================================================
Unit                   Job
=====================  ===========================================================
``slice_ingress``      Skid buffer on the eviction port, with ``evict_ready`` from
                       a flop. Compares the tile number with every open slot
                       (closing slots never match), allocates a free slot for a
                       new tile, applies the drop rules and starts a flush's
                       write-outs.
``slice_merge``        Merges each write into its sector by byte enable. For mask
                       writes it decodes the old and new pointers of the enabled
                       bytes and updates the slot's plane counts.
``slice_store``        Four ``fmc_sram_256x64`` and the scheduler of their single
                       port.
``slice_renumber``     At close, marks planes with a non-zero count as live,
                       numbers them densely in plane order and rewrites the mask
                       through that map.
``slice_egress``       Reads the mask and the live planes, sends them as sectors
                       0 to L on ``egr_*``, then sends the descriptor update.
                       The response to a close frees the slot.
=====================  ===========================================================

Slots and the sector store
~~~~~~~~~~~~~~~~~~~~~~~~~~

The four macros act as one 256-bit wide memory. Macro ``i`` holds bits
``[64i+63:64i]`` of every sector, and the row of sector ``s`` in slot ``k`` is
``9k + s``. With 28 slots that is 252 of the 256 rows, so 28 is also the most
slots the macros can hold.

Everything else about a slot is in flops: its tile number, a free, open or
closing state, an age for the forced close, one written bit per sector and
eight plane counts of 7 bits (0 to 64). For 28 slots the counts alone are
28 x 8 x 7 = 1,568 flops, and the tile numbers another 672.

``SLOTS`` is 28. It may be lowered to any value from 20 to 28 once trial
synthesis gives the area, to bring the partition nearest 25,000 cells. Because
the render cache keeps at most ``OPEN_MAX`` = 16 tiles open per slice, at least
four slots are always free or closing even at 20, so a new tile waits only for
a close that is already being written out. Throughput therefore does not depend
on ``SLOTS``. The forced close of the oldest open tile happens only when the
render cache breaks its contract and every slot is open.

The three-cycle budget
~~~~~~~~~~~~~~~~~~~~~~

The single SRAM port is what limits a slice. We count its cycles per tile as
follows.

* Every write is written to the macro once.
* The first write to a sector in a tile needs no read, because its old content
  is known (zero in a plane, pointer 15 in the mask).
* A later partial write to the same sector needs a read, unless the previous
  write to that row is still in the pipeline and is forwarded.
* At close, the mask and each written live plane are read once. A plane that
  the mask names but that was never written is sent as zeros without a read.
  The renumbered mask goes straight to egress and is not written back.

A tile with ``W`` writes to ``S`` distinct sectors therefore costs at most
``W + (W - S) + S = 2W`` port cycles, or two per accepted sector, against the
three that the throughput target allows. For example, a tile whose mask comes
in three partial writes and whose one plane comes in two (``W`` = 5, ``S`` = 2)
uses at most 10 port cycles of the 15 it has. The scheduler must never leave
the port idle while a merge read, a write or an egress read is waiting.

Every read, from the merge pipeline or from egress, is compared by row with
each write that is still in the pipeline or waiting for the port. On a match it
takes the data of the youngest matching write instead of the macro's output.
Without this a read can reach the macro in the same cycle as an older write to
the same row and return the stale sector.

Merge and count pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

Back-to-back mask writes to one tile must update its counts on consecutive
cycles. After the slot lookup, a write goes through four stages:

======  ==================================================================
Stage   Work
======  ==================================================================
1       Read the old sector, or forward it from the youngest write to the
        same row still in flight. The merged sector of the write one cycle
        ahead comes back in a one-cycle loop.
2       Merge by byte enable. In each 64-bit lane, decode the old and new
        pointers of the enabled bytes and form partial increment and
        decrement counts per plane for the lane's 16 samples.
3       Add the four lanes into a signed delta per plane (-64 to +64) and
        start the SRAM write of the merged sector. Read the slot's eight
        counts out of the 28-entry array.
4       Add the delta to the counts. If the previous cycle's write was to the
        same slot, take its result instead of the array read.
======  ==================================================================

The count loop is stage 4 alone. It holds the count register, the forwarding
mux and the 8-bit add, and nothing else. At the slow corner we estimate about
70 ps of clock to output, 30 ps of mux, 130 ps for the add and 20 ps of setup,
which is about 250 ps of the 970 ps left after uncertainty. The 64-sample
decode and popcount stay in stages 2 and 3, and the 28-to-1 read of the count
array is done in stage 3 so that it is out of the loop.

The lane logic (merge, partial counts and the renumber mux) is placed next to
its own macro's pins. Only the partial counts travel to the central count
array, which is 4 lanes x 8 planes x 2 directions x 5 bits = 320 wires.

Close and egress
~~~~~~~~~~~~~~~~

A tile closes on a write with ``last`` or by force, and a flush writes out
each open tile as a close would but leaves it open. Renumbering
takes the eight counts, marks each non-zero count as live and gives live plane
``p`` the number of live planes below it. Each lane then rewrites its 16
pointers through that 8-entry map as egress reads the mask, so the renumbered
mask is never written back to the store.

Egress sends sector 0 and then the live planes in increasing order, with
``egr_last`` on the final sector, and only then the descriptor update. The slot
stays closing until the response comes back, and a write to the same tile in
that time opens a new copy in another slot (Burrow-FMC interface, section
"Reopened tiles"). A flush's write-out of an open tile runs through the same
queue, but its slot stays open and keeps its store rows and counts, so later
writes merge into the tile and its close writes it whole. The slice visits
its slots in turn, one per cycle and waiting at an open one until its
write-out is taken, and reports idle once the visit is done and every open
one has been written out and answered (Burrow-FMC interface, section
"Partition ports", gives the cycles). Only a write-out can answer an open
slot, so its answer leaves the slot in use.

Top level
---------

Descriptor table
~~~~~~~~~~~~~~~~

The table holds 2,048 descriptors in eight ``fmc_sram_256x64`` banks, direct
mapped by tile number: bank ``T[2:0]``, row ``T[10:3]``, tag ``T[23:11]``
(13 bits). A row holds one 39-bit SEC-DED code word in its low bits and zeros
in the other 25. The 32-bit entry carries the tag, valid, dirty, plane count
and state, and 7 check bits are the fewest that correct one error and detect
two in 32 data bits (6 for correction, since 2^6 >= 32 + 6 + 1, and one for
the double check). Because the tag is inside the protected word, a single-bit
error can never produce a false hit. Entry bits are given in the Burrow-FMC
interface, section "Table entry".

An update is a read, modify and write of one entry. On a miss the new
descriptor replaces the old one, and a valid, dirty victim is corrected and
written back through the write-combining buffer. An uncorrectable entry is
handled as a miss with no write-back, because its tag, and so the address of
its write-back, cannot be trusted. Its bank and row are latched in
``ECC_ERROR``. ``ECC_INJECT_LO`` and ``ECC_INJECT_HI`` flip chosen bits of the
next entry write, which lets the testbench inject single and double errors
from the ring.

The uncorrectable and corrected entries are counted in ``fmc_status``. These
two counts stop at all ones rather than wrap, because a count that has passed
65,535 must never read small. A table that had failed 65,536 times would
otherwise read as one that never failed. The write-back and slice counters
still wrap, since software takes their differences. The counting rule and the
``ID`` that marks it are in the Burrow-FMC interface, section "Registers".

Update pipeline
~~~~~~~~~~~~~~~

We count core clock edges from the edge at which the partition's output flop
launches ``desc_req_valid``. Every signal between a partition and the top is
launched by a flop and captured by a flop, so each crossing is one whole cycle.

=====  =====================================================  =============  ==========
Edge   Work in the cycle that ends at this edge               Longest wire   Estimate
=====  =====================================================  =============  ==========
1      Request crosses to the table and is written into       250 um         400 ps
       that partition's input queue
2      Round-robin among the four queues, bank decode,        95 um          310 ps
       bank, row and enable reach the macro pins
3      Macro read (218 ps, +10 %), read data to the bank      95 um          620 ps
       select, 8-to-1 select, tag compare and syndrome,
       registered
4      Correction, hit or miss, new entry and its check       local          530 ps
       bits, registered as the response and the write data
5      Response captured at the partition, and the entry      250 um and     370 ps
       written to its bank                                    95 um
=====  =====================================================  =============  ==========

That is five edges against the bound of seven, and the worst cycle uses about
620 ps of the 970 ps left after setup uncertainty. The estimates count 70 ps
clock to output, 20 ps flop setup, 50 ps macro setup and, on the two crossings
between levels, 100 ps for clock skew between a partition's registers and the
top's. The two spare edges are kept for a pipeline flop on the longest request
and response wires, which the numbers above say we do not need. All of these
figures rest on the kit's SRAM model, which has one typical timing for every
corner, so they are estimates until the first routed run.

The wire lengths come from the floorplan below. The descriptor ports sit at the
middle of each partition's north edge and the table at the centre of the north
strip. From ``u_slice0`` or ``u_slice3`` that is about 190 um along the strip
and 30 um up into it, which we round to 250 um for detours. Inside the table
the outermost bank pair is about 95 um from the centre.

For wire delay we take 0.7 ps per um on M4 to M6 at the slow corner, with a
BUFx4 about every 100 um. Each such segment costs about 52 ps in the buffer
driving 19 fF (the kit's slow Liberty) and about 15 ps in the wire
(0.38 x 2.0 kOhm x 19 fF, from the kit's layer RC for M4), so 250 um costs
about 175 ps.

The banks have one port. The write at edge 5 holds its bank for that edge, so
the round-robin at edge 2 skips a request whose bank is being written in the
same edge. A request to an entry whose update is still in edges 3 to 5 takes
the pending value by bypass, so a second update never reads stale data. The
bank stall and a request that loses the round-robin are contention, and the
seven-cycle bound does not cover them.

Credits
~~~~~~~

Each partition has a four-entry queue at the table and four request credits,
so a request never waits for space. The response at edge 5 returns the credit,
and one more edge is needed before the partition can launch with it. A credit
therefore comes round every six cycles, and four of them carry one update every
1.5 cycles. A slice closes at most one tile every three cycles at the
throughput target (a tile has at least one write), so the credits have twice
the rate needed.

After a core reset the table sweeps all 256 rows of its eight banks to invalid,
one row of every bank per cycle, and only then grants each partition its four
credits. Credits start at zero, so no update can leave a port during the sweep.

Write-combining buffer
~~~~~~~~~~~~~~~~~~~~~~

A write-back is 4 bytes, and sending each one as its own 64-byte beat would
take far more of the fabric port than the tiles do. Victims are therefore
collected in a buffer of 64-byte lines, so that the 16 descriptors of one line
leave in one beat when tiles stream through the table. The buffer holds six
lines, so that four slices streaming separate ranges of tile numbers each fill
a line of their own, also when their line boundaries fall at different times.
Four lines would do only while the boundaries fall together, because a stream
that opens its next line while the others' lines are part filled pushes the
oldest of them out early, and that stream's next victim does the same to the
next one. Six lines hold the line that each slice fills and two full lines
waiting, so the line that leaves is a full one even when the streams drift
apart by a few tiles.

Victims wait for the buffer in a queue of five places (a head register and
four entries), and the table chooses an update only while the waiting victims
and the updates past the choice number fewer than five. Each update in flight
then has a place for its victim. With a victim on every update, each update
holds its place for four cycles (three stages and one in the queue), so four
places would let the table choose only four updates in five cycles. The
buffer's ordering rules are in the Burrow-FMC interface, section "Update".

Fabric merge
~~~~~~~~~~~~

Each egress port carries one 256-bit sector a cycle with its tile, sector
number and ``last``. The merge pairs an even sector with the odd sector that
follows it in the same tile into one 512-bit beat and sends a lone sector with
the other half's enables low. It serves the four slices and the
write-combining buffer round-robin, one beat a cycle. ``fab_ready`` drives only
the enables of the output skid stage, which is placed at the north edge.

We count the fabric budget per tile. A tile with ``W`` writes and ``L`` live
planes has ``3W`` cycles at the throughput target and needs
``ceil((L + 1) / 2)`` beats for its sectors plus 1/16 of a beat for a dirty
victim's write-back. The port carries one beat a cycle for all four slices, so
a slice may use a quarter, ``3W/4`` beats per tile. The workload's tiles come
out as follows, with each plane and the mask in a single write, which is the
hardest case:

==================  ===  ===  ============  ==========  =========================
Tile                W    L    Beats needed  Beats left  Port load, four slices
==================  ===  ===  ============  ==========  =========================
Mask and 1 plane    2    1    1 1/16        1.5         0.71
Mask and 2 planes   3    2    2 1/16        2.25        0.92
Mask and 3 planes   4    3    2 1/16        3           0.69
Mask and 4 planes   5    4    3 1/16        3.75        0.82
Mask only           1    0    1 1/16        0.75        1.42
==================  ===  ===  ============  ==========  =========================

Splitting the mask or a plane over more writes only adds cycles, so every tile
of the workload fits, the closest being a mask and two planes at 92 % of the
port. A stream of tiles that send only their mask, on all four slices at once,
does not fit. It is bound by the port at four cycles per sector, and at 4.25
when every update also writes back a dirty victim. We state this as a limit of
the block, and the testbench measures it in a run of its own.

Register ring and clock-domain bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node has one register stage behind ``ring_in_*`` and one ahead of
``ring_out_*``, and the control and status registers live in the ring domain.
The flit format, addressing and register map are in the Burrow-FMC interface,
section "Register ring".

Configuration (``ENABLE``, ``DESC_BASE`` with ``BASE_VALID``, and flush
requests) crosses to the core by a request and acknowledge handshake. The
control bit goes through an ``fmc_sync`` in each direction and the data is held
until the acknowledge returns. Status counters, ``ECC_ERROR`` and flush done
come back the same way into a shadow copy, refreshed at least every 64 ring
cycles, which the ring reads without waiting on the core.

A reset of either domain resets the whole bridge, so no handshake is ever left
half done. The foreign reset enters each half through an ``fmc_sync`` of its
own, assertion included, so the half that keeps running is cleared on its own
clock edge and never in mid-cycle. These synchronizers are never cleared by
their own domain's reset, so a reset of one domain alone never shows the other
domain in reset. Once both domains are out of reset, the
bridge sends the ring's whole configuration once. Until it lands the core runs
on the reset values (``ENABLE`` = 1, ``BASE_VALID`` = 0).

Flush done belongs to the ring side. Only one flush is ever under way in the
core, so any done event that arrives belongs to it and no sequence bit is
needed. A flush is a barrier. The eviction ports hold ready low, and the
slices write out their closing tiles and their open tiles, keep the open ones
open, and wait for every response. Only then does the
table write back its dirty entries and drain the write-combining buffer, and
done rises once the fabric has accepted the last beat. If the table started
before the slices had finished, a late update could make a row dirty after the
write-back sweep had passed it.

Memories
--------

=================  ================  =====================  ==================================
Use                Instances         Macro                  Organization
=================  ================  =====================  ==================================
Sector store       4 per partition,  ``fakeram_256x64``     Row ``9k + s``, macro ``i`` holds
                   16 in all                                bits ``[64i+63:64i]``
Descriptor table   8 at the top      ``fakeram_256x64``     Bank ``T[2:0]``, row ``T[10:3]``,
                                                            39 of 64 bits used
=================  ================  =====================  ==================================

Every macro is reached through the ``fmc_sram_256x64`` wrapper. The kit macro
is 16.72 x 42 um (702 um2) with all its pins on M4 along one long edge. It
obstructs M1 to M4, so wires on M5 and M6 may pass over it. Its model gives
read data 218 ps after the clock and a 50 ps setup on its inputs, the same at
every corner, so every timing figure that rests on it is an estimate.

The kit's ``fakeram7_2048x39`` is withdrawn. The flow's set-up step builds the
macro list from the installed platform without it, and a project script fails
if any netlist or DEF at either level names it. The table gets the old macro's
latency from its eight banks, as the update pipeline above shows.

Clocks and resets
-----------------

==============  ========  ===========  =======================================
Clock           Mode      Frequency    Notes
==============  ========  ===========  =======================================
``clk``         func      1.0 GHz      Core, partitions and most of the top
``ring_clk``    func      250 MHz      Ring node, registers and the ring half
                                       of the bridge, asynchronous to ``clk``
both            shift     100 MHz      ``scan_en`` = 1, ``test_mode`` = 1
==============  ========  ===========  =======================================

Setup uncertainty is 30 ps and hold uncertainty 10 ps in every mode. The only
paths between the clocks are the bridge's synchronizers, whose crossings are
declared asynchronous.

Port budgets
~~~~~~~~~~~~

The budget is the part of the cycle that the chip uses outside the block,
counted from the mean clock arrival at the block's registers.

================================  =========  ========  ===========================
Ports                             Budget     Left      Use of what is left
================================  =========  ========  ===========================
``evictN_*`` in and out           400 ps     570 ps    Pin to the skid buffer at
                                                       the south edge, and
                                                       ``evict_ready`` flop to pin
``fab_*`` in and out              500 ps     470 ps    ``fab_ready`` fanning out
                                                       to about 600 enables of
                                                       the output skid stage
``ring_in_*``, ``ring_out_*``     1.8 ns     2.17 ns   Up to 490 um across the
                                                       die (about 350 ps)
Every port in ``shift``           30 %       6.97 ns   Scan and test ports
================================  =========  ========  ===========================

The ring has so much room that its node can stay near the west edge with its
output flops, even though ``ring_out_*`` leaves on the east edge.

Inside the block, each partition's north-edge ports (``egr_*``, ``desc_*``,
``cfg_*``, ``sts_*``) get 600 ps outside the partition, which covers the 250 um
crossing, the top's flop setup and 100 ps of skew between the levels. The
partition keeps 370 ps for a flop and a short wire to its pin. The partition's
eviction ports get 450 ps, the block's 400 ps plus the few micrometres between
the die edge and the partition's south pins.

Reset lengths
~~~~~~~~~~~~~

Both resets are asserted asynchronously and released through an
``fmc_reset_sync`` of their own domain, so within its own domain a reset takes
effect at once. The other domain hears it only through the bridge's
synchronizer, and that sets the minimum length. We count edges of the slower
``ring_clk`` (4 ns), from the assertion of ``rst_n``:

1. The first edge can fall in the synchronizer's setup window and is counted
   as lost.
2. The second edge captures the low reset in the first stage.
3. The third passes it to the second stage, which clears the ring half of the
   bridge.
4. The fourth edge is the one cycle the ring half spends in reset.
5. The fifth allows for the release falling near an edge as well.

Five periods give a minimum of 20 ns for ``rst_n``. A ring reset needs only
five ``clk`` periods at the core, but we give both resets the same 20 ns so
that there is one rule for the chip.

After ``rst_n`` rises, the reset synchronizer releases on the second ``clk``
edge, and the eviction ports may take a write four cycles after the rise. The
table then sweeps its 256 rows (256 cycles, all eight banks in parallel) and
grants four credits to each slice (four cycles of ``desc_rsp_credit``), which
the slices capture one edge later. That is about 264 cycles, and the limit we
state is 270 ``clk`` cycles. After ``ring_rst_n`` rises, ``ring_in_ready``
rises within four ``ring_clk`` cycles (two for the synchronizer, one for the
input register and one of margin).

Floorplan
---------

The block is a rectangle of about 500 x 175 um. The four partitions stand in a
row along the south edge, each directly above its own eviction pins, with plain
10 um channels between them. The top's own logic fills a strip along the north
edge.

==================  ======================  ===================================
Object              Lower-left corner (um)  Size (um)
==================  ======================  ===================================
Die                 (0, 0)                  500 x 175
``u_slice0``        (5, 5)                  115 x 115
``u_slice1``        (130, 5)                115 x 115
``u_slice2``        (255, 5)                115 x 115
``u_slice3``        (380, 5)                115 x 115
North strip         (0, 120)                500 x 55
==================  ======================  ===================================

These are first estimates and are redone after the first placement of a
partition.

North strip
~~~~~~~~~~~

The eight table macros stand in one row at the centre of the strip, against its
south side. They are placed in mirrored pairs, so that each pair's pins face a
common channel of table logic, which makes the row about 190 um wide. The
fabric merge and its output stage lie between the table and the north edge
(about 13 um above the 42 um macros), and the ring node near the west edge.
Partition buses run east and west in the strip on M2, M4 and M6, because the
top may not route across a partition. M4 and M6 give about 2,000 horizontal
tracks across 55 um, and the busiest cut, just west or east of the table,
carries the buses of two partitions (about 680 wires).

Inside a partition
~~~~~~~~~~~~~~~~~~

The four macros stand in two columns of two, against the west and east core
edges, with their pins facing the centre (the west column mirrored). They are
flush with the core edge so that no short row is left beside them without
taps. The logic fills the 80 um between the columns: ingress near the south
pins, merge and the count array in the middle, egress and the descriptor ports
near the north pins.

Pins
~~~~

==================================  ======  =================================
Ports                               Edge    Notes
==================================  ======  =================================
``evictN_*``                        south   Under ``u_sliceN``, on M5
``fab_*``                           north   Around the centre, on M5
``clk``, ``rst_n``                  north   Centre
``ring_in_*``, ``ring_clk``,        west    M4 and M6
``ring_rst_n``, ``scan_en``,
``test_mode``, ``scan_in``
``ring_out_*``, ``scan_out``        east    M4 and M6
==================================  ======  =================================

A slice's 319 eviction pins fit in its 115 um with one pin every 0.36 um, one
in seven or eight M5 tracks. A partition has its eviction port on its south
edge, its ports to the top on its north edge, and its scan input and output
near the north ends of its west and east edges, clear of the macro columns.

Cells and areas
~~~~~~~~~~~~~~~

We size a partition from its expected placed area, not from synthesis:

=====================================================  ===============
Item                                                   Area
=====================================================  ===============
25,000 cells after synthesis                           3,400 um2
+15 % for scan, clock tree, repair and hold buffers    3,910 um2
  at the SRAM pins
Four macros, 16.72 x 42 um                             2,809 um2
Cells and macros                                       6,719 um2
Core at 52 % utilization                               12,900 um2
=====================================================  ===============

That is a square of about 114 um on a side, which we round up to a core of
115 x 115 um, so the placed utilization starts just under the target. Four partitions and three
10 um channels take 490 um, and a 5 um margin on each side gives 500 um. The
partitions' 115 um plus the 55 um strip and a 5 um margin give 175 um, close to
3:1. The whole block is about 115,000 cells: 100,000 in the partitions and
15,000 of the top's own.

Power plan
----------

Partitions use the kit's M1 and M2 rails with M5 and M6 straps, and put their
supply pins on M6. The top adds M8 and M9 over the whole block and reaches the
partitions' M6 pins, and its own strip, through stacked vias on M7. The strip
has the same rails and M5 and M6 straps as a partition.

One third of the M7 tracks over the block is reserved for the chip's own
routes. M7 runs north to south on a 64 nm pitch, so over 500 um that is about
2,600 of 7,800 tracks. We reserve every third track rather than a band, which
spreads them evenly, and the top's routing and grid scripts block those tracks
for every wire, via and strap of ours.

The static drop limit of 3 % per rail is split between the levels, because
their drops add. Each partition and the top get 1.5 %, which is about 10 mV at
the typical corner's 0.7 V. A partition is measured fed at its M6 supply pins
with its own power, in which each of its four SRAMs is taken at 5 mW. At the
top each ``fmc_slice`` is loaded at its supply pins with its own run's power,
which already includes those SRAMs, and the top's eight table macros are taken
at 5 mW each.

Scan and clock gating
---------------------

Every flop is a scan flop except those of the reset synchronizers, which
``test_mode`` bypasses so that the reset pins drive the resets directly during
scan. There are nine chains. Chain ``k`` (0 to 7) enters at ``scan_in[k]`` on
the west edge, passes through chain ``k`` of ``u_slice0``, ``u_slice1``,
``u_slice2`` and ``u_slice3`` in turn, then through its share of the top's core
flops, and leaves at ``scan_out[k]`` on the east edge. Chain 8 holds the ring
domain alone, so no chain mixes clocks. The partitions are identical, so each
of their eight chains has the same length in every copy.

Every clock gate is an ``fmc_clock_gate``, whose test enable is tied to
``scan_en``, so every gated clock runs during shift. A script simulates shift
through every chain.

Later decisions
---------------

These rules were settled after the structure above was fixed. The Burrow-FMC
interface states them at the ports, and the second and third tables of the
Burrow-FMC design review give the case behind each.

* While ``BASE_VALID`` is clear in the core, the table starts no update. After
  a ring reset alone the core would otherwise write victims back relative to a
  base of zero. Updates and, once slots run out, the eviction ports stall
  without loss until ``DESC_BASE`` is written. A port also stalls at a write
  or close to an open tile while a write-out of an abandoned flush is
  unanswered.
* One flush runs at a time. A flush request during a flush is kept as one
  waiting flush, and ``DONE`` stays low until the waiting one has finished. A
  one-bit sequence number would let an old done end a newer flush after two
  requests in a row.
* A core reset during a flush ends it, together with any waiting flush, with
  ``DONE`` and ``ABORTED`` set. The core has lost the flush and would never
  report its end.
* The configuration that the bridge sends again after a reset never starts a
  flush. Only a write to ``FLUSH`` does.
* A flush writes out each open tile with state ``FLUSHED`` and leaves it open.
  A flush may meet a tile in mid-eviction within the render cache contract, and
  a flush that closed the tile left its later writes to a new copy whose
  unwritten mask replaced the tile in memory.
* A write to sector 9 to 15 is dropped whole, and its ``last`` is ignored, so
  no tile closes on it. Such a write would otherwise land in another slot's
  rows.
