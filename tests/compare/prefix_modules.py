# ----------------------------------------------------------------------------
# prefix_modules.py : copy of the RTL with prefixed module names
# ----------------------------------------------------------------------------
import pathlib
import re
import sys

prefix, target = sys.argv[1], pathlib.Path(sys.argv[2])
sources = [pathlib.Path(path) for path in sys.argv[3:]]

# Modules of the RTL, each renamed where it is declared and used
texts = {source: source.read_text() for source in sources}
names = sorted({name for text in texts.values() for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
pattern = re.compile(r"\b(" + "|".join(names) + r")\b")

target.mkdir(parents=True, exist_ok=True)
for source, text in texts.items():
    (target / source.name).write_text(pattern.sub(lambda match: prefix + match.group(1), text))
print(f"prefix_modules: {len(names)} modules of {len(sources)} files renamed with {prefix} in {target}")
