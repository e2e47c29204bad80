import re
import sys

# Usage: changed_nets.py BASE_DEF REVISION_DEF SPARE_SUMMARY REPORT
# Lists the nets of a metal revision whose connections or wires differ from its base's final DEF, against the
# nets that the change on spare cells rerouted (7_4_spare_summary.txt). A net that the router took up beyond
# those shows as "also rerouted". This is a report, not a check: sign-off's frozen, equiv and lvs checks judge
# the layers and the connections.


def read_nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for entry in text[start:end].split(";"):
        match = re.search(r"^\s*- (\S+)", entry, re.M)
        if not match:
            continue
        body = entry[match.start():].strip()
        routing = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", body)
        connections = body[:routing.start()] if routing else body
        wires = body[routing.start():] if routing else ""
        nets[match.group(1)] = (" ".join(connections.split()), wires)
    if not nets:
        sys.exit(f"ERROR: {path} has no nets")
    return nets


def main(base_path, revision_path, summary_path, report_path):
    base = read_nets(base_path)
    revision = read_nets(revision_path)
    summary = open(summary_path).read()
    match = re.search(r"^nets routed again \d+: (.*)$", summary, re.M)
    if not match:
        sys.exit(f"ERROR: {summary_path} gives no nets routed again")
    routed = set(match.group(1).split())

    gone = sorted(set(base) - set(revision))
    added = sorted(set(revision) - set(base))
    rewired = sorted(name for name in revision if name in base and base[name][0] != revision[name][0])
    rerouted = sorted(name for name in revision if name in base and base[name][0] == revision[name][0]
                      and base[name][1] != revision[name][1])
    unexpected = [name for name in rewired if name not in routed]
    beyond = [name for name in rerouted if name not in routed]

    lines = [
        f"nets in the base {len(base)}, in the revision {len(revision)}",
        f"nets added {len(added)}: {' '.join(added)}",
        f"nets removed {len(gone)}: {' '.join(gone)}",
        f"nets with new connections {len(rewired)}, of which not routed again by the change {len(unexpected)}: "
        f"{' '.join(unexpected)}",
        f"nets with the same connections and new wires {len(rerouted)}, of which not routed again by the change "
        f"{len(beyond)} (also rerouted): {' '.join(beyond)}",
        f"nets routed again by the change {len(routed)}",
    ]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
