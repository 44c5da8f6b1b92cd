#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench stimulus and expected outputs
# ============================================================================

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import bdm_model as model  # noqa: E402
from model import scheduler_model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")

# ============================================================================
# File formats
# ============================================================================
#
# Each case is a folder tests/cases/NAME/ with three files of hex lines, read
# by the testbench with $readmemh.
#
# stimulus.hex, one channelizer beat a line, 18 digits:
#   [71:68] flags     bit 0 writes LOOP_GAIN and STEP_COST before the beat,
#                     bit 1 holds the beat until the run releases it,
#                     bit 2 times the burst's first output beat,
#                     bit 3 gives the cycles that the port holds the beat
#                     back, in the cost field
#   [67:64] gain      LOOP_GAIN for flag bit 0, or the value that a
#                     crossing round writes, or on the first symbol of its
#                     held burst the value that it sets before it starts
#   [63:52] cost      STEP_COST, likewise, or the cycles for flag bit 3
#   [51:44] idle      clk_core cycles with tvalid low before the beat
#   [40]    tlast
#   [39:32] tuser
#   [31:0]  tdata
#
# expected.hex, one decoder beat a line in order, 7 digits:
#   [26]    the model's soft output lies in the hard decision's quadrant
#   [25]    tlast
#   [24:16] tuser
#   [15:0]  tdata
#
# settings.hex, 8 digits a line:
#   0       stimulus lines
#   1       expected lines
#   2..6    BURSTS, SYMBOLS, DROPS, CUTS, STRAYS at the end of the run
#           (FFFFFFFF where the run's random resets decide them)
#   7, 8    LOOP_GAIN and STEP_COST reset values
#   9..15   for each timed burst in order, clk_core cycles from the edge that
#           accepts its last symbol to its first output FIFO write; the order
#           case has none, and 9 holds the ps from the first beat of its first
#           round's first 512-symbol burst to that of the older waiting burst

FLAG_PROGRAM = 1
FLAG_HOLD = 2
FLAG_TIMED = 4
FLAG_WAITS = 8
NOT_FIXED = 0xFFFFFFFF

GAIN_RESET = 4
COST_RESET = 0x140

AMPLITUDE = 1000

# held three-symbol bursts of the output FIFO reset sweeps, one for each
# assertion point (three per clk_core cycle from the first FIFO write)
SWEEP_CORE_ROUNDS = (14 + 4) * 3
SWEEP_FEC_ROUNDS = (14 + 24) * 3

# Register crossing rounds, in clk_core edges from the clk_cfg edge that
# starts a round, clk_cfg edges being the even ones: the write address, write
# data and read address are accepted at edge 2, the write is performed and the
# read answered at edge 4, the write response is taken at edge 6, the
# frequency beat is accepted at edge 3 and the registers are latched for its
# burst at edge 5. The reset pin falls inside cycle `step`, from
# CROSSING_FIRST_STEP (before the start) to CROSSING_LAST_STEP, once for each
# of the two registers.
CROSSING_FIRST_STEP = -4
CROSSING_LAST_STEP = 7
CROSSING_WRITE_EDGE = 4
CROSSING_BEAT_EDGE = 3
CROSSING_LATCH_EDGE = 5
CROSSING_LENGTH = 8
CROSSING_GAINS = (0, 1, 2)
CROSSING_COSTS = (0x000, 0x020, 0x048)

# Stall rounds: short bursts two by two with 0 to 8 idle cycles between them,
# then rounds of five bursts for the four buffers, the last of which must wait
# long enough for the run to reset the block in mid-stall.
STALL_GAPS = 9
STALL_SHORT = 4
STALL_LONG = 24
STALL_LONG_MIN = 100
STALL_RESET_ROUNDS = 7


# ============================================================================
# Beats and bursts
# ============================================================================

class Beat:
    def __init__(self, data, user=0, last=0, idle=0):
        self.data = data & 0xFFFFFFFF
        self.user = user & 0xFF
        self.last = last
        self.idle = idle
        self.flags = 0
        self.gain = 0
        self.cost = 0
        self.registers = None

    def line(self):
        return "%01x%01x%03x%02x%01x%02x%08x" % (self.flags, self.gain, self.cost, min(self.idle, 255),
                                                 self.last, self.user, self.data)


def symbol_word(i, q, junk=0):
    return (junk & 0xF000F000) | ((q & 0xFFF) << 16) | (i & 0xFFF)


def frequency_word(freq, junk=0):
    return 0x80000000 | ((junk & 0x7F) << 24) | (freq & 0xFFFFFF)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.beats = []
        self.registers = (GAIN_RESET, COST_RESET)
        self.counts_from = 0
        self.counts_to = None
        self.counts_fixed = True
        self.timed = []
        self.order_interval_ps = None

    def stray(self, count=1, idle=0):
        for _ in range(count):
            junk = self.random.getrandbits(32) & 0x7FFFFFFF
            self.beats.append(Beat(junk, self.random.getrandbits(8), self.random.getrandbits(1), idle))

    def empty(self, tag, idle=0):
        freq = self.random.getrandbits(24)
        self.beats.append(Beat(frequency_word(freq), tag, 1, idle))

    def burst(self, length, tag, idle=0, gap=0, first_gap=None, amplitude=AMPLITUDE, es_n0_db=8.0, freq_turns=None,
              residual=0.0, ramp=0.0, program=None, registers=None, hold_at=None, junk=False, tail_marker=False,
              timed=None, waits=None):
        """Append a frequency beat and length symbols (cut at 512 by the framing).

        gap is the idle time before each symbol, or a (low, high) range drawn
        per symbol. program writes the registers through the bench before the
        burst, registers states what the run leaves in them without a write,
        hold_at marks beat 0 (the frequency beat) or symbol k + 1, timed
        gives the cycles from the last symbol to the first FIFO write, and
        waits the cycles that the port holds the frequency beat back.
        """
        if freq_turns is None:
            freq_turns = self.random.uniform(-0.03, 0.03)
        raw, _ = model.qpsk_burst(length, amplitude, es_n0_db, freq_offset_turns=freq_turns,
                                  residual_turns=residual, ramp=ramp, phase0=self.random.random(),
                                  seed=self.random.getrandbits(32))
        freq = model.frequency_word(freq_turns)

        first = Beat(frequency_word(freq, self.random.getrandbits(7) if junk else 0), tag, 0, idle)
        if program is not None:
            first.flags |= FLAG_PROGRAM
            first.gain, first.cost = program
            self.registers = program
        if registers is not None:
            self.registers = registers
        first.registers = self.registers
        if timed is not None:
            first.flags |= FLAG_TIMED
            self.timed.append(timed)
        if waits is not None:
            assert program is None, "the cost field holds either STEP_COST or the stall cycles"
            first.flags |= FLAG_WAITS
            first.cost = waits
        beats = [first]

        for k, (i, q) in enumerate(raw):
            bits = self.random.getrandbits(32) if junk else 0
            if tail_marker and k == 520:
                bits |= 0x80000000
            idle_before = self.random.randint(*gap) if isinstance(gap, tuple) else gap
            if k == 0 and first_gap is not None:
                idle_before = first_gap
            beats.append(Beat(symbol_word(i, q, bits), tag, int(k == length - 1), idle_before))
        if hold_at is not None:
            beats[hold_at].flags |= FLAG_HOLD
        self.beats.extend(beats)

    def hold_index(self):
        return len(self.beats)


# ============================================================================
# Framing and expected output
# ============================================================================

def frame(beats):
    """Apply the input framing rules; return the counters and the bursts."""
    counts = {"bursts": 0, "symbols": 0, "drops": 0, "cuts": 0, "strays": 0}
    bursts = []
    state = "wait"
    current = None
    for beat in beats:
        if state == "wait":
            if not beat.data >> 31:
                counts["strays"] += 1
            elif beat.last:
                counts["drops"] += 1
            else:
                counts["bursts"] += 1
                freq = model.to_signed(beat.data, 24)
                current = {"tag": beat.user, "freq": freq, "registers": beat.registers, "symbols": []}
                bursts.append(current)
                state = "burst"
        elif state == "burst":
            counts["symbols"] += 1
            i = model.to_signed(beat.data, 12)
            q = model.to_signed(beat.data >> 16, 12)
            current["symbols"].append((i, q))
            if beat.last:
                state = "wait"
            elif len(current["symbols"]) == model.BURST_MAX:
                counts["cuts"] += 1
                state = "discard"
        elif beat.last:
            state = "wait"
    return counts, bursts


def soft_agrees(tdata):
    hard, soft_i, soft_q = model.unpack_beat(tdata)
    return model.quadrant(soft_i, soft_q) == hard


def expected_lines(bursts):
    lines = []
    for burst in bursts:
        gain, cost = burst["registers"]
        beats = model.demodulate_burst(burst["symbols"], burst["freq"], burst["tag"], gain, cost)
        for tdata, tuser, tlast in beats:
            value = (int(soft_agrees(tdata)) << 26) | (tlast << 25) | (tuser << 16) | tdata
            lines.append("%07x" % value)
    return lines


def write_case(case):
    _, bursts = frame(case.beats)
    counts, _ = frame(case.beats[case.counts_from:case.counts_to])
    lines = expected_lines(bursts)

    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        handle.write("\n".join(beat.line() for beat in case.beats) + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    fixed = [counts[key] for key in ("bursts", "symbols", "drops", "cuts", "strays")]
    if not case.counts_fixed:
        fixed = [NOT_FIXED] * 5
    settings = [len(case.beats), len(lines)] + fixed + [GAIN_RESET, COST_RESET] + case.timed
    if case.order_interval_ps is not None:
        assert not case.timed, "%s: a timed burst and the order interval share an entry" % case.name
        settings.append(case.order_interval_ps)
    assert len(settings) <= 16, "%s: too many timed bursts" % case.name
    with open(os.path.join(folder, "settings.hex"), "w") as handle:
        handle.write("\n".join("%08x" % value for value in settings) + "\n")

    agree = sum(int(line, 16) >> 26 & 1 for line in lines)
    print("%-11s %5d beats in, %3d bursts, %5d beats out, %5d soft in quadrant" % (
        case.name, len(case.beats), len(bursts), len(lines), agree))
    return bursts, lines


# ============================================================================
# Cases
# ============================================================================

# ----------------------------------------------------------------------------
# Sustained workload and mixed lengths
# ----------------------------------------------------------------------------

def workload():
    case = Case("workload", 101)
    for index in range(10):
        case.burst(512, 0x10 + index, es_n0_db=case.random.uniform(4.0, 10.0),
                   residual=case.random.uniform(-2e-4, 2e-4))
    return case


def mixed():
    case = Case("mixed", 102)
    lengths = [512, 64, 512, 64, 512, 1, 512, 64, 1, 1, 512, 16, 512, 64, 512, 1, 64, 512, 64, 512]
    for index, length in enumerate(lengths):
        case.burst(length, 0x20 + index, es_n0_db=case.random.uniform(4.0, 10.0))
    return case


# ----------------------------------------------------------------------------
# Idle stretch
# ----------------------------------------------------------------------------

def idle():
    case = Case("idle", 103)
    case.stray()
    case.empty(0x40)
    case.burst(40, 0x41)
    return case


# ----------------------------------------------------------------------------
# Burst edge cases
# ----------------------------------------------------------------------------

def edges():
    case = Case("edges", 104)

    # framing corners
    case.stray(idle=0)
    case.stray(idle=1)
    case.stray(idle=0)
    case.empty(0x50)
    case.burst(1, 0x51)
    case.burst(2, 0x52)
    case.burst(32, 0x53, junk=True)
    case.burst(512, 0x54)
    case.burst(600, 0x55, tail_marker=True)
    case.burst(513, 0x56)
    case.empty(0x57)
    case.empty(0x58)
    case.stray(count=2)

    # register extremes
    case.burst(100, 0x59, program=(0, 0))
    case.burst(100, 0x5A, program=(7, 1023))
    case.burst(64, 0x5B, program=(GAIN_RESET, COST_RESET))

    # history macro boundaries, back to back
    case.burst(255, 0x5C)
    case.burst(256, 0x5D)
    case.burst(257, 0x5E)

    # every buffer busy
    for index in range(6):
        case.burst(64, 0x60 + index)
    case.burst(511, 0x66, idle=5)

    # signal extremes, where a one-count error in a metric changes the path
    case.burst(64, 0x67, amplitude=0, es_n0_db=None, program=(0, 0))
    for index, amplitude in enumerate((12, 24, 48, 96, 192)):
        case.burst(200, 0x68 + index, amplitude=amplitude, es_n0_db=3.0 + index, program=(index % 2, index))
    case.burst(300, 0x6D, amplitude=2040, es_n0_db=6.0, program=(GAIN_RESET, COST_RESET))

    # slow arrival with gaps inside the burst
    case.burst(60, 0x6E, gap=(0, 12), first_gap=20)

    # every history macro taken while the decoder is held
    case.burst(512, 0x6F, hold_at=0)
    for index in range(4):
        case.burst(512, 0x90 + index)
    return case


# ----------------------------------------------------------------------------
# Residual frequency and quadrant wrap
# ----------------------------------------------------------------------------

def residual():
    case = Case("residual", 105)
    for index, offset in enumerate((1e-3, -1e-3, 1e-3, -1e-3)):
        case.burst(512, 0x70 + index, es_n0_db=12.0, residual=offset)
    return case


def crossings(burst):
    gain, cost = burst["registers"]
    symbols = model.nco_derotate(burst["symbols"], burst["freq"])
    history, final_state = model.trellis_search(symbols, gain, cost)
    decided = model.traceback(history, final_state)
    up = sum(1 for s, step, _ in decided if step == 1 and (s - step) % model.STATES == model.STATES - 1)
    down = sum(1 for s, step, _ in decided if step == -1 and (s - step) % model.STATES == 0)
    return up, down


def ramp():
    case = Case("ramp", 106)
    for index, slope in enumerate((4e-3, -4e-3, 3e-3, -5e-3)):
        case.burst(512, 0x78 + index, es_n0_db=10.0, ramp=slope)
    return case


# ----------------------------------------------------------------------------
# Burst order
# ----------------------------------------------------------------------------

def order():
    case = Case("order", 107)
    case.burst(512, 0x7E)
    case.burst(16, 0x7E)
    case.burst(512, 0x7F)
    case.burst(1, 0x7F)
    case.burst(16, 0x7F)

    # two bursts waiting for a slot, the older in buffer 0 and then in buffer 3
    lengths = [40, 512, 512, 512, 512]
    for round_tag in (0xB0, 0xB8):
        for index, length in enumerate(lengths):
            case.burst(length, round_tag + index, hold_at=0 if index == 0 or index == 4 and round_tag == 0xB8 else None)

    # two 40-symbol bursts held in buffers 0 and 1 by the decoder, so that the
    # older waiting burst takes buffer 3 and the younger then buffer 1
    for index, length in enumerate([40, 40, 512, 512, 512, 512]):
        case.burst(length, 0xC0 + index, hold_at=0 if index in (0, 3, 5) else None)

    # The first round runs as the scheduler model does, oldest first.
    bursts = scheduler_model.simulate(lengths)["bursts"]
    case.order_interval_ps = bursts[3].first_beat_ps - bursts[1].first_beat_ps
    return case


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

def reset_core():
    case = Case("reset_core", 108)
    case.burst(96, 0x30, program=(2, 0x100))
    case.burst(128, 0x31)
    case.burst(200, 0x32, gap=1, hold_at=61)
    case.burst(64, 0x33)
    case.burst(64, 0x34, hold_at=0)
    case.stray(count=2)
    case.empty(0x35)
    case.burst(64, 0x36)
    case.burst(32, 0x37)
    sweep(case, SWEEP_CORE_ROUNDS, 0x38, traced_alone=True, crossing_resets="core")
    return case


def reset_fec():
    case = Case("reset_fec", 109)
    for index in range(72):
        case.burst(case.random.randint(48, 80), 0x80 + index)
    sweep(case, SWEEP_FEC_ROUNDS, 0xC8)
    return case


def sweep(case, rounds, last_tag, traced_alone=False, crossing_resets=None):
    """Held bursts of a FIFO reset sweep, the bursts traced alone, any crossing rounds, and a last burst that the
    counters start at."""
    for index in range(rounds):
        case.burst(3, 0xA0 + index % 32, hold_at=0)

    # After a core reset, short bursts take buffers 0 to k - 1 and leave before
    # the 64-symbol burst in buffer k, searched in slot 1, is traced alone. Each
    # group runs twice, a clk_core cycle apart against clk_fec.
    if traced_alone:
        for k, lengths in enumerate(([16, 64], [32, 16, 64], [16, 16, 16, 64]), 1):
            for _ in range(2):
                for index, length in enumerate(lengths):
                    case.burst(length, 0xE0 + 8 * k + index, hold_at=0 if index == 0 else None,
                               timed=first_write_cycles(lengths) if index == k else None)

    if crossing_resets is not None:
        crossing(case, crossing_resets)

    case.counts_from = case.hold_index()
    case.burst(16, last_tag, hold_at=0)


def crossing_registers(resets, step, written):
    """Registers that the held burst and the burst after it take, by the reset rules of the interface.

    The held burst is None where rst_core_n has lost it.
    """
    cfg = resets in ("cfg", "both")
    core = resets in ("core", "both")
    reset = (GAIN_RESET, COST_RESET)
    after = reset if cfg else written

    # A domain takes transfers at the first two of its edges after the fall,
    # and its synchronous resets act at the third. Edge step + 1 is the first
    # clk_core edge after the fall.
    core_last = step + 2
    cfg_first = 2 * ((step + 2) // 2)
    reset_edge = cfg_first + 4

    if core and CROSSING_BEAT_EDGE <= core_last:
        return None, after
    if core:
        return after, after
    if reset_edge < CROSSING_LATCH_EDGE:
        return reset, after
    assert CROSSING_WRITE_EDGE <= cfg_first + 2
    return written, after


def distinct_burst(case, tag, registers, others, hold_at=None):
    """A short burst whose output under its registers differs from that under each of the others."""
    for _ in range(200):
        mark = len(case.beats)
        case.burst(CROSSING_LENGTH, tag, es_n0_db=case.random.uniform(3.0, 6.0), registers=registers, hold_at=hold_at,
                   residual=case.random.uniform(-0.01, 0.01))
        _, bursts = frame(case.beats[mark:])
        symbols, freq = bursts[0]["symbols"], bursts[0]["freq"]
        reference = model.demodulate_burst(symbols, freq, tag, *registers)
        if all(model.demodulate_burst(symbols, freq, tag, *other) != reference
               for other in others if other != registers):
            return case.beats[mark]
        del case.beats[mark:]
    raise AssertionError("%s: no burst tells the registers %s from %s" % (case.name, registers, others))


def crossing(case, resets):
    """Crossing rounds: a held burst whose frequency beat meets a register write and a counter read, then a burst
    taken after the reset. Even rounds write LOOP_GAIN and read SYMBOLS, odd rounds write STEP_COST and read BURSTS.
    Each round first sets the register to a value that is neither the reset value nor the one that the round
    writes, given in the gain and cost fields of the held burst's first symbol."""
    reset = (GAIN_RESET, COST_RESET)
    for step in range(CROSSING_FIRST_STEP, CROSSING_LAST_STEP + 1):
        for register in (0, 1):
            old = case.registers
            round_index = 2 * (step - CROSSING_FIRST_STEP) + register
            values = CROSSING_GAINS if register == 0 else CROSSING_COSTS
            before = values[round_index % len(values)]
            value = values[(round_index + 1) % len(values)]
            if register == 0:
                prior = (before, old[1])
                written = (value, old[1])
            else:
                prior = (old[0], before)
                written = (old[0], value)
            held, after = crossing_registers(resets, step, written)
            others = [prior, written, reset]

            # A held burst that rst_core_n loses is never compared, so it takes the registers of the next one.
            tag = 0xF0 + round_index % 16
            mark = len(case.beats)
            first = distinct_burst(case, tag, held if held is not None else after, others, hold_at=0)
            first.gain, first.cost = written
            case.beats[mark + 1].gain, case.beats[mark + 1].cost = prior
            distinct_burst(case, tag ^ 0x08, after, others)


def first_write_cycles(lengths):
    """Cycles from the last symbol of the last burst to its first FIFO write, by the scheduler model."""
    timing = scheduler_model.Timing()
    burst = scheduler_model.simulate(lengths, timing)["bursts"][-1]
    return burst.backward_end + 1 + timing.beat_latency - (burst.accepted + burst.length)


def reset_cfg():
    case = Case("reset_cfg", 110)
    case.burst(200, 0xC0, program=(1, 0x155))
    case.burst(150, 0xC1)
    case.burst(256, 0xC2, hold_at=101)
    case.burst(120, 0xC3, hold_at=0, registers=(GAIN_RESET, COST_RESET))
    case.burst(100, 0xC4, hold_at=0, registers=(5, COST_RESET))
    case.burst(64, 0xC5)
    crossing(case, "cfg")
    return case


def reset_all():
    case = Case("reset_all", 111)
    case.counts_fixed = False
    for index in range(90):
        pick = case.random.random()
        if pick < 0.08:
            case.stray(count=case.random.randint(1, 3), idle=case.random.randint(0, 3))
        elif pick < 0.14:
            case.empty(0xD0, idle=case.random.randint(0, 3))
        length = 520 if index == 20 else case.random.randint(20, 160)
        case.burst(length, index, idle=case.random.randint(0, 4), es_n0_db=case.random.uniform(4.0, 12.0))
    crossing(case, "both")
    return case


# ----------------------------------------------------------------------------
# Counters
# ----------------------------------------------------------------------------

def counters():
    case = Case("counters", 112)

    # single events on both clk_cfg phases
    for idle in (0, 1, 2, 3, 1, 2):
        case.stray(idle=idle)
    case.stray(count=4)
    for idle in (0, 1, 2, 3, 1):
        case.empty(0xE0, idle=idle)

    # back-to-back empty and overlong bursts
    case.empty(0xE1)
    case.empty(0xE2)
    case.empty(0xE3)
    case.burst(1, 0xE4)
    case.burst(513, 0xE5)
    case.burst(520, 0xE6)
    case.empty(0xE7)
    case.stray(count=3)
    case.burst(3, 0xE8, idle=1)
    case.counts_to = len(case.beats)
    stall_rounds(case)
    return case


def stall_rounds(case):
    """Held pairs of short bursts whose second frequency beat follows the first burst's last symbol after 0 to 8
    idle cycles, then rounds of five bursts for the four buffers, in which the run resets the block in mid-stall."""
    reset = (GAIN_RESET, COST_RESET)
    for gap in range(STALL_GAPS):
        waits = scheduler_model.simulate([STALL_SHORT] * 2, gaps=[0, gap])["bursts"][1].port_stalls
        case.burst(STALL_SHORT, 2 * gap, registers=reset, hold_at=0)
        case.burst(STALL_SHORT, 2 * gap + 1, idle=gap, registers=reset, waits=waits)

    lengths = [STALL_LONG] * (scheduler_model.BUFFERS + 1)
    waits = scheduler_model.simulate(lengths)["bursts"][-1].port_stalls
    assert waits >= STALL_LONG_MIN, "stall rounds: the last burst waits only %d cycles" % waits
    for round_index in range(STALL_RESET_ROUNDS):
        for index in range(len(lengths)):
            case.burst(STALL_LONG, 0x20 + 8 * round_index + index, registers=reset,
                       hold_at=0 if index == 0 else None)


# ============================================================================
# Main
# ============================================================================

def main():
    for build in (workload, mixed, idle, edges, residual, ramp, order, reset_core, reset_fec, reset_cfg, reset_all,
                  counters):
        case = build()
        bursts, lines = write_case(case)

        # the scenarios must reach what they are for
        if case.name == "residual":
            agree = sum(int(line, 16) >> 26 & 1 for line in lines)
            assert agree >= 0.95 * len(lines), "residual: soft and hard disagree too often"
        if case.name == "ramp":
            up = sum(crossings(burst)[0] for burst in bursts)
            down = sum(crossings(burst)[1] for burst in bursts)
            print("ramp        %d quarter turns up, %d down" % (up, down))
            assert up > 0 and down > 0, "ramp: the decided path does not cross the wrap both ways"


if __name__ == "__main__":
    main()
