// Behavioural model of the library latch that is open while CLK is low.
module DLLx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  // The design ties D low until the scan chains are stitched.
  /* verilator lint_off NOLATCH */
  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end
  /* verilator lint_on NOLATCH */

endmodule
