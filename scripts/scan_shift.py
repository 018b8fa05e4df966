#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py    Scan chain trace and shift simulation of a netlist
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(REPOSITORY, "tests", "scan_shift_tb.sv")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBRARY_FLAVORS = ("LVT", "SLVT")

# The clock gate is modeled here, because read_liberty drops its statetable latch.
CLOCK_GATE_MODEL = """\
module {name} (CLK, ENA, SE, GCLK);
    input  CLK;
    input  ENA;
    input  SE;
    output GCLK;
    reg    enable_latch;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
"""


class ScanError(Exception):
    pass


# ==============================================================================
# Netlist reading
# ==============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{k}]" for k in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits(port)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    size, value = token.lower().split("'")
    value = value.lstrip("s")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0]]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if "x" in digits or "z" in digits:
        return ["1'bx"] * width
    number = int(digits, base)
    return [f"1'b{(number >> k) & 1}" for k in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ScanError(f"netlist syntax: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_statement(self):
        depth = 0
        while self.position < len(self.tokens):
            token = self.take()
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == ";" and depth <= 0:
                return

    def range(self):
        self.take("[")
        high = self.expression_number()
        self.take(":")
        low = self.expression_number()
        self.take("]")
        return high, low

    def expression_number(self):
        text = ""
        while self.peek() not in (":", "]", ""):
            text += self.take()
        try:
            return int(eval(text, {"__builtins__": {}}, self.parameters))
        except Exception as error:
            raise ScanError(f"netlist syntax: cannot size range '{text}'") from error

    def net(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.net(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = token[1:] if token.startswith("\\") else token
        if self.peek() == "[":
            self.take("[")
            high = self.expression_number()
            if self.peek() == ":":
                self.take(":")
                low = self.expression_number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{k}]" for k in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take().lstrip("\\"))
        self.parameters = {}
        if self.peek() == "#":
            self.skip_parenthesis_after("#")
        if self.peek() == "(":
            self.header_ports(module)
        self.take(";")
        while self.peek() not in ("endmodule", ""):
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "logic"):
                self.declaration(module)
            elif keyword in ("parameter", "localparam"):
                self.parameter()
            elif keyword == "assign":
                self.take()
                left = self.net(module)
                self.take("=")
                right = self.net(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            elif re.match(r"\\?[A-Za-z_]", keyword) and self.instance_follows():
                self.instance(module)
            else:
                self.skip_block(keyword)
        self.take("endmodule")
        return module

    def skip_parenthesis_after(self, token):
        self.take(token)
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def header_ports(self, module):
        self.take("(")
        direction = None
        width = None
        while self.peek() != ")":
            token = self.take()
            if token in ("input", "output", "inout"):
                direction = token
                width = None
            elif token in ("wire", "reg", "logic", "signed"):
                continue
            elif token == "[":
                self.position -= 1
                width = self.range()
            elif token == ",":
                continue
            else:
                name = token.lstrip("\\")
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                    if width:
                        module.ranges[name] = width
        self.take(")")

    def declaration(self, module):
        kind = self.take()
        width = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take().lstrip("\\")
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if width:
                module.ranges[name] = width
            while self.peek() not in (",", ";"):
                self.take()
            if self.take() == ";":
                return

    def parameter(self):
        self.take()
        while True:
            if self.peek() == "[":
                self.range()
            name = self.take()
            value = ""
            if self.peek() == "=":
                self.take()
                while self.peek() not in (",", ";"):
                    value += self.take()
            try:
                self.parameters[name] = int(eval(value, {"__builtins__": {}}, self.parameters))
            except Exception:
                pass
            if self.take() == ";":
                return

    def instance_follows(self):
        offset = 1
        if self.peek(offset) == "#":
            return True
        return bool(re.match(r"\\?[A-Za-z_]", self.peek(offset))) and self.peek(offset + 1) == "("

    def instance(self, module):
        master = self.take().lstrip("\\")
        if self.peek() == "#":
            self.skip_parenthesis_after("#")
        name = self.take().lstrip("\\")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take().lstrip("\\")
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.net(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))

    def skip_block(self, keyword):
        if keyword in ("always", "initial", "generate", "function", "task", "specify"):
            ends = {"function": "endfunction", "task": "endtask",
                    "generate": "endgenerate", "specify": "endspecify"}
            if keyword in ends:
                while self.take() != ends[keyword]:
                    pass
                return
            self.take()
            depth = 0
            while self.position < len(self.tokens):
                token = self.take()
                if token in ("begin", "case", "fork"):
                    depth += 1
                elif token in ("end", "endcase", "join"):
                    depth -= 1
                    if depth == 0:
                        return
                elif token == ";" and depth == 0:
                    return
            return
        self.skip_statement()


def read_modules(path, structural):
    with open(path) as handle:
        return read_modules_text(handle.read(), structural)


def read_modules_text(text, structural):
    text = strip_comments(text)
    modules = {}
    for match in re.finditer(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S):
        body = match.group(0)
        if not structural:
            header, rest = body.split(";", 1)
            declarations = re.findall(
                r"\b(?:input|output|inout|parameter|localparam)\b[^;]*;", rest)
            body = header + ";\n" + "\n".join(declarations) + "\nendmodule"
        module = Parser(TOKEN.findall(body)).module()
        modules[module.name] = module
    return modules


# ==============================================================================
# Chain trace
# ==============================================================================

class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.traces = {}

    def master_directions(self, master):
        if master in self.modules:
            return self.modules[master]
        if master in self.cells:
            return self.cells[master]
        raise ScanError(f"no model or netlist for cell {master}")

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for master, name, connections in module.instances:
            definition = self.master_directions(master)
            for pin, nets in connections.items():
                if definition.directions.get(pin) != "output":
                    continue
                pins = definition.bits(pin)
                for pin_bit, net in zip(pins[-len(nets):], nets[-len(pins):]):
                    drivers[net] = ("instance", (master, name, pin_bit, connections, definition))
        self.drivers[module.name] = drivers
        return drivers

    def connection(self, definition, connections, pin_bit):
        pin = pin_bit.split("[")[0]
        nets = connections.get(pin, [])
        pins = definition.bits(pin)
        if pin_bit not in pins or len(nets) != len(pins):
            return None
        return nets[pins.index(pin_bit)]

    # Backward trace to a port
    def trace(self, module_name, net):
        key = (module_name, net)
        if key in self.traces:
            return self.traces[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops = 0
        inverters = 0
        visited = set()
        while True:
            if net in visited:
                raise ScanError(f"{module_name}: scan path loops at net {net}")
            visited.add(net)
            if net.startswith("1'b"):
                raise ScanError(f"{module_name}: scan path is tied to constant {net} "
                                f"after {flops} flops")
            kind, value = drivers.get(net, (None, None))
            if kind is None:
                raise ScanError(f"{module_name}: net {net} on the scan path has no driver "
                                f"after {flops} flops")
            if kind == "port":
                result = (net, flops, inverters)
                self.traces[key] = result
                return result
            if kind == "assign":
                net = value
                continue
            master, name, pin_bit, connections, definition = value
            if master in self.modules:
                port, inner_flops, inner_inverters = self.trace(master, pin_bit)
                flops += inner_flops
                inverters += inner_inverters
                source = self.connection(definition, connections, port)
            elif re.match(r"SDF[HL]x\d+_", master):
                flops += 1
                inverters += pin_bit == "QN"
                source = self.connection(definition, connections, "SI")
            elif re.match(r"(HB\d|BUF|CKBUF|DLL|DHL)", master):
                source = self.connection(definition, connections,
                                         "D" if master.startswith("D") else "A")
            elif re.match(r"(INV|CKINV)", master):
                inverters += 1
                source = self.connection(definition, connections, "A")
            else:
                raise ScanError(f"{module_name}: scan path passes through {master} {name} "
                                f"(pin {pin_bit}) after {flops} flops")
            if source is None:
                raise ScanError(f"{module_name}: scan input of {name} ({master}) is unconnected")
            net = source


def count_flops(modules, name):
    count = 0
    for master, _, _ in modules[name].instances:
        if master in modules:
            count += count_flops(modules, master)
        elif re.match(r"SDF[HL]x\d+_", master):
            count += 1
    return count


# ==============================================================================
# Cell models
# ==============================================================================

def cell_models(flow_home, directory):
    path = os.path.join(directory, "asap7_cells.v")
    libraries = []
    for flavor in LIBRARY_FLAVORS:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(
                flow_home, "platforms", "asap7", "lib", "NLDM",
                f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")))
            if not found:
                raise ScanError(f"no {group} {flavor} Liberty file under {flow_home}")
            libraries.append(found[0])
    if not os.path.exists(path) or any(os.path.getmtime(library) > os.path.getmtime(path)
                                       for library in libraries):
        reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
        run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {path}.part"],
            os.path.join(directory, "yosys.log"))
        os.replace(f"{path}.part", path)
    return path


def run(command, log):
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        with open(log) as handle:
            tail = handle.read()[-2000:]
        raise ScanError(f"{command[0]} failed (status {status}), see {log}:\n{tail}")


# ==============================================================================
# Testbench connection
# ==============================================================================

def port_range(text):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+):(\d+)\]", text)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{name}[{k}]" for k in range(low, high + 1)] if high >= low else \
               [f"{name}[{k}]" for k in range(low, high - 1, -1)]
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(\[\d+\])?", text)
    if match:
        return [text]
    raise ScanError(f"cannot read port range '{text}'")


def connection_include(top, clock, holds, scan_in, scan_out):
    lines = []
    ports = []
    for port in top.ports:
        direction = top.directions.get(port)
        bits = top.bits(port)
        width = len(bits)
        if direction == "output":
            high, low = top.ranges.get(port, (0, 0))
            lines.append(f"    wire [{high}:{low}] dut_{port};")
            ports.append(f"        .{port}(dut_{port})")
            continue
        values = []
        for bit in bits:
            if bit == clock:
                values.append("clock")
            elif bit in scan_in:
                values.append(f"chain_in[{scan_in.index(bit)}]")
            elif bit in holds:
                values.append(f"1'b{holds[bit]}")
            else:
                values.append("1'b0")
        if set(values) == {"1'b0"}:
            ports.append(f"        .{port}({width}'b0)")
        else:
            ports.append(f"        .{port}({{{', '.join(values)}}})")
    lines.append(f"    {top.name} dut (")
    lines.append(",\n".join(ports))
    lines.append("    );")
    for chain, bit in enumerate(scan_out):
        port, _, index = bit.partition("[")
        if port not in top.ranges:
            bit = f"{port}[0]"
        lines.append(f"    assign chain_out[{chain}] = dut_{bit};")
    return "\n".join(lines) + "\n"


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--level", required=True, help="name of the run folder")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="final netlist, the level's own first, then its hardened blocks")
    parser.add_argument("--model", action="append", default=[],
                        help="behavioural model of a macro, such as an SRAM")
    parser.add_argument("--scan-in", required=True, help="chain inputs, e.g. scan_in[3:0]")
    parser.add_argument("--scan-out", required=True, help="chain outputs, e.g. scan_out[3:0]")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--hold", action="append", default=[],
                        help="shift-mode pin value, e.g. scan_en=1")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build", "scan_shift"))
    arguments = parser.parse_args()

    start = time.time()
    failures = []
    directory = os.path.join(arguments.build, arguments.level)
    os.makedirs(directory, exist_ok=True)

    # Input files and kit
    for path in arguments.netlist + arguments.model:
        if not os.path.isfile(path):
            raise ScanError(f"missing netlist or model {path}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ScanError("FLOW_HOME is not set")

    # Cell models from Liberty
    cells_path = cell_models(flow_home, directory)
    cells = read_modules(cells_path, structural=False)

    # Netlists and macro models
    modules = {}
    for path in arguments.netlist:
        for name, module in read_modules(path, structural=True).items():
            if name in modules:
                raise ScanError(f"module {name} is defined twice")
            modules[name] = module
    # The SRAM models are compiled from a copy without specify blocks, because
    # Icarus cannot parse their edge-sensitive paths.
    models = []
    for path in arguments.model:
        with open(path) as handle:
            text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", handle.read(), flags=re.S)
        models.append(os.path.join(directory, os.path.basename(path)))
        with open(models[-1], "w") as handle:
            handle.write(text)
        cells.update(read_modules_text(text, structural=False))
    if arguments.top not in modules:
        raise ScanError(f"module {arguments.top} is not in {arguments.netlist[0]}")
    top = modules[arguments.top]

    # Clock gate models
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    gates = []
    for master in sorted(masters - set(modules) - set(cells)):
        if not re.fullmatch(r"ICGx\w+_ASAP7_75t_\w+", master):
            raise ScanError(f"no model for cell {master}")
        gates.append(CLOCK_GATE_MODEL.format(name=master))
        cells.update(read_modules_text(gates[-1], structural=False))
    gates_path = os.path.join(directory, "clock_gates.v")
    with open(gates_path, "w") as handle:
        handle.write("\n".join(gates))

    # Chains in the netlist
    scan_in = port_range(arguments.scan_in)
    scan_out = port_range(arguments.scan_out)
    if len(scan_in) != len(scan_out):
        raise ScanError("scan-in and scan-out ranges differ in width")
    for bit in scan_in + scan_out + [arguments.clock]:
        if bit.split("[")[0] not in top.directions:
            raise ScanError(f"{arguments.top} has no port {bit}")
    holds = {}
    for hold in arguments.hold:
        name, _, value = hold.partition("=")
        if name not in top.directions or value not in ("0", "1"):
            raise ScanError(f"cannot hold '{hold}' on {arguments.top}")
        holds[name] = value

    total_flops = count_flops(modules, arguments.top)
    tracer = Tracer(modules, cells)
    traced = []
    for chain, (source, sink) in enumerate(zip(scan_in, scan_out)):
        try:
            port, flops, inverters = tracer.trace(arguments.top, sink)
            if port != source:
                raise ScanError(f"chain from {sink} starts at {port}, not at {source}")
            traced.append((flops, inverters - flops))
        except ScanError as error:
            failures.append(f"chain {chain} trace: {error}")
            traced.append((None, 0))
    trace_seconds = time.time() - start

    # Testbench build and run
    with open(os.path.join(directory, "scan_shift_dut.svh"), "w") as handle:
        handle.write(connection_include(top, arguments.clock, holds, scan_in, scan_out))
    extra_inverters = sum((extra & 1) << chain for chain, (_, extra) in enumerate(traced))
    simulation = os.path.join(directory, "scan_shift.vvp")
    compile_start = time.time()
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb",
         f"-DSCAN_CHAINS={len(scan_in)}", f"-DSCAN_MAX_LENGTH={arguments.max_length}",
         "-I", directory, TESTBENCH, cells_path, gates_path]
        + models + arguments.netlist, os.path.join(directory, "compile.log"))
    simulation_start = time.time()
    log = os.path.join(directory, "simulation.log")
    try:
        run(["vvp", "-n", simulation, f"+inverters={extra_inverters:x}"], log)
    except ScanError as error:
        failures.append(str(error))
    end = time.time()

    # Simulation results
    with open(log) as handle:
        output = handle.read()
    lengths = {int(chain): (int(length), int(measured), int(mismatches), int(polarity))
               for chain, length, polarity, measured, mismatches in re.findall(
                   r"CHAIN (\d+) LENGTH (\d+) POLARITY (\d+) MEASURED (\d+) PATTERN \d+ "
                   r"MISMATCHES (\d+)", output)}
    for line in output.splitlines():
        if line.startswith("ERROR"):
            failures.append(f"simulation: {line[6:]}")
    if "SCAN SHIFT PASS" not in output and "SCAN SHIFT FAIL" not in output:
        failures.append("simulation ended without a result")

    # Chain table
    print(f"{'chain':>5}  {'in':<12} {'out':<12} {'netlist':>7}  {'shifted':>7}  "
          f"{'polarity':>8}  {'pattern':>7}  {'mismatches':>10}")
    for chain, (source, sink) in enumerate(zip(scan_in, scan_out)):
        flops = traced[chain][0]
        length, measured, mismatches, polarity = lengths.get(chain, (0, 0, 0, 0))
        shifted = str(length) if measured else "none"
        pattern = str(length + 64) if measured else "-"
        netlist = "broken" if flops is None else str(flops)
        sense = ("inverting" if polarity else "true") if measured else "-"
        print(f"{chain:>5}  {source:<12} {sink:<12} {netlist:>7}  {shifted:>7}  "
              f"{sense:>8}  {pattern:>7}  {mismatches:>10}")
        if flops is not None and measured and flops != length:
            failures.append(f"chain {chain}: {flops} flops in the netlist, "
                            f"{length} stages shifted")
        if flops is not None and flops > arguments.max_length:
            failures.append(f"chain {chain}: {flops} flops, more than {arguments.max_length}")

    # Flops on no chain
    chained = sum(flops for flops, _ in traced if flops is not None)
    print(f"scan flops: {total_flops} in the netlist, {chained} on the traced chains")
    if None not in [flops for flops, _ in traced] and chained != total_flops:
        failures.append(f"{total_flops - chained} scan flops are on no chain")

    # Run times and verdict
    print(f"trace {trace_seconds:.1f} s, compile {simulation_start - compile_start:.1f} s, "
          f"simulation {end - simulation_start:.1f} s, total {end - start:.1f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"SCAN SHIFT {arguments.level}: FAIL")
        return 1
    print(f"SCAN SHIFT {arguments.level}: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT: FAIL")
        sys.exit(1)
