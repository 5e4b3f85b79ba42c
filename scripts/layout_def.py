import collections
import pathlib
import re

SETTINGS = pathlib.Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

Component = collections.namedtuple("Component", "master source x y")


def settings(path=SETTINGS):
    """Plain values of the flow's settings: numbers, words and braced lists."""
    values = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


class Layout:
    """The parts of a DEF that the layout reports read: outline, rows, cells, ports and signal nets."""

    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_use = {}
        self._read()

    def _read(self):
        section = None
        statement = []
        with open(self.path) as stream:
            for line in stream:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                    elif re.match(r"^(COMPONENTS|PINS|NETS)\s", text):
                        section = text.split()[0]
                    continue
                if text.startswith("END " + section):
                    section = None
                    continue
                if text.startswith("-") and statement:
                    raise ValueError(f"{self.path}: unterminated statement {statement[0][:60]}")
                statement.append(text)
                if text.endswith(";"):
                    getattr(self, "_" + section.lower())(" ".join(statement))
                    statement = []

    def _components(self, text):
        fields = text.split()
        name, master = fields[1], fields[2]
        source = ""
        match = re.search(r"\+ SOURCE (\w+)", text)
        if match:
            source = match.group(1)
        x = y = None
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        if match:
            x, y = int(match.group(1)), int(match.group(2))
        self.components[name] = Component(master, source, x, y)

    def _pins(self, text):
        fields = text.split()
        net = fields[fields.index("NET") + 1] if "NET" in fields else None
        direction = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else None
        self.pins[fields[1]] = (net, direction)

    def _nets(self, text):
        head, _, tail = text.partition(" + ")
        name = head.split()[1]
        self.nets[name] = CONNECTION.findall(head)
        match = re.search(r"\+ USE (\w+)", " + " + tail)
        self.net_use[name] = match.group(1) if match else "SIGNAL"

    def pin_nets(self):
        """Net of every instance pin, by (instance, pin)."""
        found = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                found[(instance, pin)] = net
        return found

    def drivers(self, outputs=("Y", "GCLK", "QN", "Q")):
        """Driving (instance, pin) of each net, taken by output pin name."""
        found = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if pin in outputs and instance != "PIN":
                    found[net] = (instance, pin)
        return found


def physical(master):
    return bool(PHYSICAL.match(master))


def cell_name(master):
    """Master without the library suffix, as synthesis counts it (BUFx2 for BUFx2_ASAP7_75t_R)."""
    return re.sub(r"_ASAP7_\w+$", "", master)


def is_buffer(master):
    return bool(re.match(r"^(BUF|HB\d|INV|CKINV)", master))


def is_clock_pin(master, pin):
    return pin == "CLK" or (not master.startswith(("BUF", "INV")) and pin.lower().endswith("clk"))


def clock_tree_cells(layout):
    """Buffers and inverters that lead to a register, clock gate or macro clock pin, found back from those pins."""
    buffer_on = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if pin == "Y" and instance in layout.components and is_buffer(layout.components[instance].master):
                buffer_on[net] = instance
    pin_net = layout.pin_nets()
    pending = [net for net, connections in layout.nets.items()
               if any(instance in layout.components and is_clock_pin(layout.components[instance].master, pin)
                      for instance, pin in connections)]
    found = set()
    while pending:
        net = pending.pop()
        instance = buffer_on.get(net)
        if instance is None or instance in found:
            continue
        found.add(instance)
        if (instance, "A") in pin_net:
            pending.append(pin_net[(instance, "A")])
    return found
