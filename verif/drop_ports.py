#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_ports: no module {top} in {source}")
    end = text.index("endmodule", start.end())
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body = text[header_end:end]

    names = [name.strip() for name in header.split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]

    for port in ports:
        body, count = re.subn(r"^(\s*)(?:output|input|inout)(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no single declaration of {port} in {top}")

    header = ",\n    ".join(kept)
    open(copy, "w").write(text[:start.end()] + header + body + text[end:])
    print(f"drop_ports: {' '.join(sorted(ports))} made internal in {top}")


if __name__ == "__main__":
    main()
