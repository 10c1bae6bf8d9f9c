"""DEF reader for the project's checks, and the sizes of the cells that LEF files define."""

import re


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []


def read_def(path):
    design = Design()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design.units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif text.startswith("ROW "):
                    words = text.split()
                    design.rows.append((int(words[3]), int(words[4])))
                elif text.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement.append(text)
            if text.endswith(";"):
                _take(design, section, " ".join(statement))
                statement = []
    return design


def _take(design, section, text):
    if not text.startswith("-"):
        return
    if section == "COMPONENTS":
        words = text.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        location = (int(place.group(2)), int(place.group(3)), place.group(4), place.group(1)) if place else None
        design.components[name] = (master, location)
    elif section == "PINS":
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        net = re.search(r"\+ NET (\S+)", text)
        design.pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "net": net.group(1) if net else name,
            "use": "POWER" if "+ USE POWER" in text else "GROUND" if "+ USE GROUND" in text else "SIGNAL",
        }
    elif section == "NETS":
        head = text.split("+")[0]
        name = head.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        design.nets[name] = connections


def lef_sizes(paths):
    """Width and height in um of each MACRO in the LEF files; the first file to define a
    name gives its size."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
    return sizes
