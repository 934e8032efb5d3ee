import re

from built_file import read, replace

path = "build/synth/portia_blw.v"

# every RVT cell mapped to its SLVT twin, as if the SLVT Liberty files had stood in for the RVT ones
text, count = re.subn(r"^(\s*\w+_ASAP7_75t_)R(\s)", r"\1SL\2", read(path), flags=re.M)
if count == 0:
    raise SystemExit(f"{path}: no RVT cell found")

replace(path, text)
print(f"slvt library: {count} RVT cells turned SLVT in {path}")
