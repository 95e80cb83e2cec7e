"""Reference model of the PEU function, its scheduler and the degree-63 evaluation."""

import random

MASK28 = (1 << 28) - 1
MASK56 = (1 << 56) - 1
MASK64 = (1 << 64) - 1
LANES = 8
LIMBS = 4
POSITIONS = 256
BASIS = 8
SLOTS = 32
UNITS = 16  # limb tiles kept per slot: tile t and limb l at unit 4t + l
MONTGOMERY_SHIFT = 34

# error bits of the status beat
CPL_TAG = 1 << 0
TILE_TAG = 1 << 1
PARITY = 1 << 2
BAD_BEAT = 1 << 3
STRAY = 1 << 4
STALE_SCALARS = 1 << 5
BAD_INSTR = 1 << 6
LEVEL = 1 << 7
SCALE = 1 << 8

# memory faults of the bench's macro models (+fault_kind)
FAULT_STUCK0, FAULT_STUCK1, FAULT_FLIP = range(3)

# scheduler opcodes
OP_END, OP_SET, OP_MUL, OP_RESCALE, OP_LIN, OP_BABY = range(6)

# engine command opcodes
CMD_MUL, CMD_RESCALE, CMD_DROP, CMD_FETCH = 1, 2, 3, 4

# configuration packet types and their sizes in beats
PKT_MODULI = 0x01
PKT_CONSTANTS = 0x02
PKT_SCALARS = 0x03
PKT_STEP = 0x04
PKT_PROGRAM = 0x10
PKT_SETTINGS = 0x11
PKT_COMMIT = 0x3F
PACKET_BEATS = {PKT_MODULI: 2, PKT_CONSTANTS: 16, PKT_SCALARS: 128, PKT_STEP: 6,
                PKT_PROGRAM: 3, PKT_SETTINGS: 1, PKT_COMMIT: 1}


# modular arithmetic

def is_prime(n):
    if n < 2:
        return False
    for d in (2, 3, 5, 7, 11, 13):
        if n % d == 0:
            return n == d
    d = 17
    while d * d <= n:
        if n % d == 0:
            return False
        d += 2
    return True


def ntt_primes():
    """Every prime q = c * 2^17 + 1 with 2^27 < q < 2^28, smallest first."""
    primes = []
    for c in range(1 << 10, 1 << 11):
        q = (c << 17) + 1
        if (1 << 27) < q < (1 << 28) and is_prime(q):
            primes.append(q)
    return primes


def reduce_step(x, q):
    """One 17-bit Montgomery step for q = c * 2^17 + 1: (x + m q) / 2^17."""
    c = q >> 17
    m = (-x) & ((1 << 17) - 1)
    return ((x + m) >> 17) + m * c


_inverse = {}


def montgomery_inverse(q):
    if q not in _inverse:
        _inverse[q] = pow(2, -MONTGOMERY_SHIFT, q)
    return _inverse[q]


def mulred(x, scalar, q):
    """x * scalar * 2^-34 mod q by two reduction steps and one subtraction."""
    assert 0 <= x <= MASK28 and 0 <= scalar < q
    y = reduce_step(reduce_step(x * scalar, q), q)
    assert y < 2 * q
    if y >= q:
        y -= q
    assert y == x * scalar * montgomery_inverse(q) % q
    return y


def to_montgomery(a, q):
    return (a << MONTGOMERY_SHIFT) % q


# words and hashing

def pack(c0, c1):
    return (c0 & MASK28) | ((c1 & MASK28) << 28)


def unpack(word):
    return word & MASK28, (word >> 28) & MASK28


def mix64(z):
    z = (z + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def special_values(q):
    return [0, 1, q - 1, q, q + 1, MASK28, MASK28 - 1, q >> 1]


def data_word(seed, slot, unit, position, lane, q):
    """Scratchpad word of an initialised slot; one word in eight is a corner value."""
    index = (((slot * UNITS + unit) * POSITIONS + position) * LANES) + lane
    z = mix64(mix64((seed << 32) ^ index))
    c0, c1 = unpack(z)
    select = z >> 56
    if select < 16:
        c0 = special_values(q)[select & 7]
    elif select < 32:
        c1 = special_values(q)[select & 7]
    return pack(c0, c1)


def raw_word(seed, lane):
    return mix64(mix64((seed << 8) ^ lane)) & MASK56


def digest_update(digest, word):
    return mix64(digest ^ word)


# configuration

class ConfigSet:
    """Values of the configuration packets for all eight partitions."""

    def __init__(self, moduli):
        self.moduli = [list(row) for row in moduli]
        self.constants = [[0] * 32 for _ in range(LANES)]
        self.scalars = [[0] * 256 for _ in range(LANES)]
        self.step = [[0] * 12 for _ in range(LANES)]

    def randomize(self, rng):
        for k in range(LANES):
            for limb in range(LIMBS):
                q = self.moduli[k][limb]
                for i in range(8):
                    self.constants[k][8 * limb + i] = rng.randrange(q)
                for n in range(64):
                    self.scalars[k][64 * limb + n] = rng.randrange(q)
                for m in range(3):
                    self.step[k][3 * limb + m] = rng.randrange(q)
        return self

    def values(self, packet):
        """The list of values of one partition's lane, indexed by value number."""
        if packet == PKT_MODULI:
            return self.moduli
        if packet == PKT_CONSTANTS:
            return self.constants
        if packet == PKT_SCALARS:
            return self.scalars
        if packet == PKT_STEP:
            return self.step
        return None

    def words(self):
        out = []
        for k in range(LANES):
            out += self.moduli[k]
        for k in range(LANES):
            out += self.constants[k]
        for k in range(LANES):
            out += self.scalars[k]
        for k in range(LANES):
            out += self.step[k]
        return out


CONFIG_WORDS = LANES * (4 + 32 + 256 + 12)


class Partitions:
    """Configuration state that the partitions hold."""

    def __init__(self):
        self.moduli = [[(1 << 27) + 1] * LIMBS for _ in range(LANES)]
        self.constants = [[0] * 32 for _ in range(LANES)]
        self.scalars = [[0] * 256 for _ in range(LANES)]
        self.step = [[0] * 12 for _ in range(LANES)]

    def write(self, packet, config, beats):
        size = PACKET_BEATS[packet]
        target = {PKT_MODULI: self.moduli, PKT_CONSTANTS: self.constants,
                  PKT_SCALARS: self.scalars, PKT_STEP: self.step}[packet]
        source = config.values(packet)
        for k in range(LANES):
            for n in range(2 * min(beats, size)):
                target[k][n] = source[k][n]


def baby_position(words, state, limb):
    """Eight sums of one position; words[j][k] is the word taken as T_(j+1) on lane k."""
    sums = []
    for i in range(8):
        lanes = []
        for k in range(LANES):
            q = state.moduli[k][limb]
            c0 = state.constants[k][8 * limb + i] % q
            c1 = 0
            for j in range(BASIS):
                x0, x1 = unpack(words[j][k])
                scalar = state.scalars[k][64 * limb + 8 * j + i]
                c0 = (c0 + mulred(x0, scalar, q)) % q
                c1 = (c1 + mulred(x1, scalar, q)) % q
            lanes.append(pack(c0, c1))
        sums.append(lanes)
    return sums


def linear_position(x1, x2, state, limb):
    lanes = []
    for k in range(LANES):
        q = state.moduli[k][limb]
        constant, a1, a2 = state.step[k][3 * limb:3 * limb + 3]
        a0, a1c = unpack(x1[k])
        b0, b1c = unpack(x2[k])
        c0 = (constant + mulred(a0, a1, q) + mulred(b0, a2, q)) % q
        c1 = (mulred(a1c, a1, q) + mulred(b1c, a2, q)) % q
        lanes.append(pack(c0, c1))
    return lanes


# scheduler

def instruction(opcode, dst=0, a=0, b=0, level=0, scale=0):
    return (opcode << 28) | (dst << 23) | (a << 18) | (b << 13) | (level << 6) | scale


def command(opcode, tag, dst, a, b, level, scale):
    return (opcode << 60) | (tag << 56) | (dst << 51) | (a << 46) | (b << 41) | (level << 36) | (scale << 30)


def fetch_command(kind, dst, a, b, limbs, tiles):
    return (CMD_FETCH << 60) | (dst << 51) | (a << 46) | (b << 41) | (kind << 39) | ((limbs - 1) << 37) | ((tiles - 1) << 29)


class Slot:
    def __init__(self):
        self.level = 0
        self.scale = 0
        self.ready = False


class Job:
    def __init__(self, kind, dst, a, b, limbs, tiles):
        self.kind = kind  # 1 linear, 2 baby-step
        self.dst = dst
        self.a = a
        self.b = b
        self.limbs = limbs
        self.tiles = tiles
        self.digest = 0
        self.beats = 0


class Scheduler:
    """Command sequence of a program, with the slot table, level alignment and errors.

    Timing is left out: every command is taken to complete before the next
    instruction needs its result, which gives the same sequence, fields and
    data as any legal order of completions. Tags are chosen at run time and
    are not part of the sequence.
    """

    def __init__(self, machine):
        self.machine = machine
        self.slots = [Slot() for _ in range(SLOTS)]
        self.program = [0] * 32
        self.pc = 0
        self.running = False
        self.stopped = False

    def reset(self):
        self.slots = [Slot() for _ in range(SLOTS)]
        self.program = [0] * 32
        self.pc = 0
        self.running = False
        self.stopped = False

    def load(self, words):
        self.program = list(words) + [0] * (32 - len(words))
        self.pc = 0
        self.running = True
        self.stopped = False

    def align(self, sources, commands):
        unique = sorted(set(sources))
        lowest = min(self.slots[s].level for s in unique)
        for s in unique:
            if self.slots[s].level > lowest:
                commands.append(command(CMD_DROP, 0, s, s, 0, lowest, self.slots[s].scale))
                self.slots[s].level = lowest
        return lowest

    def step(self):
        """Runs instructions up to the next job or the end; returns (commands, job)."""
        commands = []
        m = self.machine
        while self.running:
            if self.pc >= 32:
                self.running = False
                break
            word = self.program[self.pc]
            self.pc += 1
            opcode = word >> 28
            dst = (word >> 23) & 31
            a = (word >> 18) & 31
            b = (word >> 13) & 31
            if opcode == OP_END:
                self.running = False
            elif opcode == OP_SET:
                slot = self.slots[dst]
                slot.level = (word >> 6) & 31
                slot.scale = word & 63
                slot.ready = True
            elif opcode == OP_MUL:
                level = self.align([a, b], commands)
                scale = (self.slots[a].scale + self.slots[b].scale) & 63
                commands.append(command(CMD_MUL, 0, dst, a, b, level, scale))
                m.engine_mul(dst, a, b)
                self.set_slot(dst, level, scale)
            elif opcode == OP_RESCALE:
                source = self.slots[a]
                if source.level == 0:
                    m.errors |= LEVEL
                    self.running = False
                    self.stopped = True
                    break
                level = source.level - 1
                scale = (source.scale - 1) & 63
                commands.append(command(CMD_RESCALE, 0, dst, a, 0, level, scale))
                m.engine_copy(dst, a)
                self.set_slot(dst, level, scale)
            elif opcode == OP_LIN:
                level = self.align([a, b], commands)
                if self.slots[a].scale != self.slots[b].scale:
                    m.errors |= SCALE
                scale = self.slots[a].scale
                job = Job(1, dst, a, b, m.limbs, m.tiles)
                commands.append(fetch_command(1, dst, a, b, m.limbs, m.tiles))
                self.set_slot(dst, level, scale)
                return commands, job
            elif opcode == OP_BABY:
                if a + 7 > 31 or dst + 7 > 31:
                    m.errors |= BAD_INSTR
                    self.running = False
                    self.stopped = True
                    break
                if not m.scalars_valid:
                    m.errors |= STALE_SCALARS
                    self.running = False
                    self.stopped = True
                    break
                level = self.align(list(range(a, a + 8)), commands)
                scale = self.slots[a].scale
                job = Job(2, dst, a, 0, m.limbs, m.tiles)
                commands.append(fetch_command(2, dst, a, 0, m.limbs, m.tiles))
                for i in range(8):
                    self.set_slot(dst + i, level, scale)
                return commands, job
            else:
                m.errors |= BAD_INSTR
                self.running = False
                self.stopped = True
        return commands, None

    def set_slot(self, index, level, scale):
        slot = self.slots[index]
        slot.level = level
        slot.scale = scale
        slot.ready = True


class Machine:
    """The PEU with its operand source, result sink and engine, run on a source script."""

    def __init__(self, configs, programs):
        self.configs = configs
        self.programs = programs
        self.state = Partitions()
        self.scheduler = Scheduler(self)
        self.scratch = {}
        self.errors = 0
        self.scalars_valid = False
        self.limbs = 1
        self.tiles = 1
        self.engine_moduli = None
        self.program_index = None
        self.program_commands = {}
        self.program_status = {}
        self.program_stopped = {}
        self.jobs = []
        self.pending_jobs = []
        self.perturbations = []
        self.unchecked = set()
        self.fault = None

    # scratchpad

    def init_slots(self, first, count, config, seed):
        moduli = self.configs[config].moduli
        for slot in range(first, first + count):
            units = []
            for unit in range(UNITS):
                limb = unit % LIMBS
                units.append([[data_word(seed, slot, unit, p, k, moduli[k][limb]) for k in range(LANES)]
                              for p in range(POSITIONS)])
            self.scratch[slot] = units

    def engine_mul(self, dst, a, b):
        result = []
        for unit in range(UNITS):
            limb = unit % LIMBS
            rows = []
            for p in range(POSITIONS):
                lanes = []
                for k in range(LANES):
                    q = self.state.moduli[k][limb]
                    x0, x1 = unpack(self.scratch[a][unit][p][k])
                    y0, y1 = unpack(self.scratch[b][unit][p][k])
                    lanes.append(pack(x0 * y0 % q, x1 * y1 % q))
                rows.append(lanes)
            result.append(rows)
        self.scratch[dst] = result

    def engine_copy(self, dst, a):
        self.scratch[dst] = [[list(row) for row in unit] for unit in self.scratch[a]]

    # program flow

    def finish_program(self):
        if self.program_index is None:
            return
        while self.scheduler.running:
            commands, job = self.scheduler.step()
            self.program_commands[self.program_index] += commands
            if job is not None:
                raise ValueError("program %d has a job with no operands in the script" % self.program_index)
        self.program_status[self.program_index] = self.errors
        self.program_stopped[self.program_index] = self.scheduler.stopped
        self.program_index = None

    def next_job(self):
        commands, job = self.scheduler.step()
        self.program_commands[self.program_index] += commands
        if job is None:
            raise ValueError("script expects a job that program %d does not start" % self.program_index)
        return job

    def run_job(self, job, flags):
        """Streams the job's operands in tile order and computes its results."""
        perturb = self.perturbations
        self.perturbations = []
        # A lane whose memory is faulty gives results that the interface leaves open.
        unchecked = self.unchecked
        self.unchecked = set()
        if unchecked:
            if job.kind != 2 or not self.fault_is_read(job):
                raise ValueError("the job reads no word that the memory fault changes")
            self.errors |= PARITY
        beats = []
        for t in range(job.tiles):
            for limb in range(job.limbs):
                unit = 4 * t + limb
                for p in range(POSITIONS):
                    if job.kind == 2:
                        for j in range(BASIS):
                            beats.append((j << 3 | limb, self.scratch[job.a + j][unit][p]))
                    else:
                        beats.append((limb, self.scratch[job.a][unit][p]))
                        beats.append((4 | limb, self.scratch[job.b][unit][p]))
        for kind, index, arg in perturb:
            if kind == 1:
                beats[index], beats[index + 1] = beats[index + 1], beats[index]
            elif kind == 2:
                tag, words = beats[index]
                beats[index] = (tag ^ arg, words)
        expected_tags = []
        for t in range(job.tiles):
            for limb in range(job.limbs):
                for p in range(POSITIONS):
                    if job.kind == 2:
                        expected_tags += [j << 3 | limb for j in range(BASIS)]
                    else:
                        expected_tags += [limb, 4 | limb]
        if any(tag != want for (tag, _), want in zip(beats, expected_tags)):
            self.errors |= TILE_TAG
        if flags & 1:
            self.errors |= STRAY
        results = {}
        per_position = BASIS if job.kind == 2 else 2
        digest = 0
        count = 0
        n = 0
        for t in range(job.tiles):
            for limb in range(job.limbs):
                unit = 4 * t + limb
                for p in range(POSITIONS):
                    words = [beats[n + j][1] for j in range(per_position)]
                    n += per_position
                    if job.kind == 2:
                        sums = baby_position(words, self.state, limb)
                    else:
                        sums = [linear_position(words[0], words[1], self.state, limb)]
                    for i, lanes in enumerate(sums):
                        for k, word in enumerate(lanes):
                            digest = digest_update(digest, 0 if k in unchecked else word)
                        count += 1
                        results.setdefault(job.dst + i, {}).setdefault(unit, {})[p] = lanes
        for slot, units in results.items():
            if slot not in self.scratch:
                self.scratch[slot] = [[[0] * LANES for _ in range(POSITIONS)] for _ in range(UNITS)]
            for unit, rows in units.items():
                for p, lanes in rows.items():
                    self.scratch[slot][unit][p] = list(lanes)
        job.digest = digest
        job.beats = count
        self.jobs.append(job)

    def fault_is_read(self, job):
        lane, memory, position, kind = self.fault
        for t in range(job.tiles):
            for limb in range(job.limbs):
                for p in range(POSITIONS):
                    word = self.scratch[job.a + memory][4 * t + limb][p][lane]
                    if position < 56:
                        stored = word >> position & 1
                    else:
                        group = position - 56
                        stored = 1 ^ bin(word >> 7 * group & 0x7F).count("1") & 1
                    if kind == FAULT_FLIP or stored != kind:
                        return True
        return False

    def reset(self):
        self.finish_program()
        self.errors = 0
        self.scalars_valid = False
        self.limbs = 1
        self.tiles = 1
        self.scheduler.reset()
        self.perturbations = []
        self.unchecked = set()

    def run(self, script):
        for op in script:
            name = op[0]
            if name == "init":
                self.init_slots(*op[1:])
            elif name == "cfg":
                packet, config, beats = op[1:]
                size = PACKET_BEATS.get(packet)
                if packet in (PKT_MODULI, PKT_CONSTANTS, PKT_SCALARS, PKT_STEP):
                    self.state.write(packet, self.configs[config], beats or size)
                    if packet == PKT_SCALARS and (beats or size) >= 128:
                        self.scalars_valid = True
                elif size is None:
                    self.errors |= BAD_BEAT
                else:
                    raise ValueError("use the script's own operation for packet %#x" % packet)
            elif name == "cfg_unwritten":
                pass
            elif name == "fault":
                lane, memory, position, kind = op[1:]
                if memory >= BASIS:
                    raise ValueError("the model checks faults of basis memories only")
                self.unchecked.add(lane)
                self.fault = (lane, memory, position, kind)
            elif name == "program":
                self.finish_program()
                index = op[1]
                self.program_index = index
                self.program_commands[index] = []
                self.scheduler.load(self.programs[index])
            elif name == "settings":
                limbs, tiles = op[1:]
                self.limbs = limbs
                self.tiles = tiles
            elif name == "commit":
                pass
            elif name == "operands":
                flags = op[1] if len(op) > 1 else 0
                self.run_job(self.next_job(), flags)
            elif name == "perturb":
                self.perturbations.append(tuple(op[1:]))
            elif name == "raw":
                user = op[1]
                if user >> 6 == 3:
                    self.errors |= BAD_BEAT
                elif user >> 6 in (0, 1):
                    self.errors |= STRAY
            elif name == "wait_status":
                self.finish_program()
            elif name == "cpl_inject":
                self.errors |= CPL_TAG
            elif name == "bist_mark":
                self.scalars_valid = False
            elif name in ("delay", "event", "wait", "wait_job", "end", "drain", "hold", "keep", "engine"):
                pass
            else:
                raise ValueError("unknown script operation " + name)
        self.finish_program()


# degree-63 Paterson-Stockmeyer evaluation

T1, T8, T16, T32 = 0, 7, 8, 9
S_BASE = 10
PRODUCT_BASE = 18
RESULT_SLOT = 25
STEP_SQUARE, STEP_PRODUCT, STEP_SUM = 0, 1, 2

# T_n = 2 T_m T_k - T_(m-k), with T_0 = 1 as the constant of the linear step
POWERS = [(2, 1, 1), (3, 2, 1), (4, 2, 2), (5, 3, 2), (6, 3, 3), (7, 4, 3), (8, 4, 4), (16, 8, 8), (32, 16, 16)]

# tree nodes: result = low + giant x high
TREE = {
    26: (S_BASE + 0, T8, S_BASE + 1),
    27: (S_BASE + 2, T8, S_BASE + 3),
    28: (S_BASE + 4, T8, S_BASE + 5),
    29: (S_BASE + 6, T8, S_BASE + 7),
    30: (26, T16, 27),
    31: (28, T16, 29),
    RESULT_SLOT: (30, T32, 31),
}
TREE_PROGRAMS = [[26, 27, 30], [28, 29, 31, RESULT_SLOT]]


def power_slot(n):
    return {16: T16, 32: T32}.get(n, n - 1)


class DryMachine:
    """Stands in for the machine when only levels, scales and commands are needed."""

    def __init__(self):
        self.errors = 0
        self.scalars_valid = True
        self.limbs = 1
        self.tiles = 1

    def engine_mul(self, dst, a, b):
        pass

    def engine_copy(self, dst, a):
        pass


def run_dry(scheduler, words):
    scheduler.load(words)
    while scheduler.running:
        scheduler.step()


def declare(scheduler, slots):
    return [instruction(OP_SET, s, level=scheduler.slots[s].level, scale=scheduler.slots[s].scale) for s in slots]


def evaluation_programs(level, scale):
    """The evaluation as four programs: powers, baby-step sums and the tree in two parts.

    A program holds at most 32 instructions, so each later program declares
    the slots that it reads with SET, at the levels and scales that the
    scheduler holds after the earlier programs. Returns the programs and the
    step kind of each linear job in program order.
    """
    dry = DryMachine()
    scheduler = Scheduler(dry)
    programs = []
    steps = []

    powers = [instruction(OP_SET, T1, level=level, scale=scale)]
    product = PRODUCT_BASE
    for n, m, k in POWERS:
        powers.append(instruction(OP_MUL, product, power_slot(m), power_slot(k)))
        powers.append(instruction(OP_RESCALE, product, product))
        if m == k:
            powers.append(instruction(OP_LIN, power_slot(n), product, product))
            steps.append(STEP_SQUARE)
        else:
            powers.append(instruction(OP_LIN, power_slot(n), product, power_slot(m - k)))
            steps.append(STEP_PRODUCT)
        product += 1
    programs.append(powers)
    run_dry(scheduler, powers)

    baby = declare(scheduler, range(T1, T8 + 1)) + [instruction(OP_BABY, S_BASE, T1)]
    programs.append(baby)
    run_dry(scheduler, baby)

    for nodes in TREE_PROGRAMS:
        reads = []
        for node in nodes:
            for s in (TREE[node][0], TREE[node][1], TREE[node][2]):
                if s not in nodes and s not in reads:
                    reads.append(s)
        words = declare(scheduler, sorted(reads))
        product = PRODUCT_BASE
        for node in nodes:
            low, giant, high = TREE[node]
            words.append(instruction(OP_MUL, product, giant, high))
            words.append(instruction(OP_RESCALE, product, product))
            words.append(instruction(OP_LIN, node, low, product))
            steps.append(STEP_SUM)
            product += 1
        programs.append(words)
        run_dry(scheduler, words)

    assert dry.errors == 0, "evaluation program raised errors %#x" % dry.errors
    assert all(len(words) < 32 for words in programs)
    return programs, steps


def step_config(base, kind):
    """A copy of a configuration set whose STEP values serve one kind of linear step."""
    config = ConfigSet(base.moduli)
    config.constants = [list(row) for row in base.constants]
    config.scalars = [list(row) for row in base.scalars]
    for k in range(LANES):
        for limb in range(LIMBS):
            q = config.moduli[k][limb]
            if kind == STEP_SQUARE:
                values = [q - 1, to_montgomery(2, q), 0]
            elif kind == STEP_PRODUCT:
                values = [0, to_montgomery(2, q), to_montgomery(q - 1, q)]
            else:
                values = [0, to_montgomery(1, q), to_montgomery(1, q)]
            config.step[k][3 * limb:3 * limb + 3] = values
    return config


def baby_config(moduli, rng):
    """Random sums S0..S7 over T_0..T_8 with the T_8 term of S7 zero, which keeps degree 63.

    Returns the set and, for each lane and limb, the plain coefficients.
    """
    config = ConfigSet(moduli)
    plain = {}
    for k in range(LANES):
        for limb in range(LIMBS):
            q = moduli[k][limb]
            sums = []
            for i in range(8):
                coefficients = [rng.randrange(q) for _ in range(9)]
                if i == 7:
                    coefficients[8] = 0
                config.constants[k][8 * limb + i] = coefficients[0]
                for j in range(1, 9):
                    config.scalars[k][64 * limb + 8 * (j - 1) + i] = to_montgomery(coefficients[j], q)
                sums.append(coefficients)
            plain[(k, limb)] = sums
    return config, plain


def chebyshev_product(u, v, q):
    half = pow(2, -1, q)
    out = [0] * (len(u) + len(v) - 1)
    for m, x in enumerate(u):
        for n, y in enumerate(v):
            term = x * y * half % q
            out[m + n] = (out[m + n] + term) % q
            out[abs(m - n)] = (out[abs(m - n)] + term) % q
    return out


def tree_coefficients(sums, q):
    """Chebyshev coefficients of the polynomial that the tree evaluates."""
    polys = {S_BASE + i: sums[i] for i in range(8)}
    giant = {T8: 8, T16: 16, T32: 32}
    for node in sorted(TREE, key=lambda s: (s == RESULT_SLOT, s)):
        low, power, high = TREE[node]
        product = chebyshev_product([0] * giant[power] + [1], polys[high], q)
        total = [0] * max(len(product), len(polys[low]))
        for n, x in enumerate(polys[low]):
            total[n] = x
        for n, x in enumerate(product):
            total[n] = (total[n] + x) % q
        polys[node] = total
    return polys[RESULT_SLOT]


def chebyshev_sum(coefficients, x, q):
    """Direct evaluation of sum c_n T_n(x) mod q."""
    total = 0
    previous, current = 1, x % q
    for n, c in enumerate(coefficients):
        value = 1 if n == 0 else current
        total = (total + c * value) % q
        if n >= 1:
            previous, current = current, (2 * x * current - previous) % q
    return total
