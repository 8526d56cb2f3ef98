import gzip
import os
import re
import shutil
import subprocess
import time
from pathlib import Path

MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]

# the kit's integrated clock gates come from a statetable, which read_liberty leaves out
CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class SetupError(Exception):
    pass


class Cell:
    def __init__(self, name, inputs, outputs, text):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.text = text
        self.sequential = bool(re.search(r"always\s*@\s*\(\s*(posedge|negedge)", text))
        self.kind = ""
        expressions = [right.strip() for right in re.findall(r"assign\s+\w+\s*=\s*([^;]*);", text)]
        operators = [expression for expression in expressions if not re.fullmatch(r"\w+", expression)]
        if len(inputs) == 1 and len(outputs) == 1 and not self.sequential:
            if not operators and inputs[0] in expressions:
                self.kind = "buffer"
            elif operators == [f"~{inputs[0]}"]:
                self.kind = "inverter"
        elif len(inputs) == 2 and len(outputs) == 1 and not self.sequential:
            if operators in ([f"{inputs[0]} & {inputs[1]}"], [f"{inputs[1]} & {inputs[0]}"]):
                self.kind = "and"


def flow_home():
    home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    if not (home / "platforms" / "asap7").is_dir():
        raise SetupError(f"no ASAP7 platform under {home} (set FLOW_HOME)")
    return home


def run_logged(command, log, timeout, cwd=None):
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except FileNotFoundError:
        raise SetupError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise SetupError(f"{Path(command[0]).name} did not finish within {timeout} s (log {log})")
    return result.returncode, time.monotonic() - start


def liberty_models(work):
    library = flow_home() / "platforms" / "asap7" / "lib" / "NLDM"
    kit = work / "kit"
    kit.mkdir(parents=True, exist_ok=True)
    copies = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise SetupError(f"no TT Liberty for {group} {threshold} in {library}")
            for source in found:
                target = kit / source.name.removesuffix(".gz")
                if not target.exists():
                    opener = gzip.open if source.suffix == ".gz" else open
                    with opener(source, "rb") as reader, open(target, "wb") as writer:
                        shutil.copyfileobj(reader, writer)
                copies.append(target)
    models = kit / "liberty_cells.v"
    script = kit / "liberty_cells.ys"
    script.write_text("read_liberty -ignore_miss_func -overwrite " + " ".join(str(path) for path in copies)
                      + f"\nwrite_verilog -noattr {models}\n")
    status, _ = run_logged(["yosys", "-q", "-s", str(script)], kit / "liberty_cells.log", 600, cwd=kit)
    if status != 0 or not models.is_file():
        raise SetupError(f"yosys could not turn the Liberty files into models (log {kit / 'liberty_cells.log'})")
    return models


def parse_modules(text):
    cells = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, flags=re.S | re.M):
        name, body = match.group(1), match.group(3)
        inputs = re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, flags=re.M)
        outputs = re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, flags=re.M)
        cells[name] = Cell(name, inputs, outputs, match.group(0) + "\n")
    return cells


def macro_models(work):
    folder = flow_home() / "platforms" / "asap7" / "verilog"
    models = {}
    for macro in MACROS:
        source = folder / f"{macro}.v"
        if not source.is_file():
            raise SetupError(f"no model for macro {macro} in {folder}")
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source.read_text(), flags=re.S)
        # the kit's model ORs a write into the old word, where the macro overwrites it
        text, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
        if count != 1:
            raise SetupError(f"unexpected write statement in {source}")
        models.update(parse_modules(text))
        if macro not in models:
            raise SetupError(f"unexpected structure in {source}")
    return models


def cell_library(work, used):
    library = parse_modules(liberty_models(work).read_text())
    library.update(macro_models(work))
    for name in used:
        if name.startswith("ICG") and name not in library:
            library[name] = Cell(name, ["CLK", "ENA", "SE"], ["GCLK"], CLOCK_GATE_MODEL.format(name=name))
            library[name].kind = "clock_gate"
    return library


# only the pins of a cell are traced, since power analysis matches them by name
def trace_pins_only(cell):
    lines = cell.text.splitlines()
    ports = set(cell.inputs + cell.outputs)
    body = next(index for index, line in enumerate(lines) if ");" in line) + 1
    for index, line in enumerate(lines[body:], start=body):
        declared = re.match(r"\s*(input|output|inout|wire|reg)\b[^;]*?(\w+)\s*;", line)
        if line.strip() and not line.lstrip().startswith("parameter") and not (declared and declared.group(2) in ports):
            break
    lines.insert(index, "/*verilator tracing_off*/")
    lines.insert(len(lines) - 1, "/*verilator tracing_on*/")
    return "\n".join(lines) + "\n"


def write_models(work, library, netlist):
    missing = []
    text = []
    for name in sorted(netlist.masters()):
        if name in library:
            text.append(trace_pins_only(library[name]))
        elif all(not pins for pins in netlist.instances_of(name)):
            text.append(f"module {name} ();\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        raise SetupError("no model for cells " + " ".join(missing))
    path = work / "models.v"
    path.write_text("`timescale 1ns / 1ps\n\n" + "\n".join(text))
    return path


class NetlistError(Exception):
    pass


TOKENS = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
                    r"|([A-Za-z_][A-Za-z0-9_$]*)|([()\[\]{},;.:=#])|(\S)", re.S)


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.module = None
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.masters_of = {}
        self.assigns = []
        self._parse(self.path.read_text())

    def _tokens(self, text):
        for match in TOKENS.finditer(text):
            escaped, number, name, symbol, other = match.groups()
            if other is not None:
                line = text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"line {line}: unexpected character {other!r}")
            if escaped is not None:
                yield ("name", escaped[1:])
            elif number is not None:
                yield ("number", number)
            elif name is not None:
                yield ("name", name)
            elif symbol is not None:
                yield ("symbol", symbol)

    def _parse(self, text):
        self.tokens = list(self._tokens(text))
        self.position = 0
        modules = 0
        while self.position < len(self.tokens):
            kind, value = self._next()
            if value != "module":
                raise NetlistError(f"expected module, found {value!r}")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: a flat netlist is expected")
            self._module()
        if self.module is None:
            raise NetlistError("no module")
        del self.tokens

    def _next(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def _expect(self, symbol):
        kind, value = self._next()
        if value != symbol:
            raise NetlistError(f"expected {symbol!r}, found {value!r} in module {self.module}")

    def _module(self):
        self.module = self._next()[1]
        if self._peek() == "(":
            self._next()
            while self._peek() != ")":
                kind, value = self._next()
                if kind == "name":
                    self.ports.append(value)
            self._next()
        self._expect(";")
        while True:
            kind, value = self._next()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                self._declaration(value)
            elif value == "assign":
                self._assign()
            elif kind == "name":
                self._instance(value)
            else:
                raise NetlistError(f"unexpected {value!r} in module {self.module}")

    def _range(self):
        self._expect("[")
        high = int(self._next()[1])
        self._expect(":")
        low = int(self._next()[1])
        self._expect("]")
        return high, low

    def _declaration(self, kind):
        if self._peek() == "wire":
            self._next()
        span = self._range() if self._peek() == "[" else None
        while True:
            name = self._next()[1]
            if span:
                self.ranges[name] = span
            if kind != "wire":
                self.direction[name] = kind
            separator = self._next()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"unexpected {separator!r} in a declaration")

    def _bits(self, name, span):
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _expression(self):
        kind, value = self._next()
        if value == "{":
            bits = []
            while True:
                bits += self._expression()
                separator = self._next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"unexpected {separator!r} in a concatenation")
        if kind == "number":
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])\s*(\S+)", value)
            if not match:
                return [f"'{value}"]
            width = int(match.group(1) or 32)
            digits = match.group(3).replace("_", "")
            base = match.group(2).lower()
            if any(digit in "xXzZ?" for digit in digits):
                return ["'x"] * width
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"'{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in a connection")
        if self._peek() == "[":
            self._next()
            high = int(self._next()[1])
            if self._peek() == ":":
                self._next()
                low = int(self._next()[1])
                self._expect("]")
                return self._bits(value, (high, low))
            self._expect("]")
            return [f"{value}[{high}]"]
        if value in self.ranges:
            return self._bits(value, self.ranges[value])
        return [value]

    def _assign(self):
        target = self._expression()
        self._expect("=")
        source = self._expression()
        self._expect(";")
        if len(target) != len(source):
            raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
        self.assigns += list(zip(target, source))

    def _instance(self, master):
        if self._peek() == "#":
            raise NetlistError(f"parameters on an instance of {master}")
        name = self._next()[1]
        pins = {}
        self._expect("(")
        while self._peek() != ")":
            self._expect(".")
            pin = self._next()[1]
            self._expect("(")
            bits = [] if self._peek() == ")" else self._expression()
            self._expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self._peek() == ",":
                self._next()
        self._next()
        self._expect(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (master, pins)
        self.masters_of.setdefault(master, []).append(name)

    def masters(self):
        return self.masters_of.keys()

    def instances_of(self, master):
        return [self.instances[name][1] for name in self.masters_of.get(master, [])]

    def port_bits(self, name):
        return self._bits(name, self.ranges[name]) if name in self.ranges else [name]

    def connectivity(self, library):
        driver = {}
        loads = {}
        for port in self.ports:
            for bit in self.port_bits(port):
                if self.direction.get(port) == "input":
                    driver[bit] = ("port", port, bit)
                else:
                    loads.setdefault(bit, []).append(("port", port, bit))
        for target, source in self.assigns:
            driver[target] = ("assign", source, source)
            loads.setdefault(source, []).append(("assign", target, target))
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            outputs = set(cell.outputs) if cell else set()
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in outputs:
                    driver[net] = (name, master, pin)
                else:
                    loads.setdefault(net, []).append((name, master, pin))
        return driver, loads


def test_bench_ports(netlist, values):
    lines = []
    for port in netlist.ports:
        span = netlist.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if netlist.direction.get(port) == "input":
            lines.append((port, f"  logic {width}{port} = '0;"))
        else:
            lines.append((port, f"  wire {width}{port};"))
    declarations = "\n".join(line for port, line in lines if port not in values)
    connections = ",\n".join(f"    .{port}({values.get(port, port)})" for port in netlist.ports)
    return declarations, connections


# without --top-module every module that nothing instantiates is a top, so a probe can stand beside a bench
def verilate(work, name, sources, options, jobs, timeout):
    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--x-assign", "unique", "--x-initial", "unique", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(build), "-o", name] + options + [str(path) for path in sources]
    status, seconds = run_logged(command, work / "build.log", timeout)
    binary = build / name
    if status != 0 or not binary.is_file():
        raise SetupError(f"verilator build failed (log {work / 'build.log'})")
    return binary, seconds
