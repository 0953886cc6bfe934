// Channel context, page layout and stream arithmetic

// Context vector: state words 0 to 9, word 10, word 11
typedef logic [767:0] context_t;

typedef struct {
  logic [31:0] epoch;
  int          sequence_number;
  int          written;
  int          due;
  int          offset;
  bit          discont;
  int          overruns;
  logic [31:0] due_mask;
} header_t;

typedef struct {
  logic [15:0] epoch;
  int          prn;
  bit          weight_mode;
  bit          l1_overflow;
  bit          l2_overflow;
  bit          disabled;
  bit          valid;
  logic [31:0] carrier_phase [2];
  logic [31:0] code_phase [2];
  logic [11:0] x1a [2];
  logic [11:0] a [2];
  logic [31:0] l2_carrier_rate;
  logic [31:0] l2_code_rate;
  logic [15:0] prompt_i [2];
  logic [15:0] prompt_q [2];
} record_t;

localparam int CTX_L1_PHASE     = 0;
localparam int CTX_L2_PHASE     = 32;
localparam int CTX_L1_CODE      = 64;
localparam int CTX_L2_CODE      = 96;
localparam int CTX_L1_GEN       = 128;
localparam int CTX_L2_GEN       = 208;
localparam int CTX_SUMS         = 288;
localparam int CTX_INTEGRATORS  = 396;
localparam int CTX_WINDOW_COUNT = 612;
localparam int CTX_L1_OVERFLOW  = 617;
localparam int CTX_L2_OVERFLOW  = 618;
localparam int CTX_DUMP_PENDING = 619;
localparam int CTX_PRN          = 620;
localparam int CTX_L1_CHIPS     = 626;
localparam int CTX_L2_CHIPS     = 630;
localparam int CTX_STARTED      = 634;
localparam int CTX_L1_RATE      = 640;
localparam int CTX_L1_CODE_RATE = 672;
localparam int CTX_WEIGHT_MODE  = 703;
localparam int CTX_L2_RATE      = 704;
localparam int CTX_L2_CODE_RATE = 736;

// Generator state fields
localparam int GEN_X1A = 0;
localparam int GEN_X1B = 12;
localparam int GEN_X2A = 24;
localparam int GEN_X2B = 36;
localparam int GEN_A   = 48;
localparam int GEN_C   = 61;

// Static methods keep this arithmetic out of the run's process, which Verilator would otherwise inline
class gouda_ref;

  static function logic [79:0] field_mask(int width);
    return (80'(1) << width) - 80'(1);
  endfunction

  static function context_t ctx_put(context_t ctx, int lsb, int width, logic [79:0] value);
    context_t mask = context_t'(field_mask(width)) << lsb;
    return (ctx & ~mask) | ((context_t'(value) << lsb) & mask);
  endfunction

  static function logic [79:0] ctx_get(context_t ctx, int lsb, int width);
    return 80'(ctx >> lsb) & field_mask(width);
  endfunction

  // Context as the 24 SPI words of its address block
  static function logic [31:0] ctx_word(context_t ctx, int index);
    return 32'(ctx >> (32 * index));
  endfunction

  // Generator at the start of its cycles, with chosen cycle counts
  static function logic [79:0] generator_state(int a, int c);
    logic [79:0] state = '0;
    state[GEN_X1A +: 12] = X1A_INIT;
    state[GEN_X1B +: 12] = X1B_INIT;
    state[GEN_X2A +: 12] = X2A_INIT;
    state[GEN_X2B +: 12] = X2B_INIT;
    state[GEN_A +: 12] = 12'(a);
    state[GEN_C +: 12] = 12'(c);
    return state;
  endfunction

  // Bench context of a channel: odd carrier rates, code rates near four samples a chip
  static function context_t ctx_default(int ch);
    context_t ctx = '0;
    ctx = ctx_put(ctx, CTX_L1_PHASE, 32, 32'h1234_5679 + 32'(ch) * 32'h0F0F_1003);
    ctx = ctx_put(ctx, CTX_L2_PHASE, 32, 32'h8765_4321 + 32'(ch) * 32'h0301_7005);
    ctx = ctx_put(ctx, CTX_L1_CODE, 32, 32'h4000_0000 + 32'(ch) * 32'h0B00_0001);
    ctx = ctx_put(ctx, CTX_L2_CODE, 32, 32'hC000_0000 - 32'(ch) * 32'h0700_0003);
    ctx = ctx_put(ctx, CTX_L1_GEN, 80, generator_state(7 * ch, 3 * ch));
    ctx = ctx_put(ctx, CTX_L2_GEN, 80, generator_state(5 * ch, 11 * ch));
    ctx = ctx_put(ctx, CTX_WINDOW_COUNT, 5, 80'(ch % 20));
    ctx = ctx_put(ctx, CTX_PRN, 6, 80'(ch + 1));
    ctx = ctx_put(ctx, CTX_L1_RATE, 32, 32'h0A3D_70A5 + 32'(ch) * 32'h0000_2B16);
    ctx = ctx_put(ctx, CTX_L1_CODE_RATE, 31, 31'h4000_0000 + 31'(ch) * 31'h0000_0125);
    ctx = ctx_put(ctx, CTX_WEIGHT_MODE, 1, 80'(ch % 2));
    ctx = ctx_put(ctx, CTX_L2_RATE, 32, 32'h07F1_2B47 + 32'(ch) * 32'h0000_01D2);
    ctx = ctx_put(ctx, CTX_L2_CODE_RATE, 31, 31'h4000_0000 - 31'(ch) * 31'h0000_00E3);
    return ctx;
  endfunction

  // Inverse of an odd number modulo 2^32
  static function logic [31:0] odd_inverse(logic [31:0] value);
    logic [31:0] inverse = value;
    for (int i = 0; i < 5; i++)
      inverse = inverse * (32'd2 - value * inverse);
    return inverse;
  endfunction

  // Samples a carrier NCO has advanced between two phases
  static function logic [31:0] samples_between(logic [31:0] from_phase, logic [31:0] to_phase, logic [31:0] rate);
    return (to_phase - from_phase) * odd_inverse(rate);
  endfunction

  // Code NCO after n samples, and the generator steps it made
  static function logic [31:0] code_phase_after(logic [31:0] phase, logic [30:0] rate, longint n);
    return 32'(longint'(phase) + n * longint'(rate));
  endfunction

  static function longint code_steps_after(logic [31:0] phase, logic [30:0] rate, longint n);
    return (longint'(phase) + n * longint'(rate)) >>> 32;
  endfunction

  // X1A and its cycle count a after a number of steps; X1A alone is a counter of 3750 cycles of 4092 chips
  static function logic [11:0] x1a_shift(logic [11:0] x1a);
    return {x1a[10:0], x1a[5] ^ x1a[7] ^ x1a[10] ^ x1a[11]};
  endfunction

  static function logic [23:0] x1a_after(logic [11:0] state, logic [11:0] a, longint steps);
    logic [11:0] x1a = state;
    logic [11:0] count = a;
    logic [11:0] last = X1A_INIT;
    for (int i = 0; i < 4091; i++)
      last = x1a_shift(last);
    for (longint i = 0; i < steps % (64'd3750 * 64'd4092); i++) begin
      if (x1a == last) begin
        x1a = X1A_INIT;
        count = (count == 12'd3749) ? 12'd0 : count + 12'd1;
      end else begin
        x1a = x1a_shift(x1a);
      end
    end
    return {count, x1a};
  endfunction

  static function int popcount(logic [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  static function header_t header_decode(logic [31:0] words[]);
    header_t header;
    header.epoch = words[0];
    header.sequence_number = int'(words[1][7:0]);
    header.written = int'(words[1][15:8]);
    header.due = int'(words[1][23:16]);
    header.offset = int'(words[2][8:0]);
    header.discont = words[3][0];
    header.overruns = int'(words[3][31:16]);
    header.due_mask = words[4];
    return header;
  endfunction

  static function record_t record_decode(logic [31:0] words[], int ch);
    record_t record;
    int first = HEADER_WORDS + RECORD_WORDS * ch;
    record.epoch = words[first][15:0];
    record.prn = int'(words[first][21:16]);
    record.weight_mode = words[first][27];
    record.l1_overflow = words[first][28];
    record.l2_overflow = words[first][29];
    record.disabled = words[first][30];
    record.valid = words[first][31];
    record.carrier_phase[0] = words[first + 1];
    record.carrier_phase[1] = words[first + 2];
    record.code_phase[0] = words[first + 3];
    record.code_phase[1] = words[first + 4];
    record.x1a[0] = words[first + 5][11:0];
    record.a[0] = words[first + 5][27:16];
    record.x1a[1] = words[first + 6][11:0];
    record.a[1] = words[first + 6][27:16];
    record.l2_carrier_rate = words[first + 7];
    record.l2_code_rate = words[first + 8];
    record.prompt_i[1] = words[first + 9][31:16];
    record.prompt_q[1] = words[first + 9][15:0];
    record.prompt_i[0] = words[first + 10][31:16];
    record.prompt_q[0] = words[first + 10][15:0];
    return record;
  endfunction

  // Header fields against the due set
  static function string header_problems(header_t header, logic [31:0] expected_mask);
    string problems = "";
    int expected_due = popcount(expected_mask);
    if (header.due_mask !== expected_mask)
      problems = {problems, $sformatf(" due mask %08h, expected %08h;", header.due_mask, expected_mask)};
    if (header.due != expected_due || header.written != expected_due)
      problems = {problems, $sformatf(" %0d records written of %0d due, expected %0d of %0d;",
                                      header.written, header.due, expected_due, expected_due)};
    return problems;
  endfunction

  // Record fields that follow from the channel's setup
  static function string record_basic_problems(record_t record, context_t ctx, logic [31:0] epoch);
    string problems = "";
    if (!record.valid)
      problems = {problems, " not valid;"};
    if (record.epoch !== epoch[15:0])
      problems = {problems, $sformatf(" epoch %0d, expected %0d;", record.epoch, epoch[15:0])};
    if (record.prn != int'(ctx_get(ctx, CTX_PRN, 6)))
      problems = {problems, $sformatf(" PRN %0d, expected %0d;", record.prn, ctx_get(ctx, CTX_PRN, 6))};
    if (record.weight_mode !== ctx[CTX_WEIGHT_MODE])
      problems = {problems, $sformatf(" weight mode %0d;", record.weight_mode)};
    return problems;
  endfunction

  // Samples a stored context has run since another, -1 where its phase is not whole frames away
  static function longint ctx_samples(context_t from, context_t seen);
    logic [31:0] samples = samples_between(ctx_get(from, CTX_L1_PHASE, 32), ctx_get(seen, CTX_L1_PHASE, 32),
                                           ctx_get(from, CTX_L1_RATE, 32));
    if (samples % FRAME_SAMPLES != 0 || samples > 32'd1_000_000)
      return -1;
    return longint'(samples);
  endfunction

  // A stored context must be one whole state: every field advanced by the same number of samples
  static function string ctx_whole_problems(context_t from, context_t seen, longint n);
    string problems = "";
    if (n < 0)
      return $sformatf(" L1 carrier phase %08h is not whole frames from %08h;",
                       ctx_get(seen, CTX_L1_PHASE, 32), ctx_get(from, CTX_L1_PHASE, 32));
    if (ctx_get(seen, CTX_L2_PHASE, 32) !== 80'(32'(ctx_get(from, CTX_L2_PHASE, 32) + 32'(n) * ctx_get(from, CTX_L2_RATE, 32))))
      problems = {problems, $sformatf(" L2 carrier phase %08h disagrees with %0d samples;", ctx_get(seen, CTX_L2_PHASE, 32), n)};
    for (int band = 0; band < 2; band++) begin
      int code_field = band == 0 ? CTX_L1_CODE : CTX_L2_CODE;
      int rate_field = band == 0 ? CTX_L1_CODE_RATE : CTX_L2_CODE_RATE;
      int gen_field = band == 0 ? CTX_L1_GEN : CTX_L2_GEN;
      longint steps = code_steps_after(ctx_get(from, code_field, 32), ctx_get(from, rate_field, 31), n);
      logic [23:0] x1a = x1a_after(ctx_get(from, gen_field + GEN_X1A, 12), ctx_get(from, gen_field + GEN_A, 12), steps);
      if (ctx_get(seen, code_field, 32) !== 80'(code_phase_after(ctx_get(from, code_field, 32), ctx_get(from, rate_field, 31), n)))
        problems = {problems, $sformatf(" L%0d code phase %08h disagrees with %0d samples;", band + 1, ctx_get(seen, code_field, 32), n)};
      if ({12'(ctx_get(seen, gen_field + GEN_A, 12)), 12'(ctx_get(seen, gen_field + GEN_X1A, 12))} !== x1a)
        problems = {problems, $sformatf(" L%0d X1A %03h a %0d, expected %03h a %0d after %0d chips;", band + 1,
                                        ctx_get(seen, gen_field + GEN_X1A, 12), ctx_get(seen, gen_field + GEN_A, 12),
                                        x1a[11:0], x1a[23:12], steps)};
      if (band == 1 && ctx_get(seen, CTX_WINDOW_COUNT, 5) !== 80'((longint'(ctx_get(from, CTX_WINDOW_COUNT, 5)) + steps) % 20))
        problems = {problems, $sformatf(" window counter %0d, expected %0d after %0d L2 chips;", ctx_get(seen, CTX_WINDOW_COUNT, 5),
                                        (longint'(ctx_get(from, CTX_WINDOW_COUNT, 5)) + steps) % 20, steps)};
    end
    if (ctx_get(seen, CTX_PRN, 6) !== ctx_get(from, CTX_PRN, 6))
      problems = {problems, $sformatf(" PRN %0d, expected %0d;", ctx_get(seen, CTX_PRN, 6), ctx_get(from, CTX_PRN, 6))};
    if (seen[767:640] !== from[767:640])
      problems = {problems, $sformatf(" control words %032h, expected %032h;", seen[767:640], from[767:640])};
    return problems;
  endfunction

endclass
