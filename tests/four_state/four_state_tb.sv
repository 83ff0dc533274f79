`timescale 1ns/1ps

module four_state_tb;

  `include "bench_top.svh"

  localparam int  TAIL_CYCLES = 400;
  localparam int  WATCHDOG_CYCLES = 6000;

  // The shortest band A pulse, so that only 57 table entries around the centre are written.
  // Band B stays disabled, since its table is left unwritten.
  localparam int SHORT_PULSE = 57;
  localparam int TABLE_CENTRE = 127;

  int unknowns = 0;
  int dsp_cycle = 0;
  int hclk_cycle = 0;
  int a_outputs = 0;
  int b_outputs = 0;
  int reads = 0;
  bit dsp_judged = 1'b0;
  bit hclk_judged = 1'b0;

  function automatic void unknown(string domain, int cycle, string name, logic [31:0] value);
    unknowns++;
    if (unknowns <= 20)
      $display("UNKNOWN %s cycle %0d: %s = %b", domain, cycle, name, value);
  endfunction

  // clk_dsp outputs, judged at each falling edge from the second rising edge on
  always @(negedge clk_dsp) begin
    if (dsp_cycle >= 1)
      dsp_judged = 1'b1;
    if (dsp_judged) begin
      if ($isunknown(a_out_valid)) unknown("clk_dsp", dsp_cycle, "a_out_valid", 32'(a_out_valid));
      if ($isunknown(a_out_i)) unknown("clk_dsp", dsp_cycle, "a_out_i", 32'(a_out_i));
      if ($isunknown(a_out_q)) unknown("clk_dsp", dsp_cycle, "a_out_q", 32'(a_out_q));
      if ($isunknown(b_out_valid)) unknown("clk_dsp", dsp_cycle, "b_out_valid", 32'(b_out_valid));
      if ($isunknown(b_out_i)) unknown("clk_dsp", dsp_cycle, "b_out_i", 32'(b_out_i));
      if ($isunknown(b_out_q)) unknown("clk_dsp", dsp_cycle, "b_out_q", 32'(b_out_q));
      if ($isunknown(scan_out)) unknown("clk_dsp", dsp_cycle, "scan_out", 32'(scan_out));
      if (a_out_valid === 1'b1)
        a_outputs++;
      if (b_out_valid === 1'b1)
        b_outputs++;
    end
    dsp_cycle++;
  end

  // hclk outputs, judged in the middle of each cycle from the second rising edge on
  always @(posedge hclk) begin
    #(HCLK_CHECK_NS);
    if (hclk_cycle >= 1)
      hclk_judged = 1'b1;
    if (hclk_judged) begin
      if ($isunknown(hreadyout)) unknown("hclk", hclk_cycle, "hreadyout", 32'(hreadyout));
      if ($isunknown(hresp)) unknown("hclk", hclk_cycle, "hresp", 32'(hresp));
      if ($isunknown(hrdata)) unknown("hclk", hclk_cycle, "hrdata", hrdata);
      if ($isunknown(scan_out)) unknown("hclk", hclk_cycle, "scan_out", 32'(scan_out));
    end
    hclk_cycle++;
  end

  logic [31:0] read_data;
  logic        response;
  logic [31:0] peaks = '0;

  initial begin
    release_resets();

    // The bus side sees the clk_dsp domain up a few hclk cycles later.
    repeat (4) @(posedge hclk);

    // short triangular pulse in band A
    transfer(1'b1, LEN_A, SHORT_PULSE, read_data, response);
    if (response !== 1'b0)
      error("LEN_A write got an ERROR response");
    for (int offset = -(SHORT_PULSE - 1) / 2; offset <= (SHORT_PULSE - 1) / 2; offset++) begin
      transfer(1'b1, TABLE_A + 12'(4 * (TABLE_CENTRE + offset)),
               32'(256 * ((SHORT_PULSE + 1) / 2 - (offset < 0 ? -offset : offset))),
               read_data, response);
      if (response !== 1'b0)
        error($sformatf("band A table write of entry %0d got an ERROR response",
                        TABLE_CENTRE + offset));
    end

    transfer(1'b1, THRESH, LOW_THRESHOLD, read_data, response);
    if (response !== 1'b0)
      error("THRESH write got an ERROR response");
    transfer(1'b0, THRESH, '0, read_data, response);
    reads++;
    if (response !== 1'b0 || read_data !== LOW_THRESHOLD)
      error($sformatf("THRESH read gave 0x%08h, response %b", read_data, response));
    transfer(1'b1, CTRL, 32'h1, read_data, response);
    if (response !== 1'b0)
      error("CTRL write got an ERROR response");

    // Let pulses run through band A before the other reads.
    repeat (TAIL_CYCLES) @(posedge clk_dsp);
    transfer(1'b0, STATUS, '0, read_data, response);
    reads++;
    if (response !== 1'b0)
      error("STATUS read got an ERROR response");
    transfer(1'b0, PEAKS_A, '0, read_data, response);
    reads++;
    if (response !== 1'b0)
      error("PEAKS_A read got an ERROR response");
    peaks = read_data;
    repeat (TAIL_CYCLES) @(posedge clk_dsp);

    // results
    $display("%0d clk_dsp and %0d hclk cycles, %0d band A and %0d band B output valids, %0d reads, %0d band A peaks",
             dsp_cycle, hclk_cycle, a_outputs, b_outputs, reads, peaks);
    if (a_outputs == 0 || b_outputs == 0)
      error("the traffic never reached the outputs");
    if (peaks == 0)
      error("band A found no peak, so no generator ran");
    if (unknowns == 0 && errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d unknown outputs, %0d errors", unknowns, errors);
    $finish;
  end

  // watchdog
  initial begin
    #(DSP_PERIOD_NS * WATCHDOG_CYCLES);
    $display("FOUR STATE FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
