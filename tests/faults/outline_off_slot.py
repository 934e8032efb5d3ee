# deliberate test bug: the placed DEF with a die one site wider than
# the slot allows, or one row taller than a whole number of M8 pitches, as an
# outline picked by hand would leave it
import re
import sys

from built_file import read, replace

source, target, change = sys.argv[1], sys.argv[2], sys.argv[3]
text = read(source)
pattern = re.compile(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", re.M)
found = pattern.search(text)
if not found:
    raise SystemExit(f"{source}: no DIEAREA line")

width, height = int(found.group(1)), int(found.group(2))
if change == "wider":
    width = 150054
elif change == "taller":
    height += 270
else:
    raise SystemExit(f"unknown change {change}")

replace(target, text[:found.start()] + f"DIEAREA ( 0 0 ) ( {width} {height} ) ;" + text[found.end():])
print(f"outline: {target} has a die of {width / 1000:.3f} by {height / 1000:.3f} um")
