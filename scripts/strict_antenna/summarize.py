import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

report_path, top_cell, summary_path = sys.argv[1:4]

# JUDGED VALUES
# The strict deck forces has_diode to 0, so Ant.e and Ant.f never fire, and
# each layer's ratio reads 0 on a net that reaches a diffusion at that layer.
# Ant.b_<metal> is judged on the cumulative metal ratio up to that metal
# (m1_ratio for Metal1, then sum_m1_m2 to sum_m1_tm2), and Ant.d_<via> on the
# cumulative via ratio (sum_v1 to sum_v1_tv2). Ant.a and Ant.c come from
# antenna_check, which puts the poly or contact ratio in the field "ratio".
# Ant.g to Ant.i are shapes without a ratio.
metals = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
          ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"),
          ("TopMetal2", "sum_m1_tm2")]
vias = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]
judged = {"Ant.a": "ratio", "Ant.c": "ratio"}
judged.update({"Ant.b_" + name: field for name, field in metals})
judged.update({"Ant.d_" + name: field for name, field in vias})
without_ratio = ["Ant.g", "Ant.h", "Ant.i"]
with_diode = ["Ant.e_" + name for name, _ in metals] + ["Ant.f_" + name for name, _ in vias]
expected = list(judged) + without_ratio + with_diode

# A ratio up to 220 against the limit of 200 may stand, and every other ratio
# rule gets the same tenth over its limit.
margin = 1.1

errors = []
items = []
limits = {}
try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    root = None
    errors.append(f"report {report_path} cannot be read: {error}")

# CATEGORIES
if root is not None:
    if (root.findtext("top-cell") or "") != top_cell:
        errors.append(f"report is for cell '{root.findtext('top-cell')}', not {top_cell}")
    declared = {}
    for category in root.iter("category"):
        declared[category.findtext("name", "").strip("'")] = category.findtext("description", "")
    for rule in expected:
        if rule not in declared:
            errors.append(f"report lacks rule {rule}, so the deck did not run to its end")
    for rule in judged:
        match = re.search(r"[:=] ([0-9.]+?)\.?$", declared.get(rule, ""))
        if match:
            limits[rule] = float(match.group(1))
        elif rule in declared:
            errors.append(f"rule {rule} states no limit: {declared[rule]}")

# ITEMS
number = r"-?[0-9.]+(?:e[-+]?[0-9]+)?"
if root is not None:
    all_items = root.findall("./items/item")
    for index, item in enumerate(all_items, 1):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = {}
        shape = None
        for value in item.findall("./values/value"):
            text = value.text or ""
            field = re.fullmatch(rf"\[#(\w+)\] (?:float|int): ({number})", text)
            geometry = re.fullmatch(r"(?:polygon|box): \(([-0-9.,;/]+)\)", text)
            if field:
                values[field.group(1)] = float(field.group(2))
            elif geometry and shape is None:
                shape = geometry.group(1)
            else:
                errors.append(f"item {index} ({rule}): value not understood: {text}")
        if rule not in expected:
            errors.append(f"item {index}: unknown rule '{rule}'")
            continue
        if not cell or shape is None:
            errors.append(f"item {index} ({rule}): no cell or no shape")
            continue
        points = [float(coordinate) for coordinate in re.split(r"[,;/]", shape)]
        x_values, y_values = points[0::2], points[1::2]
        location = ((min(x_values) + max(x_values)) / 2, (min(y_values) + max(y_values)) / 2)
        ratio = None
        if rule in judged:
            if judged[rule] not in values:
                errors.append(f"item {index} ({rule}) in {cell}: ratio field {judged[rule]} is missing")
                continue
            ratio = values[judged[rule]]
            status = "OVER" if ratio > limits.get(rule, 0) * margin else "standing"
        elif rule in with_diode:
            errors.append(f"item {index} ({rule}) in {cell}: the deck still counts diodes on the whole net")
            continue
        else:
            status = "OVER"
        items.append({"rule": rule, "cell": cell, "ratio": ratio, "status": status,
                      "location": location, "shape": (cell, shape)})

# SUMMARY
over = [item for item in items if item["status"] == "OVER"]
over_shapes = {item["shape"] for item in over}
lines = [f"report: {report_path}", f"top cell: {top_cell}",
         f"items: {len(items)} judged, {len(over)} over the allowance, {len(errors)} unreadable",
         f"shapes reported: {len({item['shape'] for item in items})}, over the allowance: {len(over_shapes)}",
         "locations are centres of the reported shapes, in the coordinates of the cell named", ""]

lines += ["ITEMS PER RULE", f"{'rule':<18}{'limit':>8}{'allowed':>9}{'items':>7}{'over':>6}  judged value"]
per_rule = Counter(item["rule"] for item in items)
over_rule = Counter(item["rule"] for item in over)
for rule in expected:
    if rule in judged:
        limit = limits.get(rule)
        limit_text = f"{limit:8.0f}{limit * margin:9.0f}" if limit is not None else f"{'?':>8}{'?':>9}"
        lines.append(f"{rule:<18}{limit_text}{per_rule[rule]:7d}{over_rule[rule]:6d}  {judged[rule]}")
    elif per_rule[rule]:
        lines.append(f"{rule:<18}{'':>8}{'':>9}{per_rule[rule]:7d}{over_rule[rule]:6d}  no ratio, every item fails")
lines.append("")

lines += ["ITEMS PER CELL", f"{'cell':<24}{'items':>7}{'over':>6}"]
per_cell = Counter(item["cell"] for item in items)
over_cell = Counter(item["cell"] for item in over)
for cell in sorted(per_cell):
    lines.append(f"{cell:<24}{per_cell[cell]:7d}{over_cell[cell]:6d}")
lines.append("")

lines += ["WORST PER RULE", f"{'rule':<18}{'ratio':>10}  {'cell':<24}location"]
worst = defaultdict(lambda: None)
for item in items:
    if item["ratio"] is not None and (worst[item["rule"]] is None or item["ratio"] > worst[item["rule"]]["ratio"]):
        worst[item["rule"]] = item
for rule in judged:
    if worst[rule] is not None:
        item = worst[rule]
        lines.append(f"{rule:<18}{item['ratio']:10.2f}  {item['cell']:<24}({item['location'][0]:.3f}, {item['location'][1]:.3f})")
lines.append("")

lines += ["ITEMS", f"{'status':<10}{'rule':<18}{'ratio':>10}  {'cell':<24}location"]
for item in sorted(items, key=lambda item: (item["rule"], -(item["ratio"] or float("inf")))):
    ratio_text = f"{item['ratio']:10.2f}" if item["ratio"] is not None else f"{'no ratio':>10}"
    lines.append(f"{item['status']:<10}{item['rule']:<18}{ratio_text}  {item['cell']:<24}"
                 f"({item['location'][0]:.3f}, {item['location'][1]:.3f})")
lines.append("")

if errors:
    lines += ["UNREADABLE"] + errors + ["", f"VERDICT: ERROR, {len(errors)} problems reading the report"]
    exit_status = 4
elif over:
    lines.append(f"VERDICT: FAIL, {len(over)} items over the allowance")
    exit_status = 3
else:
    lines.append(f"VERDICT: PASS, {len(items)} items standing within the allowance")
    exit_status = 0

with open(summary_path, "a") as summary:
    summary.write("\n".join(lines) + "\n")
sys.exit(exit_status)
