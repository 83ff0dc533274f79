// One band's pulse generators with their queue, the two pulse table copies and the correction
// sum. Accepted peaks wait in the queue until their first tap is due, then start the next
// generator in turn, and a few cycles later hand it their scale. Each copy of the table serves
// two generators on alternate cycles, and the sum takes every generator's products for a sample
// in one fixed cycle.
module cfr_pulse_bank #(
  parameter int NUM_GEN = 4,
  parameter bit BAND_B = 1'b0,
  localparam int SCALE_WIDTH = BAND_B ? 17 : 16,
  localparam int CORRECTION_WIDTH = SCALE_WIDTH + 18
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,

  input  logic [7:0]                         pulse_length,
  input  logic                               push,
  input  logic [$clog2(NUM_GEN)-1:0]         push_gen,
  input  logic signed [SCALE_WIDTH-1:0]      push_scale_i,
  input  logic signed [SCALE_WIDTH-1:0]      push_scale_q,

  input  logic                               sample,

  input  logic                               tbl_write,
  input  logic                               tbl_read,
  input  logic [7:0]                         tbl_addr,
  input  logic [15:0]                        tbl_wdata,
  output logic [15:0]                        tbl_rdata,

  output logic signed [CORRECTION_WIDTH-1:0] correction_i,
  output logic signed [CORRECTION_WIDTH-1:0] correction_q
);

  // A sample accepted at the port in cycle c shows on sample in c + 289 and reaches the
  // generators of slot 0 in c + 290 (slot 1 one cycle later). A peak is pushed in t + 27. For a
  // window half-width L its first sample is the one of c = t - L, so its generator starts at the
  // end of t + 289 - L + slot and takes the scale at the end of t + 294 - L, the edge on which it
  // loads its first product. Both are a fixed time after the push, so we store the cycle count of
  // the scale hand-over with the entry and compare it with the running count one cycle ahead.
  // The bank keeps its own count, which runs from a push for as long as an entry waits. Only
  // differences of the count matter, and a shared count from the allocator would cross the die
  // into every compare of the queue.
  localparam int PROMOTE_DELAY = 267;
  localparam int START_LEAD = 5;
  localparam int DEPTH = 2 * NUM_GEN;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int GEN_WIDTH = $clog2(NUM_GEN);
  localparam int USED_WORDS = 2 * NUM_GEN;

  logic [7:0] half_width;
  logic [8:0] first_count;
  logic [8:0] last_count;

  logic [8:0]                    count;
  logic                          count_clk;
  logic [8:0]                    push_due;
  logic [8:0]                    next_cycle;
  logic [8:0]                    start_even;
  logic [8:0]                    start_odd;
  logic [DEPTH-1:0]              occupied;
  logic [DEPTH-1:0]              start_soon;
  logic [DEPTH-1:0]              handover_soon;
  logic [DEPTH-1:0]              handover;
  logic [GEN_WIDTH-1:0]          queue_gen [DEPTH];
  logic signed [SCALE_WIDTH-1:0] queue_scale_i [DEPTH];
  logic signed [SCALE_WIDTH-1:0] queue_scale_q [DEPTH];
  logic signed [SCALE_WIDTH-1:0] promote_scale_i;
  logic signed [SCALE_WIDTH-1:0] promote_scale_q;
  logic [INDEX_WIDTH-1:0]        tail;
  logic                          queue_clk;

  logic [7:0] sample_stage;
  logic       stage_enable;
  logic       stage_clk;

  logic [NUM_GEN-1:0]              gen_start_soon;
  logic [NUM_GEN-1:0]              gen_start;
  logic [NUM_GEN-1:0]              gen_promote;
  logic [NUM_GEN-1:0]              gen_request;
  logic [7:0]                      gen_entry [NUM_GEN];
  logic [7:0][CORRECTION_WIDTH-1:0] words_i;
  logic [7:0][CORRECTION_WIDTH-1:0] words_q;

  logic        table_enable [2];
  logic [7:0]  table_port [2];
  logic [15:0] table_data [2];
  logic [15:0] read_data [2];

  logic [CORRECTION_WIDTH-1:0] reduced_sum_i;
  logic [CORRECTION_WIDTH-1:0] reduced_carry_i;
  logic [CORRECTION_WIDTH-1:0] reduced_sum_q;
  logic [CORRECTION_WIDTH-1:0] reduced_carry_q;
  logic                        reduce_clk;
  logic                        correction_clk;

  // Kogge-Stone adder. We spell out the carry tree because the default adder mapping of these
  // widths comes out above 6 ns at the slow corner.
  function automatic logic [CORRECTION_WIDTH-1:0] prefix_add(
    input logic [CORRECTION_WIDTH-1:0] x,
    input logic [CORRECTION_WIDTH-1:0] y,
    input logic carry_in
  );
    logic [CORRECTION_WIDTH-1:0] generate_bits;
    logic [CORRECTION_WIDTH-1:0] propagate_bits;

    generate_bits = x & y;
    propagate_bits = x ^ y;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < CORRECTION_WIDTH; span = 2 * span) begin
      for (int bit_index = CORRECTION_WIDTH - 1; bit_index >= span; bit_index--) begin
        generate_bits[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index-span]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-span];
      end
    end
    return x ^ y ^ {generate_bits[CORRECTION_WIDTH-2:0], carry_in};
  endfunction

  // Eight carry-save words down to two, by four levels of full adders (8, 6, 4, 3, 2 words)
  function automatic logic [2*CORRECTION_WIDTH-1:0] reduce_words(
    input logic [7:0][CORRECTION_WIDTH-1:0] words
  );
    logic [CORRECTION_WIDTH-1:0] level1 [6];
    logic [CORRECTION_WIDTH-1:0] level2 [4];
    logic [CORRECTION_WIDTH-1:0] level3 [3];
    logic [CORRECTION_WIDTH-1:0] level4 [2];

    for (int k = 0; k < 2; k++) begin
      level1[2*k]   = words[3*k] ^ words[3*k+1] ^ words[3*k+2];
      level1[2*k+1] = ((words[3*k] & words[3*k+1]) | (words[3*k] & words[3*k+2]) | (words[3*k+1] & words[3*k+2])) << 1;
    end
    level1[4] = words[6];
    level1[5] = words[7];
    for (int k = 0; k < 2; k++) begin
      level2[2*k]   = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
      level2[2*k+1] = ((level1[3*k] & level1[3*k+1]) | (level1[3*k] & level1[3*k+2]) | (level1[3*k+1] & level1[3*k+2])) << 1;
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;

    return {level4[1], level4[0]};
  endfunction

  // Pulse window in counter steps
  assign half_width  = BAND_B ? (pulse_length - 8'd1) >> 1 : pulse_length - 8'd1;
  assign first_count = BAND_B ? 9'd127 - {1'b0, half_width} : 9'd254 - {1'b0, half_width};
  assign last_count  = BAND_B ? 9'd127 + {1'b0, half_width} : 9'd254 + {1'b0, half_width};

  // Queue count. Like every gate in front of reset flops, this one also opens during reset, so
  // that a simulation that starts with the reset low still clears them.
  cfr_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (push || (|occupied) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      count <= 9'd0;
    else
      count <= next_cycle;
  end

  // Queue entries
  assign push_due   = count + 9'(PROMOTE_DELAY) - {1'b0, half_width};
  assign next_cycle = count + 9'd1;
  assign start_even = count + 9'(START_LEAD + 1);
  assign start_odd  = count + 9'(START_LEAD);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [8:0]                    due;
    logic [GEN_WIDTH-1:0]          gen;
    logic signed [SCALE_WIDTH-1:0] scale_i;
    logic signed [SCALE_WIDTH-1:0] scale_q;
    logic                          entry_clk;

    cfr_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push && tail == INDEX_WIDTH'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      due <= push_due;
      gen <= push_gen;
      scale_i <= push_scale_i;
      scale_q <= push_scale_q;
    end

    assign start_soon[entry]    = occupied[entry] && due == (gen[0] ? start_odd : start_even);
    assign handover_soon[entry] = occupied[entry] && due == next_cycle;
    assign queue_gen[entry]     = gen;
    assign queue_scale_i[entry] = scale_i;
    assign queue_scale_q[entry] = scale_q;
  end

  // Start and hand-over flags for the next cycle
  always_comb begin
    gen_start_soon = '0;
    gen_promote = '0;
    promote_scale_i = '0;
    promote_scale_q = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int target = 0; target < NUM_GEN; target++) begin
        if (queue_gen[entry] == GEN_WIDTH'(target)) begin
          gen_start_soon[target] = gen_start_soon[target] | start_soon[entry];
          gen_promote[target] = gen_promote[target] | handover[entry];
        end
      end
      promote_scale_i = promote_scale_i | (queue_scale_i[entry] & {SCALE_WIDTH{handover[entry]}});
      promote_scale_q = promote_scale_q | (queue_scale_q[entry] & {SCALE_WIDTH{handover[entry]}});
    end
  end

  // Queue control. Entries leave in the order they came, so the next free entry is always the
  // one after the latest push.
  // Like every gate in front of reset flops, this one also opens during reset, so that a
  // simulation that starts with the reset low still clears them.
  cfr_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (push || (|occupied) || (|handover) || (|gen_start) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      occupied <= '0;
      handover <= '0;
      gen_start <= '0;
    end else begin
      if (push)
        tail <= (tail == INDEX_WIDTH'(DEPTH - 1)) ? '0 : tail + 1'b1;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && tail == INDEX_WIDTH'(entry))
          occupied[entry] <= 1'b1;
        else if (handover[entry])
          occupied[entry] <= 1'b0;
      end
      handover <= handover_soon;
      gen_start <= gen_start_soon;
    end
  end

  // Sample flags for the generators and the sum
  assign stage_enable = sample || (|sample_stage);

  cfr_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (stage_enable || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n)
      sample_stage <= '0;
    else
      sample_stage <= {sample_stage[6:0], sample};
  end

  // Generators
  for (genvar gen = 0; gen < NUM_GEN; gen++) begin : g_gen
    cfr_pulse_gen #(
      .SCALE_WIDTH (SCALE_WIDTH),
      .HALF_RATE   (!BAND_B),
      .SLOT        (gen % 2)
    ) u_gen (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .start           (gen_start[gen]),
      .first_count     (first_count),
      .last_count      (last_count),
      .promote         (gen_promote[gen]),
      .scale_i         (promote_scale_i),
      .scale_q         (promote_scale_q),
      .sample          (sample_stage[gen % 2]),
      .read_request    (gen_request[gen]),
      .read_entry      (gen_entry[gen]),
      .tap_data        (read_data[gen / 2]),
      .product_sum_i   (words_i[2*gen]),
      .product_carry_i (words_i[2*gen+1]),
      .product_sum_q   (words_q[2*gen]),
      .product_carry_q (words_q[2*gen+1])
    );
  end

  // Table copies. Generator 2k asks for its tap when the sample reaches it and generator 2k+1
  // one cycle later, so copy k reads on two consecutive cycles per sample. Band A samples are
  // at least 2 cycles apart and band B samples at least 3, also after a rephase, so a copy reads
  // back to back at band A's cadence and two cycles in three at band B's, and the slots of
  // consecutive samples never meet.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        request;
    logic [7:0]  entry;
    logic [7:0]  address;
    logic [15:0] data;
    logic        reading;
    logic        loading;
    logic        address_clk;
    logic        flag_clk;
    logic        read_clk;
    logic        bus_access;
    logic        bus_load;

    if (2 * copy + 1 < NUM_GEN) begin : g_pair
      assign request = gen_request[2*copy] || gen_request[2*copy+1];
      assign entry   = gen_request[2*copy] ? gen_entry[2*copy] : gen_entry[2*copy+1];
    end else begin : g_single
      assign request = gen_request[2*copy];
      assign entry   = gen_entry[2*copy];
    end

    if (copy == 0) begin : g_bus_read
      assign bus_access = tbl_write || tbl_read;
      assign bus_load   = tbl_read;
    end else begin : g_bus_write
      assign bus_access = tbl_write;
      assign bus_load   = 1'b0;
    end

    cfr_clock_gate u_gate_address (
      .clk         (clk),
      .enable      (request),
      .test_enable (test_enable),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= entry;
    end

    cfr_clock_gate u_gate_flags (
      .clk         (clk),
      .enable      (request || reading || bus_load || loading || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
      if (!rst_n) begin
        reading <= 1'b0;
        loading <= 1'b0;
      end else begin
        reading <= request;
        loading <= reading || bus_load;
      end
    end

    // Bus accesses only happen while the band is idle, so they never meet a generator's read.
    // The address follows the generators' read flag and not the bus strobes: when rst_n ends a
    // bus write, its strobes fall while the macro may still take its write enable, and the
    // address must stay on the bus word. The address register has no reset.
    assign table_enable[copy] = reading || bus_access;
    assign table_port[copy]   = reading ? address : tbl_addr;

    cfr_clock_gate u_gate_read (
      .clk         (clk),
      .enable      (loading),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= table_data[copy];
    end

    assign read_data[copy] = data;
  end

  cfr_sram_256x16 u_table0 (
    .clk    (clk),
    .enable (table_enable[0]),
    .write  (tbl_write),
    .addr   (table_port[0]),
    .wdata  (tbl_wdata),
    .rdata  (table_data[0])
  );

  cfr_sram_256x16 u_table1 (
    .clk    (clk),
    .enable (table_enable[1]),
    .write  (tbl_write),
    .addr   (table_port[1]),
    .wdata  (tbl_wdata),
    .rdata  (table_data[1])
  );

  assign tbl_rdata = read_data[0];

  // Correction sum. A bank of three generators leaves two of the eight words at zero.
  for (genvar word = USED_WORDS; word < 8; word++) begin : g_unused
    assign words_i[word] = '0;
    assign words_q[word] = '0;
  end

  cfr_clock_gate u_gate_reduce (
    .clk         (clk),
    .enable      (sample_stage[6]),
    .test_enable (test_enable),
    .gated_clk   (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    {reduced_carry_i, reduced_sum_i} <= reduce_words(words_i);
    {reduced_carry_q, reduced_sum_q} <= reduce_words(words_q);
  end

  cfr_clock_gate u_gate_correction (
    .clk         (clk),
    .enable      (sample_stage[7]),
    .test_enable (test_enable),
    .gated_clk   (correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    correction_i <= prefix_add(reduced_sum_i, reduced_carry_i, 1'b0);
    correction_q <= prefix_add(reduced_sum_q, reduced_carry_q, 1'b0);
  end

  // Checks, for simulation only. The reset only disables them, which Verilator would report as a
  // mixed use of rst_n.
`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(push && occupied[tail] && !handover[tail]));
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
