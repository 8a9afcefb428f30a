// Integrated clock gate

module scan_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!clk)
      latched = enable | test_enable;
  end

  assign gated_clk = clk & latched;

endmodule
