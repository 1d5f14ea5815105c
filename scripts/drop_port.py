#!/usr/bin/env python3
"""Copy a flat gate netlist with output ports taken off its top module.

The ports stay as wires of the same width, so the cells that drove them keep
their connections. Used to compare a netlist with stitched scan chains against
RTL whose scan outputs are removed as well.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b", text)
    if not start:
        sys.exit(f"drop_port: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", start.end())
    body = text[start.start():end]

    for port in args.port:
        header_end = body.find(";")
        header = body[:header_end]
        new_header, count = re.subn(r"(\(|,)\s*\\?" + re.escape(port) + r"\s*(?=,|\))", r"\1", header)
        if count != 1:
            sys.exit(f"drop_port: port {port} not found in the port list of {args.top}")
        new_header = re.sub(r"\(\s*,", "(", new_header)
        new_header = re.sub(r",\s*\)", ")", new_header)
        body = new_header + body[header_end:]

        declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?\\?" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda m: "wire " + (m.group(1) or "") + port + ";", body)
        if count != 1:
            sys.exit(f"drop_port: no output declaration of {port} in {args.top}")

    with open(args.output, "w") as out:
        out.write(text[:start.start()] + body + text[end:])


if __name__ == "__main__":
    main()
