// Bank lookup

module sau_bank_lookup (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Operations offered to the macro reads
  input  logic         input_valid,
  input  logic [3:0]   input_op,
  input  logic [29:0]  input_addr,
  input  logic [255:0] input_data,
  input  logic [31:0]  input_mask,
  input  logic [2:0]   input_entry,
  input  logic [2:0]   input_lane,
  output logic         input_issue,
  input  logic         pick_valid,
  input  logic         pick_fill,
  input  logic [3:0]   pick_id,
  input  logic [3:0]   pick_op,
  input  logic [29:0]  pick_addr,
  input  logic [31:0]  pick_operand,
  input  logic [31:0]  pick_compare,
  input  logic [2:0]   pick_entry,
  input  logic [2:0]   pick_lane,
  input  logic [255:0] pick_data,
  input  logic [31:0]  pick_mask,
  output logic         pick_issue,
  input  logic [255:0] response_data,
  input  logic         walk_request,
  input  logic [6:0]   walk_index,
  output logic         walk_issue,

  // Macro reads
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [63:0]  tag_read_data,
  input  logic [255:0] line_read_data,

  // Read stage, seen by the table and the input credit
  output logic         read_valid,
  output logic [6:0]   read_index,
  output logic         read_new,
  output logic         read_line_write,
  output logic         read_atomic,
  output logic [3:0]   read_op,
  output logic [29:0]  read_addr,
  output logic [255:0] read_data,
  output logic [31:0]  read_mask,
  output logic [31:0]  read_operand,
  output logic [31:0]  read_compare,
  output logic [2:0]   read_entry,
  output logic [2:0]   read_lane,
  input  logic         index_busy,
  input  logic         replay_behind,

  // Older operations not yet in the macros
  input  logic         execute_valid,
  input  logic         execute_integer,
  input  logic [6:0]   execute_index,
  input  logic [2:0]   execute_word,
  input  logic [19:0]  execute_line,
  input  logic [31:0]  execute_forward_mask,
  input  logic [255:0] execute_write_data,
  input  logic         write_valid,
  input  logic [6:0]   write_index,
  input  logic [31:0]  write_mask,
  input  logic [255:0] write_data,
  input  logic         landed_valid,
  input  logic [31:0]  landed_mask,
  input  logic [255:0] landed_data,
  input  logic [2:0]   float_valid,
  input  logic         float_integer,
  input  logic [6:0]   float_index [3],
  input  logic [2:0]   float_word [3],
  input  logic [19:0]  float_line [3],
  input  logic         queue_full,

  // Decision
  output logic         decide_execute,
  output logic [1:0]   decide_kind,
  output logic [31:0]  decide_old,
  output logic         decide_forward,
  output logic         decide_first_forward,
  output logic         decide_last_forward,
  output logic [31:0]  decide_write_mask,
  output logic         insert,
  output logic         insert_need_fill,
  output logic         rearm,
  output logic         requeue,
  output logic         retire,
  output logic [3:0]   decision_id,
  output logic         evict_possible,
  output logic         evict_push,
  output logic [26:0]  evict_addr,
  output logic [31:0]  evict_mask,
  output logic [255:0] evict_data,
  output logic         tag_write_valid,
  output logic [6:0]   tag_write_index,
  output logic [63:0]  tag_write_word
);

  localparam logic [1:0] SOURCE_NEW = 2'd0;
  localparam logic [1:0] SOURCE_REPLAY = 2'd1;
  localparam logic [1:0] SOURCE_FILL = 2'd2;
  localparam logic [1:0] SOURCE_WALK = 2'd3;

  localparam logic [1:0] KIND_LINE = 2'd0;
  localparam logic [1:0] KIND_INTEGER = 2'd1;
  localparam logic [1:0] KIND_FLOAT = 2'd2;

  //-------------------------------------------------------------------------------------------------
  // Issue into the read stage, fills and replays before the walk and new operations
  //-------------------------------------------------------------------------------------------------

  logic         read_go;
  logic         read_free;
  logic         input_ready;
  logic         read_load;
  logic [1:0]   read_source;
  logic [3:0]   read_hazard;

  assign read_free = !read_valid || read_go;
  assign input_ready = input_valid && ((input_op == 4'd0) || (input_op >= 4'd3));
  assign pick_issue = read_free && pick_valid;
  assign walk_issue = read_free && !pick_valid && walk_request;
  assign input_issue = read_free && !pick_valid && !walk_request && input_ready;
  assign read_load = pick_issue || walk_issue || input_issue;

  logic [1:0]   next_source;
  logic [29:0]  next_addr;
  logic [6:0]   next_index;

  always_comb begin
    if (pick_issue)
      next_source = pick_fill ? SOURCE_FILL : SOURCE_REPLAY;
    else if (walk_issue)
      next_source = SOURCE_WALK;
    else
      next_source = SOURCE_NEW;
  end

  assign next_addr = pick_valid ? pick_addr : walk_request ? {18'd0, walk_index, 5'd0} : input_addr;
  assign next_index = next_addr[11:5];

  // Read again while the operation waits, so that the forwards below stay exact
  assign read_enable = read_load || (read_valid && !read_go);
  assign read_address = read_free ? next_index : read_index;

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_load || (read_valid && !read_go);
  end

  logic read_clk;

  sau_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_source <= next_source;
    read_hazard <= pick_id;
    read_op <= pick_valid ? pick_op : input_op;
    read_addr <= next_addr;
    read_data <= pick_fill ? response_data : pick_valid ? pick_data : input_data;
    read_mask <= pick_valid ? pick_mask : input_mask;
    read_operand <= pick_valid ? pick_operand : input_data[31:0];
    read_compare <= pick_valid ? pick_compare : input_data[63:32];
    read_entry <= pick_valid ? pick_entry : input_entry;
    read_lane <= pick_valid ? pick_lane : input_lane;
  end

  // Compare the index about to be read with the index of every forward source as it will be in the next
  // cycle, so that each forward select there is the AND of two flip-flops. The wait decides last between the
  // next operation and the one held.
  logic       same_read;
  logic       same_tag_write;
  logic       same_execute;
  logic       same_float1;
  logic       same_write_source;
  logic       same_write;
  logic [6:0] write_source;

  assign write_source = float_valid[2] ? float_index[2] : execute_index;

  always_ff @(posedge clk) begin
    same_read <= !read_free || (next_index == read_index);
    same_tag_write <= read_free ? (next_index == tag_write_index) : (read_index == tag_write_index);
    same_execute <= read_free ? (next_index == execute_index) : (read_index == execute_index);
    same_float1 <= read_free ? (next_index == float_index[1]) : (read_index == float_index[1]);
    same_write_source <= read_free ? (next_index == write_source) : (read_index == write_source);
    same_write <= read_free ? (next_index == write_index) : (read_index == write_index);
  end

  //-------------------------------------------------------------------------------------------------
  // Decode the operation in the read stage
  //-------------------------------------------------------------------------------------------------

  logic [2:0]   read_word;
  logic [17:0]  read_tag;
  logic [1:0]   read_low;
  logic [19:0]  read_line;
  logic         from_new;
  logic         from_replay;
  logic         from_fill;
  logic         from_walk;
  logic         floating;
  logic         blocked;
  logic [31:0]  word_mask;

  assign read_index = read_addr[11:5];
  assign read_word = read_addr[2:0];
  assign read_tag = read_addr[29:12];
  assign read_low = read_addr[4:3];
  assign read_line = {read_tag, read_low};
  assign from_new = read_source == SOURCE_NEW;
  assign from_replay = read_source == SOURCE_REPLAY;
  assign from_fill = read_source == SOURCE_FILL;
  assign from_walk = read_source == SOURCE_WALK;
  assign read_line_write = !from_walk && (read_op == 4'd0);
  assign read_atomic = !from_walk && (read_op >= 4'd3);
  assign floating = read_atomic && (read_op >= 4'd13);
  assign read_new = read_valid && from_new;
  assign word_mask = 32'hF << {read_word, 2'b00};

  // A new operation on an index with a table entry waits behind it, and a replay whose older entry has not
  // retired goes back to wait for it
  assign blocked = (from_new && index_busy) || (from_replay && replay_behind);

  //-------------------------------------------------------------------------------------------------
  // Forward the two tag writes not yet visible in the macro read
  //-------------------------------------------------------------------------------------------------

  logic         tag_landed_valid;
  logic [63:0]  tag_landed_word;
  // Bits 63:54 of the tag word are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  state;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]  state_tag;
  logic         state_valid;
  logic         state_full;
  logic [31:0]  state_dirty;
  logic [1:0]   state_low;

  always_comb begin
    if (tag_write_valid && same_read)
      state = tag_write_word;
    else if (tag_landed_valid && same_tag_write)
      state = tag_landed_word;
    else
      state = tag_read_data;
  end

  assign state_tag = state[17:0];
  assign state_valid = state[18];
  assign state_full = state[19];
  assign state_dirty = state[51:20];
  assign state_low = state[53:52];

  //-------------------------------------------------------------------------------------------------
  // Forward the line bytes of older writes not yet visible in the macro read
  //-------------------------------------------------------------------------------------------------

  logic         execute_hit;
  logic         write_hit;
  logic         landed_hit;
  logic [255:0] view;
  logic [255:0] merged;

  assign execute_hit = execute_valid && same_read;
  assign write_hit = write_valid && same_write_source;
  assign landed_hit = landed_valid && same_write;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      if (execute_hit && execute_forward_mask[b])
        view[8 * b +: 8] = execute_write_data[8 * b +: 8];
      else if (write_hit && write_mask[b])
        view[8 * b +: 8] = write_data[8 * b +: 8];
      else if (landed_hit && landed_mask[b])
        view[8 * b +: 8] = landed_data[8 * b +: 8];
      else
        view[8 * b +: 8] = line_read_data[8 * b +: 8];

      // Merge a returned fill under the dirty bytes
      if (from_fill && !state_dirty[b])
        merged[8 * b +: 8] = read_data[8 * b +: 8];
      else
        merged[8 * b +: 8] = view[8 * b +: 8];
    end
  end

  //-------------------------------------------------------------------------------------------------
  // Find hit, miss and allocation
  //-------------------------------------------------------------------------------------------------

  logic         line_match;
  logic         word_ready;
  logic         victim_dirty;
  logic         executes;
  logic         atomic_miss;
  logic         allocate;

  assign line_match = state_valid && (state_tag == read_tag) && (state_low == read_low);
  assign word_ready = line_match && (state_full || ((state_dirty & word_mask) == word_mask));
  assign victim_dirty = state_valid && (state_dirty != 32'd0);

  assign executes = !blocked && (read_line_write || (read_atomic && (from_fill || word_ready)));
  assign atomic_miss = !blocked && read_atomic && !from_fill && !word_ready;
  assign allocate = !blocked && !line_match && (read_line_write || atomic_miss);

  //-------------------------------------------------------------------------------------------------
  // Wait for an atomic result in the float stages, the reservation of its write slot, an integer result that
  // an eviction needs, or room in the L2 request queue
  //-------------------------------------------------------------------------------------------------

  // Every atomic writes its word from the last float stage. Stages 1 and 2 hold integer atomics too.
  logic [2:0]   float_here;
  logic [1:0]   float_word_here;
  logic [2:0]   float_line_here;
  logic         integer_here;
  logic         integer_forward;
  logic         stage1_forward;
  logic         float_wait;
  logic         reserve_wait;
  logic         integer_wait;
  logic         queue_wait;
  logic         may_evict;
  logic         stall;

  always_comb begin
    float_here[0] = float_valid[0] && same_read;
    float_here[1] = float_valid[1] && same_execute;
    float_here[2] = float_valid[2] && same_float1;
    for (int k = 0; k < 3; k++)
      float_line_here[k] = float_line[k] == read_line;
    for (int k = 0; k < 2; k++)
      float_word_here[k] = float_word[k] == read_word;
  end

  // An integer atomic in the execute stage or the first float stage hands its result to a younger atomic on
  // its word, the newer of the two first
  assign integer_here = execute_valid && execute_integer && same_read;
  assign integer_forward = integer_here && (execute_word == read_word);
  assign stage1_forward = float_here[1] && float_integer && float_word_here[1] && !integer_forward;

  // An atomic waits for a result on its word that no forward delivers, or on a line that it may evict. A line
  // write or fill merge waits for every atomic on its index, which writes after it otherwise. The walk runs
  // with an empty pipeline, so it never meets an atomic.
  always_comb begin
    if (read_line_write || from_fill)
      float_wait = (float_here != 3'd0) || integer_here;
    else
      float_wait = (float_here[0] && (float_word_here[0] || !float_line_here[0]))
                   || (float_here[1] && ((float_word_here[1] && !float_integer) || !float_line_here[1]))
                   || (float_here[2] && !float_line_here[2]);
  end

  // An atomic in the first float stage owns the write slot two edges ahead
  assign reserve_wait = float_valid[1] && (read_line_write || from_fill);

  // An eviction needs the result of an integer atomic on the victim, one cycle after the execute stage
  assign integer_wait = execute_valid && execute_integer && same_read && (execute_line != read_line);

  assign may_evict = from_walk || read_line_write || (read_atomic && !from_fill);
  assign queue_wait = queue_full && may_evict;
  assign evict_possible = read_valid && may_evict;

  assign stall = float_wait || reserve_wait || integer_wait || queue_wait;
  assign read_go = read_valid && !stall;

  //-------------------------------------------------------------------------------------------------
  // Decide
  //-------------------------------------------------------------------------------------------------

  // Execute a line write or an atomic whose word is valid
  assign decide_execute = read_go && executes;
  assign decide_kind = read_line_write ? KIND_LINE : floating ? KIND_FLOAT : KIND_INTEGER;
  assign decide_old = merged[32 * read_word +: 32];
  assign decide_forward = integer_forward;
  assign decide_first_forward = stage1_forward;
  assign decide_last_forward = float_valid[2] && same_float1 && (float_word[2] == read_word) && !integer_forward
                               && !stage1_forward;

  // An atomic writes only its word, from the last float stage, and a fill merge first writes the bytes that are
  // not dirty
  always_comb begin
    if (read_line_write)
      decide_write_mask = read_mask;
    else if (from_fill)
      decide_write_mask = ~state_dirty;
    else
      decide_write_mask = 32'd0;
  end

  // Wait in the table behind the index, or for a fill
  assign insert = read_go && from_new && (blocked || atomic_miss);
  assign insert_need_fill = atomic_miss;
  assign rearm = read_go && from_replay && atomic_miss;
  assign requeue = read_go && from_replay && blocked;
  assign retire = read_go && (from_replay || from_fill) && !atomic_miss && !blocked;
  assign decision_id = read_hazard;

  // Evict a dirty victim, or every dirty line during the FLUSH walk
  assign evict_push = read_go && (allocate || from_walk) && victim_dirty;
  assign evict_addr = {state_tag, read_index, state_low};
  assign evict_mask = state_dirty;
  assign evict_data = view;

  //-------------------------------------------------------------------------------------------------
  // Write the tag, visible in the macro two edges after the decision
  //-------------------------------------------------------------------------------------------------

  logic         tag_write_next;
  logic [31:0]  next_dirty;
  logic         next_full;
  logic [63:0]  next_word;

  assign tag_write_next = read_go && (from_walk || executes || allocate);

  always_comb begin
    if (allocate) begin
      next_dirty = read_line_write ? read_mask : 32'd0;
      next_full = 1'b0;
    end else begin
      next_dirty = state_dirty | (read_line_write ? read_mask : word_mask);
      next_full = state_full || from_fill;
    end
  end

  assign next_word = from_walk ? 64'd0 : {10'd0, read_low, next_dirty, next_full, 1'b1, read_tag};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_write_valid <= 1'b0;
      tag_landed_valid <= 1'b0;
    end else begin
      tag_write_valid <= tag_write_next;
      tag_landed_valid <= tag_write_valid;
    end
  end

  logic tag_write_clk;
  logic tag_landed_clk;

  sau_clock_gate u_tag_write_gate (
    .clk         (clk),
    .enable      (tag_write_next),
    .test_enable (scan_en),
    .gated_clk   (tag_write_clk)
  );

  sau_clock_gate u_tag_landed_gate (
    .clk         (clk),
    .enable      (tag_write_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_landed_clk)
  );

  always_ff @(posedge tag_write_clk) begin
    tag_write_index <= read_index;
    tag_write_word <= next_word;
  end

  always_ff @(posedge tag_landed_clk) begin
    tag_landed_word <= tag_write_word;
  end

endmodule
