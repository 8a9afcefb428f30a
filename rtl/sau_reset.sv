// Reset registers and bank walk wait

module sau_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] bank_ready,
  output logic       reset_n,
  output logic       port_enable,
  output logic       walk_done
);

  // Pass the reset through two registers before it fans out
  logic first_n;

  always_ff @(posedge clk) begin
    first_n <= rst_n;
    reset_n <= first_n;
  end

  // Keep the west-edge ready and valid outputs low from the first edge of a reset
  assign port_enable = rst_n && first_n && reset_n;

  // Wait for every bank to end its walk of the line indices
  // The banks' ready outputs are ignored in the first cycle after the reset, when they may still show the state
  // from before it.
  logic settled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settled <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      settled <= 1'b1;
      walk_done <= walk_done || (settled && (&bank_ready));
    end
  end

endmodule
