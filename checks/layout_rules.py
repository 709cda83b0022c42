import sys

import pya as db

# RULES
# Layer numbers are the flow's GDS map. The spacing of M1 to M3 and of M8
# and M9 depends on the lengths of the two facing edges, which the flow's
# KLayout deck does not tell apart: its M2.S.2, for one, keeps only gaps
# that touch no edge longer than 36 nm, so a line end facing a long edge
# is never measured. Here every pair of edges that face each other is
# classed by the whole lengths of both. Corner-to-corner gaps (S.6) are
# left to the deck, and M1 is left out, because its shapes are the cells'
# own layouts.
LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
BENDING = ["M4", "M5", "M6", "M7"]


def thin_metal_limit(first, second):
    if first > 36 and second > 36:
        return "S.1", 18
    if first > 36 or second > 36:
        return "S.2", 25
    if first >= 24 and second >= 24:
        return "S.3", 27
    return "S.4-5", 31


def thick_metal_limit(first, second):
    if first >= 80 and second >= 80:
        return "S.1", 40
    if first >= 80 or second >= 80:
        return "S.2", 43
    return "S.3", 46


SPACING = {"M2": thin_metal_limit, "M3": thin_metal_limit, "M8": thick_metal_limit, "M9": thick_metal_limit}
LARGEST = {"M2": 31, "M3": 31, "M8": 46, "M9": 46}

failures = 0


def verdict(item, figure, ok, reason=""):
    global failures
    if ok:
        print(f"PASS {level}_{item} {figure}")
    else:
        print(f"FAIL {level}_{item} {figure} {reason}".rstrip())
        failures += 1


def place(point):
    return f"({point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f})"


def between(pair):
    # Middle of the gap between two facing Manhattan edges
    first = pair.first.bbox()
    second = pair.second.bbox()
    if first.width() == 0:
        low = max(first.bottom, second.bottom)
        high = min(first.top, second.top)
        y = (low + high) // 2 if low <= high else (low + high) // 2
        return db.Point((first.left + second.left) // 2, y)
    low = max(first.left, second.left)
    high = min(first.right, second.right)
    return db.Point((low + high) // 2, (first.bottom + second.bottom) // 2)


# LAYOUT
gds = globals().get("gds_file", "")
level = globals().get("design", "layout")
layout = db.Layout()
try:
    layout.read(gds)
    top = layout.top_cell()
except Exception as error:
    verdict("layout", "none", False, f"{gds or 'no gds_file given'} unreadable: {error}")
    sys.exit(1)
nm = layout.dbu * 1000.0

for name, number in LAYERS.items():
    index = layout.find_layer(number, 0)
    region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    region.merge()
    if region.is_empty():
        print(f"NOTE {level}_{name} no shapes")
        continue

    # Bends
    if name in BENDING:
        corners = []
        for polygon in region.each():
            if polygon.is_box():
                continue
            hull = list(polygon.each_point_hull())
            for index_point, point in enumerate(hull):
                before = hull[index_point - 1]
                after = hull[(index_point + 1) % len(hull)]
                turn = (point.x - before.x) * (after.y - point.y) - (point.y - before.y) * (after.x - point.x)
                if turn > 0:
                    corners.append(point)
            if polygon.holes() > 0:
                corners.append(polygon.bbox().center())
        shown = ", ".join(place(point) for point in corners[:5])
        verdict(f"{name}_bends", len(corners), not corners, f"concave corners at {shown}")

    # Gaps by edge length
    if name in SPACING:
        pairs = region.space_check(round(LARGEST[name] / nm), True, db.Region.Projection)
        found = {}
        for pair in pairs.each():
            first = round(pair.first.length() * nm, 1)
            second = round(pair.second.length() * nm, 1)
            rule, limit = SPACING[name](first, second)
            gap = round(pair.distance() * nm, 1)
            if gap < limit:
                found.setdefault(rule, []).append((gap, between(pair), first, second))
        for rule in ["S.1", "S.2", "S.3", "S.4-5"]:
            if rule == "S.4-5" and SPACING[name] is thick_metal_limit:
                continue
            misses = sorted(found.get(rule, []), key=lambda miss: miss[0])
            if misses:
                shown = ", ".join(f"{gap} nm at {place(center)} (edges {first} and {second} nm)"
                                  for gap, center, first, second in misses[:int(globals().get("show", "5"))])
                verdict(f"{name}.{rule}", len(misses), False, shown)
            else:
                verdict(f"{name}.{rule}", 0, True)

sys.exit(1 if failures else 0)
