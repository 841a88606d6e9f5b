// One packer lane: FP32 to the export format in two register stages. The first
// stage classifies the input and forms the part of the scaled significand that can
// reach the result, as a 17-bit word with a right shift still to apply, and decodes
// that shift. The second stage shifts, rounds to nearest even and negates, with the
// increment formed beside the rounding decision. Constant results (clamps,
// infinities, NaN, zeros) and FP32 skip the second stage's logic.
module exp_convert (
  input  logic        clk_e2,
  input  logic        clk_e3,
  input  logic [2:0]  format,
  input  logic [31:0] value,
  output logic [31:0] result
);

  // Input fields
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [23:0] significand;
  logic        is_nan;

  assign sign        = value[31];
  assign exponent    = value[30:23];
  assign fraction    = value[22:0];
  assign significand = {1'b1, fraction};
  assign is_nan      = (exponent == 8'd255) & (fraction != 23'd0);

  // Formats: 2 UNORM16, 3 SNORM16, 4 UNORM8, 5 SNORM8
  logic       is_fp32;
  logic       is_fp16;
  logic       is_signed;
  logic       narrow;
  logic [3:0] low_shift;

  assign is_fp32   = format == 3'd0;
  assign is_fp16   = format == 3'd1;
  assign is_signed = format[0];
  assign narrow    = format[2];
  assign low_shift = {narrow, 2'b00, is_signed};

  // Normalized formats. With M the significand and v = M * 2^(e-150), the result is
  // round(M * (2^k - 1) * 2^(e-150)) for k = 16, 15, 8, 7. We form
  // M * 2^16 - M * 2^(16-k), whose bits 39:23 hold every bit that reaches the result
  // or its guard, and shift it right by 126 + 16 - k - e. Because 2^k - 1 is odd, the
  // bits below the guard are all zero only for v = 0.5, so the sticky bit needs no
  // shifter of its own.
  logic [39:0] subtrahend;
  logic [16:0] scaled;
  logic [4:0]  norm_amount;
  logic        norm_over;
  logic        norm_under;
  logic        norm_sticky;

  assign subtrahend  = {16'd0, significand} << low_shift;
  assign norm_amount = 5'(8'd126 + {4'd0, low_shift} - exponent);
  assign norm_over   = exponent >= 8'd127;
  assign norm_under  = exponent < 8'd110 + {4'd0, low_shift};
  assign norm_sticky = (exponent != 8'd126) | (fraction != 23'd0);

  // The minuend's low 16 bits are zero, so they only pass a borrow when the
  // subtrahend's are zero too. The upper 24 bits are a parallel-prefix adder of the
  // significand and the inverted subtrahend, which keeps the stage to a few levels.
  logic [23:0] sum_a;
  logic [23:0] sum_b;
  logic        carry_low;
  logic [23:0] generate_bits;
  logic [23:0] propagate_bits;
  logic [23:0] group_generate;
  logic [23:0] group_propagate;
  logic [23:0] carries;
  logic [23:0] difference;

  assign sum_a          = significand;
  assign sum_b          = ~subtrahend[39:16];
  assign carry_low      = subtrahend[15:0] == 16'd0;
  assign generate_bits  = sum_a & sum_b;
  assign propagate_bits = sum_a ^ sum_b;

  always_comb begin
    group_generate     = generate_bits;
    group_propagate    = propagate_bits;
    group_generate[0]  = generate_bits[0] | (propagate_bits[0] & carry_low);
    for (int span = 1; span < 24; span = span * 2) begin
      for (int i = 23; i >= span; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
  end

  assign carries    = {group_generate[22:0], carry_low};
  assign difference = propagate_bits ^ carries;
  assign scaled     = difference[23:7];

  // FP16: normal results keep the exponent field above the fraction, so a carry out
  // of the rounding reaches the exponent and 0x7BFF rounds up to infinity.
  logic        half_over;
  logic        half_normal;
  logic        half_small;
  logic [4:0]  half_amount;
  logic [22:0] half_keep;
  logic        half_normal_sticky;
  logic        half_small_sticky;

  assign half_over          = exponent >= 8'd143;
  assign half_normal        = exponent >= 8'd113;
  assign half_small         = exponent >= 8'd102;
  assign half_amount        = 5'(8'd112 - exponent);
  assign half_normal_sticky = fraction[11:0] != 12'd0;

  // Denormal results: fraction bit i lies below the guard when e + i <= 124
  always_comb begin
    for (int i = 0; i < 23; i++) begin
      half_keep[i] = ({1'b0, exponent} + 9'(i)) <= 9'd124;
    end
  end

  assign half_small_sticky = (fraction & half_keep) != 23'd0;

  // First stage result: the payload, and whether it is to be rounded. A rounded
  // payload holds sticky, negate, FP16 sign and 8-bit width above bit 16, and the
  // FP16 word in [16:0]. The normalized formats' word is registered straight from
  // the subtraction instead, since that is the stage's longest path. The right
  // shift travels beside them, decoded into a coarse select (0, 4, 8, 12 or 16
  // bits) and a fine one (0 to 3 bits), so that the second stage shifts in two
  // AND-OR levels.
  logic        round;
  logic        normalized;
  logic [31:0] payload;
  logic [4:0]  amount;

  always_comb begin
    round      = 1'b0;
    normalized = 1'b0;
    payload    = 32'd0;
    amount     = 5'd0;
    if (is_fp32) begin
      payload = value;
    end else if (is_fp16) begin
      if (is_nan) begin
        payload[15:0] = {sign, 15'h7E00};
      end else if (half_over) begin
        payload[15:0] = {sign, 15'h7C00};
      end else if (half_normal) begin
        round   = 1'b1;
        payload = {6'd0, 1'b0, sign, 1'b0, half_normal_sticky, 5'd0,
                   1'b0, exponent[4:0] + 5'd16, fraction[22:12]};
      end else if (half_small) begin
        round   = 1'b1;
        payload = {6'd0, 1'b0, sign, 1'b0, half_small_sticky, 5'd0,
                   6'd0, significand[23:13]};
        amount  = half_amount;
      end else begin
        payload[15:0] = {sign, 15'h0000};
      end
    end else begin
      if (is_nan | (~is_signed & sign) | norm_under) begin
        payload = 32'd0;
      end else if (norm_over) begin
        case ({narrow, is_signed, sign})
          3'b000:  payload[15:0] = 16'hFFFF;
          3'b010:  payload[15:0] = 16'h7FFF;
          3'b011:  payload[15:0] = 16'h8001;
          3'b100:  payload[15:0] = 16'h00FF;
          3'b110:  payload[15:0] = 16'h007F;
          default: payload[15:0] = 16'h0081;
        endcase
      end else begin
        round      = 1'b1;
        normalized = 1'b1;
        payload    = {6'd0, narrow, 1'b0, is_signed & sign, norm_sticky, 5'd0,
                      17'd0};
        amount     = norm_amount;
      end
    end
  end

  // Shift decode. Rounded amounts lie in 0 to 16.
  logic [4:0] coarse_select;
  logic [3:0] fine_select;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      coarse_select[k] = amount[4:2] == 3'(k);
    end
    for (int j = 0; j < 4; j++) begin
      fine_select[j] = amount[1:0] == 2'(j);
    end
  end

  // FP32 and constant results pass as they stand
  logic round_wide;

  assign round_wide = round & ~payload[25];

  logic        round_q;
  logic        round_wide_q;
  logic        normalized_q;
  logic [16:0] scaled_q;
  logic [31:0] payload_q;
  logic [4:0]  coarse_select_q;
  logic [3:0]  fine_select_q;

  always_ff @(posedge clk_e2) begin
    round_q         <= round;
    round_wide_q    <= round_wide;
    normalized_q    <= normalized;
    scaled_q        <= scaled;
    payload_q       <= payload;
    coarse_select_q <= coarse_select;
    fine_select_q   <= fine_select;
  end

  // Second stage: shift, round to nearest even, negate as ~(q) + (1 - round_up).
  // The increment is formed beside the rounding decision, which then only selects.
  logic [16:0] word;
  logic        sticky;
  logic        negate;
  logic        half_sign;
  logic [16:0] coarse;
  logic [16:0] shifted;
  logic [15:0] quotient;
  logic        round_up;
  logic [15:0] flipped;
  logic [15:0] bumped;
  logic        carry_in;
  logic [15:0] rounded;
  logic [31:0] result_next;

  assign word      = normalized_q ? scaled_q : payload_q[16:0];
  assign sticky    = payload_q[22];
  assign negate    = payload_q[23];
  assign half_sign = payload_q[24];

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      coarse[i] = 1'b0;
      for (int k = 0; k < 5; k++) begin
        if (i + 4 * k < 17) begin
          coarse[i] = coarse[i] | (coarse_select_q[k] & word[i + 4 * k]);
        end
      end
    end
    for (int i = 0; i < 17; i++) begin
      shifted[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (i + j < 17) begin
          shifted[i] = shifted[i] | (fine_select_q[j] & coarse[i + j]);
        end
      end
    end
  end

  assign quotient = shifted[16:1];
  assign round_up = shifted[0] & (sticky | quotient[0]);
  assign flipped  = quotient ^ {16{negate}};
  assign bumped   = flipped + 16'd1;
  assign carry_in = round_up ^ negate;
  assign rounded  = carry_in ? bumped : flipped;

  // Narrow results keep their low byte; the FP16 sign joins bit 15
  always_comb begin
    result_next[31:16] = round_q ? 16'd0 : payload_q[31:16];
    result_next[15]    = (round_wide_q & rounded[15]) | (round_q & half_sign) | (~round_q & payload_q[15]);
    result_next[14:8]  = round_wide_q ? rounded[14:8] : (round_q ? 7'd0 : payload_q[14:8]);
    result_next[7:0]   = round_q ? rounded[7:0] : payload_q[7:0];
  end

  always_ff @(posedge clk_e3) begin
    result <= result_next;
  end

endmodule
