"""Instruction encoding, register addresses and the tile loop programs."""

# Operations
NOP = 0
MACZ = 1
MAC = 2
ROT = 3
STORE = 4

# Address modifiers
MOD_NONE = 0
MOD_FP = 1
MOD_F = 2
MOD_P0 = 3

# Instruction fields as (high bit, low bit)
FIELDS = {
    "op": (31, 29),
    "pick": (28, 28),
    "inject": (27, 27),
    "base": (26, 26),
    "clane": (25, 25),
    "amod": (24, 23),
    "a": (22, 19),
    "b": (18, 15),
    "cmod": (14, 13),
    "c": (12, 9),
    "dmod": (8, 7),
    "d": (6, 3),
}

LOOP_LENGTH = 16
TILES = 16


def encode(**values):
    word = 0
    for name, value in values.items():
        high, low = FIELDS[name]
        if not 0 <= value < 1 << (high - low + 1):
            raise ValueError(f"{name} = {value} does not fit bits {high}:{low}")
        word |= value << low
    return word


def decode(word):
    fields = {}
    for name, (high, low) in FIELDS.items():
        fields[name] = (word >> low) & ((1 << (high - low + 1)) - 1)
    return fields


def standard_program():
    program = [encode(op=NOP)] * LOOP_LENGTH

    # swap: pick the sample, inject last period's partial
    program[0] = encode(pick=1, d=0, dmod=MOD_FP, inject=1, c=15, cmod=MOD_P0)

    # beam sum over the four channels of the other frame
    for channel in range(4):
        program[1 + channel] = encode(
            op=MACZ if channel == 0 else MAC,
            a=4 + channel,
            amod=MOD_F,
            b=8 + channel,
            base=1,
            c=12 + channel // 2,
            clane=channel % 2,
        )
    program[5] = encode(op=STORE, d=14, dmod=MOD_P0)

    # weights for the next beam
    for channel in range(4):
        program[6 + channel] = encode(
            op=ROT,
            b=8 + channel,
            d=8 + channel,
            base=1,
            c=12 + channel // 2,
            clane=channel % 2,
        )
    return program


def injection_program():
    # Every swap puts entry 8 + 4F + P on the ring in place of the sample, so the
    # beam adder sums loaded words instead of products.
    program = [encode(op=NOP)] * LOOP_LENGTH
    program[0] = encode(pick=1, d=0, dmod=MOD_FP, inject=1, c=8, cmod=MOD_FP)
    return program


def start_offsets():
    # Tile t swaps 2t active edges after the start, and its swap is slot 0.
    return [2 * tile for tile in range(TILES)]


# Register addresses
def loop_all_address(entry):
    return 0x3000 | entry << 4


def offset_address(tile):
    return 0x1000 | tile << 8 | 1 << 2


def rf_address(tile, entry, lane):
    return 0x2000 | tile << 8 | entry << 4 | lane << 2


def lane_value(value):
    real, imag = value
    return (imag & 0xFFFF) << 16 | (real & 0xFFFF)


def program_writes(program, offsets):
    writes = [(loop_all_address(entry), word) for entry, word in enumerate(program)]
    writes += [(offset_address(tile), offset) for tile, offset in enumerate(offsets)]
    return writes


def weight_writes(base, step):
    # Channel k of tile t is array channel t + 16k.
    writes = []
    for tile in range(TILES):
        channels = [tile + 16 * k for k in range(4)]
        for k, channel in enumerate(channels):
            writes.append((rf_address(tile, 8 + k, 0), lane_value(base[channel])))
            writes.append((rf_address(tile, 8 + k, 1), lane_value(step[channel])))
        for pair in range(2):
            for lane in range(2):
                channel = channels[2 * pair + lane]
                writes.append((rf_address(tile, 12 + pair, lane), lane_value(base[channel])))
    return writes


def entry_writes(tile, entry, word):
    return [
        (rf_address(tile, entry, 0), word & 0xFFFFFFFF),
        (rf_address(tile, entry, 1), (word >> 32) & 0xFFFFFFFF),
        (rf_address(tile, entry, 2), (word >> 64) & 0xFFFF),
    ]
