import re
import sys

RAM_MASTER = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.M)

# MACRO NUMBERS
# As in MBIST_STATUS, where macro k has fail bit 3 + k: 0 sort RAM A, 1 sort
# RAM B, 2 log RAM, and 3 + 4L + r for parity RAM r of lane L.
TOP_NAMES = [("u_ram_a", 0), ("u_ram_b", 1), ("u_log_ram", 2)]
LANE_RAM = re.compile(r"u_ram(\d)\b")
LANES = 4
STUCK_BIT = 5


def rams(path):
    with open(path) as handle:
        return RAM_MASTER.findall(handle.read())


def reference(name):
    return f"{name} " if name.startswith("\\") else name


def main():
    lane_netlist, top_netlist, output = sys.argv[1:4]
    paths = {}

    for master, name in rams(top_netlist):
        numbers = [number for key, number in TOP_NAMES if key in name]
        if len(numbers) != 1:
            raise SystemExit(f"ram_faults: cannot number top RAM {name} ({master})")
        paths[numbers[0]] = f"dut.{reference(name)}"

    lane_rams = rams(lane_netlist)
    for master, name in lane_rams:
        match = LANE_RAM.search(name)
        if not match or not master.startswith("RM_IHPSG13_2P"):
            raise SystemExit(f"ram_faults: cannot number lane RAM {name} ({master})")
        for lane in range(LANES):
            paths[3 + 4 * lane + int(match.group(1))] = f"dut.u_lane{lane}.{reference(name)}"

    if sorted(paths) != list(range(3 + 4 * LANES)) or len(lane_rams) != 4:
        raise SystemExit(f"ram_faults: found macros {sorted(paths)}, expected 0 to {2 + 4 * LANES}")

    with open(output, "w") as out:
        out.write("task automatic inject_fault(input int macro, input bit value);\n")
        out.write("  case (macro)\n")
        for number in sorted(paths):
            pin = f"{paths[number]}.A_DOUT[{STUCK_BIT}]"
            out.write(f"    {number}: if (value) force {pin} = 1'b1; else force {pin} = 1'b0;\n")
        out.write('    default: fail($sformatf("no RAM macro %0d", macro));\n')
        out.write("  endcase\n")
        out.write(f'  $display("fault: macro %0d A_DOUT[{STUCK_BIT}] stuck at %0d", macro, value);\n')
        out.write("endtask\n")


if __name__ == "__main__":
    main()
