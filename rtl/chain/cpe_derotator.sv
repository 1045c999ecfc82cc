// Derotator
//
// A kept symbol owns the next 1,584 - P output slots, from the cycle after its
// release or right after the previous kept symbol's last slot, so every chain
// that keeps the symbol streams it in the same cycles. A slot pops one tone
// and multiplies it by cos - j sin, with the phase taken from the tag at the
// first slot. A dropped symbol takes no slots, because its tones have already
// been removed from the FIFO.
module cpe_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        out_active,
  input  logic        out_drop,
  input  logic [6:0]  out_p_m1,
  input  logic [15:0] out_cos,
  input  logic [15:0] out_sin,
  output logic        out_done,

  input  logic [25:0] head_entry,
  input  logic        fifo_empty,
  output logic        fifo_pop,

  output logic        emit,
  output logic        weight_read,
  output logic [1:0]  weight_bank,
  output logic [7:0]  weight_word,

  output logic        derotated_valid,
  output logic [14:0] derotated_re,
  output logic [14:0] derotated_im
);

  logic [10:0]        index_q;
  logic               slot_last;

  logic               valid_0;
  logic               valid_1;
  logic               tone_clk;
  logic               phase_clk;
  logic               sum_clk;
  logic [25:0]        tone_0;
  logic signed [15:0] cos_0;
  logic signed [15:0] sin_0;

  logic signed [28:0] re_re;
  logic signed [28:0] im_im;
  logic signed [28:0] im_re;
  logic signed [28:0] re_im;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  // output slots
  assign slot_last = (index_q + {4'd0, out_p_m1}) == 11'd1582;
  assign emit      = out_active & ~out_drop & ~fifo_empty;
  assign fifo_pop  = emit;
  assign out_done  = out_active & (out_drop | (emit & slot_last));

  always_ff @(posedge clk) begin
    if (!rst_n || !enable || out_done) begin
      index_q <= 11'd0;
    end else if (emit) begin
      index_q <= index_q + 11'd1;
    end
  end

  // one weight read for each pair of data tones
  assign weight_read = emit & ~index_q[0];
  assign weight_bank = index_q[2:1];
  assign weight_word = index_q[10:3];

  // FIFO read and phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0         <= 1'b0;
      valid_1         <= 1'b0;
      derotated_valid <= 1'b0;
    end else begin
      valid_0         <= emit;
      valid_1         <= valid_0;
      derotated_valid <= valid_1;
    end
  end

  cpe_clock_gate u_tone_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (tone_clk)
  );

  always_ff @(posedge tone_clk) begin
    tone_0 <= head_entry;
  end

  cpe_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (emit && index_q == 11'd0),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    cos_0 <= out_cos;
    sin_0 <= out_sin;
  end

  // y conj(cos + j sin)
  cpe_complex_products #(
    .A_WIDTH (13),
    .B_WIDTH (16)
  ) u_products (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_0),
    .a_re    (tone_0[25:13]),
    .a_im    (tone_0[12:0]),
    .b_re    (cos_0),
    .b_im    (sin_0),
    .re_re   (re_re),
    .im_im   (im_im),
    .im_re   (im_re),
    .re_im   (re_im)
  );

  assign sum_re = re_re + im_im;
  assign sum_im = im_re - re_im;

  cpe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    derotated_re <= sum_re[28:14];
    derotated_im <= sum_im[28:14];
  end

endmodule
