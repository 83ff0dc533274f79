// Chuxiong-CFR top level, wiring the bus, the band inputs, the front end and both bands' back ends
module chuxiong_cfr #(
  parameter int NUM_GEN = 3
) (
  // clocks and resets
  input  logic        clk_dsp,
  input  logic        hclk,
  input  logic        rst_dsp_n,
  input  logic        hresetn,

  // band A in
  input  logic        a_in_valid,
  input  logic [15:0] a_in_i,
  input  logic [15:0] a_in_q,

  // band B in
  input  logic        b_in_valid,
  input  logic [15:0] b_in_i,
  input  logic [15:0] b_in_q,

  // band B out
  output logic        b_out_valid,
  output logic [15:0] b_out_i,
  output logic [15:0] b_out_q,

  // band A out
  output logic        a_out_valid,
  output logic [15:0] a_out_i,
  output logic [15:0] a_out_q,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  // The chains inserted by the flow are the only readers of scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // clk_dsp reset
  logic dsp_rst_n;

  cfr_reset_sync u_rst_sync (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (scan_mode),
    .rst_out_n (dsp_rst_n)
  );

  // Block identity
  localparam logic [15:0] BLOCK_CODE    = 16'hCFB2;
  localparam logic [7:0]  BASE_REVISION = 8'd2;

  logic [7:0] metal_revision;

  cfr_metal_revision u_revision (
    .revision (metal_revision)
  );

  // Bus
  logic        req;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [17:0] req_wdata;
  logic        ack;
  logic        dsp_up;
  logic [17:0] ack_rdata;
  logic        ack_error;

  cfr_ahb #(
    .ID_HIGH (BLOCK_CODE[15:2])
  ) u_ahb (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .test_enable (scan_en),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .req         (req),
    .addr        (req_addr),
    .write       (req_write),
    .wdata       (req_wdata),
    .ack         (ack),
    .dsp_up      (dsp_up),
    .rdata       (ack_rdata),
    .error       (ack_error)
  );

  // Registers
  logic [1:0]  cancel_en;
  logic [17:0] thresh;
  logic [7:0]  len_a;
  logic [7:0]  len_b;
  logic        busy_a;
  logic        busy_b;
  logic        busy_next_a;
  logic        busy_next_b;
  logic        peaks_a;
  logic        peaks_b;
  logic        drops_a;
  logic        drops_b;
  logic        tbl_write_a;
  logic        tbl_read_a;
  logic        tbl_write_b;
  logic        tbl_read_b;
  logic [7:0]  tbl_addr;
  logic [15:0] tbl_wdata;
  logic [15:0] tbl_rdata_a;
  logic [15:0] tbl_rdata_b;

  logic        band_a_acc;
  logic        band_a_slot;
  logic [15:0] band_a_i;
  logic [15:0] band_a_q;
  logic        band_a_on;
  logic        band_a_cad_err;
  logic        band_b_acc;
  logic        band_b_slot;
  logic [15:0] band_b_i;
  logic [15:0] band_b_q;
  logic        band_b_on;
  logic        band_b_cad_err;

  cfr_regs #(
    .ID_LOW (BLOCK_CODE[1:0]),
    .ID_BASE (BASE_REVISION)
  ) u_regs (
    .clk         (clk_dsp),
    .rst_n       (dsp_rst_n),
    .test_enable (scan_en),
    .req         (req),
    .addr        (req_addr),
    .write       (req_write),
    .wdata       (req_wdata),
    .ack         (ack),
    .dsp_up      (dsp_up),
    .rdata       (ack_rdata),
    .error       (ack_error),
    .metal_revision (metal_revision),
    .cancel_en   (cancel_en),
    .thresh      (thresh),
    .len_a       (len_a),
    .len_b       (len_b),
    .band_on_a   (band_a_on),
    .band_on_b   (band_b_on),
    .busy_a      (busy_a),
    .busy_b      (busy_b),
    .busy_next_a (busy_next_a),
    .busy_next_b (busy_next_b),
    .peaks_a     (peaks_a),
    .peaks_b     (peaks_b),
    .drops_a     (drops_a),
    .drops_b     (drops_b),
    .cad_err_a   (band_a_cad_err),
    .cad_err_b   (band_b_cad_err),
    .tbl_write_a (tbl_write_a),
    .tbl_read_a  (tbl_read_a),
    .tbl_write_b (tbl_write_b),
    .tbl_read_b  (tbl_read_b),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata_a (tbl_rdata_a),
    .tbl_rdata_b (tbl_rdata_b)
  );

  // Band inputs
  cfr_band_in #(
    .CADENCE (2)
  ) u_band_in_a (
    .clk         (clk_dsp),
    .rst_n       (dsp_rst_n),
    .test_enable (scan_en),
    .in_valid    (a_in_valid),
    .in_i        (a_in_i),
    .in_q        (a_in_q),
    .acc         (band_a_acc),
    .slot        (band_a_slot),
    .data_i      (band_a_i),
    .data_q      (band_a_q),
    .band_on     (band_a_on),
    .cad_err     (band_a_cad_err)
  );

  cfr_band_in #(
    .CADENCE (3)
  ) u_band_in_b (
    .clk         (clk_dsp),
    .rst_n       (dsp_rst_n),
    .test_enable (scan_en),
    .in_valid    (b_in_valid),
    .in_i        (b_in_i),
    .in_q        (b_in_q),
    .acc         (band_b_acc),
    .slot        (band_b_slot),
    .data_i      (band_b_i),
    .data_q      (band_b_q),
    .band_on     (band_b_on),
    .cad_err     (band_b_cad_err)
  );

  // Envelopes, peaks and scales
  logic        peak_valid;
  logic [15:0] scale_a_i;
  logic [15:0] scale_a_q;
  logic [16:0] scale_b_i;
  logic [16:0] scale_b_q;
  logic        a_nonzero;
  logic        b_nonzero;

  cfr_front u_front (
    .clk         (clk_dsp),
    .rst_n       (dsp_rst_n),
    .test_enable (scan_en),
    .a_slot      (band_a_slot),
    .a_acc       (band_a_acc),
    .a_data_i    (band_a_i),
    .a_data_q    (band_a_q),
    .b_slot      (band_b_slot),
    .b_acc       (band_b_acc),
    .b_data_i    (band_b_i),
    .b_data_q    (band_b_q),
    .thresh      (thresh),
    .peak_valid  (peak_valid),
    .scale_a_i   (scale_a_i),
    .scale_a_q   (scale_a_q),
    .scale_b_i   (scale_b_i),
    .scale_b_q   (scale_b_q),
    .a_nonzero   (a_nonzero),
    .b_nonzero   (b_nonzero)
  );

  logic               push_a;
  logic               push_b;
  logic [$clog2(NUM_GEN)-1:0] push_gen_a;
  logic [$clog2(NUM_GEN)-1:0] push_gen_b;
  logic               sample_a;
  logic               sample_b;
  logic               delayed_valid_a;
  logic               delayed_valid_b;
  logic [15:0]        delayed_a_i;
  logic [15:0]        delayed_a_q;
  logic [15:0]        delayed_b_i;
  logic [15:0]        delayed_b_q;
  logic signed [33:0] correction_a_i;
  logic signed [33:0] correction_a_q;
  logic signed [34:0] correction_b_i;
  logic signed [34:0] correction_b_q;

  // Allocation
  cfr_alloc #(
    .NUM_GEN (NUM_GEN)
  ) u_alloc (
    .clk         (clk_dsp),
    .rst_n       (dsp_rst_n),
    .test_enable (scan_en),
    .peak_valid  (peak_valid),
    .a_nonzero   (a_nonzero),
    .b_nonzero   (b_nonzero),
    .cancel_en   (cancel_en),
    .len_a       (len_a),
    .len_b       (len_b),
    .push_a      (push_a),
    .push_b      (push_b),
    .push_gen_a  (push_gen_a),
    .push_gen_b  (push_gen_b),
    .peaks_a     (peaks_a),
    .peaks_b     (peaks_b),
    .drops_a     (drops_a),
    .drops_b     (drops_b),
    .busy_a      (busy_a),
    .busy_b      (busy_b),
    .busy_next_a (busy_next_a),
    .busy_next_b (busy_next_b)
  );

  // Band root clock gates
  // Each band's delay line, pulse bank and subtract stage run on the clock of their band's root
  // gate, below which sit their own gates. The root stays open while the band accepts samples,
  // pushes peaks, is busy with pulses or takes a table access, and for ROOT_HOLD cycles after the
  // last of these, which is longer than any of them keeps the units working: a sample leaves the
  // subtract stage 300 cycles after its acceptance, and the busy flag already spans a pulse's
  // queue wait and taps. At reset the hold counter is full, so the units start as before.
  localparam int ROOT_HOLD = 511;

  logic [1:0] band_activity;
  logic [1:0] root_enable;
  logic [1:0] root_clk;

  assign band_activity[0] = band_a_acc || push_a || busy_a || tbl_write_a || tbl_read_a;
  assign band_activity[1] = band_b_acc || push_b || busy_b || tbl_write_b || tbl_read_b;

  for (genvar band = 0; band < 2; band++) begin : g_root
    logic [8:0] hold;

    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        hold <= 9'(ROOT_HOLD);
      end else if (band_activity[band]) begin
        hold <= 9'(ROOT_HOLD);
      end else if (hold != 9'd0) begin
        hold <= hold - 9'd1;
      end
    end

    assign root_enable[band] = band_activity[band] || (hold != 9'd0);

    cfr_clock_gate u_gate_root (
      .clk         (clk_dsp),
      .enable      (root_enable[band]),
      .test_enable (scan_en),
      .gated_clk   (root_clk[band])
    );
  end

  // Band A
  cfr_delay_line u_delay_a (
    .clk         (root_clk[0]),
    .rst_n       (dsp_rst_n),
    .test_enable (scan_en),
    .in_valid    (band_a_acc),
    .in_i        (band_a_i),
    .in_q        (band_a_q),
    .sample      (sample_a),
    .out_valid   (delayed_valid_a),
    .out_i       (delayed_a_i),
    .out_q       (delayed_a_q)
  );

  cfr_pulse_bank #(
    .NUM_GEN (NUM_GEN),
    .BAND_B  (1'b0)
  ) u_bank_a (
    .clk          (root_clk[0]),
    .rst_n        (dsp_rst_n),
    .test_enable  (scan_en),
    .pulse_length (len_a),
    .push         (push_a),
    .push_gen     (push_gen_a),
    .push_scale_i (scale_a_i),
    .push_scale_q (scale_a_q),
    .sample       (sample_a),
    .tbl_write    (tbl_write_a),
    .tbl_read     (tbl_read_a),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata_a),
    .correction_i (correction_a_i),
    .correction_q (correction_a_q)
  );

  cfr_cancel #(
    .CORRECTION_WIDTH (34)
  ) u_cancel_a (
    .clk          (root_clk[0]),
    .rst_n        (dsp_rst_n),
    .test_enable  (scan_en),
    .sample_valid (delayed_valid_a),
    .sample_i     (delayed_a_i),
    .sample_q     (delayed_a_q),
    .correction_i (correction_a_i),
    .correction_q (correction_a_q),
    .out_valid    (a_out_valid),
    .out_i        (a_out_i),
    .out_q        (a_out_q)
  );

  // Band B
  cfr_delay_line u_delay_b (
    .clk         (root_clk[1]),
    .rst_n       (dsp_rst_n),
    .test_enable (scan_en),
    .in_valid    (band_b_acc),
    .in_i        (band_b_i),
    .in_q        (band_b_q),
    .sample      (sample_b),
    .out_valid   (delayed_valid_b),
    .out_i       (delayed_b_i),
    .out_q       (delayed_b_q)
  );

  cfr_pulse_bank #(
    .NUM_GEN (NUM_GEN),
    .BAND_B  (1'b1)
  ) u_bank_b (
    .clk          (root_clk[1]),
    .rst_n        (dsp_rst_n),
    .test_enable  (scan_en),
    .pulse_length (len_b),
    .push         (push_b),
    .push_gen     (push_gen_b),
    .push_scale_i (scale_b_i),
    .push_scale_q (scale_b_q),
    .sample       (sample_b),
    .tbl_write    (tbl_write_b),
    .tbl_read     (tbl_read_b),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata_b),
    .correction_i (correction_b_i),
    .correction_q (correction_b_q)
  );

  cfr_cancel #(
    .CORRECTION_WIDTH (35)
  ) u_cancel_b (
    .clk          (root_clk[1]),
    .rst_n        (dsp_rst_n),
    .test_enable  (scan_en),
    .sample_valid (delayed_valid_b),
    .sample_i     (delayed_b_i),
    .sample_q     (delayed_b_q),
    .correction_i (correction_b_i),
    .correction_q (correction_b_q),
    .out_valid    (b_out_valid),
    .out_i        (b_out_i),
    .out_q        (b_out_q)
  );

  // Scan chains are stitched by the flow, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
