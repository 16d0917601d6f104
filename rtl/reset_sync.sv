// Two-flop synchroniser for the external reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first;
  logic second;

  // These two flops are the synchroniser and take no reset of their own.
  always_ff @(posedge clk) begin
    first <= !rst_n;
    second <= first;
  end

  // Test mode drives the reset straight from the pin.
  assign rst = test_mode ? !rst_n : second;

endmodule
