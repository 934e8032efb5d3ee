import re
import sys

from built_file import read, replace

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/asap7/portia_blw/base/6_final.def"
text = read(path)
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)

# every LVT and RVT logic cell turned SLVT; taps, decap and fill keep theirs
pattern = re.compile(r"^(\s*-\s+\S+\s+(?!DECAP|FILLER|TAPCELL)\w+?_ASAP7_75t_)(?:L|R)(\s)", re.M)
components, count = pattern.subn(r"\1SL\2", text[start:end])
if count == 0:
    raise SystemExit(f"{path}: no LVT or RVT logic cell found")

replace(path, text[:start] + components + text[end:])
print(f"leaky cells: {count} LVT and RVT cells turned SLVT in {path}")
