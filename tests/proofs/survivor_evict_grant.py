#!/usr/bin/env python3
"""Tile control survivor in the eviction read request, proved unobservable under the top's grant rule"""

import sys

from miter_proof import Proof

# Mutant 96 of the seed-3 draw holds the state match of the grant branch at 1, so a registered
# grant asks for an eviction read in whatever state it finds the control. The top's eviction
# buffer grants only a request it has noted, and the control waits in its grant state from that
# request until the grant, so the grant always finds the control there. With the tile's inputs
# free this mutant is seen, so sign-off's own proof can't replace it. The controls start the
# reads before the grant, which the same rule leaves visible.
REQUEST = "    evict_request   = 1'b0;\n"
CHANGES = {
    "s3-96": ("    evict_request   = grant_port;\n", "an eviction read for every registered grant"),
    "wait-reads": ("    evict_request   = state == EVICT_WAIT;\n", "eviction reads from the start of the wait"),
    "request-reads": ("    evict_request   = mq_evict;\n", "an eviction read with the request"),
}

PROOF = Proof(
    name="survivor_evict_grant",
    source="rtl/tile/zrop_tile_control.sv",
    module="zrop_tile_control",
    line=103,
    text=REQUEST,
    changes=CHANGES,
    mutant="s3-96",
    controls=["wait-reads", "request-reads"],
    miter="tests/proofs/evict_grant_miter.sv",
    top="evict_grant_miter",
    others=[],
    depth=2,
    reach=12,
    claim="changes no output while the top grants only noted requests",
)

if __name__ == "__main__":
    sys.exit(PROOF.main())
