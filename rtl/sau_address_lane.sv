// Lane address

module sau_address_lane (
  input  logic [11:0] x,
  input  logic [11:0] y,
  input  logic [39:0] descriptor,
  output logic [26:0] line_sum,
  output logic [26:0] line_carry,
  output logic [2:0]  word
);

  // Split the descriptor
  logic [3:0]  format;
  logic [23:0] base;
  logic [11:0] pitch;

  assign format = descriptor[3:0];
  assign base = descriptor[27:4];
  assign pitch = descriptor[39:28];

  // Scale x by the texel size, in 32-byte lines and in words below the line
  logic        size8;
  logic        size16;
  logic [10:0] x_lines;

  assign size8 = (format == 4'd2);
  assign size16 = (format == 4'd1);

  always_comb begin
    if (size16) begin
      x_lines = x[11:1];
      word = {x[0], 2'b00};
    end else if (size8) begin
      x_lines = {1'b0, x[11:2]};
      word = {x[1:0], 1'b0};
    end else begin
      x_lines = {2'b00, x[11:3]};
      word = x[2:0];
    end
  end

  // Form the rows of base*8 + y*pitch + x_lines, in 32-byte lines
  // Only the low 12 bits of x and y matter, because a lane with larger coordinates is out of bounds.
  logic [26:0] rows [14];

  always_comb begin
    rows[0] = {base, 3'b000};
    rows[1] = {16'd0, x_lines};
    for (int i = 0; i < 12; i++) begin
      rows[i + 2] = y[i] ? (27'(pitch) << i) : 27'd0;
    end
  end

  // Reduce the fourteen rows to two with carry-save adders
  function automatic logic [26:0] csa_sum(logic [26:0] a, logic [26:0] b, logic [26:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [26:0] csa_carry(logic [26:0] a, logic [26:0] b, logic [26:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [26:0] level1 [10];
  logic [26:0] level2 [7];
  logic [26:0] level3 [5];
  logic [26:0] level4 [4];
  logic [26:0] level5 [3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[2 * i] = csa_sum(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
      level1[2 * i + 1] = csa_carry(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    level1[8] = rows[12];
    level1[9] = rows[13];

    for (int i = 0; i < 3; i++) begin
      level2[2 * i] = csa_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      level2[2 * i + 1] = csa_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[6] = level1[9];

    for (int i = 0; i < 2; i++) begin
      level3[2 * i] = csa_sum(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
      level3[2 * i + 1] = csa_carry(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];

    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    line_sum = csa_sum(level5[0], level5[1], level5[2]);
    line_carry = csa_carry(level5[0], level5[1], level5[2]);
  end

endmodule
