// Bank partition testbench

`timescale 1ns / 1ps

module sau_bank_tb;

  import sau_bank_tb_atomics::*;

  // Design ports
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [2:0]   scan_in;
  logic [2:0]   scan_out;
  logic         xb_valid;
  logic         xb_ready;
  logic [3:0]   xb_op;
  logic [29:0]  xb_addr;
  logic [255:0] xb_data;
  logic [31:0]  xb_mask;
  logic [2:0]   xb_entry;
  logic [2:0]   xb_lane;
  logic         rt_valid;
  logic         rt_flush;
  logic [2:0]   rt_entry;
  logic [2:0]   rt_lane;
  logic [31:0]  rt_data;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic         l2_req_write;
  logic [26:0]  l2_req_addr;
  logic [31:0]  l2_req_mask;
  logic [255:0] l2_req_data;
  logic         l2_rsp_valid;
  logic         l2_rsp_ready;
  logic [3:0]   l2_rsp_id;
  logic [255:0] l2_rsp_data;

  sau_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .xb_valid     (xb_valid),
    .xb_ready     (xb_ready),
    .xb_op        (xb_op),
    .xb_addr      (xb_addr),
    .xb_data      (xb_data),
    .xb_mask      (xb_mask),
    .xb_entry     (xb_entry),
    .xb_lane      (xb_lane),
    .rt_valid     (rt_valid),
    .rt_flush     (rt_flush),
    .rt_entry     (rt_entry),
    .rt_lane      (rt_lane),
    .rt_data      (rt_data),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_write (l2_req_write),
    .l2_req_addr  (l2_req_addr),
    .l2_req_mask  (l2_req_mask),
    .l2_req_data  (l2_req_data),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_id    (l2_rsp_id),
    .l2_rsp_data  (l2_rsp_data)
  );

  // Operation presented on the xb_ port
  typedef struct {
    logic [3:0]   op;
    logic [29:0]  addr;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [2:0]   entry;
    logic [2:0]   lane;
    bit           compare_current;
    int           latency;
    int           gap;
    int           tag;
    bit           eager;
  } xb_op_t;

  // L2 request that the bank owes on one index
  typedef struct {
    bit           write;
    logic [26:0]  line;
    logic [31:0]  dirty;
    logic [255:0] data;
    int           group;
  } l2_item_t;

  // Run settings
  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle;
  int     errors;
  bit     finished;

  // Random streams
  logic [63:0] sequence_state;
  logic [63:0] driver_state;
  logic [63:0] link_state;

  // Traffic knobs
  int xb_idle_percent;
  int l2_ready_percent;
  int fill_latency_min;
  int fill_latency_max;
  int response_idle_percent;
  bit respond_newest;
  bit xb_hold;

  // Golden memory and L2 memory
  logic [255:0] golden [logic [26:0]];
  logic [255:0] l2_memory [logic [26:0]];

  // Cache state implied by the order of operations
  bit          cache_valid [128];
  logic [26:0] cache_line [128];
  bit          cache_full [128];
  logic [31:0] cache_dirty [128];
  l2_item_t    expected [128][$];
  int          owed_count;
  int          group_count;

  // Atomics waiting for their result, by {entry, lane}
  bit          id_reserved [64];
  bit          result_busy [64];
  logic [31:0] result_value [64];
  longint      result_accept [64];
  int          result_latency [64];
  logic [3:0]  result_op [64];
  int          result_tag [64];
  longint      return_cycle [int];
  int          results_outstanding;
  int          results_checked;

  // FLUSH in progress
  bit       flush_pending;
  logic [2:0] flush_entry;
  int       flushes_done;

  // Fills owed by the L2
  bit           fill_busy [16];
  logic [26:0]  fill_line [16];
  logic [255:0] fill_data [16];
  longint       fill_due [16];
  int           fills_outstanding;
  int           fills_total;
  int           evictions_total;

  // Response port of the L2
  bit           response_presenting;
  bit           response_stale;
  logic [3:0]   response_id;
  logic [255:0] response_data;
  int           stale_requests;
  int           stale_accepted;
  longint       stale_since;
  bit           l2_ready_random;

  // Request port checks
  bit           request_waiting;
  logic         request_write;
  logic [26:0]  request_addr;
  logic [31:0]  request_mask;
  logic [255:0] request_data;

  // xb_ port driver
  xb_op_t op_queue [$];
  int     op_tags;
  xb_op_t current;
  bit     presenting;
  int     gap_left;
  bit     gap_taken;
  int     accepted_count;
  longint accept_cycle [int];
  int     early_percent;
  bit     reset_drop;
  bit     noise_valid;

  // Port monitor
  logic   grant;
  logic   grant_before;
  bit     transfer;
  bit     low_before;
  int     transfers;
  int     skid_arrivals;
  longint last_skid_cycle;
  int     ungranted_edges;
  int     reset_presented;
  int     reset_dropped;
  int     lost_wait;

  // Reset tracking
  bit     reset_seen;
  int     low_edges;
  int     last_low_edges;
  longint since_release;
  longint ready_rise;
  int     quiet_edges;
  longint last_progress;

  // Requests from the sequence to the clock-edge block
  bit    compare_requested;
  string compare_name;
  bit    abort_requested;
  string abort_reason;

  // Float vectors from the reference model
  logic [131:0] vectors [0:8191];
  int           vector_count;

  // Report an error
  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Draw random numbers from one stream
  function automatic logic [31:0] next_random(ref logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int random_range(ref logic [63:0] state, input int low, input int high);
    return low + int'(next_random(state) % 32'(high - low + 1));
  endfunction

  function automatic bit chance(ref logic [63:0] state, input int percent);
    return int'(next_random(state) % 100) < percent;
  endfunction

  // Loops stay rolled (unroll_disable) because Verilator inlines every function at each call, and unrolled
  // copies made the bench take minutes to compile.
  function automatic logic [255:0] random_line(ref logic [63:0] state);
    logic [255:0] value;
    value = 0;
    /*verilator unroll_disable*/
    for (int w = 0; w < 8; w++) begin
      value[32 * w +: 32] = next_random(state);
    end
    return value;
  endfunction

  // Initial L2 contents, a fixed function of the address
  function automatic logic [31:0] mix(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    return x ^ (x >> 16);
  endfunction

  function automatic logic [255:0] initial_line(logic [26:0] line);
    logic [255:0] value;
    value = 0;
    /*verilator unroll_disable*/
    for (int w = 0; w < 8; w++) begin
      value[32 * w +: 32] = mix({line, w[2:0], 2'b01});
    end
    return value;
  endfunction

  function automatic logic [255:0] golden_line(logic [26:0] line);
    if (golden.exists(line))
      return golden[line];
    return initial_line(line);
  endfunction

  function automatic logic [255:0] l2_line(logic [26:0] line);
    if (l2_memory.exists(line))
      return l2_memory[line];
    return initial_line(line);
  endfunction

  function automatic logic [255:0] merge_bytes(logic [255:0] old, logic [255:0] data, logic [31:0] mask);
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      if (mask[k])
        old[8 * k +: 8] = data[8 * k +: 8];
    end
    return old;
  endfunction

  function automatic logic [31:0] golden_word(logic [29:0] addr);
    logic [255:0] line;
    line = golden_line(addr[29:3]);
    return line[32 * addr[2:0] +: 32];
  endfunction

  function automatic logic [6:0] index_of(logic [26:0] line);
    return line[8:2];
  endfunction

  function automatic logic [26:0] make_line(logic [17:0] tag, logic [6:0] index, logic [1:0] low);
    return {tag, index, low};
  endfunction

  function automatic string op_name(logic [3:0] op);
    case (op)
      OP_WRITE: return "WRITE";
      OP_FLUSH: return "FLUSH";
      OP_UNUSED: return "unused code 1";
      OP_IADD: return "IADD";
      OP_SMIN: return "SMIN";
      OP_SMAX: return "SMAX";
      OP_UMIN: return "UMIN";
      OP_UMAX: return "UMAX";
      OP_AND: return "AND";
      OP_OR: return "OR";
      OP_XOR: return "XOR";
      OP_XCHG: return "XCHG";
      OP_CMPXCHG: return "CMPXCHG";
      OP_FADD: return "FADD";
      OP_FMIN: return "FMIN";
      OP_FMAX: return "FMAX";
      default: return "?";
    endcase
  endfunction

  // Keep the L2 requests still owed, by index
  function automatic void owe(int index, l2_item_t item);
    expected[index].push_back(item);
    owed_count++;
  endfunction

  function automatic void forget(int index, int k);
    expected[index].delete(k);
    owed_count--;
  endfunction

  function automatic void forget_all();
    /*verilator unroll_disable*/
    for (int i = 0; i < 128; i++)
      expected[i].delete();
    owed_count = 0;
  endfunction

  // Queue an eviction of the index's line if it has dirty bytes
  function automatic void owe_eviction(int index, int group);
    l2_item_t item;
    if (!cache_valid[index] || cache_dirty[index] == 0)
      return;
    item.write = 1'b1;
    item.line = cache_line[index];
    item.dirty = cache_dirty[index];
    item.data = golden_line(item.line);
    item.group = group;
    owe(index, item);
  endfunction

  function automatic void owe_fill(int index, logic [26:0] line, int group);
    l2_item_t item;
    item.write = 1'b0;
    item.line = line;
    item.dirty = 0;
    item.data = 0;
    item.group = group;
    owe(index, item);
  endfunction

  // Apply an accepted operation to the golden state, in xb_ arrival order
  function automatic void model_accept(xb_op_t op);
    logic [26:0] line;
    int index;
    int id;
    logic [31:0] bytes;
    logic [31:0] old;
    logic [255:0] value;
    bit hit;

    line = op.addr[29:3];
    index = int'(index_of(line));
    accepted_count++;
    accept_cycle[op.tag] = cycle;

    if (op.op == OP_UNUSED)
      return;

    if (op.op == OP_FLUSH) begin
      flush_pending = 1'b1;
      flush_entry = op.entry;
      for (int i = 0; i < 128; i++) begin
        owe_eviction(i, group_count++);
        cache_valid[i] = 1'b0;
      end
      return;
    end

    if (op.op == OP_WRITE) begin
      if (cache_valid[index] && cache_line[index] == line) begin
        cache_dirty[index] |= op.mask;
      end else begin
        owe_eviction(index, group_count++);
        cache_valid[index] = 1'b1;
        cache_line[index] = line;
        cache_full[index] = 1'b0;
        cache_dirty[index] = op.mask;
      end
      golden[line] = merge_bytes(golden_line(line), op.data, op.mask);
      return;
    end

    // Atomic: miss unless the line is here with its four bytes valid
    bytes = 32'hF << (4 * op.addr[2:0]);
    hit = cache_valid[index] && cache_line[index] == line
          && (cache_full[index] || (cache_dirty[index] & bytes) == bytes);
    if (!hit) begin
      if (!(cache_valid[index] && cache_line[index] == line)) begin
        owe_eviction(index, group_count);
        cache_valid[index] = 1'b1;
        cache_line[index] = line;
        cache_dirty[index] = 0;
      end
      owe_fill(index, line, group_count++);
      cache_full[index] = 1'b1;
    end
    cache_dirty[index] |= bytes;

    value = golden_line(line);
    old = value[32 * op.addr[2:0] +: 32];
    value[32 * op.addr[2:0] +: 32] = atomic_result(op.op, old, op.data[31:0], op.data[63:32]);
    golden[line] = value;

    id = int'({op.entry, op.lane});
    result_busy[id] = 1'b1;
    result_value[id] = old;
    result_accept[id] = cycle;
    result_latency[id] = op.latency;
    result_op[id] = op.op;
    result_tag[id] = op.tag;
    results_outstanding++;
  endfunction

  // Lose everything that a reset loses
  function automatic void model_reset();
    golden.delete();
    foreach (l2_memory[line])
      golden[line] = l2_memory[line];
    for (int i = 0; i < 128; i++) begin
      cache_valid[i] = 1'b0;
    end
    forget_all();
    /*verilator unroll_disable*/
    for (int id = 0; id < 64; id++) begin
      result_busy[id] = 1'b0;
      id_reserved[id] = 1'b0;
    end
    results_outstanding = 0;
    /*verilator unroll_disable*/
    for (int id = 0; id < 16; id++) begin
      fill_busy[id] = 1'b0;
    end
    fills_outstanding = 0;
    flush_pending = 1'b0;
    response_presenting = 1'b0;
    stale_requests = 0;
    request_waiting = 1'b0;
    if (presenting && current.op != OP_WRITE && current.op != OP_FLUSH && current.op != OP_UNUSED)
      id_reserved[{current.entry, current.lane}] = 1'b1;
  endfunction

  // Track reset and check the outputs that it defines
  task automatic track_reset();
    if (!rst_n) begin
      if (low_edges == 0)
        model_reset();
      low_edges++;
      since_release = -1;
      reset_seen = 1'b1;
      if (low_edges >= 4)
        check_reset_outputs("in reset");
    end else if (low_edges > 0) begin
      last_low_edges = low_edges;
      low_edges = 0;
      since_release = 0;
      ready_rise = -1;
      if (last_low_edges >= 3)
        check_reset_outputs("after reset");
    end else if (since_release >= 0) begin
      since_release++;
    end

    if (rst_n && since_release >= 0) begin
      if (since_release < 128 && xb_ready)
        fail($sformatf("xb_ready high %0d cycles after reset, during the walk of 128 indices", since_release));
      if (since_release < 128 && l2_rsp_ready)
        fail($sformatf("l2_rsp_ready high %0d cycles after reset, during the walk of 128 indices",
                       since_release));
      if (xb_ready && l2_rsp_ready && ready_rise < 0)
        ready_rise = since_release;
      if (since_release == 141 && ready_rise < 0)
        fail("xb_ready and l2_rsp_ready not both high within 140 cycles of reset");
    end
  endtask

  task automatic check_reset_outputs(string when);
    if (xb_ready || rt_valid || rt_flush || l2_req_valid || l2_rsp_ready)
      fail($sformatf("%s: xb_ready %b rt_valid %b rt_flush %b l2_req_valid %b l2_rsp_ready %b", when,
                     xb_ready, rt_valid, rt_flush, l2_req_valid, l2_rsp_ready));
  endtask

  function automatic bit walk_done();
    return rst_n && reset_seen && since_release > 140;
  endfunction

  // Check the rt_ port
  task automatic collect_returns();
    int id;
    if (!rst_n || !reset_seen)
      return;
    if (rt_valid) begin
      id = int'({rt_entry, rt_lane});
      if (!result_busy[id] && id_reserved[id] && presenting) begin
        fail($sformatf("rt_valid for entry %0d lane %0d, whose atomic is presented but has had no grant", rt_entry,
                       rt_lane));
      end else if (!result_busy[id]) begin
        fail($sformatf("rt_valid for entry %0d lane %0d, which has no atomic outstanding (a duplicate, or an operation taken without a transfer)",
                       rt_entry, rt_lane));
      end else begin
        if (rt_data !== result_value[id])
          fail($sformatf("%s entry %0d lane %0d returned %08h, expected %08h", op_name(result_op[id]),
                         rt_entry, rt_lane, rt_data, result_value[id]));
        if (result_latency[id] != 0 && cycle - result_accept[id] != longint'(result_latency[id]))
          fail($sformatf("%s entry %0d lane %0d returned %0d cycles after acceptance, expected %0d",
                         op_name(result_op[id]), rt_entry, rt_lane, cycle - result_accept[id],
                         result_latency[id]));
        return_cycle[result_tag[id]] = cycle;
        result_busy[id] = 1'b0;
        id_reserved[id] = 1'b0;
        results_outstanding--;
        results_checked++;
        last_progress = cycle;
      end
    end
    if (rt_flush) begin
      if (rt_valid)
        fail("rt_flush with rt_valid high");
      if (!flush_pending) begin
        fail("rt_flush with no FLUSH outstanding");
      end else begin
        if (rt_entry != flush_entry)
          fail($sformatf("rt_flush for entry %0d, expected %0d", rt_entry, flush_entry));
        if (results_outstanding != 0)
          fail($sformatf("rt_flush with %0d atomics still outstanding", results_outstanding));
        if (owed_count != 0)
          fail($sformatf("rt_flush with %0d L2 requests still owed", owed_count));
        forget_all();
        flush_pending = 1'b0;
        flushes_done++;
        last_progress = cycle;
      end
    end
  endtask

  function automatic string describe_item(l2_item_t item);
    return $sformatf("%s of line %07h", item.write ? "eviction" : "fill", item.line);
  endfunction

  // Match one L2 request against what the index owes
  task automatic take_request();
    int index;
    int found;
    int group;
    l2_item_t item;

    index = int'(index_of(l2_req_addr));
    if (l2_req_write && l2_req_mask == 0)
      fail($sformatf("eviction of line %07h with an empty mask", l2_req_addr));
    if (!l2_req_write && l2_req_mask != 0)
      fail($sformatf("fill request of line %07h with mask %08h", l2_req_addr, l2_req_mask));
    if (!l2_req_write && fill_busy[l2_req_data[3:0]])
      fail($sformatf("fill request uses entry %0d while its earlier fill is outstanding", l2_req_data[3:0]));

    // Take the request from the oldest group of its index; the eviction and fill of one miss may come either way
    found = -1;
    if (expected[index].size() == 0) begin
      fail($sformatf("%s of line %07h, but nothing is owed on index %0d",
                     l2_req_write ? "eviction" : "fill request", l2_req_addr, index));
    end else begin
      group = expected[index][0].group;
      for (int k = 0; k < expected[index].size() && expected[index][k].group == group; k++)
        if (found < 0 && expected[index][k].write == l2_req_write && expected[index][k].line == l2_req_addr)
          found = k;
      if (found < 0)
        fail($sformatf("%s of line %07h out of order on index %0d, where the %s is owed first",
                       l2_req_write ? "eviction" : "fill request", l2_req_addr, index,
                       describe_item(expected[index][0])));
    end

    if (found >= 0) begin
      item = expected[index][found];
      forget(index, found);
      if (l2_req_write && l2_req_mask != item.dirty)
        fail($sformatf("eviction of line %07h has mask %08h, expected %08h", l2_req_addr, l2_req_mask,
                       item.dirty));
      if (l2_req_write && merge_bytes(0, l2_req_data, item.dirty) !== merge_bytes(0, item.data, item.dirty))
        fail($sformatf("eviction of line %07h has data %064h under its mask, expected %064h", l2_req_addr,
                       merge_bytes(0, l2_req_data, item.dirty), merge_bytes(0, item.data, item.dirty)));
    end

    if (l2_req_write) begin
      l2_memory[l2_req_addr] = merge_bytes(l2_line(l2_req_addr), l2_req_data, l2_req_mask);
      evictions_total++;
    end else begin
      fill_busy[l2_req_data[3:0]] = 1'b1;
      fill_line[l2_req_data[3:0]] = l2_req_addr;
      fill_data[l2_req_data[3:0]] = l2_line(l2_req_addr);
      fill_due[l2_req_data[3:0]] = cycle + longint'(random_range(link_state, fill_latency_min, fill_latency_max));
      fills_outstanding++;
      fills_total++;
    end
    last_progress = cycle;
  endtask

  // L2 request side: in order, with backpressure
  task automatic serve_requests();
    if (rst_n && request_waiting) begin
      if (!l2_req_valid)
        fail("l2_req_valid fell before its request was accepted");
      else if (l2_req_write != request_write || l2_req_addr != request_addr || l2_req_mask != request_mask
               || (request_write && merge_bytes(0, l2_req_data, request_mask)
                                    != merge_bytes(0, request_data, request_mask))
               || (!request_write && l2_req_data[3:0] != request_data[3:0]))
        fail("L2 request changed while it waited for l2_req_ready");
    end
    request_waiting = 1'b0;
    if (rst_n && reset_seen && l2_req_valid) begin
      if (l2_req_ready) begin
        take_request();
      end else begin
        request_waiting = 1'b1;
        request_write = l2_req_write;
        request_addr = l2_req_addr;
        request_mask = l2_req_mask;
        request_data = l2_req_data;
      end
    end
    l2_ready_random <= chance(link_state, l2_ready_percent);
  endtask

  // L2 response side: fills in any order, and stale responses on request
  task automatic serve_responses();
    int candidates [$];
    int id;
    if (!rst_n) begin
      response_presenting = 1'b0;
    end else if (response_presenting && l2_rsp_valid && l2_rsp_ready) begin
      if (response_stale) begin
        stale_accepted++;
      end else begin
        fill_busy[response_id] = 1'b0;
        fills_outstanding--;
      end
      response_presenting = 1'b0;
      last_progress = cycle;
    end

    if (rst_n && response_presenting && response_stale && walk_done() && cycle - stale_since > 24)
      fail($sformatf("stale response with rsp_id %0d not accepted within 24 cycles", response_id));

    if (rst_n && !response_presenting) begin
      if (stale_requests > 0) begin
        do
          id = random_range(link_state, 0, 15);
        while (fill_busy[id]);
        response_id = 4'(id);
        response_data = random_line(link_state);
        response_stale = 1'b1;
        response_presenting = 1'b1;
        stale_requests--;
        stale_since = cycle;
      end else if (!chance(link_state, response_idle_percent)) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 16; i++) begin
          if (fill_busy[i] && fill_due[i] <= cycle)
            candidates.push_back(i);
        end
        if (candidates.size() > 0) begin
          id = candidates[random_range(link_state, 0, candidates.size() - 1)];
          if (respond_newest)
            foreach (candidates[k])
              if (fill_due[candidates[k]] > fill_due[id])
                id = candidates[k];
          response_id = 4'(id);
          response_data = fill_data[id];
          response_stale = 1'b0;
          response_presenting = 1'b1;
        end
      end
    end

    l2_rsp_valid <= response_presenting;
    l2_rsp_id <= response_presenting ? response_id : 4'(next_random(link_state));
    l2_rsp_data <= response_presenting ? response_data : random_line(link_state);
  endtask

  // Find a free {entry, lane} for an atomic
  function automatic int free_id();
    int start;
    start = random_range(driver_state, 0, 63);
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++) begin
      if (!id_reserved[(start + k) % 64])
        return (start + k) % 64;
    end
    return -1;
  endfunction

  function automatic logic [2:0] free_flush_entry();
    bit used [8];
    used = '{default: 1'b0};
    /*verilator unroll_disable*/
    for (int id = 0; id < 64; id++) begin
      if (id_reserved[id])
        used[id / 8] = 1'b1;
    end
    /*verilator unroll_disable*/
    for (int e = 0; e < 8; e++) begin
      if (!used[e])
        return 3'(e);
    end
    return 3'd0;
  endfunction

  // A transfer needs xb_valid now and xb_ready at the previous edge, with rst_n high
  task automatic monitor_port();
    transfer = rst_n && reset_seen && xb_valid && grant;
    if (low_before && xb_ready)
      fail("xb_ready high after an edge with rst_n low");
    if (transfer) begin
      transfers++;
      if (!presenting)
        fail("xb_valid noise transferred under a grant");
      if (!xb_ready) begin
        skid_arrivals++;
        last_skid_cycle = cycle;
      end
    end else if (rst_n && xb_valid) begin
      ungranted_edges++;
    end
    if (!rst_n && xb_valid)
      reset_presented++;
    grant_before = grant;
    grant = xb_ready;
    low_before = !rst_n;
  endtask

  // Lost atomics
  task automatic check_lost();
    if (walk_done() && results_outstanding > 0 && fills_outstanding == 0 && owed_count == 0 && !rt_valid
        && !response_presenting && !transfer)
      lost_wait++;
    else
      lost_wait = 0;
    if (lost_wait > 300 && !abort_requested) begin
      abort_requested = 1'b1;
      abort_reason = $sformatf("%0d atomics lost: no result 300 cycles after the bank went quiet",
                               results_outstanding);
    end
  endtask

  // xb_ port: accept, then present the next operation
  task automatic drive_operations();
    int id;
    if (transfer) begin
      model_accept(current);
      presenting = 1'b0;
      last_progress = cycle;
    end

    // Drop the operation presented at the first edge of a reset, as the top clears its queues there
    if (!rst_n && low_edges == 1 && presenting && reset_drop) begin
      if (current.op != OP_WRITE && current.op != OP_FLUSH && current.op != OP_UNUSED)
        id_reserved[{current.entry, current.lane}] = 1'b0;
      presenting = 1'b0;
      reset_dropped++;
    end

    // Present on a grant, or early and held
    if (!presenting) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (!xb_hold && !flush_pending && op_queue.size() > 0) begin
        if (op_queue[0].gap > 0 && !gap_taken) begin
          gap_left = op_queue[0].gap - 1;
          gap_taken = 1'b1;
        end else if (!chance(driver_state, xb_idle_percent)
                     && (xb_ready === 1'b1 || op_queue[0].eager || chance(driver_state, early_percent))) begin
          current = op_queue[0];
          id = 0;
          if (current.op == OP_FLUSH)
            current.entry = free_flush_entry();
          else if (current.op != OP_WRITE && current.op != OP_UNUSED)
            id = free_id();
          if (id >= 0) begin
            void'(op_queue.pop_front());
            gap_taken = 1'b0;
            // Fill the fields that the operation leaves undefined with noise
            if (current.op == OP_FLUSH || current.op == OP_UNUSED) begin
              current.addr = 30'(next_random(driver_state));
              current.data = random_line(driver_state);
              current.lane = 3'(next_random(driver_state));
            end else if (current.op == OP_WRITE) begin
              current.entry = 3'(next_random(driver_state));
              current.lane = 3'(next_random(driver_state));
            end else begin
              current.data[255:64] = 192'(random_line(driver_state));
            end
            if (current.op != OP_WRITE && current.op != OP_FLUSH && current.op != OP_UNUSED) begin
              current.entry = 3'(id / 8);
              current.lane = 3'(id % 8);
              id_reserved[id] = 1'b1;
              if (current.compare_current)
                current.data[63:32] = golden_word(current.addr);
            end
            presenting = 1'b1;
          end
        end
      end
    end

    // Noise on xb_valid in reset
    noise_valid = !presenting && !rst_n && chance(driver_state, 50);

    xb_valid <= presenting || noise_valid;
    xb_op <= presenting ? current.op : 4'(next_random(driver_state));
    xb_addr <= presenting ? current.addr : 30'(next_random(driver_state));
    xb_data <= presenting ? current.data : random_line(driver_state);
    xb_mask <= presenting ? current.mask : next_random(driver_state);
    xb_entry <= presenting ? current.entry : 3'(next_random(driver_state));
    xb_lane <= presenting ? current.lane : 3'(next_random(driver_state));
  endtask

  // An idle bank must be ready
  task automatic check_idle();
    bit quiet;
    quiet = walk_done() && !transfer && results_outstanding == 0
            && fills_outstanding == 0 && !flush_pending && owed_count == 0 && !response_presenting;
    quiet_edges = quiet ? quiet_edges + 1 : 0;
    if (quiet_edges > 16) begin
      if (!xb_ready)
        fail("xb_ready low in an idle bank");
      if (!l2_rsp_ready)
        fail("l2_rsp_ready low in an idle bank");
      quiet_edges = 0;
    end
  endtask

  function automatic bit work_pending();
    return op_queue.size() > 0 || presenting || results_outstanding > 0 || fills_outstanding > 0
           || flush_pending || owed_count > 0;
  endfunction

  function automatic void report_state();
    $display("state: queued %0d presenting %0d results %0d fills %0d flush %0d owed %0d xb_ready %b",
             op_queue.size(), presenting, results_outstanding, fills_outstanding, flush_pending,
             owed_count, xb_ready);
    for (int i = 0; i < 128; i++) begin
      if (expected[i].size() > 0)
        $display("  index %0d owes the %s", i, describe_item(expected[i][0]));
    end
    /*verilator unroll_disable*/
    for (int id = 0; id < 64; id++) begin
      if (result_busy[id])
        $display("  entry %0d lane %0d waits for its %s result", id / 8, id % 8, op_name(result_op[id]));
    end
    /*verilator unroll_disable*/
    for (int id = 0; id < 16; id++) begin
      if (fill_busy[id])
        $display("  fill %0d of line %07h is due at cycle %0d", id, fill_line[id], fill_due[id]);
    end
  endfunction

  // Clock-edge work, in a fixed order
  always @(posedge clk) begin
    cycle = cycle + 1;
    track_reset();
    monitor_port();
    collect_returns();
    serve_requests();
    serve_responses();
    drive_operations();
    check_idle();
    check_lost();
    if (compare_requested) begin
      compare_memory();
      compare_requested = 1'b0;
    end
    if (work_pending() && rst_n && walk_done() && cycle - last_progress > 4000 && !abort_requested) begin
      abort_requested = 1'b1;
      abort_reason = $sformatf("no progress for 4000 cycles, %0d results and %0d L2 requests missing: operations lost or stuck",
                               results_outstanding, owed_count);
    end
    if (abort_requested) begin
      fail(abort_reason);
      report_state();
      finish_run();
    end
  end

  assign l2_req_ready = rst_n & l2_ready_random;

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Sequence helpers, stepped on the falling edge
  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_pulse(int length);
    rst_n = 1'b0;
    step(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_walk();
    while (!walk_done())
      step(1);
  endtask

  task automatic wait_idle(string what);
    longint start;
    start = cycle;
    while (work_pending() || response_presenting || stale_requests > 0) begin
      step(1);
      if (cycle - start > 60000 && !abort_requested) begin
        abort_requested = 1'b1;
        abort_reason = {what, " did not drain"};
      end
    end
    step(6);
  endtask

  function automatic xb_op_t new_op(logic [3:0] op);
    xb_op_t item;
    item.op = op;
    item.addr = 0;
    item.data = 0;
    item.mask = 0;
    item.entry = 0;
    item.lane = 0;
    item.compare_current = 1'b0;
    item.latency = 0;
    item.gap = 0;
    item.tag = 0;
    item.eager = 1'b0;
    return item;
  endfunction

  function automatic xb_op_t write_op(logic [26:0] line, logic [255:0] data, logic [31:0] mask);
    xb_op_t item;
    item = new_op(OP_WRITE);
    item.addr = {line, 3'b000};
    item.data = data;
    item.mask = mask;
    return item;
  endfunction

  function automatic xb_op_t atomic_op(logic [3:0] op, logic [26:0] line, int word, logic [31:0] operand,
                                       logic [31:0] compare);
    xb_op_t item;
    item = new_op(op);
    item.addr = {line, 3'(word)};
    item.data[31:0] = operand;
    item.data[63:32] = compare;
    return item;
  endfunction

  task automatic send(xb_op_t item);
    item.tag = op_tags++;
    op_queue.push_back(item);
  endtask

  task automatic send_write(logic [26:0] line, logic [255:0] data, logic [31:0] mask);
    send(write_op(line, data, mask));
  endtask

  task automatic send_atomic(logic [3:0] op, logic [26:0] line, int word, logic [31:0] operand);
    send(atomic_op(op, line, word, operand, next_random(sequence_state)));
  endtask

  task automatic send_flush();
    send(new_op(OP_FLUSH));
  endtask

  task automatic set_link(int ready_percent, int latency_min, int latency_max, int idle_percent);
    l2_ready_percent = ready_percent;
    fill_latency_min = latency_min;
    fill_latency_max = latency_max;
    response_idle_percent = idle_percent;
  endtask

  task automatic flush_and_compare(string what);
    send_flush();
    wait_idle(what);
    compare_name = what;
    compare_requested = 1'b1;
    while (compare_requested)
      step(1);
  endtask

  // Compare the L2 with the golden memory
  function automatic void compare_memory();
    int differ;
    differ = 0;
    foreach (golden[line])
      if (golden[line] !== l2_line(line)) begin
        differ++;
        if (differ <= 4)
          fail($sformatf("%s: L2 line %07h is %064h, expected %064h", compare_name, line, l2_line(line),
                         golden[line]));
      end
    foreach (l2_memory[line])
      if (!golden.exists(line) && l2_memory[line] !== initial_line(line))
        fail($sformatf("%s: L2 line %07h written but never stored to", compare_name, line));
    $display("%s: FLUSH done, %0d lines compared, %0d differ", compare_name, golden.size(), differ);
  endfunction

  // Make lines resident and full by an atomic on each
  task automatic warm_lines(logic [26:0] lines [$]);
    foreach (lines[k]) begin
      send_atomic(OP_OR, lines[k], 0, 32'h0);
    end
    wait_idle("warm-up");
  endtask

  function automatic logic [31:0] random_mask(ref logic [63:0] state);
    case (random_range(state, 0, 5))
      0: return 32'hFFFF_FFFF;
      1: return 32'hF << (4 * random_range(state, 0, 7));
      2: return 32'h1 << random_range(state, 0, 31);
      3: return 32'hFF << (8 * random_range(state, 0, 3));
      default: return next_random(state) | 32'h1;
    endcase
  endfunction

  // Operands that exercise rounding, cancellation and the special values
  function automatic logic [31:0] float_operand(ref logic [63:0] state);
    logic [31:0] specials [16];
    specials = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h0080_0000, 32'h3F80_0000,
                 32'hBF80_0000, 32'h3380_0000, 32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F80_0000, 32'hFF80_0000,
                 32'h7FC0_0000, 32'hFF80_0001, 32'h4049_0FDB, 32'hC2F6_E979};
    case (random_range(state, 0, 3))
      0: return specials[random_range(state, 0, 15)];
      1: return {1'b0, 8'(random_range(state, 120, 134)), 23'(next_random(state))};
      2: return {1'b1, 8'(random_range(state, 120, 134)), 23'(next_random(state))};
      default: return next_random(state);
    endcase
  endfunction

  function automatic logic [31:0] integer_operand(ref logic [63:0] state);
    case (random_range(state, 0, 4))
      0: return 32'(random_range(state, 0, 3));
      1: return 32'hFFFF_FFFF - 32'(random_range(state, 0, 2));
      2: return 32'h8000_0000 ^ 32'(random_range(state, 0, 1)) ^ (chance(state, 50) ? 32'hFFFF_FFFF : 32'h0);
      default: return next_random(state);
    endcase
  endfunction

  // Presented with or without a grant
  task automatic send_first(xb_op_t item);
    item.eager = 1'b1;
    send(item);
  endtask

  // Column line writes behind slow misses
  task automatic queue_stall(int round);
    logic [26:0] misses [$];
    logic [26:0] targets [$];
    /*verilator unroll_disable*/
    for (int k = 0; k < 14; k++) begin
      misses.push_back(make_line(18'h0_B000 + 18'(round), 7'(9 * k + round), 2'(k)));
      send_atomic(OP_IADD, misses[k], k % 8, 32'h1);
    end

    // Waiting misses, their indices and fresh indices
    /*verilator unroll_disable*/
    for (int k = 0; k < 18; k++) begin
      case (k % 3)
        0: targets.push_back(misses[k % 14]);
        1: targets.push_back(make_line(18'h0_C000 + 18'(round), 7'(9 * (k % 14) + round), 2'(k)));
        default: targets.push_back(make_line(18'h0_D000 + 18'(round), 7'(9 * (k % 14) + round + 4), 2'(k)));
      endcase
    end
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      foreach (targets[k])
        send_write(targets[k], random_line(sequence_state), 32'hF << (4 * ((k + pass) % 8)));
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      send_atomic(OP_IADD, targets[3 * k + 1], (3 * k + 2) % 8, 32'h0);
    end
  endtask

  // Float chain that fills the skid entries
  task automatic queue_chain(logic [26:0] line);
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      send_atomic((k % 4 == 3) ? OP_FMAX : OP_FADD, line, k % 2, float_operand(sequence_state));
      if (k % 5 == 4)
        send_write(line, random_line(sequence_state), 32'hF << (4 * (k % 8)));
    end
  endtask

  // Wait for a reset moment on the port
  task automatic wait_moment(int moment, output string what);
    longint start;
    bit found;
    start = cycle;
    found = 1'b0;
    case (moment)
      0: what = "an operation has just arrived after xb_ready fell";
      1: what = "an operation is on its way under a grant";
      2: what = "an operation is on its way and xb_ready has just fallen";
      default: what = "the bank has held xb_ready low for four cycles and the sender waits";
    endcase
    while (!found && cycle - start < 3000) begin
      step(1);
      case (moment)
        0: found = last_skid_cycle == cycle;
        1: found = presenting && grant && xb_ready && results_outstanding >= 2;
        2: found = presenting && grant && !xb_ready;
        default: found = presenting && !grant && !grant_before && !xb_ready && cycle - last_skid_cycle == 3;
      endcase
    end
    if (!found)
      fail($sformatf("no reset moment where %s within 3000 cycles", what));
  endtask

  // Tests

  // Float and integer vectors of the reference model, checked here and then run through the bank
  task automatic test_vectors();
    logic [26:0] lines [$];
    int word;
    int slots;
    logic [3:0] op;
    logic [31:0] old;
    logic [31:0] operand;
    logic [31:0] compare;
    logic [31:0] result;
    xb_op_t item;

    for (int k = 0; k < vector_count; k++) begin
      {op, old, operand, compare, result} = vectors[k];
      if (atomic_result(op, old, operand, compare) !== result)
        fail($sformatf("testbench %s(%08h, %08h, %08h) gives %08h, the reference model %08h", op_name(op), old,
                       operand, compare, atomic_result(op, old, operand, compare), result));
    end
    $display("vectors: %0d reference results checked against the testbench's own atomics", vector_count);

    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      lines.push_back(make_line(18'h00123 + 18'(k), 7'(9 * k + 3), 2'(k)));
    end
    warm_lines(lines);

    // Each vector sets the word, applies the atomic and reads the result back
    slots = 64;
    for (int k = 0; k < vector_count; k++) begin
      {op, old, operand, compare, result} = vectors[k];
      word = k % slots;
      send(atomic_op(OP_XCHG, lines[word / 8], word % 8, old, 0));
      send(atomic_op(op, lines[word / 8], word % 8, operand, compare));
      send(atomic_op(OP_IADD, lines[word / 8], word % 8, 32'h0, 0));
      if (k % 512 == 511)
        wait_idle("vectors");
    end
    wait_idle("vectors");
    flush_and_compare("vectors");
  endtask

  // Reset alone, an access in the first cycle after reset, and stale responses
  task automatic test_reset();
    logic [26:0] line;
    string what;

    // Access presented throughout reset and held until the walk ends
    rst_n = 1'b0;
    line = make_line(18'h3_0001, 7'd5, 2'd2);
    send_atomic(OP_IADD, line, 3, 32'h11);
    step(5);
    rst_n = 1'b1;
    wait_idle("access held through reset");
    if (accepted_count != 1 || results_checked != 1)
      fail($sformatf("access held through reset: %0d accepted, %0d returned", accepted_count, results_checked));

    // Traffic, then a short reset and an access in the first cycle after it
    send_write(make_line(18'h0_0042, 7'd6, 2'd1), random_line(sequence_state), 32'h0000_FF0F);
    send_atomic(OP_XCHG, make_line(18'h0_0042, 7'd6, 2'd1), 0, 32'hCAFE_F00D);
    send_atomic(OP_IADD, line, 3, 32'h1);
    wait_idle("traffic before reset");
    flush_and_compare("before reset");
    reset_pulse(3);
    send_atomic(OP_UMAX, make_line(18'h0_0042, 7'd6, 2'd1), 0, 32'h0);
    send_write(line, random_line(sequence_state), 32'hFFFF_FFFF);
    send_atomic(OP_XCHG, line, 3, 32'h5);
    wait_idle("access after a short reset");

    // Stale response in the first cycle after reset, then an access that reuses the entries
    reset_pulse(20);
    stale_requests = 1;
    wait_walk();
    while (stale_requests > 0 || response_presenting)
      step(1);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      send_atomic(OP_IADD, make_line(18'h1_0000 + 18'(k), 7'(20 + k), 2'(k)), k, 32'h100);
    end
    wait_idle("access after a stale response");

    // Stale responses between real fills
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      send_atomic(OP_XCHG, make_line(18'h2_0000, 7'(40 + round), 2'(round)), 1, 32'(round));
      send_atomic(OP_SMAX, make_line(18'h2_0001, 7'(40 + round), 2'(round)), 1, 32'(round));
      wait_idle("stale round");
      stale_requests = 3;
      wait_idle("stale round");
    end
    if (stale_accepted < 13)
      fail($sformatf("only %0d stale responses accepted", stale_accepted));

    // Reset on a granted edge, dropped and then held
    line = make_line(18'h0_0077, 7'd12, 2'd3);
    send_atomic(OP_XCHG, line, 4, 32'h0000_1000);
    /*verilator unroll_disable*/
    for (int hold = 0; hold < 2; hold++) begin
      reset_drop = hold == 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < 24; k++) begin
        send_atomic(OP_IADD, line, 4, 32'h1);
      end
      wait_moment(1, what);
      op_queue.delete();
      rst_n = 1'b0;
      step(3);
      send_first(atomic_op(OP_IADD, line, 4, 32'h0, 0));
      rst_n = 1'b1;
      wait_idle(hold == 0 ? "access after a reset that dropped a granted operation"
                          : "access after a reset that held a granted operation");
    end
    reset_drop = 1'b1;
    flush_and_compare("reset");
  endtask

  // Reset with fills and evictions outstanding, and an access in the first cycle after it
  task automatic test_midreset();
    logic [26:0] lines [$];
    logic [26:0] line;
    string what;
    int moment;
    /*verilator unroll_disable*/
    for (int k = 0; k < 12; k++) begin
      lines.push_back(make_line(18'(random_range(sequence_state, 0, 3)), 7'(random_range(sequence_state, 0, 5)),
                                2'(k)));
    end
    /*verilator unroll_disable*/
    for (int round = 0; round < 6; round++) begin
      set_link(60, 20, 120, 10);
      /*verilator unroll_disable*/
      for (int k = 0; k < 40; k++) begin
        if (chance(sequence_state, 40))
          send_write(lines[random_range(sequence_state, 0, 11)], random_line(sequence_state),
                     random_mask(sequence_state));
        else
          send_atomic(4'(random_range(sequence_state, 3, 15)), lines[random_range(sequence_state, 0, 11)],
                      random_range(sequence_state, 0, 7), integer_operand(sequence_state));
      end
      step(random_range(sequence_state, 10, 60));
      if (fills_outstanding == 0)
        step(random_range(sequence_state, 0, 20));
      $display("midreset: reset with %0d fills, %0d results and %0d operations outstanding", fills_outstanding,
               results_outstanding, op_queue.size() + presenting);
      op_queue.delete();
      rst_n = 1'b0;
      step(random_range(sequence_state, 3, 6));
      if (round % 2 == 0) begin
        xb_hold = 1'b1;
        stale_requests = 1;
      end
      send_atomic(OP_IADD, lines[random_range(sequence_state, 0, 11)], 2, 32'h3);
      rst_n = 1'b1;
      while (stale_requests > 0 || response_presenting)
        step(1);
      xb_hold = 1'b0;
      wait_idle("access after reset");
      set_link(80, 1, 30, 0);
      /*verilator unroll_disable*/
      for (int k = 0; k < 12; k++) begin
        send_atomic(OP_XOR, lines[k], 2, 32'h0F0F_0000);
      end
      wait_idle("after reset");
    end

    // Resets timed on the xb_ port
    xb_idle_percent = 0;
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      moment = (round < 4) ? round : 2 * (round % 2);
      if (round < 4) begin
        set_link(100, 250, 350, 0);
        queue_stall(moment + 4 * (seed % 2));
      end else begin
        line = lines[random_range(sequence_state, 0, 11)];
        warm_lines('{line});
        queue_chain(line);
      end
      wait_moment(moment, what);
      $display("midreset: reset when %s, with %0d results and %0d fills outstanding", what, results_outstanding,
               fills_outstanding);
      op_queue.delete();
      rst_n = 1'b0;
      step(random_range(sequence_state, 3, 6));

      // Access in the first cycle after reset
      line = lines[random_range(sequence_state, 0, 11)];
      send_first(atomic_op(OP_XCHG, line, 5, next_random(sequence_state), 0));
      send_first(write_op(line, random_line(sequence_state), 32'h00F0_0000));
      send_first(atomic_op(OP_IADD, line, 5, 32'h0, 0));
      rst_n = 1'b1;
      set_link(80, 1, 30, 0);
      wait_idle("access after a timed reset");
    end
    flush_and_compare("midreset");
  endtask

  // Review cases on one bank, each as a short directed sequence
  task automatic test_hazards();
    logic [26:0] a;
    logic [26:0] b;
    logic [26:0] c;
    logic [26:0] lines [$];
    xb_op_t item;

    // Same-word integer atomics back to back take the forward
    a = make_line(18'h0_1000, 7'd10, 2'd3);
    b = make_line(18'h0_1001, 7'd11, 2'd0);
    lines = '{a, b};
    warm_lines(lines);
    /*verilator unroll_disable*/
    for (int k = 0; k < 13; k++) begin
      item = atomic_op(OP_IADD + 4'(k % 10), a, 5, integer_operand(sequence_state), 0);
      item.compare_current = (k % 10 == 9) && (k < 10);
      item.latency = 4;
      send(item);
    end
    wait_idle("same-word integer atomics");

    // Same-word float atomics
    /*verilator unroll_disable*/
    for (int k = 0; k < 9; k++) begin
      send_atomic(OP_FADD + 4'(k % 3), a, 6, float_operand(sequence_state));
    end
    send_atomic(OP_XCHG, a, 6, 32'h3F80_0000);
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      send_atomic(OP_FADD, a, 6, 32'h3F80_0000);
    end
    wait_idle("same-word float atomics");

    // Integer and float interleaved at every spacing, on other and on shared words
    /*verilator unroll_disable*/
    for (int spacing = 0; spacing < 5; spacing++) begin
      item = atomic_op(OP_FADD, a, 1, float_operand(sequence_state), 0);
      send(item);
      item = atomic_op(OP_IADD, b, 2, 32'h1, 0);
      item.gap = spacing;
      send(item);
      item = atomic_op(OP_FMAX, b, 3, float_operand(sequence_state), 0);
      send(item);
      item = atomic_op(OP_XOR, a, 1, 32'h8000_0001, 0);
      item.gap = spacing;
      send(item);
      send_atomic(OP_FADD, a, 1, 32'h4000_0000);
      send_atomic(OP_IADD, a, 1, 32'h1);
      send_atomic(OP_FMIN, a, 1, float_operand(sequence_state));
      send_atomic(OP_SMAX, a, 1, 32'h7000_0000);
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      send_atomic((k % 2 == 0) ? OP_FADD : OP_IADD, (k % 3 == 0) ? a : b, k % 4, float_operand(sequence_state));
    end
    wait_idle("integer and float interleaved");

    // Same-word integer atomics three cycles apart, with other lines and the unused code between
    for (int spacing = 1; spacing < 6; spacing++) begin
      send_atomic(OP_IADD, a, 0, 32'h3);
      for (int k = 0; k < spacing; k++)
        if (k == 1)
          send(new_op(OP_UNUSED));
        else
          send_atomic(OP_XOR, b, k % 8, 32'h55);
      send_atomic(OP_IADD, a, 0, 32'h5);
      send_atomic(OP_UMAX, a, 0, 32'h6);
    end
    wait_idle("same-word atomics at a distance");

    // A float atomic, then integer atomics on other words of its line and of another line
    for (int spacing = 0; spacing < 4; spacing++) begin
      send_atomic(OP_FADD, a, 0, 32'h3F80_0000);
      item = atomic_op(OP_IADD, a, 1, 32'h1, 0);
      item.gap = spacing;
      send(item);
      send_atomic(OP_IADD, b, 1, 32'h1);
      send_atomic(OP_XCHG, a, 0, 32'h4000_0000);
    end
    wait_idle("float atomic and integer atomics on its line");

    // A line write directly behind a float atomic on its word, behind a backlog of float atomics
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++) begin
        send_atomic(OP_FADD, (k % 2 == 0) ? a : b, k % 8, 32'h3F80_0000);
      end
      send_write(b, random_line(sequence_state), (round == 0) ? 32'hF000_0000 : (round == 1) ? 32'h3000_0000
                                                  : (round == 2) ? 32'hFFFF_FFFF : 32'h8000_0000);
      send_atomic(OP_IADD, b, 7, 32'h0);
      wait_idle("line write behind a float atomic");
    end

    // An eviction directly behind a write to that line
    c = make_line(18'h0_2000, 7'd10, 2'd1);
    send_write(c, random_line(sequence_state), 32'h0000_F00F);
    send_write(a, random_line(sequence_state), 32'h0F00_0000);
    wait_idle("eviction behind a line write");
    send_atomic(OP_IADD, c, 1, 32'h1);
    send_atomic(OP_IADD, c, 3, 32'h1);
    wait_idle("refill");
    send_atomic(OP_XCHG, c, 3, 32'h1234_5678);
    send_write(a, random_line(sequence_state), 32'h0000_0001);
    wait_idle("eviction behind an integer atomic");
    send_atomic(OP_IADD, c, 2, 32'h1);
    wait_idle("refill");
    send_atomic(OP_FADD, c, 2, 32'h3F80_0000);
    send_write(a, random_line(sequence_state), 32'h0000_0010);
    wait_idle("eviction behind a float atomic");
    send_write(c, random_line(sequence_state), 32'hFF00_0000);
    send_atomic(OP_IADD, a, 0, 32'h1);
    send_write(c, random_line(sequence_state), 32'h00FF_0000);
    send_atomic(OP_XCHG, a, 4, 32'h1);
    wait_idle("evictions behind writes");

    // Lines that differ only in address bits 6:5, written back by eviction and by FLUSH
    /*verilator unroll_disable*/
    for (int low = 0; low < 4; low++) begin
      send_write(make_line(18'h0, 7'd0, 2'(low)), random_line(sequence_state), 32'hFFFF_0000 >> low);
    end
    /*verilator unroll_disable*/
    for (int low = 0; low < 4; low++) begin
      send_atomic(OP_XCHG, make_line(18'h0, 7'd1, 2'(low)), low, 32'(low + 1));
      send_write(make_line(18'h0, 7'd2, 2'(3 - low)), random_line(sequence_state), 32'h1 << low);
    end
    flush_and_compare("lines that differ in address bits 6:5");

    // Same-index operations on other lines behind a slow fill
    set_link(100, 150, 200, 0);
    a = make_line(18'h0_3000, 7'd33, 2'd0);
    b = make_line(18'h0_3001, 7'd33, 2'd0);
    c = make_line(18'h0_3002, 7'd33, 2'd2);
    send_atomic(OP_IADD, a, 0, 32'h1);
    send_write(b, random_line(sequence_state), 32'h0000_00FF);
    send_atomic(OP_IADD, a, 1, 32'h1);
    send_atomic(OP_XCHG, b, 0, 32'h77);
    send_atomic(OP_XCHG, b, 4, 32'h78);
    send_write(c, random_line(sequence_state), 32'hFFFF_FFFF);
    send_atomic(OP_UMIN, a, 7, 32'h0);
    send_flush();
    send_atomic(OP_IADD, a, 0, 32'h1);
    send_atomic(OP_IADD, b, 0, 32'h1);
    wait_idle("same index, other lines");

    // Same-line misses back to back, with fills answered newest first
    set_link(100, 5, 80, 0);
    respond_newest = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      a = make_line(18'h0_4000 + 18'(k), 7'(50 + k), 2'(k));
      send_atomic(OP_XCHG, a, 2, 32'h10 + 32'(k));
      send_atomic(OP_XCHG, a, 2, 32'h20 + 32'(k));
      send_atomic(OP_IADD, a, 3, 32'h1);
      b = make_line(18'h0_5000 + 18'(k), 7'(60 + k), 2'(k));
      send_write(b, random_line(sequence_state), 32'h0000_00F0);
      send_write(b, random_line(sequence_state), 32'h0000_0F00);
      send_atomic(OP_IADD, b, 1, 32'h1);
      send_atomic(OP_IADD, b, 2, 32'h1);
      c = make_line(18'h0_6000 + 18'(k), 7'(70 + k), 2'(k));
      send_atomic(OP_CMPXCHG, c, 0, 32'h9);
      send_write(c, random_line(sequence_state), 32'h0000_000F);
      send_atomic(OP_IADD, c, 0, 32'h1);
    end
    wait_idle("same-line misses");
    respond_newest = 1'b0;
    flush_and_compare("hazards");
  endtask

  // More misses than the hazard table holds, and line writes behind a miss
  task automatic test_table();
    logic [26:0] line;
    int low_ready;
    int stalls;
    int arrivals;

    // Misses one at a time with their fills held: a quiet bank with three free entries must be ready
    set_link(100, 400, 420, 0);
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      send_atomic(OP_IADD, make_line(18'h0_6800 + 18'(k), 7'(5 * k + 2), 2'(k)), k % 8, 32'h1);
      while (op_queue.size() > 0 || presenting)
        step(1);
      step(8);
      if (k < 13 && !xb_ready)
        fail($sformatf("xb_ready low in a quiet bank with %0d misses waiting, %0d table entries free", k + 1,
                       15 - k));
    end
    wait_idle("misses one at a time");

    set_link(100, 300, 320, 0);
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      send_atomic(4'(3 + k % 13), make_line(18'h0_7000 + 18'(k), 7'(4 * k + 1), 2'(k)), k % 8,
                  float_operand(sequence_state));
    end
    stalls = 0;
    while (op_queue.size() > 0 || presenting) begin
      step(1);
      if (!xb_ready)
        stalls++;
    end
    if (stalls == 0)
      fail("24 misses with slow fills never lowered xb_ready");
    wait_idle("24 misses to distinct lines");

    // Misses on one index queue behind each other
    set_link(70, 40, 90, 10);
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      line = make_line(18'h0_8000 + 18'(k % 7), 7'd77, 2'(k));
      if (k % 3 == 1)
        send_write(line, random_line(sequence_state), random_mask(sequence_state));
      else
        send_atomic(4'(3 + k % 13), line, k % 8, integer_operand(sequence_state));
    end
    wait_idle("24 operations on one index");

    // Line writes wait behind a miss in the store-data buffer
    set_link(100, 200, 220, 0);
    line = make_line(18'h0_9000, 7'd90, 2'd1);
    send_atomic(OP_IADD, line, 0, 32'h1);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      send_write((k % 2 == 0) ? line : make_line(18'h0_9001, 7'd90, 2'd2), random_line(sequence_state),
                 random_mask(sequence_state));
    end
    send_atomic(OP_IADD, line, 0, 32'h1);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      send_write(make_line(18'h0_9100 + 18'(k), 7'(91 + k), 2'd0), random_line(sequence_state),
                 32'hFFFF_FFFF);
    end
    stalls = 0;
    while (op_queue.size() > 0 || presenting) begin
      step(1);
      if (!xb_ready)
        stalls++;
    end
    if (stalls == 0)
      fail("eight line writes behind a slow miss never lowered xb_ready");
    wait_idle("line writes behind a miss");

    // Column line writes behind slow misses
    set_link(100, 150, 200, 0);
    arrivals = skid_arrivals;
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      queue_stall(round);
      wait_idle("column line writes behind slow misses");
    end
    $display("table: %0d operations arrived after xb_ready fell, behind slow misses", skid_arrivals - arrivals);
    if (skid_arrivals - arrivals < 3)
      fail($sformatf("column line writes behind slow misses: only %0d operations arrived after xb_ready fell",
                     skid_arrivals - arrivals));
    flush_and_compare("column line writes behind slow misses");

    // Mixed misses over few indices with slow fills
    set_link(50, 100, 400, 20);
    /*verilator unroll_disable*/
    for (int k = 0; k < 60; k++) begin
      line = make_line(18'(random_range(sequence_state, 0, 5)), 7'(random_range(sequence_state, 0, 3) * 32),
                       2'(random_range(sequence_state, 0, 3)));
      if (chance(sequence_state, 30))
        send_write(line, random_line(sequence_state), random_mask(sequence_state));
      else
        send_atomic(4'(random_range(sequence_state, 3, 15)), line, random_range(sequence_state, 0, 7),
                    float_operand(sequence_state));
    end
    wait_idle("mixed misses");
    flush_and_compare("table");
  endtask

  // Throughput and latency of hits
  task automatic test_rate();
    logic [26:0] lines [$];
    int first;
    xb_op_t item;
    longint span;

    set_link(100, 2, 10, 0);
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      lines.push_back(make_line(18'h0_A000 + 18'(k), 7'(3 * k + 2), 2'(k)));
    end
    warm_lines(lines);

    // Use both store-data slots behind a slow miss, so that the rates below depend on their release
    set_link(100, 60, 60, 0);
    send_atomic(OP_IADD, make_line(18'h0_A100, 7'd90, 2'd1), 0, 32'h1);
    send_write(make_line(18'h0_A100, 7'd90, 2'd1), random_line(sequence_state), 32'h0000_FF00);
    send_write(make_line(18'h0_A101, 7'd90, 2'd3), random_line(sequence_state), 32'hFFFF_FFFF);
    send_atomic(OP_IADD, make_line(18'h0_A100, 7'd90, 2'd1), 1, 32'h1);
    wait_idle("line writes behind a miss");
    set_link(100, 2, 10, 0);

    // Independent integer atomics, one a cycle, each in four cycles
    first = op_tags;
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++) begin
      item = atomic_op(4'(3 + k % 10), lines[k % 16], (k / 16) * 2, integer_operand(sequence_state),
                       next_random(sequence_state));
      item.latency = 4;
      send(item);
    end
    wait_idle("independent integer atomics");
    check_rate("independent integer atomics", first, 64, 1);

    // Same-word integer atomics, one a cycle
    first = op_tags;
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      item = atomic_op((k % 2 == 0) ? OP_IADD : OP_XOR, lines[3], 4, integer_operand(sequence_state), 0);
      item.latency = 4;
      send(item);
    end
    wait_idle("same-word integer atomics");
    check_rate("same-word integer atomics", first, 32, 1);

    // Line writes that hit, one a cycle
    first = op_tags;
    /*verilator unroll_disable*/
    for (int k = 0; k < 48; k++) begin
      send_write(lines[k % 16], random_line(sequence_state), random_mask(sequence_state));
    end
    wait_idle("line writes that hit");
    check_rate("line writes that hit", first, 48, 1);

    // Integer atomics right behind line writes on the same words
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      send_write(lines[k], random_line(sequence_state), 32'h0000_0F00);
      send_atomic(OP_IADD, lines[k], 2, 32'h1);
    end
    wait_idle("atomics behind line writes");

    // Float atomics alone take six cycles
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      item = atomic_op(OP_FADD + 4'(k % 3), lines[k], 5, float_operand(sequence_state), 0);
      item.latency = 6;
      send(item);
      wait_idle("float atomic alone");
    end

    // Independent float atomics, one a cycle
    first = op_tags;
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      item = atomic_op(OP_FADD + 4'(k % 3), lines[k % 16], 6 + k / 16, float_operand(sequence_state), 0);
      item.latency = 6;
      send(item);
    end
    wait_idle("independent float atomics");
    check_rate("independent float atomics", first, 32, 1);

    // Same-word float atomics, one in three cycles once the stream is running
    first = op_tags;
    /*verilator unroll_disable*/
    for (int k = 0; k < 30; k++) begin
      send_atomic((k % 4 == 3) ? OP_FMAX : OP_FADD, lines[7], 1, 32'h3F80_0000);
    end
    wait_idle("same-word float atomics");
    span = return_cycle[first + 29] - return_cycle[first + 5];
    $display("same-word float atomics: 25 returned in %0d cycles", span + 1);
    if (span > 3 * 24)
      fail($sformatf("same-word float atomics: 25 returned in %0d cycles, limit %0d", span + 1, 3 * 24 + 1));
    flush_and_compare("rate");
  endtask

  // Accepted at the given rate, from the first to the last of a stream
  task automatic check_rate(string what, int first, int count, int cycles_each);
    longint span;
    span = accept_cycle[first + count - 1] - accept_cycle[first];
    $display("%s: %0d accepted in %0d cycles", what, count, span + 1);
    if (span > longint'((count - 1) * cycles_each))
      fail($sformatf("%s: %0d operations took %0d cycles to accept, limit %0d", what, count, span + 1,
                     (count - 1) * cycles_each + 1));
  endtask

  // Atomic streams that mix codes or start from a miss, with fills of four cycles
  task automatic test_streams();
    logic [26:0] lines [$];
    logic [26:0] cold;
    int first;
    logic [3:0] op;
    longint start;
    int heads [5];
    string what;

    heads = '{1, 4, 8, 9, 11};
    set_link(100, 2, 10, 0);
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      lines.push_back(make_line(18'h0_E000 + 18'(k), 7'(5 * k + 1), 2'(k)));
    end
    warm_lines(lines);
    set_link(100, 4, 4, 0);

    // Independent atomics, two integer codes and then two float codes, as each bank receives them at the top
    first = op_tags;
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++) begin
      op = (k % 4 < 2) ? 4'(3 + k / 2 % 10) : OP_FADD + 4'(k / 4 % 3);
      send(atomic_op(op, lines[k % 16], k / 16 * 2 + k % 2, (k % 4 < 2) ? integer_operand(sequence_state)
                                                                          : float_operand(sequence_state),
                     next_random(sequence_state)));
    end
    wait_idle("independent atomics of mixed codes");
    check_rate("independent atomics of mixed codes", first, 64, 1);

    // One word of an absent line, integer codes IADD to XCHG
    cold = make_line(18'h0_E100, 7'd40, 2'd2);
    first = op_tags;
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++) begin
      send_atomic(4'(3 + k % 9), cold, 3, integer_operand(sequence_state));
    end
    wait_idle("same-word integer atomics from a miss");
    check_results("same-word integer atomics from a miss", first, op_tags, 1000);

    // A resident word whose line is evicted by a line write to its index in mid-stream
    first = op_tags;
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++) begin
      if (k == 16) begin
        send_write(make_line(18'h0_E101, 7'd40, 2'd2), random_line(sequence_state), 32'h0000_00F0);
        first = op_tags;
      end
      send_atomic(4'(3 + k % 9), cold, 3, integer_operand(sequence_state));
    end
    wait_idle("same-word integer atomics after a line write on the index");
    check_results("same-word integer atomics after a line write on the index", first, op_tags, 1000);

    // The eight words of an absent line in turn
    cold = make_line(18'h0_E102, 7'd60, 2'd1);
    first = op_tags;
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++) begin
      send_atomic(4'(3 + k % 9), cold, k % 8, integer_operand(sequence_state));
    end
    wait_idle("integer atomics on the words of a line from a miss");
    check_results("integer atomics on the words of a line from a miss", first, op_tags, 1000);

    // One word of an absent line, FADD, FMIN and FMAX
    cold = make_line(18'h0_E103, 7'd80, 2'd3);
    first = op_tags;
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      send_atomic(OP_FADD + 4'(k % 3), cold, 5, float_operand(sequence_state));
    end
    wait_idle("same-word float atomics from a miss");
    check_results("same-word float atomics from a miss", first, op_tags, 3000);

    // Run a same-word chain from a miss on each entry in heads, with slow misses parked on the entries below it.
    // Each atomic must replay in the cycle after the one ahead of it, which needs its entry released on time.
    foreach (heads[round]) begin

      // Park the misses
      set_link(100, 300, 300, 0);
      /*verilator unroll_disable*/
      for (int k = 0; k < heads[round]; k++) begin
        send_atomic(OP_IADD, make_line(18'h0_E200 + 18'(16 * round + k), 7'(7 * k + 3), 2'(k)), k % 8, 32'h1);
      end
      start = cycle;
      while (fills_outstanding < heads[round] && cycle - start < 200)
        step(1);
      if (fills_outstanding < heads[round])
        fail($sformatf("%0d slow misses: %0d fill requests within 200 cycles", heads[round], fills_outstanding));

      // Send the chain
      set_link(100, 4, 4, 0);
      cold = make_line(18'h0_E110 + 18'(round), 7'd100, 2'(round));
      first = op_tags;
      /*verilator unroll_disable*/
      for (int k = 0; k < 5; k++) begin
        send_atomic(4'(3 + k % 9), cold, 6, integer_operand(sequence_state));
      end
      what = $sformatf("same-word integer atomics from a miss on entry %0d", heads[round]);
      wait_idle(what);
      if (fill_line[heads[round]] != cold)
        fail($sformatf("%s: the miss of line %07h did not take its entry", what, cold));
      check_results(what, first, op_tags, 1000);
    end
    flush_and_compare("streams");
  endtask

  // Results from the first to the last of a stream, at most the limit in thousandths of a cycle apart on average.
  // Only atomics count, and the stream's first result already follows any fill.
  task automatic check_results(string what, int first, int last, int limit);
    longint earliest;
    longint latest;
    int count;
    int figure;
    count = 0;
    /*verilator unroll_disable*/
    for (int tag = first; tag < last; tag++) begin
      if (!return_cycle.exists(tag))
        continue;
      if (count == 0 || return_cycle[tag] < earliest)
        earliest = return_cycle[tag];
      if (count == 0 || return_cycle[tag] > latest)
        latest = return_cycle[tag];
      count++;
    end
    if (count < 2) begin
      fail($sformatf("%s: %0d results to measure", what, count));
      return;
    end
    figure = int'(1000.0 * real'(latest - earliest) / real'(count - 1));
    $display("%s: %0d results in %0d cycles, %0d.%03d cycles a result, limit %0d.%03d", what, count,
             latest - earliest + 1, figure / 1000, figure % 1000, limit / 1000, limit % 1000);
    if (figure > limit)
      fail($sformatf("%s: %0d.%03d cycles a result, limit %0d.%03d", what, figure / 1000, figure % 1000,
                     limit / 1000, limit % 1000));
  endtask

  // Random traffic over few indices, with FLUSH and random link behaviour
  task automatic test_random();
    logic [26:0] lines [$];
    logic [26:0] line;
    int phases;
    int draw;

    /*verilator unroll_disable*/
    for (int k = 0; k < 20; k++) begin
      lines.push_back(make_line(18'(random_range(sequence_state, 0, 4)) ^ 18'h2_5A5A,
                                7'(random_range(sequence_state, 0, 5) * 21), 2'(random_range(sequence_state, 0, 3))));
    end
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 8; phase++) begin
      xb_idle_percent = (phase % 3 == 0) ? 0 : (phase % 3 == 1) ? 30 : 70;
      case (phase % 4)
        0: set_link(100, 1, 6, 0);
        1: set_link(60, 5, 60, 20);
        2: set_link(30, 40, 250, 30);
        default: set_link(90, 1, 400, 5);
      endcase
      for (int k = 0; k < 300; k++) begin
        line = chance(sequence_state, 90) ? lines[random_range(sequence_state, 0, 19)]
                                         : 27'(next_random(sequence_state));
        draw = random_range(sequence_state, 0, 99);
        if (draw < 30)
          send_write(line, random_line(sequence_state), random_mask(sequence_state));
        else if (draw < 31)
          send_flush();
        else if (draw < 33)
          send(new_op(OP_UNUSED));
        else if (draw < 55)
          send_atomic(4'(random_range(sequence_state, 13, 15)), line, random_range(sequence_state, 0, 7),
                      float_operand(sequence_state));
        else
          send_atomic(4'(random_range(sequence_state, 3, 12)), line, random_range(sequence_state, 0, 7),
                      integer_operand(sequence_state));
        if (chance(sequence_state, 3))
          op_queue[op_queue.size() - 1].gap = random_range(sequence_state, 1, 40);
        if (draw >= 55 && op_queue[op_queue.size() - 1].op == OP_CMPXCHG && chance(sequence_state, 50))
          op_queue[op_queue.size() - 1].compare_current = 1'b1;
      end
      while (op_queue.size() > 0)
        step(1);
      if (phase % 2 == 1) begin
        wait_idle("random phase");
        stale_requests = random_range(sequence_state, 1, 4);
        wait_idle("stale responses");
      end
    end
    xb_idle_percent = 0;
    flush_and_compare("random");
  endtask

  // Finish with a verdict
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: %0d operations, %0d results, %0d fills, %0d evictions, %0d stale responses, %0d FLUSH",
             accepted_count, results_checked, fills_total, evictions_total, stale_accepted, flushes_done);
    $display("port: %0d transfers, %0d after xb_ready fell, %0d edges held without a grant, %0d edges valid in reset, %0d dropped at a reset",
             transfers, skid_arrivals, ungranted_edges, reset_presented, reset_dropped);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors in test %s, seed %0d", errors, test_name, seed);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog
  initial begin
    #(1.0);
    #(period_ns * 1000000.0);
    abort_reason = "watchdog: the run took more than a million cycles";
    abort_requested = 1'b1;
  end

  // Test sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    $display("sau_bank_tb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    sequence_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17);
    driver_state = 64'hC2B2_AE3D_27D4_EB4F ^ 64'(seed);
    link_state = 64'h1656_67B1_9E37_79F9 ^ (64'(seed) << 33);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      void'(next_random(sequence_state));
      void'(next_random(driver_state));
      void'(next_random(link_state));
    end

    cycle = 0;
    errors = 0;
    for (int k = 0; k < 8192; k++) begin
      vectors[k] = 0;
    end
    $readmemh("tests/cases/bank/atomics.hex", vectors);
    vector_count = 0;
    while (vector_count < 8192 && vectors[vector_count][131:128] != 0)
      vector_count++;
    if (vector_count == 0)
      fail("no vectors read from tests/cases/bank/atomics.hex");

    finished = 1'b0;
    group_count = 0;
    owed_count = 0;
    op_tags = 0;
    accepted_count = 0;
    results_checked = 0;
    results_outstanding = 0;
    fills_outstanding = 0;
    fills_total = 0;
    evictions_total = 0;
    stale_accepted = 0;
    stale_requests = 0;
    flushes_done = 0;
    flush_pending = 1'b0;
    presenting = 1'b0;
    early_percent = 50;
    reset_drop = 1'b1;
    noise_valid = 1'b0;
    grant = 1'b0;
    grant_before = 1'b0;
    transfer = 1'b0;
    low_before = 1'b0;
    transfers = 0;
    skid_arrivals = 0;
    last_skid_cycle = -1;
    ungranted_edges = 0;
    reset_presented = 0;
    reset_dropped = 0;
    lost_wait = 0;
    gap_left = 0;
    gap_taken = 1'b0;
    response_presenting = 1'b0;
    request_waiting = 1'b0;
    reset_seen = 1'b0;
    low_edges = 0;
    last_low_edges = 0;
    since_release = -1;
    ready_rise = -1;
    quiet_edges = 0;
    last_progress = 0;
    xb_hold = 1'b0;
    xb_idle_percent = 0;
    respond_newest = 1'b0;
    compare_requested = 1'b0;
    abort_requested = 1'b0;
    /*verilator unroll_disable*/
    for (int id = 0; id < 64; id++) begin
      id_reserved[id] = 1'b0;
      result_busy[id] = 1'b0;
    end
    /*verilator unroll_disable*/
    for (int id = 0; id < 16; id++) begin
      fill_busy[id] = 1'b0;
    end
    for (int i = 0; i < 128; i++) begin
      cache_valid[i] = 1'b0;
    end
    set_link(80, 2, 40, 10);

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 3'b0;
    xb_valid = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_ready_random = 1'b0;

    // Power-on reset
    step(4);
    if (test_name != "reset")
      rst_n = 1'b1;
    case (test_name)
      "reset": test_reset();
      "midreset": test_midreset();
      "vectors": test_vectors();
      "hazards": test_hazards();
      "table": test_table();
      "rate": test_rate();
      "streams": test_streams();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
