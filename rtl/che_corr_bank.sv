// Correlator tap bank

module che_corr_bank #(
  parameter int BANK_TAPS = 14
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clear_request,
  input  logic        shift_request,
  input  logic        chips_valid,
  input  logic [83:0] chips,
  input  logic [5:0]  reference_in,
  output logic [5:0]  reference_out,
  input  logic [39:0] shift_in,
  output logic [39:0] shift_out
);

  // Bank clock gate
  logic gclk;

  (* keep *)
  che_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Local control copies
  logic clear_q;
  logic shift_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      clear_q <= 1'b0;
      shift_q <= 1'b0;
    end else begin
      clear_q <= clear_request;
      shift_q <= shift_request;
    end
  end

  // Broadcast registers
  // Each group of up to eight taps gets its own copy of the replayed chips to
  // split the fanout across the bank. Odd groups hold the copy inverted,
  // because synthesis merges equal flops even on kept wires.
  localparam int GROUPS = (BANK_TAPS + 7) / 8;
  localparam int GROUP_TAPS = (BANK_TAPS + GROUPS - 1) / GROUPS;

  logic [83:0] group_chips [GROUPS];
  logic        group_valid [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam logic [84:0] POLARITY = (g % 2 == 1) ? '1 : '0;

    (* keep *) logic [83:0] chips_q;
    (* keep *) logic        chips_valid_q;

    always_ff @(posedge gclk) begin
      if (rst | ~chips_valid) begin
        {chips_valid_q, chips_q} <= POLARITY;
      end else begin
        {chips_valid_q, chips_q} <= {1'b1, chips} ^ POLARITY;
      end
    end

    assign group_chips[g] = chips_q ^ POLARITY[83:0];
    assign group_valid[g] = chips_valid_q ^ POLARITY[84];
  end

  // Reference shift register
  // Entry i holds ref[3w + 2 - B - i] for the first delay B of the bank. The
  // last two entries repeat the first two of the next bank.
  logic [1:0] reference [BANK_TAPS + 2];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < BANK_TAPS + 2; i++) begin
      if (rst | clear_q) begin
        reference[i] <= '0;
      end else if (chips_valid) begin
        reference[i] <= (i < 3) ? reference_in[2*i +: 2] : reference[(i < 3) ? 0 : i - 3];
      end
    end
  end

  assign reference_out = {reference[BANK_TAPS - 1], reference[BANK_TAPS - 2], reference[BANK_TAPS - 3]};

  // Taps
  logic [39:0] acc [BANK_TAPS + 1];

  assign acc[BANK_TAPS] = shift_in;
  assign shift_out = acc[0];

  for (genvar i = 0; i < BANK_TAPS; i++) begin : g_tap
    che_corr_tap u_tap (
      .clk      (gclk),
      .clear    (rst | clear_q),
      .shift    (shift_q),
      .valid    (group_valid[i / GROUP_TAPS]),
      .chips    (group_chips[i / GROUP_TAPS]),
      .reference({reference[i], reference[i + 1], reference[i + 2]}),
      .shift_in (acc[i + 1]),
      .acc      (acc[i])
    );
  end

endmodule
