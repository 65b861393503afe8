"""Flat gate-level netlist reader for the partition's ECO."""

import re

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            word = statement.split(" ", 1)[0]
            if word in ("input", "output", "inout"):
                self._declare(word, statement)
            elif word == "wire":
                continue
            elif word == "assign":
                left, right = statement[len("assign "):].split(" = ")
                self.assigns[self._bit(left.strip())] = self._bit(right.strip())
            else:
                self._instance(statement)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _declare(self, direction, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement)
        names = [n.strip() for n in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    @staticmethod
    def _bit(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].split(" ")[0]
        return text.replace(" ", "")

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        master, name, connections = match.group(1), match.group(2), match.group(3)
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?:\s*,|\s*$)", connections):
            if net.startswith("{"):
                items = [item.strip() for item in net.strip("{} ").split(",")]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = self._bit(item)
            elif net:
                pins[pin] = self._bit(net)
        self.instances[name] = (master, pins)

    @staticmethod
    def is_output(master, pin):
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        return pin in OUTPUT_PINS

    @staticmethod
    def is_register(master):
        return bool(SEQUENTIAL.match(master))

    def resolve(self, net):
        seen = 0
        while net in self.assigns and seen < 100:
            net = self.assigns[net]
            seen += 1
        return net

    def registers(self):
        return {n: m for n, (m, _) in self.instances.items() if self.is_register(m)}


class Cones:
    """Structural signature of every register's fan-in, leaves named by register, port or macro."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.inverted = {}

    def leaf(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("const", net[-1])
        if net not in netlist.drivers:
            return ("port", net) if net in netlist.ports else ("undriven", net)
        name, pin = netlist.drivers[net]
        master = netlist.instances[name][0]
        if netlist.is_register(master) or master.startswith("fakeram"):
            return ("cell", register_name(name), pin)
        if master.startswith("TIE"):
            return ("const", master[:5])
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hash(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            inputs = sorted((p, n) for p, n in pins.items() if not self.netlist.is_output(master, p))
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = function_of(master)
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                self.memo[current] = self.memo[inputs[0][1]]
            elif function == "INV" and self.memo[inputs[0][1]] in self.inverted:
                self.memo[current] = self.inverted[self.memo[inputs[0][1]]]
            else:
                self.memo[current] = hash((function, pin, tuple((p, self.memo[n]) for p, n in inputs)))
                if function == "INV":
                    self.inverted[self.memo[current]] = self.memo[inputs[0][1]]
            stack.pop()
        return self.memo[net]

    def cone(self, nets):
        """Combinational cells behind the nets, up to the leaves."""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            name, pin = self.netlist.drivers[net]
            cells.add(name)
            master, pins = self.netlist.instances[name]
            stack.extend(n for p, n in pins.items() if not self.netlist.is_output(master, p))
        return cells


def function_of(master):
    """A cell's logic function without its drive strength or threshold flavour."""
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"x[0-9p]+f?$", "", base)


def register_name(instance):
    """The RTL register of an instance: synthesis suffixes and scan swaps dropped."""
    return re.sub(r"\$_[A-Z_]+_$", "", instance)
