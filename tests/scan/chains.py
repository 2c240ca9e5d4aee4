import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out", "rd_out",
               "scan_out", "st_tree_done", "st_pass_done", "sc_valid", "sc_doc", "sc_score", "sc_error"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
LINK_CELL = re.compile(r"(BUF|HB\dx|INV)")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        if ");" not in text:
            return
        for statement in text.split(");", 1)[1].split(";"):
            statement = statement.strip()
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=")
                self.alias[right.strip()] = left.strip()
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name, connections = match.groups()
            self.cells[name] = cell
            pins = {}
            for pin, net in PIN.findall(connections):
                bus = net.startswith("{") or cell == "score_cluster" and pin.startswith("scan")
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    key = f"{pin}[{index}]" if bus else pin
                    pins[key] = bit
                    if pin not in OUTPUT_PINS and bit:
                        self.loads.setdefault(bit, []).append((name, key))
            self.pins[name] = pins

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if cell.startswith("SDF") and "SI" in self.pins[name]]


def next_hops(netlist, net):
    """Scan loads reached from net through buffers and inverters, with their inversion."""
    frontier = [(net, 0)]
    found = []
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        port = netlist.alias.get(current, current)
        if re.fullmatch(r"scan_out\[\d+\]", port):
            found.append((("port", int(port[9:-1])), inverted))
        for inst, pin in netlist.loads.get(current, []):
            cell = netlist.cells[inst]
            if pin == "SI":
                found.append((("flop", inst), inverted))
            elif cell == "score_cluster" and pin.startswith("scan_in["):
                found.append((("cluster", inst, int(pin[8:-1])), inverted))
            elif LINK_CELL.match(cell) and pin == "A":
                frontier.append((netlist.pins[inst]["Y"], inverted ^ cell.startswith("INV")))
    return found


def trace(netlist, chains, clusters=None):
    """Walk each chain from scan_in[i]; the cluster chains count with the lengths traced in the cluster."""
    results = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        own = 0
        length = 0
        inverted = 0
        through = []
        fault = None
        members = set()
        while fault is None:
            hops = next_hops(netlist, net)
            if len(hops) != 1:
                fault = f"{len(hops) or 'no'} scan loads on net {net}"
                break
            hop, flips = hops[0]
            inverted ^= flips
            if hop[0] == "port":
                if hop[1] != chain:
                    fault = f"ends at scan_out[{hop[1]}]"
                break
            if hop[0] == "flop":
                members.add(hop[1])
                own += 1
                length += 1
                inverted ^= 1
                net = netlist.pins[hop[1]].get("QN")
            else:
                inst, inner = hop[1], hop[2]
                if clusters is None or clusters[inner]["length"] < 0:
                    fault = f"enters {inst} chain {inner}, which has no trace"
                    break
                length += clusters[inner]["length"]
                inverted ^= clusters[inner]["invert"]
                through.append((inst, inner))
                net = netlist.pins[inst][f"scan_out[{inner}]"]
            if own > len(netlist.cells):
                fault = "loops"
        results.append({"chain": chain, "length": -1 if fault else length, "invert": inverted,
                        "own": own, "through": through, "fault": fault, "members": members})
    return results
