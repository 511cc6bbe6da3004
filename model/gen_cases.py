#!/usr/bin/env python3
"""Writes NAME.params.hex and NAME.expected.hex beside each scenario NAME.scn."""
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import estimators, lane, packets, receiver  # noqa: E402
from model.arith import pack_iq  # noqa: E402
from model.buffer import RangeGateBuffer  # noqa: E402
from model.framing import Framer, RxConfig  # noqa: E402
from model.stimulus import ScenarioError, parse_scenario, pulse_samples  # noqa: E402

MAGIC = 0x50525350
END_LINE = "F" * 20
ANY_LINE = "E" * 20
RX_RESET = 1
PROC_RESET = 2
BIST = 4
NCO_WRITE = 8
# NCO_FREQ written during a flagged interval alternates between the
# scenario's value and this one
NCO_ALTERNATE = 0x0ABCDEF1
# BIST with three lanes: 8 ports of 512 words and 6 of 256, plus margin
BIST_SAMPLES = 48000
CORE_PER_SAMPLE = 1.2
LINK_CYCLES_PER_PACKET = 64


def gate_bound(passes):
    # the gate time limit is 5,000 cycles at four passes
    return 1250 * passes


def simulate(scenario):
    """Returns (dwells, done_times, events).

    dwells: accepted dwells in order, each a dict with its sync index, sample
    time, number and payload lines.  done_times: (sync index, time) of every
    completed dwell.  events: (interval index, time) of every proc_reset or
    BIST.
    """
    registers = RxConfig(scenario.gates, scenario.t1, scenario.t2, scenario.tolerance, scenario.nco,
                         scenario.nco_restart)
    passes = lane.clamp_passes(scenario.passes)
    notch = scenario.notch & 1
    framer = Framer(registers)
    memory = RangeGateBuffer()
    dwells = []
    done_times = []
    events = []
    time = 0
    doppler = 0
    current = None
    # NCO phase at the current sync, None while the framer hunts
    nco_phase = None
    pulses = scenario.pulses
    for k in range(len(pulses) + 1):
        interval = None
        if k > 0:
            previous = pulses[k - 1]
            interval = previous.interval
            if current is not None and not previous.flags & (RX_RESET | BIST):
                # the pulse's gates are written while its interval runs
                config = framer.config
                count = min(interval, 100 * config.gates)
                # a transmitter that restarts its IF at every trigger starts each pulse at 0
                carrier = 0 if scenario.tx_restart else scenario.nco * time
                samples = pulse_samples(scenario, k - 1, doppler, count, carrier_start=carrier)
                gates = receiver.pulse_gates(samples, config.nco, config.gates, phase_start=nco_phase)
                for g, (i, q) in enumerate(gates):
                    memory.write(current, g, pack_iq(i, q))
            if nco_phase is not None:
                nco_phase = (nco_phase + interval * framer.config.nco) & 0xFFFFFFFF
            if previous.flags & (RX_RESET | BIST):
                framer.rx_reset()
                nco_phase = None
            if previous.flags & (PROC_RESET | BIST):
                events.append((k - 1, time))
                memory.proc_reset()
            if previous.flags & BIST:
                if interval < BIST_SAMPLES:
                    raise ScenarioError(f"pulse line {k}: BIST needs an interval of {BIST_SAMPLES} samples "
                                        f"or more to finish inside it, this one has {interval}")
                memory.clobber()
            time += interval
            doppler += previous.slots
        if k > 0 and pulses[k - 1].flags & NCO_WRITE:
            registers.nco ^= NCO_ALTERNATE
        # the phase restarts at the sync leaving HUNT, and at every sync
        # while the copy of NCO_MODE.RESTART in force before it is 1
        if (nco_phase is None or framer.config.nco_restart) and k < len(pulses):
            nco_phase = 0
        current, happened = framer.sync(interval)
        for event in happened:
            if event[0] != "done":
                continue
            done_times.append((k, time))
            dwell = memory.dwell_done(event[1], passes, notch)
            dwell.update(sync=k, time=time, lines=dwell_lines(memory, dwell))
            dwells.append(dwell)
    return dwells, done_times, events


def dwell_lines(memory, dwell):
    lines = []
    for g in range(dwell["gates"]):
        x = memory.gate_samples(dwell, g)
        v = lane.run_gate(x, dwell["passes"], dwell["notch"])
        payload = packets.moment_payload(dwell["number"], g, *estimators.gate_moments(x, v))
        lines.append(payload.hex().upper())
    return lines


def overrun_risks(scenario, dwells, done_times, events, lanes):
    """Pairs of completions too close for the reader to finish loading."""
    passes = lane.clamp_passes(scenario.passes)
    risks = []
    for dwell in dwells:
        later = [d for d in done_times if d[0] > dwell["sync"]]
        if not later:
            continue
        sync, time = later[0]
        if any(dwell["sync"] <= k < sync for k, _ in events):
            continue
        load = math.ceil(dwell["gates"] / lanes) * gate_bound(passes)
        spacing = (time - dwell["time"]) * CORE_PER_SAMPLE
        if spacing < load:
            risks.append((dwell["sync"], sync, int(spacing), load))
    return risks


def expected_lines(scenario, lanes=1):
    """Returns (lines, header) of the expected file, without the end marker."""
    dwells, done_times, events = simulate(scenario)
    risks = overrun_risks(scenario, dwells, done_times, events, lanes)
    if risks:
        first = risks[0]
        header = [
            "exact comparison is not possible: dwells may overrun",
            f"syncs {first[0]} and {first[1]} complete dwells {first[2]} core cycles apart,",
            f"loading a dwell may take up to {first[3]} (LANES {lanes}),",
            "so each completed dwell is one line of any packets",
        ]
        return [ANY_LINE] * len(done_times), header
    passes = lane.clamp_passes(scenario.passes)
    finish = ((math.ceil(scenario.gates / lanes) + 2) * gate_bound(passes)
              + LINK_CYCLES_PER_PACKET * scenario.gates) / CORE_PER_SAMPLE
    wild = set()
    open_dwells = list(range(len(dwells)))
    for k, start in events:
        hit = [d for d in open_dwells if dwells[d]["sync"] <= k]
        if hit:
            wild.add(hit[-1])
            wild.update(d for d in hit if start < dwells[d]["time"] + finish)
        open_dwells = [d for d in open_dwells if d not in hit]
    lines = []
    for number, dwell in enumerate(dwells):
        lines += [ANY_LINE] if number in wild else dwell["lines"]
    return lines, []


def params_words(scenario, expected_count):
    s = scenario
    out = [MAGIC, s.gates, s.t1, s.t2, s.tolerance, s.nco, s.passes, s.notch, s.seed, s.noise,
           s.nco_restart | s.tx_restart << 1, len(s.targets)]
    for t in s.targets:
        out += [t.low, t.high, t.amplitude, t.delta, t.phase]
    out.append(len(s.pulses))
    for p in s.pulses:
        out += [p.interval, p.slots, p.flags]
    out.append(expected_count)
    return out


def generate(path, lanes=1):
    base = path[:-4] if path.endswith(".scn") else path
    name = os.path.basename(base)
    with open(path) as handle:
        scenario = parse_scenario(handle.read(), path)
    lines, header = expected_lines(scenario, lanes)
    banner = f"// generated by model/gen_cases.py from {name}.scn"
    with open(base + ".params.hex", "w") as handle:
        handle.write(banner + "\n")
        for word in params_words(scenario, len(lines)):
            handle.write(f"{word & 0xFFFFFFFF:08X}\n")
    with open(base + ".expected.hex", "w") as handle:
        handle.write(banner + "\n")
        for text in header:
            handle.write(f"// {text}\n")
        for line in lines + [END_LINE]:
            handle.write(line + "\n")
    return lines, header


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("scenarios", nargs="+", help="scenario files (.scn)")
    parser.add_argument("--lanes", type=int, default=1, choices=(1, 2, 3),
                        help="LANES of the chip, for the overrun and in-flight estimates (default 1)")
    args = parser.parse_args()
    failed = False
    for path in args.scenarios:
        try:
            lines, header = generate(path, args.lanes)
        except (OSError, ScenarioError) as error:
            text = str(error)
            print(f"error: {text if path in text else path + ': ' + text}", file=sys.stderr)
            failed = True
            continue
        packets_count = sum(1 for line in lines if line != ANY_LINE)
        print(f"{path}: {packets_count} packets, {len(lines) - packets_count} timing-dependent dwells")
        for text in header:
            print(f"  {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
