import sys

# SCALED PARASITICS
# Sign-off times the slow corner with 1.12 times the extracted capacitance and
# the fast corner with 0.88 times it. Capacitances in the D_NET totals and in
# the CAP sections are scaled; resistances are kept.
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            if fields[0] == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
            section = fields[0]
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.write(line)
