# ============================================================================
# scheduler_model.py : cycle-level model of the burst scheduler
# ============================================================================

import argparse
import bisect
import random
import sys
from dataclasses import dataclass

# Times are kept in picoseconds, so that any decoder clock falls on the grid.
CORE_PERIOD_PS = 7500

BUFFERS = 4
SLOTS = 2
MACROS = 6
MACRO_DEPTH = 256
BURST_MAX = 512

NEVER = 1 << 62


@dataclass
class Timing:
    acs_units: int = 2
    fill_latency: int = 7          # last symbol beat to fill_done
    full_level: int = 11           # write-side FIFO level that holds the forward reads
    beat_latency: int = 6          # forward read to FIFO write
    fec_period_ps: int = 10000
    fec_phase_ps: int = 3500

    @property
    def step_cycles(self):
        return -(-16 // self.acs_units)

    # The state write of a bank lands in cycle G or G + 1 of its step, and
    # the loop needs five stages, so L = max(G, 5) as in the trellis.
    @property
    def loop_latency(self):
        return max(self.step_cycles, 5)

    # Group G - 1 is searched at age L in cycle G - 1 of the last step, and
    # slot_done follows a cycle later.
    @property
    def search_drain(self):
        return self.step_cycles + self.loop_latency


class Burst:
    def __init__(self, number, length, gap=0):
        self.number = number
        self.length = length
        self.gap = gap
        self.port_stalls = 0
        self.buffer = None
        self.accepted = None
        self.fill_done = None
        self.assigned = None
        self.slot = None
        self.request = [None, None]
        self.grant = [None, None]
        self.macros = [None, None]
        self.steps = 0
        self.slot_done = NEVER
        self.trace_go = None
        self.backward_end = None
        self.reads = 0
        self.writes = 0
        self.trace_done = None
        self.received = 0
        self.first_beat_ps = None
        self.last_beat_ps = None


class Deadlock(Exception):
    pass


# ============================================================================
# Tracer
# ============================================================================

# trace_start is registered one cycle after trace_go. Reads leave in pairs,
# two in each four-cycle round, and the pass ends in the cycle that issues the
# last write-back. An odd length leaves its last read alone in a round, which
# costs one more cycle.
def backward_end(trace_go, length):
    return trace_go + 1 + 2 * length + 3 + length % 2


# ============================================================================
# Simulation
# ============================================================================

def simulate(lengths, timing=None, ready_probability=1.0, seed=1, stall_limit=100000, gaps=None):
    timing = timing or Timing()
    step_cycles = timing.step_cycles
    frame = SLOTS * step_cycles
    generator = random.Random(seed)

    gaps = gaps or [0] * len(lengths)
    bursts = [Burst(number, length, gap) for number, (length, gap) in enumerate(zip(lengths, gaps))]
    buffer_owner = [None] * BUFFERS
    buffer_free_at = [-NEVER] * BUFFERS
    macro_owner = [None] * MACROS
    macro_free_at = [-NEVER] * MACROS

    # input framing
    next_input = 0
    input_open_at = 0
    input_blocked = 0
    offer_at = gaps[0] if bursts else 0

    # trellis slots and the frame phase, which stops with the trellis clock
    next_search = 0
    slot_burst = [None] * SLOTS
    slot_busy = [0] * SLOTS
    stalled_steps = 0
    phase = 0
    enable_previous = False

    # tracer
    next_trace = 0
    tracing = None
    write_queue = []
    tracer_busy = 0

    # output FIFO: core write cycles, decoder pops and the decoder port
    write_visible_ps = []
    pop_times = []
    beat_owner = []
    read_pointer = 0
    write_seen = [0, 0]
    fifo_empty = True
    port_valid = False
    port_ready = True
    fec_edge = timing.fec_phase_ps

    cycle = 0
    last_progress = 0
    finished = 0
    while finished < len(bursts):
        progress = False

        # ------------------------------------------------------------------
        # Input port
        # ------------------------------------------------------------------

        # A frequency beat is taken once the last burst is written and a
        # buffer is seen free, each through two registers. The channelizer
        # offers it gap cycles after the last symbol of the burst before, and
        # each cycle in which the port then holds it back is a stall.
        if next_input < len(bursts) and cycle >= offer_at:
            burst = bursts[next_input]
            free = [b for b in range(BUFFERS) if buffer_owner[b] is None and buffer_free_at[b] <= cycle - 2]
            if cycle >= input_open_at and free:
                burst.buffer = free[0]
                buffer_owner[free[0]] = burst
                burst.accepted = cycle
                burst.fill_done = cycle + burst.length + timing.fill_latency
                input_open_at = burst.fill_done + 2
                next_input += 1
                if next_input < len(bursts):
                    offer_at = cycle + burst.length + 1 + bursts[next_input].gap
                progress = True
            else:
                burst.port_stalls += 1
                if cycle >= input_open_at:
                    input_blocked += 1

        # ------------------------------------------------------------------
        # History macros
        # ------------------------------------------------------------------

        # Slot 0 is served first, each with the lowest free macro.
        for slot in range(SLOTS):
            burst = slot_burst[slot]
            if burst is None:
                continue
            for part in range(2):
                if burst.request[part] is None or burst.request[part] > cycle or burst.grant[part] is not None:
                    continue
                free = [m for m in range(MACROS) if macro_owner[m] is None and macro_free_at[m] <= cycle]
                if free:
                    macro_owner[free[0]] = burst
                    burst.macros[part] = free[0]
                    burst.grant[part] = cycle

        # ------------------------------------------------------------------
        # Trellis slots
        # ------------------------------------------------------------------

        # The oldest ready burst takes slot 0 if it is free, else slot 1.
        if next_search < next_input and bursts[next_search].fill_done + 1 <= cycle:
            free = [s for s in range(SLOTS) if slot_burst[s] is None or slot_burst[s].slot_done <= cycle]
            if free:
                burst = bursts[next_search]
                burst.slot = free[0]
                burst.assigned = cycle
                burst.request[0] = cycle + 2
                slot_burst[free[0]] = burst
                next_search += 1
                progress = True

        # A step needs its macro granted by the cycle before its launch, and
        # the first step its fetch after the slot has started.
        for slot in range(SLOTS):
            burst = slot_burst[slot]
            if burst is None or burst.steps == burst.length:
                continue
            if phase != slot * step_cycles or cycle < burst.assigned + 4:
                continue
            part = burst.steps // MACRO_DEPTH
            if burst.grant[part] is None or burst.grant[part] > cycle - 2:
                stalled_steps += 1
                continue
            if burst.steps == MACRO_DEPTH - 1 and burst.length > MACRO_DEPTH:
                burst.request[1] = cycle
            burst.steps += 1
            progress = True
            if burst.steps == burst.length:
                burst.slot_done = cycle + timing.search_drain

        # ------------------------------------------------------------------
        # Tracer
        # ------------------------------------------------------------------

        # The next burst in arrival order starts once it is done, as early as
        # the cycle of the previous trace_done.
        if tracing is not None and cycle > tracing.trace_go:
            tracer_busy += 1
        if tracing is not None and cycle == tracing.trace_done:
            tracing = None
        if tracing is None and next_trace < next_search and bursts[next_trace].slot_done + 1 <= cycle:
            tracing = bursts[next_trace]
            tracing.trace_go = cycle
            tracing.backward_end = backward_end(cycle, tracing.length)
            next_trace += 1
            progress = True

        # The FIFO level counts the write of this cycle and the read pointer
        # two registers late. Each read reaches the FIFO beat_latency later.
        writing = bool(write_queue) and write_queue[0] == cycle
        if tracing is not None and tracing.trace_done is None and cycle > tracing.backward_end \
                and tracing.reads < tracing.length:
            reads_seen = bisect.bisect_left(pop_times, (cycle - 1) * CORE_PERIOD_PS)
            if len(beat_owner) + writing - reads_seen < timing.full_level:
                write_queue.append(cycle + timing.beat_latency)
                tracing.reads += 1

        if writing:
            write_queue.pop(0)
            write_visible_ps.append((cycle + 1) * CORE_PERIOD_PS)
            beat_owner.append(tracing)
            tracing.writes += 1
            progress = True
            if tracing.writes == MACRO_DEPTH and tracing.length > MACRO_DEPTH:
                macro_owner[tracing.macros[0]] = None
                macro_free_at[tracing.macros[0]] = cycle + 2
            if tracing.writes == tracing.length:
                for macro in tracing.macros:
                    if macro is not None and macro_owner[macro] is tracing:
                        macro_owner[macro] = None
                        macro_free_at[macro] = cycle + 2
                tracing.trace_done = cycle + 1
                buffer_owner[tracing.buffer] = None
                buffer_free_at[tracing.buffer] = cycle + 1

        # ------------------------------------------------------------------
        # Decoder side
        # ------------------------------------------------------------------

        # Each clk_fec edge registers the pop, the port and both pointer
        # synchronizer stages from the values ahead of it. An edge that falls
        # on a clk_core edge is taken after it.
        while fec_edge < (cycle + 1) * CORE_PERIOD_PS:
            if port_valid and port_ready:
                burst = beat_owner[read_pointer - 1]
                burst.received += 1
                if burst.received == 1:
                    burst.first_beat_ps = fec_edge
                progress = True
                if burst.received == burst.length:
                    burst.last_beat_ps = fec_edge
                    finished += 1
            port_free = not port_valid or port_ready
            pop = port_free and not fifo_empty
            read_next = read_pointer + pop
            fifo_empty = read_next == write_seen[1]
            write_seen = [bisect.bisect_right(write_visible_ps, fec_edge), write_seen[0]]
            if port_free:
                port_valid = pop
            if pop:
                pop_times.append(fec_edge)
            read_pointer = read_next
            port_ready = ready_probability >= 1.0 or generator.random() < ready_probability
            fec_edge += timing.fec_period_ps

        # ------------------------------------------------------------------
        # Trellis clock
        # ------------------------------------------------------------------

        # The gate enable is registered, so the phase advances two cycles
        # after a ready burst or an active slot is seen.
        active = [s is not None and s.assigned <= cycle <= s.slot_done for s in slot_burst]
        enable = any(active) or any(bursts[b].fill_done + 1 <= cycle for b in range(next_search, next_input))
        if enable_previous:
            phase = (phase + 1) % frame
        enable_previous = enable
        for slot in range(SLOTS):
            slot_busy[slot] += active[slot]

        if progress:
            last_progress = cycle
        elif cycle - last_progress > stall_limit:
            raise Deadlock("no progress after cycle %d" % last_progress)
        cycle += 1

    order = [b.number for b in sorted(bursts, key=lambda b: b.last_beat_ps)]
    if order != list(range(len(bursts))):
        raise AssertionError("bursts left out of arrival order")

    return {
        "bursts": bursts,
        "cycles": cycle,
        "slot_busy": [busy / cycle for busy in slot_busy],
        "tracer_busy": tracer_busy / cycle,
        "input_blocked": input_blocked / cycle,
        "stalled_steps": stalled_steps,
        "port_stalls": sum(b.port_stalls for b in bursts),
    }


def steady_rate(result, warmup):
    """Msymbol/s at the decoder port from the end of burst warmup-1 to the last burst."""
    bursts = result["bursts"]
    symbols = sum(b.length for b in bursts[warmup:])
    start = bursts[warmup - 1].last_beat_ps
    return 1e6 * symbols / (bursts[-1].last_beat_ps - start)


# ============================================================================
# Workloads
# ============================================================================

def workloads(seed):
    generator = random.Random(seed)
    return [
        ("512 back to back", [512] * 32),
        ("512 / 64", [512, 64] * 24),
        ("512 / 1", [512, 1] * 24),
        ("512 / 16", [512, 16] * 24),
        ("1 only", [1] * 2000),
        ("random 1..512", [generator.randint(1, BURST_MAX) for _ in range(200)]),
    ]


# Lengths of the bench's workload and mixed cases, whose rates the bench
# measures from the end of burst 1 to the end of the last burst
BENCH_WORKLOAD = [512] * 10
BENCH_MIXED = [512, 64, 512, 64, 512, 1, 512, 64, 1, 1, 512, 16, 512, 64, 512, 1, 64, 512, 64, 512]


def stress(timing, seeds):
    """Random lengths with a randomly stalling decoder; a hang raises Deadlock."""
    bursts = 0
    for seed in range(seeds):
        generator = random.Random(1000 + seed)
        choice = [1, 2, 16, 255, 256, 257, 511, 512]
        lengths = [generator.choice(choice) if generator.random() < 0.5 else generator.randint(1, BURST_MAX)
                   for _ in range(60)]
        simulate(lengths, timing, ready_probability=generator.uniform(0.2, 1.0), seed=seed)
        bursts += len(lengths)
    return bursts


def main():
    parser = argparse.ArgumentParser(description="Cycle-level scheduler throughput at 133.33 MHz")
    parser.add_argument("--acs-units", type=int, default=Timing.acs_units, choices=(2, 3, 4))
    parser.add_argument("--fec-period-ps", type=int, default=Timing.fec_period_ps)
    parser.add_argument("--fec-phase-ps", type=int, default=Timing.fec_phase_ps)
    parser.add_argument("--stress-seeds", type=int, default=20)
    parser.add_argument("--seed", type=int, default=5)
    options = parser.parse_args()

    timing = Timing(acs_units=options.acs_units, fec_period_ps=options.fec_period_ps,
                    fec_phase_ps=options.fec_phase_ps)

    print("ACS units %d, %d cycles a step, loop latency %d, clk_fec %d ps"
          % (timing.acs_units, timing.step_cycles, timing.loop_latency, timing.fec_period_ps))
    print()
    print("%-18s %7s %8s %9s %9s %7s %7s %7s %7s %7s"
          % ("workload", "bursts", "symbols", "Msym/s", "cyc/sym", "slot 0", "slot 1", "tracer", "held", "skips"))
    for name, lengths in workloads(options.seed):
        result = simulate(lengths, timing)
        warmup = max(len(lengths) // 4, 2)
        rate = steady_rate(result, warmup)
        print("%-18s %7d %8d %9.2f %9.3f %6.0f%% %6.0f%% %6.0f%% %6.0f%% %7d"
              % (name, len(lengths), sum(lengths), rate, 1e6 / (rate * CORE_PERIOD_PS),
                 100 * result["slot_busy"][0], 100 * result["slot_busy"][1],
                 100 * result["tracer_busy"], 100 * result["input_blocked"], result["stalled_steps"]))
    for name, lengths in (("bench workload", BENCH_WORKLOAD), ("bench mixed case", BENCH_MIXED)):
        rate = steady_rate(simulate(lengths, timing), 2)
        print("%-18s %7d %8d %9.2f %9.3f" % (name, len(lengths), sum(lengths), rate,
                                              1e6 / (rate * CORE_PERIOD_PS)))
    print()
    print("held: cycles with a frequency beat waiting for a free buffer")
    print("skips: trellis steps skipped for want of a free history macro")

    bursts = stress(timing, options.stress_seeds)
    print()
    print("no deadlock in %d random bursts with a stalling decoder, all in arrival order" % bursts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
