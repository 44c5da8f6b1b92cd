# ============================================================================
# scheduler_model.py : cycle-level model of the burst scheduler
# ============================================================================

import argparse
import bisect
import random
import sys
from dataclasses import dataclass

CORE_PERIOD_NS = 7.5
FEC_PERIOD_NS = 10.0

# Time is counted in 0.5 ns units so that both clocks fall on the grid.
CORE_UNITS = 15
FEC_UNITS = 20

BUFFERS = 4
SLOTS = 2
MACROS = 6
MACRO_DEPTH = 256
BURST_MAX = 512

FREE, FILL, READY, SEARCH, DONE, TRACE = "FREE", "FILL", "READY", "SEARCH", "DONE", "TRACE"


@dataclass
class Timing:
    acs_units: int = 2
    fill_latency: int = 7
    slot_restart: int = 4
    final_state: int = 1
    trace_start: int = 4
    backward_per_symbol: int = 2
    forward_start: int = 6
    fifo_depth: int = 16
    fifo_sync: int = 2
    fec_phase_units: int = 7

    @property
    def step_cycles(self):
        return -(-16 // self.acs_units)

    # The state write of a bank lands in cycle G or G + 1 of its step, and
    # the loop needs five stages, so L = max(G, 5) as in the trellis.
    @property
    def loop_latency(self):
        return max(self.step_cycles, 5)


class Burst:
    def __init__(self, number, length):
        self.number = number
        self.length = length
        self.buffer = None
        self.ready_at = None
        self.done_at = None
        self.macros = [None, None]
        self.step = 0
        self.sent = 0
        self.received = 0
        self.last_beat_ns = None


class Deadlock(Exception):
    pass


# ============================================================================
# Simulation
# ============================================================================

def simulate(lengths, timing=None, ready_probability=1.0, seed=1, stall_limit=100000):
    timing = timing or Timing()
    step_cycles = timing.step_cycles
    frame = SLOTS * step_cycles
    search_drain = timing.loop_latency + step_cycles + timing.final_state
    generator = random.Random(seed)

    bursts = [Burst(number, length) for number, length in enumerate(lengths)]
    buffer_role = [FREE] * BUFFERS
    buffer_free_at = [0] * BUFFERS
    macro_owner = [None] * MACROS

    # input framing
    next_input = 0
    filling = None
    fill_left = 0
    input_blocked = 0

    # trellis slots
    ready_queue = []
    slot_burst = [None] * SLOTS
    slot_free_at = [0] * SLOTS
    slot_busy = [0] * SLOTS
    stalled_steps = 0

    # tracer
    next_trace = 0
    tracing = None
    trace_phase = None
    trace_until = 0
    tracer_busy = 0

    # output FIFO, counted in beats written and read
    write_times = []
    read_times = []
    beat_owner = []
    write_count = 0
    read_count = 0
    fec_edge = timing.fec_phase_units

    cycle = 0
    last_progress = 0
    finished = 0
    while finished < len(bursts):
        now = cycle * CORE_UNITS
        progress = False

        # input port, one beat a cycle
        if filling is None and next_input < len(bursts):
            free = [b for b in range(BUFFERS) if buffer_role[b] == FREE and buffer_free_at[b] <= cycle]
            if free:
                filling = bursts[next_input]
                filling.buffer = free[0]
                buffer_role[free[0]] = FILL
                fill_left = filling.length
                next_input += 1
                progress = True
            else:
                input_blocked += 1
        elif filling is not None:
            fill_left -= 1
            progress = True
            if fill_left == 0:
                filling.ready_at = cycle + timing.fill_latency
                buffer_role[filling.buffer] = READY
                ready_queue.append(filling)
                filling = None

        # trellis slots, each in its own half of the frame
        for slot in range(SLOTS):
            if cycle % frame != slot * step_cycles:
                continue
            burst = slot_burst[slot]
            if burst is None:
                if cycle < slot_free_at[slot]:
                    continue
                if not ready_queue or ready_queue[0].ready_at > cycle:
                    continue
                burst = ready_queue.pop(0)
                buffer_role[burst.buffer] = SEARCH
                slot_burst[slot] = burst

            slot_busy[slot] += frame
            part = burst.step // MACRO_DEPTH
            if burst.macros[part] is None:
                free = [m for m in range(MACROS) if macro_owner[m] is None]
                if not free:
                    stalled_steps += 1
                    continue
                macro_owner[free[0]] = burst
                burst.macros[part] = free[0]

            burst.step += 1
            progress = True
            if burst.step == burst.length:
                burst.done_at = cycle + search_drain
                buffer_role[burst.buffer] = DONE
                slot_burst[slot] = None
                slot_free_at[slot] = cycle + frame + timing.slot_restart

        # tracer, strictly in arrival order
        if tracing is None and next_trace < len(bursts):
            burst = bursts[next_trace]
            if burst.done_at is not None and burst.done_at <= cycle:
                tracing = burst
                buffer_role[burst.buffer] = TRACE
                trace_phase = "backward"
                trace_until = cycle + timing.trace_start + timing.backward_per_symbol * burst.length
                next_trace += 1
                progress = True

        if tracing is not None:
            tracer_busy += 1
            if trace_phase == "backward" and cycle >= trace_until:
                trace_phase = "forward"
                trace_until = cycle + timing.forward_start
            elif trace_phase == "forward" and cycle >= trace_until:
                reads_seen = bisect.bisect_right(read_times, now - timing.fifo_sync * CORE_UNITS)
                if write_count - reads_seen < timing.fifo_depth:
                    write_times.append(now)
                    beat_owner.append(tracing)
                    write_count += 1
                    tracing.sent += 1
                    progress = True
                    if tracing.sent == min(MACRO_DEPTH, tracing.length):
                        macro_owner[tracing.macros[0]] = None
                    if tracing.sent == tracing.length:
                        if tracing.length > MACRO_DEPTH:
                            macro_owner[tracing.macros[1]] = None
                        buffer_role[tracing.buffer] = FREE
                        buffer_free_at[tracing.buffer] = cycle + 1
                        tracing = None
                        trace_phase = None

        # decoder side, clk_fec edges within this core cycle
        while fec_edge < now + CORE_UNITS:
            visible = read_count < write_count and \
                write_times[read_count] <= fec_edge - timing.fifo_sync * FEC_UNITS
            if visible and generator.random() < ready_probability:
                burst = beat_owner[read_count]
                burst.received += 1
                read_times.append(fec_edge)
                read_count += 1
                progress = True
                if burst.received == burst.length:
                    burst.last_beat_ns = fec_edge * 0.5
                    finished += 1
            fec_edge += FEC_UNITS

        if progress:
            last_progress = cycle
        elif cycle - last_progress > stall_limit:
            raise Deadlock("no progress after cycle %d" % last_progress)
        cycle += 1

    order = [b.number for b in sorted(bursts, key=lambda b: b.last_beat_ns)]
    if order != list(range(len(bursts))):
        raise AssertionError("bursts left out of arrival order")

    return {
        "bursts": bursts,
        "cycles": cycle,
        "slot_busy": [busy / cycle for busy in slot_busy],
        "tracer_busy": tracer_busy / cycle,
        "input_blocked": input_blocked / cycle,
        "stalled_steps": stalled_steps,
    }


def steady_rate(result, warmup):
    """Msymbol/s at the decoder port from the end of burst warmup-1 to the last burst."""
    bursts = result["bursts"]
    symbols = sum(b.length for b in bursts[warmup:])
    start = bursts[warmup - 1].last_beat_ns
    return 1000.0 * symbols / (bursts[-1].last_beat_ns - start)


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


# Lengths of the bench's mixed case, whose rate the bench measures from the
# end of burst 1 to the end of the last burst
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
    parser.add_argument("--slot-restart", type=int, default=Timing.slot_restart)
    parser.add_argument("--trace-start", type=int, default=Timing.trace_start)
    parser.add_argument("--forward-start", type=int, default=Timing.forward_start)
    parser.add_argument("--fill-latency", type=int, default=Timing.fill_latency)
    parser.add_argument("--stress-seeds", type=int, default=20)
    parser.add_argument("--seed", type=int, default=5)
    options = parser.parse_args()

    timing = Timing(acs_units=options.acs_units, slot_restart=options.slot_restart,
                    trace_start=options.trace_start, forward_start=options.forward_start,
                    fill_latency=options.fill_latency)

    print("ACS units %d, %d cycles a step, loop latency %d, slot restart %d, trace start %d, forward start %d, "
          "fill latency %d"
          % (timing.acs_units, timing.step_cycles, timing.loop_latency, timing.slot_restart, timing.trace_start,
             timing.forward_start, timing.fill_latency))
    print()
    print("%-18s %7s %8s %9s %9s %7s %7s %7s %7s %7s"
          % ("workload", "bursts", "symbols", "Msym/s", "cyc/sym", "slot 0", "slot 1", "tracer", "held", "skips"))
    for name, lengths in workloads(options.seed):
        result = simulate(lengths, timing)
        warmup = max(len(lengths) // 4, 2)
        rate = steady_rate(result, warmup)
        print("%-18s %7d %8d %9.2f %9.3f %6.0f%% %6.0f%% %6.0f%% %6.0f%% %7d"
              % (name, len(lengths), sum(lengths), rate, 1000.0 / (rate * CORE_PERIOD_NS),
                 100 * result["slot_busy"][0], 100 * result["slot_busy"][1],
                 100 * result["tracer_busy"], 100 * result["input_blocked"], result["stalled_steps"]))
    result = simulate(BENCH_MIXED, timing)
    rate = steady_rate(result, 2)
    print("%-18s %7d %8d %9.2f %9.3f" % ("bench mixed case", len(BENCH_MIXED), sum(BENCH_MIXED), rate,
                                          1000.0 / (rate * CORE_PERIOD_NS)))
    print()
    print("held: cycles with a frequency beat waiting for a free buffer")
    print("skips: trellis steps skipped for want of a free history macro")

    bursts = stress(timing, options.stress_seeds)
    print()
    print("no deadlock in %d random bursts with a stalling decoder, all in arrival order" % bursts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
