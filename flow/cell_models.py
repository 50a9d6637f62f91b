#!/usr/bin/env python3
# Cell models of every threshold flavor

import re
import sys
from pathlib import Path

# The kit ships behavioural models for its RVT cells only. The LVT and SLVT cells have the same
# functions, so their models are the RVT text under the flavor's suffix. The user-defined
# primitives stand behind include guards and are defined once.
FLAVORS = ("R", "L", "SL")
MODEL_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_*.v", "asap7sc7p5t_SIMPLE_RVT_TT_*.v",
               "asap7sc7p5t_AO_RVT_TT_*.v", "asap7sc7p5t_OA_RVT_TT_*.v",
               "asap7sc7p5t_SEQ_RVT_TT_*.v", "empty.v")

# Delay every flip-flop output by the models' time step (10 ps). Without timing, a clock that
# passes more buffers or a clock gate arrives some delta cycles later, and a flip-flop on it can
# take data that another flip-flop has already changed in that time step.
CLOCK_TO_OUTPUT = "0.01"


def delay_flip_flop(match):
    module = match.group(0)
    function = module.split("// Timing")[0]
    if not re.search(r"^\s*altos_dff\w*\s*\(", function, flags=re.M):
        return module
    delayed, count = re.subn(r"^(\s*)buf \((QN?,)", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2", module, flags=re.M)
    if count != 1:
        sys.exit(f"cell_models: {count} outputs found in a flip-flop model, expected one")
    return delayed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py PLATFORM_DIR OUTPUT")
    model_dir = Path(sys.argv[1]) / "verilog" / "stdcell"
    output = Path(sys.argv[2])

    # Read the kit's model files
    texts = []
    for pattern in MODEL_FILES:
        found = sorted(model_dir.glob(pattern))
        if len(found) != 1:
            sys.exit(f"cell_models: expected one {pattern} in {model_dir}, found {len(found)}")
        texts.append(found[0].read_text())
    kit = "\n".join(texts)
    kit = re.sub(r"^module\s.*?^endmodule", delay_flip_flop, kit, flags=re.M | re.S)
    names = re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", kit, flags=re.M)
    if not names:
        sys.exit(f"cell_models: no RVT cell model in {model_dir}")

    # Write one copy a flavor
    parts = [f"// Cell models for simulation, written by flow/cell_models.py from {model_dir}\n"]
    for flavor in FLAVORS:
        parts.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", kit))
    output.write_text("\n".join(parts))
    flip_flops = kit.count(f"buf #({CLOCK_TO_OUTPUT})")
    print(f"cell_models: {len(set(names))} cells ({flip_flops} flip-flops) in {len(FLAVORS)} flavors "
          f"written to {output}")


if __name__ == "__main__":
    main()
