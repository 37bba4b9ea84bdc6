// Givens engine sequencer

module che_givens_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic        busy,
  output logic [1:0]  mem_ce,
  output logic [1:0]  mem_we,
  output logic [7:0]  mem_addr [2],
  output logic [63:0] mem_wdata [2],
  input  logic [63:0] mem_rdata [2],
  output logic        ang_wr_en,
  output logic [5:0]  ang_wr_bin,
  output logic [49:0] ang_wr_angles,
  output logic        sat,
  output logic        done
);

  localparam logic [3:0] LAST_ROUND = 4'd8;
  localparam int LANES = 4;
  localparam int UNITS = LANES + 2;

  typedef enum logic [1:0] {
    IDLE,
    SWEEP,
    DRAIN
  } state_t;

  // Lane l works on pair l[1] of bank l[0]. A bin pair is compressed while the next one is swept.
  state_t     state;
  logic [4:0] bin_pair;
  logic [4:0] compress_pair;
  logic [3:0] round;
  logic [1:0] round_type;
  logic [6:0] step;
  logic       round_start;
  logic       round_end;
  logic       compress_start;
  logic       compress_busy;
  logic [1:0] compress_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bin_pair <= 5'd0;
      compress_pair <= 5'd0;
      round <= 4'd0;
      round_type <= 2'd0;
      step <= 7'd0;
      round_start <= 1'b0;
      compress_start <= 1'b0;
      done <= 1'b0;
    end else begin
      round_start <= 1'b0;
      compress_start <= 1'b0;
      done <= 1'b0;
      if (step != 7'd127)
        step <= step + 7'd1;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SWEEP;
            bin_pair <= 5'd0;
            round <= 4'd0;
            round_type <= 2'd0;
            step <= 7'd0;
            round_start <= 1'b1;
          end
        end
        SWEEP: begin
          if (round_end && round != LAST_ROUND) begin
            round <= round + 4'd1;
            round_type <= (round_type == 2'd2) ? 2'd0 : round_type + 2'd1;
            step <= 7'd0;
            round_start <= 1'b1;
          end
          if (round_end && round == LAST_ROUND && !compress_busy) begin
            compress_start <= 1'b1;
            compress_pair <= bin_pair;
            bin_pair <= bin_pair + 5'd1;
            round <= 4'd0;
            round_type <= 2'd0;
            step <= 7'd0;
            if (bin_pair == 5'd31) begin
              state <= DRAIN;
            end else begin
              round_start <= 1'b1;
            end
          end
        end
        default: begin
          if (compress_done == 2'b11 && !compress_start) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Row pairs of the round
  logic [1:0] row_p [2];
  logic [1:0] row_q [2];

  always_comb begin
    case (round_type)
      2'd0: begin
        row_p[0] = 2'd0;
        row_q[0] = 2'd1;
        row_p[1] = 2'd2;
        row_q[1] = 2'd3;
      end
      2'd1: begin
        row_p[0] = 2'd0;
        row_q[0] = 2'd2;
        row_p[1] = 2'd1;
        row_q[1] = 2'd3;
      end
      default: begin
        row_p[0] = 2'd0;
        row_q[0] = 2'd3;
        row_p[1] = 2'd1;
        row_q[1] = 2'd2;
      end
    endcase
  end

  // Read eight words per bank: per pair row p, row q, then the second column pair
  logic       read_active;
  logic [2:0] read_index;
  logic [1:0] read_row;

  assign read_active = state == SWEEP && step < 7'd8;
  assign read_index = step[2:0];
  assign read_row = read_index[0] ? row_q[read_index[2]] : row_p[read_index[2]];

  // Register the SRAM outputs before use
  logic       read_valid [2];
  logic [2:0] read_tag [2];
  logic [63:0] read_data [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= read_active;
      read_valid[1] <= read_valid[0];
    end
    read_tag[0] <= read_index;
    read_tag[1] <= read_tag[0];
    read_data[0] <= mem_rdata[0];
    read_data[1] <= mem_rdata[1];
  end

  // Write-back per bank: pair 0 then pair 1, row p then row q
  logic [3:0]  write_count [2];
  logic [63:0] lane_write_data [LANES];
  logic [1:0]  lane_write_index [LANES];
  logic [LANES-1:0] lane_finished;
  logic [1:0]  write_go;

  for (genvar bank = 0; bank < 2; bank++) begin : g_write
    logic       pair;
    logic [1:0] row;

    assign pair = write_count[bank][2];
    assign row = write_count[bank][1] ? row_q[pair] : row_p[pair];
    assign write_go[bank] = state == SWEEP && !write_count[bank][3] && lane_finished[{pair, 1'(bank)}];
    assign lane_write_index[bank] = write_count[bank][1:0];
    assign lane_write_index[bank + 2] = write_count[bank][1:0];

    always_ff @(posedge clk) begin
      if (rst || round_start)
        write_count[bank] <= 4'd0;
      else if (write_go[bank])
        write_count[bank] <= write_count[bank] + 4'd1;
    end

    always_comb begin
      mem_ce[bank] = read_active || write_go[bank];
      mem_we[bank] = write_go[bank];
      if (write_go[bank])
        mem_addr[bank] = {bin_pair, row, write_count[bank][0]};
      else
        mem_addr[bank] = {bin_pair, read_row, read_index[1]};
      mem_wdata[bank] = lane_write_data[{pair, 1'(bank)}];
    end
  end

  assign round_end = state == SWEEP && write_count[0][3] && write_count[1][3] && !round_start;

  // Feed the dot-product unit a column every second cycle, lane after lane
  logic       dot_active;
  logic [3:0] dot_index;
  logic [1:0] dot_lane;
  logic [1:0] dot_column;
  logic [31:0] lane_dot_a [LANES];
  logic [31:0] lane_dot_b [LANES];
  logic        dot_out_valid;
  logic [1:0]  dot_out_lane;
  logic signed [17:0] dot_x;
  logic signed [17:0] dot_y;
  logic signed [17:0] dot_d;

  logic [6:0] dot_step;

  assign dot_step = step - 7'd4;
  assign dot_active = state == SWEEP && step >= 7'd4 && step < 7'd36 && !dot_step[0];
  assign dot_index = dot_step[4:1];
  assign dot_lane = dot_index[3:2];
  assign dot_column = dot_index[1:0];

  che_dot_product u_dot (
    .clk      (clk),
    .rst      (rst),
    .in_valid (dot_active),
    .in_first (dot_column == 2'd0),
    .in_last  (dot_column == 2'd3),
    .in_lane  (dot_lane),
    .in_a_re  (lane_dot_a[dot_lane][15:0]),
    .in_a_im  (lane_dot_a[dot_lane][31:16]),
    .in_b_re  (lane_dot_b[dot_lane][15:0]),
    .in_b_im  (lane_dot_b[dot_lane][31:16]),
    .out_valid(dot_out_valid),
    .out_lane (dot_out_lane),
    .out_x    (dot_x),
    .out_y    (dot_y),
    .out_d    (dot_d)
  );

  // CORDIC requests from lanes and compressors
  logic [UNITS-1:0]   unit_request;
  logic [UNITS-1:0]   unit_grant;
  logic [1:0]         unit_class [UNITS];
  logic [4:0]         unit_op [UNITS];
  logic [UNITS-1:0]   unit_vectoring;
  logic signed [17:0] unit_x0 [UNITS];
  logic signed [17:0] unit_y0 [UNITS];
  logic signed [17:0] unit_x1 [UNITS];
  logic signed [17:0] unit_y1 [UNITS];
  logic [15:0]        unit_z [UNITS];

  logic               result_valid;
  logic [7:0]         result_tag;
  logic signed [20:0] result_x0;
  logic signed [20:0] result_y0;
  logic signed [20:0] result_x1;
  logic signed [20:0] result_y1;
  logic [15:0]        result_z;
  logic [UNITS-1:0]   unit_result;
  logic [LANES-1:0]   lane_saturated;
  logic [127:0]       lane_row [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0] op;

    assign unit_op[lane] = {2'b00, op};
    assign unit_result[lane] = result_valid && result_tag[7:5] == 3'(lane);

    che_givens_lane u_lane (
      .clk              (clk),
      .rst              (rst),
      .clear            (round_start),
      .word_load        (read_valid[1] && read_tag[1][2] == lane[1]),
      .word_index       (read_tag[1][1:0]),
      .word_data        (read_data[lane % 2]),
      .dot_column       (dot_column),
      .dot_a            (lane_dot_a[lane]),
      .dot_b            (lane_dot_b[lane]),
      .dot_load         (dot_out_valid && dot_out_lane == 2'(lane)),
      .dot_x            (dot_x),
      .dot_y            (dot_y),
      .dot_d            (dot_d),
      .request          (unit_request[lane]),
      .request_class    (unit_class[lane]),
      .request_op       (op),
      .request_vectoring(unit_vectoring[lane]),
      .request_x0       (unit_x0[lane]),
      .request_y0       (unit_y0[lane]),
      .request_x1       (unit_x1[lane]),
      .request_y1       (unit_y1[lane]),
      .request_z        (unit_z[lane]),
      .grant            (unit_grant[lane]),
      .result_valid     (unit_result[lane]),
      .result_op        (result_tag[2:0]),
      .result_x0        (result_x0),
      .result_y0        (result_y0),
      .result_x1        (result_x1),
      .result_y1        (result_y1),
      .result_z         (result_z),
      .finished         (lane_finished[lane]),
      .saturated        (lane_saturated[lane]),
      .write_index      (lane_write_index[lane]),
      .write_data       (lane_write_data[lane]),
      .row              (lane_row[lane])
    );
  end

  // Compressors take rows 0 and 1 from the lanes of the last round
  logic [49:0] compress_angles [2];
  logic [1:0]  compress_finished;
  logic [1:0]  compress_running;

  for (genvar bank = 0; bank < 2; bank++) begin : g_compress
    logic [127:0] row0;
    logic [127:0] row1;

    assign unit_class[LANES + bank] = 2'd3;
    assign unit_result[LANES + bank] = result_valid && result_tag[7:5] == 3'(LANES + bank);

    assign row0 = lane_row[bank];
    assign row1 = lane_row[bank + 2];

    che_compress u_compress (
      .clk              (clk),
      .rst              (rst),
      .start            (compress_start),
      .row0             (row0),
      .row1             (row1),
      .request          (unit_request[LANES + bank]),
      .request_op       (unit_op[LANES + bank]),
      .request_vectoring(unit_vectoring[LANES + bank]),
      .request_x0       (unit_x0[LANES + bank]),
      .request_y0       (unit_y0[LANES + bank]),
      .request_x1       (unit_x1[LANES + bank]),
      .request_y1       (unit_y1[LANES + bank]),
      .request_z        (unit_z[LANES + bank]),
      .grant            (unit_grant[LANES + bank]),
      .result_valid     (unit_result[LANES + bank]),
      .result_op        (result_tag[4:0]),
      .result_x0        (result_x0[17:0]),
      .result_y0        (result_y0[17:0]),
      .result_x1        (result_x1[17:0]),
      .result_y1        (result_y1[17:0]),
      .result_z         (result_z),
      .running          (compress_running[bank]),
      .finished         (compress_finished[bank]),
      .angles           (compress_angles[bank])
    );
  end

  // Grant the lowest class, then the lowest unit
  logic [UNITS-1:0] class_request [4];
  logic [UNITS-1:0] first_class;

  always_comb begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      for (int unit = 0; unit < UNITS; unit++)
        class_request[class_index][unit] = unit_request[unit] && unit_class[unit] == 2'(class_index);
    end
    if (|class_request[0])
      first_class = class_request[0];
    else if (|class_request[1])
      first_class = class_request[1];
    else if (|class_request[2])
      first_class = class_request[2];
    else
      first_class = class_request[3];
    unit_grant = first_class & ~(first_class - UNITS'(1));
  end

  // Register the granted request through a one-hot AND-OR mux
  logic               issue_valid;
  logic               issue_vectoring;
  logic signed [17:0] issue_x0;
  logic signed [17:0] issue_y0;
  logic signed [17:0] issue_x1;
  logic signed [17:0] issue_y1;
  logic [15:0]        issue_z;
  logic [7:0]         issue_tag;

  always_ff @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= |unit_grant;
  end

  always_ff @(posedge clk) begin
    logic               vectoring;
    logic signed [17:0] x0;
    logic signed [17:0] y0;
    logic signed [17:0] x1;
    logic signed [17:0] y1;
    logic [15:0]        z;
    logic [7:0]         tag;

    vectoring = 1'b0;
    x0 = '0;
    y0 = '0;
    x1 = '0;
    y1 = '0;
    z = '0;
    tag = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      vectoring |= unit_grant[unit] & unit_vectoring[unit];
      x0 |= {18{unit_grant[unit]}} & unit_x0[unit];
      y0 |= {18{unit_grant[unit]}} & unit_y0[unit];
      x1 |= {18{unit_grant[unit]}} & unit_x1[unit];
      y1 |= {18{unit_grant[unit]}} & unit_y1[unit];
      z |= {16{unit_grant[unit]}} & unit_z[unit];
      tag |= {8{unit_grant[unit]}} & {3'(unit), unit_op[unit]};
    end
    issue_vectoring <= vectoring;
    issue_x0 <= x0;
    issue_y0 <= y0;
    issue_x1 <= x1;
    issue_y1 <= y1;
    issue_z <= z;
    issue_tag <= tag;
  end

  che_cordic #(
    .TAG_WIDTH(8)
  ) u_cordic (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (issue_valid),
    .in_vectoring(issue_vectoring),
    .in_x0       (issue_x0),
    .in_y0       (issue_y0),
    .in_x1       (issue_x1),
    .in_y1       (issue_y1),
    .in_z        (issue_z),
    .in_tag      (issue_tag),
    .out_valid   (result_valid),
    .out_tag     (result_tag),
    .out_x0      (result_x0),
    .out_y0      (result_y0),
    .out_x1      (result_x1),
    .out_y1      (result_y1),
    .out_z       (result_z)
  );

  // Angle words
  assign compress_busy = |compress_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      compress_done <= 2'b00;
      ang_wr_en <= 1'b0;
      sat <= 1'b0;
    end else begin
      if (compress_start)
        compress_done <= 2'b00;
      else
        compress_done <= compress_done | compress_finished;
      ang_wr_en <= |compress_finished;
      sat <= |lane_saturated;
    end
    ang_wr_bin <= {compress_pair, compress_finished[1]};
    ang_wr_angles <= compress_finished[1] ? compress_angles[1] : compress_angles[0];
  end

  assign busy = state != IDLE || ang_wr_en || sat || done;

endmodule
