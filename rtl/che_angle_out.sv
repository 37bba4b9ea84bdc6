// Angle output buffer

module che_angle_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [5:0]  wr_bin,
  input  logic [49:0] wr_angles,
  input  logic [3:0]  frame_number,
  input  logic        frame_parity_err,
  input  logic        frame_sat,
  input  logic        frame_start,
  input  logic        send_enable,
  input  logic        ang_ready,
  output logic        ang_valid,
  output logic [63:0] ang_data,
  output logic        frame_done
);

  localparam int QUEUE_DEPTH = 3;

  logic        gclk;
  logic        busy;

  logic [63:0] written;
  logic [5:0]  read_bin;
  logic        read_done;
  logic        read_en;
  logic [63:0] buffer_data;
  logic [2:0]  in_flight;

  logic        fetch_valid;
  logic [5:0]  fetch_bin;
  logic        land_valid;
  logic [5:0]  land_bin;
  logic [49:0] land_angles;

  logic [55:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic        queue_empty;

  logic        head_free;
  logic        head_load;
  logic [55:0] head_next;
  logic        land_bypass;
  logic        push;
  logic        pop;

  // Register the frame start
  // The strobe is accepted at the far edge of the block, so the flags and the
  // read pointer are cleared one cycle later. No bin is written or read then.
  logic frame_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_clear <= 1'b0;
    end else begin
      frame_clear <= frame_start;
    end
  end

  // Keep the gate open while any word is buffered or on its way out. The
  // enable is built from flops and wr_en only, never from ang_ready.
  assign busy = wr_en | frame_clear | (written[read_bin] & ~read_done) | (in_flight != 3'd0) | frame_done;

  che_clock_gate u_gate (
    .clk        (clk),
    .enable     (busy | rst),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Mark written bins. A bin written in the clear cycle is kept.
  always_ff @(posedge gclk) begin
    if (rst) begin
      written <= '0;
    end else begin
      if (frame_clear)
        written <= '0;
      if (wr_en)
        written[wr_bin] <= 1'b1;
    end
  end

  // The read is issued from flops alone, so it never waits on ang_ready.
  // Up to four words can be in the read pipe, the queue and the output
  // flops, enough to send one word per cycle with ang_ready held high.
  assign read_en = send_enable & written[read_bin] & ~read_done & (in_flight != 3'd4);

  che_rf_64x64 u_buffer (
    .clk  (gclk),
    .wen  (wr_en),
    .waddr(wr_bin),
    .wdata({14'd0, wr_angles}),
    .ren  (read_en),
    .raddr(read_bin),
    .rdata(buffer_data)
  );

  always_ff @(posedge gclk) begin
    if (rst || frame_clear) begin
      read_bin <= '0;
      read_done <= 1'b0;
    end else if (read_en) begin
      read_bin <= read_bin + 6'd1;
      read_done <= read_bin == 6'd63;
    end
  end

  // land the buffer word in a flop
  always_ff @(posedge gclk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      fetch_valid <= read_en;
      land_valid <= fetch_valid;
    end
  end

  always_ff @(posedge gclk) begin
    fetch_bin <= read_bin;
    land_bin <= fetch_bin;
    land_angles <= buffer_data[49:0];
  end

  // queue between the landing flop and the output flops
  assign pop = ang_valid & ang_ready;
  assign head_free = ~ang_valid | ang_ready;
  assign queue_empty = queue_count == 2'd0;
  assign land_bypass = land_valid & queue_empty & head_free;
  assign push = land_valid & ~land_bypass;
  assign head_load = head_free & (~queue_empty | land_valid);
  assign head_next = queue_empty ? {land_bin, land_angles} : queue[queue_head];

  // The slot at the tail is always free while a word lands, so data is
  // written there without regard to ang_ready.
  always_ff @(posedge gclk) begin
    if (land_valid)
      queue[queue_tail] <= {land_bin, land_angles};
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      if (head_load && !queue_empty)
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      queue_count <= queue_count + {1'b0, push} - {1'b0, head_load & ~queue_empty};
    end
  end

  // count words between read and acceptance
  always_ff @(posedge gclk) begin
    if (rst)
      in_flight <= '0;
    else
      in_flight <= in_flight + {2'd0, read_en} - {2'd0, pop};
  end

  // output flops
  always_ff @(posedge gclk) begin
    if (rst) begin
      ang_valid <= 1'b0;
      ang_data <= '0;
    end else if (head_free) begin
      ang_valid <= head_load;
      if (head_load)
        ang_data <= {head_next[55:50] == 6'd63, head_next[55:50] == 6'd0, frame_sat, frame_parity_err, frame_number, head_next};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst)
      frame_done <= 1'b0;
    else
      frame_done <= pop & ang_data[63];
  end

endmodule
