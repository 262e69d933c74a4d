// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real TESTER_PERIOD_NS = 10.0;
  localparam int CHAINS = 16;
  localparam int TAIL_CYCLES = 64;

  `include "scid_ports.svh"

  scid dut (.*);

  // Read the chain lengths and inversions that the netlist trace found
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int file;
    int chain;
    int length;
    int inversion;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d", chain, length, inversion) != 3 || chain != index) begin
        $fatal(1, "scan: %s has no line for chain %0d", path, index);
      end
      lengths[index] = length;
      inverted[index] = inversion[0];
      if (length > longest) begin
        longest = length;
      end
    end
    $fclose(file);
  end

  // Run both clock ports on the tester clock
  initial begin
    #(TESTER_PERIOD_NS / 2.0);
    forever begin
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #(TESTER_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      axi_clk = 1'b0;
      #(TESTER_PERIOD_NS / 2.0);
    end
  end

  // Shift a pseudo-random pattern into every chain
  // Each chain gets its own 32-bit LFSR, so a chain that reads its
  // neighbour's input shows up as a mismatch.
  bit [31:0] lfsr [CHAINS];
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];
  int cycles;

  initial begin
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end
    #0;
    cycles = longest + TAIL_CYCLES;
    $display("scan: shifting %0d cycles at %0.1f ns, longest chain %0d", cycles, TESTER_PERIOD_NS, longest);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        pattern[chain].push_back(lfsr[chain][0]);
      end
      @(posedge core_clk);
      #(TESTER_PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
      end
      @(negedge core_clk);
    end
    judge();
    $finish;
  end

  // Say whether a chain shows the pattern with a given latency and inversion
  function automatic bit shifts(int chain, int latency, bit inversion);
    for (int cycle = latency - 1; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - latency + 1] ^ inversion)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Compare every chain with its trace
  task automatic judge();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > 0 && shifts(chain, lengths[chain], inverted[chain])) begin
        $display("scan: chain %0d shifts through %0d flip-flops%s", chain, lengths[chain],
                 inverted[chain] ? ", inverted" : "");
        continue;
      end
      failures++;
      begin
        int found = 0;
        for (int latency = 1; latency <= cycles - TAIL_CYCLES && found == 0; latency++) begin
          if (shifts(chain, latency, 1'b0) || shifts(chain, latency, 1'b1)) begin
            found = latency;
          end
        end
        if (found > 0) begin
          $error("scan: chain %0d shifts through %0d cycles, where the netlist has %0d flip-flops",
                 chain, found, lengths[chain]);
        end else begin
          $error("scan: chain %0d does not shift the pattern to scan_out[%0d]", chain, chain);
        end
      end
    end
    $display("FIGURE scan_chains_failing %0d", failures);
    if (failures == 0) begin
      $display("SCAN PASS: all %0d chains shift", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains do not shift", failures, CHAINS);
    end
  endtask

endmodule
