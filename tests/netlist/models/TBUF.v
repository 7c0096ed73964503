// ==============================================================================
// TBUF.v
// Yosys generic tristate buffer, as synthesis leaves it on the SDRAM data pins
// ==============================================================================

`timescale 1ps/1ps

// Drives A onto Y while E is high and releases Y otherwise; an unknown E reads
// as an unknown Y in a four-state run.
module \$_TBUF_ (
  input  A,
  input  E,
  output Y
);

  assign Y = E ? A : 1'bz;

endmodule
