import re

from built_file import read, replace

path = "build/eco1/handoff/portia_blw.pins"
first, second = "pkt_in_data[5]", "pkt_in_data[4]"

# the two names traded between their rows, as a hand edit of the file would leave them
lines = read(path).splitlines(keepends=True)
rows = {}
for index, line in enumerate(lines):
    name = line.split(maxsplit=1)[0] if line.strip() and not line.startswith("#") else None
    if name in (first, second):
        rows[name] = index
if len(rows) != 2:
    raise SystemExit(f"{path}: rows of {first} and {second} not found")
for name, other in ((first, second), (second, first)):
    lines[rows[name]] = re.sub(r"^\S+", lambda _: other, lines[rows[name]])

replace(path, "".join(lines))
print(f"pin order: {first} and {second} traded rows in {path}")
