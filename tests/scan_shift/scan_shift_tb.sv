`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int PATTERN_BITS = 96;

  logic                   clk_core = 1'b0;
  logic                   clk_noc = 1'b0;
  logic                   rst_core_n = 1'b1;
  logic                   rst_noc_n = 1'b1;
  logic                   scan_en = 1'b1;
  logic                   scan_mode = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  // Functional ports stay open, since with scan_en high no flop loads its functional input.
  range_partitioner dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_noc    (clk_noc),
    .rst_noc_n  (rst_noc_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [PATTERN_BITS-1:0] pattern [CHAIN_COUNT];
  int                      errors [CHAIN_COUNT];
  int                      checked [CHAIN_COUNT];

  // Shift one clock's chains with only that clock running, so that a flop on the other clock stops its chain.
  task automatic shift_chains(input bit on_noc);
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_on_noc(chain) == on_noc && chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (chain_on_noc(chain) == on_noc) begin
          scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
        end
      end
      #(SHIFT_PERIOD / 2);
      if (on_noc) clk_noc = 1'b1;
      else clk_core = 1'b1;
      #(SHIFT_PERIOD / 2);
      if (on_noc) clk_noc = 1'b0;
      else clk_core = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int bit_index = cycle - chain_length(chain) + 1;
        logic expected;
        if (chain_on_noc(chain) == on_noc && bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ 1'(chain_inverts(chain));
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("mismatch  chain %0d bit %0d: scan_out %b, expected %b", chain, bit_index, scan_out[chain], expected);
            end
          end
        end
      end
    end
  endtask

  initial begin
    int failed;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int index = 0; index < PATTERN_BITS; index += 32) begin
        pattern[chain][index +: 32] = $urandom;
      end
      errors[chain] = 0;
      checked[chain] = 0;
    end
    shift_chains(1'b0);
    shift_chains(1'b1);
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d  %-8s %6d flops  %0d bits checked, %0d wrong", chain, chain_on_noc(chain) ? "clk_noc" : "clk_core",
               chain_length(chain), checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS  %0d chains", CHAIN_COUNT);
      $finish;
    end
    $display("SCAN FAIL  %0d of %0d chains", failed, CHAIN_COUNT);
    $fatal(1);
  end

endmodule
