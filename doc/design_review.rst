Burrow-FMC design review
========================

Before any design work, the plan of the block was reviewed by engineers who
had no part in it and had only the requirements and the plan to go on. They
worked concrete cases through it step by step (areas and pins against the
floorplan, budgets across boundaries and corners, the clock and power plans and
the design's own hazards), and each finding below comes with the case that
fails. Every fix is now part of the Burrow-FMC specification and the
Burrow-FMC interface.

The last column names the testbench run that covers each case, or the model or
flow check where a run cannot.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All four slices stream tiles of a mask and one plane at full rate into
       a warm table, so every update evicts a dirty victim. With each 4-byte
       write-back sent as a whole beat, the fabric port needs 1.33 beats a
       cycle and ``cycles_per_sector`` reads 4.0.
     - serious
     - Write-backs collect in a write-combining buffer of 64-byte lines. The
       fabric budget is counted per tile, lone sectors and write-backs
       included, and the mask-only stream is stated as a limit of four
       cycles per sector.
     - workload (more than 2,048 tiles, dirty victims, at most 3.0 cycles per
       sector), mask_only
   * - R2
     - An update reads bank 3 at edge 2 and writes it at edge 5. A second
       update to bank 3, three cycles later, reads it at that same edge on the
       single-ported macro, so a false hit or a lost victim follows.
     - serious
     - The round-robin at edge 2 skips a request whose bank is being written
       in that edge.
     - Table pipeline model, hazards (updates to one bank three cycles
       apart, against the reference model)
   * - R3
     - A full mask write, a plane write and a partial mask write to one tile
       on consecutive cycles. The third read the macro in the cycle the first
       wrote it, merged onto old pointers, and one count wrapped to 127.
     - serious
     - Every merge or egress read is compared by row with every write in the
       pipeline or waiting for the port, and takes the youngest match.
     - hazards (that sequence, and a closing mask write followed at once
       by its egress read)
   * - R4
     - A closing mask write in the first cycle after ``rst_n`` rises. Its
       update reached the table while the table was still sweeping its rows,
       and the response took about 250 cycles against the bound of seven.
     - serious
     - Credits start at zero and are granted when the sweep ends. The
       wake-up time is stated (270 cycles).
     - resets (an access in the first cycle after each reset), workload
       (update bound monitor active from reset)
   * - R5
     - The partition core was sized from synthesized area. Scan, the clock
       tree, repair and hold buffers at the SRAM inputs add 8 to 24 %, which
       would place the partition at 55 to 60 % instead of 52 %.
     - minor
     - The core is sized from the expected placed area (115 x 115 um) and
       sized again after the first placement.
     - The utilization script on the first placed partition, with its record
       in runs/
   * - R6
     - Every slot open and a new tile arriving. The oldest tile was closed by
       force while still being written, and its later writes opened a second
       copy that overwrote the first in memory with pointer 15 and zero
       planes. Throughput depended on ``SLOTS``.
     - serious
     - The render cache keeps at most 16 tiles open per slice, and a new tile
       waits for a closing slot. A forced close happens only when that
       contract is broken, and is flagged in the descriptor state and counted.
     - open_limit (16 open tiles per slice, no split and no hang), then a
       run past the contract (``FORCED`` state and ``SLICE_FORCED``)
   * - R7
     - A flush in mid-traffic. The table's write-back sweep passed row 8
       before slice 0 closed a tile that maps there, so done rose while that
       descriptor was still only in the table.
     - serious
     - The flush is a barrier. Eviction stops, every closing and open tile
       is written out and every response returns before the table's sweep
       and the buffer drain, and done waits for the fabric to take the last
       beat.
     - flush (every closed tile's descriptor in memory when ``DONE`` is read)
   * - R8
     - A reset of one domain alone. Configuration crossed only when the ring
       wrote a register, so after either reset the core and the ring held
       different values.
     - serious
     - Once both domains are out of reset, the bridge sends the ring's whole
       configuration once, and the core runs on reset values until it lands.
     - resets (each reset alone in mid-traffic, write-backs checked against
       ``DESC_BASE``)
   * - R9
     - ``ring_rst_n`` asserted 30 ps before a ``clk`` edge cleared the core
       half of the bridge in mid-cycle, while the logic reading it ran on. A
       metastable enable or a torn base could drop a sector or misdirect a
       write-back.
     - serious
     - Each foreign reset enters the other half of the bridge through its own
       synchronizer, assertion included.
     - reset_sweep (each reset in every cycle of a configuration and a status
       transfer, from random start states), clock-domain crossing check
   * - R10
     - Flush done was kept in the status shadow, so a read just after a new
       flush returned the previous flush's done.
     - serious
     - Done belongs to the ring side and is cleared by the flush write.
     - flush (a flush written and ``FLUSH`` read on the next flit, twice in a
       row)
   * - R11
     - A write to sector 9 of slot 3 landed in row 36, which is slot 4's mask,
       and sector 15 of slot 27 wrapped to row 2.
     - serious
     - Writes to sectors 9 to 15 are dropped whole and counted, and their
       ``last`` is ignored.
     - drops (such writes mixed into traffic, neighbouring tiles and
       ``SLICE_DROPPED`` checked)
   * - R12
     - A double error in a dirty entry, one bit in the tag. Written back, it
       overwrote another tile's descriptor at an address built from the bad
       tag, and only the requesting slice heard of it.
     - serious
     - An uncorrectable entry is a miss with no write-back, latched with a
       count in ``ECC_ERROR``. A ring register flips chosen bits of the next
       table write.
     - ecc (single errors corrected and counted, double errors with no
       write-back and the error register set)
   * - R13
     - A write with every byte enable low opened a tile that was not open,
       and its close wrote pointer 15 and a plane count of 0 over the tile in
       memory.
     - minor
     - Such a write is dropped and counted unless it closes an open tile.
     - drops (empty writes to open and unopened tiles)

Second review
-------------

The decisions made after the first review (the ``BASE_VALID`` gate and the
flush rules) changed the architecture, so they were reviewed again in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - A ring reset alone returns the core to a descriptor base of zero, and
       the table goes on writing victims back to address zero until software
       writes ``DESC_BASE`` again.
     - serious
     - ``BASE_VALID`` clears with the ring reset, and the table starts no
       update while it is clear. Updates and then the eviction ports stall
       without loss.
     - resets (ring reset alone in mid-traffic, no write-back before
       ``DESC_BASE``)
   * - S2
     - A one-bit flush sequence number. With a flush under way and two more
       requested, the number returns to the first flush's value, so its done
       sets ``DONE`` while the newest flush has not run.
     - serious
     - One flush runs at a time and one more may wait. ``DONE`` stays low
       until the waiting flush has finished.
     - flush (three flush writes in a row, ``PENDING`` and ``DONE`` checked)
   * - S3
     - A core reset during a flush. The core forgets the flush and never
       reports its end, so ``DONE`` stays low for ever, and the resent
       configuration could start the flush again.
     - serious
     - The flush ends with ``DONE`` and ``ABORTED`` set. The resent
       configuration never starts a flush.
     - resets, flush (core reset in each step of a flush)
   * - S4
     - The top's share of the IR-drop limit, measured with no load for the
       partitions, would pass while their current is missing.
     - minor
     - No change needed. The sign-off command loads each hardened partition
       at its supply pins with its own run's power, which includes its four
       SRAMs at 5 mW each.
     - Static IR check at each level

Third review
------------

Release 1.6 changed the architecture in four places: a flush writes out open
tiles and leaves them open, the table's victim queue has five places, the
write-back buffer has six lines, and the bridge's synchronizers of the other
domain's reset no longer clear with their own reset. These were reviewed in
the same way, first on an earlier version of the flush change (T1 to T4) and
then on the version that was laid out (T5 to T7).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - A quiet open tile, and a write to one of its planes taken at the edge
       at which ``cfg_flush`` first reads high. The flush wrote the tile out
       before that write and again after it, so the slice sent two updates.
     - minor
     - Write-outs start only once ready is low, so the write is in the port
       buffer and is handled first.
     - flush_edge (a new tile's write taken at that edge)
   * - T2
     - A ring reset abandons a flush while a write-out is unanswered, and
       ``BASE_VALID`` is clear. A write to the open tile waits with slots
       free, where the documents said the ports stall only once slots run
       out.
     - minor
     - The wait is kept, and the interface states it (sections "Update" and
       "Flush").
     - none; the documents only
   * - T3
     - The same abandoned flush with its table sweep started. The sweep
       waits for ``DESC_BASE``, where the interface said it runs to its end.
     - minor
     - The interface states that it ends once ``DESC_BASE`` has been written
       again.
     - none; the documents only
   * - T4
     - The interface named a bench run for the victim bound that does not
       exist.
     - minor
     - The interface names ``mask_only``, which checks both bounds.
     - mask_only
   * - T5
     - A core reset alone, and an ``ARM`` or ``FLUSH`` write taken at the
       third ``ring_clk`` edge after ``rst_n`` rises. It was lost at 4 of 11
       clock phases, where the interface said only writes before that edge
       could be.
     - minor
     - The interface gives the window as the first four ``ring_clk`` edges,
       one edge more for a synchronizer that resolves late.
     - none; the window's edge is not tested
   * - T6
     - An open tile whose plane was written before its mask points at it.
       The flush's write-out carries only what the mask points at, where the
       interface said every write taken before the flush is in memory at
       ``DONE``.
     - minor
     - The interface states that an open tile is written as its mask then
       stands.
     - none; the documents only
   * - T7
     - The specification gave the write-back buffer eight lines, the RTL six.
     - minor
     - The specification says six. Six lines give 15.7 to 15.9 descriptors a
       beat for staggers of 1 to 12 tiles between the slices' streams.
     - mask_only (a stagger of four tiles)
