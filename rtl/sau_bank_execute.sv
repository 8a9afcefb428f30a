// Bank execute stage

module sau_bank_execute (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  // Decided operation
  input  logic         decide_execute,
  input  logic [1:0]   decide_kind,
  input  logic [3:0]   decide_op,
  input  logic [29:0]  decide_addr,
  input  logic [31:0]  decide_old,
  input  logic [31:0]  decide_operand,
  input  logic [31:0]  decide_compare,
  input  logic [2:0]   decide_entry,
  input  logic [2:0]   decide_lane,
  input  logic         decide_forward,
  input  logic         decide_first_forward,
  input  logic         decide_last_forward,
  input  logic [255:0] decide_write_data,
  input  logic [31:0]  decide_write_mask,

  // FLUSH completion
  input  logic         flush_done,
  input  logic [2:0]   flush_entry,

  // Forward sources and waits of the lookup
  output logic         execute_valid,
  output logic         execute_integer,
  output logic [6:0]   execute_index,
  output logic [2:0]   execute_word,
  output logic [19:0]  execute_line,
  output logic [31:0]  execute_forward_mask,
  output logic [255:0] execute_write_data,
  output logic [2:0]   float_valid,
  output logic         float_integer,
  output logic [6:0]   float_index [3],
  output logic [2:0]   float_word [3],
  output logic [19:0]  float_line [3],
  output logic         busy,

  // Data macro write and the write that landed at the last edge
  output logic         write_valid,
  output logic [6:0]   write_index,
  output logic [31:0]  write_mask,
  output logic [255:0] write_data,
  output logic         landed_valid,
  output logic [31:0]  landed_mask,
  output logic [255:0] landed_data,

  // Return port
  output logic         rt_valid,
  output logic         rt_flush,
  output logic [2:0]   rt_entry,
  output logic [2:0]   rt_lane,
  output logic [31:0]  rt_data
);

  localparam logic [1:0] KIND_INTEGER = 2'd1;
  localparam logic [1:0] KIND_FLOAT = 2'd2;

  //-------------------------------------------------------------------------------------------------
  // Register the operand
  //-------------------------------------------------------------------------------------------------

  logic [1:0]  execute_kind;
  logic [3:0]  execute_op;
  logic [31:0] execute_old;
  logic [31:0] execute_operand;
  logic [31:0] execute_compare;
  logic [2:0]  execute_entry;
  logic [2:0]  execute_lane;
  logic        execute_forward;
  logic        execute_first;
  logic        execute_last;
  logic        execute_macro;
  logic [31:0] execute_write_mask;
  logic        execute_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      execute_valid <= 1'b0;
    else
      execute_valid <= decide_execute;
  end

  sau_clock_gate u_execute_gate (
    .clk         (clk),
    .enable      (decide_execute),
    .test_enable (scan_en),
    .gated_clk   (execute_clk)
  );

  always_ff @(posedge execute_clk) begin
    execute_kind <= decide_kind;
    execute_op <= decide_op;
    execute_index <= decide_addr[11:5];
    execute_word <= decide_addr[2:0];
    execute_line <= {decide_addr[29:12], decide_addr[4:3]};
    execute_old <= decide_old;
    execute_operand <= decide_operand;
    execute_compare <= decide_compare;
    execute_entry <= decide_entry;
    execute_lane <= decide_lane;
    execute_forward <= decide_forward;
    execute_first <= decide_first_forward;
    execute_last <= decide_last_forward;
    execute_macro <= !decide_forward && !decide_first_forward && !decide_last_forward;
    execute_write_data <= decide_write_data;
    execute_write_mask <= decide_write_mask;
  end

  logic        integer_done;
  logic        float_start;

  assign execute_integer = execute_kind == KIND_INTEGER;
  assign integer_done = execute_valid && execute_integer;
  assign float_start = execute_valid && (execute_kind == KIND_FLOAT);

  // An atomic writes its word from the last float stage, so its word is never in this stage's mask
  assign execute_forward_mask = execute_write_mask;

  //-------------------------------------------------------------------------------------------------
  // Atomic units, with the newest result of the word as old value
  //-------------------------------------------------------------------------------------------------

  logic [31:0] alu_result;
  logic [31:0] integer_result;
  logic [31:0] result_value;
  logic [31:0] old_value;
  logic [31:0] integer_new;

  // Select the operand with one-hot flip-flops, so that no select passes another multiplexer
  assign old_value = ({32{execute_forward}} & alu_result)
                     | ({32{execute_first}} & integer_result)
                     | ({32{execute_last}} & result_value)
                     | ({32{execute_macro}} & execute_old);

  sau_bank_alu u_alu (
    .op        (execute_op),
    .old_value (old_value),
    .operand   (execute_operand),
    .compare   (execute_compare),
    .new_value (integer_new)
  );

  logic        float_done;
  logic [31:0] float_new;
  logic        float_returns;
  logic [31:0] float_old;
  logic [2:0]  float_entry;
  logic [2:0]  float_lane;
  logic        float_return;

  // Take every atomic through the float stages, so that every atomic writes its word at the same stage. An
  // integer atomic returns from this stage, or with its write when the last float stage returns in this cycle.
  assign float_return = float_done && float_returns;

  sau_bank_float u_float (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .start          (integer_done || float_start),
    .start_integer  (execute_integer),
    .start_returns  (!execute_integer || float_return),
    .integer_value  (alu_result),
    .op             (execute_op),
    .old_value      (old_value),
    .operand        (execute_operand),
    .start_entry    (execute_entry),
    .start_lane     (execute_lane),
    .start_index    (execute_index),
    .start_word     (execute_word),
    .start_line     (execute_line),
    .stage1_valid   (float_valid[1]),
    .stage1_integer (float_integer),
    .stage1_index   (float_index[1]),
    .stage1_word    (float_word[1]),
    .stage1_line    (float_line[1]),
    .stage2_valid   (float_done),
    .stage2_index   (float_index[2]),
    .stage2_word    (float_word[2]),
    .stage2_line    (float_line[2]),
    .stage2_value   (integer_result),
    .result_new     (float_new),
    .result_returns (float_returns),
    .result_old     (float_old),
    .result_entry   (float_entry),
    .result_lane    (float_lane)
  );

  // The lookup sees a float in this stage and every atomic in the two float stages
  assign float_valid[0] = float_start;
  assign float_valid[2] = float_done;
  assign float_index[0] = execute_index;
  assign float_word[0] = execute_word;
  assign float_line[0] = execute_line;

  assign busy = execute_valid || float_valid[1] || float_done || write_valid;

  //-------------------------------------------------------------------------------------------------
  // Keep the new value for the forward and for the write
  //-------------------------------------------------------------------------------------------------

  logic alu_clk;
  logic result_clk;

  sau_clock_gate u_alu_gate (
    .clk         (clk),
    .enable      (integer_done),
    .test_enable (scan_en),
    .gated_clk   (alu_clk)
  );

  always_ff @(posedge alu_clk) begin
    alu_result <= integer_new;
  end

  sau_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (float_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_value <= float_new;
  end

  //-------------------------------------------------------------------------------------------------
  // Drive the return port
  //-------------------------------------------------------------------------------------------------

  logic return_load;

  assign return_load = integer_done || float_return;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      rt_valid <= 1'b0;
      rt_flush <= 1'b0;
    end else begin
      rt_valid <= return_load;
      rt_flush <= flush_done;
    end
  end

  logic return_clk;

  sau_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_load),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    rt_data <= float_return ? float_old : old_value;
  end

  always_ff @(posedge clk) begin
    if (return_load || flush_done) begin
      rt_entry <= flush_done ? flush_entry : float_return ? float_entry : execute_entry;
      rt_lane <= flush_done ? 3'd0 : float_return ? float_lane : execute_lane;
    end
  end

  //-------------------------------------------------------------------------------------------------
  // Write the data macros one cycle after the execute stage or the last float stage
  //-------------------------------------------------------------------------------------------------

  // The new value of an atomic is inserted into its word after the register, from the result register, so
  // that the float unit drives 32 flip-flops and not the whole line
  logic         write_next;
  logic         write_line_load;
  logic         write_insert;
  logic [2:0]   write_word;
  logic [255:0] write_line;

  assign write_next = (execute_valid && (execute_write_mask != 32'd0)) || float_done;
  assign write_line_load = execute_valid && !float_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      landed_valid <= 1'b0;
    end else begin
      write_valid <= write_next;
      landed_valid <= write_valid;
    end
  end

  logic write_clk;
  logic write_line_clk;

  sau_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  sau_clock_gate u_write_line_gate (
    .clk         (clk),
    .enable      (write_line_load),
    .test_enable (scan_en),
    .gated_clk   (write_line_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= float_done ? float_index[2] : execute_index;
    write_mask <= float_done ? (32'hF << {float_word[2], 2'b00}) : execute_write_mask;
    write_word <= float_done ? float_word[2] : execute_word;
    write_insert <= float_done;
  end

  always_ff @(posedge write_line_clk) begin
    write_line <= execute_write_data;
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (write_insert && (write_word == 3'(w)))
        write_data[32 * w +: 32] = result_value;
      else
        write_data[32 * w +: 32] = write_line[32 * w +: 32];
    end
  end

  logic landed_clk;

  sau_clock_gate u_landed_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (landed_clk)
  );

  always_ff @(posedge landed_clk) begin
    landed_mask <= write_mask;
    landed_data <= write_data;
  end

endmodule
