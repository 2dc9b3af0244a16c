"""Packet-level model of the engine, from packets to output beats."""

from dataclasses import fields

from model.isa import ENTRY_FIELDS, Context, Lane

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

VERTEX = 0x01
MATRIX = 0x02
STACK = 0x03
LIGHT = 0x04
MATERIAL = 0x05
LIGHTMODEL = 0x06
ENABLE = 0x07
VIEWPORT = 0x08
MICROCODE = 0x09
FLUSH = 0x0A

CONFIG_TYPES = (MATRIX, STACK, LIGHT, MATERIAL, LIGHTMODEL, ENABLE, VIEWPORT, MICROCODE)

JOB_DERIVED = "derived"
JOB_PREPARE = "prepare"
STORE_WORDS = 64

BUFFER_VERTICES = 32
MV_LEVELS = 16
P_LEVELS = 2

# light record word of each value of a LIGHT packet
LIGHT_WORD = tuple(range(13)) + (14, 15, 16, 17, 13, 18, 19, 20)

LIGHT_STRIDE = 28
MATERIAL_BASE = 224
AMBIENT_BASE = 241
STAGE_MATERIAL = 168
STAGE_AMBIENT = 185
STAGE_BASE = 160
VIEWPORT_BASE = 248
MV_BASE = 51

# buffer component of each payload value of a VERTEX packet (None: unused)
VERTEX_SLOT = (0, 1, 2, 3, 4, 5, 6, None, 8, 9, 10, 11)

PENDING_MATERIAL = 8
PENDING_AMBIENT = 9


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def halves(words, count):
    """Splits payload words into their 32-bit values, low half first."""
    values = []
    for word in words:
        values.append(word & MASK32)
        values.append((word >> 32) & MASK32)
    return values[:count]


def clip_code(xc, yc, zc, wc):
    x, y, z, w = (signed32(v) for v in (xc, yc, zc, wc))
    code = 0
    for bit, value in enumerate((x, y, z)):
        if value < -w:
            code |= 1 << (2 * bit)
        if value > w:
            code |= 1 << (2 * bit + 1)
    return code


def w_flag(wc):
    """Header bit 118: the clip-space w is zero or negative."""
    return int(signed32(wc) <= 0)


def pack_vertex(staging, two_sided):
    """Beats of one vertex from a lane's 16 staging slots."""
    code = clip_code(*staging[0:4])
    first = (1 << 127) | (int(two_sided) << 126) | (code << 120) | (w_flag(staging[3]) << 118)
    first |= (staging[4] & MASK32) << 64
    first |= (staging[5] & MASK32) << 32
    first |= staging[6] & MASK32
    beats = [first]
    colours = (8, 12) if two_sided else (8,)
    for base in colours:
        beat = 0
        for k in range(4):
            beat |= (staging[base + k] & MASK32) << (96 - 32 * k)
        beats.append(beat)
    return beats


def matrix_base(stack, level):
    """Bank ('mtx' or 'scr') and first word of a stack level."""
    if stack == 1:
        return "mtx", 17 * level
    if level <= 10:
        return "mtx", MV_BASE + 17 * level
    return "scr", 17 * (level - 11)


class Engine:
    """The engine as the host sees it, one call per packet."""

    def __init__(self, rom=(), lanes=2):
        self.rom = list(rom)
        # every bank word is undefined (None) until the host writes it, so a
        # program that reads a word the host never sent stops the model
        self.lanes = [Lane([None] * 256, [None] * 256, [None] * 256) for _ in range(lanes)]
        # Staged words live in the scratch banks of lanes 0 and 1. A one-lane
        # engine keeps both banks as well, so its second is a list of its own.
        self.stage_banks = [lane.scr for lane in self.lanes[:2]]
        while len(self.stage_banks) < 2:
            self.stage_banks.append([None] * 256)
        self.ucode = [0] * STORE_WORDS
        self.ivb = [[0] * 256 for _ in range(2)]
        self.staging = [[0] * 16 for _ in range(2)]
        self.vertices = []
        self.jobs = []
        self.serial = 0
        self.core_reset()

    def core_reset(self):
        """Decoder and sequencer state back to reset. The banks, the store and
        the buffers keep whatever they held, which the host must not rely on."""
        self.entry_table = 0
        self.filling = 0
        self.count = 0
        self.buffer_serials = []
        self.lighting = False
        self.light_en = 0
        self.light_dir = 0
        self.two_sided = False
        self.mv_level = 0
        self.p_level = 0
        self.pending = 0
        self.derived_dirty = False
        self.prepare_dirty = False
        self.store_loaded = False
        for lane in self.lanes:
            lane.reset()

    # banks of both lanes
    def write_bank(self, bank, address, value, lanes=None):
        if value is not None:
            value &= MASK32
        for index in (range(len(self.lanes)) if lanes is None else lanes):
            getattr(self.lanes[index], bank)[address & 0xFF] = value

    def read_bank(self, bank, address, lane=0):
        return getattr(self.lanes[lane], bank)[address & 0xFF]

    def stage(self, number, value):
        if value is not None:
            value &= MASK32
        self.stage_banks[number % 2][STAGE_BASE + number // 2] = value

    def staged(self, number):
        return self.stage_banks[number % 2][STAGE_BASE + number // 2]

    # programs
    def context(self, pair_words=None, half=0):
        values = {"lighting": self.lighting, "light_en": self.light_en, "light_dir": self.light_dir,
                  "two_sided": self.two_sided, "mv_level": self.mv_level, "p_level": self.p_level,
                  "ivb": list(pair_words) if pair_words is not None else [0] * 16, "half": half}
        known = {item.name for item in fields(Context)}
        return Context(**{name: value for name, value in values.items() if name in known})

    def program_space(self):
        """The loaded store followed by the fixed routine words."""
        return self.ucode + self.rom

    def entry(self, job):
        high, low = ENTRY_FIELDS[job]
        return field(self.entry_table, high, low)

    def run_job(self, job):
        self.jobs.append(job)
        space = self.program_space()
        for lane in self.lanes:
            lane.run(space, self.entry(job), self.context())

    def prepare_jobs(self):
        if self.derived_dirty:
            self.run_job(JOB_DERIVED)
            self.derived_dirty = False
        if self.lighting and self.prepare_dirty:
            self.run_job(JOB_PREPARE)
            self.prepare_dirty = False

    def hand_over(self):
        """Runs the vertex program over the filling buffer, pair by pair."""
        if self.count == 0:
            return
        buffer = self.ivb[self.filling]
        program = self.entry("lit" if self.lighting else "unlit")
        space = self.program_space()
        two_sided = self.lighting and self.two_sided
        # one lane runs the program for each half in turn
        for pair in range((self.count + 1) // 2):
            words = buffer[16 * pair:16 * pair + 16]
            for half in range(2):
                if len(self.lanes) == 1 and 2 * pair + half >= self.count:
                    break
                lane = self.lanes[half % len(self.lanes)]
                writes = lane.run(space, program, self.context(words, half))
                for slot, value in writes.items():
                    self.staging[half][slot] = value & MASK32
            for half in range(2):
                index = 2 * pair + half
                if index < self.count:
                    serial = self.buffer_serials[index]
                    beats = pack_vertex(self.staging[half], two_sided)
                    self.vertices.append((serial, beats))
        self.jobs.append("lit" if self.lighting else "unlit")
        self.filling ^= 1
        self.count = 0
        self.buffer_serials = []

    # packets
    def packet(self, words):
        """Takes one whole packet and returns the vertices it sent out, each as
        (serial number of its VERTEX packet, list of beats)."""
        start = len(self.vertices)
        header = words[0]
        kind = field(header, 63, 56)
        length = field(header, 55, 48)
        if len(words) != length + 1:
            raise ValueError("packet of %d words with length %d" % (len(words), length))
        payload = list(words[1:])

        if kind in (VERTEX, FLUSH) and not self.store_loaded:
            return []
        if kind == VERTEX:
            self.vertex(payload)
        elif kind == FLUSH:
            self.prepare_jobs()
            self.hand_over()
        elif kind in CONFIG_TYPES:
            self.hand_over()
            getattr(self, "config_%02x" % kind)(header, payload)
        return self.vertices[start:]

    def vertex(self, payload):
        self.prepare_jobs()
        values = halves(payload, 12)
        pair, half = divmod(self.count, 2)
        shift = 32 * half
        keep = MASK64 ^ (MASK32 << shift)
        buffer = self.ivb[self.filling]
        for value, slot in zip(values, VERTEX_SLOT):
            if slot is not None:
                word = 16 * pair + slot
                buffer[word] = (buffer[word] & keep) | (value << shift)
        self.buffer_serials.append(self.serial)
        self.serial += 1
        self.count += 1
        if self.count == BUFFER_VERTICES:
            self.hand_over()

    def config_02(self, header, payload):
        stack = field(header, 0, 0)
        exponent = field(header, 15, 8)
        exponent_word = exponent - 256 if exponent & 0x80 else exponent
        bank, base = matrix_base(stack, self.p_level if stack else self.mv_level)
        for k, value in enumerate(halves(payload, 16)):
            self.write_bank(bank, base + k, value)
        self.write_bank(bank, base + 16, exponent_word)
        self.derived_dirty = True

    def config_03(self, header, payload):
        stack = field(header, 0, 0)
        pop = field(header, 1, 1)
        level = self.p_level if stack else self.mv_level
        top = (P_LEVELS if stack else MV_LEVELS) - 1
        if pop and level > 0:
            level -= 1
        elif not pop and level < top:
            source_bank, source = matrix_base(stack, level)
            target_bank, target = matrix_base(stack, level + 1)
            for k in range(17):
                self.write_bank(target_bank, target + k, self.read_bank(source_bank, source + k))
            level += 1
        else:
            return
        if stack:
            self.p_level = level
        else:
            self.mv_level = level
        self.derived_dirty = True

    def config_04(self, header, payload):
        light = field(header, 2, 0)
        values = halves(payload, 21)
        for value, offset in zip(values, LIGHT_WORD):
            if self.lighting:
                self.write_bank("lgt", LIGHT_STRIDE * light + offset, value)
            else:
                self.stage(21 * light + offset, value)
        if self.lighting:
            self.pending &= ~(1 << light)
        else:
            self.pending |= 1 << light
        if values[12] == 0:
            self.light_dir |= 1 << light
        else:
            self.light_dir &= ~(1 << light)
        self.prepare_dirty = True

    def config_05(self, header, payload):
        self.record(halves(payload, 17), MATERIAL_BASE, STAGE_MATERIAL, PENDING_MATERIAL)

    def config_06(self, header, payload):
        self.record(halves(payload, 4), AMBIENT_BASE, STAGE_AMBIENT, PENDING_AMBIENT)

    def record(self, values, base, stage_base, pending_bit):
        for j, value in enumerate(values):
            if self.lighting:
                self.write_bank("lgt", base + j, value)
            else:
                self.stage(stage_base + j, value)
        if self.lighting:
            self.pending &= ~(1 << pending_bit)
        else:
            self.pending |= 1 << pending_bit
        self.prepare_dirty = True

    def config_07(self, header, payload):
        state = (bool(field(header, 0, 0)), field(header, 15, 8), bool(field(header, 16, 16)))
        if state != (self.lighting, self.light_en, self.two_sided):
            self.derived_dirty = True
            self.prepare_dirty = True
        self.lighting, self.light_en, self.two_sided = state
        if self.lighting and self.pending:
            self.copy_staged()

    def copy_staged(self):
        for light in range(8):
            if self.pending & (1 << light):
                for offset in range(21):
                    value = self.staged(21 * light + offset)
                    self.write_bank("lgt", LIGHT_STRIDE * light + offset, value)
        if self.pending & (1 << PENDING_MATERIAL):
            for j in range(17):
                self.write_bank("lgt", MATERIAL_BASE + j, self.staged(STAGE_MATERIAL + j))
        if self.pending & (1 << PENDING_AMBIENT):
            for j in range(4):
                self.write_bank("lgt", AMBIENT_BASE + j, self.staged(STAGE_AMBIENT + j))
        self.pending = 0

    def config_08(self, header, payload):
        sx, ox, sy, oy, sz, oz = halves(payload, 6)
        for k, value in enumerate((ox, sx, oy, sy, oz, sz)):
            self.write_bank("mtx", VIEWPORT_BASE + k, value)
        self.derived_dirty = True

    def config_09(self, header, payload):
        start = field(header, 5, 0)
        for k, word in enumerate(payload):
            address = (start + k) & 0x3F
            self.ucode[address] = word & MASK64
            if address == 0:
                self.entry_table = word & MASK64
        if payload:
            self.store_loaded = True

    def cut_microcode(self):
        """A MICROCODE packet cut by a fabric reset after its first payload
        word has cleared the store flag, whatever it wrote."""
        self.store_loaded = False
