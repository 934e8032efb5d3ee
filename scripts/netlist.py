import re
import subprocess
from pathlib import Path

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(" + IDENT + r")\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        head, _, rest = text.partition(" ")
        return (head[1:] + rest.strip()).strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, top):
        self.instances = {}
        self.aliases = {}
        self.ports = {}
        source = Path(path).read_text()
        source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
        source = re.sub(r"//[^\n]*", "", source)
        body = self._module_body(source, top)
        for statement in self._statements(body):
            self._read(statement)

    @staticmethod
    def _module_body(source, top):
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", source)
        if not match:
            raise NetlistError(f"module {top} not found")
        end = source.find("endmodule", match.end())
        if end < 0:
            raise NetlistError(f"module {top} has no endmodule")
        header_end = source.find(";", match.end())
        return source[header_end + 1:end]

    @staticmethod
    def _statements(body):
        # escaped names end at white space and may hold semicolons
        statement = []
        for token in re.finditer(r"\\\S+|;|[^\\;]+", body):
            text = token.group(0)
            if text == ";":
                yield "".join(statement)
                statement = []
            else:
                statement.append(text)
        if "".join(statement).strip():
            raise NetlistError("unterminated statement at the end of the module")

    def _read(self, statement):
        text = statement.strip()
        if not text:
            return
        keyword = text.split(None, 1)[0]
        if keyword in DECLARATION:
            if keyword in ("input", "output", "inout"):
                rest = text[len(keyword):].strip()
                width = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*", rest)
                if width:
                    rest = rest[width.end():]
                for name in rest.split(","):
                    name = net_name(name)
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                    else:
                        self.ports[name] = keyword
            return
        match = ASSIGN.match(text)
        if match:
            self.aliases[net_name(match.group(1))] = net_name(match.group(2))
            return
        match = INSTANCE.match(text)
        if not match:
            raise NetlistError(f"unparsed statement: {text[:120]}")
        master, name, connections = match.groups()
        found = CONNECTION.findall(connections)
        if len(found) != len(re.findall(r"\.\w+\s*\(", re.sub(r"\\\S+", "n", connections))):
            raise NetlistError(f"unparsed connections of {net_name(name)}")
        pins = {}
        for pin, net in found:
            if net:
                pins[pin] = net_name(net)
        self.instances[net_name(name)] = (master, pins)

    def masters(self):
        counts = {}
        for master, _ in self.instances.values():
            counts[master] = counts.get(master, 0) + 1
        return counts


def module_directions(paths):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b(.*?)(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;)", re.S)
    for path in paths:
        source = Path(path).read_text()
        source = re.sub(r"//[^\n]*", "", source)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", source, re.S):
            name, body = match.groups()
            pins = {}
            for direction, text in declaration.findall(body):
                text = re.sub(r"\[[^\]]*\]", " ", text)
                text = re.sub(r"\b(wire|reg|logic|signed|var)\b", " ", text)
                for pin in text.split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"\w+", pin):
                        pins[pin] = direction
            directions[name] = pins
    return directions


def liberty_models(liberty, output):
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    script += f" write_verilog -noattr {output}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not Path(output).is_file():
        raise NetlistError("cell models from Liberty failed: " + (result.stderr or result.stdout)[-2000:])


def cell_models(work, liberty, models, netlist):
    # clock gates left out of the Liberty models reuse the one that is modelled
    cells = Path(work) / "cells.v"
    liberty_models(liberty, cells)
    files = [str(cells)] + list(models)
    directions = module_directions(files)
    gates = [name for name in directions if name.startswith("ICG")]
    wrappers = []
    for master in sorted(netlist.masters()):
        if master.startswith("ICG") and master not in directions:
            if not gates:
                raise NetlistError(f"no clock gate model for {master}")
            wrappers.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                            f"  {gates[0]} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                            "endmodule\n")
            directions[master] = dict(directions[gates[0]])
    if wrappers:
        path = Path(work) / "clock_gates.v"
        path.write_text("".join(wrappers))
        files.append(str(path))

    # fill, taps and decap have no signal pin and need only an empty module
    unconnected = {}
    for master, pins in netlist.instances.values():
        if master not in directions:
            unconnected[master] = unconnected.get(master, True) and not pins
    missing = sorted(master for master, empty in unconnected.items() if not empty)
    if missing:
        raise NetlistError("no model for " + " ".join(missing))
    if unconnected:
        path = Path(work) / "physical_cells.v"
        path.write_text("".join(f"module {master} ();\nendmodule\n" for master in sorted(unconnected)))
        files.append(str(path))
        for master in unconnected:
            directions[master] = {}
    return files, directions
