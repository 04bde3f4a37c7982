"""Die, instances and pins of a DEF, and pins of a LEF macro, in nanometres."""

import re

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


class LayoutError(Exception):
    pass


def statements(path, wanted):
    """Statements of the named DEF sections, each a list of words, and the header's."""
    found = {name: [] for name in wanted}
    header = []
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            for word in line.split():
                if section is None and word in wanted:
                    section = word
                    words = []
                    continue
                if section is None and word in ("NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS"):
                    section = "skip"
                    continue
                if word == "END" and not words and section:
                    section = "end"
                    continue
                if section == "end":
                    section = None
                    continue
                words.append(word)
                if word == ";":
                    if section in found:
                        found[section].append(words)
                    elif section is None:
                        header.append(words)
                    words = []
    return header, found


def read_def(path):
    header, found = statements(path, ("COMPONENTS", "PINS"))
    units = 1000
    die = None
    for statement in header:
        if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(statement[3])
        elif statement[0] == "DIEAREA":
            numbers = [float(w) for w in statement if NUMBER.fullmatch(w)]
            die = numbers[:4]
    if die is None:
        raise LayoutError(f"{path}: no DIEAREA")
    scale = 1000 / units
    die = [round(v * scale) for v in die]

    instances = {}
    for statement in found["COMPONENTS"][1:]:
        name, master = statement[1].replace("\\", ""), statement[2]
        place = None
        for key in ("PLACED", "FIXED", "COVER"):
            if key in statement:
                at = statement.index(key)
                place = (round(float(statement[at + 2]) * scale), round(float(statement[at + 3]) * scale),
                         statement[at + 5])
        instances[name] = {"master": master, "place": place}

    pins = {}
    for statement in found["PINS"][1:]:
        name = statement[1].replace("\\", "")
        shape = None
        if "LAYER" in statement:
            at = statement.index("LAYER")
            numbers = [float(w) for w in statement[at + 2:at + 10] if NUMBER.fullmatch(w)]
            shape = (statement[at + 1], numbers[:4])
        where = None
        for key in ("PLACED", "FIXED", "COVER"):
            if key in statement:
                at = statement.index(key)
                where = (float(statement[at + 2]), float(statement[at + 3]), statement[at + 5])
        if shape is None or where is None or len(shape[1]) != 4:
            pins[name] = None
            continue
        x0, y0, x1, y1 = shape[1]
        if where[2] != "N":
            raise LayoutError(f"{path}: pin {name} is turned ({where[2]}), which this reader does not follow")
        pins[name] = {"layer": shape[0], "x": round((where[0] + (x0 + x1) / 2) * scale),
                      "y": round((where[1] + (y0 + y1) / 2) * scale)}
    return {"die": die, "instances": instances, "pins": pins}


def read_lef_macro(path, macro):
    """Size and pin centres of one macro of a LEF, in nanometres."""
    size = None
    pins = {}
    inside = False
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin and pin not in pins:
                x0, y0, x1, y1 = (float(w) for w in words[1:5])
                pins[pin] = (round((x0 + x1) * 500), round((y0 + y1) * 500))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
    if size is None:
        raise LayoutError(f"{path}: no macro {macro} with a SIZE")
    return size, pins


def place_point(place, size, point):
    """A point of a macro, given from its origin, where the macro is placed."""
    x, y, orient = place
    width, height = size
    px, py = point
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "FS":
        return x + px, y + height - py
    raise LayoutError(f"orientation {orient} is not followed")
