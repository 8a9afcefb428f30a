// Descriptor stage: bounds and carry-save addresses of one pack group

module sau_address #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     request_valid,
  input  logic [3:0]               request_op,
  input  logic [7:0]               request_mask,
  input  logic [9:0]               request_tag,
  input  logic [255:0]             request_position,
  input  logic [1023:0]            request_data,
  input  logic [63:0]              descriptor,
  input  logic                     take,
  output logic                     request_advance,
  output logic                     second_next,
  output logic                     valid,
  output logic                     valid_next,
  output logic                     upper,
  output logic                     first,
  output logic [3:0]               op,
  output logic [9:0]               tag,
  output logic [3:0]               format,
  output logic [7:0]               live,
  output logic                     simple,
  output logic [LANES-1:0][26:0]   line_sum,
  output logic [LANES-1:0][26:0]   line_carry,
  output logic [LANES-1:0][2:0]    word,
  output logic [LANES-1:0][127:0]  data
);

  // A request has two pack groups: lanes 0 to LANES-1 and the lanes above.
  localparam int UPPER = 8 - LANES;

  // Check the bounds of every lane, for the collector entry of an atomic
  logic [7:0] in_bounds;
  logic       is_store;
  logic       is_atomic;
  logic [7:0] request_live;

  for (genvar i = 0; i < 8; i++) begin : g_bounds
    logic [15:0] x;
    logic [15:0] y;

    assign x = request_position[32 * i +: 16];
    assign y = request_position[32 * i + 16 +: 16];
    assign in_bounds[i] = (x[15:12] == 4'd0) && (x[11:0] <= descriptor[51:40]) && (y[15:12] == 4'd0) &&
                          (y[11:0] <= descriptor[63:52]) && !descriptor[3];
  end

  // Keep the lanes that take effect: active, in bounds, and R32 for an atomic
  assign is_store = (request_op == 4'd0);
  assign is_atomic = (request_op >= 4'd3);
  assign request_live = request_mask & in_bounds & {8{is_store || (is_atomic && (descriptor[3:0] == 4'd0))}};

  // Split the request into its groups
  // A group without an active lane is skipped; an atomic or FLUSH keeps at least its lower group, which
  // carries the response.
  logic lower_active;
  logic upper_active;
  logic lower_used;
  logic upper_used;

  assign lower_active = (request_mask[LANES-1:0] != '0);
  assign upper_active = (request_mask[7:LANES] != '0);
  assign lower_used = lower_active || (request_op == 4'd2) || (!is_store && !upper_active);
  assign upper_used = upper_active && (request_op != 4'd2);

  // Hold the upper group of a two-group request, so that the request register frees after one cycle
  // The descriptor fields travel along, because the next request reads the table at its accepting edge.
  logic                     second_valid;
  logic [3:0]               second_op;
  logic [9:0]               second_tag;
  logic [7:0]               second_live;
  logic [39:0]              second_descriptor;
  logic [LANES-1:0][31:0]   second_position;
  logic [LANES-1:0][127:0]  second_data;
  logic                     second_load;
  logic                     second_clk;

  assign request_advance = request_valid && !second_valid && take;
  assign second_load = request_advance && lower_used && upper_used;
  assign second_next = second_load || (second_valid && !take);

  always_ff @(posedge clk) begin
    if (!reset_n)
      second_valid <= 1'b0;
    else
      second_valid <= second_next;
  end

  sau_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_op <= request_op;
    second_tag <= request_tag;
    second_live <= request_live;
    second_descriptor <= descriptor[39:0];
    for (int s = 0; s < LANES; s++) begin
      if (s < UPPER) begin
        second_position[s] <= request_position[32 * (LANES + s) +: 32];
        second_data[s] <= request_data[128 * (LANES + s) +: 128];
      end else begin
        second_position[s] <= 32'd0;
        second_data[s] <= 128'd0;
      end
    end
  end

  // Present the held upper group first, else the request's first group
  logic                     item_upper;
  logic                     item_first;
  logic [3:0]               item_op;
  logic [9:0]               item_tag;
  logic [7:0]               item_live;
  logic [39:0]              item_descriptor;
  logic [LANES-1:0][31:0]   item_position;
  logic [LANES-1:0][127:0]  item_data;

  always_comb begin
    if (second_valid) begin
      item_upper = 1'b1;
      item_first = 1'b0;
      item_op = second_op;
      item_tag = second_tag;
      item_live = second_live;
      item_descriptor = second_descriptor;
      item_position = second_position;
      item_data = second_data;
    end else begin
      item_upper = !lower_used;
      item_first = 1'b1;
      item_op = request_op;
      item_tag = request_tag;
      item_live = request_live;
      item_descriptor = descriptor[39:0];
      for (int s = 0; s < LANES; s++) begin
        if (lower_used) begin
          item_position[s] = request_position[32 * s +: 32];
          item_data[s] = request_data[128 * s +: 128];
        end else if (s < UPPER) begin
          item_position[s] = request_position[32 * (LANES + s) +: 32];
          item_data[s] = request_data[128 * (LANES + s) +: 128];
        end else begin
          item_position[s] = 32'd0;
          item_data[s] = 128'd0;
        end
      end
    end
  end

  // Compute each slot's address in carry-save form
  logic [LANES-1:0][26:0] slot_sum;
  logic [LANES-1:0][26:0] slot_carry;
  logic [LANES-1:0][2:0]  slot_word;

  for (genvar s = 0; s < LANES; s++) begin : g_lane
    sau_address_lane u_lane (
      .x          (item_position[s][11:0]),
      .y          (item_position[s][27:16]),
      .descriptor (item_descriptor),
      .line_sum   (slot_sum[s]),
      .line_carry (slot_carry[s]),
      .word       (slot_word[s])
    );
  end

  // Mark an atomic that the issue stage finishes in one cycle: one group and at most two lanes
  logic [3:0] live_count;

  always_comb begin
    live_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      live_count = live_count + 4'(item_live[i]);
    end
  end

  // Register the stage
  logic load;

  assign load = take && (second_valid || request_valid);
  assign valid_next = load || (valid && !take);

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= 1'b0;
    else
      valid <= valid_next;
  end

  logic stage_clk;

  sau_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    upper <= item_upper;
    first <= item_first;
    op <= item_op;
    tag <= item_tag;
    format <= item_descriptor[3:0];
    live <= item_live;
    simple <= (item_op >= 4'd3) && !second_valid && !(lower_used && upper_used) && (live_count <= 4'd2);
    line_sum <= slot_sum;
    line_carry <= slot_carry;
    word <= slot_word;
    data <= item_data;
  end

endmodule
