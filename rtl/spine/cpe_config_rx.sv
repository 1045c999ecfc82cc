// Configuration copy, clk side
//
// A copy lands on the rise of the synchronised req once clk_up is set. ENABLE
// acts at once and the rest goes to the pending set. The pending set is adopted
// with ph_valid, or in the cycle a copy lands while every chain is disabled,
// judged on the enable before the landing, so that a copy which re-enables the
// chains brings its settings along. The first copy after hresetn, and every
// enable from all zero, restart the phase loop.
module cpe_config_rx (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clk_up,
  input  logic            req,
  input  logic [3:0]      hold_enable,
  input  logic [55:0]     hold_settings,
  input  logic            hold_fresh,
  input  logic            ph_issue,
  output logic            ack,
  output logic [3:0]      enable,
  output logic [3:0]      loop_kp,
  output logic [3:0]      loop_ki,
  output logic [23:0]     loop_thresh,
  output logic            restart,
  output logic [3:0]      chain_cfg_enable,
  output logic [1:0][6:0] pair_cfg_p_m1,
  output logic [1:0][7:0] pair_cfg_prb_first,
  output logic [1:0][7:0] pair_cfg_prb_step,
  output logic [1:0]      pair_cfg_prb_pair
);

  logic        req_sync;
  logic        land;
  logic [55:0] pending;
  logic [55:0] pending_next;
  logic [6:0]  p_m1;
  logic [7:0]  prb_first;
  logic [7:0]  prb_step;
  logic        prb_pair;

  cpe_sync #(
    .STAGES(3)
  ) u_req_sync (
    .clk(clk),
    .d  (req),
    .q  (req_sync)
  );

  assign land         = clk_up & req_sync & ~ack;
  assign pending_next = land ? hold_settings : pending;
  assign restart      = land & (((enable == 4'd0) & (hold_enable != 4'd0)) | hold_fresh);

  // ack follows req in every cycle, in reset too. A request that rises while
  // clk_up is low was launched before hclk saw our reset, so it is acknowledged
  // without landing, and the full copy after the reset replaces it.
  always_ff @(posedge clk) begin
    ack <= req_sync;
  end

  // landing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable  <= 4'd0;
      pending <= 56'd0;
    end else if (land) begin
      enable  <= hold_enable;
      pending <= hold_settings;
    end
  end

  // adoption, settings word as packed by the register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {p_m1, prb_first, prb_step, prb_pair, loop_kp, loop_ki, loop_thresh} <= 56'd0;
    end else if ((land && enable == 4'd0) || ph_issue) begin
      {p_m1, prb_first, prb_step, prb_pair, loop_kp, loop_ki, loop_thresh} <= pending_next;
    end
  end

  // partition output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_cfg_enable <= 4'd0;
    end else begin
      chain_cfg_enable <= enable;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_cfg_p_m1[pair]      <= p_m1;
      pair_cfg_prb_first[pair] <= prb_first;
      pair_cfg_prb_step[pair]  <= prb_step;
      pair_cfg_prb_pair[pair]  <= prb_pair;
    end
  end

endmodule
