// Correlation window and panel sums
//
// The first correlation of a symbol opens a window of that cycle and the eight
// after it. We add each correlation into its panel sum as it arrives and close
// early once every enabled chain has reported. A chain still missing at the
// close is flagged late, and for 1,568 - P cycles after the close every
// correlation is discarded, which ends 8 cycles before the next symbol's
// correlation can come from a chain that was in the window.
module cpe_phase_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       enable,
  input  logic [6:0]       p_m1,

  input  logic [3:0]       chain_corr_valid,
  input  logic [3:0][23:0] chain_corr_re,
  input  logic [3:0][23:0] chain_corr_im,
  input  logic [3:0]       chain_corr_reacq,

  output logic             sum_valid,
  output logic [24:0]      sum_a_re,
  output logic [24:0]      sum_a_im,
  output logic [24:0]      sum_b_re,
  output logic [24:0]      sum_b_im,
  output logic [1:0]       included,
  output logic [1:0]       reacq,
  output logic [3:0]       late
);

  logic [3:0]       corr_valid;
  logic [3:0][23:0] corr_re;
  logic [3:0][23:0] corr_im;
  logic [3:0]       corr_reacq;

  logic             open;
  logic             discard;
  logic [10:0]      count;
  logic [3:0]       have;
  logic [3:0]       have_reacq;
  logic [3:0]       arrive;
  logic             active;
  logic [3:0]       seen;
  logic [3:0]       seen_reacq;
  logic             close;

  function automatic logic [24:0] term(input logic take, input logic [23:0] value);
    return take ? {value[23], value} : 25'd0;
  endfunction

  // partition input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid <= 4'd0;
    end else begin
      corr_valid <= chain_corr_valid;
    end
  end

  always_ff @(posedge clk) begin
    corr_re    <= chain_corr_re;
    corr_im    <= chain_corr_im;
    corr_reacq <= chain_corr_reacq;
  end

  // window state
  assign arrive     = corr_valid & {4{~discard}};
  assign active     = open | (|arrive);
  assign seen       = (have & {4{open}}) | arrive;
  assign seen_reacq = (have_reacq & {4{open}}) | (arrive & corr_reacq);
  assign close      = active & ((&(seen | ~enable)) | count[3]);

  // The window counts up from 0, the discard down to 0. The discard lasts
  // count + 1 = 1,568 - P cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open    <= 1'b0;
      discard <= 1'b0;
      count   <= 11'd0;
    end else if (close) begin
      open    <= 1'b0;
      discard <= 1'b1;
      count   <= 11'd1566 - {4'd0, p_m1};
    end else if (discard) begin
      if (count == 11'd0) begin
        discard <= 1'b0;
      end else begin
        count <= count - 11'd1;
      end
    end else if (active) begin
      open    <= 1'b1;
      count   <= count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    have       <= seen;
    have_reacq <= seen_reacq;
  end

  // panel sums
  always_ff @(posedge clk) begin
    if (active) begin
      sum_a_re <= (open ? sum_a_re : 25'd0) + term(arrive[0], corr_re[0]) + term(arrive[1], corr_re[1]);
      sum_a_im <= (open ? sum_a_im : 25'd0) + term(arrive[0], corr_im[0]) + term(arrive[1], corr_im[1]);
      sum_b_re <= (open ? sum_b_re : 25'd0) + term(arrive[2], corr_re[2]) + term(arrive[3], corr_re[3]);
      sum_b_im <= (open ? sum_b_im : 25'd0) + term(arrive[2], corr_im[2]) + term(arrive[3], corr_im[3]);
    end
  end

  // close
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      late      <= 4'd0;
    end else begin
      sum_valid <= close;
      late      <= enable & ~seen & {4{close}};
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      included <= {|seen[3:2], |seen[1:0]};
      reacq    <= {|seen_reacq[3:2], |seen_reacq[1:0]};
    end
  end

endmodule
