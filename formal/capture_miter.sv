// Capture miter

module capture_miter (
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic [143:0] smp_data,
  input logic         smp_cef_start,
  input logic         idle,
  input logic         parity_invert,
  input logic         replay_start,
  input logic [1:0]   replay_chain,
  input logic         replay_check
);

  logic        reference_frame_start;
  logic        reference_strobe_ignored;
  logic        reference_capture_done;
  logic        reference_rp_valid;
  logic [41:0] reference_rp_chips;
  logic        reference_rp_last;
  logic [1:0]  reference_parity_errors;
  logic        mutant_frame_start;
  logic        mutant_strobe_ignored;
  logic        mutant_capture_done;
  logic        mutant_rp_valid;
  logic [41:0] mutant_rp_chips;
  logic        mutant_rp_last;
  logic [1:0]  mutant_parity_errors;

  che_capture #(
    .TAPS(48)
  ) u_reference (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .smp_data      (smp_data),
    .smp_cef_start (smp_cef_start),
    .idle          (idle),
    .parity_invert (parity_invert),
    .replay_start  (replay_start),
    .replay_chain  (replay_chain),
    .replay_check  (replay_check),
    .frame_start   (reference_frame_start),
    .strobe_ignored(reference_strobe_ignored),
    .capture_done  (reference_capture_done),
    .rp_valid      (reference_rp_valid),
    .rp_chips      (reference_rp_chips),
    .rp_last       (reference_rp_last),
    .parity_errors (reference_parity_errors)
  );

  che_capture_mutant #(
    .TAPS(48)
  ) u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .smp_data      (smp_data),
    .smp_cef_start (smp_cef_start),
    .idle          (idle),
    .parity_invert (parity_invert),
    .replay_start  (replay_start),
    .replay_chain  (replay_chain),
    .replay_check  (replay_check),
    .frame_start   (mutant_frame_start),
    .strobe_ignored(mutant_strobe_ignored),
    .capture_done  (mutant_capture_done),
    .rp_valid      (mutant_rp_valid),
    .rp_chips      (mutant_rp_chips),
    .rp_last       (mutant_rp_last),
    .parity_errors (mutant_parity_errors)
  );

  // Copy the correlator's bank reset, which is the unit reset one cycle later
  logic bank_rst = 1'b0;

  always_ff @(posedge clk)
    bank_rst <= rst;

  // Give both copies the same read words. The capture memories are cut, and
  // the assertions below hold their accesses equal, so equal memories read
  // equal words.
  always_comb begin
    for (int c = 0; c < 4; c++)
      assume (u_mutant.sram_rdata[c] == u_reference.sram_rdata[c]);
  end

  // Compare the memory accesses at each gated edge
  logic       reference_gate;
  logic       mutant_gate;
  logic [3:0] reference_access;
  logic [3:0] mutant_access;

  assign reference_gate = u_reference.u_gate.u_icg.enable_latch;
  assign mutant_gate = u_mutant.u_gate.u_icg.enable_latch;
  assign reference_access = reference_gate ? u_reference.port_ce : 4'd0;
  assign mutant_access = mutant_gate ? u_mutant.port_ce : 4'd0;

  always_comb begin
    if (!clk) begin
      assert (mutant_access == reference_access);
      if (reference_access != 4'd0) begin
        assert (u_mutant.port_we == u_reference.port_we);
        assert (u_mutant.port_addr == u_reference.port_addr);
      end
      for (int c = 0; c < 4; c++) begin
        if (reference_access[c] && u_reference.port_we)
          assert (u_mutant.port_wdata[c] == u_reference.port_wdata[c]);
      end
    end
  end

  // Compare the outputs. The correlator reads rp_valid only after its bank
  // reset has ended.
  always_comb begin
    assert (mutant_frame_start == reference_frame_start);
    assert (mutant_strobe_ignored == reference_strobe_ignored);
    assert (mutant_capture_done == reference_capture_done);
    assert (mutant_rp_chips == reference_rp_chips);
    assert (mutant_rp_last == reference_rp_last);
    assert (mutant_parity_errors == reference_parity_errors);
    if (!bank_rst)
      assert (mutant_rp_valid == reference_rp_valid);
  end

endmodule
