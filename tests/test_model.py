# ============================================================================
# test_model.py    Reference model: ECC code and protocol sequences
# ============================================================================

import itertools
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bie_model as m                                    # noqa: E402
from bie_model import BieModel, Timing, Response         # noqa: E402
from bie_system import System, FILL, address_of          # noqa: E402
import gen_cases                                         # noqa: E402


# ============================================================================
# ECC
# ============================================================================

def test_positions_skip_powers_of_two():
    assert m.DATA_POSITIONS[:5] == [3, 5, 6, 7, 9]
    assert m.DATA_POSITIONS[-1] == 71
    assert not set(m.DATA_POSITIONS) & {1, 2, 4, 8, 16, 32, 64}


def test_check_byte_known_words():
    assert m.check_byte(0) == 0
    # data bit 0 sits at position 3: check bits 0 and 1, and the overall bit
    assert m.check_byte(1) == 0b1000_0011
    # data bit 63 sits at position 71 = 64 + 4 + 2 + 1
    assert m.check_byte(1 << 63) == 0b1100_0111
    # all ones: every Hamming bit covers an even or odd count as computed
    ones = (1 << 64) - 1
    low = m.hamming_bits(ones)
    assert m.check_byte(ones) == low | ((m.parity(ones) ^ m.parity(low)) << 7)


def test_line_layout():
    data = 0x0123_4567_89AB_CDEF << 64 * 3
    line = m.encode_line(data)
    assert line & ((1 << 512) - 1) == data
    assert (line >> (512 + 8 * 3)) & 0xFF == m.check_byte(0x0123_4567_89AB_CDEF)
    assert (line >> 512) & 0xFF == 0


def word_bits(data, check):
    return [(data >> i) & 1 for i in range(64)] + [(check >> j) & 1 for j in range(8)]


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_every_single_error_is_corrected(seed):
    rng = random.Random(seed)
    data = rng.getrandbits(64)
    check = m.check_byte(data)
    for bit in range(72):
        d, c = data, check
        if bit < 64:
            d ^= 1 << bit
        else:
            c ^= 1 << (bit - 64)
        out, status, syndrome = m.decode_word(d, c)
        assert status == m.ECC_CE
        assert out == data
        if bit < 64:
            assert syndrome == m.DATA_POSITIONS[bit]
        elif bit < 71:
            assert syndrome == 1 << (bit - 64)
        else:
            assert syndrome == 0


def test_every_double_error_is_detected():
    data = 0xDEAD_BEEF_0BAD_F00D
    check = m.check_byte(data)
    for a, b in itertools.combinations(range(72), 2):
        d, c = data, check
        for bit in (a, b):
            if bit < 64:
                d ^= 1 << bit
            else:
                c ^= 1 << (bit - 64)
        out, status, _ = m.decode_word(d, c)
        assert status == m.ECC_UE
        assert out == d


def test_correction_disabled_passes_data_and_counts():
    data = random.Random(5).getrandbits(512)
    line = m.encode_line(data) ^ (1 << m.data_bit(4, 17))
    out, ce, ue = m.decode_line(line, correct=False)
    assert out == data ^ (1 << m.data_bit(4, 17))
    assert ce and not ue
    out, ce, ue = m.decode_line(line, correct=True)
    assert out == data


def test_line_counts_uncorrectable_over_correctable():
    data = 1234567
    line = m.encode_line(data)
    line ^= 1 << m.data_bit(0, 1)
    line ^= (1 << m.data_bit(5, 2)) | (1 << m.data_bit(5, 3))
    _, ce, ue = m.decode_line(line)
    assert ue and not ce


# ============================================================================
# Registers
# ============================================================================

def test_register_defaults_and_writes():
    regs = m.RegisterModel()
    assert regs.read(0x00) == 0x42490001
    assert regs.read(0x04) == 0x3
    regs.write(0x04, 0xFFFF_FFFC)
    assert regs.read(0x04) == 0x0
    regs.write(0x00, 0)
    assert regs.read(0x00) == 0x42490001
    regs.count("ECC_CE", 0x1_0005)
    assert regs.read(0x14) == 0xFFFF
    regs.write(0x14, 0x1234)
    assert regs.read(0x14) == 0
    regs.core_up = False
    regs.count("RSP_DROP", 3)
    assert regs.read(0x1C) == 0
    assert regs.read(0x08) == 0
    assert regs.read(0x24) == 0
    regs.write(0x04, 1)
    regs.reset()
    assert regs.read(0x04) == 0x3


# ============================================================================
# Entry protocol, directly on the model
# ============================================================================

def run_until(model, predicate, limit=200, **inputs):
    for _ in range(limit):
        out = model.step(**inputs)
        if predicate(out):
            return out
    raise AssertionError("condition not reached")


def idle_model(timing=None):
    model = BieModel(timing)
    credits = (1, 1)
    for n in range(m.CREDIT_START_DELAY + m.SNP_CREDITS + 4):
        model.step(snp_credit=credits if n < m.SNP_CREDITS else (0, 0))
    return model


def test_same_cycle_fill_and_hit_arms_count_once():
    """R6 same-cycle case: the HIT arm and the FILLPEND arm of one core meet."""
    model = idle_model()
    addr = 0x77
    model.entries[3].__dict__.update(live=True, tag=addr, pending=set(), count=1,
                                     dirty=True, write=False, outstanding=0,
                                     line=m.encode_line(5))
    # core 9's old snoop is in flight; its FILLPEND is applied in the cycle of the HIT arm
    model.step(lkp=(addr, 9))
    model.step()
    model.snoop_credits = [0, 0]
    model.step()
    assert model.hit_arm == (3, 9)
    model.buffers[0].append(Response(model.cycle - 1, 3, 9, m.FILLPEND))
    model.step()
    entry = model.entries[3]
    assert entry.count == 1
    assert entry.pending == {9}
    assert not entry.dirty


def test_arm_in_the_cycle_of_its_snoop_keeps_the_bit():
    """Second-review case 3: an arm meets the issue of the same pair's snoop."""
    model = idle_model()
    addr = 0x99
    model.entries[5].__dict__.update(live=True, tag=addr, pending={9}, count=2,
                                     dirty=False, write=False, outstanding=0, line=0)
    model.snoop_credits = [1, 0]
    model.buffers[1].append(Response(model.cycle - 1, 5, 9, m.FILLPEND))
    out = model.step()
    entry = model.entries[5]
    assert entry.pending == {9}
    assert entry.count == 2
    snoops = model.snoop_port[model.cycle]
    assert [(s[1], s[2]) for s in snoops] == [(5, 9)]


def test_hit_clears_dirty_and_the_next_lookup_stalls():
    """Second-review case 1 on the model alone."""
    model = idle_model()
    addr = 0x55
    model.entries[0].__dict__.update(live=True, tag=addr, pending={2}, count=1,
                                     dirty=True, write=False, outstanding=0, line=m.encode_line(1))
    model.snoop_credits = [0, 0]
    answers = []
    for n in range(8):
        out = model.step(lkp=(addr, 5 + n) if n < 2 else None)
        if out["lkp_ans"] is not None:
            answers.append(out["lkp_ans"])
    assert answers == [m.HIT, m.STALL]
    assert model.entries[0].count == 2
    assert not model.entries[0].dirty


def test_response_to_free_entry_is_dropped():
    model = idle_model()
    model.step(rsp=((7, 1, m.CLEAN, 0), None))
    for _ in range(4):
        model.step()
    assert model.registers.read(0x1C) == 1


# ============================================================================
# Directed sequences through the model with its neighbours
# ============================================================================

@pytest.mark.parametrize("timing", gen_cases.TIMINGS, ids=str)
def test_r6_sequence_frees_every_entry(timing):
    ops = gen_cases.seq_r6()
    result = System(timing).run(ops)
    assert not result.errors
    assert not result.live
    for index in range(11):
        kinds = result.kinds[(index, 9)]
        # core 9's old snoop, answered before its fill lands (cycle 28),
        # gives FILLPEND; the last answer is always CLEAN
        assert kinds[0] == (m.FILLPEND if 20 + index <= 28 else m.CLEAN)
        assert kinds[-1] == m.CLEAN
        assert result.kinds[(index, 1)] == [m.DIRTY]
        assert index in result.frees


@pytest.mark.parametrize("timing", gen_cases.TIMINGS, ids=str)
def test_case1_sequence(timing):
    ops = gen_cases.seq_case1()
    result = System(timing).run(ops)
    assert not result.errors
    assert not result.live
    lookups = [i for i, op in enumerate(ops) if op.op == gen_cases.OP_LKP]
    # per instance: HIT, STALL, STALL, HIT (D set again by core 5), STALL, MISS
    for n in range(3):
        answers = [result.answers[i] for i in lookups[6 * n:6 * n + 6]]
        assert answers == [m.HIT, m.STALL, m.STALL, m.HIT, m.STALL, m.MISS]


@pytest.mark.parametrize("timing", gen_cases.TIMINGS, ids=str)
def test_r5_sequence_keeps_entry_until_second_write(timing):
    ops = gen_cases.seq_r5()
    result = System(timing).run(ops)
    assert not result.errors
    assert not result.live
    versions = [beat for beat in result.beats]
    assert len(versions) >= 2
    assert result.frees[0] > 70


@pytest.mark.parametrize("timing", gen_cases.TIMINGS, ids=str)
def test_accept_sequence_holds_entry_on_a_hit(timing):
    ops = gen_cases.seq_accept()
    result = System(timing).run(ops)
    assert not result.errors
    assert not result.live
    lookups = [i for i, op in enumerate(ops) if op.op == gen_cases.OP_LKP]
    # resolve one cycle before, in, and one and two cycles after the acceptance
    answers = [result.answers[i] for i in lookups]
    assert answers[0::2] == [m.HIT, m.HIT, m.HIT, m.MISS, m.MISS]
    assert answers[1::2] == [m.MISS] * 5
    # a HIT in the acceptance cycle costs a second memory write
    beats = {}
    for _, addr, _ in result.beats:
        beats[addr] = beats.get(addr, 0) + 1
    assert [beats[address_of(n)] for n in range(5)] == [2, 2, 2, 1, 1]


def test_hit_arm_and_free_follow_the_registered_reports():
    """The HIT arm lands in the cycle after the resolve, and an acceptance
    frees its entry in the cycle after it."""
    model = idle_model()
    addr = 0x66
    model.entries[4].__dict__.update(live=True, tag=addr, pending=set(), count=0,
                                     dirty=False, write=False, outstanding=1,
                                     line=m.encode_line(3))
    model.mw_out = (4, addr, 3)
    model.step(lkp=(addr, 7), mw_ready=0)
    model.step(mw_ready=0)
    out = model.step(mw_ready=1)
    assert out["mw_accept"] is not None
    assert model.hit_arm == (4, 7)
    assert model.entries[4].count == 0 and model.entries[4].live
    model.step()
    entry = model.entries[4]
    assert entry.live and entry.count == 1 and entry.pending == {7}
    assert entry.outstanding == 0


def test_generated_files_are_current():
    done = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--check"],
                          capture_output=True, text=True)
    assert done.returncode == 0, done.stdout + done.stderr


def test_ecc_file_matches_model():
    path = ROOT / "tests" / "cases" / "ecc_lines.hex"
    rows = [line.split("//")[0].strip() for line in path.read_text().splitlines()]
    rows = [r for r in rows if r]
    assert len(rows) == len(gen_cases.ecc_cases())
    for row in rows:
        word = int(row, 16)
        line = word & ((1 << 576) - 1)
        corrected = (word >> 576) & ((1 << 512) - 1)
        raw = (word >> 1088) & ((1 << 512) - 1)
        flags = word >> 1600
        out, ce, ue = m.decode_line(line)
        assert out == corrected
        assert m.decode_line(line, False)[0] == raw
        assert flags == (int(ue) << 1) | int(ce)
