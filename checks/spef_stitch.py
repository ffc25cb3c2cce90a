"""One SPEF of the flat design from the top's SPEF and the partition's, placed on each instance.

The top is extracted with each partition as an abstract, and the partition alone, so a net that
crosses a partition's pin has its wires in two files: the top's part ends on the instance's pin,
and the partition's part on its port. Read side by side (read_spef -path for each instance), the
timer attaches one part to the net and leaves the loads of the other without wires. Here the two
parts of each such net become one net, joined at the pin by an internal node, and every other
net of the partition is written on each instance under the instance's path.
"""
import re
from pathlib import Path

from common import fail

SETTINGS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
HEADER = SETTINGS + ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW")
# Internal node numbers of a net that joins both levels: the top's own stay below SPAN, the
# partition's part on the k-th instance gets (k + 1) * SPAN added, and the joints at the pins
# are numbered from JOINTS.
SPAN = 10_000_000
REFERENCE = re.compile(r"\*(\d+)(?::(\S+))?$")


class Head:
    """Settings, name map and ports of a SPEF, read up to its first net."""

    def __init__(self, path):
        self.path = Path(path)
        self.lines = []
        self.settings = {}
        self.names = {}
        self.ports = []
        section = None
        with self.path.open() as spef:
            for number, line in enumerate(spef, 1):
                text = line.strip()
                if not text or text.startswith("//"):
                    continue
                if text.startswith("*D_NET"):
                    break
                word = text.split()[0]
                if word in HEADER:
                    self.lines.append(text)
                    if word in SETTINGS:
                        self.settings[word] = text.split(None, 1)[1]
                elif text in ("*NAME_MAP", "*PORTS"):
                    section = text
                elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+ \S+", text):
                    index, name = text.split()
                    self.names[int(index[1:])] = name
                elif section == "*PORTS" and re.fullmatch(r"\S+ [IOB]( .*)?", text):
                    self.ports.append(text)
                else:
                    fail(f"{path}:{number}: unparsed line: {text}")
        missing = [word for word in SETTINGS if word not in self.settings]
        if missing:
            fail(f"{path}: no {', '.join(missing)}")


def nets(path):
    """Each net as its header line and the lines of its *CONN, *CAP and *RES sections."""
    net = None
    section = None
    with Path(path).open() as spef:
        for number, line in enumerate(spef, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("*D_NET"):
                if net is not None:
                    fail(f"{path}:{number}: a net begins before the last one ended")
                fields = text.split()
                if len(fields) != 3 or not REFERENCE.match(fields[1]) or ":" in fields[1]:
                    fail(f"{path}:{number}: unparsed net header: {text}")
                net = {"name": fields[1], "cap": float(fields[2]), "*CONN": [], "*CAP": [], "*RES": []}
                section = None
            elif net is None:
                continue
            elif text in ("*CONN", "*CAP", "*RES"):
                section = text
            elif text == "*END":
                yield net
                net = None
            elif section is None:
                fail(f"{path}:{number}: unparsed line in a net: {text}")
            else:
                net[section].append((number, text))
    if net is not None:
        fail(f"{path}: the last net has no *END")


def connection(path, number, text):
    """The pin or port of a *CONN line, whether it is a port, and the rest of the line."""
    fields = text.split()
    if len(fields) < 3 or fields[0] not in ("*P", "*I") or fields[2] not in ("I", "O", "B"):
        fail(f"{path}:{number}: unparsed connection: {text}")
    return fields[1], fields[0] == "*P", fields[2:]


def element(path, number, text, section):
    """The nodes and value of a *CAP or *RES line."""
    fields = text.split()
    if section == "*RES" and len(fields) != 4 or section == "*CAP" and len(fields) not in (3, 4):
        fail(f"{path}:{number}: unparsed {section[1:].lower()} line: {text}")
    try:
        float(fields[-1])
    except ValueError:
        fail(f"{path}:{number}: unparsed value: {text}")
    return fields[1:-1], fields[-1]


class Top:
    """The top's names, and for each partition pin on a net the top's net that reaches it."""

    def __init__(self, path, instances):
        self.head = Head(path)
        self.instances = set(instances)
        self.pin_net = {}
        self.joined = {}
        for net in nets(path):
            name = self.expand_name(net["name"])
            for number, text in net["*CONN"]:
                node, is_port, _ = connection(path, number, text)
                if is_port:
                    continue
                place, pin = self.reference(node)
                if place in self.instances:
                    if (place, pin) in self.pin_net:
                        fail(f"{path}:{number}: {place}:{pin} is on two nets")
                    self.pin_net[(place, pin)] = name
                    self.joined.setdefault(name, []).append((place, pin))
            for section in ("*CAP", "*RES"):
                for number, text in net[section]:
                    for node in element(path, number, text, section)[0]:
                        if node.startswith("*"):
                            match = REFERENCE.match(node)
                            if match and match.group(2) and match.group(2).isdigit() \
                                    and int(match.group(2)) >= SPAN:
                                fail(f"{path}:{number}: internal node {node} numbered beyond {SPAN}")

    def reference(self, node):
        match = REFERENCE.match(node)
        if not match or int(match.group(1)) not in self.head.names:
            fail(f"{self.head.path}: unknown reference {node}")
        return self.head.names[int(match.group(1))], match.group(2)

    def expand_name(self, token):
        name, suffix = self.reference(token)
        if suffix is not None:
            fail(f"{self.head.path}: net name {token} has a node suffix")
        return name


class Partition:
    """The partition's names, and each port's net, held whole so that it can join the top's."""

    def __init__(self, path):
        self.head = Head(path)
        self.port_net = {}
        self.port_nets = {}
        self.net_port = {}
        self.port_names = {line.split()[0] for line in self.head.ports}
        for net in nets(path):
            ports = [connection(path, number, text)[0] for number, text in net["*CONN"]
                     if connection(path, number, text)[1]]
            if len(ports) > 1:
                fail(f"{path}: net {net['name']} joins the ports {ports}, which this stitch can't place")
            if ports:
                if ports[0] not in self.port_names:
                    fail(f"{path}: net {net['name']} ends on {ports[0]}, which is not a port")
                self.port_net[ports[0]] = net["name"]
                self.port_nets[net["name"]] = net
                self.net_port[net["name"]] = ports[0]


def stitch(top_path, port_path, instances, out_path):
    """Write the flat SPEF and return counts of what was joined."""
    top = Top(top_path, instances)
    port = Partition(port_path)
    for key in SETTINGS:
        if top.head.settings[key] != port.head.settings[key]:
            fail(f"{key} differs: {top.head.settings[key]} in {top_path}, {port.head.settings[key]} in {port_path}")
    places = list(instances)
    joints = {}
    for place, pin in sorted(top.pin_net):
        if pin not in port.port_names:
            fail(f"{top_path}: {place}:{pin} is no port of {port_path}")
        joints[(place, pin)] = f"{top.pin_net[(place, pin)]}:{SPAN * (len(places) + 1) + len(joints)}"
    # partition ports that no top net reaches keep their part under the instance's path
    for place in places:
        for pin in port.port_net:
            if (place, pin) not in joints:
                own = f"{place}/{port.head.names[int(port.port_net[pin][1:])]}"
                joints[(place, pin)] = f"{own}:{SPAN * (len(places) + 1)}"

    def top_node(node):
        if not node.startswith("*"):
            return node
        name, suffix = top.reference(node)
        if name in top.instances:
            if (name, suffix) not in joints:
                fail(f"{top_path}: node {node} is on a partition pin that no net reaches")
            return joints[(name, suffix)]
        return name if suffix is None else f"{name}:{suffix}"

    def port_node(place, node):
        k = places.index(place)
        if not node.startswith("*"):
            if node not in port.port_names:
                fail(f"{port_path}: node {node} is neither a reference nor a port")
            return joints[(place, node)]
        match = REFERENCE.match(node)
        if not match or int(match.group(1)) not in port.head.names:
            fail(f"{port_path}: unknown reference {node}")
        name, suffix = port.head.names[int(match.group(1))], match.group(2)
        net = f"*{match.group(1)}"
        if net in port.port_nets and suffix is not None:
            port_name = port.net_port[net]
            if (place, port_name) in top.pin_net:
                if not suffix.isdigit() or int(suffix) >= SPAN:
                    fail(f"{port_path}: internal node {node} is not numbered below {SPAN}")
                return f"{top.pin_net[(place, port_name)]}:{(k + 1) * SPAN + int(suffix)}"
        return f"{place}/{name}" if suffix is None else f"{place}/{name}:{suffix}"

    def connections(lines, path, mapper):
        out = []
        for number, text in lines:
            node, is_port, rest = connection(path, number, text)
            out.append(" ".join([("*P" if is_port else "*I"), mapper(node)] + rest))
        return out

    def elements(lines, path, section, mapper):
        out = []
        for number, text in lines:
            nodes, value = element(path, number, text, section)
            out.append(" ".join([mapper(node) for node in nodes] + [value]))
        return out

    def write_net(spef, name, cap, conn, caps, ress):
        spef.write(f"*D_NET {name} {cap:.9g}\n*CONN\n")
        spef.writelines(line + "\n" for line in conn)
        spef.write("*CAP\n")
        spef.writelines(f"{k} {line}\n" for k, line in enumerate(caps, 1))
        spef.write("*RES\n")
        spef.writelines(f"{k} {line}\n" for k, line in enumerate(ress, 1))
        spef.write("*END\n\n")

    counts = {"joined_pins": 0, "top_nets": 0, "partition_nets": 0, "unreached_ports": 0}
    out_path = Path(out_path)
    temporary = out_path.with_suffix(".partial")
    with temporary.open("w") as spef:
        for line in top.head.lines:
            spef.write(line + "\n")
        spef.write("\n*PORTS\n")
        spef.writelines(line + "\n" for line in top.head.ports)
        spef.write("\n")
        for net in nets(top_path):
            name = top.expand_name(net["name"])
            conn = []
            for number, text in net["*CONN"]:
                node, is_port, rest = connection(top_path, number, text)
                if not is_port and top.reference(node)[0] in top.instances:
                    continue
                conn.append(" ".join([("*P" if is_port else "*I"), top_node(node)] + rest))
            caps = elements(net["*CAP"], top_path, "*CAP", top_node)
            ress = elements(net["*RES"], top_path, "*RES", top_node)
            cap = net["cap"]
            for place, pin in top.joined.get(name, []):
                part = port.port_nets[port.port_net[pin]] if pin in port.port_net else None
                counts["joined_pins"] += 1
                if part is None:
                    continue

                def mapper(node, place=place):
                    return port_node(place, node)
                conn += [line for line in connections(part["*CONN"], port_path, mapper)
                         if not line.startswith("*P ")]
                caps += elements(part["*CAP"], port_path, "*CAP", mapper)
                ress += elements(part["*RES"], port_path, "*RES", mapper)
                cap += part["cap"]
            write_net(spef, name, cap, conn, caps, ress)
            counts["top_nets"] += 1
        for place in places:
            def mapper(node, place=place):
                return port_node(place, node)
            for net in nets(port_path):
                ports = [text for _, text in net["*CONN"] if text.startswith("*P ")]
                if ports and (place, ports[0].split()[1]) in top.pin_net:
                    continue
                name = port.head.names[int(net["name"][1:])]
                conn = [line for line in connections(net["*CONN"], port_path, mapper) if not line.startswith("*P ")]
                counts["unreached_ports"] += bool(ports)
                write_net(spef, f"{place}/{name}", net["cap"], conn,
                          elements(net["*CAP"], port_path, "*CAP", mapper),
                          elements(net["*RES"], port_path, "*RES", mapper))
                counts["partition_nets"] += 1
    temporary.replace(out_path)
    return counts
