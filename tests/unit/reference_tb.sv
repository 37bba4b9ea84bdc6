// Reference chip order testbench

module reference_tb;

  // First 16 chips of IEEE 802.11ad's Ga128 and Gb128 in transmit order, typed
  // in from the standard's tables with 1 for +1 and chip 0 leftmost
  // (Ga128 = + + - - - - - - - + - + + - - +, Gb128 = - - + + + + + + + - + - - + + -)
  localparam logic [15:0] GA_FIRST = 16'b1100000001011001;
  localparam logic [15:0] GB_FIRST = 16'b0011111110100110;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       advance = 1'b0;
  logic [5:0] chips;
  logic       sign [1152];
  logic       window [1152];
  int         errors = 0;
  int         checked = 0;

  che_reference dut (
    .clk(clk), .rst(rst), .clear(1'b0), .advance(advance), .stream(2'd0), .chips(chips)
  );

  always #5 clk = ~clk;

  // Compare 16 chips with the expected sign bits
  // The generator's sign bit is 1 for -1, so a negated segment has a sign bit
  // of 1 wherever the typed-in sequence has a 1.
  task automatic check(input string label, input int start, input logic [15:0] expected);
    for (int n = 0; n < 16; n++) begin
      checked++;
      if (!window[start + n] || sign[start + n] !== expected[15 - n]) begin
        errors++;
        $display("FAIL %s chip %0d: sign %b window %b, expected sign %b", label, n,
                 sign[start + n], window[start + n], expected[15 - n]);
      end
    end
  endtask

  initial begin
    // Inputs change on the falling edge, away from the generator's rising edge
    repeat (2) @(negedge clk);
    rst = 1'b0;
    advance = 1'b1;
    // Word w holds chips 3w to 3w + 2 of block 0, sampled before the edge that
    // steps to word w + 1
    for (int w = 0; w < 384; w++) begin
      for (int k = 0; k < 3; k++) begin
        sign[3 * w + k] = chips[2 * k + 1];
        window[3 * w + k] = chips[2 * k];
      end
      @(negedge clk);
    end
    // Check stream 0 in block 0, which sends -Gb, -Ga and +Gb in segments 1 to 3
    check("segment 1, -Gb128", 128, GB_FIRST);
    check("segment 2, -Ga128", 256, GA_FIRST);
    check("segment 3, +Gb128", 384, ~GB_FIRST);
    if (errors == 0) $display("reference_tb PASS: %0d chips in the standard's order", checked);
    else $display("reference_tb FAIL: %0d of %0d chips differ from the standard's order", errors, checked);
    $finish;
  end

endmodule
