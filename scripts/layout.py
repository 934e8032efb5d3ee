import gzip
import re
from pathlib import Path


class LayoutError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"{path} is missing")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def read_lef(paths):
    # macros as name: (class, width, height) and sites as name: (width, height), in um
    macros = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise LayoutError(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = (" ".join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
    if not macros:
        raise LayoutError("no macro in " + " ".join(str(path) for path in paths))
    return macros, sites


class Def:
    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not units or not die or not section:
            raise LayoutError(f"{path}: UNITS, DIEAREA or COMPONENTS not found")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())

        # every component with its master, placed or not
        self.components = []
        for statement in section.group(2).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                raise LayoutError(f"{path}: unparsed component: {statement[:80]}")
            self.components.append(match.groups())
        if len(self.components) != int(section.group(1)):
            raise LayoutError(f"{path}: COMPONENTS says {section.group(1)}, found {len(self.components)}")

        # core: the rows' bounding box
        rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                          text, re.M)
        if not rows:
            raise LayoutError(f"{path}: no ROW")
        self.rows = rows

    def core(self, sites):
        boxes = []
        for site, x, y, columns, lines, step_x, _ in self.rows:
            if site not in sites:
                raise LayoutError(f"row site {site} is in no LEF")
            height = round(sites[site][1] * self.dbu)
            boxes.append((int(x), int(y), int(x) + int(columns) * int(step_x), int(y) + int(lines) * height))
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        return tuple(value / self.dbu for value in (x0, y0, x1, y1))
