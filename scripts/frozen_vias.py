# V1 vias that a metal-only change adds or removes
import argparse
import sys


def via_places(path, via):
    places = {}
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"frozen_vias: FAIL, no NETS section in {path}")
    for statement in text[start:end].split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        point = [None, None]
        found = set()
        index = 0
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) >= 2 and all(v == "*" or v.lstrip("-").isdigit() for v in values[:2]):
                    point = [point[n] if values[n] == "*" else int(values[n]) for n in range(2)]
                index = close + 1
                continue
            if words[index] == via:
                found.add(tuple(point))
            index += 1
        if found:
            places[words[1]] = found
    return places


def main():
    parser = argparse.ArgumentParser(description="List the nets whose V1 vias a metal-only change adds or removes")
    parser.add_argument("before", help="DEF of the revision that the change starts from")
    parser.add_argument("after", help="DEF of the changed revision")
    parser.add_argument("--via", default="VIA12")
    arguments = parser.parse_args()

    before = via_places(arguments.before, arguments.via)
    after = via_places(arguments.after, arguments.via)
    if not before or not after:
        sys.exit(f"frozen_vias: FAIL, no {arguments.via} found")
    print(f"frozen_vias: {sum(map(len, before.values()))} and {sum(map(len, after.values()))} "
          f"{arguments.via} vias read", file=sys.stderr)

    # Compare places, whatever net a via belonged to before
    all_before = set().union(*before.values())
    all_after = set().union(*after.values())
    changes = {}
    for net, places in after.items():
        for place in sorted(places - all_before):
            changes.setdefault(net, []).append(("new", place))
    for net, places in before.items():
        for place in sorted(places - all_after):
            changes.setdefault(net, []).append(("removed", place))

    # Write the frozen table's exceptions, one net a line with its vias
    print("except = [")
    for net in sorted(changes):
        places = ", ".join(f"{kind} at {x / 1000:.3f} {y / 1000:.3f}" for kind, (x, y) in changes[net])
        name = net.replace("\\", "\\\\")
        print(f'  "{name}",  # {arguments.via} {places}')
    print("]")
    print(f"frozen_vias: {len(changes)} nets", file=sys.stderr)


main()
