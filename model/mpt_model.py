# ---------------------------------------------------------------------------
# mpt_model.py  Bit-exact reference model of Coppermine-MPT
# ---------------------------------------------------------------------------

import math

ATOMS = 64
CHANNELS = 8
VALUES = 9
BASES = 8
FILTERS = 3
WEIGHTS = FILTERS * BASES
TABLE_ENTRIES = 64
MAX_EDGES = 1024
TENSOR_BEATS = ATOMS * VALUES

ONE = 1 << 12

# Filter of each tensor value (scalar, antisymmetric, symmetric-traceless)
GROUP = (0, 1, 1, 1, 2, 2, 2, 2, 2)


# ===========================================================================
# Rounding and saturation
# ===========================================================================

def rne(x, s):
    if s <= 0:
        return x << -s
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def clamp(x, low, high):
    return low if x < low else high if x > high else x


def sat16(x):
    return clamp(x, -(1 << 15), (1 << 15) - 1)


def sat20(x):
    return clamp(x, -(1 << 19), (1 << 19) - 1)


def negsat20(x):
    return sat20(-x)


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def unsigned(x, bits):
    return x & ((1 << bits) - 1)


# ===========================================================================
# Tensor layout
# ===========================================================================

def matrix(v):
    return (
        (v[0] + v[4], v[5] + v[1], v[6] + v[2]),
        (v[5] - v[1], v[0] + v[7], v[8] + v[3]),
        (v[6] - v[2], v[8] - v[3], v[0] - v[4] - v[7]),
    )


def pack(values, width):
    word = 0
    for n, value in enumerate(values):
        word |= unsigned(value, width) << (width * n)
    return word


def unpack(word, width, count=VALUES):
    return [signed(word >> (width * n), width) for n in range(count)]


# ===========================================================================
# Edge records
# ===========================================================================

END_BIT = 1 << 60
NO_EDGE_BIT = 1 << 61


def edge_record(first, second, dx, dy, dz, last=False, no_edge=False):
    word = (first & 63) | (second & 63) << 6
    word |= unsigned(dx, 16) << 12 | unsigned(dy, 16) << 28 | unsigned(dz, 16) << 44
    if last:
        word |= END_BIT
    if no_edge:
        word |= NO_EDGE_BIT
    return word


def end_record():
    return END_BIT | NO_EDGE_BIT


def decode_record(word):
    return (word & 63, (word >> 6) & 63,
            signed(word >> 12, 16), signed(word >> 28, 16), signed(word >> 44, 16))


# ===========================================================================
# Edge geometry
# ===========================================================================

def inverse_sqrt(a):
    index = a >> 26
    y = math.isqrt((1 << 39) // (2 * index + 1))
    for _ in range(2):
        x = a >> 16
        q = (y * y) >> 16
        t = (x * q) >> 16
        c = 3 * (1 << 16) - t
        y = (y * c) >> 17
    return y


def unit_and_distance(dx, dy, dz):
    n2 = dx * dx + dy * dy + dz * dz
    if n2 == 0:
        return (0, 0, 0), 0

    p = n2.bit_length() - 1
    e2 = 2 * -((p - 30) // 2)
    y = inverse_sqrt(n2 << e2)

    half = e2 // 2
    u = tuple(sat16(rne(d * y, 20 - half)) for d in (dx, dy, dz))
    r = min(rne(n2 * y, 32 - half), 65535)
    return u, r


def basis_values(r, table):
    idx = r >> 9
    frac = r & 511
    if idx >= TABLE_ENTRIES:
        return idx, frac, [0] * BASES

    entry = table[idx]
    if entry is None:
        raise ValueError("radial table entry %d read before it was written" % idx)
    basis = [sat16(value + rne(slope * frac, 12)) for value, slope in entry]
    return idx, frac, basis


def edge_tensor(u):
    ux, uy, uz = u
    sq_x = rne(ux * ux, 12)
    sq_y = rne(uy * uy, 12)
    sq_z = rne(uz * uz, 12)
    tr = sq_x + sq_y + sq_z
    t3 = (2 * tr + 3) // 6
    return [
        ONE,
        -uz,
        uy,
        -ux,
        sq_x - t3,
        rne(ux * uy, 12),
        rne(ux * uz, 12),
        sq_y - t3,
        rne(uy * uz, 12),
    ]


def geometry(dx, dy, dz, table):
    u, r = unit_and_distance(dx, dy, dz)
    idx, frac, basis = basis_values(r, table)
    return u, r, idx, frac, basis, edge_tensor(u)


# ===========================================================================
# Filters and messages
# ===========================================================================

def filters(weights24, basis):
    return [sat20(sum(rne(weights24[BASES * g + b] * basis[b], 12) for b in range(BASES)))
            for g in range(FILTERS)]


def messages_embedding(f, edge):
    m1 = [sat20(rne(f[GROUP[n]] * edge[n], 12)) for n in range(VALUES)]
    m2 = [negsat20(m1[n]) if 1 <= n <= 3 else m1[n] for n in range(VALUES)]
    return m1, m2


def messages_interaction(f, tensor_first, tensor_second):
    m1 = [sat20(rne(f[GROUP[n]] * tensor_second[n], 12)) for n in range(VALUES)]
    m2 = [sat20(rne(f[GROUP[n]] * tensor_first[n], 12)) for n in range(VALUES)]
    return m1, m2


# ===========================================================================
# Accumulation
# ===========================================================================

def add_sums(sums, update):
    return [sat20(s + x) for s, x in zip(sums, update)]


def tile_updates(edges):
    """Bank updates of one tile, in issue order, from (i, j, m1, m2) per edge."""
    updates = []
    running = [0] * VALUES
    previous = None
    for first, second, m1, m2 in edges:
        if previous is not None and first != previous:
            updates.append((previous, running))
            running = [0] * VALUES
        running = add_sums(running, m1)
        updates.append((second, list(m2)))
        previous = first
    if previous is not None:
        updates.append((previous, running))
    return updates


def apply_updates(bank, updates):
    for atom, update in updates:
        bank[atom] = add_sums(bank[atom], update)


def bank_words(tile, atom, sums9):
    """(bank, address, 60-bit word) of one tile's nine sums of one atom."""
    column = tile % 4
    address = (tile // 4) << 6 | atom
    return [(3 * column + b, address, pack(sums9[3 * b:3 * b + 3], 20)) for b in range(3)]


# ===========================================================================
# Node update
# ===========================================================================

def reciprocal(m):
    i = (m >> 9) & 63
    y = ((1 << 24) + 129 + 2 * i) // (2 * (129 + 2 * i))
    for _ in range(2):
        t = (m * y) >> 15
        c = (1 << 17) - t
        y = (y * c) >> 16
    return y


def node_update(sums9, tensor9=None):
    m_matrix = matrix(sums9)
    if tensor9 is None:
        y_matrix = m_matrix
    else:
        x_matrix = matrix(tensor9)
        y_matrix = [[sum(rne(x_matrix[p][k] * m_matrix[k][q], 12)
                         + rne(m_matrix[p][k] * x_matrix[k][q], 12) for k in range(3))
                     for q in range(3)] for p in range(3)]
    (y_xx, y_xy, y_xz), (y_yx, y_yy, y_yz), (y_zx, y_zy, y_zz) = y_matrix

    # Split
    w0 = (2 * (y_xx + y_yy + y_zz) + 3) // 6
    w = [
        w0,
        rne(y_xy - y_yx, 1),
        rne(y_xz - y_zx, 1),
        rne(y_yz - y_zy, 1),
        y_xx - w0,
        rne(y_xy + y_yx, 1),
        rne(y_xz + y_zx, 1),
        y_yy - w0,
        rne(y_yz + y_zy, 1),
    ]

    # Block scale
    elements = [value for row in y_matrix for value in row]
    k = 0
    while any(not -(1 << 16) <= (value >> k) < (1 << 16) for value in elements):
        k += 1
    power = sum((value >> k) * (value >> k) for value in elements)

    # Reciprocal of one plus the squared norm
    d = (1 << 24) + (power << (2 * k))
    e = d.bit_length() - 1
    m = d >> (e - 15)
    y = reciprocal(m)

    return [sat16(rne((value >> k) * y, e - 8 - k)) for value in w]


# ===========================================================================
# Message pass of all tiles
# ===========================================================================

def message_pass(records, table, weights, tensors=None):
    """Bank updates of every tile for one pass over decoded edge records.

    weights holds the active set of each channel. tensors is the tensor store
    (atom, value, channel) in the interaction pass and None otherwise.
    """
    per_tile = [[] for _ in range(CHANNELS)]
    for first, second, dx, dy, dz in records:
        basis, edge = geometry(dx, dy, dz, table)[4:]
        for tile in range(CHANNELS):
            f = filters(weights[tile], basis)
            if tensors is None:
                m1, m2 = messages_embedding(f, edge)
            else:
                tensor_first = [tensors[first][n][tile] for n in range(VALUES)]
                tensor_second = [tensors[second][n][tile] for n in range(VALUES)]
                if None in tensor_first or None in tensor_second:
                    raise ValueError("tensor store read before it was written")
                m1, m2 = messages_interaction(f, tensor_first, tensor_second)
            per_tile[tile].append((first, second, m1, m2))
    return [tile_updates(edges) for edges in per_tile]


# ===========================================================================
# Block
# ===========================================================================

CONTROL = 0x000
STATUS = 0x001
EDGE_COUNT = 0x002
PASS_CYCLES = 0x003
RADIAL_TABLE = 0x200
WEIGHT_WORDS = 0x400

BUSY = 1 << 0
WEIGHTS_READY = 1 << 1
OVERFLOW = 1 << 2
CMD_ERROR = 1 << 3
TABLE_ERROR = 1 << 4
TLAST_ERROR = 1 << 5
SWEEP = 1 << 6
STICKY = OVERFLOW | CMD_ERROR | TABLE_ERROR | TLAST_ERROR

LOAD, EMBED_STREAM, EMBED_REPLAY, INTERACTION, UPDATE_EMBED, UPDATE_INTERACTION, STORE = range(1, 8)
MESSAGE_PASSES = (EMBED_STREAM, EMBED_REPLAY, INTERACTION)

# Settling time of the bank sweep, with margin for the first transfer
SWEEP_CYCLES = 400


class TimingDependent(Exception):
    """A host action whose outcome depends on when the block finishes a pass."""


class Block:
    """State that the host can see and change, pass by pass.

    The model is not cycle accurate. A pass started by the host is either
    waiting for host data (stream passes) or for WEIGHTS_READY, or finishing,
    which covers the cycles until the host has seen BUSY fall. Register
    accesses whose outcome depends on that time raise TimingDependent.
    """

    def __init__(self):
        self.table = [None] * TABLE_ENTRIES
        self.edge_buffer = []
        self.tensors = [[[None] * CHANNELS for _ in range(VALUES)] for _ in range(ATOMS)]
        self.reset()

    def reset(self):
        self.staging = [(0, 0)] * (BASES - 1)
        self.weight_sets = [[[0] * WEIGHTS for _ in range(CHANNELS)] for _ in range(2)]
        self.active = 0
        self.weights_ready = False
        self.status = 0
        self.edge_count = 0
        self.banks = [[[0] * VALUES for _ in range(ATOMS)] for _ in range(CHANNELS)]
        self.running = None
        self.phase = "idle"
        self.since_reset = 0
        self.stream_records = []
        self.beats = 0
        self.last_updates = None

    def elapse(self, cycles):
        self.since_reset += cycles

    # Register port
    # -----------------------------------------------------------------------

    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address == CONTROL:
            if data & 0x100:
                self.weights_ready = True
            if data & 7:
                self.command(data & 7)
            if self.phase == "waiting_weights" and self.weights_ready:
                self.start_message_pass()
        elif address == STATUS:
            self.status &= ~(data & STICKY)
        elif RADIAL_TABLE <= address < RADIAL_TABLE + 8 * TABLE_ENTRIES:
            self.write_table(address - RADIAL_TABLE, data)
        elif WEIGHT_WORDS <= address < WEIGHT_WORDS + 12 * CHANNELS:
            channel, word = divmod(address - WEIGHT_WORDS, 12)
            inactive = self.weight_sets[1 - self.active][channel]
            inactive[2 * word] = signed(data, 16)
            inactive[2 * word + 1] = signed(data >> 16, 16)

    def write_table(self, offset, data):
        if self.running in MESSAGE_PASSES:
            if self.phase == "finishing":
                raise TimingDependent("RADIAL_TABLE write while a message pass may be ending")
            if self.phase == "waiting_weights":
                raise TimingDependent("RADIAL_TABLE write while a message pass waits for weights")
            self.status |= TABLE_ERROR
            return
        idx, word = divmod(offset, 8)
        pair = (signed(data, 16), signed(data >> 16, 16))
        if word < BASES - 1:
            self.staging[word] = pair
        else:
            self.table[idx] = list(self.staging) + [pair]

    def read(self, address):
        """(value, mask of the bits that the model knows)"""
        address &= 0xFFF
        full = 0xFFFFFFFF
        if address == STATUS:
            value = self.status
            if self.weights_ready:
                value |= WEIGHTS_READY
            known = full
            if self.phase in ("waiting_weights", "streaming"):
                value |= BUSY
            elif self.phase == "finishing":
                known &= ~BUSY
            if self.since_reset < SWEEP_CYCLES:
                known &= ~SWEEP
            return value & known, known
        if address == EDGE_COUNT:
            if self.running == EMBED_STREAM:
                return 0, 0
            return self.edge_count, full
        if address == PASS_CYCLES:
            return 0, 0
        return 0, full

    # Passes
    # -----------------------------------------------------------------------

    def command(self, code):
        if self.phase == "finishing":
            raise TimingDependent("command while a pass may be ending")
        if self.phase != "idle":
            self.status |= CMD_ERROR
            return
        self.running = code
        if code in MESSAGE_PASSES:
            self.phase = "waiting_weights"
            if self.weights_ready:
                self.start_message_pass()
        elif code in (LOAD, STORE):
            self.phase = "streaming"
            self.beats = 0
        else:
            self.node_update_pass(code == UPDATE_INTERACTION)
            self.phase = "finishing"

    def start_message_pass(self):
        self.active = 1 - self.active
        self.weights_ready = False
        if self.running == EMBED_STREAM:
            self.phase = "streaming"
            self.edge_count = 0
            self.stream_records = []
            return
        records = [decode_record(word) for word in self.edge_buffer[:self.edge_count]]
        tensors = self.tensors if self.running == INTERACTION else None
        self.accumulate(records, tensors)
        self.phase = "finishing"

    def accumulate(self, records, tensors):
        weights = self.weight_sets[self.active]
        self.last_updates = message_pass(records, self.table, weights, tensors)
        for tile, updates in enumerate(self.last_updates):
            apply_updates(self.banks[tile], updates)

    def edges(self, records):
        """Records offered on the edge stream during pass 2."""
        for word in records:
            if self.running != EMBED_STREAM or self.phase != "streaming":
                raise ValueError("edge record offered while edge_ready is low")
            if not word & NO_EDGE_BIT:
                if self.edge_count < MAX_EDGES:
                    stored = word & ((1 << 64) - 1)
                    if self.edge_count < len(self.edge_buffer):
                        self.edge_buffer[self.edge_count] = stored
                    else:
                        self.edge_buffer.append(stored)
                    self.edge_count += 1
                    self.stream_records.append(decode_record(stored))
                else:
                    self.status |= OVERFLOW
            if word & END_BIT:
                self.accumulate(self.stream_records, None)
                self.phase = "finishing"

    def node_update_pass(self, interaction):
        for atom in range(ATOMS):
            for channel in range(CHANNELS):
                tensor = None
                if interaction:
                    tensor = [self.tensors[atom][n][channel] for n in range(VALUES)]
                    if None in tensor:
                        raise ValueError("tensor store read before it was written")
                result = node_update(self.banks[channel][atom], tensor)
                for n in range(VALUES):
                    self.tensors[atom][n][channel] = result[n]
                self.banks[channel][atom] = [0] * VALUES

    def load(self, beats):
        """(data, tlast) beats taken on the tensor input during pass 1."""
        for data, last in beats:
            if self.running != LOAD or self.phase != "streaming":
                raise ValueError("input beat offered while s_axis_tready is low")
            atom, n = divmod(self.beats, VALUES)
            for channel in range(CHANNELS):
                self.tensors[atom][n][channel] = signed(data >> (16 * channel), 16)
            if bool(last) != (self.beats == TENSOR_BEATS - 1):
                self.status |= TLAST_ERROR
            self.beats += 1
            if self.beats == TENSOR_BEATS:
                self.phase = "finishing"

    def store(self, count):
        """Next count (data, tlast) beats of the tensor output during pass 7."""
        beats = []
        for _ in range(count):
            if self.running != STORE or self.phase != "streaming":
                raise ValueError("output beat expected while m_axis_tvalid is low")
            atom, n = divmod(self.beats, VALUES)
            values = self.tensors[atom][n]
            if None in values:
                raise ValueError("tensor store read before it was written")
            beats.append((pack(values, 16), self.beats == TENSOR_BEATS - 1))
            self.beats += 1
            if self.beats == TENSOR_BEATS:
                self.phase = "finishing"
        return beats

    def wait_idle(self):
        if self.phase != "finishing" and self.phase != "idle":
            raise ValueError("pass %s cannot end while %s" % (self.running, self.phase))
        self.phase = "idle"
        self.running = None
