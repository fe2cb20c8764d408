// ---------------------------------------------------------------
// llr_tb_code.svh  Bench report, random source and RS(272,257) code
// ---------------------------------------------------------------

// Outcome of a codeword at the decoder
localparam int OUTCOME_CLEAN     = 0;
localparam int OUTCOME_CORRECTED = 1;
localparam int OUTCOME_FAILED    = 2;

// Link states in the control symbol
localparam int LINK_INIT      = 0;
localparam int LINK_INIT_DONE = 1;
localparam int LINK_UP        = 2;

// Code sizes
localparam int SYMBOLS         = 272;
localparam int INFO_SYMBOLS    = 257;
localparam int PARITY_SYMBOLS  = 15;

// Receive path timing from the specification, derived from CHIEN_POSITIONS
`include "llr_params.vh"
localparam int CHIEN_CYCLES      = (SYMBOLS + CHIEN_POSITIONS - 1) / CHIEN_POSITIONS;
localparam int CODEWORD_INTERVAL = CHIEN_CYCLES > 17 ? CHIEN_CYCLES : 17;
localparam int ACCEPT_OFFSET     = 40 + CHIEN_CYCLES;

// Latency limits, in cycles
localparam int FEC_LATENCY_LIMIT    = 44;
localparam int REPLAY_LATENCY_LIMIT = 5;

// Peer hold after its restart, before the link's own latency
localparam int RESTART_HOLD = 300;

// PCS and channel latency each way at the longest link round trip
// supported at line rate on one VL
localparam int LONG_LINK_LATENCY = 109;

// ---------------------------------------------------------------
// Error report shared by every model
// ---------------------------------------------------------------
class llr_tb_report;
  int errors;
  int printed;
  longint cycle;

  function new();
    errors  = 0;
    printed = 0;
    cycle   = 0;
  endfunction

  function void error(string text);
    errors++;
    if (printed < 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      printed++;
    end
  endfunction

  // Always printed: the reason a run stops
  function void fatal(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction
endclass

// ---------------------------------------------------------------
// Random source, own generator so that runs repeat in every simulator
// ---------------------------------------------------------------
class llr_tb_random;
  bit [63:0] state;

  function new(longint seed);
    state = 64'h9E3779B97F4A7C15 ^ 64'(seed) * 64'hBF58476D1CE4E5B9;
    if (state == 0)
      state = 1;
    void'(next());
    void'(next());
  endfunction

  function bit [63:0] next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // Uniform value in 0..limit-1
  function int below(int limit);
    bit [63:0] value;
    if (limit <= 1)
      return 0;
    value = next();
    return int'(value[62:32] % 31'(limit));
  endfunction

  function bit percent(int chance);
    return below(100) < chance;
  endfunction

  function int range(int low, int high);
    return low + below(high - low + 1);
  endfunction
endclass

// ---------------------------------------------------------------
// GF(2^10) arithmetic, encoder and flit contents
// ---------------------------------------------------------------
class llr_rs_code;
  int exp_table[2046];
  int log_table[1024];
  int generator[16];

  function new();
    int value;
    value = 1;
    for (int i = 0; i < 1023; i++) begin
      exp_table[i]        = value;
      exp_table[i + 1023] = value;
      log_table[value]    = i;
      value = value << 1;
      if (value & 'h400)
        value = value ^ 'h409;
    end
    log_table[0] = 0;

    // g(x) = prod (x + alpha^i), i = 0..14, monic
    for (int j = 0; j < 16; j++)
      generator[j] = 0;
    generator[0] = 1;
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      for (int j = 15; j > 0; j--)
        generator[j] = generator[j - 1] ^ multiply(generator[j], exp_table[i]);
      generator[0] = multiply(generator[0], exp_table[i]);
    end
  endfunction

  function int multiply(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  // Symbols 257..271 from symbols 0..256; index i is the coefficient of x^(271-i)
  function void encode(ref int symbols[SYMBOLS]);
    int remainder[PARITY_SYMBOLS];
    int feedback;
    for (int j = 0; j < PARITY_SYMBOLS; j++)
      remainder[j] = 0;
    for (int i = 0; i < INFO_SYMBOLS; i++) begin
      feedback = symbols[i] ^ remainder[PARITY_SYMBOLS - 1];
      for (int j = PARITY_SYMBOLS - 1; j > 0; j--)
        remainder[j] = remainder[j - 1] ^ multiply(feedback, generator[j]);
      remainder[0] = multiply(feedback, generator[0]);
    end
    for (int j = 0; j < PARITY_SYMBOLS; j++)
      symbols[INFO_SYMBOLS + PARITY_SYMBOLS - 1 - j] = remainder[j];
  endfunction

  // Syndrome S_j = r(alpha^j)
  function int syndrome(ref int symbols[SYMBOLS], input int j);
    int value;
    value = 0;
    for (int i = 0; i < SYMBOLS; i++)
      value = multiply(value, exp_table[j]) ^ symbols[i];
    return value;
  endfunction

  function void unpack(input logic [159:0] groups[17], ref int symbols[SYMBOLS]);
    for (int c = 0; c < 17; c++)
      for (int k = 0; k < 16; k++)
        symbols[16 * c + k] = int'(groups[c][10 * k +: 10]);
  endfunction

  function void pack(ref int symbols[SYMBOLS], ref logic [159:0] groups[17]);
    for (int c = 0; c < 17; c++)
      for (int k = 0; k < 16; k++)
        groups[c][10 * k +: 10] = 10'(symbols[16 * c + k]);
  endfunction

  // Flit contents: index, port, lane and direction in the low bits, a hash above
  function logic [127:0] flit(int direction, int port, int lane, int index);
    bit [63:0] mix;
    bit [63:0] high;
    mix  = {32'(index), 8'(port), 8'(lane), 8'(direction), 8'h5A};
    mix  = mix ^ (mix >> 31);
    mix  = mix * 64'hBF58476D1CE4E5B9;
    mix  = mix ^ (mix >> 29);
    high = mix * 64'h94D049BB133111EB;
    high = high ^ (high >> 32);
    return {high, mix[63:39], 1'(direction), 2'(lane), 4'(port), 32'(index)};
  endfunction

  function int flit_index(logic [127:0] value);
    return int'(value[31:0]);
  endfunction

  // Self test: a codeword has zero syndromes and one error makes them nonzero
  function int self_test(llr_tb_random random);
    int symbols[SYMBOLS];
    int bad;
    int position;
    bad = 0;
    for (int i = 0; i < INFO_SYMBOLS; i++)
      symbols[i] = random.below(1024);
    encode(symbols);
    for (int j = 0; j < PARITY_SYMBOLS; j++)
      if (syndrome(symbols, j) != 0)
        bad++;
    position = random.below(SYMBOLS);
    symbols[position] = symbols[position] ^ (1 + random.below(1023));
    if (syndrome(symbols, 0) == 0 && syndrome(symbols, 1) == 0)
      bad++;
    return bad;
  endfunction
endclass
