// Phase loop
//
// From the panel sums to ph_valid the symbol moves on a fixed schedule, kept
// by a one-hot shift register started when the window closes. Counted from
// the spine input register of the last correlation: panel sum 1 cycle,
// vectoring 10, loop update 3, rotation 9 and the output register 1. The
// schedule starts at most once each 1,584 - P cycles, so that no release
// comes before the previous symbol's last output slot.
module cpe_phase_loop (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       enable,
  input  logic [6:0]       p_m1,
  input  logic [3:0]       kp,
  input  logic [3:0]       ki,
  input  logic [23:0]      thresh,
  input  logic             restart,

  input  logic [3:0]       chain_corr_valid,
  input  logic [3:0][23:0] chain_corr_re,
  input  logic [3:0][23:0] chain_corr_im,
  input  logic [3:0]       chain_corr_reacq,

  output logic [1:0]       pair_ph_valid,
  output logic [1:0][15:0] pair_ph_cos,
  output logic [1:0][15:0] pair_ph_sin,
  output logic             ph_issue,
  output logic [3:0]       late,
  output logic [1:0]       coast
);

  logic        sum_valid;
  logic [24:0] sum_a_re;
  logic [24:0] sum_a_im;
  logic [24:0] sum_b_re;
  logic [24:0] sum_b_im;
  logic [1:0]  included;
  logic [1:0]  reacq;
  logic        over_thresh;
  logic [15:0] angle;
  logic [15:0] phase_a;
  logic [15:0] phase_b;
  logic [15:0] cos;
  logic [15:0] sin;
  logic [22:1] tick;
  logic        start;
  logic        waiting;
  logic [10:0] spacing;

  cpe_phase_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .p_m1            (p_m1),
    .chain_corr_valid(chain_corr_valid),
    .chain_corr_re   (chain_corr_re),
    .chain_corr_im   (chain_corr_im),
    .chain_corr_reacq(chain_corr_reacq),
    .sum_valid       (sum_valid),
    .sum_a_re        (sum_a_re),
    .sum_a_im        (sum_a_im),
    .sum_b_re        (sum_b_re),
    .sum_b_im        (sum_b_im),
    .included        (included),
    .reacq           (reacq),
    .late            (late)
  );

  // Release spacing. A window that closes less than 1,584 - P cycles after
  // the previous start waits with its sums held, because with P below 8 and
  // no gap between symbols the chains would otherwise start before the last
  // slot of the previous symbol. The next window cannot close in that time.
  assign start = (sum_valid | waiting) & (spacing == 11'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      spacing <= 11'd0;
    end else begin
      waiting <= (sum_valid | waiting) & ~start;
      if (start) begin
        spacing <= 11'd1582 - {4'd0, p_m1};
      end else if (spacing != 11'd0) begin
        spacing <= spacing - 11'd1;
      end
    end
  end

  // schedule: tick[k] is high k cycles after the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= '0;
    end else begin
      tick <= {tick[21:1], start};
    end
  end

  cpe_vector_cordic u_vector (
    .clk     (clk),
    .select_b(tick[1]),
    .a_re    (sum_a_re),
    .a_im    (sum_a_im),
    .b_re    (sum_b_re),
    .b_im    (sum_b_im),
    .thresh  (thresh),
    .over_thresh  (over_thresh),
    .angle   (angle)
  );

  cpe_loop_update u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .kp             (kp),
    .ki             (ki),
    .restart        (restart),
    .included       (included),
    .reacq          (reacq),
    .over_thresh         (over_thresh),
    .angle          (angle),
    .take_usable_a  (tick[2]),
    .take_usable_b  (tick[3]),
    .take_angle_a   (tick[9]),
    .take_angle_b   (tick[10]),
    .take_error     (tick[11]),
    .take_phase     (tick[12]),
    .take_prediction(tick[13]),
    .phase_a        (phase_a),
    .phase_b        (phase_b),
    .coast          (coast)
  );

  cpe_rotate_cordic u_rotate (
    .clk     (clk),
    .select_b(tick[14]),
    .phase_a (phase_a),
    .phase_b (phase_b),
    .cos     (cos),
    .sin     (sin)
  );

  // partition output registers, cos and sin of A one cycle ahead of ph_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_ph_valid <= 2'd0;
    end else begin
      pair_ph_valid <= {2{tick[22]}};
    end
  end

  always_ff @(posedge clk) begin
    if (tick[21]) begin
      pair_ph_cos[0] <= cos;
      pair_ph_sin[0] <= sin;
    end
    if (tick[22]) begin
      pair_ph_cos[1] <= cos;
      pair_ph_sin[1] <= sin;
    end
  end

  assign ph_issue = tick[22];

endmodule
