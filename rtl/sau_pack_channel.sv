// Pack channel converter

module sau_pack_channel #(
  parameter int CHANNEL = 0
) (
  input  logic        stage1_clk,
  input  logic        stage2_clk,
  input  logic [3:0]  format_a,
  input  logic [3:0]  format_b,
  input  logic [3:0]  format_c,
  input  logic [31:0] value,
  output logic [31:0] result
);

  localparam logic [3:0] R32 = 4'd0;
  localparam logic [3:0] RGBA32 = 4'd1;
  localparam logic [3:0] RGBA16_FLOAT = 4'd2;
  localparam logic [3:0] RGBA8_UNORM = 4'd3;
  localparam logic [3:0] RGBA8_SNORM = 4'd4;
  localparam logic [3:0] RGBA8_SRGB = 4'd5;
  localparam logic [3:0] RGB10A2_UNORM = 4'd6;
  localparam logic [3:0] R11G11B10_FLOAT = 4'd7;

  localparam bit HAS_SRGB = CHANNEL < 3;
  localparam bit IS_ALPHA = CHANNEL == 3;
  localparam int SMALL_FRACTION = CHANNEL == 2 ? 5 : 6;

  // Fields that the rounder works on. The result is round(window / 2^(shift+1)), with sticky standing for any
  // nonzero bit below the window.
  typedef struct packed {
    logic        sign;
    logic        clamp;
    logic [4:0]  exponent;
    logic [3:0]  shift;
    logic        sticky;
    logic [11:0] window;
  } rounding_t;

  typedef struct packed {
    logic        sign;
    logic        clamp;
    logic [4:0]  exponent;
    logic [11:0] rounded;
  } rounded_t;

  typedef struct packed {
    logic        has_threshold;
    logic [7:0]  base_code;
    logic [22:0] fraction_low;
  } srgb_t;

  // Split the input word
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        is_nan;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];
  assign is_nan = exponent == 8'hff && fraction != 23'd0;

  // Decode the format of stage A
  logic pass_a;
  logic srgb_a;
  logic half_a;
  logic small_a;
  logic snorm_a;
  logic wide_a;

  assign pass_a = format_a == R32 || format_a == RGBA32;
  assign srgb_a = HAS_SRGB && format_a == RGBA8_SRGB;
  assign half_a = format_a == RGBA16_FLOAT;
  assign small_a = !IS_ALPHA && format_a == R11G11B10_FLOAT;
  assign snorm_a = format_a == RGBA8_SNORM;
  assign wide_a = format_a == RGB10A2_UNORM;

  // Scale the significand by 2^N - 1
  // The window is the top of significand * (2^N - 1) / 2^23. It equals the top N+1 bits of the significand less
  // one, and less one more when the fraction shifted left by N is below the fraction, which saves a 34-bit
  // subtraction.
  logic [10:0] significand_top;
  logic [22:0] fraction_shifted;
  logic [11:0] full_window;
  logic [7:0]  lowest_exponent;
  logic        borrow;
  logic [10:0] product_top;

  always_comb begin
    if (snorm_a) begin
      significand_top = {3'd0, 1'b1, fraction[22:16]};
      fraction_shifted = {fraction[15:0], 7'd0};
      full_window = 12'h0fe;
      lowest_exponent = 8'd119;
    end else if (wide_a && IS_ALPHA) begin
      significand_top = {8'd0, 1'b1, fraction[22:21]};
      fraction_shifted = {fraction[20:0], 2'd0};
      full_window = 12'h006;
      lowest_exponent = 8'd124;
    end else if (wide_a) begin
      significand_top = {1'b1, fraction[22:13]};
      fraction_shifted = {fraction[12:0], 10'd0};
      full_window = 12'h7fe;
      lowest_exponent = 8'd116;
    end else begin
      significand_top = {2'd0, 1'b1, fraction[22:15]};
      fraction_shifted = {fraction[14:0], 8'd0};
      full_window = 12'h1fe;
      lowest_exponent = 8'd118;
    end
  end

  assign borrow = fraction_shifted < fraction;
  assign product_top = significand_top - {9'd0, borrow, !borrow};

  // Prepare a normalized code
  // Because 2^N - 1 is odd, the product has a nonzero bit below the window exactly when the fraction has one.
  rounding_t normalized;
  logic      normalized_zero;
  logic      normalized_full;

  assign normalized_zero = is_nan || (sign && !snorm_a) || exponent < lowest_exponent;
  assign normalized_full = exponent >= 8'd127;

  always_comb begin
    normalized.sign = snorm_a && sign && !is_nan;
    normalized.clamp = 1'b0;
    normalized.exponent = 5'd0;
    normalized.shift = 4'(8'd126 - exponent);
    normalized.sticky = fraction != 23'd0;
    normalized.window = {1'b0, product_top};
    if (normalized_zero) begin
      normalized.shift = 4'd0;
      normalized.sticky = 1'b0;
      normalized.window = 12'd0;
    end else if (normalized_full) begin
      normalized.shift = 4'd0;
      normalized.sticky = 1'b0;
      normalized.window = full_window;
    end
  end

  // Prepare a float of bias 15
  // Values below 2^-14 widen the shift into the denormal range, and the shift stops at 12, where every window
  // rounds to zero.
  rounding_t  small_float;
  logic [3:0] base_shift;
  logic       below_normal;
  logic [7:0] denormal_shift;
  logic [7:0] total_shift;
  logic       float_zero;
  logic       float_huge;

  assign base_shift = half_a ? 4'd0 : 4'(10 - SMALL_FRACTION);
  assign below_normal = exponent < 8'd113;
  assign denormal_shift = below_normal ? 8'd113 - exponent : 8'd0;
  assign total_shift = denormal_shift + {4'd0, base_shift};
  assign float_zero = exponent == 8'd0 || (small_a && sign && !is_nan);
  assign float_huge = exponent >= 8'd143;

  always_comb begin
    small_float.sign = half_a && sign && !is_nan;
    small_float.clamp = small_a && exponent != 8'hff;
    small_float.exponent = below_normal ? 5'd0 : 5'(exponent - 8'd113);
    small_float.shift = total_shift >= 8'd12 ? 4'd12 : total_shift[3:0];
    small_float.sticky = fraction[11:0] != 12'd0;
    small_float.window = {1'b1, fraction[22:12]};
    if (float_zero) begin
      small_float.exponent = 5'd0;
      small_float.sticky = 1'b0;
      small_float.window = 12'd0;
    end else if (is_nan) begin
      small_float.exponent = 5'd31;
      small_float.shift = base_shift;
      small_float.sticky = 1'b0;
      small_float.window = 12'h400;
    end else if (float_huge) begin
      small_float.exponent = 5'd31;
      small_float.shift = base_shift;
      small_float.sticky = 1'b0;
      small_float.window = 12'd0;
    end
  end

  // Look up the sRGB bucket
  srgb_t srgb_entry;

  if (HAS_SRGB) begin : g_srgb_index
    logic [7:0]  base_code;
    logic        has_threshold;
    logic [22:0] fraction_low;

    sau_pack_srgb_index u_index (
      .exponent      (exponent[3:0]),
      .fraction      (fraction),
      .base_code     (base_code),
      .has_threshold (has_threshold),
      .fraction_low  (fraction_low)
    );

    always_comb begin
      srgb_entry.has_threshold = has_threshold;
      srgb_entry.base_code = base_code;
      srgb_entry.fraction_low = fraction_low;
      if (is_nan || sign || exponent < 8'd114) begin
        srgb_entry.has_threshold = 1'b0;
        srgb_entry.base_code = 8'd0;
      end else if (exponent >= 8'd127) begin
        srgb_entry.has_threshold = 1'b0;
        srgb_entry.base_code = 8'd255;
      end
    end
  end else begin : g_no_srgb_index
    assign srgb_entry = '0;
  end

  // Register stage 1
  logic [31:0] stage1_next;
  logic [31:0] stage1_q;

  always_comb begin
    if (pass_a) begin
      stage1_next = value;
    end else if (srgb_a) begin
      stage1_next = srgb_entry;
    end else if (half_a || small_a) begin
      stage1_next = {value[31:24], small_float};
    end else begin
      stage1_next = {value[31:24], normalized};
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_q <= stage1_next;
  end

  // Round the window
  rounding_t   rounding;
  logic [11:0] shifted;
  logic [11:0] quotient;
  logic        lost;
  logic [11:0] rounded;

  assign rounding = stage1_q[23:0];
  assign shifted = rounding.window >> rounding.shift;
  assign quotient = {1'b0, shifted[11:1]};
  assign lost = rounding.sticky || (rounding.window & ~(12'hfff << rounding.shift)) != 12'd0;
  assign rounded = quotient + {11'd0, shifted[0] && (lost || quotient[0])};

  // Compare with the sRGB threshold
  logic [7:0] srgb_base;
  logic       srgb_above;

  if (HAS_SRGB) begin : g_srgb_threshold
    srgb_t       entry;
    logic [22:0] threshold_low;

    assign entry = stage1_q;

    sau_pack_srgb_threshold u_threshold (
      .base_code     (entry.base_code),
      .threshold_low (threshold_low)
    );

    assign srgb_base = entry.base_code;
    assign srgb_above = entry.has_threshold && entry.fraction_low >= threshold_low;
  end else begin : g_no_srgb_threshold
    assign srgb_base = 8'd0;
    assign srgb_above = 1'b0;
  end

  // Register stage 2
  logic     pass_b;
  logic     srgb_b;
  rounded_t rounded_next;
  logic [31:0] stage2_next;
  logic [31:0] stage2_q;

  assign pass_b = format_b == R32 || format_b == RGBA32;
  assign srgb_b = HAS_SRGB && format_b == RGBA8_SRGB;

  assign rounded_next.sign = rounding.sign;
  assign rounded_next.clamp = rounding.clamp;
  assign rounded_next.exponent = rounding.exponent;
  assign rounded_next.rounded = rounded;

  always_comb begin
    if (pass_b) begin
      stage2_next = stage1_q;
    end else if (srgb_b) begin
      stage2_next = {stage1_q[31:9], srgb_base, srgb_above};
    end else begin
      stage2_next = {stage1_q[31:19], rounded_next};
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_q <= stage2_next;
  end

  // Assemble the small float
  rounded_t    final_fields;
  logic [1:0]  carry;
  logic [4:0]  high;
  logic        saturate;
  logic [15:0] half_word;
  logic [10:0] small_word;

  assign final_fields = stage2_q[18:0];
  assign carry = IS_ALPHA || format_c == RGBA16_FLOAT ? final_fields.rounded[11:10]
               : final_fields.rounded[SMALL_FRACTION+1:SMALL_FRACTION];
  assign high = final_fields.exponent + {3'd0, carry};
  assign saturate = final_fields.clamp && high == 5'd31;
  assign half_word = {final_fields.sign, high, final_fields.rounded[9:0]};

  always_comb begin
    small_word = 11'd0;
    if (saturate) begin
      small_word[SMALL_FRACTION+4:0] = {5'd30, {SMALL_FRACTION{1'b1}}};
    end else begin
      small_word[SMALL_FRACTION+4:0] = {high, final_fields.rounded[SMALL_FRACTION-1:0]};
    end
  end

  // Assemble the integer codes
  logic [7:0] snorm_code;
  logic [7:0] srgb_code;

  assign snorm_code = final_fields.sign ? 8'd0 - final_fields.rounded[7:0] : final_fields.rounded[7:0];
  assign srgb_code = stage2_q[8:1] + {7'd0, stage2_q[0]};

  // Select the channel result
  always_comb begin
    case (format_c)
      RGBA16_FLOAT: result = {16'd0, half_word};
      R11G11B10_FLOAT: result = IS_ALPHA ? stage2_q : {21'd0, small_word};
      RGBA8_UNORM: result = {24'd0, final_fields.rounded[7:0]};
      RGBA8_SNORM: result = {24'd0, snorm_code};
      RGBA8_SRGB: result = HAS_SRGB ? {24'd0, srgb_code} : {24'd0, final_fields.rounded[7:0]};
      RGB10A2_UNORM: result = {22'd0, final_fields.rounded[9:0]};
      default: result = stage2_q;
    endcase
  end

endmodule
