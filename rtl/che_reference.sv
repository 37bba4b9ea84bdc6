// Correlator reference chips

module che_reference (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  input  logic       advance,
  input  logic [1:0] stream,
  output logic [5:0] chips
);

  // List the delays D_1 to D_7
  function automatic int golay_delay(input int i);
    case (i)
      0: return 1;
      1: return 8;
      2: return 2;
      3: return 4;
      4: return 16;
      5: return 32;
      default: return 64;
    endcase
  endfunction

  // Mark the weights of +1 among W_1 to W_7, bit i for W_(i+1)
  function automatic logic [6:0] plus_weights(input logic [1:0] t);
    case (t)
      2'd0: return 7'b0010000;
      2'd1: return 7'b0010001;
      2'd2: return 7'b0010010;
      default: return 7'b0010100;
    endcase
  endfunction

  // Build Ga and Gb sign bits of one stream, 1 for -1
  // The two halves of each step never overlap, so the recursion is carried out
  // on sign bits and a mask of the positions filled so far. The sequences are
  // sent in reverse order, chip n of Ga being a_7(127 - n), as in IEEE 802.11ad.
  function automatic logic [255:0] golay_pair(input logic [1:0] t);
    logic [127:0] filled;
    logic [127:0] a;
    logic [127:0] b;
    logic [127:0] ga;
    logic [127:0] gb;
    logic [127:0] weighted;
    logic [6:0]   plus;
    plus = plus_weights(t);
    filled = 128'd1;
    a = '0;
    b = '0;
    for (int i = 0; i < 7; i++) begin
      weighted = plus[i] ? a : (a ^ filled);
      a = weighted | (b << golay_delay(i));
      b = weighted | ((~b & filled) << golay_delay(i));
      filled = filled | (filled << golay_delay(i));
    end
    for (int n = 0; n < 128; n++) begin
      ga[n] = a[127 - n];
      gb[n] = b[127 - n];
    end
    return {gb, ga};
  endfunction

  localparam logic [1023:0] GOLAY = {golay_pair(2'd3), golay_pair(2'd2), golay_pair(2'd1), golay_pair(2'd0)};

  // Position of each chip of the next word
  logic [2:0] block;
  logic [8:0] word;
  logic [3:0] segment [3];
  logic [6:0] index [3];

  always_ff @(posedge clk) begin
    if (rst | clear | (advance & (word == 9'd383))) begin
      for (int k = 0; k < 3; k++) begin
        segment[k] <= '0;
        index[k] <= 7'(k);
      end
    end else if (advance) begin
      for (int k = 0; k < 3; k++) begin
        // Step three chips, carrying from the index into the segment
        {segment[k], index[k]} <= {segment[k], index[k]} + 11'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      block <= '0;
      word <= '0;
    end else if (advance & (block != 3'd4)) begin
      if (word == 9'd383) begin
        block <= block + 3'd1;
        word <= '0;
      end else begin
        word <= word + 9'd1;
      end
    end
  end

  // Look up the reference chips
  // A chip is zero in the first and last 64 chips of a block and after the
  // fourth block.
  logic       flip_block;
  logic       flip_segment [3];
  logic       in_window [3];
  logic       golay [3];

  assign flip_block = (block[1:0] + 2'd1) == stream;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      golay[k] = GOLAY[{stream, segment[k][0], index[k]}];
      flip_segment[k] = (segment[k] != 4'd3) & (segment[k] != 4'd6);
      in_window[k] = (block != 3'd4) & ((segment[k] != 4'd0) | index[k][6]) & ((segment[k] != 4'd8) | ~index[k][6]);
      chips[2*k + 1] = golay[k] ^ flip_segment[k] ^ flip_block;
      chips[2*k] = in_window[k];
    end
  end

endmodule
