// Metal revision of the block, one tie pair per bit
// Each bit is driven by one cell of a pair of tie cells that the flow places side by side. The
// other cell of the pair is left open, so a metal-only change can move the bit to it. Both cells
// are kit cells, so synthesis cannot see the value and never folds it into the read logic.
`ifndef CFR_METAL_REVISION
`define CFR_METAL_REVISION 8'd0
`endif

module cfr_metal_revision (
  output logic [7:0] revision
);

  localparam logic [7:0] VALUE = `CFR_METAL_REVISION;

  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
