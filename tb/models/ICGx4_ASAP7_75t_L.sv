// ICGx4_ASAP7_75t_L simulation model

module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

  // Check the gate against its enable and the idle window
  logic enable_alone;
  bit   open_reported = 1'b0;
  bit   idle_reported = 1'b0;

  always_latch begin
    if (!CLK) begin
      enable_alone = ENA;
    end
  end

  initial begin
    scid_idle_pkg::gates++;
  end

  always @(posedge CLK) begin
    if (enable_latch === 1'b1 && scid_idle_pkg::func_mode) begin
      scid_idle_pkg::activity();
      if (enable_alone !== 1'b1) begin
        scid_idle_pkg::fault($sformatf("%m"), "passes a clock with its enable low", !open_reported);
        open_reported = 1'b1;
      end else if (scid_idle_pkg::window) begin
        scid_idle_pkg::fault($sformatf("%m"), "passes a clock while the block is idle", !idle_reported);
        idle_reported = 1'b1;
      end
    end
  end

endmodule
