import re

# Offsets of a pin shape turned by the pin's orientation.
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# The statements of a DEF up to the end of its PINS section.
def read_statements(path):
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["END", "PINS"]:
                return
            if words[:1] == ["END"]:
                statement = []
                continue
            for word in words:
                statement.append(word)
                if word == ";":
                    yield statement
                    statement = []


# Shapes of one PIN statement as (layer, x1, y1, x2, y2) in microns.
def pin_shapes(words, dbu):
    shapes = []
    pending = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            pending.append((words[index + 1], numbers[:4]))
            index += 2
            continue
        if word in ("FIXED", "PLACED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            turn = ORIENT[words[index + 5]]
            for layer, (x1, y1, x2, y2) in pending:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                shapes.append((layer, (x + min(ax, bx)) / dbu, (y + min(ay, by)) / dbu,
                               (x + max(ax, bx)) / dbu, (y + max(ay, by)) / dbu))
            pending = []
            index += 6
            continue
        index += 1
    return shapes


def read_def_pins(path):
    design = {"design": None, "die": None, "pins": {}}
    dbu = 1000
    in_pins = False
    for words in read_statements(path):
        if words[0] == "DESIGN":
            design["design"] = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
            design["die"] = tuple(value / dbu for value in numbers[:4])
        elif words[0] == "PINS":
            in_pins = True
        elif in_pins and words[0] == "-":
            name = words[1]
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            shapes = pin_shapes(words, dbu)
            design["pins"][name] = place_pin(name, direction, use, shapes, design["die"])
    if design["die"] is None:
        raise ValueError(f"{path} has no DIEAREA")
    if not design["pins"]:
        raise ValueError(f"{path} has no pins")
    return design


# The side of the die that a pin's first shape touches, and its centre along
# that side. A supply pin of several straps covers the top of the block.
def place_pin(name, direction, use, shapes, die):
    pin = {"name": name, "direction": direction, "use": use, "shapes": shapes,
           "side": "top", "layer": "", "position": None}
    if not shapes:
        pin["side"] = "unplaced"
        return pin
    layer, x1, y1, x2, y2 = shapes[0]
    pin["layer"] = layer
    if len(shapes) > 1 and use in ("POWER", "GROUND"):
        return pin
    die_x1, die_y1, die_x2, die_y2 = die
    tolerance = 1e-6
    if abs(y1 - die_y1) < tolerance:
        pin["side"], pin["position"] = "south", (x1 + x2) / 2
    elif abs(y2 - die_y2) < tolerance:
        pin["side"], pin["position"] = "north", (x1 + x2) / 2
    elif abs(x1 - die_x1) < tolerance:
        pin["side"], pin["position"] = "west", (y1 + y2) / 2
    elif abs(x2 - die_x2) < tolerance:
        pin["side"], pin["position"] = "east", (y1 + y2) / 2
    return pin
