# Flat netlist reader for the netlist simulations

import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "p2c"}
BUFFER_MASTERS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_MASTERS = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP_MASTERS = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP_MASTERS = re.compile(r"sg13g2_df\w+$")
LOCKUP_MASTERS = re.compile(r"sg13g2_dllrq_\d+$")

INSTANCE = re.compile(r"^[ \t]+([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


class Failure(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins, pin_spans):
        self.master = master
        self.name = name
        self.pins = pins
        self.pin_spans = pin_spans

    def short_name(self):
        return self.name.lstrip("\\")


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        self.instances = {}
        self.driver = {}

        # Read every cell instance with its pin connections
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(1), match.group(2), match.group(3)
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            spans = {}
            body_start = match.start(3)
            for connection in CONNECTION.finditer(body):
                pins[connection.group(1)] = connection.group(2).strip()
                spans[connection.group(1)] = (body_start + connection.start(2), body_start + connection.end(2))
            instance = Instance(master, name.strip(), pins, spans)
            self.instances[instance.short_name()] = instance
        if not self.instances:
            raise Failure(f"no cell instances read from {path}")

        # Index the driver of every net
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (instance, pin)

    def find(self, name):
        if name not in self.instances:
            raise Failure(f"instance {name} not in {self.path}")
        return self.instances[name]

    def trace_through_buffers(self, net):
        """Walk back from a net through buffers; return the driver, the pin and the inversion count."""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise Failure(f"buffer loop at {net}")
            seen.add(net)
            if net not in self.driver:
                return None, None, inversions
            instance, pin = self.driver[net]
            if BUFFER_MASTERS.match(instance.master):
                net = instance.pins.get("A")
            elif INVERTER_MASTERS.match(instance.master):
                inversions += 1
                net = instance.pins.get("A")
            else:
                return instance, pin, inversions


def write_with_edits(netlist, edits, path):
    """Write a copy of the netlist with pin connections replaced; edits are (instance, pin, new net)."""
    spans = []
    for instance, pin, new_net in edits:
        if pin not in instance.pin_spans:
            raise Failure(f"{instance.short_name()} has no pin {pin} to change")
        start, end = instance.pin_spans[pin]
        # Keep the space that ends an escaped name
        if new_net.startswith("\\"):
            new_net += " "
        spans.append((start, end, new_net))
    text = netlist.text
    for start, end, new_net in sorted(spans, reverse=True):
        text = text[:start] + new_net + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)
