// Register bank and the completion side of the bus handshake.
// A request seen through the synchronizer starts a transfer in cycle c1, where the address is
// decoded, the access is judged and a write is carried out. Two cycles later the read data is
// loaded and ack rises, and ack falls once the request is seen low again. The bank holds the
// configuration for the sample path and the six event counters.
module cfr_regs #(
  parameter logic [1:0] ID_LOW  = 2'd0,
  parameter logic [7:0] ID_BASE = 8'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // handshake from the hclk side
  input  logic        req,
  input  logic [9:0]  addr,
  input  logic        write,
  input  logic [17:0] wdata,
  output logic        ack,
  output logic        dsp_up,
  output logic [17:0] rdata,
  output logic        error,

  // identity
  input  logic [7:0]  metal_revision,

  // configuration
  output logic [1:0]  cancel_en,
  output logic [17:0] thresh,
  output logic [7:0]  len_a,
  output logic [7:0]  len_b,

  // status and events
  input  logic        band_on_a,
  input  logic        band_on_b,
  input  logic        busy_a,
  input  logic        busy_b,
  input  logic        busy_next_a,
  input  logic        busy_next_b,
  input  logic        peaks_a,
  input  logic        peaks_b,
  input  logic        drops_a,
  input  logic        drops_b,
  input  logic        cad_err_a,
  input  logic        cad_err_b,

  // pulse table port
  output logic        tbl_write_a,
  output logic        tbl_read_a,
  output logic        tbl_write_b,
  output logic        tbl_read_b,
  output logic [7:0]  tbl_addr,
  output logic [15:0] tbl_wdata,
  input  logic [15:0] tbl_rdata_a,
  input  logic [15:0] tbl_rdata_b
);

  localparam int COUNTERS = 6;

  // Handshake
  logic req_s;
  logic armed;
  logic stage1;
  logic stage2;
  logic ready;
  logic ready_next;
  logic start;

  cfr_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_s)
  );

  // The table strobes and the record's clock gate are made from start, and rst_n clears the
  // handshake flops asynchronously along paths of different lengths. So start is the AND of
  // req_s, which has no reset, and the single flop ready, which holds armed && !ack && !stage1
  // && !stage2 because it is loaded from their next values. An assertion of rst_n then only
  // lowers start, whatever order the flops clear in, and never raises it for a moment.
  assign ready_next = (armed || !req_s) && !start && !stage1 && !stage2 && !(ack && req_s);
  assign start = req_s && ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_up <= 1'b0;
      armed  <= 1'b0;
      ready  <= 1'b0;
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      ack    <= 1'b0;
    end else begin
      dsp_up <= 1'b1;
      ready  <= ready_next;
      if (!req_s) begin
        armed <= 1'b1;
      end
      stage1 <= start;
      stage2 <= stage1;
      if (stage2) begin
        ack <= 1'b1;
      end else if (!req_s) begin
        ack <= 1'b0;
      end
    end
  end

  // Address decode
  logic select_ctrl;
  logic select_status;
  logic select_id;
  logic select_thresh;
  logic select_len_a;
  logic select_len_b;
  logic select_counter;
  logic select_table_a;
  logic select_table_b;
  logic mapped;

  assign select_ctrl    = addr == 10'd0;
  assign select_status  = addr == 10'd1;
  assign select_thresh  = addr == 10'd2;
  assign select_len_a   = addr == 10'd3;
  assign select_len_b   = addr == 10'd4;
  assign select_id      = addr == 10'd7;
  assign select_counter = (addr[9:3] == 7'd1) && (addr[2:1] != 2'b11);
  assign select_table_a = addr[9:8] == 2'b10;
  assign select_table_b = addr[9:8] == 2'b11;

  assign mapped = select_ctrl || select_status || select_thresh || select_len_a || select_len_b
                || select_id || select_counter || select_table_a || select_table_b;

  // Access rules
  // A band is locked while its cancellation is enabled or it is busy. The lock is kept inverted
  // in the reset flops open_a and open_b, loaded from the next values of the enable and the busy
  // flag, so that each holds !(cancel_en || busy) from the first edge after the reset, before
  // ready can rise. Their reset value closes the band: the reset clears the enable and the busy
  // flag, and with the lock made from those, a refused table access could see its strobe rise
  // for a moment before start fell.
  logic       ctrl_load;
  logic [1:0] cancel_en_next;
  logic open_a;
  logic open_b;
  logic locked_a;
  logic locked_b;
  logic length_ok_a;
  logic length_ok_b;
  logic refused;

  assign cancel_en_next = ctrl_load ? wdata[1:0] : cancel_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_a <= 1'b0;
      open_b <= 1'b0;
    end else begin
      open_a <= !cancel_en_next[0] && !busy_next_a;
      open_b <= !cancel_en_next[1] && !busy_next_b;
    end
  end

  assign locked_a    = !open_a;
  assign locked_b    = !open_b;
  assign length_ok_a = wdata[0] && (wdata[7:0] >= 8'd57);
  assign length_ok_b = wdata[0] && (wdata[7:0] >= 8'd113);

  assign refused = !mapped
                || (write && (select_status || select_id))
                || ((select_len_a || select_table_a) && locked_a)
                || ((select_len_b || select_table_b) && locked_b)
                || (write && select_len_a && !length_ok_a)
                || (write && select_len_b && !length_ok_b);

  logic accept_write;

  assign accept_write = start && write && !refused;

  // Table port. A table access is refused only for its band's lock, so the strobes skip the
  // full access rules. They start from the bus side's held address across the die and must reach
  // the far pulse tables within one clk_dsp period. Apart from the held fields, which have no
  // reset, each strobe is an AND of reset flops that rst_n clears (ready, open_a, open_b), so an
  // assertion of rst_n can only lower it.
  assign tbl_write_a = start && write && select_table_a && open_a;
  assign tbl_read_a  = start && !write && select_table_a && open_a;
  assign tbl_write_b = start && write && select_table_b && open_b;
  assign tbl_read_b  = start && !write && select_table_b && open_b;
  assign tbl_addr    = addr[7:0];
  assign tbl_wdata   = wdata[15:0];

  // Transfer record
  // The response is judged in c1 and held here until the next c1, which comes only after the
  // hclk side has taken it. It carries no reset, so a clk_dsp reset after ack never changes it.
  logic       record_clk;
  logic       record_write;
  logic [3:0] read_index;

  cfr_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    error        <= refused;
    record_write <= write;
    if (addr[9]) begin
      read_index <= {3'b111, addr[8]};
    end else begin
      read_index <= addr[3:0];
    end
  end

  // CTRL
  // The gates of reset flops stay open during reset. A reset held low from time zero gives a
  // simulator no edge, and the flops would otherwise keep their start values until a load.
  logic ctrl_clk;

  assign ctrl_load = accept_write && select_ctrl;

  cfr_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (ctrl_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_en <= 2'b00;
    end else begin
      cancel_en <= wdata[1:0];
    end
  end

  // THRESH
  logic thresh_clk;
  logic thresh_load;

  assign thresh_load = accept_write && select_thresh;

  cfr_clock_gate u_gate_thresh (
    .clk         (clk),
    .enable      (thresh_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (thresh_clk)
  );

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh <= 18'h3FFFF;
    end else begin
      thresh <= wdata[17:0];
    end
  end

  // LEN_A
  logic len_a_clk;
  logic len_a_load;

  assign len_a_load = accept_write && select_len_a;

  cfr_clock_gate u_gate_len_a (
    .clk         (clk),
    .enable      (len_a_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (len_a_clk)
  );

  always_ff @(posedge len_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      len_a <= 8'd255;
    end else begin
      len_a <= wdata[7:0];
    end
  end

  // LEN_B
  logic len_b_clk;
  logic len_b_load;

  assign len_b_load = accept_write && select_len_b;

  cfr_clock_gate u_gate_len_b (
    .clk         (clk),
    .enable      (len_b_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (len_b_clk)
  );

  always_ff @(posedge len_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      len_b <= 8'd255;
    end else begin
      len_b <= wdata[7:0];
    end
  end

  // Event counters
  // Order follows the map: PEAKS_A, PEAKS_B, DROPS_A, DROPS_B, CADERR_A, CADERR_B.
  logic [COUNTERS-1:0] event_pulse;
  logic [COUNTERS-1:0][15:0] count;

  assign event_pulse = {cad_err_b, cad_err_a, drops_b, drops_a, peaks_b, peaks_a};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        count_clk;
    logic        clear;
    logic [15:0] value;

    assign clear = accept_write && select_counter && (addr[2:0] == 3'(index));

    cfr_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_pulse[index] || clear || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    // An event in the clearing cycle is kept, so a cleared counter may restart at one.
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= {15'd0, event_pulse[index]};
      end else begin
        value <= value + 16'd1;
      end
    end

    assign count[index] = value;
  end

  // Read data
  // Loaded at the end of c1+2 from what the registers hold then.
  logic        rdata_clk;
  logic        rdata_load;
  logic [17:0] read_value;

  assign rdata_load = stage2 && !record_write && !error;

  always_comb begin
    read_value = '0;
    case (read_index)
      4'd0:  read_value = {16'd0, cancel_en};
      4'd1:  read_value = {14'd0, busy_b, busy_a, band_on_b, band_on_a};
      4'd2:  read_value = thresh;
      4'd3:  read_value = {10'd0, len_a};
      4'd4:  read_value = {10'd0, len_b};
      4'd7:  read_value = {ID_LOW, ID_BASE, metal_revision};
      4'd8:  read_value = {2'd0, count[0]};
      4'd9:  read_value = {2'd0, count[1]};
      4'd10: read_value = {2'd0, count[2]};
      4'd11: read_value = {2'd0, count[3]};
      4'd12: read_value = {2'd0, count[4]};
      4'd13: read_value = {2'd0, count[5]};
      4'd14: read_value = {2'd0, tbl_rdata_a};
      4'd15: read_value = {2'd0, tbl_rdata_b};
      default: read_value = '0;
    endcase
  end

  cfr_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_value;
  end

  // Checks, for simulation only: ready and the open flags stand for what they replace whenever
  // a transfer can start. The reset only disables them, which Verilator would report as a mixed
  // use of rst_n.
`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) ready == (armed && !ack && !stage1 && !stage2));
  assert property (@(posedge clk) disable iff (!rst_n) !ready || open_a == !(cancel_en[0] || busy_a));
  assert property (@(posedge clk) disable iff (!rst_n) !ready || open_b == !(cancel_en[1] || busy_b));
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
