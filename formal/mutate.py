#!/usr/bin/env python3
# Mutant copies of RTL modules for the proofs

import argparse
import sys

# name: (source, module, [(text, replacement)])
MUTANTS = {
    # reset value of cross_phase inverted
    "cross_phase": ("rtl/che_dot_product.sv", "che_dot_product", [
        ("      cross_phase <= 1'b0;\n", "      cross_phase <= 1'b1;\n"),
    ]),
    # reset value of rp_valid inverted
    "rp_valid": ("rtl/che_capture.sv", "che_capture", [
        ("      rp_valid <= 1'b0;\n", "      rp_valid <= 1'b1;\n"),
    ]),
    # reset value of word_valid inverted, which raises rp_valid after the
    # correlator's bank reset, so the rp_valid proof must fail on it
    "word_valid": ("rtl/che_capture.sv", "che_capture", [
        ("      word_valid <= 1'b0;\n", "      word_valid <= 1'b1;\n"),
    ]),
    # shift_valid inverted as the load condition of shift_lane alone
    "shift_lane": ("rtl/che_dot_product.sv", "che_dot_product", [
        ("      shift_lane <= reduced_lane;\n    end\n",
         "    end\n    if (!shift_valid) begin\n      shift_lane <= reduced_lane;\n    end\n"),
    ]),
    # cross_phase held high, so that gamma takes every sum; it changes out_x,
    # so the cross_phase proof must fail on it
    "cross_stuck": ("rtl/che_dot_product.sv", "che_dot_product", [
        ("      cross_phase <= column_valid;\n", "      cross_phase <= 1'b1;\n"),
    ]),
    # shift_valid inverted as the load condition of shift and shift_lane,
    # which changes out_x, so its proof must fail
    "shift_load": ("rtl/che_dot_product.sv", "che_dot_product", [
        ("    if (shift_valid) begin\n      shift <=", "    if (!shift_valid) begin\n      shift <="),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description="Write a mutant copy of an RTL module.")
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("output")
    args = parser.parse_args()

    source, module, edits = MUTANTS[args.name]
    with open(source) as file:
        text = file.read()

    # Rename the module so that it can sit beside the original
    edits = [(f"module {module} ", f"module {module}_mutant ")] + edits
    for old, new in edits:
        if text.count(old) != 1:
            print(f"mutate: '{old.strip()}' occurs {text.count(old)} times in {source}, expected once")
            return 1
        text = text.replace(old, new)

    with open(args.output, "w") as file:
        file.write(f"// Mutant {args.name} of {module}, written by formal/mutate.py\n")
        file.write(text)
    print(f"mutate: wrote {args.name} of {module} to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
