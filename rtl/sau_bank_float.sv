// Bank float atomic unit

module sau_bank_float (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        start_integer,
  input  logic        start_returns,
  input  logic [31:0] integer_value,
  input  logic [3:0]  op,
  input  logic [31:0] old_value,
  input  logic [31:0] operand,
  input  logic [2:0]  start_entry,
  input  logic [2:0]  start_lane,
  input  logic [6:0]  start_index,
  input  logic [2:0]  start_word,
  input  logic [19:0] start_line,
  output logic        stage1_valid,
  output logic        stage1_integer,
  output logic [6:0]  stage1_index,
  output logic [2:0]  stage1_word,
  output logic [19:0] stage1_line,
  output logic        stage2_valid,
  output logic [6:0]  stage2_index,
  output logic [2:0]  stage2_word,
  output logic [19:0] stage2_line,
  output logic [31:0] stage2_value,
  output logic [31:0] result_new,
  output logic        result_returns,
  output logic [31:0] result_old,
  output logic [2:0]  result_entry,
  output logic [2:0]  result_lane
);

  localparam logic [3:0]  OP_FADD = 4'd13;
  localparam logic [3:0]  OP_FMIN = 4'd14;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  //-------------------------------------------------------------------------------------------------
  // Classify, pick the minimum or maximum, and order the addends by magnitude
  //-------------------------------------------------------------------------------------------------

  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_nan;
  logic        b_nan;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_zero;
  logic        b_zero;
  logic        is_add;

  assign a_sign = old_value[31];
  assign b_sign = operand[31];
  assign a_exponent = old_value[30:23];
  assign b_exponent = operand[30:23];
  assign a_nan = (a_exponent == 8'hFF) && (old_value[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (operand[22:0] != 23'd0);
  assign a_infinite = (a_exponent == 8'hFF) && (old_value[22:0] == 23'd0);
  assign b_infinite = (b_exponent == 8'hFF) && (operand[22:0] == 23'd0);
  assign is_add = op == OP_FADD;

  // Flush denormal addends to zero
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;

  // Order as real numbers with -0 below +0
  logic [31:0] a_key;
  logic [31:0] b_key;
  logic        a_below;
  logic        take_operand;
  logic [31:0] extreme;

  assign a_key = a_sign ? ~old_value : {1'b1, old_value[30:0]};
  assign b_key = b_sign ? ~operand : {1'b1, operand[30:0]};
  assign a_below = a_key < b_key;
  assign take_operand = (op == OP_FMIN) ? !a_below : a_below;

  always_comb begin
    if (a_nan && b_nan)
      extreme = QUIET_NAN;
    else if (a_nan)
      extreme = operand;
    else if (b_nan)
      extreme = old_value;
    else if (take_operand)
      extreme = operand;
    else
      extreme = old_value;
  end

  // Settle the sums that need no adder
  logic        special;
  logic [31:0] special_value;

  assign special = a_nan || b_nan || a_infinite || b_infinite || a_zero || b_zero;

  always_comb begin
    if (a_nan || b_nan)
      special_value = QUIET_NAN;
    else if (a_infinite && b_infinite)
      special_value = (a_sign == b_sign) ? old_value : QUIET_NAN;
    else if (a_infinite)
      special_value = old_value;
    else if (b_infinite)
      special_value = operand;
    else if (a_zero && b_zero)
      special_value = {a_sign && b_sign, 31'd0};
    else if (a_zero)
      special_value = operand;
    else
      special_value = old_value;
  end

  // Put the larger magnitude first
  logic        a_larger;
  logic [31:0] larger;
  logic [22:0] smaller;
  logic [7:0]  difference;

  assign a_larger = old_value[30:0] >= operand[30:0];
  assign larger = a_larger ? old_value : operand;
  assign smaller = a_larger ? operand[22:0] : old_value[22:0];
  assign difference = a_larger ? (a_exponent - b_exponent) : (b_exponent - a_exponent);

  // Find the alignment shift and whether it drops a set bit of the smaller significand, which lies in bits 26:3
  // of its extended form
  logic [4:0]  a_trailing;
  logic [4:0]  b_trailing;
  logic [4:0]  shift;

  always_comb begin
    a_trailing = 5'd26;
    b_trailing = 5'd26;
    for (int i = 22; i >= 0; i--) begin
      if (old_value[i])
        a_trailing = 5'(i + 3);
      if (operand[i])
        b_trailing = 5'(i + 3);
    end
  end

  assign shift = (difference > 8'd27) ? 5'd27 : difference[4:0];

  // Register stage 1, which also carries an integer atomic to the write slot. Its result is in integer_value
  // while it is in this stage.
  logic        stage1_returns;
  logic        stage1_direct;
  logic [31:0] stage1_direct_value;
  logic        stage1_sign;
  logic        stage1_subtract;
  logic [7:0]  stage1_exponent;
  logic [23:0] stage1_larger;
  logic [23:0] stage1_smaller;
  logic [4:0]  stage1_shift;
  logic        stage1_near;
  logic        stage1_sticky;
  logic [31:0] stage1_old;
  logic [2:0]  stage1_entry;
  logic [2:0]  stage1_lane;
  logic        stage1_clk;

  sau_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= start;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_integer <= start_integer;
    stage1_returns <= start_returns;
    stage1_direct <= !is_add || special;
    stage1_direct_value <= is_add ? special_value : extreme;
    stage1_sign <= larger[31];
    stage1_subtract <= a_sign ^ b_sign;
    stage1_exponent <= larger[30:23];
    stage1_larger <= {1'b1, larger[22:0]};
    stage1_smaller <= {1'b1, smaller};
    stage1_shift <= shift;
    stage1_near <= (a_sign ^ b_sign) && (difference <= 8'd1);
    stage1_sticky <= (a_larger ? b_trailing : a_trailing) < shift;
    stage1_old <= old_value;
    stage1_entry <= start_entry;
    stage1_lane <= start_lane;
    stage1_index <= start_index;
    stage1_word <= start_word;
    stage1_line <= start_line;
  end

  //-------------------------------------------------------------------------------------------------
  // Align and add, with a near path for cancellation
  //-------------------------------------------------------------------------------------------------

  logic [26:0] larger_extended;
  logic [26:0] smaller_extended;

  assign larger_extended = {stage1_larger, 3'b000};
  assign smaller_extended = {stage1_smaller, 3'b000};

  // Subtract addends whose exponents differ by at most one
  logic [26:0] near_difference;

  assign near_difference = larger_extended - (smaller_extended >> stage1_shift[0]);

  // Align the far addend with the sticky bit, so that the sum needs at most one bit of normalization
  logic [26:0] aligned;
  logic [27:0] far_sum;

  assign aligned = smaller_extended >> stage1_shift;

  always_comb begin
    if (stage1_subtract)
      far_sum = {1'b0, larger_extended} - {1'b0, aligned[26:1], aligned[0] | stage1_sticky};
    else
      far_sum = {1'b0, larger_extended} + {1'b0, aligned[26:1], aligned[0] | stage1_sticky};
  end

  // Register stage 2
  logic        stage2_returns;
  logic        stage2_direct;
  logic [31:0] stage2_direct_value;
  logic        stage2_sign;
  logic [7:0]  stage2_exponent;
  logic [27:0] stage2_sum;
  logic [31:0] stage2_old;
  logic [2:0]  stage2_entry;
  logic [2:0]  stage2_lane;
  logic        stage2_clk;

  sau_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  // An integer code is never FADD, so stage1_direct is set for it
  always_ff @(posedge stage2_clk) begin
    stage2_returns <= stage1_returns;
    stage2_direct <= stage1_direct;
    stage2_direct_value <= stage1_integer ? integer_value : stage1_direct_value;
    stage2_sign <= stage1_sign;
    stage2_exponent <= stage1_exponent;
    stage2_sum <= stage1_near ? {1'b0, near_difference} : far_sum;
    stage2_old <= stage1_old;
    stage2_entry <= stage1_entry;
    stage2_lane <= stage1_lane;
    stage2_index <= stage1_index;
    stage2_word <= stage1_word;
    stage2_line <= stage1_line;
  end

  //-------------------------------------------------------------------------------------------------
  // Normalize, round to nearest even and pack
  //-------------------------------------------------------------------------------------------------

  // Round a sum with a carry out or at most one leading zero
  logic        carry;
  logic [23:0] mantissa;
  logic        guard;
  logic        rest;
  logic [9:0]  round_base;
  // The hidden bit of the rounded mantissa is implied
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  round_exponent;

  assign carry = stage2_sum[27];

  always_comb begin
    if (carry) begin
      mantissa = stage2_sum[27:4];
      guard = stage2_sum[3];
      rest = stage2_sum[2:0] != 3'd0;
      round_base = {2'b00, stage2_exponent} + 10'd1;
    end else if (stage2_sum[26]) begin
      mantissa = stage2_sum[26:3];
      guard = stage2_sum[2];
      rest = stage2_sum[1:0] != 2'd0;
      round_base = {2'b00, stage2_exponent};
    end else begin
      mantissa = stage2_sum[25:2];
      guard = stage2_sum[1];
      rest = stage2_sum[0];
      round_base = {2'b00, stage2_exponent} - 10'd1;
    end
  end

  assign rounded = {1'b0, mantissa} + {24'd0, guard && (rest || mantissa[0])};
  assign round_exponent = round_base + {9'd0, rounded[24]};

  // Shift a sum with two or more leading zeros, which only cancellation gives and which is exact
  logic [4:0]  zeros;
  logic        exact;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  exact_exponent;
  logic [9:0]  exponent;
  logic [22:0] fraction;
  logic        exact_zero;

  always_comb begin
    zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (stage2_sum[i])
        zeros = 5'(26 - i);
    end
  end

  assign exact = !carry && !stage2_sum[26] && !stage2_sum[25];
  assign shifted = stage2_sum[26:0] << zeros;
  assign exact_exponent = {2'b00, stage2_exponent} - {5'd0, zeros};
  assign exponent = exact ? exact_exponent : round_exponent;
  assign fraction = exact ? shifted[25:3] : rounded[22:0];
  assign exact_zero = stage2_sum == 28'd0;

  // Pack, with overflow to infinity and results below 2^-126 flushed to zero
  always_comb begin
    if (stage2_direct)
      result_new = stage2_direct_value;
    else if (exact_zero)
      result_new = 32'd0;
    else if (exponent[9] || (exponent == 10'd0))
      result_new = {stage2_sign, 31'd0};
    else if (exponent >= 10'd255)
      result_new = {stage2_sign, 8'hFF, 23'd0};
    else
      result_new = {stage2_sign, exponent[7:0], fraction};
  end

  assign stage2_value = stage2_direct_value;
  assign result_returns = stage2_returns;
  assign result_old = stage2_old;
  assign result_entry = stage2_entry;
  assign result_lane = stage2_lane;

endmodule
