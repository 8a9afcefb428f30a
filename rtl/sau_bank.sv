// Bank partition

module sau_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out,
  input  logic         xb_valid,
  output logic         xb_ready,
  input  logic [3:0]   xb_op,
  input  logic [29:0]  xb_addr,
  input  logic [255:0] xb_data,
  input  logic [31:0]  xb_mask,
  input  logic [2:0]   xb_entry,
  input  logic [2:0]   xb_lane,
  output logic         rt_valid,
  output logic         rt_flush,
  output logic [2:0]   rt_entry,
  output logic [2:0]   rt_lane,
  output logic [31:0]  rt_data,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [26:0]  l2_req_addr,
  output logic [31:0]  l2_req_mask,
  output logic [255:0] l2_req_data,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [3:0]   l2_rsp_id,
  input  logic [255:0] l2_rsp_data
);

  assign scan_out = 3'b000;

  // Register the reset, and clear the valid and ready outputs from the first edge of a reset
  logic reset_n;
  logic port_reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign port_reset_n = rst_n && reset_n;

  //-------------------------------------------------------------------------------------------------
  // Input stage
  //-------------------------------------------------------------------------------------------------

  logic         input_valid;
  logic [3:0]   input_op;
  logic [29:0]  input_addr;
  logic [255:0] input_data;
  logic [31:0]  input_mask;
  logic [2:0]   input_entry;
  logic [2:0]   input_lane;
  logic         input_issue;
  logic         input_take;
  logic         reset_walk;
  logic [4:0]   free_count;
  logic [1:0]   store_free_count;
  logic         table_empty;
  logic         read_new;
  logic         read_line_write;
  logic         read_atomic;
  logic         flush_done;

  // Take an operation into the read stage, drop an operation code the bank does not use, or end a FLUSH
  assign input_take = input_issue || (input_valid && (input_op == 4'd1)) || flush_done;

  sau_bank_input u_input (
    .clk              (clk),
    .reset_n          (reset_n),
    .port_reset_n     (port_reset_n),
    .scan_en          (scan_en),
    .xb_valid         (xb_valid),
    .xb_ready         (xb_ready),
    .xb_op            (xb_op),
    .xb_addr          (xb_addr),
    .xb_data          (xb_data),
    .xb_mask          (xb_mask),
    .xb_entry         (xb_entry),
    .xb_lane          (xb_lane),
    .input_valid      (input_valid),
    .input_op         (input_op),
    .input_addr       (input_addr),
    .input_data       (input_data),
    .input_mask       (input_mask),
    .input_entry      (input_entry),
    .input_lane       (input_lane),
    .input_take       (input_take),
    .walk_busy        (reset_walk),
    .free_count       (free_count),
    .store_free_count (store_free_count),
    .table_empty      (table_empty),
    .read_new         (read_new),
    .read_line_write  (read_line_write),
    .read_atomic      (read_atomic)
  );

  //-------------------------------------------------------------------------------------------------
  // Hazard table
  //-------------------------------------------------------------------------------------------------

  logic         read_valid;
  logic [6:0]   read_index;
  logic [3:0]   read_op;
  logic [29:0]  read_addr;
  logic [255:0] read_data;
  logic [31:0]  read_mask;
  logic [31:0]  read_operand;
  logic [31:0]  read_compare;
  logic [2:0]   read_entry;
  logic [2:0]   read_lane;
  logic         index_busy;
  logic         replay_behind;
  logic         insert;
  logic         insert_need_fill;
  logic         rearm;
  logic         requeue;
  logic         retire;
  logic [3:0]   decision_id;
  logic [15:0]  waiting;
  logic         response_valid;
  logic         response_live;
  logic [3:0]   response_id;
  logic [255:0] response_data;
  logic         response_drop;
  logic         pick_valid;
  logic         pick_fill;
  logic [3:0]   pick_id;
  logic [3:0]   pick_op;
  logic [29:0]  pick_addr;
  logic [31:0]  pick_operand;
  logic [31:0]  pick_compare;
  logic [2:0]   pick_entry;
  logic [2:0]   pick_lane;
  logic [255:0] pick_data;
  logic [31:0]  pick_mask;
  logic         pick_issue;
  logic         fill_valid;
  logic [3:0]   fill_id;
  logic [26:0]  fill_line;
  logic         fill_ack;

  sau_bank_table u_table (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .read_index       (read_index),
    .read_new         (read_new),
    .read_line_write  (read_line_write),
    .read_atomic      (read_atomic),
    .read_op          (read_op),
    .read_addr        (read_addr),
    .read_operand     (read_operand),
    .read_compare     (read_compare),
    .read_entry       (read_entry),
    .read_lane        (read_lane),
    .read_data        (read_data),
    .read_mask        (read_mask),
    .index_busy       (index_busy),
    .replay_behind    (replay_behind),
    .insert           (insert),
    .insert_need_fill (insert_need_fill),
    .rearm            (rearm),
    .requeue          (requeue),
    .retire           (retire),
    .decision_id      (decision_id),
    .waiting          (waiting),
    .response_valid   (response_valid),
    .response_live    (response_live),
    .response_id      (response_id),
    .response_drop    (response_drop),
    .pick_valid       (pick_valid),
    .pick_fill        (pick_fill),
    .pick_id          (pick_id),
    .pick_op          (pick_op),
    .pick_addr        (pick_addr),
    .pick_operand     (pick_operand),
    .pick_compare     (pick_compare),
    .pick_entry       (pick_entry),
    .pick_lane        (pick_lane),
    .pick_data        (pick_data),
    .pick_mask        (pick_mask),
    .pick_issue       (pick_issue),
    .fill_valid       (fill_valid),
    .fill_id          (fill_id),
    .fill_line        (fill_line),
    .fill_ack         (fill_ack),
    .free_count       (free_count),
    .store_free_count (store_free_count),
    .empty            (table_empty)
  );

  //-------------------------------------------------------------------------------------------------
  // Lookup
  //-------------------------------------------------------------------------------------------------

  logic         read_enable;
  logic [6:0]   read_address;
  logic [63:0]  tag_read_data;
  logic [255:0] line_read_data;
  logic         walk_request;
  logic [6:0]   walk_index;
  logic         walk_issue;
  logic         execute_valid;
  logic         execute_integer;
  logic [6:0]   execute_index;
  logic [2:0]   execute_word;
  logic [19:0]  execute_line;
  logic [31:0]  execute_forward_mask;
  logic [255:0] execute_write_data;
  logic         write_valid;
  logic [6:0]   write_index;
  logic [31:0]  write_mask;
  logic [255:0] write_data;
  logic         landed_valid;
  logic [31:0]  landed_mask;
  logic [255:0] landed_data;
  logic [2:0]   float_valid;
  logic         float_integer;
  logic [6:0]   float_index [3];
  logic [2:0]   float_word [3];
  logic [19:0]  float_line [3];
  logic         queue_full;
  logic         queue_empty;
  logic         decide_execute;
  logic [1:0]   decide_kind;
  logic [31:0]  decide_old;
  logic         decide_forward;
  logic         decide_first_forward;
  logic         decide_last_forward;
  logic [31:0]  decide_write_mask;
  logic         evict_possible;
  logic         evict_push;
  logic [26:0]  evict_addr;
  logic [31:0]  evict_mask;
  logic [255:0] evict_data;
  logic         tag_write_valid;
  logic [6:0]   tag_write_index;
  logic [63:0]  tag_write_word;

  sau_bank_lookup u_lookup (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .input_valid          (input_valid),
    .input_op             (input_op),
    .input_addr           (input_addr),
    .input_data           (input_data),
    .input_mask           (input_mask),
    .input_entry          (input_entry),
    .input_lane           (input_lane),
    .input_issue          (input_issue),
    .pick_valid           (pick_valid),
    .pick_fill            (pick_fill),
    .pick_id              (pick_id),
    .pick_op              (pick_op),
    .pick_addr            (pick_addr),
    .pick_operand         (pick_operand),
    .pick_compare         (pick_compare),
    .pick_entry           (pick_entry),
    .pick_lane            (pick_lane),
    .pick_data            (pick_data),
    .pick_mask            (pick_mask),
    .pick_issue           (pick_issue),
    .response_data        (response_data),
    .walk_request         (walk_request),
    .walk_index           (walk_index),
    .walk_issue           (walk_issue),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .tag_read_data        (tag_read_data),
    .line_read_data       (line_read_data),
    .read_valid           (read_valid),
    .read_index           (read_index),
    .read_new             (read_new),
    .read_line_write      (read_line_write),
    .read_atomic          (read_atomic),
    .read_op              (read_op),
    .read_addr            (read_addr),
    .read_data            (read_data),
    .read_mask            (read_mask),
    .read_operand         (read_operand),
    .read_compare         (read_compare),
    .read_entry           (read_entry),
    .read_lane            (read_lane),
    .index_busy           (index_busy),
    .replay_behind        (replay_behind),
    .execute_valid        (execute_valid),
    .execute_integer      (execute_integer),
    .execute_index        (execute_index),
    .execute_word         (execute_word),
    .execute_line         (execute_line),
    .execute_forward_mask (execute_forward_mask),
    .execute_write_data   (execute_write_data),
    .write_valid          (write_valid),
    .write_index          (write_index),
    .write_mask           (write_mask),
    .write_data           (write_data),
    .landed_valid         (landed_valid),
    .landed_mask          (landed_mask),
    .landed_data          (landed_data),
    .float_valid          (float_valid),
    .float_integer        (float_integer),
    .float_index          (float_index),
    .float_word           (float_word),
    .float_line           (float_line),
    .queue_full           (queue_full),
    .decide_execute       (decide_execute),
    .decide_kind          (decide_kind),
    .decide_old           (decide_old),
    .decide_forward       (decide_forward),
    .decide_first_forward (decide_first_forward),
    .decide_last_forward  (decide_last_forward),
    .decide_write_mask    (decide_write_mask),
    .insert               (insert),
    .insert_need_fill     (insert_need_fill),
    .rearm                (rearm),
    .requeue              (requeue),
    .retire               (retire),
    .decision_id          (decision_id),
    .evict_possible       (evict_possible),
    .evict_push           (evict_push),
    .evict_addr           (evict_addr),
    .evict_mask           (evict_mask),
    .evict_data           (evict_data),
    .tag_write_valid      (tag_write_valid),
    .tag_write_index      (tag_write_index),
    .tag_write_word       (tag_write_word)
  );

  //-------------------------------------------------------------------------------------------------
  // Execute stage and return port
  //-------------------------------------------------------------------------------------------------

  logic execute_busy;

  sau_bank_execute u_execute (
    .clk                  (clk),
    .reset_n              (reset_n),
    .port_reset_n         (port_reset_n),
    .scan_en              (scan_en),
    .decide_execute       (decide_execute),
    .decide_kind          (decide_kind),
    .decide_op            (read_op),
    .decide_addr          (read_addr),
    .decide_old           (decide_old),
    .decide_operand       (read_operand),
    .decide_compare       (read_compare),
    .decide_entry         (read_entry),
    .decide_lane          (read_lane),
    .decide_forward       (decide_forward),
    .decide_first_forward (decide_first_forward),
    .decide_last_forward  (decide_last_forward),
    .decide_write_data    (read_data),
    .decide_write_mask    (decide_write_mask),
    .flush_done           (flush_done),
    .flush_entry          (input_entry),
    .execute_valid        (execute_valid),
    .execute_integer      (execute_integer),
    .execute_index        (execute_index),
    .execute_word         (execute_word),
    .execute_line         (execute_line),
    .execute_forward_mask (execute_forward_mask),
    .execute_write_data   (execute_write_data),
    .float_valid          (float_valid),
    .float_integer        (float_integer),
    .float_index          (float_index),
    .float_word           (float_word),
    .float_line           (float_line),
    .busy                 (execute_busy),
    .write_valid          (write_valid),
    .write_index          (write_index),
    .write_mask           (write_mask),
    .write_data           (write_data),
    .landed_valid         (landed_valid),
    .landed_mask          (landed_mask),
    .landed_data          (landed_data),
    .rt_valid             (rt_valid),
    .rt_flush             (rt_flush),
    .rt_entry             (rt_entry),
    .rt_lane              (rt_lane),
    .rt_data              (rt_data)
  );

  //-------------------------------------------------------------------------------------------------
  // Reset and FLUSH walks
  //-------------------------------------------------------------------------------------------------

  logic flush_request;
  logic quiet;

  assign flush_request = input_valid && (input_op == 4'd2);
  assign quiet = table_empty && !read_valid && !execute_busy;

  sau_bank_walk u_walk (
    .clk           (clk),
    .reset_n       (reset_n),
    .flush_request (flush_request),
    .quiet         (quiet),
    .read_valid    (read_valid),
    .queue_empty   (queue_empty),
    .walk_issue    (walk_issue),
    .reset_walk    (reset_walk),
    .walk_request  (walk_request),
    .walk_index    (walk_index),
    .flush_done    (flush_done)
  );

  //-------------------------------------------------------------------------------------------------
  // L2 link
  //-------------------------------------------------------------------------------------------------

  sau_bank_link u_link (
    .clk            (clk),
    .reset_n        (reset_n),
    .port_reset_n   (port_reset_n),
    .scan_en        (scan_en),
    .walk_busy      (reset_walk),
    .evict_possible (evict_possible),
    .evict_push     (evict_push),
    .evict_addr     (evict_addr),
    .evict_mask     (evict_mask),
    .evict_data     (evict_data),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_line      (fill_line),
    .fill_ack       (fill_ack),
    .queue_full     (queue_full),
    .queue_empty    (queue_empty),
    .waiting        (waiting),
    .response_valid (response_valid),
    .response_live  (response_live),
    .response_id    (response_id),
    .response_data  (response_data),
    .response_pop   (response_drop || (pick_issue && pick_fill)),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_mask    (l2_req_mask),
    .l2_req_data    (l2_req_data),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_ready   (l2_rsp_ready),
    .l2_rsp_id      (l2_rsp_id),
    .l2_rsp_data    (l2_rsp_data)
  );

  //-------------------------------------------------------------------------------------------------
  // Macros
  //-------------------------------------------------------------------------------------------------

  // Write the tag macro from the lookup, or clear one index a cycle after reset
  logic        tag_enable;
  logic [6:0]  tag_address;
  logic [63:0] tag_data;

  assign tag_enable = reset_walk || tag_write_valid;
  assign tag_address = reset_walk ? walk_index : tag_write_index;
  assign tag_data = reset_walk ? 64'd0 : tag_write_word;

  sau_ram_128x64 u_tag (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (tag_read_data),
    .write_enable  (tag_enable),
    .write_address (tag_address),
    .write_mask    ({64{1'b1}}),
    .write_data    (tag_data)
  );

  // Write bytes 8K to 8K+7 of each line into data macro K
  logic [255:0] write_bits;
  logic [3:0]   write_enable;

  always_comb begin
    for (int b = 0; b < 32; b++)
      write_bits[8 * b +: 8] = {8{write_mask[b]}};
    for (int k = 0; k < 4; k++)
      write_enable[k] = write_valid && (write_mask[8 * k +: 8] != 8'd0);
  end

  sau_ram_128x64 u_data0 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (line_read_data[63:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_index),
    .write_mask    (write_bits[63:0]),
    .write_data    (write_data[63:0])
  );

  sau_ram_128x64 u_data1 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (line_read_data[127:64]),
    .write_enable  (write_enable[1]),
    .write_address (write_index),
    .write_mask    (write_bits[127:64]),
    .write_data    (write_data[127:64])
  );

  sau_ram_128x64 u_data2 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (line_read_data[191:128]),
    .write_enable  (write_enable[2]),
    .write_address (write_index),
    .write_mask    (write_bits[191:128]),
    .write_data    (write_data[191:128])
  );

  sau_ram_128x64 u_data3 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (line_read_data[255:192]),
    .write_enable  (write_enable[3]),
    .write_address (write_index),
    .write_mask    (write_bits[255:192]),
    .write_data    (write_data[255:192])
  );

endmodule
