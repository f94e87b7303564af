#!/usr/bin/env python3
"""APB survivor in the error register enable, proved to show only where no master samples it"""

import sys

from miter_proof import Proof

# The survivor holds 'answered || refused' at 1 on line 139, so apb_slverr reads 1 between
# transfers instead of holding the last transfer's value. APB reads the signal only in the cycle
# with apb_ready, so the proof compares it there and every other output in every cycle. The
# controls change the same register where a master does see it.
ENABLE = """      if (answered || refused) begin
        apb_slverr <= answered ? response_error : 1'b1;
      end
"""
CHANGES = {
    "enable-at-1": ("""      if (1'b1) begin
        apb_slverr <= answered ? response_error : 1'b1;
      end
""", "the apb_slverr load enable held at 1"),
    "refusal-without-error": ("""      if (answered) begin
        apb_slverr <= response_error;
      end
""", "apb_slverr loaded on answers alone"),
    "answer-without-error": ("""      if (answered || refused) begin
        apb_slverr <= answered ? 1'b0 : 1'b1;
      end
""", "the core's error dropped from apb_slverr"),
}

PROOF = Proof(
    name="survivor_apb_slverr",
    source="rtl/top/zrop_apb.sv",
    module="zrop_apb",
    line=139,
    text=ENABLE,
    changes=CHANGES,
    mutant="enable-at-1",
    controls=["refusal-without-error", "answer-without-error"],
    miter="tests/proofs/apb_slverr_miter.sv",
    top="apb_slverr_miter",
    others=["rtl/common/zrop_sync.sv"],
    depth=2,
    reach=12,
    claim="changes apb_slverr only in cycles without apb_ready, and no other output",
)

if __name__ == "__main__":
    sys.exit(PROOF.main())
