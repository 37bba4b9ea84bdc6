// Row-pair dot products

module che_dot_product (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [1:0]         in_lane,
  input  logic signed [15:0] in_a_re,
  input  logic signed [15:0] in_a_im,
  input  logic signed [15:0] in_b_re,
  input  logic signed [15:0] in_b_im,
  output logic               out_valid,
  output logic [1:0]         out_lane,
  output logic signed [17:0] out_x,
  output logic signed [17:0] out_y,
  output logic signed [17:0] out_d
);

  // A column is taken every second cycle. Its squares go through the four multipliers in the
  // first cycle and its cross products in the second.

  // Register the multiplier operands. The cross products take the same values in other places,
  // so the registers swap them to keep the select out of the multiplier stage.
  logic signed [15:0] left [4];
  logic signed [15:0] right [4];
  logic               column_valid;
  logic               column_first;
  logic               column_last;
  logic [1:0]         column_lane;
  logic               cross_phase;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      left[0] <= in_a_re;
      left[1] <= in_a_im;
      left[2] <= in_b_re;
      left[3] <= in_b_im;
      right[0] <= in_a_re;
      right[1] <= in_a_im;
      right[2] <= in_b_re;
      right[3] <= in_b_im;
      column_first <= in_first;
      column_last <= in_last;
      column_lane <= in_lane;
    end else begin
      left[2] <= left[1];
      left[3] <= left[0];
      right[0] <= right[2];
      right[1] <= right[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
      cross_phase <= 1'b0;
    end else begin
      column_valid <= in_valid;
      cross_phase <= column_valid;
    end
  end

  // Add three terms without carry propagation
  function automatic logic [63:0] carry_save_32(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    carry_save_32 = {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // Reduce the sixteen rows of a signed product to a sum and a carry word. The row of the sign
  // bit enters inverted and its one goes into a free carry LSB.
  function automatic logic [63:0] product_terms(input logic signed [15:0] x, input logic signed [15:0] y);
    logic [15:0][31:0] row;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] d;
    logic [63:0] e;
    logic [63:0] f;
    logic [63:0] g;
    logic [63:0] h;
    logic [63:0] i;
    logic [63:0] j;
    logic [63:0] k;
    logic [63:0] l;
    logic [63:0] m;

    for (int n = 0; n < 16; n++)
      row[n] = y[n] ? (32'(x) << n) : 32'd0;
    row[15] = ~row[15];

    a = carry_save_32(row[0], row[1], row[2]);
    a[0] = 1'b1;
    b = carry_save_32(row[3], row[4], row[5]);
    c = carry_save_32(row[6], row[7], row[8]);
    d = carry_save_32(row[9], row[10], row[11]);
    e = carry_save_32(row[12], row[13], row[14]);
    f = carry_save_32(a[63:32], a[31:0], b[63:32]);
    g = carry_save_32(b[31:0], c[63:32], c[31:0]);
    h = carry_save_32(d[63:32], d[31:0], e[63:32]);
    i = carry_save_32(f[63:32], f[31:0], g[63:32]);
    j = carry_save_32(g[31:0], h[63:32], h[31:0]);
    k = carry_save_32(i[63:32], i[31:0], j[63:32]);
    l = carry_save_32(j[31:0], e[31:0], row[15]);
    m = carry_save_32(k[63:32], k[31:0], l[63:32]);
    product_terms = carry_save_32(m[63:32], m[31:0], l[31:0]);
  endfunction

  // Multiply into carry-save form
  logic [63:0]        part [4];
  logic               part_square;
  logic               part_cross;
  logic               part_first;
  logic               part_last;
  logic [1:0]         part_lane;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++)
      part[n] <= product_terms(left[n], right[n]);
    part_first <= column_first;
    part_last <= column_last;
    part_lane <= column_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_square <= 1'b0;
      part_cross <= 1'b0;
    end else begin
      part_square <= column_valid;
      part_cross <= cross_phase;
    end
  end

  // Add the low halves of the products
  logic [16:0]        low_sum [4];
  logic [15:0]        high_sum [4];
  logic [15:0]        high_carry [4];
  logic               low_square;
  logic               low_cross;
  logic               low_first;
  logic               low_last;
  logic [1:0]         low_lane;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      low_sum[k] <= 17'(part[k][15:0]) + 17'(part[k][47:32]);
      high_sum[k] <= part[k][31:16];
      high_carry[k] <= part[k][63:48];
    end
    low_first <= part_first;
    low_last <= part_last;
    low_lane <= part_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_square <= 1'b0;
      low_cross <= 1'b0;
    end else begin
      low_square <= part_square;
      low_cross <= part_cross;
    end
  end

  // Add the high halves with the carry of the low ones
  logic signed [31:0] product [4];
  logic               product_square;
  logic               product_cross;
  logic               product_first;
  logic               product_last;
  logic [1:0]         product_lane;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      product[k] <= {high_sum[k] + high_carry[k] + 16'(low_sum[k][16]), low_sum[k][15:0]};
    product_first <= low_first;
    product_last <= low_last;
    product_lane <= low_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_square <= 1'b0;
      product_cross <= 1'b0;
    end else begin
      product_square <= low_square;
      product_cross <= low_cross;
    end
  end

  // Accumulate energy and difference from the squares, gamma from the cross products.
  // The products of b enter the difference and gamma_im inverted, and the ones are added back.
  // Each sum is updated every second cycle, so the reduction and the carry-propagate add take
  // one cycle each.
  logic [34:0] energy;
  logic [34:0] difference;
  logic [34:0] gamma_re;
  logic [34:0] gamma_im;
  logic [34:0] term [4];
  logic [34:0] square_term [4];
  logic [34:0] lower_term [2];
  logic [34:0] upper_start;
  logic [34:0] lower_start;

  // Add three terms without carry propagation
  function automatic logic [69:0] carry_save(input logic [34:0] x, input logic [34:0] y, input logic [34:0] z);
    carry_save = {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // Reduce five terms to two. The free carry LSBs take the constant.
  logic [69:0] upper_first;
  logic [69:0] upper_second;
  logic [69:0] upper_third;
  logic [69:0] lower_first;
  logic [69:0] lower_second;
  logic [69:0] lower_third;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      term[k] = 35'(product[k]);
      square_term[k] = product_square ? term[k] : 35'd0;
    end
    lower_term[0] = product_square ? ~term[2] : term[2];
    lower_term[1] = ~term[3];
    upper_start = product_first ? 35'd0 : (product_square ? energy : gamma_re);
    lower_start = product_first ? 35'd0 : (product_square ? difference : gamma_im);

    upper_first = carry_save(upper_start, term[0], term[1]);
    upper_second = carry_save(upper_first[69:35], upper_first[34:0], square_term[2]);
    upper_third = carry_save(upper_second[69:35], upper_second[34:0], square_term[3]);

    lower_first = carry_save(lower_start, square_term[0], square_term[1]);
    lower_first[0] = 1'b1;
    lower_second = carry_save(lower_first[69:35], lower_first[34:0], lower_term[0]);
    lower_second[0] = product_square;
    lower_third = carry_save(lower_second[69:35], lower_second[34:0], lower_term[1]);
  end

  logic [69:0] upper_reduced;
  logic [69:0] lower_reduced;
  logic        reduced_square;
  logic        reduced_cross;
  logic        reduced_last;
  logic [1:0]  reduced_lane;

  always_ff @(posedge clk) begin
    upper_reduced <= upper_third;
    lower_reduced <= lower_third;
    reduced_last <= product_last;
    reduced_lane <= product_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reduced_square <= 1'b0;
      reduced_cross <= 1'b0;
    end else begin
      reduced_square <= product_square;
      reduced_cross <= product_cross;
    end
  end

  // Add once into the sums
  logic [34:0] sum_upper;
  logic [34:0] sum_lower;

  assign sum_upper = upper_reduced[69:35] + upper_reduced[34:0];
  assign sum_lower = lower_reduced[69:35] + lower_reduced[34:0];

  always_ff @(posedge clk) begin
    if (reduced_square) begin
      energy <= sum_upper;
      difference <= sum_lower;
    end
    if (reduced_cross) begin
      gamma_re <= sum_upper;
      gamma_im <= sum_lower;
    end
  end

  // Find the shift while gamma takes its last column
  logic       shift_valid;
  logic       out_pending;
  logic [1:0] shift_lane;
  logic [4:0] shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
      out_pending <= 1'b0;
    end else begin
      shift_valid <= reduced_square && reduced_last;
      out_pending <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] length;

    length = 6'd0;
    for (int i = 0; i < 35; i++) begin
      if (energy[i])
        length = 6'(i + 1);
    end
    if (shift_valid) begin
      shift <= (length > 6'd16) ? 5'(length - 6'd16) : 5'd0;
      shift_lane <= reduced_lane;
    end
  end

  // Shift in the cycle after, before the next lane overwrites the sums
  logic signed [34:0] shifted_re;
  logic signed [34:0] shifted_im;
  logic signed [34:0] shifted_difference;

  assign shifted_re = signed'(gamma_re) >>> shift;
  assign shifted_im = signed'(gamma_im) >>> shift;
  assign shifted_difference = signed'(difference) >>> shift;

  assign out_valid = out_pending;
  assign out_lane = shift_lane;
  assign out_x = shifted_re[17:0];
  assign out_y = shifted_im[17:0];
  assign out_d = shifted_difference[17:0];

endmodule
