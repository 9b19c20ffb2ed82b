import re
import sys

DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+|RM_IHPSG13_\w+|destage_lane)\s+(\\\S+\s|\w+)(\s*\()", re.M)


# Verilator rejects a cell named like a net, as the clock tree's split buffers
# can be (leaf_split_N driving net leaf_split_N). Such cells get a suffix in
# the simulation copy, and the nets keep their names.
def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    nets = set()
    for match in DECLARATION.finditer(text):
        nets.update(name.strip() for name in match.group(1).split(","))
    cells = {match.group(3).strip() for match in INSTANCE.finditer(text)}
    renamed = []

    def rename(match):
        name = match.group(3).strip()
        if name not in nets:
            return match.group(0)
        new = f"{name}_cell"
        if new in nets or new in cells:
            raise SystemExit(f"rename_cells: {new} is taken in {source}")
        renamed.append(name)
        spacing = " " if name.startswith("\\") else ""
        return f"{match.group(1)}{match.group(2)} {new}{spacing}{match.group(4)}"

    text = INSTANCE.sub(rename, text)
    with open(target, "w") as out:
        out.write(text)
    print(f"rename_cells: {len(renamed)} cells named like nets renamed in {target}")


if __name__ == "__main__":
    main()
