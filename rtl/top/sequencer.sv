module sequencer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        arm,
  input  logic [1:0]  last_step,
  input  logic        restart,

  input  logic        valid,
  input  logic [3:0]  step_match_0,
  input  logic [3:0]  step_match_1,
  input  logic [6:0]  index,
  input  logic [15:0] codeword,
  input  logic        raw,

  output logic        strobe,
  output logic [15:0] stamp,
  output logic [6:0]  block,
  output logic        cause_raw
);

  logic [1:0] step;
  logic [1:0] current;
  logic [1:0] step_next;
  logic       hit_0;
  logic       hit_1;
  logic       complete_0;
  logic       complete_1;
  logic       final_step;
  logic       final_next;
  logic       hold_1;
  logic       advance_1;
  logic       complete;

  // a beat that meets a changed SEQUENCE value starts from step 0
  assign current = restart ? 2'd0 : step;

  // position 0 from the current step
  assign step_next = current + 2'd1;
  assign final_step = current >= last_step;
  assign final_next = step_next >= last_step;
  assign hit_0 = valid & step_match_0[current];
  assign complete_0 = hit_0 & final_step;

  // position 1 from each step that position 0 can leave, chosen once position 0 is known
  assign hold_1 = valid & step_match_1[current];
  assign advance_1 = valid & step_match_1[step_next];

  always_comb begin
    if (complete_0) begin
      hit_1 = valid & step_match_1[0];
      complete_1 = hit_1 & (last_step == 2'd0);
    end else if (hit_0) begin
      hit_1 = advance_1;
      complete_1 = advance_1 & final_next;
    end else begin
      hit_1 = hold_1;
      complete_1 = hold_1 & final_step;
    end
  end

  assign complete = complete_0 | complete_1;

  // step state, held at 0 while disarmed
  always_ff @(posedge clk) begin
    if (!reset_n || !arm)
      step <= 2'd0;
    else if (complete_1)
      step <= 2'd0;
    else if (complete_0)
      step <= {1'b0, hit_1};
    else if (hit_0 && hit_1)
      step <= current + 2'd2;
    else if (hit_0 || hit_1)
      step <= step_next;
    else
      step <= current;
  end

  // strobe register; a beat that completes twice reports position 0
  always_ff @(posedge clk) begin
    if (!reset_n)
      strobe <= 1'b0;
    else
      strobe <= arm & complete;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stamp <= 16'd0;
      block <= 7'd0;
      cause_raw <= 1'b0;
    end else if (arm && complete) begin
      stamp <= codeword;
      block <= complete_0 ? index : {index[6:1], 1'b1};
      cause_raw <= raw;
    end
  end

endmodule
