// Frame sequencer

module che_frame_ctl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_enable,
  input  logic        cfg_loaded,
  output logic        idle,
  output logic        busy,

  input  logic        frame_start,
  input  logic        capture_done,
  output logic        corr_start,
  input  logic        corr_done,
  output logic        tap_start,
  input  logic        tap_done,
  output logic        bin_start,
  input  logic        bin_done,
  input  logic        bin_sat,
  output logic        givens_start,
  input  logic        givens_done,
  input  logic        givens_sat,
  input  logic        output_done,
  input  logic [1:0]  parity_errors,

  output logic [3:0]  frame_number,
  output logic        frame_parity_err,
  output logic        frame_sat,
  output logic        send_enable,
  output logic [16:0] latency
);

  // Pipeline offsets at the pins. The strobe is registered once in capture
  // before frame_start, and output_done follows the accepting edge by one cycle.
  localparam int CEF_WORDS = 1536;
  localparam int STROBE_DELAY = 1;
  localparam int OUTPUT_DELAY = 1;
  localparam logic [17:0] LATENCY_OFFSET = 18'(CEF_WORDS - 1 + OUTPUT_DELAY - STROBE_DELAY);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    CORRELATE,
    TAP_SELECT,
    TRANSFORM,
    GIVENS,
    OUTPUT
  } state_t;

  state_t state;

  assign busy = (state != IDLE);

  // Hold the angle words until the Givens engine is done, so that every word
  // of a frame carries the same saturation flag.
  assign send_enable = (state == OUTPUT);

  // Register the acceptance condition
  // The strobe decision crosses the block to capture and back, so idle comes
  // from a flop on the free clock. CTRL.enable and the loaded flag therefore
  // take effect one cycle later than the state.
  logic output_seen;
  logic leaving;
  logic idle_next;
  logic ready;

  assign leaving = ((state == GIVENS) & givens_done & (output_seen | output_done)) | ((state == OUTPUT) & output_done);
  assign idle_next = ((state == IDLE) & ~frame_start) | leaving;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= idle_next & cfg_enable & cfg_loaded;
    end
  end

  assign idle = ready & !rst;

  // Clock gate
  logic gclk;

  che_clock_gate u_gate (
    .clk        (clk),
    .enable     (busy | frame_start | rst),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Step through the units
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      output_seen <= 1'b0;
      corr_start <= 1'b0;
      tap_start <= 1'b0;
      bin_start <= 1'b0;
      givens_start <= 1'b0;
    end else begin
      corr_start <= 1'b0;
      tap_start <= 1'b0;
      bin_start <= 1'b0;
      givens_start <= 1'b0;
      case (state)
        IDLE: begin
          output_seen <= 1'b0;
          if (frame_start) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (capture_done) begin
            corr_start <= 1'b1;
            state <= CORRELATE;
          end
        end
        CORRELATE: begin
          if (corr_done) begin
            tap_start <= 1'b1;
            state <= TAP_SELECT;
          end
        end
        TAP_SELECT: begin
          if (tap_done) begin
            bin_start <= 1'b1;
            state <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (bin_done) begin
            givens_start <= 1'b1;
            state <= GIVENS;
          end
        end
        GIVENS: begin
          if (output_done) begin
            output_seen <= 1'b1;
          end
          if (givens_done && (output_seen || output_done)) begin
            state <= IDLE;
          end else if (givens_done) begin
            state <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (output_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Delay the accepted strobe for the frame counters
  // The strobe comes back from capture late in the cycle, so the number, the
  // flags and the latency count start one cycle after it.
  logic started;

  always_ff @(posedge gclk) begin
    if (rst) begin
      started <= 1'b0;
    end else begin
      started <= frame_start;
    end
  end

  // Number the frames and collect their flags
  logic [3:0] next_number;

  always_ff @(posedge gclk) begin
    if (rst) begin
      next_number <= '0;
      frame_number <= '0;
      frame_parity_err <= 1'b0;
      frame_sat <= 1'b0;
    end else if (started) begin
      frame_number <= next_number;
      next_number <= next_number + 4'd1;
      frame_parity_err <= 1'b0;
      frame_sat <= 1'b0;
    end else begin
      if (parity_errors != 2'd0) begin
        frame_parity_err <= 1'b1;
      end
      if (bin_sat || givens_sat) begin
        frame_sat <= 1'b1;
      end
    end
  end

  // Measure the latency
  logic [17:0] elapsed;
  logic        frame_end;
  logic [17:0] measured;

  assign frame_end = output_done & ((state == GIVENS) | (state == OUTPUT));
  assign measured = elapsed - LATENCY_OFFSET;

  always_ff @(posedge gclk) begin
    if (rst) begin
      elapsed <= '0;
      latency <= '0;
    end else begin
      // Load 2, because started lags the accepted strobe by one cycle
      if (started) begin
        elapsed <= 18'd2;
      end else if (elapsed != '1) begin
        elapsed <= elapsed + 18'd1;
      end
      if (frame_end) begin
        latency <= (elapsed < LATENCY_OFFSET) ? 17'd0 : (measured[17] ? 17'h1FFFF : measured[16:0]);
      end
    end
  end

endmodule
