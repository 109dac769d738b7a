`timescale 1ps/1ps

module clock_gate_tb;

  logic clock = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  wire  gated_clock;

  ICGx1_ASAP7_75t_R gate (
    .GCLK (gated_clock),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clock)
  );

  always #500 clock = ~clock;

  // reference latch, open while the clock is low
  logic latched = 1'b0;

  always @(clock or enable or test_enable)
    if (!clock)
      latched = enable | test_enable;

  // Inputs change on a 10 ps grid offset by 3 ps and samples fall on a 50 ps grid offset
  // by 25 ps, so neither meets the other or a clock edge.
  int seed = 5;

  initial begin
    #3;
    repeat (4000) begin
      #(10 * ($random(seed) & 31) + 10);
      if ((($random(seed) >> 9) & 7) == 0)
        test_enable = (($random(seed) >> 9) & 3) == 0;
      else
        enable = ($random(seed) >> 9) & 1;
    end
  end

  int  mismatches = 0;
  int  glitches = 0;
  int  passed = 0;
  int  blocked = 0;
  time clock_changed = 0;

  always @(clock)
    clock_changed = $time;

  always @(gated_clock)
    if ($time != clock_changed && $time > 0)
      glitches++;

  always @(posedge clock) begin
    #1;
    if (gated_clock === 1'b1)
      passed++;
    else
      blocked++;
  end

  initial begin
    #25;
    forever begin
      if (gated_clock !== (clock & latched))
        mismatches++;
      #50;
    end
  end

  initial begin
    #2_000_000;
    if (mismatches == 0 && glitches == 0 && passed > 100 && blocked > 100)
      $display("pass  clock gate model: %0d clock edges passed and %0d blocked, no glitch, no mismatch", passed, blocked);
    else
      $display("FAIL  clock gate model: %0d mismatches, %0d glitches, %0d edges passed, %0d blocked",
               mismatches, glitches, passed, blocked);
    $finish;
  end

endmodule
