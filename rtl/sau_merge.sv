// Merge of packed texels and routing into the bank queues

module sau_merge #(
  parameter int LANES = 4,
  parameter int PORTS = 3
) (
  input  logic [128*LANES-1:0]     pack_data,
  input  logic                     store_valid,
  input  logic [LANES-1:0]         store_lane,
  input  logic [1:0]               store_size,
  input  logic [LANES-1:0][2:0]    store_member,
  input  logic [LANES-1:0][1:0]    store_word,
  input  logic [LANES-1:0]         store_leader,
  input  logic [LANES-1:0][27:0]   store_key,
  input  logic [LANES-1:0][1:0]    store_bank,
  input  logic [LANES-1:0][2:0]    store_rank,
  input  logic [LANES-1:0][3:0]    store_mask,
  input  logic [LANES-1:0]         atomic_go,
  input  logic [LANES-1:0][127:0]  atomic_slot,
  input  logic [LANES-1:0][29:0]   atomic_address,
  input  logic [LANES-1:0][2:0]    atomic_lane,
  input  logic [LANES-1:0][1:0]    atomic_bank,
  input  logic [LANES-1:0][2:0]    atomic_rank,
  input  logic [3:0]               atomic_op,
  input  logic [2:0]               atomic_entry,
  input  logic                     flush_go,
  input  logic [3:0][1:0]          tail_phase,
  output logic [3:0][PORTS-1:0] in_valid,
  output logic [3:0][PORTS-1:0][3:0] in_op,
  output logic [3:0][PORTS-1:0][29:0] in_address,
  output logic [3:0][PORTS-1:0][3:0] in_mask,
  output logic [3:0][PORTS-1:0][127:0] in_data
);

  // Place each packed texel in its half line
  // Texels are aligned to their size, so a 4-byte texel fills one word, an 8-byte texel one pair and a 16-byte
  // texel the whole half. Word w therefore takes texel word w, w modulo 2 or 0.
  logic [LANES-1:0][127:0] placed;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      logic       present;
      logic [3:0] whole;
      logic [3:0] pair;
      logic [3:0] single;

      present = store_valid && store_lane[s];
      for (int w = 0; w < 4; w++) begin
        whole[w] = present && (store_size == 2'd2);
        pair[w] = present && (store_size == 2'd1) && (store_word[s][1] == w[1]);
        single[w] = present && (store_size == 2'd0) && (store_word[s] == w[1:0]);
      end
      placed[s][31:0] = (whole[0] || pair[0] || single[0]) ? pack_data[128 * s +: 32] : 32'd0;
      placed[s][63:32] = ((whole[1] || pair[1]) ? pack_data[128 * s + 32 +: 32] : 32'd0) |
                         (single[1] ? pack_data[128 * s +: 32] : 32'd0);
      placed[s][95:64] = (whole[2] ? pack_data[128 * s + 64 +: 32] : 32'd0) |
                         ((pair[2] || single[2]) ? pack_data[128 * s +: 32] : 32'd0);
      placed[s][127:96] = (whole[3] ? pack_data[128 * s + 96 +: 32] : 32'd0) |
                          (pair[3] ? pack_data[128 * s + 32 +: 32] : 32'd0) |
                          (single[3] ? pack_data[128 * s +: 32] : 32'd0);
    end
  end

  // Put store and atomic data on one bus a slot; only one of them is ever active
  // An atomic entry carries its collector entry and lane above its operand and compare value.
  logic [LANES-1:0][127:0] slot_data;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      slot_data[s] = placed[s] | (atomic_go[s] ? {58'd0, atomic_lane[s], atomic_entry, atomic_slot[s][63:0]} : 128'd0);
    end
  end

  // Give each entry its fields: a store entry its leader's, an atomic its lane's
  logic [LANES-1:0][3:0]  field_op;
  logic [LANES-1:0][29:0] field_address;
  logic [LANES-1:0][3:0]  field_mask;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      if (store_valid) begin
        field_op[s] = 4'd0;
        field_address[s] = {store_key[s], 2'b00};
        field_mask[s] = store_mask[s];
      end else begin
        field_op[s] = atomic_op;
        field_address[s] = atomic_address[s];
        field_mask[s] = 4'd0;
      end
    end
  end

  // Route entries to the insert ports of each bank queue
  // Rank r of a bank goes to port (tail phase + r) modulo the port count, so each port always feeds the same
  // entries of the queue.
  logic [3:0][PORTS-1:0][LANES-1:0] field_select;
  logic [3:0][PORTS-1:0][LANES-1:0] data_select;

  function automatic logic port_match(logic [1:0] phase, logic [2:0] rank, int port);
    return ((32'(phase) + 32'(rank)) % PORTS) == port;
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < PORTS; j++) begin
        for (int s = 0; s < LANES; s++) begin
          field_select[b][j][s] = (store_valid && store_leader[s] && (store_bank[s] == 2'(b)) &&
                                   port_match(tail_phase[b], store_rank[s], j)) ||
                                  (atomic_go[s] && (atomic_bank[s] == 2'(b)) &&
                                   port_match(tail_phase[b], atomic_rank[s], j));
        end
        for (int s = 0; s < LANES; s++) begin
          data_select[b][j][s] = atomic_go[s] && field_select[b][j][s];
          for (int t = 0; t <= s; t++) begin
            if (store_valid && store_lane[s] && (store_member[s] == 3'(t))) begin
              data_select[b][j][s] = data_select[b][j][s] || field_select[b][j][t];
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < PORTS; j++) begin
        in_valid[b][j] = flush_go && (32'(tail_phase[b]) == j);
        in_op[b][j] = in_valid[b][j] ? 4'd2 : 4'd0;
        in_address[b][j] = '0;
        in_mask[b][j] = '0;
        in_data[b][j] = in_valid[b][j] ? {61'd0, atomic_entry, 64'd0} : 128'd0;
        for (int s = 0; s < LANES; s++) begin
          if (field_select[b][j][s]) begin
            in_valid[b][j] = 1'b1;
            in_op[b][j] = in_op[b][j] | field_op[s];
            in_address[b][j] = in_address[b][j] | field_address[s];
            in_mask[b][j] = in_mask[b][j] | field_mask[s];
          end
          if (data_select[b][j][s]) begin
            in_data[b][j] = in_data[b][j] | slot_data[s];
          end
        end
      end
    end
  end

endmodule
