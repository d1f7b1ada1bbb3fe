#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

WINDOWS = ("full", "idle")
SCOPE = ("power_tb", "bench", "dut")


def fail(message):
    sys.exit(f"IDLE_POWER FAIL: {message}")


def read_windows(log):
    figures = {}
    for line in log.read_text().splitlines():
        found = re.fullmatch(r"FIGURE (\w+)_ns (\d+(?:\.\d+)?)", line.strip())
        if found:
            figures[found.group(1)] = round(float(found.group(2)) * 1000)
    windows = {}
    for name in WINDOWS:
        for edge in ("start", "end"):
            if f"{name}_{edge}" not in figures:
                fail(f"{log}: no line 'FIGURE {name}_{edge}_ns'")
        start = figures[f"{name}_start"]
        end = figures[f"{name}_end"]
        if end <= start:
            fail(f"{log}: the {name} window ends at {end} ps, before its start at {start} ps")
        windows[name] = (start, end)
    if windows["full"][1] > windows["idle"][0]:
        fail(f"{log}: the full-load window must end before the idle window starts")
    return windows


def bit_names(name, declared, width):
    # names of bits from the least significant one, as the netlist spells them
    if declared is None:
        if width != 1:
            fail(f"vector {name} of width {width} has no range")
        return [name]
    found = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", declared)
    if not found:
        fail(f"cannot read the range {declared} of {name}")
    left = int(found.group(1))
    right = int(found.group(2)) if found.group(2) is not None else left
    if abs(left - right) + 1 != width:
        fail(f"range {declared} of {name} does not give width {width}")
    step = 1 if left >= right else -1
    return [f"{name}[{right + step * k}]" for k in range(width)]


class Signal:
    __slots__ = ("width", "names", "value", "unknown", "since", "toggles", "high", "undefined")

    def __init__(self, width):
        self.width = width
        self.names = []
        self.value = 0
        self.unknown = (1 << width) - 1
        self.since = [0] * width
        self.toggles = [[0] * width for _ in WINDOWS]
        self.high = [[0] * width for _ in WINDOWS]
        self.undefined = [[0] * width for _ in WINDOWS]


class Activity:
    def __init__(self, windows):
        self.windows = [windows[name] for name in WINDOWS]
        self.signals = {}
        self.window = None
        self.opened = set()

    def open(self, index):
        start = self.windows[index][0]
        for signal in self.signals.values():
            signal.since = [start] * signal.width
        self.window = index
        self.opened.add(index)

    def close(self):
        end = self.windows[self.window][1]
        for signal in self.signals.values():
            self.settle(signal, signal.value | signal.unknown, end)
        self.window = None

    def settle(self, signal, bits, time):
        # credit bits with the time spent in their present state
        high = signal.high[self.window]
        undefined = signal.undefined[self.window]
        since = signal.since
        while bits:
            bit = bits & -bits
            k = bit.bit_length() - 1
            if signal.unknown & bit:
                undefined[k] += time - since[k]
            elif signal.value & bit:
                high[k] += time - since[k]
            since[k] = time
            bits ^= bit

    def advance(self, time):
        # open and close windows so that a change at this time falls in the right one
        while True:
            if self.window is not None:
                if time <= self.windows[self.window][1]:
                    return
                self.close()
            pending = [index for index, (start, _) in enumerate(self.windows)
                       if index not in self.opened and start < time]
            if not pending:
                return
            self.open(pending[0])

    def change(self, signal, value, unknown, time):
        window = self.window
        if window is None:
            signal.value = value
            signal.unknown = unknown
            return
        if signal.unknown or unknown:
            changed = (signal.value ^ value) | (signal.unknown ^ unknown)
            toggled = (signal.value ^ value) & ~signal.unknown & ~unknown
            self.settle(signal, changed, time)
            toggles = signal.toggles[window]
            while toggled:
                bit = toggled & -toggled
                toggles[bit.bit_length() - 1] += 1
                toggled ^= bit
            signal.value = value
            signal.unknown = unknown
            return
        old = signal.value
        changed = old ^ value
        toggles = signal.toggles[window]
        high = signal.high[window]
        since = signal.since
        while changed:
            bit = changed & -changed
            k = bit.bit_length() - 1
            if old & bit:
                high[k] += time - since[k]
            since[k] = time
            toggles[k] += 1
            changed ^= bit
        signal.value = value


def parse_vector(text, width):
    text = text.lower()
    if len(text) < width:
        fill = text[0] if text[0] in "xz" else "0"
        text = fill * (width - len(text)) + text
    if len(text) != width or not set(text) <= set("01xz"):
        return None
    unknown_text = text.translate(str.maketrans("01xz", "0011"))
    value_text = text.translate(str.maketrans("01xz", "0100"))
    return int(value_text, 2), int(unknown_text, 2)


def read_vcd(path, activity):
    scopes = []
    time = None
    with path.open() as vcd:
        lines = iter(vcd)
        number = 0
        header = []
        for line in lines:
            number += 1
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            fail(f"{path}: no $enddefinitions line")
        text = " ".join(header)
        found = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
        if not found or (found.group(1), found.group(2)) != ("1", "ps"):
            fail(f"{path}: the timescale must be 1 ps")
        for token in re.finditer(r"\$(scope|upscope|var)\b(.*?)\$end", text, re.S):
            kind, body = token.group(1), token.group(2).split()
            if kind == "scope":
                scopes.append(body[1])
            elif kind == "upscope":
                scopes.pop()
            elif tuple(scopes[:3]) == SCOPE and body[0] != "real" and body[0] != "parameter":
                width = int(body[1])
                code = body[2]
                name = "/".join(scopes[3:] + [body[3]])
                declared = body[4] if len(body) > 4 else None
                signal = activity.signals.setdefault(code, Signal(width))
                if signal.width != width:
                    fail(f"{path}: code {code} has widths {signal.width} and {width}")
                signal.names.append(bit_names(name, declared, width))
        if not activity.signals:
            fail(f"{path}: no signal below {'.'.join(SCOPE)}")

        signals = activity.signals
        last = max(end for _, end in activity.windows)
        first = None
        for line in lines:
            number += 1
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if first is None:
                    first = time
                if time > last:
                    break
                activity.advance(time)
            elif head in "01xzXZ":
                signal = signals.get(line[1:])
                if signal is not None:
                    known = head in "01"
                    activity.change(signal, int(head == "1"), 0 if known else 1, time)
            elif head in "bB":
                value, code = line[1:].split()
                signal = signals.get(code)
                if signal is not None:
                    parsed = parse_vector(value, signal.width)
                    if parsed is None:
                        fail(f"{path}:{number}: cannot read '{line}'")
                    activity.change(signal, parsed[0], parsed[1], time)
            elif head in "rR" or line.startswith("$"):
                continue
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
    if time is None:
        fail(f"{path}: no value change")
    # the window figures are printed to 0.1 ns, and the run may finish at the last one
    for name, (start, end) in zip(WINDOWS, activity.windows):
        if first > start or time < end - 50:
            fail(f"{path}: the dump covers {first} to {time} ps, not the {name} window {start} to {end} ps")
    activity.advance(last + 1)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_saif(path, activity, window):
    start, end = activity.windows[window]
    duration = end - start
    tree = {}
    for signal in activity.signals.values():
        for names in signal.names:
            for k, name in enumerate(names):
                *scopes, net = name.split("/")
                node = tree
                for scope in scopes:
                    node = node.setdefault(scope, {})
                high = signal.high[window][k]
                undefined = signal.undefined[window][k]
                figures = (duration - high - undefined, high, undefined, signal.toggles[window][k])
                node.setdefault("", {})[net] = figures

    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        '(DESIGN "dfe")',
        '(PROGRAM_NAME "idle_power.py")',
        "(DIVIDER / )",
        "(TIMESCALE 1 ps)",
        f"(DURATION {duration})",
    ]

    def emit(name, node):
        lines.append(f"(INSTANCE {escape(name)}")
        nets = node.get("", {})
        if nets:
            lines.append("(NET")
            for net in sorted(nets):
                low, high, undefined, toggles = nets[net]
                lines.append(f"({escape(net)} (T0 {low}) (T1 {high}) (TX {undefined}) (TC {toggles}) (IG 0))")
            lines.append(")")
        for child in sorted(key for key in node if key):
            emit(child, node[child])
        lines.append(")")

    top = {"dut": tree}
    emit("dfe_tb", top)
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("vcd", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    for path in (args.log, args.vcd):
        if not path.is_file():
            fail(f"{path} is missing")
    windows = read_windows(args.log)
    activity = Activity(windows)
    read_vcd(args.vcd, activity)

    bits = sum(signal.width * len(signal.names) for signal in activity.signals.values())
    for index, name in enumerate(WINDOWS):
        saif = args.out / f"{name}.saif"
        write_saif(saif, activity, index)
        start, end = windows[name]
        print(f"ACTIVITY {name} {start / 1000:.1f} to {end / 1000:.1f} ns, {bits} bits, {saif}")


if __name__ == "__main__":
    main()
