module rs_decoder_scan_tb;

  // shift clock at 100 MHz
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        rst_n;
  logic [99:0] din_data;
  logic        din_valid;
  logic        din_first;
  logic        din_last;
  logic        din_marker;
  logic [15:0] din_codeword;
  logic [99:0] dout_data;
  logic        dout_valid;
  logic        dout_first;
  logic        dout_last;
  logic        dout_marker;
  logic [15:0] dout_codeword;
  logic        evt_valid;
  logic [15:0] evt_codeword;
  logic [4:0]  evt_count;
  logic        evt_uncorrectable;
  logic        bist_start;
  logic        bist_done;
  logic [1:0]  bist_fail;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  rs_decoder dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .din_data          (din_data),
    .din_valid         (din_valid),
    .din_first         (din_first),
    .din_last          (din_last),
    .din_marker        (din_marker),
    .din_codeword      (din_codeword),
    .dout_data         (dout_data),
    .dout_valid        (dout_valid),
    .dout_first        (dout_first),
    .dout_last         (dout_last),
    .dout_marker       (dout_marker),
    .dout_codeword     (dout_codeword),
    .evt_valid         (evt_valid),
    .evt_codeword      (evt_codeword),
    .evt_count         (evt_count),
    .evt_uncorrectable (evt_uncorrectable),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

`include "shift.svh"

  // Functional inputs change at random in every cycle, so a register that takes D
  // instead of SI shows as a wrong bit.
  task automatic randomize_inputs();
    rst_n = 1'($urandom());
    din_data = {$urandom(), $urandom(), $urandom(), 4'($urandom())};
    {din_valid, din_first, din_last, din_marker, bist_start} = 5'($urandom());
    din_codeword = 16'($urandom());
    scan_in = 4'($urandom());
  endtask

  initial begin
    int cycles;
    read_expectations();
    cycles = longest() + 256;
    scan_en = 1'b1;
    test_mode = 1'b1;
    randomize_inputs();
    repeat (4) @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < chains; c++)
        shifted_out[c].push_back(scan_out[c]);
      randomize_inputs();
      for (int c = 0; c < chains; c++)
        shifted_in[c].push_back(scan_in[c]);
    end
    finish_checks(cycles);
  end

endmodule
