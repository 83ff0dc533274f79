`timescale 1ns/1ps

// Table writes cut by rst_dsp_n (Chuxiong-CFR specification, section Resets; Chuxiong-CFR
// interface, section Collisions and resets). rst_dsp_n is asserted in one of the cycles c1 to c4
// of a table write that is carried out and of one that the band's lock refuses, in both bands,
// EARLY_NS before the clk_dsp edge that ends the cycle. In a simulation without delays the pins
// then show what the macros see just after that edge, before the edge's own changes arrive.
//
// At each assertion the bench checks the pins of all four table macros and the enable of the
// transfer record's clock gate: no A_ADDR may change while its A_WEN is high, and no A_WEN, A_MEN
// or record enable may rise. The reset clears its flops along paths of different lengths, so the
// bench first clears each of the flops that the table strobes and the record enable came from in
// release 1.2 on its own, and then all of them but one, by force, and checks the pins after each
// step before the real assertion. The flops that the mended register bank adds are cleared only by
// the real assertion.
//
// Every macro write is checked against the one write that the bench has asked for, and every
// macro read against the bench's image of the tables. Afterwards the bench reads every word of both
// tables through the bus, lets the generators of both bands read their taps from both copies while
// peaks run, and compares every word of the four macros with the image.
module reset_race_tb;

  `include "bench_top.svh"

  localparam real EARLY_NS = 0.3;
  localparam int  WATCHDOG_CYCLES = 200000;
  localparam int  PEAK_CYCLES = 3000;
  localparam int  IDLE_CYCLES = 900;
  localparam int  MACROS = 4;
  localparam int  WORDS = 256;


  // Macro m is copy m % 2 of band m / 2.
  wire [MACROS-1:0] macro_wen = {dut.u_bank_b.u_table1.u_macro.A_WEN, dut.u_bank_b.u_table0.u_macro.A_WEN,
                                 dut.u_bank_a.u_table1.u_macro.A_WEN, dut.u_bank_a.u_table0.u_macro.A_WEN};
  wire [MACROS-1:0] macro_men = {dut.u_bank_b.u_table1.u_macro.A_MEN, dut.u_bank_b.u_table0.u_macro.A_MEN,
                                 dut.u_bank_a.u_table1.u_macro.A_MEN, dut.u_bank_a.u_table0.u_macro.A_MEN};
  wire [7:0] macro_addr [MACROS];
  assign macro_addr[0] = dut.u_bank_a.u_table0.u_macro.A_ADDR;
  assign macro_addr[1] = dut.u_bank_a.u_table1.u_macro.A_ADDR;
  assign macro_addr[2] = dut.u_bank_b.u_table0.u_macro.A_ADDR;
  assign macro_addr[3] = dut.u_bank_b.u_table1.u_macro.A_ADDR;
  wire record_enable = dut.u_regs.u_gate_record.enable;

  logic [15:0] image [MACROS][WORDS];
  int          reads [MACROS];

  // The one macro write that may happen: the bench's pending table write
  bit          write_allowed = 1'b0;
  int          write_band;
  logic [7:0]  write_word;
  logic [15:0] write_data;

  // Each macro's edges: a write must be the pending one, and a read must give the image's word
  // one nanosecond after the edge.
  always @(posedge dut.u_bank_a.u_table0.u_macro.A_CLK) check_read(0);
  always @(posedge dut.u_bank_a.u_table1.u_macro.A_CLK) check_read(1);
  always @(posedge dut.u_bank_b.u_table0.u_macro.A_CLK) check_read(2);
  always @(posedge dut.u_bank_b.u_table1.u_macro.A_CLK) check_read(3);

  function automatic logic [15:0] macro_dout(input int m);
    case (m)
      0: return dut.u_bank_a.u_table0.u_macro.A_DOUT;
      1: return dut.u_bank_a.u_table1.u_macro.A_DOUT;
      2: return dut.u_bank_b.u_table0.u_macro.A_DOUT;
      default: return dut.u_bank_b.u_table1.u_macro.A_DOUT;
    endcase
  endfunction

  function automatic logic macro_ren(input int m);
    case (m)
      0: return dut.u_bank_a.u_table0.u_macro.A_REN;
      1: return dut.u_bank_a.u_table1.u_macro.A_REN;
      2: return dut.u_bank_b.u_table0.u_macro.A_REN;
      default: return dut.u_bank_b.u_table1.u_macro.A_REN;
    endcase
  endfunction

  function automatic logic [15:0] macro_din(input int m);
    case (m)
      0: return dut.u_bank_a.u_table0.u_macro.A_DIN;
      1: return dut.u_bank_a.u_table1.u_macro.A_DIN;
      2: return dut.u_bank_b.u_table0.u_macro.A_DIN;
      default: return dut.u_bank_b.u_table1.u_macro.A_DIN;
    endcase
  endfunction

  task automatic check_read(input int m);
    logic       men = macro_men[m];
    logic       wen = macro_wen[m];
    logic       ren = macro_ren(m);
    logic [7:0] addr = macro_addr[m];
    logic [15:0] din = macro_din(m);
    if (men === 1'b1 && wen === 1'b1) begin
      if (!write_allowed || write_band != m / 2 || addr !== write_word || din !== write_data)
        error($sformatf("macro %0d wrote 0x%04h into word %0d at %0.3f ns, which no accepted transfer asked for",
                        m, din, addr, $realtime));
      else
        image[m][addr] = din;
    end else if (men === 1'b1 && ren === 1'b1) begin
      reads[m]++;
      #1;
      if (macro_dout(m) !== image[m][addr])
        error($sformatf("macro %0d read word %0d as 0x%04h at %0.3f ns, 0x%04h expected",
                        m, addr, macro_dout(m), $realtime, image[m][addr]));
    end
  endtask

  // The macros' contents, for the preload and the final comparison
  task automatic preload();
    for (int w = 0; w < WORDS; w++) begin
      for (int m = 0; m < MACROS; m++)
        image[m][w] = 16'((w * 16'h9E37) ^ ((m / 2) * 16'h5A5A) ^ 16'h1234);
      dut.u_bank_a.u_table0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = image[0][w];
      dut.u_bank_a.u_table1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = image[1][w];
      dut.u_bank_b.u_table0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = image[2][w];
      dut.u_bank_b.u_table1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = image[3][w];
    end
  endtask

  task automatic compare_macros(input string phase);
    int wrong = 0;
    logic [15:0] word [MACROS];
    for (int w = 0; w < WORDS; w++) begin
      word[0] = dut.u_bank_a.u_table0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w];
      word[1] = dut.u_bank_a.u_table1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w];
      word[2] = dut.u_bank_b.u_table0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w];
      word[3] = dut.u_bank_b.u_table1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w];
      for (int m = 0; m < MACROS; m++) begin
        if (word[m] !== image[m][w]) begin
          wrong++;
          error($sformatf("%s: macro %0d word %0d holds 0x%04h, 0x%04h expected", phase, m, w, word[m], image[m][w]));
        end
      end
      if (image[0][w] !== image[1][w] || image[2][w] !== image[3][w])
        error($sformatf("%s: the copies of a band differ in word %0d", phase, w));
    end
    $display("%s: %0d of %0d macro words differ from the image", phase, wrong, MACROS * WORDS);
  endtask

  // Pin checks at an assertion of rst_dsp_n
  logic [MACROS-1:0] before_wen;
  logic [MACROS-1:0] before_men;
  logic [7:0]        before_addr [MACROS];
  logic              before_record;
  string             scenario;

  task automatic take_pins();
    before_wen = macro_wen;
    before_men = macro_men;
    for (int m = 0; m < MACROS; m++)
      before_addr[m] = macro_addr[m];
    before_record = record_enable;
  endtask

  task automatic judge_pins(input string step);
    #0.001;
    for (int m = 0; m < MACROS; m++) begin
      if (before_wen[m] === 1'b1 && macro_addr[m] !== before_addr[m])
        error($sformatf("%s, %s: A_ADDR of macro %0d moved from %0d to %0d while its A_WEN was high",
                        scenario, step, m, before_addr[m], macro_addr[m]));
      if (before_wen[m] !== 1'b1 && macro_wen[m] !== 1'b0)
        error($sformatf("%s, %s: A_WEN of macro %0d rose", scenario, step, m));
      if (before_men[m] !== 1'b1 && macro_men[m] !== 1'b0)
        error($sformatf("%s, %s: A_MEN of macro %0d rose", scenario, step, m));
    end
    if (before_record !== 1'b1 && record_enable !== 1'b0)
      error($sformatf("%s, %s: the transfer record's load enable rose", scenario, step));
  endtask

  // The flops that the strobes and the record enable came from in release 1.2. Each is forced to
  // its reset value (bit by bit for the enables), or left as it is, by one bit of the mask.
  localparam int RACE_FLOPS = 8;
  function automatic string race_name(input int flop);
    case (flop)
      0: return "armed";
      1: return "ack";
      2: return "stage1";
      3: return "stage2";
      4: return "cancel_en[0]";
      5: return "cancel_en[1]";
      6: return "band A busy";
      default: return "band B busy";
    endcase
  endfunction

  logic       saved_armed, saved_ack, saved_stage1, saved_stage2;
  logic [1:0] saved_cancel_en;
  logic [1:0] cleared_cancel_en;
  logic       saved_busy_a, saved_busy_b;

  task automatic clear_flops(input logic [RACE_FLOPS-1:0] mask);
    saved_armed = dut.u_regs.armed;
    saved_ack = dut.u_regs.ack;
    saved_stage1 = dut.u_regs.stage1;
    saved_stage2 = dut.u_regs.stage2;
    saved_cancel_en = dut.u_regs.cancel_en;
    saved_busy_a = dut.u_alloc.g_band[0].busy;
    saved_busy_b = dut.u_alloc.g_band[1].busy;
    if (mask[0]) force dut.u_regs.armed = 1'b0;
    if (mask[1]) force dut.u_regs.ack = 1'b0;
    if (mask[2]) force dut.u_regs.stage1 = 1'b0;
    if (mask[3]) force dut.u_regs.stage2 = 1'b0;
    cleared_cancel_en = saved_cancel_en & ~mask[5:4];
    if (mask[5:4] != 2'b00) force dut.u_regs.cancel_en = cleared_cancel_en;
    if (mask[6]) force dut.u_alloc.g_band[0].busy = 1'b0;
    if (mask[7]) force dut.u_alloc.g_band[1].busy = 1'b0;
  endtask

  // Each forced flop is forced back to its own value before the release, so the block goes on
  // from where it was.
  task automatic restore_flops();
    force dut.u_regs.armed = saved_armed;
    force dut.u_regs.ack = saved_ack;
    force dut.u_regs.stage1 = saved_stage1;
    force dut.u_regs.stage2 = saved_stage2;
    force dut.u_regs.cancel_en = saved_cancel_en;
    force dut.u_alloc.g_band[0].busy = saved_busy_a;
    force dut.u_alloc.g_band[1].busy = saved_busy_b;
    #0.001;
    release dut.u_regs.armed;
    release dut.u_regs.ack;
    release dut.u_regs.stage1;
    release dut.u_regs.stage2;
    release dut.u_regs.cancel_en;
    release dut.u_alloc.g_band[0].busy;
    release dut.u_alloc.g_band[1].busy;
    #0.001;
  endtask

  // The race steps, then the real assertion, all within the EARLY_NS before the edge
  task automatic assert_reset_judged();
    logic [RACE_FLOPS-1:0] mask;
    take_pins();
    for (int flop = 0; flop < RACE_FLOPS; flop++) begin
      mask = '0;
      mask[flop] = 1'b1;
      clear_flops(mask);
      judge_pins($sformatf("%s cleared first", race_name(flop)));
      restore_flops();
      clear_flops(~mask);
      judge_pins($sformatf("all but %s cleared", race_name(flop)));
      restore_flops();
    end
    rst_dsp_n = 1'b0;
    judge_pins("rst_dsp_n asserted");
  endtask

  logic [31:0] read_data;
  logic        response;

  // A table write of the given band and word, with rst_dsp_n asserted before the end of cycle
  // c<cycle>. A refused write first enables the band's cancellation, which locks its table.
  task automatic cut_write(input int band, input bit refused, input int cycle, input logic [7:0] word,
                           input logic [15:0] data);
    scenario = $sformatf("band %s, %s write of word %0d, rst_dsp_n in c%0d", band ? "B" : "A",
                         refused ? "refused" : "accepted", word, cycle);
    if (refused) begin
      transfer(1'b1, CTRL, 32'(1 << band), read_data, response);
      if (response !== 1'b0)
        error($sformatf("%s: CTRL write got an ERROR response", scenario));
    end
    write_band = band;
    write_word = word;
    write_data = data;
    write_allowed = !refused;
    fork
      transfer(1'b1, (band ? TABLE_B : TABLE_A) + 12'(4 * word), 32'(data), read_data, response);
      begin
        @(posedge dut.u_regs.req_s);
        #(cycle * DSP_PERIOD_NS - EARLY_NS);
        if (cycle == 1 && (refused ? dut.u_regs.start !== 1'b1 : macro_wen[2 * band] !== 1'b1))
          error($sformatf("%s: the bench missed c1 of the transfer", scenario));
        assert_reset_judged();
        repeat (DSP_RESET_CYCLES) @(posedge clk_dsp);
        #(DRIVE_DELAY_NS) rst_dsp_n = 1'b1;
      end
    join
    // The interrupted write is not asked for again, so any later write of its word is wrong.
    write_allowed = 1'b0;
    wait (dut.dsp_up === 1'b1);
    repeat (4) @(posedge hclk);
  endtask

  // Generators read their taps while peaks run in both bands, then the bands go idle.
  task automatic run_peaks(input string phase);
    int reads_before [MACROS];
    for (int m = 0; m < MACROS; m++)
      reads_before[m] = reads[m];
    transfer(1'b1, THRESH, LOW_THRESHOLD, read_data, response);
    transfer(1'b1, CTRL, 32'h3, read_data, response);
    repeat (PEAK_CYCLES) @(posedge clk_dsp);
    transfer(1'b1, CTRL, 32'h0, read_data, response);
    transfer(1'b1, THRESH, 32'h3FFFF, read_data, response);
    repeat (IDLE_CYCLES) @(posedge clk_dsp);
    if (dut.u_alloc.g_band[0].busy !== 1'b0 || dut.u_alloc.g_band[1].busy !== 1'b0)
      error($sformatf("%s: a band is still busy after the peaks", phase));
    for (int m = 0; m < MACROS; m++) begin
      $display("%s: macro %0d gave the generators %0d tap reads", phase, m, reads[m] - reads_before[m]);
      if (reads[m] == reads_before[m])
        error($sformatf("%s: no generator read macro %0d", phase, m));
    end
  endtask

  initial begin
    int bus_reads;
    bus_reads = 0;
    for (int m = 0; m < MACROS; m++)
      reads[m] = 0;
    preload();
    release_resets();
    repeat (4) @(posedge hclk);

    // The generators' address registers then hold tap words of their own.
    run_peaks("before the resets");

    for (int band = 0; band < 2; band++)
      for (int refused = 0; refused < 2; refused++)
        for (int cycle = 1; cycle <= 4; cycle++)
          cut_write(band, refused[0], cycle, 8'(16 * (4 * band + 2 * refused) + 3 * cycle + 1),
                    16'(16'hC000 + 256 * (8 * band + 4 * refused + cycle)));

    // Every word of both tables through the bus, which reads copy 0
    for (int band = 0; band < 2; band++) begin
      for (int w = 0; w < WORDS; w++) begin
        transfer(1'b0, (band ? TABLE_B : TABLE_A) + 12'(4 * w), '0, read_data, response);
        bus_reads++;
        if (response !== 1'b0 || read_data !== {16'd0, image[2 * band][w]})
          error($sformatf("bus read of band %s word %0d gave 0x%08h, response %b, 0x%04h expected",
                          band ? "B" : "A", w, read_data, response, image[2 * band][w]));
      end
    end
    $display("%0d table words read through the bus", bus_reads);

    run_peaks("after the resets");
    compare_macros("after the resets");

    if (errors == 0)
      $display("RESET RACE PASS");
    else
      $display("RESET RACE FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(DSP_PERIOD_NS * WATCHDOG_CYCLES);
    $display("RESET RACE FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
