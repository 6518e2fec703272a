// Scan flush testbench

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;
  localparam realtime HALF_PERIOD = 5ns;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The tester drives both clocks from one source and holds scan_en high.
  bevp dut (
    .clk      (clock),
    .cfg_clk  (clock),
    .rst_n    (1'b1),
    .cfg_rst_n(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // MAX_LENGTH, chain_length() and the flop probes, made from the chain file
  // by the flush script. Flop p of chain k is state[k * MAX_LENGTH + p - 1].
  `include "chains.svh"

  localparam int FLUSH = MAX_LENGTH + MARGIN;
  localparam int CODE_BITS = $clog2(MAX_LENGTH + 1);
  localparam int CODE_START = 3 * FLUSH;
  localparam int CODE_END = CODE_START + CODE_BITS * MAX_LENGTH;
  localparam int CYCLES = CODE_END + FLUSH;

  // Bit that enters a chain in a cycle
  //
  // Every flop inverts, so flop p (from 1 at scan_in) holds the bit that
  // entered p - 1 cycles before, inverted p times. The code loads leave
  // bit j of p in flop p, so every flop of a chain gets its own code.
  function automatic logic stimulus(int chain, int cycle);
    int load;
    int position;
    if (cycle < FLUSH) begin
      return 1'b0;
    end else if (cycle < 2 * FLUSH) begin
      return cycle == FLUSH;
    end else if (cycle < CODE_START) begin
      return cycle[0];
    end else if (cycle < CODE_END) begin
      load = (cycle - CODE_START) / MAX_LENGTH;
      position = CODE_START + (load + 1) * MAX_LENGTH - cycle;
      if (position > chain_length(chain)) begin
        return 1'b0;
      end
      return ((position >> load) & 1) ^ (position & 1);
    end
    return 1'b0;
  endfunction

  int output_errors [CHAINS];
  int state_errors [CHAINS];
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      output_errors[chain] = 0;
      state_errors[chain] = 0;
    end
    $display("Scan flush: %0d chains of up to %0d flops, %0d cycles", CHAINS, MAX_LENGTH, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Report the phase
      if (cycle == 0) $display("Scan flush: shifting zeros");
      if (cycle == FLUSH) $display("Scan flush: shifting a walking one");
      if (cycle == 2 * FLUSH) $display("Scan flush: shifting an alternating pattern");
      if (cycle >= CODE_START && cycle < CODE_END && (cycle - CODE_START) % MAX_LENGTH == 0)
        $display("Scan flush: loading position code %0d of %0d", (cycle - CODE_START) / MAX_LENGTH + 1, CODE_BITS);
      if (cycle == CODE_END) $display("Scan flush: unloading the last code");

      // Shift one bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD);

      // Compare each output with the bit that entered one chain length ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = chain_length(chain);
        if (cycle >= length - 1) begin
          expected = stimulus(chain, cycle - length + 1) ^ length[0];
          if (scan_out[chain] !== expected) begin
            output_errors[chain]++;
            if (output_errors[chain] <= 3)
              $display("Scan flush: chain%0d gives %b at cycle %0d, expected %b",
                       chain, scan_out[chain], cycle, expected);
          end
        end
      end

      // Compare every flop with its code at the end of each load
      if (cycle >= CODE_START && cycle < CODE_END && (cycle - CODE_START + 1) % MAX_LENGTH == 0) begin
        int load;
        load = (cycle - CODE_START) / MAX_LENGTH;
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 1; position <= chain_length(chain); position++) begin
            if (state[chain * MAX_LENGTH + position - 1] !== 1'((position >> load) & 1)) begin
              state_errors[chain]++;
              if (state_errors[chain] <= 3)
                $display("Scan flush: chain%0d flop %0d holds %b after code %0d, expected %b",
                         chain, position, state[chain * MAX_LENGTH + position - 1], load + 1, 1'((position >> load) & 1));
            end
          end
        end
      end
      clock = 1'b0;
    end

    // Summarize
    failed = 0;
    $display("Scan flush: chain   flops  output errors  state errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("Scan flush: chain%0d  %5d  %13d  %12d", chain, chain_length(chain),
               output_errors[chain], state_errors[chain]);
      if (output_errors[chain] || state_errors[chain]) failed++;
    end
    if (failed) begin
      $display("Scan flush: FAIL, %0d of %0d chains wrong", failed, CHAINS);
      $fatal(1);
    end
    $display("Scan flush: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
