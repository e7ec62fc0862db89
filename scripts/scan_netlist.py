"""Flat gate-level netlist reader and scan chain tracer for porthole_rx."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[(){}\[\]:;,.=#])
""", re.VERBOSE)

# Cells that pass a scan bit or a clock straight through, with their input
# pin, output pin and inversion
TRANSPARENT = {
    "buf": ("A", "X", False),
    "dlygate4sd1": ("A", "X", False),
    "dlygate4sd2": ("A", "X", False),
    "dlygate4sd3": ("A", "X", False),
    "inv": ("A", "Y", True),
}
CLOCK_GATES = {"slgcp": ("CLK", "GCLK"), "lgcp": ("CLK", "GCLK")}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

CHAIN_CLOCKS = {0: "clk_dsp", 1: "clk_dsp", 2: "clk_dsp", 3: "clk_dsp", 4: "clk_dsp",
                5: "clk_adc", 6: "clk_sys", 7: "clk_ring"}


def cell_kind(master):
    """sg13g2_buf_4 -> buf, sg13g2_sdfrbpq_1 -> sdfrbpq"""
    match = re.match(r"sg13g2_([a-z0-9]+?)_\d+$", master)
    return match.group(1) if match else master


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}          # name -> direction
        self.widths = {}         # vector name -> list of bit indexes
        self.instances = {}      # name -> (master, {pin: [net, ...]})
        self.parent = {}         # union-find over net names joined by assign
        self.loads = {}          # root net -> [(instance, pin)]
        self.drivers = {}        # root net -> [(instance, pin)]
        self.port_at = {}        # root net -> [output port bits]

    # net aliases from assign statements
    def root(self, net):
        path = []
        while net in self.parent and self.parent[net] != net:
            path.append(net)
            net = self.parent[net]
        for item in path:
            self.parent[item] = net
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.parent[second] = first

    def port_nets(self, name):
        if name in self.widths:
            return [f"{name}[{index}]" for index in self.widths[name]]
        return [name]

    def build_graph(self):
        for name, direction in self.ports.items():
            for bit in self.port_nets(name):
                if direction == "output":
                    self.port_at.setdefault(self.root(bit), []).append(bit)
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net.startswith("'"):
                        continue
                    net = self.root(net)
                    if pin in OUTPUT_PINS:
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets or nets[0].startswith("'"):
            return None
        return self.root(nets[0])


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0
        self.netlist = Netlist()

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self):
        item = self.items[self.position]
        self.position += 1
        return item[1]

    def expect(self, value):
        found = self.take()
        if found != value:
            raise ValueError(f"netlist: expected '{value}', found '{found}'")

    def skip_statement(self):
        while self.take() != ";":
            pass

    def bits(self, name, first, last):
        step = 1 if last >= first else -1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def constant(self, literal):
        size, _, value = literal.partition("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)
        else:
            text = format(int(digits), "b")
        width = int(size) if size else len(text)
        text = text.rjust(width, "0")[-width:]
        return ["'" + bit.lower() for bit in text]

    # a net expression: name, name[i], name[a:b], constant or concatenation
    def expression(self):
        value = self.peek()
        if value == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.take() == "}":
                    return nets
        kind = self.items[self.position][0]
        self.take()
        if kind == "number":
            return self.constant(value)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.expect("]")
                return self.bits(value, first, last)
            self.expect("]")
            return [f"{value}[{first}]"]
        netlist = self.netlist
        if value in netlist.widths:
            return [f"{value}[{index}]" for index in netlist.widths[value]]
        return [value]

    def declaration(self, keyword):
        indexes = None
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            self.expect(":")
            last = int(self.take())
            self.expect("]")
            step = 1 if last >= first else -1
            indexes = list(range(first, last + step, step))
        while True:
            name = self.take()
            if indexes is not None:
                self.netlist.widths[name] = indexes
            if keyword in ("input", "output", "inout"):
                self.netlist.ports[name] = keyword
            if self.take() == ";":
                return

    def instance(self, master):
        name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            pins[pin] = nets
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.netlist.instances[name] = (master, pins)

    def read(self):
        netlist = self.netlist
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                netlist.module = self.take()
                self.skip_statement()
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for target, source in zip(left, right):
                    if source.startswith("'"):
                        netlist.instances[f"assign {target}"] = ("constant", {"Z": [target]})
                    else:
                        netlist.join(source, target)
            elif word == "endmodule":
                break
            else:
                self.instance(word)
        netlist.build_graph()
        return netlist


def read_netlist(path):
    with open(path) as handle:
        return Reader(handle.read()).read()


def is_scan_flop(netlist, name):
    pins = netlist.instances[name][1]
    return "SCD" in pins and "CLK" in pins


def clock_root(netlist, net, memo, depth=0):
    """Clock port that drives a net through buffers, inverters and clock gates"""
    if net is None:
        return "unconnected"
    if net in memo:
        return memo[net]
    result = None
    if netlist.ports.get(net) == "input":
        result = net
    drivers = netlist.drivers.get(net, [])
    if result is None and len(drivers) != 1:
        result = "undriven" if not drivers else "multiply driven"
    if result is None and depth < 200:
        instance, _ = drivers[0]
        master = netlist.instances[instance][0]
        kind = cell_kind(master)
        if kind in TRANSPARENT:
            result = clock_root(netlist, netlist.net(instance, TRANSPARENT[kind][0]), memo, depth + 1)
        elif kind in CLOCK_GATES:
            result = clock_root(netlist, netlist.net(instance, CLOCK_GATES[kind][0]), memo, depth + 1)
        else:
            result = f"{master} {instance}"
    memo[net] = result or "too deep"
    return memo[net]


def scan_endpoints(netlist, net, inverted=False, seen=None):
    """Scan inputs and output ports reached from a net through buffers and inverters"""
    seen = set() if seen is None else seen
    if net is None or net in seen:
        return []
    seen.add(net)
    found = []
    for port in netlist.port_at.get(net, []):
        if port.startswith("scan_out["):
            found.append(("port", port, inverted))
    for instance, pin in netlist.loads.get(net, []):
        master = netlist.instances[instance][0]
        kind = cell_kind(master)
        if pin == "SCD" and is_scan_flop(netlist, instance):
            found.append(("flop", instance, inverted))
        elif kind in TRANSPARENT and pin == TRANSPARENT[kind][0]:
            output = netlist.net(instance, TRANSPARENT[kind][1])
            found += scan_endpoints(netlist, output, inverted ^ TRANSPARENT[kind][2], seen)
    return found


def trace_chains(netlist, chains=range(8)):
    """Follow every chain from scan_in[i]; returns (chains, errors)"""
    errors = []
    result = {}
    for port in ("scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in netlist.ports:
            errors.append(f"port {port} is missing from the netlist")
    if errors:
        return result, errors
    memo = {}
    used = {}
    for chain in chains:
        head = f"scan_in[{chain}]"
        tail = f"scan_out[{chain}]"
        if head not in netlist.port_nets("scan_in") or tail not in netlist.port_nets("scan_out"):
            errors.append(f"chain {chain}: port {head} or {tail} is missing")
            continue
        flops = []
        inverted = False
        net = netlist.root(head)
        ended = False
        while not ended:
            endpoints = scan_endpoints(netlist, net, inverted)
            where = f"after {flops[-1]}" if flops else f"at {head}"
            if not endpoints:
                errors.append(f"chain {chain}: broken {where} ({len(flops)} flops), "
                              f"which reaches no scan input and not {tail}")
                break
            if len(endpoints) > 1:
                names = ", ".join(name for _, name, _ in endpoints[:4])
                errors.append(f"chain {chain}: forks {where} into {len(endpoints)} scan inputs ({names})")
                break
            kind, name, inverted = endpoints[0]
            if kind == "port":
                if name != tail:
                    errors.append(f"chain {chain}: ends on {name} instead of {tail}")
                ended = True
                break
            if name in used:
                errors.append(f"chain {chain}: {name} is already on chain {used[name]}")
                break
            used[name] = chain
            flops.append(name)
            outputs = [netlist.net(name, "Q")]
            if netlist.net(name, "Q_N") is not None:
                outputs.append(netlist.net(name, "Q_N"))
            net = outputs[0]
            if outputs[0] is None and len(outputs) > 1:
                net = outputs[1]
                inverted = not inverted
        clocks = {}
        for flop in flops:
            clock = clock_root(netlist, netlist.net(flop, "CLK"), memo)
            clocks.setdefault(clock, []).append(flop)
        result[chain] = {"flops": flops, "inverted": inverted, "complete": ended, "clocks": clocks}
        expected = CHAIN_CLOCKS[chain]
        for clock, members in clocks.items():
            if clock != expected:
                errors.append(f"chain {chain}: {len(members)} flops are clocked from {clock}, "
                              f"not {expected} (first {members[0]})")
    if not errors:
        # Spare flops stay off the chains until an ECO uses them
        left = [name for name in netlist.instances
                if is_scan_flop(netlist, name) and name not in used and not name.startswith("spare_")]
        if left:
            errors.append(f"{len(left)} scan flops are on no chain (first {left[0]})")
    return result, errors
