// Address stage: byte addresses, banks and half-line entries of one pack group

module sau_route #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     load,
  input  logic                     advance,
  input  logic                     in_upper,
  input  logic [3:0]               in_op,
  input  logic [9:0]               in_tag,
  input  logic [3:0]               in_format,
  input  logic [7:0]               in_live,
  input  logic [LANES-1:0][26:0]   in_line_sum,
  input  logic [LANES-1:0][26:0]   in_line_carry,
  input  logic [LANES-1:0][2:0]    in_word,
  input  logic [LANES-1:0][127:0]  in_data,
  output logic [LANES-1:0]         group_live,
  output logic [LANES-1:0][2:0]    group_rank,
  output logic                     valid,
  output logic                     upper,
  output logic [3:0]               op,
  output logic [9:0]               tag,
  output logic [3:0]               format,
  output logic [7:0]               live,
  output logic [LANES-1:0][29:0]   address,
  output logic [LANES-1:0][1:0]    bank,
  output logic [LANES-1:0]         leader,
  output logic [LANES-1:0][2:0]    member,
  output logic [LANES-1:0]         kill,
  output logic [LANES-1:0][127:0]  data
);

  // Take the live lanes of this group
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      if (in_upper)
        group_live[s] = (LANES + s < 8) ? in_live[(LANES + s) % 8] : 1'b0;
      else
        group_live[s] = in_live[s];
    end
  end

  // Add the carry-save halves into byte address bits 31:2
  logic [LANES-1:0][29:0] slot_address;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      slot_address[s] = {in_line_sum[s] + in_line_carry[s], in_word[s]};
    end
  end

  // Select the bank from the address hash
  logic [LANES-1:0][1:0] slot_bank;

  for (genvar s = 0; s < LANES; s++) begin : g_hash
    sau_hash u_hash (
      .address ({slot_address[s], 2'b00}),
      .bank    (slot_bank[s])
    );
  end

  // Join a store's texels that share a 16-byte half line into one entry, led by the lowest slot
  // A texel with the same address as a higher slot is killed, so that the higher lane's bytes remain. Every
  // atomic lane is its own entry.
  logic                   is_store;
  logic [LANES-1:0][27:0] slot_half;
  logic [LANES-1:0]       slot_leader;
  logic [LANES-1:0][2:0]  slot_member;
  logic [LANES-1:0]       slot_kill;

  assign is_store = (in_op == 4'd0);

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      slot_half[s] = 28'(slot_address[s] >> 2);
    end
  end

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      slot_leader[s] = group_live[s];
      slot_member[s] = 3'(s);
      slot_kill[s] = 1'b0;
      if (is_store) begin
        for (int t = LANES - 1; t >= 0; t--) begin
          if (t < s && group_live[t] && (slot_half[t] == slot_half[s])) begin
            slot_leader[s] = 1'b0;
            slot_member[s] = 3'(t);
          end
        end
        for (int t = 0; t < LANES; t++) begin
          if (t > s && group_live[t] && (slot_address[t] == slot_address[s])) slot_kill[s] = 1'b1;
        end
      end
    end
  end

  // Rank each live lane among the earlier live lanes of its bank, for an atomic
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      group_rank[s] = 3'd0;
      for (int t = 0; t < LANES; t++) begin
        if (t < s) group_rank[s] = group_rank[s] + 3'(group_live[t] && (slot_bank[t] == slot_bank[s]));
      end
    end
  end

  // Register the stage
  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= 1'b0;
    else
      valid <= load || (valid && !advance);
  end

  logic stage_clk;

  sau_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    upper <= in_upper;
    op <= in_op;
    tag <= in_tag;
    format <= in_format;
    live <= in_live;
    address <= slot_address;
    bank <= slot_bank;
    leader <= slot_leader;
    member <= slot_member;
    kill <= slot_kill;
    data <= in_data;
  end

endmodule
