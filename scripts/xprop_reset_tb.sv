// Four-state reset testbench

`timescale 1ns / 1ps

module xprop_reset_tb;

  localparam real PERIOD_NS = 0.90422;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;

  `include "scid_ports.svh"

  scid dut (.*);

  // Run core_clk, and axi_clk at half its rate with aligned rising edges
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // Group the outputs
  // Handshake outputs must be known. Data and response fields only count
  // while their valid is high, and scan_out follows flip-flops that need no
  // reset, so these are listed but not judged.
  localparam int CONTROLS = 8;
  logic [CONTROLS-1:0] controls;
  string control_names [CONTROLS] = '{"llr_ready", "desc_ready", "res_valid", "axil_awready",
                                      "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid"};
  assign controls = {axil_rvalid, axil_arready, axil_bvalid, axil_wready,
                     axil_awready, res_valid, desc_ready, llr_ready};

  localparam int FIELDS = 6;
  string field_names [FIELDS] = '{"res_data", "res_status", "axil_bresp", "axil_rdata", "axil_rresp", "scan_out"};
  logic [FIELDS-1:0] field_unknown;
  assign field_unknown = {$isunknown(scan_out), $isunknown(axil_rresp), $isunknown(axil_rdata),
                          $isunknown(axil_bresp), $isunknown(res_status), $isunknown(res_data)};

  int failures = 0;
  logic [CONTROLS-1:0] reported = '0;
  logic [FIELDS-1:0] fields_seen = '0;
  bit checking = 1'b0;

  // Check the outputs in the middle of every core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (controls[index] === 1'bx || controls[index] === 1'bz) begin
          if (!reported[index]) begin
            $error("xprop: %s is unknown at %0t", control_names[index], $time);
            reported[index] = 1'b1;
            failures++;
          end
        end
      end
      fields_seen |= field_unknown;
    end
  end

  initial begin
    $display("xprop: both resets held for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES - 1) @(negedge core_clk);

    // Judge the last cycle of reset, then release both resets together
    checking = 1'b1;
    @(negedge core_clk);
    while (axi_clk) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("xprop: both resets released at %0t", $time);
    repeat (CHECK_CYCLES) @(negedge core_clk);

    // Report
    for (int index = 0; index < CONTROLS; index++) begin
      $display("xprop: %s is %b after reset", control_names[index], controls[index]);
    end
    for (int index = 0; index < FIELDS; index++) begin
      if (fields_seen[index]) begin
        $display("xprop: note: %s was unknown after reset, which is not judged", field_names[index]);
      end
    end
    $display("FIGURE xprop_unknown_control_outputs %0d", $countones(reported));
    if (failures == 0) begin
      $display("XPROP PASS: all %0d control outputs known through %0d cycles after reset", CONTROLS, CHECK_CYCLES);
    end else begin
      $display("XPROP FAIL: %0d of %0d control outputs unknown after reset", $countones(reported), CONTROLS);
    end
    $finish;
  end

endmodule
