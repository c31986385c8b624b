"""Reading the pins and functions of a Liberty library's cells."""

import gzip
import re
from pathlib import Path

COMMENT = re.compile(r"/\*.*?\*/", re.S)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}]'
                   r'|(\w+)\s*\(\s*([^(){};]*?)\s*\)\s*\{'
                   r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}"\n]*?)\s*;')


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.inputs = []
        self.outputs = []
        self.buses = 0
        self.functions = {}

    def kind(self):
        """'buffer' or 'inverter' for a cell of one input and one output that passes it on, else None."""
        if self.buses or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = self.inputs[0]
        function = self.functions.get(self.outputs[0])
        if function is None:
            return None
        function = re.sub(r"\s+", "", function)
        while function.startswith("(") and function.endswith(")") and balanced(function[1:-1]):
            function = function[1:-1]
        if function == source:
            return "buffer"
        if function in (f"!{source}", f"{source}'", f"!({source})", f"({source})'"):
            return "inverter"
        return None

    def describe(self):
        if self.buses:
            return f"{self.buses} bus" + ("" if self.buses == 1 else "es")
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return f"{counted(self.inputs, 'input')} and {counted(self.outputs, 'output')}"
        function = self.functions.get(self.outputs[0])
        return f"function {function}" if function is not None else "no function"


def counted(items, noun):
    return f"{len(items)} {noun}" + ("" if len(items) == 1 else "s")


def balanced(text):
    depth = 0
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return Path(path).read_text()


def read_cells(paths):
    """Cells of the libraries by name, with the direction of each pin and each output's function."""
    cells = {}
    for path in paths:
        text = read_text(path)
        if "/*" in text:
            text = COMMENT.sub(" ", text)
        groups = []
        found = 0
        # Lines without a brace or a colon hold only tables, and skipping them saves most of the time.
        lines = ((number, line) for number, line in enumerate(text.splitlines(), start=1)
                 if "{" in line or "}" in line or ":" in line)
        for number, match in ((number, match) for number, line in lines for match in TOKEN.finditer(line)):
            token = match.group(0)
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                groups.append((kind, name))
                if kind == "cell" and len(groups) == 2:
                    if name in cells:
                        raise LibertyError(f"cell {name} is described in {cells[name].path} and in {path}")
                    cells[name] = Cell(name, path)
                    found += 1
                elif kind == "bus" and len(groups) == 3 and groups[1][0] == "cell":
                    cells[groups[1][1]].buses += 1
            elif match.group(3):
                if len(groups) != 3 or groups[1][0] != "cell" or groups[2][0] != "pin":
                    continue
                cell, pin = cells[groups[1][1]], groups[2][1]
                attribute, value = match.group(3), match.group(4).strip().strip('"')
                if attribute == "direction":
                    {"input": cell.inputs, "output": cell.outputs}.get(value, []).append(pin)
                elif attribute == "function":
                    cell.functions[pin] = value
            elif token == "}":
                if not groups:
                    raise LibertyError(f"{path} line {number} closes a group that was never opened")
                groups.pop()
            elif token == "{":
                raise LibertyError(f"{path} line {number} opens a group that cannot be read")
        if groups:
            raise LibertyError(f"{path} ends inside {', '.join(f'{kind} {name}'.strip() for kind, name in groups)}")
        if not found:
            raise LibertyError(f"{path} describes no cell")
    return cells
