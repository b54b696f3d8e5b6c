#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
FLAVOURS = ("R", "L", "SL")
PERIOD_NS = 10
WINDOW = 128
DENSITY = 0.125

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)


def say(message):
    print(f"scan shift: {message}", flush=True)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}

    def root(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.alias[first] = second

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind = "name"
        yield kind, value


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise NetlistError(f"expected a number, found {value!r}")
        self.position += 1
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            keyword = self.take()
            if keyword != "module":
                raise NetlistError(f"expected module, found {keyword!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.take())
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.join(target, source)
            else:
                self.instance(module, keyword)

    def declaration(self, module, keyword):
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if keyword != "wire":
                for bit in module.bits(name):
                    module.directions[bit] = keyword
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{module.name}: parameters on {cell} are not expected in a netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.peek()
        self.position += 1
        if kind == "constant":
            width, digits = value.split("'")
            digits = digits.lstrip("sS")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, 16 if base == "h" else 10))[2:]
            size = int(width) if width else len(digits)
            return [f"'{bit}" for bit in digits.rjust(size, "0")[-size:]]
        if kind == "number":
            return [f"'{bit}" for bit in bin(int(value))[2:]]
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(value)


def read_netlists(paths):
    modules = {}
    for path in paths:
        say(f"reading {path}")
        with open(path) as handle:
            text = handle.read()
        try:
            found = Parser(text).modules()
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


def cell_outputs():
    outputs = {}
    for path in glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")):
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.S | re.M):
            pins = set()
            for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in line.split(","))
            outputs[name] = pins
    if not outputs:
        raise NetlistError(f"no cell models under {KIT_MODELS}")
    return outputs


class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.outputs = cell_outputs()
        self.loads = {}
        self.output_ports = {}
        for module in modules.values():
            self.loads[module.name] = self.index_loads(module)
            ports = {}
            for port_bit, direction in module.directions.items():
                if direction == "output":
                    ports.setdefault(module.root(port_bit), []).append(port_bit)
            self.output_ports[module.name] = ports

    def base(self, cell):
        return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        return pin.split("[")[0] in self.outputs.get(self.base(cell), {"Y", "QN", "Q", "GCLK", "rd_out"})

    def pin_bits(self, cell, pin, nets):
        if cell in self.modules:
            names = self.modules[cell].bits(pin)
            if len(names) != len(nets):
                raise NetlistError(f"{len(nets)} nets on {cell} pin {pin} of {len(names)} bits")
            return list(zip(names, nets))
        if len(nets) == 1:
            return [(pin, nets[0])]
        return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]

    def index_loads(self, module):
        loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                for pin_bit, net in self.pin_bits(cell, pin, nets):
                    if not net.startswith("'") and not self.is_output(cell, pin_bit):
                        loads.setdefault(module.root(net), []).append((name, pin_bit))
        return loads

    def connection(self, module, instance, pin_bit):
        cell, pins = module.instances[instance]
        for pin, nets in pins.items():
            for name, net in self.pin_bits(cell, pin, nets):
                if name == pin_bit:
                    return net
        return None

    def module_at(self, path):
        module = self.modules[self.top]
        for instance in path:
            module = self.modules[module.instances[instance][0]]
        return module

    # Follow one net to the next chain element
    # Buffers, delay cells and inverters are passed through, and so are
    # the ports of child modules. Loads on other cells are functional.
    def next_elements(self, path, net, parity):
        found = []
        queue = [(path, net, parity)]
        seen = set()
        while queue:
            path, net, parity = queue.pop()
            module = self.module_at(path)
            net = module.root(net)
            if (path, net) in seen:
                continue
            seen.add((path, net))
            for port_bit in self.output_ports[module.name].get(net, []):
                if not path:
                    if port_bit.startswith("scan_out["):
                        found.append(("port", path, port_bit, parity))
                    continue
                parent = self.module_at(path[:-1])
                outer = self.connection(parent, path[-1], port_bit)
                if outer is not None and not outer.startswith("'"):
                    queue.append((path[:-1], outer, parity))
            for instance, pin_bit in self.loads[module.name].get(net, []):
                cell = module.instances[instance][0]
                kind = self.base(cell)
                if cell in self.modules:
                    queue.append((path + (instance,), pin_bit, parity))
                elif kind.startswith("SDF") and pin_bit == "SI":
                    found.append(("flop", path, instance, parity))
                elif re.match(r"(BUFx|HB\dx|CKBUF)", kind):
                    output = self.connection(module, instance, "Y")
                    if output is not None:
                        queue.append((path, output, parity))
                elif re.match(r"(INVx|CKINV)", kind):
                    output = self.connection(module, instance, "Y")
                    if output is not None:
                        queue.append((path, output, parity ^ 1))
                elif re.match(r"AND2x", kind) and pin_bit in ("A", "B"):
                    # A chain's end is gated with scan_en, which shift holds high
                    output = self.connection(module, instance, "Y")
                    if output is not None:
                        queue.append((path, output, parity))
        return found

    def trace(self, chain):
        net, parity, flops = f"scan_in[{chain}]", 0, []
        path = ()
        visited = set()
        while True:
            found = self.next_elements(path, net, parity)
            if len(found) != 1:
                where = f"after {len(flops)} flops" + (f", at {'/'.join(flops[-1])}" if flops else "")
                reason = "reaches nothing further" if not found else \
                    "branches to " + ", ".join("/".join(item[1] + (item[2],)) for item in found[:4])
                return {"chain": chain, "flops": flops, "error": f"chain {chain} {reason} {where}"}
            kind, path, name, parity = found[0]
            if kind == "port":
                error = None if name == f"scan_out[{chain}]" else f"chain {chain} ends at {name}"
                return {"chain": chain, "flops": flops, "parity": parity, "error": error}
            if path + (name,) in visited:
                return {"chain": chain, "flops": flops, "error": f"chain {chain} loops back to {'/'.join(path + (name,))}"}
            visited.add(path + (name,))
            flops.append(path + (name,))
            module = self.module_at(path)
            net = self.connection(module, name, "QN")
            if net is None:
                return {"chain": chain, "flops": flops, "error": f"chain {chain} flop {'/'.join(path + (name,))} drives nothing"}
            parity ^= 1

    def scan_flops(self, path=()):
        module = self.module_at(path)
        for name, (cell, pins) in module.instances.items():
            if cell in self.modules:
                yield from self.scan_flops(path + (name,))
            elif self.base(cell).startswith("SDF"):
                yield path + (name,)


# Write the kit's cell models in every flavour
# The kit ships RVT models alone, and the LVT and SLVT cells have the
# same function. Flop outputs get 50 ps of delay, because a zero-delay
# clock tree would otherwise let a flop see its neighbour's new value.
def write_models(directory):
    os.makedirs(directory, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        raise NetlistError(f"expected five cell model files under {KIT_MODELS}, found {len(sources)}")
    written = []
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        if "_SEQ_" in source:
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.05) (\2, \3);", text, flags=re.M)
        for flavour in FLAVOURS:
            target = os.path.join(directory, os.path.basename(source).replace("_RVT_", f"_{flavour}_"))
            with open(target, "w") as handle:
                handle.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
            written.append(target)
    return written


def write_bench(directory, module, clocks, holds, cycles):
    width = len(module.bits("scan_in"))
    lines = ["// Scan shift bench", "", "`timescale 1ns/10ps", "", "module scan_shift_bench;", ""]
    connections = []
    for port in module.port_order:
        direction = module.directions[module.bits(port)[0]]
        span = module.ranges.get(port)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "output":
            lines.append(f"  wire {declared}{port};")
        else:
            value = holds.get(port, 0)
            lines.append(f"  reg  {declared}{port} = {value};")
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", ""]
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")
    lines += [
        "",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer response;",
        "",
        "  // Shift the patterns and record every chain output",
        "  initial begin",
        '    $readmemb("stimulus.txt", pattern);',
        '    response = $fopen("response.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        '      $fwrite(response, "%b %b\\n", scan_in, scan_out);',
        "      if (cycle % 500 == 0) begin",
        f'        $display("scan shift: cycle %0d of {cycles}", cycle);',
        "      end",
        f"      #{PERIOD_NS};",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(os.path.join(directory, "scan_shift_bench.v"), "w") as handle:
        handle.write("\n".join(lines))
    patterns = []
    for chain in range(width):
        source = random.Random(1000 + chain)
        patterns.append([int(source.random() < DENSITY) for _ in range(cycles)])
    with open(os.path.join(directory, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")
    return width


# Find where each chain's pattern comes out
# The last WINDOW outputs are looked up in the input pattern, which gives
# the delay without the trace. Every output from that delay on is then
# compared with the input it should repeat.
def judge(directory, width, traces):
    inputs = ["" for _ in range(width)]
    outputs = ["" for _ in range(width)]
    with open(os.path.join(directory, "response.txt")) as handle:
        for line in handle:
            given, seen = line.split()
            for chain in range(width):
                inputs[chain] += given[width - 1 - chain]
                outputs[chain] += seen[width - 1 - chain].lower()
    failures = 0
    for chain in range(width):
        trace = traces[chain]
        source, result = inputs[chain], outputs[chain]
        cycles = len(result)
        tail = result[-WINDOW:]
        flipped = tail.translate(str.maketrans("01", "10"))
        delay, polarity = None, None
        for candidate, inverted in ((tail, 0), (flipped, 1)):
            first = source.find(candidate)
            if first >= 0 and first == source.rfind(candidate):
                delay, polarity = cycles - WINDOW - first, inverted
        length = len(trace["flops"])
        if delay is None:
            message = f"chain {chain}: FAIL the pattern never reaches scan_out[{chain}] (last outputs {tail[-16:]})"
        else:
            expected = source[:cycles - delay]
            if polarity:
                expected = expected.translate(str.maketrans("01", "10"))
            mismatches = sum(1 for seen, wanted in zip(result[delay:], expected) if seen != wanted)
            sense = "inverted" if polarity else "true"
            problems = []
            if mismatches:
                problems.append(f"{mismatches} outputs differ")
            if trace["error"] is None and delay != length:
                problems.append(f"delay {delay} differs from the traced {length} flops")
            if trace["error"] is None and polarity != trace["parity"]:
                problems.append("polarity differs from the trace")
            if polarity:
                problems.append("scan_out is the complement of scan_in")
            if trace["error"] is not None:
                problems.append(trace["error"])
            verdict = "FAIL " + ", ".join(problems) if problems else "pass"
            message = f"chain {chain}: {verdict}, {delay} cycles, {sense}, {cycles - delay} bits checked"
        if not message.startswith(f"chain {chain}: pass"):
            failures += 1
        say(message)
    return failures


def run(arguments):
    directory = os.path.abspath(arguments.out)
    os.makedirs(directory, exist_ok=True)

    # Trace every chain through the netlist
    modules = read_netlists(arguments.netlist)
    design = Design(modules, arguments.top)
    top = modules[arguments.top]
    width = len(top.bits("scan_in"))
    if width == 0 or len(top.bits("scan_out")) != width:
        raise NetlistError(f"{arguments.top} has {width} scan inputs and {len(top.bits('scan_out'))} scan outputs")
    traces = []
    for chain in range(width):
        trace = design.trace(chain)
        traces.append(trace)
        state = trace["error"] or f"{len(trace['flops'])} flops, parity {trace['parity']}"
        say(f"trace chain {chain}: {state}")
    chained = {flop for trace in traces for flop in trace["flops"]}
    every = list(design.scan_flops())
    loose = [flop for flop in every if flop not in chained]
    say(f"{len(chained)} of {len(every)} scan flops lie on a chain")
    for flop in loose[:10]:
        say(f"not on a chain: {'/'.join(flop)}")

    # Simulate the shift
    longest = max(len(trace["flops"]) for trace in traces)
    cycles = longest + WINDOW + 16
    models = write_models(os.path.join(directory, "models"))
    write_bench(directory, top, arguments.clock, dict(hold.split("=") for hold in arguments.hold), cycles)
    sources = [os.path.abspath(path) for path in arguments.netlist + arguments.model] + models
    say(f"compiling {len(sources)} files, {cycles} cycles to run")
    compile_log = os.path.join(directory, "compile.log")
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_bench",
                                 "scan_shift_bench.v"] + sources,
                                cwd=directory, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if status.returncode != 0:
        with open(compile_log) as log:
            errors = [line.rstrip() for line in log if "sorry: ifnone" not in line]
        print("\n".join(errors[-20:]))
        raise NetlistError("iverilog failed")
    response = os.path.join(directory, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=directory, check=True, timeout=arguments.timeout)
    if not os.path.exists(response):
        raise NetlistError("the simulation wrote no response")

    failures = judge(directory, width, traces)
    if loose:
        failures += 1
        say(f"FAIL {len(loose)} scan flops lie on no chain")
    return failures


# Copy a netlist with one chain cut
# The flop halfway along the chain gets a constant scan input, so the
# chain ends there and the flops after it shift in zeros.
def cut(arguments):
    modules = read_netlists([arguments.netlist])
    design = Design(modules, arguments.top)
    trace = design.trace(arguments.chain)
    if trace["error"] is not None:
        raise NetlistError(f"the netlist to cut is broken already: {trace['error']}")
    target = trace["flops"][len(trace["flops"]) // 2]
    if len(target) != 1:
        raise NetlistError("the cut flop lies in a child module")
    name = target[0]
    with open(arguments.netlist) as handle:
        text = handle.read()
    label = re.escape(name if not name.startswith("\\") else name + " ")
    pattern = re.compile(r"(\b|^|\s)(" + label + r"\s*\((?:[^;]*?))\.SI\([^)]*\)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + match.group(2) + ".SI(1'b0)", text, count=1)
    if count != 1:
        raise NetlistError(f"could not find the scan input of {name}")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    say(f"cut chain {arguments.chain} at flop {len(trace['flops']) // 2} of {len(trace['flops'])}, {name}, into {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    shift = commands.add_parser("run")
    shift.add_argument("--netlist", action="append", required=True)
    shift.add_argument("--model", action="append", default=[])
    shift.add_argument("--top", required=True)
    shift.add_argument("--clock", action="append", default=[])
    shift.add_argument("--hold", action="append", default=[])
    shift.add_argument("--out", required=True)
    shift.add_argument("--timeout", type=int, default=3600)
    broken = commands.add_parser("cut")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--top", required=True)
    broken.add_argument("--chain", type=int, default=0)
    broken.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "cut":
            cut(arguments)
            return 0
        failures = run(arguments)
    except (NetlistError, OSError, subprocess.SubprocessError) as error:
        say(f"FAIL could not run: {error}")
        return 1
    say("PASS" if failures == 0 else f"FAIL {failures} problems")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
