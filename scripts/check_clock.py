#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys

# BOUNDS
# Port budgets count from the mean arrival, and the sign-off allows a port
# register 5% of the period from it on ASAP7. A spread of all registers of a
# clock within the same 5% keeps every one of them inside that window.
SKEW_SHARE = 0.05
GROUP_SKEW_MAX_PS = 25.0  # the setup uncertainty, among the registers behind one gate
# The 5% early and late derates cost about 10% of the clock path that launch
# and capture do not share, which 250 ps keeps within the setup uncertainty.
# The top adds its trunk, at most 280 ps at SS from the west pin to the
# farthest tile pin, which lane registers and their tiles share.
INSERTION_MAX_PS = {"tile": 250.0, "top": 530.0}

LANE_REGISTER = re.compile(r"^g_lane\[(\d+)\]\.u_lane_(input|output)\.")
LANE_TILE = re.compile(r"^g_lane\[(\d+)\]\.u_tile/")


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.misses += 1


def pairs(values, what):
    result = {}
    for value in values:
        key, separator, rest = value.partition(":")
        if not separator or not rest:
            raise CheckError(f"{what} {value!r} is not CORNER:PATH")
        result.setdefault(key, []).append(rest)
    return result


# TIMING MODEL
def clock_tree_paths(path, pin):
    """Earliest and latest internal clock latency of a block pin, from its Liberty view."""
    if not os.path.exists(path):
        raise CheckError(f"no timing model {path}")
    text = open(path).read()
    start = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text)
    if not start:
        raise CheckError(f"{path} has no pin {pin}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    body = text[start.end():index]
    latency = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;.*?cell_rise\s*\([^)]*\)\s*\{{\s*values\s*\(([^)]*)\)",
                          body, re.S)
        if not match:
            raise CheckError(f"{path}: pin {pin} has no {kind}_clock_tree_path with cell_rise")
        numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", match.group(1))]
        if not numbers:
            raise CheckError(f"{path}: unparsed {kind}_clock_tree_path values")
        latency[kind] = min(numbers) if kind == "min" else max(numbers)
    return latency["min"], latency["max"]


# TIMER
def run_sta(args, corner, libraries, spef, out, design=None, netlists=None, sdc=None, clocks=None, macro_pins=None,
            port_groups=(), name="clock_tree"):
    design = design or args.design
    netlists = netlists or args.netlist
    sdc = sdc or args.sdc
    clocks = clocks or args.clock
    macro_pins = args.macro_pin if macro_pins is None else macro_pins
    arrivals = os.path.join(out, f"{name}_arrivals_{corner}.txt" if name != "clock_tree" else f"arrivals_{corner}.txt")
    log = os.path.join(out, f"{name}_{corner}.log")
    for path in [sdc, spef] + netlists + libraries:
        if not os.path.exists(path):
            raise CheckError(f"no file {path}")
    if os.path.exists(arrivals):
        os.remove(arrivals)
    environment = dict(os.environ, DESIGN=design, NETLISTS=" ".join(netlists), SDC=sdc, SPEF=spef,
                       LIBS=" ".join(libraries), CLOCKS=" ".join(clocks), CORNER=corner, ARRIVALS=arrivals,
                       MACRO_CLOCK_PINS=" ".join(macro_pins), PORT_GROUPS=" ".join(port_groups))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script]
    with open(log, "w") as file:
        result = subprocess.run(command, env=environment, stdout=file, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    errors = [line for line in open(log) if line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise CheckError(f"sta at {corner} exited with {result.returncode}: "
                         f"{errors[0].strip() if errors else 'see ' + log}")
    return read_arrivals(arrivals)


def read_arrivals(path):
    if not os.path.exists(path):
        raise CheckError(f"sta wrote no {path}")
    data = {"periods": {}, "registers": {}, "macros": [], "port_registers": {}, "gates": {}, "unannotated": None,
            "spef_warnings": None}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["corner"] and len(words) == 2:
            continue
        if words[:1] == ["unannotated_drivers"] and len(words) == 2:
            data["unannotated"] = int(words[1])
        elif words[:1] == ["spef_warnings"] and len(words) == 2:
            data["spef_warnings"] = int(words[1])
        elif words[:1] == ["clock"] and len(words) == 3:
            data["periods"][words[1]] = float(words[2])
        elif words[:1] == ["register"] and len(words) == 6:
            data["registers"].setdefault(words[1], []).append((words[2], float(words[3]), float(words[4]), words[5]))
        elif words[:1] == ["port_register"] and len(words) == 3:
            data["port_registers"].setdefault(words[1], set()).add(words[2])
        elif words[:1] == ["gate"] and len(words) == 5:
            data["gates"][words[1]] = (float(words[3]), float(words[4]))
        elif words[:1] == ["macro"] and len(words) == 5:
            data["macros"].append((words[1], words[2], float(words[3]), float(words[4])))
        elif words == ["end"]:
            ended = True
        else:
            raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not ended:
        raise CheckError(f"{path} ends early")
    return data


# JUDGEMENT
# Insertion is the late arrival of the rising edge at a clock pin. Skew is
# the latest late arrival less the earliest early one, as the timer reports it.
def skew(items):
    return max(late for late, _ in items) - min(early for _, early in items)


# The kit's pins have a smaller capacitance for early arrivals, so the early
# arrival falls about 4.5% behind the late one along the whole path, shared or
# not. Registers behind one gate share the path to its output, and the timer
# removes that part of the difference as clock reconvergence pessimism. The
# gap at the gate output is the least that any pair of them shares.
def gate_credit(gates, group):
    if group not in gates:
        raise CheckError(f"sta gave no arrival at the output of clock gate {group}")
    late, early = gates[group]
    return late - early


def judge_clock(report, level, corner, clock, period, registers, gates):
    late = [item[1] for item in registers]
    limit = INSERTION_MAX_PS[level]
    report.check(f"{corner} {clock} insertion", max(late) <= limit,
                 f"{len(late)} register clock pins, min {min(late):.1f}, mean {statistics.mean(late):.1f}, "
                 f"max {max(late):.1f} ps, at most {limit:.0f} ps")
    skew_max = SKEW_SHARE * period
    earliest = min(registers, key=lambda item: item[2])
    latest = max(registers, key=lambda item: item[1])
    report.check(f"{corner} {clock} skew", skew([item[1:3] for item in registers]) <= skew_max,
                 f"{skew([item[1:3] for item in registers]):.1f} ps from {earliest[0]} (early {earliest[2]:.1f}) "
                 f"to {latest[0]} (late {latest[1]:.1f}), at most {skew_max:.1f} ps")
    groups = {}
    for pin, late_arrival, early_arrival, group in registers:
        groups.setdefault(group, []).append((late_arrival, early_arrival))
    for group, items in sorted(groups.items()):
        low = min(early for _, early in items)
        high = max(late for late, _ in items)
        if group == "ungated":
            # Registers off the trunk share no local tree, so the skew over all registers holds them.
            print(f"note: {corner} {clock} ungated registers: {len(items)}, {low:.1f} to {high:.1f} ps, "
                  f"skew {skew(items):.1f}, not judged as a group")
            continue
        credit = 0.0 if group.startswith("logic:") else gate_credit(gates, group)
        report.check(f"{corner} {clock} group {group}", skew(items) - credit <= GROUP_SKEW_MAX_PS,
                     f"{len(items)} registers, {low:.1f} to {high:.1f} ps, skew {skew(items) - credit:.1f} "
                     f"after the {credit:.1f} ps shared up to the gate, at most {GROUP_SKEW_MAX_PS:.0f} ps")


# A lane input register meets the tile registers behind the tile's in_*
# pins, and a lane output register those that drive its out_* pins, so each
# is judged against the arrivals of those registers alone: the tile pin's
# arrival plus their arrival in the tile's own timing.
LANE_PORT_GROUP = {"input": "in", "output": "out"}


def judge_lanes(report, level, corner, period, registers, macros, latency, block):
    tiles = {}
    for clocks, pin, late, early in macros:
        match = LANE_TILE.match(pin.replace("\\", ""))
        if not match:
            raise CheckError(f"macro clock pin {pin} belongs to no lane")
        tiles[int(match.group(1))] = (late, early)
    if not tiles:
        raise CheckError("no tile clock pins found")
    inside_early, inside_late = latency
    pins = [late for late, _ in tiles.values()]
    limit = INSERTION_MAX_PS[level]
    report.check(f"{corner} clk tile pins", max(pins) + inside_late <= limit,
                 f"{len(pins)} tile clock pins, min {min(pins):.1f}, mean {statistics.mean(pins):.1f}, "
                 f"max {max(pins):.1f} ps; with the tile's {inside_early:.1f} to {inside_late:.1f} ps inside, the "
                 f"latest tile register at {max(pins) + inside_late:.1f} ps, at most {limit:.0f} ps")
    arrivals = {pin: (late, early) for items in block["registers"].values() for pin, late, early, _ in items}
    windows = {}
    for kind, group in LANE_PORT_GROUP.items():
        members = block["port_registers"].get(group, set())
        missing = [pin for pin in members if pin not in arrivals]
        if not members or missing:
            raise CheckError(f"block port group {group}: {len(members)} registers, {len(missing)} without arrival")
        windows[kind] = (min(arrivals[pin][1] for pin in members), max(arrivals[pin][0] for pin in members),
                         len(members))
    lanes = {}
    for pin, late, early, _ in registers:
        match = LANE_REGISTER.match(pin.replace("\\", ""))
        if match:
            lanes.setdefault((int(match.group(1)), match.group(2)), []).append((late, early))
    skew_max = SKEW_SHARE * period
    for lane in sorted(set(tiles) | {lane for lane, _ in lanes}):
        for kind in LANE_PORT_GROUP:
            name = f"{corner} clk lane {lane} {kind}"
            if lane not in tiles or (lane, kind) not in lanes:
                report.check(name, False, "lane registers or tile clock pin missing")
                continue
            pin_late, pin_early = tiles[lane]
            block_early, block_late, count = windows[kind]
            inside = (pin_early + block_early, pin_late + block_late)
            # The skew runs between the lane registers and the tile registers
            # that they meet. The spread of either group alone does not count.
            lane_early = min(early for _, early in lanes[(lane, kind)])
            lane_late = max(late for late, _ in lanes[(lane, kind)])
            against = max(lane_late - inside[0], inside[1] - lane_early)
            report.check(name, against <= skew_max,
                         f"{len(lanes[(lane, kind)])} lane registers at {lane_early:.1f} to {lane_late:.1f} ps, "
                         f"the {count} tile registers at its {LANE_PORT_GROUP[kind]}_* pins at {inside[0]:.1f} "
                         f"to {inside[1]:.1f} ps, skew {against:.1f}, at most {skew_max:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="Judge clock insertion delay and skew with extracted parasitics.")
    parser.add_argument("design")
    parser.add_argument("--level", choices=sorted(INSERTION_MAX_PS), required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--sdc", required=True, help="the level's func constraints")
    parser.add_argument("--spef", action="append", required=True, help="CORNER:PATH")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER:PATH")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--macro-pin", action="append", default=[], help="CELL/PIN of a block's clock pin")
    parser.add_argument("--macro-model", action="append", default=[], help="CORNER:PATH of the block's Liberty view")
    parser.add_argument("--block-design", help="the block's module, for its own timing")
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--block-sdc")
    parser.add_argument("--block-spef", action="append", default=[], help="CORNER:PATH of the block's parasitics")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = Report()
    try:
        spefs = pairs(args.spef, "--spef")
        libraries = pairs(args.liberty, "--liberty")
        models = pairs(args.macro_model, "--macro-model")
        block_spefs = pairs(args.block_spef, "--block-spef")
        if args.macro_pin and not (args.block_design and args.block_netlist and args.block_sdc):
            raise CheckError("a block clock pin needs the block's design, netlist, constraints and parasitics")
        print(f"{args.design}: mode func, propagated clocks, derates removed, corners {', '.join(spefs)}")
        for corner, spef in spefs.items():
            if len(spef) != 1 or corner not in libraries:
                raise CheckError(f"corner {corner} needs one SPEF and its Liberty files")
            latency = None
            if args.macro_pin:
                if len(args.macro_pin) != 1 or len(models.get(corner, [])) != 1:
                    raise CheckError(f"one block clock pin and one block model at {corner} are needed")
                latency = clock_tree_paths(models[corner][0], args.macro_pin[0].split("/")[1])
            data = run_sta(args, corner, libraries[corner] + models.get(corner, []), spef[0], args.out)
            print(f"{corner}: {spef[0]}, {data['unannotated']} drivers without parasitics, none on a clock net; "
                  f"{data['spef_warnings']} warnings while reading it (in clock_tree_{corner}.log)")
            for clock in args.clock:
                if clock not in data["registers"] or clock not in data["periods"]:
                    raise CheckError(f"sta gave no registers of {clock} at {corner}")
                judge_clock(report, args.level, corner, clock, data["periods"][clock], data["registers"][clock],
                            data["gates"])
            if args.macro_pin:
                if len(block_spefs.get(corner, [])) != 1:
                    raise CheckError(f"one block SPEF at {corner} is needed")
                block = run_sta(args, corner, libraries[corner], block_spefs[corner][0], args.out,
                                design=args.block_design, netlists=args.block_netlist, sdc=args.block_sdc,
                                clocks=["clk"], macro_pins=[], port_groups=sorted(set(LANE_PORT_GROUP.values())),
                                name="block")
                judge_lanes(report, args.level, corner, data["periods"]["clk"], data["registers"]["clk"],
                            data["macros"], latency, block)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL clock tree: {error}")
        return 1
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
