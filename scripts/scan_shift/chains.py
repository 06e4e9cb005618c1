import sys

LANE_CHAINS = 10


def lane_lengths(path):
    lengths = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"unreadable line in {path}: {line.rstrip()}")
        lengths[int(fields[0])] = int(fields[2])
    return lengths


def top_lengths(path):
    lengths = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"unreadable line in {path}: {line.rstrip()}")
        lengths[int(fields[0])] = int(fields[1])
    return lengths


level, lane_report, top_report = sys.argv[1:4]
lane = lane_lengths(lane_report)
if sorted(lane) != list(range(LANE_CHAINS)):
    sys.exit(f"{lane_report} lists chains {sorted(lane)}, not 0 to {LANE_CHAINS - 1}")

# At the top, partition p carries its chains on bits 10p to 10p+9, and the top's own follow from bit 40.
if level == "trg_lane":
    chains = lane
    width = LANE_CHAINS
else:
    chains = {}
    for partition in range(4):
        for chain, length in lane.items():
            chains[LANE_CHAINS * partition + chain] = length
    top = top_lengths(top_report)
    if not top or min(top) != 4 * LANE_CHAINS:
        sys.exit(f"{top_report} lists chains {sorted(top)}, not from bit {4 * LANE_CHAINS}")
    chains.update(top)
    width = max(chains) + 1
    if sorted(chains) != list(range(width)):
        sys.exit(f"chain bits {sorted(chains)} leave gaps")

print(f"`define SCAN_WIDTH {width}")
print(f"`define SCAN_LONGEST {max(chains.values())}")
if level == "trg_top":
    print("`define SCAN_TOP")
print("`define SCAN_LENGTHS '{" + ", ".join(str(chains[bit]) for bit in range(width)) + "}")
