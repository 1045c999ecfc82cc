// Configuration copy, hclk side
//
// A write to CTRL..THRESH marks the set dirty. When the handshake is at rest we
// load the holding register, clear dirty and raise req, which falls again once
// ack is seen high. The holding register stays frozen until ack is seen low. A
// copy starts only while clk is seen up, and dirty is held set while it is not,
// so that every clk reset is followed by a full copy.
module cpe_config_tx (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk_ready,
  input  logic        config_write,
  input  logic [3:0]  enable,
  input  logic [55:0] settings,
  input  logic        ack,
  output logic        req,
  output logic [3:0]  hold_enable,
  output logic [55:0] hold_settings,
  output logic        hold_fresh,
  output logic        busy
);

  logic ack_sync;
  logic dirty;
  logic fresh;
  logic idle;
  logic start;

  cpe_sync #(
    .STAGES(2)
  ) u_ack_sync (
    .clk(hclk),
    .d  (ack),
    .q  (ack_sync)
  );

  assign idle  = ~req & ~ack_sync;
  assign start = clk_ready & dirty & idle;
  assign busy  = dirty | ~idle | ~clk_ready;

  // The handshake returns to zero, so the reset value of req is its value at
  // rest and hresetn alone never makes clk land the holding register. A request
  // cut short by hresetn may land once or not at all, and the copy after the
  // hold-off replaces it either way.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req   <= 1'b0;
      dirty <= 1'b1;
      fresh <= 1'b1;
    end else begin
      dirty <= (dirty & ~start) | config_write | ~clk_ready;
      if (start) begin
        req   <= 1'b1;
        fresh <= 1'b0;
      end else if (ack_sync) begin
        req   <= 1'b0;
      end
    end
  end

  // holding register
  always_ff @(posedge hclk) begin
    if (start) begin
      hold_enable   <= enable;
      hold_settings <= settings;
      hold_fresh    <= fresh;
    end
  end

endmodule
