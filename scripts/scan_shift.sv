// Scan shift through every chain of a stitched netlist, at 100 MHz
module tl1_scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT

  always #5 clk = !clk;

  // The stream has five segments as long as the longest chain: zeros, ones,
  // random bits, 0011 repeated and random bits again. A chain of length L
  // returns bit t at scan_out L cycles after it went in, complemented where
  // the chain has an odd count of inversions (every SDFH flop inverts).
  int longest = 0;
  int shifts = 0;
  int seed = 1;
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int compared [CHAINS];
  logic [CHAINS-1:0] stream [];
  int failed = 0;
  int flops = 0;

  function automatic logic [CHAINS-1:0] stream_bits(int shift);
    logic [CHAINS-1:0] value;
    case (shift / longest)
      0: value = '0;
      1: value = '1;
      3: value = ((shift / 2) % 2) ? '1 : '0;
      default: begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          value[chain] = 1'($urandom);
        end
      end
    endcase
    return value;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      compared[chain] = 0;
    end
    shifts = 5 * longest;
    stream = new[shifts];
    for (int shift = 0; shift < shifts; shift++) begin
      stream[shift] = stream_bits(shift);
    end
    $display("SCAN %s: %0d chains, the longest %0d flops, %0d shifts", `SCAN_LEVEL, CHAINS, longest, shifts);

    // Drive on the falling edge and compare what the last rising edge shifted out.
    for (int shift = 0; shift <= shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[shift - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain])) begin
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = shift;
            end
            mismatches[chain]++;
          end
        end
      end
      if (shift < shifts) begin
        scan_in = stream[shift];
      end
    end

    begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        flops += CHAIN_LENGTH[chain];
        if (mismatches[chain] != 0) begin
          failed++;
          $display("SCAN chain %0d (%0d flops): %0d of %0d bits wrong, the first at shift %0d", chain,
                   CHAIN_LENGTH[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
        end
      end
      if (failed == 0) begin
        $display("SCAN PASS: %s, %0d chains, %0d flops, every bit of four patterns back at scan_out",
                 `SCAN_LEVEL, CHAINS, flops);
      end else begin
        $display("SCAN FAIL: %s, %0d of %0d chains wrong", `SCAN_LEVEL, failed, CHAINS);
      end
    end
    $finish;
  end

  // watchdog
  initial begin
    wait (shifts > 0);
    #(10.0 * (shifts + 100));
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
