"""Bit-exact reference model of the rxbf_cluster beamformer."""

import program
from program import MAC, MACZ, ROT, STORE

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK80 = (1 << 80) - 1
ACC_WIDTH = 40
SAMPLES_PER_FRAME = 64
BEAMS_PER_FRAME = 4
FIRST_VALID_PERIOD = 5

# Period counters (P, F) loaded on the start edge
START_COUNTERS = (3, 1)


# Numbers
def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def round_saturate(value, shift, width, log=None, kind=None):
    kept = value >> shift
    rest = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    tie = rest == half
    if log is not None and tie:
        log[kind, "tie_up" if kept & 1 else "tie_down"] += 1
    if rest > half or (tie and kept & 1):
        kept += 1

    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if kept > high:
        if log is not None:
            log[kind, "sat_high"] += 1
        return high
    if kept < low:
        if log is not None:
            log[kind, "sat_low"] += 1
        return low
    return kept


def complex_product(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def rotate(weight, step, log=None):
    real, imag = complex_product(weight, step)
    return (round_saturate(real, 15, 16, log, "weight"), round_saturate(imag, 15, 16, log, "weight"))


def beam_round(real, imag, log=None):
    real = wrap(real, ACC_WIDTH)
    imag = wrap(imag, ACC_WIDTH)
    return (round_saturate(real, 16, 24, log, "beam"), round_saturate(imag, 16, 24, log, "beam"))


# Words and lanes
def lane(word, index):
    if index == 2:
        return (word >> 64) & MASK16
    return (word >> (32 * index)) & MASK32


def complex_from_lane(value):
    return (wrap(value & MASK16, 16), wrap((value >> 16) & MASK16, 16))


def sample_word(value):
    return program.lane_value(value)


def partial_word(real, imag):
    return (imag & MASK40) << 40 | (real & MASK40)


def partial_from_word(word):
    return (wrap(word & MASK40, 40), wrap((word >> 40) & MASK40, 40))


LANE_MASKS = [MASK32, MASK32 << 32, MASK16 << 64]

_decoded = {}


def decode_cached(word):
    if word not in _decoded:
        _decoded[word] = program.decode(word)
    return _decoded[word]


class Tile:
    def __init__(self, index):
        self.index = index
        self.loop = [0] * program.LOOP_LENGTH
        self.offset = 0
        self.rf = [0] * 16
        self.wait = 0

        # control
        self.running = False
        self.counter = 0
        self.instruction = None
        self.period = 0
        self.parity = 0

        # pipeline, one register per edge after n
        self.decoded = None
        self.operands = None
        self.stage3 = None
        self.stage4 = None
        self.product = None
        self.result = None
        self.capture = None
        self.ring_out = 0
        self.ring_inject = False
        self.acc = (0, 0)

    def config_write(self, target_loop, entry, lane_index, data):
        if target_loop:
            if lane_index == 0:
                self.loop[entry] = data & MASK32
            elif lane_index == 1:
                self.offset = data & 0x1F
            else:
                raise ValueError(f"loop store has no lane {lane_index}")
            return
        if lane_index == 3:
            raise ValueError("register file has no lane 3")
        value = data & (MASK16 if lane_index == 2 else MASK32)
        shift = 32 * lane_index
        self.rf[entry] = (self.rf[entry] & ~LANE_MASKS[lane_index] & MASK80) | value << shift

    def address(self, field, modifier, period, parity):
        if modifier == program.MOD_FP:
            return field ^ (4 * parity) ^ period
        if modifier == program.MOD_F:
            return field ^ (4 * parity)
        if modifier == program.MOD_P0:
            return field ^ (period & 1)
        return field

    def step(self, ring_in, start):
        rf = self.rf

        # writes of this edge, from registers of earlier edges
        port0 = self.capture
        port1 = self.result

        # n+6: accumulate, round, copy
        acc = self.acc
        result = None
        if self.product is not None:
            op, entry, real, imag = self.product
            if op == MACZ:
                acc = (wrap(real, ACC_WIDTH), wrap(imag, ACC_WIDTH))
            elif op == MAC:
                acc = (wrap(acc[0] + real, ACC_WIDTH), wrap(acc[1] + imag, ACC_WIDTH))
            elif op == ROT:
                weight = (round_saturate(real, 15, 16), round_saturate(imag, 15, 16))
                result = (entry, LANE_MASKS[0], program.lane_value(weight))
            elif op == STORE:
                result = (entry, MASK80, partial_word(*acc))

        # n+5: complex product
        product = None
        if self.stage4 is not None:
            op, entry, x, y, s = self.stage4
            if op in (MACZ, MAC):
                real, imag = complex_product(x, y)
            elif op == ROT:
                real, imag = complex_product(y, s)
            else:
                real = imag = 0
            product = (op, entry, real, imag)

        # n+4, n+3: operand stages and pick capture
        stage4 = self.stage3
        stage3 = None
        capture = None
        if self.operands is not None:
            op, pick, entry, x, y, s = self.operands
            if op in (MACZ, MAC, ROT, STORE):
                stage3 = (op, entry, x, y, s)
            if pick:
                capture = (entry, ring_in)

        # n+2: register file read, ring output
        operands = None
        ring_out = self.ring_out
        ring_inject = False
        if self.decoded is not None:
            op, pick, inject, a, b, c, d, use_base, clane = self.decoded
            x = complex_from_lane(lane(rf[a], 0))
            if use_base:
                y = complex_from_lane(lane(rf[c], clane))
            else:
                y = complex_from_lane(lane(rf[b], 0))
            s = complex_from_lane(lane(rf[b], 1))
            operands = (op, pick, d, x, y, s)
            if inject:
                ring_out = rf[c]
                ring_inject = True

        # n+1: decode, counters advance on a pick
        decoded = None
        period = self.period
        parity = self.parity
        if self.instruction is not None:
            fields = decode_cached(self.instruction)
            if fields["pick"]:
                period = (period + 1) % 4
                if period == 0:
                    parity ^= 1
            decoded = (
                fields["op"],
                fields["pick"],
                fields["inject"],
                self.address(fields["a"], fields["amod"], period, parity),
                self.address(fields["b"], 0, period, parity),
                self.address(fields["c"], fields["cmod"], period, parity),
                self.address(fields["d"], fields["dmod"], period, parity),
                bool(fields["base"]) and period == 0,
                fields["clane"],
            )

        # instruction register
        instruction = self.instruction
        counter = self.counter
        wait = self.wait
        if start:
            # The start edge clears every operation in flight, and its writes
            # are dropped too, so a new run never sees one from the last run.
            # Slot 0 follows the start by the tile's offset, with NOPs before.
            period, parity = START_COUNTERS
            decoded = operands = stage3 = stage4 = product = result = capture = None
            ring_inject = False
            port0 = port1 = None
            self.running = True
            counter = 0
            wait = self.offset
        if self.running:
            if wait == 0:
                instruction = self.loop[counter]
                counter = (counter + 1) % program.LOOP_LENGTH
            else:
                instruction = None
                wait -= 1

        # register file writes, port 1 over port 0
        if port0 is not None:
            rf[port0[0]] = port0[1]
        if port1 is not None:
            entry, mask, value = port1
            rf[entry] = (rf[entry] & ~mask & MASK80) | (value & mask)

        self.instruction = instruction
        self.counter = counter
        self.wait = wait
        self.period = period
        self.parity = parity
        self.decoded = decoded
        self.operands = operands
        self.stage3 = stage3
        self.stage4 = stage4
        self.product = product
        self.result = result
        self.capture = capture
        self.ring_out = ring_out
        self.ring_inject = ring_inject
        self.acc = acc


class Cluster:
    def __init__(self):
        self.tiles = [Tile(index) for index in range(program.TILES)]
        self.stops = [0] * (program.TILES + 1)
        self.captured = []

    def write(self, address, data):
        if address & 3:
            raise ValueError(f"unaligned address {address:#06x}")
        region = address >> 12
        tile = (address >> 8) & 0xF
        entry = (address >> 4) & 0xF
        lane_index = (address >> 2) & 3
        if region == 1 or region == 3:
            targets = range(program.TILES) if region == 3 else [tile]
            for index in targets:
                self.tiles[index].config_write(True, entry, lane_index, data)
        elif region == 2:
            self.tiles[tile].config_write(False, entry, lane_index, data)
        else:
            raise ValueError(f"{address:#06x} is not a tile write")

    def configure(self, writes):
        for address, data in writes:
            self.write(address, data)

    def run(self, samples, frames):
        # Active edge m counts from the start edge (m = 0). Sample j enters
        # stop 16 on m = j + 2 and its slot reaches the beam adder on m = j + 19.
        total = frames * SAMPLES_PER_FRAME
        last_period = BEAMS_PER_FRAME * frames + FIRST_VALID_PERIOD - 1
        last_capture = 16 * last_period + 15
        stops = self.stops
        beams = []
        self.captured = []
        acc = (0, 0)

        for m in range(last_capture + 20):
            # beam adder
            slot = m - 19
            if slot >= 0:
                word = stops[15]
                self.captured.append(word)
                real, imag = partial_from_word(word)
                if slot % 16 == 0:
                    acc = (real, imag)
                else:
                    acc = (wrap(acc[0] + real, ACC_WIDTH), wrap(acc[1] + imag, ACC_WIDTH))
                if slot % 16 == 15 and slot // 16 >= FIRST_VALID_PERIOD:
                    beams.append(beam_round(acc[0], acc[1]))

            # ring stops, with zero words from stop 16 before sample 0 and in the drain
            index = m - 2
            new_stops = [0] * 17
            new_stops[16] = samples[index] if 0 <= index < total else 0
            for k, tile in enumerate(self.tiles):
                new_stops[k] = tile.ring_out if tile.ring_inject else stops[k - 1]

            # tiles
            for k, tile in enumerate(self.tiles):
                tile.step(stops[k - 1], m == 0)
            stops = new_stops

        self.stops = stops
        return beams


# Direct formula
def beam_weights(base, step, count, log=None):
    weights = [base]
    for _ in range(count - 1):
        weights.append(rotate(weights[-1], step, log))
    return weights


def formula_partials(frame_samples, weights_by_channel, beam):
    partials = []
    for tile in range(program.TILES):
        real = imag = 0
        for k in range(4):
            channel = tile + 16 * k
            x = frame_samples[channel]
            product = complex_product(x, weights_by_channel[channel][beam])
            real = wrap(real + product[0], ACC_WIDTH)
            imag = wrap(imag + product[1], ACC_WIDTH)
        partials.append((real, imag))
    return partials


def formula_beams(samples, base, step, frames, log=None):
    beams = []
    for frame in range(frames):
        weights = [beam_weights(base[c], step[c], BEAMS_PER_FRAME, log) for c in range(SAMPLES_PER_FRAME)]
        start = frame * SAMPLES_PER_FRAME
        frame_samples = [complex_from_lane(word) for word in samples[start:start + SAMPLES_PER_FRAME]]
        for beam in range(BEAMS_PER_FRAME):
            real = imag = 0
            for partial in formula_partials(frame_samples, weights, beam):
                real = wrap(real + partial[0], ACC_WIDTH)
                imag = wrap(imag + partial[1], ACC_WIDTH)
            beams.append(beam_round(real, imag, log))
    return beams
