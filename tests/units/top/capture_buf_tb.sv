`timescale 1ns/1ps

module capture_buf_tb;

  `include "clock_pair.svh"

  logic         reset_n = 1'b0;
  logic         block_valid = 1'b0;
  logic [131:0] block_data = '0;
  logic [15:0]  block_codeword = '0;
  logic         block_raw = 1'b0;
  logic         block_first = 1'b0;
  logic         block_trigger;
  logic         uncorrectable_event = 1'b0;
  logic [15:0]  event_codeword = '0;
  logic         run = 1'b0;
  logic         stop_on_trigger = 1'b0;
  logic [7:0]   post_trigger = 8'd5;
  logic         running;
  logic         stop;
  logic [7:0]   pointer;
  logic         wrapped;
  logic         stopped;
  logic [7:0]   trigger_entry;
  logic         read_request = 1'b0;
  logic [7:0]   read_entry = '0;
  logic         read_grant;
  logic [135:0] read_data;
  logic         bist_enable = 1'b0;
  logic         bist_write = 1'b0;
  logic         bist_read = 1'b0;
  logic [7:0]   bist_address = '0;
  logic [33:0]  bist_write_data = '0;

  // the trigger decision follows its beat by two cycles
  logic beat_trigger = 1'b0;
  logic trigger_delay;

  always_ff @(posedge clk) begin
    trigger_delay <= beat_trigger & block_valid;
    block_trigger <= trigger_delay;
  end

  capture_buf dut (
    .clk                 (clk),
    .reset_n             (reset_n),
    .block_valid         (block_valid),
    .block_data          (block_data),
    .block_codeword      (block_codeword),
    .block_raw           (block_raw),
    .block_first         (block_first),
    .block_trigger       (block_trigger),
    .uncorrectable_event (uncorrectable_event),
    .event_codeword      (event_codeword),
    .run                 (run),
    .stop_on_trigger     (stop_on_trigger),
    .post_trigger        (post_trigger),
    .running             (running),
    .stop                (stop),
    .pointer             (pointer),
    .wrapped             (wrapped),
    .stopped             (stopped),
    .trigger_entry       (trigger_entry),
    .read_request        (read_request),
    .read_entry          (read_entry),
    .read_grant          (read_grant),
    .read_data           (read_data),
    .bist_enable         (bist_enable),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_address        (bist_address),
    .bist_write_data     (bist_write_data)
  );

  int stop_cycles = 0;

  always @(negedge clk) begin
    if (stop)
      stop_cycles++;
  end

  function automatic logic [131:0] pair(input int n);
    return {2'b01, 32'(n), 32'hC0DE_0000 | 32'(n), 2'b10, 32'(n * 7), 32'hBEEF_0000 | 32'(n)};
  endfunction

  // one beat per call, or back to back when gap is 0
  task automatic send(input int n, input logic first = 1'b0, input logic trigger = 1'b0, input int gap = 0,
                      input logic [15:0] codeword = 16'd1, input logic raw = 1'b0);
    @(negedge clk);
    block_valid = 1'b1;
    block_data = pair(n);
    block_first = first;
    block_codeword = codeword;
    block_raw = raw;
    beat_trigger = trigger;
    if (gap > 0) begin
      @(negedge clk);
      block_valid = 1'b0;
      beat_trigger = 1'b0;
      repeat (gap - 1) @(negedge clk);
    end
  endtask

  task automatic pause();
    @(negedge clk);
    block_valid = 1'b0;
    beat_trigger = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic read(input logic [7:0] entry, output logic [135:0] data, output int waited);
    @(negedge clk);
    read_request = 1'b1;
    read_entry = entry;
    waited = 0;
    while (!read_grant) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    read_request = 1'b0;
    data = read_data;
  endtask

  task automatic expect_entry(input logic [7:0] entry, input int n, input logic [3:0] flags);
    logic [135:0] data;
    int           waited;
    read(entry, data, waited);
    check(data == {flags, pair(n)}, $sformatf("entry %0d holds %h, expected %h", entry, data, {flags, pair(n)}));
  endtask

  logic [135:0] data;
  int           waited;
  int           trigger_at;

  initial begin
    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    // beats are written while running and not otherwise
    send(100, 1'b1);
    pause();
    check(pointer == 8'd0, "nothing written before run");
    run = 1'b1;
    for (int n = 0; n < 10; n++)
      send(n, n == 0, 1'b0, 0, 16'd3, n[0]);
    pause();
    check(pointer == 8'd10 && running && !wrapped && !stopped, "ten entries written");
    for (int n = 0; n < 10; n++)
      expect_entry(8'(n), n, {2'b00, n[0], n == 0});

    // a read waits while beats are written, and gets its cycle after the last one
    @(negedge clk);
    fork
      begin
        for (int n = 10; n < 30; n++)
          send(n);
        pause();
      end
      begin
        repeat (3) @(negedge clk);
        read(8'd4, data, waited);
      end
    join
    check(waited >= 18, $sformatf("read waited %0d cycles during a burst", waited));
    check(data == {4'b0000, pair(4)}, "read after the burst");

    // stop on trigger with five more entries
    stop_on_trigger = 1'b1;
    post_trigger = 8'd5;
    stop_cycles = 0;
    for (int n = 30; n < 50; n++)
      send(n, 1'b0, n == 35, 2);
    pause();
    trigger_at = 30 + 5;
    check(stopped && !running, "stopped after the trigger");
    check(trigger_entry == 8'(trigger_at), $sformatf("trigger entry %0d, expected %0d", trigger_entry, trigger_at));
    check(pointer == 8'(trigger_at + 6), $sformatf("pointer %0d, expected %0d", pointer, trigger_at + 6));
    check(stop_cycles == 2, $sformatf("stop request lasted %0d cycles", stop_cycles));
    expect_entry(8'(trigger_at), trigger_at, 4'b1000);
    expect_entry(8'(trigger_at + 5), trigger_at + 5, 4'b0000);
    read(8'(trigger_at + 6), data, waited);
    check(data[131:0] != pair(trigger_at + 6), "no entry after the stop");

    // the run bit falls, then a new run clears the stopped bit and wraps around
    @(negedge clk);
    run = 1'b0;
    @(negedge clk);
    check(stopped, "stopped holds after the run bit falls");
    // run and stop pass one register, so the start runs one cycle after the run bit and the
    // status clears a cycle after the start
    run = 1'b1;
    @(negedge clk);
    check(stopped && running, "a new run writes from its start cycle");
    @(negedge clk);
    check(!stopped && running, "a new run clears stopped");
    stop_on_trigger = 1'b0;
    for (int n = 0; n < 256; n++)
      send(1000 + n);
    pause();
    check(wrapped && pointer == 8'(trigger_at + 6), "wrapped after 256 entries");

    // stop at the trigger entry itself
    stop_on_trigger = 1'b1;
    post_trigger = 8'd0;
    send(2000, 1'b0, 1'b1);
    send(2001);
    pause();
    check(stopped && pointer == 8'(trigger_at + 7) && trigger_entry == 8'(trigger_at + 6), "stop with no further entries");
    run = 1'b0;
    @(negedge clk);
    run = 1'b1;
    stop_on_trigger = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(!wrapped && !stopped, "a new run clears wrapped");

    // the uncorrectable mark covers the rest of its codeword only
    send(3000, 1'b1, 1'b0, 0, 16'd40);
    send(3001, 1'b0, 1'b0, 0, 16'd40);
    pause();
    uncorrectable_event = 1'b1;
    event_codeword = 16'd40;
    @(negedge clk);
    uncorrectable_event = 1'b0;
    repeat (2) @(negedge clk);
    send(3002, 1'b0, 1'b0, 0, 16'd40);
    send(3003, 1'b1, 1'b0, 0, 16'd41);
    send(3004, 1'b0, 1'b0, 0, 16'd40);
    pause();
    expect_entry(8'(trigger_at + 7), 3000, 4'b0001);
    expect_entry(8'(trigger_at + 8), 3001, 4'b0000);
    expect_entry(8'(trigger_at + 9), 3002, 4'b0100);
    expect_entry(8'(trigger_at + 10), 3003, 4'b0001);
    expect_entry(8'(trigger_at + 11), 3004, 4'b0000);

    // BIST reaches every macro and holds reads and captures off
    run = 1'b1;
    @(negedge clk);
    bist_enable = 1'b1;
    bist_write = 1'b1;
    bist_address = 8'd200;
    bist_write_data = 34'h2_1234_5678;
    @(negedge clk);
    bist_write = 1'b0;
    send(4000);
    @(negedge clk);
    block_valid = 1'b0;
    read_request = 1'b1;
    read_entry = 8'd0;
    @(negedge clk);
    check(!read_grant && !running, "no read or capture during BIST");
    read_request = 1'b0;
    bist_read = 1'b1;
    @(negedge clk);
    bist_read = 1'b0;
    @(negedge clk);
    check(read_data == {4{34'h2_1234_5678}}, "BIST word in all four macros");
    bist_enable = 1'b0;
    check(pointer == 8'(trigger_at + 12), "no capture during BIST");

    if (errors == 0)
      $display("PASS capture_buf");
    else
      $display("FAIL capture_buf, %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL capture_buf watchdog");
    $finish;
  end

endmodule
