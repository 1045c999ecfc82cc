// Receive chain partition
//
// One chain of the tracker: ingress, PT-RS correlator, data FIFO and
// derotator, two-layer weight multiplier and covariance accumulator, with the
// channel, weight and covariance RAMs. Each unit registers its own pins, and
// this level registers rst_n and connects the units.
module cpe_chain #(
  parameter int COV_MACS = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [25:0] rx_data,
  input  logic        rx_valid,

  input  logic        cfg_enable,
  input  logic [6:0]  cfg_p_m1,
  input  logic [7:0]  cfg_prb_first,
  input  logic [7:0]  cfg_prb_step,
  input  logic        cfg_prb_pair,

  output logic        corr_valid,
  output logic [23:0] corr_re,
  output logic [23:0] corr_im,
  output logic        corr_reacq,

  input  logic        ph_valid,
  input  logic [15:0] ph_cos,
  input  logic [15:0] ph_sin,

  output logic        part_valid,
  output logic [17:0] part_l0_re,
  output logic [17:0] part_l0_im,
  output logic [17:0] part_l1_re,
  output logic [17:0] part_l1_im,

  input  logic        wl_valid,
  input  logic [10:0] wl_addr,
  input  logic [63:0] wl_data,
  output logic        wl_chan_free,
  output logic        wl_weight_free,

  input  logic        cr_req_valid,
  input  logic [7:0]  cr_req_prb,
  output logic        cr_rsp_valid,
  output logic        cr_rsp_last,
  output logic [63:0] cr_rsp_data,
  output logic        cr_swept,

  output logic        st_drop,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             reset_n;

  // ingress
  logic             enable;
  logic [25:0]      tone;
  logic             ptrs_take;
  logic [6:0]       ptrs_index;
  logic             tone_zero;
  logic             ptrs_last;
  logic             data_take;
  logic             data_first;
  logic [6:0]       pin_p_m1;
  logic [7:0]       pin_prb_first;
  logic [7:0]       pin_prb_step;
  logic             pin_prb_pair;

  // tags and FIFO
  logic             fifo_push;
  logic             fifo_pop;
  logic             fifo_rewind;
  logic [25:0]      head_entry;
  logic             fifo_empty;
  logic             fifo_full;
  logic             out_active;
  logic             out_drop;
  logic [6:0]       out_p_m1;
  logic [15:0]      out_cos;
  logic [15:0]      out_sin;
  logic             out_done;
  logic             cov_pending;
  logic [6:0]       cov_p_m1;
  logic [7:0]       cov_prb_first;
  logic [7:0]       cov_prb_step;
  logic             cov_prb_pair;
  logic [15:0]      cov_cos;
  logic [15:0]      cov_sin;
  logic             cov_start;
  logic             all_passed;

  // derotator and weights
  logic             emit;
  logic             weight_read;
  logic [1:0]       weight_bank;
  logic [7:0]       weight_word;
  logic             derotated_valid;
  logic [14:0]      derotated_re;
  logic [14:0]      derotated_im;

  // covariance
  logic             cov_active;
  logic [6:0]       buffer_index;
  logic [25:0]      buffer_tone;
  logic             cov_channel_read;
  logic [6:0]       cov_channel_index;

  // RAM ports
  logic             commit;
  logic             channel_ce;
  logic             channel_we;
  logic [6:0]       channel_addr;
  logic [63:0]      channel_write_data;
  logic [63:0]      channel_read_data;
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [63:0]      bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic             cov_ce;
  logic             cov_we;
  logic [7:0]       cov_addr;
  logic [127:0]     cov_write_data;
  logic [127:0]     cov_read_data;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // rst_n pin register, one cycle added to the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  cpe_ingress u_ingress (
    .clk           (clk),
    .rst_n         (reset_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .cfg_enable    (cfg_enable),
    .cfg_p_m1      (cfg_p_m1),
    .cfg_prb_first (cfg_prb_first),
    .cfg_prb_step  (cfg_prb_step),
    .cfg_prb_pair  (cfg_prb_pair),
    .enable        (enable),
    .tone          (tone),
    .ptrs_take     (ptrs_take),
    .ptrs_index    (ptrs_index),
    .tone_zero     (tone_zero),
    .ptrs_last     (ptrs_last),
    .data_take     (data_take),
    .data_first    (data_first),
    .pin_p_m1      (pin_p_m1),
    .pin_prb_first (pin_prb_first),
    .pin_prb_step  (pin_prb_step),
    .pin_prb_pair  (pin_prb_pair)
  );

  cpe_ptrs_buffer u_ptrs_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (ptrs_take),
    .write_index (ptrs_index),
    .write_tone  (tone),
    .read_index  (buffer_index),
    .read_tone   (buffer_tone)
  );

  cpe_correlator u_correlator (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .tone         (tone),
    .ptrs_take    (ptrs_take),
    .tone_zero    (tone_zero),
    .ptrs_last    (ptrs_last),
    .channel_data (channel_read_data),
    .commit       (commit),
    .corr_valid   (corr_valid),
    .corr_re      (corr_re),
    .corr_im      (corr_im),
    .corr_reacq   (corr_reacq)
  );

  cpe_symbol_tags u_tags (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .push           (ptrs_take & tone_zero),
    .push_p_m1      (pin_p_m1),
    .push_prb_first (pin_prb_first),
    .push_prb_step  (pin_prb_step),
    .push_prb_pair  (pin_prb_pair),
    .data_take      (data_take),
    .data_first     (data_first),
    .fifo_full      (fifo_full),
    .fifo_pop       (fifo_pop),
    .fifo_push      (fifo_push),
    .fifo_rewind    (fifo_rewind),
    .ph_valid       (ph_valid),
    .ph_cos         (ph_cos),
    .ph_sin         (ph_sin),
    .st_drop        (st_drop),
    .out_active     (out_active),
    .out_drop       (out_drop),
    .out_p_m1       (out_p_m1),
    .out_cos        (out_cos),
    .out_sin        (out_sin),
    .out_done       (out_done),
    .cov_pending    (cov_pending),
    .cov_p_m1       (cov_p_m1),
    .cov_prb_first  (cov_prb_first),
    .cov_prb_step   (cov_prb_step),
    .cov_prb_pair   (cov_prb_pair),
    .cov_cos        (cov_cos),
    .cov_sin        (cov_sin),
    .cov_start      (cov_start),
    .all_passed     (all_passed)
  );

  cpe_data_fifo u_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .flush      (~enable),
    .mark       (ptrs_take & tone_zero),
    .rewind     (fifo_rewind),
    .push       (fifo_push),
    .push_entry (tone),
    .pop        (fifo_pop),
    .head_entry (head_entry),
    .empty      (fifo_empty),
    .full       (fifo_full)
  );

  cpe_derotator u_derotator (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .out_active      (out_active),
    .out_drop        (out_drop),
    .out_p_m1        (out_p_m1),
    .out_cos         (out_cos),
    .out_sin         (out_sin),
    .out_done        (out_done),
    .head_entry      (head_entry),
    .fifo_empty      (fifo_empty),
    .fifo_pop        (fifo_pop),
    .emit            (emit),
    .weight_read     (weight_read),
    .weight_bank     (weight_bank),
    .weight_word     (weight_word),
    .derotated_valid (derotated_valid),
    .derotated_re    (derotated_re),
    .derotated_im    (derotated_im)
  );

  cpe_weight_multiplier u_weights (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .emit            (emit),
    .weight_read     (weight_read),
    .weight_bank     (weight_bank),
    .bank_data       (bank_read_data),
    .derotated_valid (derotated_valid),
    .derotated_re    (derotated_re),
    .derotated_im    (derotated_im),
    .part_valid      (part_valid),
    .part_l0_re      (part_l0_re),
    .part_l0_im      (part_l0_im),
    .part_l1_re      (part_l1_re),
    .part_l1_im      (part_l1_im)
  );

  cpe_covariance #(
    .COV_MACS (COV_MACS)
  ) u_covariance (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cov_pending    (cov_pending),
    .cov_p_m1       (cov_p_m1),
    .cov_prb_first  (cov_prb_first),
    .cov_prb_step   (cov_prb_step),
    .cov_prb_pair   (cov_prb_pair),
    .cov_cos        (cov_cos),
    .cov_sin        (cov_sin),
    .cov_start      (cov_start),
    .cov_active     (cov_active),
    .buffer_index   (buffer_index),
    .buffer_tone    (buffer_tone),
    .corr_read      (ptrs_take),
    .channel_read   (cov_channel_read),
    .channel_index  (cov_channel_index),
    .channel_data   (channel_read_data),
    .ram_ce         (cov_ce),
    .ram_we         (cov_we),
    .ram_addr       (cov_addr),
    .ram_write_data (cov_write_data),
    .ram_read_data  (cov_read_data),
    .cr_req_valid   (cr_req_valid),
    .cr_req_prb     (cr_req_prb),
    .cr_rsp_valid   (cr_rsp_valid),
    .cr_rsp_last    (cr_rsp_last),
    .cr_rsp_data    (cr_rsp_data),
    .cr_swept       (cr_swept)
  );

  // the channel RAM takes loads between a covariance pass and the next tone 0
  cpe_load_queues u_load (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .wl_valid           (wl_valid),
    .wl_addr            (wl_addr),
    .wl_data            (wl_data),
    .wl_chan_free       (wl_chan_free),
    .wl_weight_free     (wl_weight_free),
    .window             (all_passed & ~cov_active),
    .corr_read          (ptrs_take),
    .corr_index         (ptrs_index),
    .cov_read           (cov_channel_read),
    .cov_index          (cov_channel_index),
    .commit             (commit),
    .channel_ce         (channel_ce),
    .channel_we         (channel_we),
    .channel_addr       (channel_addr),
    .channel_write_data (channel_write_data),
    .weight_read        (weight_read),
    .weight_bank        (weight_bank),
    .weight_word        (weight_word),
    .bank_ce            (bank_ce),
    .bank_we            (bank_we),
    .bank_addr          (bank_addr),
    .bank_write_data    (bank_write_data)
  );

  // RAMs
  cpe_ram_channel u_ram_channel (
    .clk        (clk),
    .ce         (channel_ce),
    .we         (channel_we),
    .addr       (channel_addr),
    .write_data (channel_write_data),
    .read_data  (channel_read_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    cpe_ram_weight u_ram_weight (
      .clk        (clk),
      .ce         (bank_ce[bank]),
      .we         (bank_we[bank]),
      .addr       (bank_addr[bank]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  cpe_ram_cov u_ram_cov (
    .clk        (clk),
    .ce         (cov_ce),
    .we         (cov_we),
    .addr       (cov_addr),
    .write_data (cov_write_data),
    .read_data  (cov_read_data)
  );

endmodule
