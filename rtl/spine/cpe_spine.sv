// Spine of cpe_top
//
// The spine holds the host ports, the registers on hclk and the clk logic
// shared by the four chains: phase loop, combiner, load router and readback.
// Every signal to or from a partition passes a register here. The ready and
// valid output registers take the synchronised reset one cycle before the
// rest of the spine, so they are low in every cycle in which the logic behind
// them is in reset. The raw rst_n reaches only the synchroniser.
module cpe_spine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             hclk,
  input  logic             hresetn,

  // AHB-Lite
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,

  // load port
  input  logic             wl_valid,
  output logic             wl_ready,
  input  logic [1:0]       wl_chain,
  input  logic [10:0]      wl_addr,
  input  logic [63:0]      wl_data,

  // readback port
  input  logic             cr_req_valid,
  output logic             cr_req_ready,
  input  logic [1:0]       cr_req_chain,
  input  logic [7:0]       cr_req_prb,
  output logic             cr_rsp_valid,
  output logic             cr_rsp_last,
  output logic [63:0]      cr_rsp_data,

  // combined output
  output logic             cmb_valid,
  output logic [19:0]      cmb_l0_re,
  output logic [19:0]      cmb_l0_im,
  output logic [19:0]      cmb_l1_re,
  output logic [19:0]      cmb_l1_im,

  // partitions: [3:0] per chain, [1:0] per pair (0 north, 1 south)
  output logic [3:0]       chain_rst_n,
  output logic [3:0]       chain_cfg_enable,
  output logic [1:0][6:0]  pair_cfg_p_m1,
  output logic [1:0][7:0]  pair_cfg_prb_first,
  output logic [1:0][7:0]  pair_cfg_prb_step,
  output logic [1:0]       pair_cfg_prb_pair,
  input  logic [3:0]       chain_corr_valid,
  input  logic [3:0][23:0] chain_corr_re,
  input  logic [3:0][23:0] chain_corr_im,
  input  logic [3:0]       chain_corr_reacq,
  output logic [1:0]       pair_ph_valid,
  output logic [1:0][15:0] pair_ph_cos,
  output logic [1:0][15:0] pair_ph_sin,
  input  logic [3:0]       chain_part_valid,
  input  logic [3:0][17:0] chain_part_l0_re,
  input  logic [3:0][17:0] chain_part_l0_im,
  input  logic [3:0][17:0] chain_part_l1_re,
  input  logic [3:0][17:0] chain_part_l1_im,
  output logic [3:0]       chain_wl_valid,
  output logic [1:0][10:0] pair_wl_addr,
  output logic [1:0][63:0] pair_wl_data,
  input  logic [3:0]       chain_wl_chan_free,
  input  logic [3:0]       chain_wl_weight_free,
  output logic [3:0]       chain_cr_req_valid,
  output logic [1:0][7:0]  pair_cr_req_prb,
  input  logic [3:0]       chain_cr_rsp_valid,
  input  logic [3:0]       chain_cr_rsp_last,
  input  logic [3:0][63:0] chain_cr_rsp_data,
  input  logic [3:0]       chain_cr_swept,
  input  logic [3:0]       chain_st_drop
);

  logic        rst_sync_n;
  logic        core_rst_n;
  logic        chains_up;
  logic        clk_up;
  logic        clk_ready;

  logic        config_write;
  logic [3:0]  reg_enable;
  logic [55:0] reg_settings;
  logic        req;
  logic        ack;
  logic [3:0]  hold_enable;
  logic [55:0] hold_settings;
  logic        hold_fresh;
  logic        copy_busy;
  logic [3:0]  enable;
  logic [3:0]  loop_kp;
  logic [3:0]  loop_ki;
  logic [23:0] loop_thresh;
  logic        restart;
  logic        ph_issue;

  logic [3:0]  late;
  logic [1:0]  coast;
  logic [9:0]  event_toggle;
  logic [9:0]  event_pulse;

  // resets
  cpe_reset_ctrl u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n),
    .core_rst_n (core_rst_n),
    .chain_rst_n(chain_rst_n),
    .chains_up  (chains_up),
    .clk_up     (clk_up)
  );

  // hclk: registers, copy source, status
  cpe_ahb_regs u_regs (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hrdata      (ahb_hrdata),
    .drop_event  (event_pulse[3:0]),
    .late_event  (event_pulse[7:4]),
    .coast_event (event_pulse[9:8]),
    .copy_busy   (copy_busy),
    .config_write(config_write),
    .enable      (reg_enable),
    .settings    (reg_settings)
  );

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  cpe_config_tx u_config_tx (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .clk_ready    (clk_ready),
    .config_write (config_write),
    .enable       (reg_enable),
    .settings     (reg_settings),
    .ack          (ack),
    .req          (req),
    .hold_enable  (hold_enable),
    .hold_settings(hold_settings),
    .hold_fresh   (hold_fresh),
    .busy         (copy_busy)
  );

  cpe_event_rx u_event_rx (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .clk_up     (clk_up),
    .toggle     (event_toggle),
    .clk_ready  (clk_ready),
    .event_pulse(event_pulse)
  );

  // clk: configuration and status events
  cpe_config_rx u_config_rx (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .clk_up            (clk_up),
    .req               (req),
    .hold_enable       (hold_enable),
    .hold_settings     (hold_settings),
    .hold_fresh        (hold_fresh),
    .ph_issue          (ph_issue),
    .ack               (ack),
    .enable            (enable),
    .loop_kp           (loop_kp),
    .loop_ki           (loop_ki),
    .loop_thresh       (loop_thresh),
    .restart           (restart),
    .chain_cfg_enable  (chain_cfg_enable),
    .pair_cfg_p_m1     (pair_cfg_p_m1),
    .pair_cfg_prb_first(pair_cfg_prb_first),
    .pair_cfg_prb_step (pair_cfg_prb_step),
    .pair_cfg_prb_pair (pair_cfg_prb_pair)
  );

  cpe_event_tx u_event_tx (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .chain_st_drop(chain_st_drop),
    .late         (late),
    .coast        (coast),
    .toggle       (event_toggle)
  );

  // clk: datapath
  cpe_phase_loop u_phase (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (enable),
    .p_m1            (pair_cfg_p_m1[0]),
    .kp              (loop_kp),
    .ki              (loop_ki),
    .thresh          (loop_thresh),
    .restart         (restart),
    .chain_corr_valid(chain_corr_valid),
    .chain_corr_re   (chain_corr_re),
    .chain_corr_im   (chain_corr_im),
    .chain_corr_reacq(chain_corr_reacq),
    .pair_ph_valid   (pair_ph_valid),
    .pair_ph_cos     (pair_ph_cos),
    .pair_ph_sin     (pair_ph_sin),
    .ph_issue        (ph_issue),
    .late            (late),
    .coast           (coast)
  );

  cpe_combiner u_combiner (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (rst_sync_n),
    .chain_part_valid(chain_part_valid),
    .chain_part_l0_re(chain_part_l0_re),
    .chain_part_l0_im(chain_part_l0_im),
    .chain_part_l1_re(chain_part_l1_re),
    .chain_part_l1_im(chain_part_l1_im),
    .cmb_valid       (cmb_valid),
    .cmb_l0_re       (cmb_l0_re),
    .cmb_l0_im       (cmb_l0_im),
    .cmb_l1_re       (cmb_l1_re),
    .cmb_l1_im       (cmb_l1_im)
  );

  cpe_load_router u_load (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_rst_n          (rst_sync_n),
    .chains_up           (chains_up),
    .wl_valid            (wl_valid),
    .wl_chain            (wl_chain),
    .wl_addr             (wl_addr),
    .wl_data             (wl_data),
    .wl_ready            (wl_ready),
    .chain_wl_chan_free  (chain_wl_chan_free),
    .chain_wl_weight_free(chain_wl_weight_free),
    .chain_wl_valid      (chain_wl_valid),
    .pair_wl_addr        (pair_wl_addr),
    .pair_wl_data        (pair_wl_data)
  );

  cpe_readback u_readback (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (rst_sync_n),
    .chains_up         (chains_up),
    .cr_req_valid      (cr_req_valid),
    .cr_req_chain      (cr_req_chain),
    .cr_req_prb        (cr_req_prb),
    .cr_req_ready      (cr_req_ready),
    .cr_rsp_valid      (cr_rsp_valid),
    .cr_rsp_last       (cr_rsp_last),
    .cr_rsp_data       (cr_rsp_data),
    .chain_cr_req_valid(chain_cr_req_valid),
    .pair_cr_req_prb   (pair_cr_req_prb),
    .chain_cr_rsp_valid(chain_cr_rsp_valid),
    .chain_cr_rsp_last (chain_cr_rsp_last),
    .chain_cr_rsp_data (chain_cr_rsp_data),
    .chain_cr_swept    (chain_cr_swept)
  );

endmodule
