#!/usr/bin/env python3
# Kit cell models in every threshold

import argparse
import pathlib
import re
import sys

THRESHOLDS = ("R", "L", "SL")
FILES = (
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)


def main():
    parser = argparse.ArgumentParser(description="write the kit's cell models once for each threshold")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    model_dir = pathlib.Path(args.platform) / "verilog" / "stdcell"
    primitives = {}
    modules = {}

    # Collect primitives and modules
    for name in FILES:
        path = model_dir / name
        if not path.is_file():
            sys.exit(f"cell_models: missing {path}")
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    if not primitives or not modules:
        sys.exit("cell_models: no primitive or module found in the kit's models")

    # Write one copy of each module per threshold
    # The kit ships Verilog for RVT cells only, and the LVT and SLVT cells of the same name have the same function.
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    for base, text in modules.items():
        for threshold in THRESHOLDS:
            renamed = re.sub(r"^module\s+\w+_ASAP7_75t_R\b", f"module {base}_ASAP7_75t_{threshold}", text, count=1)
            lines += ["`celldefine", renamed, "`endcelldefine", ""]
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells in {len(THRESHOLDS)} thresholds, {len(primitives)} primitives, to {output}")


if __name__ == "__main__":
    main()
