#!/usr/bin/env python3
# usage: scan_flush.py prepare NETLIST.v CELLS.v WORK [--break CHAIN] [--pulse RESET]
#        scan_flush.py check WORK LOG...

import json
import re
import sys

CHAINS = 8
RESETS = ["por_n", "srst_mod_n", "srst_bb_n", "hresetn"]
HELD_HIGH = RESETS + ["scan_mode", "scan_en"]
PERIOD_NS = 40
# a pulsed reset is held low for this many shift cycles from the middle of the run
PULSE_CYCLES = 2
# a lag is only accepted over at least this many compared bits
WINDOW_LEAST = 64

BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|probe_p|probec_p"
                    r"|lpflow_clkbufkapwr)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$")
SCAN_FLOP = re.compile(r"__se?df\w*_\d+$")
PLAIN_FLOP = re.compile(r"__e?df\w*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
CLOCK_MUX = re.compile(r"__mux2i?_\d+$")
NO_FUNCTION = re.compile(r"__(tapvpwrvgnd|tapvgnd\d?|tap|fill|decap|diode|lpflow_decapkapwr|lpflow_bleeder)(_\d+)?$")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"scan_flush: {message}", file=sys.stderr)
    sys.exit(1)


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return [f"1'b{bit}" for bit in format(int(token), "032b")]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, text):
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0
        self.modules = {}
        self.module = None
        while self.position < len(self.tokens):
            self.statement()

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"expected '{expected}' but found '{token}' near: {context}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            raise NetlistError(f"expected a name but found '{token}'")
        return token

    def skip_to_semicolon(self):
        while self.take() != ";":
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def statement(self):
        token = self.peek()
        if token == "module":
            self.take()
            name = self.name()
            self.module = {"name": name, "ports": {}, "order": [], "vectors": {},
                           "instances": [], "assigns": []}
            self.modules[name] = self.module
            if self.peek() == "#":
                self.take()
                self.skip_group("(", ")")
            if self.peek() == "(":
                self.skip_group("(", ")")
            self.take(";")
        elif token == "endmodule":
            self.take()
            self.module = None
        elif self.module is None:
            raise NetlistError(f"'{token}' outside a module")
        elif token in ("input", "output", "inout"):
            self.declaration(token)
        elif token in ("wire", "reg", "tri", "supply0", "supply1", "wand", "wor"):
            self.declaration(None)
        elif token == "assign":
            self.take()
            while True:
                left = self.expression()
                self.take("=")
                right = self.expression()
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                self.module["assigns"].extend(zip(left, right))
                if self.take() == ";":
                    break
        else:
            self.instance()

    def declaration(self, direction):
        self.take()
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bits = self.range()
        while True:
            name = self.name()
            if bits is not None:
                self.module["vectors"][name] = bits
            if direction is not None:
                if name not in self.module["ports"]:
                    self.module["order"].append(name)
                self.module["ports"][name] = (direction, bits)
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"unexpected '{token}' in a declaration")

    def vector_bits(self, name, bits):
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"unexpected '{token}' in a concatenation")
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                return self.vector_bits(name, (first, second))
            self.take("]")
            return [f"{name}[{first}]"]
        if name in self.module["vectors"]:
            return self.vector_bits(name, self.module["vectors"][name])
        return [name]

    def instance(self):
        cell = self.name()
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.name()
        pins = {}
        self.take("(")
        if self.peek() != ")":
            while True:
                self.take(".")
                pin = self.name()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
                if self.peek() != ",":
                    break
                self.take(",")
        self.take(")")
        self.take(";")
        self.module["instances"].append((cell, name, pins))


def model_outputs(path):
    outputs = {}
    pins = {}
    current = None
    for line in open(path):
        match = re.match(r"\s*module\s+(\S+?)\s*\((.*?)\)\s*;", line)
        if match:
            current = match.group(1)
            outputs[current] = set()
            pins[current] = [pin.strip() for pin in match.group(2).split(",") if pin.strip()]
            continue
        match = re.match(r"\s*output\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^]]*\]\s*)?(\w+)", line)
        if match and current is not None:
            outputs[current].add(match.group(1))
    return outputs, pins


def clock_gate_model(cell, pins):
    scan = "SCE" in pins
    lines = [f"module {cell}(CLK, GATE, {'SCE, ' if scan else ''}GCLK);",
             "  input CLK;",
             "  input GATE;"]
    if scan:
        lines.append("  input SCE;")
    lines += ["  output GCLK;",
              "  reg enable;",
              f"  always @(CLK or GATE{' or SCE' if scan else ''})",
              f"    if (!CLK) enable = GATE{' | SCE' if scan else ''};",
              "  assign GCLK = CLK & enable;",
              "endmodule",
              ""]
    return "\n".join(lines)


def empty_model(cell, pins):
    lines = [f"module {cell}({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in pins]
    lines += ["endmodule", ""]
    return "\n".join(lines)


class Design:
    def __init__(self, module, outputs):
        self.module = module
        self.instances = module["instances"]
        self.driver = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            for pin in outputs.get(cell, ()):
                for bit in pins.get(pin, []):
                    if bit in self.driver:
                        raise NetlistError(f"net {bit} has two drivers")
                    self.driver[bit] = (index, pin)
        for left, right in module["assigns"]:
            self.driver[left] = ("assign", right)
        self.domains = {}

    def pin(self, index, pin):
        bits = self.instances[index][2].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def source(self, net):
        # back through buffers, inverters and assigns to the first other driver
        parity = 0
        for _ in range(10000):
            if net is None or net.startswith("1'b"):
                return net, None, parity
            found = self.driver.get(net)
            if found is None:
                return net, None, parity
            index, pin = found
            if index == "assign":
                net = pin
                continue
            cell = self.instances[index][0]
            if BUFFER.search(cell):
                net = self.pin(index, "A")
            elif INVERTER.search(cell):
                net = self.pin(index, "A")
                parity ^= 1
            else:
                return net, found, parity
        raise NetlistError(f"buffer loop at {net}")

    def domain(self, net):
        start = net
        if start in self.domains:
            return self.domains[start]
        for _ in range(10000):
            net, found, _parity = self.source(net)
            if found is None:
                break
            index, pin = found
            cell = self.instances[index][0]
            if CLOCK_GATE.search(cell):
                net = self.pin(index, "CLK")
            elif CLOCK_MUX.search(cell):
                net = self.pin(index, "A0")
            else:
                net = None
                break
        port = net if net is not None and net in self.module["ports"] else None
        self.domains[start] = port or "unknown"
        return self.domains[start]

    def chain(self, number):
        scan_in = f"scan_in[{number}]"
        flops = []
        seen = set()
        parity = 0
        net = f"scan_out[{number}]"
        while True:
            net, found, inverted = self.source(net)
            parity ^= inverted
            if found is None:
                if net == scan_in:
                    return list(reversed(flops)), parity, None
                where = f"the scan input of {self.instances[flops[-1]][1]}" if flops else f"scan_out[{number}]"
                return list(reversed(flops)), parity, f"{where} comes from {net or 'no net'}, not {scan_in}"
            index, pin = found
            cell, name = self.instances[index][:2]
            if not SCAN_FLOP.search(cell) or pin not in ("Q", "Q_N"):
                return list(reversed(flops)), parity, f"net {net} is driven by {cell} {name}"
            if index in seen:
                return list(reversed(flops)), parity, f"the chain loops at {name}"
            seen.add(index)
            flops.append(index)
            if pin == "Q_N":
                parity ^= 1
            net = self.pin(index, "SCD")


def read_design(path, outputs):
    netlist = Netlist(open(path).read())
    instantiated = {cell for module in netlist.modules.values() for cell, _, _ in module["instances"]}
    tops = [name for name in netlist.modules if name not in instantiated]
    if len(netlist.modules) != 1 or len(tops) != 1:
        raise NetlistError(f"expected one flat module, found {', '.join(netlist.modules) or 'none'}")
    return netlist.modules[tops[0]]


def cut(path, copy, instance):
    text = open(path).read()
    escaped = not re.fullmatch(r"[A-Za-z_][\w$]*", instance)
    pattern = re.escape("\\" + instance) + r"\s+\(" if escaped else re.escape(instance) + r"\s*\("
    match = re.search(r"\s" + pattern, text)
    if not match:
        raise NetlistError(f"{instance} not found in the text")
    start = text.index(".SCD", match.end())
    opening = text.index("(", start)
    scan = opening + 1
    while text[scan].isspace():
        scan += 1
    if text[scan] == "\\":
        while not text[scan].isspace():
            scan += 1
    closing = text.index(")", scan)
    open(copy, "w").write(text[:opening + 1] + "1'b0" + text[closing:])


def testbench(module, cycles, pulsed=None):
    ports = module["ports"]
    missing = [name for name in HELD_HIGH + ["scan_clk", "scan_in", "scan_out"] if name not in ports]
    if missing:
        raise NetlistError(f"top module has no port {', '.join(missing)}")
    width = CHAINS - 1
    connections = []
    for name in module["order"]:
        direction, bits = ports[name]
        size = abs(bits[0] - bits[1]) + 1 if bits else 1
        if name in ("scan_clk", "scan_in", "scan_out"):
            value = name
        elif name == pulsed:
            value = "pulsed_n"
        elif direction == "output":
            value = ""
        else:
            value = f"{size}'b{'1' if name in HELD_HIGH else '0'}" if size == 1 else \
                f"{{{size}{{1'b{'1' if name in HELD_HIGH else '0'}}}}}"
        connections.append(f"    .{name}({value})")
    half = PERIOD_NS // 2
    # the pulse starts and ends a quarter period after a falling edge, away from both edges
    first = cycles // 2
    pulse = "" if pulsed is None else f"""
  initial begin
    wait (cycle == {first});
    #{half // 2} pulsed_n = 1'b0;
    wait (cycle == {first + PULSE_CYCLES});
    #{half // 2} pulsed_n = 1'b1;
  end
"""
    return f"""`timescale 1ns/1ps
module scan_tb;
  reg scan_clk;
  reg pulsed_n;
  reg [{width}:0] scan_in;
  wire [{width}:0] scan_out;
  reg [31:0] state;
  integer cycle;

  {module["name"]} dut (
{(","+chr(10)).join(connections)}
  );

  task next;
    begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[{width + 8}:8];
    end
  endtask

  initial begin
    cycle = 0;
    scan_clk = 1'b0;
    pulsed_n = 1'b1;
    state = 32'h2545f491;
    next;
    #{half};
    $display("shift 0 %b %b", scan_in, scan_out);
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      #{half} scan_clk = 1'b1;
      #{half} scan_clk = 1'b0;
      next;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("done %0d", {cycles});
    $finish;
  end
{pulse}endmodule
"""


def prepare(netlist_path, cells_path, work, broken, pulsed):
    outputs, model_pins = model_outputs(cells_path)
    outputs["sky130_sram_1kbyte_1rw1r_32x256_8"] = {"dout0", "dout1"}
    module = read_design(netlist_path, outputs)

    # models the liberty leaves out
    used = {}
    for cell, _name, pins in module["instances"]:
        used.setdefault(cell, set()).update(pins)
    extra = []
    for cell in sorted(used):
        if cell in model_pins or cell == "sky130_sram_1kbyte_1rw1r_32x256_8":
            continue
        if CLOCK_GATE.search(cell):
            extra.append(clock_gate_model(cell, used[cell]))
            outputs[cell] = {"GCLK"}
        elif NO_FUNCTION.search(cell):
            extra.append(empty_model(cell, sorted(used[cell])))
            outputs[cell] = set()
        else:
            raise NetlistError(f"no model for cell {cell}")
    open(f"{work}/extra_cells.v", "w").write("\n".join(extra))

    design = Design(module, outputs)
    if broken is not None:
        flops, _parity, problem = design.chain(broken)
        if problem or not flops:
            raise NetlistError(f"chain {broken} cannot be cut: {problem or 'no flop'}")
        victim = design.instances[flops[len(flops) // 2]][1]
        cut(netlist_path, f"{work}/netlist.v", victim)
        netlist_path = f"{work}/netlist.v"
        print(f"chain {broken} cut at flop {len(flops) // 2 + 1} of {len(flops)} ({victim}), scan input tied low")
        module = read_design(netlist_path, outputs)
        design = Design(module, outputs)

    # chains
    chains = []
    chained = set()
    for number in range(CHAINS):
        flops, parity, problem = design.chain(number)
        domains = sorted({design.domain(design.pin(index, "CLK")) for index in flops})
        chained.update(flops)
        chains.append({"chain": number, "length": len(flops), "parity": parity, "problem": problem,
                       "domain": "/".join(domains) or "unknown",
                       "flops": [design.instances[index][1] for index in flops]})
    scan_flops = [index for index, (cell, _, _) in enumerate(design.instances) if SCAN_FLOP.search(cell)]
    plain_flops = [index for index, (cell, _, _) in enumerate(design.instances)
                   if PLAIN_FLOP.search(cell) and not SCAN_FLOP.search(cell)]
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + WINDOW_LEAST
    summary = {"netlist": netlist_path, "cells": len(design.instances), "cycles": cycles,
               "scan_flops": len(scan_flops), "unchained": len(set(scan_flops) - chained),
               "plain_flops": len(plain_flops), "chains": chains}
    json.dump(summary, open(f"{work}/chains.json", "w"), indent=1)
    with open(f"{work}/chains.txt", "w") as listing:
        for chain in chains:
            listing.write(f"chain {chain['chain']} {chain['domain']} {chain['length']}\n")
            listing.write("".join(f"{name}\n" for name in chain["flops"]) + "\n")
    if pulsed is not None:
        summary["pulse"] = {"reset": pulsed, "first": cycles // 2, "cycles": PULSE_CYCLES}
        json.dump(summary, open(f"{work}/chains.json", "w"), indent=1)
        print(f"{pulsed} asserted from shift cycle {cycles // 2} for {PULSE_CYCLES} cycles")
    open(f"{work}/scan_tb.sv", "w").write(testbench(module, cycles, pulsed))


def read_log(path, cycles):
    inputs = {number: [] for number in range(CHAINS)}
    outputs = {number: [] for number in range(CHAINS)}
    done = False
    for line in open(path, errors="replace"):
        match = re.fullmatch(r"shift (\d+) ([01xzXZ]{%d}) ([01xzXZ]{%d})\s*" % (CHAINS, CHAINS), line)
        if match:
            cycle = int(match.group(1))
            if cycle != len(inputs[0]):
                raise NetlistError(f"{path}: cycle {cycle} out of order")
            for number in range(CHAINS):
                inputs[number].append(match.group(2)[CHAINS - 1 - number].lower())
                outputs[number].append(match.group(3)[CHAINS - 1 - number].lower())
        elif re.fullmatch(rf"done {cycles}\s*", line):
            done = True
    if not done or len(inputs[0]) != cycles + 1:
        raise NetlistError(f"{path}: {len(inputs[0])} of {cycles + 1} shift lines and no end line"
                           if not done else f"{path}: {len(inputs[0])} of {cycles + 1} shift lines")
    return ({number: "".join(bits) for number, bits in inputs.items()},
            {number: "".join(bits) for number, bits in outputs.items()})


def lag(sent, seen, parity):
    # out[p] == in[p - d] for every p from d on
    if parity:
        sent = sent.translate(str.maketrans("01", "10"))
    cycles = len(seen) - 1
    for shift in range(1, cycles + 2 - WINDOW_LEAST):
        if seen[shift:] == sent[:cycles + 1 - shift]:
            return shift
    return None


def check(work, logs):
    summary = json.load(open(f"{work}/chains.json"))
    cycles = summary["cycles"]
    runs = [read_log(path, cycles) for path in logs]
    print(f"{'chain':<6}{'clock':<10}{'traced':>7}{'shifted':>9}  result")
    failed = 0
    for chain in summary["chains"]:
        number = chain["chain"]
        length = chain["length"]
        reasons = []
        if chain["problem"]:
            reasons.append(chain["problem"])
        if length == 0 and not chain["problem"]:
            reasons.append("no flop between scan_in and scan_out")
        measured = set()
        for path, (sent, seen) in zip(logs, runs):
            run = path.split("/")[-1]
            found = lag(sent[number], seen[number], chain["parity"])
            measured.add(found)
            flushed = seen[number][length:] if length else ""
            if any(bit in "xz" for bit in flushed):
                first = length + min(flushed.index(bit) for bit in "xz" if bit in flushed)
                reasons.append(f"unknown on scan_out at cycle {first} in {run}")
            if found is None:
                reasons.append(f"scan_out never follows scan_in in {run}")
        flushed = {seen[number][length:] for _sent, seen in runs}
        if length and len(flushed) > 1:
            reasons.append("scan_out after the flush depends on the initial state")
        shifted = "/".join(str(value) if value is not None else "none" for value in sorted(measured, key=str))
        if measured != {length}:
            reasons.append(f"shifted length {shifted} against traced length {length}")
        result = "PASS" if not reasons else "FAIL"
        failed += bool(reasons)
        print(f"{number:<6}{chain['domain']:<10}{length:>7}{shifted:>9}  {result}")
        for reason in dict.fromkeys(reasons):
            print(f"      {reason}")
        if chain["parity"]:
            print("      scan_out is the inverse of scan_in")
    flops = sum(chain["length"] for chain in summary["chains"])
    print(f"summary: {CHAINS - failed} of {CHAINS} chains pass, {flops} of {summary['scan_flops']} scan flops "
          f"in chains, {summary['plain_flops']} flops without scan, {cycles} shift cycles, "
          f"{len(logs)} run{'s' if len(logs) > 1 else ''}")
    return 1 if failed else 0


def main():
    try:
        if len(sys.argv) >= 5 and sys.argv[1] == "prepare":
            broken = None
            pulsed = None
            options = sys.argv[5:]
            while options:
                if len(options) >= 2 and options[0] == "--break" and broken is None:
                    broken = int(options[1])
                elif len(options) >= 2 and options[0] == "--pulse" and pulsed is None and options[1] in RESETS:
                    pulsed = options[1]
                else:
                    fail("usage: scan_flush.py prepare NETLIST.v CELLS.v WORK [--break CHAIN] [--pulse RESET]")
                options = options[2:]
            prepare(sys.argv[2], sys.argv[3], sys.argv[4], broken, pulsed)
        elif len(sys.argv) >= 4 and sys.argv[1] == "check":
            sys.exit(check(sys.argv[2], sys.argv[3:]))
        else:
            fail("usage: scan_flush.py prepare NETLIST.v CELLS.v WORK [--break CHAIN] [--pulse RESET] | check WORK LOG...")
    except (NetlistError, ValueError, IndexError, OSError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
