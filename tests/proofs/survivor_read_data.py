#!/usr/bin/env python3
"""Tile survivor in the SRAM read data register, proved unobservable"""

import sys

from miter_proof import Proof

# The survivor inverts the register's output bit 105, and the register's hold path takes that
# inverted bit, so the bit toggles on every edge without a capture. The compare takes the
# register two edges after its capture, so it sees the data as read. The controls invert the bit
# as the compare sees it, and take the read data at every edge.
REGISTER = """  always_ff @(posedge clk) begin
    if (read_capture)
      read_data <= ram_rdata;
  end
"""
CHANGES = {
    "bit105-toggles": ("""  logic [127:0] read_state;

  always_ff @(posedge clk) begin
    if (read_capture)
      read_state <= ram_rdata;
    else
      read_state <= read_data;
  end

  assign read_data = read_state ^ (128'd1 << 105);
""", "bit 105 of the read data register inverted at its output and hold path"),
    "bit105-inverted": ("""  logic [127:0] read_state;

  always_ff @(posedge clk) begin
    if (read_capture)
      read_state <= ram_rdata;
  end

  assign read_data = read_state ^ (128'd1 << 105);
""", "bit 105 of the read data register inverted at its output alone"),
    "capture-at-1": ("""  logic [127:0] read_state;

  always_ff @(posedge clk) begin
    read_state <= ram_rdata;
  end

  assign read_data = read_state;
""", "the read data register loaded at every edge"),
}

PROOF = Proof(
    name="survivor_read_data",
    source="rtl/tile/zrop_tile_sram.sv",
    module="zrop_tile_sram",
    line=71,
    text=REGISTER,
    changes=CHANGES,
    mutant="bit105-toggles",
    controls=["bit105-inverted", "capture-at-1"],
    miter="tests/proofs/read_data_miter.sv",
    top="read_data_miter",
    others=["rtl/tile/zrop_tile_context.sv", "rtl/tile/zrop_tile_compare.sv"],
    depth=3,
    reach=10,
)

if __name__ == "__main__":
    sys.exit(PROOF.main())
