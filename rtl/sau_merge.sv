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
  input  logic                     atomic_issue,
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

  for (genvar s = 0; s < LANES; s++) begin : g_place
    logic         present;
    logic [1:0]   word;
    logic [127:0] texel;
    logic [3:0]   whole;
    logic [3:0]   pair;
    logic [3:0]   single;

    assign present = store_valid && store_lane[s];
    assign word = store_word[s];
    assign texel = pack_data[128 * s +: 128];

    always_comb begin
      for (int w = 0; w < 4; w++) begin
        whole[w] = present && (store_size == 2'd2);
        pair[w] = present && (store_size == 2'd1) && (word[1] == 1'(w / 2));
        single[w] = present && (store_size == 2'd0) && (word == 2'(w));
      end
    end

    assign placed[s] = {((whole[3] ? texel[127:96] : 32'd0) | (pair[3] ? texel[63:32] : 32'd0) |
                         (single[3] ? texel[31:0] : 32'd0)),
                        ((whole[2] ? texel[95:64] : 32'd0) | ((pair[2] || single[2]) ? texel[31:0] : 32'd0)),
                        (((whole[1] || pair[1]) ? texel[63:32] : 32'd0) | (single[1] ? texel[31:0] : 32'd0)),
                        ((whole[0] || pair[0] || single[0]) ? texel[31:0] : 32'd0)};
  end

  // Put store and atomic data on one bus a slot; only one of them is ever active
  // An atomic entry carries its collector entry and lane above its operand and compare value.
  logic [LANES-1:0][127:0] slot_data;

  for (genvar s = 0; s < LANES; s++) begin : g_slot
    logic [63:0] atomic;

    assign atomic = 64'(atomic_slot[s]);
    assign slot_data[s] = placed[s] | (atomic_go[s] ? {58'd0, atomic_lane[s], atomic_entry, atomic} : 128'd0);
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
  function automatic logic port_match(logic [1:0] phase, logic [2:0] rank, int port);
    return ((32'(phase) + 32'(rank)) % PORTS) == port;
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar j = 0; j < PORTS; j++) begin : g_port
      logic [LANES-1:0] store_select;
      logic [LANES-1:0] atomic_select;
      logic [LANES-1:0] field_select;
      logic [LANES-1:0] data_select;
      logic             flush_select;
      logic [3:0]       op;
      logic [29:0]      address;
      logic [3:0]       mask;
      logic [127:0]     data;

      // Select the entry of this port, and the texels that form it
      // An atomic lane is selected whether or not it issues in this cycle; only the port's valid waits for the
      // room check, which keeps that late signal out of the data path.
      always_comb begin
        for (int s = 0; s < LANES; s++) begin
          store_select[s] = store_valid && store_leader[s] && (store_bank[s] == 2'(b)) &&
                            port_match(tail_phase[b], store_rank[s], j);
          atomic_select[s] = atomic_go[s] && (atomic_bank[s] == 2'(b)) && port_match(tail_phase[b], atomic_rank[s], j);
          field_select[s] = store_select[s] || atomic_select[s];
        end
        for (int s = 0; s < LANES; s++) begin
          data_select[s] = atomic_select[s];
          for (int t = 0; t < LANES; t++) begin
            if (store_valid && store_lane[s] && (store_member[s] == 3'(t))) begin
              data_select[s] = data_select[s] || store_select[t];
            end
          end
        end
      end

      assign flush_select = flush_go && (32'(tail_phase[b]) == j);

      // Gather the fields and data of the selected slots
      always_comb begin
        op = flush_select ? 4'd2 : 4'd0;
        address = 30'd0;
        mask = 4'd0;
        data = flush_select ? {61'd0, atomic_entry, 64'd0} : 128'd0;
        for (int s = 0; s < LANES; s++) begin
          if (field_select[s]) begin
            op = op | field_op[s];
            address = address | field_address[s];
            mask = mask | field_mask[s];
          end
          if (data_select[s]) data = data | slot_data[s];
        end
      end

      assign in_valid[b][j] = flush_select || (|store_select) || (atomic_issue && (|atomic_select));
      assign in_op[b][j] = op;
      assign in_address[b][j] = address;
      assign in_mask[b][j] = mask;
      assign in_data[b][j] = data;
    end
  end

endmodule
