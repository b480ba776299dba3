import argparse
import gzip
import re

parser = argparse.ArgumentParser(description="Placement seed: each placed instance of a DEF at its lower-left corner in microns, gzipped without a time stamp.")
parser.add_argument("def_file")
parser.add_argument("seed_file")
parser.add_argument("--source", required=True, help="what the DEF is, for the first line")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) \S+[^;]*?\+ PLACED \( (-?\d+) (-?\d+) \)", components)
if not placed:
    raise SystemExit(f"{args.def_file}: no placed instance")

lines = [f"# placement seed written by scripts/place_seed.py from {args.source}"]
lines += [f"{name} {int(x) / units:.3f} {int(y) / units:.3f}" for name, x, y in placed]
with open(args.seed_file, "wb") as raw:
    with gzip.GzipFile(fileobj=raw, mode="wb", mtime=0, filename="") as seed:
        seed.write(("\n".join(lines) + "\n").encode())
print(f"{len(placed)} instances")
