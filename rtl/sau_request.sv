// Request register and input control

module sau_request (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          port_enable,
  input  logic          walk_done,
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [3:0]    req_op,
  input  logic [7:0]    req_mask,
  input  logic [9:0]    req_tag,
  input  logic [255:0]  req_addr,
  input  logic [1023:0] req_data,
  input  logic          advance,
  input  logic          advance_next,
  input  logic          flush_left,
  output logic          valid,
  output logic [3:0]    op,
  output logic [7:0]    mask,
  output logic [9:0]    tag,
  output logic [255:0]  position,
  output logic [1023:0] data,
  output logic          desc_read,
  output logic          desc_write
);

  localparam logic [3:0] OP_STORE = 4'd0;
  localparam logic [3:0] OP_CONFIG = 4'd1;
  localparam logic [3:0] OP_FLUSH = 4'd2;

  // Accept only while rst_n is high, because a reset edge carries no transfer
  // A CONFIG ends at its accepting edge, and so does a store without an active lane.
  logic accept;
  logic load;

  assign accept = req_valid && req_ready && rst_n;
  assign load = accept && (req_op != OP_CONFIG) && ((req_op != OP_STORE) || (req_mask != 8'd0));

  // Read the descriptor at the accepting edge; a CONFIG writes it at that edge instead
  assign desc_read = load;
  assign desc_write = accept && (req_op == OP_CONFIG);

  // Hold the request until the descriptor stage takes it
  logic valid_next;

  assign valid_next = (valid && !advance) || load;

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= 1'b0;
    else
      valid <= valid_next;
  end

  logic request_clk;

  sau_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    op <= req_op;
    mask <= req_mask;
    tag <= req_tag;
    position <= req_addr;
    data <= req_data;
  end

  // Hold the input from a FLUSH until its response has left
  logic flush_hold;
  logic flush_hold_next;

  assign flush_hold_next = (flush_hold && !flush_left) || (accept && (req_op == OP_FLUSH));

  always_ff @(posedge clk) begin
    if (!reset_n)
      flush_hold <= 1'b0;
    else
      flush_hold <= flush_hold_next;
  end

  // Raise ready only when the request register is sure to be free at the next edge
  always_ff @(posedge clk) begin
    req_ready <= port_enable && walk_done && !flush_hold_next && (!valid_next || advance_next);
  end

endmodule
