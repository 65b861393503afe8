"""Logic functions of the kit's combinational cells, read from Liberty."""

import gzip
import re


def read_functions(paths):
    functions = {}
    token = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\bpin\s*\(\s*\"?(\w+)\"?\s*\)|\n\s*function\s*:\s*\"([^\"]+)\"")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in token.finditer(text):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(3)
    return functions


def compile_function(expression):
    """A Liberty function as a Python expression over integers used as bit vectors."""
    python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", python)
    return compile(python.strip(), expression, "eval")
