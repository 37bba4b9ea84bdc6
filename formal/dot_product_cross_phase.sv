// Induction helpers for the cross_phase mutant

module dot_product_cross_phase (
  input logic               clk,
  input logic               rst,
  input logic               column,
  input logic               first,
  input logic               in_last,
  input logic [1:0]         in_lane,
  input logic signed [15:0] in_a_re,
  input logic signed [15:0] in_a_im,
  input logic signed [15:0] in_b_re,
  input logic signed [15:0] in_b_im
);

  dot_product_miter u_miter (
    .clk    (clk),
    .rst    (rst),
    .column (column),
    .first  (first),
    .in_last(in_last),
    .in_lane(in_lane),
    .in_a_re(in_a_re),
    .in_a_im(in_a_im),
    .in_b_re(in_b_re),
    .in_b_im(in_b_im)
  );

  // Follow the mutant's extra cross pass, which leaves cross_phase in the
  // first cycle after a reset, one stage per cycle
  logic [4:0] token = '0;

  always_ff @(posedge clk) begin
    token[0] <= rst;
    for (int k = 1; k < 5; k++)
      token[k] <= !rst && token[k - 1];
  end

  // Follow the first column after a reset, from column_valid to the reduced stage
  logic [5:0] track = '0;

  always_ff @(posedge clk) begin
    track[0] <= !rst && u_miter.in_valid && u_miter.u_order.first_pending;
    for (int k = 1; k < 6; k++)
      track[k] <= !rst && track[k - 1];
  end

  // Mark gamma as stale from a reset until the first column's cross products
  // are written
  logic stale = 1'b0;

  always_ff @(posedge clk) begin
    stale <= rst || (stale && !track[5]);
  end

  // Name the state of both copies
  logic [4:0] cross_reference;
  logic [4:0] cross_mutant;
  logic [5:0] square_reference;
  logic [5:0] square_mutant;
  logic [3:0] first_reference;

  assign cross_reference = {u_miter.u_reference.reduced_cross, u_miter.u_reference.product_cross,
                            u_miter.u_reference.low_cross, u_miter.u_reference.part_cross,
                            u_miter.u_reference.cross_phase};
  assign cross_mutant = {u_miter.u_mutant.reduced_cross, u_miter.u_mutant.product_cross,
                         u_miter.u_mutant.low_cross, u_miter.u_mutant.part_cross,
                         u_miter.u_mutant.cross_phase};
  assign square_reference = {u_miter.u_reference.reduced_square, u_miter.u_reference.product_square,
                             u_miter.u_reference.low_square, u_miter.u_reference.part_square,
                             u_miter.u_reference.column_valid, 1'b0};
  assign square_mutant = {u_miter.u_mutant.reduced_square, u_miter.u_mutant.product_square,
                          u_miter.u_mutant.low_square, u_miter.u_mutant.part_square,
                          u_miter.u_mutant.column_valid, 1'b0};
  assign first_reference = {u_miter.u_reference.product_first, u_miter.u_reference.low_first,
                            u_miter.u_reference.part_first, u_miter.u_reference.column_first};

  always_comb begin
    // Match the flags outside the cross chain
    assert (square_mutant == square_reference);
    assert (u_miter.u_mutant.shift_valid == u_miter.u_reference.shift_valid);
    assert (u_miter.u_mutant.out_pending == u_miter.u_reference.out_pending);

    // Match the square sums and the shift, which are written from the same
    // reduced words as gamma
    assert (u_miter.u_mutant.energy == u_miter.u_reference.energy);
    assert (u_miter.u_mutant.difference == u_miter.u_reference.difference);
    assert (u_miter.u_mutant.shift == u_miter.u_reference.shift);

    // Match the cross chain but for the token, which the reference never holds
    assert (cross_mutant == (cross_reference | token));
    assert ((cross_reference & token) == 5'd0);

    // Keep the token inside the stale window and ahead of the first column
    for (int k = 0; k < 5; k++) begin
      if (token[k]) begin
        assert (stale);
        assert ((track >> (k + 1)) == 6'd0);
      end
    end

    // Place the first column in the pipeline
    assert ((track & (track - 6'd1)) == 6'd0);
    if (track != 6'd0)
      assert (!u_miter.u_order.first_pending);
    if (stale && !u_miter.u_order.first_pending)
      assert (track != 6'd0);
    if (track[0])
      assert (u_miter.u_reference.column_valid && u_miter.u_order.valid_before);
    for (int k = 1; k < 6; k++) begin
      if (track[k])
        assert (cross_reference[k - 1]);
    end
    if (u_miter.u_reference.column_valid)
      assert (u_miter.u_order.valid_before);

    // While gamma is stale, a square phase belongs to the first column, and so
    // does a cross phase at or ahead of it
    for (int k = 0; k < 5; k++) begin
      if (stale && square_reference[k + 1] && (track >> (k + 2)) == 6'd0)
        assert (track[k]);
    end
    if (stale && u_miter.u_reference.shift_valid)
      assert (track[5]);
    if (stale)
      assert (!u_miter.u_reference.out_pending);
    if (stale && u_miter.u_reference.column_valid && (track >> 2) == 6'd0)
      assert (u_miter.u_reference.column_first);
    for (int k = 0; k < 4; k++) begin
      if (stale && cross_reference[k] && (track >> (k + 3)) == 6'd0)
        assert (first_reference[k]);
    end

    // Keep gamma equal outside the stale window, and the words written into it
    if (!stale) begin
      assert (u_miter.u_mutant.gamma_re == u_miter.u_reference.gamma_re);
      assert (u_miter.u_mutant.gamma_im == u_miter.u_reference.gamma_im);
    end
    if (u_miter.u_reference.reduced_cross || u_miter.u_reference.reduced_square) begin
      assert (u_miter.u_mutant.upper_reduced == u_miter.u_reference.upper_reduced);
      assert (u_miter.u_mutant.lower_reduced == u_miter.u_reference.lower_reduced);
    end
  end

endmodule
