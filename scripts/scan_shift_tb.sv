`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int SHOWN = 5;            // mismatches printed per chain

  // TESTER CLOCK
  // Both clock pins take the one 40 ns source of shift mode.
  logic test_clock = 1'b1;
  always #20 test_clock = !test_clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  sla dut (
    .clk(test_clock),
    .reg_clk(test_clock),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bus_req_valid(1'b0),
    .bus_req_cmd('0),
    .bus_req_data('0),
    .bus_req_ecc('0),
    .core0_upd_ready(1'b0),
    .core1_upd_ready(1'b0),
    .core2_upd_ready(1'b0),
    .core3_upd_ready(1'b0),
    .core0_lk_valid(1'b0),
    .core1_lk_valid(1'b0),
    .core2_lk_valid(1'b0),
    .core3_lk_valid(1'b0),
    .core0_lk_unlock(1'b0),
    .core1_lk_unlock(1'b0),
    .core2_lk_unlock(1'b0),
    .core3_lk_unlock(1'b0),
    .core0_lk_addr('0),
    .core1_lk_addr('0),
    .core2_lk_addr('0),
    .core3_lk_addr('0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0)
  );

  // CHAIN LENGTHS AND PATTERN
  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int seed;
    int longest;
    bit expected;
    bit failed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan_shift_tb: +length%0d is missing", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) invert[chain] = 1'b0;
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b) ^ ((chain + 1) * 32'hc2b2_ae35);
    end

    // SHIFT
    // Each bit goes in at a falling edge and is captured at the next rising edge, so the bit sent at
    // falling edge n is at scan_out from falling edge n + length on.
    for (int cycle = 0; cycle < 2 * longest + 16; cycle++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain].pop_front() ^ invert[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] != expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOWN) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    // RESULT
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d compared %0d mismatches %0d unknown %0d", chain, length[chain],
               compared[chain], mismatches[chain], unknown[chain]);
      failed |= mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] < length[chain];
    end
    $display("SCAN SHIFT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
