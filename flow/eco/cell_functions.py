# ============================================================================
# cell_functions.py  Liberty cell functions as bit-parallel evaluators
# ============================================================================

import gzip
import re


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([^\s\"\)]+)", line)
            if found:
                cell = cells.setdefault(found.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([^\s\"\)]+)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and pin is not None:
                if found.group(1) == "input" and pin not in cell["inputs"]:
                    cell["inputs"].append(pin)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and pin is not None:
                cell["outputs"][pin] = found.group(1)
                continue
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                cell["sequential"] = True
    return cells


# ----------------------------------------------------------------------------
# Function strings
# ----------------------------------------------------------------------------
# Grammar: OR (+ |) below XOR (^) below AND (* & or juxtaposition), then
# prefix ! and postfix '. The result is a Python expression over the pin
# names, with the mask standing for logic 1.
def _tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)


class _Parser:
    def __init__(self, text):
        self.tokens = _tokens(text)
        self.position = 0
        self.pins = []

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        expression = self.parse_or()
        if self.peek() is not None:
            raise ValueError("unparsed function text at %r" % self.peek())
        return expression

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                terms.append(self.parse_unary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                terms.append(self.parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            value = "(mask ^ %s)" % self.parse_unary()
        elif token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "mask"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in self.pins:
                self.pins.append(token)
            value = "v[%r]" % token
        else:
            raise ValueError("unexpected token %r" % token)
        while self.peek() == "'":
            self.take()
            value = "(mask ^ %s)" % value
        return value


def compile_function(text):
    parser = _Parser(text)
    expression = parser.parse()
    return eval("lambda v, mask: " + expression), parser.pins


# ----------------------------------------------------------------------------
# Library of evaluators
# ----------------------------------------------------------------------------
class CellLibrary:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            read_liberty(path, self.cells)
        self.compiled = {}
        if not self.cells:
            raise RuntimeError("no Liberty cells read")

    def is_sequential(self, master):
        cell = self.cells.get(master)
        return cell is not None and cell["sequential"]

    def outputs(self, master):
        """Output pin to (evaluator, input pins), or None for a cell that is not known."""
        if master in self.compiled:
            return self.compiled[master]
        cell = self.cells.get(master)
        if cell is None:
            return None
        result = {}
        for pin, text in cell["outputs"].items():
            if cell["sequential"]:
                continue
            result[pin] = compile_function(text)
        self.compiled[master] = result
        return result

    def unate_single(self, master):
        """'buffer' or 'inverter' for one-input cells, else None."""
        outputs = self.outputs(master)
        if not outputs or len(outputs) != 1:
            return None
        function, pins = next(iter(outputs.values()))
        if len(pins) != 1:
            return None
        mask = 1
        if function({pins[0]: 0}, mask) == 0 and function({pins[0]: 1}, mask) == 1:
            return "buffer"
        if function({pins[0]: 0}, mask) == 1 and function({pins[0]: 1}, mask) == 0:
            return "inverter"
        return None


def self_test():
    function, pins = compile_function("(A1 * A2) + (!B)")
    assert pins == ["A1", "A2", "B"]
    mask = 0b1111
    assert function({"A1": 0b1100, "A2": 0b1010, "B": 0b0110}, mask) == 0b1001
    function, pins = compile_function("(A * !B) + (!A * B)")
    assert function({"A": 0b1100, "B": 0b1010}, mask) == 0b0110
    function, pins = compile_function("A' B + C")
    assert function({"A": 0b1100, "B": 0b1010, "C": 0b0001}, mask) == 0b0011
    for text in ("(A * B", "A + * B"):
        try:
            compile_function(text)
        except (ValueError, SyntaxError):
            continue
        raise AssertionError("accepted %r" % text)
    return True


if __name__ == "__main__":
    print("cell_functions self-test", "passed" if self_test() else "failed")
