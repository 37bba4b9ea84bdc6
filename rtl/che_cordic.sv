// Pipelined CORDIC

module che_cordic #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic                 in_vectoring,
  input  logic signed [17:0]   in_x0,
  input  logic signed [17:0]   in_y0,
  input  logic signed [17:0]   in_x1,
  input  logic signed [17:0]   in_y1,
  input  logic [15:0]          in_z,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [20:0]   out_x0,
  output logic signed [20:0]   out_y0,
  output logic signed [20:0]   out_x1,
  output logic signed [20:0]   out_y1,
  output logic [15:0]          out_z
);

  localparam int STAGES = 14;
  localparam int DEPTH = STAGES + 3;

  function automatic logic [15:0] atan_step(input int i);
    case (i)
      0:       atan_step = 16'd8192;
      1:       atan_step = 16'd4836;
      2:       atan_step = 16'd2555;
      3:       atan_step = 16'd1297;
      4:       atan_step = 16'd651;
      5:       atan_step = 16'd326;
      6:       atan_step = 16'd163;
      7:       atan_step = 16'd81;
      8:       atan_step = 16'd41;
      9:       atan_step = 16'd20;
      10:      atan_step = 16'd10;
      11:      atan_step = 16'd5;
      12:      atan_step = 16'd3;
      default: atan_step = 16'd1;
    endcase
  endfunction

  // Control pipeline
  logic                 valid [DEPTH];
  logic                 vectoring [DEPTH];
  logic [TAG_WIDTH-1:0] tag [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < DEPTH; k++)
        valid[k] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
      for (int k = 1; k < DEPTH; k++)
        valid[k] <= valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    vectoring[0] <= in_vectoring;
    tag[0] <= in_tag;
    for (int k = 1; k < DEPTH; k++) begin
      vectoring[k] <= vectoring[k-1];
      tag[k] <= tag[k-1];
    end
  end

  // Data path, index 0 is the start stage
  logic signed [20:0] x0 [STAGES+1];
  logic signed [20:0] y0 [STAGES+1];
  logic signed [20:0] x1 [STAGES+1];
  logic signed [20:0] y1 [STAGES+1];
  logic [15:0]        z  [STAGES+1];

  // Fold the input into the right half plane
  logic negate;

  assign negate = in_vectoring ? in_x0[17] : (in_z[15] ^ in_z[14]);

  always_ff @(posedge clk) begin
    if (negate) begin
      x0[0] <= -21'(in_x0);
      y0[0] <= -21'(in_y0);
      x1[0] <= -21'(in_x1);
      y1[0] <= -21'(in_y1);
    end else begin
      x0[0] <= 21'(in_x0);
      y0[0] <= 21'(in_y0);
      x1[0] <= 21'(in_x1);
      y1[0] <= 21'(in_y1);
    end
    if (in_vectoring)
      z[0] <= negate ? 16'h8000 : 16'h0000;
    else
      z[0] <= {in_z[15] ^ negate, in_z[14:0]};
  end

  // Iterations
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [20:0] x0_next;
    logic signed [20:0] y0_next;
    logic signed [20:0] x1_next;
    logic signed [20:0] y1_next;
    logic [15:0]        z_next;

    // Form both directions and select with the sign once the adds are done, so the direction
    // does not wait for its fanout before the carry chains. Keep stops synthesis from sharing
    // each pair back into one adder behind the select.
    (* keep *) logic signed [20:0] x0_plus;
    (* keep *) logic signed [20:0] x0_minus;
    (* keep *) logic signed [20:0] y0_plus;
    (* keep *) logic signed [20:0] y0_minus;
    (* keep *) logic signed [20:0] x1_plus;
    (* keep *) logic signed [20:0] x1_minus;
    (* keep *) logic signed [20:0] y1_plus;
    (* keep *) logic signed [20:0] y1_minus;
    (* keep *) logic [15:0]        z_plus;
    (* keep *) logic [15:0]        z_minus;
    logic                          plus;

    assign x0_plus = x0[stage] + (y0[stage] >>> stage);
    assign x0_minus = x0[stage] - (y0[stage] >>> stage);
    assign y0_plus = y0[stage] - (x0[stage] >>> stage);
    assign y0_minus = y0[stage] + (x0[stage] >>> stage);
    assign x1_plus = x1[stage] + (y1[stage] >>> stage);
    assign x1_minus = x1[stage] - (y1[stage] >>> stage);
    assign y1_plus = y1[stage] - (x1[stage] >>> stage);
    assign y1_minus = y1[stage] + (x1[stage] >>> stage);
    assign z_plus = z[stage] + atan_step(stage);
    assign z_minus = z[stage] - atan_step(stage);

    // Select the direction
    assign plus = vectoring[stage] ? !y0[stage][20] : z[stage][15];
    assign x0_next = plus ? x0_plus : x0_minus;
    assign y0_next = plus ? y0_plus : y0_minus;
    assign x1_next = plus ? x1_plus : x1_minus;
    assign y1_next = plus ? y1_plus : y1_minus;
    assign z_next = plus ? z_plus : z_minus;

    always_ff @(posedge clk) begin
      x0[stage + 1] <= x0_next;
      y0[stage + 1] <= y0_next;
      x1[stage + 1] <= x1_next;
      y1[stage + 1] <= y1_next;
      z[stage + 1] <= z_next;
    end
  end

  // Gain correction over two stages, 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1.
  // The first stage reduces the seven terms and the rounding constant to a sum and a carry word.
  // Negative terms enter inverted, so the constant is 32768 + 3.
  function automatic logic [73:0] carry_save(input logic [36:0] x, input logic [36:0] y, input logic [36:0] z);
    carry_save = {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  function automatic logic [73:0] gain_terms(input logic signed [20:0] value);
    logic [36:0] wide;
    logic [73:0] first;
    logic [73:0] second;
    logic [73:0] third;
    logic [73:0] fourth;
    logic [73:0] fifth;

    wide = 37'(value);
    first = carry_save(wide << 15, wide << 13, ~(wide << 10));
    second = carry_save(~(wide << 7), ~(wide << 4), wide << 2);
    third = carry_save(wide, 37'd32771, first[73:37]);
    fourth = carry_save(first[36:0], second[73:37], second[36:0]);
    fifth = carry_save(third[73:37], third[36:0], fourth[73:37]);
    gain_terms = carry_save(fifth[73:37], fifth[36:0], fourth[36:0]);
  endfunction

  logic [73:0] gain_x0;
  logic [73:0] gain_y0;
  logic [73:0] gain_x1;
  logic [73:0] gain_y1;
  logic [15:0] gain_z;

  always_ff @(posedge clk) begin
    gain_x0 <= gain_terms(x0[STAGES]);
    gain_y0 <= gain_terms(y0[STAGES]);
    gain_x1 <= gain_terms(x1[STAGES]);
    gain_y1 <= gain_terms(y1[STAGES]);
    gain_z <= z[STAGES];
  end

  // Round and drop the fraction
  logic [36:0] sum_x0;
  logic [36:0] sum_y0;
  logic [36:0] sum_x1;
  logic [36:0] sum_y1;

  assign sum_x0 = gain_x0[73:37] + gain_x0[36:0];
  assign sum_y0 = gain_y0[73:37] + gain_y0[36:0];
  assign sum_x1 = gain_x1[73:37] + gain_x1[36:0];
  assign sum_y1 = gain_y1[73:37] + gain_y1[36:0];

  always_ff @(posedge clk) begin
    out_x0 <= sum_x0[36:16];
    out_y0 <= sum_y0[36:16];
    out_x1 <= sum_x1[36:16];
    out_y1 <= sum_y1[36:16];
    out_z <= gain_z;
  end

  assign out_valid = valid[DEPTH-1];
  assign out_tag = tag[DEPTH-1];

endmodule
