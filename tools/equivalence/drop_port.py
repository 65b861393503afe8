#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# the port leaves the module's port list and its declaration becomes a wire,
# so whatever drove it stays in the netlist unread
def drop_port(text, module, port):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop port: no module {module}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop port: {module} has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    end = text.index("endmodule", header.start())
    body = text[header.start():end]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    if len(declaration.findall(body)) != 1:
        sys.exit(f"drop port: {module} does not declare the output {port} once")
    body = declaration.sub(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body)
    return text[:header.start()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = drop_port(Path(arguments.netlist).read_text(), arguments.module, arguments.port)
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
