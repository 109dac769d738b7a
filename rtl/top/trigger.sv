module trigger #(
  parameter int N_CMP = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  block_valid,
  input  logic [131:0]          block_data,
  input  logic [6:0]            block_index,
  input  logic [15:0]           block_codeword,
  input  logic                  block_raw,

  input  logic                  evt_valid,
  input  logic [15:0]           evt_codeword,
  input  logic [4:0]            evt_count,
  input  logic                  evt_uncorrectable,

  input  logic                  trigger_arm,
  input  logic [N_CMP*66-1:0]   pattern,
  input  logic [N_CMP*66-1:0]   mask,
  input  logic [N_CMP-1:0]      compare_enable,
  input  logic [1:0]            sequence_last,
  input  logic [15:0]           sequence_steps,
  input  logic                  count_enable,
  input  logic                  uncorrectable_enable,
  input  logic [4:0]            count_threshold,

  output logic                  trig_strobe,
  output logic [15:0]           trig_stamp,
  output logic [6:0]            trig_block,
  output logic                  trig_cause,
  output logic                  trig_fec_strobe,
  output logic [15:0]           trig_fec_stamp,
  output logic [1:0]            trig_fec_cause,
  output logic [4:0]            trig_fec_count,

  output logic                  corrected_increment,
  output logic [4:0]            corrected_symbols,
  output logic                  uncorrectable_increment,
  output logic [15:0]           event_codeword
);

  logic [N_CMP-1:0] match_0;
  logic [N_CMP-1:0] match_1;
  logic [3:0]       select_0;
  logic [3:0]       select_1;
  logic [3:0]       step_match_0;
  logic [3:0]       step_match_1;
  logic [1:0]       beat_last_step;
  logic [17:0]      sequence_value;
  logic [17:0]      sequence_judged;
  logic             beat_restart;
  logic             beat_valid;
  logic [6:0]       beat_index;
  logic [15:0]      beat_codeword;
  logic             beat_raw;

  // comparators
  for (genvar c = 0; c < N_CMP; c++) begin : g_comparator
    comparator u_comparator (
      .enable     (compare_enable[c]),
      .pattern    (pattern[66*c +: 66]),
      .mask       (mask[66*c +: 66]),
      .block_data (block_data),
      .match      ({match_1[c], match_0[c]})
    );
  end

  // comparator of each step for both positions
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      select_0[s] = 1'b0;
      select_1[s] = 1'b0;
      for (int c = 0; c < N_CMP; c++) begin
        if (sequence_steps[4*s +: 4] == 4'(c)) begin
          select_0[s] = match_0[c];
          select_1[s] = match_1[c];
        end
      end
    end
  end

  // SEQUENCE value of the latest block beat
  assign sequence_value = {sequence_steps, sequence_last};

  always_ff @(posedge clk) begin
    if (!reset_n)
      sequence_judged <= 18'd0;
    else if (block_valid)
      sequence_judged <= sequence_value;
  end

  // one register between the block matches and the sequencer
  // The sequence length and the restart flag pass the same register as the step matches, so
  // that a beat meets both fields of one SEQUENCE value, and a beat that meets a changed value
  // is judged from step 0.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_restart <= 1'b0;
    end else begin
      beat_valid <= block_valid;
      beat_restart <= block_valid & (sequence_value != sequence_judged);
    end
  end

  always_ff @(posedge clk) begin
    step_match_0 <= select_0;
    step_match_1 <= select_1;
    beat_last_step <= sequence_last;
    beat_index <= block_index;
    beat_codeword <= block_codeword;
    beat_raw <= block_raw;
  end

  sequencer u_sequencer (
    .clk          (clk),
    .reset_n      (reset_n),
    .arm          (trigger_arm),
    .last_step    (beat_last_step),
    .restart      (beat_restart),
    .valid        (beat_valid),
    .step_match_0 (step_match_0),
    .step_match_1 (step_match_1),
    .index        (beat_index),
    .codeword     (beat_codeword),
    .raw          (beat_raw),
    .strobe       (trig_strobe),
    .stamp        (trig_stamp),
    .block        (trig_block),
    .cause_raw    (trig_cause)
  );

  // decoder events after the clamps
  logic        event_valid;
  logic [4:0]  event_count;
  logic        event_uncorrectable;
  logic        count_reached;
  logic        count_hit;
  logic        uncorrectable_hit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
      event_codeword <= 16'd0;
      event_count <= 5'd0;
      event_uncorrectable <= 1'b0;
    end else begin
      event_valid <= evt_valid;
      event_codeword <= evt_codeword;
      event_count <= evt_count;
      event_uncorrectable <= evt_uncorrectable;
    end
  end

  assign count_reached = event_count >= count_threshold;
  assign count_hit = count_enable & count_reached;
  assign uncorrectable_hit = uncorrectable_enable & event_uncorrectable;

  // event trigger
  always_ff @(posedge clk) begin
    if (!reset_n)
      trig_fec_strobe <= 1'b0;
    else
      trig_fec_strobe <= trigger_arm & event_valid & (count_hit | uncorrectable_hit);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trig_fec_stamp <= 16'd0;
      trig_fec_cause <= 2'd0;
      trig_fec_count <= 5'd0;
    end else if (trigger_arm && event_valid && (count_hit || uncorrectable_hit)) begin
      trig_fec_stamp <= event_codeword;
      trig_fec_cause <= {event_uncorrectable, count_reached};
      trig_fec_count <= event_count;
    end
  end

  // counter increments
  assign corrected_increment = event_valid;
  assign corrected_symbols = event_count;
  assign uncorrectable_increment = event_valid & event_uncorrectable;

endmodule
