import glob
import os
import re
import sys

# The kit ships behavioural models of its RVT cells only. The netlists also use the LVT and SLVT
# cells, whose function is the same, so each model is written once per flavour under the
# flavour's name. The copies are made at run time in the build folder and never committed.
FLAVORS = ("R", "L", "SL")

# Flop and latch outputs get a delay of one time step of the models (10 ps), so that no shift in a
# zero-delay simulation depends on the order in which the buffers of a clock tree are evaluated.
OUTPUT_DELAY = "#(0.01)"


def main():
    if len(sys.argv) != 3:
        print("usage: cell_models.py MODEL_DIR OUTPUT")
        return 2
    folder, output = sys.argv[1:]
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(folder, "empty.v"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        print(f"cell_models: the kit's cell models are not all in {folder}")
        return 2

    text = ""
    for path in sources:
        with open(path) as handle:
            text += handle.read() + "\n"

    # sequential outputs are driven by a buffer behind the state primitive
    delayed, count = re.subn(r"\bbuf \((Q|QN), (int_fwire_IQN?)\)", rf"buf {OUTPUT_DELAY} (\1, \2)", text)
    if count == 0:
        print("cell_models: no flop output found to delay")
        return 2

    with open(output, "w") as handle:
        for flavor in FLAVORS:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", delayed))
    print(f"cell_models: {output} ({len(sources)} files, {count} flop outputs delayed, flavours {' '.join(FLAVORS)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
