import math
from collections import deque

CHANNELS = 6
TILES = 16
SLOTS = 16
SIDE = 32
PIXELS = SIDE * SIDE
COUNTER_MAX = 0xFFFF

TABLE = tuple(math.floor(511 * math.sin(math.pi * m / 512) + 0.5) for m in range(257))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# link words

def pack_pixel(pols):
    word = 0
    for p, (re, im) in enumerate(pols):
        word |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (32 * p)
    return word


def unpack_pixel(word):
    return [(signed(word >> (32 * p), 16), signed(word >> (32 * p + 16), 16)) for p in range(4)]


pack_visibility = pack_pixel
unpack_visibility = unpack_pixel


def pack_coef(tile, slot, u0, v0, w0, du, dv, dw):
    word = (tile & 15) << 108 | (slot & 15) << 112
    for i, field in enumerate((u0, v0, w0, du, dv, dw)):
        word |= (field & 0x3FFFF) << (18 * i)
    return word


def unpack_coef(word):
    fields = tuple(signed(word >> (18 * i), 18) for i in range(6))
    return (word >> 108) & 15, (word >> 112) & 15, fields


def pack_command(slot, new_subgrid):
    return (slot & 15) | (1 if new_subgrid else 0) << 4


def unpack_command(word):
    return word & 15, (word >> 4) & 1


def pack_wterm(n_low, n_high):
    return (n_low & 0xFFFF) | (n_high & 0xFFFF) << 16


# arithmetic

def channel_terms(fields, c):
    u0, v0, w0, du, dv, dw = fields
    return signed(u0 + c * du, 18), signed(v0 + c * dv, 18), signed(w0 + c * dw, 18)


def phase(u_c, v_c, w_c, k, n):
    return (u_c * (k % SIDE) + v_c * (k // SIDE) + ((w_c * n) >> 15)) & 0xFFFFF


def phasor(phase20):
    i = (phase20 & 0xFFFFF) >> 10
    q = i >> 8
    j = i & 255
    if q == 0:
        return TABLE[256 - j], TABLE[j]
    if q == 1:
        return -TABLE[j], TABLE[256 - j]
    if q == 2:
        return -TABLE[256 - j], -TABLE[j]
    return TABLE[j], -TABLE[256 - j]


def round_product(x):
    return (x + 512) >> 10


def cmul(a, b, cosine, sine):
    return round_product(a * cosine - b * sine), round_product(a * sine + b * cosine)


def accumulate(total, product, first=False):
    return signed(product if first else total + product, 27)


def output(total, shift):
    if shift:
        total = (total + (1 << (shift - 1))) >> shift
    return max(-32768, min(32767, total))


# passes

def _tile_words(pols, n_table, fields, channels, shift):
    words = []
    for c in range(channels):
        u_c, v_c, w_c = channel_terms(fields, c)
        sums = [0] * 8
        for k in range(PIXELS):
            cosine, sine = phasor(phase(u_c, v_c, w_c, k, n_table[k]))
            for p, (a, b) in enumerate(pols[k]):
                re, im = cmul(a, b, cosine, sine)
                sums[2 * p] += re
                sums[2 * p + 1] += im
        # the sum cannot overflow 27 bits, so one wrap at the end matches the accumulator
        sums = [output(signed(total, 27), shift) for total in sums]
        words.append(pack_visibility(zip(sums[0::2], sums[1::2])))
    return words


def tile_pass(pixels, n_table, fields, channels=CHANNELS, shift=0):
    return _tile_words([unpack_pixel(word) for word in pixels], n_table, fields, channels, shift)


def pass_words(pixels, n_table, coefficients, channels=CHANNELS, shift=0):
    pols = [unpack_pixel(word) for word in pixels]
    words = []
    for fields in coefficients:
        words += _tile_words(pols, n_table, fields, channels, shift)
    return words


# engine

class Pass:
    def __init__(self, subgrid, slot, coefficients, shift):
        self.subgrid = subgrid
        self.slot = slot
        self.coefficients = coefficients
        self.shift = shift


class Engine:
    def __init__(self, channels=CHANNELS):
        self.channels = channels
        self.coefficients = [[(0,) * 6 for _ in range(TILES)] for _ in range(SLOTS)]
        self.n_table = [0] * PIXELS
        self.compute_reset()

    def compute_reset(self):
        self.shift = 0
        self.queue = deque()
        self.subgrids = {}
        self.loader = -1
        self.commanded = -1
        self.frame_open = False
        self.resynchronizing = True
        self.received = [set() for _ in range(SLOTS)]
        self.dropped_pixels = 0
        self.dropped_passes = 0
        self.passes_done = 0

    # register port

    def control(self, value):
        self.shift = value & 15

    def wterm(self, address, value):
        self.n_table[2 * address] = signed(value, 16)
        self.n_table[2 * address + 1] = signed(value >> 16, 16)

    def write(self, address, value):
        if address == 0x001:
            self.control(value)
        elif 0x400 <= address <= 0x5FF:
            self.wterm(address - 0x400, value)
        else:
            raise ValueError(f"no writable register at {address:#05x}")

    # input link

    def link(self, kind, data):
        if kind == 2:
            tile, slot, fields = unpack_coef(data)
            self.coefficients[slot][tile] = fields
            self.received[slot].add(tile)
        elif kind == 3:
            self._command(*unpack_command(data))
        elif kind == 1 and not self.resynchronizing:
            self.loader += 1
            self.subgrids[self.loader] = [data]
            self.frame_open = True
        elif kind == 0 and self.frame_open:
            pixels = self.subgrids[self.loader]
            pixels.append(data)
            self.frame_open = len(pixels) < PIXELS
        else:
            self.dropped_pixels = min(self.dropped_pixels + 1, COUNTER_MAX)
        return self._run()

    def _command(self, slot, new_subgrid):
        if self.resynchronizing:
            if not (new_subgrid and len(self.received[slot]) == TILES):
                self.dropped_passes = min(self.dropped_passes + 1, COUNTER_MAX)
                return
            self.resynchronizing = False
        if new_subgrid:
            self.commanded += 1
        self.queue.append(Pass(self.commanded, slot, list(self.coefficients[slot]), self.shift))

    def _run(self):
        words = []
        while self.queue and len(self.subgrids.get(self.queue[0].subgrid, ())) == PIXELS:
            job = self.queue.popleft()
            words += pass_words(self.subgrids[job.subgrid], self.n_table, job.coefficients, self.channels, job.shift)
            self.passes_done = min(self.passes_done + 1, COUNTER_MAX)

        oldest = min([self.loader, self.commanded] + [job.subgrid for job in self.queue])
        for number in [number for number in self.subgrids if number < oldest]:
            del self.subgrids[number]
        return words

    # event stream

    def feed(self, event):
        name, *arguments = event
        if name == "link":
            return self.link(*arguments)
        if name == "reset":
            self.compute_reset()
        elif name == "control":
            self.control(*arguments)
        elif name == "wterm":
            self.wterm(*arguments)
        elif name == "write":
            self.write(*arguments)
        else:
            raise ValueError(f"unknown event {name}")
        return []

    def run(self, events):
        for event in events:
            yield from self.feed(event)
