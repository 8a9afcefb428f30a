// Bank hazard table

module sau_bank_table (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [6:0]   read_index,
  input  logic         read_new,
  input  logic         read_line_write,
  input  logic         read_atomic,
  input  logic [3:0]   read_op,
  input  logic [29:0]  read_addr,
  input  logic [31:0]  read_operand,
  input  logic [31:0]  read_compare,
  input  logic [2:0]   read_entry,
  input  logic [2:0]   read_lane,
  input  logic [255:0] read_data,
  input  logic [31:0]  read_mask,
  output logic         index_busy,
  output logic         replay_behind,
  input  logic         insert,
  input  logic         insert_need_fill,
  input  logic         rearm,
  input  logic         requeue,
  input  logic         retire,
  input  logic [3:0]   decision_id,
  output logic [15:0]  waiting,
  input  logic         response_valid,
  input  logic         response_live,
  input  logic [3:0]   response_id,
  output logic         response_drop,
  output logic         pick_valid,
  output logic         pick_fill,
  output logic [3:0]   pick_id,
  output logic [3:0]   pick_op,
  output logic [29:0]  pick_addr,
  output logic [31:0]  pick_operand,
  output logic [31:0]  pick_compare,
  output logic [2:0]   pick_entry,
  output logic [2:0]   pick_lane,
  output logic [255:0] pick_data,
  output logic [31:0]  pick_mask,
  input  logic         pick_issue,
  output logic         fill_valid,
  output logic [3:0]   fill_id,
  output logic [26:0]  fill_line,
  input  logic         fill_ack,
  output logic [4:0]   free_count,
  output logic [1:0]   store_free_count,
  output logic         empty
);

  localparam int ENTRIES = 16;

  // Entry state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] behind;
  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] need_fill;
  logic [ENTRIES-1:0] wait_fill;
  logic [ENTRIES-1:0] in_flight;
  logic [3:0]         ahead [ENTRIES];

  // Entry payload
  logic [3:0]         hazard_op [ENTRIES];
  logic [29:0]        hazard_addr [ENTRIES];
  logic [31:0]        hazard_operand [ENTRIES];
  logic [31:0]        hazard_compare [ENTRIES];
  logic [2:0]         hazard_entry [ENTRIES];
  logic [2:0]         hazard_lane [ENTRIES];
  logic               hazard_store [ENTRIES];

  // Store-data buffer
  logic [1:0]         store_valid;
  logic [255:0]       store_data [2];
  logic [31:0]        store_mask [2];

  //-------------------------------------------------------------------------------------------------
  // Match the index and find the tail of its chain
  //-------------------------------------------------------------------------------------------------

  logic [ENTRIES-1:0] match;
  logic [3:0]         tail_id;

  always_comb begin
    tail_id = 4'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      match[k] = valid[k] && (hazard_addr[k][11:5] == read_index);
      if (match[k] && tail[k])
        tail_id = 4'(k);
    end
  end

  assign index_busy = match != '0;

  //-------------------------------------------------------------------------------------------------
  // Find a free entry and a free store slot
  //-------------------------------------------------------------------------------------------------

  logic [ENTRIES-1:0] free_onehot;
  logic [3:0]         free_id;
  logic               store_id;
  logic [1:0]         store_onehot;

  always_comb begin
    free_onehot = '0;
    free_id = 4'd0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (!valid[k]) begin
        free_onehot = '0;
        free_onehot[k] = 1'b1;
        free_id = 4'(k);
      end
    end
  end

  assign store_id = store_valid[0];
  assign store_onehot = store_valid[0] ? 2'b10 : 2'b01;

  // Count free entries in a register, so that the input credit starts from a flip-flop
  always_ff @(posedge clk) begin
    if (!reset_n)
      free_count <= 5'(ENTRIES);
    else
      free_count <= free_count - {4'd0, insert} + {4'd0, retire};
  end

  assign store_free_count = {1'b0, !store_valid[0]} + {1'b0, !store_valid[1]};
  assign empty = valid == '0;

  //-------------------------------------------------------------------------------------------------
  // Pick a returned fill first, then the lowest entry ready to replay
  //-------------------------------------------------------------------------------------------------

  logic               fill_ready;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] replay_onehot;
  logic [3:0]         replay_id;
  logic [ENTRIES-1:0] pick_onehot;

  assign waiting = valid & wait_fill;
  assign fill_ready = response_valid && response_live;
  assign response_drop = response_valid && !response_live;
  assign ready = valid & ~held & ~need_fill & ~wait_fill & ~in_flight;

  always_comb begin
    replay_onehot = '0;
    replay_id = 4'd0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (ready[k]) begin
        replay_onehot = '0;
        replay_onehot[k] = 1'b1;
        replay_id = 4'(k);
      end
    end
  end

  assign pick_valid = fill_ready || (ready != '0);
  assign replay_behind = behind[decision_id];
  assign pick_fill = fill_ready;
  assign pick_id = fill_ready ? response_id : replay_id;

  always_comb begin
    pick_onehot = replay_onehot;
    if (fill_ready) begin
      pick_onehot = '0;
      pick_onehot[response_id] = 1'b1;
    end
  end

  // Read out the picked entry
  logic pick_store;

  always_comb begin
    pick_op = 4'd0;
    pick_addr = 30'd0;
    pick_operand = 32'd0;
    pick_compare = 32'd0;
    pick_entry = 3'd0;
    pick_lane = 3'd0;
    pick_store = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (pick_onehot[k]) begin
        pick_op = pick_op | hazard_op[k];
        pick_addr = pick_addr | hazard_addr[k];
        pick_operand = pick_operand | hazard_operand[k];
        pick_compare = pick_compare | hazard_compare[k];
        pick_entry = pick_entry | hazard_entry[k];
        pick_lane = pick_lane | hazard_lane[k];
        pick_store = pick_store | hazard_store[k];
      end
    end
  end

  assign pick_data = store_data[pick_store];
  assign pick_mask = store_mask[pick_store];

  //-------------------------------------------------------------------------------------------------
  // Send the fill request of the lowest entry that still has one
  //-------------------------------------------------------------------------------------------------

  always_comb begin
    fill_id = 4'd0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (need_fill[k])
        fill_id = 4'(k);
    end
  end

  assign fill_valid = need_fill != '0;
  assign fill_line = hazard_addr[fill_id][29:3];

  //-------------------------------------------------------------------------------------------------
  // Update the entry state
  //-------------------------------------------------------------------------------------------------

  // An atomic entry may replay in the cycle after the entry ahead of it issues, and it goes back to wait at
  // its decision if that entry has not retired. A line write replays only once the entry ahead has retired,
  // because its store slot is released when it issues.
  logic [ENTRIES-1:0] release_ahead;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++)
      release_ahead[k] = pick_issue && (ahead[k] == pick_id) && (hazard_op[k] != 4'd0);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      behind <= '0;
      held <= '0;
      tail <= '0;
      need_fill <= '0;
      wait_fill <= '0;
      in_flight <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin

        // Insert behind the tail of the index
        if (insert && (free_id == 4'(k))) begin
          valid[k] <= 1'b1;
          behind[k] <= index_busy;
          held[k] <= index_busy;
          tail[k] <= 1'b1;
          need_fill[k] <= insert_need_fill;
          wait_fill[k] <= 1'b0;
          in_flight[k] <= 1'b0;
        end else begin
          if (insert && index_busy && (tail_id == 4'(k)))
            tail[k] <= 1'b0;

          // Retire the replay, and release the entry behind it
          if (retire && (decision_id == 4'(k))) begin
            valid[k] <= 1'b0;
            tail[k] <= 1'b0;
            in_flight[k] <= 1'b0;
          end
          if (retire && behind[k] && (ahead[k] == decision_id)) begin
            behind[k] <= 1'b0;
            held[k] <= 1'b0;
          end

          // Send a replay back behind an entry that has not retired
          if (requeue && (decision_id == 4'(k))) begin
            held[k] <= 1'b1;
            in_flight[k] <= 1'b0;
          end
          if (behind[k] && release_ahead[k])
            held[k] <= 1'b0;

          // Send the replay back for a fill
          if (rearm && (decision_id == 4'(k))) begin
            need_fill[k] <= 1'b1;
            in_flight[k] <= 1'b0;
          end

          if (fill_ack && (fill_id == 4'(k))) begin
            need_fill[k] <= 1'b0;
            wait_fill[k] <= 1'b1;
          end

          if (pick_issue && pick_onehot[k]) begin
            in_flight[k] <= 1'b1;
            wait_fill[k] <= 1'b0;
          end
        end
      end
    end
  end

  // Load the free entry's pointer every cycle, as its payload; it needs no reset, since behind qualifies it
  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (free_onehot[k])
        ahead[k] <= tail_id;
    end
  end

  //-------------------------------------------------------------------------------------------------
  // Load the free entry while the read stage holds a new operation that may wait
  //-------------------------------------------------------------------------------------------------

  logic may_wait;

  assign may_wait = read_new && (index_busy || read_atomic);

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic        entry_clk;
    logic [3:0]  op;
    logic [29:0] addr;
    logic [31:0] operand;
    logic [31:0] compare;
    logic [2:0]  entry;
    logic [2:0]  lane;
    logic        store;

    sau_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (may_wait && free_onehot[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      op <= read_op;
      addr <= read_addr;
      operand <= read_operand;
      compare <= read_compare;
      entry <= read_entry;
      lane <= read_lane;
      store <= store_id;
    end

    assign hazard_op[k] = op;
    assign hazard_addr[k] = addr;
    assign hazard_operand[k] = operand;
    assign hazard_compare[k] = compare;
    assign hazard_entry[k] = entry;
    assign hazard_lane[k] = lane;
    assign hazard_store[k] = store;
  end

  //-------------------------------------------------------------------------------------------------
  // Hold the data of a waiting line write until its replay issues
  //-------------------------------------------------------------------------------------------------

  logic store_take;
  logic store_release;

  assign store_take = insert && read_line_write;
  assign store_release = pick_issue && !pick_fill && (pick_op == 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_valid <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (store_take && store_onehot[s])
          store_valid[s] <= 1'b1;
        else if (store_release && (pick_store == s[0]))
          store_valid[s] <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_store
    logic         store_clk;
    logic [255:0] data;
    logic [31:0]  mask;

    sau_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (read_new && read_line_write && index_busy && store_onehot[s]),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      data <= read_data;
      mask <= read_mask;
    end

    assign store_data[s] = data;
    assign store_mask[s] = mask;
  end

endmodule
