module capture_buf (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         block_valid,
  input  logic [131:0] block_data,
  input  logic [15:0]  block_codeword,
  input  logic         block_raw,
  input  logic         block_first,
  input  logic         block_trigger,

  input  logic         uncorrectable_event,
  input  logic [15:0]  event_codeword,

  input  logic         run,
  input  logic         stop_on_trigger,
  input  logic [7:0]   post_trigger,

  output logic         running,
  output logic         stop,
  output logic [7:0]   pointer,
  output logic         wrapped,
  output logic         stopped,
  output logic [7:0]   trigger_entry,

  input  logic         read_request,
  input  logic [7:0]   read_entry,
  output logic         read_grant,
  output logic [135:0] read_data,

  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic [33:0]  bist_write_data
);

  // beat delayed to meet the trigger decision
  logic         stage_valid [2];
  logic [131:0] stage_data [2];
  logic [15:0]  stage_codeword [2];
  logic         stage_raw [2];
  logic         stage_first [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[0] <= block_valid;
      stage_valid[1] <= stage_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    stage_data[0] <= block_data;
    stage_codeword[0] <= block_codeword;
    stage_raw[0] <= block_raw;
    stage_first[0] <= block_first;
    stage_data[1] <= stage_data[0];
    stage_codeword[1] <= stage_codeword[0];
    stage_raw[1] <= stage_raw[0];
    stage_first[1] <= stage_first[0];
  end

  // last uncorrectable codeword, forgotten at the next codeword start
  logic        mark_valid;
  logic [15:0] mark_codeword;
  logic        mark;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mark_valid <= 1'b0;
      mark_codeword <= 16'd0;
    end else if (uncorrectable_event) begin
      mark_valid <= 1'b1;
      mark_codeword <= event_codeword;
    end else if (stage_valid[1] && stage_first[1]) begin
      mark_valid <= 1'b0;
    end
  end

  assign mark = mark_valid & (stage_codeword[1] == mark_codeword);

  // run control
  // The run and stop bits pass one register, so that they meet a beat in the cycle after
  // TRIGGER_ARM of the same CONTROL value met it in the sequencer.
  logic       run_beat;
  logic       stop_on_trigger_beat;
  logic       run_previous;
  logic       start;
  logic       write;
  logic       stopped_now;
  logic       stopping_now;
  logic       trigger_write;
  logic       stopping;
  logic [7:0] remaining;
  logic       stop_now;
  logic       stop_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_beat <= 1'b0;
      stop_on_trigger_beat <= 1'b0;
      run_previous <= 1'b0;
    end else begin
      run_beat <= run;
      stop_on_trigger_beat <= stop_on_trigger;
      run_previous <= run_beat;
    end
  end

  // A start clears the stopped, stopping and wrapped state ahead of the beat in its own
  // cycle, which is then written and counted like any other.
  assign start = run_beat & ~run_previous;
  assign stopped_now = stopped & ~start;
  assign stopping_now = stopping & ~start;
  assign running = run_beat & ~stopped_now & ~bist_enable;
  assign write = stage_valid[1] & running;
  assign trigger_write = write & block_trigger & stop_on_trigger_beat & ~stopping_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 8'd0;
      wrapped <= 1'b0;
    end else begin
      if (write)
        pointer <= pointer + 8'd1;
      if (write && pointer == 8'd255)
        wrapped <= 1'b1;
      else if (start)
        wrapped <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stopping <= 1'b0;
      stopped <= 1'b0;
      remaining <= 8'd0;
      trigger_entry <= 8'd0;
    end else if (trigger_write) begin
      trigger_entry <= pointer;
      remaining <= post_trigger;
      stopping <= ~stop_now;
      stopped <= stop_now;
    end else if (write && stopping_now) begin
      remaining <= remaining - 8'd1;
      stopping <= ~stop_now;
      stopped <= stop_now;
    end else if (start) begin
      stopping <= 1'b0;
      stopped <= 1'b0;
    end
  end

  // stop request held two cycles so that the register clock sees it once
  assign stop_now = trigger_write ? (post_trigger == 8'd0) : (write & stopping_now & (remaining == 8'd1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stop_hold <= 1'b0;
      stop <= 1'b0;
    end else begin
      stop_hold <= stop_now;
      stop <= stop_now | stop_hold;
    end
  end

  // macro access
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [135:0] entry;
  logic [135:0] memory_write_data;

  assign read_grant = read_request & ~write & ~bist_enable;
  assign entry = {block_trigger, mark, stage_raw[1], stage_first[1], stage_data[1]};

  always_comb begin
    if (bist_enable) begin
      memory_enable = bist_write | bist_read;
      memory_write = bist_write;
      memory_address = bist_address;
      memory_write_data = {4{bist_write_data}};
    end else begin
      memory_enable = write | read_grant;
      memory_write = write;
      memory_address = write ? pointer : read_entry;
      memory_write_data = entry;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_1p_256x34 u_sram (
      .clock        (clk),
      .enable       (memory_enable),
      .write_enable (memory_write),
      .address      (memory_address),
      .write_data   (memory_write_data[34*m +: 34]),
      .read_data    (read_data[34*m +: 34])
    );
  end

endmodule
