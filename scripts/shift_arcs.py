#!/usr/bin/env python3
"""Add the shift mode's setup arcs of the scan inputs to a macro's timing model.

The functional constraints cut the setup of the compute chains' scan inputs
(set_false_path -setup -from), so the model written in that mode holds only
their hold arcs. A second model written from the shift mode's constraints in
the same corner has their setup arcs; this script copies each such input's
setup groups into the functional model, with the table templates they need.
Every other group stays as written.

Usage: shift_arcs.py --sdc FUNC_SDC --shift SHIFT.lib MODEL.lib
MODEL.lib is rewritten in place.
"""

import argparse
import pathlib
import re
import sys

from async_arcs import TEMPLATE, TEMPLATE_USE, pin_group, without_timing

CUT = re.compile(r"^\s*set_false_path\s+-setup\s+-from\s+\[get_ports\s+\{([^}]*)\}\s*\]")


def fail(message):
    sys.exit(f"shift-arcs: {message}")


def cut_inputs(sdc):
    ports = []
    for line in sdc.read_text().splitlines():
        match = CUT.match(line.split("#", 1)[0])
        if match:
            ports.extend(name for name in match.group(1).split() if name not in ports)
    return ports


NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def alike(first, second):
    """Two pin groups' attributes, equal but for rounding in the last digits.

    The shift session reads the parasitics from the file that the functional
    session wrote, so pin capacitances can differ in the sixth digit.
    """
    if len(first) != len(second):
        return False
    for line_first, line_second in zip(first, second):
        if NUMBER.sub("#", line_first) != NUMBER.sub("#", line_second):
            return False
        for a, b in zip(NUMBER.findall(line_first), NUMBER.findall(line_second)):
            if abs(float(a) - float(b)) > 1e-4 * max(abs(float(a)), abs(float(b)), 1.0):
                return False
    return True


def timing_groups(group):
    """Each timing group of a pin group, as text with its timing type."""
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", group):
        depth = 0
        for index in range(match.end() - 1, len(group)):
            if group[index] == "{":
                depth += 1
            elif group[index] == "}":
                depth -= 1
                if depth == 0:
                    text = group[match.start():index + 1]
                    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
                    groups.append((kind.group(1) if kind else "", text))
                    break
        else:
            fail("a timing group is not closed")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--shift", type=pathlib.Path, required=True)
    parser.add_argument("model", type=pathlib.Path)
    args = parser.parse_args()

    for path in (args.sdc, args.shift, args.model):
        if not path.is_file():
            fail(f"{path} is missing")
    ports = cut_inputs(args.sdc)
    if not ports:
        fail(f"no input in {args.sdc} has its setup cut by set_false_path -setup -from")

    model = args.model.read_text()
    shift = args.shift.read_text()
    model_templates = {name: " ".join(body.split()) for name, body in TEMPLATE.findall(model)}
    shift_templates = {name: " ".join(body.split()) for name, body in TEMPLATE.findall(shift)}
    if not model_templates or not shift_templates:
        fail("no table templates found")

    added = []
    for port in ports:
        span_model = pin_group(model, port)
        span_shift = pin_group(shift, port)
        if span_model is None or span_shift is None:
            fail(f"{port} has no pin group in {'the model' if span_model is None else 'the shift model'}")
        old = model[span_model[0]:span_model[1]]
        new = shift[span_shift[0]:span_shift[1]]
        if not alike(without_timing(old), without_timing(new)):
            fail(f"{port}: the two models differ outside the timing groups")
        if any(kind.startswith("setup_") for kind, _ in timing_groups(old)):
            fail(f"{port}: the model already has a setup arc")
        setups = [text for kind, text in timing_groups(new) if kind.startswith("setup_")]
        if not setups:
            fail(f"{port}: no setup arc in the shift model")

        # each template that a setup group uses, by an equal one of the model or a copy
        def rename(match):
            name = match.group(2)
            if name not in shift_templates:
                fail(f"{port}: template {name} is not defined in the shift model")
            body = shift_templates[name]
            for model_name, model_body in model_templates.items():
                if model_body == body:
                    return f"{match.group(1)}({model_name})"
            copy = f"{name}_shift"
            if copy not in model_templates:
                model_templates[copy] = body
                added.append((copy, body))
            return f"{match.group(1)}({copy})"

        setups = [TEMPLATE_USE.sub(rename, text) for text in setups]
        closing = old.rstrip().rfind("}")
        merged = old[:closing] + "".join(f"  {text}\n" for text in setups) + old[closing:]
        model = model[:span_model[0]] + merged + model[span_model[1]:]
        print(f"shift-arcs: {port}: {len(setups)} setup groups from {args.shift.name}")

    if added:
        first = TEMPLATE.search(model)
        definitions = "".join(f"  lu_table_template({name}) {{ {body} }}\n" for name, body in added)
        model = model[:first.start()] + definitions.lstrip() + "  " + model[first.start():]

    args.model.write_text(model)
    print(f"shift-arcs: {args.model}: {len(ports)} scan inputs given setup arcs, {len(added)} templates added")


if __name__ == "__main__":
    main()
