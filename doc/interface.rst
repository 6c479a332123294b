Ocala-RXBF interface
====================

This document gives what is seen at the pins and registers of
``rxbf_cluster`` and of its hardened tile ``rxbf_tile``. Operation is
described in the specification.

Cluster ports
-------------

=================  ====  ======  ========  =======================================
port               dir   width   clock     meaning
=================  ====  ======  ========  =======================================
``clk``            in    1                 core clock, 900 MHz
``rst_n``          in    1       clk       core reset, synchronous, active low
``smp_valid``      in    1       clk       sample offered
``smp_ready``      out   1       clk       sample accepted when both are high
``smp_first``      in    1       clk       sample is channel 0 of a frame
``smp_data``       in    32      clk       Q in 31:16, I in 15:0, Q1.15
``beam_valid``     out   1       clk       beam offered
``beam_ready``     in    1       clk       beam taken when both are high
``beam_data``      out   64      clk       see below
``cfg_clk``        in    1                 configuration clock, 100 MHz
``cfg_rst_n``      in    1       cfg_clk   configuration reset, active low
``cfg_req``        in    1       cfg_clk   request, four-phase
``cfg_write``      in    1       cfg_clk   1 for a write
``cfg_addr``       in    16      cfg_clk   byte address
``cfg_wdata``      in    32      cfg_clk   write data
``cfg_ack``        out   1       cfg_clk   acknowledge, four-phase
``cfg_rdata``      out   32      cfg_clk   read data, valid with ``cfg_ack``
``cfg_error``      out   1       cfg_clk   access refused, valid with ``cfg_ack``
``scan_en``        in    1       both      scan shift enable
``scan_in``        in    9       both      chain inputs
``scan_out``       out   9       both      chain outputs
=================  ====  ======  ========  =======================================

``beam_data`` holds I in 23:0 and Q in 47:24, each a saturated two's
complement value, the beam number in 49:48 and the low 14 bits of the frame
number in 63:50.

Both valid/ready ports transfer on an edge at which valid and ready are both
high. A sender holds valid and data until the transfer. The receiver may
change ready at any time.

The register port is a four-phase handshake. The host raises ``cfg_req``
with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them
until ``cfg_ack`` rises. ``cfg_rdata`` and ``cfg_error`` are valid while
``cfg_ack`` is high. The host then drops ``cfg_req``, the port drops
``cfg_ack``, and only then may the host raise the next request.

Registers
---------

Addresses are byte addresses of 32-bit words. Bits not listed read as zero
and are ignored on writes.

============  ===========  ======  ==============================================
address       name         access  contents
============  ===========  ======  ==============================================
``0x0000``    CTRL         RW      bit 0 RUN
``0x0004``    STATUS       R, W1C  bit 0 STOPPED, bit 1 FRAMING_ERROR (write 1
                                   to clear), bit 2 WAITING, bit 3 DRAINING
``0x0008``    FRAMES       R       frames accepted since the last start
``0x000C``    BEAMS        R       beams written to the output FIFO since the
                                   last start
``0x0010``    ID           R       ``0x52584246``
``0x1TE0``    LOOP         W       tile T, loop-store entry E, lane 0: the
                                   instruction
``0x1T04``    OFFSET       W       tile T (lane 1): start offset in bits 4:0
``0x2TEL``    RF           W       tile T, register-file entry E, lane L/4:
                                   0 for bits 31:0, 1 for 63:32, 2 for 79:64
                                   (from ``cfg_wdata[15:0]``)
``0x3xE0``    LOOP_ALL     W       as LOOP, written to all 16 tiles
``0x3x04``    OFFSET_ALL   W       as OFFSET, written to all 16 tiles
============  ===========  ======  ==============================================

In the tile regions ``cfg_addr`` is ``{region[3:0], tile[3:0], entry[3:0],
lane[1:0], 2'b00}``. The entry field of OFFSET is ignored.

An access is refused (``cfg_ack`` with ``cfg_error`` high, nothing changed,
``cfg_rdata`` zero) when

* ``cfg_addr[1:0]`` is not zero, or the address is not in the table,
* it is a read of a tile region, or a write to FRAMES, BEAMS or ID,
* it is a lane the region does not have (LOOP lanes 2 and 3, RF lane 3),
* it writes a tile region while the sequencer is not STOPPED.

A refused write to a tile is acknowledged with the error and is never applied
later, so the host must stop the cluster and write again.

A few register details follow from the sequencer.

* FRAMES counts a frame when its channel 63 is injected. FRAMES and BEAMS
  clear on the start edge and keep the last run's values while stopped.
  Both wrap at 2^32.
* STATUS.STOPPED is set once the sequencer is in STOPPED and the cluster is
  frozen. Tile writes are accepted only then. For two cycles after a drain
  ends, bits 3:0 of STATUS read zero.
* A framing error and a write-1-to-clear on the same edge leave the error
  set. A core reset clears it.
* An accepted write returns ``cfg_rdata`` zero.
* After ``cfg_rst_n`` the host must drop ``cfg_req`` before its next request
  is taken, so a request held through the reset is never taken twice.

Tile ports
----------

Every tile pin is on the tile's east edge, facing the spine.

==================  ====  =====  ===============================================
port                dir   width  meaning
==================  ====  =====  ===============================================
``clk``             in    1      core clock
``rst_n``           in    1      stage-2 copy of the core reset
``ring_in``         in    80     the word in the previous stop, ``S_(k-1)``
``ring_out``        out   80     word to inject, from a tile register
``ring_inject``     out   1      inject on the next edge, from a tile register
``ctl_stall``       in    1      stage-1 stall, registered again in the tile
``ctl_start``       in    1      stage-1 start, registered again in the tile
``wr_en``           in    1      configuration write to this tile
``wr_target``       in    1      0 register file, 1 loop store
``wr_addr``         in    4      entry
``wr_lane``         in    2      lane, as in the RF and LOOP registers
``wr_data``         in    32     write data
``scan_en``         in    1      scan shift enable
``scan_in``         in    4      chain inputs
``scan_out``        out   4      chain outputs
==================  ====  =====  ===============================================

A configuration write with ``wr_target`` 1 writes the instruction at
``wr_addr`` for lane 0 and the start offset (``wr_data[4:0]``) for lane 1.
With ``wr_target`` 0 it writes the lane of register-file entry ``wr_addr``.
Configuration writes are applied whether the tile is frozen or not.

Instruction
-----------

==========  =========  ========================================================
bits        field      meaning
==========  =========  ========================================================
31:29       OP         0 NOP, 1 MACZ, 2 MAC, 3 ROT, 4 STORE, 5 to 7 as NOP
28          PICK       capture the word replaced at the stop into entry D
27          INJECT     inject entry C into the stop
26          BASE       at period 0 the weight is entry C lane CLANE
25          CLANE      lane of entry C used as the base weight
24:23       AMOD       modifier of A
22:19       A          read port A: multiplicand (lane 0)
18:15       B          read port B: weight (lane 0) and step (lane 1)
14:13       CMOD       modifier of C
12:9        C          read port C: inject word or base weight
8:7         DMOD       modifier of D
6:3         D          write address for PICK, ROT and STORE
2:0                    reserved, write zero
==========  =========  ========================================================

The modifiers and operations are defined in the specification.

Where requests meet
-------------------

=============================================  ===============================
case                                           outcome
=============================================  ===============================
two register-file writes to one entry on one   write port 1 (ROT, STORE) wins
edge                                           on the lanes both write; other
                                               lanes take their own writer
read of an entry on the edge it is written     the old value
configuration write and a pick on one edge     the configuration write; a pick
                                               cannot be in flight while the
                                               tile is writable
inject and pass at a stop                      the inject wins
freeze and inject or pass at a stop            the stop keeps its word
configuration write while running              refused with ``cfg_error``
register request during core reset             not performed; performed once
                                               after the reset ends
register request when ``cfg_rst_n`` asserts    performed once or not at all;
                                               no acknowledge for it reaches
                                               the host
acknowledge of a request performed before a    may still reach the host during
core reset                                     the reset
``RUN`` set and cleared while waiting          back to STOPPED, no beam
``RUN`` cleared mid-frame                      the frame completes, then the
                                               drain
``RUN`` cleared with the input quiet at a      the drain starts at once
frame boundary
``RUN`` cleared near a frame boundary          the run ends at that boundary
                                               or at the next, and FRAMES
                                               tells which
``RUN`` cleared after the first samples of a   the frame completes or its
new frame have arrived                         samples are flushed, and
                                               FRAMES tells which
``RUN`` set again while the sequencer drains   the drain completes and the
                                               sequencer goes on to WAIT, so
                                               STATUS may pass from DRAINING
                                               to WAITING without STOPPED
frame start in the ingest while the output     the sequencer stays in WAIT
FIFO is full                                   until there is room, then
                                               starts
misplaced or missing ``smp_first``             FRAMING_ERROR set, sample kept
                                               at its counted channel
=============================================  ===============================

Resets
------

==================  ================================================================
reset               effect
==================  ================================================================
``rst_n``           sequencer to STOPPED, CTRL.RUN cleared, ingest and output FIFOs
                    emptied, counters cleared, tile loop counters and pipeline
                    valid bits cleared. Register-file, loop-store and start-offset
                    contents are kept. The ``cfg_clk`` side is not affected.
                    STATUS reads STOPPED from the first access after the reset.
``cfg_rst_n``       the ``cfg_clk`` side and the core-side handshake registers
                    return to idle, and ``cfg_ack`` and ``cfg_error`` fall.
                    ``cfg_rdata`` is a datapath register and keeps its
                    value. CTRL, STATUS, the
                    sequencer and the tiles are not affected.
==================  ================================================================

The data ports follow a core reset edge by edge. We call edge 1 the first
``clk`` edge at which ``rst_n`` is sampled low, and edge R the first edge at
which it is sampled high again, so R is 2 for a reset of one cycle. The
control registers behind both ports are reset on edges 3 to R + 1. A port is
closed after an edge when its ``smp_ready`` or ``beam_valid`` is low after
that edge, and no transfer takes place on the next edge.

==============  ==================  ============================
port            closed after edges  may reopen at the earliest
                                    after edge
==============  ==================  ============================
``smp_ready``   1 to R + 1          R + 2
``beam_valid``  2 to R + 1          R + 2
==============  ==================  ============================

The sample port is beside the pin and closes on edge 1. A sample taken on
edge 1 belongs to the aborted run and gives no beam. The beam port is at the
south edge, across the die from the pin, and is closed from the first reset
stage so that no path runs from the pin to it in one cycle. It therefore
closes one edge later. On edge 1 it works as usual: a beam taken on edge 1
is delivered, and the next beam may be offered after it. A beam that was
offered before edge 2 and is taken on edge 2 is delivered as well. A beam
still waiting after edge 2 is withdrawn and lost with the output FIFO. This
is the only case in which ``beam_valid`` falls without a transfer.

A reset of one cycle runs as below. Neither port can transfer on edge 3,
where the control registers are reset, or on edge 4.

=========================  ========  ========  ========  ========
edge                       1         2         3         4
=========================  ========  ========  ========  ========
``rst_n`` sampled          low       high      high      high
control registers                              reset
``smp_ready`` after it     low       low       low       may rise
``beam_valid`` after it    as usual  low       low       may rise
=========================  ========  ========  ========  ========

After a core reset the cluster is STOPPED, so ``smp_ready`` rises only once
RUN is set, and ``beam_valid`` only with the first beam of a new run.

At power-up the port registers hold arbitrary values until the first core
reset closes the ports. ``smp_ready`` is defined after edge 1 of that reset,
and ``beam_valid`` and ``beam_data`` after edge 2. A beam port transfer on
edge 1 or 2 of the first reset carries no beam, and the image processor must
ignore it.

Scan
----

Scan is full scan with muxed scan flops, inserted after synthesis. With
``scan_en`` high every flop shifts from its scan input, and every clock gate
is open. Every scan flop drives the chain from its inverting output, so a bit
arrives at ``scan_out`` inverted once for each flop it passed, and a lockup
latch does not invert.

=========  ===========  ==========================================================
chain      clock        cells, from ``scan_in`` to ``scan_out``
=========  ===========  ==========================================================
tile 0-3   ``clk``      about 698 flops each, ordered by location in bands from
                        the south edge of the tile
0 to 3     ``clk``      335 to 343 top flops, then chain c of tiles 0 to 7, with a
                        lockup latch ahead of each tile (5,919 shift cycles)
4 to 7     ``clk``      335 to 343 top flops, then chain c-4 of tiles 15 to 8,
                        with a lockup latch ahead of each tile (5,919 cycles)
8          ``cfg_clk``  the 87 ``cfg_clk`` flops of the register port
=========  ===========  ==========================================================

The exact order and inversion of every cell are written by the flow to
``scan_chains.txt`` beside each level's placed database. No chain ends on the
first stage of a synchronizer.
