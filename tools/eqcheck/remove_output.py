import re
import sys


def remove_outputs(text, top, ports):
    """Turn output ports of the top module into inner wires, keeping their drivers."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_output: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_output: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"remove_output: {port} is not declared as an output of {top}")
    return text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_output.py INPUT OUTPUT TOP PORT..")
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_outputs(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
