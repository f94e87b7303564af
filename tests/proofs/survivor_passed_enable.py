#!/usr/bin/env python3
"""Samples-passed counter survivor in its load enable, proved unobservable"""

import sys

from miter_proof import Proof

# The survivor holds 'passed != 5'd0' at 1 on line 246, so the counter also loads when the added
# count is zero, which adds nothing and leaves the carry clear. The controls change the same
# enable where it drops counts.
ENABLE = "    end else if (passed != 5'd0) begin\n"
CHANGES = {
    "enable-at-1": ("    end else if (1'b1) begin\n", "the samples-passed load enable held at 1"),
    "enable-at-0": ("    end else if (1'b0) begin\n", "the samples-passed load enable held at 0"),
    "enable-above-1": ("    end else if (passed > 5'd1) begin\n", "the samples-passed load enable low for a count of 1"),
}

PROOF = Proof(
    name="survivor_passed_enable",
    source="rtl/top/zrop_registers.sv",
    module="zrop_registers",
    line=246,
    text=ENABLE,
    changes=CHANGES,
    mutant="enable-at-1",
    controls=["enable-at-0", "enable-above-1"],
    miter="tests/proofs/passed_enable_miter.sv",
    top="passed_enable_miter",
    others=["rtl/common/zrop_sync.sv"],
    depth=2,
    reach=12,
)

if __name__ == "__main__":
    sys.exit(PROOF.main())
