// Correlator miter for an rp_valid that differs during the bank reset

module correlator_miter #(
  parameter bit EXTRA_ANY_CYCLE = 1'b0
) (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        start,
  input logic        rp_valid,
  input logic        extra_valid,
  input logic [41:0] rp_chips,
  input logic        rp_last,
  input logic        cir_rd_en,
  input logic [7:0]  cir_rd_addr
);

  logic         reference_replay_start;
  logic [1:0]   reference_replay_chain;
  logic         reference_replay_check;
  logic [127:0] reference_cir_rd_data;
  logic         reference_done;
  logic         mutant_replay_start;
  logic [1:0]   mutant_replay_chain;
  logic         mutant_replay_check;
  logic [127:0] mutant_cir_rd_data;
  logic         mutant_done;

  // Let the mutant's extra rp_valid reach the second copy only while the
  // bank reset is high, or in any cycle for the bad case. The inputs are
  // gated rather than assumed, so that signal correspondence can merge the
  // two copies' banks.
  logic bank_rst;

  assign bank_rst = u_reference.g_bank[0].bank_rst;

  // Hold start and the read enable low in the first cycle after a reset. In
  // che they are registers that the same reset cleared (corr_start in
  // che_frame_ctl, cir_rd_en in che_tap_select and che_bin_transform).
  logic quiet;
  logic start_held;
  logic cir_rd_en_held;

  assign quiet = bank_rst && !rst;
  assign start_held = start && !quiet;
  assign cir_rd_en_held = cir_rd_en && !quiet;

  che_correlator #(
    .TAPS(48)
  ) u_reference (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start_held),
    .replay_start(reference_replay_start),
    .replay_chain(reference_replay_chain),
    .replay_check(reference_replay_check),
    .rp_valid    (rp_valid),
    .rp_chips    (rp_chips),
    .rp_last     (rp_last),
    .cir_rd_en   (cir_rd_en_held),
    .cir_rd_addr (cir_rd_addr),
    .cir_rd_data (reference_cir_rd_data),
    .done        (reference_done)
  );

  che_correlator #(
    .TAPS(48)
  ) u_mutant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start_held),
    .replay_start(mutant_replay_start),
    .replay_chain(mutant_replay_chain),
    .replay_check(mutant_replay_check),
    .rp_valid    (rp_valid || (extra_valid && (bank_rst || EXTRA_ANY_CYCLE))),
    .rp_chips    (rp_chips),
    .rp_last     (rp_last),
    .cir_rd_en   (cir_rd_en_held),
    .cir_rd_addr (cir_rd_addr),
    .cir_rd_data (mutant_cir_rd_data),
    .done        (mutant_done)
  );

  // Give both copies the same read words, as in the capture miter
  always_comb
    assume (mutant_cir_rd_data == reference_cir_rd_data);

  // Compare the memory accesses at each gated edge
  for (genvar t = 0; t < 4; t++) begin : g_access
    logic reference_access;
    logic mutant_access;

    assign reference_access = u_reference.u_gate.u_icg.enable_latch && u_reference.g_stream[t].u_sram.ce;
    assign mutant_access = u_mutant.u_gate.u_icg.enable_latch && u_mutant.g_stream[t].u_sram.ce;

    always_comb begin
      if (!clk) begin
        assert (mutant_access == reference_access);
        if (reference_access) begin
          assert (u_mutant.g_stream[t].u_sram.we == u_reference.g_stream[t].u_sram.we);
          assert (u_mutant.g_stream[t].u_sram.addr == u_reference.g_stream[t].u_sram.addr);
          if (u_reference.g_stream[t].u_sram.we)
            assert (u_mutant.g_stream[t].u_sram.wdata == u_reference.g_stream[t].u_sram.wdata);
        end
      end
    end
  end

  // Compare the outputs
  always_comb begin
    assert (mutant_replay_start == reference_replay_start);
    assert (mutant_replay_chain == reference_replay_chain);
    assert (mutant_replay_check == reference_replay_check);
    assert (mutant_done == reference_done);
  end

endmodule
