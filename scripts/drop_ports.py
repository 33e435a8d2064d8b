#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Copy of a netlist with some outputs turned into wires
# ============================================================================

import argparse
import re
import sys


def drop_ports(text, module, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        raise ValueError("module %s not found" % module)
    header_end = text.index(";", start.end())
    header = text[start.start():header_end + 1]
    body_end = text.index("endmodule", header_end)
    body = text[header_end + 1:body_end]

    for port in ports:
        pattern = re.compile(r"(\(|,)\s*%s\s*(?=,|\))" % re.escape(port))
        if not pattern.search(header):
            raise ValueError("port %s not in the header of %s" % (port, module))
        header = pattern.sub(lambda match: "(" if match.group(1) == "(" else "", header, count=1)
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        if not declaration.search(body):
            raise ValueError("output %s not declared in %s" % (port, module))
        body = declaration.sub(r"\1wire\2", body, count=1)

    # A port dropped from the front leaves "(,"; one from the back leaves ",)"
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*\)", ")", header)
    return text[:start.start()] + header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as source:
            text = drop_ports(source.read(), arguments.module, arguments.port)
    except (OSError, ValueError) as error:
        print("drop_ports: %s" % error, file=sys.stderr)
        return 1
    with open(arguments.output, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
