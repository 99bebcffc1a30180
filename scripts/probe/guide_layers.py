"""Probe: guide length by layer of two guide dumps (scripts/probe/guides.tcl),
over all nets and over the nets whose guides differ.

usage: guide_layers.py BEFORE AFTER
"""
import sys
from collections import Counter


def load(path):
    nets = {}
    with open(path) as f:
        for line in f:
            parts = line.split()
            nets[parts[0]] = (int(parts[1]), parts[2:])
    return nets


def lengths(guides, into):
    for guide in guides:
        layer, box = guide.split(':')
        x0, y0, x1, y1 = map(int, box.split(','))
        into[layer] += max(x1 - x0, y1 - y0) / 1000.0


def main():
    before, after = load(sys.argv[1]), load(sys.argv[2])
    all_b, all_a, diff_b, diff_a = Counter(), Counter(), Counter(), Counter()
    changed = pins_changed = 0
    for name, (pins, guides) in before.items():
        lengths(guides, all_b)
        if name not in after:
            continue
        pins_after, guides_after = after[name]
        if guides != guides_after:
            changed += 1
            pins_changed += pins != pins_after
            lengths(guides, diff_b)
            lengths(guides_after, diff_a)
    for pins, guides in after.values():
        lengths(guides, all_a)
    print(f"nets {len(before)} / {len(after)}, guides changed on {changed}, "
          f"of which pin count changed on {pins_changed}")
    print("layer   all before   all after   changed before   changed after (um)")
    for layer in sorted(set(all_b) | set(all_a)):
        print(f"{layer:5} {all_b[layer]:12.0f} {all_a[layer]:11.0f} "
              f"{diff_b[layer]:16.0f} {diff_a[layer]:15.0f}")


if __name__ == '__main__':
    main()
