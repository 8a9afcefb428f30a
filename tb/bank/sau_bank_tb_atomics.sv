// Bank testbench atomic operations

`timescale 1ns / 1ps

package sau_bank_tb_atomics;

  localparam logic [3:0] OP_WRITE = 4'd0;
  localparam logic [3:0] OP_UNUSED = 4'd1;
  localparam logic [3:0] OP_FLUSH = 4'd2;
  localparam logic [3:0] OP_IADD = 4'd3;
  localparam logic [3:0] OP_SMIN = 4'd4;
  localparam logic [3:0] OP_SMAX = 4'd5;
  localparam logic [3:0] OP_UMIN = 4'd6;
  localparam logic [3:0] OP_UMAX = 4'd7;
  localparam logic [3:0] OP_AND = 4'd8;
  localparam logic [3:0] OP_OR = 4'd9;
  localparam logic [3:0] OP_XOR = 4'd10;
  localparam logic [3:0] OP_XCHG = 4'd11;
  localparam logic [3:0] OP_CMPXCHG = 4'd12;
  localparam logic [3:0] OP_FADD = 4'd13;
  localparam logic [3:0] OP_FMIN = 4'd14;
  localparam logic [3:0] OP_FMAX = 4'd15;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  function automatic bit is_float_op(logic [3:0] op);
    return op >= OP_FADD;
  endfunction

  function automatic bit is_nan(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit is_inf(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  // Order every non-NaN word by value, with -0 below +0
  function automatic logic [31:0] order_key(logic [31:0] x);
    return x[31] ? ~x : (x | 32'h8000_0000);
  endfunction

  function automatic logic [31:0] float_add(logic [31:0] a, logic [31:0] b);
    logic signed [299:0] sum;
    logic [299:0] magnitude;
    logic [299:0] rest;
    logic [299:0] half;
    logic [24:0] rounded;
    int exponent_a;
    int exponent_b;
    int low;
    int top;
    int shift;
    int exponent;
    logic sign;

    // Handle NaN and infinity
    if (is_nan(a) || is_nan(b))
      return QUIET_NAN;
    if (is_inf(a) && is_inf(b))
      return (a == b) ? a : QUIET_NAN;
    if (is_inf(a))
      return a;
    if (is_inf(b))
      return b;

    // Flush denormal operands
    if (a[30:23] == 0)
      a = {a[31], 31'b0};
    if (b[30:23] == 0)
      b = {b[31], 31'b0};
    if (a[30:0] == 0 && b[30:0] == 0)
      return {a[31] & b[31], 31'b0};
    if (a[30:0] == 0)
      return b;
    if (b[30:0] == 0)
      return a;

    // Add exactly on the grid of the smaller exponent
    exponent_a = int'(a[30:23]);
    exponent_b = int'(b[30:23]);
    low = (exponent_a < exponent_b) ? exponent_a : exponent_b;
    sum = 300'(signed'({1'b0, 1'b1, a[22:0]})) <<< (exponent_a - low);
    if (a[31])
      sum = -sum;
    if (b[31])
      sum = sum - (300'(signed'({1'b0, 1'b1, b[22:0]})) <<< (exponent_b - low));
    else
      sum = sum + (300'(signed'({1'b0, 1'b1, b[22:0]})) <<< (exponent_b - low));
    if (sum == 0)
      return 32'h0;
    sign = sum < 0;
    magnitude = sign ? 300'(-sum) : 300'(sum);

    // Round to 24 significant bits, ties to even
    top = 0;
    for (int i = 0; i < 300; i++) begin
      if (magnitude[i])
        top = i;
    end
    exponent = top + low - 150;
    if (top > 23) begin
      shift = top - 23;
      rounded = 25'(magnitude >> shift);
      rest = magnitude & ((300'(1) << shift) - 1);
      half = 300'(1) << (shift - 1);
      if (rest > half || (rest == half && rounded[0]))
        rounded = rounded + 1;
      if (rounded[24]) begin
        rounded = rounded >> 1;
        exponent = exponent + 1;
      end
    end else begin
      rounded = 25'(magnitude << (23 - top));
    end

    // Flush tiny results and saturate to infinity
    if (exponent < -126)
      return {sign, 31'b0};
    if (exponent > 127)
      return {sign, 8'hFF, 23'b0};
    return {sign, 8'(exponent + 127), rounded[22:0]};
  endfunction

  function automatic logic [31:0] float_min_max(logic [31:0] old, logic [31:0] operand, bit larger);
    if (is_nan(old) && is_nan(operand))
      return QUIET_NAN;
    if (is_nan(old))
      return operand;
    if (is_nan(operand))
      return old;
    if ((order_key(operand) > order_key(old)) == larger)
      return operand;
    return old;
  endfunction

  // New value of a word after one atomic
  function automatic logic [31:0] atomic_result(logic [3:0] op, logic [31:0] old, logic [31:0] operand,
                                                logic [31:0] compare);
    case (op)
      OP_IADD: return old + operand;
      OP_SMIN: return ($signed(operand) < $signed(old)) ? operand : old;
      OP_SMAX: return ($signed(operand) > $signed(old)) ? operand : old;
      OP_UMIN: return (operand < old) ? operand : old;
      OP_UMAX: return (operand > old) ? operand : old;
      OP_AND: return old & operand;
      OP_OR: return old | operand;
      OP_XOR: return old ^ operand;
      OP_XCHG: return operand;
      OP_CMPXCHG: return (old == compare) ? operand : old;
      OP_FADD: return float_add(old, operand);
      OP_FMIN: return float_min_max(old, operand, 1'b0);
      OP_FMAX: return float_min_max(old, operand, 1'b1);
      default: return old;
    endcase
  endfunction

endpackage
