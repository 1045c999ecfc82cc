// Symbol tags
//
// Each symbol gets a tag at tone 0 with its P and PRB map and keeps it until
// its data tones have left the FIFO and its covariance pass has started. The
// chain holds at most one unreleased symbol: ph_valid releases it and stores
// the phase in its tag, and a tone 0 that finds it still unreleased forgets it
// and reuses its tag. A symbol whose first data tone missed the FIFO, or that
// lost a tone to a full FIFO, is dropped, and every drop or forget rewinds the
// FIFO over the symbol's queued tones.
module cpe_symbol_tags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        push,
  input  logic [6:0]  push_p_m1,
  input  logic [7:0]  push_prb_first,
  input  logic [7:0]  push_prb_step,
  input  logic        push_prb_pair,

  input  logic        data_take,
  input  logic        data_first,
  input  logic        fifo_full,
  input  logic        fifo_pop,
  output logic        fifo_push,
  output logic        fifo_rewind,

  input  logic        ph_valid,
  input  logic [15:0] ph_cos,
  input  logic [15:0] ph_sin,
  output logic        st_drop,

  output logic        out_active,
  output logic        out_drop,
  output logic [6:0]  out_p_m1,
  output logic [15:0] out_cos,
  output logic [15:0] out_sin,
  input  logic        out_done,

  output logic        cov_pending,
  output logic [6:0]  cov_p_m1,
  output logic [7:0]  cov_prb_first,
  output logic [7:0]  cov_prb_step,
  output logic        cov_prb_pair,
  output logic [15:0] cov_cos,
  output logic [15:0] cov_sin,
  input  logic        cov_start,
  output logic        all_passed
);

  logic        ph_valid_q;
  logic [15:0] ph_cos_q;
  logic [15:0] ph_sin_q;

  logic [2:0]  write_pointer_q;
  logic [2:0]  release_pointer_q;
  logic [2:0]  out_pointer_q;
  logic [2:0]  cov_pointer_q;
  logic [2:0]  write_next;

  logic [6:0]  p_m1      [4];
  logic [7:0]  prb_first [4];
  logic [7:0]  prb_step  [4];
  logic        prb_pair  [4];
  logic [15:0] tag_cos       [4];
  logic [15:0] tag_sin       [4];
  logic        seen      [4];
  logic        lost      [4];
  logic        drop      [4];

  logic [1:0]  write_entry;
  logic [1:0]  push_entry;
  logic [1:0]  current;
  logic [1:0]  release_entry;
  logic [1:0]  out_entry;
  logic [1:0]  cov_entry;

  logic        unreleased;
  logic        release_now;
  logic        forget;
  logic        release_drop;
  logic        current_released;
  logic        accept;
  logic        lose;
  logic        seen_set;

  // ph_ pin registers
  always_ff @(posedge clk) begin
    ph_valid_q <= ph_valid;
    ph_cos_q   <= ph_cos;
    ph_sin_q   <= ph_sin;
  end

  assign write_entry   = write_pointer_q[1:0];
  assign current       = write_pointer_q[1:0] - 2'd1;
  assign release_entry = release_pointer_q[1:0];
  assign out_entry     = out_pointer_q[1:0];
  assign cov_entry     = cov_pointer_q[1:0];

  // release and drop decision
  assign unreleased   = release_pointer_q != write_pointer_q;
  assign release_now  = ph_valid_q & enable & unreleased;
  assign release_drop = ~seen[release_entry] | lost[release_entry];

  // A tone 0 that finds the newest symbol unreleased forgets it and takes its
  // tag. A release in the same cycle goes to the old symbol, which is dropped.
  assign forget     = push & unreleased & ~release_now;
  assign push_entry = forget ? current : write_entry;

  // data tones of the newest symbol
  assign accept    = data_take & ~drop[current] & ~lost[current];
  assign fifo_push = accept & (~fifo_full | fifo_pop);
  assign lose      = accept & fifo_full & ~fifo_pop;
  assign seen_set  = fifo_push & data_first;

  // a tone lost after the release also drops the rest of the symbol
  assign current_released = (release_pointer_q + {2'd0, release_now}) == write_pointer_q;

  // every drop and forget removes the symbol's queued tones at once
  assign fifo_rewind = forget | (release_now & release_drop) | (lose & current_released);

  // pointers
  assign write_next = write_pointer_q + {2'd0, push & ~forget};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q   <= 3'd0;
      release_pointer_q <= 3'd0;
      out_pointer_q     <= 3'd0;
      cov_pointer_q     <= 3'd0;
      st_drop           <= 1'b0;
    end else begin
      write_pointer_q <= write_next;
      st_drop         <= fifo_rewind;
      // a disable drops every tag whose covariance pass has not started
      if (!enable) begin
        release_pointer_q <= write_next;
        out_pointer_q     <= write_next;
        cov_pointer_q     <= write_next;
      end else begin
        release_pointer_q <= release_pointer_q + {2'd0, release_now};
        out_pointer_q     <= out_pointer_q + {2'd0, out_done};
        cov_pointer_q     <= cov_pointer_q + {2'd0, cov_start};
      end
    end
  end

  // tag entries
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        config_clk;
    logic        phase_clk;
    logic [6:0]  p_m1_q;
    logic [7:0]  prb_first_q;
    logic [7:0]  prb_step_q;
    logic        prb_pair_q;
    logic [15:0] cos_q;
    logic [15:0] sin_q;
    logic        seen_q;
    logic        lost_q;
    logic        drop_q;

    cpe_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (push && push_entry == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    cpe_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (release_now && release_entry == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge config_clk) begin
      p_m1_q      <= push_p_m1;
      prb_first_q <= push_prb_first;
      prb_step_q  <= push_prb_step;
      prb_pair_q  <= push_prb_pair;
    end

    always_ff @(posedge phase_clk) begin
      cos_q <= ph_cos_q;
      sin_q <= ph_sin_q;
    end

    // flags are cleared by the push, so they need no reset
    always_ff @(posedge clk) begin
      if (push && push_entry == 2'(entry)) begin
        seen_q <= 1'b0;
        lost_q <= 1'b0;
        drop_q <= 1'b0;
      end else begin
        if (seen_set && current == 2'(entry)) begin
          seen_q <= 1'b1;
        end
        if (lose && current == 2'(entry)) begin
          lost_q <= 1'b1;
        end
        if (release_now && release_entry == 2'(entry)) begin
          drop_q <= release_drop;
        end
      end
    end

    assign p_m1[entry]      = p_m1_q;
    assign prb_first[entry] = prb_first_q;
    assign prb_step[entry]  = prb_step_q;
    assign prb_pair[entry]  = prb_pair_q;
    assign tag_cos[entry]       = cos_q;
    assign tag_sin[entry]       = sin_q;
    assign seen[entry]      = seen_q;
    assign lost[entry]      = lost_q;
    assign drop[entry]      = drop_q;
  end

  // derotator side
  assign out_active = out_pointer_q != release_pointer_q;
  assign out_drop   = drop[out_entry] | lost[out_entry];
  assign out_p_m1   = p_m1[out_entry];
  assign out_cos    = tag_cos[out_entry];
  assign out_sin    = tag_sin[out_entry];

  // covariance side
  assign cov_pending   = cov_pointer_q != release_pointer_q;
  assign cov_p_m1      = p_m1[cov_entry];
  assign cov_prb_first = prb_first[cov_entry];
  assign cov_prb_step  = prb_step[cov_entry];
  assign cov_prb_pair  = prb_pair[cov_entry];
  assign cov_cos       = tag_cos[cov_entry];
  assign cov_sin       = tag_sin[cov_entry];
  assign all_passed    = cov_pointer_q == write_pointer_q;

endmodule
