import re

CLASSES = ("register", "clock", "hold", "repair", "logic")

REPAIR_PREFIXES = ("rebuffer", "split", "load_slew", "input", "output", "port_buffer", "wire", "max_cap", "max_length")


def threshold(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        return None
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]


def is_physical(master):
    return re.match(r"^(TAPCELL|FILLER|FILLCELL|DECAP)", master) is not None


def cell_class(name, master):
    # physical cells and macros have no class of their own
    if is_physical(master) or master.startswith("fakeram"):
        return None
    if name.startswith("hold"):
        return "hold"
    if master.startswith("ICG") or name.startswith(("clkbuf_", "sram_clkbuf_")):
        return "clock"
    if master.startswith(("SDF", "DFF")):
        return "register"
    if name.startswith(REPAIR_PREFIXES) and master.startswith(("BUF", "INV", "HB")):
        return "repair"
    return "logic"
