Burrow-FMC interface
====================

This document gives what is seen at the ports and registers of ``burrow_fmc``
and of its partition ``fmc_slice``. A testbench and a reference model are
written from it alone. Numbers that verification needs stand here once.

Tiles, sectors and memory
-------------------------

A tile is 4x2 pixels at 8x MSAA, 64 samples. It owns a 512-byte aligned region
of memory. The tile number ``T`` (24 bits) is the region's byte address divided
by 512. Sector ``s`` of the tile lies at byte offset ``32 * s`` in the region.

===========  ==========================================================
Sector       Content
===========  ==========================================================
0            Sample mask. Sample ``n`` (0 to 63) has a 4-bit pointer in
             bits ``[4n+3:4n]``. Pointers 0 to 7 name a plane. Pointers 8
             to 15 mean that the sample holds no fragment.
1 to 8       Planes 0 to 7, each eight RGBA8 pixels (32 bytes).
9 to 15      Not part of a tile.
===========  ==========================================================

The fabric writes 64-byte lines. The line address of sector ``s`` is
``{T, s[3:1]}`` (27 bits). An even sector fills bytes 0 to 31 of the line
(``fab_data[255:0]``, ``fab_be[31:0]``) and an odd sector bytes 32 to 63
(``fab_data[511:256]``, ``fab_be[63:32]``). Byte ``k`` of a sector is
``data[8k+7:8k]`` and is enabled by ``be[k]``.

Top-level ports
---------------

=====================================  ====  =====  ==========  ==========================================
Port                                   Dir   Width  Clock       Function
=====================================  ====  =====  ==========  ==========================================
``clk``                                in    1                  Core clock, 1.0 GHz
``rst_n``                              in    1                  Core reset, active low, asynchronous assert
``ring_clk``                           in    1                  Register-ring clock, 250 MHz, asynchronous to ``clk``
``ring_rst_n``                         in    1                  Ring reset, active low, asynchronous assert
``evictN_valid``                       in    1      clk         Eviction write valid (N = 0 to 3, one per slice)
``evictN_ready``                       out   1      clk         Eviction write ready
``evictN_tile``                        in    24     clk         Tile number
``evictN_sector``                      in    4      clk         Sector number
``evictN_last``                        in    1      clk         Closes the tile after this write
``evictN_be``                          in    32     clk         Byte enables
``evictN_data``                        in    256    clk         Sector data
``fab_valid``                          out   1      clk         Fabric write valid
``fab_ready``                          in    1      clk         Fabric write ready
``fab_addr``                           out   27     clk         64-byte line address
``fab_be``                             out   64     clk         Byte enables
``fab_data``                           out   512    clk         Line data
``ring_in_valid``                      in    1      ring_clk    Ring flit in, valid
``ring_in_ready``                      out   1      ring_clk    Ring flit in, ready
``ring_in_data``                       in    48     ring_clk    Ring flit in
``ring_out_valid``                     out   1      ring_clk    Ring flit out, valid
``ring_out_ready``                     in    1      ring_clk    Ring flit out, ready
``ring_out_data``                      out   48     ring_clk    Ring flit out
``scan_en``                            in    1                  Scan shift enable, 0 in functional mode
``test_mode``                          in    1                  Test mode, 0 in functional mode
``scan_in``                            in    9                  Scan chain inputs
``scan_out``                           out   9                  Scan chain outputs
=====================================  ====  =====  ==========  ==========================================

Every valid/ready port transfers on a rising clock edge where both are high.
A valid, once high, stays high with its payload unchanged until the transfer.
Ready may rise and fall freely. Every ready output is low while the logic
behind it is in reset.

Eviction ports
--------------

Slice ``N`` serves ``evictN_*``. Each accepted write is handled as follows, in
order of the first rule that applies.

1. A write to sector 9 to 15 is dropped and counted in ``SLICE_DROPPED``.
   Its ``last`` is ignored, so no tile closes.
2. A write with every byte enable low and ``last`` low is dropped and counted.
3. A write with every byte enable low and ``last`` high closes the tile if it
   is open, and is otherwise dropped and counted.
4. Otherwise the write opens the tile if it is not open, and merges its
   enabled bytes into the sector. With ``last`` high the tile then closes.

A tile is open from the first write that opens it until it closes. Bytes that
were not written while the tile was open read as zero in planes and as
pointer 15 (nibble ``0xF``) in the mask. Two writes to one sector of an open
tile land in the order accepted, and the later one's enabled bytes win.

Closing a tile
~~~~~~~~~~~~~~

At close the slice counts, for each plane ``p``, the samples whose pointer is
``p``. Planes with a non-zero count are live. Live planes get dense numbers
0, 1, ... in increasing plane order. The slice then writes, through the
fabric port:

* sector 0: the mask with every pointer ``p < 8`` replaced by the new number
  of plane ``p``, and pointers 8 to 15 unchanged;
* sector ``1 + k``: the content of the ``k``-th live plane (written bytes as
  merged, unwritten bytes zero).

So a close with ``L`` live planes writes sectors 0 to ``L`` of the tile and
nothing else. Memory beyond sector ``L`` keeps its old content. A plane that
the mask names but that was never written is sent as zeros.

After the last sector has been accepted by the fabric merge, the slice sends a
descriptor update (``L``, state) for the tile to the descriptor table.

============  ======  ========================================================
State         Value   Cause
============  ======  ========================================================
``CLOSED``    1       A write with ``last``
``FLUSHED``   2       A flush wrote the tile out while it was open (Flush)
``FORCED``    3       Closed by force because every slot was open
============  ======  ========================================================

Render cache contract
~~~~~~~~~~~~~~~~~~~~~

The render cache evicts a tile whole (the mask and every plane that the mask
names) before its closing write, and keeps at most ``OPEN_MAX`` = 16 tiles open
per slice. Within that contract throughput does not depend on the slot count.

A slice has ``SLOTS`` = 28 slots. A write that opens a tile while no slot is
free waits in the port's two-entry buffer, and the port holds ready low once
that buffer is full. The writes behind it, dropped ones included, are handled
in order once it has a slot. If every slot holds an open tile (the contract is
broken) the oldest open tile is closed by force with state ``FORCED`` and
counted in ``SLICE_FORCED``, and the waiting write takes the first slot that
frees. Later writes to the force-closed tile open a new copy, which closes and
is written again in its turn. Whether a write that waits while every slot is
open forces a close while ``ENABLE`` is 0 or a flush runs is free.

Reopened tiles
~~~~~~~~~~~~~~

A write to a tile that is closing (its close is still being written out)
opens a new copy in another slot. The copies are written to the fabric, and
their descriptor updates sent, in the order in which they closed, so the later
copy's sectors and descriptor win. Writes of one slice reach ``fab_*`` in the
order of its closes. Between slices the order is free, so two slices must not
write one tile at once.

Fabric port
-----------

Each beat carries one line. The fabric merge pairs an even sector with the
odd sector that follows it in the same tile into one beat, and sends a sector
without a partner as a beat with the other half's byte enables low. Descriptor
write-backs share the port (see below). The merge serves the four slices and
the write-back buffer round-robin, one beat per cycle while ``fab_ready`` is
high. A beat's byte enables are exactly the bytes that it writes, and data bytes
whose enables are low carry no meaning. A memory
model that applies each beat's enabled bytes sees the result that the
reference model gives, whatever the interleaving between sources.

Pacing
~~~~~~

Two timings are fixed at the ports of one slice. They hold while ``fab_ready``
stays high and no other slice and no descriptor write-back sends a beat.

========================================  ==================================================
Traffic on the slice                      Timing
========================================  ==================================================
A close being written out, from its       Consecutive beats on ``fab_*`` at most three
first beat to its last, with no           cycles apart
eviction write to the slice meanwhile
Writes over sectors that the open tile    Consecutive acceptances on ``evictN_*`` at most
already holds, each to another sector     two cycles apart
than the write before it, while no
close of the slice is being written out
========================================  ==================================================

The first row comes from the write-out, which fetches two sectors every
three cycles and runs up to two sectors ahead of the fabric merge. The second
comes from the slice's single store port. A write over a sector that the tile
holds reads the old sector and later writes the merged one, which takes two
port cycles. A write to the same sector as the write before it merges over
that write's result without a read, so it is not limited by the store.

Partition ports
---------------

``fmc_slice`` has the eviction port of its slice under the names
``evict_*``, and these others. Its ``rst_n`` is the core reset after the top's
synchronizer. Scan chains 0 to 7 pass through every partition.

=====================  ====  =====  ===========================================================
Port                   Dir   Width  Function
=====================  ====  =====  ===========================================================
``egr_valid``          out   1      Egress sector valid
``egr_ready``          in    1      Egress sector ready
``egr_tile``           out   24     Tile number
``egr_sector``         out   4      Sector number after renumbering, 0 to 8
``egr_last``           out   1      Last sector of this close
``egr_data``           out   256    Sector data, every byte written
``desc_req_valid``     out   1      Descriptor update valid, one cycle per update
``desc_req_tile``      out   24     Tile number
``desc_req_slot``      out   5      Slot number, returned in the response
``desc_req_planes``    out   4      Live plane count
``desc_req_state``     out   2      State
``desc_rsp_valid``     in    1      Response valid
``desc_rsp_slot``      in    5      Slot number of the request
``desc_rsp_status``    in    2      Hit, miss, corrected or uncorrectable
``desc_rsp_credit``    in    1      One credit returned in each cycle that it is high
``cfg_enable``         in    1      ``ENABLE`` as delivered to the core
``cfg_flush``          in    1      Held high from the start of a flush until the top ends it
``sts_idle``           out   1      High while ``cfg_flush`` is high, the flush's visit of the slots
                                    is done and the slice has nothing left to write for the flush:
                                    no write in the port's buffer, no tile closing, every open tile
                                    written out with its update answered, and no update
                                    outstanding; when it rises is given below the table
``sts_drop``           out   1      One cycle per dropped write
``sts_force``          out   1      One cycle per tile closed by force
``sts_close``          out   1      One cycle per descriptor update sent
``scan_en``            in    1      Scan shift enable
``scan_in``            in    8      Scan chain inputs 0 to 7
``scan_out``           out   8      Scan chain outputs 0 to 7
=====================  ====  =====  ===========================================================

A close sends its sectors on ``egr_*`` in increasing sector order with
``egr_last`` on the final one, and only then its update on ``desc_req_*``. A
flush's write-out of an open tile (section Flush) is sent in the same way with
state ``FLUSHED``. A write taken at the edge at which ``cfg_flush`` first reads
high is handled before the flush's write-outs, as are the writes ahead of it.

A flush visits the slice's ``SLOTS`` slots in order, one per cycle, and a
visit to an open slot lasts until its write-out is taken. The visit starts at
the first edge at which ``cfg_flush`` reads high, ``evict_ready`` is already
low, no write is held and every write-out of an earlier flush is answered.
While ``cfg_enable`` is high, ``evict_ready`` falls only after the edge at
which ``cfg_flush`` first reads high, so the visit starts one edge later.
``sts_idle`` is registered: it rises at the edge after the one that visits
the last slot, or two edges after the edge that takes the last response
(``desc_rsp_valid``) if that is later, and falls at the first edge at which
``cfg_flush`` reads low. With no tile open or closing, no update
outstanding and no write offered, it therefore rises ``SLOTS`` + 1 = 29
cycles after the edge at which ``cfg_flush`` first reads high, or ``SLOTS`` =
28 cycles while ``cfg_enable`` is low.

Descriptors
-----------

The table at the top holds 2,048 descriptors, direct mapped by tile number:
bank ``T[2:0]``, row ``T[10:3]``, tag ``T[23:11]``.

Descriptor in memory
~~~~~~~~~~~~~~~~~~~~

Descriptor ``T`` lies at byte address ``64 * DESC_BASE + 4 * T``, that is on
line ``DESC_BASE + T[23:4]``, bytes ``4 * T[3:0]`` to ``4 * T[3:0] + 3``.

========  ===============================================
Bits      Field
========  ===============================================
[3:0]     Live plane count, 0 to 8
[5:4]     State (1 closed, 2 flushed, 3 forced)
[7:6]     Zero
[31:8]    Tile number ``T``
========  ===============================================

Table entry
~~~~~~~~~~~

Each row of each bank holds one 39-bit SEC-DED code word in bits [38:0]; bits
[63:39] are written as zero. Bits [31:0] of the code word are the entry and
bits [38:32] its check bits, so that any single flipped bit among the 39 is
corrected and any two are detected.

========  ===============================================
Bits      Field
========  ===============================================
[12:0]    Tag, ``T[23:11]``
[13]      Valid
[14]      Dirty
[18:15]   Live plane count
[20:19]   State
[31:21]   Zero
========  ===============================================

Update
~~~~~~

An update of tile ``T`` with count ``L`` and state ``S`` reads entry ``T``,
checks it and writes it back as valid, dirty, with ``L`` and ``S``.

============================  ============================================  ================
Entry read                    Action                                        Response
============================  ============================================  ================
No error, valid, tag equal    Overwrite                                     ``HIT`` (0)
No error, otherwise           Replace; write back the old entry if valid    ``MISS`` (1)
                              and dirty
One bit in error              Correct, then as above                        ``CORRECTED`` (2)
Two bits in error             Replace with no write-back; latch bank and    ``UNCORRECTABLE``
                              row in ``ECC_ERROR`` and count it             (3)
============================  ============================================  ================

A written-back descriptor carries the tile number made from its own tag, bank
and row. Two updates to one entry, from one slice or from two, take effect in
the order in which the table accepts them, and the later one wins. The table
accepts requests round-robin among the slices, so between slices the order is
free. An update never reads the value from before an earlier accepted update
of the same entry.

Write-backs go through a write-combining buffer of 64-byte lines. A line leaves
when its entry is needed for another line, or at a flush. A later write-back
of one descriptor overwrites an earlier one still in the buffer, and lines
leave in the order in which they were opened. A line takes its address from
``DESC_BASE`` when it opens, and a later write-back of its group of 16
descriptors joins it at that address, even after ``DESC_BASE`` has changed.
Combining serves tiles that stream in order; with
scattered tile numbers each write-back takes a beat of its own.

Victims wait for the write-back buffer in a queue of five. The table chooses
a new update only while the waiting victims and the updates already past the
choice number fewer than five, so a victim is never lost while ``fab_ready`` is
low. That wait is back-pressure from the fabric and lies outside the
seven-cycle bound below.

While ``BASE_VALID`` is clear in the core (after a reset of either domain,
until ``DESC_BASE`` is written) the table starts no update. Descriptor traffic
and, once their slots run out, the eviction ports stall without loss. A port
also stalls at a write or close to an open tile while a write-out of a flush
that a ring reset abandoned is unanswered (section Flush).

Partition-to-table protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block each slice sends updates on ``desc_req_*`` and receives
``desc_rsp_*``. A slice may have at most four updates outstanding. It starts
with no credit, gains one for each cycle in which ``desc_rsp_credit`` is high,
and spends one for each cycle in which ``desc_req_valid`` is high. The table
returns a credit with every response, and grants the first four after the
sweep that follows a core reset. Responses to one slice come in the order of
its requests and carry the request's slot number.

Without contention (no other update chosen in the same cycle, no bank write
stall) a response reaches the slice's ``desc_rsp_valid`` at most seven cycles
after its request leaves ``desc_req_valid``.

Register ring
-------------

The ring carries 48-bit flits on valid/ready on ``ring_clk``, one register
stage behind ``ring_in_*`` and one ahead of ``ring_out_*``.

========  =====================================================================
Bits      Field
========  =====================================================================
[47:46]   Kind: 0 read request, 1 write request, 2 read response, 3 write response
[45:40]   Requests: hop count. Responses: bit 40 is set for an unmapped address
[39:32]   Register address
[31:0]    Write data, or read data in a read response
========  =====================================================================

Nodes need no strap. A node takes a request whose hop count is zero, and
passes a request with a non-zero hop count on with the count decreased by
one. A taken request leaves as its response, with the same address, in place
of the request. Responses pass unchanged. Flits leave in the order in which
they arrive. A read request's data field is ignored, and a write response
returns the written data.

Registers
~~~~~~~~~

All registers lie in the ring domain and are reset by ``ring_rst_n``, except
that counters come from the core and are reset by ``rst_n``.

=========  ===================  ======  ==============================================================
Address    Name                 Access  Content
=========  ===================  ======  ==============================================================
0x00       ``ID``               RO      0x464D4302
0x01       ``CTRL``             RW      bit 0 ``ENABLE`` (reset 1). While 0 the eviction ports hold
                                        ready low; tiles already closing still finish.
0x02       ``FLUSH``            RW      Write with bit 0 set to request a flush. Read: bit 0 ``DONE``,
                                        bit 1 ``ABORTED``, bit 2 ``PENDING``. Reset 0.
0x03       ``DESC_BASE``        RW      bits [26:0] line address of descriptor 0. A write sets
                                        ``BASE_VALID``. Reset 0.
0x04       ``STATUS``           RO      bit 0 ``BASE_VALID``, bit 1 ``CORE_READY`` (core out of reset,
                                        sweep done, configuration delivered)
0x05       ``ECC_INJECT_LO``    RW      Flip mask, code word bits [31:0]. Reset 0.
0x06       ``ECC_INJECT_HI``    RW      bits [6:0] flip mask, code word bits [38:32]; bit 31 ``ARM``.
                                        Writing ``ARM`` = 1 arms the injection; it reads 1 until the
                                        table has applied the mask to its next entry write, that of an
                                        update or of a flush's sweep. Reset 0.
0x07       ``ECC_ERROR``        RO      bit 31 valid, [26:24] bank, [23:16] row of the first
                                        uncorrectable entry; [15:0] count of uncorrectable entries
0x08       ``ECC_CORRECTED``    RO      [15:0] count of corrected entries
0x09       ``WRITEBACKS``       RO      [15:0] count of descriptors written back
0x10+N     ``SLICE_DROPPED``    RO      [15:0] writes dropped by slice N
0x14+N     ``SLICE_FORCED``     RO      [15:0] tiles closed by force in slice N
0x18+N     ``SLICE_CLOSED``     RO      [15:0] descriptor updates sent by slice N, for closes and for
                                        flush write-outs of open tiles
=========  ===================  ======  ==============================================================

Bits not listed in a register read as zero, and a read of an unmapped
address returns zero data. Writes to read-only and unmapped addresses change
nothing. The two error
counts, ``ECC_ERROR`` [15:0] and ``ECC_CORRECTED``, stop at 0xFFFF, so a count
that has passed 65,535 reads 0xFFFF and never a small number. ``WRITEBACKS``
and the ``SLICE_*`` counters wrap from 0xFFFF to 0, because software takes
their differences. A core reset clears every counter and the whole of
``ECC_ERROR``, its valid bit, bank and row included. The table checks one
entry at most in a cycle, and an entry is either corrected or uncorrectable,
so the two error counts never step in the same cycle. ``ID`` 0x464D4301
belongs to the earlier release, in which every counter wraps.
``WRITEBACKS`` counts every descriptor that enters the write-back buffer,
flush write-backs included. A core reset clears ``ARM``, and an ``ARM`` write
taken while the core is in reset, or at one of the first four ``ring_clk``
edges after ``rst_n`` rises, may be ignored (one taken later never is). The
sweep after a core reset takes no mask. Writing ``ARM`` again while it reads 1
changes only the mask, and whether the old or the new mask is applied is free.
An update that takes its entry from an update still in flight never sees an
injected flip, so it answers ``HIT`` or ``MISS``.
Counters and ``ECC_ERROR`` are shadow copies refreshed from the core at least
every 64 ring cycles, so a read at least 64 ring cycles after the core has gone
quiet shows the final values. After a ring reset alone they read zero until
their copies are refreshed, at most 64 ``ring_clk`` cycles after ``ring_rst_n``
rises.

Flush
-----

A flush is a barrier. It may be requested at any time, also while a tile is in
mid-eviction. In order:

1. The eviction ports hold ready low.
2. Every slice handles the writes that it has taken and writes out its closing
   tiles. It writes out each open tile, as a close would, with state
   ``FLUSHED``, and keeps the tile open. It then waits for all its descriptor
   responses.
3. The table writes back every valid, dirty entry and marks it clean, then
   empties the write-combining buffer. The sweep checks each entry as an
   update does. A single error is corrected, counted in ``ECC_CORRECTED`` and
   written back corrected if the entry is dirty. An uncorrectable entry is
   counted and latched in ``ECC_ERROR`` and cleared, with no write-back.
4. ``DONE`` rises once the fabric has accepted the last beat.

Then the eviction ports open again. When ``DONE`` rises, the writes that the
eviction ports took before they held ready low are in memory with their
descriptors: a closed tile whole, and an open tile as its mask then stands
(the mask renumbered and the planes that it points at, with state
``FLUSHED``). Which writes after the ``FLUSH`` write still get in before ready
falls is free. A tile that was open stays open. Later writes merge into it,
and its close writes it whole with its own state, so ``FLUSHED`` in memory
marks a tile that was still open at a flush.

A read of ``FLUSH`` just after a flush request never returns the previous
flush's ``DONE``: the write clears ``DONE`` at once. A flush request while a
flush is under way is remembered as one waiting flush, and ``DONE`` stays low
until the waiting flush has finished as well. A core reset during a flush ends
it with ``DONE`` and ``ABORTED`` set. The configuration resent after a reset
never starts a flush.

``PENDING`` reads 1 while a flush is running or waiting. A flush requested
before ``DESC_BASE`` has been written waits for it, also one written as the
first flit after a ring reset. A ``FLUSH`` write taken while the core is in
reset ends at once with ``DONE`` and ``ABORTED``, and one taken at one of the
first four ``ring_clk`` edges after ``rst_n`` rises may still do so (one taken
later never does). A ring reset alone aborts nothing. A ring reset during a
flush abandons it in the core: the eviction ports open again, and a table
sweep already started runs to its end once ``DESC_BASE`` has been written
again. Until every write-out of the abandoned flush has been answered, a write
or close to an open tile waits, and so does a forced close, and the next flush
starts its write-outs only after that.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block. Each must be held low for at least 20 ns (five ``ring_clk`` periods).
That covers a two-stage synchronizer of the other domain's clock, assertion
included, plus one cycle in reset on each side of the bridge.

==============  ================================================================
Reset           Effect
==============  ================================================================
``rst_n``       Every slice, the table, the fabric merge and the core half of
                the bridge are cleared: open tiles, buffered sectors,
                descriptors and counters are lost. The eviction ports and
                ``fab_valid`` go low at once. The ring half of the bridge is
                cleared too, one to three ``ring_clk`` edges later. The ring
                keeps its registers, and a flush under way ends as aborted,
                together with a waiting one.
``ring_rst_n``  The ring node, the registers and the ring half of the bridge
                are cleared. ``ring_in_ready`` and ``ring_out_valid`` go low at
                once. The core half of the bridge is cleared one to three
                ``clk`` edges later, and the core's configuration returns to
                ``ENABLE`` = 1, ``BASE_VALID`` = 0. Core traffic goes on, and
                descriptor updates wait for ``DESC_BASE``. A flush under way in
                the core is abandoned as section Flush describes, and its done
                is not reported, since the ring's ``FLUSH`` register starts
                from reset.
==============  ================================================================

Once both domains are out of reset the bridge sends the ring's whole
configuration to the core once. After ``rst_n`` rises the eviction ports may
take writes four cycles later. The table sweeps all rows to invalid and
grants the slices their credits at most 270 ``clk`` cycles after ``rst_n``
rises. ``ring_in_ready`` rises at most four ``ring_clk`` cycles after
``ring_rst_n`` rises.

Throughput
----------

Each slice sustains one accepted eviction write every three cycles, counted
from its first to its last accepted write, under this workload: all four
slices saturated, tiles of a mask and one to four live planes, the mask in one
to three partial writes and each plane in one or two, more than 2,048 distinct
tiles streaming so that the table runs warm with dirty victims, and
``fab_ready`` always high.

The counts are drawn at random across those ranges. A stream in which every
tile takes the fewest writes that the ranges allow for its sectors (one mask
write and one write to each of two planes) needs close to the whole fabric
port, so the three-cycle target does not cover it and the port bounds it
instead. Such a tile is three writes and two beats, because sectors 0 and 1
share a line and sector 2 goes alone. The merge serves its five sources
round-robin, so a slice that always has a beat waiting gets at least one beat
in every five cycles. With all four slices saturated, each slice must
therefore take at most 5 x 2 / 3 = 3.33 cycles per write. The port cannot
carry the stream faster than 4 x 2 / 3 = 2.67 cycles per write, and
descriptor write-backs take a little more. The bench run ``min_tiles`` streams
such tiles in order on all four slices and checks the 3.33 bound. It measured
2.831 cycles per write (``make bench``).

A stream of tiles that send only their mask, on all four slices at once, is
bound by the fabric port: one beat per cycle shared by four slices gives four
cycles per sector, and 4.25 when every update also writes back a dirty victim
and the write-backs combine (16 to a beat). The bench run ``mask_only``
checks both bounds.
