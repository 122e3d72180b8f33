import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT_REF = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
SRAM_CELLS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]

# Clock-to-output delay given to every flop in the run-time copy of the cell models
FLOP_DELAY_NS = 0.1


def fail(message):
    print(f"{Path(sys.argv[0]).name}: {message}", file=sys.stderr)
    sys.exit(1)


def require_file(path, what):
    if not Path(path).is_file():
        fail(f"missing {what}: {path}")
    return Path(path)


def template(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set; run the check through make, which takes it from tools/flow.mk")
    return value


# CELL MODELS
def cell_models(work):
    """Write the run-time copy of the kit's cell models and return every model file a netlist needs.

    With zero delays a flop on a deeper clock branch takes the new value of a flop on a shallower one
    in the same time step, so each flop output is delayed in the copy.
    """
    stdcell = require_file(KIT_REF / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", "kit cell models")
    udp = require_file(KIT_REF / "sg13g2_stdcell/verilog/sg13g2_udp.v", "kit primitives")
    copy = Path(work) / "sg13g2_stdcell_delayed.v"
    module = None
    delayed = 0
    lines = []
    for line in stdcell.read_text().splitlines(keepends=True):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
        if module and re.match(r"sg13g2_s?df", module):
            changed = re.sub(r"^(\s*buf\s*)\((Q|Q_N),", rf"\1#{FLOP_DELAY_NS} (\2,", line)
            delayed += changed != line
            line = changed
        lines.append(line)
    if delayed == 0:
        fail(f"found no flop output to delay in {stdcell}")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(lines))

    sram = KIT_REF / "sg13g2_sram/verilog"
    files = [udp, copy]
    files += [require_file(sram / f"{name}.v", "kit SRAM model") for name in SRAM_CORES + SRAM_CELLS]
    return [str(path) for path in files]


# SIMULATION
def simulate(work, name, files, top, plusargs=(), activity=None, timeout_s=1800):
    """Run the simulator on FILES and return its exit status and log.

    activity is (saif, scope, begin_ps, end_ps); end_ps None lets the run go to its own end.
    """
    work = Path(work)
    file_list = work / f"{name}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = template("CHECK_SIMULATE").format(files=file_list, top=top)
    if activity:
        saif, scope, begin_ps, end_ps = activity
        command += " " + template("CHECK_ACTIVITY").format(saif=saif, scope=scope, begin_ps=begin_ps)
        if end_ps is not None:
            command += " " + template("CHECK_STOP").format(end_ps=end_ps)
    command += "".join(f" {shlex.quote(argument)}" for argument in plusargs)

    log_path = work / f"{name}.log"
    with open(log_path, "w") as log:
        log.write(f"# {command}\n")
        log.flush()
        try:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout_s).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation {name} did not end within {timeout_s} s (log {log_path})")
        except OSError as error:
            fail(f"simulator could not start: {error}")
    return status, log_path.read_text(errors="replace")


def run_timer(script, environment, log_path, timeout_s=3600):
    """Run an OpenROAD Tcl script in the timer and return its exit status and log."""
    command = template("CHECK_TIMER").format(script=script)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    env={**os.environ, **environment}, timeout=timeout_s).returncode
        except subprocess.TimeoutExpired:
            fail(f"timer did not end within {timeout_s} s (log {log_path})")
        except OSError as error:
            fail(f"timer could not start: {error}")
    return status, Path(log_path).read_text(errors="replace")


# NETLISTS
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[\[\](){},;:.=#])
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # port name to direction
        self.widths = {}          # name to (msb, lsb) of every vector
        self.instances = []       # (cell, instance name, {pin: [bit, ...]})
        self.assigns = []         # (target bit, source bit)

    def bits(self, name):
        """Bits of a port or wire, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    """Bits of a Verilog constant as '0', '1' or 'x', most significant first."""
    if "'" not in text:
        return [f"{int(text):b}"]
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list("xxxx") if digit in "xz" else f"{int(digit, 16):04b}")]
    else:
        bits = list(f"{int(digits):b}")
    bits = ["x" if bit in "xz" else bit for bit in bits]
    bits = (["0"] * width + bits)[-width:]
    return bits


def tokens(text):
    for found in TOKEN.finditer(text):
        kind = found.lastgroup
        if kind == "space":
            continue
        value = found.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


def read_netlist(path):
    """Read a structural Verilog netlist into {module name: Module}."""
    text = require_file(path, "netlist").read_text(errors="replace")
    stream = list(tokens(text))
    modules = {}
    position = 0

    def peek(offset=0):
        index = position + offset
        return stream[index] if index < len(stream) else ("end", "")

    def take(expected=None):
        nonlocal position
        kind, value = peek()
        if expected is not None and value != expected:
            fail(f"{path}: expected '{expected}' near token {position}, found '{value}'")
        position += 1
        return value

    def skip_statement():
        while take() != ";":
            pass

    def range_of():
        take("[")
        msb = take()
        take(":")
        lsb = take()
        take("]")
        return int(msb), int(lsb)

    def expression(module):
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while peek()[1] != "}":
                bits += expression(module)
                if peek()[1] == ",":
                    take(",")
            take("}")
            return bits
        if kind == "constant":
            take()
            return constant_bits(value)
        if value == ")":
            return []
        name = take()
        if peek()[1] == "[":
            take("[")
            first = int(take())
            if peek()[1] == ":":
                take(":")
                second = int(take())
                take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        skip_statement()
        while peek()[1] != "endmodule":
            keyword = peek()[1]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
                take()
                if peek()[1] in ("wire", "reg", "logic"):
                    take()
                width = range_of() if peek()[1] == "[" else None
                while True:
                    name = take()
                    if width:
                        module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                take()
                targets = expression(module)
                take("=")
                sources = expression(module)
                take(";")
                module.assigns += list(zip(targets, sources))
            elif peek()[0] == "name" and (peek(1)[1] == "#" or peek(2)[1] == "("):
                cell = take()
                if peek()[1] == "#":
                    depth = 0
                    while True:
                        value = take()
                        depth += value == "("
                        depth -= value == ")"
                        if depth == 0 and value == ")":
                            break
                name = take()
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module)
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
            else:
                skip_statement()
        take("endmodule")
    if not modules:
        fail(f"{path}: no module found")
    return modules
