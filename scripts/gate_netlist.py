import fnmatch
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
FLOP = re.compile(r"^(SDF|DFF)")
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")


def strip(name):
    return name[1:] if name.startswith("\\") else name


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def fail(check, reason):
    print(f"FAIL {check} {reason}")
    sys.exit(1)


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins            # pin -> list of net bits, most significant first
        self.span = span            # character range of the statement in the file


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}             # port -> (direction, bits)
        self.widths = {}            # net -> (msb, lsb)
        self.instances = []
        self.assigns = []           # (left bit, right bit)


def net_bits(tokens, widths):
    """Expand one connection expression to a list of bit names."""
    bits = []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in "{},":
            i += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits.rjust(int(size), "0")
            elif base == "h":
                text = "".join(format(int(c, 16), "04b") if c not in "xXzZ" else c * 4 for c in digits)
                text = text[-int(size):].rjust(int(size), "0")
            else:
                text = format(int(digits), "b").rjust(int(size), "0")
            bits += ["1'b" + c.lower() for c in text]
            i += 1
            continue
        name = strip(token)
        if i + 3 < len(tokens) and tokens[i + 1] == "[" and tokens[i + 3] == "]":
            bits.append(f"{name}[{tokens[i + 2]}]")
            i += 4
            continue
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            bits += [f"{name}[{b}]" for b in range(msb, lsb + step, step)]
        else:
            bits.append(name)
        i += 1
    return bits


def parse(path):
    """Read a structural netlist as written by OpenROAD."""
    text = Path(path).read_text()
    modules = {}
    module = None
    position = 0
    for match in re.finditer(r";|\bendmodule\b", text):
        statement = text[position:match.start()]
        span = (position, match.end())
        position = match.end()
        tokens = TOKEN.findall(statement)
        if match.group(0) == "endmodule":
            if tokens and module is None:
                raise ValueError(f"{path}: text outside a module")
            module = None
            continue
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            module = Module(strip(tokens[1]))
            modules[module.name] = module
        elif head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = strip(name)
                if width:
                    module.widths[name] = width
                if head != "wire":
                    bits = net_bits([name], module.widths)
                    module.ports[name] = (head, bits)
        elif head == "assign":
            equal = tokens.index("=")
            left = net_bits(tokens[1:equal], module.widths)
            right = net_bits(tokens[equal + 1:], module.widths)
            module.assigns += list(zip(left, right))
        else:
            cell = head
            name = strip(tokens[1])
            pins = {}
            i = 3
            while i < len(tokens):
                if tokens[i] == ".":
                    pin = tokens[i + 1]
                    depth = 0
                    j = i + 2
                    while True:
                        if tokens[j] == "(":
                            depth += 1
                        elif tokens[j] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        j += 1
                    pins[pin] = net_bits(tokens[i + 3:j], module.widths)
                    i = j + 1
                else:
                    i += 1
            module.instances.append(Instance(cell, name, pins, span))
    return modules


def cell_outputs(cells_path, extra=None):
    """Output pins of every cell model, by module name."""
    outputs = {}
    text = Path(cells_path).read_text()
    for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?;(.*?)^endmodule", text, re.M | re.S):
        outputs[match.group(1)] = set(re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w, ]+);",
                                                 match.group(3), re.M))
        outputs[match.group(1)] = {p.strip() for group in outputs[match.group(1)] for p in group.split(",")}
    for name, pins in (extra or {}).items():
        outputs[name] = set(pins)
    return outputs


class Design:
    """A flat view of one module with its drivers and loads, bit by bit."""

    def __init__(self, module, outputs):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.by_name = {inst.name: inst for inst in module.instances}
        for inst in module.instances:
            pins_out = outputs.get(inst.cell)
            if pins_out is None:
                continue
            for pin, bits in inst.pins.items():
                for index, bit in enumerate(bits):
                    if pin in pins_out:
                        self.driver[bit] = (inst, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((inst, pin, index))
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right

    def source(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit


def run(command, log, threads=4, timeout=900, cwd=None):
    environment = dict(os.environ, OMP_NUM_THREADS=str(threads))
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                timeout=timeout, cwd=cwd)
    return result.returncode, time.time() - start


def compile_and_run(build, top, sources, includes, plusargs, log_name, check, timeout=900):
    """Compile the bench with Icarus and run it; returns the simulation's output lines."""
    build = Path(build).resolve()
    image = build / f"{log_name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top]
    for folder in includes:
        command += ["-I", str(folder)]
    command += [str(s) for s in sources]
    code, seconds = run(command, build / f"{log_name}.compile.log")
    errors = [line for line in open(build / f"{log_name}.compile.log")
              if "sorry: ifnone with an edge-sensitive path" not in line]
    if code != 0:
        fail(check, f"Icarus compile failed, see {build / (log_name + '.compile.log')}: "
                    + " ".join(line.strip() for line in errors[:3]))
    try:
        code, run_seconds = run(["vvp", "-n", str(image)] + plusargs, build / f"{log_name}.log", cwd=build,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(check, f"simulation ran past {timeout} s, see {build / (log_name + '.log')}")
    lines = open(build / f"{log_name}.log").read().splitlines()
    if code != 0:
        fail(check, f"simulation exited with {code}, see {build / (log_name + '.log')}")
    return lines, seconds, run_seconds


def apply_edits(netlist_text, module, edit_path, selectors):
    """Apply a case's netlist edits: lines of 'INSTANCE PIN CONNECTION', where INSTANCE may be a glob or
    a selector that the check resolves."""
    edits = []
    for line in Path(edit_path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        parts = line.split()
        target, pin, connection = " ".join(parts[:-2]), parts[-2], parts[-1]
        instances = selectors(target)
        if not instances:
            raise ValueError(f"{edit_path}: '{target}' matches no instance")
        for inst in instances:
            edits.append((inst, pin, connection))
    for index, (inst, pin, connection) in enumerate(edits):
        if connection.startswith("pin:"):
            target, other_pin = connection[4:].rsplit("/", 1)
            found = selectors(target)
            if len(found) != 1 or other_pin not in found[0].pins:
                raise ValueError(f"{edit_path}: '{connection}' names no single pin")
            bit = found[0].pins[other_pin][0]
            base, _, rest = bit.partition("[")
            text = escape(base) + "[" + rest if rest and base in module.widths else escape(bit)
            edits[index] = (inst, pin, text)
    edits.sort(key=lambda edit: edit[0].span[0], reverse=True)
    for inst, pin, connection in edits:
        start, end = inst.span
        statement = netlist_text[start:end]
        pattern = re.compile(r"\." + re.escape(pin) + r"\((?:[^()]|\([^()]*\))*\)")
        if not pattern.search(statement):
            raise ValueError(f"{inst.name} has no pin {pin}")
        statement = pattern.sub(lambda m: f".{pin}({connection})", statement, count=1)
        netlist_text = netlist_text[:start] + statement + netlist_text[end:]
    return netlist_text, edits


def glob_instances(module, pattern):
    return [inst for inst in module.instances if fnmatch.fnmatchcase(inst.name, pattern)]


# Top outputs in the bench's order; True marks a control output, which must be known in every cycle.
OUTPUTS = [("sc_req_ready", 1, True), ("sc_rsp_valid", 1, True), ("sc_rsp_data", 256, False),
           ("sc_rsp_last", 1, False), ("sc_rsp_status", 2, False), ("mc_req_valid", 1, True),
           ("mc_req_write", 1, False), ("mc_req_addr", 40, False), ("mc_req_data", 256, False),
           ("mc_req_strb", 32, False), ("mc_req_last", 1, False), ("mc_rsp_ready", 1, True),
           ("cfg_awready", 1, True), ("cfg_wready", 1, True), ("cfg_bvalid", 1, True), ("cfg_bresp", 2, False),
           ("cfg_arready", 1, True), ("cfg_rvalid", 1, True), ("cfg_rdata", 32, False), ("cfg_rresp", 2, False),
           ("cfg_irq", 1, True), ("cfg_phase", 1, True), ("pwr_mac_req", 1, True), ("scan_out", 8, True)]


def output_names():
    """Bit names of the bench's outputs vector, bit 0 first."""
    names = []
    for name, width, _ in OUTPUTS:
        names += [name] if width == 1 else [f"{name}[{bit}]" for bit in reversed(range(width))]
    return names[::-1]


def output_counts():
    """Control bits (scan_out apart), scan_out bits and payload bits."""
    control = sum(width for name, width, is_control in OUTPUTS if is_control and name != "scan_out")
    payload = sum(width for _, width, is_control in OUTPUTS if not is_control)
    return control, 8, payload


MACRO_OUTPUTS = {
    "fakeram7_64x256": ["rd_out"],
    "fakeram7_64x28": ["rd_out"],
    "kabru_mac": ["idle", "in_ready", "result_valid", "result_mac", "scan_out"],
}


# The macro models of tb/gate/ give read data the kit's semantics with +kit_macros, and hold it without.
MACRO_SEMANTICS = {"kit": ["+kit_macros"], "hold": []}


def macro_words(semantics):
    return "the kit's macro semantics" if semantics == "kit" else "holding macro models"


def reference(path, pin):
    return "".join(f".{escape(part)}" for part in path)[1:] + f".{pin}"


class Levels:
    """Both netlists, read and linked: the top, with the partition's netlist in place of u_mac."""

    def __init__(self, build, top_netlist, mac_netlist, kit, check):
        self.build = Path(build).resolve()
        self.build.mkdir(parents=True, exist_ok=True)
        self.check = check
        for path in (top_netlist, mac_netlist):
            if not Path(path).is_file():
                fail(check, f"netlist {path} not found")
        self.cells = self.build / "cells.v"
        code, _ = run([sys.executable, str(Path(__file__).parent / "gate_cells.py"), "--kit", kit,
                       "--out", str(self.cells)], self.build / "gate_cells.log")
        if code != 0:
            fail(check, "cell models not written: " + open(self.build / "gate_cells.log").read().strip())
        self.check_cells()
        self.outputs = cell_outputs(self.cells, MACRO_OUTPUTS)
        self.files = {"top": Path(top_netlist), "mac": Path(mac_netlist)}
        self.edits = []
        self.read()

    def check_cells(self):
        """Flops, their notifier and the clock gate must behave in four states before any netlist is judged."""
        bench = Path(__file__).parent.parent / "tb" / "gate" / "kabru_cell_check.sv"
        image = self.build / "cell_check.vvp"
        log = self.build / "cell_check.log"
        code, _ = run(["iverilog", "-g2012", "-o", str(image), str(bench), str(self.cells)], log)
        if code == 0:
            code, _ = run(["vvp", "-n", str(image)], log)
        text = Path(log).read_text()
        if code != 0 or "CELLS PASS" not in text:
            fail(self.check, f"cell models fail their four-state check, see {log}")

    def edit(self, case, selector=None):
        """Apply a case's lines 'LEVEL INSTANCE PIN CONNECTION' to copies of the netlists."""
        selector = selector or self.glob
        entries = [line.split("#")[0].split() for line in Path(case).read_text().splitlines()]
        entries = [entry for entry in entries if entry]
        for level in ("top", "mac"):
            lines = [" ".join(entry[1:]) for entry in entries if entry[0] == level]
            if not lines:
                continue
            listing = self.build / f"edits_{level}.txt"
            listing.write_text("\n".join(lines) + "\n")
            text, done = apply_edits(self.files[level].read_text(), self.modules[level], listing,
                                     lambda target, level=level: selector(level, target))
            self.edits += [(level, inst.name, pin, connection) for inst, pin, connection in done]
            self.files[level] = self.build / f"{level}_edited.v"
            self.files[level].write_text(text)
        if not self.edits:
            fail(self.check, f"case {case} holds no edit")
        self.read()

    def read(self):
        top = parse(self.files["top"])
        mac = parse(self.files["mac"])
        if "kabru_mte" not in top or "kabru_mac" not in mac:
            fail(self.check, "kabru_mte or kabru_mac missing from the netlists")
        self.modules = {"top": top["kabru_mte"], "mac": mac["kabru_mac"]}
        unknown = {inst.cell for module in self.modules.values() for inst in module.instances
                   if inst.cell not in self.outputs}
        if unknown:
            fail(self.check, "cells without a model: " + " ".join(sorted(unknown)[:8]))
        self.top = Design(self.modules["top"], self.outputs)
        self.mac = Design(self.modules["mac"], self.outputs)
        if "u_mac" not in self.top.by_name or self.top.by_name["u_mac"].cell != "kabru_mac":
            fail(self.check, "the top netlist has no kabru_mac instance u_mac")

    def glob(self, level, target):
        return glob_instances(self.modules[level], target)

    def sources(self, bench):
        folder = Path(bench).parent
        return [bench, folder / "fakeram7_64x256.sv", folder / "fakeram7_64x28.sv", self.cells,
                self.files["top"], self.files["mac"]]

    def flops(self, level):
        return [inst for inst in self.modules[level].instances if FLOP.match(inst.cell)]

    def clamps(self):
        return [inst for inst in self.modules["top"].instances
                if inst.cell.startswith("AND2") and inst.name.endswith("u_clamp")]

    def write_probes(self, always_on=False, supply=False, fill=False):
        """The bench's generated part: probe vectors and the tasks that switch the lane supply."""
        lines = []
        clamps = self.clamps()
        clamp_names = [inst.name for inst in clamps]

        def vector(name, items):
            if not items:
                lines.append(f"  wire {name} = 1'b0;")
                return
            body = ",\n    ".join(reversed(items))
            lines.append(f"  wire [{len(items) - 1}:0] {name} = {{\n    {body}}};")

        vector("probe_clamp_enable", [reference(["dut", c], "B") for c in clamp_names])
        vector("probe_clamp_output", [reference(["dut", c], "Y") for c in clamp_names])
        self.always_on_names = []
        items = []
        if always_on:
            for inst in self.flops("top"):
                items.append(reference(["dut", inst.name], "QN"))
                self.always_on_names.append(inst.name)
            # An SRAM output bit counts only in the cycle after a read, the one cycle whose data the design uses.
            for inst in self.modules["top"].instances:
                if inst.cell.startswith("fakeram"):
                    width = len(inst.pins["rd_out"])
                    used = reference(["dut", inst.name], "read_done")
                    for bit in range(width):
                        items.append(f"({used} ? {reference(['dut', inst.name], f'rd_out[{bit}]')} : 1'b0)")
                        self.always_on_names.append(f"{inst.name}/rd_out[{bit}]")
        vector("probe_always_on", items)
        self.clamp_names = clamp_names

        # Flops that are still unknown after the reset take a random value, as an arbitrary power-up state.
        lines.append("  task probe_fill_unknown();")
        if fill:
            chooser = random.Random(1)
            for inst in self.flops("top"):
                path = ["dut", inst.name]
                lines.append(f"    if ({reference(path, 'QN')} === 1'bx) "
                             f"force {reference(path, 'int_fwire_d')} = 1'b{chooser.randint(0, 1)};")
            for inst in self.modules["top"].instances:
                if inst.cell.startswith("fakeram"):
                    lines.append(f"    {reference(['dut', inst.name], 'fill_unknown')}();")
            lines.append("    repeat (2) @(posedge clk);")
            lines.append("    @(negedge clk);")
            for inst in self.flops("top"):
                lines.append(f"    release {reference(['dut', inst.name], 'int_fwire_d')};")
        lines.append("  endtask")

        mac_outputs = [name for name, (direction, _) in self.modules["mac"].ports.items() if direction == "output"]
        storage = [inst for inst in self.modules["mac"].instances if SEQUENTIAL.match(inst.cell)]
        lines.append("  task probe_supply_off();")
        if supply:
            for name in mac_outputs:
                lines.append(f"    force dut.u_mac.{escape(name)} = 'x;")
            for inst in storage:
                path = ["dut", "u_mac", inst.name]
                notifier = reference(path, "notifier")
                lines.append(f"    {notifier} = {notifier} === 1'b0;")
                if FLOP.match(inst.cell):
                    lines.append(f"    force {reference(path, 'int_fwire_d')} = 1'bx;")
        lines.append("  endtask")
        lines.append("  task probe_supply_on();")
        if supply:
            for name in mac_outputs:
                lines.append(f"    release dut.u_mac.{escape(name)};")
            for inst in storage:
                if FLOP.match(inst.cell):
                    lines.append(f"    release {reference(['dut', 'u_mac', inst.name], 'int_fwire_d')};")
        lines.append("  endtask")
        (self.build / "gate_probes.svh").write_text("\n".join(lines) + "\n")
