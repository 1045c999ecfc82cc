// Data FIFO, 64 tones, with a rewind of the newest symbol
//
// The write pointer is noted at each tone 0. A rewind returns the write
// pointer to that note, which removes every queued data tone of the newest
// symbol and leaves the older symbols' tones in place.
module cpe_data_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        flush,
  input  logic        mark,
  input  logic        rewind,
  input  logic        push,
  input  logic [25:0] push_entry,
  input  logic        pop,

  output logic [25:0] head_entry,
  output logic        empty,
  output logic        full
);

  logic [6:0]  write_pointer_q;
  logic [6:0]  read_pointer_q;
  logic [6:0]  symbol_start_q;
  logic [25:0] entries [64];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer_q <= 7'd0;
      read_pointer_q  <= 7'd0;
    end else begin
      write_pointer_q <= rewind ? symbol_start_q : write_pointer_q + {6'd0, push};
      read_pointer_q  <= read_pointer_q + {6'd0, pop};
    end
  end

  // first entry of the newest symbol; a rewind in the same cycle keeps the old note
  always_ff @(posedge clk) begin
    if (mark && !rewind) begin
      symbol_start_q <= write_pointer_q;
    end
  end

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic        entry_clk;
    logic [25:0] entry_q;

    cpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer_q[5:0] == 6'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entries[entry] = entry_q;
  end

  assign head_entry = entries[read_pointer_q[5:0]];
  assign empty      = write_pointer_q == read_pointer_q;
  assign full       = (write_pointer_q[6] != read_pointer_q[6]) && (write_pointer_q[5:0] == read_pointer_q[5:0]);

endmodule
