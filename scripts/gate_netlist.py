import re

# Flat netlists as the layout writes them: one module, escaped names that keep the hierarchy's dots and
# brackets, one instance per statement, and the scan outputs as assigns.
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+(?=\s)|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^[ \t]*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
GROUP_MUX = re.compile(r"^\\u_test_clocks\.g_group\[(\d+)\]\.u_mode_mux\.u_cell$")
SCAN_GATE = re.compile(r"^scan_(in|out)_gate_[0-9]+$")


class Instance:
    __slots__ = ("cell", "name", "pins", "pin_spans")

    def __init__(self, cell, name, pins, pin_spans):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.pin_spans = pin_spans

    def is_scan_flop(self):
        return "SI" in self.pins and "SE" in self.pins

    def is_buffer(self):
        return self.cell.startswith(("BUF", "INV", "CKINV", "HB"))

    def inverts(self):
        return self.cell.startswith(("INV", "CKINV"))


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.group(1), match.group(2).rstrip(), match.group(3)
            if cell == "module":
                continue
            pins = {}
            spans = {}
            for pin in PIN.finditer(body):
                pins[pin.group(1)] = pin.group(2).strip()
                spans[pin.group(1)] = (match.start(3) + pin.start(2), match.start(3) + pin.end(2))
            self.instances[name] = Instance(cell, name, pins, spans)
        self.assigns = {match.group(1): match.group(2) for match in ASSIGN.finditer(self.text)}

        self.driver = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if pin in OUTPUT_PINS and not net.startswith("{"):
                    self.driver[net] = (instance, pin)

    # Follows a net back through buffers and inverters: (instance, pin, inversions), or (None, net, n).
    def source(self, net):
        inversions = 0
        net = self.assigns.get(net, net)
        while net in self.driver:
            instance, pin = self.driver[net]
            # The layout puts an AND gate with test_mode beside each scan pin.
            if SCAN_GATE.match(instance.name) and pin == "Y":
                net = instance.pins["A"]
                continue
            if not instance.is_buffer():
                return instance, pin, inversions
            inversions += instance.inverts()
            net = instance.pins["A"]
        return None, net, inversions

    # Group number of the clock mux behind a flop, or None, and the clock gates on the way.
    def clock_path(self, flop):
        net = flop.pins.get("CLK")
        gates = []
        while net in self.driver and len(gates) < 100:
            instance, pin = self.driver[net]
            match = GROUP_MUX.match(instance.name)
            if match:
                return int(match.group(1)), gates
            if instance.is_buffer():
                net = instance.pins["A"]
            elif pin == "GCLK":
                gates.append(instance)
                net = instance.pins["CLK"]
            else:
                break
        return None, gates

    # Flops of a chain from scan_in to scan_out, with the inversions of buffers on its links.
    def trace_chain(self, chain, scan_in="scan_in", scan_out="scan_out"):
        flops = []
        link_inversions = []
        start = f"{scan_in}[{chain}]"
        instance, pin, inversions = self.source(f"{scan_out}[{chain}]")
        while instance is not None:
            if pin != "QN" or not instance.is_scan_flop():
                raise ValueError(f"chain {chain}: link driven by {instance.name} pin {pin}")
            flops.append(instance)
            link_inversions.append(inversions)
            if len(flops) > len(self.instances):
                raise ValueError(f"chain {chain}: loop at {instance.name}")
            instance, pin, inversions = self.source(instance.pins["SI"])
        if pin != start:
            raise ValueError(f"chain {chain}: starts at {pin}, not at {start}")
        link_inversions.append(inversions)
        flops.reverse()
        link_inversions.reverse()
        return flops, link_inversions

    # Adds an edit that connects a pin of an instance to another net.
    def replace_pin(self, edits, instance, pin, net):
        start, end = instance.pin_spans[pin]
        edits.append((start, end, net + " " if net.startswith("\\") else net))

    def edited(self, edits):
        text = self.text
        for start, end, net in sorted(edits, reverse=True):
            text = text[:start] + net + text[end:]
        return text
