// ---------------------------------------------------------------
// scan_shift_tb.v  Random pattern shifted through every scan chain
// ---------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam CHAINS      = `SCAN_CHAINS;
  localparam MAX_CYCLES  = 8192;
  localparam EXTRA       = 96;
  localparam HALF_PERIOD = 5.0;

  reg                  clock;
  reg  [CHAINS-1:0]    scan_in;
  wire [CHAINS-1:0]    scan_out;

  // Expected chain: bit 16 inverted, bits 15:0 length
  reg  [31:0]          expected [0:CHAINS-1];
  reg  [MAX_CYCLES-1:0] sent    [0:CHAINS-1];
  integer              known_at   [0:CHAINS-1];
  integer              mismatches [0:CHAINS-1];
  integer              early      [0:CHAINS-1];

  integer              chain;
  integer              cycle;
  integer              edges;
  integer              length;
  integer              longest;
  integer              seed;
  integer              failed;
  reg                  want;

  // Inputs other than clocks and scan float: with scan_en high every
  // flop takes SI, whatever D is.
  `SCAN_TOP dut (
    .clk      (clock),
`ifdef SCAN_REGISTER_CLOCK
    .`SCAN_REGISTER_CLOCK (clock),
`endif
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    $readmemh("scan_expect.mem", expected);
    seed    = `SCAN_SEED;
    longest = 0;
    failed  = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (expected[chain] === 32'bx) begin
        $display("SCAN FAIL no expectation for chain %0d", chain);
        $finish;
      end
      if (expected[chain][15:0] > longest) begin
        longest = expected[chain][15:0];
      end
      known_at[chain]   = -1;
      mismatches[chain] = 0;
      early[chain]      = 0;
    end
    if (longest + EXTRA > MAX_CYCLES) begin
      $display("SCAN FAIL chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end

    // Clock low from X, so that clock gates open under scan_en
    clock   = 1'b0;
    scan_in = {CHAINS{1'b0}};
    #(HALF_PERIOD);

    // Shift
    for (cycle = 0; cycle < longest + EXTRA; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain]     = $random(seed);
        sent[chain][cycle] = scan_in[chain];
      end
      #(HALF_PERIOD);
      clock = 1'b1;
      #(HALF_PERIOD);
      clock = 1'b0;
      edges = cycle + 1;

      // Output after this edge: unknown until the first bit has
      // passed every flop, then the input delayed by the length
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = expected[chain][15:0];
        if (known_at[chain] < 0 && scan_out[chain] !== 1'bx) begin
          known_at[chain] = edges;
        end
        if (edges < length) begin
          if (scan_out[chain] !== 1'bx) begin
            early[chain] = early[chain] + 1;
          end
        end else begin
          want = sent[chain][edges - length] ^ expected[chain][16];
          if (scan_out[chain] !== want) begin
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
    end

    // Results
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("SCAN chain %0d length %0d known_at %0d inverted %0d mismatches %0d early %0d",
               chain, expected[chain][15:0], known_at[chain], expected[chain][16],
               mismatches[chain], early[chain]);
      if (mismatches[chain] != 0 || early[chain] != 0 || known_at[chain] != expected[chain][15:0]) begin
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", failed);
    end
    $finish;
  end

endmodule
