# ===========================================================================
# l2c_model.py  Calvert-L2C reference model of the slice
# ===========================================================================

"""Reference model of the Calvert-L2C slice as seen at its ports.

The cache model serves requests one at a time in acceptance order, which is
the outcome the ordering rules of the interface datasheet (Section 6) ask
for. The sleep controller model steps once per core clock cycle.

The sleep controller takes the revision (Section 1.3 of the datasheet). In
the early-wake revision, standby mode also wakes a bank while a miss to it
has waited MISS_LATENCY minus WAKE_DELAY cycles, and revision 0 keeps the
rule without it.

The cache model also holds the outcomes of uncorrectable tag and data errors,
failed mesh reads and resets of rst_n. It has no timing and no mesh, so it
cannot express the rules that rest on them. A reset here takes effect
between two requests and nothing sent before it comes back after it, which
is the drain rule of the interface datasheet, Section 5.1, taken as given. A
read that misses and its fill are one step, so an error cannot fall between
them. Single tag and data errors are corrected or replayed without a change
of outcome and are not modelled.
"""

from dataclasses import dataclass, field

# ===========================================================================
# Address split
# ===========================================================================

BANKS = 4
SETS = 64
WAYS = 8
LINE_BITS = 512
BEAT_BITS = 256


def split(addr):
    """(bank, set, tag) of a 40-bit line address."""
    if not 0 <= addr < 1 << 40:
        raise ValueError(f"line address {addr:#x} is not 40 bits")
    bank = (addr >> 2) & 0x3
    set_index = (addr >> 4) & 0x3F
    tag = ((addr >> 10) << 2) | (addr & 0x3)
    return bank, set_index, tag


def join(bank, set_index, tag):
    """Line address rebuilt from bank, set and stored tag."""
    return ((tag >> 2) << 10) | (set_index << 4) | (bank << 2) | (tag & 0x3)


# ===========================================================================
# SEC-DED codes
# ===========================================================================


def _weight(value):
    return bin(value).count("1")


class Hsiao:
    """Hsiao SEC-DED code over data_bits with check_bits check bits.

    Data bit i takes the i-th check pattern of weight 3, then of weight 5, in
    increasing numeric order. Check bit j has the unit column 1 << j.
    """

    def __init__(self, data_bits, check_bits):
        self.data_bits = data_bits
        self.check_bits = check_bits
        patterns = [p for p in range(1 << check_bits) if _weight(p) == 3]
        patterns += [p for p in range(1 << check_bits) if _weight(p) == 5]
        if len(patterns) < data_bits:
            raise ValueError("too few odd-weight columns")
        self.columns = patterns[:data_bits]
        self.position = {column: bit for bit, column in enumerate(self.columns)}

    def encode(self, data):
        check = 0
        for bit, column in enumerate(self.columns):
            if (data >> bit) & 1:
                check ^= column
        return check

    def decode(self, data, check):
        """(corrected data, 'none' | 'single' | 'double')."""
        syndrome = self.encode(data) ^ check
        if syndrome == 0:
            return data, "none"
        if _weight(syndrome) % 2 == 0:
            return data, "double"
        if syndrome in self.position:
            return data ^ (1 << self.position[syndrome]), "single"
        # A check bit in error, or three or more bits that look like one
        return data, "single"


TAG_CODE = Hsiao(34, 7)
DATA_CODE = Hsiao(64, 8)


def tag_word(tag, valid, dirty):
    """64-bit tag word: tag 31:0, valid 32, dirty 33, check 40:34."""
    data = (tag & 0xFFFFFFFF) | (int(valid) << 32) | (int(dirty) << 33)
    return data | (TAG_CODE.encode(data) << 34)


def tag_decode(word):
    """(tag, valid, dirty, 'none' | 'single' | 'double') of a tag word."""
    data, status = TAG_CODE.decode(word & ((1 << 34) - 1), (word >> 34) & 0x7F)
    return data & 0xFFFFFFFF, bool((data >> 32) & 1), bool((data >> 33) & 1), status


def beat_checks(beat):
    """32 check bits of a 256-bit beat, word w in bits 8w+7:8w."""
    value = 0
    for word in range(4):
        value |= DATA_CODE.encode((beat >> (64 * word)) & ((1 << 64) - 1)) << (8 * word)
    return value


# ===========================================================================
# Tree pseudo-LRU
# ===========================================================================


class TreePlru:
    """Seven-bit tree PLRU for eight ways.

    Node 0 is the root, nodes 1 and 2 cover ways 0-3 and 4-7, nodes 3 to 6
    the pairs. A node bit of 0 sends the victim search to the lower half.
    An access points every node on its path away from the way.
    """

    def __init__(self):
        self.bits = 0

    def _get(self, node):
        return (self.bits >> node) & 1

    def _set(self, node, value):
        self.bits = (self.bits & ~(1 << node)) | (value << node)

    def touch(self, way):
        upper = (way >> 2) & 1
        middle = (way >> 1) & 1
        lower = way & 1
        self._set(0, 1 - upper)
        self._set(1 + upper, 1 - middle)
        self._set(3 + 2 * upper + middle, 1 - lower)

    def victim(self):
        upper = self._get(0)
        middle = self._get(1 + upper)
        lower = self._get(3 + 2 * upper + middle)
        return 4 * upper + 2 * middle + lower


# ===========================================================================
# Cache behaviour
# ===========================================================================


def initial_line(addr):
    """Memory contents before any write-back (any fixed function will do)."""
    value = 0
    for word in range(8):
        mix = ((addr << 24) | word) * 0xBF58476D1CE4E5B9 & (1 << 64) - 1
        mix ^= mix >> 31
        mix = mix * 0x94D049BB133111EB & (1 << 64) - 1
        mix ^= mix >> 29
        value |= mix << (64 * word)
    return value


NO_ERROR = (False, False)
BOTH_BEATS = (True, True)


@dataclass
class Way:
    valid: bool = False
    dirty: bool = False
    tag: int = 0
    data: int = 0
    tag_double: bool = False
    beat_errors: tuple = NO_ERROR


@dataclass
class Outcome:
    """What one request did: hit or miss, the way taken and a dirty victim.

    error holds core_rsp_err for beats 0 and 1 of a read. A read answered
    with an error on both beats, with no way taken, has hit False and way
    None.
    """

    hit: bool
    way: int
    data: int = None
    victim: int = None
    error: tuple = NO_ERROR


@dataclass
class Cache:
    """Cache and memory.

    failed holds the lines that memory answers as failed reads. A line enters
    it by fail_line or when it is written back with mesh_dout_err on a beat,
    and leaves it when it is written back with both beats free of errors.
    The counters are those of HIT_COUNT, MISS_COUNT, MESH_ERRORS[15:0] and the
    uncorrectable halves of TAG_ERRORS and DATA_ERRORS.
    """

    memory: dict = field(default_factory=dict)
    sets: dict = field(default_factory=dict)
    plru: dict = field(default_factory=dict)
    writebacks: list = field(default_factory=list)
    failed: set = field(default_factory=set)
    hits: int = 0
    misses: int = 0
    failed_reads: int = 0
    tag_uncorrectable: int = 0
    data_uncorrectable: int = 0

    def _set(self, bank, set_index):
        key = (bank, set_index)
        if key not in self.sets:
            self.sets[key] = [Way() for _ in range(WAYS)]
            self.plru[key] = TreePlru()
        return self.sets[key], self.plru[key]

    def memory_line(self, addr):
        return self.memory.get(addr, initial_line(addr))

    def _lookup(self, ways, tag):
        for index, way in enumerate(ways):
            if way.valid and way.tag == tag:
                return index
        return None

    def _allocate(self, bank, set_index, ways, plru):
        """Victim way: the first invalid way, else the PLRU way."""
        for index, way in enumerate(ways):
            if not way.valid:
                return index, None
        index = plru.victim()
        victim = None
        if ways[index].dirty:
            victim = join(bank, set_index, ways[index].tag)
            self.memory[victim] = ways[index].data
            self.writebacks.append(victim)
            errors = ways[index].beat_errors
            self.data_uncorrectable += sum(errors)
            if any(errors):
                self.failed.add(victim)
            else:
                self.failed.discard(victim)
        return index, victim

    def _invalidate_double(self, ways):
        """Invalidate every way with a double tag error, True if there was one.

        The lost lines are not written back, dirty or not.
        """
        found = False
        for index, way in enumerate(ways):
            if way.tag_double:
                ways[index] = Way()
                found = True
        if found:
            self.tag_uncorrectable += 1
        return found

    def read(self, addr):
        bank, set_index, tag = split(addr)
        ways, plru = self._set(bank, set_index)
        if self._invalidate_double(ways):
            return Outcome(False, None, None, None, BOTH_BEATS)
        index = self._lookup(ways, tag)
        if index is not None:
            self.hits += 1
            plru.touch(index)
            errors = ways[index].beat_errors
            self.data_uncorrectable += sum(errors)
            return Outcome(True, index, ways[index].data, None, errors)
        self.misses += 1
        if addr in self.failed:
            self.failed_reads += 1
            return Outcome(False, None, None, None, BOTH_BEATS)
        data = self.memory_line(addr)
        index, victim = self._allocate(bank, set_index, ways, plru)
        ways[index] = Way(True, False, tag, data)
        plru.touch(index)
        return Outcome(False, index, data, victim)

    def writeback(self, addr, data):
        bank, set_index, tag = split(addr)
        ways, plru = self._set(bank, set_index)
        self._invalidate_double(ways)
        index = self._lookup(ways, tag)
        if index is not None:
            self.hits += 1
            ways[index] = Way(True, True, tag, data)
            plru.touch(index)
            return Outcome(True, index)
        self.misses += 1
        index, victim = self._allocate(bank, set_index, ways, plru)
        ways[index] = Way(True, True, tag, data)
        plru.touch(index)
        return Outcome(False, index, None, victim)

    # Error and reset events between requests

    def fail_line(self, addr):
        """Memory answers reads of the line as failed from now on."""
        split(addr)
        self.failed.add(addr)

    def corrupt_tag(self, bank, set_index, way):
        """A double error in one tag word."""
        ways, _ = self._set(bank, set_index)
        ways[way].tag_double = True

    def corrupt_data(self, addr, beat):
        """A double error in one beat of a line held in the cache."""
        bank, set_index, tag = split(addr)
        ways, _ = self._set(bank, set_index)
        index = self._lookup(ways, tag)
        if index is None:
            raise ValueError(f"line {addr:#x} is not in the cache")
        errors = list(ways[index].beat_errors)
        errors[beat] = True
        ways[index].beat_errors = tuple(errors)

    def reset(self):
        """rst_n: every line is lost, dirty or not, and the counters clear.

        Memory keeps its contents and its failed lines.
        """
        self.sets.clear()
        self.plru.clear()
        self.hits = 0
        self.misses = 0
        self.failed_reads = 0
        self.tag_uncorrectable = 0
        self.data_uncorrectable = 0

    def run(self, requests):
        """Outcomes of ('read', addr) and ('writeback', addr, data) in order.

        ('reset',), ('fail_line', addr), ('corrupt_tag', bank, set, way) and
        ('corrupt_data', addr, beat) are events between requests and give no
        outcome.
        """
        events = {
            "reset": self.reset,
            "fail_line": self.fail_line,
            "corrupt_tag": self.corrupt_tag,
            "corrupt_data": self.corrupt_data,
        }
        outcomes = []
        for request in requests:
            if request[0] == "read":
                outcomes.append(self.read(request[1]))
            elif request[0] == "writeback":
                outcomes.append(self.writeback(request[1], request[2]))
            elif request[0] in events:
                events[request[0]](*request[1:])
            else:
                raise ValueError(f"unknown request {request[0]!r}")
        return outcomes


# ===========================================================================
# Sleep controller
# ===========================================================================

AWAKE = 0
STANDBY = 1
WAKING = 2
DAB_WAKE_LEVEL = 24

# Revisions
BASE_REVISION = 0
EARLY_WAKE_REVISION = 1
ID_PREFIX = 0x4C32
MSHR_ENTRIES = 24


def id_value(revision, mshr_entries=MSHR_ENTRIES):
    """ID register: prefix, REVISION in bits 15:8, MSHR count in 7:0."""
    return (ID_PREFIX << 16) | ((revision & 0xFF) << 8) | (mshr_entries & 0xFF)


@dataclass
class Cycle:
    """Inputs of one core clock cycle, as the sleep controller sees them.

    act_issue and act_exec are the pin values, seen one cycle late. Misses
    are named by MSHR index, and allocate_bank gives the bank of each
    allocated miss's line, in the order of allocate. A bank is idle when its pipeline is empty and no
    request, replay or fill for it is at the arbiter.
    """

    act_issue: bool = False
    act_exec: bool = False
    allocate: tuple = ()
    allocate_bank: tuple = ()
    data_arrived: tuple = ()
    fill_waiting: bool = False
    dab_entries: int = 0
    access: tuple = (False,) * BANKS
    parked: tuple = (False,) * BANKS
    fill_for_bank: tuple = (False,) * BANKS
    idle: tuple = (True,) * BANKS
    mode_write: int = None


@dataclass
class SleepController:
    """Sleep controller of one slice.

    Each miss takes MISS_LATENCY minus WAKE_DELAY as its age limit when it is
    allocated, and a MODE write reloads every limit and clears every age.
    """

    revision: int = BASE_REVISION
    mode: int = 0
    quiet_cycles: int = 16
    miss_latency: int = 200
    wake_delay: int = 2
    awake_window: int = 16
    states: list = field(default_factory=lambda: [AWAKE] * BANKS)
    waking_left: list = field(default_factory=lambda: [0] * BANKS)
    since_access: list = field(default_factory=lambda: [0] * BANKS)
    quiet: int = 0
    ages: dict = field(default_factory=dict)
    limits: dict = field(default_factory=dict)
    miss_banks: dict = field(default_factory=dict)
    activity_seen: bool = False
    standby_count: int = 0

    def write_mode(self, value):
        self.mode = 0 if (value & 0x3) == 3 else value & 0x3
        self._wake_all()
        self.quiet = 0
        self.since_access = [0] * BANKS
        for mshr in self.ages:
            self.ages[mshr] = 0
            self.limits[mshr] = self.miss_latency - self.wake_delay

    def write_wake_delay(self, value):
        self.wake_delay = max(1, value & 0xFF)

    def _wake(self, bank):
        if self.states[bank] == STANDBY:
            self.states[bank] = WAKING
            self.waking_left[bank] = self.wake_delay
            self.quiet = 0
            self.since_access[bank] = 0

    def _wake_all(self):
        for bank in range(BANKS):
            self._wake(bank)

    def state_register(self):
        """BANK_STATE, bank k in bits 2k+1:2k."""
        return sum(state << (2 * bank) for bank, state in enumerate(self.states))

    def step(self, cycle):
        """Advance one cycle and return the BANK_STATE value after it."""
        # WAKING counts down
        for bank in range(BANKS):
            if self.states[bank] == WAKING:
                self.waking_left[bank] -= 1
                if self.waking_left[bank] <= 0:
                    self.states[bank] = AWAKE

        if cycle.mode_write is not None:
            self.write_mode(cycle.mode_write)

        # Counters
        self.quiet = 0 if self.activity_seen else self.quiet + 1
        self.activity_seen = cycle.act_issue or cycle.act_exec
        if cycle.allocate_bank and len(cycle.allocate_bank) != len(cycle.allocate):
            raise ValueError("allocate_bank must give one bank for each allocated miss")
        if self.revision >= EARLY_WAKE_REVISION and len(cycle.allocate_bank) != len(cycle.allocate):
            raise ValueError("the early-wake revision needs the bank of every allocated miss")
        for index, mshr in enumerate(cycle.allocate):
            self.ages[mshr] = 0
            self.limits[mshr] = self.miss_latency - self.wake_delay
            self.miss_banks[mshr] = cycle.allocate_bank[index] if cycle.allocate_bank else None
        for mshr in cycle.data_arrived:
            self.ages.pop(mshr, None)
            self.limits.pop(mshr, None)
            self.miss_banks.pop(mshr, None)
        for mshr in self.ages:
            self.ages[mshr] += 1
        for bank in range(BANKS):
            self.since_access[bank] = 0 if cycle.access[bank] else self.since_access[bank] + 1

        # Sleep and wake conditions
        if self.mode == 0:
            self._wake_all()
        elif self.mode == 1:
            waiting = bool(self.ages)
            wake = (not waiting
                    or any(self.ages[mshr] >= self.limits[mshr] for mshr in self.ages)
                    or cycle.fill_waiting
                    or cycle.dab_entries >= DAB_WAKE_LEVEL)
            if wake:
                self._wake_all()
            elif self.quiet >= self.quiet_cycles:
                for bank in range(BANKS):
                    if self.states[bank] == AWAKE and cycle.idle[bank]:
                        self.states[bank] = STANDBY
        else:
            aged = [False] * BANKS
            if self.revision >= EARLY_WAKE_REVISION:
                for mshr, age in self.ages.items():
                    if age >= self.limits[mshr]:
                        aged[self.miss_banks[mshr]] = True
            for bank in range(BANKS):
                if cycle.parked[bank] or cycle.fill_for_bank[bank] or aged[bank]:
                    self._wake(bank)
                elif (self.states[bank] == AWAKE and cycle.idle[bank]
                      and self.since_access[bank] >= self.awake_window):
                    self.states[bank] = STANDBY

        if STANDBY in self.states:
            self.standby_count += 1
        return self.state_register()
