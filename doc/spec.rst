Ocala-RXBF specification
========================

Ocala-RXBF is the receive beamforming cluster of a handheld ultrasound SoC.
The front end delivers complex baseband samples of 64 receive channels, with
coarse delays already applied. The cluster applies fine phase steering and
apodization to every channel and sums across the aperture, giving four beams
for each frame of 64 samples. It is built on ASAP7 and runs at 900 MHz.

The cluster ``rxbf_cluster`` holds sixteen identical DSP tiles (``rxbf_tile``,
instances ``u_tile_0`` to ``u_tile_15``) and a spine. The spine carries a ring
of 17 stops, one per tile and one of its own, each holding an 80-bit word that
moves one stop per cycle. It also holds the sample ingest, the sequencer with
the global stall, the beam adder and output, and the register port. The
interface at the pins and the register map are in the interface document.

Numbers
-------

================================  ==============================================
Samples, weights, steps           Q1.15, two's complement, I in 15:0, Q in 31:16
Product of two Q1.15 values        Q2.30, 33 bits signed
Tile accumulators                  two, 40 bits (I and Q)
Beam adder accumulator             40 bits complex, wraps modulo 2^40
Weight update                      Q2.30 to Q1.15: round off 15 bits, saturate
Beam                               40 bits to 24 bits: round off 16 bits, saturate
================================  ==============================================

Both roundings are round to nearest, ties to even (RNE). For a value ``x``
with ``s`` bits dropped, the result is ``floor(x / 2^s)`` plus one when the
dropped fraction is above one half, or exactly one half with the kept part
odd. Saturation then clamps to the signed range of the output width (16 bits
gives -32768 to 32767, 24 bits gives -8388608 to 8388607). The I and Q parts
are rounded and saturated independently.

A complex product ``(a + jb)(c + jd)`` has real part ``ac - bd`` and imaginary
part ``ad + bc``, computed exactly. With ``MULTIPLIERS = 3`` the tile uses
``k1 = c(a + b)``, ``k2 = a(d - c)``, ``k3 = b(c + d)``, real ``k1 - k3`` and
imaginary ``k1 + k2``, whose multipliers take the 17-bit pre-sums. The
results are identical.

Ring words
~~~~~~~~~~

A sample word is ``{48'b0, Q[15:0], I[15:0]}``, as it arrives on
``smp_data``. A partial word is ``{Q[39:0], I[39:0]}``. A register-file entry
has the same 80 bits, used in lanes: lane 0 is bits 31:0, lane 1 bits 63:32
and lane 2 bits 79:64. A weight, step or sample is one complex Q1.15 value in
a 32-bit lane (I in the low half).

Ring and schedule
-----------------

Stop ``k`` (0 to 15) belongs to tile ``k`` and stop 16 to the spine. Each
stop has an 80-bit register ``S_k``. On every active edge

* ``S_k`` keeps its value while the cluster is frozen,
* otherwise it loads the tile's ``ring_out`` when the tile's ``ring_inject``
  is set,
* otherwise it loads ``S_(k-1)``, with ``S_(-1)`` meaning ``S_16``.

Tile ``k`` sees ``S_(k-1)`` on ``ring_in``. This is the word that its inject
replaces, so a tile can take a word and put another in its place on the same
edge (a swap). Stop 16 always injects: its word is the next sample from the
ingest, or a zero word while draining, and the beam adder reads ``S_15``,
which is the word that it replaces. A word therefore goes around in exactly
17 active cycles. No register may ever be added on the ring, because the
programs count on the 17 cycles.

Active edges
~~~~~~~~~~~~

The global stall freezes every tile register, every stop and the sequencer's
counters on the same edge. All timing below is counted in active edges, which
are the edges at which the cluster is not frozen. Configuration writes and
the beam path after the adder (spine registers, output FIFO, output
register) are not frozen.

Samples and slots
~~~~~~~~~~~~~~~~~

After a start, stop 16 injects sample ``j`` of the run (``j = 0, 1, 2, ...``,
channel ``j mod 64`` of frame ``j div 64``) on active edge ``A_j = A_0 + j``.
Tile ``t`` owns channels ``t``, ``t+16``, ``t+32`` and ``t+48``. It swaps
sample ``j`` (with ``j mod 16 = t``) for a partial sum on edge ``A_j + t + 1``,
as the sample enters stop ``t``. The slot then carries the partial to the
beam adder, which captures it on edge ``A_j + 17``.

Sample ``j`` belongs to global period ``q = j div 16``, which is period
``p = q mod 4`` of frame ``F = q div 4``. In each period every tile takes its
one sample, so tile ``t`` swaps ``2t + 1`` edges after stop 16 injects the
period's first sample. Tiles 8 to 15 therefore take a period's sample during
their next loop pass, which is why each tile counts periods from its own
swaps.

Beams
~~~~~

In its period ``p`` of frame ``F+1`` a tile computes beam ``p`` of frame
``F``: four multiply-accumulates over its four samples of frame ``F`` with
the weights for beam ``p``, and four weight rotations that give the weights
for beam ``p + 1``. It injects that partial at its swap in the next period.
The 16 slots of global period ``q`` therefore bring one beam's partials from
tiles 0 to 15 in order, and the beam adder sums them. Period ``q`` carries
beam number ``n = q - 5`` of the run, which is beam ``n mod 4`` of frame
``n div 4``. Slots with ``n < 0`` carry no valid beam and are discarded. A
beam completes every 16 active cycles at full rate.

Weights
~~~~~~~

Each channel has a base weight ``w0`` (apodization and the steering phase of
beam 0) and a step ``s`` (the phase step between beams). Beam ``b`` uses
``w_b``, where ``w_0 = w0`` and ``w_(b+1) = sat16(rne(w_b * s))``. The
rotation restarts from the base weight in every frame, because a Q1.15 step
is not of unit magnitude and a rotation that never restarted would drift
(a 7.3 degree step loses about a factor of three in magnitude in 10^5
beams).

The partial of tile ``t`` for beam ``b`` of frame ``F`` is
``sum over its channels c of x_c(F) * w_b(c)``, in 40 bits. The beam is
``sat24(rne16(sum over the 16 tiles of the partials))``.

Tile
----

A tile contains the ring port, a 16-entry by 80-bit register file with three
read and two write ports, a complex multiply-accumulate unit with two 40-bit
accumulators, a round-and-saturate unit and a loop store of 16 instructions
with its loop counter, period counters and decode.

Loop and counters
~~~~~~~~~~~~~~~~~

The loop counter runs through the 16 loop-store entries, one instruction per
active edge, and wraps. On the start edge (the active edge on which the
tile's stage-2 start register is set) the period counters are set to period 3
of parity 1, and every in-flight write enable, inject and valid bit of the
tile's pipeline is cleared. A write that was due on the start edge itself is
dropped. The first instruction of a run therefore never meets an operation
left over from the previous run.

The tile's start offset (0 to 31) is the number of active edges by which its
first instruction follows the start. Slot 0 enters the instruction register
on active edge ``S + offset``, and the instruction register holds a NOP on
the active edges from ``S`` up to then. With an offset of 0, slot 0 enters on
the start edge itself. We delay the loop rather than rotate it because a
rotated loop would meet its swap slot before the tile's first sample has
arrived, in tiles 8 to 15, and that pick would advance the period counters
one period early.

A ``ring_inject`` that was already set before the start edge still loads
its stop on that edge. The word lands in a slot that the beam adder discards.

The period counters hold a period ``P`` (0 to 3) and a frame parity ``F``
(0 or 1). The decode of an instruction with the pick bit advances them first
(``P`` wraps from 3 to 0 and toggles ``F``), and every register-file field of
that instruction and of the following ones uses the new values. The first
pick of a run therefore sees period 0 of parity 0.

Instruction
~~~~~~~~~~~

An instruction has 32 bits. Its fields and the address modifiers are listed
in the interface document. Each register-file address is a 4-bit field with
a 2-bit modifier, applied by XOR:

=========  =================  ============================================
modifier   address            use
=========  =================  ============================================
0          ``field``          fixed entries
1          ``field ^ 4F ^ P`` sample buffer entry of the current period
2          ``field ^ 4F``     sample buffer of the other frame
3          ``field ^ P[0]``   alternating partial-sum entries
=========  =================  ============================================

==========  ==================================================================
operation   effect
==========  ==================================================================
NOP         no arithmetic
MACZ        ``acc = X * Y``
MAC         ``acc = acc + X * Y``
ROT         entry ``D`` lane 0 gets ``sat16(rne(Y * S))``
STORE       entry ``D`` gets ``{acc_Q, acc_I}``
==========  ==================================================================

``X`` is lane 0 of entry ``A``. ``S`` is lane 1 of entry ``B``. The weight
``Y`` is lane 0 of entry ``B``, except when the base bit is set and ``P`` is
0 (after any advance by the same instruction's pick), when it is lane
``CLANE`` of entry ``C``. The pick bit captures the word
that the tile's stop replaces and writes it to entry ``D``. The inject bit
puts entry ``C`` into the tile's stop.

Pipeline timing
~~~~~~~~~~~~~~~

Take an instruction that is in the instruction register after active edge
``n``. Its effects fall on fixed later active edges:

========  ====================================================================
edge      effect
========  ====================================================================
n + 1     decoded fields registered, period counters advanced on a pick
n + 2     operands read from the register file, ``ring_out`` and
          ``ring_inject`` registered
n + 3     the stop loads ``ring_out``, the capture register loads ``ring_in``
n + 4     write port 0 writes the captured word to entry ``D`` (pick)
n + 5     complex product registered
n + 6     accumulators updated (MACZ, MAC), rounded weight registered (ROT),
          accumulators copied (STORE)
n + 7     write port 1 writes entry ``D`` (ROT lane 0, STORE all lanes)
========  ====================================================================

An operand read on edge ``n + 2`` sees every write made on an earlier edge
and none made on that edge. A STORE placed directly after the last MAC of a
sum stores the complete sum.

The loop program
~~~~~~~~~~~~~~~~

Every tile runs the same 16-instruction program, delayed by its start
offset. Register-file use:

=========  ===================================================================
entries    contents
=========  ===================================================================
0 to 3     samples of parity-0 frames, entry ``p`` for period ``p``
4 to 7     samples of parity-1 frames
8 to 11    channel ``k``: current weight in lane 0, step in lane 1
12         base weights of channels 0 and 1 (lanes 0 and 1)
13         base weights of channels 2 and 3
14, 15     partial sums, alternating by period
=========  ===================================================================

Channel ``k`` of tile ``t`` is channel ``t + 16k`` of the array.

======  ==========================================================
slot    instruction
======  ==========================================================
0       pick into ``0`` mod 1, inject ``15`` mod 3 (the swap)
1       MACZ ``A = 4`` mod 2, ``B = 8``, base from entry 12 lane 0
2       MAC ``A = 5`` mod 2, ``B = 9``, base from entry 12 lane 1
3       MAC ``A = 6`` mod 2, ``B = 10``, base from entry 13 lane 0
4       MAC ``A = 7`` mod 2, ``B = 11``, base from entry 13 lane 1
5       STORE into ``14`` mod 3
6 to 9  ROT ``B = D = 8 + k``, base from the base entry of channel k
10-15   NOP
======  ==========================================================

With the start edge ``S`` and the first sample injected on ``A_0 = S + 2``,
tile ``t``'s swap must be in the instruction register after edge
``A_0 + 16q + 2t - 2 = S + 16q + 2t``. The swap is in slot 0, so the start
offset of tile ``t`` is ``2t``. Stop 16 injects zero words on the active
edges before ``A_0``.

Cluster
-------

Control pipeline and stall
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer makes two decisions each cycle, stall and start, into its
decision registers. Stage 1 is a set of spine registers, one for each tile
row (tiles ``r`` and ``15 - r``). Stage 2 is one register beside each stop and
one inside each tile, plus the copies that the sequencer's counters, the
ingest pop and the beam adder use. A stall decided on edge ``d`` freezes every
tile and stop on edge ``d + 3``, and a start decided on ``d`` is the start
edge ``S = d + 3`` everywhere.

The stall is decided when

* the sequencer is stopped or waiting for the first frame,
* the ingest FIFO holds fewer than four samples while running, except at a
  frame boundary with ``RUN`` low, where the drain starts instead,
* the output FIFO's occupancy plus the beams between the adder and the FIFO
  is three or more.

A start is never decided together with a stall, because the start edge must
be an active edge. With the rule of three the fourth output FIFO entry stays
free, as a margin for the beam that may complete before the freeze.

Four samples cover the three active edges that may still pass after a stall
is decided, so the ring never injects a sample that has not arrived.

Sequencer
~~~~~~~~~

=========  ====================================================================
state      behaviour
=========  ====================================================================
STOPPED    frozen, ingest closed, tile writes allowed
WAIT       ingest open, samples dropped until one carries ``smp_first``
RUN        one sample injected on every active edge
DRAIN      ingest closed, zero words injected, beams still completing
=========  ====================================================================

``RUN`` set in ``CTRL`` moves STOPPED to WAIT. In WAIT, ``RUN`` cleared
returns to STOPPED, and a FIFO holding four or more samples headed by a frame
start decides the start. In RUN, ``RUN`` is sampled at every frame boundary,
which is when channel 63 has been injected and the next injection would be
channel 0. The check is made even while the cluster is frozen for a
shortage, so a stop after the input has gone quiet still drains. With ``RUN``
low the sequencer enters DRAIN: the ingest closes, the FIFO is flushed, and
stop 16 injects zero words while the ring, tiles and adder run on until
beam 3 of the last frame has been written to the output FIFO. Then the
sequencer freezes the cluster and reports STOPPED. The ingest FIFO is flushed on
entering STOPPED, because the tail of the last frame is still drawn from it
after the drain decision. Once a start is decided, frame 0 is accepted even
if ``RUN`` is cleared before its first sample is injected. Every frame accepted in a
run therefore yields its four beams. A gap in the input inside a frame is a
shortage stall and not a stop.

Ingest
~~~~~~

Samples enter an 8-entry FIFO. ``smp_ready`` is a register, set when the
FIFO will have room on the next edge. The ingest counts channels of the
samples it pushes. In WAIT it drops samples until one carries ``smp_first``,
which becomes channel 0 of frame 0. A sample whose ``smp_first`` differs from
``channel == 0`` sets the sticky framing error and is still pushed as the
counted channel.

Beam adder and output
~~~~~~~~~~~~~~~~~~~~~

The adder sums the 16 words captured in a global period into a 40-bit
complex accumulator, rounds and saturates the sum to 24 bits and, for a valid
beam, sends ``{frame[13:0], beam[1:0], Q[23:0], I[23:0]}`` south through two
spine registers to a 4-entry output FIFO. The frame number counts from 0 at
each start. ``beam_valid`` and ``beam_data`` are registers, and ``beam_ready``
drives the output register's load enable and the FIFO read directly.

Register port
~~~~~~~~~~~~~

The register port runs a four-phase handshake on ``cfg_clk``. A request
crosses to ``clk`` through a two-flop synchronizer, with the address, data
and direction held and qualified by it. The core side performs the access,
holds read data and error, and raises its acknowledge, which crosses back
the same way. The core-side handshake registers are clocked by ``clk`` and
reset by ``cfg_rst_n`` through a reset synchronizer. The core side performs
no request while its logic is in core reset. A pending request is then
performed once after the reset ends.

Configuration writes go down the spine on a shared bus with one ``wr_en`` per
tile. A write to a tile is applied only while the sequencer is STOPPED.
Otherwise it is acknowledged with ``cfg_error`` and changes nothing.

Reset
~~~~~

``rst_n`` is registered at the north edge (stage 1) and again in the spine
for each tile row (stage 2). Every control register of the top and the tiles
is reset by a stage-2 copy, so all leave reset on the same edge. Datapath
registers have no reset. ``smp_ready`` and ``beam_valid`` are held low while
the pin or any stage of the reset pipeline is low, so a port closes on the
first edge of a reset and opens only after the logic behind it has left
reset, even for a reset one cycle long.

``cfg_rst_n`` resets the ``cfg_clk`` logic directly and the core-side
handshake registers through a two-flop reset synchronizer.
