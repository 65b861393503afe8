`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 16;
  localparam int CYCLES = 640;
  localparam int WINDOW = 128;
  localparam int LONGEST = CYCLES - WINDOW;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int expected [CHAINS];
  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  // both clocks at the 100 MHz shift rate and in phase, since no chain
  // crosses between them
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  `SCAN_DUT dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  function automatic bit follows(int out_chain, int in_chain, int delay, logic invert);
    for (int t = delay; t < CYCLES; t++)
      if (seen[out_chain][t] !== (sent[in_chain][t - delay] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int unknown_bits(int chain);
    int count = 0;
    for (int t = 0; t < CYCLES; t++)
      if ($isunknown(seen[chain][t]))
        count++;
    return count;
  endfunction

  // what a failing chain carries instead: its own data at another length or
  // polarity, or another chain's data
  function automatic string diagnose(int chain);
    for (int delay = 0; delay <= LONGEST; delay++)
      for (int invert = 0; invert < 2; invert++)
        if (follows(chain, chain, delay, invert[0]))
          return $sformatf("its own pattern after %0d flops%s", delay,
                           (invert[0] != delay[0]) ? ", with one inversion too many" : "");
    for (int other = 0; other < CHAINS; other++)
      for (int delay = 0; delay <= LONGEST; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (other != chain && follows(chain, other, delay, invert[0]))
            return $sformatf("scan_in[%0d]'s pattern after %0d flops", other, delay);
    return $sformatf("no pattern whole, %0d of %0d bits unknown", unknown_bits(chain), CYCLES);
  endfunction

  initial begin
    string lengths;
    int failed;
    int flops;

    if (!$value$plusargs("lengths=%s", lengths))
      $fatal(1, "no +lengths= file of recorded chain lengths");
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      expected[chain] = -1;
    $readmemh(lengths, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] < 1 || expected[chain] > LONGEST)
        $fatal(1, "chain %0d: recorded length %0d is outside 1 to %0d", chain, expected[chain], LONGEST);
      flops += expected[chain];
      for (int t = 0; t < CYCLES; t++)
        sent[chain][t] = $urandom_range(1);
    end

    // new scan data after each falling edge, the outputs seen 1 ns later
    for (int t = 0; t < CYCLES; t++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][t];
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][t] = scan_out[chain];
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (follows(chain, chain, expected[chain], expected[chain][0])) begin
        $display("chain %3d: %3d flops, pattern intact", chain, expected[chain]);
      end else begin
        $error("chain %0d: recorded with %0d flops, but scan_out[%0d] carries %s",
               chain, expected[chain], chain, diagnose(chain));
        failed++;
      end
    end

    if (failed)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, flops);
    $finish;
  end

endmodule
