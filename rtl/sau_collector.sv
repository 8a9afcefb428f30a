// Return collector and return register

module sau_collector (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_enable,
  input  logic             allocate,
  input  logic [9:0]       allocate_tag,
  input  logic [7:0]       allocate_mask,
  input  logic             allocate_flush,
  output logic             room,
  output logic             room_next,
  output logic [2:0]       entry,
  input  logic [3:0]       rt_valid,
  input  logic [3:0]       rt_flush,
  input  logic [3:0][2:0]  rt_entry,
  input  logic [3:0][2:0]  rt_lane,
  input  logic [3:0][31:0] rt_data,
  output logic             ret_valid,
  input  logic             ret_ready,
  output logic [9:0]       ret_tag,
  output logic [7:0]       ret_mask,
  output logic [255:0]     ret_data,
  output logic             flush_left
);

  // Allocate entries in request order and retire them from the head
  // The head is also kept one-hot, to select the entry that leaves.
  logic [2:0] head;
  logic [7:0] head_select;
  logic [3:0] used;
  logic [3:0] used_next;
  logic       retire;

  assign entry = head + 3'(used);
  assign room = (used != 4'd8);
  assign used_next = used + 4'(allocate) - 4'(retire);
  assign room_next = allocate ? ((used - 4'(retire)) < 4'd7) : ((used - 4'(retire)) < 4'd8);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 3'd0;
      head_select <= 8'd1;
      used <= 4'd0;
    end else begin
      head <= head + 3'(retire);
      head_select <= retire ? {head_select[6:0], head_select[7]} : head_select;
      used <= used_next;
    end
  end

  // Record the request at allocation; lanes that do not execute are complete at once
  logic [7:0][9:0] tag;
  logic [7:0][7:0] mask;
  logic [7:0]      flush;
  logic [7:0][7:0] done;
  logic [7:0][3:0] flushed;

  for (genvar e = 0; e < 8; e++) begin : g_record
    logic       record_clk;
    logic [9:0] record_tag;
    logic [7:0] record_mask;
    logic       record_flush;

    sau_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (allocate && (entry == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_tag <= allocate_tag;
      record_mask <= allocate_mask;
      record_flush <= allocate_flush;
    end

    assign tag[e] = record_tag;
    assign mask[e] = record_mask;
    assign flush[e] = record_flush;
  end

  // Mark the lanes and FLUSH reports as the banks return them
  for (genvar e = 0; e < 8; e++) begin : g_state
    logic       claimed;
    logic [7:0] lane_done;
    logic [3:0] bank_done;

    assign claimed = allocate && (entry == 3'(e));

    always_comb begin
      lane_done = 8'd0;
      bank_done = 4'd0;
      for (int b = 0; b < 4; b++) begin
        if (rt_valid[b] && (rt_entry[b] == 3'(e))) lane_done = lane_done | (8'd1 << rt_lane[b]);
        if (rt_flush[b] && (rt_entry[b] == 3'(e))) bank_done[b] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        done[e] <= 8'd0;
        flushed[e] <= 4'd0;
      end else if (claimed) begin
        done[e] <= ~allocate_mask;
        flushed[e] <= {4{!allocate_flush}};
      end else begin
        done[e] <= done[e] | lane_done;
        flushed[e] <= flushed[e] | bank_done;
      end
    end
  end

  // Write each returned word; a word has at most one writer in a cycle
  logic [7:0][7:0][31:0] word;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    for (genvar l = 0; l < 8; l++) begin : g_lane
      logic [3:0]  hit;
      logic [31:0] value;
      logic        word_clk;
      logic [31:0] stored;

      always_comb begin
        value = 32'd0;
        for (int b = 0; b < 4; b++) begin
          hit[b] = rt_valid[b] && (rt_entry[b] == 3'(e)) && (rt_lane[b] == 3'(l));
          if (hit[b]) value = value | rt_data[b];
        end
      end

      sau_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (|hit),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= value;
      end

      assign word[e][l] = stored;
    end
  end

  // Retire a complete head into the return register
  logic complete;
  logic take;

  assign complete = (used != 4'd0) && (&done[head]) && (&flushed[head]);
  assign take = ret_valid && ret_ready && rst_n;
  assign retire = complete && (!ret_valid || take);

  always_ff @(posedge clk) begin
    ret_valid <= port_enable && (retire || (ret_valid && !take));
  end

  logic         ret_flush;
  logic         return_clk;
  logic [9:0]   head_tag;
  logic [7:0]   head_mask;
  logic         head_flush;
  logic [255:0] head_word;

  sau_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (retire),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  // Select the head entry; lanes that did not execute return zero
  logic [7:0][255:0] entry_word;

  for (genvar e = 0; e < 8; e++) begin : g_head
    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign entry_word[e][32 * l +: 32] = (head_select[e] && mask[e][l]) ? word[e][l] : 32'd0;
    end
  end

  always_comb begin
    head_tag = 10'd0;
    head_mask = 8'd0;
    head_flush = 1'b0;
    head_word = 256'd0;
    for (int e = 0; e < 8; e++) begin
      if (head_select[e]) begin
        head_tag = head_tag | tag[e];
        head_mask = head_mask | mask[e];
        head_flush = head_flush | flush[e];
      end
      head_word = head_word | entry_word[e];
    end
  end

  always_ff @(posedge return_clk) begin
    ret_tag <= head_tag;
    ret_mask <= head_mask;
    ret_data <= head_word;
    ret_flush <= head_flush;
  end

  assign flush_left = take && ret_flush;

endmodule
