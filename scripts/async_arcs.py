#!/usr/bin/env python3
"""Write the setup arcs of a macro's asynchronous inputs as its constraints bound them.

The macro bounds each asynchronous input (a reset into its synchronizer) by
set_max_delay -ignore_clock_latency. A Liberty setup arc always counts the
clock latency to the capturing register, so a model written with propagated
clocks states these inputs' setup shorter by that latency than the macro's
own bound. The same session writes a second model with ideal clocks, whose
arcs for these inputs count no latency; this script takes each such input's
pin group from that model into the propagated one, with the table templates
it needs. Every other pin stays as written.

Usage: async_arcs.py --sdc SDC --ideal IDEAL.lib MODEL.lib
MODEL.lib is rewritten in place. With --list, the script prints the
asynchronous inputs that the constraints name and stops.
"""

import argparse
import pathlib
import re
import sys

ASYNC = re.compile(r"^\s*set_max_delay\b(?=.*-ignore_clock_latency)(?=.*-from\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\s*\])")
TEMPLATE = re.compile(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}")
TEMPLATE_USE = re.compile(r"\b(rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)")


def fail(message):
    sys.exit(f"async-arcs: {message}")


def async_ports(sdc):
    ports = []
    for line in sdc.read_text().splitlines():
        code = line.split("#", 1)[0]
        match = ASYNC.match(code)
        if match and match.group(1) not in ports:
            ports.append(match.group(1))
    return ports


def pin_group(text, port):
    """Start and end offsets of pin("PORT") { ... } in a Liberty text."""
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(port), text)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    fail(f"pin group of {port} is not closed")


def without_timing(group):
    """A pin group's attributes, its timing groups left out."""
    out = []
    depth = 0
    skipping = False
    for line in group.splitlines():
        stripped = line.strip()
        if not skipping and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            skipping = True
            depth = 0
        if skipping:
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                skipping = False
            continue
        out.append(stripped)
    return out


def setup_tables(group):
    return [kind for kind in re.findall(r"timing_type\s*:\s*(\w+)", group)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--list", action="store_true", help="print the asynchronous inputs and stop")
    parser.add_argument("--ideal", type=pathlib.Path)
    parser.add_argument("model", type=pathlib.Path, nargs="?")
    args = parser.parse_args()

    if not args.sdc.is_file():
        fail(f"{args.sdc} is missing")
    ports = async_ports(args.sdc)
    if not ports:
        fail(f"no input in {args.sdc} is bounded by set_max_delay -ignore_clock_latency")
    if args.list:
        print(" ".join(ports))
        return
    if args.ideal is None or args.model is None:
        fail("--ideal and a model are needed unless --list is given")
    for path in (args.ideal, args.model):
        if not path.is_file():
            fail(f"{path} is missing")

    model = args.model.read_text()
    ideal = args.ideal.read_text()
    model_templates = {name: " ".join(body.split()) for name, body in TEMPLATE.findall(model)}
    ideal_templates = {name: " ".join(body.split()) for name, body in TEMPLATE.findall(ideal)}
    if not model_templates or not ideal_templates:
        fail("no table templates found")

    added = []
    for port in ports:
        span_model = pin_group(model, port)
        span_ideal = pin_group(ideal, port)
        if span_model is None or span_ideal is None:
            fail(f"{port} has no pin group in {'the model' if span_model is None else 'the ideal model'}")
        old = model[span_model[0]:span_model[1]]
        new = ideal[span_ideal[0]:span_ideal[1]]
        if without_timing(old) != without_timing(new):
            fail(f"{port}: the two models differ outside the timing groups")
        kinds_old = sorted(setup_tables(old))
        kinds_new = sorted(setup_tables(new))
        if kinds_old != kinds_new:
            fail(f"{port}: timing groups {kinds_old} in the model, {kinds_new} in the ideal model")
        if not any(kind.startswith("setup_") for kind in kinds_new):
            fail(f"{port}: no setup arc to take over")

        # each template that the new group uses, by an equal one of the model or a copy
        def rename(match):
            name = match.group(2)
            if name not in ideal_templates:
                fail(f"{port}: template {name} is not defined in the ideal model")
            body = ideal_templates[name]
            for model_name, model_body in model_templates.items():
                if model_body == body:
                    return f"{match.group(1)}({model_name})"
            copy = f"{name}_async"
            if copy not in model_templates:
                model_templates[copy] = body
                added.append((copy, body))
            return f"{match.group(1)}({copy})"

        new = TEMPLATE_USE.sub(rename, new)
        model = model[:span_model[0]] + new + model[span_model[1]:]
        print(f"async-arcs: {port}: setup arcs without clock latency, from {args.ideal.name}")

    if added:
        first = TEMPLATE.search(model)
        definitions = "".join(f"  lu_table_template({name}) {{ {body} }}\n" for name, body in added)
        model = model[:first.start()] + definitions.lstrip() + "  " + model[first.start():]

    args.model.write_text(model)
    print(f"async-arcs: {args.model}: {len(ports)} inputs rewritten, {len(added)} templates added")


if __name__ == "__main__":
    main()
