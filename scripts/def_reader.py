# ==============================================================================
# def_reader.py : cells and connections of a DEF
# ==============================================================================

import re

SPARE_NAME = re.compile(r"^spare_(\d+)_(nand|nor|inv|mux|buf|flop)$")
PHYSICAL = re.compile(r"__(decap|fill|tapvpwrvgnd|diode|lpflow_decapkapwr)\w*$")


class DefError(Exception):
    pass


class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient

    def place(self):
        return (self.master, self.x, self.y, self.orient)


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.design = None
        self.components = {}
        self.nets = {}
        self.pins = {}

    def connections(self, instance):
        """Pin to net of one instance; pins on no net are left out."""
        return self.pins.get(instance, {})


def _statements(lines, end):
    """Statements of a section up to its END line, each as a list of words."""
    words = []
    for line in lines:
        if line.startswith(end):
            if words:
                raise DefError(f"unterminated statement before '{end}'")
            return
        for word in line.split():
            if word.endswith(";") and word != ";":
                words.append(word[:-1])
                word = ";"
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)
    raise DefError(f"no '{end}' line")


def _component(words):
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"unreadable component: {' '.join(words[:6])}")
    name, master = words[1], words[2]
    x, y, orient = None, None, None
    for index in range(3, len(words) - 6):
        if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER") and words[index + 2] == "(":
            x = int(words[index + 3])
            y = int(words[index + 4])
            orient = words[index + 6]
    return Component(name, master, x, y, orient)


def _net(words):
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"unreadable net: {' '.join(words[:6])}")
    name = words[1]
    members = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            close = words.index(")", index)
            inside = words[index + 1:close]
            if len(inside) >= 2:
                members.append((inside[0], inside[1]))
            index = close + 1
        else:
            index += 1
    return name, members


def read_def(path):
    """Components, nets and the pins of each instance, from a DEF file."""
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = iter(handle)
        components_seen = False
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif words[0] == "COMPONENTS":
                components_seen = True
                for statement in _statements(lines, "END COMPONENTS"):
                    component = _component(statement)
                    if component.name in layout.components:
                        raise DefError(f"component {component.name} appears twice")
                    layout.components[component.name] = component
            elif words[0] == "NETS":
                for statement in _statements(lines, "END NETS"):
                    name, members = _net(statement)
                    layout.nets[name] = members
                    for instance, pin in members:
                        if instance != "PIN":
                            layout.pins.setdefault(instance, {})[pin] = name
    if not components_seen or not layout.components:
        raise DefError(f"{path} has no components")
    if layout.units is None:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS line")
    return layout


def spare_kind(name):
    match = SPARE_NAME.match(name)
    return match.group(2) if match else None


def tie_net(name):
    """The tie net of a spare's cluster, as flow/spares.tcl names it."""
    match = SPARE_NAME.match(name)
    return f"spare_{match.group(1)}_low" if match else None
