// Strongest tap selection

module che_tap_select #(
  parameter int TAPS = 56
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [127:0] cir_rd_data,
  output logic         cir_rd_en,
  output logic [7:0]   cir_rd_addr,
  output logic [47:0]  taps,
  output logic         done
);

  localparam logic [7:0] LAST_READ = 8'(4 * TAPS - 1);

  // Read tags through the pipeline
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       final_chain;
    logic       last;
    logic [5:0] delay;
  } tag_t;

  tag_t issue_tag;
  tag_t data_tag;
  tag_t product_tag;
  tag_t square_tag;
  tag_t sum_tag;
  logic chain_valid;
  logic power_valid;
  logic power_last;
  logic insert_valid;

  // Unit clock gate
  logic gclk;
  logic active;

  assign active = rst | start | cir_rd_en | issue_tag.valid | data_tag.valid | product_tag.valid | square_tag.valid | sum_tag.valid | chain_valid | power_valid | insert_valid | done;

  che_clock_gate u_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Read every delay of all four chains
  logic [7:0] read_index;

  assign cir_rd_addr = {read_index[1:0], read_index[7:2]};

  always_ff @(posedge gclk) begin
    if (rst) begin
      cir_rd_en <= 1'b0;
      read_index <= '0;
    end else if (start) begin
      cir_rd_en <= 1'b1;
      read_index <= '0;
    end else if (cir_rd_en) begin
      cir_rd_en <= read_index != LAST_READ;
      read_index <= read_index + 8'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      issue_tag <= '0;
    end else begin
      issue_tag.valid <= cir_rd_en;
      issue_tag.first <= read_index[1:0] == 2'd0;
      issue_tag.final_chain <= read_index[1:0] == 2'd3;
      issue_tag.last <= read_index == LAST_READ;
      issue_tag.delay <= read_index[7:2];
    end
  end

  // Register the read data
  logic [127:0] data_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      data_tag <= '0;
      data_q <= '0;
    end else begin
      data_tag <= issue_tag;
      if (issue_tag.valid) begin
        data_q <= cir_rd_data;
      end
    end
  end

  // Square each value in carry-save form
  // The partial products and their reduction to two rows fill one stage, and
  // the add that resolves the rows fills the next.
  logic [30:0] square_sum [8];
  logic [30:0] square_carry [8];
  logic [61:0] square_rows [8];

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      square_rows[v] = square_partial(data_q[16*v +: 16]);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      product_tag <= '0;
    end else begin
      product_tag <= data_tag;
    end
  end

  always_ff @(posedge gclk) begin
    for (int v = 0; v < 8; v++) begin
      if (rst) begin
        square_sum[v] <= '0;
        square_carry[v] <= '0;
      end else begin
        {square_carry[v], square_sum[v]} <= square_rows[v];
      end
    end
  end

  // Resolve each square
  // The rows come short by 2^16, the offset left over from the negative
  // partial products of the sign bit.
  logic [30:0] combined [8];
  logic [30:0] square [8];

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      combined[v] = square_sum[v] + square_carry[v] + 31'h10000;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      square_tag <= '0;
    end else begin
      square_tag <= product_tag;
    end
  end

  always_ff @(posedge gclk) begin
    for (int v = 0; v < 8; v++) begin
      if (rst) begin
        square[v] <= '0;
      end else begin
        square[v] <= combined[v];
      end
    end
  end

  // Reduce the eight squares of one read to carry-save form
  logic [33:0] read_sum;
  logic [33:0] read_carry;
  logic [33:0] sum_level [4];
  logic [33:0] carry_level [4];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      {carry_level[v], sum_level[v]} = compress(34'(square[3*v]), 34'(square[3*v + 1]), 34'(square[3*v + 2]));
    end
    {carry_level[2], sum_level[2]} = compress(sum_level[0], carry_level[0], sum_level[1]);
    {carry_level[3], sum_level[3]} = compress(carry_level[1], 34'(square[6]), 34'(square[7]));
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_tag <= '0;
      read_sum <= '0;
      read_carry <= '0;
    end else begin
      sum_tag <= square_tag;
      {read_carry, read_sum} <= compress4(sum_level[2], carry_level[2], sum_level[3], carry_level[3]);
    end
  end

  // Accumulate the four chains of one delay in carry-save form
  logic [35:0] chain_sum;
  logic [35:0] chain_carry;
  logic [5:0]  chain_delay;
  logic        chain_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      chain_sum <= '0;
      chain_carry <= '0;
      chain_delay <= '0;
      chain_valid <= 1'b0;
      chain_last <= 1'b0;
    end else begin
      if (sum_tag.valid) begin
        if (sum_tag.first) begin
          chain_sum <= 36'(read_sum);
          chain_carry <= 36'(read_carry);
        end else begin
          {chain_carry, chain_sum} <= compress4_wide(chain_sum, chain_carry, 36'(read_sum), 36'(read_carry));
        end
        chain_delay <= sum_tag.delay;
      end
      chain_valid <= sum_tag.valid & sum_tag.final_chain;
      chain_last <= sum_tag.valid & sum_tag.last;
    end
  end

  // Resolve the power of one delay
  logic [35:0] power;
  logic [5:0]  power_delay;

  always_ff @(posedge gclk) begin
    if (rst) begin
      power <= '0;
      power_delay <= '0;
      power_valid <= 1'b0;
      power_last <= 1'b0;
    end else begin
      if (chain_valid) begin
        power <= chain_sum + chain_carry;
        power_delay <= chain_delay;
      end
      power_valid <= chain_valid;
      power_last <= chain_last;
    end
  end

  // Compare with the sorted list
  // An equal power goes behind the entries already held, because delays
  // arrive in rising order and the smaller delay ranks first on a tie.
  logic [35:0] best_power [8];
  logic [5:0]  best_delay [8];
  logic [7:0]  best_valid;
  logic [7:0]  beats;
  logic [7:0]  beats_q;
  logic [35:0] insert_power;
  logic [5:0]  insert_delay;
  logic        insert_last;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beats[i] = ~best_valid[i] | (power > best_power[i]);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      beats_q <= '0;
      insert_power <= '0;
      insert_delay <= '0;
      insert_valid <= 1'b0;
      insert_last <= 1'b0;
    end else begin
      beats_q <= beats;
      insert_power <= power;
      insert_delay <= power_delay;
      insert_valid <= power_valid;
      insert_last <= power_valid & power_last;
    end
  end

  // Insert into the sorted list
  // The insertion lands one cycle after the compare. This is safe because a
  // new power comes at most every fourth cycle.
  always_ff @(posedge gclk) begin
    if (rst | start) begin
      best_valid <= '0;
      for (int i = 0; i < 8; i++) begin
        best_power[i] <= '0;
        best_delay[i] <= '0;
      end
    end else if (insert_valid) begin
      for (int i = 0; i < 8; i++) begin
        if (beats_q[i] & ((i == 0) || !beats_q[(i == 0) ? 0 : i - 1])) begin
          best_valid[i] <= 1'b1;
          best_power[i] <= insert_power;
          best_delay[i] <= insert_delay;
        end else if (beats_q[i]) begin
          best_valid[i] <= best_valid[(i == 0) ? 0 : i - 1];
          best_power[i] <= best_power[(i == 0) ? 0 : i - 1];
          best_delay[i] <= best_delay[(i == 0) ? 0 : i - 1];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      taps[6*i +: 6] = best_delay[i];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= insert_last;
    end
  end

  // Form the partial products of a signed 16-bit square as two rows
  // With x = x_low - 2^15 x[15], x^2 = x_low^2 - 2^16 x[15] x_low + 2^30 x[15].
  // The products x[i] x[j] of x_low^2 are folded to weight i + j + 1, and rows
  // i and i + 8 never overlap, so they share a vector. The negative term is
  // entered as its inverted bits, which leaves the rows 2^16 short modulo 2^31.
  function automatic logic [61:0] square_partial(input logic [15:0] x);
    logic [30:0] row [9];
    logic [61:0] level [6];
    for (int r = 0; r < 9; r++) begin
      row[r] = '0;
    end
    for (int i = 0; i < 15; i++) begin
      row[i % 8][2*i] = x[i];
      for (int j = i + 1; j < 15; j++) begin
        row[i % 8][i + j + 1] = x[i] & x[j];
      end
      row[8][16 + i] = ~(x[i] & x[15]);
    end
    row[7][30] = x[15];
    level[0] = compress31(row[0], row[1], row[2]);
    level[1] = compress31(row[3], row[4], row[5]);
    level[2] = compress31(row[6], row[7], row[8]);
    level[3] = compress31(level[0][30:0], level[0][61:31], level[1][30:0]);
    level[4] = compress31(level[1][61:31], level[2][30:0], level[2][61:31]);
    level[5] = compress31(level[3][30:0], level[3][61:31], level[4][30:0]);
    return compress31(level[5][30:0], level[5][61:31], level[4][61:31]);
  endfunction

  function automatic logic [61:0] compress31(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    logic [30:0] sum;
    logic [30:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Reduce three words to a sum and a carry word
  function automatic logic [67:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] sum;
    logic [33:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Reduce four words to a sum and a carry word
  function automatic logic [67:0] compress4(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c, input logic [33:0] d);
    logic [67:0] first;
    first = compress(a, b, c);
    return compress(first[33:0], first[67:34], d);
  endfunction

  function automatic logic [71:0] compress4_wide(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c, input logic [35:0] d);
    logic [35:0] sum;
    logic [35:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {((sum & carry) | (sum & d) | (carry & d)) << 1, sum ^ carry ^ d};
  endfunction

endmodule
