# FIELDS OF THE 64-BIT WORD (ocmp_pkg)
BASE_BITS = 12
DELTA_BITS = 5
DELTA_UNIT_SHIFT = 2
SUBPIXELS = 4

VTH_BASE_LSB = 0
VTH_DELTA_LSB = 12
GAIN_BASE_LSB = 32
GAIN_DELTA_LSB = 44

BASE_MAX = (1 << BASE_BITS) - 1
DELTA_MIN = -(1 << (DELTA_BITS - 1))
DELTA_MAX = (1 << (DELTA_BITS - 1)) - 1
WORD_MASK = (1 << 64) - 1


def _clamp(value, low, high):
    return low if value < low else high if value > high else value


def _check_values(values):
    if len(values) != SUBPIXELS:
        raise ValueError("a tile holds exactly four subpixels")
    for value in values:
        if not isinstance(value, int) or value < 0 or value > BASE_MAX:
            raise ValueError("parameter %r is not a 12-bit code" % (value,))


def encode_field(values):
    """Return (base, [delta0..delta3]) for four 12-bit values."""
    _check_values(values)
    base = (sum(values) + 2) >> 2
    deltas = [_clamp((value - base + 2) >> DELTA_UNIT_SHIFT, DELTA_MIN, DELTA_MAX) for value in values]
    return base, deltas


def decode_field(base, deltas):
    """Return the four 12-bit values of a base and its deltas."""
    return [_clamp(base + (delta << DELTA_UNIT_SHIFT), 0, BASE_MAX) for delta in deltas]


def _pack_field(base, deltas, base_lsb, delta_lsb):
    word = (base & BASE_MAX) << base_lsb
    for i, delta in enumerate(deltas):
        word |= (delta & ((1 << DELTA_BITS) - 1)) << (delta_lsb + DELTA_BITS * i)
    return word


def _unpack_field(word, base_lsb, delta_lsb):
    base = (word >> base_lsb) & BASE_MAX
    deltas = []
    for i in range(SUBPIXELS):
        raw = (word >> (delta_lsb + DELTA_BITS * i)) & ((1 << DELTA_BITS) - 1)
        deltas.append(raw - (1 << DELTA_BITS) if raw >> (DELTA_BITS - 1) else raw)
    return base, deltas


def pack(vth_base, vth_deltas, gain_base, gain_deltas):
    """Return the 64-bit word of explicit bases and deltas."""
    return (_pack_field(vth_base, vth_deltas, VTH_BASE_LSB, VTH_DELTA_LSB)
            | _pack_field(gain_base, gain_deltas, GAIN_BASE_LSB, GAIN_DELTA_LSB))


def unpack(word):
    """Return (vth_base, vth_deltas, gain_base, gain_deltas) of a 64-bit word."""
    vth_base, vth_deltas = _unpack_field(word, VTH_BASE_LSB, VTH_DELTA_LSB)
    gain_base, gain_deltas = _unpack_field(word, GAIN_BASE_LSB, GAIN_DELTA_LSB)
    return vth_base, vth_deltas, gain_base, gain_deltas


def encode(vth, gain):
    """Return the 64-bit tile word of four Vth codes and four gain codes (12 bits each)."""
    vth_base, vth_deltas = encode_field(list(vth))
    gain_base, gain_deltas = encode_field(list(gain))
    return pack(vth_base, vth_deltas, gain_base, gain_deltas)


def decode(word):
    """Return ([vth0..vth3], [gain0..gain3]) of a 64-bit tile word."""
    if word < 0 or word > WORD_MASK:
        raise ValueError("tile word is not 64 bits")
    vth_base, vth_deltas, gain_base, gain_deltas = unpack(word)
    return decode_field(vth_base, vth_deltas), decode_field(gain_base, gain_deltas)


def encode_line(vth, gain):
    """Return the tile words of one color of a line, column 4t + i in tile t."""
    if len(vth) != len(gain) or len(vth) % SUBPIXELS:
        raise ValueError("a line holds a whole number of tiles")
    return [encode(vth[i:i + SUBPIXELS], gain[i:i + SUBPIXELS]) for i in range(0, len(vth), SUBPIXELS)]


def decode_line(words):
    """Return (vth, gain) per column of a list of tile words."""
    vth, gain = [], []
    for word in words:
        tile_vth, tile_gain = decode(word)
        vth.extend(tile_vth)
        gain.extend(tile_gain)
    return vth, gain
