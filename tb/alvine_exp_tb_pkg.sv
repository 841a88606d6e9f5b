`timescale 1ns/1ps
// Reference model of the export unit for the top-level testbench
package alvine_exp_tb_pkg;

  localparam int TYPE_PARAM = 0;
  localparam int TYPE_POS = 1;
  localparam int TYPE_COLOR = 2;
  localparam int TYPE_MEM = 3;

  localparam int FMT_FP32 = 0;
  localparam int FMT_FP16 = 1;
  localparam int FMT_UNORM16 = 2;
  localparam int FMT_SNORM16 = 3;
  localparam int FMT_UNORM8 = 4;
  localparam int FMT_SNORM8 = 5;

  localparam int PARAM_ENTRIES = 2048;
  localparam int POS_ENTRIES = 512;

  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  // Random numbers
  // The bench draws from its own generator, so that a seed does not depend on the simulator's own.
  class Rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned u32();
      longint unsigned value;
      value = next64();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      if (high <= low)
        return low;
      span = longint'(high - low + 1);
      return low + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return int'(next64() % 100) < percent;
    endfunction

    function logic [511:0] bits512();
      logic [511:0] value;
      for (int i = 0; i < 8; i++)
        value[64*i +: 64] = next64();
      return value;
    endfunction
  endclass

  // Rounding
  // Shifts right by shift bits and rounds to nearest, ties to even.
  function automatic longint unsigned round_shift(longint unsigned value, int shift);
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned half;
    if (shift <= 0)
      return value;
    if (shift >= 63)
      return 0;
    quotient = value >> shift;
    remainder = value & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  // FP32 to FP16
  function automatic logic [15:0] to_fp16(logic [31:0] x);
    logic sign;
    int exponent;
    longint unsigned mantissa;
    longint unsigned rounded;
    logic [4:0] biased;
    sign = x[31];
    exponent = int'(x[30:23]);
    if (exponent == 255)
      return (x[22:0] != 0) ? {sign, 15'h7E00} : {sign, 15'h7C00};
    if (exponent == 0)
      return {sign, 15'h0000};
    mantissa = {40'd0, 1'b1, x[22:0]};
    exponent = exponent - 127;
    if (exponent >= -14) begin
      rounded = round_shift(mantissa, 13);
      if (rounded == 2048) begin
        rounded = 1024;
        exponent = exponent + 1;
      end
      if (exponent > 15)
        return {sign, 15'h7C00};
      biased = 5'(exponent + 15);
      return {sign, biased, 10'(rounded - 1024)};
    end

    // below the normal range: units of 2^-24, which may round up to the smallest normal
    rounded = round_shift(mantissa, -exponent - 1);
    return {sign, 15'(rounded)};
  endfunction

  // Magnitude of a normalized conversion: round(min(|x|, 1) * scale), ties to even
  function automatic longint unsigned norm_magnitude(logic [31:0] x, longint unsigned scale);
    int exponent;
    longint unsigned mantissa;
    exponent = int'(x[30:23]);
    if (exponent == 0)
      return 0;
    if (exponent >= 127)
      return scale;
    mantissa = {40'd0, 1'b1, x[22:0]};
    return round_shift(mantissa * scale, 23 - (exponent - 127));
  endfunction

  function automatic logic [15:0] to_unorm(logic [31:0] x, longint unsigned scale);
    if (x[30:23] == 8'hFF && x[22:0] != 0)
      return 16'h0;
    if (x[31])
      return 16'h0;
    return 16'(norm_magnitude(x, scale));
  endfunction

  function automatic logic [15:0] to_snorm(logic [31:0] x, longint unsigned scale);
    logic [15:0] magnitude;
    if (x[30:23] == 8'hFF && x[22:0] != 0)
      return 16'h0;
    magnitude = 16'(norm_magnitude(x, scale));
    return x[31] ? 16'(-magnitude) : magnitude;
  endfunction

  function automatic int format_bytes(int fmt);
    case (fmt)
      FMT_FP32: return 4;
      FMT_FP16, FMT_UNORM16, FMT_SNORM16: return 2;
      default: return 1;
    endcase
  endfunction

  // Converted component in the low format_bytes(fmt) bytes
  function automatic logic [31:0] convert(logic [31:0] x, int fmt);
    logic [15:0] narrow;
    case (fmt)
      FMT_FP32: return x;
      FMT_FP16: return {16'h0, to_fp16(x)};
      FMT_UNORM16: return {16'h0, to_unorm(x, 65535)};
      FMT_SNORM16: return {16'h0, to_snorm(x, 32767)};
      FMT_UNORM8: begin
        narrow = to_unorm(x, 255);
        return {24'h0, narrow[7:0]};
      end
      default: begin
        narrow = to_snorm(x, 127);
        return {24'h0, narrow[7:0]};
      end
    endcase
  endfunction

  function automatic logic [61:0] make_desc(int typ, int wave, logic [11:0] swizzle, int fmt, int cmask,
                                            int target, logic [31:0] addr);
    return {addr, 3'(target), 4'(cmask), 3'(fmt), swizzle, 6'(wave), 2'(typ)};
  endfunction

  function automatic int popcount4(int value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  typedef class Export;

  // One 64-byte AXI burst that an export must write
  class Burst;
    Export owner;
    int wave;
    logic [31:0] line;
    logic [511:0] data;
    logic [63:0] strobe;
    logic [1:0] response;
    bit aw_offered;
    bit w_offered;
    longint aw_edge;
    int w_beats;
    longint w_edge;
    longint b_due;
    bit b_taken;

    function new();
      data = '0;
      strobe = '0;
      aw_edge = -1;
      w_edge = -1;
      b_due = -1;
    endfunction
  endclass

  // One export: descriptor, beats, packed image and progress at the ports
  class Export;
    int id;
    logic [61:0] desc;
    int typ;
    int wave;
    logic [11:0] swizzle;
    int fmt;
    int cmask;
    int target;
    logic [31:0] addr;
    bit legal;
    int size;
    int entries;

    logic [511:0] data [16];
    logic [3:0] mask [16];
    bit last [16];
    int gap [16];

    byte unsigned image [];
    bit active [];
    Burst bursts [$];

    int base;
    longint beat_edge [16];
    longint issue_edge [16];
    int beats;
    int issued;
    int space_wait;
    bit write_timed;
    bit deadline_checked;
    bit late_reported;
    bit axi_error;
    int bursts_left;
    longint last_b_edge;
    int words_sent;
    longint last_word_edge;
    int reads_left;
    bit credited;
    bit reported;
    bit lost;

    function new();
      id = -1;
      base = 0;
      beats = 0;
      issued = 0;
      space_wait = 0;
      write_timed = 0;
      last_b_edge = -1;
      last_word_edge = -1;
      for (int b = 0; b < 16; b++) begin
        data[b] = '0;
        mask[b] = 4'hF;
        last[b] = (b == 15);
        gap[b] = 0;
        beat_edge[b] = -1;
        issue_edge[b] = -1;
      end
    endfunction

    function void set_desc(logic [61:0] value);
      desc = value;
      typ = int'(value[1:0]);
      wave = int'(value[7:2]);
      swizzle = value[19:8];
      fmt = int'(value[22:20]);
      cmask = int'(value[26:23]);
      target = int'(value[29:27]);
      addr = value[61:30];
      legal = 1;
      for (int i = 0; i < 4; i++)
        if (swizzle[3*i +: 3] > 3'd5)
          legal = 0;
      if (fmt > 5 || cmask == 0)
        legal = 0;
      if (typ == TYPE_MEM && addr[1:0] != 2'b00)
        legal = 0;
      size = legal ? popcount4(cmask) * format_bytes(fmt) : 0;
      entries = 4 * size;
    endfunction

    function bit ring_export();
      return legal && (typ == TYPE_PARAM || typ == TYPE_POS);
    endfunction

    // Discarded exports are taken at one beat an edge whatever their type.
    function bit two_pass(int lanes);
      return legal && (lanes == 8 || (typ != TYPE_PARAM && size > 8));
    endfunction

    // Packed image of all 64 threads
    function void pack();
      int width;
      int offset;
      logic [31:0] component [4];
      logic [31:0] value;
      logic [31:0] converted;
      int select;
      image = new[64 * size];
      active = new[64 * size];
      width = format_bytes(fmt);
      for (int thread = 0; thread < 64; thread++) begin
        for (int c = 0; c < 4; c++)
          component[c] = data[thread / 4][((thread % 4) * 4 + c) * 32 +: 32];
        offset = thread * size;
        for (int i = 0; i < 4; i++) begin
          if (cmask[i]) begin
            select = int'(swizzle[3*i +: 3]);
            if (select < 4)
              value = component[select];
            else if (select == 4)
              value = 32'h0;
            else
              value = FP_ONE;
            converted = convert(value, fmt);
            for (int k = 0; k < width; k++) begin
              image[offset] = converted[8*k +: 8];
              offset++;
            end
          end
        end
        for (int k = 0; k < size; k++)
          active[thread * size + k] = mask[thread / 4][thread % 4];
      end
    endfunction

    // Bursts of a memory export, lines in address order
    function void make_bursts();
      longint unsigned start;
      longint unsigned first_line;
      longint unsigned last_line;
      longint unsigned address;
      int slot;
      Burst burst;
      bursts.delete();
      start = {32'd0, addr};
      first_line = start & ~64'd63;
      last_line = (start + 64 * size - 1) & ~64'd63;
      for (longint unsigned line = first_line; line <= last_line; line += 64) begin
        burst = new();
        burst.wave = wave;
        burst.line = line[31:0];
        bursts.push_back(burst);
      end
      for (int i = 0; i < 64 * size; i++) begin
        if (active[i]) begin
          address = start + i;
          slot = int'((address - first_line) >> 6);
          burst = bursts[slot];
          burst.strobe[address[5:0]] = 1'b1;
          burst.data[8 * address[5:0] +: 8] = image[i];
        end
      end
      bursts_left = bursts.size();
    endfunction

    function string name();
      return $sformatf("export %0d (type %0d wave %0d fmt %0d cmask %h swz %h S %0d)", id, typ, wave, fmt,
                       cmask, swizzle, size);
    endfunction
  endclass

  // Ring read request of the bench's reader
  class RingRead;
    Export owner;
    bit pos;
    int index;
    bit probe;
    int beat;
    longint take_edge;
    longint first_valid;
    bit checked;

    function new();
      beat = 0;
      take_edge = -1;
      first_valid = -1;
    endfunction
  endclass

  // Bank write that must carry the last byte of a ring beat by its deadline
  class RingWriteCheck;
    Export owner;
    int beat;
    bit pos;
    int entry;
    int ring_entry;
    longint deadline;
    longint written;
    longint other_write;

    function new();
      written = -1;
      other_write = -1;
    endfunction
  endclass

  // AHB-Lite transfer of the bench's master
  class AhbTransfer;
    bit to_dut;
    logic [1:0] trans;
    bit write;
    logic [7:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    bit done;
    bit aborted;
    bit error;
    logic [31:0] rdata;
    int waits;
    realtime start_time;
    realtime address_end_time;
    realtime end_time;

    function new();
      to_dut = 1;
      trans = 2'b10;
      size = 3'd2;
      wdata = '0;
    endfunction
  endclass

endpackage
