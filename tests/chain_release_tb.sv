// cpe_chain alone: dropped symbols around a kept one must neither delay nor cut it
module chain_release_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TONES = 1584;
  localparam int P = 1;
  localparam int DATA_TONES = TONES - P;
  localparam int FIFO_DEPTH = 64;
  localparam int LATE_RELEASE = 90;     // data tones of symbol 1 in before its release
  localparam int IDLE = 10;
  localparam int RELEASE_LAG = 13;      // spine release after the last PT-RS tone
  localparam int FIRST_PARTIAL_MAX = 30;
  localparam int P_3 = 16;
  localparam int EARLY_RELEASE = 3;     // symbol 3 released before its first data tone
  localparam int WEIGHT_CREDITS = 4;
  localparam logic [15:0] UNITY_COS = 16'd16384;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [25:0] rx_data = '0;
  logic        rx_valid = 0;
  logic        cfg_enable = 0;
  logic [6:0]  cfg_p_m1 = 7'(P - 1);
  logic        corr_valid, corr_reacq;
  logic [23:0] corr_re, corr_im;
  logic        ph_valid = 0;
  logic [15:0] ph_cos = '0, ph_sin = '0;
  logic        part_valid;
  logic [17:0] part_l0_re, part_l0_im, part_l1_re, part_l1_im;
  logic        wl_valid = 0;
  logic [10:0] wl_addr = '0;
  logic [63:0] wl_data = '0;
  logic        wl_chan_free, wl_weight_free;
  logic        cr_rsp_valid, cr_rsp_last, cr_swept, st_drop;
  logic [63:0] cr_rsp_data;
  logic [7:0]  scan_out;

  cpe_chain dut (
    .clk, .rst_n, .rx_data, .rx_valid, .cfg_enable,
    .cfg_p_m1, .cfg_prb_first(8'd0), .cfg_prb_step(8'd1), .cfg_prb_pair(1'b0),
    .corr_valid, .corr_re, .corr_im, .corr_reacq,
    .ph_valid, .ph_cos, .ph_sin,
    .part_valid, .part_l0_re, .part_l0_im, .part_l1_re, .part_l1_im,
    .wl_valid, .wl_addr, .wl_data, .wl_chan_free, .wl_weight_free,
    .cr_req_valid(1'b0), .cr_req_prb(8'd0), .cr_rsp_valid, .cr_rsp_last, .cr_rsp_data, .cr_swept,
    .st_drop, .scan_en(1'b0), .scan_in(8'd0), .scan_out
  );

  always #0.5 clk = ~clk;

  // Inputs change on the falling edge, so the pin registers take them at the
  // next rising edge. The cycle count names that rising edge.
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int failures = 0;
  int drops_before = 0;
  int drops_after = 0;
  int drops_symbol_3 = 0;
  int stray_partials = 0;
  int release_1 = -1;
  int release_2 = -1;
  int release_3 = -1;
  int symbol_2_tone0 = -1;
  int first_partial = -1;
  int partials = 0;
  int weights_sent = 0;
  int weights_freed = 0;

  // Symbol 1 and 2 carry different tones, so a partial tells its symbol.
  function automatic logic signed [12:0] tone_i(int symbol, int k);
    return 13'(((k * 37 + symbol * 1001) % 3001) - 1500);
  endfunction

  function automatic logic signed [12:0] tone_q(int symbol, int k);
    return 13'(((k * 53 + symbol * 577) % 2999) - 1499);
  endfunction

  task automatic fail(input string why);
    $display("chain_release: FAIL %s", why);
    failures++;
  endtask

  task automatic tick();
    @(negedge clk);
  endtask

  // Unit weights (w0 = 1, w1 = j) and a phase of zero make each partial a
  // copy of its data tone: l0 = y, l1 = j y.
  task automatic load_weights();
    for (int bank = 0; bank < 4; bank++)
      for (int word = 0; word < 198; word++) begin
        while (weights_sent - weights_freed == WEIGHT_CREDITS) tick();
        wl_valid = 1;
        wl_addr = {3'(bank + 1), 8'(word)};
        wl_data = {16'sd8192, 16'sd0, 16'sd0, 16'sd8192};
        weights_sent++;
        tick();
        wl_valid = 0;
      end
    while (weights_sent != weights_freed) tick();
  endtask

  always @(posedge clk)
    if (rst_n && wl_weight_free) weights_freed <= weights_freed + 1;

  // next_p is taken by the next symbol's tone 0
  task automatic send_symbol(input int symbol, input int release_after, input int next_p = P);
    for (int k = 0; k < TONES; k++) begin
      if (k == 1) cfg_p_m1 = 7'(next_p - 1);
      rx_valid = 1;
      rx_data = {tone_i(symbol, k), tone_q(symbol, k)};
      if (k == 0 && symbol == 2) symbol_2_tone0 = cycle + 1;
      ph_valid = (k == release_after);
      if (ph_valid) begin
        ph_cos = UNITY_COS;
        ph_sin = '0;
        if (symbol == 1) release_1 = cycle + 1;
        else if (symbol == 2) release_2 = cycle + 1;
        else release_3 = cycle + 1;
      end
      tick();
    end
    rx_valid = 0;
    ph_valid = 0;
  endtask

  // DROP pulses and partials
  always @(posedge clk) begin
    logic signed [17:0] y_i, y_q;
    if (rst_n && st_drop) begin
      $display("chain_release: st_drop at cycle %0d", cycle);
      if (symbol_2_tone0 < 0) drops_before++;
      else if (release_3 < 0) drops_after++;
      else drops_symbol_3++;
    end
    if (rst_n && part_valid) begin
      if (release_2 < 0 || cycle <= release_2) begin
        stray_partials++;
      end else begin
        y_i = 18'(tone_i(2, P + partials));
        y_q = 18'(tone_q(2, P + partials));
        if (first_partial < 0) first_partial = cycle;
        if (partials < DATA_TONES &&
            {part_l0_re, part_l0_im, part_l1_re, part_l1_im} !== {y_i, y_q, -y_q, y_i})
          fail($sformatf("cycle %0d: partial of data tone %0d is l0 %0d %0d l1 %0d %0d, expected l0 %0d %0d l1 %0d %0d",
                         cycle, partials, $signed(part_l0_re), $signed(part_l0_im), $signed(part_l1_re),
                         $signed(part_l1_im), y_i, y_q, -y_q, y_i));
        partials++;
      end
    end
  end

  initial begin
    repeat (8) tick();
    rst_n = 1;
    cfg_enable = 1;
    wait (cr_swept);
    tick();

    // channel word 0 for the correlator, then every weight word
    wl_valid = 1;
    wl_addr = 11'd0;
    wl_data = {16'sd4000, 16'sd0, 16'sd0, 16'sd0};
    tick();
    wl_valid = 0;
    load_weights();
    repeat (20) tick();

    // symbol 1 is released with 90 data tones in, past its FIFO's 64
    send_symbol(1, P + LATE_RELEASE);
    repeat (IDLE) tick();

    // Symbol 3 follows symbol 2 back to back with P = 16 and is released 3
    // cycles after its tone 0, while symbol 2 still streams its last partials.
    // It is dropped there, and symbol 2 must still give every partial.
    send_symbol(2, P - 1 + RELEASE_LAG, P_3);
    send_symbol(3, EARLY_RELEASE);
    repeat (200) tick();

    if (first_partial < 0)
      fail("no partial of symbol 2");
    else if (first_partial - release_2 > FIRST_PARTIAL_MAX)
      fail($sformatf("first partial of symbol 2 %0d cycles after its release (at most %0d)",
                     first_partial - release_2, FIRST_PARTIAL_MAX));
    if (partials != DATA_TONES)
      fail($sformatf("%0d partials of symbol 2, expected %0d", partials, DATA_TONES));
    if (stray_partials != 0)
      fail($sformatf("%0d partials before the release of symbol 2; the dropped symbol 1 must have none",
                     stray_partials));
    if (drops_before != 1)
      fail($sformatf("%0d st_drop pulses for symbol 1, expected 1", drops_before));
    if (drops_after != 0)
      fail($sformatf("%0d st_drop pulses from symbol 2 on, expected 0", drops_after));
    if (drops_symbol_3 != 1)
      fail($sformatf("%0d st_drop pulses from the release of symbol 3 on, expected 1", drops_symbol_3));
    $display("chain_release: symbol 1 released at %0d, symbol 2 at %0d, its first partial at %0d, symbol 3 at %0d",
             release_1, release_2, first_partial, release_3);
    if (failures == 0) $display("chain_release: PASS");
    $finish;
  end

  initial begin
    #2_000_000;
    $display("chain_release: FAIL watchdog");
    $finish;
  end

endmodule
