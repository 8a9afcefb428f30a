// Gouveia-SAU top-level testbench

`timescale 1ns / 1ps

module sau_tb;

  localparam int MAX_ENTRIES = 8192;
  localparam int MAX_RETURNS = 4096;
  localparam int MAX_LINES = 32768;
  localparam int MAX_ERRORS = 10;
  localparam int CYCLE_LIMIT = 2000000;

  // Stimulus entry kinds
  localparam int KIND_END = 0;
  localparam int KIND_REQUEST = 1;
  localparam int KIND_RESET = 2;
  localparam int KIND_DRAIN = 3;
  localparam int KIND_KNOB = 4;
  localparam int KIND_RET_STALL = 5;
  localparam int KIND_L2_STALL = 6;
  localparam int KIND_FILL_HOLD = 7;
  localparam int KIND_WAIT = 8;
  localparam int KIND_CHECK = 9;

  // Stimulus flags
  localparam int FLAG_BACK_TO_BACK = 0;
  localparam int FLAG_PROBE = 1;
  localparam int FLAG_WINDOW_START = 5;
  localparam int FLAG_WINDOW_END = 6;
  localparam int FLAG_RESET_MID = 7;
  localparam int FLAG_RESET_STALE = 8;
  localparam int FLAG_CHECK_CYCLES = 9;

  // Expected return kinds
  localparam int RETURN_END = 0;
  localparam int RETURN_ATOMIC = 1;
  localparam int RETURN_FLUSH = 2;
  localparam int RETURN_SEGMENT = 3;

  // Knobs
  localparam int KNOB_GAP_PCT = 0;
  localparam int KNOB_GAP_MAX = 1;
  localparam int KNOB_RET_READY_PCT = 2;
  localparam int KNOB_L2_READY_PCT = 3;
  localparam int KNOB_FILL_MIN = 4;
  localparam int KNOB_FILL_MAX = 5;
  localparam int KNOB_RSP_IDLE_PCT = 6;
  localparam int KNOB_WATCHDOG = 7;
  localparam int KNOB_GARBAGE = 8;
  localparam int KNOB_FILL_NEWEST = 9;
  localparam int KNOB_LIMITS = 10;

  localparam logic [3:0] OP_STORE = 4'd0;
  localparam logic [3:0] OP_CONFIG = 4'd1;
  localparam logic [3:0] OP_FLUSH = 4'd2;
  localparam logic [3:0] OP_FADD = 4'd13;

  // Ports
  logic          clk;
  logic          rst_n;
  logic          req_valid;
  logic          req_ready;
  logic [3:0]    req_op;
  logic [7:0]    req_mask;
  logic [5:0]    req_desc;
  logic [9:0]    req_tag;
  logic [255:0]  req_addr;
  logic [1023:0] req_data;
  logic          ret_valid;
  logic          ret_ready;
  logic [9:0]    ret_tag;
  logic [7:0]    ret_mask;
  logic [255:0]  ret_data;
  logic          l2_req_valid [4];
  logic          l2_req_ready [4];
  logic          l2_req_write [4];
  logic [26:0]   l2_req_addr [4];
  logic [31:0]   l2_req_mask [4];
  logic [255:0]  l2_req_data [4];
  logic          l2_rsp_valid [4];
  logic          l2_rsp_ready [4];
  logic [3:0]    l2_rsp_id [4];
  logic [255:0]  l2_rsp_data [4];
  logic          scan_en;
  logic [17:0]   scan_in;
  logic [17:0]   scan_out;

  sau dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_op           (req_op),
    .req_mask         (req_mask),
    .req_desc         (req_desc),
    .req_tag          (req_tag),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_tag          (ret_tag),
    .ret_mask         (ret_mask),
    .ret_data         (ret_data),
    .l2_0_req_valid   (l2_req_valid[0]),
    .l2_0_req_ready   (l2_req_ready[0]),
    .l2_0_req_write   (l2_req_write[0]),
    .l2_0_req_addr    (l2_req_addr[0]),
    .l2_0_req_mask    (l2_req_mask[0]),
    .l2_0_req_data    (l2_req_data[0]),
    .l2_0_rsp_valid   (l2_rsp_valid[0]),
    .l2_0_rsp_ready   (l2_rsp_ready[0]),
    .l2_0_rsp_id      (l2_rsp_id[0]),
    .l2_0_rsp_data    (l2_rsp_data[0]),
    .l2_1_req_valid   (l2_req_valid[1]),
    .l2_1_req_ready   (l2_req_ready[1]),
    .l2_1_req_write   (l2_req_write[1]),
    .l2_1_req_addr    (l2_req_addr[1]),
    .l2_1_req_mask    (l2_req_mask[1]),
    .l2_1_req_data    (l2_req_data[1]),
    .l2_1_rsp_valid   (l2_rsp_valid[1]),
    .l2_1_rsp_ready   (l2_rsp_ready[1]),
    .l2_1_rsp_id      (l2_rsp_id[1]),
    .l2_1_rsp_data    (l2_rsp_data[1]),
    .l2_2_req_valid   (l2_req_valid[2]),
    .l2_2_req_ready   (l2_req_ready[2]),
    .l2_2_req_write   (l2_req_write[2]),
    .l2_2_req_addr    (l2_req_addr[2]),
    .l2_2_req_mask    (l2_req_mask[2]),
    .l2_2_req_data    (l2_req_data[2]),
    .l2_2_rsp_valid   (l2_rsp_valid[2]),
    .l2_2_rsp_ready   (l2_rsp_ready[2]),
    .l2_2_rsp_id      (l2_rsp_id[2]),
    .l2_2_rsp_data    (l2_rsp_data[2]),
    .l2_3_req_valid   (l2_req_valid[3]),
    .l2_3_req_ready   (l2_req_ready[3]),
    .l2_3_req_write   (l2_req_write[3]),
    .l2_3_req_addr    (l2_req_addr[3]),
    .l2_3_req_mask    (l2_req_mask[3]),
    .l2_3_req_data    (l2_req_data[3]),
    .l2_3_rsp_valid   (l2_rsp_valid[3]),
    .l2_3_rsp_ready   (l2_rsp_ready[3]),
    .l2_3_rsp_id      (l2_rsp_id[3]),
    .l2_3_rsp_data    (l2_rsp_data[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Stimulus and expected results
  logic [1339:0] request_file [MAX_ENTRIES];
  logic [319:0]  return_file [MAX_RETURNS];
  logic [287:0]  memory_file [MAX_LINES];

  typedef struct {
    logic [3:0] op;
    logic [11:0] flags;
    int unsigned accept_edge;
    int unsigned lanes;
  } pending_return_t;

  typedef struct {
    logic [3:0] id;
    logic [255:0] data;
    int unsigned due_edge;
  } pending_fill_t;

  // Bench state
  string test_name;
  int unsigned seed;
  real period_ns;
  int unsigned random_state;
  int unsigned edge_count;
  int errors;
  bit finished;
  int knob [16];

  int request_index;
  int presented_index;
  int unsigned presented_edge;
  int unsigned deadline_count;
  int unsigned worst_wait;
  int return_index;
  int gap_left;
  bit gap_chosen;
  bit back_to_back_ready;
  int drain_idle;
  int wait_left;
  int reset_left;
  int reset_wait_cycles;
  bit stale_due;
  bit stale_requested;
  int ret_stall_left;
  int l2_stall_left [4];
  int unsigned fill_hold_until;
  bit end_reached;
  int end_idle;

  pending_return_t return_queue [$];
  pending_fill_t fill_queue [4][$];
  bit [15:0] fill_busy [4];
  logic [26:0] fill_line [4][16];
  bit stale_presented [4];

  logic [255:0] l2_memory [logic [26:0]];
  logic [255:0] expected_memory [logic [26:0]];
  logic [31:0] memory_digest;

  // Transfers decided at the previous falling edge for the coming rising edge
  bit fire_req;
  bit fire_ret;
  bit fire_l2_req [4];
  bit fire_l2_rsp [4];
  bit rst_at_edge;
  bit ret_hold;
  bit l2_hold [4];
  logic [273:0] ret_snapshot;
  logic [315:0] l2_snapshot [4];
  logic [1339:0] req_entry;

  // Reset walk and FLUSH tracking
  int unsigned since_release;
  int unsigned low_edges;
  bit ready_since_release;
  bit flush_outstanding;
  int unsigned flush_count;
  int unsigned response_count;
  int unsigned accepted_count;

  // Measurements
  bit ret_tracked;
  int unsigned ret_seen_edge;
  int unsigned worst_latency;
  int unsigned probe_count;
  int unsigned probe_int_count;
  int unsigned probe_float_count;
  bit window_active [8];
  bit window_done [8];
  bit window_used [8];
  int unsigned window_start_edge [8];
  int unsigned window_end_edge [8];
  int unsigned window_amount [8];
  int unsigned window_requests [8];
  int unsigned idle_cycles;

  // Pseudo-random numbers
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // Shared L2 contents, as in the model
  function automatic logic [31:0] initial_word(logic [31:0] address);
    logic [31:0] w;
    w = address * 32'h9E3779B1;
    w = w ^ (w >> 16);
    w = w * 32'h85EBCA6B;
    w = w ^ (w >> 13);
    return w;
  endfunction

  function automatic logic [255:0] initial_line(logic [26:0] line);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) data[32*k +: 32] = initial_word({line, 5'd0} + 32'(4 * k));
    return data;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] line_sum(logic [26:0] line, logic [255:0] data);
    logic [31:0] total;
    total = 0;
    for (int k = 0; k < 8; k++) total += mix32(data[32*k +: 32] + mix32({2'b00, line, 3'(k)}));
    return total;
  endfunction

  function automatic logic [255:0] read_line(logic [26:0] line);
    if (l2_memory.exists(line)) return l2_memory[line];
    return initial_line(line);
  endfunction

  function automatic logic [1:0] bank_of(logic [31:0] address);
    logic [1:0] bank;
    bank[0] = address[5] ^ (^(address & 32'h03D9_CA80));
    bank[1] = address[6] ^ (^(address & 32'h031A_D980));
    return bank;
  endfunction

  function automatic int unsigned popcount8(logic [7:0] value);
    int unsigned n;
    n = 0;
    for (int i = 0; i < 8; i++) n += value[i];
    return n;
  endfunction

  // Failure reporting
  task automatic fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR cycle %0d (%0t): %s", edge_count, $time, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("sau_tb: %0d requests accepted, %0d responses checked, %0d FLUSH, %0d cycles",
             accepted_count, response_count, flush_count, edge_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // Memory writes from evictions
  task automatic write_line(logic [26:0] line, logic [31:0] mask, logic [255:0] data);
    logic [255:0] old_data;
    logic [255:0] new_data;
    old_data = read_line(line);
    new_data = old_data;
    for (int k = 0; k < 32; k++) if (mask[k]) new_data[8*k +: 8] = data[8*k +: 8];
    memory_digest = memory_digest - line_sum(line, old_data) + line_sum(line, new_data);
    l2_memory[line] = new_data;
  endtask

  // Reset of the bench's L2 and queues
  task automatic reset_links();
    l2_memory.delete();
    memory_digest = 0;
    for (int b = 0; b < 4; b++) begin
      fill_queue[b].delete();
      fill_busy[b] = 0;
      stale_presented[b] = 0;
      l2_rsp_valid[b] = 0;
    end
    return_queue.delete();
    flush_outstanding = 0;
    ret_tracked = 0;
    presented_index = -1;
    while (return_index < MAX_RETURNS && return_file[return_index][319:316] != 4'(RETURN_SEGMENT)) begin
      if (return_file[return_index][319:316] == 4'(RETURN_END)) begin
        fail("expected returns have no segment mark for this reset");
        return;
      end
      return_index++;
    end
    return_index++;
  endtask

  // Transfers at the rising edge that has just passed
  task automatic accept_request();
    pending_return_t entry;
    logic [3:0] op;
    logic [11:0] flags;
    int stream;
    op = req_entry[1307:1304];
    flags = req_entry[1323:1312];
    accepted_count++;

    // Check the acceptance deadline that the stimulus sets in the request's argument
    if (req_entry[1339:1324] != 0) begin
      deadline_count++;
      if (edge_count - presented_edge > worst_wait) worst_wait = edge_count - presented_edge;
      if (edge_count - presented_edge > 32'(req_entry[1339:1324])) begin
        fail($sformatf("request %0d tag %03x accepted %0d cycles after it was presented, limit %0d", request_index,
                       req_entry[1289:1280], edge_count - presented_edge, req_entry[1339:1324]));
      end
    end
    if (op == OP_FLUSH) flush_outstanding = 1;
    if (op != OP_STORE && op != OP_CONFIG) begin
      entry.op = op;
      entry.flags = flags;
      entry.accept_edge = edge_count;
      entry.lanes = popcount8(req_entry[1303:1296]);
      return_queue.push_back(entry);
    end
    stream = int'(flags[4:2]);
    if (op == OP_STORE && stream != 0) begin
      window_used[stream] = 1;
      if (flags[FLAG_WINDOW_START]) begin
        window_active[stream] = 1;
        window_start_edge[stream] = edge_count;
        window_requests[stream] = 0;
      end else if (window_active[stream]) begin
        window_requests[stream]++;
        if (flags[FLAG_WINDOW_END]) begin
          window_active[stream] = 0;
          window_done[stream] = 1;
          window_end_edge[stream] = edge_count;
        end
      end
    end
    back_to_back_ready = 1;
    request_index++;
    gap_chosen = 0;
  endtask

  task automatic take_response();
    pending_return_t entry;
    logic [319:0] expected;
    int stream;
    int unsigned latency;
    expected = return_file[return_index];
    response_count++;
    if (return_queue.size() == 0) begin
      fail($sformatf("response tag %03x with no atomic or FLUSH outstanding", ret_snapshot[273:264]));
      return;
    end
    entry = return_queue.pop_front();
    if (expected[319:316] != 4'(RETURN_ATOMIC) && expected[319:316] != 4'(RETURN_FLUSH)) begin
      fail($sformatf("unexpected response tag %03x", ret_snapshot[273:264]));
      return;
    end
    return_index++;
    if (ret_snapshot[273:264] != expected[315:306]) begin
      fail($sformatf("response %0d: ret_tag %03x, expected %03x", response_count, ret_snapshot[273:264],
                     expected[315:306]));
    end
    if (ret_snapshot[263:256] != expected[305:298]) begin
      fail($sformatf("response %0d tag %03x: ret_mask %02x, expected %02x", response_count, expected[315:306],
                     ret_snapshot[263:256], expected[305:298]));
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (ret_snapshot[32*lane +: 32] != expected[32*lane +: 32]) begin
        fail($sformatf("response %0d tag %03x lane %0d: ret_data %08x, expected %08x", response_count,
                       expected[315:306], lane, ret_snapshot[32*lane +: 32], expected[32*lane +: 32]));
      end
    end

    // Check the L2 at each FLUSH response
    if (expected[319:316] == 4'(RETURN_FLUSH)) begin
      flush_count++;
      flush_outstanding = 0;
      if (entry.op != OP_FLUSH) fail("FLUSH response for a request that is not a FLUSH");
      if (memory_digest != expected[287:256]) begin
        fail($sformatf("FLUSH response %0d left with the L2 unlike the model (digest %08x, expected %08x)",
                       flush_count, memory_digest, expected[287:256]));
      end
    end

    // Measure probes and windows
    if (entry.flags[FLAG_PROBE]) begin
      latency = ret_seen_edge - entry.accept_edge + 1;
      probe_count++;
      if (entry.op >= OP_FADD) probe_float_count++;
      else probe_int_count++;
      if (latency > worst_latency) worst_latency = latency;
    end
    stream = int'(entry.flags[4:2]);
    if (stream != 0) begin
      window_used[stream] = 1;
      if (entry.flags[FLAG_WINDOW_START]) begin
        window_active[stream] = 1;
        window_start_edge[stream] = edge_count;
        window_amount[stream] = 0;
        window_requests[stream] = 0;
      end else if (window_active[stream]) begin
        window_amount[stream] += entry.lanes;
        window_requests[stream]++;
        if (entry.flags[FLAG_WINDOW_END]) begin
          window_active[stream] = 0;
          window_done[stream] = 1;
          window_end_edge[stream] = edge_count;
        end
      end
    end
    ret_tracked = 0;
  endtask

  task automatic take_l2_request(int b);
    logic write;
    logic [26:0] line;
    logic [31:0] mask;
    logic [255:0] data;
    pending_fill_t fill;
    int unsigned latency;
    write = l2_snapshot[b][315];
    line = l2_snapshot[b][314:288];
    mask = l2_snapshot[b][287:256];
    data = l2_snapshot[b][255:0];
    if (bank_of({line, 5'd0}) != 2'(b)) begin
      fail($sformatf("link %0d: %s of line %07x, which belongs to bank %0d", b, write ? "eviction" : "fill",
                     line, bank_of({line, 5'd0})));
    end
    if (write) begin
      if (mask == 0) fail($sformatf("link %0d: eviction of line %07x with an empty byte mask", b, line));
      write_line(line, mask, data);
      return;
    end
    if (mask != 0) fail($sformatf("link %0d: fill request for line %07x with mask %08x", b, line, mask));
    if (fill_busy[b][data[3:0]]) begin
      fail($sformatf("link %0d: fill request with entry %0d, whose fill is still outstanding", b, data[3:0]));
    end

    // A younger operation on the index of an outstanding miss waits behind it and sends no fill
    for (int id = 0; id < 16; id++) begin
      if (fill_busy[b][id] && fill_line[b][id][8:2] == line[8:2]) begin
        fail($sformatf("link %0d: fill of line %07x while the fill of line %07x on its index is outstanding", b,
                       line, fill_line[b][id]));
      end
    end
    fill_busy[b][data[3:0]] = 1;
    fill_line[b][data[3:0]] = line;
    fill.id = data[3:0];
    fill.data = read_line(line);
    latency = knob[KNOB_FILL_MIN];
    if (knob[KNOB_FILL_MAX] > knob[KNOB_FILL_MIN]) begin
      latency += random32() % (knob[KNOB_FILL_MAX] - knob[KNOB_FILL_MIN] + 1);
    end
    fill.due_edge = edge_count + latency;
    fill_queue[b].push_back(fill);
  endtask

  // Checks on the outputs after the edge that has just passed
  task automatic check_outputs();
    if (!rst_at_edge) begin
      if (req_ready) fail("req_ready high after an edge with rst_n low");
      if (ret_valid) fail("ret_valid high after an edge with rst_n low");

      // The banks see the reset through three registers
      for (int b = 0; b < 4; b++) begin
        if (low_edges >= 3 && l2_req_valid[b]) begin
          fail($sformatf("l2_%0d_req_valid high after the third edge with rst_n low", b));
        end
        if (low_edges >= 3 && l2_rsp_ready[b]) begin
          fail($sformatf("l2_%0d_rsp_ready high after the third edge with rst_n low", b));
        end
      end
      return;
    end

    // Hold of the design's valid outputs and payloads
    if (ret_hold && (!ret_valid || {ret_tag, ret_mask, ret_data} != ret_snapshot)) begin
      fail("ret_valid or the response changed before ret_ready took it");
    end
    for (int b = 0; b < 4; b++) begin
      if (l2_hold[b] && (!l2_req_valid[b] || {l2_req_write[b], l2_req_addr[b], l2_req_mask[b], l2_req_data[b]}
                         != l2_snapshot[b])) begin
        fail($sformatf("l2_%0d_req_valid or the L2 request changed before l2_%0d_req_ready took it", b, b));
      end
    end

    // Reset walk
    if (since_release < 128) begin
      if (req_ready) fail($sformatf("req_ready high %0d cycles after reset, before the banks' walk", since_release));
      for (int b = 0; b < 4; b++) begin
        if (l2_rsp_ready[b]) begin
          fail($sformatf("l2_%0d_rsp_ready high %0d cycles after reset, before the banks' walk", b, since_release));
        end
      end
    end
    if (req_ready) ready_since_release = 1;
    if (since_release == 140 && !ready_since_release) fail("req_ready still low 140 cycles after reset");

    // Request input held during a FLUSH
    if (flush_outstanding && req_ready) fail("req_ready high while a FLUSH response is outstanding");

    if (ret_valid && !ret_tracked) begin
      ret_tracked = 1;
      ret_seen_edge = edge_count;
    end
  endtask

  // Next entry of the stimulus, with the events that take no cycle
  task automatic drive_request();
    logic [1339:0] entry;
    int kind;
    int unsigned argument;
    logic [11:0] flags;
    bit started;
    req_valid = 0;
    if (!rst_n || end_reached) return;
    forever begin
      entry = request_file[request_index];
      kind = int'(entry[1311:1308]);
      flags = entry[1323:1312];
      argument = 32'(entry[1339:1324]);
      case (kind)
        KIND_KNOB: begin
          knob[flags[3:0]] = int'(argument);
          request_index++;
        end
        KIND_RET_STALL: begin
          ret_stall_left = int'(argument);
          request_index++;
        end
        KIND_L2_STALL: begin
          for (int b = 0; b < 4; b++) if (flags[b]) l2_stall_left[b] = int'(argument);
          request_index++;
        end
        KIND_FILL_HOLD: begin
          fill_hold_until = edge_count + argument;
          request_index++;
        end
        KIND_WAIT: begin
          if (wait_left < 0) wait_left = int'(argument);
          if (wait_left > 0) begin
            wait_left--;
            return;
          end
          wait_left = -1;
          request_index++;
        end
        KIND_DRAIN: begin
          if (!links_idle()) begin
            drain_idle = 0;
            return;
          end
          if (drain_idle < int'(argument)) begin
            drain_idle++;
            return;
          end
          drain_idle = 0;
          request_index++;
          back_to_back_ready = 0;
        end
        KIND_RESET: begin
          start_reset(flags, argument, started);
          if (started) request_index++;
          return;
        end
        KIND_CHECK: begin
          check_window(flags, argument, entry[1023:0]);
          request_index++;
        end
        KIND_REQUEST: begin
          present_request(entry);
          return;
        end
        KIND_END: begin
          end_reached = 1;
          return;
        end
        default: begin
          fail($sformatf("stimulus entry %0d has unknown kind %0d", request_index, kind));
          finish_run();
          return;
        end
      endcase
    end
  endtask

  function automatic bit links_idle();
    if (return_queue.size() != 0 || ret_valid) return 0;
    for (int b = 0; b < 4; b++) begin
      if (fill_busy[b] != 0 || l2_req_valid[b] || l2_rsp_valid[b]) return 0;
    end
    return 1;
  endfunction

  function automatic bit fill_outstanding();
    for (int b = 0; b < 4; b++) if (fill_busy[b] != 0) return 1;
    return 0;
  endfunction

  task automatic present_request(logic [1339:0] entry);
    if (!gap_chosen) begin
      gap_chosen = 1;
      gap_left = 0;
      if (!(entry[1312 + FLAG_BACK_TO_BACK] && back_to_back_ready) && chance(knob[KNOB_GAP_PCT])) begin
        gap_left = 1 + int'(random32() % (knob[KNOB_GAP_MAX] > 0 ? knob[KNOB_GAP_MAX] : 1));
      end
    end
    if (gap_left > 0) begin
      gap_left--;
      back_to_back_ready = 0;
      return;
    end
    if (presented_index != request_index) begin
      presented_index = request_index;
      presented_edge = edge_count;
    end
    req_valid = 1;
    req_op = entry[1307:1304];
    req_mask = entry[1303:1296];
    req_desc = entry[1295:1290];
    req_tag = entry[1289:1280];
    req_addr = entry[1279:1024];
    req_data = entry[1023:0];
    req_entry = entry;
  endtask

  // Start a reset once its condition holds
  task automatic start_reset(logic [11:0] flags, int unsigned cycles, output bit started);
    started = 0;
    if (cycles < 3) begin
      fail("the stimulus asks for a reset shorter than three cycles");
      return;
    end
    if (flags[FLAG_RESET_MID]) begin
      reset_wait_cycles++;
      if (!fill_outstanding()) return;
    end else if (!links_idle()) begin
      return;
    end
    if (flags[FLAG_RESET_MID]) begin
      $display("sau_tb: cycle %0d: reset for %0d cycles with fills outstanding", edge_count, cycles);
    end else begin
      $display("sau_tb: cycle %0d: reset for %0d cycles", edge_count, cycles);
    end
    reset_left = int'(cycles);
    stale_requested = flags[FLAG_RESET_STALE];
    reset_wait_cycles = 0;
    started = 1;
  endtask

  // L2 link drivers
  task automatic drive_links();
    int ready_count;
    int pick;
    bit released;
    released = edge_count >= fill_hold_until;
    for (int b = 0; b < 4; b++) begin
      if (l2_stall_left[b] > 0) begin
        l2_stall_left[b]--;
        l2_req_ready[b] = 0;
      end else begin
        l2_req_ready[b] = chance(knob[KNOB_L2_READY_PCT]);
      end
      if (!rst_n) begin
        l2_rsp_valid[b] = chance(50);
        l2_rsp_id[b] = 4'(random32());
        l2_rsp_data[b] = random256();
        continue;
      end
      if (l2_rsp_valid[b]) continue;
      if (stale_due) begin
        stale_presented[b] = 1;
        l2_rsp_valid[b] = 1;
        l2_rsp_id[b] = 4'(random32());
        l2_rsp_data[b] = random256();
        continue;
      end
      ready_count = 0;
      for (int i = 0; i < fill_queue[b].size(); i++) begin
        if (fill_queue[b][i].due_edge <= edge_count && released) ready_count++;
      end
      if (ready_count > 0 && !chance(knob[KNOB_RSP_IDLE_PCT])) begin
        pick = knob[KNOB_FILL_NEWEST] != 0 ? ready_count - 1 : int'(random32() % ready_count);
        for (int i = 0; i < fill_queue[b].size(); i++) begin
          if (fill_queue[b][i].due_edge <= edge_count) begin
            if (pick == 0) begin
              l2_rsp_valid[b] = 1;
              l2_rsp_id[b] = fill_queue[b][i].id;
              l2_rsp_data[b] = fill_queue[b][i].data;
              fill_queue[b].delete(i);
              break;
            end
            pick--;
          end
        end
      end else if (knob[KNOB_GARBAGE] != 0) begin
        l2_rsp_id[b] = 4'(random32());
        l2_rsp_data[b] = random256();
      end
    end
    stale_due = 0;
  endtask

  // One bench cycle, at the falling edge
  task automatic bench_cycle();
    edge_count++;
    idle_cycles++;

    // Apply the transfers of the rising edge
    for (int b = 0; b < 4; b++) begin
      if (fire_l2_req[b]) begin
        take_l2_request(b);
        idle_cycles = 0;
      end
      if (fire_l2_rsp[b]) begin
        idle_cycles = 0;
        if (stale_presented[b]) begin
          stale_presented[b] = 0;
          if (fill_busy[b] != 0) fail($sformatf("link %0d: stale response met a waiting fill", b));
        end else begin
          fill_busy[b][l2_rsp_id[b]] = 0;
        end
        l2_rsp_valid[b] = 0;
      end
    end
    if (fire_req) begin
      accept_request();
      idle_cycles = 0;
    end
    if (fire_ret) begin
      take_response();
      idle_cycles = 0;
    end
    if (finished) return;

    // Reset bookkeeping
    if (rst_at_edge) begin
      since_release++;
      low_edges = 0;
    end else begin
      since_release = 0;
      ready_since_release = 0;
      low_edges++;
    end
    check_outputs();
    if (finished) return;

    // Drive reset, and present the next request in the first cycle after it
    if (reset_left > 0) begin
      if (rst_n) reset_links();
      rst_n = 0;
      reset_left--;
      idle_cycles = 0;
    end else begin
      if (!rst_n) begin
        back_to_back_ready = 1;
        gap_chosen = 0;
        stale_due = stale_requested;
        stale_requested = 0;
        for (int b = 0; b < 4; b++) l2_rsp_valid[b] = 0;
      end
      rst_n = 1;
    end

    // Drive requests
    drive_request();
    if (finished) return;
    if (!req_valid && (knob[KNOB_GARBAGE] != 0 || !rst_n)) begin
      req_op = 4'(random32());
      req_mask = 8'(random32());
      req_desc = 6'(random32());
      req_tag = 10'(random32());
      req_addr = random256();
      for (int i = 0; i < 4; i++) req_data[256*i +: 256] = random256();
      if (!rst_n) req_valid = chance(50);
    end

    // Drive responses and the links
    if (ret_stall_left > 0) begin
      ret_stall_left--;
      ret_ready = 0;
    end else begin
      ret_ready = chance(knob[KNOB_RET_READY_PCT]);
    end
    drive_links();

    // Decide the transfers of the next rising edge
    rst_at_edge = rst_n;
    fire_req = rst_n && req_valid && req_ready;
    fire_ret = rst_n && ret_valid && ret_ready;
    ret_hold = ret_valid && !ret_ready;
    ret_snapshot = {ret_tag, ret_mask, ret_data};
    for (int b = 0; b < 4; b++) begin
      fire_l2_req[b] = rst_n && l2_req_valid[b] && l2_req_ready[b];
      fire_l2_rsp[b] = rst_n && l2_rsp_valid[b] && l2_rsp_ready[b];
      l2_hold[b] = l2_req_valid[b] && !l2_req_ready[b];
      l2_snapshot[b] = {l2_req_write[b], l2_req_addr[b], l2_req_mask[b], l2_req_data[b]};
    end

    // Watchdogs
    if (idle_cycles > knob[KNOB_WATCHDOG]) begin
      fail($sformatf("watchdog: no transfer for %0d cycles at stimulus entry %0d, %0d responses outstanding",
                     idle_cycles, request_index, return_queue.size()));
      finish_run();
    end
    if (reset_wait_cycles > knob[KNOB_WATCHDOG]) begin
      fail("reset in mid-traffic: no fill was outstanding");
      finish_run();
    end
    if (edge_count > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      finish_run();
    end

    if (end_reached) finish_check();
  endtask

  // End of the stimulus
  task automatic finish_check();
    if (return_queue.size() != 0 || ret_valid) begin
      end_idle = 0;
      return;
    end
    for (int b = 0; b < 4; b++) begin
      if (l2_req_valid[b]) fail($sformatf("l2_%0d_req_valid after the final FLUSH", b));
    end
    end_idle++;
    if (end_idle < 64) return;
    if (return_file[return_index][319:316] != 4'(RETURN_END)) fail("stimulus ended before every expected response");
    compare_memory();
    report_figures();
    finish_run();
  endtask

  task automatic compare_memory();
    logic [255:0] actual;
    logic [255:0] expected;
    int shown;
    shown = 0;
    for (int i = 0; i < MAX_LINES && memory_file[i][287:284] == 4'd1; i++) begin
      expected_memory[memory_file[i][282:256]] = memory_file[i][255:0];
    end
    foreach (expected_memory[line]) begin
      actual = read_line(line);
      if (actual != expected_memory[line]) begin
        if (shown < 4) show_line(line, actual, expected_memory[line]);
        shown++;
      end
    end
    foreach (l2_memory[line]) begin
      if (expected_memory.exists(line)) continue;
      expected = initial_line(line);
      if (l2_memory[line] != expected) begin
        if (shown < 4) show_line(line, l2_memory[line], expected);
        shown++;
      end
    end
    $display("sau_tb: final L2 memory, %0d lines expected to differ from the initial contents, %0d lines wrong",
             expected_memory.size(), shown);
    if (shown > 0) fail($sformatf("%0d L2 lines differ from the model after the final FLUSH", shown));
  endtask

  task automatic show_line(logic [26:0] line, logic [255:0] actual, logic [255:0] expected);
    for (int k = 0; k < 8; k++) begin
      if (actual[32*k +: 32] != expected[32*k +: 32]) begin
        $display("  line %07x (bank %0d, index %0d) word %0d: L2 %08x, expected %08x", line,
                 bank_of({line, 5'd0}), line[8:2], k, actual[32*k +: 32], expected[32*k +: 32]);
      end
    end
  endtask

  // Figures of the specification's Throughput section
  //
  // A figure beyond its limit is reported but does not fail the run unless the run sets KNOB_LIMITS. The sign-off
  // goals judge the workload run's figures, and a failing run would stop the coverage, mutant and gate-level
  // checks, which rerun every run of the bench. A run that sets the knob prints no FIGURE lines, so that the
  // goals see the workload run's figures only.
  task automatic report_figures();
    if (deadline_count > 0) begin
      $display("sau_tb: %0d requests with an acceptance deadline, worst %0d cycles", deadline_count, worst_wait);
    end
    if (window_used[1]) report_window(1, "store_cycles", 1, 2.0);
    if (window_used[2]) report_window(2, "atomic_rate", 0, 4.0);
    if (window_used[3]) report_window(3, "same_int_rate", 0, 1.0);
    if (window_used[4]) report_window(4, "same_float_rate", 0, 0.333);
    if (probe_count > 0) begin
      if (probe_int_count == 0 || probe_float_count == 0) fail("latency probes need integer and float atomics");
      $display("sau_tb: %0d latency probes, %0d integer, %0d float", probe_count, probe_int_count,
               probe_float_count);
      show_figure("atomic_latency", $sformatf("%0d", worst_latency));
      if (worst_latency > 14) limit_miss($sformatf("atomic_latency %0d is above 14", worst_latency));
    end
  endtask

  task automatic report_window(int stream, string name, bit per_request, real limit);
    real span;
    real figure;
    if (!window_done[stream] || window_requests[stream] < 128) begin
      fail($sformatf("measurement window of %s incomplete (%0d requests)", name, window_requests[stream]));
      return;
    end
    span = real'(window_end_edge[stream] - window_start_edge[stream]);
    if (per_request) begin
      figure = span / real'(window_requests[stream]);
      $display("sau_tb: %s over %0d requests, %0.0f cycles", name, window_requests[stream], span);
      show_figure(name, $sformatf("%0.3f", figure));
      if (figure > limit) limit_miss($sformatf("%s %0.4f is above %0.3f", name, figure, limit));
    end else begin
      figure = real'(window_amount[stream]) / span;
      $display("sau_tb: %s over %0d requests, %0d atomics, %0.0f cycles", name, window_requests[stream],
               window_amount[stream], span);
      show_figure(name, $sformatf("%0.3f", figure));
      if (figure < limit) limit_miss($sformatf("%s %0.4f is below %0.3f", name, figure, limit));
    end
  endtask

  // Judge a finished window against the bound that its check entry carries, in thousandths, and free its stream
  // for the next window. A miss does not stop the run, so that every later window is still measured.
  task automatic check_window(logic [11:0] flags, int unsigned bound, logic [1023:0] text);
    string label;
    int stream;
    real span;
    int unsigned figure;
    label = "";
    for (int i = 127; i >= 0; i--) if (text[8*i +: 8] != 0) label = $sformatf("%s%c", label, text[8*i +: 8]);
    stream = int'(flags[4:2]);
    if (!window_done[stream] || window_requests[stream] < 128) begin
      fail($sformatf("%s: measurement window incomplete (%0d requests)", label, window_requests[stream]));
    end else begin
      span = real'(window_end_edge[stream] - window_start_edge[stream]);
      if (flags[FLAG_CHECK_CYCLES]) begin
        figure = int'(1000.0 * span / real'(window_requests[stream]));
        $display("sau_tb: measured %s: %0d requests in %0.0f cycles, %0d.%03d cycles a request, limit %0d.%03d",
                 label, window_requests[stream], span, figure / 1000, figure % 1000, bound / 1000, bound % 1000);
        if (figure > bound) begin
          window_miss($sformatf("%s: %0d.%03d cycles a request is above %0d.%03d", label, figure / 1000,
                                figure % 1000, bound / 1000, bound % 1000));
        end
      end else begin
        figure = int'(1000.0 * real'(window_amount[stream]) / span);
        $display("sau_tb: measured %s: %0d atomics in %0.0f cycles, %0d.%03d a cycle, limit %0d.%03d", label,
                 window_amount[stream], span, figure / 1000, figure % 1000, bound / 1000, bound % 1000);
        if (figure < bound) begin
          window_miss($sformatf("%s: %0d.%03d atomics a cycle is below %0d.%03d", label, figure / 1000,
                                figure % 1000, bound / 1000, bound % 1000));
        end
      end
    end
    window_used[stream] = 0;
    window_done[stream] = 0;
    window_active[stream] = 0;
  endtask

  task automatic window_miss(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): limit missed: %s", edge_count, $time, message);
  endtask

  task automatic show_figure(string name, string value);
    if (knob[KNOB_LIMITS] != 0) $display("sau_tb: %s %s", name, value);
    else $display("FIGURE %s %s", name, value);
  endtask

  task automatic limit_miss(string message);
    if (knob[KNOB_LIMITS] != 0) fail({"limit missed: ", message});
    else $display("sau_tb: LIMIT MISS: %s", message);
  endtask

  // Start
  initial begin
    string folder;
    clk = 0;
    rst_n = 0;
    seed = 1;
    period_ns = 1.176;
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = (seed * 32'h9E3779B9) ^ 32'h6A09E667;
    if (random_state == 0) random_state = 1;

    // Clear every variable the runs rely on
    edge_count = 0;
    errors = 0;
    finished = 0;
    for (int i = 0; i < 16; i++) knob[i] = 0;
    knob[KNOB_WATCHDOG] = 4000;
    request_index = 0;
    presented_index = -1;
    presented_edge = 0;
    deadline_count = 0;
    worst_wait = 0;
    return_index = 0;
    gap_left = 0;
    gap_chosen = 0;
    back_to_back_ready = 0;
    drain_idle = 0;
    wait_left = -1;
    reset_left = 20;
    reset_wait_cycles = 0;
    stale_due = 0;
    stale_requested = 0;
    ret_stall_left = 0;
    fill_hold_until = 0;
    end_reached = 0;
    end_idle = 0;
    memory_digest = 0;
    fire_req = 0;
    fire_ret = 0;
    rst_at_edge = 0;
    ret_hold = 0;
    since_release = 0;
    low_edges = 0;
    ready_since_release = 0;
    flush_outstanding = 0;
    flush_count = 0;
    response_count = 0;
    accepted_count = 0;
    ret_tracked = 0;
    ret_seen_edge = 0;
    worst_latency = 0;
    probe_count = 0;
    probe_int_count = 0;
    probe_float_count = 0;
    idle_cycles = 0;
    for (int i = 0; i < 8; i++) begin
      window_active[i] = 0;
      window_done[i] = 0;
      window_used[i] = 0;
      window_start_edge[i] = 0;
      window_end_edge[i] = 0;
      window_amount[i] = 0;
      window_requests[i] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      l2_stall_left[b] = 0;
      fill_busy[b] = 0;
      stale_presented[b] = 0;
      fire_l2_req[b] = 0;
      fire_l2_rsp[b] = 0;
      l2_hold[b] = 0;
      l2_req_ready[b] = 0;
      l2_rsp_valid[b] = 0;
      l2_rsp_id[b] = 0;
      l2_rsp_data[b] = 0;
    end
    req_valid = 0;
    req_op = 0;
    req_mask = 0;
    req_desc = 0;
    req_tag = 0;
    req_addr = 0;
    req_data = 0;
    ret_ready = 0;
    scan_en = 0;
    scan_in = 0;
    for (int i = 0; i < MAX_ENTRIES; i++) request_file[i] = 0;
    for (int i = 0; i < MAX_RETURNS; i++) return_file[i] = 0;
    for (int i = 0; i < MAX_LINES; i++) memory_file[i] = 0;

    // Read the run's files
    folder = {"tests/cases/", test_name, "/"};
    if (test_name != "") begin
      $readmemh({folder, "requests.hex"}, request_file);
      $readmemh({folder, "returns.hex"}, return_file);
      $readmemh({folder, "memory.hex"}, memory_file);
    end
    if (test_name == "" || request_file[0][1311:1308] != 4'(KIND_KNOB)) begin
      finished = 1;
      $display("BENCH FAIL: no readable %srequests.hex for +test=NAME", folder);
      $finish;
    end else begin
      $display("sau_tb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    end

    // Run the clock
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The bench acts at each falling edge after time 0. With randomised initial values (gate-level runs), clk may
  // start at 1, and the initial block's clk = 0 is then a falling edge at time 0, before any rising edge: a
  // cycle there would judge the outputs of registers that no edge has reset yet.
  always @(negedge clk) begin
    if (!finished && $time > 0) bench_cycle();
  end

endmodule
