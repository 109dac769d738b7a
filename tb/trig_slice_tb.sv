module trig_slice_tb;

  import trig_slice_reference::*;

  // clocks: axi_clk toggles on every rising clk edge, so their rising edges coincide
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  real period_ns = 0.888889;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // design under test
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

  // register map
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] AM_SPACING_ADDRESS = 16'h000C;
  localparam logic [15:0] SEQUENCE_ADDRESS = 16'h0010;
  localparam logic [15:0] EVENT_CONTROL_ADDRESS = 16'h0014;
  localparam logic [15:0] COMPARE_ENABLE_ADDRESS = 16'h0018;
  localparam logic [15:0] POST_TRIGGER_ADDRESS = 16'h001C;
  localparam logic [15:0] CODEWORD_COUNT_ADDRESS = 16'h0020;
  localparam logic [15:0] CORRECTED_COUNT_ADDRESS = 16'h0024;
  localparam logic [15:0] UNCORRECTABLE_COUNT_ADDRESS = 16'h0028;
  localparam logic [15:0] TRIGGER_COUNT_ADDRESS = 16'h002C;
  localparam logic [15:0] EVENT_COUNT_ADDRESS = 16'h0030;
  localparam logic [15:0] CAPTURE_POINTER_ADDRESS = 16'h0034;
  localparam logic [15:0] BIST_CONTROL_ADDRESS = 16'h0040;
  localparam logic [15:0] BIST_STATUS_ADDRESS = 16'h0044;
  localparam logic [15:0] CAPTURE_ADDRESS = 16'h4000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int ARM = 1;
  localparam int CAPTURE_RUN = 2;
  localparam int CAPTURE_STOP_ON_TRIGGER = 4;

  // run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int n_cmp = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 300) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic note(string message);
    $display("cycle %0d: %s", cycle, message);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // transmitted codewords

  class codeword_record;
    int serial;
    bit marker;
    block_t blocks[80];
    codeword_t sent;
    int errors;
    bit payload_errors;
    int count;
    bit uncorrectable;
    bit corrected_first_unknown;
    bit raw_first_unknown;
    longint lane_done[4];
    longint lane_begin[4];
    longint lane_pattern[4];
    longint last_word_cycle;
    longint beat_zero;
    int beat_zero_epoch;

    function new(int number);
      serial = number;
      for (int l = 0; l < 4; l++) begin
        lane_done[l] = -1;
        lane_begin[l] = -1;
        lane_pattern[l] = -1;
      end
      last_word_cycle = -1;
      beat_zero_epoch = -1;
    endfunction

    function int first_index();
      return marker ? 20 : 0;
    endfunction

    function bit content_known(bit raw, int index);
      if (raw ? payload_errors : uncorrectable)
        return 1'b0;
      if ((raw ? raw_first_unknown : corrected_first_unknown) && index < first_index() + 4)
        return 1'b0;
      return 1'b1;
    endfunction
  endclass

  codeword_record codewords[$];

  // transmit side settings
  int tx_spacing = 8;
  int since_marker = 0;
  logic [57:0] tx_history = 58'h2A5_1234_5678_9ABC;
  int error_minimum = 0;
  int error_maximum = 0;
  bit parity_errors_only = 1'b0;
  int uncorrectable_period = 0;
  int corrupt_marker_lane = -1;
  int corrupt_marker_remaining = 0;

  // symbols 0 to 15 of a marker codeword hold the 32-bit lock patterns of the four lanes;
  // random errors stay out of them so that lock timing is exact, and only the lock run
  // corrupts them on purpose
  localparam int LOCK_SYMBOLS = 16;
  block_t special_blocks[longint];

  // block source
  block_t source_queue[$];
  int frame_number = 0;
  int data_run_maximum = 12;
  bit force_control_groups = 1'b0;

  function automatic logic [63:0] random_payload();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [55:0] random_body(int octets);
    logic [55:0] body;
    body = '0;
    for (int i = 0; i < octets; i++)
      body[8 * i +: 8] = 8'($urandom());
    return body;
  endfunction

  function automatic void refill_source();
    logic [7:0] terminate_types[8];
    terminate_types = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    repeat ($urandom_range(0, 3))
      source_queue.push_back(control_block(8'h1E, '0));
    if (frame_number % 3 == 2)
      source_queue.push_back(control_block(8'h4B, random_body(3)));
    source_queue.push_back(control_block(8'h78, random_body(7)));
    repeat ($urandom_range(0, data_run_maximum))
      source_queue.push_back(data_block(random_payload()));
    source_queue.push_back(control_block(terminate_types[frame_number % 8], random_body(frame_number % 8)));
    frame_number++;
  endfunction

  function automatic block_t next_block();
    if (source_queue.size() == 0)
      refill_source();
    return source_queue.pop_front();
  endfunction

  // lanes
  bit lane_queue[4][$];
  longint lane_pushed[4];
  longint lane_popped[4];
  int pending_serial[4][$];
  longint pending_end[4][$];
  int opening_serial[4][$];
  longint opening_bit[4][$];

  function automatic void push_garbage(int lane, int bits);
    for (int i = 0; i < bits; i++)
      lane_queue[lane].push_back(1'($urandom()));
    lane_pushed[lane] += bits;
  endfunction

  function automatic int error_count_for(int serial);
    if (uncorrectable_period > 0 && serial % uncorrectable_period == uncorrectable_period - 1)
      return $urandom_range(16, 20);
    return $urandom_range(error_minimum, error_maximum);
  endfunction

  function automatic void stop_on_reference(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void generate_codeword();
    codeword_record record;
    codeword_record previous;
    logic [MESSAGE_BITS-1:0] message;
    block_t group_blocks[4];
    int position_used[int];
    int position;
    int value;
    int reference_count;
    bit reference_uncorrectable;
    int syndrome[PARITY];
    logic [57:0] history;

    record = new(codewords.size());
    record.marker = since_marker == 0;
    since_marker = (since_marker + 1) % tx_spacing;

    // blocks, with the forced control groups and scheduled special blocks
    for (int i = record.first_index(); i < 80; i++)
      record.blocks[i] = next_block();
    if (force_control_groups) begin
      for (int i = 0; i < 4; i++) begin
        record.blocks[40 + i] = control_block(8'h1E, '0);
        record.blocks[44 + i] = control_block(8'h4B, random_body(3));
      end
      record.blocks[48] = data_block(random_payload());
      record.blocks[49] = control_block(8'hFF, '0);
      record.blocks[50] = control_block(8'h1E, '0);
      record.blocks[51] = data_block(random_payload());
    end
    for (int i = record.first_index(); i < 80; i++)
      if (special_blocks.exists(longint'(record.serial) * 128 + i))
        record.blocks[i] = special_blocks[longint'(record.serial) * 128 + i];

    // message
    message = '0;
    if (record.marker)
      message[MARKER_GROUP_BITS-1:0] = marker_group();
    for (int g = record.first_index() / 4; g < GROUPS; g++) begin
      for (int i = 0; i < 4; i++)
        group_blocks[i] = record.blocks[4 * g + i];
      history = tx_history;
      message[GROUP_BITS * g +: GROUP_BITS] = scramble(transcode(group_blocks), history);
      tx_history = history;
    end
    for (int k = 0; k < MESSAGE_SYMBOLS; k++)
      record.sent[k] = message[10 * k +: 10];
    encode(record.sent);
    if (record.serial == 0) begin
      syndromes(record.sent, syndrome);
      foreach (syndrome[j])
        if (syndrome[j] != 0)
          stop_on_reference($sformatf("reference encoder gives a nonzero syndrome %0d", j));
    end

    // errors
    record.errors = error_count_for(record.serial);
    record.payload_errors = 1'b0;
    for (int e = 0; e < record.errors; e++) begin
      do
        position = parity_errors_only ? $urandom_range(MESSAGE_SYMBOLS, SYMBOLS - 1) : $urandom_range(0, SYMBOLS - 1);
      while (position_used.exists(position) || (record.marker && position < LOCK_SYMBOLS));
      position_used[position] = 1;
      value = $urandom_range(1, 1023);
      record.sent[position] = record.sent[position] ^ symbol_t'(value);
      if (position < MESSAGE_SYMBOLS && (!record.marker || position >= 128))
        record.payload_errors = 1'b1;
    end
    if (record.marker && corrupt_marker_remaining > 0 && corrupt_marker_lane >= 0) begin
      if (!position_used.exists(corrupt_marker_lane)) begin
        record.sent[corrupt_marker_lane] = record.sent[corrupt_marker_lane] ^ 10'h001;
        record.errors++;
      end
      corrupt_marker_remaining--;
    end
    if (record.errors <= T && record.serial > 3) begin
      record.count = record.errors;
      record.uncorrectable = 1'b0;
    end else begin
      decode_count(record.sent, reference_count, reference_uncorrectable);
      record.count = reference_count;
      record.uncorrectable = reference_uncorrectable;
      if (record.errors <= T && (reference_count != record.errors || reference_uncorrectable))
        stop_on_reference($sformatf("reference decoder finds %0d roots for %0d errors", reference_count, record.errors));
    end
    if (record.count > 31)
      record.count = 31;
    if (record.serial > 0) begin
      previous = codewords[record.serial - 1];
      record.corrected_first_unknown = previous.uncorrectable;
      record.raw_first_unknown = previous.payload_errors;
    end

    // lanes, symbol k on lane k mod 4, least significant bit first
    for (int l = 0; l < 4; l++) begin
      opening_serial[l].push_back(record.serial);
      opening_bit[l].push_back(lane_pushed[l]);
      for (int k = l; k < SYMBOLS; k += 4)
        for (int b = 0; b < 10; b++)
          lane_queue[l].push_back(record.sent[k][b]);
      lane_pushed[l] += LANE_BITS;
      pending_serial[l].push_back(record.serial);
      pending_end[l].push_back(lane_pushed[l]);
    end
    codewords.push_back(record);
  endfunction

  // lane_valid patterns
  localparam int VALID_OFF = 0;
  localparam int VALID_FULL = 1;
  localparam int VALID_LINE = 2;
  localparam int VALID_BURST = 3;

  int valid_mode = VALID_OFF;
  int line_accumulator[4];
  int full_phase = 0;
  bit burst_window[4][$];

  function automatic logic [3:0] next_valid();
    logic [3:0] valid;
    valid = '0;
    case (valid_mode)
      VALID_FULL: begin
        // 85 words in 110 cycles is one codeword per 55 cycles
        if ((full_phase + 1) * 85 / 110 != full_phase * 85 / 110)
          valid = 4'hF;
        full_phase = (full_phase + 1) % 110;
      end
      VALID_LINE: begin
        // 26.5625 of 36 Gb/s is 425 of 576 cycles
        for (int l = 0; l < 4; l++) begin
          line_accumulator[l] += 425;
          if (line_accumulator[l] >= 576) begin
            line_accumulator[l] -= 576;
            valid[l] = 1'b1;
          end
        end
      end
      VALID_BURST: begin
        for (int l = 0; l < 4; l++) begin
          if (burst_window[l].size() == 0) begin
            int ones;
            ones = 0;
            for (int i = 0; i < 64; i++)
              burst_window[l].push_back(1'b0);
            while (ones < 48) begin
              int slot;
              slot = $urandom_range(0, 63);
              if (!burst_window[l][slot]) begin
                burst_window[l][slot] = 1'b1;
                ones++;
              end
            end
          end
          valid[l] = burst_window[l].pop_front();
        end
      end
      default: valid = '0;
    endcase
    return valid;
  endfunction

  function automatic void set_line_phases(bit aligned);
    for (int l = 0; l < 4; l++)
      line_accumulator[l] = aligned ? 0 : $urandom_range(0, 575);
  endfunction

  // lane driver, at the falling edge so that the word is taken at the next rising edge
  always @(negedge clk) begin
    logic [3:0] valid;
    logic [127:0] data;
    codeword_record record;
    while (lane_queue[0].size() < 3 * LANE_BITS || lane_queue[1].size() < 3 * LANE_BITS ||
           lane_queue[2].size() < 3 * LANE_BITS || lane_queue[3].size() < 3 * LANE_BITS)
      generate_codeword();
    valid = next_valid();
    data = {4{$urandom()}};
    for (int l = 0; l < 4; l++) begin
      if (valid[l]) begin
        for (int b = 0; b < 32; b++)
          data[32 * l + b] = lane_queue[l].pop_front();
        lane_popped[l] += 32;
        while (opening_bit[l].size() > 0 && opening_bit[l][0] < lane_popped[l]) begin
          record = codewords[opening_serial[l][0]];
          if (record.lane_begin[l] < 0)
            record.lane_begin[l] = cycle + 1;
          if (opening_bit[l][0] + 32 > lane_popped[l])
            break;
          record.lane_pattern[l] = cycle + 1;
          void'(opening_serial[l].pop_front());
          void'(opening_bit[l].pop_front());
        end
        while (pending_end[l].size() > 0 && pending_end[l][0] <= lane_popped[l]) begin
          record = codewords[pending_serial[l][0]];
          record.lane_done[l] = cycle + 1;
          if (record.lane_done[0] >= 0 && record.lane_done[1] >= 0 && record.lane_done[2] >= 0 &&
              record.lane_done[3] >= 0) begin
            record.last_word_cycle = record.lane_done[0];
            for (int m = 1; m < 4; m++)
              if (record.lane_done[m] > record.last_word_cycle)
                record.last_word_cycle = record.lane_done[m];
          end
          void'(pending_serial[l].pop_front());
          void'(pending_end[l].pop_front());
        end
      end
    end
    lane_valid = valid;
    lane_data = data;
  end

  // trigger configuration as written, and the reference sequencer

  logic [65:0] pattern[16];
  logic [65:0] mask[16];
  logic [15:0] compare_enable = '0;
  int sequence_length = 1;
  int sequence_steps[4];
  bit armed = 1'b0;
  longint arm_changed = 0;
  bit arm_writing = 1'b0;
  bit arm_gap = 1'b0;
  bit write_accepted = 1'b0;
  longint write_response_cycle = 0;
  longint arm_response = -1;
  longint block_strobe_cycle = -1;
  longint arm_start_due = -1;
  string arm_start_pair;
  bit count_enable = 1'b0;
  bit uncorrectable_enable = 1'b0;
  int count_threshold = 8;
  int model_step = 0;

  function automatic bit comparator_match(int number, block_t block);
    if (number >= n_cmp || !compare_enable[number])
      return 1'b0;
    return ((block ^ pattern[number]) & mask[number]) == '0;
  endfunction

  function automatic bit sequencer_block(block_t block);
    if (!armed) begin
      model_step = 0;
      return 1'b0;
    end
    if (!comparator_match(sequence_steps[model_step], block))
      return 1'b0;
    model_step++;
    if (model_step == sequence_length) begin
      model_step = 0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A write that sets TRIGGER_ARM may take effect in any cycle from the acceptance of its
  // address and data to its response, so strobes are allowed from that acceptance on. A write
  // is complete when its response appears, so a strobe after the response's first cycle must
  // follow the new value, which write_control checks once the response is known.
  function automatic bit arm_possible();
    return armed || (arm_writing && write_accepted);
  endfunction

  function automatic bit fec_raised(int count, bit uncorrectable);
    return arm_possible() && ((count_enable && count >= count_threshold) || (uncorrectable_enable && uncorrectable));
  endfunction

  // beat that completes the 257-bit group of a block
  function automatic int group_end_beat(int index);
    return (GROUP_BITS * (index / 4) + GROUP_BITS - 1) / 100;
  endfunction

  // scoreboard

  typedef struct {
    int epoch;
    int n;
    int serial;
    int index;
    bit raw;
    bit first;
    bit trig;
    bit known;
    bit clean;
  } beat_entry;

  typedef struct {
    int n;
    int index;
  } strobe_key;

  // checking modes: every pair strobes (sequence of a match-all comparator twice),
  // or strobes and events predicted by the reference sequencer
  bit match_all_mode = 1'b0;
  bit model_mode = 1'b0;
  int expect_raw = 0;
  bit content_checks = 1'b1;
  bit latency_constant = 1'b0;
  bit fec_while_inactive_allowed = 1'b0;
  bit decoder_inactive = 1'b0;
  longint decoder_inactive_changed = 0;
  longint last_activation = -1000;
  longint last_deactivation = -1000;
  longint last_strobe_cycle = 0;

  int epoch = 0;
  bit epoch_valid = 1'b0;
  int epoch_base = 0;
  bit restart_allowed = 1'b0;
  bit restart_sticky = 1'b0;
  int garble_low = 1 << 30;
  int garble_high = 1 << 30;
  int epochs_started = 0;

  bit last_valid = 1'b0;
  int last_n;
  int last_index;
  bit last_raw;
  bit fec_last_valid = 1'b0;
  int fec_last_n;

  int block_strobes = 0;
  int fec_strobes = 0;
  int block_strobes_total = 0;
  int fec_strobes_total = 0;
  int marked_entries = 0;
  int fec_count_sum = 0;
  int fec_uncorrectable = 0;
  int disabled_cause_strobes = 0;
  int same_cycle_strobes = 0;
  int source_switches = 0;
  int codewords_delivered = 0;
  int lost_codewords_maximum = 0;
  int counter_codewords = 0;
  int counter_corrected = 0;
  int counter_uncorrectable = 0;

  longint latency_minimum[2][2];
  longint latency_maximum[2][2];
  bit latency_seen[2][2];
  longint last_block_latency[2];
  bit last_block_seen = 1'b0;
  longint fec_latency_minimum;
  longint fec_latency_maximum;
  bit fec_latency_seen = 1'b0;
  longint fec_times[$];

  beat_entry beat_log[$];
  strobe_key predicted_strobes[$];
  int predicted_fec[$];
  int predict_next = 0;

  function automatic void clear_latency();
    for (int r = 0; r < 2; r++)
      for (int p = 0; p < 2; p++)
        latency_seen[r][p] = 1'b0;
    fec_latency_seen = 1'b0;
  endfunction

  // codewords sent while the lanes disagreed, in a deskew run that began before they agreed again
  function automatic bit garbled(int serial);
    return serial >= garble_low && epoch_base < garble_high;
  endfunction

  function automatic bit entry_known(int serial, bit raw, int index);
    if (!content_checks || garbled(serial) || serial >= codewords.size())
      return 1'b0;
    return codewords[serial].content_known(raw, index);
  endfunction

  // codeword 0 of a deskew run is a marker codeword; among them, take the latest whose
  // codeword n was complete at the lanes before this delivery
  function automatic int find_base(int n, longint t);
    int best;
    longint best_latency;
    best = -1;
    best_latency = 64'h7FFF_FFFF_FFFF;
    for (int s = 0; s + n < codewords.size(); s++) begin
      if (codewords[s].marker && codewords[s + n].last_word_cycle >= 0 &&
          t - codewords[s + n].last_word_cycle >= 0 && t - codewords[s + n].last_word_cycle < best_latency) begin
        best = s;
        best_latency = t - codewords[s + n].last_word_cycle;
      end
    end
    return best;
  endfunction

  // lock and deskew after a restart at an uncertain cycle between restart_early and
  // restart_late: each lane confirms the first marker that it sees wholly after the restart
  // one marker period later, lane 0 then reaches the middle of a marker period and every
  // lane starts at its next marker
  bit lock_check = 1'b0;
  longint restart_early;
  longint restart_late;
  int am_spacing = 4096;

  // margin for the port registers and the pipeline from the lanes to the deskew decision
  localparam int LOCK_MARGIN = 12;

  function automatic int first_marker_after(int lane, longint t);
    for (int s = 0; s < codewords.size(); s++)
      if (codewords[s].marker && codewords[s].lane_begin[lane] > t)
        return s;
    return -1;
  endfunction

  function automatic int expected_base(longint restart, longint margin);
    int marker;
    int locked;
    longint all_locked;
    all_locked = 0;
    for (int l = 0; l < 4; l++) begin
      marker = first_marker_after(l, restart);
      locked = marker + am_spacing;
      if (marker < 0 || locked >= codewords.size())
        return -1;
      // The handle is read only after the bounds test, because Verilator may evaluate every
      // operand of || and read through a null handle.
      if (!codewords[locked].marker || codewords[locked].lane_pattern[l] < 0)
        return -1;
      if (codewords[locked].lane_pattern[l] > all_locked)
        all_locked = codewords[locked].lane_pattern[l];
    end
    all_locked += margin;
    for (int m = 0; m + am_spacing < codewords.size(); m++)
      if (codewords[m].marker && codewords[m + am_spacing / 2].lane_begin[0] >= all_locked)
        return codewords[m + am_spacing].marker ? m + am_spacing : -1;
    return -1;
  endfunction

  task automatic check_lock_timing(int base);
    int earliest;
    int latest;
    lock_check = 1'b0;
    earliest = expected_base(restart_early, 0);
    latest = expected_base(restart_late, LOCK_MARGIN);
    // A bound that rests on codewords not yet sent lies beyond every codeword that has been
    // sent, so a missing earliest start fails and a missing latest start limits nothing.
    if (earliest < 0)
      fail($sformatf("deskew run starts at codeword %0d, before any expected start", base));
    else if (base < earliest || (latest >= 0 && base > latest))
      fail($sformatf("deskew run starts at transmitted codeword %0d, expected %0d%s after the restart in cycles %0d to %0d",
                     base, earliest, latest == earliest ? "" : latest < 0 ? " or later" : $sformatf(" to %0d", latest),
                     restart_early, restart_late));
    else if (debug)
      note($sformatf("deskew start %0d as expected (%0d to %0d)", base, earliest, latest));
  endtask

  task automatic restart_lanes(longint early, longint late);
    lock_check = 1'b1;
    restart_early = early;
    restart_late = late;
  endtask

  // beat 0 leaves 5 cycles after the last lane word of its codeword, or right after the
  // previous codeword's beats
  function automatic longint beat_zero(int serial);
    int s;
    longint earliest;
    s = serial;
    while (s > epoch_base && codewords[s - 1].beat_zero_epoch != epoch)
      s--;
    for (; s <= serial; s++) begin
      earliest = codewords[s].last_word_cycle + 5;
      if (s > epoch_base && codewords[s - 1].beat_zero + 55 > earliest)
        earliest = codewords[s - 1].beat_zero + 55;
      codewords[s].beat_zero = earliest;
      codewords[s].beat_zero_epoch = epoch;
    end
    return codewords[serial].beat_zero;
  endfunction

  task automatic start_epoch(int n, longint t);
    int base;
    base = find_base(n, t);
    if (base < 0) begin
      if (garble_high > codewords.size())
        note($sformatf("delivery of codeword %0d while the lanes disagree", n));
      else
        fail($sformatf("delivery of codeword %0d matches no transmitted codeword", n));
      base = codewords.size() - 1;
    end
    if (lock_check)
      check_lock_timing(base);
    epoch++;
    epoch_valid = 1'b1;
    epoch_base = base;
    epochs_started++;
    if (!restart_sticky)
      restart_allowed = 1'b0;
    last_valid = 1'b0;
    fec_last_valid = 1'b0;
    predict_next = 0;
    note($sformatf("deskew run %0d starts at transmitted codeword %0d", epoch, base));
  endtask

  function automatic int serial_of(int n);
    return epoch_base + n;
  endfunction

  task automatic check_known_serial(int serial, longint t, string what);
    if (serial >= codewords.size() || codewords[serial].last_word_cycle < 0 ||
        t - codewords[serial].last_word_cycle < 0 || t - codewords[serial].last_word_cycle > 600)
      fail($sformatf("%s of codeword %0d at an impossible time", what, serial - epoch_base));
  endtask

  function automatic strobe_key successor(int n, int index);
    strobe_key next;
    if (index < 79) begin
      next.n = n;
      next.index = index + 2;
    end else begin
      next.n = n + 1;
      next.index = serial_of(n + 1) < codewords.size() ? codewords[serial_of(n + 1)].first_index() + 1 : 1;
    end
    return next;
  endfunction

  // predicted deliveries of every complete codeword of the run
  task automatic predict();
    codeword_record record;
    int first;
    beat_entry entry;
    strobe_key key;
    if (!model_mode || !epoch_valid)
      return;
    while (serial_of(predict_next) < codewords.size() && codewords[serial_of(predict_next)].last_word_cycle >= 0) begin
      record = codewords[serial_of(predict_next)];
      first = record.first_index() + (predict_next == 0 ? 4 : 0);
      for (int i = first; i < 80; i += 2) begin
        entry.epoch = epoch;
        entry.n = predict_next;
        entry.serial = record.serial;
        entry.index = i;
        entry.raw = expect_raw == 1;
        entry.first = i == first;
        entry.trig = 1'b0;
        entry.known = entry_known(record.serial, entry.raw, i);
        entry.clean = !garbled(record.serial);
        // when both blocks of a beat complete the sequence, one strobe names position 0
        for (int p = 0; p < 2; p++) begin
          if (sequencer_block(record.blocks[i + p])) begin
            key.n = predict_next;
            key.index = i + p;
            if (!entry.trig)
              predicted_strobes.push_back(key);
            entry.trig = 1'b1;
          end
        end
        beat_log.push_back(entry);
      end
      if (expect_raw == 0) begin
        if (fec_raised(record.count, record.uncorrectable))
          predicted_fec.push_back(predict_next);
        counter_corrected += record.count;
        counter_uncorrectable += record.uncorrectable;
      end
      counter_codewords++;
      predict_next++;
    end
  endtask

  task automatic record_latency(bit raw, int index, longint latency);
    int p;
    p = (index % 4) / 2;
    if (!latency_seen[raw][p]) begin
      latency_seen[raw][p] = 1'b1;
      latency_minimum[raw][p] = latency;
      latency_maximum[raw][p] = latency;
    end
    if (latency < latency_minimum[raw][p])
      latency_minimum[raw][p] = latency;
    if (latency > latency_maximum[raw][p])
      latency_maximum[raw][p] = latency;
    if (latency_constant && latency_maximum[raw][p] != latency_minimum[raw][p])
      fail($sformatf("block strobe latency %0d differs from %0d (%s stream, pair %0d of its group)", latency,
                     latency == latency_minimum[raw][p] ? latency_maximum[raw][p] : latency_minimum[raw][p],
                     raw ? "raw" : "corrected", p));
  endtask

  // cycle in which the pair ahead of a strobed pair was due, from the constant strobe latency
  function automatic longint previous_pair_due(int n, int index, bit raw);
    int serial;
    int previous;
    serial = serial_of(n);
    previous = index - 2;
    if (previous < codewords[serial].first_index() + (n == 0 ? 5 : 1)) begin
      if (n == 0)
        return -1;
      serial--;
      previous = 79;
    end
    if (garbled(serial) || !latency_seen[raw][(previous % 4) / 2])
      return -1;
    return beat_zero(serial) + group_end_beat(previous) + latency_minimum[raw][(previous % 4) / 2];
  endfunction

  // a pair due after the response of the write that set TRIGGER_ARM must have strobed
  task automatic check_arm_start();
    if (arm_start_due > arm_response)
      fail($sformatf("no strobe for %s, due in cycle %0d, after TRIGGER_ARM was set with the response in cycle %0d",
                     arm_start_pair, arm_start_due, arm_response));
    arm_start_due = -1;
  endtask

  task automatic handle_block_strobe(int n, int index, bit raw, longint t);
    int serial;
    strobe_key key;
    strobe_key expected;
    beat_entry entry;
    int lost;
    block_strobes++;
    block_strobes_total++;
    block_strobe_cycle = t;
    if (!arm_possible() && t > arm_changed)
      fail($sformatf("block strobe for codeword %0d block %0d while TRIGGER_ARM is clear", n, index));
    if (index > 79)
      fail($sformatf("block index %0d out of range", index));

    // deskew run and transmitted codeword
    if (!epoch_valid)
      start_epoch(n, t);
    else if (last_valid && n * 128 + index <= last_n * 128 + last_index) begin
      if (restart_allowed)
        start_epoch(n, t);
      else
        fail($sformatf("block strobe for codeword %0d block %0d after codeword %0d block %0d", n, index, last_n,
                       last_index));
    end
    serial = serial_of(n);
    if (!garbled(serial))
      check_known_serial(serial, t, "block strobe");
    if (serial >= codewords.size())
      return;
    if (expect_raw != 2 && raw != expect_raw && !garbled(serial))
      fail($sformatf("block strobe for codeword %0d from the %s stream", n, raw ? "raw" : "corrected"));

    // delivery order when every pair strobes
    if (match_all_mode) begin
      if (index % 2 != 1)
        fail($sformatf("strobe at even block %0d while every pair completes the sequence", index));
      if (index < codewords[serial].first_index())
        fail($sformatf("strobe for marker block %0d of codeword %0d", index, n));
      if (!last_valid) begin
        if (!garbled(serial) && (n != 0 || index != 25))
          fail($sformatf("deskew run starts with codeword %0d block %0d, not codeword 0 block 25", n, index));
      end else begin
        expected = successor(last_n, last_index);
        if (raw != last_raw)
          source_switches++;
        lost = n - last_n - 1;
        if (raw == last_raw && expected.n == n && expected.index == index) begin
          // delivery goes on
        end else if (arm_gap && raw == last_raw && n * 128 + index > last_n * 128 + last_index) begin
          // blocks delivered while the trigger was disarmed
          if (latency_constant) begin
            arm_start_due = previous_pair_due(n, index, raw);
            arm_start_pair = $sformatf("codeword %0d block %0d", n, index - 2);
            if (!arm_writing)
              check_arm_start();
          end
        end else if (garbled(serial)) begin
          // lanes disagree
        end else if (raw == last_raw || raw) begin
          // a cut by the decoder going inactive: the stream starts again on a later codeword,
          // without the first group of that codeword
          if (last_deactivation < last_strobe_cycle - 60 && last_activation < last_strobe_cycle - 60)
            fail($sformatf("%s block strobe for codeword %0d block %0d after %s codeword %0d block %0d, expected block %0d of codeword %0d",
                           raw ? "raw" : "corrected", n, index, last_raw ? "raw" : "corrected", last_n, last_index,
                           expected.index, expected.n));
          else if (lost < 0 || lost > 3 || index != codewords[serial].first_index() + 5)
            fail($sformatf("%s delivery starts again at codeword %0d block %0d after %s codeword %0d block %0d",
                           raw ? "raw" : "corrected", n, index, last_raw ? "raw" : "corrected", last_n, last_index));
          if (raw != last_raw && lost > lost_codewords_maximum)
            lost_codewords_maximum = lost;
        end else begin
          // raw to corrected: nothing lost, nothing twice
          if (last_activation < last_deactivation && t > last_deactivation + 60)
            fail($sformatf("corrected block strobe for codeword %0d block %0d while the decoder is inactive", n, index));
          else if (n != last_n + 1 || last_index != 79 || index != codewords[serial].first_index() + 5)
            fail($sformatf("corrected delivery starts at codeword %0d block %0d after raw codeword %0d block %0d", n,
                           index, last_n, last_index));
        end
      end
      if (!last_valid || last_n != n || last_raw != raw)
        codewords_delivered++;
      entry.epoch = epoch;
      entry.n = n;
      entry.serial = serial;
      entry.index = index - 1;
      entry.raw = raw;
      entry.first = !last_valid || last_n != n;
      entry.trig = 1'b1;
      entry.known = entry_known(serial, raw, index - 1);
      entry.clean = !garbled(serial);
      beat_log.push_back(entry);
    end

    // strobes predicted by the reference sequencer
    if (model_mode) begin
      predict();
      while (predicted_strobes.size() > 0 &&
             predicted_strobes[0].n * 128 + predicted_strobes[0].index < n * 128 + index) begin
        fail($sformatf("missing block strobe for codeword %0d block %0d", predicted_strobes[0].n,
                       predicted_strobes[0].index));
        void'(predicted_strobes.pop_front());
      end
      if (predicted_strobes.size() > 0 && predicted_strobes[0].n == n && predicted_strobes[0].index == index)
        void'(predicted_strobes.pop_front());
      else
        fail($sformatf("unexpected block strobe for codeword %0d block %0d", n, index));
    end

    if (!garbled(serial)) begin
      record_latency(raw, index, t - beat_zero(serial) - group_end_beat(index));
      if (index == 79 && !raw) begin
        last_block_latency[0] = t - beat_zero(serial) - 54;
        last_block_seen = 1'b1;
      end
    end
    last_valid = 1'b1;
    last_n = n;
    last_index = index;
    last_raw = raw;
    last_strobe_cycle = t;
    arm_gap = 1'b0;
  endtask

  task automatic handle_fec_strobe(int n, int count, logic [1:0] cause, longint t);
    int serial;
    codeword_record record;
    longint latency;
    fec_strobes++;
    fec_strobes_total++;
    fec_count_sum += count;
    fec_times.push_back(t);
    if (!arm_possible() && t > arm_changed)
      fail($sformatf("FEC strobe for codeword %0d while TRIGGER_ARM is clear", n));
    if (decoder_inactive && t > decoder_inactive_changed + 10 && !fec_while_inactive_allowed)
      fail($sformatf("FEC strobe for codeword %0d while the decoder is inactive", n));

    if (!epoch_valid)
      start_epoch(n, t);
    else if (fec_last_valid && n <= fec_last_n) begin
      if (restart_allowed)
        start_epoch(n, t);
      else
        fail($sformatf("FEC strobe for codeword %0d after codeword %0d", n, fec_last_n));
    end
    fec_last_valid = 1'b1;
    fec_last_n = n;
    serial = serial_of(n);
    if (!garbled(serial))
      check_known_serial(serial, t, "FEC strobe");
    if (serial >= codewords.size() || garbled(serial))
      return;
    record = codewords[serial];
    if (count != record.count)
      fail($sformatf("FEC count %0d for codeword %0d, expected %0d (%0d errors sent)", count, n, record.count,
                     record.errors));
    if (cause[1] != record.uncorrectable)
      fail($sformatf("FEC uncorrectable cause %0d for codeword %0d, expected %0d", cause[1], n, record.uncorrectable));
    if (cause[0] != (count >= count_threshold))
      fail($sformatf("FEC count cause %0d for codeword %0d with count %0d and threshold %0d", cause[0], n, count,
                     count_threshold));
    if (!fec_raised(record.count, record.uncorrectable))
      fail($sformatf("FEC strobe for codeword %0d that meets no enabled condition", n));
    if ((cause[0] && !count_enable) || (cause[1] && !uncorrectable_enable))
      disabled_cause_strobes++;
    if (record.uncorrectable)
      fec_uncorrectable++;

    if (model_mode) begin
      predict();
      while (predicted_fec.size() > 0 && predicted_fec[0] < n) begin
        fail($sformatf("missing FEC strobe for codeword %0d", predicted_fec[0]));
        void'(predicted_fec.pop_front());
      end
      if (predicted_fec.size() > 0 && predicted_fec[0] == n)
        void'(predicted_fec.pop_front());
      else
        fail($sformatf("unexpected FEC strobe for codeword %0d", n));
    end

    latency = t - beat_zero(serial) - 54;
    if (!fec_latency_seen) begin
      fec_latency_seen = 1'b1;
      fec_latency_minimum = latency;
      fec_latency_maximum = latency;
    end
    if (latency < fec_latency_minimum)
      fec_latency_minimum = latency;
    if (latency > fec_latency_maximum)
      fec_latency_maximum = latency;
    if (latency_constant && fec_latency_minimum != fec_latency_maximum)
      fail($sformatf("FEC strobe latency %0d for codeword %0d, earlier %0d", latency, n,
                     latency == fec_latency_minimum ? fec_latency_maximum : fec_latency_minimum));
  endtask

  // output monitor
  bit monitor_enable = 1'b0;
  bit outputs_known_check = 1'b0;

  always @(negedge clk) begin
    if (outputs_known_check && $isunknown({trig_strobe, trig_stamp, trig_block, trig_cause, trig_fec_strobe, trig_fec_stamp,
                                           trig_fec_cause, trig_fec_count, axi_awready, axi_wready, axi_bvalid, axi_arready,
                                           axi_rvalid, scan_out}))
      fail("unknown output with the decoder off");
    if (monitor_enable && rst_n === 1'b1) begin
      if (trig_strobe === 1'b1 && trig_fec_strobe === 1'b1)
        same_cycle_strobes++;
      if (trig_strobe === 1'b1)
        handle_block_strobe(int'(trig_stamp), int'(trig_block), trig_cause[0], cycle);
      else if (trig_strobe !== 1'b0)
        fail("trig_strobe is unknown");
      if (trig_fec_strobe === 1'b1)
        handle_fec_strobe(int'(trig_fec_stamp), int'(trig_fec_count), trig_fec_cause, cycle);
      else if (trig_fec_strobe !== 1'b0)
        fail("trig_fec_strobe is unknown");
      predict();
    end
  end

  // AXI4-Lite master: inputs change at the falling clk edge after a rising axi_clk
  // edge, handshakes are judged at the falling clk edge before the next one

  bit axi_abort = 1'b0;
  int axi_resets = 0;
  bit axi_reset_check = 1'b0;
  int axi_timeout = 4000;

  realtime last_drive_point = -1.0;

  task automatic axi_drive_point();
    do
      @(negedge clk);
    while (axi_clk !== 1'b1);
    last_drive_point = $realtime;
  endtask

  // a transfer that starts where the previous one ended keeps that drive point
  task automatic axi_start_point();
    if ($realtime != last_drive_point)
      axi_drive_point();
  endtask

  task automatic axi_sample_point();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    int waited;
    aborted = 1'b0;
    response = 2'bxx;
    write_accepted = 1'b0;
    axi_start_point();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      axi_sample_point();
      if (axi_abort) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      axi_drive_point();
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
      if (++waited > axi_timeout) begin
        fail($sformatf("write to 0x%04h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    write_accepted = 1'b1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (axi_abort) begin
        aborted = 1'b1;
        return;
      end
      if (axi_bvalid === 1'b1) begin
        // bvalid rose with axi_clk at the start of the previous clk cycle
        response = axi_bresp;
        write_response_cycle = cycle - 1;
        break;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("no write response from 0x%04h", address));
        aborted = 1'b1;
        return;
      end
    end
    axi_drive_point();
  endtask

  longint read_cycles = 0;
  int reads = 0;

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    int waited;
    longint started;
    aborted = 1'b0;
    response = 2'bxx;
    data = 'x;
    axi_start_point();
    started = cycle;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (axi_abort) begin
        axi_arvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (axi_arready === 1'b1)
        break;
      if (++waited > axi_timeout) begin
        fail($sformatf("read of 0x%04h not accepted", address));
        axi_arvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    axi_drive_point();
    axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      axi_sample_point();
      if (axi_abort) begin
        aborted = 1'b1;
        return;
      end
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        read_cycles += cycle - started;
        reads++;
        break;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("no read data from 0x%04h", address));
        aborted = 1'b1;
        return;
      end
    end
    axi_drive_point();
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobe, response, aborted);
    if (!aborted && response !== expected)
      fail($sformatf("write to 0x%04h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (!aborted && response !== expected)
      fail($sformatf("read of 0x%04h answered %0d, expected %0d", address, response, expected));
    if (!aborted && $isunknown(data))
      fail($sformatf("read of 0x%04h returns unknown bits %h", address, data));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] compared = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & compared) !== (expected & compared))
      fail($sformatf("register 0x%04h reads %h, expected %h (bits %h)", address, data, expected, compared));
  endtask

  // configuration

  // An AXI reset that drops the write or its response leaves TRIGGER_ARM clear, which
  // pulse_axi_reset models. A response that was seen still completes the write.
  task automatic write_control(bit arm, bit capture_run, bit stop_on_trigger);
    logic [1:0] response;
    bit aborted;
    bit armed_before;
    int resets_before;
    armed_before = armed;
    resets_before = axi_resets;
    if (arm && !armed) begin
      arm_writing = 1'b1;
      arm_gap = 1'b1;
    end
    axi_write(CONTROL_ADDRESS, {29'b0, stop_on_trigger, capture_run, arm}, 4'hF, response, aborted);
    arm_writing = 1'b0;
    if (aborted) begin
      arm_start_due = -1;
      return;
    end
    if (response !== OKAY)
      fail($sformatf("write to CONTROL answered %0d", response));
    if (arm != armed_before)
      arm_response = write_response_cycle;
    if (!arm && armed_before) begin
      armed = 1'b0;
      arm_changed = arm_response;
      model_step = 0;
      if (block_strobe_cycle > arm_response)
        fail($sformatf("block strobe in cycle %0d after TRIGGER_ARM was cleared with the response in cycle %0d",
                       block_strobe_cycle, arm_response));
      if (fec_times.size() > 0 && fec_times[fec_times.size() - 1] > arm_response)
        fail($sformatf("FEC strobe in cycle %0d after TRIGGER_ARM was cleared with the response in cycle %0d",
                       fec_times[fec_times.size() - 1], arm_response));
    end
    if (arm && axi_resets == resets_before)
      armed = 1'b1;
    if (arm_start_due >= 0)
      check_arm_start();
  endtask

  task automatic write_comparator(int number, logic [65:0] pattern_value, logic [65:0] mask_value);
    logic [15:0] base;
    base = 16'h0100 + 16'(32 * number);
    write_register(base + 16'h0, pattern_value[31:0]);
    write_register(base + 16'h4, pattern_value[63:32]);
    write_register(base + 16'h8, {30'b0, pattern_value[65:64]});
    write_register(base + 16'hC, mask_value[31:0]);
    write_register(base + 16'h10, mask_value[63:32]);
    write_register(base + 16'h14, {30'b0, mask_value[65:64]});
    pattern[number] = pattern_value;
    mask[number] = mask_value;
  endtask

  task automatic write_sequence(int length, int step_0, int step_1, int step_2, int step_3);
    write_register(SEQUENCE_ADDRESS, {12'b0, 4'(step_3), 4'(step_2), 4'(step_1), 4'(step_0), 2'b0, 2'(length - 1)});
    sequence_length = length;
    sequence_steps[0] = step_0;
    sequence_steps[1] = step_1;
    sequence_steps[2] = step_2;
    sequence_steps[3] = step_3;
  endtask

  task automatic write_event_control(bit count_on, bit uncorrectable_on, int threshold);
    write_register(EVENT_CONTROL_ADDRESS, {19'b0, 5'(threshold), 6'b0, uncorrectable_on, count_on});
    count_enable = count_on;
    uncorrectable_enable = uncorrectable_on;
    count_threshold = threshold;
  endtask

  task automatic write_compare_enable(logic [15:0] value);
    write_register(COMPARE_ENABLE_ADDRESS, {16'b0, value});
    compare_enable = value;
  endtask

  task automatic read_identity();
    logic [31:0] data;
    read_register(ID_ADDRESS, data);
    if (data[31:8] !== 24'hFEC100)
      fail($sformatf("ID reads %h", data));
    n_cmp = int'(data[7:0]);
    if (n_cmp < 4 || n_cmp > 12) begin
      fail($sformatf("ID gives %0d comparators", n_cmp));
      n_cmp = 4;
    end
  endtask

  // one comparator that matches every block, taken twice, so that every block pair strobes
  task automatic configure_match_all(bit capture_run);
    match_all_mode = 1'b1;
    model_mode = 1'b0;
    write_comparator(0, '0, '0);
    write_compare_enable(16'h0001);
    write_sequence(2, 0, 0, 0, 0);
    write_event_control(1'b1, 1'b1, 0);
    write_control(1'b1, capture_run, 1'b0);
  endtask

  task automatic write_am_spacing(int spacing);
    longint early;
    restart_allowed = 1'b1;
    early = cycle;
    write_register(AM_SPACING_ADDRESS, 32'(spacing));
    am_spacing = spacing;
    restart_lanes(early, cycle + 2);
  endtask

  // resets and the power controller

  task automatic assert_decoder_inactive(bit inactive);
    if (inactive != decoder_inactive) begin
      decoder_inactive_changed = cycle;
      if (inactive)
        last_deactivation = cycle;
      else
        last_activation = cycle;
    end
    decoder_inactive = inactive;
  endtask

  task automatic power_on(int reset_cycles, bit decoder_on);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    dec_rst_n = 1'b0;
    dec_iso_en = 1'b1;
    dec_rail_good = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    decoder_inactive = 1'b1;
    for (int i = 0; i < 16; i++) begin
      pattern[i] = '0;
      mask[i] = '0;
    end
    wait_cycles(reset_cycles);
    axi_drive_point();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    axi_reset_check = 1'b1;
    if (decoder_on)
      decoder_power_up();
  endtask

  task automatic decoder_power_up();
    note("decoder power-up starts");
    dec_rail_good = 1'b1;
    wait_cycles(8);
    dec_rst_n = 1'b1;
    wait_cycles(4);
    dec_iso_en = 1'b0;
    assert_decoder_inactive(1'b0);
  endtask

  task automatic decoder_power_down();
    note("decoder power-down starts");
    dec_iso_en = 1'b1;
    assert_decoder_inactive(1'b1);
    wait_cycles(4);
    dec_rst_n = 1'b0;
    wait_cycles(4);
    dec_rail_good = 1'b0;
  endtask

  // core reset, asserted at a falling clk edge, with the bench's own state following it
  longint core_reset_asserted = -1;
  longint core_reset_released = -1;

  task automatic pulse_core_reset(int length);
    restart_allowed = 1'b1;
    rst_n = 1'b0;
    core_reset_asserted = cycle;
    fork
      check_ready_low(length, 6);
    join_none
    wait_cycles(length);
    rst_n = 1'b1;
    core_reset_released = cycle;
    restart_lanes(cycle, cycle + 8);
    model_step = 0;
    counter_codewords = 0;
    counter_corrected = 0;
    counter_uncorrectable = 0;
    block_strobes = 0;
    fec_strobes = 0;
    fec_count_sum = 0;
  endtask

  // AXI reset over whole axi_clk cycles, dropping the master's transfer. The configuration
  // registers hold their reset values from the second axi_clk edge that takes the reset, so a
  // strobe may leave up to that edge's clk cycle, if the trigger was armed or a write that
  // arms it had its address and data accepted.
  task automatic pulse_axi_reset(int axi_cycles);
    axi_drive_point();
    axi_abort = 1'b1;
    axi_aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_resets++;
    if (armed || (arm_writing && write_accepted))
      arm_changed = cycle + 4;
    armed = 1'b0;
    model_step = 0;
    repeat (axi_cycles - 1)
      axi_drive_point();
    compare_enable = '0;
    count_enable = 1'b0;
    uncorrectable_enable = 1'b0;
    count_threshold = 8;
    am_spacing = 4096;
    sequence_length = 1;
    foreach (sequence_steps[i])
      sequence_steps[i] = 0;
    for (int i = 0; i < 16; i++) begin
      pattern[i] = '0;
      mask[i] = '0;
    end
    axi_drive_point();
    axi_aresetn = 1'b1;
    axi_abort = 1'b0;
  endtask

  longint decoder_reset_asserted = -1;

  task automatic pulse_decoder_reset(int length);
    if (debug)
      note("decoder reset");
    dec_rst_n = 1'b0;
    decoder_reset_asserted = cycle;
    assert_decoder_inactive(1'b1);
    wait_cycles(length);
    dec_rst_n = 1'b1;
    assert_decoder_inactive(dec_iso_en || !dec_rail_good);
  endtask

  // no ready while the logic behind the port is in reset, after a margin for the port
  // register and the rst_n synchronizer
  task automatic check_ready_low(int length, int margin);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      if (i >= margin && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
        fail($sformatf("AXI ready high in cycle %0d of a reset (awready %b wready %b arready %b)", i, axi_awready,
                       axi_wready, axi_arready));
    end
  endtask

  // From the first axi_clk edge that takes axi_aresetn low to the end of the reset, the slave
  // neither accepts nor answers, once the power-on reset has acted.
  logic axi_reset_taken = 1'b1;

  always @(posedge axi_clk)
    axi_reset_taken <= axi_aresetn;

  always @(negedge clk)
    if (axi_reset_check && axi_reset_taken === 1'b0 &&
        (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
         axi_rvalid !== 1'b0))
      fail($sformatf("AXI port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b", axi_awready,
                     axi_wready, axi_arready, axi_bvalid, axi_rvalid));

  // capture buffer

  function automatic logic [135:0] expected_entry(beat_entry entry, bit mark);
    codeword_record record;
    record = codewords[entry.serial];
    return {entry.trig, mark, entry.raw, entry.first, record.blocks[entry.index + 1], record.blocks[entry.index]};
  endfunction

  task automatic read_entry(int number, output logic [159:0] value);
    logic [31:0] data;
    for (int w = 0; w < 5; w++) begin
      read_register(CAPTURE_ADDRESS + 16'(32 * number + 4 * w), data);
      value[32 * w +: 32] = data;
    end
  endtask

  function automatic bit entry_matches(logic [159:0] value, beat_entry entry);
    logic [135:0] expected;
    expected = expected_entry(entry, value[134]);
    return value[135:0] == expected && value[159:136] == '0;
  endfunction

  // reads the last entries written, finds them in the delivery log by content and compares
  task automatic check_capture(int limit);
    logic [31:0] pointer;
    logic [159:0] values[$];
    logic [159:0] value;
    int next;
    int written;
    int count;
    int aligned;
    int matched;
    int known;
    int marked_serial;
    int newest;
    logic [31:0] data;

    // traffic may go on while the entries are read, so the search starts from the log as it
    // stood before the first read
    newest = beat_log.size() - 1;
    read_register(CAPTURE_POINTER_ADDRESS, pointer);
    next = int'(pointer[7:0]);
    written = pointer[8] ? 256 : next;
    count = written < limit ? written : limit;
    if (count == 0) begin
      fail("capture buffer holds no entry");
      return;
    end
    for (int m = 0; m < count; m++) begin
      read_entry((next - 1 - m + 256) % 256, value);
      values.push_back(value);
    end
    for (int w = 5; w < 8; w++) begin
      read_register(CAPTURE_ADDRESS + 16'(32 * ((next + 255) % 256) + 4 * w), data);
      if (data !== '0)
        fail($sformatf("capture word %0d reads %h", w, data));
    end

    // the newest entry in the log, by content
    aligned = -1;
    for (int j = newest; j >= 0 && j >= newest - 600 && aligned < 0; j--) begin
      matched = 0;
      known = 0;
      for (int m = 0; m < count && j - m >= 0 && known < 8; m++) begin
        if (beat_log[j - m].known) begin
          known++;
          if (entry_matches(values[m], beat_log[j - m]))
            matched++;
        end
      end
      if (matched >= 2 && 2 * matched > known)
        aligned = j;
    end
    if (aligned < 0) begin
      fail($sformatf("the newest capture entry %0d (%h) matches no delivered block pair", (next + 255) % 256,
                     values[0]));
      if (debug) begin
        for (int m = 0; m < count; m++)
          note($sformatf("entry %0d reads %h", (next - 1 - m + 256) % 256, values[m][135:0]));
        for (int j = newest; j >= 0; j--)
          if (entry_matches(values[0], beat_log[j]) || entry_matches(values[1], beat_log[j]))
            note($sformatf("entry content found at delivered codeword %0d blocks %0d,%0d, %0d pairs before the newest",
                           beat_log[j].n, beat_log[j].index, beat_log[j].index + 1, newest - j));
        for (int j = newest; j >= 0 && j > newest - count; j--)
          note($sformatf("delivered codeword %0d blocks %0d,%0d%s: %h", beat_log[j].n, beat_log[j].index,
                         beat_log[j].index + 1, beat_log[j].known ? "" : " (unknown)", expected_entry(beat_log[j], 1'b0)));
      end
      return;
    end

    // every entry, flags included
    known = 0;
    marked_serial = -1;
    for (int m = count - 1; m >= 0; m--) begin
      beat_entry entry;
      if (aligned - m < 0)
        continue;
      entry = beat_log[aligned - m];
      if (values[m][134]) begin
        if (!codewords[entry.serial].uncorrectable)
          fail($sformatf("capture entry of codeword %0d blocks %0d,%0d carries the uncorrectable mark", entry.n,
                         entry.index, entry.index + 1));
        marked_serial = entry.serial;
        marked_entries++;
      end else if (marked_serial == entry.serial) begin
        fail($sformatf("capture entry of codeword %0d blocks %0d,%0d lost the uncorrectable mark", entry.n,
                       entry.index, entry.index + 1));
      end
      if (!entry.known)
        continue;
      known++;
      if (!entry_matches(values[m], entry))
        fail($sformatf("capture entry %0d for codeword %0d blocks %0d,%0d reads %h, expected %h",
                       (next - 1 - m + 256) % 256, entry.n, entry.index, entry.index + 1, values[m][135:0],
                       expected_entry(entry, values[m][134])));
    end
    note($sformatf("capture: %0d entries read, %0d compared, %0d with the uncorrectable mark so far", count, known,
                   marked_entries));
  endtask

  // traffic helpers

  task automatic start_traffic(int mode);
    valid_mode = mode;
  endtask

  task automatic stop_traffic(int drain);
    valid_mode = VALID_OFF;
    wait_cycles(drain);
  endtask

  task automatic wait_for_delivered(int count, int timeout);
    int start;
    start = counter_codewords + codewords_delivered;
    for (int i = 0; i < timeout; i++) begin
      @(negedge clk);
      if (counter_codewords + codewords_delivered - start >= count)
        return;
    end
    fail($sformatf("%0d codewords not delivered in %0d cycles", count, timeout));
  endtask

  bit debug = 1'b0;

  task automatic wait_for_epoch(int timeout);
    int start;
    logic [31:0] status;
    logic [31:0] previous;
    start = epochs_started;
    previous = 'x;
    for (int i = 0; i < timeout; i++) begin
      if (debug && i % 64 == 0) begin
        read_register(STATUS_ADDRESS, status);
        if (status !== previous)
          note($sformatf("STATUS %h, newest complete codeword %0d", status, newest_complete()));
        previous = status;
      end
      @(negedge clk);
      if (epochs_started > start)
        return;
    end
    fail($sformatf("no deskew run started in %0d cycles", timeout));
  endtask

  function automatic longint newest_complete();
    for (int s = codewords.size() - 1; s >= 0; s--)
      if (codewords[s].last_word_cycle >= 0)
        return s;
    return -1;
  endfunction

  // waits for the cycle a given number of cycles after the last lane word of a codeword
  task automatic wait_codeword_position(int position);
    longint serial;
    longint target;
    serial = newest_complete();
    wait_cycles(1);
    while (newest_complete() == serial)
      wait_cycles(1);
    target = codewords[newest_complete()].last_word_cycle + position;
    while (cycle < target)
      wait_cycles(1);
  endtask

  task automatic check_status(logic [31:0] expected, logic [31:0] compared);
    expect_register(STATUS_ADDRESS, expected, compared);
  endtask

  // every codeword delivered corrected gives its event when the conditions hold
  int fec_seen[longint];

  always @(negedge clk)
    if (monitor_enable && trig_fec_strobe === 1'b1)
      fec_seen[longint'(epoch) * 65536 + trig_fec_stamp] = 1;

  task automatic check_fec_complete(int first_entry = 0);
    longint key;
    int checked;
    checked = 0;
    foreach (beat_log[j]) begin
      if (j < first_entry || !beat_log[j].first || beat_log[j].raw || !beat_log[j].clean)
        continue;
      if (!fec_raised(codewords[beat_log[j].serial].count, codewords[beat_log[j].serial].uncorrectable))
        continue;
      key = longint'(beat_log[j].epoch) * 65536 + beat_log[j].n;
      checked++;
      if (!fec_seen.exists(key))
        fail($sformatf("no FEC strobe for codeword %0d", beat_log[j].n));
    end
    note($sformatf("%0d FEC strobes expected and seen", checked));
  endtask

  task automatic check_counters();
    logic [31:0] data;
    expect_register(TRIGGER_COUNT_ADDRESS, 32'(block_strobes));
    expect_register(EVENT_COUNT_ADDRESS, 32'(fec_strobes));
    if (model_mode) begin
      expect_register(CODEWORD_COUNT_ADDRESS, 32'(counter_codewords));
      expect_register(CORRECTED_COUNT_ADDRESS, 32'(counter_corrected));
      expect_register(UNCORRECTABLE_COUNT_ADDRESS, 32'(counter_uncorrectable));
    end
    write_register(TRIGGER_COUNT_ADDRESS, 32'hFFFF_FFFF);
    expect_register(TRIGGER_COUNT_ADDRESS, 32'h0);
    write_register(EVENT_COUNT_ADDRESS, 32'h1234);
    expect_register(EVENT_COUNT_ADDRESS, 32'h0);
    block_strobes = 0;
    fec_strobes = 0;
  endtask

  // end-of-run checks and notes, also at the end of a phase
  task automatic close_checks();
    if (model_mode) begin
      predict();
      foreach (predicted_strobes[i])
        fail($sformatf("missing block strobe for codeword %0d block %0d", predicted_strobes[i].n,
                       predicted_strobes[i].index));
      foreach (predicted_fec[i])
        fail($sformatf("missing FEC strobe for codeword %0d", predicted_fec[i]));
    end
    note($sformatf("%0d block strobes, %0d FEC strobes, %0d cycles with both, %0d source switches, %0d deskew runs",
                   block_strobes_total, fec_strobes_total, same_cycle_strobes, source_switches, epochs_started));
    for (int r = 0; r < 2; r++)
      for (int p = 0; p < 2; p++)
        if (latency_seen[r][p])
          note($sformatf("%s stream, pair %0d of a group: strobe %0d to %0d cycles after the group's last deskewed beat",
                         r ? "raw" : "corrected", p, latency_minimum[r][p], latency_maximum[r][p]));
    if (fec_strobes_total > 0)
      note($sformatf("FEC strobe %0d to %0d cycles after the codeword's last deskewed beat", fec_latency_minimum,
                     fec_latency_maximum));
    if (reads > 0)
      note($sformatf("%0d AXI reads, %0.1f clk cycles each from ARVALID to RVALID", reads,
                     real'(read_cycles) / real'(reads)));
  endtask

  task automatic finish_run();
    close_checks();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // runs

  int capture_base = 0;

  // lane skew from a common arbitrary bit offset, pushed ahead of the first codeword
  task automatic setup_lanes(int skew_words);
    int offset;
    offset = $urandom_range(0, 31);
    for (int l = 0; l < 4; l++) begin
      int bits;
      bits = offset + $urandom_range(0, 32 * skew_words);
      if (debug)
        note($sformatf("lane %0d starts after %0d bits (%0d words and %0d bits)", l, bits, bits / 32, bits % 32));
      push_garbage(l, bits);
    end
  endtask

  task automatic bring_up(bit decoder_on, int mode);
    power_on(16, decoder_on);
    read_identity();
    write_am_spacing(8);
    restart_allowed = 1'b0;
    capture_base = beat_log.size();
    monitor_enable = 1'b1;
    start_traffic(mode);
  endtask

  // a capture entry read while capture keeps writing, about 100 block beats after it was written
  task automatic check_entry_while_running();
    logic [159:0] value;
    int k;
    k = beat_log.size() - 100;
    if (k < capture_base)
      return;
    read_entry((k - capture_base) % 256, value);
    if (beat_log[k].known && !entry_matches(value, beat_log[k]))
      fail($sformatf("capture entry %0d read during capture: %h, expected %h", (k - capture_base) % 256,
                     value[135:0], expected_entry(beat_log[k], value[134])));
  endtask

  // block 79 is in pair 1 of the last group, whose latency the bench holds constant
  task automatic print_latency_figure();
    longint latency;
    if (latency_seen[0][1]) begin
      latency = latency_maximum[0][1] + group_end_beat(79) - 54;
      $display("FIGURE latency_cycles %0d", latency);
      note($sformatf("block 79 strobe %0d cycles after the last deskewed beat", latency));
      if (last_block_seen && last_block_latency[0] != latency)
        fail($sformatf("block 79 strobe %0d cycles after the last deskewed beat, expected %0d", last_block_latency[0],
                       latency));
      if (latency > 125)
        fail($sformatf("latency from the last deskewed beat to the strobe of block 79 is %0d cycles", latency));
    end else
      fail("no corrected block 79 strobe to measure the latency");
  endtask

  task automatic run_workload();
    real from_ns;
    real to_ns;
    int first;
    logic [65:0] pattern_value;
    logic [65:0] mask_value;
    int bit_position;

    setup_lanes(100);
    error_minimum = 15;
    error_maximum = 15;
    data_run_maximum = 40;
    latency_constant = 1'b1;
    power_on(16, 1'b1);
    read_identity();
    write_am_spacing(8);
    restart_allowed = 1'b0;

    // every comparator armed on the sync header and two payload bits
    for (int i = 0; i < n_cmp; i++) begin
      mask_value = 66'h3;
      pattern_value = 66'h2;
      for (int b = 0; b < 2; b++) begin
        bit_position = $urandom_range(2, 65);
        mask_value[bit_position] = 1'b1;
        pattern_value[bit_position] = 1'($urandom());
      end
      write_comparator(i, pattern_value, mask_value);
    end
    write_compare_enable(16'((1 << n_cmp) - 1));
    write_sequence(4, 0, 1, 2, 3);
    write_event_control(1'b1, 1'b1, 15);
    model_mode = 1'b1;
    expect_raw = 0;
    write_control(1'b1, 1'b1, 1'b0);
    monitor_enable = 1'b1;
    start_traffic(VALID_FULL);

    wait_for_epoch(20000);
    from_ns = $realtime;
    first = fec_strobes + 4;
    for (int i = 0; i < 20000 && fec_strobes < first + 300; i++)
      wait_cycles(1);
    to_ns = $realtime;
    if (fec_strobes < first + 300)
      fail($sformatf("only %0d FEC strobes in the workload", fec_strobes));
    else
      $display("FIGURE codeword_cycles %0.2f",
               real'(fec_times[fec_times.size() - 1] - fec_times[first]) / real'(fec_times.size() - 1 - first));
    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", to_ns);
    note($sformatf("FEC strobe latency %0d to %0d cycles at full input rate", fec_latency_minimum,
                   fec_latency_maximum));

    stop_traffic(600);
    check_capture(24);
    check_counters();
    check_status(32'h0000_003F, 32'h0000_017F);
    print_latency_figure();
  endtask

  task automatic run_blocks();
    setup_lanes(100);
    set_line_phases(1'b0);
    force_control_groups = 1'b1;
    data_run_maximum = 6;
    error_minimum = 0;
    error_maximum = 15;
    latency_constant = 1'b1;
    bring_up(1'b1, VALID_LINE);
    configure_match_all(1'b1);
    wait_for_epoch(20000);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(250);
      check_entry_while_running();
    end
    wait_for_delivered(30, 4000);
    check_status(32'h0000_003F, 32'h0000_017F);
    write_control(1'b1, 1'b0, 1'b0);
    stop_traffic(600);
    check_capture(64);
    check_fec_complete();
    check_counters();
    print_latency_figure();

    // TRIGGER_ARM cleared and set again at spread positions of the block stream, so that
    // some response falls just before a strobe
    start_traffic(VALID_LINE);
    wait_for_delivered(2, 2000);
    for (int position = 0; position < 55; position += 5) begin
      wait_codeword_position(position);
      write_control(1'b0, 1'b0, 1'b0);
      wait_codeword_position((position + 31) % 55);
      write_control(1'b1, 1'b0, 1'b0);
    end
    wait_for_delivered(2, 2000);
    stop_traffic(600);
  endtask

  // traffic with new event conditions, set while no event is in flight
  task automatic fec_condition_phase(bit count_on, bit uncorrectable_on, int threshold);
    int first_entry;
    int strobes_before;
    write_event_control(count_on, uncorrectable_on, threshold);
    first_entry = beat_log.size();
    strobes_before = fec_strobes_total;
    start_traffic(VALID_BURST);
    wait_for_delivered(16, 3000);
    stop_traffic(600);
    check_fec_complete(first_entry);
    if (fec_strobes_total == strobes_before)
      fail($sformatf("no FEC strobe with COUNT_ENABLE %0d, UNCORRECTABLE_ENABLE %0d and COUNT_THRESHOLD %0d", count_on,
                     uncorrectable_on, threshold));
  endtask

  task automatic run_uncorrectable();
    int corrected_sum;
    int uncorrectable_sum;
    int delivered;
    setup_lanes(100);
    set_line_phases(1'b0);
    error_minimum = 0;
    error_maximum = 15;
    uncorrectable_period = 2;
    latency_constant = 1'b1;
    bring_up(1'b1, VALID_BURST);
    configure_match_all(1'b1);
    write_event_control(1'b1, 1'b1, 12);
    wait_for_epoch(20000);
    wait_for_delivered(30, 4000);
    write_control(1'b1, 1'b0, 1'b0);
    stop_traffic(600);
    check_capture(64);
    check_fec_complete();

    // each condition alone, with uncorrectable codewords
    // At threshold 0 every uncorrectable codeword strobes on its count. At threshold 1 only
    // those with a root found carry the count cause.
    fec_condition_phase(1'b1, 1'b0, 0);
    fec_condition_phase(1'b0, 1'b1, 1);
    if (disabled_cause_strobes == 0)
      fail("no FEC strobe gave the cause of a disabled condition");

    // counters over every delivered codeword
    corrected_sum = 0;
    uncorrectable_sum = 0;
    delivered = 0;
    foreach (beat_log[j]) begin
      if (!beat_log[j].first)
        continue;
      delivered++;
      corrected_sum += codewords[beat_log[j].serial].count;
      uncorrectable_sum += codewords[beat_log[j].serial].uncorrectable;
    end
    if (uncorrectable_sum < 5)
      fail($sformatf("only %0d uncorrectable codewords delivered", uncorrectable_sum));
    expect_register(CODEWORD_COUNT_ADDRESS, 32'(delivered));
    expect_register(CORRECTED_COUNT_ADDRESS, 32'(corrected_sum));
    expect_register(UNCORRECTABLE_COUNT_ADDRESS, 32'(uncorrectable_sum));
    check_counters();
    print_latency_figure();
  endtask

  // the decoder isolated and released at every cycle position of a codeword
  task automatic run_switching();
    int switches_off;
    setup_lanes(100);
    error_minimum = 0;
    error_maximum = 15;
    parity_errors_only = 1'b1;
    expect_raw = 2;
    bring_up(1'b1, VALID_FULL);
    configure_match_all(1'b1);
    wait_for_epoch(20000);
    wait_for_delivered(3, 2000);
    for (int position = 0; position < 55; position++) begin
      wait_codeword_position(position);
      if (debug)
        note($sformatf("isolation at position %0d", position));
      dec_iso_en = 1'b1;
      assert_decoder_inactive(1'b1);
      wait_cycles(40);
      wait_codeword_position((position * 23 + 11) % 55);
      if (debug)
        note($sformatf("release at position %0d", (position * 23 + 11) % 55));
      dec_iso_en = 1'b0;
      assert_decoder_inactive(1'b0);
      wait_cycles(100);
    end
    wait_for_delivered(4, 2000);
    write_control(1'b1, 1'b0, 1'b0);
    stop_traffic(600);
    if (source_switches < 80)
      fail($sformatf("only %0d source switches seen", source_switches));
    if (same_cycle_strobes == 0)
      fail("no block strobe and FEC strobe in the same cycle");
    note($sformatf("corrected to raw loses at most %0d whole codewords", lost_codewords_maximum));
    if (latency_seen[0][1] && latency_seen[1][1])
      note($sformatf("decoder delay seen at the strobes: %0d cycles", latency_minimum[0][1] - latency_minimum[1][1]));
    check_capture(24);
  endtask

  // power-down and power-up in mid-codeword, a decoder reset alone, raw triggering with the
  // rail down, and the clamps held while the decoder's other east ports move
  bit clamp_hold_check = 1'b0;
  bit clamp_open_check = 1'b0;

  always @(negedge clk) begin
    if (clamp_hold_check && trig_fec_strobe === 1'b1)
      fail("FEC strobe while the decoder is isolated");
    if (clamp_hold_check && trig_strobe === 1'b1 && trig_cause[0] !== 1'b1)
      fail("corrected block strobe while the decoder is isolated");
    if (clamp_open_check && trig_strobe === 1'b1 && trig_cause[0] !== 1'b0)
      fail("raw block strobe while the decoder is active");
  end

  // scan_en and test_mode stay 0, as in all functional use, because scan_en shifts every
  // chain of a scanned netlist.
  task automatic toggle_rail_and_reset(int count);
    for (int i = 0; i < count; i++) begin
      dec_rst_n = 1'($urandom());
      dec_rail_good = 1'($urandom());
      wait_cycles($urandom_range(1, 5));
    end
    dec_rst_n = 1'b0;
    dec_rail_good = 1'b0;
  endtask

  task automatic run_power();
    int raw_strobes;
    int fec_before;
    int delivered_before;
    logic [31:0] data;
    setup_lanes(100);
    set_line_phases(1'b0);
    error_minimum = 0;
    error_maximum = 15;
    parity_errors_only = 1'b1;
    expect_raw = 2;
    bring_up(1'b1, VALID_LINE);
    configure_match_all(1'b1);
    wait_for_epoch(20000);
    wait_for_delivered(4, 2000);
    check_status(32'h0000_003F, 32'h0000_007F);

    // power-down in mid-codeword, then raw triggering with the rail down: every strobe raw,
    // every pair of every codeword in order, no FEC strobe and every output known
    wait_codeword_position(17);
    decoder_power_down();
    wait_cycles(300);
    fec_before = fec_strobes;
    raw_strobes = block_strobes;
    delivered_before = codewords_delivered;
    expect_raw = 1;
    outputs_known_check = 1'b1;
    check_status(32'h0000_005F, 32'h0000_007F);
    wait_for_delivered(6, 2000);
    if (fec_strobes != fec_before)
      fail("FEC strobes with the decoder off");
    if (block_strobes - raw_strobes < 30 * (codewords_delivered - delivered_before - 1))
      fail($sformatf("raw triggering with the decoder off: %0d strobes for %0d codewords", block_strobes - raw_strobes,
                     codewords_delivered - delivered_before));
    outputs_known_check = 1'b0;
    expect_raw = 2;

    // power-up in mid-codeword
    wait_codeword_position(41);
    decoder_power_up();
    wait_cycles(400);
    check_status(32'h0000_003F, 32'h0000_007F);
    wait_for_delivered(4, 2000);
    if (fec_strobes == fec_before)
      fail("no FEC strobe after power-up");

    // decoder reset alone, an access in the first cycle after it
    wait_codeword_position(29);
    pulse_decoder_reset(8);
    read_register(STATUS_ADDRESS, data);
    wait_cycles(400);
    wait_for_delivered(4, 2000);
    check_status(32'h0000_003F, 32'h0000_007F);

    write_control(1'b1, 1'b0, 1'b0);
    wait_cycles(300);
    check_capture(24);
    write_control(1'b1, 1'b1, 1'b0);

    // isolation held while the rail and the decoder reset move: the clamps stay closed
    decoder_power_down();
    wait_cycles(300);
    clamp_hold_check = 1'b1;
    fork
      toggle_rail_and_reset(200);
      repeat (4) begin
        wait_cycles(50);
        check_status(32'h0000_0040, 32'h0000_0060);
      end
    join
    clamp_hold_check = 1'b0;
    wait_cycles(20);

    // decoder active: the clamps stay open
    decoder_power_up();
    wait_cycles(400);
    clamp_open_check = 1'b1;
    repeat (4) begin
      wait_cycles(150);
      check_status(32'h0000_0020, 32'h0000_0060);
    end
    clamp_open_check = 1'b0;
    stop_traffic(600);
  endtask

  // BIST: all ten macros with the decoder on, with the decoder off, and ended by isolation
  // or by a decoder reset during the run
  task automatic run_bist_once(logic [9:0] expected_pass, int disturbance);
    logic [31:0] status;
    int waited;
    restart_allowed = 1'b1;
    write_register(BIST_CONTROL_ADDRESS, 32'h1);
    read_register(BIST_STATUS_ADDRESS, status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0)
      fail($sformatf("BIST_STATUS %h just after the start", status));
    write_register(BIST_CONTROL_ADDRESS, 32'h1);
    if (disturbance == 1) begin
      wait_cycles(60);
      dec_iso_en = 1'b1;
      assert_decoder_inactive(1'b1);
    end else if (disturbance == 2) begin
      wait_cycles(60);
      pulse_decoder_reset(8);
    end
    waited = 0;
    do begin
      wait_cycles(500);
      read_register(BIST_STATUS_ADDRESS, status);
      waited += 500;
    end while (status[1] !== 1'b1 && waited < 200000);
    if (status[1] !== 1'b1)
      fail("BIST not done after 200000 cycles");
    if (status[0] !== 1'b0 || status[11:2] !== '0 || status[21:12] !== expected_pass)
      fail($sformatf("BIST_STATUS %h: busy %b, fail %b, pass %b, expected pass %b", status, status[0], status[11:2],
                     status[21:12], expected_pass));
    else
      note($sformatf("BIST done after about %0d cycles, pass %b", waited, status[21:12]));
    if (disturbance == 1) begin
      wait_cycles(10);
      dec_iso_en = 1'b0;
      assert_decoder_inactive(1'b0);
    end
  endtask

  task automatic run_bist();
    setup_lanes(100);
    set_line_phases(1'b0);
    error_minimum = 0;
    error_maximum = 15;
    power_on(16, 1'b1);
    read_identity();
    write_am_spacing(8);
    restart_allowed = 1'b0;
    monitor_enable = 1'b1;
    configure_match_all(1'b0);
    run_bist_once(10'h3FF, 0);
    decoder_power_down();
    run_bist_once(10'h0FF, 0);
    decoder_power_up();

    run_bist_once(10'h0FF, 1);
    run_bist_once(10'h0FF, 2);

    // the delay buffer after BIST, and the capture macros from a fresh start
    capture_base = beat_log.size();
    write_control(1'b1, 1'b1, 1'b0);
    start_traffic(VALID_LINE);
    wait_for_epoch(20000);
    wait_for_delivered(6, 2000);
    write_control(1'b1, 1'b0, 1'b0);
    stop_traffic(600);
    check_capture(24);
    check_fec_complete();
    check_counters();
  endtask

  // Raw to corrected, with codeword n0 cut in the decoder by a BIST start or met by a lane
  // restart, then the deskew run after the relock. The reference sequencer's predictions
  // follow neither a switch of source nor a deskew restart, so model_mode stays off and each
  // deskew run is checked against the strobes recorded at the ports. The general monitor
  // still maps each run to its transmitted codewords, checks the marker that starts it and
  // each FEC count, and holds each stage of a round to its stream through expect_raw.
  typedef struct {
    longint t;
    int n;
    int index;
    bit raw;
  } port_strobe;

  bit run_recording = 1'b0;
  port_strobe run_strobes[$];
  int run_events[$];
  int run_reported = -1;

  always @(negedge clk)
    if (run_recording && rst_n === 1'b1) begin
      if (trig_strobe === 1'b1)
        run_strobes.push_back('{cycle, int'(trig_stamp), int'(trig_block), trig_cause[0]});
      if (trig_fec_strobe === 1'b1) begin
        run_events.push_back(int'(trig_fec_stamp));
        if (int'(trig_fec_stamp) > run_reported)
          run_reported = int'(trig_fec_stamp);
      end
    end

  task automatic record_run();
    run_strobes.delete();
    run_events.delete();
    run_reported = -1;
    run_recording = 1'b1;
  endtask

  function automatic bit lanes_complete(int serial);
    if (serial >= codewords.size())
      return 1'b0;
    return codewords[serial].last_word_cycle >= 0;
  endfunction

  task automatic wait_lanes_complete(int serial);
    while (!lanes_complete(serial))
      wait_cycles(1);
  endtask

  // first group of codeword 0 and of the first corrected codeword only fill the descrambler
  function automatic int first_delivered(int n, int corrected_from);
    return (n % am_spacing == 0 ? 20 : 0) + (n == 0 || n == corrected_from ? 4 : 0);
  endfunction

  // One strobe for every pair in order from codeword 0 of the run, raw below corrected_from
  // and corrected from it on, and a corrected codeword exactly when the decoder reported it.
  // Unless settled, the last codeword may still be on its way.
  task automatic check_run(string run, int corrected_from, int minimum, bit settled);
    port_strobe strobe;
    int n;
    int index;
    int complete;
    int unreported;
    int first_unreported;
    bit delivered[int];
    bit reported[int];

    // pairs in order
    n = 0;
    index = first_delivered(0, corrected_from);
    complete = -1;
    foreach (run_strobes[k]) begin
      strobe = run_strobes[k];
      if (strobe.n != n || strobe.index != index) begin
        fail($sformatf("%s: block strobe in cycle %0d for codeword %0d block %0d, expected codeword %0d block %0d",
                       run, strobe.t, strobe.n, strobe.index, n, index));
        break;
      end
      if (strobe.raw != (n < corrected_from)) begin
        fail($sformatf("%s: block strobe in cycle %0d for codeword %0d block %0d from the %s stream", run, strobe.t, n,
                       index, strobe.raw ? "raw" : "corrected"));
        break;
      end
      if (index == 78)
        complete = n;
      index += 2;
      if (index > 78) begin
        n++;
        index = first_delivered(n, corrected_from);
      end
    end
    if (settled && run_strobes.size() > 0 && run_strobes[run_strobes.size() - 1].index != 78)
      fail($sformatf("%s: delivery stops at block %0d of codeword %0d", run, run_strobes[run_strobes.size() - 1].index,
                     run_strobes[run_strobes.size() - 1].n));
    if (run_strobes.size() == 0)
      fail($sformatf("%s: no block strobe, FEC events for %0d codewords up to codeword %0d", run, run_events.size(),
                     run_reported));
    else if (complete < minimum)
      fail($sformatf("%s: delivered in order up to codeword %0d, expected at least up to codeword %0d", run, complete,
                     minimum));

    // events and block strobes
    foreach (run_strobes[k])
      delivered[run_strobes[k].n] = 1'b1;
    unreported = 0;
    foreach (run_events[k]) begin
      reported[run_events[k]] = 1'b1;
      if (!delivered.exists(run_events[k])) begin
        if (unreported == 0)
          first_unreported = run_events[k];
        unreported++;
      end
    end
    if (unreported > 0)
      fail($sformatf("%s: FEC events without block strobes for %0d codewords, the first codeword %0d", run, unreported,
                     first_unreported));
    for (int c = corrected_from; c <= (settled ? complete : complete - 1); c++)
      if (!reported.exists(c))
        fail($sformatf("%s: codeword %0d delivered corrected without its FEC event", run, c));
    if (complete >= 0)
      note($sformatf("%s: %0d block strobes, codewords 0 to %0d delivered%s, %0d FEC events", run, run_strobes.size(),
                     complete, corrected_from <= 0 ? " corrected" :
                     complete < corrected_from ? " raw" : $sformatf(", corrected from %0d", corrected_from),
                     run_events.size()));
  endtask

  // decoder off with its rail up
  task automatic decoder_isolate();
    dec_iso_en = 1'b1;
    assert_decoder_inactive(1'b1);
    wait_cycles(4);
    dec_rst_n = 1'b0;
  endtask

  // One round from the decoder off with its rail up. Position is the cycle after the last
  // lane word of codeword n0-1 at which the power-up starts, and delay the cycle after n0's
  // beat 0 at which the BIST start or the AM_SPACING write begins, or with lanes_first after
  // that last lane word, so that n0 is not yet complete at the lanes.
  task automatic switch_round(bit bist_start, int raw_count, int position, int delay, bit lanes_first = 1'b0);
    string run;
    string action;
    logic [31:0] status;
    longint busy_read;
    longint active;
    int serial;
    int waited;

    // a new deskew run, delivered raw
    write_am_spacing(am_spacing);
    wait_cycles(400);
    epoch_valid = 1'b0;
    expect_raw = 1;
    record_run();
    wait_for_epoch(20000);
    check_status(32'h0000_005F, 32'h0000_007F);

    // decoder on between the starts of codewords n0-1 and n0
    serial = epoch_base + raw_count - 1;
    wait_lanes_complete(serial);
    while (cycle < codewords[serial].last_word_cycle + position)
      wait_cycles(1);
    expect_raw = 2;
    decoder_power_up();
    active = cycle;
    action = bist_start ? "BIST start" : "AM_SPACING write";
    if (lanes_first) begin
      while (cycle < codewords[serial].last_word_cycle + delay)
        wait_cycles(1);
      note($sformatf("decoder active from cycle %0d, %s in cycle %0d, before codeword %0d is complete at the lanes",
                     active, action, cycle, raw_count));
    end else begin
      wait_lanes_complete(serial + 1);
      while (cycle < beat_zero(serial + 1) + delay)
        wait_cycles(1);
      note($sformatf("decoder active from cycle %0d, codeword %0d from cycle %0d, %s in cycle %0d", active, raw_count,
                     beat_zero(serial + 1), action, cycle));
    end

    // lanes restarted by BIST, whose end starts the lock, or by the write
    if (bist_start) begin
      run = $sformatf("switch at codeword %0d with BIST", raw_count);
      write_register(BIST_CONTROL_ADDRESS, 32'h1);
      waited = 0;
      do begin
        busy_read = cycle;
        read_register(BIST_STATUS_ADDRESS, status);
        if (waited == 0 && (status[0] !== 1'b1 || status[1] !== 1'b0))
          fail($sformatf("BIST_STATUS %h just after the start", status));
        if (status[1] !== 1'b1)
          wait_cycles(20);
        waited++;
      end while (status[1] !== 1'b1 && waited < 1000);
      if (status !== 32'h003F_F002)
        fail($sformatf("%s: BIST_STATUS %h, expected 003ff002", run, status));
      restart_lanes(busy_read, cycle);
    end else begin
      run = $sformatf("switch at codeword %0d with a lane restart", raw_count);
      write_am_spacing(am_spacing);
      wait_cycles(400);
    end

    // raw delivery up to n0-1, and the new run corrected from its first block
    // A lane restart finishes the codeword being sent, so n0, once it has started, leaves
    // the decoder whole.
    check_run(run, raw_count, bist_start || lanes_first ? raw_count - 1 : raw_count, 1'b1);
    run = {run, ", the next deskew run"};
    epoch_valid = 1'b0;
    expect_raw = 0;
    record_run();
    waited = 0;
    while (run_reported < am_spacing + 2 && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    check_run(run, 0, am_spacing + 1, 1'b0);
    check_status(32'h0000_003F, 32'h0000_007F);
    run_recording = 1'b0;
    expect_raw = 2;
    decoder_isolate();
  endtask

  task automatic switch_bist_phase();
    tx_spacing = $urandom_range(8, 12);
    setup_lanes(100);
    set_line_phases(1'b0);
    error_minimum = 0;
    error_maximum = 15;
    power_on(16, 1'b0);
    read_identity();
    am_spacing = tx_spacing;
    note($sformatf("AM_SPACING %0d", am_spacing));

    // every block strobes, every codeword out of the decoder gives its event
    write_comparator(0, '0, '0);
    write_compare_enable(16'h0001);
    write_sequence(1, 0, 0, 0, 0);
    write_event_control(1'b1, 1'b1, 0);
    write_control(1'b1, 1'b0, 1'b0);
    monitor_enable = 1'b1;
    start_traffic(VALID_LINE);

    // BIST as n0 starts to enter, half-way in and at its end
    switch_round(1'b1, $urandom_range(60, 120), $urandom_range(0, 32), 0);
    switch_round(1'b1, $urandom_range(60, 120), $urandom_range(0, 32), 25);
    switch_round(1'b1, $urandom_range(60, 120), $urandom_range(0, 32), 50);

    // lane restart before n0 is complete at the lanes, and while it enters
    switch_round(1'b0, $urandom_range(60, 120), $urandom_range(0, 20), 40, 1'b1);
    switch_round(1'b0, $urandom_range(60, 120), $urandom_range(0, 32), $urandom_range(0, 40));
    stop_traffic(600);
    check_counters();
  endtask

  // resets at their minimum length in each cycle of a transfer between the clocks
  localparam int RESET_CORE = 0;
  localparam int RESET_AXI = 1;
  localparam int RESET_DECODER = 2;
  localparam int RESET_CORE_AXI = 3;

  localparam int TRANSFER_ARM = 0;
  localparam int TRANSFER_DISARM = 1;
  localparam int TRANSFER_PATTERN = 2;
  localparam int TRANSFER_STATUS = 3;
  localparam int TRANSFER_COUNTER = 4;
  localparam int TRANSFER_CAPTURE = 5;
  localparam int TRANSFER_BIST = 6;

  logic [31:0] capture_reference[16];

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE: return "core reset";
      RESET_AXI: return "AXI reset";
      RESET_DECODER: return "decoder reset";
      default: return "core and AXI reset";
    endcase
  endfunction

  function automatic string transfer_name(int transfer);
    case (transfer)
      TRANSFER_ARM: return "CONTROL write that sets TRIGGER_ARM";
      TRANSFER_DISARM: return "CONTROL write that clears TRIGGER_ARM";
      TRANSFER_PATTERN: return "PATTERN_0 write";
      TRANSFER_STATUS: return "STATUS read";
      TRANSFER_COUNTER: return "CODEWORD_COUNT read";
      TRANSFER_CAPTURE: return "capture read";
      default: return "BIST start";
    endcase
  endfunction

  function automatic bit resets_core(int kind);
    return kind == RESET_CORE || kind == RESET_CORE_AXI;
  endfunction

  function automatic bit resets_axi(int kind);
    return kind == RESET_AXI || kind == RESET_CORE_AXI;
  endfunction

  function automatic logic [15:0] reference_address(int number);
    return CAPTURE_ADDRESS + 16'(32 * (17 * number) + 4 * (number % 5));
  endfunction

  task automatic minimum_reset(int kind);
    case (kind)
      RESET_CORE: pulse_core_reset(8);
      RESET_AXI: pulse_axi_reset(4);
      RESET_DECODER: pulse_decoder_reset(8);
      default: fork
        pulse_core_reset(8);
        pulse_axi_reset(4);
      join
    endcase
  endtask

  // lanes locked and codewords counted, after a core reset has stopped them
  task automatic relock();
    logic [31:0] count;
    for (int waited = 0; waited <= 20000; waited += 100) begin
      read_register(CODEWORD_COUNT_ADDRESS, count);
      if (count != '0)
        return;
      if (am_spacing != 8)
        write_am_spacing(8);
      wait_cycles(100);
    end
    fail("no codeword delivered within 20000 cycles of a core reset");
  endtask

  // blocks pass that match every comparator, and strobe only while the trigger is armed, which
  // the strobe monitor checks against the model
  task automatic expect_block_strobes(bit wanted, string where);
    int strobes_before;
    strobes_before = block_strobes_total;
    if (compare_enable == '0)
      write_compare_enable(16'h0001);
    wait_cycles(400);
    if (wanted && block_strobes_total == strobes_before)
      fail($sformatf("no block strobe while armed on a pattern that every block matches, %s", where));
  endtask

  // A BIST start that meets an AXI reset may or may not have been executed, and one that meets
  // a core reset may be lost or cleared, unless its response fell clear of that reset.
  task automatic check_bist_start(int kind, logic [31:0] earlier, bit aborted, string where);
    logic [31:0] status;
    int started;
    logic [9:0] pass;
    case (kind)
      RESET_AXI: started = aborted ? -1 : 1;
      RESET_DECODER: started = 1;
      RESET_CORE: started = write_response_cycle < core_reset_asserted ? 0 :
                            write_response_cycle > core_reset_released + 6 ? 1 : -1;
      default: started = 0;
    endcase
    if (debug)
      note($sformatf("BIST start answered in cycle %0d, core reset in cycles %0d to %0d, decoder reset from cycle %0d",
                     write_response_cycle, core_reset_asserted, core_reset_released, decoder_reset_asserted));
    for (int waited = 0; waited <= 20000; waited += 200) begin
      wait_cycles(waited == 0 ? 20 : 200);
      read_register(BIST_STATUS_ADDRESS, status);
      if (waited == 0 && status[0] !== 1'b1) begin
        if (started == 1)
          fail($sformatf("BIST not running after a %s: BIST_STATUS %h", where, status));
        else if (resets_core(kind) ? status !== '0 : status !== earlier)
          fail($sformatf("BIST_STATUS %h after a %s, before it %h", status, where, earlier));
        return;
      end
      if (waited == 0 && started == 0)
        fail($sformatf("BIST running after a %s", where));
      if (status[0] !== 1'b1)
        break;
    end

    // a decoder reset during the run ends the decoder's engine, one before it may keep it idle
    pass = 10'h3FF;
    if (kind == RESET_DECODER && (decoder_reset_asserted > write_response_cycle || status[21:12] == 10'h0FF))
      pass = 10'h0FF;
    if (status[1:0] !== 2'b10 || status[11:2] !== '0 || status[21:12] !== pass)
      fail($sformatf("BIST_STATUS %h at the end of a run after a %s, expected pass %b", status, where, pass));
  endtask

  task automatic transfer_reset_case(int transfer, int kind, int offset, bit blocks);
    logic [15:0] address;
    logic [15:0] follow_address;
    logic [31:0] earlier;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] scratch;
    logic [31:0] core_value;
    logic [1:0] response;
    logic [1:0] follow_response;
    bit aborted;
    bit follow_aborted;
    bit finished;
    bit follow_write;
    bit arm;
    bit reads;
    int reference;
    string where;

    where = $sformatf("%s in cycle %0d of a %s", reset_name(kind), offset, transfer_name(transfer));
    if (debug)
      note(where);
    arm = transfer == TRANSFER_ARM;
    reads = transfer == TRANSFER_STATUS || transfer == TRANSFER_COUNTER || transfer == TRANSFER_CAPTURE;
    reference = $urandom_range(0, 15);
    scratch = 32'($urandom_range(0, 255));
    value = '0;
    earlier = '0;
    data = '0;
    response = OKAY;
    aborted = 1'b0;

    // known state before the transfer
    case (transfer)
      TRANSFER_ARM, TRANSFER_DISARM: begin
        address = CONTROL_ADDRESS;
        follow_address = CONTROL_ADDRESS;
        write_control(!arm, 1'b0, 1'b0);
      end
      TRANSFER_PATTERN: begin
        address = 16'h0100;
        follow_address = address;
        value = $urandom();
        write_register(address, ~value);
      end
      TRANSFER_STATUS, TRANSFER_COUNTER: begin
        address = transfer == TRANSFER_STATUS ? STATUS_ADDRESS : CODEWORD_COUNT_ADDRESS;
        follow_address = address;
        relock();
      end
      TRANSFER_CAPTURE: begin
        address = reference_address(reference);
        follow_address = reference_address((reference + 1) % 16);
      end
      default: begin
        address = BIST_CONTROL_ADDRESS;
        follow_address = BIST_STATUS_ADDRESS;
        value = 32'h1;
      end
    endcase
    if (transfer == TRANSFER_STATUS || transfer == TRANSFER_COUNTER || transfer == TRANSFER_BIST)
      read_register(follow_address, earlier);
    if (blocks && !arm)
      expect_block_strobes(1'b1, $sformatf("before a %s", where));

    // the transfer, and the reset in its cycle, then an access in the first cycle after the
    // reset: a read, or a write while a read that the reset held is still pending
    finished = 1'b0;
    fork
      begin
        if (transfer == TRANSFER_ARM || transfer == TRANSFER_DISARM)
          write_control(arm, 1'b0, 1'b0);
        else if (reads)
          axi_read(address, data, response, aborted);
        else
          axi_write(address, value, 4'hF, response, aborted);
        finished = 1'b1;
      end
      begin
        wait_cycles(offset);
        minimum_reset(kind);
        follow_write = reads && !finished;
        if (follow_write)
          axi_write(POST_TRIGGER_ADDRESS, scratch, 4'hF, follow_response, follow_aborted);
        else
          axi_read(follow_address, after, follow_response, follow_aborted);
      end
    join
    if (follow_aborted || follow_response !== OKAY)
      fail($sformatf("access in the first cycle after a %s answered %0d", where, follow_response));
    for (int i = 0; i < 2 && follow_write; i++) begin
      read_register(i == 0 ? POST_TRIGGER_ADDRESS : follow_address, after);
      if (i == 0 && after !== scratch)
        fail($sformatf("POST_TRIGGER reads %h after its write of %h in the first cycle after a %s", after, scratch,
                       where));
    end
    if (aborted && !resets_axi(kind))
      fail($sformatf("transfer dropped by a %s", where));
    if (!aborted && response !== OKAY)
      fail($sformatf("transfer answered %0d after a %s", response, where));
    if (!aborted && $isunknown(data))
      fail($sformatf("read returns unknown bits %h after a %s", data, where));

    // outcome
    case (transfer)
      TRANSFER_ARM, TRANSFER_DISARM: begin
        if (after !== (resets_axi(kind) ? 32'h0 : {31'b0, arm}))
          fail($sformatf("CONTROL reads %h after a %s", after, where));
        if (blocks)
          expect_block_strobes(armed, $sformatf("after a %s", where));
      end
      TRANSFER_PATTERN: begin
        if (after !== (resets_axi(kind) ? 32'h0 : value))
          fail($sformatf("PATTERN_0 reads %h after a %s of %h", after, where, value));
        pattern[0][31:0] = after;
      end
      TRANSFER_STATUS: begin
        // a core reset clears every status bit but the clamps, and a decoder reset moves the
        // source bit alone
        core_value = earlier & 32'h0000_0040;
        if (!aborted && !(data === earlier || (resets_core(kind) && data === core_value) ||
                          (kind == RESET_DECODER && (data & ~32'h20) === (earlier & ~32'h20))))
          fail($sformatf("STATUS read as %h during a %s, %h before it", data, where, earlier));
        if (resets_core(kind) ? after !== core_value :
            kind == RESET_DECODER ? (after & ~32'h20) !== (earlier & ~32'h20) : after !== earlier)
          fail($sformatf("STATUS reads %h after a %s, %h before it", after, where, earlier));
      end
      TRANSFER_COUNTER: begin
        // one codeword is counted at most every 55 cycles
        if (!aborted && !((resets_core(kind) && data == 0) || (data >= earlier && data <= earlier + 2)))
          fail($sformatf("CODEWORD_COUNT read as %0d during a %s, %0d before it", data, where, earlier));
        if (resets_core(kind) ? after != 0 : (after < earlier || after > earlier + 3))
          fail($sformatf("CODEWORD_COUNT reads %0d after a %s, %0d before it", after, where, earlier));
      end
      TRANSFER_CAPTURE: begin
        if (!aborted && data !== capture_reference[reference])
          fail($sformatf("capture word read as %h during a %s, expected %h", data, where,
                         capture_reference[reference]));
        if (after !== capture_reference[(reference + 1) % 16])
          fail($sformatf("capture word reads %h after a %s, expected %h", after, where,
                         capture_reference[(reference + 1) % 16]));
      end
      default: check_bist_start(kind, earlier, aborted, where);
    endcase
    wait_cycles($urandom_range(0, 20));
  endtask

  // The reset is asserted from the cycle in which the transfer starts to a few cycles after a
  // transfer of the same kind without a reset ends. An AXI reset is taken at axi_clk edges, so
  // it needs every other cycle only.
  bit capture_reference_read = 1'b0;

  task automatic transfer_series(int transfer, int kind);
    longint started;
    int span;
    logic [31:0] data;
    bit reads;
    bit blocks;
    reads = transfer == TRANSFER_STATUS || transfer == TRANSFER_COUNTER || transfer == TRANSFER_CAPTURE;
    blocks = transfer <= TRANSFER_DISARM && (kind == RESET_DECODER || kind == RESET_AXI);
    for (int i = 0; i < 16 && transfer == TRANSFER_CAPTURE && !capture_reference_read; i++)
      read_register(reference_address(i), capture_reference[i]);
    capture_reference_read |= transfer == TRANSFER_CAPTURE;
    axi_start_point();
    started = cycle;
    if (reads)
      read_register(transfer == TRANSFER_CAPTURE ? reference_address(0) : STATUS_ADDRESS, data);
    else
      write_register(POST_TRIGGER_ADDRESS, 32'd128);
    span = int'(cycle - started);
    note($sformatf("%s in each of %0d cycles of a %s", reset_name(kind), span + 3, transfer_name(transfer)));
    for (int offset = 0; offset <= span + 2; offset += kind == RESET_AXI ? 2 : 1)
      transfer_reset_case(transfer, kind, offset, blocks);
  endtask

  // Series in order: CONTROL writes while blocks that every comparator matches flow, until a
  // core reset stops the lanes, then pattern writes, capture reads of a buffer that capture no
  // longer writes, status and counter reads with the lanes locked again before each core reset,
  // and last BIST starts, because BIST overwrites the capture buffer.
  localparam int SERIES = 28;
  localparam int SERIES_TRANSFER[SERIES] = '{
    TRANSFER_ARM, TRANSFER_DISARM, TRANSFER_ARM, TRANSFER_DISARM, TRANSFER_ARM, TRANSFER_DISARM, TRANSFER_ARM,
    TRANSFER_DISARM, TRANSFER_PATTERN, TRANSFER_PATTERN, TRANSFER_PATTERN, TRANSFER_PATTERN, TRANSFER_CAPTURE,
    TRANSFER_CAPTURE, TRANSFER_CAPTURE, TRANSFER_CAPTURE, TRANSFER_STATUS, TRANSFER_COUNTER, TRANSFER_STATUS,
    TRANSFER_COUNTER, TRANSFER_STATUS, TRANSFER_COUNTER, TRANSFER_STATUS, TRANSFER_COUNTER, TRANSFER_BIST,
    TRANSFER_BIST, TRANSFER_BIST, TRANSFER_BIST};
  localparam int SERIES_KIND[SERIES] = '{
    RESET_DECODER, RESET_DECODER, RESET_AXI, RESET_AXI, RESET_CORE, RESET_CORE, RESET_CORE_AXI, RESET_CORE_AXI,
    RESET_CORE, RESET_AXI, RESET_DECODER, RESET_CORE_AXI, RESET_CORE, RESET_AXI, RESET_DECODER, RESET_CORE_AXI,
    RESET_AXI, RESET_AXI, RESET_DECODER, RESET_DECODER, RESET_CORE, RESET_CORE, RESET_CORE_AXI, RESET_CORE_AXI,
    RESET_CORE, RESET_AXI, RESET_DECODER, RESET_CORE_AXI};

  // resets alone in mid-traffic, then at their minimum length, alone and together, in each
  // cycle of transfers between the clocks
  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;

    setup_lanes(100);
    set_line_phases(1'b0);
    error_minimum = 0;
    error_maximum = 15;
    parity_errors_only = 1'b1;
    expect_raw = 2;

    // first reset at minimum length, every reset together
    power_on(8, 1'b0);
    read_register(ID_ADDRESS, data);
    if (data[31:8] !== 24'hFEC100)
      fail($sformatf("ID reads %h in the first cycle after reset", data));
    decoder_power_up();
    read_identity();
    write_am_spacing(8);
    restart_allowed = 1'b0;
    monitor_enable = 1'b1;
    start_traffic(VALID_LINE);
    configure_match_all(1'b1);
    wait_for_epoch(20000);
    wait_for_delivered(4, 2000);

    // core reset alone in mid-traffic
    wait_codeword_position($urandom_range(0, 54));
    pulse_core_reset(8);
    read_register(CODEWORD_COUNT_ADDRESS, data);
    if (data !== '0)
      fail($sformatf("CODEWORD_COUNT %0d after the core reset", data));

    // CAPTURE_RUN survives the reset, but no block beat arrives before the lanes lock again
    expect_register(CAPTURE_POINTER_ADDRESS, 32'h0);
    expect_register(AM_SPACING_ADDRESS, 32'd8);
    expect_register(SEQUENCE_ADDRESS, 32'h0000_0001);
    expect_register(COMPARE_ENABLE_ADDRESS, 32'h0000_0001);
    wait_for_epoch(20000);
    wait_for_delivered(4, 2000);

    // AXI reset alone in mid-traffic, with a read in progress
    wait_codeword_position($urandom_range(0, 54));
    fork
      axi_read(STATUS_ADDRESS, data, response, aborted);
      begin
        wait_cycles(2);
        pulse_axi_reset(4);
      end
    join
    restart_allowed = 1'b1;
    read_register(AM_SPACING_ADDRESS, data);
    if (data !== 32'd4096)
      fail($sformatf("AM_SPACING %0d in the first cycle after the AXI reset", data));
    expect_register(CONTROL_ADDRESS, 32'h0);
    expect_register(EVENT_CONTROL_ADDRESS, 32'h0000_0800);
    expect_register(POST_TRIGGER_ADDRESS, 32'd128);
    expect_register(COMPARE_ENABLE_ADDRESS, 32'h0);
    wait_cycles(300);
    write_am_spacing(8);
    configure_match_all(1'b1);
    wait_for_epoch(20000);
    wait_for_delivered(4, 2000);

    // decoder reset alone in mid-traffic
    wait_codeword_position($urandom_range(0, 54));
    pulse_decoder_reset(8);
    read_register(STATUS_ADDRESS, data);
    wait_for_delivered(6, 2000);

    // minimum-length resets in each cycle of the transfers between the clocks
    match_all_mode = 1'b0;
    model_mode = 1'b0;
    for (int i = 0; i < SERIES; i++)
      transfer_series(SERIES_TRANSFER[i], SERIES_KIND[i]);

    // traffic again after the last reset
    restart_allowed = 1'b1;
    capture_base = beat_log.size();
    write_am_spacing(8);
    configure_match_all(1'b1);
    wait_for_epoch(20000);
    wait_for_delivered(6, 2000);
    write_control(1'b1, 1'b0, 1'b0);
    stop_traffic(600);
    check_capture(24);
  endtask

  // lane skew at its limit, marker mismatches, slips, AM_SPACING writes and FIFO overflow
  task automatic run_lock();
    logic [31:0] status;
    int lock_lost;
    int base_before;

    for (int l = 0; l < 4; l++)
      push_garbage(l, 13 + (l == 2 ? 4800 : l == 1 ? 1600 : l == 3 ? 3200 : 0));
    set_line_phases(1'b1);
    error_minimum = 0;
    error_maximum = 12;
    latency_constant = 1'b1;
    bring_up(1'b1, VALID_LINE);
    configure_match_all(1'b0);
    wait_for_epoch(20000);
    wait_for_delivered(10, 3000);
    check_status(32'h0000_003F, 32'h0000_017F);

    // one and two marker mismatches keep the lock
    corrupt_marker_lane = 1;
    corrupt_marker_remaining = 1;
    wait_for_delivered(16, 4000);
    corrupt_marker_remaining = 2;
    wait_for_delivered(24, 6000);
    check_status(32'h0000_003F, 32'h0000_017F);

    // three in a row lose it
    latency_constant = 1'b0;
    corrupt_marker_lane = 3;
    corrupt_marker_remaining = 3;
    restart_allowed = 1'b1;
    lock_lost = 0;
    base_before = epochs_started;
    for (int i = 0; i < 60 && epochs_started == base_before; i++) begin
      read_register(STATUS_ADDRESS, status);
      if (status[3] === 1'b0)
        lock_lost = 1;
      wait_cycles(200);
    end
    if (!lock_lost)
      fail("lane 3 never left lock after three marker mismatches");
    if (epochs_started == base_before)
      wait_for_epoch(20000);
    wait_for_delivered(4, 2000);

    // AM_SPACING written: every lane to hunt, deskew again at the exact marker
    write_am_spacing(8);
    wait_for_epoch(20000);
    if (lock_check)
      fail("no deskew run checked after AM_SPACING was written");
    wait_for_delivered(4, 2000);

    // skew beyond the limit overflows a FIFO
    restart_sticky = 1'b1;
    restart_allowed = 1'b1;
    garble_low = codewords.size();
    garble_high = 1 << 30;
    tx_spacing = 16;
    since_marker = 0;
    push_garbage(1, 32 * 290);
    write_am_spacing(16);
    lock_check = 1'b0;
    status = '0;
    for (int i = 0; i < 200 && status[8] !== 1'b1; i++) begin
      wait_cycles(200);
      read_register(STATUS_ADDRESS, status);
    end
    if (status[8] !== 1'b1)
      fail("DESKEW_ERROR not set with 340 words of skew");
    for (int l = 0; l < 4; l++)
      if (l != 1)
        push_garbage(l, 32 * 290);
    garble_high = codewords.size();
    while (epoch_base < garble_high) begin
      restart_allowed = 1'b1;
      wait_for_epoch(40000);
    end
    restart_sticky = 1'b0;
    restart_allowed = 1'b0;
    write_register(STATUS_ADDRESS, 32'h0000_0100);
    wait_for_delivered(6, 3000);
    check_status(32'h0000_003F, 32'h0000_017F);
    stop_traffic(600);
    check_fec_complete();
  endtask

  // register access rules, before any traffic
  task automatic check_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    logic [1:0] read_response;
    bit read_aborted;
    logic [15:0] unmapped[8];

    expect_register(CONTROL_ADDRESS, 32'h0);
    expect_register(AM_SPACING_ADDRESS, 32'd4096);
    expect_register(SEQUENCE_ADDRESS, 32'h0);
    expect_register(EVENT_CONTROL_ADDRESS, 32'h0000_0800);
    expect_register(COMPARE_ENABLE_ADDRESS, 32'h0);
    expect_register(POST_TRIGGER_ADDRESS, 32'd128);
    for (logic [15:0] a = CODEWORD_COUNT_ADDRESS; a <= CAPTURE_POINTER_ADDRESS; a += 4)
      expect_register(a, 32'h0);
    expect_register(BIST_STATUS_ADDRESS, 32'h0);
    for (int w = 0; w < 6; w++) begin
      expect_register(16'h0100 + 16'(4 * w), 32'h0);
      expect_register(16'h0100 + 16'(32 * (n_cmp - 1) + 4 * w), 32'h0);
    end

    // fields only
    write_register(SEQUENCE_ADDRESS, 32'hFFFF_FFFF);
    expect_register(SEQUENCE_ADDRESS, 32'h000F_FFF3);
    write_register(EVENT_CONTROL_ADDRESS, 32'hFFFF_FFFF);
    expect_register(EVENT_CONTROL_ADDRESS, 32'h0000_1F03);
    write_register(COMPARE_ENABLE_ADDRESS, 32'hFFFF_FFFF);
    expect_register(COMPARE_ENABLE_ADDRESS, 32'((1 << n_cmp) - 1));
    write_register(16'h0108, 32'hFFFF_FFFF);
    expect_register(16'h0108, 32'h3);

    // byte strobes
    write_register(POST_TRIGGER_ADDRESS, 32'hFFFF_FF55, 4'b0001);
    expect_register(POST_TRIGGER_ADDRESS, 32'h55);
    write_register(POST_TRIGGER_ADDRESS, 32'hFFFF_FFAA, 4'b1110);
    expect_register(POST_TRIGGER_ADDRESS, 32'h55);
    write_register(AM_SPACING_ADDRESS, 32'h1234_5678, 4'b0010);
    expect_register(AM_SPACING_ADDRESS, 32'h0000_5600);
    write_register(16'h0100, 32'hAABB_CCDD, 4'b0101);
    expect_register(16'h0100, 32'h00BB_00DD);

    // unmapped addresses and read-only registers
    unmapped = '{16'h0038, 16'h003C, 16'h0048, 16'h0118, 16'h011C, 16'h0000, 16'h6000, 16'hFFFC};
    unmapped[5] = 16'h0100 + 16'(32 * n_cmp);
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, SLVERR);
      if (data !== '0)
        fail($sformatf("unmapped 0x%04h reads %h", unmapped[i], data));
      write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_register(AM_SPACING_ADDRESS, 32'h0000_5600);
    write_register(ID_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, {24'hFEC100, 8'(n_cmp)});
    write_register(CAPTURE_POINTER_ADDRESS, 32'hFFFF_FFFF);
    expect_register(CAPTURE_POINTER_ADDRESS, 32'h0);
    write_register(BIST_STATUS_ADDRESS, 32'hFFFF_FFFF);
    expect_register(BIST_STATUS_ADDRESS, 32'h0);
    write_register(CAPTURE_ADDRESS, 32'hFFFF_FFFF);

    // a write and a read of one register in the same cycle: the read sees the write
    for (int i = 0; i < 4; i++) begin
      value = {12'b0, 4'($urandom()), 4'($urandom()), 4'($urandom()), 4'($urandom()), 2'b0, 2'($urandom())};
      if (i % 2 == 1)
        wait_cycles(1);
      fork
        axi_write(SEQUENCE_ADDRESS, value, 4'hF, response, aborted);
        axi_read(SEQUENCE_ADDRESS, data, read_response, read_aborted);
      join
      if (data !== value)
        fail($sformatf("read in the cycle of a write to SEQUENCE returns %h, written %h", data, value));
    end

    write_register(SEQUENCE_ADDRESS, 32'h0);
    write_register(EVENT_CONTROL_ADDRESS, 32'h0000_0800);
    write_register(COMPARE_ENABLE_ADDRESS, 32'h0);
    write_register(POST_TRIGGER_ADDRESS, 32'd128);
    write_register(16'h0100, 32'h0);
    write_register(16'h0108, 32'h0);
  endtask

  // tagged data blocks that the sequencer run looks for
  function automatic block_t tag_block(int kind);
    return data_block({32'hA5C3_96E1, 8'(kind), 24'($urandom())});
  endfunction

  function automatic void schedule_tags(int first, int count);
    for (int s = first; s < first + count; s++) begin
      longint base;
      base = longint'(s) * 128;
      if (s % 3 == 0) begin
        special_blocks[base + 10] = tag_block(1);
        special_blocks[base + 11] = tag_block(2);
        special_blocks[base + 13] = tag_block(1);
        special_blocks[base + 14] = tag_block(2);
        special_blocks[base + 24] = tag_block(2);
        special_blocks[base + 25] = tag_block(1);
        special_blocks[base + 30] = tag_block(2);
        special_blocks[base + 47] = tag_block(2);
        special_blocks[base + 48] = tag_block(1);
        special_blocks[base + 50] = tag_block(1);
        special_blocks[base + 51] = tag_block(1);
        special_blocks[base + 52] = tag_block(2);
        special_blocks[base + 79] = tag_block(1);
        special_blocks[base + 128] = tag_block(2);
        special_blocks[base + 128 + 20] = tag_block(2);
      end else if (s % 3 == 1) begin
        special_blocks[base + 37] = tag_block(3);
      end
    end
  endfunction

  task automatic sequencer_phase(int codewords_wanted);
    start_traffic(VALID_LINE);
    wait_for_delivered(codewords_wanted, 1000 * codewords_wanted);
    stop_traffic(500);
    write_control(1'b0, 1'b0, 1'b0);
  endtask

  task automatic run_sequencer();
    logic [31:0] pointer;
    logic [31:0] start_pointer;
    logic [31:0] control;
    logic [7:0] control_types[11];
    int strobes_before;
    control_types = '{8'h1E, 8'h78, 8'h4B, 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

    setup_lanes(100);
    set_line_phases(1'b0);
    error_minimum = 0;
    error_maximum = 15;
    latency_constant = 1'b1;
    schedule_tags(0, 400);
    power_on(16, 1'b1);
    read_identity();
    check_registers();
    write_am_spacing(8);
    restart_allowed = 1'b0;

    // tag comparators, one matching every tag, and one per control block type
    write_comparator(0, {32'hA5C3_96E1, 8'd1, 24'h0, 2'b10}, {32'hFFFF_FFFF, 8'hFF, 24'h0, 2'b11});
    write_comparator(1, {32'hA5C3_96E1, 8'd2, 24'h0, 2'b10}, {32'hFFFF_FFFF, 8'hFF, 24'h0, 2'b11});
    write_comparator(2, {32'hA5C3_96E1, 8'd3, 24'h0, 2'b10}, {32'hFFFF_FFFF, 8'hFF, 24'h0, 2'b11});
    write_comparator(3, {32'hA5C3_96E1, 8'd0, 24'h0, 2'b10}, {32'hFFFF_FFFF, 8'h00, 24'h0, 2'b11});
    for (int i = 4; i < n_cmp; i++)
      write_comparator(i, {56'h0, control_types[(i - 4) % 11], 2'b01}, {56'h0, 8'hFF, 2'b11});
    write_compare_enable(16'((1 << n_cmp) - 1));
    write_event_control(1'b1, 1'b0, 9);
    model_mode = 1'b1;
    expect_raw = 0;
    monitor_enable = 1'b1;

    // two steps, adjacent matches in both orders and at both alignments
    write_sequence(2, 0, 1, 0, 0);
    write_control(1'b1, 1'b1, 1'b0);
    start_traffic(VALID_LINE);
    wait_for_epoch(20000);
    sequencer_phase(10);

    // four steps over tags and control blocks
    write_sequence(4, 3, 4, 1, 3);
    write_control(1'b1, 1'b0, 1'b0);
    sequencer_phase(8);

    // disarmed on a one-step sequence that tags complete often: no strobe
    write_sequence(1, 3, 0, 0, 0);
    strobes_before = block_strobes;
    sequencer_phase(3);
    if (block_strobes != strobes_before)
      fail("block strobes while disarmed");

    // disarmed on a two-step sequence that completes about once in three codewords: no strobe,
    // and the step held at 0, so that each armed phase starts the sequence afresh wherever the
    // disarmed one stopped
    write_sequence(2, 2, 1, 0, 0);
    for (int i = 1; i <= 3; i++) begin
      strobes_before = block_strobes;
      sequencer_phase(i + 1);
      if (block_strobes != strobes_before)
        fail("block strobes while disarmed");
      write_control(1'b1, 1'b0, 1'b0);
      sequencer_phase(i);
    end

    // a step on a disabled comparator: no strobe
    strobes_before = block_strobes;
    write_compare_enable(16'((1 << n_cmp) - 1) & ~16'h0002);
    write_sequence(2, 0, 1, 0, 0);
    write_control(1'b1, 1'b0, 1'b0);
    sequencer_phase(6);
    if (block_strobes != strobes_before)
      fail("block strobes with the step's comparator disabled");
    write_compare_enable(16'((1 << n_cmp) - 1));

    // one step on a frequent control block: both blocks of a beat may complete it
    write_sequence(1, 4, 0, 0, 0);
    write_control(1'b1, 1'b0, 1'b0);
    sequencer_phase(3);

    // a rare trigger stops the capture after POST_TRIGGER entries
    write_sequence(1, 2, 0, 0, 0);
    write_register(POST_TRIGGER_ADDRESS, 32'd12);
    strobes_before = block_strobes;
    read_register(CAPTURE_POINTER_ADDRESS, start_pointer);
    write_control(1'b1, 1'b1, 1'b1);
    sequencer_phase(8);
    if (block_strobes == strobes_before)
      fail("no trigger to stop the capture");
    read_register(CAPTURE_POINTER_ADDRESS, pointer);
    read_register(CONTROL_ADDRESS, control);
    if (pointer[9] !== 1'b1 || control[1] !== 1'b0 || pointer[7:0] !== 8'(pointer[23:16] + 13))
      fail($sformatf("capture after a trigger: CAPTURE_POINTER %h, CONTROL %h", pointer, control));
    check_capture((int'(pointer[7:0]) - int'(start_pointer[7:0]) + 256) % 256 < 30 ?
                  (int'(pointer[7:0]) - int'(start_pointer[7:0]) + 256) % 256 : 30);
    check_counters();
    expect_register(CODEWORD_COUNT_ADDRESS, 32'(counter_codewords));
  endtask

  // A match-all comparator as a one-step sequence makes every block beat strobe, so every
  // capture entry carries its trigger bit.
  localparam int CAPTURE_DRAIN = 500;
  localparam int CAPTURE_POST_TRIGGER = 128;

  task automatic wait_for_block_beats();
    int strobes_before;
    strobes_before = block_strobes_total;
    for (int i = 0; i < 3000 && block_strobes_total == strobes_before; i++)
      wait_cycles(1);
    if (block_strobes_total == strobes_before)
      fail("no block strobe after the traffic started");
  endtask

  task automatic wait_capture_stopped(output logic [31:0] pointer);
    longint start;
    start = cycle;
    do begin
      wait_cycles(20);
      read_register(CAPTURE_POINTER_ADDRESS, pointer);
    end while (pointer[9] !== 1'b1 && cycle - start < 3000);
    if (pointer[9] !== 1'b1)
      fail($sformatf("capture not stopped by a trigger within %0d cycles, CAPTURE_POINTER %h", cycle - start, pointer));
  endtask

  // Capture is stopped by a trigger so that the next entry is 255, with its start written
  // while no block beat flows so that the first beat is the trigger entry whatever the start
  // cycle. A second start and stop, again without beats, clear the stopped bit.
  task automatic capture_rest_at_last_entry();
    logic [31:0] pointer;
    int first;
    read_register(CAPTURE_POINTER_ADDRESS, pointer);
    first = int'(pointer[7:0]);
    write_register(POST_TRIGGER_ADDRESS, 32'((254 - first + 256) % 256));
    write_control(1'b1, 1'b1, 1'b1);
    start_traffic(VALID_LINE);
    wait_capture_stopped(pointer);
    stop_traffic(CAPTURE_DRAIN);
    if (pointer[23:0] !== {8'(first), 6'b0, 1'b1, first == 255, 8'hFF})
      fail($sformatf("capture started at entry %0d without beats and stopped by a trigger: CAPTURE_POINTER %h, expected %h",
                     first, pointer[23:0], {8'(first), 6'b0, 1'b1, first == 255, 8'hFF}));
    write_control(1'b1, 1'b1, 1'b0);
    write_control(1'b1, 1'b0, 1'b0);
    expect_register(CAPTURE_POINTER_ADDRESS, 32'h0FF, 32'h3FF);
  endtask

  // a start with beats flowing at entry 255, stopped by software or by its trigger
  task automatic capture_start_round(int round, bit stop_on_trigger, int position, int delay);
    logic [31:0] pointer;
    logic [159:0] value;
    int written;
    capture_rest_at_last_entry();
    write_register(POST_TRIGGER_ADDRESS, 32'(CAPTURE_POST_TRIGGER));
    start_traffic(VALID_LINE);
    wait_for_block_beats();
    wait_codeword_position(position);
    write_control(1'b1, 1'b1, stop_on_trigger);
    if (delay > 0)
      wait_cycles(delay);
    else
      wait_capture_stopped(pointer);
    write_control(1'b1, 1'b0, 1'b0);
    stop_traffic(CAPTURE_DRAIN);

    // the pointer leaves entry 255 only by writing it
    read_register(CAPTURE_POINTER_ADDRESS, pointer);
    written = (int'(pointer[7:0]) + 1) % 256;
    if (written == 0) begin
      fail($sformatf("round %0d: no entry written, CAPTURE_POINTER %h", round, pointer[23:0]));
      return;
    end
    if (pointer[8] !== 1'b1)
      fail($sformatf("round %0d: CAPTURE_POINTER reads %h after entries 255 to %0d were written, wrapped bit clear",
                     round, pointer[23:0], (written + 254) % 256));
    if (stop_on_trigger) begin
      if (pointer[23:16] !== 8'hFF)
        fail($sformatf("round %0d: trigger entry %0d, expected 255, the first entry written after the start (CAPTURE_POINTER %h)",
                       round, pointer[23:16], pointer[23:0]));
      read_entry(255, value);
      if (value[135] !== 1'b1)
        fail($sformatf("round %0d: entry 255 lacks its trigger bit", round));
      if (pointer[9] === 1'b1 ? written - 1 != CAPTURE_POST_TRIGGER : written - 1 >= CAPTURE_POST_TRIGGER)
        fail($sformatf("round %0d: %0d entries written after entry 255 with the stopped bit %b, POST_TRIGGER %0d",
                       round, written - 1, pointer[9], CAPTURE_POST_TRIGGER));
      if (delay == 0 && pointer[9] !== 1'b1)
        fail($sformatf("round %0d: stopped bit clear after the stop by trigger", round));
    end else if (pointer[9] !== 1'b0) begin
      fail($sformatf("round %0d: stopped bit set without CAPTURE_STOP_ON_TRIGGER", round));
    end
    check_capture(written < 40 ? written : 40);
    note($sformatf("round %0d: CONTROL %0d, %0d entries from entry 255, CAPTURE_POINTER %h", round,
                   stop_on_trigger ? 7 : 3, written, pointer[23:0]));
  endtask

  // a start with beats flowing after a software stop, whose first entry is its trigger entry
  task automatic capture_restart_case(int position, int delay);
    logic [31:0] rest;
    logic [31:0] pointer;
    logic [31:0] expected;
    logic [159:0] value;
    int first;
    start_traffic(VALID_LINE);
    wait_for_block_beats();
    wait_cycles($urandom_range(0, 54));
    write_control(1'b1, 1'b1, 1'b0);
    wait_cycles(delay);
    write_control(1'b1, 1'b0, 1'b0);
    read_register(CAPTURE_POINTER_ADDRESS, rest);
    first = int'(rest[7:0]);
    wait_codeword_position(position);
    write_control(1'b1, 1'b1, 1'b1);
    wait_capture_stopped(pointer);
    write_control(1'b1, 1'b0, 1'b0);
    stop_traffic(CAPTURE_DRAIN);
    expected = {8'b0, 8'(first), 6'b0, 1'b1, first + CAPTURE_POST_TRIGGER >= 255, 8'(first + CAPTURE_POST_TRIGGER + 1)};
    if (pointer[23:0] !== expected[23:0])
      fail($sformatf("start at entry %0d after a software stop: CAPTURE_POINTER %h, expected %h", first, pointer[23:0],
                     expected[23:0]));
    read_entry(first, value);
    if (value[135] !== 1'b1)
      fail($sformatf("entry %0d, the first after a software stop, lacks its trigger bit", first));
    check_capture(16);
    note($sformatf("start at entry %0d after a software stop: CAPTURE_POINTER %h", first, pointer[23:0]));
  endtask

  // TRIGGER_ARM and the trigger configuration stay as set for the whole phase, so the reference
  // sequencer's strobe and capture predictions hold through every change of the capture bits.
  task automatic capture_start_phase();
    setup_lanes(100);
    set_line_phases(1'b0);
    error_minimum = 0;
    error_maximum = 15;
    latency_constant = 1'b1;
    power_on(16, 1'b1);
    read_identity();
    write_am_spacing(8);
    restart_allowed = 1'b0;
    write_comparator(0, '0, '0);
    write_compare_enable(16'h0001);
    write_sequence(1, 0, 0, 0, 0);
    model_mode = 1'b1;
    expect_raw = 0;
    monitor_enable = 1'b1;
    write_control(1'b1, 1'b0, 1'b0);
    start_traffic(VALID_LINE);
    wait_for_epoch(20000);
    stop_traffic(CAPTURE_DRAIN);

    // starts spread over the codeword period, most meeting a block beat
    for (int round = 0; round < 8; round++)
      capture_start_round(round, round % 2 == 1, round * 7, 20 + round * 20 / 7);
    capture_start_round(8, 1'b1, 3, 0);
    capture_start_round(9, 1'b1, 31, 0);

    for (int i = 0; i < 4; i++)
      capture_restart_case(14 * i, 20 + 7 * i);
    check_counters();
  endtask

  // codeword count wrap: one marker period of lane words sent again and again with the
  // decoder off, so that more than 2^16 codewords are delivered in one deskew run; block 79
  // of every codeword is a tag that the only armed comparator matches
  localparam int WRAP_CODEWORDS = 65540;
  localparam int WRAP_PERIOD = 8;
  localparam int WRAP_WORDS = WRAP_PERIOD * LANE_BITS / 32;

  logic [31:0] wrap_words[4][WRAP_WORDS];
  bit wrap_driving = 1'b0;
  bit wrap_counting = 1'b0;
  int wrap_phase = 0;
  int wrap_index = 0;
  int wrap_strobes = 0;
  int wrap_last_stamp = -1;

  // the lane words follow the lane driver's own in the same falling edge
  always @(negedge clk) begin
    if (wrap_driving) begin
      #(period_ns / 4.0);
      if ((wrap_phase + 1) * 85 / 110 != wrap_phase * 85 / 110) begin
        for (int l = 0; l < 4; l++)
          lane_data[32 * l +: 32] = wrap_words[l][wrap_index];
        lane_valid = 4'hF;
        wrap_index = (wrap_index + 1) % WRAP_WORDS;
      end else begin
        lane_valid = 4'h0;
      end
      wrap_phase = (wrap_phase + 1) % 110;
    end
  end

  always @(negedge clk) begin
    if (wrap_counting && rst_n === 1'b1 && trig_strobe === 1'b1) begin
      if (trig_cause[0] !== 1'b1 || trig_block !== 7'd79)
        fail($sformatf("strobe for block %0d of codeword %0d, cause %b, expected raw block 79", trig_block, trig_stamp,
                       trig_cause));
      if (wrap_last_stamp >= 0 && int'(trig_stamp) != (wrap_last_stamp + 1) % 65536)
        fail($sformatf("strobe for codeword %0d after codeword %0d", trig_stamp, wrap_last_stamp));
      wrap_last_stamp = int'(trig_stamp);
      wrap_strobes++;
    end
    if (wrap_counting && trig_fec_strobe === 1'b1)
      fail("FEC strobe with the decoder off");
  end

  task automatic run_wrap();
    // one marker period of codewords, lanes without skew
    for (int s = 0; s < WRAP_PERIOD; s++)
      special_blocks[longint'(s) * 128 + 79] = data_block({32'h5A3C_0F96, 32'(s)});
    for (int s = 0; s < WRAP_PERIOD; s++)
      generate_codeword();
    for (int l = 0; l < 4; l++)
      for (int w = 0; w < WRAP_WORDS; w++)
        for (int b = 0; b < 32; b++)
          wrap_words[l][w][b] = lane_queue[l][32 * w + b];

    // decoder off with its rail down
    power_on(16, 1'b0);
    dec_rail_good = 1'b0;
    read_identity();
    write_am_spacing(WRAP_PERIOD);
    write_comparator(0, data_block({32'h5A3C_0F96, 32'h0}), {32'hFFFF_FFFF, 32'h0, 2'b11});
    write_compare_enable(16'h0001);
    write_sequence(1, 0, 0, 0, 0);
    write_control(1'b1, 1'b0, 1'b0);
    wrap_counting = 1'b1;
    wrap_driving = 1'b1;

    // every codeword strobes once, with the codeword number going on through the wrap
    while (wrap_strobes < WRAP_CODEWORDS)
      wait_cycles(1000);
    wrap_driving = 1'b0;
    wait_cycles(2);
    lane_valid = 4'h0;
    wait_cycles(300);
    note($sformatf("%0d codewords delivered, the last numbered %0d", wrap_strobes, wrap_last_stamp));
    expect_register(CODEWORD_COUNT_ADDRESS, 32'(wrap_strobes));
    expect_register(TRIGGER_COUNT_ADDRESS, 32'(wrap_strobes));
    expect_register(UNCORRECTABLE_COUNT_ADDRESS, 32'h0);
    expect_register(EVENT_COUNT_ADDRESS, 32'h0);
  endtask

  // A drain that ends one cycle before lane 0 reaches the middle of its marker period. Lane 1
  // runs ahead until its FIFO overflows, the slowest lanes pace the beats so that a codeword is
  // in flight at every moment, and lane 0 sends the first word of its middle codeword in the
  // cycle before the drained codeword's last beat leaves. A first drain finds how many
  // codewords after lane 1 starts to run ahead the overflow comes, and a second drain, started
  // that many codewords before the chosen one, meets the middle.
  localparam int DRAIN_SPACING = 8;
  localparam int LANE_FOLLOWS = 0;
  localparam int LANE_AHEAD = 1;
  localparam int LANE_WAITS = 2;

  bit drain_driving = 1'b0;
  int drain_mode[4];
  int drain_phase = 0;
  longint drain_next[4];
  longint drain_word_cycle[4][longint];
  longint drain_ahead_word = -1;
  logic [1:0] drain_ahead_lanes = 2'b10;
  longint drain_hold_word = -1;
  longint drain_release = -1;
  longint drain_strobe_cycle[$];
  int drain_strobe_stamp[$];

  function automatic longint lane_first_word(longint serial);
    return LANE_BITS * serial / 32;
  endfunction

  function automatic longint lane_last_word(longint serial);
    return (LANE_BITS * serial + LANE_BITS - 1) / 32;
  endfunction

  // lane words after the lane driver's own in the same falling edge
  always @(negedge clk) begin
    if (drain_driving) begin
      bit paced;
      logic [3:0] valid;
      #(period_ns / 4.0);
      paced = (drain_phase + 1) * 85 / 110 != drain_phase * 85 / 110;
      drain_phase = (drain_phase + 1) % 110;
      if (drain_ahead_word >= 0 && drain_next[2] == drain_ahead_word) begin
        for (int l = 0; l < 2; l++)
          if (drain_ahead_lanes[l])
            drain_mode[l] = LANE_AHEAD;
        drain_ahead_word = -1;
      end
      for (int l = 0; l < 4; l++) begin
        if (drain_mode[l] == LANE_WAITS && drain_next[l] <= drain_next[2])
          drain_mode[l] = LANE_FOLLOWS;
        case (drain_mode[l])
          LANE_FOLLOWS: valid[l] = paced;
          LANE_AHEAD: valid[l] = 1'b1;
          default: valid[l] = 1'b0;
        endcase
        if (l == 0 && drain_hold_word >= 0 && drain_next[0] == drain_hold_word)
          valid[l] = cycle + 1 == drain_release;
        if (valid[l]) begin
          for (int b = 0; b < 32; b++)
            lane_data[32 * l + b] = lane_queue[l].pop_front();
          drain_word_cycle[l][drain_next[l]] = cycle + 1;
          if (l == 0 && drain_next[0] == drain_hold_word) begin
            drain_hold_word = -1;
            drain_mode[0] = LANE_WAITS;
          end
          drain_next[l]++;
        end
      end
      lane_valid = valid;
    end
  end

  always @(negedge clk)
    if (drain_driving && rst_n === 1'b1 && trig_strobe === 1'b1) begin
      drain_strobe_cycle.push_back(cycle);
      drain_strobe_stamp.push_back(int'(trig_stamp));
    end

  // cycle in which a paced lane sends a word, from its present place in the pattern
  function automatic longint paced_cycle(int lane, longint word);
    longint at;
    longint next;
    int phase;
    if (drain_word_cycle[lane].exists(word))
      return drain_word_cycle[lane][word];
    at = cycle;
    next = drain_next[lane];
    phase = drain_phase;
    forever begin
      at++;
      if ((phase + 1) * 85 / 110 != phase * 85 / 110) begin
        if (next == word)
          return at;
        next++;
      end
      phase = (phase + 1) % 110;
    end
  endfunction

  // cycle in which the last word of a codeword is on every lane, the paced lanes being last
  function automatic longint codeword_complete(longint serial);
    longint done;
    done = paced_cycle(2, lane_last_word(serial));
    if (paced_cycle(3, lane_last_word(serial)) > done)
      done = paced_cycle(3, lane_last_word(serial));
    return done;
  endfunction

  // beat 0 leaves 5 cycles after the codeword is complete, or 55 after the previous beat 0
  function automatic longint drain_beat_zero(longint serial, longint base);
    longint zero;
    zero = codeword_complete(base) + 5;
    for (longint s = base + 1; s <= serial; s++)
      zero = codeword_complete(s) + 5 > zero + 55 ? codeword_complete(s) + 5 : zero + 55;
    return zero;
  endfunction

  // a deskew run starts at a marker codeword, and its first strobe follows that codeword's
  // completion by less than a marker period
  function automatic longint drain_run_base(longint first_strobe);
    longint base;
    base = -1;
    for (longint s = 0; s < codewords.size(); s += DRAIN_SPACING)
      if (drain_word_cycle[2].exists(lane_last_word(s)) && drain_word_cycle[3].exists(lane_last_word(s)) &&
          codeword_complete(s) < first_strobe)
        base = s;
    return base;
  endfunction

  // first strobe of the next deskew run, and the transmitted codeword it starts with
  task automatic drain_next_run(int timeout, output longint base);
    int first;
    first = drain_strobe_cycle.size();
    for (int i = 0; i < timeout && drain_strobe_cycle.size() == first; i++)
      wait_cycles(1);
    if (drain_strobe_cycle.size() == first) begin
      fail($sformatf("no deskew run within %0d cycles", timeout));
      base = -1;
      return;
    end
    base = drain_run_base(drain_strobe_cycle[first]);
    note($sformatf("deskew run starts at transmitted codeword %0d", base));
  endtask

  // lane 1 runs ahead from the codeword given until the overflow, which ends its run
  task automatic drain_overflow(longint start);
    logic [31:0] status;
    drain_ahead_lanes = 2'b10;
    drain_ahead_word = lane_first_word(start);
    status = '0;
    for (int i = 0; i < 200 && status[8] !== 1'b1; i++) begin
      wait_cycles(30);
      read_register(STATUS_ADDRESS, status);
    end
    if (status[8] !== 1'b1)
      fail("no FIFO overflow with lane 1 running ahead");
  endtask

  function automatic longint paced_codeword();
    return drain_next[2] * 32 / LANE_BITS;
  endfunction

  task automatic run_drain();
    longint start;
    longint base;
    longint last;
    longint offset;
    longint marker;
    longint target;
    longint drain_end;
    longint expected;

    for (int l = 0; l < 4; l++) begin
      drain_mode[l] = LANE_FOLLOWS;
      drain_next[l] = 0;
    end
    power_on(16, 1'b0);
    dec_rail_good = 1'b0;
    read_identity();
    write_am_spacing(DRAIN_SPACING);
    write_comparator(0, '0, '0);
    write_compare_enable(16'h0001);
    write_sequence(1, 0, 0, 0, 0);
    write_control(1'b1, 1'b0, 1'b0);
    drain_driving = 1'b1;

    // first drain: the codeword that the overflow ends, counted from the start of lane 1's lead
    drain_next_run(20000, base);
    wait_cycles(300);
    start = paced_codeword() + 3;
    start += start % 2;
    drain_overflow(start);
    drain_mode[1] = LANE_WAITS;
    wait_cycles(150);
    last = base + drain_strobe_stamp[drain_strobe_stamp.size() - 1];
    offset = last - start;
    note($sformatf("the overflow ends codeword %0d, %0d codewords after lane 1 ran ahead", last, offset));
    write_register(STATUS_ADDRESS, 32'h0000_0100);
    write_am_spacing(DRAIN_SPACING);
    wait_cycles(300);

    // second drain, ending on the codeword whose last beat leaves one cycle after lane 0's
    // middle word is on lane_data
    drain_next_run(20000, base);
    wait_cycles(110);
    marker = (paced_codeword() + 16) / DRAIN_SPACING * DRAIN_SPACING + DRAIN_SPACING;
    target = (marker - offset) % 2 == start % 2 ? marker : marker - 1;
    drain_end = drain_beat_zero(target, base) + 54;
    drain_hold_word = lane_first_word(marker + DRAIN_SPACING / 2);
    drain_release = drain_end - 1;
    drain_ahead_lanes = 2'b11;
    drain_ahead_word = lane_first_word(target - offset);
    while (cycle < drain_end)
      wait_cycles(1);
    drain_mode[1] = LANE_WAITS;
    wait_cycles(150);
    expect_register(STATUS_ADDRESS, 32'h0000_0100, 32'h0000_0100);
    last = base + drain_strobe_stamp[drain_strobe_stamp.size() - 1];
    if (last != target || !drain_word_cycle[0].exists(lane_first_word(marker + DRAIN_SPACING / 2)) ||
        drain_word_cycle[0][lane_first_word(marker + DRAIN_SPACING / 2)] != drain_end - 1) begin
      fail($sformatf("the case missed its cycle: the overflow ends codeword %0d, expected %0d", last, target));
    end else
      note($sformatf("codeword %0d drained, its last beat in cycle %0d, lane 0's middle word in cycle %0d", last,
                     drain_end, drain_end - 1));

    // the next run starts at the marker after the middle that deskew takes
    expected = middle_taken_after_drain(drain_end - 1, drain_end) ? marker + DRAIN_SPACING : marker + 2 * DRAIN_SPACING;
    write_register(STATUS_ADDRESS, 32'h0000_0100);
    drain_next_run(3000, base);
    if (base != expected)
      fail($sformatf("the deskew run after the drain starts at codeword %0d, expected %0d", base, expected));
    wait_cycles(300);
    drain_driving = 1'b0;
    lane_valid = 4'h0;
  endtask

  // configuration written while armed: SEQUENCE between one step on a comparator that matches
  // every block and two steps on one that matches none, then CONTROL from 0x0 to 0x7 at spread
  // offsets to the block beats, then SEQUENCE rewritten while the sequencer waits at a later
  // step. Either value must judge each beat whole, so every strobe names position 0, none comes
  // while only values that end on the comparator that matches none are in force, and the first
  // entry that a capture writes is its trigger entry.

  // A SEQUENCE write reaches the strobe through the step select, the match register and the
  // strobe register, two cycles after its response. The phase allows it 8 cycles.
  localparam int SEQUENCE_SETTLE = 8;

  bit reconfigure_check = 1'b0;
  bit sequence_quiet = 1'b0;
  bit sequence_restoring = 1'b0;
  longint sequence_quiet_from = 0;
  longint reconfigure_last_strobe = -1;
  int reconfigure_strobes = 0;

  always @(negedge clk) begin
    if (reconfigure_check && rst_n === 1'b1 && trig_strobe === 1'b1) begin
      reconfigure_strobes++;
      reconfigure_last_strobe = cycle;
      if (trig_block[0] !== 1'b0)
        fail($sformatf("block strobe for codeword %0d at odd block %0d, while every sequence in use completes at position 0 or never",
                       trig_stamp, trig_block));
      // the write back to one step may act from its acceptance on
      if (sequence_quiet && cycle >= sequence_quiet_from && !(sequence_restoring && write_accepted))
        fail($sformatf("block strobe for codeword %0d block %0d while only SEQUENCE values that end on a comparator that matches no block are in force since cycle %0d",
                       trig_stamp, trig_block, sequence_quiet_from));
    end
  end

  task automatic reconfigure_phase();
    longint resume_from;
    int resumed;
    logic [31:0] start_pointer;
    logic [31:0] stop_pointer;
    logic [31:0] control;
    logic [159:0] value;
    int position;
    logic [7:0] start_entry;

    setup_lanes(100);
    set_line_phases(1'b0);
    bring_up(1'b1, VALID_LINE);

    // The general strobe and capture checks predict from a fixed configuration, so both
    // prediction modes stay off and this phase's monitor and capture reads decide. Arm, order,
    // source and disarm checks still apply.
    match_all_mode = 1'b0;
    model_mode = 1'b0;
    write_comparator(0, '0, '0);
    write_comparator(1, 66'h3, 66'h3);
    write_compare_enable(16'h0003);
    write_sequence(1, 0, 0, 0, 0);
    write_control(1'b1, 1'b0, 1'b0);
    reconfigure_check = 1'b1;
    wait_for_epoch(20000);
    wait_cycles(200);

    // SEQUENCE to two steps on comparator 1 and back, at random gaps
    resumed = 0;
    resume_from = 0;
    for (int i = 0; i < 60; i++) begin
      write_sequence(2, 1, 1, 0, 0);
      sequence_quiet_from = write_response_cycle + SEQUENCE_SETTLE;
      sequence_quiet = 1'b1;
      wait_cycles($urandom_range(0, 60));
      sequence_restoring = 1'b1;
      write_sequence(1, 0, 0, 0, 0);
      sequence_quiet = 1'b0;
      sequence_restoring = 1'b0;
      resume_from = write_response_cycle + SEQUENCE_SETTLE;
      wait_cycles($urandom_range(0, 60));
      // block beats never pause for 40 cycles while the lanes run at the line rate
      if (cycle - resume_from >= 40) begin
        if (reconfigure_last_strobe < resume_from)
          fail($sformatf("no block strobe from cycle %0d to %0d after SEQUENCE returned to one step", resume_from,
                         cycle));
        else
          resumed++;
      end
    end
    wait_cycles(100);
    if (reconfigure_last_strobe < resume_from)
      fail($sformatf("no block strobe in the 100 cycles after SEQUENCE returned to one step in cycle %0d", resume_from));
    note($sformatf("SEQUENCE written 120 times while armed, strobes resumed in %0d checked gaps, %0d strobes",
                   resumed, reconfigure_strobes));

    // CONTROL from 0x0 to 0x7, on a fresh capture and on one that a trigger stopped
    // Even repetitions set CAPTURE_RUN alone first, which clears the stopped bit, so that the
    // write of 0x7 also meets a capture that no trigger has stopped.
    write_register(POST_TRIGGER_ADDRESS, 32'd4);
    for (int i = 0; i < 22; i++) begin
      position = (i * 13) % 55;
      if (i % 2 == 0)
        write_control(1'b0, 1'b1, 1'b0);
      write_control(1'b0, 1'b0, 1'b0);
      read_register(CAPTURE_POINTER_ADDRESS, start_pointer);
      start_entry = start_pointer[7:0];
      wait_codeword_position(position);
      write_control(1'b1, 1'b1, 1'b1);
      wait_cycles(200);
      read_register(CAPTURE_POINTER_ADDRESS, stop_pointer);
      read_register(CONTROL_ADDRESS, control);
      read_entry(int'(start_entry), value);
      if (stop_pointer[9] !== 1'b1 || control[1] !== 1'b0 || stop_pointer[7:0] !== 8'(start_entry + 5))
        fail($sformatf("capture from entry %0d after CONTROL 0x7 at position %0d: CAPTURE_POINTER %h, CONTROL %h",
                       start_entry, position, stop_pointer, control));
      if (stop_pointer[23:16] !== start_entry || value[135] !== 1'b1)
        fail($sformatf("capture started at entry %0d (trigger bit %b) after CONTROL 0x7 at position %0d, trigger entry %0d",
                       start_entry, value[135], position, stop_pointer[23:16]));
    end

    // SEQUENCE changed while the sequencer waits at a later step
    for (int i = 0; i < 5; i++) begin
      sequence_restart_case(3, 0, 0, 1, 1, 1, 0);
      sequence_restart_case(2, 0, 1, 0, 2, 1, 0);
    end
    write_sequence(1, 0, 0, 0, 0);
    write_control(1'b1, 1'b0, 1'b0);
    stop_traffic(600);
    check_counters();
  endtask

  // A sequence that waits at a step on comparator 1, which matches no block, is rewritten while
  // armed to one that again ends on comparator 1. Neither value can complete, so no strobe may
  // follow, whichever step the old value left.
  task automatic sequence_restart_case(int old_length, int old_0, int old_1, int old_2, int new_length, int new_0,
                                       int new_1);
    write_control(1'b0, 1'b0, 1'b0);
    write_sequence(old_length, old_0, old_1, old_2, 0);
    wait_cycles(8);
    sequence_quiet_from = cycle;
    sequence_quiet = 1'b1;
    write_control(1'b1, 1'b0, 1'b0);
    wait_cycles($urandom_range(150, 400));
    write_sequence(new_length, new_0, new_1, 0, 0);
    wait_cycles(300);
    sequence_quiet = 1'b0;
  endtask

  // A phase of a run starts as a fresh run does. The traffic stops, the end-of-run checks judge
  // the phase that ends, and the bench's queues, logs, counts, modes and checks return to their
  // values at time 0. Values read only behind a flag cleared here are left as they are, and
  // power_on clears the comparators' pattern and mask. The phase then powers the slice on from
  // reset, as its own run does.
  task automatic next_phase(string name);
    stop_traffic(600);
    close_checks();

    // A fresh run starts while clk is low ahead of the rising edge that sets axi_clk. A phase
    // starts a quarter cycle after the falling edge before that rising edge, once the lane
    // driver of the falling edge has run. The random draws start again from the run's seed
    // there, so that each phase draws what it would as a run of its own.
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
    #(period_ns / 4.0);
    void'($urandom(seed));
    note($sformatf("phase %s starts", name));

    // transmit side and lanes
    codewords.delete();
    tx_spacing = 8;
    since_marker = 0;
    tx_history = 58'h2A5_1234_5678_9ABC;
    error_minimum = 0;
    error_maximum = 0;
    parity_errors_only = 1'b0;
    uncorrectable_period = 0;
    corrupt_marker_lane = -1;
    corrupt_marker_remaining = 0;
    special_blocks.delete();
    source_queue.delete();
    frame_number = 0;
    data_run_maximum = 12;
    force_control_groups = 1'b0;
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].delete();
      lane_pushed[l] = 0;
      lane_popped[l] = 0;
      pending_serial[l].delete();
      pending_end[l].delete();
      opening_serial[l].delete();
      opening_bit[l].delete();
      line_accumulator[l] = 0;
      burst_window[l].delete();
    end
    valid_mode = VALID_OFF;
    full_phase = 0;

    // trigger configuration and the reference sequencer
    n_cmp = 0;
    compare_enable = '0;
    sequence_length = 1;
    foreach (sequence_steps[i])
      sequence_steps[i] = 0;
    armed = 1'b0;
    arm_changed = 0;
    arm_writing = 1'b0;
    arm_gap = 1'b0;
    write_accepted = 1'b0;
    write_response_cycle = 0;
    arm_response = -1;
    block_strobe_cycle = -1;
    arm_start_due = -1;
    arm_start_pair = "";
    count_enable = 1'b0;
    uncorrectable_enable = 1'b0;
    count_threshold = 8;
    model_step = 0;

    // checking modes, deskew runs and lock timing
    match_all_mode = 1'b0;
    model_mode = 1'b0;
    expect_raw = 0;
    content_checks = 1'b1;
    latency_constant = 1'b0;
    fec_while_inactive_allowed = 1'b0;
    decoder_inactive = 1'b0;
    decoder_inactive_changed = 0;
    last_activation = -1000;
    last_deactivation = -1000;
    last_strobe_cycle = 0;
    epoch = 0;
    epoch_valid = 1'b0;
    epoch_base = 0;
    restart_allowed = 1'b0;
    restart_sticky = 1'b0;
    garble_low = 1 << 30;
    garble_high = 1 << 30;
    epochs_started = 0;
    last_valid = 1'b0;
    fec_last_valid = 1'b0;
    lock_check = 1'b0;
    am_spacing = 4096;

    // counts, latencies and logs
    block_strobes = 0;
    fec_strobes = 0;
    block_strobes_total = 0;
    fec_strobes_total = 0;
    marked_entries = 0;
    fec_count_sum = 0;
    fec_uncorrectable = 0;
    disabled_cause_strobes = 0;
    same_cycle_strobes = 0;
    source_switches = 0;
    codewords_delivered = 0;
    lost_codewords_maximum = 0;
    counter_codewords = 0;
    counter_corrected = 0;
    counter_uncorrectable = 0;
    clear_latency();
    last_block_seen = 1'b0;
    fec_times.delete();
    beat_log.delete();
    predicted_strobes.delete();
    predicted_fec.delete();
    predict_next = 0;
    fec_seen.delete();
    capture_base = 0;
    read_cycles = 0;
    reads = 0;

    // monitors, resets and the AXI master
    monitor_enable = 1'b0;
    outputs_known_check = 1'b0;
    clamp_hold_check = 1'b0;
    clamp_open_check = 1'b0;
    axi_abort = 1'b0;
    axi_resets = 0;
    axi_reset_check = 1'b0;
    axi_timeout = 4000;
    last_drive_point = -1.0;
    core_reset_asserted = -1;
    core_reset_released = -1;
    decoder_reset_asserted = -1;
    capture_reference_read = 1'b0;

    // checks of the phases
    reconfigure_check = 1'b0;
    sequence_quiet = 1'b0;
    sequence_restoring = 1'b0;
    sequence_quiet_from = 0;
    reconfigure_last_strobe = -1;
    reconfigure_strobes = 0;
    run_recording = 1'b0;
    run_strobes.delete();
    run_events.delete();
    run_reported = -1;
  endtask

  // Three phases, each from power-up: configuration written while armed, capture starts that
  // meet a block beat, and switches to corrected cut by BIST or a lane restart.
  task automatic run_reconfigure();
    reconfigure_phase();
    next_phase("capture_start");
    capture_start_phase();
    next_phase("switch_bist");
    switch_bist_phase();
  endtask

  // main

  longint watchdog_cycles = 400000;

  always @(negedge clk)
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired in run %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

  bit run_started = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    initialize();
    clear_latency();
    // Each run is its own process, so that Verilator does not build one coroutine of
    // every run with its tasks inlined, which took GCC minutes.
    if (test_name inside {"workload", "blocks", "uncorrectable", "switching", "power", "bist",
                          "resets", "lock", "sequencer", "drain", "wrap", "reconfigure"})
      run_started = 1'b1;
    else begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "blocks") begin
      run_blocks();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "uncorrectable") begin
      run_uncorrectable();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "switching") begin
      run_switching();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "power") begin
      run_power();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist") begin
      watchdog_cycles = 1000000;
      run_bist();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "lock") begin
      run_lock();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "sequencer") begin
      run_sequencer();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "drain") begin
      run_drain();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "wrap") begin
      watchdog_cycles = 4000000;
      run_wrap();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reconfigure") begin
      run_reconfigure();
      finish_run();
    end
  end

endmodule
