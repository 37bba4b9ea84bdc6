// Correlator tap

module che_corr_tap (
  input  logic        clk,
  input  logic        clear,
  input  logic        shift,
  input  logic        valid,
  input  logic [83:0] chips,
  input  logic [5:0]  reference,
  input  logic [39:0] shift_in,
  output logic [39:0] acc
);

  // Pick 64 + x, 64 - x or 64 for each chip
  // Terms carry an offset of 64 so that they are unsigned and need no sign
  // extension. The drain removes the offset, 192 for every replayed word.
  logic [6:0] term_i [3];
  logic [6:0] term_q [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (!reference[2*k]) begin
        term_i[k] = {valid, 6'd0};
        term_q[k] = {valid, 6'd0};
      end else if (reference[2*k + 1]) begin
        term_i[k] = chips[42 + 14*k +: 7];
        term_q[k] = chips[42 + 14*k + 7 +: 7];
      end else begin
        term_i[k] = chips[14*k +: 7];
        term_q[k] = chips[14*k + 7 +: 7];
      end
    end
  end

  // Add the three terms of a word
  // The sum is registered, so that the accumulator loop holds a single
  // two-input add and the chip select and broadcast wires stay outside it.
  logic [8:0] word_i;
  logic [8:0] word_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      word_i <= '0;
      word_q <= '0;
    end else begin
      word_i <= 9'(term_i[0]) + 9'(term_i[1]) + 9'(term_i[2]);
      word_q <= 9'(term_q[0]) + 9'(term_q[1]) + 9'(term_q[2]);
    end
  end

  // Accumulate with a delayed carry
  // Only the low 10 bits are added in the loop. Their carry is registered and
  // added into the high 9 bits one cycle later, and the drain adds the last one.
  logic [9:0]  low_i;
  logic [9:0]  low_q;
  logic [8:0]  high_i;
  logic [8:0]  high_q;
  logic        carry_i;
  logic        carry_q;
  logic [10:0] next_i;
  logic [10:0] next_q;

  assign next_i = 11'(low_i) + 11'(word_i);
  assign next_q = 11'(low_q) + 11'(word_q);

  always_ff @(posedge clk) begin
    if (clear) begin
      low_i <= '0;
      high_i <= '0;
      carry_i <= 1'b0;
      low_q <= '0;
      high_q <= '0;
      carry_q <= 1'b0;
    end else if (shift) begin
      {carry_q, high_q, low_q, carry_i, high_i, low_i} <= shift_in;
    end else begin
      low_i <= next_i[9:0];
      carry_i <= next_i[10];
      high_i <= high_i + 9'(carry_i);
      low_q <= next_q[9:0];
      carry_q <= next_q[10];
      high_q <= high_q + 9'(carry_q);
    end
  end

  assign acc = {carry_q, high_q, low_q, carry_i, high_i, low_i};

endmodule
