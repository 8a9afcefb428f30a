// Gouveia-SAU top level

module sau (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [3:0]    req_op,
  input  logic [7:0]    req_mask,
  input  logic [5:0]    req_desc,
  input  logic [9:0]    req_tag,
  input  logic [255:0]  req_addr,
  input  logic [1023:0] req_data,
  output logic          ret_valid,
  input  logic          ret_ready,
  output logic [9:0]    ret_tag,
  output logic [7:0]    ret_mask,
  output logic [255:0]  ret_data,
  output logic          l2_0_req_valid,
  input  logic          l2_0_req_ready,
  output logic          l2_0_req_write,
  output logic [26:0]   l2_0_req_addr,
  output logic [31:0]   l2_0_req_mask,
  output logic [255:0]  l2_0_req_data,
  input  logic          l2_0_rsp_valid,
  output logic          l2_0_rsp_ready,
  input  logic [3:0]    l2_0_rsp_id,
  input  logic [255:0]  l2_0_rsp_data,
  output logic          l2_1_req_valid,
  input  logic          l2_1_req_ready,
  output logic          l2_1_req_write,
  output logic [26:0]   l2_1_req_addr,
  output logic [31:0]   l2_1_req_mask,
  output logic [255:0]  l2_1_req_data,
  input  logic          l2_1_rsp_valid,
  output logic          l2_1_rsp_ready,
  input  logic [3:0]    l2_1_rsp_id,
  input  logic [255:0]  l2_1_rsp_data,
  output logic          l2_2_req_valid,
  input  logic          l2_2_req_ready,
  output logic          l2_2_req_write,
  output logic [26:0]   l2_2_req_addr,
  output logic [31:0]   l2_2_req_mask,
  output logic [255:0]  l2_2_req_data,
  input  logic          l2_2_rsp_valid,
  output logic          l2_2_rsp_ready,
  input  logic [3:0]    l2_2_rsp_id,
  input  logic [255:0]  l2_2_rsp_data,
  output logic          l2_3_req_valid,
  input  logic          l2_3_req_ready,
  output logic          l2_3_req_write,
  output logic [26:0]   l2_3_req_addr,
  output logic [31:0]   l2_3_req_mask,
  output logic [255:0]  l2_3_req_data,
  input  logic          l2_3_rsp_valid,
  output logic          l2_3_rsp_ready,
  input  logic [3:0]    l2_3_rsp_id,
  input  logic [255:0]  l2_3_rsp_data,
  input  logic          scan_en,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]   scan_out
);

  // Lanes of sau_pack, which keeps its default
  localparam int LANES = 4;
  localparam int PORTS = 3;

  // Size the bank queues for the pack's transit and a column's short runs
  // Five entries cover the groups in transit and nine the worst surplus of an evenly spread column, which makes 14.
  // The body behind the output register must be a multiple of the port count, so 16 is the next size.
  localparam int DEPTH = 16;

  assign scan_out[3:0] = 4'd0;

  //-------------------------------------------------------------------------------------------------
  // Reset
  //-------------------------------------------------------------------------------------------------

  logic       reset_n;
  logic       port_enable;
  logic       walk_done;
  logic [3:0] xb_ready;
  logic [3:0] bank_ready;

  sau_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .bank_ready  (xb_ready),
    .reset_n     (reset_n),
    .port_enable (port_enable),
    .walk_done   (walk_done)
  );

  //-------------------------------------------------------------------------------------------------
  // Request register and descriptor table
  //-------------------------------------------------------------------------------------------------

  logic          request_valid;
  logic          request_advance;
  logic          request_advance_next;
  logic          flush_left;
  logic [3:0]    request_op;
  logic [7:0]    request_mask;
  logic [9:0]    request_tag;
  logic [255:0]  request_position;
  logic [1023:0] request_data;
  logic          desc_read;
  logic          desc_write;
  logic [63:0]   descriptor;

  sau_request u_request (
    .clk          (clk),
    .reset_n      (reset_n),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .port_enable  (port_enable),
    .walk_done    (walk_done),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_op       (req_op),
    .req_mask     (req_mask),
    .req_tag      (req_tag),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .advance      (request_advance),
    .advance_next (request_advance_next),
    .flush_left   (flush_left),
    .valid        (request_valid),
    .op           (request_op),
    .mask         (request_mask),
    .tag          (request_tag),
    .position     (request_position),
    .data         (request_data),
    .desc_read    (desc_read),
    .desc_write   (desc_write)
  );

  sau_ram_64x64 u_desc (
    .clk           (clk),
    .read_enable   (desc_read),
    .read_address  (req_desc),
    .read_data     (descriptor),
    .write_enable  (desc_write),
    .write_address (req_desc),
    .write_mask    ({64{1'b1}}),
    .write_data    (req_data[63:0])
  );

  //-------------------------------------------------------------------------------------------------
  // Descriptor stage
  //-------------------------------------------------------------------------------------------------

  logic                    desc_take;
  logic                    desc_valid;
  logic                    desc_valid_next;
  logic                    second_next;
  logic                    desc_advance;
  logic                    desc_upper;
  logic                    desc_first;
  logic [3:0]              desc_op;
  logic [9:0]              desc_tag;
  logic [3:0]              desc_format;
  logic [7:0]              desc_live;
  logic                    desc_simple;
  logic [LANES-1:0][26:0]  desc_line_sum;
  logic [LANES-1:0][26:0]  desc_line_carry;
  logic [LANES-1:0][2:0]   desc_word;
  logic [LANES-1:0][127:0] desc_data;

  sau_address #(
    .LANES (LANES)
  ) u_address (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_op       (request_op),
    .request_mask     (request_mask),
    .request_tag      (request_tag),
    .request_position (request_position),
    .request_data     (request_data),
    .descriptor       (descriptor),
    .take             (desc_take),
    .request_advance  (request_advance),
    .second_next      (second_next),
    .valid            (desc_valid),
    .valid_next       (desc_valid_next),
    .upper            (desc_upper),
    .first            (desc_first),
    .op               (desc_op),
    .tag              (desc_tag),
    .format           (desc_format),
    .live             (desc_live),
    .simple           (desc_simple),
    .line_sum         (desc_line_sum),
    .line_carry       (desc_line_carry),
    .word             (desc_word),
    .data             (desc_data)
  );

  //-------------------------------------------------------------------------------------------------
  // Address stage
  //-------------------------------------------------------------------------------------------------

  logic                    issue_valid;
  logic                    issue_done;
  logic                    issue_upper;
  logic [3:0]              issue_op;
  logic [9:0]              issue_tag;
  logic [3:0]              issue_format;
  logic [7:0]              issue_live;
  logic [LANES-1:0]        load_live;
  logic [LANES-1:0][2:0]   load_rank;
  logic [LANES-1:0][29:0]  issue_address;
  logic [LANES-1:0][1:0]   issue_bank;
  logic [LANES-1:0]        issue_leader;
  logic [LANES-1:0][2:0]   issue_member;
  logic [LANES-1:0]        issue_kill;
  logic [LANES-1:0][127:0] issue_data;

  sau_route #(
    .LANES (LANES)
  ) u_route (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .load          (desc_advance),
    .advance       (issue_done),
    .in_upper      (desc_upper),
    .in_op         (desc_op),
    .in_tag        (desc_tag),
    .in_format     (desc_format),
    .in_live       (desc_live),
    .in_line_sum   (desc_line_sum),
    .in_line_carry (desc_line_carry),
    .in_word       (desc_word),
    .in_data       (desc_data),
    .group_live    (load_live),
    .group_rank    (load_rank),
    .valid         (issue_valid),
    .upper         (issue_upper),
    .op            (issue_op),
    .tag           (issue_tag),
    .format        (issue_format),
    .live          (issue_live),
    .address       (issue_address),
    .bank          (issue_bank),
    .leader        (issue_leader),
    .member        (issue_member),
    .kill          (issue_kill),
    .data          (issue_data)
  );

  //-------------------------------------------------------------------------------------------------
  // Pipeline control
  //-------------------------------------------------------------------------------------------------

  // Move a stage up when the stage ahead is empty or leaves
  logic issue_free;
  logic issue_next;
  logic issue_sure;
  logic queues_open;
  logic collector_room_next;
  logic fifo_busy_next;
  logic [3:0] queue_open;

  assign issue_free = !issue_valid || issue_done;
  assign desc_take = !desc_valid || issue_free;
  assign desc_advance = desc_valid && issue_free;

  // Predict whether the request register empties at the next edge
  // The ready output is a register, so it may stay high only when the request is sure to move on. That needs
  // the held upper group gone and the descriptor stage free; a full descriptor stage frees only when the
  // issue stage is sure to drain, as for a short atomic when the collector, the pack path and every queue have
  // room.
  assign queues_open = &queue_open;
  assign issue_next = (issue_valid && !issue_done) || desc_advance;
  assign issue_sure = desc_advance && desc_simple && collector_room_next && !fifo_busy_next && queues_open;
  assign request_advance_next = !second_next && (!desc_valid_next || !issue_next || issue_sure);

  //-------------------------------------------------------------------------------------------------
  // Issue stage
  //-------------------------------------------------------------------------------------------------

  logic [3:0][4:0]             queue_space;
  logic [3:0]                  queue_pop;
  logic [3:0][1:0]             tail_phase;
  logic                        fifo_busy;
  logic                        collector_room;
  logic [2:0]                  collector_entry;
  logic                        send;
  logic                        pack_send;
  logic [LANES-1:0]            pack_lane;
  logic [LANES-1:0]            send_lane;
  logic [1:0]                  send_size;
  logic [LANES-1:0][1:0]       send_word;
  logic [LANES-1:0]            send_leader;
  logic [LANES-1:0][27:0]      send_key;
  logic [LANES-1:0][3:0]       send_mask;
  logic [LANES-1:0][2:0]       issue_rank;
  logic [3:0][1:0]             claim;
  logic [3:0][1:0]             issue_insert;
  logic [3:0][1:0]             queue_insert;
  logic [3:0][1:0]             store_need;
  logic [LANES-1:0]            atomic_go;
  logic [LANES-1:0][2:0]       atomic_rank;
  logic                        atomic_issue;
  logic [LANES-1:0][2:0]       atomic_lane;
  logic [2:0]                  atomic_entry;
  logic                        flush_go;
  logic                        allocate;
  logic [9:0]                  allocate_tag;
  logic [7:0]                  allocate_mask;
  logic                        allocate_flush;

  sau_issue #(
    .LANES (LANES),
    .PORTS (PORTS)
  ) u_issue (
    .clk             (clk),
    .reset_n         (reset_n),
    .load            (desc_advance),
    .load_live       (load_live),
    .load_rank       (load_rank),
    .load_first      (desc_first),
    .valid           (issue_valid),
    .upper           (issue_upper),
    .op              (issue_op),
    .tag             (issue_tag),
    .format          (issue_format),
    .live            (issue_live),
    .address         (issue_address),
    .bank            (issue_bank),
    .leader          (issue_leader),
    .member          (issue_member),
    .kill            (issue_kill),
    .queue_space     (queue_space),
    .queue_pop       (queue_pop),
    .fifo_busy       (fifo_busy),
    .collector_room  (collector_room),
    .collector_entry (collector_entry),
    .done            (issue_done),
    .send            (send),
    .pack_send       (pack_send),
    .pack_lane       (pack_lane),
    .send_lane       (send_lane),
    .send_size       (send_size),
    .send_word       (send_word),
    .send_leader     (send_leader),
    .send_key        (send_key),
    .send_mask       (send_mask),
    .rank            (issue_rank),
    .claim           (claim),
    .insert          (issue_insert),
    .atomic_go       (atomic_go),
    .atomic_rank     (atomic_rank),
    .atomic_issue    (atomic_issue),
    .atomic_lane     (atomic_lane),
    .atomic_entry    (atomic_entry),
    .flush_go        (flush_go),
    .allocate        (allocate),
    .allocate_tag    (allocate_tag),
    .allocate_mask   (allocate_mask),
    .allocate_flush  (allocate_flush)
  );

  //-------------------------------------------------------------------------------------------------
  // Pack and its address FIFO
  //-------------------------------------------------------------------------------------------------

  logic                       pack_valid;
  logic [LANES-1:0]           pack_lane_valid;
  logic [128*LANES-1:0]       pack_data;
  logic                       store_valid;
  logic [LANES-1:0]           store_lane;
  logic [1:0]                 store_size;
  logic [LANES-1:0][2:0]      store_member;
  logic [LANES-1:0][1:0]      store_word;
  logic [LANES-1:0]           store_leader;
  logic [LANES-1:0][27:0]     store_key;
  logic [LANES-1:0][1:0]      store_bank;
  logic [LANES-1:0][2:0]      store_rank;
  logic [LANES-1:0][3:0]      store_mask;

  sau_pack u_pack (
    .clk               (clk),
    .rst_n             (reset_n),
    .pk_in_valid       (pack_send),
    .pk_in_format      (issue_format),
    .pk_in_lane_valid  (pack_lane),
    .pk_in_texel       (issue_data),
    .pk_out_valid      (pack_valid),
    .pk_out_lane_valid (pack_lane_valid),
    .pk_out_data       (pack_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  // Check that every group sent returns from the pack four cycles later
  // The pack registers its reset once more, so the check starts once the banks' walk has ended.
  always_ff @(posedge clk) begin
    if (reset_n && walk_done) begin
      assert (!store_valid || (pack_valid && ((pack_lane_valid & store_lane) == store_lane)));
    end
  end

  sau_texel_fifo #(
    .LANES (LANES)
  ) u_texel_fifo (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push        (send),
    .push_lane   (send_lane),
    .push_size   (send_size),
    .push_member (issue_member),
    .push_word   (send_word),
    .push_leader (send_leader),
    .push_key    (send_key),
    .push_bank   (issue_bank),
    .push_rank   (issue_rank),
    .push_mask   (send_mask),
    .push_need   (claim),
    .busy        (fifo_busy),
    .busy_next   (fifo_busy_next),
    .out_valid   (store_valid),
    .out_lane    (store_lane),
    .out_size    (store_size),
    .out_member  (store_member),
    .out_word    (store_word),
    .out_leader  (store_leader),
    .out_key     (store_key),
    .out_bank    (store_bank),
    .out_rank    (store_rank),
    .out_mask    (store_mask),
    .out_need    (store_need)
  );

  //-------------------------------------------------------------------------------------------------
  // Merge and bank queues
  //-------------------------------------------------------------------------------------------------

  logic [3:0][PORTS-1:0]        in_valid;
  logic [3:0][PORTS-1:0][3:0]   in_op;
  logic [3:0][PORTS-1:0][29:0]  in_address;
  logic [3:0][PORTS-1:0][3:0]   in_mask;
  logic [3:0][PORTS-1:0][127:0] in_data;

  sau_merge #(
    .LANES (LANES),
    .PORTS (PORTS)
  ) u_merge (
    .pack_data      (pack_data),
    .store_valid    (store_valid),
    .store_lane     (store_lane),
    .store_size     (store_size),
    .store_member   (store_member),
    .store_word     (store_word),
    .store_leader   (store_leader),
    .store_key      (store_key),
    .store_bank     (store_bank),
    .store_rank     (store_rank),
    .store_mask     (store_mask),
    .atomic_go      (atomic_go),
    .atomic_issue   (atomic_issue),
    .atomic_slot    (issue_data),
    .atomic_address (issue_address),
    .atomic_lane    (atomic_lane),
    .atomic_bank    (issue_bank),
    .atomic_rank    (atomic_rank),
    .atomic_op      (issue_op),
    .atomic_entry   (atomic_entry),
    .flush_go       (flush_go),
    .tail_phase     (tail_phase),
    .in_valid       (in_valid),
    .in_op          (in_op),
    .in_address     (in_address),
    .in_mask        (in_mask),
    .in_data        (in_data)
  );

  logic [3:0]        xb_valid;
  logic [3:0][3:0]   xb_op;
  logic [3:0][29:0]  xb_addr;
  logic [3:0][255:0] xb_data;
  logic [3:0][31:0]  xb_mask;
  logic [3:0][2:0]   xb_entry;
  logic [3:0][2:0]   xb_lane;

  // Count the entries written into each queue: a store group leaving the pack, or the issue stage's atomics
  assign queue_insert = store_valid ? store_need : issue_insert;

  for (genvar b = 0; b < 4; b++) begin : g_queue
    sau_queue #(
      .DEPTH (DEPTH),
      .PORTS (PORTS)
    ) u_queue (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .claim       (claim[b]),
      .inserts     (queue_insert[b]),
      .in_valid    (in_valid[b]),
      .in_op       (in_op[b]),
      .in_address  (in_address[b]),
      .in_mask     (in_mask[b]),
      .in_data     (in_data[b]),
      .tail_phase  (tail_phase[b]),
      .space       (queue_space[b]),
      .open_next   (queue_open[b]),
      .pop         (queue_pop[b]),
      .xb_valid    (xb_valid[b]),
      .xb_ready    (xb_ready[b]),
      .xb_op       (xb_op[b]),
      .xb_addr     (xb_addr[b]),
      .xb_data     (xb_data[b]),
      .xb_mask     (xb_mask[b]),
      .xb_entry    (xb_entry[b]),
      .xb_lane     (xb_lane[b])
    );
  end

  //-------------------------------------------------------------------------------------------------
  // Banks
  //-------------------------------------------------------------------------------------------------

  // Register each bank's ready before it reaches the queue
  // A bank's ready allows a transfer in the cycle after it, and the bank keeps room for the operations that are on
  // their way, so the queue pops on this register and no bank output reaches a clock gate's enable.
  always_ff @(posedge clk) begin
    if (!reset_n)
      xb_ready <= '0;
    else
      xb_ready <= bank_ready;
  end


  logic [3:0]       rt_valid;
  logic [3:0]       rt_flush;
  logic [3:0][2:0]  rt_entry;
  logic [3:0][2:0]  rt_lane;
  logic [3:0][31:0] rt_data;

  sau_bank u_bank0 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:6]),
    .scan_out     (scan_out[8:6]),
    .xb_valid     (xb_valid[0]),
    .xb_ready     (bank_ready[0]),
    .xb_op        (xb_op[0]),
    .xb_addr      (xb_addr[0]),
    .xb_data      (xb_data[0]),
    .xb_mask      (xb_mask[0]),
    .xb_entry     (xb_entry[0]),
    .xb_lane      (xb_lane[0]),
    .rt_valid     (rt_valid[0]),
    .rt_flush     (rt_flush[0]),
    .rt_entry     (rt_entry[0]),
    .rt_lane      (rt_lane[0]),
    .rt_data      (rt_data[0]),
    .l2_req_valid (l2_0_req_valid),
    .l2_req_ready (l2_0_req_ready),
    .l2_req_write (l2_0_req_write),
    .l2_req_addr  (l2_0_req_addr),
    .l2_req_mask  (l2_0_req_mask),
    .l2_req_data  (l2_0_req_data),
    .l2_rsp_valid (l2_0_rsp_valid),
    .l2_rsp_ready (l2_0_rsp_ready),
    .l2_rsp_id    (l2_0_rsp_id),
    .l2_rsp_data  (l2_0_rsp_data)
  );

  sau_bank u_bank1 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:9]),
    .scan_out     (scan_out[11:9]),
    .xb_valid     (xb_valid[1]),
    .xb_ready     (bank_ready[1]),
    .xb_op        (xb_op[1]),
    .xb_addr      (xb_addr[1]),
    .xb_data      (xb_data[1]),
    .xb_mask      (xb_mask[1]),
    .xb_entry     (xb_entry[1]),
    .xb_lane      (xb_lane[1]),
    .rt_valid     (rt_valid[1]),
    .rt_flush     (rt_flush[1]),
    .rt_entry     (rt_entry[1]),
    .rt_lane      (rt_lane[1]),
    .rt_data      (rt_data[1]),
    .l2_req_valid (l2_1_req_valid),
    .l2_req_ready (l2_1_req_ready),
    .l2_req_write (l2_1_req_write),
    .l2_req_addr  (l2_1_req_addr),
    .l2_req_mask  (l2_1_req_mask),
    .l2_req_data  (l2_1_req_data),
    .l2_rsp_valid (l2_1_rsp_valid),
    .l2_rsp_ready (l2_1_rsp_ready),
    .l2_rsp_id    (l2_1_rsp_id),
    .l2_rsp_data  (l2_1_rsp_data)
  );

  sau_bank u_bank2 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[14:12]),
    .scan_out     (scan_out[14:12]),
    .xb_valid     (xb_valid[2]),
    .xb_ready     (bank_ready[2]),
    .xb_op        (xb_op[2]),
    .xb_addr      (xb_addr[2]),
    .xb_data      (xb_data[2]),
    .xb_mask      (xb_mask[2]),
    .xb_entry     (xb_entry[2]),
    .xb_lane      (xb_lane[2]),
    .rt_valid     (rt_valid[2]),
    .rt_flush     (rt_flush[2]),
    .rt_entry     (rt_entry[2]),
    .rt_lane      (rt_lane[2]),
    .rt_data      (rt_data[2]),
    .l2_req_valid (l2_2_req_valid),
    .l2_req_ready (l2_2_req_ready),
    .l2_req_write (l2_2_req_write),
    .l2_req_addr  (l2_2_req_addr),
    .l2_req_mask  (l2_2_req_mask),
    .l2_req_data  (l2_2_req_data),
    .l2_rsp_valid (l2_2_rsp_valid),
    .l2_rsp_ready (l2_2_rsp_ready),
    .l2_rsp_id    (l2_2_rsp_id),
    .l2_rsp_data  (l2_2_rsp_data)
  );

  sau_bank u_bank3 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:15]),
    .scan_out     (scan_out[17:15]),
    .xb_valid     (xb_valid[3]),
    .xb_ready     (bank_ready[3]),
    .xb_op        (xb_op[3]),
    .xb_addr      (xb_addr[3]),
    .xb_data      (xb_data[3]),
    .xb_mask      (xb_mask[3]),
    .xb_entry     (xb_entry[3]),
    .xb_lane      (xb_lane[3]),
    .rt_valid     (rt_valid[3]),
    .rt_flush     (rt_flush[3]),
    .rt_entry     (rt_entry[3]),
    .rt_lane      (rt_lane[3]),
    .rt_data      (rt_data[3]),
    .l2_req_valid (l2_3_req_valid),
    .l2_req_ready (l2_3_req_ready),
    .l2_req_write (l2_3_req_write),
    .l2_req_addr  (l2_3_req_addr),
    .l2_req_mask  (l2_3_req_mask),
    .l2_req_data  (l2_3_req_data),
    .l2_rsp_valid (l2_3_rsp_valid),
    .l2_rsp_ready (l2_3_rsp_ready),
    .l2_rsp_id    (l2_3_rsp_id),
    .l2_rsp_data  (l2_3_rsp_data)
  );

  //-------------------------------------------------------------------------------------------------
  // Return collector
  //-------------------------------------------------------------------------------------------------

  sau_collector u_collector (
    .clk            (clk),
    .reset_n        (reset_n),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .port_enable    (port_enable),
    .allocate       (allocate),
    .allocate_tag   (allocate_tag),
    .allocate_mask  (allocate_mask),
    .allocate_flush (allocate_flush),
    .room           (collector_room),
    .room_next      (collector_room_next),
    .entry          (collector_entry),
    .rt_valid       (rt_valid),
    .rt_flush       (rt_flush),
    .rt_entry       (rt_entry),
    .rt_lane        (rt_lane),
    .rt_data        (rt_data),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_tag        (ret_tag),
    .ret_mask       (ret_mask),
    .ret_data       (ret_data),
    .flush_left     (flush_left)
  );

endmodule
