// Bank integer atomic unit

module sau_bank_alu (
  input  logic [3:0]  op,
  input  logic [31:0] old_value,
  input  logic [31:0] operand,
  input  logic [31:0] compare,
  output logic [31:0] new_value
);

  localparam logic [3:0] OP_IADD = 4'd3;
  localparam logic [3:0] OP_SMIN = 4'd4;
  localparam logic [3:0] OP_SMAX = 4'd5;
  localparam logic [3:0] OP_UMIN = 4'd6;
  localparam logic [3:0] OP_UMAX = 4'd7;
  localparam logic [3:0] OP_AND = 4'd8;
  localparam logic [3:0] OP_OR = 4'd9;
  localparam logic [3:0] OP_XOR = 4'd10;
  localparam logic [3:0] OP_CMPXCHG = 4'd12;

  logic [31:0] sum;
  logic        unsigned_below;
  logic        signed_below;
  logic        equal;

  // Compare and add
  assign sum = old_value + operand;
  assign unsigned_below = old_value < operand;
  assign signed_below = (old_value[31] != operand[31]) ? old_value[31] : unsigned_below;
  assign equal = old_value == compare;

  // Select the new value, the operand for XCHG
  always_comb begin
    case (op)
      OP_IADD:    new_value = sum;
      OP_SMIN:    new_value = signed_below ? old_value : operand;
      OP_SMAX:    new_value = signed_below ? operand : old_value;
      OP_UMIN:    new_value = unsigned_below ? old_value : operand;
      OP_UMAX:    new_value = unsigned_below ? operand : old_value;
      OP_AND:     new_value = old_value & operand;
      OP_OR:      new_value = old_value | operand;
      OP_XOR:     new_value = old_value ^ operand;
      OP_CMPXCHG: new_value = equal ? operand : old_value;
      default:    new_value = operand;
    endcase
  end

endmodule
