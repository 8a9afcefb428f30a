// Bank L2 link

module sau_bank_link (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,
  input  logic         walk_busy,
  input  logic         evict_push,
  input  logic [26:0]  evict_addr,
  input  logic [31:0]  evict_mask,
  input  logic [255:0] evict_data,
  input  logic         fill_valid,
  input  logic [3:0]   fill_id,
  input  logic [26:0]  fill_line,
  output logic         fill_ack,
  output logic         queue_full,
  output logic         queue_empty,
  input  logic [15:0]  waiting,
  output logic         response_valid,
  output logic         response_live,
  output logic [3:0]   response_id,
  output logic [255:0] response_data,
  input  logic         response_pop,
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

  //-------------------------------------------------------------------------------------------------
  // Request queue: the port register and one skid entry
  //-------------------------------------------------------------------------------------------------

  logic         skid_valid;
  logic         skid_write;
  logic [26:0]  skid_addr;
  logic [31:0]  skid_mask;
  logic [255:0] skid_data;

  // Evictions go first; a fill request waits for a cycle without one
  logic         push;
  logic         push_write;
  logic [26:0]  push_addr;
  logic [31:0]  push_mask;
  logic [255:0] push_data;

  assign queue_full = l2_req_valid && skid_valid;
  assign queue_empty = !l2_req_valid && !skid_valid;
  assign fill_ack = fill_valid && !queue_full && !evict_push;
  assign push = evict_push || fill_ack;
  assign push_write = evict_push;
  assign push_addr = evict_push ? evict_addr : fill_line;
  assign push_mask = evict_push ? evict_mask : 32'd0;
  assign push_data = evict_push ? evict_data : {252'd0, fill_id};

  // Move up after each transfer
  logic port_keep;
  logic port_from_skid;
  logic port_from_push;
  logic skid_from_push;

  assign port_keep = l2_req_valid && !l2_req_ready;
  assign port_from_skid = !port_keep && skid_valid;
  assign port_from_push = !port_keep && !skid_valid && push;
  assign skid_from_push = push && !port_from_push;

  always_ff @(posedge clk) begin
    if (!port_reset_n)
      l2_req_valid <= 1'b0;
    else
      l2_req_valid <= port_keep || port_from_skid || port_from_push;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= (skid_valid && !port_from_skid) || skid_from_push;
  end

  logic port_clk;
  logic skid_clk;

  sau_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_from_skid || port_from_push),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  sau_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_from_push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    l2_req_write <= skid_valid ? skid_write : push_write;
    l2_req_addr <= skid_valid ? skid_addr : push_addr;
    l2_req_mask <= skid_valid ? skid_mask : push_mask;
    l2_req_data <= skid_valid ? skid_data : push_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_write <= push_write;
    skid_addr <= push_addr;
    skid_mask <= push_mask;
    skid_data <= push_data;
  end

  //-------------------------------------------------------------------------------------------------
  // Response buffer: two entries in order of arrival
  //-------------------------------------------------------------------------------------------------

  logic [1:0]   held;
  logic         write_pointer;
  logic         read_pointer;
  logic [3:0]   held_id [2];
  logic [255:0] held_data [2];
  logic         held_live [2];
  logic         arrive;

  assign arrive = l2_rsp_valid && l2_rsp_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (arrive && (write_pointer == k[0]))
          held[k] <= 1'b1;
        else if (response_pop && (read_pointer == k[0]))
          held[k] <= 1'b0;
      end
      write_pointer <= write_pointer ^ arrive;
      read_pointer <= read_pointer ^ response_pop;
    end
  end

  // Load the free entry whenever a response may arrive. Whether the entry named by rsp_id waits for a fill is
  // judged at arrival, so that a stale response queued behind a real one stays stale if that entry sends a
  // fill request in the meantime.
  for (genvar k = 0; k < 2; k++) begin : g_held
    logic         held_clk;
    logic [3:0]   id;
    logic [255:0] data;
    logic         live;

    sau_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (l2_rsp_ready && (write_pointer == k[0])),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      id <= l2_rsp_id;
      data <= l2_rsp_data;
      live <= waiting[l2_rsp_id];
    end

    assign held_id[k] = id;
    assign held_data[k] = data;
    assign held_live[k] = live;
  end

  assign response_valid = held[read_pointer];
  assign response_live = held_live[read_pointer];
  assign response_id = held_id[read_pointer];
  assign response_data = held_data[read_pointer];

  // Keep room for a response that arrives while ready is still high
  logic [1:0] occupancy;

  assign occupancy = {1'b0, held[0]} + {1'b0, held[1]} + {1'b0, l2_rsp_ready} - {1'b0, response_pop};

  always_ff @(posedge clk) begin
    if (!port_reset_n)
      l2_rsp_ready <= 1'b0;
    else
      l2_rsp_ready <= !walk_busy && (occupancy <= 2'd1);
  end

endmodule
