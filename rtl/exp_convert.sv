// One packer lane: FP32 to the export format in two register stages. The first
// stage classifies the input and forms the part of the scaled significand that can
// reach the result, as a 17-bit word with a right shift still to apply. The second
// stage shifts, rounds to nearest even and negates in one incrementer. Constant
// results (clamps, infinities, NaN, zeros) and FP32 skip the second stage's logic.
module exp_convert (
  input  logic        clk_e2,
  input  logic        clk_e3,
  input  logic [2:0]  format,
  input  logic [31:0] value,
  output logic [31:0] result
);

  localparam logic [1:0] MODE_RAW   = 2'd0;
  localparam logic [1:0] MODE_ROUND = 2'd1;
  localparam logic [1:0] MODE_CONST = 2'd2;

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
  logic [39:0] minuend;
  logic [39:0] subtrahend;
  logic [16:0] scaled;
  logic [4:0]  norm_amount;
  logic        norm_over;
  logic        norm_under;
  logic        norm_sticky;

  assign minuend     = {significand, 16'd0};
  assign subtrahend  = {16'd0, significand} << low_shift;
  assign scaled      = 17'((minuend - subtrahend) >> 23);
  assign norm_amount = 5'(8'd126 + {4'd0, low_shift} - exponent);
  assign norm_over   = exponent >= 8'd127;
  assign norm_under  = exponent < 8'd110 + {4'd0, low_shift};
  assign norm_sticky = (exponent != 8'd126) | (fraction != 23'd0);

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

  // First stage result: mode and payload. A rounded payload holds the word in
  // [16:0], the shift in [21:17], sticky, negate, FP16 sign and 8-bit width above.
  logic [1:0]  mode;
  logic [31:0] payload;

  always_comb begin
    mode    = MODE_CONST;
    payload = 32'd0;
    if (is_fp32) begin
      mode    = MODE_RAW;
      payload = value;
    end else if (is_fp16) begin
      if (is_nan) begin
        payload[15:0] = {sign, 15'h7E00};
      end else if (half_over) begin
        payload[15:0] = {sign, 15'h7C00};
      end else if (half_normal) begin
        mode    = MODE_ROUND;
        payload = {6'd0, 1'b0, sign, 1'b0, half_normal_sticky, 5'd0,
                   1'b0, exponent[4:0] + 5'd16, fraction[22:12]};
      end else if (half_small) begin
        mode    = MODE_ROUND;
        payload = {6'd0, 1'b0, sign, 1'b0, half_small_sticky, half_amount,
                   6'd0, significand[23:13]};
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
        mode    = MODE_ROUND;
        payload = {6'd0, narrow, 1'b0, is_signed & sign, norm_sticky, norm_amount,
                   scaled};
      end
    end
  end

  logic [1:0]  mode_q;
  logic [31:0] payload_q;

  always_ff @(posedge clk_e2) begin
    mode_q    <= mode;
    payload_q <= payload;
  end

  // Second stage: shift, round to nearest even, negate as ~(q) + (1 - round_up)
  logic [16:0] word;
  logic [4:0]  amount;
  logic        sticky;
  logic        negate;
  logic        half_sign;
  logic        narrow_q;
  logic [16:0] shifted;
  logic [15:0] quotient;
  logic        round_up;
  logic [15:0] rounded;
  logic [15:0] low;
  logic [31:0] result_next;

  assign word      = payload_q[16:0];
  assign amount    = payload_q[21:17];
  assign sticky    = payload_q[22];
  assign negate    = payload_q[23];
  assign half_sign = payload_q[24];
  assign narrow_q  = payload_q[25];

  assign shifted  = word >> amount;
  assign quotient = shifted[16:1];
  assign round_up = shifted[0] & (sticky | quotient[0]);
  assign rounded  = (quotient ^ {16{negate}}) + {15'd0, round_up ^ negate};

  always_comb begin
    low     = narrow_q ? {8'd0, rounded[7:0]} : rounded;
    low[15] = low[15] | half_sign;
  end

  always_comb begin
    case (mode_q)
      MODE_RAW:   result_next = payload_q;
      MODE_ROUND: result_next = {16'd0, low};
      default:    result_next = {16'd0, payload_q[15:0]};
    endcase
  end

  always_ff @(posedge clk_e3) begin
    result <= result_next;
  end

endmodule
