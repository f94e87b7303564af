#!/usr/bin/env python3
"""Tile control survivor in the eviction word count, proved unobservable"""

import sys

from miter_proof import Proof

# The survivor holds bit 0 of the count at 0 on the hold path of line 200, where no eviction read
# is made. The controls change the same count where it does reach the eviction address.
COUNT = """    else if (evict_request)
      evict_word <= evict_word + 4'd1;
"""
CHANGES = {
    "hold-bit0-at-0": ("""    else if (evict_request)
      evict_word <= evict_word + 4'd1;
    else
      evict_word <= {evict_word[3:1], 1'b0};
""", "bit 0 of the held eviction word count at 0"),
    "hold-bit1-at-1": ("""    else if (evict_request)
      evict_word <= evict_word + 4'd1;
    else
      evict_word <= {evict_word[3:2], 1'b1, evict_word[0]};
""", "bit 1 of the held eviction word count at 1"),
    "count-bit0-at-0": ("""    else if (evict_request)
      evict_word <= {evict_word[3:1], 1'b0} + 4'd1;
""", "bit 0 of the counted eviction word at 0"),
}

PROOF = Proof(
    name="survivor_evict_word",
    source="rtl/tile/zrop_tile_control.sv",
    module="zrop_tile_control",
    line=199,
    text=COUNT,
    changes=CHANGES,
    mutant="hold-bit0-at-0",
    controls=["hold-bit1-at-1", "count-bit0-at-0"],
    miter="tests/proofs/evict_word_miter.sv",
    top="evict_word_miter",
    others=[],
    depth=2,
    reach=10,
)

if __name__ == "__main__":
    sys.exit(PROOF.main())
