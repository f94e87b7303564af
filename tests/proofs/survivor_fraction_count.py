#!/usr/bin/env python3
"""Fraction counts and msb_index of subnormal coefficients, proved unobservable"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import survivor_eval_step as step  # noqa: E402

step.NAME = "survivor_fraction_count"

# Lines of the count that the changes replace
UPPER_ZEROS = "        assign zeros[node] = upper_found ? {1'b0, g_level[level - 1].zeros[2 * node + 1]}"
LOWER_ZEROS = "                                         : {1'b1, g_level[level - 1].zeros[2 * node]};"


def upper_zeros_set(level, node):
    return UPPER_ZEROS, (f"        assign zeros[node] = upper_found ? {{1'((level == {level}) && (node == {node})),"
                         " g_level[level - 1].zeros[2 * node + 1]}")


def lower_zeros_cleared(level, node):
    return LOWER_ZEROS, (f"                                         : {{1'(!((level == {level}) && (node == {node}))),"
                         " g_level[level - 1].zeros[2 * node]};")


def msb_index(constants):
    return step.MSB_INDEX, f"  assign msb_index = hidden ? {constants};"


FRACTION_A = [("zrop_eval_unpack", "u_unpack_a"), ("zrop_eval_lzc", "u_fraction_lzc")]
FRACTION_B = [("zrop_eval_unpack", "u_unpack_b"), ("zrop_eval_lzc", "u_fraction_lzc")]
FRACTION_C = [("zrop_eval_unpack", "u_unpack_c"), ("zrop_eval_lzc", "u_fraction_lzc")]
SUM_LEADING = [("zrop_eval_normalize", "u_sum_normalize"), ("zrop_eval_lzc", "u_leading")]

# Path, module, line and its replacement, the lane signal where the change acts, description
step.CHANGES.update({
    # Mutant 24 of the seed-2 draw: bits 18 to 15 of b's fraction always read as found, so a
    # subnormal b under 2^-134 is given a wrong leading one
    "s2-24": (FRACTION_B, "zrop_eval_lzc", *step.lower_found_stuck(2, 6), "b_msb_index",
              "found[6] at 1 in level 2 of the fraction count of b"),
    # Mutant 2 of the seed-3 draw: the upper half of c's fraction count adds 8 when bits 22 to 15
    # hold a one
    "s3-2": (FRACTION_C, "zrop_eval_lzc", *upper_zeros_set(4, 1), "c_msb_index",
             "bit 3 of zeros[1] at 1 in level 4 of the fraction count of c, upper half found"),
    # Mutant 4 of the seed-3 draw: a subnormal c is given msb_index 30 - fraction_zeros
    "s3-4": ([("zrop_eval_unpack", "u_unpack_c")], "zrop_eval_unpack", *msb_index("5'd23 : 5'd30 - fraction_zeros"),
             "c_msb_index", "bit 3 of the constant 22 inverted in msb_index of c"),
    # Mutant 26 of the seed-3 draw: node 3 of level 3 of a's fraction count drops 4 when bits
    # 22 to 19 are zero
    "s3-26": (FRACTION_A, "zrop_eval_lzc", *lower_zeros_cleared(3, 3), "a_msb_index",
              "bit 2 of zeros[3] at 0 in level 3 of the fraction count of a, upper half empty"),

    # Controls, the same changes in the sum's leading count and in the msb_index of a normal c.
    # Node 62 of level 2 joins bits 154 to 151, node 15 of level 4 bits 158 to 143 and node 31
    # of level 3 bits 158 to 151 of the sum, where results of 2^-3 to 1 lead at the floor anchor.
    "sum-found": (SUM_LEADING, "zrop_eval_lzc", *step.lower_found_stuck(2, 62), "sum_exponent_field",
                  "found[62] at 1 in level 2 of the sum's leading count"),
    "sum-upper-zeros": (SUM_LEADING, "zrop_eval_lzc", *upper_zeros_set(4, 15), "sum_exponent_field",
                        "bit 3 of zeros[15] at 1 in level 4 of the sum's leading count"),
    "sum-lower-zeros": (SUM_LEADING, "zrop_eval_lzc", *lower_zeros_cleared(3, 31), "sum_exponent_field",
                        "bit 2 of zeros[31] at 0 in level 3 of the sum's leading count"),
    "normal-msb-c": ([("zrop_eval_unpack", "u_unpack_c")], "zrop_eval_unpack",
                     *msb_index("5'd7 : 5'd22 - fraction_zeros"), "c_msb_index",
                     "bit 4 of the constant 23 inverted in msb_index of a normal c"),
})

# Each change acts only on the msb_index of a subnormal coefficient, whose term stays under a
# bound of 52 whatever the index, as for s2-9 and s3-13 in survivor_eval_step
step.SURVIVORS = {"s2-24": "sum-found", "s3-2": "sum-upper-zeros", "s3-4": "normal-msb-c",
                  "s3-26": "sum-lower-zeros"}

if __name__ == "__main__":
    sys.exit(step.main())
