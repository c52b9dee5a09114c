#!/usr/bin/env python3
"""Pad list of ptx_top on the 64-lead QFN, with its bond wires (openroad -python)."""

import argparse
import math
import os
import sys
import textwrap

import odb

# Package outline and lead frame, all assumed (um)
BODY = 9000.0
LEADS_PER_SIDE = 16
PITCH = 500.0
LEAD_LENGTH = 400.0
LEAD_WIDTH = 250.0
STITCH_INSET = 100.0
PADDLE = 6000.0

# Die position on the paddle, north positive. The die edge stays this far inside the paddle's edge
# for the die-attach fillet and the placement tolerance (assumed).
DIE_MARGIN = 200.0
OFFSET_STEP = 10.0

# Assembly limits, assumed, for 25 um gold wire
WIRE = 25.0
MAX_LENGTH = 5000.0
MAX_ANGLE = 45.0
DOWN_BOND_CLEARANCE = 300.0
DOWN_BOND_NETS = ("VSS", "IOVSS")

SIDES = "WSEN"
SIDE_NAMES = {"W": "west", "S": "south", "E": "east", "N": "north"}
NORMALS = {"W": (-1.0, 0.0), "S": (0.0, -1.0), "E": (1.0, 0.0), "N": (0.0, 1.0)}
PAD_TYPES = ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")
SUPPLY_CELLS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")


class Pad:
    def __init__(self, name, cell, side, net, die_point, center):
        self.name = name
        self.cell = cell
        self.side = side
        self.net = net
        self.die_x, self.die_y = die_point
        self.x = self.die_x - center[0]
        self.y = self.die_y - center[1]
        self.lead = None
        self.down_bond = False
        self.end = None


def lead_points(offset):
    """Stitch points in um from the die's centre, with the die offset north of the paddle's centre."""
    reach = BODY / 2 - LEAD_LENGTH + STITCH_INSET
    points = {}
    for side_index, side in enumerate(SIDES):
        for k in range(LEADS_PER_SIDE):
            along = (k - (LEADS_PER_SIDE - 1) / 2.0) * PITCH
            number = side_index * LEADS_PER_SIDE + k + 1
            x, y = {
                "W": (-reach, -along),
                "S": (along, -reach),
                "E": (reach, along),
                "N": (-along, reach),
            }[side]
            points[number] = (x, y - offset)
    return points


def read_pads(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / units
    height = die.dy() / units
    center = ((die.xMin() + die.xMax()) / 2.0 / units, (die.yMin() + die.yMax()) / 2.0 / units)
    pads = []
    problems = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in PAD_TYPES:
            continue
        box = inst.getBBox()
        gaps = {
            "W": box.xMin() - die.xMin(),
            "E": die.xMax() - box.xMax(),
            "S": box.yMin() - die.yMin(),
            "N": die.yMax() - box.yMax(),
        }
        side = min(gaps, key=gaps.get)

        # Bond pad over the pad cell, its opening on TopMetal2
        bond = block.findInst("IO_BOND_" + inst.getName())
        if bond is None:
            problems.append(f"{inst.getName()} has no bond pad")
            continue
        transform = bond.getTransform()
        xs, ys = [], []
        net = None
        for iterm in bond.getITerms():
            if iterm.getNet() is not None:
                net = iterm.getNet().getName()
            for pin in iterm.getMTerm().getMPins():
                for shape in pin.getGeometry():
                    layer = shape.getTechLayer()
                    if layer is None or layer.getName() != "TopMetal2":
                        continue
                    for x, y in ((shape.xMin(), shape.yMin()), (shape.xMax(), shape.yMax())):
                        point = odb.Point(x, y)
                        transform.apply(point)
                        xs.append(point.x())
                        ys.append(point.y())
        if not xs:
            problems.append(f"bond pad of {inst.getName()} has no TopMetal2 shape")
            continue
        if net is None:
            problems.append(f"bond pad of {inst.getName()} is on no net")
            continue
        middle = ((min(xs) + max(xs)) / 2.0 / units, (min(ys) + max(ys)) / 2.0 / units)
        pads.append(Pad(inst.getName(), master.getName(), side, net, middle, center))

    # Counter-clockwise from the north end of the west side, as the leads are numbered
    order = {
        "W": lambda pad: (0, -pad.y),
        "S": lambda pad: (1, pad.x),
        "E": lambda pad: (2, pad.y),
        "N": lambda pad: (3, -pad.x),
    }
    pads.sort(key=lambda pad: order[pad.side](pad))
    return pads, width, height, problems


def exit_side(pad, point, half_width, half_height):
    dx = point[0] - pad.x
    dy = point[1] - pad.y
    crossings = []
    if dx > 0:
        crossings.append(((half_width - pad.x) / dx, "E"))
    if dx < 0:
        crossings.append(((-half_width - pad.x) / dx, "W"))
    if dy > 0:
        crossings.append(((half_height - pad.y) / dy, "N"))
    if dy < 0:
        crossings.append(((-half_height - pad.y) / dy, "S"))
    return min(crossings)[1]


def measure(pad, point):
    dx = point[0] - pad.x
    dy = point[1] - pad.y
    length = math.hypot(dx, dy)
    normal = NORMALS[pad.side]
    cosine = (dx * normal[0] + dy * normal[1]) / length
    return length, math.degrees(math.acos(max(-1.0, min(1.0, cosine))))


def wire_cost(pad, point, half_width, half_height):
    if exit_side(pad, point, half_width, half_height) != pad.side:
        return None
    length, angle = measure(pad, point)
    beyond = angle > MAX_ANGLE or length > MAX_LENGTH
    return (0, int(beyond), 0, 0, max(0.0, angle - MAX_ANGLE), length)


def add(first, second):
    return (first[0] + second[0], first[1] + second[1], first[2] + second[2], first[3] + second[3],
            first[4] + second[4], first[5] + second[5])


def paddle_room(pad, offset, half_width, half_height):
    edge = {"W": half_width, "E": half_width, "S": half_height - offset, "N": half_height + offset}
    return edge[pad.side] + DOWN_BOND_CLEARANCE <= PADDLE / 2


def propose(pads, leads, offset, half_width, half_height):
    """Leads in the pads' own order, each wire leaving the die over its pad's own edge: fewest pads
    without a lead, then fewest wires beyond the limits, then pads without a lead nearest the ends of
    their edge, then fewest down-bonds, then the least angle beyond the limit and the least wire."""
    numbers = sorted(leads)
    count = len(pads)
    from_end = []
    for index, pad in enumerate(pads):
        row = [k for k, other in enumerate(pads) if other.side == pad.side]
        from_end.append(min(index - row[0], row[-1] - index))
    wires = [{number: wire_cost(pad, leads[number], half_width, half_height) for number in numbers}
             for pad in pads]
    down_bonds = [pad.net in DOWN_BOND_NETS and paddle_room(pad, offset, half_width, half_height) for pad in pads]
    down_bond = (0, 0, 0, 1, 0.0, 0.0)

    best = None
    for start in range(len(numbers)):
        ring = numbers[start:] + numbers[:start]

        # cost[i][j]: the first i pads on the first j leads of the ring
        cost = [[(0, 0, 0, 0, 0.0, 0.0)] * (len(ring) + 1)]
        step = [[None] * (len(ring) + 1)]
        for i in range(1, count + 1):
            above = cost[i - 1]
            no_lead = (1, 0, from_end[i - 1], 0, 0.0, 0.0)
            row = [add(above[0], no_lead)]
            choices = ["none"]
            if down_bonds[i - 1] and add(above[0], down_bond) < row[0]:
                row[0], choices[0] = add(above[0], down_bond), "down"
            for j in range(1, len(ring) + 1):
                value, choice = row[j - 1], "skip"
                wire = wires[i - 1][ring[j - 1]]
                if wire is not None:
                    candidate = add(above[j - 1], wire)
                    if candidate < value:
                        value, choice = candidate, "lead"
                candidate = add(above[j], no_lead)
                if candidate < value:
                    value, choice = candidate, "none"
                if down_bonds[i - 1]:
                    candidate = add(above[j], down_bond)
                    if candidate < value:
                        value, choice = candidate, "down"
                row.append(value)
                choices.append(choice)
            cost.append(row)
            step.append(choices)
        if best is not None and cost[count][len(ring)] >= best[0]:
            continue

        plan = {}
        i, j = count, len(ring)
        while i > 0:
            choice = step[i][j]
            if choice == "skip":
                j -= 1
                continue
            if choice == "lead":
                plan[pads[i - 1].name] = ring[j - 1]
                j -= 1
            else:
                plan[pads[i - 1].name] = "paddle" if choice == "down" else None
            i -= 1
        best = (cost[count][len(ring)], plan)
    return best


def offset_limit(height):
    return PADDLE / 2 - DIE_MARGIN - height / 2


def place_die(pads, height, half_width, half_height):
    """Proposes leads at every offset of the grid and at both ends of the range, and keeps the cheapest
    proposal, the one nearest the centre on a tie."""
    limit = offset_limit(height)
    steps = int(math.floor(limit / OFFSET_STEP + 1e-9))
    offsets = sorted({k * OFFSET_STEP for k in range(-steps, steps + 1)} | {-limit, limit})
    best = None
    costs = {}
    for offset in offsets:
        cost, plan = propose(pads, lead_points(offset), offset, half_width, half_height)
        costs[offset] = cost
        if best is None or (cost, abs(offset)) < best[0]:
            best = ((cost, abs(offset)), offset, plan)
    return best[1], best[2], costs


def read_leads(path):
    plan = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}: expected a pad and a lead, got '{line.strip()}'")
            plan[words[0]] = words[1] if words[1] == "paddle" else int(words[1])
    return plan


def crosses(a, b, c, d):
    def turn(p, q, r):
        value = (q[0] - p[0]) * (r[1] - p[1]) - (q[1] - p[1]) * (r[0] - p[0])
        return (value > 1e-9) - (value < -1e-9)

    def within(p, q, r):
        return min(p[0], q[0]) - 1e-9 <= r[0] <= max(p[0], q[0]) + 1e-9 and \
            min(p[1], q[1]) - 1e-9 <= r[1] <= max(p[1], q[1]) + 1e-9

    t1, t2, t3, t4 = turn(a, b, c), turn(a, b, d), turn(c, d, a), turn(c, d, b)
    if t1 * t2 < 0 and t3 * t4 < 0:
        return True
    return (t1 == 0 and within(a, b, c)) or (t2 == 0 and within(a, b, d)) or \
        (t3 == 0 and within(c, d, a)) or (t4 == 0 and within(c, d, b))


def land_down_bonds(pads, half_width, half_height):
    edge = {"W": half_width, "E": half_width, "S": half_height, "N": half_height}
    for index, pad in enumerate(pads):
        if not pad.down_bond:
            continue

        # Along the mean of the nearest bonded wires on the same side, so as to stay between them
        directions = []
        for way in (-1, 1):
            k = index + way
            while 0 <= k < len(pads) and pads[k].side == pad.side:
                neighbour = pads[k]
                if neighbour.lead is not None:
                    dx = neighbour.end[0] - neighbour.x
                    dy = neighbour.end[1] - neighbour.y
                    size = math.hypot(dx, dy)
                    directions.append((dx / size, dy / size))
                    break
                k += way
        normal = NORMALS[pad.side]
        if directions:
            dx = sum(d[0] for d in directions)
            dy = sum(d[1] for d in directions)
        else:
            dx, dy = normal
        size = math.hypot(dx, dy)
        dx, dy = dx / size, dy / size
        inside = edge[pad.side] - abs(pad.x * normal[0] + pad.y * normal[1])
        reach = (inside + DOWN_BOND_CLEARANCE) / (dx * normal[0] + dy * normal[1])
        pad.end = (pad.x + reach * dx, pad.y + reach * dy)


def check(pads, offset):
    failures = []

    # One wire per lead
    users = {}
    for pad in pads:
        if pad.lead is not None:
            users.setdefault(pad.lead, []).append(pad.name)
    for lead, names in sorted(users.items()):
        if len(names) > 1:
            failures.append(f"lead: {lead} takes {len(names)} wires ({', '.join(names)})")

    # Counter-clockwise order: one step back in the ring, where the lead numbers wrap
    bonded = [pad for pad in pads if pad.lead is not None]
    steps = []
    for k, pad in enumerate(bonded):
        following = bonded[(k + 1) % len(bonded)]
        if following.lead < pad.lead:
            steps.append((pad.lead - following.lead, pad, following))
    if len(steps) > 1:
        steps.sort(key=lambda item: -item[0])
        for _, pad, following in steps[1:]:
            failures.append(f"order: {following.name} on lead {following.lead} follows {pad.name} on lead {pad.lead}")

    # Wires seen from above
    bonded = [pad for pad in pads if pad.end is not None]
    for k, first in enumerate(bonded):
        for second in bonded[k + 1:]:
            if crosses((first.x, first.y), first.end, (second.x, second.y), second.end):
                failures.append(f"crossing: the wire of {first.name} ({describe(first)}) crosses the wire of "
                                f"{second.name} ({describe(second)})")

    # Down-bonds land on the paddle
    for pad in pads:
        if pad.down_bond and (abs(pad.end[0]) > PADDLE / 2 or abs(pad.end[1] + offset) > PADDLE / 2):
            failures.append(f"down-bond: {pad.name} lands off the paddle at ({pad.end[0]:.0f}, "
                            f"{pad.end[1] + offset:.0f})")
    return failures


def describe(pad):
    return "paddle" if pad.down_bond else f"lead {pad.lead}"


def marks(pad, half_width, half_height):
    if pad.end is None:
        return ["no lead"]
    notes = []
    if pad.length > MAX_LENGTH:
        notes.append("beyond length")
    if pad.angle > MAX_ANGLE:
        notes.append("beyond angle")
    if not pad.down_bond:
        side = exit_side(pad, pad.end, half_width, half_height)
        if side != pad.side:
            notes.append(f"over the {SIDE_NAMES[side]} edge")
    return notes


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def position_text(offset):
    if abs(offset) < 0.5:
        return "centred on the paddle"
    return f"{abs(offset) / 1000:.3f} mm {'north' if offset > 0 else 'south'} of the paddle's centre"


def names(pads):
    return ", ".join(f"``{pad.name}``" if pad.cell in SUPPLY_CELLS else f"``{pad.net}``" for pad in pads)


def position_rows(costs, offset):
    rows = []
    fewest = None
    for position in sorted(place for place in costs if place >= 0 or place == offset):
        cost = costs[position]
        if fewest is None or cost[0] < fewest or position == offset:
            rows.append((f"{position / 1000:+.3f}", cost[0], cost[1]))
            fewest = cost[0] if fewest is None else min(fewest, cost[0])
    return rows


def write(path, run, source, pads, leads, width, height, offset, costs, notes):
    half_height = height / 2.0
    bonded = [pad for pad in pads if pad.end is not None]
    wired = [pad for pad in pads if pad.lead is not None]
    down = [pad for pad in pads if pad.down_bond]
    unbonded = [pad for pad in pads if pad.end is None]
    beyond = [pad for pad in bonded if notes[pad.name]]
    longest = max(bonded, key=lambda pad: pad.length)
    steepest = max(bonded, key=lambda pad: pad.angle)
    spare = sorted(set(leads) - {pad.lead for pad in wired})
    south = [pad for pad in pads if pad.side == "S"]
    south_needing = [pad for pad in south if not pad.down_bond]
    south_leads = [number for number, point in leads.items() if point[1] < -half_height]
    reach = BODY / 2 - LEAD_LENGTH + STITCH_INSET
    limit = offset_limit(height)

    out = [f".. Generated by scripts/pad_list.py (make pad-list) from {source}; do not edit.", ""]
    out += ["Pad list", "========", ""]
    out.append(
        f"The {len(pads)} pads of ``ptx_top`` ({run}) are mapped to the 64-lead QFN of the previous "
        "generation. Its drawing and the old pinout's lead numbers are not available, so the package "
        "below is an assumption, and the die position and the lead numbers are a proposal. The leads "
        "follow the pads in the same counter-clockwise order, so no bond wires cross, and every wire "
        "leaves the die over its own pad's edge. VSS and IOVSS pads are down-bonded to the exposed paddle "
        "where the leads run short. Bond pad centres are the database's, in um from the die's lower left "
        "corner.")
    out += ["", "Package", "-------", ""]
    out.append(table(("Item", "Assumed"), [
        ("Body", f"{BODY / 1000:.2f} x {BODY / 1000:.2f} mm, {4 * LEADS_PER_SIDE} leads, {LEADS_PER_SIDE} a side"),
        ("Lead pitch", f"{PITCH / 1000:.2f} mm"),
        ("Lead", f"{LEAD_WIDTH / 1000:.2f} mm wide, {LEAD_LENGTH / 1000:.2f} mm long, inner tip "
                 f"{(BODY / 2 - LEAD_LENGTH) / 1000:.2f} mm from the centre"),
        ("Stitch bond", f"on the lead's centre line, {reach / 1000:.2f} mm from the centre"),
        ("Exposed paddle", f"{PADDLE / 1000:.2f} x {PADDLE / 1000:.2f} mm, tied to ground on the board"),
        ("Die", f"{width / 1000:.3f} x {height / 1000:.3f} mm, its north edge towards leads "
                f"{3 * LEADS_PER_SIDE + 1} to {4 * LEADS_PER_SIDE}"),
        ("Die margin", f"{DIE_MARGIN / 1000:.2f} mm of paddle beyond every die edge"),
        ("Lead 1", "north end of the west side, numbered counter-clockwise seen from the top"),
        ("Wire", f"{WIRE:.0f} um gold"),
        ("Wire length limit", f"{MAX_LENGTH / 1000:.1f} mm"),
        ("Wire angle limit", f"{MAX_ANGLE:.0f}° from the normal of the pad's edge"),
        ("Down-bond", f"lands {DOWN_BOND_CLEARANCE / 1000:.2f} mm outside the die edge, between its "
                      "neighbours' wires"),
    ]))
    out.append("")
    out.append(
        "On the south row (80 um pitch, 70 um bond pads) a wire steeper than 52° passes over the "
        "neighbouring bond pad, so we take 45° as the limit. The paddle joins VSS and IOVSS.")

    out += ["", "Die position", "------------", ""]
    if costs is None:
        out.append(f"The die is placed {position_text(offset)}, as given to the script (``--die-offset-y``).")
    else:
        room = (PADDLE - height) / 2
        out.append(
            f"The die need not be centred, because the paddle leaves {room / 1000:.3f} mm of room north and "
            f"south of it, or {limit / 1000:.3f} mm after the margin. A south pad's wire can only reach a lead "
            "beyond the line of the die's south edge, so a die placed north of the centre brings more west and "
            "east leads within reach of the south pads, while its south corner wires get longer and steeper. "
            f"The script proposes leads at every position from {-limit / 1000:.3f} to {limit / 1000:.3f} mm "
            f"in {OFFSET_STEP / 1000:.2f} mm steps (north positive) and at both ends of that range. It takes "
            "the position with the fewest pads without a lead, then the fewest wires beyond the limits, "
            f"which is {position_text(offset)}. The table gives the centre and the positions north of it where "
            "fewer pads are first left without a lead.")
        if abs(abs(offset) - limit) < 0.5:
            out[-1] += " The chosen position is the end of the range, so the assumed margin decides it."
        out.append("")
        out.append(table(("Die centre (mm)", "Pads without a lead", "Wires beyond the limits"),
                         position_rows(costs, offset)))
        southern = [cost[0] for place, cost in costs.items() if place < 0]
        if southern:
            out.append("")
            out.append(f"Every position south of the centre leaves at least {min(southern)} pads without a lead.")

    out += ["", "Pads", "----", ""]
    rows = []
    for pad in pads:
        if pad.end is None:
            lead, length, angle = "none", "-", "-"
        else:
            lead = "paddle" if pad.down_bond else pad.lead
            length, angle = f"{pad.length / 1000:.2f}", f"{pad.angle:.1f}"
        rows.append((f"``{pad.name}``", pad.cell, SIDE_NAMES[pad.side], f"{pad.die_x:.1f}, {pad.die_y:.1f}",
                     f"``{pad.net}``", lead, length, angle, ", ".join(notes[pad.name]) or "-"))
    out.append(table(("Pad", "Cell", "Side", "Bond pad (um)", "Net", "Lead", "Wire (mm)", "Angle (°)",
                      "Beyond the limits"), rows))
    out += ["", "Leads", "-----", ""]
    by_lead = {pad.lead: pad.net for pad in wired}
    rows = []
    for k in range(LEADS_PER_SIDE):
        row = []
        for side_index in range(len(SIDES)):
            number = side_index * LEADS_PER_SIDE + k + 1
            row += [number, f"``{by_lead[number]}``" if number in by_lead else "NC"]
        rows.append(row)
    out.append(table(("Lead", "West", "Lead", "South", "Lead", "East", "Lead", "North"), rows))
    out.append("")
    out.append(f"The exposed paddle takes the down-bonds of {', '.join(f'``{pad.name}``' for pad in down)}. "
               f"The {len(spare)} NC leads are not connected.")
    out += ["", "Results", "-------", ""]
    out.append(table(("Figure", "Value"), [
        ("Die centre", position_text(offset)),
        ("Pads", f"{len(pads)}: {len(wired)} on leads, {len(down)} down-bonded, {len(unbonded)} without a lead"),
        ("Longest wire", f"{longest.length / 1000:.2f} mm (``{longest.name}``)"),
        ("Steepest wire", f"{steepest.angle:.1f}° (``{steepest.name}``)"),
        ("Wires beyond the limits", f"{len(beyond)}"),
        ("Crossing wires", "none"),
    ]))
    if unbonded or beyond:
        where = "at any of these die positions" if costs is not None else "at this die position"
        out.append("")
        out.append(
            f"The pinout does not fit this package {where}. The south edge holds {len(south)} pads, and "
            f"{len(south_needing)} of them need a lead once its grounds are down-bonded. With the die "
            f"{position_text(offset)}, {len(south_leads)} leads lie beyond the line of its south edge "
            f"({LEADS_PER_SIDE} on the south side and {len(south_leads) - LEADS_PER_SIDE} at the south ends of "
            f"the west and east sides).")
        out.append("")
        if unbonded:
            out.append(f"* {len(unbonded)} pads are left without a lead: {names(unbonded)}.")
        for reason in ("beyond angle", "beyond length"):
            marked = [pad for pad in beyond if reason in notes[pad.name]]
            if marked:
                limit_text = f"steeper than {MAX_ANGLE:.0f}°" if reason == "beyond angle" else \
                    f"longer than {MAX_LENGTH / 1000:.1f} mm"
                out.append(f"* {len(marked)} wires are {limit_text}: {names(marked)}.")
        out.append("")

        # More down-bonds and shared leads
        edges = sorted({SIDE_NAMES[pad.side] for pad in down})
        grounds = [pad for pad in pads if pad.net in DOWN_BOND_NETS and not pad.down_bond]
        roomy = [pad for pad in grounds if paddle_room(pad, offset, width / 2.0, half_height)]
        out.append(
            f"The proposal may down-bond every VSS and IOVSS pad with room on the paddle and takes {len(down)} "
            f"down-bonds, on the {' and '.join(edges)} edge.")
        if roomy:
            out[-1] += (
                f" Down-bonding {', '.join(f'``{pad.name}``' for pad in roomy)} as well would leave neither "
                "fewer pads without a lead nor fewer wires beyond the limits, because the leads it frees are "
                "out of reach of the pads that need them.")
        cramped = [pad for pad in grounds if pad not in roomy]
        if cramped:
            out[-1] += (
                f" {', '.join(f'``{pad.name}``' for pad in cramped)} cannot be down-bonded at this position, "
                f"because the paddle ends less than {DOWN_BOND_CLEARANCE / 1000:.2f} mm beyond the die edge.")
        leaded = [pad for pad in pads if not pad.down_bond]
        pairs = [(first, second) for first, second in zip(leaded, leaded[1:] + leaded[:1])
                 if first.net == second.net]
        out.append("")
        if pairs:
            out.append(
                "Two pads of one supply can share a lead where the assembly allows two stitches on it. "
                "Neighbouring pads on the same net are " +
                ", ".join(f"``{first.name}`` and ``{second.name}``" for first, second in pairs) + ".")
        else:
            out.append(
                "Two pads of one supply can share a lead where the assembly allows two stitches on it, but "
                "only neighbours in the ring can do so without crossing wires, and no two neighbouring pads "
                "that need a lead are on the same net.")
        out.append("")
        out.append(
            "The package fit, the die position and the down-bonds are open with the customer, as are the "
            "old pinout's lead numbers.")
    out.append("")
    text = []
    for block in out:
        # A list item's lines under its text, a comment's under the comment, so that it stays one
        indent = "  " if block.startswith("* ") else "   " if block.startswith(".. ") else ""
        if "\n" not in block:
            block = textwrap.fill(block, 100, subsequent_indent=indent, break_on_hyphens=False)
        text.append(block)
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--leads", help="file of pad and lead (or paddle) pairs that replace the proposal's")
    parser.add_argument("--die-offset-y", type=float,
                        help="die centre north of the paddle's centre in mm, instead of the searched one")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"pad_list: FAIL, no database {args.odb}")
        return 1
    try:
        pads, width, height, problems = read_pads(args.odb)
    except Exception as error:
        print(f"pad_list: FAIL, cannot read {args.odb}: {error}")
        return 1
    for problem in problems:
        print(f"FAIL  database: {problem}")
    if problems or not pads:
        print("pad_list: FAIL, the database's pads are incomplete")
        return 1
    half_width, half_height = width / 2.0, height / 2.0
    if half_width > PADDLE / 2 or half_height > PADDLE / 2:
        print(f"pad_list: FAIL, the die ({width:.0f} x {height:.0f} um) is larger than the paddle")
        return 1
    limit = offset_limit(height)
    if args.die_offset_y is None:
        offset, plan, costs = place_die(pads, height, half_width, half_height)
    else:
        costs = None
        offset = args.die_offset_y * 1000.0
        if abs(offset) > limit + 1e-6:
            print(f"pad_list: FAIL, a die offset of {args.die_offset_y:.3f} mm leaves less than "
                  f"{DIE_MARGIN / 1000:.2f} mm of paddle around the die (at most {limit / 1000:.3f} mm)")
            return 1
        plan = propose(pads, lead_points(offset), offset, half_width, half_height)[1]
    leads = lead_points(offset)

    failures = []
    if args.leads:
        try:
            given = read_leads(args.leads)
        except (OSError, ValueError) as error:
            print(f"pad_list: FAIL, {error}")
            return 1
        names = {pad.name for pad in pads}
        for name, lead in given.items():
            if name not in names:
                failures.append(f"leads: no pad {name}")
            elif lead != "paddle" and lead not in leads:
                failures.append(f"leads: {name} on lead {lead}, which the package does not have")
            else:
                plan[name] = lead
    for pad in pads:
        if plan[pad.name] == "paddle":
            if pad.net not in DOWN_BOND_NETS:
                failures.append(f"down-bond: {pad.name} is on {pad.net}, not a ground")
            pad.down_bond = True
        elif plan[pad.name] is not None:
            pad.lead = plan[pad.name]
            pad.end = leads[pad.lead]
    land_down_bonds(pads, half_width, half_height)
    bonded = [pad for pad in pads if pad.end is not None]
    for pad in bonded:
        pad.length, pad.angle = measure(pad, pad.end)
    failures += check(pads, offset)

    notes = {pad.name: marks(pad, half_width, half_height) for pad in pads}
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"pad_list: FAIL, {len(failures)} problems; {args.out} not written")
        return 1
    source = f"{os.path.basename(args.odb)} of {args.run}"
    if args.leads:
        source += f", with the leads given in {args.leads}"
    write(args.out, args.run, source, pads, leads, width, height, offset, costs, notes)
    beyond = sum(bool(notes[pad.name]) for pad in bonded)
    longest = max(pad.length for pad in bonded)
    steepest = max(pad.angle for pad in bonded)
    down = sum(pad.down_bond for pad in pads)
    print(f"pad_list: PASS, leads in order and no wires crossing; {len(pads)} pads, {len(pads) - len(bonded)} "
          f"without a lead, {down} down-bonds, {beyond} wires beyond the assumed limits, longest "
          f"{longest / 1000:.2f} mm, steepest {steepest:.1f}°; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
