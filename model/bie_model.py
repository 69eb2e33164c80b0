# ============================================================================
# bie_model.py    Reference model of the eviction engine
# ============================================================================
"""Cycle-stepped reference model of Nsanje-BIE at the level of its ports.

The entry protocol, the lookup pipeline, the ECC code and the register map
follow the specification. Where it leaves a latency to the implementation
(response capture to buffer head, snoop issue to port, credit return), the
model takes it from a Timing object, so that callers can run one sequence
under several choices and trust only the results that do not move.
"""

from dataclasses import dataclass, field

# ============================================================================
# Sizes and codes
# ============================================================================

ENTRIES            = 32
CORES              = 64
WORDS              = 8
RSP_DEPTH          = 4
SNP_CREDITS        = 8
CREDIT_START_DELAY = 16
MW_DEPTH           = 4

MISS, STALL, HIT = 0, 1, 2
CLEAN, DIRTY, FILLPEND = 0, 1, 2

MASK64  = (1 << 64) - 1
MASK512 = (1 << 512) - 1

# ============================================================================
# SEC-DED code
# ============================================================================

# Data bit i sits at the i-th position in 3..71 that is not a power of two.
DATA_POSITIONS = [p for p in range(3, 72) if p & (p - 1)]
assert len(DATA_POSITIONS) == 64
POSITION_OF_DATA = {p: i for i, p in enumerate(DATA_POSITIONS)}

ECC_OK, ECC_CE, ECC_UE = 0, 1, 2


def parity(value):
    return bin(value).count("1") & 1


def hamming_bits(data):
    """Check bits 0..6 of one 64-bit word."""
    bits = 0
    for j in range(7):
        acc = 0
        for i, pos in enumerate(DATA_POSITIONS):
            if (pos >> j) & 1:
                acc ^= (data >> i) & 1
        bits |= acc << j
    return bits


def check_byte(data):
    low = hamming_bits(data)
    overall = parity(data) ^ parity(low)
    return low | (overall << 7)


def decode_word(data, check, correct=True):
    """Returns (data out, status, syndrome) for one stored word."""
    syndrome = hamming_bits(data) ^ (check & 0x7F)
    overall = parity(data) ^ parity(check)
    if overall == 0 and syndrome == 0:
        return data, ECC_OK, 0
    if overall == 0:
        return data, ECC_UE, syndrome
    if syndrome >= 72:
        # odd parity with no single position to blame: three or more errors
        return data, ECC_UE, syndrome
    out = data
    if syndrome in POSITION_OF_DATA and correct:
        out = data ^ (1 << POSITION_OF_DATA[syndrome])
    return out, ECC_CE, syndrome


def encode_line(data512):
    line = data512 & MASK512
    for k in range(WORDS):
        word = (data512 >> (64 * k)) & MASK64
        line |= check_byte(word) << (512 + 8 * k)
    return line


def decode_line(line, correct=True):
    """Returns (data512, correctable, uncorrectable) as the counters see a read."""
    data = 0
    any_ce = False
    any_ue = False
    for k in range(WORDS):
        word = (line >> (64 * k)) & MASK64
        check = (line >> (512 + 8 * k)) & 0xFF
        out, status, _ = decode_word(word, check, correct)
        data |= out << (64 * k)
        any_ce |= status == ECC_CE
        any_ue |= status == ECC_UE
    return data, any_ce and not any_ue, any_ue


def data_bit(word, i):
    """Line bit index of data bit i of word k."""
    return 64 * word + i


def check_bit(word, j):
    """Line bit index of check bit j of word k."""
    return 512 + 8 * word + j


# ============================================================================
# Register map
# ============================================================================

@dataclass(frozen=True)
class Register:
    address: int
    name: str
    reset: int
    writable: int         # bits a write stores
    clears: bool = False  # a write of any value clears it
    core: bool = False    # lives in the core domain


REGISTERS = [
    Register(0x00, "ID",          0x42490001, 0x0),
    Register(0x04, "CTRL",        0x00000003, 0x3),
    Register(0x08, "STATUS",      0x00000001, 0x0),
    Register(0x0C, "BIST_CTRL",   0x00000000, 0x1),
    Register(0x10, "BIST_RESULT", 0x00000000, 0x0),
    Register(0x14, "ECC_CE",      0x00000000, 0x0, clears=True, core=True),
    Register(0x18, "ECC_UE",      0x00000000, 0x0, clears=True, core=True),
    Register(0x1C, "RSP_DROP",    0x00000000, 0x0, clears=True, core=True),
]
REGISTER_BY_NAME = {r.name: r for r in REGISTERS}
COUNTER_MAX = 0xFFFF


class RegisterModel:
    """Register port as the master sees it, with the core domain running."""

    def __init__(self):
        self.values = {r.address: r.reset for r in REGISTERS}
        self.core_up = True

    def reset(self):
        for r in REGISTERS:
            if not r.core:
                self.values[r.address] = r.reset

    def read(self, address):
        reg = next((r for r in REGISTERS if r.address == address), None)
        if reg is None:
            return 0
        if reg.core and not self.core_up:
            return 0
        if reg.name == "STATUS":
            return int(self.core_up)
        return self.values[address]

    def write(self, address, value):
        reg = next((r for r in REGISTERS if r.address == address), None)
        if reg is None or (reg.core and not self.core_up):
            return
        if reg.clears:
            self.values[address] = 0
        elif reg.writable:
            self.values[address] = value & reg.writable

    def count(self, name, amount=1):
        address = REGISTER_BY_NAME[name].address
        self.values[address] = min(COUNTER_MAX, self.values[address] + amount)


# ============================================================================
# Entry protocol
# ============================================================================

@dataclass
class Timing:
    """Latencies that the specification leaves to the implementation."""
    response_apply: int = 1   # port cycle r, applied from cycle r + this
    snoop_out: int = 1        # issued in cycle i, on the port in i + this
    credit_out: int = 1       # response applied in a, credit pulse in a + this
    pick: str = "low"         # order of snoop issue: low, high or rotate


@dataclass
class Entry:
    live: bool = False
    tag: int = 0
    pending: set = field(default_factory=set)   # P
    count: int = 0                              # N
    dirty: bool = False                         # D
    write: bool = False                         # W
    outstanding: int = 0
    line: int = 0


@dataclass
class Response:
    arrive: int
    entry: int
    core: int
    kind: int
    data: int = 0


class BieModel:
    """One clock cycle per step(). Inputs are the port values of that cycle."""

    def __init__(self, timing=None, entries=ENTRIES):
        self.timing = timing or Timing()
        self.entries = [Entry() for _ in range(entries)]
        self.cycle = 0
        self.queue = []                # intake slots, head first: (addr, cv, line)
        self.vic_ready = False
        self.intake_enable = True
        self.correct_enable = True
        self.stage1 = None             # (addr, core) captured at E0
        self.stage2 = None             # (core, queue match, entry or None) at E1
        self.answers = {}              # cycle -> answer on lkp_ans
        self.hits = {}                 # cycle -> data on hit_data
        self.buffers = [[], []]
        self.snoop_credits = [0, 0]
        self.snoop_port = {}           # cycle -> list of (channel, entry, core, addr)
        self.credit_port = {}          # cycle -> [pulse0, pulse1]
        self.credit_owed = [RSP_DEPTH, RSP_DEPTH]
        self.credit_start = CREDIT_START_DELAY
        self.reads = []                # (ready cycle, kind, entry, data)
        self.mw_queue = []             # (entry, addr, data)
        self.mw_out = None
        self.mw_done = None            # entry of the write accepted in the last cycle
        self.hit_arm = None            # (entry, core) of the HIT resolved in the last cycle
        self.dirty_turn = 0
        self.snoop_turn = 0
        self.read_turn = 0
        self.last_alloc = None
        self.registers = RegisterModel()
        self.events = []               # (cycle, text) for tests
        self.queue_at_compare = []
        self.live_at_compare = []

    # ------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------

    def _live_match(self, addr):
        for index, entry in enumerate(self.entries):
            if entry.live and entry.tag == addr:
                return index
        return None

    def _free_entry(self):
        for index, entry in enumerate(self.entries):
            if not entry.live:
                return index
        return None

    def _read_line(self, entry):
        data, ce, ue = decode_line(self.entries[entry].line, self.correct_enable)
        if ce:
            self.registers.count("ECC_CE")
        if ue:
            self.registers.count("ECC_UE")
        return data

    def entry_state(self, index):
        return self.entries[index]

    # ------------------------------------------------------------------
    # One cycle
    # ------------------------------------------------------------------

    def step(self, vic=None, lkp=None, rsp=(None, None), snp_credit=(0, 0), mw_ready=1):
        """vic = (addr, cv, line); lkp = (addr, core); rsp[k] = (entry, core, kind, data).

        Returns the outputs of this cycle as a dict.
        """
        c = self.cycle
        out = {
            "vic_ready": self.vic_ready,
            "lkp_ans": self.answers.pop(c, None),
            "hit_data": self.hits.pop(c, None),
            "snoops": self.snoop_port.pop(c, []),
            "rsp_credit": self.credit_port.pop(c, [0, 0]),
            "mw": self.mw_out,
        }

        # memory-write acceptance, counted off by its entry in the next cycle
        if self.mw_done is not None:
            self.entries[self.mw_done].outstanding -= 1
            self.mw_done = None
        if self.mw_out is not None and mw_ready:
            self.mw_done = self.mw_out[0]
            out["mw_accept"] = self.mw_out
            self.mw_out = None

        # HIT arm of the lookup resolved in the last cycle
        arm = self.hit_arm
        self.hit_arm = None
        arm_entry = arm[0] if arm is not None else None

        # buffer heads of this cycle
        heads = []
        for k in range(2):
            buf = self.buffers[k]
            if buf and buf[0].arrive + self.timing.response_apply <= c:
                heads.append(buf[0])
            else:
                heads.append(None)

        # CLEAN and FILLPEND heads apply without the write port; strays drop
        decrement = {}
        fill_arms = []
        applied = [False, False]
        dirty_heads = [None, None]
        for k in range(2):
            head = heads[k]
            if head is None:
                continue
            live = head.entry < len(self.entries) and self.entries[head.entry].live
            left = self.entries[head.entry].count - decrement.get(head.entry, 0) if live else 0
            if live and head.entry == arm_entry and self.entries[head.entry].count == 0:
                # waits for the HIT arm, which raises N at the end of this cycle
                continue
            if not live or left <= 0:
                applied[k] = True
                self.registers.count("RSP_DROP")
                self.events.append((c, f"drop entry {head.entry} core {head.core}"))
                continue
            kind = CLEAN if head.kind == 3 else head.kind
            if kind == DIRTY:
                dirty_heads[k] = head
                continue
            applied[k] = True
            decrement[head.entry] = decrement.get(head.entry, 0) + 1
            if kind == FILLPEND:
                fill_arms.append((head.entry, head.core))

        # snoop issue, one per channel with a credit; P is read before the arms
        issued = []
        pending = [(index, core) for index, entry in enumerate(self.entries) if entry.live
                   for core in sorted(entry.pending)]
        if self.timing.pick == "high":
            pending.reverse()
        elif self.timing.pick == "rotate" and pending:
            turn = self.snoop_turn % len(pending)
            pending = pending[turn:] + pending[:turn]
        for k in range(2):
            if self.snoop_credits[k] == 0 or not pending:
                continue
            pick = pending.pop(0)
            self.snoop_credits[k] -= 1
            self.snoop_turn += 1
            issued.append((k, pick[0], pick[1]))
        for k, index, core in issued:
            self.entries[index].pending.discard(core)
            port = c + self.timing.snoop_out
            self.snoop_port.setdefault(port, []).append((k, index, core, self.entries[index].tag))

        # FILLPEND arms, each (entry, core) once, judged after the snoop issue
        increment = {}
        counted = set()
        for index, core in fill_arms:
            if (index, core) in counted:
                continue
            counted.add((index, core))
            if core not in self.entries[index].pending:
                increment[index] = increment.get(index, 0) + 1

        # the HIT arm counts once beside the FILLPEND arms of its pair
        if arm is not None:
            if arm not in counted and arm[1] not in self.entries[arm_entry].pending:
                increment[arm_entry] = increment.get(arm_entry, 0) + 1
            counted.add(arm)

        # the entry that frees this cycle (at most one)
        freeing = None
        for index, entry in enumerate(self.entries):
            if not entry.live or entry.count != 0 or entry.write or entry.outstanding:
                continue
            if index == arm_entry:
                continue
            if increment.get(index, 0) or any(h is not None and h.entry == index for h in dirty_heads):
                continue
            freeing = index
            break

        # lookup resolve in its cycle 2
        resolve = self.stage2
        hit = None
        if resolve is not None:
            core, queued, match = resolve
            if queued:
                answer = STALL
            elif match is None or not self.entries[match].live or match == freeing:
                answer = MISS
            else:
                entry = self.entries[match]
                left = entry.count - decrement.get(match, 0) + increment.get(match, 0)
                final = (entry.dirty or left == 0) and match != arm_entry
                answer = HIT if final else STALL
                if answer == HIT:
                    hit = (match, core)
            self.answers[c + 1] = answer
            self.events.append((c, f"resolve {answer}"))

        # write port: DIRTY heads in turn, except one of the entry HIT-read now
        dirty_grant = None
        for k in (self.dirty_turn, 1 - self.dirty_turn):
            head = dirty_heads[k]
            if head is None or (hit is not None and head.entry == hit[0]):
                continue
            dirty_grant = k
            self.dirty_turn = 1 - k
            break
        alloc = None
        if dirty_grant is None and self.queue:
            addr = self.queue[0][0]
            conflict = self._live_match(addr) is not None
            conflict |= self.last_alloc is not None and self.entries[self.last_alloc].tag == addr
            free = self._free_entry()
            if not conflict and free is not None:
                alloc = free
        dirty_written = None
        if dirty_grant is not None:
            head = dirty_heads[dirty_grant]
            applied[dirty_grant] = True
            decrement[head.entry] = decrement.get(head.entry, 0) + 1
            dirty_written = (head.entry, head.data)
        for k in range(2):
            if applied[k]:
                self.buffers[k].pop(0)
                self.credit_owed[k] += 1

        for index, core in counted:
            self.entries[index].pending.add(core)

        # count, D and W
        for index, entry in enumerate(self.entries):
            if not entry.live:
                continue
            before = entry.count
            entry.count = before - decrement.get(index, 0) + increment.get(index, 0)
            assert entry.count >= 0, f"count of entry {index} below zero"
            if before > 0 and entry.count == 0:
                entry.write = True
        if arm is not None:
            self.entries[arm_entry].dirty = False
        if dirty_written is not None:
            index, data = dirty_written
            self.entries[index].line = data
            self.entries[index].dirty = True
            self.entries[index].write = True
        if hit is not None:
            self.hit_arm = hit
            self.reads.append((c + 3, "hit", hit[0], None))

        # read port: the HIT read, else a memory-write read
        if hit is None:
            in_flight = sum(1 for r in self.reads if r[1] == "mw")
            room = len(self.mw_queue) + in_flight < MW_DEPTH
            written_entry = dirty_written[0] if dirty_written else alloc
            if room:
                count = len(self.entries)
                for step in range(count):
                    index = (self.read_turn + step) % count
                    entry = self.entries[index]
                    if entry.live and entry.write and index != written_entry and index != freeing:
                        entry.write = False
                        entry.outstanding += 1
                        self.reads.append((c + 3, "mw", index, None))
                        self.read_turn = (index + 1) % count
                        break

        # memory-write output stage loads from the queue head
        if self.mw_out is None and self.mw_queue:
            self.mw_out = self.mw_queue.pop(0)

        # read data leaves the corrector
        ready = [r for r in self.reads if r[0] == c]
        self.reads = [r for r in self.reads if r[0] != c]
        for _, kind, index, _ in ready:
            data = self._read_line(index)
            if kind == "hit":
                self.hits[c + 1] = data
            else:
                self.mw_queue.append((index, self.entries[index].tag, data))

        # free
        if freeing is not None:
            entry = self.entries[freeing]
            entry.live = False
            entry.pending.clear()
            self.events.append((c, f"free {freeing}"))

        # allocation
        self.last_alloc = None
        if alloc is not None:
            addr, cv, line = self.queue.pop(0)
            entry = self.entries[alloc]
            entry.live = True
            entry.tag = addr
            entry.pending = {i for i in range(CORES) if (cv >> i) & 1}
            entry.count = len(entry.pending)
            entry.dirty = False
            entry.write = cv == 0
            entry.outstanding = 0
            entry.line = line
            self.last_alloc = alloc
            self.events.append((c, f"alloc {alloc} addr {addr:#x}"))

        # lookup pipeline registers
        self.stage2 = None
        if self.stage1 is not None:
            addr, core = self.stage1
            queued = any(slot[0] == addr for slot in self.queue_at_compare)
            match = self._live_match_at_compare(addr)
            self.stage2 = (core, queued, match)
        self.stage1 = lkp
        self.queue_at_compare = list(self.queue)
        self.live_at_compare = [(i, e.tag) for i, e in enumerate(self.entries) if e.live]

        # intake capture; ready counts a transfer whenever one is possible
        waiting = len(self.queue) + (1 if alloc is not None else 0)
        possible = 1 if self.vic_ready else 0
        if vic is not None and self.vic_ready:
            self.queue.append(vic)
            self.queue_at_compare = list(self.queue)
        left = 1 if alloc is not None else 0
        self.vic_ready = self.intake_enable and waiting + possible - left < 2

        # response capture, snoop credits and response credits
        for k in range(2):
            if rsp[k] is not None:
                entry, core, kind, data = rsp[k]
                assert len(self.buffers[k]) < RSP_DEPTH, "response without a credit"
                self.buffers[k].append(Response(c, entry, core, kind, data))
            if snp_credit[k]:
                self.snoop_credits[k] += 1
        pulses = [0, 0]
        if c + self.timing.credit_out >= self.credit_start:
            for k in range(2):
                if self.credit_owed[k] > 0:
                    self.credit_owed[k] -= 1
                    pulses[k] = 1
        if any(pulses):
            self.credit_port[c + self.timing.credit_out] = pulses

        self.cycle += 1
        return out

    def _live_match_at_compare(self, addr):
        # the compare of cycle 1 sees the tags that were live in that cycle
        for index, tag in self.live_at_compare:
            if tag == addr:
                return index
        return None

    # ------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------

    def live_entries(self):
        return [i for i, e in enumerate(self.entries) if e.live]

    def entry_of(self, addr):
        return self._live_match(addr)

