#!/usr/bin/env python3
# ==============================================================================
# model_schedule.py
# Reference model acceptance schedule for the sequencer testbench
# ==============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import cmu_model  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="uniform box atoms and the model's acceptance edges")
    parser.add_argument("--atoms", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="prefix of the .atoms and .accepts files")
    args = parser.parse_args()

    words = cmu_model.uniform_box(args.atoms, random.Random(args.seed))
    model = cmu_model.CycleModel(words, seed=args.seed).run()
    if model.errors:
        for error in model.errors[:5]:
            print(f"error {error}")
        return 1

    first = model.accept_edge[0]
    last = model.accept_edge[-1]
    with open(args.out + ".atoms", "w") as output:
        output.write("".join(f"{word:024x}\n" for word in words))
    with open(args.out + ".accepts", "w") as output:
        output.write("".join(f"{edge - first:x}\n" for edge in model.accept_edge))

    # cycles from the last acceptance to the last packet on the ports
    print(f"count {args.atoms}")
    print(f"tail {model.cycles - (last - first)}")
    print(f"throughput_pct {model.throughput:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
