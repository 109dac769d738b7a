module trig_slice_scan_tb;

  // shift clocks at 100 MHz
  // axi_clk rises a quarter period after clk, so a chain that mixes the two clocks
  // loses a cycle at the crossing and fails.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 axi_clk = ~axi_clk;
  end

  logic         rst_n;
  logic [127:0] lane_data;
  logic [3:0]   lane_valid;
  logic         trig_strobe;
  logic [15:0]  trig_stamp;
  logic [6:0]   trig_block;
  logic [0:0]   trig_cause;
  logic         trig_fec_strobe;
  logic [15:0]  trig_fec_stamp;
  logic [1:0]   trig_fec_cause;
  logic [4:0]   trig_fec_count;
  logic         axi_aresetn;
  logic [15:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [15:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         dec_iso_en;
  logic         dec_rst_n;
  logic         dec_rail_good;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  trig_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .trig_strobe     (trig_strobe),
    .trig_stamp      (trig_stamp),
    .trig_block      (trig_block),
    .trig_cause      (trig_cause),
    .trig_fec_strobe (trig_fec_strobe),
    .trig_fec_stamp  (trig_fec_stamp),
    .trig_fec_cause  (trig_fec_cause),
    .trig_fec_count  (trig_fec_count),
    .axi_clk         (axi_clk),
    .axi_aresetn     (axi_aresetn),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .dec_iso_en      (dec_iso_en),
    .dec_rst_n       (dec_rst_n),
    .dec_rail_good   (dec_rail_good),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

`include "shift.svh"

  // Functional inputs change at random in every cycle, so a register that takes D
  // instead of SI shows as a wrong bit. The east ports stay at the power state.
  task automatic randomize_inputs();
    {rst_n, axi_aresetn} = 2'($urandom());
    lane_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    lane_valid = 4'($urandom());
    axi_awaddr = 16'($urandom());
    axi_wdata = $urandom();
    axi_wstrb = 4'($urandom());
    axi_araddr = 16'($urandom());
    {axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready} = 5'($urandom());
    scan_in = 8'($urandom());
  endtask

  // decoder off: isolated, in reset and with the rail down, as after the power-down order
  initial begin
    int cycles;
    read_expectations();
    cycles = longest() + 256;
    scan_en = 1'b1;
    test_mode = 1'b1;
    dec_iso_en = isolated;
    dec_rst_n = !isolated;
    dec_rail_good = !isolated;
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
