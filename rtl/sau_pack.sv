// Pack partition

module sau_pack #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pk_in_valid,
  input  logic [3:0]           pk_in_format,
  input  logic [LANES-1:0]     pk_in_lane_valid,
  input  logic [128*LANES-1:0] pk_in_texel,
  output logic                 pk_out_valid,
  output logic [LANES-1:0]     pk_out_lane_valid,
  output logic [128*LANES-1:0] pk_out_data,
  input  logic                 scan_en,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           scan_out
);

  assign scan_out = 2'b00;

  // Register the reset
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Carry valid flags and format along the four stages
  logic             in_valid_q;
  logic             stage1_valid_q;
  logic             stage2_valid_q;
  logic [LANES-1:0] in_lanes_q;
  logic [LANES-1:0] stage1_lanes_q;
  logic [LANES-1:0] stage2_lanes_q;
  logic [3:0]       in_format_q;
  logic [3:0]       stage1_format_q;
  logic [3:0]       stage2_format_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      in_valid_q <= 1'b0;
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      pk_out_valid <= 1'b0;
      in_lanes_q <= '0;
      stage1_lanes_q <= '0;
      stage2_lanes_q <= '0;
      pk_out_lane_valid <= '0;
    end else begin
      in_valid_q <= pk_in_valid;
      stage1_valid_q <= in_valid_q;
      stage2_valid_q <= stage1_valid_q;
      pk_out_valid <= stage2_valid_q;
      in_lanes_q <= pk_in_valid ? pk_in_lane_valid : '0;
      stage1_lanes_q <= in_lanes_q;
      stage2_lanes_q <= stage1_lanes_q;
      pk_out_lane_valid <= stage2_lanes_q;
    end
  end

  always_ff @(posedge clk) begin
    in_format_q <= pk_in_format;
    stage1_format_q <= in_format_q;
    stage2_format_q <= stage1_format_q;
  end

  // Convert one texel per lane
  // The output register also loads in reset and in the cycle after its lane was valid, so that it returns to zero.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    sau_pack_lane u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .texel_load   (pk_in_valid && pk_in_lane_valid[i]),
      .texel        (pk_in_texel[128*i+:128]),
      .stage1_load  (in_lanes_q[i]),
      .stage2_load  (stage1_lanes_q[i]),
      .output_load  (stage2_lanes_q[i] || pk_out_lane_valid[i] || !reset_n_q),
      .output_keep  (stage2_lanes_q[i] && reset_n_q),
      .format_a     (in_format_q),
      .format_b     (stage1_format_q),
      .format_c     (stage2_format_q),
      .packed_texel (pk_out_data[128*i+:128])
    );
  end

endmodule
