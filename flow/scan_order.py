"""Scan chain order behind the clock tree: each chain runs through its flops leaf by leaf of the tree."""

import argparse
import sys
from collections import defaultdict

# A link is counted as at risk of hold repair where the capture flop's late clock arrival
# exceeds the launch flop's early one by this much, less the common path of the two clocks (ps).
RISK_PS = 10.0


class OrderError(Exception):
    pass


def read_table(path, header):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise OrderError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != header:
        raise OrderError(f"{path}: the header is not {', '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise OrderError(f"{path}:{number}: cannot parse {line!r}")
        rows.append(fields)
    if not rows:
        raise OrderError(f"{path} is empty")
    return rows


class Tree:
    """Clock nets with the net that feeds each one's driver and the arrival at the driver's output."""

    def __init__(self, rows):
        self.parent = {}
        self.spread = {}
        for net, parent, early, late in rows:
            self.parent[net] = None if parent == "-" else parent
            self.spread[net] = float(late) - float(early)
        self.paths = {}

    def path(self, net):
        if net not in self.paths:
            path = []
            step = net
            while step is not None:
                if step not in self.parent or len(path) > 64:
                    raise OrderError(f"clock net {net} does not trace to a clock port in the tree table")
                path.append(step)
                step = self.parent[step]
            self.paths[net] = path
        return self.paths[net]

    def common(self, one, other):
        """Late less early arrival where the two leaves' clock paths part, which timing gives back."""
        others = set(self.path(other))
        for net in self.path(one):
            if net in others:
                return self.spread[net]
        return 0.0


class Flop:
    def __init__(self, name, x, y, leaf, early, late):
        self.name = name
        self.x = x
        self.y = y
        self.leaf = leaf
        self.early = early
        self.late = late


def distance(one, other):
    return abs(one.x - other.x) + abs(one.y - other.y)


def exposure(launch, capture, tree):
    """Late capture less early launch arrival, net of the common clock path; 0 within a leaf."""
    if launch.leaf == capture.leaf:
        return 0.0
    return capture.late - launch.early - tree.common(launch.leaf, capture.leaf)


def order_chain(flops, tree, skew_cost, allowance):
    """New order of one chain, with its first and last flop kept at the ends for the scan ports."""
    head, tail = flops[0], flops[-1]
    leaves = defaultdict(list)
    for flop in flops:
        leaves[flop.leaf].append(flop)
    centers = {}
    for leaf, members in leaves.items():
        count = len(members)
        centers[leaf] = Flop(leaf, sum(flop.x for flop in members) / count, sum(flop.y for flop in members) / count,
                             leaf, sum(flop.early for flop in members) / count,
                             sum(flop.late for flop in members) / count)

    def cost(one, other):
        first, second = centers[one], centers[other]
        risk = max(0.0, exposure(first, second, tree) - allowance)
        return distance(first, second) + skew_cost * risk

    # Leaf sequence: nearest next by cost, then segments of up to three leaves moved while the
    # sum falls. The ends stay on the leaves of the first and the last flop.
    first, last = head.leaf, tail.leaf
    middle = sorted(leaf for leaf in leaves if leaf not in (first, last))
    sequence = [first]
    while middle:
        following = min(middle, key=lambda leaf: (cost(sequence[-1], leaf), leaf))
        sequence.append(following)
        middle.remove(following)
    sequence.append(last)
    for _ in range(200):
        if not improve(sequence, cost):
            break

    # Flops: into each leaf at the flop nearest to the last one, then nearest next, with the
    # crossings of that walk undone. Within a leaf the clocks differ by a few ps at most, so the
    # walk may run either way.
    order = [head]
    left = {leaf: [flop for flop in members if flop is not head and flop is not tail]
            for leaf, members in leaves.items()}
    for leaf in sequence:
        pool = left[leaf]
        walk = [order[-1]]
        while pool:
            following = min(pool, key=lambda flop: (distance(walk[-1], flop), flop.name))
            walk.append(following)
            pool.remove(following)
        untangle(walk)
        order.extend(walk[1:])
    order.append(tail)
    if sorted(flop.name for flop in order) != sorted(flop.name for flop in flops):
        raise OrderError(f"the new order of the chain from {head.name} lost or doubled a flop")
    return order


def untangle(walk):
    """Reverses stretches of a walk where that shortens it; the first flop stays first."""
    changed = True
    while changed:
        changed = False
        for start in range(1, len(walk) - 1):
            for end in range(start + 1, len(walk)):
                before = distance(walk[start - 1], walk[start])
                after = distance(walk[start - 1], walk[end])
                if end + 1 < len(walk):
                    before += distance(walk[end], walk[end + 1])
                    after += distance(walk[start], walk[end + 1])
                if after < before - 1e-6:
                    walk[start:end + 1] = walk[start:end + 1][::-1]
                    changed = True


def improve(sequence, cost):
    """Moves the first segment whose move lowers the sum of link costs; the ends stay."""
    inner = len(sequence) - 2
    for length in (1, 2, 3):
        for start in range(1, inner - length + 2):
            end = start + length - 1
            before, after = sequence[start - 1], sequence[end + 1]
            removed = cost(before, sequence[start]) + cost(sequence[end], after) - cost(before, after)
            rest = sequence[:start] + sequence[end + 1:]
            for at in range(1, len(rest)):
                if at == start:
                    continue
                added = (cost(rest[at - 1], sequence[start]) + cost(sequence[end], rest[at])
                         - cost(rest[at - 1], rest[at]))
                if added < removed - 1e-6:
                    sequence[:] = rest[:at] + sequence[start:end + 1] + rest[at:]
                    return True
    return False


def figures(order, tree):
    links = list(zip(order, order[1:]))
    lengths = [distance(one, other) for one, other in links]
    return {
        "leaf changes": sum(1 for one, other in links if one.leaf != other.leaf),
        "at risk": sum(1 for one, other in links if exposure(one, other, tree) >= RISK_PS),
        "wire": sum(lengths),
        "longest": max(lengths, default=0.0),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True, help="chain, position, instance, x, y, leaf, early, late")
    parser.add_argument("--tree", required=True, help="net, parent, early, late")
    parser.add_argument("--skew-cost", type=float, required=True, help="um of wire that 1 ps of exposure costs")
    parser.add_argument("--allowance", type=float, required=True, help="exposure taken as free (ps)")
    parser.add_argument("--out", required=True, help="new order: chain, position, instance")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        tree = Tree(read_table(args.tree, ["net", "parent", "early", "late"]))
        chains = defaultdict(list)
        for fields in read_table(args.flops, ["chain", "position", "instance", "x", "y", "leaf", "early", "late"]):
            chain, position, name, x, y, leaf, early, late = fields
            try:
                flop = Flop(name, float(x), float(y), leaf, float(early), float(late))
                chain, position = int(chain), int(position)
            except ValueError:
                raise OrderError(f"{args.flops}: cannot read the row of {name}")
            if position != len(chains[chain]):
                raise OrderError(f"{args.flops}: chain {chain} position {position} is out of sequence")
            tree.path(leaf)
            chains[chain].append(flop)
        orders = {chain: order_chain(flops, tree, args.skew_cost, args.allowance) for chain, flops in chains.items()}
    except OrderError as error:
        print(f"scan_order: ERROR: {error}")
        return 2

    with open(args.out, "w") as table:
        table.write("chain\tposition\tinstance\n")
        for chain, order in sorted(orders.items()):
            for position, flop in enumerate(order):
                table.write(f"{chain}\t{position}\t{flop.name}\n")

    columns = ["leaf changes", "at risk", "wire"]
    totals = {"stitched": defaultdict(float), "ordered": defaultdict(float)}
    rows = []
    for chain in sorted(orders):
        before = figures(chains[chain], tree)
        after = figures(orders[chain], tree)
        for column in columns:
            totals["stitched"][column] += before[column]
            totals["ordered"][column] += after[column]
        totals["stitched"]["longest"] = max(totals["stitched"]["longest"], before["longest"])
        totals["ordered"]["longest"] = max(totals["ordered"]["longest"], after["longest"])
        rows.append((str(chain), len(orders[chain]), before, after))
    before, after = totals["stitched"], totals["ordered"]
    rows.append(("all", sum(len(order) for order in orders.values()), before, after))
    with open(args.report, "w") as report:
        report.write(f"Scan links as stitched and as ordered: links between clock leaves, links exposed to "
                     f"{RISK_PS:g} ps or more, wire and longest link (um, centre to centre)\n")
        report.write(f"{'chain':<6}{'flops':>6}  {'leaf changes':>15}  {'at risk':>13}  {'wire':>15}  "
                     f"{'longest':>13}\n")
        for name, count, one, other in rows:
            report.write(f"{name:<6}{count:>6}  {one['leaf changes']:>7.0f} {other['leaf changes']:>7.0f}  "
                         f"{one['at risk']:>6.0f} {other['at risk']:>6.0f}  "
                         f"{one['wire']:>7.0f} {other['wire']:>7.0f}  "
                         f"{one['longest']:>6.1f} {other['longest']:>6.1f}\n")
    print(f"scan_order: {len(orders)} chains; leaf changes {before['leaf changes']:.0f} -> "
          f"{after['leaf changes']:.0f}, links at risk {before['at risk']:.0f} -> {after['at risk']:.0f}, "
          f"scan wire {before['wire']:.0f} -> {after['wire']:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
