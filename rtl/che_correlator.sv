// Correlator

module che_correlator #(
  parameter int TAPS = 56
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  output logic         replay_start,
  output logic [1:0]   replay_chain,
  output logic         replay_check,
  input  logic         rp_valid,
  input  logic [41:0]  rp_chips,
  input  logic         rp_last,
  input  logic         cir_rd_en,
  input  logic [7:0]   cir_rd_addr,
  output logic [127:0] cir_rd_data,
  output logic         done
);

  localparam int BANK_TAPS = TAPS / 4;
  localparam int NW = 1536 + (TAPS + 1) / 3 + 1;
  localparam logic [18:0] OFFSET = 19'(192 * NW);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    REPLAY,
    SETTLE,
    FLUSH,
    DRAIN
  } state_t;

  state_t      state;
  logic [3:0]  pass;
  logic [5:0]  drain_count;
  logic        resolve_valid;
  logic        cir_write;

  // Unit clock gate
  logic gclk;
  logic busy;
  logic active;

  assign busy = state != IDLE;
  assign active = rst | start | busy | resolve_valid | cir_write | done | cir_rd_en;

  che_clock_gate u_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Pass sequencer
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      pass <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          pass <= '0;
          if (start) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= REPLAY;
        end
        REPLAY: begin
          if (rp_valid & rp_last) begin
            state <= SETTLE;
          end
        end
        // Let the last word's registered sum reach the accumulators
        SETTLE: begin
          state <= FLUSH;
        end
        FLUSH: begin
          drain_count <= '0;
          state <= DRAIN;
        end
        DRAIN: begin
          drain_count <= drain_count + 6'd1;
          if (drain_count == 6'(TAPS - 1)) begin
            pass <= pass + 4'd1;
            if (pass == 4'd15) begin
              state <= IDLE;
            end else begin
              state <= LAUNCH;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      replay_start <= 1'b0;
      replay_chain <= '0;
      replay_check <= 1'b0;
    end else begin
      replay_start <= state == LAUNCH;
      replay_chain <= pass[3:2];
      replay_check <= pass[1:0] == 2'd0;
    end
  end

  // Reference generator
  logic [5:0] reference;

  che_reference u_reference (
    .clk    (gclk),
    .rst    (rst),
    .clear  (state == LAUNCH),
    .advance(rp_valid),
    .stream (pass[1:0]),
    .chips  (reference)
  );

  // Form 64 + x and 64 - x once for all banks
  // Adding 64 to a 7-bit value between -32 and 32 only flips bit 6.
  logic [83:0] chips;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      chips[7*k +: 7] = rp_chips[7*k +: 7] ^ 7'h40;
      chips[42 + 7*k +: 7] = (7'd0 - rp_chips[7*k +: 7]) ^ 7'h40;
    end
  end

  // Tap banks
  logic [5:0]  bank_reference [5];
  logic [39:0] bank_shift [5];
  logic        bank_enable;

  assign bank_enable = rst | busy | resolve_valid;

  // Feed the latest chip of the word first
  // The shift register holds ref[3w + 2 - i] in entry i, so tap d reads
  // entries d to d + 2 for chips 2 down to 0.
  assign bank_reference[0] = {reference[1:0], reference[3:2], reference[5:4]};
  assign bank_shift[4] = '0;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    // Give each bank its own copy of the reset to split its fanout
    (* keep *) logic bank_rst;

    always_ff @(posedge clk)
      bank_rst <= rst;

    che_corr_bank #(
      .BANK_TAPS(BANK_TAPS)
    ) u_bank (
      .clk          (clk),
      .rst          (bank_rst),
      .scan_en      (scan_en),
      .enable       (bank_enable | bank_rst),
      .clear_request(state == LAUNCH),
      .shift_request((state == FLUSH) | (state == DRAIN)),
      .chips_valid  (rp_valid),
      .chips        (chips),
      .reference_in (bank_reference[b]),
      .reference_out(bank_reference[b + 1]),
      .shift_in     (bank_shift[b + 1]),
      .shift_out    (bank_shift[b])
    );
  end

  // Resolve the tap at the head of the chain
  // Add the pending low carry and remove the term offset of 192 per replayed word.
  logic signed [18:0] tap_i;
  logic signed [18:0] tap_q;
  logic [1:0]         resolve_phase;
  logic [1:0]         resolve_stream;
  logic [7:0]         resolve_addr;
  logic               resolve_final;

  always_ff @(posedge gclk) begin
    if (rst) begin
      resolve_valid <= 1'b0;
      resolve_final <= 1'b0;
      resolve_phase <= '0;
      resolve_stream <= '0;
      resolve_addr <= '0;
      tap_i <= '0;
      tap_q <= '0;
    end else begin
      resolve_valid <= state == DRAIN;
      resolve_final <= (state == DRAIN) & (drain_count == 6'(TAPS - 1)) & (pass == 4'd15);
      resolve_phase <= drain_count[1:0];
      resolve_stream <= pass[1:0];
      resolve_addr <= {pass[3:2], drain_count};
      tap_i <= bank_shift[0][18:0] + {8'd0, bank_shift[0][19], 10'd0} - OFFSET;
      tap_q <= bank_shift[0][38:20] + {8'd0, bank_shift[0][39], 10'd0} - OFFSET;
    end
  end

  // Rotate by j^d and round
  logic [15:0] true_i;
  logic [15:0] true_q;

  always_comb begin
    case (resolve_phase)
      2'd0: begin
        true_i = round_tap(tap_i, 1'b0);
        true_q = round_tap(tap_q, 1'b0);
      end
      2'd1: begin
        true_i = round_tap(tap_q, 1'b1);
        true_q = round_tap(tap_i, 1'b0);
      end
      2'd2: begin
        true_i = round_tap(tap_i, 1'b1);
        true_q = round_tap(tap_q, 1'b1);
      end
      default: begin
        true_i = round_tap(tap_q, 1'b0);
        true_q = round_tap(tap_i, 1'b1);
      end
    endcase
  end

  // CIR write register
  logic [1:0]  cir_stream;
  logic [7:0]  cir_addr;
  logic [31:0] cir_wdata;
  logic        cir_final;

  always_ff @(posedge gclk) begin
    if (rst) begin
      cir_write <= 1'b0;
      cir_final <= 1'b0;
      cir_stream <= '0;
      cir_addr <= '0;
      cir_wdata <= '0;
      done <= 1'b0;
    end else begin
      cir_write <= resolve_valid;
      cir_final <= resolve_final;
      cir_stream <= resolve_stream;
      cir_addr <= resolve_addr;
      cir_wdata <= {true_q, true_i};
      done <= cir_final;
    end
  end

  // CIR memories
  for (genvar t = 0; t < 4; t++) begin : g_stream
    logic write_here;

    assign write_here = cir_write & (cir_stream == 2'(t));

    che_sram_256x32 u_sram (
      .clk  (gclk),
      .ce   (write_here | cir_rd_en),
      .we   (write_here),
      .addr (cir_write ? cir_addr : cir_rd_addr),
      .wdata(cir_wdata),
      .rdata(cir_rd_data[32*t +: 32])
    );
  end

  // Round (v + 4) >>> 3, negating first when asked
  function automatic logic [15:0] round_tap(input logic signed [18:0] value, input logic negate);
    logic signed [19:0] operand;
    logic signed [19:0] sum;
    operand = negate ? ~20'(value) : 20'(value);
    sum = operand + (negate ? 20'sd5 : 20'sd4);
    return sum[18:3];
  endfunction

endmodule
