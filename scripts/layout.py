"""DEF and LEF reading shared by the report scripts."""

import gzip
import os
import re
import sys
from dataclasses import dataclass


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


@dataclass
class Master:
    name: str
    width: float
    height: float
    kind: str

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    """Size and class of every macro in the given LEF files."""
    masters = {}
    for path in paths:
        name = None
        width = height = None
        kind = ""
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name, width, height, kind = words[1], None, None, ""
                elif name and words[0] == "CLASS":
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise InputError(f"{path}: cannot read '{line.strip()}'")
                    width, height = float(match.group(1)), float(match.group(2))
                elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    if width is None:
                        raise InputError(f"{path}: macro {name} has no SIZE")
                    masters[name] = Master(name, width, height, kind)
                    name = None
    if not masters:
        raise InputError(f"no macros in {' '.join(paths)}")
    return masters


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Layout:
    design: str
    units: int
    die: tuple
    core: tuple
    components: list

    @property
    def core_area(self):
        x0, y0, x1, y1 = self.core
        return (x1 - x0) * (y1 - y0)


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Design name, units, die, core (the extent of the rows) and components."""
    design = None
    units = None
    die = None
    rows = []
    components = []
    expected = None
    with open_text(path) as text:
        section = None
        pending = ""
        for line in text:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    rows.append(stripped)
                elif words[0] == "COMPONENTS":
                    section = "components"
                    expected = int(words[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            pending = f"{pending} {stripped}".strip()
            if not pending.endswith(";"):
                continue
            match = COMPONENT.match(pending)
            if not match:
                raise InputError(f"{path}: cannot read component '{pending[:80]}'")
            name, master, rest = match.groups()
            placement = PLACEMENT.search(rest)
            if placement:
                status, x, y, orient = placement.groups()
                components.append(Component(name, master, status, int(x), int(y), orient))
            else:
                components.append(Component(name, master, "UNPLACED", 0, 0, ""))
            pending = ""
    if design is None or units is None or die is None:
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA")
    if expected is None or len(components) != expected:
        raise InputError(f"{path}: COMPONENTS says {expected}, read {len(components)}")
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    core = core_from_rows(path, rows, units)
    scale = 1.0 / units
    for component in components:
        component.x *= scale
        component.y *= scale
    die = tuple(value * scale for value in die)
    return Layout(design, units, die, core, components)


ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def core_from_rows(path, rows, units):
    """The bounding box of the rows, in microns. The row height is the step in
    y of the rows, since DEF gives no height."""
    boxes = []
    ys = []
    for row in rows:
        match = ROW.match(row)
        if not match:
            raise InputError(f"{path}: cannot read '{row[:80]}'")
        _, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        x, y, count_x, step_x = int(x), int(y), int(count_x), int(step_x)
        boxes.append((x, y, x + count_x * step_x))
        ys.append(y)
    ys = sorted(set(ys))
    if len(ys) < 2:
        raise InputError(f"{path}: fewer than two rows, so the row height is unknown")
    height = min(b - a for a, b in zip(ys, ys[1:]))
    x0 = min(box[0] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y0 = min(ys)
    y1 = max(ys) + height
    return (x0 / units, y0 / units, x1 / units, y1 / units)


def standard_cell(master):
    return master.kind.startswith("CORE") and master.kind != "CORE SPACER"


def logic_cell(master):
    return standard_cell(master) and master.kind != "CORE WELLTAP"


def _used_spares():
    """Spares that an ECO has put to use, from the file that USED_SPARES names:
    a first line 'level NAME', then one instance of that level a line."""
    path = os.environ.get("USED_SPARES")
    if not path:
        return None, set()
    try:
        lines = [line.strip() for line in open(path) if line.strip()]
    except OSError as error:
        raise InputError(f"USED_SPARES: {error}") from error
    if not lines or not lines[0].startswith("level "):
        raise InputError(f"USED_SPARES: {path} does not start with its level")
    return lines[0].split()[1], set(lines[1:])


USED_LEVEL, USED_SPARES = _used_spares()


def spare(name, level):
    """Spare cells for ECOs, which every figure counts apart from the design's
    cells, unless an ECO of their level has made them part of the design. The
    name is a cell of the given level, or a path from it, whose cells lie in a
    partition where the path has a slash."""
    name = name.lstrip("\\")
    if not name.split("/")[-1].startswith("spare_"):
        return False
    used = "/" not in name and level == USED_LEVEL and name in USED_SPARES
    return not used


def masters_of(layout, masters):
    """Each component with its master, failing on a master that no LEF gives."""
    missing = sorted({component.master for component in layout.components if component.master not in masters})
    if missing:
        raise InputError(f"{layout.design}: masters in no LEF: {' '.join(missing[:10])}")
    return [(component, masters[component.master]) for component in layout.components]


def level_arguments(values):
    """NAME=PATH pairs from the command line."""
    levels = []
    for value in values:
        name, separator, path = value.partition("=")
        if not separator or not name or not path:
            raise InputError(f"'{value}' is not NAME=PATH")
        levels.append((name, path))
    return levels
