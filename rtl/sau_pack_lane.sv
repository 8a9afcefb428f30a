// Pack lane

module sau_pack_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         texel_load,
  input  logic [127:0] texel,
  input  logic         stage1_load,
  input  logic         stage2_load,
  input  logic         output_load,
  input  logic         output_keep,
  input  logic [3:0]   format_a,
  input  logic [3:0]   format_b,
  input  logic [3:0]   format_c,
  output logic [127:0] packed_texel
);

  localparam logic [3:0] R32 = 4'd0;
  localparam logic [3:0] RGBA32 = 4'd1;
  localparam logic [3:0] RGBA16_FLOAT = 4'd2;
  localparam logic [3:0] RGBA8_UNORM = 4'd3;
  localparam logic [3:0] RGBA8_SNORM = 4'd4;
  localparam logic [3:0] RGBA8_SRGB = 4'd5;
  localparam logic [3:0] RGB10A2_UNORM = 4'd6;
  localparam logic [3:0] R11G11B10_FLOAT = 4'd7;

  // Gate the clock of each register stage
  logic texel_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic output_clk;

  sau_clock_gate u_texel_gate (
    .clk         (clk),
    .enable      (texel_load),
    .test_enable (scan_en),
    .gated_clk   (texel_clk)
  );

  sau_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  sau_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  sau_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Register the input texel
  logic [127:0] texel_q;

  always_ff @(posedge texel_clk) begin
    texel_q <= texel;
  end

  // Convert the four channels
  logic [31:0] result [4];

  for (genvar c = 0; c < 4; c++) begin : g_channel
    sau_pack_channel #(
      .CHANNEL (c)
    ) u_channel (
      .stage1_clk (stage1_clk),
      .stage2_clk (stage2_clk),
      .format_a   (format_a),
      .format_b   (format_b),
      .format_c   (format_c),
      .value      (texel_q[32*c+:32]),
      .result     (result[c])
    );
  end

  // Place the channels in the packed texel, zero when the lane is empty
  logic [127:0] packed_next;

  always_comb begin
    packed_next = 128'd0;
    if (output_keep) begin
      case (format_c)
        R32: packed_next = {96'd0, result[0]};
        RGBA32: packed_next = {result[3], result[2], result[1], result[0]};
        RGBA16_FLOAT: packed_next = {64'd0, result[3][15:0], result[2][15:0], result[1][15:0], result[0][15:0]};
        RGBA8_UNORM,
        RGBA8_SNORM,
        RGBA8_SRGB: packed_next = {96'd0, result[3][7:0], result[2][7:0], result[1][7:0], result[0][7:0]};
        RGB10A2_UNORM: packed_next = {96'd0, result[3][1:0], result[2][9:0], result[1][9:0], result[0][9:0]};
        R11G11B10_FLOAT: packed_next = {96'd0, result[2][9:0], result[1][10:0], result[0][10:0]};
        default: packed_next = 128'd0;
      endcase
    end
  end

  // Register the packed texel
  always_ff @(posedge output_clk) begin
    packed_texel <= packed_next;
  end

endmodule
