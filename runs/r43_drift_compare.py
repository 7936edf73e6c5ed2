"""Analysis for record r43: compare the tree stage's estimated clock arrivals
(runs/r43_tree_estimate_drift.tcl) with sign-off's routed ones, each as an
offset from its own mean over the pins that both list.

    python3 runs/r43_drift_compare.py TREE.tsv SIGNOFF_STA.tsv [PIN_PREFIX ...]

SIGNOFF_STA.tsv is sign-off's timing/func/SS/sta.tsv, whose 'sink clk PIN
ARRIVAL' rows are read. Prints the means, the spread of the difference of
offsets, and the offsets of the pins whose names start with a prefix given.
Stops when either file gives no pin, or when they share none.
"""
import statistics
import sys


def read_tree(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            pin, arrival = line.rstrip("\n").split("\t")
            arrivals[pin.replace("\\", "")] = float(arrival)
    return arrivals


def read_signoff(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and fields[1] == "clk":
                arrivals[fields[2].replace("\\", "")] = float(fields[3])
    return arrivals


def main():
    tree = read_tree(sys.argv[1])
    signoff = read_signoff(sys.argv[2])
    common = sorted(set(tree) & set(signoff))
    if not tree or not signoff or not common:
        sys.exit(f"drift: {len(tree)} estimated pins, {len(signoff)} sign-off pins, {len(common)} in both")
    tree_mean = statistics.mean(tree[pin] for pin in common)
    signoff_mean = statistics.mean(signoff[pin] for pin in common)
    drift = [(signoff[pin] - signoff_mean) - (tree[pin] - tree_mean) for pin in common]
    print(f"{len(common)} pins in both; mean {tree_mean * 1e3:.1f} ps estimated, {signoff_mean * 1e3:.1f} ps at sign-off")
    print(f"offset at sign-off minus offset estimated: mean {statistics.mean(drift) * 1e3:.1f} ps,"
          f" standard deviation {statistics.pstdev(drift) * 1e3:.1f} ps,"
          f" {sum(abs(value) > 0.030 for value in drift)} pins over 30 ps")
    for prefix in sys.argv[3:]:
        for pin in common:
            if pin.startswith(prefix):
                print(f"{pin}: {(tree[pin] - tree_mean) * 1e3:+.1f} ps estimated,"
                      f" {(signoff[pin] - signoff_mean) * 1e3:+.1f} ps at sign-off")


if __name__ == "__main__":
    main()
