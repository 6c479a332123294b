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

=========  ===================  ==========================================
modifier   address              use
=========  ===================  ==========================================
0          ``field``            fixed entries
1          ``field ^ 4F ^ P``   sample buffer entry of the current period
2          ``field ^ 4F``       sample buffer of the other frame
3          ``field ^ P[0]``     alternating partial-sum entries
=========  ===================  ==========================================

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
* while running, the ingest FIFO holds no more samples than the active
  edges already committed in the pipeline (at most three), except at a frame
  boundary with ``RUN`` low, where the drain starts instead,
* the output FIFO's occupancy plus the beams between the adder and the FIFO
  is three or more.

A start is never decided together with a stall, because the start edge must
be an active edge. With the rule of three the fourth output FIFO entry stays
free, as a margin for the beam that may complete before the freeze.

A start needs four samples in the FIFO, one for each of the three active
edges that may still pass after a stall is decided and one for the start
edge. While running, the committed edges are counted exactly, so the ring
never injects a sample that has not arrived, and every sample that has
arrived is injected. A frame whose last samples arrive slowly therefore
reaches its boundary, where ``RUN`` is sampled.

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
which becomes channel 0 of frame 0. Samples dropped in WAIT set no error. A sample whose ``smp_first`` differs from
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
registers have no reset. ``smp_ready`` is held low while the pin or either
stage is low, so the sample port closes on the first edge of a reset. The
beam port at the south edge takes stage 1 in place of the pin. It closes on
the second edge, one edge before the output FIFO enters reset, and a beam
handed over on the first or second edge is complete. Both ports open only
after the logic behind them has left reset, even for a reset one cycle long.
The edges of each port are listed in the interface description (Resets).

The pin feeds only registers beside it in the north strip, stage 1 and the
``smp_ready`` register, within the 626 ps that its input budget leaves. A
path across the die always starts at a register, so ``beam_valid`` at the
south edge, some 390 um from the pin, is reached from stage 1 in a full
period less the setup uncertainty (1,076 ps). When the pin itself closed the
beam port, that path had only the 626 ps after the input budget for the
whole spine, and it failed by 31.9 ps in cluster-signoff-2.

``cfg_rst_n`` resets the ``cfg_clk`` logic directly and the core-side
handshake registers through a two-flop reset synchronizer.

Floorplan
---------

The measured figures in this section and the three that follow come from
the placement runs of 2026-12-20, tile-place-1 for the tile and
cluster-place-1 for the cluster, unless a row names another run. Both runs end after
detailed placement, so their timing figures rest on ideal clocks and
estimated wires. The routed figures are in the Clocking section and in the
run records.

Tile floorplan
~~~~~~~~~~~~~~

The tile is sized from its measured cell area at 62% utilization, with every
flop counted as the scan flop that will replace it.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - figure
     - value
     - derivation
   * - cells after synthesis
     - 17,550
     - 15,890 logic cells (buffers and ties aside), 2,791 flops
   * - cell area
     - 2,289.7 um2
     - synthesis at SS
   * - cell area with scan flops
     - 2,493.1 um2
     - each DFFHQNx1 (0.2916 um2) counted as an SDFHx1 (0.3645 um2)
   * - core needed
     - 4,021 um2
     - 2,493.1 um2 at 62%
   * - core height
     - 44.82 um
     - 166 rows of 0.27 um, the whole number nearest the 44.84 um of a
       2:1 core
   * - core width
     - 89.856 um
     - 1,664 sites of 0.054 um, just over the 89.72 um needed at that height
   * - core area
     - 4,027.3 um2
     -
   * - die
     - 90.936 x 45.36 um
     - one row of margin at the north and south edges, 1.08 um at the east

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - stage (tile-place-1)
     - cell area
     - utilization
   * - floorplan, taps included
     - 2,306.7 um2
     - 57.3%
   * - floorplan, flops counted as scan flops
     - 2,510.2 um2
     - 62.3%
   * - placed and repaired, taps included
     - 2,255.2 um2
     - 56.0%

Placement removes the 1,659 buffers of synthesis and repair puts fewer back,
so the placed area is below the synthesised one. With scan the placed tile
stands at 61.3% (place-scan-1). The 62% of the specification is this
figure, the placed scan netlist against the core, and
``scripts/check_floorplan.py`` holds it between 60% and 64%. The clock tree
(about 141 um2) and 1,320 hold buffers (96 um2) take the final layout to
67.3% (tile-route-1), which the sign-off goal holds below 70%.

The tile is well below the first estimate of 25,000 cells. It holds 15,890
logic cells, about 64% of the estimate, and 2,290 um2 of cells against the
estimated 3,400 um2. The flop count (2,791) is close to the estimated 2,900,
while the rest of the logic came out far smaller than estimated. The
``MULTIPLIERS`` parameter was set once after the first synthesis (run
tile-synth-1), to the value whose count comes nearer 25,000:

=============  ===========  =====  ==========
MULTIPLIERS    logic cells  flops  cell area
=============  ===========  =====  ==========
4              15,890       2,791  2,290 um2
3              15,564       2,714  2,207 um2
=============  ===========  =====  ==========

Four multipliers stay. No logic was added to approach the estimate, and the
cluster is sized from the measured tile. With 16,600 placed cells in each
tile and 12,604 of its own, the cluster holds about 278,000 placed cells,
against the estimate of 415,000.

The east margin of 1.08 um lies outside the core. The M6 supply straps end
at the core edge, so they stay clear of the signal pins, which reach 0.24 um
into the die. A region 3.24 um wide
along the east edge of the core holds the 328 cells of the ring port, so the
``ring_in`` capture registers and the ``ring_out`` and ``ring_inject``
registers stand within 4.32 um of their pins. Other cells may share the
band. In tile-place-1 the farthest ring port flop is 4.27 um from the edge.

All 214 signal pins are on the east edge, in slots of 0.192 um that
alternate between M4 and M6. That step is the least common multiple of the
M4 and M6 track pitches (0.048 and 0.064 um), so each pin lies on a track of
its layer. Bit ``i`` of ``ring_in`` sits next to bit ``i`` of ``ring_out``,
in the bit order of the stop registers across the spine, so the wires of
each bit reach the stop registers in the same order and need not cross. The
clock, reset and control pins sit between bits 39 and 40, so the clock
enters at the middle of the ring pins. Each group starts on an even slot
after a free one, which puts ``ring_in`` on M4 and ``ring_out`` on M6
throughout. The pin row, with one free slot between groups, is 42.24 um long
and centred on the 45.36 um edge.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - group
     - pins, south to north
     - y (um)
   * - scan
     - ``scan_in[c]`` (M4) and ``scan_out[c]`` (M6) for c = 0 to 3, then
       ``scan_en``
     - 1.548 to 3.084
   * - write
     - ``wr_en``, ``wr_target``, ``wr_addr[0]`` to ``[3]``, ``wr_lane[0]``
       and ``[1]``, ``wr_data[0]`` to ``[31]``
     - 3.468 to 10.960
   * - ring, low half
     - ``ring_in[i]`` (M4) and ``ring_out[i]`` (M6) for i = 0 to 39
     - 11.532 to 26.704
   * - control
     - ``ring_inject``, ``ctl_stall``, ``clk`` (M4), ``ctl_start``, ``rst_n``
     - 27.276 to 28.044
   * - ring, high half
     - ``ring_in[i]`` (M4) and ``ring_out[i]`` (M6) for i = 40 to 79
     - 28.428 to 43.600

Cluster floorplan
~~~~~~~~~~~~~~~~~

The cluster die holds a north strip, the two tile columns with the spine
between them, and a south strip. Left-column tiles are placed R0 with their
pins facing east, and right-column tiles MY with their pins facing west.
Tile 0 is at the north end of the left column and tile 7 at its south end,
tile 8 at the south end of the right column and tile 15 at its north end. So
the ring runs down the left side of the spine and up the right side, and
stop 16 sits at the north end of the spine between tiles 15 and 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - figure
     - value
     - derivation
   * - tile pitch
     - 47.424 um
     - tile height 45.36 um and a channel of about 2 um, rounded up to 247
       steps of 0.192 um
   * - channel
     - 2.064 um
     - pitch less tile height, without rows, under the 8 um limit
   * - column
     - 377.328 um
     - eight pitches less one channel
   * - spine
     - 13.056 um
     - vertical routes (below), rounded up to 68 steps of 0.192 um
   * - die width
     - 194.928 um
     - two tiles and the spine
   * - south strip
     - 6.21 um
     - least strip height of 6 um, rounded up to 23 rows
   * - north strip
     - 7.56 um
     - register port pins (below), rounded up to 28 rows
   * - column base
     - 7.68 um
     - 0.27 um core margin, south strip and 1.032 um keep-out, rounded up to
       40 steps of 0.192 um
   * - die height
     - 393.93 um
     - column top at 385.008 um, keep-out, north strip and core margin,
       rounded up to 1,459 rows

Because the pitch and the column base are whole numbers of 0.192 um steps,
each tile pin lands on a top-level track of its layer, and the floorplan
script stops if one does not. The keep-out around each tile is 1 um in x,
for the via stacks off the pins, and half a channel (1.032 um) in y. The
channels therefore get no rows and hold no cells.

The spine is as wide as its vertical routes need, not its cells. At any cut
between two tile rows it carries the following wires:

==================================  =====
wires                               count
==================================  =====
ring hops, both columns             162
configuration write bus             39
beam bus                            66
control, an allowance               16
total                               283
==================================  =====

The ring count takes the 81 tile pins whose names begin with ``ring_in``, so
``ring_inject`` is counted with each hop and the total holds two wires of
margin. We count 60% of the M5 (0.048 um) and M7 (0.064 um) tracks as free
of power straps and local wiring, which gives 21.9 tracks per um, so the 283
wires need 12.94 um. By area the spine would need only 6.97 um, which is its
1,031.5 um2 of cells at 55% over the column height plus the 1 um keep-out on
each side. M7 over the east edges of the tiles is free for the same wires,
since the tiles route on M1 to M6 only.

The north strip holds the ingest, the sequencer, the register port, the first
reset stage, stop 16 and the beam adder. Its height is set by the 86
register port pins on the east edge. They take every second track of M4 and
M6 in turn, so the 43 pins on M6 need 5.50 um, and the strip adds the
1.032 um keep-out above the top tiles and 1 um from the corner, 7.54 um in
all. Its cells (428.4 um2) at 55% across the die would need only 4.0 um. The
south strip holds the output FIFO and output register (212.0 um2), which
would need 1.98 um, so it takes the least height.

Each stop ``k`` below 16 is held in a region of the spine half beside tile
``k``. The region is 4.53 um wide, between the 1 um keep-out at the tile and
a central lane of 2 um, and 36.1 um tall, which is the 32.1 um span of the
tile's ring pins plus 4 um. That holds the stop (55.4 um2 after synthesis)
at under 35%, and leaves room for the placer's padding and for repair
buffers. Stop 16 has a region across the spine (11.06 x 4 um) just above the
regions of stops 15 and 0. The detailed placer keeps all other cells out of
the regions, so the central lane stays open for the control rows, the buses
and the clock and repair buffers. The output FIFO and output register are
held in a region 43.3 um wide in the south strip under the spine, next to
the beam pins, because ``beam_ready`` reaches the FIFO read and the output
register's load enable without a register.

=====  =========  ====  ======================  =========================
edge   layer      pins  signals                 span
=====  =========  ====  ======================  =========================
north  M5         37    ``smp_*``, ``clk``,     x = 84.012 to 97.836 um
                        ``rst_n``
south  M5         85    ``beam_*``, ``scan_*``  x = 80.172 to 113.196 um
east   M4 and M6  86    ``cfg_*``               y = 387.984 to 393.420 um
=====  =========  ====  ======================  =========================

North and south pins stand eight M5 tracks (0.384 um) apart around the spine
centre. The order of the pins on each edge is given in the integration
notes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - placed cluster (cluster-place-1)
     - value
   * - top cells
     - 12,604 (11,628 logic cells)
   * - top flops
     - 2,783
   * - top cell area
     - 1,692.0 um2
   * - tiles
     - 16, each from tile-place-1
   * - setup WNS and TNS at SS
     - +24.1 ps, 0
   * - trial global route
     - no overflow (M3 about 53%, M5 42% and M7 3% in the spine)

Clocking and reset distribution
-------------------------------

The figures of this section come from the routed layouts, tile-route-1 with
its timing ECO (tile-signoff-3) and cluster-route-2 with its first sign-off
(cluster-signoff-1).

Core clock
~~~~~~~~~~

Inside the tile one balanced tree reaches every register, the ring port
registers included, from the ``clk`` pin at the middle of the ring pins (y =
27.66 um, on M4). We give the ring port no short branch of its own, because
that would clock the port registers 100 to 150 ps before the rest and fail the
port-register skew check at tile sign-off. The tile therefore has one
insertion delay, and its timing view written after the tree states it at the
``clk`` pin. Clock nets route on M4 to M6, and the flow estimates them with
the resistance of M5 (19 ohm/um) instead of the kit's default of 51 ohm/um.
The tree has 443 buffers (BUFx12f at the root) for 2,791 flops behind 76
clock gates. Its mean arrival at the flops is 214.0 ps at SS, 155.0 ps at TT
and 122.6 ps at FF, the arrivals spread over 45.7 ps at SS, and the ring
port registers lie within 28.9 ps of the mean.

The top's tree starts at the ``clk`` pin on the north edge at the spine centre
(x = 97.452 um, on M5) and runs down the central lane of the spine on M4 to
M7. It feeds the 17 stops, the other registers of the top and the 16 tile
``clk`` pins. Each tile pin must be reached earlier than the stop registers by
the tile insertion delay, so that a stop register and the tile register at the
other end of a ring path are clocked within 30 ps of each other at every
corner. Both the pick-off path (``S_(k-1)`` to the capture register) and the
inject path (tile output registers to ``S_k``) rely on this. The skew is
measured by flat timing across both levels, because sign-off times the top
against the Liberty view of the tile and does not compare the two.

We build the top's ``clk`` tree by script from the data flow rather than with
the tree builder, which balanced gated and free branches coarsely and left
the top's registers 118.8 ps apart at SS in release-4. The structure is:

=====================  =================================================
level                  cells
=====================  =================================================
root                   a BUFx12f at the ``clk`` pin, then a repeater every
                       80 um down the lane to the centre
centre                 one BUFx12f at the middle of the columns; it drives
                       the register trunk and the tile branch
register trunk         two halves, four quarters (rows 0 and 1 with the
                       north strip, rows 2 and 3, rows 4 and 5, rows 6 and 7
                       with the south strip) and ten taps, one for each
                       tile row and one for each strip, all BUFx12f in the
                       lane
group front            one cell for each group of registers under a tap: a
                       BUFx12f for a stop (its 80 to 85 registers), for up
                       to 90 other registers near the tap, or the clock gate
                       itself for the registers behind it
leaf                   a BUFx12f for each band of at most 30 registers,
                       along the longer side of the band's box
lockup leaf            a BUFx2 straight on the tap for the tap's lockup
                       latches (eight a tap, at most 30 a leaf)
=====================  =================================================

Every flop of the top thus sits exactly three cells below its tap (front,
leaf and its own clock pin), and every lockup latch two. Stop k hangs on
the tap of tile k's row, and stop 16 on the north strip's tap. The
registers that are neither in a stop nor behind a clock gate (the
sequencer, the register port's core side, the beam adder, the control rows'
own registers) go to the tap nearest in height, and so do the lockup
latches, in groups of their own. Neighbouring stops share the trunk down to
their quarter (rows 0 and 1, 2 and 3 and so on) or their half, so the hold
check of a ring hop keeps most of its clock path in common. The clock gates
of the ingest and output FIFOs and of the control rows' configuration
registers are moved to the middle of their registers, so that the long wire
in front of each is the tap's and the short one after it is the gate's own.

Each register is measured at its active edge. A flop takes the rising
edge. A lockup latch (DLLx1) is open while the clock is low and passes its
data from the falling edge, so its arrival is that of the falling edge less
half the period. At SS the falling edge reaches the top's registers some 34
to 47 ps after the rising edge (release-9), about 2 ps more for each BUFx12f
on the way and 6 ps for each BUFx4. A latch three cells below its tap
therefore opened up to 40 ps after the flops beside it; on a leaf of its
own straight on the tap it can be brought to them.

The groups are then balanced against each other on nominal delays. A
delay buffer in front of a quarter or a tap delays every group below it
for the power of one, so a quarter, and then a tap, whose groups all lie
early against the latest group first gets BUFx4 delay buffers in front of
its own buffer while its latest group lacks more than 20 ps, the last in
the threshold flavour that brings that group nearest the latest. Then a
group whose registers are still early by more than 9 ps gets BUFx4 delay
buffers in front of its front, the last in the threshold flavour that
leaves the smallest error. A BUFx4 adds about 25 ps at SS.
Once the register trunk has its delay steps (below), which move the
latches' falling edge later than the flops' rising edge, each group but the
stops takes for its last delay buffer whichever of none or the three
flavours leaves it nearest the stops' mean arrival, and a group without one
that is early by more than 9 ps tries one. The stops keep what the stop
trim gives them, since the tiles are balanced on them.

The tiles get a branch of their own from the centre, a binary tree down the
central lane with the register trunk's geometry (a root at the middle of the
columns beside the trunk's centre buffer, two halves, four pairs of rows, one
buffer a tile), so that each tile sees the same buffers and the same wire.

Each tile is balanced on its ring register pairs, as flat timing measures
the ring skew: every pair of a tile register at a ring pin and the cluster
register at the pin's other end, with the tile register's arrival taken
from the figures that the tile's view stage writes beside each Liberty view
(one line for the register behind each ring pin). The slow corner is
compared at the latest arrivals and the fast corner at the earliest, at the
stops, the tile pin and the tile registers alike (design review RR-5). The
means of the tile's ring port registers and of its stops, which the balance
used up to release-6, left single pairs up to 30.8 ps apart at SS.

A tile meets two stops, so the stops are first trimmed against each other:
after the group balance, each stop's leaves (together), its front and its
balance buffers take the threshold flavours (L, R, SL) that bring its mean
arrival nearest the mean of all 17 stops at SS and FF together. Because the
tile's own insertion (about 208 ps at SS at its ring port registers) is
longer than the tile branch's lead over the register trunk, the register
trunk then gets delay steps between the centre and its halves, which every
register of the top shares, until every tile is at least 3 ps early on the
middle of its pairs at SS. The first step, which drives both halves, is a
BUFx12f; a later one is a BUFx4 while the tiles lack more than 40 ps, and a
BUFx12f after that. The last step then takes whichever of BUFx12f and,
where it drives only the step before it, BUFx4, each in the three
flavours, leaves the tiles' pairs nearest 3 ps early with no tile late,
since a whole step can leave every tile early. A tile that is still early by more
than half a buffer gets a BUFx4 in front of its own buffer, and last each
tile's branch buffer and delay buffers take the flavours that leave its
worst pair smallest, judged as if the tile were 3 ps later. The tiles are
thus left a little early on purpose: extraction moves the stops against
the tile pins by 10 to 20 ps, and the later stages can add delay in front
of a tile but take little away. Global route adds a delay buffer in front
of a tile that its estimate leaves early by more than half a buffer.

Detailed routing moves the trunk's long wires by different amounts: in
cluster-route-7 the lower half's register taps came out 35 to 49 ps later
than the global route's estimate and the upper half's 15 to 21 ps, so whole
rows of stops moved against each other and against their tiles. The ECO
therefore first compares the register taps on the extracted layout and puts
one BUFx4 in front of an early tap for every buffer's worth that it lacks
against the latest tap. It then chooses the tiles that one more BUFx4 brings
closer to their stops, counting the stops' moves, places and routes all
these buffers with its electrical repair, and after the reroute picks the
flavour of each tap's last buffer and trims the stops against each other
as the tree stage does. Those steps are chosen before the reroute on
predicted moves, so it then takes each tap's ECO buffer, each stop's clock
cells and each tile's branch and delay buffers, in two passes, to the
flavour that leaves the worst ring register pair of the tiles that it
clocks smallest, a tap's buffer only among flavours that keep its
registers within 12 ps of the taps' target (runs/cluster-eco-ring-1.rst). A flavour swap keeps
every wire, so the extracted parasitics stay valid; on the estimates of
the tree stage, ``replace_cell`` drops the swapped nets' parasitics, so
those picks estimate the nets again (runs/cluster-tree-pairs-1.rst).

The tile's own tree stage puts its ``ring_inject`` register, the one ring
port register on the free clock, onto the net of the ring port's clock gates
with delay buffers up to the gated registers' mean arrival; on the stock
tree it came 21 ps after them (197.8 to 221.1 ps at SS, tile-route-2). The
ring skew is measured by flat timing in the own checks: for each ring path
the timer's worst path through the tile pin gives the register pair, and
the skew is the difference of the two clock pins' arrivals, each the mean of
its latest and earliest arrival, without the clock uncertainty.

At both levels the scan chains are stitched by location after placement
and reordered once the tree stands, before hold repair. Within each run of
flops between a chain's fixed points (its ports, lockup latches and tile
segments) the flops are grouped by the clock net that drives them, each
group keeps its stitched order, and the groups follow each other in the
order of their flops' mean place in the stitched run. Neighbours in a chain
then mostly share a leaf, and their hold check keeps the whole clock path in
common, while the run still ends beside the lockup latch, tile or port that
follows it. A lockup latch keeps its own leaf: it closes on the rising edge,
which reaches it about 40 ps before the flop that launches into it, so the
hold check at its input gains that much. Each chain keeps its flops and its length, so the top's
chains through the tiles are unchanged.

Configuration clock
~~~~~~~~~~~~~~~~~~~

``cfg_clk`` enters on the east edge in the north strip (y = 392.336 um, on
M6). It clocks only the ``cfg_clk`` side of the register port (87 clock pins
in cluster-place-1), which is placed at the east end of the north strip, so
its tree stays in that corner. Scan chain 8 runs through the same registers.

Reset distribution
~~~~~~~~~~~~~~~~~~

Both resets are synchronous and reach their registers as data, through
registered copies, so neither needs a balanced tree. ``rst_n`` enters at the
north edge beside ``clk`` (x = 97.836 um) and is registered there (stage 1).
Stage 2 is one register for each strip and one in each control row of the
spine. The row register beside tiles ``r`` and ``15 - r`` resets their stops
and drives the ``rst_n`` pins of both tiles, which reset the control registers
of the tile directly. The stall and start of the control pipeline follow the
same rows. So all control registers of both levels leave reset on the same
edge, and the tile has 576 ps for its reset distribution (see Timing budgets).

``cfg_rst_n`` enters on the east edge with the other register port pins. It
resets the ``cfg_clk`` side directly and the core-side handshake registers
through a two-flop reset synchronizer on ``clk``, whose input is bounded to
5,111 ps from the pin.

Power grid
----------

Both levels share one standard-cell grid, and the cluster adds a mesh above
it. The figures below are those of the grid scripts and of the grid
databases of the two runs. The drop figures come from the sign-off runs
tile-signoff-3 and cluster-signoff-1.

Tile grid
~~~~~~~~~

=====  ========  ========  ==========  ======================================
layer  width     pitch     direction   use
=====  ========  ========  ==========  ======================================
M1     0.018 um  0.54 um   horizontal  rails along the cell rows
M2     0.018 um  0.54 um   horizontal  rails over the M1 rails
M5     0.12 um   5.4 um    vertical    straps, VSS 0.192 um east of VDD
M6     0.288 um  5.4 um    horizontal  straps and supply pins, VSS 0.384 um
                                       above VDD
=====  ========  ========  ==========  ======================================

The pitch is that of one net. Vias join M1 to M2, M2 to M5 and M5 to M6. The
M6 straps are 0.288 um wide, one of the kit's V5 cut lengths, because the
rules want every V5 cut as long as the M6 wire is wide. The tile has nine
straps of each net on M6, ending 1.08 um short of the east edge. They are
its only supply pins, so the cluster joins the tile on M6 alone.

Cluster grid
~~~~~~~~~~~~

The cluster repeats the tile grid over the spine and the strips, and adds
a mesh on M7 to M9.

=====  ========  ========  ==========  ======================================
layer  width     pitch     direction   straps
=====  ========  ========  ==========  ======================================
M7     0.544 um  9.984 um  vertical    VDD at x = 5.008 + 9.984n um, VSS
                                       4.992 um east of each
M8     1.6 um    10 um     horizontal  VDD at y = 5 + 10n um, VSS at
                                       y = 10 + 10n um
M9     1.6 um    10 um     vertical    VDD at x = 5 + 10n um, VSS at
                                       x = 10 + 10n um
=====  ========  ========  ==========  ======================================

The M7 pitch is 156 tracks of 0.064 um, so the straps lie on M7 tracks. The
M7 straps cross the whole die, tiles included, and drop onto each tile M6
strap that they cross. The V6 arrays use a cut pitch of 0.078 um and the V8
arrays 0.114 um, because pdngen's default arrays break the kit's cut spacing
there. The cluster's supply pins are its 19 VDD and 19 VSS straps on M9.

IR budget and bump model
~~~~~~~~~~~~~~~~~~~~~~~~

The static drop limit of 3% of the supply on each rail is shared between
the levels, because their drops add. A tile may lose 0.8% from its M6 pins
to its cells, and the cluster 2.2% from the bumps to the tile pins and to its
own cells. The sign-off of each level holds that level to its share.

The SoC feeds the cluster from its bumps, one of each rail on a staggered
50 um grid. We model them as ``power.sources`` points on M9, VDD at
(25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um. Each point lies
where an M9 strap crosses an M8 strap of the same net, and the die holds 32
VDD and 21 VSS points, and the cluster's sign-off configuration lists them.
On the workload at TT (40.9 mW) the static drop was 1.15% on VDD and 1.02%
on VSS (cluster-signoff-1), and the tile's own 0.17% on VDD and 0.13% on
VSS from its M6 pins (tile-signoff-3).

Timing budgets
--------------

Setup is closed at SS, 0.63 V, 100 C and hold at FF. A port budget is the
delay outside a level, counted from the mean clock arrival at the registers
of that level, and the level keeps the rest of the period less the setup
uncertainty. Every minimum delay is zero.

=====================  =========  ====================  =====================
clock                  period     uncertainty           mode
=====================  =========  ====================  =====================
``clk``                1,111 ps   35 ps setup, 8 ps     ``func``
                                  hold
``cfg_clk``            10,000 ps  35 ps setup, 8 ps     ``func``, asynchronous
                                  hold                  to ``clk``
both                   10,000 ps  35 ps setup, 8 ps     ``scan_shift``, with
                                  hold                  ``scan_en`` held high
=====================  =========  ====================  =====================

Every mode derates cell and net delays by 5% (0.95 early, 1.05 late).
In scan shift the constant stands on the SE pins of the scan flops, not on
the ``scan_en`` port. The timer passes no rising clock edge through an ICG
whose SE is held at 1, so a constant on the port would leave every register
behind a clock gate out of the mode. The gates' SE pins are timed as the
port's fanout, with its 3,000 ps outside.

Tile ports
~~~~~~~~~~

The tile constraints split each path across the partition boundary as
follows.

.. list-table::
   :header-rows: 1
   :widths: 26 11 11 52

   * - tile ports (``func``)
     - top
     - tile
     - the top's share covers
   * - ``ring_in`` (pick-off)
     - 600 ps
     - 476 ps
     - stop register clock-to-output and up to one tile pitch (47.4 um) of
       spine wire
   * - ``ring_out``, ``ring_inject`` (inject)
     - 600 ps
     - 476 ps
     - under 20 um of wire, the fanout of 80 on ``ring_inject``, the inject
       and hold muxes and the stop register setup, about 300 ps at SS
   * - ``ctl_stall``, ``ctl_start``
     - 600 ps
     - 476 ps
     - the stage-1 row register and its wire
   * - ``rst_n``
     - 500 ps
     - 576 ps
     - the stage-2 row register and its wire
   * - ``wr_*``
     - 500 ps
     - 576 ps
     - the row copy of the write bus, while the tile needs about 350 ps to
       fan each bit out to about 64 flops and decode the entry enables
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 400 ps
     - 676 ps
     - the scan ports, while ``scan_en`` reaches every clock gate and, once
       chains are stitched, every scan flop

In scan shift every tile port has 3,000 ps outside. The tile closes against
these budgets. The top is timed against the Liberty view of the tile, which
holds the arcs of the placed tile rather than the budgets, so the share of the
top is checked only by flat timing. Against the placement-stage view, the
worst path through ``ring_inject`` in cluster-place-1 had 930 ps of slack and
the worst pick-off path 885 ps. The same view gives some ``ring_out`` pins a
negative clock-to-output at the top (-262 ps at ``u_tile_7/ring_out[69]``), so
the ``ring_out`` paths are not judged from it.

Cluster ports
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - cluster ports (``func``)
     - clock
     - outside
     - inside
   * - ``smp_valid``, ``smp_first``, ``smp_data``, ``smp_ready``
     - ``clk``
     - 450 ps
     - 626 ps
   * - ``beam_ready``, ``beam_valid``, ``beam_data``
     - ``clk``
     - 600 ps
     - 476 ps
   * - ``rst_n``
     - ``clk``
     - 450 ps
     - 626 ps
   * - ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - ``clk``
     - 450 ps
     - 626 ps
   * - ``cfg_*`` but ``cfg_clk``
     - ``cfg_clk``
     - 4,000 ps
     - 5,965 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 450 ps
     - 9,515 ps

In scan shift every port has 3,000 ps outside, on the clock of the registers
behind it. ``smp_ready``, ``beam_valid`` and ``beam_data`` come from
registers at the pins. ``beam_ready`` drives the output register's load
enable and the FIFO read without a register, which is the 476 ps path
inside. Inputs are driven by a BUFx4_ASAP7_75t_R, and outputs see 5 fF, or
10 fF for the beam outputs.

Crossings
~~~~~~~~~

Every path between ``clk`` and ``cfg_clk`` is bounded by one ``clk`` period
inside the cluster with ``set_max_delay -ignore_clock_latency`` and has no
hold check.

.. list-table::
   :header-rows: 1
   :widths: 42 14 44

   * - from and to
     - bound
     - why the bound is enough
   * - ``cfg_clk`` to the first stage of the request synchronizer
     - 1,111 ps
     - two-flop synchronizer on ``clk``
   * - ``cfg_clk`` to the held direction, address and data
     - 1,111 ps
     - loaded only on the synchronized request, at least two ``clk`` edges
       after they settled
   * - ``cfg_rst_n`` pin to the first stage of the reset synchronizer
     - 5,111 ps
     - the port's 4 ns and one ``clk`` period inside
   * - ``clk`` to the first stage of the acknowledge synchronizer
     - 1,111 ps
     - two-flop synchronizer on ``cfg_clk``
   * - ``clk`` to ``cfg_rdata`` and ``cfg_error``
     - 1,111 ps
     - loaded only on the synchronized acknowledge, while the core side
       holds them

In scan shift the bound is the 10,000 ps shift period, and 13,000 ps for
``cfg_rst_n``.

Placement results
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - run
     - setup WNS at SS
     - setup TNS
     - hold WNS at FF
   * - tile-place-1
     - +75.3 ps
     - 0
     - -0.6 ps (TNS -24.0 ps), ``ring_in`` into the capture registers
   * - cluster-place-1
     - +24.1 ps
     - 0
     - not reported

Both runs use ideal clocks, so their hold figures are for information. Hold
is repaired after the clock tree.

Final sizes and margins
-----------------------

The figures below come from the release run of release 1.4 (release-11 at
2e081e3, runs/release-11.rst): ``make signoff`` from an empty build, with
the tile's and the cluster's whole sign-off, both SIGNOFF PASS, and the own
checks on their outputs. Release-11's tile signs off with release-10's
figures to the last digit; release-10's cluster (release 1.3, 0384295)
stands in the last column.

===============================  ===================  =========================  =========================
figure                           tile, release-11     cluster, release-11        cluster, release-10
===============================  ===================  =========================  =========================
outline (um)                     90.936 x 45.36       194.928 x 393.930          194.928 x 393.930
die area (um2)                   4,124.9              76,788                     76,788
placed cells                     17,566               13,775 of the top          13,820 of the top
cell area (um2)                  2,601.1              2,047.0                    2,050.8
utilization                      65.0% (61% placed)   88.9% with the tiles       88.9% with the tiles
channels between tiles           -                    2.064 um                   2.064 um
clock insertion at SS            215.4 ps mean        522.2 ps                   516.9 ps
clock skew at SS                 37.1 ps              40.8 ps                    33.7 ps
setup WNS at SS, func            +13.25 ps            +12.1 ps                   +7.9 ps
setup WNS at TT and FF, func     +182.2, +270.6 ps    +151.9, +215.9 ps          +155.2, +212.0 ps
hold WNS at FF, TT and SS, func  +5.96, +11.2, +15.6  +3.7, +12.6, +23.3         +3.3, +12.8, +25.4
setup and hold WNS at SS, shift  +6,368.2, +23.2 ps   +4,673.6, +23.3 ps         +4,671.9, +25.4 ps
IR drop                          0.16%                0.78%                      0.77%
power on the workload at TT      1.97 mW              39.61 mW                   39.67 mW
ring skew by flat timing         -                    12.4 SS, 13.3 TT, 15.0 FF  17.8 SS, 15.8 TT, 18.6 FF
layout rules                     clean                clean                      clean
===============================  ===================  =========================  =========================

The clock figures are sign-off's, each register at its active edge (the
falling edge less half the period at a lockup latch); the own clock tree
check reads the same at SS, and 29.7 and 26.9 ps of skew at TT and FF. The
tile's ring port registers arrive at 205.4 to 210.6 ps at SS in its view.
