# ============================================================================
# netlist.py  Gate netlist of a database, traced and simulated
# ============================================================================

import random
import re
import zlib


def base_name(name):
    """Register name as written in the RTL: no escapes, no Yosys cell suffix."""
    return re.sub(r"\$.*$", "", name.replace("\\", ""))


def instance_xy(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, block, library):
        self.block = block
        self.library = library
        self.dbu = block.getDbUnitsPerMicron()
        self.driver = {}
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    self.driver[net.getName()] = iterm

    def net_driver(self, net):
        return self.driver.get(net.getName())

    def is_register(self, inst):
        return self.library.is_sequential(inst.getMaster().getName())

    def is_combinational(self, inst):
        master = inst.getMaster()
        if master.isBlock() or self.library.is_sequential(master.getName()):
            return False
        outputs = self.library.outputs(master.getName())
        return bool(outputs)

    def loads(self, net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    def trace_back(self, net):
        """Walk back through buffers and inverters: (driver iterm or None, inversions, nets passed)."""
        inversions = 0
        passed = [net]
        while True:
            iterm = self.net_driver(net)
            if iterm is None:
                return None, inversions, passed
            kind = self.library.unate_single(iterm.getInst().getMaster().getName())
            if kind is None:
                return iterm, inversions, passed
            inputs = [term for term in iterm.getInst().getITerms()
                      if term.isInputSignal() and term.getNet() is not None]
            if len(inputs) != 1:
                return iterm, inversions, passed
            if kind == "inverter":
                inversions += 1
            net = inputs[0].getNet()
            passed.append(net)

    def input_cone(self, seed_nets):
        """Combinational cells in the fan-in of the seed nets, up to registers, macros and ports."""
        cells = {}
        pending = list(seed_nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            iterm = self.net_driver(net)
            if iterm is None:
                continue
            inst = iterm.getInst()
            if inst.getName() in cells or not self.is_combinational(inst):
                continue
            cells[inst.getName()] = inst
            for term in inst.getITerms():
                if term.isInputSignal() and term.getNet() is not None:
                    pending.append(term.getNet())
        return cells

    # ------------------------------------------------------------------------
    # Bit-parallel simulation
    # ------------------------------------------------------------------------
    # Every net outside the cone (register outputs, macro outputs, ports) is
    # a free random word; tie cells give constants. Register outputs named QN
    # carry the complement of the register's value.
    def simulate(self, cells, width, seed, values=None, pin_values=None):
        mask = (1 << width) - 1

        # Each free source draws from a generator seeded by its own name, so
        # that two netlists that share a register or a port see the same word.
        def draw(name):
            return random.Random(seed * 1000003 + zlib.crc32(name.encode())).getrandbits(width)

        state = {}
        signature = {}

        def register_value(inst):
            name = inst.getName()
            if name not in state:
                state[name] = values[name] if values and name in values else draw(name)
            return state[name]

        def net_value(net):
            name = net.getName()
            if name in signature:
                return signature[name]
            iterm = self.net_driver(net)
            if iterm is None:
                value = 0
            elif iterm.getInst().getName() in cells:
                raise RuntimeError("cell %s is out of order" % iterm.getInst().getName())
            elif self.is_register(iterm.getInst()):
                value = register_value(iterm.getInst())
                if iterm.getMTerm().getName().endswith("N"):
                    value ^= mask
            else:
                outputs = self.library.outputs(iterm.getInst().getMaster().getName())
                pin = iterm.getMTerm().getName()
                if outputs and pin in outputs and not outputs[pin][1]:
                    value = outputs[pin][0]({}, mask)
                else:
                    value = draw(iterm.getInst().getName() + "/" + pin)
            signature[name] = value
            return value

        for inst in self.order(cells):
            outputs = self.library.outputs(inst.getMaster().getName())
            inputs = {}
            for term in inst.getITerms():
                if term.isInputSignal():
                    net = term.getNet()
                    pin = term.getMTerm().getName()
                    if pin_values and (inst.getName(), pin) in pin_values:
                        inputs[pin] = pin_values[(inst.getName(), pin)]
                    else:
                        inputs[pin] = net_value(net) if net is not None else 0
            for term in inst.getITerms():
                if term.isOutputSignal() and term.getNet() is not None:
                    function, pins = outputs[term.getMTerm().getName()]
                    signature[term.getNet().getName()] = function(inputs, mask)
        return signature, state, mask

    def evaluate(self, master, pin_values, mask, output=None):
        outputs = self.library.outputs(master)
        if output is None:
            output = next(iter(outputs))
        function, pins = outputs[output]
        return function(pin_values, mask)

    def order(self, cells):
        """Cells in topological order; a combinational loop is an error."""
        placed = set()
        result = []
        visiting = set()
        for name in sorted(cells):
            stack = [(name, False)]
            while stack:
                current, expanded = stack.pop()
                if current in placed:
                    continue
                if expanded:
                    visiting.discard(current)
                    placed.add(current)
                    result.append(cells[current])
                    continue
                if current in visiting:
                    raise RuntimeError("combinational loop through %s" % current)
                visiting.add(current)
                stack.append((current, True))
                for term in cells[current].getITerms():
                    if not term.isInputSignal() or term.getNet() is None:
                        continue
                    iterm = self.net_driver(term.getNet())
                    if iterm is not None and iterm.getInst().getName() in cells \
                            and iterm.getInst().getName() not in placed:
                        stack.append((iterm.getInst().getName(), False))
        return result
