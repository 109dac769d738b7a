  // expected chains, from the netlist trace
  int chains;
  int length[8];
  int parity[8];
  int clamped[8];
  int clamp_value;
  bit isolated = 1'b0;
  int failures = 0;

  bit shifted_in[8][$];
  bit shifted_out[8][$];

  task automatic read_expectations();
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > 8) begin
      $display("FAIL no chain count");
      failures++;
      chains = 0;
    end
    for (int c = 0; c < chains; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", c), parity[c]) ||
          !$value$plusargs($sformatf("clamped%0d=%%d", c), clamped[c])) begin
        $display("FAIL chain %0d: no expected length, parity or clamp", c);
        failures++;
      end
    end
    void'($value$plusargs("clamp_value=%d", clamp_value));
    isolated = $test$plusargs("isolated");
  endtask

  function automatic int longest();
    int cycles = 0;
    for (int c = 0; c < chains; c++)
      if (length[c] > cycles)
        cycles = length[c];
    return cycles;
  endfunction

  // The delay at which the output repeats the input, found from the data alone. The
  // 64-cycle tail keeps a chance match of random data out.
  function automatic int measured_delay(int c, int cycles, output bit measured_parity);
    for (int delay = 0; delay < cycles - 64; delay++) begin
      bit match = 1'b1;
      measured_parity = shifted_out[c][delay] ^ shifted_in[c][0];
      for (int t = delay; t < cycles && match; t++)
        match = (shifted_out[c][t] ^ shifted_in[c][t - delay]) == measured_parity;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  function automatic string inversion(bit inverted);
    if (inverted)
      return "inverted";
    return "not inverted";
  endfunction

  task automatic check_chain(int c, int cycles);
    int wrong = 0;
    int delay;
    bit measured_parity;
    if (isolated && clamped[c]) begin
      for (int t = 0; t < cycles; t++)
        wrong += shifted_out[c][t] != clamp_value;
      if (wrong == 0)
        $display("PASS chain %0d: clamped, reads %0d in all %0d cycles", c, clamp_value, cycles);
      else begin
        $display("FAIL chain %0d: clamped, but %0d of %0d cycles differ from %0d", c, wrong, cycles, clamp_value);
        failures++;
      end
      return;
    end
    for (int t = length[c]; t < cycles; t++)
      wrong += shifted_out[c][t] != (shifted_in[c][t - length[c]] ^ parity[c]);
    delay = measured_delay(c, cycles, measured_parity);
    if (wrong == 0 && delay == length[c] && measured_parity == parity[c])
      $display("PASS chain %0d: %0d bits out after %0d cycles, %s, as traced", c, cycles - length[c], delay,
               inversion(parity[c]));
    else if (delay < 0) begin
      $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles, and the data does not come out at any delay",
               c, wrong, cycles - length[c], length[c]);
      failures++;
    end else begin
      $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles; the data comes out after %0d cycles, %s",
               c, wrong, cycles - length[c], length[c], delay, inversion(measured_parity));
      failures++;
    end
  endtask

  task automatic finish_checks(int cycles);
    for (int c = 0; c < chains; c++)
      check_chain(c, cycles);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  endtask
