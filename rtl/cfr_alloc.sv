// Peak acceptance for both bands. Each band keeps the stamps and half-widths of its last NUM_GEN
// accepted peaks in the order in which they take the generators, so the entry that the next peak
// would replace is the NUM_GEN-th most recent one. The peak is accepted when that entry's window
// ends before the new window starts. The busy counters run from each band's latest accepted peak
// until its last window sample has left the block.
module cfr_alloc #(
  parameter int NUM_GEN = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       peak_valid,
  input  logic                       a_nonzero,
  input  logic                       b_nonzero,
  input  logic [1:0]                 cancel_en,
  input  logic [7:0]                 len_a,
  input  logic [7:0]                 len_b,

  output logic                       push_a,
  output logic                       push_b,
  output logic [$clog2(NUM_GEN)-1:0] push_gen_a,
  output logic [$clog2(NUM_GEN)-1:0] push_gen_b,
  output logic                       peaks_a,
  output logic                       peaks_b,
  output logic                       drops_a,
  output logic                       drops_b,
  output logic                       busy_a,
  output logic                       busy_b,
  output logic                       busy_next_a,
  output logic                       busy_next_b
);

  localparam int GEN_WIDTH = $clog2(NUM_GEN);

  // Busy lasts from t + 28 through t + L + 300, with the peak seen in t + 27.
  localparam int BUSY_TAIL = 272;

  logic [1:0]           band_nonzero;
  logic [1:0]           band_push;
  logic [1:0]           band_drop;
  logic [1:0]           band_busy;
  logic [1:0]           band_busy_next;
  logic [1:0]           band_recent;
  logic [GEN_WIDTH-1:0] band_gen [2];
  logic [7:0]           band_half_width [2];
  logic [8:0]           cycle;
  logic [8:0]           cycle_next;
  logic                 cycle_clk;

  assign band_nonzero = {b_nonzero, a_nonzero};

  // Window half-width L of each band
  assign band_half_width[0] = len_a - 8'd1;
  assign band_half_width[1] = (len_b - 8'd1) >> 1;

  // Cycle count for stamps. It stops once every stamp is long ago, since only age differences
  // matter, and restarts with the next peak.
  // Like every gate in front of reset flops, this one also opens during reset, so that a
  // simulation that starts with the reset low still clears them.
  assign cycle_next = cycle + 9'd1;

  cfr_clock_gate u_gate_cycle (
    .clk         (clk),
    .enable      (peak_valid || (|band_recent) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (cycle_clk)
  );

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n)
      cycle <= 9'd0;
    else
      cycle <= cycle_next;
  end

  for (genvar band = 0; band < 2; band++) begin : g_band
    logic [8:0]           stamp [NUM_GEN];
    logic [NUM_GEN-1:0]   recent;
    logic [NUM_GEN-1:0]   expire;
    logic [NUM_GEN-1:0]   old_enough;
    logic [NUM_GEN-1:0]   old_enough_next;
    logic [GEN_WIDTH-1:0] oldest;
    logic                 taking_part;
    logic                 clear;
    logic                 history_clk;
    logic [9:0]           busy_count;
    logic                 busy;
    logic                 busy_clk;

    // Acceptance
    assign taking_part = peak_valid && cancel_en[band] && band_nonzero[band];
    assign clear       = old_enough[oldest];

    assign band_push[band]   = taking_part && clear;
    assign band_drop[band]   = taking_part && !clear;
    assign band_recent[band] = |recent;
    assign band_busy[band]   = busy;
    // The flag's value after the next edge, for the register bank's lock flags
    assign band_busy_next[band] = band_push[band] || (busy && busy_count != 10'd0);
    assign band_gen[band]    = oldest;

    // Stamps and half-widths of the accepted peaks. Windows are disjoint when the age of the old
    // stamp is above the sum of both half-widths, which is at most 508.
    for (genvar entry = 0; entry < NUM_GEN; entry++) begin : g_entry
      logic [8:0] entry_stamp;
      logic [7:0] entry_half_width;
      logic       stamp_clk;

      // A stamp 511 cycles old is dropped before the count wraps onto it, since every window
      // pair is shorter than that. The age compare is made a cycle ahead to keep it off the path
      // from the peak to the queues, and the count is known to step then because the stamp is
      // recent.
      assign expire[entry] = recent[entry] && stamp[entry] == cycle_next;
      assign old_enough_next[entry] = !recent[entry] || expire[entry]
                                   || 9'(cycle - stamp[entry])
                                      >= {1'b0, entry_half_width} + {1'b0, band_half_width[band]};

      cfr_clock_gate u_gate_stamp (
        .clk         (clk),
        .enable      (band_push[band] && oldest == GEN_WIDTH'(entry)),
        .test_enable (test_enable),
        .gated_clk   (stamp_clk)
      );

      always_ff @(posedge stamp_clk) begin
        entry_stamp <= cycle;
        entry_half_width <= band_half_width[band];
      end

      assign stamp[entry] = entry_stamp;
    end

    cfr_clock_gate u_gate_history (
      .clk         (clk),
      .enable      (band_push[band] || (|recent) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        recent <= '0;
        old_enough <= '1;
        oldest <= '0;
      end else begin
        for (int entry = 0; entry < NUM_GEN; entry++) begin
          if (band_push[band] && oldest == GEN_WIDTH'(entry)) begin
            recent[entry] <= 1'b1;
            old_enough[entry] <= 1'b0;
          end else begin
            if (expire[entry])
              recent[entry] <= 1'b0;
            old_enough[entry] <= old_enough_next[entry];
          end
        end
        if (band_push[band])
          oldest <= (oldest == GEN_WIDTH'(NUM_GEN - 1)) ? '0 : oldest + 1'b1;
      end
    end

    // Busy time
    cfr_clock_gate u_gate_busy (
      .clk         (clk),
      .enable      (band_push[band] || busy || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (busy_clk)
    );

    always_ff @(posedge busy_clk or negedge rst_n) begin
      if (!rst_n) begin
        busy <= 1'b0;
        busy_count <= 10'd0;
      end else if (band_push[band]) begin
        busy <= 1'b1;
        busy_count <= 10'(BUSY_TAIL) + {2'b00, band_half_width[band]};
      end else if (busy_count == 10'd0) begin
        busy <= 1'b0;
      end else begin
        busy_count <= busy_count - 10'd1;
      end
    end
  end

  assign push_a     = band_push[0];
  assign push_b     = band_push[1];
  assign push_gen_a = band_gen[0];
  assign push_gen_b = band_gen[1];
  assign peaks_a    = band_push[0];
  assign peaks_b    = band_push[1];
  assign drops_a    = band_drop[0];
  assign drops_b    = band_drop[1];
  assign busy_a     = band_busy[0];
  assign busy_b     = band_busy[1];
  assign busy_next_a = band_busy_next[0];
  assign busy_next_b = band_busy_next[1];

endmodule
