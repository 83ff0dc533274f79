// Shared part of the project's own Icarus benches of the top: clocks, ports, the block and one
// AHB-Lite transfer. A bench includes it inside its module, after which errors counts what error()
// reported.

  localparam real DSP_PERIOD_NS = 6.944;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_FIRST_EDGE_NS = 7.3;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real HCLK_CHECK_NS = 10.0;
  localparam int  DSP_RESET_CYCLES = 16;
  localparam int  HCLK_RESET_CYCLES = 4;
  localparam int  TRANSFER_TIMEOUT = 40;

  // Resets and scan controls start unknown so that the reset drive below is a real edge.
  logic        clk_dsp = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_dsp_n;
  logic        hresetn;
  logic        a_in_valid = 1'b0;
  logic [15:0] a_in_i = '0;
  logic [15:0] a_in_q = '0;
  logic        b_in_valid = 1'b0;
  logic [15:0] b_in_i = '0;
  logic [15:0] b_in_q = '0;
  logic        b_out_valid;
  logic [15:0] b_out_i;
  logic [15:0] b_out_q;
  logic        a_out_valid;
  logic [15:0] a_out_i;
  logic [15:0] a_out_q;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // A single slave, so the bus is ready whenever the block is.
  assign hready = hreadyout;

  chuxiong_cfr dut (
    .clk_dsp     (clk_dsp),
    .hclk        (hclk),
    .rst_dsp_n   (rst_dsp_n),
    .hresetn     (hresetn),
    .a_in_valid  (a_in_valid),
    .a_in_i      (a_in_i),
    .a_in_q      (a_in_q),
    .b_in_valid  (b_in_valid),
    .b_in_i      (b_in_i),
    .b_in_q      (b_in_q),
    .b_out_valid (b_out_valid),
    .b_out_i     (b_out_i),
    .b_out_q     (b_out_q),
    .a_out_valid (a_out_valid),
    .a_out_i     (a_out_i),
    .a_out_q     (a_out_q),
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );


  int errors = 0;

  function automatic void error(string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  // clocks
  initial forever begin
    #(DSP_PERIOD_NS / 2.0) clk_dsp = 1'b1;
    #(DSP_PERIOD_NS / 2.0) clk_dsp = 1'b0;
  end

  initial begin
    #(HCLK_FIRST_EDGE_NS) hclk = 1'b1;
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b1;
    end
  end

  // One AHB-Lite transfer. The address phase is taken at the first edge after a cycle with
  // hreadyout high, and the data phase ends in the next such cycle.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    int waited = 0;
    read_data = 'x;
    response = 1'bx;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    #(HCLK_CHECK_NS - DRIVE_DELAY_NS);
    while (hreadyout !== 1'b1) begin
      if (++waited > TRANSFER_TIMEOUT) begin
        error($sformatf("transfer to 0x%03h took no address phase", address));
        return;
      end
      @(posedge hclk);
      #(HCLK_CHECK_NS);
    end

    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : '0;
    #(HCLK_CHECK_NS - DRIVE_DELAY_NS);
    waited = 0;
    while (hreadyout !== 1'b1) begin
      if (++waited > TRANSFER_TIMEOUT) begin
        error($sformatf("transfer to 0x%03h never completed", address));
        return;
      end
      @(posedge hclk);
      #(HCLK_CHECK_NS);
    end
    read_data = hrdata;
    response = hresp;
  endtask

  // Register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] THRESH = 12'h008;
  localparam logic [11:0] LEN_A = 12'h00C;
  localparam logic [11:0] PEAKS_A = 12'h020;
  localparam logic [11:0] TABLE_A = 12'h800;
  localparam logic [11:0] TABLE_B = 12'hC00;

  // T of 2.5 on the envelope-sum scale, low enough for random samples to make peaks
  localparam logic [31:0] LOW_THRESHOLD = 32'h0001_4000;

  // Sample traffic from the TRAFFIC_START-th rising edge of clk_dsp on: band A every 2nd cycle,
  // band B every 3rd, random I/Q on every cycle
  localparam int TRAFFIC_START = 24;

  initial begin
    int traffic_cycle;
    traffic_cycle = TRAFFIC_START;
    repeat (TRAFFIC_START) @(posedge clk_dsp);
    forever begin
      @(posedge clk_dsp);
      #(DRIVE_DELAY_NS);
      traffic_cycle++;
      a_in_valid = (traffic_cycle % 2) == 0;
      b_in_valid = (traffic_cycle % 3) == 0;
      a_in_i = 16'($urandom);
      a_in_q = 16'($urandom);
      b_in_i = 16'($urandom);
      b_in_q = 16'($urandom);
    end
  end

  // Both resets from time zero for their minimum lengths, hresetn released on hclk
  task automatic release_resets();
    rst_dsp_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    fork
      begin
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        #(DRIVE_DELAY_NS) hresetn = 1'b1;
      end
      begin
        repeat (DSP_RESET_CYCLES) @(posedge clk_dsp);
        #(DRIVE_DELAY_NS) rst_dsp_n = 1'b1;
      end
    join
  endtask
