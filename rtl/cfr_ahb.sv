// AHB-Lite slave and the request side of the bus handshake.
// An address phase is checked for size, alignment and whether the clk_dsp side is up, then the
// slave waits with hreadyout low while a four-phase req/ack carries the transfer to cfr_regs.
// The address, write flag and write data are held in registers without reset so that the
// clk_dsp side never sees them change under a reset of this domain.
module cfr_ahb #(
  parameter logic [13:0] ID_HIGH = 14'd0
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_enable,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  // HTRANS[0] and the top of HWDATA carry nothing that a register takes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // handshake to the clk_dsp side
  output logic        req,
  output logic [9:0]  addr,
  output logic        write,
  output logic [17:0] wdata,
  input  logic        ack,
  input  logic        dsp_up,
  input  logic [17:0] rdata,
  input  logic        error
);

  // State bit 2 holds hreadyout low and bit 1 raises hresp, so each output comes from a
  // single flop.
  typedef enum logic [2:0] {
    IDLE = 3'b000,
    DONE = 3'b001,
    ERR2 = 3'b010,
    WAIT = 3'b100,
    ERR1 = 3'b110
  } state_t;

  state_t state;
  state_t state_next;

  logic ack_s;
  logic dsp_up_s;

  cfr_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (hclk),
    .d   ({ack, dsp_up}),
    .q   ({ack_s, dsp_up_s})
  );

  // Address phase
  logic open;
  logic phase;
  logic phase_bad;
  logic take;

  assign open      = (state == IDLE) || (state == DONE) || (state == ERR2);
  assign phase     = open && hsel && htrans[1] && hready;
  assign phase_bad = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || !dsp_up_s;
  assign take      = phase && !phase_bad;

  // Wait rules, in order
  logic waiting;
  logic finish;
  logic abandon;
  logic launch;

  assign waiting = state == WAIT;
  assign finish  = waiting && req && ack_s;
  assign abandon = waiting && !finish && !dsp_up_s;
  assign launch  = waiting && !req && !ack_s && dsp_up_s;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, DONE, ERR2: begin
        if (phase && phase_bad) begin
          state_next = ERR1;
        end else if (phase) begin
          state_next = WAIT;
        end else begin
          state_next = IDLE;
        end
      end
      WAIT: begin
        if (finish && !error) begin
          state_next = DONE;
        end else if (finish || abandon) begin
          state_next = ERR1;
        end
      end
      ERR1: begin
        state_next = ERR2;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      state <= state_next;
      if (finish || abandon) begin
        req <= 1'b0;
      end else if (launch) begin
        req <= 1'b1;
      end
    end
  end

  assign hreadyout = !state[2];
  assign hresp     = state[1];

  // Held address and write flag
  logic address_clk;

  cfr_clock_gate u_gate_address (
    .clk         (hclk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    addr  <= haddr[11:2];
    write <= hwrite;
  end

  // Held write data
  logic wdata_clk;

  cfr_clock_gate u_gate_wdata (
    .clk         (hclk),
    .enable      (launch),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata <= hwdata[17:0];
  end

  // Read data
  // Only ID is wider than 18 bits. Its top bits are constants, so they are added here from the
  // held address rather than carried across the handshake. The register loads at every finish
  // and once more in DONE to return to zero. Its gate is also open in reset, so that a reset
  // held from time zero clears it in simulation.
  logic        read_clk;
  logic        read_load;
  logic [17:0] read_data;
  logic        read_id;

  assign read_load = finish || (state == DONE) || !hresetn;

  cfr_clock_gate u_gate_read (
    .clk         (hclk),
    .enable      (read_load),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge hresetn) begin
    if (!hresetn) begin
      read_data <= '0;
      read_id   <= 1'b0;
    end else if (finish && !write && !error) begin
      read_data <= rdata;
      read_id   <= addr == 10'd7;
    end else begin
      read_data <= '0;
      read_id   <= 1'b0;
    end
  end

  assign hrdata = {read_id ? ID_HIGH : 14'd0, read_data};

endmodule
