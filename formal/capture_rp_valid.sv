// Induction helpers for the rp_valid mutant

module capture_rp_valid (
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

  capture_miter u_miter (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .smp_data     (smp_data),
    .smp_cef_start(smp_cef_start),
    .idle         (idle),
    .parity_invert(parity_invert),
    .replay_start (replay_start),
    .replay_chain (replay_chain),
    .replay_check (replay_check)
  );

  // Gather the registers that the two copies must hold equal
  logic [250:0] reference_state;
  logic [250:0] mutant_state;

  assign reference_state = {
    u_miter.u_reference.sample_q, u_miter.u_reference.strobe_q,
    u_miter.u_reference.capturing, u_miter.u_reference.write_count,
    u_miter.u_reference.reading, u_miter.u_reference.read_count,
    u_miter.u_reference.read_chain, u_miter.u_reference.read_check,
    u_miter.u_reference.port_ce, u_miter.u_reference.port_we,
    u_miter.u_reference.port_addr, u_miter.u_reference.port_last_write,
    u_miter.u_reference.port_read, u_miter.u_reference.port_last,
    u_miter.u_reference.port_phase, u_miter.u_reference.capture_done,
    u_miter.u_reference.sram_valid, u_miter.u_reference.sram_last,
    u_miter.u_reference.sram_phase, u_miter.u_reference.word_valid,
    u_miter.u_reference.word_last, u_miter.u_reference.word_phase,
    u_miter.u_reference.word_select, u_miter.u_reference.rp_last,
    u_miter.u_reference.rp_chips, u_miter.u_reference.parity_errors
  };
  assign mutant_state = {
    u_miter.u_mutant.sample_q, u_miter.u_mutant.strobe_q,
    u_miter.u_mutant.capturing, u_miter.u_mutant.write_count,
    u_miter.u_mutant.reading, u_miter.u_mutant.read_count,
    u_miter.u_mutant.read_chain, u_miter.u_mutant.read_check,
    u_miter.u_mutant.port_ce, u_miter.u_mutant.port_we,
    u_miter.u_mutant.port_addr, u_miter.u_mutant.port_last_write,
    u_miter.u_mutant.port_read, u_miter.u_mutant.port_last,
    u_miter.u_mutant.port_phase, u_miter.u_mutant.capture_done,
    u_miter.u_mutant.sram_valid, u_miter.u_mutant.sram_last,
    u_miter.u_mutant.sram_phase, u_miter.u_mutant.word_valid,
    u_miter.u_mutant.word_last, u_miter.u_mutant.word_phase,
    u_miter.u_mutant.word_select, u_miter.u_mutant.rp_last,
    u_miter.u_mutant.rp_chips, u_miter.u_mutant.parity_errors
  };

  always_comb begin
    // Hold the registers equal, except the mutant's extra rp_valid while the
    // correlator's bank reset is high
    assert (mutant_state == reference_state);
    assert (u_miter.u_mutant.rp_valid == (u_miter.u_reference.rp_valid || u_miter.bank_rst));

    // Every register of both copies is zero in the cycle after a reset
    if (u_miter.bank_rst) begin
      assert (reference_state == '0);
      assert (!u_miter.u_reference.rp_valid);
      for (int c = 0; c < 4; c++) begin
        assert (u_miter.u_reference.word_q[c] == '0 && u_miter.u_mutant.word_q[c] == '0);
        assert (u_miter.u_reference.port_wdata[c] == '0 && u_miter.u_mutant.port_wdata[c] == '0);
      end
    end

    // Let the read words and write words differ only where nothing uses them.
    // The mutant's extra gated edge loads both.
    for (int c = 0; c < 4; c++) begin
      if (u_miter.u_mutant.word_q[c] != u_miter.u_reference.word_q[c])
        assert (!u_miter.u_reference.word_select[c]);
      if (u_miter.u_mutant.port_wdata[c] != u_miter.u_reference.port_wdata[c])
        assert (!u_miter.u_reference.port_ce[c]);
    end
  end

endmodule
