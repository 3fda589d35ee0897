"""DEF and LEF reading for the layout checks; whatever a check needs and can't find raises CheckError."""

import os
import re


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def is_block(self):
        return self.kind is not None and self.kind.split()[0] in ("BLOCK", "RING", "PAD")

    @property
    def is_physical_only(self):
        return self.kind in ("CORE WELLTAP", "CORE SPACER")


def read_lef(paths, masters=None, sites=None):
    masters = {} if masters is None else masters
    sites = {} if sites is None else sites
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        master = None
        site = None
        pin = None
        layer = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif keyword == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is not None and keyword == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif keyword == "SIZE":
                    match = re.fullmatch(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line.strip())
                    if not match:
                        fail(f"{path}:{number}: unread SIZE line")
                    size = (float(match.group(1)), float(match.group(2)))
                    if master is not None:
                        master.width, master.height = size
                    elif site is not None:
                        sites[site] = size
                elif master is not None and keyword == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"use": "SIGNAL", "rects": []}
                elif pin is not None and keyword == "USE":
                    master.pins[pin]["use"] = words[1].rstrip(";")
                elif pin is not None and keyword == "LAYER":
                    layer = words[1]
                elif pin is not None and keyword == "RECT":
                    values = [float(word) for word in words[1:5]]
                    master.pins[pin]["rects"].append((layer, *values))
                elif keyword == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif master is not None and words[1] == master.name:
                        if master.width is None:
                            fail(f"{path}: MACRO {master.name} has no SIZE")
                        master = None
                    elif site is not None and words[1] == site:
                        site = None
    return masters, sites


# DEF

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []

    def microns(self, value):
        return value / self.units


def _statements(def_file):
    """Yields DEF statements, each as its list of words, without the ';'. A section's END line has no ';'."""
    words = []
    for line in def_file:
        if line.lstrip().startswith("#"):
            continue
        if line.startswith("END "):
            if words:
                yield words
                words = []
            yield line.split()
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.startswith("\\"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    design = Design(path)
    section = None
    expected = None
    with open(path) as def_file:
        for words in _statements(def_file):
            if not words:
                continue
            head = words[0]
            if section == "COMPONENTS":
                if head == "END":
                    break
                if head != "-" or len(words) < 3:
                    fail(f"{path}: unread component statement '{' '.join(words[:6])}'")
                status = None
                x = y = 0
                orient = "N"
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                        status = word
                        x = int(words[index + 2])
                        y = int(words[index + 3])
                        orient = words[index + 5]
                    elif word == "UNPLACED":
                        status = word
                design.components.append(Component(words[1], words[2], status, x, y, orient))
                continue
            if head in ("NETS", "SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES", "GROUPS", "REGIONS"):
                section = "skip"
            elif head == "END" and section == "skip":
                section = None
            elif section == "skip":
                continue
            elif head == "UNITS":
                design.units = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    fail(f"{path}: DIEAREA is not a rectangle")
                design.die = tuple(numbers)
            elif head == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                if len(words) < 11 or words[6] != "DO":
                    fail(f"{path}: unread row '{' '.join(words)}'")
                step_x = int(words[11]) if len(words) > 11 else 0
                step_y = int(words[12]) if len(words) > 12 else 0
                design.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), step_x, step_y))
            elif head == "COMPONENTS":
                section = "COMPONENTS"
                expected = int(words[1])
    if design.units is None:
        fail(f"{path}: no UNITS")
    if design.die is None:
        fail(f"{path}: no DIEAREA")
    if expected is None:
        fail(f"{path}: no COMPONENTS section")
    if expected != len(design.components):
        fail(f"{path}: COMPONENTS says {expected}, read {len(design.components)}")
    return design


def core_box(design, sites):
    """The rows' bounding box, in microns."""
    if not design.rows:
        fail(f"{design.path}: no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            fail(f"{design.path}: row site {site} is in no LEF read")
        width, height = sites[site]
        span_x = design.microns(step_x) * (count_x - 1) + width
        span_y = design.microns(step_y) * (count_y - 1) + height
        boxes.append((design.microns(x), design.microns(y), design.microns(x) + span_x, design.microns(y) + span_y))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def placed_box(design, component, master):
    """Footprint of a placed instance, in microns."""
    x0 = design.microns(component.x)
    y0 = design.microns(component.y)
    if component.orient in ("N", "S", "FN", "FS"):
        return (x0, y0, x0 + master.width, y0 + master.height)
    return (x0, y0, x0 + master.height, y0 + master.width)


def transform(point, master, orient):
    """A point of a master in the placed instance's frame, as an offset from its lower-left corner."""
    x, y = point
    width, height = master.width, master.height
    table = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
    }
    if orient not in table:
        fail(f"orientation {orient} is not read")
    return table[orient]


# inputs

def latest_def(build_dir):
    """The level's most advanced DEF: final.def, else the stage DEF with the highest number."""
    final = os.path.join(build_dir, "final.def")
    if os.path.isfile(final):
        return final
    stages = []
    for name in os.listdir(build_dir):
        match = re.fullmatch(r"(\d+)_(\d+)_\w+\.def", name)
        if match:
            stages.append((int(match.group(1)), int(match.group(2)), name))
    if not stages:
        fail(f"no final.def and no stage DEF in {build_dir}")
    return os.path.join(build_dir, max(stages)[2])


def def_of(path):
    """A DEF as given, or a build folder's latest."""
    return latest_def(path) if os.path.isdir(path) else path


def verdict(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
    return ok
