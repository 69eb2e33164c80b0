# ============================================================================
# bie_system.py    LLC, mesh stop and cores around the model
# ============================================================================
"""Runs directed sequences against BieModel with the same neighbour rules
as the testbench uses in its directed mode.

A sequence is a list of Op records. Times are cycles from the start of the
sequence, which begins with the block idle and every credit granted.
"""

from dataclasses import dataclass, field

from bie_model import (BieModel, Timing, encode_line, decode_line, MASK512,
                       SNP_CREDITS, CREDIT_START_DELAY, CLEAN, DIRTY, FILLPEND,
                       MISS, STALL, HIT)

# ============================================================================
# Neighbour timing in directed mode (the testbench uses the same values)
# ============================================================================

RESPONSE_LATENCY   = 3    # snoop on the port in s, response no earlier than s + 3
SNOOP_CREDIT_DELAY = 3    # snoop in s, its credit pulse in s + 3
FILL_DELAY         = 2    # hit data in cycle d reaches the core in d + 2
START_CYCLE        = 64   # sequence time 0, all credits granted by then

# Core states
INV, SHR, MOD, FILL = 0, 1, 2, 3

# Operations
OP_CORE, OP_VIC, OP_LKP, OP_HOLD, OP_MWRDY, OP_SCRED, OP_KIND, OP_MODIFY = range(1, 9)
OP_END = 15
ANY = 3

OP_NAMES = {OP_CORE: "core", OP_VIC: "vic", OP_LKP: "lkp", OP_HOLD: "hold",
            OP_MWRDY: "mwrdy", OP_SCRED: "scred", OP_KIND: "kind", OP_MODIFY: "modify",
            OP_END: "end"}


@dataclass
class Op:
    time: int
    op: int
    addr: int = 0
    core: int = 0
    arg: int = 0
    expect: int = 0

    def encode(self):
        word = (self.time & 0xFFFF) << 48
        word |= (self.op & 0xF) << 44
        word |= (self.addr & 0xFF) << 36
        word |= (self.core & 0xFF) << 28
        word |= (self.arg & 0xFFFF) << 12
        word |= (self.expect & 0xF) << 8
        return f"{word:016x}"


def address_of(index):
    """Line address of a sequence's address index (64-byte lines)."""
    return 0x40_0000_0000 // 0x40 + 0x1000 + index


def version_data(addr, version):
    """512 data bits of one version of a line."""
    data = 0
    for k in range(8):
        word = (addr * 0x9E3779B97F4A7C15 + version * 0xC2B2AE3D27D4EB4F + k * 0x165667B19E3779F9)
        word &= (1 << 64) - 1
        data |= word << (64 * k)
    return data & MASK512


@dataclass
class Snoop:
    port: int
    channel: int
    entry: int
    core: int
    addr: int
    ready: int
    sent: bool = False


@dataclass
class Result:
    answers: dict = field(default_factory=dict)     # op index -> answer
    kinds: dict = field(default_factory=dict)       # (addr index, core) -> list of kinds
    frees: dict = field(default_factory=dict)       # addr index -> cycle of its MISS
    beats: list = field(default_factory=list)       # (cycle, addr, data)
    errors: list = field(default_factory=list)
    snoops: dict = field(default_factory=dict)      # (addr index, core) -> count


class System:
    """BieModel with an LLC, a mesh stop, cores and a memory."""

    def __init__(self, timing=None):
        self.model = BieModel(timing)
        self.cycle = 0
        self.core_state = {}          # (addr index, core) -> [state, version, fill cycle]
        self.version = {}             # addr index -> newest version number
        self.next_version = {}
        self.snoops = []
        self.rsp_credits = [0, 0]
        self.dut_snoop_credits = [0, 0]
        self.credit_grant = [SNP_CREDITS, SNP_CREDITS]
        self.credit_enable = [True, True]
        self.credit_force = [0, 0]
        self.reply_channel = {}
        self.credit_due = []          # (cycle, channel)
        self.holds = {}               # (addr index, core) -> release cycle
        self.mw_ready = 1
        self.pending_lookups = {}     # answer cycle -> (op index, addr index, core)
        self.pending_vic = []         # (addr index, cv)
        self.addr_index = {}
        self.memory = {}
        self.hit_expect = {}
        self.modify_on_fill = set()
        self.trace = False

    # ------------------------------------------------------------------

    def _state(self, index, core):
        return self.core_state.setdefault((index, core), [INV, 0, 0])

    def _new_version(self, index):
        number = self.next_version.get(index, 0)
        self.next_version[index] = number + 1
        return number

    def _modify(self, index, core):
        state = self._state(index, core)
        state[0] = MOD
        state[1] = self._new_version(index)
        self.version[index] = state[1]

    def run(self, ops, length=400):
        result = Result()
        ops = sorted(enumerate(ops), key=lambda item: (item[1].time, item[0]))
        declared = {}
        lookups_due = []
        end = length
        for _, op in ops:
            if op.op == OP_END:
                end = op.time
        total = START_CYCLE + end
        cursor = 0
        vic_offer = None
        lkp_now = None
        for c in range(total):
            t = c - START_CYCLE

            # sequence operations of this cycle
            while cursor < len(ops) and START_CYCLE + ops[cursor][1].time <= c:
                index, op = ops[cursor]
                cursor += 1
                if op.op == OP_CORE:
                    declared.setdefault(op.addr, []).append((op.core, op.expect, op.arg))
                elif op.op == OP_VIC:
                    self.pending_vic.append(op.addr)
                elif op.op == OP_LKP:
                    lookups_due.append((index, op))
                elif op.op == OP_HOLD:
                    self.holds[(op.addr, op.core)] = START_CYCLE + op.arg
                    if op.expect:
                        self.reply_channel[(op.addr, op.core)] = op.expect - 1
                elif op.op == OP_MWRDY:
                    self.mw_ready = op.arg & 1
                elif op.op == OP_SCRED:
                    if op.arg == 2:
                        self.credit_force[op.core & 1] += 1
                    else:
                        self.credit_enable[op.core & 1] = bool(op.arg & 1)
                elif op.op == OP_MODIFY:
                    state = self._state(op.addr, op.core)
                    if state[0] == FILL:
                        self.modify_on_fill.add((op.addr, op.core))
                    elif state[0] == SHR:
                        self._modify(op.addr, op.core)
                    else:
                        result.errors.append(f"cycle {t}: modify of core {op.core} not holding")

            # victim offer: held until accepted
            vic = None
            if vic_offer is None and self.pending_vic:
                index = self.pending_vic.pop(0)
                cv = 0
                for core, state, arg in declared.get(index, []):
                    cv |= 1 << core
                    entry = self._state(index, core)
                    entry[0] = state
                    if state == MOD:
                        entry[1] = None
                    if state == FILL:
                        entry[2] = START_CYCLE + arg
                version = self._new_version(index)
                self.version[index] = version
                for core, state, arg in declared.get(index, []):
                    if state == MOD:
                        entry = self._state(index, core)
                        entry[1] = self._new_version(index)
                        self.version[index] = entry[1]
                addr = address_of(index)
                self.addr_index[addr] = index
                line = encode_line(version_data(addr, version))
                vic_offer = (addr, cv, line)
            if vic_offer is not None:
                vic = vic_offer

            # lookup of this cycle
            lkp = None
            due = [item for item in lookups_due if START_CYCLE + item[1].time == c]
            if len(due) > 1:
                result.errors.append(f"cycle {t}: two lookups in one cycle")
            if due:
                index, op = due[0]
                lkp = (address_of(op.addr), op.core)
                self.pending_lookups[c + 3] = (index, op.addr, op.core)
                state = self._state(op.addr, op.core)
                if state[0] != INV:
                    result.errors.append(f"cycle {t}: lookup from core {op.core} holding the line")
                state[0] = FILL
                state[2] = 1 << 40

            # responses of this cycle, one per channel
            rsp = [None, None]
            answered = set()
            for k in range(2):
                if self.rsp_credits[k] == 0:
                    continue
                for position, snoop in enumerate(self.snoops):
                    if snoop.sent or snoop.channel != k or snoop.ready > c:
                        continue
                    index = self.addr_index[snoop.addr]
                    if self.holds.get((index, snoop.core), 0) > c:
                        continue
                    # a core answers its snoops in order, one a cycle
                    if (snoop.addr, snoop.core) in answered:
                        continue
                    earlier = [s for s in self.snoops[:position] if not s.sent
                               and s.core == snoop.core and s.addr == snoop.addr]
                    if earlier:
                        continue
                    answered.add((snoop.addr, snoop.core))
                    state = self._state(index, snoop.core)
                    if state[0] == FILL:
                        kind, data = FILLPEND, 0
                    elif state[0] == MOD:
                        kind = DIRTY
                        data = encode_line(version_data(snoop.addr, state[1]))
                        state[0] = INV
                    else:
                        kind, data = CLEAN, 0
                        state[0] = INV
                    snoop.sent = True
                    self.rsp_credits[k] -= 1
                    rsp[k] = (snoop.entry, snoop.core, kind, data)
                    result.kinds.setdefault((index, snoop.core), []).append(kind)
                    break
            self.snoops = [s for s in self.snoops if not s.sent]

            # snoop credits back to the block
            for due_cycle, k in list(self.credit_due):
                if due_cycle <= c:
                    self.credit_due.remove((due_cycle, k))
                    self.credit_grant[k] += 1
            credit = [0, 0]
            for k in range(2):
                allowed = self.credit_enable[k] or self.credit_force[k] > 0
                if c >= CREDIT_START_DELAY and self.credit_grant[k] > 0 and allowed:
                    self.credit_grant[k] -= 1
                    credit[k] = 1
                    if not self.credit_enable[k]:
                        self.credit_force[k] -= 1

            out = self.model.step(vic=vic, lkp=lkp, rsp=rsp, snp_credit=credit,
                                  mw_ready=self.mw_ready)
            if self.trace:
                shown = {k: v for k, v in out.items() if v not in (None, [], [0, 0])
                         and k not in ("hit_data", "mw")}
                if rsp != [None, None]:
                    shown["rsp"] = [(r[0], r[1], r[2]) if r else None for r in rsp]
                if lkp:
                    shown["lkp"] = lkp[1]
                if shown:
                    print(t, shown)

            # handover
            if vic is not None and out["vic_ready"]:
                vic_offer = None

            # answers
            if out["lkp_ans"] is not None:
                if c not in self.pending_lookups:
                    result.errors.append(f"cycle {t}: answer without a lookup")
                else:
                    index, addr_index, core = self.pending_lookups.pop(c)
                    result.answers[index] = out["lkp_ans"]
                    state = self._state(addr_index, core)
                    if out["lkp_ans"] == HIT:
                        state[2] = c + 3 + FILL_DELAY
                    elif state[0] == FILL:
                        state[0] = INV
                    if out["lkp_ans"] == MISS:
                        result.frees.setdefault(addr_index, t)
                    if out["lkp_ans"] == HIT:
                        self.hit_expect[c + 3] = (addr_index, self.version[addr_index])
            if out["hit_data"] is not None:
                addr_index, version = self.hit_expect.pop(c)
                if out["hit_data"] != version_data(address_of(addr_index), version):
                    result.errors.append(f"cycle {t}: hit data is not version {version}")

            # fills reach their cores
            for index, core in list(self.core_state):
                state = self.core_state[(index, core)]
                if state[0] == FILL and state[2] <= c:
                    state[0] = SHR
                    if (index, core) in self.modify_on_fill:
                        self.modify_on_fill.discard((index, core))
                        self._modify(index, core)

            # snoops arriving at the mesh
            for k, entry, core, addr in out["snoops"]:
                index = self.addr_index[addr]
                reply = self.reply_channel.get((index, core), k)
                self.snoops.append(Snoop(c, reply, entry, core, addr, c + RESPONSE_LATENCY))
                self.credit_due.append((c + SNOOP_CREDIT_DELAY, k))
                index = self.addr_index[addr]
                result.snoops[(index, core)] = result.snoops.get((index, core), 0) + 1

            # response credits from the block
            for k in range(2):
                self.rsp_credits[k] += out["rsp_credit"][k]

            # memory
            if "mw_accept" in out:
                _, addr, data = out["mw_accept"]
                result.beats.append((t, addr, data))
                self.memory[addr] = data

            self.cycle = c

        # every line in memory at its newest version
        for index, version in self.version.items():
            addr = address_of(index)
            if self.memory.get(addr) != version_data(addr, version):
                result.errors.append(f"address index {index}: memory lacks version {version}")
        result.live = self.model.live_entries()
        return result
