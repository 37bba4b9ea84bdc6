// Angle compression of one bin

module che_compress (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [127:0]       row0,
  input  logic [127:0]       row1,
  output logic               request,
  output logic [4:0]         request_op,
  output logic               request_vectoring,
  output logic signed [17:0] request_x0,
  output logic signed [17:0] request_y0,
  output logic signed [17:0] request_x1,
  output logic signed [17:0] request_y1,
  output logic [15:0]        request_z,
  input  logic               grant,
  input  logic               result_valid,
  input  logic [4:0]         result_op,
  input  logic signed [17:0] result_x0,
  input  logic signed [17:0] result_y0,
  input  logic signed [17:0] result_x1,
  input  logic signed [17:0] result_y1,
  input  logic [15:0]        result_z,
  output logic               running,
  output logic               finished,
  output logic [49:0]        angles
);

  localparam logic [4:0] PROGRAM_LENGTH = 5'd18;

  // Working values, x1 and x2 start as the conjugated rows 0 and 1
  logic signed [17:0] x1_re [4];
  logic signed [17:0] x1_im [4];
  logic signed [17:0] x2_re [4];
  logic signed [17:0] x2_im [4];
  logic signed [17:0] m [4];
  logic signed [17:0] n;
  logic signed [17:0] n1;
  logic signed [17:0] n2;
  logic signed [17:0] n3;
  logic [15:0]        t1;
  logic [15:0]        t2;
  logic [15:0]        a [3];
  logic [15:0]        b1;
  logic [15:0]        b2;
  logic [15:0]        psi21;
  logic [15:0]        psi31;
  logic [15:0]        psi41;
  logic [15:0]        psi32;
  logic [15:0]        psi42;
  logic [15:0]        rotation [3];
  logic [15:0]        psi21_negated;
  logic [15:0]        psi31_negated;
  logic [15:0]        psi41_negated;

  // Program counters, results return in issue order
  logic [4:0] issued;
  logic [4:0] completed;
  logic       running_next;
  logic [4:0] issued_next;
  logic [4:0] completed_next;
  logic       angles_pending;

  always_comb begin
    running_next = running;
    issued_next = issued + 5'(grant);
    completed_next = completed + 5'(result_valid);
    if (angles_pending)
      running_next = 1'b0;
    if (start) begin
      running_next = 1'b1;
      issued_next = 5'd0;
      completed_next = 5'd0;
    end
    if (rst) begin
      running_next = 1'b0;
      issued_next = 5'd0;
      completed_next = 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    running <= running_next;
    issued <= issued_next;
    completed <= completed_next;
    if (rst) begin
      angles_pending <= 1'b0;
      finished <= 1'b0;
    end else begin
      angles_pending <= !start && result_valid && completed == PROGRAM_LENGTH - 5'd1;
      finished <= angles_pending;
    end
  end

  // Wait for the last op that the next one reads
  function automatic logic [4:0] needed(input logic [4:0] op);
    case (op)
      5'd4:          needed = 5'd2;
      5'd5, 5'd6:    needed = 5'd3;
      5'd7:          needed = 5'd4;
      5'd8:          needed = 5'd5;
      5'd9:          needed = 5'd7;
      5'd10:         needed = 5'd9;
      5'd11, 5'd12:  needed = 5'd10;
      5'd13, 5'd14:  needed = 5'd12;
      5'd15:         needed = 5'd14;
      5'd16:         needed = 5'd15;
      5'd17:         needed = 5'd17;
      default:       needed = 5'd0;
    endcase
  endfunction

  // Register the request from the next counts, so the arbiter starts from flops. Both outcomes of
  // the grant are prepared to keep the arbiter out of the request logic.
  logic [4:0] issued_base;
  logic       ready_granted;
  logic       ready_held;

  assign issued_base = start ? 5'd0 : issued;
  assign ready_granted = running_next && issued_base + 5'd1 < PROGRAM_LENGTH
                         && completed_next >= needed(issued_base + 5'd1);
  assign ready_held = running_next && issued_base < PROGRAM_LENGTH && completed_next >= needed(issued_base);

  always_ff @(posedge clk) begin
    if (rst)
      request <= 1'b0;
    else if (grant && !start)
      request <= ready_granted;
    else
      request <= ready_held;
  end

  assign request_op = issued;

  // Select the operands
  always_comb begin
    request_vectoring = 1'b1;
    request_x0 = 18'sd0;
    request_y0 = 18'sd0;
    request_x1 = 18'sd0;
    request_y1 = 18'sd0;
    request_z = 16'd0;
    case (issued)
      5'd0: begin
        request_x0 = x1_re[0];
        request_y0 = x1_im[0];
      end
      5'd1: begin
        request_x0 = x1_re[1];
        request_y0 = x1_im[1];
      end
      5'd2: begin
        request_x0 = x1_re[3];
        request_y0 = x1_im[3];
      end
      5'd3: begin
        request_x0 = x1_re[2];
        request_y0 = x1_im[2];
      end
      5'd4: begin
        request_x0 = m[0];
        request_y0 = m[1];
      end
      5'd5, 5'd6, 5'd7: begin
        request_vectoring = 1'b0;
        request_x0 = x2_re[2'(issued - 5'd5)];
        request_y0 = x2_im[2'(issued - 5'd5)];
        request_z = rotation[2'(issued - 5'd5)];
      end
      5'd8: begin
        request_x0 = n;
        request_y0 = m[2];
      end
      5'd9: begin
        request_vectoring = 1'b0;
        request_x0 = x2_re[0];
        request_y0 = x2_re[1];
        request_x1 = x2_im[0];
        request_y1 = x2_im[1];
        request_z = psi21_negated;
      end
      5'd10: begin
        request_x0 = n;
        request_y0 = m[3];
      end
      5'd11: begin
        request_vectoring = 1'b0;
        request_x0 = x2_re[0];
        request_y0 = x2_re[2];
        request_x1 = x2_im[0];
        request_y1 = x2_im[2];
        request_z = psi31_negated;
      end
      5'd12: begin
        request_x0 = x2_re[1];
        request_y0 = x2_im[1];
      end
      5'd13: begin
        request_vectoring = 1'b0;
        request_x0 = x2_re[0];
        request_y0 = x2_re[3];
        request_x1 = x2_im[0];
        request_y1 = x2_im[3];
        request_z = psi41_negated;
      end
      5'd14: begin
        request_x0 = x2_re[2];
        request_y0 = x2_im[2];
      end
      5'd15: begin
        request_x0 = x2_re[3];
        request_y0 = x2_im[3];
      end
      5'd16: begin
        request_x0 = n1;
        request_y0 = n2;
      end
      default: begin
        request_x0 = n;
        request_y0 = n3;
      end
    endcase
  end

  // Store the results
  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 4; k++) begin
        x1_re[k] <= 18'(signed'(row0[32 * k +: 16]));
        x1_im[k] <= -18'(signed'(row0[32 * k + 16 +: 16]));
        x2_re[k] <= 18'(signed'(row1[32 * k +: 16]));
        x2_im[k] <= -18'(signed'(row1[32 * k + 16 +: 16]));
      end
    end else if (result_valid) begin
      case (result_op)
        5'd0: begin
          m[0] <= result_x0;
          a[0] <= result_z;
        end
        5'd1: begin
          m[1] <= result_x0;
          a[1] <= result_z;
        end
        5'd2: begin
          m[3] <= result_x0;
          t1 <= result_z;
          rotation[0] <= result_z - a[0];
          rotation[1] <= result_z - a[1];
        end
        5'd3: begin
          m[2] <= result_x0;
          a[2] <= result_z;
          rotation[2] <= t1 - result_z;
        end
        5'd4: begin
          n <= result_x0;
          psi21 <= result_z;
          psi21_negated <= 16'd0 - result_z;
        end
        5'd5, 5'd6, 5'd7: begin
          x2_re[2'(result_op - 5'd5)] <= result_x0;
          x2_im[2'(result_op - 5'd5)] <= result_y0;
        end
        5'd8: begin
          n <= result_x0;
          psi31 <= result_z;
          psi31_negated <= 16'd0 - result_z;
        end
        5'd9: begin
          x2_re[0] <= result_x0;
          x2_im[0] <= result_x1;
          x2_re[1] <= result_y0;
          x2_im[1] <= result_y1;
        end
        5'd10: begin
          psi41 <= result_z;
          psi41_negated <= 16'd0 - result_z;
        end
        5'd11: begin
          x2_re[0] <= result_x0;
          x2_im[0] <= result_x1;
          x2_re[2] <= result_y0;
          x2_im[2] <= result_y1;
        end
        5'd12: begin
          n1 <= result_x0;
          b1 <= result_z;
        end
        5'd13: begin
          x2_re[0] <= result_x0;
          x2_im[0] <= result_x1;
          x2_re[3] <= result_y0;
          x2_im[3] <= result_y1;
        end
        5'd14: begin
          n2 <= result_x0;
          b2 <= result_z;
        end
        5'd15: begin
          n3 <= result_x0;
          t2 <= result_z;
        end
        5'd16: begin
          n <= result_x0;
          psi32 <= result_z;
        end
        default: begin
          psi42 <= result_z;
        end
      endcase
    end
  end

  // Quantize the angles in the cycle after the last result. The unit stays running until then,
  // so the next bin cannot start before the word leaves.
  logic [15:0] phi11;
  logic [15:0] phi21;
  logic [15:0] phi31;
  logic [15:0] phi22;
  logic [15:0] phi32;

  assign phi11 = a[0] - t1;
  assign phi21 = a[1] - t1;
  assign phi31 = a[2] - t1;
  assign phi22 = b1 - t2;
  assign phi32 = b2 - t2;

  // A psi just below zero comes from a zero element and reads as code 0
  function automatic logic [3:0] psi_code(input logic [15:0] z);
    if (z[15])
      psi_code = 4'd0;
    else if (z[14])
      psi_code = 4'd15;
    else
      psi_code = z[13:10];
  endfunction

  always_ff @(posedge clk) begin
    if (angles_pending)
      angles <= {psi_code(psi42), psi_code(psi32), psi_code(psi41), psi_code(psi31), psi_code(psi21),
                 phi32[15:10], phi22[15:10], phi31[15:10], phi21[15:10], phi11[15:10]};
  end

endmodule
