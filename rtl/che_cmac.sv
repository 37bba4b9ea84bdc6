// Complex multiply-accumulate

module che_cmac (
  input  logic               clk,
  input  logic               rst,
  input  logic               valid,
  input  logic               first,
  input  logic               last,
  input  logic               column,
  input  logic [31:0]        tap,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic               result_valid,
  output logic               result_column,
  output logic [31:0]        result,
  output logic               result_sat
);

  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic               in_column;
  logic [31:0]        in_tap;
  logic signed [11:0] in_cosine;
  logic signed [11:0] in_sine;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_column;
  logic [57:0]        re_cos;
  logic [57:0]        im_sin;
  logic [57:0]        im_cos;
  logic [57:0]        re_sin;

  logic [57:0]        real_first;
  logic [57:0]        real_second;
  logic [57:0]        imag_first;
  logic [57:0]        imag_second;

  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic               sum_column;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  logic               acc_last;
  logic               acc_column;
  logic signed [31:0] acc_re [2];
  logic signed [31:0] acc_im [2];
  logic signed [31:0] acc_re_base;
  logic signed [31:0] acc_im_base;

  logic signed [31:0] final_re;
  logic signed [31:0] final_im;
  logic signed [20:0] scaled_re;
  logic signed [20:0] scaled_im;
  logic               over_re;
  logic               over_im;
  logic [15:0]        limited_re;
  logic [15:0]        limited_im;

  // Register the operands first, because the tap select and the twiddle
  // table each fan out to every partial product.
  always_ff @(posedge clk) begin
    in_tap <= tap;
    in_cosine <= cosine;
    in_sine <= sine;
  end

  // Add three words without carry propagation
  function automatic logic [57:0] carry_save(input logic [28:0] x, input logic [28:0] y, input logic [28:0] z);
    carry_save = {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // Reduce the twelve rows of a signed 16 x 12 product to a sum and a carry word, modulo
  // 2^29. The row of the sign bit enters inverted and its one goes into a free carry LSB.
  function automatic logic [57:0] product_terms(input logic signed [15:0] x, input logic signed [11:0] y);
    logic [11:0][28:0] row;
    logic [57:0] a;
    logic [57:0] b;
    logic [57:0] c;
    logic [57:0] d;
    logic [57:0] e;
    logic [57:0] f;
    logic [57:0] g;
    logic [57:0] h;
    logic [57:0] i;
    logic [57:0] j;

    for (int n = 0; n < 12; n++)
      row[n] = y[n] ? (29'(x) << n) : 29'd0;
    row[11] = y[11] ? ~(29'(x) << 11) : 29'd0;

    a = carry_save(row[0], row[1], row[2]);
    a[0] = y[11];
    b = carry_save(row[3], row[4], row[5]);
    c = carry_save(row[6], row[7], row[8]);
    d = carry_save(row[9], row[10], row[11]);
    e = carry_save(a[57:29], a[28:0], b[57:29]);
    f = carry_save(b[28:0], c[57:29], c[28:0]);
    g = carry_save(d[57:29], d[28:0], e[57:29]);
    h = carry_save(e[28:0], f[57:29], f[28:0]);
    i = carry_save(g[57:29], g[28:0], h[57:29]);
    j = carry_save(i[57:29], i[28:0], h[28:0]);
    product_terms = j;
  endfunction

  // form the four products in carry-save form
  always_ff @(posedge clk) begin
    re_cos <= product_terms(in_tap[15:0], in_cosine);
    im_sin <= product_terms(in_tap[31:16], in_sine);
    im_cos <= product_terms(in_tap[31:16], in_cosine);
    re_sin <= product_terms(in_tap[15:0], in_sine);
  end

  // Multiply by the conjugate twiddle, cos - j sin. The words of re_sin enter
  // inverted, and the two ones go into the free carry LSBs.
  always_comb begin
    real_first = carry_save(re_cos[57:29], re_cos[28:0], im_sin[57:29]);
    real_second = carry_save(real_first[57:29], real_first[28:0], im_sin[28:0]);
    imag_first = carry_save(im_cos[57:29], im_cos[28:0], ~re_sin[57:29]);
    imag_first[0] = 1'b1;
    imag_second = carry_save(imag_first[57:29], imag_first[28:0], ~re_sin[28:0]);
    imag_second[0] = 1'b1;
  end

  always_ff @(posedge clk) begin
    sum_re <= real_second[57:29] + real_second[28:0];
    sum_im <= imag_second[57:29] + imag_second[28:0];
  end

  // Two entries alternate in the pipeline, so each column has its own
  // accumulator and the first product of an entry replaces the old sum.
  assign acc_re_base = sum_first ? 32'sd0 : acc_re[sum_column];
  assign acc_im_base = sum_first ? 32'sd0 : acc_im[sum_column];

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      acc_re[sum_column] <= acc_re_base + 32'(sum_re);
      acc_im[sum_column] <= acc_im_base + 32'(sum_im);
    end
  end

  // round, shift by 12 and saturate a finished entry
  assign final_re = acc_re[acc_column];
  assign final_im = acc_im[acc_column];
  assign scaled_re = 21'((33'(final_re) + 33'sd2048) >>> 12);
  assign scaled_im = 21'((33'(final_im) + 33'sd2048) >>> 12);
  assign over_re = scaled_re[20:15] != {6{scaled_re[15]}};
  assign over_im = scaled_im[20:15] != {6{scaled_im[15]}};
  assign limited_re = over_re ? {scaled_re[20], {15{~scaled_re[20]}}} : scaled_re[15:0];
  assign limited_im = over_im ? {scaled_im[20], {15{~scaled_im[20]}}} : scaled_im[15:0];

  always_ff @(posedge clk) begin
    result <= {limited_im, limited_re};
    result_column <= acc_column;
  end

  // pipeline control
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      acc_last <= 1'b0;
      result_valid <= 1'b0;
      result_sat <= 1'b0;
    end else begin
      in_valid <= valid;
      product_valid <= in_valid;
      sum_valid <= product_valid;
      acc_last <= sum_valid & sum_last;
      result_valid <= acc_last;
      result_sat <= acc_last & (over_re | over_im);
    end
  end

  always_ff @(posedge clk) begin
    in_first <= first;
    in_last <= last;
    in_column <= column;
    product_first <= in_first;
    product_last <= in_last;
    product_column <= in_column;
    sum_first <= product_first;
    sum_last <= product_last;
    sum_column <= product_column;
    acc_column <= sum_column;
  end

endmodule
