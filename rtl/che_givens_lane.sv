// Givens rotation lane for one row pair

module che_givens_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               word_load,
  input  logic [1:0]         word_index,
  input  logic [63:0]        word_data,
  input  logic [1:0]         dot_column,
  output logic [31:0]        dot_a,
  output logic [31:0]        dot_b,
  input  logic               dot_load,
  input  logic signed [17:0] dot_x,
  input  logic signed [17:0] dot_y,
  input  logic signed [17:0] dot_d,
  output logic               request,
  output logic [1:0]         request_class,
  output logic [2:0]         request_op,
  output logic               request_vectoring,
  output logic signed [17:0] request_x0,
  output logic signed [17:0] request_y0,
  output logic signed [17:0] request_x1,
  output logic signed [17:0] request_y1,
  output logic [15:0]        request_z,
  input  logic               grant,
  input  logic               result_valid,
  input  logic [2:0]         result_op,
  input  logic signed [20:0] result_x0,
  input  logic signed [20:0] result_y0,
  input  logic signed [20:0] result_x1,
  input  logic signed [20:0] result_y1,
  input  logic [15:0]        result_z,
  output logic               finished,
  output logic               saturated,
  input  logic [1:0]         write_index,
  output logic [63:0]        write_data,
  output logic [127:0]       row
);

  localparam logic [2:0] OP_VECTOR_GAMMA = 3'd0;
  localparam logic [2:0] OP_VECTOR_ENERGY = 3'd1;
  localparam logic [2:0] OP_PHASE_LOW = 3'd2;
  localparam logic [2:0] OP_PHASE_HIGH = 3'd3;

  function automatic logic signed [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767)
      sat16 = 16'sh7fff;
    else if (value < -21'sd32768)
      sat16 = -16'sh8000;
    else
      sat16 = value[15:0];
  endfunction

  // Row p entries in a, row q entries in b (b holds 18-bit values between the phase and Givens rotations)
  logic signed [15:0] a_re [4];
  logic signed [15:0] a_im [4];
  logic signed [17:0] b_re [4];
  logic signed [17:0] b_im [4];

  logic signed [17:0] gamma_x;
  logic signed [17:0] gamma_y;
  logic signed [17:0] energy_diff;
  logic signed [17:0] magnitude;
  logic [15:0]        phi;
  logic [15:0]        theta_negated;

  // Issue and result counters, ops run in program order
  logic       loaded;
  logic [3:0] issued;
  logic [3:0] completed;
  logic       loaded_next;
  logic [3:0] issued_next;
  logic [3:0] completed_next;

  always_comb begin
    loaded_next = loaded || dot_load;
    issued_next = issued + 4'(grant);
    completed_next = completed + 4'(result_valid);
    if (rst || clear) begin
      loaded_next = 1'b0;
      issued_next = 4'd0;
      completed_next = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    loaded <= loaded_next;
    issued <= issued_next;
    completed <= completed_next;
  end

  // Register the request from the next counts, so the arbiter starts from flops. Both outcomes of
  // the grant are prepared to keep the arbiter out of the request logic.
  function automatic logic ready(input logic [3:0] op, input logic [3:0] done_count, input logic have_dot);
    case (op)
      4'd0:               ready = have_dot;
      4'd1, 4'd2, 4'd3:   ready = done_count >= 4'd1;
      4'd4, 4'd5:         ready = done_count >= 4'd3;
      4'd6, 4'd7:         ready = done_count >= 4'd4;
      default:            ready = 1'b0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst || clear)
      request <= 1'b0;
    else if (grant)
      request <= ready(issued + 4'd1, completed_next, loaded_next);
    else
      request <= ready(issued, completed_next, loaded_next);
  end

  always_ff @(posedge clk) begin
    case (issued_next)
      4'd0:             request_class <= 2'd0;
      4'd1, 4'd2, 4'd3: request_class <= 2'd1;
      default:          request_class <= 2'd2;
    endcase
  end

  assign request_op = issued[2:0];
  assign finished = completed == 4'd8;

  // Select the operands
  logic [1:0] column;

  assign column = issued[1:0];

  always_comb begin
    request_vectoring = 1'b0;
    request_x0 = 18'sd0;
    request_y0 = 18'sd0;
    request_x1 = 18'sd0;
    request_y1 = 18'sd0;
    request_z = 16'd0;
    case (issued[2:0])
      OP_VECTOR_GAMMA: begin
        request_vectoring = 1'b1;
        request_x0 = gamma_x;
        request_y0 = gamma_y;
      end
      OP_VECTOR_ENERGY: begin
        request_vectoring = 1'b1;
        request_x0 = energy_diff;
        request_y0 = {magnitude[16:0], 1'b0};
      end
      OP_PHASE_LOW: begin
        request_x0 = b_re[0];
        request_y0 = b_im[0];
        request_x1 = b_re[1];
        request_y1 = b_im[1];
        request_z = phi;
      end
      OP_PHASE_HIGH: begin
        request_x0 = b_re[2];
        request_y0 = b_im[2];
        request_x1 = b_re[3];
        request_y1 = b_im[3];
        request_z = phi;
      end
      default: begin
        request_x0 = 18'(a_re[column]);
        request_y0 = b_re[column];
        request_x1 = 18'(a_im[column]);
        request_y1 = b_im[column];
        request_z = theta_negated;
      end
    endcase
  end

  // Load the row words
  always_ff @(posedge clk) begin
    if (word_load) begin
      for (int half = 0; half < 2; half++) begin
        if (word_index[0]) begin
          b_re[2 * word_index[1] + half] <= 18'(signed'(word_data[32 * half +: 16]));
          b_im[2 * word_index[1] + half] <= 18'(signed'(word_data[32 * half + 16 +: 16]));
        end else begin
          a_re[2 * word_index[1] + half] <= word_data[32 * half +: 16];
          a_im[2 * word_index[1] + half] <= word_data[32 * half + 16 +: 16];
        end
      end
    end else if (result_valid && result_op[2]) begin
      a_re[result_op[1:0]] <= sat16(result_x0);
      a_im[result_op[1:0]] <= sat16(result_x1);
      b_re[result_op[1:0]] <= 18'(sat16(result_y0));
      b_im[result_op[1:0]] <= 18'(sat16(result_y1));
    end else if (result_valid && result_op == OP_PHASE_LOW) begin
      b_re[0] <= result_x0[17:0];
      b_im[0] <= result_y0[17:0];
      b_re[1] <= result_x1[17:0];
      b_im[1] <= result_y1[17:0];
    end else if (result_valid && result_op == OP_PHASE_HIGH) begin
      b_re[2] <= result_x0[17:0];
      b_im[2] <= result_y0[17:0];
      b_re[3] <= result_x1[17:0];
      b_im[3] <= result_y1[17:0];
    end
  end

  // Keep the dot products and the angles
  always_ff @(posedge clk) begin
    if (dot_load) begin
      gamma_x <= dot_x;
      gamma_y <= dot_y;
      energy_diff <= dot_d;
    end
    if (result_valid && result_op == OP_VECTOR_GAMMA) begin
      magnitude <= result_x0[17:0];
      phi <= result_z;
    end
    // A vectoring of (x, 0) can end just below zero, which reads as 0. Theta is kept negated
    // for the Givens rotations.
    if (result_valid && result_op == OP_VECTOR_ENERGY)
      theta_negated <= (result_z[15:14] == 2'b11) ? 16'd0 : 16'd0 - {1'b0, result_z[15:1]};
  end

  // Flag clipping in the write-back
  always_comb begin
    saturated = 1'b0;
    if (result_valid && result_op[2]) begin
      if (result_x0 != 21'(sat16(result_x0)))
        saturated = 1'b1;
      if (result_x1 != 21'(sat16(result_x1)))
        saturated = 1'b1;
      if (result_y0 != 21'(sat16(result_y0)))
        saturated = 1'b1;
      if (result_y1 != 21'(sat16(result_y1)))
        saturated = 1'b1;
    end
  end

  // Dot product operands
  assign dot_a = {a_im[dot_column], a_re[dot_column]};
  assign dot_b = {b_im[dot_column][15:0], b_re[dot_column][15:0]};

  // Row p after the last Givens rotation
  for (genvar entry = 0; entry < 4; entry++) begin : g_row
    assign row[32 * entry +: 32] = {a_im[entry], a_re[entry]};
  end

  // Write-back words, row q after row p
  logic [1:0] write_column;

  assign write_column = {write_index[0], 1'b0};

  always_comb begin
    if (write_index[1])
      write_data = {b_im[write_column + 2'd1][15:0], b_re[write_column + 2'd1][15:0],
                    b_im[write_column][15:0], b_re[write_column][15:0]};
    else
      write_data = {a_im[write_column + 2'd1], a_re[write_column + 2'd1],
                    a_im[write_column], a_re[write_column]};
  end

endmodule
